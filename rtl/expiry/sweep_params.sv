module sweep_params (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         sweep_start,
  input  logic [15:0]  sweep_move,
  input  logic [29:0]  sweep_square,
  input  logic         node_load,
  input  logic [191:0] node_vector,
  input  logic         param_select,
  input  logic         vector_select,
  output logic         start_copy,
  output logic [15:0]  move,
  output logic [29:0]  square,
  output logic [191:0] vector
);

  logic fill_copy;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_copy <= 1'b0;
    end else if (sweep_start) begin
      fill_copy <= !fill_copy;
    end
  end

  assign start_copy = fill_copy;

  // node_load comes straight from its pin, because the last pair reaches the
  // partition one cycle before the first record selects its nodes
  logic vector_target;

  // the vector goes to the copy of the latest sweep, and fill_copy moves on only after the start cycle
  assign vector_target = sweep_start ? fill_copy : !fill_copy;

  for (genvar c = 0; c < 2; c++) begin : copy
    logic         param_enable;
    logic         vector_enable;
    logic         param_clock;
    logic         vector_clock;
    logic [15:0]  stored_move;
    logic [29:0]  stored_square;
    logic [191:0] stored_vector;

    assign param_enable = sweep_start && (fill_copy == 1'(c));
    assign vector_enable = node_load && (vector_target == 1'(c));

    clock_gate u_param_gate (
      .clk         (clk),
      .enable      (param_enable),
      .test_enable (test_enable),
      .gated_clk   (param_clock)
    );

    clock_gate u_vector_gate (
      .clk         (clk),
      .enable      (vector_enable),
      .test_enable (test_enable),
      .gated_clk   (vector_clock)
    );

    always_ff @(posedge param_clock) begin
      stored_move <= sweep_move;
      stored_square <= sweep_square;
    end

    always_ff @(posedge vector_clock) begin
      stored_vector <= node_vector;
    end
  end

  // selected copies
  always_ff @(posedge clk) begin
    move <= param_select ? copy[1].stored_move : copy[0].stored_move;
    square <= param_select ? copy[1].stored_square : copy[0].stored_square;
  end

  assign vector = vector_select ? copy[1].stored_vector : copy[0].stored_vector;

endmodule
