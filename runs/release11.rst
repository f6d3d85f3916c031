Release 1.1: ``make signoff`` from a clean clone
=================================================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` (the layout flow at its own 4 threads) ran
in a fresh clone of commit 4fabecf with an empty ``build/`` and an empty ``HOME``, from start to
end without a stop, in 2 h 32 min. A second clone of the same commit built the same three levels
beside it at the same time, and a CI run took 8 of the machine's cores for 17 minutes of it.
``--record`` wrote the ECO top's sign-off figures into ``runs/signoff.csv``, which had no row for
it yet; commit 4fbe3da adds those rows and nothing else, and the release bars below compare
against them.

.. list-table::
   :header-rows: 1

   * - item
     - time
     - result
   * - ``build-channel``: synthesis to GDS and the partition's views, one corner a session
     - 22 min
     - PASS
   * - ``build-top``: the release 1.0 top, synthesis to GDS on those views
     - 32 min
     - PASS
   * - ``build-eco``: ``make eco``, the ECO of that top (patched RTL, synthesis, graft,
       placement, first route, three repair rounds, final, GDS, picture)
     - 54 min
     - PASS
   * - ``signoff-channel``
     - 13 min
     - ``SIGNOFF PASS sched_channel: 28 passed``
   * - ``signoff-top`` (``signoff/sched_top_eco.toml``)
     - 20 min
     - ``SIGNOFF PASS sched_top_eco: 30 passed``
   * - the own checks on the partition, the released top and the ECO top
     - 5 min
     - 13 PASS, clock slew not applicable
   * - ``views`` and ``check-timing-model``
     - 7 min
     - 36 views and 9 tables; the model within its limits at all three corners

The run exited 0 and ended::

   signoff: build-channel PASS (views sched_channel fast > build/sched_channel/views/fast.log)
   signoff: build-top PASS (gds sched_top > build/sched_top/6_final.gds.log)
   signoff: build-eco PASS (image eco > build/sched_top_eco/6_final.image.log)
   signoff: signoff-channel PASS (SIGNOFF PASS sched_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record)
   signoff: signoff-top PASS (SIGNOFF PASS sched_top_eco: 30 passed; not applicable: lock, rebuilt, faults, record)
   signoff: check-flat-timing PASS (flat_timing: func all passed, shift all passed)
   signoff: check-skew-channel PASS (check_skew sched_channel 6_final func: all passed)
   signoff: check-skew-channel-fast PASS (check_skew sched_channel 6_final func: all passed)
   signoff: check-skew-top PASS (check_skew sched_top 6_final func: all passed)
   signoff: check-skew-top-shift PASS (check_skew sched_top 6_final shift: all passed)
   signoff: check-hold-buffers-channel PASS (check_hold_buffers sched_channel 6_final: all passed)
   signoff: check-hold-buffers-released-top PASS (check_hold_buffers sched_top 6_final: all passed)
   signoff: check-hold-buffers-top PASS (check_hold_buffers sched_top 6_final: all passed)
   signoff: check-floorplan-channel PASS (check_floorplan sched_channel 6_final: all passed)
   signoff: check-floorplan-top PASS (check_floorplan sched_top 6_final: all passed)
   signoff: check-scan-channel PASS (scan_shift sched_channel: 4 passed, 0 failed)
   signoff: check-scan-top PASS (scan_shift sched_top: 20 passed, 0 failed)
   signoff: check-clock-slew N/A (check_clock_slew: not applicable)
   signoff: check-lanes PASS (check_lanes: all passed (8 units))
   signoff: views PASS (views: 36 views and 9 tables in build/views)
   signoff: check-timing-model PASS (timing_model: slow 0 failed, typ 0 failed, fast 0 failed)
   signoff: 20 passed, 0 failed, 1 not applicable

The checks of ``sched_top_eco`` that passed are size, design, structure, antenna, placement,
grid, crossings, parasitics, electrical, corners, slack, equiv, constrained, clocks, exceptions,
frozen, sdc, rtl, routing, macros, bench, coverage, power, gatesim, IR drop, LVS, mutants, DRC,
levels and goals. The lock is not applicable in a clone that stands alone, rebuilt and faults have
nothing listed, and the record was written, not compared. The own checks of the ECO top (flat
timing, skew, hold buffers, floorplan, scan shift and the lane check) read
``build/sched_top_eco/6_final.odb``; ``check-hold-buffers-released-top`` counts the release 1.0
top in ``build/sched_top`` for the count before the ECO.

Release 1.0 inside the run
--------------------------

``build-channel`` and ``build-top`` rebuilt the release 1.0 databases: the partition's
``6_final.odb`` and the top's came out byte for byte the same in both clones, and the top's hold-buffer count
and area (329 buffers, 5,372.4 um2 of 208,826.6 um2) are those of release 1.0 (runs/release.rst).
The partition's ``signoff run`` gave the figures of ``runs/signoff.csv`` for release 1.0 with no
change. ``make signoff-released-top`` signs off that top with ``signoff/sched_top.toml``; it was
not part of this run.

Same database as the records
----------------------------

The ECO top's ``6_final.odb`` of this run is byte for byte that of the working build's third
repair round (``build/eco_try12``, runs/eco_layout.rst) and that of the second clone, and the
layout picture ``runs/sched_top_eco_final.png`` is this database's.

Figures of the run
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``sched_channel``
     - ``sched_top_eco``
   * - setup slack, slow corner (``signoff run``)
     - +0.434 ns
     - +0.270 ns
   * - hold slack, fast corner (``signoff run``)
     - +0.016 ns
     - +0.045 ns
   * - flat timing, ``func``: setup at slow, hold at fast
     - n/a
     - +0.270 ns and +0.037 ns
   * - flat timing, ``shift``: hold at fast
     - n/a
     - +0.037 ns
   * - die area
     - 1,012,638 um2
     - 5,163,231 um2
   * - standard-cell area
     - 394,763 um2
     - 257,786 um2 (208,827 um2 in release 1.0)
   * - cells added, removed, moved (goals 3,500, 600, 0)
     - n/a
     - 3,371, 564, 0
   * - power, workload
     - 34.5 mW
     - 155.8 mW (151.6 mW in release 1.0)
   * - hold buffers (share of standard-cell area, budget 8%)
     - 152 (0.63%)
     - 289 (1.83%), against 329 (2.57%) before the ECO
   * - ``sched_clk`` insertion, slow corner
     - 1.832 ns inside the partition
     - 4.078 ns from the top's pin
   * - skew outside the schedule across the hierarchy, slow corner
     - n/a
     - 0.554 ns (``sched_clk``), 0.133 ns (``fab_clk``), limit 0.6 ns
   * - skew among the top's ``sched_clk`` registers, slow corner
     - n/a
     - 0.286 ns
   * - S3, the SRAMs' A_CLK early by 0.30 ns within 0.15 ns
     - -0.415 and -0.418 ns at slow, -0.175 and -0.180 ns at fast
     - -0.414 to -0.417 ns at slow in all four copies (flat timing)
   * - static IR drop, VDD and VSS
     - 1.313% and 0.941% (limit 2%)
     - 0.121% and 0.127% (limit 1%)
   * - scan chains that shift every bit
     - 4
     - 20
   * - voted units with three equal lanes
     - n/a
     - 8 (four DFI, four notice)
   * - mutants caught, all / control (ECO RTL)
     - 29 of 30 / 20 of 20
     - 26 of 30 / 19 of 20
   * - coverage, lines / branches (ECO RTL)
     - 100% / 99.4%
     - 100% / 99.3%
   * - top timing model against flat timing, ``sched_clk`` tree path at slow
     - n/a
     - 2.969 to 3.735 ns against 2.984 to 3.735 ns

Release bars
------------

``signoff run --release`` applies the release bars: nothing may be open, the extra benches do
not count, and on IHP a design of over 10,000 cells is checked against the kit's main DRC rules
without the extra ones. The second clone, whose ``make build-channel build-top build-eco`` had
rebuilt the same databases byte for byte beside the run above, was moved to commit 4fbe3da as
``make signoff-channel signoff-top SIGNOFF_FLAGS=--release NUM_CORES=4`` started there; the
partition's run, which began a few seconds before the move, reads the same files at both commits.
It gave, with the record of the ECO top compared (17 items)::

   SIGNOFF PASS sched_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS sched_top_eco: 31 passed; not applicable: lock, rebuilt, faults

An earlier pass of the same bars in that clone at 4fabecf, before the record rows existed, passed
the partition and every check of the ECO top but the record, which had no row to compare (``SIGNOFF
FAIL sched_top_eco (not signed off): 30 passed; failed: record``); that is why 4fbe3da adds the
rows. In the working build, on the databases of the run above and beside the locked limits, the
same bars gave ``SIGNOFF PASS sched_channel: 30 passed`` and ``SIGNOFF PASS sched_top_eco: 32
passed``, the lock among the checks.

A second clean run at 4fbe3da
-----------------------------

``make signoff NUM_CORES=8``, without ``--record``, ran in a third fresh clone, of commit 4fbe3da,
with an empty ``build/`` and an empty ``HOME``, from start to end without a stop, in 2 h 58 min
beside the other runs and a CI run. Its three databases (the partition, the release 1.0 top and
the ECO top) came out byte for byte those of the run above, and its record checks compared
against ``runs/signoff.csv``. It exited 0 and ended with the same own-check lines as the run above
and::

   signoff: signoff-channel PASS (SIGNOFF PASS sched_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults)
   signoff: signoff-top PASS (SIGNOFF PASS sched_top_eco: 31 passed; not applicable: lock, rebuilt, faults)
   signoff: views PASS (views: 36 views and 9 tables in build/views)
   signoff: check-timing-model PASS (timing_model: slow 0 failed, typ 0 failed, fast 0 failed)
   signoff: 20 passed, 0 failed, 1 not applicable

Its ``make views`` wrote the same generated tables as the run above, which doc/integration.rst
gives.
