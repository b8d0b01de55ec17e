diff --git a/doc/interface.rst b/doc/interface.rst
index da0161a..5e72c01 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -142,8 +142,8 @@ Offset     Name        Acc     Reset       Fields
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
@@ -199,6 +199,38 @@ response, so a later read returns 0 when no tagged sample was accepted
 after the write's address phase. A tagged sample accepted after that
 address phase may or may not be seen by the read.
 
+OVERLOAD records the first channel whose gain update gave g' = FLOOR while
+CTRL.AGC_EN was 1 (a floor event, the specification, section 2.3). Its
+fields are listed below.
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
+VALID and CHAN are set in the core cycle in which the block computes the
+new gain of the sample, which comes before the first output phase of that
+sample leaves on the combiner stream and before CH_GAIN of the channel can
+return the new gain. While VALID is 1, later floor events leave OVERLOAD
+unchanged. VALID stays set until software writes 1 to bit 0 of OVERLOAD or
+a core reset, and CHAN keeps its channel for that time. A write with bit 0
+at 0 has no effect. Floor events are taken in the order in which the
+block computes gains, one channel at a time (the specification, section
+3.11).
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
 
@@ -252,6 +284,18 @@ Tagged sample accepted after the address phase   CHAN_DROP may read 0 or 1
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
                                                  most 183 core cycles
@@ -288,6 +332,8 @@ Revision  Change at the ports and registers
 A         base design. OVERLOAD is reserved and reads 0
 B         combiner samples come from the gain-scaled sample rounded half to
           even (the specification, section 2.3)
+C         as B, and OVERLOAD records the first channel whose gain reaches
+          GAIN_LIMIT.FLOOR (section 3.2)
 ========  ====================================================================
 
-This document describes revision B.
+This document describes revision C.
diff --git a/doc/spec.rst b/doc/spec.rst
index b5033b4..e7f8d00 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -73,9 +73,11 @@ Revision  Change                                           Sections
 A         base design, the gain-scaled sample is           2.3
           truncated
 B         the gain-scaled sample is rounded half to even   2.3, 3.5, 9.3
+C         B and a sticky record of the first channel       2.3, 3.11, 9.3
+          whose gain reaches its floor, read as OVERLOAD
 ========  ===============================================  ==============
 
-This document describes revision B.
+This document describes revision C.
 
 2. Signal processing
 ====================
@@ -200,7 +202,14 @@ L = max(abs(z_I), abs(z_Q)) with abs(-32768) = 32768, and computes the new gain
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
@@ -631,6 +640,49 @@ No other logic serves channels 24 to 31. Their memory words are written at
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
+The record is written in the UPDATE step, the cycle in which u_gain
+computes the new gain and raises zb_valid, one cycle before the state is
+written back. It therefore holds the channel before any output phase of
+that sample leaves the block and before CH_GAIN can return the new gain.
+u_gain updates the state of one channel at a time, so two floor events
+never fall in one cycle. The order of floor events is the order in which
+narrowband samples pass u_gain, which is the order in which their
+decimation jobs start (section 3.3). A floor event finds the record empty
+and fills it, or finds it full and leaves it unchanged. u_gain tests
+g' = FLOOR as min(CEILING, t) <= FLOOR, which holds exactly when g' =
+FLOOR, since the floor limit raises any smaller value to FLOOR and passes a
+value at or above it unchanged. The comparison runs beside the floor
+limit's own comparison. A first form, an equality of g' with FLOOR after
+the limit's multiplexer, missed setup at the slow corner on the routed
+database by 38 ps (estimated after the edit, before detailed routing).
+
+A clearing write empties the record in the cycle in which u_config
+performs the write. A floor event in that same cycle is recorded, so the
+set wins over the clear, as for STATUS.CHAN_DROP.
+
+A core reset empties the record through u_gain's copy of the core reset. A
+fabric reset alone leaves it unchanged, and a clearing write that the
+fabric reset abandons may or may not have been performed (section 5.2).
+The record needs no synchronizer of its own. u_config reads and clears it
+on core_clk, and the read value reaches fab_clk in the response holding
+register of the AHB-Lite crossing (section 5.1), as every other register
+does.
+
 4. Memories
 ===========
 
@@ -1293,24 +1345,34 @@ multiplier stages the arrays held 18.6 (interpolator) and 14.0
 (decimator) thousand cells, counted with buffers. On these figures the
 plan chose three taps and 24 channels.
 
-Revision B was synthesized with the same settings (make eco-synth). Its
-register count is exact, but the logic count of a whole netlist moves by a
-few hundred cells between runs on different RTL, in units that the change
-does not touch as well, so it cannot show a change of a few cells. The
-table compares the revisions.
-
-===============================  ==========  ==========
-Item                             Revision A  Revision B
-===============================  ==========  ==========
-registers                        10,915      10,917
-logic cells, whole netlist       66,485      66,571
-added flip-flops                             2
-===============================  ==========  ==========
-
-The added flip-flops are round_up_q and low_nibble_set (section 3.5). The
-logic that revision B adds is the zero test of the adder's low sum bits
-and the 16-bit increment with its guard, beside the adder and the
-saturation of revision A.
+Revisions B and C were synthesized with the same settings (make
+eco-synth). Their register counts are exact, but the logic count of a
+whole netlist moves by a few hundred cells between runs on different RTL,
+in units that the change does not touch as well, so it cannot show a
+change of a few cells. The logic that revision C adds was therefore also
+synthesized on its own, with the flow's ABC script, libraries and excluded
+cells. The table compares the revisions, and each change is counted
+against the revision before it.
+
+===============================  ==========  ==========  ==========
+Item                             Revision A  Revision B  Revision C
+===============================  ==========  ==========  ==========
+registers                        10,915      10,917      10,922
+logic cells, whole netlist       66,485      66,571      66,271
+added cells, own synthesis                               53
+added flip-flops                             2           5
+===============================  ==========  ==========  ==========
+
+The added flip-flops of revision B are round_up_q and low_nibble_set
+(section 3.5). The logic that revision B adds is the zero test of the
+adder's low sum bits and the 16-bit increment with its guard, beside the
+adder and the saturation of revision A. The 53 cells of revision C
+include its 5 flip-flops. Most of the rest are the floor test and the read
+and clear logic of OVERLOAD in u_config. They were counted for the first
+form of the floor test, a 16-bit equality of the new gain with FLOOR
+(section 3.11); the present form, a comparison of min(CEILING, t) with
+FLOOR, was not counted on its own. The count does not include the repeaters that the ECO adds to
+the six nets between u_gain and u_config, which cross most of the strip.
 
 Cells are LVT first, and SLVT is used only on paths that need it.
 
diff --git a/rtl/arequipa_agc.sv b/rtl/arequipa_agc.sv
index 4ebadb9..c4c7779 100644
--- a/rtl/arequipa_agc.sv
+++ b/rtl/arequipa_agc.sv
@@ -76,6 +76,8 @@ module arequipa_agc
   logic [1:0]   dec_proto_busy;
   logic [1:0]   gain_proto_busy;
   logic [1:0]   int_proto_busy;
+  logic         overload_clear;
+  logic [4:0]   overload_chan;
 
   // Macro access ports
   logic         dco_req;
@@ -202,6 +204,8 @@ module arequipa_agc
     .gain_proto_busy (gain_proto_busy),
     .int_proto_busy  (int_proto_busy),
     .chan_drop       (chan_drop),
+    .overload_clear  (overload_clear),
+    .overload_chan   (overload_chan),
     .dco_req         (dco_req),
     .dco_we          (dco_we),
     .dco_addr        (dco_addr),
@@ -598,6 +602,8 @@ module arequipa_agc
     .sto_addr        (sto_addr),
     .sto_ack         (sto_ack),
     .sto_rdata       (sto_rdata),
+    .overload_clear  (overload_clear),
+    .overload_chan   (overload_chan),
     .gain_proto_busy (gain_proto_busy)
   );
 
diff --git a/rtl/gain_loop.sv b/rtl/gain_loop.sv
index b40644c..3826e8a 100644
--- a/rtl/gain_loop.sv
+++ b/rtl/gain_loop.sv
@@ -40,6 +40,9 @@ module gain_loop (
   output logic         sto_ack,
   output logic [91:0]  sto_rdata,
 
+  input  logic         overload_clear,
+  output logic [4:0]   overload_chan,
+
   output logic [1:0]   gain_proto_busy
 );
 
@@ -564,6 +567,35 @@ module gain_loop (
     end
   end
 
+  // ---------------------------------------------------------------------------
+  // Overload record
+  // ---------------------------------------------------------------------------
+
+  // The record holds all ones while empty. No sample of channels 24 to 31
+  // reaches this unit, so the code needs no valid flip-flop.
+  //
+  // g' = FLOOR exactly when min(CEILING, t) <= FLOOR: below FLOOR the limit
+  // gives FLOOR, and at or above it g' is min(CEILING, t) itself, which has
+  // no bits above bit 15. The comparison runs beside the floor limit's own
+  // instead of after its multiplexer. An equality of gain_next with FLOOR
+  // ended 38 ps late at the slow corner on the routed database.
+  logic floor_reached;
+  logic overload_empty;
+
+  assign floor_reached  = step == UPDATE && cfg_agc_en && ceiling_gain <= {2'b00, cfg_floor};
+  assign overload_empty = &overload_chan;
+
+  // A floor event in the same cycle as a clear is recorded, not lost
+  always_ff @(posedge clk) begin
+    if (!rst_n_q) begin
+      overload_chan <= '1;
+    end else if (floor_reached && (overload_empty || overload_clear)) begin
+      overload_chan <= chan_q;
+    end else if (overload_clear) begin
+      overload_chan <= '1;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Squelched output
   // ---------------------------------------------------------------------------
@@ -630,4 +662,9 @@ module gain_loop (
     || step == STATE_READ || step == STATE_WAIT)
     else $error("zb_valid raised while the sample is still being computed");
 
+  // Overload record filled only while empty or cleared
+  assert property (@(posedge clk)
+    !rst_n_q || !$past(rst_n_q) || $stable(overload_chan) || $past(overload_empty || overload_clear))
+    else $error("overload record changed while it held a channel");
+
 endmodule
diff --git a/rtl/register_bank.sv b/rtl/register_bank.sv
index 136b9d5..0f5a646 100644
--- a/rtl/register_bank.sv
+++ b/rtl/register_bank.sv
@@ -35,6 +35,8 @@ module register_bank
   input  logic [1:0]   gain_proto_busy,
   input  logic [1:0]   int_proto_busy,
   input  logic         chan_drop,
+  output logic         overload_clear,
+  input  logic [4:0]   overload_chan,
   output logic         dco_req,
   output logic         dco_we,
   output logic [7:0]   dco_addr,
@@ -317,6 +319,12 @@ module register_bank
     end
   end
 
+  // Overload record in u_gain
+  logic overload_valid;
+
+  assign overload_valid = !(&overload_chan);
+  assign overload_clear = control_write && control_index == 4'h2 && access_wdata[0];
+
   // Prototype idle flags
   // u_scheduler uses PROTO_SEL one cycle late, from its own register, so the
   // flags take a copy of the same age.
@@ -343,7 +351,7 @@ module register_bank
     case (control_index)
       4'h0:    control_rdata = {30'd0, cfg_sq_en, cfg_agc_en};
       4'h1:    control_rdata = {29'd0, chan_drop_q, proto_idle};
-      4'h2:    control_rdata = 32'd0;
+      4'h2:    control_rdata = {19'd0, overload_chan & {5{overload_valid}}, 7'd0, overload_valid};
       4'h3:    control_rdata = 32'(cfg_proto_sel);
       4'h4:    control_rdata = {16'd0, cfg_agc_ref};
       4'h5:    control_rdata = {12'd0, cfg_detect, 4'd0, cfg_decay, 4'd0, cfg_attack};
