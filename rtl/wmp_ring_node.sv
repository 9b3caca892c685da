// ============================================================================
// wmp_ring_node.sv  Ring stage, register file and transfer control
// ============================================================================

module wmp_ring_node
  import wmp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,

  output logic         xfer_req,
  output logic [6:0]   xfer_pulses,
  output logic         xfer_table,
  output logic [191:0] xfer_noise,
  output logic [239:0] xfer_ratio,

  input  logic         core_ack,
  input  logic         core_loaded,
  input  logic         core_standby_free,
  input  logic         core_table,
  input  logic [7:0]   frame_errors_gray,

  output logic         fifo_wr_valid,
  output logic [30:0]  fifo_wr_data,
  input  logic         fifo_wr_full
);

  typedef enum logic [1:0] {
    SETTLE   = 2'd0,
    WAIT_LOW = 2'd1,
    IDLE     = 2'd2,
    REQUEST  = 2'd3
  } transfer_state_t;

  transfer_state_t state_q;
  transfer_state_t state_next;
  logic [1:0]      settle_count_q;

  logic            ack_seen;
  logic            loaded_seen;
  logic            loaded_before_q;
  logic            loaded_fall;
  logic            standby_free_seen;
  logic            table_seen;
  logic            table_before_q;
  logic            loaded_steady;
  logic [7:0]      frame_errors_seen;
  logic [7:0]      frame_errors;

  logic [6:0]      pulses_q;
  logic            table_q;
  logic [191:0]    noise_q;
  logic [239:0]    ratio_q;
  logic [6:0]      coef_addr_q;
  logic            confirmed_table_q;
  logic            load_lost_q;
  logic [6:0]      reload_count_q;

  // --------------------------------------------------------------------------
  // Core status synchronizers
  // --------------------------------------------------------------------------

  wmp_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ack),
    .q     (ack_seen)
  );

  wmp_sync u_loaded_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_loaded),
    .q     (loaded_seen)
  );

  wmp_sync u_standby_free_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_standby_free),
    .q     (standby_free_seen)
  );

  wmp_sync u_table_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_table),
    .q     (table_seen)
  );

  wmp_sync #(.WIDTH(8)) u_frame_errors_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (frame_errors_gray),
    .q     (frame_errors_seen)
  );

  // A core reset clears every bit of the Gray count at once, so a sample taken
  // across the clear can mix two counts. The count is passed on one cycle late
  // and only while LOADED has been seen high for two cycles, which ends before
  // a mixed sample gets there; otherwise the last passed value is kept.
  logic [7:0] frame_errors_before_q;
  logic [7:0] frame_errors_held_q;
  logic [7:0] frame_errors_stable;

  assign frame_errors_stable = loaded_steady ? frame_errors_before_q : frame_errors_held_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_errors_before_q <= '0;
      frame_errors_held_q   <= '0;
    end else begin
      frame_errors_before_q <= frame_errors_seen;
      frame_errors_held_q   <= frame_errors_stable;
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      frame_errors[i] = ^(frame_errors_stable >> i);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded_before_q <= 1'b0;
      table_before_q  <= TABLE_RESET;
    end else begin
      loaded_before_q <= loaded_seen;
      table_before_q  <= table_seen;
    end
  end

  assign loaded_fall = loaded_before_q && !loaded_seen;

  // The table report is used one cycle late and only after two loaded cycles,
  // because a core reset clears both levels and their synchronizers may
  // resolve a cycle apart.
  assign loaded_steady = loaded_seen && loaded_before_q;

  // --------------------------------------------------------------------------
  // Word decode
  // --------------------------------------------------------------------------

  logic [1:0]  in_op;
  logic [5:0]  in_node;
  logic [7:0]  in_address;
  logic [31:0] in_data;
  logic        addressed;
  logic        write_request;
  logic        read_request;

  assign in_op      = ring_in_data[47:46];
  assign in_node    = ring_in_data[45:40];
  assign in_address = ring_in_data[39:32];
  assign in_data    = ring_in_data[31:0];

  assign addressed     = ring_in_valid && (in_node == NODE_ADDRESS);
  assign write_request = addressed && (in_op == OP_WRITE);
  assign read_request  = addressed && (in_op == OP_READ);

  logic       at_id;
  logic       at_status;
  logic       at_frame_err;
  logic       at_apply;
  logic       at_pulses;
  logic       at_table;
  logic       at_coef_addr;
  logic       at_coef_data;
  logic       at_noise;
  logic       at_ratio;
  logic [2:0] noise_index;
  logic [3:0] ratio_index;

  assign at_id        = in_address == ADDR_ID;
  assign at_status    = in_address == ADDR_STATUS;
  assign at_frame_err = in_address == ADDR_FRAME_ERR;
  assign at_apply     = in_address == ADDR_APPLY;
  assign at_pulses    = in_address == ADDR_PULSES;
  assign at_table     = in_address == ADDR_TABLE;
  assign at_coef_addr = in_address == ADDR_COEF_ADDR;
  assign at_coef_data = in_address == ADDR_COEF_DATA;
  assign at_noise     = (in_address[7:3] == ADDR_NOISE0[7:3]) && (in_address[2:0] < 3'd6);
  assign at_ratio     = (in_address[7:4] == ADDR_RATIO0[7:4]) && (in_address[3:0] != 4'hF);
  assign noise_index  = in_address[2:0];
  assign ratio_index  = in_address[3:0];

  // --------------------------------------------------------------------------
  // Acceptance
  // --------------------------------------------------------------------------

  logic pulses_in_range;
  logic standby_writable;
  logic busy;
  logic apply_allowed;
  logic write_pulses;
  logic write_table;
  logic write_noise;
  logic write_ratio;
  logic write_coef_addr;
  logic write_coef_data;
  logic write_apply;
  logic write_accepted;
  logic read_accepted;

  // The whole word is range checked, so a value with stray high bits is refused.
  assign pulses_in_range = (in_data >= 32'd8) && (in_data <= 32'd64);

  assign standby_writable = standby_free_seen && loaded_seen && (state_q == IDLE) && !ack_seen;
  assign busy             = state_q != IDLE;

  // A swap is refused while LOAD_LOST is set, because the standby table may miss words.
  // fifo_wr_full includes the FIFO's write reset, which a core reset asserts on
  // an edge of this clock, so every register here takes the same decision.
  assign apply_allowed = (state_q == IDLE)
                      && loaded_seen
                      && !fifo_wr_full
                      && !(load_lost_q && (table_q != confirmed_table_q));

  assign write_pulses    = write_request && at_pulses && pulses_in_range;
  assign write_table     = write_request && at_table;
  assign write_noise     = write_request && at_noise;
  assign write_ratio     = write_request && at_ratio;
  assign write_coef_addr = write_request && at_coef_addr;
  assign write_coef_data = write_request && at_coef_data && standby_writable && !fifo_wr_full;
  assign write_apply     = write_request && at_apply && apply_allowed;

  assign write_accepted = write_pulses || write_table || write_noise || write_ratio
                       || write_coef_addr || write_coef_data || write_apply;

  assign read_accepted = read_request
                      && (at_id || at_status || at_frame_err || at_apply || at_pulses || at_table
                          || at_coef_addr || at_coef_data || at_noise || at_ratio);

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] status_value;
  logic [31:0] read_value;

  assign status_value = {26'd0,
                         confirmed_table_q,
                         fifo_wr_full,
                         busy,
                         load_lost_q,
                         standby_writable,
                         loaded_seen};

  always_comb begin
    read_value = '0;
    if (at_id) begin
      read_value = ID_VALUE;
    end else if (at_status) begin
      read_value = status_value;
    end else if (at_frame_err) begin
      read_value = {24'd0, frame_errors};
    end else if (at_pulses) begin
      read_value = {25'd0, pulses_q};
    end else if (at_table) begin
      read_value = {31'd0, table_q};
    end else if (at_coef_addr) begin
      read_value = {25'd0, coef_addr_q};
    end else if (at_noise) begin
      for (int b = 0; b < 6; b++) begin
        if (noise_index == 3'(b)) begin
          read_value = noise_q[32*b +: 32];
        end
      end
    end else if (at_ratio) begin
      for (int k = 0; k < 15; k++) begin
        if (ratio_index == 4'(k)) begin
          read_value = {16'd0, ratio_q[16*k +: 16]};
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ring stage
  // --------------------------------------------------------------------------

  logic [47:0] answer_word;

  always_comb begin
    answer_word = ring_in_data;
    if (write_request) begin
      answer_word[47:46] = write_accepted ? OP_ACK : OP_NACK;
    end else if (read_request) begin
      answer_word[47:46] = read_accepted ? OP_ACK : OP_NACK;
      if (read_accepted) begin
        answer_word[31:0] = read_value;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data  <= answer_word;
    end
  end

  // --------------------------------------------------------------------------
  // Set registers
  // --------------------------------------------------------------------------

  logic register_clk;

  // The gate also opens in reset, so the reset values load on a clock edge
  // even where a simulation starts with the reset already low.
  wmp_clock_gate u_register_gate (
    .clk         (clk),
    .enable      (write_pulses || write_table || write_noise || write_ratio || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      pulses_q <= PULSES_RESET;
      table_q  <= TABLE_RESET;
      noise_q  <= '0;
      ratio_q  <= '0;
    end else begin
      if (write_pulses) begin
        pulses_q <= in_data[6:0];
      end
      if (write_table) begin
        table_q <= in_data[0];
      end
      if (write_noise) begin
        for (int b = 0; b < 6; b++) begin
          if (noise_index == 3'(b)) begin
            noise_q[32*b +: 32] <= in_data;
          end
        end
      end
      if (write_ratio) begin
        for (int k = 0; k < 15; k++) begin
          if (ratio_index == 4'(k)) begin
            ratio_q[16*k +: 16] <= in_data[15:0];
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Coefficient loading
  // --------------------------------------------------------------------------

  assign fifo_wr_valid = write_coef_data;
  assign fifo_wr_data  = {coef_addr_q, in_data[23:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_addr_q <= '0;
    end else if (write_coef_addr) begin
      coef_addr_q <= in_data[6:0];
    end else if (write_coef_data) begin
      coef_addr_q <= coef_addr_q + 7'd1;
    end
  end

  // LOAD_LOST clears after words 0 to 127 have been accepted in one run.
  // The count only advances while it matches COEF_ADDR, so a run starts at word 0.
  // It is set by reset too, because a ring reset restarts the count.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_lost_q    <= 1'b1;
      reload_count_q <= '0;
    end else if (loaded_fall) begin
      load_lost_q    <= 1'b1;
      reload_count_q <= '0;
    end else if (write_coef_addr) begin
      reload_count_q <= '0;
    end else if (write_coef_data && (coef_addr_q == reload_count_q)) begin
      reload_count_q <= reload_count_q + 7'd1;
      if (reload_count_q == 7'd127) begin
        load_lost_q <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Transfer control
  // --------------------------------------------------------------------------

  logic settle_end;
  logic load_defaults;
  logic start_reload;

  // The reset values replace the transfer register after every ring reset,
  // since it has no reset and holds unknown bits after power-up.
  assign settle_end    = (state_q == SETTLE) && (settle_count_q == 2'd3);
  assign load_defaults = settle_end;

  // Wait one cycle after a fall so the cancelled table is in place before req rises.
  assign start_reload = !loaded_seen && !loaded_before_q;

  always_comb begin
    state_next = state_q;
    case (state_q)
      SETTLE: begin
        if (settle_end) begin
          state_next = WAIT_LOW;
        end
      end
      WAIT_LOW: begin
        if (!ack_seen) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (write_apply || start_reload) begin
          state_next = REQUEST;
        end
      end
      REQUEST: begin
        if (ack_seen || loaded_fall) begin
          state_next = WAIT_LOW;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q        <= SETTLE;
      settle_count_q <= '0;
    end else begin
      state_q <= state_next;
      if (state_q == SETTLE) begin
        settle_count_q <= settle_count_q + 2'd1;
      end
    end
  end

  // req has no reset of its own and falls at the edge after the state has
  // reset. A ring reset just after the edge that raises it would otherwise
  // cut it to a pulse that the core's synchronizer might half see.
  always_ff @(posedge clk) begin
    xfer_req <= state_next == REQUEST;
  end

  // The confirmed table is the one that the core reports while it is loaded.
  // A swap that the core has not taken before a core reset is then cancelled.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      confirmed_table_q <= TABLE_RESET;
    end else if (loaded_steady) begin
      confirmed_table_q <= table_before_q;
    end
  end

  // --------------------------------------------------------------------------
  // Transfer register
  // --------------------------------------------------------------------------

  // The transfer register has no reset. A ring reset during a transfer then
  // leaves the held set intact for a core that has already seen req.
  logic transfer_clk;

  wmp_clock_gate u_transfer_gate (
    .clk         (clk),
    .enable      (write_apply || load_defaults),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    if (load_defaults) begin
      xfer_pulses <= PULSES_RESET;
      xfer_noise  <= '0;
      xfer_ratio  <= '0;
    end else begin
      xfer_pulses <= pulses_q;
      xfer_noise  <= noise_q;
      xfer_ratio  <= ratio_q;
    end
  end

  always_ff @(posedge clk) begin
    if (load_defaults) begin
      xfer_table <= loaded_steady ? table_before_q : TABLE_RESET;
    end else if (loaded_fall) begin
      xfer_table <= confirmed_table_q;
    end else if (write_apply) begin
      xfer_table <= table_q;
    end
  end

endmodule
