// Two-flop synchronizer for formal

module sync_bit (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;
  logic earlier;
  logic late;

  // Keep the input as the last core edge found it. On the core side this
  // is the input one core period (1 ns) back. On the quad side the input
  // is a core flop, and this is its value from before its last change,
  // which lies within 1 ns of any quad edge.
`ifdef CORE_STOP
  // A stopped core clock leaves its last edge far back, so take the input
  // of two steps (1 ns) back instead. With the core clock running this is
  // the same value.
  logic previous;

  always_ff @(posedge fifo_proof.step) begin
    previous <= d;
    earlier <= previous;
  end
`else
  always_ff @(posedge fifo_proof.rd_clk) begin
    earlier <= d;
  end
`endif

  // Let the first flop keep that value instead of the input, at the
  // solver's choice, so that a change of the last 1 ns reaches q after two
  // or three edges. The script leaves late free at every step.
  always_ff @(posedge clk) begin
    meta <= late ? earlier : d;
    q <= meta;
  end

`ifdef INDUCTION
  // Steps since the input last changed
  logic       input_last;
  logic [3:0] input_steps = '0;

  always_ff @(posedge fifo_proof.step) begin
    input_last <= d;
    if (d != input_last)
      input_steps <= '0;
    else if (input_steps != 4'd15)
      input_steps <= input_steps + 4'd1;
  end

`ifdef CORE_STOP
  // Both clocks must have run for those steps
  always_comb begin
    if (d == input_last && input_steps >= 4'd11 && fifo_proof.core_run_edges >= 5'd6)
      sync_settled: assert (previous == d && earlier == d && meta == d && q == d);
  end
`else
  always_comb begin
    if (d == input_last && input_steps >= 4'd11)
      sync_settled: assert (earlier == d && meta == d && q == d);
  end
`endif
`endif

`ifdef NARROW
  always_comb begin
    assume (!late);
  end
`endif

endmodule
