// =============================================================================
// wmp.sv  Whitening moment processor top
// =============================================================================

module wmp (
  input  logic        clk_core,
  input  logic        clk_ring,
  input  logic        rst_core_n,
  input  logic        rst_ring_n,

  input  logic [63:0] s_axis_tdata,
  input  logic [15:0] s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic [15:0] m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Chains are stitched in the layout, so the RTL leaves scan_in unread.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_rst_n;
  logic ring_rst_n;
  logic fifo_write_rst_n;
  logic fifo_read_rst_n;

  wmp_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  // The ring domain enters reset on a clk_ring edge, because the FIFO's write
  // side, which a ring reset leaves alone, is enabled from ring registers.
  wmp_reset_bridge u_ring_reset_sync (
    .clk       (clk_ring),
    .rst_in_n  (rst_ring_n),
    .scan_mode (scan_mode),
    .rst_out_n (ring_rst_n)
  );

  // A core reset empties both sides of the FIFO. The write side takes it on
  // clk_ring edges, so no ring register sees its assertion between edges. A
  // ring reset leaves the FIFO alone, and the words in it drain to the core.
  wmp_reset_bridge u_fifo_write_reset_sync (
    .clk       (clk_ring),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (fifo_write_rst_n)
  );

  assign fifo_read_rst_n = core_rst_n;

  // ---------------------------------------------------------------------------
  // Ring domain
  // ---------------------------------------------------------------------------

  logic         xfer_req;
  logic [6:0]   xfer_pulses;
  logic         xfer_table;
  logic [191:0] xfer_noise;
  logic [239:0] xfer_ratio;
  logic         xfer_ack;
  logic         cfg_loaded;
  logic         cfg_table;
  logic         standby_table;
  logic         window_latch;
  logic         standby_free;
  logic [7:0]   frame_errors_gray;
  logic         fifo_write_valid;
  logic [30:0]  fifo_write_data;
  logic         fifo_full;

  wmp_ring_node u_ring_node (
    .clk               (clk_ring),
    .rst_n             (ring_rst_n),
    .scan_en           (scan_en),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .xfer_req          (xfer_req),
    .xfer_pulses       (xfer_pulses),
    .xfer_table        (xfer_table),
    .xfer_noise        (xfer_noise),
    .xfer_ratio        (xfer_ratio),
    .core_ack          (xfer_ack),
    .core_loaded       (cfg_loaded),
    .core_standby_free (standby_free),
    .core_table        (cfg_table),
    .frame_errors_gray (frame_errors_gray),
    .fifo_wr_valid     (fifo_write_valid),
    .fifo_wr_data      (fifo_write_data),
    .fifo_wr_full      (fifo_full)
  );

  logic        fifo_valid;
  logic [30:0] fifo_data;
  logic        fifo_pop;

  wmp_coef_fifo u_coef_fifo (
    .wr_clk   (clk_ring),
    .wr_rst_n (fifo_write_rst_n),
    .wr_valid (fifo_write_valid),
    .wr_data  (fifo_write_data),
    .wr_full  (fifo_full),
    .rd_clk   (clk_core),
    .rd_rst_n (fifo_read_rst_n),
    .rd_valid (fifo_valid),
    .rd_data  (fifo_data),
    .rd_pop   (fifo_pop)
  );

  // ---------------------------------------------------------------------------
  // Core configuration
  // ---------------------------------------------------------------------------

  logic [6:0]   cfg_pulses;
  logic [191:0] cfg_noise;
  logic [239:0] cfg_ratio;
  logic         window_open;
  logic         window_table;
  logic         pass_table_valid;
  logic         pass_table;
  logic         load_pending;

  wmp_core_config u_core_config (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .xfer_req           (xfer_req),
    .xfer_pulses        (xfer_pulses),
    .xfer_table         (xfer_table),
    .xfer_noise         (xfer_noise),
    .xfer_ratio         (xfer_ratio),
    .xfer_ack           (xfer_ack),
    .fifo_empty         (!fifo_valid && !load_pending),
    .set_hold           (window_latch),
    .window_table_valid (window_open),
    .window_table       (window_table),
    .pass_table_valid   (pass_table_valid),
    .pass_table         (pass_table),
    .cfg_loaded         (cfg_loaded),
    .cfg_pulses         (cfg_pulses),
    .cfg_table          (cfg_table),
    .cfg_noise          (cfg_noise),
    .cfg_ratio          (cfg_ratio),
    .standby_table      (standby_table),
    .standby_free       (standby_free)
  );

  // ---------------------------------------------------------------------------
  // Input framer
  // ---------------------------------------------------------------------------

  logic        pass_active;
  logic        record_sent;
  logic [7:0]  window_beats;
  logic [5:0]  window_last_pulse;
  logic [14:0] window_tag;
  logic        pass_request;
  logic        write_valid;
  logic        write_first;
  logic        write_last;
  logic [7:0]  write_address;
  logic [63:0] write_data;

  wmp_input_framer u_input_framer (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tuser      (s_axis_tuser),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .cfg_loaded        (cfg_loaded),
    .cfg_pulses        (cfg_pulses),
    .cfg_table         (cfg_table),
    .pass_active       (pass_active),
    .record_sent       (record_sent),
    .window_latch      (window_latch),
    .window_open       (window_open),
    .window_beats      (window_beats),
    .window_last_pulse (window_last_pulse),
    .window_table      (window_table),
    .window_tag        (window_tag),
    .pass_request      (pass_request),
    .write_valid       (write_valid),
    .write_first       (write_first),
    .write_last        (write_last),
    .write_address     (write_address),
    .write_data        (write_data),
    .frame_errors_gray (frame_errors_gray)
  );

  // ---------------------------------------------------------------------------
  // Window banks and SNR estimator
  // ---------------------------------------------------------------------------

  logic        fill_bank;
  logic        fetch_valid;
  logic        fetch_bank;
  logic [7:0]  fetch_address;
  logic        sample_valid;
  logic [1:0]  sample_slot;
  logic [63:0] sample_data;

  wmp_window_banks u_window_banks (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .write_valid   (write_valid),
    .write_last    (write_last),
    .write_address (write_address),
    .write_data    (write_data),
    .fetch_valid   (fetch_valid),
    .fetch_bank    (fetch_bank),
    .fetch_address (fetch_address),
    .fill_bank     (fill_bank),
    .sample_valid  (sample_valid),
    .sample_slot   (sample_slot),
    .sample_data   (sample_data)
  );

  logic        pass_start;
  logic [14:0] bin_flags;

  wmp_snr_estimator u_snr_estimator (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .window_latch (window_latch),
    .latch_beam   (s_axis_tuser[2:0]),
    .cfg_noise    (cfg_noise),
    .cfg_ratio    (cfg_ratio),
    .write_valid  (write_valid),
    .write_first  (write_first),
    .write_last   (write_last),
    .write_data   (write_data),
    .pass_start   (pass_start),
    .bin_flags    (bin_flags)
  );

  // ---------------------------------------------------------------------------
  // Coefficient tables and whitening array
  // ---------------------------------------------------------------------------

  logic        table_read;
  logic        table_select;
  logic [2:0]  table_word;
  logic [23:0] coefficients;

  wmp_coef_tables u_coef_tables (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .standby_table (standby_table),
    .standby_free  (standby_free),
    .fifo_valid    (fifo_valid),
    .fifo_data     (fifo_data),
    .fifo_pop      (fifo_pop),
    .load_pending  (load_pending),
    .read_valid    (table_read),
    .read_table    (table_select),
    .read_word     (table_word),
    .bin_flags     (bin_flags),
    .coefficients  (coefficients)
  );

  logic        y_valid;
  logic [63:0] y_sample;
  logic        y_pulse_zero;
  logic        y_pulse_one;
  logic        y_row_zero;
  logic        y_last;
  logic [14:0] pass_tag;

  wmp_whitening_array u_whitening_array (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .pass_request      (pass_request),
    .window_last_pulse (window_last_pulse),
    .window_table      (window_table),
    .window_tag        (window_tag),
    .window_open       (window_open),
    .window_beats      (window_beats),
    .stream_ready      (s_axis_tready),
    .pass_start        (pass_start),
    .pass_active       (pass_active),
    .pass_table_valid  (pass_table_valid),
    .pass_table        (pass_table),
    .fill_bank         (fill_bank),
    .fetch_valid       (fetch_valid),
    .fetch_bank        (fetch_bank),
    .fetch_address     (fetch_address),
    .sample_valid      (sample_valid),
    .sample_slot       (sample_slot),
    .sample_data       (sample_data),
    .table_read        (table_read),
    .table_select      (table_select),
    .table_word        (table_word),
    .coefficients      (coefficients),
    .y_valid           (y_valid),
    .y_sample          (y_sample),
    .y_pulse_zero      (y_pulse_zero),
    .y_pulse_one       (y_pulse_one),
    .y_row_zero        (y_row_zero),
    .y_last            (y_last),
    .pass_tag          (pass_tag)
  );

  // ---------------------------------------------------------------------------
  // Lag-product array and output stage
  // ---------------------------------------------------------------------------

  logic         record_valid;
  logic [319:0] record;
  logic [14:0]  record_tag;

  wmp_lag_array u_lag_array (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .y_valid      (y_valid),
    .y_sample     (y_sample),
    .y_pulse_zero (y_pulse_zero),
    .y_pulse_one  (y_pulse_one),
    .y_row_zero   (y_row_zero),
    .y_last       (y_last),
    .pass_tag     (pass_tag),
    .record_valid (record_valid),
    .record       (record),
    .record_tag   (record_tag)
  );

  wmp_output_stage u_output_stage (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .record_valid  (record_valid),
    .record        (record),
    .record_tag    (record_tag),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .record_sent   (record_sent)
  );

endmodule
