..
   ===========================================================================
   spare_cells.rst : trials S001 and S002 of the spare-cell groups
   ===========================================================================

==============================================
Spare-cell groups: trials S001 and S002
==============================================

1. The runs
===========

Both trials ran the base flow with the spare-cell groups of the
specification, section 6.9, on the RTL of commit 1fc1a98 in a separate
build folder at 4 threads, through placement and the clock tree
(`make flow-place flow-cts NUM_CORES=4`, with the hooks that SPARE_CELLS=1
now selects). Their placement and tree therefore differ from the 8-thread
release runs in more than the groups, and R025's stages at 4_cts serve
only as a rough reference. Neither trial went on to global or detailed
routing, because the release run held the machine's memory for its
routes.

The hook placed 27 groups of 28 cells in both trials:

::

    [INFO FLW-0992] spares: spare_00, 28 cells at 48.65 82.62, 0.1 um from its target (facing channel)
    [INFO FLW-0992] spares: spare_17, 28 cells at 586.01 92.34, 0.1 um from its target (centroid of u_gain/gain_next_q*)
    [INFO FLW-0992] spares: spare_23, 28 cells at 275.62 38.34, 1.1 um from its target (farthest cell, 102.8 um from every group)
    [INFO FLW-0992] spares: spare_26, 28 cells at 552.80 51.03, 0.1 um from its target (farthest cell, 64.5 um from every group)
    [INFO FLW-0994] spares: 27 groups, 756 cells

The floorplan and scan check passed on S002's placed database, with the
groups counted:

::

    spare cells
      ok   27 groups, 756 cells, 105.5 um2, 1.14% of 66485 logic cells, 0 gates used
      ok   every cell within 82.7 um of a group centre (farthest wire3286)

Half of the standard cells stand within 24.0 um of a group centre, 90%
within 40.3 um and 99% within 50.3 um. The check fails when SPARE_CELLS
disagrees with the database (27 groups found, 0 wanted, and the reverse on
R025's database) and when a spare gate loses its dont_touch or its tie
(`spare_05_nand2_1 is not dont_touch`, on a copy edited for the test).

2. Faults met on the way
========================

- Rows are cut around the macros, so one row level holds several
  segments. The first search took each segment for a row and stacked
  groups on one another, and detailed placement stopped on 365
  overlaps (DPL-0033). The search now works on row levels,
  with the gaps between segments counted as taken.
- global_connect skips dont_touch cells (ODB-0383), so the first groups
  had no supply pins. The hook now connects the supplies first and sets
  dont_touch after.
- The tie nets are dont_touch, so ODB refuses to move a spare input off
  one (ODB-0372). A stepping must clear the net's flag before it rewires
  a spare.
- The groups were first aimed at the centroids of u_config and u_ahb in
  the west region. After the first global placement, which ignores the
  pins, those centroids stood at x = 553 and 544 um. R025's placement
  shows where the cells really go: 1,598 of u_config's 1,772 cells east
  of x = 500 um, and u_ahb split between the centre and the east end.
  The specification, section 6.3, now says so, and the groups aim at
  u_config's rsp_rdata registers, with four more sent to the cells
  farthest from every group. That took the farthest cell from 95.2 to
  82.7 um.

3. Clock tree
=============

In S001 the 54 spare flip-flops were sinks of the tree builder. The
clock check after the tree (placement parasitics) failed at SS and TT on
the port-register skew:

::

    check_clock_tree: 4_cts.odb, slow corner, func mode, placement estimate
      ok   core_clk  insertion delay min  476.5  mean  523.4  max  650.8 ps over 10846 registers
      FAIL core_clk  port-register skew  +72.7 ps (u_input/head_data_q\[18\]$_DFF_P_) over 162 registers, allowed 47.0

In S002 clock_tree.tcl takes the spare clock pins off core_clk before the
tree is built, and post_cts.tcl joins each one to the nearest leaf that
no clock gate drives:

::

    [INFO FLW-0997] clock_tree: 54 spare flip-flop clock pins taken off the tree
    [INFO FLW-0996] post_cts: 54 spare flip-flops on 534 free-running leaves, farthest 84.4 um from its leaf's sinks

The clock check then passed at SS, TT and FF. The table compares the two
trials with R025 at the same stage. The farthest spare flip-flop stands
84.4 um from the middle of its leaf's sinks, so its clock wire is long,
and the insertion delay of the whole tree came out 45 ps above R025's.
Neither figure can be put on the groups alone, since the thread count
differs.

====================================  ==============  ==============  ==============
Figure at 4_cts, SS, func             R025 (no        S001            S002
                                      groups, 8                       
                                      threads)                        
====================================  ==============  ==============  ==============
core_clk insertion, mean              519.3 ps        523.4 ps        564.5 ps
core_clk insertion, max               641.7 ps        650.8 ps        688.5 ps
port-register skew (limit 47 ps)      +19.4 ps        +72.7 ps        +45.2 ps
spare flip-flop insertion             -               495.1 to        523.1 to
                                                      567.0 ps        625.9 ps
setup after the repair                -24.9 ps        not recorded    -12.0 ps
hold after the repair                 +12.3 ps        -27.2 ps        -7.5 ps
hold buffers of the repair            614             not recorded    128
====================================  ==============  ==============  ==============

The hold repair of both trials stopped short of its 20 ps margin
(RSZ-0064), where R025's reached it. In S001 it spent over a thousand
passes on one endpoint (u_input/head_chan_q[4], -125.4 ps) before giving
up. The flow's later hold stage on the routed database was not reached.

The scan shift simulation on S002's database after the tree passed, with
the spare flip-flops counted:

::

    scan flip-flops 10926, on traced chains 10926
    spare flip-flops 54, on traced chains 54
    SCAN PASS: 1565 bits through each of 8 chains

4. Early sign-off
=================

`signoff run signoff/arequipa_agc.toml --early` on S001's placed database
passed placement (taps), exceptions, constrained (19 of 19) and sdc (23 of
23), with 49,063 timed endpoints. The tied D pins of the spare flip-flops
left no endpoint unconstrained.

5. Revision D on S002's database (trial D001)
=============================================

flow/eco/metal.tcl makes revision D on a start database by connecting
spare cells only. It finds what D changes with the machinery of the B and
C script (flow/eco/changes.tcl), copies the changed cones, maps them with
ABC onto the spare gate types, puts each gate on the nearest free spare of
its type and each new register on a spare flip-flop, buffers long nets
with spare BUFx4, pads hold misses with the groups' delay cells, proves
every edited endpoint, and fails if a cell of the start was added,
removed, moved or resized. D001 ran it on S002's database after the tree,
as a stand-in start without routing, at 2 threads:

::

    [INFO FLW-0940] eco: 22 changed endpoints, 5 new registers, 0 removed
    [INFO FLW-0807] metal: 155 copied cells map onto 233 spare gates, 0 outputs equal to another port
    [WARNING FLW-0810] metal: 175 nets keep loads beyond 80 um for want of a spare buffer on the way
    [INFO FLW-0812] metal: longest new connection 325.0 um on u_config/_0714_
    [INFO FLW-0813] metal: worst setup at SS -2153.3 ps (u_gain/overload_chan\[0\]$_SDFFE_PN1P_/D), worst hold at FF 114.1 ps (u_config/rsp_rdata\[9\]$_DFF_P_/D) on 22 edited endpoints, 0 delay cells
    [INFO FLW-0817] metal: 22 edited endpoints proved equal to the patched netlist
    [INFO FLW-0819] metal: frozen base kept, 92056 cells in place with their masters
    [INFO FLW-0821] metal: 258 spares used

On its result, sign-off's frozen (base layers), equiv, structure and
placement checks passed (`--only`, with the stand-in as base and
5_eco_edit as stage), the cell count found nothing added, removed,
resized or moved, and the scan shift passed with 1,565 bits through each
chain. Every edited endpoint misses setup at SS, so the spare plan cannot
carry D as it stands. The change is about four times the plan's estimate
of 95 cells. The OVERLOAD read takes about 130 gates, because ABC
restructured D's read multiplexer and no net of A matches the new one,
the access hold about 60 and the record about 60. Only 8 groups stand
within 50 um of u_config and u_gain, so the gates spread over 16 groups
from x = 387 to 589 um. ABC built the comparison without exclusive-ORs
(5 of 48 used), and two BUFx4 a group left 175 nets without a repeater.

6. Open
=======

- The base with the groups has not been routed or signed off. The skew
  margin of S002 (+45.2 of 47 ps before routing) and the hold repair
  that stopped short must be judged at 8 threads, the release thread
  count, before the groups become part of the base.
- The farthest spare flip-flop hangs 84 um from its leaf's registers.
  A copy of the leaf buffer beside each group, as the SRAM clock pins
  get, would keep that wire short.
- Equivalence and the netlist check of A with spare flip-flops that the
  RTL lacks were not run on A; on D001's result equiv passed with the
  spare flip-flops in place.
- D needs either more groups at u_config and u_gain, with more NAND2,
  NOR2, inverters, AO22 and buffers, or a smaller change: a read term
  that keeps A's read multiplexer and a mapping that uses the
  exclusive-ORs. D001 ran without routing, so its setup figures rest on
  placement estimates.
