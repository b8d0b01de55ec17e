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
index 17783eb..3c45ec7 100644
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
@@ -296,6 +346,16 @@ cycles after the read. Narrowband samples of one channel are at least one
 job (171 cycles) apart, so the gain written for sample m always scales
 sample m + 1.
 
+The rounding of section 2.3 costs no adder. The product's carry-save rows
+take 2^11 in the empty low bits of the top row, so the product register
+holds p + 2^11 and the shift rounds half up. When the 12 low bits of
+p + 2^11 are zero, p was an exact half, and bit 0 of the shifted value is
+cleared, which turns an odd result into the even one below it. The zero
+test is made in two flags, one registered with the slices for bits 3:0,
+which are those of the first slice, and one with the product for bits 11:4.
+Synthesis therefore keeps no register for the low product bits, as in
+revision A.
+
 3.6 Interpolation and output pacing
 -----------------------------------
 
@@ -1222,6 +1282,27 @@ multiplier stages the arrays held 18.6 (interpolator) and 14.0
 (decimator) thousand cells, counted with buffers. On these figures the
 plan chose three taps and 24 channels.
 
+Revision B was synthesized with the same settings (make eco-synth). Its
+register count is exact, but the logic count of a whole netlist moves by a
+few hundred cells between runs on different RTL, in units that the change
+does not touch as well, so it cannot show a change of a few cells. The
+logic that the change adds was therefore also synthesized on its own, with
+the flow's ABC script, libraries and excluded cells. The table compares
+the revisions.
+
+===============================  ==========  ==========
+Item                             Revision A  Revision B
+===============================  ==========  ==========
+registers                        10,915      10,917
+logic cells, whole netlist       66,485      66,525
+added cells, own synthesis                   9
+added flip-flops                             2
+===============================  ==========  ==========
+
+The 9 added cells of revision B include its 2 flip-flops. The constant
+2^11 also changes the sum and the carry of the carry-save logic at bit 11,
+which alters existing cells rather than adding any.
+
 Cells are LVT first, and SLVT is used only on paths that need it.
 
 9.4 Port budgets
diff --git a/rtl/gain_loop.sv b/rtl/gain_loop.sv
index 66fbd2a..9f0ae28 100644
--- a/rtl/gain_loop.sv
+++ b/rtl/gain_loop.sv
@@ -376,10 +376,23 @@ module gain_loop (
     end
   end
 
+  logic [3:0][28:0] slice_sum;
+  logic             low_nibble_zero;
+
+  always_comb begin
+    for (int k = 0; k < 4; k++) begin
+      slice_sum[k] = slice_second[k][28:0] + slice_second[k][57:29];
+    end
+  end
+
+  // The rounding tie is tested in two flags that travel with the slices and
+  // the product. A test of the registered product would keep 16 low-order
+  // flip-flops that synthesis otherwise removes.
   always_ff @(posedge slice_clk) begin
     for (int k = 0; k < 4; k++) begin
-      slice_q[k] <= slice_second[k][28:0] + slice_second[k][57:29];
+      slice_q[k] <= slice_sum[k];
     end
+    low_nibble_zero <= slice_sum[0][3:0] == 4'd0;
   end
 
   // Sum of the shifted slices
@@ -387,16 +400,26 @@ module gain_loop (
   logic [81:0]      product_first;
   logic [81:0]      product_second;
 
+  // Half of the last kept place, 2^11, rides in the empty low bits of the
+  // top row, so the rounding needs no adder of its own.
   always_comb begin
     for (int k = 0; k < 4; k++) begin
       product_rows[k] = 41'(slice_q[k]) << (4 * k);
     end
+    product_rows[3][11] = 1'b1;
     product_first  = compress41(product_rows[0], product_rows[1], product_rows[2]);
     product_second = compress41(product_first[40:0], product_first[81:41], product_rows[3]);
   end
 
+  logic [40:0] product_sum;
+  logic        exact_half;
+
+  assign product_sum = product_second[40:0] + product_second[81:41];
+
+  // Bits 3:0 of the product are bits 3:0 of the first slice
   always_ff @(posedge product_clk) begin
-    product_q <= product_second[40:0] + product_second[81:41];
+    product_q  <= product_sum;
+    exact_half <= low_nibble_zero && product_sum[11:4] == 8'd0;
   end
 
   // ---------------------------------------------------------------------------
@@ -413,12 +436,16 @@ module gain_loop (
     end
   endfunction
 
+  logic signed [28:0] rounded_up;
   logic signed [28:0] scaled;
   logic signed [15:0] z_i_q;
   logic signed [15:0] z_q_q;
 
-  // Rounding point, truncation
-  assign scaled = 29'(product_q >>> 12);
+  // Rounding point, half to even
+  // product_q holds p + 2^11, so the shift rounds half up. An exact half
+  // leaves a zero remainder, and its odd result drops to the even one.
+  assign rounded_up = 29'(product_q >>> 12);
+  assign scaled     = {rounded_up[28:1], rounded_up[0] && !exact_half};
 
   always_ff @(posedge clk) begin
     if (step == SATURATE_I) begin
