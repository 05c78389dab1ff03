// Smoke bench of the selection, completion and commit pipelines at the block's ports.
`timescale 1ps / 1ps

module core_smoke_tb;

  localparam int QUEUE_COUNT = 16;
  localparam int WATCHDOG    = 40000;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        db_valid = 1'b0;
  logic        db_ready;
  logic [9:0]  db_qid = '0;
  logic [15:0] db_pidx = '0;
  logic        fetch_req_valid;
  logic        fetch_req_ready = 1'b1;
  logic [47:0] fetch_req_data;
  logic        fetch_cpl_valid = 1'b0;
  logic [33:0] fetch_cpl_data = '0;
  logic        grant_valid;
  logic        grant_ready = 1'b1;
  logic [31:0] grant_data;
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;

  always #582 clk = ~clk;
  always #5000 reg_clk = ~reg_clk;

  txsch dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .db_valid        (db_valid),
    .db_ready        (db_ready),
    .db_qid          (db_qid),
    .db_pidx         (db_pidx),
    .fetch_req_valid (fetch_req_valid),
    .fetch_req_ready (fetch_req_ready),
    .fetch_req_data  (fetch_req_data),
    .fetch_cpl_valid (fetch_cpl_valid),
    .fetch_cpl_data  (fetch_cpl_data),
    .grant_valid     (grant_valid),
    .grant_ready     (grant_ready),
    .grant_data      (grant_data),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  // SETTINGS
  int descriptors = 200;
  int round_trip = 0;               // zero takes WINDOW_DEPTH from the ID register
  int jitter = 0;
  int miss_percent = 0;
  int grant_percent = 100;
  int seed = 1;
  int queues = QUEUE_COUNT;
  int rate = 0;
  int debt_limit = 0;
  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic int unsigned descriptor_length(input int qid, input int didx);
    return 64 + 8 * ((qid + didx) % 32);
  endfunction

  // REGISTER PORT
  task automatic reg_access(input logic write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data);
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    while (!reg_ack) @(negedge reg_clk);
    read_data = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack) @(negedge reg_clk);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  // DOORBELLS
  task automatic ring(input int qid, input int pidx);
    @(negedge clk);
    db_valid = 1'b1;
    db_qid = 10'(qid);
    db_pidx = 16'(pidx);
    @(posedge clk);
    while (!db_ready) @(posedge clk);
    @(negedge clk);
    db_valid = 1'b0;
  endtask

  // FETCH ENGINE
  typedef struct {
    int due;
    int tag;
    int qid;
    int didx;
  } request_t;

  request_t pending[$];
  int       request_qid[64];
  int       request_didx[64];
  int       requests = 0;
  int       window_start = WATCHDOG;
  int       window_requests = 0;

  always @(posedge clk) begin
    if (rst_n && fetch_req_valid && fetch_req_ready) begin
      request_t request;
      request.tag = int'(fetch_req_data[5:0]);
      request.qid = int'(fetch_req_data[15:6]);
      request.didx = int'(fetch_req_data[31:16]);
      request.due = cycle + round_trip + ((jitter > 0) ? $urandom_range(jitter) : 0);
      if (request.didx >= descriptors) begin
        $display("ERROR %0d: fetch of queue %0d descriptor %0d beyond its ring", cycle, request.qid, request.didx);
        errors++;
      end
      request_qid[request.tag] = request.qid;
      request_didx[request.tag] = request.didx;
      pending.push_back(request);
      requests++;
      if (cycle >= window_start && cycle < window_start + 1000) begin
        window_requests++;
      end
    end
  end

  always @(negedge clk) begin
    fetch_cpl_valid = 1'b0;
    for (int i = 0; i < pending.size(); i++) begin
      if (pending[i].due <= cycle) begin
        logic [1:0] status;
        status = ($urandom_range(99) < miss_percent) ? 2'($urandom_range(2) + 1) : 2'd0;
        fetch_cpl_valid = 1'b1;
        fetch_cpl_data = {10'(pending[i].qid), 16'(descriptor_length(pending[i].qid, pending[i].didx)), status, 6'(pending[i].tag)};
        pending.delete(i);
        break;
      end
    end
    grant_ready = $urandom_range(99) < grant_percent;
  end

  // GRANT CHECK
  int next_grant[QUEUE_COUNT];
  int grants = 0;

  always @(posedge clk) begin
    if (rst_n && grant_valid && grant_ready) begin
      int qid;
      int tag;
      qid = int'(grant_data[9:0]);
      tag = int'(grant_data[15:10]);
      if (qid >= QUEUE_COUNT || qid != request_qid[tag]) begin
        $display("ERROR %0d: grant of queue %0d with tag %0d, requested for queue %0d", cycle, qid, tag, request_qid[tag]);
        errors++;
      end else if (request_didx[tag] != next_grant[qid]) begin
        $display("ERROR %0d: queue %0d granted descriptor %0d, expected %0d", cycle, qid, request_didx[tag], next_grant[qid]);
        errors++;
        next_grant[qid] = request_didx[tag] + 1;
      end else if (int'(grant_data[31:16]) != descriptor_length(qid, request_didx[tag])) begin
        $display("ERROR %0d: queue %0d descriptor %0d granted with length %0d", cycle, qid, request_didx[tag], grant_data[31:16]);
        errors++;
        next_grant[qid]++;
      end else begin
        next_grant[qid]++;
      end
      grants++;
    end
  end

  // TEST
  initial begin
    logic [31:0] value;
    int finished;
    int sustained;

    void'($value$plusargs("descriptors=%d", descriptors));
    void'($value$plusargs("round_trip=%d", round_trip));
    void'($value$plusargs("jitter=%d", jitter));
    void'($value$plusargs("miss=%d", miss_percent));
    void'($value$plusargs("grant=%d", grant_percent));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("queues=%d", queues));
    void'($value$plusargs("rate=%d", rate));
    void'($value$plusargs("debt=%d", debt_limit));
    void'($urandom(seed));

    repeat (6) @(posedge reg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    reg_access(1'b0, 12'h000, 32'd0, value);
    $display("ID 0x%08x: SLOTS %0d, WINDOW_DEPTH %0d", value, value[15:8], value[7:0]);
    if (round_trip == 0) begin
      round_trip = int'(value[7:0]);
    end
    sustained = (round_trip <= int'(value[7:0])) && jitter == 0 && miss_percent == 0 && grant_percent == 100 && rate == 0 && debt_limit == 0 && queues >= 4;

    // Class 1 is shaped, and odd queues are put in it
    if (rate > 0) begin
      reg_write(12'h141, 32'd3000);
      reg_write(12'h101, 32'h8001_0000 | 32'(rate));
    end
    if (debt_limit > 0) begin
      reg_write(12'h002, 32'(debt_limit));
    end

    // Half of each ring before the queues are enabled, the rest during traffic
    for (int q = 0; q < queues; q++) begin
      ring(q, descriptors / 2);
    end
    for (int q = 0; q < queues; q++) begin
      reg_write(12'h400 + 12'(q), (rate > 0 && q % 2 == 1) ? 32'h8001_0000 : 32'h8000_0000);
    end
    window_start = cycle + 300;
    for (int q = 0; q < queues; q++) begin
      ring(q, descriptors);
    end

    // Context reads in mid-traffic
    for (int q = 0; q < queues; q++) begin
      reg_access(1'b0, 12'h400 + 12'(q), 32'd0, value);
      if (value[31] != 1'b1 || value[15:0] != 16'(descriptors)) begin
        $display("ERROR %0d: QUEUE_CFG[%0d] reads 0x%08x", cycle, q, value);
        errors++;
      end
    end

    finished = 0;
    while (!finished && cycle < WATCHDOG) begin
      @(posedge clk);
      finished = 1;
      for (int q = 0; q < queues; q++) begin
        if (next_grant[q] < descriptors) begin
          finished = 0;
        end
      end
    end

    if (!finished) begin
      $display("ERROR: watchdog at cycle %0d, %0d grants, %0d requests", cycle, grants, requests);
      for (int q = 0; q < QUEUE_COUNT; q++) begin
        $display("  queue %0d next grant %0d", q, next_grant[q]);
      end
      errors++;
    end

    repeat (20) @(posedge clk);
    reg_access(1'b0, 12'h800, 32'd0, value);
    if (value[31:16] != 16'(descriptors) || value[12:0] != 13'd0) begin
      $display("ERROR: QUEUE_STATE[0] is fidx %0d debt %0d", value[31:16], value[12:0]);
      errors++;
    end
    reg_access(1'b0, 12'h007, 32'd0, value);
    if (value != 32'd0) begin
      $display("ERROR: DROP_COUNT %0d", value);
      errors++;
    end
    reg_access(1'b0, 12'h006, 32'd0, value);
    $display("FIGURE squashes %0d", value);
    $display("FIGURE selections_per_kcycle %0d at round trip %0d", window_requests, round_trip);
    if (sustained && window_requests != 1000) begin
      $display("ERROR: %0d selections in 1,000 cycles with the round trip within the window depth", window_requests);
      errors++;
    end
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE requests %0d grants %0d", requests, grants);
    if (errors == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
