// =============================================================================
// wmp_output_stage.sv  Two-record buffer and record stream master
// =============================================================================

module wmp_output_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         record_valid,
  input  logic [319:0] record,
  input  logic [14:0]  record_tag,

  output logic [63:0]  m_axis_tdata,
  output logic [15:0]  m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  output logic         record_sent
);

  // ---------------------------------------------------------------------------
  // Buffer control
  // ---------------------------------------------------------------------------

  // The head record shifts down one beat per transfer, so the beat on the port
  // is always its low 64 bits. The spare record waits behind it.
  logic [319:0] head;
  logic [14:0]  head_tag;
  logic [2:0]   beat;
  logic [319:0] spare;
  logic [14:0]  spare_tag;
  logic         spare_valid;

  logic         accept;
  logic         head_free;
  logic         head_load;
  logic         head_shift;
  logic         spare_load;

  assign accept     = m_axis_tvalid && m_axis_tready;
  assign head_free  = !m_axis_tvalid || (accept && m_axis_tlast);
  assign head_load  = head_free && (spare_valid || record_valid);
  assign head_shift = accept && !m_axis_tlast;
  assign spare_load = record_valid && (spare_valid || !head_free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      beat          <= '0;
      spare_valid   <= 1'b0;
      record_sent   <= 1'b0;
    end else begin
      record_sent <= accept && m_axis_tlast;
      if (head_load) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tlast  <= 1'b0;
        beat          <= '0;
      end else if (head_free) begin
        m_axis_tvalid <= 1'b0;
      end else if (head_shift) begin
        m_axis_tlast <= beat == 3'd3;
        beat         <= beat + 3'd1;
      end

      if (spare_load) begin
        spare_valid <= 1'b1;
      end else if (head_load) begin
        spare_valid <= 1'b0;
      end
    end
  end

  // The framer holds a window's last beat until a place is free, so a record
  // never arrives with both places taken.
  no_overflow : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(record_valid && spare_valid && !head_free)
  );

  // ---------------------------------------------------------------------------
  // Record registers
  // ---------------------------------------------------------------------------

  logic head_clk;
  logic spare_clk;

  wmp_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load || head_shift),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  wmp_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_load) begin
      head     <= spare_valid ? spare : record;
      head_tag <= spare_valid ? spare_tag : record_tag;
    end else begin
      head <= {64'd0, head[319:64]};
    end
  end

  always_ff @(posedge spare_clk) begin
    spare     <= record;
    spare_tag <= record_tag;
  end

  assign m_axis_tdata = head[63:0];
  assign m_axis_tuser = {head_tag[14:3], 1'b0, head_tag[2:0]};

endmodule
