// Register port on reg_clk, the requesting half of the crossing into the clk domain.
module txsch_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        cdc_req,
  output logic        cdc_we,
  output logic [11:0] cdc_addr,
  output logic [31:0] cdc_wdata,
  input  logic        cdc_ack,
  input  logic        cdc_busy,
  input  logic [31:0] cdc_rdata
);

  // SYNCHRONIZERS
  // Tied out of reset because they must keep following the clk side through a reset of
  // reg_clk alone. After such a reset the clk side may still be busy with the dropped access.
  logic [1:0] clk_side;
  logic       ack_seen;
  logic       busy_seen;

  txsch_sync #(
    .WIDTH (2)
  ) clk_side_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     ({cdc_busy, cdc_ack}),
    .q     (clk_side)
  );

  assign ack_seen = clk_side[0];
  assign busy_seen = clk_side[1];

  // HANDSHAKE
  // reg_rst_n clears the acknowledge register one edge after this side enters reset,
  // so the port's acknowledge is gated by it as well: no access is acknowledged in a
  // cycle in which this side is in reset.
  logic start;
  logic finish;
  logic ack_held;

  assign reg_ack = ack_held & reg_rst_n;
  assign start = reg_rst_n & reg_req & ~ack_held & ~cdc_req & ~ack_seen & ~busy_seen;
  assign finish = cdc_req & ack_seen;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      cdc_req <= 1'b0;
      ack_held <= 1'b0;
    end else begin
      if (start) begin
        cdc_req <= 1'b1;
      end else if (finish) begin
        cdc_req <= 1'b0;
      end
      if (finish) begin
        ack_held <= 1'b1;
      end else if (!reg_req) begin
        ack_held <= 1'b0;
      end
    end
  end

  // REQUEST AND READ DATA
  // The request fields stay put until the next start, which the clk side's busy flag holds
  // off until that side has finished with them.
  always_ff @(posedge reg_clk) begin
    if (start) begin
      cdc_we <= reg_we;
      cdc_addr <= reg_addr;
      cdc_wdata <= reg_wdata;
    end
    if (finish) begin
      reg_rdata <= cdc_rdata;
    end
  end

endmodule
