// ============================================================================
// bank_read_shadow.sv  Never-reset bank read request beside the design
// ============================================================================

module bank_read_shadow (
  input  logic        clk_core,
  input  logic        clk_ring,
  input  logic        rst_core_n,
  input  logic        rst_ring_n,
  input  logic [63:0] s_axis_tdata,
  input  logic [15:0] s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  input  logic        m_axis_tready,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in
);

  wmp u_wmp (
    .clk_core (clk_core), .clk_ring (clk_ring), .rst_core_n (rst_core_n), .rst_ring_n (rst_ring_n),
    .s_axis_tdata (s_axis_tdata), .s_axis_tuser (s_axis_tuser), .s_axis_tlast (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid), .s_axis_tready (),
    .m_axis_tdata (), .m_axis_tuser (), .m_axis_tlast (), .m_axis_tvalid (), .m_axis_tready (m_axis_tready),
    .ring_in_valid (ring_in_valid), .ring_in_data (ring_in_data), .ring_out_valid (), .ring_out_data (),
    .scan_en (scan_en), .scan_mode (scan_mode), .scan_in (scan_in), .scan_out ()
  );

  // Function mode, as the interface requires
  always_comb begin
    assume (!scan_en);
    assume (!scan_mode);
  end

  // The mutant's read_valid: no reset, and its input clocked in every cycle
  logic mutant_read_valid;

  always_ff @(posedge clk_core) begin
    mutant_read_valid <= u_wmp.fetch_valid;
  end

  // Outside a core reset the mutant requests the same bank reads, so its
  // macro_valid, and with it every capture, follows the design's.
  always_comb begin
    assert (!u_wmp.core_rst_n || (mutant_read_valid == u_wmp.u_window_banks.read_valid));
  end

endmodule
