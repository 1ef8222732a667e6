// KP4 FEC error analyzer

module fea
  import fea_pkg::*;
(
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          rxclk_a,
  input  logic          rxa_rst_n,
  input  logic          rxclk_b,
  input  logic          rxb_rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,

  input  logic [319:0]  rxa_data,
  input  logic [319:0]  rxb_data,

  input  logic [1023:0] tx_in_data,
  input  logic          tx_in_valid,
  output logic [1023:0] tx_out_data,
  output logic          tx_out_valid,

  output logic [127:0]  rec_data,
  output logic          rec_valid,
  input  logic          rec_ready,
  output logic          trigger,

  input  logic [7:0]    ring_in,
  output logic [7:0]    ring_out,

  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [23:0]   scan_in,
  output logic [23:0]   scan_out
);

  // channel index of each register domain
  localparam int CH_RXA = 0;
  localparam int CH_RXB = 1;
  localparam int CH_CORE = 2;

  logic core_rst;
  logic rxa_rst;
  logic rxb_rst;
  logic rxa_rst_next;
  logic rxb_rst_next;
  logic ring_rst;
  logic test_en;

  logic [2:0]        chan_req;
  logic [2:0][1:0]   chan_op;
  logic [2:0][15:0]  chan_addr;
  logic [2:0][63:0]  chan_wdata;
  logic [2:0]        chan_ack;
  logic [2:0][63:0]  chan_rdata;
  logic [2:0]        chan_err;
  logic [2:0]        chan_cfg_valid;
  logic [2:0]        chan_in_reset;

  logic [1:0]        fifo_wr_valid;
  logic [1:0][FIFO_W-1:0] fifo_wr_word;
  logic [1:0]        fifo_overflow;
  logic [1:0]        word_valid;
  logic [1:0]        word_break;
  logic [1:0][FIFO_W-1:0] word;

  logic [1:0]        close;
  logic [1:0]        tallied;
  logic [1:0][2*FEC_LANES*LANE_COUNT_W-1:0] lane_counts;
  logic [1:0][2*TOTAL_W-1:0] totals;
  logic [1:0][15:0]  seq;
  logic [1:0][CW_COUNT_W-1:0] tallied_count;
  logic [1:0][CW_COUNT_W-1:0] unlocked_count;
  logic [CW_COUNT_W-1:0] over_count;
  logic [31:0]       dropped_count;

  logic [TOTAL_W-1:0] threshold;
  logic [1:0]        active_page;
  logic [1:0]        clear;
  logic [1:0]        clear_page;

  logic [7:0]        bank_rd_req;
  logic [6:0]        bank_rd_addr;
  logic [7:0]        bank_rd_done;
  logic [7:0][HIST_COUNT_W-1:0] bank_rd_data;
  logic [7:0][1:0]   bank_busy_page;
  logic              cw_rd_req;
  logic [7:0]        cw_rd_addr;
  logic              cw_rd_done;
  logic [HIST_COUNT_W-1:0] cw_rd_data;
  logic [1:0][1:0]   cw_busy_page;

  // reset synchronizers
  reset_sync u_rst_core (.clk(core_clk), .rst_n(core_rst_n), .rst(core_rst), .rst_next());
  reset_sync u_rst_rxa (.clk(rxclk_a), .rst_n(rxa_rst_n), .rst(rxa_rst), .rst_next(rxa_rst_next));
  reset_sync u_rst_rxb (.clk(rxclk_b), .rst_n(rxb_rst_n), .rst(rxb_rst), .rst_next(rxb_rst_next));
  reset_sync u_rst_ring (.clk(ring_clk), .rst_n(ring_rst_n), .rst(ring_rst), .rst_next());

  assign test_en = scan_en | test_mode;
  assign chan_in_reset[CH_RXA] = rxa_rst;
  assign chan_in_reset[CH_RXB] = rxb_rst;
  assign chan_in_reset[CH_CORE] = core_rst;

  // receive quads
  rx_quad u_quad_a (
    .clk          (rxclk_a),
    .rst          (rxa_rst),
    .data         (rxa_data),
    .fifo_valid   (fifo_wr_valid[0]),
    .fifo_word    (fifo_wr_word[0]),
    .fifo_overflow(fifo_overflow[0]),
    .reg_req      (chan_req[CH_RXA]),
    .reg_op       (chan_op[CH_RXA]),
    .reg_addr     (chan_addr[CH_RXA]),
    .reg_wdata    (chan_wdata[CH_RXA]),
    .reg_ack      (chan_ack[CH_RXA]),
    .reg_rdata    (chan_rdata[CH_RXA]),
    .reg_err      (chan_err[CH_RXA]),
    .cfg_valid    (chan_cfg_valid[CH_RXA])
  );

  rx_quad u_quad_b (
    .clk          (rxclk_b),
    .rst          (rxb_rst),
    .data         (rxb_data),
    .fifo_valid   (fifo_wr_valid[1]),
    .fifo_word    (fifo_wr_word[1]),
    .fifo_overflow(fifo_overflow[1]),
    .reg_req      (chan_req[CH_RXB]),
    .reg_op       (chan_op[CH_RXB]),
    .reg_addr     (chan_addr[CH_RXB]),
    .reg_wdata    (chan_wdata[CH_RXB]),
    .reg_ack      (chan_ack[CH_RXB]),
    .reg_rdata    (chan_rdata[CH_RXB]),
    .reg_err      (chan_err[CH_RXB]),
    .cfg_valid    (chan_cfg_valid[CH_RXB])
  );

  // flag FIFOs into the core
  flag_fifo u_fifo_a (
    .wr_clk  (rxclk_a),
    .wr_rst  (rxa_rst),
    .wr_rst_next(rxa_rst_next),
    .wr_valid(fifo_wr_valid[0]),
    .wr_word (fifo_wr_word[0]),
    .overflow(fifo_overflow[0]),
    .rd_clk  (core_clk),
    .rd_rst  (core_rst),
    .rd_valid(word_valid[0]),
    .rd_word (word[0]),
    .rd_break(word_break[0])
  );

  flag_fifo u_fifo_b (
    .wr_clk  (rxclk_b),
    .wr_rst  (rxb_rst),
    .wr_rst_next(rxb_rst_next),
    .wr_valid(fifo_wr_valid[1]),
    .wr_word (fifo_wr_word[1]),
    .overflow(fifo_overflow[1]),
    .rd_clk  (core_clk),
    .rd_rst  (core_rst),
    .rd_valid(word_valid[1]),
    .rd_word (word[1]),
    .rd_break(word_break[1])
  );

  // tally per flow
  for (genvar f = 0; f < 2; f++) begin : g_flow
    tally u_tally (
      .clk           (core_clk),
      .rst           (core_rst),
      .in_valid      (word_valid[f]),
      .in_word       (word[f]),
      .in_break      (word_break[f]),
      .close         (close[f]),
      .tallied       (tallied[f]),
      .lane_counts   (lane_counts[f]),
      .totals        (totals[f]),
      .seq           (seq[f]),
      .tallied_count (tallied_count[f]),
      .unlocked_count(unlocked_count[f])
    );
  end

  trigger u_trigger (
    .clk       (core_clk),
    .rst       (core_rst),
    .threshold (threshold),
    .close     (close),
    .tallied   (tallied),
    .totals    (totals),
    .trigger   (trigger),
    .over_count(over_count)
  );

  // lane histograms: bank b holds FEC lanes 4(b mod 4) to 4(b mod 4)+3 of flow b div 4
  for (genvar b = 0; b < 8; b++) begin : g_bank
    localparam int FLOW = b / 4;
    localparam int FIRST = (b % 4) * 4;

    logic [8*LANE_COUNT_W-1:0] bank_counts;

    // order the burst as lane 0 A, lane 0 B, lane 1 A, and so on
    for (genvar i = 0; i < 4; i++) begin : g_entry
      for (genvar c = 0; c < 2; c++) begin : g_cw
        assign bank_counts[(2*i+c)*LANE_COUNT_W +: LANE_COUNT_W] =
          lane_counts[FLOW][(c*FEC_LANES + FIRST + i)*LANE_COUNT_W +: LANE_COUNT_W];
      end
    end

    hist_bank u_bank (
      .clk       (core_clk),
      .rst       (core_rst),
      .test_en   (test_en),
      .inc_load  (close[FLOW] & tallied[FLOW]),
      .inc_page  (active_page[FLOW]),
      .inc_counts(bank_counts),
      .clear     (clear[FLOW]),
      .clear_page(clear_page[FLOW]),
      .rd_req    (bank_rd_req[b]),
      .rd_addr   (bank_rd_addr),
      .rd_done   (bank_rd_done[b]),
      .rd_data   (bank_rd_data[b]),
      .busy_page (bank_busy_page[b])
    );
  end

  cw_hist u_cw_hist (
    .clk       (core_clk),
    .rst       (core_rst),
    .test_en   (test_en),
    .inc_load  (close & tallied),
    .inc_page  (active_page),
    .totals    (totals),
    .clear     (clear),
    .clear_page(clear_page),
    .rd_req    (cw_rd_req),
    .rd_addr   (cw_rd_addr),
    .rd_done   (cw_rd_done),
    .rd_data   (cw_rd_data),
    .busy_page (cw_busy_page)
  );

  trace u_trace (
    .clk          (core_clk),
    .rst          (core_rst),
    .test_en      (test_en),
    .threshold    (threshold),
    .close        (close),
    .tallied      (tallied),
    .lane_counts  (lane_counts),
    .totals       (totals),
    .seq          (seq),
    .rec_data     (rec_data),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .dropped_count(dropped_count)
  );

  core_regs u_core_regs (
    .clk           (core_clk),
    .rst           (core_rst),
    .reg_req       (chan_req[CH_CORE]),
    .reg_op        (chan_op[CH_CORE]),
    .reg_addr      (chan_addr[CH_CORE]),
    .reg_wdata     (chan_wdata[CH_CORE]),
    .reg_ack       (chan_ack[CH_CORE]),
    .reg_rdata     (chan_rdata[CH_CORE]),
    .reg_err       (chan_err[CH_CORE]),
    .cfg_valid     (chan_cfg_valid[CH_CORE]),
    .threshold     (threshold),
    .close         (close),
    .active_page   (active_page),
    .clear         (clear),
    .clear_page    (clear_page),
    .bank_rd_req   (bank_rd_req),
    .bank_rd_addr  (bank_rd_addr),
    .bank_rd_done  (bank_rd_done),
    .bank_rd_data  (bank_rd_data),
    .bank_busy_page(bank_busy_page),
    .cw_rd_req     (cw_rd_req),
    .cw_rd_addr    (cw_rd_addr),
    .cw_rd_done    (cw_rd_done),
    .cw_rd_data    (cw_rd_data),
    .cw_busy_page  (cw_busy_page),
    .tallied_count (tallied_count),
    .unlocked_count(unlocked_count),
    .over_count    (over_count),
    .dropped_count (dropped_count)
  );

  // transmit feedthrough
  ft_rank u_ft (
    .clk      (core_clk),
    .rst      (core_rst),
    .in_data  (tx_in_data),
    .in_valid (tx_in_valid),
    .out_data (tx_out_data),
    .out_valid(tx_out_valid)
  );

  // register ring
  ring_node u_ring (
    .clk      (ring_clk),
    .rst      (ring_rst),
    .ring_in  (ring_in),
    .ring_out (ring_out),
    .req      (chan_req),
    .op       (chan_op),
    .addr     (chan_addr),
    .wdata    (chan_wdata),
    .ack      (chan_ack),
    .rdata    (chan_rdata),
    .err      (chan_err),
    .cfg_valid(chan_cfg_valid),
    .in_reset (chan_in_reset)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
