..
   ===========================================================================
   release_1_0_2.rst : core reset of the stream handshakes, runs R029 to R032
   ===========================================================================

=====================================================================
Release 1.0.2: the stream handshakes in core reset (R029 to R032)
=====================================================================

1. The fault
============

The requirements allow no port to accept a transfer while the logic
behind it is in reset, and the specification (section 5.2) holds in_ready
and out_valid low while the core is in reset. In releases 1.0 and 1.0.1
both stayed high for four core_clk edges after core_rst_n fell. With a
round-robin stream at full rate, in_valid and out_ready held high and
core_rst_n falling between two edges, the input took a sample and the
output gave one at each of those edges, and the accepted samples were
lost.

u_reset_core passed core_rst_n through sync2, a two-stage level
synchronizer without a clear, so the assertion was synchronized as well as
the release and rst_n fell at the second edge. Every unit registers rst_n
once more (rst_n_q, third edge), and in_ready_q in u_input and out_valid
in u_interpolator were cleared synchronously from rst_n_q, at the fourth.

The testbench's port monitor did not see it. It judges in_ready and
out_valid only from the fifth edge of each reset (RESET_GRACE, 4 edges),
to let a random start state settle before the first reset, and it applies
that grace to every reset, not only the first. The monitor is unchanged,
so the window stays unwatched outside the new case of section 3.

2. The mend
===========

Commit 553fe45 keeps the units' reset as it was and adds a second path for
the two port registers:

- rtl/reset_sync.sv, a two-stage reset synchronizer whose stages are
  cleared by core_rst_n. Its output falls with core_rst_n, without a
  clock, and rises at the second edge after core_rst_n rises.
- u_reset_core drives port_rst_n from it, behind the same scan bypass as
  rst_n (core_rst_n straight through in scan_mode).
- in_ready_q and out_valid clear asynchronously from port_rst_n, and
  rst_n_q keeps them clear until the unit leaves reset, one edge after
  port_rst_n rises. Both ports still come straight from a flip-flop.

The reset release of the two registers is timed as recovery and removal
from the second synchronizer stage, and the assertion path from
core_rst_n stays under the existing bound of one core period. ASAP7's only
flip-flop with a clear, DFFASRHQNx1, has no scan version, and at 553fe45
the two registers stayed out of the chains (10,870 scan flip-flops in
place of 10,872, the same 1,557 bits through each chain), with
tools/check_floorplan.tcl allowing exactly these two plain flip-flops
besides the synchronizer stages. Section 6 puts them back in the chains.

On the placed database of the mend (flow to placement in the project's
checkout), sign-off's crossings check took the reset synchronizer under
the existing reset scheme of core_rst_n (3 crossings, 6 of 6 items), and
its structure, equivalence, early constraint and tap checks passed, as did
the scan shift simulation and the four-state run.

3. The testbench case
=====================

The core_reset run gained one case (commit f9de19f), written from the
specification. Four times, a
round-robin stream at full rate runs until an edge at which both
handshakes are offered (in_valid, in_ready, out_valid and out_ready high),
and core_rst_n falls a seeded part of a cycle after it, once in each
quarter of the cycle. The reset is held for its minimum length with
in_valid and out_ready high. The case fails if in_ready or out_valid is
high 1% of a cycle after the fall, and on any input or output transfer at
a core_clk edge while core_rst_n is low. Nothing else in the testbench
changed.

On the RTL before the mend (seed 11) it failed at all four falls::

    BENCH FAIL 107028.117 ns: core_reset: in_ready 1 and out_valid 1 after core_rst_n fell 19% of a cycle after an edge
    BENCH FAIL 107045.808 ns: core_reset: 1 input and 1 output transfers while core_rst_n was low, fall 19% of a cycle after an edge
    ...
    109411.800 ns: core_reset: 4 resets with both handshakes offered at full rate, 4 input and 4 output transfers while core_rst_n was low
    BENCH FAIL: 8 errors

With the mend it passes with no transfer, and so do the other ten runs and
the core_reset run of the patched copies of revisions B, C and D. The
patches of B, C and D apply to the new testbench unchanged. The fall
offsets lie between 5% and 95% of the cycle, about 47 ps or more from an
edge, so the case does not probe a fall inside the neighbours' setup
window (integration notes, section 4.2).

4. The hand-off shift session
=============================

flow/handoff/mode_sdc.tcl, which writes each mode's SDC of the hand-off
and reports its slack, read the kit's SEQ libraries as installed. With
scan_enable at 1 the clock gate's CLK to GCLK arc, conditioned by
(ENA) + (!ENA * SE), left the registers behind the gates without a clock,
so its shift figures timed fewer than half of the registers. It now reads
copies with the condition removed, as sign-off and tools/check_clock_tree.tcl
do, and fails if a SEQ library has no condition to remove. The integration
notes (section 1.1) tell the chip team to do the same.

5. Setup after the threshold swaps
==================================

The detailed route of A took 1 h 34 min at 12 threads (peak 28.8 GB) and
ended with 0 violations. The threshold swaps then read -45.04 ps before
and -5.13 ps after 118 swaps to SLVT (TNS -9.31 ps), with two endpoints
left under the stage's 5 ps margin and no cell left to swap on them::

    eco_vt: pass 0, 49 endpoints under 5.0 ps, 116 cells swapped
    eco_vt: pass 1, 15 endpoints under 5.0 ps, 2 cells swapped
    eco_vt: pass 2, 2 endpoints under 5.0 ps, 0 cells swapped
    eco_vt: after
    worst slack max -5.13

The stage's extraction read sign-off's setup figure within 0.1 ps in
R021, so A would have missed setup at sign-off. The two paths:

- u_gain/sto_rdata[18] to u_gain/detect_diff_q[31] (-5.13 ps), a long
  arithmetic path whose start net carries two hold buffers (hold9727 and
  u_gain/hold18206, HB4xp67, about 100 ps each at SS) that the route
  stage's hold repair put there for a short path from the same register.
  The hold slack through them was +31.6 ps.
- u_decimator/coef_wdata_n[61] to the write data pin wd_in[61] of the
  coefficient memory (-4.17 ps), a half-cycle path with 75 ps of
  uncertainty, whose falling-edge scan flip-flop of drive 1 drives an
  inverter and two BUFx12f repeaters, all SLVT already.

The run was stopped in the hold stage (started 06:41), and commit b9316fb
gave the hold stage a resizing step before its delay cells
(flow/eco_hold.tcl, specification section 9.6). Inside its incremental
route window it resizes cells on the paths of endpoints under 5 ps: hold
buffers to a smaller size first, then buffers, inverters and scan
flip-flops to a larger drive, keeping the first size that reaches the
margin, or the best gain, and only where the hold slack through the cell
stays at 5 ps or more. Resized cells are legalized with the delay cells
and their nets routed again. A dry run of the stage on R029's database,
stopped before its route, read::

    [INFO FLW-0983] eco_hold: hold9727 HB4xp67_ASAP7_75t_L to HB3xp67_ASAP7_75t_L, setup at u_gain/detect_diff_q[31]$_DFFE_PP_/D -5.13 to 18.69 ps
    [INFO FLW-0983] eco_hold: u_decimator/coef_wdata_n[61]$_DFF_N_ SDFLx1_ASAP7_75t_SL to SDFLx4_ASAP7_75t_SL, setup at u_decimator/u_coef/u_mem/wd_in[61] -4.17 to 15.05 ps
    eco_hold: u_input/wcmd_data_q[24]$_DFF_P_/SI   hold   4.94 ps, setup  786.44 ps, HB2xp67_ASAP7_75t_L
    [INFO FLW-0975] eco_hold: 1 delay cells placed, 2 cells resized, 9 nets to route

After it the stage's own timer read +5.4 ps as the worst setup path (the
report_worst_slack command printed -534.71 ps in the same session, with
no path behind it in find_timing_paths or report_checks, and the same
happened after a trial threshold swap of the hold buffers without any
placement change; sign-off's figure is the one that counts).

The stage's incremental route then stopped three times on a pin without an
access point, each time on the SE pin of a flip-flop that the stage had
not changed, in a new session each time with the nets of the pins listed
before routed again:

=======  ===============  ============================================  ==========================
Attempt  Ended (UTC)      Stopped on                                    Router state at the stop
=======  ===============  ============================================  ==========================
1        about 07:45      u_bank10/merge_data_q[3] SE                   first pass, 40%
2        08:04 (log)      u_input/g_entry[6].bank_q[0] SE               first pass
3        09:04            u_bank9/pending_addr_q[4] SE                  third pass, 40%, 364
                                                                        violations
=======  ===============  ============================================  ==========================

The make target gives up after three attempts, so R029 ended at 09:04
without A's hold stage, final database or sign-off run. The nine nets
that the stage routed again held the two resized cells' nets: the
SDFLx4's clock leaf (13 pins) and scan enable net (33 pins) among them.
In R025, R026 and R028 the same stage routed only the nets of four delay
cells and ended clean after four passes. The three stopped pins lie on
other scan enable nets (14 to 37 pins), which the stage did not route;
each retry routed the listed cell's nets again, its scan enable net
among them, and stopped on another pin. Commit 6a442ba keeps flip-flops
and cells on nets of more than 16 pins out of the resizing step, so that
the stage routes only small nets again. That did not remove the stops:
R030's hold stage resized nothing and routed only the four nets of two
delay cells, and its first attempt stopped the same way (section 7).
The larger rerouted nets were therefore not their cause alone.

6. in_ready and out_valid in the scan chains
============================================

With the two handshake registers outside the chains, their state could
not be set or read by scan, and the block was not full scan. Commit
6a442ba puts each behind a scan multiplexer in scan_swap.tcl: an AO22
whose A1 and A2 take scan_enable and the chain, and whose B1 and B2 take
the inverse of scan_enable (one INVx1 for both) and the functional input.
The DFFASRHQNx1 keeps its clear from port_rst_n, and in_ready and
out_valid still come straight from its QN through the port buffer. The
stitch hook connects the chain to the multiplexer's A2 and takes the next
link from the flip-flop's QN, as for an SDFH.

The first form (commit 6a442ba) shared one inverter between the two
multiplexers and made them dont_touch, so that no repair would swap their
pins. R030's first start, on a clean clone at that commit, stopped at
15:36 UTC in timing-driven global placement::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_input/in_ready$_DFF_PN0__scan_mux/B1' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net scan_enable_n

A dont_touch pin also stops hold repair from buffering the chain into the
multiplexer. Commit 9c7ac75 leaves the multiplexers free, each with an
inverter of its own, and since repair may swap A1 with A2 or B1 with B2
(pin swapping keeps the function), flow/scan_mux.tcl finds the chain and
functional inputs by their nets: scan_enable reaches the enable input
through buffers only and the inverse input through one inverter. The
floorplan check, the scan shift trace and the revision edit use it, and
the edit keeps the endpoint name <flip-flop>/D for the multiplexer's
functional input. On R029's synthesized database with the new hooks and
with A1 and A2 of one multiplexer and B1 and B2 of the other swapped by
hand, the roles were found (chain on A1 and functional on B1 where
swapped), every one of the 13,679 endpoints of the edit kept its net, and
the shift simulation passed with 10,905 registers on the chains.

The floorplan check and the scan shift simulation now hold every register
except the synchronizer stages to a chain: the simulation counts every
flip-flop and latch, whatever its cell, and the floorplan check fails on
any plain flip-flop that is not a synchronizer stage or a DFFASRHQN
behind its multiplexer. Both fail on R029's placed database, from before
this change::

    registers other than the 12 synchronizer stages 10872, on traced chains 10870
    trace: 0 chains not traced, 2 registers off the chains
    SCAN FAIL: chain trace

    FAIL u_input/in_ready$_DFF_PN0_ is a DFFASRHQNx1_ASAP7_75t_L, not a scan cell
    FAIL u_interpolator/out_valid$_DFFE_PN0P_ is a DFFASRHQNx1_ASAP7_75t_L, not a scan cell

On R029's synthesized database with the new swap and stitch hooks run in
a session of their own (no placement, so the chains are not ordered by
location), the simulation passed::

    registers other than the 12 synchronizer stages 10905, on traced chains 10905
    SCAN PASS: 1562 bits through each of 8 chains

7. Run R030
===========

R030 is the release command on a clean clone next to the project's
checkout, with its build folder under /var/cache, in two phases as in
R029: `make flow-final NUM_CORES=12` at the flow's commit, then, in the
same build folder, `make signoff NUM_CORES=12 SIGNOFF_CORES=10
SIGNOFF_FLAGS=--release` at a later commit that changes no input of A's
stages. The first start at 6a442ba stopped in global placement
(section 6). The second start, at 9c7ac75 from 16:03 UTC, ran alone on
the machine but for the project's CI (`.ci/run`, at the lowest priority,
16:51 to 17:22) beside its detailed route:

========================  ===============  ==========================================
Stage                     UTC              Result
========================  ===============  ==========================================
synthesis                 16:03 to 16:06   71,032 cells (66,425 logic), 10,917
                                           registers
floorplan, placement      16:06 to 16:19   scan_swap: 10,903 flip-flops swapped, 2
                                           flip-flops with a clear behind a scan
                                           multiplexer; 8 chains of 86 and 1,540
                                           to 1,541 cells
clock tree                16:19 to 16:30   setup -14.8 ps, hold -12.6 ps after its
                                           repair (placement parasitics)
global route              16:30 to 16:46   no overflow; after its repair
                                           -14.6 ps on core_clk (u_gain slice
                                           registers), hold +3.1 ps
detailed route            16:46 to 18:17   0 violations after 4 passes (20,916,
                                           1,831, then 18 and 0), 575,428 um,
                                           1 h 31 min, 28.6 GB peak
threshold swaps           18:19 to 18:21   -13.67 ps before, 13 cells to SLVT,
                                           +5.06 ps after (hold +4.31 ps at FF)
hold stage, attempt 1     18:21 to 19:27   2 delay cells, 0 cells resized, 4 nets;
                                           passes of 373 and 373 violations, then
                                           DRT-1231 on u_interpolator/
                                           ico_rdata[52] SI at the third pass
hold stage, attempt 2     19:28 to 20:53   the listed cell's nets routed again;
                                           passes of 395 and 376 violations, then
                                           DRT-1231 on u_bank4/merge_data_q[21] SE
                                           and u_bank12/g_read_stage.
                                           rbus_data_q[121] D at the third pass
hold stage, attempt 3     from 20:53       running when this record was written
========================  ===============  ==========================================

The figures of the clock tree, global route and threshold swap rows are
the flow's own, with placement, global-route or its own extraction's
parasitics; sign-off had not judged A when this record was written.

The own checks ran on R030's placed database in the project's checkout:
the floorplan check passed with "10872 scan cells (2 of them flip-flops
with a clear behind a scan multiplexer), 12 synchronizer stages kept
plain", the scan shift simulation passed with 10,872 registers on the
traced chains and 1,557 bits through each, and `signoff run --only
crossings,structure` on that database passed (6 of 6 crossing items with
core_rst_n under the reset scheme, structure 7 of 7).

On a clean clone at 53ba87f, `.ci/run` with only PATH set and an empty
HOME passed in 1,850 s beside R030's detailed route. Its first try at
4baf5be stopped at once: with PATH alone, python3 is the distribution's
interpreter, which refuses pip (externally managed), and commit 53ba87f
installs the distribution's pytest package there instead.

Every stop of the hold stage's route in R029 and R030 came at the start
of the router's third pass (its 2nd optimization iteration), on pins of
cells that the stage had not changed: SE pins in R029, and SI, SE and D
pins in R030. In R025, R026 and R028 the same stage ended clean in its
fourth pass. Section 8 gives the cause, found in R031: the clock tree's
double-spacing rule on the routed clock nets.

R030's third attempt did not finish: the session that ran it ended, and
R031 replaced it. Not run in R030: A's final stage, its sign-off run, its
own checks on the final database, its hand-off views, and all of B and C.

8. Run R031
===========

R031 is the release command on a new clean clone, with its build folder
under /var/cache and 12 threads for the flow, in phases at the commits
named below, each going on from the saved stages of the one before.

========================  ===============  ==========================================
Stage                     UTC, commit      Result
========================  ===============  ==========================================
synthesis to threshold    01:17 to 02:28,  as R030 (the flow's inputs equal
swaps (make flow-vt)      0a6d259          9c7ac75's): 71,032 cells (66,425 logic),
                                           10,917 registers; global route 0
                                           overflow; detailed route 01:45 to 02:26,
                                           0 violations after passes of 20,916,
                                           1,831, ..., 18 and 0, 575,428 um
threshold swaps (again)   02:28 to 02:30,  13 cells to SLVT, none kept at LVT for
                          0704f02          hold
hold stage, attempt 1     02:30 to 03:11,  2 endpoints under 5 ps at FF
                          0704f02          (u_input/g_entry[6].data_q[1] SI +4.31 ps,
                                           u_input/wcmd_data_q[30] SI +4.87 ps),
                                           2 HB2 delay cells, 4 nets; passes of 373
                                           and 373 violations, then DRT-1231 on
                                           u_interpolator/ico_rdata[52] SI; the
                                           second attempt was stopped
hold stage                03:12 to 03:23,  clock tree's rule taken off 184 routed
                          8564c05          clock nets; first pass 0 violations
final stage               03:23 to 03:28   stage figures: setup +5.08 ps, hold
                                           +5.09 ps
A's sign-off, --release   03:29 to 03:59   SIGNOFF FAIL on the record check alone
                                           (excepted_endpoints 364 against 360
                                           recorded); every own check passed
A's sign-off, --release   04:12 to 05:01,  SIGNOFF PASS, 29 checks passed; every own
(again)                   2cbc5cf          check passed
B (edit on A's final      after A's final  182 cells added and 63 removed, 182 of
database)                                  the 250 that the requirements allow; its
                                           route ended clean after passes of 537,
                                           66, 43, 6 and 0 violations
B's sign-off, --release   4f7fcae          SIGNOFF PASS, 30 checks passed; every own
                                           check passed
C (edit on B's final      from about       edit made; its route was in its first
database)                 05:30            attempt (passes of 1,296, 221 and 150
                                           violations) when the session ended
========================  ===============  ==========================================

The hold stage's stops of R029 and R030 had one cause. In R031's first
attempt the router read 373 Metal Spacing markers before its first pass
(48 on M1, 325 on M2), every one on a clock net: 362 on nets named clk and
11 on net9549 to net9559. The clock tree gives its nets a non-default rule
of double spacing at the default width (CTS_NDR), and 184 routed clock
nets carried it. The full detailed route had ended with 0 violations on
the same wires; the incremental route read them as breaking the rule, and
its second optimization pass ripped up the cells around those markers and
then found no access point on one of their pins (DRT-1231). Commit 8564c05 takes the
rule off the routed clock nets before the hold stage's route and before
the revision edits' routes (flow/eco/edit.tcl, drop_clock_rules; the stage
logs FLW-0936 and FLW-0937 with the count of nets), so that the router
judges their wires by the default rule, which they meet. The hold stage
then routed its two delay cells with 0 violations in its first pass
(FLW-0982), and B's route took no rule off, since A's final database had
none left. Commits 41b18cb, ce38997, 7729728 and 0704f02, made while
R031's route ran, change the stages after it: the threshold swaps keep a
cell at LVT where SLVT would bring a hold path under 5 ps, read their
candidate cells off the paths before any swap, and the hold stage reads
every hold path off before any slack query (an abort in the timer's
Path::prevArc was seen otherwise), gives cells back to LVT before it
places delay cells, routes again only the failing pin's net when it
retries, and skips the route when nothing is left to place.

A's first sign-off run failed only the record check: the exceptions now
cover 364 endpoints, against 360 recorded in runs/signoff.csv from
release 1.0. The tool's own lines of that run were not kept, since the
machine that held the build folder was replaced before they were copied
out. The record was renewed with `signoff run --record --only
exceptions` on the same final database (commits 2cbc5cf for A and
4f7fcae for B), and nothing else in runs/signoff.csv changed. Section 9
names the four further endpoints and the exception that covers each.

R031's figures of A, from its sign-off run at 2cbc5cf (the specification
quotes three of them: insertion delay, section 7.2; hold on the scan
path, section 9.7; mutants, section 10.1): setup at SS +5.08 ps (u_bank13
SRAM read data into u_bank13 mem_wdata_n[1], through the typical-only
SRAM view, an estimate), TT +29.9 ps, FF +47.8 ps; hold at SS +26.8 ps,
TT +12.9 ps, FF +5.09 ps (u_input g_entry[8].data_q[24] to
g_entry[6].data_q[24] SI); shift setup at SS +27.5 ps (scan_in[6] into
u_bank15 mem_ce_n, a falling-edge first cell); port-register skew at SS
13.8 ps on core_clk and 32.2 ps on fab_clk; clock-pin slew at TT 51.9 ps;
mean core_clk insertion delay at SS 460.7 ps (404.2 to 554.6 ps over
10,794 registers); worst data slew 316.7 ps at SS on u_bank15 mem_ce_n SI;
static IR drop VDD 1.63% and VSS 1.08%, and power 119.2 mW at TT (93.1 mW
of it the SRAMs), both estimates; 80,993 cells, 11,204 um2, 10.8% SLVT;
die 78,053 um2; 48,963 timed endpoints, 16 exceptions over 364 endpoints;
mutants 93.3% and 95.0%. B's differ in shift setup (+27.6 ps), cells
(81,112, 11,216 um2), wire (576,862 um) and mutants (96.7% and 95.0%).

Only these figures of R031 remain, taken down while it ran. The machine that held R031's build
folder was replaced before C's route ended, and the reports, logs and
views went with it: C was not judged, A's and B's hand-off views and
their logs cannot be read again, and no revision of release 1.0.2 is
signed off by R031. Section 9 is the run that rebuilds all three.

9. Run R032
===========

R032 is `make signoff NUM_CORES=12 SIGNOFF_CORES=10 SIGNOFF_FLAGS=--release`
on a new clean clone at commit 917d219, in one start from 21:06 UTC, with
its build folder under /var/cache.

The four further excepted endpoints
-----------------------------------

Sign-off counts an excepted endpoint once for each exception that covers
it, in each mode. On R032's placed database (`signoff run --early`, whose
exceptions check passed with excepted_endpoints=364), the func mode's
exceptions covered 202 endpoints and the shift mode's 162. The two
exceptions on core_rst_n, which the shift mode does not have, are the
bound of one core period (`set_max_delay -ignore_clock_latency -from
[get_ports core_rst_n]`) and the hold cut (`set_false_path -hold -from
[get_ports core_rst_n]`), both in the constraints' section on the
asynchronous reset, with the reason written above them. Each covers four
pins in the func mode, listed by a copy of that run's own audit script
changed to print the pins that it counts:

- u_reset_core/u_sync_rst/stage1_q D, the first stage of the level
  synchronizer of the units' reset (DFFHQNx1, setup check);
- u_reset_core/_51_ A, the AND gate of the scan bypass, whose other input
  is scan_mode, held at 0 in the func mode, so that the timer ends the
  path at its input (internal path endpoint);
- u_reset_core/u_sync_port/stage1_q RESETN and u_reset_core/u_sync_port/q
  RESETN, the clear pins of the two stages of the port reset synchronizer
  (rtl/reset_sync.sv, DFFASRHQNx1, recovery and removal checks).

The last two are the mend's: the port reset synchronizer did not exist in
release 1.0, whose record of 360 predates it. Counted under both
exceptions, they are the four further endpoints. Their paths from the
port are asynchronous by design, since the two stages are the
synchronizer that takes a release of core_rst_n close to an edge, and the
bound of one core period keeps them timed against the recovery check all
the same (+932.1 ps at SS on the placed database, ideal clocks).

Stages and verdicts
-------------------

========================  ===============  ==========================================
Stage                     UTC              Result
========================  ===============  ==========================================
A, synthesis to final     21:06 to 22:25   equal to R031: detailed route 0
                                           violations (passes 20,916, 1,831, ...,
                                           18, 0; 575,428 um, 35 min); 13 cells to
                                           SLVT; hold stage: rule off 184 clock
                                           nets, 2 delay cells, 0 violations
A's sign-off, --release   22:25 to 23:02   SIGNOFF PASS, 29 checks; every own check
                                           passed; setup +5.08 ps (SS), hold
                                           +5.09 ps (FF), 364 excepted endpoints
B, edit to final          to about 23:20   182 cells added, 63 removed
B's sign-off, --release   to 23:55         SIGNOFF PASS, 30 checks; every own check
                                           passed; setup +5.08 ps, hold +5.09 ps
C, edit to final          23:29 to 00:13   141 cells added, 55 removed, 11 delay
                                           cells before the 5 record flip-flops;
                                           route 0 violations; threshold swaps
                                           left -72 ps (52 cells to SLVT)
C's sign-off, --release   to 00:55         SIGNOFF FAIL: slack and record (setup
                                           -72.1 ps at SS); every other check and
                                           every own check passed
A's, B's and C's views    beside the       written by make signoff (C's from the
                          judges           failed database)
========================  ===============  ==========================================

C's excepted endpoints were recorded as 364 before its sign-off run, with
`signoff run signoff/arequipa_agc_c.toml -D stage=5_eco_edit --record
--only exceptions` on its edited database (runs/signoff.csv).

C's setup miss. Sign-off's worst path at SS runs from
u_config/cfg_ceiling[6] to u_gain/overload_chan[2] D (-72.1 ps, 5 of
24,411 endpoints, the five record flip-flops overload_chan[0] to [4]).
Its last 152 ps are two delay cells (HB4xp67 89.5 ps and HB3xp67 62.7 ps)
that the edit put at each record flip-flop's D pin for a hold miss of
-23 to -30 ps at FF (placement estimates, margin 20 ps), so they sit on
the long path too. The threshold swaps of flow/eco_vt.tcl keep delay
cells at their masters and ended with 11 endpoints under 5 ps. Swapping
the delay cells to SLVT alone gained 32 ps in a trial session. The commit that adds
this section gives C's routed database the base flow's hold stage,
whose setup step sizes a delay cell on a failing path down where hold
keeps 5 ps and routes only its nets again, and then the new stage
flow/eco/eco_vt_delay.tcl, which takes delay cells on paths still under
5 ps of setup to SLVT where hold allows, on a new extraction. In R032
the hold stage was run on C's database with the same command as the
rule, from 01:00: it resized 8 cells (HB4 to HB1, HB3 to HB2), left
overload_chan[2] at -3.61 ps and overload_chan[4] at -0.89 ps by its own
extraction, and routed 14 nets with 0 violations (13 min, ended 02:40).
The extraction and eco_vt_delay then ran in the same order as the rule
(to 03:00). The swap stage took hold18371 to SLVT earlier in its pass and
one delay cell more, kept 7 delay cells at LVT because SLVT would take
their hold under 5 ps (3.5 to 4.2 ps), and failed with two endpoints
under 0 ps by its own extraction::

    eco_vt_delay: setup -1.37 ps at u_gain/overload_chan[2]$_SDFFE_PN1P_/D
    eco_vt_delay: setup -0.17 ps at u_gain/overload_chan[4]$_SDFFE_PN1P_/D
    [ERROR FLW-0962] eco_vt_delay: 2 setup and 0 hold endpoints under 0 ps

So C's final stage, sign-off run and views from a mended database were
not run. The delay on these endpoints is bound by hold at FF on one side
and setup at SS on the other; placing it on the short path's own branch,
away from the long path, is the next step and was not tried.

Not reached in R032: a passing sign-off run of C, and C's views from a
passing database. Release 1.0.2 is not signed off.
