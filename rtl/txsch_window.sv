// Window of outstanding selections: slot table, same-queue order matrix and completion record.
module txsch_window #(
  parameter int SLOTS = 59
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   c0_valid,
  input  logic [5:0]             c0_tag,
  input  logic [1:0]             c0_status,
  input  logic [15:0]            c0_length,
  input  logic [9:0]             c0_qid,

  input  logic                   request_taken,  // fetch request handshake
  input  logic [5:0]             request_tag,

  input  logic                   alloc_valid,
  output logic [5:0]             alloc_slot,
  output logic                   slot_ge1,
  output logic                   slot_ge2,

  input  logic [9:0]             p2_qid,
  input  logic                   p3_valid,
  input  logic                   p3_write,
  input  logic                   fill_valid,
  input  logic [5:0]             p3_slot,
  input  logic [9:0]             p3_qid,
  input  logic [4:0]             p3_class,
  input  logic [12:0]            p3_issued,

  output logic [SLOTS-1:0]       commit_ready,
  output logic [SLOTS-1:0][9:0]  slot_qid,
  output logic [SLOTS-1:0][4:0]  slot_class,
  output logic [SLOTS-1:0][12:0] slot_issued,
  output logic [SLOTS-1:0][15:0] slot_length,
  input  logic [SLOTS-1:0]       commit_pick,
  input  logic                   fill_same,
  input  logic                   overdraw_squash,
  output logic                   oldest_squashed_valid,
  output logic [5:0]             oldest_squashed_slot,

  input  logic                   free_valid,
  input  logic [5:0]             free_slot,

  output logic                   c1_squash_valid,
  output logic [9:0]             c1_squash_qid,
  output logic [5:0]             c1_squash_slot,
  output logic                   event_drop
);

  function automatic logic [SLOTS-1:0] slot_decode(input logic valid, input logic [5:0] slot);
    logic [SLOTS-1:0] lines;
    for (int j = 0; j < SLOTS; j++) begin
      lines[j] = valid & (slot == 6'(j));
    end
    return lines;
  endfunction

  function automatic logic [5:0] slot_encode(input logic [SLOTS-1:0] lines);
    logic [5:0] slot;
    slot = '0;
    for (int j = 0; j < SLOTS; j++) begin
      slot = slot | ({6{lines[j]}} & 6'(j));
    end
    return slot;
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

  // Counts up to two set bits in a balanced tree
  function automatic logic [1:0] at_least(input logic [63:0] lines);
    logic [63:0] any;
    logic [63:0] two;
    any = lines;
    two = '0;
    for (int width = 32; width >= 1; width = width / 2) begin
      for (int j = 0; j < width; j++) begin
        two[j] = two[2*j] | two[2*j+1] | (any[2*j] & any[2*j+1]);
        any[j] = any[2*j] | any[2*j+1];
      end
    end
    return {two[0], any[0]};
  endfunction

  // SLOT STATE
  logic [SLOTS-1:0]            busy;        // filled, until its grant or late completion
  logic [SLOTS-1:0]            dead;        // squashed, waiting for its completion
  logic [SLOTS-1:0]            done;        // completed ok
  logic [SLOTS-1:0]            committed;   // picked by commit, waiting for its grant
  logic [SLOTS-1:0]            held;        // taken at P1, not yet filled or returned
  logic [SLOTS-1:0]            requested;   // its fetch request has had its handshake
  logic [SLOTS-1:0]            requested_1; // as requested, one cycle later
  logic [SLOTS-1:0]            requested_2; // as requested, two cycles later
  logic [SLOTS-1:0][SLOTS-1:0] order;       // row i holds the older live slots of i's queue
  logic [SLOTS-1:0]            same_queue;  // slots of the P3 queue, found at P2
  logic [SLOTS-1:0]            live;
  logic [SLOTS-1:0]            avail;

  logic [SLOTS-1:0] fill_line;
  logic [SLOTS-1:0] p3_line;         // the slot at P3, filled or not

  assign live = busy & ~dead & ~committed;
  assign avail = ~busy & ~held;

  // The allocation is kept one-hot for the held bits, so the counts below do not wait
  // for the slot number
  (* keep *) logic [SLOTS-1:0] alloc_line;

  assign alloc_line = first_one(avail);
  assign alloc_slot = slot_encode(alloc_line);

  // C1 LOOKUP
  logic             c1_valid;
  logic [SLOTS-1:0] c1_line;
  logic [5:0]       c1_tag;
  logic             c1_miss;
  logic [15:0]      c1_length;
  logic [9:0]       c1_qid;
  logic             c1_qid_match;
  logic [SLOTS-1:0] column_select;
  logic             c0_miss;
  logic [9:0]       c0_slot_qid;

  assign c0_miss = c0_valid & (c0_status != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= c0_valid;
    end
  end

  // The qid echo is compared at C0, against the qid that the slot will hold at C1
  always_comb begin
    c0_slot_qid = '0;
    for (int j = 0; j < SLOTS; j++) begin
      c0_slot_qid = c0_slot_qid | ({10{c0_tag == 6'(j)}} & slot_qid[j]);
    end
    if (p3_write && p3_slot == c0_tag) begin
      c0_slot_qid = p3_qid;
    end
  end

  // No commit is picked while C0 holds a miss, so one column read serves both squashes
  always_ff @(posedge clk) begin
    c1_qid_match <= c0_slot_qid == c0_qid;
    c1_line <= slot_decode(1'b1, c0_tag);
    c1_tag <= c0_tag;
    c1_miss <= c0_status != 2'd0;
    c1_length <= c0_length;
    c1_qid <= c0_qid;
    column_select <= c0_miss ? slot_decode(1'b1, c0_tag) : commit_pick;
  end

  logic       hit_busy;
  logic       hit_dead;
  logic       hit_done;
  logic       hit_committed;
  logic       hit_requested;
  logic       accepted;
  logic       dead_complete;
  logic       ok_complete;

  assign hit_busy = |(busy & c1_line);
  assign hit_dead = |(dead & c1_line);
  assign hit_done = |(done & c1_line);
  assign hit_committed = |(committed & c1_line);
  assign hit_requested = |(requested_2 & c1_line);
  // A completion is taken only for a slot whose request had its handshake in an earlier
  // cycle than the completion's, which is the cycle two before C1.
  assign accepted = c1_valid & hit_busy & hit_requested & ~hit_done & ~hit_committed & c1_qid_match;
  assign dead_complete = accepted & hit_dead;
  assign ok_complete = accepted & ~hit_dead & ~c1_miss;
  assign c1_squash_valid = accepted & ~hit_dead & c1_miss;
  assign c1_squash_qid = c1_qid;
  assign c1_squash_slot = c1_tag;
  assign event_drop = c1_valid & ~accepted;

  // SQUASH
  logic [SLOTS-1:0] column;
  logic [SLOTS-1:0] younger;
  // Kept as a net so that synthesis builds the wide OR as a tree, not a chain
  (* keep *) logic [SLOTS-1:0] oldest;
  logic [SLOTS-1:0] squash_set;
  logic [SLOTS-1:0] oldest_squashed;
  logic [SLOTS-1:0] charge_victims;  // slots after the K1 commit, for an overdraw at K2
  logic [SLOTS-1:0] overdraw_set;

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      column[j] = |(order[j] & column_select);
      oldest[j] = ~|(order[j] & live);
    end
  end

  // The victims of an overdraw are taken at K1 from the commit's column, with a slot
  // of the queue filled in the K1 cycle added, because its order row was written
  // without the committed slot. Committed slots among them are the commits that are
  // dropped, so they are squashed as well.
  always_ff @(posedge clk) begin
    charge_victims <= (column & ~p3_line) | (fill_line & {SLOTS{fill_same}});
  end

  assign overdraw_set = {SLOTS{overdraw_squash}} & charge_victims & busy & ~dead;
  assign younger = column & live;
  assign squash_set = ({SLOTS{c1_squash_valid}} & (younger | c1_line)) | overdraw_set;
  assign oldest_squashed = younger & oldest;
  assign oldest_squashed_valid = |oldest_squashed;
  assign oldest_squashed_slot = slot_encode(oldest_squashed);
  assign commit_ready = live & done & oldest & ~overdraw_set;

  // UPDATE
  logic [SLOTS-1:0] free_line;
  logic [SLOTS-1:0] early_free_line;
  logic [SLOTS-1:0] held_next;
  logic [SLOTS-1:0] busy_bound;
  logic [SLOTS-1:0] avail_bound;
  logic [1:0]       avail_count;

  assign fill_line = slot_decode(fill_valid, p3_slot);
  assign p3_line = slot_decode(p3_valid, p3_slot);
  assign early_free_line = slot_decode(free_valid, free_slot)
                         | ({SLOTS{dead_complete | c1_squash_valid}} & c1_line);
  // A victim whose completion is accepted in the squash cycle is freed with it
  assign free_line = early_free_line | (squash_set & (done | ({SLOTS{accepted}} & c1_line)));
  assign held_next = (held | ({SLOTS{alloc_valid}} & alloc_line)) & ~slot_decode(p3_valid, p3_slot);

  // Slots freed by an overdraw squash or returned by a late cancel are counted a cycle later
  assign busy_bound = (busy & ~early_free_line) | slot_decode(p3_write, p3_slot);
  assign avail_bound = ~busy_bound & ~held_next;
  assign avail_count = at_least(64'(avail_bound));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      dead <= '0;
      done <= '0;
      committed <= '0;
      held <= '0;
      requested <= '0;
      requested_1 <= '0;
      requested_2 <= '0;
      slot_ge1 <= 1'b0;
      slot_ge2 <= 1'b0;
    end else begin
      busy <= (busy & ~free_line) | fill_line;
      dead <= (dead | squash_set) & ~p3_line;
      done <= (done | ({SLOTS{ok_complete}} & c1_line)) & ~p3_line;
      committed <= (committed | commit_pick) & ~p3_line;
      held <= held_next;
      requested <= (requested | slot_decode(request_taken, request_tag)) & ~p3_line;
      requested_1 <= requested & ~p3_line;
      requested_2 <= requested_1 & ~p3_line;
      slot_ge1 <= avail_count[0];
      slot_ge2 <= avail_count[1];
    end
  end

  // ORDER MATRIX
  always_ff @(posedge clk) begin
    for (int j = 0; j < SLOTS; j++) begin
      if (p3_write && p3_slot == 6'(j)) begin
        same_queue[j] <= p3_qid == p2_qid;
      end else begin
        same_queue[j] <= slot_qid[j] == p2_qid;
      end
    end
  end

  // The row and column of the P3 slot are written whether or not it is filled. An
  // unfilled slot is not busy, so its bits are never used, and the cancel at P3
  // stays off the matrix.
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (p3_line[i]) begin
        order[i] <= same_queue & live & ~p3_line;
      end else begin
        order[i] <= order[i] & ~p3_line;
      end
    end
  end

  // SLOT ENTRIES
  for (genvar i = 0; i < SLOTS; i++) begin : entry
    logic fill_clk;
    logic length_clk;

    txsch_clock_gate fill_gate (
      .clk         (clk),
      .enable      ((p3_write & (p3_slot == 6'(i))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (fill_clk)
    );

    txsch_clock_gate length_gate (
      .clk         (clk),
      .enable      ((ok_complete & c1_line[i]) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (length_clk)
    );

    logic [9:0]  qid;
    logic [4:0]  class_id;
    logic [12:0] issued;
    logic [15:0] length;

    always_ff @(posedge fill_clk) begin
      qid <= p3_qid;
      class_id <= p3_class;
      issued <= p3_issued;
    end

    always_ff @(posedge length_clk) begin
      length <= c1_length;
    end

    assign slot_qid[i] = qid;
    assign slot_class[i] = class_id;
    assign slot_issued[i] = issued;
    assign slot_length[i] = length;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(c1_squash_valid && overdraw_squash));
      assert ((commit_pick & overdraw_set) == '0);
      assert ((commit_pick & ~commit_ready) == '0);
      assert (!(alloc_valid && avail == '0));
    end
  end

endmodule
