// Unit bench of the shaper against a per-class reference.
module shaper_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [31:0]  cfg_shaped;
  logic [511:0] cfg_rate;
  logic [767:0] cfg_burst;
  logic         charge_valid;
  logic [4:0]   charge_class;
  logic [31:0]  charge_select;
  logic [15:0]  charge_bytes;
  logic         charge_overdraw;
  logic [31:0]  overdrawn;
  logic         wake_valid;
  logic [4:0]   wake_class;
  logic [799:0] level;

  assign charge_select = 32'd1 << charge_class;

  txsch_shaper dut (.*);

  always #5 clk = ~clk;

  // REFERENCE STATE
  int       model_level [32];
  bit [31:0] model_overdrawn;
  bit [31:0] model_pending;
  int       model_wake_pointer;
  bit       model_wake_valid;
  int       model_wake_class;
  int       refill_class;
  int       gain;

  int errors = 0;
  int overdraws = 0;
  int wakes = 0;
  int clamps = 0;
  int held = 0;                          // refills of a level above its burst
  int exact_charges = 0;

  function automatic int rate_of(input int c);
    return int'(cfg_rate[16*c +: 16]);
  endfunction

  function automatic int burst_of(input int c);
    return int'(cfg_burst[24*c +: 24]);
  endfunction

  function automatic int gain_of(input int c);
    if (model_level[c] + rate_of(c) <= burst_of(c)) begin
      return rate_of(c);
    end else if (model_level[c] <= burst_of(c)) begin
      clamps++;
      return burst_of(c) - model_level[c];
    end
    held++;
    return 0;
  endfunction

  // One clock of the reference; also checks the combinational overdraw flag
  task automatic model_step();
    int current [32];
    bit [31:0] next_overdrawn;
    bit expected_overdraw;
    bit found;
    int c;
    for (int k = 0; k < 32; k++) begin
      current[k] = model_level[k];
    end
    // The gain prepared in the previous cycle lands now; the next one is clamped against the
    // level at the start of this cycle.
    current[refill_class] = model_level[refill_class] + gain;
    gain = gain_of((refill_class + 1) % 32);
    expected_overdraw = 1'b0;
    if (charge_valid && cfg_shaped[charge_class]) begin
      current[charge_class] = current[charge_class] - int'(charge_bytes);
      expected_overdraw = current[charge_class] < 0;
    end
    if (charge_overdraw !== expected_overdraw) begin
      errors++;
      if (errors < 10) begin
        $display("ERROR overdraw flag of class %0d: got %0b expected %0b", charge_class, charge_overdraw,
                 expected_overdraw);
      end
    end
    if (expected_overdraw) begin
      overdraws++;
    end
    for (int k = 0; k < 32; k++) begin
      model_level[k] = current[k];
      next_overdrawn[k] = cfg_shaped[k] && current[k] < 0;
    end

    found = 1'b0;
    model_wake_valid = 1'b0;
    for (int k = 0; k < 32; k++) begin
      c = (model_wake_pointer + k) % 32;
      if (!found && model_pending[c]) begin
        found = 1'b1;
        model_pending[c] = 1'b0;
        model_wake_valid = 1'b1;
        model_wake_class = c;
        model_wake_pointer = (c + 1) % 32;
      end
    end
    model_pending = model_pending | (model_overdrawn & ~next_overdrawn);
    model_overdrawn = next_overdrawn;
    refill_class = (refill_class + 1) % 32;
  endtask

  task automatic step();
    #4;
    model_step();
    @(posedge clk);
    #1;
    for (int k = 0; k < 32; k++) begin
      if (int'($signed(level[25*k +: 25])) != model_level[k]) begin
        errors++;
        if (errors < 10) begin
          $display("ERROR level of class %0d: got %0d expected %0d", k, $signed(level[25*k +: 25]),
                   model_level[k]);
        end
      end
    end
    if (overdrawn !== model_overdrawn) begin
      errors++;
      if (errors < 10) begin
        $display("ERROR overdrawn flags: got %h expected %h", overdrawn, model_overdrawn);
      end
    end
    if (wake_valid !== model_wake_valid || (model_wake_valid && wake_class !== 5'(model_wake_class))) begin
      errors++;
      if (errors < 10) begin
        $display("ERROR wake: got %0b %0d expected %0b %0d", wake_valid, wake_class, model_wake_valid,
                 model_wake_class);
      end
    end
    if (wake_valid) begin
      wakes++;
    end
    @(negedge clk);
    charge_valid = 1'b0;
  endtask

  initial begin
    cfg_shaped = '0;
    cfg_rate = '0;
    cfg_burst = '0;
    charge_valid = 1'b0;
    charge_class = '0;
    charge_bytes = '0;
    for (int k = 0; k < 32; k++) begin
      model_level[k] = 0;
    end
    model_overdrawn = '0;
    model_pending = '0;
    model_wake_pointer = 0;
    refill_class = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // The refill pipeline leaves reset empty, so class 0 gains nothing in the first cycle.
    gain = 0;

    // Classes 0 to 7 shaped with small rates, so that charges overdraw them often. Each class
    // is set up away from its refill, which was prepared with the earlier settings.
    for (int k = 0; k < 32; k++) begin
      int c;
      c = (refill_class + 16) % 32;
      cfg_shaped[c] = (c < 8);
      cfg_rate[16*c +: 16] = 16'($urandom_range(50, 400));
      cfg_burst[24*c +: 24] = 24'($urandom_range(0, 3000));
      step();
    end

    // OVERDRAW AND RECOVERY OF ONE CLASS
    repeat (64) step();
    charge_valid = 1'b1;
    charge_class = 5'd2;
    charge_bytes = 16'd9000;
    step();
    if (!overdrawn[2]) begin
      errors++;
      $display("ERROR directed: class 2 not overdrawn after a 9,000-byte charge");
    end
    while (overdrawn[2]) begin
      step();
    end
    step();
    if (!(wake_valid && wake_class == 5'd2)) begin
      errors++;
      $display("ERROR directed: no wake of class 2 in the cycle after its recovery");
    end

    // SEVERAL RECOVERIES IN ONE CYCLE
    for (int k = 0; k < 4; k++) begin
      charge_valid = 1'b1;
      charge_class = 5'(k);
      charge_bytes = 16'd20000;
      step();
    end
    cfg_shaped[3:0] = 4'b0000;
    step();
    repeat (6) step();
    cfg_shaped[3:0] = 4'b1111;

    // CHARGE OF EXACTLY THE LEVEL
    // The bucket ends at 0, which is not overdrawn, including on a cycle that lands a refill.
    for (int k = 0; k < 96; k++) begin
      int expected_level;
      expected_level = model_level[5];
      if (refill_class == 5) begin
        expected_level = expected_level + gain;
      end
      if (expected_level > 0 && expected_level < 65536) begin
        charge_valid = 1'b1;
        charge_class = 5'd5;
        charge_bytes = 16'(expected_level);
        exact_charges++;
      end
      step();
    end

    // RANDOM TRAFFIC
    for (int cycle = 0; cycle < 50000; cycle++) begin
      // Heavy and light phases, so that buckets both drain and recover
      if ((cycle / 500) % 4 == 0 && $urandom_range(0, 1) == 0) begin
        charge_valid = 1'b1;
        charge_class = 5'($urandom_range(0, 11));
        charge_bytes = ($urandom_range(0, 15) == 0) ? 16'($urandom) : 16'($urandom_range(0, 800));
      end else if ($urandom_range(0, 7) == 0) begin
        charge_valid = 1'b1;
        charge_class = 5'($urandom_range(0, 11));
        charge_bytes = 16'($urandom_range(0, 60));
      end
      // Configuration of the classes refilled in this cycle and the next two is left alone,
      // because their refills were prepared with earlier settings.
      if ($urandom_range(0, 199) == 0) begin
        int c;
        c = $urandom_range(0, 31);
        if ((c - refill_class + 32) % 32 > 2) begin
          cfg_shaped[c] = ~cfg_shaped[c];
          cfg_rate[16*c +: 16] = 16'($urandom_range(0, 600));
          cfg_burst[24*c +: 24] = 24'($urandom_range(0, 5000));
        end
      end
      step();
    end

    $display("shaper_tb: %0d overdraws, %0d wakes, %0d clamped refills, %0d refills above burst, %0d exact charges, %0d errors",
             overdraws, wakes, clamps, held, exact_charges, errors);
    if (errors == 0) begin
      $display("PASS shaper_tb");
    end else begin
      $display("FAIL shaper_tb");
    end
    $finish;
  end

endmodule
