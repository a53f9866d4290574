// Width-weighted mean of two values
module dfs_weighted_mean (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [15:0] first_value,
  input  logic [15:0] first_weight,
  input  logic [15:0] second_value,
  input  logic [15:0] second_weight,
  output logic        done,
  output logic [15:0] mean,
  output logic [16:0] weight_sum
);

  logic        multiplying;
  logic [3:0]  step;
  logic [16:0] value_sum;
  logic [32:0] addend;
  logic [32:0] accumulator;
  logic        datapath_clk;

  logic        divide_start;
  logic        divide_done;
  logic [31:0] magnitude;
  logic [15:0] quotient;
  logic        negative;

  // Sequence the products, then the division
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplying  <= 1'b0;
      step         <= 4'd0;
      divide_start <= 1'b0;
      done         <= 1'b0;
    end else begin
      divide_start <= multiplying && step == 4'd15;
      done         <= divide_done;
      if (start) begin
        multiplying <= 1'b1;
        step        <= 4'd0;
      end else if (multiplying) begin
        multiplying <= step != 4'd15;
        step        <= step + 4'd1;
      end
    end
  end

  // Form both products in one pass
  // Weight bits are taken most significant first, one bit of each weight a step. The sum of the
  // two values is formed at the start, so every step needs only one carry-propagate adder.
  always_comb begin
    case ({first_weight[~step], second_weight[~step]})
      2'b10:   addend = {{17{first_value[15]}}, first_value};
      2'b01:   addend = {{17{second_value[15]}}, second_value};
      2'b11:   addend = {{16{value_sum[16]}}, value_sum};
      default: addend = 33'd0;
    endcase
  end

  dfs_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (start | multiplying | divide_done),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // Inputs must stay stable until done.
  always_ff @(posedge datapath_clk) begin
    if (start) begin
      accumulator <= 33'd0;
      weight_sum  <= {1'b0, first_weight} + {1'b0, second_weight};
      value_sum   <= {first_value[15], first_value} + {second_value[15], second_value};
    end else if (multiplying) begin
      accumulator <= {accumulator[31:0], 1'b0} + addend;
    end
    if (divide_done) begin
      mean <= negative ? 16'd0 - quotient : quotient;
    end
  end

  // Divide the magnitude and restore the sign
  // The mean of two 16-bit values fits in 16 bits, so the upper half of the magnitude
  // is already less than the weight sum and only 16 quotient bits are found.
  assign negative  = accumulator[32];
  assign magnitude = negative ? 32'd0 - accumulator[31:0] : accumulator[31:0];

  dfs_divider #(
    .DIVIDEND_WIDTH (16),
    .DIVISOR_WIDTH  (17)
  ) u_divider (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (divide_start),
    .dividend_high ({1'b0, magnitude[31:16]}),
    .dividend      (magnitude[15:0]),
    .divisor       (weight_sum),
    .done          (divide_done),
    .quotient      (quotient)
  );

endmodule
