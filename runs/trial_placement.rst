..
   ===========================================================================
   trial_placement.rst : first synthesis and trial placement
   ===========================================================================

==========================================
First synthesis and trial placement
==========================================

1. Summary
==========

The full RTL at four taps per cycle (commit fd96794) was synthesized with
the flow's settings (commit 82e78e5) and placed on the planned floorplan at
941 ps, with scan flip-flops, clock gates, derates and uncertainty in. The
synthesis counted 73,933 logic cells, above the plan's threshold of 57,000
for four taps, so layout work stops here until the tap count is decided.
The placement ran side by side with the count and is recorded because its
paths call for RTL changes that do not depend on the tap count.

2. Synthesis (R001)
===================

The sign-off size check on the synthesized netlist printed:

::

    pass cells: 73933 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
    figures: synth_cells=78930 logic_cells=73933 registers=10080

The table gives the units' shares in thousands of cells.

==================  =======
Unit                Cells
==================  =======
u_interpolator      22.5
u_decimator         18.1
u_bank0..15         24.9
u_gain              6.7
u_input             2.8
u_config            1.9
u_scheduler         1.7
u_ahb, reset        0.3
==================  =======

The arrays and the banks hold 88% of the cells. At three taps the arrays
would shrink by about a quarter and the banks not at all, which gives about
64,000 cells, so three taps alone would not bring the count under the
threshold either. The count is referred back to the architects with these
figures.

3. Trial placement (R002)
=========================

The flow's own report after detailed placement printed:

::

    cells 80894, cell area 10751.9 um2
    worst slack max -1097.1
    tns max -2739.5
    worst slack min 7.7

The core is 623.81 x 124.74 um at 46.19%, and SLVT cells are 9.4% of the
total. The project's floorplan check passed (macro orientation and pairs,
7 back-to-back gaps free of cells, 188 pins on their edges, 8 scan chains
of 85 fab_clk and about 1,422 core_clk flip-flops, no signal above M7).
The worst paths are listed below.

==========================================  ========  ================================
Path                                        Slack     Cause
==========================================  ========  ================================
fab_rst_n to u_config/u_sync_fab_rst        -1097 ps  the port's 2.0 ns input delay
                                                      counts toward the 941 ps
                                                      crossing bound
u_decimator coefficient data to             -53.5 ps  one 16x8 partial product in a
product_high_q                                        single stage after the
                                                      coefficient register
u_interpolator coef_rot_q to the product    -48 ps    rotation mux and a 16x8 partial
registers                                             product in one stage, about 28
                                                      levels
u_interpolator hist_q to the product        -36 ps    as above
registers
u_reset_core init to a falling-edge         -4.9 ps   a control net across the strip
register in u_interpolator                            into a half-cycle path
==========================================  ========  ================================

The paths are RTL depth rather than wire length. The fix is to register
fab_rst_n in the fab_clk domain before the crossing, to move the pipeline
register ahead of the partial products, and to give each unit a local copy
of init. 

4. After the RTL changes (R003)
===============================

Commit f6149e5 made the three changes. The multiplier stage now forms the
Baugh-Wooley partial-product rows and reduces them to carry-save words,
with the final add moved into the existing accumulate, so the product
registers see 20 generic gate levels instead of 45. Each unit registers
rst_n, init and init_addr on arrival, and fab_rst_n is registered in u_ahb
before the core's synchronizer. The CI run of that commit printed:

::

    cells 70110, cell area 9823.2 um2
    worst slack max -4.0
    tns max -7.6
    worst slack min 9.8

and the sign-off size check of its synthesis:

::

    pass cells: 66442 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
    figures: synth_cells=70880 logic_cells=66442 registers=10315

The table compares the two placements.

==============================  ===========  ===========
Figure                          R002         R003
==============================  ===========  ===========
Setup WNS on core_clk (ps)      -53.5        -4.0
Crossing bound (ps)             -1097        met
Hold WNS (ps)                   7.7          9.8
Logic cells at synthesis        73,933       66,442
Placed cells                    80,894       70,110
Cell area (um2)                 10,752       9,823
Core (um)                       623.81 x     618.19 x
                                124.74       123.66
SLVT share of cells             9.4%         9.5%
==============================  ===========  ===========

The worst remaining paths end at u_decimator/coef_addr_n, a falling-edge
coefficient address register (-4.0 ps on a half-cycle path with the 75 ps
duty-cycle allowance). The placed design is within the plan's acceptance of
about 5% of the period. The cell count is still above the threshold of
57,000, so the tap count remains with the architects.

5. Register names and the shared package (R004)
================================================

The sign-off rtl check on the R003 netlist failed:

::

    fail registers: 409 of 10475 registers' next states differ from the RTL:
    u_decimator.accumulator_q[0][10], ...

Synthesis had merged unpacked register arrays written as a whole (the
accumulators, carry-save and result registers of the decimator and the
product pairs of the interpolator) into single wide words, so their names
no longer matched the RTL. Commit 6e9d201 declares them as packed arrays,
and the rtl check then passed on the synthesized netlist. Commit d4d7d59
moves the product tree, which stood in both arrays, into one package. The
CI run of that commit printed:

::

    cells 70164, cell area 9846.1 um2
    worst slack max -4.3
    tns max -8.2
    worst slack min 10.9
    pass cells: 66572 cells (at most 1.5e+05), buffers and ties aside; 100000 planned

The worst path now ends at a write pointer of u_input (-4.3 ps). SLVT cells
are 12.6% of the total. On this placed netlist the sign-off checks size,
structure, equiv, rtl (one of 33,399 points on random cycles), crossings,
coverage and gatesim (20 of 20 runs on the synthesized and placed
netlists) passed, and the scan shift simulation
passed on all 8 chains. The picture placement.png shows this placement.

6. Not run
==========

Clock tree synthesis, routing and sign-off were not run on this netlist,
and the shift mode was checked only by the early sign-off checks.
