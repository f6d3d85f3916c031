# The ECO of the released top: the patched RTL synthesized, its new and changed cones grafted into
# the released top's final database, then placed, routed and repaired with every released cell
# kept in place. Each step saves its database in $(ECO_DIR).
ECO_DIR = build/sched_top_eco
ECO_RTL = $(sort $(wildcard build/eco/rtl/*.sv))
ECO_RUN = LEVEL=sched_top BUILD_DIR=$(ECO_DIR) NUM_CORES=$(FLOW_CORES)
ECO_LIB = flow/lib/kit.tcl flow/lib/setup.tcl flow/lib/skew.tcl flow/sched_top/clock.tcl flow/sched_top/route.tcl \
  flow/sched_top/setup.tcl constraints/sched_top.func.sdc constraints/sched_top.shift.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
ECO_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

.PHONY: eco eco-synth eco-graft eco-place eco-route eco-repair eco-repair2 eco-repair3 eco-final eco-gds eco-image eco-frozen-table

define eco_step
@echo "$(1) > $(3)"
@$(2) > $(3) 2>&1 || { tail -40 $(3); exit 1; }
endef

eco: eco-gds eco-image

eco-synth: $(ECO_DIR)/synth.v
eco-graft: $(ECO_DIR)/7_1_graft.odb
eco-place: $(ECO_DIR)/7_2_place.odb
eco-route: $(ECO_DIR)/7_3_route.odb
eco-repair: $(ECO_DIR)/7_4_repair.odb
eco-repair2: $(ECO_DIR)/7_5_repair.odb
eco-repair3: $(ECO_DIR)/7_6_repair.odb
eco-final: $(ECO_DIR)/6_final.odb
eco-gds: $(ECO_DIR)/6_final.gds
eco-image: $(ECO_DIR)/6_final.png

$(ECO_DIR)/synth.v: $(ECO_RTL) flow/lib/synth.tcl flow/lib/kit.tcl flow/sched_top/setup.tcl \
  build/sched_channel/views/sched_channel.lef | eco-rtl
	@mkdir -p $(@D)/reports
	$(call eco_step,synth eco,$(ECO_RUN) RTL_FILES="$(sort $(wildcard build/eco/rtl/*.sv))" TMPDIR=/tmp yosys -c flow/lib/synth.tcl,$(@D)/synth.log)
	@cat $(@D)/synth_cells.txt

$(ECO_DIR)/7_1_graft.odb: $(ECO_DIR)/synth.v build/sched_top/6_final.odb build/sched_top/synth.v scripts/eco_graft.py \
  scripts/eco_netlist.py flow/sched_top_eco/register_renames.txt
	$(call eco_step,graft eco,ODB_IN=build/sched_top/6_final.odb ODB_OUT=$@ OLD_NETLIST=build/sched_top/synth.v \
	  NEW_NETLIST=$(ECO_DIR)/synth.v LIBERTY=$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  RENAMES=flow/sched_top_eco/register_renames.txt REPORT=$(ECO_DIR)/reports/7_1_graft.json \
	  openroad -python -exit scripts/eco_graft.py,$(ECO_DIR)/7_1_graft.log)
	@grep "^graft:" $(ECO_DIR)/7_1_graft.log

$(ECO_DIR)/7_2_place.odb: $(ECO_DIR)/7_1_graft.odb flow/sched_top_eco/eco.tcl $(ECO_LIB)
	$(call eco_step,place eco,$(ECO_RUN) STEP=place openroad -no_init -exit flow/sched_top_eco/eco.tcl,$(ECO_DIR)/7_2_place.log)
	@grep "^placement:" $(ECO_DIR)/7_2_place.log

$(ECO_DIR)/7_3_route.odb: $(ECO_DIR)/7_2_place.odb flow/sched_top_eco/eco.tcl $(ECO_LIB)
	$(call eco_step,route eco,$(ECO_RUN) STEP=route openroad -no_init -exit flow/sched_top_eco/eco.tcl,$(ECO_DIR)/7_3_route.log)
	@grep -E "^route:|DRT-0199|ANT-0002" $(ECO_DIR)/7_3_route.log | tail -3

$(ECO_DIR)/7_4_repair.odb: $(ECO_DIR)/7_3_route.odb flow/sched_top_eco/eco.tcl $(ECO_LIB)
	$(call eco_step,repair eco,$(ECO_RUN) STEP=repair openroad -no_init -exit flow/sched_top_eco/eco.tcl,$(ECO_DIR)/7_4_repair.log)
	@grep -E "^route:|^placement:|DRT-0199|ANT-0002" $(ECO_DIR)/7_4_repair.log | tail -4

# the second and third repair rounds, each on the extraction of the round before, which runs in a
# session of its own
$(ECO_DIR)/7_5_repair.input_slow.spef: $(ECO_DIR)/7_4_repair.odb flow/sched_top_eco/eco.tcl $(ECO_LIB)
	$(call eco_step,extract2 eco,$(ECO_RUN) STEP=extract2 openroad -no_init -exit flow/sched_top_eco/eco.tcl,$(ECO_DIR)/7_5_extract.log)

$(ECO_DIR)/7_5_repair.odb: $(ECO_DIR)/7_4_repair.odb $(ECO_DIR)/7_5_repair.input_slow.spef flow/sched_top_eco/eco.tcl $(ECO_LIB)
	$(call eco_step,repair2 eco,$(ECO_RUN) STEP=repair2 openroad -no_init -exit flow/sched_top_eco/eco.tcl,$(ECO_DIR)/7_5_repair.log)
	@grep -E "^route:|^placement:|DRT-0199|ANT-0002" $(ECO_DIR)/7_5_repair.log | tail -4

$(ECO_DIR)/7_6_repair.input_slow.spef: $(ECO_DIR)/7_5_repair.odb flow/sched_top_eco/eco.tcl $(ECO_LIB)
	$(call eco_step,extract3 eco,$(ECO_RUN) STEP=extract3 openroad -no_init -exit flow/sched_top_eco/eco.tcl,$(ECO_DIR)/7_6_extract.log)

$(ECO_DIR)/7_6_repair.odb: $(ECO_DIR)/7_5_repair.odb $(ECO_DIR)/7_6_repair.input_slow.spef flow/sched_top_eco/eco.tcl $(ECO_LIB)
	$(call eco_step,repair3 eco,$(ECO_RUN) STEP=repair3 openroad -no_init -exit flow/sched_top_eco/eco.tcl,$(ECO_DIR)/7_6_repair.log)
	@grep -E "^route:|^placement:|DRT-0199|ANT-0002" $(ECO_DIR)/7_6_repair.log | tail -4

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/7_6_repair.odb flow/sched_top/final.tcl $(ECO_LIB)
	$(call eco_step,final eco,$(ECO_RUN) START=7_6_repair openroad -no_init -exit flow/sched_top/final.tcl,$(ECO_DIR)/6_final.log)
	@cat $(ECO_DIR)/reports/6_final.skew.txt $(ECO_DIR)/reports/6_final.func.slack.txt $(ECO_DIR)/reports/6_final.hold_buffers.txt

$(ECO_DIR)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt build/sched_channel/views/sched_channel.lef
	$(call eco_step,klayout technology eco,$(ECO_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef build/sched_channel/views/sched_channel.lef \
	  --reference-dir $(ECO_DIR) --map-files $(PLATFORM_DIR)/sg13g2.map,$(ECO_DIR)/klayout.log)

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb $(ECO_DIR)/klayout.lyt build/sched_channel/6_final.gds
	$(call eco_step,gds eco,GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=sched_top -rd in_def=$(ECO_DIR)/6_final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds build/sched_channel/6_final.gds" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py,$(ECO_DIR)/6_final.gds.log)

# the final layout with the ECO's cells highlighted
$(ECO_DIR)/6_final.png: $(ECO_DIR)/6_final.odb flow/sched_top_eco/image.tcl
	$(call eco_step,image eco,BUILD_DIR=$(ECO_DIR) STAGE=6_final QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/sched_top_eco/image.tcl,$(ECO_DIR)/6_final.image.log)

# the [frozen] table of the ECO's sign-off, from the graft's report; committed
eco-frozen-table: $(ECO_DIR)/7_1_graft.odb
	python3 scripts/eco_frozen.py $(ECO_DIR)/reports/7_1_graft.json signoff/sched_top_eco.frozen.toml
