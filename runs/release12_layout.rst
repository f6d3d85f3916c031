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
