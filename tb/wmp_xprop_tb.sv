// ==============================================================================
// wmp_xprop_tb.sv  Four-state reset check of the netlist
// ==============================================================================

`timescale 1ns/1ps

module wmp_xprop_tb;

  localparam real CORE_PERIOD_NS = 11.904;
  localparam real RING_PERIOD_NS = 50.0;
  localparam real RING_OFFSET_NS = 17.3;
  localparam int  RESET_CYCLES   = 8;
  localparam int  SETTLE_CYCLES  = 4;
  localparam int  CHECK_CYCLES   = 64;

  // ----------------------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------------------

  // Resets start at X with every flop and are driven low in the first step,
  // so that the reset edge reaches the cells as an event.
  logic        clk_core      = 1'b0;
  logic        clk_ring      = 1'b0;
  logic        rst_core_n;
  logic        rst_ring_n;
  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire  [15:0] m_axis_tuser;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  wire         ring_out_valid;
  wire  [47:0] ring_out_data;
  wire  [7:0]  scan_out;

  wmp dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .s_axis_tdata   (64'd0),
    .s_axis_tuser   (16'd0),
    .s_axis_tlast   (1'b0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (48'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  always #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;

  initial begin
    #(RING_OFFSET_NS);
    forever #(RING_PERIOD_NS / 2) clk_ring = ~clk_ring;
  end

  // ----------------------------------------------------------------------------
  // Control outputs
  // ----------------------------------------------------------------------------

  // Control outputs are those that a neighbour acts on without a valid to
  // qualify them: s_axis_tready, m_axis_tvalid and ring_out_valid. m_axis_tlast
  // is held to the same rule, although AXI4-Stream qualifies it by
  // m_axis_tvalid, because a record sink may decode it ahead of valid.
  // scan_out is left out and only reported. In function it shows the last flop
  // of each chain, for most chains a datapath register without reset, and it is
  // read only in shift mode, which the scan shift check covers.
  int    unknown = 0;
  string first_unknown = "";
  bit    checking = 1'b0;

  task automatic check(input string name, input logic value);
    if (checking && $isunknown(value)) begin
      if (unknown == 0) first_unknown = $sformatf("%s is %b at %0.3f ns", name, value, $realtime);
      unknown++;
    end
  endtask

  always @(posedge clk_core) begin
    check("s_axis_tready", s_axis_tready);
    check("m_axis_tvalid", m_axis_tvalid);
    check("m_axis_tlast", m_axis_tlast);
  end

  always @(posedge clk_ring) check("ring_out_valid", ring_out_valid);

  // ----------------------------------------------------------------------------
  // Reset and check
  // ----------------------------------------------------------------------------

  function automatic int unknown_bits(input logic [63:0] value);
    int count = 0;
    for (int bit_index = 0; bit_index < 64; bit_index++) count += $isunknown(value[bit_index]);
    return count;
  endfunction

  initial begin : run
    rst_ring_n = 1'b0;
`ifdef WMP_FAULT_CORE_RESET
    rst_core_n = 1'b1;
    $display("fault: rst_core_n is never asserted");
`else
    rst_core_n = 1'b0;
`endif

    // Both resets are released together, off both clock grids.
    #(RING_OFFSET_NS + RESET_CYCLES * RING_PERIOD_NS + 3.1);
    rst_ring_n = 1'b1;
    rst_core_n = 1'b1;
    $display("resets released at %0.3f ns", $realtime);

    // Both clocks run for the settle cycles before outputs are held to 0 or 1.
    #(SETTLE_CYCLES * RING_PERIOD_NS);
    checking = 1'b1;
    #(CHECK_CYCLES * RING_PERIOD_NS);
    checking = 1'b0;

    // Data and scan outputs, for information
    $display("m_axis_tdata   %0d of 64 bits unknown", unknown_bits(m_axis_tdata));
    $display("m_axis_tuser   %0d of 16 bits unknown", unknown_bits(m_axis_tuser));
    $display("ring_out_data  %0d of 48 bits unknown", unknown_bits(ring_out_data));
    $display("scan_out       %b", scan_out);
    $display("s_axis_tready  %b, m_axis_tvalid %b, m_axis_tlast %b, ring_out_valid %b",
             s_axis_tready, m_axis_tvalid, m_axis_tlast, ring_out_valid);

    if (unknown != 0) begin
      $display("FOUR STATE FAIL: %0d unknown control samples, first %s", unknown, first_unknown);
      $fatal(1);
    end
    $display("FOUR STATE PASS");
    $finish;
  end

endmodule
