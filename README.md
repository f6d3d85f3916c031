# Pulsatilla-SCHED

Pulsatilla-SCHED is the lockstep DRAM command scheduler of a four-channel DDR2 controller, in
IHP SG13G2 at 140 MHz. Read and write requests arrive on AXI4 address channels at 100 MHz, cross
into the scheduler clock, and are steered to one of four identical channel partitions
(`sched_channel`, placed four times in the top level `sched_top`). Each partition runs two copies
of the scheduler two cycles apart, the second storing every queue bit inverted, and releases a
command to its DFI 2.1 port only when both agree. Each copy keeps eight bank queues of 32 entries
in one two-port SRAM and picks one timing-legal command per cycle, row hits first, then oldest.

<img src="runs/sched_top_final.png" alt="routed top level: the four partitions in a row, the top's logic along the north edge" width="700">

The routed partition is in [runs/sched_channel_final.png](runs/sched_channel_final.png).

The specification is in [doc/plan.rst](doc/plan.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), and the review findings with their tests in
[doc/design_review.rst](doc/design_review.rst), and the sign-off targets and own checks in
[doc/signoff.rst](doc/signoff.rst). Runs that decided something are recorded in
[runs/](runs/).

## Status

**Release 1.0 is commit 2925f22.** A `make signoff` in a fresh clone of that commit with an
empty `build/` ran from start to end and gave `SIGNOFF PASS` at both levels (`sched_channel` 29
checks, `sched_top` 30, the outline goals among them), every own check passed (the clock-slew
check had nothing to judge), and `make views` wrote all 36 views and 9 tables of both levels
([runs/release.rst](runs/release.rst)). `signoff run --release`, the release bars, also passes
at both levels on that run's databases. Its databases are byte for byte those of the flow of
commit fcab7da that the records in runs/ describe, on the RTL of commit 21f6dde. Later commits
change only this README, doc/ and runs/.
[signoff/pending](signoff/pending) is empty: no miss remains open at sign-off.

## Targets and results

Every figure is from the release run of commit 2925f22 (runs/release.rst): sign-off figures from
its `signoff run` of each level, own-check figures from its own checks. The last column names the
check of that run, and where given the record with the details.

| target | specification | measured | check of the release run |
|---|---|---|---|
| `sched_clk` setup, partition, slow corner | 7.142 ns, WNS >= 0 | +0.434 ns | signoff, runs/rebuild_notices.rst |
| hold, partition, fast corner | >= 0, 50 ps uncertainty | +0.016 ns | signoff |
| `sched_clk` setup, top, slow corner | 7.142 ns | +0.398 ns (signoff), +0.401 ns flat | signoff, check-flat-timing |
| hold, top, fast corner | >= 0 | +0.044 ns (signoff), +0.038 ns flat | signoff, check-flat-timing |
| skew schedule S3 (A_CLK early 0.3 ns), within 0.15 ns | met at slow and fast | -0.414 to -0.418 ns at slow, -0.175 to -0.180 ns at fast | check-skew-channel, check-skew-channel-fast, check-flat-timing |
| skew outside the schedule, across the hierarchy | at most 0.6 ns | 0.478 ns (`sched_clk`), 0.137 ns (`fab_clk`) | check-flat-timing |
| insertion inside a partition | at most 2.7 ns | 1.832 ns | check-skew-channel |
| insertion from the top's clock pin | at most 4.6 ns | 4.135 ns (`sched_clk`), 4.009 ns (`fab_clk`), 4.215 ns (`scan_clk`, shift) | check-flat-timing, check-skew-top-shift |
| hold buffers | under 8% of standard-cell area | 0.63% partition (152), 2.57% top (329) | check-hold-buffers |
| partition outline, utilization, aspect | 1,012,700 um2, 53%, 1.5:1 | 1,012,638 um2, 53.5% at the floorplan, 58.7% routed, 1.499 | signoff goals, check-floorplan |
| top outline | 5,163,300 um2 | 5,163,231 um2 | signoff goals |
| channels between partitions | at most 30 um | 29.76 um | check-floorplan-top |
| DRC, LVS, antennas | clean | clean at both levels | signoff |
| static IR drop | 3% per rail, shared | 1.31% partition, 0.13% top | signoff |
| row-hit column commands per 1000 cycles | 1000 | 1000 | bench, +test=workload |
| idle latency, FIFO output to DFI port | at most 11 cycles | 9 | bench, +test=idle_latency |
| mutants caught, all / control | 85% / 70% | top 28 of 30 / 19 of 20, partition 29 of 30 / 20 of 20 | signoff mutants |
| coverage, lines / branches | 90% | 100% / 99.6% top, 100% / 99.4% partition | signoff coverage |
| scan chains shift every bit | all chains | 4 partition, 20 top | check-scan |
| power, workload | none set | 34.5 mW partition, 151.6 mW top | signoff power |

## Open items

- Mutant survivors: at the top 13 (the recovery sequencers' copy compare of one channel stuck
  equal) and 25 (the checked notice-valid bit stuck at 0 in the issue-credit logic), which no
  input at the ports reaches and only the forced runs of `make upset` catch; the mutants check
  cannot run those, since it simulates a netlist without register names (runs/release.rst).
  Top 96 and partition 17 (the shadow reset synchronizer's release stage without a reset) are
  proved equivalent by `make proofs`, 17 in functional mode and with the composition of its
  four proofs argued. The sign-off's mutants check counts all four as survivors.
  runs/rebuild_notices.rst gives each.
- Review findings that stay open: P5 (requests in a frozen channel get no notice) and the second
  review's case 4 for bank, ID and write bits, since a frozen channel issues nothing and is
  flagged, and N6, N8 and N11 of the review of the notice and compare changes
  (doc/design_review.rst).
- The top's timing model understates its `sched_clk` insertion, so doc/integration.rst gives the
  insertion from its own table.
- 93 of the top's 329 hold buffers sit on the configuration snapshot, whose clock gate hangs on
  another branch of the `fab_clk` tree than the AHB registers that feed it (0.06 ns later at the
  fast corner, plus the derates of the separate branches). Moving the gate onto the AHB
  registers' branch is not in this release (runs/rebuild_notices.rst).

## RTL freeze

The RTL was frozen at commit 44fc2c2 and changed once since, in commit 21f6dde, for review
findings P4, P6 and P9 and the findings of the review of those changes (doc/design_review.rst).
Later RTL changes need a reason from a report, a review or a failing test.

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
| `make ci` | the test command: testbench and coverage at both levels, mutants, the forced upset runs, the proofs, the four-state reset run and its bad inputs, the partition through global placement, early sign-off of both levels, the floorplan and scan checks |
| `make signoff` | both levels rebuilt to GDS, `signoff run` on each, and every own check and `make views` (about 1 h 20 min at `NUM_CORES=8`) |
| `make signoff-channel signoff-top SIGNOFF_FLAGS=--release` | `signoff run --release` of both levels on the built databases: the release bars |
| `make own-checks` | the own checks on the final databases: flat timing, skew schedule, hold buffers, floorplan, scan shift, clock slew |
| `make own-checks-bad` | each own check on a bad input, which it must fail |
| `make fourstate` | the four-state reset run in Icarus |
| `make upset` | the forced upset runs of the compare stage, the recovery sequencers and a write's second column command |
| `make proofs` | the unbounded proofs that top mutant 96 and partition mutant 17 are equivalent (about 2 min) |
| `make bench` | `signoff run signoff/sched_top.toml --only lock,design,bench,coverage` |
| `make place-top` | the partition's views, then the top through global placement |
| `make model` | the Murphi models (outside CI) |
| `make vectors` | the directed runs' expected streams from the reference model |

`build/` holds every result and is rebuilt from the committed files.
