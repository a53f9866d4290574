// Fit window and burst entry memory
module dfs_sram_256x32 #(
  parameter bit PORT0_READS = 1'b1,
  parameter bit PORT1_USED  = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        p0_select,
  input  logic        p0_write,
  input  logic [7:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_select,
  input  logic [7:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  logic        p0_clk;
  logic        p1_clk;
  logic        p0_accessed;
  logic        p1_accessed;
  logic        port0_read_issued;
  logic [31:0] p0_dout;
  logic [31:0] p1_dout;

  // Clock each port in the cycles that access it and the cycle after each
  // The macro holds a port's wordline open while its clock is low, from the select registered at the
  // rising edge, so each access needs the next edge to close the row. These registers have no reset, so
  // that an access cut short by a reset still gets that edge.
  always_ff @(posedge clk) begin
    p0_accessed <= p0_select;
  end

  if (PORT1_USED) begin : g_port1_access
    always_ff @(posedge clk) begin
      p1_accessed <= p1_select;
    end
  end else begin : g_port1_idle
    assign p1_accessed = 1'b0;
  end

  dfs_clock_gate u_port0_gate (
    .clk         (clk),
    .enable      (p0_select | p0_accessed),
    .test_enable (scan_en),
    .gated_clk   (p0_clk)
  );

  // Clock an unused port only in the cycle after a port 0 read
  // The timer counts a clock pin tied to a constant as an unclocked register pin, so clk1 stays clocked,
  // with csb1 held high, at the rate of the reads.
  dfs_clock_gate u_port1_gate (
    .clk         (clk),
    .enable      (PORT1_USED ? p1_select | p1_accessed : port0_read_issued),
    .test_enable (scan_en),
    .gated_clk   (p1_clk)
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (p0_clk),
    .csb0   (~p0_select),
    .web0   (~p0_write),
    .wmask0 (4'hf),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (p0_dout),
    .clk1   (p1_clk),
    .csb1   (PORT1_USED ? ~p1_select : 1'b1),
    .addr1  (PORT1_USED ? p1_addr : 8'd0),
    .dout1  (p1_dout)
  );

  // Capture read data at the pins, clocked only in the cycle that a read returns
  // The macro drives dout after the falling edge, so these registers get half a cycle.
  if (PORT0_READS) begin : g_port0_read
    logic capture_clk;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        port0_read_issued <= 1'b0;
      end else begin
        port0_read_issued <= p0_select & ~p0_write;
      end
    end

    dfs_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (port0_read_issued),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      p0_rdata <= p0_dout;
    end
  end else begin : g_port0_write_only
    assign port0_read_issued = 1'b0;
    assign p0_rdata          = '0;
  end

  if (PORT1_USED) begin : g_port1_read
    logic read_issued;
    logic capture_clk;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_issued <= 1'b0;
      end else begin
        read_issued <= p1_select;
      end
    end

    dfs_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_issued),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      p1_rdata <= p1_dout;
    end
  end else begin : g_port1_unused
    assign p1_rdata = '0;
  end

endmodule
