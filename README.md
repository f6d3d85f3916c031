# Pulsatilla-SCHED

Pulsatilla-SCHED is the lockstep DRAM command scheduler of a four-channel DDR2 controller, in
IHP SG13G2 at 140 MHz. Read and write requests arrive on AXI4 address channels at 100 MHz, cross
into the scheduler clock, and are steered to one of four identical channel partitions
(`sched_channel`, placed four times in the top level `sched_top`). Each partition runs two copies
of the scheduler two cycles apart, the second storing every queue bit inverted, and releases a
command to its DFI 2.1 port only when both agree. Each copy keeps eight bank queues of 32 entries
in one two-port SRAM and picks one timing-legal command per cycle, row hits first, then oldest.
The top holds its DFI and notice retiming registers in three voted lanes and checks its copy of
the configuration by parity. Release 1.3 repairs one fault of release 1.2 in the AHB register
port and is laid out anew at both levels.

<img src="runs/sched_top_r13_final.png" alt="routed top level of release 1.3: the four partitions in a row, the top's logic along the north edge and the DFI lanes in the south strip" width="700">

The routed partition, the same in releases 1.2 and 1.3, is in
[runs/sched_channel_r12_final.png](runs/sched_channel_r12_final.png).
The specification is in [doc/plan.rst](doc/plan.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review findings with their tests in
[doc/design_review.rst](doc/design_review.rst), and the sign-off targets and own checks in
[doc/signoff.rst](doc/signoff.rst). Runs that decided something are recorded in
[runs/](runs/).

## Status

**Release 1.3 is signed off.** One `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` in a fresh
clone of commit 11cf9c9 with an empty `build/` and `HOME` (runs/release13.rst) built both levels
in 1 h 52 min and gave `SIGNOFF PASS sched_channel_r13` (28 checks passed) and `SIGNOFF PASS
sched_top_r13` (29 passed), and every own check passed, the flat timing, skew, timing model and
port reset checks included; `make views` wrote 36 views and 9 tables. The checks not applicable
are `lock` (the clone has no lock folder), `record` (the run recorded), `frozen`, `rebuilt`,
`faults` and, in the partition, `levels`. Its databases are byte for byte those of the working
build. `make signoff-channel signoff-top SIGNOFF_FLAGS=--release` in the same clone, on the same
databases and with the record compared, gave `SIGNOFF PASS sched_channel_r13` (29 checks) and
`SIGNOFF PASS sched_top_r13` (30). CI (`.ci/run`, fresh clone, empty `HOME`) ended with `ci: 30
passed, 0 failed` at commits 53abe08 and c65e87b, in 9 min 26 s and 8 min 47 s.

What changed since release 1.2:

- The read taken at the second `fab_clk` edge after `sched_rst_n` falls, where the `fab_clk` side
  takes the reset, returns `CTRL.enable`, `CTRL.refresh_en` and `FAULT_STATUS[12]` as 0. A flop
  marks a `CTRL` read and another a `FAULT_STATUS` read, and those bits of their read data pass an
  AND with the `fab_clk` side's reset. Release 1.2 returned them as they were before that edge,
  and for `CTRL` the written value when a `CTRL` write's data phase ended there, such as 0xf where
  the register holds 0xc from that edge (`make ctrl-reset`).
- The partition's RTL, netlist and databases are release 1.2's byte for byte, and its GDS differs
  only in its dates, so every partition figure is release 1.2's.
- The top is laid out anew with release 1.2's flow. Each figure that moved, with its cause:

| figure | release 1.2 | release 1.3 | cause |
|---|---|---|---|
| top setup, slow, sign-off | +0.434 ns (`scan_in[18]` into channel 3) | +0.385 ns (a lane of notice unit 0 to `issue0_id[1]`) | the new layout: the long wire from that bit's vote to its port has two buffers where release 1.2's had three, so the vote's `nor2_2` drives 87 fF (0.50 ns, against 0.16) and the path arrives 0.61 ns later at slow |
| flat setup, slow | +0.131 ns (`scan_in[18]` into channel 3) | +0.395 ns (inside channel 0) | the same |
| top hold, fast, sign-off | +0.067 ns (`shift`), +0.072 ns (`func`) | +0.066 ns in both | the new layout's hold repair, at the same margin |
| insertion, slow | 4.118 ns (`sched_clk`), 4.199 ns (`fab_clk`), 4.290 ns (`scan_clk`) | 4.163, 3.992 and 4.288 ns | the top's clock trees built anew |
| skew outside the schedule across the hierarchy | 0.476 ns (`sched_clk`), 0.219 ns (`fab_clk`) | 0.485 and 0.144 ns | the same |
| top hold buffers | 414 (2.59%) | 367 (2.30%) | the new layout's hold repair |
| top standard-cell area | 261,252 um2 | 261,083 um2 | fewer hold buffers; synthesis gives 2 flops more and maps the logic afresh (8,398 cells against 8,380) |
| top power, workload | 156.85 mW | 156.83 mW | the new layout |
| timing model, worst clock-to-output at slow | 16 ps off | 18 ps off | the new layout |

`make ctrl-reset` passes on release 1.3, and `make ctrl-reset-before` passes only when the same
bench fails on release 1.2 with its 16 expected lines; both are in CI.

**Release 1.2 is commit 91d8f10** (its databases are those of commit 4ceb4ac, runs/release12.rst).
`make signoff RELEASE=1.2` builds and signs off its levels from this checkout into
`build/release12`; `make signoff-channel signoff-top RELEASE=1.2`, run here on the release 1.2
databases of the working build, gave `SIGNOFF PASS sched_channel_r12` (30 checks, `lock` and
`record` among them) and `SIGNOFF PASS sched_top_r12` (31). Release 1.2 mends five faults of
release 1.1 found at its ports and lays both levels out anew, so that the top's own sign-off
stands in place of the release 1.1 ECO's and its `[frozen]` table. The ports, pins, outline,
register map and floorplan are those of release 1.1.

**Release 1.1 is commit 4fbe3da** (runs/release11.rst), a functional ECO of the routed release
1.0 top. Its scripts and patches (`eco/*.patch`, `eco/layout.mk`, `flow/sched_top_eco`,
`scripts/eco_*.py`, `signoff/sched_top_eco*.toml`) stay in the tree outside the build and CI, and
run at that commit. **Release 1.0 is commit 2925f22** (runs/release.rst); `make signoff-released`
builds and signs off its levels from `rtl/` with this checkout's flow, whose release 1.2 and 1.3
settings apply only with `FLOW_RELEASE` 1.2 or 1.3, and whose top constraints give `sched_rst_n`
an input delay only in the netlists of releases 1.2 and 1.3 (Open items).

What release 1.2 changed from release 1.1:

- An injected PRE all is followed by `t_rpa` or `t_mrd`, whichever is longer, and starts `t_rp` of
  every bank, and an injected PRE starts `t_rp` of its bank, like the scheduler's own. Release 1.1
  timed them with `t_mrd` alone, so an ACT could reach a bank that was still precharging
  (`make inject-precharge`).
- `FAULT_STATUS[12]` reads 0 from the transfer after a register write until the copy that carries
  the write is taken. Release 1.1 could read 1 three or four edges after a write during a running
  copy (`make copy-status`).
- `sched_rst_n` is sampled, first on `fab_clk` and then on `sched_clk`. AR and AW ready fall at
  the second `fab_clk` edge after the pin, through an AND at each ready port, and the `sched_clk`
  domain takes the reset at the second of its own edges after that, when no AXI transfer can be
  taken any more. Release 1.1 cleared AR and AW ready between `fab_clk` edges, so an AXI master
  could count a transfer that the FIFO did not take (`make reset-ready`). The AHB slave stops at
  the same `fab_clk` edge as before.
- The DFI and notice lanes and the fault output registers take the `sched_clk` reset as data, one
  edge after the rest of the domain, so every DFI, notice and fault output changes only at a
  clock edge, and sign-off times the reset's path to them like any other (`make reset-edge`,
  `check-port-resets`). Release 1.1 cleared them between edges, bit by bit, so a PHY could
  capture a mix of a command and idle. The ports go idle 4 to 6 `sched_clk` edges after the pin
  falls at the nominal clocks, where release 1.1 cleared them at once.
- After an ID, write-flag or bank difference between the copies, and after an upset of the ID or
  write field of a live SRAM word, the recovery completes and every live request gets its own
  flush notice: each SRAM word carries parity over ID and write, the copies' SRAM writes are
  compared, and the walk end aligns the halted copies. Release 1.1 froze the channel and lost its
  requests (`make recovery-walk`). A request written into a copy during its walk, which only an
  upset allows, now freezes the channel. The change had a design review and an independent one
  (W1 to W10 and V1 to V9 in doc/design_review.rst), and the message model was run on it.
- The top is laid out anew, so no `[frozen]` exception applies and its clock tree, dummy loads
  included, is its own. Its placement puts the DFI lanes, votes and compares in the south strip,
  with the tie cells of their clear pins, and buffers gates of drive 1 that drive far loads. Its
  clock trim may step the first cell of a delay chain as well, its routed-layout repairs keep
  twice the margins of release 1.0, and a last repair stage after the shift round repairs on that
  round's extraction and routes again only what it touched and the nets at an edge
  (runs/release12_layout.rst). That stage repairs shift-mode hold first, with every buffer between
  `scan_clk` and the two clock muxes at `buf_8`, and then the functional mode around the shift
  step's buffers.
- The partition aims the shadow SRAM's port A clock 30 ps later than the primary's, which brings
  the skew schedule's S3 offset within its tolerance at both SRAMs and both corners. With one
  target the shadow's came out 1 to 2 ps outside it.
- The partition's routed layout takes a last repair stage, timed on its own extraction scaled to
  each corner as sign-off scales its own (capacitance times 1.12 at slow and 0.88 at fast), which
  moves only the cells that it adds or resizes and routes again only the nets that it touched and
  those at an edge (runs/release12_layout.rst). The stages before it time the slow corner on the
  kit's nominal parasitics, on which the partition read +0.314 ns of setup where sign-off read
  -0.014 ns; the scaled extraction read -0.014 ns as well. The partition's final stage and timing
  views use the scaled extraction too, and the views are written without the constraints'
  `set_driving_cell` and `set_load`, which `write_timing_model` counts into every arc, so the
  top's repair and sign-off no longer read hold at the partitions' inputs through the driver's
  delay.
- The top's mutants check catches 90% (27 of 30, 2 more proved equivalent) and 95% of control
  mutants, where it caught 83.3% while the lanes still cleared through the synchronizer and a
  lane flop without its reset survived.
- The release 1.0 bench runs with four patches (`eco/release12/bench`): its monitors follow the
  `sched_clk` reset's new timing, and a `flip_recovery` run recovers channels from ID and bank
  flips in traffic. The `frozen` run is not among the sign-off runs, since no port input
  freezes a channel; `make frozen-r12` forces the freeze inside the block instead.

Each new test fails on the release 1.1 RTL with its expected lines (`make inject-precharge-before`,
`copy-status-before`, `reset-edge-before`, `recovery-walk-before`), and `make reset-ready-before`
fails on release 1.2 without its last patch, whose `sched_clk` reset acts at the second
`sched_clk` edge after the pin and clears AR and AW ready at once. All are in CI. The release 1.2
bench copy lets AR and AW ready stay high through the second `fab_clk` edge of a `sched_clk`
reset and leaves unjudged the six `sched_clk` edges after the pin falls.

## Targets and results

Figures are from the fresh-clone run of runs/release13.rst (commit 11cf9c9): sign-off of
`sched_channel_r13` and `sched_top_r13` and the own checks in that run. The last column names the
check.

| target | specification | measured | check |
|---|---|---|---|
| `sched_clk` setup, partition, slow corner | 7.142 ns, WNS >= 0 | +0.375 ns | signoff |
| hold, partition, fast corner | >= 0, 50 ps uncertainty | +0.025 ns | signoff |
| `sched_clk` setup, top, slow corner | 7.142 ns | +0.385 ns (signoff), +0.395 ns flat | signoff, check-flat-timing |
| hold, top, fast corner | >= 0 | +0.066 ns (signoff, both modes); flat +0.033 ns in both modes | signoff, check-flat-timing |
| skew schedule S3 (A_CLK early 0.3 ns), within 0.15 ns | met at slow and fast | slow: -0.391 ns at the primary's SRAM and -0.377 ns at the shadow's (partition), -0.390 and -0.376 ns (flat); fast: -0.166 and -0.161 ns | check-skew-channel, check-flat-timing |
| skew outside the schedule, across the hierarchy | at most 0.6 ns | 0.485 ns (`sched_clk`), 0.144 ns (`fab_clk`) | check-flat-timing |
| insertion from the top's clock pin | at most 4.6 ns | 4.163 ns (`sched_clk`), 3.992 ns (`fab_clk`), 4.288 ns (`scan_clk`, shift) | check-flat-timing, check-skew-top-shift |
| insertion inside a partition | at most 2.7 ns | 1.934 ns | check-skew-channel |
| hold buffers | under 8% of standard-cell area | 0.36% partition (89), 2.30% top (367) | check-hold-buffers |
| partition outline, utilization, aspect | 1,012,700 um2, 53%, 1.5:1 | 1,012,638 um2, 59.4% routed | signoff goals, check-floorplan |
| DRC, LVS, antennas | clean | clean at both levels | signoff |
| static IR drop | 3% per rail, shared | 1.13% partition, 0.11% top | signoff |
| row-hit column commands per 1000 cycles | 1000 | 1000 | bench, +test=workload |
| idle latency, FIFO output to DFI port | at most 11 cycles | 9 | bench, +test=idle_latency |
| mutants caught, all / control | 85% / 70% | partition 90% / 95%, top 90% / 95% | signoff mutants |
| coverage, lines / branches | 90% | partition 100% / 98.2%, top 99.1% / 98.3% | signoff coverage |
| no register with a live clear or set behind a DFI, notice or fault output | none | none of 456 | check-port-resets |
| power, workload | none set | 34.7 mW partition, 156.8 mW top | signoff power |

## Open items

- `make proofs-r12`: `shadow_reset_retire` is undecided on release 1.2 (its induction fails), so
  partition mutant 17 is not shown equivalent for release 1.2, nor for release 1.3, whose
  partition is release 1.2's, and `proofs-r12` is not in CI.
  Top mutant 96's three proofs pass.
- The `frozen` run is not a sign-off run (see above), so at a release only CI's `make frozen-r12`
  checks the freeze at the top.
- Review findings that stay open: E1 and E2 of the release 1.1 change, P5 and N11, and V4 and V9
  of the release 1.2 review (doc/design_review.rst). The second review's case 4, N8 and V2 are
  closed.
- Weaknesses found while the specification was checked against the RTL and the repairs were made,
  with no change made for them:
  - the recovery's REF follows the last ACT by at least `t_ras` plus `t_rpa` with no `t_rc` check,
    and nothing requires `t_rc` to be at most that sum;
  - the PHY update acknowledge can rise inside a `t_rfc` wait, or between a refresh's PRE all and
    its REF;
  - the release 1.0 monitor rejects an acknowledge that stays high through a recovery, which the
    interface specification allows, so no bench run has a bank flip during a PHY update;
  - in Verilator with random power-up values for bench and design alike, the `order` run fails at
    cycle 14 (`fault_channel rose without fault_recovery`) on release 1.1 and 1.2 alike; not
    investigated.
- `make ctrl-reset` judges no reset pin change within a setup time of an edge, no assertion of
  both pins together and no `test_mode`, where the outputs are not specified and `ahb_hrdata` bits
  1:0 and 12 follow the reset pin within a data phase. A scratch bench outside the repository ran
  a `sched_rst_n` fall 0.05 ns after E1, which the RTL counts from the next edge, and both pins
  together on release 1.3, with no failure. The sign-off bench does not hold `ctrl-reset`, so
  the sign-off's mutants of the new gates are judged without it.
- The tests of release 1.2's repairs (`inject-precharge`, `copy-status`, `reset-edge`,
  `recovery-walk`, `reset-ready`, `frozen-r12`, `upset-r12`, `fourstate-r12`) run on release 1.2's
  RTL, which differs from release 1.3's only in the AHB slave's read data. Bench, coverage and
  mutants run on release 1.3.
- `make upset-eco` runs on the release 1.1 RTL. On release 1.2, four of its six runs differ from
  the release 1.0 reference in the cycles after a `sched_clk` reset, where the reset now acts
  later.
- Release 1.0 rebuilt from this checkout (`make signoff-released` in a clone of b01fd81,
  runs/release12.rst) gave `SIGNOFF PASS sched_channel` (29 checks) and `SIGNOFF FAIL
  sched_top` on `record` alone (`excepted_endpoints` 510 against 506), since the input delay on
  `sched_rst_n` that release 1.2 needs applied to release 1.0's top too. Commit 48d142d applies
  it to release 1.2's synchronizer alone, and sign-off of the same release 1.0 databases then
  gives `SIGNOFF PASS sched_top` (30 checks). The top built again with the new file came out byte
  for byte the same; a whole `make signoff-released` in a fresh clone of a later commit has not
  been run.

## RTL freeze

The RTL was frozen at commit 44fc2c2 and changed once since, in commit 21f6dde, for review
findings P4, P6 and P9 and the findings of the review of those changes (doc/design_review.rst).
`rtl/` and `tb/` are those of release 1.0. Release 1.1 changes the RTL only through the patches in
`eco/`, release 1.2 through those and the patches in `eco/release12/`, and release 1.3 through
those and the patch in `eco/release13/`.

## Building

The project needs the tools of this machine on the PATH: Yosys (with `read_slang`), OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, SymbiYosys, the IHP SG13G2 kit in `$PDK_ROOT`, the
OpenROAD flow's IHP platform in `$FLOW_HOME/platforms/ihp-sg13g2`, and the sign-off command
`signoff`, which judges every level. `make model` also needs Debian's `rumur`.

`NUM_CORES` (8 by default) sets the threads of the sign-off and check runs. The layout flow runs
at `FLOW_CORES` threads (4 by default): its results repeat exactly only at one thread count, and
every database that the records in `runs/` describe was built at 4.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants of release 1.3, the register read test on release 1.3 and on release 1.2, the AXI ready test and its runs before the repair and on its bad input, the four repair tests of release 1.2 and their runs on release 1.1, the forced freeze, upset and four-state runs and their bad inputs, the proofs on release 1.0, the partition through global placement, early sign-off of both levels, the floorplan and scan checks |
| `make signoff` | both levels of release 1.3 built to GDS in `build/release13`, `signoff run` on each, every own check, `make views` and the timing-model check; with `RELEASE=1.2`, the same for release 1.2 in `build/release12` |
| `make signoff-released` | release 1.0 built from `rtl/` in `build/sched_channel` and `build/sched_top` and signed off |
| `make signoff-channel signoff-top SIGNOFF_FLAGS=--release` | the release bars on the built release 1.3 databases (release 1.2's with `RELEASE=1.2`) |
| `make own-checks`, `make own-checks-bad` | the own checks on the final databases, and each on a bad input, which it must fail |
| `make release13-rtl`, `make release13-tb` | the release 1.3 RTL and bench copies in `build/release13`, and `release12-rtl`, `release12-tb` those of release 1.2 in `build/release12` |
| `make ctrl-reset`, `ctrl-reset-before` | the register reads in the window of a `sched_clk` reset on release 1.3, and on release 1.2, where the test must fail with its 16 expected lines |
| `make inject-precharge`, `copy-status`, `reset-edge`, `recovery-walk` | the repair tests on release 1.2; with `-before`, on release 1.1, where each must fail; `reset-edge-bad` and `recovery-walk-bad` run their bad inputs |
| `make reset-ready`, `reset-ready-before`, `reset-ready-bad` | the AXI ready test on release 1.2, on release 1.2 without its last patch (`make release12-before-rtl`), where it must fail, and on its bad input |
| `make frozen-r12`, `upset-r12`, `fourstate-r12`, `fourstate-r12-bad-lanes` | the forced freeze, the forced upsets and the four-state reset run on release 1.2 |
| `make proofs`, `make proofs-r12` | the unbounded proofs on release 1.0 and on release 1.2 |
| `make upset-eco`, `make fourstate-eco` | the release 1.1 ECO's upset and four-state runs |
| `make model` | the Murphi models (outside CI) |
| `make vectors` | the directed runs' expected streams from the reference model |

`build/` holds every result and is rebuilt from the committed files.
