// Petrolia-DFS detector
module petrolia_dfs #(
  parameter int CORDIC_ITERATIONS = 10
) (
  input  logic        clk_dfs,
  input  logic        clk_reg,
  input  logic        rst_dfs_n,
  input  logic        rst_reg_n,

  input  logic [11:0] seg0_i,
  input  logic [11:0] seg0_q,
  input  logic        seg0_valid,
  input  logic [11:0] seg1_i,
  input  logic [11:0] seg1_q,
  input  logic        seg1_valid,

  output logic        evt_pulse0_valid,
  output logic [15:0] evt_pulse0_slope,
  output logic [15:0] evt_pulse0_freq,
  output logic [15:0] evt_pulse0_width,
  output logic        evt_pulse0_cut,
  output logic        evt_pulse0_cont,
  output logic        evt_pulse0_short,
  output logic        evt_pulse1_valid,
  output logic [15:0] evt_pulse1_slope,
  output logic [15:0] evt_pulse1_freq,
  output logic [15:0] evt_pulse1_width,
  output logic        evt_pulse1_cut,
  output logic        evt_pulse1_cont,
  output logic        evt_pulse1_short,
  output logic        evt_detect,
  output logic        evt_detect_lane,
  output logic [7:0]  evt_detect_count,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic        rst_dfs_sync_n;
  logic        rst_reg_sync_n;

  logic        port_request;
  logic        port_write;
  logic [7:0]  port_address;
  logic [31:0] port_write_data;
  logic        port_done;
  logic [31:0] port_read_data;
  logic        port_ready;

  logic        lane0_enable;
  logic        lane1_enable;
  logic [3:0]  lane0_lag_minus_one;
  logic [3:0]  lane1_lag_minus_one;
  logic [15:0] threshold_high;
  logic [15:0] threshold_low;
  logic [15:0] min_width;
  logic [7:0]  continuation_gap;
  logic [31:0] burst_gap;
  logic [31:0] burst_timeout;
  logic [15:0] chirp_width_min;
  logic [15:0] chirp_width_max;
  logic [15:0] chirp_slope_min;
  logic [31:0] window;
  logic [15:0] freq_tol;
  logic [10:0] width_tol;
  logic [7:0]  detect_count;
  logic [31:0] time_now;

  logic        pulse0_dropped;
  logic        pulse1_dropped;

  logic        group_read;
  logic [8:0]  group_index;
  logic        group_read_done;
  logic [95:0] group_record;
  logic [9:0]  write_pointer;
  logic [9:0]  read_pointer;
  logic        fifo_overflow;
  logic        record_overrun;
  logic        screened;
  logic        piece_discarded;

  logic        burst_valid;
  logic [63:0] burst_entry;
  logic        burst_ready;
  logic [7:0]  burst_pointer;
  logic        burst_written;
  logic        burst_lost;

  logic [1:0]  window_word;
  logic        record_request;
  logic [8:0]  record_index;
  logic        record_done;
  logic [31:0] record_data;
  logic        burst_request;
  logic [7:0]  burst_index;
  logic        burst_done;
  logic [31:0] burst_data;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Reset release
  dfs_reset_sync u_reset_dfs (
    .clk       (clk_dfs),
    .rst_in_n  (rst_dfs_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_dfs_sync_n)
  );

  dfs_reset_sync u_reset_reg (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_reg_sync_n)
  );

  // Register port and register file
  dfs_reg_port u_port (
    .clk             (clk_reg),
    .rst_n           (rst_reg_sync_n),
    .scan_en         (scan_en),
    .rst_dfs_n       (rst_dfs_n),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .port_request    (port_request),
    .port_write      (port_write),
    .port_address    (port_address),
    .port_write_data (port_write_data),
    .port_done       (port_done),
    .port_read_data  (port_read_data),
    .port_ready      (port_ready)
  );

  dfs_regs u_regs (
    .clk                 (clk_dfs),
    .rst_n               (rst_dfs_sync_n),
    .scan_en             (scan_en),
    .rst_reg_n           (rst_reg_n),
    .port_request        (port_request),
    .port_write          (port_write),
    .port_address        (port_address),
    .port_write_data     (port_write_data),
    .port_done           (port_done),
    .port_read_data      (port_read_data),
    .port_ready          (port_ready),
    .lane0_enable        (lane0_enable),
    .lane1_enable        (lane1_enable),
    .lane0_lag_minus_one (lane0_lag_minus_one),
    .lane1_lag_minus_one (lane1_lag_minus_one),
    .threshold_high      (threshold_high),
    .threshold_low       (threshold_low),
    .min_width           (min_width),
    .continuation_gap    (continuation_gap),
    .burst_gap           (burst_gap),
    .burst_timeout       (burst_timeout),
    .chirp_width_min     (chirp_width_min),
    .chirp_width_max     (chirp_width_max),
    .chirp_slope_min     (chirp_slope_min),
    .window              (window),
    .freq_tol            (freq_tol),
    .width_tol           (width_tol),
    .detect_count        (detect_count),
    .time_now            (time_now),
    .pulse0_valid        (evt_pulse0_valid),
    .pulse1_valid        (evt_pulse1_valid),
    .pulse0_dropped      (pulse0_dropped),
    .pulse1_dropped      (pulse1_dropped),
    .fifo_overflow       (fifo_overflow),
    .record_overrun      (record_overrun),
    .screened            (screened),
    .piece_discarded     (piece_discarded),
    .burst_written       (burst_written),
    .burst_lost          (burst_lost),
    .detect              (evt_detect),
    .write_pointer       (write_pointer),
    .read_pointer        (read_pointer),
    .burst_pointer       (burst_pointer),
    .window_word         (window_word),
    .record_request      (record_request),
    .record_index        (record_index),
    .record_done         (record_done),
    .record_data         (record_data),
    .burst_request       (burst_request),
    .burst_index         (burst_index),
    .burst_done          (burst_done),
    .burst_data          (burst_data)
  );

  // Lanes
  dfs_lane #(
    .CORDIC_ITERATIONS (CORDIC_ITERATIONS)
  ) u_lane0 (
    .clk              (clk_dfs),
    .rst_n            (rst_dfs_sync_n),
    .scan_en          (scan_en),
    .sample_i         (seg0_i),
    .sample_q         (seg0_q),
    .sample_valid     (seg0_valid),
    .enable           (lane0_enable),
    .lag_minus_one    (lane0_lag_minus_one),
    .threshold_high   (threshold_high),
    .threshold_low    (threshold_low),
    .min_width        (min_width),
    .continuation_gap (continuation_gap),
    .pulse_valid      (evt_pulse0_valid),
    .pulse_slope      (evt_pulse0_slope),
    .pulse_freq       (evt_pulse0_freq),
    .pulse_width      (evt_pulse0_width),
    .pulse_cut        (evt_pulse0_cut),
    .pulse_cont       (evt_pulse0_cont),
    .pulse_short      (evt_pulse0_short),
    .pulse_dropped    (pulse0_dropped)
  );

  dfs_lane #(
    .CORDIC_ITERATIONS (CORDIC_ITERATIONS)
  ) u_lane1 (
    .clk              (clk_dfs),
    .rst_n            (rst_dfs_sync_n),
    .scan_en          (scan_en),
    .sample_i         (seg1_i),
    .sample_q         (seg1_q),
    .sample_valid     (seg1_valid),
    .enable           (lane1_enable),
    .lag_minus_one    (lane1_lag_minus_one),
    .threshold_high   (threshold_high),
    .threshold_low    (threshold_low),
    .min_width        (min_width),
    .continuation_gap (continuation_gap),
    .pulse_valid      (evt_pulse1_valid),
    .pulse_slope      (evt_pulse1_slope),
    .pulse_freq       (evt_pulse1_freq),
    .pulse_width      (evt_pulse1_width),
    .pulse_cut        (evt_pulse1_cut),
    .pulse_cont       (evt_pulse1_cont),
    .pulse_short      (evt_pulse1_short),
    .pulse_dropped    (pulse1_dropped)
  );

  // Pulse records
  dfs_record_writer u_writer (
    .clk             (clk_dfs),
    .rst_n           (rst_dfs_sync_n),
    .scan_en         (scan_en),
    .time_now        (time_now),
    .pulse0_valid    (evt_pulse0_valid),
    .pulse0_slope    (evt_pulse0_slope),
    .pulse0_freq     (evt_pulse0_freq),
    .pulse0_width    (evt_pulse0_width),
    .pulse0_cut      (evt_pulse0_cut),
    .pulse0_cont     (evt_pulse0_cont),
    .pulse0_short    (evt_pulse0_short),
    .pulse1_valid    (evt_pulse1_valid),
    .pulse1_slope    (evt_pulse1_slope),
    .pulse1_freq     (evt_pulse1_freq),
    .pulse1_width    (evt_pulse1_width),
    .pulse1_cut      (evt_pulse1_cut),
    .pulse1_cont     (evt_pulse1_cont),
    .pulse1_short    (evt_pulse1_short),
    .group_read      (group_read),
    .group_index     (group_index),
    .group_read_done (group_read_done),
    .group_record    (group_record),
    .window_request  (record_request),
    .window_index    (record_index),
    .window_word     (window_word),
    .window_done     (record_done),
    .window_data     (record_data),
    .write_pointer   (write_pointer),
    .fifo_overflow   (fifo_overflow)
  );

  // Bursts
  dfs_grouper u_grouper (
    .clk              (clk_dfs),
    .rst_n            (rst_dfs_sync_n),
    .scan_en          (scan_en),
    .time_now         (time_now),
    .write_pointer    (write_pointer),
    .record_read      (group_read),
    .record_index     (group_index),
    .record_read_done (group_read_done),
    .record           (group_record),
    .burst_gap        (burst_gap),
    .burst_timeout    (burst_timeout),
    .chirp_width_min  (chirp_width_min),
    .chirp_width_max  (chirp_width_max),
    .chirp_slope_min  (chirp_slope_min),
    .read_pointer     (read_pointer),
    .record_overrun   (record_overrun),
    .screened         (screened),
    .piece_discarded  (piece_discarded),
    .burst_valid      (burst_valid),
    .burst_entry      (burst_entry),
    .burst_ready      (burst_ready)
  );

  // Scoring and detect events
  dfs_scorer u_scorer (
    .clk              (clk_dfs),
    .rst_n            (rst_dfs_sync_n),
    .scan_en          (scan_en),
    .time_now         (time_now),
    .burst_valid      (burst_valid),
    .burst_entry      (burst_entry),
    .burst_ready      (burst_ready),
    .window           (window),
    .freq_tol         (freq_tol),
    .width_tol        (width_tol),
    .detect_count     (detect_count),
    .window_request   (burst_request),
    .window_index     (burst_index),
    .window_word      (window_word),
    .window_done      (burst_done),
    .window_data      (burst_data),
    .burst_pointer    (burst_pointer),
    .burst_written    (burst_written),
    .burst_lost       (burst_lost),
    .detect           (evt_detect),
    .detect_lane      (evt_detect_lane),
    .detect_count_out (evt_detect_count)
  );

endmodule
