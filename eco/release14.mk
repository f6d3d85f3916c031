# Release 1.4: release 1.3's RTL and bench, laid out anew at both levels with a diode beside each
# gate behind the partition's input ports and beside each SRAM input (flow/lib/diodes.tcl). The
# flow runs in $(RELEASE14) as release 1.3's runs in its folder.
RELEASE14 = build/release14
RELEASE14_FLOW = FLOW_RELEASE=1.4 $(MAKE) --no-print-directory -C $(RELEASE14) -f flow/Makefile.flow NUM_CORES=$(FLOW_CORES)

.PHONY: release14-rtl release14-tb release14-root

release14-rtl: eco-rtl
	$(call patched_copy,$(ECO_COPY)/rtl,$(RELEASE13_PATCHES),$(RELEASE14),release14-rtl,rtl)

release14-tb:
	$(call patched_copy,tb,$(RELEASE12_BENCH_PATCHES),$(RELEASE14),release14-tb,tb)

release14-root: release14-rtl release14-tb
	@for folder in flow constraints scripts; do ln -sfn $(CURDIR)/$$folder $(RELEASE14)/$$folder; done
	@ln -sfn . $(RELEASE14)/build

# each level to GDS, the partition's views from its routed database
.PHONY: release14-channel release14-top
release14-channel: release14-root
	$(RELEASE14_FLOW) LEVEL=sched_channel synth floorplan place cts global-route route final gds views-final

release14-top: release14-channel
	$(RELEASE14_FLOW) LEVEL=sched_top VIEW_STAGE=6_final synth floorplan place cts global-route route final gds

# testbench and mutants on the release 1.3 RTL
.PHONY: bench-r14 bench-channel-r14 mutants-r14 mutants-channel-r14
bench-r14: release14-rtl release14-tb
	$(SIGNOFF) run signoff/sched_top_r14.toml -j $(NUM_CORES) --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/bench-sched_top_r14

bench-channel-r14: release14-rtl release14-tb
	$(SIGNOFF) run signoff/sched_channel_r14.toml -j $(NUM_CORES) --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/bench-sched_channel_r14

mutants-r14: release14-rtl release14-tb
	$(SIGNOFF) run signoff/sched_top_r14.toml -j $(NUM_CORES) --only mutants --out $(SIGNOFF_OUT)/mutants-sched_top_r14

mutants-channel-r14: release14-rtl release14-tb
	$(SIGNOFF) run signoff/sched_channel_r14.toml -j $(NUM_CORES) --only mutants --out $(SIGNOFF_OUT)/mutants-sched_channel_r14
