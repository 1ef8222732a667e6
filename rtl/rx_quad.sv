// Receive quad

module rx_quad
  import fea_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic [LANES_PER_QUAD*PINS_PER_LANE-1:0] data,
  output logic                                    fifo_valid,
  output logic [FIFO_W-1:0]                       fifo_word,
  input  logic                                    fifo_overflow,
  input  logic                                    reg_req,
  input  logic [1:0]                              reg_op,
  input  logic [15:0]                             reg_addr,
  input  logic [63:0]                             reg_wdata,
  output logic                                    reg_ack,
  output logic [63:0]                             reg_rdata,
  output logic                                    reg_err,
  output logic                                    cfg_valid
);

  logic                      valid_r1;
  logic [POS_W-1:0]          position_r1;
  logic [ORDER_W-1:0]        order_r1;
  logic [LANES_PER_QUAD-1:0] select_r1;
  logic [LANES_PER_QUAD-1:0] restart_r1;
  logic                      valid_r2;
  logic [POS_W-1:0]          position_r2;
  logic [ORDER_W-1:0]        order_r2;
  logic                      valid_r3;
  logic [POS_W-1:0]          position_r3;
  logic [ORDER_W-1:0]        order_r3;

  logic [LANES_PER_QUAD-1:0][RAW_COUNT_W-1:0]    error_counts;
  logic [LANES_PER_QUAD-1:0]                     locked;
  logic [LANES_PER_QUAD-1:0][FLAGS_PER_LANE-1:0] lane_flags;
  logic [LANES_PER_QUAD-1:0]                     lane_lock;

  // Carry the tags along the lanes
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_r2 <= 1'b0;
      valid_r3 <= 1'b0;
    end else begin
      valid_r2 <= valid_r1;
      valid_r3 <= valid_r2;
    end
  end

  always_ff @(posedge clk) begin
    position_r2 <= position_r1;
    order_r2 <= order_r1;
    position_r3 <= position_r2;
    order_r3 <= order_r2;
  end

  // Lanes
  for (genvar l = 0; l < LANES_PER_QUAD; l++) begin : g_lane
    logic [WORD_BITS-1:0] word;
    logic [WORD_BITS-1:0] errors;

    rx_capture u_cap (
      .clk (clk),
      .pins(data[PINS_PER_LANE*l +: PINS_PER_LANE]),
      .word(word)
    );

    prbs_check u_prbs (
      .clk        (clk),
      .rst        (rst),
      .in_valid   (valid_r1),
      .restart    (restart_r1[l]),
      .prbs31     (select_r1[l]),
      .word       (word),
      .errors     (errors),
      .locked     (locked[l]),
      .error_count(error_counts[l])
    );

    rev_lane #(.LANE(l)) u_rev (
      .clk     (clk),
      .rst     (rst),
      .errors  (errors),
      .locked  (locked[l]),
      .ordering(order_r2),
      .flags   (lane_flags[l]),
      .lock    (lane_lock[l])
    );
  end

  rev_quad u_rev_quad (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (valid_r3),
    .position  (position_r3),
    .ordering  (order_r3),
    .lane_flags(lane_flags),
    .lock      (lane_lock),
    .fifo_valid(fifo_valid),
    .fifo_word (fifo_word)
  );

  rx_regs u_regs (
    .clk          (clk),
    .rst          (rst),
    .reg_req      (reg_req),
    .reg_op       (reg_op),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_err      (reg_err),
    .cfg_valid    (cfg_valid),
    .word_valid   (valid_r1),
    .word_position(position_r1),
    .word_ordering(order_r1),
    .word_select  (select_r1),
    .word_restart (restart_r1),
    .error_counts (error_counts),
    .locked       (locked),
    .overflow     (fifo_overflow)
  );

endmodule
