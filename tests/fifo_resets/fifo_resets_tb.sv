// Flag FIFO reset testbench

`timescale 1ns / 1ps

module fifo_resets_tb;
  import fea_pkg::*;

  localparam real WR_PERIOD = 1.50588;
  localparam real RD_PERIOD = 1.0;

  // A word comes out at most about 5 ns after it is offered (pointer
  // crossing, read and output register), and the sweep reports the longest
  // time seen. A core reset that acts up to twice that after the offer may
  // find the word still in the FIFO and discard it.
  localparam real CORE_LEAD_NS = 10.0;

  // The write side leaves its hold two or three write edges after the core
  // reset ends, so a word offered up to then may be refused.
  localparam real CORE_TRAIL_NS = 3.0 * WR_PERIOD;

  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;
  logic wr_rst_n = 1'b0;
  logic rd_rst_n = 1'b0;
  logic wr_rst;
  logic wr_rst_next;
  logic rd_rst;
  logic wr_valid = 1'b0;
  logic [FIFO_W-1:0] wr_word = '0;
  logic overflow;
  logic rd_valid;
  logic [FIFO_W-1:0] rd_word;

  reset_sync u_quad_reset (.clk(wr_clk), .rst_n(wr_rst_n), .rst(wr_rst), .rst_next(wr_rst_next));
  reset_sync u_core_reset (.clk(rd_clk), .rst_n(rd_rst_n), .rst(rd_rst), .rst_next());

  // Release 1.3's FIFO has no wr_rst_next port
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

`ifdef FIFO_RST_NEXT
  localparam bit FLUSH_EDGE = 1'b1;
`else
  localparam bit FLUSH_EDGE = 1'b0;
`endif

  // Options
  int seed = 1;
  int mode = 0;
  int events = 40;
  int refill = 0;
  int max_gap = 60;
  int valid_percent = 100;
  bit flush_discards = 1'b0;

  bit [63:0] state;

  function automatic int unsigned draw(int unsigned range);
    if (range == 0)
      return 0;
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return int'(state % 64'(range));
  endfunction

  function automatic real draw_ns(int max_ns);
    return draw(max_ns * 1000) / 1000.0;
  endfunction

  // Read the options and start the clocks at random phases
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("mode=%d", mode));
    void'($value$plusargs("events=%d", events));
    void'($value$plusargs("refill=%d", refill));
    void'($value$plusargs("max_gap=%d", max_gap));
    void'($value$plusargs("valid=%d", valid_percent));
    flush_discards = $test$plusargs("flush_discards");
    state = 64'h9E37_79B9_7F4A_7C15 * 64'(seed + 1);
    fork
      begin
        #(draw(1506) / 1000.0);
        forever #(WR_PERIOD / 2) wr_clk = ~wr_clk;
      end
      begin
        #(draw(1000) / 1000.0);
        forever #(RD_PERIOD / 2) rd_clk = ~rd_clk;
      end
    join_none
  end

  // Write side stimulus
  //
  // Drive the port from wr_rst_next, which gives the reset of the coming
  // edge. The first edge after the reset (or after +refill= idle edges) then
  // already carries a word, and so does the edge before the reset acts,
  // which the fix must refuse. Every offered word carries a running number.
  bit stop_writes = 1'b0;
  int next_id = 1;
  int idle_left = 0;

  always @(posedge wr_clk) begin
    automatic bit offer = 1'b0;
    if (wr_rst_next)
      idle_left <= refill;
    else if (idle_left > 0)
      idle_left <= idle_left - 1;
    else
      offer = !stop_writes && draw(100) < valid_percent;
    wr_valid <= offer;
    if (offer) begin
      wr_word <= FIFO_W'(next_id);
      next_id++;
    end
  end

  // Reset history
  real core_start[$];
  real core_end[$];
  real quad_start[$];
  real quad_end[$];
  real last_reset = -1.0;

  always @(posedge rd_rst) begin
    core_start.push_back($realtime);
    last_reset = $realtime;
  end

  always @(negedge rd_rst)
    core_end.push_back($realtime);

  always @(posedge wr_rst) begin
    quad_start.push_back($realtime);
    last_reset = $realtime;
  end

  always @(negedge wr_rst)
    quad_end.push_back($realtime);

  // Checks
  //
  // A word offered at an edge where wr_rst is high, or with the fix where
  // wr_rst_next is high, is refused and must never be read. Every other word
  // must be read exactly once and in the order offered, unless a core reset
  // empties the FIFO. A word offered from CORE_LEAD_NS before a core reset
  // acts until CORE_TRAIL_NS after it ends may therefore be missing. A quad
  // reset may lose no word, alone or overlapped by a core reset, so mode 0
  // allows no loss and modes 1 to 4 allow it only around their core resets.
  // Release 1.3 discards the words left in the FIFO at a quad reset, and
  // +flush_discards lets a word offered from CORE_LEAD_NS before the quad
  // reset acts until it ends be missing as well.
  //
  // A word read behind one already read is stale when a reset acted since it
  // was offered, because the read side then took a slot that still held it,
  // and repeated otherwise. A missing word is lost when a newer word was read,
  // and unread when it is still missing after the writes stop.
  typedef struct {
    int id;
    real offered;
  } word_t;

  word_t pending[$];
  real offered_at[int];
  bit refused[int];
  int highest_read = 0;

  int offered_count = 0;
  int refused_count = 0;
  int flush_offers = 0;
  int read_count = 0;
  int core_drops = 0;
  int flush_drops = 0;
  int lost = 0;
  int unread = 0;
  int stale = 0;
  int repeated = 0;
  int refused_reads = 0;
  int unknown = 0;
  int overflows = 0;
  int messages = 0;
  real max_latency = 0.0;

  function automatic bit in_core_window(real offered);
    for (int i = 0; i < core_start.size(); i++) begin
      real stop = i < core_end.size() ? core_end[i] : 1.0e12;
      if (offered >= core_start[i] - CORE_LEAD_NS && offered <= stop + CORE_TRAIL_NS)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit in_flush_window(real offered);
    if (!flush_discards)
      return 1'b0;
    for (int i = 0; i < quad_start.size(); i++) begin
      real stop = i < quad_end.size() ? quad_end[i] : 1.0e12;
      if (offered >= quad_start[i] - CORE_LEAD_NS && offered <= stop)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void report(string text);
    if (messages < 10)
      $display("[%0.3f ns] %s", $realtime, text);
    messages++;
  endfunction

  // Judge a word that will never come out
  function automatic void missing(word_t word, string kind);
    if (in_core_window(word.offered)) begin
      core_drops++;
    end else if (in_flush_window(word.offered)) begin
      flush_drops++;
    end else if (kind == "unread") begin
      unread++;
      report($sformatf("UNREAD word %0d offered at %0.3f ns", word.id, word.offered));
    end else begin
      lost++;
      report($sformatf("LOST word %0d offered at %0.3f ns", word.id, word.offered));
    end
  endfunction

  // Record the offered words
  always @(posedge wr_clk) begin
    if (wr_valid) begin
      automatic int id = int'(wr_word[31:0]);
      automatic word_t word;
      word.id = id;
      word.offered = $realtime;
      offered_count++;
      offered_at[id] = $realtime;
      if (wr_rst_next && !wr_rst)
        flush_offers++;
      if (wr_rst || (FLUSH_EDGE && wr_rst_next)) begin
        refused[id] = 1'b1;
        refused_count++;
      end else begin
        pending.push_back(word);
      end
    end
    if (overflow === 1'b1) begin
      if (overflows == 0)
        report("OVERFLOW flag set");
      overflows++;
    end
  end

  // Check every word read
  always @(posedge rd_clk) begin
    if (rd_valid) begin
      automatic int id = int'(rd_word[31:0]);
      read_count++;
      if (rd_word[FIFO_W-1:32] != '0 || !offered_at.exists(id)) begin
        unknown++;
        report($sformatf("UNKNOWN word %h read", rd_word));
      end else if (id <= highest_read) begin
        if (last_reset > offered_at[id]) begin
          stale++;
          report($sformatf("STALE word %0d read, offered at %0.3f ns", id, offered_at[id]));
        end else begin
          repeated++;
          report($sformatf("REPEATED word %0d read, offered at %0.3f ns", id, offered_at[id]));
        end
      end else begin
        while (pending.size() > 0 && pending[0].id < id)
          missing(pending.pop_front(), "lost");
        if (refused.exists(id)) begin
          refused_reads++;
          report($sformatf("REFUSED word %0d read, offered at %0.3f ns", id, offered_at[id]));
        end else begin
          void'(pending.pop_front());
          if ($realtime - offered_at[id] > max_latency)
            max_latency = $realtime - offered_at[id];
        end
        highest_read = id;
      end
    end
  end

  // Reset stimulus
  task automatic quad_pulse(int cycles);
    wr_rst_n = 1'b0;
    #(cycles * WR_PERIOD);
    wr_rst_n = 1'b1;
  endtask

  task automatic core_pulse(int cycles);
    rd_rst_n = 1'b0;
    #(cycles * RD_PERIOD);
    rd_rst_n = 1'b1;
  endtask

  // Apply one reset event of the mode
  task automatic reset_event();
    int kind = mode == 2 ? draw(3) : 0;
    real delay;
    case (mode)
      // quad resets only
      0: quad_pulse(16 + draw(4));

      // core resets only
      1: core_pulse(16 + draw(4));

      // either alone, or a core reset up to 40 ns into a quad reset
      2:
        case (kind)
          0: quad_pulse(16 + draw(4));
          1: core_pulse(16 + draw(4));
          default: begin
            delay = draw_ns(40);
            fork
              quad_pulse(16 + draw(4));
              begin
                #(delay);
                core_pulse(16 + draw(4));
              end
            join
          end
        endcase

      // a quad reset from 8 to 38 ns into a core reset
      3: begin
        delay = 8.0 * RD_PERIOD + draw_ns(30);
        fork
          core_pulse(16 + draw(4));
          begin
            #(delay);
            quad_pulse(16 + draw(4));
          end
        join
      end

      // a long core reset, and a quad reset up to 80 ns into it
      default: begin
        delay = draw_ns(80);
        fork
          core_pulse(30 + draw(30));
          begin
            #(delay);
            quad_pulse(16 + draw(4));
          end
        join
      end
    endcase
  endtask

  // Apply the resets, drain, then judge what is left
  initial begin
    #40.0;
    wr_rst_n = 1'b1;
    rd_rst_n = 1'b1;
    #60.0;

    for (int i = 0; i < events; i++) begin
      #(draw_ns(max_gap));
      reset_event();
      #(draw_ns(max_gap));
    end

    stop_writes = 1'b1;
    #100.0;
    while (pending.size() > 0)
      missing(pending.pop_front(), "unread");

    $display("result seed=%0d mode=%0d refill=%0d max_gap=%0d quad_resets=%0d core_resets=%0d offered=%0d read=%0d refused=%0d flush_offers=%0d core_drops=%0d flush_drops=%0d lost=%0d unread=%0d stale=%0d repeated=%0d refused_reads=%0d unknown=%0d overflows=%0d max_latency_ns=%0.3f",
             seed, mode, refill, max_gap, quad_start.size(), core_start.size(), offered_count, read_count,
             refused_count, flush_offers, core_drops, flush_drops, lost, unread, stale, repeated, refused_reads,
             unknown, overflows, max_latency);
    if (lost + unread + stale + repeated + refused_reads + unknown + overflows == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
