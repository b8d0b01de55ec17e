diff --git a/doc/interface.rst b/doc/interface.rst
index 35e8182..da0161a 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -275,3 +275,19 @@ Access in the first fab_clk cycle after          served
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
+B         combiner samples come from the gain-scaled sample rounded half to
+          even (the specification, section 2.3)
+========  ====================================================================
+
+This document describes revision B.
diff --git a/doc/spec.rst b/doc/spec.rst
index f0ac055..e222263 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -59,6 +59,24 @@ estimate of about 50,000. The plan (section 1.1) then chose three taps and
 intended size. The first three-tap synthesis counted 66,998 logic cells,
 and section 9.3 gives the counts.
 
+1.2 Revisions
+-------------
+
+Revision A is the base design. Each later revision is one engineering
+change made after netlist freeze on the routed database of the revision
+before it, with the floorplan, pins, macros and clock tree kept. The
+revisions are listed below.
+
+========  ===============================================  ==============
+Revision  Change                                           Sections
+========  ===============================================  ==============
+A         base design, the gain-scaled sample is           2.3
+          truncated
+B         the gain-scaled sample is rounded half to even   2.3, 3.5, 9.3
+========  ===============================================  ==============
+
+This document describes revision B.
+
 2. Signal processing
 ====================
 
@@ -123,9 +141,41 @@ m + 1 of the same channel is processed.
 Gain scaling uses the stored gain:
 
     p_I = y'_I * g                           (41-bit signed product)
-    z_I = sat16(p_I >>> 12)                  (truncation)
-
-and likewise for Q. The detector follows the unscaled sample:
+    z_I = sat16(rne12(p_I))
+
+and likewise for Q. rne12(p) rounds p / 2^12 to the nearest integer, and a
+quotient exactly halfway between two integers goes to the even one. On the
+bits of p it is
+
+    rne12(p) = (p >>> 12) + r
+    r = p[11] and (p[12] or p[10:0] != 0)
+
+The bits p[11:0] that the shift drops are a fraction of 0 to 4095/4096
+above p >>> 12 for either sign of p, so one rule serves both signs. p[11]
+is the half, p[10:0] show whether the fraction exceeds the half, and p[12],
+the lowest kept bit, decides an exact half. Saturation follows the
+rounding, so a quotient of 32767.5 rounds to 32768 and saturates to 32767,
+and one of -32768.5 rounds to -32768 without saturating. Revision A
+truncates instead (z_I = sat16(p_I >>> 12)). The table gives the rule at
+the halves and at both limits.
+
+================  ================  ==========  ==========
+p                 p / 2^12          Revision A  Revision B
+================  ================  ==========  ==========
+6,144             1.5               1           2
+10,240            2.5               2           2
+2,049             0.5 + 1/4096      0           1
+-2,048            -0.5              -1          0
+-2,049            -0.5 - 1/4096     -1          -1
+-6,144            -1.5              -2          -2
+-10,240           -2.5              -3          -2
+134,211,584       32,766.5          32,766      32,766
+134,215,680       32,767.5          32,767      32,767
+-134,215,680      -32,767.5         -32,768     -32,768
+-134,219,776      -32,768.5         -32,768     -32,768
+================  ================  ==========  ==========
+
+The detector follows the unscaled sample:
 
     a  = min(max(abs(y'_I), abs(y'_Q)), 2^24 - 1)
     d' = d + (((a << 8) - d) >>> DETECT)      (33-bit signed difference)
@@ -296,6 +346,21 @@ cycles after the read. Narrowband samples of one channel are at least one
 job (171 cycles) apart, so the gain written for sample m always scales
 sample m + 1.
 
+The rounding of section 2.3 keeps the product adder and the saturation of
+revision A. The adder's sum bits 12:0, which revision A leaves unused, give
+the round bit r, and r is registered beside product_q (round_up_q), so no
+register holds the low product bits. Bits 3:0 of the product are bits 3:0
+of the first slice. Their zero test is registered with the slices
+(low_nibble_set), because a test of slice_q would keep three flip-flops
+that synthesis otherwise removes.
+
+r is added after saturation, to the 16-bit value sat16(p >>> 12). The
+addition is left out where p >>> 12 is below -32768, because the rounded
+value then saturates to -32768 as well, and where sat16(p >>> 12) is
+32767, because the rounded value is then 32767 or saturates to it. The
+result equals sat16(rne12(p)) for every product, and the increment is 16
+bits wide instead of 29.
+
 3.6 Interpolation and output pacing
 -----------------------------------
 
@@ -1228,6 +1293,25 @@ multiplier stages the arrays held 18.6 (interpolator) and 14.0
 (decimator) thousand cells, counted with buffers. On these figures the
 plan chose three taps and 24 channels.
 
+Revision B was synthesized with the same settings (make eco-synth). Its
+register count is exact, but the logic count of a whole netlist moves by a
+few hundred cells between runs on different RTL, in units that the change
+does not touch as well, so it cannot show a change of a few cells. The
+table compares the revisions.
+
+===============================  ==========  ==========
+Item                             Revision A  Revision B
+===============================  ==========  ==========
+registers                        10,915      10,917
+logic cells, whole netlist       66,485      66,571
+added flip-flops                             2
+===============================  ==========  ==========
+
+The added flip-flops are round_up_q and low_nibble_set (section 3.5). The
+logic that revision B adds is the zero test of the adder's low sum bits
+and the 16-bit increment with its guard, beside the adder and the
+saturation of revision A.
+
 Cells are LVT first, and SLVT is used only on paths that need it.
 
 9.4 Port budgets
diff --git a/rtl/gain_loop.sv b/rtl/gain_loop.sv
index 66fbd2a..b40644c 100644
--- a/rtl/gain_loop.sv
+++ b/rtl/gain_loop.sv
@@ -376,10 +376,16 @@ module gain_loop (
     end
   end
 
+  logic low_nibble_set;
+
+  // Product bits 3:0 are bits 3:0 of the first slice. Their test is
+  // registered here, because a test of slice_q would keep three flip-flops
+  // that synthesis otherwise removes.
   always_ff @(posedge slice_clk) begin
     for (int k = 0; k < 4; k++) begin
       slice_q[k] <= slice_second[k][28:0] + slice_second[k][57:29];
     end
+    low_nibble_set <= (slice_second[0][3:0] + slice_second[0][32:29]) != 4'd0;
   end
 
   // Sum of the shifted slices
@@ -395,8 +401,16 @@ module gain_loop (
     product_second = compress41(product_first[40:0], product_first[81:41], product_rows[3]);
   end
 
+  logic [40:0] product_sum;
+  logic        round_up_q;
+
+  assign product_sum = product_second[40:0] + product_second[81:41];
+
+  // The round bit is taken from the adder's low sum bits here, so that no
+  // register holds them. product_q keeps the truncated bits of revision A.
   always_ff @(posedge product_clk) begin
-    product_q <= product_second[40:0] + product_second[81:41];
+    product_q  <= product_sum;
+    round_up_q <= product_sum[11] && (product_sum[12] || product_sum[10:4] != 7'd0 || low_nibble_set);
   end
 
   // ---------------------------------------------------------------------------
@@ -414,18 +428,29 @@ module gain_loop (
   endfunction
 
   logic signed [28:0] scaled;
+  logic signed [15:0] truncated;
+  logic               below_range;
+  logic               round_up;
+  logic signed [15:0] rounded;
   logic signed [15:0] z_i_q;
   logic signed [15:0] z_q_q;
 
-  // Rounding point, truncation
-  assign scaled = 29'(product_q >>> 12);
+  // Rounding point, half to even
+  // The round bit is added after saturation, on 16 bits. It is dropped
+  // below -32768, where the rounded value still saturates, and at 32767,
+  // where it would wrap.
+  assign scaled      = 29'(product_q >>> 12);
+  assign truncated   = saturate16(scaled);
+  assign below_range = scaled < -29'sd32768;
+  assign round_up    = round_up_q && !below_range && truncated != 16'sh7FFF;
+  assign rounded     = truncated + 16'(round_up);
 
   always_ff @(posedge clk) begin
     if (step == SATURATE_I) begin
-      z_i_q <= saturate16(scaled);
+      z_i_q <= rounded;
     end
     if (step == SATURATE_Q) begin
-      z_q_q <= saturate16(scaled);
+      z_q_q <= rounded;
     end
   end
 
