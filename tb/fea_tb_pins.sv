// FEA testbench pins

interface fea_tb_pins;

  localparam int LOG = 8192;

  // block pins
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rxclk_a = 1'b0;
  logic rxa_rst_n = 1'b0;
  logic rxclk_b = 1'b0;
  logic rxb_rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [319:0] rxa_data = '0;
  logic [319:0] rxb_data = '0;
  logic [1023:0] tx_in_data = '0;
  logic tx_in_valid = 1'b0;
  logic [1023:0] tx_out_data;
  logic tx_out_valid;
  logic [127:0] rec_data;
  logic rec_valid;
  logic rec_ready = 1'b1;
  logic trigger;
  logic [7:0] ring_in = '0;
  logic [7:0] ring_out;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  // clock controls
  bit core_run = 1'b1;
  bit rx_run[2] = '{1'b1, 1'b1};
  bit rx_stopped[2] = '{1'b0, 1'b0};

  // Requests of the test classes. The classes never write a block pin. The processes below and rx_quad
  // apply the requests at falling edges, because Verilator 5.046 leaves netlist gates that only class-written
  // pins feed at their time-0 values.
  bit core_reset = 1'b1;
  bit rx_reset[2] = '{1'b1, 1'b1};
  bit ring_reset = 1'b1;
  logic [7:0] ring_queue[$];

  // domain state as the testbench follows it
  bit core_acting = 1'b0;
  longint core_edges = 0;
  longint core_falls = 0;
  bit ring_acting = 1'b0;
  longint ring_edges = 0;
  longint ring_falls = 0;
  int rx_number[2] = '{-1, -1};
  int rx_g[2] = '{0, 0};
  longint rx_rises[2] = '{0, 0};
  longint rx_falls[2] = '{0, 0};
  logic [7:0] ring_out_log[LOG];

  // stream controls
  bit ready_random = 1'b0;
  bit ready_hold = 1'b0;
  int ready_percent = 70;
  bit keep_stream = 1'b0;
  longint records_seen = 0;
  logic [127:0] stream_log[$];

  // Apply the core reset
  always @(negedge core_clk) begin
    core_rst_n = !core_reset;
    core_falls++;
  end

  // Apply the ring reset and send the next queued byte
  always @(negedge ring_clk) begin
    ring_rst_n = !ring_reset;
    ring_in = ring_queue.size() > 0 ? ring_queue.pop_front() : 8'h00;
    ring_falls++;
  end

endinterface
