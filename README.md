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

![Routed layout of R018](runs/second_pass.png)

The picture is the routed layout of run R018: sixteen history banks in
facing pairs along the north edge, the decimator in the centre and the
interpolator and gain loop at the east end.

## Status

The design is not signed off. The RTL is frozen at commit 1fc1a98 (66,485
logic cells and 10,915 registers), and later RTL changes come only as the
late changes of revisions B and C, as patches in eco/.

`make signoff` ran from a clean clone (run R018, record
runs/second_pass.rst) and routed the block with no router violation. Its
whole sign-off run ended SIGNOFF FAIL on four figures: setup at SS misses
by 13.2 ps on 12 endpoints, hold in shift mode misses by 98.7 ps on the
core_rst_n input, 9 clock pins read up to 70.0 ps of slew at TT against
60, and the VDD drop reads 3.0096% against 3%. Everything else passed,
DRC and LVS included. signoff/pending lists the four with their figures.

A timing ECO stage on the routed database (flow/eco_timing.tcl, `make
flow-eco`) was run on R018 as run R019. It met hold in shift mode and
the clock-pin slew, but its detailed route routes every net again, which
left setup at -12.1 ps and brought slew and capacitance misses and ten
wires that the GDS lacks. `make signoff` therefore builds the database of
R018, without the ECO.

Revisions B (rounding half to even) and C (sticky overload flag) exist as
RTL, document and test patches that pass the testbench. Their ECO script
edits a routed database. On that of R011 it adds 214 cells for B against
the limit of 250, counted before the detailed route, and it added 224 for
C on the earlier patch of B. Neither revision has been routed or signed
off.

## Targets and results

Each figure names the commit and the run that produced it. Figures before
clock tree synthesis use ideal clocks and placement parasitics, and macro
paths rest on typical-only SRAM views, so they are estimates. Routed
figures are sign-off's, with extracted parasitics.

| Target | Specification | Measured | Commit, run |
| --- | --- | --- | --- |
| Throughput, round-robin workload | at least 76.8 Msps | 95.52 Msps | f00f9ff, R018 (signoff bench) |
| Exact rate, in_ready never falls | 76.8 Msps | held | c26c77b, signoff bench (rate run) |
| Frame orders at 76.8 Msps, in_ready never falls | design review C5, D2 | held (buffer case, shuffled, mirrored, coupled, split-pair and same-phase frames) | c26c77b, orders run |
| Tags 24 to 31 at full rate | discarded, STATUS.CHAN_DROP set | held, outputs bit-exact | c26c77b, chandrop run |
| Cells at synthesis | about 50,000 (requirements), at most 100,000 | 66,485 logic (71,059 with buffers and ties), 10,915 registers | 1fc1a98, R018 |
| Core clock setup at SS, func | 0 ps or better at 941 ps | -13.2 ps on 12 of 24,398 endpoints, TNS -0.09 ns | f00f9ff, R018 |
| Setup at TT and FF, func; setup in shift | 0 ps or better | +48.6 ps (TT), +68.7 ps (FF), +152.7 ps (shift, SS) | f00f9ff, R018 |
| Hold in func, SS, TT and FF | 0 ps or better | +30.1 ps (SS), +22.8 ps (TT), +2.7 ps (FF) | f00f9ff, R018 |
| Hold in shift | 0 ps or better | -98.7 ps at SS, -78.6 ps at FF, core_rst_n into the reset synchronizer | f00f9ff, R018 |
| Port-register skew | 47 ps from the mean | 22.0 ps at SS (core_clk), 16.1 ps (fab_clk) | f00f9ff, R018 |
| Clock-pin slew at typical | at most 60 ps | 70.0 ps on 9 of 10,882 pins | f00f9ff, R018 |
| Slew, capacitance, fanout | Liberty and SDC limits | passed, worst slew 318.1 ps of 320 at SS | f00f9ff, R018 |
| Static IR drop per rail | at most 3% | VDD 3.0096%, VSS 2.519% (estimate) | f00f9ff, R018 |
| Power on the workload | not limited | 119.4 mW at TT (estimate) | f00f9ff, R018 |
| Routing, overflow | no open, no short, no overflow | passed, 0 overflow, 0 router violations, 579,384 um | f00f9ff, R018 |
| DRC | no class beyond a stock block's | passed (91,219 markers in 16 stock rules) | f00f9ff, R018 |
| LVS, equivalence, netlist against RTL, crossings, structure | proved or clean | passed | f00f9ff, R018 |
| Gate-level simulation | every run, four starts | passed (22 of 22) | f00f9ff, R018 |
| Starting utilization | 46% | 46.18% synthesized | 1fc1a98, R018 |
| Outline | 5:1 | core 618.19 x 123.66 um (76,446 um2), die 620.35 x 125.82 um (78,053 um2) | f00f9ff, R018 |
| SLVT share | at most 35% | 8.5% (routed) | f00f9ff, R018 |
| Pin edges, macro pairs, keep-outs, layers, scan chains | plan, section 7 | floorplan check passed on the routed database | f00f9ff, R018 |
| Mutants | at least 85%, 70% in control | passed, 3 survivors (specification, section 10.6) | f00f9ff, R018 |
| Line and branch coverage | at least 90% | passed | f00f9ff, R018 |
| Constraints (sdc, constrained, exceptions), both modes | limits file | passed, 48,957 timed endpoints | f00f9ff, R018 |
| Scan shift, four-state run | 8 chains; no control output unknown after reset | 10,872 scan flip-flops, 1,557 bits through each chain of the final netlist; four-state run passed | f00f9ff, R018 |

## Open items

- Setup at SS, hold in shift from core_rst_n, clock-pin slew and the VDD
  drop miss on the database of R018 (signoff/pending). The drop needs a
  denser grid at the east end, which means a new floorplan stage.
- The timing ECO (run R019) needs a detailed route that keeps the wires of
  unchanged nets, and its slew repair must not rest on wire-load
  estimates. Its GDS lacked ten M2 wires of the database, not yet
  explained.
- The ECO script (runs/eco_trial.rst) adds 214 cells for revision B on
  the first routed database, counted on the edit before its detailed
  route. Revision C has not been run on this B, and its 224 cells were
  counted on the earlier one. Neither revision has a routed database yet:
  both detailed routes of the earlier B were killed for memory, and the
  edit of run E002 was not routed.
- The logic cell count is 33% above the requirements' estimate of about
  50,000. The tap arrays shrank less than two product pairs are worth,
  because the three-lane windows take back most of it (specification,
  section 9.3).
- Three mutants survive, and the write buffer's depth rests on the worst
  order that the cycle model's search found, not on a proof
  (specification, section 10.6).
- The hand-off views (`make handoff`) have been built only from the
  sign-off copy of R019's database, as a trial. Those of R018's database
  and of revisions B and C are not built, since B and C have no routed
  database.
- CI (`make ci` on a clean clone) took 26.2 minutes at commit 656fbb0
  with no other run on the machine, and 28.6 to 31.6 minutes at 410f641,
  f0cc95b and 7130be1 with other runs beside it, against an aim of 20.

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

- `make flow-synth`, `make flow-floorplan`, `make flow-place`,
  `make flow-cts`, `make flow-route`, `make flow-eco`, `make flow-final`:
  the flow stages, each saving its database under build/flow and rerun
  only when the content of its inputs changes. flow-eco is the timing ECO
  on the routed database.
- `make signoff`: every stage to GDS from a clean checkout, then the whole
  `signoff run` and the project's own checks on the final database. It
  takes about three hours at 8 threads and about 30 GB in detailed
  routing, and runs outside CI. `SIGNOFF_FLAGS=--record` writes
  runs/signoff.csv.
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
- `make eco REV=B`, then `make eco REV=C`: the two late changes on the
  routed database, each from the synthesis of its patched copy to GDS in
  the flow variant eco_b or eco_c. B starts from the base database and C
  from B's. `BASE_DIR=folder` names another start, a folder that holds
  6_final.odb, 6_final.sdc and the 1_synth.odb that the database
  implements. `make eco-odb` stops at the edited database (5_eco_edit)
  and `make eco-route` routes it. `make eco-count REV=B` counts the cells
  added, removed, resized and moved, and fails above 250.
  `ECO_STAGE=5_eco_edit` counts the edit before its route.
- `signoff run signoff/arequipa_agc_b.toml` (and `_c`): sign-off of a
  revision after `make eco-design REV=B`, which writes its design file.
- `make handoff REV=A` (or `B`, `C`): the hand-off views of a revision in
  build/handoff/A (or B, C). They are the GDS, a LEF abstract, a Liberty
  model at the slow, typical and fast corners, the netlist, SPEF at each
  corner and the SDC of the func and shift modes. Each model and each
  mode is written in an OpenROAD session of its own. The target reads the
  final stage of the revision's flow variant (base, eco_b or eco_c), or
  the folder that HANDOFF_SOURCE names, and stops when a file is missing.
  `make handoff-all` tries all three revisions and fails if any of them
  fails. *arequipa-agc integration notes* describe the views.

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
| tb/ | testbench and behavioural macro models |
| model/ | bit-exact reference model and vector generator |
| tests/cases/ | generated test vectors |
| flow/ | constraints, flow settings, hooks, ECO and hand-off scripts |
| eco/ | RTL, document and test patches of revisions B and C |
| tools/ | run-time macro views, cell count, floorplan and clock checks |
| signoff/ | sign-off configuration, locked limits and open items |
| runs/ | run table, run records and the layout picture |
