RESET_EDGE_DIR ?= build/reset_edge
RESET_EDGE_RTL ?= build/release12/rtl
RESET_EDGE_THREADS ?= 3
RESET_EDGE_TIMEOUT = 120
RESET_EDGE_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
# release 1.2's bench copy, whose AXI monitor allows ready through the second fab_clk edge of a
# sched_clk reset
RESET_EDGE_TB = build/release12/tb
RESET_EDGE_BENCH = $(RESET_EDGE_TB)/sched_tb_pkg.sv $(RESET_EDGE_TB)/axi_master.sv $(RESET_EDGE_TB)/phy_model.sv \
  tests/reset_edge/reset_edge_tb.sv

# The sched_clk edge after the fab_clk edge that takes the reset, counted from 1, from which every
# DFI and notice port must be idle with CKE 0 (interface specification, Resets).
RESET_EDGE_IDLE_EDGE ?= 3

# lines that the run on the RTL before the repair must show, separated by semicolons
RESET_EDGE_BAD_LINES = ^BENCH FAIL dfi[0-3]_cs_n_p0 changed at [0-9.]+ ns between clock edges;\
^BENCH FAIL dfi[0-3]_(ras|cas|we)_n_p0 changed at [0-9.]+ ns between clock edges;\
^BENCH FAIL dfi[0-3]_address_p0 changed at [0-9.]+ ns between clock edges;\
^BENCH FAIL dfi[0-3]_bank_p0 changed at [0-9.]+ ns between clock edges;\
^BENCH FAIL dfi[0-3]_cke_p0 changed at [0-9.]+ ns between clock edges;\
^BENCH FAIL dfi[0-3]_cke_p1 changed at [0-9.]+ ns between clock edges;\
^BENCH FAIL dfi[0-3]_odt_p0 changed at [0-9.]+ ns between clock edges;\
^BENCH FAIL dfi[0-3]_phyupd_ack changed at [0-9.]+ ns between clock edges;\
^BENCH FAIL issue[0-3]_valid changed at [0-9.]+ ns between clock edges;\
^BENCH FAIL issue[0-3]_id changed at [0-9.]+ ns between clock edges;\
^BENCH FAIL [0-9]+ port changes between clock edges in 32 trials;\
^BENCH FAIL [0-9]+ errors and [0-9]+ port changes between clock edges
RESET_EDGE_BAD_EXPECT = $(subst ; ,;,$(RESET_EDGE_BAD_LINES))

# the bench's own bad inputs, each run on the repaired RTL
RESET_EDGE_BREAKS = late quiet noupdate
RESET_EDGE_BREAK_EXPECT_late = ^BENCH FAIL trial [0-9]+: dfi[0-3] and issue[0-3] not idle with CKE 0 at sched_clk edge $(RESET_EDGE_IDLE_EDGE) after the fab_clk side
RESET_EDGE_BREAK_EXPECT_quiet = ^BENCH FAIL dfi[0-3] issued no column command after the last reset
RESET_EDGE_BREAK_EXPECT_noupdate = ^BENCH FAIL trial [0-9]+: no cycle of kind 2 came;^BENCH FAIL no trial of kind 2 found its port state

.PHONY: reset-edge reset-edge-before reset-edge-bad

# $(1) RTL folder, $(2) output folder
define reset_edge_build
mkdir -p $(2); \
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --Mdir $(2)/obj -j $(RESET_EDGE_THREADS) --top-module reset_edge_tb -o reset_edge_tb \
  --MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  $(1)/*.sv $(RESET_EDGE_MODELS) $(RESET_EDGE_BENCH) > $(2)/build.log 2>&1 || \
  { grep -E "%Error" $(2)/build.log | head -20; echo "$@: the bench was not built"; exit 1; }
endef

# $(1) output folder, $(2) log, $(3) extra arguments; a time-out or crash leaves no last BENCH line
reset_edge_run = timeout $(RESET_EDGE_TIMEOUT) $(1)/obj/reset_edge_tb +idle_edge=$(RESET_EDGE_IDLE_EDGE) $(3) \
  > $(2) 2>&1 || echo "reset-edge: the run stopped with status $$? (a time-out is 124)" >> $(2)

# the repaired RTL: no port changes between clock edges, and idle ports from the stated edge
reset-edge: release12-rtl release12-tb
	@rm -rf $(RESET_EDGE_DIR)/release12; $(call reset_edge_build,$(RESET_EDGE_RTL),$(RESET_EDGE_DIR)/release12)
	@$(call reset_edge_run,$(RESET_EDGE_DIR)/release12,$(RESET_EDGE_DIR)/release12/run.log)
	@log=$(RESET_EDGE_DIR)/release12/run.log; grep -E "^BENCH FAIL" $$log | head -20; \
	  grep -E "^note: [0-9]+ trials" $$log; \
	  last=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -n 1); echo "$@: $${last:-no verdict}"; \
	  [ "$$last" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" $$log

# the RTL before the repair: the ports change at the reset assertion, between clock edges
reset-edge-before: eco-rtl release12-tb
	@rm -rf $(RESET_EDGE_DIR)/before; $(call reset_edge_build,$(ECO_COPY)/rtl,$(RESET_EDGE_DIR)/before)
	@$(call reset_edge_run,$(RESET_EDGE_DIR)/before,$(RESET_EDGE_DIR)/before/run.log)
	@log=$(RESET_EDGE_DIR)/before/run.log; grep -E "^note: [0-9]+ trials" $$log; \
	  last=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -n 1); echo "$@: $${last:-no verdict}"; \
	  missing=0; patterns='$(RESET_EDGE_BAD_EXPECT)'; IFS=';'; for pattern in $$patterns; do \
	    grep -qE "$$pattern" $$log || { echo "$@: no line matches '$$pattern'"; missing=1; }; \
	  done; unset IFS; \
	  if grep -q "^BENCH PASS" $$log; then echo "$@: the bench passed"; missing=1; fi; \
	  if [ $$missing -eq 0 ]; then echo "$@: the bench failed as expected, $$(grep -c '^BENCH FAIL' $$log) fail lines"; \
	  else exit 1; fi

# each bad input makes the run on the repaired RTL fail with its lines
reset-edge-bad: release12-rtl release12-tb
	@rm -rf $(RESET_EDGE_DIR)/bad; $(call reset_edge_build,$(RESET_EDGE_RTL),$(RESET_EDGE_DIR)/bad)
	@failed=0; \
	$(foreach bad,$(RESET_EDGE_BREAKS),log=$(RESET_EDGE_DIR)/bad/$(bad).log; \
	  $(call reset_edge_run,$(RESET_EDGE_DIR)/bad,$$log,+break=$(bad)); missing=0; \
	  grep -qE "^BENCH FAIL [0-9]+ errors and" $$log || { echo "$@: $(bad): the run did not finish"; missing=1; }; \
	  patterns='$(RESET_EDGE_BREAK_EXPECT_$(bad))'; IFS=';'; for pattern in $$patterns; do \
	    grep -qE "$$pattern" $$log || { echo "$@: $(bad): no line matches '$$pattern'"; missing=1; }; \
	  done; unset IFS; \
	  if [ $$missing -eq 0 ]; then echo "$@: $(bad): failed as expected"; else failed=1; fi;) \
	exit $$failed
