// ============================================================================
// coefficient_shadow.sv  Ungated coefficient register beside the design
// ============================================================================

module coefficient_shadow (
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

  // The mutant's coefficient register, loaded in every cycle
  logic [23:0] mutant_coefficients;

  always_ff @(posedge clk_core) begin
    mutant_coefficients <= u_wmp.u_coef_tables.capture[u_wmp.u_coef_tables.captured_table];
  end

  // Wherever a word enters the multipliers, the mutant's register holds the
  // same coefficients as the design's. The first two assertions tie the table
  // reads to the word tags, which makes the third inductive.
  always_comb begin
    assert (u_wmp.u_whitening_array.issue_tag.valid == (|u_wmp.u_coef_tables.issued));
    assert (u_wmp.u_whitening_array.capture_tag.valid == u_wmp.u_coef_tables.captured);
    assert (!u_wmp.u_whitening_array.fanout_tag.valid || (mutant_coefficients == u_wmp.coefficients));
  end

endmodule
