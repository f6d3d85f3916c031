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
     - 99.8% / 97.6%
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

