Rebuild on the notice, compare and refresh changes
===================================================

Both levels were rebuilt from synthesis on the RTL of commit 21f6dde (issue notices with bank and
override, inverted copies in the compare stage, refresh and enable cleared by either reset), with
the fixed outlines, the partition abstract's antenna figures and the top's scan order by clock
net. The partition came out clean at its first pass. The top missed setup after its last
reroute, and the cause was a weak driver on a long net.

Partition
---------

The synthesized area grew by 0.35% (80 flops: 44 inverted copies, 36 for the notices), and the
fixed outline took it at 53.5% utilization at the floorplan, 58.7% routed. The layout checks of
``signoff run`` (all but the testbench, coverage, mutants, gate-level simulation and power, which
waited for the testbench) passed on this database, run ``build/signoff/r4_channel``::

   PASS  slack        42 of 42 items passed, 56 s
   PASS  drc          3 of 3 items passed, 684 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PARTIAL sched_channel (not signed off): 21 passed; not run: lock, design, bench, ...

.. list-table::
   :header-rows: 1

   * - figure
     - 8330a5e
     - this rebuild
   * - setup, slow (signoff)
     - +0.303 ns
     - +0.434 ns
   * - hold, fast (signoff)
     - +0.030 ns
     - +0.016 ns
   * - standard-cell area
     - 386,420 um2
     - 394,763 um2
   * - hold buffers
     - 74, 0.31%
     - 152, 0.63%
   * - IR drop
     - 0.87%
     - 1.31%
   * - S3 at slow, fast
     - -0.325, -0.140 ns
     - -0.415, -0.175 ns

S3 was built to -0.40 ns at slow (commit 20ebf59), since the early clock shrinks with the buffers'
delay at the fast corner. The fast corner is now an own check (``check-skew-channel-fast``),
which fails the earlier database by 0.011 ns and passes this one with 0.120 ns of error.

Top: setup after the shift round
--------------------------------

The first top of this rebuild ended at -0.182 ns (5 endpoints) at the slow corner, after the
shift round's complete reroute. Its worst path by class (``scripts/top_paths.tcl``) was the FIFO
head to the request register, as on 8330a5e, and the path ended in a 1x select::

     1    0.106    1.605    1.334    8.935 ^ _4853_/Y (sg13g2_o21ai_1)
     1    0.176    1.112    1.208   10.143 ^ place3162/X (sg13g2_buf_1)
                   1.114    0.049   10.192 ^ req_row[47]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                    -0.182   slack (VIOLATED)

Another path of the same class had a 1x select on 144 fF at 2.14 ns of slew. Such a net stays
under the Liberty's transition limit, so neither ECO round buffered it, and a few femtofarads more
from the reroute move it by tenths of a nanosecond. Both ECO rounds now hold signal slew to
1.0 ns (commit fcab7da). From the same routed database (``5_route``) the functional round then
inserted 219 buffers and resized 177 cells, the shift round 85 and 120, and the top came out at
+0.555 ns.

.. list-table::
   :header-rows: 1

   * - figure (flow's extraction)
     - 8330a5e
     - rebuild, no slew limit
     - rebuild, slew limit 1.0 ns
   * - setup, slow, after the functional round
     - +0.311 ns
     - +0.269 ns
     - +0.233 ns
   * - setup, slow, final
     - +0.154 ns
     - -0.182 ns
     - +0.555 ns
   * - hold, fast, final
     - +0.078 ns
     - +0.064 ns
     - +0.062 ns
   * - hold buffers
     - 821, 6.35%
     - 337, 2.69%
     - 329, 2.57%
   * - standard-cell area
     - 211,118 um2
     - 204,608 um2
     - 208,827 um2

Top: hold buffers
-----------------

On 8330a5e, 447 of the top's 821 hold buffers sat on scan links between flops of the ingress
FIFOs, and another 288 on the FIFO entries' data pins (``scripts/hold_buffers.tcl`` with the
classes of ``scripts/handoff_tables.py``). A scan link has no logic, and the chains had been
walked by location, so they passed from one FIFO entry's gated branch to another's. The branches'
arrivals differ by 0.14 ns at the fast corner::

   1.543 ^ u_ar_ingress.entry[224]$_DFF_P_/CLK   (gate g_entry[1])
   1.683 ^ u_ar_ingress.entry[80]$_DFF_P_/CLK    (gate g_entry[5])
   0.065   slack (MET), after hold buffers

The top's chains now walk each clock net's flops together (commit b7d9989), so a fab_clk chain
changes clock net 17 times instead of at nearly every link. The classes of ``make views``
(``build/views/hold_buffers.rst``; a buffer counts in the first class that one of its endpoints
falls in):

.. list-table::
   :header-rows: 1

   * - class at the top
     - 8330a5e
     - this rebuild (fcab7da)
   * - scan
     - 525
     - 32
   * - DFI retiming
     - 133
     - 65
   * - crossings
     - 92
     - 85
   * - configuration
     - 70
     - 147
   * - notices
     - 1
     - 0
   * - router to partition
     - 0
     - 0
   * - all, share of standard cells
     - 821, 6.35%
     - 329, 2.57%

The configuration class doubled, from 70 to 147 buffers. 93 of the 147 sit on the data pins of
``u_config_sync.snapshot``, the registers behind the snapshot clock gate that copy the AHB
registers, 53 on the AHB read-data registers and 1 on ``u_config_sync.clear_pending``.
``scripts/clock_arrivals.tcl`` (one corner a
session, on each ``6_final``) gives the late clock arrivals of the snapshot and of the registers
that feed it:

.. list-table::
   :header-rows: 1

   * - registers, mean late arrival
     - 8330a5e, fast
     - fcab7da, fast
     - fcab7da, slow
   * - ``u_config_sync.snapshot`` (129)
     - 1.658 ns
     - 1.658 ns
     - 3.985 ns
   * - ``timing0`` (32), ``timing1`` (32), ``ctrl`` (4)
     - 1.667 to 1.673 ns
     - 1.595 to 1.596 ns
     - 3.873 to 3.875 ns
   * - ``ahb_hrdata`` (32)
     - 1.678 ns
     - 1.595 ns
     - 3.870 ns

Before the rebuild the AHB registers were clocked 0.01 to 0.02 ns after the snapshot; now they
are clocked 0.06 ns before it at the fast corner and 0.11 ns before it at the slow one. The
launch and capture clocks part after the third buffer of the ``fab_clk`` tree, 0.26 ns from the
pin, so each side has 1.2 to 1.4 ns of its own delay chain and subtree, over which the 5% early
and late derates of the constraints add about 0.13 ns to the hold requirement. The worst path at the fast corner, with
its buffers in place::

   1.441 ^ timing0[14]$_DFFE_PN1P_/CLK              (early, through the AHB registers' tap)
   1.636 v u_config_sync.snapshot[107]$_DFF_P_/D     (clock-to-output and one inverter)
   1.662 ^ u_config_sync.snapshot[107]$_DFF_P_/CLK   (late, behind the snapshot gate)
   0.055   slack (MET)

Each tap's delay chain is trimmed on the global route's parasitics to one target within 0.03 ns
(``trim_trees`` in flow/sched_top/clock.tcl), so the two taps stood within that of each other
then; which later step moved them apart was not traced. The cause is therefore in the tree: two
separately balanced branches between registers that talk to each other. Feeding the snapshot
gate from the AHB registers' tap, so that most of the clock path is common, would remove both the
offset and most of the derate; it is not in this release, which stays at 2.57% of the 8% budget.

Own checks and sign-off
-----------------------

With ``--record``, ``signoff run`` gave ``SIGNOFF PASS sched_channel: 29 passed`` and
``SIGNOFF PASS sched_top: 30 passed`` on these databases (top setup +0.398 ns, hold +0.044 ns,
151.6 mW; runs/signoff.csv).

The own checks on these databases (``make own-checks``, logs in ``build/checks-r5``) passed: flat
setup +0.401 ns and hold +0.038 ns, skew across the hierarchy 0.478 ns (``sched_clk``), insertion
4.135 ns, the schedule at both corners, hold buffers 0.63% and 2.57%, floorplans and all 24 scan
chains. The clock-slew check had nothing to judge.

Mutant survivors
----------------

The mutants check drew a new set on the changed RTL. On these databases it caught 28 of 30 at
the top (19 of 20 in control logic) and 29 of 30 at the partition (20 of 20), with the survivors:

.. list-table::
   :header-rows: 1

   * - level, number
     - mutant
     - status
   * - top 13
     - ``lockstep_compare.sv``: ``copies_equal`` of ``u_channel3`` stuck at 1 (the compare of the
       two recovery sequencer copies)
     - Not equivalent, and no input at the ports reaches it. The ``recovery_upset`` run of
       ``make upset``, which forces each state bit of each copy, catches it on a copy of the RTL
       with the mutant. The mutants check runs only the sign-off benches, so it stays a survivor
       there. The upset bench cannot join them: the mutants check simulates a flat netlist of the
       mutated design in which no register keeps its name, so a bench that forces registers by
       name does not build (tried as an extra bench of the top's sign-off, run
       ``build/signoff/xb_mut``, and taken out again).
   * - top 25
     - ``sched_channel.sv``: the checked notice-valid bit stuck at 0 in the issue-credit logic of
       ``u_channel2``
     - Not equivalent; reached only through a mismatch between a request's two column commands.
       In the cycle after a first column command both copies issue the second one from the same
       stored bank, line and direction, so only an upset in one copy between the two makes them
       differ there, and no input at the ports, fault injection included, reaches it. The
       ``override`` run of ``make upset`` catches it on a copy of the RTL with the mutant. It
       stays a survivor in the mutants check, as 13, for the same reason.
   * - top 96
     - ``refill.sv``: ``data_valid & ~data_walk`` stuck at 1 in bank 1's ``data_here`` of a
       primary copy
     - Equivalent, by three unbounded proofs that compose (``make proofs``, abc pdr, about 20 s):
       the router sends a channel nothing within two cycles of its ``fault_recovery``; on that
       condition a copy is halted and takes no request and no flush start during its walk; and
       under those conditions the mutant's refill, queue, age matrix and pick hand on the same
       values as the original. Each proof fails without its assumption.
   * - partition 17
     - ``sync_cell.sv``: the shadow reset synchronizer's release stage without a reset
     - Equivalent in functional mode, by four unbounded proofs (``make proofs``) and an argument
       that composes them. The mutant asserts the shadow's reset one edge late and releases it on
       the same edge as the original. In the first cycle of a reset only the shadow core and
       recovery copy B differ, while the compare stage is already in reset and every partition
       output comes from a compare register. From the next edge on every flop with a reset holds
       the same value in both designs, so only the head-slot words, the refill capture register,
       the SRAM output register and the SRAM words can differ. ``shadow_reset_core`` (smtbmc
       yices, k-induction, 23 s) shows that two shadow cores from one reset state give the same
       outputs and drive their SRAMs alike whatever those flops hold, as long as they read the
       same word. ``shadow_reset_reads`` (abc pdr, 37 s) shows that the shadow reads only words
       written since its reset, as long as no bank is retired while empty in the write pointer's
       first lap. ``shadow_reset_retire`` (smtbmc yices, k-induction, 9 s) shows that this holds
       when a retire is the shadow's own credit three cycles earlier with no flush or reset since,
       a flush follows a cycle of halt, and the walk runs under halt. ``shadow_reset_interface``
       (abc pdr, 14 s) shows that the mutant partition gives its shadow exactly that. The
       composition, the one-cycle argument at the start of each reset and the model of the
       resets per clock cycle (``async2sync``, which the specification's minimum reset of 4
       cycles with the clock running allows) are argued, not proved by a tool. z3 also proves
       the three k-induction and pdr proofs it was given (``core`` in 129 s, ``retire`` in 76 s,
       ``reads`` in 4 s), and cover runs reach a walk followed by a retire and a read of a
       written word. Each proof fails on a bad input in a bounded run of 30 cycles: read data
       not shared between the two cores (step 5), the retire rule taken out (step 4), the "no
       flush since the credit" condition taken out (step 14, a credit issued in the flush cycle
       that retires after the rewind), and a partition whose shadow flush or retire comes one
       cycle early (steps 13 and 13) or whose compare does not block after a mismatch (step 15).
       The sign-off's mutants check still counts it as a survivor, since its own proof is
       undecided.
