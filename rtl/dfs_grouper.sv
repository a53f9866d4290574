// Burst grouper
module dfs_grouper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] time_now,
  input  logic [9:0]  write_pointer,
  output logic        record_read,
  output logic [8:0]  record_index,
  input  logic        record_read_done,
  input  logic [95:0] record,
  input  logic [31:0] burst_gap,
  input  logic [31:0] burst_timeout,
  input  logic [15:0] chirp_width_min,
  input  logic [15:0] chirp_width_max,
  input  logic [15:0] chirp_slope_min,
  output logic [9:0]  read_pointer,
  output logic        record_overrun,
  output logic        screened,
  output logic        piece_discarded,
  output logic        burst_valid,
  output logic [63:0] burst_entry,
  input  logic        burst_ready
);

  typedef enum logic [4:0] {
    IDLE,
    WAIT_RECORD,
    DECIDE,
    AGE_ORDER,
    AGE_FIRST,
    AGE_DIFFERENCE,
    AGE_TEST,
    AGE_NEXT,
    ROUTE,
    JOIN_FREQ,
    JOIN_FREQ_WAIT,
    JOIN_SLOPE,
    JOIN_SLOPE_WAIT,
    JOIN_UPDATE,
    JOIN_STORE,
    GAP_START,
    GAP_DIFFERENCE,
    GAP_TEST,
    CLOSE,
    OPEN
  } state_t;

  state_t      state;
  state_t      close_return;
  logic        close_lane;
  logic        check_lane;
  logic        second_check;

  logic [9:0]  write_pointer_held;
  logic [9:0]  backlog;
  logic        unread;
  logic        skip;
  logic        stale;
  logic        drop_pending;
  logic        drop;

  logic        capture;
  logic        capture_clk;
  logic        chirp_load;
  logic        chirp_clk;
  logic [31:0] record_time;
  logic        record_lane;
  logic        record_cut;
  logic        record_cont;
  logic [15:0] chirp_width;
  logic [15:0] chirp_freq;
  logic [15:0] chirp_slope;
  logic        chirp_short;
  logic [16:0] chirp_slope_magnitude;
  logic        chirp_passes;

  logic        subtract_order;
  logic        subtract_age;
  logic        subtract_start;
  logic        subtract_gap;
  logic        idle_lane;
  logic [1:0]  idle_history;
  logic        idle_over;
  logic        idle_expired;
  logic [31:0] minuend;
  logic [31:0] subtrahend;
  logic [31:0] difference;
  logic        exceeds_timeout;
  logic        within_gap;

  logic [1:0]  burst_open;
  logic [1:0]  burst_count [2];
  logic [1:0]  prior_rising;
  logic [1:0]  prior_falling;
  logic [1:0]  first_time_clk;
  logic [1:0]  first_chirp_clk;
  logic [1:0]  last_chirp_clk;
  logic [31:0] first_time [2];
  logic [15:0] first_width [2];
  logic [15:0] first_freq [2];
  logic [31:0] last_time [2];
  logic [15:0] last_width [2];
  logic [15:0] last_freq [2];
  logic [15:0] last_slope [2];
  logic [1:0]  last_open;

  logic [1:0]  held_valid;
  logic [1:0]  held_clk;
  logic [15:0] held_width [2];
  logic [15:0] held_freq [2];
  logic [15:0] held_slope [2];
  logic [1:0]  held_short;

  logic        join_burst;
  logic        join_held;
  logic        join_piece;
  logic        fits;
  logic [1:0]  decide_lane;
  logic [1:0]  hold;
  logic [1:0]  discard;
  logic        second_discard;
  logic [1:0]  keep_open;
  logic [1:0]  load_new;
  logic [1:0]  add_chirp;
  logic [1:0]  join_chirp;
  logic [1:0]  closed;

  logic        mean_start;
  logic        mean_of_freq;
  logic        mean_done;
  logic [15:0] mean;
  logic [16:0] weight_sum;
  logic        join_start;
  logic        earlier_clk;
  logic [15:0] earlier_width;
  logic [15:0] earlier_freq;
  logic [15:0] earlier_slope;
  logic        earlier_short;
  logic        either_short;
  logic [15:0] joined_width;
  logic [15:0] joined_freq;
  logic [15:0] joined_slope;
  logic        joined_short;
  logic [1:0]  sign_code;

  // Track the writer, one cycle late
  // A record read that was granted in cycle g is checked against the writes up to g,
  // which the held pointer shows when the data returns in cycle g + 2.
  assign backlog = write_pointer_held - read_pointer;
  assign unread  = backlog != 10'd0;
  assign skip    = backlog > 10'd512;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_held <= 10'd0;
      read_pointer       <= 10'd0;
      stale              <= 1'b0;
      record_overrun     <= 1'b0;
    end else begin
      write_pointer_held <= write_pointer;
      record_overrun     <= skip;
      if (skip) begin
        read_pointer <= read_pointer + 10'd1;
      end else if (capture) begin
        read_pointer <= read_pointer + 10'd1;
      end
      if (record_read) begin
        stale <= 1'b0;
      end else if (skip) begin
        stale <= 1'b1;
      end
    end
  end

  // Drop both open chirps after an overrun
  // The lost records were written after the record in hand, so the drop waits for idle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_pending <= 1'b0;
    end else begin
      drop_pending <= skip || (drop_pending && state != IDLE);
    end
  end

  assign drop = state == IDLE && drop_pending;

  // Issue record reads from idle
  assign record_read  = state == IDLE && !idle_expired && unread && !skip;
  assign record_index = read_pointer[8:0];
  assign capture      = state == WAIT_RECORD && record_read_done && !stale && !skip;

  dfs_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    record_time <= record[31:0];
    record_cont <= record[93];
    record_cut  <= record[94];
    record_lane <= record[95];
  end

  // Load the chirp from the record, then from a join with the held piece
  assign chirp_load = capture || state == JOIN_UPDATE;

  dfs_clock_gate u_chirp_gate (
    .clk         (clk),
    .enable      (chirp_load),
    .test_enable (scan_en),
    .gated_clk   (chirp_clk)
  );

  always_ff @(posedge chirp_clk) begin
    if (capture) begin
      chirp_freq  <= record[47:32];
      chirp_slope <= record[63:48];
      chirp_width <= record[79:64];
      chirp_short <= record[92];
    end else begin
      chirp_freq  <= joined_freq;
      chirp_slope <= joined_slope;
      chirp_width <= joined_width;
      chirp_short <= joined_short;
    end
  end

  // Screen the registered chirp
  assign chirp_slope_magnitude = chirp_slope[15] ? 17'd0 - {1'b1, chirp_slope} : {1'b0, chirp_slope};
  assign chirp_passes          = chirp_width >= chirp_width_min
                                 && chirp_width <= chirp_width_max
                                 && !chirp_short
                                 && chirp_slope_magnitude >= {1'b0, chirp_slope_min};

  // Subtract in one stage, compare in the next
  // The operands are chosen by flags that the state machine registers a cycle ahead,
  // which keeps the state decode out of the 32-bit subtraction.
  always_comb begin
    minuend    = time_now;
    subtrahend = last_time[idle_lane];
    if (subtract_order) begin
      minuend    = last_time[1];
      subtrahend = last_time[0];
    end else if (subtract_age) begin
      minuend    = record_time;
      subtrahend = last_time[check_lane];
    end else if (subtract_start) begin
      minuend    = record_time;
      subtrahend = {16'd0, chirp_width};
    end else if (subtract_gap) begin
      minuend    = difference;
      subtrahend = last_time[record_lane];
    end
  end

  always_ff @(posedge clk) begin
    difference <= minuend - subtrahend;
  end

  assign exceeds_timeout = difference > burst_timeout;
  assign within_gap      = difference[31] || difference <= burst_gap;

  // Age open bursts by TIME while no record waits
  // The decision comes two cycles after TIME is sampled and checks the live write pointer,
  // so a burst never closes by TIME ahead of a record that its own time would still join.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_lane    <= 1'b0;
      idle_history <= 2'b00;
      idle_over    <= 1'b0;
    end else begin
      idle_history <= {idle_history[0], state == IDLE};
      idle_over    <= exceeds_timeout;
      if (state == IDLE) begin
        idle_lane <= !idle_lane;
      end
    end
  end

  assign idle_expired = idle_history == 2'b11
                        && write_pointer == read_pointer
                        && burst_open[idle_lane]
                        && idle_over;

  // Decide each record
  assign join_burst = record_cont && last_open[record_lane];
  assign join_held  = record_cont && held_valid[record_lane];
  assign fits       = burst_open[record_lane] && burst_count[record_lane] != 2'd3 && within_gap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      close_return   <= IDLE;
      close_lane     <= 1'b0;
      check_lane     <= 1'b0;
      second_check   <= 1'b0;
      join_piece     <= 1'b0;
      screened       <= 1'b0;
      subtract_order <= 1'b0;
      subtract_age   <= 1'b0;
      subtract_start <= 1'b0;
      subtract_gap   <= 1'b0;
    end else begin
      screened       <= 1'b0;
      subtract_order <= 1'b0;
      subtract_age   <= 1'b0;
      subtract_start <= 1'b0;
      subtract_gap   <= 1'b0;
      case (state)
        IDLE: begin
          if (idle_expired) begin
            close_lane   <= idle_lane;
            close_return <= IDLE;
            state        <= CLOSE;
          end else if (record_read) begin
            state <= WAIT_RECORD;
          end
        end
        WAIT_RECORD: begin
          if (capture) begin
            state <= DECIDE;
          end else if (record_read_done) begin
            state <= IDLE;
          end
        end
        // A chirp joined to the held piece comes back here once the piece is cleared,
        // so the screen judges the whole chirp. A cut chirp that fails is held.
        DECIDE: begin
          join_piece <= join_held;
          if (join_burst) begin
            subtract_order <= 1'b1;
            state          <= AGE_ORDER;
          end else if (join_held) begin
            state <= JOIN_FREQ;
          end else if (chirp_passes) begin
            subtract_order <= 1'b1;
            state          <= AGE_ORDER;
          end else begin
            screened <= !record_cut;
            state    <= IDLE;
          end
        end
        // Close bursts that the record's time has aged out, the older one first.
        // Grouping then follows record times, however far the grouper lags.
        AGE_ORDER: begin
          state <= AGE_FIRST;
        end
        AGE_FIRST: begin
          check_lane   <= difference[31];
          second_check <= 1'b0;
          subtract_age <= 1'b1;
          state        <= AGE_DIFFERENCE;
        end
        AGE_DIFFERENCE: begin
          state <= AGE_TEST;
        end
        AGE_TEST: begin
          if (burst_open[check_lane] && exceeds_timeout) begin
            close_lane   <= check_lane;
            close_return <= AGE_NEXT;
            state        <= CLOSE;
          end else begin
            state <= AGE_NEXT;
          end
        end
        AGE_NEXT: begin
          check_lane   <= !check_lane;
          second_check <= 1'b1;
          if (second_check) begin
            state <= ROUTE;
          end else begin
            subtract_age <= 1'b1;
            state        <= AGE_DIFFERENCE;
          end
        end
        // A continuation whose burst has just closed by age goes back to be screened alone.
        ROUTE: begin
          if (join_burst) begin
            state <= JOIN_FREQ;
          end else if (chirp_passes) begin
            subtract_start <= 1'b1;
            state          <= GAP_START;
          end else begin
            state <= DECIDE;
          end
        end
        JOIN_FREQ: begin
          state <= JOIN_FREQ_WAIT;
        end
        JOIN_FREQ_WAIT: begin
          if (mean_done && either_short) begin
            state <= JOIN_UPDATE;
          end else if (mean_done) begin
            state <= JOIN_SLOPE;
          end
        end
        JOIN_SLOPE: begin
          state <= JOIN_SLOPE_WAIT;
        end
        JOIN_SLOPE_WAIT: begin
          if (mean_done) begin
            state <= JOIN_UPDATE;
          end
        end
        JOIN_UPDATE: begin
          if (join_piece) begin
            state <= DECIDE;
          end else begin
            state <= JOIN_STORE;
          end
        end
        JOIN_STORE: begin
          state <= IDLE;
        end
        GAP_START: begin
          subtract_gap <= 1'b1;
          state        <= GAP_DIFFERENCE;
        end
        GAP_DIFFERENCE: begin
          state <= GAP_TEST;
        end
        GAP_TEST: begin
          if (fits) begin
            state <= IDLE;
          end else if (burst_open[record_lane]) begin
            close_lane   <= record_lane;
            close_return <= OPEN;
            state        <= CLOSE;
          end else begin
            state <= OPEN;
          end
        end
        CLOSE: begin
          if (burst_ready) begin
            state <= close_return;
          end
        end
        OPEN: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Join a continuation to the lane's open chirp
  assign mean_start   = state == JOIN_FREQ || state == JOIN_SLOPE;
  assign mean_of_freq = state == JOIN_FREQ || state == JOIN_FREQ_WAIT;

  // Copy the earlier chirp from the held piece or from the burst
  // The copy keeps the lane and source selection out of the mean unit's adders.
  // A chirp in a burst has passed the screen, so it is never short.
  assign join_start = (state == DECIDE && join_held) || (state == ROUTE && join_burst);

  dfs_clock_gate u_earlier_gate (
    .clk         (clk),
    .enable      (join_start),
    .test_enable (scan_en),
    .gated_clk   (earlier_clk)
  );

  always_ff @(posedge earlier_clk) begin
    earlier_width <= join_held ? held_width[record_lane] : last_width[record_lane];
    earlier_freq  <= join_held ? held_freq[record_lane] : last_freq[record_lane];
    earlier_slope <= join_held ? held_slope[record_lane] : last_slope[record_lane];
    earlier_short <= join_held && held_short[record_lane];
  end

  assign either_short = earlier_short || chirp_short;

  dfs_weighted_mean u_mean (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (mean_start),
    .first_value   (mean_of_freq ? earlier_freq : earlier_slope),
    .first_weight  (earlier_width),
    .second_value  (mean_of_freq ? chirp_freq : chirp_slope),
    .second_weight (chirp_width),
    .done          (mean_done),
    .mean          (mean),
    .weight_sum    (weight_sum)
  );

  always_ff @(posedge clk) begin
    if (state == JOIN_FREQ_WAIT && mean_done) begin
      joined_freq <= mean;
    end
  end

  // Combine the joined chirp
  // The width is the sum of the weights that the mean unit holds. No slope mean is run when
  // either chirp is short, which halves the join on a chain of short pieces. The slope of a
  // short chirp never reaches a burst, because a short chirp fails the screen and a join with
  // a chirp that is not short takes that chirp's slope.
  assign joined_width = weight_sum[16] ? 16'hffff : weight_sum[15:0];
  assign joined_slope = earlier_short ? chirp_slope : chirp_short ? earlier_slope : mean;
  assign joined_short = earlier_short && chirp_short;

  // Update the open bursts and the open chirps
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign decide_lane[lane] = state == DECIDE && record_lane == lane;
    assign hold[lane]        = decide_lane[lane] && !join_burst && !join_held && !chirp_passes && record_cut;
    assign discard[lane]     = held_valid[lane] && ((decide_lane[lane] && !record_cont) || drop);
    assign load_new[lane]    = state == OPEN && record_lane == lane;
    assign add_chirp[lane]   = state == GAP_TEST && fits && record_lane == lane;
    assign join_chirp[lane]  = state == JOIN_STORE && record_lane == lane;
    assign closed[lane]      = state == CLOSE && burst_ready && close_lane == lane;
    assign keep_open[lane]   = load_new[lane] || add_chirp[lane] || join_chirp[lane];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        burst_open[lane]    <= 1'b0;
        burst_count[lane]   <= 2'd0;
        prior_rising[lane]  <= 1'b0;
        prior_falling[lane] <= 1'b0;
      end else begin
        if (load_new[lane]) begin
          burst_open[lane]    <= 1'b1;
          burst_count[lane]   <= 2'd1;
          prior_rising[lane]  <= 1'b0;
          prior_falling[lane] <= 1'b0;
        end else if (add_chirp[lane]) begin
          burst_count[lane]   <= burst_count[lane] + 2'd1;
          prior_rising[lane]  <= prior_rising[lane] | !last_slope[lane][15];
          prior_falling[lane] <= prior_falling[lane] | last_slope[lane][15];
        end else if (closed[lane]) begin
          burst_open[lane] <= 1'b0;
        end
      end
    end

    // Track the open chirp
    // Every record of the lane ends its held piece, and a cut chirp that failed the screen
    // takes its place. The last chirp of the burst stays open only for a continuation.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        last_open[lane]  <= 1'b0;
        held_valid[lane] <= 1'b0;
      end else begin
        if (drop || closed[lane] || (decide_lane[lane] && !join_burst)) begin
          last_open[lane] <= 1'b0;
        end else if (keep_open[lane]) begin
          last_open[lane] <= record_cut;
        end
        if (drop) begin
          held_valid[lane] <= 1'b0;
        end else if (decide_lane[lane]) begin
          held_valid[lane] <= hold[lane];
        end
      end
    end

    dfs_clock_gate u_held_gate (
      .clk         (clk),
      .enable      (hold[lane]),
      .test_enable (scan_en),
      .gated_clk   (held_clk[lane])
    );

    logic [15:0] stored_held_width;
    logic [15:0] stored_held_freq;
    logic [15:0] stored_held_slope;
    logic        stored_held_short;

    always_ff @(posedge held_clk[lane]) begin
      stored_held_width <= chirp_width;
      stored_held_freq  <= chirp_freq;
      stored_held_slope <= chirp_slope;
      stored_held_short <= chirp_short;
    end

    assign held_width[lane] = stored_held_width;
    assign held_freq[lane]  = stored_held_freq;
    assign held_slope[lane] = stored_held_slope;
    assign held_short[lane] = stored_held_short;

    dfs_clock_gate u_first_time_gate (
      .clk         (clk),
      .enable      (load_new[lane]),
      .test_enable (scan_en),
      .gated_clk   (first_time_clk[lane])
    );

    logic [31:0] stored_first_time;

    always_ff @(posedge first_time_clk[lane]) begin
      stored_first_time <= record_time;
    end

    assign first_time[lane] = stored_first_time;

    dfs_clock_gate u_first_chirp_gate (
      .clk         (clk),
      .enable      (load_new[lane] || (join_chirp[lane] && burst_count[lane] == 2'd1)),
      .test_enable (scan_en),
      .gated_clk   (first_chirp_clk[lane])
    );

    logic [15:0] stored_first_width;
    logic [15:0] stored_first_freq;

    always_ff @(posedge first_chirp_clk[lane]) begin
      stored_first_width <= chirp_width;
      stored_first_freq  <= chirp_freq;
    end

    assign first_width[lane] = stored_first_width;
    assign first_freq[lane]  = stored_first_freq;

    dfs_clock_gate u_last_chirp_gate (
      .clk         (clk),
      .enable      (keep_open[lane]),
      .test_enable (scan_en),
      .gated_clk   (last_chirp_clk[lane])
    );

    logic [31:0] stored_last_time;
    logic [15:0] stored_last_width;
    logic [15:0] stored_last_freq;
    logic [15:0] stored_last_slope;

    always_ff @(posedge last_chirp_clk[lane]) begin
      stored_last_time  <= record_time;
      stored_last_width <= chirp_width;
      stored_last_freq  <= chirp_freq;
      stored_last_slope <= chirp_slope;
    end

    assign last_time[lane]  = stored_last_time;
    assign last_width[lane] = stored_last_width;
    assign last_freq[lane]  = stored_last_freq;
    assign last_slope[lane] = stored_last_slope;
  end

  // Count discarded pieces
  // An overrun can discard both held pieces at once, and the second is counted a cycle later.
  // No record is decided in that cycle, so the two pulses never meet.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      piece_discarded <= 1'b0;
      second_discard  <= 1'b0;
    end else begin
      piece_discarded <= discard != 2'b00 || second_discard;
      second_discard  <= discard == 2'b11;
    end
  end

  // Hand the closed burst to the scorer
  assign sign_code   = {prior_falling[close_lane] | last_slope[close_lane][15],
                        prior_rising[close_lane] | !last_slope[close_lane][15]};
  assign burst_valid = state == CLOSE;
  assign burst_entry = {close_lane,
                        burst_count[close_lane],
                        sign_code,
                        first_width[close_lane][15:5],
                        first_freq[close_lane],
                        first_time[close_lane]};

endmodule
