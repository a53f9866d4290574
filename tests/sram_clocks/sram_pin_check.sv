// SRAM clock pin checks

`timescale 1ns/100fs

module sram_pin_check #(
  parameter string INSTANCE = "",
  parameter int PORT = 0,
  parameter bit UNUSED = 1'b0,
  parameter real SAMPLE_NS = 0.5,
  parameter int REPORT_LIMIT = 10
) (
  input logic clk,
  input logic rst_n,
  input logic checking,
  input logic pin,
  input logic csb,
  input logic select
);

  int rises = 0;
  int accesses = 0;
  int closings = 0;
  int reset_closings = 0;
  int cut_accesses = 0;
  int checks = 0;
  int failures = 0;

  bit rose = 1'b0;
  logic csb_at_rise = 1'b1;
  bit access_open = 1'b0;
  bit selected_before = 1'b0;
  bit reset_seen = 1'b0;

  // Report one failure
  task automatic report(realtime at, string message);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("sram_clocks: error at %0.4f ns, %s port %0d (clk%0d): %s", at, INSTANCE, PORT, PORT, message);
    if (failures == REPORT_LIMIT)
      $display("sram_clocks: further errors of %s port %0d are counted only", INSTANCE, PORT);
  endtask

  // Note each rise of the pin
  always @(posedge pin) begin
    rose = 1'b1;
    csb_at_rise = csb;
    if (checking && clk !== 1'b1)
      report($realtime, "the pin rose while clk was low");
  end

  // Flag an unknown pin
  always @(pin) begin
    if (checking && pin !== 1'b0 && pin !== 1'b1)
      report($realtime, $sformatf("the pin is %b", pin));
  end

  always @(negedge rst_n) begin
    reset_seen = 1'b1;
  end

  // Check each clk edge after the pin has had its rise
  // The select is taken at the edge itself, since the bench changes it only after the edge.
  always @(posedge clk) begin
    realtime edge_time;
    bit selected_now;
    bit cut;

    edge_time = $realtime;
    selected_now = select === 1'b1;
    cut = reset_seen || !rst_n;
    reset_seen = 1'b0;
    #(SAMPLE_NS);

    if (checking) begin
      // Closing edge of the previous access
      if (access_open) begin
        checks++;
        if (cut)
          cut_accesses++;
        if (rose) begin
          closings++;
          if (cut)
            reset_closings++;
        end else begin
          report(edge_time, $sformatf("clk%0d rose with csb%0d low at the previous clk edge and did not rise at this one",
                                      PORT, PORT));
        end
      end

      // No edge without an access
      if (rose) begin
        rises++;
        checks++;
        if (UNUSED) begin
          if (!selected_before)
            report(edge_time, "the unused port was clocked in a cycle that does not follow a port 0 read");
          if (csb_at_rise !== 1'b1)
            report(edge_time, $sformatf("csb%0d was %b when clk%0d rose", PORT, csb_at_rise, PORT));
        end else if (!selected_now && !selected_before) begin
          report(edge_time, "the port was clocked with no select in this cycle or the one before");
        end
        if (csb_at_rise === 1'b0)
          accesses++;
      end
    end

    access_open = rose && csb_at_rise === 1'b0;
    selected_before = selected_now;
    rose = 1'b0;
  end

endmodule
