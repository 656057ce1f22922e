module ring_node #(
  parameter int STAGE_WORDS = 8,
  parameter bit HAS_RDATA = 0
) (
  input  logic                      ring_clk,
  input  logic                      ring_reset,
  input  logic                      core_reset,
  input  logic                      in_valid,
  input  logic [31:0]               in_data,
  output logic                      out_valid,
  output logic [31:0]               out_data,
  output logic                      request,
  output logic                      request_read,
  output logic [9:0]                request_address,
  output logic [15:0]               request_data,
  output logic [STAGE_WORDS*16-1:0] request_stage,
  input  logic                      acknowledge,
  input  logic                      return_load,
  input  logic [STAGE_WORDS*16-1:0] return_data
);

  // the core may still raise acknowledge for an operation that a ring reset
  // abandoned, so the node stays busy this many cycles after the reset
  localparam int SETTLE_CYCLES = 3;

  logic core_reset_sync;
  logic acknowledge_sync;

  logic       busy;
  logic [1:0] settle;

  logic [STAGE_WORDS*16-1:0] stage;
  logic [15:0]               rdata;

  logic [3:0]  hop;
  logic        frame_read;
  logic [9:0]  frame_address;
  logic [15:0] frame_data;
  logic        here;
  logic        accept;
  logic        ring_register;
  logic        take_core;
  logic        complete;
  logic [15:0] register_value;
  logic [31:0] next_data;

  // crossings from the core
  sync_2ff u_core_reset_sync (
    .clk      (ring_clk),
    .async_in (core_reset),
    .sync_out (core_reset_sync)
  );

  sync_2ff u_acknowledge_sync (
    .clk      (ring_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // frame decode
  assign hop = in_data[30:27];
  assign frame_read = in_data[26];
  assign frame_address = in_data[25:16];
  assign frame_data = in_data[15:0];

  assign here = in_valid && (hop == 4'd0);
  assign accept = here && !busy && !core_reset_sync && !ring_reset;
  assign ring_register = frame_address[9];
  assign take_core = accept && !ring_register;
  assign complete = request && acknowledge_sync;

  // ring register read
  always_comb begin
    register_value = 16'd0;
    for (int i = 0; i < STAGE_WORDS; i++) begin
      if (frame_address[8:0] == 9'(i)) begin
        register_value = stage[16*i +: 16];
      end
    end
    if (HAS_RDATA && frame_address[8:0] == 9'(STAGE_WORDS)) begin
      register_value = rdata;
    end
  end

  // outgoing frame
  always_comb begin
    next_data = in_data;
    next_data[30:27] = hop - 4'd1;
    if (here) begin
      next_data[31] = accept;
    end
    if (accept && ring_register && frame_read) begin
      next_data[15:0] = register_value;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      out_valid <= 1'b0;
      out_data <= 32'd0;
    end else begin
      out_valid <= in_valid;
      out_data <= next_data;
    end
  end

  // handshake
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      request <= 1'b0;
      busy <= 1'b1;
      settle <= 2'(SETTLE_CYCLES);
    end else begin
      if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
      if (take_core) begin
        request <= 1'b1;
        busy <= 1'b1;
      end else if (complete) begin
        request <= 1'b0;
      end else if (!request && !acknowledge_sync && settle == 2'd0) begin
        busy <= 1'b0;
      end
    end
  end

  // the core samples the operation up to a few core cycles after request
  // rises, so a ring reset clears it only once request has been low a cycle
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      if (!request) begin
        request_read <= 1'b0;
        request_address <= 10'd0;
        request_data <= 16'd0;
      end
    end else if (take_core) begin
      request_read <= frame_read;
      request_address <= frame_address;
      request_data <= frame_data;
    end
  end

  // stage registers
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      if (!request) begin
        stage <= '0;
      end
    end else if (complete && return_load) begin
      stage <= return_data;
    end else begin
      for (int i = 0; i < STAGE_WORDS; i++) begin
        if (accept && ring_register && !frame_read && frame_address[8:0] == 9'(i)) begin
          stage[16*i +: 16] <= frame_data;
        end
      end
    end
  end

  assign request_stage = stage;

  // read data of the last core read
  if (HAS_RDATA) begin : g_rdata
    always_ff @(posedge ring_clk) begin
      if (ring_reset) begin
        rdata <= 16'd0;
      end else if (complete && request_read) begin
        rdata <= return_data[15:0];
      end
    end
  end else begin : g_no_rdata
    assign rdata = 16'd0;
  end

endmodule
