NUM_CORES ?= 8
SIGNOFF ?= signoff
SIGNOFF_OUT ?= build/signoff

export NUM_CORES

.PHONY: ci bench bench-channel mutants mutants-channel place-channel place-top early-channel early-top check-floorplan scan-check vectors model clean

# The layout tools give the same result only at the same thread count, so the flow keeps its own.
FLOW_CORES ?= 4
FLOW = $(MAKE) -f flow/Makefile.flow NUM_CORES=$(FLOW_CORES)

# The release that make signoff builds and judges: 1.4, the delivered design, or 1.3 or 1.2, which
# stay buildable from this checkout (make signoff RELEASE=1.3).
RELEASE ?= 1.4
ifeq ($(filter 1.2 1.3 1.4,$(RELEASE)),)
$(error RELEASE is 1.2, 1.3 or 1.4, not $(RELEASE))
endif
R := $(subst .,,$(RELEASE))
RELEASE_DIR = $(RELEASE$(R))
RELEASE_FLOW = $(RELEASE$(R)_FLOW)

# The released RTL and bench are held by the lock, so CI runs the bench and mutants of the
# delivered design, release 1.4, and its flow (doc/signoff.rst). Release 1.4 has release 1.3's RTL,
# on which the AHB read test runs. The tests of release 1.2's repairs run on release 1.2, which
# release 1.3 changes only in the AHB slave's read data. The
# flow parts share one build, so they run in order as one group, beside the others.
CI_PARTS = bench-r14 bench-channel-r14 mutants-r14 bad-antennas ctrl-reset ctrl-reset-before inject-precharge inject-precharge-before copy-status copy-status-before \
  reset-edge reset-edge-before reset-ready reset-ready-before reset-ready-bad recovery-walk recovery-walk-before frozen-r12 upset-r12 upset-eco proofs fourstate fourstate-r12 \
  fourstate-r12-bad-lanes fourstate-bad fourstate-bad-refresh
CI_FLOW_PARTS = place-channel early-channel early-top check-floorplan scan-check
CI_JOBS ?= 3
CI_LOGS = build/ci

.PHONY: ci-flow

ci-flow:
	@for part in $(CI_FLOW_PARTS); do \
	  $(MAKE) --no-print-directory $$part > $(CI_LOGS)/$$part.log 2>&1; echo $$? > $(CI_LOGS)/$$part.status; \
	done

# The copies that every part reads are made first. Each part then runs even when another one
# failed, with its log in $(CI_LOGS), and the last line counts them.
ci:
	@mkdir -p $(CI_LOGS)
	@rm -f $(CI_LOGS)/*.status
	$(MAKE) --no-print-directory eco-rtl release12-rtl release12-tb release12-root release13-rtl release13-tb release13-root release14-rtl release14-tb release14-root
	@printf "%s\n" ci-flow $(CI_PARTS) | xargs -P $(CI_JOBS) -I PART sh -c \
	  'if [ PART = ci-flow ]; then $(MAKE) --no-print-directory ci-flow; else \
	   $(MAKE) --no-print-directory PART > $(CI_LOGS)/PART.log 2>&1; echo $$? > $(CI_LOGS)/PART.status; fi'
	@passed=0; failed=0; \
	for part in $(CI_PARTS) $(CI_FLOW_PARTS); do \
	  status=$$(cat $(CI_LOGS)/$$part.status 2>/dev/null || echo missing); \
	  if [ "$$status" = 0 ]; then passed=$$((passed + 1)); echo "ci: $$part passed"; \
	  else tail -n 30 $(CI_LOGS)/$$part.log 2>/dev/null; echo "ci: $$part failed ($$status)"; failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

include tests/fourstate/fourstate.mk
include tests/upset/upset.mk
include tests/proofs/proofs.mk
include eco/eco.mk
include eco/release12.mk
include eco/release13.mk
include eco/release14.mk
include tests/inject_precharge/inject_precharge.mk
include tests/copy_status/copy_status.mk
include tests/reset_edge/reset_edge.mk
include tests/reset_ready/reset_ready.mk
include tests/ctrl_reset/ctrl_reset.mk
include tests/recovery_walk/recovery_walk.mk
include tests/frozen/frozen.mk
include tests/upset_eco/upset_eco.mk

# testbench on the RTL, at both levels
bench:
	$(SIGNOFF) run signoff/sched_top.toml -j $(NUM_CORES) --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/bench-sched_top

bench-channel:
	$(SIGNOFF) run signoff/sched_channel.toml -j $(NUM_CORES) --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/bench-sched_channel

mutants:
	$(SIGNOFF) run signoff/sched_top.toml -j $(NUM_CORES) --only mutants --out $(SIGNOFF_OUT)/mutants-sched_top

mutants-channel:
	$(SIGNOFF) run signoff/sched_channel.toml -j $(NUM_CORES) --only mutants --out $(SIGNOFF_OUT)/mutants-sched_channel

# expected streams of the directed runs, from the reference model
vectors:
	python3 model/sched_ref.py

# flow through global placement, on the RTL of RELEASE
place-channel: release$(R)-root
	$(RELEASE_FLOW) LEVEL=sched_channel place

place-top: place-channel
	$(RELEASE_FLOW) LEVEL=sched_channel views
	$(RELEASE_FLOW) LEVEL=sched_top place

check-floorplan: place-channel
	$(RELEASE_FLOW) LEVEL=sched_channel check-floorplan

scan-check: place-channel
	$(RELEASE_FLOW) LEVEL=sched_channel scan-check

# constraints of each level before routing; the top is judged on its netlist
early-channel: place-channel
	$(SIGNOFF) run signoff/sched_channel_r$(R).toml -j $(NUM_CORES) --early $(RELEASE_DIR)/sched_channel/2_place.odb \
	  --out $(SIGNOFF_OUT)/early-sched_channel_r$(R)

early-top: place-channel
	$(RELEASE_FLOW) LEVEL=sched_channel views
	$(RELEASE_FLOW) LEVEL=sched_top synth
	$(SIGNOFF) run signoff/sched_top_r$(R).toml -j $(NUM_CORES) --early $(RELEASE_DIR)/sched_top/synth.v --out $(SIGNOFF_OUT)/early-sched_top_r$(R)

# protocol and pipeline models (rumur), outside CI
model:
	bash model/run_models.sh

clean:
	rm -rf build/sched_channel build/sched_top $(SIGNOFF_OUT)

# Sign-off: every level rebuilt to GDS, the signoff command on each, and the own checks. Every
# item runs even when an earlier one failed, and the summary gives one line for each.
OPENROAD ?= openroad
STA ?= sta
PYTHON ?= python3
CHECKS_OUT ?= build/checks
CHANNEL_DIR ?= $(RELEASE_DIR)/sched_channel
TOP_DIR ?= $(RELEASE_DIR)/sched_top
BLOCK_ROOT ?= $(patsubst %/,%,$(dir $(CHANNEL_DIR)))
CHANNEL_STAGE ?= 6_final
TOP_STAGE ?= 6_final

BUILD_ITEMS = build-channel build-top
SIGNOFF_ITEMS = signoff-channel signoff-top
CHECK_ITEMS = check-flat-timing check-skew-channel check-skew-channel-fast check-skew-top check-skew-top-shift check-hold-buffers-channel \
  check-hold-buffers-top check-floorplan-channel check-floorplan-top check-scan-channel check-scan-top \
  check-clock-slew check-lanes check-port-resets check-antennas-channel check-antennas-top
HANDOFF_ITEMS = views check-timing-model
BAD_ITEMS = bad-timing-model bad-flat-timing bad-skew-channel bad-skew-top bad-hold-buffers bad-floorplan-channel bad-floorplan-top \
  bad-scan-channel bad-scan-top bad-clock-slew bad-lanes bad-port-resets bad-antennas

RELEASED_ITEMS = build-released-channel build-released-top signoff-released-channel signoff-released-top

.PHONY: signoff signoff-released own-checks own-checks-bad $(BUILD_ITEMS) $(SIGNOFF_ITEMS) $(RELEASED_ITEMS) $(CHECK_ITEMS) $(BAD_ITEMS)

# An item's log is $(CHECKS_OUT)/ITEM.log, and its last line stands beside the item's result.
define run_items
@mkdir -p $(CHECKS_OUT); \
passed=0; failed=0; other=0; results=""; \
for item in $(2); do \
  rm -f $(CHECKS_OUT)/$$item.log; \
  if $(MAKE) --no-print-directory $$item; then result=PASS; passed=$$((passed + 1)); \
  else result=FAIL; failed=$$((failed + 1)); fi; \
  last=$$(tail -n 1 $(CHECKS_OUT)/$$item.log 2>/dev/null || echo "no log"); \
  case "$$result $$last" in PASS*"not applicable") result=N/A; passed=$$((passed - 1)); other=$$((other + 1));; esac; \
  results="$${results}$(1): $$item $$result ($$last)|"; \
done; \
echo; printf "%s" "$$results" | tr '|' '\n'; \
echo "$(1): $$passed passed, $$failed failed, $$other not applicable"; \
[ $$failed -eq 0 ]
endef

signoff:
	$(call run_items,signoff,$(BUILD_ITEMS) $(SIGNOFF_ITEMS) $(CHECK_ITEMS) $(HANDOFF_ITEMS))

# release 1.0, from rtl/ into build/sched_channel and build/sched_top
signoff-released:
	$(call run_items,signoff-released,$(RELEASED_ITEMS))

own-checks:
	$(call run_items,own-checks,$(CHECK_ITEMS))

own-checks-bad:
	$(call run_items,own-checks-bad,$(BAD_ITEMS))

# each level of RELEASE to GDS, the partition's views from its routed database
build-channel build-top: build-%:
	@mkdir -p $(CHECKS_OUT)
	$(MAKE) --no-print-directory release$(R)-$* > $(CHECKS_OUT)/$@.log 2>&1; status=$$?; tail -n 20 $(CHECKS_OUT)/$@.log; exit $$status

# each level of release 1.0
build-released-channel:
	@mkdir -p $(CHECKS_OUT)
	$(FLOW) LEVEL=sched_channel synth floorplan place cts global-route route final gds views-final \
	  > $(CHECKS_OUT)/$@.log 2>&1; status=$$?; tail -n 20 $(CHECKS_OUT)/$@.log; exit $$status

build-released-top:
	@mkdir -p $(CHECKS_OUT)
	$(FLOW) LEVEL=sched_top VIEW_STAGE=6_final synth floorplan place cts global-route route final gds \
	  > $(CHECKS_OUT)/$@.log 2>&1; status=$$?; tail -n 20 $(CHECKS_OUT)/$@.log; exit $$status

# only SIGNOFF PASS counts here; OPEN leaves the level unsigned. SIGNOFF_FLAGS=--release applies
# the release bars, which leave out the extra benches and allow nothing open.
SIGNOFF_FLAGS ?=
$(SIGNOFF_ITEMS) signoff-released-channel signoff-released-top: signoff-%:
	@mkdir -p $(CHECKS_OUT) $(SIGNOFF_OUT)
	$(SIGNOFF) run signoff/$(SIGNOFF_NAME_$*).toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(SIGNOFF_NAME_$*) \
	  > $(CHECKS_OUT)/$@.log 2>&1; tail -n 1 $(CHECKS_OUT)/$@.log
	@grep -q "^SIGNOFF PASS" $(CHECKS_OUT)/$@.log

# release 1.2's and 1.3's levels are judged with their bench copies
$(SIGNOFF_ITEMS): release$(R)-tb

SIGNOFF_NAME_channel = sched_channel_r$(R)
SIGNOFF_NAME_top = sched_top_r$(R)
SIGNOFF_NAME_released-channel = sched_channel
SIGNOFF_NAME_released-top = sched_top

# flat timing, one session for each mode
FLAT_MODES ?= func shift
check-flat-timing:
	@mkdir -p $(CHECKS_OUT)/flat_timing
	@status=0; verdicts=""; for mode in $(FLAT_MODES); do \
	  MODE=$$mode TOP_DIR=$(TOP_DIR) TOP_STAGE=$(TOP_STAGE) BLOCK_DIR=$(CHANNEL_DIR) BLOCK_STAGE=$(CHANNEL_STAGE) \
	    REPORT_DIR=$(CHECKS_OUT)/flat_timing $(STA) -no_init -no_splash -threads $(NUM_CORES) -exit scripts/flat_timing.tcl \
	    > $(CHECKS_OUT)/flat_timing/$$mode.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|flat_timing)" $(CHECKS_OUT)/flat_timing/$$mode.log; \
	  verdict=$$(grep "^flat_timing " $(CHECKS_OUT)/flat_timing/$$mode.log | sed 's/^flat_timing [^:]*: //'); \
	  verdicts="$$verdicts$${verdicts:+, }$$mode $${verdict:-did not finish}"; \
	done; \
	{ grep -hE "^FAIL" $(addprefix $(CHECKS_OUT)/flat_timing/,$(addsuffix .log,$(FLAT_MODES))); \
	  echo "flat_timing: $$verdicts"; } > $(CHECKS_OUT)/$@.log; \
	exit $$status

# tcl checks on one level's database: $(1) script, $(2) level, $(3) folder, $(4) stage
define level_check
@mkdir -p $(CHECKS_OUT)
@LEVEL=$(2) BUILD_DIR=$(3) STAGE=$(4) LOG_DIR=$(3) BLOCK_ROOT=$(BLOCK_ROOT) NUM_CORES=$(NUM_CORES) $(OPENROAD) -no_init -exit scripts/$(1).tcl \
  > $(CHECKS_OUT)/$@.full.log 2>&1; status=$$?; \
  grep -vE "^(\[(INFO|WARNING) |OpenROAD |Features |This program|Components of)" $(CHECKS_OUT)/$@.full.log > $(CHECKS_OUT)/$@.log; \
  grep -E "^(PASS|FAIL|NOTE|check_)" $(CHECKS_OUT)/$@.log; \
  [ $$status -eq 0 ] && grep -q ": all passed$$" $(CHECKS_OUT)/$@.log
endef

check-skew-channel:
	$(call level_check,check_skew,sched_channel,$(CHANNEL_DIR),$(CHANNEL_STAGE))

check-skew-channel-fast: export CORNER = fast
check-skew-channel-fast:
	$(call level_check,check_skew,sched_channel,$(CHANNEL_DIR),$(CHANNEL_STAGE))

check-skew-top:
	$(call level_check,check_skew,sched_top,$(TOP_DIR),$(TOP_STAGE))

check-skew-top-shift: export MODE = shift
check-skew-top-shift:
	$(call level_check,check_skew,sched_top,$(TOP_DIR),$(TOP_STAGE))

check-hold-buffers-channel:
	$(call level_check,check_hold_buffers,sched_channel,$(CHANNEL_DIR),$(CHANNEL_STAGE))

check-hold-buffers-top:
	$(call level_check,check_hold_buffers,sched_top,$(TOP_DIR),$(TOP_STAGE))

check-floorplan-channel:
	$(call level_check,check_floorplan,sched_channel,$(CHANNEL_DIR),$(CHANNEL_STAGE))

check-floorplan-top:
	$(call level_check,check_floorplan,sched_top,$(TOP_DIR),$(TOP_STAGE))

# scan shift through every chain of the final netlists; the top's chains pass through the partition's
SCAN_OUT = $(CHECKS_OUT)/scan
scan_export = ODB=$(2)/$(3).odb SCAN_DIR=$(SCAN_OUT)/$(1) LEVEL=$(1) $(OPENROAD) -no_init -exit scripts/scan_export.tcl \
  > $(SCAN_OUT)/$(1).export.log 2>&1 || { { grep -E "^(FAIL|Error)" $(SCAN_OUT)/$(1).export.log || \
  echo "scan export of $(1) failed"; } | tee $(CHECKS_OUT)/$@.log; exit 1; }

check-scan-channel:
	@mkdir -p $(SCAN_OUT)
	@$(call scan_export,sched_channel,$(CHANNEL_DIR),$(CHANNEL_STAGE))
	@$(PYTHON) scripts/scan_shift.py $(SCAN_OUT)/sched_channel/sched_channel.v sched_channel --threads $(NUM_CORES) \
	  > $(CHECKS_OUT)/$@.log 2>&1; status=$$?; grep -E "^(PASS|FAIL|scan_shift)" $(CHECKS_OUT)/$@.log; exit $$status

check-scan-top:
	@mkdir -p $(SCAN_OUT)
	@$(call scan_export,sched_channel,$(CHANNEL_DIR),$(CHANNEL_STAGE))
	@$(call scan_export,sched_top,$(TOP_DIR),$(TOP_STAGE))
	@$(PYTHON) scripts/scan_shift.py $(SCAN_OUT)/sched_top/sched_top.v sched_top \
	  --block $(SCAN_OUT)/sched_channel/sched_channel.v --threads $(NUM_CORES) \
	  > $(CHECKS_OUT)/$@.log 2>&1; status=$$?; grep -E "^(PASS|FAIL|scan_shift)" $(CHECKS_OUT)/$@.log; exit $$status

check-clock-slew:
	@mkdir -p $(CHECKS_OUT)
	@$(PYTHON) scripts/check_clock_slew.py constraints/*.sdc > $(CHECKS_OUT)/$@.log 2>&1; status=$$?; \
	  cat $(CHECKS_OUT)/$@.log; exit $$status

# antenna ratios of each level's GDS, with the metal and gates inside its macros, under the strict
# copy of the kit's deck
ANTENNA_GDS_channel = $(CHANNEL_DIR)/$(CHANNEL_STAGE).gds
ANTENNA_GDS_top = $(TOP_DIR)/$(TOP_STAGE).gds
ANTENNA_CELL_channel = sched_channel
ANTENNA_CELL_top = sched_top
check_antennas = $(PYTHON) scripts/check_antennas.py $(1) $(2) --out $(3) --threads $(NUM_CORES)

check-antennas-channel check-antennas-top: check-antennas-%:
	@mkdir -p $(CHECKS_OUT)
	@$(call check_antennas,$(ANTENNA_GDS_$*),$(ANTENNA_CELL_$*),$(CHECKS_OUT)/antennas_$*) > $(CHECKS_OUT)/$@.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|NOTE|check_antennas)" $(CHECKS_OUT)/$@.log | head -n 40; exit $$status

# three lanes of each voted retiming unit in the ECO top's final netlist, none merged by synthesis
check-lanes:
	@mkdir -p $(CHECKS_OUT)
	@$(PYTHON) scripts/check_lanes.py $(TOP_DIR)/$(TOP_STAGE).v > $(CHECKS_OUT)/$@.log 2>&1; status=$$?; \
	  cat $(CHECKS_OUT)/$@.log; exit $$status

# registers behind the top's sched_clk outputs, none with a live asynchronous clear or set
check-port-resets:
	@mkdir -p $(CHECKS_OUT)
	@$(PYTHON) scripts/check_port_resets.py $(TOP_DIR)/$(TOP_STAGE).v > $(CHECKS_OUT)/$@.log 2>&1; status=$$?; \
	  cat $(CHECKS_OUT)/$@.log; exit $$status

# Bad inputs: each item passes only when its check fails on the input made for it, with every
# expected FAIL line (patterns separated by semicolons).
BAD_OUT = $(CHECKS_OUT)/bad
bad_input_failed = { tail -n 5 $(BAD_OUT)/$@/make.log; echo "$@: the bad input was not made" | tee $(CHECKS_OUT)/$@.log; exit 1; }

define expect_failure
@if $(MAKE) --no-print-directory $(1) CHECKS_OUT=$(BAD_OUT)/$@ $(2); then \
  echo "$@: $(1) passed on its bad input" | tee $(CHECKS_OUT)/$@.log; exit 1; fi; \
  patterns='$(3)'; IFS=';'; for pattern in $$patterns; do \
    if ! grep -qE "$$pattern" $(BAD_OUT)/$@/$(1).log; then \
      echo "$@: $(1) failed, but without a line matching '$$pattern'" | tee $(CHECKS_OUT)/$@.log; exit 1; fi; \
  done; \
  echo "$@: $(1) failed on its bad input as expected" | tee $(CHECKS_OUT)/$@.log
endef

bad-flat-timing:
	@mkdir -p $(BAD_OUT)/$@
	$(call expect_failure,check-flat-timing,FLAT_MODES=func FLAT_SDC=tests/checks/flat_timing_tight.sdc,^FAIL func_slow setup;^FAIL func_slow hold;^FAIL func_slow sched_clk: insertion)

bad-skew-channel:
	@mkdir -p $(BAD_OUT)/$@
	$(call expect_failure,check-skew-channel,SKEW_INPUT=tests/checks/skew_schedule_early.tcl,^FAIL S3 )

bad-skew-top:
	@mkdir -p $(BAD_OUT)/$@
	$(call expect_failure,check-skew-top,SKEW_INPUT=tests/checks/partition_view_late.tcl,^FAIL sched_clk: insertion)

bad-hold-buffers:
	@mkdir -p $(BAD_OUT)/$@/level
	@ODB=$(CHANNEL_DIR)/$(CHANNEL_STAGE).odb OUTPUT=$(BAD_OUT)/$@/level/$(CHANNEL_STAGE).odb \
	  $(OPENROAD) -no_init -exit tests/checks/add_hold_buffers.tcl > $(BAD_OUT)/$@/make.log 2>&1 || $(bad_input_failed)
	@grep "^add_hold_buffers" $(BAD_OUT)/$@/make.log
	@cp $(CHANNEL_DIR)/*.log $(BAD_OUT)/$@/level/
	$(call expect_failure,check-hold-buffers-channel,CHANNEL_DIR=$(BAD_OUT)/$@/level,^FAIL hold buffers)

bad-floorplan-channel bad-floorplan-top: bad-floorplan-%:
	@mkdir -p $(BAD_OUT)/$@/level
	@ODB=$(LEVEL_DIR_$*)/$(LEVEL_STAGE_$*).odb OUTPUT=$(BAD_OUT)/$@/level/$(LEVEL_STAGE_$*).odb \
	  $(OPENROAD) -no_init -exit tests/checks/bad_floorplan.tcl > $(BAD_OUT)/$@/make.log 2>&1 || $(bad_input_failed)
	@grep "^bad_floorplan" $(BAD_OUT)/$@/make.log
	@cp $(LEVEL_DIR_$*)/synth_cells.txt $(BAD_OUT)/$@/level/
	$(call expect_failure,check-floorplan-$*,$(LEVEL_VAR_$*)=$(BAD_OUT)/$@/level,$(FLOORPLAN_FAIL_$*))

LEVEL_DIR_channel = $(CHANNEL_DIR)
LEVEL_DIR_top = $(TOP_DIR)
LEVEL_STAGE_channel = $(CHANNEL_STAGE)
LEVEL_STAGE_top = $(TOP_STAGE)
LEVEL_VAR_channel = CHANNEL_DIR
LEVEL_VAR_top = TOP_DIR
FLOORPLAN_FAIL_channel = ^FAIL aspect ratio
FLOORPLAN_FAIL_top = ^FAIL a channel is

# one link of one chain cut in the exported netlist: the shift fails on exactly that chain
bad-scan-channel bad-scan-top: bad-scan-%: check-scan-%
	@mkdir -p $(BAD_OUT)/$@
	@$(PYTHON) tests/scan/cut_link.py $(SCAN_OUT)/$(SCAN_LEVEL_$*)/$(SCAN_LEVEL_$*).v $(BAD_OUT)/$@/$(SCAN_LEVEL_$*).v \
	  > $(BAD_OUT)/$@/make.log 2>&1 || $(bad_input_failed)
	@cat $(BAD_OUT)/$@/make.log
	@cp $(SCAN_OUT)/$(SCAN_LEVEL_$*)/chains.txt $(BAD_OUT)/$@/
	@$(PYTHON) scripts/scan_shift.py $(BAD_OUT)/$@/$(SCAN_LEVEL_$*).v $(SCAN_LEVEL_$*) $(SCAN_BLOCK_$*) \
	  --threads $(NUM_CORES) > $(BAD_OUT)/$@/shift.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "$@: scan_shift passed on its bad input" | tee $(CHECKS_OUT)/$@.log; exit 1; fi; \
	  grep -E "^(FAIL|scan_shift)" $(BAD_OUT)/$@/shift.log; \
	  if grep -qE ": [0-9]+ passed, 1 failed$$" $(BAD_OUT)/$@/shift.log; then \
	    echo "$@: scan_shift failed on exactly one chain as expected" | tee $(CHECKS_OUT)/$@.log; \
	  else echo "$@: scan_shift did not fail on exactly one chain" | tee $(CHECKS_OUT)/$@.log; exit 1; fi

SCAN_LEVEL_channel = sched_channel
SCAN_LEVEL_top = sched_top
SCAN_BLOCK_top = --block $(SCAN_OUT)/sched_channel/sched_channel.v

# one flop of one lane renamed out of its lane in a copy of the final netlist
bad-lanes:
	@mkdir -p $(BAD_OUT)/$@
	@sed '/u_dfi_retime2.g_lane.1..cke_p0/s/g_lane.1./g_lane_moved/' $(TOP_DIR)/$(TOP_STAGE).v > $(BAD_OUT)/$@/netlist.v
	@if $(PYTHON) scripts/check_lanes.py $(BAD_OUT)/$@/netlist.v > $(CHECKS_OUT)/$@.full.log 2>&1; then \
	  echo "$@: check_lanes passed on its bad input" | tee $(CHECKS_OUT)/$@.log; exit 1; fi; \
	  grep "^FAIL u_dfi_retime2: lane 1 has 26 flops" $(CHECKS_OUT)/$@.full.log || \
	  { echo "$@: check_lanes failed without the expected line" | tee $(CHECKS_OUT)/$@.log; exit 1; }; \
	  echo "$@: check_lanes failed on its bad input as expected" | tee $(CHECKS_OUT)/$@.log

# one lane register's clear moved from its tie to the synchronized reset in a copy of the final netlist
PORT_RESET_FAIL = ^FAIL dfi2_cs_n_p0: u_dfi_retime2\.g_lane\[1\]\.cs_n_p0[^ ]* RESET_B on sched_reset_n$$
bad-port-resets:
	@mkdir -p $(BAD_OUT)/$@
	@sed '/u_dfi_retime2.g_lane.1..cs_n_p0\$$/,/);/s/\.RESET_B([^)]*)/.RESET_B(sched_reset_n)/' \
	  $(TOP_DIR)/$(TOP_STAGE).v > $(BAD_OUT)/$@/netlist.v
	@if cmp -s $(TOP_DIR)/$(TOP_STAGE).v $(BAD_OUT)/$@/netlist.v || ! grep -qE "^ *wire sched_reset_n;" $(BAD_OUT)/$@/netlist.v; then \
	  echo "$@: the bad input was not made" | tee $(CHECKS_OUT)/$@.log; exit 1; fi
	@if $(PYTHON) scripts/check_port_resets.py $(BAD_OUT)/$@/netlist.v > $(CHECKS_OUT)/$@.full.log 2>&1; then \
	  echo "$@: check_port_resets passed on its bad input" | tee $(CHECKS_OUT)/$@.log; exit 1; fi; \
	  grep -E '$(PORT_RESET_FAIL)' $(CHECKS_OUT)/$@.full.log && tail -n 1 $(CHECKS_OUT)/$@.full.log | \
	    grep " 1 with a live clear or set: FAIL$$" || \
	  { echo "$@: check_port_resets failed without the expected lines" | tee $(CHECKS_OUT)/$@.log; exit 1; }; \
	  echo "$@: check_port_resets failed on its bad input as expected" | tee $(CHECKS_OUT)/$@.log

# one gate under 100 um2 of Metal2 with no diffusion joined, the same gate with a diode on Metal1,
# and the gate under 42 um2, whose ratio of 210.8 stands
ANTENNA_FAIL = ^FAIL antenna_case gate at \(1.00, 0.50\): ratio 500.8 on Metal2, from Metal2
ANTENNA_STANDS = ^NOTE stands at most 220: antenna_case gate at \(1.00, 0.50\): ratio 210.8 on Metal2
bad-antennas:
	@mkdir -p $(BAD_OUT)/$@
	@$(PYTHON) tests/checks/antenna_case.py $(BAD_OUT)/$@/bad.gds $(BAD_OUT)/$@/good.gds $(BAD_OUT)/$@/standing.gds \
	  > $(BAD_OUT)/$@/make.log 2>&1 || $(bad_input_failed)
	@if $(call check_antennas,$(BAD_OUT)/$@/bad.gds,antenna_case,$(BAD_OUT)/$@/bad) > $(CHECKS_OUT)/$@.full.log 2>&1; then \
	  echo "$@: check_antennas passed on its bad input" | tee $(CHECKS_OUT)/$@.log; exit 1; fi; \
	  grep -E '$(ANTENNA_FAIL)' $(CHECKS_OUT)/$@.full.log || \
	  { echo "$@: check_antennas failed without the expected line" | tee $(CHECKS_OUT)/$@.log; exit 1; }
	@for case in good standing; do \
	  if ! $(call check_antennas,$(BAD_OUT)/$@/$$case.gds,antenna_case,$(BAD_OUT)/$@/$$case) > $(CHECKS_OUT)/$@.$$case.log 2>&1; then \
	    tail -n 5 $(CHECKS_OUT)/$@.$$case.log; echo "$@: check_antennas failed on the $$case case" | tee $(CHECKS_OUT)/$@.log; exit 1; fi; \
	done
	@grep -E '$(ANTENNA_STANDS)' $(CHECKS_OUT)/$@.standing.log || \
	  { echo "$@: the standing case was not listed" | tee $(CHECKS_OUT)/$@.log; exit 1; }
	@echo "$@: check_antennas failed on its bad input as expected, and passed with the diode and at 210.8" | tee $(CHECKS_OUT)/$@.log

bad-clock-slew:
	@mkdir -p $(CHECKS_OUT)
	@if $(PYTHON) scripts/check_clock_slew.py tests/checks/clock_path_slew.sdc > $(CHECKS_OUT)/$@.full.log 2>&1; then \
	  echo "$@: check_clock_slew passed on its bad input" | tee $(CHECKS_OUT)/$@.log; exit 1; fi; \
	  cat $(CHECKS_OUT)/$@.full.log; \
	  echo "$@: check_clock_slew failed on its bad input as expected" | tee $(CHECKS_OUT)/$@.log

# Hand-off views of both levels from their final databases, into $(VIEWS_OUT)/LEVEL: GDS, netlists,
# abstract, timing models, parasitics and constraints, then the tables of the skew schedule, the
# hold buffers and the integration notes. The parasitics are sign-off's own extraction, so views
# runs after the signoff items. Each step logs to $(VIEWS_OUT)/logs, and the first that fails stops
# the target.
VIEWS_OUT ?= build/views
CHANNEL_PARASITICS ?= $(SIGNOFF_OUT)/$(SIGNOFF_NAME_channel)/parasitics
TOP_PARASITICS ?= $(SIGNOFF_OUT)/$(SIGNOFF_NAME_top)/parasitics
CHANNEL_REPORT ?= $(SIGNOFF_OUT)/$(SIGNOFF_NAME_channel)/report.json
TOP_REPORT ?= $(SIGNOFF_OUT)/$(SIGNOFF_NAME_top)/report.json
VIEW_CORNERS = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
VIEW_MODES = func shift

VIEW_LEVEL_channel = sched_channel
VIEW_LEVEL_top = sched_top
VIEW_PARASITICS_channel = $(CHANNEL_PARASITICS)
VIEW_PARASITICS_top = $(TOP_PARASITICS)
VIEW_GDS_CELLS_channel = RM_IHPSG13_2P_256x32_c2_bm_bist
VIEW_GDS_CELLS_top = sched_channel RM_IHPSG13_2P_256x32_c2_bm_bist

.PHONY: views views-all views-channel views-top views-tables check-timing-model bad-timing-model

views:
	@mkdir -p $(CHECKS_OUT)
	@$(MAKE) --no-print-directory views-all > $(CHECKS_OUT)/$@.log 2>&1; status=$$?; \
	  tail -n 12 $(CHECKS_OUT)/$@.log; exit $$status

views-all: views-channel views-top views-tables
	@views=$$(find $(VIEWS_OUT)/sched_channel $(VIEWS_OUT)/sched_top -maxdepth 1 -type f | wc -l); \
	  tables=$$(ls $(VIEWS_OUT)/*.rst $(VIEWS_OUT)/integration/*.rst | wc -l); \
	  echo "views: $$views views and $$tables tables in $(VIEWS_OUT)"

# $(1) step name, $(2) command; the step's log is $(VIEWS_OUT)/logs/$(1).log
define view_step
@echo "views: $(1)"
@$(2) > $(VIEWS_OUT)/logs/$(1).log 2>&1 || { tail -n 20 $(VIEWS_OUT)/logs/$(1).log; echo "views: $(1) failed"; exit 1; }
endef

view_env = LEVEL=$(VIEW_LEVEL_$(1)) BUILD_DIR=$(LEVEL_DIR_$(1)) STAGE=$(LEVEL_STAGE_$(1)) BLOCK_ROOT=$(BLOCK_ROOT) NUM_CORES=$(NUM_CORES)

# the partition goes first, since the top's antenna figures read its abstract
views-top: views-channel

views-channel views-top: views-%:
	@mkdir -p $(VIEWS_OUT)/logs $(VIEWS_OUT)/$(VIEW_LEVEL_$*)/work
	@for file in $(LEVEL_DIR_$*)/$(LEVEL_STAGE_$*).odb $(LEVEL_DIR_$*)/$(LEVEL_STAGE_$*).gds \
	  $(foreach corner,$(VIEW_CORNERS),$(VIEW_PARASITICS_$*)/$(word 2,$(subst :, ,$(corner))).spef) \
	  constraints/$(VIEW_LEVEL_$*).func.sdc constraints/$(VIEW_LEVEL_$*).shift.sdc; do \
	  [ -f $$file ] || { echo "views: missing $$file"; exit 1; }; done
	@[ $(LEVEL_DIR_$*)/$(LEVEL_STAGE_$*).gds -nt $(LEVEL_DIR_$*)/$(LEVEL_STAGE_$*).odb ] || \
	  { echo "views: $(LEVEL_DIR_$*)/$(LEVEL_STAGE_$*).gds is older than its database"; exit 1; }
	cp $(LEVEL_DIR_$*)/$(LEVEL_STAGE_$*).gds $(VIEWS_OUT)/$(VIEW_LEVEL_$*)/$(VIEW_LEVEL_$*).gds
	$(call view_step,$(VIEW_LEVEL_$*).gds,$(PYTHON) scripts/gds_cells.py $(VIEWS_OUT)/$(VIEW_LEVEL_$*)/$(VIEW_LEVEL_$*).gds \
	  $(VIEW_LEVEL_$*) $(VIEW_GDS_CELLS_$*))
	$(call view_step,$(VIEW_LEVEL_$*).abstract,$(call view_env,$*) VIEW=abstract VIEWS_DIR=$(VIEWS_OUT)/$(VIEW_LEVEL_$*) \
	  BLOCK_VIEWS=$(VIEWS_OUT) $(OPENROAD) -no_init -exit flow/lib/handoff.tcl)
	@for pair in $(VIEW_CORNERS); do corner=$${pair%%:*}; spef=$(VIEW_PARASITICS_$*)/$${pair#*:}.spef; \
	  cp $$spef $(VIEWS_OUT)/$(VIEW_LEVEL_$*)/$(VIEW_LEVEL_$*)_$$corner.spef || exit 1; \
	  log=$(VIEWS_OUT)/logs/$(VIEW_LEVEL_$*).liberty.$$corner.log; echo "views: $(VIEW_LEVEL_$*).liberty.$$corner"; \
	  $(call view_env,$*) VIEW=liberty CORNER=$$corner SPEF=$$spef VIEWS_DIR=$(VIEWS_OUT)/$(VIEW_LEVEL_$*) \
	    $(OPENROAD) -no_init -exit flow/lib/handoff.tcl > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	done
	@for mode in $(VIEW_MODES); do cp constraints/$(VIEW_LEVEL_$*).$$mode.sdc $(VIEWS_OUT)/$(VIEW_LEVEL_$*)/ || exit 1; \
	  for pair in $(VIEW_CORNERS); do corner=$${pair%%:*}; spef=$(VIEW_PARASITICS_$*)/$${pair#*:}.spef; \
	    name=$(VIEW_LEVEL_$*).$$mode.$$corner; log=$(VIEWS_OUT)/logs/$$name.sdc.log; echo "views: $$name.sdc"; \
	    run="$(call view_env,$*) MODE=$$mode CORNER=$$corner SPEF=$$spef SLACKS=$(VIEWS_OUT)/$(VIEW_LEVEL_$*)/work/$$name.slacks"; \
	    env $$run OUTPUT=$(VIEWS_OUT)/$(VIEW_LEVEL_$*)/$$name.sdc $(OPENROAD) -no_init -exit scripts/resolve_sdc.tcl \
	      > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	    env $$run CHECK=$(VIEWS_OUT)/$(VIEW_LEVEL_$*)/$$name.sdc $(OPENROAD) -no_init -exit scripts/resolve_sdc.tcl \
	      >> $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	    grep "^resolve_sdc" $$log; \
	    figures="$(VIEWS_OUT)/$(VIEW_LEVEL_$*)/work/$$name.figures.csv"; \
	    layout=$$([ $$mode.$$corner = func.slow ] && echo 1 || echo 0); \
	    env $$run LAYOUT=$$layout OUTPUT=$$figures $(OPENROAD) -no_init -exit scripts/integration_figures.tcl \
	      > $(VIEWS_OUT)/logs/$$name.figures.log 2>&1 || { tail -n 20 $(VIEWS_OUT)/logs/$$name.figures.log; exit 1; }; \
	  done; \
	done
	@for pair in $(VIEW_CORNERS); do corner=$${pair%%:*}; [ $$corner = typ ] && continue; \
	  spef=$(VIEW_PARASITICS_$*)/$${pair#*:}.spef; log=$(VIEWS_OUT)/logs/$(VIEW_LEVEL_$*).schedule.$$corner.log; \
	  echo "views: $(VIEW_LEVEL_$*).schedule.$$corner"; \
	  $(call view_env,$*) CORNER=$$corner SPEF=$$spef OUTPUT=$(VIEWS_OUT)/$(VIEW_LEVEL_$*)/work/schedule.$$corner.csv \
	    $(OPENROAD) -no_init -exit scripts/skew_schedule.tcl > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	done
	$(call view_step,$(VIEW_LEVEL_$*).hold_buffers,$(call view_env,$*) OUTPUT=$(VIEWS_OUT)/$(VIEW_LEVEL_$*)/work/hold_buffers.csv \
	  $(OPENROAD) -no_init -exit scripts/hold_buffers.tcl)

view_figures = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(VIEWS_OUT)/$(1)/work/$(1).$(mode).$(firstword $(subst :, ,$(corner))).figures.csv))

view_sdcs = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(VIEWS_OUT)/$(1)/$(1).$(mode).$(firstword $(subst :, ,$(corner))).sdc))

views-tables:
	$(PYTHON) scripts/handoff_tables.py schedule --plan doc/plan.rst --flow-schedule flow/sched_channel/skew_schedule.tcl \
	  --level sched_channel sched_top --output $(VIEWS_OUT)/skew_schedule.rst \
	  $(foreach level,sched_channel sched_top,$(foreach corner,slow fast,$(VIEWS_OUT)/$(level)/work/schedule.$(corner).csv))
	$(PYTHON) scripts/handoff_tables.py hold --level sched_channel sched_top --output $(VIEWS_OUT)/hold_buffers.rst \
	  $(VIEWS_OUT)/sched_channel/work/hold_buffers.csv $(VIEWS_OUT)/sched_top/work/hold_buffers.csv
	$(PYTHON) scripts/handoff_tables.py integration --output $(VIEWS_OUT)/integration \
	  --signoff sched_channel=$(CHANNEL_REPORT) sched_top=$(TOP_REPORT) \
	  --lef $(VIEWS_OUT)/sched_channel/sched_channel.lef $(VIEWS_OUT)/sched_top/sched_top.lef \
	  --figures $(call view_figures,sched_channel) $(call view_figures,sched_top) \
	  --sdc $(call view_sdcs,sched_channel) $(call view_sdcs,sched_top)

# The top's timing model against flat timing of both netlists on sign-off's parasitics, at each
# corner: its clock tree paths and every clock-to-output arc. TIMING_MODEL_CORNER of the model is
# judged at MODEL_CORNER's parasitics, so a bad input is a model of another corner.
TIMING_MODEL_OUT = $(CHECKS_OUT)/timing_model
model_check = CORNER=$(2) MODEL=$(VIEWS_OUT)/sched_top/sched_top_$(1).lib \
  SDC=$(VIEWS_OUT)/sched_top/work/sched_top.func.$(1).model.sdc \
  TOP_SPEF=$(TOP_PARASITICS)/$(3).spef BLOCK_SPEF=$(CHANNEL_PARASITICS)/$(3).spef \
  TOP_DIR=$(TOP_DIR) TOP_STAGE=$(TOP_STAGE) BLOCK_DIR=$(CHANNEL_DIR) BLOCK_STAGE=$(CHANNEL_STAGE) \
  REPORT_DIR=$(TIMING_MODEL_OUT)/$(4) $(STA) -no_init -no_splash -threads $(NUM_CORES) -exit scripts/check_timing_model.tcl

check-timing-model:
	@mkdir -p $(TIMING_MODEL_OUT)
	@status=0; verdicts=""; for pair in $(VIEW_CORNERS); do corner=$${pair%%:*}; extraction=$${pair#*:}; \
	  $(call model_check,$$corner,$$corner,$$extraction,$$corner) > $(TIMING_MODEL_OUT)/$$corner.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL)" $(TIMING_MODEL_OUT)/$$corner.log | sed "s/^/$$corner: /"; \
	  verdicts="$$verdicts$${verdicts:+, }$$corner $$(grep -cE '^FAIL' $(TIMING_MODEL_OUT)/$$corner.log) failed"; \
	done; \
	echo "timing_model: $$verdicts" > $(CHECKS_OUT)/$@.log; cat $(CHECKS_OUT)/$@.log; exit $$status

# the typical model judged at the slow corner must fail
bad-timing-model:
	@mkdir -p $(TIMING_MODEL_OUT)
	@if $(call model_check,typ,slow,slow_1p08V_125C,bad) > $(TIMING_MODEL_OUT)/bad.log 2>&1; then \
	  echo "$@: check_timing_model passed on its bad input" | tee $(CHECKS_OUT)/$@.log; exit 1; fi; \
	  grep -E "^FAIL" $(TIMING_MODEL_OUT)/bad.log | head -5; \
	  echo "$@: check_timing_model failed on its bad input as expected" | tee $(CHECKS_OUT)/$@.log
