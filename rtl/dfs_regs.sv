// Register file
module dfs_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rst_reg_n,

  // Port crossing
  input  logic        port_request,
  input  logic        port_write,
  input  logic [7:0]  port_address,
  input  logic [31:0] port_write_data,
  output logic        port_done,
  output logic [31:0] port_read_data,
  output logic        port_ready,

  // Lane settings
  output logic        lane0_enable,
  output logic        lane1_enable,
  output logic [3:0]  lane0_lag_minus_one,
  output logic [3:0]  lane1_lag_minus_one,
  output logic [15:0] threshold_high,
  output logic [15:0] threshold_low,
  output logic [15:0] min_width,
  output logic [7:0]  continuation_gap,

  // Grouper and scorer settings
  output logic [31:0] burst_gap,
  output logic [31:0] burst_timeout,
  output logic [15:0] chirp_width_min,
  output logic [15:0] chirp_width_max,
  output logic [15:0] chirp_slope_min,
  output logic [31:0] window,
  output logic [15:0] freq_tol,
  output logic [10:0] width_tol,
  output logic [7:0]  detect_count,
  output logic [31:0] time_now,

  // Events and pointers
  input  logic        pulse0_valid,
  input  logic        pulse1_valid,
  input  logic        pulse0_dropped,
  input  logic        pulse1_dropped,
  input  logic        fifo_overflow,
  input  logic        record_overrun,
  input  logic        screened,
  input  logic        piece_discarded,
  input  logic        burst_written,
  input  logic        burst_lost,
  input  logic        detect,
  input  logic [9:0]  write_pointer,
  input  logic [9:0]  read_pointer,
  input  logic [7:0]  burst_pointer,

  // Memory windows
  output logic [1:0]  window_word,
  output logic        record_request,
  output logic [8:0]  record_index,
  input  logic        record_done,
  input  logic [31:0] record_data,
  output logic        burst_request,
  output logic [7:0]  burst_index,
  input  logic        burst_done,
  input  logic [31:0] burst_data
);

  localparam logic [31:0] BLOCK_ID = 32'h4446_5301;

  logic        request_seen;
  logic        reg_running;
  logic        start;
  logic        write_strobe;
  logic        record_access;
  logic        burst_access;
  logic        window_read;
  logic        record_start;
  logic        burst_start;
  logic        record_pending;
  logic        burst_pending;
  logic        window_busy;
  logic        window_finish;
  logic        dropped;
  logic        complete;
  logic        answer;
  logic        read_clk;
  logic [31:0] read_value;
  logic [31:0] response;

  logic [1:0]  control;
  logic [7:0]  lag;
  logic        detected;

  logic [31:0] dropped0_count;
  logic [31:0] dropped1_count;
  logic [31:0] pulses0_count;
  logic [31:0] pulses1_count;
  logic [31:0] fifo_overflow_count;
  logic [31:0] record_overrun_count;
  logic [31:0] screened_count;
  logic [31:0] pieces_discarded_count;
  logic [31:0] burst_count;
  logic [31:0] burst_lost_count;
  logic [31:0] detect_total;

  // Bring the port request and the clk_reg reset into clk_dfs
  dfs_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (port_request),
    .q     (request_seen)
  );

  dfs_sync u_reg_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rst_reg_n),
    .q     (reg_running)
  );

  // Decode the access
  // The held words come from clk_reg and are used only in the start cycle,
  // because a clk_reg reset can reload them while a dropped window read is still out.
  assign start         = request_seen & port_ready & reg_running & ~port_done & ~window_busy;
  assign write_strobe  = start & port_write;
  assign record_access = (port_address[7:2] == 6'b010000) & (port_address[1:0] != 2'd0);
  assign burst_access  = (port_address[7:2] == 6'b010010) & (port_address[1:0] != 2'd0);
  assign window_read   = ~port_write & (record_access | burst_access);
  assign record_start  = start & ~port_write & record_access;
  assign burst_start   = start & ~port_write & burst_access;

  // Track window reads
  assign window_busy   = record_pending | burst_pending;
  assign window_finish = (record_pending & record_done) | (burst_pending & burst_done);
  assign complete      = (start & ~window_read) | window_finish;
  assign answer        = complete & ~dropped & reg_running;

  // Handshake registers
  // A clk_reg reset clears the done level and drops a window read that is
  // still out, which then finishes here without an answer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_ready     <= 1'b0;
      port_done      <= 1'b0;
      record_pending <= 1'b0;
      burst_pending  <= 1'b0;
      record_request <= 1'b0;
      burst_request  <= 1'b0;
      dropped        <= 1'b0;
    end else begin
      port_ready     <= reg_running;
      port_done      <= reg_running & request_seen & (port_done | answer);
      record_pending <= (record_pending & ~record_done) | record_start;
      burst_pending  <= (burst_pending & ~burst_done) | burst_start;
      record_request <= record_start;
      burst_request  <= burst_start;
      dropped        <= window_busy & ~window_finish & (dropped | ~reg_running);
    end
  end

  // Hold the window word for the read in flight
  dfs_setting #(.WIDTH(2), .RESET_VALUE(2'd0)) u_window_word (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (record_start | burst_start),
    .data    (port_address[1:0] - 2'd1),
    .value   (window_word)
  );

  // Settings
  dfs_setting #(.WIDTH(2), .RESET_VALUE(2'd0)) u_control (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_strobe & (port_address == 8'h01)),
    .data    (port_write_data[1:0]),
    .value   (control)
  );

  dfs_setting #(.WIDTH(8), .RESET_VALUE(8'd0)) u_lag (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_strobe & (port_address == 8'h02)),
    .data    ({port_write_data[11:8], port_write_data[3:0]}),
    .value   (lag)
  );

  dfs_setting #(.WIDTH(16), .RESET_VALUE(16'h0100)) u_threshold_high (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_strobe & (port_address == 8'h04)),
    .data    (port_write_data[15:0]),
    .value   (threshold_high)
  );

  dfs_setting #(.WIDTH(16), .RESET_VALUE(16'h0080)) u_threshold_low (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_strobe & (port_address == 8'h05)),
    .data    (port_write_data[15:0]),
    .value   (threshold_low)
  );

  dfs_setting #(.WIDTH(16), .RESET_VALUE(16'd8)) u_min_width (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_strobe & (port_address == 8'h06)),
    .data    (port_write_data[15:0]),
    .value   (min_width)
  );

  dfs_setting #(.WIDTH(8), .RESET_VALUE(8'd16)) u_continuation_gap (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_strobe & (port_address == 8'h07)),
    .data    (port_write_data[7:0]),
    .value   (continuation_gap)
  );

  dfs_setting #(.WIDTH(32), .RESET_VALUE(32'd160_000)) u_burst_gap (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_strobe & (port_address == 8'h08)),
    .data    (port_write_data),
    .value   (burst_gap)
  );

  dfs_setting #(.WIDTH(32), .RESET_VALUE(32'd168_192)) u_burst_timeout (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_strobe & (port_address == 8'h09)),
    .data    (port_write_data),
    .value   (burst_timeout)
  );

  dfs_setting #(.WIDTH(32), .RESET_VALUE(32'd921_600_000)) u_window (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_strobe & (port_address == 8'h0A)),
    .data    (port_write_data),
    .value   (window)
  );

  dfs_setting #(.WIDTH(16), .RESET_VALUE(16'd3072)) u_chirp_width_min (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_strobe & (port_address == 8'h0B)),
    .data    (port_write_data[15:0]),
    .value   (chirp_width_min)
  );

  dfs_setting #(.WIDTH(16), .RESET_VALUE(16'd8192)) u_chirp_width_max (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_strobe & (port_address == 8'h0C)),
    .data    (port_write_data[15:0]),
    .value   (chirp_width_max)
  );

  dfs_setting #(.WIDTH(16), .RESET_VALUE(16'd256)) u_chirp_slope_min (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_strobe & (port_address == 8'h0D)),
    .data    (port_write_data[15:0]),
    .value   (chirp_slope_min)
  );

  dfs_setting #(.WIDTH(16), .RESET_VALUE(16'd2048)) u_freq_tol (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_strobe & (port_address == 8'h0E)),
    .data    (port_write_data[15:0]),
    .value   (freq_tol)
  );

  dfs_setting #(.WIDTH(11), .RESET_VALUE(11'd128)) u_width_tol (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_strobe & (port_address == 8'h0F)),
    .data    (port_write_data[10:0]),
    .value   (width_tol)
  );

  dfs_setting #(.WIDTH(8), .RESET_VALUE(8'd8)) u_detect_count (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_strobe & (port_address == 8'h10)),
    .data    (port_write_data[7:0]),
    .value   (detect_count)
  );

  dfs_setting #(.WIDTH(9), .RESET_VALUE(9'd0)) u_record_index (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_strobe & (port_address == 8'h40)),
    .data    (port_write_data[8:0]),
    .value   (record_index)
  );

  dfs_setting #(.WIDTH(8), .RESET_VALUE(8'd0)) u_burst_index (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_strobe & (port_address == 8'h48)),
    .data    (port_write_data[7:0]),
    .value   (burst_index)
  );

  // Split the lane fields
  assign lane0_enable        = control[0];
  assign lane1_enable        = control[1];
  assign lane0_lag_minus_one = lag[3:0];
  assign lane1_lag_minus_one = lag[7:4];

  // Keep DETECTED until software clears it
  // A detect in the cycle of the clearing write wins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detected <= 1'b0;
    end else begin
      detected <= detect | (detected & ~(write_strobe & (port_address == 8'h11) & port_write_data[0]));
    end
  end

  // Count time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_now <= '0;
    end else begin
      time_now <= time_now + 32'd1;
    end
  end

  // Count events
  dfs_event_counter u_dropped0_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (pulse0_dropped),
    .count     (dropped0_count)
  );

  dfs_event_counter u_dropped1_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (pulse1_dropped),
    .count     (dropped1_count)
  );

  dfs_event_counter u_pulses0_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (pulse0_valid),
    .count     (pulses0_count)
  );

  dfs_event_counter u_pulses1_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (pulse1_valid),
    .count     (pulses1_count)
  );

  dfs_event_counter u_fifo_overflow_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (fifo_overflow),
    .count     (fifo_overflow_count)
  );

  dfs_event_counter u_record_overrun_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (record_overrun),
    .count     (record_overrun_count)
  );

  dfs_event_counter u_screened_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (screened),
    .count     (screened_count)
  );

  dfs_event_counter u_pieces_discarded_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (piece_discarded),
    .count     (pieces_discarded_count)
  );

  dfs_event_counter u_burst_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (burst_written),
    .count     (burst_count)
  );

  dfs_event_counter u_burst_lost_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (burst_lost),
    .count     (burst_lost_count)
  );

  dfs_event_counter u_detect_total (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (detect),
    .count     (detect_total)
  );

  // Read registers
  always_comb begin
    read_value = '0;
    case (port_address)
      8'h00: read_value = BLOCK_ID;
      8'h01: read_value[1:0] = control;
      8'h02: begin
        read_value[3:0]  = lag[3:0];
        read_value[11:8] = lag[7:4];
      end
      8'h04: read_value[15:0] = threshold_high;
      8'h05: read_value[15:0] = threshold_low;
      8'h06: read_value[15:0] = min_width;
      8'h07: read_value[7:0] = continuation_gap;
      8'h08: read_value = burst_gap;
      8'h09: read_value = burst_timeout;
      8'h0A: read_value = window;
      8'h0B: read_value[15:0] = chirp_width_min;
      8'h0C: read_value[15:0] = chirp_width_max;
      8'h0D: read_value[15:0] = chirp_slope_min;
      8'h0E: read_value[15:0] = freq_tol;
      8'h0F: read_value[10:0] = width_tol;
      8'h10: read_value[7:0] = detect_count;
      8'h11: read_value[0] = detected;
      8'h20: read_value = dropped0_count;
      8'h21: read_value = dropped1_count;
      8'h22: read_value = pulses0_count;
      8'h23: read_value = pulses1_count;
      8'h24: read_value = fifo_overflow_count;
      8'h25: read_value = record_overrun_count;
      8'h26: read_value = screened_count;
      8'h27: read_value = burst_count;
      8'h28: read_value = burst_lost_count;
      8'h29: read_value = detect_total;
      8'h2A: read_value = time_now;
      8'h2B: begin
        read_value[9:0]   = write_pointer;
        read_value[25:16] = read_pointer;
      end
      8'h2C: read_value[7:0] = burst_pointer;
      8'h2D: read_value = pieces_discarded_count;
      8'h40: read_value[8:0] = record_index;
      8'h48: read_value[7:0] = burst_index;
      default: read_value = '0;
    endcase
  end

  // Select the answer
  always_comb begin
    if (record_pending) begin
      response = record_data;
    end else if (burst_pending) begin
      response = burst_data;
    end else begin
      response = read_value;
    end
  end

  // Hold the answer while the done level is up
  dfs_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (answer),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    port_read_data <= response;
  end

endmodule
