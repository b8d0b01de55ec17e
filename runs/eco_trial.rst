..
   ===========================================================================
   eco_trial.rst : first runs of the ECO script on a routed database
   ===========================================================================

=================================================
ECO script on the first routed database (E001)
=================================================

1. Run
======

The ECO script (flow/eco) ran for revision B on a copy of the final
database of R011, which stands in for the base until `make signoff`
builds one from the frozen RTL. The patch of revision B was the one in
eco/b, synthesized by `make eco-synth REV=B` with the base's settings.
Revision C then ran on B's edited database, saved before its detailed
route, so its figures cover the edit, placement and repair only. Both runs
used 3 threads or fewer beside other place-and-route runs on the machine.

2. Change detection
===================

ABC maps a module differently once the counter names around it shift, so
u_interpolator, whose RTL no revision touches, came out of the patched
synthesis with 633 endpoints of a new structure. Structure alone therefore
flags far too much, and simulation alone misses the rare carries of the
product adder. The script now takes an endpoint as changed when 256
random patterns tell the netlists apart, or else when Yosys cannot prove
it equal. The table gives the counts.

========  ===================  ==========================  ================  =============
Revision  Other structure      Changed by simulation       New registers     Proof time
          (proved or refuted)  or refuted by proof
========  ===================  ==========================  ================  =============
B         1,060                33 (product_q[40:12],       2 (exact_half,    about 3 min
                               z_i_q[0], z_q_q[0] and      low_nibble_zero)  on 3 threads
                               the two new registers)
C         1,512                11 (overload_chan[4:0],     5 (overload_chan  about 20 min
                               six bits of rsp_rdata)      [4:0])            on 1 thread
========  ===================  ==========================  ================  =============

3. Faults met and their fixes
=============================

The first proofs took a net of the base's product adder as equal to the
patched one, and the edited database then differed from the patched
netlist on product_q[40:26]. equiv_simple proves each output assuming the
others that it reads, and a false match lower in the carry chain carried
the proof. Outputs that fail are now dropped and the rest proved again
until none fails, and the edited endpoints are proved against the patched
netlist before placement (FLW-0952 stops the script otherwise).

repair_timing stopped on nets marked dont_touch, first by a pin swap
(ODB-0373) and then by hold buffering (RSZ-3009). The setup repair now
runs without pin swaps, cloning and buffer removal, and the hold repair is
the script's own: delay cells before each edited endpoint, sized to the
miss. The incremental global route also left some rewired nets without a
tree for the resizer (RSZ-0074), so the repair reads placement parasitics.

The detailed route was killed twice by the kernel for memory, at 10% and
at 30% of its first pass (24 GB, 254 violations open), while another run
of the machine took 29 GB. Its process runs at the highest OOM score, so
the other run went on. The edit is now saved before the route, which
`make eco-route` reruns alone.

4. Results
==========

The figures below come from the script's own log and from
tools/count_eco_cells.tcl against the start database. Timing uses
placement parasitics without derates, so it is an estimate.

===================================  ==============  ==============
Figure                               B               C (on B)
===================================  ==============  ==============
Cells copied from the patched cones  246             206
Proved matches of the base reused    104 of 145      77 of 103
Dead cells swept                     205             55
Setup buffers, delay cells           2, 8            3, 15
Added, resized or moved (limit 250)  256 (fail)      224 (pass)
Edited endpoints proved equal        33 of 33        11 of 11
===================================  ==============  ==============

The five registers of C's overload record joined the core_clk leaf
clknet_leaf_309_clock_spine_regs and the scan chain behind
u_gain/sto_addr_q[4]. Their hold at the fast corner was -66.1 ps to
-62.4 ps before the delay cells, three to each register.

Revision B misses the limit by 6 cells. The patch adds 2^11 inside the
product's compressor rows, so all 29 kept product bits change, and the
patched synthesis builds a new carry-propagate adder for them. 104 nets
of the base's adder were proved equal and reused, but the carry chain
above bit 11 is new logic. A smaller patch needs a hand-written edit (an
increment of the kept sum by its bit 11), not a copy from synthesis.

On the edited endpoints of B, the worst setup slack at SS is +53.6 ps
(product_q[40], +75.9 ps in the base) and the worst hold slack +24.5 ps
(z_q_q[0], which the delay cells took from -47.3 ps). The whole block
stays at -107.8 ps of setup and -172.5 ps of hold in this estimate,
exactly as before the edit.

5. Sign-off checks
==================

The checks that need no routing ran on each edited database
(`-D base=build/dev/base -D stage=5_eco_edit`), each in its own output
folder.

===========  =======  ==================================  ==================================
Check        Item     B                                   C
===========  =======  ==================================  ==================================
equiv        pass     6 of 6 items, scan_enable and       6 of 6 items, same conditions
                      scan_mode at 0
structure    pass     7 of 7 items, 3 listed unread       7 of 7 items
                      inputs
placement    pass     4 of 4 items, 11,217 um2 of cells   4 of 4 items, 11,235 um2 of cells
frozen       pass     6 of 6 items, 2 new registers as    6 of 6 items, 7 new registers as
                      clock-tree sinks                    clock-tree sinks
sdc,         pass     23, 19 and 3 items, 48,963 timed    not run
constrained,          endpoints
exceptions
===========  =======  ==================================  ==================================

A first frozen run on B without the except list failed clock_tree on
exactly its two new registers. The scan shift simulation passed on both
edited databases, with every scan flip-flop on the eight traced chains
(10,874 for B, 10,879 for C).

Not run: routing, antenna, the timing checks that need extracted
parasitics (slack, clocks, electrical, parasitics, corners), power, IR
drop and the decks, since neither revision has a routed database yet, and
the bench and gate-level runs, which need the patched tests.
