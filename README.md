# Pulsatilla-SCHED

Pulsatilla-SCHED is the lockstep DRAM command scheduler of a four-channel DDR2 controller, in
IHP SG13G2 at 140 MHz. Read and write requests arrive on AXI4 address channels at 100 MHz, cross
into the scheduler clock, and are steered to one of four identical channel partitions
(`sched_channel`, placed four times in the top level `sched_top`). Each partition runs two copies
of the scheduler two cycles apart, the second storing every queue bit inverted, and releases a
command to its DFI 2.1 port only when both agree. Each copy keeps eight bank queues of 32 entries
in one two-port SRAM and picks one timing-legal command per cycle, row hits first, then oldest.
The top holds its DFI and notice retiming registers in three voted lanes and checks its copy of
the configuration by parity. Release 1.4 has release 1.3's RTL and is laid out anew at both
levels with antenna diodes inside the partition, beside each gate behind its inputs and beside
each SRAM input.

<img src="runs/sched_top_r14_final.png" alt="routed top level of release 1.4: the four partitions in a row, the top's logic along the north edge and the DFI lanes in the south strip" width="700">

The routed partition of release 1.4 is in
[runs/sched_channel_r14_final.png](runs/sched_channel_r14_final.png).
The specification is in [doc/plan.rst](doc/plan.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review findings with their tests in
[doc/design_review.rst](doc/design_review.rst), and the sign-off targets and own checks in
[doc/signoff.rst](doc/signoff.rst). Runs that decided something are recorded in
[runs/](runs/).

## Status

**Release 1.4 is signed off.** In a fresh clone with an empty `build/` and `HOME`, `make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--record` of commit a41d25a built both levels and gave `SIGNOFF PASS
sched_channel_r14` (28 checks passed). The strict antenna check then failed on two top gates on
partition nets, so the run was stopped, the clone moved to commit 4576586, whose only change to the
build is the top's last repair, and `make build-top`, `signoff-top`, `own-checks`, `views` and
`check-timing-model` ran in it on the same partition (runs/release14.rst). They gave `SIGNOFF PASS
sched_top_r14` (29 passed), every own check passed, the two antenna checks included, `make
views` wrote 36 views and 9 tables, and the timing model passed at each corner. The checks not
applicable are `lock` (the clone has no lock folder), `record` (the runs recorded), `frozen`,
`rebuilt`, `faults` and, in the partition, `levels`. The release bars were not run on release 1.4.
CI (`.ci/run`, fresh clone of commit 4576586, empty `HOME`) ended with `ci: 31 passed, 0 failed`
in 22 min, run beside the clone's views and timing model.

What changed since release 1.3:

- Each partition has an `sg13g2_antennanp` beside each of the 164 gates that its input ports
  drive and beside each of the 98 SRAM inputs that logic drives, placed once the global route's
  repairs are done (`flow/lib/diodes.tcl`). Such a diode is joined to its gate on the lowest
  metal, so the metal that the top adds to a partition input is protected on every layer. In
  release 1.3 only the top's diodes beside the partition pins protected those nets, and the top's
  router joined some of them through a higher metal than the wire to the pin: in the top's GDS
  the gates behind `u_channel3/cfg_t_rtp[0]`, `cfg_t_refi[11]` and `cfg_t_refi[6]` and
  `u_channel2/cfg_t_rtp[0]` stood at antenna ratios of 224.6 to 289.5 on Metal4, against 200
  (runs/release14.rst).
- The top's last repair gives each top gate on a partition's net a diode of that net within
  25 um where it has none (495 on this layout). Repair buffers on the routed layout come
  between a partition pin and the gate that had a diode beside it, and the diode then follows that
  gate: in the first release 1.4 top, two such buffers behind `credit_bank[10]` and `credit_valid[1]`
  stood at 391.6 and 296.0 on Metal3.
- `make check-antennas-channel` and `check-antennas-top` run the kit's antenna deck on each
  level's GDS with a diode or driver counted only from the metal that joins it
  (`scripts/check_antennas.py`). `signoff` judges antennas on the database, where it sees a
  partition or SRAM only through its LEF, which cannot state that, so this own check stands in
  for that part. A cumulative ratio of up to 220 stands and is listed, as 'signoff help closing'
  allows for this copy of the deck. `make bad-antennas` (in CI) shows the check failing on a
  one-gate layout at 500.8 and passing with a diode and at 210.8. On the release 1.3 top it fails
  on four partition inputs over 220 and lists four more over 200; release 1.4 passes at both
  levels, with one top input at 201.7.
- Each figure that moved, with its cause:

| figure | release 1.3 | release 1.4 | cause |
|---|---|---|---|
| partition setup, slow, sign-off | +0.375 ns | +0.397 ns | the partition laid out anew with its diodes, which the global route's repairs and the detailed route then meet |
| partition hold, fast, sign-off | +0.025 ns | +0.026 ns | the same |
| partition standard-cell area | 401,452 um2 | 402,715 um2 | 262 diodes of 5.4 um2, and 6 from the antenna repair where release 1.3 had 42 |
| partition hold buffers | 89 (0.36%) | 91 (0.37%) | the new layout's hold repair |
| top setup, slow, sign-off | +0.385 ns (a lane of notice unit 0 to `issue0_id[1]`) | +0.497 ns (`ar_head_bank[1]` to `req_row[0]`) | the top laid out anew; the path to `issue0_id[1]` is no longer among the 20 worst |
| flat setup, slow | +0.395 ns | +0.397 ns | the partition's new layout |
| top hold, fast, sign-off | +0.066 ns in both modes | +0.081 ns (`func`), +0.065 ns (`shift`) | the new layout's hold repair, at the same margin |
| flat hold, fast | +0.033 ns | +0.034 ns | the same |
| insertion, slow | 4.163 ns (`sched_clk`), 3.992 ns (`fab_clk`), 4.288 ns (`scan_clk`) | 4.021, 4.136 and 4.313 ns | the top's clock trees built anew |
| skew outside the schedule across the hierarchy | 0.485 ns (`sched_clk`), 0.144 ns (`fab_clk`) | 0.504 and 0.276 ns | the same |
| top hold buffers | 367 (2.30%) | 307 (1.92%) | the new layout's hold repair |
| top standard-cell area | 261,083 um2 | 261,744 um2 | 495 diodes of the last repair, fewer hold buffers |
| top power, workload | 156.83 mW | 156.90 mW | the new layout |
| timing model, worst clock-to-output at slow | 18 ps off | 19 ps off (`scan_out[16]`, 5.355 against 5.374 ns) | the new layout |

**Release 1.3 is commit b48f27c** (its databases are those of commit 11cf9c9, runs/release13.rst).
`make signoff RELEASE=1.3` builds and signs off its levels from this checkout into
`build/release13`, with release 1.3's flow, since the diodes apply only with `FLOW_RELEASE` 1.4.
`make signoff-channel signoff-top RELEASE=1.3`, run here on release 1.3 databases rebuilt from
this checkout, gave `SIGNOFF PASS sched_channel_r13` (30 checks, `lock` and `record` among them)
and `SIGNOFF PASS sched_top_r13` (31). Release 1.3 returns `CTRL.enable`, `CTRL.refresh_en` and
`FAULT_STATUS[12]` as 0 in the read taken at the second `fab_clk` edge after `sched_rst_n` falls,
where the `fab_clk` side takes the reset: a flop marks a `CTRL` read and another a `FAULT_STATUS` read, and those bits of
their read data pass an AND with the `fab_clk` side's reset (`make ctrl-reset`, and
`ctrl-reset-before`, which passes only when the same bench fails on release 1.2 with its 16
expected lines; both in CI). Its partition is release 1.2's, and its release 1.3 GDS breaks the
antenna rule as stated above.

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
builds and signs off its levels from `rtl/` with this checkout's flow, whose settings of releases 1.2
to 1.4 apply only with `FLOW_RELEASE` 1.2 or later, and whose top constraints give `sched_rst_n`
an input delay only in the netlists of releases 1.2 to 1.4 (Open items).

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

Figures are from the fresh-clone run of runs/release14.rst: sign-off of `sched_channel_r14` and
`sched_top_r14` and the own checks in that clone. The last column names the check.

| target | specification | measured | check |
|---|---|---|---|
| `sched_clk` setup, partition, slow corner | 7.142 ns, WNS >= 0 | +0.397 ns | signoff |
| hold, partition, fast corner | >= 0, 50 ps uncertainty | +0.026 ns | signoff |
| `sched_clk` setup, top, slow corner | 7.142 ns | +0.497 ns (signoff), +0.397 ns flat | signoff, check-flat-timing |
| hold, top, fast corner | >= 0 | +0.081 ns `func`, +0.065 ns `shift` (signoff); flat +0.034 ns in both modes | signoff, check-flat-timing |
| skew schedule S3 (A_CLK early 0.3 ns), within 0.15 ns | met at slow and fast | slow: -0.384 ns at the primary's SRAM and -0.369 ns at the shadow's (partition), -0.383 and -0.368 ns (flat); fast: -0.162 and -0.158 ns | check-skew-channel, check-flat-timing |
| skew outside the schedule, across the hierarchy | at most 0.6 ns | 0.504 ns (`sched_clk`), 0.276 ns (`fab_clk`) | check-flat-timing |
| insertion from the top's clock pin | at most 4.6 ns | 4.021 ns (`sched_clk`), 4.136 ns (`fab_clk`), 4.313 ns (`scan_clk`, shift) | check-flat-timing, check-skew-top-shift |
| insertion inside a partition | at most 2.7 ns | 1.920 ns | check-skew-channel |
| hold buffers | under 8% of standard-cell area | 0.37% partition (91), 1.92% top (307) | check-hold-buffers |
| partition outline, utilization, aspect | 1,012,700 um2, 53%, 1.5:1 | 1,012,638 um2, 59.5% routed | signoff goals, check-floorplan |
| DRC, LVS, antennas | clean | clean at both levels | signoff |
| antennas in the GDS, diode or driver counted from the metal that joins it | cumulative ratio 200 | no gate over 220 at either level; one input of the top (`axi_awaddr[22]`'s hold buffer) at 201.7 stands | check-antennas-channel, check-antennas-top |
| static IR drop | 3% per rail, shared | 1.13% partition, 0.11% top | signoff |
| row-hit column commands per 1000 cycles | 1000 | 1000 | bench, +test=workload |
| idle latency, FIFO output to DFI port | at most 11 cycles | 9 | bench, +test=idle_latency |
| mutants caught, all / control | 85% / 70% | partition 90% / 95%, top 90% / 95% | signoff mutants |
| coverage, lines / branches | 90% | partition 100% / 98.2%, top 99.1% / 98.3% | signoff coverage |
| no register with a live clear or set behind a DFI, notice or fault output | none | none of 456 | check-port-resets |
| power, workload | none set | 34.7 mW partition, 156.9 mW top | signoff power |

## Open items

- `signoff` judges antennas on the database, where a partition or SRAM is seen only through its
  LEF, which cannot state on which layer a diffusion inside it joins a pin. The own checks
  `check-antennas-channel` and `check-antennas-top` stand in for that part, on the GDS. They let a
  cumulative ratio of up to 220 stand, as 'signoff help closing' allows for that copy of the deck:
  in release 1.4 the hold buffer on the top input `axi_awaddr[22]` (`hold5093`) reads 201.7 on Metal4
  against 200, a net inside the top alone. Metal that the chip joins to the block's own pins is
  not judged.
- The release 1.3 GDS, which stays buildable, keeps its antenna faults: four partition inputs of
  the top over 220 (224.6 to 289.5 on Metal4) and four more over 200.

- `make proofs-r12`: `shadow_reset_retire` is undecided on release 1.2 (its induction fails), so
  partition mutant 17 is not shown equivalent for release 1.2, nor for releases 1.3 and 1.4,
  whose partition RTL is release 1.2's, and `proofs-r12` is not in CI.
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
  the sign-off's mutants of the new gates are judged without it. Release 1.4 has the same RTL.
- The tests of release 1.2's repairs (`inject-precharge`, `copy-status`, `reset-edge`,
  `recovery-walk`, `reset-ready`, `frozen-r12`, `upset-r12`, `fourstate-r12`) run on release 1.2's
  RTL, which differs from release 1.3's and 1.4's only in the AHB slave's read data. Bench,
  coverage and mutants run on release 1.4.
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
`eco/`, release 1.2 through those and the patches in `eco/release12/`, and releases 1.3 and 1.4
through those and the patch in `eco/release13/`.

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
| `make ci` | the test command: bench, coverage and mutants of release 1.4, the antenna check's bad input, the register read test on release 1.3 and on release 1.2, the AXI ready test and its runs before the repair and on its bad input, the four repair tests of release 1.2 and their runs on release 1.1, the forced freeze, upset and four-state runs and their bad inputs, the proofs on release 1.0, the partition through global placement, early sign-off of both levels, the floorplan and scan checks |
| `make signoff` | both levels of release 1.4 built to GDS in `build/release14`, `signoff run` on each, every own check, `make views` and the timing-model check; with `RELEASE=1.3` or `RELEASE=1.2`, the same for that release in `build/release13` or `build/release12` |
| `make signoff-released` | release 1.0 built from `rtl/` in `build/sched_channel` and `build/sched_top` and signed off |
| `make signoff-channel signoff-top SIGNOFF_FLAGS=--release` | the release bars on the built release 1.4 databases (release 1.3's or 1.2's with `RELEASE`) |
| `make check-antennas-channel`, `check-antennas-top`, `bad-antennas` | the strict antenna deck on each level's GDS, and on its one-gate bad input |
| `make own-checks`, `make own-checks-bad` | the own checks on the final databases, and each on a bad input, which it must fail |
| `make release14-rtl`, `make release14-tb` | the release 1.4 RTL and bench copies in `build/release14`, which are release 1.3's, and `release13-*`, `release12-*` those of releases 1.3 and 1.2 |
| `make ctrl-reset`, `ctrl-reset-before` | the register reads in the window of a `sched_clk` reset on release 1.3, and on release 1.2, where the test must fail with its 16 expected lines |
| `make inject-precharge`, `copy-status`, `reset-edge`, `recovery-walk` | the repair tests on release 1.2; with `-before`, on release 1.1, where each must fail; `reset-edge-bad` and `recovery-walk-bad` run their bad inputs |
| `make reset-ready`, `reset-ready-before`, `reset-ready-bad` | the AXI ready test on release 1.2, on release 1.2 without its last patch (`make release12-before-rtl`), where it must fail, and on its bad input |
| `make frozen-r12`, `upset-r12`, `fourstate-r12`, `fourstate-r12-bad-lanes` | the forced freeze, the forced upsets and the four-state reset run on release 1.2 |
| `make proofs`, `make proofs-r12` | the unbounded proofs on release 1.0 and on release 1.2 |
| `make upset-eco`, `make fourstate-eco` | the release 1.1 ECO's upset and four-state runs |
| `make model` | the Murphi models (outside CI) |
| `make vectors` | the directed runs' expected streams from the reference model |

`build/` holds every result and is rebuilt from the committed files.
