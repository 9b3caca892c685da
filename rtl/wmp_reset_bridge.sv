// ============================================================================
// wmp_reset_bridge.sv  Another domain's reset, asserted on this clock's edges
// ============================================================================

module wmp_reset_bridge (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic capture_q;
  logic hold_1_q;
  logic hold_2_q;

  // rst_in_n clears the capture flop at once, so a reset of any length is seen
  // and held until the edge after it ends. The two hold flops have no reset of
  // their own, so the output changes only on an edge of clk, whichever domain's
  // reset is asserted around it.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      capture_q <= 1'b0;
    end else begin
      capture_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    hold_1_q <= capture_q;
    hold_2_q <= hold_1_q;
  end

  // Scan mode holds the reset inactive so the chains can shift.
  assign rst_out_n = hold_2_q | scan_mode;

endmodule
