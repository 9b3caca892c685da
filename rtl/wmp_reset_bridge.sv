// ============================================================================
// wmp_reset_bridge.sv  Reset of one FIFO side, from both domains' resets
// ============================================================================

module wmp_reset_bridge (
  input  logic clk,
  input  logic own_rst_n,
  input  logic other_rst_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  // own_rst_n is this side's synchronized domain reset and asserts the output
  // at once. other_rst_n is the other domain's reset port: it clears the
  // capture flop at once, so a reset of any length is held until the next
  // edge after it ends, and two flops cleared only by own_rst_n carry it on.
  // A register of this domain therefore sees the other reset only on an edge
  // of its own clock.
  logic capture_q;
  logic hold_1_q;
  logic hold_2_q;

  always_ff @(posedge clk or negedge other_rst_n) begin
    if (!other_rst_n) begin
      capture_q <= 1'b0;
    end else begin
      capture_q <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge own_rst_n) begin
    if (!own_rst_n) begin
      hold_1_q <= 1'b0;
      hold_2_q <= 1'b0;
    end else begin
      hold_1_q <= capture_q;
      hold_2_q <= hold_1_q;
    end
  end

  // Scan mode holds the reset inactive so the chains can shift.
  assign rst_out_n = hold_2_q | scan_mode;

endmodule
