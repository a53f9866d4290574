// Sequential unsigned divider
module dfs_divider #(
  parameter int DIVIDEND_WIDTH = 33,
  parameter int DIVISOR_WIDTH  = 17
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      start,
  input  logic [DIVISOR_WIDTH-1:0]  dividend_high,
  input  logic [DIVIDEND_WIDTH-1:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0]  divisor,
  output logic                      done,
  output logic [DIVIDEND_WIDTH-1:0] quotient
);

  localparam int STEP_WIDTH = $clog2(DIVIDEND_WIDTH + 1);

  logic                     busy;
  logic [STEP_WIDTH-1:0]    steps_left;
  logic [DIVISOR_WIDTH:0]   remainder;
  logic [DIVISOR_WIDTH+1:0] shifted;
  logic [DIVISOR_WIDTH+1:0] addend;
  logic [DIVISOR_WIDTH+1:0] next_remainder;
  logic                     datapath_clk;

  // Find one quotient bit a cycle, most significant first
  // The remainder is not restored after a negative step. The next step adds the divisor
  // instead, so the sign of the sum goes straight into the registers with no select after it.
  assign shifted        = {remainder, quotient[DIVIDEND_WIDTH-1]};
  assign addend         = remainder[DIVISOR_WIDTH] ? {2'b00, divisor} : ~{2'b00, divisor};
  assign next_remainder = shifted + addend + {{(DIVISOR_WIDTH + 1){1'b0}}, !remainder[DIVISOR_WIDTH]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      done       <= 1'b0;
      steps_left <= '0;
    end else begin
      done <= busy && steps_left == STEP_WIDTH'(1);
      if (start) begin
        busy       <= 1'b1;
        steps_left <= STEP_WIDTH'(DIVIDEND_WIDTH);
      end else if (busy) begin
        busy       <= steps_left != STEP_WIDTH'(1);
        steps_left <= steps_left - STEP_WIDTH'(1);
      end
    end
  end

  // Hold the datapath between divisions
  dfs_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (start | busy),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // The divisor input must stay stable until done.
  // The high part of the dividend must be less than the divisor, so that the quotient fits.
  always_ff @(posedge datapath_clk) begin
    if (start) begin
      remainder <= {1'b0, dividend_high};
      quotient  <= dividend;
    end else begin
      remainder <= next_remainder[DIVISOR_WIDTH:0];
      quotient  <= {quotient[DIVIDEND_WIDTH-2:0], !next_remainder[DIVISOR_WIDTH+1]};
    end
  end

endmodule
