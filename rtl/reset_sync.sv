// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst,
  output logic rst_next
);

  logic meta;
  logic held;

  // Sample the pin on two flops and drive an active-high synchronous reset.
  always_ff @(posedge clk) begin
    meta <= rst_n;
    held <= meta;
    rst <= ~held;
  end

  // Tell the logic one edge ahead that the reset will act
  assign rst_next = ~held;

endmodule
