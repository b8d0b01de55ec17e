..
   ===========================================================================
   write_buffer.rst : write buffer in input staging, synthesis and placement
   ===========================================================================

=============================================
Write buffer in input staging (R005)
=============================================

1. Cause
========

In frame order the stream stopped for up to one decimation job (design
review, case C5). The orders run of commit 68af9d5 offered shuffled frames
at 102.4 Msps and printed:

::

    orders: shuffled frames: 11827 stall cycles, largest backlog 22 samples

A count of the hold reasons at the head of input staging gave 10,349
cycles held for a busy channel and 19,212 for an owned bank over the whole
run. Input staging held one sample at its head and one in its skid
register, so any held sample stopped the stream after one more.

2. Fix
======

Commit f2957d2 replaces the head and skid registers with a port register
and a twelve-entry write buffer that issues the oldest write whose bank and
channel are free (specification, section 3.7). The cycle model
model/write_buffer.py sizes it (commit b112809):

::

    round_robin     1 orders  largest occupancy 1  stall cycles 0
    shuffled      200 orders  largest occupancy 5  stall cycles 0
    mirrored      200 orders  largest occupancy 5  stall cycles 0
    coupled       200 orders  largest occupancy 3  stall cycles 0
    split         200 orders  largest occupancy 7  stall cycles 0

With the deeper buffer the saturated workload fell from 129.06 to 89.29
Msps. With in_valid held high the stream ran further ahead of the
decimator, more jobs queued, and a narrowband sample reached the
interpolator while its channel still had phases pending. It then waited
for those phases in round-robin turn with every channel that held a
credit, and u_gain and the decimator stopped behind it. The interpolator
now serves such a channel first, and the workload returned to 129.34 Msps
at every buffer depth tried (8, 12 and 16).

3. Results
==========

The orders run now offers shuffled, mirrored and coupled frames at exactly
102.4 Msps after an idle start and fails if in_ready falls. Seed 3 printed:

::

    orders: 108 shuffled, 158 mirrored and 182 coupled frames accepted at 102.40 Msps, 0 stall cycles, largest backlog 1 samples

Synthesis and the CI flow through placement gave the figures below, from
the sign-off size check and the flow's placement report.

::

    pass cells: 69546 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
    cells 72987, cell area 10319.2 um2
    worst slack max 13.7
    tns max 0.0
    worst slack min 6.8

=============================  ====================  ====================
Figure                         R004 (d4d7d59)        R005 (f2957d2)
=============================  ====================  ====================
logic cells                    66,572                69,546
registers                      10,313                10,839
u_input cells                  about 2,800           6,407
setup WNS at SS, placed        -4.3 ps               +13.7 ps
hold WNS, placed               10.9 ps               6.8 ps
saturated throughput           121.59 Msps           129.34 Msps
stall cycles, shuffled frames  11,827                0
=============================  ====================  ====================

The worst setup paths now end in the write buffer's entries and busy flags
(13.7 ps), through the choice of the oldest free write. The core is 623.81
x 124.74 um at 46.32% after placement, and SLVT cells are 9.6% of the
standard cells. The floorplan check passed with 10,800 scan flip-flops in 8
chains (86 fab_clk, 1,530 or 1,531 core_clk).

4. Not run
==========

Clock tree synthesis, routing and the full sign-off were not run, since
layout stays stopped until the tap count is decided. The buffer's sizing
rests on the cycle model and on the orders run's frames, not on a proof
that seven samples is the worst case in frame order.
