module ring_core_port #(
  parameter int STAGE_WORDS = 8
) (
  input  logic                      core_clk,
  input  logic                      core_reset,
  input  logic                      request,
  input  logic                      request_read,
  input  logic [9:0]                request_address,
  input  logic [15:0]               request_data,
  input  logic [STAGE_WORDS*16-1:0] request_stage,
  output logic                      op_valid,
  output logic                      op_read,
  output logic [9:0]                op_address,
  output logic [15:0]               op_data,
  output logic [STAGE_WORDS*16-1:0] op_stage,
  input  logic                      op_done,
  input  logic                      op_return_load,
  input  logic [STAGE_WORDS*16-1:0] op_return_data,
  output logic                      acknowledge,
  output logic                      return_load,
  output logic [STAGE_WORDS*16-1:0] return_data
);

  logic request_sync;
  logic armed;
  logic busy;
  logic take;

  sync_2ff u_request_sync (
    .clk      (core_clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign take = armed && !busy && !acknowledge && request_sync;

  // operation capture
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      op_valid <= 1'b0;
      op_read <= 1'b0;
      op_address <= 10'd0;
      op_data <= 16'd0;
      op_stage <= '0;
    end else begin
      op_valid <= take;
      if (take) begin
        op_read <= request_read;
        op_address <= request_address;
        op_data <= request_data;
        op_stage <= request_stage;
      end
    end
  end

  // handshake
  // a request that falls while the operation runs was dropped by a ring
  // reset. acknowledge then stays high until the operation is done, which
  // keeps the node busy until the core is free again
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      armed <= 1'b0;
      busy <= 1'b0;
      acknowledge <= 1'b0;
    end else if (!armed) begin
      acknowledge <= request_sync;
      armed <= !request_sync;
    end else if (busy) begin
      if (op_done) begin
        busy <= 1'b0;
        acknowledge <= request_sync;
      end else begin
        acknowledge <= !request_sync;
      end
    end else if (take) begin
      busy <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // returned data, held while acknowledge is high
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      return_load <= 1'b0;
      return_data <= '0;
    end else if (busy && op_done) begin
      return_load <= op_return_load;
      return_data <= op_return_data;
    end
  end

endmodule
