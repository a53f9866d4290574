// Register port front end
module dfs_reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rst_dfs_n,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  output logic        port_request,
  output logic        port_write,
  output logic [7:0]  port_address,
  output logic [31:0] port_write_data,
  input  logic        port_done,
  input  logic [31:0] port_read_data,
  input  logic        port_ready
);

  localparam logic [7:0] PORT_STATUS_ADDRESS = 8'h03;

  logic        dfs_reset_level;
  logic        dfs_in_reset;
  logic        done_seen;
  logic        ready_seen;
  logic        request_in;
  logic        start;
  logic        complete;
  logic        release_ack;
  logic        status_access;
  logic        status_clear;
  logic        dfs_reset_seen;
  logic [31:0] read_word;
  logic        words_clk;
  logic        read_clk;

  // Bring the clk_dfs reset and handshake levels into clk_reg
  // The reset is synchronized inverted so that the copy reads "not in reset"
  // while this domain is itself in reset, which keeps DFS_RESET_SEEN clear.
  assign dfs_reset_level = ~rst_dfs_n;

  dfs_sync u_dfs_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (dfs_reset_level),
    .q     (dfs_in_reset)
  );

  dfs_sync u_done_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (port_done),
    .q     (done_seen)
  );

  dfs_sync u_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (port_ready),
    .q     (ready_seen)
  );

  // Handshake steps
  assign start       = request_in & ~port_request & ~reg_ack & ~done_seen & ready_seen & ~dfs_in_reset;
  assign complete    = port_request & done_seen & ~dfs_in_reset;
  assign release_ack = reg_ack & ~request_in;

  // PORT_STATUS is answered here once the clk_dfs side has acknowledged
  assign status_access = port_address == PORT_STATUS_ADDRESS;
  assign status_clear  = complete & port_write & status_access & port_write_data[0];

  // Handshake registers
  // A clk_dfs reset drops a request in flight but leaves reg_ack alone, so an
  // acknowledged access is never repeated.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_in     <= 1'b0;
      port_request   <= 1'b0;
      reg_ack        <= 1'b0;
      dfs_reset_seen <= 1'b0;
    end else begin
      request_in     <= reg_req;
      port_request   <= (port_request | start) & ~complete & ~dfs_in_reset;
      reg_ack        <= complete | (reg_ack & request_in);
      dfs_reset_seen <= dfs_in_reset | (dfs_reset_seen & ~status_clear);
    end
  end

  // Hold the access words while the request is up
  dfs_clock_gate u_words_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (words_clk)
  );

  always_ff @(posedge words_clk) begin
    port_write      <= reg_write;
    port_address    <= reg_addr;
    port_write_data <= reg_wdata;
  end

  // Select the read word
  always_comb begin
    read_word = '0;
    if (complete && !port_write) begin
      if (status_access) begin
        read_word[0] = dfs_reset_seen;
      end else begin
        read_word = port_read_data;
      end
    end
  end

  // Load read data with the acknowledge and clear it when the acknowledge falls
  dfs_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (complete | release_ack),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_word;
    end
  end

endmodule
