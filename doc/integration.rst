..
   ===========================================================================
   integration.rst : hand-off views and integration data sheet
   ===========================================================================

==============================
arequipa-agc integration notes
==============================

arequipa-agc is a hard block with a 5:1 outline that stands between the
channelizer to the north and the transmit combiner to the south. It takes
the channelizer stream on its north edge, returns the combiner stream on
its south edge, and is configured over AHB-Lite from the west. Its
function, ports and registers are given in *arequipa-agc specification*
and *arequipa-agc interface*. The chip takes the block as a set of
hand-off views, which `make handoff` builds from the routed database of
each revision.

1. Hand-off views
=================

1.1 Views
---------

The views of a revision are listed below. CORNER stands for slow (SS,
0.63 V, 100 C), typical (TT, 0.70 V) or fast (FF, 0.77 V), and MODE for
func or shift.

==========================  ========================================  =================================
File                        Content                                   Use at the chip level
==========================  ========================================  =================================
arequipa_agc.gds            layout of the block                       merge into the chip's GDS
arequipa_agc.lef            abstract with the outline, 188 signal     placement and routing
                            pins, the VDD and VSS straps on M9 and
                            obstructions on M1 to M9
arequipa_agc_CORNER.lib     timing model of the func mode             chip timing with the block as
                                                                      one cell
arequipa_agc.v              gate-level netlist with scan, without     flat timing, gate-level
                            taps, fill and decap cells                simulation, LVS
arequipa_agc_CORNER.spef    extracted parasitics                      flat timing with the netlist
arequipa_agc_MODE.sdc       constraints of the mode, written flat     timing of the block from its
                                                                      netlist and SPEF
==========================  ========================================  =================================

The 21 SRAMs stand in the GDS as empty cells of the fakeram names,
because the platform's fakeram macros have no layout. The chip must
replace them with the real memories' layout before its own DRC and LVS.

Each Liberty model is written in an OpenROAD session that has only its
own corner loaded, because with several corners loaded the fast model took
the slow corner's clock-to-output and would hide hold misses at the chip
level. The model is written from the extracted parasitics and the func
mode's constraints without set_driving_cell, since the model would
otherwise add the clock port driver's delay to every arc. The arcs
therefore start at the block's pins, and the chip times its own drivers
and loads. The clock insertion delay is inside every arc, and each model
also gives it as the clock tree path of its clock pins
(max_clock_tree_path and min_clock_tree_path), to which the chip balances
its own tree (section 4.1). Shift timing at the chip level uses the
netlist, the SPEF and the shift SDC, since the models hold the func mode
only. It must read the ASAP7 SEQ libraries with the condition
(ENA) + (!ENA * SE) removed from the clock gate's CLK to GCLK arc. With
scan_enable at 1 OpenSTA otherwise disables the gate's unconditional arc,
and the registers behind the clock gates have no clock in shift mode. The
block's own shift session reads such copies.

The three SPEF files hold one extraction with the platform's rules, which
have a single process corner. Every slash inside a name is escaped, so the
SPEF reads against the netlist with '/' as the hierarchy divider. The
models and the mode SDCs are written from this netlist and SPEF, so they
describe exactly the views that the chip receives.

The SDC of a mode is the block's own constraints with the mode set as
sign-off sets it: the case analysis of scan_enable and scan_mode, the
clock periods and the port budgets of section 3.2. Each budget refers to
the clock pin of the register nearest the mean clock arrival
(-reference_pin), chosen with all three corners loaded.

1.2 Building
------------

`make handoff REV=A` (or B, or C) writes the views of a revision into
build/handoff/A (or B, or C). `make handoff-all` tries all three
revisions and fails if any of them fails. The sources are listed below.

========  ===================================  =======================================
Revision  Source                               State
========  ===================================  =======================================
A         final stage of the base flow         routed in run R023 (commit 808d509),
                                               signed off
B         final stage of the eco_b variant,    routed in run R023, signed off
          built by `make signoff` on A's
C         final stage of the eco_c variant,    routed in run R023 (edit at 808d509,
          built by `make signoff` on B's       route and sign-off at 677228e),
                                               signed off
========  ===================================  =======================================

The sources in the table are those of release 1.0.1, whose RTL predates
the core reset mend of the specification, section 5.2, and whose two
stream handshake registers were synchronous. Views of the mended
revisions are written by `make signoff` after each revision's final
database; none had been written when this section was last changed, and
the figures below are release 1.0.1's.

The target reads 6_final.odb and 6_final.gds of the source, and stops
with the name of any file that is missing. HANDOFF_SOURCE names another
folder that holds these two files. Every session runs at 3 threads, and
the whole target takes about 7 minutes. `make signoff` builds the views
of all three revisions after their final databases.

In run R023 the views of revision A were built from its final database,
and the target exited without error. Its func session on the delivered
netlist, SPEF and SDC read +8.0 ps of setup and +5.3 ps of hold, against
+8.0 ps (SS) and +5.3 ps (FF) at sign-off; its shift session read
+141.1 ps and +10.8 ps. The model sessions read +8.7 ps of setup and
+29.7 ps of hold at the slow corner, +47.6 and +21.6 ps at the typical and
+70.1 and +5.3 ps at the fast. These equal the views of release 1.0
(run R022). The LEF and Liberty models were not read back in a session
of their own, which was done only for the trial views of run R019.

The views of revision B (R023) were built without error. Its func session
read +8.2 ps of setup and +5.2 ps of hold, against +8.2 ps (SS) and
+5.2 ps (FF) at sign-off; its shift session read +140.8 ps and +10.8 ps.
The model sessions read +8.9 and +29.6 ps at the slow corner, +47.6 and
+21.6 ps at the typical and +70.1 and +5.2 ps at the fast.

The views of revision C were built in run R023 at commit 677228e, after
its threshold swaps, and the target exited without error. Its func session
read +8.0 ps of setup and +5.4 ps of hold, against +8.0 ps (SS) and
+5.4 ps (FF) at sign-off; its shift session read +142.3 ps and +10.8 ps.
The model sessions read +8.7 and +29.8 ps at the slow corner, +47.6 and
+21.8 ps at the typical and +70.1 and +5.4 ps at the fast. These equal
the views of release 1.0 (run E008).

2. Figures
==========

The figures below are those of revision A of release 1.0.1, before the
core reset mend, measured by sign-off on the routed database with
extracted parasitics unless they are marked as estimates, in run R023 at
commit 808d509. They equal those of release 1.0 (run R022). The mended
revision A (run R030) had not yet been judged by sign-off when this
section was last changed; its routed database had 0 router violations
and, by the flow's own extraction, +5.06 ps of setup at SS and +4.31 ps
of hold at FF before its hold stage.

======================================  ==============================================  =======
Figure                                  Value                                           Run
======================================  ==============================================  =======
Core and die                            618.19 x 123.66 um, 620.35 x 125.82 um          R023
Cells, SLVT share                       80,931 cells, 8.6% SLVT                         R023
Scan flip-flops, chains                 10,872 in 8 chains, 1,557 bits shifted          R023
                                        through each
Setup at SS, func                       +8.0 ps, no endpoint misses                     R023
Setup at TT and FF, func                +47.6 ps, +70.4 ps                              R023
Setup at SS, shift                      +151.6 ps                                       R023
Hold in func at SS, TT and FF           +29.7 ps, +21.6 ps, +5.3 ps                     R023
Hold in shift at SS, TT and FF          +29.7 ps, +21.6 ps, +5.3 ps                     R023
core_clk insertion delay at SS          438.7 ps mean, 371.8 to 541.6 ps                R023
Port-register skew at SS                21.8 ps (core_clk), 15.8 ps (fab_clk)           R023
Clock-pin slew at TT                    45.0 ps at most                                 R023
Worst data slew at SS                   318.1 ps of 320 ps                              R023
Static IR drop at TT                    VDD 1.6281% (11.4 mV), VSS 1.9830% (estimate)   R023
Power on the workload at TT             119.4 mW (estimate)                             R023
======================================  ==============================================  =======

The revisions differ from these figures by a few ps, as listed below
from their sign-off runs in R023 (C's at commit 677228e), which equal
those of release 1.0 (R022, E005 and E008). Each table entry of B and C
is measured on the revision's own routed database.

======================================  ===================  ===================  ===================
Figure                                  A (R023)             B (R023)             C (R023)
======================================  ===================  ===================  ===================
Setup at SS, TT and FF, func (ps)       +8.0, +47.6, +70.4   +8.2, +47.6, +70.4   +8.0, +47.6, +70.4
Hold at SS, TT and FF, both modes (ps)  +29.7, +21.6, +5.3   +29.6, +21.5, +5.2   +29.8, +21.8, +5.4
Port-register skew at SS, core_clk      21.8 ps              21.8 ps              21.9 ps
Static IR drop, VDD and VSS (estimate)  1.6281%, 1.9830%     1.6281%, 1.9830%     1.6281%, 1.9830%
Power on the workload at TT (estimate)  119.4 mW             119.4 mW             119.4 mW
Cells, SLVT share                       80,931, 8.6%         81,051, 8.6%         81,148, 8.6%
======================================  ===================  ===================  ===================

Hold at FF in func mode is listed below by interface, for revision A's
routed database of release 1.0 (R022), which R023 rebuilt with the same
sign-off figures. Each figure is the worst path from or to the ports
of that interface, against the budgets of section 3.2 with their minimum
delay of 0, or the worst internal endpoint of its kind.

=====================================  ================  ==========
Paths                                  Worst hold at FF  Endpoints
=====================================  ================  ==========
channelizer inputs                     +27.2 ps          47
combiner input, out_ready              +32.2 ps          116
AHB-Lite inputs                        +22.3 ps          50
fab_rst_n                              +114.7 ps         9
in_ready                               +43.2 ps          1
combiner outputs                       +45.4 ps          38
AHB-Lite outputs                       +168.8 ps         34
internal, scan inputs                  +5.3 ps           10,864
internal, register data                +9.3 ps           10,703
internal, clock-gate enables           +52.1 ps          73
=====================================  ================  ==========

The inputs have the thinnest boundary margin. Their capture registers are
clocked 25 to 41 ps after the early arrival of the register that the
budgets count from, and about 27 ps of that is the 5% derate on the
block's own tree at FF. A neighbour that launches earlier than the block's
mean arrival takes that margin one for one. Inside the block nine
endpoints are under 10 ps, the worst being the scan connection from
u_bank1's command stage into u_bank3's pending_addr_q (+5.3 ps). Hold
inside a block can read 4 to 6 ps worse in the chip's flat timing than in
the block alone, so that path can fail at the chip level. Chip integration
should time hold at FF flat, with the delivered netlist and SPEF, rather
than only against the Liberty model.

The worst data slew at SS is 318.1 ps of the 320 ps limit, at bit 57 of
the coefficient write data into u_decimator (dco_wdata_q[57]). The bit
leaves u_config at the east end of the strip through two BUFx3 repeaters,
and its last 132 um run on M2 along the die's north edge. Four nets are
within 10% of the limit at SS, three such write-data bits and the
initialization-write fan-out of u_bank5 (81 loads in its pair channel). At
FF only that fan-out is within 10% (311.8 ps), because its load pins are
21% heavier at FF while the wire is the same. None of these nets reaches a
port, so the chip's loads and drivers cannot change them. Of the nets over
250 ps at SS only scan_in[2] connects to a port, at 274.6 ps with the
specified BUFx4 driver, and the chip must check that pin's slew with its
own driver and route.

3. Pins and port timing
=======================

3.1 Pins
--------

The pins are placed by edge as listed below. The LEF view gives their
exact positions. North and south pins are on M5, and west pins alternate
between M4 and M6 at a 0.5 um pitch.

=======  ====================================  =====  ==========================================
Edge     Ports                                 Pins   Position
=======  ====================================  =====  ==========================================
north    in_valid, in_ready, in_chan[4:0],     39     above u_input, near the centre of the edge
         in_i[15:0], in_q[15:0]
south    out_valid, out_ready, out_chan[4:0],  39     at the east end, below u_interpolator
         out_i[15:0], out_q[15:0]
west     ahb_* (AHB-Lite)                      88     west edge
west     core_clk, core_rst_n, fab_clk,        4      west edge, core_clk in the south band
         fab_rst_n                                    where the clock tree starts
west     scan_enable, scan_mode,               18     west edge
         scan_in[7:0], scan_out[7:0]
=======  ====================================  =====  ==========================================

The channelizer and the combiner abut the block, so their stream
registers should stand close to its north and south pins.

3.2 Budgets
-----------

The block takes the share of each cycle given below, and the rest belongs
to the neighbour. Each budget is an input or output delay counted from the
mean clock arrival at the block's registers. For an input it is the time
that the neighbour may use from its clock edge to the block's pin, and for
an output the time that the neighbour needs from the pin to its own
register. Every minimum delay is 0.

=====================  ========  ===========  ============  =====
Interface              Clock     Input delay  Output delay  Mode
=====================  ========  ===========  ============  =====
channelizer stream     core_clk  376 ps       376 ps        func
combiner stream        core_clk  330 ps       330 ps        func
AHB-Lite, fab_rst_n    fab_clk   2.0 ns       2.0 ns        func
every port but clocks  both      4.0 ns       4.0 ns        shift
=====================  ========  ===========  ============  =====

in_ready takes the budget of the channelizer stream and out_ready that of
the combiner stream. Every stream and AHB-Lite output comes straight from
a flip-flop, and every such input reaches a flip-flop through a few gates.
In func mode scan_in and scan_out are static and core_rst_n is
asynchronous, so each is bounded by one core period (941 ps) without clock
latency and has no hold check. scan_enable and scan_mode are constant in
both modes.

3.3 Drivers and loads
---------------------

Sign-off assumes the drivers and loads below. The Liberty models carry no
driver, so a weaker driver or a heavier load at the chip level is timed
against the models directly.

==================  =============================
Item                Assumed
==================  =============================
every input         driven by BUFx4_ASAP7_75t_L
AHB-Lite outputs    20 fF
other outputs       10 fF
==================  =============================

4. Clocks and resets
====================

4.1 Clocks
----------

The two clocks are asynchronous to each other. Their periods and
uncertainties are listed below.

=========  =========  ========  =============  ===========  ==========
Clock      Func       Shift     Setup          Hold         Duty cycle
                                uncertainty    uncertainty
=========  =========  ========  =============  ===========  ==========
core_clk   0.941 ns   10 ns     28 ps          8 ps         50% +/- 5%
fab_clk    4.0 ns     10 ns     28 ps          8 ps
=========  =========  ========  =============  ===========  ==========

The macro input registers use the falling edge of core_clk, so the duty
cycle must stay within its limit at the block's pin, and half-cycle paths
carry 75 ps of setup uncertainty. The chip balances its own tree to the
block's insertion delay, which each corner's Liberty model gives. The
block delivers a mean of 438.7 ps at SS, over the plan's aim of 400 ps,
with registers between 371.8 and 541.6 ps. The specification, section
7.2, gives its parts and what a shorter tree would take.

4.2 Resets
----------

The two resets are independent, and both clocks must run while either is
asserted. Their minimum lengths are listed below.

===========  =====================================  ==========================
Reset        Timing                                 Minimum length
===========  =====================================  ==========================
core_rst_n   asynchronous, low active, released     16 ns (16 core_clk and
             through the block's synchronizer,      4 fab_clk cycles)
             and in_ready and out_valid fall
             with it
fab_rst_n    AHB-Lite HRESETn, low active,          2 fab_clk cycles
             released synchronously to fab_clk
===========  =====================================  ==========================

At power-up both resets are asserted with both clocks running and may be
released in either order. After core_rst_n rises the block initializes
its history and state memories, in_ready rises at most 262 core cycles
later, and AHB-Lite accesses end with ERROR until then. A transfer in the
first fab_clk cycle after fab_rst_n rises is served. A reset of one domain
leaves the other domain's registers unchanged, and the registers written
over AHB-Lite return to their reset values on a core reset, but for the
coefficient staging register, which keeps its contents.

in_ready and out_valid fall without a clock as core_rst_n falls, so the
fall can come within the setup window of the channelizer's and the
combiner's registers at the next core_clk edge. The chip must reset both
neighbours' stream logic with core_rst_n, or ignore a transfer at that
edge.

5. Power
========

The block is fed over its M9 straps (1.6 um wide, a VDD and VSS pair every
20 um), which are its VDD and VSS pins in the LEF view. The chip connects
its bumps or its upper grid to them. M8 and M9 carry the block's power
meshes, and the abstract blocks every layer, so chip signals do not route
across the block.

The block's static IR drop is limited to 3% of the supply on each rail
(21 mV of 0.70 V at TT), measured from its M9 pins at the workload's
power with 93 mW counted for its 21 SRAMs (5 mW for each 256x128 macro
and 2 mW for each smaller one). The drops at the chip and block levels
add, so the chip must hold the drop from its supply to the block's M9
pins to what remains of its own limit. The block's own drop is 1.6281%
on VDD and 1.9830% on VSS in every revision (section 2), an estimate
because the SRAM power views are typical-only.

6. Registers by revision
========================

Every revision keeps the ports, the pins, the floorplan and the layout of
the register map. The revisions differ in the combiner samples and in the OVERLOAD register, as
listed below.

========  =============================================  ===============================
Revision  Combiner samples                               OVERLOAD (0x0008)
========  =============================================  ===============================
A         gain-scaled sample truncated                   reserved, reads 0
B         gain-scaled sample rounded half to even        reserved, reads 0
C         as B                                           sticky record of the first
                                                         channel whose gain reaches
                                                         GAIN_LIMIT.FLOOR
========  =============================================  ===============================

STATUS is the same in every revision. Its fields and those of OVERLOAD in
revision C are listed below.

=========  =====  =============  ======  =====  ======================================
Register   Bits   Field          Acc     Reset  Meaning
=========  =====  =============  ======  =====  ======================================
STATUS     0      PROTO_IDLE[0]  ro      0      prototype 0 is unused
STATUS     1      PROTO_IDLE[1]  ro      1      prototype 1 is unused
STATUS     2      CHAN_DROP      w1c     0      a sample tagged 24 to 31 was accepted
                                                since the bit was last cleared
OVERLOAD   0      VALID          w1c     0      a floor event occurred since the bit
                                                was last cleared (revision C)
OVERLOAD   12:8   CHAN           ro      0      channel of the first floor event,
                                                0 while VALID is 0 (revision C)
=========  =====  =============  ======  =====  ======================================

A floor event is a gain update with CTRL.AGC_EN at 1 that gives the floor
value. While VALID is 1, later floor events leave OVERLOAD unchanged. A
core reset clears CHAN_DROP and OVERLOAD, and a fabric reset leaves both
unchanged. A set and a clear in the same core cycle leave the bit set,
and OVERLOAD then records the new channel. An empty record reads 0, as the reserved address of revisions A and B does,
so software can poll OVERLOAD on every revision.

7. Streams and software
=======================

7.1 Streams
-----------

The block filters 24 channels, tagged 0 to 23, at 3.2 Msps each. In frame
order, where the samples of channels 0 to 23, taken in groups of 24 from
the first after a core reset, hold one sample of each channel in every
group, in_ready stays high at the full rate of 76.8 Msps once
initialization has ended, so the channelizer needs no buffer for the
block. Other orders fill the block's write buffer and are
then accepted at a lower rate, and they are processed correctly. Samples
tagged 24 to 31 are accepted whenever in_ready is high, never make it
fall, produce no output and set STATUS.CHAN_DROP. The carriers on those
tags must be served elsewhere in the chip.

In frame order each channel emits one output for every 24 input samples
of channels 0 to 23. out_valid stays high with the same sample until
out_ready takes it. When the channelizer stops, each channel keeps its
remaining phases until input resumes, so the combiner should not expect
the block to drain by itself. A combiner that is never ready stops the
interpolator, then the decimator and then in_ready, and nothing is lost.

7.2 Coefficients
----------------

The coefficient memories are not initialized and keep their contents
through a core reset. After power-up, software loads both prototypes
before the channelizer starts the stream. Each 64-bit coefficient word
takes two AHB-Lite writes, the low half (address bit 2 clear) first and
then the high half, which writes the whole word. A value of 0x8000 is
stored as 0x8001.

Each channel selects its prototype by its bit of PROTO_SEL, and a change
takes effect with the next decimation job of that channel. To change the
coefficients of a prototype that channels use, software takes these steps:

1. loads the new coefficients into the other prototype, if it is not
   already loaded,
2. switches the channels to the other prototype in PROTO_SEL,
3. waits until STATUS.PROTO_IDLE of the old prototype reads 1, which
   needs the channelizer stream running, since pending phases leave only
   as input arrives,
4. loads the old prototype, and switches the channels back if required.

8. Scan
=======

Scan is full: every register except the synchronizer stages is in one of
8 chains. The two stream handshake registers (in_ready and out_valid)
clear asynchronously and drive their ports directly from the flip-flop;
each sits in its chain behind a scan multiplexer, since ASAP7 has no scan
flip-flop with a clear. Chain 0 (scan_in[0] to
scan_out[0]) holds the fab_clk registers, and chains 1 to 7 hold the
core_clk registers, so no chain crosses a clock. Shift runs at 100 MHz on
both clocks with scan_enable and scan_mode at 1, and in func mode both are
held at 0. In scan_mode core_rst_n drives the core resets directly,
without their synchronizers. Clock gates are held open by scan_enable, and
falling-edge flip-flops stand ahead of rising-edge ones in each chain.

9. Typical-only SRAM views
==========================

The fakeram Liberty views have only a typical corner. Sign-off and the
hand-off sessions read the same typical view at every corner, with a 10%
derate on the macro arcs (0.90 early, 1.10 late). The following rest on
these views and are estimates:

- setup and hold of paths that start or end at an SRAM pin, at SS and FF,
- the load of the SRAM clock and input pins on the clock tree and nets at
  SS and FF, and with it part of the insertion delay that the Liberty
  models give,
- the power and the IR drop of section 2, whose SRAM share is the
  specification's allowance of 5 or 2 mW for each macro rather than a
  figure of the views.

No port arc of the Liberty models passes through an SRAM, because every
stream and AHB-Lite output comes straight from a flip-flop and every
input ends at a flip-flop.
