// Register ring node

module ring_node
  import fea_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic [7:0]       ring_in,
  output logic [7:0]       ring_out,
  output logic [2:0]       req,
  output logic [2:0][1:0]  op,
  output logic [2:0][15:0] addr,
  output logic [2:0][63:0] wdata,
  input  logic [2:0]       ack,
  input  logic [2:0][63:0] rdata,
  input  logic [2:0]       err,
  input  logic [2:0]       cfg_valid,
  input  logic [2:0]       in_reset
);

  localparam int RECEIVE_WIDTH = 13;
  localparam int CORE_WIDTH = 10;
  localparam logic [3:0] LAST_BYTE = 4'd10;
  localparam logic [5:0] LAST_SEND = 6'd9;
  localparam logic [5:0] LAST_WAIT = 6'd63;

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    WAIT,
    READY,
    SEND
  } state_t;

  // Place the receive fields {frame start, ordering, PRBS selection} at their register bits
  function automatic logic [63:0] receive_image(input logic [RECEIVE_WIDTH-1:0] fields);
    return {43'd0, fields[12:8], 4'd0, fields[7:4], 4'd0, fields[3:0]};
  endfunction

  state_t state;
  logic [3:0] position;
  logic forward;
  logic capture;
  logic write;
  logic [79:0] frame;
  logic response_error;
  logic [5:0] timer;
  logic [2:0] target;
  logic [3:0] settle;

  logic [1:0][RECEIVE_WIDTH-1:0] receive_config;
  logic [CORE_WIDTH-1:0] core_config;

  logic header;
  logic response_header;
  logic passed;
  logic taken;
  logic sending;
  logic start;
  logic [7:0] out_byte;

  logic [15:0] request_addr;
  logic hit_id;
  logic hit_status;
  logic hit_swap;
  logic hit_core;
  logic [2:0] hit_config;
  logic [2:0] route;
  logic [1:0] ring_op;
  logic local_hit;
  logic dispatch;
  logic [63:0] status_image;
  logic [63:0] local_value;
  logic [63:0] target_rdata;

  logic answered;
  logic expired;
  logic complete;
  logic result_error;
  logic [63:0] result_value;

  logic [2:0] ring_wait;
  logic [2:0] timeout;
  logic [2:0] config_write;
  logic [2:0] domain_reset;
  logic [2:0] load_pending;
  logic [2:0] stale;
  logic [2:0] answer;
  logic [1:0][RECEIVE_WIDTH-1:0] receive_load;
  logic [CORE_WIDTH-1:0] core_load;

  // frame parser
  assign sending = state == SEND;
  assign header = (position == 4'd0) & (ring_in[7:6] != 2'b00);
  assign response_header = ring_in[7:6] == 2'b11;
  assign passed = header & ~sending & (response_header | (ring_in[5:0] != 6'd0));
  assign taken = header & ~response_header & (ring_in[5:0] == 6'd0) & (state == IDLE);

  // Count the bytes of each frame
  always_ff @(posedge clk) begin
    if (rst) begin
      position <= 4'd0;
    end else if (header | (position != 4'd0)) begin
      position <= (position == LAST_BYTE) ? 4'd0 : position + 4'd1;
    end
  end

  // Decide at the header whether a frame is forwarded, taken or dropped
  always_ff @(posedge clk) begin
    if (header) begin
      forward <= passed;
      capture <= taken;
    end
    if (taken) begin
      write <= ring_in[7];
    end
  end

  // Start a response only between frames so nothing forwarded is cut
  assign start = (state == READY) & (position == 4'd0) & (ring_in[7:6] == 2'b00);

  // Select the outgoing byte
  always_comb begin
    if (start) begin
      out_byte = {2'b11, 5'd0, response_error};
    end else if (sending) begin
      out_byte = frame[79:72];
    end else if (position != 4'd0) begin
      out_byte = forward ? ring_in : 8'd0;
    end else if (passed & ~response_header) begin
      out_byte = {ring_in[7:6], ring_in[5:0] - 6'd1};
    end else if (passed) begin
      out_byte = ring_in;
    end else begin
      out_byte = 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out <= 8'd0;
    end else begin
      ring_out <= out_byte;
    end
  end

  // address decode
  assign request_addr = frame[79:64];
  assign hit_id = request_addr == ADDR_ID;
  assign hit_status = request_addr == ADDR_RING_STATUS;
  assign hit_swap = request_addr == ADDR_SWAP;
  assign hit_config[0] = request_addr == ADDR_RXA_CONFIG;
  assign hit_config[1] = request_addr == ADDR_RXB_CONFIG;
  assign hit_config[2] = request_addr == ADDR_CORE_CONFIG;
  assign hit_core = (request_addr[15:8] == ADDR_CORE_STATUS[15:8])
                  | (request_addr[15:12] == ADDR_LANE_HIST[15:12])
                  | (request_addr[15:12] == ADDR_CW_HIST[15:12]);

  // Route reads to their domain and the swap write to the core
  assign route[0] = ~write & (request_addr[15:8] == ADDR_RXA_BASE[15:8]);
  assign route[1] = ~write & (request_addr[15:8] == ADDR_RXB_BASE[15:8]);
  assign route[2] = write ? hit_swap : hit_core;
  assign ring_op = write ? OP_SWAP : OP_READ;
  assign local_hit = (|hit_config) | (~write & (hit_id | hit_status));
  assign dispatch = |(route & ~domain_reset & ~stale);

  assign status_image = {53'd0, stale, 1'b0, load_pending, 1'b0, domain_reset};

  // ring-domain registers
  always_comb begin
    local_value = 64'd0;
    if (hit_id) begin
      local_value = ID_VALUE;
    end
    if (hit_status) begin
      local_value = status_image;
    end
    if (hit_config[0]) begin
      local_value = receive_image(receive_config[0]);
    end
    if (hit_config[1]) begin
      local_value = receive_image(receive_config[1]);
    end
    if (hit_config[2]) begin
      local_value = {54'd0, core_config};
    end
  end

  // Select the answering domain
  always_comb begin
    target_rdata = 64'd0;
    for (int channel = 0; channel < 3; channel++) begin
      if (target[channel]) begin
        target_rdata = rdata[channel];
      end
    end
  end

  // completion
  assign answered = |(answer & target);
  assign expired = timer == LAST_WAIT;
  assign complete = ((state == EXECUTE) & ~dispatch) | ((state == WAIT) & (answered | expired));

  always_comb begin
    if (state == EXECUTE) begin
      result_error = ~local_hit;
      result_value = local_value;
    end else begin
      result_error = ~answered | (|(err & target));
      result_value = target_rdata;
    end
  end

  // request state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (capture & (position == LAST_BYTE)) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (dispatch) begin
            state <= WAIT;
          end else begin
            state <= READY;
          end
        end
        WAIT: begin
          if (answered | expired) begin
            state <= READY;
          end
        end
        READY: begin
          if (start) begin
            state <= SEND;
          end
        end
        SEND: begin
          if (timer == LAST_SEND) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Count the channel wait, then the response bytes
  always_ff @(posedge clk) begin
    if (rst) begin
      timer <= 6'd0;
    end else if ((state == EXECUTE) | start) begin
      timer <= 6'd0;
    end else if ((state == WAIT) | sending) begin
      timer <= timer + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      target <= route;
    end
  end

  // Shift request bytes in and response bytes out through one register
  always_ff @(posedge clk) begin
    if ((capture & (position != 4'd0)) | sending) begin
      frame <= {frame[71:0], ring_in};
    end else if (complete) begin
      if (result_error) begin
        frame[63:0] <= 64'd0;
      end else if (~write) begin
        frame[63:0] <= result_value;
      end
    end
    if (complete) begin
      response_error <= result_error;
    end
  end

  // configuration registers
  for (genvar channel = 0; channel < 3; channel++) begin : g_write
    assign config_write[channel] = (state == EXECUTE) & write & hit_config[channel];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      receive_config[0] <= {9'd0, PRBS_SEL_RESET};
      receive_config[1] <= {9'd0, PRBS_SEL_RESET};
      core_config <= THRESHOLD_RESET;
    end else begin
      for (int quad = 0; quad < 2; quad++) begin
        if (config_write[quad]) begin
          receive_config[quad] <= {frame[20:16], frame[11:8], frame[3:0]};
        end
      end
      if (config_write[2]) begin
        core_config <= frame[9:0];
      end
    end
  end

  // Hold the channels after a ring reset so a domain can finish the request the reset cut off
  always_ff @(posedge clk) begin
    if (rst) begin
      settle <= 4'd0;
    end else if (~&settle) begin
      settle <= settle + 4'd1;
    end
  end

  // channels
  for (genvar channel = 0; channel < 3; channel++) begin : g_wait
    assign ring_wait[channel] = target[channel] & (state == WAIT) & ~expired;
    assign timeout[channel] = target[channel] & (state == WAIT) & expired & ~answered;
  end

  for (genvar quad = 0; quad < 2; quad++) begin : g_quad
    ring_channel #(
      .CONFIG_WIDTH(RECEIVE_WIDTH)
    ) u_channel (
      .clk         (clk),
      .rst         (rst),
      .enable      (&settle),
      .ring_wait   (ring_wait[quad]),
      .ring_op     (ring_op),
      .ring_addr   (request_addr),
      .timeout     (timeout[quad]),
      .config_write(config_write[quad]),
      .config_value(receive_config[quad]),
      .req         (req[quad]),
      .op          (op[quad]),
      .addr        (addr[quad]),
      .load_value  (receive_load[quad]),
      .ack         (ack[quad]),
      .cfg_valid   (cfg_valid[quad]),
      .in_reset    (in_reset[quad]),
      .domain_reset(domain_reset[quad]),
      .load_pending(load_pending[quad]),
      .stale       (stale[quad]),
      .answer      (answer[quad])
    );

    assign wdata[quad] = receive_image(receive_load[quad]);
  end

  ring_channel #(
    .CONFIG_WIDTH(CORE_WIDTH)
  ) u_core_channel (
    .clk         (clk),
    .rst         (rst),
    .enable      (&settle),
    .ring_wait   (ring_wait[2]),
    .ring_op     (ring_op),
    .ring_addr   (request_addr),
    .timeout     (timeout[2]),
    .config_write(config_write[2]),
    .config_value(core_config),
    .req         (req[2]),
    .op          (op[2]),
    .addr        (addr[2]),
    .load_value  (core_load),
    .ack         (ack[2]),
    .cfg_valid   (cfg_valid[2]),
    .in_reset    (in_reset[2]),
    .domain_reset(domain_reset[2]),
    .load_pending(load_pending[2]),
    .stale       (stale[2]),
    .answer      (answer[2])
  );

  assign wdata[2] = {54'd0, core_load};

endmodule
