// Single-port 256x128 SRAM wrapper

module ram_1p_256x128 (
  input  logic          clk,
  input  logic          en,
  input  logic          wr,
  input  logic [7:0]    addr,
  input  logic [127:0] wr_data,
  output logic [127:0] rd_data
);

  fakeram_256x128 u_mem (
    .clk    (clk),
    .ce_in  (en),
    .we_in  (wr),
    .addr_in(addr),
    .wd_in  (wr_data),
    .rd_out (rd_data)
  );

endmodule
