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

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - ``build-channel``
     - PASS
   * - ``build-top``
     - PASS
   * - ``signoff-channel``
     - ``SIGNOFF PASS sched_channel_r12: 28 passed; not applicable: lock, frozen, rebuilt, levels,
       faults, record``

The partition's sign-off figures: setup +0.023 ns at slow, hold +0.023 ns at fast, IR drop 1.13%,
90% of mutants caught and 95% of control mutants, coverage 99.8% of lines and 97.6% of branches,
34.7 mW on the workload. Its own flow reported +0.323 ns of setup on its extraction.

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
