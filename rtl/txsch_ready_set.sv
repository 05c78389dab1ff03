// Ready and parked bits of the 1,024 queues, with the one-cycle round-robin pick.
module txsch_ready_set (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pick_allow,
  input  logic [8:0][7:0] bank_mask,  // copy k for groups 4k to 4k+3, copy 8 for the pointer searches
  input  logic [2:0]  inflight_valid,
  input  logic [29:0] inflight_qid,

  input  logic        set_rearm_valid,
  input  logic [9:0]  set_rearm_qid,
  input  logic        set_doorbell_valid,
  input  logic [9:0]  set_doorbell_qid,
  input  logic        set_restore_valid,
  input  logic [9:0]  set_restore_qid,
  input  logic        set_enable_valid,
  input  logic [9:0]  set_enable_qid,

  input  logic        park_valid,
  input  logic [9:0]  park_qid,
  input  logic [4:0]  park_class,
  input  logic        unpark_valid,
  input  logic [9:0]  unpark_qid,
  input  logic        wake_valid,
  input  logic [4:0]  wake_class,
  input  logic        wake_all,
  input  logic        commit_wake_valid,
  input  logic [9:0]  commit_wake_qid,

  output logic        pick_valid,
  output logic [9:0]  pick_qid,
  output logic        pick_repick
);

  // Queue q sits in group q[9:5] at bit q[4:0], so its bank q[2:0] is the bit index modulo 8.

  // STATE
  logic [31:0][31:0]      ready;
  logic [31:0][31:0]      parked;
  logic [31:0][31:0]      class_mask;           // [group][class] of the parked queues

  logic [31:0]            pointer_group;        // one-hot
  logic [4:0]             pointer_group_index;
  logic [31:0]            pointer_later_groups; // groups after the pointer group
  logic [31:0]            pointer_bits;         // bits at or after the pointer in its group

  function automatic logic [31:0] decode(input logic valid, input logic [4:0] index);
    logic [31:0] lines;
    lines = '0;
    lines[index] = valid;
    return lines;
  endfunction

  function automatic logic [4:0] encode(input logic [31:0] lines);
    logic [4:0] index;
    for (int k = 0; k < 5; k++) begin
      index[k] = 1'b0;
      for (int j = 0; j < 32; j++) begin
        if (((j >> k) & 1) == 1) begin
          index[k] = index[k] | lines[j];
        end
      end
    end
    return index;
  endfunction

  // ELIGIBLE BITS
  logic [7:0][31:0] keep_quarter;
  logic [31:0]      keep_all;
  logic [31:0]      keep_high;

  // Bit b of a group belongs to bank b modulo 8
  for (genvar k = 0; k < 8; k++) begin : quarter
    assign keep_quarter[k] = ~{4{bank_mask[k]}};
  end

  assign keep_all = ~{4{bank_mask[8]}};
  assign keep_high = keep_all & pointer_bits;

  // PICK IN EVERY GROUP
  logic [31:0][31:0] eligible;
  logic [31:0][31:0] first_all;
  logic [31:0][4:0]  index_all;
  logic [31:0]       any_all;

  // The nibble ORs and their prefix are kept as nets in every group, so that
  // synthesis does not chain them across the group.
  for (genvar g = 0; g < 32; g++) begin : group_pick
    (* keep *) logic [7:0]      nibble_any;
    (* keep *) logic [2:0][7:0] nibble_seen;
    logic [31:0]                after;

    assign eligible[g] = ready[g] & keep_quarter[g / 4];

    for (genvar n = 0; n < 8; n++) begin : nibble
      assign nibble_any[n] = |eligible[g][4*n +: 4];
    end

    assign nibble_seen[0] = nibble_any << 1;

    assign nibble_seen[1] = nibble_seen[0] | (nibble_seen[0] << 1) | (nibble_seen[0] << 2) | (nibble_seen[0] << 3);
    assign nibble_seen[2] = nibble_seen[1] | (nibble_seen[1] << 4);

    for (genvar j = 0; j < 32; j++) begin : bit_after
      assign after[j] = nibble_seen[2][j / 4] | (|(eligible[g][4*(j/4) +: 4] & 4'((4'd1 << (j % 4)) - 4'd1)));
    end

    assign any_all[g] = |nibble_any;
    assign first_all[g] = eligible[g] & ~after;
    assign index_all[g] = encode(first_all[g]);
  end

  // PICK AT OR AFTER THE POINTER IN ITS GROUP
  // The pointer group's row is selected straight from the ready bits, so the masked search
  // runs beside the group search and exists once instead of in every group.
  logic [31:0] pointer_row;
  logic [31:0] high_row;
  logic [31:0] after_high;
  logic [31:0] first_high;
  logic [4:0]  index_high;
  logic        any_high;

  always_comb begin
    pointer_row = '0;
    for (int g = 0; g < 32; g++) begin
      pointer_row = pointer_row | (ready[g] & {32{pointer_group[g]}});
    end
    high_row = pointer_row & keep_high;
  end

  assign any_high = |high_row;
  assign first_high = high_row & ~after_high;
  assign index_high = encode(first_high);

  // GROUP SEARCH
  // Later groups first, then every group from 0, which ends with the low part of the
  // pointer group. Both are searched as one line of 64 bits with a radix-4 prefix OR,
  // and every step is kept as a net so that synthesis does not fold it into a chain.
  logic [31:0] request_later;
  logic [63:0] group_line;
  logic [63:0] group_first;
  logic        found;
  logic [31:0] group_wrap;
  logic [9:0]  index_wrap;       // group and bit of the wrapped pick

  (* keep *) logic [3:0][63:0] group_seen;

  assign request_later = pointer_later_groups & any_all;
  assign group_line = {any_all, request_later};
  assign group_seen[0] = group_line << 1;

  for (genvar step = 0; step < 3; step++) begin : group_prefix
    localparam int DISTANCE = 1 << (2 * step);

    assign group_seen[step + 1] = group_seen[step]
                                | (group_seen[step] << DISTANCE)
                                | (group_seen[step] << (2 * DISTANCE))
                                | (group_seen[step] << (3 * DISTANCE));
  end

  always_comb begin
    group_first = group_line & ~group_seen[3];
    found = group_seen[3][63] | any_all[31];
    group_wrap = group_first[31:0] | group_first[63:32];
  end

  // The index multiplexer is an OR of four kept partial selects of eight groups each,
  // because synthesis otherwise builds it as a chain of wide ORs.
  (* keep *) logic [3:0][9:0] wrap_partial;

  for (genvar q = 0; q < 4; q++) begin : wrap_select
    always_comb begin
      wrap_partial[q] = '0;
      for (int g = 8 * q; g < 8 * q + 8; g++) begin
        wrap_partial[q] = wrap_partial[q] | ({5'(g), index_all[g]} & {10{group_wrap[g]}});
      end
    end
  end

  assign index_wrap = wrap_partial[0] | wrap_partial[1] | wrap_partial[2] | wrap_partial[3];

  // CLEAR OF THE PICKED BIT
  logic              take_high;
  logic              take_wrap;
  logic [31:0]       clear_high;
  logic [31:0]       clear_wrap;
  logic [31:0][31:0] clear;

  always_comb begin
    take_high = pick_allow & any_high;
    take_wrap = pick_allow & ~any_high;
    clear_high = pointer_group & {32{take_high}};
    clear_wrap = group_wrap & {32{take_wrap}};
    for (int g = 0; g < 32; g++) begin
      clear[g] = (first_high & {32{clear_high[g]}}) | (first_all[g] & {32{clear_wrap[g]}});
    end
  end

  // POINTER SEARCH
  // The pointer follows the first ready queue at or after it, masked or not. It moves past
  // that queue when it is picked, and stops on it when its bank is booked, so a booked queue
  // is never passed over. The search reads only registers and stays off the clear.
  logic [31:0] ready_any;
  logic [31:0] waiting_high;
  logic [31:0] waiting_high_after;
  logic [31:0] waiting_high_first;
  logic        waiting_high_any;
  logic [63:0] waiting_line;
  logic [63:0] waiting_first;
  logic        waiting_later;
  logic        waiting_found;
  logic [31:0] waiting_group;
  logic [31:0] waiting_group_after;
  logic [31:0] waiting_row;
  logic [31:0] waiting_row_after;
  logic [31:0] waiting_row_first;
  logic        waiting_high_booked;
  logic        waiting_row_booked;

  (* keep *) logic [3:0][63:0] waiting_seen;

  always_comb begin
    for (int g = 0; g < 32; g++) begin
      ready_any[g] = |ready[g];
    end
  end

  assign waiting_line = {ready_any, pointer_later_groups & ready_any};
  assign waiting_seen[0] = waiting_line << 1;

  for (genvar step = 0; step < 3; step++) begin : waiting_prefix
    localparam int DISTANCE = 1 << (2 * step);

    assign waiting_seen[step + 1] = waiting_seen[step]
                                  | (waiting_seen[step] << DISTANCE)
                                  | (waiting_seen[step] << (2 * DISTANCE))
                                  | (waiting_seen[step] << (3 * DISTANCE));
  end

  assign waiting_high = pointer_row & pointer_bits;
  assign waiting_high_any = |waiting_high;
  assign waiting_high_first = waiting_high & ~waiting_high_after;
  assign waiting_high_booked = |(waiting_high_first & ~keep_all);

  always_comb begin
    waiting_first = waiting_line & ~waiting_seen[3];
    waiting_later = waiting_seen[3][32];
    waiting_found = waiting_seen[3][63] | ready_any[31];
    waiting_group = waiting_first[31:0] | waiting_first[63:32];
    waiting_group_after = waiting_later ? waiting_seen[3][31:0] : waiting_seen[3][63:32];
    waiting_row = '0;
    for (int g = 0; g < 32; g++) begin
      waiting_row = waiting_row | (ready[g] & {32{waiting_group[g]}});
    end
  end

  assign waiting_row_first = waiting_row & ~waiting_row_after;
  assign waiting_row_booked = |(waiting_row_first & ~keep_all);

  // ROW SEARCHES
  // The bits after the first set bit of the masked pointer row and of the two rows of the
  // pointer search, with the nibble ORs and their prefix kept as in the group pick.
  logic [2:0][31:0] search_row;
  logic [2:0][31:0] search_after;

  assign search_row = {waiting_row, waiting_high, high_row};
  assign after_high = search_after[0];
  assign waiting_high_after = search_after[1];
  assign waiting_row_after = search_after[2];

  for (genvar r = 0; r < 3; r++) begin : row_search
    (* keep *) logic [7:0]      nibble_any;
    (* keep *) logic [2:0][7:0] nibble_seen;

    for (genvar n = 0; n < 8; n++) begin : nibble
      assign nibble_any[n] = |search_row[r][4*n +: 4];
    end

    assign nibble_seen[0] = nibble_any << 1;

    assign nibble_seen[1] = nibble_seen[0] | (nibble_seen[0] << 1) | (nibble_seen[0] << 2) | (nibble_seen[0] << 3);
    assign nibble_seen[2] = nibble_seen[1] | (nibble_seen[1] << 4);

    for (genvar j = 0; j < 32; j++) begin : bit_after
      assign search_after[r][j] = nibble_seen[2][j / 4] | (|(search_row[r][4*(j/4) +: 4] & 4'((4'd1 << (j % 4)) - 4'd1)));
    end
  end

  // POINTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_group <= 32'h0000_0001;
      pointer_group_index <= '0;
      pointer_later_groups <= 32'hffff_fffe;
      pointer_bits <= 32'hffff_ffff;
    end else if (pick_allow && waiting_high_any) begin
      pointer_bits <= waiting_high_after | (waiting_high_first & {32{waiting_high_booked}});
    end else if (pick_allow && waiting_found) begin
      pointer_group <= waiting_group;
      pointer_group_index <= encode(waiting_group);
      pointer_later_groups <= waiting_group_after;
      pointer_bits <= waiting_row_after | (waiting_row_first & {32{waiting_row_booked}});
    end
  end

  // IN-FLIGHT RE-PICK
  // Used only when no ready queue is eligible, oldest selection first. The issue unit drops
  // in-flight selections whose bank is reserved, so the bank mask is not applied here.
  logic [2:0] repick_eligible;
  logic [9:0] repick_qid;
  logic       repick_found;

  always_comb begin
    repick_eligible = inflight_valid;
    repick_found = |repick_eligible;
    if (repick_eligible[2]) begin
      repick_qid = inflight_qid[29:20];
    end else if (repick_eligible[1]) begin
      repick_qid = inflight_qid[19:10];
    end else begin
      repick_qid = inflight_qid[9:0];
    end
  end

  // PICK REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= pick_allow & (found | repick_found);
    end
  end

  always_ff @(posedge clk) begin
    pick_repick <= ~found;
    if (any_high) begin
      pick_qid <= {pointer_group_index, index_high};
    end else if (found) begin
      pick_qid <= index_wrap;
    end else begin
      pick_qid <= repick_qid;
    end
  end

  // RECENT EVENTS
  // A park is turned into a set when its queue was set, committed or woken in this cycle or
  // the two before, because the failing check at P2 may have read the state from before that
  // event, and the event would otherwise be lost.
  logic [1:0]      rearm_history_valid;
  logic [1:0][9:0] rearm_history_qid;
  logic [1:0]      doorbell_history_valid;
  logic [1:0][9:0] doorbell_history_qid;
  logic [1:0]      restore_history_valid;
  logic [1:0][9:0] restore_history_qid;
  logic [1:0]      enable_history_valid;
  logic [1:0][9:0] enable_history_qid;
  logic [1:0]      commit_history_valid;
  logic [1:0][9:0] commit_history_qid;
  logic [1:0]      wake_history_valid;
  logic [1:0][4:0] wake_history_class;
  logic [1:0]      wake_all_history;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rearm_history_valid <= '0;
      doorbell_history_valid <= '0;
      restore_history_valid <= '0;
      enable_history_valid <= '0;
      commit_history_valid <= '0;
      wake_history_valid <= '0;
      wake_all_history <= '0;
    end else begin
      rearm_history_valid <= {rearm_history_valid[0], set_rearm_valid};
      doorbell_history_valid <= {doorbell_history_valid[0], set_doorbell_valid};
      restore_history_valid <= {restore_history_valid[0], set_restore_valid};
      enable_history_valid <= {enable_history_valid[0], set_enable_valid};
      commit_history_valid <= {commit_history_valid[0], commit_wake_valid};
      wake_history_valid <= {wake_history_valid[0], wake_valid};
      wake_all_history <= {wake_all_history[0], wake_all};
    end
  end

  always_ff @(posedge clk) begin
    rearm_history_qid <= {rearm_history_qid[0], set_rearm_qid};
    doorbell_history_qid <= {doorbell_history_qid[0], set_doorbell_qid};
    restore_history_qid <= {restore_history_qid[0], set_restore_qid};
    enable_history_qid <= {enable_history_qid[0], set_enable_qid};
    commit_history_qid <= {commit_history_qid[0], commit_wake_qid};
    wake_history_class <= {wake_history_class[0], wake_class};
  end

  // UNPARK
  // A squash clears the parked bit one cycle late, so the charge result stays off
  // the 1,024 parked bits. A park of the squash cycle is lifted with it.
  logic       unpark_late_valid;
  logic [9:0] unpark_late_qid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unpark_late_valid <= 1'b0;
    end else begin
      unpark_late_valid <= unpark_valid;
    end
  end

  always_ff @(posedge clk) begin
    unpark_late_qid <= unpark_qid;
  end

  // PARK OUTCOME
  // A wake counts when its class equals the park's class, whether or not the group's mask bit
  // was set at the time, because the queue would have set that bit had it parked earlier.
  // A set of the park's own cycle already sets the ready bit and clears the parked bit, so
  // it is left out of the ready and parked decode and only keeps the park off the class
  // mask. The doorbell and enable sets come late from the bank arbiter.
  logic set_seen;
  logic set_now;
  logic commit_seen;
  logic wake_seen;
  logic park_to_ready;
  logic park_to_parked;
  logic park_to_mask;

  always_comb begin
    set_now = (set_rearm_valid & (set_rearm_qid == park_qid))
            | (set_doorbell_valid & (set_doorbell_qid == park_qid))
            | (set_restore_valid & (set_restore_qid == park_qid))
            | (set_enable_valid & (set_enable_qid == park_qid));
    set_seen = 1'b0;
    commit_seen = commit_wake_valid & (commit_wake_qid == park_qid);
    wake_seen = wake_all | (wake_valid & (wake_class == park_class));
    for (int k = 0; k < 2; k++) begin
      set_seen = set_seen
               | (rearm_history_valid[k] & (rearm_history_qid[k] == park_qid))
               | (doorbell_history_valid[k] & (doorbell_history_qid[k] == park_qid))
               | (restore_history_valid[k] & (restore_history_qid[k] == park_qid))
               | (enable_history_valid[k] & (enable_history_qid[k] == park_qid));
      commit_seen = commit_seen | (commit_history_valid[k] & (commit_history_qid[k] == park_qid));
      wake_seen = wake_seen
                | wake_all_history[k]
                | (wake_history_valid[k] & (wake_history_class[k] == park_class));
    end
    park_to_ready = park_valid & (set_seen | commit_seen | wake_seen);
    park_to_parked = park_valid & ~(set_seen | commit_seen | wake_seen);
    park_to_mask = park_to_parked & ~set_now;
  end

  // REQUEST DECODE
  logic [31:0] rearm_group;
  logic [31:0] rearm_bit;
  logic [31:0] doorbell_group;
  logic [31:0] doorbell_bit;
  logic [31:0] restore_group;
  logic [31:0] restore_bit;
  logic [31:0] enable_group;
  logic [31:0] enable_bit;
  logic [31:0] park_ready_group;
  logic [31:0] park_group;
  logic [31:0] park_mask_group;
  logic [31:0] park_bit;
  logic [31:0] park_class_bit;
  logic [31:0] unpark_group;
  logic [31:0] unpark_bit;
  logic [31:0] commit_group;
  logic [31:0] commit_bit;

  always_comb begin
    rearm_group = decode(set_rearm_valid, set_rearm_qid[9:5]);
    rearm_bit = decode(1'b1, set_rearm_qid[4:0]);
    doorbell_group = decode(set_doorbell_valid, set_doorbell_qid[9:5]);
    doorbell_bit = decode(1'b1, set_doorbell_qid[4:0]);
    restore_group = decode(set_restore_valid, set_restore_qid[9:5]);
    restore_bit = decode(1'b1, set_restore_qid[4:0]);
    enable_group = decode(set_enable_valid, set_enable_qid[9:5]);
    enable_bit = decode(1'b1, set_enable_qid[4:0]);
    park_ready_group = decode(park_to_ready, park_qid[9:5]);
    park_group = decode(park_to_parked, park_qid[9:5]);
    park_mask_group = decode(park_to_mask, park_qid[9:5]);
    park_bit = decode(1'b1, park_qid[4:0]);
    park_class_bit = decode(1'b1, park_class);
    unpark_group = decode(unpark_late_valid, unpark_late_qid[9:5]);
    unpark_bit = decode(1'b1, unpark_late_qid[4:0]);
    commit_group = decode(commit_wake_valid, commit_wake_qid[9:5]);
    commit_bit = decode(1'b1, commit_wake_qid[4:0]);
  end

  // GROUP WAKE
  // A class wake releases every parked queue of each group that holds a queue parked on that
  // class. Queues of other classes in those groups are picked once and park again.
  logic [31:0] woken_group;
  logic [31:0] group_classes;

  // The row is copied out before the class select, because Icarus does not take a
  // variable select inside a variable row of a packed array in a loop.
  always_comb begin
    for (int g = 0; g < 32; g++) begin
      group_classes = class_mask[g];
      woken_group[g] = wake_all | (wake_valid & group_classes[wake_class]);
    end
  end

  // NEXT STATE
  // A set wins over the clear of a pick of the same queue in the same cycle. A park in a group
  // that is woken in the same cycle stands, and its mask bit is set after the group's clear.
  logic [31:0][31:0] set;
  logic [31:0][31:0] park;
  logic [31:0][31:0] unpark;
  logic [31:0][31:0] commit_hit;

  for (genvar g = 0; g < 32; g++) begin : queue_group
    for (genvar b = 0; b < 32; b++) begin : queue_bit
      assign set[g][b] = (rearm_group[g] & rearm_bit[b])
                       | (doorbell_group[g] & doorbell_bit[b])
                       | (restore_group[g] & restore_bit[b])
                       | (enable_group[g] & enable_bit[b])
                       | (park_ready_group[g] & park_bit[b]);
      assign park[g][b] = park_group[g] & park_bit[b];
      assign unpark[g][b] = unpark_group[g] & unpark_bit[b];
      assign commit_hit[g][b] = commit_group[g] & commit_bit[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= '0;
      parked <= '0;
      class_mask <= '0;
    end else begin
      for (int g = 0; g < 32; g++) begin
        ready[g] <= set[g]
                  | (parked[g] & {32{woken_group[g]}})
                  | (commit_hit[g] & parked[g])
                  | (ready[g] & ~clear[g]);
        parked[g] <= ((parked[g] & ~{32{woken_group[g]}}) | park[g]) & ~(set[g] | commit_hit[g] | unpark[g]);
        class_mask[g] <= (class_mask[g] & ~{32{woken_group[g]}}) | (park_class_bit & {32{park_mask_group[g]}});
      end
    end
  end

endmodule
