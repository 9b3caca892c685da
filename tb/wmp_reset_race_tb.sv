// ==============================================================================
// wmp_reset_race_tb.sv  Core reset landing on ring words, four-state
// ==============================================================================

// rst_core_n is X from a point before a clk_ring edge to a point after it, so
// every register that the fall reaches may see it on either side of the edge.
// The flop models settle an X only in a synchronizer's first stage, so X in any
// other ring-domain register, or answers that disagree, mean a register took
// the core reset through logic.

`timescale 1ns/1ps

module wmp_reset_race_tb;

  localparam real CORE_NS = 11.904;
  localparam real RING_NS = 50.0;

  localparam [1:0] OP_WRITE = 2'd0;
  localparam [1:0] OP_READ  = 2'd1;
  localparam [1:0] OP_ACK   = 2'd2;
  localparam [1:0] OP_NACK  = 2'd3;
  localparam [5:0] NODE     = 6'h01;

  localparam [7:0] R_STATUS    = 8'h01;
  localparam [7:0] R_FRAME_ERR = 8'h02;
  localparam [7:0] R_APPLY     = 8'h04;
  localparam [7:0] R_PULSES    = 8'h05;
  localparam [7:0] R_TABLE     = 8'h06;
  localparam [7:0] R_COEF_ADDR = 8'h08;
  localparam [7:0] R_COEF_DATA = 8'h09;
  localparam [7:0] R_NOISE     = 8'h10;
  localparam [7:0] R_RATIO     = 8'h20;

  localparam ST_LOADED    = 0;
  localparam ST_STANDBY   = 1;
  localparam ST_LOAD_LOST = 2;
  localparam ST_BUSY      = 3;
  localparam ST_APPLIED   = 5;

  // ----------------------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------------------

  reg         clk_core = 1'b0;
  reg         clk_ring = 1'b0;
  reg         rst_core_n;
  reg         rst_ring_n;
  reg  [63:0] s_axis_tdata  = 64'd0;
  reg  [15:0] s_axis_tuser  = 16'd0;
  reg         s_axis_tlast  = 1'b0;
  reg         s_axis_tvalid = 1'b0;
  wire        s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire [15:0] m_axis_tuser;
  wire        m_axis_tlast;
  wire        m_axis_tvalid;
  reg         ring_in_valid = 1'b0;
  reg  [47:0] ring_in_data  = 48'd0;
  wire        ring_out_valid;
  wire [47:0] ring_out_data;
  wire [7:0]  scan_out;

  wmp dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  always #(CORE_NS / 2.0) clk_core = ~clk_core;

  initial begin
    #(7.3);
    forever #(RING_NS / 2.0) clk_ring = ~clk_ring;
  end

  // ----------------------------------------------------------------------------
  // Observed registers
  // ----------------------------------------------------------------------------

  wire [1:0]   node_state      = dut.\u_ring_node.state_q ;
  wire         node_req        = dut.\u_ring_node.xfer_req ;
  wire [6:0]   xfer_pulses     = dut.\u_ring_node.xfer_pulses ;
  wire [191:0] xfer_noise      = dut.\u_ring_node.xfer_noise ;
  wire [239:0] xfer_ratio      = dut.\u_ring_node.xfer_ratio ;
  wire         xfer_table      = dut.\u_ring_node.xfer_table ;
  wire [6:0]   node_coef_addr  = dut.\u_ring_node.coef_addr_q ;
  wire [6:0]   node_reload     = dut.\u_ring_node.reload_count_q ;
  wire         node_load_lost  = dut.\u_ring_node.load_lost_q ;
  wire [2:0]   fifo_write_bin  = dut.\u_coef_fifo.write_binary_q ;
  wire [2:0]   fifo_write_gray = dut.\u_coef_fifo.write_gray_q ;
  wire [6:0]   cfg_pulses      = dut.\u_core_config.cfg_pulses ;
  wire [191:0] cfg_noise       = dut.\u_core_config.cfg_noise ;
  wire [239:0] cfg_ratio       = dut.\u_core_config.cfg_ratio ;

  // ----------------------------------------------------------------------------
  // Bookkeeping
  // ----------------------------------------------------------------------------

  integer errors = 0;
  integer seed   = 1;
  integer trials = 6;
  integer acks_apply = 0;
  integer nacks_apply = 0;
  integer acks_coef = 0;
  integer nacks_coef = 0;
  integer frame_reads = 0;
  integer burst_reads = 0;
  integer ring_trials = 0;
  integer burst_changes = 0;

  task fail(input string text);
    begin
      errors = errors + 1;
      if (errors <= 20) $display("RESET RACE FAIL at %0.3f ns: %0s", $realtime, text);
    end
  endtask

  function automatic bit unknown(input [255:0] value);
    unknown = (^value === 1'bx);
  endfunction

  // ----------------------------------------------------------------------------
  // Ring access: a word is set up at the falling edge of clk_ring, sampled at
  // the rising edge, and its answer is read just after that edge.
  // ----------------------------------------------------------------------------

  task ring_present(input [1:0] op, input [7:0] address, input [31:0] data);
    begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_data  = {op, NODE, address, data};
    end
  endtask

  task ring_answer(output [47:0] answer);
    begin
      @(posedge clk_ring);
      #(1.0);
      answer = ring_out_data;
    end
  endtask

  task ring_access(input [1:0] op, input [7:0] address, input [31:0] data, output [47:0] answer);
    begin
      ring_present(op, address, data);
      ring_answer(answer);
      ring_in_valid = 1'b0;
    end
  endtask

  task write_must(input [7:0] address, input [31:0] data);
    reg [47:0] answer;
    begin
      ring_access(OP_WRITE, address, data, answer);
      if (answer[47:46] !== OP_ACK) fail($sformatf("write of %h to %h answered %h", data, address, answer));
    end
  endtask

  task read_must(input [7:0] address, output [31:0] value);
    reg [47:0] answer;
    begin
      ring_access(OP_READ, address, 32'd0, answer);
      if (answer[47:46] !== OP_ACK) fail($sformatf("read of %h answered %h", address, answer));
      value = answer[31:0];
    end
  endtask

  // STATUS until LOADED is high and BUSY low.
  task wait_idle;
    reg [31:0] status;
    integer    tries;
    begin
      tries = 0;
      status = 32'd0;
      while (tries < 400 && !(status[ST_LOADED] === 1'b1 && status[ST_BUSY] === 1'b0)) begin
        read_must(R_STATUS, status);
        tries = tries + 1;
      end
      if (tries >= 400) fail($sformatf("STATUS %h: the core was not loaded again", status));
    end
  endtask

  // ----------------------------------------------------------------------------
  // Register sets
  // ----------------------------------------------------------------------------

  reg [6:0]   set_pulses [0:1];
  reg [191:0] set_noise  [0:1];
  reg [239:0] set_ratio  [0:1];

  task random_set(input integer s, input [6:0] avoid);
    integer i;
    begin
      set_pulses[s] = avoid;
      while (set_pulses[s] == avoid) set_pulses[s] = 7'(8 + $urandom % 57);
      for (i = 0; i < 6; i = i + 1) set_noise[s][32*i +: 32] = $urandom;
      for (i = 0; i < 15; i = i + 1) set_ratio[s][16*i +: 16] = 16'($urandom);
    end
  endtask

  task write_set(input integer s);
    integer i;
    begin
      write_must(R_PULSES, 32'(set_pulses[s]));
      for (i = 0; i < 6; i = i + 1) write_must(R_NOISE + 8'(i), set_noise[s][32*i +: 32]);
      for (i = 0; i < 15; i = i + 1) write_must(R_RATIO + 8'(i), 32'(set_ratio[s][16*i +: 16]));
    end
  endtask

  function automatic bit transfer_holds(input integer s);
    transfer_holds = xfer_pulses === set_pulses[s] && xfer_noise === set_noise[s] && xfer_ratio === set_ratio[s];
  endfunction

  function automatic bit core_holds(input integer s);
    core_holds = cfg_pulses === set_pulses[s] && cfg_noise === set_noise[s] && cfg_ratio === set_ratio[s];
  endfunction

  // ----------------------------------------------------------------------------
  // Core reset around one ring edge
  // ----------------------------------------------------------------------------

  // Called at a falling edge of clk_ring: rst_core_n goes X lead_ns ahead of
  // the next rising edge and low lag_ns past it.
  task core_reset_race(input real lead_ns, input real lag_ns);
    begin
      fork
        begin
          #(RING_NS / 2.0 - lead_ns);
          rst_core_n = 1'bx;
          #(lead_ns + lag_ns);
          rst_core_n = 1'b0;
        end
      join_none
    end
  endtask

  // Low for eight ring cycles from the race, then released at a random phase.
  task core_reset_end;
    begin
      repeat (8) @(posedge clk_ring);
      #(real'($urandom % 50000) / 1000.0);
      rst_core_n = 1'b1;
    end
  endtask

  task check_ring_known(input string where);
    begin
      if (unknown(ring_out_data) || ring_out_valid === 1'bx)
        fail($sformatf("%0s: ring answer %h", where, ring_out_data));
      if (unknown(node_state) || node_req === 1'bx)
        fail($sformatf("%0s: node state %b, req %b", where, node_state, node_req));
      if (unknown(xfer_pulses) || unknown(xfer_noise) || unknown(xfer_ratio) || xfer_table === 1'bx)
        fail($sformatf("%0s: transfer register has unknown bits", where));
      if (unknown(node_coef_addr) || unknown(node_reload) || node_load_lost === 1'bx)
        fail($sformatf("%0s: COEF_ADDR %h, reload count %h, LOAD_LOST %b", where, node_coef_addr, node_reload,
                       node_load_lost));
      if (unknown(fifo_write_bin) || unknown(fifo_write_gray))
        fail($sformatf("%0s: FIFO write pointer %b / %b", where, fifo_write_bin, fifo_write_gray));
    end
  endtask

  // ----------------------------------------------------------------------------
  // Trials
  // ----------------------------------------------------------------------------

  // APPLY at two consecutive edges, the first of them the raced edge or one of
  // the two after it, with set 1 in the registers and set 0 applied. The
  // reload must carry set 1 if either was acknowledged.
  task trial_apply(input real lead_ns, input real lag_ns);
    reg [47:0] answer;
    reg [31:0] status;
    integer    j;
    integer    first;
    integer    applied;
    begin
      random_set(1, set_pulses[0]);
      write_set(1);
      applied = 0;
      first = $urandom % 3;
      for (j = 0; j < 10; j = j + 1) begin
        if (j == first || j == first + 1) ring_present(OP_WRITE, R_APPLY, 32'd1);
        else begin
          @(negedge clk_ring);
          ring_in_valid = 1'b0;
        end
        if (j == 0) core_reset_race(lead_ns, lag_ns);
        ring_answer(answer);
        check_ring_known($sformatf("APPLY race, edge %0d", j));
        if (j == first || j == first + 1) begin
          if (answer[47:46] === OP_ACK) begin
            applied = 1;
            acks_apply = acks_apply + 1;
          end else if (answer[47:46] === OP_NACK) nacks_apply = nacks_apply + 1;
          else fail($sformatf("APPLY at edge %0d answered %h", j, answer));
        end
        if (!transfer_holds(applied))
          fail($sformatf("edge %0d: transfer register M %0d, set %0d was the last acknowledged (M %0d)",
                         j, xfer_pulses, applied, set_pulses[applied]));
      end
      ring_in_valid = 1'b0;
      core_reset_end();
      wait_idle();
      if (!core_holds(applied))
        fail($sformatf("reload carried M %0d, the last acknowledged APPLY had M %0d", cfg_pulses,
                       set_pulses[applied]));
      read_must(R_STATUS, status);
      if (status[ST_LOAD_LOST] !== 1'b1) fail($sformatf("STATUS %h after a core reset", status));
      if (applied) begin
        set_pulses[0] = set_pulses[1];
        set_noise[0]  = set_noise[1];
        set_ratio[0]  = set_ratio[1];
      end
    end
  endtask

  // COEF_DATA at the raced edge and the three after it; the last is past the
  // point where a refusal is certain.
  task trial_coef(input real lead_ns, input real lag_ns);
    reg [47:0] answer;
    reg [31:0] status;
    reg [6:0]  start;
    reg [6:0]  expected;
    integer    j;
    integer    acked;
    begin
      read_must(R_STATUS, status);
      if (status[ST_STANDBY] !== 1'b1) fail($sformatf("STATUS %h before a COEF_DATA race", status));
      start = 7'($urandom % 120);
      write_must(R_COEF_ADDR, 32'(start));
      acked = 0;
      for (j = 0; j < 10; j = j + 1) begin
        if (j < 4) ring_present(OP_WRITE, R_COEF_DATA, $urandom & 32'h00FF_FFFF);
        else begin
          @(negedge clk_ring);
          ring_in_valid = 1'b0;
        end
        if (j == 0) core_reset_race(lead_ns, lag_ns);
        ring_answer(answer);
        check_ring_known($sformatf("COEF_DATA race, edge %0d", j));
        if (j == 3 && answer[47:46] === OP_ACK) fail("COEF_DATA acknowledged at the fourth edge after the fall");
        if (j < 4) begin
          if (answer[47:46] === OP_ACK) begin
            acked = acked + 1;
            acks_coef = acks_coef + 1;
          end else if (answer[47:46] === OP_NACK) nacks_coef = nacks_coef + 1;
          else fail($sformatf("COEF_DATA at edge %0d answered %h", j, answer));
        end
        expected = start + 7'(acked);
        if (node_coef_addr !== expected)
          fail($sformatf("edge %0d: COEF_ADDR %0d after %0d acknowledged words from %0d", j, node_coef_addr,
                         acked, start));
      end
      ring_in_valid = 1'b0;
      core_reset_end();
      wait_idle();
      read_must(R_STATUS, status);
      if (status[ST_LOAD_LOST] !== 1'b1) fail($sformatf("STATUS %h after a core reset that lost words", status));
      read_must(R_COEF_ADDR, status);
      if (status !== 32'(expected)) fail($sformatf("COEF_ADDR reads %0d, expected %0d", status, expected));
    end
  endtask

  // One-beat windows, each dropped at its early tlast.
  task drop_windows(input integer count);
    integer i;
    begin
      for (i = 0; i < count; i = i + 1) begin
        @(negedge clk_core);
        s_axis_tvalid = 1'b1;
        s_axis_tlast  = 1'b1;
        s_axis_tuser  = 16'd0;
        s_axis_tdata  = {$urandom, $urandom};
        @(posedge clk_core);
        while (s_axis_tready !== 1'b1) @(posedge clk_core);
        @(negedge clk_core);
        s_axis_tvalid = 1'b0;
        s_axis_tlast  = 1'b0;
        repeat (4) @(posedge clk_core);
      end
    end
  endtask

  function automatic integer gray_bits(input integer count);
    reg [7:0] gray;
    integer   i;
    begin
      gray = 8'(count) ^ (8'(count) >> 1);
      gray_bits = 0;
      for (i = 0; i < 8; i = i + 1) gray_bits = gray_bits + gray[i];
    end
  endfunction

  // FRAME_ERR read at every edge from the raced one on.
  task trial_frame_err(input real lead_ns, input real lag_ns);
    reg [47:0] answer;
    reg [31:0] value;
    integer    count;
    integer    tries;
    integer    j;
    begin
      count = 0;
      while (gray_bits(count) < 3) count = 5 + $urandom % 60;
      drop_windows(count);
      tries = 0;
      value = 32'd0;
      while (tries < 40 && value !== 32'(count)) begin
        read_must(R_FRAME_ERR, value);
        tries = tries + 1;
      end
      if (value !== 32'(count)) fail($sformatf("FRAME_ERR %0d after %0d dropped windows", value, count));
      for (j = 0; j < 12; j = j + 1) begin
        ring_present(OP_READ, R_FRAME_ERR, 32'd0);
        if (j == 0) core_reset_race(lead_ns, lag_ns);
        ring_answer(answer);
        check_ring_known($sformatf("FRAME_ERR race, edge %0d", j));
        frame_reads = frame_reads + 1;
        if (answer[47:46] !== OP_ACK) fail($sformatf("FRAME_ERR read at edge %0d answered %h", j, answer));
        else if (answer[31:0] !== 32'(count) && answer[31:0] !== 32'd0)
          fail($sformatf("FRAME_ERR read %0d at edge %0d, the core held %0d or 0", answer[31:0], j, count));
      end
      ring_in_valid = 1'b0;
      core_reset_end();
      wait_idle();
      read_must(R_FRAME_ERR, value);
      if (value !== 32'd0) fail($sformatf("FRAME_ERR %0d after a core reset", value));
    end
  endtask

  // COEF_DATA at the raced edge and the three after it, with rst_ring_n X
  // around that edge. A ring reset leaves the FIFO alone, so its write pointer
  // must stay known and a Gray code of its binary count, and the FIFO must then
  // drain to the core.
  task trial_ring(input real lead_ns, input real lag_ns);
    reg [47:0] answer;
    reg [31:0] status;
    integer    j;
    begin
      read_must(R_STATUS, status);
      if (status[ST_STANDBY] !== 1'b1) fail($sformatf("STATUS %h before a ring reset race", status));
      write_must(R_COEF_ADDR, 32'($urandom % 120));
      for (j = 0; j < 8; j = j + 1) begin
        if (j < 4) ring_present(OP_WRITE, R_COEF_DATA, $urandom & 32'h00FF_FFFF);
        else begin
          @(negedge clk_ring);
          ring_in_valid = 1'b0;
        end
        if (j == 0) fork
          begin
            #(RING_NS / 2.0 - lead_ns);
            rst_ring_n = 1'bx;
            #(lead_ns + lag_ns);
            rst_ring_n = 1'b0;
          end
        join_none
        ring_answer(answer);
        if (unknown(fifo_write_bin) || unknown(fifo_write_gray) || fifo_write_gray !== (fifo_write_bin ^ (fifo_write_bin >> 1)))
          fail($sformatf("ring reset race, edge %0d: FIFO write pointer %b / %b", j, fifo_write_bin, fifo_write_gray));
      end
      ring_in_valid = 1'b0;
      #(real'($urandom % 50000) / 1000.0);
      rst_ring_n = 1'b1;
      repeat (3) @(posedge clk_ring);
      wait_idle();
      if (dut.\u_coef_fifo.read_gray_q  !== fifo_write_gray)
        fail($sformatf("FIFO not drained after a ring reset: read %b, write %b", dut.\u_coef_fifo.read_gray_q ,
                       fifo_write_gray));
      read_must(R_STATUS, status);
      if (status[ST_LOAD_LOST] !== 1'b1) fail($sformatf("STATUS %h after a ring reset", status));
      ring_trials = ring_trials + 1;
      write_set(0);
      write_must(R_APPLY, 32'd1);
      wait_idle();
      if (!core_holds(0)) fail("set not carried to the core after a ring reset");
    end
  endtask

  // One-beat windows back to back with FRAME_ERR read at every ring edge. Each
  // read must lie between the count before the burst and the windows dropped
  // so far, and the reads must follow the count while it runs.
  task burst_frame_err(input integer count);
    reg [31:0] value;
    reg [31:0] start;
    reg [47:0] answer;
    integer    accepted;
    integer    reads;
    integer    changes;
    reg [7:0]  last;
    begin
      read_must(R_FRAME_ERR, start);
      accepted = 0;
      reads = 0;
      changes = 0;
      last = start[7:0];
      fork
        begin
          @(negedge clk_core);
          s_axis_tvalid = 1'b1;
          s_axis_tlast  = 1'b1;
          s_axis_tuser  = 16'd0;
          while (accepted < count) begin
            @(posedge clk_core);
            if (s_axis_tready === 1'b1) accepted = accepted + 1;
          end
          @(negedge clk_core);
          s_axis_tvalid = 1'b0;
          s_axis_tlast  = 1'b0;
        end
        begin
          while (accepted < count) begin
            ring_access(OP_READ, R_FRAME_ERR, 32'd0, answer);
            reads = reads + 1;
            if (answer[47:46] !== OP_ACK || unknown(answer[31:0]))
              fail($sformatf("FRAME_ERR read in a burst answered %h", answer));
            else if (8'(answer[7:0] - start[7:0]) > 8'(accepted))
              fail($sformatf("FRAME_ERR read %0d in a burst, from %0d with %0d windows dropped", answer[7:0],
                             start[7:0], accepted));
            if (answer[7:0] !== last) changes = changes + 1;
            last = answer[7:0];
          end
        end
      join
      if (changes < reads / 2)
        fail($sformatf("FRAME_ERR changed in %0d of %0d reads while %0d windows were dropped", changes, reads,
                       count));
      repeat (8) @(posedge clk_ring);
      read_must(R_FRAME_ERR, value);
      if (value !== 32'(8'(start[7:0] + count)))
        fail($sformatf("FRAME_ERR %0d after a burst of %0d from %0d", value, count, start[7:0]));
      burst_reads = burst_reads + reads;
      burst_changes = burst_changes + changes;
    end
  endtask

  // ----------------------------------------------------------------------------
  // Core reset on the clk_core edges of a standby write
  // ----------------------------------------------------------------------------

  // Table 1 is filled with known words and made active, so table 0 is standby.
  // Each trial writes one COEF_DATA word to word 127 of table 0 and lets the
  // core reset land on one clk_core edge, each of the sixteen that follow the
  // word's clk_ring edge and then the edges at which the core pops the word
  // and writes it, in one of three ways:
  //   X window:   rst_core_n is X from lead_ns before that edge to lag_ns
  //               after it (together less than a clk_core period, so the
  //               window holds that edge alone), so every register may take
  //               the clear before or after the edge.
  //   skew:       cfg_table takes its clear 0.2 ns before the edge and every
  //               other register 0.1 ns after it, so a target taken from
  //               cfg_table at the pop or the write points at the active
  //               table.
  //   late clear: as skew, but load_pending takes its clear 0.1 ns after the
  //               next edge, so a word popped at the raced edge is written.
  //               This is longer than the reset port's max delay allows, and
  //               shows whether the write's target depends on the order of
  //               the clears at all.
  // From the swap on, macro 1 must never latch a select and a write enable
  // that are not both known to be inactive, and after each reload table 1 must
  // be active again and hold every word as written. After the table trials,
  // X windows land on the capture of a swap and on the reload's capture.
  // Every pop outside reset, in the whole run, must find the core loaded and
  // standby_table the inverse of cfg_table.

  localparam integer TABLE_EDGES = 16;

  reg        table_watch = 1'b0;
  reg [31:0] table_ref [0:127];
  reg [31:0] table_ref_0 [0:127];
  integer    capture_races = 0;
  integer    table_trials = 0;
  integer    table_hits [0:2];

  // The macro model latches csb0 and web0 at the rising edge and writes at
  // the falling edge; an X in either is a write that one order of the clears
  // makes.
  always @(negedge clk_core) begin
    if (table_watch && dut.\u_coef_tables.u_coef_1.u_macro .csb0_reg !== 1'b1
        && dut.\u_coef_tables.u_coef_1.u_macro .web0_reg !== 1'b1)
      fail($sformatf("active table 1 latched csb0 %b, web0 %b at address %0d",
                     dut.\u_coef_tables.u_coef_1.u_macro .csb0_reg,
                     dut.\u_coef_tables.u_coef_1.u_macro .web0_reg,
                     dut.\u_coef_tables.u_coef_1.u_macro .addr0_reg));
  end

  integer pops_checked = 0;

  // RACE_OLD_RTL leaves the check out for RTL without standby_table.
`ifndef RACE_OLD_RTL
  always @(negedge clk_core) begin
    if (rst_core_n === 1'b1 && dut.\u_coef_tables.fifo_pop === 1'b1) begin
      pops_checked = pops_checked + 1;
      if (dut.\u_core_config.cfg_loaded !== 1'b1
          || dut.\u_coef_tables.standby_table !== !dut.\u_core_config.cfg_table )
        fail($sformatf("pop with cfg_loaded %b, cfg_table %b, standby_table %b", dut.\u_core_config.cfg_loaded ,
                       dut.\u_core_config.cfg_table , dut.\u_coef_tables.standby_table ));
    end
  end
`endif

  task compare_table_1(input string where);
    integer w;
    integer bad;
    begin
      bad = 0;
      for (w = 0; w < 128; w = w + 1) begin
        if (dut.\u_coef_tables.u_coef_1.u_macro .mem[w] !== table_ref[w]) begin
          bad = bad + 1;
          if (bad <= 3)
            fail($sformatf("%0s: table 1 word %0d holds %h, written %h", where, w,
                           dut.\u_coef_tables.u_coef_1.u_macro .mem[w], table_ref[w]));
        end
      end
    end
  endtask

  // STATUS until the given bit reads the given value.
  task wait_status(input integer bit_index, input reg value, input string what);
    reg [31:0] status;
    integer    tries;
    begin
      tries = 0;
      status = {32{~value}};
      while (tries < 100 && status[bit_index] !== value) begin
        read_must(R_STATUS, status);
        tries = tries + 1;
      end
      if (status[bit_index] !== value) fail($sformatf("STATUS %h: %0s", status, what));
    end
  endtask

  task write_coef_must(input [23:0] word);
    reg [47:0] answer;
    integer    tries;
    begin
      tries = 0;
      answer = 48'd0;
      while (tries < 50 && answer[47:46] !== OP_ACK) begin
        ring_access(OP_WRITE, R_COEF_DATA, 32'(word), answer);
        tries = tries + 1;
      end
      if (answer[47:46] !== OP_ACK) fail($sformatf("COEF_DATA %h refused %0d times", word, tries));
    end
  endtask

  task table_setup;
    integer w;
    begin
      wait_status(ST_APPLIED, 1'b0, "table 0 not active before the table races");
      wait_status(ST_STANDBY, 1'b1, "standby table not writable before the table races");
      write_must(R_COEF_ADDR, 32'd0);
      for (w = 0; w < 128; w = w + 1) begin
        table_ref[w] = {8'd0, 24'($urandom)};
        write_coef_must(table_ref[w][23:0]);
      end
      write_must(R_TABLE, 32'd1);
      write_must(R_APPLY, 32'd1);
      wait_idle();
      wait_status(ST_APPLIED, 1'b1, "table 1 not active after the APPLY");
      compare_table_1("after the swap");
      table_watch = 1'b1;
      write_must(R_COEF_ADDR, 32'd127);
      write_coef_must(24'h5A_0127);
      wait_status(ST_STANDBY, 1'b1, "standby table not writable after a COEF_DATA");
      repeat (4) @(posedge clk_ring);
      if (dut.\u_coef_tables.u_coef_0.u_macro .mem[127] !== 32'h005A_0127)
        fail($sformatf("COEF_DATA without a reset left table 0 word 127 at %h",
                       dut.\u_coef_tables.u_coef_0.u_macro .mem[127]));
    end
  endtask

  // An X window on the edge of a capture: the swap's (kind 0) or, after a
  // plain core reset, the reload's (kind 1). Each table is first written
  // whole with its own words, which clears LOAD_LOST so that a swap is
  // acknowledged, and must hold them afterwards.
  task trial_capture(input integer kind);
    reg [31:0] status;
    reg        applied;
    integer    w;
    integer    waited;
    real       lead_ns;
    real       lag_ns;
    begin
      read_must(R_STATUS, status);
      applied = status[ST_APPLIED];
      wait_status(ST_STANDBY, 1'b1, "standby table not writable before a capture race");
      write_must(R_COEF_ADDR, 32'd0);
      for (w = 0; w < 128; w = w + 1)
        write_coef_must(applied ? table_ref_0[w][23:0] : table_ref[w][23:0]);
      wait_status(ST_LOAD_LOST, 1'b0, "LOAD_LOST still set after a whole table");
      lead_ns = 0.1 + real'($urandom % 5800) / 1000.0;
      lag_ns  = 0.1 + real'($urandom % 5800) / 1000.0;
      if (kind == 0) begin
        write_must(R_TABLE, 32'(!applied));
        write_must(R_APPLY, 32'd1);
      end else begin
        @(negedge clk_ring);
        rst_core_n = 1'b0;
        core_reset_end();
      end
      waited = 0;
      @(negedge clk_core);
      while (dut.\u_core_config.capture !== 1'b1 && waited < 2000) begin
        @(negedge clk_core);
        waited = waited + 1;
      end
      if (waited >= 2000) fail("no capture to race");
      #(CORE_NS / 2.0 - lead_ns);
      capture_races = capture_races + 1;
      rst_core_n = 1'bx;
      #(lead_ns + lag_ns);
      rst_core_n = 1'b0;
      core_reset_end();
      wait_idle();
      repeat (8) @(posedge clk_ring);
      for (w = 0; w < 128; w = w + 1) begin
        if (dut.\u_coef_tables.u_coef_0.u_macro .mem[w] !== table_ref_0[w])
          fail($sformatf("capture race %0d: table 0 word %0d holds %h, written %h", kind, w,
                         dut.\u_coef_tables.u_coef_0.u_macro .mem[w], table_ref_0[w]));
      end
      compare_table_1($sformatf("capture race %0d", kind));
    end
  endtask

  // anchor 0 counts the raced edge from the first clk_core edge more than
  // 7 ns after the word's clk_ring edge, so no clear reaches that ring edge;
  // anchor 1 counts it from the edge at which the core pops the word.
  task trial_table(input integer mode, input integer anchor, input integer edge_index);
    reg [47:0] answer;
    reg [31:0] status;
    reg [23:0] word;
    real       ring_edge;
    real       lead_ns;
    real       lag_ns;
    begin
      wait_status(ST_STANDBY, 1'b1, "standby table not writable before a table race");
      write_must(R_COEF_ADDR, 32'd127);
      word = 24'($urandom);
      while ({8'd0, word} == table_ref[127]) word = 24'($urandom);
      lead_ns = 0.1 + real'($urandom % 5800) / 1000.0;
      lag_ns  = 0.1 + real'($urandom % 5800) / 1000.0;
      ring_present(OP_WRITE, R_COEF_DATA, 32'(word));
      // The word is sampled half a ring period from now; clk_core rises at
      // (n + 0.5) periods.
      ring_edge = $realtime + RING_NS / 2.0;
      fork
        begin : race
          real    core_edge;
          integer waited;
          reg     late_pending;
          if (anchor == 0) begin
            core_edge = ($floor((ring_edge + 7.0) / CORE_NS - 0.5) + 1.5 + edge_index) * CORE_NS;
          end else begin
            waited = 0;
            @(negedge clk_core);
            while (dut.\u_coef_tables.fifo_pop !== 1'b1 && waited < 40) begin
              @(negedge clk_core);
              waited = waited + 1;
            end
            if (waited >= 40) fail("the core did not pop the word of a table race");
            core_edge = $realtime + CORE_NS / 2.0 + edge_index * CORE_NS;
          end
          if (mode == 0) begin
            #(core_edge - $realtime - lead_ns);
            if (dut.\u_coef_tables.load_write === 1'b1) table_hits[0] = table_hits[0] + 1;
            rst_core_n = 1'bx;
            #(lead_ns + lag_ns);
            rst_core_n = 1'b0;
          end else if (mode == 1) begin
            #(core_edge - $realtime - 0.2);
            if (dut.\u_coef_tables.load_write === 1'b1) table_hits[1] = table_hits[1] + 1;
            force dut.\u_core_config.cfg_table = 1'b0;
            #(0.3);
            rst_core_n = 1'b0;
            #(0.5);
            release dut.\u_core_config.cfg_table ;
          end else begin
            #(core_edge - $realtime - 0.2);
            if (dut.\u_coef_tables.fifo_pop === 1'b1) table_hits[2] = table_hits[2] + 1;
            force dut.\u_core_config.cfg_table = 1'b0;
            #(0.25);
            late_pending = dut.\u_coef_tables.load_pending ;
            force dut.\u_coef_tables.load_pending = late_pending;
            #(0.05);
            rst_core_n = 1'b0;
            #(CORE_NS);
            release dut.\u_coef_tables.load_pending ;
            release dut.\u_core_config.cfg_table ;
          end
        end
      join_none
      ring_answer(answer);
      ring_in_valid = 1'b0;
      if (answer[47:46] !== OP_ACK) fail($sformatf("COEF_DATA before a table race answered %h", answer));
      core_reset_end();
      wait_idle();
      wait_status(ST_APPLIED, 1'b1, "table 1 not active after the reload");
      read_must(R_STATUS, status);
      if (status[ST_LOAD_LOST] !== 1'b1) fail($sformatf("STATUS %h after a table race", status));
      compare_table_1($sformatf("%0s race on clk_core edge %0d after the %0s",
                                mode == 0 ? "X window" : mode == 1 ? "skew" : "late clear", edge_index,
                                anchor == 0 ? "word" : "pop"));
      table_trials = table_trials + 1;
    end
  endtask

  // ----------------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------------

  initial begin : run
    integer t;
    integer kind;
    integer table_edge;
    real    lead_ns;
    real    lag_ns;

    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("trials=%d", trials)) ;
    begin : seeding
      integer state;
      state = seed;
      void'($urandom(state));
    end

    rst_core_n = 1'bx;
    rst_ring_n = 1'bx;
    #(0.1);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (8) @(posedge clk_ring);
    #(3.0);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (3) @(posedge clk_ring);
    wait_idle();

    random_set(0, 7'd64);
    write_set(0);
    write_must(R_APPLY, 32'd1);
    wait_idle();
    if (!core_holds(0)) fail("first APPLY not carried to the core");

    for (t = 0; t < 4 * trials; t = t + 1) begin
      kind   = t % 4;
      lead_ns = 0.2 + real'($urandom % 11800) / 1000.0;
      lag_ns  = 0.2 + real'($urandom % 11800) / 1000.0;
      $display("trial %0d: %0s, %0s X from %0.3f ns before to %0.3f ns after the edge", t,
               kind == 0 ? "APPLY" : kind == 1 ? "COEF_DATA" : kind == 2 ? "FRAME_ERR" : "COEF_DATA",
               kind == 3 ? "rst_ring_n" : "rst_core_n", lead_ns, lag_ns);
      case (kind)
        0: trial_apply(lead_ns, lag_ns);
        1: trial_coef(lead_ns, lag_ns);
        2: trial_frame_err(lead_ns, lag_ns);
        default: trial_ring(lead_ns, lag_ns);
      endcase
    end

    burst_frame_err(200);

    table_hits[0] = 0;
    table_hits[1] = 0;
    table_hits[2] = 0;
    table_setup();
    // Every edge from the word's ring edge on in the first two ways, then the
    // pop edge and the edge after it twice each in all three.
    for (t = 0; t < 2 * TABLE_EDGES + 12; t = t + 1) begin
      if (t < 2 * TABLE_EDGES) begin
        kind = t % 2;
        table_edge = t / 2;
      end else begin
        kind = (t - 2 * TABLE_EDGES) % 3;
        table_edge = ((t - 2 * TABLE_EDGES) / 3) % 2;
      end
      $display("table trial %0d: %0s on clk_core edge %0d after the %0s", t,
               kind == 0 ? "X window" : kind == 1 ? "skew" : "late clear", table_edge,
               t < 2 * TABLE_EDGES ? "word" : "pop");
      trial_table(kind, t < 2 * TABLE_EDGES ? 0 : 1, table_edge);
    end
    if (table_hits[0] == 0 || table_hits[1] == 0 || table_hits[2] == 0)
      fail($sformatf("no table race landed on a write edge (X window %0d, skew %0d), or no late clear on a pop (%0d)",
                     table_hits[0], table_hits[1], table_hits[2]));

    // Capture races: table 1 may then become standby and be rewritten.
    table_watch = 1'b0;
    for (t = 0; t < 128; t = t + 1) table_ref_0[t] = {8'd0, 24'($urandom)};
    for (t = 0; t < 4; t = t + 1) begin
      $display("capture race %0d: X window on the %0s capture", t, t % 2 == 0 ? "swap's" : "reload's");
      trial_capture(t % 2);
    end
`ifndef RACE_OLD_RTL
    if (pops_checked == 0) fail("no pop was checked against standby_table");
`endif

    $display("wmp_reset_race_tb: seed %0d, %0d trials, APPLY %0d acknowledged / %0d refused, COEF_DATA %0d / %0d, %0d FRAME_ERR reads, %0d ring resets, burst %0d reads with %0d changes",
             seed, 4 * trials, acks_apply, nacks_apply, acks_coef, nacks_coef, frame_reads, ring_trials, burst_reads,
             burst_changes);
    $display("wmp_reset_race_tb: seed %0d, %0d table races, write edges raced: %0d by an X window, %0d by a skew; pop edges raced by a late clear: %0d",
             seed, table_trials, table_hits[0], table_hits[1], table_hits[2]);
    $display("wmp_reset_race_tb: seed %0d, %0d capture races, %0d pops checked", seed, capture_races, pops_checked);
    if (errors == 0) $display("RESET RACE PASS");
    else $display("RESET RACE FAIL with %0d errors", errors);
    $finish;
  end

  initial begin
    #(5.0e6);
    $display("RESET RACE FAIL: time-out");
    $finish;
  end

endmodule
