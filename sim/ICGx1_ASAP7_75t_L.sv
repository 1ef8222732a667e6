// Clock gate cell model for the project's own simulations

module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_q;

  always_latch begin
    if (!CLK) begin
      open_q = ENA | SE;
    end
  end

  assign GCLK = CLK & open_q;

endmodule
