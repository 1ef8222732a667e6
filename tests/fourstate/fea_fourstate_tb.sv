// Four-state check of the control outputs after reset

`timescale 1ns / 1ps

module fea_fourstate_tb;

  localparam real RX_HALF = 1.50588 / 2.0;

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

  // Ports in the order of the top's port list, so that a copy with a renamed reset port still connects
  fea dut (
    core_clk, core_rst_n, rxclk_a, rxa_rst_n, rxclk_b, rxb_rst_n, ring_clk, ring_rst_n,
    rxa_data, rxb_data, tx_in_data, tx_in_valid, tx_out_data, tx_out_valid,
    rec_data, rec_valid, rec_ready, trigger, ring_in, ring_out,
    test_mode, scan_en, scan_in, scan_out
  );

  int errors = 0;
  bit checking = 1'b0;
  int done = 0;
  bit [63:0] state = 64'h2545_F491_4F6C_DD1D;

  function automatic bit [63:0] next_random();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  // run the clocks
  always #0.5 core_clk = ~core_clk;
  always #5.0 ring_clk = ~ring_clk;

  initial begin
    #0.2;
    forever #(RX_HALF) rxclk_a = ~rxclk_a;
  end

  initial begin
    #0.9;
    forever #(RX_HALF) rxclk_b = ~rxclk_b;
  end

  // drive receive data a quarter period away from each edge
  always @(rxclk_a) begin
    #(RX_HALF / 2.0);
    for (int i = 0; i < 5; i++)
      rxa_data[64 * i +: 64] = next_random();
  end

  always @(rxclk_b) begin
    #(RX_HALF / 2.0);
    for (int i = 0; i < 5; i++)
      rxb_data[64 * i +: 64] = next_random();
  end

  // drive the feedthrough and stream ready between core edges
  always @(negedge core_clk) begin
    for (int i = 0; i < 16; i++)
      tx_in_data[64 * i +: 64] = next_random();
    tx_in_valid = next_random() % 4 != 0;
    rec_ready = next_random() % 2 != 0;
  end

  // apply each reset at its minimum length, then wait three edges until it ends
  initial begin
    repeat (16) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    $display("[%0.3f ns] core reset done", $realtime);
    done++;
  end

  initial begin
    repeat (16) @(negedge rxclk_a);
    rxa_rst_n = 1'b1;
    repeat (4) @(posedge rxclk_a);
    $display("[%0.3f ns] quad A reset done", $realtime);
    done++;
  end

  initial begin
    repeat (16) @(negedge rxclk_b);
    rxb_rst_n = 1'b1;
    repeat (4) @(posedge rxclk_b);
    $display("[%0.3f ns] quad B reset done", $realtime);
    done++;
  end

  initial begin
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    $display("[%0.3f ns] ring reset done", $realtime);
    done++;
  end

  // check every control output at every edge once all resets are done
  always @(posedge core_clk)
    if (checking) begin
      if ((^rec_valid) === 1'bx || (^trigger) === 1'bx || (^tx_out_valid) === 1'bx || (^scan_out) === 1'bx) begin
        errors++;
        if (errors <= 5)
          $display("[%0.3f ns] unknown output: rec_valid %b trigger %b tx_out_valid %b scan_out %h", $realtime,
                   rec_valid, trigger, tx_out_valid, scan_out);
      end
    end

  always @(posedge ring_clk)
    if (checking && (^ring_out) === 1'bx) begin
      errors++;
      if (errors <= 5)
        $display("[%0.3f ns] unknown output: ring_out %b", $realtime, ring_out);
    end

  initial begin
    wait (done == 4);
    checking = 1'b1;
    $display("[%0.3f ns] checking rec_valid, trigger, tx_out_valid, ring_out and scan_out", $realtime);
    #400.0;
    if (errors == 0) begin
      $display("FOURSTATE PASS");
      $finish;
    end
    $display("%0d checks saw an unknown control output", errors);
    $display("FOURSTATE FAIL");
    $fatal(1, "control output unknown after reset");
  end

  initial begin
    #5000.0;
    $display("FOURSTATE FAIL time-out");
    $fatal(1, "time-out");
  end

endmodule
