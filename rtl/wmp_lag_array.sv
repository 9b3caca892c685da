// =============================================================================
// wmp_lag_array.sv  Lag-0, lag-1 and cross products over the dwell
// =============================================================================

module wmp_lag_array (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         y_valid,
  input  logic [63:0]  y_sample,
  input  logic         y_pulse_zero,
  input  logic         y_pulse_one,
  input  logic         y_row_zero,
  input  logic         y_last,
  input  logic [14:0]  pass_tag,

  output logic         record_valid,
  output logic [319:0] record,
  output logic [14:0]  record_tag
);

  typedef struct packed {
    logic valid;
    logic lag;
    logic pulse_zero;
    logic pulse_one;
    logic row_zero;
    logic last;
  } slot_tag_t;

  // ---------------------------------------------------------------------------
  // Slots
  // ---------------------------------------------------------------------------

  // Each y pair is held for two cycles. Slot A forms the lag-0 and cross
  // products in the first, slot B the lag-1 products in the second.
  logic      slot_b;
  slot_tag_t slot_now;
  slot_tag_t multiply_tag;
  slot_tag_t product_tag;

  assign slot_now = '{
    valid:      y_valid || slot_b,
    lag:        slot_b,
    pulse_zero: y_pulse_zero,
    pulse_one:  y_pulse_one,
    row_zero:   y_row_zero,
    last:       y_last
  };

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_b       <= 1'b0;
      multiply_tag <= '0;
      product_tag  <= '0;
    end else begin
      slot_b       <= y_valid;
      multiply_tag <= slot_now;
      product_tag  <= multiply_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // One-pulse delay line
  // ---------------------------------------------------------------------------

  // Four rows deep, so the oldest entry is the same row of the previous pulse.
  // Across gates it still holds the last pulse of the previous gate, whose
  // products are never accumulated.
  logic [63:0] delay_line [4];
  logic        delay_clk;

  wmp_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (slot_b),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    delay_line[3] <= y_sample;
    for (int r = 0; r < 3; r++) begin
      delay_line[r] <= delay_line[r+1];
    end
  end

  // ---------------------------------------------------------------------------
  // Operands
  // ---------------------------------------------------------------------------

  logic signed [15:0] h_i;
  logic signed [15:0] h_q;
  logic signed [15:0] v_i;
  logic signed [15:0] v_q;
  logic signed [15:0] previous_h_i;
  logic signed [15:0] previous_h_q;
  logic signed [15:0] previous_v_i;
  logic signed [15:0] previous_v_q;
  logic signed [15:0] operand_a [8];
  logic signed [15:0] operand_b [8];

  assign h_i          = signed'(y_sample[15:0]);
  assign h_q          = signed'(y_sample[31:16]);
  assign v_i          = signed'(y_sample[47:32]);
  assign v_q          = signed'(y_sample[63:48]);
  assign previous_h_i = signed'(delay_line[0][15:0]);
  assign previous_h_q = signed'(delay_line[0][31:16]);
  assign previous_v_i = signed'(delay_line[0][47:32]);
  assign previous_v_q = signed'(delay_line[0][63:48]);

  // Operand a is fixed per multiplier, so only operand b is switched by slot.
  //   multiplier  slot A    slot B
  //   0           hi*hi     hi*phi
  //   1           hq*hq     hq*phq
  //   2           hq*vi     hq*phi
  //   3           hi*vq     hi*phq
  //   4           vi*vi     vi*pvi
  //   5           vq*vq     vq*pvq
  //   6           vq*hq     vq*pvi
  //   7           vi*hi     vi*pvq
  assign operand_a[0] = h_i;
  assign operand_a[1] = h_q;
  assign operand_a[2] = h_q;
  assign operand_a[3] = h_i;
  assign operand_a[4] = v_i;
  assign operand_a[5] = v_q;
  assign operand_a[6] = v_q;
  assign operand_a[7] = v_i;

  assign operand_b[0] = slot_b ? previous_h_i : h_i;
  assign operand_b[1] = slot_b ? previous_h_q : h_q;
  assign operand_b[2] = slot_b ? previous_h_i : v_i;
  assign operand_b[3] = slot_b ? previous_h_q : v_q;
  assign operand_b[4] = slot_b ? previous_v_i : v_i;
  assign operand_b[5] = slot_b ? previous_v_q : v_q;
  assign operand_b[6] = slot_b ? previous_v_i : h_q;
  assign operand_b[7] = slot_b ? previous_v_q : h_i;

  // ---------------------------------------------------------------------------
  // Multipliers, two stages
  // ---------------------------------------------------------------------------

  logic               multiply_clk;
  logic signed [23:0] partial_low  [8];
  logic signed [23:0] partial_high [8];
  logic signed [31:0] product      [8];

  wmp_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (slot_now.valid || multiply_tag.valid),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    for (int m = 0; m < 8; m++) begin
      partial_low[m]  <= 24'(operand_a[m] * signed'({1'b0, operand_b[m][7:0]}));
      partial_high[m] <= 24'(operand_a[m] * signed'(operand_b[m][15:8]));
      product[m]      <= 32'(partial_high[m] <<< 8) + 32'(partial_low[m]);
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulators
  // ---------------------------------------------------------------------------

  // The first term of a gate loads an accumulator. Lag-1 products of pulse 0
  // pair with the previous gate and are skipped.
  logic               power_clk;
  logic               lag_clk;
  logic               power_load;
  logic               lag_load;
  logic signed [39:0] term [8];
  logic signed [39:0] r0_h;
  logic signed [39:0] r0_v;
  logic signed [39:0] r1_h_re;
  logic signed [39:0] r1_h_im;
  logic signed [39:0] r1_v_re;
  logic signed [39:0] r1_v_im;
  logic signed [39:0] c_hv_re;
  logic signed [39:0] c_hv_im;

  assign power_load = product_tag.pulse_zero && product_tag.row_zero;
  assign lag_load   = product_tag.pulse_one && product_tag.row_zero;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      term[m] = 40'(product[m]);
    end
  end

  wmp_clock_gate u_power_gate (
    .clk         (clk),
    .enable      (product_tag.valid && !product_tag.lag),
    .test_enable (scan_en),
    .gated_clk   (power_clk)
  );

  wmp_clock_gate u_lag_gate (
    .clk         (clk),
    .enable      (product_tag.valid && product_tag.lag && !product_tag.pulse_zero),
    .test_enable (scan_en),
    .gated_clk   (lag_clk)
  );

  always_ff @(posedge power_clk) begin
    r0_h    <= (power_load ? '0 : r0_h) + term[0] + term[1];
    r0_v    <= (power_load ? '0 : r0_v) + term[4] + term[5];
    c_hv_re <= (power_load ? '0 : c_hv_re) + term[7] + term[6];
    c_hv_im <= (power_load ? '0 : c_hv_im) + term[2] - term[3];
  end

  always_ff @(posedge lag_clk) begin
    r1_h_re <= (lag_load ? '0 : r1_h_re) + term[0] + term[1];
    r1_h_im <= (lag_load ? '0 : r1_h_im) + term[2] - term[3];
    r1_v_re <= (lag_load ? '0 : r1_v_re) + term[4] + term[5];
    r1_v_im <= (lag_load ? '0 : r1_v_im) + term[6] - term[7];
  end

  // ---------------------------------------------------------------------------
  // Record
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= product_tag.valid && product_tag.lag && product_tag.last;
    end
  end

  always_ff @(posedge clk) begin
    if (product_tag.valid && !product_tag.lag && power_load) begin
      record_tag <= pass_tag;
    end
  end

  assign record = {c_hv_im, c_hv_re, r1_v_im, r1_v_re, r1_h_im, r1_h_re, r0_v, r0_h};

endmodule
