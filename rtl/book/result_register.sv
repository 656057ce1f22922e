module result_register #(
  parameter int ENTRY_BITS = 29,
  parameter int SEQUENCE_BITS = 12
) (
  input  logic                     core_clk,
  input  logic                     core_reset,
  input  logic                     test_enable,
  input  logic                     sequence_push,
  input  logic [SEQUENCE_BITS-1:0] sequence_number,
  input  logic                     list_full,
  input  logic [4*ENTRY_BITS-1:0]  list_buy,
  input  logic [4*ENTRY_BITS-1:0]  list_sell,
  output logic                     list_taken,
  output logic                     result_valid,
  output logic [127:0]             result_data,
  input  logic                     result_ready,
  output logic                     result_delivered
);

  logic [SEQUENCE_BITS-1:0] sequence_fifo [4];
  logic [1:0]               write_pointer;
  logic [1:0]               read_pointer;

  logic                     capture;
  logic                     transfer;
  logic                     sell_beat;
  logic [4*ENTRY_BITS-1:0]  sell_hold;
  logic                     beat_clock;
  logic                     hold_clock;

  // sequence fifo
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      for (int i = 0; i < 4; i++) begin
        sequence_fifo[i] <= '0;
      end
    end else begin
      if (sequence_push) begin
        sequence_fifo[write_pointer] <= sequence_number;
        write_pointer <= write_pointer + 2'd1;
      end
      if (capture) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  // beats
  assign capture = list_full && !result_valid;
  assign list_taken = capture;
  assign transfer = result_valid && result_ready;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      result_valid <= 1'b0;
      sell_beat <= 1'b0;
      result_delivered <= 1'b0;
    end else begin
      result_delivered <= transfer && sell_beat;
      if (capture) begin
        result_valid <= 1'b1;
        sell_beat <= 1'b0;
      end else if (transfer) begin
        result_valid <= !sell_beat;
        sell_beat <= 1'b1;
      end
    end
  end

  clock_gate u_beat_gate (
    .clk         (core_clk),
    .enable      (core_reset || capture || (transfer && !sell_beat)),
    .test_enable (test_enable),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    if (core_reset) begin
      result_data <= 128'd0;
    end else if (capture) begin
      result_data <= {sequence_fifo[read_pointer], list_buy};
    end else begin
      result_data[4*ENTRY_BITS-1:0] <= sell_hold;
    end
  end

  clock_gate u_hold_gate (
    .clk         (core_clk),
    .enable      (core_reset || capture),
    .test_enable (test_enable),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    if (core_reset) begin
      sell_hold <= '0;
    end else begin
      sell_hold <= list_sell;
    end
  end

endmodule
