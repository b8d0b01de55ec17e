..
   ===========================================================================
   second_pass.rst : tree, hold and grid trials, then make signoff
   ===========================================================================

==========================================================
Clock-tree trials and the second full pass (R013 to R018)
==========================================================

1. Clock-tree trials
====================

R013 to R017 take the placement of R008 (RTL 1fc1a98) through the clock
tree stage only, each with one change against the one before, and end
after the repair of flow/hooks/post_cts.tcl. Slack is read at SS for setup
and over both corners for hold, on placement parasitics with typical-only
SRAM views, so every figure is an estimate. All five start from the tree of
R010 (no hand trunk, no cluster limits).

R013 adds -balance_levels to the tree builder. The tree came out the same
as R010's, to the picosecond (setup -54.5 ps and hold -129.7 ps before the
repair), and the hold repair again stopped on a scan input with 12,021
buffers:

::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 12021 hold buffers.
    worst slack min -76.22

The hold misses are scan connections between registers of different
leaves. Over the whole strip the registers' arrivals lie between 346 and
666 ps at SS, with 5,619 of the 10,977 clock pins between 540 and 560 ps
and the slowest in u_bank0 and u_bank1 at the east end. The platform bars
every cell named *xp*, which includes the hold buffers HB1xp67 to HB4xp67,
so each repair step could add only about one buffer delay.

R014 frees HB1xp67 to HB4xp67 from the clock tree stage on (the rest of
the *xp* cells stay barred). Hold repair then closed with 8,264 HB4xp67
and a worst hold slack of +3.4 ps. R015 is R014 without -balance_levels,
with the same result, so the option was dropped.

In R014 setup after the repair fell from -7.6 to -20.9 ps. The worst path
ran from u_bank1 into a falling-edge macro-input register of u_bank0
through two HB4xp67 (178 ps), which the hold repair had put on a register
output that feeds both a scan input and the setup path:

::

    u_bank1/g_command_stage.wcmd_fields_q[42]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)  65.9
    hold9497/Y (HB4xp67_ASAP7_75t_L)                                             87.5
    hold9537/Y (HB4xp67_ASAP7_75t_L)                                             90.9
    ...
    u_bank0/mem_addr_n[6]$_DFF_N_/D                                 slack    -20.9

The same run showed the scan-enable net at 536 ps of slew on the clock
gates of u_ahb (limit 320 ps). The gates are raised from ICGx1 to ICGx4
after placement, and no repair of slew ran between that and the tree.
R016 runs repair_design ahead of the repair of the tree and keeps 20 ps of
setup slack in the repair (SETUP_SLACK_MARGIN and SLEW_MARGIN of 20, set
in post_cts.tcl and global_route.tcl). R017 adds clusters of at most four
clock gates within 20 um. With the defaults the clock pin of
u_config/u_gate_response read 136 ps of slew at TT.

The table gives the figures after the repair of the tree stage.

=======  ==========================================  =========  =========  ===========  =============  ==============
Run      Change                                      Setup WNS  Setup TNS  Hold WNS     Hold buffers   Clock pins over
                                                     (ps)       (ns)       (ps)                        55 ps at TT
=======  ==========================================  =========  =========  ===========  =============  ==============
R013     -balance_levels                             -7.6       -0.017     -76.2        12,021         not measured
R014     HB1xp67 to HB4xp67 free                     -20.9      -0.329     +3.4         8,264          15
R015     R014 without -balance_levels                -20.9      -0.329     +3.4         8,264          not measured
R016     repair_design, 20 ps setup margin           -18.8      -0.192     +11.6        8,275          not measured
R017     gate clusters of 4 within 20 um             -19.1      -0.253     +16.6        7,315          8
=======  ==========================================  =========  =========  ===========  =============  ==============

The flow takes R017's settings. The eight clock pins left over 55 ps at TT
are a falling-edge register of u_bank12 placed at its SRAM's pins (83 ps),
the clock gate of u_decimator/u_gate_dco (74 ps) and six registers of
u_bank14's command stage (60 ps). Raising their drivers by two sizes moved
them by less than 2 ps, since the wire sets their slew.

2. Power grid
=============

The grid of R011 joined its M5 straps to the M8 straps by stacked vias,
whose M6 pads are as tall as the 1.6 um M8 strap. The deck allows 640 nm
(M6.W.2, 501 markers in R011), and the M7 pads broke the V7 enclosure
(V7.M7.EN.1, 87 markers). The grid now has M6 straps (0.288 um, 10.8 um
pitch) and M7 straps (0.544 um, 10.8 um pitch), each joined to the layer
below and above. The kit's deck was run on the GDS of the floorplan alone
(grid, taps and macros), for its rules from M5 up:

::

    Counter({'V7.M8.AUX.2': 147, 'V6.M7.AUX.2': 28, 'V4.M5.AUX.2': 2, 'V5.M6.AUX.2': 2})

These are markers per via cell, not per placed via. All four rules are
broken by stock blocks too, so sign-off does not judge them, and M6.W.2
and V7.M7.EN.1 are gone. The rules below M5 were not run on this GDS.

3. Second full pass (R018)
==========================

R018 is `make signoff` with `SIGNOFF_FLAGS=--record` on a clean clone of
the main line: RTL 1fc1a98 (frozen), flow of c11d13e, at 8 threads. The
make was restarted twice on the same build folder to take later commits
of the ECO stage. Neither changed an input of a finished stage, so every
stage ran once and its database is what a single run of the final commit
(f00f9ff for this pass) builds. The stages' figures are given below.

=====================================  ==================================
Stage                                  Result
=====================================  ==================================
synthesis                              66,485 logic cells, 10,915
                                       registers (tools/count_cells.py)
clock tree and repair (7.4 min)        setup -95.3 ps and hold -141.7 ps
                                       before, -24.9 and +12.3 ps after
                                       (placement estimate)
global route and repair (14.3 min)     no overflow, 702,464 um, 11.45% of
                                       the resources; setup +15.3 ps, TNS
                                       0, hold +15.7 ps
detailed route (65.5 min)              0 violations, peak about 26 GB
=====================================  ==================================

The whole sign-off run on the final database ended:

::

    SIGNOFF FAIL arequipa_agc (not signed off): 22 passed; failed: ir, drc,
    electrical; open: slack, clocks; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

drc and electrical failed only on their pending rows, which nothing fails
under any more: the deck found no rule beyond a stock block's (91,219
markers in 16 stock rules), and no pin is over the slew or capacitance
limit (worst slew 318.1 ps of 320 at SS). lock was not applicable because
the clone has no locked limits beside it, and it was run on its own on
the checkout. The misses are listed below.

============  ==================================================================
Check         Figure
============  ==================================================================
slack         setup func SS -13.2 ps on 12 of 24,398 endpoints (TNS -0.09 ns),
              u_bank9/merge_lane_q[0] to the falling-edge register
              u_bank9/mem_wdata_n[60]; hold shift -98.7 ps at SS, -86.0 ps at
              TT and -78.6 ps at FF, core_rst_n to the first synchronizer stage
              and two bank reset registers
clocks        clock-pin slew at TT 70.0 ps against 60 on 9 of 10,882 pins, the
              command stage of u_bank1
ir            VDD 3.0096% (21.1 mV) against 3%, at u_gain/u_state0 at the east
              end of the north edge; VSS 2.519%
============  ==================================================================

Hold in func passed at every corner (+2.7 ps at FF, +30.1 ps at SS), as did
port-register skew (core_clk 22.0 ps of 47.05 at SS), setup at TT and FF,
and setup and hold of the scan chains in shift. LVS, routing (0 opens, 0
shorts, no signal above M7), the grid, placement, equivalence, the
gate-level runs (22 of 22), crossings and power (119.4 mW at TT on the
workload, estimate) passed.

The project's own scripts of make signoff passed on the final database:
the floorplan and scan check (46.18% synthesized, SLVT 8.5% of 80,917
cells, every macro in its orientation and region, 188 pins on their edges,
8 chains whole), the clock check at SS, TT and FF in both modes, the scan
shift simulation (1,557 bits through each of the 8 chains) and the
four-state run. The clock check now reads sign-off's figures: a mean
core_clk insertion of 438.3 ps at SS, a port-register skew of 22.0 ps and
a worst clock-pin slew of 70.0 ps at TT, each equal to sign-off's. The
make took 61 minutes for the final stage, the sign-off run and these
scripts.

The core_rst_n misses come from the flow's own constraints: in the flow
mode the port is bounded without clock latency and its hold is false, so
the repairs never saw the shift mode's hold against the mean clock
arrival. An attempt to give the flow that hold through a reference pin on
the minimum delay also moved the maximum delay onto the reference pin,
and the bypass paths then read -282 ps against the 941 ps bound, so it was
taken back. The clock pins of u_bank1's command stage are far from their
leaf buffer. The same pattern was measured on u_bank14 in the tree
database, whose leaf buffer stood 40 to 80 um from its ten registers
beside a dummy load (clkload890). The leaf move of post_cts.tcl skips
every net with a dummy load.

4. Timing ECO on the routed database (R019)
===========================================

R019 adds the timing ECO stage (flow/eco_timing.tcl, commit f0cc95b) to
the database of R018 and runs the final stage and sign-off again. The
stage extracts the routed database with the platform's rules, and its
timer then read R018's sign-off figures exactly (setup -13.19 ps, TNS
-0.09 ns). It copied the leaf buffer of four groups of far clock pins (the
nine of u_bank1's command stage among them), repaired setup to +5.3 ps and
hold to +5.4 ps on extracted parasitics with wire-load estimates on the
changed nets, and put four HB4xp67 after the core_rst_n input buffer: 85
cells added, resized or moved in all.

The first detailed route of the stage kept the wires of unchanged nets and
routed every net again over them, and read 839,227 violations at 30% of
its first pass. With every signal wire removed and the guides kept, it
routed the block again like the route stage (20,230 violations after the
first pass, 0 at the end, 29 GB at 8 threads). The whole stage took 84
minutes. The new routing moved the parasitics of every net, so the
timer's setup after the stage read -12.13 ps (TNS -0.033 ns) rather than
the repaired +5.3 ps, and hold +4.2 ps.

The sign-off run on the database of R019 (make signoff at f0cc95b, whose
chain then held the stage) gave these changes against R018:

============  ===========================  ==================================
Check         R018                         R019
============  ===========================  ==================================
slack         setup -13.2 ps (12           setup -12.1 ps (8 endpoints, TNS
              endpoints); shift hold       -0.033 ns); shift hold passed
              -98.7 ps
clocks        70.0 ps on 9 pins            passed
electrical    passed                       slew 623.6 ps at SS on
                                           u_decimator/dco_wdata_q[57]/D and
                                           2 outputs over 23.04 fF (28.7 fF)
ir            VDD 3.0096%                  VDD 3.0096%
drc           passed                       M2.S.2 (1), M2.S.6 (287), M3.S.6
                                           (2,494), V1.M2.EN.2 (40,916) and
                                           V1.S.3 (10), beyond a stock
                                           block's, and the GDS lacks 10 M2
                                           wires
lvs           passed                       10 M2 wires of the database
                                           missing from the GDS
============  ===========================  ==================================

The two capacitance misses are repeaters that the stage's repair_design
inserted on wire-load estimates (wire18271, wire18273). The route of the
stage differs from that of the route stage in ways not yet traced: its
DRC markers cluster between x 255 and 275 um, and the stage's OpenROAD
run does not set the router's options as the flow's route stage does. R019
is worse than R018, so `make signoff` builds R018's database again, and
the stage runs only under `make flow-eco` until it keeps the wires of
unchanged nets and repairs slew on extracted parasitics.

5. Incremental ECO route (R020)
===============================

R020 runs the ECO stage again on R018's routed database (commit ec17bba),
now routing only the nets that it changes. Unchanged cells are locked
around legalization, and only the wires of new, resized or moved cells'
nets and of their neighbours' nets are removed. It also lays M5 strap pairs
every 1.08 um over the two 32x46 SRAMs of u_gain. Before the route it
repaired setup to +10.6 ps and hold to +5.4 ps on extracted parasitics, and
31 cells were added, resized or moved.

Three trials of the route came first. With the extraction in the same
session, the router read 841,201 violations at 30% of its first pass on
the wires of unchanged nets, both from the routed and from the filled
database. The same router on the routed database alone read 123 there.
With the extraction in a session of its own it read 203, and then stopped
in its third pass:

::

    [ERROR DRT-1231] Pin u_bank10/mem_wdata_n\[113\]$_DFF_N_/SE does not have access point

The run itself therefore also removed the wires of 2,339 nets of the cells
beside changed ones, routed two passes (3,052 and then 462 violations),
removed the wires of the 298 nets still in violations and routed again. That
second route held at 462 violations from its 20th pass to its 64th. The
stage's closing extraction then ran before the database was written, and
sign-off's routing check notes why the GDS came out wrong:

::

    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

============  ===========================  ==================================
Check         R018                         R020
============  ===========================  ==================================
slack         setup -13.2 ps (12           setup -14.3 ps (10 endpoints, TNS
              endpoints); shift hold       -0.059 ns); hold passed in both
              -98.7 ps                     modes (+7.4 ps)
clocks        70.0 ps on 9 pins            passed, 53.9 ps at TT
ir            VDD 3.0096%                  passed, VDD 1.6281% (11.4 mV at
                                           u_gain/u_state0), VSS 1.9859%
electrical    passed                       slew 489.8 ps at SS on
                                           u_decimator/dco_wdata_q[57]/D,
                                           wire18273/Y at 25.8 fF
routing       passed                       30,046 M2 min-area markers, 4,233
                                           M3 corner spacing and more
drc           passed                       V1.M2.EN.2 (40,984), M3.S.6
                                           (2,444), M2.S.6 (310) and two more
                                           beyond a stock block's
lvs           passed                       12 M2 wires of the database
                                           missing from the GDS
============  ===========================  ==================================

The straps, the copied clock buffers and the reset hold buffers did what
they were for. The routing, DRC and LVS misses come from the patch wires
that the closing extraction dropped. This also explains R019's DRC markers
and missing wires, since that stage extracted in the same way. The slew
miss is again a repeater that repair_design inserted on wire-load
estimates (wire18273). The stage now writes its database before that
extraction, but it stays out of `make signoff`: its route did not converge,
and the nets that it routes again move setup by up to 25 ps. The fixes
move into the route stage instead (run R021).

6. Fixes in the route stage and SLVT swaps (R021)
=================================================

R021 is `make signoff` at commit 1407a42 on a clean clone, with the
databases of R018 up to the clock tree copied into its build folder, since
no input of those stages changed. The route stage carries the three fixes
that R020 proved on the routed database:

- M5 strap pairs every 1.08 um over the two 32x46 SRAMs, laid before
  global routing (flow/hooks/global_route.tcl).
- Clock pins over 50 ps at SS after the global-route repair moved to a copy
  of their buffer at their centroid: 6 copies, u_bank1's and u_bank14's
  command stages among them (flow/hooks/post_global_route.tcl).
- Four HB4xp67 after the core_rst_n input buffer, built in the database.
  The resizer's insert_buffer stopped there with EST-0104 once the clock
  copies had changed the netlist.

Global routing ended with 0 overflow at 11.45% use, and its repair left
+4.2 ps of setup (the core_rst_n bound, which the hold buffers lengthen)
and +6.9 ps of hold. The detailed route took 59 minutes at 8 threads and
28.5 GB, with 20,501, 1,888, 1,041, 11, 1, 1 and 0 violations after its
passes. After it, the new swap stage (flow/eco_vt.tcl) read the extracted
database:

::

    eco_vt: before
    worst slack max -13.77
    worst slack min -6.79
    eco_vt: pass 0, 24 endpoints under 5.0 ps, 56 cells swapped
    eco_vt: after
    worst slack max 7.93

The 56 LVT cells on the worst paths of the 24 endpoints, scan flip-flops
at both ends included, became their SLVT twins, which share outline and
pins, so no wire moved.

The whole sign-off run gave these changes against R018:

============  ===========================  ==================================
Check         R018                         R021
============  ===========================  ==================================
slack         setup -13.2 ps (12           setup +7.9 ps at SS; hold -6.8 ps
              endpoints); shift hold       at FF in both modes on 3
              -98.7 ps                     endpoints, shift hold from
                                           core_rst_n passed
clocks        70.0 ps on 9 pins            passed, 45.0 ps at TT
ir            VDD 3.0096%                  passed, VDD 1.6281%, VSS 1.9831%
electrical    passed                       passed, worst slew 318.1 ps of 320
drc, lvs,     passed                       passed
routing
============  ===========================  ==================================

Its verdict was SIGNOFF FAIL, with 24 checks passed. clocks and ir failed
only because their pending rows of R018 matched no miss any more, and
slack stayed open on the hold row. Those two rows are removed, and the
slack row now gives the hold miss. The project's own checks on the final
database all passed: the floorplan and scan check, the clock check at SS,
TT and FF in both modes (mean core_clk insertion 438.3 ps at SS), the scan
shift of 1,557 bits through each of the 8 chains of the final netlist and
the four-state run. `make signoff` took 136 minutes from the global route
on.

The hold miss that remains is new. The copy of u_bank1's command-stage
clock buffer gives its registers a sharp edge, so at FF they launch at
233.8 ps while last_word_q[7] captures at 367.6 ps. The copies come after
the hold repair of the route stage, which therefore never saw this path.
A trial on the database of R021 that swapped the one SLVT cell of the path
(u_bank1/_1161_, INVx1) back to LVT took the miss to -2.05 ps, and no
other cell of the path has a slower twin among the flow's threshold
flavours. The next run therefore repairs hold after the copies in the
same hook.

7. Hold stage on the routed database (R022)
===========================================

Repairing hold again after the clock copies, in the same hook, stopped
with EST-0104 in a trial on R018's global-routed database: the database
edits of the hook leave the estimator's set of changed nets behind. The
miss was three endpoints and 7 ps, with at least 198 ps of setup slack on
each, so R022 mends it where the flow's closing steps belong, on the routed
database, in a stage of its own after the threshold swaps
(flow/eco_hold.tcl, `make flow-hold`, in the chain of `make signoff`).

The stage reads the extraction of the routed database that eco_vt.tcl
also reads (the swaps move no wire), takes every endpoint whose hold slack
is under 5 ps, and puts a delay cell before it, sized by the miss at about
12 ps a stage. An endpoint whose setup slack at SS is under 60 ps would be
left and reported. Every other cell is locked while the new ones are
legalized, the nets of the new cells lose their wires, the incremental
global route gives them guides (the stage stops if a net has none), and
the detailed route runs with the route stage's options. It does not
extract before writing its database, since extraction drops the router's
patch wires (R020).

R022 is `make signoff` at commit a43eb3c on a clean clone, with the
databases of R021 up to the threshold swaps copied into its build folder,
since no input of those stages changed. The stage's own lines:

::

    eco_hold: before
    worst slack max 7.93
    worst slack min -6.79
    [INFO FLW-0970] eco_hold: 4 endpoints under 5.0 ps, 4 to mend
    eco_hold: u_bank1/last_word_q[7]$_DFFE_PP_/D      hold  -6.79 ps, setup  198.17 ps, HB2xp67_ASAP7_75t_L
    eco_hold: u_bank0/last_word_q[0]$_DFFE_PP_/D      hold  -6.09 ps, setup  293.03 ps, HB2xp67_ASAP7_75t_L
    eco_hold: u_bank0/last_word_q[7]$_DFFE_PP_/D      hold  -5.61 ps, setup  299.91 ps, HB2xp67_ASAP7_75t_L
    eco_hold: u_bank3/pending_addr_q[6]$_DFFE_PP_/SI  hold   2.11 ps, setup  715.07 ps, HB2xp67_ASAP7_75t_L
    [INFO FLW-0975] eco_hold: 4 delay cells placed, 8 nets to route

The detailed route went through the whole block, as a route of a routed
database does: 343, 342, 342 and 0 violations after its four passes, 45
minutes at 8 threads and 29.6 GB at its peak, and check_antennas found
none. In a trial of the same edit on R021's database, without the route,
the HB2xp67 gave 16.7 ps at FF and took u_bank1/last_word_q[7] to +7.4 ps.

The whole sign-off run passed every check but slack, which failed only on
its pending row of R021: no item failed under it any more. That row is
removed, so signoff/pending is empty. Figures against R021:

============  ===========================  ==================================
Check         R021                         R022
============  ===========================  ==================================
hold          +29.3 ps (SS), +13.3 ps      +29.7 ps (SS), +21.6 ps (TT),
              (TT), -6.8 ps (FF) on 3      +5.3 ps (FF), in func and shift
              endpoints
setup, func   +7.9, +47.8, +70.3 ps        +8.0, +47.6, +70.4 ps
(SS, TT, FF)
setup, shift  +151.4, +197.7, +225.8 ps    +151.6, +198.1, +226.0 ps
port skew,    22.2 ps (core_clk),          21.8 ps (core_clk), 15.8 ps
func SS       15.8 ps (fab_clk)            (fab_clk)
clock-pin     45.0 ps at TT                45.0 ps at TT
slew
IR drop       VDD 1.6281%, VSS 1.9831%     VDD 1.6281%, VSS 1.9830%
electrical    worst slew 318.1 ps of 320   worst slew 318.1 ps of 320
routing       0 violations, 579,252 um     0 violations, 579,276 um
drc, lvs      passed (91,474 stock         passed (91,489 stock markers)
              markers)
cells         80,927, 6,945 SLVT (8.6%)    80,931, 6,945 SLVT (8.6%)
============  ===========================  ==================================

Its verdict was SIGNOFF FAIL, with 26 checks passed and slack failed on
the stale row alone. Its lock check had no locked copy to compare where
the clone lay, so it was not applicable there. The project's own checks
of `make signoff` all passed: the floorplan and scan check, the clock
check at SS, TT and FF in both modes (mean core_clk insertion 438.7 ps at
SS), the scan shift of 1,557 bits through each of the 8 chains and the
four-state run. `make signoff` took 112 minutes from the hold stage on.

Its figures were then written to runs/signoff.csv by its --record run.
With the pending row removed, `make signoff SIGNOFF_FLAGS=--release` at
commit 82c799c, on a clean checkout beside the locked limits with the same
build folder (no stage ran again, since no input changed), gave:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 271 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS arequipa_agc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal R022's above. Revision A is signed off.
