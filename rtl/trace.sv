// Codeword record buffer and stream

module trace
  import fea_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst,
  input  logic                                      test_en,
  input  logic [TOTAL_W-1:0]                        threshold,
  input  logic [1:0]                                close,
  input  logic [1:0]                                tallied,
  input  logic [1:0][2*FEC_LANES*LANE_COUNT_W-1:0]  lane_counts,
  input  logic [1:0][2*TOTAL_W-1:0]                 totals,
  input  logic [1:0][15:0]                          seq,
  output logic [REC_W-1:0]                          rec_data,
  output logic                                      rec_valid,
  input  logic                                      rec_ready,
  output logic [31:0]                               dropped_count
);

  localparam int ADDR_W = 8;
  localparam int COUNTS_W = FEC_LANES * LANE_COUNT_W;

  logic gclk;
  logic gate_enable;

  logic [1:0][1:0] pending;
  logic [1:0][1:0] waiting;
  logic            one_older_held;
  logic            one_older;
  logic            choose;
  logic            choose_flow;
  logic            choose_cw;
  logic [1:0][1:0] chosen;

  logic                  write_pending;
  logic                  write_flow;
  logic                  write_cw;
  logic                  cancel;
  logic                  write;
  logic [2*COUNTS_W-1:0] flow_counts;
  logic [2*TOTAL_W-1:0]  flow_totals;
  logic [COUNTS_W-1:0]   write_counts;
  logic [TOTAL_W-1:0]    write_total;
  logic [15:0]           write_seq;
  logic [1:0][1:0]       over;
  logic [1:0][1:0]       over_held;
  logic [1:0]            flow_over;
  logic                  write_over;
  logic [REC_W-1:0]      record;

  logic [1:0]      writing;
  logic [1:0][1:0] lost;
  logic [2:0]      drops;
  logic [2:0]      drops_held;

  logic [ADDR_W:0]   write_ptr;
  logic [ADDR_W:0]   read_ptr;
  logic              empty;
  logic              full;
  logic              overwrite;
  logic              read;
  logic              ram_en;
  logic [ADDR_W-1:0] ram_addr;
  logic [REC_W-1:0]  ram_data;

  logic held;
  logic move;
  logic transfer;

  // take a close as two new records
  for (genvar f = 0; f < 2; f++) begin : g_flow
    assign waiting[f] = close[f] ? 2'b11 : pending[f];
  end

  // choose in the order of the closes, flow 0 first when both close together
  assign one_older = close[0] ? ~close[1] & (pending[1] != 2'b00) : ~close[1] & one_older_held;

  assign choose = |waiting;
  assign choose_flow = (waiting[0] == 2'b00) | ((waiting[1] != 2'b00) & one_older);
  assign choose_cw = choose_flow ? ~waiting[1][0] : ~waiting[0][0];

  for (genvar f = 0; f < 2; f++) begin : g_chosen
    for (genvar c = 0; c < 2; c++) begin : g_cw
      assign chosen[f][c] = choose & (choose_flow == 1'(f)) & (choose_cw == 1'(c));
    end
  end

  // A new close of the flow being written replaces the held values, so cancel that write.
  assign cancel = write_pending & (write_flow ? close[1] : close[0]);
  assign write = write_pending & ~cancel;

  // build the record from the close outputs, which the tally holds until its next close
  assign flow_counts = write_flow ? lane_counts[1] : lane_counts[0];
  assign flow_totals = write_flow ? totals[1] : totals[0];
  assign write_counts = write_cw ? flow_counts[COUNTS_W +: COUNTS_W] : flow_counts[COUNTS_W-1:0];
  assign write_total = write_cw ? flow_totals[TOTAL_W +: TOTAL_W] : flow_totals[TOTAL_W-1:0];
  assign write_seq = write_flow ? seq[1] : seq[0];

  // compare all four totals
  for (genvar f = 0; f < 2; f++) begin : g_over
    for (genvar c = 0; c < 2; c++) begin : g_cw
      assign over[f][c] = tallied[f] & (totals[f][c*TOTAL_W +: TOTAL_W] > threshold);
    end
  end

  // Judge the threshold at the close, as the trigger does, since a load can
  // change it before the records are written.
  for (genvar f = 0; f < 2; f++) begin : g_over_held
    always_ff @(posedge gclk) begin
      if (close[f]) begin
        over_held[f] <= over[f];
      end
    end
  end

  assign flow_over = write_flow ? over_held[1] : over_held[0];
  assign write_over = write_cw ? flow_over[1] : flow_over[0];

  always_comb begin
    record = '0;
    record[COUNTS_W-1:0] = write_counts;
    record[REC_TOTAL_LSB +: TOTAL_W] = write_total;
    record[REC_CW_BIT] = write_cw;
    record[REC_FLOW_BIT] = write_flow;
    record[REC_TALLIED_BIT] = tallied[write_flow];
    record[REC_OVER_BIT] = write_over;
    record[REC_SEQ_LSB +: 16] = write_seq;
  end

  // point into the circular buffer
  assign empty = write_ptr == read_ptr;
  assign full = write_ptr == {~read_ptr[ADDR_W], read_ptr[ADDR_W-1:0]};
  assign overwrite = write & full;

  // read only when the output stage is sure to have room, so rec_ready stays off the memory inputs
  assign read = ~write_pending & ~empty & ~(held & rec_valid);

  assign ram_en = write | read;
  assign ram_addr = write_pending ? write_ptr[ADDR_W-1:0] : read_ptr[ADDR_W-1:0];

  ram_1p_256x128 u_ram (
    .clk    (gclk),
    .en     (ram_en),
    .wr     (write),
    .addr   (ram_addr),
    .wr_data(record),
    .rd_data(ram_data)
  );

  // Load the output register only while it is empty, so rec_ready drives two gates and no data
  // flops. This leaves a cycle between records, which is more than the stream needs.
  assign move = held & ~rec_valid;
  assign transfer = rec_valid & rec_ready;

  // gate the clock when nothing moves, and pass it in reset
  assign gate_enable = rst | choose | write_pending | read | move | transfer | (drops_held != 3'b000);

  clock_gate u_gate (
    .clk    (clk),
    .enable (gate_enable),
    .test_en(test_en),
    .gclk   (gclk)
  );

  // count records overwritten in the buffer or lost to a newer close, a cycle later
  for (genvar f = 0; f < 2; f++) begin : g_lost
    assign writing[f] = write_pending & (write_flow == 1'(f));
    assign lost[f] = close[f] ? {1'b0, pending[f][0]} + {1'b0, pending[f][1]} + {1'b0, writing[f]} : 2'b00;
  end

  assign drops = {1'b0, lost[0]} + {1'b0, lost[1]} + {2'b00, overwrite};

  always_ff @(posedge gclk) begin
    if (rst) begin
      pending <= '0;
      one_older_held <= 1'b0;
      write_pending <= 1'b0;
      write_ptr <= '0;
      read_ptr <= '0;
      held <= 1'b0;
      rec_valid <= 1'b0;
      drops_held <= '0;
      dropped_count <= '0;
    end else begin
      pending <= waiting & ~chosen;
      one_older_held <= one_older;
      write_pending <= choose;
      if (write) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (read | overwrite) begin
        read_ptr <= read_ptr + 1'b1;
      end
      held <= read | (held & ~move);
      rec_valid <= move | (rec_valid & ~rec_ready);
      drops_held <= drops;
      dropped_count <= dropped_count + 32'(drops_held);
    end
  end

  // hold the choice for the write
  always_ff @(posedge gclk) begin
    write_flow <= choose_flow;
    write_cw <= choose_cw;
  end

  always_ff @(posedge gclk) begin
    if (move) begin
      rec_data <= ram_data;
    end
  end

endmodule
