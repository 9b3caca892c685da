// ============================================================================
// wmp_coef_fifo.sv  Four-word coefficient FIFO, ring to core
// ============================================================================

module wmp_coef_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_valid,
  input  logic [30:0] wr_data,
  output logic        wr_full,

  input  logic        rd_clk,
  input  logic        rd_rst_n,
  output logic        rd_valid,
  output logic [30:0] rd_data,
  input  logic        rd_pop
);

  logic [30:0] storage_q [4];
  logic [2:0]  write_binary_q;
  logic [2:0]  write_gray_q;
  logic [2:0]  write_binary_next;
  logic [2:0]  read_gray_seen;
  logic [2:0]  read_binary_q;
  logic [2:0]  read_gray_q;
  logic [2:0]  read_binary_next;
  logic [2:0]  write_gray_seen;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  assign write_binary_next = write_binary_q + 3'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_binary_q <= '0;
      write_gray_q   <= '0;
    end else if (wr_valid) begin
      write_binary_q <= write_binary_next;
      write_gray_q   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_valid) begin
      storage_q[write_binary_q[1:0]] <= wr_data;
    end
  end

  wmp_sync #(.WIDTH(3)) u_read_pointer_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (read_gray_q),
    .q     (read_gray_seen)
  );

  // Full also while the write side is in reset, so no word is accepted then.
  assign wr_full = !wr_rst_n
                 || (write_gray_q == {~read_gray_seen[2:1], read_gray_seen[0]});

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  assign read_binary_next = read_binary_q + 3'd1;

  wmp_sync #(.WIDTH(3)) u_write_pointer_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (write_gray_q),
    .q     (write_gray_seen)
  );

  assign rd_valid = read_gray_q != write_gray_seen;
  assign rd_data  = storage_q[read_binary_q[1:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_binary_q <= '0;
      read_gray_q   <= '0;
    end else if (rd_pop && rd_valid) begin
      read_binary_q <= read_binary_next;
      read_gray_q   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule
