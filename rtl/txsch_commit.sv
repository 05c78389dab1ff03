// Commit stages K0 to K4, squash restore from the snapshot macro, and the grant queue.
module txsch_commit #(
  parameter int SLOTS = 59
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   c0_valid,
  input  logic [1:0]             c0_status,
  input  logic                   port_miss,
  input  logic [2:0]             c0_bank,

  input  logic [SLOTS-1:0]       commit_ready,
  input  logic [SLOTS-1:0][9:0]  slot_qid,
  input  logic [SLOTS-1:0][4:0]  slot_class,
  input  logic [SLOTS-1:0][12:0] slot_issued,
  input  logic [SLOTS-1:0][15:0] slot_length,
  output logic [SLOTS-1:0]       commit_pick,
  output logic                   overdraw_found,
  output logic                   overdraw_squash,
  output logic [9:0]             overdraw_qid,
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
  output logic                   writeback_same,

  output logic                   charge_valid,
  output logic [31:0]            charge_select,
  output logic [15:0]            charge_bytes,
  input  logic                   charge_overdraw,

  output logic                   squash_valid,
  output logic [9:0]             squash_qid,
  output logic                   squash_charge,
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

  (* keep *) logic [SLOTS-1:0] eligible;
  logic [SLOTS-1:0] rotate_mask;       // slots after the last pick
  logic [SLOTS-1:0] rotate_next;
  logic             k0_valid;
  logic [9:0]       k0_qid;
  logic [4:0]       k0_class;
  logic [12:0]      k0_issued;
  logic [15:0]      k0_length;

  // While C0 holds a miss no commit is picked, so the C5 bank write and the snapshot
  // read belong to it. The booking is made from the C1 register.
  assign c0_miss = c0_valid & (c0_status != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restore_reserve_valid <= 1'b0;
    end else begin
      restore_reserve_valid <= c0_miss;
    end
  end

  always_ff @(posedge clk) begin
    restore_reserve_bank <= c0_bank;
  end

  logic [9:0] blocked_qid;

  // The qid is copied out before the bank select, because Icarus does not take a
  // part select inside a variable row of a packed array in a loop.
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      blocked_qid = slot_qid[j];
      blocked[j] = commit_block[blocked_qid[2:0]];
    end
  end

  assign eligible = commit_ready & ~blocked & {SLOTS{~c0_miss & (grant_credit != '0)}};
  assign eligible_after = eligible & rotate_mask;

  // ROUND-ROBIN SEARCH
  // The slots after the last pick come first, then all slots, as one line of
  // 2 x SLOTS bits. Each step of the prefix OR is kept as a net, because synthesis
  // otherwise shares the prefixes as a ripple chain.
  localparam int SEARCH = 2 * SLOTS;
  localparam int STEPS = $clog2(SEARCH);

  logic [SEARCH-1:0] search_line;
  logic [SEARCH-1:0] search_first;

  (* keep *) logic [STEPS:0][SEARCH-1:0] seen_before;

  assign search_line = {eligible, eligible_after};
  assign seen_before[0] = search_line << 1;

  for (genvar step = 0; step < STEPS; step++) begin : prefix
    assign seen_before[step + 1] = seen_before[step] | (seen_before[step] << (1 << step));
  end

  // A miss on the port stops the pick at its end. Its C1 squash then never meets the K2
  // squash of an overdraw, because no commit is at K0 two cycles earlier.
  logic [SLOTS-1:0] pick_line;

  assign search_first = search_line & ~seen_before[STEPS];
  assign pick_line = search_first[SLOTS-1:0] | search_first[SEARCH-1:SLOTS];
  assign commit_pick = pick_line & {SLOTS{~port_miss}};
  assign k0_valid = (seen_before[STEPS][SEARCH-1] | search_line[SEARCH-1]) & ~port_miss;

  // The slots after the pick are the prefix of its own half
  assign rotate_next = seen_before[STEPS][SLOTS] ? seen_before[STEPS][SLOTS-1:0] : seen_before[STEPS][SEARCH-1:SLOTS];

  // SLOT FIELDS
  // One-hot multiplexer in groups of eight, with the group results kept as nets
  // to hold the OR tree two levels deep.
  localparam int GROUPS = (SLOTS + 7) / 8;

  (* keep *) logic [GROUPS-1:0][43:0] group_fields;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_fields[g] = '0;
      for (int j = 8 * g; j < 8 * g + 8 && j < SLOTS; j++) begin
        group_fields[g] = group_fields[g] | ({44{pick_line[j]}} & {slot_qid[j], slot_class[j], slot_issued[j], slot_length[j]});
      end
    end
    {k0_qid, k0_class, k0_issued, k0_length} = '0;
    for (int g = 0; g < GROUPS; g++) begin
      {k0_qid, k0_class, k0_issued, k0_length} = {k0_qid, k0_class, k0_issued, k0_length} | group_fields[g];
    end
  end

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
      rotate_mask <= '0;
    end else begin
      k1_valid <= k0_valid;
      overdraw_last <= overdraw_found;
      if (k0_valid) begin
        rotate_mask <= rotate_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    k1_follows <= |(pick_line & follows);
    k1_slot <= slot_encode(pick_line);
    k1_qid <= k0_qid;
    charge_select <= 32'd1 << k0_class;
    k1_issued <= k0_issued;
    charge_bytes <= k0_length;
  end

  // An overdraw is registered at K1 and squashes at K2. The next slot of its queue
  // that K0 picks in the K1 cycle is among the squashed slots, and its commit is
  // dropped at its own K1, in the K2 cycle. K0 skips the squashed slots in the K2
  // cycle, so no later commit of the queue needs dropping.
  assign k1_killed = k1_valid & k1_follows & overdraw_last;

  // The K5 write is booked from the K1 registers, so the pick stays off bank_mask.
  // A commit killed here keeps its booking.
  assign commit_reserve_valid = k1_valid;
  assign commit_reserve_qid = k1_qid;
  assign k1_live = k1_valid & ~k1_killed;
  assign charge_valid = k1_live;
  // The late inputs are kept as nets, so that synthesis leaves the overdraw at the
  // last gate rather than folding it into the wide OR of the oldest squashed slot.
  (* keep *) logic charge_result;
  (* keep *) logic restore_source;

  assign charge_result = charge_overdraw;
  assign overdraw_found = k1_live & charge_result;
  assign overdraw_qid = k1_qid;

  // With no younger live slot, a write-back of the queue in this same cycle is the
  // only thing to undo, and its own snapshot holds the values to restore. A
  // write-back in the K1 cycle is never cancelled later in that cycle, because no
  // C1 squash falls on a K1 cycle.
  assign writeback_same = writeback_valid & (writeback_qid == k1_qid);
  assign restore_source = oldest_squashed_valid | writeback_same;
  assign restore_needed = overdraw_found & restore_source;
  assign restore_slot = oldest_squashed_valid ? oldest_squashed_slot : writeback_slot;

  // C2 TO C5, K1 TO K5
  logic        stage2_squash;
  logic        stage2_restore;
  logic        stage2_commit;
  logic [5:0]  stage2_slot;
  logic [9:0]  stage2_qid;
  logic [12:0] stage2_committed;
  logic        stage3_squash;
  logic        stage3_restore;
  logic        stage3_commit;
  logic [9:0]  stage3_qid;
  logic [12:0] stage3_committed;
  logic        stage4_squash;
  logic        stage4_restore;
  logic        stage4_commit;
  logic [9:0]  stage4_qid;
  logic [12:0] stage4_committed;
  logic        stage5_squash;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_squash <= 1'b0;
      stage2_restore <= 1'b0;
      stage2_commit <= 1'b0;
      stage3_squash <= 1'b0;
      stage3_restore <= 1'b0;
      stage3_commit <= 1'b0;
      stage4_squash <= 1'b0;
      stage4_restore <= 1'b0;
      stage4_commit <= 1'b0;
      stage5_squash <= 1'b0;
      reserved_valid <= 1'b0;
      reserved_restore <= 1'b0;
      reserved_commit <= 1'b0;
    end else begin
      stage2_squash <= c1_squash_valid | overdraw_found;
      stage2_restore <= c1_squash_valid | restore_needed;
      stage2_commit <= k1_live;
      stage3_squash <= stage2_squash;
      stage3_restore <= stage2_restore;
      stage3_commit <= stage2_commit;
      stage4_squash <= stage3_squash;
      stage4_restore <= stage3_restore;
      stage4_commit <= stage3_commit;
      stage5_squash <= stage4_squash;
      reserved_valid <= stage4_restore | stage4_commit;
      reserved_restore <= stage4_restore;
      reserved_commit <= stage4_commit;
    end
  end

  always_ff @(posedge clk) begin
    stage2_qid <= c1_squash_valid ? c1_squash_qid : k1_qid;
    stage2_committed <= k1_issued;
    stage2_slot <= c1_squash_valid ? c1_squash_slot : restore_slot;
    snapshot_read_slot <= stage2_slot;
    stage3_qid <= stage2_qid;
    stage3_committed <= stage2_committed;
    stage4_qid <= stage3_qid;
    stage4_committed <= stage3_committed;
    reserved_qid <= stage4_qid;
    reserved_committed <= stage4_committed;
  end

  // Only a restore needs the snapshot word, so the capture is gated with it
  logic capture_clk;

  txsch_clock_gate capture_gate (
    .clk         (clk),
    .enable      (stage4_restore | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    reserved_fidx <= snapshot_fidx;
    reserved_issued <= snapshot_issued;
  end

  // SQUASH
  // A C1 squash acts in its own cycle and an overdraw one cycle later, from the
  // K2 registers. The two never fall in one cycle.
  assign overdraw_squash = overdraw_last;
  assign squash_valid = c1_squash_valid | overdraw_last;
  assign squash_qid = overdraw_last ? stage2_qid : c1_squash_qid;
  assign squash_charge = overdraw_last;
  assign event_squash = squash_valid;

  assign snapshot_read = stage3_restore;
  assign set_restore_valid = stage5_squash;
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
      assert (!(c1_squash_valid && overdraw_last));
      assert (grant_credit <= 3'(GRANT_DEPTH));
    end
  end

endmodule
