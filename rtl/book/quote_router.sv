module quote_router (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        test_enable,
  input  logic        quote_valid,
  // the reserved bits 50:48 are dropped
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] quote_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic        quote_ready,
  input  logic [7:0]  credit_returned,
  output logic [7:0]  partition_quote_valid,
  output logic [57:0] partition_quote_data
);

  localparam logic [2:0] CREDITS = 3'd4;

  logic        accept;
  logic        full;
  logic        full_next;
  logic        forward;
  logic [2:0]  expiry;
  logic [57:0] held_quote;
  logic [2:0]  credit [8];
  logic        held_clock;
  logic        bus_clock;

  assign accept = quote_valid && quote_ready;
  assign forward = full && credit[expiry] != 3'd0;

  always_comb begin
    if (accept) begin
      full_next = 1'b1;
    end else if (forward) begin
      full_next = 1'b0;
    end else begin
      full_next = full;
    end
  end

  // quote input register
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      full <= 1'b0;
      quote_ready <= 1'b0;
    end else begin
      full <= full_next;
      quote_ready <= !full_next;
    end
  end

  clock_gate u_held_gate (
    .clk         (core_clk),
    .enable      (core_reset || accept),
    .test_enable (test_enable),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    if (core_reset) begin
      expiry <= 3'd0;
      held_quote <= 58'd0;
    end else begin
      expiry <= quote_data[63:61];
      held_quote <= {quote_data[60:51], quote_data[47:0]};
    end
  end

  // credits
  for (genvar p = 0; p < 8; p++) begin : g_credit
    logic sent;

    assign sent = forward && expiry == 3'(p);

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        credit[p] <= CREDITS;
      end else if (sent && !credit_returned[p]) begin
        credit[p] <= credit[p] - 3'd1;
      end else if (!sent && credit_returned[p]) begin
        credit[p] <= credit[p] + 3'd1;
      end
    end
  end

  // quote bus
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      partition_quote_valid <= 8'd0;
    end else begin
      partition_quote_valid <= forward ? 8'd1 << expiry : 8'd0;
    end
  end

  clock_gate u_bus_gate (
    .clk         (core_clk),
    .enable      (core_reset || forward),
    .test_enable (test_enable),
    .gated_clk   (bus_clock)
  );

  always_ff @(posedge bus_clock) begin
    if (core_reset) begin
      partition_quote_data <= 58'd0;
    end else begin
      partition_quote_data <= held_quote;
    end
  end

endmodule
