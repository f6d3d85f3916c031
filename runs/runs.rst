Runs
====

Each row is a run that decided something. The records beside this table give the details.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis
     - RTL fingerprint ad2a667f
     - both
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 294,368 and 128,609 (cells)
     - first_synthesis.rst
   * - head depth
     - 02f7e13
     - ``sched_channel``
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 17,517 and 19,816 logic cells
     - first_synthesis.rst
   * - placement
     - 44fc2c2
     - ``sched_channel``
     - global placement, repaired
     - +0.416
     - 0
     - -0.160 (fast)
     - not routed
     - not routed
     - 550,558
     - placement.rst
   * - placement
     - 44fc2c2
     - ``sched_top``
     - global placement, repaired
     - +0.436
     - 0
     - +0.102 (fast)
     - not routed
     - not routed
     - 4,219,949
     - placement.rst
   * - first routed pass
     - see record
     - ``sched_channel``
     - GDS (flow only, not signed off)
     - +0.638
     - 0
     - +0.038 (fast)
     - 0 after detailed route
     - 0 (router)
     - 386,420 standard cells
     - partition_first_route.rst
   * - partition sign-off, first
     - bdb3cd1 (database), configuration before 8f20522
     - ``sched_channel``
     - ``signoff run``, FAIL (gatesim, equiv, rtl, structure, record)
     - +0.303
     - 0
     - +0.030 (fast)
     - 0
     - 0
     - 386,420 standard cells
     - partition_signoff.rst
   * - partition sign-off, second
     - bdb3cd1 (database), 8f20522
     - ``sched_channel``
     - ``signoff run``, PASS
     - +0.303
     - 0
     - +0.030 (fast)
     - 0
     - 0
     - 386,420 standard cells
     - partition_signoff.rst
   * - partition rebuild from a clean clone
     - feb47a5
     - ``sched_channel``
     - GDS and views, flow only
     - +0.638 (flow)
     - 0
     - +0.038 (fast, flow)
     - 0
     - 0 (router)
     - same netlist, views and parasitics as the signed-off database
     - this table
   * - top, first routed database
     - before 1f01a91
     - ``sched_top``
     - ``signoff run`` without DRC, FAIL (slack, electrical)
     - -0.090
     - -0.090
     - -0.114
     - 0
     - not run
     - 202,195 standard cells
     - top_route.rst
   * - top, second routed database
     - before 1f01a91
     - ``sched_top``
     - ``signoff run``, FAIL (slack, record)
     - -0.019
     - -0.019
     - +0.030
     - 0
     - 0
     - 211,002 standard cells
     - top_route.rst
   * - top, final database
     - 1f01a91
     - ``sched_top``
     - ``signoff run``, FAIL (electrical, record)
     - +0.007
     - 0
     - +0.044
     - 0
     - 0
     - 211,100 standard cells
     - top_route.rst
   * - partition in ``make signoff`` from a clean clone
     - 89e5e64
     - ``sched_channel``
     - ``signoff run``, PASS
     - +0.303
     - 0
     - +0.030 (fast)
     - 0
     - 0
     - 386,420 standard cells (same netlist and views as bdb3cd1)
     - top_closure.rst
   * - top, Metal5 fitted in the shift round
     - db86eef
     - ``sched_top``
     - ``signoff run``, FAIL (slack)
     - +0.229
     - 0
     - -0.011 (shift, fast)
     - 0
     - 0
     - 210,700 standard cells
     - top_closure.rst
   * - top, Metal5 fitted for capacitance repair only
     - 15e7cc3
     - ``sched_top``
     - ``signoff run``, PASS
     - +0.098
     - 0
     - +0.053
     - 0
     - 0
     - 211,187 standard cells
     - top_closure.rst
   * - top, the partition's input gates annotated for antenna repair
     - 8330a5e
     - ``sched_top``
     - ``signoff run``, PASS
     - +0.154
     - 0
     - +0.048
     - 0
     - 0
     - 211,118 standard cells
     - top_closure.rst
   * - ``make signoff`` in a clone of 89e5e64, updated to fca3d2f
     - fca3d2f
     - both
     - every item; PASS but for ``check-antenna-strict``
     - +0.303 and +0.098
     - 0
     - +0.030 and +0.053
     - 0
     - 0
     - as the databases of bdb3cd1 and 15e7cc3
     - ../doc/signoff.rst
   * - ``make signoff`` in a fresh clone, no stop
     - 8330a5e
     - both
     - every item; PASS but for ``check-antenna-strict``
     - +0.303 and +0.154
     - 0
     - +0.030 and +0.048
     - 0
     - 0
     - as the databases of bdb3cd1 and 8330a5e
     - ../doc/signoff.rst
   * - request registers in regions above the partitions, two variants
     - 87d3e1e (flow of 8330a5e)
     - top
     - placement
     - -0.029 and +0.074 (against +0.607)
     - n/a
     - n/a
     - n/a
     - n/a
     - as 8330a5e
     - top_request_registers.rst
   * - rebuild on the notice, compare and refresh changes
     - 20ebf59
     - partition
     - GDS and views; ``signoff run`` layout checks PASS
     - +0.434
     - 0
     - +0.016
     - 0
     - 0
     - 394,763 standard cells
     - rebuild_notices.rst
   * - rebuild, top
     - b7d9989
     - top
     - GDS; ``signoff run`` slack FAIL
     - -0.182
     - -0.454
     - +0.055
     - 0
     - 0
     - 204,608 standard cells
     - rebuild_notices.rst
   * - top ECO rounds with a 1.0 ns slew limit, from the same detailed route
     - fcab7da
     - top
     - GDS; ``signoff run`` layout checks PASS, own checks PASS
     - +0.398
     - 0
     - +0.044
     - 0
     - 0
     - 208,827 standard cells
     - rebuild_notices.rst
   * - ``signoff run --record``, both levels
     - 19e3d74, d9bc595
     - both
     - every check; SIGNOFF PASS (29 and 30 checks)
     - +0.434 and +0.398
     - 0
     - +0.016 and +0.044
     - 0
     - 0
     - 394,763 and 208,827 standard cells
     - rebuild_notices.rst
   * - release 1.0: ``make signoff`` in a clean clone, then ``signoff run --release``
     - e4c491f, 2925f22
     - both
     - every check and own check; SIGNOFF PASS (29 and 30 checks), release bars PASS
     - +0.434 and +0.398
     - 0
     - +0.016 and +0.044
     - 0
     - 0
     - 394,763 and 208,827 standard cells (same databases as fcab7da)
     - release.rst
   * - release 1.1 ECO, first route (incremental global route)
     - c85a692
     - top (ECO)
     - routed graft; 2,772 new nets without wires
     - not timed
     - n/a
     - n/a
     - n/a
     - 0
     - 2,773 cells added
     - eco_layout.rst
   * - release 1.1 ECO, check at the mean of its loads
     - 5086fa0
     - top (ECO)
     - repair round; reroute stopped (GRT-0116)
     - -4.362 after repair (-11.005 routed)
     - -307.7
     - -0.316 before repair
     - overflow
     - n/a
     - 2,773 cells added
     - eco_layout.rst
   * - release 1.1 ECO, check beside the copy
     - d00c09a
     - top (ECO)
     - repair round; reroute stopped (DRT-1010)
     - -4.307 after repair (-11.502 routed)
     - -216.1
     - -0.336 before repair
     - n/a
     - n/a
     - 2,773 cells added
     - eco_layout.rst
   * - release 1.1 ECO, retiming units held to their released span
     - 562e4b9
     - top (ECO)
     - repair round
     - -7.165 after repair (-12.682 routed)
     - -186.7
     - -0.324 before repair
     - n/a
     - n/a
     - 2,770 cells added
     - eco_layout.rst
   * - release 1.1 ECO, best so far (working build)
     - 3a85901 (route), e31b44a (repair)
     - top (ECO)
     - GDS; final extraction; ``signoff run`` of the ECO not passed
     - -9.545
     - -57.554
     - -0.602 (fast), -0.855 (slow)
     - 0 (global route after repair)
     - 0 (router)
     - 256,300 standard cells, 3,363 ECO cells
     - eco_layout.rst
   * - release 1.1 ECO, kept-size buffers on the released net (working build)
     - 116f542
     - top (ECO)
     - final; ``signoff run --only`` structure, equiv, rtl, clocks, frozen PASS; slack, electrical FAIL
     - -2.038
     - -4.657
     - +0.057 (fast)
     - 0
     - 0 (router)
     - 256,059 standard cells
     - eco_layout.rst
   * - release 1.1 ECO, spread south strips, own reset and scan-enable trees (working build)
     - f1e193d
     - top (ECO)
     - final; ``signoff run --only`` structure, equiv, rtl, clocks, frozen PASS; slack, electrical FAIL
     - -2.576
     - -4.820
     - +0.044 (fast)
     - 0
     - 0 (router)
     - 256,689 standard cells
     - eco_layout.rst
   * - release 1.1 ECO, second repair round routed afresh (working build)
     - 98ef649
     - top (ECO)
     - final; ``signoff run --only`` slack (hold -0.0025), electrical (one pin) FAIL
     - +0.204
     - 0
     - -0.002 (fast)
     - 0
     - 0 (router)
     - 257,404 standard cells
     - eco_layout.rst
   * - release 1.1 ECO, second round keeping wires (working build)
     - 4fabecf
     - top (ECO)
     - final; ``signoff run --only`` slack (``issue0_flush`` -0.130) FAIL, rest PASS
     - -0.150
     - -0.150
     - +0.046 (fast)
     - 0
     - 0 (router)
     - 257,431 standard cells
     - eco_layout.rst
   * - release 1.1 ECO, third repair round (working build)
     - 4fabecf
     - top (ECO)
     - final; ``signoff run`` of every check but DRC, levels and record: 28 PASS, LVS without the
       partition's run beside it
     - +0.270
     - 0
     - +0.045 (fast)
     - 0
     - 0 (router)
     - 257,786 standard cells
     - eco_layout.rst
   * - release 1.1: ``make signoff`` in a clean clone, then ``signoff run --release``
     - 4fabecf, 4fbe3da
     - both (ECO top)
     - every check and own check; SIGNOFF PASS (28 and 30 checks); release bars PASS (29 and 31 checks, record compared)
     - +0.434 and +0.270
     - 0
     - +0.016 and +0.045
     - 0
     - 0
     - 394,763 and 257,786 standard cells (same ECO database as the third repair round)
     - release11.rst
   * - release 1.2 trial top: release 1.1 RTL laid out anew
     - 610bae9
     - top
     - placement failed (DPL-0036), then final routed database
     - -2.346 (routed, functional round)
     - -2.346
     - +0.031
     - 0
     - 0
     - n/a
     - release12_layout.rst
   * - release 1.2 candidate 1
     - f904d81
     - both
     - GDS
     - +0.323 and -0.172
     - -1.246 (top)
     - +0.018 and -0.018
     - 0
     - 0
     - 401,407 and 260,691 standard cells
     - release12_layout.rst
   * - release 1.2: ``make signoff`` in a clean clone
     - 13ebc16 to b4a940f
     - both
     - every item; partition SIGNOFF PASS (28 checks), top SIGNOFF FAIL (27 passed, slack failed, mutants open); own checks 11 PASS, 2 FAIL, 1 N/A
     - +0.023 (partition, signoff) and -0.019 (top, flat)
     - -0.036 (top)
     - +0.023 and +0.026
     - 0
     - 0
     - 401,407 and 261,519 standard cells
     - release12.rst

   * - release 1.2 top: last repair stage in the working build
     - 9fba28d
     - top
     - GDS; setup and ``scan_clk`` insertion met
     - +0.253 (flow) and +0.170 (signoff)
     - 0
     - +0.034 (flow) and +0.044 (signoff)
     - 0
     - 0
     - 261,678 standard cells
     - release12_layout.rst
   * - release 1.2: second ``make signoff`` in a clean clone
     - 81bc522
     - both
     - every item; partition SIGNOFF PASS (28 checks), top SIGNOFF OPEN (28 passed, mutants open); own checks 13 PASS, 1 FAIL (flat timing, S3), 1 N/A
     - +0.023 (partition, signoff) and +0.140 (top, flat)
     - 0
     - +0.023 and +0.026
     - 0
     - 0
     - 401,407 and 261,678 standard cells
     - release12.rst
   * - release 1.0 rebuilt from this checkout (``make signoff-released``)
     - b01fd81
     - both
     - every item; sched_channel SIGNOFF PASS (29 checks), sched_top SIGNOFF FAIL on ``record`` alone (``excepted_endpoints`` 510 against 506)
     - +0.398 (top, signoff)
     - 0
     - +0.044 (top, signoff)
     - 0
     - 0
     - 208,827 top standard cells
     - release12.rst
   * - release 1.0's rebuilt top signed off again with the sched_rst_n input delay for release 1.2 alone
     - 48d142d (constraints) on the databases of b01fd81
     - top
     - sign-off, SIGNOFF PASS (30 checks); rebuilt with the new constraints, the same 6_final.odb byte for byte
     - +0.398 (signoff)
     - 0
     - +0.044 (signoff)
     - 0
     - 0
     - 208,827 standard cells
     - release12.rst
   * - release 1.2 layout of the reset order, working build
     - 26e23b6 to ffa710f
     - top
     - three runs stopped (placement, global route, clock trim), then every stage
     - +0.498 (top, flow)
     - 0
     - +0.021 (top, flow)
     - 0
     - 0
     - 262,553 standard cells
     - release12_layout.rst
   * - release 1.2, third clean make signoff
     - ffa710f
     - both
     - every item; sched_channel SIGNOFF FAIL (setup -0.014 ns), sched_top SIGNOFF FAIL (crossings, levels), flat timing stopped
     - -0.014 (partition), +0.489 (top, signoff)
     - -0.014 (partition)
     - +0.027 (partition), +0.010 (top, signoff)
     - 0
     - 0
     - 401,340 and 262,553 standard cells
     - release12.rst
   * - release 1.2's third-run databases, sign-off configuration of 1f0dbf0
     - 1f0dbf0 on the databases of ffa710f
     - both
     - sign-off and flat timing: sched_top fails levels (and record, not recording); flat timing fails shift hold -0.000 ns on 1 endpoint
     - +0.489 (top), +0.151 (flat)
     - 0
     - +0.010 (top), -0.000 (flat, shift)
     - 0
     - 0
     - 262,553 top standard cells
     - release12.rst
   * - release 1.2 partition, last repair stage on the third run's routed layout
     - ca118b9
     - sched_channel
     - final, views; sign-off timing only
     - +0.375 (signoff)
     - 0
     - +0.025 (signoff)
     - 0
     - 0
     - 401,452 standard cells
     - release12_layout.rst
   * - release 1.2 top on the new partition views, shift step after the functional repair
     - b647012
     - sched_top
     - final; own checks fail check-skew-top-shift (0.772 ns, 4.883 ns)
     - -0.124 (flow, 5 endpoints)
     - -0.265 (flow)
     - +0.057 (flow), +0.031 (flow, shift)
     - 0
     - 0
     - 264,868 standard cells
     - release12_layout.rst
   * - release 1.2 working build, shift step first with every scan_clk buffer at buf_8
     - 4ceb4ac
     - both
     - every item; sched_channel fails record (third run's figures), sched_top fails levels; own checks, views and timing model pass
     - +0.375 (partition), +0.434 (top), +0.131 (flat)
     - 0
     - +0.025 (partition), +0.067 (top), +0.033 (flat)
     - 0
     - 0
     - 401,452 and 261,252 standard cells
     - release12.rst
   * - release 1.2, fourth clean make signoff
     - 4ceb4ac
     - both
     - every item; SIGNOFF PASS at both levels, every own check passes
     - +0.375 (partition), +0.434 (top), +0.131 (flat)
     - 0
     - +0.025 (partition), +0.067 (top), +0.033 (flat)
     - 0
     - 0
     - 401,452 and 261,252 standard cells
     - release12.rst
   * - release 1.3, working build of the top
     - 11cf9c9
     - top
     - GDS, sign-off and own checks; every sign-off check but ``levels`` passes (the partition's report not yet recorded)
     - +0.385 (top), +0.395 (flat)
     - 0
     - +0.066 (top), +0.033 (flat)
     - 0
     - 0
     - 261,083 standard cells
     - release13.rst
   * - release 1.3, clean make signoff
     - 11cf9c9
     - both
     - every item; SIGNOFF PASS at both levels, every own check passes
     - +0.375 (partition), +0.385 (top), +0.395 (flat)
     - 0
     - +0.025 (partition), +0.066 (top), +0.033 (flat)
     - 0
     - 0
     - 401,452 and 261,083 standard cells
     - release13.rst
   * - release 1.3 rebuilt from this checkout, strict antenna deck on the top's GDS
     - a41d25a
     - top
     - ``check-antennas-top RELEASE=1.3``: 16 gates (8 inputs) over 200, 4 inputs over 220 (224.6 to 289.5)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release14.rst
   * - release 1.4, working build with the diodes placed at the tree
     - d4b33ce
     - partition
     - GDS and views; strict antenna deck on the partition: 0 gates; 26 diodes over 25 um from their gates
     - +0.283 (flow)
     - 0
     - +0.027 (flow)
     - 0
     - 0
     - n/a
     - release14.rst
   * - release 1.4, clean make signoff of the partition and first top
     - a41d25a
     - both
     - SIGNOFF PASS ``sched_channel_r14``; the top's GDS fails the strict antenna deck on two gates (391.6, 296.0)
     - +0.397 (partition)
     - 0
     - +0.026 (partition)
     - 0
     - 0
     - 402,715 standard cells (partition)
     - release14.rst
   * - release 1.4, the top's last repair with diodes, in the same clone
     - 4576586
     - top
     - every item; SIGNOFF PASS ``sched_top_r14``, every own check passes
     - +0.497 (top), +0.397 (flat)
     - 0
     - +0.065 (top), +0.034 (flat)
     - 0
     - 0
     - 261,744 standard cells
     - release14.rst
