Design review
=============

The architecture plan was reviewed twice against the requirements before the RTL was written.
Each finding below gives the failing case, its severity, the fix that the design now carries, and
the testbench run or check that covers it. Runs are named by their ``+test=`` argument in the
top-level testbench. Findings of the project's own verification and layout work are added at the
end.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - A single-bank row-hit stream with two head slots and 32-byte requests gives 667 column
       commands per 1000 cycles, because a refill takes three cycles.
     - A request is a 64-byte line issued as two column commands, so a bank uses one head every
       two cycles and two slots cover the refill.
     - ``workload`` (``rowhit_cas_per_1000`` = 1000), ``refresh_phyupd`` (full rate after a
       refresh)
   * - R2
     - high
     - One AR transfer per 32 bytes limits a read stream to 714 column commands per 1000 cycles.
     - One transfer is one 64-byte line, so AR alone supplies 200 million column commands per
       second.
     - ``workload`` feeds AR only
   * - R3
     - high
     - A read bypasses into a head slot while an older write to the same address is still in
       SRAM or being read, and passes it.
     - Bypass only when the bank has no unloaded word and no read in flight, into the slot after
       the entries ahead.
     - pipeline model, ``order``
   * - R4
     - medium
     - The age matrix orders heads by the time they became heads, which is not arrival order
       across banks.
     - The specification defines "oldest" as head order and gives the expected order of the
       failing case. QoS does not count as age.
     - ``pick``
   * - R5
     - medium
     - ``phyupd_ack`` from the primary alone reaches the PHY before commands still in the delay
       line.
     - The acknowledge is produced by both copies and passes the delay line and the compare.
     - ``refresh_phyupd``
   * - R6
     - high
     - On a mismatch, requests in flight are neither issued nor cancelled, and credits are
       restored wrongly.
     - Each request in the partition is cancelled with its own notice and credit. The router
       sends nothing to a recovering channel.
     - ``faults``
   * - R7
     - high
     - The flush and the reset release reach both copies in the same cycle, so the shadow's
       refresh runs two cycles early and mismatches at every refresh.
     - Every partition input, the reset release and the flush included, reaches the shadow two
       cycles late.
     - ``faults`` (refreshes after recovery), ``resets``
   * - R8
     - high
     - A mismatch after a REF sends PRE all inside ``t_rfc``, and PRE all to REF needs
       ``t_rpa``.
     - ``recovery_seq`` times every rule from the checked stream and ignores the comparator until
       the walk.
     - ``faults`` (injection after REF, ACT and WRITE, with the timing checker)
   * - R9
     - high
     - A reset of one domain leaves the ingress FIFO's other side counting, so entries replay,
       and the scheduler runs on reset timing values.
     - A reset of either domain empties both sides, AxREADY stays low until both are out of
       reset, and the registers are copied again.
     - ``resets``
   * - R10
     - medium
     - DFI inputs end on registers inside a partition whose clock arrives far from the top's
       port registers.
     - All DFI inputs and ``phyupd_ack`` are registered in ``dfi_retime`` at the top.
     - top-level sign-off, check ``clocks``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - 1
     - high
     - ``phyupd_ack`` rises in the cycle after the last command, while read or write data of
       that command is still at the DFI.
     - The acknowledge waits ``rd_idle`` after the last READ and ``wr_idle`` after the last
       WRITE (register ``PHYUPD``).
     - ``refresh_phyupd`` (ack distance checker)
   * - 2
     - high
     - A request whose first column command passed the compare and whose second did not is in
       neither the head slots nor the queue, so the walk loses it, and its credit.
     - Every request stays in SRAM until its checked credit retires it. The walk reads the live
       words, and a flush notice overrides an earlier issue notice.
     - ``override`` run of ``make upset`` (no run at the ports can block only the second column
       command, see P10)
   * - 3
     - high
     - A frozen channel stops the in-order ingress FIFOs, and with them all four channels.
     - The router drops requests for a frozen channel and returns each as a flush notice.
     - ``frozen``
   * - 4
     - medium
     - A flipped row bit in one copy's head slot makes the two walks differ and freezes the
       channel.
     - The walk restores both copies from SRAM and their retire pointers, so an upset in a head
       slot, timer, age or open-row flop is cleared. A bank, ID or write bit flipped before the
       shadow's SRAM write froze the channel up to release 1.1. Release 1.2 completes the
       recovery in that case too (W1 to W3).
     - ``faults``, and the release 1.2 cases of W1 to W3
   * - 5
     - high
     - A reset of one domain clears the FIFO pointers asynchronously while the other domain
       samples them.
     - Pointers have no asynchronous reset. Both sides stop, then clear synchronously, then
       resume.
     - ``resets`` (each cycle offset)
   * - 6
     - high
     - ``recovery_seq`` exists once and can send PRE all or REF on an upset without any check.
     - ``recovery_seq`` is duplicated, the second copy inverted and two cycles late, and compared.
     - ``faults``

Findings of the project's own work
----------------------------------

These came from the protocol models, the testbench, the implementation runs and the analysis of
the released top.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - P1
     - high
     - The compare block ends at the primary's ``flush_start``. A request picked in the mismatch
       cycle gets its credit through while the walk also flushes it.
     - The block lasts until the shadow has received ``flush_start``, in every recovery path.
     - message model, case ``recovery_cke_off`` (``recovery_block_end`` cannot show it on the
       RTL, since PRE all and REF delay the walk)
   * - P2
     - high
     - Retire pointers set equal at the end of the walk let walk credits still in the delay line
       retire words that no longer exist.
     - Walk credits advance the retire pointers like column credits, and the walk never resets
       them.
     - message model, ``faults``
   * - P3
     - high
     - With ``CTRL.cke`` at 0 the recovery goes from its wait straight to the walk, and a column
       command picked after the mismatch may pass the compare during the walk.
     - The block lasts until the shadow's ``flush_start`` in this path too. The case runs on the
       RTL and passes, with one cycle of margin.
     - case ``recovery_cke_off``
   * - P4
     - medium
     - A notice carries only the ID and the write flag. Two writes with one ID on different banks
       of a channel can be notified in either order, and a flush notice at a recovery cannot be
       told from the override of the other's issue notice.
     - Each notice carries the request's bank and an override flag, and the interface
       specification gives the matching rule per channel, bank and direction (Issue notices).
     - message model (matching rule), notice checker in every run, ``flush_same_id``
   * - P5
     - medium
     - Requests inside a channel when it freezes get no notice and no credit until the next
       ``sched_clk`` reset.
     - Open. The interface specification states the loss, and ``FAULT_STATUS`` shows the frozen
       channel.
     - ``frozen``
   * - P6
     - medium
     - The compare's blocked and frozen flags and the checked register exist once, so an upset in
       them can stall the channel without ``fault_mismatch``.
     - Each has an inverted copy, compared every cycle. A difference freezes the channel, and an
       upset reaches ``fault_channel`` within the cycles that the interface specification states
       (Lockstep faults).
     - upset run (``make upset``)
   * - P7
     - low
     - A ``fab_clk`` reset alone copies ``CTRL.cke`` = 0 while the channels still issue what they
       hold, and a ``sched_clk`` reset alone forgets the DRAM's open rows.
     - The interface specification states both outcomes and what the system must do.
     - ``resets``
   * - P8
     - low
     - The 84 phase-1 registers of ``dfi_retime`` had no timing arc from the partition's constant
       outputs and stayed unconstrained at the top.
     - Phase 1 is driven by ``dfi_retime`` at the top, and the partition has no phase-1 outputs.
     - top-level placement check ``check_constrained``
   * - P9
     - medium
     - The refresh interval counter starts elapsed and ``CTRL.refresh_en`` resets to 1, so each
       channel issues a REF 22 cycles after the ``sched_clk`` reset is released, and every
       ``t_refi`` after that, while ``CTRL.cke`` is still 0 and in the middle of software's DDR2
       initialization.
     - ``CTRL.refresh_en`` resets to 0 and either reset clears it, so no REF leaves a channel
       until software enables refresh. A recovery while refresh is disabled issues PRE all and no
       REF, which departs from the requirement's recovery sequence in that state only.
     - four-state reset run (no command after reset), ``resets``, ``refresh_phyupd``
   * - P10
     - medium
     - Fault injection cannot block only a request's second column command, since every flip
       changes what the first column command, its notice or the ACT already carries. No run at the
       ports reaches the override notice (second review, case 2) or the issued-notice feedback.
     - None in the design. A bench that wraps the top-level one forces the comparator.
     - ``override`` run of ``make upset``, on all four channels
   * - P11
     - medium
     - Checks of the first accepted transfer after a reset that take only a lower bound let the
       ingress FIFO's read side release one ``sched_clk`` cycle late (mutant 13 of the earlier
       draw).
     - The interface specification gives the exact first-transfer edge with its phase rule.
     - ``resets`` (48 first-transfer trials)
   * - P12
     - medium
     - A disagreement between the two recovery sequencer copies needs an upset, and no port input
       causes one.
     - None.
     - ``recovery_upset`` run of ``make upset``
   * - P13
     - high
     - The ``sched_clk`` copy of the registers in ``config_sync`` exists once and feeds both copies
       of every channel. A flipped bit of ``cfg_timing0`` (for example in ``t_rcd``) gives both
       copies of all four channels the same shorter timing, so the compare passes commands that
       the DRAM does not allow, until a register write or a reset starts the next copy.
     - Open in release 1.0. Fixed in the RTL of release 1.1, which adds even parity per register group,
       generated at the snapshot's load and carried through the copy, and one parity bit over the
       event flops, all checked every cycle. A difference sets ``config_fault``, which freezes all
       four channels at the top until the next ``sched_clk`` reset. The copy's handshake, toggles
       and pending flags, the AHB registers and ``config_fault`` itself stay unchecked
       (specification, Release 1.1, Registers read in common, and E1). Closed in release 1.1,
       whose ECO top is signed off (runs/release11.rst).
     - ``make upset-eco`` (an upset in each copied register, event flop, parity flop and
       ``config_fault``, every port compared with an upset-free run up to U+2), passed on the RTL;
       the release 1.1 run: ``signoff run`` of ``sched_top_eco`` (SIGNOFF PASS, equiv and gatesim
       among its checks) and every own check on the ECO database

Review of the notice and compare changes
----------------------------------------

The changes for P4, P6 and P9 were reviewed against the requirements and the changed
specification alone, by working cases through it. The findings and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - N1
     - high
     - A ``sched_clk`` reset alone kept ``CTRL.enable`` at 1, so the router took requests before
       software could close the DRAM's open rows, and an ACT could reach an active bank.
     - Either reset clears ``CTRL.enable`` with ``CTRL.refresh_en``. The Resets table states
       ``dfiN_cke`` during the reset and after it.
     - ``resets``
   * - N2
     - medium
     - The two documents gave different rules for ``dfiN_cke`` while the outputs are blocked or
       frozen.
     - One rule in both: the last checked value, reloaded once from the primary after a copy
       difference.
     - upset run
   * - N3
     - medium
     - No port showed a freeze, so the data path could not tell from which cycle a channel's
       notices fall outside the matching rule.
     - New output ``fault_frozen[3:0]``. The rule holds up to two cycles before it rises.
     - ``frozen``, upset run
   * - N4
     - medium
     - After a ``fab_clk`` reset alone a REF can still leave until the copy of the reset values is
       taken, and the requests lost in mid-traffic were not stated.
     - Specification only: the window (at most 158 ns) and the lost requests are stated. The
       no-REF promise concerns the ``sched_clk`` reset that precedes initialization.
     - ``resets``
   * - N5
     - medium
     - The cycle in which the recovery decides on its REF was not stated.
     - Specification only: the last cycle of the ``t_rpa`` wait, unchanged by later copies.
     - none; stated, not tested
   * - N6
     - medium
     - An upset in ``dfi_retime`` or ``notice_retime`` at the top reaches the DRAM or the data
       path for one cycle with no fault.
     - Open in release 1.0, where the retime registers exist once. The case was confirmed on the
       RTL. Fixed in the RTL of release 1.1, which holds each of them in three lanes with a bitwise
       vote at the port, sets ``fault_channel[N]`` when the lanes or their freeze copies disagree,
       and freezes the lanes on a configuration fault (specification, Release 1.1). Closed in
       release 1.1, whose ECO top is signed off (runs/release11.rst).
     - ``make upset-eco`` (an upset in each lane, freeze copy and ``copies_differ`` flop, every
       port compared with an upset-free run) and ``make fourstate-eco``, passed on the RTL; the
       release 1.1 run: ``signoff run`` of ``sched_top_eco`` (SIGNOFF PASS) and the own checks on
       the ECO database (flat timing, scan shift, hold buffers, the lane check)
   * - N7
     - low
     - An upset that sets the primary frozen flag could let a drop notice meet the partition's
       last notice in ``notice_retime``.
     - None needed: the router sees the freeze a cycle later, so the notices never meet. The
       related upset of a checked notice bit in a frozen channel falls inside the N3 exclusion.
     - none
   * - N8
     - low
     - An upset of ``fault_recovery`` from 1 to 0 during a walk lets the router send a request
       into a halted channel.
     - Release 1.2 freezes the channel at a port A write during the walk, which no request
       makes without such an upset (W10). Before the walk the request is flushed by it.
     - ``walk_write_in_halt``
   * - N9
     - low
     - The upset table left out ``fault_recovery`` and the acknowledge of a frozen channel.
     - Specification only: both are stated.
     - upset run
   * - N10
     - low
     - The AHB write window at the assertion of ``sched_rst_n`` was not defined.
     - Specification only: by the address-phase edge. ``enable`` and ``refresh_en`` cannot be set
       while either reset is held.
     - ``resets``
   * - N11
     - low
     - After a recovery, the next REF follows the recovery's REF by ``t_refi`` + ``t_rfc`` + 1
       cycles, beyond the plan's stated refresh margin.
     - Open. The specification states the interval and that the margin does not hold across a
       recovery.
     - none

Review of the release 1.1 change
--------------------------------

The release 1.1 change was reviewed in the same way, against the requirements and the changed
specification alone, by working concrete cases through them. Its findings are numbered E1 to E10,
and E1 and E2 stay open in release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - medium
     - After a configuration fault whose groups a later copy has made consistent again, only
       ``config_fault``'s hold on itself keeps the freeze, since the freeze copies and the frozen
       flags of ``fault_collect`` reload from it in every cycle. A second upset that clears
       ``config_fault`` ends the freeze. The partitions ran on behind the frozen lanes, and their
       open rows and refresh state differ from the DRAM's (their PRE, ACT and REF were discarded),
       so the commands that follow reach the DRAM on wrong assumptions.
     - Open. The case needs two upsets, the first of which is the configuration fault itself, so
       the single-upset aim holds. Freeze copies that hold themselves and ``config_fault`` in two
       compared copies would close it, but need a second round of RTL, graft and route. The
       specification lists it (Release 1.1, Registers read in common).
     - none
   * - E2
     - medium
     - A one-cycle upset of ``fault_frozen[N]`` in ``fault_collect`` while channel N runs: the
       router drops one request with a flush notice that the matching rule gives to another
       queued request, and the data path takes the rise of ``fault_frozen[N]`` as the loss of
       every outstanding request, while the channel goes on issuing them. The specification
       understated the outcome.
     - Open. ``fault_frozen`` is a 1.0 register outside the two classes that release 1.1 closes.
       The specification states the outcome and lists it among the top registers read in common.
     - none
   * - E3
     - low
     - An upset of ``config_sync``'s acknowledge or of its synchronizer can lose a copy while
       ``FAULT_STATUS[12]`` reads 1. An extra copy from an upset of the request synchronizer can
       sample the snapshot while it is loaded, so a group can pass its parity with a mixed value.
     - Specification only: the handshake row of Registers read in common states both.
     - none; stated, not tested
   * - E4
     - low
     - A set and a clear of ``fault_channel[N]`` in the same cycle had no stated outcome, and the
       configuration-fault table gave a clear in U+1 for an upset of the snapshot's clear mask,
       whose clear comes in the same cycle as the freeze.
     - Specification only: a set wins over a clear, as ``fault_collect`` does it, and the U+1
       exception is limited to an upset of the clear event flops.
     - ``config_flags`` run of ``make upset-eco`` (clear event upsets against a raised lane
       fault). The clear mask is upset only in copies without a clear.
   * - E5
     - low
     - The acknowledge of a channel frozen by a configuration fault was given only as falling
       after the request is seen low, which at the ports is not the timing of a running channel.
     - Specification only: with ``dfiN_phyupd_req`` low at the port in T, ``dfiN_phyupd_ack`` is
       low at the port from T+2, or from U+3 if that is later.
     - ``config_timing``, ``config_fields`` and ``config_flags`` runs of ``make upset-eco`` (every
       other upset meets a PHY update, and the acknowledge is checked in every frozen cycle)
   * - E6
     - low
     - A reset asserted only after ``test_mode`` falls leaves the reset synchronizers' shift data
       in control for a while, the DFI ports during shift were not specified, and a
       ``sched_clk`` reset alone leaves shift data in the AHB registers.
     - Specification only: both resets are asserted while ``test_mode`` is 1 and held for their
       minimum length after it falls. The DFI ports are not valid during shift, and the AHB
       registers keep shift data until written or reset by ``fab_rst_n``.
     - none; stated, not tested
   * - E7
     - low
     - The channels' own notices of U+1 and U+2 around a configuration freeze have column commands
       that reach the DRAM, but the data path, which discards the notices from R-1 on, would not
       send their write data.
     - Specification only: the data path must still send the write data of these column
       commands, at most two per channel.
     - none; stated, not tested
   * - E8
     - low
     - The fault model was not stated, and the three lanes of a bit stand side by side, so a
       multi-cell upset can change two of them.
     - Specification only: release 1.1 is designed against single-cell upsets, and the
       multi-cell case is listed as a limitation.
     - none
   * - E9
     - low
     - The slack figure of the notice voter reuses the load of the worst DFI port.
     - Specification only: the figure is marked as an estimate at the DFI port's load. The ECO's
       sign-off measures the notice ports.
     - the ECO's sign-off (``sched_top_eco``), port budgets
   * - E10
     - low
     - One upset of the ``sched_clk`` reset synchronizer resets the ``sched_clk`` domain and so
       also ends a configuration fault, while the specification said that only a ``sched_clk``
       reset ends it.
     - Specification only: the statement is qualified.
     - none

Review of the release 1.2 recovery change
-----------------------------------------

Release 1.2 changes the walk so that a recovery completes after a request's ID, write flag or
bank differs between the copies. Each SRAM word carries even parity over its ID and write flag,
the walk takes a differing ID and write flag from the primary unless the primary's word fails its
parity, the port A writes of both copies are compared, and a checked walk end aligns every queue
of both copies. The findings W1 to W9 came from working cases through the change while it was
designed: a flip of each field at the shadow's input and an upset of each field in either copy's
SRAM, with the word at the head, behind other words and in a full queue, at ``HEAD_DEPTH`` 2 and
3, a second upset during the recovery and a request that reaches the partition during it. The
review that follows them, V1 to V9, had no part in the change, and W10 mends its finding V1.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - W1
     - high
     - A walk that takes the primary's ID and write flag wherever the copies differ sends an upset
       primary SRAM word as it stands. A read whose primary word has its write bit upset before it
       is loaded is issued as a WRITE, the command mismatches, and the walk's flush notice then
       carries write 1, so the data path looks for the request among the writes.
     - Bit 28 of each word holds even parity over the ID and write flag, written by each copy
       from its own input and checked after the capture register. A differing ID and write flag
       come from the primary, or from the shadow where the primary's word fails its parity, and
       the channel freezes only when both fail.
     - message model (a copy that always takes the primary's: a flush notice with another write
       flag than its request's), case ``walk_primary_parity``
   * - W2
     - high
     - A bank flip files the word under another bank of the shadow, so the walks differ in order
       from that word on. Passing the primary's walk whenever the orders differ would also pass
       the walk of a primary whose write pointer was upset by one bit: it walks stale words in the
       shadow's steps, and their credits overfill the router's count of that bank.
     - The port A writes (valid and bank) of both copies are compared like every other output, so
       a word filed under another bank starts the recovery at the shadow's write. From that
       difference to the end of its recovery the walk passes the primary's notices and checks
       that both copies take the same steps. Every other walk compares bank, override and credit
       bank as before.
     - message model (a copy without the write compare: no recovery completes after walks in
       different orders), case ``walk_bank_order``
   * - W3
     - high
     - After a walk in the primary's order the shadow's retire pointers are one word ahead in the
       flipped bank and one behind in the bank that took the word, since the checked walk credits
       retire the primary's banks. The next recovery's walk rewinds to them, reads a stale word in
       one bank and 63 in the other, and freezes the channel.
     - The checked walk end sets every retire and read pointer of a halted copy to its write
       pointer, in the shadow two cycles later. In a copy without a difference this changes
       nothing, because its last walk credit has already returned.
     - message model (a copy without the alignment: a request reaches a copy whose queues still
       differ after its recovery), case ``walk_align``
   * - W4
     - medium
     - A bank flip of a request for bank 1 while bank 0 holds 32 live requests gives the shadow's
       bank 0 a 33rd word. Its write pointer laps the retire pointer and the SRAM overwrites the
       oldest live word of that bank in the shadow.
     - None needed. Only the shadow's walk reads the overwritten word, and a walk after a port A
       difference compares its steps alone. The shadow's queue counts 33 words by its pointers,
       so both walks take the same number of steps, and the alignment ends the lap.
     - message model (found there, the appended word stands for the overwritten one), case
       ``walk_full_queue``
   * - W5
     - medium
     - The shadow's alignment comes through one flop of the delay line in front of recovery copy
       B. An upset there outside a recovery would empty the shadow's queues while the primary
       keeps its words, and the next walk would freeze.
     - The alignment acts only while the copy is halted. An upset of that flop during a recovery,
       before its walk, still freezes the channel, which takes a second upset.
     - none; stated, not tested
   * - W6
     - low
     - The port A write compare is one more way to start a recovery, and it blocks whatever
       reaches the compare in that cycle, for example the second column command of another
       request.
     - None needed. A block at any cycle is one of the cases that the recovery handles, the
       second column command by the override (second review, case 2).
     - message model (the port A compare at any cycle); not tested on the RTL
   * - W7
     - low
     - After a port A difference the walk's bank, ID, write flag, override and credit bank come
       from the primary alone. An upset in the primary's walk during that walk, a second fault,
       passes unchecked, where a walk without the difference would freeze the channel.
     - None. The steps of both copies and the primary's parity are still checked, and the single
       upset that starts the recovery is in the shadow's input path, so the primary holds the
       request's own values.
     - none
   * - W8
     - low
     - An ID flip at the shadow's input together with an upset of the same word in the primary's
       SRAM sends the shadow's flipped ID, since the primary's word fails its parity and the
       shadow's passes.
     - None. It takes two upsets, and the design is held to single-cell upsets (E8).
     - none
   * - W9
     - medium
     - No input at the ports freezes a channel any longer, since every bit of ``FAULT_INJECT``
       ends in a completed recovery. The ``frozen`` run of the top-level testbench, which freezes
       channels with an ID flip and a bank flip, fails on the release 1.2 RTL.
     - The freeze after a difference that the walk cannot resolve is reached only by forcing it
       inside the block, as the ``recovery_upset`` run of ``make upset`` does for the sequencer
       copies. The ``frozen`` run needs such a forced difference in place of its injections.
     - ``frozen`` fails until it is replaced
   * - W10
     - medium
     - An upset of ``fault_recovery`` from 1 to 0, in the partition or in ``fault_collect`` (N8),
       lets the router send a request into a halted channel. Written after its copy's walk has
       ended and before the checked walk end, the request is loaded into a head slot while the
       alignment sets its bank's retire pointer past its word. It is issued after the recovery,
       and its credit leaves the retire pointer one word ahead of the write pointer, so the next
       recovery's walk skips a live request of that bank, which gets no notice and no credit,
       with no fault.
     - A port A write in either copy while its recovery is in the walk freezes the channel. No
       request is written then without an upset, since a request reaches the partition only
       when ``fault_recovery`` was 0 two cycles before.
     - case ``walk_write_in_halt`` (``fault_frozen`` 4 cycles after the request is sent, at
       ``HEAD_DEPTH`` 2 and 3); without the freeze, the second recovery's walk misses a bank 0
       request (``make recovery-walk-bad``)

Review of the release 1.2 changes
---------------------------------

The recovery change and the ``sched_clk`` reset that acts at an edge were reviewed against the
requirements and the changed specification alone, by working cases through them: each field
flipped or upset in either copy at each position of a queue, a second upset during a recovery, a
request that reaches a halted partition, refresh, PHY update and injected commands during a
recovery, and for the reset its minimum length, both resets together, test mode, a stopped clock
and the state that software must assume afterwards.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - V1
     - medium
     - An upset that lowers ``fault_recovery`` for a cycle during a walk (N8) lets the router send
       a request into a halted partition. Both copies write it alike into a bank that the walk
       has passed, and the alignment at the walk end discards it in both, with no notice, no
       credit and no fault.
     - A port A write during the walk freezes the channel (W10).
     - ``walk_write_in_halt``
   * - V2
     - medium
     - The ``sched_clk`` reset reaches the port registers through their asynchronous clear, whose
       arc to the output is not timed, so the edge at which the ports go idle has no checked
       margin. An upset of the synchronizer's second stage clears them between edges.
     - The DFI and notice lanes and the fault output registers take the reset as data, one edge
       after the rest of the domain (specification, Resets), so the reset's path to them is an
       ordinary path that sign-off times at both corners, and the ports change only through
       clock-to-output arcs. An upset of the synchronizer's second stage then resets them at an
       edge. The upset itself is a limitation, as for every reset synchronizer (Release 1.1,
       limitations).
     - ``check-port-resets`` (no register behind these ports with a live clear or set),
       ``signoff`` slack, ``make reset-edge``
   * - V3
     - medium
     - At power-up, and while either clock is stopped, the synchronizers hold no reset, so the
       DFI outputs, CKE among them, are undefined until the ``sched_clk`` edge after the one at
       which the domain takes the reset.
     - Specification only: the interface specification (Resets) states it, and the PHY holds CKE
       and ODT low and ignores commands until then.
     - none
   * - V4
     - low
     - An upset of the primary's walk notice after its parity check, in the notice register or the
       delay line, during a walk with an ID or write difference lets the primary's wrong value
       pass, since only the check's result travels with it.
     - None. It takes a second upset during the recovery (W7, W8).
     - none
   * - V5
     - low
     - A ``sched_clk`` reset that takes effect between a request's two column commands leaves the
       data path with a notice for two bursts and one command.
     - Specification only: the interface specification (Resets) states it.
     - none
   * - V6
     - low
     - A reset drops ``phyupd_ack`` while the PHY's request is high, and the acknowledge rises
       again later. This holds in release 1.0 and 1.1 as well.
     - Specification only: the interface specification (Resets) states it.
     - none
   * - V7
     - low
     - The conventions said that ``sched_rst_n`` acts at once on the ``fab_clk`` side, while the
       AHB slave takes transfers for two more edges.
     - Specification only: the conventions name what acts at once.
     - none
   * - V8
     - low
     - The upset outcomes of the port A flag, a read pointer and the alignment signal were stated
       wrongly or not at all.
     - Specification only: Recovery and cancellation and Lockstep state them.
     - none
   * - V9
     - low
     - The message model takes a walk step as one cycle or more alike in both copies, which does
       not represent copies that walk different banks after a bank flip. If an empty bank cost a
       cycle in one copy, the walk order check would freeze the channel.
     - None in the specification. The bank flip cases run on the RTL with the copies' queues
       laid out differently and complete.
     - ``walk_bank_order``, ``walk_full_queue``

