Release 1.2: ``make signoff`` from a clean clone
=================================================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` (the layout flow at its own 4 threads) ran in
a fresh clone with an empty ``build/`` and an empty ``HOME``, started at commit 13ebc16. The clone
was moved forward while the run went on, each time before the items that read the changed files
began: to 89df791 before ``build-top`` (the routed-layout margins of the top), to ac01baf before
the sign-off items (the bench copy made for them, the ``flip_recovery`` run, the pending row), and
to b4a940f before the own checks (the clear-arc timing from the synchronizer). No file that an
item had already read changed under it, and the partition's flow files did not change after
13ebc16. The same databases were built in the working build beforehand (runs/release12_layout.rst,
candidate 2), with the same timing reports.

The run ended after 2 h 28 min with::

   signoff: build-channel PASS (views sched_channel fast > build/sched_channel/views/fast.log)
   signoff: build-top PASS (gds sched_top > build/sched_top/6_final.gds.log)
   signoff: signoff-channel PASS (SIGNOFF PASS sched_channel_r12: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record)
   signoff: signoff-top FAIL (SIGNOFF FAIL sched_top_r12 (not signed off): 27 passed; failed: slack; open: mutants; not applicable: lock, frozen, rebuilt, faults, record)
   signoff: check-flat-timing FAIL (flat_timing: func 5 failed, shift all passed)
   signoff: check-skew-channel PASS (check_skew sched_channel 6_final func: all passed)
   signoff: check-skew-channel-fast PASS (check_skew sched_channel 6_final func: all passed)
   signoff: check-skew-top PASS (check_skew sched_top 6_final func: all passed)
   signoff: check-skew-top-shift FAIL (check_skew sched_top 6_final shift: 1 failed)
   signoff: check-hold-buffers-channel PASS (check_hold_buffers sched_channel 6_final: all passed)
   signoff: check-hold-buffers-top PASS (check_hold_buffers sched_top 6_final: all passed)
   signoff: check-floorplan-channel PASS (check_floorplan sched_channel 6_final: all passed)
   signoff: check-floorplan-top PASS (check_floorplan sched_top 6_final: all passed)
   signoff: check-scan-channel PASS (scan_shift sched_channel: 4 passed, 0 failed)
   signoff: check-scan-top PASS (scan_shift sched_top: 20 passed, 0 failed)
   signoff: check-clock-slew N/A (check_clock_slew: not applicable)
   signoff: check-lanes PASS (check_lanes: all passed (8 units))
   signoff: views FAIL (make[2]: *** [Makefile:418: views-top] Error 1)
   signoff: check-timing-model PASS (timing_model: slow 0 failed, typ 0 failed, fast 0 failed)
   signoff: 14 passed, 4 failed, 1 not applicable

The misses, each in signoff/pending:

- ``slack``: ``setup/func/slow_1p08V_125C: -0.01881 ns (at least 0), cfg_valid$_DFFE_PN0P_/Q to
  req_line[17]$_DFF_P_/D; 2 of 4928 endpoints miss, by 0.03649 ns in all``, the setup miss that
  the working build's candidate 2 showed after the shift round's reroute. The pending row was
  committed after the clone had passed that commit, so the item reads FAIL here and not OPEN.
- ``mutants``: 25 of 30 against 85%, open on its pending row (below).
- ``check-flat-timing``: the same setup miss, and ``S3 u_channelN/u_shadow.u_sram.u_macro/A_CLK:
  planned -0.300 ns, achieved -0.451 ns at slow, off by more than 0.15`` in all four copies.
- ``check-skew-top-shift``: ``FAIL scan_clk: insertion 5.159 ns, over 4.600``.
- ``views``: the hand-off's SDC resolver stopped on ``set_input_delay {*}$sched 0.0 [get_ports
  sched_rst_n]``, which it reads only with ``-max`` or ``-min``. Commit 5872043 writes the
  constraint in that form, with the same values, and ``make views`` was run again in the clone on
  the same databases (below).

.. list-table:: Sign-off figures of the run
   :header-rows: 1

   * - figure
     - ``sched_channel_r12``
     - ``sched_top_r12``
   * - setup, slow
     - +0.023 ns
     - -0.019 ns
   * - hold, worst mode and corner
     - +0.023 ns
     - +0.046 ns
   * - IR drop
     - 1.13%
     - 0.13%
   * - mutants, all / control
     - 90% / 95%
     - 83.3% / 95%
   * - coverage, lines / branches
     - 100% / 98.2%
     - 99.1% / 98.3%
   * - power on the workload
     - 34.7 mW
     - 157.1 mW
   * - standard-cell area
     - 401,407 um2
     - 261,519 um2

The partition's own flow reported +0.323 ns of setup on its extraction, and sign-off +0.023 ns.
``--record`` wrote both levels' figures into ``runs/signoff.csv``, which had no rows for them, so
the record check was not applicable.

Mutants of the top
------------------

The top's mutants check, run in the working build on the same RTL and bench, caught 25 of 30::

   fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   note: survivor 27 (all): delay_line.sv:13: u_channel1.u_walk_delay.stage[0] stuck at 1

Bit 0 of ``u_walk_delay`` is the primary walk notice's delayed parity flag. Stuck at 1, the walk
takes the primary's ID and write flag even when the primary's SRAM word fails its parity, which
only an upset of that word brings about. A copy of the release 1.2 RTL with the flag tied to 1
(``build/mutant27/rtl``) fails ``make recovery-walk RECOVERY_WALK_RTL=build/mutant27/rtl`` at both
depths, in ``walk_primary_parity`` and the primary SRAM upset cases::

   BENCH FAIL depth3 walk_primary_parity: flush notice 0 of the walk is bank 0 id 38 read override 0,
     expected request 7 (bank 0 row 4353 line 66 id 38 write) with override 0 (cycle 2389)
   recovery-walk: depth 2: BENCH FAIL 4 errors in depth2 sram_id_primary_queued, ...

The sign-off's check builds its benches on a netlist without register names, so it cannot run that
bench; signoff/pending lists the check with its figure.

``make views NUM_CORES=8``, run again in the clone at commit 5872043 on the same databases and
sign-off parasitics, ended with ``views: 36 views and 9 tables in build/views``.


Second run, with the last repair stage
--------------------------------------

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran again in a fresh clone of commit 81bc522
with an empty ``build/`` and an empty ``HOME``, the clone unchanged for the whole run. That commit
adds the top's last repair stage (``5_3_eco``, runs/release12_layout.rst) and takes the pending
rows of the setup miss and of the ``scan_clk`` insertion away. The partition's flow is that of the
first run, and its databases and views came out byte for byte the same; the top's final database
is byte for byte that of the working build. The run took 2 h 42 min (partition 30 min, top 65 min,
sign-off of both levels 45 min, own checks and views 17 min) and ended with::

   signoff: build-channel PASS (views sched_channel fast > build/sched_channel/views/fast.log)
   signoff: build-top PASS (gds sched_top > build/sched_top/6_final.gds.log)
   signoff: signoff-channel PASS (SIGNOFF PASS sched_channel_r12: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record)
   signoff: signoff-top FAIL (SIGNOFF OPEN sched_top_r12 (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults, record)
   signoff: check-flat-timing FAIL (flat_timing: func 4 failed, shift all passed)
   signoff: check-skew-channel PASS (check_skew sched_channel 6_final func: all passed)
   signoff: check-skew-channel-fast PASS (check_skew sched_channel 6_final func: all passed)
   signoff: check-skew-top PASS (check_skew sched_top 6_final func: all passed)
   signoff: check-skew-top-shift PASS (check_skew sched_top 6_final shift: all passed)
   signoff: check-hold-buffers-channel PASS (check_hold_buffers sched_channel 6_final: all passed)
   signoff: check-hold-buffers-top PASS (check_hold_buffers sched_top 6_final: all passed)
   signoff: check-floorplan-channel PASS (check_floorplan sched_channel 6_final: all passed)
   signoff: check-floorplan-top PASS (check_floorplan sched_top 6_final: all passed)
   signoff: check-scan-channel PASS (scan_shift sched_channel: 4 passed, 0 failed)
   signoff: check-scan-top PASS (scan_shift sched_top: 20 passed, 0 failed)
   signoff: check-clock-slew N/A (check_clock_slew: not applicable)
   signoff: check-lanes PASS (check_lanes: all passed (8 units))
   signoff: views PASS (views: 36 views and 9 tables in build/views)
   signoff: check-timing-model PASS (timing_model: slow 0 failed, typ 0 failed, fast 0 failed)
   signoff: 16 passed, 2 failed, 1 not applicable

The item ``signoff-top`` reads FAIL because its target asks for SIGNOFF PASS; the top's verdict is
SIGNOFF OPEN, with ``mutants`` (25 of 30, the same survivors as in the first run) its only open
check. ``check-flat-timing`` fails only on S3: ``S3 u_channelN/u_shadow.u_sram.u_macro/A_CLK:
planned -0.300 ns, achieved -0.451 ns at slow, off by more than 0.15`` (-0.450 ns in
``u_channel3``); its setup, hold, skew and insertion items pass. The hand-off's schedule table,
on sign-off's parasitics of the partition alone, reads the shadow's S3 at -0.452 ns at slow, also
outside, where the partition's own check on the flow's extraction reads -0.449 ns.

.. list-table:: Figures of the second run that moved
   :header-rows: 1

   * - figure
     - first run
     - second run
     - cause
   * - top setup, slow, sign-off
     - -0.019 ns
     - +0.170 ns
     - the last repair stage resized the ``buf_1`` behind ``cfg_valid``
   * - top setup, slow, flat timing
     - -0.019 ns
     - +0.140 ns
     - the same
   * - top hold, fast, sign-off
     - +0.046 ns
     - +0.044 ns
     - moved with the stage's new routes; the worst path, a scan link between two of the
       router's registers, was not traced further
   * - ``scan_clk`` insertion, shift
     - 5.159 ns
     - 4.188 ns
     - the 1x wire buffer behind the ``scan_clk`` port buffer became a ``buf_8``
   * - ``sched_clk`` insertion, slow, flat
     - 4.008 ns
     - 4.055 ns
     - the edge nets routed again, the clock nets at the port and at the partitions' pins among
       them: the partitions' clock pins arrive at 2.090 to 2.501 ns at slow (2.020 to 2.455 ns)
       and the top's ``sched_clk`` flops at 3.327 to 3.938 ns (3.294 to 3.896 ns)
   * - ``sched_clk`` skew across the hierarchy, slow, flat
     - 0.475 ns
     - 0.460 ns
     - the same
   * - top standard-cell area
     - 261,519 um2
     - 261,678 um2
     - two resized buffers and 26 antenna diodes on the 16 nets that the new routes broke
   * - top wire length
     - 1,301,980 um
     - 1,299,615 um
     - the edge nets routed again
   * - top power on the workload
     - 157.114 mW
     - 157.117 mW
     - the same cells and wires

Every other figure of both levels is that of the first run: partition setup +0.023 ns and hold
+0.023 ns, IR drop 1.13% and 0.13%, mutants 90% / 95% and 83.3% / 95%, coverage 100% / 98.2% and
99.1% / 98.3%, partition power 34.7 mW, 381 hold buffers at the top (2.38%) and 89 in the
partition (0.36%). ``--record`` wrote the top's moved figures into ``runs/signoff.csv``; the
record check is not applicable in a run that records. ``make views`` took 7 min 27 s, and
doc/integration.rst's generated tables are this run's.

Third run, with the reset order and the partition's own S3 targets
-------------------------------------------------------------------

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit ffa710f with an
empty ``build/`` and ``HOME``, the clone unchanged for the whole run. That commit holds the last
release 1.2 patch (``6_reset_order.patch``), the partition's own S3 target for the shadow SRAM and
the top's flow changes of runs/release12_layout.rst. The partition's and the top's final
databases, netlists, DEF and views are byte for byte those of the working build. The run started
at 05:56 and ended with::

   signoff: build-channel PASS (views sched_channel fast > build/sched_channel/views/fast.log)
   signoff: build-top PASS (gds sched_top > build/sched_top/6_final.gds.log)
   signoff: signoff-channel FAIL (SIGNOFF FAIL sched_channel_r12 (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, faults, record)
   signoff: signoff-top FAIL (SIGNOFF FAIL sched_top_r12 (not signed off): 27 passed; failed: crossings, levels; not applicable: lock, frozen, rebuilt, faults, record)
   signoff: check-flat-timing FAIL (flat_timing: func did not finish, shift did not finish)
   signoff: check-skew-channel PASS (check_skew sched_channel 6_final func: all passed)
   signoff: check-skew-channel-fast PASS (check_skew sched_channel 6_final func: all passed)
   signoff: check-skew-top PASS (check_skew sched_top 6_final func: all passed)
   signoff: check-skew-top-shift PASS (check_skew sched_top 6_final shift: all passed)
   signoff: check-hold-buffers-channel PASS (check_hold_buffers sched_channel 6_final: all passed)
   signoff: check-hold-buffers-top PASS (check_hold_buffers sched_top 6_final: all passed)
   signoff: check-floorplan-channel PASS (check_floorplan sched_channel 6_final: all passed)
   signoff: check-floorplan-top PASS (check_floorplan sched_top 6_final: all passed)
   signoff: check-scan-channel PASS (scan_shift sched_channel: 4 passed, 0 failed)
   signoff: check-scan-top PASS (scan_shift sched_top: 20 passed, 0 failed)
   signoff: check-clock-slew N/A (check_clock_slew: not applicable)
   signoff: check-lanes PASS (check_lanes: all passed (8 units))
   signoff: check-port-resets PASS (check_port_resets: 252 ports, 456 registers, 0 with a live clear or set: PASS)
   signoff: views PASS (views: 36 views and 9 tables in build/views)
   signoff: check-timing-model FAIL (timing_model: slow 1 failed, typ 0 failed, fast 0 failed)
   signoff: 15 passed, 4 failed, 1 not applicable

The run took 3 h 7 min (``real 186m34.933s``); the working build ran layouts, sign-off and CI
beside it for most of that time. The partition misses setup at slow in sign-off::

   fail setup/func/slow_1p08V_125C: -0.014202 ns (at least 0), u_primary.g_bank[5].u_queue.head_valid$_DFF_PN0_/Q to u_primary.g_bank[7].u_queue.head_hit$_DFFE_PN0P_/D; 1 of 6615 endpoints miss, by 0.0142 ns in all

The flow's own timing of the same database reads +0.314 ns, where the partition of the second run
read +0.323 ns on the flow's timing and +0.023 ns in sign-off, whose maximum RC scales the kit's
capacitance by 1.12. The earlier record compared the new flow figure with the old sign-off
figure, which was wrong; the partition's closure on sign-off's parasitics got 37 ps worse with the
new tree, and nothing in the partition's flow repairs on them. The top's ``levels`` check fails on
the partition's verdict.

The top failed ``crossings`` on the new crossing of the ``sched_clk`` reset, which had no entry::

   fail unlisted/func: 1 crossings with no [[crossing]] entry: u_sched_reset_seen_sync.released (fab_clk) to u_sched_reset_sync.u_release.meta (sched_clk)

The hand-off's timing model of the top misses the flat clock-to-output time of one arc at slow
by 0.3 ps over its 25 ps tolerance::

   FAIL clock to output, 444 arcs, worst scan_out[16] fall: model 5.258 ns, flat 5.283 ns, off by more than 0.025

which was not traced further; the fast and typical models pass.

Flat timing stopped in both modes after its slack items, at ``can't read "flow_release"``: the
skew schedule that it sources read the flow's release variable for the shadow's own target.
Commit d8ff80e reads it only where the flow has set it, which leaves the layout as it is, and
commit 1f0dbf0 lists the crossing. On the working build's databases, the same as the run's, with
the configuration of 1f0dbf0:

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - ``signoff-channel``
     - ``SIGNOFF FAIL sched_channel_r12``: 29 passed, ``slack`` failed as above
   * - ``signoff-top``
     - ``SIGNOFF FAIL sched_top_r12``: 29 passed, ``crossings`` 8 of 8; failed ``levels`` (the
       partition) and ``record`` (a run without ``--record`` compared with the second run's
       figures: setup 0.489 against 0.170 ns, 514 excepted endpoints against 528, 8,380 cells
       against 8,670, 11,628 timed endpoints against 12,658)
   * - ``check-flat-timing``, ``func``
     - all passed: setup +0.151 ns at slow, hold +0.095 ns at slow and +0.000 ns at fast, S3
       -0.386 and -0.369 ns at slow in every copy, skew 0.460 ns (``sched_clk``) and 0.184 ns
       (``fab_clk``), insertion 3.952 and 4.028 ns at slow
   * - ``check-flat-timing``, ``shift``
     - ``FAIL shift_fast hold: wns -0.000 ns, tns -0.000 ns, 1 failing endpoints``, from
       ``req_row[36]`` into ``u_channel2/primary_req_row[8]``

.. list-table:: Figures of the third run that moved
   :header-rows: 1

   * - figure
     - second run
     - third run
     - cause
   * - partition setup, slow, sign-off
     - +0.023 ns
     - -0.014 ns
     - the partition's tree and routes anew with the shadow's own S3 target
   * - partition hold, fast, sign-off
     - +0.023 ns
     - +0.027 ns
     - the same
   * - S3 at slow, primary / shadow, flat
     - -0.391 / -0.451 ns
     - -0.386 / -0.369 ns
     - the shadow's own target of -0.37 ns
   * - top setup, slow, sign-off
     - +0.170 ns
     - +0.489 ns
     - the top laid out again on the new RTL; the worst path of the second run went
   * - top hold, fast, sign-off
     - +0.044 ns
     - +0.010 ns
     - the same; not traced
   * - ``scan_clk`` insertion, shift
     - 4.188 ns
     - 4.314 ns
     - the same
   * - hold buffers, partition / top
     - 89 / 381
     - 86 / 419
     - the same
   * - top cells at synthesis
     - 8,670
     - 8,380
     - the lanes' synchronous reset and the reset order
   * - top power on the workload
     - 157.1 mW
     - 156.9 mW
     - the same
   * - top mutants, all
     - 83.3% (25 of 30)
     - 90% (27 of 30, 2 proved equivalent)
     - a new draw on the new RTL; the lane flops now take the reset as data

Working build of 4ceb4ac
------------------------

The third run's misses led to the partition's last repair stage and the top's shift step
(runs/release12_layout.rst). The working build's partition was repaired from its routed layout of
the third run, and the top was laid out again from synthesis on the new partition views, with
``FLOW_CORES`` 4 as in ``make signoff``. Sign-off (without ``--record``), the own checks, ``make
views`` and ``make check-timing-model`` then ran on those databases, with the commit's
configuration:

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - ``signoff-channel``
     - ``SIGNOFF FAIL sched_channel_r12 (not signed off): 29 passed; failed: record``, the record
       of the third run (``setup_slack_ns: 0.37539, recorded as -0.014202``)
   * - ``signoff-top``
     - ``SIGNOFF FAIL sched_top_r12 (not signed off): 30 passed; failed: levels``, on the
       partition's verdict; ``record`` passed
   * - own checks
     - 13 passed, 0 failed, 1 not applicable (``check-clock-slew``)
   * - ``check-flat-timing``
     - ``func all passed, shift all passed``: setup +0.131 ns at slow, hold +0.033 ns at fast in
       both modes, S3 -0.390 and -0.376 ns at slow, skew 0.476 ns (``sched_clk``) and 0.219 ns
       (``fab_clk``), insertion 4.118 and 4.199 ns at slow
   * - ``check-skew-top-shift``
     - skew 0.243 ns, insertion 4.290 ns
   * - ``check-timing-model``
     - ``timing_model: slow 0 failed, typ 0 failed, fast 0 failed`` (worst clock-to-output at slow
       ``scan_out[12]``, model 5.456 ns, flat 5.472 ns)

The first ``make views`` stopped at ``build/release12/sched_channel/6_final.gds is older than its
database``, since the partition's databases had been marked up to date with ``make -t`` after the
shared procedures moved to ``flow/lib/eco.tcl``; the GDS was marked too, and the views then ran.
The check-timing-model run before that compared the new netlists with the third run's views and
failed, and is not counted.

.. list-table:: Figures that moved from the third run
   :header-rows: 1

   * - figure
     - third run
     - working build of 4ceb4ac
   * - partition setup, slow, sign-off
     - -0.014 ns
     - +0.375 ns
   * - partition hold, fast, sign-off
     - +0.027 ns
     - +0.025 ns
   * - top setup, slow, sign-off
     - +0.489 ns
     - +0.434 ns
   * - top hold, fast, sign-off
     - +0.010 ns
     - +0.067 ns (shift), +0.072 ns (func)
   * - flat hold, fast, shift
     - -0.000 ns
     - +0.033 ns
   * - flat setup, slow
     - +0.151 ns
     - +0.131 ns
   * - top hold buffers
     - 419
     - 414
   * - ``scan_clk`` insertion, shift
     - 4.314 ns
     - 4.290 ns

Fourth run, with the partition's last repair and the top's shift step
---------------------------------------------------------------------

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 4ceb4ac with an
empty ``build/`` and ``HOME``, the clone unchanged for the whole run. The partition's and the top's
final databases are byte for byte those of the working build above, and ``make views`` wrote the
same tables (``integration_tables: 10 tables, 0 differ``). The run started at 12:15 and ended
with::

   signoff: build-channel PASS (views sched_channel fast > build/sched_channel/views/fast.log)
   signoff: build-top PASS (gds sched_top > build/sched_top/6_final.gds.log)
   signoff: signoff-channel PASS (SIGNOFF PASS sched_channel_r12: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record)
   signoff: signoff-top PASS (SIGNOFF PASS sched_top_r12: 29 passed; not applicable: lock, frozen, rebuilt, faults, record)
   signoff: check-flat-timing PASS (flat_timing: func all passed, shift all passed)
   signoff: check-skew-channel PASS (check_skew sched_channel 6_final func: all passed)
   signoff: check-skew-channel-fast PASS (check_skew sched_channel 6_final func: all passed)
   signoff: check-skew-top PASS (check_skew sched_top 6_final func: all passed)
   signoff: check-skew-top-shift PASS (check_skew sched_top 6_final shift: all passed)
   signoff: check-hold-buffers-channel PASS (check_hold_buffers sched_channel 6_final: all passed)
   signoff: check-hold-buffers-top PASS (check_hold_buffers sched_top 6_final: all passed)
   signoff: check-floorplan-channel PASS (check_floorplan sched_channel 6_final: all passed)
   signoff: check-floorplan-top PASS (check_floorplan sched_top 6_final: all passed)
   signoff: check-scan-channel PASS (scan_shift sched_channel: 4 passed, 0 failed)
   signoff: check-scan-top PASS (scan_shift sched_top: 20 passed, 0 failed)
   signoff: check-clock-slew N/A (check_clock_slew: not applicable)
   signoff: check-lanes PASS (check_lanes: all passed (8 units))
   signoff: check-port-resets PASS (check_port_resets: 252 ports, 456 registers, 0 with a live clear or set: PASS)
   signoff: views PASS (views: 36 views and 9 tables in build/views)
   signoff: check-timing-model PASS (timing_model: slow 0 failed, typ 0 failed, fast 0 failed)
   signoff: 19 passed, 0 failed, 1 not applicable

The run took 2 h 57 min (``real 176m53.720s``), with the working build's sign-off and CI beside
it for part of that time. Both levels give ``SIGNOFF PASS``, and every own check passes, so
release 1.2 is signed off by this run. ``lock`` is not applicable in a clone without the lock
folder, and ``record`` in a run that records; ``runs/signoff.csv`` holds this run's figures.
``make signoff-channel signoff-top NUM_CORES=8 SIGNOFF_FLAGS=--release`` then applied the release
bars in the same clone, on the same databases, with the record compared (19 min 38 s)::

   SIGNOFF PASS sched_channel_r12: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS sched_top_r12: 30 passed; not applicable: lock, frozen, rebuilt, faults

.. list-table:: Figures of the fourth run that moved from the third
   :header-rows: 1

   * - figure
     - third run
     - fourth run
     - cause
   * - partition setup, slow, sign-off
     - -0.014 ns
     - +0.375 ns
     - the partition's last repair, timed on the extraction scaled to each corner (5 cells)
   * - partition hold, fast, sign-off
     - +0.027 ns
     - +0.025 ns
     - the same, and the nets that it routed again
   * - top setup, slow, sign-off
     - +0.489 ns
     - +0.434 ns
     - the top laid out again on the new partition views; not traced
   * - top hold, fast, sign-off
     - +0.010 ns
     - +0.067 ns
     - the shift step with the routed-layout margin, and views without the driving cell
   * - flat hold, fast, shift
     - -0.000 ns
     - +0.033 ns
     - the same
   * - timing model, worst clock-to-output at slow
     - 25.3 ps off (failed)
     - 16 ps off
     - the top laid out again; not traced further
   * - partition / top standard-cell area
     - 401,340 / 262,553 um2
     - 401,452 / 261,252 um2
     - the partition's repair and its diodes; the top's new layout

Release 1.0 from this checkout
------------------------------

``make signoff-released NUM_CORES=4`` ran in a fresh clone of commit b01fd81 with an empty
``build/`` and ``HOME``, alongside the second run above. Later commits change, of what release
1.0's build and sign-off read, ``flow/Makefile.flow`` and ``flow/sched_top/final.tcl``, whose
release 1.0 path (the top's flow ending at ``5_2_eco``) is unchanged, and the release 1.2 rows of
``signoff/pending`` and ``runs/signoff.csv``. It built release 1.0
from ``rtl/`` with this checkout's flow and ended after about 2 h::

   signoff-released: build-released-channel PASS (views sched_channel fast > build/sched_channel/views/fast.log)
   signoff-released: build-released-top PASS (gds sched_top > build/sched_top/6_final.gds.log)
   signoff-released: signoff-released-channel PASS (SIGNOFF PASS sched_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults)
   signoff-released: signoff-released-top FAIL (SIGNOFF FAIL sched_top (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults)
   signoff-released: 3 passed, 1 failed, 0 not applicable

The top's record check failed on one figure, ``excepted_endpoints: 510, recorded as 506``. Every
other figure that ``runs/signoff.csv`` holds for release 1.0 came out the same at both levels
(setup +0.398 ns and hold +0.044 ns at the top, +0.434 ns and +0.016 ns in the partition, the
areas, wire length and power). The top's functional constraints are shared by both releases, and
the one constraint of them that changed since release 1.0 is the input delay on ``sched_rst_n`` that
release 1.2's synchronizer needs (its first stage samples the pin as data). It applies to release
1.0 too, under the existing maximum-delay and hold exceptions of the resets, and the four more
excepted endpoints are taken to come from it; they were not traced one by one.

Commit 48d142d gives the pin that input delay only where the synchronizer's first stage is release
1.2's flop without an asynchronous reset (``u_sched_reset_sync.u_release.meta$_DFF_P_``); release
1.0's is ``meta$_DFF_PN0_``. The condition was read on both releases' floorplan and final
databases (1 for release 1.2, 0 for release 1.0). ``make signoff-released-top NUM_CORES=6``, run
again in the same clone with that constraint file on the same databases, ended with::

   SIGNOFF PASS sched_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

with ``record`` among the passed checks (``excepted_endpoints`` 506 again). The release 1.0 top
was then built again in that clone with the new file (``make build-released-top``, from its
floorplan on, since only the constraints had changed), and its ``6_final.odb`` came out byte for
byte the same as the one built with the line applied and signed off above. Signed off again on
the rebuilt database (``make signoff-released-top NUM_CORES=6``), it gave ``SIGNOFF PASS
sched_top: 30 passed; not applicable: lock, frozen, rebuilt, faults``. On release 1.2's databases, sign-off's timing
checks (``--only slack,clocks,electrical,sdc,constrained,exceptions,corners,parasitics``), flat
timing and ``make views`` gave the same figures and tables as in the second run above.
