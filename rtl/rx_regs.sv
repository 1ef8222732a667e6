// Quad registers and frame

module rx_regs
  import fea_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst,

  input  logic                                        reg_req,
  input  logic [1:0]                                  reg_op,
  input  logic [15:0]                                 reg_addr,
  input  logic [63:0]                                 reg_wdata,
  output logic                                        reg_ack,
  output logic [63:0]                                 reg_rdata,
  output logic                                        reg_err,
  output logic                                        cfg_valid,

  output logic                                        word_valid,
  output logic [POS_W-1:0]                            word_position,
  output logic [ORDER_W-1:0]                          word_ordering,
  output logic [LANES_PER_QUAD-1:0]                   word_select,
  output logic [LANES_PER_QUAD-1:0]                   word_restart,

  input  logic [LANES_PER_QUAD-1:0][RAW_COUNT_W-1:0]  error_counts,
  input  logic [LANES_PER_QUAD-1:0]                   locked,
  input  logic                                        overflow
);

  // Position of a word that belongs to no pair
  localparam logic [POS_W-1:0] NO_PAIR = POS_W'(PAIR_WORDS);

  logic                      start;
  logic [1:0]                cmd_op;

  // The ring decodes the high address byte, and a load uses a few data bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]               cmd_addr;
  logic [63:0]               cmd_wdata;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                      serve;
  logic [7:0]                offset;
  logic [1:0]                lane;
  logic [63:0]               status;
  logic [63:0]               result;
  logic                      failed;
  logic [LANES_PER_QUAD-1:0] wanted_select;
  logic [ORDER_W-1:0]        wanted_ordering;
  logic [POS_W-1:0]          wanted_start;

  logic [LANES_PER_QUAD-1:0] prbs_select;
  logic [ORDER_W-1:0]        ordering;
  logic [POS_W-1:0]          frame_start;

  logic                      live;
  logic [POS_W-1:0]          count;
  logic [LANES_PER_QUAD-1:0] select_used;
  logic [ORDER_W-1:0]        order_used;
  logic [POS_W-1:0]          start_used;
  logic                      outside;
  logic                      boundary;
  logic                      moved;
  logic [LANES_PER_QUAD-1:0] select_next;
  logic [ORDER_W-1:0]        order_next;
  logic [POS_W-1:0]          start_next;
  logic [POS_W:0]            offset_in_pair;
  logic [POS_W-1:0]          position;
  logic                      outside_next;

  reg_port u_port (
    .clk       (clk),
    .rst       (rst),
    .req       (reg_req),
    .op        (reg_op),
    .addr      (reg_addr),
    .wdata     (reg_wdata),
    .start     (start),
    .cmd_op    (cmd_op),
    .cmd_addr  (cmd_addr),
    .cmd_wdata (cmd_wdata),
    .done      (serve),
    .done_rdata(result),
    .done_err  (failed),
    .ack       (reg_ack),
    .rdata     (reg_rdata),
    .err       (reg_err)
  );

  // Serve each request in the cycle after its start
  always_ff @(posedge clk) begin
    if (rst) begin
      serve <= 1'b0;
    end else begin
      serve <= start;
    end
  end

  // Clamp the loaded values to the supported range
  assign wanted_select = cmd_wdata[3:0];
  assign wanted_ordering = 32'(cmd_wdata[11:8]) >= NUM_ORDERINGS ? ORDER_W'(NUM_ORDERINGS - 1)
                                                                  : cmd_wdata[11:8];
  assign wanted_start = 32'(cmd_wdata[20:16]) >= PAIR_WORDS ? POS_W'(PAIR_WORDS - 1)
                                                            : cmd_wdata[20:16];

  // Configuration waiting for the next pair boundary
  always_ff @(posedge clk) begin
    if (rst) begin
      prbs_select <= PRBS_SEL_RESET;
      ordering <= '0;
      frame_start <= '0;
      cfg_valid <= 1'b0;
    end else if (serve && cmd_op == OP_LOAD) begin
      prbs_select <= wanted_select;
      ordering <= wanted_ordering;
      frame_start <= wanted_start;
      cfg_valid <= 1'b1;
    end
  end

  // Apply the loaded configuration at the first word of a pair
  assign boundary = count == start_used;
  assign moved = boundary & (frame_start != start_used);
  assign select_next = boundary ? prbs_select : select_used;
  assign order_next = boundary ? ordering : order_used;
  assign start_next = boundary ? frame_start : start_used;

  // Position in the pair under the frame start now in force
  assign offset_in_pair = {1'b0, count} - {1'b0, start_next};
  assign position = offset_in_pair[POS_W] ? POS_W'(offset_in_pair + (POS_W + 1)'(PAIR_WORDS))
                                          : offset_in_pair[POS_W-1:0];

  // Leave the words after a frame start change out of every pair until
  // the new frame reaches position 0, so no short pair is formed
  assign outside_next = moved | (outside & (position != '0));

  // Count words from the end of reset
  always_ff @(posedge clk) begin
    if (rst) begin
      live <= 1'b0;
      count <= '0;
      select_used <= PRBS_SEL_RESET;
      order_used <= '0;
      start_used <= '0;
      outside <= 1'b0;
    end else begin
      live <= 1'b1;
      if (live) begin
        count <= count == POS_W'(PAIR_WORDS - 1) ? '0 : count + 1'b1;
        select_used <= select_next;
        order_used <= order_next;
        start_used <= start_next;
        outside <= outside_next;
      end
    end
  end

  // Tag each word as it leaves capture
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      word_restart <= '0;
    end else begin
      word_valid <= live;
      word_restart <= boundary && live ? prbs_select ^ select_used : '0;
    end
  end

  always_ff @(posedge clk) begin
    word_position <= outside_next ? NO_PAIR : position;
    word_ordering <= order_next;
    word_select <= select_next;
  end

  // Decode a read
  assign offset = cmd_addr[7:0];
  assign lane = cmd_addr[1:0];
  assign status = {28'd0, select_used, 3'd0, start_used, 4'd0, order_used, 7'd0, overflow, 4'd0, locked};

  always_comb begin
    result = '0;
    failed = 1'b0;
    if (cmd_op == OP_READ && offset < 8'(LANES_PER_QUAD)) begin
      result = 64'(error_counts[lane]);
    end else if (cmd_op == OP_READ && offset == 8'(RX_STATUS_OFFSET)) begin
      result = status;
    end else if (cmd_op != OP_LOAD) begin
      failed = 1'b1;
    end
  end

endmodule
