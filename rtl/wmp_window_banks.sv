// =============================================================================
// wmp_window_banks.sv  Ping-pong window banks and read capture
// =============================================================================

module wmp_window_banks (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_valid,
  input  logic        write_last,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,

  input  logic        fetch_valid,
  input  logic        fetch_bank,
  input  logic [7:0]  fetch_address,

  output logic        fill_bank,
  output logic        sample_valid,
  output logic [1:0]  sample_slot,
  output logic [63:0] sample_data
);

  // ---------------------------------------------------------------------------
  // Ping-pong select
  // ---------------------------------------------------------------------------

  // The banks swap after the last write of a window that was not dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_bank <= 1'b0;
    end else if (write_valid && write_last) begin
      fill_bank <= !fill_bank;
    end
  end

  // ---------------------------------------------------------------------------
  // Read request and port arbitration
  // ---------------------------------------------------------------------------

  logic       read_valid;
  logic       read_bank;
  logic [7:0] read_address;
  logic [1:0] bank_write;
  logic [1:0] bank_read;
  logic [7:0] bank_address [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      read_bank    <= 1'b0;
      read_address <= '0;
    end else begin
      read_valid   <= fetch_valid;
      read_bank    <= fetch_bank;
      read_address <= fetch_address;
    end
  end

  // Reads of the bank being filled use only cycles with s_axis_tready low, so
  // a write and a read never meet on one port.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_write[b]   = write_valid && (fill_bank == b[0]);
      bank_read[b]    = read_valid && (read_bank == b[0]);
      bank_address[b] = bank_write[b] ? write_address : read_address;
    end
  end

  port_conflict : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(bank_write[0] && bank_read[0]) && !(bank_write[1] && bank_read[1])
  );

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  logic [31:0] h_data [2];
  logic [31:0] v_data [2];

  wmp_sram_256x32 u_bank_h0 (
    .clk        (clk),
    .select     (bank_write[0] || bank_read[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (write_data[31:0]),
    .read_data  (h_data[0])
  );

  wmp_sram_256x32 u_bank_h1 (
    .clk        (clk),
    .select     (bank_write[1] || bank_read[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (write_data[31:0]),
    .read_data  (h_data[1])
  );

  wmp_sram_256x32 u_bank_v0 (
    .clk        (clk),
    .select     (bank_write[0] || bank_read[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (write_data[63:32]),
    .read_data  (v_data[0])
  );

  wmp_sram_256x32 u_bank_v1 (
    .clk        (clk),
    .select     (bank_write[1] || bank_read[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (write_data[63:32]),
    .read_data  (v_data[1])
  );

  // ---------------------------------------------------------------------------
  // Capture at the pins
  // ---------------------------------------------------------------------------

  logic        macro_valid;
  logic        macro_bank;
  logic [1:0]  macro_slot;
  logic        capture_bank;
  logic [31:0] capture_h [2];
  logic [31:0] capture_v [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_valid  <= 1'b0;
      macro_bank   <= 1'b0;
      macro_slot   <= '0;
      sample_valid <= 1'b0;
      capture_bank <= 1'b0;
      sample_slot  <= '0;
    end else begin
      macro_valid  <= read_valid;
      macro_bank   <= read_bank;
      macro_slot   <= read_address[1:0];
      sample_valid <= macro_valid;
      capture_bank <= macro_bank;
      sample_slot  <= macro_slot;
    end
  end

  // Read data is valid after the falling edge, so the capture registers sit at
  // the macro pins with half a cycle to reach them.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (macro_valid && (macro_bank == b[0])) begin
        capture_h[b] <= h_data[b];
        capture_v[b] <= v_data[b];
      end
    end
  end

  assign sample_data = capture_bank ? {capture_v[1], capture_h[1]} : {capture_v[0], capture_h[0]};

endmodule
