Integration notes
=================

Pulsatilla-SCHED is delivered as one hardened block, ``sched_top``, which holds four copies of
the hardened partition ``sched_channel``, each with two ``RM_IHPSG13_2P_256x32_c2_bm_bist``
SRAMs. The chip places it as a macro and joins its supply straps on TopMetal2. The ports and
registers are specified in the Pulsatilla-SCHED interface specification, and the floorplan and
clocking in the Pulsatilla-SCHED specification.

The figures below come from one ``make views`` run on the partition's database of the flow of
commit bdb3cd1, with its sign-off run of ``runs/partition_signoff.rst``, and on the top's
database of the flow of commit 8330a5e, with its sign-off run of ``runs/top_closure.rst``. Both
runs gave ``SIGNOFF PASS``. The tables marked as generated are written again by every
``make views`` into ``build/views`` and were copied here from that run.

Views
-----

``make views`` writes the views of both levels from their final routed databases
(``build/LEVEL/6_final.odb``) into ``build/views/LEVEL``. ``make signoff`` runs it after the
sign-off runs and the own checks, since the parasitics are sign-off's. A missing input or a
failed step stops the target, and each step logs to ``build/views/logs``. On the present
databases it took 4 min 32 s on 4 threads. ``VIEWS_OUT`` moves the output, ``CHANNEL_DIR``,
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
views-final``) by the same procedure, antenna figures included. Its timing models use the flow's
own extraction and those of ``build/views`` use sign-off's, so their pin capacitances differ by
the corner's RC scale.

Outline and pins
----------------

The top is 3440.64 x 1500.66 um and the partition 821.76 x 1232.28 um. Signal pins may use Metal2 or Metal4 on the
north and south edges and Metal3 or Metal5 on the east and west edges, and the table gives the
layers that they use. The four DFI ports are on
the south edge in channel order, ``dfi0_`` at the west end and ``dfi3_`` at the east end, each
under its own partition. Positions count from the west end of a north or south edge and from the
south end of an east or west edge.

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
     - 9
     - Metal2
     - 769.92 to 773.76
   * - ``sched_channel``
     - north
     - ``req*``
     - 32
     - Metal2
     - 774.24 to 789.12
   * - ``sched_channel``
     - north
     - ``scan_en``
     - 1
     - Metal2
     - 789.60 to 789.60
   * - ``sched_channel``
     - north
     - ``sched_clk``
     - 1
     - Metal2
     - 790.08 to 790.08
   * - ``sched_channel``
     - north
     - ``sched_rst_n``
     - 1
     - Metal2
     - 790.56 to 790.56
   * - ``sched_channel``
     - north
     - ``test_mode``
     - 1
     - Metal2
     - 791.04 to 791.04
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
     - 1296.54 to 1309.56
   * - ``sched_top``
     - east
     - ``issue3``
     - 9
     - Metal3
     - 1296.96 to 1310.82
   * - ``sched_top``
     - east
     - ``issue2``
     - 9
     - Metal3
     - 1297.38 to 1307.46
   * - ``sched_top``
     - east
     - ``issue0``
     - 9
     - Metal3
     - 1298.64 to 1311.24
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
     - ``fab_clk``
     - 1
     - Metal2
     - 1658.88 to 1658.88
   * - ``sched_top``
     - north
     - ``axi_aw*``
     - 44
     - Metal2
     - 1659.36 to 2394.72
   * - ``sched_top``
     - north
     - ``axi_ar*``
     - 44
     - Metal2
     - 1661.76 to 2397.60
   * - ``sched_top``
     - north
     - ``sched_clk``
     - 1
     - Metal2
     - 1664.64 to 1664.64
   * - ``sched_top``
     - north
     - ``sched_rst_n``
     - 1
     - Metal2
     - 1689.60 to 1689.60
   * - ``sched_top``
     - north
     - ``fab_rst_n``
     - 1
     - Metal2
     - 1698.24 to 1698.24
   * - ``sched_top``
     - north
     - ``scan_clk``
     - 1
     - Metal2
     - 1720.32 to 1720.32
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
     - 8
     - Metal3
     - 1296.96 to 1299.90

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
     - 1.276
     - 1.533
     - 1.807
   * - ``sched_channel``
     - ``sched_clk`` (sched_clk)
     - func
     - slow
     - flops
     - 3160
     - 1.464
     - 1.671
     - 1.834
   * - ``sched_channel``
     - ``sched_clk`` (sched_clk)
     - func
     - typ
     - SRAM clock pins
     - 4
     - 0.801
     - 0.964
     - 1.139
   * - ``sched_channel``
     - ``sched_clk`` (sched_clk)
     - func
     - typ
     - flops
     - 3160
     - 0.918
     - 1.050
     - 1.156
   * - ``sched_channel``
     - ``sched_clk`` (sched_clk)
     - func
     - fast
     - SRAM clock pins
     - 4
     - 0.539
     - 0.652
     - 0.774
   * - ``sched_channel``
     - ``sched_clk`` (sched_clk)
     - func
     - fast
     - flops
     - 3160
     - 0.620
     - 0.707
     - 0.775
   * - ``sched_channel``
     - ``sched_clk`` (scan_clk)
     - shift
     - slow
     - SRAM clock pins
     - 4
     - 1.276
     - 1.533
     - 1.807
   * - ``sched_channel``
     - ``sched_clk`` (scan_clk)
     - shift
     - slow
     - flops
     - 3160
     - 1.464
     - 1.671
     - 1.834
   * - ``sched_channel``
     - ``sched_clk`` (scan_clk)
     - shift
     - typ
     - SRAM clock pins
     - 4
     - 0.801
     - 0.964
     - 1.139
   * - ``sched_channel``
     - ``sched_clk`` (scan_clk)
     - shift
     - typ
     - flops
     - 3160
     - 0.918
     - 1.050
     - 1.156
   * - ``sched_channel``
     - ``sched_clk`` (scan_clk)
     - shift
     - fast
     - SRAM clock pins
     - 4
     - 0.539
     - 0.652
     - 0.774
   * - ``sched_channel``
     - ``sched_clk`` (scan_clk)
     - shift
     - fast
     - flops
     - 3160
     - 0.620
     - 0.707
     - 0.775
   * - ``sched_top``
     - ``fab_clk`` (fab_clk)
     - func
     - slow
     - flops
     - 968
     - 3.523
     - 3.800
     - 4.064
   * - ``sched_top``
     - ``fab_clk`` (fab_clk)
     - func
     - typ
     - flops
     - 968
     - 2.201
     - 2.375
     - 2.548
   * - ``sched_top``
     - ``fab_clk`` (fab_clk)
     - func
     - fast
     - flops
     - 968
     - 1.472
     - 1.589
     - 1.714
   * - ``sched_top``
     - ``sched_clk`` (sched_clk)
     - func
     - slow
     - flops
     - 786
     - 3.441
     - 3.696
     - 4.035
   * - ``sched_top``
     - ``sched_clk`` (sched_clk)
     - func
     - slow
     - partition clock pins
     - 4
     - 2.111
     - 2.309
     - 2.487
   * - ``sched_top``
     - ``sched_clk`` (sched_clk)
     - func
     - slow
     - partition registers by its view
     - 4
     - 3.178
     - 3.575
     - 3.953
   * - ``sched_top``
     - ``sched_clk`` (sched_clk)
     - func
     - typ
     - flops
     - 786
     - 2.137
     - 2.305
     - 2.530
   * - ``sched_top``
     - ``sched_clk`` (sched_clk)
     - func
     - typ
     - partition clock pins
     - 4
     - 1.355
     - 1.447
     - 1.541
   * - ``sched_top``
     - ``sched_clk`` (sched_clk)
     - func
     - typ
     - partition registers by its view
     - 4
     - 2.071
     - 2.292
     - 2.515
   * - ``sched_top``
     - ``sched_clk`` (sched_clk)
     - func
     - fast
     - flops
     - 786
     - 1.402
     - 1.531
     - 1.687
   * - ``sched_top``
     - ``sched_clk`` (sched_clk)
     - func
     - fast
     - partition clock pins
     - 4
     - 0.882
     - 0.957
     - 1.032
   * - ``sched_top``
     - ``sched_clk`` (sched_clk)
     - func
     - fast
     - partition registers by its view
     - 4
     - 1.400
     - 1.562
     - 1.723
   * - ``sched_top``
     - ``scan_clk`` (scan_clk)
     - shift
     - slow
     - flops
     - 1754
     - 3.520
     - 3.891
     - 4.255
   * - ``sched_top``
     - ``scan_clk`` (scan_clk)
     - shift
     - slow
     - partition clock pins
     - 4
     - 2.190
     - 2.392
     - 2.575
   * - ``sched_top``
     - ``scan_clk`` (scan_clk)
     - shift
     - slow
     - partition registers by its view
     - 4
     - 3.257
     - 3.658
     - 4.040
   * - ``sched_top``
     - ``scan_clk`` (scan_clk)
     - shift
     - typ
     - flops
     - 1754
     - 2.188
     - 2.425
     - 2.658
   * - ``sched_top``
     - ``scan_clk`` (scan_clk)
     - shift
     - typ
     - partition clock pins
     - 4
     - 1.406
     - 1.501
     - 1.597
   * - ``sched_top``
     - ``scan_clk`` (scan_clk)
     - shift
     - typ
     - partition registers by its view
     - 4
     - 2.122
     - 2.345
     - 2.571
   * - ``sched_top``
     - ``scan_clk`` (scan_clk)
     - shift
     - fast
     - flops
     - 1754
     - 1.445
     - 1.621
     - 1.786
   * - ``sched_top``
     - ``scan_clk`` (scan_clk)
     - shift
     - fast
     - partition clock pins
     - 4
     - 0.925
     - 1.003
     - 1.080
   * - ``sched_top``
     - ``scan_clk`` (scan_clk)
     - shift
     - fast
     - partition registers by its view
     - 4
     - 1.443
     - 1.607
     - 1.771

The specification limits the insertion to 4.6 ns from the block's clock pin to any register, so
that the chip can match the PHYs' trees. The latest arrival was 4.035 ns for ``sched_clk`` and
4.064 ns for ``fab_clk`` at slow in ``func``, and 4.255 ns for ``scan_clk`` in ``shift``. The
top's timing model gives a ``sched_clk`` tree path of 2.017 to 3.637 ns at slow and 0.870 to
0.925 ns at fast, below the arrivals in this table. Part of the difference is the driving cell,
which the model leaves out, and the cause of the rest was not found, so the insertion should be
taken from this table.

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
     - VDD
     - 0.862
     - 2
     - ``build/signoff/sched_channel-full2``
   * - ``sched_channel``
     - VSS
     - 0.873
     - 2
     - ``build/signoff/sched_channel-full2``
   * - ``sched_top``
     - VDD
     - 0.094
     - 1
     - ``build/signoff/top-rec3``
   * - ``sched_top``
     - VSS
     - 0.107
     - 1
     - ``build/signoff/top-rec3``
   * - chip
     - VDD
     - at most 2.044
     - 3 less the levels' drops
     - -
   * - chip
     - VSS
     - at most 2.020
     - 3 less the levels' drops
     - -

Resets
------

``sched_rst_n`` and ``fab_rst_n`` are active low, asserted asynchronously and released through
the two-stage ``reset_sync`` of each domain. The minimum assertion is 4 cycles of the domain's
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
     - the ``dfiN_*_p0`` and ``phyupd_req``, ``init_complete`` registers of ``u_dfi_retimeN``
       (``sched_clk``). The ``_p1`` outputs are constants except ``cke_p1`` and ``odt_p1``, which
       the ``_p0`` registers drive.
   * - ``sched_top``
     - ``issueN_*`` (east)
     - 3.6
     - the ``issueN_*`` registers of ``u_notice_retimeN`` (``sched_clk``)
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
     - ``u_primary.older[2]$_DFF_PN0_/CLK``
     - 1.5877
     - 1.7548
   * - ``sched_channel``
     - func
     - sched_clk
     - typ
     - ``u_shadow.g_bank[2].u_queue.u_slots.valid_stored[1]$_DFF_PN1_/CLK``
     - 0.9979
     - 1.1029
   * - ``sched_channel``
     - func
     - sched_clk
     - fast
     - ``u_shadow.capture_word[19]$_DFF_P_/CLK``
     - 0.6720
     - 0.7428
   * - ``sched_channel``
     - shift
     - scan_clk
     - slow
     - ``u_primary.older[2]$_DFF_PN0_/CLK``
     - 1.5877
     - 1.7548
   * - ``sched_channel``
     - shift
     - scan_clk
     - typ
     - ``u_shadow.g_bank[2].u_queue.u_slots.valid_stored[1]$_DFF_PN1_/CLK``
     - 0.9979
     - 1.1029
   * - ``sched_channel``
     - shift
     - scan_clk
     - fast
     - ``u_shadow.capture_word[19]$_DFF_P_/CLK``
     - 0.6720
     - 0.7428
   * - ``sched_top``
     - func
     - fab_clk
     - slow
     - ``u_config_sync.snapshot[121]$_DFF_P_/CLK``
     - 3.6091
     - 3.9910
   * - ``sched_top``
     - func
     - fab_clk
     - typ
     - ``u_config_sync.snapshot[96]$_DFF_P_/CLK``
     - 2.2548
     - 2.4944
   * - ``sched_top``
     - func
     - fab_clk
     - fast
     - ``u_config_sync.snapshot[77]$_DFF_P_/CLK``
     - 1.5089
     - 1.6690
   * - ``sched_top``
     - func
     - sched_clk
     - slow
     - ``u_router.credit_count[134]$_DFFE_PN0P_/CLK``
     - 3.5106
     - 3.8818
   * - ``sched_top``
     - func
     - sched_clk
     - typ
     - ``u_router.credit_count[93]$_DFFE_PN0P_/CLK``
     - 2.1881
     - 2.4210
   * - ``sched_top``
     - func
     - sched_clk
     - fast
     - ``dfi3_address_p0[1]$_DFF_PN0_/CLK``
     - 1.4524
     - 1.6067
   * - ``sched_top``
     - shift
     - scan_clk
     - slow
     - ``u_aw_ingress.entry[100]$_DFF_P_/CLK``
     - 3.6957
     - 4.0867
   * - ``sched_top``
     - shift
     - scan_clk
     - typ
     - ``u_aw_ingress.entry[102]$_DFF_P_/CLK``
     - 2.3025
     - 2.5471
   * - ``sched_top``
     - shift
     - scan_clk
     - fast
     - ``u_ar_ingress.entry[76]$_DFF_P_/CLK``
     - 1.5397
     - 1.7029

Constraints
-----------

The committed constraints (``constraints/LEVEL.MODE.sdc``) source the sign-off installation's
procedures to find the reference register of each clock. ``scripts/resolve_sdc.tcl`` reads the
routed database, sign-off's parasitics of one corner and the committed constraints, in that order,
as sign-off does. It then writes a copy in which each port delay is given from the clock's ideal
edge: an input delay is the budget plus the reference register's early (minimum) or late
(maximum) clock arrival, and an output delay is the budget less it. The copy is meant for
propagated clocks. A second session reads the copy in place of the committed file and compares
the worst setup and hold slack of every port. It fails on any difference over 0.001 ns, and on
the run above the largest was 0.0001 ns in all twelve copies. A copy in which one input budget
was changed by 0.1 ns failed it on 32 ports. The copies differ by corner, since the tree's
arrival does.

The timing models are written from the committed functional constraints without their
``set_driving_cell`` commands, which ``write_timing_model`` would count into every arc.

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

.. list-table:: Antenna figures of the abstracts in the run above (um2)
   :header-rows: 1

   * - abstract
     - signal pins
     - gate area
     - diffusion area
     - metal on one layer, largest
   * - ``sched_channel``
     - 208
     - 0.1092 to 2.9016 on 163 pins
     - 0.7086 to 4.0308 on 94 pins
     - 102.2 on Metal4 (``sched_clk``)
   * - ``sched_top``
     - 461
     - 0.1092 to 1.4508 on 155 pins
     - 0.2992 to 6.0462 on 363 pins
     - 244.6 on Metal5

The one partition input without a gate area is ``cfg_enable``, which is not read, and the top's
are the 18 inputs that nothing reads.

The top's flow reads the partition's figures from its abstract. ``apply_block_antennas`` in
``flow/sched_top/route.tcl`` gives them to the partition's master in the database before global
routing, where the database was made from an abstract without them, and stops the flow where the
database holds other figures. A global route of the top on a copy of its trimmed clock-tree
database (``3_1_trim`` of the flow of commit 8330a5e, with the partition abstract of the run
above) found 88 nets over the kit's
ratios before antenna repair, four of them at partition pins (``u_channel0/scan_in[2]``,
``u_channel2/cfg_t_mrd[1]``, ``u_channel3/cfg_t_refi[3]`` and ``u_channel3/cfg_t_refi[9]``), and
none after it (53 and 1 diodes). With the flat gate area of 0.1092 um2 that the flow gave every
partition input before, the same stage found 103 nets before repair and none after.

Skew schedule and hold buffers
------------------------------

The partition's skew schedule has one entry, S3, which clocks port A of each SRAM early. The flow
sets and judges it at the slow corner. ``scripts/skew_schedule.tcl`` measures each sink from the
mean arrival of the flops outside the schedule, on sign-off's parasitics, at the slow and the fast
corner. The top has no entries of its own.

.. list-table:: Skew schedule in the run above (generated table ``build/views/skew_schedule.rst``)
   :header-rows: 1

   * - entry
     - sinks
     - planned (ns)
     - corner
     - achieved min / mean / max (ns)
     - largest difference (ns)
   * - S3
     - ``A_CLK`` of each SRAM, 2 sinks
     - -0.300
     - slow
     - -0.328 / -0.325 / -0.321
     - -0.028
   * - S3
     - ``A_CLK`` of each SRAM, 2 sinks
     - -0.300
     - fast
     - -0.140 / -0.140 / -0.139
     - +0.161

At the fast corner the offset is 0.161 ns short of the planned value, over the specification's
0.15 ns, because the early branch is a share of the tree's delay and shrinks with it. The
schedule is defined and checked at the slow corner only, where it is met. S1 (``B_CLK`` late) and
S2 (the read-data capture registers late) of the specification's schedule are left out, since
port B's paths had 1.0 ns of setup slack at placement without them.

``scripts/hold_buffers.tcl`` counts hold buffers by the rule of the hold-buffer check (a cell
named ``hold`` and a number, or a delay cell that drives no clock net) and follows each one's
output through combinational cells to the registers, macro pins and ports it reaches.
``scripts/handoff_tables.py`` puts each buffer into the first class of its level's list that one
of its endpoints falls in.

.. list-table:: Hold buffers in the run above (generated table ``build/views/hold_buffers.rst``)
   :header-rows: 1

   * - level
     - class
     - buffers
     - area (um2)
     - share of the level's standard cells
   * - ``sched_channel``
     - SRAM inputs
     - 45
     - 734.8
     - 0.19%
   * - ``sched_channel``
     - input registers
     - 25
     - 408.2
     - 0.11%
   * - ``sched_channel``
     - scan
     - 4
     - 65.3
     - 0.02%
   * - ``sched_top``
     - scan
     - 525
     - 8573.0
     - 4.06%
   * - ``sched_top``
     - DFI retiming
     - 133
     - 2171.8
     - 1.03%
   * - ``sched_top``
     - notices
     - 1
     - 16.3
     - 0.01%
   * - ``sched_top``
     - crossings
     - 92
     - 1502.3
     - 0.71%
   * - ``sched_top``
     - configuration
     - 70
     - 1143.1
     - 0.54%
   * - ``sched_channel``
     - all
     - 74
     - 1208.4
     - 0.31% (budget under 8%)
   * - ``sched_top``
     - all
     - 821
     - 13406.6
     - 6.35% (budget under 8%)

Both levels are inside the specification's 8%. Most of the top's hold buffers sit on scan paths
into the scan inputs of the ingress FIFO entries, which hold repair sees because the flow frees
the test controls while it repairs. The functional ones sit in front of the ``dfi_retime`` and FIFO registers and the
configuration copy, and none in front of the partitions' request pins.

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
     - 3856
   * - ``sched_top``
     - Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2
     - 19641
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
- The antenna check is the kit's deck, which passes both levels. It takes any diffusion on a net
  as protection, a driver that only a higher metal joins included.
- The skew schedule at the fast corner (see above) and the partition in shift mode are not
  judged.
- The SRAM's fast view is at -55 C, not at the block's -40 C.
