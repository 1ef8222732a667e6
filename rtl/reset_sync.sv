// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic meta;
  logic held;

  // Sample the pin on two flops and drive an active-high synchronous reset.
  always_ff @(posedge clk) begin
    meta <= rst_n;
    held <= meta;
    rst <= ~held;
  end

endmodule
