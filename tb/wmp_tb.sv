// ==============================================================================
// wmp_tb.sv  Self-checking top-level testbench of wmp
// ==============================================================================

`timescale 1ns/1ps

module wmp_tb;
  import wmp_tb_pkg::*;

  // ----------------------------------------------------------------------------
  // Run options
  // ----------------------------------------------------------------------------

  string            test_name      = "workload";
  int unsigned      seed           = 1;
  real              period_ns      = 11.904;
  real              ring_period_ns = 50.0;
  real              ring_offset_ns = 0.0;
  real              skew_ns        = 1.0;
  real              watchdog_us    = 3000.0;
  bit               trace          = 1'b0;
  longint unsigned  random_state   = 64'h9E37_79B9_7F4A_7C15;

  localparam int CASE_SETTINGS = 1024;
  localparam int CASE_BEATS    = 8192;
  localparam int CASE_RECORDS  = 2048;

  // ----------------------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------------------

  logic        clk_core      = 1'b0;
  logic        clk_ring      = 1'b0;
  logic        rst_core_n    = 1'b1;
  logic        rst_ring_n    = 1'b1;
  logic [63:0] s_axis_tdata  = '0;
  logic [15:0] s_axis_tuser  = '0;
  logic        s_axis_tlast  = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire  [15:0] m_axis_tuser;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [47:0] ring_in_data  = '0;
  wire         ring_out_valid;
  wire  [47:0] ring_out_data;
  logic        scan_en       = 1'b0;
  logic        scan_mode     = 1'b0;
  logic [7:0]  scan_in       = '0;
  wire  [7:0]  scan_out;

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
    .m_axis_tready  (m_axis_tready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Errors and random numbers
  // ----------------------------------------------------------------------------

  int     errors     = 0;
  longint core_cycle = 0;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, text);
    if (errors >= 25) begin
      $display("BENCH FAIL after %0d errors, run stopped", errors);
      $finish;
    end
  endfunction

  function automatic int unsigned urand(int unsigned range);
    longint unsigned value = next_random(random_state);
    return (range == 0) ? 0 : int'(value % longint'(range));
  endfunction

  function automatic int srand(int low, int high);
    return low + int'(urand(high - low + 1));
  endfunction

  // ----------------------------------------------------------------------------
  // Stream source
  // ----------------------------------------------------------------------------

  class segment;
    int           id;
    logic [63:0]  data [$];
    logic [15:0]  user [$];
    bit           last [$];
    realtime      not_before  = 0;
    int           gap_percent = 0;
    bit           m_by_hold   = 0;
    int           m_quick     = 0;
    int           m_held      = 0;
    longint       valid_cycle = -1;
    bit           unknown_ok  = 0;
    bit           from_case   = 0;
  endclass

  segment  source_q [$];
  segment  source_now    = null;
  int      source_index  = 0;
  bit      source_valid  = 1'b0;
  int      segment_count = 0;

  // The handle test stands alone, because Verilator 5.046 evaluated it false
  // inside the longer OR while a window was still being sent.
  function automatic bit source_busy();
    if (source_q.size() > 0 || source_valid) return 1'b1;
    if (source_now != null) return 1'b1;
    return 1'b0;
  endfunction

  // ----------------------------------------------------------------------------
  // Record sink
  // ----------------------------------------------------------------------------

  int      sink_percent     = 100;
  bit      sink_hold        = 1'b0;
  int      sink_stall_beat  = -1;
  bit      sink_stall_done  = 1'b0;
  longint  sink_low_cycle   = -1;

  // ----------------------------------------------------------------------------
  // Register sets and coefficient tables
  // ----------------------------------------------------------------------------

  wmp_set       sets [$];
  int           set_confirmed      = 0;
  int           set_pending        = -1;
  realtime      pending_from       = 0;
  realtime      pending_until      = 0;
  int           pending_group      = -1;
  realtime      pending_group_from = 0;
  int           group_count        = 0;
  int           group_choice [int];
  int           set_floor          = 0;

  logic [23:0]  coef       [2][128];
  bit           coef_known [2][128];
  realtime      coef_time  [2][128];

  // register file as the host has written it, and the node's transfer register
  wmp_set       reg_file;
  wmp_set       transfer_set;
  wmp_set       reg_before_reset;
  realtime      ring_reset_time    = -1.0e9;
  int           reg_coef_addr      = 0;
  int           load_lost          = 2;
  int           load_lost_at_fall  = 2;
  int           lost_count         = 0;
  int           applied_table_node = 0;
  bit           applied_table_known = 1'b1;
  realtime      apply_time_last    = -1.0e9;

  // ----------------------------------------------------------------------------
  // Scoreboard
  // ----------------------------------------------------------------------------

  class expectation;
    int            segment_id;
    logic [15:0]   user;
    int            alt_set    [$];
    bit            alt_record [$];
    logic [319:0]  alt_data   [$];
    int            alt_pulses [$];
    int            alt_table  [$];
    bit            data_known = 1;
    int            group      = -1;
    longint        latch_cycle;
    realtime       latch_time;
    longint        last_cycle = -1;
    realtime       last_time  = 0;
  endclass

  expectation  expect_q [$];
  expectation  window_now      = null;
  int          frame_expected  = 0;
  int          frame_unsure    = 0;
  int          records_seen    = 0;
  int          windows_seen    = 0;
  logic [63:0] record_beat [5];
  logic [15:0] record_user     = '0;
  int          record_count    = 0;
  longint      record_first_cycle = 0;
  int          lastbeat_wait   = 0;
  bit          allow_unknown   = 1'b0;
  bit          record_unowed   = 1'b0;
  int          last_pulses     = 0;

  // figures
  longint      first_beat_cycle   = -1;
  longint      last_beat_cycle    = -1;
  longint      beats_accepted     = 0;
  int          latency_beyond_max = -1000;

  // case files
  bit          case_mode     = 1'b0;
  logic [39:0] case_settings [CASE_SETTINGS];
  logic [83:0] case_beats    [CASE_BEATS];
  logic [83:0] case_records  [CASE_RECORDS];
  int          case_setting_count = 0;
  int          case_beat_count    = 0;
  int          case_record_count  = 0;
  int          case_dut_index     = 0;
  int          case_ref_index     = 0;
  int          case_errors_info   = -1;
  int          case_records_info  = -1;
  int          case_frame_errors  = 0;

  // ----------------------------------------------------------------------------
  // Reset bookkeeping
  // ----------------------------------------------------------------------------

  bit       judging             = 1'b0;
  bit       ring_judging        = 1'b0;
  realtime  core_reset_from     = 0;
  realtime  core_reset_to       = -1;
  bit       ring_in_core_reset  = 1'b0;
  longint   core_release_cycle  = 0;
  bit       reload_watch        = 1'b0;

  // Reset synchronizer, req synchronizer, capture, latch and tready edges
  // come before the first beat after a core reset can be accepted.
  localparam int RELOAD_EDGES = 7;

  // ----------------------------------------------------------------------------
  // Ring host state
  // ----------------------------------------------------------------------------

  typedef struct {
    bit          valid;
    logic [47:0] word;
    int          ticket;
    int          since_release;
    int          since_fall;
    int          release_at_fall;
    realtime     sampled;
  } ring_slot_t;

  typedef struct {
    logic [47:0] word;
    int          ticket;
  } ring_tx_t;

  ring_tx_t     ring_tx_q [$];
  ring_slot_t   ring_driven;
  ring_slot_t   ring_sampled;
  int           ticket_next      = 1;
  logic [47:0]  ring_answer  [int];
  bit           ring_dropped [int];
  longint       ring_edge_count  = 0;
  realtime      ring_edge_time   = 0;
  int           since_release    = 0;
  int           since_fall       = 0;
  int           release_at_fall  = 0;
  int           nak_count        = 0;
  int           coef_nak_count   = 0;

  // ============================================================================
  // Clocks, options and watchdog
  // ============================================================================

  initial begin : setup
    string text;

    if ($value$plusargs("test=%s", text)) test_name = text;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 11.904;
    trace = $test$plusargs("trace");
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0100_0000_01B3);
    void'(next_random(random_state));

    // ring phase differs by seed, so the crossings meet other phases
    ring_offset_ns = real'(urand(49000)) / 1000.0 + 0.5;

    for (int t = 0; t < 2; t++)
      for (int a = 0; a < 128; a++) begin
        coef[t][a] = '0;
        coef_known[t][a] = 1'b0;
        coef_time[t][a] = 0;
      end
    for (int i = 0; i < CASE_SETTINGS; i++) case_settings[i] = '0;
    for (int i = 0; i < CASE_BEATS; i++) case_beats[i] = '0;
    for (int i = 0; i < CASE_RECORDS; i++) case_records[i] = '0;
    ring_driven = '{default: 0};
    ring_sampled = '{default: 0};

    reg_file = new();
    reg_before_reset = reg_file;
    transfer_set = new();
    begin
      wmp_set power_up = new();
      power_up.id = 0;
      sets.push_back(power_up);
    end

    $display("wmp_tb: test %s, seed %0d, clk_core %0.3f ns, clk_ring %0.1f ns from %0.3f ns",
             test_name, seed, period_ns, ring_period_ns, ring_offset_ns);

    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(ring_offset_ns);
        forever #(ring_period_ns / 2.0) clk_ring = ~clk_ring;
      end
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog fired after %0.0f us", watchdog_us));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none
  end

  // Write both resets once from module scope. When only class tasks write
  // them, Verilator 5.046 evaluates the design's logic on these pins (the AND
  // in front of the FIFO reset synchronizers) at time zero and never again.
  initial begin : reset_pins
    #(0.05);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
  end

  // ============================================================================
  // Core side: sample at the edge, drive one skew later
  // ============================================================================

  bit           tready_last       = 1'b0;
  bit           m_stalled_last    = 1'b0;
  logic [63:0]  m_data_last       = '0;
  logic [15:0]  m_user_last       = '0;
  logic         m_last_last       = 1'b0;
  bit           core_reset_between = 1'b0;

  initial begin : core_side
    forever begin
      @(posedge clk_core);
      core_cycle++;

      if (rst_core_n === 1'b0 && core_cycle > 1) judging = 1'b1;
      if (judging) core_monitor();

      #(skew_ns);
      core_drive();
    end
  end

  task automatic core_monitor();
    bit accepted = source_valid && (s_axis_tready === 1'b1);
    bit record_beat_taken = (m_axis_tvalid === 1'b1) && m_axis_tready;

    // reset holds both stream ports
    if (rst_core_n === 1'b0) begin
      if (s_axis_tready !== 1'b0) fail("s_axis_tready not low during core reset");
      if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid not low during core reset");
      tready_last = 1'b0;
      m_stalled_last = 1'b0;
      return;
    end

    if (trace && (source_valid || s_axis_tready === 1'b1 || m_axis_tvalid === 1'b1))
      $display("core %0d: s valid %b ready %b beat %0d last %b, m valid %b ready %b last %b", core_cycle,
               source_valid, s_axis_tready, source_index, s_axis_tlast, m_axis_tvalid, m_axis_tready, m_axis_tlast);

    // known levels on the control outputs
    if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid))
      fail("stream control output unknown after reset");

    // one beat every second cycle at most
    if (s_axis_tready === 1'b1 && tready_last) fail("s_axis_tready high in the cycle after an accepted beat");
    tready_last = accepted;

    // record stream stable while stalled
    if (m_stalled_last && !core_reset_between) begin
      if (m_axis_tvalid !== 1'b1) fail("m_axis_tvalid dropped while stalled");
      else if (m_axis_tdata !== m_data_last || m_axis_tuser !== m_user_last || m_axis_tlast !== m_last_last)
        fail("record beat changed while stalled");
    end
    core_reset_between = 1'b0;
    m_stalled_last = (m_axis_tvalid === 1'b1) && !m_axis_tready;
    m_data_last = m_axis_tdata;
    m_user_last = m_axis_tuser;
    m_last_last = m_axis_tlast;
    if (!m_axis_tready) sink_low_cycle = core_cycle;

    // source bookkeeping
    if (source_valid && source_index == 0) begin
      if (source_now.valid_cycle < 0) source_now.valid_cycle = core_cycle;
    end
    if (accepted) begin
      if (reload_watch && core_cycle - core_release_cycle < RELOAD_EDGES)
        fail($sformatf("first beat after a core reset accepted %0d edges after rst_core_n rose",
                       core_cycle - core_release_cycle));
      if (trace && reload_watch)
        $display("first beat %0d edges after rst_core_n rose", core_cycle - core_release_cycle);
      reload_watch = 1'b0;
      beat_accepted(source_now, source_index);
      source_index++;
      source_valid = 1'b0;
      lastbeat_wait = 0;
      if (source_index >= source_now.data.size()) source_now = null;
    end else if (source_valid) begin
      // the last beat is held only while two records are owed
      if (source_now.last[source_index] && records_owed(null) < 2) lastbeat_wait++;
      if (lastbeat_wait == 8) fail("last beat held with fewer than two records owed");
    end

    if (m_axis_tvalid === 1'b1 && expect_q.size() == 0 && record_count == 0 && !record_unowed) begin
      fail($sformatf("record beat offered with no window owed (tuser %h)", m_axis_tuser));
      record_unowed = 1'b1;
    end
    if (m_axis_tvalid !== 1'b1) record_unowed = 1'b0;
    if (record_beat_taken) record_beat_accepted();

    promote_pending();
  endtask

  task automatic core_drive();
    if (!source_valid) begin
      bit present = 1'b0;
      if (source_now == null && source_q.size() > 0) begin
        if ($realtime >= source_q[0].not_before) begin
          source_now = source_q.pop_front();
          source_index = 0;
        end
      end
      if (source_now != null) begin
        present = 1'b1;
        if (source_index > 0 && source_now.gap_percent > 0) present = urand(100) >= source_now.gap_percent;
      end
      if (present) begin
        source_valid = 1'b1;
        s_axis_tdata = source_now.data[source_index];
        s_axis_tuser = source_now.user[source_index];
        s_axis_tlast = source_now.last[source_index];
      end else begin
        s_axis_tdata = {urand(32'hFFFF_FFFF), urand(32'hFFFF_FFFF)};
        s_axis_tuser = 16'(urand(65536));
        s_axis_tlast = 1'(urand(2));
      end
    end
    s_axis_tvalid = source_valid;

    // record sink
    if (sink_stall_beat >= 0 && m_axis_tvalid === 1'b1 && record_count == sink_stall_beat && !sink_stall_done) begin
      m_axis_tready = 1'b0;
      sink_stall_done = 1'b1;
    end else begin
      if (m_axis_tvalid === 1'b1 && record_count != sink_stall_beat) sink_stall_done = 1'b0;
      m_axis_tready = !sink_hold && (urand(100) < sink_percent);
    end
  endtask

  // ============================================================================
  // Scoreboard
  // ============================================================================

  function automatic int records_owed(expectation skip);
    int owed = 0;
    foreach (expect_q[i])
      if (expect_q[i] != skip && expect_q[i].last_cycle >= 0 && !has_none(expect_q[i])) owed++;
    return owed;
  endfunction

  function automatic bit has_none(expectation e);
    foreach (e.alt_record[a]) if (!e.alt_record[a]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic wmp_set set_of(int id);
    return sets[id];
  endfunction

  // Sets that can be latched at a given instant
  function automatic void candidate_sets(realtime latch, ref int ids [$]);
    ids = {};
    if (set_pending < 0) begin
      ids.push_back(set_confirmed);
      return;
    end
    if (latch <= pending_until) ids.push_back(set_confirmed);
    if (latch >= pending_from) ids.push_back(set_pending);
  endfunction

  function automatic void promote_pending();
    if (set_pending >= 0 && pending_group < 0 && $realtime > pending_until + 3.0 * period_ns) begin
      set_confirmed = set_pending;
      set_pending = -1;
    end
  endfunction

  function automatic int latest_set();
    return (set_pending >= 0) ? set_pending : set_confirmed;
  endfunction

  function automatic bit words_known(int table_select, int bin);
    for (int w = 0; w < 8; w++) if (!coef_known[table_select][8*bin + w]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic beat_accepted(segment seg, int index);
    if (first_beat_cycle < 0) first_beat_cycle = core_cycle;
    last_beat_cycle = core_cycle;
    beats_accepted++;

    if (index == 0) open_window(seg);
    if (index == seg.data.size() - 1 && seg.last[index]) close_window(seg);
  endtask

  task automatic open_window(segment seg);
    int           ids [$];
    int           pulses_seen = 0;
    expectation   e = new();
    int           beam = int'(seg.user[0][2:0]);
    bit           any_record = 1'b0;
    bit           any_none = 1'b0;

    windows_seen++;
    e.segment_id = seg.id;
    e.user = {seg.user[0][15:4], 1'b0, seg.user[0][2:0]};
    e.latch_cycle = core_cycle - 1;
    e.latch_time = $realtime - period_ns;

    // A first beat that follows a running pass is held only when M changes,
    // so the hold tells which of the two M values the window latched.
    if (seg.m_by_hold) begin
      int hold = int'(core_cycle - seg.valid_cycle - 1);
      if (hold > 3) pulses_seen = (last_pulses == seg.m_held) ? seg.m_quick : seg.m_held;
      else pulses_seen = last_pulses;
      while (seg.data.size() > 4 * pulses_seen) begin
        void'(seg.data.pop_back());
        void'(seg.user.pop_back());
        void'(seg.last.pop_back());
      end
      seg.last[seg.data.size() - 1] = 1'b1;
    end

    candidate_sets(e.latch_time, ids);
    if (pending_group >= 0 && e.latch_time > pending_group_from && set_pending >= 0) e.group = pending_group;

    foreach (ids[i]) begin
      wmp_set s = set_of(ids[i]);
      int length = seg.data.size();
      bit complete = seg.last[length - 1];
      if (seg.m_by_hold && s.pulses != pulses_seen) continue;
      e.alt_set.push_back(s.id);
      e.alt_pulses.push_back(s.pulses);
      e.alt_table.push_back(s.table_select);
      if (complete && length == 4 * s.pulses && beam < BEAMS) begin
        logic [23:0] words [8];
        int bin = bin_of(window_power(seg.data, length), s.noise[beam], s.ratio);
        for (int w = 0; w < 8; w++) words[w] = coef[s.table_select][8*bin + w];
        if (!words_known(s.table_select, bin)) begin
          if (seg.unknown_ok || allow_unknown) e.data_known = 1'b0;
          else fail($sformatf("window %0d would be whitened with unloaded words of table %0d bin %0d",
                              seg.id, s.table_select, bin));
        end
        e.alt_record.push_back(1'b1);
        e.alt_data.push_back(record_of(seg.data, s.pulses, words));
        any_record = 1'b1;
      end else begin
        e.alt_record.push_back(1'b0);
        e.alt_data.push_back('0);
        any_none = 1'b1;
      end
    end

    if (seg.m_by_hold) last_pulses = pulses_seen;
    else if (e.alt_set.size() > 0) last_pulses = e.alt_pulses[0];

    if (e.alt_set.size() == 0) begin
      fail($sformatf("window %0d latched with M %0d, which no set applied at %0.3f ns carries",
                     seg.id, pulses_seen, e.latch_time));
      window_now = null;
      return;
    end

    // the model and the case file are held to each other
    if (seg.from_case) begin
      if (any_record && e.alt_set.size() == 1) compare_case_record(e);
      if (!any_record) case_frame_errors++;
    end

    if (trace) $display("window %0d opened at cycle %0d: %0d candidate sets (first %0d, M %0d), %0d beats, record %b, drop %b",
                        seg.id, core_cycle, e.alt_set.size(), e.alt_set[0], e.alt_pulses[0], seg.data.size(), any_record,
                        any_none);

    if (!any_record) begin
      frame_expected++;
      window_now = null;
      return;
    end
    expect_q.push_back(e);
    window_now = e;
  endtask

  task automatic close_window(segment seg);
    if (window_now == null) return;
    if (window_now.segment_id != seg.id) return;
    if (!has_none(window_now) && records_owed(window_now) >= 2)
      fail($sformatf("last beat of window %0d accepted while two records were owed", seg.id));
    window_now.last_cycle = core_cycle;
    window_now.last_time = $realtime;
    window_now = null;
  endtask

  task automatic compare_case_record(expectation e);
    for (int k = 0; k < 5; k++) begin
      logic [83:0] want = {3'b0, k == 4, e.user, e.alt_data[0][64*k +: 64]};
      if (case_ref_index >= case_record_count) begin
        fail("reference model gives more records than the case file");
        return;
      end
      if (case_records[case_ref_index] !== want)
        fail($sformatf("reference model and case file differ at record beat %0d: model %h, file %h",
                       case_ref_index, want, case_records[case_ref_index]));
      case_ref_index++;
    end
  endtask

  task automatic record_beat_accepted();
    if (record_count == 0) begin
      record_first_cycle = core_cycle;
      record_user = m_axis_tuser;
    end else if (m_axis_tuser !== record_user) begin
      fail($sformatf("m_axis_tuser changed within a record: %h then %h", record_user, m_axis_tuser));
    end
    if (record_count < 5) record_beat[record_count] = m_axis_tdata;

    if (case_mode) begin
      logic [83:0] seen = {3'b0, m_axis_tlast, m_axis_tuser, m_axis_tdata};
      if (case_dut_index >= case_record_count)
        fail($sformatf("record beat %0d beyond the case file: %h", case_dut_index, seen));
      else if (case_records[case_dut_index] !== seen)
        fail($sformatf("record beat %0d differs from the case file: expected %h, seen %h",
                       case_dut_index, case_records[case_dut_index], seen));
      case_dut_index++;
    end

    record_count++;
    if (m_axis_tlast === 1'b1 || record_count == 5) begin
      if (m_axis_tlast !== 1'b1 || record_count != 5)
        fail($sformatf("m_axis_tlast on beat %0d of a record", record_count - 1));
      if (record_count == 5) resolve_record();
      record_count = 0;
    end
  endtask

  task automatic resolve_record();
    logic [319:0] seen = {record_beat[4], record_beat[3], record_beat[2], record_beat[1], record_beat[0]};
    records_seen++;

    while (expect_q.size() > 0) begin
      expectation e = expect_q[0];
      int found = -1;
      bit unique_set = 1'b1;
      foreach (e.alt_set[a]) begin
        bit group_ok = (e.group < 0) || !group_choice.exists(e.group) || group_choice[e.group] == e.alt_set[a];
        if (e.alt_record[a] && e.alt_set[a] >= set_floor && group_ok && record_user === e.user &&
            (!e.data_known || seen === e.alt_data[a])) begin
          if (found < 0) found = a;
          else if (e.alt_set[a] != e.alt_set[found]) unique_set = 1'b0;
        end
      end

      if (found >= 0) begin
        int beyond = int'(record_first_cycle - e.last_cycle) - 8 * e.alt_pulses[found];
        void'(expect_q.pop_front());
        // commit to a set only when the record tells the sets apart
        if (unique_set) begin
          set_floor = e.alt_set[found];
          if (e.group >= 0 && !group_choice.exists(e.group)) group_choice[e.group] = e.alt_set[found];
        end
        if (e.last_cycle < 0) fail("record sent before its window ended");
        // latency counts only when the sink was ready all the way
        if (sink_low_cycle < e.last_cycle) begin
          if (beyond > latency_beyond_max) latency_beyond_max = beyond;
          if (beyond > 16)
            fail($sformatf("gate latency 8M + %0d with the record stream ready (window %0d)", beyond, e.segment_id));
        end
        return;
      end

      if (has_none(e)) begin
        void'(expect_q.pop_front());
        frame_expected++;
        continue;
      end

      void'(expect_q.pop_front());
      fail($sformatf("record of window %0d (set %0d) differs: tuser expected %h seen %h", e.segment_id,
                     e.alt_set[0], e.user, record_user));
      for (int k = 0; k < 5; k++)
        if (seen[64*k +: 64] !== e.alt_data[0][64*k +: 64])
          $display("  beat %0d expected %h seen %h", k, e.alt_data[0][64*k +: 64], seen[64*k +: 64]);
      return;
    end
    fail($sformatf("record with no window owed (tuser %h)", record_user));
  endtask

  // ============================================================================
  // Ring side
  // ============================================================================

  initial begin : ring_side
    forever begin
      @(posedge clk_ring);
      ring_edge_count++;
      ring_edge_time = $realtime;
      if (rst_ring_n === 1'b1) begin
        since_release++;
        since_fall = 0;
      end else begin
        if (since_fall == 0) release_at_fall = since_release;
        since_release = 0;
        since_fall++;
      end

      // the first edge in reset is where a netlist from a random start is cleared
      if (ring_judging) ring_check(ring_sampled);
      if (since_fall == 2) ring_node_reset();
      if (rst_ring_n === 1'b0) ring_judging = 1'b1;
      ring_sampled = ring_driven;
      ring_sampled.since_release = since_release;
      ring_sampled.since_fall = since_fall;
      ring_sampled.release_at_fall = release_at_fall;
      ring_sampled.sampled = $realtime;

      #(skew_ns);
      if (ring_tx_q.size() > 0) begin
        ring_tx_t next;
        next = ring_tx_q.pop_front();
        ring_driven = '{valid: 1'b1, word: next.word, ticket: next.ticket, since_release: 0, since_fall: 0,
                        release_at_fall: 0, sampled: 0};
        ring_in_valid = 1'b1;
        ring_in_data = next.word;
      end else begin
        ring_driven = '{valid: 1'b0, word: '0, ticket: 0, since_release: 0, since_fall: 0, release_at_fall: 0,
                        sampled: 0};
        ring_in_valid = 1'b0;
        ring_in_data = {urand(65536), urand(32'hFFFF_FFFF)};
      end
    end
  end

  // After rst_core_n falls, APPLY and COEF_DATA are refused from the fourth
  // ring edge at the latest (the FIFO write reset and LOADED each pass two
  // flops of clk_ring), and LOADED low takes over before that reset is released.
  function automatic bit core_refusal_certain(realtime t);
    if (t <= core_reset_from + 3.0 * ring_period_ns) return 1'b0;
    if (core_reset_to > core_reset_from && t > core_reset_to + 1.5 * ring_period_ns) return 1'b0;
    return 1'b1;
  endfunction

  // The node sets LOAD_LOST at the edge after it sees LOADED low, the fourth
  // ring edge after rst_core_n falls at the earliest, so a swap sampled before
  // that is judged by LOAD_LOST as it was before the fall.
  function automatic bit load_lost_unseen(realtime t);
    return load_lost_at_fall != 1 && t <= core_reset_from + 3.0 * ring_period_ns;
  endfunction

  function automatic bit listed(logic [7:0] address);
    return address inside {REG_ID, REG_STATUS, REG_FRAME_ERR, REG_APPLY, REG_PULSES, REG_TABLE, REG_COEF_ADDR,
                           REG_COEF_DATA} ||
           (address >= REG_NOISE && address < REG_NOISE + BEAMS) ||
           (address >= REG_RATIO && address < REG_RATIO + THRESHOLDS);
  endfunction

  // 1: must be acknowledged, 2: must not, 0: either
  function automatic int ring_rule(logic [1:0] op, logic [7:0] address, logic [31:0] data, ring_slot_t slot);
    bit settling = slot.since_release >= 4 && slot.since_release <= 6;
    bit just_applied = slot.sampled > apply_time_last && slot.sampled - apply_time_last < 2.5 * ring_period_ns;

    if (!listed(address)) return 2;
    if (op == OP_READ) return 1;
    case (address)
      REG_ID, REG_STATUS, REG_FRAME_ERR: return 2;
      REG_PULSES: return (data >= 8 && data <= 64) ? 1 : 2;
      REG_APPLY: begin
        if (settling || core_refusal_certain(slot.sampled) || just_applied) return 2;
        if (load_lost == 1 && reg_file.table_select != applied_table_node && !load_lost_unseen(slot.sampled)) return 2;
        return 0;
      end
      REG_COEF_DATA: return (settling || core_refusal_certain(slot.sampled) || just_applied) ? 2 : 0;
      default: return 1;
    endcase
  endfunction

  function automatic logic [31:0] read_value(logic [7:0] address, output bit exact);
    exact = 1'b1;
    case (address)
      REG_ID:        return ID_VALUE;
      REG_APPLY:     return 0;
      REG_COEF_DATA: return 0;
      REG_PULSES:    return 32'(reg_file.pulses);
      REG_TABLE:     return 32'(reg_file.table_select);
      REG_COEF_ADDR: return 32'(reg_coef_addr);
      default: begin
        if (address >= REG_NOISE && address < REG_NOISE + BEAMS) return 32'(reg_file.noise[address - REG_NOISE]);
        if (address >= REG_RATIO && address < REG_RATIO + THRESHOLDS) return reg_file.ratio[address - REG_RATIO];
        exact = 1'b0;
        return 0;
      end
    endcase
  endfunction

  // The node enters reset at the second ring edge after the fall. Words in the
  // FIFO still reach the core.
  task automatic ring_node_reset();
    reg_before_reset = reg_file;
    reg_file = new();
    transfer_set = new();
    reg_coef_addr = 0;
    lost_count = 0;
    load_lost = 1;
    applied_table_known = 1'b0;
    apply_time_last = -1.0e9;

    // a transfer in flight delivers the whole set or nothing
    if (set_pending >= 0 && $realtime < pending_until) begin
      pending_until = 1.0e18;
      pending_group = ++group_count;
      pending_group_from = ring_reset_time + 8.0 * period_ns;
    end
  endtask

  // The node leaves a ring reset at the third edge after rst_ring_n rises and
  // enters it at the second edge after the fall, which clears the answer to the
  // word sampled at that edge but not what the word did.
  function automatic bit node_live(ring_slot_t slot);
    return slot.since_release >= 4 || (slot.since_fall == 1 && slot.release_at_fall >= 3);
  endfunction

  function automatic bit answer_cut(ring_slot_t slot);
    return slot.since_fall == 2 && slot.release_at_fall >= 3;
  endfunction

  task automatic ring_check(ring_slot_t slot);
    bit           processed = node_live(slot);
    logic [47:0]  out = ring_out_data;
    logic [1:0]   op = slot.word[47:46];
    logic [7:0]   address = slot.word[39:32];
    logic [31:0]  data = slot.word[31:0];
    int           rule;

    if (!processed || !slot.valid) begin
      if (ring_out_valid !== 1'b0) fail($sformatf("ring_out_valid %b with no word to forward", ring_out_valid));
      if (slot.valid && answer_cut(slot) && slot.word[45:40] == NODE_ID && op == OP_WRITE)
        answer_lost(address, slot);
      if (slot.valid && slot.ticket > 0) begin
        ring_dropped[slot.ticket] = 1'b1;
        ring_answer[slot.ticket] = '0;
      end
      return;
    end

    if (ring_out_valid !== 1'b1) begin
      fail($sformatf("ring word %h not forwarded", slot.word));
      if (slot.ticket > 0) begin
        ring_dropped[slot.ticket] = 1'b1;
        ring_answer[slot.ticket] = '0;
      end
      return;
    end

    if (slot.word[45:40] != NODE_ID || op == OP_ACK || op == OP_NAK) begin
      if (out !== slot.word) fail($sformatf("ring word %h forwarded as %h", slot.word, out));
      if (slot.ticket > 0) ring_answer[slot.ticket] = out;
      return;
    end

    if (out[47:46] != OP_ACK && out[47:46] != OP_NAK) fail($sformatf("answer to %h has op %0d", slot.word, out[47:46]));
    if (out[45:32] !== slot.word[45:32]) fail($sformatf("answer to %h changed node or address: %h", slot.word, out));
    if (op == OP_WRITE && out[31:0] !== data) fail($sformatf("write answer to %h carries %h", slot.word, out));
    if (op == OP_READ && out[47:46] == OP_NAK && out[31:0] !== data)
      fail($sformatf("read refusal to %h carries %h", slot.word, out));

    rule = ring_rule(op, address, data, slot);
    if (trace) $display("ring %0.1f ns: %h -> %h (rule %0d, cycle %0d after reset)", slot.sampled, slot.word, out, rule,
                        slot.since_release);
    if (rule == 1 && out[47:46] != OP_ACK) fail($sformatf("ring word %h not acknowledged", slot.word));
    if (rule == 2 && out[47:46] == OP_ACK) fail($sformatf("ring word %h acknowledged but must be refused", slot.word));
    if (out[47:46] == OP_NAK) begin
      nak_count++;
      if (address == REG_COEF_DATA) coef_nak_count++;
    end

    if (out[47:46] == OP_ACK) begin
      if (op == OP_READ) begin
        bit exact;
        logic [31:0] want = read_value(address, exact);
        if (exact && out[31:0] !== want)
          fail($sformatf("read of register %h gives %h, expected %h", address, out[31:0], want));
        if (address == REG_STATUS && out[31:6] != 0) fail($sformatf("STATUS reads %h", out[31:0]));
        if (address == REG_FRAME_ERR && out[31:8] != 0) fail($sformatf("FRAME_ERR reads %h", out[31:0]));
      end else begin
        ring_write_taken(address, data, slot.sampled);
      end
    end
    if (slot.ticket > 0) ring_answer[slot.ticket] = out;
  endtask

  task automatic ring_write_taken(logic [7:0] address, logic [31:0] data, realtime t);
    case (address)
      REG_PULSES:    reg_file.pulses = int'(data[6:0]);
      REG_TABLE:     reg_file.table_select = int'(data[0]);
      REG_COEF_ADDR: begin
        reg_coef_addr = int'(data[6:0]);
        lost_count = 0;
      end
      REG_COEF_DATA: coef_taken(data[23:0], t);
      REG_APPLY:     apply_taken(t);
      default: begin
        if (address >= REG_NOISE && address < REG_NOISE + BEAMS) reg_file.noise[address - REG_NOISE] = data;
        if (address >= REG_RATIO && address < REG_RATIO + THRESHOLDS) reg_file.ratio[address - REG_RATIO] = data[15:0];
      end
    endcase
  endtask

  task automatic coef_taken(logic [23:0] word, realtime t);
    int standby = 1 - set_of(latest_set()).table_select;

    // no gate that uses the standby table may still be in the whitening array
    foreach (expect_q[i]) begin
      expectation e = expect_q[i];
      foreach (e.alt_table[a]) begin
        if (e.alt_table[a] == standby && e.latch_time < t &&
            (e.last_cycle < 0 || e.last_time + (8.0 * e.alt_pulses[a] + 3.0) * period_ns > t))
          fail($sformatf("COEF_DATA acknowledged while window %0d still uses table %0d", e.segment_id, standby));
      end
    end

    coef[standby][reg_coef_addr] = word;
    coef_known[standby][reg_coef_addr] = 1'b1;
    coef_time[standby][reg_coef_addr] = t;
    if (reg_coef_addr == 0) lost_count = 1;
    else if (lost_count == reg_coef_addr) lost_count++;
    else lost_count = 0;
    if (lost_count == 128) begin
      load_lost = 0;
      lost_count = 0;
    end
    reg_coef_addr = (reg_coef_addr + 1) % 128;
  endtask

  // The node took a write whose answer a ring reset then cut off
  task automatic answer_lost(logic [7:0] address, ring_slot_t slot);
    bit settling = slot.since_release >= 4 && slot.since_release <= 6;
    bit just_applied = slot.sampled > apply_time_last && slot.sampled - apply_time_last < 2.5 * ring_period_ns;
    if (address == REG_COEF_DATA) begin
      int standby = 1 - set_of(latest_set()).table_select;
      for (int a = 0; a < 128; a++) coef_known[standby][a] = 1'b0;
    end
    if (address == REG_APPLY && !settling && !just_applied && !core_refusal_certain(slot.sampled)) begin
      wmp_set s = reg_before_reset.copy();
      if (set_pending >= 0 && pending_group < 0) set_confirmed = set_pending;
      s.id = sets.size();
      sets.push_back(s);
      set_pending = s.id;
      pending_from = slot.sampled;
      pending_until = 1.0e18;
      pending_group = ++group_count;
      pending_group_from = ring_reset_time + 8.0 * period_ns;
      $display("note: APPLY at %0.1f ns lost its answer to a ring reset, either set may follow", slot.sampled);
    end
  endtask

  task automatic apply_taken(realtime t);
    wmp_set s = reg_file.copy();
    if (set_pending >= 0) begin
      if (pending_group >= 0) begin
        if (group_choice.exists(pending_group)) set_confirmed = group_choice[pending_group];
        else set_confirmed = set_pending;
        pending_group = -1;
      end else begin
        set_confirmed = set_pending;
      end
    end
    s.id = sets.size();
    sets.push_back(s);
    set_pending = s.id;
    pending_from = t;
    pending_until = t + 3.0 * ring_period_ns + 16.0 * period_ns;
    apply_time_last = t;
    transfer_set = reg_file.copy();
    applied_table_node = s.table_select;
    applied_table_known = 1'b1;
    if (trace) $display("set %0d from an APPLY at %0.1f ns: M %0d, table %0d", s.id, t, s.pulses, s.table_select);
  endtask

  // ============================================================================
  // Ring host transfers
  // ============================================================================

  // Timed procedures live in a class, so each one is compiled once and called
  class bench;

  task automatic ring_issue(logic [47:0] word, output int ticket);
    ring_tx_t entry;
    ticket = ticket_next++;
    entry.word = word;
    entry.ticket = ticket;
    ring_tx_q.push_back(entry);
  endtask

  task automatic ring_await(int ticket, output logic [47:0] answer, output bit dropped);
    int edges = 0;
    while (!ring_answer.exists(ticket)) begin
      @(posedge clk_ring);
      #(2.0 * skew_ns);
      if (++edges > 2000) begin
        fail($sformatf("ring word %0d never answered", ticket));
        answer = '0;
        dropped = 1'b1;
        return;
      end
    end
    answer = ring_answer[ticket];
    dropped = ring_dropped.exists(ticket);
    ring_answer.delete(ticket);
    ring_dropped.delete(ticket);
  endtask

  task automatic ring_transfer(logic [1:0] op, logic [7:0] address, logic [31:0] data,
                               output bit acked, output logic [31:0] reply);
    int ticket;
    logic [47:0] answer;
    bit dropped;
    ring_issue(ring_word(op, NODE_ID, address, data), ticket);
    ring_await(ticket, answer, dropped);
    acked = !dropped && answer[47:46] == OP_ACK;
    reply = answer[31:0];
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data, output bit acked);
    logic [31:0] reply;
    ring_transfer(OP_WRITE, address, data, acked, reply);
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] value);
    bit acked;
    ring_transfer(OP_READ, address, 32'hDEAD_0000 | 32'(address), acked, value);
    if (!acked) fail($sformatf("read of register %h refused", address));
  endtask

  task automatic write_must(logic [7:0] address, logic [31:0] data);
    bit acked;
    reg_write(address, data, acked);
    if (!acked) fail($sformatf("write of %h to register %h refused", data, address));
  endtask

  task automatic write_set(wmp_set s);
    write_must(REG_PULSES, s.pulses);
    write_must(REG_TABLE, s.table_select);
    for (int b = 0; b < BEAMS; b++) write_must(REG_NOISE + b, 32'(s.noise[b]));
    for (int k = 0; k < THRESHOLDS; k++) write_must(REG_RATIO + k, s.ratio[k]);
  endtask

  task automatic apply(output bit acked);
    for (int tries = 0; tries < 400; tries++) begin
      reg_write(REG_APPLY, 32'h1, acked);
      if (acked) return;
      repeat (2) @(posedge clk_ring);
    end
    begin
      logic [31:0] status;
      reg_read(REG_STATUS, status);
      fail($sformatf("APPLY never acknowledged (STATUS %h)", status));
    end
  endtask

  task automatic apply_must();
    bit acked;
    apply(acked);
  endtask

  // Poll STATUS until the handshake has ended
  task automatic wait_transfer_done();
    logic [31:0] status;
    for (int polls = 0; polls < 300; polls++) begin
      reg_read(REG_STATUS, status);
      if (status[ST_LOADED] && !status[ST_BUSY]) begin
        if (set_pending >= 0 && pending_group < 0) pending_until = $realtime - ring_period_ns;
        return;
      end
    end
    fail($sformatf("configuration transfer never ended, STATUS %h", status));
  endtask

  task automatic check_status_quiet(string where);
    logic [31:0] status;
    wait_transfer_done();
    for (int polls = 0; polls < 400; polls++) begin
      reg_read(REG_STATUS, status);
      if (status[ST_STANDBY_WRITABLE]) break;
      repeat (4) @(posedge clk_ring);
    end
    if (!status[ST_STANDBY_WRITABLE]) fail($sformatf("%s: STANDBY_WRITABLE never rose, STATUS %h", where, status));
    if (status[ST_FIFO_FULL]) fail($sformatf("%s: FIFO_FULL with no load running", where));
    if (load_lost != 2 && status[ST_LOAD_LOST] != load_lost[0])
      fail($sformatf("%s: LOAD_LOST reads %0d, expected %0d", where, status[ST_LOAD_LOST], load_lost));
    if (applied_table_known && status[ST_APPLIED_TABLE] != applied_table_node[0])
      fail($sformatf("%s: APPLIED_TABLE reads %0d, expected %0d", where, status[ST_APPLIED_TABLE], applied_table_node));
  endtask

  // Standby table load, one word in flight, every refusal repeated
  task automatic load_table(logic [23:0] words [128]);
    bit acked;
    write_must(REG_COEF_ADDR, 0);
    for (int a = 0; a < 128; a++) begin
      int tries = 0;
      do begin
        reg_write(REG_COEF_DATA, 32'(words[a]), acked);
        if (++tries > 3000) begin
          fail($sformatf("coefficient word %0d refused %0d times", a, tries));
          return;
        end
      end while (!acked);
    end
    check_table(words);
  endtask

  // Standby table load at one word per ring cycle, restarted after a refusal
  task automatic load_table_streaming(logic [23:0] words [128]);
    int standby;
    bit done [128];
    int rounds = 0;
    foreach (done[a]) done[a] = 1'b0;

    forever begin
      int start = -1;
      int tickets [$];
      bit refused = 1'b0;
      standby = 1 - set_of(latest_set()).table_select;
      for (int a = 0; a < 128; a++) if (start < 0 && !done[a]) start = a;
      if (start < 0) break;
      if (++rounds > 400) begin
        fail("streaming coefficient load never completed");
        return;
      end

      write_must(REG_COEF_ADDR, start);
      for (int a = start; a < 128 && !refused; a++) begin
        int ticket;
        ring_issue(ring_word(OP_WRITE, NODE_ID, REG_COEF_DATA, 32'(words[a])), ticket);
        tickets.push_back(ticket);
        @(posedge clk_ring);
        #(2.0 * skew_ns);
        foreach (tickets[i])
          if (ring_answer.exists(tickets[i]) && ring_answer[tickets[i]][47:46] != OP_ACK) refused = 1'b1;
      end
      foreach (tickets[i]) begin
        logic [47:0] answer;
        bit dropped;
        ring_await(tickets[i], answer, dropped);
      end
      for (int a = 0; a < 128; a++)
        done[a] = coef_known[standby][a] && coef[standby][a] == words[a] && coef_time[standby][a] > 0;
      if (refused) repeat (2) @(posedge clk_ring);
    end
  endtask

  task automatic check_table(logic [23:0] words [128]);
    int standby = 1 - set_of(latest_set()).table_select;
    for (int a = 0; a < 128; a++)
      if (!coef_known[standby][a] || coef[standby][a] !== words[a]) begin
        fail($sformatf("table %0d word %0d not landed as loaded", standby, a));
        return;
      end
  endtask

  // ============================================================================
  // Resets
  // ============================================================================

  // Keep reset edges half a nanosecond away from every clock edge
  task automatic clear_of_edges();
    real core_phase, ring_phase;
    for (int i = 0; i < 20; i++) begin
      core_phase = $realtime - $floor($realtime / (period_ns / 2.0)) * (period_ns / 2.0);
      ring_phase = $realtime - ring_offset_ns;
      ring_phase = ring_phase - $floor(ring_phase / (ring_period_ns / 2.0)) * (ring_period_ns / 2.0);
      if (core_phase > 0.5 && core_phase < period_ns / 2.0 - 0.5 &&
          ring_phase > 0.5 && ring_phase < ring_period_ns / 2.0 - 0.5) return;
      #(0.6);
    end
  endtask

  task automatic core_reset_assert();
    clear_of_edges();
    rst_core_n = 1'b0;
    core_reset_from = $realtime;
    core_reset_to = -1;
    core_reset_between = 1'b1;
    ring_in_core_reset = (rst_ring_n === 1'b0);
    load_lost_at_fall = load_lost;

    // the core forgets its windows and the FIFO
    expect_q = {};
    window_now = null;
    record_count = 0;
    frame_expected = 0;
    frame_unsure = 0;
    source_q = {};
    source_now = null;
    source_valid = 1'b0;
    load_lost = (rst_ring_n === 1'b1) ? 1 : 2;
    lost_count = 0;
    begin
      int standby = 1 - set_of(latest_set()).table_select;
      for (int a = 0; a < 128; a++) coef_known[standby][a] = 1'b0;
    end
  endtask

  task automatic core_reset_release();
    wmp_set s = transfer_set.copy();
    clear_of_edges();
    rst_core_n = 1'b1;
    core_reset_to = $realtime;
    core_release_cycle = core_cycle;
    reload_watch = 1'b1;

    // the reload carries the last applied set with the table the core last confirmed
    if (!ring_in_core_reset) s.table_select = set_of(set_confirmed).table_select;
    transfer_set.table_select = s.table_select;
    if (set_pending >= 0 && pending_group < 0 && !ring_in_core_reset)
      $display("note: core reset met a transfer at %0.3f ns", $realtime);
    s.id = sets.size();
    sets.push_back(s);
    set_confirmed = s.id;
    set_pending = -1;
    pending_group = -1;
    applied_table_node = s.table_select;
    applied_table_known = 1'b1;
  endtask

  task automatic ring_reset_assert();
    clear_of_edges();
    rst_ring_n = 1'b0;
    ring_reset_time = $realtime;
    if (rst_core_n === 1'b0) ring_in_core_reset = 1'b1;
  endtask

  task automatic ring_reset_release();
    clear_of_edges();
    rst_ring_n = 1'b1;
  endtask

  task automatic core_reset(real length_ns);
    core_reset_assert();
    #(length_ns);
    core_reset_release();
  endtask

  task automatic ring_reset(real length_ns);
    ring_reset_assert();
    #(length_ns);
    ring_reset_release();
  endtask

  // Minimum ring reset released just after a ring edge, so the first queued
  // word is presented in the first cycle after the reset ends
  task automatic ring_reset_with_words(logic [47:0] words [$], ref int tickets [$]);
    ring_reset_assert();
    #(3.0 * ring_period_ns);
    @(posedge clk_ring);
    foreach (words[i]) begin
      int ticket;
      ring_issue(words[i], ticket);
      tickets.push_back(ticket);
    end
    #(skew_ns + 2.0 + real'(urand(30000)) / 1000.0);
    ring_reset_release();
  endtask

  task automatic both_resets(real length_ns);
    clear_of_edges();
    ring_reset_assert();
    core_reset_assert();
    #(length_ns);
    ring_reset_release();
    core_reset_release();
  endtask

  // Wait for a record that shows which set a ring reset left in the core
  task automatic resolve_group();
    int waited = 0;
    if (pending_group < 0) return;
    while (!group_choice.exists(pending_group)) begin
      @(posedge clk_core);
      if (++waited > 40000) begin
        fail("no record showed which set a ring reset left in the core");
        return;
      end
    end
    set_confirmed = group_choice[pending_group];
    set_pending = -1;
    pending_group = -1;
  endtask

  // ============================================================================
  // Stimulus
  // ============================================================================

  function automatic logic [23:0] random_word();
    logic [11:0] low, high;
    low = (urand(10) == 0) ? (urand(2) ? 12'h7FF : 12'h800) : 12'(srand(-700, 700));
    high = (urand(10) == 0) ? (urand(2) ? 12'h7FF : 12'h800) : 12'(srand(-700, 700));
    return {high, low};
  endfunction

  function automatic void random_table(ref logic [23:0] words [128]);
    for (int a = 0; a < 128; a++) words[a] = random_word();
  endfunction

  // A set whose thresholds are N (k + 1), so bin b needs a power near N (b + 0.5)
  function automatic wmp_set sweep_set(int pulses, int table_select, longint unsigned noise_base);
    wmp_set s = new();
    s.pulses = pulses;
    s.table_select = table_select;
    for (int b = 0; b < BEAMS; b++) s.noise[b] = noise_base + noise_base * longint'(b) / 4;
    for (int k = 0; k < THRESHOLDS; k++) s.ratio[k] = 256 * (k + 1);
    return s;
  endfunction

  function automatic segment make_window(int pulses, int beam, int gate, int bin, wmp_set s);
    segment seg = new();
    real target, power, scale;
    longint unsigned noise = s.noise[beam % BEAMS];
    int amplitude;
    int samples [];
    seg.id = ++segment_count;
    if (noise == 0) noise = 1000000;
    target = real'(noise) * (real'(bin) + 0.5);
    amplitude = int'($sqrt(3.0 * target / (16.0 * pulses)));
    if (amplitude < 2) amplitude = 2;
    if (amplitude > 32767) amplitude = 32767;
    samples = new[16 * pulses];
    foreach (samples[i]) samples[i] = srand(-amplitude, amplitude);

    // scale towards the wanted bin
    for (int pass = 0; pass < 4; pass++) begin
      power = 0.0;
      foreach (samples[i]) power += real'(samples[i]) * real'(samples[i]);
      if (power < 1.0) break;
      scale = $sqrt(target / power);
      foreach (samples[i]) begin
        int v = int'(real'(samples[i]) * scale);
        samples[i] = (v > 32767) ? 32767 : (v < -32768) ? -32768 : v;
      end
    end

    for (int i = 0; i < 4 * pulses; i++) begin
      seg.data.push_back({16'(samples[4*i+3]), 16'(samples[4*i+2]), 16'(samples[4*i+1]), 16'(samples[4*i])});
      seg.user.push_back((i == 0) ? {12'(gate), 1'b0, 3'(beam)} : 16'(urand(65536)));
      seg.last.push_back(i == 4 * pulses - 1);
    end
    return seg;
  endfunction

  function automatic segment random_window(int pulses, int gate, wmp_set s);
    return make_window(pulses, srand(0, 5), gate, srand(0, 15), s);
  endfunction

  task automatic send(segment seg);
    source_q.push_back(seg);
  endtask

  task automatic send_random(int count, int pulses, int gap_percent);
    wmp_set s = set_of(latest_set());
    for (int i = 0; i < count; i++) begin
      segment seg = random_window(pulses, urand(4096), s);
      seg.gap_percent = gap_percent;
      send(seg);
    end
  endtask

  // Windows spread over the bins, sixteen of them use every word of the active table
  task automatic send_bin_sweep(int pulses, int count = 16);
    wmp_set s = set_of(latest_set());
    int first = srand(0, 15);
    for (int b = 0; b < count; b++) send(make_window(pulses, b % BEAMS, 100 + b, (first + b * 16 / count) % 16, s));
  endtask

  task automatic wait_source_idle();
    int waited = 0;
    while (source_busy()) begin
      @(posedge clk_core);
      if (++waited > 200000) begin
        fail("sample stream stuck");
        return;
      end
    end
  endtask

  // Wait until every owed record has arrived
  task automatic wait_records();
    int waited = 0;
    wait_source_idle();
    forever begin
      bit only_unsure = 1'b1;
      longint newest = 0;
      foreach (expect_q[i]) begin
        if (!has_none(expect_q[i])) only_unsure = 1'b0;
        if (expect_q[i].last_cycle > newest) newest = expect_q[i].last_cycle;
      end
      if (expect_q.size() == 0) break;
      if (only_unsure && core_cycle > newest + 700 && sink_low_cycle < newest) begin
        frame_expected += expect_q.size();
        expect_q = {};
        break;
      end
      @(posedge clk_core);
      if (++waited > 100000) begin
        fail($sformatf("%0d records never arrived", expect_q.size()));
        expect_q = {};
        break;
      end
    end
    repeat (4) @(posedge clk_core);
  endtask

  task automatic check_frame_errors();
    logic [31:0] value;
    repeat (5) @(posedge clk_ring);
    reg_read(REG_FRAME_ERR, value);
    if (value[7:0] != 8'(frame_expected))
      fail($sformatf("FRAME_ERR reads %0d, expected %0d", value[7:0], frame_expected % 256));
  endtask

  // ============================================================================
  // Bring-up
  // ============================================================================

  logic [23:0] table_a [128];
  logic [23:0] table_b [128];
  logic [23:0] table_c [128];

  // Both resets from power-up, then the automatic load of the reset values
  // The resets fall after time zero, because a simulator starts an
  // asynchronous clear only on an edge of its input.
  task automatic power_up();
    #1;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    core_reset_from = 0;
    core_reset_to = -1;
    ring_in_core_reset = 1'b1;
    repeat (8) @(posedge clk_ring);
    clear_of_edges();
    rst_ring_n = 1'b1;
    rst_core_n = 1'b1;
    core_reset_to = $realtime;
    core_release_cycle = core_cycle;
    reload_watch = 1'b1;
    set_confirmed = 0;
    applied_table_node = 0;
    load_lost = 1;
    lost_count = 0;
  endtask

  // Both tables loaded, table 0 active, and a set applied
  task automatic bring_up(wmp_set s);
    wmp_set first = s.copy();
    power_up();
    repeat (4) @(posedge clk_ring);
    wait_transfer_done();

    random_table(table_a);
    random_table(table_b);
    random_table(table_c);
    first.table_select = 1;
    write_set(first);
    load_table_streaming(table_b);

    // a refusal during the streaming load restarts the LOAD_LOST count, so the
    // table is loaded again word by word before the swap
    if (load_lost == 1) load_table(table_b);
    apply_must();
    wait_transfer_done();
    load_table_streaming(table_a);
    write_set(s);
    apply_must();
    check_status_quiet("bring-up");
    load_lost = 0;
  endtask

  // ============================================================================
  // Case files
  // ============================================================================

  function automatic bit file_ok(string path);
    int fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("case file %s missing", path));
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  // Every line must hold exactly the given number of hex digits
  function automatic int count_lines(string path, int digits);
    int fd = $fopen(path, "r");
    string line;
    int count = 0;
    int number = 0;
    while ($fgets(line, fd) > 0) begin
      string text = "";
      number++;
      for (int i = 0; i < line.len(); i++)
        if (line[i] != " " && line[i] != "\n" && line[i] != "\r" && line[i] != "\t") text = {text, line.substr(i, i)};
      if (text.len() == 0) continue;
      if (text.len() != digits) begin
        fail($sformatf("%s line %0d is not a %0d-digit hex value", path, number, digits));
        break;
      end
      for (int i = 0; i < text.len(); i++)
        if (!(text[i] inside {["0":"9"], ["a":"f"], ["A":"F"]})) begin
          fail($sformatf("%s line %0d is not hex", path, number));
          break;
        end
      count++;
    end
    $fclose(fd);
    return count;
  endfunction

  function automatic void read_info(string path);
    int fd = $fopen(path, "r");
    string line, key;
    int value;
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, "%s %d", key, value) == 2) begin
        if (key == "errors") case_errors_info = value;
        if (key == "records") case_records_info = value;
      end
    end
    $fclose(fd);
    if (case_errors_info < 0 || case_records_info < 0) fail($sformatf("%s gives no records or errors line", path));
  endfunction

  task automatic load_case(string name, output bit ok);
    string folder = {"tests/cases/", name, "/"};
    int lines;
    if (!file_ok({folder, "settings.memh"}) || !file_ok({folder, "beats.memh"}) ||
        !file_ok({folder, "records.memh"}) || !file_ok({folder, "info.txt"})) begin
      $display("BENCH FAIL case %s incomplete", name);
      ok = 1'b0;
      return;
    end

    lines = count_lines({folder, "settings.memh"}, 10);
    if (lines > CASE_SETTINGS) fail("settings.memh too long");
    $readmemh({folder, "settings.memh"}, case_settings);
    lines = count_lines({folder, "beats.memh"}, 21);
    if (lines > CASE_BEATS) fail("beats.memh too long");
    $readmemh({folder, "beats.memh"}, case_beats);
    lines = count_lines({folder, "records.memh"}, 21);
    if (lines > CASE_RECORDS) fail("records.memh too long");
    $readmemh({folder, "records.memh"}, case_records);
    read_info({folder, "info.txt"});

    case_setting_count = -1;
    for (int i = 0; i < CASE_SETTINGS && case_setting_count < 0; i++)
      if (case_settings[i] === 40'hFF_FFFF_FFFF) case_setting_count = i;
    case_beat_count = -1;
    for (int i = 0; i < CASE_BEATS && case_beat_count < 0; i++)
      if (case_beats[i] === {84{1'b1}}) case_beat_count = i;
    case_record_count = -1;
    for (int i = 0; i < CASE_RECORDS && case_record_count < 0; i++)
      if (case_records[i] === {84{1'b1}}) case_record_count = i;
    if (case_setting_count < 0 || case_beat_count < 0 || case_record_count < 0) begin
      $display("BENCH FAIL case %s: a file has no all-F terminator", name);
      ok = 1'b0;
      return;
    end
    ok = 1'b1;
    if (case_record_count % 5 != 0) fail("records.memh does not hold whole records");
    if (case_records_info * 5 != case_record_count) fail("info.txt and records.memh disagree on the record count");
    $display("case %s: %0d ring writes, %0d beats, %0d record beats", name, case_setting_count, case_beat_count,
             case_record_count);
  endtask

  // Ring writes of the case, each refusal repeated where the protocol allows
  task automatic case_settings_apply();
    for (int i = 0; i < case_setting_count; i++) begin
      logic [7:0] address = case_settings[i][39:32];
      logic [31:0] data = case_settings[i][31:0];
      bit acked;
      if (address == REG_APPLY) begin
        apply_must();
      end else if (address == REG_COEF_DATA) begin
        int tries = 0;
        do begin
          reg_write(address, data, acked);
          if (++tries > 3000) fail("case coefficient word never acknowledged");
        end while (!acked && tries <= 3000);
      end else if (address == REG_PULSES && (data < 8 || data > 64)) begin
        reg_write(address, data, acked);
      end else begin
        write_must(address, data);
      end
    end
    wait_transfer_done();
  endtask

  task automatic case_stream(int gap_percent);
    segment seg = null;
    for (int i = 0; i < case_beat_count; i++) begin
      if (seg == null) begin
        seg = new();
        seg.id = ++segment_count;
        seg.gap_percent = gap_percent;
        seg.from_case = 1'b1;
      end
      seg.data.push_back(case_beats[i][63:0]);
      seg.user.push_back(case_beats[i][79:64]);
      seg.last.push_back(case_beats[i][80]);
      if (case_beats[i][80]) begin
        send(seg);
        seg = null;
      end
    end
    if (seg != null) send(seg);
  endtask

  task automatic run_case(string name, int gap_percent, int ready_percent);
    bit ok;
    load_case(name, ok);
    if (!ok) begin
      $display("BENCH FAIL with %0d errors", errors);
      $finish;
      return;
    end
    power_up();
    repeat (4) @(posedge clk_ring);
    wait_transfer_done();
    case_settings_apply();

    case_mode = 1'b1;
    sink_percent = ready_percent;
    first_beat_cycle = -1;
    beats_accepted = 0;
    case_stream(gap_percent);
    wait_records();
    check_frame_errors();

    if (case_dut_index != case_record_count)
      fail($sformatf("%0d of %0d case record beats seen", case_dut_index, case_record_count));
    if (case_ref_index != case_record_count)
      fail($sformatf("reference model gives %0d of %0d case record beats", case_ref_index, case_record_count));
    if (case_frame_errors != case_errors_info)
      fail($sformatf("reference framer counts %0d errors, info.txt %0d", case_frame_errors, case_errors_info));
    case_mode = 1'b0;
  endtask

  // ============================================================================
  // Tests: case runs
  // ============================================================================

  task automatic test_workload();
    real interval;
    run_case("workload", 0, 100);
    interval = real'(last_beat_cycle - first_beat_cycle) / real'(beats_accepted - 1);
    $display("FIGURE pair_interval_cycles %0.3f", interval);
    $display("FIGURE lanes 8");
    $display("FIGURE latency_beyond_gate_cycles %0d", latency_beyond_max);
  endtask

  // Own framing errors after the case: beam 6 and 7, early and late tlast
  task automatic test_framing();
    wmp_set s;
    run_case("dr13_framing", 20, 90);
    s = set_of(latest_set());
    for (int round = 0; round < 2; round++) begin
      segment seg;
      seg = make_window(s.pulses, 6, 700, 3, s);
      seg.user[0][2:0] = 3'd6;
      send(seg);
      seg = make_window(s.pulses, 7, 701, 3, s);
      seg.user[0][2:0] = 3'd7;
      send(seg);
      send_random(1, s.pulses, 0);
      seg = random_window(s.pulses, 702, s);
      while (seg.data.size() > 4 * s.pulses - 3) begin
        void'(seg.data.pop_back());
        void'(seg.user.pop_back());
        void'(seg.last.pop_back());
      end
      seg.last[seg.data.size() - 1] = 1'b1;
      send(seg);
      seg = random_window(s.pulses, 703, s);
      seg.last[seg.data.size() - 1] = 1'b0;
      for (int i = 0; i < 5; i++) begin
        seg.data.push_back({urand(32'hFFFF_FFFF), urand(32'hFFFF_FFFF)});
        seg.user.push_back(16'(urand(65536)));
        seg.last.push_back(i == 4);
      end
      send(seg);
      seg = random_window(s.pulses, 704, s);
      seg.last[0] = 1'b1;
      while (seg.data.size() > 1) begin
        void'(seg.data.pop_back());
        void'(seg.user.pop_back());
        void'(seg.last.pop_back());
      end
      send(seg);
      send_random(2, s.pulses, 30);
    end
    wait_records();
    check_frame_errors();

    // a core reset keeps the count readable until the reload, which clears it
    begin
      logic [31:0] value;
      logic [7:0]  held = 8'(frame_expected);
      core_reset_assert();
      repeat (4) @(posedge clk_ring);
      reg_read(REG_FRAME_ERR, value);
      if (value[7:0] != held) fail($sformatf("FRAME_ERR reads %0d in a core reset, %0d before it", value[7:0], held));
      if ($realtime < core_reset_from + 8.0 * ring_period_ns) #(core_reset_from + 8.0 * ring_period_ns - $realtime);
      core_reset_release();
      wait_transfer_done();
      repeat (2) @(posedge clk_ring);
      check_frame_errors();
    end
  endtask

  // ============================================================================
  // Tests: record stalls
  // ============================================================================

  task automatic test_stalls();
    wmp_set s = sweep_set(8, 0, 64'd4_000_000);
    int stall_lengths [4] = '{64, 140, 330, 600};
    bring_up(s);

    // one cycle before each beat of a record in turn
    for (int beat = 0; beat < 5; beat++) begin
      sink_stall_beat = beat;
      send_random(3, 8, 0);
      wait_records();
    end
    sink_stall_beat = -1;

    // one gate, then several gates, with the stream running
    foreach (stall_lengths[i]) begin
      int length = stall_lengths[i];
      send_random(10, 8, 0);
      repeat (70 + 10 * i) @(posedge clk_core);
      sink_hold = 1'b1;
      repeat (length) @(posedge clk_core);
      sink_hold = 1'b0;
      wait_records();
    end

    // random stalls and gaps
    sink_percent = 40;
    send_random(20, 8, 30);
    wait_records();
    sink_percent = 100;

    // M = 16 with a three-gate stall
    s = sweep_set(16, 0, 64'd4_000_000);
    write_set(s);
    apply_must();
    wait_transfer_done();
    send_random(8, 16, 0);
    repeat (150) @(posedge clk_core);
    sink_hold = 1'b1;
    repeat (3 * 128) @(posedge clk_core);
    sink_hold = 1'b0;
    wait_records();
    sink_percent = 60;
    send_random(8, 16, 10);
    wait_records();
    sink_percent = 100;
    check_frame_errors();
  endtask

  // ============================================================================
  // Tests: APPLY and table swaps
  // ============================================================================

  task automatic test_apply();
    wmp_set s = sweep_set(8, 0, 64'd3_000_000);
    wmp_set next;
    int tickets [3];
    logic [47:0] answer;
    bit dropped, acked;
    bring_up(s);
    sink_percent = 100;

    // APPLY, a write and APPLY in consecutive ring cycles
    next = s.copy();
    next.noise[0] = 64'd9_000_000;
    next.noise[1] = 64'd500_000;
    write_must(REG_NOISE + 0, 32'(next.noise[0]));
    @(posedge clk_ring);
    ring_issue(ring_word(OP_WRITE, NODE_ID, REG_APPLY, 1), tickets[0]);
    ring_issue(ring_word(OP_WRITE, NODE_ID, REG_NOISE + 1, 32'(next.noise[1])), tickets[1]);
    ring_issue(ring_word(OP_WRITE, NODE_ID, REG_APPLY, 1), tickets[2]);
    for (int i = 0; i < 3; i++) begin
      ring_await(tickets[i], answer, dropped);
      if (i == 0 && answer[47:46] != OP_ACK) fail("first APPLY of the burst refused");
      if (i == 2 && answer[47:46] != OP_NAK) fail("second APPLY of the burst acknowledged");
    end
    wait_transfer_done();
    for (int b = 0; b < 2; b++) send(make_window(8, b, 10 + b, 7, set_of(latest_set())));
    wait_records();
    apply_must();
    wait_transfer_done();
    for (int b = 0; b < 2; b++) send(make_window(8, b, 20 + b, 7, set_of(latest_set())));
    wait_records();

    // two APPLYs in quick succession
    @(posedge clk_ring);
    ring_issue(ring_word(OP_WRITE, NODE_ID, REG_APPLY, 1), tickets[0]);
    ring_issue(ring_word(OP_WRITE, NODE_ID, REG_APPLY, 1), tickets[1]);
    ring_await(tickets[0], answer, dropped);
    ring_await(tickets[1], answer, dropped);
    if (answer[47:46] != OP_NAK) fail("APPLY right after APPLY acknowledged");
    wait_transfer_done();

    // swap followed at once by a load of the old table while it is still in use
    s = sweep_set(16, 1, 64'd3_000_000);
    write_set(s);
    send_random(6, 8, 0);
    wait_source_idle();
    @(posedge clk_ring);
    ring_issue(ring_word(OP_WRITE, NODE_ID, REG_APPLY, 1), tickets[0]);
    ring_await(tickets[0], answer, dropped);
    if (answer[47:46] != OP_ACK) apply_must();
    send_random(6, 16, 0);
    load_table_streaming(table_c);
    table_a = table_c;
    wait_records();
    s.table_select = 0;
    write_set(s);
    apply_must();
    wait_transfer_done();
    send_bin_sweep(16);
    wait_records();

    // a scan ends on M = 32 and table 0, the next starts on M = 64 and table 1
    s = sweep_set(32, 0, 64'd3_000_000);
    write_set(s);
    apply_must();
    wait_transfer_done();
    send_random(3, 32, 0);
    wait_records();
    random_table(table_b);
    load_table(table_b);
    s = sweep_set(64, 1, 64'd3_000_000);
    write_set(s);
    apply_must();
    wait_transfer_done();
    send_bin_sweep(64);
    wait_records();
    check_frame_errors();

    // APPLY changing M, timed to each cycle around a window start
    dr12_sweep();
    check_frame_errors();
  endtask

  task automatic dr12_sweep();
    wmp_set s = sweep_set(8, 1, 64'd2_000_000);
    write_set(s);
    apply_must();
    wait_transfer_done();
    for (int d = -5; d <= 15; d++) begin
      wmp_set old_set = set_of(latest_set());
      wmp_set new_set = old_set.copy();
      int old_pulses = old_set.pulses;
      int ahead;
      realtime apply_at;
      segment seg;
      longint unsigned noise_base = 64'd1_000_000 + 64'd500_000 * longint'(d + 6);

      new_set.pulses = (old_pulses == 8) ? 12 : 8;
      new_set.table_select = 1 - old_set.table_select;
      for (int b = 0; b < BEAMS; b++) new_set.noise[b] = noise_base + noise_base * longint'(b) / 4;
      write_must(REG_PULSES, new_set.pulses);
      write_must(REG_TABLE, new_set.table_select);
      for (int b = 0; b < BEAMS; b++) write_must(REG_NOISE + b, 32'(new_set.noise[b]));

      // the APPLY is sampled at a ring edge chosen ahead, and window B starts d cycles from it
      @(posedge clk_ring);
      ahead = 4 + int'((8.0 * old_pulses + 40.0) * period_ns / ring_period_ns);
      apply_at = $realtime + real'(ahead) * ring_period_ns;

      seg = make_window(old_pulses, 0, 300, 5, old_set);
      seg.not_before = apply_at + real'(d) * period_ns - (8.0 * old_pulses + 8.0) * period_ns;
      send(seg);
      for (int w = 0; w < 2; w++) begin
        seg = make_window(12, w + 1, 301 + w, 5, old_set);
        seg.m_by_hold = 1'b1;
        seg.m_quick = old_pulses;
        seg.m_held = new_set.pulses;
        if (w == 0) seg.not_before = apply_at + real'(d) * period_ns;
        send(seg);
      end
      send(make_window(new_set.pulses, 3, 303, 5, new_set));

      repeat (ahead - 1) @(posedge clk_ring);
      begin
        int ticket;
        logic [47:0] answer;
        bit dropped;
        ring_issue(ring_word(OP_WRITE, NODE_ID, REG_APPLY, 1), ticket);
        ring_await(ticket, answer, dropped);
        if (answer[47:46] != OP_ACK) fail($sformatf("timed APPLY (d = %0d) refused", d));
      end
      wait_records();
      wait_transfer_done();
    end
  endtask

  // ============================================================================
  // Tests: core reset
  // ============================================================================

  task automatic test_core_reset();
    wmp_set s = sweep_set(16, 1, 64'd5_000_000);
    logic [31:0] status;
    bit acked;
    s.ratio[3] = 1100;
    bring_up(s);
    sink_percent = 85;

    // alone in mid-traffic, at the minimum length first, with a window and ring
    // words waiting for the first cycle after it ends
    for (int i = 0; i < 4; i++) begin
      int tickets [2];
      logic [47:0] answer;
      bit dropped;
      real length = (i == 0) ? 6.0 * ring_period_ns : (6.0 + real'(urand(3000)) / 1000.0) * ring_period_ns;
      send_random(6, 16, 20);
      repeat (200 + urand(800)) @(posedge clk_core);
      @(posedge clk_ring);
      #(skew_ns + 1.0 + real'(urand(20000)) / 1000.0);
      core_reset_assert();
      send_random(1, 16, 0);
      repeat (6) @(posedge clk_ring);
      ring_issue(ring_word(OP_WRITE, NODE_ID, REG_COEF_DATA, 32'h0012_3456), tickets[0]);
      ring_issue(ring_word(OP_READ, NODE_ID, REG_STATUS, 0), tickets[1]);
      if ($realtime < core_reset_from + length) #(core_reset_from + length - $realtime);
      core_reset_release();
      ring_await(tickets[0], answer, dropped);
      ring_await(tickets[1], answer, dropped);
      if (answer[ST_LOADED] !== 1'b0 || answer[ST_LOAD_LOST] !== 1'b1)
        fail($sformatf("STATUS %h right after a core reset, LOADED low and LOAD_LOST expected", answer[31:0]));
      send_random(4, 16, 20);
      wait_records();
      check_frame_errors();
    end

    reload_after_unapplied_writes();
    reset_at_pass_start();

    // a core reset during a table load at one word per ring cycle
    write_must(REG_COEF_ADDR, 0);
    @(posedge clk_ring);
    for (int a = 0; a < 128; a++) begin
      int ticket;
      ring_issue(ring_word(OP_WRITE, NODE_ID, REG_COEF_DATA, 32'(table_c[a])), ticket);
    end
    repeat (40) @(posedge clk_ring);
    #(real'(urand(40000)) / 1000.0);
    core_reset(6.0 * ring_period_ns);
    while (ring_tx_q.size() > 0) @(posedge clk_ring);
    repeat (4) @(posedge clk_ring);
    wait_transfer_done();
    table_a = table_c;
    reg_read(REG_STATUS, status);
    if (!status[ST_LOAD_LOST]) fail("LOAD_LOST clear after a core reset during a table load");
    s.table_select = 0;
    write_set(s);
    reg_write(REG_APPLY, 1, acked);
    if (acked) fail("table swap acknowledged with LOAD_LOST set");

    // half a table, then a restart from word 64: still refused
    write_must(REG_COEF_ADDR, 0);
    for (int a = 0; a < 64; a++) write_until_acked(REG_COEF_DATA, table_a[a]);
    reg_write(REG_APPLY, 1, acked);
    write_must(REG_COEF_ADDR, 64);
    for (int a = 64; a < 128; a++) write_until_acked(REG_COEF_DATA, table_a[a]);
    reg_write(REG_APPLY, 1, acked);
    if (acked) fail("table swap acknowledged before words 0 to 127 were reloaded in one pass");

    // an APPLY that keeps the table is allowed
    write_must(REG_TABLE, 1);
    s.table_select = 1;
    s.noise[2] = 64'd7_000_000;
    write_must(REG_NOISE + 2, 32'(s.noise[2]));
    apply_must();
    wait_transfer_done();
    send_bin_sweep(16);
    wait_records();

    // the full reload clears LOAD_LOST and the swap goes through
    load_table(table_a);
    check_status_quiet("after reload");
    write_must(REG_TABLE, 0);
    apply_must();
    wait_transfer_done();
    send_bin_sweep(16);
    wait_records();

    // a core reset after a swap must not block loading for good
    write_must(REG_TABLE, 1);
    send_random(6, 16, 0);
    repeat (120) @(posedge clk_core);
    apply_must();
    wait_transfer_done();
    repeat (3) @(posedge clk_ring);
    core_reset(6.0 * ring_period_ns);
    random_table(table_a);
    repeat (4) @(posedge clk_ring);
    load_table(table_a);
    check_status_quiet("after a swap and a core reset");
    write_must(REG_TABLE, 0);
    apply_must();
    wait_transfer_done();
    send_bin_sweep(16);
    wait_records();

    swap_at_core_reset_fall();

    // both resets in each cycle of a FIFO transfer
    for (int d = 0; d < 4; d++) fifo_transfer_reset(d, 1'b1);
    sink_percent = 100;
    check_frame_errors();
  endtask

  // A table swap acknowledged at the first or the second ring edge after
  // rst_core_n falls alone reaches a core that is already in reset, so the
  // reload must carry the confirmed table with the other fields of that APPLY.
  // Two trials start from each table, at two phases of the fall.
  task automatic swap_at_core_reset_fall();
    int carried = 0;
    for (int i = 0; i < 4; i++) begin
      wmp_set s = set_of(latest_set()).copy();
      int confirmed = s.table_select;
      int apply_edge = 1 + i % 2;
      int tickets [$];
      logic [47:0] answer;
      bit dropped;
      logic [23:0] words [128];

      // a whole standby table clears LOAD_LOST, so the swap may be acknowledged
      wait_transfer_done();
      random_table(words);
      load_table(words);
      check_status_quiet("before a swap at the fall of rst_core_n");
      if (load_lost != 0) fail("LOAD_LOST still set after a whole standby table");
      s.table_select = 1 - confirmed;
      s.noise[i % BEAMS] = s.noise[i % BEAMS] + 64'd1_500_000;
      write_set(s);

      // APPLY sampled at edge apply_edge after the fall, a read of ID before it
      @(posedge clk_ring);
      for (int k = 0; k < apply_edge; k++) begin
        int ticket;
        if (k == apply_edge - 1) ring_issue(ring_word(OP_WRITE, NODE_ID, REG_APPLY, 1), ticket);
        else ring_issue(ring_word(OP_READ, NODE_ID, REG_ID, 0), ticket);
        tickets.push_back(ticket);
      end
      #(2.0 * skew_ns + 4.0 + 20.0 * real'(i / 2) + real'(urand(8000)) / 1000.0);
      core_reset_assert();
      foreach (tickets[k]) ring_await(tickets[k], answer, dropped);
      if (!dropped && answer[47:46] == OP_ACK) carried++;
      $display("note: swap to table %0d at ring edge %0d after the fall of rst_core_n %s", 1 - confirmed, apply_edge,
               (!dropped && answer[47:46] == OP_ACK) ? "acknowledged" : "refused");
      if ($realtime < core_reset_from + 6.0 * ring_period_ns) #(core_reset_from + 6.0 * ring_period_ns - $realtime);
      core_reset_release();
      repeat (4) @(posedge clk_ring);
      check_status_quiet($sformatf("after a swap to table %0d at ring edge %0d after the fall", 1 - confirmed,
                                   apply_edge));
      send_bin_sweep(s.pulses);
      wait_records();

      // the second pair of trials starts from the other table
      if (i == 1) begin
        random_table(words);
        load_table(words);
        s = set_of(latest_set()).copy();
        s.table_select = 1 - s.table_select;
        write_set(s);
        apply_must();
        wait_transfer_done();
        send_bin_sweep(s.pulses);
        wait_records();
      end
    end
    if (carried == 0) fail("no swap was acknowledged after the fall of rst_core_n, so none was seen cancelled");
  endtask

  // Set registers written but not applied must stay out of the reload
  task automatic reload_after_unapplied_writes();
    wmp_set s = set_of(latest_set()).copy();
    wmp_set unapplied = s.copy();
    unapplied.pulses = (s.pulses == 8) ? 32 : 8;
    for (int b = 0; b < BEAMS; b++) unapplied.noise[b] = 3 * s.noise[b] + 64'd777;
    for (int k = 0; k < THRESHOLDS; k++) unapplied.ratio[k] = s.ratio[k] / 2 + 1;
    write_set(unapplied);
    send_random(3, s.pulses, 0);
    repeat (150) @(posedge clk_core);
    core_reset((6.0 + real'(urand(2000)) / 1000.0) * ring_period_ns);
    repeat (4) @(posedge clk_ring);
    wait_transfer_done();
    send_bin_sweep(s.pulses);
    wait_records();
    write_set(s);
  endtask

  // A core reset in each of the first ten cycles after a window's last beat,
  // then a dropped window of eight beats ahead of a good one. The dropped
  // window's pulse-0 fetch must not carry over into the next window.
  task automatic reset_at_pass_start();
    wmp_set s = set_of(latest_set());
    for (int d = 0; d < 10; d++) begin
      segment seg = random_window(s.pulses, 400 + d, s);
      wait_records();
      send(seg);
      wait_source_idle();
      repeat (d) @(posedge clk_core);
      #(skew_ns);
      core_reset_assert();

      seg = random_window(s.pulses, 420 + d, s);
      while (seg.data.size() > 8) begin
        void'(seg.data.pop_back());
        void'(seg.user.pop_back());
        void'(seg.last.pop_back());
      end
      seg.last[7] = 1'b1;
      send(seg);
      send_random(2, s.pulses, 0);
      #(6.0 * ring_period_ns);
      core_reset_release();
      wait_records();
      s = set_of(latest_set());
    end
    check_frame_errors();
  endtask

  task automatic write_until_acked(logic [7:0] address, logic [31:0] data);
    bit acked;
    int tries = 0;
    do begin
      reg_write(address, data, acked);
      if (++tries > 3000) begin
        fail($sformatf("write to %h refused %0d times", address, tries));
        return;
      end
    end while (!acked);
  endtask

  // A reset in ring cycle d after a coefficient word was acknowledged
  task automatic fifo_transfer_reset(int d, bit both);
    wmp_set s = set_of(latest_set()).copy();
    int ticket;
    logic [47:0] answer;
    bit dropped;

    write_must(REG_COEF_ADDR, 0);
    @(posedge clk_ring);
    ring_issue(ring_word(OP_WRITE, NODE_ID, REG_COEF_DATA, 32'(table_b[0])), ticket);
    repeat (1 + d) @(posedge clk_ring);
    #(real'(5 + urand(40)));
    if (both) both_resets(6.0 * ring_period_ns);
    else ring_reset(3.0 * ring_period_ns);
    ring_await(ticket, answer, dropped);
    repeat (6) @(posedge clk_ring);

    // set the block up again: both tables reloaded, then a swap and a sweep
    s = sweep_set(8, 0, 64'd2_500_000);
    if (!both) s.table_select = set_of(latest_set()).table_select;
    random_table(table_b);
    if (both) begin
      wait_transfer_done();
      s.table_select = 1;
      write_set(s);
      load_table(table_b);
      apply_must();
      wait_transfer_done();
      random_table(table_a);
      load_table(table_a);
      s.table_select = 0;
      write_set(s);
    end else begin
      write_set(s);
      load_table(table_b);
      s.table_select = 1 - s.table_select;
      write_set(s);
    end
    apply_must();
    wait_transfer_done();
    send_bin_sweep(8);
    wait_records();
  endtask

  // ============================================================================
  // Tests: ring reset
  // ============================================================================

  task automatic test_ring_reset();
    wmp_set s = sweep_set(8, 0, 64'd3_000_000);
    bring_up(s);
    sink_percent = 90;

    // alone in mid-traffic: the core goes on with its set, the first three
    // words after the reset are dropped and the node then settles
    for (int i = 0; i < 3; i++) begin
      logic [47:0] words [$];
      int tickets [$];
      logic [47:0] answer;
      bit dropped;
      words = '{ring_word(OP_READ, NODE_ID, REG_ID, 0), ring_word(OP_READ, NODE_ID, REG_ID, 0),
                ring_word(OP_READ, NODE_ID, REG_ID, 0),
                ring_word(OP_WRITE, NODE_ID, REG_APPLY, 1), ring_word(OP_WRITE, NODE_ID, REG_COEF_DATA, 0),
                ring_word(OP_READ, NODE_ID, REG_STATUS, 0), ring_word(OP_READ, NODE_ID, REG_PULSES, 0)};
      send_random(12, 8, 10);
      repeat (100 + urand(300)) @(posedge clk_core);
      ring_reset_with_words(words, tickets);
      foreach (tickets[k]) begin
        ring_await(tickets[k], answer, dropped);
        if (k < 3 && !dropped) fail($sformatf("word %0d after a ring reset was answered", k));
        if (k >= 3 && dropped) fail($sformatf("word %0d after a ring reset was dropped", k));
        if (k == 5 && !answer[ST_BUSY]) fail("BUSY low while the node settles");
      end
      wait_records();
      write_set(s);
    end
    check_status_quiet("after ring resets");

    // a ring reset in each ring cycle of a transfer
    for (int d = 0; d < 10; d++) begin
      wmp_set next = s.copy();
      int ticket;
      logic [47:0] answer;
      bit dropped;
      for (int b = 0; b < BEAMS; b++) next.noise[b] = 64'd1_500_000 + 64'd350_000 * longint'(d + b);
      next.ratio[2] = 256 * 3 + 40 * d;
      write_set(next);
      send_random(20, 8, 0);
      repeat (30) @(posedge clk_core);
      @(posedge clk_ring);
      ring_issue(ring_word(OP_WRITE, NODE_ID, REG_APPLY, 1), ticket);
      repeat (1 + d) @(posedge clk_ring);
      #(real'(3 + urand(44)));
      ring_reset(3.0 * ring_period_ns);
      ring_await(ticket, answer, dropped);
      resolve_group();
      wait_records();
      repeat (4) @(posedge clk_ring);
      write_set(s);
      apply_must();
      wait_transfer_done();
      send_random(3, 8, 0);
      wait_records();
    end

    // a ring reset during a swap while the old table is still in use
    s = sweep_set(64, 0, 64'd3_000_000);
    write_set(s);
    apply_must();
    wait_transfer_done();
    send_random(3, 64, 0);
    repeat (700) @(posedge clk_core);

    // the earlier ring resets set LOAD_LOST, so the standby table is reloaded before the swap
    load_table(table_b);
    s.table_select = 1;
    write_set(s);
    apply_must();
    wait_transfer_done();
    ring_reset(3.0 * ring_period_ns);
    repeat (6) @(posedge clk_ring);
    random_table(table_a);
    load_table(table_a);
    s.table_select = 0;
    write_set(s);
    apply_must();
    wait_transfer_done();
    send_bin_sweep(64, 4);
    wait_records();

    // ring reset alone in each cycle of a FIFO transfer
    for (int d = 0; d < 4; d++) fifo_transfer_reset(d, 1'b0);
    check_frame_errors();

    ring_reset_in_handshake();
  endtask

  // A ring reset against an APPLY handshake. The reset falls at twelve points
  // of the APPLY's own ring cycle, so req is cut after less than one core
  // cycle up to about four, and then in each later ring cycle until the node
  // has seen ack low. Its length of 3 to 5 ring cycles moves the release
  // across the third to the twelfth ring cycle after the APPLY. Each case
  // starts from random traffic, backpressure, M and set values.
  task automatic ring_reset_in_handshake();
    wmp_set s = sweep_set(8, set_of(latest_set()).table_select, 64'd3_000_000);
    write_set(s);
    apply_must();
    wait_transfer_done();
    for (int k = 0; k < 18; k++) begin
      wmp_set next = s.copy();
      int ticket;
      int group;
      int offered;
      logic [47:0] answer;
      bit dropped;
      real fall_ns = (k < 12) ? 0.6 + 4.0 * real'(k) : 50.0 * real'(k - 11) + real'(urand(46000)) / 1000.0 + 2.0;
      real length = (3.0 + real'(k % 3) + real'(urand(900)) / 1000.0) * ring_period_ns;

      next.pulses = urand(2) ? 16 : 8;
      for (int b = 0; b < BEAMS; b++) next.noise[b] = 64'd1_000_000 + 64'(urand(3_000_000));
      for (int r = 0; r < THRESHOLDS; r++) next.ratio[r] = 128 + 200 * r + urand(150);
      write_set(next);
      sink_percent = 60 + urand(41);
      send_random(2 + urand(5), s.pulses, urand(30));
      repeat (urand(400)) @(posedge clk_core);

      @(posedge clk_ring);
      ring_issue(ring_word(OP_WRITE, NODE_ID, REG_APPLY, 1), ticket);
      @(posedge clk_ring);
      $display("note: handshake case %0d, APPLY sampled at %0.1f ns, ring reset at +%0.1f ns for %0.1f ns, M %0d to %0d",
               k, $realtime, fall_ns, length, s.pulses, next.pulses);
      #(fall_ns);
      ring_reset(length);
      ring_await(ticket, answer, dropped);

      // windows of both M values, so either set gives records
      sink_percent = 100;
      for (int w = 0; w < 8; w++)
        send(make_window((w % 2 == 1) ? 16 : 8, w % BEAMS, 200 + w, (3 + 5 * w) % 16, set_of(latest_set())));
      group = pending_group;
      offered = set_pending;
      resolve_group();
      if (group >= 0 && group_choice.exists(group))
        $display("note: handshake case %0d left the %s set in the core", k, (group_choice[group] == offered) ? "new" : "old");
      wait_records();

      repeat (4) @(posedge clk_ring);
      write_set(s);
      apply_must();
      wait_transfer_done();
      send_random(3, s.pulses, 0);
      wait_records();
    end
    sink_percent = 100;
    check_frame_errors();
  endtask

  // ============================================================================
  // Tests: ring protocol, register map and power-up
  // ============================================================================

  task automatic test_ring_protocol();
    wmp_set s;
    logic [31:0] value;
    bit acked;
    segment seg;
    logic [7:0] read_only [3] = '{REG_ID, REG_STATUS, REG_FRAME_ERR};
    logic [7:0] unlisted [10] = '{8'h03, 8'h07, 8'h0A, 8'h0F, 8'h16, 8'h1F, 8'h2F, 8'h30, 8'h80, 8'hFF};
    int pulse_values [7] = '{7, 8, 64, 65, 0, 127, 33};

    // power-up: the reset values reach the core whatever the start state
    power_up();
    seg = make_window(64, 0, 1, 15, set_of(0));
    seg.unknown_ok = 1'b1;
    send(seg);
    wait_records();
    reg_read(REG_PULSES, value);
    reg_read(REG_TABLE, value);
    reg_read(REG_STATUS, value);
    if (!value[ST_LOADED] || value[ST_APPLIED_TABLE]) fail($sformatf("STATUS %h after power-up", value));
    check_frame_errors();

    // register map
    reg_read(REG_ID, value);
    foreach (read_only[i]) reg_write(read_only[i], 32'h5A5A_0001, acked);
    reg_read(REG_APPLY, value);
    reg_read(REG_COEF_DATA, value);
    foreach (unlisted[i]) begin
      logic [31:0] reply;
      reg_write(unlisted[i], 32'h1234_5678, acked);
      ring_transfer(OP_READ, unlisted[i], 32'h0BAD_F00D, acked, reply);
    end
    foreach (pulse_values[i]) begin
      reg_write(REG_PULSES, pulse_values[i], acked);
      reg_read(REG_PULSES, value);
    end
    write_must(REG_TABLE, 32'hFFFF_FFFE);
    reg_read(REG_TABLE, value);
    write_must(REG_TABLE, 32'h0000_0003);
    reg_read(REG_TABLE, value);
    write_must(REG_COEF_ADDR, 32'hFFFF_FF85);
    reg_read(REG_COEF_ADDR, value);
    for (int b = 0; b < BEAMS; b++) begin
      write_must(REG_NOISE + b, {urand(65536), urand(65536)} ^ (32'h8000_0001 << b));
      reg_read(REG_NOISE + b, value);
    end
    for (int k = 0; k < THRESHOLDS; k++) begin
      write_must(REG_RATIO + k, 32'hABCD_0000 | (32'h1111 * k));
      reg_read(REG_RATIO + k, value);
    end

    // foreign words and answers of other nodes pass unchanged, back to back
    @(posedge clk_ring);
    for (int i = 0; i < 24; i++) begin
      int ticket;
      logic [5:0] node = (i % 4 == 3) ? NODE_ID : 6'(srand(2, 63));
      logic [1:0] op = (node == NODE_ID) ? 2'(2 + i % 2) : 2'(i % 4);
      ring_issue(ring_word(op, node, 8'(urand(256)), urand(32'hFFFF_FFFF)), ticket);
    end
    repeat (30) @(posedge clk_ring);
    for (int i = 0; i < 8; i++) begin
      int ticket;
      ring_issue(ring_word(OP_READ, NODE_ID, (i % 2) ? REG_ID : REG_PULSES, 0), ticket);
      if (i % 3 == 0) @(posedge clk_ring);
    end
    repeat (12) @(posedge clk_ring);

    // set up tables for the reset checks
    s = sweep_set(8, 0, 64'd2_000_000);
    bring_up_again(s);

    refusal_from_core_reset_fall();

    // refusals: APPLY and COEF_DATA during a core reset, and APPLY while settling
    send_random(4, 8, 0);
    repeat (150) @(posedge clk_core);
    core_reset_assert();
    repeat (5) @(posedge clk_ring);
    reg_write(REG_APPLY, 1, acked);
    reg_write(REG_COEF_DATA, 0, acked);
    core_reset_release();
    repeat (4) @(posedge clk_ring);
    wait_transfer_done();
    load_table(table_b);
    check_status_quiet("after a core reset");
    ring_reset(3.0 * ring_period_ns);
    @(posedge clk_ring);
    @(posedge clk_ring);
    reg_write(REG_APPLY, 1, acked);
    repeat (8) @(posedge clk_ring);
    write_set(s);

    // both resets at their minimum length from random traffic
    for (int i = 0; i < 3; i++) begin
      sink_percent = 70 + 10 * i;
      send_random(5, 8, 20);
      repeat (100 + urand(400)) @(posedge clk_core);
      #(real'(urand(50000)) / 1000.0);
      both_resets(6.0 * ring_period_ns);
      seg = make_window(64, i, 50 + i, 15, set_of(latest_set()));
      send(seg);
      wait_records();
      check_frame_errors();
      repeat (6) @(posedge clk_ring);
      wait_transfer_done();
      reg_read(REG_PULSES, value);
      reg_read(REG_STATUS, value);
      if (!value[ST_LOADED] || value[ST_APPLIED_TABLE]) fail($sformatf("STATUS %h after both resets", value));
    end
    sink_percent = 100;
  endtask

  // COEF_DATA and APPLY presented at every ring edge from the first one after
  // rst_core_n falls, with the fall at four phases of the ring cycle. The words
  // are queued before the fall, so the first is sampled at the next edge, and
  // the last two fall where a refusal is certain.
  task automatic refusal_from_core_reset_fall();
    for (int i = 0; i < 4; i++) begin
      int tickets [6];
      logic [47:0] answer;
      bit dropped;
      wait_transfer_done();
      write_must(REG_COEF_ADDR, 32'(16 * i));
      @(posedge clk_ring);
      foreach (tickets[k])
        ring_issue(ring_word(OP_WRITE, NODE_ID, (k % 2 == 1) ? REG_APPLY : REG_COEF_DATA, (k % 2 == 1) ? 1 : urand(1 << 24)),
                   tickets[k]);
      #(2.0 * skew_ns + 10.0 * real'(i) + real'(urand(8000)) / 1000.0);
      core_reset_assert();
      foreach (tickets[k]) ring_await(tickets[k], answer, dropped);
      if ($realtime < core_reset_from + 6.0 * ring_period_ns) #(core_reset_from + 6.0 * ring_period_ns - $realtime);
      core_reset_release();
      repeat (4) @(posedge clk_ring);
    end
    wait_transfer_done();
  endtask

  // Table contents survive the resets, so power-up can be repeated on known tables
  task automatic bring_up_again(wmp_set s);
    wmp_set first = s.copy();
    random_table(table_a);
    random_table(table_b);
    first.table_select = 1;
    write_set(first);
    load_table_streaming(table_b);

    // a refusal during the streaming load restarts the LOAD_LOST count, so the
    // table is loaded again word by word before the swap
    if (load_lost == 1) load_table(table_b);
    apply_must();
    wait_transfer_done();
    load_table_streaming(table_a);
    write_set(s);
    apply_must();
    wait_transfer_done();
  endtask

  endclass

  // ============================================================================
  // Run selection
  // ============================================================================

  initial begin : run
    realtime started;
    bench tests;
    tests = new();
    #(0.1);
    started = $realtime;
    case (test_name)
      "workload":       tests.test_workload();
      "m8_extreme":     tests.run_case("m8_extreme", 0, 100);
      "m64_extreme":    tests.run_case("m64_extreme", 0, 100);
      "dr1_beams":      tests.run_case("dr1_beams", 0, 100);
      "dr11_transform": tests.run_case("dr11_transform", 10, 100);
      "dr13_framing":   tests.test_framing();
      "bins":           tests.run_case("bins", 15, 80);
      "stalls":         tests.test_stalls();
      "apply":          tests.test_apply();
      "core_reset":     tests.test_core_reset();
      "ring_reset":     tests.test_ring_reset();
      "ring_protocol":  tests.test_ring_protocol();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase

    tests.wait_records();
    repeat (10) @(posedge clk_core);
    $display("wmp_tb: %0d windows, %0d records, %0d refusals, %0d core cycles, %0.1f us simulated",
             windows_seen, records_seen, nak_count, core_cycle, ($realtime - started) / 1000.0);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
