// Transmit feedthrough rank

module ft_rank (
  input  logic          clk,
  input  logic          rst,
  input  logic [1023:0] in_data,
  input  logic          in_valid,
  output logic [1023:0] out_data,
  output logic          out_valid
);

  always_ff @(posedge clk) begin
    out_data <= in_data;
  end

  // hold the valid low in reset
  always_ff @(posedge clk) begin
    out_valid <= in_valid & ~rst;
  end

endmodule
