// Flag FIFO

module flag_fifo
  import fea_pkg::*;
(
  input  logic              wr_clk,
  input  logic              wr_rst,
  input  logic              wr_rst_next,
  input  logic              wr_valid,
  input  logic [FIFO_W-1:0] wr_word,
  output logic              overflow,

  input  logic              rd_clk,
  input  logic              rd_rst,
  output logic              rd_valid,
  output logic [FIFO_W-1:0] rd_word,
  output logic              rd_break
);

  localparam int ADDR_W = $clog2(FIFO_DEPTH);
  localparam int PTR_W = ADDR_W + 1;

  function automatic logic [PTR_W-1:0] gray(input logic [PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  logic [FIFO_DEPTH-1:0][FIFO_W-1:0] storage;
  logic [FIFO_DEPTH-1:0]             storage_break;

  logic             wr_take;
  logic             wr_rst_q;
  logic             rd_rst_seen;
  logic             rd_hold_seen;
  logic [PTR_W-1:0] rd_gray_seen;
  logic             wr_hold;
  logic             wr_hold_q;
  logic             full;
  logic             write;
  logic             drop;
  logic             wr_lost;
  logic [PTR_W-1:0] wr_bin;
  logic [PTR_W-1:0] wr_gray;

  logic             wr_rst_seen;
  logic             wr_hold_seen;
  logic [PTR_W-1:0] wr_gray_seen;
  logic             rd_hold;
  logic             rd_hold_q;
  logic             empty;
  logic             read;
  logic [PTR_W-1:0] rd_bin;
  logic [PTR_W-1:0] rd_gray;

  // Write side crossings
  sync_bit u_rd_rst_sync (.clk(wr_clk), .d(rd_rst), .q(rd_rst_seen));
  sync_bit u_rd_hold_sync (.clk(wr_clk), .d(rd_hold_q), .q(rd_hold_seen));

  for (genvar i = 0; i < PTR_W; i++) begin : g_rd_ptr_sync
    sync_bit u_sync (.clk(wr_clk), .d(rd_gray[i]), .q(rd_gray_seen[i]));
  end

  // Hold writes while either side is in reset
  assign wr_hold = wr_rst | rd_rst_seen;

  always_ff @(posedge wr_clk) begin
    wr_hold_q <= wr_hold;
  end

  // Take no word at the edge where the write reset starts. The last word
  // written is then a full edge older than the reset, so the read side sees
  // its pointer before the delayed reset below in every resolution.
  assign wr_take = wr_valid & ~wr_rst_next;

  // Drop a word that finds the FIFO full
  assign full = wr_gray == {~rd_gray_seen[PTR_W-1:PTR_W-2], rd_gray_seen[PTR_W-3:0]};
  assign write = wr_take & ~wr_hold & ~full;
  assign drop = wr_take & ~wr_hold & full;

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      overflow <= 1'b0;
    end else if (drop) begin
      overflow <= 1'b1;
    end
  end

  // Mark the first word written after a loss. The read side cannot tell a
  // loss of a multiple of 17 words from the position alone.
  always_ff @(posedge wr_clk) begin
    if (wr_rst || write) begin
      wr_lost <= 1'b0;
    end else if (drop) begin
      wr_lost <= 1'b1;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (write) begin
      storage[wr_bin[ADDR_W-1:0]] <= wr_word;
      storage_break[wr_bin[ADDR_W-1:0]] <= wr_lost;
    end
  end

  // Zero the write pointer only once the read side is held too, because the
  // jump would otherwise be sampled half done. The pointer has no reset of
  // its own for the same reason. The jump waits for wr_hold_q as well, so
  // that it leaves one edge after the delayed reset even when the read
  // side is still held from an earlier reset.
  always_ff @(posedge wr_clk) begin
    if (wr_hold && wr_hold_q && rd_hold_seen) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (write) begin
      wr_bin <= wr_bin + 1'b1;
      wr_gray <= gray(wr_bin + 1'b1);
    end
  end

  // Delay the write reset by one edge before it crosses. With the last
  // pointer change two write edges ahead of it, every late resolution of
  // either synchronizer still lets the read side take the last word.
  always_ff @(posedge wr_clk) begin
    wr_rst_q <= wr_rst;
  end

  // Read side crossings
  sync_bit u_wr_rst_sync (.clk(rd_clk), .d(wr_rst_q), .q(wr_rst_seen));
  sync_bit u_wr_hold_sync (.clk(rd_clk), .d(wr_hold_q), .q(wr_hold_seen));

  for (genvar i = 0; i < PTR_W; i++) begin : g_wr_ptr_sync
    sync_bit u_sync (.clk(rd_clk), .d(wr_gray[i]), .q(wr_gray_seen[i]));
  end

  // Hold reads while either side is in reset
  assign rd_hold = rd_rst | wr_rst_seen;

  always_ff @(posedge rd_clk) begin
    rd_hold_q <= rd_hold;
  end

  // Read every word as soon as its pointer arrives
  assign empty = rd_gray == wr_gray_seen;
  assign read = ~rd_hold & ~empty;

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= read;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (read) begin
      rd_word <= storage[rd_bin[ADDR_W-1:0]];
      rd_break <= storage_break[rd_bin[ADDR_W-1:0]];
    end
  end

  // Zero the read pointer once the write side is held too
  always_ff @(posedge rd_clk) begin
    if (rd_hold && wr_hold_seen) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (read) begin
      rd_bin <= rd_bin + 1'b1;
      rd_gray <= gray(rd_bin + 1'b1);
    end
  end

endmodule
