// ============================================================================
// wmp_core_config.sv  Applied settings, transfer capture and standby use
// ============================================================================

module wmp_core_config
  import wmp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         xfer_req,
  input  logic [6:0]   xfer_pulses,
  input  logic         xfer_table,
  input  logic [191:0] xfer_noise,
  input  logic [239:0] xfer_ratio,
  output logic         xfer_ack,

  input  logic         fifo_empty,
  input  logic         set_hold,

  input  logic         window_table_valid,
  input  logic         window_table,
  input  logic         pass_table_valid,
  input  logic         pass_table,

  output logic         cfg_loaded,
  output logic [6:0]   cfg_pulses,
  output logic         cfg_table,
  output logic [191:0] cfg_noise,
  output logic [239:0] cfg_ratio,
  output logic         standby_table,
  output logic         standby_free
);

  logic request_seen;
  logic capture;
  logic ack_pending_q;
  logic applied_clk;
  logic standby_in_use;

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  wmp_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (xfer_req),
    .q     (request_seen)
  );

  // The held set is taken only with the FIFO empty, so every coefficient word
  // accepted before the APPLY is in the standby table first.
  // No capture at a window's latch edge, because the estimator takes the
  // window's noise and ratios from the applied set one edge later.
  assign capture = request_seen && !xfer_ack && !ack_pending_q && fifo_empty && !set_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_pending_q <= 1'b0;
      xfer_ack      <= 1'b0;
    end else begin
      ack_pending_q <= capture;
      xfer_ack      <= ack_pending_q || (xfer_ack && request_seen);
    end
  end

  // --------------------------------------------------------------------------
  // Applied set
  // --------------------------------------------------------------------------

  // The gate also opens in reset, so the reset values load on a clock edge
  // even where a simulation starts with the reset already low.
  wmp_clock_gate u_applied_gate (
    .clk         (clk),
    .enable      (capture || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (applied_clk)
  );

  always_ff @(posedge applied_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_loaded <= 1'b0;
      cfg_pulses <= PULSES_RESET;
      cfg_table  <= TABLE_RESET;
      cfg_noise  <= '0;
      cfg_ratio  <= '0;
    end else begin
      cfg_loaded <= 1'b1;
      cfg_pulses <= xfer_pulses;
      cfg_table  <= xfer_table;
      cfg_noise  <= xfer_noise;
      cfg_ratio  <= xfer_ratio;
    end
  end

  // --------------------------------------------------------------------------
  // Standby table use
  // --------------------------------------------------------------------------

  // The target of coefficient writes, without reset. A capture at a core
  // reset's edge can still load it, but no word is popped between a reset
  // and the reload's capture, which sets it again.
  always_ff @(posedge clk) begin
    if (capture) begin
      standby_table <= !xfer_table;
    end
  end

  assign standby_in_use = (window_table_valid && (window_table != cfg_table))
                       || (pass_table_valid && (pass_table != cfg_table));

  // Held low for the cycle after a capture. A window can latch the old table
  // in the capture cycle and shows in window_table_valid only one edge later,
  // so the level is judged again on the new table by the edge that raises ack.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      standby_free <= 1'b1;
    end else begin
      standby_free <= !capture && !standby_in_use;
    end
  end

endmodule
