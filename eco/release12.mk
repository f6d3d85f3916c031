# Release 1.2: the release 1.1 RTL with the patches in eco/release12/ applied in order, laid out
# anew at both levels. The flow runs in $(RELEASE12), whose rtl/ is the patched copy and whose
# build/ is the folder itself, so each level's databases are in $(RELEASE12)/LEVEL.
RELEASE12 = build/release12
RELEASE12_PATCHES = $(sort $(wildcard eco/release12/*.patch))
RELEASE12_BENCH_PATCHES = $(sort $(wildcard eco/release12/bench/*.patch))
RELEASE12_FLOW = FLOW_RELEASE=1.2 $(MAKE) --no-print-directory -C $(RELEASE12) -f flow/Makefile.flow NUM_CORES=$(FLOW_CORES)

.PHONY: release12-rtl release12-tb release12-root

release12-rtl: eco-rtl
	$(call patched_copy,$(ECO_COPY)/rtl,$(RELEASE12_PATCHES),$(RELEASE12),release12-rtl,rtl)

# release 1.2 before its last patch, on which the test of that patch must fail
RELEASE12_BEFORE = build/release12_before
RELEASE12_BEFORE_PATCHES = $(filter-out eco/release12/6_%,$(RELEASE12_PATCHES))

.PHONY: release12-before-rtl
release12-before-rtl: eco-rtl
	$(call patched_copy,$(ECO_COPY)/rtl,$(RELEASE12_BEFORE_PATCHES),$(RELEASE12_BEFORE),release12-before-rtl,rtl)

# The bench's monitor judges a sched_clk reset from the edge at which it takes effect, so release
# 1.2 runs a patched copy of tb/ in $(RELEASE12)/tb.
release12-tb:
	$(call patched_copy,tb,$(RELEASE12_BENCH_PATCHES),$(RELEASE12),release12-tb,tb)

release12-root: release12-rtl release12-tb
	@for folder in flow constraints scripts; do ln -sfn $(CURDIR)/$$folder $(RELEASE12)/$$folder; done
	@ln -sfn . $(RELEASE12)/build

# each level to GDS, the partition's views from its routed database
.PHONY: release12-channel release12-top
release12-channel: release12-root
	$(RELEASE12_FLOW) LEVEL=sched_channel synth floorplan place cts global-route route final gds views-final

release12-top: release12-channel
	$(RELEASE12_FLOW) LEVEL=sched_top VIEW_STAGE=6_final synth floorplan place cts global-route route final gds

# testbench and mutants on the release 1.2 RTL
.PHONY: bench-r12 bench-channel-r12 mutants-r12 mutants-channel-r12
bench-r12: release12-rtl release12-tb
	$(SIGNOFF) run signoff/sched_top_r12.toml -j $(NUM_CORES) --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/bench-sched_top_r12

bench-channel-r12: release12-rtl release12-tb
	$(SIGNOFF) run signoff/sched_channel_r12.toml -j $(NUM_CORES) --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/bench-sched_channel_r12

mutants-r12: release12-rtl release12-tb
	$(SIGNOFF) run signoff/sched_top_r12.toml -j $(NUM_CORES) --only mutants --out $(SIGNOFF_OUT)/mutants-sched_top_r12

mutants-channel-r12: release12-rtl release12-tb
	$(SIGNOFF) run signoff/sched_channel_r12.toml -j $(NUM_CORES) --only mutants --out $(SIGNOFF_OUT)/mutants-sched_channel_r12
