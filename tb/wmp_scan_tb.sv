// ==============================================================================
// wmp_scan_tb.sv  Scan shift through every chain of the netlist
// ==============================================================================

`timescale 1ns/1ps

module wmp_scan_tb;

  localparam int  CHAINS    = 8;
  localparam int  EXTRA     = 64;
  localparam int  MAX_WRONG = 32;
  localparam int  MAX_CYCLE = 8192;
  localparam real PERIOD_NS = 40.0;

  // ----------------------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------------------

  // Both clocks come from one source. The shift mode runs both at 40 ns, and a
  // zero-delay simulation has no skew between them. The reset ports are held
  // high because the reset synchronizers' flops sit in the chains and are
  // cleared by the ports directly, whatever scan_mode says.
  logic        scan_clk      = 1'b0;
  logic        rst_core_n    = 1'b1;
  logic        rst_ring_n    = 1'b1;
  logic        scan_en       = 1'b1;
  logic        scan_mode     = 1'b1;
  logic [7:0]  scan_in       = '0;
  wire  [7:0]  scan_out;
  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire  [15:0] m_axis_tuser;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  wire         ring_out_valid;
  wire  [47:0] ring_out_data;

  wmp dut (
    .clk_core       (scan_clk),
    .clk_ring       (scan_clk),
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
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Chains from the netlist
  // ----------------------------------------------------------------------------

  int          latency     [CHAINS];
  bit          inverted    [CHAINS];
  int          wrong       [CHAINS];
  int          first       [CHAINS];
  logic        first_value [CHAINS];
  logic [7:0]  pattern     [MAX_CYCLE];
  int          longest     = 0;
  int          length;
  int          checked     = 0;
  bit          broken      = 1'b0;
  int unsigned state       = 32'h2545_F491;

  function automatic logic [7:0] next_byte();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[15:8];
  endfunction

  task automatic stop(input string reason);
    $display("SCAN SHIFT FAIL: %s", reason);
    $fatal(1);
  endtask

  // ----------------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------------

  // scan_in changes a quarter period after the rising edge and scan_out is
  // sampled 1 ns before the next one, as the chain tracing counts latency.
  initial begin : shift
    logic  expected;
    string text;

    for (int chain = 0; chain < CHAINS; chain++) begin
      int cycles;
      int flag;
      if (!$value$plusargs($sformatf("latency_%0d=%%d", chain), cycles) ||
          !$value$plusargs($sformatf("inverted_%0d=%%d", chain), flag) || cycles < 1)
        stop($sformatf("no latency or polarity for chain %0d", chain));
      latency[chain]  = cycles;
      inverted[chain] = flag[0];
      if (latency[chain] > longest) longest = latency[chain];
      wrong[chain] = 0;
    end
    length = longest + EXTRA;
    if (length + longest > MAX_CYCLE) stop($sformatf("chains of %0d cycles are too long for the bench", longest));
    for (int cycle = 0; cycle < length + longest; cycle++) pattern[cycle] = next_byte();

    // Shift and compare. The run stops once a chain has MAX_WRONG wrong bits,
    // to keep a failing run short.
    for (int cycle = 0; cycle < length + longest; cycle++) begin
      scan_clk = 1'b1;
      #(PERIOD_NS / 4) scan_in = pattern[cycle];
      #(PERIOD_NS / 4) scan_clk = 1'b0;
      #(PERIOD_NS / 2 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < latency[chain] || cycle >= latency[chain] + length) continue;
        expected = pattern[cycle - latency[chain]][chain] ^ inverted[chain];
        if (scan_out[chain] !== expected) begin
          if (wrong[chain] == 0) begin
            first[chain]     = cycle;
            first_value[chain] = scan_out[chain];
          end
          wrong[chain]++;
          if (wrong[chain] >= MAX_WRONG) broken = 1'b1;
        end
      end
      #1.0;
      checked = cycle + 1;
      if (broken) break;
    end

    // Result
    text = "";
    $display("%0d cycles shifted, pattern of %0d bits", checked, length);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: latency %0d cycles, %0d bits wrong", chain, latency[chain], wrong[chain]);
      if (wrong[chain] != 0 && text == "")
        text = $sformatf("chain %0d, %0d bits wrong in %0d cycles, first at cycle %0d (scan_out %b, expected %b)",
                         chain, wrong[chain], checked, first[chain], first_value[chain],
                         pattern[first[chain] - latency[chain]][chain] ^ inverted[chain]);
    end
    if (text != "") stop(text);
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
