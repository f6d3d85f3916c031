Top: worst paths by class and the router's request registers
=============================================================

The top's setup slack on the database of commit 8330a5e was +0.154 ns at the slow corner, and the
router's request register for one bit of ``u_channel3`` stood at x = 2265 um, about 1,100 um west
of the partition's ``req_`` pins. The question was whether the registers that feed a partition
belong above that partition, by a placement region or by a register stage.

Worst paths by class
--------------------

``scripts/top_paths.tcl`` reports the worst setup path (slow) and the worst hold path (fast) of
each class of top-level path, with the placement of its start and end. On the routed top of
8330a5e (``STAGE=6_final``, the flow's own extraction) it gave:

.. list-table::
   :header-rows: 1

   * - class
     - setup, slow (ns)
     - hold, fast (ns)
     - worst setup path, start (x, y) to end (x, y) in um
   * - FIFO head to request register
     - 0.154
     - 0.273
     - ``ar_head_qos[3]`` (1927, 1452) to ``req_line[3]`` (1093, 1308)
   * - request register to partition
     - 3.936
     - 0.103
     - ``req_row[49]`` (2265, 1323) to ``u_channel3/req_row[7]``
   * - configuration to partition
     - 3.250
     - 0.109
     - ``cfg_finj_bit[3]`` (939, 1319) to ``u_channel3/cfg_finj_bit[3]``
   * - partition to DFI retiming
     - 4.009
     - 0.271
     - ``u_channel2/dfi_ras_n_p0`` to ``dfi2_ras_n_p0`` (2191, 38)
   * - DFI retiming to DFI ports
     - 2.709
     - 0.112
     - ``dfi2_address_p0[0]`` (2456, 34) to its port
   * - partition notices to ``notice_retime``
     - 1.780
     - 0.424
     - ``u_channel1/issue_valid`` to ``issue1_flush`` (3123, 1319)
   * - credits
     - 4.023
     - 0.385
     - ``u_channel1/credit_bank[1]`` to ``u_router.returned_bank[4]`` (2179, 1319)
   * - faults
     - 3.310
     - 0.357
     - ``u_channel3/fault_frozen`` to the status synchronizer (1213, 1346)
   * - crossings, ``fab_clk`` to ``sched_clk``
     - 3.057
     - none
     - ``u_config_sync.inject_toggle`` (1146, 1470) to ``cfg_inject_valid[3]`` (3095, 1319)

The worst path is the request register's input, not its output. It runs from the AR head's
AxQOS through the grant, a chain of five fanout buffers (1.9 ns) that carries the grant to the
selects of the 32 request bits of the channel, and the select itself. The route from the request
register into the partition has 3.9 ns to spare.

Placement regions
-----------------

Two placement runs of the same netlist (the flow's ``2_place`` on the database of 8330a5e) put the
registers that drive each partition's ``req_`` pins into a region of 150 um in the north strip's
bottom rows above those pins. Global placement diverged with the regions in place (GPL-0305), so
the registers were moved into them after global placement and legalized there. The second run
also moved the select in front of each register.

.. list-table::
   :header-rows: 1

   * - placement
     - FIFO to request register, setup (ns)
     - request register to partition, setup (ns)
   * - as placed by the flow
     - +0.607
     - +4.835
   * - registers in the regions
     - -0.029
     - +5.240
   * - registers and selects in the regions
     - +0.074
     - +5.244

Both regions cost the worst class 0.5 to 0.6 ns and gain only on a class with 4.8 ns to spare,
because the long route then runs between the grant and the register instead of after it. The
regions were therefore not taken into the flow.

Register stage
--------------

A stage above each partition would leave the request register beside the FIFO heads and give the
long route a cycle of its own, within the latency bound (9 cycles of 11). It is excluded by the
recovery's timing (specification, Protocol models): the last request that the router
sends before it sees ``fault_recovery`` is written into the SRAM with no cycle to spare before the
walk reads it, so a further cycle between router and partition would need ``flush_start`` one
cycle later, which is a change to the recovery sequencer and its models.

Setup margin of the top's repairs
---------------------------------

The worst path fell from +0.325 ns at global route to -0.115 ns on the first detailed route,
+0.311 ns after the functional ECO round, and +0.154 ns after the shift round, which routes the
layout again. The top's repair after the tree and at global route now keeps the same 0.3 ns of
setup margin as its functional ECO round. On the database of 8330a5e, the tree and global route
already stood above that (+0.313 ns and +0.325 ns), so the change repairs nothing there; it acts
only where a later netlist comes out worse. A partial reroute in the shift round, keeping the
wires of every net that neither round changed, was considered and not run.
