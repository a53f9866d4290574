// Burst scorer
module dfs_scorer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] time_now,
  input  logic        burst_valid,
  input  logic [63:0] burst_entry,
  output logic        burst_ready,
  input  logic [31:0] window,
  input  logic [15:0] freq_tol,
  input  logic [10:0] width_tol,
  input  logic [7:0]  detect_count,
  input  logic        window_request,
  input  logic [7:0]  window_index,
  input  logic [1:0]  window_word,
  output logic        window_done,
  output logic [31:0] window_data,
  output logic [7:0]  burst_pointer,
  output logic        burst_written,
  output logic        burst_lost,
  output logic        detect,
  output logic        detect_lane,
  output logic [7:0]  detect_count_out
);

  typedef enum logic [1:0] {
    IDLE,
    SCAN,
    DRAIN,
    DECIDE
  } state_t;

  state_t      state;
  logic        accept;

  logic [255:0] entry_valid;
  logic [7:0]   lookup_index;
  logic         lookup_valid;
  logic [7:0]   window_index_held;
  logic [1:0]   window_word_held;
  logic         window_pending;
  logic         window_grant;
  logic         window_reads_memory;
  logic [1:0]   window_stage;
  logic         window_flag;

  logic         new_clk;
  logic [7:0]   new_index;
  logic         new_lane;
  logic [1:0]   new_sign;
  logic [10:0]  new_width;
  logic [15:0]  new_freq;
  logic         new_scored;

  logic [7:0]   scan_index;
  logic [3:0]   sweep_timer;
  logic [7:0]   sweep_index;
  logic         sweep_due;
  logic         scorer_read;
  logic [7:0]   read_index;

  logic [1:0]   memory_select;
  logic [7:0]   memory_addr;
  logic [63:0]  memory_rdata;
  logic [63:0]  unused_rdata;

  logic         issued_valid;
  logic         issued_scan;
  logic [7:0]   issued_index;
  logic         fetched_valid;
  logic         fetched_scan;
  logic [7:0]   fetched_index;
  logic         compare_valid;
  logic         compare_scan;
  logic [7:0]   compare_index;
  logic [31:0]  age;
  logic         same_kind;
  logic [16:0]  freq_above;
  logic [16:0]  freq_below;
  logic [11:0]  width_above;
  logic [11:0]  width_below;
  logic         pipeline_busy;

  logic         expired;
  logic         freq_close;
  logic         width_close;
  logic         matched;
  logic [7:0]   count;
  logic         fire;

  // Take a burst only when no read is in flight
  // An in-flight sweep read could otherwise expire the entry that the new burst overwrites.
  assign pipeline_busy = issued_valid | fetched_valid | compare_valid;
  assign burst_ready   = state == IDLE && !pipeline_busy;
  assign accept        = burst_valid && burst_ready;

  // Share one valid-flag lookup between scan, write and sweep
  always_comb begin
    lookup_index = sweep_index;
    if (state == SCAN) begin
      lookup_index = scan_index;
    end else if (burst_valid) begin
      lookup_index = burst_pointer;
    end
  end

  assign lookup_valid = entry_valid[lookup_index];

  // Sweep one entry every 16 idle cycles
  assign sweep_due   = state == IDLE && sweep_timer == 4'd15 && !burst_valid;
  assign scorer_read = lookup_valid && ((state == SCAN && scan_index != new_index) || sweep_due);
  assign read_index  = lookup_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_timer <= 4'd0;
      sweep_index <= 8'd0;
    end else if (state == IDLE && !(sweep_timer == 4'd15 && burst_valid)) begin
      sweep_timer <= sweep_timer + 4'd1;
      if (sweep_due) begin
        sweep_index <= sweep_index + 8'd1;
      end
    end
  end

  // Scan every other entry after each write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      scan_index    <= 8'd0;
      burst_pointer <= 8'd0;
      burst_written <= 1'b0;
      burst_lost    <= 1'b0;
    end else begin
      burst_written <= accept;
      burst_lost    <= accept && lookup_valid;
      case (state)
        IDLE: begin
          if (accept) begin
            burst_pointer <= burst_pointer + 8'd1;
            scan_index    <= burst_pointer + 8'd1;
            state         <= SCAN;
          end
        end
        SCAN: begin
          scan_index <= scan_index + 8'd1;
          if (scan_index == new_index) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!pipeline_busy) begin
            state <= DECIDE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Hold the new entry's fields for the scan
  dfs_clock_gate u_new_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (new_clk)
  );

  always_ff @(posedge new_clk) begin
    new_index <= burst_pointer;
    new_lane  <= burst_entry[63];
    new_sign  <= burst_entry[60:59];
    new_width <= burst_entry[58:48];
    new_freq  <= burst_entry[47:32];
  end

  assign new_scored = new_sign == 2'b01 || new_sign == 2'b10;

  // Serve the window when neither the grouper nor the scorer uses the port
  assign window_grant        = window_pending && !accept && !scorer_read;
  assign window_reads_memory = entry_valid[window_index_held] && !window_word_held[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_pending <= 1'b0;
      window_stage   <= 2'b00;
      window_flag    <= 1'b0;
    end else begin
      window_pending <= (window_pending && !window_grant) | window_request;
      window_stage   <= {window_stage[0], window_grant};
      if (window_grant) begin
        window_flag <= entry_valid[window_index_held];
      end
    end
  end

  // Capture the index with each request
  always_ff @(posedge clk) begin
    if (window_request) begin
      window_index_held <= window_index;
      window_word_held  <= window_word;
    end
  end

  assign window_done = window_stage[1];

  // Select the requested word, or zero for a clear entry
  always_comb begin
    window_data = 32'd0;
    if (window_flag) begin
      case (window_word_held)
        2'd0: window_data = memory_rdata[31:0];
        2'd1: window_data = memory_rdata[63:32];
        2'd2: window_data = 32'd1;
        default: window_data = 32'd0;
      endcase
    end
  end

  // Drive the burst memory port: grouper write, then scorer, then window
  always_comb begin
    memory_select = 2'b00;
    memory_addr   = window_index_held;
    if (accept) begin
      memory_select = 2'b11;
      memory_addr   = burst_pointer;
    end else if (scorer_read) begin
      memory_select = 2'b11;
      memory_addr   = read_index;
    end else if (window_grant && window_reads_memory) begin
      memory_select[window_word_held[0]] = 1'b1;
    end
  end

  for (genvar word = 0; word < 2; word++) begin : g_memory
    dfs_sram_256x32 #(
      .PORT1_USED (1'b0)
    ) u_memory (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .p0_select (memory_select[word]),
      .p0_write  (accept),
      .p0_addr   (memory_addr),
      .p0_wdata  (burst_entry[32 * word +: 32]),
      .p0_rdata  (memory_rdata[32 * word +: 32]),
      .p1_select (1'b0),
      .p1_addr   (8'd0),
      .p1_rdata  (unused_rdata[32 * word +: 32])
    );
  end

  // Follow each scorer read to its data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_valid  <= 1'b0;
      fetched_valid <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      issued_valid  <= scorer_read;
      fetched_valid <= issued_valid;
      compare_valid <= fetched_valid;
    end
  end

  always_ff @(posedge clk) begin
    issued_scan   <= state == SCAN;
    issued_index  <= read_index;
    fetched_scan  <= issued_scan;
    fetched_index <= issued_index;
    compare_scan  <= fetched_scan;
    compare_index <= fetched_index;
  end

  // Measure age and distances from the returned entry
  always_ff @(posedge clk) begin
    age         <= time_now - memory_rdata[31:0];
    same_kind   <= memory_rdata[63] == new_lane && memory_rdata[60:59] == new_sign;
    freq_above  <= {memory_rdata[47], memory_rdata[47:32]} - {new_freq[15], new_freq};
    freq_below  <= {new_freq[15], new_freq} - {memory_rdata[47], memory_rdata[47:32]};
    width_above <= {1'b0, memory_rdata[58:48]} - {1'b0, new_width};
    width_below <= {1'b0, new_width} - {1'b0, memory_rdata[58:48]};
  end

  // Expire old entries and count matches
  assign expired     = age > window;
  assign freq_close  = freq_above[16] ? freq_below <= {1'b0, freq_tol} : freq_above <= {1'b0, freq_tol};
  assign width_close = width_above[11] ? width_below <= {1'b0, width_tol} : width_above <= {1'b0, width_tol};
  assign matched     = compare_valid && compare_scan && !expired && same_kind && freq_close && width_close;

  for (genvar index = 0; index < 256; index++) begin : g_valid
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[index] <= 1'b0;
      end else if (accept && burst_pointer == index) begin
        entry_valid[index] <= 1'b1;
      end else if (compare_valid && expired && compare_index == index) begin
        entry_valid[index] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 8'd0;
    end else if (accept) begin
      count <= 8'd1;
    end else if (matched && count != 8'd255) begin
      count <= count + 8'd1;
    end
  end

  // Raise detect once the scan is complete
  assign fire = state == DECIDE && new_scored && detect_count != 8'd0 && count >= detect_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect           <= 1'b0;
      detect_lane      <= 1'b0;
      detect_count_out <= 8'd0;
    end else begin
      detect           <= fire;
      detect_lane      <= fire && new_lane;
      detect_count_out <= fire ? count : 8'd0;
    end
  end

endmodule
