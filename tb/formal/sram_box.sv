// ============================================================================
// sram_box.sv  Black box of the 256x32 SRAM macro for the proofs
// ============================================================================

// Read data is left free, so a proof holds for any memory contents.
(* blackbox *)
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);
endmodule
