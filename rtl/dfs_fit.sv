// Sliding least-squares fit
module dfs_fit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lookahead_valid,
  input  logic        in_valid,
  input  logic [15:0] in_freq,
  input  logic [15:0] in_power,
  input  logic        in_restart,
  output logic [15:0] out_slope,
  output logic [15:0] out_intercept,
  output logic [15:0] out_freq
);

  // 1,572,888 = round(2^42 / 2,796,160) = 2^20 + 2^19 + 2^4 + 2^3
  localparam int SLOPE_SHIFT_A = 20;
  localparam int SLOPE_SHIFT_B = 19;
  localparam int SLOPE_SHIFT_C = 4;
  localparam int SLOPE_SHIFT_D = 3;

  logic [7:0]         write_pointer;
  logic [7:0]         read_pointer;
  logic [31:0]        old_word;
  logic [8:0]         fill;
  logic               window_full;
  logic signed [15:0] y_new;
  logic signed [15:0] y_old;

  logic               term_clk;
  logic               term_valid;
  logic signed [16:0] difference;
  logic signed [24:0] total;
  logic               term_restart;
  logic [15:0]        term_freq;

  logic               sum_clk;
  logic               sum_valid;
  logic signed [23:0] sum0;
  logic signed [31:0] sum1;
  logic [15:0]        sum_freq;

  logic               moment_clk;
  logic               moment_valid;
  logic signed [23:0] intercept_rounded;
  logic signed [33:0] moment;
  logic [15:0]        moment_intercept;
  logic [15:0]        moment_freq;

  logic               slope_clk;
  logic signed [55:0] slope_product;
  logic signed [23:0] slope_wide;
  logic [15:0]        slope_saturated;

  // Fit window memory
  // The read runs two stages ahead of the write, so the word read for a sample is
  // the one it will overwrite, and the two ports never address one word in a cycle.
  dfs_sram_256x32 #(
    .PORT0_READS (1'b0)
  ) u_window (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .p0_select (in_valid),
    .p0_write  (1'b1),
    .p0_addr   (write_pointer),
    .p0_wdata  ({in_power, in_freq}),
    .p0_rdata  (),
    .p1_select (lookahead_valid),
    .p1_addr   (read_pointer),
    .p1_rdata  (old_word)
  );

  // Count samples since the last restart, up to a full window
  assign window_full = fill[8] & ~in_restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
      term_valid    <= 1'b0;
      sum_valid     <= 1'b0;
      moment_valid  <= 1'b0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (lookahead_valid) begin
        read_pointer <= read_pointer + 8'd1;
      end
      if (in_valid && in_restart) begin
        fill <= 9'd1;
      end else if (in_valid && !fill[8]) begin
        fill <= fill + 9'd1;
      end
      term_valid   <= in_valid;
      sum_valid    <= term_valid;
      moment_valid <= sum_valid;
    end
  end

  // Form entering and leaving terms
  // The leaving sample is zero until the window has been filled since the restart,
  // because the memory still holds older samples.
  assign y_new = in_freq;
  assign y_old = window_full ? old_word[15:0] : 16'sd0;

  dfs_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge term_clk) begin
    difference   <= y_new - y_old;
    total        <= y_old + (y_new <<< 8) - y_new;
    term_restart <= in_restart;
    term_freq    <= in_freq;
  end

  // Update both sums in one cycle
  dfs_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (term_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (term_restart) begin
      sum0 <= difference;
      sum1 <= total;
    end else begin
      sum0 <= sum0 + difference;
      sum1 <= sum1 - sum0 + total;
    end
    sum_freq <= term_freq;
  end

  // Form the slope numerator and the intercept
  assign intercept_rounded = sum0 + 24'sd128;

  dfs_clock_gate u_moment_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (moment_clk)
  );

  always_ff @(posedge moment_clk) begin
    moment           <= (sum1 <<< 1) - (sum0 <<< 8) + sum0;
    moment_intercept <= intercept_rounded[23:8];
    moment_freq      <= sum_freq;
  end

  // Scale to slope units and saturate
  assign slope_product = (moment <<< SLOPE_SHIFT_A) + (moment <<< SLOPE_SHIFT_B)
                       + (moment <<< SLOPE_SHIFT_C) + (moment <<< SLOPE_SHIFT_D)
                       + 56'sd2147483648;
  assign slope_wide = slope_product[55:32];

  always_comb begin
    if (slope_wide > 24'sd32767) begin
      slope_saturated = 16'h7fff;
    end else if (slope_wide < -24'sd32768) begin
      slope_saturated = 16'h8000;
    end else begin
      slope_saturated = slope_wide[15:0];
    end
  end

  dfs_clock_gate u_slope_gate (
    .clk         (clk),
    .enable      (moment_valid),
    .test_enable (scan_en),
    .gated_clk   (slope_clk)
  );

  always_ff @(posedge slope_clk) begin
    out_slope     <= slope_saturated;
    out_intercept <= moment_intercept;
    out_freq      <= moment_freq;
  end

endmodule
