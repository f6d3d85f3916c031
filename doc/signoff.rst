Sign-off
========

Pulsatilla-SCHED is signed off when one rebuild of both levels from a clean checkout gives
``SIGNOFF PASS`` from ``signoff run`` for the delivered partition and top, and every own check
below passes on the same databases. Release 1.4, the delivered design, is laid out anew at both
levels from release 1.3's RTL and is signed off as ``sched_channel_r14`` and ``sched_top_r14``;
``make signoff RELEASE=1.3`` and ``RELEASE=1.2`` build and judge releases 1.3 and 1.2 as
``sched_*_r13`` and ``sched_*_r12`` in ``build/release13`` and ``build/release12``. The
``signoff`` command judges
the testbench on RTL and netlists, equivalence, crossings, timing of each level by itself, slew,
capacitance and fanout, placement, routing, the power grid, IR drop, DRC and LVS. The own checks
cover what it leaves out: timing across the hierarchy, the skew schedule and the insertion delay,
the hold-buffer area, the floorplan figures on the routed databases, the scan shift, the voted
lanes, the antenna ratios in each level's GDS and the top's timing model.

Make targets
------------

``make signoff`` runs the items below in this order. Every item runs even when an earlier one
failed, in which case a later item fails on its missing input. Each item writes its log to
``build/checks/ITEM.log``, and the run ends with one line for each item, giving its result and
the last line of its log, and a count. The exit status is nonzero unless every item passed.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - item
     - runs
     - passes when
   * - ``build-channel``
     - ``make release14-channel``: the patched RTL and bench copies in ``build/release14``, then
       the flow for ``sched_channel`` from synthesis to GDS and its views from the routed database
     - every step ends without error
   * - ``build-top``
     - ``make release14-top``: the flow for ``sched_top`` from synthesis to GDS on those views
     - every step ends without error
   * - ``signoff-channel``, ``signoff-top``
     - ``signoff run`` of ``signoff/sched_channel_r14.toml`` and of ``signoff/sched_top_r14.toml``,
       with ``--out build/signoff/NAME``
     - the verdict is ``SIGNOFF PASS`` (``SIGNOFF OPEN`` fails here, since the level is not
       signed off)
   * - ``check-*``
     - the own checks, as in the next table, on the release 1.4 databases
     - the check exits with 0
   * - ``views``
     - the hand-off views and tables of both levels into ``build/views`` (Integration notes)
     - every view is written and every step ends without error
   * - ``check-timing-model``
     - the top's timing model against flat timing, at each corner (see Timing model)
     - the check exits with 0

``make own-checks`` runs only the ``check-*`` items on the databases that exist, and
``make own-checks-bad`` runs the bad-input demonstrations. Both summarize like ``make signoff``.
``make signoff-released`` builds release 1.0 from ``rtl/`` into ``build/sched_channel`` and
``build/sched_top`` and runs ``signoff/sched_channel.toml`` and ``signoff/sched_top.toml`` on it,
outside ``make signoff``. The release 1.1 ECO (``eco/layout.mk``, ``flow/sched_top_eco``,
``scripts/eco_*.py``, ``signoff/sched_top_eco*.toml``) runs at commit 4fbe3da and is not part of
the build. The variables ``CHANNEL_DIR``, ``TOP_DIR``, ``CHANNEL_STAGE`` and ``TOP_STAGE``
(default ``build/release14/sched_channel``, ``build/release14/sched_top`` and ``6_final``) point
the checks at other databases, ``CHECKS_OUT`` moves the logs, and ``NUM_CORES`` sets the threads
of each tool. A level whose database is missing fails its checks.

Releases 1.2 to 1.4 run the release 1.0 testbench with four patches in ``eco/release12/bench``,
applied to a copy in ``build/release12/tb``, ``build/release13/tb`` and ``build/release14/tb``. The testbench gains a
``flip_recovery`` run, the twelfth, which recovers channel 2 from two ID flips and channel 1 from
bank flips and a row flip in traffic, each without a freeze, and then serves requests on the
banks concerned. The channel monitor leaves
unjudged the six ``sched_clk`` edges after ``sched_rst_n`` falls, since the reset takes effect 3
to 5 edges after the pin, the output registers one edge later, and the ports carry whole commands
until then (interface specification, Resets); the release 1.0 monitor fails a command or notice at
any edge with the pin low. The AXI monitor lets AR and AW ready stay high through the second
``fab_clk`` edge after the pin falls, and requests taken in those edges are lost, so the bench no
longer counts them in its FIFO pointers and ``first_transfer`` presents its held requests after
that edge. The ``frozen`` run is not among the release 1.2
bench runs, because no port input freezes a channel there: a ``FAULT_INJECT`` flip of an ID,
write or bank bit ends in a completed recovery, and the run failed with "ch 2 did not freeze".
``make frozen-r12`` (``tests/frozen/frozen_tb.sv``) runs its sequence around the testbench instead
and forces the freeze inside the block for one cycle during each recovery (bit 2 of recovery copy
B's state on channel 2, bit 0 of the primary's bank 7 write pointer on channel 1), with every check
of the run kept. It runs in CI and not in the sign-off, whose mutants check builds its benches on a
netlist without the names that the forces need. ``tb/`` itself is unchanged and still judges
release 1.0.

CI (``make ci``) runs ``bench-r14``, ``bench-channel-r14``, ``mutants-r14``, ``bad-antennas``,
``ctrl-reset`` on release 1.3, whose RTL release 1.4 has, with ``ctrl-reset-before``, which passes only when the same bench fails on release 1.2
with its 16 expected lines, and, on release 1.2, whose RTL differs from release 1.3's only in the
AHB slave's read data, ``reset-ready`` with ``reset-ready-before`` (release 1.2 before its last
patch) and ``reset-ready-bad``, the four repair tests and their runs on the release 1.1 RTL
(``inject-precharge``, ``copy-status``, ``reset-edge``, ``recovery-walk`` and each with
``-before``, which passes only when its bench fails there with the expected lines),
``frozen-r12`` and ``upset-r12``. It also runs ``upset-eco``, ``proofs``, ``fourstate``,
``fourstate-r12``, ``fourstate-r12-bad-lanes``, ``fourstate-bad``, ``fourstate-bad-refresh``, and
``place-channel``, ``early-channel``, ``early-top``, ``check-floorplan`` and ``scan-check``, the
flow targets on release 1.4.

``make fourstate-r12`` judges the outputs three ``sched_clk`` edges later than the other
four-state runs (``--sched-reset-edges 3``), since the ``sched_clk`` side takes the reset after the
``fab_clk`` side and the output registers one edge after that. It also checks the voted lanes in
reset (``--lane-reset --lane-edges 5``, ``tests/fourstate/lane_reset.py``): a quarter cycle after
the falling edge that follows the fifth ``sched_clk`` edge, with both resets asserted since time 0,
every signal of each lane of the four DFI and four notice retiming units must be known and equal
across the three lanes. On release 1.2 a lane flop without its reset loads the partitions' reset
values at the same edge as the other lanes, so the run cannot show it.
``fourstate-r12-bad-lanes`` therefore runs on release 1.2 before its last patch, whose lanes clear
through the synchronizer, with ``--lane-edges 2``: it removes the reset of lane 1's
``phyupd_ack`` in every DFI unit and of its ``write`` in every notice unit and passes only when
the run fails on exactly those eight lanes and on nothing else; every port check passes on that
copy. ``make fourstate-eco`` checks the release 1.1 RTL in the same way before the first edge.

ECO sign-off configuration
--------------------------

``signoff/sched_top_eco.toml`` signs off the release 1.1 top. It includes the locked
``signoff/sched_top.limits.toml`` unchanged and ``signoff/sched_top_eco.frozen.toml``, which
``scripts/eco_frozen.py`` writes from the graft's report (``make eco-frozen-table``). It reads the
ECO database and its own design file, ``designs/sched_top_eco.json``. The modes, macros,
allowances, crossings and port delays are those of the released top, with ``snapshot_parity``
added to the qualified crossing of ``config_sync``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - entry
     - value
   * - ``[frozen]`` start
     - ``build/sched_top/6_final.odb``, the released top's final database
   * - ``[frozen]`` keep
     - ports, pins, pin order, outline and placement
   * - ``[frozen]`` exceptions
     - the released cells that the graft removes, whose outputs the new cones replace, and the
       released retiming registers that become lane 0 under the names of the ECO netlist
   * - goal ``cells_added``
     - at most 3500
   * - goal ``cells_moved``
     - at most 0
   * - goal ``cells_removed``
     - at most 600

Runs from a clean clone
-----------------------

For release 1.1, ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` was started in a fresh clone
eight times, on each commit of the ECO flow from c85a692 to e31b44a, and each run was stopped
while it still rebuilt the release 1.0 databases, when the working build found the next fault of
the ECO (runs/eco_layout.rst). None reached the ECO, so no result of a clean run of release 1.1
exists. The ECO's sign-off was run in the working build on two of its databases, whole on the
flow of e31b44a and in part on that of 116f542, and failed (runs/eco_layout.rst,
signoff/pending).

``make signoff NUM_CORES=4`` ran in a clone of commit 89e5e64 with an empty ``build/``. It
rebuilt the partition to GDS and views (24 min), with the same netlist, LEF and Liberty as the
database of bdb3cd1, and the top up to its functional ECO round, whose database came out the
same byte for byte as the one beside it in the working build. The top's shift round changed
twice while it ran (db86eef and 15e7cc3); each time the run was stopped, the clone was updated,
and ``make signoff`` was started again in it, so that make rebuilt the top from that round on.
At fca3d2f it ended::

   signoff: signoff-channel PASS (SIGNOFF PASS sched_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults)
   signoff: signoff-top PASS (SIGNOFF PASS sched_top: 30 passed; not applicable: lock, frozen, rebuilt, faults)
   signoff: check-antenna-strict FAIL (check_antenna_strict sched_top: 5 failed)
   signoff: 14 passed, 1 failed, 1 not applicable

Every other own check passed, and the clock-slew check was not applicable. The strict antenna
misses stand in ``signoff/pending``.

``make signoff NUM_CORES=8`` (the flow at its own 4 threads) then ran in a fresh clone of commit
8330a5e with an empty ``build/``, from start to end without a stop, in 1 h 50 min: the partition
to GDS and views in 18 min, the top to GDS in 34 min, the partition's ``signoff run`` in 13 min,
the top's in 19 min and the own checks in 26 min. Its top database came out the same byte for
byte (DEF and netlist) as the one that the records of commit 8330a5e describe. It ended::

   signoff: signoff-channel PASS (SIGNOFF PASS sched_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults)
   signoff: signoff-top PASS (SIGNOFF PASS sched_top: 30 passed; not applicable: lock, frozen, rebuilt, faults)
   signoff: check-antenna-strict FAIL (check_antenna_strict sched_top: 6 failed)
   signoff: 14 passed, 1 failed, 1 not applicable

The exit status was therefore nonzero. The same strict copy of the kit's deck now runs in
``check-antennas-channel`` and ``check-antennas-top`` (Antennas in the GDS).

After the notice, compare and refresh changes, ``make signoff NUM_CORES=8`` ran in a fresh clone
of commit 111c071 with an empty ``build/``. It rebuilt the partition to GDS and views and the top
to GDS, with the same DEF at both levels as the working build of the records in
``runs/rebuild_notices.rst``. The run was stopped once before its sign-off items, and the clone
was updated to da52cda (testbench and test inputs only, so make rebuilt nothing) and started
again. The partition's ``signoff run`` then passed 28 checks and failed ``record``: the figures
in ``runs/signoff.csv`` were those of the earlier design (standard-cell area 386,420 against
394,763 um2, power, timed endpoints). The run was stopped there. The own checks, run with
``make own-checks`` in the same clone on its databases, passed 11 and had nothing to judge in the
clock-slew check. Both levels were then signed off with ``--record`` on the same databases in the
working build, which wrote the new figures into ``runs/signoff.csv``.

For release 1.0, ``make signoff NUM_CORES=8`` ran in a fresh clone of commit 2925f22 with an empty
``build/``, from start to end without a stop (runs/release.rst). Both levels gave ``SIGNOFF
PASS`` (29 and 30 checks, the record check among them), every own check passed, the clock-slew
check had nothing to judge, and ``make views`` wrote every view. Its databases came out byte for
byte the same as those of the working build. ``make signoff-channel signoff-top
SIGNOFF_FLAGS=--release`` then applied the release bars in the same clone, which allow nothing
open and leave out the extra benches, and passed at both levels. A run of the same kind at
commit e4c491f, before the proofs of partition mutant 17 were added, ended the same.

For release 1.1, ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit 4fabecf with an empty ``build/`` and an empty ``HOME``, from start to end without a stop
(runs/release11.rst). It rebuilt the release 1.0 databases, made the ECO, and gave ``SIGNOFF PASS``
for ``sched_channel`` (28 checks) and ``sched_top_eco`` (30 checks); every own check passed, the
clock-slew check had nothing to judge, and ``make views`` and the timing-model check passed.
``--record`` wrote the ECO top's figures into ``runs/signoff.csv``, which had no row for it, so
that its record check was not applicable in that run; commit 4fbe3da adds those rows. ``make
signoff-channel signoff-top SIGNOFF_FLAGS=--release`` then passed both levels in a second clean
clone, at 4fbe3da, on databases byte for byte the same (29 and 31 checks, the record compared),
and in the working build beside the locked limits (30 and 32 checks, the lock among them). A
second ``make signoff NUM_CORES=8`` in a fresh clone of 4fbe3da, with an empty ``build/``, rebuilt
the same databases byte for byte and passed every item, with the record compared (29 and 31
checks).

For release 1.2, ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit 4ceb4ac with an empty ``build/`` and an empty ``HOME``, from start to end without a stop
(runs/release12.rst, fourth run). It gave ``SIGNOFF PASS`` for ``sched_channel_r12`` (28 checks)
and ``sched_top_r12`` (29 checks); every own check passed, the clock-slew check had nothing to
judge, and ``make views`` and the timing-model check passed. Its databases are byte for byte
those of the working build. ``make signoff-channel signoff-top SIGNOFF_FLAGS=--release`` then
passed both levels in the same clone, with the record compared (29 and 30 checks).

For release 1.3, ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit 11cf9c9 with an empty ``build/`` and an empty ``HOME``, from start to end without a stop
(runs/release13.rst). It gave ``SIGNOFF PASS`` for ``sched_channel_r13`` (28 checks) and
``sched_top_r13`` (29 checks); every own check passed, the clock-slew check had nothing to judge,
and ``make views`` and the timing-model check passed. Its databases are byte for byte those of
the working build, and the partition's those of release 1.2. ``make signoff-channel signoff-top
SIGNOFF_FLAGS=--release`` then passed both levels in the same clone, with the record compared (29
and 30 checks).

For release 1.4, ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit a41d25a with an empty ``build/`` and an empty ``HOME`` (runs/release14.rst). It built both
levels and gave ``SIGNOFF PASS sched_channel_r14`` (28 checks); the strict antenna check then
failed on two gates of that top, and the run was stopped. In the same clone, moved to commit
4576586, ``make build-top`` rebuilt the top from its last repair, and ``make signoff-top``,
``own-checks``, ``views`` and ``check-timing-model`` gave ``SIGNOFF PASS sched_top_r14`` (29
checks) and passed every own check, the clock-slew check having nothing to judge. The release
bars were not run on release 1.4.

Own checks
----------

Every script prints a ``PASS`` or ``FAIL`` line for each item it judges, ends with a line that
counts the failures, and exits nonzero on any ``FAIL``. A missing file, a missing report section
or a crash also ends in ``FAIL`` or a nonzero exit. Each check has a bad-input demonstration,
which passes only when the check fails on an input made to break it, with the expected ``FAIL``
line.

.. list-table::
   :header-rows: 1
   :widths: 16 26 30 28

   * - check
     - item and script
     - limit
     - bad input
   * - flat timing
     - ``check-flat-timing``, ``scripts/flat_timing.tcl``
     - Setup, hold, recovery and removal slack at least 0 in ``func`` and ``shift`` at the slow
       and fast corners. Insertion at most 4.6 ns and skew at most 0.6 ns across the hierarchy.
       Each schedule entry within 0.15 ns in every partition copy.
     - ``bad-flat-timing`` (``tests/checks/flat_timing_tight.sdc``)
   * - skew schedule and tree
     - ``check-skew-channel``, ``check-skew-channel-fast``, ``check-skew-top``,
       ``check-skew-top-shift``, ``scripts/check_skew.tcl``
     - Each schedule entry within 0.15 ns, at the slow corner and, in the partition, at the fast
       corner. Skew outside the schedule at most 0.6 ns. Insertion at most 2.7 ns in the partition
       and 4.6 ns from the top's clock pin, in ``func`` and, at the top, in ``shift``.
     - ``bad-skew-channel`` (``tests/checks/skew_schedule_early.tcl``), ``bad-skew-top``
       (``tests/checks/partition_view_late.tcl``); the fast corner failed on the partition of
       8330a5e (S3 at -0.140 ns, off by +0.161 ns)
   * - hold-buffer area
     - ``check-hold-buffers-channel``, ``check-hold-buffers-top``,
       ``check-hold-buffers-released-top``, ``scripts/check_hold_buffers.tcl``
     - Under 8% of the level's standard-cell area. The released top is counted as well, for the
       figure before the ECO.
     - ``bad-hold-buffers`` (``tests/checks/add_hold_buffers.tcl``)
   * - floorplan
     - ``check-floorplan-channel``, ``check-floorplan-top``, ``scripts/check_floorplan.tcl``
     - Partition core 1.5:1 within 0.01 and utilization 0.52 to 0.63. Channels between
       partitions at most 30 um and free of cells.
     - ``bad-floorplan-channel``, ``bad-floorplan-top`` (``tests/checks/bad_floorplan.tcl``)
   * - scan shift
     - ``check-scan-channel``, ``check-scan-top``, ``scripts/scan_export.tcl`` and
       ``scripts/scan_shift.py``
     - Every chain has its length and shifts every bit.
     - ``bad-scan-channel``, ``bad-scan-top`` (``tests/scan/cut_link.py``)
   * - clock-path slew
     - ``check-clock-slew``, ``scripts/check_clock_slew.py``
     - No clock-path slew limit in an SDC without a measurement of it.
     - ``bad-clock-slew`` (``tests/checks/clock_path_slew.sdc``)
   * - voted lanes
     - ``check-lanes``, ``scripts/check_lanes.py``
     - In the ECO top's final netlist each of the four DFI and four notice retiming units has three
       lanes with the same register names, 27 and 14 flops a lane (specification, Release 1.1),
       none merged by synthesis.
     - ``bad-lanes`` (one flop of lane 1 of ``u_dfi_retime2`` renamed out of its lane in a copy)
   * - port registers' resets
     - ``check-port-resets``, ``scripts/check_port_resets.py``
     - In the top's final netlist no register that reaches a DFI, notice or fault output through
       combinational cells has its ``RESET_B`` or ``SET_B`` on anything but a constant 1, so each
       change of those ports is a clock-to-output arc that ``signoff`` times.
     - ``bad-port-resets`` (the ``RESET_B`` of lane 1's ``cs_n_p0`` in ``u_dfi_retime2`` put on
       the synchronized reset in a copy)
   * - timing model
     - ``check-timing-model``, ``scripts/check_timing_model.tcl``
     - The top's minimum and maximum clock tree paths and every clock-to-output arc within
       0.025 ns of flat timing, at each corner.
     - ``bad-timing-model`` (the typical model judged at the slow corner)
   * - antennas in the GDS
     - ``check-antennas-channel``, ``check-antennas-top``, ``scripts/check_antennas.py``
     - No gate over the kit's antenna ratios under the strict copy of the kit's deck, with the
       metal and gates inside the SRAMs and partitions. A cumulative metal ratio over the kit's
       200 but at most 220 is listed and stands.
     - ``bad-antennas`` (``tests/checks/antenna_case.py``: 100 um2 of Metal2 on a 0.2 um2 gate
       fails at a ratio of 500.8, and passes with a diode joined on Metal1; 42 um2 stands at
       210.8)

The flow runs at ``FLOW_CORES`` threads (4 by default), since its results repeat exactly only at
one thread count; ``NUM_CORES`` sets the threads of the sign-off runs and the own checks.

Flat timing
~~~~~~~~~~~

OpenSTA links the partition's final netlist under each of the four instances of the top's final
netlist, so every path between the levels is timed through the cells on both sides and never
through the partition's timing view. The top's SPEF and four copies of the partition's SPEF
(``read_spef -path``) are joined under one name for each corner, and each corner is a scene with
the slow (1.08 V, 125 C) or fast (1.32 V, -40 C) cell library and the SRAM's matching view.

Each mode runs in a session of its own. The mean-arrival procedure that the SDC sources reads the
clock arrivals of every scene in the session and stops on a clock of another mode. Read before the
scenes, the SDC gets no reference register for its port budgets, and the input paths are then
timed from an ideal clock (hold at the top's inputs read 3.1 ns short on the top's clock-tree
database). The SDC is therefore read once the scenes hold the parasitics, as ``signoff`` reads it.

The script prints the worst and total negative slack and the number of failing endpoints of setup
and hold in each scene. Recovery and removal count with setup and hold. The ten worst endpoints
of each go to ``build/checks/flat_timing/SCENE.CHECK.txt``. A driver that has loads but no
parasitics fails. In ``func`` the script measures the rising clock arrival at every register and
SRAM clock pin, midway between the early and late paths. The insertion is the latest late arrival,
and the skew is the spread of the arrivals outside the skew schedule over both levels. Both are
judged at both corners. Each schedule entry is measured in each partition copy against the mean
arrival of that copy's own flops, at the slow corner.

Not covered: the parasitics are the flow's own extraction, not the maximum and minimum RC that
``signoff`` extracts. A level's SPEF of a corner (``6_final_slow.spef``) is used where the flow
wrote one, as release 1.2 does at both levels, and its nominal ``6_final.spef`` otherwise. The mean clock arrival that sets the port
budgets counts the registers of both levels here, while ``signoff`` at the top counts only the
top's, so a port path can differ from ``signoff``'s by the difference of the two means. Signal
integrity and the match between the partition's view and its netlist are not judged.

Skew schedule and tree
~~~~~~~~~~~~~~~~~~~~~~

The check reads a level's final database and its extracted SPEF at the slow corner, which is the
schedule's corner, from the corner's own SPEF where the flow wrote one. In the partition, each offset is the midway arrival at the sink less the mean
arrival at the flops outside the schedule, the skew is the spread of the arrivals outside the
schedule (port B clocks included), and the insertion is the latest late arrival. At the top,
which has no schedule, the skew of the top's own registers is judged for each clock, and the
insertion adds each partition's own tree, as the maximum clock tree path of its view, to the
arrival at its clock pin. The skew across the hierarchy and the schedule in each copy are judged
by flat timing.

With ``MODE=shift`` (``check-skew-top-shift``) the top is read with its shift-mode constraints,
where ``scan_clk`` drives every tree through the clock muxes, and the partitions' registers count
through their clock pins as in ``func``. A database whose ``scan_clk`` port buffer was a 1x cell
failed it at 5.029 ns (``runs/top_closure.rst``).

Not covered: the schedule at the fast corner, and the partition in shift mode (one clock pin in
both modes). The view's tree path includes the early SRAM port A clocks, so the top's figures are
bounds, not arrivals.

Hold-buffer area
~~~~~~~~~~~~~~~~

A hold buffer is a cell that ``repair_timing -hold`` inserted, which names it ``hold`` followed by
a number. A delay cell (``sg13g2_dlygate*``) under any other name counts too unless it drives a
clock net, since a later repair may have replaced a hold buffer under a new name. The standard-cell
area is every cell of the level except the SRAMs, the partitions and the fill and decap cells
(LEF class CORE SPACER). Each level is counted on its own database, so the top's count leaves out
the partitions' cells.

The script also adds up the ``RSZ-0032`` lines (``Inserted N hold buffers``) in the level's flow
logs and prints them beside the count in the database. It fails when no log has one, since the
naming is then unconfirmed. The two need not agree, and the database is what is judged. In the
partition's first routed pass the logs report 67 at the tree and 1 at global routing, while the
database holds 67 and 74 after those steps. The folder's logs can also belong to a later run than
the database.

Not covered: buffers inserted for slew, capacitance or setup that add hold margin as well.

Floorplan
~~~~~~~~~

The CI check of the placed partition (``make check-floorplan``) runs again on each level's final
database. The utilization is the area of the standard cells without fill and decap, plus the
SRAMs, over the core area. The core is sized from the synthesized area at 53%, and tree, scan and
repair may add up to 10 points. The top's check measures each channel between the partitions and
between a partition and the core's edge, and requires the channels and the partitions' keep-outs
to hold no cell. Pin sides, routing layers (pins and routed wires), supply pin layers and scan
cells are checked as at placement.

Not covered: whether a fill cell stands where a keep-out ends, and the die outline beyond the core.

Scan shift
~~~~~~~~~~

``scripts/scan_export.tcl`` writes each level's netlist from its final database, without fill and
decap cells, and the chain lengths from the stitching record of every scan flop.
``scripts/scan_shift.py`` simulates the netlist with Verilator, holds ``test_mode`` and ``scan_en``
at 1, and shifts a marker, a walking pattern and runs of ones and zeros through every chain. At the
top the partition's netlist stands under each instance, so chains 4 to 19 pass through the four
copies. A chain passes when the marker appears after exactly its length and every later bit
matches.

Not covered: capture, the shift timing (judged by flat timing in ``shift``), and the order of the
flops in a chain.

Clock-path slew
~~~~~~~~~~~~~~~

The slew at every pin of the clock tree is measured at each corner and mode only where an SDC
limits clock-path slew, with ``set_max_transition -clock_path`` or with a limit on clocks that
has no ``-data_path``. The SDCs of neither level set such a limit, so no measurement is made, and
the clock-pin slew is held only by ``signoff`` (150 ps at the typical corner).
``scripts/check_clock_slew.py`` fails as soon as an SDC sets such a limit, so that the measurement
is written along with it.

Antennas in the GDS
~~~~~~~~~~~~~~~~~~~

``signoff`` judges antennas with OpenROAD's ``check_antennas`` on the database, which sees a macro
or partition only through the figures of its LEF. Those figures cannot say on which layer a
driver or diode inside the macro joins the pin, so a net that crosses a partition's edge can pass
there and still break the rule in the GDS. ``scripts/check_antennas.py`` stands in for that part.
It writes a copy of the kit's ``antenna.drc`` into its output folder with three edits, so that a
diode or driver counts on a layer only when the metal up to that layer joins it to the gate, and
the ratio without a diode is applied everywhere. It then runs the copy with KLayout on the level's
GDS, in which the partitions' and SRAMs' own layout is merged, and fails on every gate that the
deck reports, printing its cell, position, the worst cumulative ratio and the layer where it
first goes over. A cumulative metal ratio (Ant.b) of at most 220 against the kit's 200 is printed
as a ``NOTE`` and stands, as 'signoff help closing' allows for this copy of the deck (section
ihp-sg13g2); any other result fails. A deck run that does not finish or leaves no report fails as
well. The partition's run took 8 min at four threads, and the top's 15 min at six (2 GB).

Not covered: the antenna rules of a chip-level route above the block.

Timing model
~~~~~~~~~~~~

The check reads the top's hand-off model of a corner as the chip reads it, as one instance with
each clock ideal on its port and a load on every output, and takes each clock's minimum and
maximum tree path and the latest arrival at every output. It then links the final netlists of both
levels with sign-off's parasitics of the same corner under the model's constraints and load,
without derating, and measures the same figures at every register and macro clock pin and every
output port. A figure that the model or the flat session lacks fails. The tolerance of 0.025 ns
covers the partition's tree path, which the partition's model gives as one figure taken with an
ideal edge on its clock pin, and which leaves the top's model up to 15 ps low at the slow corner.

Not covered: the model's setup and hold checks at the inputs, and the shift mode.

Results
-------

The figures come from ``make own-checks`` on the partition's first routed pass
(``build/sched_channel/6_final``, flow of commit bdb3cd1) and on the top's first routed database
(``build/sched_top/6_final``, the top's first routed pass). Neither level is signed off by them.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - ``sched_channel``
     - ``sched_top``
   * - hold buffers
     - under 8%
     - 74 cells, 1208.4 um2 of 386,420 um2 (0.31%)
     - 338 cells, 5519.4 um2 of 202,195 um2 (2.73%)
   * - utilization, aspect ratio (core height over width)
     - 0.52 to 0.63, 1.5
     - 0.579, 1.499
     - not applicable
   * - widest channel
     - 30 um
     - not applicable
     - 29.76 um
   * - S3 offsets, ``A_CLK`` of the primary and the shadow, slow corner
     - -0.300 ns within 0.15 ns
     - -0.322 and -0.327 ns
     - -0.323 to -0.329 ns in the four copies (flat)
   * - skew outside the schedule, slow corner
     - 0.6 ns
     - 0.200 ns
     - 0.643 ns among the top's registers, 0.837 ns across the hierarchy (fail)
   * - insertion, slow corner
     - 2.7 ns in the partition, 4.6 ns from the top's pin
     - 1.780 ns
     - 4.143 ns (flat), 4.053 ns (through the view)
   * - flat setup WNS, ``func``, slow and fast
     - 0
     - not applicable
     - -0.090 ns (1 endpoint, fail), +2.029 ns
   * - flat hold WNS, ``func``, slow and fast
     - 0
     - not applicable
     - -0.197 ns (63 endpoints), -0.189 ns (127 endpoints), both fail
   * - flat setup and hold WNS, ``shift``, slow
     - 0
     - not applicable
     - +23.076 ns, -0.204 ns (65 endpoints, fail)
   * - flat setup and hold WNS, ``shift``, fast
     - 0
     - not applicable
     - +27.163 ns, -0.164 ns (121 endpoints, fail)
   * - scan shift
     - every chain
     - 4 of 4 chains
     - 20 of 20 chains

The worst hold paths of the top run from the ``dfi_retime`` registers of channel 2 to their
``dfi2_*`` output ports. Those registers are clocked early (the top's ``sched_clk`` registers span
3.102 to 3.745 ns at the slow corner, the partitions' 3.572 to 3.938 ns), and the output budget
counts from the mean arrival over both levels, which lies about 0.2 ns later than the top's own
mean.

