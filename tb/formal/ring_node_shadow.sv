// ============================================================================
// ring_node_shadow.sv  Reload-count mutant beside the ring node
// ============================================================================

module ring_node_shadow (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  input  logic         core_ack,
  input  logic         core_loaded,
  input  logic         core_standby_free,
  input  logic         core_table,
  input  logic [7:0]   frame_errors_gray,
  input  logic         fifo_wr_full
);

  wmp_ring_node u_node (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .ring_in_valid (ring_in_valid), .ring_in_data (ring_in_data),
    .ring_out_valid (), .ring_out_data (),
    .xfer_req (), .xfer_pulses (), .xfer_table (), .xfer_noise (), .xfer_ratio (),
    .core_ack (core_ack), .core_loaded (core_loaded), .core_standby_free (core_standby_free),
    .core_table (core_table), .frame_errors_gray (frame_errors_gray),
    .fifo_wr_valid (), .fifo_wr_data (), .fifo_wr_full (fifo_wr_full)
  );

  // The mutant's count and LOAD_LOST, driven by the node's own decode. The
  // count has no reset and keeps its clocked logic during one.
  logic [6:0] mutant_count;
  logic       mutant_lost;
  logic       count_match;

  assign count_match = u_node.write_coef_data && (u_node.coef_addr_q == mutant_count);

  always_ff @(posedge clk) begin
    if (u_node.loaded_fall || u_node.write_coef_addr) begin
      mutant_count <= '0;
    end else if (count_match) begin
      mutant_count <= mutant_count + 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mutant_lost <= 1'b1;
    end else if (u_node.loaded_fall) begin
      mutant_lost <= 1'b1;
    end else if (!u_node.write_coef_addr && count_match && (mutant_count == 7'd127)) begin
      mutant_lost <= 1'b0;
    end
  end

  // LOAD_LOST is the only state that the count reaches, so equal LOAD_LOST
  // leaves every other register and output of the two nodes equal. The second
  // assertion is the invariant that makes the first inductive: a stale count
  // lies ahead of COEF_ADDR while the node's own count tracks it.
  always_comb begin
    assert (mutant_lost == u_node.load_lost_q);
    assert ((mutant_count == u_node.reload_count_q)
         || ((u_node.reload_count_q == u_node.coef_addr_q) && (mutant_count > u_node.coef_addr_q)));
  end

endmodule
