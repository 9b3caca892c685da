# ==============================================================================
# lag2.patch  Lag-2 revision of the RTL and testbench
# ==============================================================================

diff -ruN a/rtl/wmp.sv b/rtl/wmp.sv
--- a/rtl/wmp.sv
+++ b/rtl/wmp.sv
@@ -288,6 +288,7 @@
   logic [63:0] y_sample;
   logic        y_pulse_zero;
   logic        y_pulse_one;
+  logic        y_pulse_two;
   logic        y_row_zero;
   logic        y_last;
   logic [14:0] pass_tag;
@@ -322,6 +323,7 @@
     .y_sample          (y_sample),
     .y_pulse_zero      (y_pulse_zero),
     .y_pulse_one       (y_pulse_one),
+    .y_pulse_two       (y_pulse_two),
     .y_row_zero        (y_row_zero),
     .y_last            (y_last),
     .pass_tag          (pass_tag)
@@ -332,7 +334,7 @@
   // ---------------------------------------------------------------------------
 
   logic         record_valid;
-  logic [319:0] record;
+  logic [399:0] record;
   logic [14:0]  record_tag;
 
   wmp_lag_array u_lag_array (
@@ -343,6 +345,7 @@
     .y_sample     (y_sample),
     .y_pulse_zero (y_pulse_zero),
     .y_pulse_one  (y_pulse_one),
+    .y_pulse_two  (y_pulse_two),
     .y_row_zero   (y_row_zero),
     .y_last       (y_last),
     .pass_tag     (pass_tag),
diff -ruN a/rtl/wmp_lag_array.sv b/rtl/wmp_lag_array.sv
--- a/rtl/wmp_lag_array.sv
+++ b/rtl/wmp_lag_array.sv
@@ -1,5 +1,5 @@
 // =============================================================================
-// wmp_lag_array.sv  Lag-0, lag-1 and cross products over the dwell
+// wmp_lag_array.sv  Lag-0, lag-1, lag-2 and cross products over the dwell
 // =============================================================================
 
 module wmp_lag_array (
@@ -11,12 +11,13 @@
   input  logic [63:0]  y_sample,
   input  logic         y_pulse_zero,
   input  logic         y_pulse_one,
+  input  logic         y_pulse_two,
   input  logic         y_row_zero,
   input  logic         y_last,
   input  logic [14:0]  pass_tag,
 
   output logic         record_valid,
-  output logic [319:0] record,
+  output logic [399:0] record,
   output logic [14:0]  record_tag
 );
 
@@ -25,6 +26,7 @@
     logic lag;
     logic pulse_zero;
     logic pulse_one;
+    logic pulse_two;
     logic row_zero;
     logic last;
   } slot_tag_t;
@@ -34,7 +36,8 @@
   // ---------------------------------------------------------------------------
 
   // Each y pair is held for two cycles. Slot A forms the lag-0 and cross
-  // products in the first, slot B the lag-1 products in the second.
+  // products and the real lag-2 terms in the first, slot B the lag-1 products
+  // and the imaginary lag-2 terms in the second.
   logic      slot_b;
   slot_tag_t slot_now;
   slot_tag_t multiply_tag;
@@ -45,6 +48,7 @@
     lag:        slot_b,
     pulse_zero: y_pulse_zero,
     pulse_one:  y_pulse_one,
+    pulse_two:  y_pulse_two,
     row_zero:   y_row_zero,
     last:       y_last
   };
@@ -62,13 +66,14 @@
   end
 
   // ---------------------------------------------------------------------------
-  // One-pulse delay line
+  // Delay lines
   // ---------------------------------------------------------------------------
 
   // Four rows deep, so the oldest entry is the same row of the previous pulse.
-  // Across gates it still holds the last pulse of the previous gate, whose
-  // products are never accumulated.
-  logic [63:0] delay_line [4];
+  // Across gates they still hold the last pulses of the previous gate, whose
+  // products are never accumulated. The second line keeps H only.
+  logic [63:0] delay_line        [4];
+  logic [31:0] second_delay_line [4];
   logic        delay_clk;
 
   wmp_clock_gate u_delay_gate (
@@ -79,9 +84,11 @@
   );
 
   always_ff @(posedge delay_clk) begin
-    delay_line[3] <= y_sample;
+    delay_line[3]        <= y_sample;
+    second_delay_line[3] <= delay_line[0][31:0];
     for (int r = 0; r < 3; r++) begin
-      delay_line[r] <= delay_line[r+1];
+      delay_line[r]        <= delay_line[r+1];
+      second_delay_line[r] <= second_delay_line[r+1];
     end
   end
 
@@ -97,8 +104,10 @@
   logic signed [15:0] previous_h_q;
   logic signed [15:0] previous_v_i;
   logic signed [15:0] previous_v_q;
-  logic signed [15:0] operand_a [8];
-  logic signed [15:0] operand_b [8];
+  logic signed [15:0] second_h_i;
+  logic signed [15:0] second_h_q;
+  logic signed [15:0] operand_a [10];
+  logic signed [15:0] operand_b [10];
 
   assign h_i          = signed'(y_sample[15:0]);
   assign h_q          = signed'(y_sample[31:16]);
@@ -108,6 +117,8 @@
   assign previous_h_q = signed'(delay_line[0][31:16]);
   assign previous_v_i = signed'(delay_line[0][47:32]);
   assign previous_v_q = signed'(delay_line[0][63:48]);
+  assign second_h_i   = signed'(second_delay_line[0][15:0]);
+  assign second_h_q   = signed'(second_delay_line[0][31:16]);
 
   // Operand a is fixed per multiplier, so only operand b is switched by slot.
   //   multiplier  slot A    slot B
@@ -119,6 +130,8 @@
   //   5           vq*vq     vq*pvq
   //   6           vq*hq     vq*pvi
   //   7           vi*hi     vi*pvq
+  //   8           shi*hi    shi*hq
+  //   9           shq*hq    shq*hi
   assign operand_a[0] = h_i;
   assign operand_a[1] = h_q;
   assign operand_a[2] = h_q;
@@ -127,6 +140,8 @@
   assign operand_a[5] = v_q;
   assign operand_a[6] = v_q;
   assign operand_a[7] = v_i;
+  assign operand_a[8] = second_h_i;
+  assign operand_a[9] = second_h_q;
 
   assign operand_b[0] = slot_b ? previous_h_i : h_i;
   assign operand_b[1] = slot_b ? previous_h_q : h_q;
@@ -136,15 +151,17 @@
   assign operand_b[5] = slot_b ? previous_v_q : v_q;
   assign operand_b[6] = slot_b ? previous_v_i : h_q;
   assign operand_b[7] = slot_b ? previous_v_q : h_i;
+  assign operand_b[8] = slot_b ? h_q : h_i;
+  assign operand_b[9] = slot_b ? h_i : h_q;
 
   // ---------------------------------------------------------------------------
   // Multipliers, two stages
   // ---------------------------------------------------------------------------
 
   logic               multiply_clk;
-  logic signed [23:0] partial_low  [8];
-  logic signed [23:0] partial_high [8];
-  logic signed [31:0] product      [8];
+  logic signed [23:0] partial_low  [10];
+  logic signed [23:0] partial_high [10];
+  logic signed [31:0] product      [10];
 
   wmp_clock_gate u_multiply_gate (
     .clk         (clk),
@@ -154,7 +171,7 @@
   );
 
   always_ff @(posedge multiply_clk) begin
-    for (int m = 0; m < 8; m++) begin
+    for (int m = 0; m < 10; m++) begin
       partial_low[m]  <= 24'(operand_a[m] * signed'({1'b0, operand_b[m][7:0]}));
       partial_high[m] <= 24'(operand_a[m] * signed'(operand_b[m][15:8]));
       product[m]      <= 32'(partial_high[m] <<< 8) + 32'(partial_low[m]);
@@ -166,12 +183,17 @@
   // ---------------------------------------------------------------------------
 
   // The first term of a gate loads an accumulator. Lag-1 products of pulse 0
-  // pair with the previous gate and are skipped.
+  // and lag-2 products of pulses 0 and 1 pair with the previous gate and are
+  // skipped.
   logic               power_clk;
   logic               lag_clk;
+  logic               lag2_real_clk;
+  logic               lag2_imag_clk;
   logic               power_load;
   logic               lag_load;
-  logic signed [39:0] term [8];
+  logic               lag2_load;
+  logic               lag2_term;
+  logic signed [39:0] term [10];
   logic signed [39:0] r0_h;
   logic signed [39:0] r0_v;
   logic signed [39:0] r1_h_re;
@@ -180,12 +202,16 @@
   logic signed [39:0] r1_v_im;
   logic signed [39:0] c_hv_re;
   logic signed [39:0] c_hv_im;
+  logic signed [39:0] r2_h_re;
+  logic signed [39:0] r2_h_im;
 
   assign power_load = product_tag.pulse_zero && product_tag.row_zero;
   assign lag_load   = product_tag.pulse_one && product_tag.row_zero;
+  assign lag2_load  = product_tag.pulse_two && product_tag.row_zero;
+  assign lag2_term  = product_tag.valid && !product_tag.pulse_zero && !product_tag.pulse_one;
 
   always_comb begin
-    for (int m = 0; m < 8; m++) begin
+    for (int m = 0; m < 10; m++) begin
       term[m] = 40'(product[m]);
     end
   end
@@ -204,6 +230,20 @@
     .gated_clk   (lag_clk)
   );
 
+  wmp_clock_gate u_lag2_real_gate (
+    .clk         (clk),
+    .enable      (lag2_term && !product_tag.lag),
+    .test_enable (scan_en),
+    .gated_clk   (lag2_real_clk)
+  );
+
+  wmp_clock_gate u_lag2_imag_gate (
+    .clk         (clk),
+    .enable      (lag2_term && product_tag.lag),
+    .test_enable (scan_en),
+    .gated_clk   (lag2_imag_clk)
+  );
+
   always_ff @(posedge power_clk) begin
     r0_h    <= (power_load ? '0 : r0_h) + term[0] + term[1];
     r0_v    <= (power_load ? '0 : r0_v) + term[4] + term[5];
@@ -218,6 +258,14 @@
     r1_v_im <= (lag_load ? '0 : r1_v_im) + term[6] - term[7];
   end
 
+  always_ff @(posedge lag2_real_clk) begin
+    r2_h_re <= (lag2_load ? '0 : r2_h_re) + term[8] + term[9];
+  end
+
+  always_ff @(posedge lag2_imag_clk) begin
+    r2_h_im <= (lag2_load ? '0 : r2_h_im) + term[8] - term[9];
+  end
+
   // ---------------------------------------------------------------------------
   // Record
   // ---------------------------------------------------------------------------
@@ -236,6 +284,6 @@
     end
   end
 
-  assign record = {c_hv_im, c_hv_re, r1_v_im, r1_v_re, r1_h_im, r1_h_re, r0_v, r0_h};
+  assign record = {r2_h_im, r2_h_re, c_hv_im, c_hv_re, r1_v_im, r1_v_re, r1_h_im, r1_h_re, r0_v, r0_h};
 
 endmodule
diff -ruN a/rtl/wmp_output_stage.sv b/rtl/wmp_output_stage.sv
--- a/rtl/wmp_output_stage.sv
+++ b/rtl/wmp_output_stage.sv
@@ -8,7 +8,7 @@
   input  logic         scan_en,
 
   input  logic         record_valid,
-  input  logic [319:0] record,
+  input  logic [399:0] record,
   input  logic [14:0]  record_tag,
 
   output logic [63:0]  m_axis_tdata,
@@ -26,10 +26,10 @@
 
   // The head record shifts down one beat per transfer, so the beat on the port
   // is always its low 64 bits. The spare record waits behind it.
-  logic [319:0] head;
+  logic [399:0] head;
   logic [14:0]  head_tag;
   logic [2:0]   beat;
-  logic [319:0] spare;
+  logic [399:0] spare;
   logic [14:0]  spare_tag;
   logic         spare_valid;
 
@@ -61,7 +61,7 @@
       end else if (head_free) begin
         m_axis_tvalid <= 1'b0;
       end else if (head_shift) begin
-        m_axis_tlast <= beat == 3'd3;
+        m_axis_tlast <= beat == 3'd5;
         beat         <= beat + 3'd1;
       end
 
@@ -106,7 +106,7 @@
       head     <= spare_valid ? spare : record;
       head_tag <= spare_valid ? spare_tag : record_tag;
     end else begin
-      head <= {64'd0, head[319:64]};
+      head <= {64'd0, head[399:64]};
     end
   end
 
diff -ruN a/rtl/wmp_whitening_array.sv b/rtl/wmp_whitening_array.sv
--- a/rtl/wmp_whitening_array.sv
+++ b/rtl/wmp_whitening_array.sv
@@ -36,6 +36,7 @@
   output logic [63:0] y_sample,
   output logic        y_pulse_zero,
   output logic        y_pulse_one,
+  output logic        y_pulse_two,
   output logic        y_row_zero,
   output logic        y_last,
   output logic [14:0] pass_tag
@@ -47,6 +48,7 @@
     logic row_zero;
     logic pulse_zero;
     logic pulse_one;
+    logic pulse_two;
     logic last;
   } word_tag_t;
 
@@ -151,6 +153,7 @@
     row_zero:   word[2:1] == 2'd0,
     pulse_zero: pulse == 6'd0,
     pulse_one:  pulse == 6'd1,
+    pulse_two:  pulse == 6'd2,
     last:       last_word
   };
 
@@ -365,6 +368,7 @@
       y_valid      <= 1'b0;
       y_pulse_zero <= 1'b0;
       y_pulse_one  <= 1'b0;
+      y_pulse_two  <= 1'b0;
       y_row_zero   <= 1'b0;
       y_last       <= 1'b0;
     end else begin
@@ -372,6 +376,7 @@
       if (row_tag.valid) begin
         y_pulse_zero <= row_tag.pulse_zero;
         y_pulse_one  <= row_tag.pulse_one;
+        y_pulse_two  <= row_tag.pulse_two;
         y_row_zero   <= row_tag.row_zero;
         y_last       <= row_tag.last;
       end
diff -ruN a/tb/wmp_tb.sv b/tb/wmp_tb.sv
--- a/tb/wmp_tb.sv
+++ b/tb/wmp_tb.sv
@@ -24,6 +24,7 @@
   localparam int CASE_SETTINGS = 1024;
   localparam int CASE_BEATS    = 8192;
   localparam int CASE_RECORDS  = 2048;
+  localparam string RECORD_FILE = "records_lag2.memh";
 
   // ----------------------------------------------------------------------------
   // Ports
@@ -177,7 +178,7 @@
     logic [15:0]   user;
     int            alt_set    [$];
     bit            alt_record [$];
-    logic [319:0]  alt_data   [$];
+    logic [399:0]  alt_data   [$];
     int            alt_pulses [$];
     int            alt_table  [$];
     bit            data_known = 1;
@@ -194,7 +195,7 @@
   int          frame_unsure    = 0;
   int          records_seen    = 0;
   int          windows_seen    = 0;
-  logic [63:0] record_beat [5];
+  logic [63:0] record_beat [RECORD_BEATS];
   logic [15:0] record_user     = '0;
   int          record_count    = 0;
   longint      record_first_cycle = 0;
@@ -607,8 +608,8 @@
   endtask
 
   task automatic compare_case_record(expectation e);
-    for (int k = 0; k < 5; k++) begin
-      logic [83:0] want = {3'b0, k == 4, e.user, e.alt_data[0][64*k +: 64]};
+    for (int k = 0; k < RECORD_BEATS; k++) begin
+      logic [83:0] want = {3'b0, k == RECORD_BEATS - 1, e.user, record_word(e.alt_data[0], k)};
       if (case_ref_index >= case_record_count) begin
         fail("reference model gives more records than the case file");
         return;
@@ -627,7 +628,7 @@
     end else if (m_axis_tuser !== record_user) begin
       fail($sformatf("m_axis_tuser changed within a record: %h then %h", record_user, m_axis_tuser));
     end
-    if (record_count < 5) record_beat[record_count] = m_axis_tdata;
+    if (record_count < RECORD_BEATS) record_beat[record_count] = m_axis_tdata;
 
     if (case_mode) begin
       logic [83:0] seen = {3'b0, m_axis_tlast, m_axis_tuser, m_axis_tdata};
@@ -640,17 +641,20 @@
     end
 
     record_count++;
-    if (m_axis_tlast === 1'b1 || record_count == 5) begin
-      if (m_axis_tlast !== 1'b1 || record_count != 5)
+    if (m_axis_tlast === 1'b1 || record_count == RECORD_BEATS) begin
+      if (m_axis_tlast !== 1'b1 || record_count != RECORD_BEATS)
         fail($sformatf("m_axis_tlast on beat %0d of a record", record_count - 1));
-      if (record_count == 5) resolve_record();
+      if (record_count == RECORD_BEATS) resolve_record();
       record_count = 0;
     end
   endtask
 
   task automatic resolve_record();
-    logic [319:0] seen = {record_beat[4], record_beat[3], record_beat[2], record_beat[1], record_beat[0]};
+    logic [63:0]  top  = record_beat[RECORD_BEATS-1];
+    logic [399:0] seen = {top[15:0], record_beat[5], record_beat[4], record_beat[3], record_beat[2],
+                          record_beat[1], record_beat[0]};
     records_seen++;
+    if (top[63:16] !== '0) fail($sformatf("record bits 447:400 not zero: %h", top[63:16]));
 
     while (expect_q.size() > 0) begin
       expectation e = expect_q[0];
@@ -692,9 +696,9 @@
       void'(expect_q.pop_front());
       fail($sformatf("record of window %0d (set %0d) differs: tuser expected %h seen %h", e.segment_id,
                      e.alt_set[0], e.user, record_user));
-      for (int k = 0; k < 5; k++)
-        if (seen[64*k +: 64] !== e.alt_data[0][64*k +: 64])
-          $display("  beat %0d expected %h seen %h", k, e.alt_data[0][64*k +: 64], seen[64*k +: 64]);
+      for (int k = 0; k < RECORD_BEATS; k++)
+        if (record_beat[k] !== record_word(e.alt_data[0], k))
+          $display("  beat %0d expected %h seen %h", k, record_word(e.alt_data[0], k), record_beat[k]);
       return;
     end
     fail($sformatf("record with no window owed (tuser %h)", record_user));
@@ -1511,7 +1515,7 @@
     string folder = {"tests/cases/", name, "/"};
     int lines;
     if (!file_ok({folder, "settings.memh"}) || !file_ok({folder, "beats.memh"}) ||
-        !file_ok({folder, "records.memh"}) || !file_ok({folder, "info.txt"})) begin
+        !file_ok({folder, RECORD_FILE}) || !file_ok({folder, "info.txt"})) begin
       $display("BENCH FAIL case %s incomplete", name);
       ok = 1'b0;
       return;
@@ -1523,9 +1527,9 @@
     lines = count_lines({folder, "beats.memh"}, 21);
     if (lines > CASE_BEATS) fail("beats.memh too long");
     $readmemh({folder, "beats.memh"}, case_beats);
-    lines = count_lines({folder, "records.memh"}, 21);
-    if (lines > CASE_RECORDS) fail("records.memh too long");
-    $readmemh({folder, "records.memh"}, case_records);
+    lines = count_lines({folder, RECORD_FILE}, 21);
+    if (lines > CASE_RECORDS) fail({RECORD_FILE, " too long"});
+    $readmemh({folder, RECORD_FILE}, case_records);
     read_info({folder, "info.txt"});
 
     case_setting_count = -1;
@@ -1543,8 +1547,9 @@
       return;
     end
     ok = 1'b1;
-    if (case_record_count % 5 != 0) fail("records.memh does not hold whole records");
-    if (case_records_info * 5 != case_record_count) fail("info.txt and records.memh disagree on the record count");
+    if (case_record_count % RECORD_BEATS != 0) fail({RECORD_FILE, " does not hold whole records"});
+    if (case_records_info * RECORD_BEATS != case_record_count)
+      fail({"info.txt and ", RECORD_FILE, " disagree on the record count"});
     $display("case %s: %0d ring writes, %0d beats, %0d record beats", name, case_setting_count, case_beat_count,
              case_record_count);
   endtask
@@ -1689,7 +1694,7 @@
     bring_up(s);
 
     // one cycle before each beat of a record in turn
-    for (int beat = 0; beat < 5; beat++) begin
+    for (int beat = 0; beat < RECORD_BEATS; beat++) begin
       sink_stall_beat = beat;
       send_random(3, 8, 0);
       wait_records();
diff -ruN a/tb/wmp_tb_pkg.sv b/tb/wmp_tb_pkg.sv
--- a/tb/wmp_tb_pkg.sv
+++ b/tb/wmp_tb_pkg.sv
@@ -37,6 +37,8 @@
   localparam int THRESHOLDS = 15;
   localparam int Y_LIMIT    = 32767;
 
+  localparam int RECORD_BEATS = 7;
+
   function automatic logic [47:0] ring_word(logic [1:0] op, logic [5:0] node, logic [7:0] address,
                                             logic [31:0] data);
     return {op, node, address, data};
@@ -122,15 +124,17 @@
     return y;
   endfunction
 
-  // Record of one window as the 320-bit word of the record stream
-  function automatic logic [319:0] record_of(logic [63:0] data [$], int pulses, logic [23:0] words [8]);
+  // Record of one window as the 400-bit word of the record stream
+  function automatic logic [399:0] record_of(logic [63:0] data [$], int pulses, logic [23:0] words [8]);
     longint signed x [4][4];
     longint signed y [4][4];
     longint signed y_last [4][4];
+    longint signed y_second [4][4];
     longint signed r0_h = 0, r0_v = 0;
     longint signed r1_h_re = 0, r1_h_im = 0, r1_v_re = 0, r1_v_im = 0;
     longint signed c_re = 0, c_im = 0;
-    logic [319:0] record;
+    longint signed r2_h_re = 0, r2_h_im = 0;
+    logic [399:0] record;
 
     for (int p = 0; p < pulses; p++) begin
       for (int s = 0; s < 4; s++)
@@ -156,15 +160,26 @@
           r1_v_re += y[r][2] * y_last[r][2] + y[r][3] * y_last[r][3];
           r1_v_im += y[r][3] * y_last[r][2] - y[r][2] * y_last[r][3];
         end
+        if (p > 1) begin
+          r2_h_re += y[r][0] * y_second[r][0] + y[r][1] * y_second[r][1];
+          r2_h_im += y[r][1] * y_second[r][0] - y[r][0] * y_second[r][1];
+        end
       end
+      y_second = y_last;
       y_last = y;
     end
 
-    record = {c_im[39:0], c_re[39:0], r1_v_im[39:0], r1_v_re[39:0],
+    record = {r2_h_im[39:0], r2_h_re[39:0], c_im[39:0], c_re[39:0], r1_v_im[39:0], r1_v_re[39:0],
               r1_h_im[39:0], r1_h_re[39:0], r0_v[39:0], r0_h[39:0]};
     return record;
   endfunction
 
+  // Beat k of a record, with bits 447:400 zero
+  function automatic logic [63:0] record_word(logic [399:0] record, int k);
+    logic [447:0] padded = {48'd0, record};
+    return padded[64*k +: 64];
+  endfunction
+
   // ----------------------------------------------------------------------------
   // Random numbers
   // ----------------------------------------------------------------------------
