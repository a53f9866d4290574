// Pulse framer
module dfs_framer #(
  parameter int CORDIC_ITERATIONS = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] threshold_high,
  input  logic [15:0] threshold_low,
  input  logic [15:0] min_width,
  input  logic [7:0]  continuation_gap,
  input  logic        power_valid,
  input  logic [15:0] power,
  input  logic [3:0]  power_lag,
  input  logic        power_restart,
  input  logic [15:0] slope,
  input  logic [15:0] intercept,
  input  logic [15:0] freq,
  output logic        pulse_valid,
  output logic [15:0] pulse_slope,
  output logic [15:0] pulse_freq,
  output logic [15:0] pulse_width,
  output logic        pulse_cut,
  output logic        pulse_cont,
  output logic        pulse_short,
  output logic        pulse_dropped
);

  // Marker delay from the power path to the slope path
  localparam int DELAY = 7 + (CORDIC_ITERATIONS + 1) / 2;
  localparam int LAST = DELAY - 1;

  logic        above_high;
  logic        above_low;
  logic        opening;
  logic        staying;
  logic        closing;
  logic        counted;
  logic [15:0] index;
  logic [8:0]  fill_next;
  logic        sample_freq_valid;
  logic        sample_slope_valid;
  logic        long_enough;
  logic        record;
  logic        cut;
  logic        short;
  logic [15:0] divisor;

  logic        open;
  logic [15:0] width;
  logic [15:0] freq_count;
  logic [15:0] slope_count;
  logic [8:0]  fill;
  logic        armed;
  logic [7:0]  gap;
  logic        continuation;

  logic        write_entry;
  logic        read_entry;
  logic [1:0]       entry_clk;
  logic [1:0][15:0] entry_width;
  logic [1:0]       entry_cut;
  logic [1:0]       entry_cont;
  logic [1:0]       entry_short;
  logic [1:0]       entry_freq_counted;

  logic [DELAY-1:0] marker_member;
  logic [DELAY-1:0] marker_first;
  logic [DELAY-1:0] marker_freq_valid;
  logic [DELAY-1:0] marker_slope_valid;
  logic [DELAY-1:0] marker_event;

  logic        sum_clk;
  logic        slope_seen;
  logic [31:0] center_sum;
  logic [31:0] slope_sum;
  logic [15:0] last_slope;
  logic [15:0] last_freq;

  logic [24:0] reciprocal;
  logic [15:0] slope_mean;
  logic [15:0] freq_mean;
  logic        mean_valid;

  logic        result_clk;
  logic        result_valid;
  logic [15:0] result_slope;
  logic [15:0] result_freq;
  logic [15:0] result_width;
  logic        result_cut;
  logic        result_cont;
  logic        result_short;

  logic        output_clk;

  // Open and close on the power threshold with hysteresis
  // The closing sample never opens the next pulse, so recorded pulses close at least nine cycles apart.
  assign above_high = power >= threshold_high;
  assign above_low  = power >= threshold_low;
  assign opening = ~open & power_valid & above_high;
  assign staying = open & power_valid & above_low;
  assign closing = open & ~(power_valid & above_low);
  assign cut     = ~power_valid;

  // Classify the sample by its place in the pulse
  assign counted = opening | (staying & (width != 16'hffff));
  assign index = opening ? 16'd0 : width;
  assign fill_next = power_restart ? 9'd1 : (fill[8] ? fill : fill + 9'd1);
  assign sample_freq_valid = counted & (index > {12'd0, power_lag});
  assign sample_slope_valid = counted & fill_next[8] & ({1'b0, index} >= (17'd256 + {13'd0, power_lag}));

  // Decide at the close
  assign long_enough = (width >= min_width) & (width >= 16'd8);
  assign record = closing & long_enough;
  assign short = slope_count == 16'd0;
  assign divisor = short ? freq_count : slope_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open          <= 1'b0;
      width         <= '0;
      freq_count    <= '0;
      slope_count   <= '0;
      fill          <= '0;
      armed         <= 1'b0;
      gap           <= '0;
      continuation  <= 1'b0;
      write_entry   <= 1'b0;
      pulse_dropped <= 1'b0;
    end else begin
      open <= opening | staying;
      if (power_valid) begin
        fill <= fill_next;
      end
      if (opening) begin
        width       <= 16'd1;
        freq_count  <= '0;
        slope_count <= '0;
      end else if (counted) begin
        width       <= width + 16'd1;
        freq_count  <= freq_count + {15'd0, sample_freq_valid};
        slope_count <= slope_count + {15'd0, sample_slope_valid};
      end
      if (opening) begin
        continuation <= armed & (gap <= continuation_gap);
      end

      // Keep counting across a dropped piece, since only recorded pulses arm or disarm
      if (record) begin
        armed <= cut;
        gap   <= 8'd1;
      end else if (armed) begin
        armed <= gap != 8'hff;
        gap   <= gap + 8'd1;
      end
      if (record) begin
        write_entry <= ~write_entry;
      end
      pulse_dropped <= closing & ~long_enough;
    end
  end

  // Hold the close figures for the event
  for (genvar e = 0; e < 2; e++) begin : g_entry
    dfs_clock_gate u_gate (
      .clk         (clk),
      .enable      (record & (write_entry == 1'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      entry_width[e]        <= width;
      entry_cut[e]          <= cut;
      entry_cont[e]         <= continuation;
      entry_short[e]        <= short;
      entry_freq_counted[e] <= freq_count != 16'd0;
    end
  end

  // Start the reciprocal of the count at the close
  dfs_reciprocal u_reciprocal (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (record),
    .divisor  (divisor),
    .quotient (reciprocal)
  );

  // Delay the markers to meet the slope of the same sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_member      <= '0;
      marker_first       <= '0;
      marker_freq_valid  <= '0;
      marker_slope_valid <= '0;
      marker_event       <= '0;
    end else begin
      marker_member      <= {marker_member[LAST-1:0], opening | staying};
      marker_first       <= {marker_first[LAST-1:0], opening};
      marker_freq_valid  <= {marker_freq_valid[LAST-1:0], sample_freq_valid};
      marker_slope_valid <= {marker_slope_valid[LAST-1:0], sample_slope_valid};
      marker_event       <= {marker_event[LAST-1:0], record};
    end
  end

  // Sum frequency, slope and intercept over the valid samples
  // One register holds the frequency sum until the first slope-valid sample and the
  // intercept sum from then on, because the frequency mean is used only without one.
  dfs_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (marker_member[LAST]),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (marker_first[LAST]) begin
      slope_seen <= 1'b0;
      center_sum <= '0;
      slope_sum  <= '0;
    end else if (marker_slope_valid[LAST]) begin
      slope_seen <= 1'b1;
      center_sum <= (slope_seen ? center_sum : 32'd0) + {{16{intercept[15]}}, intercept};
      slope_sum  <= slope_sum + {{16{slope[15]}}, slope};
    end else if (marker_freq_valid[LAST] && !slope_seen) begin
      center_sum <= center_sum + {{16{freq[15]}}, freq};
    end
    last_slope <= slope;
    last_freq  <= freq;
  end

  // Multiply the sums by the reciprocal
  dfs_mean u_slope_mean (
    .clk        (clk),
    .scan_en    (scan_en),
    .load       (marker_event[LAST]),
    .sum        (slope_sum),
    .reciprocal (reciprocal),
    .mean       (slope_mean)
  );

  dfs_mean u_freq_mean (
    .clk        (clk),
    .scan_en    (scan_en),
    .load       (marker_event[LAST]),
    .sum        (center_sum),
    .reciprocal (reciprocal),
    .mean       (freq_mean)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mean_valid   <= 1'b0;
      result_valid <= 1'b0;
      read_entry   <= 1'b0;
      pulse_valid  <= 1'b0;
    end else begin
      mean_valid   <= marker_event[LAST];
      result_valid <= mean_valid;
      if (mean_valid) begin
        read_entry <= ~read_entry;
      end
      pulse_valid  <= result_valid;
    end
  end

  // Choose means or last values
  // The next pulse's first sample updates the sum registers at the end of this cycle
  // at the earliest, so they still hold this pulse's last values here.
  dfs_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (mean_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_slope <= entry_short[read_entry] ? last_slope : slope_mean;
    result_freq  <= (entry_short[read_entry] && !entry_freq_counted[read_entry]) ? last_freq : freq_mean;
    result_width <= entry_width[read_entry];
    result_cut   <= entry_cut[read_entry];
    result_cont  <= entry_cont[read_entry];
    result_short <= entry_short[read_entry];
  end

  // Drive the event ports, zero between events
  dfs_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (result_valid | pulse_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_slope <= '0;
      pulse_freq  <= '0;
      pulse_width <= '0;
      pulse_cut   <= 1'b0;
      pulse_cont  <= 1'b0;
      pulse_short <= 1'b0;
    end else if (result_valid) begin
      pulse_slope <= result_slope;
      pulse_freq  <= result_freq;
      pulse_width <= result_width;
      pulse_cut   <= result_cut;
      pulse_cont  <= result_cont;
      pulse_short <= result_short;
    end else begin
      pulse_slope <= '0;
      pulse_freq  <= '0;
      pulse_width <= '0;
      pulse_cut   <= 1'b0;
      pulse_cont  <= 1'b0;
      pulse_short <= 1'b0;
    end
  end

endmodule
