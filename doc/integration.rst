..
   ===========================================================================
   integration.rst : integration notes for the chip team
   ===========================================================================

==================================
arequipa-agc integration notes
==================================

arequipa-agc is a hard block of about 600 x 120 um that stands between the
channelizer to the north and the transmit combiner to the south. It takes
the channelizer stream on its north edge, returns the combiner stream on
its south edge, and is configured over AHB-Lite from the west. The block's
function, ports and registers are given in *arequipa-agc specification*
and *arequipa-agc interface*. Sizes below follow the specification, section
6, and are planned until the first layout is built.

1. Pins
=======

The pins are placed by edge as listed below. The LEF view of the build
gives their exact positions.

=======  ====================================  ======  ===============================================
Edge     Ports                                 Count   Position
=======  ====================================  ======  ===============================================
north    in_valid, in_ready, in_chan[4:0],     39      above u_input, near the centre of the edge
         in_i[15:0], in_q[15:0]                        (x about 230 to 270 um)
south    out_valid, out_ready, out_chan[4:0],  39      at the east end, below u_interpolator
         out_i[15:0], out_q[15:0]
west     ahb_* (AHB-Lite)                      88      west edge, at a 0.5 um pitch on M4 and M6
west     core_clk, core_rst_n, fab_clk,        4       west edge, core_clk in the south part where the
         fab_rst_n                                     clock trunk starts
west     scan_enable, scan_mode,               18      west edge
         scan_in[7:0], scan_out[7:0]
=======  ====================================  ======  ===============================================

North and south pins are on M5. The channelizer and combiner abut the
block, so their stream registers should stand close to these pins.

2. Port timing
==============

2.1 Budgets
-----------

The block takes the share of each cycle given below, and the rest belongs
to the neighbour. Each budget is an input or output delay counted from the
mean clock arrival at the block's port registers. For an input it is the
time that the neighbour may use from its clock edge to the block's pin,
and for an output the time that the neighbour needs from the pin to its
own register.

=====================  ===========  =============  =============  ===============
Interface              Clock        Input delay    Output delay   Mode
=====================  ===========  =============  =============  ===============
channelizer stream     core_clk     376 ps         376 ps         func
combiner stream        core_clk     330 ps         330 ps         func
AHB-Lite, fab_rst_n    fab_clk      2.0 ns         2.0 ns         func
all data ports         both         4.0 ns         4.0 ns         shift (10 ns)
scan ports             none         static         static         func
core_rst_n             none         asynchronous                  both
=====================  ===========  =============  =============  ===============

The ready signals take the budget of their own stream. Every stream and
AHB-Lite output comes straight from a flip-flop, and every such input
reaches a flip-flop through at most a few gates.

2.2 Drivers and loads
---------------------

The block's timing assumes the drivers and loads below. A stronger load or
a weaker driver at the chip level must be checked against the block's
Liberty view.

==================  ==========================================
Item                Assumed
==================  ==========================================
every input         driven by BUFx4_ASAP7_75t_L, clocks too
stream outputs      10 fF
AHB-Lite outputs    20 fF, for the route to the fabric
other outputs       10 fF
==================  ==========================================

2.3 Clocks
----------

core_clk runs at 1.0625 GHz (0.941 ns) and fab_clk at 250 MHz, and the two
are asynchronous to each other. The duty cycle of core_clk must stay within
50% +/- 5% at the block's pin, because the macro input registers use its
falling edge. The block's budgets count from the mean arrival inside the
block, so the chip balances its own tree to the block's insertion delay,
which the Liberty view gives. The plan holds that delay to 400 ps at SS.

3. Streams
==========

3.1 Channelizer stream and frame order
--------------------------------------

The block filters 24 channels, tagged 0 to 23, at 3.2 Msps each. The full
rate of 76.8 Msps is specified for frame order, in which every 24
consecutive samples of these channels hold one sample of each channel in
any order. In frame order at 76.8 Msps in_ready stays high once
initialization has ended, so the channelizer needs no buffer for the block.
Samples that wait for a decimation job are held in the block's write
buffer. Orders that are not frame orders, such as bursts of one channel,
fill that buffer and are then accepted at a lower rate, and they are
processed correctly.

Samples tagged 24 to 31 are accepted whenever in_ready is high, never make
it fall, and are discarded. They produce no output, and the carriers that
the channelizer sends on those tags must be served elsewhere in the chip.
Each one sets STATUS.CHAN_DROP, which software can poll to find a
channelizer that is configured for more carriers than the block serves.

3.2 Combiner stream and output pacing
-------------------------------------

Outputs are paced by the channelizer stream. In frame order each channel
emits one output for every 24 input samples of channels 0 to 23, at its
own 3.2 Msps, and the 16 phases of a narrowband sample are spread over the
16 frames that form the next narrowband sample. Samples tagged 24 to 31
do not count toward these frames. out_valid stays high with the same sample until
out_ready takes it. When the channelizer stops, each channel keeps its
remaining phases until input resumes, so the combiner should not expect
the block to drain by itself. A combiner that is never ready stops the
interpolator, then the decimator and then in_ready, and nothing is lost.

4. Resets
=========

The two resets are independent. Their minimum lengths are those of the
specification, section 5.2 (16 ns for core_rst_n and two fab_clk cycles for
fab_rst_n), and both clocks must run while either reset is asserted.
core_rst_n may be asserted and released at any time, and the block
synchronizes its release. fab_rst_n is the AHB-Lite HRESETn and must be
released synchronously to fab_clk.

At power-up both resets are asserted with both clocks running and may be
released in either order. After core_rst_n rises the block initializes its
history and state memories, in_ready rises at most 262 core cycles later,
and AHB-Lite accesses end with ERROR until then. A transfer in the first
fab_clk cycle after fab_rst_n rises is served. A reset of one domain alone
leaves the other domain's registers unchanged, and the registers written
over AHB-Lite return to their reset values on a core reset.

5. Software
===========

5.1 Loading coefficients
------------------------

The coefficient memories are not initialized and keep their contents
through a core reset. After power-up, software loads both prototypes
before the channelizer starts the stream. Each 64-bit coefficient word
takes two AHB-Lite writes, the low half (address bit 2 clear) first and
then the high half, which writes the whole word. The layout of the DCOEF
and ICOEF windows is given in the interface document, section 3.3. A value
of 0x8000 is stored as 0x8001.

5.2 Switching prototypes
------------------------

Each channel selects its prototype by its bit of PROTO_SEL. A change takes
effect with the next decimation job of that channel, and every narrowband
sample keeps the prototype that its job started with. To change the
coefficients of a prototype that channels use, software takes these steps:

1. loads the new coefficients into the other prototype, if it is not
   already loaded,
2. switches the channels to the other prototype in PROTO_SEL,
3. waits until STATUS.PROTO_IDLE of the old prototype reads 1,
4. loads the old prototype, and switches the channels back if required.

Coefficient writes to a prototype in use are accepted, but the outputs
that read the words while they change may use a mix of old and new values.

5.3 Dropped carriers
--------------------

STATUS.CHAN_DROP (bit 2) is set when a sample tagged 24 to 31 arrives and
stays set. Software clears it by writing 1 to bit 2 of STATUS. The other
STATUS bits are read-only, so the clearing write needs no read before it.
If a tagged sample arrives in the cycle of the clear, the bit stays set.
A core reset also clears it.

6. Power
========

The block is fed over its M9 straps, which are its VDD and VSS pins, and
the chip connects its bumps or its upper grid to them. M8 and M9 carry the
block's power meshes, so chip signals do not route across the block.

The block's static IR drop is held to 3% of the supply on each rail,
measured from its M9 pins at its workload power, with 93 mW counted for
its 21 SRAM macros. The drops at the chip and block levels add, so this 3%
is part of the chip's budget, and the chip must hold the drop from its
supply to the block's M9 pins to what remains of its own limit. The
logic's power is to be measured on the workload run and given with the
hand-off views.

7. Scan
=======

Scan is full, in 8 chains. Chain 0 (scan_in[0] to scan_out[0]) holds the
fab_clk registers, and chains 1 to 7 hold the core_clk registers, so no
chain crosses a clock. Shift runs at 100 MHz on both clocks with
scan_enable and scan_mode at 1, and in func mode both are held at 0. In
scan_mode core_rst_n drives the core reset directly, without its
synchronizer. Clock gates are held open by scan_enable. Falling-edge
flip-flops stand ahead of rising-edge ones in each chain. The length of
each chain is set when the chains are stitched after placement and is
reported with the hand-off views.

8. Hand-off views
=================

The hand-off views are produced by make from the routed database of a
clean checkout, and none has been built yet. They are listed below. Their timing rests on typical-only SRAM
views with a 10% derate, so the SRAM paths in them are estimates.

=========  ====================================================
View       Content
=========  ====================================================
GDS        full layout, macros included
LEF        abstract with pins, obstructions and the M9 supply
           pins
Liberty    timing model at SS, TT and FF, each written in a
           session of its own
netlist    final gate-level Verilog, scan included
SPEF       extracted parasitics at each corner
SDC        constraints of the func and shift modes
=========  ====================================================
