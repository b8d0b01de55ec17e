diff --git a/doc/interface.rst b/doc/interface.rst
index 35e8182..6573e67 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -131,7 +131,9 @@ An ERROR response takes two cycles, as AHB-Lite requires. The fabric side
 with ERROR. An access that needs no memory (every access but reads of the
 coefficient windows and of the channel state registers, and writes of a
 high coefficient half) takes 5 fab_clk cycles in the data phase, or 6 when
-its address phase is the last data cycle of an OKAY access. An access to a
+its address phase is the last data cycle of an OKAY access or when the
+core holds it for one core cycle during a gain update (the specification,
+section 3.11). An access to a
 memory takes up to one decimation job more. A write completes
 only after the core has performed it, so a read that follows a write sees
 the written value.
@@ -142,8 +144,8 @@ Offset     Name        Acc     Reset       Fields
 0x0000     CTRL        rw      0x3         0 AGC_EN, 1 SQ_EN
 0x0004     STATUS      ro,     0x2         0 PROTO_IDLE[0], 1 PROTO_IDLE[1],
                        w1c                 2 CHAN_DROP
-0x0008     OVERLOAD    ro      0x0         reserved for the overload flag,
-                                           reads 0
+0x0008     OVERLOAD    ro,     0x0         0 VALID, 12:8 CHAN
+                       w1c
 0x000C     PROTO_SEL   rw      0x0         23:0, bit c selects the prototype
                                            of channel c
 0x0010     AGC_REF     rw      0x2000      15:0 reference level
@@ -199,6 +201,41 @@ response, so a later read returns 0 when no tagged sample was accepted
 after the write's address phase. A tagged sample accepted after that
 address phase may or may not be seen by the read.
 
+OVERLOAD records the first channel whose gain update gave g' = FLOOR while
+CTRL.AGC_EN was 1 (a floor event, the specification, section 2.3), judged
+with the values of CTRL and GAIN_LIMIT from which that update computed g'.
+Its fields are listed below.
+
+=====  ======  ======  =====  =================================================
+Bits   Field   Acc     Reset  Meaning
+=====  ======  ======  =====  =================================================
+0      VALID   w1c     0      a floor event occurred since the bit was last
+                              cleared
+7:1            ro      0      reads 0
+12:8   CHAN    ro      0      channel of the first floor event since the last
+                              clear, 0 while VALID is 0
+31:13          ro      0      reads 0
+=====  ======  ======  =====  =================================================
+
+VALID and CHAN are set at the end of the core cycle that follows the one
+in which the block computes the new gain of the sample, at the core_clk
+edge at which it writes that gain back. The first output phase of the sample is presented
+on the combiner stream 22 core cycles after that edge at the earliest, and
+the state read behind a CH_GAIN read that returns the new gain is issued in
+the second core cycle after it at the earliest. While VALID is 1, later
+floor events leave OVERLOAD unchanged. VALID stays set until software
+writes 1 to bit 0 of OVERLOAD or a core reset, and CHAN keeps its channel
+for that time. A write with bit 0 at 0 has no effect. Floor events are
+taken in the order in which the block computes gains, one channel at a
+time (the specification, section 3.11).
+
+An OVERLOAD read returns VALID = 1 and the recorded channel when the first
+output phase of a floor event's sample left on the combiner stream before
+the read's address phase and no clear has been performed since that floor
+event. A clearing write takes effect before its OKAY response, so a later
+read returns 0 when no floor event occurs after the write's address phase.
+A floor event after that address phase may or may not be seen by the read.
+
 3.3 Coefficient windows
 -----------------------
 
@@ -252,9 +289,21 @@ Tagged sample accepted after the address phase   CHAN_DROP may read 0 or 1
 of a clearing write                              after the write
 core_rst_n while CHAN_DROP is 1                  CHAN_DROP reads 0 after the
                                                  reset
+Floor events of two channels                     never in the same core cycle.
+                                                 The first in the order of
+                                                 gain updates is recorded, and
+                                                 later ones are ignored until
+                                                 a clear
+Floor event and a clearing write of OVERLOAD     the new channel is recorded
+in the same core cycle                           and VALID stays 1
+Floor event after the address phase of a         OVERLOAD may read 0 or the
+clearing write                                   new channel after the write
+core_rst_n while OVERLOAD.VALID is 1             OVERLOAD reads 0 after the
+                                                 reset
+fab_rst_n while OVERLOAD.VALID is 1              OVERLOAD unchanged
 AHB-Lite access to a coefficient or state        waits until the current job,
 memory during a job                              output or sample ends, at
-                                                 most 183 core cycles
+                                                 most 184 core cycles
 Coefficient write to a prototype in use          accepted. Outputs that read
                                                  the words while they change
                                                  may use old or new values
@@ -276,6 +325,9 @@ Parameter write during traffic                   each sample sees all old or
                                                  by none whose first output
                                                  phase left before the
                                                  write's address phase
+CTRL or GAIN_LIMIT write while the gain of a     the floor event is judged
+sample is updated                                with the values that the
+                                                 update used
 AHB-Lite access while core_rst_n is low or       ERROR
 the core initializes
 Access in progress when core_rst_n falls         valid data and OKAY, or
@@ -275,3 +327,20 @@ Access in the first fab_clk cycle after          served
 fab_rst_n rises
 Combiner not ready                               the stream stops without loss
 ===============================================  ==============================
+
+5. Revisions
+============
+
+Every revision keeps the ports and the layout of the register map. The
+table lists what each revision changes in their behaviour.
+
+========  ====================================================================
+Revision  Change at the ports and registers
+========  ====================================================================
+A         base design. OVERLOAD is reserved and reads 0
+D         as A, and OVERLOAD records the first channel whose gain reaches
+          GAIN_LIMIT.FLOOR (section 3.2). An access can take one more core
+          cycle (section 3.1)
+========  ====================================================================
+
+This document describes revision D.
diff --git a/doc/spec.rst b/doc/spec.rst
index 8045470..8426b50 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -59,6 +59,28 @@ estimate of about 50,000. The plan (section 1.1) then chose three taps and
 intended size. The first three-tap synthesis counted 66,998 logic cells,
 and section 9.3 gives the counts.
 
+1.2 Revisions
+-------------
+
+Revision A is the base design. Revision D is one engineering change made
+after netlist freeze on the routed database of revision A, in metal only,
+with every cell, the floorplan, pins, macros and clock tree kept. The
+revisions are listed below.
+
+========  ===============================================  ==============
+Revision  Change                                           Sections
+========  ===============================================  ==============
+A         base design, OVERLOAD is reserved and reads 0    3.11
+D         A and a sticky record of the first channel       2.3, 3.11,
+          whose gain reaches its floor, read as OVERLOAD   4.3, 9.3
+========  ===============================================  ==============
+
+Both revisions truncate the gain-scaled sample (section 2.3). Revisions B
+and C are a separate line of changes on the same base and are not
+described here.
+
+This document describes revision D.
+
 2. Signal processing
 ====================
 
@@ -150,7 +172,14 @@ L = max(abs(z_I), abs(z_Q)) with abs(-32768) = 32768, and computes the new gain
     g' = max(FLOOR, min(CEILING, t))
 
 When CTRL.AGC_EN is 0 the gain is held (g' = g), and the detector and
-squelch still update. A parameter register written while traffic runs
+squelch still update.
+
+A gain update with CTRL.AGC_EN at 1 that gives g' = FLOOR is a floor event
+of its channel. This holds whether the gain falls onto FLOOR or is held
+there by the limit, and also when FLOOR is above CEILING, so a channel that
+stays at its floor gives a floor event with every narrowband sample. With
+CTRL.AGC_EN at 0 no floor event occurs. Floor events are recorded as
+section 3.11 describes. A parameter register written while traffic runs
 takes effect at a sample boundary. One narrowband sample uses either all
 old or all new values of one register. A new value is seen by every
 narrowband sample whose decimation job starts after the write's OKAY, and
@@ -566,6 +595,103 @@ No other logic serves channels 24 to 31. Their memory words are written at
 initialization and never read (section 4.1), PROTO_SEL has no bits for
 them, and the channel state registers have no addresses for them.
 
+3.11 Overload record
+--------------------
+
+u_gain records the first channel that gives a floor event (section 2.3)
+after the record was last cleared. Software reads the record as OVERLOAD
+and clears it by writing 1 to OVERLOAD.VALID (interface document, section
+3.2).
+
+The record is five core_clk flip-flops in u_gain that hold the channel
+number, or all ones while the record is empty. No sample of channels 24 to
+31 reaches u_gain, so the empty code never names a channel and no valid
+flip-flop is needed. u_config forms VALID and CHAN from these bits when it
+reads OVERLOAD, and CHAN reads 0 while VALID is 0, so an empty record reads
+0 as the reserved address of revision A does.
+
+The floor event is tested in the WRITE_BACK step, one cycle after the
+UPDATE step that computes g', and the record is written at the end of it,
+on the same core_clk edge as the state word. The test uses register
+outputs only: the new gain in gain_next_q, compared for equality with
+GAIN_LIMIT.FLOOR, CTRL.AGC_EN, and the channel in chan_q. Revision D is
+made in metal only (section 6.9), and its spare gates get no sizing or
+threshold repair, so the path starts and ends at flip-flops and has a whole
+cycle for its gates and wires. A test in UPDATE would follow the gain
+update's own logic. Two edits of a routed database that tested there missed
+setup at the slow corner. An equality of g' with FLOOR after the floor
+limit's multiplexer missed by 38 ps (estimated before detailed routing). A
+comparison beside that multiplexer missed by 14 ps after routing although
+its cells were new, and only threshold swaps mended it.
+
+The events of one sample around the record are listed below, counted from
+the UPDATE cycle. They are worked out from the RTL.
+
+=====  ======================================================================
+Cycle  Event
+=====  ======================================================================
+0      UPDATE. g' is computed from CTRL and GAIN_LIMIT and loaded into
+       gain_next_q, and zb_valid rises at the end of the cycle
+1      WRITE_BACK. The floor event is tested, and the record and the state
+       word are written at the end of the cycle. The interpolator takes the
+       sample at that edge at the earliest
+2      the record holds the channel
+3      STATE_READ at the earliest, the first state read that can return g'
+       to CH_GAIN
+24     out_valid high at the earliest with the first output phase of the
+       sample
+=====  ======================================================================
+
+u_gain updates the state of one channel at a time, so two floor events
+never fall in one cycle. The order of floor events is the order in which
+narrowband samples pass u_gain, which is the order in which their
+decimation jobs start (section 3.3). A floor event finds the record empty
+and fills it, or finds it full and leaves it unchanged.
+
+u_config performs no access in the UPDATE cycle. u_gain drives gain_update
+in that cycle, and an access that stands in u_config's ST_DECODE state then
+stays there for one cycle, with no register write, memory request or
+acknowledge, and is performed in the WRITE_BACK cycle. CTRL and GAIN_LIMIT
+therefore hold in WRITE_BACK exactly the values from which UPDATE computed
+g', and the test gives a floor event exactly when g' = FLOOR while AGC_EN
+is 1. Without the hold, a write performed in UPDATE would reach the test
+but not the gain. A GAIN_LIMIT change from 0x03000100 to 0xFFFF0300 while
+g' stands at the old ceiling of 0x0300 would then be recorded, a CTRL
+change from 0x2 to 0x3 with AGC off and g = FLOOR would be recorded, and
+FLOOR raised from 0x0100 to 0x0180 while g' = 0x0100 would be missed. The
+hold extends the rule of section 2.3, that one narrowband sample uses one
+version of each register, to the record. A write performed in WRITE_BACK
+takes effect with the next sample, as in any later cycle. UPDATE lasts one
+cycle and comes once per narrowband sample, so an access is held at most
+once and for at most one core cycle, and at most one access is held per
+narrowband sample. The fabric reset keeps its priority in ST_DECODE and
+ends a held access unperformed. gain_update is a decode of u_gain's step
+register, so its path into u_config's access logic also starts at a
+flip-flop, and it crosses most of the strip.
+
+Two small units of u_config carry the change there. access_hold gates
+revision A's enables of the configuration, staging and memory request
+registers with gain_update, and overload_read adds the OVERLOAD fields to
+revision A's response word just ahead of rsp_rdata. Synthesis keeps every
+unit apart, so revision A's enable and read terms stay whole in the
+netlist of revision D, and the metal-only change (section 6.9) connects a
+few spare gates to them instead of building the read multiplexer and the
+enables again.
+
+A clearing write empties the record in the cycle in which u_config
+performs the write. A floor event in that same cycle is recorded, so the
+set wins over the clear, as for STATUS.CHAN_DROP.
+
+A core reset empties the record through u_gain's copy of the core reset.
+u_gain and u_config take the core reset through registers of the same age
+(section 3.9), so a reset that ends a gain update also ends the access held
+for it. A fabric reset alone leaves the record unchanged, and a clearing
+write that the fabric reset abandons may or may not have been performed
+(section 5.2). The record needs no synchronizer of its own. u_config reads
+and clears it on core_clk, and the read value reaches fab_clk in the
+response holding register of the AHB-Lite crossing (section 5.1), as every
+other register does.
+
 4. Memories
 ===========
 
@@ -635,7 +761,7 @@ coefficient memories keep their contents through a reset.
 
 A waiting AHB-Lite access takes a coefficient or state macro before the
 owning array's next job, output or sample starts. Its wait is therefore
-bounded by one decimation job of 171 cycles and its pipeline, at most 183
+bounded by one decimation job of 171 cycles and its pipeline, at most 184
 core cycles, even when the arrays never idle.
 
 The longest wait is at the decimator's coefficient memory. u_decimator
@@ -652,6 +778,10 @@ across the second job's start, gave the same 183 cycles. The
 interpolator's coefficient memory and the state memories wait at most for
 the output or narrowband sample in progress.
 
+In revision D u_config sends the request one cycle later when the access
+stands in ST_DECODE during a gain update (section 3.11), so the bound is
+184 core cycles, one more than in revision A.
+
 5. Clocks, resets and modes
 ===========================
 
@@ -1377,6 +1507,34 @@ multiplier stages the arrays held 18.6 (interpolator) and 14.0
 (decimator) thousand cells, counted with buffers. On these figures the
 plan chose three taps and 24 channels.
 
+Revision D was synthesized with the same settings (make eco-synth), and
+revision A's counts come from make flow-synth on the same base RTL. The
+register count is exact, but the logic count moves by a hundred cells or
+more between runs on different RTL, also in units that the change does not
+touch, so the change is best read from the counts of u_gain and u_config.
+The table compares the revisions.
+
+===============================  ==========  ==========
+Item                             Revision A  Revision D
+===============================  ==========  ==========
+registers, whole netlist         10,915      10,920
+registers, u_gain                622         627
+logic cells, whole netlist       66,485      66,345
+logic cells, u_gain              5,732       5,763
+logic cells, u_config            1,678       1,688
+logic cells, u_decimator         13,347      13,180
+===============================  ==========  ==========
+
+The five added flip-flops are the overload record (section 3.11), and
+every other unit keeps its register count. u_gain adds 31 logic cells for
+the equality of gain_next_q with FLOOR and the load and clear of the
+record. u_config adds 10 for the read and clear of OVERLOAD and the hold of
+an access during a gain update. These figures still carry some movement
+between runs, as u_decimator shows, which the change does not touch and
+which counts 167 cells fewer. The repeaters that the seven nets between
+u_gain and u_config may need were not counted, since those nets cross most
+of the strip.
+
 Cells are LVT first, and SLVT is used only on paths that need it.
 
 9.4 Port budgets
diff --git a/design.json b/design.json
index fc83934..c6d3178 100644
--- a/design.json
+++ b/design.json
@@ -10,6 +10,8 @@
     "rtl/sram_32x46.sv",
     "rtl/core_reset.sv",
     "rtl/ahb_slave.sv",
+    "rtl/access_hold.sv",
+    "rtl/overload_read.sv",
     "rtl/register_bank.sv",
     "rtl/input_stage.sv",
     "rtl/history_bank.sv",
diff --git a/rtl/access_hold.sv b/rtl/access_hold.sv
new file mode 100644
index 0000000..9929f25
--- /dev/null
+++ b/rtl/access_hold.sv
@@ -0,0 +1,21 @@
+// ============================================================================
+// access_hold.sv : register access held during a gain update
+// ============================================================================
+
+module access_hold (
+  input  logic gain_update,
+  input  logic rst_n,
+  input  logic config_enable,
+  input  logic staging_enable,
+  input  logic macro_enable,
+  output logic config_open,
+  output logic staging_open,
+  output logic macro_open
+);
+
+  // The reset term of the configuration enable stays open
+  assign config_open  = config_enable && (!gain_update || !rst_n);
+  assign staging_open = staging_enable && !gain_update;
+  assign macro_open   = macro_enable && !gain_update;
+
+endmodule
diff --git a/rtl/arequipa_agc.sv b/rtl/arequipa_agc.sv
index 4ebadb9..9675f87 100644
--- a/rtl/arequipa_agc.sv
+++ b/rtl/arequipa_agc.sv
@@ -76,6 +76,9 @@ module arequipa_agc
   logic [1:0]   dec_proto_busy;
   logic [1:0]   gain_proto_busy;
   logic [1:0]   int_proto_busy;
+  logic         overload_clear;
+  logic [4:0]   overload_chan;
+  logic         gain_update;
 
   // Macro access ports
   logic         dco_req;
@@ -202,6 +205,9 @@ module arequipa_agc
     .gain_proto_busy (gain_proto_busy),
     .int_proto_busy  (int_proto_busy),
     .chan_drop       (chan_drop),
+    .overload_clear  (overload_clear),
+    .overload_chan   (overload_chan),
+    .gain_update     (gain_update),
     .dco_req         (dco_req),
     .dco_we          (dco_we),
     .dco_addr        (dco_addr),
@@ -598,6 +604,9 @@ module arequipa_agc
     .sto_addr        (sto_addr),
     .sto_ack         (sto_ack),
     .sto_rdata       (sto_rdata),
+    .overload_clear  (overload_clear),
+    .overload_chan   (overload_chan),
+    .gain_update     (gain_update),
     .gain_proto_busy (gain_proto_busy)
   );
 
diff --git a/rtl/gain_loop.sv b/rtl/gain_loop.sv
index 66fbd2a..ea4ba5b 100644
--- a/rtl/gain_loop.sv
+++ b/rtl/gain_loop.sv
@@ -40,6 +40,10 @@ module gain_loop (
   output logic         sto_ack,
   output logic [91:0]  sto_rdata,
 
+  input  logic         overload_clear,
+  output logic [4:0]   overload_chan,
+  output logic         gain_update,
+
   output logic [1:0]   gain_proto_busy
 );
 
@@ -539,6 +543,35 @@ module gain_loop (
     end
   end
 
+  // ---------------------------------------------------------------------------
+  // Overload record
+  // ---------------------------------------------------------------------------
+
+  // The record holds all ones while empty. No sample of channels 24 to 31
+  // reaches this unit, so the code needs no valid flip-flop.
+  //
+  // The floor test runs in WRITE_BACK from registers only, so that a
+  // metal-only change meets setup without resizing. u_config performs no
+  // access while gain_update is high, so CTRL and GAIN_LIMIT still hold the
+  // values that UPDATE used.
+  logic floor_event;
+  logic overload_empty;
+
+  assign gain_update    = step == UPDATE;
+  assign floor_event    = step == WRITE_BACK && cfg_agc_en && gain_next_q == cfg_floor;
+  assign overload_empty = &overload_chan;
+
+  // A floor event in the same cycle as a clear is recorded, not lost
+  always_ff @(posedge clk) begin
+    if (!rst_n_q) begin
+      overload_chan <= '1;
+    end else if (floor_event && (overload_empty || overload_clear)) begin
+      overload_chan <= chan_q;
+    end else if (overload_clear) begin
+      overload_chan <= '1;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Squelched output
   // ---------------------------------------------------------------------------
@@ -605,4 +638,14 @@ module gain_loop (
     || step == STATE_READ || step == STATE_WAIT)
     else $error("zb_valid raised while the sample is still being computed");
 
+  // Overload record filled only while empty or cleared
+  assert property (@(posedge clk)
+    !rst_n_q || !$past(rst_n_q) || $stable(overload_chan) || $past(overload_empty || overload_clear))
+    else $error("overload record changed while it held a channel");
+
+  // Gain limits unchanged from UPDATE to WRITE_BACK
+  assert property (@(posedge clk)
+    !rst_n_q || step != WRITE_BACK || ($stable(cfg_agc_en) && $stable(cfg_floor) && $stable(cfg_ceiling)))
+    else $error("CTRL or GAIN_LIMIT changed between the gain update and the floor test");
+
 endmodule
diff --git a/rtl/overload_read.sv b/rtl/overload_read.sv
new file mode 100644
index 0000000..1471a10
--- /dev/null
+++ b/rtl/overload_read.sv
@@ -0,0 +1,23 @@
+// ============================================================================
+// overload_read.sv : OVERLOAD fields in the register response word
+// ============================================================================
+
+module overload_read (
+  input  logic [31:0] response_base,
+  input  logic        select,
+  input  logic [4:0]  overload_chan,
+  output logic [31:0] response
+);
+
+  // An empty record holds all ones and reads 0
+  logic valid;
+
+  assign valid = !(&overload_chan);
+
+  always_comb begin
+    response        = response_base;
+    response[0]     = response_base[0] || (select && valid);
+    response[12:8]  = response_base[12:8] | (overload_chan & {5{select && valid}});
+  end
+
+endmodule
diff --git a/rtl/register_bank.sv b/rtl/register_bank.sv
index 136b9d5..5ee8d59 100644
--- a/rtl/register_bank.sv
+++ b/rtl/register_bank.sv
@@ -35,6 +35,9 @@ module register_bank
   input  logic [1:0]   gain_proto_busy,
   input  logic [1:0]   int_proto_busy,
   input  logic         chan_drop,
+  output logic         overload_clear,
+  input  logic [4:0]   overload_chan,
+  input  logic         gain_update,
   output logic         dco_req,
   output logic         dco_we,
   output logic [7:0]   dco_addr,
@@ -174,10 +177,32 @@ module register_bank
     end
   end
 
+  // An access is held in ST_DECODE for the cycle of a gain update, so that
+  // u_gain tests the new gain against the CTRL and GAIN_LIMIT values that
+  // computed it.
   assign performing    = (state == ST_DECODE) && fab_rst_sync_n;
-  assign control_write = performing && access_write && is_control;
-  assign staging_write = performing && access_write && (is_dcoef || is_icoef) && !high_half;
-  assign macro_start   = performing && macro_needed;
+  assign control_write = performing && access_write && is_control && !gain_update;
+
+  // Access hold
+  // The enables keep revision A's terms and are gated at the end, so that a
+  // metal-only change finds the terms in place.
+  logic config_enable;
+  logic staging_open;
+  logic macro_open;
+
+  access_hold u_access_hold (
+    .gain_update    (gain_update),
+    .rst_n          (rst_n_q),
+    .config_enable  (performing && access_write && is_control || !rst_n_q),
+    .staging_enable (performing && access_write && (is_dcoef || is_icoef) && !high_half),
+    .macro_enable   (performing && macro_needed),
+    .config_open    (config_enable),
+    .staging_open   (staging_open),
+    .macro_open     (macro_open)
+  );
+
+  assign staging_write = staging_open;
+  assign macro_start   = macro_open;
   assign macro_ack     = (dco_req && dco_ack) || (ico_req && ico_ack) || (sto_req && sto_ack);
   assign macro_done    = (state == ST_MACRO) && macro_ack;
 
@@ -199,11 +224,13 @@ module register_bank
           abandoned <= 1'b0;
           if (!fab_rst_sync_n) begin
             state <= ST_IDLE;
-          end else if (macro_needed) begin
-            state <= ST_MACRO;
-          end else begin
-            state <= ST_RESPOND;
-            ack   <= 1'b1;
+          end else if (!gain_update) begin
+            if (macro_needed) begin
+              state <= ST_MACRO;
+            end else begin
+              state <= ST_RESPOND;
+              ack   <= 1'b1;
+            end
           end
         end
 
@@ -246,7 +273,7 @@ module register_bank
 
   clock_gate u_gate_config (
     .clk         (clk),
-    .enable      (control_write || !rst_n_q),
+    .enable      (config_enable),
     .test_enable (scan_enable),
     .gclk        (config_clk)
   );
@@ -317,6 +344,9 @@ module register_bank
     end
   end
 
+  // Overload record in u_gain
+  assign overload_clear = control_write && control_index == 4'h2 && access_wdata[0];
+
   // Prototype idle flags
   // u_scheduler uses PROTO_SEL one cycle late, from its own register, so the
   // flags take a copy of the same age.
@@ -388,8 +418,20 @@ module register_bank
     .gclk        (response_clk)
   );
 
+  // OVERLOAD read term
+  // The term joins revision A's response word at the register, so that a
+  // metal-only change leaves the read multiplexer as it is.
+  logic [31:0] response;
+
+  overload_read u_overload_read (
+    .response_base ((state == ST_MACRO) ? macro_rdata : decode_rdata),
+    .select        (state != ST_MACRO && is_control && control_index == 4'h2),
+    .overload_chan (overload_chan),
+    .response      (response)
+  );
+
   always_ff @(posedge response_clk) begin
-    rsp_rdata <= (state == ST_MACRO) ? macro_rdata : decode_rdata;
+    rsp_rdata <= response;
   end
 
   // ==========================================================================
