Pulsatilla-SCHED specification
==============================

Pulsatilla-SCHED is the command scheduler of a four-channel DDR2 controller in IHP SG13G2. It runs
at 140 MHz (``sched_clk``) against PHYs at 280 MHz, takes read and write requests from AXI4
address channels at 100 MHz (``fab_clk``), and issues one DRAM command per cycle and channel.
Each channel is a hardened partition, ``sched_channel``, placed four times. Inside it two copies
of the scheduler run in lockstep, two cycles apart, and a command reaches the PHY only when both
copies produce it. The ports and registers are given in the Pulsatilla-SCHED interface
specification, and this document describes how the block produces them.

Structure
---------

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - function
   * - top
     - ``axi_ingress`` (``u_ar_ingress``, ``u_aw_ingress``)
     - 8-entry asynchronous FIFO per address channel, with Gray pointers through ``sync_cell``
       and the reset handshake described under Resets
   * - top
     - ``request_router``
     - channel decode, AR and AW merge, per-bank credits, one request per channel per cycle into
       the router register
   * - top
     - ``ahb_regs``
     - AHB-Lite slave and the registers, in ``fab_clk``
   * - top
     - ``config_sync``
     - copies the registers into ``sched_clk`` by request and acknowledge, from release 1.1
       with a parity check
   * - top
     - ``fault_collect``
     - sticky fault flags, recovery and frozen flags at the fault outputs, status towards
       ``FAULT_STATUS``
   * - top
     - ``dfi_retime``, ``notice_retime``
     - one register stage on every DFI signal (south strip, under each partition) and on every
       issue notice (east edge), from release 1.1 in three voted lanes
   * - top
     - ``clock_mux``, ``clock_gate``, ``reset_sync``, ``sync_cell``
     - wrappers around kit cells and synchronizers
   * - partition
     - ``channel_input``
     - input registers, and the two-cycle delay line in front of the shadow copy
   * - partition
     - ``sched_core`` (``u_primary``, ``u_shadow``)
     - bank queues on ``queue_sram``, head slots, bank and channel timers, refresh, pick,
       cancellation walk
   * - partition
     - ``delay_line``, ``lockstep_compare``
     - the primary's outputs wait two cycles and are compared with the shadow's, and only equal
       outputs load the checked register that drives the partition's outputs
   * - partition
     - ``recovery_seq`` (``u_recovery_a``, ``u_recovery_b``)
     - the recovery after a mismatch, in two compared copies

Requests
--------

A request is one 64-byte line. The router decodes the AXI address into channel, bank, row and
line (Pulsatilla-SCHED interface specification, AXI4 address channels) and passes the partition
``{write, id, bank, row, line}``. A request is issued as ACT (when its row is not open, after a
PRE when another row is open), then two column commands in consecutive cycles, to columns
``{line, 3'b000}`` and ``{line, 3'b100}``. One AXI channel at 100 MHz can therefore supply 200
million column commands per second, and one DRAM channel can take 140 million.

The queue entry is one 32-bit SRAM word.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [13:0]
     - row
   * - [20:14]
     - line
   * - [26:21]
     - ID
   * - [27]
     - write
   * - [28]
     - even parity over ID and write ([27:21]), written by each copy from its own input
   * - [31:29]
     - 0

Pipeline and latency
--------------------

On an idle channel, a request that stands at the ingress FIFO output in cycle 1 has its first
command at the DFI port in cycle 9, a latency of 9 cycles, and at the partition's outputs 6 cycles
after it is at ``req_``. Each row up to cycle 8 names the register that is loaded at the end of
that cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 1
     - router register
   * - 2
     - partition input register in ``channel_input``
   * - 3
     - SRAM write on port A, head slot written (bypass), row-hit flag computed
   * - 4
     - pick, primary command register
   * - 5, 6
     - delay line; the shadow's command register is loaded in cycle 6
   * - 7
     - compare, checked register in the partition
   * - 8
     - ``dfi_retime`` register at the top
   * - 9
     - command at the DFI port

The requirement bounds this latency at 11 cycles, which leaves two cycles for the top's long
routes. The first command is the ACT when the bank is closed, or the first column command on a
row hit. The FIFO crossing ahead of cycle 1 is not part of the bound. The handshake edge writes
the entry, the next ``fab_clk`` edge publishes the Gray write pointer, two ``sched_clk`` edges
synchronize it, and the third loads the FIFO's head register, which is the FIFO output. From the
handshake that is 4 or 5 cycles, depending on the phase of the two clocks.

The issue notice of a request leaves the partition in the cycle of its first column command and
passes ``notice_retime`` at the top, one stage like ``dfi_retime``, so the notice is at
``issueN_`` in the cycle in which the column command is at ``dfiN_``.

Bank queues and head slots
--------------------------

Each copy keeps eight bank queues of 32 entries in one ``RM_IHPSG13_2P_256x32_c2_bm_bist``
behind the wrapper ``queue_sram``. The queue of bank b uses SRAM words ``{b, index}``. Port A
writes, port B reads. ``A_DLY`` and ``B_DLY`` are tied to 1, the BIST inputs are inactive and the
bit masks are all ones. The shadow writes and reads inverted words.

Each bank has three pointers of 5 bits and a lap bit: the write pointer (next word to write),
the read pointer (next word to load into a head slot) and the retire pointer (oldest word not yet
retired). Every request is written to SRAM in cycle 3, whether or not it also goes straight into
a head slot. A word stays live from its write until its retirement, which is the checked credit
return of its request. The router holds 32 credits per bank, so the live words of a bank never
exceed 32.

Ahead of the SRAM each bank has ``HEAD_DEPTH`` head slots in flops, a small in-order FIFO
whose first entry is the bank's head. Only the head can be picked, so requests to one bank are
issued in arrival order. Each bank's slot registers sit behind their own ``clock_gate``, enabled
when the bank's slots are written.

A request goes straight into the next free slot of its bank (bypass) in cycle 3 when the bank's
read pointer equals its write pointer and no read of the bank is in flight. The read pointer then
advances with the write pointer. Otherwise the request waits in SRAM and is loaded by a refill.

Port B reads one word per cycle. A bank asks for a refill when it has more free slots than reads
in flight, counting a slot freed by this cycle's pick, and has a word that was written in an
earlier cycle and not yet loaded. The bank whose slot the pick frees in this cycle has priority,
and otherwise the lowest-numbered bank that asks. The read address is driven in cycle P, the
read data is registered at the end of cycle P+1 with no logic ahead of the register, and the
entry is written into its slot with its row-hit flag at the end of cycle P+2, so it can be picked
in cycle P+3. A word is never read in the cycle in which it is written.

Because every request takes two column commands, a bank uses one head every two cycles, and two
head slots cover the three-cycle refill loop. A single-bank row-hit stream therefore gives one
column command per cycle at ``HEAD_DEPTH`` 2, and three slots give the same rate. The delivered
partition has ``HEAD_DEPTH`` 2.

Pick rule
---------

Every bank and channel timer is a down counter with a registered flag per command type that says
whether the command is legal in the next cycle. The timing rules are those of the register
``TIMING0`` and ``TIMING1`` fields (Pulsatilla-SCHED interface specification, Registers). Each
head carries a registered row-hit flag, which is set when its row equals the open row of its
bank.

In each cycle the pick chooses at most one command:

1. the oldest head whose column command is legal (row hit, ``t_rcd`` met, ``t_wtr`` or ``t_rtw``
   met);
2. otherwise the oldest head whose ACT (bank closed, ``t_rc``, ``t_rp``, ``t_rrd`` and ``t_faw``
   met) or PRE (bank open on another row, ``t_ras``, ``t_rtp`` and ``t_wr`` met) is legal.

A row miss can wait behind row hits to other banks until the next refresh or injected command
closes the banks.

A picked first column command frees the head slot, starts its bank's refill, and forces the
request's second column command in the next cycle, when nothing else is picked. The pick also
drives the refill address to port B in the same cycle.

Oldest is the order in which requests became heads, kept in an 8 x 8 age matrix over the heads.
A request becomes head when it enters the first slot of its bank. Heads that become heads in the
same cycle are ordered by bank number, the lower bank being older. Within a bank this order is
arrival order, and on a lightly loaded channel, where a request becomes head on arrival, it is
arrival order between banks too. It is not arrival order in general. An exact arrival stamp does
not fit the SRAM word, and a stamp array in flops would cost about 2,000 flops per copy.

Example (design review R4), with ``t_rcd`` 6, ``t_ras`` 12 and ``t_rrd`` 12 so that head order and
arrival order differ. A0 and A1 arrive for bank 0, A0 for row 1 and A1 for row 2, and then B0 for
the idle bank 1. A0 and B0 are heads, with A0 older. A0 is activated and read. When A0's first
column command frees its slot, A1 becomes head, after B0. The commands are therefore ACT bank 0
row 1, READ, READ (A0), ACT bank 1 (B0), PRE bank 0 (for A1, once ``t_ras`` allows), READ, READ
(B0), ACT bank 0 row 2, READ, READ (A1), although A1 arrived before B0. The testbench's ``pick``
run checks this order.

Commands leave on phase 0. Phase 1 is deselected.

Refresh, injection and PHY update
---------------------------------

Special work is taken in this priority: recovery, PHY update, refresh, injected command, normal
pick. None of them comes between the two column commands of a request.

Refresh runs only with ``CTRL.refresh_en``, the configuration copied and ``dfiN_init_complete``. A
counter loads ``t_refi`` when a REF is picked, at the start of a cancellation walk and in every
cycle in which refresh is off, and counts down. ``CTRL.refresh_en`` resets to 0, so after a
``sched_clk`` reset the first REF falls due ``t_refi`` cycles after the copy that sets it. When the
counter reaches zero the refresh is due and the pick issues no normal command. One PRE all closes
the open banks once every open bank's ``t_ras``, ``t_rtp`` and ``t_wr`` allow. REF follows when no
bank is open, every bank's ``t_rp`` and ``t_rc`` have passed and ``t_rpa`` has passed since the PRE
all. Normal issue resumes ``t_rfc`` after the REF. If no bank is open the PRE all is skipped.
Because the counter restarts at the REF, the mean refresh interval is ``t_refi`` plus the closing
time, so ``t_refi`` must be programmed below the DRAM's tREFI by the longest closing time
(``t_ras`` plus ``t_rpa``, about 11 cycles at the reset values).

This margin does not hold across a recovery. The counter then restarts at the walk start, S in the
recovery table below, which is ``t_rfc`` - 3 cycles after the recovery's REF leaves the partition.
The next REF is picked ``t_refi`` plus the closing time after S and leaves the partition 4 cycles
after its pick, so it follows the recovery's REF by ``t_refi`` + ``t_rfc`` + 1 cycles plus the
closing time. That interval is longer than the bound above by ``t_rfc`` + 1 cycles (21 at the reset
values). The interval that ends at the recovery's REF can also be longer than ``t_refi`` plus the
closing time, when the mismatch blocks a REF that was due, by up to the recovery's drain and
``t_rpa``. The specification derives no margin for either interval, so with ``t_refi`` set only by
the rule above, the DRAM's tREFI can be exceeded in the intervals around each recovery.

An injected command is taken from ``INJECT`` and follows the same path as a refresh: PRE all if a
bank is open, ``t_rpa``, the command as written, then ``t_rfc`` after a REF, ``t_rpa`` or ``t_mrd``,
whichever is longer, after a PRE all, and ``t_mrd`` after any other command, except a recovery's
PRE all and REF (Pulsatilla-SCHED interface specification, Timing fields). An injected PRE or
PRE all starts the ``t_rp`` timers of the banks that it precharges, like the scheduler's own. The banks are closed afterwards. A new injection that arrives before the pending
one has been issued replaces it, and a due refresh goes ahead of a pending injection.

A PHY update request stops the pick from starting anything new. The acknowledge is raised by both
copies and passes the delay line and the compare like a command, so it keeps its place in the
command stream. It rises once ``rd_idle`` cycles have passed since the last READ and ``wr_idle``
since the last WRITE, counted at the same pipeline stage as the commands, so the command, read
data and write data interfaces are idle at the DFI when it arrives (second design review, case
1). It stays high, with no command, until the request is seen low.

Lockstep
--------

``channel_input`` registers every partition input once for the primary copy and delays it two
more cycles for the shadow. The shadow's reset is asserted with the partition's and released two
cycles later. The retire signal (the checked credit), the halt and the start of the cancellation
walk also reach the shadow two cycles after the primary. Every input, the reset release and the
flush included, therefore reaches the shadow exactly two cycles after the primary (design review
R7).

The shadow stores every queue bit inverted, in SRAM and in the head-slot flops, and produces the
same outputs as the primary. The compared set is the phase 0 command with bank, address, ODT and
CKE, the issue notice (valid, write, ID, flush, bank and override), the credit return,
``phyupd_ack``, the per-bank open flags, the end of the walk and the port A write (valid and bank),
54 bits in all. ``delay_line`` holds the primary's compared outputs, and whether its walk notice
passed the parity, for two cycles, and ``lockstep_compare`` loads the checked
register with them only when they equal the shadow's. On a difference the checked register takes
idle values in that cycle and stays blocked, the partition pulses ``fault_mismatch`` towards
``fault_collect``, and the recovery starts.

The compare stage's own state exists twice. The checked register (42 bits), the blocked flag and
the frozen flag each have a copy that loads the same next value and stores it inverted, so that
synthesis cannot merge it with the original. Each copy is compared with its original in every
cycle, and a difference is handled as a freeze found in that cycle: nothing passes, no recovery
command is loaded, and in the next cycle ``fault_mismatch`` pulses and both frozen flags are 1.
While the checked register is blocked or frozen it holds idle values, apart from the recovery's
commands. CKE keeps its last checked value instead, and ``phyupd_ack`` stays high until the request
falls and is not raised again. Where the two copies of one of these two bits differ, that bit is
reloaded from the primary's delayed output instead, so an upset value never stays.

If an upset value first stands in one of these flops in cycle U, the partition's outputs carry it
in cycle U, ``fault_mismatch`` and ``fault_frozen`` are 1 in U+1, and ``fault_channel[N]``,
``fault_recovery[N]`` and ``fault_frozen[N]`` at the top are 1 in U+2. When the upset sets the
primary frozen flag, the partition's ``fault_frozen`` is already 1 in U, so ``fault_channel[N]``
and ``fault_frozen[N]`` rise in U+1 and ``fault_recovery[N]`` still in U+2. The DFI and notice
ports show the upset value in U+1 only, through ``dfi_retime`` and ``notice_retime``, and are idle
from U+2. A simulation that flipped each kind of flop in turn (a command bit, CKE, the notice valid
bit, a bit of the copy, each flag and each flag's copy) gave exactly these cycles at the ports and
for ``fault_channel[N]``. The cycles of ``fault_recovery[N]`` and ``fault_frozen[N]`` are derived
from ``fault_collect``, which registers both from the partition's flags in the same way. The
duplication adds 44 flops per partition. ``recovery_start``, ``fault_mismatch`` and
``fault_recovery`` remain single flops: an upset in ``recovery_start`` starts an orderly recovery
that sets no fault, one in ``fault_mismatch`` sets ``fault_channel`` without a freeze, and one in
``fault_recovery`` holds the router off for a cycle. The flag that marks a port A difference is a
single flop as well. An upset that sets it lasts one cycle outside a recovery and within one lets
that recovery's walk pass the primary's order, and an upset that clears it during such a recovery
freezes the channel unless the walks' differing steps have already passed. In release 1.0 the retiming registers at the
top are single as well, so an upset there reaches a DFI or notice port for one cycle with no fault.
Release 1.1 holds them in three voted lanes (see Release 1.1).

The AHB register ``FAULT_INJECT`` arms one channel's ``channel_input`` to flip one chosen bit of
the next request that enters the shadow, so the comparator, the recovery and the fault path can
be tested through ports.

Recovery and cancellation
-------------------------

After a mismatch, ``recovery_seq`` closes the channel's input (``fault_recovery`` is 1, so the
router sends nothing), and halts both copies, which then pick nothing. It times the DRAM from the
checked command stream, since that is what the DRAM received: it waits ``t_ras`` after the last
ACT, ``t_rtp`` after the last READ, ``t_wr`` after the last WRITE and ``t_rfc`` after the last
REF, issues PRE all, waits ``t_rpa``, issues REF, waits ``t_rfc``, and starts the cancellation
walk. The REF and its wait are left out when ``CTRL.refresh_en`` is 0, so that no REF leaves a
channel whose DRAM software may still be initializing. Each copy of the sequencer reads its
channel input's ``cfg_refresh_en`` in the last cycle of its ``t_rpa`` wait, when it chooses
between REF and the walk, and copy B reads the shadow's input, which carries the same value two
cycles later. A copy of the registers taken after that cycle does not change the sequence. The
recovery ignores the comparator until the walk starts, so a mismatch in the cycle after a REF or
an ACT cannot shorten a DRAM timing (design review R8).

The walk restores both copies from their retire pointers, which only checked credits advance.
Each copy reads every live word of each bank, bank 0 first and each bank from its retire pointer
upwards, so in queue order, and sends each as a notice with ``issueN_flush`` set, its ID, write
flag and bank, and a credit for its bank, one per cycle. This includes a request whose first
column command passed the compare and whose second did not, whose flush notice overrides the
earlier issue notice (second design review, case 2). That request is the oldest live word of its
bank, since every older one has had its checked credit, so its notice is the first of its bank in
the walk. Each core marks it from the checked stream: a checked issue notice (flush 0) sets a flag
with the notice's bank, the checked credit of that bank clears it, and while the flag is set the
walk's first notice of that bank carries ``issue_override`` and clears it. The checked notice
reaches the shadow two cycles late, like the retire signal. Each walk
credit advances its bank's retire pointer like a column credit, so the retire pointers reach the
write pointers when the last walk credit returns. At the end of the walk the head slots are
emptied, the banks closed and the timers made legal. The refresh counter restarts at the start
of the walk. The walk's notices are compared like any other output, with two exceptions. Where the
ID or write flag of a notice differs between the copies, the checked notice takes the primary's,
or the shadow's where the primary's word fails its parity, and the channel freezes only when both
words fail it. A single upset that makes the two words differ lies either in the shadow's input
path, and the shadow's word then passes its parity because each copy writes the parity from its
own input, or in one copy's SRAM word or capture register, whose word then fails it. Either way
the notice carries the request's own ID and write flag. A request whose bank differs between the
copies is found at the shadow's port A write, two cycles after the primary's, before any of its
commands reaches the compare. The shadow has then filed it under another bank, so the two walks
run in different orders. From that difference to the end of its recovery the walk passes the
primary's notices with their bank, override and credit, and checks that both copies send a
notice, a credit and the end of the walk in the same cycles and that the primary's words pass
their parity. The difference lies in the shadow's input path, so the primary's notices are the
requests' own, in bank and queue order.

In the cycle in which the checked walk end reaches a halted copy, every retire and read pointer
of that copy is set to its write pointer, in the shadow two cycles later. In a copy without a
difference the last walk credit has already returned and nothing changes. In a shadow that filed
a word under another bank it removes the offsets that the primary's walk credits leave, one word
in each of the two banks, and the lap of a queue that took a 33rd word, whose SRAM overwrote the
queue's oldest word. No request is written into a copy while its recovery is in the walk. A
request reaches the partition only when ``fault_recovery`` was 0 two cycles before, so the last
one before a mismatch is written by the primary in F+3, no later than ``flush_start``, and the next
one only after the recovery has ended. A port A write in either copy from the cycle after its
``flush_start`` to the cycle of its alignment therefore comes from an upset, for example of
``fault_recovery`` from 1 to 0 in the partition or in ``fault_collect``, and it freezes the
channel, since the alignment could otherwise retire its word without a notice.

The recovery runs in these cycles, where F is the compare cycle of the first difference:

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - F+1
     - checked outputs idle, ``fault_mismatch`` pulses, ``fault_recovery`` is 1
   * - F+2
     - halt at the primary (F+4 at the shadow)
   * - P
     - PRE all, in the first cycle from F+6 on that meets ``t_ras``, ``t_rtp``, ``t_wr`` and
       ``t_rfc`` from the last checked ACT, READ, WRITE and REF, ``t_mrd`` from an injected MRS or
       EMRS, and 4 cycles after the checked ``phyupd_ack`` is low. It waits no ``t_rpa`` after a
       PRE all, which DDR2 takes as a new start of the precharge period.
   * - P + ``t_rpa``
     - REF, only if ``CTRL.refresh_en`` is 1 (otherwise S = P + ``t_rpa`` - 3)
   * - S = REF + ``t_rfc`` - 3
     - ``flush_start`` at the primary (S+2 at the shadow), so that the first walk notice reaches the
       compare once ``t_rfc`` has passed
   * - S+7 on
     - flush notices at the partition's ports, one per cycle, in bank order
   * - W+5
     - ``fault_recovery`` falls, where W is the primary's ``walk_done`` cycle

If the configuration is not copied, the PHY is not initialized or CKE is low when the drain ends,
no PRE all or REF is issued and the walk starts in the next cycle. The per-bank open flags are not
compared during the walk, since the cores clear them only at its end. A fault injected on any bit of a
request ends in a completed recovery. F is then the compare cycle of the first command or notice
that differs, or of the shadow's port A write after a bank flip.

``recovery_seq`` exists twice. Copy A runs with the primary's timing. Copy B receives its inputs
two cycles later and stores its state inverted. Copy A's outputs wait two cycles and are compared
with copy B's every cycle, and the recovery's commands and the select of the output multiplexer
pass only when they agree (second design review, case 6).

A difference during the walk that these rules do not resolve, or a difference between the two
recovery copies at any time, freezes the channel. The walk leaves unresolved a difference in its
steps, a bank, override or credit bank that differs outside a recovery after a port A difference,
an ID or write flag whose words both fail the parity, a primary word that fails it after a port A
difference, and a port A write during the walk. It then issues nothing until the next ``sched_clk`` reset, and
``fault_recovery`` stays 1. The router drops every request for a frozen channel and returns it at
once as a flush notice generated at the top, so the ingress FIFOs keep moving and the other
channels are not blocked (second design review, case 3). The router's notice carries the bank of
the request and override 0. ``fault_collect`` registers the partition's ``fault_frozen`` once, and
that register drives the router, the ``fault_frozen`` output and ``FAULT_STATUS``. Requests that
were inside the partition when it froze get no notice, and the data path must take the rise of
``fault_frozen`` as the loss of every outstanding request of that channel, from the cycle given
in the interface specification (Issue notices).

A single upset in a head slot, a timer, the age matrix or an open-row flag of either copy is
cleared by the walk, since the walk reads the SRAM words. A single upset in the ID or write field
of a live SRAM word of either copy, or a flip of the ID, write or bank field at the shadow's
input, ends in a completed recovery (second design review, case 4, and design review W1 to W3).
A single upset of a retire or write pointer makes the two walks take different numbers of steps
and freezes the channel. An upset of a read pointer gives a pick difference, an equal walk and a
completed recovery, and the alignment restores the pointer. An upset of a copy's alignment signal
freezes the channel when it comes while that copy is halted before its walk, and has no effect
otherwise.

Resets
------

``reset_sync`` releases each reset two clock edges after the pin rises. ``test_mode`` bypasses
it. ``fab_rst_n`` is the fabric's own reset and acts at once on the ``fab_clk`` side, through the
clears of its registers. ``sched_rst_n`` is sampled like data by a ``fab_clk`` synchronizer
(``u_sched_reset_seen_sync``), whose output stops the ingress write sides, clears ``CTRL.enable``
and ``CTRL.refresh_en`` and gates AR and AW ready, all at the second ``fab_clk`` edge after the
pin falls. The ready gate is an AND at each ready port, so the fall is a timed path from a
register and not a clear. The ``sched_clk`` synchronizer samples that output, so the
``sched_clk`` domain, the partitions included, enters the reset at the second ``sched_clk`` edge
after the ``fab_clk`` side has, when no AXI transfer can be taken any more. The PHYs, the data
path and the safety controller sample the domain's ports and are not reset with it, and a port
register that cleared between edges would show them a command or notice that is part old and
part idle. The DFI and notice lanes and the fault output registers therefore take the reset as
data, one edge after the rest of the domain, and static timing times it like any other path.
A reset of one domain also empties both sides of each ingress FIFO and of ``config_sync``,
through a handshake that never changes a pointer asynchronously. The pointer registers have no
asynchronous reset. Each side stops first (``axi_axready`` low on the write side, no read on the
read side), tells the other side through a synchronizer, clears its pointer synchronously only
when both sides have stopped, and resumes only when neither side is in reset or still clearing.
A reset of one domain therefore never changes a value that the other domain is sampling (second
design review, case 5).

``CTRL.enable`` and ``CTRL.refresh_en`` in ``ahb_regs`` have their own asynchronous reset from the
``fab_clk`` reset of both pins, the one that also resets the FIFOs' write sides and the
``fab_clk`` half of ``config_sync``. A ``sched_clk`` reset therefore clears them while leaving the
other registers, and the copy that follows the reset carries them as 0. The last read that the
reset lets through has its address phase at the edge that clears them and starts the copy, and
returns them and ``FAULT_STATUS[12]`` as 0. Those bits of a ``CTRL`` or ``FAULT_STATUS`` read
leave the read data register through an AND with the same reset, a path that static timing times
like the AR and AW ready gates. The router then takes no
request and no REF leaves a channel until software sets them again, which it does once it has
closed through ``INJECT`` the rows that the DRAM still holds open, since the scheduler takes every
bank as closed after the reset. A ``fab_clk`` reset alone clears them with the other registers, but
the scheduler works from its earlier copy until it takes the copy of the reset values, and the
interface specification (Resets) gives that window.

The minimum reset assertion is 4 cycles of the domain's own clock, with both clocks running. It
covers the two-stage synchronizer at both edges of the pin and the slowest pipeline in the domain, and the FIFO
handshake extends itself for as long as it needs after the release. The 28.6 ns of ``sched_rst_n``
span at least two ``fab_clk`` edges away from the pin's own edges, so the ``fab_clk`` side holds
its sample low for at least two of its cycles, and the ``sched_clk`` synchronizer sees that at two
of its own edges at least.

Protocol models
---------------

Two Murphi models check the protocol that this specification gives. ``model/messages.m``
holds the messages of one channel: requests from the router, the credit returns, both copies of
``sched_core`` with the inputs that ``channel_input`` delays for the shadow, the delay line, the
comparator, ``recovery_seq``, the notice register and the data path that receives the notices.
``model/pipeline.m`` holds the queue pipeline of one copy: the port A write, the bypass, the
refill read, the capture register, the head slots with their row-hit flags, the age of the
heads, the pick and the forced second column command. Both advance one ``sched_clk`` cycle per
step. A request is named by a tag that stands for its fields, and a message that arrives in a
state that does not expect it is an error.

``make model`` runs both with rumur on 4 threads, outside CI, and takes about four minutes. A model fails on an error, on a
cover point that is never reached, on a run longer than 300 s, or on output that cannot be read.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - checks
   * - ``messages``
     - 1 channel, 2 banks, 2 words and 2 router credits per bank, 3 requests alive at once, 2
       faults (a transient difference at the comparator, a difference between the recovery
       copies, or an injected ID flip) or a single injected bank flip or upset of the ID or
       write field of a live SRAM word of either copy, and 1 ``sched_clk`` reset
     - every accepted request ends once, with an issue notice and its column credit or with a
       flush notice, which may follow the issue notice of a request whose second column command
       was blocked; the data path finds the request of every notice from its bank, direction and
       override alone, by the rule of the interface specification (Issue notices), and a notice
       that matches no request or another one is an error; every notice carries its request's
       own ID and write flag; a copy that filed a word under another bank is aligned before the
       next request reaches it; the router's credits plus the credits
       held by requests equal the depth in every state; issue notices keep bank order; no
       difference without a fault; the channel can always drain, or when frozen keeps its FIFOs
       moving
   * - ``pipeline_head2``
     - ``HEAD_DEPTH`` 2, 2 banks, 3 words per bank, 2 rows, 5 requests
     - every request is issued once with both column commands, to the head of its own bank, on
       the open row; the retired word is the request that completed; port B never reads a word
       that holds no request, including one written in the same cycle; no slot is written in a
       full bank; bank order; every request can leave
   * - ``pipeline_head3``
     - ``HEAD_DEPTH`` 3, 4 words per bank, 6 requests
     - as ``pipeline_head2``

Results of ``make model`` (rumur v2025.02.02, four threads held to three CPUs):

.. list-table::
   :header-rows: 1

   * - model
     - states
     - time
     - result
   * - ``messages``
     - 2,424,609
     - 217 s
     - no error
   * - ``pipeline_head2``
     - 16,513
     - 5 s
     - no error
   * - ``pipeline_head3``
     - 79,281
     - 43 s
     - no error

The message model leaves out the DRAM timing. The primary may pick in any cycle, the shadow
repeats the pick two cycles later, and each recovery wait may last any number of cycles from the
minimum (``t_rpa`` and ``t_rfc`` of 1, no timer pending). It also leaves out ACT, PRE, refresh,
PHY update and injected commands, the SRAM pipeline (each bank queue is a list), the other
channels, a ``fab_clk`` reset and the FIFO crossing. A ``sched_clk`` reset clears the whole
domain in one step. At a router notice for a frozen channel the data path skips the requests
still held inside, which the rule's freeze exception counts as lost, and holds the notice to the
rule among the others. A walk step may take one cycle or more, alike in both copies. A bank flip
and an SRAM upset are the only fault of their run, so the model does not meet them with a second
fault during their recovery (design review W7), and an ID flip meets no SRAM upset (W8). A word
that the shadow files under the other bank of a full queue is appended, where the SRAM overwrites
the queue's oldest word, which only that copy's walk reads. A different request at the same walk
step counts as a different ID, although the two IDs can be equal in the design. The pipeline
model leaves out the timers, which are one free choice per bank head and cycle, the lap bit
(pointers are kept from the retire pointer), the walk and the halt. It retires a word at its
second column command, three cycles before the checked credit does, so it lets requests arrive
earlier than the router can send them. Fields other than the row are carried by the tag.

The models fix these rules, with F the cycle in which the comparator finds the mismatch:

- ``fault_recovery`` rises in F+1 and the router sends nothing from that cycle on. With the
  minimum waits the primary receives ``flush_start`` in F+3, and the last request that the router
  sent, in F, is written in F+2, so the walk reads it with no cycle to spare. A router that sees
  ``fault_recovery`` one cycle later needs ``flush_start`` no earlier than F+4.
- The checked register stays blocked until the shadow has received ``flush_start``, and passes
  compared outputs again from the next cycle. This holds in every path of the recovery, also
  when it goes from its wait straight to the walk because no command may be issued. A request
  whose first column command the primary picks in F returns its credit with its second column
  command, which leaves the delay line in F+4. Ending the block at the primary's ``flush_start``
  lets that credit pass while the walk also flushes the request.
- The walk reads each bank from its retire pointer at the time it reaches the bank, and never
  resets a retire pointer. Each walk credit advances the retire pointer of its bank like a
  column credit, so the retire pointers reach the write pointers when the last walk credit
  returns. Setting them equal at the end of the walk would let the walk credits still in the
  delay line retire words that no longer exist.
- A freeze blocks the checked register in the cycle in which it is found, so the checked
  outputs are idle from the cycle in which ``fault_frozen`` is 1. The router drops at most one
  request per frozen channel and cycle. A flush notice generated at the top therefore never
  meets a partition notice in ``notice_retime`` (second design review, case 3).
- A request still inside a frozen channel gets no notice and returns no credit until the next
  ``sched_clk`` reset, which ends it without a notice. A request whose first column command
  passed before the freeze keeps its issue notice alone.
- A walk notice whose ID or write flag differs between the copies passes with the primary's, or
  with the shadow's where the primary's word fails its parity. A walk that always takes the
  primary's sends a flush notice with another write flag than its request's after an upset of
  the primary's SRAM word.
- A bank flip must be found at the shadow's port A write. Without that compare no walk can tell
  a bank flip from other differences in order, and no recovery completes after the walks ran in
  different orders. A flip into a full queue makes the shadow's queue one word longer than the
  router's credits allow.
- The checked walk end aligns every queue of each halted copy. Without it a shadow that filed a
  word under another bank keeps the offsets of the primary's walk credits, and the next request
  reaches a copy whose queues differ from the primary's.

Each kind of check, from an unexpected message to the drain property and the cover points, was
seen to fail on a changed copy of its model. Each counterexample below is a directed case in
``tests/cases``, except the ``walk_`` cases, which are cases of the recovery bench
(``make recovery-walk``). A case line is a request, or a control record (bits [40:32] not zero): opcode 1
writes a register (word address in [50:41], data in [31:0]) and waits for the configuration copy,
opcode 2 waits until a channel ([42:41]) has finished a new recovery, and opcode 3 requires every
later request of that channel whose ID is in the mask [31:0] (IDs 32 to 63 when [43] is 1) to be
cancelled before any of its column commands. Each gap counts from the end of the previous
record. Cases with a fault injection have no fixed command order and are judged by the
testbench's general checkers and their own expectations.

.. list-table::
   :header-rows: 1

   * - case
     - counterexample
   * - ``r3_write_read_refill``
     - pipeline model with the bypass allowed while a read of the bank is in flight: a request
       bypasses into a slot ahead of the word that is being refilled (design review R3)
   * - ``recovery_block_end``
     - message model with the block ending at the primary's ``flush_start``: the credit of a
       request picked in the mismatch cycle passes the comparator during the recovery
   * - ``recovery_cke_off``
     - message model with the recovery going from the wait straight to the walk, as it does when
       no command may be issued (``CTRL.cke`` 0), and the block ending one cycle after the
       primary's ``flush_start``: a column command picked after the mismatch passes the
       comparator during the walk
   * - ``flush_same_id``
     - message model with a data path that tells requests apart by ID and write flag alone: it
       takes the flush notice of one write for the override of another write's issue notice
   * - ``walk_primary_parity``
     - message model with a walk that takes the primary's ID and write flag at every difference:
       a read whose primary SRAM word has its write bit upset before it is loaded gets a flush
       notice with write 1 (design review W1)
   * - ``walk_bank_order``
     - message model without the port A write compare: a bank flip freezes the channel at the
       walk, and no recovery completes after walks in different orders (W2)
   * - ``walk_align``
     - message model without the alignment at the checked walk end: after a bank flip's
       recovery the next request reaches a shadow whose queues still differ (W3)
   * - ``walk_full_queue``
     - message model, first run of the changed model: a bank flip files a request under a bank
       that holds the router's full count, so the shadow's queue exceeds it (W4)

Issue notices of requests with the same ID and direction on different banks of one channel can
arrive in either order, so with the ID and the write flag alone the data path could not tell a
flush notice from the override of another request's issue notice (case ``flush_same_id``).
Every notice therefore carries the request's bank and an override bit, and the data path
identifies the request from bank, direction and override by the rule of the interface
specification (Issue notices). The message model checks that rule at its data path. Three
changed copies of the model were each seen to fail it: one whose walk never sets the override
(a flush notice without override for a request that had its notice), one that keeps the override
flag after the walk has sent it, and one whose cores mark a request when they pick its first
column command instead of when the checked notice returns (both an override that matches no
request). The model takes the override flag from the checked issue notice as the RTL does, with
the shadow's copy two cycles late.

Floorplan
---------

Both outlines were fixed at RTL freeze and are fixed figures in the floorplan scripts. The
partition's synthesized area then (standard cells and both SRAMs, 530,300 um2) at 53% utilization
and 1.5:1 gave a core of 816.96 x 1224.72 um, the width rounded to the 0.48 um site and the height
to the 3.78 um row. Five sites on each side and one row at the top and bottom make a die of
821.76 x 1232.28 um (1,012,640 um2). A later RTL change that adds cells raises the utilization
instead, and the floorplan step and the floorplan check report it against 53%. Each copy's SRAM sits against the west
edge, the primary's at the north edge in R0 with its pins facing down, the shadow's at the south
edge mirrored (MX) with its pins facing up, so that both face the logic between them. Each SRAM
has a keep-out of 10 um. The primary's logic is placed under its SRAM's address pins, the shadow's
above its own, and ``channel_input``, ``delay_line``, ``lockstep_compare`` and ``recovery_seq``
between them. The pins are in two gaps east of the SRAMs: the north-east gap holds ``req_``,
``cfg_``, ``credit_``, ``issue_``, ``fault_``, ``scan_``, the clock and the resets, and the
south-east gap holds ``dfi_``.

An ``sg13g2_antennanp`` diode stands beside each gate that a partition input drives and beside
each SRAM input that no tie cell drives. They are placed after the global route's repairs, so they
stand beside the gates of the routed netlist, and each is joined to its gate on the lowest metal,
which protects every layer of the net that the top adds. A tie cell's output is its own
diffusion and needs none. At the top a diode stands beside each partition input pin, and within
25 um of each top gate on a partition's net, checked again after the last repair of the routed
layout, since a repair buffer can come between a partition pin and the gate that had the diode.

The partition's grid is Metal1 rails, horizontal Metal5 straps of 2.2 um, extra Metal5 straps at
a 22.68 um pitch over each SRAM that cross its Metal4 supply pins (``VDD!``, ``VDDARRAY!``,
``VSS!``), and vertical TopMetal1 straps of 2.2 um at a 75.6 um pitch, which are the partition's
supply pins. Signals route on Metal2 to Metal5, Metal1 only inside cells.

The top's core is four partitions wide with five channels of 29.76 um (3435.84 um) and stacks
the south strip (60.48 um), the partition band (1232.28 um) and the north strip (200.34 um), so
the die is 3440.64 x 1500.66 um (5,163,230 um2). The four partitions stand in R0 from west to
east, 29.76 um apart, and the channels between them hold no cells. The partitions' abstracts
block every layer over them, so the north strip carries all horizontal wiring between the router,
the partitions and the east and west edges, and its height was set by that wiring (at least
200 um) rather than by its cells, which filled 21% of it at RTL freeze. The north strip holds the
ingress FIFOs, the router, the AHB registers, ``config_sync``, ``fault_collect`` and
``notice_retime``, and the south strip (60.48 um) holds ``dfi_retime`` under each partition. The north edge has the
AXI, AHB, clock, reset and scan pins in its centre, the south edge the four DFI ports from west to
east, the east edge the issue notices and the west edge the fault outputs. The top's grid adds
horizontal TopMetal2 straps of 4 um at a 37.8 um pitch, which join the partitions' TopMetal1
straps and are the top's supply pins. Signals route up to TopMetal1.

The partition's port budgets follow from registers on both sides. Every partition input is taken
by ``channel_input``'s registers and every output leaves from the checked register, so each path
between the levels runs from a top register to a partition register or back in one cycle of
6.942 ns (7.142 ns less the 0.2 ns setup uncertainty). The top's share covers its register and the
route to the partition's edge, and the partition's share is the rest.

.. list-table::
   :header-rows: 1

   * - ports
     - register at the top
     - delay outside the partition, max (ns)
   * - ``req_*``, ``cfg_*``
     - router register, ``config_sync``
     - 3.5
   * - ``dfi_init_complete``, ``dfi_phyupd_req``
     - ``dfi_retime`` in the south strip
     - 2.5
   * - ``sched_rst_n``, ``test_mode``, ``scan_en``, ``scan_in*``
     - reset synchronizer, top pins
     - 3.0
   * - ``dfi_*_p0``, ``dfi_phyupd_ack``
     - ``dfi_retime`` in the south strip
     - 2.5
   * - ``issue_*``
     - ``notice_retime`` at the east edge, across the north strip
     - 4.5
   * - ``credit_*``, ``fault_*``, ``scan_out*``
     - router credit counters, ``fault_collect``, top pins
     - 3.5
   * - every port in ``shift``
     - tester pins
     - 14.0

Scan
----

Every flop is a scan flop (``sg13g2_sdfrbpq_1``) with its scan enable on ``scan_en``, and the
chains are stitched by location after global placement. The partition has four chains: one for
each copy's core (1,192 flops each) and two for the rest (428 each). The top of release 1.0 has
two chains for ``sched_clk`` registers (401 each) and two for ``fab_clk`` registers (484 each), so
no chain changes clock and no lockup latch is needed, and the partitions' chains pass through the
top as chains 4 to 19. A synchronizer's two stages stay together in stage order, and scan data
leaves it from its second stage, so no chain ends on a first stage. The longest chain takes 1,192
cycles of ``scan_clk`` (47.7 us at 25 MHz) to load. A group of the skew schedule, if one is kept on
registers, gets segments of its own.

Clocks and skew schedule
------------------------

``clock_mux`` selects ``scan_clk`` for the sched and fab roots when ``test_mode`` is 1. The
partitions receive the muxed ``sched_clk`` on their ``sched_clk`` pin. Insertion delay is at most
2.7 ns inside a partition and 4.6 ns from the top's clock pin to any register or macro clock pin,
and registers outside the skew schedule lie within 0.6 ns of each other across the hierarchy.

.. list-table::
   :header-rows: 1

   * - group
     - sinks
     - planned offset
     - reason
   * - S1
     - ``B_CLK`` of each copy's SRAM
     - late, up to 0.5 ns
     - the pick to read-address path
   * - S2
     - read-data capture registers
     - late, up to 0.5 ns
     - the 5.3 ns slow-corner access follows S1 and must still meet setup
   * - S3
     - ``A_CLK`` of each copy's SRAM
     - early, about 0.3 ns
     - the macro's input hold (about 1.0 ns at slow, 0.4 ns at fast)

The offsets are set from placed slack, with the slow-corner address setup of port B counted,
and the schedule file records each entry with its planned and achieved value. Every entry must
hold within 0.15 ns at the slow and at the fast corner. An early sink taps the tree a few buffers
up, so its offset shrinks with the buffers' delay at fast (-0.325 ns at slow gave -0.140 ns at
fast), and the tree therefore aims S3 at -0.40 ns at slow. Scan chains keep
each group in its own segments.

Sizes and margins
-----------------

The SRAM read path has 7.142 ns less 0.2 ns of uncertainty, 5.3 ns of access, about 0.1 ns of
register setup and 5% derate on the clock paths, which leaves about 1.2 ns for the clock
difference and the wire. Port B's address setup is negative in the Liberty, so the pick to
address path has the full period less the pick logic.

Each copy holds about 1,100 flops: 8 x ``HEAD_DEPTH`` head slots of 28 bits, 24 pointers of 6
bits, the age matrix, per-bank timers and open rows, and the channel timers. The partition adds
the input registers and the shadow's delay line for about 200 input bits, the delay line of the
compared set and the checked register. The estimate is 18,000 cells per partition and 10,000 at
the top.

Release 1.1
-----------

Release 1.1 is a functional ECO of the routed 1.0 top. It closes two places where one upset in a
top register reached a DRAM unchecked and raised no fault: the retiming registers, which sit after
the lockstep compare (design review N6), and the ``sched_clk`` copy of the registers in
``config_sync``, which feeds both copies of every channel (design review P13). The ports, the
register map and the partitions are unchanged, and faults are reported on the existing ``fault_``
outputs. What the ports show after an upset is given in the interface specification (Retiming and
configuration faults). The RTL of release 1.1 is the 1.0 RTL with patches to ``dfi_retime``,
``notice_retime``, ``config_sync``, ``fault_collect`` and ``sched_top``, and the ECO adds its cells
to the 1.0 database without moving a 1.0 cell.

.. list-table:: Top registers between the checked registers and the ports
   :header-rows: 1
   :widths: 34 10 24 32

   * - registers
     - bits
     - release 1.0
     - release 1.1
   * - ``dfi_retime``: ``address_p0``, ``bank_p0``, ``ras_n_p0``, ``cas_n_p0``, ``we_n_p0``,
       ``cs_n_p0``, ``cke_p0``, ``odt_p0``, ``phyupd_ack``
     - 24 per channel
     - one register after the compare, unchecked
     - three lanes, voted at the port
   * - ``dfi_retime``: ``init_complete``, ``phyupd_req``, from the PHY
     - 2 per channel
     - one register, read by both copies alike
     - three lanes, voted towards the partition
   * - ``notice_retime``: ``valid``, ``write``, ``flush``, ``id``, ``bank``, ``override``
     - 13 per channel
     - one register, unchecked
     - three lanes, voted at the port
   * - ``config_sync`` copy: ``cfg_ctrl``, ``cfg_timing0``, ``cfg_timing1``, ``cfg_refresh``,
       ``cfg_phyupd``, ``cfg_inject_command``, ``cfg_finj_bit``
     - 119, shared
     - one copy, unchecked
     - even parity per group, checked every cycle
   * - ``config_sync`` event flops: ``cfg_valid``, ``cfg_inject_valid``, ``cfg_finj_valid``,
       ``cfg_fault_clear``
     - 13, shared
     - unchecked
     - one parity bit, checked every cycle
   * - ``config_sync`` snapshot, in ``fab_clk``
     - 129, shared
     - unchecked
     - parity from its load, checked through the copy

Voted retiming lanes
~~~~~~~~~~~~~~~~~~~~

Each retiming register is held in three lanes, 0 to 2. In the RTL they are ``g_lane[k]`` with the
field names of the partition's ports (``address_p0`` to ``phyupd_req``, and ``valid`` to
``override`` for the notice), which the layout ECO relies on. Every lane loads the same next value
in every cycle, and the ports and the partitions' PHY status inputs take the bitwise majority, so
one upset is masked and gone at the next edge. A vote was chosen over a compare of two copies
because a compare can only block the command, so a flipped address bit would still cost a
command and CKE could not be held, while the vote passes the checked value in every cycle. The vote
adds no cycle, and the latency stays at 9 cycles.

Each ``dfi_retime`` and ``notice_retime`` has one flop ``copies_differ``, loaded with the OR over
every lane bit and freeze copy of lane 0 against lane 1 and of lane 1 against lane 2. The top ORs
the two flags of channel N into the mismatch input of ``fault_collect``, so ``fault_channel[N]``
rises like a lockstep mismatch while the channel keeps running. Without the flag a lane that failed
permanently would stay latent until a second fault hit the same bit in another lane.

Synthesis merges registers that load the same value, so the lanes carry a keep attribute, and the
synthesized netlist must hold 3 x 26 ``dfi_retime`` and 3 x 13 ``notice_retime`` lane flops per
channel, with three freeze copies in each unit. The 1.0 registers keep their cells and places and
become lane 0.

Each unit has three freeze copies ``g_lane[k].freeze``, loaded with ``config_fault`` in every cycle,
and lane k is frozen by copy k, so an upset of one freeze copy disturbs one lane only. A frozen lane
loads what a frozen partition would send:

.. list-table::
   :header-rows: 1

   * - lane register
     - running
     - frozen
   * - ``address_p0``, ``bank_p0``, ``odt_p0``
     - the partition's output
     - 0
   * - ``cs_n_p0``, ``ras_n_p0``, ``cas_n_p0``, ``we_n_p0``
     - the partition's output
     - 1
   * - ``cke_p0``
     - the partition's output
     - the voted ``cke_p0``
   * - ``phyupd_ack``
     - the partition's output
     - the voted ``phyupd_ack`` and the voted ``phyupd_req``, so a high acknowledge falls once the
       request is seen low and no new one rises
   * - notice lane
     - the partition's notice, else the router's drop notice, else no notice
     - the router's drop notice (flush 1, override 0), else no notice

The lanes of ``init_complete`` and ``phyupd_req`` load the port in either state. A frozen notice
lane drops the partition's notices, since their commands were blocked. A drop notice
and a partition notice can therefore meet only in a frozen lane, which keeps the drop notice.

Configuration parity
~~~~~~~~~~~~~~~~~~~~

The copy is protected by even parity, one bit per group, generated where the snapshot is loaded in
``fab_clk`` and carried with it through the copy.

.. list-table::
   :header-rows: 1

   * - group
     - content
     - bits
     - snapshot bits
     - checked against
   * - 0
     - ``CTRL``
     - 4
     - [128:125]
     - ``cfg_ctrl``
   * - 1
     - ``TIMING0``
     - 32
     - [124:93]
     - ``cfg_timing0``
   * - 2
     - ``TIMING1``
     - 32
     - [92:61]
     - ``cfg_timing1``
   * - 3
     - ``REFRESH``
     - 16
     - [60:45]
     - ``cfg_refresh``
   * - 4
     - ``PHYUPD``
     - 10
     - [44:35]
     - ``cfg_phyupd``
   * - 5
     - ``INJECT`` command
     - 20
     - [34:15]
     - ``cfg_inject_command``
   * - 6
     - ``FAULT_INJECT`` bit
     - 5
     - [10:6]
     - ``cfg_finj_bit``
   * - 7
     - event masks: ``INJECT`` channel mask, ``FAULT_INJECT`` channel, clear mask
     - 10
     - [14:11], [5:4], [3:0]
     - the snapshot, in a cycle that takes a copy

.. list-table::
   :header-rows: 1

   * - flop
     - clock
     - reset
     - loaded with
   * - ``snapshot_parity[7:0]``
     - the snapshot's gated ``fab_clk``
     - none, like the snapshot
     - the parity of each group of the snapshot's next value
   * - ``cfg_parity[6:0]``
     - ``config_clock``, the copy's gated ``sched_clk``
     - ``sched_clk`` reset, to 0
     - ``snapshot_parity[6:0]`` when the copy is taken
   * - ``event_parity``
     - ``sched_clk``
     - ``sched_clk`` reset, to 0
     - the parity of the next values of ``cfg_valid``, ``cfg_inject_valid[3:0]``,
       ``cfg_finj_valid[3:0]`` and ``cfg_fault_clear[3:0]``
   * - ``config_fault``
     - ``sched_clk``
     - ``sched_clk`` reset, to 0
     - 1 on any difference below, and then held

In every cycle each copied group is compared with its ``cfg_parity`` bit and the 13 event flops with
``event_parity``. In a cycle that takes a copy, the event masks of the snapshot, which load the
event flops and ``event_parity`` alike, are compared with ``snapshot_parity[7]``. Any difference
sets ``config_fault``. An upset in the snapshot does nothing until a copy takes it and is found
then. At reset every group and its parity bit are 0, and the snapshot and ``snapshot_parity`` are
loaded together before the first copy after either reset, so a reset raises no fault.

Parity was chosen over an inverted copy because one upset must be found, not corrected: the channels
stop, and the copy is taken again from the AHB registers after the reset. Generated at the
snapshot's load, the parity also covers the snapshot and the crossing, with 17 flops and about 260
two-input XOR and XNOR cells. An inverted copy of the ``sched_clk`` registers would take 132 more
flops and leave the snapshot unchecked. ``cfg_parity`` crosses from ``fab_clk`` like the copy, held
stable by the handshake, and so does the compare of the snapshot's event masks. Both fall under the
bound of 7.0 ns that the constraints put on every path between the clocks.

Configuration fault
~~~~~~~~~~~~~~~~~~~

``config_fault`` freezes all four channels at the top until the next ``sched_clk`` reset:

- ``fault_collect`` takes it as a freeze of every channel. Its frozen input of channel N is the
  partition's ``fault_frozen`` or ``config_fault``, so ``fault_channel[3:0]`` and
  ``fault_frozen[3:0]`` rise in the next cycle, and ``fault_recovery`` is left as the partitions
  report it.
- The router drops every request for a frozen channel, as for a frozen partition.
- The retiming lanes freeze through their freeze copies.

The partitions are not told and keep running behind the frozen lanes, which discard their commands
and notices.

With U as in the interface specification (Retiming and configuration faults), ``config_fault`` is
1 in U+1, the freeze copies in U+2, and the lanes load idle values from the end of U+2. The
partitions register the copy in ``channel_input``, so an upset value is used there first in U+1,
and a command built from it stands at a lane's input no earlier than U+5. CKE is the shortest case:
it stands in the input register in U+1, in the command register in U+2, in the delay line in U+3
and U+4 and in the checked register in U+5. No command computed from the upset value therefore
reaches a DRAM. Two top units read the copy directly. The router reads ``cfg_valid`` and
``cfg_ctrl[0]`` and can pass requests to the channels in U and U+1, which are then lost like every
request that a frozen channel holds. ``fault_collect`` reads ``cfg_fault_clear``, and its set wins
over a clear in the same cycle, so a ``fault_channel`` bit that an upset clears in U+1 is set again
in U+2.

Resets and scan
~~~~~~~~~~~~~~~

.. list-table:: Flops added by release 1.1
   :header-rows: 1

   * - flops
     - number
     - clock
     - reset
   * - lanes 1 and 2 of ``dfi_retime``
     - 4 x 52
     - ``sched_clk``
     - ``sched_clk`` reset, to the 1.0 values (deselect, CKE 0)
   * - lanes 1 and 2 of ``notice_retime``
     - 4 x 26
     - ``sched_clk``
     - ``sched_clk`` reset, to 0
   * - freeze copies
     - 8 x 3
     - ``sched_clk``
     - ``sched_clk`` reset, to 0
   * - ``copies_differ``
     - 8
     - ``sched_clk``
     - ``sched_clk`` reset, to 0
   * - ``cfg_parity``, ``event_parity``, ``config_fault``
     - 9
     - ``sched_clk``, ``cfg_parity`` on ``config_clock``
     - ``sched_clk`` reset, to 0
   * - ``snapshot_parity``
     - 8
     - the snapshot's gated ``fab_clk``
     - none
   * - total
     - 361
     -
     -

Every new flop is a scan flop, stitched by the layout ECO into the top's existing chains by
location and clock, so no scan port is added. The 353 ``sched_clk`` flops join chains 0 and 1 and
the 8 ``fab_clk`` flops chains 2 and 3, which then hold about 578 and 488 flops, and the longest
chain is still a partition's at 1,192. After a scan shift both resets are applied as the interface
specification requires (Clocks, resets and test), which also clears a ``config_fault`` that the
shift left at 1.

The new flops take their reset and scan enable from buffer trees of their own: a leaf buffer for
at most eight new flops of one strip, a branch buffer for at most eight leaves of one strip, and
buffers beside the top of the released tree for what remains, fed from the highest buffered net of
the released tree that has room under the fanout limit of 8. Hung on the released trees' last
buffers instead, they overloaded them, and the repair's chains of single-drive buffers then missed
recovery (Release 1.1: the layout ECO on the released top, in the run records).

Timing
~~~~~~

The voters and the freeze logic sit on the paths of the port budgets (3.2 ns on the DFI ports in
both directions and 3.6 ns on the notices), so their delay is set against the slack that the 1.0
sign-off measured on these paths, for setup at the slow corner and for hold at the fast corner. The
port figures below are the sign-off's. The paths between the partitions and the retiming registers
come from an OpenSTA run on the 1.0 database with the sign-off's libraries, parasitics and
constraints, which reproduced the sign-off's port figures.

.. list-table:: Release 1.0 slack on the paths that release 1.1 changes
   :header-rows: 1
   :widths: 28 22 22 28

   * - paths
     - setup, slow (ns)
     - hold, fast (ns)
     - release 1.1 adds
   * - ``dfi*_`` outputs, 104 ports
     - 2.745, ``dfi3_phyupd_ack``
     - 0.149, ``dfi2_address_p0[13]``
     - the voter
   * - ``dfi*_`` inputs, 8 ports
     - 0.950, ``dfi0_init_complete``
     - 0.170, ``dfi1_init_complete``
     - two more register inputs on the net
   * - ``issue*_`` outputs, 52 ports
     - 2.263, ``issue2_id[2]``
     - 0.107, ``issue3_id[4]``
     - the voter
   * - partitions' ``dfi_`` outputs to the retiming registers
     - 4.050, from ``u_channel0/dfi_phyupd_ack``
     - 0.287, from ``u_channel3/dfi_address_p0[6]``
     - the freeze gate
   * - partitions' ``issue_`` outputs to the notice registers
     - 2.097, from ``u_channel1/issue_valid``
     - 0.465, from ``u_channel3/issue_id[5]``
     - the freeze term in the lane's select
   * - retiming registers to the partitions' ``dfi_init_complete`` and ``dfi_phyupd_req``
     - 4.989, to ``u_channel3/dfi_init_complete``
     - 0.137, to ``u_channel2/dfi_phyupd_req``
     - the voter

A 3.2 ns output budget leaves 3.742 ns of the cycle (7.142 ns less 0.2 ns of uncertainty and the
budget) after the reference clock arrival. The worst DFI output uses 0.997 ns of it: its register's
clock arrives 0.037 ns after the reference, the clock-to-output delay is 0.474 ns and the output
buffer with its wire takes 0.486 ns. The worst notice uses 1.079 ns of its 3.342 ns. The worst DFI
input arrives 3.2 ns after the reference and passes three hold delay cells (1.894 ns, added for the
fast corner, where the input's minimum delay is 0) and an input buffer before its register.

The kit has no majority cell. The forms below were timed in a test netlist against a register that
drives the same load directly: lanes with 6 fF of wire and the voter and compare inputs, and the
voter driving 30 fF into the output buffer, the wire of the worst DFI port, without derate. The
figures are from the kit's slow and fast libraries. The flow's copy of the library, an earlier
revision, gives up to 0.03 ns less.

.. list-table:: Majority of three lanes
   :header-rows: 1

   * - form
     - cells
     - area (um2)
     - added delay, slow (ns)
     - added minimum delay, fast (ns)
   * - ``sg13g2_nand2_1`` of ``sg13g2_nand2_1`` (lanes 0, 1) and ``sg13g2_o21ai_1`` (lanes 0, 1, 2)
     - 3
     - 23.6
     - 0.55
     - 0.11
   * - as above, last gate ``sg13g2_nand2_2``
     - 3
     - 27.2
     - 0.48
     - 0.10
   * - ``sg13g2_a21o_1`` of ``sg13g2_or2_1`` and ``sg13g2_and2_1``
     - 3
     - 30.8
     - 0.45
     - 0.10
   * - ``sg13g2_mux2_1`` between lanes 0 and 2, selected by ``sg13g2_xor2_1`` of lanes 0 and 1
     - 2
     - 32.7
     - 0.63
     - 0.10

The freeze gate in front of a lane is one cell: ``sg13g2_nor2b_1`` for the bits that freeze to 0,
``sg13g2_or2_1`` for those that freeze to 1, and ``sg13g2_mux2_1`` for CKE and ``phyupd_ack``. It
adds 0.26 to 0.28 ns at the slow corner from the data input and 0.34 ns from the select of the
multiplexer, and at least 0.10 ns at the fast corner. Synthesis chooses its own mapping, so these
figures set the budget and the ECO's sign-off gives the result.

With the first NAND form the DFI outputs keep about 2.20 ns at the slow corner and the voted inputs
of the partitions about 4.44 ns. The notices keep about 1.72 ns, an estimate, since the forms were
timed at the DFI port's load and not at the notice port's. The freeze logic leaves about
3.71 ns on the paths from the partitions to the DFI lanes and about 1.76 ns on those to the notice
lanes, before the extra load of three lanes on each partition output. The DFI inputs get no logic.
Lanes 1 and 2 add two register inputs to the net, about 0.1 ns, which leaves about 0.85 ns.

At the fast corner each voter and freeze gate adds about 0.1 ns or more to the paths through it, so
hold improves on the outputs and on the paths from the partitions, as long as lanes 1 and 2 are
clocked within that of lane 0. They are therefore placed beside lane 0 on its clock branch. The new
lanes of ``init_complete`` and ``phyupd_req`` join lane 0's data net behind its hold cells, and each
freeze gate takes the net that fed the 1.0 register's data pin, behind its hold cells, so that
every new register starts with lane 0's hold margin. The ECO's repair step adds what is still
missing, and those cells count against the top's hold-buffer budget of 8%, of which 1.0 used 2.57%
(5,372 um2 of 208,827 um2).

The other new paths have a full cycle. ``config_fault`` fans out to the 24 freeze copies, up to
about 3,500 um away in the south strip under ``u_channel3``, and the ``copies_differ`` flags travel
as far back to ``fault_collect``, so both cross the partition band like the reset of the south strip
in 1.0. The lane compares and the parity trees are local to their registers, except that the
event flops sit near the partitions' ``cfg_`` pins, up to about 1,900 um from the check.

Size
~~~~

The ECO adds 361 flops and about 2,300 other cells. The figures below come from synthesizing each
changed unit of the patched RTL and of the 1.0 RTL with the top's synthesis settings.

.. list-table:: Cells added by release 1.1
   :header-rows: 1

   * - unit
     - flops
     - other cells
     - area (um2)
     - content
   * - ``dfi_retime``, each of 4
     - 56
     - 308
     - 5,403
     - lanes 1 and 2, freeze copies, 26 voters, 24 x 3 freeze gates, compare of 27 bits
   * - ``notice_retime``, each of 4
     - 30
     - 168
     - 2,907
     - lanes 1 and 2, freeze copies, 13 voters, the select logic of lanes 1 and 2, compare of
       14 bits
   * - ``config_sync``
     - 17
     - 397
     - 5,636
     - parity flops, ``config_fault``, about 260 XOR and XNOR cells of the parity trees
   * - ``fault_collect``
     - 0
     - 8
     - 22
     - the OR of the lane flags and of ``config_fault``
   * - total
     - 361
     - 2,309
     - 38,897
     -

The areas are synthesis areas with plain flops. Scan flops add 14.5 um2 each, which makes about
44,100 um2, 21% of the 1.0 top's standard-cell area. Synthesized as a whole, the release 1.1 top
has 8,564 cells against 5,871 for 1.0 (2,131 flops against 1,770). The 1.0 sign-off placed 10,508
cells, so the ECO adds at least 25% to the placed count, before its own buffers, hold cells and
ties. The ECO's goals bound these figures.

Placement
~~~~~~~~~

Every 1.0 cell keeps its place, and the new cells go where their paths are:

- the new lanes, voters, freeze gates, freeze copies and compare of each ``dfi_retime`` in the south
  strip under its partition, where the 1.0 cells under one partition fill 2,630 to 3,040 um2 of
  about 46,000 um2 of rows and about 6,200 um2 is added. The cells keep the order in x of their
  connections but are spread at 35% of the rows, over about 400 um from the partition's east end
  towards its ports: packed beside the partition's ``dfi_`` pin gap, at up to 75% of the rows, they
  brought more nets across the strip than its horizontal tracks hold, and the router took some of
  them round the partition (Release 1.1: the layout ECO on the released top, in the run records);
- those of each ``notice_retime`` at the east end of the north strip beside the 1.0 notice
  registers, where cells fill 9,800 um2 of the 142,500 um2 east of x = 2,700 um, and about
  13,400 um2 is added for the four channels;
- the parity generators, ``cfg_parity``, ``event_parity``, the check and ``config_fault`` beside
  ``config_sync`` and the copy's registers, between x = 850 and 1,400 um, where the strip is 50%
  full and grows to about 56%;
- the gates added to ``fault_collect`` beside its flags.

Registers read in common
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 changes only the retiming units, ``config_sync`` and ``fault_collect``. The other top
registers that both copies of a channel read alike, and a few that reach them in other ways, remain
single. One upset in each does the following. Where a request is issued, its commands still keep
the timing of the copied registers, since both copies schedule it, but it may be the wrong request.

.. list-table::
   :header-rows: 1
   :widths: 24 60 16

   * - registers
     - one upset
     - found
   * - router ``req_valid``
     - 0 to 1: a request that no FIFO gave, with the fields that the data registers took in that
       cycle (the AW head when nothing was granted), enters both copies, is issued and gets a
       notice that matches another request or none. Its credit return leaves the router one credit
       too many for that bank. 1 to 0: a request taken from its FIFO reaches no channel, gets no
       notice and keeps its credit, and every later notice of its bank and direction is matched to
       the request accepted before it.
     - no
   * - router ``req_row``, ``req_line``
     - the request is issued to the wrong row or column, with its own notice
     - no
   * - router ``req_bank``
     - the request is issued to the wrong bank, and its notice, which carries that bank, matches
       another request. One bank is left with a credit too few and the other with one too many.
     - no
   * - router ``req_write``
     - a read is issued as a WRITE or a write as a READ, with a notice of the wrong direction
     - no
   * - router ``req_id``
     - the notice carries the wrong ID
     - by the data path's ID check only
   * - router ``drop_valid``
     - 0 to 1: a flush notice for a request that was not dropped, which cancels another request by
       the matching rule. 1 to 0: a dropped request gets no notice.
     - no
   * - router credit counters and credit return register
     - fewer credits slow a bank until the reset. A credit too many lets a bank take a 33rd
       request, whose SRAM write overwrites the oldest live word of that bank in both copies, so a
       request is lost or issued twice.
     - no
   * - router ``round_robin``
     - changes which port goes first at equal AxQOS, which the interface specification leaves to
       the router (Ordering)
     - no effect
   * - ingress FIFO entries and head register
     - a request that the router has not yet taken gets a wrong row, line, bank, ID or QoS, with the
       outcomes above. A flipped channel bit sends it to another channel, where its notice is
       matched to another request or none, and its own channel never notifies it.
     - no
   * - ingress ``head_valid``
     - 0 to 1: the head entry is taken again. 1 to 0: it is overwritten before the router takes it.
     - no
   * - ingress pointers and their synchronizers
     - the read side takes stale entries or skips entries, or the write side overwrites unread ones.
       One cycle of a wrong synchronized write pointer on an empty FIFO makes the read side load up
       to 16 stale entries before the pointers meet again. An upset of a pointer register lasts
       until a reset.
     - no
   * - ``fault_collect``: ``fault_channel``
     - 0 to 1: a fault flag with no fault. 1 to 0: a recovered mismatch is no longer flagged. A
       frozen channel sets it again in the next cycle.
     - no
   * - ``fault_collect``: ``fault_recovery``
     - reloaded every cycle. 1 to 0 can let the router send a request into a halted channel
       (design review N8), 0 to 1 holds the router off for a cycle.
     - no
   * - ``fault_collect``: ``fault_frozen``
     - reloaded every cycle. 0 to 1: the router drops one request of the running channel. Its flush
       notice is lost if the partition sends a notice in the same cycle, and otherwise the matching
       rule gives it to the oldest request of that bank and direction without a notice, which can
       be another one still queued. ``fault_frozen[N]`` pulses, and the data path takes the pulse
       as the loss of every outstanding request of channel N, while the channel goes on issuing
       them with their notices (design review E2). 1 to 0: for one cycle the router can pass a
       request into a frozen channel, where it is lost with no notice.
     - no
   * - ``config_sync`` event toggles (``inject_toggle``, ``finj_toggle``, ``clear_toggle`` and
       their ``_seen`` copies)
     - the next copy adds or loses one event: an injected command (the last ``INJECT`` value, with
       its PRE all and waits), a fault injection or a fault clear that software did not write, or
       one that it wrote. The event flops and ``event_parity`` are loaded from the same decision.
     - no
   * - ``config_sync`` pending flags (``dirty``, ``inject_pending``, ``finj_pending``,
       ``clear_pending``)
     - ``dirty`` 1 to 0 leaves a register write out of the copy until the next write, while
       ``FAULT_STATUS[12]`` reads 1. 0 to 1 repeats a copy of the same values. The other flags add
       or lose an event as above.
     - no
   * - ``config_sync`` handshake (``request``, ``acknowledge``, ``sched_stop``, ``sched_cleared``,
       ``fab_stop``, ``fab_cleared`` and their synchronizers)
     - ``acknowledge`` or its synchronizer: a pending copy can look done, so it is lost while
       ``FAULT_STATUS[12]`` reads 1, and the channels work on the earlier values until the next
       copy. ``request`` or its synchronizer: one more copy. When the synchronizer starts it, that
       copy can sample the snapshot while the ``fab_clk`` side loads it, so a group can take a mix
       of old and new bits that passes its parity.
       ``fab_stop``, or a stage of the synchronizer that carries it to ``sched_clk``: the
       ``sched_clk`` side clears ``acknowledge`` and its toggle copies alone, so the next copy can
       raise all three events. ``fab_cleared`` or ``sched_cleared`` during the handshake after a
       reset can skip the clear of its own side, with a like outcome. The other flags delay a
       copy by a cycle.
     - no
   * - ``ahb_regs`` registers (``CTRL`` to ``FAULT_INJECT``)
     - copied with a matching parity by the next copy, which any register write or reset starts, and
       used by both copies of every channel, a timing field as well. ``INJECT`` and
       ``FAULT_INJECT`` are rewritten by the write that uses them, so only an upset between that
       write and its copy counts.
     - no, but software can read back ``CTRL`` to ``PHYUPD``
   * - ``ahb_regs`` ``write_pending``, ``write_index``
     - a write is dropped or lands in another register, or a write that the bus did not make puts
       ``ahb_hwdata`` into a register
     - no
   * - ``ahb_regs`` read data and status synchronizers
     - one read returns a wrong value
     - no
   * - ``sched_clk`` reset synchronizer
     - 1 to 0 resets the whole ``sched_clk`` domain, the partitions included, for a cycle, with no
       fault reported: every DFI port goes idle with CKE 0 and the requests inside are lost with no
       notice. Unlike the reset at the pin it leaves ``CTRL.enable`` and ``CTRL.refresh_en`` and the
       ``fab_clk`` sides of the ingress FIFOs and ``config_sync`` as they are. The FIFOs' read sides
       restart at entry 0 and take entries again, the next copy can raise events that software did
       not write, and once a copy is taken the router takes requests while the DRAM still holds the
       rows that the scheduler takes as closed. It also ends a configuration fault.
     - no
   * - ``fab_clk`` reset synchronizers
     - reset what they reset at a ``fab_clk`` reset (the AHB registers, or the FIFOs' write sides,
       the ``fab_clk`` half of ``config_sync`` and ``CTRL.enable`` and ``CTRL.refresh_en``), with
       no fault reported. Requests in the FIFOs are lost, and the next copy takes the reset values
       to the channels.
     - no
   * - ``channel_input`` input register, inside each partition
     - it feeds the primary at once and the shadow through the delay line, so both copies get the
       same wrong request, setting or PHY status for one cycle. A timing field used in that cycle,
       for example a ``t_rcd`` loaded at an ACT, reaches the DRAM.
     - no

These remain as limitations of release 1.1:

- The requests from the AXI ports to the partitions' input registers are held once, in the ingress
  FIFOs, the router registers and the credit counters. One upset gives a wrong, lost or repeated
  request, which both copies then schedule alike, and the notices can fall outside the matching
  rule. A check would need a code carried with the request into the partitions, which release 1.1
  leaves unchanged.
- The handshake, toggles and pending flags of ``config_sync`` decide when a copy is taken and which
  events it carries. The parity covers values, and the event flops and ``event_parity`` are loaded
  from the same decision, so an event that is added or lost, a write left out of a copy, a lost
  copy or a copy that samples the snapshot while it is loaded is not found.
- The parity starts at the snapshot's load, so the AHB registers are outside it. Software can read
  back ``CTRL``, ``TIMING0``, ``TIMING1``, ``REFRESH`` and ``PHYUPD``, and the write that uses
  ``INJECT`` or ``FAULT_INJECT`` rewrites it.
- The flags of ``fault_collect`` exist once. Their upsets give false or lost flags and the router
  and data path effects above, but no command that the copies did not agree on.
- ``config_fault`` exists once and holds itself, while the freeze copies and the frozen flags
  reload from it. A second upset that clears it opens the lanes for a cycle, and ends the freeze
  once the check no longer sees the first upset, so that the partitions issue commands from a
  state that differs from the DRAM's (design review E1).
- The reset synchronizers, and inside the partition ``channel_input``'s input register, exist once,
  with the outcomes in the table. Release 1.1 does not change the partitions.
- The voters and the output buffers after them exist once per bit. A transient in one of them
  reaches its port in the cycle in which the PHY or the data path samples it.
- Release 1.1 is designed against single-cell upsets. The three lanes of a bit are placed side by
  side on one clock branch for hold, so one multi-cell upset can change two of them and reach the
  port.

Release 1.2
-----------

Release 1.2 is the release 1.1 RTL with five repairs, laid out anew at both levels. The ports,
pins, outline, register map and floorplan are those of release 1.1, and so is the partition's
port list. The RTL is the 1.1 RTL with the patches of release 1.2 applied.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - unit
     - release 1.1
     - release 1.2
   * - ``command_issue``, ``channel_timer``, ``sched_core``
     - an injected PRE or PRE all is followed by ``t_mrd`` alone
     - an injected PRE all loads ``t_rpa`` or ``t_mrd``, whichever is longer, and the ``t_rp``
       timer of every bank, and an injected PRE the ``t_rp`` timer of its bank, like the
       scheduler's own (Refresh, injection and PHY update)
   * - ``ahb_regs``
     - a write sets ``stale``, and the first 0 of the synchronized copy flag clears it
     - ``stale`` stays set for the three cycles after a write's data phase, so only a flag
       sampled after ``config_sync`` has seen the write clears it
   * - ``reset_sync`` of the ``sched_clk`` domain
     - the pin clears the synchronizer at once
     - the pin is sampled, and the domain enters the reset at the second edge (Resets)
   * - ``sched_top`` resets, ``ahb_regs``
     - either pin clears the ``fab_clk`` side's synchronizer at once, which clears AR and AW
       ready between ``fab_clk`` edges, and the ``sched_clk`` domain samples the pin itself
     - ``sched_rst_n`` is sampled on ``fab_clk``, which gates AR and AW ready and the AHB
       address phase from the second edge, and the ``sched_clk`` synchronizer samples that
       (Resets)
   * - ``dfi_retime``, ``notice_retime``, ``fault_collect``
     - asynchronous reset from the ``sched_clk`` synchronizer
     - synchronous reset, one edge after the rest of the domain (Resets)
   * - ``lockstep_compare``, ``sched_core``, ``bank_queue``, ``refill``, ``sched_channel``
     - a difference of ID, write flag or bank during the walk freezes the channel
     - parity over ID and write in each SRAM word, the port A write compared, and the walk
       completes with each request's own values (Recovery and cancellation)

The top is laid out from its RTL with the flow of release 1.0. Its placement puts the voted
lanes of the DFI units, their votes and their compares in the south strip beside the DFI ports,
found from the ports through the combinational cells up to the registers. After the shift round a
last repair stage repairs on the routed layout's own extraction and routes again only the nets
that it touches and those at the die's or a partition's edge. The partition grows by
about 620 cells at synthesis, from the parity and the pointer alignment, within its outline.

Release 1.3
-----------

Release 1.3 is the release 1.2 RTL with one repair in ``ahb_regs``, laid out anew at both levels.
The ports, pin regions, outline, register map, floorplan and flow are those of release 1.2, and
the partition's RTL is release 1.2's. On the north edge ``fab_clk``, ``sched_clk``,
``sched_rst_n``, ``fab_rst_n``, ``scan_clk`` and the west end of ``axi_ar*`` moved (integration
notes, Outline and pins), so a chip that integrated release 1.2 moves its clock and reset routes.
The RTL is the 1.2 RTL with the patch of release 1.3 applied.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - unit
     - release 1.2
     - release 1.3
   * - ``ahb_regs``
     - the read whose address phase is sampled at the second ``fab_clk`` edge after
       ``sched_rst_n`` falls returns ``CTRL.enable`` and ``CTRL.refresh_en`` as they were before
       that edge, or as written when a ``CTRL`` write's data phase ends there, although the edge
       clears them, and ``FAULT_STATUS[12]`` at 1, although the edge starts a new copy
     - a flop marks a ``CTRL`` read and another a ``FAULT_STATUS`` read, and bits 1:0 and bit
       12 of their read data pass an AND with the ``fab_clk`` side's reset of both pins, so that
       read returns them as 0 (Resets)

The partition is built from the same RTL with the same flow, and its layout is release 1.2's. The
top gains two flops, and the paths from the reset's synchronizer through the new gates to
``ahb_hrdata`` are timed against the port's output delay, like those to AR and AW ready.

Release 1.4
-----------

Release 1.4 is release 1.3's RTL, laid out anew at both levels with the partition's diodes
described under Floorplan. Release 1.3 had diodes only at the top, placed before the repairs. The
ports, pins, outline, register map and grid are those of release 1.3.

