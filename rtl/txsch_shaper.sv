// Token buckets of the 32 shaper classes.
module txsch_shaper (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [31:0]  cfg_shaped,
  input  logic [511:0] cfg_rate,
  input  logic [767:0] cfg_burst,

  input  logic         charge_valid,
  input  logic [4:0]   charge_class,
  input  logic [15:0]  charge_bytes,
  output logic         charge_overdraw,

  output logic [31:0]  overdrawn,
  output logic         wake_valid,
  output logic [4:0]   wake_class,
  output logic [799:0] level
);

  // Levels are 25-bit two's complement. A class is overdrawn only while fewer than SLOTS
  // selections that passed the bucket check are charged, so a level never falls below
  // -64 x 65,535 and needs no floor.

  // REFILL SCHEDULE
  // A refill takes three cycles. The level, rate and burst of select_class are registered,
  // the new level of prepare_class is formed, and it lands as the level of refill_class.
  logic [4:0]  select_class;
  logic [4:0]  prepare_class;
  logic [4:0]  refill_class;
  logic [31:0] refill_select;          // one-hot of refill_class

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_class <= 5'd2;
      prepare_class <= 5'd1;
      refill_class <= 5'd0;
      refill_select <= 32'd1;
    end else begin
      select_class <= select_class + 5'd1;
      prepare_class <= select_class;
      refill_class <= prepare_class;
      refill_select <= {refill_select[30:0], refill_select[31]};
    end
  end

  // CHARGED LEVEL
  logic signed [24:0] level_q [32];
  logic signed [24:0] refilled;
  logic signed [24:0] stored_level;
  logic signed [24:0] charged_level;
  logic               charge_shaped;
  logic               charge_taken;

  always_comb begin
    stored_level = level_q[charge_class];
    charge_shaped = cfg_shaped[charge_class];
    charge_taken = charge_valid & charge_shaped;
    if (charge_class == refill_class) begin
      charged_level = refilled;
    end else begin
      charged_level = stored_level;
    end
  end

  // CHARGE SUBTRACT
  // Carry-select in three parts, so the borrow crosses two multiplexers instead of 25 bits.
  // The charge is 16 bits wide, so the top part takes only the borrow, and its decrement is
  // written as a zero detect per bit to keep it off a ripple chain.
  logic [8:0]         low_part;
  logic [8:0]         middle_part;
  logic [8:0]         middle_part_borrowed;
  logic [8:0]         top_part_borrowed;
  logic [8:0]         middle_result;
  logic [8:0]         top_result;
  logic signed [24:0] charged_after;

  always_comb begin
    low_part = {1'b0, charged_level[7:0]} - {1'b0, charge_bytes[7:0]};
    middle_part = {1'b0, charged_level[15:8]} - {1'b0, charge_bytes[15:8]};
    middle_part_borrowed = {1'b0, charged_level[15:8]} - {1'b0, charge_bytes[15:8]} - 9'd1;
    for (int j = 0; j < 9; j++) begin
      top_part_borrowed[j] = charged_level[16 + j] ^ ~(|(charged_level[24:16] & ((9'd1 << j) - 9'd1)));
    end
    if (low_part[8]) begin
      middle_result = middle_part_borrowed;
    end else begin
      middle_result = middle_part;
    end
    if (middle_result[8]) begin
      top_result = top_part_borrowed;
    end else begin
      top_result = charged_level[24:16];
    end
    charged_after = {top_result, middle_result[7:0], low_part[7:0]};
  end

  // OVERDRAW FLAG
  // The sign of the charged level is found by a 16-bit compare beside the subtract, because
  // the commit unit squashes on this flag in the same cycle.
  logic charged_below;

  // The 16-bit compare is merged pairwise from the top in four levels. Each level
  // is kept as a net, because synthesis otherwise folds the tree into a chain.
  (* keep *) logic [4:0][15:0] compare_lower;
  (* keep *) logic [4:0][15:0] compare_equal;

  assign compare_lower[0] = ~charged_level[15:0] & charge_bytes;
  assign compare_equal[0] = ~(charged_level[15:0] ^ charge_bytes);

  for (genvar level = 0; level < 4; level++) begin : compare_level
    localparam int WIDTH = 1 << level;

    for (genvar j = 0; j < 16; j++) begin : compare_bit
      if (j % (2 * WIDTH) == 0) begin : merge
        assign compare_lower[level + 1][j] = compare_lower[level][j + WIDTH] | (compare_equal[level][j + WIDTH] & compare_lower[level][j]);
        assign compare_equal[level + 1][j] = compare_equal[level][j + WIDTH] & compare_equal[level][j];
      end else begin : pass
        assign compare_lower[level + 1][j] = compare_lower[level][j];
        assign compare_equal[level + 1][j] = compare_equal[level][j];
      end
    end
  end

  always_comb begin
    charged_below = charged_level[24] | (~(|charged_level[23:16]) & compare_lower[4][0]);
    charge_overdraw = charge_taken & charged_below;
  end

  // CHARGE DECODE
  logic [31:0] charge_hit;

  always_comb begin
    charge_hit = '0;
    charge_hit[charge_class] = charge_taken;
  end

  // REFILL SELECT
  // The class multiplexers run a cycle ahead, so a configuration write reaches the refill up
  // to two cycles late. A charge of select_class in this cycle is taken into its level here.
  logic [15:0]        selected_rate;
  logic [23:0]        selected_burst;
  logic signed [24:0] selected_level;
  logic               charge_on_select;

  assign charge_on_select = charge_taken & (charge_class == select_class);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected_rate <= '0;
      selected_burst <= '0;
      selected_level <= '0;
    end else begin
      selected_rate <= cfg_rate[16*select_class +: 16];
      selected_burst <= cfg_burst[24*select_class +: 24];
      if (charge_on_select) begin
        selected_level <= charged_after;
      end else begin
        selected_level <= level_q[select_class];
      end
    end
  end

  // REFILL CLAMP
  // The gain is min(rate, burst - level), and 0 at or above the burst. The three outcomes are
  // formed side by side with a charge of this cycle already taken off, so the clamp only
  // chooses among them.
  logic signed [25:0] level_wide;
  logic signed [25:0] rate_wide;
  logic signed [25:0] burst_wide;
  logic signed [25:0] refill_debit;
  logic signed [25:0] refill_room;
  logic signed [24:0] level_with_rate;
  logic signed [24:0] level_kept;
  logic signed [24:0] level_at_burst;
  logic               rate_fits;
  logic               above_burst;
  logic signed [24:0] next_refilled;

  always_comb begin
    level_wide = 26'(selected_level);
    rate_wide = 26'(selected_rate);
    burst_wide = 26'(selected_burst);
    if (charge_taken && charge_class == prepare_class) begin
      refill_debit = 26'(charge_bytes);
    end else begin
      refill_debit = '0;
    end
    refill_room = burst_wide - level_wide - rate_wide;
    rate_fits = (refill_room >= 0);
    above_burst = (level_wide > burst_wide);
    level_with_rate = 25'(level_wide + rate_wide - refill_debit);
    level_kept = 25'(level_wide - refill_debit);
    level_at_burst = 25'(burst_wide - refill_debit);
    if (rate_fits) begin
      next_refilled = level_with_rate;
    end else if (above_burst) begin
      next_refilled = level_kept;
    end else begin
      next_refilled = level_at_burst;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refilled <= '0;
    end else begin
      refilled <= next_refilled;
    end
  end

  // LEVELS
  logic signed [24:0] current [32];
  logic signed [24:0] level_next [32];
  logic [31:0]        level_enable;
  logic [31:0]        level_clk;

  for (genvar c = 0; c < 32; c++) begin : bucket
    assign current[c] = refill_select[c] ? refilled : level_q[c];
    assign level_next[c] = charge_hit[c] ? charged_after : current[c];
    assign level_enable[c] = ~rst_n | charge_hit[c] | refill_select[c];

    txsch_clock_gate level_gate (
      .clk         (clk),
      .enable      (level_enable[c]),
      .test_enable (scan_en),
      .gated_clk   (level_clk[c])
    );

    logic signed [24:0] stored;

    always_ff @(posedge level_clk[c]) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= level_next[c];
      end
    end

    assign level_q[c] = stored;
    assign level[25*c +: 25] = stored;
  end

  // OVERDRAW FLAGS
  logic [31:0] next_overdrawn;
  logic [31:0] recovered;

  always_comb begin
    for (int c = 0; c < 32; c++) begin
      next_overdrawn[c] = cfg_shaped[c] & level_next[c][24];
    end
    recovered = overdrawn & ~next_overdrawn;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overdrawn <= '0;
    end else begin
      overdrawn <= next_overdrawn;
    end
  end

  // WAKE QUEUE
  // Recoveries wait in a pending bit per class and leave one per cycle in round-robin order.
  // Bit j tells whether any bit below j is set, from OR trees over groups of four bits
  // rather than a ripple chain.
  function automatic logic [31:0] set_below(input logic [31:0] bits);
    logic [7:0]  nibble_any;
    logic [7:0]  nibble_before;
    logic [31:0] below;
    for (int n = 0; n < 8; n++) begin
      nibble_any[n] = |bits[4*n +: 4];
    end
    for (int n = 0; n < 8; n++) begin
      nibble_before[n] = |(nibble_any & ((8'd1 << n) - 8'd1));
    end
    for (int j = 0; j < 32; j++) begin
      below[j] = nibble_before[j / 4] | (|(bits[4*(j/4) +: 4] & ((4'd1 << (j % 4)) - 4'd1)));
    end
    return below;
  endfunction

  logic [31:0] pending;
  logic [31:0] wake_after;
  logic [31:0] request_later;
  logic [31:0] chosen_later;
  logic [31:0] chosen_first;
  logic [31:0] chosen;
  logic        found;
  logic [4:0]  chosen_class;

  always_comb begin
    request_later = pending & wake_after;
    chosen_later = request_later & ~set_below(request_later);
    chosen_first = pending & ~set_below(pending);
    if (|request_later) begin
      chosen = chosen_later;
    end else begin
      chosen = chosen_first;
    end
    found = |pending;
    chosen_class = '0;
    for (int c = 0; c < 32; c++) begin
      chosen_class = chosen_class | (5'(c) & {5{chosen[c]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      wake_after <= '1;
      wake_valid <= 1'b0;
    end else begin
      pending <= (pending & ~chosen) | recovered;
      wake_valid <= found;
      if (found) begin
        wake_after <= set_below(chosen);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (found) begin
      wake_class <= chosen_class;
    end
  end

endmodule
