Integration notes
=================

Pulsatilla-SCHED is delivered as one hardened block, ``sched_top``, which holds four copies of
the hardened partition ``sched_channel``, each with two ``RM_IHPSG13_2P_256x32_c2_bm_bist``
SRAMs. The chip places it as a macro and joins its supply straps on TopMetal2. The ports and
registers are specified in the Pulsatilla-SCHED interface specification, and the floorplan and
clocking in the Pulsatilla-SCHED specification.

Release 1.4 lays both levels out anew from release 1.3's RTL (Pulsatilla-SCHED specification,
Release 1.4), with the outline, pins, partitions, grid and floorplan of release 1.3 and antenna
diodes inside the partition. The figures below are those of the release 1.4 run in a clean clone,
recorded in runs/release14.rst, which signed off both levels. The tables marked as generated are
written again by every ``make views`` into ``build/views``, and were copied here from that run's
``make views`` by ``scripts/integration_tables.py``. The release 1.3 figures are in this file as it
stood at commit b48f27c, the release 1.2 figures as it stood at commit 91d8f10, the release 1.1
figures as it stood at commit 4fbe3da, and the release 1.0 figures as it stood at commit 2925f22.

Views
-----

``make views`` writes the views of both levels from their final routed databases, the
partition's ``build/release14/sched_channel/6_final.odb`` and the top's
``build/release14/sched_top/6_final.odb``, into ``build/views/LEVEL``. ``make signoff`` runs it
after the sign-off runs and the own checks, since the parasitics are sign-off's. A missing input
or a failed step stops the target, and each step logs to ``build/views/logs``. In the release 1.3
run it took about 4 min at ``NUM_CORES=8``. ``VIEWS_OUT`` moves the output, ``CHANNEL_DIR``,
``TOP_DIR``, ``CHANNEL_STAGE`` and ``TOP_STAGE`` choose the databases as for the own checks, and
``CHANNEL_PARASITICS``, ``TOP_PARASITICS``, ``CHANNEL_REPORT`` and ``TOP_REPORT`` point at the
parasitics folder and ``report.json`` of other sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - view
     - file in ``build/views/LEVEL``
     - written by
   * - layout
     - ``LEVEL.gds``
     - the flow's ``gds`` step (``flow/Makefile.flow``), from ``6_final.def`` by KLayout, copied.
       The top's GDS holds the partition's GDS and the SRAM's, as sign-off reads it.
       ``scripts/gds_cells.py`` checks the top cell and that each macro cell holds shapes.
   * - netlist
     - ``LEVEL.v``
     - ``flow/lib/handoff.tcl`` (``VIEW=abstract``), ``write_verilog`` without the fill cells
   * - netlist with supplies
     - ``LEVEL.pg.v``
     - the same session, ``write_verilog -include_pwr_gnd`` with every cell, for LVS and power
       checks
   * - abstract
     - ``LEVEL.lef``
     - the same session, ``write_abstract_lef`` with pins, obstructions and supply pins, and the
       antenna figures of every signal pin (see Antenna figures)
   * - timing models
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - ``flow/lib/handoff.tcl`` (``VIEW=liberty``), one corner a session, with sign-off's
       parasitics of the corner and propagated clocks
   * - parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - copies of ``parasitics/CORNER.spef`` of ``signoff run`` with ``--out build/signoff/LEVEL``
   * - constraints as committed
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - copies of ``constraints/``
   * - constraints resolved
     - ``LEVEL.MODE.CORNER.sdc``
     - ``scripts/resolve_sdc.tcl`` (see Constraints)
   * - tables
     - ``build/views/skew_schedule.rst`` and ``.csv``, ``hold_buffers.rst`` and ``.csv``,
       ``integration/*.rst``
     - ``scripts/handoff_tables.py``, from the rows of ``scripts/skew_schedule.tcl``,
       ``scripts/hold_buffers.tcl`` and ``scripts/integration_figures.tcl``

The corners are the kit's: slow (1.08 V, 125 C, maximum RC), typical (1.2 V, 25 C) and fast
(1.32 V, -40 C, minimum RC). The SRAM's fast view is characterised at -55 C. Sign-off's maximum
and minimum RC are the nominal extraction's capacitance times 1.12 and 0.88.

The top's own flow reads the partition through ``build/sched_channel/views``, which
``flow/lib/views.tcl`` writes from the partition's routed database (``make -f flow/Makefile.flow
views-final``) by the same procedure, antenna figures included. The top's hand-off model reads the
partition's hand-off model instead. Its timing models use the flow's
own extraction and those of ``build/views`` use sign-off's, so their pin capacitances differ by
the corner's RC scale.

Outline and pins
----------------

The top is 3440.64 x 1500.66 um and the partition 821.76 x 1232.28 um. Signal pins may use Metal2 or
Metal4 on the north and south edges and Metal3 or Metal5 on the east and west edges, and the table
gives the layers that they use. The four DFI ports are on the south edge in channel order, ``dfi0_``
at the west end and ``dfi3_`` at the east end, each under its own partition. The issue notices of
the four channels are on the east edge, with the bank (``issueN_bank[2:0]``) and override flag
(``issueN_override``) of each, and the fault outputs, ``fault_frozen[3:0]`` among them, are on the
west edge. Positions count from the west end of a north or south edge and from the south end of an
east or west edge.

.. list-table:: Pins by edge (position along the edge from its west or south end, um) (generated table ``build/views/integration/pins.rst``)
   :header-rows: 1

   * - level
     - edge
     - pins
     - count
     - layers
     - from and to
   * - ``sched_channel``
     - outline
     - -
     - -
     - 821.76 x 1232.28 um
     - -
   * - ``sched_channel``
     - north
     - ``cfg*``
     - 122
     - Metal2, Metal4
     - 715.68 to 819.84
   * - ``sched_channel``
     - north
     - ``scan_out*``
     - 4
     - Metal2
     - 720.96 to 723.84
   * - ``sched_channel``
     - north
     - ``credit*``
     - 4
     - Metal2
     - 766.56 to 768.00
   * - ``sched_channel``
     - north
     - ``fault*``
     - 3
     - Metal2
     - 768.48 to 769.44
   * - ``sched_channel``
     - north
     - ``issue*``
     - 13
     - Metal2
     - 769.92 to 775.68
   * - ``sched_channel``
     - north
     - ``req*``
     - 32
     - Metal2
     - 776.16 to 791.04
   * - ``sched_channel``
     - north
     - ``scan_en``
     - 1
     - Metal2
     - 791.52 to 791.52
   * - ``sched_channel``
     - north
     - ``sched_clk``
     - 1
     - Metal2
     - 792.00 to 792.00
   * - ``sched_channel``
     - north
     - ``sched_rst_n``
     - 1
     - Metal2
     - 792.48 to 792.48
   * - ``sched_channel``
     - north
     - ``test_mode``
     - 1
     - Metal2
     - 792.96 to 792.96
   * - ``sched_channel``
     - north
     - ``scan_in*``
     - 4
     - Metal2
     - 817.92 to 819.36
   * - ``sched_channel``
     - south
     - ``dfi*``
     - 26
     - Metal2
     - 715.68 to 727.68
   * - ``sched_top``
     - outline
     - -
     - -
     - 3440.64 x 1500.66 um
     - -
   * - ``sched_top``
     - east
     - ``issue1``
     - 9
     - Metal3
     - 1296.54 to 1317.54
   * - ``sched_top``
     - east
     - ``issue3``
     - 9
     - Metal3
     - 1296.96 to 1313.76
   * - ``sched_top``
     - east
     - ``issue2_*``
     - 4
     - Metal3
     - 1297.80 to 1312.08
   * - ``sched_top``
     - east
     - ``issue2``
     - 9
     - Metal3
     - 1298.64 to 1317.12
   * - ``sched_top``
     - east
     - ``issue0_*``
     - 4
     - Metal3
     - 1299.06 to 1317.96
   * - ``sched_top``
     - east
     - ``issue1_*``
     - 4
     - Metal3
     - 1299.48 to 1310.82
   * - ``sched_top``
     - east
     - ``issue0``
     - 9
     - Metal3
     - 1299.90 to 1316.70
   * - ``sched_top``
     - east
     - ``issue3_*``
     - 4
     - Metal3
     - 1304.94 to 1312.50
   * - ``sched_top``
     - north
     - ``ahb*``
     - 86
     - Metal2
     - 1032.48 to 2400.48
   * - ``sched_top``
     - north
     - ``scan_out*``
     - 20
     - Metal2
     - 1032.96 to 2408.16
   * - ``sched_top``
     - north
     - ``scan_in*``
     - 20
     - Metal2
     - 1034.88 to 2407.68
   * - ``sched_top``
     - north
     - ``axi_ar*``
     - 44
     - Metal2
     - 1658.88 to 2397.60
   * - ``sched_top``
     - north
     - ``axi_aw*``
     - 44
     - Metal2
     - 1659.36 to 2394.72
   * - ``sched_top``
     - north
     - ``fab_clk``
     - 1
     - Metal2
     - 1666.56 to 1666.56
   * - ``sched_top``
     - north
     - ``sched_rst_n``
     - 1
     - Metal2
     - 1678.08 to 1678.08
   * - ``sched_top``
     - north
     - ``scan_clk``
     - 1
     - Metal2
     - 1683.84 to 1683.84
   * - ``sched_top``
     - north
     - ``sched_clk``
     - 1
     - Metal2
     - 1704.96 to 1704.96
   * - ``sched_top``
     - north
     - ``fab_rst_n``
     - 1
     - Metal2
     - 1724.64 to 1724.64
   * - ``sched_top``
     - north
     - ``test_mode``
     - 1
     - Metal2
     - 2389.44 to 2389.44
   * - ``sched_top``
     - north
     - ``scan_en``
     - 1
     - Metal2
     - 2391.84 to 2391.84
   * - ``sched_top``
     - south
     - ``dfi0_*``
     - 49
     - Metal2
     - 443.04 to 853.44
   * - ``sched_top``
     - south
     - ``dfi1_*``
     - 49
     - Metal2
     - 1294.56 to 1704.96
   * - ``sched_top``
     - south
     - ``dfi2_*``
     - 49
     - Metal2
     - 2146.08 to 2169.12
   * - ``sched_top``
     - south
     - ``dfi3_*``
     - 49
     - Metal2
     - 2997.60 to 3020.64
   * - ``sched_top``
     - west
     - ``fault*``
     - 12
     - Metal3
     - 1296.96 to 1301.58

Clocks
------

The top has three clock pins on the north edge. ``sched_clk`` and ``fab_clk`` run the functional
mode, and ``scan_clk`` replaces both through the clock muxes when ``test_mode`` is 1. Each
partition receives the muxed ``sched_clk`` on its ``sched_clk`` pin. The table gives the rising
clock arrival from the pin at every register and macro clock pin, from sign-off's parasitics,
with the driving cell of the committed constraints on the clock pin. The minimum is the earliest
early arrival, the maximum the latest late arrival, and the mean that of the midway arrivals. A
partition's registers are reached from the top through its timing view, as the pin arrival plus
the view's minimum and maximum clock tree path, so their mean is an estimate.

.. list-table:: Clock arrival from the clock pin, rising edge (ns) (generated table ``build/views/integration/clocks.rst``)
   :header-rows: 1

   * - level
     - pin (clock)
     - mode
     - corner
     - sinks
     - count
     - min
     - mean
     - max
   * - ``sched_channel``
     - ``sched_clk`` (sched_clk)
     - func
     - slow
     - SRAM clock pins
     - 4
     - 1.285
     - 1.547
     - 1.889
   * - ``sched_channel``
     - ``sched_clk`` (sched_clk)
     - func
     - slow
     - flops
     - 3253
     - 1.461
     - 1.737
     - 1.920
   * - ``sched_channel``
     - ``sched_clk`` (sched_clk)
     - func
     - typ
     - SRAM clock pins
     - 4
     - 0.804
     - 0.970
     - 1.186
   * - ``sched_channel``
     - ``sched_clk`` (sched_clk)
     - func
     - typ
     - flops
     - 3253
     - 0.922
     - 1.090
     - 1.203
   * - ``sched_channel``
     - ``sched_clk`` (sched_clk)
     - func
     - fast
     - SRAM clock pins
     - 4
     - 0.544
     - 0.658
     - 0.806
   * - ``sched_channel``
     - ``sched_clk`` (sched_clk)
     - func
     - fast
     - flops
     - 3253
     - 0.619
     - 0.736
     - 0.811
   * - ``sched_channel``
     - ``sched_clk`` (scan_clk)
     - shift
     - slow
     - SRAM clock pins
     - 4
     - 1.285
     - 1.547
     - 1.889
   * - ``sched_channel``
     - ``sched_clk`` (scan_clk)
     - shift
     - slow
     - flops
     - 3253
     - 1.461
     - 1.737
     - 1.920
   * - ``sched_channel``
     - ``sched_clk`` (scan_clk)
     - shift
     - typ
     - SRAM clock pins
     - 4
     - 0.804
     - 0.970
     - 1.186
   * - ``sched_channel``
     - ``sched_clk`` (scan_clk)
     - shift
     - typ
     - flops
     - 3253
     - 0.922
     - 1.090
     - 1.203
   * - ``sched_channel``
     - ``sched_clk`` (scan_clk)
     - shift
     - fast
     - SRAM clock pins
     - 4
     - 0.544
     - 0.658
     - 0.806
   * - ``sched_channel``
     - ``sched_clk`` (scan_clk)
     - shift
     - fast
     - flops
     - 3253
     - 0.619
     - 0.736
     - 0.811
   * - ``sched_top``
     - ``fab_clk`` (fab_clk)
     - func
     - slow
     - flops
     - 980
     - 3.468
     - 3.806
     - 4.136
   * - ``sched_top``
     - ``fab_clk`` (fab_clk)
     - func
     - typ
     - flops
     - 980
     - 2.162
     - 2.382
     - 2.568
   * - ``sched_top``
     - ``fab_clk`` (fab_clk)
     - func
     - fast
     - flops
     - 980
     - 1.437
     - 1.591
     - 1.709
   * - ``sched_top``
     - ``sched_clk`` (sched_clk)
     - func
     - slow
     - flops
     - 1155
     - 3.158
     - 3.659
     - 4.021
   * - ``sched_top``
     - ``sched_clk`` (sched_clk)
     - func
     - slow
     - partition clock pins
     - 4
     - 1.975
     - 2.204
     - 2.365
   * - ``sched_top``
     - ``sched_clk`` (sched_clk)
     - func
     - slow
     - partition registers by its view
     - 4
     - 3.039
     - 3.505
     - 3.905
   * - ``sched_top``
     - ``sched_clk`` (sched_clk)
     - func
     - typ
     - flops
     - 1155
     - 1.994
     - 2.285
     - 2.546
   * - ``sched_top``
     - ``sched_clk`` (sched_clk)
     - func
     - typ
     - partition clock pins
     - 4
     - 1.266
     - 1.381
     - 1.489
   * - ``sched_top``
     - ``sched_clk`` (sched_clk)
     - func
     - typ
     - partition registers by its view
     - 4
     - 1.965
     - 2.229
     - 2.486
   * - ``sched_top``
     - ``sched_clk`` (sched_clk)
     - func
     - fast
     - flops
     - 1155
     - 1.337
     - 1.524
     - 1.725
   * - ``sched_top``
     - ``sched_clk`` (sched_clk)
     - func
     - fast
     - partition clock pins
     - 4
     - 0.855
     - 0.912
     - 0.989
   * - ``sched_top``
     - ``sched_clk`` (sched_clk)
     - func
     - fast
     - partition registers by its view
     - 4
     - 1.338
     - 1.494
     - 1.669
   * - ``sched_top``
     - ``scan_clk`` (scan_clk)
     - shift
     - slow
     - flops
     - 2135
     - 3.363
     - 3.921
     - 4.313
   * - ``sched_top``
     - ``scan_clk`` (scan_clk)
     - shift
     - slow
     - partition clock pins
     - 4
     - 2.180
     - 2.419
     - 2.592
   * - ``sched_top``
     - ``scan_clk`` (scan_clk)
     - shift
     - slow
     - partition registers by its view
     - 4
     - 3.244
     - 3.721
     - 4.131
   * - ``sched_top``
     - ``scan_clk`` (scan_clk)
     - shift
     - typ
     - flops
     - 2135
     - 2.120
     - 2.446
     - 2.685
   * - ``sched_top``
     - ``scan_clk`` (scan_clk)
     - shift
     - typ
     - partition clock pins
     - 4
     - 1.392
     - 1.513
     - 1.627
   * - ``sched_top``
     - ``scan_clk`` (scan_clk)
     - shift
     - typ
     - partition registers by its view
     - 4
     - 2.091
     - 2.361
     - 2.625
   * - ``sched_top``
     - ``scan_clk`` (scan_clk)
     - shift
     - fast
     - flops
     - 2135
     - 1.427
     - 1.639
     - 1.825
   * - ``sched_top``
     - ``scan_clk`` (scan_clk)
     - shift
     - fast
     - partition clock pins
     - 4
     - 0.945
     - 1.007
     - 1.089
   * - ``sched_top``
     - ``scan_clk`` (scan_clk)
     - shift
     - fast
     - partition registers by its view
     - 4
     - 1.428
     - 1.589
     - 1.768

The specification limits the insertion to 4.6 ns from the block's clock pin to any register, so
that the chip can match the PHYs' trees. In this table the latest arrival is 4.021 ns for
``sched_clk``, at a top register, and 4.136 ns for ``fab_clk``, both at slow in ``func``.
``scan_clk`` reaches 4.313 ns in ``shift`` (``make check-skew-top-shift``), and flat timing of both
netlists gives 4.021 ns for ``sched_clk`` and 4.136 ns for ``fab_clk`` (``make
check-flat-timing``). The release 1.4 top has its own tree, built anew: its ``sched_clk``
registers arrive from 3.158 to 4.021 ns at slow and the partitions' clock pins from 1.975 to
2.365 ns. ``scan_clk`` reaches the ``fab_clk`` mux through its port buffer and the ``sched_clk``
mux through one more buffer, both ``buf_8``. With that buffer at ``buf_1``, as the shift round had
left it, the shift mode's skew among the top's registers was 0.772 ns and its insertion 4.883 ns
(runs/release12_layout.rst). The skew of ``sched_clk`` across the hierarchy, outside the
schedule, is 0.504 ns at slow, within the specification's 0.6 ns (``make check-flat-timing``).

The top's timing models give a rising ``sched_clk`` tree path of 3.005 to 3.692 ns at slow, 1.955
to 2.348 ns at typical and 1.356 to 1.603 ns at fast, where flat timing of both netlists on
sign-off's parasitics, without derating, gives 3.023 to 3.692, 1.963 to 2.348 and 1.361 to
1.603 ns. These figures are those of the release 1.4 run, and ``make check-timing-model`` holds
the models to flat timing within 0.025 ns. ``write_timing_model`` (OpenROAD 26Q2, OpenSTA 3.1.0)
picks a clock's earliest and latest sink by a latency that includes a hard block's own clock tree
path from its Liberty, but writes only the arrival at that block's clock pin, so the top's model
ended the tree at the partition's pin (2.042 to 2.236 ns at slow in release 1.1). After writing the model,
``flow/lib/handoff.tcl`` therefore removes the derating and rewrites the minimum and maximum clock
tree path of each clock port from ``report_clock_latency -include_internal_latency``. The models'
minimum and maximum remain up to 18 ps low at slow, because the partition's model gives its tree path as one figure
taken with an ideal edge on its clock pin. They leave out the clock pin's driving cell and the
derating, so the insertion should still be taken from this table.

Supplies and power grid
-----------------------

The block has one supply pair, ``VDD`` and ``VSS`` at 1.2 V. The partition's supply pins are
vertical TopMetal1 straps, and the top's are horizontal TopMetal2 straps across the whole core,
which join the partitions' straps through TopVia2. Inside the partition the grid is Metal1
rails, horizontal Metal5 straps and Metal5 straps over the SRAMs that cross their Metal4 supply
pins.

.. list-table:: Supply pins (generated table ``build/views/integration/supply.rst``)
   :header-rows: 1

   * - level
     - net
     - layer
     - direction
     - width (um)
     - shapes
     - pitch (um)
     - first at (um)
   * - ``sched_channel``
     - VSS
     - TopMetal1
     - vertical
     - 2.20
     - 11
     - 75.60
     - 14.90
   * - ``sched_channel``
     - VDD
     - TopMetal1
     - vertical
     - 2.20
     - 11
     - 75.60
     - 52.70
   * - ``sched_top``
     - VSS
     - TopMetal2
     - horizontal
     - 4.00
     - 40
     - 37.80
     - 9.78
   * - ``sched_top``
     - VDD
     - TopMetal2
     - horizontal
     - 4.00
     - 39
     - 37.80
     - 28.68

TopMetal2 is the kit's top metal, so the chip's grid meets the block only on TopMetal2. Each strap
ends 2.4 um inside the east and west die edges, and the chip continues each strap across that
margin to its own ring or trunk. The abstract obstructs TopMetal2 over the rest of the core, so no
chip strap may cross the block. The block's drop below was computed with every strap held at the
supply over its whole length, so the drop along the straps from the points where the chip feeds
them counts in the chip's share.

The specification limits the static drop to 3% on each rail, shared out between the levels
since their drops add. The sign-off limits are 2% for the partition and 1% for the top. The
table gives the drop of each level and what remains for the chip.

.. list-table:: Static IR drop by level and rail (% of the supply) (generated table ``build/views/integration/ir.rst``)
   :header-rows: 1

   * - level
     - rail
     - drop
     - limit
     - sign-off run
   * - ``sched_channel``
     - VSS
     - 1.129
     - 2
     - ``build/signoff/sched_channel_r14``
   * - ``sched_channel``
     - VDD
     - 0.969
     - 2
     - ``build/signoff/sched_channel_r14``
   * - ``sched_top``
     - VDD
     - 0.109
     - 1
     - ``build/signoff/sched_top_r14``
   * - ``sched_top``
     - VSS
     - 0.112
     - 1
     - ``build/signoff/sched_top_r14``
   * - chip
     - VDD
     - at most 1.921
     - 3 less the levels' drops
     - -
   * - chip
     - VSS
     - at most 1.760
     - 3 less the levels' drops
     - -

Resets
------

``sched_rst_n`` and ``fab_rst_n`` are active low. ``fab_rst_n`` is asserted asynchronously, and
``sched_rst_n`` is sampled on ``fab_clk`` and then on ``sched_clk`` (Pulsatilla-SCHED interface
specification, Resets). Both are released through the two-stage ``reset_sync`` of each domain. The minimum assertion is 4 cycles of the domain's
own clock with both clocks running (Pulsatilla-SCHED interface specification, Clocks, resets and
test). What a reset of one domain alone does, and the handshake that empties the ingress FIFOs
and the configuration copy, are given in the Pulsatilla-SCHED interface specification, Resets,
and the Pulsatilla-SCHED specification, Resets. After a ``sched_clk`` reset the scheduler takes
every bank as closed, so the chip's reset sequence must close the DRAM's open rows before
traffic resumes, as that section states. ``test_mode`` bypasses the reset synchronizers and must
be 0 in functional use.

Port budgets
------------

The port delays of the committed constraints count from the clock arrival at one register, the
one nearest the mean arrival of its clock, which sign-off chooses on the routed tree. The budgets
are the specification's. At the top every input is captured and every output launched by a
register of the top, and at the partition by ``channel_input``'s input registers and by the
checked register.

.. list-table::
   :header-rows: 1
   :widths: 14 24 14 48

   * - level
     - ports
     - input and output delay, max (ns)
     - registers behind them
   * - ``sched_top``
     - ``axi_ar*``, ``axi_aw*`` (north)
     - 4.0
     - the entry and push registers of ``u_ar_ingress`` and ``u_aw_ingress`` (``fab_clk``), and
       the ``axi_arready`` and ``axi_awready`` registers
   * - ``sched_top``
     - ``ahb_*`` (north)
     - 4.0
     - ``u_ahb_regs`` (``write_pending``, ``write_index``, the register file) and the
       ``ahb_hrdata`` registers (``fab_clk``)
   * - ``sched_top``
     - ``dfiN_*`` (south)
     - 3.2
     - the three lanes of the ``dfiN_*_p0``, ``phyupd_req`` and ``init_complete`` registers of
       ``u_dfi_retimeN`` (``sched_clk``), through the bitwise vote. The ``_p1`` outputs are
       constants except ``cke_p1`` and ``odt_p1``, which the ``_p0`` lanes' vote drives.
   * - ``sched_top``
     - ``issueN_*`` (east)
     - 3.6
     - the three lanes of the ``issueN_*`` registers of ``u_notice_retimeN`` (``sched_clk``),
       through the bitwise vote
   * - ``sched_top``
     - ``fault_*`` (west)
     - 3.9
     - the status registers of ``fault_collect`` (``sched_clk``)
   * - ``sched_top``
     - ``scan_*``, ``test_mode``, every port in ``shift``
     - 4.0 in ``func``, 10.0 in ``shift``
     - scan flops of both clocks and the partitions' scan pins
   * - ``sched_channel``
     - ``req_*``, ``cfg_*``
     - 3.5
     - ``channel_input``'s ``primary_*`` registers
   * - ``sched_channel``
     - ``dfi_init_complete``, ``dfi_phyupd_req``, ``dfi_*_p0``, ``dfi_phyupd_ack``
     - 2.5
     - ``primary_dfi_*`` registers, and the checked ``dfi_*`` registers
   * - ``sched_channel``
     - ``issue_*``
     - 4.5
     - the checked ``issue_*`` registers
   * - ``sched_channel``
     - ``credit_*``, ``fault_*``, ``scan_out*``
     - 3.5
     - the checked ``credit_*`` and ``fault_*`` registers, scan flops
   * - ``sched_channel``
     - ``sched_rst_n``, ``test_mode``, ``scan_en``, ``scan_in*``
     - 3.0, 14.0 in ``shift``
     - reset and scan pins of every flop

The minimum delays are 0 throughout. The full list of registers behind each port, found by
following each port's net through combinational cells, is ``build/views/integration/ports.rst``.
The reference registers and their arrivals, which the resolved constraints add to each budget,
were these in the run above.

.. list-table:: Reference registers of the port delays (clock arrival, ns) (generated table ``build/views/integration/references.rst``)
   :header-rows: 1

   * - level
     - mode
     - clock
     - corner
     - register clock pin
     - early
     - late
   * - ``sched_channel``
     - func
     - sched_clk
     - slow
     - ``u_delay.stage[43]$_DFF_P_/CLK``
     - 1.6501
     - 1.8237
   * - ``sched_channel``
     - func
     - sched_clk
     - typ
     - ``primary_cfg_t_rpa[3]$_DFF_PN0_/CLK``
     - 1.0355
     - 1.1445
   * - ``sched_channel``
     - func
     - sched_clk
     - fast
     - ``shadow_cfg_inject_we_n$_DFF_P_/CLK``
     - 0.6992
     - 0.7728
   * - ``sched_channel``
     - shift
     - scan_clk
     - slow
     - ``u_delay.stage[43]$_DFF_P_/CLK``
     - 1.6501
     - 1.8237
   * - ``sched_channel``
     - shift
     - scan_clk
     - typ
     - ``primary_cfg_t_rpa[3]$_DFF_PN0_/CLK``
     - 1.0355
     - 1.1445
   * - ``sched_channel``
     - shift
     - scan_clk
     - fast
     - ``shadow_cfg_inject_we_n$_DFF_P_/CLK``
     - 0.6992
     - 0.7728
   * - ``sched_top``
     - func
     - fab_clk
     - slow
     - ``timing1[22]$_DFFE_PN1P_/CLK``
     - 3.6097
     - 4.0031
   * - ``sched_top``
     - func
     - fab_clk
     - typ
     - ``u_ar_ingress.entry[226]$_DFF_P_/CLK``
     - 2.2598
     - 2.5046
   * - ``sched_top``
     - func
     - fab_clk
     - fast
     - ``u_aw_ingress.entry[50]$_DFF_P_/CLK``
     - 1.5101
     - 1.6719
   * - ``sched_top``
     - func
     - sched_clk
     - slow
     - ``u_sched_reset_sync.u_release.meta$_DFF_P_/CLK``
     - 3.4747
     - 3.8422
   * - ``sched_top``
     - func
     - sched_clk
     - typ
     - ``u_notice_retime0.g_lane[1].bank[0]$_SDFF_PN0_/CLK``
     - 2.1696
     - 2.4001
   * - ``sched_top``
     - func
     - sched_clk
     - fast
     - ``u_notice_retime1.g_lane[0].id[2]$_SDFF_PN0_/CLK``
     - 1.4470
     - 1.6004
   * - ``sched_top``
     - shift
     - scan_clk
     - slow
     - ``u_ar_ingress.entry[141]$_DFF_P_/CLK``
     - 3.7182
     - 4.1231
   * - ``sched_top``
     - shift
     - scan_clk
     - typ
     - ``u_notice_retime2.g_lane[0].bank[0]$_SDFF_PN0_/CLK``
     - 2.3231
     - 2.5698
   * - ``sched_top``
     - shift
     - scan_clk
     - fast
     - ``req_line[23]$_DFF_P_/CLK``
     - 1.5562
     - 1.7212

Constraints
-----------

The committed constraints (``constraints/LEVEL.MODE.sdc``) source the sign-off installation's
procedures to find the reference register of each clock. ``scripts/resolve_sdc.tcl`` reads the
routed database, sign-off's parasitics of one corner and the committed constraints, in that order,
as sign-off does. It then writes a copy in which each port delay is given from the clock's ideal
edge: an input delay is the budget plus the reference register's early (minimum) or late
(maximum) clock arrival, and an output delay is the budget less it. The copy is meant for
propagated clocks. A second session reads the copy in place of the committed file and compares
the worst setup and hold slack of every port. It fails on any difference over 0.001 ns, and in
the run above the largest difference over the twelve copies was 0.0001 ns. On the earlier
databases (partition of commit bdb3cd1, top of commit 8330a5e), a copy in which one input budget
was changed by 0.1 ns failed it on 32 ports. The copies differ by corner, since the tree's
arrival does.

The timing models are written from the committed functional constraints without their
``set_driving_cell`` and ``set_load`` commands, which ``write_timing_model`` would count into every
arc, and the top's model reads the partition's hand-off model of the same corner.

Antenna figures
---------------

``write_abstract_lef`` states no antenna figures, so ``flow/lib/lef_antennas.tcl`` adds them to
every signal pin of the abstract, in LEF 5.8 syntax. For the net that a pin drives or is driven
by inside the level, it adds up:

- ``ANTENNAGATEAREA``: the gate area of every cell or macro input on the net, from the
  ``ANTENNAGATEAREA`` of that pin in the kit's standard-cell LEF, the SRAM's LEF or the
  partition's abstract;
- ``ANTENNADIFFAREA``: the ``ANTENNADIFFAREA`` of every pin on the net, which the kit's LEFs give
  for outputs and for the ``sg13g2_antennanp`` diodes;
- ``ANTENNAPARTIALMETALAREA`` for each routing layer: the pin's own shapes, the routed wire
  segments of the net as drawn with their end extensions and without merging overlaps, the metal
  of its vias, and the partial metal area that a macro or partition states for its pin on the
  net.

The gate and diffusion areas are stated on the pin's lowest layer. The metal of the whole net
is counted on each layer, whether or not a lower layer joins it to the pin, so a ratio read from
these figures is never lower than the layout's. A partition pin on a net of the top counts with
the figures of the partition's abstract, so the top's figures include the gates inside the
partitions.

.. list-table:: Antenna figures of the abstracts in ``build/views`` (um2)
   :header-rows: 1

   * - abstract
     - signal pins
     - gate area
     - diffusion area
     - metal on one layer, largest
   * - ``sched_channel``
     - 212
     - 0.1092 to 2.9016 on 163 pins
     - 0.7086 to 4.0308 on 75 pins
     - 107.4 on Metal4 (``sched_clk``)
   * - ``sched_top``
     - 481
     - 0.1092 to 1.4508 on 155 pins
     - 0.2992 to 6.0462 on 383 pins
     - 259.7 on Metal5 (``fault_frozen[2]``)

The one partition input without a gate area is ``cfg_enable``, which is not read, and the top's
are the 18 inputs that nothing reads.

The top's flow reads the partition's figures from its abstract. ``apply_block_antennas`` in
``flow/sched_top/route.tcl`` gives them to the partition's master in the database before global
routing, where the database was made from an abstract without them, and stops the flow where the
database holds other figures. The global route of the release 1.4 top found 78 nets over the
kit's ratios before antenna repair and none after it (34 jumpers on 28 nets, then 62 diodes).
A global route on a copy of an earlier top's trimmed clock-tree database (``3_1_trim`` of the
flow of commit 8330a5e, with the abstract of the partition of commit bdb3cd1) found 88 nets over
the ratios before repair, four of them at partition pins (``u_channel0/scan_in[2]``,
``u_channel2/cfg_t_mrd[1]``, ``u_channel3/cfg_t_refi[3]`` and ``u_channel3/cfg_t_refi[9]``), and
none after it (53 and 1 diodes). With the flat gate area of 0.1092 um2 that the flow gave every
partition input before, the same stage found 103 nets before repair and none after.

Skew schedule and hold buffers
------------------------------

The partition's skew schedule has one entry, S3, which clocks port A of each SRAM early. Its
planned offset is -0.300 ns, and the flow builds it to -0.40 ns at the primary's SRAM and -0.37 ns
at the shadow's at the slow corner, because the early branch is a share of the tree's delay and
shrinks with it at fast (Pulsatilla-SCHED
specification, Clocks and skew schedule). ``scripts/skew_schedule.tcl`` measures each sink from
the mean arrival of the flops outside the schedule, on sign-off's parasitics, at the slow and the
fast corner. The top has no entries of its own.

.. list-table:: Skew schedule, planned and achieved offsets (generated table ``build/views/skew_schedule.rst``)
   :header-rows: 1

   * - level
     - entry
     - sinks
     - planned (ns)
     - reason
     - corner
     - sinks measured
     - achieved min / mean / max (ns)
     - largest difference (ns)
     - within 0.15 ns
   * - ``sched_channel``
     - S3
     - ``A_CLK`` of each SRAM
     - -0.300
     - Port A's address and write data come straight from registers and, at placement, missed the macro's hold check (0.95 ns at slow, 0.36 ns at fast) by up to 0.41 ns at slow and 0.16 ns at fast, with 4.5 ns of setup slack to spare. The early clock clears the fast corner, and hold buffers take the rest at slow.
     - slow
     - 2
     - -0.384 / -0.377 / -0.369
     - -0.084
     - yes
   * - ``sched_channel``
     - S3
     - ``A_CLK`` of each SRAM
     - -0.300
     - Port A's address and write data come straight from registers and, at placement, missed the macro's hold check (0.95 ns at slow, 0.36 ns at fast) by up to 0.41 ns at slow and 0.16 ns at fast, with 4.5 ns of setup slack to spare. The early clock clears the fast corner, and hold buffers take the rest at slow.
     - fast
     - 2
     - -0.164 / -0.161 / -0.159
     - +0.141
     - yes
   * - ``sched_top``
     - none
     - -
     - -
     - the level has no offsets of its own
     - -
     - -
     - -
     - -
     - -

S3 holds within the specification's 0.15 ns at both corners on sign-off's parasitics: -0.373 to
-0.393 ns at slow and -0.160 to -0.168 ns at fast. The own schedule check, which reads the flow's
extraction, gave -0.387 ns at the primary's SRAM and -0.370 ns at the shadow's at slow, and -0.171
and -0.162 ns at fast, and flat timing of both netlists -0.386 and -0.369 ns at slow in each copy.
With one target of -0.40 ns for both SRAMs, the shadow's came out 1 to 2 ps outside at slow,
which the shadow's own target mends. S1 and S2 of the
specification's schedule are left out for the reason in the next table.

.. list-table:: Entries of the specification left out of the schedule (generated table ``build/views/skew_schedule.rst``)
   :header-rows: 1

   * - entry
     - sinks
     - planned offset
     - reason
     - why it was left out
   * - S1
     - ``B_CLK`` of each copy's SRAM
     - late, up to 0.5 ns
     - the pick to read-address path
     - Port B's address, enables and read data need no offset: at placement their worst setup slack at slow was 1.0 ns into B_MEN (shadow) and 1.0 ns into the capture registers, so the plan's S1 (B_CLK late) and S2 (capture registers late) are left out.
   * - S2
     - read-data capture registers
     - late, up to 0.5 ns
     - the 5.3 ns slow-corner access follows S1 and must still meet setup
     - Port B's address, enables and read data need no offset: at placement their worst setup slack at slow was 1.0 ns into B_MEN (shadow) and 1.0 ns into the capture registers, so the plan's S1 (B_CLK late) and S2 (capture registers late) are left out.

``scripts/hold_buffers.tcl`` counts hold buffers by the rule of the hold-buffer check (a cell
named ``hold`` and a number, or a delay cell that drives no clock net) and follows each one's
output through combinational cells to the registers, macro pins and ports it reaches.
``scripts/handoff_tables.py`` puts each buffer into the first class of its level's list that one
of its endpoints falls in. At each level 5 buffers reach endpoints of more than one class.

.. list-table:: Hold buffers against the budget (generated table ``build/views/hold_buffers.rst``)
   :header-rows: 1

   * - level
     - hold buffers
     - area (um2)
     - standard-cell area (um2)
     - share
     - budget
     - within
   * - ``sched_channel``
     - 91
     - 1486.0
     - 402715.2
     - 0.37%
     - under 8%
     - yes
   * - ``sched_top``
     - 307
     - 5013.2
     - 261743.5
     - 1.92%
     - under 8%
     - yes

.. list-table:: Hold buffers by path class (generated table ``build/views/hold_buffers.rst``)
   :header-rows: 1

   * - level
     - class
     - buffers
     - area (um2)
     - share of the level's standard cells
     - an endpoint of the class
   * - ``sched_channel``
     - SRAM inputs
     - 39
     - 636.9
     - 0.16%
     - ``u_shadow.u_sram.u_macro/B_ADDR[1]``
   * - ``sched_channel``
     - delay line
     - 1
     - 16.3
     - 0.00%
     - ``shadow_cfg_t_refi[7]$_DFF_P_/SCD``
   * - ``sched_channel``
     - input registers
     - 45
     - 734.8
     - 0.18%
     - ``primary_cfg_t_refi[2]$_DFF_PN0_/D``
   * - ``sched_channel``
     - scan
     - 6
     - 98.0
     - 0.02%
     - ``u_primary.u_refresh.u_interval.remaining[4]$_DFF_PN0_/SCD``
   * - ``sched_channel``
     - others
     - 0
     - 0.0
     - 0.00%
     - -
   * - ``sched_top``
     - scan
     - 50
     - 816.5
     - 0.31%
     - ``u_dfi_retime0.g_lane[2].cas_n_p0$_SDFF_PP1_/SCD``
   * - ``sched_top``
     - DFI retiming
     - 102
     - 1665.6
     - 0.64%
     - ``u_dfi_retime0.g_lane[0].phyupd_req$_DFF_P_/D``
   * - ``sched_top``
     - notices
     - 0
     - 0.0
     - 0.00%
     - -
   * - ``sched_top``
     - crossings
     - 89
     - 1453.3
     - 0.56%
     - ``u_ar_ingress.entry[104]$_DFF_P_/D``
   * - ``sched_top``
     - router to partition
     - 0
     - 0.0
     - 0.00%
     - -
   * - ``sched_top``
     - configuration
     - 66
     - 1077.8
     - 0.41%
     - ``ahb_hrdata[10]$_DFF_PN0_/D``
   * - ``sched_top``
     - faults
     - 0
     - 0.0
     - 0.00%
     - -
   * - ``sched_top``
     - others
     - 0
     - 0.0
     - 0.00%
     - -

Both levels are inside the specification's 8%. In the partition most hold buffers sit in front
of ``channel_input``'s ``primary_*`` input registers (48), then on the SRAM inputs (38), with two
on scan inputs and one in the delay line. At the top most sit in front of the AHB registers and
the configuration copy (181), then the crossings into the ingress FIFOs (91), the ``dfi_retime``
lanes (67) and the scan links (41), and one in front of a router register that feeds the
partitions. None sit in front of the notices or the fault outputs. Hold repair sees the scan paths
because the flow frees the test controls while it repairs.

Routing blockages and reserved layers
-------------------------------------

Inside the partition, signals use Metal2 to Metal5 and Metal1 only in cells, and the grid uses
Metal5 and TopMetal1. At the top, signals use Metal2 to TopMetal1 and the grid TopMetal2. Each
abstract obstructs every layer up to its top layer over its core, apart from its pins.

.. list-table:: Obstructions of the abstracts (generated table ``build/views/integration/blockages.rst``)
   :header-rows: 1

   * - abstract
     - layers obstructed
     - rectangles
   * - ``sched_channel``
     - Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
     - 3943
   * - ``sched_top``
     - Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2
     - 20845
   * - ``sched_top`` (placement blockages of the database)
     - -
     - 5

The chip may route nothing over the block. The top's placement blockages keep the channels
between the partitions free of cells.

Not checked at the block
------------------------

- The SRAMs are black boxes in the partition's DRC and LVS, and the partitions are black boxes in
  the top's, where they were checked at their own level. The SRAM's layout is the kit's.
- Density was not checked, and no metal or active fill was inserted beyond the standard fill
  cells.
- The block has no seal ring and no pads.
- Signal integrity, electromigration and dynamic IR drop were not analysed.
- The static drop was computed with ideal supplies on the straps (see Supplies and power grid).
- Antennas are judged in each level's GDS by the kit's deck with a diode or driver counted only
  from the metal that joins it (``make check-antennas-channel check-antennas-top``), which the
  kit's deck as shipped does not do. At the block's own ports only the metal inside the block is
  judged, so the chip must protect the gates behind the block's inputs from the metal that it
  joins to them.
- The partition's clock tree in shift mode is not judged by the own skew checks.
- The SRAM's fast view is at -55 C, not at the block's -40 C.
