// Codeword pair tally

module tally
  import fea_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                in_valid,
  input  logic [FIFO_W-1:0]                   in_word,
  input  logic                                in_break,
  output logic                                close,
  output logic                                tallied,
  output logic [2*FEC_LANES*LANE_COUNT_W-1:0] lane_counts,
  output logic [2*TOTAL_W-1:0]                totals,
  output logic [15:0]                         seq,
  output logic [CW_COUNT_W-1:0]               tallied_count,
  output logic [CW_COUNT_W-1:0]               unlocked_count
);

  localparam logic [POS_W-1:0] LAST_POS = POS_W'(PAIR_WORDS - 1);

  logic [FLAGS_PER_QUAD-1:0] flags;
  logic [LANES_PER_QUAD-1:0] lock;
  logic [POS_W-1:0]          pos;

  logic [1:0][FEC_LANES-1:0][1:0] new_counts;
  logic [1:0][FEC_LANES/2-1:0][2:0] sums_of_2;
  logic [1:0][FEC_LANES/4-1:0][3:0] sums_of_4;
  logic [1:0][FEC_LANES/8-1:0][4:0] sums_of_8;
  logic [1:0][5:0]                new_sums;

  logic             run_open;
  logic [POS_W-1:0] next_pos;
  logic             run_good;
  logic             continues;
  logic             good;

  logic                           word_valid;
  logic                           word_start;
  logic                           word_good;
  logic                           word_last;
  logic [1:0][FEC_LANES-1:0][1:0] word_counts;
  logic [1:0][5:0]                word_sums;

  logic [1:0][FEC_LANES-1:0][LANE_COUNT_W-1:0] run_counts;
  logic [1:0][TOTAL_W-1:0]                     run_totals;
  logic [1:0][FEC_LANES-1:0][LANE_COUNT_W-1:0] sum_counts;
  logic [1:0][TOTAL_W-1:0]                     sum_totals;
  logic                                        closing;

  logic                  closed_once;
  logic                  count_tallied;
  logic                  count_unlocked;
  logic [CW_COUNT_W-2:0] tallied_pairs;
  logic [CW_COUNT_W-2:0] unlocked_pairs;

  // split the word
  assign flags = in_word[FLAGS_PER_QUAD-1:0];
  assign lock = in_word[FLAGS_PER_QUAD +: LANES_PER_QUAD];
  assign pos = in_word[FLAGS_PER_QUAD+LANES_PER_QUAD +: POS_W];

  // count flagged symbols per lane, even symbols to A and odd to B
  for (genvar c = 0; c < 2; c++) begin : g_cw
    for (genvar i = 0; i < FEC_LANES; i++) begin : g_lane
      assign new_counts[c][i] = {1'b0, flags[SYMBOLS_PER_WORD*i+c]} + {1'b0, flags[SYMBOLS_PER_WORD*i+c+2]};
    end

    // add the lanes in a tree
    for (genvar i = 0; i < FEC_LANES/2; i++) begin : g_sum2
      assign sums_of_2[c][i] = {1'b0, new_counts[c][2*i]} + {1'b0, new_counts[c][2*i+1]};
    end
    for (genvar i = 0; i < FEC_LANES/4; i++) begin : g_sum4
      assign sums_of_4[c][i] = {1'b0, sums_of_2[c][2*i]} + {1'b0, sums_of_2[c][2*i+1]};
    end
    for (genvar i = 0; i < FEC_LANES/8; i++) begin : g_sum8
      assign sums_of_8[c][i] = {1'b0, sums_of_4[c][2*i]} + {1'b0, sums_of_4[c][2*i+1]};
    end
    assign new_sums[c] = {1'b0, sums_of_8[c][0]} + {1'b0, sums_of_8[c][1]};
  end

  // Any position other than the next one, or a word written after a loss,
  // starts a new run, so a broken pair counts only the words since the
  // break and is never tallied.
  assign continues = run_open & (pos == next_pos) & ~in_break;
  assign good = (continues ? run_good : (pos == '0)) & (&lock);

  always_ff @(posedge clk) begin
    if (rst) begin
      run_open <= 1'b0;
    end else if (in_valid) begin
      run_open <= pos != LAST_POS;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      next_pos <= pos + POS_W'(1);
      run_good <= good;
    end
  end

  // register the word counts
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_start <= ~continues;
    word_good <= good;
    word_last <= pos == LAST_POS;
    word_counts <= new_counts;
    word_sums <= new_sums;
  end

  // add the word to the run, or start a new run with it
  for (genvar c = 0; c < 2; c++) begin : g_sum
    for (genvar i = 0; i < FEC_LANES; i++) begin : g_lane
      assign sum_counts[c][i] = (word_start ? '0 : run_counts[c][i]) + LANE_COUNT_W'(word_counts[c][i]);
    end
    assign sum_totals[c] = (word_start ? '0 : run_totals[c]) + TOTAL_W'(word_sums[c]);
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      run_counts <= sum_counts;
      run_totals <= sum_totals;
    end
  end

  // close the pair at its last position
  assign closing = word_valid & word_last;

  always_ff @(posedge clk) begin
    if (closing) begin
      lane_counts <= sum_counts;
      totals <= sum_totals;
    end
  end

  // pulse the close and number the pairs from 0
  always_ff @(posedge clk) begin
    if (rst) begin
      close <= 1'b0;
      tallied <= 1'b0;
      seq <= '0;
      closed_once <= 1'b0;
    end else begin
      close <= closing;
      if (closing) begin
        tallied <= word_good;
        seq <= seq + 16'(closed_once);
        closed_once <= 1'b1;
      end
    end
  end

  // count codewords, two per pair, a cycle after the close
  always_ff @(posedge clk) begin
    if (rst) begin
      count_tallied <= 1'b0;
      count_unlocked <= 1'b0;
      tallied_pairs <= '0;
      unlocked_pairs <= '0;
    end else begin
      count_tallied <= closing & word_good;
      count_unlocked <= closing & ~word_good;
      if (count_tallied) begin
        tallied_pairs <= tallied_pairs + 1'b1;
      end
      if (count_unlocked) begin
        unlocked_pairs <= unlocked_pairs + 1'b1;
      end
    end
  end

  assign tallied_count = {tallied_pairs, 1'b0};
  assign unlocked_count = {unlocked_pairs, 1'b0};

endmodule
