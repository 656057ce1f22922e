module expiry #(
  parameter int LANES = book_config::LANES,
  localparam int LANE_BITS = (LANES > 2) ? 2 : 1,
  localparam int ENTRY_BITS = LANE_BITS + 25
) (
  input  logic                    core_clk,
  input  logic                    ring_clk,
  input  logic                    core_reset,
  input  logic                    ring_reset,
  input  logic                    sweep_start,
  input  logic [15:0]             sweep_move,
  input  logic [29:0]             sweep_square,
  output logic                    sweep_ready,
  input  logic                    node_load,
  input  logic [191:0]            node_vector,
  input  logic                    quote_valid,
  input  logic [57:0]             quote_data,
  output logic                    quote_credit,
  output logic                    best_valid,
  input  logic                    best_taken,
  output logic [4*ENTRY_BITS-1:0] best_buy,
  output logic [4*ENTRY_BITS-1:0] best_sell,
  input  logic                    ring_in_valid,
  input  logic [31:0]             ring_in_data,
  output logic                    ring_out_valid,
  output logic [31:0]             ring_out_data,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [8:0]              scan_in,
  output logic [8:0]              scan_out
);

  localparam int SERIES_BITS = LANE_BITS + 8;

  // chains are stitched after placement
  assign scan_out = '0;

  logic test_enable;

  assign test_enable = scan_en || test_mode;

  // the top counts this register stage in its reset pipeline, so that the book leaves reset in one cycle
  logic core_reset_in;
  logic ring_reset_in;

  always_ff @(posedge core_clk) begin
    core_reset_in <= core_reset;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_in <= ring_reset;
  end

  // input registers
  logic        start_in;
  logic [15:0] move_in;
  logic [29:0] square_in;
  logic        quote_valid_in;
  logic [57:0] quote_data_in;
  logic        taken_in;

  always_ff @(posedge core_clk) begin
    if (core_reset_in) begin
      start_in <= 1'b0;
      quote_valid_in <= 1'b0;
      taken_in <= 1'b0;
    end else begin
      start_in <= sweep_start;
      quote_valid_in <= quote_valid;
      taken_in <= best_taken;
    end
  end

  always_ff @(posedge core_clk) begin
    move_in <= sweep_move;
    square_in <= sweep_square;
    quote_data_in <= quote_data;
  end

  // ring
  logic         request;
  logic         request_read;
  logic [9:0]   request_address;
  logic [15:0]  request_data;
  logic [127:0] request_stage;
  logic         acknowledge;
  logic         return_load;
  logic [127:0] return_data;

  ring_node #(
    .STAGE_WORDS (8),
    .HAS_RDATA   (0)
  ) u_ring_node (
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset_in),
    .core_reset      (core_reset_in),
    .in_valid        (ring_in_valid),
    .in_data         (ring_in_data),
    .out_valid       (ring_out_valid),
    .out_data        (ring_out_data),
    .request         (request),
    .request_read    (request_read),
    .request_address (request_address),
    .request_data    (request_data),
    .request_stage   (request_stage),
    .acknowledge     (acknowledge),
    .return_load     (return_load),
    .return_data     (return_data)
  );

  logic         op_valid;
  logic         op_read;
  logic [9:0]   op_address;
  logic [15:0]  op_data;
  logic [127:0] op_stage;
  logic         op_done;
  logic         op_return_load;
  logic [127:0] op_return_data;

  ring_core_port #(
    .STAGE_WORDS (8)
  ) u_ring_core_port (
    .core_clk        (core_clk),
    .core_reset      (core_reset_in),
    .request         (request),
    .request_read    (request_read),
    .request_address (request_address),
    .request_data    (request_data),
    .request_stage   (request_stage),
    .op_valid        (op_valid),
    .op_read         (op_read),
    .op_address      (op_address),
    .op_data         (op_data),
    .op_stage        (op_stage),
    .op_done         (op_done),
    .op_return_load  (op_return_load),
    .op_return_data  (op_return_data),
    .acknowledge     (acknowledge),
    .return_load     (return_load),
    .return_data     (return_data)
  );

  // control
  logic                 start_copy;
  logic                 list_ready;
  logic [LANES-1:0]     merge_write;
  logic [3*LANES-1:0]   quote_returns;
  logic [128*LANES-1:0] lane_record;
  logic                 sweep_read;
  logic [7:0]           sweep_address;
  logic                 read_copy;
  logic                 read_last;
  logic                 idle;
  logic [LANES-1:0]     record_write;
  logic [LANES-1:0]     record_read;
  logic [7:0]           record_address;
  logic                 clear_write;
  logic [7:0]           clear_address;
  logic [LANES-1:0]     quote_insert;
  logic                 list_move;

  sweep_control #(
    .LANES (LANES)
  ) u_sweep_control (
    .clk            (core_clk),
    .reset          (core_reset_in),
    .sweep_start    (start_in),
    .start_copy     (start_copy),
    .quote_valid    (quote_valid_in),
    .quote_lane     (quote_data_in[57:56]),
    .best_taken     (taken_in),
    .list_ready     (list_ready),
    .merge_write    (merge_write),
    .quote_returns  (quote_returns),
    .lane_record    (lane_record),
    .op_valid       (op_valid),
    .op_read        (op_read),
    .op_address     (op_address),
    .op_data        (op_data),
    .op_done        (op_done),
    .op_return_load (op_return_load),
    .op_return_data (op_return_data),
    .sweep_read     (sweep_read),
    .sweep_address  (sweep_address),
    .read_copy      (read_copy),
    .read_last      (read_last),
    .idle           (idle),
    .record_write   (record_write),
    .record_read    (record_read),
    .record_address (record_address),
    .clear_write    (clear_write),
    .clear_address  (clear_address),
    .quote_insert   (quote_insert),
    .list_move      (list_move),
    .best_valid     (best_valid),
    .sweep_ready    (sweep_ready),
    .quote_credit   (quote_credit)
  );

  // parameter and node vector copies
  logic         param_copy;
  logic         vector_copy;
  logic [15:0]  move;
  logic [29:0]  square;
  logic [191:0] vector;

  sweep_params u_sweep_params (
    .clk           (core_clk),
    .reset         (core_reset_in),
    .test_enable   (test_enable),
    .sweep_start   (start_in),
    .sweep_move    (move_in),
    .sweep_square  (square_in),
    .node_load     (node_load),
    .node_vector   (node_vector),
    .param_select  (param_copy),
    .vector_select (vector_copy),
    .start_copy    (start_copy),
    .move          (move),
    .square        (square),
    .vector        (vector)
  );

  // banks and lanes
  logic [LANES-1:0]             buy_valid;
  logic [LANES-1:0]             sell_valid;
  logic [17*LANES-1:0]          buy_edge;
  logic [17*LANES-1:0]          sell_edge;
  logic [SERIES_BITS*LANES-1:0] series;
  logic [LANES-1:0]             param_copies;
  logic [LANES-1:0]             vector_copies;
  logic [LANES-1:0]             edge_last;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic [127:0] read_word;
    logic [7:0]   edge_address;

    record_bank u_record_bank (
      .clk            (core_clk),
      .reset          (core_reset_in),
      .sweep_read     (sweep_read),
      .sweep_address  (sweep_address),
      .idle           (idle),
      .record_write   (record_write[lane]),
      .record_read    (record_read[lane]),
      .record_address (record_address),
      .record_data    (op_stage),
      .clear_write    (clear_write),
      .clear_address  (clear_address),
      .quote_valid    (quote_insert[lane]),
      .quote_address  (quote_data_in[55:48]),
      .quote_price    (quote_data_in[47:0]),
      .merge_write    (merge_write[lane]),
      .quote_returns  (quote_returns[3*lane +: 3]),
      .read_word      (read_word)
    );

    pricing_lane #(
      .LEAD (lane == 0)
    ) u_pricing_lane (
      .clk          (core_clk),
      .reset        (core_reset_in),
      .read_valid   (sweep_read),
      .read_address (sweep_address),
      .read_copy    (read_copy),
      .read_last    (read_last),
      .read_word    (read_word),
      .move         (move),
      .square       (square),
      .node_vector  (vector),
      .record       (lane_record[128*lane +: 128]),
      .param_copy   (param_copies[lane]),
      .vector_copy  (vector_copies[lane]),
      .buy_valid    (buy_valid[lane]),
      .sell_valid   (sell_valid[lane]),
      .buy_edge     (buy_edge[17*lane +: 17]),
      .sell_edge    (sell_edge[17*lane +: 17]),
      .edge_address (edge_address),
      .edge_last    (edge_last[lane])
    );

    assign series[SERIES_BITS*lane +: SERIES_BITS] = {LANE_BITS'(lane), edge_address};
  end

  // lanes run in step and only lane 0 drives the sweep tags, the others hold them at 0
  logic sweep_last;

  assign param_copy = |param_copies;
  assign vector_copy = |vector_copies;
  assign sweep_last = |edge_last;

  // sorter
  edge_sorter #(
    .LANES       (LANES),
    .SERIES_BITS (SERIES_BITS)
  ) u_edge_sorter (
    .clk              (core_clk),
    .reset            (core_reset_in),
    .buy_valid        (buy_valid),
    .buy_edge         (buy_edge),
    .sell_valid       (sell_valid),
    .sell_edge        (sell_edge),
    .candidate_series (series),
    .candidate_last   (sweep_last),
    .list_move        (list_move),
    .list_ready       (list_ready),
    .buy_list         (best_buy),
    .sell_list        (best_sell)
  );

endmodule
