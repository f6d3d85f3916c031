RECOVERY_WALK_DIR ?= build/recovery_walk
RECOVERY_WALK_RTL ?= build/release12/rtl
RECOVERY_WALK_DEPTHS = 2 3
RECOVERY_WALK_TIMEOUT = 120
RECOVERY_WALK_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
RECOVERY_WALK_BENCH = tests/recovery_walk/recovery_walk_tb.sv

# cases that end in a frozen channel before the repair, and the row and line cases, which recover
RECOVERY_WALK_FAULTS = id_bit25_banks1 id_bit25_banks4 write_bit30_banks2 write_bit30_banks3 bank_bit14_banks3 \
  bank_bit15_banks4 bank_bit16_banks1 bank_bit16_banks2 sram_id_primary_queued sram_id_shadow_queued \
  sram_write_primary_queued sram_write_shadow_queued sram_id_primary_head sram_write_shadow_head \
  walk_primary_parity walk_align walk_bank_order walk_full_queue
RECOVERY_WALK_CONTROLS = row_bit3_banks2 line_bit19_banks3
RECOVERY_WALK_BAD_EXPECT = $(subst ; ,;,$(strip $(foreach depth,$(RECOVERY_WALK_DEPTHS),\
  $(foreach case,$(RECOVERY_WALK_FAULTS),^BENCH FAIL depth$(depth) $(case): fault_frozen rose;)\
  $(foreach case,$(RECOVERY_WALK_CONTROLS),^note: depth$(depth) $(case) passed;)\
  ^BENCH FAIL depth$(depth) walk_primary_parity: request [0-9]+ .bank 0 [a-z0-9 ]* write. got 0 flush notices;\
  ^BENCH FAIL depth$(depth) walk_align: 1 recoveries, expected 2;\
  ^BENCH FAIL depth$(depth) walk_bank_order: fault_mismatch [0-9]+ cycles after request [0-9]+ .*port A write gives 4;\
  ^BENCH FAIL depth$(depth) walk_full_queue: no fault_mismatch within 4 cycles of sending request;\
  ^BENCH FAIL depth$(depth) walk_full_queue: [0-9]+ flush notices, expected 34;\
  ^BENCH FAIL depth$(depth) walk_write_in_halt: fault_frozen did not rise within 4 cycles of sending request;)\
  ^BENCH FAIL [0-9]+ errors in))

# the bench's own bad inputs, on the row and line cases of the RTL before the repair
RECOVERY_WALK_BREAKS = walk refresh column timing update
RECOVERY_WALK_BREAK_EXPECT_walk = ^BENCH FAIL depth3 row_bit3_banks2: flush notice 0 of the walk is;^BENCH FAIL depth3 line_bit19_banks3: flush notice 0 of the walk is
RECOVERY_WALK_BREAK_EXPECT_refresh = ^BENCH FAIL depth3 row_bit3_banks2: the recovery issued 0 REF;^BENCH FAIL depth3 line_bit19_banks3: the recovery issued 0 REF
RECOVERY_WALK_BREAK_EXPECT_column = ^BENCH FAIL depth3 row_bit3_banks2: first column command address;^BENCH FAIL depth3 row_bit3_banks2: second column command READ
RECOVERY_WALK_BREAK_EXPECT_timing = ^BENCH FAIL depth3 row_bit3_banks2: recovery.s PRE all in cycle [0-9]+, the specification.s recovery gives;\
^BENCH FAIL depth3 row_bit3_banks2: recovery.s REF 5 cycles after its PRE all;\
^BENCH FAIL depth3 row_bit3_banks2: [A-Z]+ [0-9]+ cycles after REF, t_rfc is 56
RECOVERY_WALK_BREAK_EXPECT_update = ^BENCH FAIL depth3 row_bit3_banks2: PRE all while phyupd_ack is 1;\
^BENCH FAIL depth3 row_bit3_banks2: recovery.s PRE all in cycle [0-9]+, the specification.s recovery gives

# the repaired RTL without one part of the recovery change each: the choice of the shadow's ID
# and write flag where the primary's word fails its parity, the alignment at the walk end, the
# port A write compare, and the freeze on a port A write during the walk
RECOVERY_WALK_REDUCED = parity align write halt_write
RECOVERY_WALK_REDUCE_parity = perl -0pi -e 's/assign take_shadow  = [^;]*;/assign take_shadow  = 1\x27b0;/' $(1)/lockstep_compare.sv
RECOVERY_WALK_REDUCE_align = perl -0pi -e 's/\.align(\s*)\(align & halt\)/.align$$1(1\x27b0)/' $(1)/sched_core.sv
RECOVERY_WALK_REDUCE_write = perl -0pi -e 's/assign enqueue_equal = [^;]*;/assign enqueue_equal = 1\x27b1;/' $(1)/lockstep_compare.sv
RECOVERY_WALK_REDUCE_halt_write = perl -0pi -e 's/ & !shadow_enqueue_valid//' $(1)/lockstep_compare.sv
RECOVERY_WALK_REDUCED_EXPECT_parity = $(foreach depth,$(RECOVERY_WALK_DEPTHS),\
^BENCH FAIL depth$(depth) walk_primary_parity: flush notice 0 of the walk is bank 0 id [0-9]+ read override 0, expected request [0-9]+ .bank 0 [a-z0-9 ]* write.;)
RECOVERY_WALK_REDUCED_EXPECT_align = $(foreach depth,$(RECOVERY_WALK_DEPTHS),^BENCH FAIL depth$(depth) walk_align: fault_frozen rose;)
RECOVERY_WALK_REDUCED_EXPECT_write = $(foreach depth,$(RECOVERY_WALK_DEPTHS),\
^BENCH FAIL depth$(depth) walk_bank_order: fault_frozen rose;^BENCH FAIL depth$(depth) walk_bank_order: fault_mismatch [0-9]+ cycles after;\
^BENCH FAIL depth$(depth) walk_full_queue: no fault_mismatch within 4 cycles of sending;)
RECOVERY_WALK_REDUCED_EXPECT_halt_write = $(foreach depth,$(RECOVERY_WALK_DEPTHS),\
^BENCH FAIL depth$(depth) walk_write_in_halt: fault_frozen did not rise within 4 cycles of sending request;\
^BENCH FAIL depth$(depth) walk_write_in_halt: request [0-9]+ .bank 0 [a-z0-9 ]* read. got no flush notice from the second recovery.s walk;)

.PHONY: recovery-walk recovery-walk-before recovery-walk-bad

# $(1) RTL folder, $(2) output folder; one build and run for each HEAD_DEPTH. A build that fails
# or a run past its time leaves a log without its last BENCH line.
define recovery_walk_runs
rm -rf $(2); mkdir -p $(2); for depth in $(RECOVERY_WALK_DEPTHS); do \
  iverilog -g2012 -s recovery_walk_tb -P recovery_walk_tb.HEAD_DEPTH=$$depth -o $(2)/depth$$depth.vvp \
    $(RECOVERY_WALK_BENCH) $(1)/*.sv $(RECOVERY_WALK_MODELS) > $(2)/build$$depth.log 2>&1 || \
    { grep -iE "error" $(2)/build$$depth.log | head -20; echo "recovery-walk: build of depth $$depth failed"; continue; }; \
  timeout $(RECOVERY_WALK_TIMEOUT) vvp -n $(2)/depth$$depth.vvp $(3) > $(2)/depth$$depth.log 2>&1 || \
    echo "recovery-walk: depth $$depth stopped with status $$? (a time-out is 124)" >> $(2)/depth$$depth.log; \
done
endef

# $(1) output folder: the last BENCH line of every run
define recovery_walk_verdicts
for depth in $(RECOVERY_WALK_DEPTHS); do \
  last=$$(grep -E "^BENCH (PASS|FAIL)" $(1)/depth$$depth.log 2>/dev/null | tail -n 1); \
  echo "$@: depth $$depth: $${last:-no verdict}"; \
done
endef

# the repaired RTL: every case of both depths passes
recovery-walk: release12-rtl
	@$(call recovery_walk_runs,$(RECOVERY_WALK_RTL),$(RECOVERY_WALK_DIR)/release12)
	@failed=0; for depth in $(RECOVERY_WALK_DEPTHS); do \
	  log=$(RECOVERY_WALK_DIR)/release12/depth$$depth.log; \
	  grep -E "^BENCH FAIL" $$log 2>/dev/null | head -20; \
	  last=$$(grep -E "^BENCH (PASS|FAIL)" $$log 2>/dev/null | tail -n 1); \
	  [ "$$last" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" $$log || failed=1; \
	done; \
	$(call recovery_walk_verdicts,$(RECOVERY_WALK_DIR)/release12); exit $$failed

# the RTL before the repair: each ID, write, bank and SRAM case freezes the channel at both depths,
# while the row and line cases recover
recovery-walk-before: eco-rtl
	@$(call recovery_walk_runs,$(ECO_COPY)/rtl,$(RECOVERY_WALK_DIR)/before)
	@cat $(RECOVERY_WALK_DIR)/before/depth*.log > $(RECOVERY_WALK_DIR)/before/all.log; \
	$(call recovery_walk_verdicts,$(RECOVERY_WALK_DIR)/before); \
	missing=0; patterns='$(RECOVERY_WALK_BAD_EXPECT)'; IFS=';'; for pattern in $$patterns; do \
	  grep -qE "$$pattern" $(RECOVERY_WALK_DIR)/before/all.log || { echo "$@: no line matches '$$pattern'"; missing=1; }; \
	done; unset IFS; \
	if grep -q "^BENCH PASS" $(RECOVERY_WALK_DIR)/before/all.log; then echo "$@: the bench passed"; missing=1; fi; \
	if [ $$missing -eq 0 ]; then \
	  echo "$@: the bench failed as expected, $$(grep -c '^BENCH FAIL' $(RECOVERY_WALK_DIR)/before/all.log) fail lines"; \
	else exit 1; fi

# each bad input makes the row and line cases fail with its lines, and each reduced RTL the
# cases of the part that it lacks
recovery-walk-bad: eco-rtl release12-rtl
	@$(foreach bad,$(RECOVERY_WALK_BREAKS),$(call recovery_walk_runs,$(ECO_COPY)/rtl,$(RECOVERY_WALK_DIR)/break_$(bad),+break=$(bad));)
	@$(foreach part,$(RECOVERY_WALK_REDUCED),rm -rf $(RECOVERY_WALK_DIR)/without_$(part)_rtl; \
	  cp -r $(RECOVERY_WALK_RTL) $(RECOVERY_WALK_DIR)/without_$(part)_rtl; \
	  $(call RECOVERY_WALK_REDUCE_$(part),$(RECOVERY_WALK_DIR)/without_$(part)_rtl); \
	  if diff -rq $(RECOVERY_WALK_RTL) $(RECOVERY_WALK_DIR)/without_$(part)_rtl > /dev/null; then \
	    echo "recovery-walk-bad: the edit without_$(part) changed nothing"; fi; \
	  $(call recovery_walk_runs,$(RECOVERY_WALK_DIR)/without_$(part)_rtl,$(RECOVERY_WALK_DIR)/without_$(part));)
	@failed=0; \
	$(foreach bad,$(RECOVERY_WALK_BREAKS),log=$(RECOVERY_WALK_DIR)/break_$(bad)/depth3.log; missing=0; \
	  grep -qE "^BENCH FAIL [0-9]+ errors in" $$log || { echo "$@: $(bad): the run did not finish"; missing=1; }; \
	  patterns='$(subst ; ,;,$(RECOVERY_WALK_BREAK_EXPECT_$(bad)))'; IFS=';'; for pattern in $$patterns; do \
	    grep -qE "$$pattern" $$log || { echo "$@: $(bad): no line matches '$$pattern'"; missing=1; }; \
	  done; unset IFS; \
	  if [ $$missing -eq 0 ]; then echo "$@: $(bad): the row and line cases failed as expected"; else failed=1; fi;) \
	$(foreach part,$(RECOVERY_WALK_REDUCED),missing=0; \
	  diff -rq $(RECOVERY_WALK_RTL) $(RECOVERY_WALK_DIR)/without_$(part)_rtl > /dev/null && missing=1; \
	  cat $(RECOVERY_WALK_DIR)/without_$(part)/depth*.log > $(RECOVERY_WALK_DIR)/without_$(part)/all.log; \
	  for depth in $(RECOVERY_WALK_DEPTHS); do grep -qE "^BENCH FAIL [0-9]+ errors in" $(RECOVERY_WALK_DIR)/without_$(part)/depth$$depth.log || \
	    { echo "$@: without_$(part): depth $$depth did not finish"; missing=1; }; done; \
	  patterns='$(subst ; ,;,$(strip $(RECOVERY_WALK_REDUCED_EXPECT_$(part))))'; IFS=';'; for pattern in $$patterns; do \
	    grep -qE "$$pattern" $(RECOVERY_WALK_DIR)/without_$(part)/all.log || { echo "$@: without_$(part): no line matches '$$pattern'"; missing=1; }; \
	  done; unset IFS; \
	  if [ $$missing -eq 0 ]; then echo "$@: without_$(part): its cases failed as expected"; else failed=1; fi;) \
	exit $$failed
