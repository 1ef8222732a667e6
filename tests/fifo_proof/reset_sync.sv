// Reset synchronizer for formal

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst,
  output logic rst_next
);

  logic meta;
  logic held;
  logic earlier;
  logic late;

  // Let any pin change since the last edge resolve one edge late. The pin
  // is free, so a wider window adds no behaviour of its own.
  always_ff @(posedge clk) begin
    earlier <= rst_n;
    meta <= late ? earlier : rst_n;
    held <= meta;
    rst <= ~held;
  end

  assign rst_next = ~held;

`ifdef NARROW
  always_comb begin
    assume (!late);
  end
`endif

endmodule
