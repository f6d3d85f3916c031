# Pulsatilla-SCHED

Pulsatilla-SCHED is the lockstep DRAM command scheduler of a four-channel DDR2 controller, in
IHP SG13G2 at 140 MHz. Read and write requests arrive on AXI4 address channels at 100 MHz, cross
into the scheduler clock, and are steered to one of four identical channel partitions
(`sched_channel`, placed four times in the top level `sched_top`). Each partition runs two copies
of the scheduler two cycles apart, the second storing every queue bit inverted, and releases a
command to its DFI 2.1 port only when both agree. Each copy keeps eight bank queues of 32 entries
in one two-port SRAM and picks one timing-legal command per cycle, row hits first, then oldest.

![routed top level](runs/sched_top_final.png)

The routed partition is in [runs/sched_channel_final.png](runs/sched_channel_final.png).

The specification is in [doc/plan.rst](doc/plan.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), and the review findings with their tests in
[doc/design_review.rst](doc/design_review.rst), and the sign-off targets and own checks in
[doc/signoff.rst](doc/signoff.rst). Runs that decided something are recorded in
[runs/](runs/).

## Status

Both levels give `SIGNOFF PASS`. `sched_channel` passed 28 checks (setup +0.303 ns, hold
+0.030 ns) on a database rebuilt by `make signoff` from a clean clone, with the same netlist and
views as the database of commit bdb3cd1, and with the present testbench. `sched_top` passed 31
checks (setup +0.154 ns, hold +0.048 ns) on the database that the flow of commit 8330a5e built
(runs/top_closure.rst). The own checks pass on these databases.
`make signoff` ran from a fresh clone of 8330a5e without a stop (1 h 50 min), rebuilt the same
partition netlist and views and the same top DEF and netlist, and gave both verdicts again; its
run and result are in doc/signoff.rst. [signoff/pending](signoff/pending) is empty.

The kit's own antenna deck, which `signoff` runs, passes both levels. The review findings that
stay open are listed in doc/design_review.rst (P4 to P6 and P9, and the second review's case 4
for bank, ID and write bits). `signoff` itself has shown no fault, so no item is pending as a
fault of the tool, and no project check stands in for one.

## RTL freeze

The RTL is frozen as it stands in commit 44fc2c2 (`rtl/`, `design.json`, `designs/`), which is
unchanged since. Later RTL changes need a reason from a report, a review or a failing test.

| level | standard cells, synthesized | standard cells, placed with scan | standard cells, routed | macros |
|---|---|---|---|---|
| `sched_channel` | 297,376 um2 | 337,872 um2 | 386,420 um2 | 192,533 um2 (two SRAMs) |
| `sched_top` | 124,519 um2 | not recorded | 211,118 um2 | 4,050,554 um2 (four partitions) |

The partition's outline follows from the placed area with scan (530,405 um2 with the SRAMs) at
53% utilization and 1.5:1, which gives a core of 816.96 x 1224.72 um on the site and row grid and
a die of 821.76 x 1232.28 um. Four partitions with 29.76 um channels, a 200 um north strip for the
router and the ingress, and a south strip for the DFI retiming give the top's die of
3440.64 x 1500.66 um. After the tree and repair the partition's utilization is 57.9% and the top's
83.1% (macros included).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| `sched_clk` setup, partition, slow corner | 7.142 ns, WNS >= 0 | +0.303 ns | runs/partition_signoff.rst |
| hold, partition, fast corner | >= 0 | +0.030 ns | runs/partition_signoff.rst |
| `sched_clk` setup, top, slow corner | 7.142 ns | +0.154 ns (signoff), +0.154 ns flat | runs/top_closure.rst |
| hold, top, fast corner | >= 0 | +0.048 ns (signoff), +0.044 ns flat in shift | runs/top_closure.rst |
| skew schedule S3 (A_CLK early 0.3 ns), within 0.15 ns | met | -0.323 to -0.329 ns in all eight SRAMs | runs/top_closure.rst |
| skew outside the schedule, across the hierarchy | at most 0.6 ns | 0.343 ns (`sched_clk`), 0.160 ns (`fab_clk`) | runs/top_closure.rst |
| insertion inside a partition | at most 2.7 ns | 1.780 ns | runs/partition_signoff.rst |
| insertion from the top's clock pin | at most 4.6 ns | 4.035 ns (`sched_clk`), 4.064 ns (`fab_clk`), 4.255 ns (`scan_clk`, shift) | runs/top_closure.rst |
| hold buffers | under 8% of standard-cell area | 0.31% partition, 6.35% top | make own-checks |
| partition utilization, aspect | 53%, 1.5:1 | 53% at the floorplan, 57.9% routed, 1.499 | make own-checks |
| channels between partitions | at most 30 um | 29.76 um | make own-checks |
| DRC, LVS, antennas, IR drop | clean, 2% | clean at both levels (kit's antenna deck); 0.87% partition, 0.108% top | runs/partition_signoff.rst, runs/top_closure.rst |
| row-hit column commands per 1000 cycles | 1000 | 1000 | bench, +test=workload |
| idle latency, FIFO output to DFI port | at most 11 cycles | 9 | bench, +test=idle_latency |
| mutants caught, all / control | 26 of 30 / 14 of 20 | top 29 / 19, partition 27 / 19 | signoff mutants |
| coverage, lines / branches | 90% | 100% / 99.6% | signoff coverage |
| power, workload | none set | 33.7 mW partition, 147.8 mW top | signoff power |

## Building

The project needs the tools of this machine on the PATH: Yosys (with `read_slang`), OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD
flow's IHP platform in `$FLOW_HOME/platforms/ihp-sg13g2`, and the sign-off command `signoff`,
which judges every level. `make model` also needs Debian's `rumur`.

`NUM_CORES` (8 by default) sets the threads of the sign-off and check runs. The layout flow runs
at `FLOW_CORES` threads (4 by default): its results repeat exactly only at one thread count, and
every database that the records in `runs/` describe was built at 4.

| command | what it does |
|---|---|
| `make ci` | the test command: testbench and coverage at both levels, mutants, the four-state reset run and its bad input, the partition through global placement, early sign-off of both levels, the floorplan and scan checks |
| `make signoff` | both levels rebuilt to GDS, `signoff run` on each, and every own check (hours) |
| `make own-checks` | the own checks on the final databases: flat timing, skew schedule, hold buffers, floorplan, scan shift, clock slew |
| `make own-checks-bad` | each own check on a bad input, which it must fail |
| `make fourstate` | the four-state reset run in Icarus |
| `make bench` | `signoff run signoff/sched_top.toml --only lock,design,bench,coverage` |
| `make place-top` | the partition's views, then the top through global placement |
| `make model` | the Murphi models (outside CI) |
| `make vectors` | the directed runs' expected streams from the reference model |

`build/` holds every result and is rebuilt from the committed files.
