..
   ===========================================================================
   first_pass.rst : first routed database and its sign-off checks
   ===========================================================================

==============================================
First full pass of the three-tap block (R011)
==============================================

1. Run
======

The first full pass takes the clock tree of R009 (commit 1fc1a98 for the
RTL, flow files of 65c00e5 with the route report of 5f0dcad) through
global routing, detailed routing, fill and GDS. Its aim is a complete
database, however dirty, so that every class of violation is measured.
Two settings were changed on the command line for this run only, so the
run is not what `make signoff` builds:

- SKIP_INCREMENTAL_REPAIR=1, because the repair after global routing on
  this tree was not converging (hold stuck at -66.1 ps on
  u_gain/hang_next_q[5] after 600 iterations and about 40 minutes).
- PRE_GLOBAL_ROUTE_TCL empty, because without the repair's legalization
  the padding of the spare-site hook failed its placement check on 613
  cells (DPL-0011, DPL-0033).

The routers ran at 7 threads. Global routing had no overflow, and
detailed routing ended with no violation:

::

    Total          8998620       1084625           12.05%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 758158 um
        Completing 100% with 0 violations.

Global routing took 8 minutes and detailed routing 80 minutes, part of
the time with a CI run beside it.

2. Sign-off checks
==================

The sign-off command ran on the final database in five groups side by
side (`--only logic`, `timing`, `layout`, `decks` and `gatesim`, each
with its own output folder), not as one whole run. The function group
(lock, design, bench, coverage, mutants) passed in CI on the same RTL.
The verdict of each check is listed below.

===========  =======  ==============================================================
Check        Verdict  Figure
===========  =======  ==============================================================
size         pass
structure    pass     3 listed unread inputs
equiv        pass     compared with scan_enable and scan_mode at 0
crossings    pass
placement    pass
macros       pass
grid         pass
antenna      N/A      the kit has no antenna rules
corners      pass
parasitics   pass
sdc          pass
constrained  pass
exceptions   pass
lvs          pass
rtl          pass
gatesim      pass     22 of 22 runs on the synthesized and the final netlist
routing      pass
power        pass     118.1 mW on the workload run, 93.1 mW of it in the macros
                      (estimate, typical-only SRAM views)
ir           pass     2.54% (17.8 mV) static drop at most, VDD and VSS each fed
                      over their 31 M9 pin shapes (estimate)
drc          fail     501 of M6.W.2 (maximum M6 width) and 87 of V7.M7.EN.1 (V7
                      enclosure by M7), both at the power grid's via stacks
slack        fail     setup at SS -102.5 ps on 643 endpoints (TNS -15.98 ns), hold
                      at FF -86.3 ps on 309 endpoints
clocks       fail     port-register skew 62.9 ps at SS (115 of 162 port registers
                      over 47.05 ps), clock-pin slew 174.5 ps at typical (38 pins
                      over 60 ps)
electrical   fail     slew over the Liberty limit on 67 pins at SS, worst 525 ps on
                      the scan-enable pins of u_ahb's clock gates
===========  =======  ==============================================================

The checks of the project group (lock, rebuilt, levels, goals, faults and
record) were not run on this database, so runs/signoff.csv is not written
yet. The own scripts ran on the final database too. The scan shift
simulation passed through all eight chains (1,557 bits each). The
floorplan and scan check passed once its chain walk was allowed past more
than eight buffers, because the hold repair strings longer runs of
buffers on some scan connections. Its first run on this database failed
chains 6 and 7 for that reason alone. The own clock check passed at SS and
FF, but it disagrees with the sign-off clocks check. It finds 86 port
registers where sign-off finds 162, and a mean core_clk insertion of 317
ps at SS where sign-off reads 502 ps. Its figures are therefore not used
(signoff/pending, row own_clock_check). The layout has 85,315 standard
cells with 11,213 um2 of cell area, 12,462 hold buffers among them, an
SLVT share of 7.3%, 48.3% utilization and 619 mm of signal wire.

The slack items give these figures.

===========  ======  ==========================  ===========================
Mode         Corner  Setup                       Hold
===========  ======  ==========================  ===========================
func         SS      -102.5 ps, 643 endpoints    -55.1 ps, 51 endpoints
func         TT      -13.3 ps, 1 endpoint        -75.6 ps, 167 endpoints
func         FF      met                         -86.3 ps, 309 endpoints
shift        SS      met                         -59.0 ps, 52 endpoints
shift        TT      met                         -75.6 ps, 168 endpoints
shift        FF      met                         -86.3 ps, 312 endpoints
===========  ======  ==========================  ===========================

3. Diagnosis
============

The worst setup path runs from u_decimator's job queue to the enable of
a write-buffer entry's clock gate in u_input. A clock gate is clocked
ahead of its own registers by the latency of the subtree below it, and
this tree placed the gates on a branch of their own (runs/clock_tree.rst),
so gate enables and half-cycle paths into the falling-edge macro-input
registers carry most of the misses. The worst hold paths are scan
connections between registers on different branches (for example
u_bank15/mem_wdata_n[114] to the SI pin of u_bank15/mem_addr_n[0]),
which the skipped repair after global routing would have padded. The
clock-pin slew misses are on leaves that drive up to 128 registers of a
bank's read stage, and the port-register skew follows the same branch
imbalance. The slew misses on u_ahb's clock gates come from the
scan-enable net, which the flow leaves unbuffered toward those gates.

4. Next
=======

The next pass takes the tree of R010, which balanced the branches
better, and keeps the repair after global routing. It also places the
SRAM and leaf clock buffers beside their loads, buffers the scan-enable
net and widens the cut pitch of the grid's via stacks from M5 to M8.
A whole `make signoff` follows.
