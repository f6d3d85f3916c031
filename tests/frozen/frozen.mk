FROZEN_DIR ?= build/frozen_r12

.PHONY: frozen-r12

# No port input freezes a channel in release 1.2, so this bench forces the freeze inside the block.
# The sign-off's mutants check runs its benches on a netlist without the register names that the
# forces need, so the run stays outside the sign-off.
frozen-r12: release12-rtl release12-tb
	@mkdir -p $(FROZEN_DIR)
	verilator --binary --timing --timescale 1ns/1ps --public-flat-rw -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --Mdir $(FROZEN_DIR)/obj -j $(NUM_CORES) --top-module frozen_tb -o frozen_tb \
	  build/release12/rtl/*.sv $(UPSET_MODELS) \
	  $(addprefix build/release12/tb/,sched_tb_pkg.sv axi_master.sv phy_model.sv channel_monitor.sv sched_tb.sv) \
	  tests/frozen/frozen_tb.sv > $(FROZEN_DIR)/build.log 2>&1 || { grep -E "%Error" $(FROZEN_DIR)/build.log | head -20; exit 1; }
	@timeout 120 $(FROZEN_DIR)/obj/frozen_tb +test=upset +period_ns=7.142 > $(FROZEN_DIR)/run.log 2>&1; \
	  grep -E "^BENCH FAIL" $(FROZEN_DIR)/run.log | head -20; \
	  last=$$(grep -E "^BENCH (PASS|FAIL)" $(FROZEN_DIR)/run.log | tail -n 1); \
	  echo "frozen-r12: $${last:-no verdict}"; \
	  [ "$$last" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" $(FROZEN_DIR)/run.log
