// Threshold trigger

module trigger
  import fea_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic [TOTAL_W-1:0]        threshold,
  input  logic [1:0]                close,
  input  logic [1:0]                tallied,
  input  logic [1:0][2*TOTAL_W-1:0] totals,
  output logic                      trigger,
  output logic [CW_COUNT_W-1:0]     over_count
);

  logic [1:0][1:0] over;
  logic [2:0]      over_new;

  // compare every closing codeword
  for (genvar f = 0; f < 2; f++) begin : g_flow
    for (genvar c = 0; c < 2; c++) begin : g_cw
      assign over[f][c] = close[f] & tallied[f] & (totals[f][c*TOTAL_W +: TOTAL_W] > threshold);
    end
  end

  // pulse at once, and count a cycle later to keep the compare off the carry chain
  always_ff @(posedge clk) begin
    if (rst) begin
      trigger <= 1'b0;
      over_new <= '0;
      over_count <= '0;
    end else begin
      trigger <= |over;
      over_new <= {2'b00, over[0][0]} + {2'b00, over[0][1]} + {2'b00, over[1][0]} + {2'b00, over[1][1]};
      over_count <= over_count + CW_COUNT_W'(over_new);
    end
  end

endmodule
