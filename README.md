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

![First routed layout](runs/first_pass.png)

The picture is the first routed layout (run R011): sixteen history banks
in facing pairs along the north edge, the decimator in the centre and the
interpolator and gain loop at the east end.

## Status

The design is not signed off. The three-tap, 24-channel RTL passes its
testbench, coverage and mutants, and its trial placement meets setup at
SS with ideal clocks (run R008). The first full pass (run R011, record
runs/first_pass.rst) routed the block to GDS with no router violation,
skipping the repair after global routing. Its sign-off checks, run in
groups, pass everything but slack, clocks, electrical and drc, which
signoff/pending lists with their figures. The RTL is not frozen.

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
| Core clock setup at SS | 0 ps or better at 941 ps | -102.5 ps on 643 endpoints, TNS -15.98 ns (routed, sign-off) | 1fc1a98, R011 |
| Hold at FF and SS, both modes | 0 ps or better | -86.3 ps at FF on 309 endpoints (routed, sign-off) | 1fc1a98, R011 |
| Port-register skew | 47 ps from the mean | 62.9 ps at SS (routed, sign-off) | 1fc1a98, R011 |
| Clock-pin slew at typical | at most 60 ps | 174.5 ps on 38 pins (routed, sign-off) | 1fc1a98, R011 |
| Slew, capacitance, fanout | Liberty and SDC limits | 67 pins over the slew limit at SS (routed, sign-off) | 1fc1a98, R011 |
| Static IR drop per rail | at most 3% | 2.54% at most (routed, sign-off, estimate) | 1fc1a98, R011 |
| Power on the workload | not limited | 118.1 mW, 93.1 mW in macros (estimate) | 1fc1a98, R011 |
| Routing, overflow | no open, no short, no overflow | passed, 0 overflow, 0 router violations | 1fc1a98, R011 |
| DRC | no class beyond a stock block's | 501 of M6.W.2 and 87 of V7.M7.EN.1 (power grid via stacks) | 1fc1a98, R011 |
| LVS, equivalence, netlist against RTL, crossings, structure | proved or clean | passed | 1fc1a98, R011 |
| Gate-level simulation | every run, four starts | passed (22 of 22) | 1fc1a98, R011 |
| Starting utilization | 46% | 46.18% synthesized, 46.50% placed, 48.3% routed | 1fc1a98, R008 and R011 |
| Outline | 5:1 | core 618.19 x 123.66 um (76,446 um2), die 620.35 x 125.82 um (78,053 um2) | 1fc1a98, R008 |
| SLVT share | at most 35% | 7.3% (routed) | 1fc1a98, R011 |
| Pin edges, macro pairs, keep-outs, layers, scan chains | plan, section 7 | floorplan check passed on the routed database, scan shift passed on 8 chains | 1fc1a98, R011 |
| Mutants | at least 85%, 70% in control | passed, 4 survivors (specification, section 10.6) | c26c77b, signoff mutants (CI run) |
| Line and branch coverage | at least 90% | passed | c26c77b, signoff coverage (CI run) |
| Constraints (sdc, constrained, exceptions), both modes | limits file | passed (signoff --early, 48,955 timed endpoints) | c26c77b, CI run |
| Scan shift | 8 chains | 10,872 scan flip-flops, 1,557 bits through each chain | c26c77b, CI run |

## Open items

- Slack, clock skew and slew, electrical slew and DRC fail on the first
  routed database (signoff/pending). The clock tree is the main cause
  (runs/clock_tree.rst and runs/first_pass.rst).
- No whole `signoff run` and no `make signoff` from a clean checkout have
  run yet. The first pass ran its stages by hand and its checks in groups.
- The own clock check (tools/check_clock_tree.tcl) disagrees with the
  sign-off clocks check on the routed database, so its figures are not
  used.
- The logic cell count is 33% above the requirements' estimate of about
  50,000. The tap arrays shrank less than two product pairs are worth,
  because the three-lane windows take back most of it (specification,
  section 9.3).
- Four mutants survive, and the write buffer's depth rests on the worst
  order that the cycle model's search found, not on a proof
  (specification, section 10.6).
- CI (`make ci` on a clean clone) took 19.5 minutes at commit 0c33d96 and
  21 minutes at c26c77b on this machine, each with an 8-thread route
  running beside it, against an aim of 20.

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
- `make eco-tree REV=B` (or `REV=C`): build/eco/B (or C), a copy of the
  tracked tree with the patches of that revision applied. `make eco-lint`,
  `make eco-synth` and `make eco-cells` with the same REV lint, synthesize
  and count the copy.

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
| eco/ | RTL, document and test patches of revisions B and C |
| tools/ | run-time macro views, cell count, floorplan and clock checks |
| signoff/ | sign-off configuration, locked limits and open items |
| runs/ | run table, run records and the layout picture |
