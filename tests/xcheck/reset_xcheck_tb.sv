// Unknown outputs after reset

`timescale 1ns/1ps

`ifndef DUT
`define DUT petrolia_dfs
`endif

module reset_xcheck_tb;

  localparam real DFS_PERIOD_NS = 13.0208;
  localparam real REG_PERIOD_NS = 20.0;
  localparam real REG_PHASE_NS = 7.3;
  localparam real DRIVE_SKEW_NS = 1.0;
  localparam int RESET_REG_CYCLES = 4;
  localparam int ACK_TIMEOUT_CYCLES = 200;
  localparam int REPORT_LIMIT = 20;
  localparam int PULSE_SAMPLES = 48;
  localparam int QUIET_SAMPLES = 16;
  localparam real AMPLITUDE = 1500.0;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_PULSES0 = 8'h22;

  // Clocks and resets
  logic clk_dfs = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_dfs_n = 1'b1;
  logic rst_reg_n = 1'b1;

  // Inputs
  logic [11:0] seg0_i = '0;
  logic [11:0] seg0_q = '0;
  logic seg0_valid = 1'b0;
  logic [11:0] seg1_i = '0;
  logic [11:0] seg1_q = '0;
  logic seg1_valid = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;

  // Outputs
  logic evt_pulse0_valid;
  logic [15:0] evt_pulse0_slope;
  logic [15:0] evt_pulse0_freq;
  logic [15:0] evt_pulse0_width;
  logic evt_pulse0_cut;
  logic evt_pulse0_cont;
  logic evt_pulse0_short;
  logic evt_pulse1_valid;
  logic [15:0] evt_pulse1_slope;
  logic [15:0] evt_pulse1_freq;
  logic [15:0] evt_pulse1_width;
  logic evt_pulse1_cut;
  logic evt_pulse1_cont;
  logic evt_pulse1_short;
  logic evt_detect;
  logic evt_detect_lane;
  logic [7:0] evt_detect_count;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0] scan_out;

  // Start the clocks with the resets, so that no flop is clocked from its unknown power-up state
  // before reset. Clocking it earlier lets optimistic RTL give it a value that no reset gave.
  bit clocks_on = 1'b0;

  initial begin
    wait (clocks_on);
    forever #(DFS_PERIOD_NS / 2.0) clk_dfs = ~clk_dfs;
  end

  initial begin
    wait (clocks_on);
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;
  end

  `DUT dut (
    .clk_dfs          (clk_dfs),
    .clk_reg          (clk_reg),
    .rst_dfs_n        (rst_dfs_n),
    .rst_reg_n        (rst_reg_n),
    .seg0_i           (seg0_i),
    .seg0_q           (seg0_q),
    .seg0_valid       (seg0_valid),
    .seg1_i           (seg1_i),
    .seg1_q           (seg1_q),
    .seg1_valid       (seg1_valid),
    .evt_pulse0_valid (evt_pulse0_valid),
    .evt_pulse0_slope (evt_pulse0_slope),
    .evt_pulse0_freq  (evt_pulse0_freq),
    .evt_pulse0_width (evt_pulse0_width),
    .evt_pulse0_cut   (evt_pulse0_cut),
    .evt_pulse0_cont  (evt_pulse0_cont),
    .evt_pulse0_short (evt_pulse0_short),
    .evt_pulse1_valid (evt_pulse1_valid),
    .evt_pulse1_slope (evt_pulse1_slope),
    .evt_pulse1_freq  (evt_pulse1_freq),
    .evt_pulse1_width (evt_pulse1_width),
    .evt_pulse1_cut   (evt_pulse1_cut),
    .evt_pulse1_cont  (evt_pulse1_cont),
    .evt_pulse1_short (evt_pulse1_short),
    .evt_detect       (evt_detect),
    .evt_detect_lane  (evt_detect_lane),
    .evt_detect_count (evt_detect_count),
    .reg_req          (reg_req),
    .reg_ack          (reg_ack),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Output check
  localparam int OUTPUTS = 20;

  bit checking = 1'b0;
  int checks = 0;
  int unknowns = 0;
  string names[OUTPUTS];
  real first_unknown[OUTPUTS];
  real last_unknown[OUTPUTS];

  initial
    for (int index = 0; index < OUTPUTS; index++)
      first_unknown[index] = -1.0;

  task automatic inspect(input int index, input string name, input bit unknown, input string value,
                         input string clock);
    names[index] = name;
    if (unknown) begin
      unknowns++;
      if (first_unknown[index] < 0.0)
        first_unknown[index] = $realtime;
      last_unknown[index] = $realtime;
      if (unknowns <= REPORT_LIMIT)
        $display("xcheck: %0.1f ns, %s edge: %s is %s", $realtime, clock, name, value);
    end
  endtask

`define INSPECT(index, port) inspect(index, `"port`", $isunknown(port), $sformatf("%b", port), clock)

  task automatic inspect_all(input string clock);
    checks++;
    `INSPECT(0, reg_ack);
    `INSPECT(1, reg_rdata);
    `INSPECT(2, evt_pulse0_valid);
    `INSPECT(3, evt_pulse0_slope);
    `INSPECT(4, evt_pulse0_freq);
    `INSPECT(5, evt_pulse0_width);
    `INSPECT(6, evt_pulse0_cut);
    `INSPECT(7, evt_pulse0_cont);
    `INSPECT(8, evt_pulse0_short);
    `INSPECT(9, evt_pulse1_valid);
    `INSPECT(10, evt_pulse1_slope);
    `INSPECT(11, evt_pulse1_freq);
    `INSPECT(12, evt_pulse1_width);
    `INSPECT(13, evt_pulse1_cut);
    `INSPECT(14, evt_pulse1_cont);
    `INSPECT(15, evt_pulse1_short);
    `INSPECT(16, evt_detect);
    `INSPECT(17, evt_detect_lane);
    `INSPECT(18, evt_detect_count);
    // Skip scan_out, which follows the unreset tail flop of its chain once scan is inserted

  endtask

  // Sample every output on the falling edge of each clock
  always @(negedge clk_dfs)
    if (checking)
      inspect_all("clk_dfs");

  always @(negedge clk_reg)
    if (checking)
      inspect_all("clk_reg");

  // Event count
  int pulse_events[2] = '{0, 0};

  always @(negedge clk_dfs)
    if (checking) begin
      if (evt_pulse0_valid === 1'b1)
        pulse_events[0]++;
      if (evt_pulse1_valid === 1'b1)
        pulse_events[1]++;
    end

  // Step to the drive point of a cycle
  task automatic next_dfs();
    @(posedge clk_dfs);
    #(DRIVE_SKEW_NS);
  endtask

  task automatic next_reg();
    @(posedge clk_reg);
    #(DRIVE_SKEW_NS);
  endtask

  // Four-phase register access
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int cycles;
    next_reg();
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : '0;
    reg_req = 1'b1;

    cycles = 0;
    do begin
      @(negedge clk_reg);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < ACK_TIMEOUT_CYCLES);
    read_data = reg_rdata;
    if (reg_ack !== 1'b1)
      $display("xcheck: no reg_ack for address %h after %0d clk_reg cycles", address, cycles);

    next_reg();
    reg_req = 1'b0;
    cycles = 0;
    do begin
      @(negedge clk_reg);
      cycles++;
    end while (reg_ack !== 1'b0 && cycles < ACK_TIMEOUT_CYCLES);
    if (reg_ack !== 1'b0)
      $display("xcheck: reg_ack stays %b after the access to address %h", reg_ack, address);
  endtask

  // Chirp samples, rising on lane 0 and falling on lane 1
  task automatic drive_pulse();
    real phase[2] = '{0.0, 0.0};
    real step[2] = '{0.05, 0.6};
    real slope[2] = '{0.004, -0.004};
    for (int sample = 0; sample < PULSE_SAMPLES + QUIET_SAMPLES; sample++) begin
      real amplitude = sample < PULSE_SAMPLES ? AMPLITUDE : 0.0;
      next_dfs();
      seg0_i = 12'($rtoi(amplitude * $cos(phase[0])));
      seg0_q = 12'($rtoi(amplitude * $sin(phase[0])));
      seg1_i = 12'($rtoi(amplitude * $cos(phase[1])));
      seg1_q = 12'($rtoi(amplitude * $sin(phase[1])));
      seg0_valid = 1'b1;
      seg1_valid = 1'b1;
      for (int lane = 0; lane < 2; lane++) begin
        phase[lane] += step[lane];
        step[lane] += slope[lane];
      end
    end
    next_dfs();
    seg0_valid = 1'b0;
    seg1_valid = 1'b0;
    seg0_i = '0;
    seg0_q = '0;
    seg1_i = '0;
    seg1_q = '0;
  endtask

  int cycles_after_reset;
  logic [31:0] unused;
  logic [31:0] pulses;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles_after_reset))
      cycles_after_reset = 400;

    // Hold the resets high first, so that every flop behind a clock gate sees a falling reset edge
    #(3 * REG_PERIOD_NS);
    $display("xcheck: %0.1f ns: both resets asserted for %0d clk_reg cycles", $realtime, RESET_REG_CYCLES);
    rst_dfs_n = 1'b0;
    rst_reg_n = 1'b0;
    clocks_on = 1'b1;
    #(RESET_REG_CYCLES * REG_PERIOD_NS);
    rst_dfs_n = 1'b1;
    rst_reg_n = 1'b1;
    checking = 1'b1;
    $display("xcheck: %0.1f ns: resets released, checking every output on both clocks", $realtime);

    fork
      begin
        repeat (cycles_after_reset) @(posedge clk_dfs);
      end
      begin
        // Enable both lanes, feed a pulse and read a counter
        access(1'b1, ADDR_CTRL, 32'h3, unused);
        $display("xcheck: %0.1f ns: lanes enabled", $realtime);
        drive_pulse();
        $display("xcheck: %0.1f ns: %0d samples fed to each lane", $realtime, PULSE_SAMPLES + QUIET_SAMPLES);
        repeat (40) next_dfs();
        access(1'b0, ADDR_PULSES0, 32'h0, pulses);
        $display("xcheck: %0.1f ns: PULSES0 reads %h", $realtime, pulses);
      end
    join

    $display("xcheck: %0d checks, pulse events %0d and %0d", checks, pulse_events[0], pulse_events[1]);
    if (unknowns == 0) begin
      $display("xcheck: PASS, no output unknown in %0d clk_dfs cycles after reset", cycles_after_reset);
    end else begin
      for (int index = 0; index < OUTPUTS; index++)
        if (first_unknown[index] >= 0.0)
          $display("xcheck: %s unknown from %0.1f ns to %0.1f ns", names[index], first_unknown[index],
                   last_unknown[index]);
      $display("xcheck: FAIL, %0d unknown output values", unknowns);
    end
    $finish;
  end

endmodule
