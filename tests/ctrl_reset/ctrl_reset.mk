CTRL_RESET_DIR ?= build/ctrl_reset
CTRL_RESET_THREADS ?= 3
CTRL_RESET_TIMEOUT = 120
CTRL_RESET_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CTRL_RESET_BENCH = tests/ctrl_reset/ctrl_reset_tb.sv

# Lines that the run on release 1.2 must show, separated by semicolons: each read of CTRL at E2
# returns enable and refresh_en as they were before E2, from the write data in case 0 and case
# 2 and from the register in case 1, and the read of FAULT_STATUS at E2 returns the copy flag at
# 1, at each of the four offsets.
CTRL_RESET_BEFORE_LINES = ^BENCH FAIL case 0, .*: the read of CTRL at E2 returned 0x0000000f, expected 0x0000000c$$;\
^BENCH FAIL case 1, .*: the read of CTRL at E2 returned 0x00000007, expected 0x00000004$$;\
^BENCH FAIL case 2, .*: the read of CTRL at E2 returned 0x0000000b, expected 0x00000008$$;\
^BENCH FAIL case 6, .*: the read of FAULT_STATUS at E2 returned 0x00001000, expected 0x00000000$$;\
^BENCH FAIL 16 errors$$
CTRL_RESET_BEFORE_EXPECT = $(subst ; ,;,$(CTRL_RESET_BEFORE_LINES))

.PHONY: ctrl-reset ctrl-reset-before

# $(1) RTL folder, $(2) output folder; a time-out or crash leaves no last BENCH line
define ctrl_reset_run
rm -rf $(2); mkdir -p $(2); \
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --Mdir $(2)/obj -j $(CTRL_RESET_THREADS) --top-module ctrl_reset_tb -o ctrl_reset_tb \
  --MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  $(1)/*.sv $(CTRL_RESET_MODELS) $(CTRL_RESET_BENCH) > $(2)/build.log 2>&1 || \
  { grep -E "%Error" $(2)/build.log | head -20; echo "$@: the bench was not built"; exit 1; }; \
timeout $(CTRL_RESET_TIMEOUT) $(2)/obj/ctrl_reset_tb > $(2)/run.log 2>&1 || \
  echo "$@: the run stopped with status $$? (a time-out is 124)" >> $(2)/run.log
endef

# release 1.3: every read in the window returns the register as it is from its address phase's
# edge (interface specification, AHB-Lite register port and Registers)
ctrl-reset: release13-rtl
	@$(call ctrl_reset_run,$(RELEASE13)/rtl,$(CTRL_RESET_DIR)/release13)
	@log=$(CTRL_RESET_DIR)/release13/run.log; grep -E "^BENCH FAIL|^ctrl-reset" $$log | head -20; \
	  grep -E "^note: [0-9]+ trials" $$log; \
	  last=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -n 1); echo "$@: $${last:-no verdict}"; \
	  [ "$$last" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" $$log

# release 1.2, before the mend: must fail with every expected line and no other failure
ctrl-reset-before: release12-rtl
	@$(call ctrl_reset_run,$(RELEASE12)/rtl,$(CTRL_RESET_DIR)/release12)
	@log=$(CTRL_RESET_DIR)/release12/run.log; grep -E "^note: [0-9]+ trials" $$log; \
	  last=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -n 1); echo "$@: $${last:-no verdict}"; \
	  missing=0; patterns='$(CTRL_RESET_BEFORE_EXPECT)'; IFS=';'; for pattern in $$patterns; do \
	    count=$$(grep -cE "$$pattern" $$log); [ "$$pattern" = '^BENCH FAIL 16 errors$$' ] || [ $$count -eq 4 ] || \
	      { echo "$@: $$count lines match '$$pattern', not 4"; missing=1; }; \
	    [ $$count -gt 0 ] || { echo "$@: no line matches '$$pattern'"; missing=1; }; \
	  done; unset IFS; \
	  if grep -q "^BENCH PASS" $$log; then echo "$@: the bench passed"; missing=1; fi; \
	  if [ $$missing -eq 0 ]; then echo "$@: the bench failed as expected, $$(grep -c '^BENCH FAIL' $$log) fail lines"; \
	  else exit 1; fi
