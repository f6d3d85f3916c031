UPSET_DIR ?= build/upset
UPSET_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
UPSET_RTL ?= rtl
UPSET_TB ?= tb
UPSET_BENCH = $(addprefix $(UPSET_TB)/,sched_tb_pkg.sv axi_master.sv phy_model.sv channel_monitor.sv sched_tb.sv) \
  tests/upset/upset_tb.sv
UPSET_RUNS = upset override recovery_upset

.PHONY: upset upset-r12

# Upsets of the compare stage's own flops and of the recovery sequencer copies, and a mismatch
# between the two column commands of a write, all forced inside the block by a bench that wraps
# the top-level one. Each run passes on its BENCH PASS line alone. Every signal is kept public and
# writable, because Verilator otherwise folds some forced flops into the logic that reads them,
# and the force then has no effect.
upset:
	@mkdir -p $(UPSET_DIR)
	verilator --binary --timing --timescale 1ns/1ps --public-flat-rw -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --Mdir $(UPSET_DIR)/obj -j $(NUM_CORES) --top-module upset_tb -o upset_tb \
	  $(UPSET_RTL)/*.sv $(UPSET_MODELS) $(UPSET_BENCH) > $(UPSET_DIR)/build.log 2>&1 || \
	  { grep -E "%Error" $(UPSET_DIR)/build.log | head -20; exit 1; }
	@failed=0; for run in $(UPSET_RUNS); do \
	  timeout 300 $(UPSET_DIR)/obj/upset_tb +test=$$run +period_ns=7.142 > $(UPSET_DIR)/$$run.log 2>&1; \
	  grep -E "^BENCH FAIL" $(UPSET_DIR)/$$run.log | head -20; \
	  last=$$(grep -E "^BENCH (PASS|FAIL)" $(UPSET_DIR)/$$run.log | tail -n 1); \
	  echo "upset: $$run: $${last:-no verdict}"; \
	  [ "$$last" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" $(UPSET_DIR)/$$run.log || failed=1; \
	done; exit $$failed

# the same runs on release 1.2 and its bench
upset-r12: release12-rtl release12-tb
	$(MAKE) --no-print-directory upset UPSET_RTL=build/release12/rtl UPSET_TB=build/release12/tb UPSET_DIR=build/upset_r12
