// Unit bench of the register port, the crossing and the register file.
`timescale 1ps/1ps
module reg_crossing_tb;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         cdc_req;
  logic         cdc_we;
  logic [11:0]  cdc_addr;
  logic [31:0]  cdc_wdata;
  logic         cdc_ack;
  logic         cdc_busy;
  logic [31:0]  cdc_rdata;
  logic         ctx_access_valid;
  logic         ctx_access_write;
  logic         ctx_access_state;
  logic [9:0]   ctx_access_qid;
  logic         ctx_access_enable;
  logic [4:0]   ctx_access_class;
  logic         ctx_access_done = 1'b0;
  logic [63:0]  ctx_access_rdata = '0;
  logic [12:0]  debt_limit;
  logic [31:0]  cfg_shaped;
  logic [415:0] cfg_estimate;
  logic [511:0] cfg_rate;
  logic [767:0] cfg_burst;
  logic         wake_all;
  logic         init_done = 1'b0;
  logic [799:0] level = '0;
  logic         event_select = 1'b0;
  logic         event_grant = 1'b0;
  logic         event_squash = 1'b0;
  logic         event_drop = 1'b0;

  txsch_reg_port port (.*);

  txsch_regs #(
    .WINDOW_DEPTH (48),
    .SLOTS        (60)
  ) regs (.*);

  always #582 clk = ~clk;
  always #5000 reg_clk = ~reg_clk;

  int errors = 0;
  int accesses = 0;

  // CONTEXT STUB
  // Answers a context access after 1 to 12 cycles, or after context_delay when it is set.
  logic [63:0] context_word [1024];
  int          context_delay = 0;

  initial begin
    for (int q = 0; q < 1024; q++) begin
      context_word[q] = {1'b0, 5'(q % 32), 13'(q), 13'(q + 100), 16'(q * 3), 16'(q * 7)};
    end
    forever begin
      @(posedge clk);
      if (ctx_access_valid && !ctx_access_done) begin
        repeat ((context_delay > 0) ? context_delay : $urandom_range(0, 11)) begin
          @(posedge clk);
          if (!ctx_access_valid && rst_n) begin
            errors++;
            $display("ERROR context access dropped before done");
          end
        end
        #100;
        if (ctx_access_valid) begin
          if (ctx_access_write) begin
            context_word[ctx_access_qid][63] = ctx_access_enable;
            context_word[ctx_access_qid][62:58] = ctx_access_class;
          end
          ctx_access_rdata = context_word[ctx_access_qid];
          ctx_access_done = 1'b1;
          @(posedge clk);
          #100;
          ctx_access_done = 1'b0;
        end
      end
    end
  end

  // CLEAR AFTER RESET
  initial begin
    forever begin
      @(posedge clk);
      if (!rst_n) begin
        init_done <= 1'b0;
        repeat (129) begin
          @(posedge clk);
          if (!rst_n) begin
            init_done <= 1'b0;
          end
        end
        init_done <= rst_n;
      end
    end
  end

  // No acknowledge while the register port is in reset
  always @(posedge reg_clk) begin
    if (!reg_rst_n && reg_ack) begin
      errors++;
      $display("ERROR reg_ack high during reg_rst_n");
    end
  end

  // WAKE PULSES
  // A pulse lasts one cycle, and the written value is already on the outputs with it.
  int          wake_pulses = 0;
  logic        wake_all_before = 1'b0;
  logic [12:0] debt_limit_at_wake;

  always @(posedge clk) begin
    if (wake_all) begin
      wake_pulses++;
      debt_limit_at_wake = debt_limit;
      if (wake_all_before) begin
        errors++;
        $display("ERROR wake_all high for more than one cycle");
      end
    end
    wake_all_before = wake_all;
  end

  task automatic expect_wakes(input int count, input string what);
    if (wake_pulses != count) begin
      errors++;
      $display("ERROR %s: %0d wake_all pulses, expected %0d", what, wake_pulses, count);
    end
  endtask

  // MASTER
  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int wait_cycles;
    @(posedge reg_clk);
    #1000;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = addr;
    reg_wdata = wdata;
    wait_cycles = 0;
    while (!reg_ack) begin
      @(posedge reg_clk);
      #1000;
      wait_cycles++;
      if (wait_cycles > 200) begin
        errors++;
        $display("ERROR no acknowledge for address %h", addr);
        break;
      end
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 'x;
    reg_wdata = 'x;
    while (reg_ack) begin
      @(posedge reg_clk);
      #1000;
    end
    accesses++;
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    access(1'b1, addr, wdata, unused);
  endtask

  task automatic check_register(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    access(1'b0, addr, '0, rdata);
    if (rdata !== expected) begin
      errors++;
      $display("ERROR read of %h: got %h expected %h", addr, rdata, expected);
    end
  endtask

  task automatic pulse_reg_reset(input int cycles);
    @(posedge reg_clk);
    #1000;
    reg_rst_n = 1'b0;
    repeat (cycles) @(posedge reg_clk);
    #1000;
    reg_rst_n = 1'b1;
  endtask

  logic [31:0] expected;
  logic [31:0] rdata;

  initial begin
    repeat (5) @(posedge reg_clk);
    #1000;
    reg_rst_n = 1'b1;
    @(posedge clk);
    #100;
    rst_n = 1'b1;

    // A REQUEST RAISED DURING THE CONTEXT CLEAR WAITS FOR IT
    check_register(12'h001, 32'h1);
    if (!init_done) begin
      errors++;
      $display("ERROR register read acknowledged during the context clear");
    end

    // REGISTER MAP
    check_register(12'h000, {16'h5458, 8'd60, 8'd48});
    check_register(12'h002, 32'd4095);
    expect_wakes(0, "reads only");
    write_register(12'h002, 32'hffff_1234);
    expect_wakes(1, "DEBT_LIMIT write");
    if (debt_limit_at_wake !== 13'h1234) begin
      errors++;
      $display("ERROR wake_all came before the new debt limit (%h)", debt_limit_at_wake);
    end
    check_register(12'h002, 32'h0000_1234);
    if (debt_limit !== 13'h1234) begin
      errors++;
      $display("ERROR debt_limit output %h", debt_limit);
    end
    check_register(12'h105, 32'h0001_0000);
    write_register(12'h105, 32'hffff_abcd);
    expect_wakes(2, "CLASS_CFG write");
    check_register(12'h105, 32'h9fff_abcd);
    if (cfg_shaped[5] !== 1'b1 || cfg_estimate[13*5 +: 13] !== 13'h1fff || cfg_rate[16*5 +: 16] !== 16'habcd) begin
      errors++;
      $display("ERROR class 5 configuration outputs");
    end
    write_register(12'h15f, 32'hfe12_3456);
    check_register(12'h15f, 32'h0012_3456);
    if (cfg_burst[24*31 +: 24] !== 24'h12_3456) begin
      errors++;
      $display("ERROR class 31 burst output");
    end
    level[25*3 +: 25] = -25'sd1000;
    check_register(12'h183, 32'hffff_fc18);
    check_register(12'h003, 32'h0);
    check_register(12'h0ff, 32'h0);
    check_register(12'hc00, 32'h0);
    write_register(12'h003, 32'h1234_5678);
    check_register(12'h003, 32'h0);
    expect_wakes(2, "CLASS_BURST and unused writes");

    // COUNTERS
    repeat (7) begin
      @(posedge clk);
      #100;
      event_select = 1'b1;
      event_drop = 1'b1;
      @(posedge clk);
      #100;
      event_select = 1'b0;
      event_drop = 1'b0;
    end
    check_register(12'h004, 32'd7);
    check_register(12'h005, 32'd0);
    check_register(12'h007, 32'd7);
    write_register(12'h004, 32'd0);
    check_register(12'h004, 32'd7);

    // QUEUE CONTEXT
    write_register(12'h400 + 12'd77, 32'h8013_ffff);
    if (context_word[77][63:58] !== {1'b1, 5'd19}) begin
      errors++;
      $display("ERROR QUEUE_CFG write not performed before its acknowledge");
    end
    expect_wakes(2, "QUEUE_CFG write");
    expected = {1'b1, 10'd0, 5'd19, 16'(77 * 7)};
    check_register(12'h400 + 12'd77, expected);
    expected = {16'(77 * 3), 3'd0, 13'd100};
    check_register(12'h800 + 12'd77, expected);

    // RESET OF REG_CLK ALONE, IN EACH REG_CLK CYCLE OF A TRANSFER
    // The dropped write is a slow context write, so the clk side is still busy with it when the
    // reset ends. Its late acknowledge must not complete the next write.
    for (int offset = 0; offset < 8; offset++) begin
      context_delay = 150;
      fork
        begin
          @(posedge reg_clk);
          #1000;
          reg_req = 1'b1;
          reg_we = 1'b1;
          reg_addr = 12'h400 + 12'(offset);
          reg_wdata = 32'h8000_0000;
        end
        begin
          repeat (offset + 1) @(posedge reg_clk);
          #2000;
          reg_rst_n = 1'b0;
          reg_req = 1'b0;
        end
      join
      repeat (4) @(posedge reg_clk);
      #1000;
      reg_rst_n = 1'b1;
      context_delay = 0;
      write_register(12'h140 + 12'(offset), 32'(offset * 1000 + 17));
      check_register(12'h140 + 12'(offset), 32'(offset * 1000 + 17));
    end

    // A REQUEST HELD THROUGH A REG_CLK RESET IS PERFORMED ONCE
    context_delay = 30;
    @(posedge reg_clk);
    #1000;
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = 12'h400 + 12'd77;
    repeat (2) @(posedge reg_clk);
    #1000;
    reg_rst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    #1000;
    reg_rst_n = 1'b1;
    while (!reg_ack) begin
      @(posedge reg_clk);
      #1000;
    end
    expected = {1'b1, 10'd0, 5'd19, 16'(77 * 7)};
    if (reg_rdata !== expected) begin
      errors++;
      $display("ERROR read held through reset returned %h", reg_rdata);
    end
    reg_req = 1'b0;
    while (reg_ack) begin
      @(posedge reg_clk);
      #1000;
    end
    context_delay = 0;

    // RESET OF CLK ALONE IN MID-TRANSFER
    // The request waits through the reset and the clear, then finds the reset values.
    fork
      check_register(12'h002, 32'd4095);
      begin
        repeat (3) @(posedge clk);
        #100;
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        #100;
        rst_n = 1'b1;
      end
    join
    check_register(12'h105, 32'h0001_0000);

    // BOTH RESETS TOGETHER, THEN AN ACCESS IN THE FIRST CYCLE AFTER THEM
    fork
      begin
        @(posedge clk);
        #100;
        rst_n = 1'b0;
        repeat (12) @(posedge clk);
        #100;
        rst_n = 1'b1;
      end
      pulse_reg_reset(4);
    join
    write_register(12'h002, 32'd99);
    check_register(12'h002, 32'd99);

    $display("reg_crossing_tb: %0d accesses, %0d errors", accesses, errors);
    if (errors == 0) begin
      $display("PASS reg_crossing_tb");
    end else begin
      $display("FAIL reg_crossing_tb");
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL reg_crossing_tb: timeout");
    $finish;
  end

endmodule
