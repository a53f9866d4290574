// Lagged conjugate product and power
module dfs_lag_product (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic [3:0]  in_lag,
  input  logic        in_restart,
  output logic        out_valid,
  output logic [24:0] out_real,
  output logic [24:0] out_imag,
  output logic [15:0] out_power,
  output logic [3:0]  out_lag,
  output logic        out_restart
);

  logic [15:0][23:0] history;
  logic [4:0]  history_depth;
  logic [23:0] lagged;
  logic        operand_clk;
  logic        operand_valid;
  logic signed [11:0] current_i;
  logic signed [11:0] current_q;
  logic signed [11:0] lagged_i;
  logic signed [11:0] lagged_q;
  logic [3:0]  operand_lag;
  logic        operand_restart;

  logic        multiply_clk;
  logic        multiply_valid;
  logic signed [23:0] product_ii;
  logic signed [23:0] product_qq;
  logic signed [23:0] product_qi;
  logic signed [23:0] product_iq;
  logic signed [23:0] square_i;
  logic signed [23:0] square_q;
  logic [3:0]  multiply_lag;
  logic        multiply_restart;

  logic        sum_clk;
  logic signed [24:0] real_sum;
  logic signed [24:0] imag_sum;
  logic [23:0] power_rounded;

  // Select the sample taken lag samples earlier
  // Entries not yet written since reset read as zero, so the delay line needs no reset.
  always_comb begin
    lagged = history[in_lag];
    if (history_depth <= {1'b0, in_lag}) begin
      lagged = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_depth  <= '0;
      operand_valid  <= 1'b0;
      multiply_valid <= 1'b0;
      out_valid      <= 1'b0;
    end else begin
      if (in_valid && !history_depth[4]) begin
        history_depth <= history_depth + 5'd1;
      end
      operand_valid  <= in_valid;
      multiply_valid <= operand_valid;
      out_valid      <= multiply_valid;
    end
  end

  // Operand registers and delay line
  dfs_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    history         <= {history[14:0], in_i, in_q};
    current_i       <= in_i;
    current_q       <= in_q;
    lagged_i        <= lagged[23:12];
    lagged_q        <= lagged[11:0];
    operand_lag     <= in_lag;
    operand_restart <= in_restart;
  end

  // Multiply
  dfs_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    product_ii       <= current_i * lagged_i;
    product_qq       <= current_q * lagged_q;
    product_qi       <= current_q * lagged_i;
    product_iq       <= current_i * lagged_q;
    square_i         <= current_i * current_i;
    square_q         <= current_q * current_q;
    multiply_lag     <= operand_lag;
    multiply_restart <= operand_restart;
  end

  // Sum into product and rounded power
  assign real_sum = product_ii + product_qq;
  assign imag_sum = product_qi - product_iq;
  assign power_rounded = square_i + square_q + 24'd128;

  dfs_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (multiply_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    out_real    <= real_sum;
    out_imag    <= imag_sum;
    out_power   <= power_rounded[23:8];
    out_lag     <= multiply_lag;
    out_restart <= multiply_restart;
  end

endmodule
