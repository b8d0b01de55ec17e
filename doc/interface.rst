..
   ===========================================================================
   interface.rst : ports, stream protocol and register map
   ===========================================================================

=========================
arequipa-agc interface
=========================

1. Ports
========

Every stream and AHB-Lite output comes straight from a flip-flop, and every
input reaches a flip-flop through at most a few gates. The ports are listed
below by interface.

=================  =====  ======  ========  ====================================
Port               Dir    Width   Clock     Function
=================  =====  ======  ========  ====================================
core_clk           in     1                 core clock, 1.0625 GHz
core_rst_n         in     1       async     core reset, low active
fab_clk            in     1                 fabric clock, 250 MHz
fab_rst_n          in     1       fab_clk   AHB-Lite HRESETn, low active
in_valid           in     1       core_clk  channelizer sample valid
in_ready           out    1       core_clk  block accepts a sample
in_chan            in     5       core_clk  channel number
in_i               in     16      core_clk  in-phase sample
in_q               in     16      core_clk  quadrature sample
out_valid          out    1       core_clk  combiner sample valid
out_ready          in     1       core_clk  combiner accepts a sample
out_chan           out    5       core_clk  channel number
out_i              out    16      core_clk  in-phase sample
out_q              out    16      core_clk  quadrature sample
ahb_hsel           in     1       fab_clk   HSEL
ahb_haddr          in     14      fab_clk   HADDR[13:0]
ahb_htrans         in     2       fab_clk   HTRANS
ahb_hwrite         in     1       fab_clk   HWRITE
ahb_hsize          in     3       fab_clk   HSIZE
ahb_hwdata         in     32      fab_clk   HWDATA
ahb_hready         in     1       fab_clk   HREADY
ahb_hrdata         out    32      fab_clk   HRDATA
ahb_hreadyout      out    1       fab_clk   HREADYOUT
ahb_hresp          out    1       fab_clk   HRESP
scan_enable        in     1                 scan shift enable
scan_mode          in     1                 scan test mode
scan_in            in     8                 scan chain inputs
scan_out           out    8                 scan chain outputs
=================  =====  ======  ========  ====================================

2. Streams
==========

Both streams transfer one sample on each rising edge of core_clk at which
valid and ready are both high. A sample is a 5-bit channel number and a
complex value of two 16-bit two's complement words.

2.1 Channelizer stream
----------------------

The channelizer may present samples in any channel order. In frame order,
where every 32 consecutive samples hold one sample of each channel in any
order, the block accepts 102.4 Msps with in_ready held high after
initialization, while out_ready is high and no AHB-Lite access to a
coefficient or state memory is waiting. Other orders are processed correctly, and in_ready may fall
while the write buffer waits for a decimation job (the specification,
section 3.7).

in_ready is low during reset and initialization, and while the write buffer
is full. in_ready comes from a flip-flop and falls while the buffer can
still take the samples that it has allowed. in_valid may rise and fall
freely, and in_chan, in_i and in_q are read only when in_valid and in_ready
are both high.

2.2 Combiner stream
-------------------

out_valid stays high with the same sample until out_ready takes it. The
samples of one channel leave in order, 16 phases per narrowband sample. The
order between channels is round robin, paced by the channelizer stream,
except that a channel whose next narrowband sample is waiting goes first
(the specification, section 3.6). A combiner that is never ready stops the
interpolator, which in turn stops the decimator and then in_ready.

3. AHB-Lite
===========

The port is an AHB-Lite slave on fab_clk. It decodes HADDR[13:0] and takes
32-bit transfers only. HBURST, HPROT and HMASTLOCK are not connected. An
access waits (HREADYOUT low) while it crosses to the core and back.

3.1 Responses
-------------

The response to an access depends on its size and on the state of the core.

=====================================  ========================================
Access                                 Response
=====================================  ========================================
HSIZE other than 3'b010                ERROR, no effect
core in reset or initializing          ERROR, no effect
core reset during the access           valid data and OKAY, or ERROR
unmapped address                       OKAY, read 0, write ignored
write to a read-only register          OKAY, no effect
any other                              OKAY after the core completes it
=====================================  ========================================

An ERROR response takes two cycles, as AHB-Lite requires. The fabric side
learns that initialization has ended through a two-stage synchronizer, so
accesses in the first 4 fab_clk cycles after in_ready rises can still end
with ERROR. A register access takes 5 fab_clk cycles in the data phase,
and a coefficient or state access up to one decimation job more. A write completes
only after the core has performed it, so a read that follows a write sees
the written value.

3.2 Register map
----------------

The registers are 32 bits wide. Bits not listed read 0 and ignore writes.

=========  ==========  ====  ==========  ======================================
Offset     Name        Acc   Reset       Fields
=========  ==========  ====  ==========  ======================================
0x0000     CTRL        rw    0x3         0 AGC_EN, 1 SQ_EN
0x0004     STATUS      ro    0x2         0 PROTO_IDLE[0], 1 PROTO_IDLE[1]
0x0008     OVERLOAD    ro    0x0         reserved for the overload flag,
                                         reads 0
0x000C     PROTO_SEL   rw    0x0         bit c selects the prototype of
                                         channel c
0x0010     AGC_REF     rw    0x2000      15:0 reference level
0x0014     AGC_SHIFT   rw    0x40802     3:0 ATTACK, 11:8 DECAY,
                                         19:16 DETECT
0x0018     GAIN_LIMIT  rw    0xFFFF0100  15:0 FLOOR, 31:16 CEILING
0x001C     SQ_OPEN     rw    0x200       23:0 open threshold
0x0020     SQ_CLOSE    rw    0x100       23:0 close threshold
0x0024     SQ_HANG     rw    0x40        15:0 hang time in narrowband
                                         samples
0x0400     CH_GAIN     ro    0x1000      15:0 gain g of channel c, at
+ 16c                                    0x0400 + 16c
0x0404     CH_DETECT   ro    0x0         31:0 detector d of channel c
+ 16c
0x0408     CH_SQUELCH  ro    0x0         15:0 hang, 16 open
+ 16c
0x1000     DCOEF       rw    none        decimator coefficients
- 0x17FF
0x2000     ICOEF       rw    none        interpolator coefficients
- 0x27FF
=========  ==========  ====  ==========  ======================================

STATUS reads the prototype-idle flags of the specification, section 3.4.
The channel state registers read the state that the last processed
narrowband sample of that channel wrote. Each read is one access to the
state memories, so the three registers of one channel may come from
different samples.

3.3 Coefficient windows
-----------------------

Each 64-bit coefficient word takes two AHB-Lite addresses. Bit 2 of the
address selects the half: the low half holds lanes 1 and 0 (bits 31:16 and
15:0), and the high half lanes 3 and 2. A write to the low half is held in
a staging register. A write to the high half writes the whole word, with
the staged low half. Software therefore writes the low half first. Reads
return the selected half of the stored word and do not touch the staging
register. Every 16-bit value 0x8000 written is stored as 0x8001.

=========  ===============================  ===================================
Window     Word index from offset           Lane l of the word holds
=========  ===============================  ===================================
DCOEF      (offset - 0x1000) >> 3 =         h_P[511 - 4j - l]
           {P, j[6:0]}
ICOEF      (offset - 0x2000) >> 3 =         f_P[16 (4j + l) + p]
           {P, p[3:0], j[2:0]}
=========  ===============================  ===================================

4. Where requests meet
======================

The outcome, or the freedom of order, is defined for each case where two
requests can meet on one address or resource.

===============================================  ==============================
Case                                             Outcome
===============================================  ==============================
Sample whose channel is held by a hazard rule    in_ready low until the rule
                                                 releases it, then accepted in
                                                 order
AHB-Lite access to a coefficient or state        waits until the current job,
memory during a job                              output or sample ends, at
                                                 most one decimation job
Coefficient write to a prototype in use          accepted; outputs that read
                                                 the words while they change
                                                 may use old or new values
PROTO_SEL change in mid-frame                    each narrowband sample uses
                                                 the select bit read when its
                                                 decimation job starts
Parameter write during traffic                   each sample sees all old or
                                                 all new fields of the
                                                 register; which sample first
                                                 sees the new value is free
AHB-Lite access while core_rst_n is low or       ERROR
the core initializes
Access in progress when core_rst_n falls         valid data and OKAY, or ERROR
fab_rst_n low during an access                   the access is abandoned; the
                                                 core may or may not have
                                                 performed a write
Access in the first fab_clk cycle after          served
fab_rst_n rises
Combiner not ready                               the stream stops without loss
===============================================  ==============================
