Release 1.0: ``make signoff`` from a clean clone
=================================================

``make signoff NUM_CORES=8`` (the layout flow at its own 4 threads) ran in a fresh clone of commit
2925f22 with an empty ``build/``, from start to end without a stop, in 1 h 48 min. A CI run took
8 of the machine's cores beside it for its first 18 minutes.

.. list-table::
   :header-rows: 1

   * - item
     - time
     - result
   * - ``build-channel``: synthesis to GDS and the partition's views, one corner a session
     - 25 min
     - PASS
   * - ``build-top``: synthesis to GDS on those views
     - 39 min
     - PASS
   * - ``signoff-channel``
     - 14 min
     - ``SIGNOFF PASS sched_channel: 29 passed``
   * - ``signoff-top``
     - 20 min
     - ``SIGNOFF PASS sched_top: 30 passed``
   * - the own checks (flat timing, skew schedule at both corners, hold buffers, floorplans,
       scan shift, clock slew)
     - 5 min
     - 11 PASS, clock slew not applicable
   * - ``views``
     - 5 min
     - 36 views and 9 tables

An earlier run of the same kind at commit e4c491f, which has the same design, flow, constraints
and benches and lacks only the proofs of partition mutant 17, ran alone in 1 h 18 min (19, 27,
10, 14, 4 and 4 min) and ended with the same lines and figures, with the same databases byte for
byte. The run at 2925f22 exited 0 and ended::

   signoff: signoff-channel PASS (SIGNOFF PASS sched_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults)
   signoff: signoff-top PASS (SIGNOFF PASS sched_top: 30 passed; not applicable: lock, frozen, rebuilt, faults)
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
   signoff: views PASS (views: 36 views and 9 tables in build/views)
   signoff: 16 passed, 0 failed, 1 not applicable

The lock is not applicable in a clone that stands alone; in the working build, beside the locked
limits, ``signoff run`` compares it and passes it. The record check passed at both levels against
``runs/signoff.csv``.

Figures of the run
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``sched_channel``
     - ``sched_top``
   * - setup slack, slow corner (``signoff run``)
     - +0.434 ns
     - +0.398 ns
   * - hold slack, fast corner (``signoff run``)
     - +0.016 ns
     - +0.044 ns
   * - flat timing, ``func``, setup and hold
     - n/a
     - +0.401 ns and +0.038 ns
   * - die area (goal)
     - 1,012,638 um2 (1,012,700)
     - 5,163,231 um2 (5,163,300)
   * - standard-cell area
     - 394,763 um2
     - 208,827 um2
   * - utilization at the floorplan, routed
     - 53.5%, 58.7%
     - n/a
   * - power, workload
     - 34.5 mW
     - 151.6 mW
   * - hold buffers (share of standard-cell area, budget 8%)
     - 152 (0.63%)
     - 329 (2.57%)
   * - ``sched_clk`` insertion, slow corner
     - 1.832 ns inside the partition
     - 4.135 ns from the top's pin
   * - skew outside the schedule across the hierarchy, slow corner
     - n/a
     - 0.478 ns (``sched_clk``), 0.137 ns (``fab_clk``)
   * - S3, the SRAMs' A_CLK early by 0.30 ns within 0.15 ns
     - -0.414 to -0.417 ns at slow, -0.175 to -0.180 ns at fast
     - the same in all four copies (flat timing)
   * - scan chains that shift every bit
     - 4
     - 20

Same databases as the records
-----------------------------

The run's synthesized netlists, final DEFs and netlists, partition LEF and Liberty views came out
byte for byte the same as those of the working build, the flow of commit fcab7da that
runs/rebuild_notices.rst describes. Of the views that ``make views`` wrote, the netlists, LEF,
Liberty, SDC and the generated tables are the same; the SPEF files differ in their date line
only, and the GDS files only in the date fields of their library and structure headers (a
record-by-record compare, GDS record types BGNLIB and BGNSTR). The integration notes, the skew
schedule table and the hold-buffer table in doc/integration.rst therefore give the figures of
this run.

Release bars
------------

``signoff run --release`` applies the release bars: nothing may be open, the extra benches do
not count, and on IHP a design of over 10,000 cells is checked against the kit's main DRC rules
without the extra ones. In the clone of 2925f22, on the run's databases
(``make signoff-channel signoff-top SIGNOFF_FLAGS=--release``), it gave::

   SIGNOFF PASS sched_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS sched_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

In the clone of e4c491f it gave ``SIGNOFF PASS sched_channel: 29 passed`` and ``SIGNOFF PASS
sched_top: 30 passed``, and in the working build, beside the locked limits,
``SIGNOFF PASS sched_channel: 30 passed`` and ``SIGNOFF PASS sched_top: 31 passed`` on the same
databases (runs ``build/signoff/rel_channel`` and ``build/signoff/rel_top``).

The upset bench as an extra bench
---------------------------------

Before this run the forced runs of ``make upset`` were tried as an extra bench of the top's
sign-off, so that its mutants check would run them (run ``build/signoff/xb_mut``). The coverage
check built and ran them. The mutants check could not build them: it simulates a flat netlist of
the mutated design in which no register keeps its name, and the bench forces registers by name.
The extra bench was taken out again (commit e4c491f), and top survivors 13 and 25 stay caught
only by ``make upset``.
