// Two-flop synchronizer with late resolution

module sync_bit (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  bit started = 1'b0;
  bit enabled = 1'b1;
  bit verbose = 1'b0;
  int percent = 50;
  bit held = 1'b0;
  bit [63:0] state;
  real changed = -2.0;
  real window = 1.0;

  function automatic bit [63:0] path_hash(string path, int seed);
    bit [63:0] hash = 64'hCBF2_9CE4_8422_2325 ^ 64'(seed);
    for (int i = 0; i < path.len(); i++)
      hash = (hash ^ 64'(path[i])) * 64'h0000_0100_0000_01B3;
    return hash == 0 ? 64'd1 : hash;
  endfunction

  // Tell whether the path contains a name of a comma-separated list
  function automatic bit listed(string path, string list);
    string name = "";
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        for (int start = 0; name.len() > 0 && start + name.len() <= path.len(); start++)
          if (path.substr(start, start + name.len() - 1) == name)
            return 1'b1;
        name = "";
      end else begin
        name = {name, string'(list[i])};
      end
    end
    return 1'b0;
  endfunction

  always @(posedge d or negedge d)
    changed = $realtime;

  // Let the first flop keep its old value for one edge at random, then take the input on the next. A change is
  // never late twice, so it reaches q after two or three edges. Only a change less than 1 ns before the edge
  // can be late (+sync_late_window_ps=). A wider window would let an older bit of a Gray pointer that moved twice
  // since the last edge, or an input that changed while the clock was stopped, resolve late, which no flop does.
  always @(posedge clk) begin
    if (!started) begin
      int seed = 1;
      int window_ps;
      string only = "";
      started = 1'b1;
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("sync_late_percent=%d", percent));
      if ($value$plusargs("sync_late_window_ps=%d", window_ps))
        window = window_ps / 1000.0;
      enabled = !$test$plusargs("sync_late_off");
      if ($value$plusargs("sync_late_only=%s", only))
        enabled = enabled && listed($sformatf("%m"), only);
      verbose = $test$plusargs("sync_late_log");
      state = path_hash($sformatf("%m"), seed);
    end

    if (enabled && !held && d != meta && $realtime - changed < window) begin
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      held = state % 100 < 64'(percent);
    end else begin
      held = 1'b0;
    end

    if (held && verbose)
      $display("[%0.3f ns] sync late: %m resolves %b one edge late", $realtime, d);

    q <= meta;
    if (!held)
      meta <= d;
  end

endmodule
