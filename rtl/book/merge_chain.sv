module merge_chain #(
  parameter  int LANE_BITS = 1,
  localparam int PARTITION_BITS = LANE_BITS + 25,
  localparam int ENTRY_BITS = PARTITION_BITS + 3
) (
  input  logic                            core_clk,
  input  logic [3:0]                      column_reset,
  input  logic                            east_reset,
  input  logic                            test_enable,
  input  logic [7:0]                      best_valid,
  input  logic [7:0][4*PARTITION_BITS-1:0] best_buy,
  input  logic [7:0][4*PARTITION_BITS-1:0] best_sell,
  output logic [7:0]                      best_taken,
  output logic                            list_full,
  output logic [4*ENTRY_BITS-1:0]         list_buy,
  output logic [4*ENTRY_BITS-1:0]         list_sell,
  input  logic                            list_taken
);

  logic [7:0]                    waiting;
  logic [7:0]                    offered;
  logic [7:0][4*ENTRY_BITS-1:0]  series_buy;
  logic [7:0][4*ENTRY_BITS-1:0]  series_sell;

  logic [3:0]                    column_capture;
  logic [3:0]                    column_taken;
  logic [3:0]                    column_full;
  logic [3:0]                    column_ready;
  logic [3:2]                    column_age;
  logic                          column_older;
  logic [3:0][4*ENTRY_BITS-1:0]  column_buy;
  logic [3:0][4*ENTRY_BITS-1:0]  column_sell;

  logic [3:1]                    chain_capture;
  logic [3:1]                    chain_taken;
  logic [3:0]                    chain_full;
  logic [3:0][4*ENTRY_BITS-1:0]  chain_buy;
  logic [3:0][4*ENTRY_BITS-1:0]  chain_sell;

  logic                          wire_capture;
  logic                          wire_clock;

  // series numbers and the capture stage
  // each partition's list is registered at the top in front of the merge, so
  // the path from a partition's list register ends at the partition's pins
  // and the merge starts from a register of its own. empty entries tie and
  // ties go to the first list, so every empty entry of a result comes from
  // expiry 0 and already has series 0
  logic [7:0]                    load;
  logic [7:0]                    held;
  logic [7:0]                    held_clock;
  logic [7:0][4*PARTITION_BITS-1:0] held_buy;
  logic [7:0][4*PARTITION_BITS-1:0] held_sell;

  for (genvar e = 0; e < 8; e++) begin : g_partition
    for (genvar k = 0; k < 4; k++) begin : g_entry
      assign series_buy[e][k*ENTRY_BITS +: ENTRY_BITS] = {3'(e), held_buy[e][k*PARTITION_BITS +: PARTITION_BITS]};
      assign series_sell[e][k*ENTRY_BITS +: ENTRY_BITS] = {3'(e), held_sell[e][k*PARTITION_BITS +: PARTITION_BITS]};
    end

    // a list stays offered for a few cycles after best_taken, so it is not
    // taken again until best_valid has been seen low
    assign load[e] = best_valid[e] && !waiting[e] && !held[e];

    always_ff @(posedge core_clk) begin
      if (column_reset[e / 2]) begin
        waiting[e] <= 1'b0;
      end else if (load[e]) begin
        waiting[e] <= 1'b1;
      end else if (!best_valid[e]) begin
        waiting[e] <= 1'b0;
      end
    end

    always_ff @(posedge core_clk) begin
      if (column_reset[e / 2]) begin
        held[e] <= 1'b0;
      end else if (load[e]) begin
        held[e] <= 1'b1;
      end else if (column_capture[e / 2]) begin
        held[e] <= 1'b0;
      end
    end

    always_ff @(posedge core_clk) begin
      if (column_reset[e / 2]) begin
        best_taken[e] <= 1'b0;
      end else begin
        best_taken[e] <= load[e];
      end
    end

    clock_gate u_held_gate (
      .clk         (core_clk),
      .enable      (column_reset[e / 2] || load[e]),
      .test_enable (test_enable),
      .gated_clk   (held_clock[e])
    );

    always_ff @(posedge held_clock[e]) begin
      if (column_reset[e / 2]) begin
        held_buy[e] <= '0;
        held_sell[e] <= '0;
      end else begin
        held_buy[e] <= best_buy[e];
        held_sell[e] <= best_sell[e];
      end
    end

    assign offered[e] = held[e];
  end

  // column nodes, south row first
  for (genvar c = 0; c < 4; c++) begin : g_column
    merge_node #(
      .ENTRY_BITS (ENTRY_BITS)
    ) u_column (
      .core_clk    (core_clk),
      .core_reset  (column_reset[c]),
      .test_enable (test_enable),
      .first_full  (offered[2 * c]),
      .first_buy   (series_buy[2 * c]),
      .first_sell  (series_sell[2 * c]),
      .second_full (offered[2 * c + 1]),
      .second_buy  (series_buy[2 * c + 1]),
      .second_sell (series_sell[2 * c + 1]),
      .capture     (column_capture[c]),
      .taken       (column_taken[c]),
      .full        (column_full[c]),
      .buy         (column_buy[c]),
      .sell        (column_sell[c])
    );
  end

  // column c offers its list to the chain c - 1 cycles after capturing it,
  // as late as the chain could take it without stalls. a late partition
  // then delays the result by exactly its own lateness in every column
  always_ff @(posedge core_clk) begin
    if (column_reset[2]) begin
      column_age[2] <= 1'b0;
    end else begin
      column_age[2] <= column_full[2];
    end
  end

  always_ff @(posedge core_clk) begin
    if (column_reset[3]) begin
      column_age[3] <= 1'b0;
      column_older <= 1'b0;
    end else begin
      column_age[3] <= column_full[3];
      column_older <= column_full[3] && column_age[3];
    end
  end

  assign column_ready[1:0] = column_full[1:0];
  assign column_ready[2] = column_full[2] && column_age[2];
  assign column_ready[3] = column_full[3] && column_older;

  // chain from west to east
  assign chain_full[0] = column_ready[0];
  assign chain_buy[0] = column_buy[0];
  assign chain_sell[0] = column_sell[0];

  for (genvar c = 1; c < 4; c++) begin : g_chain
    merge_node #(
      .ENTRY_BITS (ENTRY_BITS)
    ) u_chain (
      .core_clk    (core_clk),
      .core_reset  (column_reset[c]),
      .test_enable (test_enable),
      .first_full  (chain_full[c - 1]),
      .first_buy   (chain_buy[c - 1]),
      .first_sell  (chain_sell[c - 1]),
      .second_full (column_ready[c]),
      .second_buy  (column_buy[c]),
      .second_sell (column_sell[c]),
      .capture     (chain_capture[c]),
      .taken       (chain_taken[c]),
      .full        (chain_full[c]),
      .buy         (chain_buy[c]),
      .sell        (chain_sell[c])
    );
  end

  assign column_taken[0] = chain_capture[1];
  assign column_taken[3:1] = chain_capture;
  assign chain_taken[2:1] = chain_capture[3:2];
  assign chain_taken[3] = wire_capture;

  // wire stage towards the result register
  assign wire_capture = chain_full[3] && !list_full;

  always_ff @(posedge core_clk) begin
    if (east_reset) begin
      list_full <= 1'b0;
    end else if (wire_capture) begin
      list_full <= 1'b1;
    end else if (list_taken) begin
      list_full <= 1'b0;
    end
  end

  clock_gate u_wire_gate (
    .clk         (core_clk),
    .enable      (east_reset || wire_capture),
    .test_enable (test_enable),
    .gated_clk   (wire_clock)
  );

  always_ff @(posedge wire_clock) begin
    if (east_reset) begin
      list_buy <= '0;
      list_sell <= '0;
    end else begin
      list_buy <= chain_buy[3];
      list_sell <= chain_sell[3];
    end
  end

endmodule
