// Lane capture

module rx_capture
  import fea_pkg::*;
(
  input  logic                     clk,
  input  logic [PINS_PER_LANE-1:0] pins,
  output logic [WORD_BITS-1:0]     word
);

  logic [PINS_PER_LANE-1:0] rise_q;
  logic [PINS_PER_LANE-1:0] fall_q;

  // Sample the pins on both edges. Keep any logic out of the pin-to-flop
  // paths, because every bit of the lane must see the same route.
  always_ff @(posedge clk) begin
    rise_q <= pins;
  end

  always_ff @(negedge clk) begin
    fall_q <= pins;
  end

  // Join both halves in bit-time order
  always_ff @(posedge clk) begin
    word <= {fall_q, rise_q};
  end

endmodule
