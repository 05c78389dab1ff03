// Reference model and scoreboard of txsch at its ports.
`timescale 1ns/1ps
package txsch_model_pkg;

  localparam int QUEUES = 1024;
  localparam int CLASSES = 32;
  localparam int TAGS = 64;

  localparam bit [1:0] STATUS_OK = 2'd0;
  localparam bit [1:0] STATUS_MISS = 2'd1;
  localparam bit [1:0] STATUS_EMPTY = 2'd2;

  // Selections issued while a disable was on its way, P1 to P3 plus the request queue
  localparam int DISABLE_DRAIN = 12;

  // Requests of a class that may still leave after its bucket is overdrawn for good
  localparam int OVERDRAWN_DRAIN = 12;

  // REGISTER ADDRESSES
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_STATUS = 12'h001;
  localparam bit [11:0] ADDR_DEBT_LIMIT = 12'h002;
  localparam bit [11:0] ADDR_SELECT_COUNT = 12'h004;
  localparam bit [11:0] ADDR_GRANT_COUNT = 12'h005;
  localparam bit [11:0] ADDR_SQUASH_COUNT = 12'h006;
  localparam bit [11:0] ADDR_DROP_COUNT = 12'h007;
  localparam bit [11:0] ADDR_CLASS_CFG = 12'h100;
  localparam bit [11:0] ADDR_CLASS_BURST = 12'h140;
  localparam bit [11:0] ADDR_CLASS_LEVEL = 12'h180;
  localparam bit [11:0] ADDR_QUEUE_CFG = 12'h400;
  localparam bit [11:0] ADDR_QUEUE_STATE = 12'h800;

  // One selection as seen on the fetch request port
  typedef struct {
    bit        in_use;
    bit [9:0]  qid;
    bit [15:0] didx;
    bit [15:0] pidx;
    bit        dead;
    bit        completed;
    bit [1:0]  status;
    bit [15:0] length;
    longint    request_cycle;
    longint    issue_order;
  } selection_t;

  class txsch_model;

    string message;
    int slots;

    // REGISTER STATE
    bit [12:0] debt_limit;
    bit [12:0] debt_limit_max;
    bit [31:0] class_cfg[CLASSES];
    bit [23:0] class_burst[CLASSES];
    bit [12:0] estimate_min[CLASSES];
    bit        class_ever_shaped[CLASSES];
    bit        class_rate_zero[CLASSES];
    bit        class_charged[CLASSES];
    longint    class_charge_bytes[CLASSES];
    longint    class_requests_after_charge[CLASSES];
    bit        queue_enable[QUEUES];
    bit [4:0]  queue_class[QUEUES];
    bit        queue_ever_enabled[QUEUES];
    bit [31:0] queue_class_history[QUEUES];
    longint    queue_disable_mark[QUEUES];

    // QUEUE STATE
    bit [15:0] pidx[QUEUES];
    bit [15:0] granted_next[QUEUES];
    bit [15:0] fetch_next[QUEUES];
    bit        fetch_started[QUEUES];
    int        pidx_history[QUEUES][$];
    bit [15:0] pending_restore[QUEUES][$];

    // WINDOW AS SEEN AT THE PORTS
    selection_t tag_table[TAGS];
    longint issue_counter;

    // READY AND PARKED BITS
    // Kept only for the selections that the bench counts, from the cycles it sees at the ports
    bit        eligible[QUEUES];
    bit        parked[QUEUES];
    bit [31:0] group_classes[32];     // classes parked on in each group since its last wake
    longint    set_edges[QUEUES][$];
    longint    commit_edges[QUEUES][$];
    longint    class_wake_edges[CLASSES][$];
    longint    all_wake_edges[$];
    longint    eligible_count[QUEUES];  // times the queue was made eligible
    longint    turned_sets;

    // COUNTERS
    longint requests;
    longint grants;
    longint drops_expected;
    longint squashes_known;
    bit     squash_count_exact;  // no class shaped since reset

    function new();
      reset();
    endfunction

    function void reset();
      debt_limit = 13'd4095;
      debt_limit_max = 13'd4095;
      for (int c = 0; c < CLASSES; c++) begin
        class_cfg[c] = 32'h0001_0000;
        class_burst[c] = '0;
        estimate_min[c] = 13'd1;
        class_ever_shaped[c] = 1'b0;
        class_rate_zero[c] = 1'b1;
        class_charged[c] = 1'b0;
        class_charge_bytes[c] = 0;
        class_requests_after_charge[c] = 0;
      end
      for (int q = 0; q < QUEUES; q++) begin
        queue_enable[q] = 1'b0;
        queue_class[q] = '0;
        queue_ever_enabled[q] = 1'b0;
        queue_class_history[q] = 32'h0;
        queue_disable_mark[q] = -1;
        pidx[q] = '0;
        granted_next[q] = '0;
        fetch_next[q] = '0;
        fetch_started[q] = 1'b0;
        pidx_history[q].delete();
        pidx_history[q].push_back(0);
        pending_restore[q].delete();
      end
      for (int t = 0; t < TAGS; t++) begin
        tag_table[t] = '{default: '0};
      end
      issue_counter = 0;
      requests = 0;
      grants = 0;
      drops_expected = 0;
      squashes_known = 0;
      squash_count_exact = 1'b1;
      for (int q = 0; q < QUEUES; q++) begin
        eligible[q] = 1'b0;
        parked[q] = 1'b0;
        set_edges[q].delete();
        commit_edges[q].delete();
        eligible_count[q] = 0;
      end
      for (int g = 0; g < 32; g++) begin
        group_classes[g] = '0;
      end
      for (int c = 0; c < CLASSES; c++) begin
        class_wake_edges[c].delete();
      end
      all_wake_edges.delete();
      turned_sets = 0;
    endfunction

    // CONFIGURATION

    function bit queue_may_overdraw(int qid);
      for (int c = 0; c < CLASSES; c++) begin
        if (queue_class_history[qid][c] && class_ever_shaped[c]) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit [12:0] queue_estimate_min(int qid);
      bit [12:0] value;
      value = 13'h1fff;
      for (int c = 0; c < CLASSES; c++) begin
        if (queue_class_history[qid][c] && estimate_min[c] < value) begin
          value = estimate_min[c];
        end
      end
      return value;
    endfunction

    // The single class a queue has ever been in, or -1
    function int queue_only_class(int qid);
      if ($countones(queue_class_history[qid]) != 1) begin
        return -1;
      end
      for (int c = 0; c < CLASSES; c++) begin
        if (queue_class_history[qid][c]) begin
          return c;
        end
      end
      return -1;
    endfunction

    // Called when a write is raised on the port; it may take effect from then on
    function void write_started(bit [11:0] addr, bit [31:0] data);
      int index;
      if (addr == ADDR_DEBT_LIMIT) begin
        if (data[12:0] > debt_limit_max) begin
          debt_limit_max = data[12:0];
        end
      end
      else if (addr >= ADDR_CLASS_CFG && addr < ADDR_CLASS_CFG + CLASSES) begin
        index = int'(addr - ADDR_CLASS_CFG);
        if (data[31]) begin
          class_ever_shaped[index] = 1'b1;
          squash_count_exact = 1'b0;
        end
        if (data[15:0] != 0) begin
          class_rate_zero[index] = 1'b0;
        end
        if (data[28:16] < estimate_min[index]) begin
          estimate_min[index] = data[28:16];
        end
      end
      else if (addr >= ADDR_CLASS_BURST && addr < ADDR_CLASS_BURST + CLASSES) begin
        index = int'(addr - ADDR_CLASS_BURST);
        if (data[23:0] != 0) begin
          class_rate_zero[index] = 1'b0;
        end
      end
      else if (addr >= ADDR_QUEUE_CFG && addr < ADDR_QUEUE_CFG + QUEUES) begin
        index = int'(addr - ADDR_QUEUE_CFG);
        if (data[31]) begin
          queue_ever_enabled[index] = 1'b1;
          queue_disable_mark[index] = -1;
        end
        queue_class_history[index][data[20:16]] = 1'b1;
      end
    endfunction

    // Called when the write is acknowledged, so it has been performed
    function void write_done(bit [11:0] addr, bit [31:0] data);
      int index;
      if (addr == ADDR_DEBT_LIMIT) begin
        debt_limit = data[12:0];
      end
      else if (addr >= ADDR_CLASS_CFG && addr < ADDR_CLASS_CFG + CLASSES) begin
        index = int'(addr - ADDR_CLASS_CFG);
        class_cfg[index] = data & 32'h9fff_ffff;
      end
      else if (addr >= ADDR_CLASS_BURST && addr < ADDR_CLASS_BURST + CLASSES) begin
        index = int'(addr - ADDR_CLASS_BURST);
        class_burst[index] = data[23:0];
      end
      else if (addr >= ADDR_QUEUE_CFG && addr < ADDR_QUEUE_CFG + QUEUES) begin
        index = int'(addr - ADDR_QUEUE_CFG);
        if (queue_enable[index] && !data[31]) begin
          queue_disable_mark[index] = requests;
        end
        queue_enable[index] = data[31];
        queue_class[index] = data[20:16];
      end
    endfunction

    // Expected read data of a register whose value the model fixes; returns 0 if it does not
    function bit expected_read(bit [11:0] addr, output bit [31:0] value, output bit [31:0] mask);
      int index;
      mask = 32'hffff_ffff;
      value = '0;
      if (addr == ADDR_ID) begin
        mask = 32'hffff_0000;
        value = 32'h5458_0000;
        return 1'b1;
      end
      if (addr == ADDR_STATUS) begin
        value = 32'h1;
        return 1'b1;
      end
      if (addr == ADDR_DEBT_LIMIT) begin
        value = {19'b0, debt_limit};
        return 1'b1;
      end
      if (addr >= ADDR_SELECT_COUNT && addr <= ADDR_DROP_COUNT) begin
        return 1'b0;
      end
      if (addr >= ADDR_CLASS_CFG && addr < ADDR_CLASS_CFG + CLASSES) begin
        value = class_cfg[int'(addr - ADDR_CLASS_CFG)];
        return 1'b1;
      end
      if (addr >= ADDR_CLASS_BURST && addr < ADDR_CLASS_BURST + CLASSES) begin
        value = {8'b0, class_burst[int'(addr - ADDR_CLASS_BURST)]};
        return 1'b1;
      end
      if (addr >= ADDR_CLASS_LEVEL && addr < ADDR_CLASS_LEVEL + CLASSES) begin
        index = int'(addr - ADDR_CLASS_LEVEL);
        if (!class_ever_shaped[index] && class_burst[index] == 0) begin
          return 1'b1;
        end
        mask = 32'hfe00_0000;
        value = 32'h0;
        return 1'b0;
      end
      if (addr >= ADDR_QUEUE_CFG && addr < ADDR_QUEUE_CFG + QUEUES) begin
        index = int'(addr - ADDR_QUEUE_CFG);
        mask = 32'hffff_0000;
        value = {queue_enable[index], 10'b0, queue_class[index], 16'b0};
        return 1'b1;
      end
      if (addr >= ADDR_QUEUE_STATE && addr < ADDR_QUEUE_STATE + QUEUES) begin
        mask = 32'h0000_e000;
        value = '0;
        return 1'b1;
      end
      return 1'b1;
    endfunction

    // DOORBELLS

    function void doorbell(int qid, bit [15:0] value);
      pidx[qid] = value;
      pidx_history[qid].push_back(int'(value));
      while (pidx_history[qid].size() > 256) begin
        void'(pidx_history[qid].pop_front());
      end
    endfunction

    function bit pidx_known(int qid, bit [15:0] value);
      foreach (pidx_history[qid][i]) begin
        if (pidx_history[qid][i] == int'(value)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Work the bench has posted but not yet seen granted
    function int backlog(int qid);
      return int'(pidx[qid] - granted_next[qid]);
    endfunction

    // REQUESTS

    function void free_tag(int tag);
      tag_table[tag].in_use = 1'b0;
    endfunction

    // Marks the queue's selections at and after an index as squashed
    function void kill_from(int qid, bit [15:0] from_didx);
      for (int t = 0; t < TAGS; t++) begin
        if (tag_table[t].in_use && tag_table[t].qid == qid[9:0] && !tag_table[t].dead) begin
          if (16'(tag_table[t].didx - granted_next[qid]) >= 16'(from_didx - granted_next[qid])) begin
            tag_table[t].dead = 1'b1;
            if (tag_table[t].completed) begin
              free_tag(t);
            end
          end
        end
      end
      for (int i = pending_restore[qid].size() - 1; i >= 0; i--) begin
        if (16'(pending_restore[qid][i] - granted_next[qid]) >= 16'(from_didx - granted_next[qid])) begin
          pending_restore[qid].delete(i);
        end
      end
    endfunction

    function bit is_restore_point(int qid, bit [15:0] didx);
      foreach (pending_restore[qid][i]) begin
        if (pending_restore[qid][i] == didx) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit [15:0] lowest_restore_point(int qid);
      bit [15:0] lowest;
      lowest = pending_restore[qid][0];
      foreach (pending_restore[qid][i]) begin
        if (16'(pending_restore[qid][i] - granted_next[qid]) < 16'(lowest - granted_next[qid])) begin
          lowest = pending_restore[qid][i];
        end
      end
      return lowest;
    endfunction

    // An overdrawing commit of descriptor didx - 1 restores to didx
    function bit is_overdraw_point(int qid, bit [15:0] didx);
      if (!queue_may_overdraw(qid)) begin
        return 1'b0;
      end
      if (didx == granted_next[qid]) begin
        return 1'b1;
      end
      for (int t = 0; t < TAGS; t++) begin
        if (tag_table[t].in_use && tag_table[t].qid == qid[9:0] && !tag_table[t].dead && tag_table[t].completed && tag_table[t].status == STATUS_OK && tag_table[t].didx == 16'(didx - 1)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Returns 0 and sets message when the request breaks a rule
    function bit request(int tag, int qid, bit [15:0] didx, bit [15:0] seen_pidx, longint cycle);
      bit restart;
      bit zombie;
      bit [15:0] live_point;
      int outstanding;
      int only_class;
      bit [12:0] estimate;

      // Tag
      if (tag >= slots) begin
        $sformat(message, "request tag %0d is beyond SLOTS %0d (qid %0d didx %0d)", tag, slots, qid, didx);
        return 1'b0;
      end
      if (tag_table[tag].in_use) begin
        if (!tag_table[tag].completed) begin
          $sformat(message, "request reuses tag %0d before its completion (old qid %0d didx %0d, new qid %0d didx %0d)", tag, tag_table[tag].qid, tag_table[tag].didx, qid, didx);
          return 1'b0;
        end
        if (tag_table[tag].dead || tag_table[tag].status != STATUS_OK || !queue_may_overdraw(int'(tag_table[tag].qid))) begin
          $sformat(message, "request reuses tag %0d before its grant (old qid %0d didx %0d, new qid %0d didx %0d)", tag, tag_table[tag].qid, tag_table[tag].didx, qid, didx);
          return 1'b0;
        end
        // Only an overdraw squash frees an ok slot without a grant
        tag_table[tag].dead = 1'b1;
        free_tag(tag);
      end

      // Enable
      if (!queue_ever_enabled[qid]) begin
        $sformat(message, "request for queue %0d that was never enabled (didx %0d)", qid, didx);
        return 1'b0;
      end
      if (!queue_enable[qid] && queue_disable_mark[qid] >= 0 && requests - queue_disable_mark[qid] >= DISABLE_DRAIN) begin
        $sformat(message, "request for disabled queue %0d, %0d requests after the disable was acknowledged (didx %0d)", qid, requests - queue_disable_mark[qid], didx);
        return 1'b0;
      end

      // Ring
      if (!pidx_known(qid, seen_pidx)) begin
        $sformat(message, "request of queue %0d carries pidx %0d that no doorbell wrote", qid, seen_pidx);
        return 1'b0;
      end
      if (didx == seen_pidx) begin
        $sformat(message, "request of queue %0d for didx %0d on an empty ring (pidx %0d)", qid, didx, seen_pidx);
        return 1'b0;
      end
      if (16'(didx - granted_next[qid]) >= 16'(seen_pidx - granted_next[qid])) begin
        $sformat(message, "request of queue %0d for didx %0d outside the ring (granted up to %0d, pidx %0d)", qid, didx, granted_next[qid], seen_pidx);
        return 1'b0;
      end

      // Order
      // While a squash is pending, only a restart to its point, or to an older overdraw point, is live.
      // Anything else was issued before the squash: a continuation, or a restart to a point it superseded.
      restart = 1'b0;
      zombie = 1'b0;
      if (!fetch_started[qid]) begin
        if (didx != granted_next[qid]) begin
          $sformat(message, "first request of queue %0d is for didx %0d, expected %0d", qid, didx, granted_next[qid]);
          return 1'b0;
        end
      end
      else if (pending_restore[qid].size() != 0) begin
        live_point = lowest_restore_point(qid);
        if (didx == live_point) begin
          restart = 1'b1;
        end
        else if (is_overdraw_point(qid, didx) && 16'(didx - granted_next[qid]) < 16'(live_point - granted_next[qid])) begin
          restart = 1'b1;
        end
        else if (didx == fetch_next[qid] || is_restore_point(qid, didx) || is_overdraw_point(qid, didx)) begin
          zombie = 1'b1;
        end
        else begin
          $sformat(message, "request of queue %0d for didx %0d while a squash restores to %0d (next in line %0d)", qid, didx, live_point, fetch_next[qid]);
          return 1'b0;
        end
      end
      else if (didx != fetch_next[qid]) begin
        restart = 1'b1;
        if (!is_overdraw_point(qid, didx)) begin
          $sformat(message, "request of queue %0d for didx %0d, expected %0d (no squash restores to %0d)", qid, didx, fetch_next[qid], didx);
          return 1'b0;
        end
      end
      if (restart) begin
        kill_from(qid, didx);
      end
      fetch_started[qid] = 1'b1;
      fetch_next[qid] = didx + 16'd1;

      // Debt
      if (!zombie) begin
        outstanding = 0;
        for (int t = 0; t < TAGS; t++) begin
          if (tag_table[t].in_use && tag_table[t].qid == qid[9:0] && !tag_table[t].dead && !tag_table[t].completed) begin
            outstanding++;
          end
        end
        estimate = queue_estimate_min(qid);
        if ((outstanding + 1) * int'(estimate) > int'(debt_limit_max)) begin
          $sformat(message, "request of queue %0d didx %0d beyond the debt limit: %0d uncompleted selections of estimate %0d, limit %0d", qid, didx, outstanding, estimate, debt_limit_max);
          return 1'b0;
        end
      end

      // Bucket of a class that never refills
      only_class = queue_only_class(qid);
      if (only_class >= 0 && !zombie) begin
        if (class_ever_shaped[only_class] && class_rate_zero[only_class] && class_charged[only_class]) begin
          class_requests_after_charge[only_class]++;
          if (class_requests_after_charge[only_class] > OVERDRAWN_DRAIN) begin
            $sformat(message, "request of queue %0d didx %0d in class %0d, whose bucket is overdrawn and never refills (%0d requests since)", qid, didx, only_class, class_requests_after_charge[only_class]);
            return 1'b0;
          end
        end
      end

      tag_table[tag].in_use = 1'b1;
      tag_table[tag].qid = qid[9:0];
      tag_table[tag].didx = didx;
      tag_table[tag].pidx = seen_pidx;
      tag_table[tag].dead = zombie;
      tag_table[tag].completed = 1'b0;
      tag_table[tag].status = STATUS_OK;
      tag_table[tag].length = '0;
      tag_table[tag].request_cycle = cycle;
      tag_table[tag].issue_order = issue_counter;
      issue_counter++;
      requests++;
      return 1'b1;
    endfunction

    // COMPLETIONS

    // A completion the bench drives for a tag it saw requested
    function void completion(int tag, bit [1:0] status, bit [15:0] length);
      bit [9:0] qid;
      bit is_squash;
      qid = tag_table[tag].qid;
      tag_table[tag].completed = 1'b1;
      tag_table[tag].status = status == 2'd3 ? STATUS_MISS : status;
      tag_table[tag].length = length;
      if (tag_table[tag].dead) begin
        free_tag(tag);
        return;
      end
      is_squash = status != STATUS_OK;
      if (!is_squash) begin
        return;
      end
      squashes_known++;
      for (int t = 0; t < TAGS; t++) begin
        if (tag_table[t].in_use && tag_table[t].qid == qid && !tag_table[t].dead && tag_table[t].issue_order >= tag_table[tag].issue_order) begin
          tag_table[t].dead = 1'b1;
          if (tag_table[t].completed) begin
            free_tag(t);
          end
        end
      end
      pending_restore[int'(qid)].push_back(tag_table[tag].didx);
    endfunction

    // GRANTS

    function bit grant(int qid, int tag, bit [15:0] length);
      int only_class;
      if (!tag_table[tag].in_use) begin
        $sformat(message, "grant of qid %0d with tag %0d that is not in use", qid, tag);
        return 1'b0;
      end
      if (tag_table[tag].dead) begin
        $sformat(message, "grant of squashed selection: qid %0d tag %0d didx %0d", qid, tag, tag_table[tag].didx);
        return 1'b0;
      end
      if (!tag_table[tag].completed || tag_table[tag].status != STATUS_OK) begin
        $sformat(message, "grant of qid %0d tag %0d didx %0d without an ok completion", qid, tag, tag_table[tag].didx);
        return 1'b0;
      end
      if (tag_table[tag].qid != qid[9:0]) begin
        $sformat(message, "grant qid %0d does not match tag %0d of queue %0d", qid, tag, tag_table[tag].qid);
        return 1'b0;
      end
      if (tag_table[tag].length != length) begin
        $sformat(message, "grant of qid %0d tag %0d has length %0d, completion gave %0d", qid, tag, length, tag_table[tag].length);
        return 1'b0;
      end
      if (tag_table[tag].didx != granted_next[qid]) begin
        $sformat(message, "grant of qid %0d is for didx %0d, expected %0d (tag %0d)", qid, tag_table[tag].didx, granted_next[qid], tag);
        return 1'b0;
      end
      granted_next[qid] = granted_next[qid] + 16'd1;
      free_tag(tag);
      only_class = queue_only_class(qid);
      if (only_class >= 0 && class_ever_shaped[only_class]) begin
        class_charged[only_class] = 1'b1;
        class_charge_bytes[only_class] += longint'(length);
      end
      grants++;
      return 1'b1;
    endfunction

    // PARKING AND WAKE-UP
    // Edges are bench cycles. Events of one cycle must be given in the order selections,
    // sets, commits and wakes, parks, because a set wins over the clear of a pick and a
    // wake acts on the parked bits from before the park of its cycle.

    function bit seen_between(longint edges[$], longint first, longint last);
      foreach (edges[i]) begin
        if (edges[i] >= first && edges[i] <= last) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void keep_recent(ref longint edges[$]);
      while (edges.size() > 8) begin
        void'(edges.pop_front());
      end
    endfunction

    function void make_eligible(int qid);
      if (!eligible[qid]) begin
        eligible_count[qid]++;
      end
      eligible[qid] = 1'b1;
      parked[qid] = 1'b0;
    endfunction

    // Doorbell, enable write, re-arm or restore performed
    function void queue_set(int qid, longint at);
      set_edges[qid].push_back(at);
      keep_recent(set_edges[qid]);
      make_eligible(qid);
    endfunction

    function void queue_committed(int qid, longint at);
      commit_edges[qid].push_back(at);
      keep_recent(commit_edges[qid]);
      if (parked[qid]) begin
        make_eligible(qid);
      end
    endfunction

    function void wake_group(int group);
      for (int b = 0; b < 32; b++) begin
        if (parked[group * 32 + b]) begin
          make_eligible(group * 32 + b);
        end
      end
      group_classes[group] = '0;
    endfunction

    // Bucket of the class turned from overdrawn to non-negative
    function void class_woken(int class_index, longint at);
      class_wake_edges[class_index].push_back(at);
      keep_recent(class_wake_edges[class_index]);
      for (int g = 0; g < 32; g++) begin
        if (group_classes[g][class_index]) begin
          wake_group(g);
        end
      end
    endfunction

    // Write of DEBT_LIMIT or of a CLASS_CFG performed
    function void all_woken(longint at);
      all_wake_edges.push_back(at);
      keep_recent(all_wake_edges);
      for (int g = 0; g < 32; g++) begin
        wake_group(g);
      end
    endfunction

    // Returns 0 for a selection of a queue that was not eligible
    function bit selected(int qid, longint at);
      if (!eligible[qid]) begin
        $sformat(message, "selection of queue %0d in cycle %0d, which was not eligible", qid, at);
        return 1'b0;
      end
      eligible[qid] = 1'b0;
      return 1'b1;
    endfunction

    // Park of a selection that failed its debt or bucket check; returns 1 when it is turned into a set
    function bit park(int qid, int class_index, longint at);
      if (seen_between(set_edges[qid], at - 2, at - 1)
          || seen_between(commit_edges[qid], at - 2, at)
          || seen_between(class_wake_edges[class_index], at - 2, at)
          || seen_between(all_wake_edges, at - 2, at)) begin
        make_eligible(qid);
        turned_sets++;
        return 1'b1;
      end
      // A set of the park's own cycle already left the queue eligible, and the mask bit stays clear
      if (!seen_between(set_edges[qid], at, at)) begin
        parked[qid] = 1'b1;
        group_classes[qid / 32][class_index] = 1'b1;
      end
      return 1'b0;
    endfunction

    function int eligible_queues();
      int count;
      count = 0;
      for (int q = 0; q < QUEUES; q++) begin
        count += int'(eligible[q]);
      end
      return count;
    endfunction

    // QUIESCENCE

    function int tags_in_use();
      int count;
      count = 0;
      for (int t = 0; t < TAGS; t++) begin
        if (tag_table[t].in_use) begin
          count++;
        end
      end
      return count;
    endfunction

    // All posted work of enabled queues granted and every tag free
    function bit drained();
      if (tags_in_use() != 0) begin
        return 1'b0;
      end
      for (int q = 0; q < QUEUES; q++) begin
        if (queue_enable[q] && granted_next[q] != pidx[q]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function string drain_report();
      string text;
      int shown;
      text = "";
      shown = 0;
      for (int q = 0; q < QUEUES && shown < 8; q++) begin
        if (queue_enable[q] && granted_next[q] != pidx[q]) begin
          text = {text, $sformatf(" q%0d granted %0d of pidx %0d (next fetch %0d);", q, granted_next[q], pidx[q], fetch_next[q])};
          shown++;
        end
      end
      for (int t = 0; t < TAGS && shown < 16; t++) begin
        if (tag_table[t].in_use) begin
          text = {text, $sformatf(" tag %0d q%0d didx %0d completed %0d status %0d dead %0d;", t, tag_table[t].qid, tag_table[t].didx, tag_table[t].completed, tag_table[t].status, tag_table[t].dead)};
          shown++;
        end
      end
      return text;
    endfunction

  endclass

endpackage
