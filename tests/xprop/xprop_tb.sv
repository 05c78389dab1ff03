`timescale 1ns/1ps
// Four-state reset bench that checks the control outputs of txsch for X and Z after reset.
module xprop_tb;

  localparam real CLK_PERIOD = 1.164;
  localparam real REG_CLK_PERIOD = 10.0;
  localparam int  RESET_CYCLES = 4;
  localparam int  CLEAR_CYCLES = 128;
  localparam int  CHECK_CYCLES = 300;
  localparam int  REPORT_LIMIT = 5;

  // PORTS

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        reg_rst_n = 1'b0;

  wire         db_ready;
  wire         fetch_req_valid;
  wire  [47:0] fetch_req_data;
  wire         grant_valid;
  wire  [31:0] grant_data;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [15:0] scan_out;

  txsch dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .db_valid        (1'b0),
    .db_ready        (db_ready),
    .db_qid          (10'd0),
    .db_pidx         (16'd0),
    .fetch_req_valid (fetch_req_valid),
    .fetch_req_ready (1'b0),
    .fetch_req_data  (fetch_req_data),
    .fetch_cpl_valid (1'b0),
    .fetch_cpl_data  (34'd0),
    .grant_valid     (grant_valid),
    .grant_ready     (1'b0),
    .grant_data      (grant_data),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .reg_req         (1'b0),
    .reg_ack         (reg_ack),
    .reg_we          (1'b0),
    .reg_addr        (12'd0),
    .reg_wdata       (32'd0),
    .reg_rdata       (reg_rdata),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  // CLOCKS

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(REG_CLK_PERIOD / 2.0) reg_clk = ~reg_clk;

  // EDGE COUNTS
  // The reset is asserted inside the block at the edge that first samples the
  // port low, and released at the edge that first samples it high again.
  int clk_cycle = 0;
  int clk_assert = -1;
  int clk_release = -1;
  int reg_cycle = 0;
  int reg_assert = -1;
  int reg_release = -1;

  always @(posedge clk) begin
    clk_cycle++;
    if (!rst_n && clk_assert < 0) begin
      clk_assert = clk_cycle;
    end
    if (rst_n && clk_assert >= 0 && clk_release < 0) begin
      clk_release = clk_cycle;
    end
  end

  always @(posedge reg_clk) begin
    reg_cycle++;
    if (!reg_rst_n && reg_assert < 0) begin
      reg_assert = reg_cycle;
    end
    if (reg_rst_n && reg_assert >= 0 && reg_release < 0) begin
      reg_release = reg_cycle;
    end
  end

  // RESET SEQUENCE
  // reg_rst_n is low from the start. rst_n starts high over unknown state and
  // is pulled low across the first reg_clk edge, so both resets overlap.
  initial begin
    $timeformat(-12, 0, " ps", 0);
    repeat (RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
  end

  initial begin
    #(REG_CLK_PERIOD / 2.0 - 2.0 * CLK_PERIOD);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  // CHECKS

  int unknown_count [4];
  int db_ready_cycle = -1;
  int db_ready_early = 0;
  int clk_done = 0;
  int reg_done = 0;

  task automatic check_known(input int index, input string name, input logic value, input string clock, input int cycle);
    if ($isunknown(value)) begin
      if (unknown_count[index] < REPORT_LIMIT) begin
        $display("FAIL %0s is %b at %0t, %0s cycle %0d", name, value, $realtime, clock, cycle);
      end
      unknown_count[index]++;
    end
  endtask

  // Assertions of the RTL see unknown state until the edge after the reset is
  // asserted, so the log marks the point after which they count.
  always @(negedge clk) begin
    if (clk_assert >= 0 && clk_cycle == clk_assert + 1) begin
      $display("reset has acted at %0t", $realtime);
    end

    if (clk_assert >= 0 && clk_cycle >= clk_assert + 2 && !clk_done) begin
      check_known(0, "db_ready", db_ready, "clk", clk_cycle);
      check_known(1, "fetch_req_valid", fetch_req_valid, "clk", clk_cycle);
      check_known(2, "grant_valid", grant_valid, "clk", clk_cycle);
    end

    if (clk_release >= 0 && !clk_done) begin
      if (db_ready === 1'b1 && db_ready_cycle < 0) begin
        db_ready_cycle = clk_cycle - clk_release;
      end
      if (db_ready !== 1'b0 && clk_cycle - clk_release < CLEAR_CYCLES) begin
        db_ready_early++;
      end
      if (clk_cycle - clk_release >= CHECK_CYCLES) begin
        clk_done = 1;
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_assert >= 0 && reg_cycle >= reg_assert + 2 && !reg_done) begin
      check_known(3, "reg_ack", reg_ack, "reg_clk", reg_cycle);
    end
    if (reg_release >= 0 && reg_cycle - reg_release >= CHECK_CYCLES) begin
      reg_done = 1;
    end
  end

  // RESULT

  initial begin
    int failures;
    wait (clk_done && reg_done);
    failures = 0;
    for (int index = 0; index < 4; index++) begin
      failures += unknown_count[index];
    end
    $display("unknown samples: db_ready %0d, fetch_req_valid %0d, grant_valid %0d, reg_ack %0d",
             unknown_count[0], unknown_count[1], unknown_count[2], unknown_count[3]);
    $display("clk reset: asserted at edge %0d, released at edge %0d, checked to edge %0d",
             clk_assert, clk_release, clk_release + CHECK_CYCLES);
    $display("reg_clk reset: asserted at edge %0d, released at edge %0d, checked to edge %0d",
             reg_assert, reg_release, reg_release + CHECK_CYCLES);

    if (db_ready_cycle < 0) begin
      $display("FAIL db_ready did not rise within %0d cycles of the reset release", CHECK_CYCLES);
      failures++;
    end else begin
      $display("db_ready rose %0d cycles after the reset release", db_ready_cycle);
    end
    if (db_ready_early > 0) begin
      $display("FAIL db_ready was not low in %0d of the %0d cycles of the context clear", db_ready_early, CLEAR_CYCLES);
      failures++;
    end

    if (failures == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
    end
    $finish;
  end

  initial begin
    #20000;
    $display("FAIL watchdog at %0t", $realtime);
    $display("XPROP FAIL");
    $finish;
  end

endmodule
