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
  input logic              wr_stretch,
  input logic              core_run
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
  //
  // With CORE_STOP the core clock may also skip any edge while core_run is
  // low, which stands for a stopped core clock. Only a stopped core clock
  // can fill the FIFO, so the loss marks are proved in that model.
  logic       rd_phase;
  logic [1:0] wr_count;
  logic       rd_fire;
  logic       wr_fire;
  logic       rd_gate;
  logic       wr_gate;
  logic       rd_clk;
  logic       wr_clk;

  always_ff @(posedge step) begin
    rd_phase <= rd_fire;
    wr_count <= wr_count == 2'd0 ? (wr_stretch ? 2'd3 : 2'd2) : wr_count - 2'd1;
  end

`ifdef CORE_STOP
  assign rd_fire = !rd_phase && core_run;
`else
  assign rd_fire = !rd_phase;
`endif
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
  logic              rd_break;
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
    .rd_word    (rd_word),
    .rd_break   (rd_break)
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

  // Count the edges of each synchronized reset, high and low. LONG_EDGES
  // marks a pulse that has passed its pin's release.
  localparam int LONG_EDGES = MIN_LOW_EDGES - 3;

  logic [4:0] core_reset_edges = '0;
  logic [4:0] quad_reset_edges = '0;
  logic [3:0] core_free_edges = '0;
  logic [3:0] quad_free_edges = '0;
  logic       core_reset_long = 1'b0;
  logic       quad_reset_long = 1'b0;

  always_ff @(posedge step) begin
    if (rd_fire) begin
      core_reset_edges <= !rd_rst ? 5'd0 : core_reset_edges == 5'd31 ? core_reset_edges : core_reset_edges + 5'd1;
      core_free_edges <= rd_rst ? 4'd0 : core_free_edges == 4'd15 ? core_free_edges : core_free_edges + 4'd1;
      if (rd_rst)
        core_reset_long <= core_reset_edges >= 5'(LONG_EDGES);
    end
    if (wr_fire) begin
      quad_reset_edges <= !wr_rst ? 5'd0 : quad_reset_edges == 5'd31 ? quad_reset_edges : quad_reset_edges + 5'd1;
      quad_free_edges <= wr_rst ? 4'd0 : quad_free_edges == 4'd15 ? quad_free_edges : quad_free_edges + 4'd1;
      if (wr_rst)
        quad_reset_long <= quad_reset_edges >= 5'(LONG_EDGES);
    end
  end

`ifdef CORE_STOP
  // Core clock stops
  //
  // Let the core clock stop only while no reset pin is low, at least 8
  // core edges after the core reset, and once the FIFO has left its holds
  // on both sides. Every clock must run while its own reset is applied, and
  // the other domains continue. A reset pin falls only after 16 core edges
  // without a stop, because a quad reset can flush the FIFO only once the
  // core has drained it.
  logic       core_held;
  logic       fifo_idle;
  logic [4:0] core_run_edges = '0;

  assign core_held = !rd_phase && !core_run;
  assign fifo_idle = !dut.wr_hold && !dut.wr_hold_q && !dut.rd_hold && !dut.rd_hold_q && !dut.wr_hold_seen
                     && !dut.rd_hold_seen;

  always_ff @(posedge step) begin
    if (core_held)
      core_run_edges <= '0;
    else if (rd_fire && core_run_edges != 5'd16)
      core_run_edges <= core_run_edges + 5'd1;
  end

  always_comb begin
    if (!(core_armed && quad_armed && wr_rst_n && rd_rst_n && !wr_rst && !rd_rst && core_free_edges >= 4'd8
          && fifo_idle))
      assume (!core_held);
    if (core_run_edges != 5'd16) begin
      assume (!(quad_pin_last && !wr_rst_n));
      assume (!(core_pin_last && !rd_rst_n));
    end
  end
`endif

  // Marked words
  //
  // Assume at most two marked words, the first with bit 0 of the word set
  // and the second, accepted later, with bit 1, and neither mark on any
  // other word. The FIFO never looks at the data, so a lost, repeated,
  // reordered or stale word shows up on one of these two, and the first
  // can be any word. The other 71 bits are left free and unchecked.
  //
  // The first mark waits until both resets have acted. Before the quad
  // reset acts, the write pointer still holds its power-up value, so no
  // order can be promised for a word written then.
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
    if (!core_armed || !quad_armed || first_taken)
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

  // Lost words
  //
  // A word is lost when the write side, held by neither reset and not at
  // the flush edge, does not take it. Note whether a word was lost since
  // the last word taken or the last edge of a quad reset, which is what
  // the break of the next word taken must show.
  logic word_lost;
  logic loss_pending = 1'b0;
  logic first_after_loss = 1'b0;

`ifdef FIFO_RST_NEXT
  assign word_lost = wr_fire && wr_valid && !wr_rst_next && !dut.wr_hold && !fifo_write;
`else
  assign word_lost = wr_fire && wr_valid && !dut.wr_hold && !fifo_write;
`endif

  always_ff @(posedge step) begin
    if (wr_fire && (wr_rst || fifo_write))
      loss_pending <= 1'b0;
    else if (word_lost)
      loss_pending <= 1'b1;
    if (accept_first)
      first_after_loss <= loss_pending;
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

      // loss marks of delivered words
      break_only_after_loss: assert (!(deliver && rd_word[0] && first_due && rd_break && !first_after_loss));
      break_after_loss: assert (!(deliver && rd_word[0] && first_due && !rd_break && first_after_loss));
    end

    if (quad_armed) begin
      // accepted words
      no_write_at_flush_edge: assert (!(flush_edge && fifo_write));
      no_write_in_reset: assert (!(wr_fire && wr_rst && fifo_write));

`ifndef CORE_STOP
      // A stopped core clock fills the FIFO, so these two hold only while
      // the core clock runs
      write_when_free: assert (!(wr_fire && wr_valid && !wr_rst && !wr_rst_next && core_clear_edges == 2'd3
                                 && !fifo_write));

      // A word that finds the FIFO full is dropped and never counts as
      // accepted. Check that this never happens within the clock model.
      no_overflow: assert (!overflow);
`endif
    end
  end

`ifdef NARROW
  // Narrow the search for the deep traces of a full FIFO: the quad clock
  // keeps 1.5 ns and offers a word at every edge, no reset pin falls again
  // once released, and the models resolve nothing late. Every trace found
  // is still a trace of the environment.
  always_comb begin
    assume (!wr_stretch);
    assume (wr_valid);
    if (quad_pin_last)
      assume (wr_rst_n);
    if (core_pin_last)
      assume (rd_rst_n);
  end
`endif

`ifdef REACH
  // Cases the proof must reach
`ifdef CORE_STOP
  always_comb begin
    if (core_armed && quad_armed) begin
      reach_lost_word: cover (word_lost);
      reach_break_word: cover (deliver && rd_word[0] && first_due && rd_break);
      reach_word_after_break: cover (deliver && rd_word[1] && second_due && first_after_loss && !rd_break);
    end
  end
`else
  always_comb begin
    if (core_armed && quad_armed) begin
      reach_flushed_word: cover (deliver && rd_word[0] && first_due && before_flush);
      reach_second_word: cover (deliver && rd_word[1] && second_due);
      reach_slowest_word: cover (first_due && age == 5'd4);
      reach_word_after_reset: cover (accept_first && dut.wr_rst_q);
      reach_word_while_held: cover (accept_first && dut.rd_hold);
    end
  end
`endif
`endif

`ifdef INDUCTION
  // Induction lemmas
  //
  // The proof is k-induction over 32 steps. Its induction step may start
  // in any state that keeps every assertion for 32 steps, reachable or
  // not, so the lemmas below describe the reachable states well enough
  // that the properties follow. Each lemma is an assertion of the same
  // proof, proved with the properties, and none is assumed. The ghost
  // registers they use only observe the design.
  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] to_binary(input logic [3:0] value);
    to_binary[3] = value[3];
    to_binary[2] = to_binary[3] ^ value[2];
    to_binary[1] = to_binary[2] ^ value[1];
    to_binary[0] = to_binary[1] ^ value[0];
  endfunction

  // Edge counts of a reset pulse
  //
  // A synchronized reset lasts at least MIN_LOW_EDGES - 2 edges. The
  // lemmas take both pointers to be zero once the core reset has lasted
  // 13 core edges or the quad reset 10 quad edges, or LONG_EDGES if that
  // is fewer.
  localparam int CORE_ZERO_EDGES = LONG_EDGES < 13 ? LONG_EDGES : 13;
  localparam int QUAD_ZERO_EDGES = LONG_EDGES < 10 ? LONG_EDGES : 10;

  // Pin history
  logic quad_pin_released = 1'b0;
  logic core_pin_released = 1'b0;
  logic past_power_up;

  always_ff @(posedge step) begin
    if (wr_rst_n)
      quad_pin_released <= 1'b1;
    if (rd_rst_n)
      core_pin_released <= 1'b1;
  end

  assign past_power_up = core_pin_released || quad_pin_released || core_low_edges >= 5'd12;

  // Follow the pointer jumps to zero
  //
  // A pointer set by a zeroing after power-up is a real pointer. A jump
  // of one pointer leaves the other in the old range until it jumps too,
  // and old_write_end keeps where the old range ended.
  logic       write_zeroing;
  logic       read_zeroing;
  logic       write_pointer_set = 1'b0;
  logic       read_pointer_set = 1'b0;
  logic       write_jumped = 1'b0;
  logic       read_jumped = 1'b0;
  logic [3:0] old_write_end;

  assign write_zeroing = wr_fire && dut.wr_hold && dut.wr_hold_q && dut.rd_hold_seen;
  assign read_zeroing = rd_fire && dut.rd_hold && dut.wr_hold_seen;

  always_ff @(posedge step) begin
    if (write_zeroing && past_power_up)
      write_pointer_set <= 1'b1;
    if (read_zeroing && past_power_up)
      read_pointer_set <= 1'b1;

    if (write_zeroing && read_zeroing) begin
      write_jumped <= 1'b0;
      read_jumped <= 1'b0;
    end else if (write_zeroing && read_jumped) begin
      read_jumped <= 1'b0;
    end else if (write_zeroing && dut.wr_bin != 0) begin
      if (!write_jumped) begin
        write_jumped <= 1'b1;
        old_write_end <= dut.wr_bin;
      end
    end else if (read_zeroing) begin
      if (write_jumped)
        write_jumped <= 1'b0;
      else if (dut.rd_bin != 0 && dut.wr_bin != 0)
        read_jumped <= 1'b1;
    end
  end

  // Keep each Gray pointer at the edges its synchronizers sample
  logic [3:0] write_gray_1;
  logic [3:0] write_gray_2;
  logic [3:0] write_gray_3;
  logic [3:0] read_gray_core;
  logic [3:0] read_gray_now_1;
  logic [3:0] read_gray_before_1;
  logic [3:0] read_gray_now_2;
  logic [3:0] read_gray_before_2;
  logic [3:0] write_seen;
  logic [3:0] read_seen;

  always_ff @(posedge step) begin
    if (rd_fire) begin
      write_gray_1 <= dut.wr_gray;
      write_gray_2 <= write_gray_1;
      write_gray_3 <= write_gray_2;
      read_gray_core <= dut.rd_gray;
    end
    if (wr_fire) begin
      read_gray_now_1 <= dut.rd_gray;
      read_gray_before_1 <= read_gray_core;
      read_gray_now_2 <= read_gray_now_1;
      read_gray_before_2 <= read_gray_before_1;
    end
  end

`ifdef CORE_STOP
  // After a stop, the late value of a write pointer bit comes from two
  // steps before the core edge, not from the edge before
  logic [3:0] write_gray_step_1;
  logic [3:0] write_gray_step_2;
  logic [3:0] write_gray_late_1;
  logic [3:0] write_gray_late_2;

  logic [3:0] write_meta;

  for (genvar i = 0; i < 4; i++) begin : g_write_meta
    assign write_meta[i] = dut.g_wr_ptr_sync[i].u_sync.meta;
  end

  always_ff @(posedge step) begin
    write_gray_step_1 <= dut.wr_gray;
    write_gray_step_2 <= write_gray_step_1;
    if (rd_fire) begin
      write_gray_late_1 <= write_gray_step_2;
      write_gray_late_2 <= write_gray_late_1;
    end
  end
`endif

  assign write_seen = to_binary(dut.wr_gray_seen);
  assign read_seen = to_binary(dut.rd_gray_seen);

  // Follow the slots of the marked words
  logic [3:0] first_slot;
  logic [3:0] second_slot;
  logic       first_read;
  logic       second_read;
  logic [3:0] occupancy;
  logic [3:0] first_offset;
  logic [3:0] second_offset;
  logic       quiet;

  always_ff @(posedge step) begin
    if (accept_first) begin
      first_slot <= dut.wr_bin;
      first_read <= 1'b0;
    end else if (rd_fire && dut.read && dut.rd_bin == first_slot) begin
      first_read <= 1'b1;
    end
    if (accept_second) begin
      second_slot <= dut.wr_bin;
      second_read <= 1'b0;
    end else if (rd_fire && dut.read && dut.rd_bin == second_slot) begin
      second_read <= 1'b1;
    end
  end

  assign occupancy = dut.wr_bin - dut.rd_bin;
  assign first_offset = first_slot - dut.rd_bin;
  assign second_offset = second_slot - dut.rd_bin;
  assign quiet = write_pointer_set && read_pointer_set && !dut.wr_hold && !dut.wr_hold_q && !dut.rd_hold && !dut.rd_hold_q
                 && !dut.wr_hold_seen && !dut.rd_hold_seen;

  always_comb begin
    // pins and power-up
    lemma_quad_pin: assert (quad_pin_released || !quad_pin_last);
    lemma_core_pin: assert (core_pin_released || !core_pin_last);
    lemma_started: assert (started || (!quad_pin_released && !core_pin_released));
    lemma_quad_count: assert (quad_low_edges <= 5'(MIN_LOW_EDGES));
    lemma_core_count: assert (core_low_edges <= 5'(MIN_LOW_EDGES));
    lemma_power_up_counts: assert (core_pin_released
        || quad_pin_released || 6'(quad_low_edges) <= 6'(core_low_edges) + 6'd1);
    lemma_quad_armed: assert (quad_armed || (!quad_pin_released && quad_low_edges < 5'd8));
    lemma_core_armed: assert (core_armed || (!core_pin_released && core_low_edges < 5'd8));
    lemma_quad_reset_on: assert (quad_low_edges < 5'd4
        || (u_quad_reset.rst && !u_quad_reset.held && !u_quad_reset.meta && !u_quad_reset.earlier));
    lemma_core_reset_on: assert (core_low_edges < 5'd4
        || (u_core_reset.rst && !u_core_reset.held && !u_core_reset.meta && !u_core_reset.earlier));

    // reset pulses
    lemma_core_pulse: assert (!(started && rd_rst && core_reset_edges < 5'(MIN_LOW_EDGES - 6))
        || (!rd_rst_n && !core_pin_last && core_low_edges >= core_reset_edges + (core_pin_released ? 5'd2 : 5'd0)));
    lemma_quad_pulse: assert (!(started && wr_rst && quad_reset_edges < 5'(MIN_LOW_EDGES - 6))
        || (!wr_rst_n && !quad_pin_last && quad_low_edges >= quad_reset_edges + (quad_pin_released ? 5'd2 : 5'd0)));
    lemma_core_gap: assert (rd_rst_n || 6'(core_low_edges) <= 6'(core_reset_edges) + 6'd4);
    lemma_quad_gap: assert (wr_rst_n || 6'(quad_low_edges) <= 6'(quad_reset_edges) + 6'd4);
    lemma_core_release: assert (!(past_power_up && rd_rst && (rd_rst_n || core_pin_last || u_core_reset.meta))
        || core_reset_edges >= 5'(MIN_LOW_EDGES - 4));
    lemma_core_release_late: assert (!(past_power_up && rd_rst && u_core_reset.held) || core_reset_edges >= 5'(LONG_EDGES));
    lemma_quad_release: assert (!(past_power_up && wr_rst && (wr_rst_n || quad_pin_last || u_quad_reset.meta))
        || quad_reset_edges >= 5'(MIN_LOW_EDGES - 4));
    lemma_quad_release_late: assert (!(past_power_up && wr_rst && u_quad_reset.held) || quad_reset_edges >= 5'(LONG_EDGES));
    lemma_core_fell: assert (!(past_power_up && !rd_rst) || core_reset_edges == 5'd0 || core_reset_edges >= 5'(MIN_LOW_EDGES - 2));
    lemma_quad_fell: assert (!(past_power_up && !wr_rst) || quad_reset_edges == 5'd0 || quad_reset_edges >= 5'(MIN_LOW_EDGES - 2));
    lemma_core_long: assert (!(past_power_up && rd_rst && core_reset_edges >= 5'(MIN_LOW_EDGES - 2)) || core_reset_long);
    lemma_quad_long: assert (!(past_power_up && wr_rst && quad_reset_edges >= 5'(MIN_LOW_EDGES - 2)) || quad_reset_long);
    lemma_core_fell_long: assert (!(past_power_up && !rd_rst && core_free_edges < 4'd15) || core_reset_long);
    lemma_quad_fell_long: assert (!(past_power_up && !wr_rst && quad_free_edges < 4'd15) || quad_reset_long);

    // reset synchronizers
    lemma_core_seen: assert (!(rd_rst && core_reset_edges >= 5'd7)
        || (dut.u_rd_rst_sync.d == 1'b1 && dut.u_rd_rst_sync.input_steps >= 4'd11));
    lemma_quad_seen: assert (!(wr_rst && quad_reset_edges >= 5'd6)
        || (dut.wr_rst_q && dut.u_wr_rst_sync.input_steps >= 4'd11));
    lemma_core_seen_low: assert (!(past_power_up && !rd_rst && core_free_edges >= 4'd6)
        || (dut.u_rd_rst_sync.d == 1'b0 && dut.u_rd_rst_sync.input_steps >= 4'd11));
    lemma_quad_seen_low: assert (!(past_power_up && !wr_rst && quad_free_edges >= 4'd6)
        || (dut.u_wr_rst_sync.d == 1'b0 && dut.u_wr_rst_sync.input_steps >= 4'd11));
    lemma_quad_delayed_low: assert (!(past_power_up && !wr_rst && quad_free_edges >= 4'd1) || !dut.wr_rst_q);
    lemma_quad_delayed_high: assert (!(past_power_up && wr_rst && quad_reset_edges >= 5'd1) || dut.wr_rst_q);

    // pointers
    lemma_pointers_set_early: assert (!(core_pin_released || quad_pin_released || core_low_edges == 5'(MIN_LOW_EDGES))
        || (write_pointer_set && read_pointer_set));
    lemma_wr_gray: assert (!write_pointer_set || dut.wr_gray == to_gray(dut.wr_bin));
    lemma_rd_gray: assert (!read_pointer_set || dut.rd_gray == to_gray(dut.rd_bin));
    lemma_quad_zero: assert (!(past_power_up && quad_reset_edges >= 5'(QUAD_ZERO_EDGES))
        || (dut.wr_bin == 0 && dut.rd_bin == 0 && dut.wr_gray == 0 && dut.rd_gray == 0));
    lemma_core_zero: assert (!(past_power_up && core_reset_edges >= 5'(CORE_ZERO_EDGES))
        || (dut.wr_bin == 0 && dut.rd_bin == 0 && dut.wr_gray == 0 && dut.rd_gray == 0));
    lemma_core_tail: assert (!(past_power_up && core_reset_long && !rd_rst && core_free_edges < 4'd8 && !write_jumped && !read_jumped)
        || (dut.wr_bin <= 4'd4 && dut.rd_bin <= dut.wr_bin));
    lemma_quad_tail: assert (!(past_power_up && quad_reset_long && !wr_rst && quad_free_edges < 4'd8 && !write_jumped && !read_jumped)
        || (dut.wr_bin <= 4'd8 && dut.rd_bin <= dut.wr_bin));
    lemma_region: assert (!(write_pointer_set && read_pointer_set && !write_jumped && !read_jumped)
        || occupancy <= 4'd8);
    lemma_write_jumped: assert (!(write_pointer_set && read_pointer_set && write_jumped)
        || (dut.wr_bin == 0 && 4'(old_write_end - dut.rd_bin) <= 4'd8));
    lemma_read_jumped: assert (!(write_pointer_set && read_pointer_set && read_jumped)
        || (dut.rd_bin == 0 && dut.rd_hold));
    lemma_write_jumped_held: assert (!(past_power_up && write_jumped) || dut.wr_hold || dut.rd_hold);
    lemma_read_jumped_held: assert (!(past_power_up && read_jumped) || dut.wr_hold || dut.rd_hold);
    lemma_one_jumped: assert (!(write_jumped && read_jumped));
    lemma_wr_view: assert (!(write_pointer_set && read_pointer_set && !write_jumped && !read_jumped && !dut.wr_hold)
        || (4'(dut.wr_bin - read_seen) <= 4'd8 && 4'(dut.rd_bin - read_seen) <= 4'(dut.wr_bin - read_seen)));
    lemma_rd_view: assert (!(write_pointer_set && read_pointer_set && !write_jumped && !read_jumped && !dut.rd_hold)
        || (4'(write_seen - dut.rd_bin) <= 4'(dut.wr_bin - dut.rd_bin)));
    if (past_power_up) begin
`ifdef CORE_STOP
      lemma_write_seen_bits: assert (((dut.wr_gray_seen ^ write_gray_2) & (dut.wr_gray_seen ^ write_gray_late_2)) == 4'd0);
`else
      lemma_write_seen_bits: assert (((dut.wr_gray_seen ^ write_gray_2) & (dut.wr_gray_seen ^ write_gray_3)) == 4'd0);
`endif
      lemma_read_seen_bits: assert (((dut.rd_gray_seen ^ read_gray_now_2) & (dut.rd_gray_seen ^ read_gray_before_2)) == 4'd0);
    end

`ifdef CORE_STOP
    // core clock stops
    lemma_core_runs_early: assert (core_pin_released || quad_pin_released || core_run_edges >= core_low_edges);
    lemma_write_meta_bits: assert (!past_power_up
        || ((write_meta ^ write_gray_1) & (write_meta ^ write_gray_late_1)) == 4'd0);
    if ((core_pin_released || quad_pin_released) && core_run_edges != 5'd16) begin
      lemma_write_history: assert (4'(to_binary(write_gray_late_2) - dut.rd_bin) <= 4'(to_binary(write_gray_2) - dut.rd_bin)
          && 4'(to_binary(write_gray_2) - dut.rd_bin) <= 4'(to_binary(write_gray_late_1) - dut.rd_bin)
          && 4'(to_binary(write_gray_late_1) - dut.rd_bin) <= 4'(to_binary(write_gray_1) - dut.rd_bin)
          && 4'(to_binary(write_gray_1) - dut.rd_bin) <= 4'(dut.wr_bin - dut.rd_bin));
      lemma_write_steps: assert (4'(to_binary(write_gray_1) - to_binary(write_gray_late_1)) <= 4'd1
          && 4'(to_binary(write_gray_2) - to_binary(write_gray_late_2)) <= 4'd1);
    end
    lemma_core_stopped: assert (!((core_pin_released || quad_pin_released) && core_run_edges != 5'd16)
        || (core_armed && quad_armed && wr_rst_n && rd_rst_n && quad_pin_last && core_pin_last && !wr_rst && !rd_rst
            && core_free_edges >= 4'd8 && core_reset_edges == 5'd0 && quad_reset_edges == 5'd0 && fifo_idle
            && u_quad_reset.earlier && u_quad_reset.meta && u_quad_reset.held
            && u_core_reset.earlier && u_core_reset.meta && u_core_reset.held
            && !dut.wr_rst_q && !dut.u_wr_rst_sync.meta && !dut.u_wr_hold_sync.meta
            && !dut.u_rd_rst_sync.meta && !dut.u_rd_hold_sync.meta));
`endif

    // marked words
    lemma_taken: assert (!first_taken || (quad_armed && core_armed));
    lemma_second_taken: assert (!second_taken || first_taken);
    lemma_first_due_taken: assert (!first_due || first_taken);
    lemma_second_due_taken: assert (!second_due || second_taken);
    lemma_out_first: assert (!(write_pointer_set && read_pointer_set && rd_valid && rd_word[0])
        || (first_due && first_read) || rd_rst);
    lemma_out_second: assert (!(write_pointer_set && read_pointer_set && rd_valid && rd_word[1])
        || (second_due && second_read) || rd_rst);
    if (first_due || second_due) begin
      lemma_pointers_set: assert (write_pointer_set && read_pointer_set);
    end
    if (first_due && !first_read) begin
      lemma_first_stored: assert (dut.storage[first_slot[2:0]][0]);
      lemma_first_inside: assert (first_offset < occupancy);
    end
`ifdef CORE_STOP
    // A stop can outlast the proof's steps, so bound the age of the first
    // marked word by its place in the FIFO
    if (first_due && !first_read && write_pointer_set && read_pointer_set && !write_jumped && !read_jumped) begin
      lemma_first_hidden: assert (4'(write_seen - dut.rd_bin) > first_offset || age <= 5'd2);
      lemma_first_sampled: assert (4'(to_binary(write_gray_1) - dut.rd_bin) > first_offset || age == 5'd0);
      lemma_first_settling: assert ((4'(to_binary(write_gray_late_1) - dut.rd_bin) > first_offset
          && 4'(to_binary(write_gray_2) - dut.rd_bin) > first_offset) || age <= 5'd1);
      lemma_first_age: assert (age + 5'(first_offset) <= 5'd12);
    end
    if (first_due && first_read) begin
      lemma_first_out_age: assert (age <= 5'd13);
      lemma_one_out: assert (!(second_due && second_read));
    end
`endif
    if (first_due && first_read) begin
      lemma_first_out: assert (rd_valid && rd_word[0]);
      lemma_first_break_out: assert (rd_break == first_after_loss);
    end
    if (first_due && !first_read) begin
      lemma_first_break_stored: assert (dut.storage_break[first_slot[2:0]] == first_after_loss);
    end
    lemma_loss_pending: assert (!quad_armed || loss_pending == dut.wr_lost);
    if (first_due && !first_read && second_due && !second_read) begin
      lemma_second_stored: assert (dut.storage[second_slot[2:0]][1]);
      lemma_second_inside: assert (second_offset < occupancy);
    end
    if (first_due && second_due) begin
      lemma_second_after: assert (!first_read ? (!second_read && first_offset < second_offset) : 1'b1);
    end
    if (first_due && second_due && second_read) begin
      lemma_second_out: assert (rd_valid && rd_word[1]);
    end
  end

  // No mark in any other slot in use
  for (genvar i = 0; i < 8; i++) begin : g_slot
    logic [3:0] slot;
    assign slot = dut.rd_bin + 4'(i);
    always_comb begin
      if (quiet && 4'(i) < occupancy) begin
        if (!(first_due && !first_read && slot == first_slot))
          lemma_unmarked_first: assert (!dut.storage[slot[2:0]][0]);
        if (!(second_due && !second_read && slot == second_slot))
          lemma_unmarked_second: assert (!dut.storage[slot[2:0]][1]);
      end
    end
  end
`endif

endmodule
