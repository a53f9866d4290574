// Pulse record writer
module dfs_record_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] time_now,
  input  logic        pulse0_valid,
  input  logic [15:0] pulse0_slope,
  input  logic [15:0] pulse0_freq,
  input  logic [15:0] pulse0_width,
  input  logic        pulse0_cut,
  input  logic        pulse0_cont,
  input  logic        pulse0_short,
  input  logic        pulse1_valid,
  input  logic [15:0] pulse1_slope,
  input  logic [15:0] pulse1_freq,
  input  logic [15:0] pulse1_width,
  input  logic        pulse1_cut,
  input  logic        pulse1_cont,
  input  logic        pulse1_short,
  input  logic        group_read,
  input  logic [8:0]  group_index,
  output logic        group_read_done,
  output logic [95:0] group_record,
  input  logic        window_request,
  input  logic [8:0]  window_index,
  input  logic [1:0]  window_word,
  output logic        window_done,
  output logic [31:0] window_data,
  output logic [9:0]  write_pointer,
  output logic        fifo_overflow
);

  // FIFO entry: flags, width, slope, frequency, time
  localparam int ENTRY_WIDTH = 83;

  logic [1:0]             pulse_valid;
  logic [ENTRY_WIDTH-1:0] pulse_entry [2];

  logic [1:0]             fifo_head;
  logic [1:0]             fifo_tail;
  logic [1:0]             fifo_count [2];
  logic [1:0]             push;
  logic [1:0]             pop;
  logic [1:0]             lost;
  logic [ENTRY_WIDTH-1:0] entry [4];

  logic                   write_lane;
  logic [ENTRY_WIDTH-1:0] write_entry;
  logic [95:0]            write_record;
  logic                   write_enable;
  logic                   wrapped;

  logic                   group_pending;
  logic [8:0]             group_index_held;
  logic                   group_wanted;
  logic                   group_grant;
  logic [1:0]             group_stage;

  logic                   window_pending;
  logic [8:0]             window_index_held;
  logic [1:0]             window_word_held;
  logic                   window_written;
  logic                   window_reads_memory;
  logic                   window_grant;
  logic [1:0]             window_stage;
  logic                   window_zero;

  logic [2:0]             memory_select;
  logic [8:0]             memory_addr;
  logic [95:0]            memory_rdata;

  // Gather lane events with their arrival time
  assign pulse_valid    = {pulse1_valid, pulse0_valid};
  assign pulse_entry[0] = {pulse0_cut, pulse0_cont, pulse0_short, pulse0_width, pulse0_slope, pulse0_freq, time_now};
  assign pulse_entry[1] = {pulse1_cut, pulse1_cont, pulse1_short, pulse1_width, pulse1_slope, pulse1_freq, time_now};

  // Drain lane 0 first
  assign pop[0]       = fifo_count[0] != 2'd0;
  assign pop[1]       = fifo_count[1] != 2'd0 && fifo_count[0] == 2'd0;
  assign write_enable = pop[0] | pop[1];
  assign write_lane   = !pop[0];

  for (genvar lane = 0; lane < 2; lane++) begin : g_fifo
    assign push[lane] = pulse_valid[lane] && (fifo_count[lane] != 2'd2 || pop[lane]);
    assign lost[lane] = pulse_valid[lane] && fifo_count[lane] == 2'd2 && !pop[lane];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fifo_head[lane]  <= 1'b0;
        fifo_tail[lane]  <= 1'b0;
        fifo_count[lane] <= 2'd0;
      end else begin
        fifo_head[lane]  <= fifo_head[lane] ^ pop[lane];
        fifo_tail[lane]  <= fifo_tail[lane] ^ push[lane];
        fifo_count[lane] <= fifo_count[lane] + {1'b0, push[lane]} - {1'b0, pop[lane]};
      end
    end
  end

  // Store each entry behind its own gate
  for (genvar index = 0; index < 4; index++) begin : g_entry
    localparam int LANE = index / 2;
    localparam int SLOT = index % 2;

    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] stored;

    dfs_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push[LANE] && fifo_tail[LANE] == 1'(SLOT)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= pulse_entry[LANE];
    end

    assign entry[index] = stored;
  end

  // Form the record at the head of the chosen lane
  assign write_entry  = entry[{write_lane, fifo_head[write_lane]}];
  assign write_record = {write_lane, write_entry[82:80], 12'd0, write_entry[79:0]};

  // Count writes, with a wrap bit on top
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 10'd0;
      wrapped       <= 1'b0;
      fifo_overflow <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {9'd0, write_enable};
      wrapped       <= wrapped | (write_enable && write_pointer[8:0] == 9'd511);
      fifo_overflow <= lost[0] | lost[1];
    end
  end

  // Hold read requests until the port is free
  assign group_wanted = group_read | group_pending;
  assign group_grant  = group_wanted && !write_enable;
  assign window_grant = window_pending && !write_enable && !group_wanted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_pending  <= 1'b0;
      window_pending <= 1'b0;
    end else begin
      group_pending  <= group_wanted && !group_grant;
      window_pending <= (window_pending && !window_grant) | window_request;
    end
  end

  // Capture the index with each request
  always_ff @(posedge clk) begin
    if (group_read) begin
      group_index_held <= group_index;
    end
    if (window_request) begin
      window_index_held <= window_index;
      window_word_held  <= window_word;
    end
  end

  // Skip the memory for records never written since reset
  assign window_written      = wrapped || window_index_held < write_pointer[8:0];
  assign window_reads_memory = window_written && window_word_held != 2'd3;

  // Drive the shared port: writer, then grouper, then window
  always_comb begin
    memory_select = 3'b000;
    memory_addr   = window_index_held;
    if (write_enable) begin
      memory_select = 3'b111;
      memory_addr   = write_pointer[8:0];
    end else if (group_wanted) begin
      memory_select = 3'b111;
      memory_addr   = group_read ? group_index : group_index_held;
    end else if (window_grant && window_reads_memory) begin
      memory_select[window_word_held] = 1'b1;
    end
  end

  for (genvar word = 0; word < 3; word++) begin : g_memory
    dfs_sram_512x32 u_memory (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .select  (memory_select[word]),
      .write   (write_enable),
      .addr    (memory_addr),
      .wdata   (write_record[32 * word +: 32]),
      .rdata   (memory_rdata[32 * word +: 32])
    );
  end

  // Return read data two cycles after the grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_stage  <= 2'b00;
      window_stage <= 2'b00;
      window_zero  <= 1'b1;
    end else begin
      group_stage  <= {group_stage[0], group_grant};
      window_stage <= {window_stage[0], window_grant};
      if (window_grant) begin
        window_zero <= !window_reads_memory;
      end
    end
  end

  assign group_read_done = group_stage[1];
  assign group_record    = memory_rdata;
  assign window_done     = window_stage[1];

  // Select the requested word
  always_comb begin
    window_data = 32'd0;
    if (!window_zero) begin
      window_data = memory_rdata[32 * window_word_held[0] +: 32];
      if (window_word_held[1]) begin
        window_data = memory_rdata[95:64];
      end
    end
  end

endmodule
