module book (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  input  logic         tick_valid,
  // the flags and the sequence bits above the result's are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  tick_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic         tick_ready,
  input  logic         quote_valid,
  input  logic [63:0]  quote_data,
  output logic         quote_ready,
  output logic         result_valid,
  output logic [127:0] result_data,
  input  logic         result_ready,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  localparam int LANES = book_config::LANES;
  localparam int LANE_BITS = (LANES == 3) ? 2 : 1;
  localparam int PARTITION_BITS = LANE_BITS + 25;
  localparam int ENTRY_BITS = PARTITION_BITS + 3;
  localparam int SEQUENCE_BITS = 128 - 4 * ENTRY_BITS;

  logic test_enable;

  logic       west_reset;
  logic [3:0] column_reset;
  logic       east_reset;
  logic       ring_reset;
  logic [7:0] partition_core_reset;
  logic [7:0] partition_ring_reset;

  logic                     parameter_hold;
  logic                     sequence_valid;
  logic [SEQUENCE_BITS-1:0] sequence_number;
  logic signed [15:0]       next_move;
  logic signed [15:0]       move;
  logic                     square_valid;
  logic [29:0]              square;
  logic                     result_delivered;

  logic [3:0]                    sequence_feed_valid;
  logic [3:0][SEQUENCE_BITS-1:0] sequence_feed;
  logic [3:0]                    sequence_spine_valid;
  logic [3:0][SEQUENCE_BITS-1:0] sequence_spine;
  logic [3:0]                    delivered_feed;
  logic [3:0]                    delivered_spine;

  logic        request;
  logic        request_read;
  logic [9:0]  request_address;
  logic [15:0] request_data;
  logic [15:0] request_stage;
  logic        acknowledge;
  logic        return_load;
  logic [15:0] return_data;
  logic        op_valid;
  logic        op_read;
  logic [9:0]  op_address;
  logic [15:0] op_data;
  // only STAGE[7:0] is used, as spot 23:16
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0] op_stage;
  // verilator lint_on UNUSEDSIGNAL
  logic        op_done;
  logic [15:0] op_return_data;

  logic [23:0]  spot;
  logic         configured;
  logic [383:0] interp_vector;
  logic [7:0]   interp_load;

  logic         sweep_ready_all;
  logic         sweep_start;
  logic [15:0]  sweep_move;
  logic [29:0]  sweep_square;
  logic         sweep_clock;
  logic [383:0] node_vector;
  logic [7:0]   node_load;
  logic         node_clock;

  logic [7:0]  partition_quote_valid;
  logic [57:0] partition_quote_data;
  logic [7:0]  quote_credit;
  logic [7:6]  credit_spine3;
  logic [7:4]  credit_spine2;
  logic [7:2]  credit_spine1;
  logic [7:0]  credit_spine0;

  logic [7:0]                       sweep_ready;
  logic [7:0]                       best_valid;
  logic [7:0]                       best_taken;
  logic [7:0][4*PARTITION_BITS-1:0] best_buy;
  logic [7:0][4*PARTITION_BITS-1:0] best_sell;

  logic                    list_full;
  logic                    list_taken;
  logic [4*ENTRY_BITS-1:0] list_buy;
  logic [4*ENTRY_BITS-1:0] list_sell;

  logic [8:0]       ring_valid;
  logic [8:0][31:0] ring_data;
  // the last partition's scan_out is left open until the chains are stitched
  // verilator lint_off UNUSEDSIGNAL
  logic [8:0][8:0]  chain;
  // verilator lint_on UNUSEDSIGNAL

  assign test_enable = scan_en || test_mode;

  // resets
  reset_control u_reset_control (
    .core_clk             (core_clk),
    .ring_clk             (ring_clk),
    .core_rst_n           (core_rst_n),
    .ring_rst_n           (ring_rst_n),
    .west_reset           (west_reset),
    .column_reset         (column_reset),
    .east_reset           (east_reset),
    .ring_reset           (ring_reset),
    .partition_core_reset (partition_core_reset),
    .partition_ring_reset (partition_ring_reset)
  );

  // ticks
  tick_ingress #(
    .SEQUENCE_BITS (SEQUENCE_BITS)
  ) u_tick_ingress (
    .core_clk         (core_clk),
    .core_reset       (west_reset),
    .tick_valid       (tick_valid),
    .tick_price       (tick_data[23:0]),
    .tick_sequence    (tick_data[24 +: SEQUENCE_BITS]),
    .tick_ready       (tick_ready),
    .spot             (spot),
    .configured       (configured),
    .sweep_ready_all  (sweep_ready_all),
    .result_delivered (delivered_spine[0]),
    .parameter_hold   (parameter_hold),
    .sequence_valid   (sequence_valid),
    .sequence_number  (sequence_number),
    .next_move        (next_move),
    .move             (move),
    .square_valid     (square_valid),
    .square           (square)
  );

  // top ring node, hop 0
  ring_node #(
    .STAGE_WORDS (1),
    .HAS_RDATA   (1)
  ) u_ring_node (
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .core_reset      (west_reset),
    .in_valid        (ring_in_valid),
    .in_data         (ring_in_data),
    .out_valid       (ring_valid[0]),
    .out_data        (ring_data[0]),
    .request         (request),
    .request_read    (request_read),
    .request_address (request_address),
    .request_data    (request_data),
    .request_stage   (request_stage),
    .acknowledge     (acknowledge),
    .return_load     (return_load),
    .return_data     (return_data)
  );

  ring_core_port #(
    .STAGE_WORDS (1)
  ) u_ring_core_port (
    .core_clk        (core_clk),
    .core_reset      (west_reset),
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
    .op_return_load  (1'b0),
    .op_return_data  (op_return_data),
    .acknowledge     (acknowledge),
    .return_load     (return_load),
    .return_data     (return_data)
  );

  // surface and interpolation
  surface_interp u_surface_interp (
    .core_clk       (core_clk),
    .core_reset     (west_reset),
    .test_enable    (test_enable),
    .op_valid       (op_valid),
    .op_read        (op_read),
    .op_address     (op_address),
    .op_data        (op_data),
    .op_stage       (op_stage[7:0]),
    .op_done        (op_done),
    .op_return_data (op_return_data),
    .parameter_hold (parameter_hold),
    .tick_start     (sequence_valid),
    .move           (next_move),
    .spot           (spot),
    .configured     (configured),
    .node_vector    (interp_vector),
    .node_load      (interp_load)
  );

  // sweep bus spine
  always_ff @(posedge core_clk) begin
    if (west_reset) begin
      sweep_ready_all <= 1'b0;
      sweep_start <= 1'b0;
    end else begin
      sweep_ready_all <= &sweep_ready;
      sweep_start <= square_valid;
    end
  end

  clock_gate u_sweep_gate (
    .clk         (core_clk),
    .enable      (west_reset || square_valid),
    .test_enable (test_enable),
    .gated_clk   (sweep_clock)
  );

  always_ff @(posedge sweep_clock) begin
    if (west_reset) begin
      sweep_move <= 16'd0;
      sweep_square <= 30'd0;
    end else begin
      sweep_move <= move;
      sweep_square <= square;
    end
  end

  // node bus spine
  always_ff @(posedge core_clk) begin
    if (west_reset) begin
      node_load <= 8'd0;
    end else begin
      node_load <= interp_load;
    end
  end

  clock_gate u_node_gate (
    .clk         (core_clk),
    .enable      (west_reset || interp_load != 8'd0),
    .test_enable (test_enable),
    .gated_clk   (node_clock)
  );

  always_ff @(posedge node_clock) begin
    if (west_reset) begin
      node_vector <= 384'd0;
    end else begin
      node_vector <= interp_vector;
    end
  end

  // quotes
  quote_router u_quote_router (
    .core_clk              (core_clk),
    .core_reset            (west_reset),
    .test_enable           (test_enable),
    .quote_valid           (quote_valid),
    .quote_data            (quote_data),
    .quote_ready           (quote_ready),
    .credit_returned       (credit_spine0),
    .partition_quote_valid (partition_quote_valid),
    .partition_quote_data  (partition_quote_data)
  );

  // credit spine
  // a returned credit moves one column west per cycle, so the credits of
  // column c reach the quote router after c + 1 stages
  always_ff @(posedge core_clk) begin
    if (column_reset[3]) begin
      credit_spine3 <= 2'd0;
    end else begin
      credit_spine3 <= quote_credit[7:6];
    end
  end

  always_ff @(posedge core_clk) begin
    if (column_reset[2]) begin
      credit_spine2 <= 4'd0;
    end else begin
      credit_spine2 <= {credit_spine3, quote_credit[5:4]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (column_reset[1]) begin
      credit_spine1 <= 6'd0;
    end else begin
      credit_spine1 <= {credit_spine2, quote_credit[3:2]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (column_reset[0]) begin
      credit_spine0 <= 8'd0;
    end else begin
      credit_spine0 <= {credit_spine1, quote_credit[1:0]};
    end
  end

  // merge
  merge_chain #(
    .LANE_BITS (LANE_BITS)
  ) u_merge_chain (
    .core_clk     (core_clk),
    .column_reset (column_reset),
    .east_reset   (east_reset),
    .test_enable  (test_enable),
    .best_valid   (best_valid),
    .best_buy     (best_buy),
    .best_sell    (best_sell),
    .best_taken   (best_taken),
    .list_full    (list_full),
    .list_buy     (list_buy),
    .list_sell    (list_sell),
    .list_taken   (list_taken)
  );

  // sequence and delivery spines
  // the sequence number runs east and the delivery pulse west, one stage per
  // column, so that neither crosses the die in one cycle
  assign sequence_feed_valid = {sequence_spine_valid[2:0], sequence_valid};
  assign sequence_feed = {sequence_spine[2:0], sequence_number};
  assign delivered_feed = {result_delivered, delivered_spine[3:1]};

  for (genvar c = 0; c < 4; c++) begin : g_spine
    always_ff @(posedge core_clk) begin
      if (column_reset[c]) begin
        sequence_spine_valid[c] <= 1'b0;
        sequence_spine[c] <= '0;
        delivered_spine[c] <= 1'b0;
      end else begin
        sequence_spine_valid[c] <= sequence_feed_valid[c];
        sequence_spine[c] <= sequence_feed[c];
        delivered_spine[c] <= delivered_feed[c];
      end
    end
  end

  // results
  result_register #(
    .ENTRY_BITS    (ENTRY_BITS),
    .SEQUENCE_BITS (SEQUENCE_BITS)
  ) u_result_register (
    .core_clk         (core_clk),
    .core_reset       (east_reset),
    .test_enable      (test_enable),
    .sequence_push    (sequence_spine_valid[3]),
    .sequence_number  (sequence_spine[3]),
    .list_full        (list_full),
    .list_buy         (list_buy),
    .list_sell        (list_sell),
    .list_taken       (list_taken),
    .result_valid     (result_valid),
    .result_data      (result_data),
    .result_ready     (result_ready),
    .result_delivered (result_delivered)
  );

  // partitions
  expiry u_expiry0 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_reset     (partition_core_reset[0]),
    .ring_reset     (partition_ring_reset[0]),
    .sweep_start    (sweep_start),
    .sweep_move     (sweep_move),
    .sweep_square   (sweep_square),
    .sweep_ready    (sweep_ready[0]),
    .node_load      (node_load[0]),
    .node_vector    (node_vector[0 +: 192]),
    .quote_valid    (partition_quote_valid[0]),
    .quote_data     (partition_quote_data),
    .quote_credit   (quote_credit[0]),
    .best_valid     (best_valid[0]),
    .best_taken     (best_taken[0]),
    .best_buy       (best_buy[0]),
    .best_sell      (best_sell[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (chain[0]),
    .scan_out       (chain[1])
  );

  expiry u_expiry1 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_reset     (partition_core_reset[1]),
    .ring_reset     (partition_ring_reset[1]),
    .sweep_start    (sweep_start),
    .sweep_move     (sweep_move),
    .sweep_square   (sweep_square),
    .sweep_ready    (sweep_ready[1]),
    .node_load      (node_load[1]),
    .node_vector    (node_vector[192 +: 192]),
    .quote_valid    (partition_quote_valid[1]),
    .quote_data     (partition_quote_data),
    .quote_credit   (quote_credit[1]),
    .best_valid     (best_valid[1]),
    .best_taken     (best_taken[1]),
    .best_buy       (best_buy[1]),
    .best_sell      (best_sell[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (chain[1]),
    .scan_out       (chain[2])
  );

  expiry u_expiry2 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_reset     (partition_core_reset[2]),
    .ring_reset     (partition_ring_reset[2]),
    .sweep_start    (sweep_start),
    .sweep_move     (sweep_move),
    .sweep_square   (sweep_square),
    .sweep_ready    (sweep_ready[2]),
    .node_load      (node_load[2]),
    .node_vector    (node_vector[0 +: 192]),
    .quote_valid    (partition_quote_valid[2]),
    .quote_data     (partition_quote_data),
    .quote_credit   (quote_credit[2]),
    .best_valid     (best_valid[2]),
    .best_taken     (best_taken[2]),
    .best_buy       (best_buy[2]),
    .best_sell      (best_sell[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (chain[2]),
    .scan_out       (chain[3])
  );

  expiry u_expiry3 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_reset     (partition_core_reset[3]),
    .ring_reset     (partition_ring_reset[3]),
    .sweep_start    (sweep_start),
    .sweep_move     (sweep_move),
    .sweep_square   (sweep_square),
    .sweep_ready    (sweep_ready[3]),
    .node_load      (node_load[3]),
    .node_vector    (node_vector[192 +: 192]),
    .quote_valid    (partition_quote_valid[3]),
    .quote_data     (partition_quote_data),
    .quote_credit   (quote_credit[3]),
    .best_valid     (best_valid[3]),
    .best_taken     (best_taken[3]),
    .best_buy       (best_buy[3]),
    .best_sell      (best_sell[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (chain[3]),
    .scan_out       (chain[4])
  );

  expiry u_expiry4 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_reset     (partition_core_reset[4]),
    .ring_reset     (partition_ring_reset[4]),
    .sweep_start    (sweep_start),
    .sweep_move     (sweep_move),
    .sweep_square   (sweep_square),
    .sweep_ready    (sweep_ready[4]),
    .node_load      (node_load[4]),
    .node_vector    (node_vector[0 +: 192]),
    .quote_valid    (partition_quote_valid[4]),
    .quote_data     (partition_quote_data),
    .quote_credit   (quote_credit[4]),
    .best_valid     (best_valid[4]),
    .best_taken     (best_taken[4]),
    .best_buy       (best_buy[4]),
    .best_sell      (best_sell[4]),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_data   (ring_data[4]),
    .ring_out_valid (ring_valid[5]),
    .ring_out_data  (ring_data[5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (chain[4]),
    .scan_out       (chain[5])
  );

  expiry u_expiry5 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_reset     (partition_core_reset[5]),
    .ring_reset     (partition_ring_reset[5]),
    .sweep_start    (sweep_start),
    .sweep_move     (sweep_move),
    .sweep_square   (sweep_square),
    .sweep_ready    (sweep_ready[5]),
    .node_load      (node_load[5]),
    .node_vector    (node_vector[192 +: 192]),
    .quote_valid    (partition_quote_valid[5]),
    .quote_data     (partition_quote_data),
    .quote_credit   (quote_credit[5]),
    .best_valid     (best_valid[5]),
    .best_taken     (best_taken[5]),
    .best_buy       (best_buy[5]),
    .best_sell      (best_sell[5]),
    .ring_in_valid  (ring_valid[5]),
    .ring_in_data   (ring_data[5]),
    .ring_out_valid (ring_valid[6]),
    .ring_out_data  (ring_data[6]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (chain[5]),
    .scan_out       (chain[6])
  );

  expiry u_expiry6 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_reset     (partition_core_reset[6]),
    .ring_reset     (partition_ring_reset[6]),
    .sweep_start    (sweep_start),
    .sweep_move     (sweep_move),
    .sweep_square   (sweep_square),
    .sweep_ready    (sweep_ready[6]),
    .node_load      (node_load[6]),
    .node_vector    (node_vector[0 +: 192]),
    .quote_valid    (partition_quote_valid[6]),
    .quote_data     (partition_quote_data),
    .quote_credit   (quote_credit[6]),
    .best_valid     (best_valid[6]),
    .best_taken     (best_taken[6]),
    .best_buy       (best_buy[6]),
    .best_sell      (best_sell[6]),
    .ring_in_valid  (ring_valid[6]),
    .ring_in_data   (ring_data[6]),
    .ring_out_valid (ring_valid[7]),
    .ring_out_data  (ring_data[7]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (chain[6]),
    .scan_out       (chain[7])
  );

  expiry u_expiry7 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_reset     (partition_core_reset[7]),
    .ring_reset     (partition_ring_reset[7]),
    .sweep_start    (sweep_start),
    .sweep_move     (sweep_move),
    .sweep_square   (sweep_square),
    .sweep_ready    (sweep_ready[7]),
    .node_load      (node_load[7]),
    .node_vector    (node_vector[192 +: 192]),
    .quote_valid    (partition_quote_valid[7]),
    .quote_data     (partition_quote_data),
    .quote_credit   (quote_credit[7]),
    .best_valid     (best_valid[7]),
    .best_taken     (best_taken[7]),
    .best_buy       (best_buy[7]),
    .best_sell      (best_sell[7]),
    .ring_in_valid  (ring_valid[7]),
    .ring_in_data   (ring_data[7]),
    .ring_out_valid (ring_valid[8]),
    .ring_out_data  (ring_data[8]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (chain[7]),
    .scan_out       (chain[8])
  );

  // ring output stage
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 32'd0;
    end else begin
      ring_out_valid <= ring_valid[8];
      ring_out_data <= ring_data[8];
    end
  end

  // scan chains are stitched after placement
  // the top's own chain segments will end on these gates, which hold the first partition's
  // scan inputs at 0 outside shift, as here, so the stitched netlist matches the RTL
  assign chain[0] = scan_in & {9{scan_en}};
  assign scan_out = 9'd0;

endmodule
