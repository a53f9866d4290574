// SRAM clock gating testbench

`timescale 1ns/100fs

module sram_clocks_tb;

  localparam real PERIOD_NS = 13.0208;
  localparam real DRIVE_NS = 1.0;
  localparam real SAMPLE_NS = 0.5;
  localparam int START_CYCLES = 4;
  localparam int RESETS = 6;
  localparam int HOT_WORDS = 48;
  localparam int MIN_COMPARED = 200;
  localparam int PROGRESS_CYCLES = 2000;

  // Streams of accesses
  localparam int RECORDS = 0;
  localparam int BURSTS = 1;
  localparam int WINDOW_WRITE = 2;
  localparam int WINDOW_READ = 3;
  localparam int STREAMS = 4;

  int cycles = 8000;
  int seed = 1;

  // Clock, reset and test enable
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic checking = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Pulse record slice
  logic        records_select = 1'b0;
  logic        records_write = 1'b0;
  logic [8:0]  records_addr = '0;
  logic [31:0] records_wdata = '0;
  logic [31:0] records_rdata;

  dfs_sram_512x32 u_records (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .select  (records_select),
    .write   (records_write),
    .addr    (records_addr),
    .wdata   (records_wdata),
    .rdata   (records_rdata)
  );

  // Burst entry memory
  logic        bursts_select = 1'b0;
  logic        bursts_write = 1'b0;
  logic [7:0]  bursts_addr = '0;
  logic [31:0] bursts_wdata = '0;
  logic [31:0] bursts_rdata;
  logic [31:0] bursts_unused_rdata;

  dfs_sram_256x32 #(
    .PORT1_USED (1'b0)
  ) u_bursts (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .p0_select (bursts_select),
    .p0_write  (bursts_write),
    .p0_addr   (bursts_addr),
    .p0_wdata  (bursts_wdata),
    .p0_rdata  (bursts_rdata),
    .p1_select (1'b0),
    .p1_addr   (8'd0),
    .p1_rdata  (bursts_unused_rdata)
  );

  // Fit window
  logic        window_write_select = 1'b0;
  logic [7:0]  window_write_addr = '0;
  logic [31:0] window_wdata = '0;
  logic [31:0] window_unused_rdata;
  logic        window_read_select = 1'b0;
  logic [7:0]  window_read_addr = '0;
  logic [31:0] window_rdata;

  dfs_sram_256x32 #(
    .PORT0_READS (1'b0)
  ) u_window (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .p0_select (window_write_select),
    .p0_write  (1'b1),
    .p0_addr   (window_write_addr),
    .p0_wdata  (window_wdata),
    .p0_rdata  (window_unused_rdata),
    .p1_select (window_read_select),
    .p1_addr   (window_read_addr),
    .p1_rdata  (window_rdata)
  );

  // Reference contents
  // These are never cleared by a reset, because the macros keep their words through one.
  logic [31:0]  records_reference [0:511];
  logic [511:0] records_written = '0;
  logic [31:0]  bursts_reference [0:255];
  logic [255:0] bursts_written = '0;
  logic [31:0]  window_reference [0:255];
  logic [255:0] window_written = '0;

  always @(posedge clk) begin
    if (records_select && records_write) begin
      records_reference[records_addr] <= records_wdata;
      records_written[records_addr] <= 1'b1;
    end
    if (bursts_select && bursts_write) begin
      bursts_reference[bursts_addr] <= bursts_wdata;
      bursts_written[bursts_addr] <= 1'b1;
    end
    if (window_write_select) begin
      window_reference[window_write_addr] <= window_wdata;
      window_written[window_write_addr] <= 1'b1;
    end
  end

  logic [31:0] records_expected;
  logic [31:0] bursts_expected;
  logic [31:0] window_expected;

  assign records_expected = records_reference[records_addr];
  assign bursts_expected = bursts_reference[bursts_addr];
  assign window_expected = window_reference[window_read_addr];

  // Clock pin checks
  sram_pin_check #(.INSTANCE("u_records"), .PORT(0), .SAMPLE_NS(SAMPLE_NS)) u_records_clk0 (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (checking),
    .pin      (u_records.u_macro.clk0),
    .csb      (u_records.u_macro.csb0),
    .select   (records_select)
  );

  sram_pin_check #(.INSTANCE("u_records"), .PORT(1), .UNUSED(1'b1), .SAMPLE_NS(SAMPLE_NS)) u_records_clk1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (checking),
    .pin      (u_records.u_macro.clk1),
    .csb      (u_records.u_macro.csb1),
    .select   (records_select & ~records_write)
  );

  sram_pin_check #(.INSTANCE("u_bursts"), .PORT(0), .SAMPLE_NS(SAMPLE_NS)) u_bursts_clk0 (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (checking),
    .pin      (u_bursts.u_macro.clk0),
    .csb      (u_bursts.u_macro.csb0),
    .select   (bursts_select)
  );

  sram_pin_check #(.INSTANCE("u_bursts"), .PORT(1), .UNUSED(1'b1), .SAMPLE_NS(SAMPLE_NS)) u_bursts_clk1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (checking),
    .pin      (u_bursts.u_macro.clk1),
    .csb      (u_bursts.u_macro.csb1),
    .select   (bursts_select & ~bursts_write)
  );

  sram_pin_check #(.INSTANCE("u_window"), .PORT(0), .SAMPLE_NS(SAMPLE_NS)) u_window_clk0 (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (checking),
    .pin      (u_window.u_macro.clk0),
    .csb      (u_window.u_macro.csb0),
    .select   (window_write_select)
  );

  sram_pin_check #(.INSTANCE("u_window"), .PORT(1), .SAMPLE_NS(SAMPLE_NS)) u_window_clk1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (checking),
    .pin      (u_window.u_macro.clk1),
    .csb      (u_window.u_macro.csb1),
    .select   (window_read_select)
  );

  // Read data checks
  sram_read_check #(.INSTANCE("u_records"), .PORT(0), .ADDR_BITS(9), .SAMPLE_NS(SAMPLE_NS)) u_records_read (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (checking),
    .read     (records_select & ~records_write),
    .addr     (records_addr),
    .expected (records_expected),
    .known    (records_written[records_addr]),
    .data     (records_rdata)
  );

  sram_read_check #(.INSTANCE("u_bursts"), .PORT(0), .SAMPLE_NS(SAMPLE_NS)) u_bursts_read (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (checking),
    .read     (bursts_select & ~bursts_write),
    .addr     (bursts_addr),
    .expected (bursts_expected),
    .known    (bursts_written[bursts_addr]),
    .data     (bursts_rdata)
  );

  sram_read_check #(.INSTANCE("u_bursts"), .PORT(1), .SAMPLE_NS(SAMPLE_NS)) u_bursts_unused (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (checking),
    .read     (1'b0),
    .addr     (8'd0),
    .expected (32'd0),
    .known    (1'b0),
    .data     (bursts_unused_rdata)
  );

  sram_read_check #(.INSTANCE("u_window"), .PORT(0), .SAMPLE_NS(SAMPLE_NS)) u_window_unused (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (checking),
    .read     (1'b0),
    .addr     (8'd0),
    .expected (32'd0),
    .known    (1'b0),
    .data     (window_unused_rdata)
  );

  sram_read_check #(.INSTANCE("u_window"), .PORT(1), .SAMPLE_NS(SAMPLE_NS)) u_window_read (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (checking),
    .read     (window_read_select),
    .addr     (window_read_addr),
    .expected (window_expected),
    .known    (window_written[window_read_addr]),
    .data     (window_rdata)
  );

  // Stimulus state
  int run_left [STREAMS];
  bit run_busy [STREAMS];
  int reset_step [RESETS];
  int reset_left = 0;
  int next_reset = 0;
  int failures = 0;

  // Draw from a closed range
  function automatic int draw(int low, int high);
    int value;
    value = $random(seed);
    return low + int'($unsigned(value) % (high - low + 1));
  endfunction

  function automatic int pick_addr(int words);
    if (draw(0, 3) != 0)
      return draw(0, HOT_WORDS - 1);
    return draw(0, words - 1);
  endfunction

  // Choose a select from runs of accesses and idle runs
  // Busy runs leave a gap now and then, so that single idle cycles and long idle runs both occur.
  function automatic bit pick_select(int stream);
    if (run_left[stream] == 0) begin
      run_busy[stream] = draw(0, 9) < 6;
      run_left[stream] = run_busy[stream] ? draw(1, 16) : draw(1, 10);
    end
    run_left[stream]--;
    return run_busy[stream] && draw(0, 7) != 0;
  endfunction

  // Keep the fit window's ports off one word in one cycle
  task automatic separate_window_ports();
    if (window_write_select && window_read_select && window_read_addr == window_write_addr)
      window_read_addr = window_read_addr + 8'd1;
  endtask

  task automatic drive_idle();
    records_select = 1'b0;
    bursts_select = 1'b0;
    window_write_select = 1'b0;
    window_read_select = 1'b0;
  endtask

  task automatic drive_random();
    records_select = pick_select(RECORDS);
    records_write = draw(0, 1);
    records_addr = pick_addr(512);
    records_wdata = $random(seed);

    bursts_select = pick_select(BURSTS);
    bursts_write = draw(0, 1);
    bursts_addr = pick_addr(256);
    bursts_wdata = $random(seed);

    window_write_select = pick_select(WINDOW_WRITE);
    window_write_addr = pick_addr(256);
    window_wdata = $random(seed);

    window_read_select = pick_select(WINDOW_READ);
    window_read_addr = pick_addr(256);
    separate_window_ports();
  endtask

  // Select every used port, reading the record slice or the burst memory as told
  task automatic drive_access(bit records_read);
    drive_random();
    records_select = 1'b1;
    records_write = !records_read;
    bursts_select = 1'b1;
    bursts_write = records_read;
    window_write_select = 1'b1;
    window_read_select = 1'b1;
    separate_window_ports();
  endtask

  // Exercised cases
  task automatic require(bit condition, string message);
    if (!condition) begin
      failures++;
      $display("sram_clocks: error, %s", message);
    end
  endtask

  // Stimulus
  initial begin
    realtime offset;
    string access;

    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    $display("sram_clocks: seed %0d, %0d cycles of %0.4f ns, %0d resets", seed, cycles, PERIOD_NS, RESETS);
    for (int stream = 0; stream < STREAMS; stream++) begin
      run_left[stream] = 0;
      run_busy[stream] = 1'b0;
    end
    for (int index = 0; index < RESETS; index++)
      reset_step[index] = (index + 1) * cycles / (RESETS + 1) + draw(-40, 40);

    // Start in reset
    repeat (START_CYCLES) @(posedge clk);
    #(DRIVE_NS);
    rst_n = 1'b1;
    checking = 1'b1;
    $display("sram_clocks: %0.4f ns: reset released, checking", $realtime);

    for (int step = 0; step < cycles; step++) begin
      if (reset_left > 0) begin
        reset_left--;
        if (reset_left == 0) begin
          rst_n = 1'b1;
          drive_access(draw(0, 1));
          $display("sram_clocks: %0.4f ns: reset released with every used port selected", $realtime);
        end
      end else begin
        drive_random();
        if (next_reset < RESETS && step == reset_step[next_reset])
          drive_access(next_reset % 2 == 0);

        // Assert reset while the accesses of the last edge are open
        if (next_reset < RESETS && step == reset_step[next_reset] + 1) begin
          offset = draw(2000, 11500) / 1000.0;
          #(offset - DRIVE_NS);
          rst_n = 1'b0;
          drive_idle();
          reset_left = draw(2, 5);
          access = next_reset % 2 == 0 ? "read" : "write";
          $display("sram_clocks: %0.4f ns: reset asserted %0.3f ns after the edge that took a %s of u_records",
                   $realtime, offset, access);
          next_reset++;
        end
      end

      if (step > 0 && step % PROGRESS_CYCLES == 0)
        $display("sram_clocks: %0.4f ns: cycle %0d of %0d, %0d errors so far", $realtime, step, cycles,
                 error_count());
      @(posedge clk);
      #(DRIVE_NS);
    end

    // Let the last accesses close and return
    drive_idle();
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #(DRIVE_NS);
    checking = 1'b0;

    summarize();
    if (failures == 0) begin
      $display("SRAM CLOCKS PASS");
      $finish;
    end else begin
      $display("SRAM CLOCKS FAIL");
      $fatal(1, "sram_clocks: %0d errors", failures);
    end
  end

  function automatic int error_count();
    return u_records_clk0.failures + u_records_clk1.failures + u_bursts_clk0.failures + u_bursts_clk1.failures
         + u_window_clk0.failures + u_window_clk1.failures + u_records_read.failures + u_bursts_read.failures
         + u_bursts_unused.failures + u_window_unused.failures + u_window_read.failures;
  endfunction

  // Summary
  task automatic summarize();
    $display("sram_clocks: clock pin        rises  accesses  closings  cut by reset  closed  checks  errors");
    show_pin("u_records clk0", u_records_clk0.rises, u_records_clk0.accesses, u_records_clk0.closings,
             u_records_clk0.cut_accesses, u_records_clk0.reset_closings, u_records_clk0.checks, u_records_clk0.failures);
    show_pin("u_records clk1", u_records_clk1.rises, u_records_clk1.accesses, u_records_clk1.closings,
             u_records_clk1.cut_accesses, u_records_clk1.reset_closings, u_records_clk1.checks, u_records_clk1.failures);
    show_pin("u_bursts clk0", u_bursts_clk0.rises, u_bursts_clk0.accesses, u_bursts_clk0.closings,
             u_bursts_clk0.cut_accesses, u_bursts_clk0.reset_closings, u_bursts_clk0.checks, u_bursts_clk0.failures);
    show_pin("u_bursts clk1", u_bursts_clk1.rises, u_bursts_clk1.accesses, u_bursts_clk1.closings,
             u_bursts_clk1.cut_accesses, u_bursts_clk1.reset_closings, u_bursts_clk1.checks, u_bursts_clk1.failures);
    show_pin("u_window clk0", u_window_clk0.rises, u_window_clk0.accesses, u_window_clk0.closings,
             u_window_clk0.cut_accesses, u_window_clk0.reset_closings, u_window_clk0.checks, u_window_clk0.failures);
    show_pin("u_window clk1", u_window_clk1.rises, u_window_clk1.accesses, u_window_clk1.closings,
             u_window_clk1.cut_accesses, u_window_clk1.reset_closings, u_window_clk1.checks, u_window_clk1.failures);

    $display("sram_clocks: read data        reads  returned  compared  skipped  cut by reset  edges  errors");
    show_read("u_records port 0", u_records_read.reads, u_records_read.returns, u_records_read.compared,
              u_records_read.skipped, u_records_read.cut_reads, u_records_read.edges, u_records_read.failures);
    show_read("u_bursts port 0", u_bursts_read.reads, u_bursts_read.returns, u_bursts_read.compared,
              u_bursts_read.skipped, u_bursts_read.cut_reads, u_bursts_read.edges, u_bursts_read.failures);
    show_read("u_bursts port 1", u_bursts_unused.reads, u_bursts_unused.returns, u_bursts_unused.compared,
              u_bursts_unused.skipped, u_bursts_unused.cut_reads, u_bursts_unused.edges, u_bursts_unused.failures);
    show_read("u_window port 0", u_window_unused.reads, u_window_unused.returns, u_window_unused.compared,
              u_window_unused.skipped, u_window_unused.cut_reads, u_window_unused.edges, u_window_unused.failures);
    show_read("u_window port 1", u_window_read.reads, u_window_read.returns, u_window_read.compared,
              u_window_read.skipped, u_window_read.cut_reads, u_window_read.edges, u_window_read.failures);

    // Confirm that the run reached every case
    require(next_reset == RESETS, $sformatf("only %0d of %0d resets were applied", next_reset, RESETS));
    require(u_records_clk0.cut_accesses > 0, "no u_records port 0 access was cut by a reset");
    require(u_bursts_clk0.cut_accesses > 0, "no u_bursts port 0 access was cut by a reset");
    require(u_window_clk0.cut_accesses > 0, "no u_window port 0 access was cut by a reset");
    require(u_window_clk1.cut_accesses > 0, "no u_window port 1 access was cut by a reset");
    require(u_records_read.cut_reads > 0, "no u_records read was cut by a reset");
    require(u_bursts_read.cut_reads > 0, "no u_bursts read was cut by a reset");
    require(u_window_read.cut_reads > 0, "no u_window read was cut by a reset");
    require(u_records_read.compared >= MIN_COMPARED, "too few u_records reads were compared");
    require(u_bursts_read.compared >= MIN_COMPARED, "too few u_bursts reads were compared");
    require(u_window_read.compared >= MIN_COMPARED, "too few u_window reads were compared");
    failures += error_count();
    $display("sram_clocks: %0d errors", failures);
  endtask

  task automatic show_pin(string name, int rises, int accesses, int closings, int cut_accesses, int reset_closings,
                          int checks, int errors);
    $display("sram_clocks: %-15s %6d  %8d  %8d  %12d  %6d  %6d  %6d", name, rises, accesses, closings, cut_accesses,
             reset_closings, checks, errors);
  endtask

  task automatic show_read(string name, int reads, int returns, int compared, int skipped, int cut_reads,
                           int edges, int errors);
    $display("sram_clocks: %-16s %5d  %8d  %8d  %7d  %12d  %5d  %6d", name, reads, returns, compared, skipped,
             cut_reads, edges, errors);
  endtask

endmodule
