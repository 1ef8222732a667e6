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
  always_ff @(posedge fifo_proof.rd_clk) begin
    earlier <= d;
  end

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

  always_comb begin
    if (d == input_last && input_steps >= 4'd11)
      sync_settled: assert (earlier == d && meta == d && q == d);
  end
`endif

endmodule
