INJECT_PRECHARGE_DIR ?= build/inject_precharge
INJECT_PRECHARGE_THREADS ?= 3
INJECT_PRECHARGE_TIMEOUT ?= 120
INJECT_PRECHARGE_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
# release 1.2's bench copy, whose monitors follow that release's sched_clk reset
INJECT_PRECHARGE_TB = build/release12/tb
INJECT_PRECHARGE_BENCH = $(addprefix $(INJECT_PRECHARGE_TB)/,sched_tb_pkg.sv axi_master.sv phy_model.sv channel_monitor.sv sched_tb.sv) \
  tests/inject_precharge/precharge_check.sv tests/inject_precharge/inject_precharge_tb.sv
INJECT_PRECHARGE_RUNS = channel top

# the repaired RTL and the folder of its runs
INJECT_PRECHARGE_RTL ?= build/release12/rtl
INJECT_PRECHARGE_OUT ?= $(INJECT_PRECHARGE_DIR)/release12

# Lines that each run must print on the release 1.1 RTL, separated by semicolons, where a dot
# stands for the semicolon inside a line: an ACT that follows an injected PRE all by less than
# t_rpa (case A on the partition, case B at the top), and an ACT that follows an injected PRE of
# its own bank by less than t_rp.
INJECT_PRECHARGE_EXPECT_channel = ^BENCH FAIL ch 0 cycle [0-9]+: ACT bank [0-7] row [0-9]+: [0-9]+ cycles? after the injected PRE all of cycle [0-9]+, t_rpa \(PRE all to any command\) needs [0-9]+. case A; \
  ^BENCH FAIL ch 0 cycle [0-9]+: ACT bank [0-7] row [0-9]+: [0-9]+ cycles? after the injected PRE bank [0-7] of cycle [0-9]+, t_rp \(PRE to ACT, same bank\) needs 6. PRE of one bank
INJECT_PRECHARGE_EXPECT_top = ^BENCH FAIL ch 0 cycle [0-9]+: ACT bank [0-7] row [0-9]+: [0-9]+ cycles? after the injected PRE all of cycle [0-9]+, t_rpa \(PRE all to any command\) needs [0-9]+. case B

.PHONY: inject-precharge inject-precharge-before

# $(1) RTL folder, $(2) output folder. The C++ is built without optimization, as for the ECO's
# upset bench, since the runs are short.
define inject_precharge_build
@mkdir -p $(2)
@rm -rf $(2)/obj $(2)/*.log
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --Mdir $(2)/obj -j $(INJECT_PRECHARGE_THREADS) --top-module inject_precharge_tb -o inject_precharge_tb \
  --MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  $(1)/*.sv $(INJECT_PRECHARGE_MODELS) $(INJECT_PRECHARGE_BENCH) \
  > $(2)/build.log 2>&1 || { grep -E "%Error" $(2)/build.log | head -20; exit 1; }
endef

# $(1) output folder; each run's log is RUN.log, and its exit status, 124 on a time-out, is RUN.status.
# The top-level bench's test upset starts none of its own tests, so the bench around it drives.
define inject_precharge_runs
@printf "%s\n" $(INJECT_PRECHARGE_RUNS) | xargs -P $(INJECT_PRECHARGE_THREADS) -I RUN sh -c \
  'timeout $(INJECT_PRECHARGE_TIMEOUT) $(1)/obj/inject_precharge_tb +test=upset +run=RUN > $(1)/RUN.log 2>&1; echo $$? > $(1)/RUN.status'
endef

# passes only on BENCH PASS in every run, with no BENCH FAIL line
inject-precharge: release12-rtl release12-tb
	$(call inject_precharge_build,$(INJECT_PRECHARGE_RTL),$(INJECT_PRECHARGE_OUT))
	$(call inject_precharge_runs,$(INJECT_PRECHARGE_OUT))
	@failed=0; for run in $(INJECT_PRECHARGE_RUNS); do \
	  log=$(INJECT_PRECHARGE_OUT)/$$run.log; \
	  status=$$(cat $(INJECT_PRECHARGE_OUT)/$$run.status); \
	  grep -E "^BENCH FAIL" $$log | head -10; \
	  grep -E "^note: (partition|top):" $$log; \
	  last=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -n 1); \
	  echo "inject-precharge: $$run: $${last:-no verdict}, exit status $$status"; \
	  [ "$$status" = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" $$log || failed=1; \
	done; exit $$failed

# passes only when every run on the release 1.1 RTL reaches its end and fails with each expected line
inject-precharge-before: eco-rtl release12-tb
	$(call inject_precharge_build,$(ECO_COPY)/rtl,$(INJECT_PRECHARGE_DIR)/eco)
	$(call inject_precharge_runs,$(INJECT_PRECHARGE_DIR)/eco)
	@failed=0; \
	$(foreach run,$(INJECT_PRECHARGE_RUNS),log=$(INJECT_PRECHARGE_DIR)/eco/$(run).log; \
	  status=$$(cat $(INJECT_PRECHARGE_DIR)/eco/$(run).status); \
	  last=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -n 1); \
	  grep -E "^note: (partition|top):" $$log; \
	  if [ "$$status" != 0 ] || ! echo "$$last" | grep -qE "^BENCH FAIL [0-9]+ errors in test $(run)$$" || \
	     grep -q "^BENCH PASS" $$log; then \
	    echo "inject-precharge-before: $(run): the bench did not reach its end with a failure" \
	      "($${last:-no verdict}, exit status $$status)"; failed=1; \
	  else \
	    missing=0; patterns='$(INJECT_PRECHARGE_EXPECT_$(run))'; IFS=';'; for pattern in $$patterns; do \
	      pattern=$$(echo "$$pattern" | sed 's/^ *//'); \
	      grep -qE "$$pattern" $$log || { echo "inject-precharge-before: $(run): no line matches '$$pattern'"; missing=1; }; \
	    done; unset IFS; \
	    if [ $$missing -eq 0 ]; then \
	      grep -E "^BENCH FAIL" $$log | head -4; \
	      echo "inject-precharge-before: $(run): failed as expected, $$last"; \
	    else failed=1; fi; \
	  fi;) \
	exit $$failed
