// Commit stages K0 to K4, squash restore from the snapshot macro, and the grant queue.
module txsch_commit #(
  parameter int SLOTS = 59
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   c0_valid,
  input  logic [1:0]             c0_status,
  input  logic [2:0]             c0_bank,

  input  logic [SLOTS-1:0]       commit_ready,
  input  logic [SLOTS-1:0][9:0]  slot_qid,
  input  logic [SLOTS-1:0][4:0]  slot_class,
  input  logic [SLOTS-1:0][12:0] slot_issued,
  input  logic [SLOTS-1:0][15:0] slot_length,
  output logic [SLOTS-1:0]       commit_pick,
  output logic                   overdraw_squash,
  input  logic                   oldest_squashed_valid,
  input  logic [5:0]             oldest_squashed_slot,
  input  logic                   c1_squash_valid,
  input  logic [9:0]             c1_squash_qid,
  input  logic [5:0]             c1_squash_slot,
  output logic                   free_valid,
  output logic [5:0]             free_slot,

  input  logic [7:0]             commit_block,
  output logic                   restore_reserve_valid,
  output logic [2:0]             restore_reserve_bank,
  output logic                   commit_reserve_valid,
  output logic [9:0]             commit_reserve_qid,
  output logic                   reserved_valid,
  output logic [9:0]             reserved_qid,
  output logic                   reserved_restore,
  output logic                   reserved_commit,
  output logic [15:0]            reserved_fidx,
  output logic [12:0]            reserved_issued,
  output logic [12:0]            reserved_committed,

  input  logic                   writeback_valid,
  input  logic [9:0]             writeback_qid,
  input  logic [5:0]             writeback_slot,

  output logic                   charge_valid,
  output logic [4:0]             charge_class,
  output logic [15:0]            charge_bytes,
  input  logic                   charge_overdraw,

  output logic                   squash_valid,
  output logic [9:0]             squash_qid,
  output logic                   set_restore_valid,
  output logic [9:0]             set_restore_qid,
  output logic                   commit_wake_valid,
  output logic [9:0]             commit_wake_qid,

  output logic                   snapshot_read,
  output logic [5:0]             snapshot_read_slot,
  input  logic [15:0]            snapshot_fidx,
  input  logic [12:0]            snapshot_issued,

  output logic                   grant_valid,
  input  logic                   grant_ready,
  output logic [31:0]            grant_data,

  output logic                   event_grant,
  output logic                   event_squash
);

  localparam int unsigned GRANT_DEPTH  = 4;
  localparam int unsigned BUFFER_DEPTH = GRANT_DEPTH - 1;

  // Bit j is set when any line at or below j is set, in log2(SLOTS) levels
  function automatic logic [SLOTS-1:0] up_to(input logic [SLOTS-1:0] lines);
    logic [SLOTS-1:0] seen;
    seen = lines;
    for (int step = 1; step < SLOTS; step = step * 2) begin
      seen = seen | (seen << step);
    end
    return seen;
  endfunction

  // Lowest set bit, searched in groups of eight so that the depth stays fixed
  function automatic logic [SLOTS-1:0] first_one(input logic [SLOTS-1:0] lines);
    logic [63:0]      wide;
    logic [7:0]       group_any;
    logic [7:0]       group_before;
    logic [SLOTS-1:0] first;
    wide = 64'(lines);
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |wide[8*g +: 8];
    end
    for (int g = 0; g < 8; g++) begin
      group_before[g] = |(group_any & ((8'd1 << g) - 8'd1));
    end
    for (int j = 0; j < SLOTS; j++) begin
      first[j] = lines[j] & ~group_before[j / 8] & ~|(wide[8*(j/8) +: 8] & ((8'd1 << (j % 8)) - 8'd1));
    end
    return first;
  endfunction

  function automatic logic [5:0] slot_encode(input logic [SLOTS-1:0] lines);
    logic [5:0] slot;
    slot = '0;
    for (int j = 0; j < SLOTS; j++) begin
      slot = slot | ({6{lines[j]}} & 6'(j));
    end
    return slot;
  endfunction

  // K0 PICK
  logic             c0_miss;
  logic [2:0]       grant_credit;
  logic [SLOTS-1:0] blocked;
  logic [SLOTS-1:0] eligible_after;

  // Kept as nets so that synthesis keeps the grouped search instead of a chain
  (* keep *) logic [SLOTS-1:0] eligible;
  (* keep *) logic [SLOTS-1:0] first_after;
  (* keep *) logic [SLOTS-1:0] first_any;
  logic [SLOTS-1:0] last_pick;
  logic [SLOTS-1:0] rotate_mask;       // slots after the last pick
  logic             k0_valid;
  logic [9:0]       k0_qid;
  logic [4:0]       k0_class;
  logic [12:0]      k0_issued;
  logic [15:0]      k0_length;

  // While C0 holds a miss the snapshot read port and the C4 bank write belong to it
  assign c0_miss = c0_valid & (c0_status != 2'd0);
  assign restore_reserve_valid = c0_miss;
  assign restore_reserve_bank = c0_bank;

  always_comb begin
    logic [9:0] blocked_qid;
    for (int j = 0; j < SLOTS; j++) begin
      blocked_qid = slot_qid[j];
      blocked[j] = commit_block[blocked_qid[2:0]];
    end
  end

  assign rotate_mask = up_to(last_pick) << 1;
  assign eligible = commit_ready & ~blocked & {SLOTS{~c0_miss & (grant_credit != '0)}};
  assign eligible_after = eligible & rotate_mask;
  assign first_after = first_one(eligible_after);
  assign first_any = first_one(eligible);
  assign commit_pick = (eligible_after != '0) ? first_after : first_any;
  assign k0_valid = eligible != '0;

  always_comb begin
    k0_qid = '0;
    k0_class = '0;
    k0_issued = '0;
    k0_length = '0;
    for (int j = 0; j < SLOTS; j++) begin
      k0_qid = k0_qid | ({10{commit_pick[j]}} & slot_qid[j]);
      k0_class = k0_class | ({5{commit_pick[j]}} & slot_class[j]);
      k0_issued = k0_issued | ({13{commit_pick[j]}} & slot_issued[j]);
      k0_length = k0_length | ({16{commit_pick[j]}} & slot_length[j]);
    end
  end

  assign commit_reserve_valid = k0_valid;
  assign commit_reserve_qid = k0_qid;

  // K1 CHARGE
  logic             k1_valid;
  logic             k1_live;
  logic             k1_killed;
  logic             k1_follows;
  logic             overdraw_last;
  logic [SLOTS-1:0] follows;
  logic [5:0]       k1_slot;
  logic [9:0]       k1_qid;
  logic [12:0]      k1_issued;
  logic             writeback_same;
  logic             restore_needed;
  logic [5:0]       restore_slot;

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      follows[j] = slot_qid[j] == k1_qid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k1_valid <= 1'b0;
      overdraw_last <= 1'b0;
      last_pick <= '0;
    end else begin
      k1_valid <= k0_valid;
      overdraw_last <= overdraw_squash;
      if (k0_valid) begin
        last_pick <= commit_pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    k1_follows <= |(commit_pick & follows);
    k1_slot <= slot_encode(commit_pick);
    k1_qid <= k0_qid;
    charge_class <= k0_class;
    k1_issued <= k0_issued;
    charge_bytes <= k0_length;
  end

  // An overdraw squashes the next slot of its queue even when K0 picks it in the
  // same cycle. That commit is dropped one cycle later, at its own K1, to keep the
  // charge result out of the K0 pick.
  assign k1_killed = k1_valid & k1_follows & overdraw_last;
  assign k1_live = k1_valid & ~k1_killed;
  assign charge_valid = k1_live;
  assign overdraw_squash = k1_live & charge_overdraw;

  // With no younger live slot, a write-back of the queue in this same cycle is the
  // only thing to undo, and its own snapshot holds the values to restore.
  assign writeback_same = writeback_valid & (writeback_qid == k1_qid);
  assign restore_needed = overdraw_squash & (oldest_squashed_valid | writeback_same);
  assign restore_slot = oldest_squashed_valid ? oldest_squashed_slot : writeback_slot;

  assign squash_valid = c1_squash_valid | overdraw_squash;
  assign squash_qid = c1_squash_valid ? c1_squash_qid : k1_qid;
  assign event_squash = squash_valid;

  // C2 TO C4, K2 TO K4
  logic        stage2_squash;
  logic        stage2_restore;
  logic        stage2_commit;
  logic [9:0]  stage2_qid;
  logic [12:0] stage2_committed;
  logic        stage3_squash;
  logic        stage3_restore;
  logic        stage3_commit;
  logic [9:0]  stage3_qid;
  logic [12:0] stage3_committed;
  logic        stage4_squash;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_squash <= 1'b0;
      stage2_restore <= 1'b0;
      stage2_commit <= 1'b0;
      stage3_squash <= 1'b0;
      stage3_restore <= 1'b0;
      stage3_commit <= 1'b0;
      stage4_squash <= 1'b0;
      reserved_valid <= 1'b0;
      reserved_restore <= 1'b0;
      reserved_commit <= 1'b0;
    end else begin
      stage2_squash <= squash_valid;
      stage2_restore <= c1_squash_valid | restore_needed;
      stage2_commit <= k1_live;
      stage3_squash <= stage2_squash;
      stage3_restore <= stage2_restore;
      stage3_commit <= stage2_commit;
      stage4_squash <= stage3_squash;
      reserved_valid <= stage3_restore | stage3_commit;
      reserved_restore <= stage3_restore;
      reserved_commit <= stage3_commit;
    end
  end

  always_ff @(posedge clk) begin
    stage2_qid <= squash_qid;
    stage2_committed <= k1_issued;
    snapshot_read_slot <= c1_squash_valid ? c1_squash_slot : restore_slot;
    stage3_qid <= stage2_qid;
    stage3_committed <= stage2_committed;
    reserved_qid <= stage3_qid;
    reserved_committed <= stage3_committed;
  end

  // Only a restore needs the snapshot word, so the capture is gated with it
  logic capture_clk;

  txsch_clock_gate capture_gate (
    .clk         (clk),
    .enable      (stage3_restore | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    reserved_fidx <= snapshot_fidx;
    reserved_issued <= snapshot_issued;
  end

  assign snapshot_read = stage2_restore;
  assign set_restore_valid = stage4_squash;
  assign set_restore_qid = reserved_qid;
  assign commit_wake_valid = reserved_valid & reserved_commit;
  assign commit_wake_qid = reserved_qid;

  // GRANT QUEUE
  // The port register is the head entry, with three more in a ring buffer. Four
  // entries cover the credit loop from K0 through the grant handshake and back.
  logic [31:0]                   push_data;
  logic                          push;
  logic                          pop;
  logic                          pop_last;
  logic                          head_free;
  logic                          head_load;
  logic                          push_to_buffer;
  logic [1:0]                    buffer_count;
  logic [1:0]                    write_pointer;
  logic [1:0]                    read_pointer;
  logic [BUFFER_DEPTH-1:0]       entry_gated_clk;
  logic [BUFFER_DEPTH-1:0][31:0] entry;
  logic                          head_gated_clk;

  function automatic logic [1:0] ring_next(input logic [1:0] pointer);
    return (pointer == 2'(BUFFER_DEPTH - 1)) ? 2'd0 : pointer + 2'd1;
  endfunction

  assign push = k1_live;
  assign push_data = {charge_bytes, k1_slot, k1_qid};
  assign pop = grant_valid & grant_ready;
  assign head_free = ~grant_valid | pop;
  assign head_load = head_free & ((buffer_count != '0) | push);
  assign push_to_buffer = push & ~(head_free & (buffer_count == '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      buffer_count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      grant_credit <= 3'(GRANT_DEPTH);
      pop_last <= 1'b0;
    end else begin
      if (head_free) begin
        grant_valid <= (buffer_count != '0) | push;
      end
      if (head_free && buffer_count != '0) begin
        read_pointer <= ring_next(read_pointer);
      end
      if (push_to_buffer) begin
        write_pointer <= ring_next(write_pointer);
      end
      buffer_count <= buffer_count + {1'b0, push_to_buffer} - {1'b0, head_free & (buffer_count != '0)};
      grant_credit <= grant_credit - {2'd0, k0_valid} + {2'd0, k1_killed} + {2'd0, pop_last};
      pop_last <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      free_slot <= grant_data[15:10];
    end
  end

  assign free_valid = pop_last;
  assign event_grant = pop_last;

  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : grant_entry
    txsch_clock_gate gate (
      .clk         (clk),
      .enable      ((push_to_buffer & (write_pointer == 2'(i))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_gated_clk[i])
    );

    logic [31:0] grant;

    always_ff @(posedge entry_gated_clk[i]) begin
      grant <= push_data;
    end

    assign entry[i] = grant;
  end

  txsch_clock_gate head_gate (
    .clk         (clk),
    .enable      (head_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_gated_clk)
  );

  always_ff @(posedge head_gated_clk) begin
    if (buffer_count != '0) begin
      grant_data <= entry[read_pointer];
    end else begin
      grant_data <= push_data;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !head_free && buffer_count == 2'(BUFFER_DEPTH)));
      assert (!(c1_squash_valid && k1_valid));
      assert (grant_credit <= 3'(GRANT_DEPTH));
    end
  end

endmodule
