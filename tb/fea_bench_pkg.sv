// FEA testbench scoreboard

package fea_bench_pkg;

  import fea_model_pkg::*;

  localparam int DEPTH = 65536;
  localparam int PLAN = 64;
  localparam real NEVER = 1.0e12;

  // pair status under the model
  localparam int MUST_NOT = 0;
  localparam int EITHER = 1;
  localparam int MUST = 2;

  // reasons for losing the pair cursor
  localparam int LOST_START = 0;
  localparam int LOST_CORE_RESET = 1;
  localparam int LOST_RX_RESET = 2;
  localparam int LOST_CORE_STOP = 3;
  localparam int LOST_CONFIG = 4;

  // error placement
  localparam int ERRORS_NONE = 0;
  localparam int ERRORS_SIGNATURE = 1;
  localparam int ERRORS_WORKLOAD = 2;
  localparam int ERRORS_PLACED = 3;
  localparam int ERRORS_OVER = 4;
  localparam int ERRORS_SCATTER = 5;

  // Count failures and keep the first
  int failures = 0;
  string first_failure = "";

  function automatic void fail(string message);
    $display("[%0.3f ns] ERROR: %s", $realtime, message);
    if (failures == 0)
      first_failure = message;
    failures++;
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  function automatic string show_counts(pair_counts_t counts, int codeword);
    string text = $sformatf("total %0d lanes", counts.total[codeword]);
    for (int fec = 0; fec < FEC; fec++)
      text = {text, $sformatf(" %0d", counts.lane[codeword][fec])};
    return text;
  endfunction

  class rng;
    bit [63:0] state;

    function new(longint seed);
      state = 64'(seed) ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % 64'(limit));
    endfunction

    function word_t word();
      word_t value;
      for (int i = 0; i < 3; i++)
        value[64 * i +: 64] = next();
      return value;
    endfunction
  endclass

  // Configuration history of one quad
  class cfg_history;
    quad_cfg_t value[$];
    real written[$];
    real settled[$];

    function void push(quad_cfg_t cfg, real when, bit at_once);
      value.push_back(applied_cfg(cfg));
      written.push_back(when);
      settled.push_back(at_once ? when : NEVER);
    endfunction

    function void settle(real when);
      foreach (settled[i])
        if (settled[i] == NEVER)
          settled[i] = when;
    endfunction

    function quad_cfg_t newest();
      return value[value.size() - 1];
    endfunction

    function bit pending();
      return settled[settled.size() - 1] == NEVER;
    endfunction

    // List the configurations possible for a pair that spans start to stop
    function void candidates(real start, real stop, ref quad_cfg_t list[$]);
      int first = 0;
      list.delete();
      foreach (value[i])
        if (settled[i] <= start)
          first = i;
      for (int i = first; i < value.size(); i++)
        if (written[i] <= stop)
          list.push_back(value[i]);
    endfunction
  endclass

  // Threshold history of the core
  class threshold_history;
    int value[$];
    real written[$];
    real settled[$];

    function void push(int threshold, real when, bit at_once);
      value.push_back(threshold);
      written.push_back(when);
      settled.push_back(at_once ? when : NEVER);
    endfunction

    function void settle(real when);
      foreach (settled[i])
        if (settled[i] == NEVER)
          settled[i] = when;
    endfunction

    function void candidates(real start, real stop, ref int list[$]);
      int first = 0;
      list.delete();
      foreach (value[i])
        if (settled[i] <= start)
          first = i;
      for (int i = first; i < value.size(); i++)
        if (written[i] <= stop)
          list.push_back(value[i]);
    endfunction
  endclass

  // Windows of time with relaxed or forbidden tallies, or with records dropped at a close
  class timeline;
    real either_start[$];
    real either_stop[$];
    int either_flows[$];
    real lost_start[$];
    real lost_stop[$];
    int lost_flows[$];
    real cut_time[$];
    real overflow_start[$];
    real overflow_stop[$];
    int overflow_flows[$];
    int overflow_used[$];

    function void add_either(int flows, real start, real stop);
      either_start.push_back(start);
      either_stop.push_back(stop);
      either_flows.push_back(flows);
    endfunction

    function void add_lost(int flows, real start, real stop);
      lost_start.push_back(start);
      lost_stop.push_back(stop);
      lost_flows.push_back(flows);
    endfunction

    function void add_cut(real when);
      cut_time.push_back(when);
    endfunction

    // Pairs that end in this window can lose records to the close after them, once per flow
    function void add_overflow(int flows, real start, real stop);
      overflow_start.push_back(start);
      overflow_stop.push_back(stop);
      overflow_flows.push_back(flows);
      overflow_used.push_back(0);
    endfunction
  endclass

  // Errors of the words of one quad, and the model checkers that follow them
  class quad_store;
    int quad;
    word_t truth[LANES][DEPTH];
    word_t found[LANES][DEPTH];
    lock_t lock[LANES][DEPTH];
    bit unsure[DEPTH];
    int number[DEPTH];
    real rise[DEPTH];
    real fall[DEPTH];
    // words lost in a full flag FIFO, and the core edge that samples the trigger of a pair closing with the word,
    // as the FIFO model gives them
    bit lost[DEPTH];
    real due_time[DEPTH];
    // A lane that has sent zeros since word 0 never locks under either PRBS type, so a load on its way leaves it
    // unlocked
    bit zeros[LANES][DEPTH];
    bit zero_from_start[LANES];
    longint raw_low[LANES][DEPTH];
    longint raw_high[LANES][DEPTH];
    int newest = -1;
    lane_checker checkers[LANES];
    bit model_prbs31[LANES];
    real unsure_until = 0.0;
    longint raw_low_now[LANES];
    longint raw_high_now[LANES];

    function new(int index);
      quad = index;
      for (int lane = 0; lane < LANES; lane++) begin
        checkers[lane] = new();
        model_prbs31[lane] = 1'b1;
        raw_low_now[lane] = 0;
        raw_high_now[lane] = 0;
        zero_from_start[lane] = 1'b0;
      end
    endfunction

    function int slot(int g);
      return g & (DEPTH - 1);
    endfunction

    // Return the checkers to search and clear the raw counts
    function void rx_reset();
      for (int lane = 0; lane < LANES; lane++) begin
        checkers[lane].restart(1'b1);
        raw_low_now[lane] = 0;
        raw_high_now[lane] = 0;
      end
    endfunction

    // Load a PRBS type into one lane
    function void load_type(int lane, bit prbs31);
      model_prbs31[lane] = prbs31;
      checkers[lane].load(prbs31);
    endfunction

    function void add_word(int g, int word_number, real time_rise, ref word_t lane_data[LANES],
                           ref word_t lane_truth[LANES]);
      int index = slot(g);
      newest = g;
      number[index] = word_number;
      rise[index] = time_rise;
      fall[index] = NEVER;
      lost[index] = 1'b0;
      due_time[index] = -1.0;
      unsure[index] = time_rise < unsure_until;
      for (int lane = 0; lane < LANES; lane++) begin
        word_t errors;
        int bit_errors;
        truth[lane][index] = lane_truth[lane];
        zero_from_start[lane] = lane_data[lane] == '0 && (word_number == 0 || zero_from_start[lane]);
        zeros[lane][index] = word_number >= 0 && zero_from_start[lane];
        if (word_number < 0) begin
          lock[lane][index] = UNLOCKED;
          found[lane][index] = '0;
        end else begin
          if (word_number == 0)
            checkers[lane].restart(model_prbs31[lane]);
          lock[lane][index] = checkers[lane].step(lane_data[lane], errors, bit_errors);
          found[lane][index] = errors;
          if (unsure[index]) begin
            // either state is possible while a load is on its way
            raw_high_now[lane] += lock[lane][index] == UNLOCKED ? $countones(lane_truth[lane]) : bit_errors;
          end else if (lock[lane][index] == LOCKED) begin
            raw_low_now[lane] += bit_errors;
            raw_high_now[lane] += bit_errors;
            if (errors != lane_truth[lane])
              fail($sformatf("model: quad %0d lane %0d word %0d locked with errors that differ from the stimulus",
                             quad, lane, word_number));
          end else if (lock[lane][index] == UNSURE) begin
            raw_high_now[lane] += bit_errors;
          end
        end
        raw_low[lane][index] = raw_low_now[lane];
        raw_high[lane][index] = raw_high_now[lane];
      end
    endfunction

    function void set_fall(int g, real when);
      fall[slot(g)] = when;
    endfunction

    function word_t errors_of(int g, int lane);
      int index = slot(g);
      if (lock[lane][index] != UNLOCKED && !unsure[index])
        return found[lane][index];
      return truth[lane][index];
    endfunction

    function bit valid_pair(int g_close);
      if (g_close - PAIR < 0 || g_close > newest || newest - g_close > DEPTH - 64)
        return 1'b0;
      for (int j = 0; j <= PAIR; j++)
        if (number[slot(g_close - j)] != number[slot(g_close)] - j || number[slot(g_close - j)] < 0)
          return 1'b0;
      return 1'b1;
    endfunction

    function pair_counts_t pair_counts(int g_close, int ordering);
      return run_counts(g_close, ordering, g_close - 16);
    endfunction

    // Count the words of a pair from g_first to its close
    function pair_counts_t run_counts(int g_close, int ordering, int g_first);
      pair_counts_t counts = '0;
      for (int position = g_first - (g_close - 16); position < PAIR; position++) begin
        int g = g_close - 16 + position;
        for (int lane = 0; lane < LANES; lane++) begin
          bit [15:0] flags = lane_flags(errors_of(g - 1, lane), errors_of(g, lane), lane_slip(ordering, lane));
          if (flags != 0)
            count_word(counts, ordering, lane, position, flags);
        end
      end
      return counts;
    endfunction

    // Find the edge that samples the last bit of a codeword of the pair closing at g_close
    function real last_bit_time(int g_close, int ordering, int codeword);
      int offset = last_bit_offset(ordering, codeword);
      int g = g_close;
      if (offset < 0) begin
        g--;
        offset += WORD;
      end
      return offset >= 80 ? fall[slot(g)] : rise[slot(g)];
    endfunction

    // Find the latest word of a pair lost before its close, or -1
    function int last_lost(int g_close);
      for (int g = g_close - 1; g >= g_close - 16; g--)
        if (lost[slot(g)])
          return g;
      return -1;
    endfunction

    // Tell why a pair cannot be tallied, from its words as the model sees them
    function string untallied_reason(int g_close);
      int dropped = last_lost(g_close);
      if (lost[slot(g_close)])
        return $sformatf("its last word %0d was lost in a full flag FIFO", number[slot(g_close)]);
      if (dropped >= 0) begin
        int first = dropped;
        while (first > dropped - 4096 && lost[slot(first - 1)])
          first--;
        return $sformatf("the %0d words before its position %0d (words %0d to %0d) were lost in a full flag FIFO",
                         dropped - first + 1, dropped + 1 - (g_close - 16), number[slot(first)],
                         number[slot(dropped)]);
      end
      for (int g = g_close - PAIR; g <= g_close; g++)
        for (int lane = 0; lane < LANES; lane++)
          if (lock[lane][slot(g)] == UNLOCKED && (!unsure[slot(g)] || zeros[lane][slot(g)])) begin
            string reason = $sformatf("lane %0d of quad %s was not locked at word %0d", lane, quad == 0 ? "A" : "B",
                                      number[slot(g)]);
            if (zeros[lane][slot(g)])
              reason = {reason, ", having sent zeros since the reset"};
            return reason;
          end
      return "a reset or a stopped clock cut it";
    endfunction

    // Tell whether word g closes a pair under a frame start
    function bit closes(int g, int frame_start);
      int word_number = number[slot(g)];
      return word_number >= 0 && frame_position(word_number, frame_start) == PAIR - 1;
    endfunction
  endclass

  // Flag FIFO of one quad, word by word. Word g is offered at rising edge g + 5 of its quad. Each side sees the
  // other's pointer as it stood two of its own edges before, the read side takes at most one word per core edge, and
  // a word that finds 8 unread is lost. A pointer that moves in the same picosecond as the edge that samples it can
  // be seen either way, so such a tie is recorded wherever it could change a decision.
  class fifo_model;
    localparam int WORDS = 8;
    localparam int PULSE_EDGES = 4;
    localparam real TIE = 0.0005;

    quad_store store;
    bit armed = 1'b0;
    int first_g = 0;
    int written[$];
    real written_at[$];
    real read_at[$];
    int reads_seen = 0;
    int writes_seen = 0;
    real core_edges[$];
    int due_g[$];
    longint due_edge[$];
    real tie_time[$];
    int lost_first = -1;
    int lost_last = -1;
    int lost_words = 0;
    // the last run of lost words: the word written before it and the first written after it
    int before_loss = -1;
    int after_loss = -1;

    function new(quad_store words);
      store = words;
    endfunction

    // Start with the FIFO empty at the next word offered. Arm only in steady traffic, where every word is read
    // before the next one arrives.
    function void arm();
      armed = 1'b1;
      first_g = store.newest - 4;
      written.delete();
      written_at.delete();
      read_at.delete();
      reads_seen = 0;
      writes_seen = 0;
      core_edges.delete();
      due_g.delete();
      due_edge.delete();
      tie_time.delete();
      clear_loss();
    endfunction

    function void disarm();
      armed = 1'b0;
    endfunction

    function void clear_loss();
      lost_first = -1;
      lost_last = -1;
      lost_words = 0;
      before_loss = -1;
      after_loss = -1;
    endfunction

    function bit tie_between(real start, real stop);
      foreach (tie_time[i])
        if (tie_time[i] >= start && tie_time[i] <= stop)
          return 1'b1;
      return 1'b0;
    endfunction

    // Offer word n - 5 at rising edge n of the quad
    function void rx_rise(int n, real now);
      int g = n - 5;
      real sample;
      if (!armed || g < first_g || store.number[store.slot(g)] < 0)
        return;
      sample = store.rise[store.slot(n - 2)];
      while (reads_seen < read_at.size() && read_at[reads_seen] < sample - TIE)
        reads_seen++;
      if (written.size() - reads_seen >= WORDS) begin
        if (reads_seen < read_at.size() && read_at[reads_seen] <= sample + TIE)
          tie_time.push_back(now);
        store.lost[store.slot(g)] = 1'b1;
        lost_words++;
        if (lost_first < 0)
          lost_first = g;
        if (lost_last < 0 || after_loss > lost_last)
          before_loss = written.size() > 0 ? written[written.size() - 1] : -1;
        lost_last = g;
        return;
      end
      written.push_back(g);
      written_at.push_back(now);
      if (lost_last >= 0 && after_loss < lost_last)
        after_loss = g;
    endfunction

    // Read at a core edge, and mark the edge that samples the trigger of a word read four edges before
    function void core_rise(real now, longint edge_index);
      real sample;
      if (!armed)
        return;
      core_edges.push_back(now);
      if (core_edges.size() > 3)
        void'(core_edges.pop_front());
      while (due_g.size() > 0 && due_edge[0] + PULSE_EDGES <= edge_index) begin
        store.due_time[store.slot(due_g[0])] = now;
        void'(due_g.pop_front());
        void'(due_edge.pop_front());
      end
      if (core_edges.size() < 3)
        return;
      sample = core_edges[0];
      while (writes_seen < written_at.size() && written_at[writes_seen] < sample - TIE)
        writes_seen++;
      if (read_at.size() == writes_seen) begin
        if (writes_seen < written_at.size() && written_at[writes_seen] <= sample + TIE)
          tie_time.push_back(now);
        return;
      end
      due_g.push_back(written[read_at.size()]);
      due_edge.push_back(edge_index);
      read_at.push_back(now);
    endfunction
  endclass

  // Trigger pulses against over-threshold pairs
  class trigger_book;
    real sample_time[$];
    real event_close[$];
    real event_first[$];
    int event_flow[$];
    real excuse_start[$];
    real excuse_stop[$];
    real epoch_start[$];
    real worst = 0.0;
    real limit = 0.0;
    real spread = 0.0;
    int pulses = 0;
    int events = 0;

    function void sample(real when);
      sample_time.push_back(when);
    endfunction

    function void add_event(int flow, real close, real first);
      if (event_excused(close))
        return;
      event_close.push_back(close);
      event_first.push_back(first);
      event_flow.push_back(flow);
    endfunction

    // A reset or a stopped clock can change the depth of the flag FIFO, and with it the latency
    function void new_epoch(real when);
      epoch_start.push_back(when);
    endfunction

    function int epoch_of(real when);
      int epoch = 0;
      foreach (epoch_start[i])
        if (epoch_start[i] <= when)
          epoch = i + 1;
      return epoch;
    endfunction

    function void excuse(real start, real stop);
      excuse_start.push_back(start);
      excuse_stop.push_back(stop);
    endfunction

    // A pulse of a pair lost to an excused window can come up to 60 ns after it
    function bit excused(real when);
      foreach (excuse_start[i])
        if (when >= excuse_start[i] && when <= excuse_stop[i] + 60.0)
          return 1'b1;
      return 1'b0;
    endfunction

    function bit event_excused(real close);
      foreach (excuse_start[i])
        if (close >= excuse_start[i] && close <= excuse_stop[i])
          return 1'b1;
      return 1'b0;
    endfunction

    // Latencies that fit many pairs of one flow in one epoch: delays from close to any pulse, grouped within 1 ns
    // plus the spread
    function void latency_candidates(int flow, int epoch, ref real samples[$], ref real list[$]);
      real delays[$];
      int counts[$];
      real group = 1.0 + spread;
      list.delete();
      foreach (event_close[i])
        if (event_flow[i] == flow && epoch_of(event_close[i]) == epoch)
          foreach (samples[s])
            if (samples[s] >= event_close[i] + 3.0 && samples[s] <= event_close[i] + 60.0)
              delays.push_back(samples[s] - event_close[i]);
      foreach (delays[d])
        counts.push_back(delays.find(x) with (x >= delays[d] - group && x <= delays[d] + group).size());
      for (int pick = 0; pick < 3; pick++) begin
        int best = -1;
        foreach (delays[d])
          if (counts[d] > 0 && (best < 0 || counts[d] > counts[best]))
            best = d;
        if (best < 0)
          break;
        list.push_back(delays[best]);
        foreach (delays[d])
          if (delays[d] >= delays[best] - 2.0 * group && delays[d] <= delays[best] + 2.0 * group)
            counts[d] = 0;
      end
    endfunction

    // Give each event of one epoch the free pulse nearest close + latency, within 3 ns plus the spread, or the
    // other flow's pulse when the two merged; returns the events left without a pulse
    function int assign_pulses(int epoch, real latency[2], ref real samples[$], ref int owner_flows[$],
                        ref int chosen_sample[$], input real upto);
      real window = 3.0 + spread;
      int missing = 0;
      foreach (event_close[i]) begin
        int chosen = -1;
        real expected;
        if (epoch_of(event_close[i]) != epoch || event_close[i] > upto - 60.0)
          continue;
        expected = event_close[i] + latency[event_flow[i]];
        foreach (samples[s])
          if (samples[s] >= expected - window && samples[s] <= expected + window && owner_flows[s] == 0 &&
              (chosen < 0 || (samples[s] - expected) ** 2 < (samples[chosen] - expected) ** 2))
            chosen = s;
        if (chosen < 0)
          foreach (samples[s])
            if (samples[s] >= expected - window && samples[s] <= expected + window &&
                !(owner_flows[s] & (1 << event_flow[i])))
              chosen = s;
        chosen_sample[i] = chosen;
        if (chosen < 0)
          missing++;
        else
          owner_flows[chosen] |= 1 << event_flow[i];
      end
      return missing;
    endfunction

    // Match every pulse before upto with the over-threshold pairs. Each flow's latency is nearly constant within
    // an epoch. When both flows are over in every pair their pulse trains share a period, so the pair of
    // latencies that leaves the fewest pairs and pulses unmatched is taken. A synchronizer that resolves late
    // moves a pulse by one more core cycle, and the spread widens the groups and windows by that much.
    function void match(real upto);
      int owner_flows[$];
      real samples[$];
      int chosen_sample[$];
      int keep_events[$];
      int epochs[$];

      // sort the events by close time
      for (int i = 0; i < event_close.size(); i++)
        for (int j = i + 1; j < event_close.size(); j++)
          if (event_close[j] < event_close[i]) begin
            real tc = event_close[i];
            real tf = event_first[i];
            int fl = event_flow[i];
            event_close[i] = event_close[j];
            event_first[i] = event_first[j];
            event_flow[i] = event_flow[j];
            event_close[j] = tc;
            event_first[j] = tf;
            event_flow[j] = fl;
          end

      foreach (sample_time[i])
        if (sample_time[i] <= upto) begin
          samples.push_back(sample_time[i]);
          owner_flows.push_back(0);
        end
      foreach (event_close[i]) begin
        chosen_sample.push_back(-1);
        if (event_close[i] <= upto - 60.0 && epochs.find(x) with (x == epoch_of(event_close[i])).size() == 0)
          epochs.push_back(epoch_of(event_close[i]));
      end

      foreach (epochs[e]) begin
        real list[2][$];
        real best[2];
        int best_cost = -1;
        latency_candidates(0, epochs[e], samples, list[0]);
        latency_candidates(1, epochs[e], samples, list[1]);
        if (list[0].size() == 0)
          list[0].push_back(15.0);
        if (list[1].size() == 0)
          list[1].push_back(15.0);
        foreach (list[0][a])
          foreach (list[1][b]) begin
            int trial_owner[$] = owner_flows;
            int trial_chosen[$] = chosen_sample;
            real trial[2];
            int cost;
            trial[0] = list[0][a];
            trial[1] = list[1][b];
            cost = 2 * assign_pulses(epochs[e], trial, samples, trial_owner, trial_chosen, upto);
            foreach (trial_owner[s])
              if (trial_owner[s] == 0 && owner_flows[s] == 0 && epoch_of(samples[s] - 3.0) == epochs[e] &&
                  samples[s] <= upto - 60.0 && !excused(samples[s]))
                cost++;
            if (best_cost < 0 || cost < best_cost) begin
              best_cost = cost;
              best = trial;
            end
          end
        void'(assign_pulses(epochs[e], best, samples, owner_flows, chosen_sample, upto));
      end

      foreach (event_close[i]) begin
        real measured;
        if (event_close[i] > upto - 60.0) begin
          keep_events.push_back(i);
          continue;
        end
        if (chosen_sample[i] < 0) begin
          fail($sformatf("trigger: no pulse for the over-threshold pair of flow %0d closing at %0.3f ns",
                         event_flow[i], event_close[i]));
          continue;
        end
        events++;
        measured = samples[chosen_sample[i]] - event_first[i];
        if (measured > worst)
          worst = measured;
        if (limit > 0.0 && measured > limit)
          fail($sformatf("trigger: pulse seen %0.3f ns after the last bit of an over-threshold codeword, limit %0.1f ns",
                         measured, limit));
      end

      // check that every pulse belongs to some pair
      foreach (samples[s]) begin
        if (owner_flows[s] == 0 && samples[s] <= upto - 60.0 && !excused(samples[s]))
          fail($sformatf("trigger: pulse at %0.3f ns without an over-threshold pair", samples[s]));
        else if (owner_flows[s] != 0)
          pulses++;
      end

      // keep what is still open
      begin
        real close_left[$];
        real first_left[$];
        int flow_left[$];
        real samples_left[$];
        foreach (keep_events[k]) begin
          close_left.push_back(event_close[keep_events[k]]);
          first_left.push_back(event_first[keep_events[k]]);
          flow_left.push_back(event_flow[keep_events[k]]);
        end
        event_close = close_left;
        event_first = first_left;
        event_flow = flow_left;
        foreach (sample_time[i])
          if (sample_time[i] > upto)
            samples_left.push_back(sample_time[i]);
        foreach (samples[s])
          if (owner_flows[s] == 0 && samples[s] > upto - 60.0 && !excused(samples[s]))
            samples_left.push_back(samples[s]);
        samples_left.sort();
        sample_time = samples_left;
      end
    endfunction
  endclass

  // Tallied pairs of one flow since the core reset, and the page swaps
  class page_book;
    pair_counts_t pairs[$];
    real arrival[$];
    real swap_sent[$];
    real swap_answer[$];
    // candidate splits of each swap, in tallied pairs before it
    int split_low[$];
    int split_high[$];

    function void core_reset();
      pairs.delete();
      arrival.delete();
      swap_sent.delete();
      swap_answer.delete();
      split_low.delete();
      split_high.delete();
    endfunction

    function void add(pair_counts_t counts, real when);
      pairs.push_back(counts);
      arrival.push_back(when);
    endfunction

    function void swap(real sent, real answer);
      int low = 0;
      int high = 0;
      swap_sent.push_back(sent);
      swap_answer.push_back(answer);
      foreach (arrival[i]) begin
        if (arrival[i] < sent)
          low = i + 1;
        if (arrival[i] <= answer + 60.0)
          high = i + 1;
      end
      split_low.push_back(low);
      split_high.push_back(high);
    endfunction

    // Widen the last split once later records are in
    function void refresh_last();
      int last = swap_answer.size() - 1;
      if (last < 0)
        return;
      foreach (arrival[i])
        if (arrival[i] <= swap_answer[last] + 60.0 && i + 1 > split_high[last])
          split_high[last] = i + 1;
    endfunction

    function int active_page();
      return swap_sent.size() % 2;
    endfunction

    function flow_hist sum(int first, int stop);
      flow_hist result = new();
      for (int i = first; i < stop; i++)
        result.add_pair(pairs[i]);
      return result;
    endfunction
  endclass

  // Record stream of one flow against the model
  class flow_score;
    int flow;
    quad_store store;
    cfg_history cfgs;
    threshold_history thresholds;
    timeline events;
    trigger_book triggers;
    page_book pages;

    bit lost = 1'b1;
    real lost_since = 0.0;
    real lost_until = 0.0;
    int lost_from_g = 0;
    int open_kind[$];
    real open_end[$];
    int lost_reason = LOST_START;
    int cursor_g = -1;
    quad_cfg_t cursor_cfg;
    bit cursor_uncertain = 1'b0;
    bit have_number = 1'b0;
    int last_number = 0;
    bit expect_zero = 1'b1;
    bit have_a = 1'b0;
    record_t held_a;
    int buffered = 0;

    longint tallied_cw = 0;
    longint unlocked_cw = 0;
    longint over_cw = 0;
    longint close_drops = 0;
    int first_tallied = -1;
    int matched[int];
    bit matched_over[int];
    real matched_arrival[int];
    bit broken_seen[int];

    function new(int index, quad_store quad_words, cfg_history history, threshold_history threshold_list,
                 timeline windows, trigger_book trigger_list);
      flow = index;
      store = quad_words;
      cfgs = history;
      thresholds = threshold_list;
      events = windows;
      triggers = trigger_list;
      pages = new();
      cursor_cfg = QUAD_CFG_RESET;
    endfunction

    // The cursor is found again by search; a match ends the search only once every open event has ended
    function void lose(int reason, real when);
      open_kind.push_back(reason);
      open_end.push_back(NEVER);
      lost_until = NEVER;
      if (lost && lost_reason != LOST_CONFIG && reason == LOST_CONFIG)
        return;
      if (!lost || reason != LOST_CONFIG) begin
        lost_since = when;
        lost_from_g = store.newest - 24;
      end
      lost = 1'b1;
      lost_reason = reason;
      buffered = 0;
    endfunction

    function void event_ends(int reason, real when);
      real latest;
      foreach (open_kind[i])
        if (open_kind[i] == reason && open_end[i] == NEVER)
          open_end[i] = when;
      latest = open_end.max()[0];
      lost_until = latest;
    endfunction

    function void core_reset(real when);
      lose(LOST_CORE_RESET, when);
      have_a = 1'b0;
      expect_zero = 1'b1;
      tallied_cw = 0;
      unlocked_cw = 0;
      over_cw = 0;
      close_drops = 0;
      first_tallied = -1;
      pages.core_reset();
    endfunction

    function void rx_reset(real when);
      lose(LOST_RX_RESET, when);
    endfunction

    function void core_stop(real when);
      lose(LOST_CORE_STOP, when);
    endfunction

    function real pair_start_time(int g_close);
      return store.rise[store.slot(g_close - 16)];
    endfunction

    function real pair_end_time(int g_close);
      return store.fall[store.slot(g_close)];
    endfunction

    // Tell whether the model requires, forbids or leaves open the tally of a pair. Clear windows to leave out the
    // windows that only relax it.
    function int status(int g_close, bit windows = 1'b1);
      real start;
      real stop;
      real prior;
      bit open = 1'b0;
      if (!store.valid_pair(g_close))
        return MUST_NOT;
      start = pair_start_time(g_close);
      stop = pair_end_time(g_close);
      prior = store.rise[store.slot(g_close - PAIR)];
      for (int j = 0; j <= PAIR; j++) begin
        int index = store.slot(g_close - j);
        if (j < PAIR && store.lost[index])
          return MUST_NOT;
        if (store.unsure[index])
          open = 1'b1;
        for (int lane = 0; lane < LANES; lane++) begin
          if (store.lock[lane][index] == UNLOCKED && (!store.unsure[index] || store.zeros[lane][index]))
            return MUST_NOT;
          if (store.lock[lane][index] == UNSURE)
            open = 1'b1;
        end
      end
      foreach (events.cut_time[i])
        if (start < events.cut_time[i] - 10.0 && stop > events.cut_time[i])
          return MUST_NOT;
      foreach (events.lost_start[i])
        if ((events.lost_flows[i] & (1 << flow)) && start < events.lost_stop[i] && stop > events.lost_start[i])
          return MUST_NOT;
      foreach (events.either_start[i])
        if (windows && (events.either_flows[i] & (1 << flow)) && prior < events.either_stop[i] &&
            stop > events.either_start[i])
          open = 1'b1;
      return open ? EITHER : MUST;
    endfunction

    // Find the next pair to give a record. A pair whose last word was lost gives none.
    function int next_close(int g);
      int g_next = g + PAIR;
      while (g_next <= store.newest && store.lost[store.slot(g_next)])
        g_next += PAIR;
      return g_next;
    endfunction

    // Check the records of a pair that lost some of its words: they count from the first word after the loss. The
    // counts are exact only while every lane was locked from the lost word on.
    function void check_broken(record_t a, record_t b, int g);
      int dropped = store.last_lost(g);
      pair_counts_t counts;
      if (dropped < 0)
        return;
      for (int k = dropped; k <= g; k++)
        for (int lane = 0; lane < LANES; lane++)
          if (store.lock[lane][store.slot(k)] != LOCKED || store.unsure[store.slot(k)])
            return;
      counts = store.run_counts(g, applied_ordering(cursor_cfg), dropped + 1);
      for (int codeword = 0; codeword < 2; codeword++) begin
        record_t seen = codeword ? b : a;
        record_t expected = make_record(counts, codeword, flow, 1'b0, 1'b0, a.pair);
        if (seen != expected)
          fail($sformatf("flow %0d pair %0d codeword %0d: record 0x%032x after lost words, the model counts from word %0d at position %0d and gives 0x%032x (%s)",
                         flow, a.pair, codeword, seen, store.number[store.slot(dropped + 1)], dropped + 1 - (g - 16),
                         expected, show_counts(counts, codeword)));
      end
      broken_seen[g] = 1'b1;
    endfunction

    // Tell whether the last two pairs that closed before a record came are both barred from the tally, and why the
    // later one is. Without back-pressure a record belongs to one of them.
    function bit recent_barred(real when, output string reason);
      int g = store.newest;
      int frame_start = applied_frame_start(cfgs.newest());
      reason = "";
      while (g > PAIR && (!store.closes(g, frame_start) || pair_end_time(g) > when - 6.0))
        g--;
      if (g - PAIR <= PAIR || status(g) != MUST_NOT || status(g - PAIR) != MUST_NOT)
        return 1'b0;
      reason = store.untallied_reason(g);
      return 1'b1;
    endfunction

    // Find the pair that a tallied record pair shows: the latest match that closed before the record came
    function bit search(pair_counts_t got, int lower, real when, output int g_found, output quad_cfg_t cfg_found,
                        output bit only_excluded, output bit ambiguous);
      quad_cfg_t list[$];
      int match_g[$];
      quad_cfg_t match_cfg[$];
      only_excluded = 1'b0;
      ambiguous = 1'b0;
      g_found = -1;
      for (int g = lower; g <= store.newest; g++) begin
        if (!store.valid_pair(g) || pair_end_time(g) > when - 6.0)
          continue;
        cfgs.candidates(pair_start_time(g), pair_end_time(g), list);
        foreach (list[c])
          if (store.closes(g, applied_frame_start(list[c])) &&
              store.pair_counts(g, applied_ordering(list[c])) == got) begin
            if (status(g) == MUST_NOT) begin
              only_excluded = 1'b1;
            end else begin
              match_g.push_back(g);
              match_cfg.push_back(list[c]);
              break;
            end
          end
      end
      if (match_g.size() == 0)
        return 1'b0;
      ambiguous = match_g.size() > 1;
      g_found = match_g[match_g.size() - 1];
      cfg_found = match_cfg[match_cfg.size() - 1];
      return 1'b1;
    endfunction

    function int lower_bound();
      if (cursor_g >= 0 && (!lost || lost_reason == LOST_CONFIG))
        return cursor_g + 1;
      // a stopped quad can hold finished words in its pipeline for any time, so bound by words as well
      for (int g = store.newest; g > store.newest - DEPTH + 64 && g >= 0; g--)
        if (store.rise[store.slot(g)] < lost_since - 40.0 && g < lost_from_g)
          return g;
      return store.newest - DEPTH + 64 > 0 ? store.newest - DEPTH + 64 : 0;
    endfunction

    function void record(record_t rec, real when);
      if (rec.flow != flow)
        fail($sformatf("flow %0d: record routed to the wrong flow", flow));
      if (rec.zero != 0)
        fail($sformatf("flow %0d: record bits 111:110 are not zero", flow));
      begin
        int sum = 0;
        for (int fec = 0; fec < FEC; fec++) begin
          sum += rec.lane[fec];
          if (rec.lane[fec] > 34)
            fail($sformatf("flow %0d pair %0d: lane count %0d of FEC lane %0d is above 34", flow, rec.pair,
                           rec.lane[fec], fec));
        end
        if (sum != rec.total)
          fail($sformatf("flow %0d pair %0d codeword %0d: total %0d is not the sum %0d of the lane counts",
                         flow, rec.pair, rec.codeword, rec.total, sum));
      end
      if (close_drop(rec, when)) begin
        held_a = rec;
        have_a = 1'b1;
        return;
      end
      if (!have_a) begin
        if (rec.codeword != 0) begin
          fail($sformatf("flow %0d pair %0d: record B without A", flow, rec.pair));
          return;
        end
        held_a = rec;
        have_a = 1'b1;
        return;
      end
      have_a = 1'b0;
      if (rec.codeword != 1) begin
        fail($sformatf("flow %0d pair %0d: record A follows A", flow, rec.pair));
        return;
      end
      if (rec.pair != held_a.pair || rec.tallied != held_a.tallied) begin
        fail($sformatf("flow %0d: records A and B disagree (pair %0d and %0d, tallied %0d and %0d)", flow,
                       held_a.pair, rec.pair, held_a.tallied, rec.tallied));
        return;
      end
      pair_records(held_a, rec, when);
    endfunction

    // Place of the next record in the flow's stream: twice its pair number, plus one for B
    function int next_place();
      if (have_a)
        return 2 * int'(held_a.pair) + 1;
      if (expect_zero)
        return 0;
      return 2 * ((last_number + 1) % 65536);
    endfunction

    // Find the unused overflow window of this flow in which pair g ends
    function int overflow_window(int g);
      if (!store.valid_pair(g))
        return -1;
      foreach (events.overflow_start[i])
        if ((events.overflow_flows[i] & (1 << flow)) && !(events.overflow_used[i] & (1 << flow)) &&
            pair_end_time(g) >= events.overflow_start[i] && pair_end_time(g) <= events.overflow_stop[i])
          return i;
      return -1;
    endfunction

    // Take a gap before an A as records dropped at a close. Only words lost to a full flag FIFO bring two closes of
    // a flow that near, so the dropped pair must be the one after the cursor and end in an overflow window. Any
    // other gap returns 0 and is rejected by the checks that follow.
    function bit close_drop(record_t rec, real when);
      int missing = have_a ? 1 : 2;
      int gap = ((2 * int'(rec.pair) - next_place()) % 131072 + 131072) % 131072;
      int g = next_close(cursor_g);
      int window;
      int state;
      bit tallied;
      bit over[2];
      int thresholds_now[$];
      pair_counts_t counts;
      record_t a;
      record_t b;

      // Accept only B of the held pair or the whole next pair. Records enter the buffer A first, so a close never
      // drops A and keeps B.
      if (rec.codeword != 0 || gap != missing)
        return 1'b0;

      // place the dropped pair
      if (cursor_g < 0 || cursor_uncertain || (lost && buffered != 0)) begin
        note($sformatf("flow %0d: records missing before pair %0d, but the pair they belong to is not known", flow,
                       rec.pair));
        return 1'b0;
      end
      window = overflow_window(g);
      if (window < 0) begin
        note($sformatf("flow %0d: records missing before pair %0d, and the pair at word %0d ended outside an overflow window",
                       flow, rec.pair, store.number[store.slot(g)]));
        return 1'b0;
      end

      // The dropped pair was read in sequence before the lost words, so its lock alone decides the tally.
      counts = store.pair_counts(g, applied_ordering(cursor_cfg));
      if (have_a) begin
        tallied = held_a.tallied;
      end else begin
        state = status(g, 1'b0);
        if (state == EITHER)
          fail($sformatf("flow %0d pair %0d: both records dropped at a close, and the model cannot tell its tally",
                         flow, rec.pair - 1));
        tallied = state == MUST;
      end

      // stand in for the dropped records with the model's
      thresholds.candidates(pair_start_time(g), pair_end_time(g) + 30.0, thresholds_now);
      for (int codeword = 0; codeword < 2; codeword++)
        over[codeword] = tallied && int'(counts.total[codeword]) > thresholds_now[thresholds_now.size() - 1];
      if (!tallied)
        counts = '0;
      a = have_a ? held_a : make_record(counts, 0, flow, tallied, over[0], rec.pair - 1);
      b = make_record(counts, 1, flow, tallied, over[1], a.pair);

      // count the drop and score the pair
      events.overflow_used[window] |= 1 << flow;
      close_drops += missing;
      note($sformatf("flow %0d pair %0d: %0d of its records dropped at the close of pair %0d (tallied %0d, last word at %0.3f ns)",
                     flow, a.pair, missing, rec.pair, tallied, pair_end_time(g)));
      have_a = 1'b0;
      pair_records(a, b, when);
      return 1'b1;
    endfunction

    function void pair_records(record_t a, record_t b, real when);
      pair_counts_t got;

      // check the pair number
      if (expect_zero) begin
        if (a.pair != 0)
          fail($sformatf("flow %0d: first pair after the core reset is numbered %0d", flow, a.pair));
        expect_zero = 1'b0;
      end else if (have_number && a.pair != 16'(last_number + 1)) begin
        fail($sformatf("flow %0d: pair number %0d follows %0d", flow, a.pair, last_number));
      end
      have_number = 1'b1;
      last_number = a.pair;
      if (a.tallied && first_tallied < 0)
        first_tallied = a.pair;

      // follow a pair not tallied
      if (!a.tallied) begin
        if (a.over || b.over)
          fail($sformatf("flow %0d pair %0d: over bit set in a record that is not tallied", flow, a.pair));
        unlocked_cw += 2;
        if (lost) begin
          buffered++;
          return;
        end
        begin
          int g = next_close(cursor_g);
          if (status(g) == MUST)
            fail($sformatf("flow %0d pair %0d: pair closing at word %0d is not tallied, but every lane was locked",
                           flow, a.pair, store.number[store.slot(g)]));
          check_broken(a, b, g);
          cursor_g = g;
        end
        return;
      end

      // reject a tally that the model forbids for the next pair, and keep following the stream
      if (!lost && !cursor_uncertain && buffered == 0 && cursor_g >= 0 && !cfgs.pending()) begin
        int g = next_close(cursor_g);
        if (store.valid_pair(g) && status(g) == MUST_NOT) begin
          fail($sformatf("flow %0d pair %0d: tallied, but %s", flow, a.pair, store.untallied_reason(g)));
          cursor_g = g;
          tallied_cw += 2;
          over_cw += a.over + b.over;
          return;
        end
      end

      // match a tallied pair
      got = '0;
      got.lane[0] = a.lane;
      got.lane[1] = b.lane;
      got.total[0] = a.total;
      got.total[1] = b.total;
      begin
        int g_found = -1;
        quad_cfg_t cfg_found;
        bit excluded = 1'b0;
        bit found = 1'b0;
        bit ambiguous = 1'b0;
        quad_cfg_t list[$];

        // Try the pair after the cursor first. A record not tallied since then stands for a close in between, so
        // leave that case to the search.
        if (cursor_g >= 0 && buffered == 0 && store.valid_pair(next_close(cursor_g)) &&
            (!lost || lost_reason == LOST_CONFIG || lost_reason == LOST_CORE_STOP ||
             pair_start_time(cursor_g) >= lost_since)) begin
          int g = next_close(cursor_g);
          cfgs.candidates(pair_start_time(g), pair_end_time(g), list);
          foreach (list[c])
            if (!found && list[c].frame_start == cursor_cfg.frame_start &&
                store.pair_counts(g, applied_ordering(list[c])) == got) begin
              found = 1'b1;
              g_found = g;
              cfg_found = list[c];
            end
        end

        // while an event is open, other pairs may fit too; the next pair is still preferred
        if (lost || cfgs.pending()) begin
          int g_search;
          quad_cfg_t cfg_search;
          if (search(got, lower_bound(), when, g_search, cfg_search, excluded, ambiguous) && !found) begin
            found = 1'b1;
            g_found = g_search;
            cfg_found = cfg_search;
          end
        end
        if (!found) begin
          string reason;
          if (recent_barred(when, reason))
            fail($sformatf("flow %0d pair %0d: tallied, but the model bars both pairs that closed last, since %s",
                           flow, a.pair, reason));
          else if (excluded)
            fail($sformatf("flow %0d pair %0d: tallied, but the only matching pair was not locked throughout or lost words",
                           flow, a.pair));
          else if (cursor_g >= 0 && !lost)
            fail($sformatf("flow %0d pair %0d: counts differ from the model. got A %s, B %s; expected A %s, B %s",
                           flow, a.pair, show_counts(got, 0), show_counts(got, 1),
                           show_counts(store.pair_counts(cursor_g + PAIR, applied_ordering(cursor_cfg)), 0),
                           show_counts(store.pair_counts(cursor_g + PAIR, applied_ordering(cursor_cfg)), 1)));
          else
            fail($sformatf("flow %0d pair %0d: no pair of the stream matches the tallied record (A %s, B %s)",
                           flow, a.pair, show_counts(got, 0), show_counts(got, 1)));
          return;
        end
        accept(g_found, cfg_found, a, b, got, when, ambiguous);
      end
    endfunction

    // Tell whether every configuration possible for a pair has the frame start of cfg
    function bit same_frame(int g, quad_cfg_t cfg);
      quad_cfg_t list[$];
      if (!store.valid_pair(g))
        return 1'b0;
      cfgs.candidates(pair_start_time(g), pair_end_time(g), list);
      foreach (list[c])
        if (list[c].frame_start != cfg.frame_start)
          return 1'b0;
      return 1'b1;
    endfunction

    // A match that other pairs fit as well leaves the cursor uncertain; checks that count pairs from the
    // cursor wait for a match that only one pair fits
    function void accept(int g, quad_cfg_t cfg, record_t a, record_t b, pair_counts_t got, real when,
                         bit ambiguous);
      int state = status(g);
      int thresholds_now[$];
      if (state == MUST_NOT)
        fail($sformatf("flow %0d pair %0d: tallied, but the model says it was not locked throughout or lost words",
                       flow, a.pair));

      // check the pairs between the event and this one
      if (lost && !cursor_uncertain && !ambiguous) begin
        if (lost_reason == LOST_CONFIG && cursor_g >= 0 && applied_frame_start(cfg) != cursor_cfg.frame_start) begin
          // the words before the first position 0 under the new frame start belong to no pair
          bit steady = 1'b1;
          int first_start = cursor_g + 1;
          for (int k = cursor_g + 1; k <= g; k++)
            if (store.unsure[store.slot(k)])
              steady = 1'b0;
          while (frame_position(store.number[store.slot(first_start)], applied_frame_start(cfg)) != 0)
            first_start++;
          if (steady && buffered != 0)
            fail($sformatf("flow %0d: %0d records of pairs not tallied at a change of frame start, none expected",
                           flow, buffered));
          if (steady && g - PAIR + 1 != first_start)
            fail($sformatf("flow %0d: the first pair under frame start %0d starts at word %0d, expected %0d", flow,
                           cfg.frame_start, store.number[store.slot(g - PAIR + 1)],
                           store.number[store.slot(first_start)]));
        end else begin
          for (int j = 1; j <= buffered; j++)
            if (same_frame(g - PAIR * j, cfg) && status(g - PAIR * j) == MUST)
              fail($sformatf("flow %0d pair %0d: an earlier pair at word %0d is not tallied, but the model requires it",
                             flow, a.pair, store.number[store.slot(g - PAIR * j)]));
          for (int gap = g - PAIR * (buffered + 1); gap > cursor_g && store.valid_pair(gap); gap -= PAIR) begin
            if (pair_end_time(gap) < lost_since + 20.0)
              break;
            if (same_frame(gap, cfg) && status(gap) == MUST)
              fail($sformatf("flow %0d: pair closing at word %0d gave no record, but the model requires its tally",
                             flow, store.number[store.slot(gap)]));
          end
        end
      end

      // compare whole records with the model's; the over bits are checked below
      for (int codeword = 0; codeword < 2; codeword++) begin
        record_t seen = codeword ? b : a;
        record_t expected = make_record(store.pair_counts(g, applied_ordering(cfg)), codeword, flow, 1'b1, seen.over,
                                        a.pair);
        if (seen != expected)
          fail($sformatf("flow %0d pair %0d codeword %0d: record 0x%032x, the model gives 0x%032x", flow, a.pair,
                         codeword, seen, expected));
      end

      // check the over bits against the thresholds in use
      thresholds.candidates(pair_start_time(g), pair_end_time(g) + 30.0, thresholds_now);
      for (int codeword = 0; codeword < 2; codeword++) begin
        bit over = codeword ? b.over : a.over;
        bit fits = 1'b0;
        foreach (thresholds_now[i])
          if ((int'(got.total[codeword]) > thresholds_now[i]) == over)
            fits = 1'b1;
        if (!fits)
          fail($sformatf("flow %0d pair %0d codeword %0d: over bit %0d with total %0d", flow, a.pair, codeword,
                         over, got.total[codeword]));
      end

      if (a.over || b.over) begin
        real close = store.last_bit_time(g, applied_ordering(cfg), 1);
        real first = a.over ? store.last_bit_time(g, applied_ordering(cfg), 0) : close;

        // Time the pulse from the core edge that samples it when the FIFO model follows the words, because a
        // stopped core clock holds the pulse for as long as it stops. The 4 ns keep the latency above the
        // matcher's floor of 3 ns.
        if (store.due_time[store.slot(g)] >= 0.0)
          close = store.due_time[store.slot(g)] - 4.0;
        triggers.add_event(flow, close, first);
      end

      cursor_g = g;
      cursor_cfg = cfg;
      cursor_uncertain = ambiguous;
      if (pair_start_time(g) >= lost_until && !ambiguous) begin
        lost = 1'b0;
        open_kind.delete();
        open_end.delete();
      end
      buffered = 0;
      tallied_cw += 2;
      over_cw += a.over + b.over;
      matched[g] = 1;
      matched_over[g] = a.over || b.over;
      matched_arrival[g] = when;
      pages.add(got, when);
    endfunction

    // Count pairs whose records were dropped from the model; they are steady pairs
    function void advance(int count);
      int thresholds_now[$];
      for (int i = 0; i < count; i++) begin
        int g = cursor_g + PAIR;
        pair_counts_t counts;
        if (status(g) != MUST)
          fail($sformatf("flow %0d: a dropped record belongs to pair %0d, which is not in steady state", flow,
                         store.number[store.slot(g)]));
        counts = store.pair_counts(g, applied_ordering(cursor_cfg));
        thresholds.candidates(pair_start_time(g), pair_end_time(g), thresholds_now);
        for (int codeword = 0; codeword < 2; codeword++)
          if (int'(counts.total[codeword]) > thresholds_now[thresholds_now.size() - 1])
            over_cw++;
        tallied_cw += 2;
        matched[g] = 1;
        pages.add(counts, pair_end_time(g) + 30.0);
        cursor_g = g;
        last_number = (last_number + 1) % 65536;
      end
      have_a = 1'b0;
    endfunction

    // Check one record of the next pair, whose partner was dropped
    function void single(record_t rec);
      int g = cursor_g + PAIR;
      pair_counts_t counts = store.pair_counts(g, applied_ordering(cursor_cfg));
      if (!rec.tallied || rec.pair != 16'(last_number + 1) || rec.lane != counts.lane[rec.codeword] ||
          rec.total != counts.total[rec.codeword])
        fail($sformatf("flow %0d pair %0d: lone record of codeword %0d differs from the model (%s)", flow, rec.pair,
                       rec.codeword, show_counts(counts, rec.codeword)));
    endfunction

    // Check that every pair the model requires was tallied, up to a time
    function void check_complete(real upto);
      int g;
      if (lost) begin
        for (g = store.newest; g > store.newest - 4000 && g > PAIR; g--) begin
          if (!store.valid_pair(g))
            continue;
          if (pair_end_time(g) > upto || pair_end_time(g) < lost_since + 20.0)
            continue;
          if (!store.closes(g, applied_frame_start(cfgs.newest())))
            continue;
          if (status(g) == MUST)
            fail($sformatf("flow %0d: no tallied record since %0.1f ns, but the pair closing at word %0d must be tallied",
                           flow, lost_since, store.number[store.slot(g)]));
        end
        return;
      end
      for (g = cursor_g + PAIR; store.valid_pair(g) && pair_end_time(g) <= upto; g += PAIR)
        if (status(g) == MUST)
          fail($sformatf("flow %0d: pair closing at word %0d gave no record, but the model requires its tally", flow,
                         store.number[store.slot(g)]));
    endfunction

    // Count tallied codewords against codewords offered while locked
    function void tally_ratio(real start, real stop, output int offered, output int tallied);
      offered = 0;
      tallied = 0;
      for (int g = store.newest; g > store.newest - DEPTH + 64 && g > PAIR; g--) begin
        if (!store.valid_pair(g) || !store.closes(g, applied_frame_start(cfgs.newest())))
          continue;
        if (pair_start_time(g) < start || pair_end_time(g) > stop)
          continue;
        if (status(g) != MUST)
          continue;
        offered += 2;
        if (matched.exists(g))
          tallied += 2;
      end
    endfunction
  endclass

  // Stimulus of one quad: PRBS per lane with planned errors
  class quad_source;
    rng random;
    bit prbs31[LANES];
    bit [63:0] generator[LANES];
    int garbage_words[LANES];
    int switch_pending[LANES];
    int word_errors[LANES][$];
    word_t plan[LANES][PLAN];
    int mode = ERRORS_SIGNATURE;
    int ordering = 0;
    int frame_start = 0;
    int planned_start = -1;
    int over_percent = 10;
    int burst_percent = 5;
    int scatter_percent = 20;
    bit dead[LANES];

    function new(rng source);
      random = source;
      for (int lane = 0; lane < LANES; lane++) begin
        prbs31[lane] = 1'b1;
        garbage_words[lane] = 0;
        switch_pending[lane] = -1;
        dead[lane] = 1'b0;
        generator[lane] = random.next();
        if (generator[lane][30:0] == 0)
          generator[lane][0] = 1'b1;
        for (int i = 0; i < PLAN; i++)
          plan[lane][i] = '0;
      end
    endfunction

    // Drop every planned error, garbage run and dead lane, and return the error mix to its defaults
    function void clear();
      mode = ERRORS_SIGNATURE;
      planned_start = -1;
      over_percent = 10;
      burst_percent = 5;
      scatter_percent = 20;
      for (int lane = 0; lane < LANES; lane++) begin
        garbage_words[lane] = 0;
        switch_pending[lane] = -1;
        word_errors[lane].delete();
        dead[lane] = 1'b0;
        for (int i = 0; i < PLAN; i++)
          plan[lane][i] = '0;
      end
    endfunction

    // Switch a lane's pattern, at a new random phase
    function void set_pattern(int lane, bit pattern31);
      prbs31[lane] = pattern31;
      generator[lane] = random.next();
      if (pattern31 && generator[lane][30:0] == 0)
        generator[lane][0] = 1'b1;
      if (!pattern31 && generator[lane][12:0] == 0)
        generator[lane][0] = 1'b1;
    endfunction

    // Queue words with exactly a given number of bit errors, from the next word on
    function void queue_errors(int lane, int count, int bits);
      for (int i = 0; i < count; i++)
        word_errors[lane].push_back(bits);
    endfunction

    function word_t exact_errors(int bits);
      word_t errors = '0;
      while ($countones(errors) < bits)
        errors[random.below(WORD)] = 1'b1;
      return errors;
    endfunction

    // Change a lane's pattern behind 80 words of garbage, so that no checker can stay locked across it
    function void switch_pattern(int lane, bit pattern31);
      garbage_words[lane] = 80;
      switch_pending[lane] = pattern31;
    endfunction

    function void flip(int g, int lane, int offset);
      int index = g * WORD + offset;
      int word_index = index / WORD;
      int bit_index = index % WORD;
      if (bit_index < 0) begin
        bit_index += WORD;
        word_index--;
      end
      plan[lane][word_index % PLAN][bit_index] = 1'b1;
    endfunction

    // Put an error in one symbol of a codeword on one FEC lane of the pair starting at g_start
    function void symbol_error(int g_start, int fec, int codeword, int symbol, int bits);
      int index = 2 * symbol + codeword;
      int position = index / 4;
      int m = index % 4;
      int lane = fec_lane_of(ordering, fec);
      int slot = fec_slot_of(ordering, fec);
      int first = random.below(10);
      for (int j = 0; j < bits; j++)
        flip(g_start + position, lane, symbol_bit_offset(ordering, lane, slot, m, (first + j) % 10));
    endfunction

    function void random_symbols(int g_start, int codeword, int count);
      for (int i = 0; i < count; i++)
        symbol_error(g_start, random.below(FEC), codeword, random.below(34), 1 + random.below(3));
    endfunction

    function void plan_pair(int g_start);
      case (mode)
        ERRORS_SIGNATURE: begin
          random_symbols(g_start, 0, 1 + random.below(3));
          random_symbols(g_start, 1, 1 + random.below(3));
        end
        ERRORS_WORKLOAD: begin
          int pick = random.below(100);
          if (pick < 45) begin
          end else if (pick < 45 + over_percent) begin
            random_symbols(g_start, random.below(2), 21 + random.below(40));
          end else if (pick < 45 + over_percent + burst_percent) begin
            int lane = random.below(LANES);
            int first = random.below(PAIR - 2);
            plan[lane][(g_start + first) % PLAN] = '1;
            plan[lane][(g_start + first + 1) % PLAN] = '1;
          end else if (pick < 90) begin
            random_symbols(g_start, 0, random.below(8));
            random_symbols(g_start, 1, random.below(8));
          end else begin
            for (int i = 0; i < 1 + random.below(12); i++)
              flip(g_start + random.below(PAIR), random.below(LANES), random.below(WORD));
          end
        end
        ERRORS_PLACED: begin
          // hit the first and last symbols of the pair on a few lanes, at both ends of the ten bits
          for (int i = 0; i < 3; i++) begin
            int fec = random.below(FEC);
            int lane = fec_lane_of(ordering, fec);
            int slot = fec_slot_of(ordering, fec);
            flip(g_start, lane, symbol_bit_offset(ordering, lane, slot, 0, 0));
            flip(g_start + 16, lane, symbol_bit_offset(ordering, lane, slot, 3, 9));
          end
          random_symbols(g_start, 0, 1 + random.below(4));
          random_symbols(g_start, 1, random.below(4));
          // hit slipped bits near the start of a word
          flip(g_start + 1 + random.below(PAIR - 2), random.below(LANES), random.below(40) - 20);
        end
        ERRORS_OVER: begin
          random_symbols(g_start, 0, 20 + random.below(8));
          random_symbols(g_start, 1, 20 + random.below(8));
        end
        default: begin
        end
      endcase
    endfunction

    // Make the words of edge g; expected_number is the word number expected there
    function void make_word(int g, int expected_number, ref word_t lane_data[LANES], ref word_t lane_truth[LANES]);
      if (mode != ERRORS_NONE && expected_number >= 0 &&
          frame_position(expected_number + 2, frame_start) == 0 && planned_start != g + 2) begin
        planned_start = g + 2;
        plan_pair(g + 2);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        word_t clean = prbs_word(prbs31[lane], generator[lane]);
        word_t errors = plan[lane][g % PLAN];
        plan[lane][g % PLAN] = '0;
        if (mode == ERRORS_SCATTER && random.below(100) < scatter_percent)
          errors = exact_errors(1 + random.below(6));
        if (word_errors[lane].size() > 0)
          errors = exact_errors(word_errors[lane].pop_front());
        if (garbage_words[lane] > 0) begin
          garbage_words[lane]--;
          errors = random.word() ^ clean;
          if (garbage_words[lane] == 0 && switch_pending[lane] >= 0) begin
            set_pattern(lane, switch_pending[lane][0]);
            switch_pending[lane] = -1;
          end
        end
        // a dead lane sends zeros on both edges while its generator runs on
        if (dead[lane])
          errors = clean;
        lane_data[lane] = clean ^ errors;
        lane_truth[lane] = errors;
      end
    endfunction
  endclass

endpackage
