// Petrolia-DFS top-level testbench

`timescale 1ns/1ps

module petrolia_dfs_tb;

  // Sizes and limits
  localparam int STIM_DEPTH = 1 << 20;
  localparam int EVENT_DEPTH = 1 << 14;
  localparam int DETECT_DEPTH = 1 << 12;
  localparam int LATENCY_LIMIT = 24;
  localparam int EVENT_SPACING = 9;
  localparam int NARROWEST_RECORD = 8;
  // A register line of a case holds the lanes idle for 64 cycles, or longer if its
  // access is slower, so the timing of later samples does not depend on the crossing.
  localparam int REGISTER_LINE_CYCLES = 64;
  localparam int SETTLE_CYCLES = 20;
  localparam int RESET_REG_CYCLES = 4;
  localparam int ACK_TIMEOUT_CYCLES = 1000;
  localparam int WINDOW_READ_LIMIT = 40;
  localparam int DRAIN_LIMIT_CYCLES = 100000;
  localparam int DRAIN_MARGIN_CYCLES = 400;
  // An acknowledge already crossing may still rise until the clk_reg side's
  // synchronizer has seen a clk_dfs reset, which takes up to three edges.
  localparam int RESET_SEEN_EDGES = 3;
  // The clk_dfs reset is released by the second rising edge after rst_dfs_n rises,
  // and TIME reads 0 in the cycle that edge starts.
  localparam int RELEASE_EDGES = 2;
  localparam int ERROR_LIMIT = 30;
  localparam real REG_PERIOD_NS = 20.0;
  localparam real REG_PHASE_NS = 7.3;
  // Inputs change 1 ns after a rising edge and outputs are sampled on the
  // falling edge, so the bench never races the design.
  localparam real DRIVE_SKEW_NS = 1.0;
  localparam real RESET_NS = RESET_REG_CYCLES * REG_PERIOD_NS;

  // Register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_LAG = 8'h02;
  localparam logic [7:0] ADDR_PORT_STATUS = 8'h03;
  localparam logic [7:0] ADDR_THR_HIGH = 8'h04;
  localparam logic [7:0] ADDR_THR_LOW = 8'h05;
  localparam logic [7:0] ADDR_MIN_WIDTH = 8'h06;
  localparam logic [7:0] ADDR_BURST_GAP = 8'h08;
  localparam logic [7:0] ADDR_WINDOW = 8'h0A;
  localparam logic [7:0] ADDR_DETECT_COUNT = 8'h10;
  localparam logic [7:0] ADDR_STATUS = 8'h11;
  localparam logic [7:0] ADDR_TIME = 8'h2A;
  localparam logic [7:0] ADDR_BURSTS = 8'h27;
  localparam logic [7:0] ADDR_BURST_POINTER = 8'h2C;
  localparam logic [7:0] ADDR_RECORD_INDEX = 8'h40;
  localparam logic [7:0] ADDR_RECORD_WORD0 = 8'h41;
  localparam logic [7:0] ADDR_RECORD_WORD1 = 8'h42;
  localparam logic [7:0] ADDR_RECORD_WORD2 = 8'h43;
  localparam logic [7:0] ADDR_BURST_INDEX = 8'h48;
  localparam logic [7:0] ADDR_BURST_WORD0 = 8'h49;
  localparam logic [7:0] ADDR_BURST_WORD1 = 8'h4A;
  localparam logic [7:0] ADDR_BURST_VALID = 8'h4B;
  localparam int RECORDS = 512;
  localparam int BURST_ENTRIES = 256;
  localparam logic [31:0] ID_VALUE = 32'h4446_5301;

  // Trial kinds of the reset sweep
  localparam int RESET_DFS = 0;
  localparam int RESET_REG = 1;
  localparam int RESET_BOTH = 2;

  // Clocks and resets
  logic clk_dfs = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_dfs_n = 1'b1;
  logic rst_reg_n = 1'b1;

  // Sample lanes
  logic [11:0] seg0_i = '0;
  logic [11:0] seg0_q = '0;
  logic seg0_valid = 1'b0;
  logic [11:0] seg1_i = '0;
  logic [11:0] seg1_q = '0;
  logic seg1_valid = 1'b0;

  // Events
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

  // Register port and scan
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  petrolia_dfs dut (
    .clk_dfs(clk_dfs),
    .clk_reg(clk_reg),
    .rst_dfs_n(rst_dfs_n),
    .rst_reg_n(rst_reg_n),
    .seg0_i(seg0_i),
    .seg0_q(seg0_q),
    .seg0_valid(seg0_valid),
    .seg1_i(seg1_i),
    .seg1_q(seg1_q),
    .seg1_valid(seg1_valid),
    .evt_pulse0_valid(evt_pulse0_valid),
    .evt_pulse0_slope(evt_pulse0_slope),
    .evt_pulse0_freq(evt_pulse0_freq),
    .evt_pulse0_width(evt_pulse0_width),
    .evt_pulse0_cut(evt_pulse0_cut),
    .evt_pulse0_cont(evt_pulse0_cont),
    .evt_pulse0_short(evt_pulse0_short),
    .evt_pulse1_valid(evt_pulse1_valid),
    .evt_pulse1_slope(evt_pulse1_slope),
    .evt_pulse1_freq(evt_pulse1_freq),
    .evt_pulse1_width(evt_pulse1_width),
    .evt_pulse1_cut(evt_pulse1_cut),
    .evt_pulse1_cont(evt_pulse1_cont),
    .evt_pulse1_short(evt_pulse1_short),
    .evt_detect(evt_detect),
    .evt_detect_lane(evt_detect_lane),
    .evt_detect_count(evt_detect_count),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "workload";
  string case_name = "";
  string case_root = "tests/cases";
  int seed = 1;
  real period_ns = 13.0208;

  // Bench state
  int errors = 0;
  int error_limit = ERROR_LIMIT;
  int dfs_cycle = 0;
  bit checking = 1'b0;
  bit compare_events = 1'b0;
  bit events_forbidden = 1'b0;
  bit port_busy = 1'b0;
  bit traffic_on = 1'b0;
  bit reads_on = 1'b0;
  real last_ack_rise = 0.0;

  // Vectors
  logic [63:0] stim [0:STIM_DEPTH-1];
  logic [95:0] event_words [0:EVENT_DEPTH-1];
  logic [15:0] detect_words [0:DETECT_DEPTH-1];
  int stim_length = 0;
  int reset_marker = -1;
  int time_zero_cycle = -1;
  int line_cycle [];
  logic [95:0] expected_pulses0 [$];
  logic [95:0] expected_pulses1 [$];
  logic [15:0] expected_detects [$];
  logic [95:0] seen_pulses [$];
  int pulse_total = 0;
  int pulses_armed = 0;
  int detect_total = 0;

  // Figures
  int latency_seen = -1;
  int latency_max = 0;
  int pulses_matched = 0;
  int pulses_seen = 0;
  int detects_matched = 0;
  int accepted_samples = 0;
  int first_sample_cycle = -1;
  int last_sample_cycle = -1;
  real first_sample_ns = 0.0;
  real last_sample_ns = 0.0;
  logic [1:0] lane_enable = 2'b00;

  // Generate clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_dfs = ~clk_dfs;
    end
  end

  initial begin
    #(REG_PHASE_NS);
    forever begin
      #(REG_PERIOD_NS / 2.0);
      clk_reg = ~clk_reg;
    end
  end

  always @(posedge clk_dfs) dfs_cycle <= dfs_cycle + 1;

  always @(posedge reg_ack) last_ack_rise = $realtime;

  // Report and stop
  function automatic void error(input string message);
    errors++;
    if (errors <= error_limit)
      $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, dfs_cycle, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Stop here, since the caller would otherwise run on to the end of the time step
  task automatic give_up(input string message);
    error(message);
    finish_run();
    @(posedge clk_dfs);
  endtask

  // Step to the drive point of a cycle
  task automatic next_dfs();
    @(posedge clk_dfs);
    #(DRIVE_SKEW_NS);
  endtask

  task automatic next_reg();
    @(posedge clk_reg);
    #(DRIVE_SKEW_NS);
  endtask

  task automatic wait_dfs(input int cycles);
    repeat (cycles) next_dfs();
  endtask

  // Drive both lanes
  task automatic drive_lanes(input logic [49:0] lanes);
    {seg1_valid, seg1_q, seg1_i} = lanes[49:25];
    {seg0_valid, seg0_q, seg0_i} = lanes[24:0];
  endtask

  // Check pulse events and detects
  function automatic void check_pulse(input int lane, input logic valid, input logic [15:0] slope,
                                      input logic [15:0] freq, input logic [15:0] width,
                                      input logic cut, input logic cont, input logic short_pulse,
                                      inout int last_event);
    logic [95:0] expected;
    int line;
    int latency;

    if (!valid) begin
      if (slope !== 16'd0 || freq !== 16'd0 || width !== 16'd0 || cut !== 1'b0 || cont !== 1'b0 || short_pulse !== 1'b0)
        error($sformatf("lane %0d event data not zero while valid is low: slope %h freq %h width %h flags %b%b%b",
                        lane, slope, freq, width, cut, cont, short_pulse));
      return;
    end

    if (valid !== 1'b1) begin
      error($sformatf("lane %0d event valid is %b", lane, valid));
      return;
    end
    if (events_forbidden || !rst_dfs_n)
      error($sformatf("lane %0d pulse event while the lanes are disabled or in reset", lane));
    if (last_event >= 0 && dfs_cycle - last_event < EVENT_SPACING)
      error($sformatf("lane %0d events %0d cycles apart", lane, dfs_cycle - last_event));
    last_event = dfs_cycle;
    if (width < NARROWEST_RECORD)
      error($sformatf("lane %0d event of width %0d", lane, width));
    if (!compare_events)
      return;
    pulses_seen++;
    seen_pulses.push_back({32'(dfs_cycle), 7'd0, 1'(lane), slope, freq, width, 5'd0, cut, cont, short_pulse});

    // Take the head and delete it in separate statements, because Verilator may merge
    // branches that assign one variable and then run the pops of both
    if (lane == 0 && expected_pulses0.size() != 0) begin
      expected = expected_pulses0[0];
      expected_pulses0.delete(0);
    end else if (lane == 1 && expected_pulses1.size() != 0) begin
      expected = expected_pulses1[0];
      expected_pulses1.delete(0);
    end else begin
      error($sformatf("lane %0d extra pulse event: slope %h freq %h width %0d cut %b cont %b short %b",
                      lane, slope, freq, width, cut, cont, short_pulse));
      return;
    end
    line = int'(expected[95:64]);

    if (slope !== expected[55:40] || freq !== expected[39:24] || width !== expected[23:8] ||
        {cut, cont, short_pulse} !== expected[2:0])
      error($sformatf("lane %0d event for line %0d: got slope %h freq %h width %0d cut %b cont %b short %b, expected slope %h freq %h width %0d cut %b cont %b short %b",
                      lane, line, slope, freq, width, cut, cont, short_pulse,
                      expected[55:40], expected[39:24], expected[23:8], expected[2], expected[1], expected[0]));
    else
      pulses_matched++;

    if (line < 0 || line >= stim_length || line_cycle[line] < 0) begin
      error($sformatf("lane %0d event names line %0d, which was not applied", lane, line));
      return;
    end
    latency = dfs_cycle - line_cycle[line];
    if (latency_seen < 0) begin
      latency_seen = latency;
      latency_max = latency;
      $display("Pulse latency %0d cycles (lane %0d, line %0d)", latency, lane, line);
    end
    if (latency != latency_seen)
      error($sformatf("lane %0d event for line %0d has latency %0d, earlier events %0d", lane, line, latency, latency_seen));
    if (latency > LATENCY_LIMIT)
      error($sformatf("lane %0d event latency %0d is over the limit of %0d", lane, latency, LATENCY_LIMIT));
    latency_max = latency > latency_max ? latency : latency_max;
  endfunction

  int last_event0 = -1;
  int last_event1 = -1;

  // Report an expected event that is overdue
  function automatic void check_overdue();
    int line;
    if (!compare_events)
      return;
    while (expected_pulses0.size() != 0) begin
      line = int'(expected_pulses0[0][95:64]);
      if (line < 0 || line >= stim_length || line_cycle[line] < 0 || dfs_cycle - line_cycle[line] <= LATENCY_LIMIT)
        break;
      error($sformatf("lane 0: no event for line %0d within %0d cycles", line, LATENCY_LIMIT));
      expected_pulses0.delete(0);
    end
    while (expected_pulses1.size() != 0) begin
      line = int'(expected_pulses1[0][95:64]);
      if (line < 0 || line >= stim_length || line_cycle[line] < 0 || dfs_cycle - line_cycle[line] <= LATENCY_LIMIT)
        break;
      error($sformatf("lane 1: no event for line %0d within %0d cycles", line, LATENCY_LIMIT));
      expected_pulses1.delete(0);
    end
  endfunction

  always @(negedge clk_dfs) begin
    if (checking) begin
      check_pulse(0, evt_pulse0_valid, evt_pulse0_slope, evt_pulse0_freq, evt_pulse0_width,
                  evt_pulse0_cut, evt_pulse0_cont, evt_pulse0_short, last_event0);
      check_pulse(1, evt_pulse1_valid, evt_pulse1_slope, evt_pulse1_freq, evt_pulse1_width,
                  evt_pulse1_cut, evt_pulse1_cont, evt_pulse1_short, last_event1);
      check_overdue();

      if (evt_detect !== 1'b1) begin
        if (evt_detect !== 1'b0 || evt_detect_lane !== 1'b0 || evt_detect_count !== 8'd0)
          error($sformatf("detect outputs %b lane %b count %h while no detect is raised",
                          evt_detect, evt_detect_lane, evt_detect_count));
      end else begin
        if (events_forbidden || !rst_dfs_n)
          error("detect event while the lanes are disabled or in reset");
        if (compare_events) begin
          if (expected_detects.size() == 0) begin
            error($sformatf("extra detect event: lane %b count %0d", evt_detect_lane, evt_detect_count));
          end else begin
            logic [15:0] expected;
            expected = expected_detects[0];
            expected_detects.delete(0);
            if (evt_detect_lane !== expected[8] || evt_detect_count !== expected[7:0])
              error($sformatf("detect event: got lane %b count %0d, expected lane %b count %0d",
                              evt_detect_lane, evt_detect_count, expected[8], expected[7:0]));
            else
              detects_matched++;
          end
        end
      end
    end
  end

  // Check the register port handshake
  bit previous_req = 1'b0;
  bit previous_ack = 1'b0;
  bit reg_reset_in_step = 1'b0;
  int dfs_reset_edges = 0;

  always @(negedge rst_reg_n) reg_reset_in_step = 1'b1;

  // Count clk_reg edges inside a clk_dfs reset
  always @(posedge clk_reg) begin
    if (!rst_dfs_n)
      dfs_reset_edges++;
    else
      dfs_reset_edges = 0;
  end

  always @(negedge clk_reg) begin
    if (checking) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        error($sformatf("reg_ack is %b", reg_ack));
      if (reg_ack !== 1'b1 && reg_rdata !== 32'd0)
        error($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
      if (!rst_reg_n && reg_ack)
        error("reg_ack high while rst_reg_n is asserted");
      if (previous_ack && !reg_ack && previous_req && rst_reg_n && !reg_reset_in_step)
        error("reg_ack fell while reg_req was high");
      if (!previous_ack && reg_ack) begin
        if (!previous_req)
          error("reg_ack rose without a request");
        if (reg_reset_in_step)
          error("reg_ack rose while rst_reg_n was asserted");
        if (dfs_reset_edges > RESET_SEEN_EDGES)
          error("reg_ack rose while rst_dfs_n was asserted");
      end
    end
    previous_req = reg_req;
    previous_ack = reg_ack === 1'b1;
    reg_reset_in_step = !rst_reg_n;
  end

  // Four-phase register access
  function automatic string operation(input bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  task automatic port_lock();
    while (port_busy) @(posedge clk_reg);
    port_busy = 1'b1;
  endtask

  task automatic port_unlock();
    port_busy = 1'b0;
  endtask

  task automatic scramble_port();
    reg_write = 1'($urandom);
    reg_addr = 8'($urandom);
    reg_wdata = $urandom;
  endtask

  // Raise the request at once, so a caller can start it in a chosen cycle
  task automatic access_now(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output int cycles);
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : $urandom;
    reg_req = 1'b1;

    cycles = 0;
    do begin
      @(negedge clk_reg);
      cycles++;
      if (cycles > ACK_TIMEOUT_CYCLES)
        give_up($sformatf("no reg_ack for %s of address %h", operation(write), address));
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;

    next_reg();
    reg_req = 1'b0;
    scramble_port();
    do begin
      @(negedge clk_reg);
      if (cycles++ > 2 * ACK_TIMEOUT_CYCLES)
        give_up($sformatf("reg_ack stays high after the access to address %h", address));
    end while (reg_ack !== 1'b0);
  endtask

  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output int cycles);
    port_lock();
    next_reg();
    access_now(write, address, data, read_data, cycles);
    port_unlock();
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int cycles;
    access(1'b1, address, data, unused, cycles);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    int cycles;
    access(1'b0, address, 32'd0, data, cycles);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      error($sformatf("%s (address %h) reads %h, expected %h", name, address, data, expected));
  endtask

  // Reset both domains before the first access
  // The resets are released for three cycles first, so that every synchronized
  // reset falls on assertion whatever state the simulation starts from.
  task automatic initial_reset();
    repeat (3) next_reg();
    rst_dfs_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (RESET_REG_CYCLES + 2) next_reg();
    checking = 1'b1;
    rst_reg_n = 1'b1;
    release_dfs_reset();
    wait_dfs(SETTLE_CYCLES);
  endtask

  // Release rst_dfs_n at a drive point, so the bench knows the cycle in which TIME is 0
  task automatic release_dfs_reset();
    next_dfs();
    rst_dfs_n = 1'b1;
    time_zero_cycle = dfs_cycle + RELEASE_EDGES;
  endtask

  // Hold rst_dfs_n alone for the minimum length, timed to end at a drive point
  task automatic pulse_dfs_reset();
    int cycles;
    cycles = $ceil(RESET_NS / period_ns);
    next_dfs();
    #(cycles * period_ns - RESET_NS);
    rst_dfs_n = 1'b0;
    #(RESET_NS);
    rst_dfs_n = 1'b1;
    time_zero_cycle = dfs_cycle + RELEASE_EDGES;
  endtask

  // Assert resets for the minimum length
  task automatic pulse_reset(input bit dfs, input bit register);
    if (dfs)
      rst_dfs_n = 1'b0;
    if (register)
      rst_reg_n = 1'b0;
    #(RESET_NS);
    rst_dfs_n = 1'b1;
    rst_reg_n = 1'b1;
  endtask

  // Load a case
  function automatic bit case_exists(input string name);
    int file;
    file = $fopen({case_root, "/", name, "/stim.hex"}, "r");
    if (file == 0)
      return 1'b0;
    $fclose(file);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    int lane0;
    int lane1;

    folder = {case_root, "/", name};
    foreach (stim[i]) stim[i] = '1;
    foreach (event_words[i]) event_words[i] = '1;
    foreach (detect_words[i]) detect_words[i] = '1;
    $readmemh({folder, "/stim.hex"}, stim);
    $readmemh({folder, "/events.hex"}, event_words);
    $readmemh({folder, "/detects.hex"}, detect_words);

    stim_length = 0;
    reset_marker = -1;
    while (stim_length < STIM_DEPTH && stim[stim_length][63:60] != 4'h3 && stim[stim_length] !== '1) begin
      if (stim[stim_length][63:60] == 4'h5 && reset_marker < 0)
        reset_marker = stim_length;
      stim_length++;
    end
    if (stim_length == 0 || stim_length == STIM_DEPTH)
      give_up($sformatf("no stimulus in %s", folder));
    stim_length++;
    line_cycle = new[stim_length];
    foreach (line_cycle[i]) line_cycle[i] = -1;

    pulse_total = 0;
    while (pulse_total < EVENT_DEPTH && event_words[pulse_total] !== '1)
      pulse_total++;
    detect_total = 0;
    while (detect_total < DETECT_DEPTH && detect_words[detect_total] !== '1)
      detect_total++;
    lane0 = 0;
    for (int i = 0; i < pulse_total; i++)
      lane0 += event_words[i][56] ? 0 : 1;
    lane1 = pulse_total - lane0;
    $display("Case %s: %0d lines, %0d pulse events (%0d on lane 0, %0d on lane 1), %0d detects",
             name, stim_length, pulse_total, lane0, lane1, detect_total);
    if (reset_marker >= 0)
      $display("Case %s: clk_dfs reset at line %0d", name, reset_marker);
  endtask

  task automatic arm_expectations(input int first = 0, input int last = STIM_DEPTH);
    int line;
    expected_pulses0.delete();
    expected_pulses1.delete();
    expected_detects.delete();
    for (int i = 0; i < pulse_total; i++) begin
      line = int'(event_words[i][95:64]);
      if (line < first || line > last)
        continue;
      if (event_words[i][56])
        expected_pulses1.push_back(event_words[i]);
      else
        expected_pulses0.push_back(event_words[i]);
    end
    for (int i = 0; i < detect_total; i++)
      expected_detects.push_back(detect_words[i]);
    pulses_armed = expected_pulses0.size() + expected_pulses1.size();
    foreach (line_cycle[i]) line_cycle[i] = -1;
    seen_pulses.delete();
    compare_events = 1'b1;
  endtask

  // Replay a case's stimulus from line first up to and including line last
  task automatic replay(input int first, input int last);
    logic [63:0] word;
    logic [31:0] data;
    int start;
    int cycles;

    for (int line = first; line <= last && line < stim_length; line++) begin
      word = stim[line];
      case (word[63:60])
        4'h0: begin
          next_dfs();
          drive_lanes(word[49:0]);
          line_cycle[line] = dfs_cycle;
          if (first_sample_cycle < 0) begin
            first_sample_cycle = dfs_cycle;
            first_sample_ns = $realtime;
          end
          last_sample_cycle = dfs_cycle;
          last_sample_ns = $realtime;
          accepted_samples += (word[24] && lane_enable[0]) + (word[49] && lane_enable[1]);
        end
        4'h4: begin
          for (int n = 0; n < int'(word[31:0]); n++) begin
            next_dfs();
            drive_lanes('0);
          end
        end
        4'h1, 4'h2: begin
          next_dfs();
          drive_lanes('0);
          start = dfs_cycle;
          port_lock();
          next_reg();
          access_now(word[63:60] == 4'h1, word[39:32], word[31:0], data, cycles);
          port_unlock();
          if (word[63:60] == 4'h2 && data !== word[31:0])
            error($sformatf("line %0d: address %h reads %h, expected %h", line, word[39:32], data, word[31:0]));
          if (word[63:60] == 4'h1 && word[39:32] == ADDR_CTRL)
            lane_enable = word[1:0];
          while (dfs_cycle < start + REGISTER_LINE_CYCLES - 1)
            next_dfs();
        end
        4'h3: begin
          next_dfs();
          drive_lanes('0);
        end
        4'h5: give_up($sformatf("line %0d: clk_dfs reset marker outside the reset test", line));
        default: give_up($sformatf("line %0d has unknown kind %h", line, word[63:60]));
      endcase
    end
  endtask

  // Wait for the outstanding events
  task automatic drain();
    int waited;
    waited = 0;
    while (waited < DRAIN_LIMIT_CYCLES &&
           (expected_pulses0.size() != 0 || expected_pulses1.size() != 0 || expected_detects.size() != 0)) begin
      next_dfs();
      waited++;
    end
    wait_dfs(DRAIN_MARGIN_CYCLES);
    if (expected_pulses0.size() != 0)
      error($sformatf("lane 0: %0d expected pulse events missing, the first for line %0d",
                      expected_pulses0.size(), int'(expected_pulses0[0][95:64])));
    if (expected_pulses1.size() != 0)
      error($sformatf("lane 1: %0d expected pulse events missing, the first for line %0d",
                      expected_pulses1.size(), int'(expected_pulses1[0][95:64])));
    if (expected_detects.size() != 0)
      error($sformatf("%0d expected detect events missing", expected_detects.size()));
    $display("Events matched: %0d of %0d pulse events, %0d of %0d detects",
             pulses_matched, pulses_armed, detects_matched, detect_total);
  endtask

  // Read back every pulse record and burst entry written since the reset
  task automatic check_windows();
    logic [95:0] lane_pulses0 [$];
    logic [95:0] lane_pulses1 [$];
    logic [95:0] pulse;
    logic [31:0] record_times0 [$];
    logic [31:0] record_times1 [$];
    logic [31:0] word0;
    logic [31:0] word1;
    logic [31:0] word2;
    logic [31:0] valid;
    logic [31:0] pointer;
    logic [31:0] bursts;
    logic [31:0] offset;
    int records;
    int entries;
    int next0;
    int next1;
    bit found;

    records = seen_pulses.size();
    if (records == 0 || records >= RECORDS)
      return;
    foreach (seen_pulses[i]) begin
      if (seen_pulses[i][56])
        lane_pulses1.push_back(seen_pulses[i]);
      else
        lane_pulses0.push_back(seen_pulses[i]);
    end

    // Match records to events lane by lane
    next0 = 0;
    next1 = 0;
    for (int index = 0; index <= records; index++) begin
      write_register(ADDR_RECORD_INDEX, index);
      read_register(ADDR_RECORD_WORD0, word0);
      read_register(ADDR_RECORD_WORD1, word1);
      read_register(ADDR_RECORD_WORD2, word2);
      if (index == records) begin
        if ({word0, word1, word2} !== 96'd0)
          error($sformatf("record %0d, not written since the reset, reads %h %h %h", index, word0, word1, word2));
        break;
      end
      if (word2[31] && next1 < lane_pulses1.size()) begin
        pulse = lane_pulses1[next1];
        next1++;
      end else if (!word2[31] && next0 < lane_pulses0.size()) begin
        pulse = lane_pulses0[next0];
        next0++;
      end else begin
        error($sformatf("record %0d of lane %0d has no pulse event: %h %h %h", index, word2[31], word0, word1, word2));
        continue;
      end
      if (word1 !== {pulse[55:40], pulse[39:24]} || word2 !== {pulse[56], pulse[2:0], 12'd0, pulse[23:8]})
        error($sformatf("record %0d reads %h %h, its event gives %h %h", index, word1, word2,
                        {pulse[55:40], pulse[39:24]}, {pulse[56], pulse[2:0], 12'd0, pulse[23:8]}));
      offset = pulse[95:64] - 32'(time_zero_cycle);
      if (word0 !== offset)
        error($sformatf("record %0d time %0d, expected %0d from its event cycle and the reset release",
                        index, word0, offset));
      if (word2[31])
        record_times1.push_back(word0);
      else
        record_times0.push_back(word0);
    end

    // Check burst entries against the record times
    read_register(ADDR_BURSTS, bursts);
    read_register(ADDR_BURST_POINTER, pointer);
    if (pointer !== (bursts & 32'hFF))
      error($sformatf("BURST_POINTER reads %0d after %0d bursts", pointer, bursts));
    entries = bursts < BURST_ENTRIES ? int'(bursts) : BURST_ENTRIES;
    for (int index = 0; index <= entries && index < BURST_ENTRIES; index++) begin
      write_register(ADDR_BURST_INDEX, index);
      read_register(ADDR_BURST_VALID, valid);
      read_register(ADDR_BURST_WORD0, word0);
      read_register(ADDR_BURST_WORD1, word1);
      if (valid !== 32'd1 && {valid, word0, word1} !== 96'd0)
        error($sformatf("burst entry %0d without its valid flag reads %h %h %h", index, valid, word0, word1));
      if (valid === 32'd1) begin
        if (index == entries)
          error($sformatf("burst entry %0d is valid, but only %0d bursts were written", index, entries));
        found = 1'b0;
        if (word1[31]) begin
          foreach (record_times1[i]) found |= record_times1[i] == word0;
        end else begin
          foreach (record_times0[i]) found |= record_times0[i] == word0;
        end
        if (!found)
          error($sformatf("burst entry %0d time %0d is no record time of lane %0d", index, word0, word1[31]));
        if (word1[30:29] == 2'd0)
          error($sformatf("burst entry %0d holds no chirp", index));
      end
    end
    $display("Windows: %0d pulse records and %0d burst entries read back", records, entries);
  endtask

  task automatic report_latency();
    if (latency_seen >= 0)
      $display("FIGURE pulse_latency_cycles %0d", latency_max);
  endtask

  // Keep reads in flight
  task automatic background_reads();
    logic [31:0] data;
    int cycles;
    int reads;
    int slowest;

    reads = 0;
    slowest = 0;
    while (reads_on) begin
      read_register(ADDR_ID, data);
      if (data !== ID_VALUE)
        error($sformatf("background read of ID gave %h", data));
      access(1'b0, ADDR_RECORD_WORD2, 32'd0, data, cycles);
      if (cycles > WINDOW_READ_LIMIT)
        error($sformatf("record window read took %0d clk_reg cycles", cycles));
      slowest = cycles > slowest ? cycles : slowest;
      reads += 2;
      repeat (2) @(posedge clk_reg);
    end
    $display("Background reads: %0d acknowledged, slowest record window read %0d clk_reg cycles", reads, slowest);
  endtask

  // Find a line in the middle of a long run of samples
  function automatic int quiet_line(input int from, input int span);
    int run;
    run = 0;
    for (int line = from; line < stim_length; line++) begin
      if (stim[line][63:60] == 4'h0 || stim[line][63:60] == 4'h4)
        run++;
      else
        run = 0;
      if (run >= span)
        return line - span / 2;
    end
    return -1;
  endfunction

  // Pick a line inside the pulse of the middle event before any reset marker
  function automatic int middle_event_line();
    logic [95:0] word;
    int events;
    events = 0;
    while (events < pulse_total && (reset_marker < 0 || int'(event_words[events][95:64]) < reset_marker))
      events++;
    if (events == 0)
      return stim_length / 2;
    word = event_words[events / 2];
    return int'(word[95:64]) - int'(word[23:8]) / 2;
  endfunction

  // Model case runs
  task automatic run_case(input string name);
    $display("Phase: load case %s", name);
    load_case(name);
    $display("Phase: reset");
    initial_reset();
    arm_expectations();

    $display("Phase: replay %0d lines", stim_length);
    if (test_name == "short_pulses") begin
      reads_on = 1'b1;
      fork
        background_reads();
      join_none
    end
    replay(0, stim_length - 1);
    reads_on = 1'b0;

    $display("Phase: drain");
    drain();
    wait (!port_busy);
    $display("Phase: memory windows");
    check_windows();
    report_latency();
    if (test_name == "workload") begin
      if (last_sample_cycle >= first_sample_cycle && first_sample_cycle >= 0) begin
        $display("FIGURE samples_per_cycle %0.3f",
                 real'(accepted_samples) / real'(last_sample_cycle - first_sample_cycle + 1));
        $display("FIGURE samples_start_ns %0.1f", first_sample_ns);
        $display("FIGURE samples_end_ns %0.1f", last_sample_ns);
      end
    end
  endtask

  // Stream a case's samples while the lanes are disabled
  task automatic stream_samples(input int from);
    int line;
    line = from;
    while (traffic_on) begin
      if (line >= stim_length)
        line = 0;
      next_dfs();
      drive_lanes(stim[line][63:60] == 4'h0 ? stim[line][49:0] : 50'd0);
      line++;
    end
    drive_lanes('0);
  endtask

  // Read every register after a clk_dfs reset
  task automatic check_reset_values();
    logic [31:0] data;
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_CTRL, 32'd0, "CTRL");
    expect_register(ADDR_LAG, 32'd0, "LAG");
    expect_register(ADDR_THR_HIGH, 32'h0100, "THR_HIGH");
    expect_register(ADDR_THR_LOW, 32'h0080, "THR_LOW");
    expect_register(ADDR_MIN_WIDTH, 32'd8, "MIN_WIDTH");
    expect_register(8'h07, 32'd16, "CONT_GAP");
    expect_register(ADDR_BURST_GAP, 32'd160000, "BURST_GAP");
    expect_register(8'h09, 32'd168192, "BURST_TIMEOUT");
    expect_register(ADDR_WINDOW, 32'd921600000, "WINDOW");
    expect_register(8'h0B, 32'd3072, "CHIRP_WIDTH_MIN");
    expect_register(8'h0C, 32'd8192, "CHIRP_WIDTH_MAX");
    expect_register(8'h0D, 32'd256, "CHIRP_SLOPE_MIN");
    expect_register(8'h0E, 32'd2048, "FREQ_TOL");
    expect_register(8'h0F, 32'd128, "WIDTH_TOL");
    expect_register(ADDR_DETECT_COUNT, 32'd8, "DETECT_COUNT");
    expect_register(ADDR_STATUS, 32'd0, "STATUS");
    for (int address = 8'h20; address <= 8'h2C; address++)
      if (address != ADDR_TIME)
        expect_register(8'(address), 32'd0, $sformatf("counter or pointer %h", address));
    for (int address = 8'h40; address <= 8'h43; address++)
      expect_register(8'(address), 32'd0, $sformatf("record window %h", address));
    for (int address = 8'h48; address <= 8'h4B; address++)
      expect_register(8'(address), 32'd0, $sformatf("burst window %h", address));
    expect_register(8'h12, 32'd0, "unlisted address 12");
    expect_register(8'hFF, 32'd0, "unlisted address FF");
    read_register(ADDR_TIME, data);
    if (data == 32'd0)
      error("TIME does not run after the reset");
  endtask

  // rst_dfs_n alone in mid-traffic
  task automatic run_dfs_reset();
    int reset_line;
    logic [31:0] data;
    int cycles;

    $display("Phase: load case %s", case_name);
    load_case(case_name);
    reset_line = middle_event_line();
    $display("Phase: reset");
    initial_reset();
    arm_expectations(0, reset_marker < 0 ? stim_length - 1 : reset_marker);

    $display("Phase: replay to line %0d", reset_line);
    replay(0, reset_line);
    compare_events = 1'b0;
    if (pulses_seen == 0)
      error("no pulse event before the clk_dfs reset");
    traffic_on = 1'b1;
    fork
      stream_samples(reset_line + 1);
    join_none

    $display("Phase: rst_dfs_n alone for %0.0f ns after %0d pulse events", RESET_NS, pulses_seen);
    port_lock();
    next_reg();
    events_forbidden = 1'b1;
    pulse_dfs_reset();
    next_reg();
    access_now(1'b0, ADDR_PORT_STATUS, 32'd0, data, cycles);
    port_unlock();
    if (data !== 32'd1)
      error($sformatf("PORT_STATUS reads %h in the first access after the clk_dfs reset, expected 1", data));
    $display("Phase: first access after the reset took %0d clk_reg cycles", cycles);

    write_register(ADDR_PORT_STATUS, 32'd1);
    expect_register(ADDR_PORT_STATUS, 32'd0, "PORT_STATUS after its clear");
    $display("Phase: check reset values with the lanes disabled");
    check_reset_values();
    wait_dfs(200);
    traffic_on = 1'b0;
    wait_dfs(2);

    // Replay the part after the reset marker, or the whole case if it has none
    events_forbidden = 1'b0;
    pulses_matched = 0;
    detects_matched = 0;
    $display("Phase: replay lines %0d to %0d after the reset", reset_marker + 1, stim_length - 1);
    arm_expectations(reset_marker + 1);
    replay(reset_marker + 1, stim_length - 1);
    $display("Phase: drain");
    drain();
    $display("Phase: memory windows");
    check_windows();
    report_latency();
  endtask

  // rst_reg_n alone in mid-traffic
  task automatic run_reg_reset();
    int reset_line;
    logic [31:0] data;
    int cycles;

    $display("Phase: load case %s", case_name);
    load_case(case_name);
    reset_line = quiet_line(middle_event_line(), 200);
    if (reset_line < 0)
      reset_line = quiet_line(0, 120);
    if (reset_line < 0)
      give_up("the case has no run of samples long enough for the reset");

    $display("Phase: reset, then rst_dfs_n alone to set PORT_STATUS");
    initial_reset();
    next_reg();
    pulse_dfs_reset();
    wait_dfs(SETTLE_CYCLES);
    expect_register(ADDR_PORT_STATUS, 32'd1, "PORT_STATUS after a clk_dfs reset");
    wait_dfs(SETTLE_CYCLES);
    arm_expectations();

    $display("Phase: replay with rst_reg_n alone at line %0d", reset_line);
    fork
      replay(0, stim_length - 1);
      begin
        while (line_cycle[reset_line] < 0)
          @(posedge clk_dfs);
        port_lock();
        next_reg();
        pulse_reset(1'b0, 1'b1);
        access_now(1'b0, ADDR_PORT_STATUS, 32'd0, data, cycles);
        port_unlock();
        if (data !== 32'd0)
          error($sformatf("PORT_STATUS reads %h after rst_reg_n, expected 0", data));
        $display("Phase: first access after rst_reg_n took %0d clk_reg cycles, after %0d pulse events",
                 cycles, pulses_seen);
        expect_register(ADDR_ID, ID_VALUE, "ID after rst_reg_n");
      end
    join

    $display("Phase: drain");
    drain();
    expect_register(ADDR_PORT_STATUS, 32'd0, "PORT_STATUS at the end");
    $display("Phase: memory windows");
    check_windows();
    report_latency();
  endtask

  // Random traffic for the reset sweep
  task automatic random_traffic();
    int remaining;
    bit loud;
    logic [11:0] level;

    remaining = 0;
    loud = 1'b0;
    while (traffic_on) begin
      if (remaining == 0) begin
        remaining = $urandom_range(600, 1);
        loud = $urandom_range(1, 0) == 1;
      end
      remaining--;
      level = loud ? 12'($urandom_range(2047, 600)) : 12'($urandom_range(40, 0));
      next_dfs();
      seg0_valid = $urandom_range(63, 0) != 0;
      seg0_i = $urandom_range(1, 0) == 1 ? level : -level;
      seg0_q = 12'($urandom_range(int'(level), 0));
      seg1_valid = $urandom_range(63, 0) != 0;
      seg1_i = 12'($urandom_range(int'(level), 0));
      seg1_q = $urandom_range(1, 0) == 1 ? level : -level;
    end
    drive_lanes('0);
  endtask

  task automatic random_settings();
    write_register(ADDR_CTRL, 32'd3);
    write_register(ADDR_LAG, $urandom & 32'h0000_0F0F);
    write_register(ADDR_THR_HIGH, $urandom_range(8000, 200));
    write_register(ADDR_THR_LOW, $urandom_range(150, 20));
    write_register(ADDR_MIN_WIDTH, $urandom_range(40, 0));
    write_register(ADDR_DETECT_COUNT, $urandom_range(3, 1));
  endtask

  // Check writable fields, read-only registers and unlisted addresses
  task automatic check_register_map();
    logic [7:0] addresses [19];
    logic [31:0] masks [19];
    logic [31:0] time_before;
    logic [31:0] time_after;

    addresses = '{8'h01, 8'h02, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h0A, 8'h0B,
                  8'h0C, 8'h0D, 8'h0E, 8'h0F, 8'h10, 8'h40, 8'h48, 8'h00, 8'h13};
    masks = '{32'h0000_0003, 32'h0000_0F0F, 32'h0000_FFFF, 32'h0000_FFFF, 32'h0000_FFFF,
              32'h0000_00FF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_FFFF,
              32'h0000_FFFF, 32'h0000_FFFF, 32'h0000_FFFF, 32'h0000_07FF, 32'h0000_00FF,
              32'h0000_01FF, 32'h0000_00FF, 32'h0000_0000, 32'h0000_0000};
    for (int i = 0; i < 19; i++) begin
      logic [31:0] value;
      value = $urandom;
      write_register(addresses[i], value);
      if (addresses[i] == ADDR_ID)
        expect_register(ADDR_ID, ID_VALUE, "ID after a write");
      else
        expect_register(addresses[i], value & masks[i], $sformatf("register %h after writing %h", addresses[i], value));
    end
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_register(ADDR_STATUS, 32'd0, "STATUS after its clear");
    read_register(ADDR_TIME, time_before);
    write_register(ADDR_TIME, 32'd0);
    read_register(ADDR_TIME, time_after);
    if (time_after <= time_before)
      error($sformatf("TIME reads %0d after a write, %0d before it", time_after, time_before));
  endtask

  int acked_before_reset = 0;
  int acked_in_reset = 0;
  int acked_after_reset = 0;

  // One reset trial across a register transfer
  task automatic reset_trial(input int kind, input bit write, input int offset, input logic [7:0] address,
                             input logic [31:0] mask, input logic [31:0] reset_value);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] expected;
    real asserted;
    real released;
    real seen_by;
    real acked;
    bit early;
    bit dfs;
    bit register;
    int cycles;
    string label;

    dfs = kind != RESET_REG;
    register = kind != RESET_DFS;
    if (kind == RESET_DFS)
      label = "clk_dfs reset";
    else if (kind == RESET_REG)
      label = "clk_reg reset";
    else
      label = "double reset";
    label = $sformatf("%s at cycle %0d of a %s", label, offset, operation(write));
    old_value = $urandom & mask;
    if (old_value == reset_value)
      old_value ^= 32'h1;
    new_value = ~old_value & mask;
    write_register(address, old_value);

    port_lock();
    next_reg();
    asserted = 0.0;
    released = 0.0;
    seen_by = 0.0;
    fork
      begin
        repeat (offset) @(posedge clk_reg);
        #(DRIVE_SKEW_NS + $urandom_range(1700, 0) / 100.0);
        asserted = $realtime;
        fork
          pulse_reset(dfs, register);
          begin
            repeat (RESET_SEEN_EDGES) @(posedge clk_reg);
            seen_by = $realtime;
          end
        join
        released = $realtime;
      end
      access_now(write, address, new_value, data, cycles);
    join
    acked = last_ack_rise;
    port_unlock();

    early = acked < asserted || (dfs && acked <= seen_by);
    if (acked < asserted)
      acked_before_reset++;
    else if (acked > released)
      acked_after_reset++;
    else
      acked_in_reset++;
    if (dfs && !early && acked < released)
      error($sformatf("%s: reg_ack rose at %0.1f ns, inside the reset", label, acked));

    if (!write) begin
      expected = early || !dfs ? old_value : reset_value;
      if (data !== expected)
        error($sformatf("%s: read %h, expected %h", label, data, expected));
    end
    if (write)
      expected = dfs && early ? reset_value : new_value;
    else
      expected = dfs ? reset_value : old_value;
    expect_register(address, expected, $sformatf("%s: register %h afterwards", label, address));

    if (kind == RESET_DFS)
      expect_register(ADDR_PORT_STATUS, 32'd1, $sformatf("%s: PORT_STATUS", label));
    if (kind == RESET_REG)
      expect_register(ADDR_PORT_STATUS, 32'd0, $sformatf("%s: PORT_STATUS", label));
    if (dfs)
      random_settings();
  endtask

  // Resets across every cycle of a transfer
  task automatic run_reset_sweep();
    logic [31:0] data;
    int read_cycles;
    int trials;
    logic [7:0] address;
    logic [31:0] mask;
    logic [31:0] reset_value;

    $display("Phase: reset");
    initial_reset();
    $display("Phase: register map");
    check_register_map();

    $display("Phase: random settings and traffic");
    traffic_on = 1'b1;
    fork
      random_traffic();
    join_none
    random_settings();
    wait_dfs(500);

    access(1'b0, ADDR_ID, 32'd0, data, read_cycles);
    $display("Phase: a read takes %0d clk_reg cycles to reg_ack; sweeping offsets 0 to %0d",
             read_cycles, read_cycles + 6);

    trials = 0;
    for (int offset = 0; offset <= read_cycles + 6; offset++) begin
      for (int op = 0; op < 2; op++) begin
        for (int kind = RESET_DFS; kind <= RESET_BOTH; kind++) begin
          if (trials % 2 == 0) begin
            address = ADDR_THR_HIGH;
            mask = 32'h0000_FFFF;
            reset_value = 32'h0100;
          end else begin
            address = ADDR_WINDOW;
            mask = 32'hFFFF_FFFF;
            reset_value = 32'd921600000;
          end
          reset_trial(kind, op == 0, offset, address, mask, reset_value);
          trials++;
        end
      end
    end
    $display("Phase: %0d reset trials done, acknowledged before the reset %0d, as it was seen %0d, after it %0d",
             trials, acked_before_reset, acked_in_reset, acked_after_reset);

    traffic_on = 1'b0;
    wait_dfs(4);
    expect_register(ADDR_ID, ID_VALUE, "ID at the end");
  endtask

  // Run the test named by +test
  initial begin
    real watchdog_ns;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("cases=%s", case_root));
    case_name = test_name;
    if ((test_name == "dfs_reset" || test_name == "reg_reset") && !case_exists(test_name))
      case_name = "workload";
    void'($value$plusargs("case=%s", case_name));
    void'($urandom(seed));
    $display("Test %s, seed %0d, clk_dfs period %0.4f ns", test_name, seed, period_ns);

    watchdog_ns = 5.0e6;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    fork
      begin
        #(watchdog_ns);
        give_up($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
      end
    join_none

    case (test_name)
      "dfs_reset": run_dfs_reset();
      "reg_reset": run_reg_reset();
      "reset_sweep": run_reset_sweep();
      default: run_case(case_name);
    endcase
    finish_run();
  end

endmodule
