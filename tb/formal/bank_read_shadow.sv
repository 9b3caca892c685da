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

  // ---------------------------------------------------------------------------
  // Mutant's read request and the registers it feeds
  // ---------------------------------------------------------------------------

  // The mutant's read_valid has no reset, and its input is clocked in every
  // cycle.
  logic       mutant_read_valid;
  logic       mutant_macro_valid;
  logic       mutant_sample_valid;
  logic [1:0] mutant_select;
  logic [1:0] design_select;

  always_ff @(posedge clk_core) begin
    mutant_read_valid <= u_wmp.fetch_valid;
  end

  always_ff @(posedge clk_core or negedge u_wmp.core_rst_n) begin
    if (!u_wmp.core_rst_n) begin
      mutant_macro_valid  <= 1'b0;
      mutant_sample_valid <= 1'b0;
    end else begin
      mutant_macro_valid  <= mutant_read_valid;
      mutant_sample_valid <= mutant_macro_valid;
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      design_select[b] = u_wmp.u_window_banks.bank_write[b] || u_wmp.u_window_banks.bank_read[b];
      mutant_select[b] = u_wmp.u_window_banks.bank_write[b]
                      || (mutant_read_valid && (u_wmp.u_window_banks.read_bank == b[0]));
    end
  end

  // The macros are black boxes. Address, write enable and write data are the
  // same for both, so the mutant can only add or drop a read, and a macro's
  // read data after an edge can differ from the design's only if the select
  // differed at that edge. A capture register can then differ only if it
  // loaded such data, or loaded where the design did not.
  logic [1:0] access_differs;
  logic [1:0] capture_differs;

  always_ff @(posedge clk_core) begin
    for (int b = 0; b < 2; b++) begin
      access_differs[b] <= mutant_select[b] != design_select[b];
      if ((mutant_macro_valid && (u_wmp.u_window_banks.macro_bank == b[0]))
          != (u_wmp.u_window_banks.macro_valid && (u_wmp.u_window_banks.macro_bank == b[0]))) begin
        capture_differs[b] <= 1'b1;
      end else if (mutant_macro_valid && (u_wmp.u_window_banks.macro_bank == b[0])) begin
        capture_differs[b] <= access_differs[b];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Agreement
  // ---------------------------------------------------------------------------

  // Outside a core reset the mutant requests the same reads. Every output of
  // the window banks (sample_valid, sample_data) agrees in every cycle.
  always_comb begin
    assert (!u_wmp.core_rst_n || (mutant_read_valid == u_wmp.u_window_banks.read_valid));
    assert (mutant_macro_valid == u_wmp.u_window_banks.macro_valid);
    assert (!u_wmp.u_window_banks.macro_valid || !access_differs[u_wmp.u_window_banks.macro_bank]);
    assert (mutant_sample_valid == u_wmp.sample_valid);
    assert (capture_differs == 2'b00);
  end

endmodule
