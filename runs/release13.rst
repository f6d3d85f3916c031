Release 1.3: the register read at the edge of a ``sched_clk`` reset
=====================================================================

Release 1.3 changes ``ahb_regs`` alone (``eco/release13/1_ctrl_read_reset.patch``). When
``sched_rst_n`` falls, the ``fab_clk`` side takes the reset at the second ``fab_clk`` edge after
the fall (E2), and that edge also samples the last address phase that the slave takes. Release
1.2 registered the read data of that transfer before the reset reached the registers, so a read
of ``CTRL`` returned ``enable`` and ``refresh_en`` as they were before E2, or as written when a
``CTRL`` write's data phase ended at E2, and a read of ``FAULT_STATUS`` returned bit 12 at 1,
although E2 starts a new copy. Release 1.3 marks a ``CTRL`` read and a ``FAULT_STATUS`` read with
a flop each and passes bits 1:0 and bit 12 of their read data through an AND with
``either_rst_n``, the ``fab_clk`` side's reset of both pins, which falls at E2 from a flop, as
AR and AW ready do.

The other values that the read path returns in the window were read in the RTL. ``TIMING0``,
``TIMING1``, ``REFRESH``, ``PHYUPD`` and ``CTRL[3:2]`` keep their values through the reset,
forwarded or stored, which the bench below runs, and so does the ``fab_clk`` reset, in which every
read returns 0. ``FAULT_STATUS[11:0]`` shows the ``sched_clk`` domain's flags, which that domain
clears only later, and ``INJECT`` and ``FAULT_INJECT`` read 0; these were read in the RTL and not
run. A fall within a setup time of E1 moves the window by one edge. A scratch bench outside the
repository ran a fall 0.05 ns after E1, which the RTL counts from E2 (``CTRL`` 0x7 read 0x7, 0x7,
0x4 and 0 at E1 to E4), and both pins falling together, in which every read returns 0, with no
failure on release 1.3.

Test
----

``make ctrl-reset`` (``tests/ctrl_reset/ctrl_reset_tb.sv``) drives the top's AHB port with
``fab_clk`` at 100 MHz and ``sched_clk`` at 140 MHz, drops ``sched_rst_n`` alone 1.5, 4.0, 6.5 or
8.5 ns after E0 in eight cases, and reads back after the release and the documented wait. Read
data is sampled 0.5 ns before the edge that ends its data phase.

.. list-table::
   :header-rows: 1

   * - case
     - before the reset
     - transfers
     - expected reads
   * - 0
     - ``CTRL`` 0x4
     - E1 write ``CTRL`` 0xf, E2 and E3 read ``CTRL``
     - 0xc, 0 (ignored), 0xc after
   * - 1
     - ``CTRL`` 0x7
     - E1 and E2 read ``CTRL``
     - 0x7, 0x4, 0x4 after
   * - 2
     - ``CTRL`` 0x4
     - E0 write ``CTRL`` 0xb, E1 and E2 read ``CTRL``
     - 0xb, 0x8, 0x8 after
   * - 3, 4
     - ``CTRL`` 0x7
     - E1 write ``TIMING0`` or ``REFRESH`` (bits 1:0 and 12 set), E2 read it
     - as written, in the window and after
   * - 5
     - ``CTRL`` 0x7
     - E2 read ``TIMING1`` (reset value, bit 1 set)
     - its value
   * - 6
     - ``CTRL`` 0x7, copy taken
     - E1 and E2 read ``FAULT_STATUS``
     - 0x1000, 0
   * - 7
     - ``CTRL`` 0x7
     - ``fab_rst_n`` alone falls; E1 read ``CTRL``, E2 read ``TIMING1``
     - 0, 0, ``CTRL`` 0 after

On release 1.3::

   note: 32 trials, 92 reads judged
   ctrl-reset: BENCH PASS

``make ctrl-reset-before`` runs the same bench on release 1.2 and passes only when it fails with
four lines of each kind below and no other failure::

   BENCH FAIL case 0, sched_rst_n falls 1.5 ns after E0: the read of CTRL at E2 returned 0x0000000f, expected 0x0000000c
   BENCH FAIL case 1, sched_rst_n falls 1.5 ns after E0: the read of CTRL at E2 returned 0x00000007, expected 0x00000004
   BENCH FAIL case 2, sched_rst_n falls 1.5 ns after E0: the read of CTRL at E2 returned 0x0000000b, expected 0x00000008
   BENCH FAIL case 6, sched_rst_n falls 1.5 ns after E0: the read of FAULT_STATUS at E2 returned 0x00001000, expected 0x00000000
   BENCH FAIL 16 errors

Hand-made mutants of the new gates, each run through the bench on a copy of the release 1.3 RTL:

.. list-table::
   :header-rows: 1

   * - mutant
     - bench
   * - no gate on bits 1:0, or the gate on bit 0 or bit 1 alone, or on bits 3:2
     - fails, 12 errors
   * - bits 1:0 gated on every read, or with the ``FAULT_STATUS`` flag
     - fails, 12 errors
   * - the gate's reset inverted
     - fails, 20 errors
   * - no gate on bit 12, or with the ``CTRL`` flag
     - fails, 4 errors
   * - bit 12 gated on every read
     - fails, 8 errors
   * - ``ctrl_read`` never set, or set on a ``TIMING0`` read
     - fails, 12 and 16 errors
   * - ``ctrl_read`` held between reads
     - passes: the read data register is 0 outside a read, and the next read sets the flag again,
       so the mutant is equivalent

The bench judges no fall within a setup time of an edge, both resets together, nor ``test_mode``,
where the outputs are not specified and ``ahb_hrdata`` bits 1:0 and 12 follow the reset pin within
a data phase. The sign-off's mutants check samples its own mutants and runs the sign-off bench,
which does not hold this bench; it gave 90% and 95% at the top, as on release 1.2.

Layout
------

The partition's RTL is release 1.2's byte for byte, and synthesis from the release 1.3 copy gave
the same netlist and floorplan database, so the working build took the partition's databases from
release 1.2's working build and laid out only the top, with release 1.2's flow at
``FLOW_CORES`` 4. Its global route had no overflow and +0.500 ns of setup and +0.032 ns of hold,
and its final stage reported, beside release 1.2's fourth clean run (runs/release12.rst):

.. list-table::
   :header-rows: 1

   * - figure (flow, final stage)
     - release 1.2
     - release 1.3
   * - ``sched_clk`` setup, slow
     - +0.389 ns
     - +0.395 ns
   * - ``sched_clk`` hold, fast
     - +0.095 ns
     - +0.059 ns
   * - ``fab_clk`` hold, fast
     - +0.072 ns
     - +0.065 ns
   * - ``scan_clk`` hold, fast
     - +0.064 ns
     - +0.065 ns
   * - hold buffers
     - 414
     - 367

Clean run
---------

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 11cf9c9 with an
empty ``build/`` and an empty ``HOME``, the clone unchanged for the whole run, beside the working
build's sign-off and own checks. It started at 16:53 and took 1 h 52 min (``real
111m36.270s``), and ended with::

   signoff: build-channel PASS (views sched_channel fast > build/sched_channel/views/fast.log)
   signoff: build-top PASS (gds sched_top > build/sched_top/6_final.gds.log)
   signoff: signoff-channel PASS (SIGNOFF PASS sched_channel_r13: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record)
   signoff: signoff-top PASS (SIGNOFF PASS sched_top_r13: 29 passed; not applicable: lock, frozen, rebuilt, faults, record)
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

Both levels give ``SIGNOFF PASS`` and every own check passes, so release 1.3 is signed off by
this run. The partition's ``6_final.odb`` and its views are byte for byte those of release 1.2's
fourth run, and its GDS differs only in the dates of its library and cell records. The top's
``6_final.odb`` is byte for byte that of the working build, and its GDS differs from it only in
those dates; the own checks' lines are the same in both builds. ``runs/signoff.csv`` holds this
run's figures. ``make signoff-channel signoff-top NUM_CORES=8 SIGNOFF_FLAGS=--release`` then
applied the release bars in the same clone, on the same databases, with the record compared::

   SIGNOFF PASS sched_channel_r13: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS sched_top_r13: 30 passed; not applicable: lock, frozen, rebuilt, faults

The release bars took 16 min 47 s. ``.ci/run`` in a fresh clone of commit 53abe08, whose later
changes from 11cf9c9 are the ``ctrl-reset`` bench's case 7 and documents, ended with ``ci: 30
passed, 0 failed`` in 9 min 26 s, and in a fresh clone of c65e87b, after these records, in 8 min
47 s.

The working build's own sign-off of the top (``--record``) passed every check but ``levels``,
since the working partition's report had failed ``record`` before that run wrote its rows.

.. list-table:: Sign-off figures that moved from release 1.2
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - top setup, slow
     - +0.434 ns, ``scan_in[18]`` to ``u_channel3/scan_in[2]``
     - +0.385 ns, ``u_notice_retime0.g_lane[1].id[1]`` to ``issue0_id[1]``
   * - top output setup, slow
     - +0.780 ns, ``u_channel0/scan_out[1]`` to ``scan_out[5]``
     - +0.385 ns (above)
   * - top hold, fast, ``func`` and ``shift``
     - +0.072 and +0.067 ns
     - +0.066 ns in both
   * - flat setup, slow
     - +0.131 ns
     - +0.395 ns, inside channel 0
   * - insertion, slow, ``sched_clk``, ``fab_clk``, ``scan_clk``
     - 4.118, 4.199 and 4.290 ns
     - 4.163, 3.992 and 4.288 ns
   * - top hold buffers
     - 414, 2.59%
     - 367, 2.30%
   * - top standard-cell area
     - 261,252 um2
     - 261,083 um2
   * - top power
     - 156.85 mW
     - 156.83 mW
   * - timing model, worst clock-to-output at slow
     - 16 ps off
     - 18 ps off (``scan_out[16]``, 5.837 against 5.855 ns)

The path to ``issue0_id[1]`` was timed in both releases' final databases on the flow's slow
extraction (a scratch script outside the repository, ``report_checks -to issue0_id[1]``). It
arrives at 6.219 ns in release 1.2 and 6.832 ns in release 1.3. Release 1.2 buffers the long wire
from the bit's vote to the east edge with three cells (``buf_8``, ``buf_8``, ``buf_4``) and a
``buf_4`` at the port; release 1.3 with two (``buf_8``, ``buf_4``) and a ``buf_1`` at the port, so
the vote's ``nor2_2`` drives 87 fF in 0.504 ns, against 13 fF in 0.164 ns. The repair adds logic
only between the AHB slave's read data register and its ports, so it is the top's new layout that
moved this path.

Release 1.2 from this checkout
------------------------------

``make signoff-channel signoff-top RELEASE=1.2 NUM_CORES=4``, run in the working build on release
1.2's databases (byte for byte those of its fourth clean run), with the lock and the record
compared, gave::

   SIGNOFF PASS sched_channel_r12: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sched_top_r12: 31 passed; not applicable: frozen, rebuilt, faults

A whole ``make signoff RELEASE=1.2`` from a clean clone of a release 1.3 commit was not run; the
flow files, constraints and release 1.2 patches are those of commit 4ceb4ac.
