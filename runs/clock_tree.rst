..
   ===========================================================================
   clock_tree.rst : first clock trees of the three-tap placement
   ===========================================================================

====================================================
Clock trees on the three-tap placement (R009, R010)
====================================================

1. Runs
=======

Both trees start from the placement of R008 (commit 1fc1a98) and are
followed by the same repair after the tree (flow/hooks/post_cts.tcl: the
SDC read again with the tree built, SRAM clock pins hung on the register
tree, setup and hold repair). Slack is read at SS with propagated clocks,
placement parasitics and typical-only SRAM views, so it is an estimate.

R009 uses the hand-built trunk of flow/hooks/clock_tree.tcl: five BUFx12f
along the south band from the west pin to the middle of the strip, and the
tree builder from there with sink clusters of 12 within 20 um and macro
clusters of 10 within 30 um. R010 leaves out the trunk and the cluster
limits and lets the tree builder start at the clock pin.

2. What was seen
================

In R009 the tree builder put the 70 clock gates on one tree and the 5,119
ungated registers on another, and balanced the two at the gates' clock
pins with delay buffers. The gated subtrees below the gates were not
balanced against the ungated registers around them:

::

    [INFO CTS-0011]  Clock net "clock_spine" for macros has 70 sinks.
    [INFO CTS-0011]  Clock net "clock_spine_regs" for registers has 5119 sinks.

A read-modify-write path in u_bank6 launched on a gated branch at 732 ps
and was captured by a falling-edge register on the ungated tree at 599 ps,
133 ps of skew against a half-cycle path with 75 ps of uncertainty. In
u_gain the slice registers behind their gate were clocked 169 ps before
the rail select that feeds them. The repair after the tree left 500
violating endpoints, most of them in u_input (186) and in u_bank4 to
u_bank7 (224), and the own clock check failed on port-register skew:

::

    FAIL core_clk  port-register skew  +48.6 ps (u_interpolator/out_q\[5\]$_DFFE_PP_) over 86 registers, allowed 47.0

R010 gave a tree with less skew between the branches. Setup after the
repair improved to 136 violating endpoints and port-register skew passed.
Both trees needed about 12,000 hold buffers (12,462 in the database of
R009 and 11,606 in that of R010, counted by instance name; the repair's
last summary line gives 505 and 12,005), and both hold repairs stopped on
scan paths, at -69.6 ps in R009 (u_gain/detect_diff_q[6], SI pin) and at
-76.7 ps in R010 (u_bank0/read_addr_q[7], SI pin).

3. Results
==========

The table compares the two trees after the repair of the clock-tree stage.

=====================================  ==================  ==================
Figure                                 R009 (trunk)        R010 (no trunk)
=====================================  ==================  ==================
core_clk insertion, min / mean / max   494 / 547 / 648 ps  466 / 517 / 632 ps
port-register skew at SS               +48.6 ps (fails)    -19.2 ps
worst tree-pin slew at SS              273 ps              176 ps
worst clock-pin slew at SS             95.0 ps (SRAM)      95.8 ps (SRAM)
setup WNS at SS                        -107.8 ps           -54.5 ps
violating setup endpoints              500                 136
hold buffers in the database           12,462              11,606
=====================================  ==================  ==================

Neither tree is clean. Both leave the SRAM clock pins at about 95 ps of
slew at SS (87 ps at typical, where sign-off allows 60 ps), because the
buffer that drives each SRAM stands beside the leaf buffer and not beside
the SRAM. The first full pass (runs/first_pass.rst) routes the tree of
R009. At global route with its incremental repair, R010 reached -49.4 ps
of setup slack with 724 violating endpoints, against -141.9 ps before
repair for R009 (the first pass skipped that repair), so the tree of R010
is the next step.
