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
  input  logic               tick_start,
  input  logic signed [15:0] move,  // valid with tick_start, one cycle ahead of its register
  output logic [23:0]        spot,
  output logic               configured,
  output logic [383:0]       node_vector,
  output logic [7:0]         node_load
);

  localparam logic [9:0] SPOT_ADDRESS = 10'h080;
  localparam logic [9:0] SPOT_HIGH_ADDRESS = 10'h081;
  localparam logic [9:0] SPACING_ADDRESS = 10'h082;
  localparam logic [9:0] CONFIG_ADDRESS = 10'h083;

  logic [3:0]  spacing;

  logic        op_pending;
  logic        execute;
  logic        write;
  logic        surface_access;
  logic        read_surface;
  logic        surface_reading;
  logic        surface_sliding;
  logic [127:0] surface_write;

  logic [7:0][15:0][11:0] rows;

  logic signed [15:0] scaled_move;
  logic signed [11:0] coarse_shift;
  logic signed [4:0]  node_shift;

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

  // a surface read takes two more cycles, to load the selects and to slide
  // the row before the interpolator runs it
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      op_pending <= 1'b0;
      op_done <= 1'b0;
      surface_reading <= 1'b0;
      surface_sliding <= 1'b0;
    end else begin
      op_done <= (execute && !read_surface) || surface_sliding;
      surface_reading <= read_surface;
      surface_sliding <= surface_reading;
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

  // node shift and fraction
  assign scaled_move = move >>> spacing;
  assign coarse_shift = scaled_move[15:4];

  always_comb begin
    if (coarse_shift > 12'sd15) begin
      node_shift = 5'sd15;
    end else if (coarse_shift < -12'sd16) begin
      node_shift = -5'sd16;
    end else begin
      node_shift = coarse_shift[4:0];
    end
  end

  // interpolation halves, even expiry low and odd expiry high
  // each pair goes through three stages: its row is selected and registered,
  // the row is slid by k and registered, and the slid row is interpolated
  // into the pair register. tick_start comes with the tick register's cycle,
  // one before the move register is loaded, so the three stages end in the
  // same cycle as the two did from the move register
  // a surface read goes through as node 0, with its node as the shift and
  // fraction 0. reads wait while a tick is interpolated, so the two never
  // load the selects together
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [3:0]        next_pair;
    logic [3:0]        pair_select;
    logic [3:0]        slid_select;
    logic [15:0][11:0] selected_row;
    logic [15:0][11:0] pair_row;
    logic              row_clock;
    logic [1:0][4:0]   slide_amount;
    logic [3:0][3:0]   unit_fraction;
    logic [16:0][11:0] slid;
    logic [16:0][11:0] slid_row;
    logic [15:0][3:0]  slid_fraction;
    logic              slid_clock;
    logic [15:0][11:0] values;
    logic [15:0][11:0] pair_values;
    logic              pair_clock;

    // selects, loaded the cycle before their pair's row is slid
    always_comb begin
      if (tick_start) begin
        next_pair = 4'b0001;
      end else if (read_surface) begin
        next_pair = 4'b0001 << op_address[6:5];
      end else if (surface_reading) begin
        next_pair = 4'd0;
      end else begin
        next_pair = {pair_select[2:0], 1'b0};
      end
    end

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        pair_select <= 4'd0;
        slid_select <= 4'd0;
      end else begin
        pair_select <= next_pair;
        slid_select <= pair_select;
      end
    end

    // the slide amount has a copy for each 6-bit slice of the row and the
    // fraction one for each group of four units. a single register would
    // drive some 400 loads spread over the west column
    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        slide_amount <= '0;
        unit_fraction <= '0;
      end else if (tick_start) begin
        slide_amount <= {2{~node_shift[4], node_shift[3:0]}};
        unit_fraction <= {4{scaled_move[3:0]}};
      end else if (read_surface) begin
        slide_amount <= {2{1'b1, op_address[3:0]}};
        unit_fraction <= '0;
      end
    end

    // pair row
    // the surface fills the west column, so its wires to the row select get
    // a cycle of their own instead of sharing one with the slide
    always_comb begin
      selected_row = '0;
      for (int j = 0; j < 4; j++) begin
        if (next_pair[j]) begin
          selected_row = selected_row | rows[2 * j + h];
        end
      end
    end

    clock_gate u_row_gate (
      .clk         (core_clk),
      .enable      (core_reset || next_pair != 4'd0),
      .test_enable (test_enable),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      if (core_reset) begin
        pair_row <= '0;
      end else begin
        pair_row <= selected_row;
      end
    end

    // slide by slices
    // the masked bits of each slice are constant and fold away
    always_comb begin
      slid = '0;
      for (int b = 0; b < 2; b++) begin
        slid = slid | slide(pair_row & {16{12'h03f << (6 * b)}}, slide_amount[b]);
      end
    end

    // slid row, with the fraction that goes with it: a copy for each unit,
    // since one copy for four units drove some 45 gates a bit
    clock_gate u_slid_gate (
      .clk         (core_clk),
      .enable      (core_reset || pair_select != 4'd0),
      .test_enable (test_enable),
      .gated_clk   (slid_clock)
    );

    always_ff @(posedge slid_clock) begin
      if (core_reset) begin
        slid_row <= '0;
        slid_fraction <= '0;
      end else begin
        slid_row <= slid;
        for (int i = 0; i < 16; i++) begin
          slid_fraction[i] <= unit_fraction[i / 4];
        end
      end
    end

    // interpolation units
    for (genvar i = 0; i < 16; i++) begin : g_node
      interp_unit u_unit (
        .low      (slid_row[i]),
        .high     (slid_row[i + 1]),
        .fraction (slid_fraction[i]),
        .value    (values[i])
      );
    end

    // pair register
    clock_gate u_pair_gate (
      .clk         (core_clk),
      .enable      (core_reset || slid_select != 4'd0),
      .test_enable (test_enable),
      .gated_clk   (pair_clock)
    );

    always_ff @(posedge pair_clock) begin
      if (core_reset) begin
        pair_values <= '0;
      end else begin
        pair_values <= values;
      end
    end

    assign node_vector[192 * h +: 192] = pair_values;

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        for (int j = 0; j < 4; j++) begin
          node_load[2 * j + h] <= 1'b0;
        end
      end else begin
        for (int j = 0; j < 4; j++) begin
          node_load[2 * j + h] <= slid_select[j] && !surface_sliding;
        end
      end
    end
  end

endmodule
