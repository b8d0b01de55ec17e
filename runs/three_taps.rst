..
   ===========================================================================
   three_taps.rst : first three-tap synthesis and trial placement
   ===========================================================================

===============================================
Three taps and 24 channels (R006 to R008)
===============================================

1. Synthesis
============

The tap arrays were rebuilt at three complex taps per cycle and the
control units at 24 channels (commit f099cc1, with the write-buffer model
at 5d69ea0). The first synthesis counted 67,253 logic cells. With the two
gain-stage changes below, commit 1fc1a98 counts the following, by unit,
from the synthesized netlist (tools/count_cells.py, which leaves buffers
and ties out of the logic count).

::

    unit                  cells      logic  registers     macros
    u_bank*              24,246     22,509      5,232         16
    u_interpolator       17,820     16,816      2,068          2
    u_decimator          14,080     13,347      1,396          1
    u_gain                6,060      5,732        622          2
    u_input               5,252      4,789        861          0
    u_config              1,872      1,678        375          0
    u_scheduler           1,444      1,340        257          0
    u_ahb                   221        221         92          0
    u_reset_core             55         53         12          0
    top level                 9          0          0          0
    total                71,059     66,485     10,915         21

Against the four-tap count of 69,546 logic cells (commit f2957d2) the block
lost 3,061 cells. The arrays gave up less than the two product pairs are
worth, because the registered three-lane windows and their selections
take most of it back (decimator 14.0k to 13.3k, interpolator 18.6k to
16.8k). The count is 33% above the requirements' estimate of about 50,000
and within the specification's ceiling of 100,000 cells.

2. Placement
============

Each placement ran at SS with scan flip-flops, clock gates, 5% derates, 28
ps of setup uncertainty and the duty-cycle allowance, with ideal clocks and
placement parasitics. Macro paths rest on typical-only SRAM views, so the
figures are estimates.

The first placement (R006, commit f099cc1) missed by 59.4 ps on 30
endpoints, every one of them in u_gain:

::

    wns max -59.41
    tns max -910.31
    u_gain/slice_q[3][27]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  882.27  941.68  -59.41 (VIOLATED)

The path ran from the state register through the decode of the rail
select (a fanout of 25) into the 25x4 slice products. Commit 1bff9c5
loads the select into a register from the next state's decode. The second
placement (R007) then missed by 88.1 ps on 46 u_gain endpoints, now on the
sum of the four shifted slices:

::

    u_gain/product_q[40]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  888.71  976.85  -88.14 (VIOLATED)

Both the slice products and the product sum were written as plain sums,
which synthesis built as chained ripple adders, about 900 ps of logic at
SS. Commit 1fc1a98 reduces the rows of each stage with two levels of 3:2
compressors ahead of a single carry-propagate adder. The testbench's
eleven runs pass bit-exact on it. The third placement (R008) meets setup:

::

    wns max 0.00
    tns max 0.00
    worst slack min 7.72
    u_interpolator/hist_wdata_n[124]$_SDFF_NP0_/D (SDFLx1_ASAP7_75t_L)  361.03  344.82   16.21 (MET)
    u_input/g_entry[9].data_q[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  876.64  859.27   17.37 (MET)

The worst core_clk endpoint is a half-cycle path into the interpolator
history's falling-edge write register, with 16.2 ps to spare.

3. Results
==========

The table compares the three runs. Synthesized utilization counts cell and
macro area over the core, as the floorplan hook derives it.

============================  ==============  ==============  ==============
Figure                        R006 (f099cc1)  R007 (1bff9c5)  R008 (1fc1a98)
============================  ==============  ==============  ==============
logic cells at synthesis      67,253          not counted     66,485
registers                     10,961          not counted     10,915
core (um)                     621.22 x 124.2  621.22 x 124.2  618.19 x 123.66
utilization, synthesized      45.87%          45.79%          46.18%
setup WNS at SS (ps)          -59.4           -88.1           +16.2
setup TNS at SS (ns)          -0.91           -1.99           0.0
violating endpoints           30              46              0
hold WNS at FF (ps)           +5.0            +5.1            +7.7
SLVT share                    not measured    not measured    8.6%
placed cell area (um2)        not measured    not measured    9,823
============================  ==============  ==============  ==============

On R008 the floorplan and scan check (tools/check_floorplan.tcl) passed:
utilization 46.18% synthesized and 46.50% placed, outline 4.999:1, every
macro in its region and orientation, no cell in the back-to-back gaps,
every pin on its edge, 10,872 scan flip-flops in eight chains (86 on
chain 0 and 1,540 or 1,541 on the others) and no signal above M7. The
constraint checks of the flow (flow/hooks/ci_checks.tcl) passed too. The
core of 618.19 x 123.66 um (76,443 um2) is the starting point for the
layout. The clock tree, routing and the sign-off checks that need them
were not run on these placements.
