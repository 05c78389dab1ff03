// Token buckets of the 32 shaper classes.
module txsch_shaper (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [31:0]  cfg_shaped,
  input  logic [511:0] cfg_rate,
  input  logic [767:0] cfg_burst,

  input  logic         charge_valid,
  input  logic [31:0]  charge_select,   // one-hot class of the charge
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
  // A refill takes three cycles. The level, rate and burst of the selected class are
  // registered, the new level of the class after it is formed, and it lands as the level
  // of the refilled class. All three are one-hot rotations of one register.
  logic [31:0] refill_select;
  logic [31:0] prepare_select;
  logic [31:0] class_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_select <= 32'd1;
    end else begin
      refill_select <= {refill_select[30:0], refill_select[31]};
    end
  end

  assign prepare_select = {refill_select[30:0], refill_select[31]};
  assign class_select = {refill_select[29:0], refill_select[31:30]};

  // CHARGED LEVEL
  // The class select is one-hot from the commit register, so the level is an AND-OR of
  // flops. The class whose refill lands in this cycle takes the refilled value instead.
  logic signed [24:0] level_q [32];
  logic signed [24:0] current [32];
  logic signed [24:0] refilled;
  logic signed [24:0] charged_level;
  logic               charge_shaped;
  logic               charge_taken;
  logic               charge_on_prepare;
  logic               charge_on_select;

  for (genvar c = 0; c < 32; c++) begin : refill_merge
    assign current[c] = refill_select[c] ? refilled : level_q[c];
  end

  always_comb begin
    charge_on_prepare = |(charge_select & prepare_select);
    charge_on_select = |(charge_select & class_select);
    charge_shaped = |(charge_select & cfg_shaped);
    charge_taken = charge_valid & charge_shaped;
  end

  // The level multiplexer is an OR of eight kept groups of four, so that synthesis does not
  // chain the 32-way OR
  (* keep *) logic [7:0][24:0] level_group;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      level_group[g] = '0;
      for (int c = 4 * g; c < 4 * g + 4; c++) begin
        level_group[g] = level_group[g] | ({25{charge_select[c]}} & current[c]);
      end
    end
    charged_level = '0;
    for (int g = 0; g < 8; g++) begin
      charged_level = charged_level | level_group[g];
    end
  end

  // CHARGE SUBTRACT
  // The charged level is one of the prefix sums of the clamp adders below
  logic signed [24:0] charged_after;

  // OVERDRAW FLAG
  // Every class compares its own level with the charge, so the overdraw is a one-hot pick
  // of single bits instead of a compare behind the 32-way level multiplexer. Each level of
  // the 16-bit compare trees is kept as a net, because synthesis otherwise folds the trees
  // into chains.
  logic [31:0] class_below;
  logic        charged_below;

  (* keep *) logic [31:0][4:0][15:0] compare_lower;
  (* keep *) logic [31:0][4:0][15:0] compare_equal;

  for (genvar c = 0; c < 32; c++) begin : class_compare
    assign compare_lower[c][0] = ~current[c][15:0] & charge_bytes;
    assign compare_equal[c][0] = ~(current[c][15:0] ^ charge_bytes);

    for (genvar stage = 0; stage < 4; stage++) begin : compare_level
      localparam int WIDTH = 1 << stage;

      for (genvar j = 0; j < 16; j++) begin : compare_bit
        if (j % (2 * WIDTH) == 0) begin : merge
          assign compare_lower[c][stage + 1][j] = compare_lower[c][stage][j + WIDTH] | (compare_equal[c][stage][j + WIDTH] & compare_lower[c][stage][j]);
          assign compare_equal[c][stage + 1][j] = compare_equal[c][stage][j + WIDTH] & compare_equal[c][stage][j];
        end else begin : pass
          assign compare_lower[c][stage + 1][j] = compare_lower[c][stage][j];
          assign compare_equal[c][stage + 1][j] = compare_equal[c][stage][j];
        end
      end
    end

    assign class_below[c] = current[c][24] | (~(|current[c][23:16]) & compare_lower[c][4][0]);
  end

  always_comb begin
    charged_below = |(charge_select & class_below);
    charge_overdraw = charge_taken & charged_below;
  end

  // CHARGE DECODE
  logic [31:0] charge_hit;

  assign charge_hit = charge_select & {32{charge_taken}};

  // REFILL SELECT
  // The class multiplexers run a cycle ahead, so a configuration write reaches the refill up
  // to two cycles late. A charge of the selected class in this cycle is taken into its level
  // here. The burst less the rate is formed here too, so that the clamp only compares.
  logic [15:0]        rate_of_select;
  logic [23:0]        burst_of_select;
  logic signed [24:0] level_of_select;
  logic [15:0]        selected_rate;
  logic [23:0]        selected_burst;
  logic signed [25:0] selected_headroom;
  logic signed [24:0] selected_level;
  logic [25:0]        headroom;

  always_comb begin
    rate_of_select = '0;
    burst_of_select = '0;
    level_of_select = '0;
    for (int c = 0; c < 32; c++) begin
      rate_of_select = rate_of_select | ({16{class_select[c]}} & cfg_rate[16*c +: 16]);
      burst_of_select = burst_of_select | ({24{class_select[c]}} & cfg_burst[24*c +: 24]);
      level_of_select = level_of_select | ({25{class_select[c]}} & level_q[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected_rate <= '0;
      selected_burst <= '0;
      selected_headroom <= '0;
      selected_level <= '0;
    end else begin
      selected_rate <= rate_of_select;
      selected_burst <= burst_of_select;
      selected_headroom <= headroom;
      if (charge_on_select && charge_taken) begin
        selected_level <= charged_after;
      end else begin
        selected_level <= level_of_select;
      end
    end
  end

  // REFILL CLAMP
  // The gain is min(rate, burst - level), and 0 at or above the burst. The clamp chooses
  // among level + rate, level and burst from compares of registers. The three outcomes are
  // also formed with the charge taken off, and a charge of this cycle picks that set last,
  // because it comes late from the commit register.
  logic [25:0] level_wide;
  logic [25:0] rate_wide;
  logic [25:0] burst_wide;
  logic [25:0] charge_inverse;
  logic [25:0] rate_sum;
  logic [25:0] rate_carry;
  logic [24:0] clamped;
  logic [24:0] clamped_charged;
  logic        debit;
  logic        rate_fits;
  logic        above_burst;
  logic [24:0] next_refilled;

  assign level_wide = 26'(selected_level);
  assign rate_wide = 26'(selected_rate);
  assign burst_wide = 26'(selected_burst);
  assign debit = charge_taken & charge_on_prepare;
  assign charge_inverse = ~26'(charge_bytes);
  assign rate_sum = level_wide ^ rate_wide ^ charge_inverse;
  assign rate_carry = ((level_wide & rate_wide) | (level_wide & charge_inverse) | (rate_wide & charge_inverse)) << 1;

  // CLAMP ADDERS
  // Eight 26-bit sums share one Kogge-Stone generate, with every level kept as a net, because
  // synthesis otherwise maps them as ripple chains. A subtraction is an inverted operand
  // with a carry in.
  localparam int SUMS = 8;

  logic [SUMS-1:0][25:0] addend_a;
  logic [SUMS-1:0][25:0] addend_b;
  logic [SUMS-1:0]       carry_in;
  logic [SUMS-1:0][25:0] sum;

  (* keep *) logic [SUMS-1:0][5:0][25:0] sum_generate;
  (* keep *) logic [SUMS-1:0][5:0][25:0] sum_propagate;

  // level + rate
  assign addend_a[0] = level_wide;
  assign addend_b[0] = rate_wide;
  assign carry_in[0] = 1'b0;
  // level - charge
  assign addend_a[1] = level_wide;
  assign addend_b[1] = charge_inverse;
  assign carry_in[1] = 1'b1;
  // charged level - charge
  assign addend_a[2] = 26'(charged_level);
  assign addend_b[2] = charge_inverse;
  assign carry_in[2] = 1'b1;
  // headroom - level, negative when the rate does not fit
  assign addend_a[3] = selected_headroom;
  assign addend_b[3] = ~level_wide;
  assign carry_in[3] = 1'b1;
  // burst - level, negative above the burst
  assign addend_a[4] = burst_wide;
  assign addend_b[4] = ~level_wide;
  assign carry_in[4] = 1'b1;
  // burst - rate of the class selected now
  assign addend_a[5] = 26'(burst_of_select);
  assign addend_b[5] = ~26'(rate_of_select);
  assign carry_in[5] = 1'b1;
  // level + rate - charge, from the carry-save pair
  assign addend_a[6] = rate_sum;
  assign addend_b[6] = rate_carry;
  assign carry_in[6] = 1'b1;
  // burst - charge
  assign addend_a[7] = burst_wide;
  assign addend_b[7] = charge_inverse;
  assign carry_in[7] = 1'b1;

  for (genvar n = 0; n < SUMS; n++) begin : adder
    assign sum_generate[n][0] = addend_a[n] & addend_b[n];
    assign sum_propagate[n][0] = addend_a[n] ^ addend_b[n];

    for (genvar stage = 0; stage < 5; stage++) begin : carry_level
      localparam int DISTANCE = 1 << stage;

      for (genvar j = 0; j < 26; j++) begin : carry_bit
        if (j < DISTANCE) begin : pass
          assign sum_generate[n][stage + 1][j] = sum_generate[n][stage][j];
          assign sum_propagate[n][stage + 1][j] = sum_propagate[n][stage][j];
        end else begin : merge
          assign sum_generate[n][stage + 1][j] = sum_generate[n][stage][j] | (sum_propagate[n][stage][j] & sum_generate[n][stage][j - DISTANCE]);
          assign sum_propagate[n][stage + 1][j] = sum_propagate[n][stage][j] & sum_propagate[n][stage][j - DISTANCE];
        end
      end
    end

    // Carry into bit j, with the carry in merged through the prefix of bits below j
    logic [25:0] carry;

    assign carry[0] = carry_in[n];
    for (genvar j = 1; j < 26; j++) begin : carry_into
      assign carry[j] = sum_generate[n][5][j - 1] | (sum_propagate[n][5][j - 1] & carry_in[n]);
    end

    assign sum[n] = sum_propagate[n][0] ^ carry;
  end

  assign charged_after = sum[2][24:0];
  assign headroom = sum[5];
  assign rate_fits = ~sum[3][25];
  assign above_burst = sum[4][25];

  always_comb begin
    if (rate_fits) begin
      clamped = sum[0][24:0];
      clamped_charged = sum[6][24:0];
    end else if (above_burst) begin
      clamped = level_wide[24:0];
      clamped_charged = sum[1][24:0];
    end else begin
      clamped = burst_wide[24:0];
      clamped_charged = sum[7][24:0];
    end
    if (debit) begin
      next_refilled = clamped_charged;
    end else begin
      next_refilled = clamped;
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
  logic signed [24:0] level_next [32];
  logic [31:0]        level_enable;
  logic [31:0]        level_clk;

  for (genvar c = 0; c < 32; c++) begin : bucket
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

  // The sign of a charged level is taken from its class compare, which settles before the
  // subtract
  always_comb begin
    for (int c = 0; c < 32; c++) begin
      next_overdrawn[c] = cfg_shaped[c] & (charge_hit[c] ? class_below[c] : current[c][24]);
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

  logic [31:0] below_later;
  logic [31:0] below_first;
  logic [4:0]  class_later;
  logic [4:0]  class_first;

  // Both candidates are encoded before the choice. The classes after a one-hot pick are
  // the classes with a request below them, so the pointer reuses the same prefixes.
  always_comb begin
    request_later = pending & wake_after;
    below_later = set_below(request_later);
    below_first = set_below(pending);
    chosen_later = request_later & ~below_later;
    chosen_first = pending & ~below_first;
    class_later = '0;
    class_first = '0;
    for (int c = 0; c < 32; c++) begin
      class_later = class_later | (5'(c) & {5{chosen_later[c]}});
      class_first = class_first | (5'(c) & {5{chosen_first[c]}});
    end
    if (|request_later) begin
      chosen = chosen_later;
      chosen_class = class_later;
    end else begin
      chosen = chosen_first;
      chosen_class = class_first;
    end
    found = |pending;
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
        wake_after <= (|request_later) ? below_later : below_first;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (found) begin
      wake_class <= chosen_class;
    end
  end

endmodule
