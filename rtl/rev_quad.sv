// Quad flag mapping

module rev_quad
  import fea_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst,
  input  logic                                           in_valid,
  input  logic [POS_W-1:0]                               position,
  input  logic [ORDER_W-1:0]                             ordering,
  input  logic [LANES_PER_QUAD-1:0][FLAGS_PER_LANE-1:0]  lane_flags,
  input  logic [LANES_PER_QUAD-1:0]                      lock,
  output logic                                           fifo_valid,
  output logic [FIFO_W-1:0]                              fifo_word
);

  logic [1:0]                                          lane_turn;
  logic [1:0]                                          slot_turn;
  logic [FEC_LANES-1:0][SYMBOLS_PER_WORD-1:0]          fec_flags;

  // FEC lane 4a + b takes slot (b - o / 4) mod 4 of lane (a - o) mod 4
  assign lane_turn = ordering[1:0];
  assign slot_turn = ordering[3:2];

  // Rotate the lanes into FEC lane groups, then the slots within each group
  for (genvar a = 0; a < LANES_PER_QUAD; a++) begin : g_group
    logic [FLAGS_PER_LANE-1:0] group_flags;

    assign group_flags = lane_flags[2'(a) - lane_turn];

    for (genvar b = 0; b < SLOTS; b++) begin : g_slot
      logic [1:0] slot;

      assign slot = 2'(b) - slot_turn;
      assign fec_flags[SLOTS*a+b] = group_flags[SYMBOLS_PER_WORD*slot +: SYMBOLS_PER_WORD];
    end
  end

  always_ff @(posedge clk) begin
    fifo_word <= {position, lock, fec_flags};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_valid <= 1'b0;
    end else begin
      fifo_valid <= in_valid;
    end
  end

endmodule
