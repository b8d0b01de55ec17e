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

![Trial placement](runs/placement.png)

The picture is the trial placement of run R008: sixteen history banks in
facing pairs along the north edge, the decimator in the centre and the
interpolator and gain loop at the east end.

## Status

The design is not signed off. The three-tap, 24-channel RTL passes its
testbench, coverage and mutants, and its trial placement meets setup at
SS with ideal clocks (run R008, record runs/three_taps.rst). The clock
tree, routing, GDS and the whole sign-off run have not been run on it.

## Targets and results

Each figure names the commit and the run that produced it. Figures before
clock tree synthesis use ideal clocks and placement parasitics, and macro
paths rest on typical-only SRAM views, so they are estimates.

| Target | Specification | Measured | Commit, run |
| --- | --- | --- | --- |
| Throughput, round-robin workload | at least 76.8 Msps | 95.52 Msps | c26c77b, signoff bench (CI run) |
| Exact rate, in_ready never falls | 76.8 Msps | held | c26c77b, signoff bench (rate run) |
| Frame orders at 76.8 Msps, in_ready never falls | design review C5, D2 | held (buffer case, shuffled, mirrored, coupled, split-pair and same-phase frames) | c26c77b, orders run |
| Tags 24 to 31 at full rate | discarded, STATUS.CHAN_DROP set | held, outputs bit-exact | c26c77b, chandrop run |
| Cells at synthesis | about 50,000 (requirements), at most 100,000 | 66,485 logic (71,059 with buffers and ties), 10,915 registers | 1fc1a98, R008 |
| Core clock setup at SS | 0 ps or better at 941 ps | +16.2 ps (placement, estimate) | 1fc1a98, R008 |
| Hold at FF | 0 ps or better | +7.7 ps (placement, ideal clocks) | 1fc1a98, R008 |
| Starting utilization | 46% | 46.18% synthesized, 46.50% placed | 1fc1a98, R008 |
| Outline | 5:1 | 618.19 x 123.66 um core | 1fc1a98, R008 |
| SLVT share | at most 35% | 8.6% (placement) | 1fc1a98, R008 |
| Pin edges, macro pairs, keep-outs, layers, scan chains | plan, section 7 | floorplan check passed, 10,872 scan flip-flops in 8 chains | 1fc1a98, R008 |
| Mutants | at least 85%, 70% in control | passed, 4 survivors (specification, section 10.6) | c26c77b, signoff mutants (CI run) |
| Line and branch coverage | at least 90% | passed | c26c77b, signoff coverage (CI run) |
| Constraints (sdc, constrained, exceptions), both modes | limits file | passed (signoff --early, 48,955 timed endpoints) | c26c77b, CI run |
| Scan shift | 8 chains | 10,872 scan flip-flops, 1,557 bits through each chain | c26c77b, CI run |
| Port-register skew, clock tree, routing, IR drop, DRC, LVS, power, gate-level, equivalence | limits file | not run on the three-tap design | |

## Open items

- The clock tree, routing, GDS and the whole sign-off run are not done on
  the three-tap design.
- The logic cell count is 33% above the requirements' estimate of about
  50,000. The tap arrays shrank less than two product pairs are worth,
  because the three-lane windows take back most of it (specification,
  section 9.3).
- Four mutants survive, and the write buffer's depth rests on the worst
  order that the cycle model's search found, not on a proof
  (specification, section 10.6).
- CI (`make ci` on a clean clone) took 21 minutes on this machine while an
  8-thread route ran beside it, against an aim of 20.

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
  `make flow-cts`, `make flow-route`, `make flow-final`: the flow stages,
  each saving its database under build/flow and rerun only when the content
  of its inputs changes.
- `make signoff`: every stage to GDS from a clean checkout, then the whole
  `signoff run` and the project's own checks on the final database. It
  takes hours and runs outside CI.
- `bash tb/run_local.sh all`: the testbench's eleven runs on the RTL.
- `make xcheck`, `make scan-sim`: the four-state and scan shift
  simulations.
- `make picture`: the layout picture of the placed database.
- `python3 tools/count_cells.py build/flow/results/asap7/arequipa_agc/base/1_2_yosys.v`:
  logic cells and registers by unit.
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
| tools/ | run-time macro views, cell count, floorplan and clock checks |
| signoff/ | sign-off configuration, locked limits and open items |
| runs/ | run table, run records and the layout picture |
