// Transmit scheduler top: port registers, resets and the wiring of the units.
module txsch #(
  parameter int WINDOW_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        db_valid,
  output logic        db_ready,
  input  logic [9:0]  db_qid,
  input  logic [15:0] db_pidx,

  output logic        fetch_req_valid,
  input  logic        fetch_req_ready,
  output logic [47:0] fetch_req_data,
  input  logic        fetch_cpl_valid,
  input  logic [33:0] fetch_cpl_data,

  output logic        grant_valid,
  input  logic        grant_ready,
  output logic [31:0] grant_data,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int SLOT_OVERHEAD = 11;
  localparam int SLOTS = WINDOW_DEPTH + SLOT_OVERHEAD;

  // RESETS
  // Both resets are synchronous, so each is sampled once in its own domain and
  // the registered copy is distributed.
  logic reset_n;
  logic reg_reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // PORT GATES
  // The port registers are cleared by reset_n one edge after the logic enters reset,
  // so each handshake output is also gated by its own copy of the sampled reset: no
  // port can complete a transfer in a cycle in which the logic behind it is in reset.
  // The copies stay apart (flow/keep_registers.tcl) so that each sits at its port.
  logic doorbell_port_n;
  logic fetch_port_n;
  logic grant_port_n;
  logic db_ready_q;
  logic fetch_req_valid_q;
  logic grant_valid_q;

  always_ff @(posedge clk) begin
    doorbell_port_n <= rst_n;
    fetch_port_n <= rst_n;
    grant_port_n <= rst_n;
  end

  assign db_ready = db_ready_q & doorbell_port_n;
  assign fetch_req_valid = fetch_req_valid_q & fetch_port_n;
  assign grant_valid = grant_valid_q & grant_port_n;

  always_ff @(posedge reg_clk) begin
    reg_reset_n <= reg_rst_n;
  end

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // REGISTER ACCESS TO CONTEXTS
  logic        ctx_access_valid;
  logic        ctx_access_write;
  logic [9:0]  config_qid;
  logic        config_enable;
  logic [4:0]  config_class;
  logic        config_done;
  logic        read_done;
  logic [63:0] read_word;
  logic        read_reserve_valid;
  logic [2:0]  read_reserve_bank;
  logic        register_read_valid;
  logic [63:0] register_read_data;

  // COMPLETION PORT REGISTER
  // A miss on the port also stops the commit pick in its own cycle
  logic        init_done;
  logic        c0_valid;
  logic [5:0]  c0_tag;
  logic [1:0]  c0_status;
  logic [15:0] c0_length;
  logic [9:0]  c0_qid;
  logic        port_miss;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      c0_valid <= 1'b0;
    end else begin
      c0_valid <= fetch_cpl_valid & init_done;
    end
  end

  assign port_miss = fetch_cpl_valid & init_done & (fetch_cpl_data[7:6] != 2'd0);

  always_ff @(posedge clk) begin
    c0_tag <= fetch_cpl_data[5:0];
    c0_status <= fetch_cpl_data[7:6];
    c0_length <= fetch_cpl_data[23:8];
    c0_qid <= fetch_cpl_data[33:24];
  end

  // READY SET
  logic        pick_allow;
  logic [8:0][7:0] bank_mask;
  logic [2:0]  inflight_valid;
  logic [29:0] inflight_qid;
  logic        set_rearm_valid;
  logic [9:0]  set_rearm_qid;
  logic        set_doorbell_valid;
  logic [9:0]  set_doorbell_qid;
  logic        set_restore_valid;
  logic [9:0]  set_restore_qid;
  logic        set_enable_valid;
  logic        park_valid;
  logic [9:0]  park_qid;
  logic [4:0]  park_class;
  logic        squash_valid;
  logic [9:0]  squash_qid;
  logic        squash_charge;
  logic        wake_valid;
  logic [4:0]  wake_class;
  logic        wake_all;
  logic        commit_wake_valid;
  logic [9:0]  commit_wake_qid;
  logic        pick_valid;
  logic [9:0]  pick_qid;

  txsch_ready_set ready_set (
    .clk                (clk),
    .rst_n              (reset_n),
    .pick_allow         (pick_allow),
    .bank_mask          (bank_mask),
    .inflight_valid     (inflight_valid),
    .inflight_qid       (inflight_qid),
    .set_rearm_valid    (set_rearm_valid),
    .set_rearm_qid      (set_rearm_qid),
    .set_doorbell_valid (set_doorbell_valid),
    .set_doorbell_qid   (set_doorbell_qid),
    .set_restore_valid  (set_restore_valid),
    .set_restore_qid    (set_restore_qid),
    .set_enable_valid   (set_enable_valid),
    .set_enable_qid     (config_qid),
    .park_valid         (park_valid),
    .park_qid           (park_qid),
    .park_class         (park_class),
    .unpark_valid       (squash_valid),
    .unpark_qid         (squash_qid),
    .wake_valid         (wake_valid),
    .wake_class         (wake_class),
    .wake_all           (wake_all),
    .commit_wake_valid  (commit_wake_valid),
    .commit_wake_qid    (commit_wake_qid),
    .pick_valid         (pick_valid),
    .pick_qid           (pick_qid),
    .pick_repick        ()
  );

  // DOORBELL INTAKE
  logic        doorbell_valid;
  logic [9:0]  doorbell_qid;
  logic [15:0] doorbell_pidx;
  logic        doorbell_done;

  txsch_doorbell doorbell (
    .clk         (clk),
    .rst_n       (reset_n),
    .init_done   (init_done),
    .db_valid    (db_valid),
    .db_ready    (db_ready_q),
    .db_qid      (db_qid),
    .db_pidx     (db_pidx),
    .write_valid (doorbell_valid),
    .write_qid   (doorbell_qid),
    .write_pidx  (doorbell_pidx),
    .write_done  (doorbell_done),
    .set_valid   (set_doorbell_valid),
    .set_qid     (set_doorbell_qid)
  );

  // CONTEXT BANKS
  logic        ctx_read_valid;
  logic [9:0]  ctx_read_qid;
  logic [63:0] ctx_read_data;
  logic        writeback_valid;
  logic [9:0]  writeback_qid;
  logic [15:0] writeback_fidx;
  logic [12:0] writeback_issued;
  logic        reserved_valid;
  logic [9:0]  reserved_qid;
  logic        reserved_restore;
  logic        reserved_commit;
  logic [15:0] reserved_fidx;
  logic [12:0] reserved_issued;
  logic [12:0] reserved_committed;
  logic        restore_reserve_valid;
  logic [2:0]  restore_reserve_bank;
  logic        commit_reserve_valid;
  logic [9:0]  commit_reserve_qid;
  logic [7:0]  exclusive_mask;
  logic        commit_mask_valid;
  logic [9:0]  commit_mask_qid;
  logic [7:0]  commit_block;

  txsch_ctx_banks ctx_banks (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .scan_en               (scan_en),
    .init_done             (init_done),
    .read_valid            (ctx_read_valid),
    .read_qid              (ctx_read_qid),
    .read_data             (ctx_read_data),
    .register_read_valid   (register_read_valid),
    .register_read_qid     (config_qid),
    .register_read_data    (register_read_data),
    .writeback_valid       (writeback_valid),
    .writeback_qid         (writeback_qid),
    .writeback_fidx        (writeback_fidx),
    .writeback_issued      (writeback_issued),
    .reserved_valid        (reserved_valid),
    .reserved_qid          (reserved_qid),
    .reserved_restore      (reserved_restore),
    .reserved_commit       (reserved_commit),
    .reserved_fidx         (reserved_fidx),
    .reserved_issued       (reserved_issued),
    .reserved_committed    (reserved_committed),
    .doorbell_valid        (doorbell_valid),
    .doorbell_qid          (doorbell_qid),
    .doorbell_pidx         (doorbell_pidx),
    .doorbell_done         (doorbell_done),
    .config_valid          (ctx_access_valid & ctx_access_write),
    .config_qid            (config_qid),
    .config_enable         (config_enable),
    .config_class          (config_class),
    .config_done           (config_done),
    .read_reserve_valid    (read_reserve_valid),
    .read_reserve_bank     (read_reserve_bank),
    .restore_reserve_valid (restore_reserve_valid),
    .restore_reserve_bank  (restore_reserve_bank),
    .commit_reserve_valid  (commit_reserve_valid),
    .commit_reserve_qid    (commit_reserve_qid),
    .bank_mask             (bank_mask),
    .exclusive_mask        (exclusive_mask),
    .commit_mask_valid     (commit_mask_valid),
    .commit_mask_qid       (commit_mask_qid),
    .commit_block          (commit_block)
  );

  assign set_enable_valid = config_done & config_enable;

  // ISSUE PIPELINE
  logic [12:0]  debt_limit;
  logic [415:0] cfg_estimate;
  logic [31:0]  overdrawn;
  logic [5:0]   alloc_slot;
  logic         slot_ge1;
  logic         slot_ge2;
  logic [9:0]   p2_qid;
  logic         p3_valid;
  logic [5:0]   p3_slot;
  logic [9:0]   p3_qid;
  logic [4:0]   p3_class;
  logic [12:0]  p3_issued;
  logic         fill_valid;
  logic         snapshot_write;
  logic [63:0]  snapshot_word;
  logic         event_select;
  logic         overdraw_found;
  logic [9:0]   overdraw_qid;

  txsch_issue issue (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .init_done        (init_done),
    .pick_allow       (pick_allow),
    .pick_valid       (pick_valid),
    .pick_qid         (pick_qid),
    .exclusive_mask   (exclusive_mask),
    .commit_mask_valid(commit_mask_valid),
    .commit_mask_qid  (commit_mask_qid),
    .inflight_valid   (inflight_valid),
    .inflight_qid     (inflight_qid),
    .set_rearm_valid  (set_rearm_valid),
    .set_rearm_qid    (set_rearm_qid),
    .park_valid       (park_valid),
    .park_qid         (park_qid),
    .park_class       (park_class),
    .read_request     (ctx_access_valid & ~ctx_access_write),
    .read_request_bank(config_qid[2:0]),
    .read_reserve_valid(read_reserve_valid),
    .read_reserve_bank(read_reserve_bank),
    .read_done        (read_done),
    .read_word        (read_word),
    .ctx_read_valid   (ctx_read_valid),
    .ctx_read_qid     (ctx_read_qid),
    .ctx_read_data    (ctx_read_data),
    .register_read_valid(register_read_valid),
    .register_read_data(register_read_data),
    .writeback_valid  (writeback_valid),
    .writeback_qid    (writeback_qid),
    .writeback_fidx   (writeback_fidx),
    .writeback_issued (writeback_issued),
    .debt_limit       (debt_limit),
    .cfg_estimate     (cfg_estimate),
    .overdrawn        (overdrawn),
    .alloc_slot       (alloc_slot),
    .slot_ge1         (slot_ge1),
    .slot_ge2         (slot_ge2),
    .p2_qid           (p2_qid),
    .p3_valid         (p3_valid),
    .p3_slot          (p3_slot),
    .p3_qid           (p3_qid),
    .p3_class         (p3_class),
    .p3_issued        (p3_issued),
    .fill_valid       (fill_valid),
    .squash_valid     (squash_valid),
    .squash_qid       (squash_qid),
    .squash_charge    (squash_charge),
    .overdraw_valid   (overdraw_found),
    .overdraw_qid     (overdraw_qid),
    .snapshot_write   (snapshot_write),
    .snapshot_word    (snapshot_word),
    .fetch_req_valid  (fetch_req_valid_q),
    .fetch_req_ready  (fetch_req_ready),
    .fetch_req_data   (fetch_req_data),
    .event_select     (event_select)
  );

  // WINDOW
  logic [SLOTS-1:0]       commit_ready;
  logic [SLOTS-1:0][9:0]  slot_qid;
  logic [SLOTS-1:0][4:0]  slot_class;
  logic [SLOTS-1:0][12:0] slot_issued;
  logic [SLOTS-1:0][15:0] slot_length;
  logic [SLOTS-1:0]       commit_pick;
  logic                   overdraw_squash;
  logic                   writeback_same;
  logic                   oldest_squashed_valid;
  logic [5:0]             oldest_squashed_slot;
  logic                   free_valid;
  logic [5:0]             free_slot;
  logic                   c1_squash_valid;
  logic [9:0]             c1_squash_qid;
  logic [5:0]             c1_squash_slot;
  logic                   event_drop;

  txsch_window #(
    .SLOTS (SLOTS)
  ) window (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .scan_en               (scan_en),
    .c0_valid              (c0_valid),
    .c0_tag                (c0_tag),
    .c0_status             (c0_status),
    .c0_length             (c0_length),
    .c0_qid                (c0_qid),
    .request_taken         (fetch_req_valid & fetch_req_ready),
    .request_tag           (fetch_req_data[5:0]),
    .alloc_valid           (pick_valid),
    .alloc_slot            (alloc_slot),
    .slot_ge1              (slot_ge1),
    .slot_ge2              (slot_ge2),
    .p2_qid                (p2_qid),
    .p3_valid              (p3_valid),
    .p3_write              (writeback_valid),
    .fill_valid            (fill_valid),
    .p3_slot               (p3_slot),
    .p3_qid                (p3_qid),
    .p3_class              (p3_class),
    .p3_issued             (p3_issued),
    .commit_ready          (commit_ready),
    .slot_qid              (slot_qid),
    .slot_class            (slot_class),
    .slot_issued           (slot_issued),
    .slot_length           (slot_length),
    .commit_pick           (commit_pick),
    .fill_same             (writeback_same),
    .overdraw_squash       (overdraw_squash),
    .oldest_squashed_valid (oldest_squashed_valid),
    .oldest_squashed_slot  (oldest_squashed_slot),
    .free_valid            (free_valid),
    .free_slot             (free_slot),
    .c1_squash_valid       (c1_squash_valid),
    .c1_squash_qid         (c1_squash_qid),
    .c1_squash_slot        (c1_squash_slot),
    .event_drop            (event_drop)
  );

  // COMMIT
  logic         charge_valid;
  logic [31:0]  charge_select;
  logic [15:0]  charge_bytes;
  logic         charge_overdraw;
  logic         snapshot_read;
  logic [5:0]   snapshot_read_slot;
  logic [63:0]  snapshot_data;
  logic         event_grant;
  logic         event_squash;

  txsch_commit #(
    .SLOTS (SLOTS)
  ) commit (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .scan_en               (scan_en),
    .c0_valid              (c0_valid),
    .c0_status             (c0_status),
    .c0_bank               (c0_qid[2:0]),
    .port_miss             (port_miss),
    .commit_ready          (commit_ready),
    .slot_qid              (slot_qid),
    .slot_class            (slot_class),
    .slot_issued           (slot_issued),
    .slot_length           (slot_length),
    .commit_pick           (commit_pick),
    .overdraw_found        (overdraw_found),
    .overdraw_squash       (overdraw_squash),
    .overdraw_qid          (overdraw_qid),
    .oldest_squashed_valid (oldest_squashed_valid),
    .oldest_squashed_slot  (oldest_squashed_slot),
    .c1_squash_valid       (c1_squash_valid),
    .c1_squash_qid         (c1_squash_qid),
    .c1_squash_slot        (c1_squash_slot),
    .free_valid            (free_valid),
    .free_slot             (free_slot),
    .commit_block          (commit_block),
    .restore_reserve_valid (restore_reserve_valid),
    .restore_reserve_bank  (restore_reserve_bank),
    .commit_reserve_valid  (commit_reserve_valid),
    .commit_reserve_qid    (commit_reserve_qid),
    .reserved_valid        (reserved_valid),
    .reserved_qid          (reserved_qid),
    .reserved_restore      (reserved_restore),
    .reserved_commit       (reserved_commit),
    .reserved_fidx         (reserved_fidx),
    .reserved_issued       (reserved_issued),
    .reserved_committed    (reserved_committed),
    .writeback_valid       (writeback_valid),
    .writeback_qid         (writeback_qid),
    .writeback_slot        (p3_slot),
    .writeback_same        (writeback_same),
    .charge_valid          (charge_valid),
    .charge_select         (charge_select),
    .charge_bytes          (charge_bytes),
    .charge_overdraw       (charge_overdraw),
    .squash_valid          (squash_valid),
    .squash_qid            (squash_qid),
    .squash_charge         (squash_charge),
    .set_restore_valid     (set_restore_valid),
    .set_restore_qid       (set_restore_qid),
    .commit_wake_valid     (commit_wake_valid),
    .commit_wake_qid       (commit_wake_qid),
    .snapshot_read         (snapshot_read),
    .snapshot_read_slot    (snapshot_read_slot),
    .snapshot_fidx         (snapshot_data[31:16]),
    .snapshot_issued       (snapshot_data[44:32]),
    .grant_valid           (grant_valid_q),
    .grant_ready           (grant_ready),
    .grant_data            (grant_data),
    .event_grant           (event_grant),
    .event_squash          (event_squash)
  );

  // SNAPSHOT MACRO
  txsch_ram_snap snapshot (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (snapshot_read),
    .read_address  (snapshot_read_slot),
    .read_data     (snapshot_data),
    .write_enable  (snapshot_write),
    .write_address (p3_slot),
    .write_data    (snapshot_word),
    .write_mask    ('1)
  );

  // SHAPER
  logic [31:0]  cfg_shaped;
  logic [511:0] cfg_rate;
  logic [767:0] cfg_burst;
  logic [799:0] level;

  txsch_shaper shaper (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .cfg_shaped      (cfg_shaped),
    .cfg_rate        (cfg_rate),
    .cfg_burst       (cfg_burst),
    .charge_valid    (charge_valid),
    .charge_select   (charge_select),
    .charge_bytes    (charge_bytes),
    .charge_overdraw (charge_overdraw),
    .overdrawn       (overdrawn),
    .wake_valid      (wake_valid),
    .wake_class      (wake_class),
    .level           (level)
  );

  // REGISTERS
  logic        cdc_req;
  logic        cdc_we;
  logic [11:0] cdc_addr;
  logic [31:0] cdc_wdata;
  logic        cdc_ack;
  logic        cdc_busy;
  logic [31:0] cdc_rdata;

  txsch_regs #(
    .WINDOW_DEPTH (WINDOW_DEPTH),
    .SLOTS        (SLOTS)
  ) regs (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .cdc_req          (cdc_req),
    .cdc_we           (cdc_we),
    .cdc_addr         (cdc_addr),
    .cdc_wdata        (cdc_wdata),
    .cdc_ack          (cdc_ack),
    .cdc_busy         (cdc_busy),
    .cdc_rdata        (cdc_rdata),
    .ctx_access_valid (ctx_access_valid),
    .ctx_access_write (ctx_access_write),
    .ctx_access_qid   (config_qid),
    .ctx_access_enable(config_enable),
    .ctx_access_class (config_class),
    .ctx_access_state (),
    .ctx_access_done  (config_done | read_done),
    .ctx_access_rdata (read_word),
    .debt_limit       (debt_limit),
    .cfg_shaped       (cfg_shaped),
    .cfg_estimate     (cfg_estimate),
    .cfg_rate         (cfg_rate),
    .cfg_burst        (cfg_burst),
    .wake_all         (wake_all),
    .init_done        (init_done),
    .level            (level),
    .event_select     (event_select),
    .event_grant      (event_grant),
    .event_squash     (event_squash),
    .event_drop       (event_drop)
  );

  txsch_reg_port reg_port (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_reset_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .cdc_req   (cdc_req),
    .cdc_we    (cdc_we),
    .cdc_addr  (cdc_addr),
    .cdc_wdata (cdc_wdata),
    .cdc_ack   (cdc_ack),
    .cdc_busy  (cdc_busy),
    .cdc_rdata (cdc_rdata)
  );

endmodule
