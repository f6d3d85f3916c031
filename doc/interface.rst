Pulsatilla-SCHED interface specification
========================================

Pulsatilla-SCHED decides which DRAM command each of four DDR2 channels issues. Requests arrive as
AXI4 read and write addresses in the fabric clock domain and leave as DFI 2.1 commands at a 1:2
ratio, together with one issue notice per request towards the data path. This document gives
every port and register of the top level ``sched_top`` and of the partition ``sched_channel``, and
the outcome wherever two requests or events can meet on one address or resource. The internal
design is in the specification (Pulsatilla-SCHED specification).

Conventions
-----------

A cycle is one period of ``sched_clk`` (7.142 ns), which is two DDR2 clocks. All DRAM timing
registers count cycles. Every output port is driven by a register, except the constant ones
(``ahb_hreadyout``, ``ahb_hresp`` and the phase 1 command signals of the DFI ports) and
``scan_out``, which scan insertion connects to the last flop of each chain. In release 1.1 this no
longer holds for the other DFI outputs and the issue notices: each of these ports is the bitwise
majority of three registers (see Retiming and configuration faults). From release 1.2
``axi_arready`` and ``axi_awready``, and from release 1.3 bits 1:0 and 12 of ``ahb_hrdata``, leave
their registers through an AND with the ``fab_clk`` side's reset, which falls at a ``fab_clk``
edge (see AHB-Lite register port). Inputs are sampled on
the rising edge of their domain's clock. Resets are active low and may change at any time at the
pins. ``fab_rst_n`` acts at once inside the block and is released at a ``fab_clk`` edge.
``sched_rst_n`` is sampled on ``fab_clk`` and then on ``sched_clk``, so each domain enters and
leaves that reset at its own clock edges, the ``fab_clk`` side first. At the second ``fab_clk``
edge after the pin falls, AR and AW ready fall, the ingress FIFOs' write sides stop,
``CTRL.enable`` and ``CTRL.refresh_en`` are cleared and the AHB slave stops taking transfers
(see AHB-Lite register port and Resets).

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``sched_clk``
     - in
     - 140 MHz scheduler clock, also the partitions' clock. The PHYs run at 280 MHz, 1:2.
   * - ``fab_clk``
     - in
     - 100 MHz fabric clock for AXI and AHB, asynchronous to ``sched_clk``.
   * - ``scan_clk``
     - in
     - 25 MHz shift clock. Used only when ``test_mode`` is 1.
   * - ``sched_rst_n``
     - in
     - Reset of the ``sched_clk`` domain, sampled on ``fab_clk`` and then on ``sched_clk``.
       Minimum assertion 4 ``sched_clk`` cycles with both clocks running.
   * - ``fab_rst_n``
     - in
     - Reset of the ``fab_clk`` domain. Minimum assertion 4 ``fab_clk`` cycles with the clock
       running.
   * - ``test_mode``
     - in
     - 1 selects ``scan_clk`` for both clock roots, bypasses the reset synchronizers and opens
       every clock gate. 0 in functional use.
   * - ``scan_en``
     - in
     - Scan shift enable.
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - Scan chains. Chains 0 to 3 belong to the top level, chains 4N+4 to 4N+7 to partition N.

While ``test_mode`` is 1 the outputs, the DFI ports included, follow the scan data and are not
valid. After a shift every flop holds shift data, and both resets are needed before functional
use. They are asserted while ``test_mode`` is still 1, when they reach every flop directly past the
bypassed synchronizers, and held for their minimum assertion with the functional clocks running
after ``test_mode`` has fallen. A reset asserted only after ``test_mode`` falls leaves the block
under the synchronizers' shift data until then. A ``sched_clk`` reset alone would leave the AHB
registers with shift data until software writes them.

AXI4 address channels
---------------------

The AR and AW channels carry only the address phase. Each transfer is one 64-byte line, issued
as two BL4 column commands on consecutive cycles. AxLEN, AxSIZE and AxBURST belong to the data
path and are not ports of this block.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``axi_arvalid``, ``axi_awvalid``
     - in
     - Address valid.
   * - ``axi_arready``, ``axi_awready``
     - out
     - Address accepted when valid and ready are both 1 on a ``fab_clk`` edge. Low while the
       ingress FIFO holds 8 entries and while either clock domain is in reset or still clearing
       the FIFO after a reset. Up to 9 requests per port that the router has not taken are held,
       in the 8 entries and the FIFO's head register.
   * - ``axi_araddr[31:0]``, ``axi_awaddr[31:0]``
     - in
     - Byte address, mapped as in the table below.
   * - ``axi_arid[5:0]``, ``axi_awid[5:0]``
     - in
     - Request ID, returned in the issue notice.
   * - ``axi_arqos[3:0]``, ``axi_awqos[3:0]``
     - in
     - Used only where a read and a write enter one channel in the same cycle (see Ordering).

.. list-table:: Address map
   :header-rows: 1

   * - bits
     - field
   * - ``[5:0]``
     - byte within the line (ignored)
   * - ``[12:6]``
     - line, DDR2 column ``[9:3]``
   * - ``[14:13]``
     - channel
   * - ``[17:15]``
     - bank
   * - ``[31:18]``
     - row

AHB-Lite register port
----------------------

The slave has zero wait states (``ahb_hreadyout`` is always 1) and always answers OKAY
(``ahb_hresp`` is 0). Only word accesses are defined, and other sizes behave as word accesses. Read
data is driven in the data phase from a register. A transfer is taken when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are 1. During a ``fab_clk`` reset, and after either reset
until the edge given under Resets, writes are ignored and reads return 0. When ``sched_rst_n``
falls, the address phases sampled at the first and second ``fab_clk`` rising edges after the fall
are still taken, and from the third edge on they are ignored. (An assertion within a setup time of
an edge may count from the next edge.) A write taken in these two cycles lands in its data phase
like any other and is carried by the copy after the reset, but a write to ``INJECT``,
``FAULT_INJECT`` or ``FAULT_STATUS`` has no effect, and neither has a write to ``CTRL.enable`` or
``CTRL.refresh_en``. These two bits are held at 0 from the assertion of ``fab_rst_n``, or from the
second ``fab_clk`` edge after ``sched_rst_n`` falls, until the slave takes transfers again, so
neither can be set while a reset is held, and a read of ``CTRL`` taken at that second edge returns
them as 0. A read of ``FAULT_STATUS`` taken there returns bit 12 as 0 (see Configuration).

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``
     - in
     - Address phase.
   * - ``ahb_hwdata[31:0]``
     - in
     - Write data, in the data phase.
   * - ``ahb_hready``
     - in
     - Previous transfer done.
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - Response and read data.

DFI command ports
-----------------

There are four DFI 2.1 command ports, ``dfi0_`` to ``dfi3_`` from west to east, one per channel,
at a 1:2 frequency ratio. Commands leave on phase 0 only. Phase 1 is always deselected.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``dfiN_cs_n_p0``
     - out
     - 0 in a cycle with a command on phase 0, else 1.
   * - ``dfiN_ras_n_p0``, ``dfiN_cas_n_p0``, ``dfiN_we_n_p0``
     - out
     - Command, encoded as below. 1 when no command.
   * - ``dfiN_bank_p0[2:0]``, ``dfiN_address_p0[13:0]``
     - out
     - Bank and address of the command, 0 when no command.
   * - ``dfiN_cke_p0``, ``dfiN_cke_p1``
     - out
     - Clock enable, equal to ``CTRL.cke``, except during and after a ``sched_clk`` reset (see
       Resets) and while the channel is blocked or frozen (see Lockstep faults, and in release 1.1
       Retiming and configuration faults).
   * - ``dfiN_odt_p0``, ``dfiN_odt_p1``
     - out
     - 1 in the cycle of a WRITE command when ``CTRL.odt_en`` is 1.
   * - ``dfiN_cs_n_p1``, ``dfiN_ras_n_p1``, ``dfiN_cas_n_p1``, ``dfiN_we_n_p1``
     - out
     - Always 1.
   * - ``dfiN_bank_p1[2:0]``, ``dfiN_address_p1[13:0]``
     - out
     - Always 0.
   * - ``dfiN_init_complete``
     - in
     - PHY initialized. No command starts once it is 0, and one already started reaches the port
       up to 7 cycles after the fall, a request's second column command included. A PRE all or
       REF that a recovery decided while it was 1 is still issued.
   * - ``dfiN_phyupd_req``
     - in
     - PHY update request (see PHY update).
   * - ``dfiN_phyupd_ack``
     - out
     - PHY update acknowledge (see PHY update).

.. list-table:: Commands
   :header-rows: 1

   * - command
     - ``ras_n cas_n we_n``
     - address
   * - ACT
     - 0 1 1
     - row
   * - READ, WRITE
     - 1 0 1, 1 0 0
     - ``{3'b000, 1'b0, column[9:0]}``, no auto-precharge
   * - PRE one bank, PRE all
     - 0 1 0
     - bit 10 is 0 for one bank, 1 for all banks, and the other bits are 0. The bank of a PRE
       all is 0.
   * - REF
     - 0 0 1
     - 0, bank 0
   * - injected MRS or EMRS
     - 0 0 0
     - as written in ``INJECT``

Each request is issued as two column commands in consecutive cycles, to columns
``{line, 3'b000}`` and ``{line, 3'b100}`` of its row, with an ACT before them if the row is not
open and a PRE before that if another row is open. The scheduler keeps rows open after use.

Issue notices
-------------

There is one notice port per channel, ``issue0_`` to ``issue3_``, on the east edge.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``issueN_valid``
     - out
     - A notice in this cycle.
   * - ``issueN_write``
     - out
     - The request was a write (AW).
   * - ``issueN_id[5:0]``
     - out
     - The request's AXI ID.
   * - ``issueN_flush``
     - out
     - 0: the request's first column command leaves ``dfiN_`` in this cycle. 1: the request was
       cancelled and will not be issued.
   * - ``issueN_bank[2:0]``
     - out
     - The request's bank (address bits ``[17:15]``).
   * - ``issueN_override``
     - out
     - 1 on a notice with ``issueN_flush`` at 1 for a request that already had its notice with
       ``issueN_flush`` at 0. 0 on every other notice.

Every accepted request gets exactly one notice with ``issueN_flush`` at 0, or one with
``issueN_flush`` at 1, or a notice at 0 followed later by one at 1. The last case happens only
after a lockstep mismatch that blocked the request's second column command, and the notice at 1
then carries ``issueN_override`` at 1 and replaces the earlier one. At most one request of a
channel is in this case at each recovery. A notice at 0 leaves in the same cycle as the request's
first column command. Requests lost in a reset or held by a frozen channel get no notice (see
Resets and Lockstep faults).

The data path identifies the request of a notice from the notice alone. For each channel, bank
and direction (``issueN_write``) it keeps the outstanding requests in the order in which
``axi_arready`` or ``axi_awready`` accepted them. A notice on ``issueN_`` with bank b and write
flag w refers to exactly one of them:

- with ``issueN_override`` at 0, the oldest request of channel N, bank b and direction w that has
  had no notice yet;
- with ``issueN_override`` at 1, the latest request of channel N, bank b and direction w that has
  had a notice with ``issueN_flush`` at 0.

The request's ID equals ``issueN_id`` in both cases and serves as a check. The rule holds because
requests of one bank and direction are issued in acceptance order (see Ordering), because the
cancellation after a mismatch sends the flush notices of one bank in queue order, and because the
request whose second column command was blocked is the oldest request its bank still holds, so
its flush notice is the first one of its bank. The router's notices for a frozen channel carry
the bank of the request's address and ``issueN_override`` at 0, in acceptance order.

The rule holds up to a freeze of the channel. Take R as the first cycle in which
``fault_frozen[N]`` is 1. The notices of channel N up to cycle R-2 follow the rule. From cycle
R-1 until the next ``sched_clk`` reset they can fall outside it, for these reasons:

- the notice in R-1 can be false when the freeze comes from an upset in the compare stage (see
  Lockstep faults);
- requests that the channel holds when it freezes get no notice, so each of the router's flush
  notices for a dropped request, which start in R+2, can match one of them instead of the
  dropped request.

The data path takes the rise of ``fault_frozen[N]`` as the loss of every outstanding request of
channel N. To discard the notice of R-1 it holds each notice for one cycle before acting on it.

A ``sched_clk`` reset loses every outstanding request without a notice, so the data path starts
its lists again at the edge at which it takes effect (see Resets). A ``fab_clk`` reset alone loses some requests without a notice and lets
the others finish with their usual notices (see Resets). Since the rule gives no way to tell the
two groups apart, the lists stay exact only if the block is idle when the reset comes, which
Resets requires anyway.

Fault outputs
-------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``fault_channel[3:0]``
     - out
     - Lockstep mismatch seen on channel N, or a difference between the copies of its compare
       stage (see Lockstep faults). In release 1.1 also a disagreement between the retiming lanes
       of channel N, and a configuration fault, which sets all four bits (see Retiming and
       configuration faults). Sticky until cleared through ``FAULT_STATUS`` or a ``sched_clk``
       reset. A clear has no effect while the channel is frozen, and a fault that sets the bit in
       the cycle of a clear wins over the clear.
   * - ``fault_recovery[3:0]``
     - out
     - Recovery running on channel N. Stays 1 while the channel is frozen by its own copies. A
       configuration fault (release 1.1) does not set it.
   * - ``fault_frozen[3:0]``
     - out
     - Channel N frozen, from the cycle given under Lockstep faults until the next
       ``sched_clk`` reset. In release 1.1 a configuration fault sets all four bits, from the
       cycle given under Retiming and configuration faults. The notices of channel N from the
       cycle before it rises can fall outside the matching rule (see Issue notices).

Partition ports
---------------

Each channel is one ``sched_channel`` partition. Its request, configuration and PHY status inputs
are registered on entry, and every output leaves from a register. The ``dfi_``, ``issue_`` and
``fault_`` outputs reach the top's ports one cycle later, through a register of the top.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``sched_clk``
     - 1
     - in
     - The top's ``sched_clk`` after its clock multiplexer, ``scan_clk`` when ``test_mode`` is 1.
   * - ``sched_rst_n``
     - 1
     - in
     - The top's synchronized ``sched_clk`` reset. The shadow copy's reset is released two cycles
       later inside the partition.
   * - ``test_mode``
     - 1
     - in
     - As at the top. Bypasses the shadow copy's reset synchronizer and opens every clock gate.
   * - ``scan_en``
     - 1
     - in
     - Scan shift enable. Also opens every clock gate.
   * - ``scan_in``, ``scan_out``
     - 4 each
     - in, out
     - Scan chains, the top's chains 4N+4 to 4N+7 for partition N.
   * - ``req_valid``
     - 1
     - in
     - A request in this cycle, at most one per cycle, sent only with a credit for its bank.
   * - ``req_write``, ``req_id``, ``req_bank``, ``req_row``, ``req_line``
     - 1, 6, 3, 14, 7
     - in
     - The request's direction (1 for AW), AXI ID, and its bank, row and line from the address
       map.
   * - ``cfg_valid``
     - 1
     - in
     - 1 from the first copy of the registers after a ``sched_clk`` reset until the next reset.
   * - ``cfg_enable``, ``cfg_refresh_en``, ``cfg_cke``, ``cfg_odt_en``
     - 1 each
     - in
     - The ``CTRL`` bits of the copy. ``cfg_enable`` is not used inside the partition, because
       the router applies ``CTRL.enable``.
   * - ``cfg_t_rcd``, ``cfg_t_rp``, ``cfg_t_ras``, ``cfg_t_rc``, ``cfg_t_rrd``, ``cfg_t_faw``,
       ``cfg_t_rtp``, ``cfg_t_wr``, ``cfg_t_wtr``, ``cfg_t_rtw``, ``cfg_t_rpa``, ``cfg_t_rfc``,
       ``cfg_t_mrd``, ``cfg_t_refi``, ``cfg_rd_idle``, ``cfg_wr_idle``
     - as the register field
     - in
     - The ``TIMING0``, ``TIMING1``, ``REFRESH`` and ``PHYUPD`` fields of the same names, from the
       copy.
   * - ``cfg_inject_valid``
     - 1
     - in
     - 1 for one cycle for each copy that carries an ``INJECT`` write whose channel mask selects
       this channel. From the second cycle after it, the primary copy's pick starts no new
       command for a request until the injected command has been issued.
   * - ``cfg_inject_ras_n``, ``cfg_inject_cas_n``, ``cfg_inject_we_n``, ``cfg_inject_bank``,
       ``cfg_inject_address``
     - 1, 1, 1, 3, 14
     - in
     - The ``INJECT`` command of the copy.
   * - ``cfg_finj_valid``
     - 1
     - in
     - 1 for one cycle for each copy that carries a ``FAULT_INJECT`` write to this channel.
   * - ``cfg_finj_bit``
     - 5
     - in
     - The ``FAULT_INJECT`` bit of the copy.
   * - ``dfi_init_complete``, ``dfi_phyupd_req``
     - 1 each
     - in
     - ``dfiN_init_complete`` and ``dfiN_phyupd_req``, one cycle later.
   * - ``dfi_address_p0``, ``dfi_bank_p0``, ``dfi_ras_n_p0``, ``dfi_cas_n_p0``, ``dfi_we_n_p0``,
       ``dfi_cs_n_p0``, ``dfi_cke_p0``, ``dfi_odt_p0``, ``dfi_phyupd_ack``
     - 14, 3, then 1 each
     - out
     - The phase 0 signals and the acknowledge of ``dfiN_``. The top drives phase 1.
   * - ``issue_valid``, ``issue_write``, ``issue_flush``, ``issue_id``, ``issue_bank``,
       ``issue_override``
     - 1, 1, 1, 6, 3, 1
     - out
     - The notice of ``issueN_``. The router's notices for a frozen channel join it at the top.
   * - ``credit_valid``, ``credit_bank``
     - 1, 3
     - out
     - One credit of the bank back to the router, in the cycle of the request's second column
       command at the partition's outputs, or with its flush notice.
   * - ``fault_mismatch``
     - 1
     - out
     - 1 for one cycle when a mismatch starts a recovery and when the channel freezes. Sets
       ``fault_channel[N]``.
   * - ``fault_recovery``
     - 1
     - out
     - 1 while the channel is blocked, recovering or frozen. Drives ``fault_recovery[N]``.
   * - ``fault_frozen``
     - 1
     - out
     - 1 from the freeze until the next ``sched_clk`` reset. Drives ``fault_frozen[N]``.

Registers
---------

Word addresses on ``ahb_haddr``. Other addresses read 0 and ignore writes, and so do bits that
the map does not list. A read of ``CTRL`` to ``PHYUPD`` returns the value of every write before
it, also of a write in the transfer just before. Timing values are
minimum distances in cycles between two commands, and a value of 0 acts as 1. Column to column
is always 1 cycle and has no register. The register values reach the scheduler through the
configuration handshake, a few cycles after the write (see Configuration).

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - bits, field (reset value)
   * - 0x000
     - ``CTRL``
     - read, write
     - [0] ``enable`` (0), [1] ``refresh_en`` (0), [2] ``cke`` (0), [3] ``odt_en`` (0).
       ``enable`` and ``refresh_en`` are also cleared by a ``sched_clk`` reset.
   * - 0x004
     - ``TIMING0``
     - read, write
     - [3:0] ``t_rcd`` (3), [7:4] ``t_rp`` (3), [12:8] ``t_ras`` (7), [18:13] ``t_rc`` (10),
       [22:19] ``t_rrd`` (2), [27:23] ``t_faw`` (7), [31:28] ``t_rtp`` (2)
   * - 0x008
     - ``TIMING1``
     - read, write
     - [4:0] ``t_wr`` (6), [9:5] ``t_wtr`` (5), [13:10] ``t_rtw`` (3), [17:14] ``t_rpa`` (4),
       [25:18] ``t_rfc`` (20), [31:26] ``t_mrd`` (2)
   * - 0x00C
     - ``REFRESH``
     - read, write
     - [15:0] ``t_refi`` (1092)
   * - 0x010
     - ``PHYUPD``
     - read, write
     - [4:0] ``rd_idle`` (6), [9:5] ``wr_idle`` (5)
   * - 0x014
     - ``INJECT``
     - write
     - [3:0] channel mask, [4] ``ras_n``, [5] ``cas_n``, [6] ``we_n``, [9:7] bank, [23:10]
       address. Reads 0.
   * - 0x018
     - ``FAULT_INJECT``
     - write
     - [1:0] channel, [6:2] bit. Reads 0.
   * - 0x01C
     - ``FAULT_STATUS``
     - read, write 1 to clear
     - [3:0] ``fault_channel``, [7:4] recovery running, [11:8] frozen, [12] configuration copied.
       Writing 1 to bit N of [3:0] clears ``fault_channel[N]``.

.. list-table:: Timing fields
   :header-rows: 1

   * - field
     - from
     - to
   * - ``t_rcd``
     - ACT
     - READ or WRITE, same bank
   * - ``t_rp``
     - PRE or PRE all, the scheduler's own or injected
     - ACT, same bank
   * - ``t_ras``
     - ACT
     - PRE, same bank
   * - ``t_rc``
     - ACT
     - ACT, same bank
   * - ``t_rrd``
     - ACT
     - ACT, any bank
   * - ``t_faw``
     - the first of four ACTs
     - a fifth ACT
   * - ``t_rtp``
     - READ
     - PRE, same bank
   * - ``t_wr``
     - WRITE
     - PRE, same bank (write latency, burst and write recovery together)
   * - ``t_wtr``
     - WRITE
     - READ, any bank
   * - ``t_rtw``
     - READ
     - WRITE, any bank
   * - ``t_rpa``
     - PRE all, the scheduler's own or injected
     - any command, except a recovery's PRE all
   * - ``t_rfc``
     - REF
     - any command
   * - ``t_mrd``
     - injected command other than REF
     - any command, except a recovery's PRE all and REF, which wait ``t_mrd`` only after an MRS or
       EMRS
   * - ``t_refi``
     - REF
     - next REF falls due
   * - ``rd_idle``, ``wr_idle``
     - READ, WRITE
     - earliest ``phyupd_ack`` (read or write data idle at the DFI)

The recovery's PRE all and REF wait ``t_mrd`` only after an MRS or EMRS, since DDR2 sets tMRD only
after a mode register set, and the PRE all waits no ``t_rpa`` after a PRE all, which DDR2 takes as
a new start of the precharge period. Both column commands of a request
count for every rule that names READ or WRITE. A REF and an
injected command also wait ``t_rp`` after a PRE of any bank and ``t_rc`` after an ACT of any
bank, except the recovery's REF, which follows its PRE all by ``t_rpa`` alone (see Lockstep
faults). ``t_rpa`` must not be set below ``t_rp``. ``t_refi`` must exceed ``t_rfc`` plus
``t_rcd``, or refresh falls due again before the first request after a REF reaches its column
command, and no request is served. The reset values suit DDR2 at 280 MHz with a
1 Gb x4 or x8 device, except ``t_refi``, which is set below the DRAM's tREFI by the longest
closing time (Pulsatilla-SCHED specification, Refresh, injection and PHY update).

``FAULT_INJECT`` arms the channel's shadow copy to flip the chosen bit of the first request of
that channel whose router register (cycle 1 in Pulsatilla-SCHED specification, Pipeline and
latency) is loaded at or after the edge that takes the copy carrying the write. The bit numbers
are 0 to 13 for the row, 14 to 16 for the bank, 17 to 23 for the line, 24 to 29 for the ID and 30
for the write flag. Bit 31 disarms.

Operation
---------

Enable and initialization
~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of either domain clears ``CTRL.enable`` and ``CTRL.refresh_en``. Once the scheduler has
taken the copy that follows the reset, no request is taken from the ingress FIFOs and no REF is
issued until software sets them again. After power-up, with both resets, software initializes a
channel in this order:

1. write ``CTRL.cke`` = 1, with ``enable`` and ``refresh_en`` at 0;
2. wait for ``dfiN_init_complete``;
3. run the DDR2 initialization through ``INJECT`` (PRE all, EMRS, MRS, REF);
4. write ``CTRL`` with ``enable``, ``refresh_en`` and ``cke`` at 1.

A ``sched_clk`` reset alone keeps ``CTRL.cke``, and ``dfiN_cke`` returns to it after the reset
(see Resets). The scheduler then takes every bank as closed while the DRAM may still have open
rows, so software first closes them with a PRE all through ``INJECT`` and then writes ``CTRL``
with ``enable`` and ``refresh_en`` at 1. No ACT can reach an active bank in between, because the
router takes no request while ``enable`` is 0. The DRAM still runs the timing of the commands
issued before the reset, which the scheduler no longer knows, so software writes ``INJECT`` no
earlier than the longest of ``t_ras``, ``t_rtp``, ``t_wr``, ``t_rfc`` and ``t_mrd`` after the
edge at which the ``sched_clk`` reset takes effect (see Resets).

The scheduler does not look at ``CTRL.cke`` when it picks, so ``CTRL.enable`` and
``CTRL.refresh_en`` must stay 0 while CKE is low. An injected command is held until the
channel has no column command pending, all open banks are closed by a PRE all, and ``t_rpa`` has
passed. It is then issued as written and followed by no command for ``t_rfc`` after a REF, for
``t_rpa`` or ``t_mrd``, whichever is longer, after a PRE all, and for ``t_mrd`` after any other
command, except a recovery's PRE all and REF (see Timing fields). An injected PRE or PRE all
starts ``t_rp`` of each bank that it precharges, as the scheduler's own does. All banks are taken
as closed afterwards, so ACT, READ and WRITE must not be injected. An injected REF does not
restart the refresh interval.

Refresh
~~~~~~~

With ``CTRL.refresh_en`` at 1 and the PHY initialized, a REF falls due every ``t_refi`` cycles,
counted from the previous REF. The first one falls due ``t_refi`` cycles after the scheduler has
taken the copy that sets ``CTRL.refresh_en``, and the same holds whenever refresh is enabled again
after being 0. After a ``sched_clk`` reset, and so after power-up with both resets, no REF leaves a
channel until software has written ``CTRL.refresh_en`` = 1 and that write has been copied. This is
the reset that precedes the DDR2 initialization, and the rule covers the recovery's REF as well
(see Lockstep faults). A ``fab_clk`` reset alone clears ``CTRL.refresh_en`` too, but the scheduler
works from its earlier copy until it takes the copy of the reset values, so a REF can still leave a
channel in that window (see Resets). A REF written to ``INJECT`` is software's own command and is
issued whatever ``CTRL.refresh_en`` holds. A ``t_rfc`` written while a REF is on its way counts for
the scheduler from the next REF it picks, and for the recovery sequence from the REF it next sees
checked. No new ACT or request is started once it is due. The open banks are closed by one PRE all
when ``t_ras``, ``t_rtp`` and ``t_wr`` allow, and the REF follows ``t_rpa`` later. Normal issue
resumes ``t_rfc`` after the REF. If the scheduler takes a copy with ``CTRL.refresh_en`` at 0 after
the PRE all and before it has picked the REF, the REF is not issued. The banks stay closed and
normal issue resumes, or a pending injected command is issued first.

PHY update
~~~~~~~~~~

While ``dfiN_phyupd_req`` is 1, no new command is started. Take T as the first cycle in which
the request is 1 at the port. ``dfiN_phyupd_ack`` rises in T+7, or later in the first cycle that
follows the last command on ``dfiN_`` and comes at least ``rd_idle`` cycles after the last READ
and ``wr_idle`` cycles after the last WRITE there. No command leaves while the acknowledge is 1.
With the request 0 at the port from cycle U, the acknowledge is 0 from U+7. At the partition,
with T and U taken at ``dfi_phyupd_req`` and the commands at its ``dfi_`` outputs,
``dfi_phyupd_ack`` rises in T+5 or later by the same rule and is 0 from U+5. A request that
arrives during a lockstep recovery is
acknowledged after the recovery ends. A frozen channel never raises the acknowledge, so its PHY
update requests are not acknowledged until the next ``sched_clk`` reset. An acknowledge that is
high when the channel freezes, or when a recovery blocks its outputs, stays high until the request
is seen low and then falls.

Lockstep faults
~~~~~~~~~~~~~~~

Each channel runs two copies of its scheduler and releases a command only when both agree. On
a mismatch the channel issues nothing more from its copies, sets ``fault_channel[N]`` and
``fault_recovery[N]``, and takes no new request. The recovery then waits for the running
DRAM timing (``t_ras``, ``t_rtp``, ``t_wr``, ``t_rfc``), issues PRE all, waits ``t_rpa``, issues
REF, waits ``t_rfc`` and cancels every request that the channel holds, each with a notice at
``issueN_flush`` = 1. ``fault_recovery[N]`` then falls and the channel takes requests again.

The recovery decides twice which commands it issues. At the end of the wait for the running
timing it leaves out PRE all and REF if the PHY is not initialized or ``dfiN_cke_p0`` is 0. In
the last cycle of the ``t_rpa`` wait after its PRE all it leaves out the REF and its ``t_rfc``
wait if the scheduler's copy of ``CTRL.refresh_en`` is 0. A later change of these inputs, a
register copy included, does not change a decision once taken.

From the cycle after a mismatch until the cancellation starts, the channel's outputs are blocked.
They carry the recovery's PRE all and REF and are otherwise idle, except ``dfiN_cke``, which keeps
the last value that passed the comparison. A write to ``CTRL.cke`` therefore reaches the port
only once the cancellation has started. ``dfiN_phyupd_ack`` behaves as given under PHY update.

A request's ID, write flag or bank that differs between the copies, from a ``FAULT_INJECT`` flip
or from a single upset of the request's queue word in either copy, does not stop the
cancellation, and each cancelled request's notice carries its own ID, write flag and bank, in
bank and queue order. If the two copies disagree during the cancellation in any other way, or
the two copies of the recovery sequencer disagree, the channel is frozen. It issues nothing until the next ``sched_clk`` reset,
``fault_recovery[N]`` stays 1 and ``fault_frozen[N]`` rises two cycles after the cycle in which the
difference is found. ``dfiN_cke`` keeps the last value that passed the comparison until the reset.
Requests that reach the router for a frozen channel are not queued. Each comes back at once as a
notice at ``issueN_flush`` = 1, so the other channels keep running. Requests that the channel held
when it froze get no notice, and ``fault_frozen[N]`` means that they are lost.

The compare stage checks its own state too. The register that drives the partition's outputs,
and the flags that block and freeze the channel, each have a second copy, and the channel freezes
when a copy differs from its original. Take U as the first cycle in which an upset value stands
in one of these flops. Then:

.. list-table::
   :header-rows: 1

   * - cycle
     - ``dfiN_`` and ``issueN_`` ports
     - ``fault_channel[N]``, ``fault_recovery[N]``, ``fault_frozen[N]``
   * - U
     - as before the upset
     - as before the upset
   * - U+1
     - what the checked register held in U, which is the upset value of the command, CKE,
       ``phyupd_ack`` or notice if the upset hit that register itself
     - if the upset set the frozen flag itself, ``fault_channel[N]`` and ``fault_frozen[N]`` 1
       and ``fault_recovery[N]`` as before, else all three as before
   * - U+2 on
     - idle, CKE at its value from before the upset, ``phyupd_ack`` as in a frozen channel
     - all three 1, the channel frozen

``fault_channel[N]`` and ``fault_frozen[N]`` are therefore 1 at most two cycles after the upset,
and the one cycle in which the upset can show at the ports is the cycle before. A notice in that
cycle may be false, and the matching rule leaves it out (see Issue notices). When the CKE bit
itself was upset, CKE is loaded once from the primary copy's own value, which is ``CTRL.cke`` as
that copy last received it, and is held from then on.

Retiming and configuration faults
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This section applies to release 1.1, which is designed against single-cell upsets, one flop at a
time. The registers between each channel's checked outputs and the ports (DFI command, address,
bank, CKE, ODT and ``phyupd_ack``, the PHY status inputs and the issue notice) are each held in
three lanes. Each of these ports, and each partition input that comes from a PHY status register,
is the bitwise majority of its three lanes. Every lane reloads in every
cycle, so one upset in a lane changes no port and is gone at the next edge. A flag per unit records
a disagreement between the lanes or between their freeze copies. Take U as the first cycle in which
an upset value stands in a lane flop, a freeze copy or that flag of channel N:

.. list-table::
   :header-rows: 1

   * - cycle
     - ``dfiN_`` and ``issueN_`` ports, PHY status at the partition
     - ``fault_channel[N]``
     - ``fault_recovery[N]``, ``fault_frozen[N]``
   * - U
     - as without the upset
     - as before the upset
     - as before the upset
   * - U+1
     - as without the upset
     - as before the upset, or 1 if the upset hit the flag itself
     - as before the upset
   * - U+2 on
     - as without the upset
     - 1 until cleared through ``FAULT_STATUS`` or a ``sched_clk`` reset
     - as before the upset

The channel keeps running. A lane that fails permanently sets ``fault_channel[N]`` again after each
clear, two cycles after any cycle in which its value differs from the other two.

The ``sched_clk`` copy of the registers (see Configuration) and its event flops are checked by
parity in every cycle, and so is the snapshot from which a copy is taken. A difference is a
configuration fault. It freezes all four channels at the top until the next ``sched_clk`` reset.
Take U as the first cycle in which an upset value stands in the copy, in an event flop or in one of
their parity flops. For an upset of the snapshot or of its parity, U is the first cycle after the
copy that takes it, or the cycle of that copy when the upset hit one of the event masks (the
``INJECT`` channel mask, the ``FAULT_INJECT`` channel or the ``FAULT_STATUS`` clear mask). Then, on
all four channels:

.. list-table::
   :header-rows: 1

   * - cycle
     - ``dfiN_`` ports
     - ``issueN_`` ports
     - ``fault_channel``, ``fault_frozen``
     - ``fault_recovery``
   * - U
     - as without the upset
     - as without the upset
     - as before the upset
     - as before the upset
   * - U+1
     - as without the upset
     - as without the upset
     - as before the upset, except a ``fault_channel`` bit cleared by an upset of the clear event
       flops
     - as before the upset
   * - U+2
     - as without the upset
     - as without the upset
     - all 1
     - as the channels report it
   * - U+3
     - idle: deselect, address and bank 0, ODT 0, CKE at its value of U+2, ``phyupd_ack`` as below
     - none of the channels' own notices
     - all 1
     - as the channels report it
   * - U+4 until the reset
     - idle as in U+3
     - only the router's flush notices for dropped requests (``issueN_flush`` 1,
       ``issueN_override`` 0)
     - all 1
     - as the channels report it

An upset of the configuration fault flag itself sets ``fault_channel`` and ``fault_frozen`` in U+1,
makes the DFI ports idle and removes the channels' notices from U+2, and gives flush notices for
dropped requests from U+3. A ``fault_channel`` bit that an upset of the snapshot's clear mask
would clear stays 1, since that clear comes in U+1 together with the freeze, and a set wins.

No command computed from the upset value reaches a DFI port, and no command at all leaves from U+3
on, REF included. The router takes every request from U+2 on and returns it at once as a flush
notice, the first in U+4, so the ingress FIFOs keep moving. Requests that the router passed to a
channel before U+2, including any that it passed on in U and U+1 because of the upset, and that had
no notice by U+2 get no notice and are lost, as in a frozen channel. The matching rule of Issue
notices holds with R = U+2. The notices of U+1 and U+2 are the channels' own. The request of a
notice in U+1 gets both column commands and that of a notice in U+2 only its first, and these
commands reach the DRAM. The data path discards the notices, as for any freeze, but must still
send the write data of these column commands, at most two per channel.

``dfiN_cke`` keeps its value of U+2 until the reset. An acknowledge that is high at the freeze
stays high until the PHY lowers its request: with ``dfiN_phyupd_req`` low at the port in cycle T,
``dfiN_phyupd_ack`` is low from T+2, or from U+3 if that is later. No new acknowledge rises from
U+3 on, so PHY update requests are not acknowledged until the reset. In a running channel the
acknowledge falls later, since the request first passes through the partition (see PHY update).

``fault_frozen`` rising on all four channels in one cycle, with ``fault_recovery`` at 0 on each
channel that was not recovering, marks a configuration fault. ``FAULT_STATUS`` shows the same
through its synchronizers. Writes to ``FAULT_STATUS`` do not clear ``fault_channel`` while the
channels are frozen. Register writes start copies as usual, and a ``fab_clk`` reset copies the
registers again, but neither ends the fault. A ``sched_clk`` reset ends it, after which the block
behaves as after any ``sched_clk`` reset alone (see Resets), with a copy taken afresh from the AHB
registers. A second upset can end it too. An upset of the ``sched_clk`` reset synchronizer resets
the ``sched_clk`` domain (see below) and with it the fault. An upset that clears the configuration
fault flag opens the DFI ports, the notices and the router for one cycle, and ends the fault once
the check no longer sees the first upset, which is at once for an event flop or an event mask and
after the next copy for a copied register or its parity. The partitions have run on behind the
frozen lanes, so the commands that then leave rest on open rows and a refresh state that differ from
the DRAM's.

Upsets in the other registers that both copies of a channel read alike are not detected. The
specification lists them with their outcomes (Pulsatilla-SCHED specification, Release 1.1,
Registers read in common). At the ports they show as a request issued to the wrong row, column,
bank or direction, a request lost with no notice or issued twice, a notice that falls outside the
matching rule, an injected command, fault injection or fault clear that software did not write, a
copy that is lost while ``FAULT_STATUS[12]`` reads 1, or a one-cycle rise of ``fault_frozen[N]`` on
a running channel. The data path takes that rise as the loss of every outstanding request of
channel N, while the channel goes on issuing them. The commands of such a request still keep the
timing of the copied registers. An upset in an AHB register is copied like a written value and used
by every channel, and software finds it by reading the register back. An upset of the
``sched_clk`` reset synchronizer resets the ``sched_clk`` domain alone, with no fault reported and
CKE low on every channel.

Ordering
~~~~~~~~

Requests to one bank of one channel are issued in the order in which the router takes them from
the ingress FIFOs. Requests on one AXI channel leave their FIFO in acceptance order, and the
router takes a FIFO's output only in that order (a request that waits for a bank credit or for
its channel holds back only the requests behind it in its own FIFO, and the other port's
requests can enter meanwhile). Reads to one bank of a channel are therefore
issued in acceptance order, and so are writes. Between a read and a write to the same bank,
the order is the router's. When both FIFO outputs hold a request for the same channel in one
cycle, the one with the higher AxQOS enters first, and at equal AxQOS the port that did not win
the previous such tie on this channel goes first (AR wins the first tie after reset). A request
on one port is therefore ordered after a request to the same bank on the other port when it is
accepted after the other request has left its FIFO. On an idle block that takes 6 ``sched_clk``
cycles from the handshake at most. Requests to different banks may be issued in any order that
the pick rule gives. Reads therefore pass writes only across banks.

Configuration
~~~~~~~~~~~~~

Every register write, and each reset of either domain, starts a copy of all register values into
the ``sched_clk`` domain by a request and acknowledge handshake. ``FAULT_STATUS[12]`` reads 0 in
every transfer after a register write until the copy that carries the write has been taken. It
reads 1 from the address phase sampled at the fifth ``fab_clk`` edge after the ``sched_clk`` edge
that takes that copy (the sixth when those edges nearly coincide) until the next write, or up to
the edge at which the ``fab_clk`` side takes a reset (see Resets).
Register writes that come while a copy runs are
carried by the next copy. The scheduler issues nothing after a ``sched_clk`` reset until the first
copy has been taken.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``fab_rst_n`` alone
     - AHB registers take their reset values. AR and AW ready fall at the assertion and stay low
       until the FIFO handshake ends. Both ingress FIFOs are emptied, and the requests that the
       router has not taken from them are lost with no notice (see below). Requests that the
       router has taken are issued and notified as usual. The scheduler works from its earlier
       copy of the registers until the copy of the reset values is taken, so a REF can still
       leave a channel until then. From that copy on ``CTRL.enable``, ``CTRL.refresh_en`` and
       ``CTRL.cke`` are 0 in the scheduler, so requests still in the channels are issued with CKE
       low. A ``fab_clk`` reset alone is therefore safe only while the channels are idle.
   * - ``sched_rst_n`` alone
     - The ``fab_clk`` side takes the reset at the second ``fab_clk`` rising edge after the pin
       falls (the third when the fall comes within a setup time of an edge). The last AXI
       transfer is taken at that edge, and AR and AW ready are 0 after it. The channels, router
       and fault logic take the reset at the second ``sched_clk`` rising edge after that
       ``fab_clk`` edge (the third when the two edges nearly coincide), which is 3 to 5
       ``sched_clk`` edges after the pin falls at the nominal clocks. Up to that edge the channels
       run on. The DFI, notice and fault output registers take the reset one edge later, so the
       commands and notices that leave are whole, the last of them launched at the edge of the
       reset. From the next edge the DFI outputs are idle (deselect, address and bank 0, ODT 0,
       ``phyupd_ack`` 0), ``dfiN_cke_p0`` and ``dfiN_cke_p1`` are 0, no notice leaves and the
       fault outputs are 0. The requests inside the block, in the ingress FIFOs included, are
       lost with no notice. A request whose first column command and notice are launched at the
       edge of the reset loses its second column command, and the data path must still send the
       write data of the first. An acknowledge that is high then falls, and rises again by the
       rule of PHY update while ``dfiN_phyupd_req`` stays high. AHB registers keep their values,
       except ``CTRL.enable`` and ``CTRL.refresh_en``, which the ``fab_clk`` side clears with the
       FIFOs' write sides. The registers are copied again, and nothing is issued until that copy
       is taken.
       ``dfiN_cke_p0`` and ``dfiN_cke_p1`` return to ``CTRL.cke`` at the sixth ``sched_clk`` edge after the edge that takes the copy. Software
       then closes the open rows and sets ``CTRL.enable`` and ``CTRL.refresh_en`` again (see
       Enable and initialization). In release 1.1 this reset also ends a configuration fault,
       which neither a register write nor a ``fab_clk`` reset ends (see Retiming and
       configuration faults).
   * - both together
     - Both of the above.

No port accepts a transfer while the logic behind it is in reset. A reset shorter than its
minimum length may leave the block in an undefined state. Because ``sched_rst_n`` acts only at
clock edges, the DFI, notice and fault outputs are undefined at power-up, and while either clock
is stopped, until the ``sched_clk`` rising edge after the one at which the ``sched_clk`` domain
takes the reset. The PHY must hold the DRAM's CKE and ODT low and ignore DFI commands until then.

The ports accept transfers again at a fixed point after the release, counted in ``fab_clk``
rising edges from edge 0, the first edge at which the released pin is seen high (for both pins,
the one released later). The numbers are the same for ``fab_rst_n`` alone, ``sched_rst_n`` alone
and both, and assume a fabric and software that wait with their requests.

.. list-table::
   :header-rows: 1

   * - port
     - edge that raises the ready signal
     - first transfer taken at edge
   * - ``axi_arready``, ``axi_awready``
     - 9 or 10
     - 10 or 11
   * - AHB (``ahb_hreadyout`` stays 1)
     - 10 or 11, internally
     - 11 or 12

Each reset runs the same handshake. Edge 1 releases the ``fab_clk`` reset synchronizer, edge 3
shows the ``sched_clk`` side stopped, edge 4 clears the pointers and edge 5 lets the ``fab_clk``
side run. The ``sched_clk`` side sees this two of its own edges later and resumes on the third,
and the ``fab_clk`` side sees that resumption at edge 8 or 9. The earlier value holds when the
first ``sched_clk`` edge after ``fab_clk`` edge 5 comes less than 5.716 ns after it, which is
4 phases in 5 at the nominal clocks. The AHB slave waits for the same handshake in
``config_sync`` and resamples its end through one more two-stage synchronizer, so an address
phase sampled before edge 11 or 12 is ignored (a write is dropped and a read returns 0).

After a ``fab_clk`` reset alone, ``config_sync`` requests the copy of the reset values at edge 9 or
10 and the scheduler takes it at the third ``sched_clk`` edge after the request. A REF that a
channel picked before that edge reaches ``dfiN_`` in the fifth cycle after it at the latest, which
at the nominal clocks is at most 158 ns after edge 0. The window in which a REF can still leave
therefore runs from the assertion of ``fab_rst_n`` to that point.

A ``fab_clk`` reset alone in mid-traffic loses requests as follows. The request accepted at the
last ``fab_clk`` edge before the assertion is always lost, because its write pointer is never
published. An earlier request is issued and notified if the router takes it from its FIFO by the
fourth ``sched_clk`` edge after the assertion (the fifth when the assertion comes within a setup
time of a ``sched_clk`` edge), and lost with no notice otherwise. Which requests the router takes
in that time depends on the phase of the clocks, on the router's credits and on the order in which
it serves the two FIFOs, and is not specified further.
