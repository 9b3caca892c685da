// =============================================================================
// wmp_snr_estimator.sv  Window power, thresholds and SNR bin compare
// =============================================================================

module wmp_snr_estimator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         window_latch,
  input  logic [2:0]   latch_beam,
  input  logic [191:0] cfg_noise,
  input  logic [239:0] cfg_ratio,

  input  logic         write_valid,
  input  logic         write_first,
  input  logic         write_last,
  input  logic [63:0]  write_data,

  output logic         pass_start,
  output logic [14:0]  bin_flags
);

  // ---------------------------------------------------------------------------
  // I^2 + Q^2 units
  // ---------------------------------------------------------------------------

  // Each polarization registers its two squares. They are added into the power
  // total in the next stage, and the total is compared one stage later.
  logic signed [15:0] component [4];
  logic [30:0]        square [4];
  logic               square_valid;
  logic               square_last;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      component[c] = signed'(write_data[16*c +: 16]);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      square[c] <= 31'(component[c] * component[c]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_last  <= 1'b0;
    end else begin
      square_valid <= write_valid;
      square_last  <= write_valid && write_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Power total and bin compare
  // ---------------------------------------------------------------------------

  logic [40:0] power;
  logic [40:0] power_total;
  logic        power_ready;
  logic [39:0] threshold [15];

  assign power_total = power + 41'(square[0]) + 41'(square[1]) + 41'(square[2]) + 41'(square[3]);

  // The total is cleared while the first beat's squares are formed, so no
  // select sits in front of the adder. Beats are two edges apart at least,
  // so the clear never meets the previous window's last add.
  always_ff @(posedge clk) begin
    if (write_valid && write_first) begin
      power <= '0;
    end else if (square_valid) begin
      power <= power_total;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_ready <= 1'b0;
    end else begin
      power_ready <= square_last;
    end
  end

  // The registered total is compared one edge after the last add, to keep the
  // adder off the compare path. The next window's clear comes at this edge at
  // the earliest, and its first threshold shift one edge later.
  always_ff @(posedge clk) begin
    if (power_ready) begin
      for (int k = 0; k < 15; k++) begin
        bin_flags[k] <= power >= {1'b0, threshold[k]};
      end
    end
  end

  // The pass starts with the compare, and its first coefficient read takes the
  // bin from the new flags.
  assign pass_start = power_ready;

  // ---------------------------------------------------------------------------
  // Threshold multiplier, two stages
  // ---------------------------------------------------------------------------

  // T_k = (N * R_k) >> 8 is formed from two 32x8 products, one ratio per
  // cycle, in the 16 cycles after the window's settings are latched.
  logic [3:0]   products_left;
  logic         product_valid;
  logic         multiply_clk;
  logic         threshold_clk;
  logic [31:0]  beam_noise;
  logic         latch_q;
  logic [2:0]   beam_q;
  logic [31:0]  noise;
  logic [239:0] ratio_queue;
  logic [31:0]  product_low;
  logic [39:0]  product_high;

  // The window's noise and ratios load one edge after its latch, to keep the
  // stream's tvalid off the wide load enable. The applied set cannot change
  // at the latch edge, so it is the same set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latch_q <= 1'b0;
    end else begin
      latch_q <= window_latch;
    end
  end

  always_ff @(posedge clk) begin
    if (window_latch) begin
      beam_q <= latch_beam;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      products_left <= '0;
      product_valid <= 1'b0;
    end else begin
      product_valid <= products_left != 4'd0;
      if (latch_q) begin
        products_left <= 4'd15;
      end else if (products_left != 4'd0) begin
        products_left <= products_left - 4'd1;
      end
    end
  end

  always_comb begin
    case (beam_q)
      3'd0:    beam_noise = cfg_noise[31:0];
      3'd1:    beam_noise = cfg_noise[63:32];
      3'd2:    beam_noise = cfg_noise[95:64];
      3'd3:    beam_noise = cfg_noise[127:96];
      3'd4:    beam_noise = cfg_noise[159:128];
      default: beam_noise = cfg_noise[191:160];
    endcase
  end

  wmp_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (latch_q || (products_left != 4'd0)),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    if (latch_q) begin
      noise       <= beam_noise;
      ratio_queue <= cfg_ratio;
    end else begin
      ratio_queue <= ratio_queue >> 16;
    end
    product_low  <= 32'((40'(noise) * ratio_queue[7:0]) >> 8);
    product_high <= noise * ratio_queue[15:8];
  end

  // The thresholds shift in one per cycle. The bin counts the thresholds that
  // the power reaches, so their order does not matter.
  wmp_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    threshold[14] <= product_high + 40'(product_low);
    for (int k = 0; k < 14; k++) begin
      threshold[k] <= threshold[k+1];
    end
  end

endmodule
