..
   ===========================================================================
   clock_tree_route.rst : clock tree, routing and sign-off on the trial netlist
   ===========================================================================

=====================================================
Clock tree and routing on the four-tap trial (R012)
=====================================================

These runs are on the four-tap trial netlist of commit f2957d2 (the R005
placement, 72,987 cells, core 623.81 x 124.74 um). The block is being built
at three taps, so every figure here tests the flow after placement and is
no result of the design. All clock figures below rest on typical-only SRAM
views where SRAMs are involved.

1. Clock tree
=============

The tree follows the plan's clock structure. clock_tree.tcl drives core_clk
from the west pin through five BUFx12f buffers along the south band (y 15.66
um) to the middle of the strip (x 312.98 um). The tree builder starts the
spine at the last trunk buffer and balances every branch below it, gated
ones included. The SRAM clock pins are taken off before the tree is built,
and post_cts.tcl hangs each on a copy of the leaf buffer that clocks the
registers driving its inputs. Clock wires are estimated on M5.

The first tree put 87 delay buffers into the branches and spread the
registers' arrival over 164 ps. The log showed why:

::

    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and
                     with maximum cluster diameter of 168.0 um.
    [INFO CTS-0037] Total number of delay buffers: 87

The tree builder treats the 72 clock gates as macro sinks, and gates up to
168 um apart shared one buffer. The ICGx1 gates could not drive the wire to
the middle of their registers either (182 ps at the input of
clkbuf_0_u_decimator/product_gclk). Gate clusters were limited to 30 um and
the gates raised to ICGx4. The table gives the trees tried, measured by
check_clock_tree.tcl on placement parasitics.

=============================================  ===========  ==============  ============  ==================
Tree                                           SS arrival   Delay buffers   Clock-pin     Worst tree pin
                                               (ps)                         slew TT (ps)  slew TT (ps)
=============================================  ===========  ==============  ============  ==================
first (sink clusters 20 and 40 um)             564 to 728   87              80 (SS 92)    182 (SS)
ICGx4, gate clusters of 30 um                  488 to 625   41              80            130
sink clusters of 12 and 20 um                  488 to 663   41              83 (SS)       156 (SS)
as above, leaf buffers moved to registers      488 to 663   41              74            155
buffers every 50 um (-distance_between_buf.)   494 to 669   46              118           155
every tree buffer moved to its loads           492 to 683   41              107           213
=============================================  ===========  ==============  ============  ==================

The fourth row was kept. Spacing the buffers every 50 um and moving every
tree buffer were both worse. The second gathered the long-wire repeaters of
fab_clk at their last load and left a 520 ps slew at wire10343/A, so it was
taken back.

Port-register skew met the 47 ps window at every corner on every tree (-26
ps at SS on the kept one). The clock-pin slew did not meet sign-off's 60 ps
at typical. The worst tree pins are the inputs of leaf buffers that a
long-wire repeater (wire10335, wire10336, BUFx16f) drives from 150 um away,
at the west end of the strip. The SDC sets no clock-path slew limit, so the
own check only reports these slews.

2. Constraints after the tree
=============================

The first repair after the tree found 10,716 endpoints failing, nearly all
of them scan-enable pins:

::

    0* | ... | -475.855 | -11141.7 | -3727385.5 | 11403 | u_gain/detect_next_q\[29\]$_DFFE_PP_/SE

scan_enable, scan_mode, core_rst_n and the scan ports outside shift carry
set_max_delay -ignore_clock_latency, but their input delays had the mean
arrival's reference pin, which added the whole insertion delay (about 540
ps at SS) to the bound. Commit 220c270 counts their delays from the clock at
the port. Repair then began from 365 endpoints at -122 ps, mostly clock-gate
enables, whose gates are clocked earlier than the registers that drive them.

3. Repair and routing
=====================

The table gives the flow's own figures at each stage, with SS for setup and
FF for hold.

===============================  ==========  ==========  ==========  ==============
Stage                            Setup WNS   Setup TNS   Hold WNS    Hold buffers
                                 (ps)        (ns)        (ps)
===============================  ==========  ==========  ==========  ==============
tree, after setup repair         -12.5       -0.023      -           -
tree, after hold repair          -           -           -64.3       12,394
global route, setup repair       -14.8       -0.032      -           -
global route, after hold repair  -118.8      -0.620      +14.3       819
===============================  ==========  ==========  ==========  ==============

The last row is route_report.tcl's. Hold repair at global route moved the
worst setup path to u_decimator/coef_addr_n[3], whose OAI21x1 input sits on
a 70.7 fF net (284.7 ps of delay), so it was not repaired again.

The hold margin is 20 ps. Most hold endpoints were scan-in pins between
registers of different leaves, and the worst was a gated register of
u_bank0 clocked 118 ps before its neighbour on the ungated branch, through
the repeater named above. Global routing had no overflow on any layer
(11.9% of the resources used, 771,676 um of wire). Antenna repair found no
violation after global routing.

Detailed routing at 8 threads was killed by the kernel at 28 GB, 27 minutes
in, while another detailed route ran on the same 47 GB machine:

::

    Completing 90% with 10636 violations.
    Command terminated by signal 9
    Peak memory: 28119016KB.

The global route database (5_1_grt.odb) was kept. A second detailed route
at 4 threads reached 16 GB within ten minutes, so the thread count does not
set the memory, and it was stopped to leave the other run its memory. A
third at 8 threads was killed at 20 GB by another job's demand. The fourth,
started with 41 GB free, finished clean in 64 minutes at a peak of 30 GB:

::

    [INFO DRT-0199]   Number of violations = 22001.
    [INFO DRT-0199]   Number of violations = 2152.
    [INFO DRT-0199]   Number of violations = 992.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The table gives the time of each stage at 8 threads.

==================================  ==========
Stage                               Time (min)
==================================  ==========
clock tree and repair (4_1_cts)     7.3
global route and repair (5_1_grt)   36.5
detailed route (5_2_route)          64.0
fill, final report, GDS             6.6
sign-off run, every check           21.5
==================================  ==========

4. Sign-off
===========

signoff run on the final database (every check, func and shift, SS, TT
and FF with extracted parasitics) ended:

::

    SIGNOFF FAIL arequipa_agc (not signed off): 22 passed; failed: lock, ir,
    drc, slack, clocks, electrical, record

The table lists each failing class with its figure.

============  =============================================================
Check         Figure
============  =============================================================
slack         setup func SS -42.1 ps (33 endpoints, -0.362 ns), worst
              u_decimator/coef_addr_n[3] behind the 70.7 fF net above;
              hold func FF -0.8 ps (1 endpoint); shift setup SS -164.4 ps
              (scan_in[7] to u_interpolator/coef_we_n SI, 2 endpoints);
              shift hold SS -55.0 ps (core_rst_n to the reset synchronizer)
clocks        clock-pin slew at TT 93.3 ps against 60 (49 of 10,810 pins);
              port-register skew passed (core_clk 36.1 ps of 47.05 at SS)
electrical    21 pins over the 320 ps slew limit at SS, worst
              u_decimator/_15263_/A2 (459.7 ps) and u_ahb/req_wdata[20]/D
              (393.9 ps)
ir            VDD 3.86% (27.0 mV) at u_gain/u_state0, VSS 1.69% (11.8 mV)
drc           M6.W.2 520 and V7.M7.EN.1 110 markers in 164 of 819 windows
lock          the project's limits file differs from the locked one
record        runs/signoff.csv has no row (no --record run was made)
============  =============================================================

LVS, routing (0 violations, 0 opens, 0 shorts, no net above M7), grid,
placement, macros, power (118.0 mW, 93.1 mW of it in the macros) and the
logic and function checks passed. The IR figures are fed over the 31 M9
pin shapes of each rail, which is the block's feed in the plan. The u_ahb
and u_config cells were placed near x 480 to 540 um, while their pins and
the plan's west region lie at the west end, which gives the long AHB-Lite
nets behind the slew misses.

5. Own checks on the final database
===================================

check_floorplan.tcl passed (synthesized 46.00% of the core, 5.001:1, SLVT
8.5% of 89,608 cells, every macro in its orientation and region, 7
back-to-back gaps empty, 188 pins on their edges, 8 chains whole). It first
reported seven chains open, since its walk stopped after eight buffers and
hold repair had put more on the scan paths, and the bound was raised.
check_clock_tree.tcl passed at every corner and mode. Its figures for
core_clk in func mode are given below.

=======  ==============================  ======================  ===============
Corner   Insertion delay (ps)            Port-register skew      Clock-pin slew
         min, mean, max                  (ps, allowed 47.0)      worst (ps)
=======  ==============================  ======================  ===============
SS       413.4, 484.9, 574.9             -36.1                   103.7
TT       323.8, 376.0, 454.1             -29.4                   94.8
FF       272.7, 314.8, 386.4             -26.8                   92.1
=======  ==============================  ======================  ===============

The worst clock-pin slew is at u_interpolator/u_history/u_mem/clk, whose
buffer stands beside the leaf buffer rather than at the SRAM's pin. In
shift mode 5,408 registers behind clock gates have no arrival in OpenSTA
and were left out. The scan shift simulation passed on the final netlist
(SCAN PASS: 1547 bits through each of 8 chains, 6.4 minutes). The
four-state simulation of make signoff was not run on this database.

6. Not run and next steps
=========================

make signoff was not run from a clean checkout, and the flow stages were
run through ORFS directly on the R005 placement. The next steps are the M6
and M7 straps in pdn.tcl (DRC), a trace of the VDD drop at the state macros,
a placement region for u_ahb and u_config in the west region, the SRAM
clock buffers at their pins, and a tree whose repeaters at the strip ends
stay near their leaves.

7. Own checks on a damaged database
===================================

A copy of the clock tree database was damaged on purpose (u_bank3 turned
to MX, in_valid moved to the south edge, one SI pin of u_decimator
disconnected, every second LVT logic cell made SLVT, a cell of u_bank1 put
between u_bank1 and u_bank2, and u_input/head_data_q[9] clocked through
eight more buffers), with a settings copy at 40% utilization and
MAX_ROUTING_LAYER M8 and an SDC copy with set_max_transition -clock_path
40. Every check failed where it should:

::

    FAIL synthesized 46.00% against 40% +/- 0.5 (placed now 47.94%)
    FAIL SLVT 39597 of 86959 cells, 45.5% (at most 35%)
    FAIL u_bank3/u_sram/u_mem         MX  west_banks top 84.012 um below the core edge (want R0 in west_banks, flush north)
    FAIL 6 back-to-back gaps, 1 cells inside
    FAIL 188 signal pins, 1 off their edge
    FAIL chain 1: 751 flip-flops, does not end at scan_out[1] (1 problems)
    FAIL 8 chains hold 9870 of 10800 scan flip-flops
    FAIL MAX_ROUTING_LAYER is 'M8', above M7
    FAIL core_clk  port-register skew +123.7 ps (u_input/head_data_q\[9\]$_DFF_P_) over 161 registers, allowed 47.0
    FAIL core_clk  14203 tree pins, worst 304.7 ps at u_bank3/u_sram/u_mem/clk, 409 over the SDC's 40 ps

The check of wires above M7 was not made to fail, since the damaged copy
has no routing.
