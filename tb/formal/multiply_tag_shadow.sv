// ============================================================================
// multiply_tag_shadow.sv  Lag array with its multiply tag always valid
// ============================================================================

module multiply_tag_shadow (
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
  // Word order in the whitening array
  // ---------------------------------------------------------------------------

  // Between two neighbouring tag stages, the second half of a row follows its
  // first half, and the first half of every row but the first of a pass
  // follows the second half of the row before.
  function automatic logic in_order (input logic [5:0] newer, input logic [5:0] older);
    if (newer[5] && newer[4]) begin
      return older[5] && !older[4] && (older[3:2] == newer[3:2]);
    end else if (newer[5] && !(newer[3] && newer[2])) begin
      return older[5] && older[4];
    end
    return 1'b1;
  endfunction

  logic       running;
  logic [8:0] word;
  logic [5:0] issue_tag;
  logic [5:0] capture_tag;
  logic [5:0] fanout_tag;
  logic [5:0] multiply_tag;
  logic [5:0] product_tag;
  logic [5:0] row_tag;

  assign running      = u_wmp.u_whitening_array.running;
  assign word         = u_wmp.u_whitening_array.word;
  assign issue_tag    = u_wmp.u_whitening_array.issue_tag;
  assign capture_tag  = u_wmp.u_whitening_array.capture_tag;
  assign fanout_tag   = u_wmp.u_whitening_array.fanout_tag;
  assign multiply_tag = u_wmp.u_whitening_array.multiply_tag;
  assign product_tag  = u_wmp.u_whitening_array.product_tag;
  assign row_tag      = u_wmp.u_whitening_array.row_tag;

  // Tag bits: valid, half, row_zero, pulse_zero, pulse_one, last
  logic [5:0] word_now;

  assign word_now = {running, word[0], word[2:1] == 2'd0, word[8:3] == 6'd0, 2'b00};

  always_comb begin
    assert (in_order(word_now, issue_tag));
    assert (in_order(issue_tag, capture_tag));
    assert (in_order(capture_tag, fanout_tag));
    assert (in_order(fanout_tag, multiply_tag));
    assert (in_order(multiply_tag, product_tag));
  end

  // ---------------------------------------------------------------------------
  // Row order into the lag array
  // ---------------------------------------------------------------------------

  // Rows leave the whitening array two cycles apart within a pass, so slot A
  // and slot B alternate, and every row but the first of a pass is preceded
  // by the lag slot of the row before.
  logic y_first_row;

  assign y_first_row = u_wmp.y_pulse_zero && u_wmp.y_row_zero;

  always_comb begin
    assert (!(product_tag[5] && product_tag[4]) || !row_tag[5]);
    assert (!(product_tag[5] && !product_tag[4] && !(product_tag[3] && product_tag[2])) || row_tag[5]);
    assert (!(product_tag[5] && product_tag[4] && !(product_tag[3] && product_tag[2])) || u_wmp.y_valid);
    assert (!row_tag[5] || !u_wmp.y_valid);
    assert (!(row_tag[5] && !(row_tag[3] && row_tag[2])) || u_wmp.u_lag_array.slot_b);
    assert (!u_wmp.y_valid || !u_wmp.u_lag_array.slot_b);
    assert (!(u_wmp.y_valid && !y_first_row)
            || (u_wmp.u_lag_array.multiply_tag.valid && u_wmp.u_lag_array.multiply_tag.lag));
    assert (!u_wmp.u_lag_array.slot_b
            || (u_wmp.u_lag_array.multiply_tag.valid && !u_wmp.u_lag_array.multiply_tag.lag));
    assert (!u_wmp.u_lag_array.multiply_tag.lag || u_wmp.u_lag_array.multiply_tag.valid);
    assert (!(u_wmp.u_lag_array.multiply_tag.valid && u_wmp.u_lag_array.multiply_tag.lag)
            || (u_wmp.u_lag_array.product_tag.valid && !u_wmp.u_lag_array.product_tag.lag));
    assert (!(u_wmp.u_lag_array.multiply_tag.valid && !u_wmp.u_lag_array.multiply_tag.lag
              && !(u_wmp.u_lag_array.multiply_tag.pulse_zero && u_wmp.u_lag_array.multiply_tag.row_zero))
            || (u_wmp.u_lag_array.product_tag.valid && u_wmp.u_lag_array.product_tag.lag));
    assert (!u_wmp.u_lag_array.product_tag.lag || u_wmp.u_lag_array.product_tag.valid);
  end

  // ---------------------------------------------------------------------------
  // Mutant's tags
  // ---------------------------------------------------------------------------

  // The multiply tag's valid bit is 1 in every cycle, also during a reset, so
  // the product tag's valid bit is 1 from the first edge after a core reset.
  logic mutant_product_valid;
  logic mutant_record_valid;

  always_ff @(posedge clk_core or negedge u_wmp.core_rst_n) begin
    if (!u_wmp.core_rst_n) begin
      mutant_product_valid <= 1'b0;
      mutant_record_valid  <= 1'b0;
    end else begin
      mutant_product_valid <= 1'b1;
      mutant_record_valid  <= mutant_product_valid && u_wmp.u_lag_array.product_tag.lag
                           && u_wmp.u_lag_array.product_tag.last;
    end
  end

  // ---------------------------------------------------------------------------
  // Registers that may differ
  // ---------------------------------------------------------------------------

  // The mutant's multiplier registers are clocked in every cycle, its power
  // and lag accumulators and record tag on its own valid bit. Every other
  // operand is shared with the design, so a register of the mutant can
  // differ from the design's only if it was loaded where the design's was
  // not, or the other way round, or if it loaded from a register that could
  // differ. One flag follows that for each group of registers. The enables
  // are sampled at the rising edge, as the kit's clock gate latches them.
  logic design_multiply_enable;
  logic design_power_enable;
  logic mutant_power_enable;
  logic design_lag_enable;
  logic mutant_lag_enable;
  logic design_tag_load;
  logic mutant_tag_load;

  assign design_multiply_enable = u_wmp.u_lag_array.slot_now.valid || u_wmp.u_lag_array.multiply_tag.valid;
  assign design_power_enable    = u_wmp.u_lag_array.product_tag.valid && !u_wmp.u_lag_array.product_tag.lag;
  assign mutant_power_enable    = mutant_product_valid && !u_wmp.u_lag_array.product_tag.lag;
  assign design_lag_enable      = u_wmp.u_lag_array.product_tag.valid && u_wmp.u_lag_array.product_tag.lag
                               && !u_wmp.u_lag_array.product_tag.pulse_zero;
  assign mutant_lag_enable      = mutant_product_valid && u_wmp.u_lag_array.product_tag.lag
                               && !u_wmp.u_lag_array.product_tag.pulse_zero;
  assign design_tag_load        = design_power_enable && u_wmp.u_lag_array.power_load;
  assign mutant_tag_load        = mutant_power_enable && u_wmp.u_lag_array.power_load;

  logic partial_differs;
  logic product_differs;
  logic power_differs;
  logic lag_differs;
  logic tag_differs;
  logic record_differs;
  logic head_differs;
  logic spare_differs;

  assign record_differs = power_differs || lag_differs || tag_differs;

  always_ff @(posedge clk_core) begin
    partial_differs <= !design_multiply_enable;
    product_differs <= !design_multiply_enable || partial_differs;

    if (mutant_power_enable != design_power_enable) begin
      power_differs <= 1'b1;
    end else if (design_power_enable) begin
      power_differs <= (!u_wmp.u_lag_array.power_load && power_differs) || product_differs;
    end

    if (mutant_lag_enable != design_lag_enable) begin
      lag_differs <= 1'b1;
    end else if (design_lag_enable) begin
      lag_differs <= (!u_wmp.u_lag_array.lag_load && lag_differs) || product_differs;
    end

    if (mutant_tag_load != design_tag_load) begin
      tag_differs <= 1'b1;
    end else if (design_tag_load) begin
      tag_differs <= 1'b0;
    end
  end

  // The output stage's control reads only record_valid, which is compared
  // below, so only its record registers are followed.
  always_ff @(posedge clk_core) begin
    if (u_wmp.u_output_stage.head_load) begin
      head_differs <= u_wmp.u_output_stage.spare_valid ? spare_differs : record_differs;
    end
    if (u_wmp.u_output_stage.spare_load) begin
      spare_differs <= record_differs;
    end
  end

  // ---------------------------------------------------------------------------
  // Agreement
  // ---------------------------------------------------------------------------

  // The power sums agree within a gate and the lag sums always. When a record
  // is taken it agrees whole, so the record stream agrees in every cycle.
  always_comb begin
    assert (!u_wmp.u_lag_array.product_tag.valid || mutant_product_valid);
    assert (!u_wmp.u_lag_array.multiply_tag.valid || !partial_differs);
    assert (!u_wmp.u_lag_array.product_tag.valid || !product_differs);
    assert (!(u_wmp.u_lag_array.product_tag.valid
              && (u_wmp.u_lag_array.product_tag.lag || !u_wmp.u_lag_array.power_load))
            || (!power_differs && !tag_differs));
    assert (!lag_differs);
    assert (mutant_record_valid == u_wmp.record_valid);
    assert (!u_wmp.record_valid || !record_differs);
    assert (!spare_differs);
    assert (!head_differs);
  end

endmodule
