// Register channel port

module reg_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        req,
  input  logic [1:0]  op,
  input  logic [15:0] addr,
  input  logic [63:0] wdata,
  output logic        start,
  output logic [1:0]  cmd_op,
  output logic [15:0] cmd_addr,
  output logic [63:0] cmd_wdata,
  input  logic        done,
  input  logic [63:0] done_rdata,
  input  logic        done_err,
  output logic        ack,
  output logic [63:0] rdata,
  output logic        err
);

  logic req_sync;
  logic busy;
  logic accept;

  sync_bit req_sync_bit (
    .clk(clk),
    .d(req),
    .q(req_sync)
  );

  assign accept = req_sync & ~ack & ~busy;

  // Track the request in service
  always_ff @(posedge clk) begin
    if (rst) begin
      start <= 1'b0;
      busy <= 1'b0;
      ack <= 1'b0;
    end else begin
      start <= accept;
      if (accept) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
      if (done) begin
        ack <= 1'b1;
      end else if (~req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // Capture the command once the synchronized request is seen
  always_ff @(posedge clk) begin
    if (accept) begin
      cmd_op <= op;
      cmd_addr <= addr;
      cmd_wdata <= wdata;
    end
  end

  // Hold the answer while acknowledging
  always_ff @(posedge clk) begin
    if (done) begin
      rdata <= done_rdata;
      err <= done_err;
    end
  end

endmodule
