// Reset synchronizer with late resolution

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst,
  output logic rst_next
);

  logic meta;
  logic held_pin;

  bit started = 1'b0;
  bit enabled = 1'b0;
  bit verbose = 1'b0;
  int percent = 50;
  bit held = 1'b0;
  bit [63:0] state;
  real changed = -2.0;
  real window = 1.0;

  function automatic bit [63:0] path_hash(string path, int seed);
    bit [63:0] hash = 64'h84222325CBF29CE4 ^ 64'(seed);
    for (int i = 0; i < path.len(); i++)
      hash = (hash ^ 64'(path[i])) * 64'h0000_0100_0000_01B3;
    return hash == 0 ? 64'd1 : hash;
  endfunction

  // Tell whether this instance is named in a comma-separated list
  function automatic bit listed(string path, string list);
    string name = "";
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (name.len() > 0 && name.len() <= path.len() &&
            path.substr(path.len() - name.len(), path.len() - 1) == name)
          return 1'b1;
        name = "";
      end else begin
        name = {name, string'(list[i])};
      end
    end
    return 1'b0;
  endfunction

  always @(posedge rst_n or negedge rst_n)
    changed = $realtime;

  // Only pins that the testbench drives apart from their clock may resolve late, so lateness is off unless the
  // instance is listed in +reset_late=. As in sync_bit, only a change less than 1 ns before the edge can be late.
  always @(posedge clk) begin
    if (!started) begin
      int seed = 1;
      int window_ps;
      string list = "";
      started = 1'b1;
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("sync_late_percent=%d", percent));
      if ($value$plusargs("sync_late_window_ps=%d", window_ps))
        window = window_ps / 1000.0;
      void'($value$plusargs("reset_late=%s", list));
      enabled = listed($sformatf("%m"), list) && !$test$plusargs("sync_late_off");
      verbose = $test$plusargs("sync_late_log");
      state = path_hash($sformatf("%m"), seed);
    end

    if (enabled && !held && rst_n != meta && $realtime - changed < window) begin
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      held = state % 100 < 64'(percent);
    end else begin
      held = 1'b0;
    end

    if (held && verbose)
      $display("[%0.3f ns] sync late: %m resolves %b one edge late", $realtime, rst_n);

    held_pin <= meta;
    rst <= ~held_pin;
    if (!held)
      meta <= rst_n;
  end

  assign rst_next = ~held_pin;

endmodule
