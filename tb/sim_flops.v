// ==============================================================================
// sim_flops.v  Four-state flop models for elaborated RTL
// ==============================================================================

// A plain Verilog flop whose clear goes X takes the else branch and loads D.
// These models give X wherever a clear, load or clock edge is X and the value
// could differ. A flop marked as a synchronizer's first stage settles every X
// bit that it samples at random, as a metastable flop does.

`timescale 1ns/1ps

module wmp_sim_aldff #(
  parameter WIDTH          = 1,
  parameter CLK_POLARITY   = 1'b1,
  parameter ALOAD_POLARITY = 1'b1,
  parameter FIRST_STAGE    = 0
) (
  input  wire             CLK,
  input  wire             ALOAD,
  input  wire [WIDTH-1:0] AD,
  input  wire [WIDTH-1:0] D,
  output reg  [WIDTH-1:0] Q
);

  wire clk  = CLK_POLARITY ? CLK : ~CLK;
  wire load = ALOAD_POLARITY ? ALOAD : ~ALOAD;
  reg  clk_before;

  function [WIDTH-1:0] merge(input [WIDTH-1:0] a, input [WIDTH-1:0] b);
    integer i;
    for (i = 0; i < WIDTH; i = i + 1) merge[i] = (a[i] === b[i]) ? a[i] : 1'bx;
  endfunction

  function [WIDTH-1:0] settle(input [WIDTH-1:0] a);
    integer i;
    for (i = 0; i < WIDTH; i = i + 1) settle[i] = (a[i] === 1'b0 || a[i] === 1'b1) ? a[i] : ($urandom % 2);
  endfunction

  initial begin
    Q = {WIDTH{1'bx}};
    clk_before = 1'bx;
  end

  always @(clk) begin
    if (clk_before === 1'b0 && clk === 1'b1) begin
      if (load === 1'b0) Q <= FIRST_STAGE ? settle(D) : D;
      else if (load === 1'bx) Q <= merge(FIRST_STAGE ? settle(D) : D, AD);
    end else if ((clk_before === 1'b0 && clk !== 1'b0) || (clk_before === 1'bx && clk === 1'b1)) begin
      if (load !== 1'b1) Q <= merge(Q, load === 1'b0 ? D : merge(D, AD));
    end
    clk_before = clk;
  end

  always @(load or AD) begin
    if (load === 1'b1) Q <= AD;
    else if (load === 1'bx) Q <= merge(Q, AD);
  end

endmodule

module wmp_sim_dff #(
  parameter WIDTH        = 1,
  parameter CLK_POLARITY = 1'b1,
  parameter FIRST_STAGE  = 0
) (
  input  wire             CLK,
  input  wire [WIDTH-1:0] D,
  output reg  [WIDTH-1:0] Q
);

  wire clk = CLK_POLARITY ? CLK : ~CLK;
  reg  clk_before;

  function [WIDTH-1:0] merge(input [WIDTH-1:0] a, input [WIDTH-1:0] b);
    integer i;
    for (i = 0; i < WIDTH; i = i + 1) merge[i] = (a[i] === b[i]) ? a[i] : 1'bx;
  endfunction

  function [WIDTH-1:0] settle(input [WIDTH-1:0] a);
    integer i;
    for (i = 0; i < WIDTH; i = i + 1) settle[i] = (a[i] === 1'b0 || a[i] === 1'b1) ? a[i] : ($urandom % 2);
  endfunction

  initial begin
    Q = {WIDTH{1'bx}};
    clk_before = 1'bx;
  end

  always @(clk) begin
    if (clk_before === 1'b0 && clk === 1'b1) Q <= FIRST_STAGE ? settle(D) : D;
    else if ((clk_before === 1'b0 && clk !== 1'b0) || (clk_before === 1'bx && clk === 1'b1)) Q <= merge(Q, D);
    clk_before = clk;
  end

endmodule
