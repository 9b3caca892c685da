// ==============================================================================
// wmp_tb_pkg.sv  Reference arithmetic and records of the WMP testbench
// ==============================================================================

package wmp_tb_pkg;

  // ----------------------------------------------------------------------------
  // Ring words and register map
  // ----------------------------------------------------------------------------

  localparam logic [5:0]  NODE_ID       = 6'h01;
  localparam logic [1:0]  OP_WRITE      = 2'd0;
  localparam logic [1:0]  OP_READ       = 2'd1;
  localparam logic [1:0]  OP_ACK        = 2'd2;
  localparam logic [1:0]  OP_NAK        = 2'd3;

  localparam logic [7:0]  REG_ID        = 8'h00;
  localparam logic [7:0]  REG_STATUS    = 8'h01;
  localparam logic [7:0]  REG_FRAME_ERR = 8'h02;
  localparam logic [7:0]  REG_APPLY     = 8'h04;
  localparam logic [7:0]  REG_PULSES    = 8'h05;
  localparam logic [7:0]  REG_TABLE     = 8'h06;
  localparam logic [7:0]  REG_COEF_ADDR = 8'h08;
  localparam logic [7:0]  REG_COEF_DATA = 8'h09;
  localparam logic [7:0]  REG_NOISE     = 8'h10;
  localparam logic [7:0]  REG_RATIO     = 8'h20;
  localparam logic [31:0] ID_VALUE      = 32'h574D_5001;

  localparam int ST_LOADED           = 0;
  localparam int ST_STANDBY_WRITABLE = 1;
  localparam int ST_LOAD_LOST        = 2;
  localparam int ST_BUSY             = 3;
  localparam int ST_FIFO_FULL        = 4;
  localparam int ST_APPLIED_TABLE    = 5;

  localparam int BEAMS      = 6;
  localparam int THRESHOLDS = 15;
  localparam int Y_LIMIT    = 32767;

  function automatic logic [47:0] ring_word(logic [1:0] op, logic [5:0] node, logic [7:0] address,
                                            logic [31:0] data);
    return {op, node, address, data};
  endfunction

  // ----------------------------------------------------------------------------
  // Register set carried by APPLY
  // ----------------------------------------------------------------------------

  class wmp_set;
    int               id;
    int               pulses;
    int               table_select;
    longint unsigned  noise [BEAMS];
    int unsigned      ratio [THRESHOLDS];

    function new();
      id = -1;
      pulses = 64;
      table_select = 0;
      foreach (noise[b]) noise[b] = 0;
      foreach (ratio[k]) ratio[k] = 0;
    endfunction

    function wmp_set copy();
      wmp_set other = new();
      other.id = id;
      other.pulses = pulses;
      other.table_select = table_select;
      other.noise = noise;
      other.ratio = ratio;
      return other;
    endfunction

    function bit same(wmp_set other);
      return pulses == other.pulses && table_select == other.table_select &&
             noise == other.noise && ratio == other.ratio;
    endfunction

    function string text();
      return $sformatf("set %0d (M %0d, table %0d, noise0 %0d, ratio0 %0d)", id, pulses, table_select,
                       noise[0], ratio[0]);
    endfunction
  endclass

  // ----------------------------------------------------------------------------
  // SNR estimator
  // ----------------------------------------------------------------------------

  function automatic longint signed lane(logic [63:0] beat, int index);
    return longint'($signed(beat[16*index +: 16]));
  endfunction

  function automatic longint unsigned window_power(logic [63:0] data [$], int beats);
    longint unsigned total = 0;
    for (int i = 0; i < beats; i++)
      for (int c = 0; c < 4; c++)
        total += longint'(lane(data[i], c) * lane(data[i], c));
    return total;
  endfunction

  function automatic int bin_of(longint unsigned power, longint unsigned noise, int unsigned ratio [THRESHOLDS]);
    int count = 0;
    for (int k = 0; k < THRESHOLDS; k++)
      if (power >= ((noise * longint'(ratio[k])) >> 8)) count++;
    return count;
  endfunction

  // ----------------------------------------------------------------------------
  // Whitening and lag sums
  // ----------------------------------------------------------------------------

  // Coefficient j of row r from the eight words of one bin
  function automatic longint signed coefficient(logic [23:0] words [8], int r, int j);
    logic [23:0] word = words[2*r + j/2];
    return (j % 2 == 1) ? longint'($signed(word[23:12])) : longint'($signed(word[11:0]));
  endfunction

  function automatic longint signed whiten(longint signed total);
    longint signed y = (total + 128) >>> 8;
    if (y > Y_LIMIT) y = Y_LIMIT;
    if (y < -Y_LIMIT) y = -Y_LIMIT;
    return y;
  endfunction

  // Record of one window as the 320-bit word of the record stream
  function automatic logic [319:0] record_of(logic [63:0] data [$], int pulses, logic [23:0] words [8]);
    longint signed x [4][4];
    longint signed y [4][4];
    longint signed y_last [4][4];
    longint signed r0_h = 0, r0_v = 0;
    longint signed r1_h_re = 0, r1_h_im = 0, r1_v_re = 0, r1_v_im = 0;
    longint signed c_re = 0, c_im = 0;
    logic [319:0] record;

    for (int p = 0; p < pulses; p++) begin
      for (int s = 0; s < 4; s++)
        for (int c = 0; c < 4; c++)
          x[s][c] = lane(data[4*p + s], c);

      for (int r = 0; r < 4; r++)
        for (int c = 0; c < 4; c++) begin
          longint signed total = 0;
          for (int j = 0; j < 4; j++) total += coefficient(words, r, j) * x[j][c];
          y[r][c] = whiten(total);
        end

      // components 0..3 are H_I, H_Q, V_I, V_Q
      for (int r = 0; r < 4; r++) begin
        r0_h += y[r][0] * y[r][0] + y[r][1] * y[r][1];
        r0_v += y[r][2] * y[r][2] + y[r][3] * y[r][3];
        c_re += y[r][0] * y[r][2] + y[r][1] * y[r][3];
        c_im += y[r][1] * y[r][2] - y[r][0] * y[r][3];
        if (p > 0) begin
          r1_h_re += y[r][0] * y_last[r][0] + y[r][1] * y_last[r][1];
          r1_h_im += y[r][1] * y_last[r][0] - y[r][0] * y_last[r][1];
          r1_v_re += y[r][2] * y_last[r][2] + y[r][3] * y_last[r][3];
          r1_v_im += y[r][3] * y_last[r][2] - y[r][2] * y_last[r][3];
        end
      end
      y_last = y;
    end

    record = {c_im[39:0], c_re[39:0], r1_v_im[39:0], r1_v_re[39:0],
              r1_h_im[39:0], r1_h_re[39:0], r0_v[39:0], r0_h[39:0]};
    return record;
  endfunction

  // ----------------------------------------------------------------------------
  // Random numbers
  // ----------------------------------------------------------------------------

  // xorshift64 keeps every run repeatable from its seed alone
  function automatic longint unsigned next_random(inout longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

endpackage
