ECO 1: symmetric LLR saturation (the decoder clamp, the model and its tests, the testbench and the cases README)

--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -98,8 +98,8 @@
     files = {"params.txt": params, "in.hex": "".join(inputs), "out.hex": "".join(outputs)}
     stats = {
         "llrs": sum(values.values()),
-        "low": values[-32],
-        "high": values[31],
+        "low": values[-model.OUT_LIMIT],
+        "high": values[model.OUT_LIMIT],
         "zero": values[0],
         "errors": errors,
         "step_clamps": model.events["step_clamp"],
@@ -114,7 +114,7 @@
     llrs = stats["llrs"]
     lines = [
         f"  {case.name}: {llrs} LLRs on enabled lanes, range {stats['range'][0]} to {stats['range'][1]}",
-        f"    at -32: {stats['low']}, at 31: {stats['high']}, zero: {stats['zero']}",
+        f"    at -{model.OUT_LIMIT}: {stats['low']}, at {model.OUT_LIMIT}: {stats['high']}, zero: {stats['zero']}",
         f"    sign errors against the info bits: {stats['errors']} ({stats['errors'] / llrs:.2e})",
         f"    clipped samples: {stats['clipped']} of {stats['samples']}, step clamps: {stats['step_clamps']}",
     ]
--- a/model/map_model.py
+++ b/model/map_model.py
@@ -19,6 +19,7 @@
 LLR_D_BITS = 10
 LLR_U_BITS = 10
 OUT_BITS = 6
+OUT_LIMIT = (1 << (OUT_BITS - 1)) - 1
 
 # Event counts for the tests and the case generator. The model only adds to
 # them, so call reset_events() before a run that you want to count.
@@ -128,8 +129,9 @@
     return total >> shift
 
 
+# The range stops at -31 because the FEC's sign-and-magnitude LLRs have no +32.
 def saturate_output(value):
-    result = saturate(value, OUT_BITS)
+    result = min(max(value, -OUT_LIMIT), OUT_LIMIT)
     if result != value:
         events["output_clamp"] += 1
     return result
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -138,11 +138,44 @@
 
     def test_output_saturation(self):
         self.assertEqual(model.saturate_output(model.round_shift(200, 0)), 31)
-        self.assertEqual(model.saturate_output(model.round_shift(-200, 0)), -32)
-        self.assertEqual(model.saturate_output(model.round_shift(-129, 2)), -32)
-        self.assertEqual(model.saturate_output(model.round_shift(-130, 2)), -32)
+        self.assertEqual(model.saturate_output(model.round_shift(-200, 0)), -31)
+        self.assertEqual(model.saturate_output(model.round_shift(-129, 2)), -31)
+        self.assertEqual(model.saturate_output(model.round_shift(-130, 2)), -31)
+        self.assertEqual(model.saturate_output(model.round_shift(-125, 2)), -31)
         self.assertEqual(model.saturate_output(model.round_shift(126, 2)), 31)
 
+    def test_symmetric_range_at_shift_zero(self):
+        cases = {-445: -31, -64: -31, -33: -31, -32: -31, -31: -31, -30: -30,
+                 30: 30, 31: 31, 32: 31, 64: 31, 445: 31}
+        for value, expected in cases.items():
+            self.assertEqual(model.saturate_output(model.round_shift(value, 0)), expected, f"x = {value}")
+        report("s = 0: -32 and below give -31, 31 and above give 31")
+
+    def test_symmetric_range_at_shift_seven(self):
+        # Feed the clamp directly, because no 10-bit L(u) rounds to beyond -3 or 3 at s = 7
+        for value in (-512, -4160, -64, -33, -32):
+            self.assertEqual(model.saturate_output(value), -31, f"{value}")
+        for value in (31, 32, 64, 511):
+            self.assertEqual(model.saturate_output(value), 31, f"{value}")
+        outputs = {model.round_shift(value, 7) for value in range(-445, 446)}
+        self.assertEqual((min(outputs), max(outputs)), (-3, 3))
+        self.assertEqual(model.round_shift(-64, 7), 0)
+        self.assertEqual(model.round_shift(-65, 7), -1)
+        self.assertEqual(model.round_shift(63, 7), 0)
+        self.assertEqual(model.round_shift(64, 7), 1)
+        report("s = 7: the clamp gives -31 and 31, and L(u) within width rounds to -3 to 3")
+
+    def test_no_output_at_minus_32(self):
+        model.reset_events()
+        for shift in range(8):
+            for value in range(-445, 446):
+                result = model.saturate_output(model.round_shift(value, shift))
+                expected = (Fraction(value, 1 << shift) + Fraction(1, 2)).__floor__()
+                self.assertEqual(result, min(max(expected, -31), 31), f"{value} >> {shift}")
+        self.assertGreater(model.events["output_clamp"], 0)
+        report(f"s = 0 to 7, L(u) from -445 to 445: every output within -31 to 31, "
+               f"{model.events['output_clamp']} clamped")
+
     def test_zero_input_gives_zero(self):
         self.assertEqual(model.info_llr(0, -100), 0)
         self.assertEqual(model.info_llr(55, 0), 0)
@@ -150,6 +183,29 @@
         self.assertEqual(model.info_llr(-7, 3), -3)
 
 
+class OutputReachTest(unittest.TestCase):
+    """With every metric within [h - 64, 64 - h], no negative L(d) is below -64,
+    so a negative L(u) is at least -64 and rounds to 0 at s = 7."""
+
+    def test_llr_range_within_metric_bound(self):
+        low, high = 0, 0
+        for level in (0, 1, 63):
+            bound = 64 - level
+            for sample in range(-64, 64):
+                g_plus, g_minus = model.branch_metrics(sample, level)
+                for forward in range(-bound, bound + 1):
+                    for backward in range(-bound, bound + 1):
+                        llr = model.transition_llr(forward, backward, g_plus, g_minus)
+                        low, high = min(low, llr), max(high, llr)
+        self.assertEqual((low, high), (-64, 128))
+        for level in range(64, 128):
+            for sample in range(-64, 64):
+                self.assertLessEqual(model.transition_llr(0, 0, *model.branch_metrics(sample, level)), 0)
+        self.assertEqual(model.round_shift(-64, 7), 0)
+        self.assertEqual(model.round_shift(128, 7), 1)
+        report(f"L(d) within [{low}, {high}] for h below 64 and at most 0 from h = 64, so s = 7 gives 0 or 1")
+
+
 class FramingTest(unittest.TestCase):
     lanes = 4
 
--- a/rtl/diff_decoder.sv
+++ b/rtl/diff_decoder.sv
@@ -14,7 +14,7 @@
 );
 
   localparam logic signed [LLR_WIDTH-1:0] OUTPUT_MAX = LLR_WIDTH'(2 ** (OUTPUT_WIDTH - 1) - 1);
-  localparam logic signed [LLR_WIDTH-1:0] OUTPUT_MIN = -LLR_WIDTH'(2 ** (OUTPUT_WIDTH - 1));
+  localparam logic signed [LLR_WIDTH-1:0] OUTPUT_MIN = -OUTPUT_MAX;
 
   logic decoding;
   logic decode_clk;
@@ -85,7 +85,8 @@
       rounded <= flip ? half_wide - smaller_wide : smaller_wide + half_wide;
     end
 
-    // Shift and saturate
+    // Shift and saturate to a symmetric range
+    // The range stops at -31, since the sign-and-magnitude format of the FEC has no +32.
     assign shifted = rounded >>> shift;
 
     assign limited = (shifted > OUTPUT_MAX) ? OUTPUT_MAX[OUTPUT_WIDTH-1:0] : (shifted < OUTPUT_MIN) ? OUTPUT_MIN[OUTPUT_WIDTH-1:0] : shifted[OUTPUT_WIDTH-1:0];
--- a/tb/map_detector_tb.sv
+++ b/tb/map_detector_tb.sv
@@ -156,12 +156,16 @@
   int model_da [SEG_LEN];
   int model_db [SEG_LEN];
   int model_ld [SEG_LEN];
+  int model_x [SEG_LEN];
   int model_u [SEG_LEN];
   int model_step_clamps = 0;
   int model_output_clamps = 0;
   int model_metric_low = 0;
   int model_metric_high = 0;
 
+  // The output range stops at -31, because the FEC's sign-and-magnitude LLRs have no +32.
+  localparam int OUTPUT_LIMIT = 31;
+
   function automatic int maximum(input int a, input int b);
     return (a > b) ? a : b;
   endfunction
@@ -220,14 +224,17 @@
                     - maximum(model_da[k], model_db[k]);
 
     // soft differential decoder
-    for (int k = 0; k < symbol_count; k++)
+    for (int k = 0; k < symbol_count; k++) begin
+      model_x[k] = 0;
       model_u[k] = 0;
+    end
     for (int k = FIRST_USEFUL; k <= last_useful; k++) begin
       x = sign_of(model_ld[k]) * sign_of(model_ld[k-1]) * minimum(magnitude(model_ld[k]), magnitude(model_ld[k-1]));
+      model_x[k] = x;
       rounded = (x + ((1 << shift) >> 1)) >>> shift;
-      if (rounded > 31 || rounded < -32)
+      if (rounded > OUTPUT_LIMIT || rounded < -OUTPUT_LIMIT)
         model_output_clamps++;
-      model_u[k] = (rounded > 31) ? 31 : ((rounded < -32) ? -32 : rounded);
+      model_u[k] = (rounded > OUTPUT_LIMIT) ? OUTPUT_LIMIT : ((rounded < -OUTPUT_LIMIT) ? -OUTPUT_LIMIT : rounded);
     end
   endfunction
 
@@ -1018,6 +1025,15 @@
     end
 
     j = int'(cycle - slot_first[slot]);
+
+    // reject -32, the one 6-bit value outside -31 to 31
+    for (int lane = 0; lane < lane_count; lane++) begin
+      if (seen_i[6*lane +: 6] === 6'h20 || seen_q[6*lane +: 6] === 6'h20)
+        fail($sformatf("cycle %0d: segment %0d beat %0d (u_%0d) lane %0d %s is -32, outside the output range -31 to 31",
+                       cycle, slot_sequence[slot], j, LAST_USEFUL - j, lane,
+                       (seen_i[6*lane +: 6] === 6'h20) ? "I" : "Q"));
+    end
+
     if (lenient) begin
       matched = (seen_i === '0 && seen_q === '0);
       for (int c = 0; c < slot_candidates[slot]; c++)
@@ -1626,7 +1642,8 @@
     int first;
     logic [31:0] enable;
     string folder;
-    folder = {"tests/cases/", name};
+    // Read the patched copy's vectors, since the bench runs from the repository root
+    folder = {"build/eco1/tree/tests/cases/", name};
     fd = $fopen({folder, "/params.txt"}, "r");
     if (fd == 0)
       fail($sformatf("cannot open %s/params.txt", folder));
@@ -1927,6 +1944,10 @@
     expect_error_flag(1'b1);
     apb_reset_pulse(4);
     apb_read(ADDR_STATUS, value);
+
+    // check that presetn emptied the error synchroniser
+    if (value[1] !== 1'b0)
+      fail($sformatf("STATUS reads %h in the first access after presetn, expected FRAMING_ERROR at its reset value 0", value));
     expect_error_flag(1'b1);
     clear_error();
     expect_error_flag(1'b0);
@@ -1946,6 +1967,67 @@
     expect_segments(first, 8);
   endtask
 
+  // saturation patterns
+  // Each holds at h = 1, from any metrics before and after it, and sets x at its third symbol.
+  // Every negative L(d) is at least -64 from the zero start, so x = -64 is the lowest L(u)
+  // and rounds to 0 at s = 7. An output of -32 at s = 7 would need x of -4160 or less.
+  localparam int PATTERNS = 10;
+  localparam int PATTERN_LENGTH = 5;
+  localparam int PATTERN_LEVEL = 1;
+  int pattern_sample [PATTERNS][PATTERN_LENGTH] = '{
+    '{-64, -64, 0, 63, -64}, '{-64, -64, 1, 63, 0}, '{-64, -32, -1, 63, 0}, '{-64, -64, 32, 0, 0},
+    '{-64, -32, 1, 32, 0}, '{-64, -32, -1, -64, 0}, '{-64, -1, 32, -64, 0}, '{-64, -64, -1, -64, 0},
+    '{-64, -64, -64, 0, 32}, '{-64, -64, -64, -64, 0}};
+  int pattern_x [PATTERNS] = '{-64, -63, -33, -32, -31, 31, 32, 63, 64, 126};
+  int pattern_shift [3] = '{0, 1, 7};
+  int pattern_u [3][PATTERNS] = '{
+    '{-31, -31, -31, -31, -31, 31, 31, 31, 31, 31},
+    '{-31, -31, -16, -16, -15, 16, 16, 31, 31, 31},
+    '{0, 0, 0, 0, 0, 0, 0, 0, 1, 1}};
+  int pattern_start [2][LANES][PATTERNS];
+
+  // lay every pattern on every lane and dimension, in an order of its own for each
+  function automatic void place_patterns();
+    int pattern;
+    int start;
+    for (int lane = 0; lane < lane_count; lane++)
+      for (int dimension = 0; dimension < 2 + rolled; dimension++)
+        for (int slot = 0; slot < PATTERNS + rolled; slot++) begin
+          pattern = (slot + lane + 3 * dimension) % PATTERNS;
+          start = 14 + 22 * slot + (lane + 5 * dimension) % 8;
+          pattern_start[dimension][lane][pattern] = start;
+          for (int n = 0; n < PATTERN_LENGTH + rolled; n++)
+            if (dimension == 0)
+              tx_i[lane][start + n] = 7'(pattern_sample[pattern][n]);
+            else
+              tx_q[lane][start + n] = 7'(pattern_sample[pattern][n]);
+        end
+  endfunction
+
+  // confirm x and the output of every pattern in the bench's model before driving it
+  task automatic check_patterns(input int variant);
+    int symbol;
+    int step_clamps;
+    int output_clamps;
+    step_clamps = model_step_clamps;
+    output_clamps = model_output_clamps;
+    for (int lane = 0; lane < lane_count; lane++)
+      for (int dimension = 0; dimension < 2 + rolled; dimension++) begin
+        for (int k = 0; k < symbol_count; k++)
+          model_r[k] = int'($signed((dimension == 0) ? tx_i[lane][k] : tx_q[lane][k]));
+        detect_lane(PATTERN_LEVEL, pattern_shift[variant]);
+        for (int pattern = 0; pattern < PATTERNS + rolled; pattern++) begin
+          symbol = pattern_start[dimension][lane][pattern] + 2;
+          if (model_x[symbol] != pattern_x[pattern] || model_u[symbol] != pattern_u[variant][pattern])
+            fail($sformatf("bench: pattern %0d on lane %0d %s gives x %0d and u_%0d = %0d at s %0d, expected x %0d and %0d",
+                           pattern, lane, (dimension == 0) ? "I" : "Q", model_x[symbol], symbol, model_u[symbol],
+                           pattern_shift[variant], pattern_x[pattern], pattern_u[variant][pattern]));
+        end
+      end
+    model_step_clamps = step_clamps;
+    model_output_clamps = output_clamps;
+  endtask
+
   // The step clamp cannot act, since from the zero start every metric stays within
   // -64 to 63. This run covers the widest branch metrics and the output clamp.
   task automatic test_saturation();
@@ -1967,8 +2049,21 @@
       end
       push_segment(0, 0, 1'b0);
     end
+
+    // drive x from -64 to 126 on every lane at s = 0, 1 and 7
+    for (int variant = 0; variant < 3; variant++) begin
+      say($sformatf("h %0d s %0d, x of -64 to 126 on every lane and dimension", PATTERN_LEVEL, pattern_shift[variant]));
+      wait_started();
+      write_settings(PATTERN_LEVEL, pattern_shift[variant], 32'hFFFF_FFFF);
+      wait_settled();
+      make_segment(30, 12.0);
+      place_patterns();
+      check_patterns(variant);
+      push_segment(0, 0, 1'b0);
+    end
+
     wait_outputs();
-    expect_segments(first, 8);
+    expect_segments(first, 11);
     say($sformatf("metrics within %0d to %0d, step clamp acted %0d times, output clamp %0d times",
                   model_metric_low, model_metric_high, model_step_clamps, model_output_clamps));
     if (model_output_clamps == 0)
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -30,7 +30,7 @@
 nominal       20   2    4         0xFFFFFFFF    20   8      -15 to 15, 104 zeros of 57,344
 saturation    100  0    2         0xFFFFFFFF    30   12     31 on every beat
 shift7        12   7    2         0xA5A5F00F    30   6      0 or 1
-clipping      30   0    2         0xFFFFFFFF    30   12     -32 to 31, 79% at -32 or 31
+clipping      30   0    2         0xFFFFFFFF    30   12     -31 to 31, 80% at -31 or 31
 ============  ===  ===  ========  ============  ===  =====  =================================
 
 Note that the 8-bit clamp of the trellis step never acts in any case. From a
@@ -42,6 +42,12 @@
 branch metrics and the output saturation. ``clipping`` covers the output
 saturation on both sides with 18.5% of the samples clipped.
 
+The output saturates to the symmetric range [-31, 31], so -32 is never an
+output. From the zero start every L(d) lies in -64 to 128 for h below 64, and
+in -127 to 0 from h = 64 on, so L(u) lies in -64 to 128. A rounded value of
+-32 or less therefore arises only at s = 0 and at s = 1 (from L(u) = -64), and
+at s = 7 every output is 0 or 1, as in ``shift7``.
+
 Files
 -----
 
