# Release 1.3: the release 1.2 RTL with the patches in eco/release13/ applied after its own, laid
# out anew at both levels. Its bench is release 1.2's. The flow runs in $(RELEASE13) as release
# 1.2's runs in its folder, so each level's databases are in $(RELEASE13)/LEVEL.
RELEASE13 = build/release13
RELEASE13_PATCHES = $(RELEASE12_PATCHES) $(sort $(wildcard eco/release13/*.patch))
RELEASE13_FLOW = FLOW_RELEASE=1.3 $(MAKE) --no-print-directory -C $(RELEASE13) -f flow/Makefile.flow NUM_CORES=$(FLOW_CORES)

.PHONY: release13-rtl release13-tb release13-root

release13-rtl: eco-rtl
	$(call patched_copy,$(ECO_COPY)/rtl,$(RELEASE13_PATCHES),$(RELEASE13),release13-rtl,rtl)

release13-tb:
	$(call patched_copy,tb,$(RELEASE12_BENCH_PATCHES),$(RELEASE13),release13-tb,tb)

release13-root: release13-rtl release13-tb
	@for folder in flow constraints scripts; do ln -sfn $(CURDIR)/$$folder $(RELEASE13)/$$folder; done
	@ln -sfn . $(RELEASE13)/build

# each level to GDS, the partition's views from its routed database
.PHONY: release13-channel release13-top
release13-channel: release13-root
	$(RELEASE13_FLOW) LEVEL=sched_channel synth floorplan place cts global-route route final gds views-final

release13-top: release13-channel
	$(RELEASE13_FLOW) LEVEL=sched_top VIEW_STAGE=6_final synth floorplan place cts global-route route final gds

# testbench and mutants on the release 1.3 RTL
.PHONY: bench-r13 bench-channel-r13 mutants-r13 mutants-channel-r13
bench-r13: release13-rtl release13-tb
	$(SIGNOFF) run signoff/sched_top_r13.toml -j $(NUM_CORES) --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/bench-sched_top_r13

bench-channel-r13: release13-rtl release13-tb
	$(SIGNOFF) run signoff/sched_channel_r13.toml -j $(NUM_CORES) --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/bench-sched_channel_r13

mutants-r13: release13-rtl release13-tb
	$(SIGNOFF) run signoff/sched_top_r13.toml -j $(NUM_CORES) --only mutants --out $(SIGNOFF_OUT)/mutants-sched_top_r13

mutants-channel-r13: release13-rtl release13-tb
	$(SIGNOFF) run signoff/sched_channel_r13.toml -j $(NUM_CORES) --only mutants --out $(SIGNOFF_OUT)/mutants-sched_channel_r13
