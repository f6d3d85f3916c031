RESET_READY_DIR ?= build/reset_ready
RESET_READY_RTL ?= build/release12/rtl
RESET_READY_BEFORE_RTL ?= build/release12_before/rtl
RESET_READY_THREADS ?= 3
RESET_READY_TIMEOUT = 120
RESET_READY_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
RESET_READY_BENCH = tests/reset_ready/reset_ready_tb.sv

# lines that the run on the RTL before the repair must show, separated by semicolons
RESET_READY_BEFORE_LINES = ^BENCH FAIL axi_arready changed to 0 at [0-9.]+ ns between fab_clk edges;\
^BENCH FAIL axi_awready changed to 0 at [0-9.]+ ns between fab_clk edges;\
^BENCH FAIL trial [0-9]+: dut.sched_reset_n fell at [0-9.]+ ns, at sched_clk edge [0-9]+ after;\
^note: [0-9]+ trials, [1-9][0-9]* ready changes between fab_clk edges;\
^BENCH FAIL [0-9]+ errors$$
RESET_READY_BEFORE_EXPECT = $(subst ; ,;,$(RESET_READY_BEFORE_LINES))

# the bench's own bad input, run on the repaired RTL
RESET_READY_BAD_LINES = ^BENCH FAIL trial [0-9]+: axi_(ar|aw)ready took a transfer at fab_clk edge [0-9]+ after the pin fell;\
^BENCH FAIL trial [0-9]+: axi_(ar|aw)ready still 1 at fab_clk edge 3 after the pin fell;\
^BENCH FAIL [0-9]+ errors$$
RESET_READY_BAD_EXPECT = $(subst ; ,;,$(RESET_READY_BAD_LINES))

.PHONY: reset-ready reset-ready-before reset-ready-bad

# $(1) RTL folder, $(2) output folder
define reset_ready_build
mkdir -p $(2); \
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --Mdir $(2)/obj -j $(RESET_READY_THREADS) --top-module reset_ready_tb -o reset_ready_tb \
  --MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  $(1)/*.sv $(RESET_READY_MODELS) $(RESET_READY_BENCH) > $(2)/build.log 2>&1 || \
  { grep -E "%Error" $(2)/build.log | head -20; echo "$@: the bench was not built"; exit 1; }
endef

# $(1) output folder, $(2) log, $(3) extra arguments; a time-out or crash leaves no last BENCH line
reset_ready_run = timeout $(RESET_READY_TIMEOUT) $(1)/obj/reset_ready_tb $(3) \
  > $(2) 2>&1 || echo "reset-ready: the run stopped with status $$? (a time-out is 124)" >> $(2)

# $(1) log, $(2) patterns that must match; fails on a pass or a missing line
define reset_ready_expect
log=$(1); grep -E "^note: [0-9]+ trials" $$log; \
  last=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -n 1); echo "$@: $${last:-no verdict}"; \
  missing=0; patterns='$(2)'; IFS=';'; for pattern in $$patterns; do \
    grep -qE "$$pattern" $$log || { echo "$@: no line matches '$$pattern'"; missing=1; }; \
  done; unset IFS; \
  if grep -q "^BENCH PASS" $$log; then echo "$@: the bench passed"; missing=1; fi; \
  if [ $$missing -eq 0 ]; then echo "$@: the bench failed as expected, $$(grep -c '^BENCH FAIL' $$log) fail lines"; \
  else exit 1; fi
endef

# the repaired RTL: ready falls at the second fab_clk edge after the pin and the sched_clk domain
# takes the reset two of its own edges later (interface specification, Resets)
reset-ready: release12-rtl
	@rm -rf $(RESET_READY_DIR)/release12; $(call reset_ready_build,$(RESET_READY_RTL),$(RESET_READY_DIR)/release12)
	@$(call reset_ready_run,$(RESET_READY_DIR)/release12,$(RESET_READY_DIR)/release12/run.log)
	@log=$(RESET_READY_DIR)/release12/run.log; grep -E "^BENCH FAIL" $$log | head -20; \
	  grep -E "^note: [0-9]+ trials" $$log; \
	  last=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -n 1); echo "$@: $${last:-no verdict}"; \
	  [ "$$last" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" $$log

# the RTL before the repair: ready falls at once, between fab_clk edges
reset-ready-before: release12-before-rtl
	@rm -rf $(RESET_READY_DIR)/before; $(call reset_ready_build,$(RESET_READY_BEFORE_RTL),$(RESET_READY_DIR)/before)
	@$(call reset_ready_run,$(RESET_READY_DIR)/before,$(RESET_READY_DIR)/before/run.log)
	@$(call reset_ready_expect,$(RESET_READY_DIR)/before/run.log,$(RESET_READY_BEFORE_EXPECT))

# the repaired RTL judged from ready two edges late
reset-ready-bad: release12-rtl
	@rm -rf $(RESET_READY_DIR)/bad; $(call reset_ready_build,$(RESET_READY_RTL),$(RESET_READY_DIR)/bad)
	@$(call reset_ready_run,$(RESET_READY_DIR)/bad,$(RESET_READY_DIR)/bad/late.log,+break=late)
	@$(call reset_ready_expect,$(RESET_READY_DIR)/bad/late.log,$(RESET_READY_BAD_EXPECT))
