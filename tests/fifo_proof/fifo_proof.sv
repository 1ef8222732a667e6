// Flag FIFO proof harness

module fifo_proof
  import fea_pkg::*;
#(
  parameter int MIN_LOW_EDGES = 16
)
(
  input logic              step,
  input logic              wr_rst_n,
  input logic              rd_rst_n,
  input logic              wr_valid,
  input logic [FIFO_W-1:0] wr_word,
  input logic              wr_stretch
);

  localparam int MAX_AGE = 16;

  // Clocks
  //
  // Assume a time step of 0.5 ns. The core clock rises every two steps
  // (1.0 ns) and the quad clock every three or four (1.5 or 2.0 ns), both
  // from a free starting phase. Any real schedule of the 1.0 ns and
  // 1.50588 ns clocks maps onto these steps with its order of edges kept,
  // because each quad edge rounds down to a step. Edges of both clocks on
  // one step sample each other's old values, which stands for the core
  // edge coming first and the quad side's synchronizer resolving late.
  //
  // Each clock is the step clock gated by a register, and the script turns
  // every flop into a step flop with that register as its enable, so a
  // flop costs the proof one state bit. An edge samples the values of the
  // step where its fire signal is high.
  logic       rd_phase;
  logic [1:0] wr_count;
  logic       rd_fire;
  logic       wr_fire;
  logic       rd_gate;
  logic       wr_gate;
  logic       rd_clk;
  logic       wr_clk;

  always_ff @(posedge step) begin
    rd_phase <= !rd_phase;
    wr_count <= wr_count == 2'd0 ? (wr_stretch ? 2'd3 : 2'd2) : wr_count - 2'd1;
  end

  assign rd_fire = !rd_phase;
  assign wr_fire = wr_count == 2'd1;

  // Register the fire signals for the gates, because a gated flop takes
  // the enable's value after the step edge
  always_ff @(posedge step) begin
    rd_gate <= rd_fire;
    wr_gate <= wr_fire;
  end

  assign rd_clk = step & rd_gate;
  assign wr_clk = step & wr_gate;

  // Design
  logic              wr_rst;
  logic              wr_rst_next;
  logic              rd_rst;
  logic              overflow;
  logic              rd_valid;
  logic [FIFO_W-1:0] rd_word;
  logic              fifo_write;
  logic              fifo_rd_hold;

  reset_sync u_quad_reset (.clk(wr_clk), .rst_n(wr_rst_n), .rst(wr_rst), .rst_next(wr_rst_next));
  reset_sync u_core_reset (.clk(rd_clk), .rst_n(rd_rst_n), .rst(rd_rst), .rst_next());

  flag_fifo dut (
    .wr_clk     (wr_clk),
    .wr_rst     (wr_rst),
`ifdef FIFO_RST_NEXT
    .wr_rst_next(wr_rst_next),
`endif
    .wr_valid   (wr_valid),
    .wr_word    (wr_word),
    .overflow   (overflow),
    .rd_clk     (rd_clk),
    .rd_rst     (rd_rst),
    .rd_valid   (rd_valid),
    .rd_word    (rd_word)
  );

  assign fifo_write = dut.write;
  assign fifo_rd_hold = dut.rd_hold;

  // Reset pins
  //
  // Assume both pins low from power-up, and every low pulse at least
  // MIN_LOW_EDGES rising edges of the pin's own clock. The interface's
  // minimum low times are 16. A pin may change at any step and stay high
  // for any time, as the interface sets no minimum high time.
  logic [4:0] quad_low_edges = '0;
  logic [4:0] core_low_edges = '0;
  logic       quad_pin_last = 1'b0;
  logic       core_pin_last = 1'b0;
  logic       started = 1'b0;

  always_ff @(posedge step) begin
    started <= 1'b1;
    quad_pin_last <= wr_rst_n;
    core_pin_last <= rd_rst_n;
    if (wr_rst_n)
      quad_low_edges <= '0;
    else if (wr_fire && quad_low_edges != 5'(MIN_LOW_EDGES))
      quad_low_edges <= quad_low_edges + 5'd1;
    if (rd_rst_n)
      core_low_edges <= '0;
    else if (rd_fire && core_low_edges != 5'(MIN_LOW_EDGES))
      core_low_edges <= core_low_edges + 5'd1;
  end

  always_comb begin
    if (!started) begin
      assume (!wr_rst_n);
      assume (!rd_rst_n);
    end
    if (!quad_pin_last && quad_low_edges != 5'(MIN_LOW_EDGES))
      assume (!wr_rst_n);
    if (!core_pin_last && core_low_edges != 5'(MIN_LOW_EDGES))
      assume (!rd_rst_n);
  end

  // Checks start once each reset has acted from its pin, because every
  // flop, the synchronizers' included, powers up at any value
  logic core_armed = 1'b0;
  logic quad_armed = 1'b0;

  always_ff @(posedge step) begin
    if (rd_fire && rd_rst && core_low_edges >= 5'd4)
      core_armed <= 1'b1;
    if (wr_fire && wr_rst && quad_low_edges >= 5'd4)
      quad_armed <= 1'b1;
  end

  // Marked words
  //
  // Assume at most two marked words, the first with bit 0 of the word set
  // and the second, accepted later, with bit 1, and neither mark on any
  // other word. The FIFO never looks at the data, so a lost, repeated,
  // reordered or stale word shows up on one of these two, and the first
  // can be any word. The other 71 bits are left free and unchecked.
  //
  // A word counts as delivered when rd_valid is high outside the core
  // reset, because the core's own logic takes no word while it is in
  // reset. A marked word is due from its acceptance until it is delivered
  // or a core reset empties the FIFO, and a word accepted while the core
  // reset acts is never due.
  logic deliver;
  logic accept_first;
  logic accept_second;
  logic first_taken = 1'b0;
  logic second_taken = 1'b0;
  logic first_due = 1'b0;
  logic second_due = 1'b0;

  assign deliver = rd_fire && rd_valid && !rd_rst;
  assign accept_first = wr_fire && fifo_write && wr_word[0];
  assign accept_second = wr_fire && fifo_write && wr_word[1];

  always_comb begin
    assume (!(wr_word[0] && wr_word[1]));
    if (!core_armed || first_taken)
      assume (!wr_word[0]);
    if (!first_taken || second_taken)
      assume (!wr_word[1]);
  end

  always_ff @(posedge step) begin
    if (accept_first) begin
      first_taken <= 1'b1;
      first_due <= !rd_rst;
    end else if ((rd_fire && rd_rst) || (deliver && rd_word[0])) begin
      first_due <= 1'b0;
    end

    if (accept_second) begin
      second_taken <= 1'b1;
      second_due <= !rd_rst;
    end else if ((rd_fire && rd_rst) || (deliver && rd_word[1])) begin
      second_due <= 1'b0;
    end
  end

  // Follow the first marked word
  //
  // Note a quad reset that starts while the word is due, and whether the
  // read side has been free since. The read side acts on that reset at its
  // next hold, which must find the word delivered. Count the core edges
  // the word waits.
  logic       flush_edge;
  logic       before_flush = 1'b0;
  logic       released = 1'b0;
  logic [4:0] age = '0;

  assign flush_edge = wr_fire && wr_rst_next && !wr_rst;

  always_ff @(posedge step) begin
    if (accept_first) begin
      before_flush <= 1'b0;
      released <= 1'b0;
      age <= '0;
    end else if (first_due) begin
      if (flush_edge)
        before_flush <= 1'b1;
      if (rd_fire && before_flush && !fifo_rd_hold)
        released <= 1'b1;
      if (rd_fire && age != 5'd31)
        age <= age + 5'd1;
    end
  end

  // Count the quad edges since the core reset was last high. The write
  // side leaves its hold within three of them.
  logic [1:0] core_clear_edges = '0;

  always_ff @(posedge step) begin
    if (rd_rst)
      core_clear_edges <= '0;
    else if (wr_fire && core_clear_edges != 2'd3)
      core_clear_edges <= core_clear_edges + 2'd1;
  end

  // Properties
  always_comb begin
    if (core_armed) begin
      // delivered words
      first_only_when_due: assert (!(deliver && rd_word[0] && !first_due));
      first_before_second: assert (!(deliver && rd_word[1] && first_due));
      no_word_lost: assert (!first_due || age <= 5'(MAX_AGE));
      flushed_before_hold: assert (!(rd_fire && first_due && released && fifo_rd_hold && !rd_rst
                                     && !(deliver && rd_word[0])));
    end

    if (quad_armed) begin
      // accepted words
      no_write_at_flush_edge: assert (!(flush_edge && fifo_write));
      no_write_in_reset: assert (!(wr_fire && wr_rst && fifo_write));
      write_when_free: assert (!(wr_fire && wr_valid && !wr_rst && !wr_rst_next && core_clear_edges == 2'd3
                                 && !fifo_write));

      // A word that finds the FIFO full is dropped and never counts as
      // accepted. Check that this never happens within the clock model.
      no_overflow: assert (!overflow);
    end
  end

endmodule
