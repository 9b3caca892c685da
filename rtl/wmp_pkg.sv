// =============================================================================
// wmp_pkg.sv  Sizes, register map and ring codes
// =============================================================================

package wmp_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int LANES = 8;

  // ---------------------------------------------------------------------------
  // Ring node
  // ---------------------------------------------------------------------------

  localparam logic [5:0]  NODE_ADDRESS = 6'h01;
  localparam logic [31:0] ID_VALUE     = 32'h574D_5001;

  localparam logic [1:0]  OP_WRITE     = 2'd0;
  localparam logic [1:0]  OP_READ      = 2'd1;
  localparam logic [1:0]  OP_ACK       = 2'd2;
  localparam logic [1:0]  OP_NACK      = 2'd3;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [7:0]  ADDR_ID        = 8'h00;
  localparam logic [7:0]  ADDR_STATUS    = 8'h01;
  localparam logic [7:0]  ADDR_FRAME_ERR = 8'h02;
  localparam logic [7:0]  ADDR_APPLY     = 8'h04;
  localparam logic [7:0]  ADDR_PULSES    = 8'h05;
  localparam logic [7:0]  ADDR_TABLE     = 8'h06;
  localparam logic [7:0]  ADDR_COEF_ADDR = 8'h08;
  localparam logic [7:0]  ADDR_COEF_DATA = 8'h09;
  localparam logic [7:0]  ADDR_NOISE0    = 8'h10;
  localparam logic [7:0]  ADDR_RATIO0    = 8'h20;

  localparam logic [6:0]  PULSES_RESET   = 7'd64;
  localparam logic        TABLE_RESET    = 1'b0;

endpackage
