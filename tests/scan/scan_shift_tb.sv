// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "chain_sizes.svh"

  localparam int CLOCKS = 4;

  logic [CLOCKS-1:0]  clocks;
  logic [CHAINS-1:0]  scan_in;
  wire  [CHAINS-1:0]  scan_out;

  logic               sent [CHAINS][SHIFTS];
  logic               seen [CHAINS][SHIFTS];
  logic [31:0]        state [CHAINS];
  int                 chain_clock [CHAINS];
  int                 chain_fall [CHAINS];
  int                 chain_length [CHAINS];
  logic               chain_parity [CHAINS];
  int                 failures;

  `include "chain_table.svh"

  function automatic string clock_name(int clock);
    case (clock)
      0: return "core_clk";
      1: return "rxclk_a";
      2: return "rxclk_b";
      default: return "ring_clk";
    endcase
  endfunction

  fea u_fea (
    .core_clk    (clocks[0]),
    .rxclk_a     (clocks[1]),
    .rxclk_b     (clocks[2]),
    .ring_clk    (clocks[3]),
    .core_rst_n  (1'b1),
    .rxa_rst_n   (1'b1),
    .rxb_rst_n   (1'b1),
    .ring_rst_n  (1'b1),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .rxa_data    ('0),
    .rxb_data    ('0),
    .tx_in_data  ('0),
    .tx_in_valid (1'b0),
    .tx_out_data (),
    .tx_out_valid(),
    .rec_data    (),
    .rec_valid   (),
    .rec_ready   (1'b0),
    .trigger     (),
    .ring_in     ('0),
    .ring_out    ()
  );

  // Check that scan_out repeats scan_in after a number of shifts, with
  // the given inversion, once the chain's old contents are out.
  function automatic bit arrives(int chain, int delay, logic parity);
    for (int k = delay - 1; k < SHIFTS; k++) begin
      if (seen[chain][k] !== (sent[chain][k - delay + 1] ^ parity)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Judge one chain and print its line
  task automatic judge(int chain);
    string name;
    int length;
    int found;
    logic found_parity;

    length = chain_length[chain];
    name = $sformatf("chain %2d %-8s %-4s", chain, clock_name(chain_clock[chain]),
      chain_fall[chain] ? "fall" : "rise");
    if (length > 0 && arrives(chain, length, chain_parity[chain])) begin
      $display("%s %4d flops: pass", name, length);
      return;
    end

    // Find where the pattern does arrive, if anywhere.
    found = 0;
    for (int delay = 1; delay <= SHIFTS - 64 && found == 0; delay++) begin
      for (int parity = 0; parity < 2 && found == 0; parity++) begin
        if (arrives(chain, delay, parity[0])) begin
          found = delay;
          found_parity = parity[0];
        end
      end
    end
    failures++;
    if (found == 0) begin
      $display("%s FAIL: the pattern never reaches scan_out[%0d] (traced length %0d)",
        name, chain, length);
    end else begin
      $display("%s FAIL: the pattern reaches scan_out[%0d] after %0d shifts, %0s (traced length %0d)",
        name, chain, found, found_parity ? "inverted" : "true", length);
    end
  endtask

  initial begin
    clocks = '0;
    scan_in = '0;
    failures = 0;
    load_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h2545_f491 ^ (chain * 32'h9e37_79b9);
    end

    // Chains that the trace could not clock
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_clock[chain] < 0) begin
        $display("chain %2d FAIL: no clock, not shifted", chain);
        failures++;
      end
    end

    // Shift each clock's chains with that clock alone
    for (int clock = 0; clock < CLOCKS; clock++) begin
      int count;
      count = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        count += (chain_clock[chain] == clock);
      end
      if (count == 0) begin
        continue;
      end
      $display("shifting %0d bits through the %0d chains on %s", SHIFTS, count, clock_name(clock));

      // Drive a new bit, then one rising and one falling edge, so that
      // chains on either edge take exactly one bit a cycle.
      for (int k = 0; k < SHIFTS; k++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          state[chain] ^= state[chain] << 13;
          state[chain] ^= state[chain] >> 17;
          state[chain] ^= state[chain] << 5;
          sent[chain][k] = state[chain][0];
          scan_in[chain] = state[chain][0];
        end
        #2.5 clocks[clock] = 1'b1;
        #2.5 clocks[clock] = 1'b0;
        #4;
        for (int chain = 0; chain < CHAINS; chain++) begin
          seen[chain][k] = scan_out[chain];
        end
        #1;
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_clock[chain] == clock) begin
          judge(chain);
        end
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
