COPY_STATUS_DIR ?= build/copy_status
COPY_STATUS_THREADS ?= 3
COPY_STATUS_TIMEOUT ?= 120
COPY_STATUS_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
COPY_STATUS_BENCH = tests/copy_status/copy_status_tb.sv

# the repaired RTL and the folder of its run
COPY_STATUS_RTL ?= build/release12/rtl
COPY_STATUS_OUT ?= $(COPY_STATUS_DIR)/release12

# The line that the bench must print on the release 1.1 RTL: FAULT_STATUS[12] at 1 three or four
# edges after a TIMING0 write that comes five or six edges after a TIMING1 write, before the copy
# of the TIMING0 write is taken.
COPY_STATUS_EXPECT = ^BENCH FAIL FAULT_STATUS\[12\] reads 1 in the read at TIMING0 write \+ [34] edges, before the copy of that write is taken .*; gap [56],

.PHONY: copy-status copy-status-before

# $(1) RTL folder, $(2) output folder. The run's exit status, 124 on a time-out, is in run.status.
define copy_status_run
@mkdir -p $(2)
@rm -rf $(2)/obj $(2)/*.log $(2)/run.status
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --Mdir $(2)/obj -j $(COPY_STATUS_THREADS) --top-module copy_status_tb -o copy_status_tb \
  --MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  $(1)/*.sv $(COPY_STATUS_MODELS) $(COPY_STATUS_BENCH) \
  > $(2)/build.log 2>&1 || { grep -E "%Error" $(2)/build.log | head -20; exit 1; }
@timeout $(COPY_STATUS_TIMEOUT) $(2)/obj/copy_status_tb > $(2)/run.log 2>&1; echo $$? > $(2)/run.status
endef

# passes only on BENCH PASS with no BENCH FAIL line
copy-status: release12-rtl
	$(call copy_status_run,$(COPY_STATUS_RTL),$(COPY_STATUS_OUT))
	@log=$(COPY_STATUS_OUT)/run.log; status=$$(cat $(COPY_STATUS_OUT)/run.status); \
	grep -E "^BENCH FAIL" $$log | head -10; \
	grep -E "^note: [0-9]+ trials|^note: FAULT_STATUS" $$log; \
	last=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -n 1); \
	echo "copy-status: $${last:-no verdict}, exit status $$status"; \
	[ "$$status" = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" $$log

# passes only when the bench on the release 1.1 RTL reaches its end and fails with the expected line
copy-status-before: eco-rtl
	$(call copy_status_run,$(ECO_COPY)/rtl,$(COPY_STATUS_DIR)/eco)
	@log=$(COPY_STATUS_DIR)/eco/run.log; status=$$(cat $(COPY_STATUS_DIR)/eco/run.status); \
	last=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -n 1); \
	grep -E "^note: gap|^note: [0-9]+ trials" $$log; \
	if [ "$$status" != 0 ] || ! echo "$$last" | grep -qE "^BENCH FAIL [0-9]+ errors$$" || grep -q "^BENCH PASS" $$log; then \
	  echo "copy-status-before: the bench did not reach its end with a failure ($${last:-no verdict}, exit status $$status)"; \
	  exit 1; \
	elif ! grep -qE '$(COPY_STATUS_EXPECT)' $$log; then \
	  echo "copy-status-before: no line matches '$(COPY_STATUS_EXPECT)'"; \
	  exit 1; \
	else \
	  grep -E "^BENCH FAIL" $$log | head -4; \
	  echo "copy-status-before: failed as expected, $$last"; \
	fi
