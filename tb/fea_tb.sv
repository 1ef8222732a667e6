// FEA top-level testbench

`timescale 1ns / 1ps

module fea_tb;

  import fea_pkg::*;
  import fea_model_pkg::*;
  import fea_bench_pkg::*;
  import fea_bench_tests::*;

  fea_tb_pins pins ();

  fea dut (
    .core_clk(pins.core_clk),
    .core_rst_n(pins.core_rst_n),
    .rxclk_a(pins.rxclk_a),
    .rxa_rst_n(pins.rxa_rst_n),
    .rxclk_b(pins.rxclk_b),
    .rxb_rst_n(pins.rxb_rst_n),
    .ring_clk(pins.ring_clk),
    .ring_rst_n(pins.ring_rst_n),
    .rxa_data(pins.rxa_data),
    .rxb_data(pins.rxb_data),
    .tx_in_data(pins.tx_in_data),
    .tx_in_valid(pins.tx_in_valid),
    .tx_out_data(pins.tx_out_data),
    .tx_out_valid(pins.tx_out_valid),
    .rec_data(pins.rec_data),
    .rec_valid(pins.rec_valid),
    .rec_ready(pins.rec_ready),
    .trigger(pins.trigger),
    .ring_in(pins.ring_in),
    .ring_out(pins.ring_out),
    .test_mode(pins.test_mode),
    .scan_en(pins.scan_en),
    .scan_in(pins.scan_in),
    .scan_out(pins.scan_out)
  );

  string test_name = "workload";
  int seed = 1;
  real core_period = 1.0;
  real watchdog_ns = 400000.0;
  real rx_phase[2];
  fea_bench bench;

  // reset samples at the last four rising edges of each domain; the pins count as high before time 0, so that
  // no output is judged before the first reset has acted
  bit [3:0] core_samples = '1;
  bit core_reset_seen = 1'b0;
  bit [3:0] ring_samples = '1;
  bit [3:0] rx_samples[2] = '{4'b0, 4'b0};

  // stream state of the previous core edge
  bit last_valid = 1'b0;
  bit last_ready = 1'b0;
  logic [127:0] last_data;
  logic [1023:0] last_tx_data;
  logic last_tx_valid = 1'b0;

  task automatic wait_until(real when);
    if (when > $realtime)
      #(when - $realtime);
  endtask

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", failures);
      $display("BENCH FAIL %s", first_failure);
    end
    $finish;
  endtask

  // Stop after a few failures, so that the last line gives the first reason
  always @(failures)
    if (failures >= 8)
      finish_run();

  initial begin
    #(0.137);
    forever begin
      if (!pins.core_run)
        wait (pins.core_run);
      pins.core_clk = 1'b1;
      #(core_period / 2.0);
      pins.core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #(2.0);
    forever begin
      pins.ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      pins.ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // Drive the clock and data of one quad; each half-word is driven from a quarter period before its edge
  // to a quarter period after it
  task automatic rx_quad(int q);
    word_t lane_data[LANES];
    word_t lane_truth[LANES];
    real rise = rx_phase[q] + 1.0;
    int g = 0;
    int expected;
    forever begin
      logic [319:0] pin_values;

      // pause with the clock low
      if (!pins.rx_run[q]) begin
        pins.rx_stopped[q] = 1'b1;
        wait (pins.rx_run[q]);
        pins.rx_stopped[q] = 1'b0;
        rise = $realtime + RX_PERIOD / 2.0;
      end

      // drive the first half of the word
      wait_until(rise - RX_PERIOD / 4.0);
      expected = pins.rx_number[q] >= 0 ? pins.rx_number[q] + 1 : -1;
      bench.sources[q].make_word(g, expected, lane_data, lane_truth);
      for (int lane = 0; lane < LANES; lane++)
        pin_values[80 * lane +: 80] = lane_data[lane][79:0];
      if (q == 0)
        pins.rxa_data = pin_values;
      else
        pins.rxb_data = pin_values;

      // sample the reset pin and number the word
      wait_until(rise);
      if (q == 0)
        pins.rxclk_a = 1'b1;
      else
        pins.rxclk_b = 1'b1;
      rx_samples[q] = {rx_samples[q][2:0], q == 0 ? pins.rxa_rst_n : pins.rxb_rst_n};
      if (!rx_samples[q][3]) begin
        if (pins.rx_number[q] >= 0 || g == 0)
          bench.rx_reset_acts(q);
        pins.rx_number[q] = -1;
      end else if (pins.rx_number[q] < 0) begin
        pins.rx_number[q] = 0;
        bench.stores[q].rx_reset();
      end else begin
        pins.rx_number[q]++;
      end
      bench.stores[q].add_word(g, pins.rx_number[q], $realtime, lane_data, lane_truth);
      bench.fifos[q].rx_rise(g, $realtime);
      pins.rx_g[q] = g;
      pins.rx_rises[q]++;

      // drive the second half
      wait_until(rise + RX_PERIOD / 4.0);
      for (int lane = 0; lane < LANES; lane++)
        pin_values[80 * lane +: 80] = lane_data[lane][159:80];
      if (q == 0)
        pins.rxa_data = pin_values;
      else
        pins.rxb_data = pin_values;

      // fall, and apply the reset that the test asks for
      wait_until(rise + RX_PERIOD / 2.0);
      if (q == 0) begin
        pins.rxclk_a = 1'b0;
        pins.rxa_rst_n = !pins.rx_reset[0];
      end else begin
        pins.rxclk_b = 1'b0;
        pins.rxb_rst_n = !pins.rx_reset[1];
      end
      pins.rx_falls[q]++;
      bench.stores[q].set_fall(g, $realtime);
      g++;
      rise += RX_PERIOD;
    end
  endtask

  always @(posedge pins.core_clk) begin
    automatic bit acting_before = pins.core_acting;
    automatic real now = $realtime;
    pins.core_edges++;
    bench.fifos[0].core_rise(now, pins.core_edges);
    bench.fifos[1].core_rise(now, pins.core_edges);
    core_samples = {core_samples[2:0], pins.core_rst_n};
    pins.core_acting = !core_samples[3];

    // check the outputs held low by a reset that acted at the previous edge
    if (acting_before) begin
      if (pins.rec_valid !== 1'b0)
        fail("rec_valid is not low while the core is in reset");
      if (pins.trigger !== 1'b0)
        fail("trigger is not low while the core is in reset");
      if (pins.tx_out_valid !== 1'b0)
        fail("tx_out_valid is not low while the core is in reset");
    end else if (core_reset_seen) begin
      // compare the feedthrough, one edge behind
      if (pins.tx_out_valid !== last_tx_valid || pins.tx_out_data !== last_tx_data)
        fail($sformatf("tx_out differs from tx_in of the previous edge (valid %b, expected %b)", pins.tx_out_valid,
                       last_tx_valid));

      // check the hold under back-pressure
      if (last_valid && !last_ready && (pins.rec_valid !== 1'b1 || pins.rec_data !== last_data))
        fail("rec_data or rec_valid changed while rec_ready was low");

      // take a record
      if (pins.rec_valid === 1'b1 && pins.rec_ready) begin
        automatic record_t rec = record_t'(pins.rec_data);
        pins.records_seen++;
        if (pins.keep_stream)
          pins.stream_log.push_back(pins.rec_data);
        else
          bench.flows[rec.flow].record(rec, now);
      end

      if (pins.trigger === 1'b1)
        bench.triggers.sample(now);
    end
    last_valid = pins.rec_valid === 1'b1 && !acting_before;
    last_ready = pins.rec_ready;
    last_data = pins.rec_data;
    last_tx_valid = pins.core_acting ? 1'b0 : pins.tx_in_valid;
    last_tx_data = pins.tx_in_data;

    // follow the reset
    if (pins.core_acting && !acting_before) begin
      core_reset_seen = 1'b1;
      bench.core_reset_acts(now);
    end
    if (!pins.core_acting && acting_before)
      bench.core_reset_ends(now);
  end

  // Drive the feedthrough and ready between edges
  always @(negedge pins.core_clk) begin
    for (int i = 0; i < 16; i++)
      pins.tx_in_data[64 * i +: 64] = bench.random.next();
    pins.tx_in_valid = bench.random.below(10) != 0;
    if (pins.ready_hold)
      pins.rec_ready = 1'b0;
    else if (pins.ready_random)
      pins.rec_ready = bench.random.below(100) < pins.ready_percent;
    else
      pins.rec_ready = 1'b1;
  end

  always @(posedge pins.ring_clk) begin
    automatic bit acting_before = pins.ring_acting;
    pins.ring_edges++;
    ring_samples = {ring_samples[2:0], pins.ring_rst_n};
    pins.ring_acting = !ring_samples[3];
    pins.ring_out_log[pins.ring_edges % LOG] = pins.ring_out;
    if (acting_before && pins.ring_out !== 8'h00)
      fail($sformatf("ring_out is 0x%02x while the ring is in reset", pins.ring_out));
  end

  initial begin
    real plus_period;
    int phase_ps;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", plus_period))
      core_period = plus_period;
    bench = new(pins, test_name, seed);

    // widen the trigger match by a core cycle when a pointer synchronizer may resolve late
    if (bench.sync_late)
      bench.triggers.spread = core_period;

    rx_phase[0] = (bench.random.below(1000) / 1000.0) * RX_PERIOD;
    rx_phase[1] = (bench.random.below(1000) / 1000.0) * RX_PERIOD;
    if (test_name == "histograms")
      rx_phase[1] = rx_phase[0];
    if ($value$plusargs("rx_phase_ps=%d", phase_ps)) begin
      rx_phase[0] = phase_ps / 1000.0;
      rx_phase[1] = phase_ps / 1000.0;
    end
    note($sformatf("test %s, seed %0d, core period %0.3f ns, rx phases %0.3f and %0.3f ns%s", test_name, seed,
                   core_period, rx_phase[0], rx_phase[1], bench.sync_late ? ", synchronizers may be late" : ""));
    fork
      rx_quad(0);
      rx_quad(1);
    join_none
    bench.run();
    finish_run();
  end

  // Stop a run that hangs
  initial begin
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

endmodule
