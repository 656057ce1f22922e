module tick_ingress #(
  parameter int SEQUENCE_BITS = 12
) (
  input  logic                     core_clk,
  input  logic                     core_reset,
  input  logic                     tick_valid,
  input  logic [23:0]              tick_price,
  input  logic [SEQUENCE_BITS-1:0] tick_sequence,
  output logic                     tick_ready,
  input  logic [23:0]              spot,
  input  logic                     configured,
  input  logic                     sweep_ready_all,
  input  logic                     result_delivered,
  output logic                     parameter_hold,
  output logic                     sequence_valid,
  output logic [SEQUENCE_BITS-1:0] sequence_number,
  output logic signed [15:0]       next_move,
  output logic signed [15:0]       move,
  output logic                     square_valid,
  output logic [29:0]              square
);

  localparam logic signed [24:0] MOVE_LIMIT = 25'sd32767;

  logic               transfer;
  logic               move_valid;
  logic [2:0]         block_count;
  logic [2:0]         in_flight;
  logic [23:0]        price;
  logic signed [24:0] difference;
  logic signed [15:0] saturated_move;
  logic [14:0]        magnitude;
  logic [14:0]        saturated_magnitude;

  assign transfer = tick_valid && tick_ready;

  // tick register
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      sequence_valid <= 1'b0;
      price <= 24'd0;
      sequence_number <= '0;
    end else begin
      sequence_valid <= transfer;
      if (transfer) begin
        price <= tick_price;
        sequence_number <= tick_sequence;
      end
    end
  end

  // saturated move
  assign difference = signed'({1'b0, price}) - signed'({1'b0, spot});

  always_comb begin
    if (difference > MOVE_LIMIT) begin
      saturated_move = 16'sd32767;
    end else if (difference < -MOVE_LIMIT) begin
      saturated_move = -16'sd32767;
    end else begin
      saturated_move = difference[15:0];
    end
  end

  // the interpolator takes the move in the cycle before its register, with
  // sequence_valid as its start
  assign next_move = saturated_move;

  assign saturated_magnitude = 15'(saturated_move < 0 ? -saturated_move : saturated_move);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      move_valid <= 1'b0;
      move <= 16'sd0;
      magnitude <= 15'd0;
    end else begin
      move_valid <= sequence_valid;
      if (sequence_valid) begin
        move <= saturated_move;
        magnitude <= saturated_magnitude;
      end
    end
  end

  // square
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      square_valid <= 1'b0;
      square <= 30'd0;
    end else begin
      square_valid <= move_valid;
      if (move_valid) begin
        square <= magnitude * magnitude;
      end
    end
  end

  // tick_ready and its conditions
  // the block covers the cycles in which the partitions still show their
  // sweep_ready from before the sweep_start. it starts at 7 because the
  // transfer itself drops tick_ready for the next cycle
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      block_count <= 3'd0;
    end else if (transfer) begin
      block_count <= 3'd7;
    end else if (block_count != 3'd0) begin
      block_count <= block_count - 3'd1;
    end
  end

  // ring writes wait from the cycle after a transfer until pair 3 has been
  // interpolated, so that all eight expiries of a tick see the same values
  assign parameter_hold = block_count >= 3'd2;

  // result_delivered comes back along the spine from the east column, a few
  // cycles late, so the count only errs on the side of holding ticks back
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      in_flight <= 3'd0;
    end else if (transfer && !result_delivered) begin
      in_flight <= in_flight + 3'd1;
    end else if (!transfer && result_delivered) begin
      in_flight <= in_flight - 3'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      tick_ready <= 1'b0;
    end else begin
      tick_ready <= configured && sweep_ready_all && !in_flight[2] && block_count == 3'd0 && !transfer;
    end
  end

endmodule
