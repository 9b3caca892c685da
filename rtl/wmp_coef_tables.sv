// =============================================================================
// wmp_coef_tables.sv  Active and standby coefficient tables
// =============================================================================

module wmp_coef_tables (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        standby_table,
  input  logic        standby_free,

  input  logic        fifo_valid,
  input  logic [30:0] fifo_data,
  output logic        fifo_pop,
  output logic        load_pending,

  input  logic        read_valid,
  input  logic        read_table,
  input  logic [2:0]  read_word,
  input  logic [14:0] bin_flags,

  output logic [23:0] coefficients
);

  // ---------------------------------------------------------------------------
  // Bin from the compare results
  // ---------------------------------------------------------------------------

  logic [1:0] group_count [5];
  logic [3:0] bin;

  always_comb begin
    for (int g = 0; g < 5; g++) begin
      group_count[g] = {1'b0, bin_flags[3*g]} + {1'b0, bin_flags[3*g+1]} + {1'b0, bin_flags[3*g+2]};
    end
  end

  assign bin = 4'(group_count[0]) + 4'(group_count[1]) + 4'(group_count[2])
             + 4'(group_count[3]) + 4'(group_count[4]);

  // ---------------------------------------------------------------------------
  // Standby load
  // ---------------------------------------------------------------------------

  // A FIFO word is taken into a load register first, so the held ring-domain
  // data crosses into a register. The register counts as FIFO content for the
  // capture of a new set. The word's target table is loaded with it from
  // standby_table, and neither has a reset, so a core reset can cancel the
  // write (load_pending clears) but never send it to the active table.
  logic        load_table;
  logic [6:0]  load_address;
  logic [23:0] load_data;
  logic        load_write;

  assign load_write   = load_pending && !(read_valid && (read_table == load_table));
  assign fifo_pop     = fifo_valid && standby_free && (!load_pending || load_write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
    end else if (fifo_pop) begin
      load_pending <= 1'b1;
    end else if (load_write) begin
      load_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      load_table   <= standby_table;
      load_address <= fifo_data[30:24];
      load_data    <= fifo_data[23:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  logic [1:0]  table_read;
  logic [1:0]  table_write;
  logic [7:0]  table_address [2];
  logic [31:0] table_data [2];

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      table_read[t]    = read_valid && (read_table == t[0]);
      table_write[t]   = load_write && (load_table == t[0]);
      table_address[t] = table_write[t] ? {1'b0, load_address} : {1'b0, bin, read_word};
    end
  end

  wmp_sram_256x32 u_coef_0 (
    .clk        (clk),
    .select     (table_read[0] || table_write[0]),
    .write      (table_write[0]),
    .address    (table_address[0]),
    .write_data ({8'd0, load_data}),
    .read_data  (table_data[0])
  );

  wmp_sram_256x32 u_coef_1 (
    .clk        (clk),
    .select     (table_read[1] || table_write[1]),
    .write      (table_write[1]),
    .address    (table_address[1]),
    .write_data ({8'd0, load_data}),
    .read_data  (table_data[1])
  );

  // ---------------------------------------------------------------------------
  // Capture and fan-out
  // ---------------------------------------------------------------------------

  // Read data is valid after the falling edge, so each capture register sits
  // at its macro's pins with half a cycle to reach it.
  logic [1:0]  issued;
  logic        captured;
  logic        captured_table;
  logic [23:0] capture [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued         <= '0;
      captured       <= 1'b0;
      captured_table <= 1'b0;
    end else begin
      issued         <= table_read;
      captured       <= |issued;
      captured_table <= issued[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      if (issued[t]) begin
        capture[t] <= table_data[t][23:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (captured) begin
      coefficients <= capture[captured_table];
    end
  end

endmodule
