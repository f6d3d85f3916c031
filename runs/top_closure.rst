Top level, closing the capacitance miss and the shift-mode insertion
====================================================================

Four routed databases of the top, judged by ``signoff run signoff/sched_top.toml``. The first
three were built from the functional ECO round (``5_1_eco``) of ``runs/top_route.rst`` by the
shift round (``5_2_eco``) and the final stage; the fourth from the clock-tree database by the
stages after it. The partition is the one of ``runs/partition_signoff.rst``.
The flow ran at 4 threads.

Before: one capacitance miss
----------------------------

The database of commit 1f01a91 failed only on one capacitance (``signoff`` electrical)::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst req_line[23]$_DFF_P_/Q 375.6 fF (at most 300)

The register sits at x = 2261 um in the north strip and drives ``u_channel3/req_line[2]`` at
x = 3366 um: 240 um of Metal4 and 1096 um of Metal5. OpenROAD on the routed database with the
sign-off typical SPEF read 0.294 pF of wire and 0.046 pF of pins, 0.340 pF in all. The shift
round, which routes the whole layout again and repairs on global-route estimates, had read the
same net at 0.143 pF of wire, so its capacitance repair (limit less 30%) passed it.

A fit of the extracted wire capacitance of the 1,693 signal nets longer than 100 um against their
routed length per layer (``scripts/fit_layer_caps.py``, median error 10.6%) gives, in fF/um:

.. list-table::
   :header-rows: 1

   * - layer
     - routed in the top
     - fitted
     - platform
   * - Metal2
     - 53.0 mm
     - 0.124
     - 0.169
   * - Metal3
     - 206.1 mm
     - 0.143
     - 0.183
   * - Metal4
     - 84.5 mm
     - 0.097
     - 0.166
   * - Metal5
     - 489.5 mm
     - 0.206
     - 0.086

Metal5 carries the north strip's long buses side by side, and reads 2.4 times the platform's
figure. The same fit on the partition's routed database gives 0.123 fF/um on Metal5 (56 mm) and
figures near the platform's on the other layers. The shift round now sets Metal5 to the fitted
figure before its capacitance repair (``flow/sched_top/wire_caps.tcl``, written by the fit), and
the other layers, where the fit reads lighter, keep the platform's.

The same database's ``scan_clk`` reached both clock muxes through the 1x port buffer that
placement gave it: 0.76 ns at slow on about 1.1 mm of wire. The own skew check in shift mode
(``make check-skew-top-shift``, added with this run) read an insertion of 5.029 ns to the latest
partition register against the 4.6 ns cap, where ``signoff`` had recorded a mean arrival of
4.636 ns at the top's port registers. The shift round now gives that buffer an 8x cell.

First run: Metal5 fitted in the whole round
--------------------------------------------

Commit db86eef. The capacitance repair found 18 misses where it had found 1 and buffered them;
hold repair inserted 333 buffers. ``signoff``::

   FAIL  electrical   19 of 20 items passed
         fail pending/*: nothing fails under the pending row sched_top:electrical: remove the row
   FAIL  slack        41 of 42 items passed
         fail hold/shift/fast_1p32V_m40C: -0.011479 ns (at least 0), u_ar_ingress.g_pointer_sync[2].u_read_gray_sync.d$_SDFF_PP0_/Q to u_ar_ingress.g_pointer_sync[2].u_read_gray_sync.meta$_DFF_PN0_/D; 4 of 4163 endpoints miss, by 0.02941 ns in all

Setup rose from +0.007 to +0.229 ns at slow. The four misses are the read pointer synchronizers
of ``u_ar_ingress``, whose launch register hangs on the ``sched_clk`` tree and whose first stage
hangs on the ``fab_clk`` tree; in shift mode both trees carry ``scan_clk``, and the capture clock
came 0.21 ns after the launch clock. The flow's own extraction read the same paths at -0.03 ns,
so the repair had judged them on estimates that were off by more than its 0.08 ns margin. The
fit covers signal nets only, while those paths' margin is the skew between two clock trunks, and
the database before had no such miss with the platform's figures. The strict antenna deck
(``make check-antenna-strict``) found no top-level gate over the limit here.

Second run: Metal5 fitted for the capacitance repair only
---------------------------------------------------------

Commit 15e7cc3. The shift round goes back to the platform's figures and estimates again before
hold repair. Capacitance repair as in the first run (18 buffers); hold repair found 410 endpoints
and ended at +0.080 ns on estimates. The flow's final report: setup +0.098 ns at slow, hold
+0.056 ns at fast in ``func`` and +0.047 ns in ``shift``, hold buffers 825 (6.38% of
211,187 um2). ``signoff`` on it::

   FAIL  electrical   19 of 20 items passed
         fail pending/*: nothing fails under the pending row sched_top:electrical: remove the row
   SIGNOFF FAIL sched_top (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, faults

The capacitance and hold misses are gone, and the only item left is the pending row that they
had needed. With the row removed, the recording run on the same database (``--record``, whose
rows in ``runs/signoff.csv`` the third run's have since replaced) ended::

   PASS  drc          3 of 3 items passed, 1160 s
   SIGNOFF PASS sched_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Its figures: setup +0.098 ns at slow, hold +0.053 ns, standard cells 211,187 um2, wire length
1.092 m, power 147.8 mW, 10,359 timed endpoints.

.. list-table::
   :header-rows: 1

   * - database
     - setup, slow (ns)
     - hold (ns)
     - capacitance over 300 fF
     - hold buffers
     - ``signoff``
   * - 1f01a91
     - +0.007
     - +0.044
     - 1 (375.6 fF)
     - 843
     - FAIL, electrical
   * - db86eef
     - +0.229
     - -0.011 (shift, fast)
     - 0
     - not counted
     - FAIL, slack
   * - 15e7cc3
     - +0.098
     - +0.053
     - 0
     - 825
     - PASS
   * - 8330a5e
     - +0.154
     - +0.048
     - 0
     - 821
     - PASS

Own checks on the second run's database (``make own-checks``): flat timing setup +0.098 ns at
slow and hold +0.055 ns in shift at fast; skew outside the schedule across the hierarchy 0.377 ns
(``sched_clk``) and 0.207 ns (``fab_clk``); insertion 3.993 and 4.063 ns in ``func`` and
4.255 ns for ``scan_clk`` in shift mode; S3 between -0.323 and -0.329 ns in all eight SRAMs;
hold buffers 6.38% at the top and 0.31% in the partition; 20 of 20 scan chains.

Third run: the partition's input gates made visible to antenna repair
---------------------------------------------------------------------

The strict antenna deck (``make check-antenna-strict``) on the second run's GDS found, besides
the four gates inside the partition below, the port buffer behind ``u_channel3/cfg_t_ras[3]`` at
a ratio of 973.2. Its top net runs 780 um on Metal3 from the shared driver to the partition pin
on Metal2, and the diode that the tree stage put beside the pin joins the net only through
Metal4, so up to Metal3 the gate has no diode. The kit's deck passes it, since it credits any
diffusion on the net at every layer; the flow's ``check_antennas`` passes it, since the
partition's abstract states no gate area. With a gate area of 0.1092 um2 set on that input pin
in a scratch session, ``check_antennas -net net3628`` read the net at 1641.3 on Metal3 against
200 (VIOLATED).

Commit 8330a5e sets that gate area on each of the partition's 164 input pins in the database at
global routing (``annotate_block_antennas`` in ``flow/sched_top/route.tcl``), and the top was
built again from its clock-tree database. Antenna repair at global routing then inserted 53 and
1 diodes where it had inserted none. The flow's final report: setup +0.154 ns at slow, hold
+0.050 ns at fast in ``func`` and +0.043 ns in ``shift``, hold buffers 821 (6.35%). ``signoff``::

   SIGNOFF PASS sched_top: 31 passed; not applicable: frozen, rebuilt, faults

with setup +0.154 ns at slow, hold +0.048 ns at fast, standard cells 211,118 um2 and
147.9 mW. A second run with ``--record`` on the same database ended ``SIGNOFF PASS sched_top:
30 passed`` and wrote these figures into ``runs/signoff.csv``.
The strict deck now finds two gates at the top instead of one, both hold buffers at inputs of
``u_channel3``: ``cfg_t_refi[11]`` at 279.1 and ``cfg_t_refi[3]`` at 218.8. Their gate area is
the one set, so what the flow's check leaves out is the metal inside the partition between the
pin and the buffer, which the abstract does not state either.

Open
----

The strict antenna deck (the kit's deck without credit for a driver's diffusion) reports four
gates inside the shadow SRAM of the partition, at the macro's input pins, with cumulative ratios
of 238.9, 234.4, 209.9 and 205.8 against the deck's 200. They stand once in the partition's
cell and so in all four copies. The kit's own deck, which ``signoff`` runs, passes them. A diode
beside each SRAM input before global routing of the partition should clear them, at the cost of
a rebuild of both levels. The two gates at the top's partition inputs (279.1 and 218.8) need the
partition's own metal on each input net stated beside the gate area, as an
``ANTENNAPARTIALMETALAREA`` per layer that the partition's view step would write. Setup at the top is left with 0.098 ns, and each complete reroute of
the shift round has moved the worst setup path by up to 0.3 ns (0.13 ns between the last two).
