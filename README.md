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

![Routed layout of revision A, runs R030 and R031](runs/r031_layout.png)

The picture is revision A's routed database of run R030 after its
detailed route and threshold swaps, drawn by `make picture`; R031's final
database of A drew the same picture at this scale. It shows sixteen
history banks in facing pairs along the north edge, the decimator in the
centre and the interpolator and gain loop at the east end.

## Release 1.0.2, in progress

Release 1.0.2 mends the stream handshakes in core reset. in_ready and
out_valid now fall with core_rst_n, without a clock, so neither stream
takes a transfer at any core_clk edge while core_rst_n is low
(specification, section 5.2). A reset synchronizer whose stages core_rst_n
clears (rtl/reset_sync.sv) gives u_reset_core a second reset, port_rst_n,
which clears the two handshake registers asynchronously; the units keep
their synchronous reset. Both registers stay in the scan chains behind a
scan multiplexer each, since ASAP7 has no scan flip-flop with a clear
(section 5.3), so scan is full. The hand-off shift session reads the SEQ
libraries with the clock gate's condition removed (integration notes,
section 1.1). The RTL changed at commit 553fe45, the first change since
release 1.0.

The mended RTL is not signed off as a release: C has not passed. Run
R032 (runs/release_1_0_2.rst, section 9), `make signoff` with
`--release` on a clean clone at commit 917d219, gave A SIGNOFF PASS
(29 checks, every own check passed) and B SIGNOFF PASS (30 checks, every
own check passed), and wrote their hand-off views. C failed sign-off on
setup at SS (-72.1 ps into its five record flip-flops, through the
edit's delay cells); every other check and every own check passed. C's
routed database now takes the base flow's hold stage and a swap of delay
cells to SLVT (flow/eco/eco_vt_delay.tcl); in R032 that hold stage routed
clean and left -3.6 ps by its own extraction, and the swap left -1.37 ps
and -0.17 ps and stopped the stage, so C's final stage and sign-off run
were not run again.
Run R031 (section 8) had passed A and B as well, and its build folder was
lost with its machine. The last finished, signed-off layout of all three
revisions is release 1.0.1's run R023 (RTL of 1fc1a98, flow of 808d509,
with C's route and sign-off at 677228e; runs/release_1_0_1.rst), without
the mend.

## Revision A in detail

The table below is revision A's from run R031 (clean clone, 12 threads;
sign-off `--release` at commit 2cbc5cf on the final database that the flow
built at 0a6d259 and 8564c05) unless another run is named, as taken down
while R031 ran; its reports were lost with its machine. R032 (917d219)
rebuilt the same database and gave the same setup (+5.08 ps), hold
(+5.09 ps), cell area (11,204 um2), wire length (575,428 um) and power
(119.2 mW, estimate) at sign-off. Routed figures
are sign-off's, with extracted parasitics. Power, IR drop and the paths
through the SRAMs rest on typical-only SRAM views, so they are estimates.

| Target | Specification | Measured | Commit, run |
| --- | --- | --- | --- |
| Sign-off verdict (`--release`) | SIGNOFF PASS | SIGNOFF PASS, 29 checks (frozen, antenna, rebuilt, levels and faults not applicable), in R031 and again in R032 | 2cbc5cf, R031; 917d219, R032 |
| Stream handshakes in core reset | no transfer while core_rst_n is low | held: core_reset run, 4 falls between edges, no transfer (bench 15 of 15; gate-level on the synthesized and final netlists, 4 starts each) | 2cbc5cf, R031 |
| Throughput, round-robin workload | at least 76.8 Msps | 95.52 Msps | 2cbc5cf, R031 |
| Exact rate, in_ready never falls | 76.8 Msps | held | c26c77b, signoff bench (rate run) |
| Frame orders at 76.8 Msps, in_ready never falls | design review C5, D2 | held (buffer case, shuffled, mirrored, coupled, split-pair and same-phase frames) | c26c77b, orders run |
| Tags 24 to 31 at full rate | discarded, STATUS.CHAN_DROP set | held, outputs bit-exact | c26c77b, chandrop run |
| Cells at synthesis | about 50,000 (requirements), at most 100,000 | 66,425 logic (71,032 with buffers and ties), 10,917 registers | 2cbc5cf, R031 |
| Core clock setup at SS, func | 0 ps or better at 941 ps | +5.08 ps (u_bank13 SRAM read data into mem_wdata_n[1], an estimate through the SRAM view) | 2cbc5cf, R031 |
| Setup at TT and FF, func; setup in shift | 0 ps or better | +29.9 ps, +47.8 ps; shift at SS +27.5 ps (scan_in[6] into u_bank15/mem_ce_n, a falling-edge first cell) | 2cbc5cf, R031 |
| Hold at SS, TT and FF, func and shift | 0 ps or better | +26.8 ps, +12.9 ps, +5.09 ps in both modes (scan path within u_input at FF) | 2cbc5cf, R031 |
| Port-register skew | 47 ps (core_clk), 200 ps (fab_clk) | 13.8 ps and 32.2 ps at SS in func (at most 58.5 ps in shift, against 500 ps) | 2cbc5cf, R031 |
| Clock-pin slew at typical | at most 60 ps | 51.9 ps | 2cbc5cf, R031 |
| core_clk insertion delay at SS, mean | stated in the specification, section 7.2 | 460.7 ps (404.2 to 554.6 ps over 10,794 registers; clock check) | 2cbc5cf, R031 |
| Slew, capacitance, fanout | Liberty and SDC limits (data slew at most 320 ps) | no pin over; worst data slew 316.7 ps at SS on u_bank15/mem_ce_n SI, fed from scan_in[6] | 2cbc5cf, R031 |
| Static IR drop per rail | at most 3% | VDD 1.63% (11.4 mV), VSS 1.08% (estimate) | 2cbc5cf, R031 |
| Power on the workload at TT | not limited | 119.2 mW, 93.1 mW of it the SRAMs (estimate) | 2cbc5cf, R031 |
| Routing, overflow | no open, no short, no overflow | 0 opens, 0 shorts, 0 router violations, 575,428 um; global route 0 overflow | 2cbc5cf, R031 |
| DRC | no class beyond a stock block's | 0 judged violations (the deck on 164 of 819 windows; 91,913 markers in 18 rules that stock blocks break too) | 2cbc5cf, R031 |
| LVS, equivalence, netlist against RTL, crossings, structure | proved or clean | passed (LVS by tracing metal to pins, as the kit has no deck; 9 of 35,135 compare points rest on 20,000 random cycles) | 2cbc5cf, R031 |
| Gate-level simulation | every run, four starts | 22 of 22 (11 runs on the synthesized and final netlists) | 2cbc5cf, R031 |
| Outline | 5:1; die at most 78,400 um2 (goal) | core 618.19 x 123.66 um (4.999:1), die 78,053 um2 | 2cbc5cf, R031 |
| Starting utilization | 46% | 46.19% synthesized | 2cbc5cf, R031 |
| SLVT share | at most 35% | 10.8% (8,756 of 80,993 cells) | 2cbc5cf, R031 |
| Mutants | at least 85%, 70% in control | 93.3% and 95.0%, 3 survivors, all listed (specification, section 10.6) | 2cbc5cf, R031 |
| Line and branch coverage | at least 90% | 99.75% and 99.33% | 2cbc5cf, R031 |
| Constraints (sdc, constrained, exceptions), both modes | limits file | passed, 48,963 timed endpoints, 16 exceptions over 364 endpoints | 2cbc5cf, R031 |
| Full scan: every register but the synchronizer stages in a chain | requirements: full scan, 8 chains | 10,872 registers in 8 chains (2 of them flip-flops with a clear behind scan multiplexers), 12 synchronizer stages outside, 1,557 bits shifted through each chain of the final database | 2cbc5cf, R031 |
| Floorplan check, clock check, four-state run | pass | passed on the final database (clock check at SS, TT and FF in both modes) | 2cbc5cf, R031 |
| Hand-off views (`make handoff`) | GDS, LEF, Liberty, netlist, SPEF, SDC | written by make signoff in R032 (A and B from passing databases) | 917d219, R032 |

## Release 1.1, in progress

Release 1.1 adds spare-cell groups to the base and a revision D, change 2
of the requirements alone, made on A's routed database in metal only by
connecting spare cells (specification, section 6.9; runs/spare_cells.rst).
What stands now:

- The spare plan: 27 groups of 30 cells (810 cells, 103.9 um2, 1.22% of
  the logic cells), placed with `SPARE_CELLS=1` and counted by the
  floorplan check, the clock check and the scan shift simulation. The
  default stays 0 until a base with them is signed off.
- In the spare base, branch buffers of the clock tree move to the middle
  of their sinks after the tree (specification, section 7.1), and the 32
  response registers keep 100 ps of setup slack in hand in the flow, which
  tools/release_reserve.py removes from A's final constraints for the
  stepping to spend (specification, section 6.9).
- Revision D's RTL and test patches (eco/d), its sign-off configuration
  (signoff/arequipa_agc_d.toml) and its change script, flow/eco/metal.tcl
  (`make eco-odb REV=D` on a base built with `SPARE_CELLS=1`). D's bench
  passes 16 of 16 runs on the patched copy.
- On trial S010's database after global route (8 threads, placement
  estimates), D's script (D008) used 148 spares, proved all 22 edited
  endpoints and kept the frozen base, and the OVERLOAD read came within
  0.6 to 13.9 ps of its setup on 4 of 6 read endpoints.

Not yet done: A closed with the groups through route and sign-off, B and
C rebuilt on that base, D routed and judged, and the release run. These
trials ran at commit 952cb04 and earlier, before the core-reset mend of
release 1.0.2, which the spare base has not been run with.

## Open items

- C has not passed sign-off with the mend: in R032 it missed setup at SS
  by 72.1 ps through the delay cells that its edit puts at the record
  flip-flops' D pins. The edit's hold repair places each delay cell at
  the endpoint, so it lies on the long path as well; the new stages after
  C's route size those cells down and swap them to SLVT where hold
  allows, and in R032 still left -1.37 ps by their own extraction. Placing the delay on
  the short path's own branch was not tried. Until a run judges all three, release 1.0.1's
  run R023 (RTL of commit 1fc1a98, without the mend) is the last
  signed-off layout of A, B and C, and its figures are in
  runs/release_1_0_1.rst, not in this README.
- `make signoff` from a clean clone takes most of a session of this
  machine. In R031, A's flow took 71 minutes from synthesis to its
  threshold swaps at 12 threads (detailed route 41 minutes; 1 h 31 min in
  R030, beside CI), its hold and final stages 16 minutes, and a sign-off
  run of A 30 to 50 minutes; B and C each take an edit, a detailed route
  and a sign-off run more, one route or sign-off run at a time under the
  lock. A run goes on from its saved stages when its build folder is
  still there in the next session.
- The hold stage and the revision edits' routes take the clock tree's
  double-spacing rule off the routed clock nets before they route
  (commit 8564c05), since the incremental router read those wires as
  breaking it and then stopped on pins without an access point (R029 to
  R031). The wires laid by the full route stay where they are, but wires
  that these routes lay next to a clock net keep only the default
  spacing. The project does not check how many such neighbours there are
  or what they add to the clock nets' coupling.
- The testbench's port monitor judges in_ready and out_valid only from
  the fifth core_clk edge of each reset (RESET_GRACE), so outside the
  core_reset run's case of a fall between edges the first four edges of
  a reset go unwatched. The case's falls lie 5% to 95% into the cycle, so
  a fall within about 47 ps of an edge is not simulated.
- in_ready and out_valid fall without a clock, so the fall can land in
  the setup window of the neighbours' registers; the integration notes
  (section 4.2) ask the chip to reset their stream logic with core_rst_n.
- The hold slack at FF was +5.09 ps at sign-off in R031 (a scan path
  within u_input), and release 1.0.1's worst was +5.2 to +5.4 ps. At FF,
  28 endpoints were under 10 ps in R031, most of them scan paths within
  u_input. Hold inside a block can read a few ps worse in the chip's
  flat timing than in the block alone, so this margin is thin for
  integration; the hold stage's margin of 5 ps was not raised.
- The mean core_clk insertion delay at SS misses the plan's aim of
  400 ps: 460.7 ps in R031 (revision A, clock check at 2cbc5cf), against
  438.7 ps signed off in release 1.0.1 (R023). The specification (section
  7.2) states it as the block's figure, with its parts.
- u_config and u_reset_core are placed at the east end, while the plan's
  region table (specification, section 6.3) puts them in the west
  region; the section now states where the placement puts them. Their
  buses to u_decimator and u_input run about 230 um; in release 1.0.1
  bit 57 of the coefficient write data gave the worst data slew at SS,
  318.1 ps of 320 ps. In R031 the worst was 316.7 ps at SS on u_bank15
  mem_ce_n SI, the first cell of a chain fed from the port scan_in[6]. No
  script holds a unit to its region.
- The ECO's own design and timing repair stop on RSZ-3006 (a buffer
  that the resizer wants on an unchanged, dont_touch net), so they sized
  nothing for B or C in release 1.0.1. C's setup miss of 14 ps after its
  route was mended by threshold swaps on the routed database
  (`make eco-vt`), and B needed none.
- A new register joins the nearest clock leaf. In release 1.0.1, C's
  record flip-flops sat on a leaf 12 ps earlier than that of the register
  that launches their worst path.
- C's route stopped on a pin without an access point
  (u_interpolator/coef_first_q[38], SE), a cell that C does not change,
  in release 1.0 and in R023, and routed clean in its second attempt
  once that cell's nets were routed again in a new session
  (runs/release_1_0_1.rst, section 8).
- Sign-off refuses `--release` with `--record`, and no whole sign-off run
  with `--record` has been made since release 1.0: runs/signoff.csv holds
  release 1.0's figures, but for the excepted endpoints of A and B, which
  `signoff run --record --only exceptions` wrote again in R031 (364,
  runs/release_1_0_2.rst, section 8). C's row still holds 360.
- flow/eco/changes.tcl repeats the change analysis of flow/eco/eco.tcl
  for the metal-only script. eco.tcl keeps its own copy until B and C are
  rebuilt and judged with it sourcing changes.tcl, which was tried and
  compared line by line but not run.
- Scripts outside `make signoff` and CI, with the commit at which each
  last ran: the timing ECO with its own detailed route (`make flow-eco`,
  flow/eco_timing.tcl) ran in R020 at commit ec17bba; its second route
  held at 462 violations, and the later fix of its closing extraction
  (634b37f) has not been run. Revision D's metal-only script
  (flow/eco/metal.tcl) last ran in trial D008 at commit 952cb04; commit
  9c7ac75 changed how it finds the endpoint of a register behind a scan
  multiplexer, which has not been run on a spare base.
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
- CI (`.ci/run` on a clean clone, only PATH set and an empty HOME) passed
  in 1,850 s at commit 53ba87f, at the lowest priority beside R030's
  detailed route (12 threads). It has not been measured alone on this
  machine, so the 20-minute aim is not claimed as met. With PATH alone
  the machine's Python refuses pip, so `.ci/run` installs the
  distribution's pytest package there.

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
  cells of the worst setup paths to SLVT on the routed database, but
  keeps a cell at LVT where SLVT would bring a hold path through it
  under 5 ps. flow-hold then gives SLVT cells on the paths of endpoints
  under 5 ps of hold back to LVT where setup allows, resizes cells on the
  paths of endpoints still under 5 ps of setup (a hold buffer to a
  smaller one, a buffer or inverter to a larger drive, where hold allows;
  not flip-flops, nor cells on nets of more than 16 pins), puts a delay
  cell before each endpoint still under 5 ps of hold, takes the
  clock tree's non-default rule off the routed clock nets and routes
  only the nets of the changed cells again, and skips the route when
  nothing changed. It fails on any violation that its route leaves, and
  a stop on a pin without an access point routes that pin's net again in
  a new session. The final stage reads its result. flow-eco is the timing ECO with its own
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
- `make interface-figures REV=A` (`FIGURES_CORNER=fast`, or `slow`): hold
  by interface group and the worst slews, read from a revision's written
  views by tools/interface_figures.tcl, for the integration notes
  (section 2). It writes no view. It has not been run yet, so the
  interface figures in the integration notes are still release 1.0's.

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
