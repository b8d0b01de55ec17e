..
   ===========================================================================
   spec.rst : arequipa-agc block specification
   ===========================================================================

==============================
arequipa-agc specification
==============================

1. Function
===========

arequipa-agc filters 32 uplink channels of a channel-selective repeater.
Each channel arrives at DC at 3.2 Msps on the channelizer stream. The block
decimates each channel by 16 through a 512-tap low-pass filter, levels it
with a fast-attack, slow-decay gain loop, zeroes it while it is idle, and
interpolates it by 16 back to 3.2 Msps for the transmit combiner. Each
channel selects one of two filter prototypes (12.5 kHz or 25 kHz channel
spacing), which software loads over AHB-Lite.

The core clock runs at 1.0625 GHz (941 ps). The channelizer delivers
102.4 Msps in all, one sample every 10.38 core cycles, and the combiner
stream returns the same rate. The ports and registers are given in the
interface document (*arequipa-agc interface*), and integration data in
*arequipa-agc integration notes*.

1.1 Rates and load
------------------

The rates below follow from the channel count and the tap arrays of four
complex taps per cycle.

============================================  ==================  ===========
Quantity                                      Value               Unit
============================================  ==================  ===========
Channels                                      32
Input rate per channel                        3.2                 Msps
Aggregate input rate                          102.4               Msps
Core cycles per aggregate input sample        10.38               cycles
Narrowband rate per channel                   200                 ksps
Decimator cycles per narrowband sample        512 / 4 = 128       cycles
Interpolator cycles per output sample         32 / 4 = 8          cycles
Decimator load at full rate                   6.4 M x 128         819.2 Mcycles/s
Interpolator load at full rate                102.4 M x 8         819.2 Mcycles/s
Array load at 1.0625 GHz                      77.1                %
============================================  ==================  ===========

TAPS_PER_CYCLE is 4. The plan accepts 3 taps (24 channels) if the first
synthesis counts 57,000 cells or more. Section 9.3 records the count.

2. Signal processing
====================

Every operation below is bit-exact. The reference model in model/ follows
it, and the testbench compares the block with it sample by sample for each
channel.

2.1 Formats
-----------

The formats used in the signal path are listed below. Signed values are
two's complement.

=====================  ========  =========  ==================================
Quantity               Bits      Kind       Notes
=====================  ========  =========  ==================================
x (input I, Q)         16        signed     in_i, in_q
h, f (coefficients)    16        signed     -32767 to 32767, 0x8000 is stored
                                            as 0x8001
acc (accumulators)     40        signed     exact, cannot overflow
y' (narrowband)        25        signed     acc >>> 15
g (gain)               16        unsigned   Q4.12, 0x1000 is unity
z (scaled sample)      16        signed     after gain and squelch
d (detector)           32        unsigned   U24.8
u (output I, Q)        16        signed     out_i, out_q
=====================  ========  =========  ==================================

The operator >>> is an arithmetic right shift, which rounds toward minus
infinity. sat16(v) limits v to -32768 .. 32767.

2.2 Decimation
--------------

Let x_c[i] be the i-th sample of channel c accepted since the last core
reset (i = 0, 1, ...), with x_c[i] = 0 for i < 0. Channel c has the
decimation phase s_c = c mod 16. Narrowband sample m of channel c is formed
when sample n = 16m + 15 - s_c is accepted:

    acc_I = sum(k = 0..511) h_P[k] * x_I[n - k]
    y'_I[m] = acc_I >>> 15

and likewise for Q. P is the prototype that bit c of PROTO_SEL selects when
the decimation job of sample m starts (section 3.4). The first narrowband
sample of channel c therefore follows its (16 - s_c)-th input sample. The
bound |h| <= 32767 keeps |acc| below 2^39, so the 40-bit accumulator is
exact.

2.3 Gain, detector and squelch
------------------------------

Each channel keeps a state word: gain g, detector d, squelch flag open and
hang counter hang. After a core reset every channel holds g = 0x1000,
d = 0, open = 0 and hang = 0. For narrowband sample m the state read is the
one written by sample m - 1, and the new state is written before sample
m + 1 of the same channel is processed.

Gain scaling uses the stored gain:

    p_I = y'_I * g                           (41-bit signed product)
    z_I = sat16(p_I >>> 12)                  (truncation)

and likewise for Q. The detector follows the unscaled sample:

    a  = min(max(|y'_I|, |y'_Q|), 2^24 - 1)
    d' = d + (((a << 8) - d) >>> DETECT)      (33-bit signed difference)
    e  = d' >> 8                              (24-bit detector level)

The squelch uses the new detector level:

    if e >= SQ_OPEN:               open' = 1, hang' = SQ_HANG
    elif open and e >= SQ_CLOSE:   open' = 1, hang' = SQ_HANG
    elif open and hang != 0:       open' = 1, hang' = hang - 1
    else:                          open' = 0, hang' = 0

The output sample is z when open' is 1 or CTRL.SQ_EN is 0, and zero
otherwise (both I and Q).

The gain update measures the scaled sample before squelch,
L = max(|z_I|, |z_Q|) with |-32768| = 32768, and computes the new gain in
18-bit unsigned arithmetic:

    if L > AGC_REF:   t = g - (g >> ATTACK)             (fast attack)
    else:             t = g + (g >> DECAY) + 1           (slow decay)
    g' = max(FLOOR, min(CEILING, t))

When CTRL.AGC_EN is 0 the gain is held (g' = g), and the detector and
squelch still update. A parameter register written while traffic runs
takes effect at a sample boundary. One narrowband sample uses either all
old or all new values of one register, and which sample first sees the new
value is free.

2.4 Interpolation
-----------------

Let z_c[m] be the output of section 2.3 for channel c, with z_c[m] = 0 for
m < 0. The 16 output phases of narrowband sample m are

    acc_I = sum(q = 0..31) f_P[16q + p] * z_I[m - q]       p = 0..15
    u_I[16m + p] = sat16(acc_I >>> 15)

and likewise for Q. P is the prototype carried with z_c[m] from its
decimation job, so all 16 phases of one narrowband sample use the same
prototype. The phases of sample m leave the block in the order p = 0..15.

3. Data flow and scheduling
===========================

3.1 Units
---------

The block is one flat level, arequipa_agc, built from the units below.
Instance names are fixed, since scripts and reports find cells by them.

==================  =========  ===============================================
Instance            Clock      Contents
==================  =========  ===============================================
u_input             core_clk   input skid register, 32 write pointers, write
                               command issue, frame counter
u_bank0..u_bank15   core_clk   one 256x128 history macro, read-modify-write
                               merge, one stage of the read and write buses
u_decimator         core_clk   4 complex taps, coefficient macro, two 40-bit
                               accumulators
u_gain              core_clk   gain multiply, detector, gain update, squelch,
                               two state macros
u_interpolator      core_clk   4 complex taps, history and coefficient macros,
                               pending phases, output skid register
u_scheduler         core_clk   decimation job queue, bank ownership
u_ahb               fab_clk    AHB-Lite slave, request and response holding
                               registers
u_config            core_clk   control and per-channel registers, coefficient
                               and state access
u_reset_core        core_clk   core reset synchronizer, scan bypass,
                               initialization counter
==================  =========  ===============================================

3.2 History write
-----------------

Channel c has a 9-bit write pointer, reset to s_c. Sample x_c[i] is written
at pointer position s_c + i (mod 512), which is word (pointer >> 2) and lane
(pointer mod 4) of the channel's 128 words. Channel c's words are addresses
128 * (c >> 4) to 128 * (c >> 4) + 127 of bank c mod 16. A lane holds I in
its low 16 bits and Q in its high 16 bits, and lane l occupies bits
32l + 31 .. 32l of the word.

Each bank carries out its commands in the order issued. A write is a
read-modify-write: the word is read, one lane is replaced and the word is
written on the following cycle.

3.3 Decimation jobs
-------------------

When a channel's pointer reaches a multiple of 16, its newest sample
completes a group. The channel joins the decimation queue only once its bank
reports that this sample's merge is written. u_scheduler starts the oldest
queued job whenever the decimator is free and its bank has no write in
flight. The job owns the bank until its last read, and reads the channel's
128 words oldest first, starting at the word that follows the newest
sample. Since the newest sample always sits in lane 3, a job reads lanes in
natural order and needs no rotation. Coefficient word j of the job's
prototype is read with history word j.

3.4 Prototype selection
-----------------------

A decimation job latches bit c of PROTO_SEL when it starts. The latched
prototype travels with the narrowband sample through u_gain and into the
interpolator, which uses it for all 16 phases. STATUS.PROTO_IDLE[P] reads 1
when no channel selects prototype P and no queued or running decimation
job, no sample in u_gain and no pending interpolation uses it. Software
switches channels away from a prototype, waits for PROTO_IDLE, and then
loads it.

Coefficient writes to a prototype in use are accepted. The outputs that
read the changed words while they change may use any mix of old and new
coefficients. Nothing else is affected.

3.5 Gain stage
--------------

u_gain takes one narrowband sample at a time. It reads the channel's state
from both state macros, computes section 2.3 and writes the state back. A
pass from read to write ends within 16 cycles. Narrowband samples of one
channel are at least 128 cycles apart, so the gain written for sample m
always scales sample m + 1.

3.6 Interpolation and output pacing
-----------------------------------

A squelched sample is written to the channel's slot in the interpolator
history, which gives the channel 16 pending phases. The interpolator serves
channels in round-robin order of channel number, one output a turn, and
each output takes exactly 8 array cycles.

Outputs are paced by the channelizer stream. u_input counts accepted
samples modulo 32 and signals a frame tick each time the count wraps. At
each tick every channel receives one output credit, and a channel holds at
most one credit. A channel is eligible when it has a pending phase and
either holds a credit or has its next narrowband sample waiting at the
interpolator's input. Each output spends the channel's credit. In frame
order each channel therefore emits one output per 32 input samples, at its
own input rate, and the 16 phases of a narrowband sample are spread over
the 16 frames that form the next one. The last narrowband sample of a
stream is emitted as further input arrives.

3.7 Hazard rules
----------------

Three hazards are closed by rule. Each has an assertion in the RTL.

=========================================  ===================================
Hazard                                     Rule
=========================================  ===================================
A new sample overwrites the oldest word    u_input holds a channel's next
of a job that is about to be queued, is    sample (in_ready low) from the
queued or is running                       acceptance of its group-completing
                                           sample until the job's last
                                           history read
A read-modify-write meets a decimator      the job owns its bank, and writes
read of the same bank                      to that bank wait until its last
                                           read
A new narrowband sample overwrites a word  u_gain holds the sample until the
that a pending phase still needs           channel has no pending phase, and
                                           the decimator stalls behind it
=========================================  ===================================

A held sample stops the stream, since the channelizer stream is in order.
The first rule covers the window between acceptance and queueing, in which
two samples of one channel in consecutive cycles would otherwise overwrite
the oldest word of the window.

3.8 Throughput
--------------

The full rate of 102.4 Msps is specified for frame order, in which every 32
consecutive input samples hold one sample of each channel in any order.
Round-robin order (0, 1, 2, ... 31) is the reference workload. Channels c
and c + 16 then complete groups half a frame apart, each frame starts two
jobs at least 155 cycles apart, the queue never holds more than one job and
in_ready stays high. Other orders, such as bursts of one channel, are
processed correctly at a lower rate.

4. Memories
===========

The block holds 21 single-port macros of the ASAP7 platform. None has a
write mask, and none is reset.

==============================  =================  ===========================
Instance                        Macro              Contents
==============================  =================  ===========================
u_bank0..15                     fakeram_256x128    history, two channels each
u_interpolator history          fakeram_256x128    32 narrowband samples of
                                                   each channel
u_decimator coefficients        fakeram_256x64     h of both prototypes
u_interpolator coefficients     fakeram_256x64     f of both prototypes
u_gain state 0 and 1            fakeram_32x46      channel state
==============================  =================  ===========================

4.1 Layouts
-----------

The word layouts are given below. Lane l of a 128-bit word is bits
32l + 31 .. 32l (I low, Q high), and lane l of a 64-bit word is bits
16l + 15 .. 16l.

======================  ===========================  =========================
Memory                  Address                      Lane l of word
======================  ===========================  =========================
history bank b          {c >> 4, word[6:0]}          sample at pointer
                                                     4 * word + l of channel
                                                     c = b + 16 (c >> 4)
interpolator history    {c[4:0], slot[2:0]}          z_c[m] where
                                                     m mod 32 = 4 slot + l
decimator coefficients  {P, j[6:0]}                  h_P[511 - 4j - l]
interpolator coeffs     {P, p[3:0], j[2:0]}          f_P[16 (4j + l) + p]
state 0                 c                            bits 45..0 of the state
state 1                 c                            bits 91..46 of the state
======================  ===========================  =========================

The 92-bit state word holds g in bits 15..0, d in bits 47..16, hang in
bits 63..48 and open in bit 64. Bits 91..65 are written as zero.

4.2 Initialization
------------------

After each core reset the block writes zeros to every history word of the
banks and of the interpolator history, and the reset state (section 2.3) to
every state word. This takes 256 cycles, all memories in parallel. in_ready
stays low and AHB-Lite accesses end with ERROR until it ends. The
coefficient memories keep their contents through a reset.

4.3 Access arbitration
----------------------

A waiting AHB-Lite access takes a coefficient or state macro before the
owning array's next job, output or sample starts. Its wait is therefore
bounded by one decimation job (about 130 cycles), even when the arrays never
idle.

5. Clocks, resets and modes
===========================

5.1 Clocks
----------

The block has two clocks, asynchronous to each other.

=========  =========  ==========  ==========================================
Clock      Port       Period      Domain
=========  =========  ==========  ==========================================
core_clk   core_clk   0.941 ns    everything but u_ahb
fab_clk    fab_clk    4.0 ns      u_ahb, the AHB-Lite side of the crossing
=========  =========  ==========  ==========================================

The AHB-Lite port crosses into the core by a four-phase request and
acknowledge handshake. Each level passes a two-stage synchronizer, and the
address, data and response are held stable in the sending domain while they
are read. The request and response holding registers have no reset and
change only when a new access loads them.

5.2 Resets
----------

The two resets are independent. The table gives what each does alone and
its minimum asserted length.

=========  =========================  ================================  =========================
Reset      Timing                     Effect                            Minimum length
=========  =========================  ================================  =========================
core_rst_n asynchronous, low active,  every core_clk register returns   16 core_clk cycles and
           synchronized by            to its reset value, history and   4 fab_clk cycles
           u_reset_core               state memories are initialized    (16 ns), both clocks
                                      (section 4.2)                     running
fab_rst_n  AHB-Lite HRESETn, low      u_ahb returns to idle; the core   2 fab_clk cycles, both
           active, deasserted         abandons a waiting access and     clocks running
           synchronously to fab_clk   drops its acknowledge
=========  =========================  ================================  =========================

A reset of one domain leaves the other domain's registers unchanged. While
the core is in reset or initializing, u_ahb ends every access with an ERROR
response. An access that overlaps a core reset ends with valid data or
ERROR, never OKAY with wrong data. After fab_rst_n rises u_ahb raises no
request until its synchronized acknowledge reads 0, and a transfer in the
first fab_clk cycle after fab_rst_n rises is served. in_ready is low and
out_valid is low while the core is in reset, and no port accepts a transfer
while the logic behind it is in reset.

From core_rst_n rising to in_ready rising takes at most 2 + 256 + 4 core
cycles. Registers written over AHB-Lite return to their reset values on a
core reset, since they are core_clk registers.

5.3 Modes
---------

Two modes are timed. In scan shift both clock ports are driven at 100 MHz.

=======  ===============================  ===================================
Mode     Case analysis                    Clocks
=======  ===============================  ===================================
func     scan_enable = 0, scan_mode = 0   core_clk 0.941 ns, fab_clk 4.0 ns
shift    scan_enable = 1, scan_mode = 1   core_clk 10 ns, fab_clk 10 ns
=======  ===============================  ===================================

Scan is full: every register except the synchronizer stages is a scan
flip-flop, in 8 chains stitched by placement. Chain 0 holds the fab_clk
registers and chains 1 to 7 the core_clk registers. Falling-edge flip-flops
stand ahead of rising-edge ones in a chain. Clock gates take scan_enable on
their test input. In scan_mode u_reset_core passes core_rst_n straight
through.
