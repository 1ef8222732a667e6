// Lane symbol flags

module rev_lane
  import fea_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic [WORD_BITS-1:0]      errors,
  input  logic                      locked,
  input  logic [ORDER_W-1:0]        ordering,
  output logic [FLAGS_PER_LANE-1:0] flags,
  output logic                      lock
);

  // Lowest bit of the previous word that any ordering reaches
  function automatic int lowest_bit();
    int low = WORD_BITS;
    for (int o = 0; o < NUM_ORDERINGS; o++) begin
      if (WORD_BITS - slip(o, LANE) < low) begin
        low = WORD_BITS - slip(o, LANE);
      end
    end
    return low;
  endfunction

  localparam int LOW = lowest_bit();

  logic [WORD_BITS-1:LOW]                  previous;
  logic                                    previous_locked;
  logic [2*WORD_BITS-1:LOW]                window;
  logic [SYMBOL_BITS-1:0]                  symbol;
  logic [NUM_ORDERINGS*FLAGS_PER_LANE-1:0] candidate;
  logic [FLAGS_PER_LANE-1:0]               chosen;
  logic                                    both_locked;

  always_ff @(posedge clk) begin
    previous <= errors[WORD_BITS-1:LOW];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      previous_locked <= 1'b0;
    end else begin
      previous_locked <= locked;
    end
  end

  assign window = {errors, previous};

  // OR each symbol under every ordering
  always_comb begin
    for (int o = 0; o < NUM_ORDERINGS; o++) begin
      for (int s = 0; s < SLOTS; s++) begin
        for (int m = 0; m < SYMBOLS_PER_WORD; m++) begin
          symbol = '0;
          for (int b = 0; b < SYMBOL_BITS; b++) begin
            symbol[b] = window[WORD_BITS - slip(o, LANE) + SLOTS*(SYMBOL_BITS*m + b) + s];
          end
          candidate[FLAGS_PER_LANE*o + SYMBOLS_PER_WORD*s + m] = |symbol;
        end
      end
    end
  end

  // Select the word's ordering
  always_comb begin
    chosen = '0;
    for (int o = 0; o < NUM_ORDERINGS; o++) begin
      if (ordering == ORDER_W'(o)) begin
        chosen = candidate[FLAGS_PER_LANE*o +: FLAGS_PER_LANE];
      end
    end
  end

  // Clear the flags of a word that lacks lock on either side of its window
  assign both_locked = locked & previous_locked;

  always_ff @(posedge clk) begin
    flags <= chosen & {FLAGS_PER_LANE{both_locked}};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lock <= 1'b0;
    end else begin
      lock <= both_locked;
    end
  end

endmodule
