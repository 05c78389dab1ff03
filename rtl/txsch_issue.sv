// Selection pipeline P1 to P3: context read, checks, write-back and the fetch request queue.
module txsch_issue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         init_done,

  output logic         pick_allow,
  input  logic         pick_valid,
  input  logic [9:0]   pick_qid,
  input  logic [7:0]   exclusive_mask,
  input  logic         commit_mask_valid,
  input  logic [9:0]   commit_mask_qid,
  output logic [2:0]   inflight_valid,
  output logic [29:0]  inflight_qid,
  output logic         set_rearm_valid,
  output logic [9:0]   set_rearm_qid,
  output logic         park_valid,
  output logic [9:0]   park_qid,
  output logic [4:0]   park_class,

  input  logic         read_request,
  input  logic [2:0]   read_request_bank,
  output logic         read_reserve_valid,
  output logic [2:0]   read_reserve_bank,
  output logic         read_done,
  output logic [63:0]  read_word,

  output logic         ctx_read_valid,
  output logic [9:0]   ctx_read_qid,
  input  logic [63:0]  ctx_read_data,
  output logic         register_read_valid,
  input  logic [63:0]  register_read_data,
  output logic         writeback_valid,
  output logic [9:0]   writeback_qid,
  output logic [15:0]  writeback_fidx,
  output logic [12:0]  writeback_issued,

  input  logic [12:0]  debt_limit,
  input  logic [415:0] cfg_estimate,
  input  logic [31:0]  overdrawn,

  input  logic [5:0]   alloc_slot,
  input  logic         slot_ge1,
  input  logic         slot_ge2,
  output logic [9:0]   p2_qid,
  output logic         p3_valid,
  output logic [5:0]   p3_slot,
  output logic [9:0]   p3_qid,
  output logic [4:0]   p3_class,
  output logic [12:0]  p3_issued,
  output logic         fill_valid,

  input  logic         squash_valid,
  input  logic [9:0]   squash_qid,
  input  logic         squash_charge,
  input  logic         overdraw_valid,
  input  logic [9:0]   overdraw_qid,

  output logic         snapshot_write,
  output logic [63:0]  snapshot_word,

  output logic         fetch_req_valid,
  input  logic         fetch_req_ready,
  output logic [47:0]  fetch_req_data,

  output logic         event_select
);

  localparam int unsigned FETCH_DEPTH  = 8;
  localparam int unsigned BUFFER_DEPTH = FETCH_DEPTH - 1;

  // P1 READ
  // A register read books its bank in the P0 mask one cycle ahead and reads
  // beside the selection at P1.
  logic       read_start;
  logic       read_busy;
  logic       p0_read;
  logic       p1_read;
  logic       read_done_last;
  logic [3:0] fetch_credit;

  assign read_start = read_request & ~read_busy & init_done;
  assign read_reserve_valid = read_start;
  assign read_reserve_bank = read_request_bank;

  always_comb begin
    if (pick_valid) begin
      pick_allow = init_done & (fetch_credit >= 4'd2) & slot_ge2;
    end else begin
      pick_allow = init_done & (fetch_credit >= 4'd1) & slot_ge1;
    end
  end

  assign ctx_read_valid = pick_valid;
  assign ctx_read_qid = pick_qid;
  assign register_read_valid = p1_read;

  // P2 EVALUATE
  logic        p2_valid;
  logic        p2_read;
  logic [5:0]  p2_slot;
  logic [15:0] pidx;
  logic [15:0] fidx;
  logic [12:0] issued;
  logic [12:0] committed;
  logic [4:0]  class_id;
  logic        enable;
  logic [12:0] estimate;
  logic        ring_ok;
  logic        debt_ok;
  logic        bucket_ok;
  logic [15:0] fidx_next;
  logic        dry;

  assign pidx = ctx_read_data[15:0];
  assign fidx = ctx_read_data[31:16];
  assign issued = ctx_read_data[44:32];
  assign committed = ctx_read_data[57:45];
  assign class_id = ctx_read_data[62:58];
  assign enable = ctx_read_data[63];

  assign estimate = cfg_estimate[13 * class_id +: 13];
  assign ring_ok = pidx != fidx;

  // DEBT CHECK
  // The debt is issued - committed modulo 8,192, so debt + estimate <= limit is
  // tested as the sign of issued + estimate - committed - limit - 1 + 8,192 x borrow,
  // summed in carry-save form. The estimate joins late because its class comes
  // from the same read.
  logic [15:0] debt_sum;
  logic [15:0] debt_carry;
  logic [15:0] estimate_sum;
  logic [15:0] estimate_carry;
  logic [15:0] borrow_sum;
  logic [15:0] borrow_carry;
  logic        debt_borrow;

  // Unsigned a < b in four levels
  function automatic logic less_than(input logic [12:0] a, input logic [12:0] b);
    logic [15:0] lower;
    logic [15:0] equal;
    lower = {3'b000, ~a & b};
    equal = {3'b111, ~(a ^ b)};
    for (int width = 1; width < 16; width = width * 2) begin
      for (int j = 0; j < 16; j = j + 2 * width) begin
        lower[j] = lower[j + width] | (equal[j + width] & lower[j]);
        equal[j] = equal[j + width] & equal[j];
      end
    end
    return lower[0];
  endfunction

  always_comb begin
    debt_sum = {3'd0, issued} ^ ~{3'd0, committed} ^ ~{3'd0, debt_limit};
    debt_carry = (({3'd0, issued} & ~{3'd0, committed}) | ({3'd0, issued} & ~{3'd0, debt_limit}) | (~{3'd0, committed} & ~{3'd0, debt_limit})) << 1;
    estimate_sum = debt_sum ^ debt_carry ^ {3'd0, estimate};
    estimate_carry = ((debt_sum & debt_carry) | (debt_sum & {3'd0, estimate}) | (debt_carry & {3'd0, estimate})) << 1;
    borrow_sum = estimate_sum ^ estimate_carry ^ {2'd0, debt_borrow, 13'd0};
    borrow_carry = ((estimate_sum & estimate_carry) | (estimate_sum & {2'd0, debt_borrow, 13'd0}) | (estimate_carry & {2'd0, debt_borrow, 13'd0})) << 1;
  end

  assign debt_borrow = less_than(issued, committed);

  // PREFIX CARRIES
  // The sign of the debt sum (carry-in 1) and issued + estimate take their carries
  // from Kogge-Stone trees. Every level is kept as a net, because synthesis
  // otherwise folds the trees back into ripple chains.
  (* keep *) logic [4:0][15:0] sign_generate;
  (* keep *) logic [4:0][15:0] sign_propagate;
  (* keep *) logic [4:0][12:0] issued_generate;
  (* keep *) logic [4:0][12:0] issued_propagate;

  assign sign_generate[0] = (borrow_sum & borrow_carry) | {15'd0, borrow_sum[0] | borrow_carry[0]};
  assign sign_propagate[0] = {borrow_sum[15:1] ^ borrow_carry[15:1], 1'b0};
  assign issued_generate[0] = issued & estimate;
  assign issued_propagate[0] = issued ^ estimate;

  for (genvar level = 0; level < 4; level++) begin : carry_level
    localparam int DISTANCE = 1 << level;

    for (genvar j = 0; j < 16; j++) begin : sign_bit
      if (j < DISTANCE) begin : pass
        assign sign_generate[level + 1][j] = sign_generate[level][j];
        assign sign_propagate[level + 1][j] = sign_propagate[level][j];
      end else begin : merge
        assign sign_generate[level + 1][j] = sign_generate[level][j] | (sign_propagate[level][j] & sign_generate[level][j - DISTANCE]);
        assign sign_propagate[level + 1][j] = sign_propagate[level][j] & sign_propagate[level][j - DISTANCE];
      end
    end

    for (genvar j = 0; j < 13; j++) begin : issued_bit
      if (j < DISTANCE) begin : pass
        assign issued_generate[level + 1][j] = issued_generate[level][j];
        assign issued_propagate[level + 1][j] = issued_propagate[level][j];
      end else begin : merge
        assign issued_generate[level + 1][j] = issued_generate[level][j] | (issued_propagate[level][j] & issued_generate[level][j - DISTANCE]);
        assign issued_propagate[level + 1][j] = issued_propagate[level][j] & issued_propagate[level][j - DISTANCE];
      end
    end
  end

  assign debt_ok = borrow_sum[15] ^ borrow_carry[15] ^ sign_generate[4][14];
  assign bucket_ok = ~overdrawn[class_id];
  assign fidx_next = fidx + 16'd1;
  assign dry = p2_valid & ~(enable & ring_ok);

  // P3 ISSUE
  logic        p3_read;
  logic        p3_pass;
  logic        p3_park;
  logic        p3_rearm;
  logic        p3_failed;
  logic        p2_failed_behind;
  logic        p2_no_repick;
  logic        p3_no_repick;
  logic        p1_no_repick;
  logic [63:0] p3_word;
  logic [63:0] p3_read_word;
  logic [15:0] p3_fidx_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p0_read <= 1'b0;
      p1_read <= 1'b0;
      p2_valid <= 1'b0;
      p2_read <= 1'b0;
      p3_valid <= 1'b0;
      p3_read <= 1'b0;
      read_busy <= 1'b0;
      read_done_last <= 1'b0;
    end else begin
      p0_read <= read_start;
      p1_read <= p0_read;
      p2_valid <= pick_valid;
      p2_read <= p1_read;
      p3_valid <= p2_valid;
      p3_read <= p2_read;
      read_done_last <= p3_read;
      if (read_start) begin
        read_busy <= 1'b1;
      end else if (read_done_last) begin
        read_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    p2_qid <= ctx_read_qid;
    p2_slot <= alloc_slot;
    p3_qid <= p2_qid;
    p3_slot <= p2_slot;
    p3_word <= ctx_read_data;
    p3_read_word <= register_read_data;
    p3_class <= class_id;
    p3_pass <= enable & ring_ok & debt_ok & bucket_ok;
    p3_park <= enable & ring_ok & ~(debt_ok & bucket_ok);
    p3_rearm <= pidx != fidx_next;
    p2_no_repick <= p1_no_repick | (dry & (p2_qid == pick_qid));
    p3_no_repick <= p2_no_repick | p2_failed_behind;
    p3_fidx_next <= fidx_next;
    p3_issued <= (issued ^ estimate) ^ {issued_generate[4][11:0], 1'b0};
  end

  // SQUASH WINDOW
  // A squash at C1 cancels every selection of its queue that reaches P3 in that
  // cycle or in the four cycles up to the restore at C5. Those read the context
  // before the restore was visible. A write-back in the squash cycle itself is let
  // through, because the restore overwrites it. An overdraw is found at K1 and
  // squashes at K2, and its window is K2 to K5. The P3 selection of K2 is cancelled
  // whole, write-back included, from the overdraw registered at K1.
  logic [3:0]      window_valid;
  logic [3:0]      window_charge;
  logic [3:0][9:0] window_qid;
  logic            p1_in_window;
  logic            p2_in_window;
  logic            p3_cancel_held;
  logic            p3_cancel_now;
  logic            selection_issued;

  function automatic logic in_window(input logic [3:0] valid, input logic [3:0][9:0] qid, input logic [9:0] match);
    logic hit;
    hit = 1'b0;
    for (int k = 0; k < 4; k++) begin
      hit = hit | (valid[k] & (qid[k] == match));
    end
    return hit;
  endfunction

  // The cancel of the P3 selection is registered from the P2 qid, because
  // writeback_valid feeds the bank arbiter, the forwarding merge and the re-pick.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= '0;
      p3_cancel_held <= 1'b0;
    end else begin
      window_valid <= {window_valid[2:0], squash_valid};
      p3_cancel_held <= (overdraw_valid & (overdraw_qid == p2_qid))
                      | (squash_valid & (squash_qid == p2_qid))
                      | (window_valid[0] & (window_qid[0] == p2_qid))
                      | (window_valid[1] & (window_qid[1] == p2_qid))
                      | (window_valid[2] & ~window_charge[2] & (window_qid[2] == p2_qid));
    end
  end

  always_ff @(posedge clk) begin
    window_qid <= {window_qid[2:0], squash_qid};
    window_charge <= {window_charge[2:0], squash_charge};
  end

  assign p1_in_window = in_window(window_valid, window_qid, pick_qid);
  assign p2_in_window = in_window(window_valid, window_qid, p2_qid);
  assign p3_cancel_now = squash_valid & (squash_qid == p3_qid);

  assign writeback_valid = p3_valid & p3_pass & ~p3_cancel_held;
  assign writeback_qid = p3_qid;
  assign writeback_fidx = p3_fidx_next;
  assign writeback_issued = p3_issued;
  assign selection_issued = writeback_valid & ~p3_cancel_now;
  assign fill_valid = selection_issued;
  assign event_select = selection_issued;

  assign snapshot_write = writeback_valid;
  assign snapshot_word = p3_word;

  // The re-arm and the park ignore a squash of this same cycle, which comes late
  // from the charge. An early ready bit only yields a pick that is cancelled in
  // the window, and the ready set lifts the park one cycle later.
  assign set_rearm_valid = writeback_valid & p3_rearm;
  assign set_rearm_qid = p3_qid;
  assign park_valid = p3_valid & p3_park & ~p3_cancel_held;
  assign park_qid = p3_qid;
  assign park_class = p3_class;

  // A queue that has just failed a check is not picked again through its younger
  // selections. A debt or bucket failure is known only from the P3 register, so
  // the selection right behind it is stopped at P2 and marked for P3 from there.
  assign p3_failed = p3_valid & ~p3_pass;
  assign p1_no_repick = p3_failed & (p3_qid == pick_qid);
  assign p2_failed_behind = p3_failed & (p3_qid == p2_qid);

  // A re-pick may share its bank with a commit of its own queue, since the two
  // writes merge, but not with a restore, a waiting writer or another queue's commit.
  function automatic logic repick_blocked(input logic [9:0] qid);
    return exclusive_mask[qid[2:0]] | (commit_mask_valid & (commit_mask_qid[2:0] == qid[2:0]) & (commit_mask_qid != qid));
  endfunction

  assign inflight_valid[0] = pick_valid & ~p1_in_window & ~p1_no_repick & ~repick_blocked(pick_qid);
  assign inflight_valid[1] = p2_valid & ~p2_in_window & ~p2_no_repick & ~p2_failed_behind & ~repick_blocked(p2_qid);
  assign inflight_valid[2] = writeback_valid & ~p3_no_repick & ~repick_blocked(p3_qid);
  assign inflight_qid = {p3_qid, p2_qid, pick_qid};

  assign read_done = p3_read;
  assign read_word = p3_read_word;

  // FETCH REQUEST QUEUE
  // The port register is the head entry and the other seven sit in a ring buffer.
  logic [47:0]                    push_data;
  logic                           pop;
  logic                           pop_last;
  logic                           cancel_return;   // credit of a P3 selection cancelled by a squash of its cycle
  logic                           head_free;
  logic                           head_load;
  logic                           push_to_buffer;
  logic [2:0]                     buffer_count;
  logic [2:0]                     write_pointer;
  logic [2:0]                     read_pointer;
  logic [BUFFER_DEPTH-1:0]        entry_gated_clk;
  logic [BUFFER_DEPTH-1:0][47:0]  entry;
  logic                           head_gated_clk;

  assign push_data = {p3_word[15:0], p3_word[31:16], p3_qid, p3_slot};
  assign pop = fetch_req_valid & fetch_req_ready;
  assign head_free = ~fetch_req_valid | pop;
  assign head_load = head_free & ((buffer_count != '0) | selection_issued);
  assign push_to_buffer = selection_issued & ~(head_free & (buffer_count == '0));

  function automatic logic [2:0] ring_next(input logic [2:0] pointer);
    return (pointer == 3'(BUFFER_DEPTH - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_req_valid <= 1'b0;
      buffer_count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      fetch_credit <= 4'(FETCH_DEPTH);
      cancel_return <= 1'b0;
      pop_last <= 1'b0;
    end else begin
      if (head_free) begin
        fetch_req_valid <= (buffer_count != '0) | selection_issued;
      end
      if (head_free && buffer_count != '0) begin
        read_pointer <= ring_next(read_pointer);
      end
      if (push_to_buffer) begin
        write_pointer <= ring_next(write_pointer);
      end
      buffer_count <= buffer_count + {2'd0, push_to_buffer} - {2'd0, head_free & (buffer_count != '0)};
      fetch_credit <= fetch_credit - {3'd0, pick_valid} + {3'd0, p3_valid & ~writeback_valid} + {3'd0, cancel_return} + {3'd0, pop_last};
      cancel_return <= writeback_valid & p3_cancel_now;
      pop_last <= pop;
    end
  end

  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : fetch_entry
    txsch_clock_gate gate (
      .clk         (clk),
      .enable      ((push_to_buffer & (write_pointer == 3'(i))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_gated_clk[i])
    );

    logic [47:0] request;

    always_ff @(posedge entry_gated_clk[i]) begin
      request <= push_data;
    end

    assign entry[i] = request;
  end

  txsch_clock_gate head_gate (
    .clk         (clk),
    .enable      (head_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_gated_clk)
  );

  always_ff @(posedge head_gated_clk) begin
    if (buffer_count != '0) begin
      fetch_req_data <= entry[read_pointer];
    end else begin
      fetch_req_data <= push_data;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (4'(FETCH_DEPTH) - fetch_credit == {3'd0, p2_valid} + {3'd0, p3_valid} + {3'd0, fetch_req_valid} + {1'b0, buffer_count} + {3'd0, pop_last} + {3'd0, cancel_return});
      assert (fetch_credit <= 4'(FETCH_DEPTH));
      assert (p3_cancel_held == ((squash_valid & squash_charge & (squash_qid == p3_qid))
                                 | (window_valid[0] & (window_qid[0] == p3_qid))
                                 | (window_valid[1] & (window_qid[1] == p3_qid))
                                 | (window_valid[2] & (window_qid[2] == p3_qid))
                                 | (window_valid[3] & ~window_charge[3] & (window_qid[3] == p3_qid))));
      assert (!(selection_issued && !head_free && buffer_count == 3'(BUFFER_DEPTH)));
    end
  end

endmodule
