..
   ===========================================================================
   design_review.rst : review cases, fixes and coverage
   ===========================================================================

==============================
arequipa-agc design review
==============================

The plan was reviewed by engineers who had no part in it, working concrete
cases through it, and the table lists each case with its fix and its
coverage.

1. Cases
========

Cases R1 to R11 come from the first review, C1 to C4 from a second
reading of the plan and C5 from the testbench's orders run. Cases W1 to W5
come from a review of the write buffer that closes C5, by an engineer who
had no part in it. Cases D1 to D4 come from the review of the move to
three taps and 24 channels (specification, section 1.1). The earlier cases
keep their wording at four taps and 32 channels, and their tests run on
the three-tap design. Cases S1 to S9 come from the review of the spare
cells (specification, section 6.9) and of revision D, the overload record
made in metal only on revision A, by an engineer who had no part in
either. Run names are those of the specification, section 10.1, and the
assertions are those of its section 10.2. A run named for revision D
belongs to its test patch, and its state is given in the README.

====  ============================================  ========  ============================================  ============================
Case  Failing case                                  Severity  Fix, or reason for none                       Covered by
====  ============================================  ========  ============================================  ============================
R1    Channel 0's sixteenth sample is sent to bank  high      Banks carry out commands in issue order, and  R1 assertion, orders run
      0 and its job starts the next cycle, before             a channel joins the decimation queue only     (order 0, 16, 1, 17),
      the merge is written. The job reads a word              once its bank reports the sixteenth merge     workload run
      that still holds the sample 512 positions               written.
      back, so the output is wrong.
R2    The master starts a transfer in the first     high      fab_rst_n is HRESETn, deasserted              fab_reset run
      fab_clk cycle after fab_rst_n rises. A                  synchronously by the fabric, so u_ahb uses
      reset synchronizer still holds u_ahb in                 it directly as a synchronous reset, timed
      reset with HREADYOUT high and OKAY, so a                with the AHB-Lite budget.
      write is lost and a read returns 0.
R3    A coefficient write waits in the core for a   high      The core sees fab_rst_n through a             fab_reset run, request
      job boundary and fab_rst_n pulses. The next             synchronizer, abandons a waiting access and   assertion of the AHB-Lite
      read is issued, the core finishes the old               drops its acknowledge. After the reset        port
      write and acknowledges, and u_ahb returns               u_ahb raises no request until its
      that acknowledge as the read's, with OKAY.              synchronized acknowledge reads 0.
R4    A read's acknowledge rises with its data and  medium    The request and response holding registers    core_reset run
      core_rst_n falls before u_ahb captures it.              have no reset. An access that overlaps a
      The response is cleared, and the read                   core reset ends with valid data or ERROR.
      returns 0 with OKAY.
R5    Bursts of 16 samples of one channel at 102.4  medium    The full rate is specified for frame order,   burst run, orders run
      Msps put a group boundary inside the burst,             in which every 32 consecutive samples hold
      the rest of the burst waits for the                     each channel once. Other orders are
      128-cycle job, and the rate falls to 98 to              processed correctly at a lower rate.
      101 Msps.
R6    With the clock fed from the west end, the     high      A buffered trunk runs from the west pin to    clock check after clock
      channelizer registers (x about 260 um) and              the middle of the strip, a spine branches to  tree synthesis, sign-off
      the combiner registers (x about 540 um) are             both ends, and the whole tree is balanced to  clocks check
      about 118 ps apart at SS, against 47 ps                 one latency.
      allowed from the mean arrival.
R7    Sign-off adds 5 or 2 mW to each macro's       medium    The flow and sign-off read run-time copies    sign-off power check
      Liberty power, which already holds about 3              of the fakeram views without power groups,    (macro_power_mw equal to
      mW, so the drop is computed on 156 mW of                made outside the repository.                  93), ir check
      macro power instead of 93 mW.
R8    The interpolator's rotated coefficient        low       The output's first coefficient word is kept   R8 assertion, workload run
      window needs 9 reads for 8 words, so                    for the wrap at its end, so every output
      outputs average 8.75 cycles and the array               takes 8 cycles.
      load rises to 84%.
R9    All 512 coefficients at 0x8000 with the       low       Coefficients are limited to -32767 to 32767,  ahb run (0x8000 read back
      input at -32768 sum to 2^39, which wraps                and 0x8000 is stored as 0x8001.               as 0x8001), agc run
      the 40-bit accumulator.                                                                               (full-scale input)
R10   Scan ports had 40% of the period in func      low       Scan ports take the shift budget only and     signoff run --early in both
      mode too, so chain-end flops became port                are static in func mode. Crossing bounds are  modes (sdc and constrained
      registers under a budget that the                       0.941 ns in both modes.                       checks)
      requirements do not state. In shift mode
      the crossing bound would have been 10 ns,
      over the locked 0.941 ns.
R11   The locked ceiling of 100,000 cells, with     low       Not adopted. The requirements' count is an    sign-off size check, first
      the 1.5 margin of the size check, passes up             estimate that synthesis settings alone move   synthesis count
      to 150,000 synthesized cells against about              by half. The plan's rule of 4 taps below      (specification, section
      50,000 in the requirements.                             57,000 cells and the README's size row keep   9.3)
                                                              the count in view.
C1    A channel sends two samples in consecutive    high      Hazard rule 1 starts at the acceptance of     burst run, hazard rule 1
      cycles, the first completing a group. The               the group-completing sample and holds the     assertion
      second is accepted before the job is queued             channel's next sample until the job's last
      and overwrites the oldest word of the job's             history read.
      window.
C2    Each narrowband sample gives its channel 16   medium    Outputs are paced by frame ticks from the     pacing check in every
      pending phases, which the interpolator                  channelizer stream, with one credit per       traffic run
      sends as fast as the array allows. Each                 channel (specification, section 3.6).
      channel's outputs leave in bursts of 16
      instead of at the channel's own rate.
C3    Software switches a channel to the other      medium    The prototype is latched when the             ahb run, protoswitch case
      prototype while phases are pending, and the             decimation job starts and carried with the
      plan does not say which prototype those                 sample. A PROTO_IDLE status bit shows when
      phases use.                                             each prototype is unused.
C4    The half-cycle paths of the falling-edge      high      The duty cycle of core_clk is specified at    timing sign-off (slack in
      macro input registers were signed off with              50% +/- 5%, and 47 ps of setup uncertainty    func at SS)
      an ideal 50% duty cycle. At 45% half a                  is added on rise-to-fall and fall-to-rise
      cycle is 47 ps shorter, which the                       paths on top of 28 ps.
      read-modify-write merge cannot spare.
C5    In frame order, a channel's group-completing  medium    A twelve-entry write buffer in u_input        orders run (shuffled frames
      sample ends one frame and its next sample               holds samples whose bank is owned or whose    at exactly 102.4 Msps with
      starts the next, or channel c + 16 stands               channel is busy, and issues the oldest free   in_ready high), hazard rule
      beside it. The write waits for the job that             write each cycle, keeping each bank's order.  1 and 2 assertions
      owns the bank, so in_ready falls for up to              A cycle model finds at most seven samples
      one job although the order is legal.                    waiting in frame order.
W1    The buffer's cycle model started a job 11     medium    The model takes the RTL's latencies (job      orders run (split-pair
      cycles after the group-completing write and             start 14 cycles after the write, bank free    frames), cycle model
      freed the bank after 134, against 14 and                135 cycles after the job start) and the       (specification, section
      135 in the RTL. Its worst order held 3                  split-pair orders, which reach seven          3.7)
      samples in the RTL, while a pair split by               samples. Nine entries are needed, and the
      one sample at the frame's end reached 7.                buffer has twelve.
W2    No run exercised the buffer's sizing. The     medium    The orders run adds split-pair frames, which  orders run (buffer case
      whole testbench passed with six or eight                dropped in_ready with six or seven entries    at three taps)
      entries.                                                at four taps. At three taps it opens with
                                                              the cycle model's worst order found (the
                                                              buffer case), which fails with six entries
                                                              and passes with seven.
W3    The interface still gave the order between    low       Interface, section 2.2 now states the         ahb and workload runs
      channels on the combiner stream as round                priority.                                     (output order per channel)
      robin after the interpolator began to serve
      a channel with a waiting sample first.
W4    The full rate was stated without its          low       Interface, section 2.1 states the full rate   rate and orders runs
      conditions. With out_ready low for long                 while out_ready is high and no coefficient
      stretches, in_ready stays low for as long.              or state access waits.
W5    Twelve entries cost about 3,600 cells where   low       Not adopted. The cycle model is not a proof   sign-off size check
      the model asks for nine entries.                        of the worst order, and the three spare
                                                              entries cost about 1,000 cells, 1.5% of the
                                                              count.
D1    One channel sends 64 samples in a row. Its    high      Already handled by the pacing rule: a         burst run (64 samples of
      first narrowband sample leaves 16 phases                channel whose next narrowband sample waits    one channel), backpressure
      pending and hazard rule 1 stops the stream,             at the interpolator is eligible without a     run (out_ready low for
      so no frame tick comes and u_gain holds the             credit (specification, section 3.6).          several frames), both
      next sample for ever. A combiner stall of                                                             bit-exact
      several frames closes the same loop.
D2    Two jobs take 342 cycles, more than the 332   high      The stagger gives channels 16 to 23 the odd   orders run (same-phase
      cycles between two samples of one channel.              phases, so two-job and one-job frames         pairs side by side at
      With two same-phase channels side by side               alternate and no same-phase pair shares a     exactly 76.8 Msps),
      in the stream, the second one's next sample             bank. The waiting sample stays in the write   write-buffer cycle model
      arrives while its job runs, and a rule that             buffer, sized by the cycle model with such    (specification, section
      held the stream would drop in_ready.                    pairs and the worst frame orders.             3.7)
D3    The revision raised the cell ceiling to       medium    The ceiling stays at the specification's      sign-off size check,
      twice the three-tap count, above the                    100,000 cells, and the three-tap count is     README size row
      specification's 100,000, and dropped the                reported against the requirements' 50,000.
      57,000 rule that R11's reason relied on.
D4    The revision let writes use a bank's idle     low       Removed. Writes wait for the job's last       11-cycle assertion of the
      cycles during a job. Those cycles are                   read, and the interpolator history keeps a    interpolator, workload run
      single (3, 7, 11 of the job), and a                     slot between outputs for the write from       (throughput figure)
      read-modify-write needs two in a row, so no             u_gain.
      write fits.
S1    D tests the floor event in WRITE_BACK from    high      u_config performs no access in a cycle in     D's overload run (GAIN_LIMIT
      gain_next_q, FLOOR and AGC_EN. A GAIN_LIMIT             which u_gain is in UPDATE, so CTRL and        and CTRL writes swept across
      write performed in UPDATE (0x03000100 to                GAIN_LIMIT hold in WRITE_BACK the values      updates), assertion that CTRL
      0xFFFF0300, g' = 0x0300 at the ceiling)                 that the update used (D's specification,      and GAIN_LIMIT are stable
      records a channel that never reached its                section 3.11). An access waits at most one    from UPDATE to WRITE_BACK
      floor, and FLOOR raised from 0x0100 to                  core cycle more.
      0x0180 in UPDATE misses a real event.
S2    The plan's record loaded a channel only when  high      The record loads on a floor event when it is  D's overload run (clearing
      empty, so a clear in the cycle of a floor               empty or cleared in the same cycle, so the    write swept across the
      event lost the event.                                   set wins, as in revision C.                   write-back cycle)
S3    The spare cells change a released base:       high      Revision A is rebuilt with the groups and     release 1.1 run of make
      placement, tree, chains and hold repair.                signed off again as a new base, and B and C   signoff (not yet run)
      Counted as an ECO that is 756 cells against             are rebuilt on it by the same command. A's
      the limit of 250.                                       RTL does not change (specification, section
                                                              6.9).
S4    The record's input chan_q leaves a gated      medium    Each group holds two HB4xp67 delay cells for  D's sign-off hold at FF (not
      leaf and reaches a spare flip-flop on                   such paths.                                   yet run)
      another leaf through one gate. Revision C
      needed three delay cells on each record bit
      at FF, and no cell can be added in metal.
S5    Three groups at u_gain held 12                medium    D's RTL keeps A's enable and response terms   trials D002 and D003: 135
      exclusive-ORs against 16 for the equality,              whole and joins the change to them at the     spare gates, all within
      and D's hand mapping used every NOR3, NAND3             registers (access_hold, overload_read), and   reach, 22 endpoints
      and NOR2 there.                                         the mix follows D's mapped demand: four       proved; D's timing on a
                                                              NAND2, NOR2 and inverters, two NOR3 and AO22  closed base still open
                                                              a group, and four groups at u_config.
S6    The plan put u_config's groups in the west    medium    Groups are targeted by query at u_config's    floorplan and scan check
      region, but the placement puts u_config                 rsp_rdata registers and u_gain's              (spare cells, distance to the
      beside u_gain at the east end                           gain_next_q, wherever they stand.             nearest group)
      (specification, sections 6.3 and 7.2                    Section 6.3 states where the placement puts
      disagreed).                                             u_config.
S7    C's interface sets the record in the cycle    low       D's interface document gives the write-back   D's overload run (reads
      of the gain update; D sets it one cycle                 cycle and the cycles to the first output      around the setting sample)
      later.                                                  phase and to CH_GAIN.
S8    A read term ORed at rsp_rdata for control     low       D's read term is decoded under is_control,    D's overload run (CH_SQUELCH
      index 2 without is_control corrupts reads of            as every register's.                          of channel 0 and a DCOEF
      CH_SQUELCH of channel 0 (0x0408) and of                                                               word read while the record
      DCOEF at 0x1008.                                                                                      is full)
S9    The plan gave the spare area as 0.9% of the   low       The specification gives 1.0% of the 10,525    none needed
      synthesized cell area, which is 1.06% of                um2 with scan flip-flops.
      9,115 um2 without scan flip-flops.
====  ============================================  ========  ============================================  ============================
