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

  // ---------------------------------------------------------------------------
  // Mutant's coefficient register and the registers it feeds
  // ---------------------------------------------------------------------------

  // The register is loaded in every cycle. Its only reader is the whitening
  // array's multiplier pipeline, whose other operands the mutant shares with
  // the design, so each pipeline register of the mutant can differ from the
  // design's only if one of its sources differed at the clock edge. One flag
  // per register follows that, on the design's own gated clocks, up to
  // y_sample, which leaves the array.
  logic [23:0] mutant_coefficients;
  logic        coefficients_differ;
  logic        partial_differs;
  logic        product_differs;
  logic        row_half_differs;
  logic        rounded_differs;
  logic        y_sample_differs;

  always_ff @(posedge clk_core) begin
    mutant_coefficients <= u_wmp.u_coef_tables.capture[u_wmp.u_coef_tables.captured_table];
  end

  assign coefficients_differ = mutant_coefficients != u_wmp.coefficients;

  always_ff @(posedge u_wmp.u_whitening_array.pipeline_clk) begin
    partial_differs  <= coefficients_differ;
    product_differs  <= partial_differs;
    row_half_differs <= product_differs;
    rounded_differs  <= row_half_differs || product_differs;
  end

  always_ff @(posedge u_wmp.u_whitening_array.y_clk) begin
    y_sample_differs <= rounded_differs;
  end

  // ---------------------------------------------------------------------------
  // Word order
  // ---------------------------------------------------------------------------

  // The second half of a row is always one cycle behind its first half, at
  // every stage of the word tags.
  logic word_second_half;

  assign word_second_half = u_wmp.u_whitening_array.running && u_wmp.u_whitening_array.word[0];

  always_comb begin
    assert (!word_second_half
            || (u_wmp.u_whitening_array.issue_tag.valid && !u_wmp.u_whitening_array.issue_tag.half));
    assert (!(u_wmp.u_whitening_array.issue_tag.valid && u_wmp.u_whitening_array.issue_tag.half)
            || (u_wmp.u_whitening_array.capture_tag.valid && !u_wmp.u_whitening_array.capture_tag.half));
    assert (!(u_wmp.u_whitening_array.capture_tag.valid && u_wmp.u_whitening_array.capture_tag.half)
            || (u_wmp.u_whitening_array.fanout_tag.valid && !u_wmp.u_whitening_array.fanout_tag.half));
    assert (!(u_wmp.u_whitening_array.fanout_tag.valid && u_wmp.u_whitening_array.fanout_tag.half)
            || (u_wmp.u_whitening_array.multiply_tag.valid && !u_wmp.u_whitening_array.multiply_tag.half));
    assert (!(u_wmp.u_whitening_array.multiply_tag.valid && u_wmp.u_whitening_array.multiply_tag.half)
            || (u_wmp.u_whitening_array.product_tag.valid && !u_wmp.u_whitening_array.product_tag.half));
  end

  // ---------------------------------------------------------------------------
  // Agreement
  // ---------------------------------------------------------------------------

  // Each stage agrees with the design whenever it holds a word, and y_sample
  // agrees in every cycle.
  always_comb begin
    assert (u_wmp.u_whitening_array.issue_tag.valid == (|u_wmp.u_coef_tables.issued));
    assert (u_wmp.u_whitening_array.capture_tag.valid == u_wmp.u_coef_tables.captured);
    assert (!u_wmp.u_whitening_array.fanout_tag.valid || !coefficients_differ);
    assert (!u_wmp.u_whitening_array.multiply_tag.valid || !partial_differs);
    assert (!u_wmp.u_whitening_array.product_tag.valid || !product_differs);
    assert (!(u_wmp.u_whitening_array.product_tag.valid && u_wmp.u_whitening_array.product_tag.half)
            || !row_half_differs);
    assert (!u_wmp.u_whitening_array.row_tag.valid || !rounded_differs);
    assert (!y_sample_differs);
  end

endmodule
