// Pulse record memory slice
module dfs_sram_512x32 (
  input  logic        clk,
  input  logic        select,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] dout;
  logic [31:0] unused_dout;

  // Tie off the read-only port, keeping its clock pin on the clock so that no macro pin is unclocked
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~select),
    .web0   (~write),
    .wmask0 (4'hf),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (dout),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (unused_dout)
  );

  // Capture read data at the pins
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

endmodule
