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
in_chan            in     5       core_clk  channel number, 0 to 23 served
in_i               in     16      core_clk  in-phase sample
in_q               in     16      core_clk  quadrature sample
out_valid          out    1       core_clk  combiner sample valid
out_ready          in     1       core_clk  combiner accepts a sample
out_chan           out    5       core_clk  channel number, 0 to 23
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

The block serves channels 0 to 23, and the channelizer may present their
samples in any channel order. In frame order, where the samples of
channels 0 to 23, taken in groups of 24 from the first after a core reset,
hold one sample of each channel in every group, the block accepts them at
76.8 Msps (one every 13.83 core cycles), or at a lower rate with evenly
spaced samples, with in_ready held high after initialization, while
out_ready is high and no AHB-Lite access to a coefficient or state memory
is waiting.
This holds with two channels of the same decimation phase side by side
(the specification, section 3.3). Other orders are processed correctly,
and in_ready may fall while the write buffer waits for a decimation job
(the specification, section 3.7).

A sample tagged 24 to 31 is accepted whenever in_ready is high and then
discarded. It never causes in_ready to fall, takes no place in the write
buffer, changes no output and does not count toward the 24-sample frame of
output pacing (section 2.2). It sets STATUS.CHAN_DROP (section 3.2).
Tagged samples may stand anywhere in the stream, in the cycles between the
samples of channels 0 to 23.

in_ready is low during reset and initialization, and while the write buffer
is full. in_ready comes from a flip-flop and falls while the buffer can
still take the samples that it has allowed. in_valid may rise and fall
freely, and in_chan, in_i and in_q are read only when in_valid and in_ready
are both high.

2.2 Combiner stream
-------------------

out_valid stays high with the same sample until out_ready takes it. The
samples of one channel leave in order, 16 phases per narrowband sample, and
out_chan is always 0 to 23. The order between channels is round robin,
paced by the channelizer stream, except that a channel whose next
narrowband sample is waiting goes first (the specification, section 3.6).

Pacing counts the accepted samples of channels 0 to 23 in frames of 24.
Each channel gets one output credit at the end of every frame and holds at
most one. A channel with pending phases sends an output when it holds a
credit or when its next narrowband sample is waiting, so in frame order
each channel sends one output per 24 input samples. When the stream stops
(a burst of one channel, or a combiner stall of several frames), the
second condition still drains the waiting channel, so the block never
locks up. A combiner that is never ready stops the interpolator, which in
turn stops the decimator and then in_ready, and nothing is lost.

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
with ERROR. An access that needs no memory (every access but reads of the
coefficient windows and of the channel state registers, and writes of a
high coefficient half) takes 5 fab_clk cycles in the data phase, or 6 when
its address phase is the last data cycle of an OKAY access. An access to a
memory takes up to one decimation job more. A write completes
only after the core has performed it, so a read that follows a write sees
the written value.

3.2 Register map
----------------

The registers are 32 bits wide. Bits not listed read 0 and ignore writes.

=========  ==========  ======  ==========  ====================================
Offset     Name        Acc     Reset       Fields
=========  ==========  ======  ==========  ====================================
0x0000     CTRL        rw      0x3         0 AGC_EN, 1 SQ_EN
0x0004     STATUS      ro,     0x2         0 PROTO_IDLE[0], 1 PROTO_IDLE[1],
                       w1c                 2 CHAN_DROP
0x0008     OVERLOAD    ro      0x0         reserved for the overload flag,
                                           reads 0
0x000C     PROTO_SEL   rw      0x0         23:0, bit c selects the prototype
                                           of channel c
0x0010     AGC_REF     rw      0x2000      15:0 reference level
0x0014     AGC_SHIFT   rw      0x40802     3:0 ATTACK, 11:8 DECAY,
                                           19:16 DETECT
0x0018     GAIN_LIMIT  rw      0xFFFF0100  15:0 FLOOR, 31:16 CEILING
0x001C     SQ_OPEN     rw      0x200       23:0 open threshold
0x0020     SQ_CLOSE    rw      0x100       23:0 close threshold
0x0024     SQ_HANG     rw      0x40        15:0 hang time in narrowband
                                           samples
0x0400     CH_GAIN     ro      0x1000      15:0 gain g of channel c
+ 16c
0x0404     CH_DETECT   ro      0x0         31:0 detector d of channel c
+ 16c
0x0408     CH_SQUELCH  ro      0x0         15:0 hang, 16 open
+ 16c
0x1000     DCOEF       rw      none        decimator coefficients
- 0x17FF
0x2000     ICOEF       rw      none        interpolator coefficients
- 0x27FF
=========  ==========  ======  ==========  ====================================

The channel state registers exist for c = 0 to 23 (offsets 0x0400 to
0x057F). They read the state that the last processed narrowband sample of
that channel wrote. Each read is one access to the state memories, so the
three registers of one channel may come from different samples. Offsets
0x0580 to 0x05FF, where channels 24 to 31 would stand, are unmapped.

The fields of STATUS are listed below.

=====  =============  ======  =====  ==========================================
Bits   Field          Acc     Reset  Meaning
=====  =============  ======  =====  ==========================================
0      PROTO_IDLE[0]  ro      0      prototype 0 is unused (the specification,
                                     section 3.4)
1      PROTO_IDLE[1]  ro      1      prototype 1 is unused
2      CHAN_DROP      w1c     0      a sample tagged 24 to 31 was accepted
                                     and discarded since the bit was last
                                     cleared
31:3                  ro      0      reads 0
=====  =============  ======  =====  ==========================================

CHAN_DROP is set at most 3 core_clk cycles after the cycle in which a
tagged sample is accepted. It stays set until software writes 1 to bit 2
of STATUS or a core reset. A write with bit 2 at 0 leaves it unchanged, and
writes to the other bits of STATUS are ignored. A set and a clear in the
same core cycle leave the bit set.

A STATUS read returns CHAN_DROP = 1 when a tagged sample was accepted
before the read's address phase and no clear has been performed since that
sample was accepted. A clearing write takes effect before its OKAY
response, so a later read returns 0 when no tagged sample was accepted
after the write's address phase. A tagged sample accepted after that
address phase may or may not be seen by the read.

3.3 Coefficient windows
-----------------------

Each 64-bit coefficient word takes two AHB-Lite addresses. Bit 2 of the
address selects the half: the low half holds lanes 1 and 0 (bits 31:16 and
15:0), and the high half lanes 3 and 2. A write to the low half is held in
a staging register. A write to the high half writes the whole word, with
the staged low half. Software therefore writes the low half first. DCOEF
and ICOEF share one staging register, which keeps its value through a core
reset. Reads return the selected half of the stored word and do not touch
the staging register. Every 16-bit value 0x8000 written is stored as 0x8001.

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
Sample whose channel is held by a hazard rule,   waits in the write buffer and
or whose bank a decimation job owns              is written in order when the
                                                 rule or the job releases it.
                                                 in_ready falls only when the
                                                 buffer is full
Next sample of a channel whose job still runs,   waits in the write buffer
as when a same-phase pair stands side by side    until the job's last read.
                                                 in_ready stays high in frame
                                                 order at 76.8 Msps
Write to a bank during a job on that bank        waits until the job's last
                                                 read
Narrowband sample from u_gain and interpolator   the history write takes a
reads of the history memory                      read slot and a write slot
                                                 between two outputs, and each
                                                 output keeps its 11 cycles
Sample tagged 24 to 31                           accepted and discarded, sets
                                                 STATUS.CHAN_DROP, in_ready
                                                 unchanged
CHAN_DROP set and a clearing write in the same   CHAN_DROP stays 1
core cycle
Tagged sample accepted after the address phase   CHAN_DROP may read 0 or 1
of a clearing write                              after the write
core_rst_n while CHAN_DROP is 1                  CHAN_DROP reads 0 after the
                                                 reset
AHB-Lite access to a coefficient or state        waits until the current job,
memory during a job                              output or sample ends, at
                                                 most 183 core cycles
Coefficient write to a prototype in use          accepted. Outputs that read
                                                 the words while they change
                                                 may use old or new values
PROTO_SEL change in mid-frame                    each narrowband sample uses
                                                 the select bit read when its
                                                 decimation job starts
Parameter write during traffic                   each sample sees all old or
                                                 all new fields of the
                                                 register. A new value is seen
                                                 by every narrowband sample
                                                 whose decimation job starts
                                                 after the write's OKAY, and
                                                 by none whose first output
                                                 phase left before the
                                                 write's address phase
AHB-Lite access while core_rst_n is low or       ERROR
the core initializes
Access in progress when core_rst_n falls         valid data and OKAY, or
                                                 ERROR. A write that ends
                                                 with OKAY may leave its
                                                 value or the reset value
fab_rst_n low during an access                   the access is abandoned. The
                                                 core may or may not have
                                                 performed a write. The next
                                                 access waits until a memory
                                                 access that the core had
                                                 started ends, up to 183 core
                                                 cycles
Access in the first fab_clk cycle after          served
fab_rst_n rises
Combiner not ready                               the stream stops without loss
===============================================  ==============================
