// Lane histogram bank

module hist_bank
  import fea_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_en,
  input  logic                      inc_load,
  input  logic                      inc_page,
  input  logic [8*LANE_COUNT_W-1:0] inc_counts,
  input  logic                      clear,
  input  logic                      clear_page,
  input  logic                      rd_req,
  input  logic [6:0]                rd_addr,
  output logic                      rd_done,
  output logic [HIST_COUNT_W-1:0]   rd_data,
  output logic [1:0]                busy_page
);

  localparam int ENTRIES = 8;
  localparam int BIN_W = 4;
  localparam int RAM_W = 64;

  logic gclk;
  logic gate_enable;

  logic [ENTRIES-1:0][BIN_W-1:0] load_bin;
  logic [ENTRIES-1:0][BIN_W-1:0] queue_bin;
  logic                          queue_page;
  logic [2:0]                    queue_index;
  logic                          queue_active;

  logic       read_pending;
  logic [6:0] read_addr;

  logic       issue_inc;
  logic       issue_read;
  logic [6:0] issue_addr;
  logic       issue_cleared;
  logic       match_1;
  logic       match_2;

  logic       inc_1;
  logic       read_1;
  logic [6:0] addr_1;
  logic       take_sum;
  logic       take_last;
  logic       take_ram;
  logic       inc_2;
  logic [6:0] addr_2;

  logic [HIST_COUNT_W-1:0] operand;
  logic [HIST_COUNT_W-1:0] sum;
  logic [HIST_COUNT_W-1:0] last_sum;
  // The top eight bits of a memory word are always zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [RAM_W-1:0]        ram_rd_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [127:0]            entry_valid;

  // Open the gate for any work in flight
  assign gate_enable = rst | inc_load | clear | rd_req | queue_active | read_pending
                     | inc_1 | read_1 | inc_2 | rd_done;

  clock_gate u_gate (
    .clk    (clk),
    .enable (gate_enable),
    .test_en(test_en),
    .gclk   (gclk)
  );

  // Saturate lane counts at the top bin
  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic [LANE_COUNT_W-1:0] count;

    assign count = inc_counts[k*LANE_COUNT_W +: LANE_COUNT_W];
    assign load_bin[k] = (count > LANE_COUNT_W'(LANE_BIN_MAX)) ? BIN_W'(LANE_BIN_MAX) : count[BIN_W-1:0];
  end

  // Load the burst
  always_ff @(posedge gclk) begin
    if (inc_load) begin
      queue_bin <= load_bin;
      queue_page <= inc_page;
    end
  end

  // Step through the burst
  // The index wraps to zero after the eighth entry, ready for the next burst.
  always_ff @(posedge gclk) begin
    if (rst) begin
      queue_active <= 1'b0;
      queue_index <= '0;
    end else if (inc_load) begin
      queue_active <= 1'b1;
    end else if (queue_active) begin
      queue_index <= queue_index + 3'd1;
      if (queue_index == 3'(ENTRIES - 1)) begin
        queue_active <= 1'b0;
      end
    end
  end

  // Hold the readout address
  always_ff @(posedge gclk) begin
    if (rd_req) begin
      read_addr <= rd_addr;
    end
  end

  // Give increments the read port first
  assign issue_inc = queue_active;
  assign issue_read = read_pending & ~queue_active;
  assign issue_addr = queue_active ? {queue_page, queue_index[2:1], queue_bin[queue_index]} : read_addr;

  // Compare with the increments that write after this read
  assign match_1 = inc_1 & (issue_addr == addr_1);
  assign match_2 = inc_2 & (issue_addr == addr_2);
  assign issue_cleared = clear & (clear_page == issue_addr[6]);

  // Select the operand source one cycle ahead
  always_ff @(posedge gclk) begin
    take_sum <= match_1 & ~issue_cleared;
    take_last <= match_2 & ~match_1 & ~issue_cleared;
    take_ram <= entry_valid[issue_addr] & ~match_1 & ~match_2 & ~issue_cleared;
  end

  // Advance the pipeline
  always_ff @(posedge gclk) begin
    if (rst) begin
      read_pending <= 1'b0;
      inc_1 <= 1'b0;
      read_1 <= 1'b0;
      inc_2 <= 1'b0;
      rd_done <= 1'b0;
    end else begin
      read_pending <= rd_req | (read_pending & ~issue_read);
      inc_1 <= issue_inc;
      read_1 <= issue_read;
      // Drop an increment that read its page before a clear of that page.
      inc_2 <= inc_1 & ~(clear & (clear_page == addr_1[6]));
      rd_done <= read_1;
    end
  end

  always_ff @(posedge gclk) begin
    addr_1 <= issue_addr;
    addr_2 <= addr_1;
  end

  // Take the newest value of the bin
  // The write of two cycles ago lands on this read's edge and the memory
  // returns the old word, so that value is kept in last_sum.
  always_ff @(posedge gclk) begin
    operand <= ({HIST_COUNT_W{take_sum}} & sum)
             | ({HIST_COUNT_W{take_last}} & last_sum)
             | ({HIST_COUNT_W{take_ram}} & ram_rd_data[HIST_COUNT_W-1:0]);
    last_sum <= sum;
  end

  // Add one
  assign sum = operand + 1'b1;
  assign rd_data = operand;

  // Mark written entries valid
  // A clear wins over a write on the same edge.
  always_ff @(posedge gclk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      if (inc_2) begin
        entry_valid[addr_2] <= 1'b1;
      end
      if (clear) begin
        entry_valid[{clear_page, 6'd0} +: 64] <= '0;
      end
    end
  end

  // Report increments not yet written
  for (genvar p = 0; p < 2; p++) begin : g_busy
    assign busy_page[p] = (queue_active & (queue_page == 1'(p)))
                        | (inc_1 & (addr_1[6] == 1'(p)))
                        | (inc_2 & (addr_2[6] == 1'(p)));
  end

  // Count memory
  // It runs on the gated clock, since every access comes from work that
  // holds the gate open.
  ram_2p_128x64 u_ram (
    .clk    (gclk),
    .rd_en  (issue_inc | issue_read),
    .rd_addr(issue_addr),
    .rd_data(ram_rd_data),
    .wr_en  (inc_2),
    .wr_addr(addr_2),
    .wr_data({{(RAM_W - HIST_COUNT_W){1'b0}}, sum})
  );

endmodule
