// FEA testbench runs

package fea_bench_tests;

  import fea_pkg::*;
  import fea_model_pkg::*;
  import fea_bench_pkg::*;

  localparam real RX_PERIOD = 1.50588;
  localparam real RING_PERIOD = 10.0;
  localparam int LOG = 8192;

  // Last word of pair 8 after a quad reset under frame start 0, written to slot 0 of the flag FIFO
  localparam int FLUSH_WORD = 152;

  // clock domains, in the bit order of RING_STATUS, then the ring
  localparam int QUAD_A = 0;
  localparam int QUAD_B = 1;
  localparam int CORE = 2;
  localparam int RING = 3;

  class fea_bench;
    virtual fea_tb_pins pins;
    rng random;
    quad_store stores[2];
    quad_source sources[2];
    cfg_history cfgs[2];
    threshold_history thresholds;
    timeline events;
    trigger_book triggers;
    flow_score flows[2];
    fifo_model fifos[2];
    quad_cfg_t written_cfg[2];
    int written_threshold = 15;
    string test_name;
    bit sync_late = 1'b0;

    function new(virtual fea_tb_pins pin_set, string test, int seed);
      int late = 0;
      pins = pin_set;
      test_name = test;

      // Take lateness from +sync_late=1 only. $test$plusargs matches by prefix, so it would also take the
      // models' +sync_late_off and +sync_late_log.
      if ($value$plusargs("sync_late=%d", late))
        sync_late = late != 0;

      random = new(seed);
      events = new();
      triggers = new();
      thresholds = new();
      thresholds.push(15, 0.0, 1'b1);
      for (int q = 0; q < 2; q++) begin
        stores[q] = new(q);
        sources[q] = new(random);
        cfgs[q] = new();
        cfgs[q].push(QUAD_CFG_RESET, 0.0, 1'b1);
        written_cfg[q] = QUAD_CFG_RESET;
      end
      for (int flow = 0; flow < 2; flow++) begin
        flows[flow] = new(flow, stores[flow], cfgs[flow], thresholds, events, triggers);
        fifos[flow] = new(stores[flow]);
      end
    endfunction

    // Forbid a tally of the pairs that the reset flushes, up to six words before this edge
    function void rx_reset_acts(int q);
      real now = $realtime;
      int first_flushed = stores[q].newest + 1 - RX_FLUSH_WORDS;
      triggers.new_epoch(now);
      fifos[q].disarm();
      if (first_flushed >= 0)
        events.add_lost(1 << q, stores[q].rise[stores[q].slot(first_flushed)], now);
      flows[q].rx_reset(now);
      cfgs[q].push(QUAD_CFG_RESET, now, 1'b1);
      cfgs[q].push(written_cfg[q], now, 1'b0);
      for (int lane = 0; lane < LANES; lane++)
        stores[q].model_prbs31[lane] = written_cfg[q].prbs31[lane];
      if (written_cfg[q].prbs31 != 4'hF)
        stores[q].unsure_until = NEVER;
    endfunction

    // Close the core reset's windows once the reset has ended
    function void core_reset_ends(real now);
      for (int flow = 0; flow < 2; flow++)
        flows[flow].event_ends(LOST_CORE_RESET, now + 2.0);
      for (int i = events.either_start.size() - 1; i >= 0; i--)
        if (events.either_stop[i] == NEVER && events.either_flows[i] == 3) begin
          events.either_stop[i] = now + 2.0;
          break;
        end
    endfunction

    function void core_reset_acts(real now);
      triggers.new_epoch(now);
      fifos[0].disarm();
      fifos[1].disarm();
      events.add_cut(now);
      events.add_either(3, now - 40.0, NEVER);
      triggers.excuse(now - 60.0, now);
      for (int flow = 0; flow < 2; flow++)
        flows[flow].core_reset(now);
      thresholds.push(15, now, 1'b1);
      if (written_threshold != 15)
        thresholds.push(written_threshold, now, 1'b0);
    endfunction

    // Wait for falling edges of a domain's clock
    task wait_falls(int domain, int count);
      longint target;
      case (domain)
        QUAD_A, QUAD_B: begin
          target = pins.rx_falls[domain] + count;
          wait (pins.rx_falls[domain] >= target);
        end
        CORE: begin
          target = pins.core_falls + count;
          wait (pins.core_falls >= target);
        end
        default: begin
          target = pins.ring_falls + count;
          wait (pins.ring_falls >= target);
        end
      endcase
    endtask

    // Ask for a reset level, which the pin takes at the domain's next falling edge
    task set_reset(int domain, bit asserted);
      case (domain)
        QUAD_A, QUAD_B: pins.rx_reset[domain] = asserted;
        CORE: pins.core_reset = asserted;
        default: pins.ring_reset = asserted;
      endcase
      wait_falls(domain, 1);
    endtask

    task wait_core_edge();
      longint target = pins.core_edges + 1;
      wait (pins.core_edges >= target);
    endtask

    task pulse_reset(int domain, int cycles);
      set_reset(domain, 1'b1);
      wait_falls(domain, cycles - 1);
      set_reset(domain, 1'b0);
    endtask

    // Queue a frame, whose header is driven at the next falling edge, and return when its last byte ends
    task ring_send(input logic [7:0] frame[11], input longint start_edge, output longint first_edge);
      longint falls;
      if (start_edge < 0 && pins.ring_acting)
        wait (!pins.ring_acting);
      if (start_edge >= 0) begin
        wait (pins.ring_edges >= start_edge - 1);
        if (pins.ring_edges != start_edge - 1)
          fail("ring: header edge already passed");
      end
      falls = pins.ring_falls;
      for (int i = 0; i < 11; i++)
        pins.ring_queue.push_back(frame[i]);
      wait (pins.ring_falls > falls);
      first_edge = pins.ring_edges + 1;
      wait (pins.ring_falls > falls + 11);
    endtask

    // Send one request and collect its response
    task ring_access(input bit write, input logic [15:0] address, input logic [63:0] value,
                               output bit answered, output bit error, output logic [63:0] result,
                               output longint wait_cycles, input longint start_edge = -1, input int limit = 600,
                               input bit check = 1'b1);
      logic [7:0] frame[11];
      longint first_edge;
      longint last_edge;
      longint edge_index;
      logic [7:0] response[11];
      int count = 0;
      frame[0] = {write ? 2'b10 : 2'b01, 6'd0};
      frame[1] = address[15:8];
      frame[2] = address[7:0];
      for (int i = 0; i < 8; i++)
        frame[3 + i] = value[63 - 8 * i -: 8];
      ring_send(frame, start_edge, first_edge);
      last_edge = first_edge + 10;
      answered = 1'b0;
      error = 1'b0;
      result = '0;
      wait_cycles = 0;
      edge_index = first_edge + 1;
      while (edge_index <= last_edge + limit) begin
        logic [7:0] seen;
        wait (pins.ring_edges >= edge_index);
        seen = pins.ring_out_log[edge_index % LOG];
        if (count == 0) begin
          if (seen !== 8'h00) begin
            if (seen[7:6] !== 2'b11) begin
              fail($sformatf("ring: byte 0x%02x on ring_out while a request to address 0x%04x is taken", seen,
                             address));
              return;
            end
            if (edge_index <= last_edge)
              fail($sformatf("ring: response to 0x%04x starts before the request's last byte", address));
            wait_cycles = edge_index - last_edge;
            response[0] = seen;
            count = 1;
          end
        end else begin
          response[count] = seen;
          count++;
          if (count == 11)
            break;
        end
        edge_index++;
      end
      if (count < 11 || !check)
        return;
      answered = 1'b1;
      error = response[0][0];
      if (response[0][5:1] != 0)
        fail($sformatf("ring: response header 0x%02x has bits 5 to 1 set", response[0]));
      if ({response[1], response[2]} != address)
        fail($sformatf("ring: response carries address 0x%02x%02x for a request to 0x%04x", response[1],
                       response[2], address));
      for (int i = 0; i < 8; i++)
        result[63 - 8 * i -: 8] = response[3 + i];
      if (error && result != 0)
        fail($sformatf("ring: error response to 0x%04x carries data", address));
      if (write && !error && result != value)
        fail($sformatf("ring: write response to 0x%04x carries 0x%016x, not the write data", address, result));
    endtask

    // Read or write without error
    task ring_read(input logic [15:0] address, output logic [63:0] result);
      bit answered;
      bit error;
      longint cycles;
      ring_access(1'b0, address, '0, answered, error, result, cycles);
      if (!answered)
        fail($sformatf("ring: no response to a read of 0x%04x", address));
      else if (error)
        fail($sformatf("ring: error response to a read of 0x%04x", address));
    endtask

    task ring_write(input logic [15:0] address, input logic [63:0] value);
      bit answered;
      bit error;
      logic [63:0] result;
      longint cycles;
      ring_access(1'b1, address, value, answered, error, result, cycles);
      if (!answered)
        fail($sformatf("ring: no response to a write of 0x%04x", address));
      else if (error)
        fail($sformatf("ring: error response to a write of 0x%04x", address));
    endtask

    // Send a request that must give the error flag
    task ring_expect_error(input bit write, input logic [15:0] address, input string reason,
                                     output longint cycles);
      bit answered;
      bit error;
      logic [63:0] result;
      ring_access(write, address, 64'h0123_4567_89AB_CDEF, answered, error, result, cycles);
      if (!answered)
        fail($sformatf("ring: no response to %s (0x%04x)", reason, address));
      else if (!error)
        fail($sformatf("ring: no error flag for %s (0x%04x)", reason, address));
    endtask

    task write_quad_cfg(int q, quad_cfg_t cfg);
      quad_cfg_t old_cfg = applied_cfg(written_cfg[q]);
      quad_cfg_t new_cfg = applied_cfg(cfg);
      written_cfg[q] = cfg;
      cfgs[q].push(cfg, $realtime, 1'b0);
      if (new_cfg.frame_start != old_cfg.frame_start)
        flows[q].lose(LOST_CONFIG, $realtime);
      if (new_cfg.prbs31 != old_cfg.prbs31)
        stores[q].unsure_until = NEVER;
      ring_write(q == 0 ? ADDR_RXA_CONFIG : ADDR_RXB_CONFIG, quad_cfg_word(cfg));
      sources[q].ordering = new_cfg.ordering;
      sources[q].frame_start = new_cfg.frame_start;
    endtask

    task write_threshold(int threshold);
      written_threshold = threshold;
      thresholds.push(threshold, $realtime, 1'b0);
      ring_write(ADDR_CORE_CONFIG, 64'(threshold));
    endtask

    // Wait for every configuration to reach its domain, then let the model follow
    task wait_loaded(input int limit = 40);
      logic [63:0] status;
      for (int i = 0; i < limit; i++) begin
        ring_read(ADDR_RING_STATUS, status);
        if (status[6:4] == 0 && status[2:0] == 0)
          break;
        if (i == limit - 1)
          fail($sformatf("RING_STATUS still shows 0x%0x", status));
      end
      settle_model($realtime);
    endtask

    function void settle_model(real when);
      for (int q = 0; q < 2; q++) begin
        flows[q].event_ends(LOST_RX_RESET, when + 60.0);
        flows[q].event_ends(LOST_CONFIG, when + 60.0);
        cfgs[q].settle(when + 60.0);
        for (int lane = 0; lane < LANES; lane++)
          if (stores[q].model_prbs31[lane] != written_cfg[q].prbs31[lane])
            stores[q].load_type(lane, written_cfg[q].prbs31[lane]);
        if (stores[q].unsure_until == NEVER)
          stores[q].unsure_until = when + 120.0;
      end
      thresholds.settle(when + 60.0);
    endfunction

    task pulse_core_reset(int cycles);
      pulse_reset(CORE, cycles);
    endtask

    task pulse_rx_reset(int q, int cycles);
      pulse_reset(q, cycles);
    endtask

    task pulse_ring_reset(int cycles);
      pulse_reset(RING, cycles);
      ring_reset_model();
    endtask

    // Return the model's configuration to the reset values, as the ring reset does
    function void ring_reset_model();
      for (int q = 0; q < 2; q++) begin
        quad_cfg_t old_cfg = applied_cfg(written_cfg[q]);
        written_cfg[q] = QUAD_CFG_RESET;
        cfgs[q].push(QUAD_CFG_RESET, $realtime - 40.0, 1'b0);
        if (old_cfg.frame_start != 0)
          flows[q].lose(LOST_CONFIG, $realtime);
        sources[q].ordering = 0;
        sources[q].frame_start = 0;
        if (old_cfg.prbs31 != 4'hF)
          stores[q].unsure_until = NEVER;
      end
      written_threshold = 15;
      thresholds.push(15, $realtime - 40.0, 1'b0);
    endfunction

    // Reset every domain, then load the configuration of the run
    task power_on(quad_cfg_t cfg_a, quad_cfg_t cfg_b, int threshold);
      longint ring_start;
      pins.core_reset = 1'b1;
      pins.rx_reset[0] = 1'b1;
      pins.rx_reset[1] = 1'b1;
      pins.ring_reset = 1'b1;
      for (int q = 0; q < 2; q++)
        for (int lane = 0; lane < LANES; lane++)
          sources[q].set_pattern(lane, q == 0 ? cfg_a.prbs31[lane] : cfg_b.prbs31[lane]);
      #(60.0);
      fork
        set_reset(RING, 1'b0);
        set_reset(QUAD_A, 1'b0);
        set_reset(QUAD_B, 1'b0);
        set_reset(CORE, 1'b0);
      join
      wait (!pins.ring_acting);
      ring_start = pins.ring_edges;
      wait (pins.ring_edges >= ring_start + 2);
      if (cfg_a != QUAD_CFG_RESET)
        write_quad_cfg(0, cfg_a);
      if (cfg_b != QUAD_CFG_RESET)
        write_quad_cfg(1, cfg_b);
      if (threshold != 15)
        write_threshold(threshold);
      wait_loaded();
      note("configuration loaded");
    endtask

    // Put every domain back in reset and return the stimulus and the model's configuration to their values at time
    // 0, so that the next test starts as from power-on. The core reset acts before the quads run again, so that no
    // record of a pair that closes meanwhile reaches the flows.
    task reset_for_test(string name);
      // free the stream and run the core clock
      pins.ready_random = 1'b0;
      pins.ready_hold = 1'b0;
      pins.ready_percent = 70;
      pins.keep_stream = 1'b0;
      pins.stream_log.delete();
      pins.core_run = 1'b1;
      triggers.limit = 0.0;

      // reset the core and the ring
      pins.core_reset = 1'b1;
      pins.ring_reset = 1'b1;
      wait (pins.core_acting && pins.ring_acting);
      ring_reset_model();

      // reset both quads with their clocks running
      for (int q = 0; q < 2; q++) begin
        sources[q].clear();
        pins.rx_reset[q] = 1'b1;
        pins.rx_run[q] = 1'b1;
      end
      wait (pins.rx_number[0] < 0 && pins.rx_number[1] < 0);
      note($sformatf("every domain in reset, test %s follows", name));
    endtask

    // Stop both receive clocks so that no pair closes, and let the stream drain
    task quiesce(input bit complete = 1'b1);
      pins.rx_run[0] = 1'b0;
      pins.rx_run[1] = 1'b0;
      wait (pins.rx_stopped[0] && pins.rx_stopped[1]);
      #(200.0);
      if (complete) begin
        for (int flow = 0; flow < 2; flow++)
          flows[flow].check_complete($realtime - 220.0);
        triggers.match($realtime);
      end
    endtask

    task resume();
      triggers.new_epoch($realtime);
      pins.rx_run[0] = 1'b1;
      pins.rx_run[1] = 1'b1;
      wait (!pins.rx_stopped[0] && !pins.rx_stopped[1]);
    endtask

    // RING_STATUS bit of a domain within a field of three: quad A, quad B and core from bit 0 up
    function int status_bit(int domain);
      return domain;
    endfunction

    function logic [2:0] status_field(bit quad_a, bit quad_b, bit core);
      logic [2:0] field;
      field[status_bit(0)] = quad_a;
      field[status_bit(1)] = quad_b;
      field[status_bit(2)] = core;
      return field;
    endfunction

    // Compare the counters with the model. DROPPED must equal the records overwritten under back-pressure, given
    // in dropped, plus those dropped at a close.
    task check_counters(input bit check_dropped = 1'b1, input longint dropped = 0);
      logic [63:0] value;
      longint over_total = flows[0].over_cw + flows[1].over_cw;
      longint dropped_total = dropped + flows[0].close_drops + flows[1].close_drops;
      for (int flow = 0; flow < 2; flow++) begin
        ring_read(flow == 0 ? ADDR_TALLIED_0 : ADDR_TALLIED_1, value);
        if (value != 64'(flows[flow].tallied_cw))
          fail($sformatf("TALLIED_%0d reads %0d, expected %0d", flow, value, flows[flow].tallied_cw));
        ring_read(flow == 0 ? ADDR_UNLOCKED_0 : ADDR_UNLOCKED_1, value);
        if (value != 64'(flows[flow].unlocked_cw))
          fail($sformatf("UNLOCKED_%0d reads %0d, expected %0d", flow, value, flows[flow].unlocked_cw));
      end
      ring_read(ADDR_OVER, value);
      if (value != 64'(over_total))
        fail($sformatf("OVER reads %0d, expected %0d", value, over_total));
      if (check_dropped) begin
        ring_read(ADDR_DROPPED, value);
        if (value != 64'(dropped_total))
          fail($sformatf("DROPPED reads %0d, expected %0d (%0d overwritten, %0d and %0d dropped at a close)", value,
                         dropped_total, dropped, flows[0].close_drops, flows[1].close_drops));
      end
      note($sformatf("counters: tallied %0d and %0d, unlocked %0d and %0d, over %0d, dropped %0d", flows[0].tallied_cw,
                     flows[1].tallied_cw, flows[0].unlocked_cw, flows[1].unlocked_cw, over_total, dropped_total));
    endtask

    task swap_pages(input longint start_edge = -1);
      bit answered;
      bit error;
      logic [63:0] result;
      longint cycles;
      real sent;
      logic [63:0] status;
      sent = start_edge < 0 ? $realtime + 11 * RING_PERIOD : ring_edge_time(start_edge) + 10 * RING_PERIOD;
      ring_access(1'b1, ADDR_SWAP, random.next(), answered, error, result, cycles, start_edge);
      if (!answered || error)
        fail("ring: the page swap is not answered without error");
      for (int flow = 0; flow < 2; flow++)
        flows[flow].pages.swap(sent, $realtime - 10 * RING_PERIOD);
      ring_read(ADDR_CORE_STATUS, status);
      if (status[1:0] != {1'(flows[1].pages.active_page()), 1'(flows[0].pages.active_page())})
        fail($sformatf("CORE_STATUS reads active pages %b", status[1:0]));
    endtask

    // Time of a rising edge of ring_clk, counted from one
    function real ring_edge_time(longint edge_index);
      return 2.0 + RING_PERIOD * real'(edge_index - 1);
    endfunction

    function logic [15:0] lane_address(int flow, int fec, int bin);
      return ADDR_LANE_HIST + 16'(16 * (16 * flow + fec) + bin);
    endfunction

    function logic [15:0] codeword_address(int flow, int bin);
      return ADDR_CW_HIST + 16'(64 * flow + bin);
    endfunction

    // Read the inactive page of a flow: the bins that any candidate split fills, and a few empty ones
    task check_inactive(int flow, int fec_list[$], bit busiest_first = 1'b0, bit used_only = 1'b0);
      page_book book = flows[flow].pages;
      int swaps = book.swap_sent.size();
      int first_low;
      int first_high;
      int last_low;
      int last_high;
      int cand_first[$];
      int cand_last[$];
      flow_hist cand_hist[$];
      logic [15:0] address_list[$];
      int kind_list[$];
      int index_list[$];
      int bin_list[$];

      book.refresh_last();
      if (swaps == 0) begin
        first_low = 0;
        first_high = 0;
        last_low = 0;
        last_high = 0;
      end else begin
        last_low = book.split_low[swaps - 1];
        last_high = book.split_high[swaps - 1];
        first_low = swaps >= 2 ? book.split_low[swaps - 2] : 0;
        first_high = swaps >= 2 ? book.split_high[swaps - 2] : 0;
      end
      for (int s0 = first_low; s0 <= first_high; s0++)
        for (int s1 = last_low; s1 <= last_high; s1++)
          if (s1 >= s0 && (swaps > 0 || s1 == s0)) begin
            cand_first.push_back(s0);
            cand_last.push_back(s1);
            cand_hist.push_back(swaps == 0 ? book.sum(0, 0) : book.sum(s0, s1));
          end

      // choose the bins
      foreach (fec_list[i]) begin
        int zero_bins = 0;
        for (int bin = 0; bin < 16; bin++) begin
          bit used = 1'b0;
          foreach (cand_hist[c])
            if (cand_hist[c].lane_bins[fec_list[i]][bin] != 0)
              used = 1'b1;
          if (used || (!used_only && ((zero_bins < 1 && random.below(4) == 0) || bin == 15))) begin
            if (!used)
              zero_bins++;
            address_list.push_back(lane_address(flow, fec_list[i], bin));
            kind_list.push_back(0);
            index_list.push_back(fec_list[i]);
            bin_list.push_back(bin);
          end
        end
      end
      if (!used_only) begin
        int zero_bins = 0;
        for (int bin = 0; bin < 64; bin++) begin
          bit used = 1'b0;
          foreach (cand_hist[c])
            if (cand_hist[c].codeword_bins[bin] != 0)
              used = 1'b1;
          if (used || (zero_bins < 2 && random.below(16) == 0) || bin == 63) begin
            if (!used)
              zero_bins++;
            address_list.push_back(codeword_address(flow, bin));
            kind_list.push_back(1);
            index_list.push_back(0);
            bin_list.push_back(bin);
          end
        end
      end

      // read the busiest bin first
      if (busiest_first) begin
        int best = 0;
        longint best_count = -1;
        foreach (address_list[i]) begin
          longint count = kind_list[i] == 0 ? cand_hist[0].lane_bins[index_list[i]][bin_list[i]] :
                                              cand_hist[0].codeword_bins[bin_list[i]];
          if (count > best_count) begin
            best_count = count;
            best = i;
          end
        end
        address_list.push_front(address_list[best]);
        kind_list.push_front(kind_list[best]);
        index_list.push_front(index_list[best]);
        bin_list.push_front(bin_list[best]);
      end

      foreach (address_list[i]) begin
        logic [63:0] value;
        int kept[$];
        ring_read(address_list[i], value);
        foreach (cand_hist[c]) begin
          longint expected = kind_list[i] == 0 ? cand_hist[c].lane_bins[index_list[i]][bin_list[i]] :
                                                 cand_hist[c].codeword_bins[bin_list[i]];
          if (value == 64'(expected))
            kept.push_back(c);
        end
        if (kept.size() == 0) begin
          longint expected = kind_list[i] == 0 ? cand_hist[0].lane_bins[index_list[i]][bin_list[i]] :
                                                 cand_hist[0].codeword_bins[bin_list[i]];
          fail($sformatf("flow %0d %s bin %0d%s reads %0d, expected %0d%s", flow,
                         kind_list[i] == 0 ? "lane histogram" : "codeword histogram", bin_list[i],
                         kind_list[i] == 0 ? $sformatf(" of FEC lane %0d", index_list[i]) : "", value, expected,
                         cand_hist.size() > 1 ? $sformatf(" or one of %0d splits at the swap", cand_hist.size()) : ""));
          return;
        end
        begin
          int new_first[$];
          int new_last[$];
          flow_hist new_hist[$];
          foreach (kept[k]) begin
            new_first.push_back(cand_first[kept[k]]);
            new_last.push_back(cand_last[kept[k]]);
            new_hist.push_back(cand_hist[kept[k]]);
          end
          cand_first = new_first;
          cand_last = new_last;
          cand_hist = new_hist;
        end
      end

      // keep the splits that every read allows
      if (swaps >= 1) begin
        book.split_low[swaps - 1] = cand_last.min()[0];
        book.split_high[swaps - 1] = cand_last.max()[0];
      end
      if (swaps >= 2) begin
        book.split_low[swaps - 2] = cand_first.min()[0];
        book.split_high[swaps - 2] = cand_first.max()[0];
      end
      note($sformatf("flow %0d: %0d histogram bins read back exactly (%0d codewords on the page)", flow,
                     address_list.size(),
                     2 * (cand_last[0] - cand_first[0])));
    endtask

    // Read the raw error counts and status of one quad; its clock must run and its errors be quiet
    task check_quad_status(int q, bit overflow, bit raw, logic [3:0] locked = 4'hF);
      logic [63:0] value;
      logic [15:0] base = q == 0 ? ADDR_RXA_BASE : ADDR_RXB_BASE;
      quad_cfg_t in_use = applied_cfg(written_cfg[q]);
      for (int lane = 0; lane < LANES && raw; lane++) begin
        int first_g = pins.rx_g[q];
        int after;
        ring_read(base + 16'(lane), value);
        after = pins.rx_g[q];
        if (value < 64'(stores[q].raw_low[lane][stores[q].slot(first_g - 40)]) ||
            value > 64'(stores[q].raw_high[lane][stores[q].slot(after)]))
          fail($sformatf("quad %0d lane %0d raw error count %0d, expected %0d to %0d", q, lane, value,
                         stores[q].raw_low[lane][stores[q].slot(first_g - 40)],
                         stores[q].raw_high[lane][stores[q].slot(after)]));
      end
      ring_read(base + 16'(RX_STATUS_OFFSET), value);
      if (value[3:0] != locked || value[8] != overflow || value[19:16] != 4'(in_use.ordering) ||
          value[28:24] != 5'(in_use.frame_start) || value[35:32] != in_use.prbs31)
        fail($sformatf("quad %0d status 0x%0x: expected locked 0x%0x, overflow %0d, ordering %0d, frame start %0d, PRBS 0x%0x",
                       q, value, locked, overflow, in_use.ordering, in_use.frame_start, in_use.prbs31));
    endtask

    task pairs(int count);
      #(count * PAIR * RX_PERIOD);
    endtask

    task rx_edge(int q);
      longint target = pins.rx_rises[q] + 1;
      wait (pins.rx_rises[q] >= target);
      #(0.01);
    endtask

    function quad_cfg_t random_cfg(bit [3:0] prbs31);
      quad_cfg_t cfg;
      cfg.ordering = 4'(random.below(NUM_ORDERINGS));
      cfg.frame_start = 5'(random.below(17));
      cfg.prbs31 = prbs31;
      return cfg;
    endfunction

    // Switch the lanes' patterns to the configuration; at once only where no checker can be locked
    function void follow_patterns(int q, bit at_once = 1'b0);
      for (int lane = 0; lane < LANES; lane++)
        if (sources[q].prbs31[lane] != written_cfg[q].prbs31[lane]) begin
          if (at_once)
            sources[q].set_pattern(lane, written_cfg[q].prbs31[lane]);
          else
            sources[q].switch_pattern(lane, written_cfg[q].prbs31[lane]);
        end
    endfunction

    function void set_errors(int mode);
      sources[0].mode = mode;
      sources[1].mode = mode;
    endfunction

    // Pick the FEC lanes whose bins are most spread on the page about to be read
    function void pick_lanes(int flow, int count, ref int fec_list[$]);
      page_book book = flows[flow].pages;
      int swaps = book.swap_sent.size();
      flow_hist page;
      int score[FEC];
      fec_list.delete();
      if (swaps == 0) begin
        fec_list.push_back(random.below(FEC));
        return;
      end
      book.refresh_last();
      page = book.sum(swaps >= 2 ? book.split_low[swaps - 2] : 0, book.split_low[swaps - 1]);
      for (int fec = 0; fec < FEC; fec++) begin
        score[fec] = random.below(2);
        for (int bin = 0; bin < 16; bin++)
          if (page.lane_bins[fec][bin] != 0)
            score[fec] += bin == 15 ? 40 : 4;
      end
      for (int i = 0; i < count; i++) begin
        int best = 0;
        for (int fec = 1; fec < FEC; fec++)
          if (score[fec] > score[best])
            best = fec;
        fec_list.push_back(best);
        score[best] = -1;
      end
    endfunction

    task check_pages(int lanes_per_flow);
      int fec_list[$];
      for (int flow = 0; flow < 2; flow++) begin
        pick_lanes(flow, lanes_per_flow, fec_list);
        check_inactive(flow, fec_list);
      end
    endtask

    // Stop the traffic, compare every counter, swap and read both pages back, then go on
    task full_check(input bit restart = 1'b1, input longint dropped = 0);
      quiesce();
      check_counters(1'b1, dropped);
      swap_pages();
      check_pages(2);
      if (restart)
        resume();
    endtask

    task check_cfg_readback(int q);
      logic [63:0] value;
      logic [63:0] expected = quad_cfg_word(written_cfg[q]);
      ring_read(q == 0 ? ADDR_RXA_CONFIG : ADDR_RXB_CONFIG, value);
      if (value != expected)
        fail($sformatf("RX%s_CONFIG reads 0x%0x, written 0x%0x", q == 0 ? "A" : "B", value, expected));
    endtask

    // Send garbage on some lanes long enough to lose lock, timed so that lock returns at a given position
    task garbage_and_relock(int q, bit [3:0] lanes, int relock_position, output int g_relock);
      int frame_start = applied_frame_start(written_cfg[q]);
      int length;
      rx_edge(q);

      // whole pairs of garbage, 85 words at least, keep the position that is asked for
      length = 85 + ((relock_position + frame_start - (pins.rx_number[q] + 5)) % PAIR + 2 * PAIR) % PAIR;
      for (int lane = 0; lane < LANES; lane++)
        if (lanes[lane])
          sources[q].garbage_words[lane] = length;
      g_relock = pins.rx_g[q] + length + 5;
      note($sformatf("quad %0d: %0d words of garbage on lanes %b, lock returns at position %0d", q, length, lanes,
                     relock_position));
    endtask

    // Find the pair of quad q that contains global word g
    function int pair_closing_after(int q, int g);
      int frame_start = applied_frame_start(written_cfg[q]);
      int close = g;
      while (frame_position(stores[q].number[stores[q].slot(close)], frame_start) != PAIR - 1)
        close++;
      return close;
    endfunction

    // Wait for the records of the pair closing at g_close, giving up 60 ns after its last word
    task wait_records(int q, int g_close);
      real deadline;
      while (pins.rx_g[q] <= g_close)
        rx_edge(q);
      deadline = $realtime + 60.0;
      while (flows[q].cursor_g < g_close && $realtime < deadline)
        wait_core_edge();
    endtask

    task expect_tallied(int q, int g_close, bit tallied, string what);
      if (flows[q].matched.exists(g_close) != tallied)
        fail($sformatf("flow %0d: the pair %s is %0stallied", q, what, tallied ? "not " : ""));
    endtask

    // Only the pair cut by a core reset may close untallied before the first tallied pair, so that pair is
    // numbered 0 or 1
    task check_first_tallied(int flow, string what);
      if (flows[flow].first_tallied < 0)
        fail($sformatf("flow %0d: no tallied pair after the core reset %s", flow, what));
      else if (flows[flow].first_tallied > 1)
        fail($sformatf("flow %0d: %0d pairs closed untallied before the first tallied pair after the core reset %s",
                       flow, flows[flow].first_tallied, what));
    endtask

    task run_workload();
      quad_cfg_t cfg_a;
      quad_cfg_t cfg_b;
      int fec_list[$];
      real start;
      real stop;
      int offered[2];
      int tallied[2];
      int count = 160;

      cfg_a = random_cfg(4'b1011);
      cfg_b = random_cfg(4'b1110);
      set_errors(ERRORS_SIGNATURE);
      power_on(cfg_a, cfg_b, 20);
      #(400.0);
      set_errors(ERRORS_WORKLOAD);
      triggers.limit = 24.0;
      start = $realtime + 60.0;
      note($sformatf("line rate on both quads for %0d pairs per flow", count));
      for (int i = 0; i < count / 20; i++) begin
        pairs(20);
        note($sformatf("%0d records, %0d and %0d codewords tallied", pins.records_seen, flows[0].tallied_cw,
                       flows[1].tallied_cw));
      end

      // quiet the errors for the raw counts and status
      set_errors(ERRORS_NONE);
      #(100.0);
      check_quad_status(0, 1'b0, 1'b1);
      check_quad_status(1, 1'b0, 1'b1);
      stop = $realtime;

      quiesce();
      flows[0].tally_ratio(start, stop - 20.0, offered[0], tallied[0]);
      flows[1].tally_ratio(start, stop - 20.0, offered[1], tallied[1]);
      check_counters();
      swap_pages();
      for (int flow = 0; flow < 2; flow++) begin
        pick_lanes(flow, 2, fec_list);
        check_inactive(flow, fec_list, 1'b1);
      end
      triggers.match($realtime);
      if (offered[0] == 0 || offered[1] == 0)
        fail("no codeword offered while locked");
      $display("FIGURE codewords_tallied_pct %0.2f",
               100.0 * (tallied[0] + tallied[1]) / (offered[0] + offered[1] > 0 ? offered[0] + offered[1] : 1));
      $display("FIGURE trigger_latency_ns %0.3f", triggers.worst);
      note($sformatf("%0d trigger pulses matched %0d over-threshold pairs", triggers.pulses, triggers.events));
    endtask

    task run_orderings();
      quad_cfg_t cfg[2];
      cfg[0] = random_cfg(4'hF);
      cfg[1] = random_cfg(4'hF);
      set_errors(ERRORS_PLACED);
      power_on(cfg[0], cfg[1], 15);
      pairs(6);
      for (int ordering = 0; ordering < NUM_ORDERINGS; ordering++) begin
        cfg[0].ordering = 4'(ordering);
        cfg[1].ordering = 4'(NUM_ORDERINGS - 1 - ordering);
        if (ordering % 2 == 0) begin
          cfg[0].frame_start = 5'(random.below(17));
          cfg[1].frame_start = 5'(random.below(17));
        end
        write_quad_cfg(0, cfg[0]);
        write_quad_cfg(1, cfg[1]);
        wait_loaded();
        pairs(8);
        check_quad_status(0, 1'b0, 1'b0);
        check_quad_status(1, 1'b0, 1'b0);
        note($sformatf("ordering %0d on quad A and %0d on quad B: %0d and %0d codewords tallied", ordering,
                       NUM_ORDERINGS - 1 - ordering, flows[0].tallied_cw, flows[1].tallied_cw));
      end

      // write values above the range, which apply as the last ordering and frame start
      cfg[0].ordering = 4'hF;
      cfg[0].frame_start = 5'd31;
      cfg[1].ordering = 4'(NUM_ORDERINGS);
      cfg[1].frame_start = 5'd17;
      write_quad_cfg(0, cfg[0]);
      write_quad_cfg(1, cfg[1]);
      check_cfg_readback(0);
      check_cfg_readback(1);
      wait_loaded();
      pairs(8);
      check_quad_status(0, 1'b0, 1'b0);
      check_quad_status(1, 1'b0, 1'b0);
      note("orderings above the range apply as the last one");
      full_check(1'b0);
    endtask

    task run_lock();
      quad_cfg_t cfg_a;
      quad_cfg_t cfg_b;
      int g_relock;
      int g_pair;
      int g_burst;
      cfg_a = random_cfg(4'hF);
      cfg_b = random_cfg(4'h0);
      set_errors(ERRORS_SIGNATURE);
      power_on(cfg_a, cfg_b, 15);
      pairs(10);
      note("PRBS31 on quad A and PRBS13 on quad B locked");

      // lose and regain the lock of every lane of quad A in mid-pair, with no other errors near it
      set_errors(ERRORS_NONE);
      garbage_and_relock(0, 4'hF, 5 + random.below(8), g_relock);
      pairs(10);
      g_pair = pair_closing_after(0, g_relock);
      expect_tallied(0, g_pair, 1'b0, "in which lock returned");
      expect_tallied(0, g_pair + PAIR, 1'b1, "after lock returned");
      note($sformatf("quad A relocked: %0d codewords unlocked so far", flows[0].unlocked_cw));

      // lose one PRBS13 lane of quad B
      garbage_and_relock(1, 4'b0100, 1 + random.below(15), g_relock);
      pairs(10);
      g_pair = pair_closing_after(1, g_relock);
      expect_tallied(1, g_pair, 1'b0, "in which lock returned");
      expect_tallied(1, g_pair + PAIR, 1'b1, "after lock returned");
      note($sformatf("quad B relocked: %0d codewords unlocked so far", flows[1].unlocked_cw));

      // relock all of quad B on the last word of a pair, which the next pair needs as its word before
      garbage_and_relock(1, 4'hF, PAIR - 1, g_relock);
      while (pins.rx_g[1] < g_relock + PAIR)
        rx_edge(1);
      g_pair = pair_closing_after(1, g_relock);
      wait_records(1, g_pair + PAIR);
      expect_tallied(1, g_pair, 1'b0, "that ends on the first locked word");
      expect_tallied(1, g_pair + PAIR, 1'b1, "that starts after the first locked word");

      // relock each lane of quad B alone one word after a pair boundary
      for (int lane = 0; lane < LANES; lane++) begin
        garbage_and_relock(1, 4'(1 << lane), 1, g_relock);
        pairs(10);
        g_pair = pair_closing_after(1, g_relock);
        expect_tallied(1, g_pair, 1'b0, $sformatf("that starts on the word before lane %0d locked", lane));
        expect_tallied(1, g_pair + PAIR, 1'b1, $sformatf("after lane %0d locked", lane));
      end

      // relock all of quad B one word after a pair boundary, then send 63 bad words from the first locked word
      garbage_and_relock(1, 4'hF, 1, g_relock);
      while (pins.rx_g[1] < g_relock - 1)
        rx_edge(1);
      for (int lane = 0; lane < LANES; lane++)
        sources[1].queue_errors(lane, 63, 80);
      pairs(8);
      g_pair = pair_closing_after(1, g_relock);
      expect_tallied(1, g_pair, 1'b0, "that starts on the word before lock returned");
      for (int k = 1; k <= 5; k++)
        expect_tallied(1, g_pair + k * PAIR, 1'b1, "with 63 bad words from the first locked word");
      note("quad B locked exactly four words after its seed and kept lock through 63 bad words");
      set_errors(ERRORS_SIGNATURE);

      // corrupt every symbol of one lane for two words
      for (int q = 0; q < 2; q++) begin
        int lane = random.below(LANES);
        int frame_start = applied_frame_start(written_cfg[q]);
        int position = 2 + random.below(12);
        do
          rx_edge(q);
        while (frame_position(pins.rx_number[q] + 5, frame_start) != position);
        g_burst = pins.rx_g[q] + 5;
        sources[q].plan[lane][g_burst % PLAN] = '1;
        sources[q].plan[lane][(g_burst + 1) % PLAN] = '1;
        pairs(5);
        g_pair = pair_closing_after(q, g_burst + 1);
        expect_tallied(q, g_pair, 1'b1, "with a two-word burst");
        if (!flows[q].matched_over.exists(g_pair) || !flows[q].matched_over[g_pair])
          fail($sformatf("flow %0d: the pair with a two-word burst is not over the threshold", q));
        expect_tallied(q, g_pair + PAIR, 1'b1, "after the burst");
      end
      note("two-word bursts located and over the threshold");

      // break a run of bad words with one good word
      rx_edge(0);
      sources[0].queue_errors(1, 63, 80);
      sources[0].queue_errors(1, 1, 0);
      sources[0].queue_errors(1, 63, 80);
      pairs(10);
      check_quad_status(0, 1'b0, 1'b0);
      note("63 bad words, a good one and 63 more: lock kept");

      // send words with 40 and then 41 bit errors
      rx_edge(1);
      sources[1].queue_errors(2, 70, 40);
      pairs(6);
      check_quad_status(1, 1'b0, 1'b0);
      sources[1].queue_errors(2, 70, 41);
      pairs(10);
      check_quad_status(1, 1'b0, 1'b0);
      note("words with 40 bit errors keep the lock, 70 words with 41 lose it");

      // change lane 1 of quad A to PRBS13, then let the pattern follow
      set_errors(ERRORS_NONE);
      cfg_a.prbs31[1] = 1'b0;
      write_quad_cfg(0, cfg_a);
      wait_loaded();
      #(200.0);
      begin
        int frame_start = applied_frame_start(written_cfg[0]);
        int position = 3 + random.below(10);
        do
          rx_edge(0);
        while (frame_position(pins.rx_number[0] + 5, frame_start) != position);
        follow_patterns(0, 1'b1);
        g_relock = pins.rx_g[0] + 5;
      end
      pairs(4);
      g_pair = pair_closing_after(0, g_relock);
      expect_tallied(0, g_pair, 1'b0, "in which the new pattern locked");
      expect_tallied(0, g_pair + PAIR, 1'b1, "after the new pattern locked");
      note("lane 1 of quad A locked to PRBS13");

      // read the raw error counts with the errors quiet
      set_errors(ERRORS_NONE);
      #(100.0);
      check_quad_status(0, 1'b0, 1'b1);
      check_quad_status(1, 1'b0, 1'b1);
      full_check(1'b0);
    endtask

    task run_histograms();
      quad_cfg_t cfg_a;
      quad_cfg_t cfg_b;
      int fec_list[$];
      int same = 0;
      int flow_1_first = 0;
      cfg_a = random_cfg(4'hF);
      cfg_b = random_cfg(4'hF);
      cfg_b.frame_start = cfg_a.frame_start;
      set_errors(ERRORS_SIGNATURE);
      power_on(cfg_a, cfg_b, 15);
      pairs(10);
      set_errors(ERRORS_NONE);
      pairs(30);
      note("error-free traffic: every increment lands in bin 0");

      // check the order of records of pairs that close together; the quad clocks are in phase
      foreach (flows[0].matched_arrival[g])
        if (flows[1].matched_arrival.exists(g)) begin
          same++;
          if (flows[1].matched_arrival[g] < flows[0].matched_arrival[g]) begin
            flow_1_first++;
            if (!sync_late)
              fail($sformatf("records of flow 1 come before those of flow 0 for pairs closing together (word %0d)",
                             stores[0].number[stores[0].slot(g)]));
          end
        end
      if (same < 10)
        fail($sformatf("only %0d pairs closed together on both flows", same));

      // Accept flow 1 first when synchronizers may resolve late. The two flows' words then reach the core
      // through their own pointer synchronizers and can close one core cycle apart in either order.
      if (sync_late)
        note($sformatf("%0d pairs closed together on both flows, flow 1 first in %0d (synchronizers may be late)",
                       same, flow_1_first));
      else
        note($sformatf("%0d pairs closed together on both flows, flow 0 first", same));

      // swap under traffic, then read the busiest bin at once
      swap_pages();
      fec_list.delete();
      fec_list.push_back(0);
      check_inactive(0, fec_list, 1'b1);
      fec_list.delete();
      fec_list.push_back(FEC - 1);
      check_inactive(1, fec_list, 1'b1);

      // sweep swaps across a pair of quad A, reading bin 0 of FEC lanes 0 to 3 of both flows after each
      begin
        int frame_start = applied_frame_start(written_cfg[0]);
        real pair_period = PAIR * RX_PERIOD;
        real reference;
        do
          rx_edge(0);
        while (frame_position(pins.rx_number[0], frame_start) != 0);
        reference = stores[0].rise[stores[0].slot(pins.rx_g[0])];
        fec_list.delete();
        for (int fec = 0; fec < 4; fec++)
          fec_list.push_back(fec);
        for (int step = 0; step < 12; step++) begin
          real target = pair_period * step / 12.0;
          longint best_edge = -1;
          real best_error = 0.0;
          for (longint e = pins.ring_edges + 3; e < pins.ring_edges + 30; e++) begin
            real phase = ring_edge_time(e) - reference;
            real error;
            phase -= pair_period * $floor(phase / pair_period);
            error = phase - target;
            if (error < 0.0)
              error = -error;
            if (error > pair_period / 2.0)
              error = pair_period - error;
            if (best_edge < 0 || error < best_error) begin
              best_edge = e;
              best_error = error;
            end
          end
          swap_pages(best_edge);
          check_inactive(0, fec_list, 1'b0, 1'b1);
          check_inactive(1, fec_list, 1'b0, 1'b1);
        end
      end
      note("swaps swept across the increment bursts of a pair lose no increment");
      set_errors(ERRORS_SIGNATURE);
      pairs(10);

      // swap while quad B is in reset
      set_reset(QUAD_B, 1'b1);
      #(40.0);
      swap_pages();
      check_pages(1);
      set_reset(QUAD_B, 1'b0);
      wait_loaded();
      pairs(10);
      note("swap completed with quad B in reset");

      // swap while quad A is stopped
      pins.rx_run[0] = 1'b0;
      wait (pins.rx_stopped[0]);
      #(100.0);
      swap_pages();
      check_pages(1);
      triggers.new_epoch($realtime);
      pins.rx_run[0] = 1'b1;
      pairs(10);
      note("swap completed with quad A stopped");
      full_check(1'b0);
    endtask

    // Records kept while the stream was held: the output stage, a gap of dropped records, the newest 256.
    // Gaps are collected in queues: Verilator 5.046 keeps a local's initial constant past a loop that calls
    // a class method, so a plain counter would read back as zero.
    function longint replay_stream(real when);
      int gap_size[$];
      int gap_flow[$];
      int gap_position[$];
      longint dropped;
      int stage;
      for (int i = 0; i < pins.stream_log.size(); i++) begin
        record_t rec = record_t'(pins.stream_log[i]);
        flow_score score = flows[rec.flow];
        int expected = 2 * ((score.last_number + 1) % 65536) + (score.have_a ? 1 : 0);
        int actual = 2 * rec.pair + rec.codeword;
        if (actual == expected) begin
          score.record(rec, when);
          continue;
        end
        gap_size.push_back(((actual - expected) % 131072 + 131072) % 131072);
        gap_flow.push_back(rec.flow);
        gap_position.push_back(i);
        if (score.have_a) begin
          score.single(score.held_a);
          score.advance(1);
        end
        score.advance(((rec.pair - (score.last_number + 1)) % 65536 + 65536) % 65536);
        if (rec.codeword == 1) begin
          score.single(rec);
          score.advance(1);
        end else begin
          score.record(rec, when);
        end
      end
      dropped = gap_size.sum() with (longint'(item));
      for (int flow = 0; flow < 2; flow++)
        if (gap_flow.find(item) with (item == flow).size() > 1)
          fail($sformatf("flow %0d: more than one gap in the held stream", flow));
      stage = pins.stream_log.size() - TRACE_DEPTH;
      if (dropped > 0 && (stage < 0 || stage > 2))
        fail($sformatf("%0d records came out after the hold, expected 256 and at most two in the output stage",
                       pins.stream_log.size()));
      else if (dropped > 0 && gap_position[0] < stage)
        fail("a record of the output stage was dropped");
      note($sformatf("%0d records after the hold, %0d dropped", pins.stream_log.size(), dropped));
      pins.stream_log.delete();
      return dropped;
    endfunction

    task run_trace();
      longint dropped;
      real held;
      set_errors(ERRORS_SIGNATURE);
      power_on(random_cfg(4'hF), random_cfg(4'hF), 15);
      pairs(10);

      // apply random back-pressure
      pins.ready_random = 1'b1;
      pins.ready_percent = 40;
      pairs(40);
      pins.ready_random = 1'b0;
      note($sformatf("random back-pressure: %0d records", pins.records_seen));

      // hold the stream past 256 records
      held = $realtime;
      pins.ready_hold = 1'b1;
      wait_falls(CORE, 1);
      pins.keep_stream = 1'b1;
      pairs(80);
      quiesce(1'b0);
      pins.ready_hold = 1'b0;
      #(600.0);
      pins.keep_stream = 1'b0;
      triggers.excuse(held - 60.0, $realtime);
      dropped = replay_stream($realtime);
      for (int flow = 0; flow < 2; flow++)
        flows[flow].check_complete($realtime - 820.0);
      triggers.match($realtime);
      if (dropped == 0)
        fail("no record dropped after holding the stream for 80 pairs");
      check_counters(1'b1, dropped);
      swap_pages();
      check_pages(1);
      resume();
      pairs(6);

      // reset the core while the stream is held with a record waiting
      pins.ready_hold = 1'b1;
      held = $realtime;
      pairs(3);
      if (pins.rec_valid !== 1'b1)
        fail("rec_valid is low after holding the stream for three pairs");
      triggers.excuse(held, $realtime + 40.0);
      set_reset(CORE, 1'b1);
      wait (pins.core_acting);
      pins.ready_hold = 1'b0;
      wait_falls(CORE, 15);
      set_reset(CORE, 1'b0);
      note("core reset with the stream held");
      pairs(20);
      full_check(1'b0);
    endtask

    task run_ring();
      logic [63:0] value;
      longint cycles;
      bit answered;
      bit error;
      logic [7:0] frame[11];
      longint first_edge;
      quad_cfg_t cfg;
      set_errors(ERRORS_SIGNATURE);
      power_on(random_cfg(4'hF), random_cfg(4'hF), 15);

      // read the identity and the configuration back
      ring_read(ADDR_ID, value);
      if (value != ID_VALUE)
        fail($sformatf("ID reads 0x%016x", value));
      for (int i = 0; i < 3; i++) begin
        cfg = random_cfg(4'(random.below(16)));
        cfg.ordering = 4'(random.below(16));
        cfg.frame_start = 5'(random.below(32));
        write_quad_cfg(i % 2, cfg);
        follow_patterns(i % 2);
        check_cfg_readback(i % 2);
      end
      write_threshold(1 + random.below(1023));
      ring_read(ADDR_CORE_CONFIG, value);
      if (value != 64'(written_threshold))
        fail($sformatf("CORE_CONFIG reads 0x%0x, written %0d", value, written_threshold));
      wait_loaded();
      pairs(10);
      check_quad_status(0, 1'b0, 1'b0);
      check_quad_status(1, 1'b0, 1'b0);

      // write unused bits
      ring_write(ADDR_RXB_CONFIG, quad_cfg_word(written_cfg[1]) | 64'hFFFF_FFFF_FFE0_F0F0);
      check_cfg_readback(1);
      ring_write(ADDR_CORE_CONFIG, 64'(written_threshold) | 64'hFFFF_FFFF_FFFF_FC00);
      ring_read(ADDR_CORE_CONFIG, value);
      if (value != 64'(written_threshold))
        fail($sformatf("CORE_CONFIG reads 0x%0x after a write with unused bits set", value));
      note("configuration reads back as written, unused bits zero");

      // access unmapped addresses, read-only registers and the swap register
      begin
        logic [15:0] unmapped[11] = '{16'h0002, 16'h000F, 16'h0013, 16'h0021, 16'h0107, 16'h0205, 16'h0305,
                                      16'h0400, 16'h1200, 16'h2080, 16'hFFFF};
        logic [15:0] read_only[9] = '{ADDR_ID, ADDR_RING_STATUS, ADDR_CORE_STATUS, ADDR_TALLIED_0, ADDR_DROPPED,
                                      ADDR_RXA_BASE, 16'h0304, 16'h1105, 16'h207F};
        foreach (unmapped[i]) begin
          ring_expect_error(1'b0, unmapped[i], "a read of an unmapped address", cycles);
          ring_expect_error(1'b1, unmapped[i], "a write to an unmapped address", cycles);
        end
        foreach (read_only[i])
          ring_expect_error(1'b1, read_only[i], "a write to a read-only register", cycles);
        ring_expect_error(1'b0, ADDR_SWAP, "a read of the swap register", cycles);
      end
      note("unmapped addresses, read-only registers and the swap register answer with the error flag");

      // forward requests for other nodes, responses and idle bytes
      frame[0] = 8'h41;
      for (int i = 1; i < 11; i++)
        frame[i] = 8'(random.next());
      ring_forward(frame, 8'h40);
      frame[0] = 8'h85;
      ring_forward(frame, 8'h84);
      frame[0] = 8'hC1;
      ring_forward(frame, 8'hC1);
      frame[0] = 8'hC0;
      ring_forward(frame, 8'hC0);
      for (int i = 0; i < 11; i++)
        frame[i] = 8'(random.below(64));
      frame[0] = 8'h2A;
      ring_forward(frame, 8'h00);
      note("requests with a hop count are forwarded one cycle later, responses pass unchanged");

      // send a frame for the next node right behind a request
      for (int gap = 0; gap < 20; gap += 3)
        ring_collision(gap);
      note("frames behind a request are forwarded whole or lost whole, never cut into the response");

      // reset the ring in the middle of a request
      fork
        ring_access(1'b0, ADDR_ID, '0, answered, error, value, cycles, -1, 100, 1'b0);
        begin
          wait_falls(RING, 4);
          pulse_ring_reset(4);
          follow_patterns(0);
          follow_patterns(1);
        end
      join
      if (answered)
        fail("ring: a request cut by the ring reset is answered");
      wait_loaded();
      note("a request cut by the ring reset gets no response");

      // send requests to domains in reset
      set_reset(QUAD_A, 1'b1);
      #(40.0);
      ring_read(ADDR_RING_STATUS, value);
      if (value[2:0] != status_field(1'b1, 1'b0, 1'b0))
        fail($sformatf("RING_STATUS reads 0x%0x with quad A in reset", value));
      ring_expect_error(1'b0, ADDR_RXA_BASE + 16'(RX_STATUS_OFFSET), "a read of a quad in reset", cycles);
      ring_expect_error(1'b0, ADDR_RXA_BASE, "a read of a quad in reset", cycles);
      set_reset(QUAD_A, 1'b0);
      wait_loaded();
      set_reset(CORE, 1'b1);
      #(40.0);
      ring_read(ADDR_RING_STATUS, value);
      if (value[2:0] != status_field(1'b0, 1'b0, 1'b1))
        fail($sformatf("RING_STATUS reads 0x%0x with the core in reset", value));
      ring_expect_error(1'b0, ADDR_TALLIED_0, "a read of the core in reset", cycles);
      ring_expect_error(1'b1, ADDR_SWAP, "a swap with the core in reset", cycles);
      ring_expect_error(1'b0, ADDR_CW_HIST, "a histogram read with the core in reset", cycles);
      set_reset(CORE, 1'b0);
      wait_loaded();
      pairs(10);
      note("requests to a domain in reset answer with the error flag");

      // stop quad A: time-out, busy channel, configuration written meanwhile
      pins.rx_run[0] = 1'b0;
      wait (pins.rx_stopped[0]);
      ring_expect_error(1'b0, ADDR_RXA_BASE + 16'(RX_STATUS_OFFSET), "a read of a stopped quad", cycles);
      if (cycles < 64 || cycles > 64 + 40)
        fail($sformatf("a read of a stopped quad is answered after %0d ring cycles, not at the time-out of 64",
                       cycles));
      ring_read(ADDR_RING_STATUS, value);
      if (value[10:8] != status_field(1'b1, 1'b0, 1'b0))
        fail($sformatf("RING_STATUS reads 0x%0x with a request to quad A pending", value));
      ring_expect_error(1'b0, ADDR_RXA_BASE + 16'd1, "a retry while the quad is stopped", cycles);
      ring_read(ADDR_RXB_BASE + 16'(RX_STATUS_OFFSET), value);
      cfg = written_cfg[0];
      cfg.ordering = 4'(random.below(NUM_ORDERINGS));
      write_quad_cfg(0, cfg);
      cfg.ordering = 4'((cfg.ordering + 1 + random.below(NUM_ORDERINGS - 1)) % NUM_ORDERINGS);
      cfg.frame_start = 5'(random.below(17));
      write_quad_cfg(0, cfg);
      ring_read(ADDR_RING_STATUS, value);
      if (value[4 + status_bit(0)] != 1'b1)
        fail($sformatf("RING_STATUS reads 0x%0x with a configuration waiting for stopped quad A", value));
      #(300.0);
      triggers.new_epoch($realtime);
      pins.rx_run[0] = 1'b1;
      #(200.0);
      wait_loaded();
      ring_read(ADDR_RING_STATUS, value);
      if (value[10:8] != 0)
        fail($sformatf("RING_STATUS reads 0x%0x after quad A runs again", value));
      pairs(10);
      check_quad_status(0, 1'b0, 1'b0);
      note("stopped quad: time-out, busy channel, and the last configuration applied afterwards");
      full_check(1'b0);
    endtask

    // Send a read to this node, then a frame for the next node gap cycles after its last byte
    task ring_collision(int gap);
      logic [7:0] request[11];
      logic [7:0] passing[11];
      longint first_edge;
      longint second_edge;
      int response_at = -1;
      int forward_at = -1;
      request[0] = 8'h40;
      request[1] = ADDR_TALLIED_1[15:8];
      request[2] = ADDR_TALLIED_1[7:0];
      passing[0] = 8'h41;
      for (int i = 3; i < 11; i++)
        request[i] = 8'h00;
      for (int i = 1; i < 11; i++)
        passing[i] = 8'(random.next()) & 8'h3F;
      ring_send(request, -1, first_edge);
      wait_falls(RING, gap);
      ring_send(passing, -1, second_edge);
      wait (pins.ring_edges >= second_edge + 150);

      // find the response and the forwarded frame
      for (longint e = first_edge + 1; e < second_edge + 150; e++) begin
        logic [7:0] seen = pins.ring_out_log[e % LOG];
        if (seen === 8'h00)
          continue;
        if (seen[7:6] == 2'b11 && response_at < 0) begin
          response_at = int'(e - first_edge);
          e += 10;
        end else if (seen == 8'h40 && e == second_edge + 1) begin
          forward_at = int'(e - first_edge);
          for (int i = 1; i < 11; i++)
            if (pins.ring_out_log[(e + i) % LOG] !== passing[i])
              fail($sformatf("ring: byte %0d of a frame passing a response is 0x%02x", i,
                             pins.ring_out_log[(e + i) % LOG]));
          e += 10;
        end else begin
          fail($sformatf("ring: byte 0x%02x cuts into a response or a forwarded frame (gap %0d)", seen, gap));
          break;
        end
      end
      if (response_at < 0)
        fail($sformatf("ring: no response to a read followed by a passing frame (gap %0d)", gap));
      if (forward_at >= 0 && response_at >= 0 && response_at > forward_at && response_at < forward_at + 11)
        fail("ring: a response starts inside a forwarded frame");
      if (forward_at < 0 && response_at >= 0 && first_edge + response_at > second_edge + 1)
        fail("ring: a frame that arrived before the response started was lost");
      note($sformatf("frame %0d cycles behind a request: response %0d cycles after the request, passing frame %s",
                     gap, response_at, forward_at >= 0 ? string'("forwarded") : string'("lost")));
    endtask

    // Send a frame that is not for this node; it comes out one cycle later
    task ring_forward(input logic [7:0] frame[11], input logic [7:0] header);
      longint first_edge;
      ring_send(frame, -1, first_edge);
      wait (pins.ring_edges >= first_edge + 80);
      for (int i = 0; i < 11; i++) begin
        logic [7:0] expected = i == 0 ? header : (header == 8'h00 ? 8'h00 : frame[i]);
        if (pins.ring_out_log[(first_edge + i + 1) % LOG] !== expected)
          fail($sformatf("ring: byte %0d of a forwarded frame is 0x%02x, expected 0x%02x", i,
                         pins.ring_out_log[(first_edge + i + 1) % LOG], expected));
      end
      for (longint edge_index = first_edge + 12; edge_index <= first_edge + 80; edge_index++)
        if (pins.ring_out_log[edge_index % LOG] !== 8'h00)
          fail($sformatf("ring: byte 0x%02x follows a forwarded frame", pins.ring_out_log[edge_index % LOG]));
    endtask

    task run_reset_alone();
      logic [63:0] value;
      int fec_list[$];
      bit answered;
      bit error;
      longint cycles;
      longint header_edge;
      set_errors(ERRORS_SIGNATURE);
      power_on(random_cfg(4'hF), random_cfg(4'hF), 15);
      pairs(12);

      // reset the core alone, at its minimum length
      #(random.below(1000) / 1000.0);
      pulse_core_reset(16);
      note("core reset of 16 cycles");
      ring_read(ADDR_CORE_STATUS, value);
      if (value[1:0] != 0)
        fail($sformatf("CORE_STATUS reads 0x%0x after the core reset", value));
      for (int flow = 0; flow < 2; flow++) begin
        fec_list.delete();
        fec_list.push_back(random.below(FEC));
        check_inactive(flow, fec_list);
      end
      pairs(12);
      full_check();

      // sweep a core reset across the closes of quad B in half-nanosecond steps, every codeword over the threshold
      set_errors(ERRORS_OVER);
      pairs(2);
      for (int step = 0; step < 52; step++) begin
        int frame_start = applied_frame_start(written_cfg[1]);
        do
          rx_edge(1);
        while (frame_position(pins.rx_number[1], frame_start) != PAIR - 1);
        #(0.5 * step);
        pulse_core_reset(16);
        pairs(4);
        check_first_tallied(0, "swept across the closes");
        check_first_tallied(1, "swept across the closes");
      end
      note("core reset swept across 26 ns of closes over the threshold");
      set_errors(ERRORS_SIGNATURE);
      pairs(2);
      full_check();

      // reset each quad alone
      for (int q = 0; q < 2; q++) begin
        pulse_rx_reset(q, 16);
        note($sformatf("quad %s reset of 16 cycles", q == 0 ? "A" : "B"));
        wait_loaded();
        pairs(12);
        set_errors(ERRORS_NONE);
        #(100.0);
        check_quad_status(q, 1'b0, 1'b1);
        set_errors(ERRORS_SIGNATURE);
      end
      full_check();

      // reset the ring alone, and send a header at the first edge after it
      pulse_ring_reset(4);
      header_edge = pins.ring_edges + 4;
      follow_patterns(0);
      follow_patterns(1);
      ring_access(1'b0, ADDR_ID, '0, answered, error, value, cycles, header_edge);
      if (!answered || error || value != ID_VALUE)
        fail("ring: a read whose header arrives at the first edge after the ring reset is not answered");
      note("ring reset of 4 cycles, header at its first edge taken");
      check_cfg_readback(0);
      check_cfg_readback(1);
      ring_read(ADDR_CORE_CONFIG, value);
      if (value != 64'd15)
        fail($sformatf("CORE_CONFIG reads %0d after the ring reset", value));
      wait_loaded();
      pairs(10);
      check_quad_status(0, 1'b0, 1'b0);
      check_quad_status(1, 1'b0, 1'b0);
      full_check(1'b0);
    endtask

    // Assert all four resets at random times and lengths. The order of the random draws fixes the stimulus of
    // a seed. The core reset's length is drawn before its falling edge, because the feedthrough draws at that
    // edge before a waiting class resumes.
    task all_resets();
      fork
        begin
          #(random.below(20000) / 1000.0);
          pulse_core_reset(16 + random.below(20));
        end
        begin
          #(random.below(20000) / 1000.0);
          set_reset(QUAD_A, 1'b1);
          wait_falls(QUAD_A, 15 + random.below(20));
          set_reset(QUAD_A, 1'b0);
        end
        begin
          #(random.below(20000) / 1000.0);
          set_reset(QUAD_B, 1'b1);
          wait_falls(QUAD_B, 15 + random.below(20));
          set_reset(QUAD_B, 1'b0);
        end
        begin
          #(random.below(20000) / 1000.0);
          set_reset(RING, 1'b1);
          ring_reset_model();
          follow_patterns(0);
          follow_patterns(1);
          wait_falls(RING, 3 + random.below(3));
          set_reset(RING, 1'b0);
        end
      join
    endtask

    // Write a register with a reset whose start sweeps across the load that follows
    task write_with_reset(int domain, logic [15:0] address, logic [63:0] value, real delay);
      longint last_edge;
      bit answered;
      bit error;
      logic [63:0] result;
      longint cycles;
      fork
        begin
          // a ring reset may cut the response short
          if (domain == 2)
            ring_access(1'b1, address, value, answered, error, result, cycles, -1, 60, 1'b0);
          else
            ring_write(address, value);
        end
        begin
          wait (pins.ring_edges >= 1);
          last_edge = pins.ring_edges + 12;
          wait (pins.ring_edges >= last_edge);
          #(delay);
          case (domain)
            0: pulse_core_reset(16);
            1: pulse_rx_reset(0, 16);
            default: pulse_reset(RING, 4);
          endcase
        end
      join
    endtask

    task run_reset_together();
      quad_cfg_t cfg;
      logic [63:0] value;
      set_errors(ERRORS_WORKLOAD);
      power_on(random_cfg(4'(random.next())), random_cfg(4'(random.next())), 10 + random.below(30));
      pins.ready_random = 1'b1;
      pins.ready_percent = 60;
      pairs(15 + random.below(10));
      all_resets();
      pins.ready_random = 1'b0;
      note("all four resets from a random state");
      set_errors(ERRORS_SIGNATURE);
      wait_loaded();
      check_cfg_readback(0);
      check_cfg_readback(1);
      pairs(12);
      full_check();
      write_quad_cfg(0, random_cfg(4'(random.next())));
      write_quad_cfg(1, random_cfg(4'(random.next())));
      follow_patterns(0);
      follow_patterns(1);
      write_threshold(5 + random.below(20));
      wait_loaded();
      pairs(12);
      full_check();

      // sweep a quad A reset across its configuration load
      for (int step = 0; step < 24; step++) begin
        cfg = written_cfg[0];
        cfg.ordering = 4'((cfg.ordering + 1) % NUM_ORDERINGS);
        written_cfg[0] = cfg;
        cfgs[0].push(cfg, $realtime, 1'b0);
        write_with_reset(1, ADDR_RXA_CONFIG, quad_cfg_word(cfg), 2.5 * step);
        wait_loaded();
        pairs(4);
        check_quad_status(0, 1'b0, 1'b0);
      end
      note("quad A reset swept across 24 phases of a configuration load");

      // sweep a core reset across the threshold load
      for (int step = 0; step < 24; step++) begin
        int threshold = 5 + random.below(20);
        written_threshold = threshold;
        thresholds.push(threshold, $realtime, 1'b0);
        write_with_reset(0, ADDR_CORE_CONFIG, 64'(threshold), 1.25 * step);
        wait_loaded();
        pairs(4);
      end
      note("core reset swept across 24 phases of a threshold load");
      full_check();

      // sweep a ring reset across a configuration load
      for (int step = 0; step < 8; step++) begin
        cfg = written_cfg[1];
        cfg.ordering = 4'((cfg.ordering + 3) % NUM_ORDERINGS);
        written_cfg[1] = cfg;
        cfgs[1].push(cfg, $realtime, 1'b0);
        write_with_reset(2, ADDR_RXB_CONFIG, quad_cfg_word(cfg), RING_PERIOD * step + 5.0);
        ring_reset_model();
        follow_patterns(0);
        follow_patterns(1);
        wait_loaded();
        check_cfg_readback(1);
        pairs(4);
        check_quad_status(1, 1'b0, 1'b0);
        write_quad_cfg(1, random_cfg(4'hF));
        write_threshold(5 + random.below(20));
      end
      note("ring reset swept across 8 cycles of a configuration load");

      // sweep core and quad resets across a flag FIFO word crossing
      for (int step = 0; step < 15; step++) begin
        rx_edge(0);
        #(0.1 * step);
        pulse_core_reset(16);
        pairs(3);
      end
      for (int step = 0; step < 10; step++) begin
        wait_core_edge();
        #(0.1 * step);
        pulse_rx_reset(1, 16);
        wait_loaded();
        pairs(3);
      end
      note("core and quad resets swept across the phases of a FIFO word");
      wait_loaded();
      pairs(6);
      full_check(1'b0);
    endtask

    task run_core_stop();
      int g_stop;
      logic [63:0] value;
      longint cycles;
      real stop;
      real restart;
      set_errors(ERRORS_SIGNATURE);
      power_on(random_cfg(4'hF), random_cfg(4'hF), 15);
      pairs(12);

      // stop the core clock for a while
      wait_falls(CORE, 1);
      pins.core_run = 1'b0;
      stop = $realtime;
      for (int flow = 0; flow < 2; flow++)
        flows[flow].core_stop(stop);
      note("core clock stopped");
      ring_expect_error(1'b0, ADDR_TALLIED_0, "a read of the stopped core", cycles);
      if (cycles < 64 || cycles > 64 + 40)
        fail($sformatf("a read of the stopped core is answered after %0d ring cycles, not at the time-out of 64",
                       cycles));
      ring_read(ADDR_RING_STATUS, value);
      if (value[10:8] != status_field(1'b0, 1'b0, 1'b1))
        fail($sformatf("RING_STATUS reads 0x%0x with a request to the core pending", value));
      ring_expect_error(1'b0, ADDR_OVER, "a retry while the core is stopped", cycles);
      #(200.0);
      restart = $realtime + 0.5;
      triggers.new_epoch(restart);
      pins.core_run = 1'b1;
      events.add_either(3, stop - 10.0, restart + 40.0);
      events.add_lost(3, stop + 20.0, restart - 10.0);
      // A close can drop the records of a pair whose last word sat in the receive pipeline or the flag FIFO at the
      // stop, or was written before the FIFO filled. Those 14 words span 21 ns.
      events.add_overflow(3, stop - 25.0, stop + 20.0);
      for (int flow = 0; flow < 2; flow++)
        flows[flow].event_ends(LOST_CORE_STOP, restart + 40.0);
      triggers.excuse(stop - 60.0, restart + 60.0);
      note("core clock running again");
      pairs(12);
      wait_loaded();
      ring_read(ADDR_RING_STATUS, value);
      if (value[10:8] != 0)
        fail($sformatf("RING_STATUS reads 0x%0x after the core runs again", value));
      check_quad_status(0, 1'b1, 1'b0);
      check_quad_status(1, 1'b1, 1'b0);
      note("flag FIFO overflow set on both quads");
      full_check();

      // clear the overflow flag of quad A with its reset
      pulse_rx_reset(0, 16);
      wait_loaded();
      pairs(10);
      check_quad_status(0, 1'b0, 1'b0);
      check_quad_status(1, 1'b1, 1'b0);

      // Reset the core twice while quad A is stopped, 136 words apart, so that the write pointer of its FIFO stands
      // half the FIFO further on. The stop after a word at position 9 leaves the end of a pair among the words
      // written and no pair start in the receive pipeline.
      for (int trial = 0; trial < 2; trial++) begin
        if (trial == 0) begin
          int frame_start = applied_frame_start(written_cfg[0]);
          do
            rx_edge(0);
          while (frame_position(pins.rx_number[0], frame_start) != 9);
          g_stop = pins.rx_g[0];
        end else begin
          while (pins.rx_g[0] < g_stop + 8 * PAIR)
            rx_edge(0);
        end
        pins.rx_run[0] = 1'b0;
        wait (pins.rx_stopped[0]);
        #(20.0);
        pulse_core_reset(16);
        #(60.0);
        triggers.new_epoch($realtime);
        pins.rx_run[0] = 1'b1;
        pairs(4);
        check_first_tallied(0, "with quad A stopped");
        check_first_tallied(1, "with quad A stopped");
      end
      note("core reset with quad A stopped: quad A resumes in sequence");
      full_check(1'b0);
    endtask

    // Reset quad q a number of words after the last word of pair 8, then follow the records up to the second
    // pair after the reset
    task flush_trial(int q, int distance);
      int g_close;
      longint unlocked;
      longint extra;
      bit survives = survives_rx_reset(distance);

      // assert the reset at the falling edge four words before it is to act
      do
        rx_edge(q);
      while (pins.rx_number[q] != FLUSH_WORD + distance - 4);
      g_close = pins.rx_g[q] - (distance - 4);
      unlocked = flows[q].unlocked_cw;
      note($sformatf("quad %s reset to act at %0.3f ns, %0d words after a pair", q == 0 ? "A" : "B",
                     stores[q].rise[stores[q].slot(pins.rx_g[q])] + 4 * RX_PERIOD, distance));
      pulse_rx_reset(q, 16);

      // check that only the first pair after the reset closed untallied
      do
        rx_edge(q);
      while (pins.rx_number[q] != 3 * PAIR - 3);
      expect_tallied(q, g_close, survives, $sformatf("ending %0d words before the reset", distance));
      extra = flows[q].unlocked_cw - unlocked;
      if (extra != 2)
        fail($sformatf("flow %0d: %0d codewords not tallied across a reset %0d words after a pair, expected 2",
                       q, extra, distance));
      note($sformatf("quad %s reset %0d words after the last word of a pair: %s", q == 0 ? "A" : "B", distance,
                     survives ? "pair tallied" : "pair flushed"));
    endtask

    // Sweep a reset of each quad across the end of a pair. FLUSH_WORD also sits in slot 0 of the flag FIFO, where
    // the read pointer rests while the FIFO is reset.
    task run_quad_flush();
      set_errors(ERRORS_SIGNATURE);
      power_on(QUAD_CFG_RESET, QUAD_CFG_RESET, 15);
      pairs(4);
      for (int q = 0; q < 2; q++) begin
        pulse_rx_reset(q, 16);
        for (int distance = 4; distance <= 13; distance++)
          flush_trial(q, distance);
      end
      wait_loaded();
      pairs(10);
      full_check(1'b0);
    endtask

    // Reset a quad at chosen offsets after the last word of a pair, each trial from a fresh numbering.
    // +flush_quad= and +flush_offset= pick one quad or one offset.
    task run_flush_edge();
      int quad = -1;
      int offset = -1;
      void'($value$plusargs("flush_quad=%d", quad));
      void'($value$plusargs("flush_offset=%d", offset));
      set_errors(ERRORS_SIGNATURE);
      power_on(QUAD_CFG_RESET, QUAD_CFG_RESET, 15);
      pairs(4);
      for (int q = 0; q < 2; q++) begin
        if (quad >= 0 && q != quad)
          continue;
        pulse_rx_reset(q, 16);
        for (int distance = 5; distance <= 8; distance++)
          if (offset < 0 || distance == offset)
            flush_trial(q, distance);
      end
      wait_loaded();
      pairs(10);
      full_check(1'b0);
    endtask

    task run_config_change();
      quad_cfg_t cfg;
      set_errors(ERRORS_SIGNATURE);
      power_on(random_cfg(4'hF), random_cfg(4'hF), 15);
      pairs(10);

      // change the frame start of quad A
      cfg = written_cfg[0];
      cfg.frame_start = 5'((cfg.frame_start + 1 + random.below(16)) % 17);
      write_quad_cfg(0, cfg);
      wait_loaded();
      pairs(10);
      note("frame start of quad A written mid-traffic");

      // change the ordering of quad B
      cfg = written_cfg[1];
      cfg.ordering = 4'((cfg.ordering + 1 + random.below(NUM_ORDERINGS - 1)) % NUM_ORDERINGS);
      write_quad_cfg(1, cfg);
      wait_loaded();
      pairs(10);
      note("ordering of quad B written mid-traffic");

      // change both on both quads
      for (int q = 0; q < 2; q++) begin
        cfg = written_cfg[q];
        cfg.ordering = 4'((cfg.ordering + 1 + random.below(NUM_ORDERINGS - 1)) % NUM_ORDERINGS);
        cfg.frame_start = 5'((cfg.frame_start + 1 + random.below(16)) % 17);
        write_quad_cfg(q, cfg);
      end
      wait_loaded();
      pairs(10);
      note("frame start and ordering of both quads written mid-traffic");
      full_check();

      // reset the core alone
      pairs(3);
      #(random.below(1000) / 1000.0);
      pulse_core_reset(16 + random.below(8));
      pairs(12);
      note("core reset alone mid-traffic");

      // sweep threshold loads across every core cycle of a pair, between totals that the signatures give
      for (int step = 0; step < 26; step++) begin
        int frame_start = applied_frame_start(written_cfg[0]);
        do
          rx_edge(0);
        while (frame_position(pins.rx_number[0], frame_start) != PAIR - 1);
        #(1.0 * step);
        write_threshold(1 + step % 2);
      end
      wait_loaded();
      pairs(10);
      note("threshold loads swept across the 26 core cycles of a pair");
      full_check(1'b0);
    endtask

    // Send zeros on some lanes of quad q from the next word on, or let their PRBS return; gives that word
    task set_dead(int q, bit [3:0] lanes, bit dead, output int g_change);
      rx_edge(q);
      for (int lane = 0; lane < LANES; lane++)
        if (lanes[lane])
          sources[q].dead[lane] = dead;
      g_change = pins.rx_g[q] + 1;
    endtask

    // Read the lock bits and raw counts of both quads with the errors quiet
    task check_dead_status(logic [3:0] locked_a, logic [3:0] locked_b, string what);
      int mode = sources[0].mode;
      set_errors(ERRORS_NONE);
      #(100.0);
      check_quad_status(0, 1'b0, 1'b1, locked_a);
      check_quad_status(1, 1'b0, 1'b1, locked_b);
      set_errors(mode);
      note($sformatf("%s: lanes locked 0x%0x on quad A and 0x%0x on quad B", what, locked_a, locked_b));
    endtask

    // Check that flow q tallied no pair closing from word g_from to 20 words ago, and gave a record for each
    task expect_none_tallied(int q, int g_from, string what);
      int closed = 0;
      for (int g = pair_closing_after(q, g_from); g < pins.rx_g[q] - 20; g += PAIR) begin
        closed++;
        if (flows[q].matched.exists(g))
          fail($sformatf("flow %0d: the pair closing at word %0d is tallied %s", q, stores[q].number[stores[q].slot(g)],
                         what));
      end
      if (closed < 4)
        fail($sformatf("flow %0d: only %0d pairs closed %s", q, closed, what));
    endtask

    // Wait for the model to drop the lock of dead lanes. A lock ends after 64 bad words in a row, and a PRBS31 word
    // can have fewer than 41 ones, which restarts the run.
    task wait_unlocked(int q, bit [3:0] lanes, int g_dead, output int g_unlock);
      bit locked = 1'b1;
      while (locked) begin
        rx_edge(q);
        g_unlock = pins.rx_g[q];
        locked = 1'b0;
        for (int lane = 0; lane < LANES; lane++)
          if (lanes[lane] && stores[q].lock[lane][stores[q].slot(g_unlock)] != UNLOCKED)
            locked = 1'b1;
        if (locked && g_unlock > g_dead + 1000) begin
          fail($sformatf("quad %0d: the model still holds the lock of lanes %b 1000 words after they went to zero",
                         q, lanes));
          return;
        end
      end
    endtask

    // Let PRBS return on dead lanes of both quads and check that they lock three words after their first PRBS word
    task revive(bit [3:0] lanes_a, bit [3:0] lanes_b, string what);
      int g_back[2];
      int g_pair;
      int mode = sources[0].mode;

      // quiet the errors first, because a bad word while the checker counts towards lock seeds it again
      set_errors(ERRORS_NONE);
      pairs(2);
      set_dead(0, lanes_a, 1'b0, g_back[0]);
      set_dead(1, lanes_b, 1'b0, g_back[1]);
      for (int q = 0; q < 2; q++) begin
        if ((q == 0 ? lanes_a : lanes_b) == 0)
          continue;
        while (pins.rx_g[q] < g_back[q] + 4 + 2 * PAIR)
          rx_edge(q);
        g_pair = pair_closing_after(q, g_back[q] + 4);
        wait_records(q, g_pair + PAIR);
        expect_tallied(q, g_pair, 1'b0, $sformatf("in which %s locked again", what));
        expect_tallied(q, g_pair + PAIR, 1'b1, $sformatf("after %s locked again", what));
      end
      set_errors(mode);
      pairs(8);
      check_dead_status(4'hF, 4'hF, $sformatf("PRBS back on %s", what));
    endtask

    task run_dead_lane();
      quad_cfg_t cfg_a;
      quad_cfg_t cfg_b;
      int g_dead[2];
      int g_unlock[2];
      longint tallied[2];
      cfg_a = random_cfg(4'b1011);
      cfg_b = random_cfg(4'b0011);

      // Put many pairs over the threshold, so that a pulse for a pair not tallied shows, and the trigger latency of
      // each flow is fitted from many pairs between resets
      for (int q = 0; q < 2; q++)
        sources[q].over_percent = 40;
      set_errors(ERRORS_WORKLOAD);

      // hold lane 1 of quad A (PRBS31) and lane 2 of quad B (PRBS13) at zero from the resets on
      sources[0].dead[1] = 1'b1;
      sources[1].dead[2] = 1'b1;
      power_on(cfg_a, cfg_b, 15);
      pairs(12);
      check_dead_status(4'b1101, 4'b1011, "zeros since the resets on lane 1 of quad A and lane 2 of quad B");
      for (int q = 0; q < 2; q++) begin
        if (flows[q].tallied_cw != 0)
          fail($sformatf("flow %0d: %0d codewords tallied while a lane has sent zeros since the reset", q,
                         flows[q].tallied_cw));
        expect_none_tallied(q, stores[q].newest - 8 * PAIR, "while a lane sends zeros");
      end
      note($sformatf("no pair tallied, %0d and %0d codewords counted unlocked", flows[0].unlocked_cw,
                     flows[1].unlocked_cw));
      revive(4'b0010, 4'b0100, "lane 1 of quad A and lane 2 of quad B");

      // zero a locked lane of each pattern on each quad: 64 bad words, then three words to lose the lock
      for (int round = 0; round < 2; round++) begin
        bit [3:0] lanes_a = round == 0 ? 4'b0100 : 4'b0001;
        bit [3:0] lanes_b = round == 0 ? 4'b0001 : 4'b1000;
        string what = "lane 0 of quad A (PRBS31) and lane 3 of quad B (PRBS13)";
        if (round == 0)
          what = "lane 2 of quad A (PRBS13) and lane 0 of quad B (PRBS31)";
        set_dead(0, lanes_a, 1'b1, g_dead[0]);
        set_dead(1, lanes_b, 1'b1, g_dead[1]);
        note($sformatf("zeros on %s after lock", what));
        for (int q = 0; q < 2; q++) begin
          wait_unlocked(q, q == 0 ? lanes_a : lanes_b, g_dead[q], g_unlock[q]);
          note($sformatf("quad %s: lock lost %0d words after the first zero word", q == 0 ? "A" : "B",
                         g_unlock[q] - g_dead[q]));
        end
        for (int q = 0; q < 2; q++)
          while (pins.rx_g[q] < g_unlock[q] + 10 * PAIR)
            rx_edge(q);
        for (int q = 0; q < 2; q++)
          expect_none_tallied(q, g_unlock[q], "after its lane lost lock on zeros");
        check_dead_status(~lanes_a, ~lanes_b, $sformatf("zeros on %s", what));
        pairs(4);
        for (int q = 0; q < 2; q++)
          expect_none_tallied(q, g_unlock[q], "after its lane lost lock on zeros");
        revive(lanes_a, lanes_b, what);
      end

      // reset each quad with one of its lanes at zero
      for (int q = 0; q < 2; q++) begin
        int lane = q == 0 ? 2 : 0;
        int g_reset;
        set_dead(q, 4'(1 << lane), 1'b1, g_dead[q]);
        pairs(2);
        pulse_rx_reset(q, 16);
        g_reset = pins.rx_g[q];
        wait_loaded();
        tallied[q] = flows[q].tallied_cw;
        pairs(10);
        if (flows[q].tallied_cw != tallied[q])
          fail($sformatf("flow %0d: %0d codewords tallied after the quad reset with lane %0d at zero", q,
                         flows[q].tallied_cw - tallied[q], lane));
        expect_none_tallied(q, g_reset + 8, "after the quad reset with a lane at zero");
        check_dead_status(q == 0 ? 4'b1011 : 4'hF, q == 0 ? 4'hF : 4'b1110,
                          $sformatf("quad %s reset with lane %0d (%s) at zero", q == 0 ? "A" : "B", lane,
                                    written_cfg[q].prbs31[lane] ? "PRBS31" : "PRBS13"));
        revive(q == 0 ? 4'(1 << lane) : 4'h0, q == 0 ? 4'h0 : 4'(1 << lane),
               $sformatf("lane %0d of quad %s", lane, q == 0 ? "A" : "B"));
      end
      full_check(1'b0);
    endtask

    // Score a core stop by windows, as a plain core stop is, where its lost words are not predicted
    function void stop_windows(real stop, real restart);
      if (!fifos[0].armed)
        triggers.new_epoch(restart);
      for (int flow = 0; flow < 2; flow++)
        flows[flow].core_stop(stop);
      events.add_either(3, stop - 10.0, restart + 40.0);
      events.add_lost(3, stop + 20.0, restart - 10.0);
      for (int flow = 0; flow < 2; flow++)
        flows[flow].event_ends(LOST_CORE_STOP, restart + 40.0);
      triggers.excuse(stop - 60.0, restart + 60.0);
    endfunction

    // Stop the core clock once, and tell whether the FIFO model predicted the lost words word by word
    task stop_core_once(int index, real length, output bit exact);
      int lost[2];
      real stop;
      real restart;
      fifos[0].clear_loss();
      fifos[1].clear_loss();
      wait_falls(CORE, 1);
      pins.core_run = 1'b0;
      stop = $realtime;

      // The pair whose last word was in the quad pipeline or the FIFO at the stop can close within four cycles of
      // the next close and lose records there
      events.add_overflow(3, stop - 25.0, stop + 20.0);
      #(length);
      restart = $realtime;
      exact = fifos[0].armed && fifos[1].armed && !fifos[0].tie_between(stop - 1.0, restart) &&
              !fifos[1].tie_between(stop - 1.0, restart);
      if (!exact)
        stop_windows(stop, restart);
      pins.core_run = 1'b1;

      // The first word after the loss is written within five quad cycles of the restart. No record of a pair after
      // the loss can come before then.
      #(8.0);
      if (exact && (fifos[0].tie_between(restart, $realtime) || fifos[1].tie_between(restart, $realtime))) begin
        exact = 1'b0;
        stop_windows(stop, restart);
      end
      for (int q = 0; q < 2; q++) begin
        lost[q] = fifos[q].lost_words;
        if (!exact)
          for (int g = fifos[q].lost_first; g >= 0 && g <= fifos[q].lost_last; g++)
            stores[q].lost[stores[q].slot(g)] = 1'b0;
      end
      if (exact)
        note($sformatf("stop %0d: core clock stopped at %0.3f ns for %0.3f ns, %0d words lost on quad A and %0d on quad B",
                       index, stop, length, lost[0], lost[1]));
      else if (sync_late)
        note($sformatf("stop %0d: core clock stopped at %0.3f ns for %0.3f ns, lost words not predicted (synchronizers may be late)",
                       index, stop, length));
      else
        note($sformatf("stop %0d: core clock stopped at %0.3f ns for %0.3f ns, lost words not predicted (a pointer moved at a sampling edge)",
                       index, stop, length));
    endtask

    task run_core_stop_join();
      int joins[2] = '{0, 0};
      int exact_stops = 0;
      int index = 0;
      real length = 240.0;
      set_errors(ERRORS_SCATTER);
      power_on(QUAD_CFG_RESET, QUAD_CFG_RESET, 15);
      pairs(12);

      // Follow both flag FIFOs word by word from here on. A synchronizer that may resolve late leaves the lost words
      // open, so the stops are then scored by windows alone.
      if (!sync_late) begin
        triggers.new_epoch($realtime);
        fifos[0].arm();
        fifos[1].arm();
      end
      pairs(4);

      // Lengthen the stop by one word each time, so that the lost words run through every residue of 17. Go on
      // past 34 stops until each flow has joined a pair across the loss.
      while (index < 34 || (!sync_late && (joins[0] == 0 || joins[1] == 0) && index < 68)) begin
        bit exact;
        stop_core_once(index, length + index * RX_PERIOD, exact);
        #(300.0);
        for (int q = 0; q < 2 && exact; q++) begin
          int frame_start = applied_frame_start(written_cfg[q]);
          int g_before = fifos[q].before_loss;
          int g_after = fifos[q].after_loss;
          int position;
          int g_pair;
          if (g_before < 0 || g_after < 0) begin
            fail($sformatf("quad %0d: no word lost in a core stop of %0.0f ns", q, length + index * RX_PERIOD));
            continue;
          end
          position = frame_position(stores[q].number[stores[q].slot(g_after)], frame_start);
          if (position == 0)
            continue;

          // The pair in which the words resume gives records not tallied, counted from its first word, unless its
          // last word was lost as well
          g_pair = pair_closing_after(q, g_after);
          if (!stores[q].lost[stores[q].slot(g_pair)] && !flows[q].broken_seen.exists(g_pair))
            fail($sformatf("flow %0d: no record checked for the pair closing at word %0d, which resumes at position %0d after lost words",
                           q, stores[q].number[stores[q].slot(g_pair)], position));

          // count the stops where the position alone cannot show the loss
          if ((g_after - g_before) % PAIR == 1) begin
            joins[q]++;
            note($sformatf("flow %0d: %0d words lost in a row, a multiple of 17, so word %0d at position %0d follows word %0d at position %0d",
                           q, g_after - g_before - 1, stores[q].number[stores[q].slot(g_after)], position,
                           stores[q].number[stores[q].slot(g_before)], position - 1));
          end
        end
        if (exact)
          exact_stops++;

        // Match the pulses stop by stop only on the core edges of the FIFO model. Latencies from the pins are fitted
        // per restart, which takes the pairs of the whole run.
        if (fifos[0].armed)
          triggers.match($realtime);
        index++;
      end
      note($sformatf("%0d stops, %0d of them predicted word by word, with %0d and %0d pairs joined across the loss on flows 0 and 1",
                     index, exact_stops, joins[0], joins[1]));
      if (!sync_late)
        for (int flow = 0; flow < 2; flow++)
          if (joins[flow] == 0)
            fail($sformatf("flow %0d: no predicted core stop lost a multiple of 17 words in mid-pair", flow));
      check_quad_status(0, 1'b1, 1'b0);
      check_quad_status(1, 1'b1, 1'b0);
      full_check(1'b0);
    endtask

    task run();
      case (test_name)
        "workload": run_workload();
        "orderings": run_orderings();
        "lock": begin
          run_lock();
          reset_for_test("dead_lane");
          run_dead_lane();
        end
        "histograms": run_histograms();
        "trace": run_trace();
        "ring": run_ring();
        "reset_alone": run_reset_alone();
        "reset_together": run_reset_together();
        "core_stop": begin
          run_core_stop();
          reset_for_test("core_stop_join");
          run_core_stop_join();
        end
        "config_change": run_config_change();
        "quad_flush": run_quad_flush();
        "flush_edge": run_flush_edge();
        "dead_lane": run_dead_lane();
        "core_stop_join": run_core_stop_join();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    endtask
  endclass

endpackage
