// =============================================================================
// wmp_whitening_array.sv  Pass control and 4x4 whitening transform
// =============================================================================

module wmp_whitening_array (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pass_request,
  input  logic [5:0]  window_last_pulse,
  input  logic        window_table,
  input  logic [14:0] window_tag,
  input  logic        window_open,
  input  logic [7:0]  window_beats,
  input  logic        stream_ready,
  input  logic        pass_start,
  output logic        pass_active,
  output logic        pass_table_valid,
  output logic        pass_table,

  input  logic        fill_bank,
  output logic        fetch_valid,
  output logic        fetch_bank,
  output logic [7:0]  fetch_address,
  input  logic        sample_valid,
  input  logic [1:0]  sample_slot,
  input  logic [63:0] sample_data,

  output logic        table_read,
  output logic        table_select,
  output logic [2:0]  table_word,
  input  logic [23:0] coefficients,

  output logic        y_valid,
  output logic [63:0] y_sample,
  output logic        y_pulse_zero,
  output logic        y_pulse_one,
  output logic        y_row_zero,
  output logic        y_last,
  output logic [14:0] pass_tag
);

  typedef struct packed {
    logic valid;
    logic half;
    logic row_zero;
    logic pulse_zero;
    logic pulse_one;
    logic last;
  } word_tag_t;

  // ---------------------------------------------------------------------------
  // Pending and running pass
  // ---------------------------------------------------------------------------

  logic        pending_valid;
  logic [5:0]  pending_last_pulse;
  logic        pending_table;
  logic [14:0] pending_tag;
  logic        pending_bank;

  logic        running;
  logic [8:0]  word;
  logic [5:0]  running_last_pulse;
  logic        running_table;
  logic        running_bank;

  logic [5:0]  pulse;
  logic        last_pulse;
  logic        last_word;

  assign pulse      = word[8:3];
  assign last_pulse = pulse == running_last_pulse;
  assign last_word  = last_pulse && (word[2:0] == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (pass_request) begin
      pending_valid <= 1'b1;
    end else if (pass_start) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_request) begin
      pending_last_pulse <= window_last_pulse;
      pending_table      <= window_table;
      pending_tag        <= window_tag;
      pending_bank       <= fill_bank;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      word    <= '0;
    end else if (pass_start) begin
      running <= 1'b1;
      word    <= '0;
    end else if (running) begin
      word <= word + 9'd1;
      if (last_word) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      running_last_pulse <= pending_last_pulse;
      running_table      <= pending_table;
      pass_tag           <= pending_tag;
      running_bank       <= pending_bank;
    end
  end

  assign pass_active      = pending_valid || running;
  assign pass_table_valid = pending_valid || running;

  // The coefficient tables refuse a standby write while the running pass
  // reads that macro, so the pending pass is the one reported here.
  assign pass_table = pending_valid ? pending_table : running_table;

  // ---------------------------------------------------------------------------
  // Coefficient read
  // ---------------------------------------------------------------------------

  assign table_read   = running;
  assign table_select = running_table;
  assign table_word   = word[2:0];

  // ---------------------------------------------------------------------------
  // Word tags
  // ---------------------------------------------------------------------------

  word_tag_t word_now;
  word_tag_t issue_tag;
  word_tag_t capture_tag;
  word_tag_t fanout_tag;
  word_tag_t multiply_tag;
  word_tag_t product_tag;
  word_tag_t row_tag;
  word_tag_t row_done;

  assign word_now = '{
    valid:      running,
    half:       word[0],
    row_zero:   word[2:1] == 2'd0,
    pulse_zero: pulse == 6'd0,
    pulse_one:  pulse == 6'd1,
    last:       last_word
  };

  // Only the second half of a row completes it.
  always_comb begin
    row_done       = product_tag;
    row_done.valid = product_tag.valid && product_tag.half;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_tag    <= '0;
      capture_tag  <= '0;
      fanout_tag   <= '0;
      multiply_tag <= '0;
      product_tag  <= '0;
      row_tag      <= '0;
    end else begin
      issue_tag    <= word_now;
      capture_tag  <= issue_tag;
      fanout_tag   <= capture_tag;
      multiply_tag <= fanout_tag;
      product_tag  <= multiply_tag;
      row_tag      <= row_done;
    end
  end

  // ---------------------------------------------------------------------------
  // Sample fetch
  // ---------------------------------------------------------------------------

  logic       move;
  logic       first_move;
  logic       awaiting_move;
  logic [2:0] prefetch_count;
  logic       held;
  logic       last_pulse_next;
  logic       next_free;
  logic       written;
  logic       prefetch;
  logic       pass_fetch;

  // The next-pulse registers move to the current ones as the first word of a
  // pulse enters the fan-out register.
  assign move       = capture_tag.valid && !capture_tag.half && capture_tag.row_zero;
  assign first_move = move && capture_tag.pulse_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awaiting_move <= 1'b0;
    end else if (pass_start) begin
      awaiting_move <= 1'b1;
    end else if (first_move) begin
      awaiting_move <= 1'b0;
    end
  end

  // A read lands in the next-pulse registers three edges after it is issued,
  // and the running pass's last pulse leaves them two edges after its first
  // word is clocked. Pulse 0 may therefore be requested from the last word of
  // the pulse before, and its first sample then lands on the edge of the move.
  assign last_pulse_next = (word[2:0] == 3'd7) && (6'(pulse + 6'd1) == running_last_pulse);

  assign held       = pending_valid || awaiting_move;
  assign next_free  = !running || last_pulse || last_pulse_next;
  assign written    = pending_valid || (window_open && (window_beats > {5'd0, prefetch_count}));
  assign prefetch   = (prefetch_count != 3'd4) && !stream_ready && next_free && written;
  assign pass_fetch = running && !word[2] && !last_pulse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_count <= '0;
    end else if (first_move || (!held && !window_open)) begin
      prefetch_count <= '0;
    end else if (prefetch) begin
      prefetch_count <= prefetch_count + 3'd1;
    end
  end

  // Pulse 0 is read in port cycles that the framer leaves free (s_axis_tready
  // low), the later pulses from the finished bank during the previous pulse.
  assign fetch_valid   = pass_fetch || prefetch;
  assign fetch_bank    = pass_fetch ? running_bank : (pending_valid ? pending_bank : fill_bank);
  assign fetch_address = pass_fetch ? {pulse + 6'd1, word[1:0]} : {6'd0, prefetch_count[1:0]};

  // ---------------------------------------------------------------------------
  // Pulse sample registers
  // ---------------------------------------------------------------------------

  logic [63:0] next_sample [4];
  logic [63:0] current_sample [4];
  logic [3:0]  next_clk;
  logic        current_clk;

  for (genvar slot = 0; slot < 4; slot++) begin : g_next

    wmp_clock_gate u_next_gate (
      .clk         (clk),
      .enable      (sample_valid && (sample_slot == slot)),
      .test_enable (scan_en),
      .gated_clk   (next_clk[slot])
    );

    logic [63:0] sample_held;

    always_ff @(posedge next_clk[slot]) begin
      sample_held <= sample_data;
    end

    assign next_sample[slot] = sample_held;

  end

  wmp_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_sample <= next_sample;
  end

  // ---------------------------------------------------------------------------
  // Multipliers, two stages
  // ---------------------------------------------------------------------------

  logic pipeline_clk;

  wmp_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (fanout_tag.valid || multiply_tag.valid || product_tag.valid),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // Component c is H_I, H_Q, V_I, V_Q; term k takes W[r][2h+k] and sample 2h+k.
  logic signed [15:0] operand_sample      [4][2];
  logic signed [6:0]  operand_coef_low    [2];
  logic signed [5:0]  operand_coef_high   [2];
  logic signed [21:0] partial_low         [4][2];
  logic signed [21:0] partial_high        [4][2];
  logic signed [27:0] product             [4][2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      operand_coef_low[k]  = signed'({1'b0, coefficients[12*k +: 6]});
      operand_coef_high[k] = signed'(coefficients[12*k+6 +: 6]);
      for (int c = 0; c < 4; c++) begin
        operand_sample[c][k] = signed'(current_sample[{fanout_tag.half, k[0]}][16*c +: 16]);
      end
    end
  end

  always_ff @(posedge pipeline_clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 2; k++) begin
        partial_low[c][k]  <= 22'(operand_sample[c][k] * operand_coef_low[k]);
        partial_high[c][k] <= 22'(operand_sample[c][k] * operand_coef_high[k]);
        product[c][k]      <= 28'(partial_high[c][k] <<< 6) + 28'(partial_low[c][k]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Row sum, rounding and saturation
  // ---------------------------------------------------------------------------

  // The first half of a row is summed with the rounding bias of 128, and the
  // second half completes the row one cycle later.
  logic signed [28:0] row_half [4];
  logic signed [29:0] row_total [4];
  logic signed [21:0] rounded [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      row_total[c] = 30'(row_half[c]) + 30'(product[c][0]) + 30'(product[c][1]);
    end
  end

  always_ff @(posedge pipeline_clk) begin
    for (int c = 0; c < 4; c++) begin
      row_half[c] <= 29'(product[c][0]) + 29'(product[c][1]) + 29'sd128;
      rounded[c]  <= 22'(row_total[c] >>> 8);
    end
  end

  logic y_clk;

  wmp_clock_gate u_y_gate (
    .clk         (clk),
    .enable      (row_tag.valid),
    .test_enable (scan_en),
    .gated_clk   (y_clk)
  );

  always_ff @(posedge y_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (rounded[c] > 22'sd32767) begin
        y_sample[16*c +: 16] <= 16'sd32767;
      end else if (rounded[c] < -22'sd32767) begin
        y_sample[16*c +: 16] <= -16'sd32767;
      end else begin
        y_sample[16*c +: 16] <= rounded[c][15:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid      <= 1'b0;
      y_pulse_zero <= 1'b0;
      y_pulse_one  <= 1'b0;
      y_row_zero   <= 1'b0;
      y_last       <= 1'b0;
    end else begin
      y_valid <= row_tag.valid;
      if (row_tag.valid) begin
        y_pulse_zero <= row_tag.pulse_zero;
        y_pulse_one  <= row_tag.pulse_one;
        y_row_zero   <= row_tag.row_zero;
        y_last       <= row_tag.last;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Schedule checks
  // ---------------------------------------------------------------------------

  // DR-3: pulse 0 is complete in the next-pulse registers when the first
  // coefficient word of a pass enters the fan-out register.
  dr3_pulse_zero_ready : assert property (
    @(posedge clk) disable iff (!rst_n)
    !first_move || ((prefetch_count == 3'd4) && !sample_valid)
  );

  pass_start_after_end : assert property (
    @(posedge clk) disable iff (!rst_n)
    !pass_start || (pending_valid && (!running || last_word))
  );

endmodule
