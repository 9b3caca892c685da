// =============================================================================
// wmp_input_framer.sv  Sample stream slave and window framing
// =============================================================================

module wmp_input_framer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic [15:0] s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  input  logic        cfg_loaded,
  input  logic [6:0]  cfg_pulses,
  input  logic        cfg_table,
  input  logic        pass_active,
  input  logic        record_sent,

  output logic        window_latch,
  output logic        window_open,
  output logic [7:0]  window_beats,
  output logic [5:0]  window_last_pulse,
  output logic        window_table,
  output logic [14:0] window_tag,
  output logic        pass_request,

  output logic        write_valid,
  output logic        write_first,
  output logic        write_last,
  output logic [7:0]  write_address,
  output logic [63:0] write_data,

  output logic [7:0]  frame_errors_gray
);

  // ---------------------------------------------------------------------------
  // Window start
  // ---------------------------------------------------------------------------

  logic       discarding;
  logic       bad_beam;
  logic [5:0] previous_last_pulse;
  logic [5:0] cfg_last_pulse;
  logic       pulses_change;

  // M of 64 gives a last pulse of 63 in six bits.
  assign cfg_last_pulse = cfg_pulses[5:0] - 6'd1;
  assign pulses_change  = cfg_last_pulse != previous_last_pulse;

  // s_axis_tready is low whenever no window is open and nothing is discarded,
  // so a beat seen here is held by the source until the next edge.
  assign window_latch = s_axis_tvalid && !window_open && !discarding && cfg_loaded
                     && !(pulses_change && pass_active);

  always_ff @(posedge clk) begin
    if (window_latch) begin
      window_last_pulse <= cfg_last_pulse;
      window_table      <= cfg_table;
      window_tag        <= {s_axis_tuser[15:4], s_axis_tuser[2:0]};
      bad_beam          <= s_axis_tuser[2:1] == 2'b11;
    end
  end

  // ---------------------------------------------------------------------------
  // Beat checks
  // ---------------------------------------------------------------------------

  logic       accept;
  logic       final_beat;
  logic       early_last;
  logic       late_last;
  logic       beam_drop;
  logic       good_last;
  logic       window_error;
  logic [1:0] records_owed;
  logic       hold_last;

  assign accept       = s_axis_tvalid && s_axis_tready;
  assign final_beat   = window_beats == {window_last_pulse, 2'b11};
  assign early_last   = window_open && s_axis_tlast && !final_beat;
  assign late_last    = window_open && !s_axis_tlast && final_beat;
  assign beam_drop    = window_open && s_axis_tlast && final_beat && bad_beam;
  assign good_last    = window_open && s_axis_tlast && final_beat && !bad_beam;
  assign pass_request = accept && good_last;
  assign window_error = accept && (early_last || late_last || beam_drop);

  // The last beat waits until the output buffer has a place for its record.
  assign hold_last = window_open && final_beat && (records_owed == 2'd2);

  // ---------------------------------------------------------------------------
  // Window state and s_axis_tready
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready       <= 1'b0;
      window_open         <= 1'b0;
      window_beats        <= '0;
      discarding          <= 1'b0;
      previous_last_pulse <= '0;
      records_owed        <= '0;
    end else begin
      if (window_latch) begin
        s_axis_tready <= 1'b1;
      end else if (accept) begin
        s_axis_tready <= 1'b0;
      end else if ((window_open || discarding) && !hold_last) begin
        s_axis_tready <= 1'b1;
      end

      if (window_latch) begin
        window_open  <= 1'b1;
        window_beats <= '0;
      end else if (accept && window_open) begin
        window_beats <= window_beats + 8'd1;
        if (s_axis_tlast || final_beat) begin
          window_open <= 1'b0;
        end
      end

      if (accept && late_last) begin
        discarding <= 1'b1;
      end else if (accept && s_axis_tlast) begin
        discarding <= 1'b0;
      end

      if (pass_request) begin
        previous_last_pulse <= window_last_pulse;
      end

      records_owed <= records_owed + {1'b0, pass_request} - {1'b0, record_sent};
    end
  end

  // ---------------------------------------------------------------------------
  // Bank write registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= accept && window_open;
    end
  end

  always_ff @(posedge clk) begin
    write_first   <= window_beats == 8'd0;
    write_last    <= good_last;
    write_address <= window_beats;
    if (s_axis_tready) begin
      write_data <= s_axis_tdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Framing error count
  // ---------------------------------------------------------------------------

  logic [7:0] error_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_count       <= '0;
      frame_errors_gray <= '0;
    end else begin
      if (window_error) begin
        error_count <= error_count + 8'd1;
      end
      frame_errors_gray <= error_count ^ (error_count >> 1);
    end
  end

endmodule
