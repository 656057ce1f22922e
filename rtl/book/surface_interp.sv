module surface_interp (
  input  logic               core_clk,
  input  logic               core_reset,
  input  logic               test_enable,
  input  logic               op_valid,
  input  logic               op_read,
  input  logic [9:0]         op_address,
  input  logic [15:0]        op_data,
  input  logic [7:0]         op_stage,
  output logic               op_done,
  output logic [15:0]        op_return_data,
  input  logic               parameter_hold,
  input  logic               interp_start,
  input  logic signed [4:0]  node_shift,
  input  logic [3:0]         fraction,
  output logic [23:0]        spot,
  output logic [3:0]         spacing,
  output logic               configured,
  output logic [383:0]       node_vector,
  output logic [7:0]         node_load
);

  localparam logic [9:0] SPOT_ADDRESS = 10'h080;
  localparam logic [9:0] SPOT_HIGH_ADDRESS = 10'h081;
  localparam logic [9:0] SPACING_ADDRESS = 10'h082;
  localparam logic [9:0] CONFIG_ADDRESS = 10'h083;

  logic        op_pending;
  logic        execute;
  logic        write;
  logic        surface_access;
  logic        read_surface;
  logic [127:0] surface_write;

  logic [7:0][15:0][11:0] rows;

  logic [3:1]  phase;
  logic [3:0]  tick_select;
  logic        tick_active;
  logic [3:0]  pair_select;
  logic [4:0]  slide_amount;
  logic [3:0]  unit_fraction;
  logic [1:0][15:0][11:0] selected_rows;
  logic [1:0][16:0][11:0] slid;
  logic [1:0][15:0][11:0] values;
  logic        result_clock;

  // extends the row by its end nodes and shifts it down by amount, so that
  // entry i is node clamp(i + amount - 16)
  function automatic logic [16:0][11:0] slide(input logic [15:0][11:0] row, input logic [4:0] amount);
    logic [47:0][11:0] stage;
    for (int m = 0; m < 48; m++) begin
      stage[m] = row[(m < 16) ? 0 : ((m > 31) ? 15 : m - 16)];
    end
    for (int b = 4; b >= 0; b--) begin
      if (amount[b]) begin
        for (int m = 0; m + (1 << b) < 48; m++) begin
          stage[m] = stage[m + (1 << b)];
        end
      end
    end
    return stage[16:0];
  endfunction

  // core operations from the ring
  assign surface_access = op_address[9:7] == 3'd0;
  assign execute = op_pending && !parameter_hold;
  assign write = execute && !op_read;
  assign read_surface = execute && op_read && surface_access;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      op_pending <= 1'b0;
      op_done <= 1'b0;
    end else begin
      op_done <= execute;
      if (op_valid) begin
        op_pending <= 1'b1;
      end else if (execute) begin
        op_pending <= 1'b0;
      end
    end
  end

  always_comb begin
    op_return_data = 16'd0;
    if (surface_access) begin
      op_return_data = {4'd0, op_address[4] ? node_vector[192 +: 12] : node_vector[0 +: 12]};
    end else if (op_address == SPOT_ADDRESS) begin
      op_return_data = spot[15:0];
    end else if (op_address == SPOT_HIGH_ADDRESS) begin
      op_return_data = {8'd0, spot[23:16]};
    end else if (op_address == SPACING_ADDRESS) begin
      op_return_data = {12'd0, spacing};
    end else if (op_address == CONFIG_ADDRESS) begin
      op_return_data = {15'd0, configured};
    end
  end

  // spot, spacing and configured bit
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      spot <= 24'd0;
      spacing <= 4'd0;
      configured <= 1'b0;
    end else if (write) begin
      if (op_address == SPOT_ADDRESS) begin
        spot <= {op_stage, op_data};
      end
      if (op_address == SPACING_ADDRESS) begin
        spacing <= op_data[3:0];
      end
      if (op_address == CONFIG_ADDRESS) begin
        configured <= op_data[0];
      end
    end
  end

  // surface, one clock gate per node
  for (genvar n = 0; n < 128; n++) begin : g_surface
    logic        node_clock;
    logic [11:0] surface;

    assign surface_write[n] = write && surface_access && op_address[6:0] == 7'(n);

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (core_reset || surface_write[n]),
      .test_enable (test_enable),
      .gated_clk   (node_clock)
    );

    always_ff @(posedge node_clock) begin
      if (core_reset) begin
        surface <= 12'd0;
      end else begin
        surface <= op_data[11:0];
      end
    end

    assign rows[n / 16][n % 16] = surface;
  end

  // pair sequence
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      phase <= 3'd0;
    end else begin
      phase <= {phase[2:1], interp_start};
    end
  end

  assign tick_select = {phase, interp_start};

  // a surface read runs through the interpolator with node shift set to
  // the node and fraction 0, and comes back as node 0. reads wait while a
  // tick is interpolated, so the selects need only the tick's own registers
  assign tick_active = tick_select != 4'd0;

  always_comb begin
    if (tick_active) begin
      pair_select = tick_select;
      slide_amount = {~node_shift[4], node_shift[3:0]};
      unit_fraction = fraction;
    end else begin
      pair_select = 4'd1 << op_address[6:5];
      slide_amount = {1'b1, op_address[3:0]};
      unit_fraction = 4'd0;
    end
  end

  // row select
  always_comb begin
    selected_rows = '0;
    for (int j = 0; j < 4; j++) begin
      if (pair_select[j]) begin
        selected_rows[0] = selected_rows[0] | rows[2 * j];
        selected_rows[1] = selected_rows[1] | rows[2 * j + 1];
      end
    end
  end

  // interpolation units
  for (genvar h = 0; h < 2; h++) begin : g_half
    assign slid[h] = slide(selected_rows[h], slide_amount);

    for (genvar i = 0; i < 16; i++) begin : g_node
      interp_unit u_unit (
        .low      (slid[h][i]),
        .high     (slid[h][i + 1]),
        .fraction (unit_fraction),
        .value    (values[h][i])
      );
    end
  end

  // pair register
  clock_gate u_result_gate (
    .clk         (core_clk),
    .enable      (core_reset || tick_active || read_surface),
    .test_enable (test_enable),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock) begin
    if (core_reset) begin
      node_vector <= '0;
    end else begin
      node_vector <= values;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      node_load <= 8'd0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        node_load[2 * j] <= tick_select[j];
        node_load[2 * j + 1] <= tick_select[j];
      end
    end
  end

endmodule
