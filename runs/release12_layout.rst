Release 1.2: layout runs
========================

Release 1.2 lays both levels out anew from the patched RTL, with the flow of release 1.0 run in
``build/release12``. Four runs in the working build decided the flow changes below, each at
``FLOW_CORES`` 4.

Trial top: placement
--------------------

The first top placement on the release 1.1 RTL (the voted lanes, before any repair) stopped in
legalization::

   placement: 336 cells for the south strip, 0 of them returned there
   placement: 1332 cells moved to the north strip
   [ERROR DPL-0036] Detailed placement failed.

The placement script took as south cells only the buffers and inverters between a DFI port and
its register. The ports are now driven by the lanes' votes, so the lanes, votes and compares were
all taken as strays over the partitions and pulled to the north strip's lower edge, where 27 of
them found no site within the displacement limit. The search now passes every combinational cell
and stops at registers and at nets of more than 20 pins, which for a release 1.0 netlist gives
the same cells as before. The next placement took 1,675 south cells and legalized.

That placement also stopped on ``u_sched_reset_sync.u_release.meta/D``, an unconstrained
endpoint: the synchronizer of repair 3 samples ``sched_rst_n`` as data. The pin now has an input
delay against ``sched_clk``, under the existing 7 ns maximum delay and without a hold check.

Trial top: the configuration parity after routing
-------------------------------------------------

The same trial met setup after global routing and missed it badly after detailed routing:

.. list-table::
   :header-rows: 1

   * - stage
     - ``sched_clk`` setup WNS, slow
     - failing endpoints
   * - placement
     - -0.132 ns
     - 1
   * - global route, after repair
     - +0.708 ns
     - 0
   * - routed, functional repair round
     - -2.346 ns
     - 1

The path was ``config_fault``'s parity tree, from ``cfg_timing0[14]`` through six ``xnor2_1``
and a ``nand3_1``. The kit has no stronger XOR, and the tree's cells sat at their loads' mean
positions over 1.5 mm of the north strip, so single gates drove 484, 547 and 975 um of wire
(0.137, 0.164 and 0.223 pF routed). Repair after routing could not rebuffer them::

   [WARNING RSZ-0075] makeBufferedNet failed for driver cfg_timing0\[14\]$_DFF_PN0_/Q
   [WARNING RSZ-0062] Unable to repair all setup violations.

For release 1.2 the top's placement now puts a ``buf_4`` beside every logic gate of drive 1
whose loads lie farther than 150 um. On the same trial placement the worst setup went from
-0.132 to +0.386 ns with 128 such buffers. ``insert_buffer`` crashed (signal 11) on these nets,
so the script makes and joins the buffer in the database as the port buffers are.

Candidate 1: both levels
------------------------

Both levels on the final RTL (patches 1 to 5), with the buffering above.

.. list-table::
   :header-rows: 1

   * - level and stage
     - setup WNS, slow
     - hold WNS, fast
   * - partition, final
     - +0.323 ns
     - +0.018 ns
   * - top, placement (115 gates buffered)
     - +0.068 ns
     - +0.081 ns
   * - top, global route
     - +0.707 ns
     - +0.034 ns
   * - top, functional repair round on the routed layout
     - +0.302 ns
     - +0.031 ns
   * - top, final, after the shift round's complete reroute
     - -0.172 ns (15 endpoints)
     - -0.018 ns func, -0.014 ns shift

The shift round routes the whole layout afresh, and the router's head registers, fed from
``cfg_valid`` through ``buf_1`` and ``buf_2`` cells on long nets, lost 0.474 ns. The release 1.0
flow keeps 0.3 ns of setup margin in the functional round for this reason. For release 1.2 the
routed-layout repairs keep 0.6 ns of setup, 0.06 ns of functional hold and 0.1 ns of shift hold.
The partition met the skew schedule with 1 ps to spare (S3 at the shadow's SRAM, -0.449 ns
against -0.300 ns planned, tolerance 0.15 ns).

Last repair stage on the routed top
-----------------------------------

The clean run of release 1.2 (runs/release12.rst, first attempt) left the top 0.019 ns short of
setup on two endpoints, ``req_line[17]`` and ``ar_head_bank[1]``, both behind ``cfg_valid``. Its
Q net fed ``fanout5419``, a ``buf_1`` on 135 fF that ran at 0.86 ns of slew and took 0.80 ns.
The shift round had routed the layout afresh and repaired only on global-route estimates, so no
stage after it repaired on the routed wires. The same run's ``scan_clk`` insertion in shift mode,
5.159 ns against 4.6 ns, came from the shift round too: it gives the port buffer a ``buf_8``, and
its slew repair then put a 1x wire buffer, ``wire5453``, behind it on the 0.18 pF net to the two
clock muxes (1.14 ns of slew, 0.89 ns).

A stage ``5_3_eco`` (``flow/sched_top/repair.tcl``) now follows the shift round in release 1.2. It
extracts the routed layout in a session of its own, repairs setup (0.1 ns margin) and hold
(0.03 ns) on that extraction with every other cell locked, gives each buffer between
``scan_clk``'s pin and the muxes a ``buf_8``, and writes the placed database with the nets that
it touched. A third session routes those nets again, with every net at the die's or a partition's
edge (the wires that the router cannot read back), after a whole global route that gives every
net its guides.

Two forms failed first, both in the working build at ``FLOW_CORES`` 4:

- with no global routing started in the session, ``repair_timing``'s first resize stopped the
  session with signal 11 in the global router's callback (``grt::GlobalRouter::addDirtyNet``
  under ``dbInst::swapMaster``), with and without the layer adjustments set. With
  ``global_route -start_incremental`` before the repairs it ran;
- routed in that same session with ``global_route -end_incremental``, which gives new guides only
  to the nets that it saw change, the detailed router reached 86 violations (58 shorts on Metal5)
  and then stayed at 90% of its fourth iteration for 25 minutes, and was stopped.

With routing in a session of its own, the stage in the working build at commit 9fba28d's scripts:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - extraction of the shift round's layout, then repair
     - setup at slow -0.019 ns (2 endpoints) before; one cell resized (``fanout5419`` to
       ``buf_2``), +0.410 ns after on the same parasitics; no hold repair needed
   * - scan clock
     - ``wire5453`` from ``buf_1`` to ``buf_8``
   * - route
     - 4 nets touched, 1,202 routed again; global route without overflow; 0 violations after the
       first detailed route, 16 antenna nets, 2 after one repair round, 0 after the second
   * - final (6_final, extracted a corner at a time)
     - ``sched_clk`` setup at slow +0.253 ns, hold at fast +0.034 ns (+0.055 before);
       ``fab_clk`` setup +0.304 ns, hold +0.079 ns; shift mode's hold at fast +0.045 ns
   * - check-skew-top-shift
     - ``scan_clk`` insertion 4.188 ns, skew among the top's registers 0.246 ns

The repair took 3 minutes and the route 11. The flow's hold figure at fast fell from +0.055 to
+0.034 ns with the new routes, which the stage's repair, timed on the wires from before them, does
not see. On the same databases sign-off's top read hold at +0.044 ns (before: +0.046) on a scan
link between two of the router's registers, and flat timing +0.026 ns (before: +0.026), and flat
setup at slow was +0.140 ns. That sign-off of the top passed 27 checks; ``slack`` failed only on
the pending row of the old setup miss, which had nothing left under it, ``levels`` on the working
build's partition report from an earlier partial run, and ``record`` on the recorded setup figure
of the first run, and ``mutants`` stayed open. Flat timing failed only on S3.

The sched_clk reset's order and the port registers
----------------------------------------------------

Release 1.2's last patch (``eco/release12/6_reset_order.patch``) samples ``sched_rst_n`` on
``fab_clk`` first and gives the DFI and notice lanes and the fault registers a synchronous reset.
The top was laid out again from synthesis in the working build, and three runs stopped before the
flow changes below were in.

.. list-table::
   :header-rows: 1

   * - run
     - stopped at
     - cause
     - change
   * - first
     - detailed placement (``DPL-0036``, 1,925 cells not placed)
     - The south-strip search took 8,950 cells (1,673 before). The lanes' data gates now sit on
       the ``sched_clk`` reset, which global placement had split into branches of at most 20
       pins, and the search followed those branches to every register of the domain.
     - The search leaves out the reset's branches, found through the buffers and inverters after
       the synchronizer's test multiplexer (112 nets). 1,664 south cells.
   * - second
     - global route (``GRT-0116``, 5 overflows)
     - The lanes' ``RESET_B`` pins now hang on tie cells, which stayed in the north strip when the
       lanes went south. Two of those nets ran 1.3 mm across ``u_channel2`` and ``u_channel3``
       through gcells of no capacity.
     - A tie cell whose one load is a south cell moves beside it (328 cells). No overflow.
   * - third
     - stopped by hand after the clock trim
     - The south tree under ``u_channel2`` read 3.861 ns against a target of 3.321 ns on
       global-route parasitics, with its chain down to three ``buf_2`` behind the first cell, a
       ``dlygate4sd3_1`` that the trim leaves alone. The top's ``sched_clk`` registers spread
       over 0.743 ns at slow.
     - The first cell of such a chain steps too, with a new estimate after each step: 3.897 to
       3.404 ns in three steps, spread 0.250 ns.

On the routed layout the stage's own trim lengthened that chain again by six steps (3.063 to
3.673 ns), so the global-route estimate of that feed was pessimistic, as it was for
``u_channel3``'s feed in the run of 81bc522 (3.721 ns at the trim, within the target once routed).
Whether the third run would have come within 0.6 ns after routing without the new step was not
run.

The partition was laid out again from its placement with the shadow SRAM's port A clock aimed at
-0.37 ns instead of the group's -0.40 ns, since with one target its routed leaf read -0.449 ns at
slow (flat timing -0.451 ns) against -0.391 ns at the primary. The shadow now taps an upper tree
net through a ``buf_8`` instead of a leaf net.

.. list-table::
   :header-rows: 1

   * - figure (flow's own timing)
     - release 1.2 at 81bc522
     - now
   * - partition setup at slow
     - +0.023 ns
     - +0.314 ns
   * - partition hold at fast
     - +0.023 ns
     - +0.021 ns
   * - S3 at slow, primary / shadow
     - -0.391 / -0.449 ns
     - -0.387 / -0.370 ns
   * - S3 at fast, primary / shadow
     - -0.172 / -0.194 ns
     - -0.171 / -0.162 ns
   * - top setup at slow (6_final)
     - +0.253 ns
     - +0.498 ns
   * - top hold at fast (6_final)
     - +0.034 ns
     - +0.021 ns
   * - top's ``sched_clk`` registers at slow (6_final)
     - 0.239 ns at 5_1_eco
     - 0.361 ns (3.303 to 3.663 ns)

The last repair stage touched 6 nets and routed 1,192 again.

Last repair stage on the routed partition
-----------------------------------------

The third clean run's partition missed setup at slow in sign-off by 0.014 ns on one endpoint while
the flow's own timing read +0.314 ns. The partition's stages time the slow corner on the kit's
nominal extraction, and sign-off scales its capacitance by 1.12, as the top's flow already did
(``extract_corners``). Timed on the routed partition's extraction with that scaling, the new stage
read the same miss::

   group         check  corner       wns       tns  failing endpoints
   sched_clk     setup  slow      -0.014    -0.014        1      6663
   sched_clk     hold   fast       0.021     0.000        0      6663

The stage (``flow/lib/repair.tcl``, release 1.2 only) follows the top's last repair: setup with a
0.1 ns margin and hold with 0.03 ns, test controls free, unchanged cells locked during
legalization, and a new route of the nets that it touched and of every net at a port or SRAM pin.
It changed 5 cells and touched 11 nets, and 903 nets were routed again.

The first route stopped after its first antenna round::

   [INFO GRT-0015] Inserted 11 diodes.
   [INFO GRT-0009] rerouting 9 nets.
   [ERROR DRT-0352] Input route guides are congested.

The stage's global route runs with ``-allow_congestion``, since it counts no existing wire, and
overflowed by one track in 8 gcells along the north edge, where the ports crowd. The antenna
repair routes its nets again without that flag, which marks their guides congested, and the
detailed router then refuses them. The partition's stage now destroys the route of every net on
a new diode and routes those nets globally again with congestion allowed; the detailed router
ended with no violation and no antenna. The top's stage keeps its own loop, which did not stop.

The final stage times each corner on its own scaled copy of the extraction, and the partition's
flow views are written from those copies and without ``set_driving_cell`` and ``set_load``, as
the hand-off's views already were.

.. list-table:: Partition, working build
   :header-rows: 1

   * - figure
     - third clean run
     - with the repair stage
   * - setup at slow, sign-off
     - -0.014 ns
     - +0.375 ns
   * - setup at slow, flow (6_final)
     - +0.314 ns (nominal)
     - +0.375 ns (scaled)
   * - hold at fast, sign-off
     - +0.027 ns
     - +0.025 ns
   * - S3 at slow, primary / shadow (6_final)
     - -0.387 / -0.370 ns (nominal)
     - -0.391 / -0.377 ns (scaled)
   * - hold buffers
     - 86
     - 89

The sign-off figures with the repair stage come from ``signoff run signoff/sched_channel_r12.toml
--only timing`` on the working build.

Shift-mode hold in the top's last repair
----------------------------------------

Flat timing of the third clean run missed hold in shift mode at fast by -0.000 ns on
``req_row[36]`` into ``u_channel2``'s ``primary_req_row[8]``, which sign-off read at +0.010 ns
through the partition's view. The top's last repair timed only the functional mode, and the shift
round before it repaired shift hold on global-route estimates. Timed on the last repair's
extraction in shift mode, the third run's top read +0.037 ns at fast, so a step with the stage's
own margin of 0.03 ns would have changed nothing. The new ``shift`` step of the top's last repair
keeps the 0.06 ns margin of the routed-layout rounds. On the third run's top it added 12 hold
buffers (shift hold at fast +0.037 to +0.066 ns).

On the top laid out with the new partition views, the shift round's extraction read much worse
shift hold than its global-route estimate (+0.320 ns at slow)::

   scan_clk      hold   slow      -0.179    -6.990      131      5145
   scan_clk      hold   fast      -0.009    -0.016        3      5145

The shift step added 228 hold buffers (+0.063 and +0.062 ns). With the step after the functional
repair, as first written, the final stage then missed setup at slow::

   sched_clk     setup  slow      -0.124    -0.265        5      2998

through a shift hold buffer on a functional path (``cfg_valid`` to ``aw_head_row[13]``,
``hold6174``, a ``dlygate4sd3_1`` of 0.707 ns), since the shift session times no functional
setup. The shift step now runs first, and the functional repair after it keeps its cells
(``set_dont_touch``) and repairs setup and hold around them. It read -0.051 ns on three endpoints
at its start and +0.139 ns after one change. The nets that the shift buffers split keep their
extracted parasitics in that session, so the figure is an estimate until the final extraction.
The first route after that order stopped on 456 unconnected supply pins of the shift buffers::

   [WARNING ODB-0383] hold6393 is marked do not touch and will be skipped in global connections.

since the database keeps ``dont_touch``; the functional step now clears it before it writes.
The final stage of that layout met setup (+0.159 ns) and hold, and flat timing passed in both
modes, but ``check-skew-top-shift`` failed::

   FAIL scan_clk: skew among the top's registers 0.772 ns, over 0.600
   FAIL scan_clk: insertion 4.883 ns, over 4.600

The step's walk along ``scan_clk`` followed one buffer a net and ended on ``load_slew5828`` and
the fab_clk mux. That cell is a ``buf_1`` between the port buffer and the sched_clk mux alone, so
in shift mode the sched_clk registers ran late of the fab_clk ones, which is also what the 131
shift hold misses were (``u_ar_ingress.entry[169]`` to ``ar_head_row[13]``: launch 1.534 ns,
capture 1.900 ns at fast). The walk now follows every buffer between the pin and the two muxes
and gives each the ``buf_8``. On the same shift-round layout the step then changed 10 cells in
place of 228, and read shift hold at +0.305 ns at slow and +0.070 ns at fast.
