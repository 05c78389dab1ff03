// Doorbell intake: holds one accepted doorbell until its pidx write is performed.
module txsch_doorbell (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_done,

  input  logic        db_valid,
  output logic        db_ready,
  input  logic [9:0]  db_qid,
  input  logic [15:0] db_pidx,

  output logic        write_valid,
  output logic [9:0]  write_qid,
  output logic [15:0] write_pidx,
  input  logic        write_done,

  output logic        set_valid,
  output logic [9:0]  set_qid
);

  logic accept;
  logic held_next;

  assign accept = db_valid & db_ready;
  assign held_next = (write_valid & ~write_done) | accept;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      db_ready <= 1'b0;
    end else begin
      write_valid <= held_next;
      db_ready <= init_done & ~held_next;
    end
  end

  // PORT REGISTER
  always_ff @(posedge clk) begin
    if (accept) begin
      write_qid <= db_qid;
      write_pidx <= db_pidx;
    end
  end

  // READY SET
  assign set_valid = write_done;
  assign set_qid = write_qid;

endmodule
