FOURSTATE_DIR ?= build/fourstate
FOURSTATE_RUN = python3 tests/fourstate/run_fourstate.py
FOURSTATE_CHANNEL_NETLIST ?= build/sched_channel/6_final.v
FOURSTATE_TOP_NETLIST ?= build/sched_top/6_final.v

.PHONY: fourstate fourstate-eco fourstate-eco-bad-lanes fourstate-r12 fourstate-r12-bad-lanes fourstate-bad fourstate-bad-refresh fourstate-netlist fourstate-channel-netlist fourstate-top-netlist

# four-state reset run on the RTL
fourstate:
	$(FOURSTATE_RUN) --work $(FOURSTATE_DIR)/rtl

# the same run on the ECO's RTL, whose new flops must come out of reset known as well, and each
# lane flop of the voted units known and equal across its lanes before the first clock edge
fourstate-eco: eco-rtl
	$(FOURSTATE_RUN) --rtl build/eco/rtl --work $(FOURSTATE_DIR)/eco --lane-reset

# Release 1.2 samples sched_rst_n on fab_clk and then on sched_clk, and its lanes and fault
# registers take the reset one edge later still, so the outputs are judged from three more
# sched_clk edges on and the lanes after five edges.
fourstate-r12: release12-rtl
	$(FOURSTATE_RUN) --rtl build/release12/rtl --work $(FOURSTATE_DIR)/release12 --lane-reset --lane-edges 5 \
	  --sched-reset-edges 3

# passes only when the bench fails on the lane check alone, on exactly lane 1's phyupd_ack of
# each DFI unit and write of each notice unit, in a copy of the RTL where those flops have lost
# their reset (the sign-off's mutants 10 and 21 of release 1.1, which the vote hides at the ports):
# $(1) RTL, $(2) work folder, $(3) lane options, $(4) target
define fourstate_bad_lanes
python3 tests/fourstate/drop_lane_reset.py $(1) $(2)/rtl
@status=0; $(FOURSTATE_RUN) --rtl $(2)/rtl --work $(2) $(3) > $(2)/fourstate.log 2>&1 || status=$$?; \
cat $(2)/fourstate.log; \
fails=$$(grep -c '^FAIL ' $(2)/fourstate.log); \
dfi=$$(grep -cE '^FAIL lanes: u_dfi_retime[0-3]\.g_lane\[1\]: unknown .*: held, phyupd_ack, state$$' $(2)/fourstate.log); \
notice=$$(grep -cE '^FAIL lanes: u_notice_retime[0-3]\.g_lane\[1\]: unknown .*: held, state, write$$' $(2)/fourstate.log); \
if [ $$status -eq 1 ] && [ $$fails -eq 8 ] && [ $$dfi -eq 4 ] && [ $$notice -eq 4 ]; then \
  echo "$(4): the bench failed on lane 1's phyupd_ack and write in every unit and on nothing else"; \
else \
  echo "$(4): the bench did not fail on the lanes without reset alone (status $$status, $$fails FAIL lines)"; \
  exit 1; \
fi
endef

fourstate-eco-bad-lanes: eco-rtl
	$(call fourstate_bad_lanes,build/eco/rtl,$(FOURSTATE_DIR)/bad_lanes,--lane-reset,$@)

# On release 1.2 the lanes reset synchronously, one edge after the partitions, so a lane flop
# without its reset loads the partition's reset values like the others and the run cannot see
# it. The lane check's bad input is therefore release 1.2 before its last patch, whose lanes still
# clear through the synchronizer.
fourstate-r12-bad-lanes: release12-before-rtl
	$(call fourstate_bad_lanes,build/release12_before/rtl,$(FOURSTATE_DIR)/bad_lanes_r12,--lane-reset --lane-edges 2,$@)

# passes only when the bench fails on the fault group alone, in a copy of the RTL whose
# fault_channel register has lost its reset
fourstate-bad:
	python3 tests/fourstate/drop_reset.py rtl $(FOURSTATE_DIR)/bad/rtl
	@status=0; $(FOURSTATE_RUN) --rtl $(FOURSTATE_DIR)/bad/rtl --work $(FOURSTATE_DIR)/bad \
	  > $(FOURSTATE_DIR)/bad/fourstate.log 2>&1 || status=$$?; \
	cat $(FOURSTATE_DIR)/bad/fourstate.log; \
	if [ $$status -eq 1 ] && [ "$$(grep -c '^FAIL ' $(FOURSTATE_DIR)/bad/fourstate.log)" -eq 1 ] && \
	   grep -q '^FAIL fault: fault_channel\[' $(FOURSTATE_DIR)/bad/fourstate.log; then \
	  echo "fourstate-bad: the bench failed on the missing fault_channel reset and on nothing else"; \
	else \
	  echo "fourstate-bad: the bench did not fail on the missing fault_channel reset alone (status $$status)"; \
	  exit 1; \
	fi

# passes only when the bench fails on the refresh check of each channel alone, in a copy of the
# RTL whose CTRL.refresh_en resets to 1
fourstate-bad-refresh:
	python3 tests/fourstate/refresh_on_reset.py rtl $(FOURSTATE_DIR)/bad_refresh/rtl
	@status=0; $(FOURSTATE_RUN) --rtl $(FOURSTATE_DIR)/bad_refresh/rtl --work $(FOURSTATE_DIR)/bad_refresh \
	  > $(FOURSTATE_DIR)/bad_refresh/fourstate.log 2>&1 || status=$$?; \
	cat $(FOURSTATE_DIR)/bad_refresh/fourstate.log; \
	if [ $$status -eq 1 ] && [ "$$(grep -c '^FAIL ' $(FOURSTATE_DIR)/bad_refresh/fourstate.log)" -eq 4 ] && \
	   [ "$$(grep -c '^FAIL refresh: dfi[0-3] issued' $(FOURSTATE_DIR)/bad_refresh/fourstate.log)" -eq 4 ]; then \
	  echo "fourstate-bad-refresh: the bench failed on the early REFs of every channel and on nothing else"; \
	else \
	  echo "fourstate-bad-refresh: the bench did not fail on the early REFs alone (status $$status)"; \
	  exit 1; \
	fi

# Netlist runs must issue the RTL run's DFI commands in the same cycles. The kit's flop models
# change Q in the same step as the clock edge, so behind the top's zero-delay clock tree a
# partition register can take the value that a top register launched on that edge (channel 1
# issued its first REF one cycle early). The top netlist therefore runs with flops written from
# the kit's Liberty, which update with nonblocking assignments.
fourstate-netlist: fourstate-channel-netlist fourstate-top-netlist

fourstate-channel-netlist: fourstate
	$(FOURSTATE_RUN) --cells kit --channel-netlist $(FOURSTATE_CHANNEL_NETLIST) \
	  --expect-commands $(FOURSTATE_DIR)/rtl/run.log --work $(FOURSTATE_DIR)/channel_netlist

fourstate-top-netlist: fourstate
	@test -f $(FOURSTATE_TOP_NETLIST) || \
	  { echo "fourstate-top-netlist: no $(FOURSTATE_TOP_NETLIST), so the top netlist was not run"; exit 1; }
	$(FOURSTATE_RUN) --cells liberty --channel-netlist $(FOURSTATE_CHANNEL_NETLIST) \
	  --top-netlist $(FOURSTATE_TOP_NETLIST) \
	  --expect-commands $(FOURSTATE_DIR)/rtl/run.log --work $(FOURSTATE_DIR)/top_netlist
