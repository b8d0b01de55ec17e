# arequipa-agc

arequipa-agc is the uplink channel filter, AGC and squelch block of a
channel-selective public-safety repeater chip. It serves 24 channels
(0 to 23) of the channelizer stream at 3.2 Msps each. Each channel is
decimated by 16 through a 512-tap polyphase low-pass filter, levelled by a
fast-attack, slow-decay gain loop, zeroed by squelch while it is idle, and
interpolated by 16 back to the combiner. Both tap arrays compute three
complex taps per cycle. Samples tagged 24 to 31 are accepted and
discarded. The block is built for 1.0625 GHz in ASAP7, with 21 SRAM
macros, from SystemVerilog RTL with OpenROAD-flow-scripts and the
project's own Tcl hooks.

![Routed layout of R022](runs/r022_layout.png)

The picture is the routed layout of run R022, drawn by `make picture`:
sixteen history banks in facing pairs along the north edge, the decimator
in the centre and the interpolator and gain loop at the east end.

## Release 1.0.1

Release 1.0.1 delivers the three revisions of release 1.0 (commit
0c07c2b), rebuilt and signed off from one clean checkout by `make
signoff`. A is the base design, B rounds the gain-scaled sample half to
even, and C adds, on B, a sticky record of the first channel whose gain
reaches its floor, read at the OVERLOAD address. B and C are late changes
made by script on the routed database of the revision before them, with
the floorplan, pins, macros and clock tree kept. No RTL and no target
changed from release 1.0. The release's code is that of commit 677228e
(a1efa4d adds only records); later commits add release 1.1's work, which
leaves what `make signoff` builds for A, B and C unchanged while
SPARE_CELLS is 0. Run R026 at d032cf2 rebuilt A equal to release 1.0
and B's edit equal to E005, and the later commits change only revision
D, the spare-cell hooks and documents.

The figures below come from run R023: `make signoff NUM_CORES=8
SIGNOFF_FLAGS=--release` on a clean clone at commit 808d509, with an
empty build folder. The command builds A to GDS, B on A's final database
and C on B's, and judges each with `signoff run --release` and the
project's own checks (runs/release_1_0_1.rst). A and B were built and
judged at 808d509. C's edit was made there too, but its route was killed
by the kernel for want of memory beside B's sign-off run. Commit 677228e
then gave detailed routes and sign-off runs one lock and the own checks
and hand-off sessions another, and `make signoff` at 677228e in the same
build folder took A's and B's saved stages and judges (677228e changes
none of their inputs), built and judged C, and ended with exit 0 and
SIGNOFF PASS for all three revisions. Every figure of the three equals
release 1.0's. So one command at one commit has given the three verdicts,
but not yet from a clean clone. Run R024, `make signoff` on a clean
clone at 677228e, gave SIGNOFF PASS for A and B with every own check
passed and their views written, equal to R023 in every sign-off figure
but the control mutants (95% for 90%, a mutant proved equivalent this
time), and its saved stages were lost with its build folder before C was
judged (runs/release_1_0_1.rst, section 9). Runs R025 and R026 are the
same command on new clean clones, at a1efa4d and d032cf2, whose code for
A, B and C equals 677228e's (sections 10 and 11). R025's saved stages
were lost with its build folder at the end of its session. R026 gave
SIGNOFF PASS for A (29 checks, the lock check included) with every own
check passed, equal to R022 to R025 in every sign-off figure, and
SIGNOFF PASS for B (30 checks, record 17 of 17); its later stages were
lost with its session. R027 and R028, at 2ebc089, are the same command
again (section 12); R028 had built A to its hold stage at the time of
this README, with a detailed route more than twice as long as R024's
beside the next release's trials. Routed figures
are sign-off's, with extracted parasitics. Power, IR drop and the paths
through the SRAMs rest on typical-only SRAM views, so they are
estimates.

| | A (base) | B (round half to even) | C (overload record, on B) |
| --- | --- | --- | --- |
| Run, commit | R023, 808d509 | R023, 808d509 | R023: edit at 808d509, route, swaps, final and sign-off by make signoff at 677228e |
| Sign-off configuration | signoff/arequipa_agc.toml | signoff/arequipa_agc_b.toml | signoff/arequipa_agc_c.toml |

| Target | Specification | A | B | C |
| --- | --- | --- | --- | --- |
| Sign-off verdict (`--release`) | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks | PASS, 30 checks |
| Setup at SS, func | 0 ps or better at 941 ps | +8.0 ps | +8.2 ps | +8.0 ps |
| Setup at TT and FF, func | 0 ps or better | +47.6, +70.4 ps | +47.6, +70.4 ps | +47.6, +70.4 ps |
| Setup at SS, shift | 0 ps or better | +151.6 ps | +149.8 ps | +151.7 ps |
| Hold at SS, TT and FF, func and shift | 0 ps or better | +29.7, +21.6, +5.3 ps | +29.6, +21.5, +5.2 ps | +29.8, +21.8, +5.4 ps |
| Port-register skew at SS, core_clk and fab_clk | 47 ps (core_clk), 200 ps (fab_clk) | 21.8, 15.8 ps | 21.8, 15.8 ps | 21.9, 15.8 ps |
| Clock-pin slew at TT | at most 60 ps | 45.0 ps | 45.0 ps | 45.0 ps |
| core_clk insertion delay at SS, mean | stated in the specification, section 7.2 | 438.7 ps | 438.7 ps | 438.7 ps |
| Data slew at SS | at most 320 ps | 318.1 ps | 318.1 ps | 318.1 ps |
| Static IR drop, VDD and VSS | at most 3% | 1.6281%, 1.9830% (estimate) | 1.6281%, 1.9830% (estimate) | 1.6281%, 1.9830% (estimate) |
| Die area | at most 78,400 um2 (goal) | 78,052.7 um2 | 78,052.7 um2 | 78,052.7 um2 |
| DRC | no class beyond a stock block's | passed, 91,489 stock markers | passed, 91,555 | passed, 91,718 |
| Routing | no open, short or router violation | passed, 579,276 um | passed, 580,808 um | passed, 582,263 um |
| LVS, equivalence, netlist against RTL | clean or proved | passed (10,882 registers, 73 outputs) | passed (10,884 registers) | passed (10,889 registers) |
| ECO edit proof | every edited endpoint | - | 34 of 34 | 11 of 11 |
| Cells added, resized or moved, against the revision before | at most 250 | - | 183 added, 63 removed, 0 resized, 0 moved (183) | 152 added, 55 removed, 7 resized, 0 moved (159) |
| Frozen ports, pins, pin order, outline, clock tree | unchanged | - | passed | passed |
| Bench on RTL; gate-level runs | every run | 15 of 15; 22 of 22 | 15 of 15; 22 of 22 | 16 of 16; 24 of 24 |
| Throughput, workload | at least 76.8 Msps | 95.52 Msps | 95.52 Msps | 95.52 Msps |
| Mutants, all and control | at least 85% and 70% | 93.3%, 90% | 93.3%, 90% | 93.3%, 95% |
| Line and branch coverage | at least 90% | 99.7%, 99.3% | 99.7%, 99.3% | 99.7%, 99.3% |
| Logic cells and registers, synthesis | at most 100,000 | 66,485, 10,915 | 66,571, 10,917 | 66,271, 10,922 |
| Placed cells, SLVT share | at most 35% SLVT | 80,931, 8.6% | 81,051, 8.6% | 81,148, 8.6% |
| Utilization | 46% at start | 48.3% | 48.3% | 48.3% |
| Power on the workload at TT | not limited | 119.4 mW (estimate) | 119.4 mW (estimate) | 119.4 mW (estimate) |
| Floorplan and scan check, clock check, scan shift, four-state run | pass | pass; pass (6 of 6); 1,557 bits through 8 chains; pass | pass; pass (6 of 6); 1,559 bits; pass | pass; pass (6 of 6); 1,562 bits; pass |
| Hand-off views (`make handoff`) | GDS, LEF, Liberty, netlist, SPEF, SDC | written in R023 | written in R023 | written in R023 |

The own checks ran on each revision's final database after its sign-off
run, as `make signoff` runs them: tools/check_floorplan.tcl,
tools/check_clock_tree.tcl at SS, TT and FF in both modes,
tools/scan_shift_sim.sh, tools/xcheck_sim.sh (on each revision's patched
RTL) and, for B and C, tools/count_eco_cells.tcl. The RTL is frozen at
commit 1fc1a98, and revisions B and C change it only through the patches
in eco/. The locked list of open items, tb/pending, has one row, '*'.

A, B and C equal release 1.0's databases (R022, E005 and E008) in every
figure that sign-off reads; C's route again took a second attempt after
a stop on a pin without an access point (Open items). The
before-and-after table is in runs/release_1_0_1.rst, section 7.

Closed: every target of the specification, for A, B and C in R023.
Open: the items listed under Open items below, none of which is a missed
target; the first is that `make signoff` on a clean clone has not yet
reached its end in one run. The thinnest margins are hold at FF (+5.2 to
+5.4 ps, on the same path in every revision) and the data slew at SS
(318.1 of 320 ps).

## Release 1.1, in progress

Release 1.1 adds spare-cell groups to the base and a revision D, change 2
of the requirements alone, made on A's routed database in metal only by
connecting spare cells. What has landed so far:

- The spare plan (specification, section 6.9): 27 groups of 28 cells,
  756 cells and 105.5 um2 in all, 1.14% of the logic cells. The flow
  places them with `SPARE_CELLS=1`, and the floorplan check, the clock
  check and the scan shift simulation count them. Trials S001 and S002
  ran the flow with them to the clock tree at 4 threads
  (runs/spare_cells.rst). Once the spare flip-flops joined free-running
  leaves after the tree, the clock check passed at SS, TT and FF and
  1,565 bits shifted through each chain. No base with the groups has been
  routed or signed off, so the default stays 0.
- Revision D's RTL and test patches (eco/d). The floor test runs in the
  write-back step from registers, and u_config holds an access for the
  cycle of a gain update, so that the test sees the CTRL and GAIN_LIMIT
  values the update used. D's bench passes 16 of 16 runs on the patched
  copy. Coverage, mutants and every layout check of D have not been run.
- D's sign-off configuration (signoff/arequipa_agc_d.toml), which
  freezes ports, pins, pin order, outline, base layers and clock tree.
- A review of the spare plan and of D by an engineer who had no part in
  them (design review, cases S1 to S9), with the fixes above.
- D's change script, flow/eco/metal.tcl (`make eco-odb REV=D` on a base
  built with `SPARE_CELLS=1`). Its first trial, D001, used 233 spare
  gates and missed setup by 2,153 ps, so D's RTL now keeps revision A's
  enable and response terms whole and joins the change to them at the
  registers (proved equal to the earlier form by Yosys, 16 of 16 bench
  runs), and the group mix follows D's mapped demand (30 cells a group,
  810 cells, 103.9 um2, 1.22% of the logic cells). On trial S003's
  unrouted database with the new mix, D003 placed D on 151 spares (135
  gates, 5 flip-flops, 11 delay cells), every gate within 50 um of its
  neighbours and the longest new wire 66.5 um, and proved all 22 edited
  endpoints. With hold padded on the short path's first spare gate input
  instead of the D pins (D004), the record meets setup and hold on
  placement estimates, but the OVERLOAD read misses setup by up to 114 ps
  and an endpoint that D does not edit loses 54 ps, both from new loads
  on the start's critical nets and a two-stage read term. D005 shields
  critical start nets with spare buffers, which keeps every endpoint
  that D leaves at its slack, but the read term still misses by up to
  142 ps behind A's response path, which has +29.8 ps of its own on
  that stand-in (runs/spare_cells.rst, sections 6 to 8).
- The hold repair after the tree stalled (S003, S004) behind branch
  buffers of the tree that the legalizer left up to 150 um from the leaf
  buffers they drive. In the spare base such a buffer now moves to the
  middle of its sinks after the tree (specification, section 7.1): in
  S008 the repair ends at +8.4 ps and the latest register at SS comes 40
  ps earlier (runs/spare_cells.rst, section 9).
- D007 on S008: the shields now skip nets whose new loads are the
  critical ones, so every endpoint that D leaves keeps its slack, but the
  OVERLOAD read still misses by 23 to 123 ps, since its AND-OR stage (89
  ps with its wire) sits in series with A's own read path, which had 51
  to 92 ps after global route. That is a finding about the spare plan, not about
  D's script: the spare base now keeps 100 ps of setup slack in hand on
  the 32 response registers in the flow, taken out of the final
  constraints for the stepping to spend (specification, section 6.9). In
  S010 (8 threads, to global route) those registers have +157 to +189 ps,
  and D's script on S010's database (D008, placement estimates) brings
  the read to within 0.6 to 13.9 ps of its setup, with 148 spares and a
  longest new wire of 69.6 um (runs/spare_cells.rst, sections 10 and 11).

Not yet done: A closed again with the groups (S010 reads -11.5 ps of
setup and +1.8 ps of hold after global route, before the route and its
repairs), B and C rebuilt on that base, D routed and judged, and the
release run. Release 1.0.1 must land first.

## Revision A in detail

The table below is revision A's. Each figure names the commit and the
run that produced it. Figures before clock tree synthesis use ideal
clocks and placement parasitics, and macro paths rest on typical-only
SRAM views, so they are estimates. Routed figures are sign-off's, with
extracted parasitics.

| Target | Specification | Measured | Commit, run |
| --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, nothing open (release run) | 808d509, R023 |
| Throughput, round-robin workload | at least 76.8 Msps | 95.52 Msps | 808d509, R023 (signoff bench) |
| Exact rate, in_ready never falls | 76.8 Msps | held | c26c77b, signoff bench (rate run) |
| Frame orders at 76.8 Msps, in_ready never falls | design review C5, D2 | held (buffer case, shuffled, mirrored, coupled, split-pair and same-phase frames) | c26c77b, orders run |
| Tags 24 to 31 at full rate | discarded, STATUS.CHAN_DROP set | held, outputs bit-exact | c26c77b, chandrop run |
| Cells at synthesis | about 50,000 (requirements), at most 100,000 | 66,485 logic (71,059 with buffers and ties), 10,915 registers | 1fc1a98; 808d509, R023 |
| Core clock setup at SS, func | 0 ps or better at 941 ps | +8.0 ps (u_bank13 merge_lane_q to mem_wdata_n) | 808d509, R023 |
| Setup at TT and FF, func; setup in shift | 0 ps or better | +47.6 ps (TT), +70.4 ps (FF), +151.6 ps (shift, SS) | 808d509, R023 |
| Hold in func, SS, TT and FF | 0 ps or better | +29.7 ps (SS), +21.6 ps (TT), +5.3 ps (FF, u_bank1 command stage into u_bank3 pending_addr_q) | 808d509, R023 |
| Hold in shift | 0 ps or better | +29.7 ps (SS), +21.6 ps (TT), +5.3 ps (FF); core_rst_n passes | 808d509, R023 |
| Port-register skew | 47 ps (core_clk), 200 ps (fab_clk) | 21.8 ps at SS (core_clk), 15.8 ps (fab_clk) | 808d509, R023 |
| Clock-pin slew at typical | at most 60 ps | 45.0 ps, 0 of 10,882 pins over | 808d509, R023 |
| Slew, capacitance, fanout | Liberty and SDC limits | passed, worst slew 318.1 ps of 320 at SS | 808d509, R023 |
| Static IR drop per rail | at most 3% | VDD 1.6281% (11.4 mV), VSS 1.9830% (estimate) | 808d509, R023 |
| Power on the workload | not limited | 119.4 mW at TT (estimate) | 808d509, R023 |
| Routing, overflow | no open, no short, no overflow | passed, 0 router violations, 579,276 um (global route of R021: 0 overflow) | 808d509, R023 |
| DRC | no class beyond a stock block's | passed (91,489 markers in stock rules) | 808d509, R023 |
| LVS, equivalence, netlist against RTL, crossings, structure | proved or clean | passed | 808d509, R023 |
| Gate-level simulation | every run, four starts | passed (22 of 22) | 808d509, R023 |
| Starting utilization | 46% | 46.18% synthesized | 1fc1a98, R018 |
| Outline | 5:1 | core 618.19 x 123.66 um (76,446 um2), die 620.35 x 125.82 um (78,053 um2) | 808d509, R023 |
| SLVT share | at most 35% | 8.6% (6,945 of 80,931 cells, routed) | 808d509, R023 |
| Pin edges, macro pairs, keep-outs, layers, scan chains | plan, section 7 | floorplan check passed on the routed database | 808d509, R023 |
| Mutants | at least 85%, 70% in control | passed, 93.3% and 90%, 4 survivors, all listed (specification, section 10.6) | 808d509, R023 |
| Line and branch coverage | at least 90% | passed, 99.7% and 99.3% | 808d509, R023 |
| Constraints (sdc, constrained, exceptions), both modes | limits file | passed, 48,957 timed endpoints | 808d509, R023 |
| Scan shift, four-state run | 8 chains; no control output unknown after reset | 10,872 scan flip-flops, 1,557 bits through each chain of the final netlist; four-state run passed | 808d509, R023 |

## Open items

- One `make signoff` from a clean checkout has not yet given all three
  verdicts in one run. R023 gave them at one commit (677228e), but from
  A's and B's stages built at 808d509 in the same folder (their inputs
  unchanged by content). R024 to R028, the same command on clean clones,
  each ended with its session before C was judged, and no build folder
  survived into the next session (runs/release_1_0_1.rst, sections 9 to
  12). The detailed route of A, the same work in every run, took 53
  minutes in R024, 76 in R026, 2 h 12 min in R025 and 2 h 43 min in R028,
  with more of the next release's trials beside it each time (R028 used
  19.5 hours of processor time for it at 8 threads). On R024's stage times
  the three revisions take about 6 hours when the run has the machine to
  itself, so the next release run starts at the beginning of a session
  and runs alone.
- The worst hold slack is +5.3 ps at FF in A, +5.2 ps in B and +5.4 ps
  in C, on the same path (u_bank1's command stage into u_bank3's
  pending_addr_q scan input). Hold inside a block can read a few ps worse
  in the chip's flat timing than in the block alone, so this margin is
  thin for integration; the hold stage's margin of 5 ps was not raised.
- The mean core_clk insertion delay is 438.7 ps at SS in every revision,
  over the plan's aim of 400 ps. The specification (section 7.2) states
  it as the block's figure, with its parts. The tree is balanced from the
  middle of the strip and padded toward the gated groups at the east end,
  and a shorter tree would need a new base tree, hold repair and routing.
- u_config and u_reset_core are placed at the east end (u_config's cells
  at x = 522 um on average), while the plan's region table (specification,
  section 6.3) puts them in the west region; the section now states where
  the placement puts them. Their buses to u_decimator and u_input run
  about 230 um, and bit 57 of the coefficient write data gives the worst
  data slew at SS, 318.1 ps of 320 ps on an internal net. No script holds
  a unit to its region.
- The ECO's own design and timing repair stop on RSZ-3006 (a buffer
  that the resizer wants on an unchanged, dont_touch net), so they sized
  nothing for B or C. C's setup miss of 14 ps after its route was mended
  by threshold swaps on the routed database (`make eco-vt`), and B needed
  none.
- A new register joins the nearest clock leaf. C's record flip-flops sit
  on a leaf 12 ps earlier than that of the register that launches their
  worst path.
- C's route stops on a pin without an access point
  (u_interpolator/coef_first_q[38], SE), a cell that C does not change,
  in release 1.0 and again in R023, and routes clean in its second
  attempt once that cell's nets are routed again in a new session. The
  route's pin-access step analyses only the pins of the nets that the
  edit left without wires (8,072 pins in R023), and the router then rips
  up routed nets near the new wires to clear violations; a pin of such a
  net that the step did not analyse has no access point. That cause was
  read from the logs and the databases (runs/release_1_0_1.rst,
  section 8), not shown by a route that avoids the stop.
- Since commit 677228e, detailed routes and sign-off runs take one lock
  and the own checks and hand-off sessions another, after the kernel
  killed C's route in R023 beside a sign-off run and a hand-off session
  (47 GB). With R023's last invocation and R024 running side by side on
  the shared locks, the machine held at most 30.5 GB. The locks make a
  clean-clone run longer: about 7 to 8 hours for three revisions, estimated
  from R023's stage times, so it takes more than one session.
- Sign-off refuses `--release` with `--record`. R023 ran with
  `--release` alone, and runs/signoff.csv was not written again: the
  figures of A, B and C equal the recorded ones. No sign-off run with
  `--record` has been made for release 1.0.1.
- flow/eco/changes.tcl repeats the change analysis of flow/eco/eco.tcl
  for the metal-only script. eco.tcl keeps its own copy until B and C are
  rebuilt and judged with it sourcing changes.tcl, which was tried and
  compared line by line but not run.
- The timing ECO with its own detailed route (runs R019 and R020) stays
  outside `make signoff`. Its second route held at 462 violations, and the
  run wrote its database after an extraction that drops patch wires, a
  fault now fixed in the script but not run again.
- No mutants aimed at the logic that B and C add were drawn. Sign-off's
  mutant draw covers the whole RTL of each revision, and the project
  writes no mutant runner of its own.
- The specification's count of 53 cells for the logic that C adds was
  made for the first form of its floor test, not for the present one
  (specification, section 9.3).
- The logic cell count is 33% above the requirements' estimate of about
  50,000. The tap arrays shrank less than two product pairs are worth,
  because the three-lane windows take back most of it (specification,
  section 9.3).
- Four mutants survive, all listed with their reasons, and the write
  buffer's depth rests on the worst order that the cycle model's search
  found, not on a proof (specification, section 10.6).
- CI (`make ci` on a clean clone) took 35 minutes at commit 931be34 on
  an earlier machine with nothing else running, against an aim of 20.
  The layout group set it, with 15 minutes of placement and 10 of scan
  shift simulation in Icarus. The simulation now runs in Verilator
  (146 s in place of 562 s on the same placed database). On the present
  machine CI took 1,261 s (21 minutes) at commit f46cd98 with nothing
  else running (only PATH set, an empty HOME), still over the aim of 20;
  global placement (8.5 minutes) sets most of it. At commit 677228e it
  took 896 s (15 minutes) and passed, with C's sign-off run of R023
  (6 cores) beside it, and global placement took 6.1 minutes. Why the
  run beside a sign-off run was the faster was not found
  (runs/release_1_0_1.rst, section 6). At commit e0e513c it took 2,021 s
  (34 minutes) and passed, with R025's hold-stage route (8 threads) and
  other work beside it. At d032cf2 it took 1,185 s and at 6b99f21 1,308
  s (at the lowest priority), both passed, with R026 beside them. At
  d3f0791 it took 2,272 s and passed, at the lowest priority beside
  R028's hold-stage route. It has not been measured alone on this
  machine, so the 20-minute aim is not claimed as met.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs two groups
side by side. The function group runs the model checks, checks that the
committed test vectors equal the generator's output, runs the four-state
simulation and runs
`signoff run signoff/arequipa_agc.toml --only lock,design,bench,mutants,coverage`.
The layout group runs the flow through placement with its checks
(unconstrained endpoints, constraints that match nothing, macro legality,
supply connections, and the floorplan and scan check), then runs
`signoff run --early` on the placed database and shifts a pattern through
every scan chain of it.

Other targets:

- `make signoff`: every stage of every revision from a clean checkout, in
  one command. It builds A to GDS, then B on A's final database and C on
  B's, runs `signoff run` on each revision's configuration and the
  project's own checks on each final database (floorplan and scan check,
  clock check at SS, TT and FF in both modes, scan shift, four-state run,
  and for B and C the cell count against the revision before), and writes
  the hand-off views of all three. Stages run side by side where their
  inputs allow (`SIGNOFF_JOBS`, 3), and each stage is saved, so a stopped
  run goes on from the last saved stage. It ends with one line per
  revision and fails unless every revision gave SIGNOFF PASS and passed
  every own check. `SIGNOFF_FLAGS` reaches every sign-off run
  (`--release` for a release). Sign-off refuses `--release` and
  `--record` together, so a revision's figures are recorded in
  runs/signoff.csv by a sign-off run of its own after the release run,
  for example
  `signoff run signoff/arequipa_agc.toml --record --out build/signoff/record_A`.
  Detailed routes and sign-off runs take one lock and the own checks and
  hand-off sessions another, so that the run fits in 47 GB; two builds on
  one machine share them when both set `LOCK_DIR` to the same folder.
  In R023 A took 2 h 37 min to GDS at 8 threads, each sign-off run 43 to
  57 minutes, and each ECO edit, route and final stage 50 to 75 minutes;
  with the locks the whole run takes about 7 to 8 hours when nothing
  fails. It runs outside CI.
- `make flow-synth`, `make flow-floorplan`, `make flow-place`,
  `make flow-cts`, `make flow-route`, `make flow-vt`, `make flow-hold`,
  `make flow-eco`, `make flow-final`:
  the flow stages of A, each saving its database under build/flow and
  rerun only when the content of its inputs changes. flow-vt swaps LVT
  cells of the worst setup paths to SLVT on the routed database.
  flow-hold then resizes cells on the paths of endpoints still under
  5 ps of setup (a hold buffer to a smaller one, a buffer or inverter
  to a larger drive, where hold allows; not flip-flops, nor cells on nets
  of more than 16 pins), puts a delay cell
  before each endpoint whose hold slack is under 5 ps, and routes only
  the nets of those cells again. It fails on
  any violation that its route leaves, and a stop on a pin without an
  access point routes that cell's nets again in a new session. The final
  stage reads its result. flow-eco is the timing ECO with its own
  detailed route, which `make signoff` does not run.
- `make judge REV=A` (or `B`, `C`): sign-off and the own checks of one
  revision's final database, as `make signoff` runs them.
- `bash tb/run_local.sh all`: the testbench's eleven runs on the RTL.
- `make xcheck`, `make scan-sim`: the four-state and scan shift
  simulations.
- `make picture`: the layout picture of the placed database.
- `python3 tools/count_cells.py build/flow/results/asap7/arequipa_agc/base/1_2_yosys.v`:
  logic cells and registers by unit.
- `python3 model/gen_cases.py`: regenerates tests/cases.
- `make eco-tree REV=B` (or `REV=C`): build/eco/B (or C), a copy of the
  tracked tree with the patches of that revision applied. `make eco-lint`,
  `make eco-synth` and `make eco-cells` with the same REV lint, synthesize
  and count the copy.
- `make eco REV=B`, then `make eco REV=C`: one late change on the routed
  database of the revision before, from the synthesis of its patched copy
  to GDS in the flow variant eco_b or eco_c, and its cell count. Its stages
  are `make eco-odb` (the edited database, 5_eco_edit), `make eco-route`
  (detailed route, in a new session for each stop on a pin without an
  access point), `make eco-vt` (C's threshold swaps on its routed
  database; B takes none), `make eco-final` and `make eco-design` (the
  revision's design file, which names the patched copy's sources and
  gives every bench run `+cases=` with the copy's own test cases). Each
  is rerun only when its inputs change. `BASE_DIR=folder` names another
  start, a folder that holds 6_final.odb, 6_final.gds, 6_final.sdc and
  the 1_synth.odb that the database implements. `make eco-count REV=B`
  counts the cells added, removed, resized and moved, and fails above 250.
  `ECO_STAGE=5_eco_edit` counts the edit before its route.
- `signoff run signoff/arequipa_agc_b.toml` (and `_c`): sign-off of a
  revision after `make eco-design`.
- `make eco-tree eco-lint eco-synth eco-design REV=D`: revision D's
  patched copy (eco/d, change 2 alone on A), its lint, synthesis and
  design file, and `signoff run signoff/arequipa_agc_d.toml --only
  lock,design,bench` its bench. D's metal-only change script is not yet
  part of the Makefile.
- `make flow-place SPARE_CELLS=1` (and the later stages): the base flow
  with the spare-cell groups of the specification, section 6.9. The
  default is 0 until a base with them is signed off.
- `make handoff REV=A` (or `B`, `C`): the hand-off views of a revision in
  build/handoff/A (or B, C). They are the GDS, a LEF abstract, a Liberty
  model at the slow, typical and fast corners, the netlist, SPEF at each
  corner and the SDC of the func and shift modes. Each model and each
  mode is written in an OpenROAD session of its own. The target reads the
  final stage of the revision's flow variant (base, eco_b or eco_c), or
  the folder that HANDOFF_SOURCE names, and stops when a file is missing.
  `make handoff-all` writes the views of all three revisions again where
  their final database changed, and fails if any of them fails.
  *arequipa-agc integration notes* describe the views.

build/ is the output folder and is not committed.

## Tools

The project needs the machine's installed tools: `signoff` (the sign-off
command), OpenROAD-flow-scripts with OpenROAD and Yosys (with read_slang),
Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the ASAP7
platform of OpenROAD-flow-scripts.

## Contents

| Folder | Contents |
| --- | --- |
| doc/ | specification, interface, integration notes with the hand-off views, design review |
| rtl/ | RTL, one module per file |
| tb/ | testbench, behavioural macro models and the locked list of open items (tb/pending) |
| model/ | bit-exact reference model and vector generator |
| tests/cases/ | generated test vectors |
| flow/ | constraints, flow settings, hooks, ECO and hand-off scripts |
| eco/ | RTL, document and test patches of revisions B, C and D |
| tools/ | run-time macro views, cell count, floorplan and clock checks |
| signoff/ | sign-off configurations and locked limits |
| runs/ | run table, run records and the layout picture |
