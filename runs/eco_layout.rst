Release 1.1: the layout ECO on the released top
===============================================

The ECO starts from the final database of the released top (``build/sched_top/6_final.odb``), which
``make signoff`` rebuilds byte for byte, and from the synthesized netlist of the patched RTL
(``build/sched_top_eco/synth.v``, 8,564 cells against 5,871 in release 1.0, 2,131 flops against
1,770). ``scripts/eco_graft.py`` compares the two netlists endpoint by endpoint (every register
input, output port and partition input) by the signatures of 256 random vectors on their cones, so
only the cones whose function changed are copied. All runs below were made in the working build
at four threads, each on the scripts of the commit that the runs table names for it.

Graft
-----

::

   graft: 157 registers renamed, 320 endpoints changed, 1083 added, 0 removed
   graft: 2773 cells added (46316.2 um2), 361 new flops, 407 cells removed

The 157 renamed registers are the 156 released retiming registers, which become lane 0 of their
voted register in the same cell and place, and ``u_ar_ingress.read_addr[3]``, which the ECO's
synthesis maps through another internal cell type (``$_SDFF_PP0_`` for ``$_SDFFE_PP0P_``). On the
first try that register went unmatched, the graft took it as removed, and 40 endpoints of the AR
ingress FIFO counted as changed, which copied its read multiplexer again and removed the released
one (3,662 cells added, 820 removed). Registers now match on their base name where the suffix
alone differs, and the ingress FIFO is untouched. The 407 removed cells are the released
next-state logic of the notice registers, the inverters of the reset-to-one retiming registers and
the hold and repair buffers in front of the released retiming registers, whose outputs the new
cones replace.

Placement
---------

The first placement put each new cell at the mean of its neighbours' pins. The three freeze copies
of each ``dfi_retime`` then landed in the north strip beside ``config_fault``, 1.3 mm from the 26
lane multiplexers that they feed, because the net of ``config_fault`` gave them more neighbours
than their own outputs, which pass through one buffer. The same run showed a new flop linked into a
scan chain between the two stages of a synchronizer (``u_ar_ingress.u_write_run_sync``), which the
crossings check does not accept, so a flop whose scan input comes from a synchronizer's first stage
is no longer a scan host.

Each new cell now takes the region of the endpoint whose cone it belongs to. The second and third
tries showed why each region is bounded in x as well as by strip:

- with only the strips fixed, ``config_fault`` stood at x = 2,057 um, the mean of its loads, 0.7 to
  1.2 mm east of the copied registers, and the parity trees between them ran single-drive gates
  into 0.08 to 0.19 pF of wire. On the routed layout the path from ``cfg_ctrl[2]`` to
  ``config_fault`` arrived at 17.46 ns against 9.93 ns (-7.52 ns), and after the repair round it
  still missed by 4.36 ns. The check now stays between the first and third quartiles of the copied
  registers' x (about 850 to 1,400 um);
- the lanes 1 and 2 of each ``notice_retime`` then spread along 3 mm of the north strip, between
  the partition's notice pins and the east edge, and their compare missed by 4.31 ns after repair.
  The cells of each retiming unit now stay within the span of its released registers, which are its
  lane 0, with 20 um to spare.

Placement-level timing did not show either miss: with the placement estimate (one layer's RC, 0.086
fF/um on Metal5 where the routed top reads 0.206) both layouts came to -0.108 ns after slew repair,
and a judgement on global-route parasitics stopped in ``repair_design`` (RSZ-0074). Each try was
therefore judged on its first route.

Each new flop takes its clock from a leaf of its host's tree with room under the kit's fanout
limit of 8, or from a new leaf buffer of the same cell under the same parent, so that it sits as
deep in the tree as its host. The south trees needed a new branch buffer beside each
``clkbuf_0`` of ``sched_clock_south_N``.

Routing
-------

The first route of the grafted database used ``global_route -start_incremental`` and
``-end_incremental`` around the wire removal, as in a metal-only ECO. It reported no error, but
2,772 of the new multi-pin nets came out with no wire at all: incremental global routing works only
on changes made after it starts, and the graft and the placement had made theirs in earlier
sessions, so the new nets had no guides and the detailed router left them alone. Joining each
touched net's pins again after the start did not change that. Global routing now runs whole in
the ECO's first route, which gives every net guides, while the detailed router keeps the wires of
the untouched nets and routes only the nets without wires. Guides rose from 93,581 to 134,230.

The route after the repair round then stopped twice. Whole global routing counts none of the
wires that the detailed router keeps, and on the repaired layout it ended with overflow
(GRT-0116). With the overflow allowed, the detailed router stopped on wires of the first ECO route
that it could not read back (DRT-1010, a diagonal segment from a pin at the die's or a partition's
edge, on nets such as ``dfi0_bank_p0[0]``, ``issue0_id[3]`` and ``cfg_finj_bit[1]``), which is the
fault that made the released top's last round route afresh. The route after the repair therefore
takes every signal wire away and routes the layout afresh, with no overflow allowed; only the
first ECO route keeps the released wires.

Repair
------

Two tries of the repair round stopped early. With every released cell held by ``set_dont_touch``,
``repair_design`` could not buffer a net whose load pins belonged to released cells (RSZ-3006 on
``req_row[7]$_DFF_P_/D``), and ``remove_fillers`` could not delete the held fill cells (ODB-0362).
The round now holds no cell. It removes, clones and swaps no released cell (``-skip_buffer_removal
-skip_gate_cloning -skip_pin_swap``), and a released cell that it resizes takes its own cell again,
with a new buffer of the chosen drive behind it (44 to 50 cells in the tries), so that every released
cell stays locked through legalization. With the test controls free through the setup repair as
well, ``repair_timing`` found 2,764 endpoints under the 0.3 ns margin, through scan paths that the
functional mode never times, so the case analysis is restored before the setup repair.

The rerouted repair round then stopped once more, on its global route: overflow of one track on
five global-route cells of Metal3 and Metal5, at the east ends of the south strip beside the
channels (``reports/7_4_repair.congestion.rpt``), which the detailed router refuses (DRT-0352,
"Input route guides are congested"). The same placement before repair routes globally with no
overflow, so the repair's buffers tip it. The ECO's routes now keep 0.45 of Metal3 and 0.1 of
Metal5 back, against 0.5 and 0.15 in the released top's flow, and the global route of the repaired
layout then ended with no overflow and the detailed route with no violation.

Where it stands
---------------

The best database so far is that of the flow of commit e31b44a in the working build (the route
step of 3a85901, the repair step of e31b44a), with its own final extraction
(``flow/sched_top/final.tcl``, the released top's final stage):

::

   group         check  corner       wns       tns  failing endpoints
   sched_clk     setup  slow      -9.545   -57.554       22      2998
   sched_clk     hold   slow      -0.855    -4.089        6      2998
   sched_clk     setup  fast       0.026     0.000        0      2998
   sched_clk     hold   fast      -0.602    -3.311        6      2998
   asynchronous  setup  slow      -0.693   -18.585       48      1176
   slow sched_clk: 1155 top registers, mean 3.833 ns, 3.721 to 5.047 ns, skew 1.327 ns
   hold buffers 289, 4719.3 um2 of 256300.3 um2 standard-cell area (1.84%, limit 8%)

Two causes are read from the paths; the skew is not yet traced.

- Under ``u_channel2`` some two-pin nets of the south strip take about 4.1 mm of wire for pins
  130 to 150 um apart, in the first ECO route and again in the route after the repair. The worst
  setup path runs through one of them: the voter of ``dfi2_address_p0[8]`` (an ``a21oi_1``) drives
  0.881 pF, with a slew of 11.3 ns, and arrives at the port at 17.29 ns against 7.75 ns. The global
  route reports no overflow there, so the detailed router's detour is not explained yet.
- The new lanes' resets come from the released reset nets, which the repair's fanout rule strings
  through up to a dozen ``sg13g2_buf_1`` in series (``fanout5420`` to ``fanout5340``), so the
  recovery check of ``u_dfi_retime3.g_lane[2].address_p0[10]`` arrives at 10.97 ns and misses by
  0.69 ns.

Before the repair, the routed graft of the same flow stood at -10.029 ns (19 endpoints) at slow
and -0.335 ns of hold. The fixes that remain are a reset and enable tree of their own for the new
flops instead of the released nets, a placement of the south strip's new cells that leaves the
tracks under ``u_channel2`` free, and a repair round after the final route. None of them has run.

The layout picture of the database of 116f542 stood in the repository until the release
database of 4fabecf replaced it (``runs/sched_top_eco_final.png``, see the last section).

Sign-off of the working database
--------------------------------

``signoff run`` of ``signoff/sched_top_eco.toml``, with the files pointed at this database
(``build/eco_try5/signoff``), ended ``SIGNOFF FAIL sched_top_eco: 22 passed``. It passed DRC (61
min), goals, lock, size, design, placement, grid, antenna, parasitics,
crossings, corners, constrained, exceptions, sdc, frozen (``cells_moved`` 0, the 564 listed
exceptions and nothing else), macros, bench, coverage, routing, power, IR drop and mutants, and
failed slack, electrical and clocks (the misses above) and structure, equiv, rtl and gatesim::

   fail loop: 5 combinational loops not listed under [[allow]] what = "loop": (eco_size_42), ...
   fail drivers: 5 nets with drivers that can fight ...: ahb_hrdata[11], ahb_hrdata[13], ahb_hrdata[17], ahb_hrdata[18], dfi2_address_p0[4]

The five ports are those whose released output buffer the repair had resized: the kept-size buffer
took the port onto a new net, the inner net kept the port's name, and the written netlist joined
the two. The buffer now drives the released cell's own net, which keeps its name, loads and port
(commit 116f542, checked on one port in a scratch session; the flow has not run again since). LVS
and levels had no sign-off of the partition beside them in the working build, which ``make
signoff`` runs first, and record found no row for ``sched_top_eco`` in runs/signoff.csv.

With the fix, the flow of commit 116f542 ran once more in the working build (graft to final,
``build/eco_try6``). Its own final extraction gave::

   sched_clk     setup  slow      -2.038    -4.657        5      2998
   sched_clk     hold   slow       0.236     0.000        0      2998
   sched_clk     hold   fast       0.057     0.000        0      2998
   asynchronous  setup  slow      -0.921   -29.613       62      1176
   slow sched_clk: 1155 top registers, mean 3.774 ns, 3.695 to 3.861 ns, skew 0.166 ns
   hold buffers 289, 4719.3 um2 of 256059.0 um2 standard-cell area (1.84%, limit 8%)

and ``signoff run --only structure,equiv,rtl,slack,clocks,electrical,frozen`` on it passed
structure, equiv, rtl, clocks and frozen. Slack (setup -2.04 ns into ``u_dfi_retime2.copies_differ``,
-1.28 ns at ``dfi2_address_p0[5]``, recovery -0.92 ns) and electrical (17 slew and 9 capacitance
pins, worst 702 fF at the port buffer of ``dfi2_address_p0[5]``) still fail, all in the south strip
under ``u_channel2`` and on the lanes' resets. Gatesim, DRC, LVS and the other checks did not run on
this database.

Spread south strips and trees of their own (flow of f1e193d)
------------------------------------------------------------

Two causes of the misses above were found by reading the layout of ``build/eco_try6``:

- The detour. The wire of ``dfi2_address_p0[5]`` (4,221 um for pins 278 um apart) runs from the
  south strip up the channel between ``u_channel1`` and ``u_channel2``, across the north strip
  and down the channel east of ``u_channel2``. A global route of that placement with no
  congestion iterations (a scratch session, every signal wire removed) showed 156 tracks of
  horizontal overflow in the south strips, 89 of them at x = 2,200 to 2,400 um under
  ``u_channel2``, and none in the released top's. There the DFI unit's new cells sat at up to 75%
  of the strip's rows beside the partition's ``dfi_`` pins, and 228 nets crossed the cut at
  x = 2,380 um against about 176 horizontal tracks; the cells of ``u_dfi_retime1`` that found no
  room under their own partition were legalized into the next one's strip. The router's
  iterations removed the overflow by sending nets round the partition.
- The recovery miss. The new flops were hung on their hosts' reset nets, the released tree's last
  buffers, whose fanout of 8 was full; the repair then strung single-drive buffers from them.

The graft now spreads each DFI unit's cells at 35% of the strip's rows, in the order in x of their
places at the means of their neighbours and evenly over the rows within each 8 um column, and
gives the new flops reset and scan-enable trees of their own (leaf buffers for up to eight flops
of one strip, branch buffers for up to eight leaves, fed from the highest buffered net of the
released tree with room). The graft of f1e193d adds 2,884 cells (48,221 um2), 361 new flops, and
removes 407. At global route of the placed graft, before repair (scratch sessions on the
databases of ``build/eco_try6`` and ``build/eco_try7``)::

                                    eco_try6 (116f542)   eco_try7 (f1e193d)
   south-strip overflow, no iterations      156                  0
   nets across x = 2,380 um                 228                102
   recovery, slow                       -0.276 ns           +1.513 ns
   slew and capacitance misses              188                 32
   overflow after 50 iterations               0                  0

The flow of f1e193d then ran route, repair and final (``build/eco_try7``, route 12 min, repair
12 min). Its own final extraction gave::

   sched_clk     setup  slow      -2.576    -4.820        6      2998
   sched_clk     hold   fast       0.044     0.000        0      2998
   fab_clk       hold   fast       0.046     0.000        0      1979
   asynchronous  setup  slow       1.504     0.000        0      1176
   slow sched_clk: 1155 top registers, mean 3.828 ns, 3.691 to 3.919 ns, skew 0.228 ns
   hold buffers 289, 4719.3 um2 of 256688.6 um2 standard-cell area (1.84%, limit 8%)

Recovery is met and the south strip's setup misses are gone. The six setup misses all start at
``config_fault`` and end at the status synchronizers of ``u_ahb_regs``: the repair had buffered
their nets with single-drive buffers on estimated wires, which met setup, and on the route afresh
that follows the repair the wires between the strips came out up to 40% longer than their boxes
(``net5337``, 741 um for a box of 520 um). A second repair round on the extraction of the fresh
route, followed by one more route afresh, was added to the flow's repair step.

Two repair rounds (flow of 98ef649)
-----------------------------------

A second repair round ran first in the same session as the first, after its fresh route
(``build/eco_try8``, stopped). Extracted there, the first round's layout read -4.61 ns of setup at
slow, 42 endpoints and 350 slew misses, while the same layout read -2.58 ns from its saved
database in the next session (``build/eco_try9``), as final and sign-off read it. So the second
round is a step of its own (``repair2``, database ``7_5_repair``), started from the first round's
saved database. Started so (``build/eco_try9``, from the first round of ``build/eco_try7``), it
resized 98 cells and added 24 buffers for 112 slew misses, and resized 3 cells for the two setup
misses left, then routed afresh (9 min). Its own final extraction::

   sched_clk     setup  slow       0.204     0.000        0      2998
   sched_clk     hold   fast      -0.002    -0.002        1      2998
   fab_clk       hold   fast       0.066     0.000        0      1979
   asynchronous  setup  slow       1.411     0.000        0      1176
   slow sched_clk: 1155 top registers, mean 3.880 ns, 3.683 to 4.036 ns, skew 0.352 ns
   hold buffers 289, 4719.3 um2 of 257403.5 um2 standard-cell area (1.83%, limit 8%)

``signoff run --only structure,equiv,rtl,slack,clocks,electrical,frozen`` on it passed structure,
equiv, rtl, clocks and frozen, and found setup met (+0.112 ns), hold missed by 2.5 ps on one
released scan link (``u_router.credit_count[170]`` to ``[168]``, whose capture clock arrives
0.26 ns after its launch) and one repair buffer (``wire5509``) driving 316 fF against 300. Both
come from the route afresh after the round, which was repaired on the wires before it: it moved
the partitions' clock pins about 70 ps earlier at slow against the top's registers (skew from
0.228 to 0.352 ns, the limit being 0.6 ns), and lengthened some nets again.

Later rounds that keep the wires
--------------------------------

Routed afresh, each round moves the clock tree's wires, and with them the arrivals that the round
repaired against. The later rounds therefore keep what the round before routed, except on the
nets that they change or whose cells they move, and on every net with a pin at the die's or a
partition's edge, whose wires the router cannot read back (DRT-1010 above); the global route
still runs whole.

- Kept in the session that had extracted them (``build/eco_try10``, stopped), the wires gave the
  detailed router 156,265 violations to start with (57,835 shorts on Metal3, 30,994 minimum areas
  on Metal2), and 145,687 after its first pass: extraction drops the router's patches from the
  wires that it reads. The later rounds' extraction now runs in a session of its own (steps
  ``extract2`` and ``extract3``), and the round reads its parasitics from there.
- With the extraction apart (``build/eco_try11``, first try), the router ended with 147 nets
  broken (DRT-0206): the round's legalization had moved new cells whose nets kept their wires. A
  net is now touched when a cell on it moved or changed size as well.

The second round of ``build/eco_try11`` (from the first round of ``build/eco_try7``) then rerouted
1,663 nets and ended with no violation and no antenna miss (7 min). Its own final extraction::

   sched_clk     setup  slow      -0.150    -0.150        1      2998
   sched_clk     hold   fast       0.046     0.000        0      2998
   fab_clk       hold   fast       0.050     0.000        0      1979
   asynchronous  setup  slow       1.280     0.000        0      1176
   slow sched_clk: 1155 top registers, mean 3.758 ns, 3.619 to 3.907 ns, skew 0.287 ns
   hold buffers 289, 4719.3 um2 of 257430.7 um2 standard-cell area (1.83%, limit 8%)

``signoff run --only structure,equiv,rtl,slack,clocks,electrical,frozen`` on it passed structure,
equiv, rtl, clocks, frozen and every electrical limit, and missed one output budget:
``issue0_flush`` by 0.130 ns (-0.150 ns in the flow), which the round had repaired to +0.316 ns
before its reroute of the port nets. A third round of the same kind (``repair3``) repairs on the
second round's route.

The third round (flow of 4fabecf)
---------------------------------

``repair3`` on the second round's database of ``build/eco_try11`` (``build/eco_try12``): on the
second round's route it found the ``issue0_flush`` budget missed by 0.150 ns, resized 32 cells
and added 11 buffers for slew, after which setup and hold met their repair margins, and it
rerouted 1,377 nets (the changed ones and those at an edge) with no violation left (9 min). Its
own final extraction::

   sched_clk     setup  slow       0.270     0.000        0      2998
   sched_clk     hold   slow       0.213     0.000        0      2998
   sched_clk     hold   fast       0.045     0.000        0      2998
   fab_clk       setup  slow       0.401     0.000        0      1979
   fab_clk       hold   fast       0.047     0.000        0      1979
   asynchronous  setup  slow       1.455     0.000        0      1176
   slow sched_clk: 1155 top registers, mean 3.772 ns, 3.598 to 3.883 ns, skew 0.286 ns
   hold buffers 289, 4719.3 um2 of 257786.3 um2 standard-cell area (1.83%, limit 8%)

``signoff run --only structure,equiv,rtl,slack,clocks,electrical,frozen`` on it passed every one of
those checks (setup +0.270 ns, hold +0.045 ns), bar the rows of signoff/pending that named the
misses now gone. ``--only gatesim`` on the second round's database passed its 24 items, likewise.
The rows were removed, and ``make signoff`` of commit 4fabecf started in a fresh clone. The
machine stopped that run during the ECO top's sign-off; started again from an empty ``build/``, it
ran to its end and passed (runs/release11.rst).

The whole ``signoff run`` of that database but DRC, levels and record (``build/eco_try12``, -j 4)
passed 28 checks, among them slack (setup +0.270, hold +0.045 ns), electrical, clocks, frozen
(``cells_moved`` 0), goals (``cells_added`` 3,371 of 3,500, ``cells_removed`` 564 of 600), gatesim,
crossings, antenna, IR drop, bench, coverage and mutants; rebuilt and faults had nothing to judge,
and LVS stopped on its partition item, which needs the partition's own run beside it, as ``make
signoff`` runs it. ``make own-checks`` on it passed flat timing in both modes, the skew schedule,
hold buffers, floorplan, scan shift through all 20 chains and the lane check, once the top's
``synth_cells.txt`` and first-round log stood beside the database as they do in ``make eco``'s
folder. ``make views check-timing-model`` on it wrote every view of both levels and passed the
timing model at all three corners; its tables needed the partition's ``signoff run`` report.

The layout of the database of commit 4fabecf (``make eco`` in a fresh clone, the same
database byte for byte as ``build/eco_try12``), with the ECO's cells highlighted, is in
``runs/sched_top_eco_final.png``: the DFI lanes, voters and compares spread along the south strip
under each partition, the notice lanes at the east end of the north strip, and the configuration
check beside the copied registers.
