// Register file in the clk domain, the answering half of the register crossing.
module txsch_regs #(
  parameter int WINDOW_DEPTH = 48,
  parameter int SLOTS = 60
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cdc_req,
  input  logic         cdc_we,
  input  logic [11:0]  cdc_addr,
  input  logic [31:0]  cdc_wdata,
  output logic         cdc_ack,
  output logic         cdc_busy,
  output logic [31:0]  cdc_rdata,

  output logic         ctx_access_valid,
  output logic         ctx_access_write,
  output logic         ctx_access_state,
  output logic [9:0]   ctx_access_qid,
  output logic         ctx_access_enable,
  output logic [4:0]   ctx_access_class,
  input  logic         ctx_access_done,
  input  logic [63:0]  ctx_access_rdata,

  output logic [12:0]  debt_limit,
  output logic [31:0]  cfg_shaped,
  output logic [415:0] cfg_estimate,
  output logic [511:0] cfg_rate,
  output logic [767:0] cfg_burst,
  output logic         wake_all,

  input  logic         init_done,
  input  logic [799:0] level,
  input  logic         event_select,
  input  logic         event_grant,
  input  logic         event_squash,
  input  logic         event_drop
);

  // REQUEST SYNCHRONIZER
  logic request_seen;

  txsch_sync #(
    .WIDTH (1)
  ) request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cdc_req),
    .q     (request_seen)
  );

  // ACCESS SEQUENCE
  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    CONTEXT,
    READ,
    DONE
  } access_state_t;

  access_state_t state;
  access_state_t next_state;

  logic        access_we;
  logic [11:0] access_addr;
  logic        access_flag;      // write data bit 31: shaped or enable
  logic [28:0] access_wdata;
  logic [31:0] class_select;     // one-hot access_addr[4:0]
  logic        queue_access;
  logic        capture;

  // Requests wait in IDLE through reset and the context clear.
  assign capture = (state == IDLE) & request_seen & init_done;
  // QUEUE_CFG (0x400 to 0x7FF) is read and written in the context banks, QUEUE_STATE
  // (0x800 to 0xBFF) only read there: a write to it is acknowledged and changes nothing.
  assign queue_access = (~access_addr[11] & access_addr[10]) | (access_addr[11] & ~access_addr[10] & ~access_we);

  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (capture) begin
          next_state = ACCESS;
        end
      end
      ACCESS: begin
        if (queue_access) begin
          next_state = CONTEXT;
        end else begin
          next_state = READ;
        end
      end
      CONTEXT: begin
        if (ctx_access_done) begin
          next_state = READ;
        end
      end
      READ: begin
        next_state = DONE;
      end
      DONE: begin
        if (!request_seen) begin
          next_state = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cdc_ack <= 1'b0;
      cdc_busy <= 1'b0;
    end else begin
      state <= next_state;
      cdc_ack <= (next_state == DONE);
      cdc_busy <= (next_state != IDLE);
    end
  end

  // The request fields are stable while the synchronized request is high, so they are
  // sampled here without synchronizers of their own.
  always_ff @(posedge clk) begin
    if (capture) begin
      access_we <= cdc_we;
      access_addr <= cdc_addr;
      class_select <= 32'(1) << cdc_addr[4:0];
      access_flag <= cdc_wdata[31];
      access_wdata <= cdc_wdata[28:0];
    end
  end

  // CONTEXT ACCESS
  assign ctx_access_valid = (state == CONTEXT);
  assign ctx_access_write = access_we;
  assign ctx_access_state = access_addr[11];
  assign ctx_access_qid = access_addr[9:0];
  assign ctx_access_enable = access_flag;
  assign ctx_access_class = access_wdata[20:16];

  // ADDRESS DECODE
  logic       write_strobe;
  logic       debt_limit_select;
  logic       class_cfg_select;
  logic       class_burst_select;
  logic       class_level_select;

  assign write_strobe = (state == ACCESS) & access_we;
  assign debt_limit_select = (access_addr == 12'h002);
  assign class_cfg_select = (access_addr[11:5] == 7'h08);
  assign class_burst_select = (access_addr[11:5] == 7'h0a);
  assign class_level_select = (access_addr[11:5] == 7'h0c);

  // WAKE OF PARKED QUEUES
  // A new debt limit or class estimate can unblock a parked queue that has nothing in
  // flight, so every parked queue is released when one is written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_all <= 1'b0;
    end else begin
      wake_all <= write_strobe & (debt_limit_select | class_cfg_select);
    end
  end

  // DEBT LIMIT
  logic debt_limit_clk;

  txsch_clock_gate debt_limit_gate (
    .clk         (clk),
    .enable      (~rst_n | (write_strobe & debt_limit_select)),
    .test_enable (scan_en),
    .gated_clk   (debt_limit_clk)
  );

  always_ff @(posedge debt_limit_clk) begin
    if (!rst_n) begin
      debt_limit <= 13'd4095;
    end else begin
      debt_limit <= access_wdata[12:0];
    end
  end

  // CLASS REGISTERS
  for (genvar c = 0; c < 32; c++) begin : class_regs
    logic        cfg_clk;
    logic        burst_clk;
    logic        shaped;
    logic [12:0] estimate;
    logic [15:0] rate;
    logic [23:0] burst;

    txsch_clock_gate cfg_gate (
      .clk         (clk),
      .enable      (~rst_n | (write_strobe & class_cfg_select & class_select[c])),
      .test_enable (scan_en),
      .gated_clk   (cfg_clk)
    );

    txsch_clock_gate burst_gate (
      .clk         (clk),
      .enable      (~rst_n | (write_strobe & class_burst_select & class_select[c])),
      .test_enable (scan_en),
      .gated_clk   (burst_clk)
    );

    always_ff @(posedge cfg_clk) begin
      if (!rst_n) begin
        shaped <= 1'b0;
        estimate <= 13'd1;
        rate <= '0;
      end else begin
        shaped <= access_flag;
        estimate <= access_wdata[28:16];
        rate <= access_wdata[15:0];
      end
    end

    always_ff @(posedge burst_clk) begin
      if (!rst_n) begin
        burst <= '0;
      end else begin
        burst <= access_wdata[23:0];
      end
    end

    assign cfg_shaped[c] = shaped;
    assign cfg_estimate[13*c +: 13] = estimate;
    assign cfg_rate[16*c +: 16] = rate;
    assign cfg_burst[24*c +: 24] = burst;
  end

  // EVENT COUNTERS
  // The events are registered before they enable the counter gates, because they come
  // late from the P3 and K1 stages. The counters therefore lag the events by one cycle.
  logic [3:0]       events;
  logic [3:0][31:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events <= {event_drop, event_squash, event_grant, event_select};
    end
  end

  for (genvar k = 0; k < 4; k++) begin : counters
    logic count_clk;
    logic [31:0] value;

    // The carry chain of the increment is a prefix AND kept as nets
    (* keep *) logic [5:0][31:0] ones_below;

    assign ones_below[0] = {value[30:0], 1'b1};

    for (genvar step = 0; step < 5; step++) begin : carry_prefix
      assign ones_below[step + 1] = ones_below[step] & ((ones_below[step] << (1 << step)) | 32'((1 << (1 << step)) - 1));
    end

    txsch_clock_gate count_gate (
      .clk         (clk),
      .enable      (~rst_n | events[k]),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= value ^ ones_below[5];
      end
    end

    assign count[k] = value;
  end

  // READ DATA
  // The read data is formed in the cycle after the access and finished in READ, one
  // cycle before the acknowledge. The class fields are selected by the one-hot copy of
  // the address, because the binary index would fan out to 32 classes of 79 bits.
  logic [31:0] register_data;
  logic [31:0] context_data;
  logic [31:0] class_cfg_word;
  logic [23:0] class_burst_word;
  logic [24:0] class_level_word;
  logic [12:0] read_committed;  // subtracted from issued in READ
  logic [12:0] read_debt;

  always_comb begin
    class_cfg_word = '0;
    class_burst_word = '0;
    class_level_word = '0;
    for (int c = 0; c < 32; c++) begin
      class_cfg_word = class_cfg_word | ({32{class_select[c]}} & {cfg_shaped[c], 2'd0, cfg_estimate[13*c +: 13], cfg_rate[16*c +: 16]});
      class_burst_word = class_burst_word | ({24{class_select[c]}} & cfg_burst[24*c +: 24]);
      class_level_word = class_level_word | ({25{class_select[c]}} & level[25*c +: 25]);
    end
  end

  always_comb begin
    register_data = '0;
    if (access_addr[11:3] == 9'h000) begin
      case (access_addr[2:0])
        3'd0: register_data = {16'h5458, 8'(SLOTS), 8'(WINDOW_DEPTH)};
        3'd1: register_data = {31'd0, init_done};
        3'd2: register_data = {19'd0, debt_limit};
        3'd4: register_data = count[0];
        3'd5: register_data = count[1];
        3'd6: register_data = count[2];
        3'd7: register_data = count[3];
        default: register_data = '0;
      endcase
    end else if (class_cfg_select) begin
      register_data = class_cfg_word;
    end else if (class_burst_select) begin
      register_data = {8'd0, class_burst_word};
    end else if (class_level_select) begin
      register_data = {{7{class_level_word[24]}}, class_level_word};
    end
  end

  // QUEUE_STATE carries issued in its debt field until READ
  always_comb begin
    if (access_addr[11]) begin
      context_data = {ctx_access_rdata[31:16], 3'd0, ctx_access_rdata[44:32]};
    end else begin
      context_data = {ctx_access_rdata[63], 10'd0, ctx_access_rdata[62:58], ctx_access_rdata[15:0]};
    end
  end

  // DEBT
  // Debt is issued minus committed, modulo 8,192. The borrows come from a Kogge-Stone tree
  // whose levels are kept as nets, because synthesis otherwise folds it into a ripple chain.
  (* keep *) logic [4:0][12:0] debt_generate;
  (* keep *) logic [4:0][12:0] debt_propagate;

  assign debt_generate[0] = (cdc_rdata[12:0] & ~read_committed) | {12'd0, cdc_rdata[0] | ~read_committed[0]};
  assign debt_propagate[0] = {cdc_rdata[12:1] ^ ~read_committed[12:1], 1'b0};

  for (genvar level = 0; level < 4; level++) begin : debt_level
    localparam int DISTANCE = 1 << level;

    for (genvar j = 0; j < 13; j++) begin : debt_bit
      if (j < DISTANCE) begin : pass
        assign debt_generate[level + 1][j] = debt_generate[level][j];
        assign debt_propagate[level + 1][j] = debt_propagate[level][j];
      end else begin : merge
        assign debt_generate[level + 1][j] = debt_generate[level][j] | (debt_propagate[level][j] & debt_generate[level][j - DISTANCE]);
        assign debt_propagate[level + 1][j] = debt_propagate[level][j] & debt_propagate[level][j - DISTANCE];
      end
    end
  end

  assign read_debt = cdc_rdata[12:0] ^ ~read_committed ^ {debt_generate[4][11:0], 1'b1};

  always_ff @(posedge clk) begin
    if (state == ACCESS && !queue_access) begin
      cdc_rdata <= register_data;
    end else if (state == CONTEXT && ctx_access_done) begin
      cdc_rdata <= context_data;
    end else if (state == READ && queue_access && access_addr[11]) begin
      cdc_rdata[12:0] <= read_debt;
    end
  end

  always_ff @(posedge clk) begin
    if (state == CONTEXT && ctx_access_done) begin
      read_committed <= ctx_access_rdata[57:45];
    end
  end

endmodule
