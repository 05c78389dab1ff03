// Eight queue context banks with their write arbitration, reservations and read forwarding.
module txsch_ctx_banks (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        init_done,

  input  logic        read_valid,
  input  logic [9:0]  read_qid,
  output logic [63:0] read_data,
  input  logic        register_read_valid,
  input  logic [9:0]  register_read_qid,
  output logic [63:0] register_read_data,

  input  logic        writeback_valid,
  input  logic [9:0]  writeback_qid,
  input  logic [15:0] writeback_fidx,
  input  logic [12:0] writeback_issued,

  input  logic        reserved_valid,
  input  logic [9:0]  reserved_qid,
  input  logic        reserved_restore,
  input  logic        reserved_commit,
  input  logic [15:0] reserved_fidx,
  input  logic [12:0] reserved_issued,
  input  logic [12:0] reserved_committed,

  input  logic        doorbell_valid,
  input  logic [9:0]  doorbell_qid,
  input  logic [15:0] doorbell_pidx,
  output logic        doorbell_done,

  input  logic        config_valid,
  input  logic [9:0]  config_qid,
  input  logic        config_enable,
  input  logic [4:0]  config_class,
  output logic        config_done,

  input  logic        read_reserve_valid,
  input  logic [2:0]  read_reserve_bank,
  input  logic        restore_reserve_valid,
  input  logic [2:0]  restore_reserve_bank,
  input  logic        commit_reserve_valid,
  input  logic [9:0]  commit_reserve_qid,
  output logic [8:0][7:0] bank_mask,  // copies for the ready set
  output logic [7:0]  exclusive_mask,
  output logic        commit_mask_valid,
  output logic [9:0]  commit_mask_qid,
  output logic [7:0]  commit_block
);

  localparam logic [63:0] PIDX_BITS      = 64'h0000_0000_0000_FFFF;
  localparam logic [63:0] FIDX_BITS      = 64'h0000_0000_FFFF_0000;
  localparam logic [63:0] ISSUED_BITS    = 64'h0000_1FFF_0000_0000;
  localparam logic [63:0] COMMITTED_BITS = 64'h03FF_E000_0000_0000;
  localparam logic [63:0] CONFIG_BITS    = 64'hFC00_0000_0000_0000;
  localparam int unsigned AGE_RESERVE    = 3;
  localparam int unsigned RESERVE_AHEAD  = 4;

  function automatic logic [7:0] bank_decode(input logic valid, input logic [2:0] bank);
    logic [7:0] lines;
    lines = '0;
    lines[bank] = valid;
    return lines;
  endfunction

  // CONTEXT CLEAR
  logic [6:0] clear_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_row <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      clear_row <= clear_row + 7'd1;
      init_done <= (clear_row == 7'd127);
    end
  end

  // WRITE ARBITRATION
  logic [2:0] doorbell_age;
  logic [2:0] config_age;
  logic [2:0] doorbell_hold;       // cycles to its reserved write
  logic [2:0] config_hold;
  logic       config_request;
  logic       config_done_last;
  logic       doorbell_first;
  logic [7:0] reserved_hit;
  logic [7:0] writeback_hit;
  logic [7:0] selection_bank;
  logic       merged;
  logic [7:0] doorbell_request;
  logic [7:0] config_bank_request;
  logic [7:0] doorbell_go;
  logic [7:0] config_go;

  // The register file drops its request the cycle after it sees done
  assign config_request = config_valid & init_done & ~config_done_last;
  assign doorbell_first = doorbell_age >= config_age;

  // A commit write and the write-back of the same queue share one masked write
  assign merged = reserved_valid & ~reserved_restore & writeback_valid & (reserved_qid == writeback_qid);

  // A register write gives way to every selection at P3, not only to one that writes
  // back, so that config_done and the enable and class it forwards into the P2 checks
  // come from registers. The P3 valid bit and bank are copied here from P1, and the
  // bank compares of the register write are registered, since its address is held.
  logic       p2_selection_valid;
  logic [9:0] p2_read_qid;       // selection now in P2, at P3 in the next cycle
  logic       p3_selection_valid;
  logic [2:0] p3_selection_bank;
  logic [7:0] config_line;
  logic       config_meets_selection;
  logic       config_meets_reserved;
  logic       doorbell_meets_config;
  logic       doorbell_meets_reserved;
  logic       doorbell_meets_writeback;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_selection_valid <= 1'b0;
      p3_selection_valid <= 1'b0;
    end else begin
      p2_selection_valid <= read_valid;
      p3_selection_valid <= p2_selection_valid;
    end
  end

  always_ff @(posedge clk) begin
    p2_read_qid <= read_qid;
    p3_selection_bank <= p2_read_qid[2:0];
    config_line <= bank_decode(1'b1, config_qid[2:0]);
    config_meets_selection <= p2_selection_valid & (p2_read_qid[2:0] == config_qid[2:0]);
  end

  assign config_meets_reserved = reserved_valid & config_line[reserved_qid[2:0]];
  assign doorbell_meets_config = doorbell_valid & config_line[doorbell_qid[2:0]];
  assign doorbell_meets_reserved = reserved_valid & (reserved_qid[2:0] == doorbell_qid[2:0]);
  assign doorbell_meets_writeback = writeback_valid & (p3_selection_bank == doorbell_qid[2:0]);

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      reserved_hit[b] = reserved_valid & (reserved_qid[2:0] == b[2:0]);
      writeback_hit[b] = writeback_valid & (writeback_qid[2:0] == b[2:0]);
      doorbell_request[b] = doorbell_valid & (doorbell_qid[2:0] == b[2:0]);
      config_bank_request[b] = config_request & config_line[b];
      selection_bank[b] = p3_selection_valid & (p3_selection_bank == b[2:0]);
      doorbell_go[b] = doorbell_request[b] & ~reserved_hit[b] & ~writeback_hit[b] & (~config_bank_request[b] | doorbell_first | selection_bank[b]);
      config_go[b] = config_bank_request[b] & ~reserved_hit[b] & ~selection_bank[b] & (~doorbell_request[b] | ~doorbell_first);
    end
  end

  // The done flags are the OR of the go lines above, formed per writer so that the
  // write-back enters only at the last gate
  assign config_done = config_request & ~config_meets_selection & ~config_meets_reserved & ~(doorbell_meets_config & doorbell_first);
  assign doorbell_done = doorbell_valid & ~doorbell_meets_reserved & ~doorbell_meets_writeback
                       & ~(config_request & doorbell_meets_config & ~doorbell_first & ~config_meets_selection);

  // RESERVATIONS
  // A doorbell or register write that has waited four cycles books its bank four
  // cycles ahead. The P0 mask then keeps write-backs off it and commits skip it, so
  // the write is performed at the latest in its eighth cycle of waiting.
  logic doorbell_aged;
  logic config_aged;
  logic same_bank;
  logic doorbell_insert;
  logic config_insert;

  assign doorbell_aged = doorbell_valid & (doorbell_age >= 3'(AGE_RESERVE)) & (doorbell_hold == '0);
  assign config_aged = config_request & (config_age >= 3'(AGE_RESERVE)) & (config_hold == '0);
  assign same_bank = doorbell_qid[2:0] == config_qid[2:0];

  // A restore booked at C1 for the same cycle wins, and the writer tries again. A
  // commit booked at K1 never meets an aged writer, because K0 skipped its bank.
  assign doorbell_insert = doorbell_aged & ~doorbell_done
                         & ~(restore_reserve_valid & (restore_reserve_bank == doorbell_qid[2:0]))
                         & ~(commit_reserve_valid & (commit_reserve_qid[2:0] == doorbell_qid[2:0]))
                         & ~(config_aged & same_bank & ~doorbell_first);
  assign config_insert = config_aged & ~config_done
                       & ~(restore_reserve_valid & (restore_reserve_bank == config_qid[2:0]))
                       & ~(commit_reserve_valid & (commit_reserve_qid[2:0] == config_qid[2:0]))
                       & ~(doorbell_aged & same_bank & doorbell_first);

  // A commit picked at K0 writes at K5, one cycle after a writer booked in the next
  // cycle. K0 therefore skips the banks of writers that can be aged in the cycle
  // after it, read from a register loaded two cycles ahead.
  logic [2:0] doorbell_hold_next;
  logic [2:0] config_hold_next;
  logic       doorbell_aged_next;
  logic       config_aged_next;

  always_comb begin
    if (doorbell_done) begin
      doorbell_hold_next = '0;
    end else if (doorbell_insert) begin
      doorbell_hold_next = 3'(RESERVE_AHEAD);
    end else if (doorbell_hold != '0) begin
      doorbell_hold_next = doorbell_hold - 3'd1;
    end else begin
      doorbell_hold_next = '0;
    end

    if (config_done) begin
      config_hold_next = '0;
    end else if (config_insert) begin
      config_hold_next = 3'(RESERVE_AHEAD);
    end else if (config_hold != '0) begin
      config_hold_next = config_hold - 3'd1;
    end else begin
      config_hold_next = '0;
    end
  end

  assign doorbell_aged_next = doorbell_valid & ~doorbell_done & (doorbell_age >= 3'(AGE_RESERVE - 2)) & (doorbell_hold_next == '0);
  assign config_aged_next = config_request & ~config_done & (config_age >= 3'(AGE_RESERVE - 2)) & (config_hold_next == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      doorbell_age <= '0;
      config_age <= '0;
      config_done_last <= 1'b0;
      doorbell_hold <= '0;
      config_hold <= '0;
      commit_block <= '0;
      exclusive_mask <= '0;
      commit_mask_valid <= 1'b0;
    end else begin
      config_done_last <= config_done;

      if (doorbell_valid && !doorbell_done) begin
        doorbell_age <= doorbell_age + {2'd0, doorbell_age != 3'd7};
      end else begin
        doorbell_age <= '0;
      end

      if (config_request && !config_done) begin
        config_age <= config_age + {2'd0, config_age != 3'd7};
      end else begin
        config_age <= '0;
      end

      doorbell_hold <= doorbell_hold_next;
      config_hold <= config_hold_next;
      commit_block <= bank_decode(doorbell_aged_next, doorbell_qid[2:0]) | bank_decode(config_aged_next, config_qid[2:0]);

      exclusive_mask <= bank_decode(restore_reserve_valid, restore_reserve_bank)
                      | bank_decode(read_reserve_valid, read_reserve_bank)
                      | bank_decode(doorbell_insert, doorbell_qid[2:0])
                      | bank_decode(config_insert, config_qid[2:0]);
      commit_mask_valid <= commit_reserve_valid;
    end
  end

  always_ff @(posedge clk) begin
    commit_mask_qid <= commit_reserve_qid;
  end

  // P0 MASK
  // The mask is held in nine copies, one for every 128 queues of the ready set and one
  // for its pointer searches, so that each copy can be placed beside the bits it masks.
  // The keep attribute stops synthesis from merging the copies back into one flop.
  logic [7:0] bank_mask_next;

  assign bank_mask_next = bank_decode(restore_reserve_valid, restore_reserve_bank)
                        | bank_decode(read_reserve_valid, read_reserve_bank)
                        | bank_decode(commit_reserve_valid, commit_reserve_qid[2:0])
                        | bank_decode(doorbell_insert, doorbell_qid[2:0])
                        | bank_decode(config_insert, config_qid[2:0]);

  for (genvar c = 0; c < 9; c++) begin : bank_mask_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_mask[c] <= '0;
      end else begin
        bank_mask[c] <= bank_mask_next;
      end
    end
  end

  // WRITE PORTS
  logic [7:0]       write_enable;
  logic [7:0][6:0]  write_row;
  logic [7:0][63:0] write_data;
  logic [7:0][63:0] write_mask;
  logic [15:0]      pidx_field;
  logic [12:0]      committed_field;
  logic [5:0]       config_field;
  logic [63:0]      reserved_bits;

  // Clear writes zeros, so every source field is forced low until the clear ends
  assign pidx_field = doorbell_pidx & {16{init_done}};
  assign committed_field = reserved_committed & {13{init_done}};
  assign config_field = {config_enable, config_class} & {6{init_done}};
  assign reserved_bits = ({64{reserved_restore}} & (FIDX_BITS | ISSUED_BITS)) | ({64{reserved_commit}} & COMMITTED_BITS);

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      write_enable[b] = ~init_done | reserved_hit[b] | writeback_hit[b] | doorbell_go[b] | config_go[b];

      if (!init_done) begin
        write_row[b] = clear_row;
      end else if (reserved_hit[b]) begin
        write_row[b] = reserved_qid[9:3];
      end else if (writeback_hit[b]) begin
        write_row[b] = writeback_qid[9:3];
      end else if (doorbell_go[b]) begin
        write_row[b] = doorbell_qid[9:3];
      end else begin
        write_row[b] = config_qid[9:3];
      end

      // The word is written whole, because Icarus does not take a part select inside
      // a variable row of a packed array in a loop.
      if (reserved_hit[b] && reserved_restore) begin
        write_data[b] = {config_field, committed_field, reserved_issued, reserved_fidx, pidx_field};
      end else begin
        write_data[b] = {config_field,
                         committed_field,
                         writeback_issued & {13{init_done}},
                         writeback_fidx & {16{init_done}},
                         pidx_field};
      end

      write_mask[b] = ({64{~init_done}})
                    | ({64{reserved_hit[b]}} & reserved_bits)
                    | ({64{writeback_hit[b]}} & (FIDX_BITS | ISSUED_BITS))
                    | ({64{doorbell_go[b]}} & PIDX_BITS)
                    | ({64{config_go[b]}} & CONFIG_BITS);
    end
  end

  // BANKS
  // A register read has its bank kept free of picks, so it shares the cycle with
  // a selection read of another bank.
  logic [7:0]       read_enable;
  logic [7:0]       register_read_enable;
  logic [7:0][6:0]  read_row;
  logic [7:0][63:0] bank_data;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      register_read_enable[b] = register_read_valid & (register_read_qid[2:0] == b[2:0]);
      read_enable[b] = (read_valid & (read_qid[2:0] == b[2:0])) | register_read_enable[b];
      read_row[b] = register_read_enable[b] ? register_read_qid[9:3] : read_qid[9:3];
    end
  end

  for (genvar b = 0; b < 8; b++) begin : bank
    txsch_ram_ctx ram (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (read_enable[b]),
      .read_address  (read_row[b]),
      .read_data     (bank_data[b]),
      .write_enable  (write_enable[b]),
      .write_address (write_row[b]),
      .write_data    (write_data[b]),
      .write_mask    (write_mask[b])
    );
  end

  // FORWARDING
  // Writes performed in the read cycle are not in the macro data, so they are
  // captured at P1, and those of the P2 cycle are merged straight from the sources.
  logic [1:0]       reader_valid;
  logic [1:0][9:0]  reader_qid;
  logic [1:0][63:0] reader_data;

  assign reader_valid = {register_read_valid, read_valid};
  assign reader_qid = {register_read_qid, read_qid};
  assign read_data = reader_data[0];
  assign register_read_data = reader_data[1];

  for (genvar r = 0; r < 2; r++) begin : reader
    logic [9:0]  late_qid;
    logic [7:0]  late_bank;
    logic        early_pidx_valid;
    logic [15:0] early_pidx;
    logic        early_fidx_valid;
    logic [15:0] early_fidx;
    logic [12:0] early_issued;
    logic        early_committed_valid;
    logic [12:0] early_committed;
    logic        early_config_valid;
    logic [5:0]  early_config;
    logic        p1_doorbell_hit;
    logic        p1_writeback_hit;
    logic        p1_restore_hit;
    logic        p1_commit_hit;
    logic        p1_config_hit;
    logic        behind_writeback;
    logic        behind_config;
    logic        p2_doorbell_hit;
    logic        p2_writeback_hit;
    logic        p2_restore_hit;
    logic        p2_commit_hit;
    logic        p2_config_hit;
    logic [63:0] macro_word;
    logic [63:0] word;

    assign p1_doorbell_hit = doorbell_done & (doorbell_qid == reader_qid[r]);
    assign p1_writeback_hit = writeback_valid & (writeback_qid == reader_qid[r]);
    assign p1_restore_hit = reserved_valid & reserved_restore & (reserved_qid == reader_qid[r]);
    assign p1_commit_hit = reserved_valid & reserved_commit & (reserved_qid == reader_qid[r]);
    assign p1_config_hit = config_done & (config_qid == reader_qid[r]);

    always_ff @(posedge clk) begin
      late_qid <= reader_qid[r];
      behind_writeback <= reader_qid[r] == p2_read_qid;
      behind_config <= reader_qid[r] == config_qid;
      late_bank <= bank_decode(reader_valid[r], reader_qid[r][2:0]);
      early_pidx_valid <= p1_doorbell_hit;
      early_pidx <= doorbell_pidx;
      early_fidx_valid <= p1_writeback_hit | p1_restore_hit;
      early_fidx <= p1_restore_hit ? reserved_fidx : writeback_fidx;
      early_issued <= p1_restore_hit ? reserved_issued : writeback_issued;
      early_committed_valid <= p1_commit_hit;
      early_committed <= reserved_committed;
      early_config_valid <= p1_config_hit;
      early_config <= {config_enable, config_class};
    end

    assign p2_doorbell_hit = doorbell_done & (doorbell_qid == late_qid);
    assign p2_writeback_hit = writeback_valid & behind_writeback;
    assign p2_restore_hit = reserved_valid & reserved_restore & (reserved_qid == late_qid);
    assign p2_commit_hit = reserved_valid & reserved_commit & (reserved_qid == late_qid);
    assign p2_config_hit = config_done & behind_config;

    always_comb begin
      macro_word = '0;
      for (int b = 0; b < 8; b++) begin
        macro_word = macro_word | ({64{late_bank[b]}} & bank_data[b]);
      end
    end

    always_comb begin
      word = macro_word;

      if (early_pidx_valid) begin
        word[15:0] = early_pidx;
      end
      if (early_fidx_valid) begin
        word[31:16] = early_fidx;
        word[44:32] = early_issued;
      end
      if (early_committed_valid) begin
        word[57:45] = early_committed;
      end
      if (early_config_valid) begin
        word[63:58] = early_config;
      end

      if (p2_doorbell_hit) begin
        word[15:0] = doorbell_pidx;
      end
      if (p2_writeback_hit) begin
        word[31:16] = writeback_fidx;
        word[44:32] = writeback_issued;
      end
      if (p2_restore_hit) begin
        word[31:16] = reserved_fidx;
        word[44:32] = reserved_issued;
      end
      if (p2_commit_hit) begin
        word[57:45] = reserved_committed;
      end
      if (p2_config_hit) begin
        word[63:58] = {config_enable, config_class};
      end
    end

    assign reader_data[r] = word;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (((reserved_hit & writeback_hit) == '0) || merged);
      assert (!(read_valid && register_read_valid && read_qid[2:0] == register_read_qid[2:0]));
      assert (!(doorbell_valid && doorbell_hold == 3'd1) || doorbell_done);
      assert (!(config_request && config_hold == 3'd1) || config_done);
      assert (!writeback_valid || reader[0].behind_writeback == (writeback_qid == reader[0].late_qid));
      assert (!writeback_valid || reader[1].behind_writeback == (writeback_qid == reader[1].late_qid));
      assert (!config_done || reader[0].behind_config == (config_qid == reader[0].late_qid));
      assert (!config_done || reader[1].behind_config == (config_qid == reader[1].late_qid));
      assert ((writeback_hit & ~selection_bank) == '0);
      assert (doorbell_done == |doorbell_go);
      assert (config_done == |config_go);
      assert (!config_valid || config_line == bank_decode(1'b1, config_qid[2:0]));
      assert (!(doorbell_aged && !doorbell_done && commit_reserve_valid && commit_reserve_qid[2:0] == doorbell_qid[2:0]));
      assert (!(config_aged && !config_done && commit_reserve_valid && commit_reserve_qid[2:0] == config_qid[2:0]));
    end
  end

endmodule
