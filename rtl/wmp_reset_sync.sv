// ============================================================================
// wmp_reset_sync.sv  Reset synchronizer, asynchronous assert
// ============================================================================

module wmp_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage_1_q;
  logic stage_2_q;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_1_q <= 1'b0;
      stage_2_q <= 1'b0;
    end else begin
      stage_1_q <= 1'b1;
      stage_2_q <= stage_1_q;
    end
  end

  // Scan mode holds the reset inactive so the chains can shift.
  assign rst_out_n = stage_2_q | scan_mode;

endmodule
