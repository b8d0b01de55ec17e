# arequipa-agc

arequipa-agc is the 32-channel uplink channel filter, AGC and squelch block
of a channel-selective public-safety repeater chip. Each channel arrives at
3.2 Msps, is decimated by 16 through a 512-tap polyphase low-pass filter,
levelled by a fast-attack, slow-decay gain loop, zeroed by squelch while it
is idle, and interpolated by 16 back to the combiner. The block is built
for 1.0625 GHz in ASAP7, with 21 SRAM macros, and is made from SystemVerilog
RTL with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Trial placement](runs/placement.png)

The picture is the trial placement (run R005): sixteen history banks in
facing pairs along the north edge, the decimator in the centre and the
interpolator and gain loop at the east end.

## Status

The design is not signed off. The RTL of every unit passes its testbench,
coverage and the sign-off function checks that have run. The first
synthesis counted 73,933 logic cells at four taps per cycle, above the
plan's threshold of 57,000, so the tap count is referred back to the
architects and layout work has stopped after the trial placement. The RTL
now counts 69,546 logic cells, with a write buffer in input staging that
keeps in_ready high in every frame order at 102.4 Msps, and places with
+13.7 ps of setup slack at SS. The records are runs/trial_placement.rst
and runs/write_buffer.rst.

## Targets and results

Each figure names the commit and the run that produced it. Figures before
clock tree synthesis use ideal clocks and placement parasitics, and macro
paths rest on typical-only SRAM views, so they are estimates.

| Target | Specification | Measured | Commit, run |
| --- | --- | --- | --- |
| Throughput, round-robin workload | at least 102.4 Msps | 129.34 Msps | f2957d2, signoff bench |
| Exact rate, in_ready never falls | 102.4 Msps | held | f2957d2, signoff bench (rate run) |
| Frame orders at 102.4 Msps, in_ready never falls | design review R5, C5 | held (448 shuffled, mirrored, coupled and split-pair frames) | b1d3188, orders run |
| Cells at first synthesis | under 57,000 for 4 taps | 73,933 logic (78,930 total) | fd96794, R001 |
| Cells, current RTL | under 57,000 for 4 taps | 69,546 logic (74,391 total), 10,839 registers | f2957d2, R005 |
| Cells, sign-off size check | at most 150,000 | 69,546 | f2957d2, R005 |
| Core clock setup at SS | 0 ps or better at 941 ps | +13.7 ps (placement, estimate) | f2957d2, R005 |
| Crossing bound | 941 ps | met (placement) | f2957d2, R005 |
| Hold at FF | 0 ps or better | 6.8 ps (placement, ideal clocks) | f2957d2, R005 |
| Starting utilization | 46% | 46.00% synthesized, 46.32% placed | f2957d2, R005 |
| Outline | 5:1 | 623.81 x 124.74 um core | f2957d2, R005 |
| SLVT share | at most 35% | 9.6% (placement) | f2957d2, R005 |
| Pin edges, macro pairs, keep-outs, layers | plan, section 7 | floorplan check passed | f2957d2, R005 |
| Scan | full scan, 8 chains | 10,800 scan flip-flops, shift simulation passed on 8 of 8 chains | 21e0669, CI |
| Constraints (sdc, constrained, exceptions), both modes | limits file | passed (signoff --early, 48,667 timed endpoints) | 21e0669, CI |
| Mutants | at least 85%, 70% in control | 26 of 30, 19 of 20 in control (2 proved equivalent), 5 survivors (specification, section 10.6) | 78e291e, signoff mutants |
| Line and branch coverage | at least 90% | 99.7% lines, 99.3% branches | f2957d2, signoff coverage |
| Gate-level simulation, synthesized and placed netlists | every run, four starts | passed (20 of 20) | f2957d2, R005 |
| Equivalence, placed netlist against synthesis | proved | passed (func mode) | f2957d2, R005 |
| Placed netlist against the RTL | proved | passed (1 of 34,977 points on 20,000 random cycles) | f2957d2, R005 |
| Crossings and structure | listed schemes, clean netlist | passed | f2957d2, R005 |
| Four-state simulation | no control output unknown after reset | passed | 21e0669, CI |
| Port-register skew, clock tree, routing, IR drop, DRC, LVS, power | limits file | not run | layout stopped |

## Open items

- The tap count: the first synthesis is above the plan's threshold, and
  by estimate three taps would still count about 61,000 logic cells,
  because the sixteen history banks (about 24,900 cells) and the write
  buffer do not scale with it (specification, section 9.3).
  signoff/pending lists the item.
- Clock tree synthesis, routing, GDS, the whole sign-off run, power, IR
  drop, DRC and LVS have not been run.
- The write buffer's depth rests on a cycle model and on the testbench's
  frame orders, not on a proof of the worst frame order.
- Five mutants survive that no test at the ports can catch, and two
  project checks have stated limits (specification, section 10.6).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model
checks, checks that the committed test vectors equal the generator's output,
runs the four-state simulation, runs
`signoff run signoff/arequipa_agc.toml --only lock,design,bench,mutants`,
runs the flow through placement with its checks (unconstrained endpoints,
constraints that match nothing, macro legality, supply connections, and the
floorplan and scan check), runs `signoff run --early` on the placed
database, and shifts a pattern through every scan chain of it. It takes
about 27 minutes on 15 cores.

Other targets:

- `make flow-synth`, `make flow-floorplan`, `make flow-place`: the flow
  stages, each saving its database under build/flow and rerun only when the
  content of its inputs changes.
- `bash tb/run_local.sh all`: the testbench's ten runs on the RTL.
- `make xcheck`, `make scan-sim`: the four-state and scan shift
  simulations.
- `make picture`: the layout picture of the placed database.
- `signoff run signoff/arequipa_agc.toml -D stage=3_place --only ...`:
  sign-off checks that need no routing, on the placed database.
- `python3 model/gen_cases.py`: regenerates tests/cases.

build/ is the output folder and is not committed.

## Tools

The project needs the machine's installed tools: `signoff` (the sign-off
command), OpenROAD-flow-scripts with OpenROAD and Yosys (with read_slang),
Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the ASAP7
platform of OpenROAD-flow-scripts.

## Contents

| Folder | Contents |
| --- | --- |
| doc/ | specification, interface, integration notes, design review |
| rtl/ | RTL, one module per file |
| tb/ | testbench and behavioural macro models |
| model/ | bit-exact reference model and vector generator |
| tests/cases/ | generated test vectors |
| flow/ | constraints, flow settings and hooks |
| tools/ | run-time macro views and the floorplan check |
| signoff/ | sign-off configuration, locked limits and open items |
| runs/ | run table, run records and the layout picture |
