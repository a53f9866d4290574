// Pulse record memory slice
module dfs_sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        select,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic        port0_clk;
  logic        port1_clk;
  logic        accessed;
  logic        read_issued;
  logic        capture_clk;
  logic [31:0] dout;
  logic [31:0] unused_dout;

  // Clock the macro in the cycles that access it and the cycle after each
  // The macro holds its wordline open while its clock is low, from the select registered at the rising
  // edge, so each access needs the next edge to close the row. The register has no reset, so that an
  // access cut short by a reset still gets that edge.
  always_ff @(posedge clk) begin
    accessed <= select;
  end

  dfs_clock_gate u_port0_gate (
    .clk         (clk),
    .enable      (select | accessed),
    .test_enable (scan_en),
    .gated_clk   (port0_clk)
  );

  // Clock the unused port only in the cycle after a read
  // The timer counts a clock pin tied to a constant as an unclocked register pin, so clk1 stays clocked,
  // with csb1 held high, at the rate of the reads.
  dfs_clock_gate u_port1_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clk   (port1_clk)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (port0_clk),
    .csb0   (~select),
    .web0   (~write),
    .wmask0 (4'hf),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (dout),
    .clk1   (port1_clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (unused_dout)
  );

  // Follow each read to the cycle its data returns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= select & ~write;
    end
  end

  dfs_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // Capture read data at the pins
  // The macro drives dout after the falling edge, so these registers get half a cycle.
  always_ff @(posedge capture_clk) begin
    rdata <= dout;
  end

endmodule
