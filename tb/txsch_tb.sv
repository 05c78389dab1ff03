// Self-checking top-level testbench of the transmit scheduler.
`timescale 1ns/1ps

module txsch_tb;
  import txsch_model_pkg::*;

  // CLOCKS
  real clk_period = 1.164;
  real reg_period = 10.0;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      // Odd picoseconds, so no reg_clk edge meets a clk edge and the event order never decides a run
      begin
        #(3.301);
        forever #(reg_period / 2.0) reg_clk = ~reg_clk;
      end
    join_none
  end

  // PORTS
  logic        rst_n = 1'b0;
  logic        db_valid = 1'b0;
  logic        db_ready;
  logic [9:0]  db_qid = '0;
  logic [15:0] db_pidx = '0;
  logic        fetch_req_valid;
  logic        fetch_req_ready = 1'b0;
  logic [47:0] fetch_req_data;
  logic        fetch_cpl_valid = 1'b0;
  logic [33:0] fetch_cpl_data = '0;
  logic        grant_valid;
  logic        grant_ready = 1'b0;
  logic [31:0] grant_data;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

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
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // RUN STATE
  txsch_model model = new();
  string  test_name = "workload";
  int     seed = 1;
  longint cycle = 0;
  int     window_depth = 0;
  int     slots = 0;
  bit [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic int unsigned random_below(int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    if (limit == 0) begin
      return 0;
    end
    return int'(random_state[47:16] % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_below(int'(high - low + 1)));
  endfunction

  bit failed = 1'b0;

  function automatic void fail(string text);
    if (failed) begin
      return;
    end
    failed = 1'b1;
    $display("%0.3f ns, clk cycle %0d: %s", $realtime, cycle, text);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // RESET TRACKING
  // The logic is in reset from the cycle after the edge that first samples rst_n low, so the
  // handshake outputs are judged from that cycle on. They may still be high in the cycle before it.
  bit     clk_reset_active = 1'b0;
  longint clk_reset_start = -1;
  longint clear_end_edge = -1;
  realtime clear_end_time = 0.0;

  function automatic bit clk_quiet();
    return clk_reset_active || cycle <= clear_end_edge;
  endfunction

  // DOORBELL SOURCE
  typedef struct {
    bit [9:0]  qid;
    bit [15:0] pidx;
  } doorbell_t;

  doorbell_t doorbell_fifo[$];
  doorbell_t doorbell_after_reset;
  bit        doorbell_after_reset_valid = 1'b0;
  bit [15:0] posted_pidx[1024];
  int        doorbell_stall = 0;
  longint    restore_edges[8][$];     // cycles of events that may restore a bank
  longint    doorbell_edge[1024];
  int        topup_queues[$];
  int        topup_low = 0;
  int        topup_high = 0;
  int        topup_index = 0;
  int        random_db_queues[$];
  int        random_db_percent = 0;
  int        random_db_step = 8;
  int        random_db_backlog = 64;

  function automatic void post_doorbell(int qid, bit [15:0] value);
    doorbell_t entry;
    entry.qid = qid[9:0];
    entry.pidx = value;
    doorbell_fifo.push_back(entry);
    posted_pidx[qid] = value;
  endfunction

  function automatic void post_more(int qid, int count);
    post_doorbell(qid, posted_pidx[qid] + 16'(count));
  endfunction

  function automatic int posted_backlog(int qid);
    return int'(16'(posted_pidx[qid] - model.granted_next[qid]));
  endfunction

  // FETCH ENGINE
  typedef struct {
    int        tag;
    bit [9:0]  qid;
    longint    due;
    bit [1:0]  status;
    bit [15:0] length;
    bit        raw;
  } completion_t;

  completion_t completion_list[$];
  bit        hold_queue[1024];
  int        held_tags[$];
  bit [15:0] queue_length[1024];
  int        latency_min = 8;
  int        latency_max = 8;
  int        miss_percent = 0;
  int        empty_percent = 0;
  int        odd_status_percent = 0;
  int        length_min = 64;
  int        length_max = 1500;
  bit        completion_order_random = 1'b0;
  int        mismatch_percent = 0;
  int        mismatch_queues[$];
  int        junk_completions = 0;

  // Completion for an unused tag
  bit          unused_armed = 1'b0;
  completion_t unused_entry;
  longint      unused_from = 0;
  longint      unused_sent = -1;
  int          unused_with_handshake = 0;  // sent in the cycle of its tag's request handshake
  longint      tag_grant_edge[TAGS];       // last cycle in which a grant of the tag was accepted

  // PORT POLICIES
  int  request_ready_percent = 100;
  int  request_ready_low = 0;
  int  grant_ready_percent = 100;
  int  grant_ready_low = 0;
  int  reset_hold = 0;

  // MEASUREMENT
  longint request_count = 0;
  longint grant_count = 0;
  longint class_request_count[32];
  int     measure_queue = -1;
  longint measure_miss_edge = -1;
  bit [15:0] measure_miss_didx = '0;
  int     restart_latency_max = 0;
  int     restart_latency_count = 0;
  int     probe_queue = -1;
  longint probe_request_edge = -1;
  longint offered_cycles = 0;           // cycles with fetch_req_valid high
  longint queue_request_count[1024];
  int     request_order[$];             // queues of the requests seen while order_log is set
  bit     order_log = 1'b0;

  // SELECTION LEDGER
  // While ledger_on is set, the busy queues leave no cycle without a pick, so each cycle at the
  // request port is one selection: of a busy queue, of another queue, or one that issued nothing. A selection leaves four cycles after its pick and parks one cycle before
  // it would have left, so the model's ready and parked bits are stepped four cycles behind.
  bit     ledger_on = 1'b0;
  bit     ledger_busy[1024];
  int     ledger_refill_class = -1;   // class whose next recovery the ports do not show
  longint ledger_start = 0;
  int     ledger_slot[longint];       // queue of the cycle's request, -1 for none
  int     ledger_park[longint];       // queue that parks in the cycle
  int     ledger_performed[longint];  // queue of the doorbell performed in the cycle
  longint ledger_selections = 0;      // selections of queues that are not busy
  longint ledger_idle = 0;            // of those, the ones that issued nothing
  longint ledger_requests = 0;
  int     doorbell_open = -1;

  // Completion sent a set number of cycles after the request of one descriptor
  int        trigger_queue = -1;
  bit [15:0] trigger_didx = '0;
  int        trigger_delay = 0;
  bit [1:0]  trigger_status = STATUS_MISS;

  // Previous sample, for the hold rules
  bit          last_request_stalled = 1'b0;
  logic [47:0] last_request_data = '0;
  bit          last_grant_stalled = 1'b0;
  logic [31:0] last_grant_data = '0;

  // SAMPLER
  // Sampled 20 ps before each rising clk edge, so RTL and netlists agree on what the edge saw.
  always @(negedge clk) begin
    #(clk_period / 2.0 - 0.02);
    sample_edge();
  end

  function automatic void flush_clk_side();
    model.reset();
    model.slots = slots;
    doorbell_fifo.delete();
    completion_list.delete();
    held_tags.delete();
    for (int q = 0; q < 1024; q++) begin
      posted_pidx[q] = '0;
    end
    last_request_stalled = 1'b0;
    last_grant_stalled = 1'b0;
    doorbell_stall = 0;
    doorbell_open = -1;
    unused_armed = 1'b0;
  endfunction

  // The doorbell bound gives one more cycle for each restore of the bank that falls in the wait.
  function automatic int restores_since(int bank, longint first);
    int count = 0;
    foreach (restore_edges[bank][i]) begin
      if (restore_edges[bank][i] >= first) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void sample_edge();
    bit [5:0]  tag;
    bit [9:0]  qid;
    bit [15:0] didx;
    bit [15:0] seen_pidx;
    bit        restart;

    // Resets
    if (!rst_n) begin
      if (!clk_reset_active) begin
        clk_reset_start = cycle;
      end
      clk_reset_active = 1'b1;
      clear_end_edge = cycle + 129;
      flush_clk_side();
    end
    else if (clk_reset_active) begin
      clk_reset_active = 1'b0;
      clear_end_time = $realtime + (clk_period * 129.0);
    end

    if (clk_reset_start >= 0 && cycle >= clk_reset_start + 1 && cycle <= clear_end_edge) begin
      if (db_ready !== 1'b0 || fetch_req_valid !== 1'b0 || grant_valid !== 1'b0) begin
        fail($sformatf("transfer possible during reset or context clear: db_ready %b fetch_req_valid %b grant_valid %b in cycle %0d of the reset (cycle 1 ends at edge %0d, which first samples rst_n low, and the clear ends at edge %0d)", db_ready, fetch_req_valid, grant_valid, cycle - clk_reset_start + 1, clk_reset_start, clear_end_edge));
      end
    end
    if (clk_quiet()) begin
      cycle++;
      return;
    end

    // Hold rules
    if (last_request_stalled) begin
      if (fetch_req_valid !== 1'b1) begin
        fail("fetch_req_valid fell before its handshake");
      end
      if (fetch_req_data !== last_request_data) begin
        fail($sformatf("fetch_req_data changed while stalled: %h to %h", last_request_data, fetch_req_data));
      end
    end
    if (last_grant_stalled) begin
      if (grant_valid !== 1'b1) begin
        fail("grant_valid fell before its handshake");
      end
      if (grant_data !== last_grant_data) begin
        fail($sformatf("grant_data changed while stalled: %h to %h", last_grant_data, grant_data));
      end
    end
    if (^{db_ready, fetch_req_valid, grant_valid} === 1'bx) begin
      fail("unknown handshake output after reset");
    end
    if (fetch_req_valid === 1'b1) begin
      offered_cycles++;
    end

    // Restores that may take a bank's write cycle: a miss or empty completion
    // of one of its queues, or a grant of one that may overdraw its class.
    if (fetch_cpl_valid && (fetch_cpl_data[7:6] == STATUS_MISS || fetch_cpl_data[7:6] == STATUS_EMPTY)) begin
      restore_edges[fetch_cpl_data[26:24]].push_back(cycle);
    end
    if (grant_valid && grant_ready && model.queue_may_overdraw(int'(grant_data[9:0]))) begin
      restore_edges[grant_data[2:0]].push_back(cycle);
    end
    foreach (restore_edges[b]) begin
      while (restore_edges[b].size() > 0 && restore_edges[b][0] < cycle - 64) begin
        void'(restore_edges[b].pop_front());
      end
    end

    // Doorbell
    // It is performed in the last cycle of db_ready low after its handshake
    if (doorbell_open >= 0 && db_ready === 1'b1) begin
      if (ledger_on) begin
        ledger_performed[cycle - 1] = doorbell_open;
      end
      doorbell_open = -1;
    end
    if (db_valid && db_ready) begin
      doorbell_open = int'(db_qid);
      model.doorbell(int'(db_qid), db_pidx);
      doorbell_edge[db_qid] = cycle;
      void'(doorbell_fifo.pop_front());
      doorbell_stall = 0;
    end
    else if (db_valid) begin
      doorbell_stall++;
      if (doorbell_stall > 8 + restores_since(int'(db_qid[2:0]), cycle - doorbell_stall - 6)) begin
        fail($sformatf("doorbell for queue %0d pidx %0d waited more than 8 cycles plus the restores of its bank", db_qid, db_pidx));
      end
    end

    // Grant
    if (grant_valid && grant_ready) begin
      if (!model.grant(int'(grant_data[9:0]), int'(grant_data[15:10]), grant_data[31:16])) begin
        fail({model.message, unused_note()});
      end
      tag_grant_edge[grant_data[15:10]] = cycle;
      grant_count++;
    end

    // Fetch request
    if (fetch_req_valid && fetch_req_ready) begin
      tag = fetch_req_data[5:0];
      qid = fetch_req_data[15:6];
      didx = fetch_req_data[31:16];
      seen_pidx = fetch_req_data[47:32];
      restart = model.fetch_started[qid] && didx != model.fetch_next[qid];
      if (!model.request(int'(tag), int'(qid), didx, seen_pidx, cycle)) begin
        fail({model.message, unused_note()});
      end
      request_count++;
      class_request_count[model.queue_class[qid]]++;
      queue_request_count[qid]++;
      if (order_log) begin
        request_order.push_back(int'(qid));
      end
      if (int'(qid) == measure_queue && restart && measure_miss_edge >= 0 && didx == measure_miss_didx) begin
        if (cycle - measure_miss_edge > restart_latency_max) begin
          restart_latency_max = int'(cycle - measure_miss_edge);
        end
        restart_latency_count++;
        measure_miss_edge = -1;
      end
      if (int'(qid) == probe_queue && probe_request_edge < 0) begin
        probe_request_edge = cycle;
      end
      if (hold_queue[qid]) begin
        held_tags.push_back(int'(tag));
      end
      else begin
        schedule_completion(int'(tag), qid);
      end
      if (int'(qid) == trigger_queue && didx == trigger_didx && hold_queue[qid]) begin
        take_held(int'(tag));
        send_completion(int'(tag), trigger_status, cycle + 1 + longint'(trigger_delay));
        trigger_queue = -1;
      end
    end

    if (ledger_on) begin
      ledger_slot[cycle] = (fetch_req_valid && fetch_req_ready) ? int'(fetch_req_data[15:6]) : -1;
      if (cycle - 4 >= ledger_start) begin
        ledger_step(cycle - 4);
      end
    end

    last_request_stalled = fetch_req_valid && !fetch_req_ready;
    last_request_data = fetch_req_data;
    last_grant_stalled = grant_valid && !grant_ready;
    last_grant_data = grant_data;
    cycle++;
  endfunction

  function automatic bit class_closed(int class_index);
    return model.class_ever_shaped[class_index] && model.class_rate_zero[class_index] && model.class_charged[class_index];
  endfunction

  // Eligible queue that an idle cycle belongs to: one that cannot issue, else any
  function automatic int ledger_idle_queue();
    int fallback;
    fallback = -1;
    for (int q = 0; q < 1024; q++) begin
      if (model.eligible[q] && !ledger_busy[q]) begin
        if (!model.queue_enable[q] || model.pidx[q] == model.fetch_next[q] || class_closed(int'(model.queue_class[q]))) begin
          return q;
        end
        if (fallback < 0) begin
          fallback = q;
        end
      end
    end
    return fallback;
  endfunction

  // Selection picked in the cycle, doorbell performed in it, then the park of the cycle
  function automatic void ledger_step(longint at);
    int slot;
    int qid;
    int park_qid;

    slot = ledger_slot[at + 4];
    if (slot < 0 || !ledger_busy[slot]) begin
      qid = slot >= 0 ? slot : ledger_idle_queue();
      // The recovery is taken to come in the cycle before the first selection that nothing else explains
      if ((qid < 0 || !model.eligible[qid]) && ledger_refill_class >= 0) begin
        model.class_woken(ledger_refill_class, at - 1);
        ledger_refill_class = -1;
        qid = slot >= 0 ? slot : ledger_idle_queue();
      end
      if (qid < 0) begin
        fail($sformatf("cycle %0d carries no request and no queue is eligible", at + 4));
        return;
      end
      if (!model.selected(qid, at)) begin
        fail(model.message);
        return;
      end
      ledger_selections++;
      if (slot >= 0) begin
        ledger_requests++;
      end
      else begin
        ledger_idle++;
        // A selection that finds its ring empty or its queue disabled does not park
        if (model.queue_enable[qid] && model.pidx[qid] != model.fetch_next[qid]) begin
          ledger_park[at + 3] = qid;
        end
      end
    end

    if (ledger_performed.exists(at)) begin
      model.queue_set(ledger_performed[at], at);
    end

    if (ledger_park.exists(at)) begin
      park_qid = ledger_park[at];
      void'(model.park(park_qid, int'(model.queue_class[park_qid]), at));
    end
  endfunction

  function automatic bit [15:0] pick_length(bit [9:0] qid);
    if (queue_length[qid] != 0) begin
      return queue_length[qid];
    end
    return 16'(random_range(length_min, length_max));
  endfunction

  function automatic void schedule_completion(int tag, bit [9:0] qid);
    completion_t entry;
    int roll;
    entry.tag = tag;
    entry.qid = qid;
    entry.due = cycle + longint'(random_range(latency_min, latency_max));
    entry.length = pick_length(qid);
    entry.raw = 1'b0;
    roll = random_range(0, 99);
    if (roll < miss_percent) begin
      entry.status = STATUS_MISS;
    end
    else if (roll < miss_percent + empty_percent) begin
      entry.status = STATUS_EMPTY;
    end
    else if (roll < miss_percent + empty_percent + odd_status_percent) begin
      entry.status = 2'd3;
    end
    else begin
      entry.status = STATUS_OK;
    end
    completion_list.push_back(entry);
  endfunction

  // Completion for a held tag, sent at the given edge or as soon after as the port is free
  function automatic void send_completion(int tag, bit [1:0] status, longint due);
    completion_t entry;
    entry.tag = tag;
    entry.qid = model.tag_table[tag].qid;
    entry.due = due;
    entry.status = status;
    entry.length = pick_length(entry.qid);
    entry.raw = 1'b0;
    completion_list.push_back(entry);
  endfunction

  function automatic void send_raw_completion(int tag, bit [9:0] qid, bit [1:0] status);
    completion_t entry;
    entry.tag = tag;
    entry.qid = qid;
    entry.due = cycle;
    entry.status = status;
    entry.length = 16'd64;
    entry.raw = 1'b1;
    completion_list.push_back(entry);
  endfunction

  function automatic void send_unused(int tag, int qid, bit [1:0] status, bit [15:0] length, longint from, longint due);
    unused_entry.tag = tag;
    unused_entry.qid = qid[9:0];
    unused_entry.status = status;
    unused_entry.length = length;
    unused_entry.due = due;
    unused_entry.raw = 1'b1;
    unused_from = from;
    unused_armed = 1'b1;
  endfunction

  function automatic string unused_note();
    if (unused_sent < 0) begin
      return "";
    end
    return $sformatf(" (last completion for an unused tag: tag %0d status %0d length %0d qid %0d in cycle %0d)", unused_entry.tag, unused_entry.status, unused_entry.length, unused_entry.qid, unused_sent);
  endfunction

  function automatic void release_held(int qid);
    for (int i = held_tags.size() - 1; i >= 0; i--) begin
      if (int'(model.tag_table[held_tags[i]].qid) == qid) begin
        schedule_completion(held_tags[i], qid[9:0]);
        held_tags.delete(i);
      end
    end
  endfunction

  // Held tag of a queue by age, 0 for the oldest
  function automatic int held_tag(int qid, int age);
    int found;
    found = 0;
    foreach (held_tags[i]) begin
      if (int'(model.tag_table[held_tags[i]].qid) == qid) begin
        if (found == age) begin
          return held_tags[i];
        end
        found++;
      end
    end
    return -1;
  endfunction

  function automatic int held_count(int qid);
    int found;
    found = 0;
    foreach (held_tags[i]) begin
      if (int'(model.tag_table[held_tags[i]].qid) == qid) begin
        found++;
      end
    end
    return found;
  endfunction

  function automatic void take_held(int tag);
    foreach (held_tags[i]) begin
      if (held_tags[i] == tag) begin
        held_tags.delete(i);
        return;
      end
    end
  endfunction

  // DRIVER
  always @(negedge clk) begin
    drive_inputs();
  end

  function automatic int choose_completion();
    int chosen;
    int due_count;
    chosen = -1;
    due_count = 0;
    foreach (completion_list[i]) begin
      if (completion_list[i].due <= cycle) begin
        due_count++;
        if (chosen < 0 || completion_list[i].due < completion_list[chosen].due) begin
          chosen = i;
        end
        else if (completion_order_random && random_below(due_count) == 0) begin
          chosen = i;
        end
      end
    end
    return chosen;
  endfunction

  function automatic void drive_mismatch();
    int candidates[$];
    int tag;
    bit [9:0] wrong;
    for (int t = 0; t < TAGS; t++) begin
      if (model.tag_table[t].in_use && !model.tag_table[t].dead && !model.tag_table[t].completed) begin
        foreach (mismatch_queues[i]) begin
          if (mismatch_queues[i] == int'(model.tag_table[t].qid)) begin
            candidates.push_back(t);
          end
        end
      end
    end
    if (candidates.size() == 0) begin
      return;
    end
    tag = candidates[random_below(candidates.size())];
    wrong = model.tag_table[tag].qid ^ 10'(random_range(1, 1023));
    fetch_cpl_valid = 1'b1;
    fetch_cpl_data = {wrong, 16'd64, 2'(random_below(4)), 6'(tag)};
    model.drops_expected++;
  endfunction

  // The request port counts as ready here only under a fixed ready policy
  function automatic bit unused_tag_taken();
    return fetch_req_valid === 1'b1 && int'(fetch_req_data[5:0]) == unused_entry.tag && request_ready_low == 0 && request_ready_percent >= 100;
  endfunction

  // It goes at its due cycle, or earlier in the cycle in which the request of its tag is taken
  function automatic bit unused_due();
    if (!unused_armed || cycle < unused_from) begin
      return 1'b0;
    end
    return cycle >= unused_entry.due || unused_tag_taken();
  endfunction

  // The port carries one completion per cycle, so the due ones wait a cycle behind it
  function automatic void drive_unused();
    if (model.tag_table[unused_entry.tag].in_use) begin
      fail($sformatf("completion meant for an unused tag found tag %0d in use (qid %0d didx %0d)", unused_entry.tag, model.tag_table[unused_entry.tag].qid, model.tag_table[unused_entry.tag].didx));
    end
    if (unused_tag_taken()) begin
      unused_with_handshake++;
    end
    fetch_cpl_valid = 1'b1;
    fetch_cpl_data = {unused_entry.qid, unused_entry.length, unused_entry.status, 6'(unused_entry.tag)};
    model.drops_expected++;
    unused_sent = cycle;
    unused_armed = 1'b0;
  endfunction

  function automatic void drive_inputs();
    int index;
    completion_t entry;
    int qid;

    // Reset
    if (reset_hold > 0) begin
      rst_n = 1'b0;
      reset_hold--;
    end
    else begin
      rst_n = 1'b1;
    end

    // Doorbells
    if (clk_reset_active || !rst_n) begin
      doorbell_fifo.delete();
    end
    if (rst_n && clk_reset_active && doorbell_after_reset_valid) begin
      doorbell_fifo.push_back(doorbell_after_reset);
      posted_pidx[doorbell_after_reset.qid] = doorbell_after_reset.pidx;
      doorbell_after_reset_valid = 1'b0;
    end
    if (doorbell_fifo.size() < 2 && topup_queues.size() != 0 && !clk_quiet()) begin
      topup_index = (topup_index + 1) % topup_queues.size();
      qid = topup_queues[topup_index];
      if (posted_backlog(qid) < topup_low) begin
        post_doorbell(qid, model.granted_next[qid] + 16'(topup_high));
      end
    end
    if (doorbell_fifo.size() < 2 && random_db_queues.size() != 0 && !clk_quiet() && random_below(100) < random_db_percent) begin
      qid = random_db_queues[random_below(random_db_queues.size())];
      if (posted_backlog(qid) < random_db_backlog) begin
        post_more(qid, random_range(1, random_db_step));
      end
    end
    if (doorbell_fifo.size() != 0) begin
      db_valid = 1'b1;
      db_qid = doorbell_fifo[0].qid;
      db_pidx = doorbell_fifo[0].pidx;
    end
    else begin
      db_valid = 1'b0;
      db_qid = 10'(random_below(1024));
      db_pidx = 16'(random_below(65536));
    end

    // Completions
    fetch_cpl_valid = 1'b0;
    fetch_cpl_data = 34'(random_below(32'hffff_ffff)) ^ {2'(random_below(4)), 32'h0};
    if (junk_completions > 0 && (clk_reset_active || clk_quiet())) begin
      fetch_cpl_valid = random_below(2) == 0;
    end
    else if (!clk_quiet() && unused_due()) begin
      drive_unused();
    end
    else if (!clk_quiet()) begin
      index = choose_completion();
      if (index >= 0) begin
        entry = completion_list[index];
        completion_list.delete(index);
        fetch_cpl_valid = 1'b1;
        fetch_cpl_data = {entry.qid, entry.length, entry.status, 6'(entry.tag)};
        if (!entry.raw && int'(entry.qid) == measure_queue && entry.status != STATUS_OK && !model.tag_table[entry.tag].dead) begin
          measure_miss_edge = cycle;
          measure_miss_didx = model.tag_table[entry.tag].didx;
        end
        if (entry.raw) begin
          model.drops_expected++;
        end
        else begin
          model.completion(entry.tag, entry.status, entry.length);
        end
      end
      else if (mismatch_percent > 0 && random_below(100) < mismatch_percent) begin
        drive_mismatch();
      end
    end

    // Ready policies
    if (request_ready_low > 0) begin
      request_ready_low--;
      fetch_req_ready = 1'b0;
    end
    else begin
      fetch_req_ready = random_below(100) < request_ready_percent;
    end
    if (grant_ready_low > 0) begin
      grant_ready_low--;
      grant_ready = 1'b0;
    end
    else begin
      grant_ready = random_below(100) < grant_ready_percent;
    end
  endfunction

  // REGISTER MASTER
  bit        reg_master_drop = 1'b0;
  bit [31:0] read_pattern = 32'h2545_f491;
  realtime   access_ack_time = 0.0;

  task automatic reg_access(input bit write, input bit [11:0] addr, input bit [31:0] data, output bit [31:0] result);
    int waited;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = addr;
    // A read carries a changing pattern on reg_wdata, which it must ignore
    read_pattern = read_pattern * 32'd1103515245 + 32'd12345;
    reg_wdata = write ? data : read_pattern;
    if (write) begin
      model.write_started(addr, data);
    end

    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("register %s of address %h not acknowledged", write ? "write" : "read", addr));
      end
      if (reg_master_drop) begin
        reg_req = 1'b0;
        result = '0;
        return;
      end
    end while (reg_ack !== 1'b1 || !reg_rst_n);
    result = reg_rdata;
    access_ack_time = $realtime;
    if (write) begin
      model.write_done(addr, data);
    end
    reg_req = 1'b0;

    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("reg_ack stayed high after the request of address %h fell", addr));
      end
    end while (reg_ack !== 1'b0 && reg_rst_n);
  endtask

  task automatic reg_write(input bit [11:0] addr, input bit [31:0] data);
    bit [31:0] ignored;
    reg_access(1'b1, addr, data, ignored);
  endtask

  task automatic reg_read(input bit [11:0] addr, output bit [31:0] data);
    reg_access(1'b0, addr, '0, data);
  endtask

  // Read a register whose value the model fixes
  task automatic reg_check(input bit [11:0] addr);
    bit [31:0] data;
    bit [31:0] expected;
    bit [31:0] mask;
    reg_read(addr, data);
    if (model.expected_read(addr, expected, mask)) begin
      if ((data & mask) !== (expected & mask)) begin
        fail($sformatf("register %h read %h, expected %h under mask %h", addr, data, expected, mask));
      end
    end
  endtask

  task automatic reg_expect(input bit [11:0] addr, input bit [31:0] expected);
    bit [31:0] data;
    reg_read(addr, data);
    if (data !== expected) begin
      fail($sformatf("register %h read %h, expected %h", addr, data, expected));
    end
  endtask

  // Reset of the register port alone, at the given length in reg_clk cycles
  task automatic reg_reset(input int length);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (length) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  // reg_ack must be low in every reg_clk cycle that follows an edge which sampled reg_rst_n low,
  // because the register port logic is in reset then. That includes the cycle after the port rises.
  int reg_reset_edges = 0;      // edges in a row that sampled reg_rst_n low

  always @(posedge reg_clk) begin
    reg_reset_edges = reg_rst_n ? 0 : reg_reset_edges + 1;
  end

  always @(negedge reg_clk) begin
    #(reg_period / 2.0 - 0.05);
    if (reg_reset_edges > 0 && reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack %b in reg_clk cycle %0d of the register port reset (cycle 1 ends at the edge that first samples reg_rst_n low)", reg_ack, reg_reset_edges + 1));
    end
  end

  // SEQUENCE HELPERS
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic clk_reset(input int length);
    reset_hold = length;
    wait_cycles(length + 2);
  endtask

  task automatic wait_clear();
    while (clk_quiet() || rst_n !== 1'b1) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_doorbells();
    int waited;
    waited = 0;
    while (doorbell_fifo.size() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fail("doorbells not accepted");
      end
    end
    wait_cycles(10);
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while (!(model.drained() && completion_list.size() == 0 && doorbell_fifo.size() == 0 && held_tags.size() == 0)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain within %0d cycles (%0d completions and %0d doorbells to send, %0d held):%s", limit, completion_list.size(), doorbell_fifo.size(), held_tags.size(), model.drain_report()));
      end
    end
    wait_cycles(20);
    if (!model.drained()) begin
      fail($sformatf("traffic after drain:%s", model.drain_report()));
    end
  endtask

  task automatic wait_requests(input int qid, input int count, input int limit);
    int waited;
    waited = 0;
    while (held_count(qid) < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("queue %0d issued %0d of %0d expected requests", qid, held_count(qid), count));
      end
    end
  endtask

  // The queue has an ok completion going out at the next edge
  function automatic bit ok_due_next(int qid);
    foreach (completion_list[i]) begin
      if (int'(completion_list[i].qid) == qid && completion_list[i].due == cycle && completion_list[i].status == STATUS_OK) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic wait_queue_drained(input int qid, input int limit);
    int waited;
    waited = 0;
    while (!(model.granted_next[qid] == model.pidx[qid] && held_count(qid) == 0 && model.pending_restore[qid].size() == 0)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("queue %0d did not drain within %0d cycles:%s", qid, limit, model.drain_report()));
      end
    end
  endtask

  // Every posted descriptor of the queue granted within a bound
  task automatic wait_granted(input int qid, input int limit, input string what);
    int waited;
    waited = 0;
    while (model.granted_next[qid] != model.pidx[qid] || doorbell_pending(qid)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("queue %0d granted up to %0d of pidx %0d, not all within %0d cycles %s", qid, model.granted_next[qid], model.pidx[qid], limit, what));
      end
    end
  endtask

  function automatic bit doorbell_pending(int qid);
    foreach (doorbell_fifo[i]) begin
      if (int'(doorbell_fifo[i].qid) == qid) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic wait_accepted();
    while (doorbell_fifo.size() != 0) begin
      @(posedge clk);
    end
  endtask

  // No request offered and SELECT_COUNT still for a number of cycles
  task automatic check_idle(input int length, input string what);
    bit [31:0] first_count;
    bit [31:0] last_count;
    longint offered;
    offered = offered_cycles;
    reg_read(ADDR_SELECT_COUNT, first_count);
    wait_cycles(length);
    reg_read(ADDR_SELECT_COUNT, last_count);
    if (offered_cycles != offered) begin
      fail($sformatf("fetch_req_valid high in %0d cycles while idle %s", offered_cycles - offered, what));
    end
    if (last_count != first_count || last_count != 32'(model.requests)) begin
      fail($sformatf("SELECT_COUNT moved from %0d to %0d while idle %s (requests seen %0d)", first_count, last_count, what, model.requests));
    end
  endtask

  task automatic set_queue(input int qid, input bit enable, input int class_index);
    reg_write(ADDR_QUEUE_CFG + 12'(qid), {enable, 10'b0, 5'(class_index), 16'b0});
  endtask

  task automatic set_class(input int class_index, input bit shaped, input int estimate, input int rate, input int burst);
    reg_write(ADDR_CLASS_CFG + 12'(class_index), {shaped, 2'b0, 13'(estimate), 16'(rate)});
    reg_write(ADDR_CLASS_BURST + 12'(class_index), {8'b0, 24'(burst)});
  endtask

  task automatic set_quiet_traffic();
    topup_queues.delete();
    random_db_queues.delete();
    random_db_percent = 0;
    miss_percent = 0;
    empty_percent = 0;
    odd_status_percent = 0;
    mismatch_percent = 0;
    request_ready_percent = 100;
    grant_ready_percent = 100;
  endtask

  // Counters and the contexts of drained queues
  task automatic check_counters();
    bit [31:0] data;
    reg_read(ADDR_SELECT_COUNT, data);
    if (data != 32'(model.requests)) begin
      fail($sformatf("SELECT_COUNT %0d, requests seen %0d", data, model.requests));
    end
    reg_read(ADDR_GRANT_COUNT, data);
    if (data != 32'(model.grants)) begin
      fail($sformatf("GRANT_COUNT %0d, grants seen %0d", data, model.grants));
    end
    reg_read(ADDR_DROP_COUNT, data);
    if (data != 32'(model.drops_expected)) begin
      fail($sformatf("DROP_COUNT %0d, expected %0d", data, model.drops_expected));
    end
    reg_read(ADDR_SQUASH_COUNT, data);
    if (model.squash_count_exact && data != 32'(model.squashes_known)) begin
      fail($sformatf("SQUASH_COUNT %0d, expected %0d", data, model.squashes_known));
    end
  endtask

  task automatic check_queue(input int qid);
    bit [31:0] data;
    reg_read(ADDR_QUEUE_STATE + 12'(qid), data);
    if (data[31:16] != model.pidx[qid] || data[12:0] != 0 || data[15:13] != 0) begin
      fail($sformatf("QUEUE_STATE of drained queue %0d reads fidx %0d debt %0d (raw %h), expected fidx %0d debt 0", qid, data[31:16], data[12:0], data, model.pidx[qid]));
    end
    reg_read(ADDR_QUEUE_CFG + 12'(qid), data);
    if (data[15:0] != model.pidx[qid] || data[31] != model.queue_enable[qid] || data[20:16] != model.queue_class[qid] || data[30:21] != 0) begin
      fail($sformatf("QUEUE_CFG of queue %0d reads %h, expected enable %0d class %0d pidx %0d", qid, data, model.queue_enable[qid], model.queue_class[qid], model.pidx[qid]));
    end
  endtask

  // Reset at the start, then the window size from ID
  task automatic start();
    bit [31:0] data;
    reset_hold = 8;
    fork
      begin
        repeat (5) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join_none
    wait_cycles(10);
    wait_clear();
    repeat (2) @(negedge reg_clk);
    reg_read(ADDR_ID, data);
    if (data[31:16] != 16'h5458) begin
      fail($sformatf("ID reads %h", data));
    end
    window_depth = int'(data[7:0]);
    slots = int'(data[15:8]);
    if (window_depth < 32 || window_depth > 64 || slots < window_depth || slots > 64) begin
      fail($sformatf("ID gives WINDOW_DEPTH %0d and SLOTS %0d", window_depth, slots));
    end
    model.slots = slots;
    $display("WINDOW_DEPTH %0d, SLOTS %0d", window_depth, slots);
    reg_check(ADDR_STATUS);
  endtask

  task automatic finish_pass();
    if (failed) begin
      return;
    end
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // Count request handshakes over a window of clk cycles
  task automatic measure_window(input int length, output longint count);
    longint first;
    first = request_count;
    wait_cycles(length);
    count = request_count - first;
  endtask

  // Background register reads, queue contexts included
  // A context read keeps only its own bank out of selection for a cycle, so the rate must not drop.
  bit background_reads = 1'b0;
  int background_queues[$];

  task automatic background_reader();
    bit [31:0] data;
    int qid;
    while (background_reads) begin
      reg_check(ADDR_ID);
      reg_read(ADDR_SELECT_COUNT, data);
      reg_read(ADDR_GRANT_COUNT, data);
      reg_check(ADDR_STATUS);
      if (background_queues.size() != 0) begin
        qid = background_queues[random_below(background_queues.size())];
        reg_read(ADDR_QUEUE_CFG + 12'(qid), data);
        if (!model.pidx_known(qid, data[15:0]) || data[31:16] != {model.queue_enable[qid], 10'b0, model.queue_class[qid]}) begin
          fail($sformatf("QUEUE_CFG of busy queue %0d reads %h", qid, data));
        end
        reg_read(ADDR_QUEUE_STATE + 12'(qid), data);
        if (data[15:13] != 0 || int'(data[12:0]) > slots) begin
          fail($sformatf("QUEUE_STATE of busy queue %0d reads %h, debt above SLOTS selections of estimate 1", qid, data));
        end
      end
      repeat (2) @(negedge reg_clk);
    end
  endtask

  // TESTS

  // Sustained traffic on 32 queues, four per bank
  task automatic test_workload();
    int queues[$];
    longint count;
    int qid;

    for (int i = 0; i < 32; i++) begin
      queues.push_back((i * 37) % 1024);
    end
    latency_min = window_depth;
    latency_max = window_depth;
    length_min = 64;
    length_max = 4096;
    set_quiet_traffic();

    // Doorbells before the enables
    foreach (queues[i]) begin
      post_doorbell(queues[i], 16'd120);
    end
    wait_doorbells();
    foreach (queues[i]) begin
      set_queue(queues[i], 1'b1, 0);
    end

    // Warm-up with doorbells and register reads
    background_queues = queues;
    background_reads = 1'b1;
    fork
      background_reader();
    join_none
    topup_queues = queues;
    topup_low = 48;
    topup_high = 72;
    wait_cycles(300);

    // Window at a round trip of WINDOW_DEPTH
    topup_queues.delete();
    foreach (queues[i]) begin
      qid = queues[i];
      if (posted_backlog(qid) < 72) begin
        post_doorbell(qid, model.granted_next[qid] + 16'd72);
      end
    end
    wait_doorbells();
    measure_window(1000, count);
    $display("FIGURE selections_per_kcycle %0d", count);
    if (count < 1000) begin
      fail($sformatf("%0d selections in 1000 cycles at a round trip of WINDOW_DEPTH (%0d)", count, window_depth));
    end

    // Window at a round trip of WINDOW_DEPTH + 4
    latency_min = window_depth + 4;
    latency_max = window_depth + 4;
    topup_queues = queues;
    wait_cycles(300);
    topup_queues.delete();
    foreach (queues[i]) begin
      qid = queues[i];
      if (posted_backlog(qid) < 72) begin
        post_doorbell(qid, model.granted_next[qid] + 16'd72);
      end
    end
    wait_doorbells();
    measure_window(1000, count);
    $display("FIGURE selections_per_kcycle_long %0d", count);

    // Drain and account
    background_reads = 1'b0;
    wait_drained(4000);
    check_counters();
    for (int i = 0; i < 8; i++) begin
      check_queue(queues[i * 4]);
    end

    // One, two and three busy queues, picked again while in flight
    // The two-queue case puts one queue's write-back and the other's read at one edge.
    latency_min = window_depth;
    latency_max = window_depth;
    for (int busy = 1; busy <= 3; busy++) begin
      for (int b = 0; b < busy; b++) begin
        set_queue(12'h040 + b * 9, 1'b1, 0);
      end
      for (int b = 0; b < busy; b++) begin
        post_more(12'h040 + b * 9, 300 / busy + 40);
      end
      wait_doorbells();
      wait_cycles(80);
      measure_window(200, count);
      $display("FIGURE selections_per_kcycle_%0dq %0d", busy, count * 5);
      if (count != 200) begin
        fail($sformatf("%0d busy queues: %0d selections in 200 cycles", busy, count));
      end
      wait_drained(2000);
    end
    check_counters();
  endtask

  // Random traffic with every completion status, back-pressure and shaping
  task automatic test_random();
    int queues[$];
    int qid;
    int step;
    int class_of[1024];
    bit [31:0] data;
    int classes[4] = '{0, 1, 2, 4};

    // Classes and queues
    reg_write(ADDR_DEBT_LIMIT, 32'(random_range(10, 30)));
    model.debt_limit_max = model.debt_limit;
    set_class(1, 1'b1, 2, 200, 2000);
    set_class(2, 1'b1, 1, 256, 0);
    set_class(3, 1'b1, 1, 0, 0);
    set_class(4, 1'b0, 3, 0, 0);
    while (queues.size() < 20) begin
      qid = random_range(0, 1023);
      if (!(qid inside {queues})) begin
        queues.push_back(qid);
      end
    end
    foreach (queues[i]) begin
      class_of[queues[i]] = i == 0 ? 3 : classes[random_below(4)];
      set_queue(queues[i], 1'b1, class_of[queues[i]]);
      if (class_of[queues[i]] == 0 || class_of[queues[i]] == 4) begin
        mismatch_queues.push_back(queues[i]);
      end
    end

    // Traffic
    latency_min = 1;
    latency_max = window_depth + 16;
    length_min = 1;
    length_max = 1024;
    completion_order_random = 1'b1;
    miss_percent = 5;
    empty_percent = 3;
    odd_status_percent = 1;
    mismatch_percent = 2;
    request_ready_percent = 85;
    grant_ready_percent = 75;
    random_db_queues = queues;
    random_db_percent = 40;
    random_db_step = 6;
    random_db_backlog = 48;
    for (int round = 0; round < 12; round++) begin
      wait_cycles(400);
      step = random_range(0, 5);
      if (step == 0) begin
        request_ready_low = random_range(10, 60);
      end
      else if (step == 1) begin
        grant_ready_low = random_range(10, 120);
      end
      else if (step == 2) begin
        // Class change while selections are in flight
        qid = queues[random_range(1, queues.size() - 1)];
        class_of[qid] = classes[random_below(4)];
        foreach (mismatch_queues[i]) begin
          if (mismatch_queues[i] == qid) begin
            mismatch_queues.delete(i);
            break;
          end
        end
        set_queue(qid, 1'b1, class_of[qid]);
      end
      else if (step == 3) begin
        qid = queues[random_range(1, queues.size() - 1)];
        set_queue(qid, 1'b0, class_of[qid]);
        wait_cycles(random_range(20, 200));
        set_queue(qid, 1'b1, class_of[qid]);
      end
      else begin
        qid = queues[random_below(queues.size())];
        reg_read(ADDR_QUEUE_STATE + 12'(qid), data);
        reg_read(ADDR_QUEUE_CFG + 12'(qid), data);
        if (!model.pidx_known(qid, data[15:0]) || data[31] != 1'b1) begin
          fail($sformatf("QUEUE_CFG of queue %0d reads %h", qid, data));
        end
      end
    end

    // Drain with ok completions, the never-refilling class opened
    random_db_queues.delete();
    random_db_percent = 0;
    miss_percent = 0;
    empty_percent = 0;
    odd_status_percent = 0;
    mismatch_percent = 0;
    request_ready_percent = 100;
    grant_ready_percent = 100;
    set_class(1, 1'b1, 2, 65535, 2000);
    set_class(2, 1'b1, 1, 65535, 0);
    set_class(3, 1'b1, 1, 65535, 0);
    wait_drained(20000);
    check_counters();
    foreach (queues[i]) begin
      check_queue(queues[i]);
    end
  endtask

  // Doorbell to first request of an idle queue
  task automatic measure_doorbell_latency(input int qid, output int latency);
    probe_queue = qid;
    probe_request_edge = -1;
    post_more(qid, 1);
    wait_doorbells();
    wait_cycles(40);
    if (probe_request_edge < 0) begin
      fail($sformatf("no request within 50 cycles of a doorbell of idle queue %0d", qid));
    end
    latency = int'(probe_request_edge - doorbell_edge[qid]);
    probe_queue = -1;
  endtask

  // Misses and overdraws against picks of the same queue and the same bank
  task automatic test_squash();
    int queue_a;
    int queue_b;
    int queue_c;
    int queue_e;
    int queue_f;
    int queue_g;
    int queue_r;
    int queue_s;
    int doorbell_latency;
    int tag;
    int older;
    int younger;
    int bound;
    longint deadline;

    queue_a = 12'h005;
    queue_b = 12'h00d;
    queue_c = 12'h015;
    queue_e = 12'h02e;
    queue_f = 12'h011;
    queue_g = 12'h009;
    queue_r = 12'h021;
    queue_s = 12'h02a;
    set_quiet_traffic();
    latency_min = 12;
    latency_max = 12;
    length_min = 64;
    length_max = 512;
    set_queue(queue_a, 1'b1, 0);
    set_queue(queue_b, 1'b1, 0);
    set_queue(queue_c, 1'b1, 0);
    set_queue(queue_f, 1'b1, 0);
    set_queue(queue_g, 1'b1, 0);
    set_queue(queue_r, 1'b1, 0);
    measure_doorbell_latency(queue_b, doorbell_latency);
    $display("FIGURE doorbell_fetch_cycles %0d", doorbell_latency);
    wait_drained(200);

    // R1: one busy queue picked every cycle, misses at random ages
    post_doorbell(queue_a, 16'd600);
    for (int i = 0; i < 30; i++) begin
      wait_cycles(random_range(20, 40));
      for (int j = completion_list.size() - 1; j >= 0; j--) begin
        if (int'(completion_list[j].qid) == queue_a && !model.tag_table[completion_list[j].tag].dead) begin
          completion_list[j].status = random_below(2) == 0 ? STATUS_MISS : STATUS_EMPTY;
          completion_list[j].due = cycle;
          break;
        end
      end
    end
    wait_drained(3000);

    // R1: a miss on an older selection 0 to doorbell latency + 3 cycles after a doorbell that causes a pick
    hold_queue[queue_b] = 1'b1;
    for (int k = 0; k <= doorbell_latency + 3; k++) begin
      post_more(queue_b, 1);
      wait_requests(queue_b, 1, 200);
      older = held_tag(queue_b, 0);
      take_held(older);
      wait_cycles(4);
      post_more(queue_b, 1);
      send_completion(older, STATUS_MISS, cycle + k);
      wait_cycles(doorbell_latency + 12);
      hold_queue[queue_b] = 1'b0;
      release_held(queue_b);
      wait_drained(500);
      hold_queue[queue_b] = 1'b1;
    end
    hold_queue[queue_b] = 1'b0;

    // R2: misses on adjacent selections on adjacent cycles, both orders
    hold_queue[queue_c] = 1'b1;
    for (int order = 0; order < 4; order++) begin
      post_more(queue_c, 4);
      wait_requests(queue_c, 4, 200);
      older = held_tag(queue_c, 1);
      younger = held_tag(queue_c, 2);
      take_held(older);
      take_held(younger);
      if (order % 2 == 0) begin
        send_completion(older, STATUS_MISS, cycle + 2);
        send_completion(younger, order < 2 ? STATUS_EMPTY : 2'd3, cycle + 3);
      end
      else begin
        send_completion(younger, STATUS_EMPTY, cycle + 2);
        send_completion(older, order < 2 ? STATUS_MISS : 2'd3, cycle + 3);
      end
      wait_cycles(30);
      hold_queue[queue_c] = 1'b0;
      release_held(queue_c);
      wait_drained(500);
      hold_queue[queue_c] = 1'b1;
    end

    // Doorbell between a miss and its restore, accepted 3 cycles before to 6 after the completion
    for (int k = 0; k < 10; k++) begin
      post_more(queue_c, 3);
      wait_requests(queue_c, 3, 200);
      tag = held_tag(queue_c, 0);
      take_held(tag);
      send_completion(tag, k % 2 == 0 ? STATUS_MISS : STATUS_EMPTY, cycle + 4);
      wait_cycles(k);
      post_more(queue_c, 2);
      wait_cycles(30);
      hold_queue[queue_c] = 1'b0;
      release_held(queue_c);
      wait_drained(500);
      hold_queue[queue_c] = 1'b1;
    end
    hold_queue[queue_c] = 1'b0;

    // R1: descriptor 1 of 4 misses 0 to 4 cycles after the request of descriptor 2
    // The four requests leave on consecutive cycles, so the miss meets the last selections in the pipeline.
    hold_queue[queue_a] = 1'b1;
    for (int k = 0; k < 5; k++) begin
      trigger_queue = queue_a;
      trigger_didx = posted_pidx[queue_a] + 16'd1;
      trigger_delay = k;
      trigger_status = k % 2 == 0 ? STATUS_MISS : STATUS_EMPTY;
      post_more(queue_a, 4);
      wait_requests(queue_a, 3, 200);
      wait_cycles(30);
      if (trigger_queue >= 0) begin
        fail($sformatf("queue %0d never requested descriptor %0d", queue_a, trigger_didx));
      end
      hold_queue[queue_a] = 1'b0;
      release_held(queue_a);
      wait_drained(500);
      hold_queue[queue_a] = 1'b1;
    end
    hold_queue[queue_a] = 1'b0;

    // R3: a miss while a queue of the same bank is picked every cycle
    hold_queue[queue_f] = 1'b1;
    latency_min = 6;
    latency_max = 6;
    for (int k = 0; k < 8; k++) begin
      post_more(queue_f, 3);
      wait_requests(queue_f, 3, 200);
      post_more(queue_g, 80);
      wait_doorbells();
      wait_cycles(k);
      tag = held_tag(queue_f, 0);
      take_held(tag);
      send_completion(tag, k % 2 == 0 ? STATUS_MISS : STATUS_EMPTY, cycle + 1);
      wait_cycles(30);
      hold_queue[queue_f] = 1'b0;
      release_held(queue_f);
      wait_drained(800);
      hold_queue[queue_f] = 1'b1;
    end
    hold_queue[queue_f] = 1'b0;

    // Every squash above was on a live selection of an unshaped queue
    wait_drained(500);
    check_counters();

    // R2: an overdrawing commit followed by a younger miss
    set_class(1, 1'b1, 1, 4096, 0);
    set_queue(queue_e, 1'b1, 1);
    queue_length[queue_e] = 16'd300;
    hold_queue[queue_e] = 1'b1;
    for (int k = 0; k < 5; k++) begin
      wait_cycles(40);
      post_more(queue_e, 3);
      wait_requests(queue_e, 3, 300);
      tag = held_tag(queue_e, 0);
      younger = held_tag(queue_e, 2);
      take_held(tag);
      take_held(younger);
      send_completion(tag, STATUS_OK, cycle + 1);
      send_completion(younger, STATUS_MISS, cycle + 2 + k);
      wait_cycles(20);
      hold_queue[queue_e] = 1'b0;
      release_held(queue_e);
      wait_drained(1500);
      hold_queue[queue_e] = 1'b1;
    end
    hold_queue[queue_e] = 1'b0;

    // R7: misses of one queue interleaved with overdrawing commits of another
    set_queue(queue_s, 1'b1, 1);
    queue_length[queue_s] = 16'd600;
    latency_min = 6;
    latency_max = 6;
    topup_queues.push_back(queue_s);
    topup_low = 8;
    topup_high = 16;
    hold_queue[queue_r] = 1'b1;
    for (int k = 0; k < 24; k++) begin
      post_more(queue_r, 3);
      wait_requests(queue_r, 3, 300);

      // Line the miss up behind an ok completion of the overdrawing queue
      deadline = cycle + 200;
      while (cycle < deadline && !ok_due_next(queue_s)) begin
        @(posedge clk);
      end
      tag = held_tag(queue_r, 0);
      take_held(tag);
      measure_queue = queue_r;
      send_completion(tag, STATUS_MISS, cycle + (k % 6));
      wait_cycles(40);
      if (measure_miss_edge >= 0) begin
        fail($sformatf("queue %0d not fetched again within 40 cycles of a miss", queue_r));
      end
      measure_queue = -1;
      hold_queue[queue_r] = 1'b0;
      release_held(queue_r);
      wait_queue_drained(queue_r, 500);
      hold_queue[queue_r] = 1'b1;
    end
    hold_queue[queue_r] = 1'b0;
    topup_queues.delete();
    // Eligible within 7 cycles, then the pipeline to the port, which is at most the doorbell latency less
    // the cycle the doorbell takes to be performed, plus one pick for the overdrawing queue if it is ready.
    bound = 7 + doorbell_latency;
    $display("FIGURE squash_restart_cycles %0d", restart_latency_max);
    if (restart_latency_count != 24) begin
      fail($sformatf("%0d of 24 restarts after a miss were measured", restart_latency_count));
    end
    if (restart_latency_max > bound) begin
      fail($sformatf("a missed queue was fetched again %0d cycles after the completion, bound %0d", restart_latency_max, bound));
    end
    wait_drained(3000);
    check_counters();
  endtask

  function automatic longint shaped_grants(ref int stalled[$], ref int refilling[$]);
    longint total;
    total = 0;
    foreach (stalled[i]) begin
      total += longint'(model.granted_next[stalled[i]]);
    end
    foreach (refilling[i]) begin
      total += longint'(model.granted_next[refilling[i]]);
    end
    return total;
  endfunction

  task automatic wait_performed(input string what);
    int waited;
    waited = 0;
    while (doorbell_fifo.size() != 0 || doorbell_open >= 0) begin
      @(posedge clk);
      waited++;
      if (waited > 100) begin
        fail($sformatf("doorbell %s not performed within 100 cycles", what));
      end
    end
  endtask

  // Round-robin order selects a queue made eligible within one round of at most 14 ready queues,
  // so none may be left eligible after 40 quiet cycles.
  task automatic ledger_settled(input string what);
    for (int q = 0; q < 1024; q++) begin
      if (model.eligible[q] && !ledger_busy[q]) begin
        fail($sformatf("queue %0d made eligible and not selected within 40 cycles %s", q, what));
      end
    end
  endtask

  // Selections of parked queues, counted cycle by cycle against the model
  // Group wake: queues 0x300 to 0x307 are busy, one in each bank. Queues 0x268, 0x26d and 0x272 of
  // group 19 and 0x28c of group 20 park on class 12, which never refills, and queue 0x27c of
  // group 19 parks on class 13, whose recovery must wake group 19 alone.
  // Doorbell history: queue 0x301 alone is busy and picked again every cycle, so queue 0x263 of
  // group 19, parked on class 12, is picked in the cycle after each set. It takes two doorbells,
  // the second 2 to 9 cycles after the first is performed, which sweeps the second across the
  // park of the first. A busy queue in every bank would delay that pick by its round-robin turn.
  // Queue 630 of group 19 stays disabled.
  task automatic shaping_parked_selections();
    int doorbelled;
    int refill;
    int closed[$];
    longint first;
    longint predicted;
    longint turned_first;
    int waited;

    doorbelled = 12'h263;
    refill = 12'h27c;
    closed = '{12'h268, 12'h26d, 12'h272, 12'h28c};
    set_quiet_traffic();
    latency_min = 16;
    latency_max = 16;
    set_class(12, 1'b1, 1, 0, 0);
    set_class(13, 1'b1, 1, 32, 32);
    set_queue(doorbelled, 1'b1, 12);
    queue_length[doorbelled] = 16'd200;
    foreach (closed[i]) begin
      set_queue(closed[i], 1'b1, 12);
      queue_length[closed[i]] = 16'd200;
    end
    set_queue(refill, 1'b1, 13);

    // Overdraw both classes
    // Class 13 starts from its burst of 32 bytes, so a 600-byte charge recovers after 18 refills, at 8 bytes.
    queue_length[refill] = 16'd600;
    post_more(doorbelled, 1);
    post_more(refill, 1);
    wait_granted(doorbelled, 300, "charging class 12");
    wait_granted(refill, 300, "charging class 13");
    wait_cycles(40);
    for (int b = 0; b < 8; b++) begin
      ledger_busy[12'h300 + b] = 1'b1;
      post_more(12'h300 + b, b == 1 ? 1600 : 150);
    end
    wait_doorbells();
    wait_cycles(40);

    ledger_slot.delete();
    ledger_park.delete();
    ledger_performed.delete();
    ledger_selections = 0;
    ledger_idle = 0;
    ledger_requests = 0;
    turned_first = model.turned_sets;
    ledger_start = cycle;
    ledger_on = 1'b1;

    // Parks on class 12
    foreach (closed[i]) begin
      post_more(closed[i], 1);
      wait_performed("of a queue on class 12");
      wait_cycles(12);
    end
    wait_cycles(40);
    ledger_settled("after its park on class 12");

    // Park on class 13 and its recovery
    // The 8-byte descriptor leaves the class at 0 or above, so its commit restores nothing.
    queue_length[refill] = 16'd8;
    ledger_refill_class = 13;
    first = queue_request_count[refill];
    post_more(refill, 1);
    waited = 0;
    while (queue_request_count[refill] == first) begin
      @(posedge clk);
      waited++;
      if (waited > 1500) begin
        fail($sformatf("queue %0d not selected within 1500 cycles of its park on class 13", refill));
      end
    end
    wait_granted(refill, 100, "after the recovery of class 13");
    wait_cycles(40);
    ledger_settled("after the recovery of class 13");
    if (ledger_refill_class >= 0) begin
      fail("class 13 recovered with no selection to show it");
    end

    // Busy queue 0x301 alone
    // The ledger pauses while the other seven drain, because their last selections can be picked
    // again and find the ring empty.
    ledger_on = 1'b0;
    for (int b = 0; b < 8; b++) begin
      if (b != 1) begin
        ledger_busy[12'h300 + b] = 1'b0;
        wait_granted(12'h300 + b, 1500, "draining beside queue 0x301");
      end
    end
    wait_cycles(40);
    ledger_start = cycle;
    ledger_on = 1'b1;

    // Two doorbells about the park of the first
    for (int k = 0; k < 8; k++) begin
      post_more(doorbelled, 1);
      if (k != 0) begin
        wait_performed("of the parked queue");
        wait_cycles(k - 1);
      end
      post_more(doorbelled, 1);
      wait_performed("of the parked queue");
      wait_cycles(40);
      ledger_settled($sformatf("after two doorbells %0d cycles apart", k + 2));
    end
    ledger_on = 1'b0;
    ledger_busy[12'h301] = 1'b0;

    // Every queue made eligible was selected once for it, and nothing else took a cycle
    predicted = 0;
    for (int q = 0; q < 1024; q++) begin
      predicted += model.eligible_count[q];
      if (model.eligible[q]) begin
        fail($sformatf("queue %0d made eligible but not selected (%0d selections of parked queues seen)", q, ledger_selections));
      end
    end
    $display("FIGURE parked_selections %0d", ledger_selections);
    $display("FIGURE parked_idle_selections %0d", ledger_idle);
    $display("FIGURE parks_turned_into_sets %0d", model.turned_sets - turned_first);
    if (ledger_selections != predicted || ledger_idle != predicted - ledger_requests) begin
      fail($sformatf("%0d selections of parked queues, %0d of them idle, where the model gives %0d and %0d", ledger_selections, ledger_idle, predicted, predicted - ledger_requests));
    end
    if (model.turned_sets == turned_first) begin
      fail("no park of queue 0x263 met a doorbell in the two cycles before it");
    end

    // Open both classes and drain
    set_class(12, 1'b1, 1, 65535, 65535);
    set_class(13, 1'b1, 1, 65535, 65535);
    wait_drained(4000);
    check_counters();
  endtask

  // Shaping: an overdrawn class of many queues, a refilling class and unshaped queues
  task automatic test_shaping();
    int stalled[$];
    int refilling[$];
    int unshaped[$];
    int queue_h;
    int queue_d;
    int queue_e;
    int queue_x;
    int tag;
    int park_bound;
    int waited;
    int sharing;
    longint unshaped_first;
    longint shaped_first;
    longint grants_first;
    longint refill_first[$];
    longint refill_grants;
    longint unshaped_count;
    longint shaped_count;
    longint allowance;
    longint count;
    bit [31:0] data;

    set_quiet_traffic();
    latency_min = 16;
    latency_max = 16;
    length_min = 64;
    length_max = 1500;
    set_class(7, 1'b1, 1, 0, 0);
    set_class(5, 1'b1, 1, 400, 0);
    for (int i = 0; i < 48; i++) begin
      stalled.push_back(12'h100 + i * 3);
    end
    // One refilling queue shares group 8 with eleven stalled queues, the other has group 16 alone
    refilling.push_back(12'h10b);
    refilling.push_back(12'h205);
    for (int b = 0; b < 4; b++) begin
      unshaped.push_back(12'h300 + b);
    end
    foreach (stalled[i]) begin
      post_doorbell(stalled[i], 16'd4);
    end
    foreach (refilling[i]) begin
      queue_length[refilling[i]] = 16'd1000;
    end
    wait_doorbells();
    foreach (stalled[i]) begin
      set_queue(stalled[i], 1'b1, 7);
    end
    foreach (refilling[i]) begin
      set_queue(refilling[i], 1'b1, 5);
    end
    foreach (unshaped[i]) begin
      set_queue(unshaped[i], 1'b1, 0);
    end
    foreach (refilling[i]) begin
      post_doorbell(refilling[i], 16'd60);
    end
    topup_queues = unshaped;
    topup_low = 64;
    topup_high = 200;
    wait_cycles(800);

    // R6: the unshaped queues keep their rate while class 5 recovers
    // Each shaped selection and each wake-up by an own commit or squash may cost one pick. A recovery of
    // class 5 wakes the groups that hold a queue parked on it, which costs one pick for every parked queue
    // there, whatever its class. Recoveries are at most the class 5 commits plus one.
    topup_queues.delete();
    foreach (unshaped[i]) begin
      post_doorbell(unshaped[i], model.granted_next[unshaped[i]] + 16'd400);
    end
    wait_doorbells();
    sharing = 0;
    foreach (stalled[i]) begin
      foreach (refilling[j]) begin
        if (stalled[i] / 32 == refilling[j] / 32) begin
          sharing++;
          break;
        end
      end
    end
    sharing += refilling.size();
    unshaped_first = class_request_count[0];
    shaped_first = class_request_count[5] + class_request_count[7];
    grants_first = shaped_grants(stalled, refilling);
    foreach (refilling[i]) begin
      refill_first.push_back(longint'(model.granted_next[refilling[i]]));
    end
    wait_cycles(1000);
    unshaped_count = class_request_count[0] - unshaped_first;
    shaped_count = class_request_count[5] + class_request_count[7] - shaped_first;
    refill_grants = 0;
    foreach (refilling[i]) begin
      count = longint'(model.granted_next[refilling[i]]) - refill_first[i];
      refill_grants += count;
      if (count == 0) begin
        fail($sformatf("queue %0d of the refilling class 5 got no grant in 1000 cycles", refilling[i]));
      end
    end
    allowance = shaped_count + 2 * (shaped_grants(stalled, refilling) - grants_first) + (refill_grants + 1) * longint'(sharing) + 16;
    $display("FIGURE unshaped_selections_per_kcycle %0d", unshaped_count);
    $display("FIGURE refilling_grants_per_kcycle %0d", refill_grants);
    if (unshaped_count < 1000 - allowance) begin
      fail($sformatf("unshaped queues got %0d selections in 1000 cycles, at least %0d expected (shaped selections %0d, class 5 grants %0d)", unshaped_count, 1000 - allowance, shaped_count, refill_grants));
    end
    // Class 5 gains 400 bytes every 32 cycles and each of its descriptors is 1,000 bytes
    if (refill_grants < 6) begin
      fail($sformatf("class 5 got %0d grants in 1000 cycles, at least 6 expected at its rate", refill_grants));
    end

    // The class that never refills is charged with every commit
    wait_cycles(100);
    reg_read(ADDR_CLASS_LEVEL + 12'd7, data);
    if (32'(-model.class_charge_bytes[7]) != data) begin
      fail($sformatf("CLASS_LEVEL[7] reads %h, expected -%0d", data, model.class_charge_bytes[7]));
    end
    if ({7{data[24]}} != data[31:25]) begin
      fail($sformatf("CLASS_LEVEL[7] reads %h, not sign-extended", data));
    end

    // Open the stalled class and drain
    set_class(7, 1'b1, 1, 65535, 0);
    set_class(5, 1'b1, 1, 65535, 0);
    wait_drained(6000);

    // Overdraws with no younger selection, one selection in flight at a time
    queue_h = 12'h3c6;
    set_class(6, 1'b1, 1, 4096, 0);
    set_queue(queue_h, 1'b1, 6);
    queue_length[queue_h] = 16'd200;
    latency_min = 8;
    latency_max = 8;
    reg_write(ADDR_DEBT_LIMIT, 32'd1);
    model.debt_limit_max = 13'd1;
    post_more(queue_h, 10);
    wait_drained(1500);
    reg_write(ADDR_DEBT_LIMIT, 32'd4095);

    // Busy unshaped queues in every bank from here on
    // With the picker idle, a queue whose selection fails a check can be picked again while that
    // selection is still in flight, which hides a lost wake-up. Ready queues in every bank prevent it.
    for (int b = 4; b < 8; b++) begin
      unshaped.push_back(12'h300 + b);
      set_queue(12'h300 + b, 1'b1, 0);
    end
    latency_min = 16;
    latency_max = 16;
    topup_queues = unshaped;
    topup_low = 24;
    topup_high = 64;

    // A refill racing the failing check, at every phase of the refill period
    // A lost wake-up shows as a descriptor not granted within a refill period, the 7-cycle
    // eligibility, the doorbell and pipeline (40) and the round trip with its grant (48).
    park_bound = 32 + 7 + 40 + 48;
    for (int k = 0; k < 40; k++) begin
      wait_cycles(k);
      post_more(queue_h, 1);
      while (doorbell_pending(queue_h)) begin
        @(posedge clk);
      end
      waited = 0;
      while (model.granted_next[queue_h] != model.pidx[queue_h]) begin
        @(posedge clk);
        waited++;
        if (waited > park_bound) begin
          fail($sformatf("queue %0d parked on class 6 was not granted within %0d cycles of its doorbell", queue_h, waited));
        end
      end
    end

    // S1: an overdrawing commit while the next selection of the queue is in P1 to P3
    // The doorbell for the next descriptor sweeps across the commit of the held one.
    for (int k = 0; k < 20; k++) begin
      hold_queue[queue_h] = 1'b1;
      post_more(queue_h, 1);
      wait_requests(queue_h, 1, 300);
      hold_queue[queue_h] = 1'b0;
      tag = held_tag(queue_h, 0);
      take_held(tag);
      send_completion(tag, STATUS_OK, cycle + 8);
      wait_cycles(k);
      post_more(queue_h, 1);
      wait_granted(queue_h, 2 * park_bound, "after an overdraw with the next selection in the pipeline");
    end

    // Doorbell performed in the cycle of a failing bucket check
    // Class 9 recovers from one 256-byte charge in at most three refill periods. The second
    // doorbell comes 0 to 29 cycles after the first, as the pick waits behind the busy queues.
    queue_d = 12'h3d5;
    set_class(9, 1'b1, 1, 128, 0);
    set_queue(queue_d, 1'b1, 9);
    queue_length[queue_d] = 16'd256;
    for (int k = 0; k < 30; k++) begin
      post_more(queue_d, 1);
      wait_granted(queue_d, 400, "with its class recovering");
      wait_cycles(12);
      post_more(queue_d, 1);
      while (doorbell_pending(queue_d)) begin
        @(posedge clk);
      end
      wait_cycles(k);
      post_more(queue_d, 1);
      wait_granted(queue_d, 2 * (3 * 32 + 7 + 40 + 48), "after a doorbell met its failing bucket check");
    end

    // C5: enable write with a new class while the selection fails its bucket check and parks
    // Class 10 is overdrawn for good, class 0 is unshaped, so only the write can start the queue.
    queue_e = 12'h3e7;
    set_class(10, 1'b1, 1, 0, 0);
    set_queue(queue_e, 1'b1, 10);
    queue_length[queue_e] = 16'd100;
    post_more(queue_e, 1);
    wait_granted(queue_e, 300, "on a class with tokens");
    reg_expect(ADDR_CLASS_LEVEL + 12'd10, -32'sd100);
    // The write request rises about 34 cycles after the doorbell branch starts, and the doorbell comes
    // 7 to 34 cycles ahead of it, three times over, because its pick waits a varying time behind the
    // busy queues.
    for (int k = 0; k < 84; k++) begin
      set_queue(queue_e, 1'b1, 10);
      wait_cycles(8);
      fork
        begin
          repeat (3) @(negedge reg_clk);
          set_queue(queue_e, 1'b1, 0);
        end
        begin
          @(negedge reg_clk);
          wait_cycles(k % 28);
          post_more(queue_e, 1);
        end
      join
      wait_granted(queue_e, park_bound, "after its enable write moved it to an unshaped class");
    end

    // C6: a queue parked on its debt with nothing in flight, woken by DEBT_LIMIT and by its CLASS_CFG
    queue_x = 12'h3a2;
    reg_write(ADDR_CLASS_CFG + 12'd11, {1'b0, 2'b0, 13'd8, 16'd0});
    set_queue(queue_x, 1'b1, 11);
    for (int k = 0; k < 2; k++) begin
      reg_write(ADDR_DEBT_LIMIT, 32'd6);
      count = queue_request_count[queue_x];
      post_more(queue_x, 3);
      wait_cycles(200);
      if (queue_request_count[queue_x] != count) begin
        fail($sformatf("queue %0d issued with an estimate of 8 above DEBT_LIMIT 6", queue_x));
      end
      if (k == 0) begin
        reg_write(ADDR_DEBT_LIMIT, 32'd4095);
        wait_granted(queue_x, park_bound, "after DEBT_LIMIT was raised above its estimate");
      end
      else begin
        reg_write(ADDR_CLASS_CFG + 12'd11, {1'b0, 2'b0, 13'd3, 16'd0});
        wait_granted(queue_x, 2 * park_bound, "after the estimate of its class was lowered below DEBT_LIMIT");
      end
    end
    reg_write(ADDR_DEBT_LIMIT, 32'd4095);
    topup_queues.delete();
    wait_drained(1000);
    check_counters();

    shaping_parked_selections();
  endtask

  // Registers, enables, few busy queues, bad completions and back-pressure
  task automatic test_directed();
    int qid;
    int tag;
    int waited;
    int busy[$];
    int doorbell_latency;
    int race_latency_max;
    int other;
    longint count;
    int batch[$];
    bit [31:0] data;
    bit [31:0] squashes;
    bit [11:0] unlisted[6] = '{12'h003, 12'h0ff, 12'h1a0, 12'h3ff, 12'hc00, 12'hfff};
    int estimate;
    int limit;
    int order_last[2] = '{12'h0b4, 12'h1dc};
    int order_before[2] = '{12'h0b0, 12'h1cd};
    int order_after[2] = '{12'h0c3, 12'h1e9};

    set_quiet_traffic();
    latency_min = 10;
    latency_max = 10;

    // Reset values
    reg_expect(ADDR_DEBT_LIMIT, 32'd4095);
    reg_expect(ADDR_CLASS_CFG + 12'd0, 32'h0001_0000);
    reg_expect(ADDR_CLASS_CFG + 12'd31, 32'h0001_0000);
    reg_expect(ADDR_CLASS_BURST + 12'd17, 32'h0);
    reg_expect(ADDR_CLASS_LEVEL + 12'd17, 32'h0);
    reg_expect(ADDR_QUEUE_CFG + 12'h3ff, 32'h0);
    reg_expect(ADDR_QUEUE_STATE + 12'h000, 32'h0);
    for (int i = 0; i < 4; i++) begin
      reg_expect(ADDR_SELECT_COUNT + 12'(i), 32'h0);
    end
    foreach (unlisted[i]) begin
      reg_expect(unlisted[i], 32'h0);
    end

    // Field masks, ignored writes
    reg_write(ADDR_DEBT_LIMIT, 32'hffff_ffff);
    reg_check(ADDR_DEBT_LIMIT);
    reg_write(ADDR_CLASS_CFG + 12'd9, 32'hffff_ffff);
    reg_check(ADDR_CLASS_CFG + 12'd9);
    reg_write(ADDR_CLASS_BURST + 12'd9, 32'hffff_ffff);
    reg_check(ADDR_CLASS_BURST + 12'd9);
    reg_write(ADDR_QUEUE_CFG + 12'h3fe, 32'h7fe0_ffff);
    reg_check(ADDR_QUEUE_CFG + 12'h3fe);
    reg_write(ADDR_SELECT_COUNT, 32'h1234_5678);
    reg_write(ADDR_DROP_COUNT, 32'h1234_5678);
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_STATUS, 32'h0);
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], 32'hffff_ffff);
      reg_expect(unlisted[i], 32'h0);
    end
    reg_expect(ADDR_SELECT_COUNT, 32'h0);
    reg_expect(ADDR_DROP_COUNT, 32'h0);
    reg_check(ADDR_STATUS);
    reg_read(ADDR_ID, data);
    if (data[7:0] != 8'(window_depth) || data[15:8] != 8'(slots)) begin
      fail($sformatf("ID changed to %h after a write", data));
    end
    reg_write(ADDR_DEBT_LIMIT, 32'd4095);
    reg_write(ADDR_CLASS_CFG + 12'd9, 32'h0001_0000);
    reg_write(ADDR_CLASS_BURST + 12'd9, 32'h0);
    model.debt_limit_max = 13'd4095;

    // QUEUE_STATE ignores writes
    // The value would enable queue 300 in class 7 if it reached the queue's configuration.
    qid = 300;
    reg_write(ADDR_QUEUE_STATE + 12'(qid), 32'h8007_1234);
    reg_read(ADDR_QUEUE_CFG + 12'(qid), data);
    if (data != 32'h0) begin
      fail($sformatf("QUEUE_CFG[%0d] reads %h after a write of 80071234 to QUEUE_STATE[%0d], expected 00000000", qid, data, qid));
    end
    reg_read(ADDR_QUEUE_STATE + 12'(qid), data);
    if (data != 32'h0) begin
      fail($sformatf("QUEUE_STATE[%0d] reads %h after a write of 80071234 to it, expected 00000000", qid, data));
    end
    post_doorbell(qid, 16'd3);
    wait_doorbells();
    wait_cycles(60);
    if (queue_request_count[qid] != 0) begin
      fail($sformatf("queue %0d issued %0d requests after a write to its QUEUE_STATE, but was never enabled", qid, queue_request_count[qid]));
    end
    reg_read(ADDR_QUEUE_CFG + 12'(qid), data);
    if (data != 32'h0000_0003) begin
      fail($sformatf("QUEUE_CFG[%0d] reads %h after its doorbell, expected 00000003 (disabled, class 0, pidx 3)", qid, data));
    end

    // Doorbell before enable
    qid = 12'h0ab;
    post_doorbell(qid, 16'd5);
    wait_doorbells();
    wait_cycles(60);
    if (model.requests != 0) begin
      fail("request for a disabled queue");
    end
    set_queue(qid, 1'b1, 0);
    wait_drained(300);

    // A doorbell that repeats pidx fetches nothing
    post_doorbell(qid, 16'd5);
    wait_doorbells();
    wait_cycles(40);
    if (model.requests != 5) begin
      fail($sformatf("%0d requests after a doorbell that repeats pidx, expected 5", model.requests));
    end
    post_doorbell(qid, 16'd6);
    wait_drained(300);

    // Disable with selections in flight, then enable again
    post_more(qid, 300);
    wait_cycles(50);
    set_queue(qid, 1'b0, 0);
    wait_cycles(100);
    count = model.requests;
    wait_cycles(100);
    if (model.requests != count) begin
      fail("requests continue after the queue was disabled");
    end
    check_idle(300, "with the only busy queue disabled");
    set_queue(qid, 1'b1, 0);
    wait_drained(1000);
    check_idle(300, "after the only busy queue drained");

    // Eight descriptors of one queue, one request per cycle, then idle
    count = queue_request_count[qid];
    post_more(qid, 8);
    waited = 0;
    while (queue_request_count[qid] == count) begin
      @(posedge clk);
      waited++;
      if (waited > 100) begin
        fail($sformatf("no request within 100 cycles of a doorbell of queue %0d", qid));
      end
    end
    for (int i = 2; i <= 8; i++) begin
      @(posedge clk);
      if (queue_request_count[qid] != count + i) begin
        fail($sformatf("one busy queue: %0d requests in the %0d cycles from its first, expected one per cycle", queue_request_count[qid] - count, i));
      end
    end
    wait_drained(300);
    check_idle(300, "after eight descriptors of one queue");

    // Doorbell in the cycles around a pick that finds the ring empty
    // A doorbell that repeats pidx makes the queue pick an empty ring. The real doorbell follows 1 to 8
    // cycles later, and its descriptor must leave within one more pass through the pipeline.
    measure_doorbell_latency(qid, doorbell_latency);
    wait_drained(300);
    race_latency_max = 0;
    for (int k = 0; k < 8; k++) begin
      post_doorbell(qid, posted_pidx[qid]);
      wait_accepted();
      wait_cycles(k);
      probe_queue = qid;
      probe_request_edge = -1;
      post_more(qid, 1);
      wait_accepted();
      wait_cycles(2 * doorbell_latency + 2);
      if (probe_request_edge < 0 || probe_request_edge - doorbell_edge[qid] > 2 * doorbell_latency) begin
        fail($sformatf("doorbell of queue %0d beside its empty-ring pick: no request within %0d cycles", qid, 2 * doorbell_latency));
      end
      if (int'(probe_request_edge - doorbell_edge[qid]) > race_latency_max) begin
        race_latency_max = int'(probe_request_edge - doorbell_edge[qid]);
      end
      probe_queue = -1;
      wait_drained(300);
    end
    $display("FIGURE doorbell_beside_pick_cycles %0d", race_latency_max);
    check_idle(200, "after the doorbells that repeat pidx");

    // Doorbells to the bank of a queue picked every cycle, while another queue commits a burst
    // The busy queue leaves its bank no free write cycle, so each of its doorbells books one. Its own
    // completions are held, so the held selections of the other queue, released as it starts,
    // commit in a burst with a K1 booking in every cycle. The other queue takes each bank in turn.
    latency_min = 8;
    latency_max = 8;
    set_queue(12'h0c5, 1'b1, 0);
    for (int b = 0; b < 8; b++) begin
      if (b == 5) begin
        continue;
      end
      other = 12'h0d0 + b;
      set_queue(other, 1'b1, 0);
      hold_queue[other] = 1'b1;
      post_more(other, 12);
      wait_requests(other, 12, 300);
      hold_queue[12'h0c5] = 1'b1;
      count = queue_request_count[12'h0c5];
      post_more(12'h0c5, 40);
      while (queue_request_count[12'h0c5] == count) begin
        @(posedge clk);
      end
      hold_queue[other] = 1'b0;
      release_held(other);
      for (int i = 0; i < 12; i++) begin
        post_more(12'h0c5, 1);
      end
      wait_doorbells();
      hold_queue[12'h0c5] = 1'b0;
      release_held(12'h0c5);
      wait_drained(1000);
    end

    // Completions for a free tag and with a wrong qid echo
    latency_min = 10;
    latency_max = 10;
    reg_read(ADDR_SQUASH_COUNT, squashes);
    send_raw_completion(5, 10'h003, STATUS_OK);
    send_raw_completion(7, 10'h1c0, STATUS_MISS);
    wait_cycles(60);
    qid = 12'h0c1;
    set_queue(qid, 1'b1, 0);
    hold_queue[qid] = 1'b1;
    post_more(qid, 3);
    wait_requests(qid, 3, 200);
    tag = held_tag(qid, 0);
    send_raw_completion(tag, 10'(qid) ^ 10'h001, STATUS_OK);
    wait_cycles(2);
    tag = held_tag(qid, 1);
    send_raw_completion(tag, 10'(qid) ^ 10'h200, STATUS_MISS);
    wait_cycles(30);
    if (model.grants != model.requests - 3) begin
      fail("a grant followed a dropped completion");
    end
    hold_queue[qid] = 1'b0;
    release_held(qid);
    wait_drained(300);
    reg_read(ADDR_SQUASH_COUNT, data);
    if (data != squashes) begin
      fail($sformatf("SQUASH_COUNT moved from %0d to %0d on dropped completions", squashes, data));
    end
    check_counters();

    // Grants held off until every tag is in use, then released
    for (int b = 0; b < 4; b++) begin
      set_queue(12'h060 + b, 1'b1, 0);
      post_more(12'h060 + b, 100);
    end
    grant_ready_low = 400;
    wait_cycles(300);
    count = model.requests;
    wait_cycles(60);
    if (model.requests != count) begin
      fail($sformatf("requests continued with every tag waiting for its grant (%0d in use)", model.tags_in_use()));
    end
    if (model.tags_in_use() != slots) begin
      fail($sformatf("%0d tags in use while grants are held off, SLOTS %0d", model.tags_in_use(), slots));
    end
    wait_drained(3000);

    // Fetch requests held off, then released
    for (int b = 0; b < 4; b++) begin
      post_more(12'h060 + b, 40);
    end
    request_ready_low = 200;
    wait_drained(2000);

    // Class changed while selections are in flight
    set_class(6, 1'b1, 2, 4096, 0);
    qid = 12'h071;
    set_queue(qid, 1'b1, 0);
    hold_queue[qid] = 1'b1;
    post_more(qid, 4);
    wait_requests(qid, 4, 200);
    set_queue(qid, 1'b1, 6);
    hold_queue[qid] = 1'b0;
    release_held(qid);
    post_more(qid, 4);
    wait_drained(1500);
    check_counters();

    // QUEUE_STATE written with zeros while selections are in flight
    hold_queue[qid] = 1'b1;
    post_more(qid, 4);
    wait_requests(qid, 4, 200);
    reg_write(ADDR_QUEUE_STATE + 12'(qid), 32'h0);
    reg_read(ADDR_QUEUE_CFG + 12'(qid), data);
    if (data[31:16] != 16'h8006 || !model.pidx_known(qid, data[15:0])) begin
      fail($sformatf("QUEUE_CFG of queue %0d reads %h after a write of 0 to its QUEUE_STATE, expected enable 1 and class 6", qid, data));
    end
    hold_queue[qid] = 1'b0;
    release_held(qid);
    post_more(qid, 4);
    wait_granted(qid, 1500, "after a write of 0 to its QUEUE_STATE");
    wait_drained(1500);
    check_counters();

    // Debt check at estimates of every power of two
    // An idle queue has no debt, so its selection issues exactly when the estimate is within DEBT_LIMIT.
    // Each estimate is tried against half and twice its value.
    qid = 12'h1b7;
    set_queue(qid, 1'b1, 12);
    for (int k = 0; k < 13; k++) begin
      for (int twice = 0; twice < 2; twice++) begin
        estimate = 1 << k;
        limit = twice == 1 ? estimate * 2 : estimate / 2;
        if (limit > 8191) begin
          limit = 8191;
        end
        reg_write(ADDR_CLASS_CFG + 12'd12, {1'b0, 2'b0, 13'(estimate), 16'd0});
        reg_write(ADDR_DEBT_LIMIT, 32'(limit));
        count = queue_request_count[qid];
        post_more(qid, 1);
        if (estimate <= limit) begin
          wait_granted(qid, 300, $sformatf("with estimate %0d within DEBT_LIMIT %0d", estimate, limit));
        end
        else begin
          wait_doorbells();
          wait_cycles(60);
          if (queue_request_count[qid] != count) begin
            fail($sformatf("idle queue %0d issued with estimate %0d above DEBT_LIMIT %0d", qid, estimate, limit));
          end
          reg_write(ADDR_DEBT_LIMIT, 32'd8191);
          wait_granted(qid, 300, "after DEBT_LIMIT was raised to its largest value");
        end
      end
    end
    reg_write(ADDR_DEBT_LIMIT, 32'd4095);
    model.debt_limit_max = 13'd4095;
    reg_write(ADDR_CLASS_CFG + 12'd12, 32'h0001_0000);
    wait_drained(300);

    // Round-robin order after a wake of every parked queue
    // Two queues parked on their debt are woken in one cycle by a DEBT_LIMIT write, one numbered just
    // below the last selected queue and one in the next group. Round-robin order takes the higher one
    // first. The last selected queue is the first ready queue of its group, reached from another group.
    reg_write(ADDR_CLASS_CFG + 12'd13, {1'b0, 2'b0, 13'd8, 16'd0});
    foreach (order_last[i]) begin
      reg_write(ADDR_DEBT_LIMIT, 32'd6);
      set_queue(order_before[i], 1'b1, 13);
      set_queue(order_after[i], 1'b1, 13);
      set_queue(order_last[i], 1'b1, 0);
      count = model.requests;
      post_more(order_before[i], 1);
      wait_doorbells();
      post_more(order_after[i], 1);
      wait_doorbells();
      wait_cycles(20);
      if (model.requests != count) begin
        fail($sformatf("queues %0d and %0d issued with estimate 8 above DEBT_LIMIT 6", order_before[i], order_after[i]));
      end
      post_more(order_last[i], 1);
      wait_granted(order_last[i], 300, "while two queues were parked on their debt");
      wait_cycles(20);
      request_order.delete();
      order_log = 1'b1;
      reg_write(ADDR_DEBT_LIMIT, 32'd4095);
      wait_granted(order_before[i], 300, "after DEBT_LIMIT was raised");
      wait_granted(order_after[i], 300, "after DEBT_LIMIT was raised");
      order_log = 1'b0;
      if (request_order.size() != 2 || request_order[0] != order_after[i] || request_order[1] != order_before[i]) begin
        fail($sformatf("after queue %0d, woken queues %0d and %0d were not selected in round-robin order (requests %p)", order_last[i], order_before[i], order_after[i], request_order));
      end
    end
    reg_write(ADDR_CLASS_CFG + 12'd13, 32'h0001_0000);
    wait_drained(300);
    check_counters();

    // Every class register written and read back
    for (int c = 0; c < 32; c++) begin
      reg_write(ADDR_CLASS_CFG + 12'(c), {c[0], 2'b0, 13'(c * 97 + 1), 16'(c * 1031 + 7)});
      reg_write(ADDR_CLASS_BURST + 12'(c), 32'(c * 40503 + 11));
    end
    // Read twice, so a read that disturbs a register shows on the second pass
    for (int pass = 0; pass < 2; pass++) begin
      for (int c = 0; c < 32; c++) begin
        reg_check(ADDR_CLASS_CFG + 12'(c));
        reg_check(ADDR_CLASS_BURST + 12'(c));
      end
    end

    // Every queue parks on its class and is woken by the recovery
    // Classes 1 to 31 refill 128 bytes every 32 cycles. Each is first charged 16,384 bytes by one
    // of its queues, which keeps it overdrawn for 4,096 cycles, longer than the doorbells of all
    // queues take, so the first pick of every queue parks it. After that each 256-byte commit leaves
    // the class overdrawn for two refill periods. Twenty-four unshaped queues in group 31 keep the
    // picker busy, because an idle picker picks a failing selection again while it is in flight and
    // would hide a lost wake-up.
    // A reset first brings every bucket to zero, because the register writes above let some classes
    // refill far above any burst set here.
    clk_reset(4);
    wait_clear();
    length_min = 256;
    length_max = 256;
    for (int c = 1; c < 32; c++) begin
      set_class(c, 1'b1, 1, 128, 0);
    end
    reg_write(ADDR_CLASS_CFG + 12'd0, 32'h0001_0000);
    reg_write(ADDR_CLASS_BURST + 12'd0, 32'h0);
    for (int q = 12'h3e8; q < 1024; q++) begin
      busy.push_back(q);
      set_queue(q, 1'b1, 0);
    end
    topup_queues = busy;
    topup_low = 16;
    topup_high = 48;
    for (int q = 0; q < 12'h3e8; q++) begin
      set_queue(q, 1'b1, 1 + q % 31);
    end
    for (int q = 0; q < 31; q++) begin
      queue_length[q] = 16'd16384;
      post_more(q, 1);
    end
    for (int q = 0; q < 31; q++) begin
      wait_granted(q, 500, "charging its class");
      queue_length[q] = '0;
    end
    for (int q = 0; q < 12'h3e8; q++) begin
      post_more(q, 2);
    end
    waited = 0;
    while (doorbell_fifo.size() != 0 || !all_granted(0, 12'h3e8)) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("queues parked on their classes not all granted within 20000 cycles:%s", model.drain_report()));
      end
    end

    // Every queue parks on its debt and is woken by its own commit
    // An estimate of 2,048 against DEBT_LIMIT 4,095 allows one selection in flight, which is held
    // until the second selection has parked. A batch holds one queue of every group and the busy
    // queues are drained first, so no other commit in the group is near, and 32 batches take every
    // queue position once.
    topup_queues.delete();
    wait_drained(20000);
    latency_min = 16;
    latency_max = 16;
    for (int c = 0; c < 32; c++) begin
      reg_write(ADDR_CLASS_CFG + 12'(c), {1'b0, 2'b0, 13'd2048, 16'd0});
    end
    for (int k = 0; k < 32; k++) begin
      batch.delete();
      for (int g = 0; g < 32; g++) begin
        batch.push_back(g * 32 + (g + k) % 32);
      end
      foreach (batch[i]) begin
        hold_queue[batch[i]] = 1'b1;
        post_more(batch[i], 2);
      end
      wait_doorbells();
      foreach (batch[i]) begin
        wait_requests(batch[i], 1, 300);
      end
      wait_cycles(40);
      foreach (batch[i]) begin
        hold_queue[batch[i]] = 1'b0;
        release_held(batch[i]);
      end
      foreach (batch[i]) begin
        wait_granted(batch[i], 400, "after its own commit, parked on its debt");
      end
    end
    for (int c = 0; c < 32; c++) begin
      reg_write(ADDR_CLASS_CFG + 12'(c), 32'h0001_0000);
    end
    topup_queues = busy;

    // A ready queue of another group beside eight busy queues of group 31, at a fixed round trip
    // The commits of the busy queues mask their banks in a fixed pattern, and the ready queue
    // must still be picked.
    latency_min = 10;
    latency_max = 10;
    for (int k = 0; k < 24; k++) begin
      wait_cycles(100 + k);
      post_more(30 * 33, 2);
      wait_granted(30 * 33, 2000, "beside eight busy queues of group 31");
    end
    topup_queues.delete();
    wait_drained(2000);
    check_counters();
  endtask

  function automatic bit all_granted(int first, int last);
    for (int q = first; q < last; q++) begin
      if (model.granted_next[q] != model.pidx[q]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Wake-ups of parked queues, lost and spurious
  // A parked queue is released only by its own commit, its class's recovery or a wake of every
  // queue. Spurious releases are seen as picks lost by one queue that runs at one selection per cycle.
  task automatic test_wake();
    int chargers[$];
    int recovery_order[9] = '{29, 25, 21, 17, 13, 9, 5, 31, 28};
    int busy_queue;
    int parked_queue;
    longint first;
    longint count;

    set_quiet_traffic();
    latency_min = 16;
    latency_max = 16;
    length_min = 64;
    length_max = 512;

    // A class 0 queue parked on its debt while nine classes recover, and one queue picked every cycle
    // The classes are charged so that they recover about two refill periods apart in the order
    // given, which steps the wake-up order through every part of the class range. No queue is
    // parked on them, so their recoveries must cost no pick.
    busy_queue = 12'h041;
    parked_queue = 12'h1c2;
    reg_write(ADDR_CLASS_CFG + 12'd0, {1'b0, 2'b0, 13'd3000, 16'd0});
    set_queue(parked_queue, 1'b1, 0);
    hold_queue[parked_queue] = 1'b1;
    post_more(parked_queue, 2);
    wait_requests(parked_queue, 1, 300);
    foreach (recovery_order[k]) begin
      chargers.push_back(recovery_order[k] * 32 + 3);
      set_class(recovery_order[k], 1'b1, 1, 100, 0);
      set_queue(recovery_order[k] * 32 + 3, 1'b1, recovery_order[k]);
      queue_length[recovery_order[k] * 32 + 3] = 16'(100 * (2 * k + 1));
    end
    set_queue(busy_queue, 1'b1, 20);
    post_more(busy_queue, 2500);
    wait_doorbells();
    wait_cycles(100);
    foreach (chargers[i]) begin
      post_more(chargers[i], 1);
    end
    wait_doorbells();
    foreach (chargers[i]) begin
      wait_granted(chargers[i], 300, "charging its class");
    end
    // The overdraw of each charge sets its queue's ready bit at K5, and that pick finds the ring empty
    wait_cycles(20);
    first = queue_request_count[busy_queue];
    wait_cycles(640);
    count = queue_request_count[busy_queue] - first;
    $display("FIGURE recovery_window_selections %0d", count);
    if (count != 640) begin
      fail($sformatf("queue %0d got %0d selections in 640 cycles while classes recovered with no queue parked on them", busy_queue, count));
    end

    // The parked queue's commit releases it
    hold_queue[parked_queue] = 1'b0;
    release_held(parked_queue);
    wait_granted(parked_queue, 300, "after its own commit, parked on its debt");
    reg_write(ADDR_CLASS_CFG + 12'd0, 32'h0001_0000);
    wait_drained(3000);
    check_counters();
  endtask

  // Completions for tag 2 between its grant and the handshake of its next request
  // Queue 77 alone is picked every cycle, so a freed tag is soon used again. The k-th completion
  // goes k cycles after a grant of tag 2, or in the cycle of the tag's next handshake if that comes
  // first, which sweeps it across the pick of the next selection and its request. The real
  // completions behind each one come a cycle later than the 8-cycle round trip.
  task automatic handshakes_unused_tag(input bit [1:0] status);
    int qid;
    int waited;
    int met_first;
    longint granted;

    qid = 77;
    set_quiet_traffic();
    latency_min = 8;
    latency_max = 8;
    completion_order_random = 1'b0;
    set_queue(qid, 1'b1, 0);
    met_first = unused_with_handshake;
    post_more(qid, 400);

    for (int k = 1; k <= 12; k++) begin
      granted = tag_grant_edge[2];
      waited = 0;
      while (tag_grant_edge[2] == granted) begin
        @(posedge clk);
        waited++;
        if (waited > 500) begin
          fail($sformatf("no grant with tag 2 within 500 cycles, %0d of 12 completions for it sent", k - 1));
        end
      end
      send_unused(2, qid, status, 16'd9999, tag_grant_edge[2] + 1, tag_grant_edge[2] + k);
      waited = 0;
      while (unused_armed) begin
        @(posedge clk);
        waited++;
        if (waited > 100) begin
          fail("completion for unused tag 2 not sent within 100 cycles");
        end
      end
    end

    if (unused_with_handshake == met_first) begin
      fail("no completion for unused tag 2 came in the cycle of the handshake of its next request");
    end

    wait_drained(3000);
    if (model.granted_next[qid] != posted_pidx[qid]) begin
      fail($sformatf("queue %0d granted up to descriptor %0d of %0d", qid, model.granted_next[qid], posted_pidx[qid]));
    end
    check_counters();
    check_queue(qid);
  endtask

  // Completions for a tag whose request is offered and not yet taken
  // fetch_req_ready is held low, so the one request of the queue waits on the port. A completion
  // for its tag goes while it waits and another in the cycle of its handshake. Both must be
  // dropped, and the real completion must be granted with its own length.
  task automatic handshakes_offered_tag();
    int qid;
    int tag;
    int waited;
    int met_first;
    longint requests_first;
    longint grants_first;
    bit [31:0] data;

    qid = 12'h2b6;
    set_quiet_traffic();
    latency_min = 8;
    latency_max = 8;
    length_min = 64;
    length_max = 1024;
    set_queue(qid, 1'b1, 0);
    met_first = unused_with_handshake;
    requests_first = model.requests;
    grants_first = model.grants;
    request_ready_low = 1000000;
    post_more(qid, 1);
    waited = 0;
    do begin
      @(posedge clk);
      #(clk_period / 4.0);
      waited++;
      if (waited > 200) begin
        fail($sformatf("queue %0d offered no request within 200 cycles of its doorbell", qid));
      end
    end while (fetch_req_valid !== 1'b1);
    if (int'(fetch_req_data[15:6]) != qid) begin
      fail($sformatf("request offered for queue %0d, expected %0d", fetch_req_data[15:6], qid));
    end
    tag = int'(fetch_req_data[5:0]);

    // While offered
    wait_cycles(4);
    send_unused(tag, qid, STATUS_OK, 16'd1234, cycle, cycle);
    wait_cycles(40);
    if (model.grants != grants_first || model.requests != requests_first) begin
      fail($sformatf("%0d grants and %0d requests while the request of queue %0d was held on the port", model.grants - grants_first, model.requests - requests_first, qid));
    end
    reg_read(ADDR_DROP_COUNT, data);
    if (data != 32'(model.drops_expected)) begin
      fail($sformatf("DROP_COUNT %0d after a completion for the offered request of queue %0d (tag %0d), expected %0d", data, qid, tag, model.drops_expected));
    end
    reg_read(ADDR_QUEUE_STATE + 12'(qid), data);
    if (data != 32'h0001_0001) begin
      fail($sformatf("QUEUE_STATE of queue %0d reads %h with its one selection offered, expected fidx 1 debt 1", qid, data));
    end

    // In the cycle of the handshake
    @(posedge clk);
    if (fetch_req_valid !== 1'b1 || int'(fetch_req_data[5:0]) != tag) begin
      fail($sformatf("request of queue %0d with tag %0d no longer offered", qid, tag));
    end
    request_ready_low = 0;
    send_unused(tag, qid, STATUS_OK, 16'd4321, cycle, cycle);
    wait_cycles(2);
    if (unused_with_handshake != met_first + 1 || model.requests != requests_first + 1) begin
      fail($sformatf("completion for tag %0d of queue %0d missed the cycle of its request's handshake", tag, qid));
    end
    wait_drained(300);
    if (model.grants != grants_first + 1) begin
      fail($sformatf("%0d grants for the one descriptor of queue %0d", model.grants - grants_first, qid));
    end
    check_counters();
    check_queue(qid);
  endtask

  // Resets alone and together, at their minimum length, in traffic and across a register transfer
  task automatic start_traffic(ref int queues[$]);
    set_quiet_traffic();
    latency_min = 4;
    latency_max = 30;
    miss_percent = 4;
    empty_percent = 2;
    completion_order_random = 1'b1;
    request_ready_percent = 90;
    grant_ready_percent = 90;
    foreach (queues[i]) begin
      set_queue(queues[i], 1'b1, 0);
    end
    random_db_queues = queues;
    random_db_percent = 30;
    random_db_step = 4;
    random_db_backlog = 40;
  endtask

  task automatic stop_traffic();
    random_db_queues.delete();
    random_db_percent = 0;
    topup_queues.delete();
    miss_percent = 0;
    empty_percent = 0;
    request_ready_percent = 100;
    grant_ready_percent = 100;
  endtask

  task automatic check_reset_values(ref int queues[$]);
    reg_expect(ADDR_STATUS, 32'h1);
    reg_expect(ADDR_DEBT_LIMIT, 32'd4095);
    reg_expect(ADDR_CLASS_CFG + 12'd3, 32'h0001_0000);
    reg_expect(ADDR_CLASS_BURST + 12'd31, 32'h0);
    for (int i = 0; i < 4; i++) begin
      reg_expect(ADDR_SELECT_COUNT + 12'(i), 32'h0);
    end
    foreach (queues[i]) begin
      reg_expect(ADDR_QUEUE_STATE + 12'(queues[i]), 32'h0);
      reg_expect(ADDR_QUEUE_CFG + 12'(queues[i]), 32'h0);
    end
  endtask

  task automatic test_resets();
    int queues[$];
    int saturating[$];
    int idle_queue;
    int spare_queue;
    int offset;
    bit [31:0] data;
    bit [31:0] value;
    realtime write_ack_time;

    for (int i = 0; i < 8; i++) begin
      queues.push_back(12'h080 + i * 5 + seed);
    end
    for (int i = 0; i < 4; i++) begin
      saturating.push_back(12'h003 + i * 8);
    end
    idle_queue = 12'h3f3;
    spare_queue = 12'h2a1;

    // rst_n alone in traffic, with junk completions, a register request and a doorbell waiting
    start_traffic(queues);
    reg_write(ADDR_DEBT_LIMIT, 32'd3000);
    reg_write(ADDR_CLASS_CFG + 12'd3, 32'h8002_0040);
    wait_cycles(random_range(500, 900));
    junk_completions = 1;
    doorbell_after_reset.qid = 10'(spare_queue);
    doorbell_after_reset.pidx = 16'd9;
    doorbell_after_reset_valid = 1'b1;
    reset_hold = 4;
    wait_cycles(3);
    stop_traffic();
    reg_read(ADDR_STATUS, data);
    if (access_ack_time < clear_end_time) begin
      fail("register read acknowledged before the context clear ended");
    end
    if (data != 32'h1) begin
      fail($sformatf("STATUS read during reset returns %h", data));
    end
    junk_completions = 0;
    wait_doorbells();
    if (doorbell_edge[spare_queue] > clear_end_edge + 9) begin
      fail($sformatf("doorbell waiting from the end of reset accepted at edge %0d, clear ends at edge %0d", doorbell_edge[spare_queue], clear_end_edge));
    end
    check_reset_values(queues);
    reg_expect(ADDR_QUEUE_CFG + 12'(spare_queue), 32'h0000_0009);
    wait_cycles(60);
    if (model.requests != 0 || model.grants != 0) begin
      fail("traffic after reset without an enable");
    end
    set_queue(spare_queue, 1'b1, 0);
    wait_drained(300);

    // reg_rst_n alone in traffic, at each cycle of a write, bank 3 saturated
    start_traffic(queues);
    foreach (saturating[i]) begin
      set_queue(saturating[i], 1'b1, 0);
      random_db_queues.push_back(saturating[i]);
    end
    random_db_percent = 90;
    random_db_step = 2;
    for (int k = 0; k < 10; k++) begin
      value = {1'b0, 10'b0, 5'(k + seed), 16'b0};
      fork
        begin
          reg_master_drop = 1'b0;
          reg_write(ADDR_QUEUE_CFG + 12'(idle_queue), value);
        end
        begin
          repeat (k + 1) @(negedge reg_clk);
          reg_master_drop = (k + seed) % 2 == 0;
          reg_reset(4);
        end
      join
      reg_master_drop = 1'b0;
      value = {1'b0, 10'b0, 5'(k + seed + 16), 16'b0};
      if (k % 3 == 0) begin
        // Request raised in the first cycle after the reset
        reg_write(ADDR_QUEUE_CFG + 12'(idle_queue), value);
      end
      else begin
        repeat (k % 3) @(negedge reg_clk);
        reg_write(ADDR_QUEUE_CFG + 12'(idle_queue), value);
      end
      reg_expect(ADDR_QUEUE_CFG + 12'(idle_queue), value);
    end

    // rst_n at each point of a register write
    stop_traffic();
    wait_drained(3000);
    for (int k = 0; k < 12; k++) begin
      offset = k * 5 + seed;
      value = 32'(k + 1) << 4;
      fork
        reg_write(ADDR_CLASS_BURST + 12'd31, value);
        begin
          wait_cycles(offset);
          reset_hold = 4;
        end
      join
      wait_clear();
      write_ack_time = access_ack_time;
      reg_read(ADDR_CLASS_BURST + 12'd31, data);
      // Acknowledged after the clear means performed after it; earlier means wiped by the reset
      if (write_ack_time > clear_end_time && data != value) begin
        fail($sformatf("write acknowledged after the reset was lost: CLASS_BURST[31] reads %h, expected %h", data, value));
      end
      if (write_ack_time < clear_end_time && data != 0) begin
        fail($sformatf("write acknowledged before the reset survived it: CLASS_BURST[31] reads %h", data));
      end
    end

    // Both resets at their minimum length, from traffic, rst_n at the start, middle and end of reg_rst_n
    for (int k = 0; k < 3; k++) begin
      start_traffic(queues);
      wait_cycles(random_range(300, 600));
      fork
        reg_reset(4);
        begin
          @(negedge reg_clk);
          wait_cycles(k * 14 + 1);
          reset_hold = 4;
          wait_cycles(6);
        end
      join
      stop_traffic();
      wait_clear();
      check_reset_values(queues);
    end

    // Traffic again after the last reset
    start_traffic(queues);
    wait_cycles(800);
    stop_traffic();
    wait_drained(3000);
    check_counters();
  endtask

  // rst_n driven in a cycle in which every handshake port is open
  // Queue 500 keeps the request and grant ports busy and no doorbell is waiting. The sampler judges
  // every cycle from the one after the edge that samples the reset to the end of the context clear.
  task automatic handshakes_port_reset();
    int queues[$];
    int waited;
    longint asserted;

    queues = '{500, 12'h081, 12'h0a6, 12'h1f3};
    set_quiet_traffic();
    latency_min = 20;
    latency_max = 20;
    grant_ready_percent = 80;
    set_queue(500, 1'b1, 0);
    post_doorbell(500, 16'd5000);
    wait_doorbells();
    wait_cycles(100);

    waited = 0;
    do begin
      @(posedge clk);
      #(clk_period / 4.0);
      waited++;
      if (waited > 1000) begin
        fail("no cycle with db_ready, fetch_req_valid and grant_valid all high within 1000 cycles");
      end
    end while (!(db_ready === 1'b1 && fetch_req_valid === 1'b1 && grant_valid === 1'b1));
    asserted = cycle;
    reset_hold = 6;
    wait_cycles(8);
    if (clk_reset_start != asserted) begin
      fail($sformatf("rst_n driven in cycle %0d was first sampled low at edge %0d", asserted, clk_reset_start));
    end
    wait_clear();
    check_reset_values(queues);

    // Traffic again
    start_traffic(queues);
    wait_cycles(1500);
    stop_traffic();
    wait_drained(3000);
    check_counters();
    foreach (queues[i]) begin
      check_queue(queues[i]);
    end
  endtask

  // reg_rst_n driven as an access finishes
  // Each read is reset at the d-th reg_clk edge after its request rises, for d from two below to one
  // above the latency of a read without a reset, and each round starts at another phase of clk.
  // Where d equals the latency, the reset is first sampled at the edge that would raise reg_ack.
  task automatic handshakes_register_reset();
    int queues[$];
    int latency;
    realtime raised;
    bit [31:0] data;
    bit [31:0] value;

    queues = '{12'h044, 12'h0c9, 12'h2d2, 12'h3b7};
    @(negedge reg_clk);
    raised = $realtime + reg_period;
    reg_read(ADDR_ID, data);
    latency = int'((access_ack_time - raised) / reg_period);
    if (latency < 3 || latency > 40) begin
      fail($sformatf("an ID read took %0d reg_clk cycles, outside 3 to 40", latency));
    end

    for (int round = 0; round < 6; round++) begin
      for (int d = latency - 2; d <= latency + 1; d++) begin
        fork
          reg_read(ADDR_ID, data);
          begin
            repeat (d) @(negedge reg_clk);
            reg_master_drop = (d + round) % 2 == 0;
            reg_rst_n = 1'b0;
            repeat (4) @(negedge reg_clk);
            reg_rst_n = 1'b1;
          end
        join
        reg_master_drop = 1'b0;
        repeat (round) @(negedge reg_clk);
        reg_check(ADDR_ID);
      end
    end

    // Traffic and register writes again
    start_traffic(queues);
    for (int k = 0; k < 8; k++) begin
      value = 32'(k * 4099 + 17);
      reg_write(ADDR_CLASS_BURST + 12'd30, value);
      reg_expect(ADDR_CLASS_BURST + 12'd30, value);
      wait_cycles(100);
    end
    stop_traffic();
    wait_drained(3000);
    check_counters();
    foreach (queues[i]) begin
      check_queue(queues[i]);
    end
  endtask

  // Completions for unused tags, and resets as transfers finish
  // +only=NAME runs one part alone.
  task automatic test_handshakes();
    string only;
    string parts[5] = '{"unused_miss", "unused_ok", "offered_tag", "port_reset", "register_reset"};

    only = "";
    void'($value$plusargs("only=%s", only));
    if (only != "" && !(only inside {parts})) begin
      fail($sformatf("unknown part %s", only));
    end
    if (only == "" || only == "unused_miss") begin
      handshakes_unused_tag(STATUS_MISS);
    end
    if (only == "" || only == "unused_ok") begin
      handshakes_unused_tag(STATUS_OK);
    end
    if (only == "" || only == "offered_tag") begin
      handshakes_offered_tag();
    end
    if (only == "" || only == "port_reset") begin
      handshakes_port_reset();
    end
    if (only == "" || only == "register_reset") begin
      handshakes_register_reset();
    end
  endtask

  // Bucket levels: fills read back exactly, charges, and commits at the overdraw boundary
  int level_queue[32];

  // Oldest held selection of a queue that is still live, or -1
  function automatic int live_held_tag(int qid, int skip);
    int chosen;
    int tag;
    chosen = -1;
    foreach (held_tags[i]) begin
      tag = held_tags[i];
      if (int'(model.tag_table[tag].qid) == qid && !model.tag_table[tag].dead && tag != skip) begin
        if (chosen < 0 || 16'(model.tag_table[tag].didx - model.granted_next[qid]) < 16'(model.tag_table[chosen].didx - model.granted_next[qid])) begin
          chosen = tag;
        end
      end
    end
    return chosen;
  endfunction

  function automatic int live_held_count(int qid);
    int count;
    count = 0;
    foreach (held_tags[i]) begin
      if (int'(model.tag_table[held_tags[i]].qid) == qid && !model.tag_table[held_tags[i]].dead) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic wait_live_held(input int first, input int count, input int limit);
    int waited;
    bit short;
    waited = 0;
    do begin
      short = 1'b0;
      for (int c = first; c < first + 16; c++) begin
        if (live_held_count(level_queue[c]) < count) begin
          short = 1'b1;
        end
      end
      if (short) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("level queues did not reach %0d live selections each within %0d cycles", count, limit));
        end
      end
    end while (short);
  endtask

  task automatic levels_reset();
    reset_hold = 8;
    wait_cycles(10);
    wait_clear();
  endtask

  task automatic expect_level(input int class_index, input longint expected, input string what);
    bit [31:0] data;
    reg_read(ADDR_CLASS_LEVEL + 12'(class_index), data);
    if (data !== 32'(expected)) begin
      fail($sformatf("CLASS_LEVEL[%0d] reads %h, expected %h %s", class_index, data, 32'(expected), what));
    end
  endtask

  // Every class filled to its burst, then charged at rate 0, with the level read back each time
  task automatic levels_fill(ref bit [23:0] burst[32]);
    int largest;
    int count;
    set_quiet_traffic();
    latency_min = 8;
    latency_max = 8;
    length_min = 1;
    length_max = 65535;
    largest = 0;
    for (int c = 0; c < 32; c++) begin
      set_class(c, 1'b1, 1, 65535, int'(burst[c]));
      if (int'(burst[c]) > largest) begin
        largest = int'(burst[c]);
      end
    end
    wait_cycles((largest / 65535 + 4) * 32);
    for (int c = 0; c < 32; c++) begin
      reg_write(ADDR_CLASS_CFG + 12'(c), {1'b1, 2'b0, 13'd1, 16'd0});
    end
    for (int c = 0; c < 32; c++) begin
      expect_level(c, longint'(burst[c]), "after a fill to its burst");
    end

    // No charge may overdraw, so the level stays an exact sum
    for (int c = 0; c < 32; c++) begin
      hold_queue[level_queue[c]] = 1'b0;
      queue_length[level_queue[c]] = '0;
      set_queue(level_queue[c], 1'b1, c);
      count = int'(burst[c]) / 65535;
      if (count > 32) begin
        count = 32;
      end
      if (count > 0) begin
        post_more(level_queue[c], count);
      end
    end
    wait_drained(4000);
    for (int c = 0; c < 32; c++) begin
      expect_level(c, longint'(burst[c]) - model.class_charge_bytes[c], "after charges at rate 0");
    end
  endtask

  // Each step commits one selection of each of 16 classes with a younger one in flight, so
  // that 32 slots are held. The charge differs from the full bucket first at bit 15 - step,
  // or equals it in the last step.
  task automatic levels_boundary(ref bit [15:0] burst[32], input int first);
    int oldest[32];
    int younger[32];
    bit over[32];
    longint requests_before[32];
    bit [15:0] charge;
    bit [15:0] level;
    bit [31:0] squash_before;
    bit [31:0] squash_after;
    bit [15:0] granted_before[32];
    int overdraws;
    int bit_index;
    int waited;
    bit missing;

    set_quiet_traffic();
    latency_min = 8;
    latency_max = 8;
    for (int c = first; c < first + 16; c++) begin
      set_class(c, 1'b1, 1, 65535, int'(burst[c]));
      hold_queue[level_queue[c]] = 1'b1;
      set_queue(level_queue[c], 1'b1, c);
      post_more(level_queue[c], 2);
    end
    wait_live_held(first, 2, 2000);

    for (int step = 0; step <= 16; step++) begin
      wait_cycles(64);
      reg_read(ADDR_SQUASH_COUNT, squash_before);
      overdraws = 0;
      for (int c = first; c < first + 16; c++) begin
        level = burst[c];
        bit_index = 15 - step;
        if (step == 16) begin
          charge = level;
        end
        else begin
          charge = level >> (bit_index + 1) << (bit_index + 1);
          charge[bit_index] = ~level[bit_index];
          if (bit_index > 0) begin
            charge = charge | (16'(random_below(65536)) & ((16'd1 << bit_index) - 16'd1));
          end
          if (charge == 0) begin
            charge = level;
          end
        end
        over[c] = charge > level;
        if (over[c]) begin
          overdraws++;
        end
        oldest[c] = live_held_tag(level_queue[c], -1);
        younger[c] = live_held_tag(level_queue[c], oldest[c]);
        requests_before[c] = queue_request_count[level_queue[c]];
        granted_before[c] = model.granted_next[level_queue[c]];
        queue_length[level_queue[c]] = charge;
        take_held(oldest[c]);
        send_completion(oldest[c], STATUS_OK, cycle + 1);
      end

      // An overdrawn queue parks until the next refill, then fetches its squashed descriptor again
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
        missing = 1'b0;
        for (int c = first; c < first + 16; c++) begin
          if (model.granted_next[level_queue[c]] == granted_before[c] || (over[c] && queue_request_count[level_queue[c]] == requests_before[c])) begin
            missing = 1'b1;
          end
        end
        if (waited > 400) begin
          for (int c = first; c < first + 16; c++) begin
            if (over[c] && queue_request_count[level_queue[c]] == requests_before[c]) begin
              fail($sformatf("class %0d: commit of %0d bytes at level %0d did not squash the younger selection of queue %0d", c, queue_length[level_queue[c]], burst[c], level_queue[c]));
            end
          end
          fail("commits at the overdraw boundary not granted within 400 cycles");
        end
      end while (missing);
      wait_cycles(40);

      for (int c = first; c < first + 16; c++) begin
        if (queue_request_count[level_queue[c]] != requests_before[c] + (over[c] ? 1 : 0)) begin
          fail($sformatf("class %0d: commit of %0d bytes at level %0d gave %0d requests of queue %0d, expected %0d", c, queue_length[level_queue[c]], burst[c], queue_request_count[level_queue[c]] - requests_before[c], level_queue[c], over[c] ? 1 : 0));
        end
      end
      reg_read(ADDR_SQUASH_COUNT, squash_after);
      if (squash_after - squash_before != 32'(overdraws)) begin
        fail($sformatf("SQUASH_COUNT rose by %0d over %0d overdrawing commits with a younger selection", squash_after - squash_before, overdraws));
      end

      // The squashed selection still completes, and must not be granted
      for (int c = first; c < first + 16; c++) begin
        if (over[c]) begin
          model.tag_table[younger[c]].dead = 1'b1;
          take_held(younger[c]);
          send_completion(younger[c], STATUS_OK, cycle + 1);
        end
        post_more(level_queue[c], 1);
      end
      wait_live_held(first, 2, 400);
    end

    wait_cycles(64);
    for (int c = first; c < first + 16; c++) begin
      expect_level(c, longint'(burst[c]), "after the boundary commits");
    end
  endtask

  task automatic test_levels();
    bit [23:0] pattern[32];
    bit [23:0] burst[32];
    bit [15:0] boundary[32];

    for (int c = 0; c < 32; c++) begin
      level_queue[c] = 33 * c;
      pattern[c] = 24'(random_below(32'h0100_0000));
      boundary[c] = 16'(random_range(1, 65534));
    end

    // Each burst bit is set in one fill and clear in the other
    levels_fill(pattern);
    levels_reset();
    for (int c = 0; c < 32; c++) begin
      burst[c] = ~pattern[c];
    end
    levels_fill(burst);

    for (int round = 0; round < 2; round++) begin
      for (int first = 0; first < 32; first += 16) begin
        levels_reset();
        levels_boundary(boundary, first);
      end
      for (int c = 0; c < 32; c++) begin
        boundary[c] = ~boundary[c];
      end
    end

    for (int c = 0; c < 32; c++) begin
      hold_queue[level_queue[c]] = 1'b0;
      release_held(level_queue[c]);
    end
    wait_drained(2000);
    check_counters();
  endtask

  // WATCHDOG
  initial begin
    #(200000.0);
    fail("watchdog: run did not finish within 200 us");
  end

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
    for (int q = 0; q < 1024; q++) begin
      hold_queue[q] = 1'b0;
      queue_length[q] = '0;
      posted_pidx[q] = '0;
      doorbell_edge[q] = -1;
      queue_request_count[q] = 0;
    end
    for (int c = 0; c < 32; c++) begin
      class_request_count[c] = 0;
    end
    for (int t = 0; t < TAGS; t++) begin
      tag_grant_edge[t] = -1;
    end
    start();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "squash": test_squash();
      "shaping": test_shaping();
      "directed": test_directed();
      "resets": test_resets();
      "handshakes": test_handshakes();
      "wake": test_wake();
      "levels": test_levels();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_pass();
  end

endmodule
