// Core domain registers

module core_regs
  import fea_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         reg_req,
  input  logic [1:0]                   reg_op,
  input  logic [15:0]                  reg_addr,
  input  logic [63:0]                  reg_wdata,
  output logic                         reg_ack,
  output logic [63:0]                  reg_rdata,
  output logic                         reg_err,
  output logic                         cfg_valid,
  output logic [TOTAL_W-1:0]           threshold,
  input  logic [1:0]                   close,
  output logic [1:0]                   active_page,
  output logic [1:0]                   clear,
  output logic [1:0]                   clear_page,
  output logic [7:0]                   bank_rd_req,
  output logic [6:0]                   bank_rd_addr,
  input  logic [7:0]                   bank_rd_done,
  input  logic [7:0][HIST_COUNT_W-1:0] bank_rd_data,
  input  logic [7:0][1:0]              bank_busy_page,
  output logic                         cw_rd_req,
  output logic [7:0]                   cw_rd_addr,
  input  logic                         cw_rd_done,
  input  logic [HIST_COUNT_W-1:0]      cw_rd_data,
  input  logic [1:0][1:0]              cw_busy_page,
  input  logic [1:0][CW_COUNT_W-1:0]   tallied_count,
  input  logic [1:0][CW_COUNT_W-1:0]   unlocked_count,
  input  logic [CW_COUNT_W-1:0]        over_count,
  input  logic [31:0]                  dropped_count
);

  logic        start;
  logic [1:0]  cmd_op;
  logic [15:0] cmd_addr;
  // A load carries only the threshold field.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] cmd_wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        done;
  logic [63:0] done_rdata;
  logic        done_err;

  logic                    is_load;
  logic                    is_read;
  logic                    is_swap;
  logic                    lane_hit;
  logic                    cw_hit;
  logic                    reg_hit;
  logic [63:0]             reg_value;
  logic [HIST_COUNT_W-1:0] hist_value;
  logic                    reply;

  logic       swapping;
  logic [1:0] toggle_pending;
  logic [1:0] toggle;
  logic [1:0] old_busy;
  logic       swap_done;

  // Register channel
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
    .done      (done),
    .done_rdata(done_rdata),
    .done_err  (done_err),
    .ack       (reg_ack),
    .rdata     (reg_rdata),
    .err       (reg_err)
  );

  // Decode the command
  assign is_load = cmd_op == OP_LOAD;
  assign is_read = cmd_op == OP_READ;
  assign is_swap = cmd_op == OP_SWAP;
  assign lane_hit = cmd_addr[15:9] == ADDR_LANE_HIST[15:9];
  assign cw_hit = cmd_addr[15:7] == ADDR_CW_HIST[15:7];

  always_comb begin
    reg_hit = 1'b1;
    reg_value = '0;
    case (cmd_addr)
      ADDR_CORE_STATUS: reg_value = 64'(active_page);
      ADDR_TALLIED_0:   reg_value = 64'(tallied_count[0]);
      ADDR_TALLIED_1:   reg_value = 64'(tallied_count[1]);
      ADDR_UNLOCKED_0:  reg_value = 64'(unlocked_count[0]);
      ADDR_UNLOCKED_1:  reg_value = 64'(unlocked_count[1]);
      ADDR_OVER:        reg_value = 64'(over_count);
      ADDR_DROPPED:     reg_value = 64'(dropped_count);
      default:          reg_hit = 1'b0;
    endcase
  end

  // Point histogram reads at the inactive page of the flow
  assign bank_rd_addr = {~active_page[cmd_addr[8]], cmd_addr[5:0]};
  assign cw_rd_addr = {~active_page[cmd_addr[6]], cmd_addr[6:0]};

  // Start the command
  // Loads, register reads and errors answer in the next cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      reply <= 1'b0;
      bank_rd_req <= '0;
      cw_rd_req <= 1'b0;
      cfg_valid <= 1'b0;
      threshold <= THRESHOLD_RESET;
    end else begin
      reply <= start & ~is_swap & ~(is_read & (lane_hit | cw_hit));
      bank_rd_req <= '0;
      if (start && is_read && lane_hit) begin
        bank_rd_req[cmd_addr[8:6]] <= 1'b1;
      end
      cw_rd_req <= start & is_read & cw_hit;
      if (start && is_load) begin
        threshold <= cmd_wdata[TOTAL_W-1:0];
        cfg_valid <= 1'b1;
      end
    end
  end

  // Swap the pages
  // A flow toggles its page only in a cycle without a close, so the swap
  // falls between the bursts of two pairs. The new page is cleared in the
  // next cycle, before any increment can read it.
  assign toggle = toggle_pending & ~close;
  assign clear_page = active_page;

  always_ff @(posedge clk) begin
    if (rst) begin
      swapping <= 1'b0;
      toggle_pending <= '0;
      active_page <= '0;
      clear <= '0;
    end else begin
      if (start && is_swap) begin
        swapping <= 1'b1;
      end else if (swap_done) begin
        swapping <= 1'b0;
      end
      for (int f = 0; f < 2; f++) begin
        if (start && is_swap) begin
          toggle_pending[f] <= 1'b1;
        end else if (toggle[f]) begin
          toggle_pending[f] <= 1'b0;
        end
        if (toggle[f]) begin
          active_page[f] <= ~active_page[f];
        end
      end
      clear <= toggle;
    end
  end

  // Wait for the last increment of both old pages
  for (genvar f = 0; f < 2; f++) begin : g_flow
    logic [3:0] bank_busy;

    for (genvar i = 0; i < 4; i++) begin : g_bank
      assign bank_busy[i] = bank_busy_page[4*f+i][~active_page[f]];
    end
    assign old_busy[f] = (|bank_busy) | cw_busy_page[f][~active_page[f]];
  end

  assign swap_done = swapping & ~(|toggle_pending) & ~(|old_busy);

  // Collect the histogram word of the bank that answers
  always_comb begin
    hist_value = {HIST_COUNT_W{cw_rd_done}} & cw_rd_data;
    for (int b = 0; b < 8; b++) begin
      hist_value = hist_value | ({HIST_COUNT_W{bank_rd_done[b]}} & bank_rd_data[b]);
    end
  end

  // Answer the ring
  assign done = reply | swap_done | (|bank_rd_done) | cw_rd_done;
  assign done_rdata = reply ? reg_value : 64'(hist_value);
  assign done_err = reply & ~is_load & ~(is_read & reg_hit);

endmodule
