Release 1.4: antenna diodes inside the partition
================================================

Release 1.4 has release 1.3's RTL and bench, and lays both levels out anew with a diode beside
each gate that a partition input drives and beside each SRAM input that no tie cell drives
(``flow/lib/diodes.tcl``, Pulsatilla-SCHED specification, Floorplan).

Release 1.3's faults
--------------------

``signoff``'s antenna check and the flow's ``check_antennas`` passed release 1.3 at both levels.
The kit's deck, run with a diode or driver counted only from the metal that joins it to the gate
(``scripts/check_antennas.py``), reads eight inputs over the ratio of 200 in the top's GDS, four
of them over 220. ``make check-antennas-top RELEASE=1.3 NUM_CORES=6`` ran on the release 1.3 top,
rebuilt from this checkout at ``FLOW_CORES`` 4 (its global route repaired the same 78 nets with
the same 41 jumpers and 48 diodes as release 1.3's clean run). Each gate in the report is one of
the two transistor gates of a cell input, so each input appears twice. One line of each of the
first three inputs, and the last line::

   FAIL sched_top gate at (3341.48, 1216.36): ratio 289.5 on Metal4, from Metal4 (Ant.b_Metal4 289, Ant.b_Metal5 289, Ant.b_TopMetal1 289, Ant.b_TopMetal2 289)
   FAIL sched_top gate at (3327.57, 1267.32): ratio 241.4 on Metal4, from Metal4 (Ant.b_Metal4 241, Ant.b_Metal5 241, Ant.b_TopMetal1 241, Ant.b_TopMetal2 241)
   FAIL sched_top gate at (2489.97, 1216.36): ratio 235.6 on Metal4, from Metal4 (Ant.b_Metal4 236, Ant.b_Metal5 236, Ant.b_TopMetal1 236, Ant.b_TopMetal2 236)
   check_antennas sched_top: 68 rule results on 16 gates over the deck's limits: FAIL

The gates were found in the databases by their positions (a scratch script outside the
repository):

.. list-table::
   :header-rows: 1

   * - gate
     - net
     - ratio
   * - ``u_channel3/hold8812``, a hold buffer behind the port
     - ``u_channel3/cfg_t_rtp[0]``
     - 289.5 on Metal4
   * - ``u_channel3/hold8774``
     - ``u_channel3/cfg_t_refi[11]``
     - 241.4 on Metal4
   * - ``u_channel2/hold8812``
     - ``u_channel2/cfg_t_rtp[0]``
     - 235.6 on Metal4
   * - ``u_channel3/hold8770``
     - ``u_channel3/cfg_t_refi[6]``
     - 224.6 on Metal4
   * - ``u_channel0/hold8769``
     - ``u_channel0/cfg_t_refi[8]``
     - 212.2 on Metal4
   * - ``u_channel1/hold8769``
     - ``u_channel1/cfg_t_refi[8]``
     - 204.5 on Metal4
   * - ``hold5665`` at the top
     - ``scan_in[5]``, a top input
     - 203.5 on Metal3
   * - ``fanout8378`` in every partition
     - an internal net of the partition
     - 200.5 on Metal3

The top's database holds the route of ``u_channel3/cfg_t_rtp[0]`` (net ``net4516``). From the
partition pin on Metal2 at (3341.76, 1296.18) it runs on Metal3 to a Metal4 wire of 50 um up to
the Metal5 trunk at y = 1347, which comes from the driver (``wire4565``, a ``buf_8`` at x = 2131).
The diode that the top's flow puts beside the pin (``partition_diode_804``, at (3357.76, 1305.82))
is joined by a Metal5 branch from that Metal4 wire. Up to Metal4, then, the gate behind the pin
inside the partition is joined to the top's Metal2, Metal3 and Metal4 and the partition's own wire,
and to no diffusion, so the deck charges that metal to the gate. The abstract gives the pin one
gate and diffusion area for every layer and cannot state where a diffusion joins, so
``check_antennas`` at the top counted the diode from the first layer.

The release 1.3 partition by itself read two inputs over the ratio, by a little: the gate behind
``cfg_t_refi[8]`` at 202.4 on Metal4, from the partition's own wire to the pin, and
``fanout8378`` at 200.5 on Metal3. The flow's ``check_antennas`` had passed both, as the kit's
rules count them.

Mend
----

The partition's global-route stage places the diodes once its repairs are done, so that they
stand beside the gates of the routed netlist, and routes them in its incremental global route.
A diode beside the gate is joined to it on the lowest metal, so every layer that the top adds to
the net is protected. A first run placed them after the tree's repairs: the global route's hold
repair then put buffers between 18 ports and their gates, and 26 diodes ended 25 to 123 um from
the gate on their net (``cfg_rd_idle[0]``, whose first gate became ``hold8824``). In the clean run
below, every diode but three lies within 25 um of a gate on its net, and those three within 25.6
um, in the crowded pin gap.

.. list-table::
   :header-rows: 1

   * - diodes
     - release 1.3
     - release 1.4
   * - in each partition, beside the gates behind the input ports
     - 0
     - 164
   * - in each partition, beside the SRAM inputs
     - 0
     - 98 (the 49 inputs of each SRAM that logic drives; 259 are tied)
   * - in each partition, from its antenna repair
     - 42
     - 6
   * - at the top, placed at the tree beside partition pins and the gates behind partition outputs
     - 936
     - 936
   * - at the top, from the top's antenna repair at global route
     - 48
     - 62
   * - at the top, from the last repair, beside top gates on partition nets
     - 0
     - 495

The top
-------

The first release 1.4 top (the clean run's build of commit a41d25a, judged by the check of commit
89276f1) passed the partition's gates, and the strict check failed on two top gates::

   FAIL sched_top gate at (3004.45, 1324.02): ratio 391.6 on Metal4, from Metal3 (Ant.b_Metal3 391, Ant.b_Metal4 392, Ant.b_Metal5 392, Ant.b_TopMetal1 392, Ant.b_TopMetal2 392)
   FAIL sched_top gate at (1891.33, 1321.98): ratio 296.0 on Metal3, from Metal3 (Ant.b_Metal3 296, Ant.b_Metal4 296, Ant.b_Metal5 296, Ant.b_TopMetal1 296, Ant.b_TopMetal2 296)
   NOTE stands at most 220: sched_top gate at (866.05, 1486.58): ratio 200.5 on Metal3, from Metal3 (Ant.b_Metal3 200, Ant.b_Metal4 200, Ant.b_Metal5 200, Ant.b_TopMetal1 200, Ant.b_TopMetal2 200)
   check_antennas sched_top: 30 rule results on 6 gates over the deck's limits, 2 of them at most 220, 4 failed: FAIL

They are ``wire5662`` and ``wire5657``, ``buf_1`` cells that the repairs on the routed layout put
on ``credit_bank[10]`` from channel 3 and ``credit_valid[1]`` from channel 1, between the
partition pin and the router's flop (``u_router.returned_bank[10]``, ``u_router.returned[1]``).
The diode that the top's tree stage had put beside each flop followed the flop onto the buffer's
output. The buffer's input lies about 350 um of wire from the pin, and the deck found no diffusion
joined to it up to the layer where it first counts the ratio. The third line is ``input1696``, the port buffer of ``scan_in[4]``, whose net
lies inside the top alone.

The top's last repair (``flow/sched_top/repair.tcl``, release 1.4) now gives each top gate on a
partition's net a diode of that net within 25 um where it has none, and its route step routes every
partition net again. In the clean run it added 495 diodes.

Clean run
---------

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit a41d25a with an
empty ``build/`` and an empty ``HOME``. It built the partition to GDS and views and the top to GDS,
and its first sign-off item ended with::

   signoff: signoff-channel PASS (SIGNOFF PASS sched_channel_r14: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record)

The strict antenna check on that top's GDS, run beside it, failed on the two gates above, so the
run was stopped before the top's sign-off. The clone was moved to commit 89276f1 (the check's
allowance of 220) and then to 4576586 (the top's last repair), which change no file that the
partition's build reads, and these ran in it, on the same partition databases::

   make build-top          the top rebuilt from its last repair (5_3_eco) to GDS
   make signoff-top SIGNOFF_FLAGS=--record
   make own-checks NUM_CORES=4
   make views check-timing-model

They ended with::

   SIGNOFF PASS sched_top_r14: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   own-checks: check-flat-timing PASS (flat_timing: func all passed, shift all passed)
   own-checks: check-skew-channel PASS (check_skew sched_channel 6_final func: all passed)
   own-checks: check-skew-channel-fast PASS (check_skew sched_channel 6_final func: all passed)
   own-checks: check-skew-top PASS (check_skew sched_top 6_final func: all passed)
   own-checks: check-skew-top-shift PASS (check_skew sched_top 6_final shift: all passed)
   own-checks: check-hold-buffers-channel PASS (check_hold_buffers sched_channel 6_final: all passed)
   own-checks: check-hold-buffers-top PASS (check_hold_buffers sched_top 6_final: all passed)
   own-checks: check-floorplan-channel PASS (check_floorplan sched_channel 6_final: all passed)
   own-checks: check-floorplan-top PASS (check_floorplan sched_top 6_final: all passed)
   own-checks: check-scan-channel PASS (scan_shift sched_channel: 4 passed, 0 failed)
   own-checks: check-scan-top PASS (scan_shift sched_top: 20 passed, 0 failed)
   own-checks: check-clock-slew N/A (check_clock_slew: not applicable)
   own-checks: check-lanes PASS (check_lanes: all passed (8 units))
   own-checks: check-port-resets PASS (check_port_resets: 252 ports, 456 registers, 0 with a live clear or set: PASS)
   own-checks: check-antennas-channel PASS (check_antennas sched_channel: 0 rule results on 0 gates over the deck's limits, 0 of them at most 220, 0 failed: PASS)
   own-checks: check-antennas-top PASS (check_antennas sched_top: 8 rule results on 2 gates over the deck's limits, 2 of them at most 220, 0 failed: PASS)
   own-checks: 15 passed, 0 failed, 1 not applicable
   views: 36 views and 9 tables in build/views
   timing_model: slow 0 failed, typ 0 failed, fast 0 failed

Both levels give ``SIGNOFF PASS`` and every own check passes on the same databases, so release 1.4
is signed off, though not by one uninterrupted ``make signoff``: the partition's items ran in the
first invocation and the top's in the second. The two gates that stand at the top are the two
transistor gates of ``hold5093``, the hold buffer on the top input ``axi_awaddr[22]``, at 201.7 on
Metal4 against 200, within the 220 that may stand. ``runs/signoff.csv`` holds this clone's
figures. The release bars (``SIGNOFF_FLAGS=--release``) were not run on release 1.4. ``.ci/run``
in a fresh clone of commit 4576586 with an empty ``HOME`` ended with ``ci: 31 passed, 0 failed``
in 22 min 3 s, beside the clone's views and timing model.

Release 1.3 from this checkout
------------------------------

Release 1.3's levels were rebuilt in the working build from this checkout (``make release13-top``
at commit d4b33ce, whose release 1.4 settings do not apply with ``FLOW_RELEASE`` 1.3). When a
flow file's date changed at a41d25a, make built the partition's tree and global-route stages
again; the run was stopped there, the later stages, built before from files of the same content,
were kept by setting their dates, and the top was then built. ``make signoff-channel
signoff-top RELEASE=1.3 NUM_CORES=4`` on those databases, with the lock and the record compared,
gave::

   SIGNOFF PASS sched_channel_r13: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sched_top_r13: 31 passed; not applicable: frozen, rebuilt, faults

Not checked
-----------

The strict deck judges each level's GDS as delivered. The chip's own routes above the block, and
any metal that the chip joins to the block's pins, are not judged here.
