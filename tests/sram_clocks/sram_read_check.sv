// SRAM read data checks

`timescale 1ns/100fs

module sram_read_check #(
  parameter string INSTANCE = "",
  parameter int PORT = 0,
  parameter int ADDR_BITS = 8,
  parameter real SAMPLE_NS = 0.5,
  parameter int REPORT_LIMIT = 10
) (
  input logic                 clk,
  input logic                 rst_n,
  input logic                 checking,
  input logic                 read,
  input logic [ADDR_BITS-1:0] addr,
  input logic [31:0]          expected,
  input logic                 known,
  input logic [31:0]          data
);

  int reads = 0;
  int returns = 0;
  int compared = 0;
  int skipped = 0;
  int cut_reads = 0;
  int edges = 0;
  int failures = 0;

  bit pending = 1'b0;
  logic [ADDR_BITS-1:0] pending_addr;
  logic [31:0] pending_expected;
  bit pending_known = 1'b0;
  int changes = 0;
  realtime change_time = 0.0;
  bit reset_seen = 1'b0;

  // Report one failure
  task automatic report(realtime at, string message);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("sram_clocks: error at %0.4f ns, %s port %0d (read data): %s", at, INSTANCE, PORT, message);
    if (failures == REPORT_LIMIT)
      $display("sram_clocks: further read errors of %s port %0d are counted only", INSTANCE, PORT);
  endtask

  // Note each change of the read data
  always @(data) begin
    changes++;
    change_time = $realtime;
  end

  always @(negedge rst_n) begin
    reset_seen = 1'b1;
  end

  // Check each clk edge after the read registers have taken their data
  // A read taken at one edge returns at the next, unless a reset came between the two.
  always @(posedge clk) begin
    realtime edge_time;
    bit read_now;
    logic [ADDR_BITS-1:0] addr_now;
    logic [31:0] expected_now;
    bit known_now;
    bit cut;
    bit returning;

    edge_time = $realtime;
    read_now = read === 1'b1 && rst_n === 1'b1;
    addr_now = addr;
    expected_now = expected;
    known_now = known === 1'b1;
    cut = reset_seen || !rst_n;
    reset_seen = 1'b0;
    #(SAMPLE_NS);

    returning = pending && !cut;
    if (checking) begin
      edges++;
      if (pending && cut)
        cut_reads++;

      // Data moves only when a read returns
      if (changes > 0 && !returning)
        report(edge_time, $sformatf("the read data changed to %h with no read returning", data));
      else if (changes > 1 || (changes == 1 && change_time != edge_time))
        report(change_time, $sformatf("the read data changed to %h between clk edges", data));

      // Returned word against the bench's own writes
      if (returning) begin
        returns++;
        if (!pending_known) begin
          skipped++;
        end else begin
          compared++;
          if (data !== pending_expected)
            report(edge_time, $sformatf("the read of address %0d returned %h, %h expected",
                                        pending_addr, data, pending_expected));
        end
      end
      if (read_now)
        reads++;
    end

    changes = 0;
    pending = read_now;
    pending_addr = addr_now;
    pending_expected = expected_now;
    pending_known = known_now;
  end

endmodule
