// ============================================================================
// sdlclkp_model.sv  Formal stand-in for the kit's scan clock gate
// ============================================================================

// The kit's model is written with primitives that Yosys cannot read, so the
// proofs use this latch-based description of the same function.
module sky130_fd_sc_hd__sdlclkp_4 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE || SCE;
    end
  end

  assign GCLK = CLK && enable_latched;

endmodule
