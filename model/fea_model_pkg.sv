// FEA reference model

package fea_model_pkg;

  import fea_pkg::NUM_ORDERINGS;

  localparam int WORD = 160;
  localparam int PAIR = 17;
  localparam int LANES = 4;
  localparam int FEC = 16;
  localparam int LAST_FRAME_START = 16;

  typedef bit [WORD-1:0] word_t;

  // lock state of a checker in one word
  typedef enum byte {
    UNLOCKED = 0,
    LOCKED = 1,
    UNSURE = 2
  } lock_t;

  // symbol errors of a codeword pair
  typedef struct packed {
    bit [1:0][FEC-1:0][5:0] lane;
    bit [1:0][9:0] total;
  } pair_counts_t;

  // record layout
  typedef struct packed {
    bit [15:0] pair;
    bit [1:0] zero;
    bit over;
    bit tallied;
    bit flow;
    bit codeword;
    bit [9:0] total;
    bit [FEC-1:0][5:0] lane;
  } record_t;

  // quad configuration, as held in the register
  typedef struct packed {
    bit [3:0] ordering;
    bit [4:0] frame_start;
    bit [3:0] prbs31;
  } quad_cfg_t;

  localparam quad_cfg_t QUAD_CFG_RESET = '{ordering: 4'd0, frame_start: 5'd0, prbs31: 4'hF};

  function automatic bit [63:0] quad_cfg_word(quad_cfg_t cfg);
    return 64'(cfg.prbs31) | (64'(cfg.ordering) << 8) | (64'(cfg.frame_start) << 16);
  endfunction

  // Clamp the values a quad applies
  function automatic int applied_ordering(quad_cfg_t cfg);
    return int'(cfg.ordering) > NUM_ORDERINGS - 1 ? NUM_ORDERINGS - 1 : int'(cfg.ordering);
  endfunction

  function automatic int applied_frame_start(quad_cfg_t cfg);
    return int'(cfg.frame_start) > LAST_FRAME_START ? LAST_FRAME_START : int'(cfg.frame_start);
  endfunction

  function automatic quad_cfg_t applied_cfg(quad_cfg_t cfg);
    quad_cfg_t result = cfg;
    result.ordering = 4'(applied_ordering(cfg));
    result.frame_start = 5'(applied_frame_start(cfg));
    return result;
  endfunction

  // Map lanes and slots of the emulated module
  function automatic int lane_slip(int ordering, int lane);
    return (37 * ordering + 11 * lane) % WORD;
  endfunction

  function automatic int lane_fec(int ordering, int lane, int slot);
    return 4 * ((lane + ordering) % 4) + ((slot + ordering / 4) % 4);
  endfunction

  function automatic int fec_lane_of(int ordering, int fec);
    return ((fec / 4) - (ordering % 4) + 4) % 4;
  endfunction

  function automatic int fec_slot_of(int ordering, int fec);
    return ((fec % 4) - ((ordering / 4) % 4) + 4) % 4;
  endfunction

  function automatic int frame_position(int word_number, int frame_start);
    return ((word_number - frame_start) % PAIR + PAIR) % PAIR;
  endfunction

  // Flush of a receive reset. The flag FIFO's last word reached the pins six words before the reset acts, and the
  // core discards it with the reset.
  localparam int RX_FLUSH_WORDS = 6;

  // Tell whether a pair that ended some words before its quad's reset acts still gives its record
  function automatic bit survives_rx_reset(int words_before);
    return words_before > RX_FLUSH_WORDS;
  endfunction

  // Locate bit j of symbol m of a slot, from bit 0 of its word
  function automatic int symbol_bit_offset(int ordering, int lane, int slot, int symbol, int bit_index);
    return -lane_slip(ordering, lane) + 40 * symbol + 4 * bit_index + slot;
  endfunction

  // Run the PRBS generators
  function automatic bit prbs_bit(bit prbs31, bit [63:0] state);
    if (prbs31)
      return state[27] ^ state[30];
    return state[0] ^ state[1] ^ state[11] ^ state[12];
  endfunction

  function automatic word_t prbs_word(bit prbs31, ref bit [63:0] state);
    word_t result;
    for (int i = 0; i < WORD; i++) begin
      bit next = prbs_bit(prbs31, state);
      result[i] = next;
      state = {state[62:0], next};
    end
    return result;
  endfunction

  function automatic bit [63:0] prbs_seed(word_t value);
    bit [63:0] state;
    for (int j = 0; j < 64; j++)
      state[j] = value[WORD-1-j];
    return state;
  endfunction

  // Flag the symbols of one lane in word k, from the errors of words k-1 and k; flag 4 * slot + symbol
  function automatic bit [15:0] lane_flags(word_t previous, word_t current, int slip);
    bit [2*WORD-1:0] both = {current, previous};
    word_t window = word_t'(both >> (WORD - slip));
    bit [15:0] flags = '0;
    if (window == '0)
      return flags;
    for (int slot = 0; slot < 4; slot++)
      for (int symbol = 0; symbol < 4; symbol++)
        for (int j = 0; j < 10; j++)
          if (window[40 * symbol + 4 * j + slot])
            flags[4 * slot + symbol] = 1'b1;
    return flags;
  endfunction

  // Count the flagged symbols of one word of a pair
  function automatic void count_word(ref pair_counts_t counts, input int ordering, input int lane,
                                   input int position, input bit [15:0] flags);
    for (int slot = 0; slot < 4; slot++)
      for (int symbol = 0; symbol < 4; symbol++)
        if (flags[4 * slot + symbol]) begin
          int fec = lane_fec(ordering, lane, slot);
          int index = 4 * position + symbol;
          int codeword = index % 2;
          counts.lane[codeword][fec] += 1;
          counts.total[codeword] += 1;
        end
  endfunction

  function automatic int lane_bin(int count);
    return count > 15 ? 15 : count;
  endfunction

  function automatic int codeword_bin(int total);
    return total > 63 ? 63 : total;
  endfunction

  // Locate the last bit of a codeword from bit 0 of the pair's last word
  function automatic int last_bit_offset(int ordering, int codeword);
    int latest = -1000;
    for (int lane = 0; lane < LANES; lane++)
      for (int slot = 0; slot < 4; slot++) begin
        int offset = -lane_slip(ordering, lane) + (codeword ? 156 : 116) + slot;
        if (offset > latest)
          latest = offset;
      end
    return latest;
  endfunction

  function automatic record_t make_record(pair_counts_t counts, int codeword, int flow, bit tallied,
                                          bit over, int pair_number);
    record_t rec = '0;
    rec.pair = 16'(pair_number);
    rec.over = over;
    rec.tallied = tallied;
    rec.flow = 1'(flow);
    rec.codeword = 1'(codeword);
    rec.total = counts.total[codeword];
    rec.lane = counts.lane[codeword];
    return rec;
  endfunction

  // PRBS checker of one lane
  class lane_checker;
    localparam int SEARCH = 0;
    localparam int CHECK = 1;
    localparam int LOCK = 2;
    localparam int LOSING = 3;

    int state;
    int good_words;
    int bad_words;
    int losing_words;
    bit [63:0] generator;
    bit prbs31;

    function new();
      restart(1'b1);
    endfunction

    function void restart(bit pattern31);
      state = SEARCH;
      good_words = 0;
      bad_words = 0;
      losing_words = 0;
      generator = '0;
      prbs31 = pattern31;
    endfunction

    // Load a PRBS type; only a new type returns the checker to search
    function void load(bit pattern31);
      if (pattern31 != prbs31)
        restart(pattern31);
    endfunction

    // Check one word; errors holds when the result is not UNLOCKED
    function lock_t step(word_t value, output word_t errors, output int bit_errors);
      word_t predicted;
      bit stuck;
      errors = '0;
      bit_errors = 0;
      case (state)
        SEARCH: begin
          generator = prbs_seed(value);
          good_words = 0;
          state = CHECK;
          return UNLOCKED;
        end
        CHECK: begin
          // An all-zero state is the lock-up state of both generators, so a word checked from it never counts
          stuck = prbs31 ? generator[30:0] == 0 : generator[12:0] == 0;
          predicted = prbs_word(prbs31, generator);
          if (predicted == value && !stuck) begin
            good_words++;
            if (good_words == 3) begin
              state = LOCK;
              bad_words = 0;
            end
          end else begin
            generator = prbs_seed(value);
            good_words = 0;
          end
          return UNLOCKED;
        end
        LOCK: begin
          predicted = prbs_word(prbs31, generator);
          errors = predicted ^ value;
          bit_errors = $countones(errors);
          if (bit_errors > 40) begin
            bad_words++;
            if (bad_words == 64) begin
              state = LOSING;
              losing_words = 3;
            end
          end else begin
            bad_words = 0;
          end
          return LOCKED;
        end
        default: begin
          // lose the lock within three words of the 64th bad word
          predicted = prbs_word(prbs31, generator);
          errors = predicted ^ value;
          bit_errors = $countones(errors);
          losing_words--;
          if (losing_words == 0)
            state = SEARCH;
          return UNSURE;
        end
      endcase
    endfunction
  endclass

  // Histogram pages of one flow
  class flow_hist;
    longint lane_bins[FEC][16];
    longint codeword_bins[64];

    function void clear();
      foreach (lane_bins[fec, bin])
        lane_bins[fec][bin] = 0;
      foreach (codeword_bins[bin])
        codeword_bins[bin] = 0;
    endfunction

    function new();
      clear();
    endfunction

    function void add_pair(pair_counts_t counts);
      for (int codeword = 0; codeword < 2; codeword++) begin
        int bin;
        for (int fec = 0; fec < FEC; fec++) begin
          bin = lane_bin(int'(counts.lane[codeword][fec]));
          lane_bins[fec][bin] += 1;
        end
        bin = codeword_bin(int'(counts.total[codeword]));
        codeword_bins[bin] += 1;
      end
    endfunction
  endclass

endpackage
