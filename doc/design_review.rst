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
       shadow's SRAM write still freezes the channel, and that part stays open.
     - ``faults``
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

These came from the protocol models, the testbench and the implementation runs.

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
     - Open. The retime registers exist once. The case was confirmed on the RTL.
     - none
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
     - Open. On the RTL each such request was flushed by the walk or issued after it, with one
       notice, in the offsets tried, but the outcome is not specified.
     - none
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
