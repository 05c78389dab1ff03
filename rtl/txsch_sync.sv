// Two-flop synchronizer.
module txsch_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Only the second stage is reset, so no logic sits in front of the first stage.
  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;

  always_ff @(posedge clk) begin
    first_stage <= d;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_stage <= '0;
    end else begin
      second_stage <= first_stage;
    end
  end

  assign q = second_stage;

endmodule
