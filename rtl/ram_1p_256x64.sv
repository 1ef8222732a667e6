// Single-port 256x64 SRAM wrapper

module ram_1p_256x64 (
  input  logic          clk,
  input  logic          en,
  input  logic          wr,
  input  logic [7:0]    addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data
);

  fakeram_256x64 u_mem (
    .clk    (clk),
    .ce_in  (en),
    .we_in  (wr),
    .addr_in(addr),
    .wd_in  (wr_data),
    .rd_out (rd_data)
  );

endmodule
