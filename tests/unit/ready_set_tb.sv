// Unit bench of the ready set against a linear-scan reference.
module ready_set_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pick_allow;
  logic [7:0]  bank_mask;
  logic [2:0]  inflight_valid;
  logic [29:0] inflight_qid;
  logic        set_rearm_valid;
  logic [9:0]  set_rearm_qid;
  logic        set_doorbell_valid;
  logic [9:0]  set_doorbell_qid;
  logic        set_restore_valid;
  logic [9:0]  set_restore_qid;
  logic        set_enable_valid;
  logic [9:0]  set_enable_qid;
  logic        park_valid;
  logic [9:0]  park_qid;
  logic [4:0]  park_class;
  logic        unpark_valid;
  logic [9:0]  unpark_qid;
  logic        wake_valid;
  logic [4:0]  wake_class;
  logic        wake_all;
  logic        commit_wake_valid;
  logic [9:0]  commit_wake_qid;
  logic        pick_valid;
  logic [9:0]  pick_qid;
  logic        pick_repick;

  txsch_ready_set dut (.bank_mask({9{bank_mask}}), .*);

  always #5 clk = ~clk;

  // REFERENCE STATE
  bit       model_ready [1024];
  bit       model_parked [1024];
  bit       model_mask [32][32];
  int       model_pointer;
  bit       model_pick_valid;
  int       model_pick_qid;
  bit       model_pick_repick;
  bit       history_wake [2];
  bit [4:0] history_wake_class [2];
  bit       history_wake_all [2];
  bit       history_commit [2];
  bit [9:0] history_commit_qid [2];
  bit       history_set [4][2];           // rearm, doorbell, restore, enable
  bit [9:0] history_set_qid [4][2];
  bit       unpark_late;                  // unpark of the previous cycle
  bit [9:0] unpark_late_qid;

  int errors = 0;
  int picks = 0;
  int repicks = 0;
  int park_conversions = 0;
  int wakes = 0;

  task automatic idle_inputs();
    pick_allow = 1'b0;
    bank_mask = '0;
    inflight_valid = '0;
    inflight_qid = '0;
    set_rearm_valid = 1'b0;
    set_rearm_qid = '0;
    set_doorbell_valid = 1'b0;
    set_doorbell_qid = '0;
    set_restore_valid = 1'b0;
    set_restore_qid = '0;
    set_enable_valid = 1'b0;
    set_enable_qid = '0;
    park_valid = 1'b0;
    park_qid = '0;
    park_class = '0;
    unpark_valid = 1'b0;
    unpark_qid = '0;
    wake_valid = 1'b0;
    wake_class = '0;
    wake_all = 1'b0;
    commit_wake_valid = 1'b0;
    commit_wake_qid = '0;
  endtask

  // One clock of the reference, from the inputs now on the bench
  task automatic model_step();
    bit next_ready [1024];
    bit next_parked [1024];
    bit next_mask [32][32];
    bit woken_group [32];
    bit found;
    int q;
    int g;
    bit seen;
    int waiting;
    found = 1'b0;
    next_ready = model_ready;
    next_parked = model_parked;
    next_mask = model_mask;

    model_pick_valid = 1'b0;
    if (pick_allow) begin
      // The pointer goes past the first ready queue when it is picked, and onto it when its
      // bank is masked
      waiting = -1;
      for (int k = 0; k < 1024; k++) begin
        q = (model_pointer + k) % 1024;
        if (waiting < 0 && model_ready[q]) begin
          waiting = q;
        end
      end

      for (int k = 0; k < 1024; k++) begin
        q = (model_pointer + k) % 1024;
        if (!found && model_ready[q] && !bank_mask[q % 8]) begin
          found = 1'b1;
          next_ready[q] = 1'b0;
          model_pick_valid = 1'b1;
          model_pick_qid = q;
          model_pick_repick = 1'b0;
        end
      end
      if (waiting >= 0) begin
        model_pointer = bank_mask[waiting % 8] ? waiting : (waiting + 1) % 1024;
      end
      if (!found) begin
        for (int i = 2; i >= 0; i--) begin
          q = int'(inflight_qid[10*i +: 10]);
          if (!model_pick_valid && inflight_valid[i]) begin
            model_pick_valid = 1'b1;
            model_pick_qid = q;
            model_pick_repick = 1'b1;
          end
        end
      end
    end

    // Group wake
    for (int k = 0; k < 32; k++) begin
      woken_group[k] = wake_all || (wake_valid && model_mask[k][wake_class]);
      if (woken_group[k]) begin
        for (int c = 0; c < 32; c++) begin
          next_mask[k][c] = 1'b0;
        end
      end
    end
    for (int k = 0; k < 1024; k++) begin
      if (woken_group[k / 32] && model_parked[k]) begin
        next_ready[k] = 1'b1;
        next_parked[k] = 1'b0;
        wakes++;
      end
    end

    if (commit_wake_valid) begin
      if (model_parked[commit_wake_qid]) begin
        next_ready[commit_wake_qid] = 1'b1;
      end
      next_parked[commit_wake_qid] = 1'b0;
    end
    if (unpark_late) begin
      next_parked[unpark_late_qid] = 1'b0;
    end

    // Park, or a set when anything that could unblock the queue came in the last three cycles
    if (park_valid) begin
      seen = wake_all || (wake_valid && wake_class == park_class)
          || (commit_wake_valid && commit_wake_qid == park_qid)
          || (set_rearm_valid && set_rearm_qid == park_qid)
          || (set_doorbell_valid && set_doorbell_qid == park_qid)
          || (set_restore_valid && set_restore_qid == park_qid)
          || (set_enable_valid && set_enable_qid == park_qid);
      for (int k = 0; k < 2; k++) begin
        seen = seen || history_wake_all[k]
            || (history_wake[k] && history_wake_class[k] == park_class)
            || (history_commit[k] && history_commit_qid[k] == park_qid);
        for (int p = 0; p < 4; p++) begin
          seen = seen || (history_set[p][k] && history_set_qid[p][k] == park_qid);
        end
      end
      if (seen) begin
        next_ready[park_qid] = 1'b1;
        next_parked[park_qid] = 1'b0;
        park_conversions++;
      end else begin
        g = int'(park_qid) / 32;
        next_mask[g][park_class] = 1'b1;
        if (!(commit_wake_valid && commit_wake_qid == park_qid)
            && !(unpark_late && unpark_late_qid == park_qid)) begin
          next_parked[park_qid] = 1'b1;
        end
      end
    end

    if (set_rearm_valid) begin
      next_ready[set_rearm_qid] = 1'b1;
      next_parked[set_rearm_qid] = 1'b0;
    end
    if (set_doorbell_valid) begin
      next_ready[set_doorbell_qid] = 1'b1;
      next_parked[set_doorbell_qid] = 1'b0;
    end
    if (set_restore_valid) begin
      next_ready[set_restore_qid] = 1'b1;
      next_parked[set_restore_qid] = 1'b0;
    end
    if (set_enable_valid) begin
      next_ready[set_enable_qid] = 1'b1;
      next_parked[set_enable_qid] = 1'b0;
    end

    // Histories of the last two cycles
    for (int k = 1; k > 0; k--) begin
      history_wake[k] = history_wake[k - 1];
      history_wake_class[k] = history_wake_class[k - 1];
      history_wake_all[k] = history_wake_all[k - 1];
      history_commit[k] = history_commit[k - 1];
      history_commit_qid[k] = history_commit_qid[k - 1];
      for (int p = 0; p < 4; p++) begin
        history_set[p][k] = history_set[p][k - 1];
        history_set_qid[p][k] = history_set_qid[p][k - 1];
      end
    end
    history_wake[0] = wake_valid;
    history_wake_class[0] = wake_class;
    history_wake_all[0] = wake_all;
    history_commit[0] = commit_wake_valid;
    history_commit_qid[0] = commit_wake_qid;
    history_set[0][0] = set_rearm_valid;
    history_set_qid[0][0] = set_rearm_qid;
    history_set[1][0] = set_doorbell_valid;
    history_set_qid[1][0] = set_doorbell_qid;
    history_set[2][0] = set_restore_valid;
    history_set_qid[2][0] = set_restore_qid;
    history_set[3][0] = set_enable_valid;
    history_set_qid[3][0] = set_enable_qid;
    unpark_late = unpark_valid;
    unpark_late_qid = unpark_qid;
    model_ready = next_ready;
    model_parked = next_parked;
    model_mask = next_mask;
  endtask

  // Advance one clock and compare the pick register and every ready and parked bit
  task automatic step();
    model_step();
    @(posedge clk);
    #1;
    if (pick_valid !== model_pick_valid
        || (model_pick_valid && (pick_qid !== 10'(model_pick_qid) || pick_repick !== model_pick_repick))) begin
      errors++;
      if (errors < 10) begin
        $display("ERROR pick: got %0b %0d %0b expected %0b %0d %0b", pick_valid, pick_qid, pick_repick,
                 model_pick_valid, model_pick_qid, model_pick_repick);
      end
    end
    if (pick_valid) begin
      picks++;
      if (pick_repick) begin
        repicks++;
      end
    end
    for (int k = 0; k < 1024; k++) begin
      if (dut.ready[k / 32][k % 32] !== model_ready[k] || dut.parked[k / 32][k % 32] !== model_parked[k]) begin
        errors++;
        if (errors < 10) begin
          $display("ERROR queue %0d: ready %0b parked %0b, expected %0b %0b", k, dut.ready[k / 32][k % 32],
                   dut.parked[k / 32][k % 32], model_ready[k], model_parked[k]);
        end
      end
      if (dut.class_mask[k / 32][k % 32] !== model_mask[k / 32][k % 32]) begin
        errors++;
        if (errors < 10) begin
          $display("ERROR mask of group %0d class %0d: got %0b expected %0b", k / 32, k % 32,
                   dut.class_mask[k / 32][k % 32], model_mask[k / 32][k % 32]);
        end
      end
    end
    @(negedge clk);
    idle_inputs();
  endtask

  task automatic expect_pick(input int qid);
    if (!pick_valid || pick_qid !== 10'(qid)) begin
      errors++;
      $display("ERROR directed: expected pick of %0d, got valid %0b qid %0d", qid, pick_valid, pick_qid);
    end
  endtask

  task automatic expect_state(input int qid, input bit ready, input bit parked, input string what);
    if (dut.ready[qid / 32][qid % 32] !== ready || dut.parked[qid / 32][qid % 32] !== parked) begin
      errors++;
      $display("ERROR directed: %s, queue %0d ready %0b parked %0b", what, qid, dut.ready[qid / 32][qid % 32],
               dut.parked[qid / 32][qid % 32]);
    end
  endtask

  // Random queue, often from a small pool in four groups so that requests meet on one queue
  // and parks of several classes share a group
  int pool [16];

  function automatic bit [9:0] any_qid();
    if ($urandom_range(0, 1) == 0) begin
      return 10'(pool[$urandom_range(0, 15)]);
    end
    return 10'($urandom_range(0, 1023));
  endfunction

  initial begin
    idle_inputs();
    model_pointer = 0;
    model_pick_valid = 1'b0;
    unpark_late = 1'b0;
    for (int k = 0; k < 2; k++) begin
      history_wake[k] = 1'b0;
      history_wake_all[k] = 1'b0;
      history_commit[k] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        history_set[p][k] = 1'b0;
      end
    end
    for (int k = 0; k < 1024; k++) begin
      model_ready[k] = 1'b0;
      model_parked[k] = 1'b0;
      model_mask[k / 32][k % 32] = 1'b0;
    end
    for (int k = 0; k < 16; k++) begin
      pool[k] = 32 * $urandom_range(8 * (k % 4), 8 * (k % 4) + 7) + $urandom_range(0, 31);
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // ORDER, CLEAR AND WRAP
    set_doorbell_valid = 1'b1;
    set_doorbell_qid = 10'd700;
    set_enable_valid = 1'b1;
    set_enable_qid = 10'd5;
    set_restore_valid = 1'b1;
    set_restore_qid = 10'd3;
    set_rearm_valid = 1'b1;
    set_rearm_qid = 10'd1023;
    step();
    pick_allow = 1'b1;
    step();
    expect_pick(3);
    pick_allow = 1'b1;
    set_doorbell_valid = 1'b1;
    set_doorbell_qid = 10'd4;
    step();
    expect_pick(5);
    pick_allow = 1'b1;
    step();
    expect_pick(700);
    pick_allow = 1'b1;
    step();
    expect_pick(1023);
    pick_allow = 1'b1;
    step();
    expect_pick(4);

    // SET WINS OVER THE CLEAR
    set_doorbell_valid = 1'b1;
    set_doorbell_qid = 10'd40;
    step();
    pick_allow = 1'b1;
    set_rearm_valid = 1'b1;
    set_rearm_qid = 10'd40;
    step();
    expect_pick(40);
    pick_allow = 1'b1;
    step();
    expect_pick(40);

    // BANK MASK AND RE-PICK
    set_doorbell_valid = 1'b1;
    set_doorbell_qid = 10'd66;
    step();
    pick_allow = 1'b1;
    bank_mask = 8'b0000_0100;
    inflight_valid = 3'b111;
    inflight_qid = {10'd10, 10'd11, 10'd12};
    step();
    expect_pick(10);
    pick_allow = 1'b1;
    bank_mask = 8'b0000_0100;
    inflight_valid = 3'b001;
    inflight_qid = {10'd10, 10'd11, 10'd12};
    step();
    expect_pick(12);
    pick_allow = 1'b1;
    step();
    expect_pick(66);

    // MASKED QUEUE KEEPS ITS TURN
    set_doorbell_valid = 1'b1;
    set_doorbell_qid = 10'd130;
    set_rearm_valid = 1'b1;
    set_rearm_qid = 10'd135;
    set_enable_valid = 1'b1;
    set_enable_qid = 10'd140;
    step();
    pick_allow = 1'b1;
    bank_mask = 8'b0000_0100;
    step();
    expect_pick(135);
    pick_allow = 1'b1;
    step();
    expect_pick(130);
    pick_allow = 1'b1;
    step();
    expect_pick(140);

    // PARK, CLASS WAKE AND COMMIT WAKE
    repeat (3) step();
    park_valid = 1'b1;
    park_qid = 10'd100;
    park_class = 5'd7;
    step();
    park_valid = 1'b1;
    park_qid = 10'd200;
    park_class = 5'd9;
    step();
    wake_valid = 1'b1;
    wake_class = 5'd9;
    step();
    pick_allow = 1'b1;
    step();
    expect_pick(200);
    commit_wake_valid = 1'b1;
    commit_wake_qid = 10'd100;
    step();
    pick_allow = 1'b1;
    step();
    expect_pick(100);

    // WAKE-UP WINDOW
    repeat (3) step();
    wake_valid = 1'b1;
    wake_class = 5'd3;
    step();
    step();
    park_valid = 1'b1;
    park_qid = 10'd300;
    park_class = 5'd3;
    step();
    if (!dut.ready[300 / 32][300 % 32]) begin
      errors++;
      $display("ERROR directed: park two cycles after a wake of its class was not turned into a set");
    end
    wake_valid = 1'b1;
    wake_class = 5'd4;
    step();
    repeat (2) step();
    park_valid = 1'b1;
    park_qid = 10'd301;
    park_class = 5'd4;
    step();
    if (!dut.parked[301 / 32][301 % 32]) begin
      errors++;
      $display("ERROR directed: park three cycles after a wake was not applied");
    end


    // GROUP WAKE
    // Queues 70 and 71 share group 2 on classes 5 and 6, and 600 and 640 sit in groups 18 and
    // 20. A wake of class 5 releases groups 2 and 18 only.
    repeat (3) step();
    park_valid = 1'b1;
    park_qid = 10'd70;
    park_class = 5'd5;
    step();
    park_valid = 1'b1;
    park_qid = 10'd71;
    park_class = 5'd6;
    step();
    park_valid = 1'b1;
    park_qid = 10'd600;
    park_class = 5'd5;
    step();
    park_valid = 1'b1;
    park_qid = 10'd640;
    park_class = 5'd6;
    step();
    repeat (2) step();
    wake_valid = 1'b1;
    wake_class = 5'd5;
    step();
    expect_state(70, 1'b1, 1'b0, "class 5 wake of group 2");
    expect_state(71, 1'b1, 1'b0, "class 5 wake of group 2, class 6 queue");
    expect_state(600, 1'b1, 1'b0, "class 5 wake of group 18");
    expect_state(640, 1'b0, 1'b1, "class 5 wake left group 20");
    if (dut.class_mask[2] !== '0 || dut.class_mask[18] !== '0 || dut.class_mask[20] !== 32'h40) begin
      errors++;
      $display("ERROR directed: masks after the class 5 wake %h %h %h", dut.class_mask[2], dut.class_mask[18],
               dut.class_mask[20]);
    end
    repeat (3) begin
      pick_allow = 1'b1;
      step();
    end

    // A SET IN THE TWO CYCLES BEFORE A PARK
    // Queues 310 and 311 are set and picked. The park of 310 two cycles after its doorbell
    // becomes a set, and the park of 311 three cycles after its restore stands.
    set_doorbell_valid = 1'b1;
    set_doorbell_qid = 10'd310;
    set_restore_valid = 1'b1;
    set_restore_qid = 10'd311;
    step();
    pick_allow = 1'b1;
    step();
    pick_allow = 1'b1;
    park_valid = 1'b1;
    park_qid = 10'd310;
    park_class = 5'd12;
    step();
    expect_state(310, 1'b1, 1'b0, "park two cycles after a doorbell");
    park_valid = 1'b1;
    park_qid = 10'd311;
    park_class = 5'd12;
    pick_allow = 1'b1;
    step();
    expect_state(311, 1'b0, 1'b1, "park three cycles after a restore");
    set_enable_valid = 1'b1;
    set_enable_qid = 10'd312;
    park_valid = 1'b1;
    park_qid = 10'd312;
    park_class = 5'd12;
    step();
    expect_state(312, 1'b1, 1'b0, "park with an enable in the same cycle");
    pick_allow = 1'b1;
    step();

    // WAKE ALL
    // Every parked queue is released and every mask bit cleared, and a park up to two cycles
    // later becomes a set.
    park_valid = 1'b1;
    park_qid = 10'd900;
    park_class = 5'd30;
    step();
    wake_all = 1'b1;
    step();
    expect_state(311, 1'b1, 1'b0, "wake all");
    expect_state(640, 1'b1, 1'b0, "wake all");
    expect_state(900, 1'b1, 1'b0, "wake all");
    if (dut.class_mask !== '0) begin
      errors++;
      $display("ERROR directed: mask bits left after wake all");
    end
    step();
    park_valid = 1'b1;
    park_qid = 10'd901;
    park_class = 5'd30;
    step();
    expect_state(901, 1'b1, 1'b0, "park two cycles after wake all");
    repeat (5) begin
      pick_allow = 1'b1;
      step();
    end

    // RANDOM TRAFFIC
    for (int cycle = 0; cycle < 20000; cycle++) begin
      pick_allow = ($urandom_range(0, 9) < 8);
      bank_mask = ($urandom_range(0, 3) == 0) ? 8'($urandom) : 8'd0;
      inflight_valid = 3'($urandom);
      inflight_qid = {any_qid(), any_qid(), any_qid()};
      set_rearm_valid = ($urandom_range(0, 3) == 0);
      set_rearm_qid = any_qid();
      set_doorbell_valid = ($urandom_range(0, 2) == 0);
      set_doorbell_qid = any_qid();
      set_restore_valid = ($urandom_range(0, 7) == 0);
      set_restore_qid = any_qid();
      set_enable_valid = ($urandom_range(0, 15) == 0);
      set_enable_qid = any_qid();
      park_valid = ($urandom_range(0, 3) == 0);
      park_qid = any_qid();
      park_class = 5'($urandom_range(0, 7));
      unpark_valid = ($urandom_range(0, 7) == 0);
      unpark_qid = any_qid();
      wake_valid = ($urandom_range(0, 5) == 0);
      wake_class = 5'($urandom_range(0, 7));
      wake_all = ($urandom_range(0, 199) == 0);
      commit_wake_valid = ($urandom_range(0, 3) == 0);
      commit_wake_qid = any_qid();
      step();
    end

    $display("ready_set_tb: %0d picks, %0d re-picks, %0d park conversions, %0d wakes, %0d errors",
             picks, repicks, park_conversions, wakes, errors);
    if (errors == 0) begin
      $display("PASS ready_set_tb");
    end else begin
      $display("FAIL ready_set_tb");
    end
    $finish;
  end

endmodule
