// Lane PRBS checker

module prbs_check
  import fea_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   in_valid,
  input  logic                   restart,
  input  logic                   prbs31,
  input  logic [WORD_BITS-1:0]   word,
  output logic [WORD_BITS-1:0]   errors,
  output logic                   locked,
  output logic [RAW_COUNT_W-1:0] error_count
);

  localparam int STATE_BITS = 31;
  localparam int SHORT_BITS = 13;
  localparam int PART_BITS = WORD_BITS / 4;
  localparam int PART_W = $clog2(PART_BITS + 1);
  localparam int TOTAL_BITS_W = $clog2(WORD_BITS + 1);
  localparam int GOOD_W = $clog2(LOCK_GOOD_WORDS);
  localparam int RUN_W = $clog2(UNLOCK_BAD_WORDS);

  // Each expected PRBS13 bit is the XOR of a fixed subset of the 13 state
  // bits. Bit i of mask n selects stream bit i - 13 before the word, and
  // the masks follow the taps 1, 2, 12 and 13.
  function automatic logic [WORD_BITS*SHORT_BITS-1:0] short_masks();
    logic [(WORD_BITS+SHORT_BITS)*SHORT_BITS-1:0] term;
    term = '0;
    for (int i = 0; i < SHORT_BITS; i++) begin
      term[i*SHORT_BITS+i] = 1'b1;
    end
    for (int n = 0; n < WORD_BITS; n++) begin
      term[(n+SHORT_BITS)*SHORT_BITS +: SHORT_BITS] = term[(n+12)*SHORT_BITS +: SHORT_BITS]
                                                    ^ term[(n+11)*SHORT_BITS +: SHORT_BITS]
                                                    ^ term[(n+1)*SHORT_BITS +: SHORT_BITS]
                                                    ^ term[n*SHORT_BITS +: SHORT_BITS];
    end
    return term[(WORD_BITS+SHORT_BITS)*SHORT_BITS-1:SHORT_BITS*SHORT_BITS];
  endfunction

  localparam logic [WORD_BITS*SHORT_BITS-1:0] SHORT_MASK = short_masks();

  // Population count of one part as a balanced adder tree
  function automatic logic [PART_W-1:0] ones_in_part(input logic [PART_BITS-1:0] bits);
    logic [PART_W-1:0] sum [PART_BITS];
    int width;
    for (int i = 0; i < PART_BITS; i++) begin
      sum[i] = PART_W'(bits[i]);
    end
    width = PART_BITS;
    while (width > 1) begin
      for (int i = 0; i < width / 2; i++) begin
        sum[i] = sum[2*i] + sum[2*i+1];
      end
      if (width % 2 == 1) begin
        sum[width/2] = sum[width-1];
      end
      width = (width + 1) / 2;
    end
    return sum[0];
  endfunction

  typedef enum logic [1:0] {
    SEARCH,
    CHECK,
    LOCK
  } state_t;

  state_t                          state;
  logic [GOOD_W-1:0]               good;
  logic [RUN_W-1:0]                run;
  logic [STATE_BITS-1:0]           history;
  logic [STATE_BITS+WORD_BITS-1:0] long_stream;
  logic [WORD_BITS-1:0]            long_expected;
  logic [WORD_BITS-1:0]            short_expected;
  logic [WORD_BITS-1:0]            expected;
  logic [WORD_BITS-1:0]            difference;
  logic                            clean;
  logic                            stuck;
  logic                            unlock;
  logic                            seed;

  logic [3:0][PART_W-1:0]          part_q;
  logic                            part_locked_q;
  logic [TOTAL_BITS_W-1:0]         total;
  logic [TOTAL_BITS_W-1:0]         total_q;
  logic                            total_locked_q;
  logic                            bad_q;

  // Run PRBS31 forward through the word, history bit i being stream bit
  // i - 31 before the word
  always_comb begin
    long_stream = {{WORD_BITS{1'b0}}, history};
    for (int n = 0; n < WORD_BITS; n++) begin
      long_stream[STATE_BITS+n] = long_stream[n+3] ^ long_stream[n];
    end
  end

  assign long_expected = long_stream[STATE_BITS+WORD_BITS-1:STATE_BITS];

  // Expand PRBS13 from the last 13 history bits
  for (genvar n = 0; n < WORD_BITS; n++) begin : g_short
    assign short_expected[n] = ^(SHORT_MASK[n*SHORT_BITS +: SHORT_BITS] & history[STATE_BITS-1:STATE_BITS-SHORT_BITS]);
  end

  // Compare
  assign expected = prbs31 ? long_expected : short_expected;
  assign difference = word ^ expected;
  assign clean = ~|difference;

  // An all-zero state is the lock-up state of both generators, so it
  // predicts a stream of zeros. A word checked from it never counts
  // towards lock, and a lane held at zero never locks.
  assign stuck = prbs31 ? ~|history : ~|history[STATE_BITS-1:STATE_BITS-SHORT_BITS];

  // Unlock on the run of bad words, seen three words late
  assign unlock = (state == LOCK) & total_locked_q & bad_q & (run == RUN_W'(UNLOCK_BAD_WORDS - 1));
  assign seed = restart | unlock | (state != LOCK);

  // Lock state machine
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SEARCH;
      good <= '0;
      locked <= 1'b0;
    end else if (in_valid) begin
      locked <= ~seed;
      good <= '0;
      if (restart | unlock) begin
        state <= CHECK;
      end else begin
        case (state)
          SEARCH: begin
            state <= CHECK;
          end
          CHECK: begin
            if (clean && !stuck && good == GOOD_W'(LOCK_GOOD_WORDS - 1)) begin
              state <= LOCK;
            end else if (clean && !stuck) begin
              good <= good + 1'b1;
            end
          end
          default: begin
            state <= LOCK;
          end
        endcase
      end
    end
  end

  // Seed from the word outside lock and run free in lock. A clean checked
  // word equals the prediction, so it seeds the same state.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      history <= seed ? word[WORD_BITS-1:WORD_BITS-STATE_BITS]
                      : expected[WORD_BITS-1:WORD_BITS-STATE_BITS];
    end
  end

  always_ff @(posedge clk) begin
    errors <= difference;
  end

  // Count errors in four parts
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      part_q[p] <= ones_in_part(errors[p*PART_BITS +: PART_BITS]);
    end
  end

  // Sum the parts
  always_comb begin
    total = '0;
    for (int p = 0; p < 4; p++) begin
      total = total + TOTAL_BITS_W'(part_q[p]);
    end
  end

  always_ff @(posedge clk) begin
    total_q <= total;
    bad_q <= total > TOTAL_BITS_W'(BAD_WORD_ERRORS);
  end

  // Track lock down the count pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      part_locked_q <= 1'b0;
      total_locked_q <= 1'b0;
    end else begin
      part_locked_q <= locked;
      total_locked_q <= part_locked_q;
    end
  end

  // Raw error count
  always_ff @(posedge clk) begin
    if (rst) begin
      error_count <= '0;
    end else if (total_locked_q) begin
      error_count <= error_count + RAW_COUNT_W'(total_q);
    end
  end

  // Count bad words in a row while locked
  always_ff @(posedge clk) begin
    if (rst || state != LOCK || unlock || restart) begin
      run <= '0;
    end else if (total_locked_q) begin
      run <= bad_q ? run + 1'b1 : '0;
    end
  end

endmodule
