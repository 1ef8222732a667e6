// Register channel engine

module ring_channel
  import fea_pkg::*;
#(
  parameter int CONFIG_WIDTH = 13
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    enable,
  input  logic                    ring_wait,
  input  logic [1:0]              ring_op,
  input  logic [15:0]             ring_addr,
  input  logic                    timeout,
  input  logic                    config_write,
  input  logic [CONFIG_WIDTH-1:0] config_value,
  output logic                    req,
  output logic [1:0]              op,
  output logic [15:0]             addr,
  output logic [CONFIG_WIDTH-1:0] load_value,
  input  logic                    ack,
  input  logic                    cfg_valid,
  input  logic                    in_reset,
  output logic                    domain_reset,
  output logic                    load_pending,
  output logic                    stale,
  output logic                    answer
);

  logic ack_sync;
  logic valid_sync;
  logic load_flag;
  logic idle;
  logic load_due;
  logic issue_ring;
  logic issue_load;

  // domain flags
  sync_bit ack_sync_bit (
    .clk(clk),
    .d(ack),
    .q(ack_sync)
  );

  sync_bit valid_sync_bit (
    .clk(clk),
    .d(cfg_valid),
    .q(valid_sync)
  );

  sync_bit reset_sync_bit (
    .clk(clk),
    .d(in_reset),
    .q(domain_reset)
  );

  // Issue only after the previous acknowledge is seen low
  assign idle = enable & ~req & ~ack_sync;
  assign load_due = ~domain_reset & (load_flag | ~valid_sync);
  assign issue_ring = idle & ring_wait;
  assign issue_load = idle & ~ring_wait & load_due;

  assign load_pending = load_flag | (~valid_sync & ~domain_reset) | (req & (op == OP_LOAD));
  assign answer = req & ack_sync & ~stale & (op != OP_LOAD);

  // handshake and load state
  always_ff @(posedge clk) begin
    if (rst) begin
      req <= 1'b0;
      stale <= 1'b0;
      load_flag <= 1'b1;
    end else begin
      if (issue_ring | issue_load) begin
        req <= 1'b1;
      end else if (ack_sync) begin
        req <= 1'b0;
      end

      // Keep a timed-out request raised so the late acknowledge still pairs with it
      if (ack_sync) begin
        stale <= 1'b0;
      end else if (timeout & req & (op != OP_LOAD)) begin
        stale <= 1'b1;
      end

      load_flag <= config_write | (load_flag & ~issue_load);
    end
  end

  // request fields
  always_ff @(posedge clk) begin
    if (issue_ring) begin
      op <= ring_op;
      addr <= ring_addr;
    end else if (issue_load) begin
      op <= OP_LOAD;
    end
    if (issue_load) begin
      load_value <= config_value;
    end
  end

endmodule
