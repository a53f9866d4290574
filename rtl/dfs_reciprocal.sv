// Pipelined radix-4 reciprocal
module dfs_reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [15:0] divisor,
  output logic [24:0] quotient
);

  localparam int STAGES = 11;

  // One radix-4 digit of restoring division, quotient digit over remainder
  function automatic logic [17:0] divide_digit(input logic [15:0] remainder, input logic [15:0] divisor_value);
    logic [18:0] shifted;
    logic [18:0] less_one;
    logic [18:0] less_two;
    logic [18:0] less_three;
    shifted = {1'b0, remainder, 2'b00};
    less_one = shifted - {3'b000, divisor_value};
    less_two = shifted - {2'b00, divisor_value, 1'b0};
    less_three = shifted - {3'b000, divisor_value} - {2'b00, divisor_value, 1'b0};
    if (!less_three[18]) begin
      return {2'd3, less_three[15:0]};
    end else if (!less_two[18]) begin
      return {2'd2, less_two[15:0]};
    end else if (!less_one[18]) begin
      return {2'd1, less_one[15:0]};
    end
    return {2'd0, shifted[15:0]};
  endfunction

  logic [STAGES:0]          stage_clk;
  logic [STAGES-1:0]        stage_valid;
  logic [STAGES-1:0][15:0]  stage_divisor;
  logic [STAGES-1:1][15:0]  stage_remainder;
  logic [STAGES-1:1][24:0]  stage_quotient;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid[0] <= 1'b0;
    end else begin
      stage_valid[0] <= start;
    end
  end

  dfs_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[0])
  );

  always_ff @(posedge stage_clk[0]) begin
    stage_divisor[0] <= divisor;
  end

  // One digit a stage after the first
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic [15:0] remainder_in;
    logic [24:0] quotient_in;
    logic [17:0] digit;

    // Take the first two digits in one stage
    // The remainder is below 16 there, so these digits compare only a few bits of the divisor.
    if (s == 0) begin : g_top
      logic [17:0] top_digit;
      assign top_digit    = divide_digit({15'd0, stage_divisor[0] != 16'd1}, stage_divisor[0]);
      assign remainder_in = {12'd0, top_digit[3:0]};
      assign quotient_in  = {22'd0, stage_divisor[0] == 16'd1, top_digit[17:16]};
    end else begin : g_inner
      assign remainder_in = stage_remainder[s];
      assign quotient_in  = stage_quotient[s];
    end

    assign digit = divide_digit(remainder_in, stage_divisor[s]);

    dfs_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s+1])
    );

    if (s < STAGES - 1) begin : g_pass
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          stage_valid[s+1] <= 1'b0;
        end else begin
          stage_valid[s+1] <= stage_valid[s];
        end
      end

      always_ff @(posedge stage_clk[s+1]) begin
        stage_divisor[s+1]   <= stage_divisor[s];
        stage_remainder[s+1] <= digit[15:0];
        stage_quotient[s+1]  <= {quotient_in[22:0], digit[17:16]};
      end
    end else begin : g_last
      always_ff @(posedge stage_clk[s+1]) begin
        quotient <= {quotient_in[22:0], digit[17:16]};
      end
    end
  end

endmodule
