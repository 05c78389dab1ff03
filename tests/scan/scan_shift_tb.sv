`timescale 1ns/1ps
// Shift bench that flushes a random pattern through every scan chain of a txsch netlist.
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MIN_CHECKED = 128;
  localparam int EXTRA_CYCLES = 256;
  localparam int MAX_CYCLES = 16384;

  // PORTS

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  wire         db_ready;
  wire         fetch_req_valid;
  wire  [47:0] fetch_req_data;
  wire         grant_valid;
  wire  [31:0] grant_data;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  txsch dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .db_valid        (1'b0),
    .db_ready        (db_ready),
    .db_qid          (10'd0),
    .db_pidx         (16'd0),
    .fetch_req_valid (fetch_req_valid),
    .fetch_req_ready (1'b0),
    .fetch_req_data  (fetch_req_data),
    .fetch_cpl_valid (1'b0),
    .fetch_cpl_data  (34'd0),
    .grant_valid     (grant_valid),
    .grant_ready     (1'b0),
    .grant_data      (grant_data),
    .reg_clk         (reg_clk),
    .reg_rst_n       (1'b1),
    .reg_req         (1'b0),
    .reg_we          (1'b0),
    .reg_addr        (12'd0),
    .reg_wdata       (32'd0),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata)
  );

  // CLOCKS

  always #5 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  // PATTERNS

  int     traced_length [CHAINS];
  int     traced_parity [CHAINS];
  int     longest;
  int     cycles;
  logic   pattern [CHAINS][MAX_CYCLES];
  logic   observed [CHAINS][MAX_CYCLES];

  // First sample at which scan_out[sink] follows the pattern of scan_in[source]
  // with the given inversion to the end of the run, or -1. The chain length is
  // one more than this sample's index.
  function int match_delay(int source, int sink, int inverted);
    int found;
    int delay;
    int cycle;
    found = -1;
    delay = 0;
    while (found < 0 && delay <= cycles - MIN_CHECKED) begin
      cycle = delay;
      while (cycle < cycles && observed[sink][cycle] === (pattern[source][cycle - delay] ^ inverted[0])) begin
        cycle++;
      end
      if (cycle == cycles) begin
        found = delay;
      end
      delay++;
    end
    return found;
  endfunction

  int failures = 0;

  initial begin
    if (!$value$plusargs("longest=%d", longest)) begin
      $display("FAIL no +longest given");
      $finish;
    end
    cycles = longest + EXTRA_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
      $finish;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      integer chain_seed;
      traced_length[chain] = -1;
      traced_parity[chain] = -1;
      if ($value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        traced_length[chain] = value;
      end
      if ($value$plusargs($sformatf("parity%0d=%%d", chain), value)) begin
        traced_parity[chain] = value;
      end
      chain_seed = 32'h5ca7_0000 + chain * 7919;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain][cycle] = $random(chain_seed) & 1;
      end
    end

    // SHIFT
    // Inputs change and outputs are sampled at the falling edge, half a
    // period clear of the capturing edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
    end

    // CHECK
    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay;
      int inverted;
      int unknown;
      delay = -1;
      inverted = 0;
      for (int polarity = 0; polarity < 2 && delay < 0; polarity++) begin
        delay = match_delay(chain, chain, polarity);
        inverted = polarity;
      end

      if (delay < 0) begin
        unknown = 0;
        for (int cycle = cycles - MIN_CHECKED; cycle < cycles; cycle++) begin
          if (observed[chain][cycle] !== 1'b0 && observed[chain][cycle] !== 1'b1) begin
            unknown++;
          end
        end
        $display("FAIL chain %0d: its pattern never reaches scan_out[%0d] (%0d of the last %0d samples are X or Z)",
                 chain, chain, unknown, MIN_CHECKED);
        for (int other = 0; other < CHAINS; other++) begin
          for (int polarity = 0; polarity < 2; polarity++) begin
            int other_delay;
            other_delay = other == chain ? -1 : match_delay(other, chain, polarity);
            if (other_delay >= 0) begin
              $display("     scan_out[%0d] carries the pattern of scan_in[%0d] after %0d cycles", chain, other, other_delay + 1);
            end
          end
        end
        failures++;
      end else if (traced_length[chain] >= 0 && delay + 1 != traced_length[chain]) begin
        $display("FAIL chain %0d: pattern returns after %0d cycles, the netlist has %0d flops",
                 chain, delay + 1, traced_length[chain]);
        failures++;
      end else if (traced_parity[chain] >= 0 && inverted != traced_parity[chain]) begin
        $display("FAIL chain %0d: output is %0s, the netlist implies %0s", chain,
                 inverted ? "inverted" : "true", traced_parity[chain] ? "inverted" : "true");
        failures++;
      end else if (traced_length[chain] < 0) begin
        $display("FAIL chain %0d: pattern returns after %0d cycles, but the netlist trace failed", chain, delay + 1);
        failures++;
      end else begin
        $display("chain %0d: pattern returns after %0d cycles, %0s, %0d bits checked",
                 chain, delay + 1, inverted ? "inverted" : "true", cycles - delay);
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL (%0d chains)", failures);
    end
    $finish;
  end

endmodule
