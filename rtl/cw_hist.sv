// Codeword histogram

module cw_hist
  import fea_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_en,
  input  logic [1:0]                inc_load,
  input  logic [1:0]                inc_page,
  input  logic [1:0][2*TOTAL_W-1:0] totals,
  input  logic [1:0]                clear,
  input  logic [1:0]                clear_page,
  input  logic                      rd_req,
  input  logic [7:0]                rd_addr,
  output logic                      rd_done,
  output logic [HIST_COUNT_W-1:0]   rd_data,
  output logic [1:0][1:0]           busy_page
);

  localparam int BIN_W = 6;
  localparam int RAM_W = 64;

  logic gclk;
  logic gate_enable;

  logic [1:0][BIN_W-1:0] load_a;
  logic [1:0][BIN_W-1:0] load_b;
  logic [1:0][BIN_W-1:0] bin_a;
  logic [1:0][BIN_W-1:0] bin_b;
  logic [1:0]            slot_page;
  logic [1:0]            pending_a;
  logic [1:0]            pending_b;
  logic [1:0]            pending;
  logic                  serve_flow;

  logic       read_pending;
  logic [7:0] read_addr;

  logic             issue_inc;
  logic             issue_read;
  logic [BIN_W-1:0] issue_bin;
  logic [7:0]       issue_addr;
  logic             issue_cleared;

  logic       inc_1;
  logic       inc_2;
  logic       read_1;
  logic [7:0] inc_addr;
  logic       inc_double;
  logic       take_ram;

  logic                    ram_en;
  logic [7:0]              ram_addr;
  // The top eight bits of a memory word are always zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [RAM_W-1:0]        ram_rd_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [HIST_COUNT_W-1:0] operand;
  logic [HIST_COUNT_W-1:0] sum;
  logic [255:0]            entry_valid;

  // Open the gate for any work in flight
  assign gate_enable = rst | (|inc_load) | (|clear) | rd_req | (|pending) | read_pending
                     | inc_1 | inc_2 | read_1 | rd_done;

  clock_gate u_gate (
    .clk    (clk),
    .enable (gate_enable),
    .test_en(test_en),
    .gclk   (gclk)
  );

  // Saturate totals at the top bin
  for (genvar f = 0; f < 2; f++) begin : g_flow
    logic [TOTAL_W-1:0] total_a;
    logic [TOTAL_W-1:0] total_b;

    assign total_a = totals[f][TOTAL_W-1:0];
    assign total_b = totals[f][2*TOTAL_W-1:TOTAL_W];
    assign load_a[f] = (total_a > TOTAL_W'(CW_BIN_MAX)) ? BIN_W'(CW_BIN_MAX) : total_a[BIN_W-1:0];
    assign load_b[f] = (total_b > TOTAL_W'(CW_BIN_MAX)) ? BIN_W'(CW_BIN_MAX) : total_b[BIN_W-1:0];
  end

  // Load the slot of each closing flow
  always_ff @(posedge gclk) begin
    for (int f = 0; f < 2; f++) begin
      if (inc_load[f]) begin
        bin_a[f] <= load_a[f];
        bin_b[f] <= load_b[f];
        slot_page[f] <= inc_page[f];
      end
    end
  end

  // Track the increments left in each slot
  // A and B in one bin make a single increment by two.
  always_ff @(posedge gclk) begin
    if (rst) begin
      pending_a <= '0;
      pending_b <= '0;
    end else begin
      for (int f = 0; f < 2; f++) begin
        if (inc_load[f]) begin
          pending_a[f] <= 1'b1;
          pending_b[f] <= load_a[f] != load_b[f];
        end else if (issue_inc && serve_flow == 1'(f)) begin
          if (pending_a[f]) begin
            pending_a[f] <= 1'b0;
          end else begin
            pending_b[f] <= 1'b0;
          end
        end
      end
    end
  end

  // Serve flow 0 first
  // Flow 1 still empties its slot within 11 cycles of its close, well
  // before its next close 17 cycles later.
  assign pending = pending_a | pending_b;
  assign serve_flow = ~pending[0];
  assign issue_bin = pending_a[serve_flow] ? bin_a[serve_flow] : bin_b[serve_flow];

  // Hold the readout address
  always_ff @(posedge gclk) begin
    if (rd_req) begin
      read_addr <= rd_addr;
    end
  end

  // Run one increment at a time, and read out only when none waits
  // Serializing keeps two increments of one bin from overlapping, so
  // nothing needs forwarding.
  assign issue_inc = (|pending) & ~inc_1 & ~inc_2;
  assign issue_read = read_pending & ~(|pending) & ~inc_2;
  assign issue_addr = (|pending) ? {slot_page[serve_flow], serve_flow, issue_bin} : read_addr;
  assign issue_cleared = clear[issue_addr[6]] & (clear_page[issue_addr[6]] == issue_addr[7]);

  // Capture the increment and look up its entry
  always_ff @(posedge gclk) begin
    if (issue_inc) begin
      inc_addr <= issue_addr;
      inc_double <= pending_a[serve_flow] & ~pending_b[serve_flow];
    end
    take_ram <= entry_valid[issue_addr] & ~issue_cleared;
  end

  // Advance the pipeline
  always_ff @(posedge gclk) begin
    if (rst) begin
      read_pending <= 1'b0;
      inc_1 <= 1'b0;
      inc_2 <= 1'b0;
      read_1 <= 1'b0;
      rd_done <= 1'b0;
    end else begin
      read_pending <= rd_req | (read_pending & ~issue_read);
      inc_1 <= issue_inc;
      // Drop an increment that read its page before a clear of that page.
      inc_2 <= inc_1 & ~(clear[inc_addr[6]] & (clear_page[inc_addr[6]] == inc_addr[7]));
      read_1 <= issue_read;
      rd_done <= read_1;
    end
  end

  // Register the read word
  always_ff @(posedge gclk) begin
    operand <= {HIST_COUNT_W{take_ram}} & ram_rd_data[HIST_COUNT_W-1:0];
  end

  // Add one or two
  assign sum = operand + {{(HIST_COUNT_W - 2){1'b0}}, inc_double, ~inc_double};
  assign rd_data = operand;

  // Mark written entries valid
  // A clear wins over a write on the same edge.
  always_ff @(posedge gclk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      if (inc_2) begin
        entry_valid[inc_addr] <= 1'b1;
      end
      for (int f = 0; f < 2; f++) begin
        if (clear[f]) begin
          entry_valid[{clear_page[f], 1'(f), 6'd0} +: 64] <= '0;
        end
      end
    end
  end

  // Report increments not yet written
  for (genvar f = 0; f < 2; f++) begin : g_busy
    for (genvar p = 0; p < 2; p++) begin : g_page
      assign busy_page[f][p] = (pending[f] & (slot_page[f] == 1'(p)))
                             | ((inc_1 | inc_2) & (inc_addr[6] == 1'(f)) & (inc_addr[7] == 1'(p)));
    end
  end

  // Count memory
  // The write takes the port in its own cycle, and no read is issued then.
  // The memory runs on the gated clock, since every access comes from work
  // that holds the gate open.
  assign ram_en = issue_inc | issue_read | inc_2;
  assign ram_addr = inc_2 ? inc_addr : issue_addr;

  ram_1p_256x64 u_ram (
    .clk    (gclk),
    .en     (ram_en),
    .wr     (inc_2),
    .addr   (ram_addr),
    .wr_data({{(RAM_W - HIST_COUNT_W){1'b0}}, sum}),
    .rd_data(ram_rd_data)
  );

endmodule
