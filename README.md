# Pulsatilla-SCHED

Pulsatilla-SCHED is the lockstep DRAM command scheduler of a four-channel DDR2 controller, in
IHP SG13G2 at 140 MHz. Read and write requests arrive on AXI4 address channels at 100 MHz, cross
into the scheduler clock, and are steered to one of four identical channel partitions
(`sched_channel`, placed four times in the top level `sched_top`). Each partition runs two copies
of the scheduler two cycles apart, the second storing every queue bit inverted, and releases a
command to its DFI 2.1 port only when both agree. Each copy keeps eight bank queues of 32 entries
in one two-port SRAM and picks one timing-legal command per cycle, row hits first, then oldest.
Release 1.1 adds to the top three voted lanes for its DFI and notice retiming registers and a
parity check of its copy of the configuration, as a functional ECO of the routed top of
release 1.0.

<img src="runs/sched_top_eco_final.png" alt="routed top level of release 1.1: the four partitions in a row, the top's logic along the north edge, the ECO's cells highlighted" width="700">

The routed partition is in [runs/sched_channel_final.png](runs/sched_channel_final.png), and the
release 1.0 top, before the ECO, in [runs/sched_top_final.png](runs/sched_top_final.png).

The specification is in [doc/plan.rst](doc/plan.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), and the review findings with their tests in
[doc/design_review.rst](doc/design_review.rst), and the sign-off targets and own checks in
[doc/signoff.rst](doc/signoff.rst). Runs that decided something are recorded in
[runs/](runs/).

## Status

**Release 1.1 is commit 4fbe3da.** A `make signoff` in a fresh clone of commit 4fabecf, whose
design, flow, constraints and benches 4fbe3da keeps unchanged, with an empty `build/` rebuilt the
release 1.0 databases, made the ECO and gave `SIGNOFF PASS` for `sched_channel` (28 checks) and for
the ECO top `sched_top_eco` (30 checks, `frozen` among them); every own check passed on the ECO
database, and `make views` wrote every view (runs/release11.rst). That run wrote the ECO top's
sign-off figures into `runs/signoff.csv`, and 4fbe3da adds only those rows. On the same databases
in a clone of 4fbe3da, `signoff run --release` passed both levels with the record compared
(`SIGNOFF PASS sched_channel: 29 passed`, `SIGNOFF PASS sched_top_eco: 31 passed`), and in the
working build, beside the locked limits, with the lock as well (30 and 32 checks). A second
`make signoff` from an empty `build/`, in a fresh clone of 4fbe3da itself, rebuilt the same
databases byte for byte and passed the same way, with the record compared (29 and 31 checks).

Release 1.1 is a functional ECO of the released top that closes the two places where one upset
sent a command to a DRAM that no comparison had checked (doc/plan.rst, Release 1.1; review
findings N6 and P13, both closed): the DFI and notice retiming registers are held in three lanes
and voted at the ports, and the `sched_clk` copy of the configuration is checked by parity in
every cycle and freezes all four channels when it differs. The ports, pins, outline, register map
and partitions are those of release 1.0.

**Release 1.0 is commit 2925f22** ([runs/release.rst](runs/release.rst)): `SIGNOFF PASS` at both
levels (`sched_channel` 29 checks, `sched_top` 30) from a clean clone. It is still built from this
checkout: `make signoff` builds its databases byte for byte in `build/sched_channel` and
`build/sched_top` from `rtl/` before the ECO, and `make signoff-released-top` signs off its top
with `signoff/sched_top.toml`.

What changed since release 1.0:

- RTL: patches in `eco/` to `dfi_retime`, `notice_retime`, `config_sync`, `fault_collect` and
  `sched_top`, applied by `make eco-rtl` to a copy in `build/eco/rtl`. `rtl/` and `tb/` are those of
  release 1.0 and unchanged; the ports and the register map are unchanged.
- Verification: on the ECO's RTL the 1.0 bench passes with coverage of 100% of lines and 99.3% of
  branches, the mutants check catches 26 of 30 and 19 of 20, `make upset-eco` forces every lane,
  freeze copy, compare flag, configuration and parity flop at idle and mid-traffic against the
  released RTL as reference (six runs, all pass, and its bad inputs fail), and `make fourstate-eco`
  passes, with each voted lane checked in reset before the first clock edge (added in commit
  1c98395, after the release commit; it changes no design file). The change had a design review of
  its own (E1 to E10 in doc/design_review.rst).
- Layout: `make eco` synthesizes the patched top, grafts the new and changed cones into the
  released top's final database, places them beside what they protect with every released cell
  locked (each DFI unit's cells spread over the south strip under its partition), gives the new
  flops reset and scan-enable trees of their own, links each new flop into the existing scan
  chains and clock tree, routes, repairs in three rounds and writes the GDS: 3,371 cells added,
  564 removed, none moved. `signoff/sched_top_eco.toml` signs it off with the top's locked limits
  unchanged and a `[frozen]` table whose start is the released top. runs/eco_layout.rst records
  each run.
- Hand-off: `make views` writes the ECO top's views beside the partition's. The top's timing
  model now agrees with flat timing within 15 ps (doc/integration.rst), and `make
  check-timing-model` checks it.
- Own checks: `make check-lanes` checks that each voted unit has three lanes of equal registers in
  the ECO top's netlist.
- CI runs the bench and mutants of the top that release 1.1 delivers, the ECO, in place of the
  released top's (doc/signoff.rst).

## Targets and results

Every figure is from the release run of release 1.1, `make signoff` in a clean clone of commit
4fabecf (runs/release11.rst): sign-off figures from its `signoff run` of each level, own-check
figures from its own checks. Release 1.0's figures are in runs/release.rst. The partition is that of
release 1.0, and its figures are unchanged. The last column names the check of that run.

| target | specification | measured | check of the release run |
|---|---|---|---|
| `sched_clk` setup, partition, slow corner | 7.142 ns, WNS >= 0 | +0.434 ns | signoff |
| hold, partition, fast corner | >= 0, 50 ps uncertainty | +0.016 ns | signoff |
| `sched_clk` setup, top, slow corner | 7.142 ns | +0.270 ns (signoff), +0.270 ns flat | signoff, check-flat-timing |
| hold, top, fast corner | >= 0 | +0.045 ns (signoff), +0.037 ns flat | signoff, check-flat-timing |
| skew schedule S3 (A_CLK early 0.3 ns), within 0.15 ns | met at slow and fast | -0.414 to -0.418 ns at slow, -0.175 to -0.180 ns at fast | check-skew-channel, check-skew-channel-fast, check-flat-timing |
| skew outside the schedule, across the hierarchy | at most 0.6 ns | 0.554 ns (`sched_clk`), 0.133 ns (`fab_clk`) | check-flat-timing |
| insertion inside a partition | at most 2.7 ns | 1.832 ns | check-skew-channel |
| insertion from the top's clock pin | at most 4.6 ns | 4.078 ns (`sched_clk`), 4.012 ns (`fab_clk`), 4.279 ns (`scan_clk`, shift) | check-flat-timing, check-skew-top-shift |
| hold buffers | under 8% of standard-cell area | 0.63% partition (152), 1.83% top (289; 2.57% and 329 before the ECO) | check-hold-buffers |
| partition outline, utilization, aspect | 1,012,700 um2, 53%, 1.5:1 | 1,012,638 um2, 53.5% at the floorplan, 58.7% routed, 1.499 | signoff goals, check-floorplan |
| top outline | 5,163,300 um2 | 5,163,231 um2 | signoff goals |
| channels between partitions | at most 30 um | 29.76 um | check-floorplan-top |
| ECO: cells added, removed, moved | goals 3,500, 600, 0 | 3,371, 564, 0 | signoff goals, frozen |
| ECO: released ports, pins, outline and placement kept | `[frozen]` | kept | signoff frozen |
| single upset in a retiming or configuration flop | no unchecked command at a DFI port | 8 voted units with three equal lanes; every upset masked by the vote or flagged with a freeze | check-lanes, `make upset-eco` (RTL) |
| DRC, LVS, antennas | clean | clean at both levels | signoff |
| static IR drop | 3% per rail, shared | 1.31% partition, 0.13% top | signoff |
| row-hit column commands per 1000 cycles | 1000 | 1000 | bench, +test=workload |
| idle latency, FIFO output to DFI port | at most 11 cycles | 9 | bench, +test=idle_latency |
| mutants caught, all / control | 85% / 70% | top 26 of 30 / 19 of 20, partition 29 of 30 / 20 of 20 | signoff mutants |
| coverage, lines / branches | 90% | 100% / 99.3% top, 100% / 99.4% partition | signoff coverage |
| scan chains shift every bit | all chains | 4 partition, 20 top | check-scan |
| power, workload | none set | 34.5 mW partition, 155.8 mW top | signoff power |

## Open items

- The skew of `sched_clk` across the hierarchy is 0.554 ns against the limit of 0.6 ns (0.478 ns
  in release 1.0). The ECO's first repair round routes every signal net afresh, the clock tree's
  too, since the router cannot read back the released wires at the edges; it laid the clock trunk
  to the four partitions shorter, so their clock pins arrive up to 0.16 ns earlier at slow
  (doc/integration.rst, Clocks). The released clock wires are therefore not kept.
- `make upset-eco` runs on the RTL, and the mutants check cannot run forced benches (below), so
  the lanes' masking is checked on the routed netlist only by sign-off's equivalence and gate-level
  runs and by `make check-lanes`, not by forcing upsets there.
- Design review of the change: E1 (one more upset of `config_fault` after a configuration fault
  ends the freeze) and E2 (a one-cycle upset of a frozen flag makes the data path drop the
  requests of a running channel) stay open (doc/design_review.rst).
- Mutants of the ECO's RTL: 10 and 21 (a lane flop of `dfi_retime0` and of `notice_retime3` without
  its reset) survive the sign-off's benches, since the vote masks one lane at the ports and a clock
  edge in reset loads the lane from the partition. The lane check of `make fourstate-eco` catches
  both (`make fourstate-eco-bad-lanes`, doc/signoff.rst), but the sign-off's mutants check cannot
  run it, so it still counts them. 13 and 26 are release 1.0's survivors 13 and 25, and 96 is
  release 1.0's top 96.
- Mutant survivors of release 1.0: at the top 13 (the recovery sequencers' copy compare of one channel stuck
  equal) and 25 (the checked notice-valid bit stuck at 0 in the issue-credit logic), which no
  input at the ports reaches and only the forced runs of `make upset` catch; the mutants check
  cannot run those, since it simulates a netlist without register names (runs/release.rst).
  Top 96 and partition 17 (the shadow reset synchronizer's release stage without a reset) are
  proved equivalent by `make proofs`, 17 in functional mode and with the composition of its
  four proofs argued. The sign-off's mutants check counts all four as survivors.
  runs/rebuild_notices.rst gives each.
- Review findings that stay open: P5 (requests in a frozen channel get no notice) and the second
  review's case 4 for bank, ID and write bits, since a frozen channel issues nothing and is
  flagged, and N8 and N11 of the review of the notice and compare changes
  (doc/design_review.rst).
- 93 of release 1.0's 329 hold buffers sit on the configuration snapshot, whose clock gate hangs
  on another branch of the `fab_clk` tree than the AHB registers that feed it (0.06 ns later at
  the fast corner, plus the derates of the separate branches). The ECO keeps them (147 hold
  buffers of the configuration class in both releases, doc/integration.rst). Moving the gate onto
  the AHB registers' branch is not in this release (runs/rebuild_notices.rst).

## RTL freeze

The RTL was frozen at commit 44fc2c2 and changed once since, in commit 21f6dde, for review
findings P4, P6 and P9 and the findings of the review of those changes (doc/design_review.rst).
`rtl/` and `tb/` are those of release 1.0. Release 1.1 changes the RTL only through the patches in
`eco/`, for review findings N6 and P13.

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
| `make ci` | the test command: testbench and coverage of the partition and of the ECO top, the ECO top's mutants, the forced upset runs of both releases, the proofs, the four-state reset runs and their bad inputs, the partition through global placement, early sign-off of both levels, the floorplan and scan checks |
| `make signoff` | both levels of release 1.0 rebuilt to GDS, the ECO of the top (`make eco`), `signoff run` on the partition and on the ECO top, every own check on the ECO database, `make views` and the timing-model check |
| `make eco` | the ECO: the patched RTL synthesized, grafted into the released top's final database, placed, routed, repaired, GDS, in `build/sched_top_eco` |
| `make signoff-released-top` | `signoff run signoff/sched_top.toml` on the released top |
| `make signoff-channel signoff-top SIGNOFF_FLAGS=--release` | `signoff run --release` of both levels on the built databases: the release bars |
| `make own-checks` | the own checks on the final databases: flat timing, skew schedule, hold buffers, floorplan, scan shift, clock slew |
| `make own-checks-bad` | each own check on a bad input, which it must fail |
| `make fourstate` | the four-state reset run in Icarus |
| `make upset` | the forced upset runs of the compare stage, the recovery sequencers and a write's second column command |
| `make upset-eco`, `make upset-eco-bad` | the forced upset runs of the ECO's lanes, freeze copies, compare flags and configuration and parity flops, against the released RTL, and its bad inputs |
| `make bench-eco`, `make mutants-eco`, `make fourstate-eco` | the bench with coverage, the mutants and the four-state reset run on the ECO's RTL, with the voted lanes checked in reset |
| `make fourstate-eco-bad-lanes` | the four-state run on a copy of the ECO's RTL with lane flops of lane 1 without their reset, which the lane check must catch alone |
| `make proofs` | the unbounded proofs that top mutant 96 and partition mutant 17 are equivalent (about 2 min) |
| `make bench` | `signoff run signoff/sched_top.toml --only lock,design,bench,coverage`, the released top |
| `make place-top` | the partition's views, then the top through global placement |
| `make model` | the Murphi models (outside CI) |
| `make vectors` | the directed runs' expected streams from the reference model |

`build/` holds every result and is rebuilt from the committed files.
