module edge_sorter #(
  parameter int LANES = 2,
  parameter int SERIES_BITS = 9,
  localparam int LIST_BITS = 4 * (SERIES_BITS + 17)
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic [LANES-1:0]             buy_valid,
  input  logic [LANES*17-1:0]          buy_edge,
  input  logic [LANES-1:0]             sell_valid,
  input  logic [LANES*17-1:0]          sell_edge,
  input  logic [LANES*SERIES_BITS-1:0] candidate_series,
  input  logic                         candidate_last,
  input  logic                         list_move,
  output logic                         list_ready,
  output logic [LIST_BITS-1:0]         buy_list,
  output logic [LIST_BITS-1:0]         sell_list
);

  localparam int ENTRIES = 4;
  localparam int ENTRY_BITS = SERIES_BITS + 17;
  localparam logic [16:0] EMPTY_EDGE = 17'h10000;

  // higher edge first, then lower series
  function automatic logic ranks_before(
    input logic signed [16:0]     edge_a,
    input logic [SERIES_BITS-1:0] series_a,
    input logic signed [16:0]     edge_b,
    input logic [SERIES_BITS-1:0] series_b
  );
    logic higher;
    logic tied_lower;
    higher = edge_a > edge_b;
    tied_lower = (edge_a == edge_b) && (series_a < series_b);
    return higher || tied_lower;
  endfunction

  logic ordered_last;

  always_ff @(posedge clk) begin
    ordered_last <= candidate_last && !reset;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      list_ready <= 1'b0;
    end else begin
      list_ready <= ordered_last || (list_ready && !list_move);
    end
  end

  for (genvar side = 0; side < 2; side++) begin : sides
    logic [LANES-1:0]       candidate_valid;
    logic [16:0]            in_edge   [LANES];
    logic [SERIES_BITS-1:0] in_series [LANES];

    for (genvar i = 0; i < LANES; i++) begin : unpack
      if (side == 0) begin : buy
        assign in_edge[i] = buy_edge[17*i +: 17];
      end else begin : sell
        assign in_edge[i] = sell_edge[17*i +: 17];
      end
      assign in_series[i] = candidate_series[SERIES_BITS*i +: SERIES_BITS];
    end

    if (side == 0) begin : buy_candidates
      assign candidate_valid = buy_valid;
    end else begin : sell_candidates
      assign candidate_valid = sell_valid;
    end

    // candidate order
    logic [LANES-1:0] later_first [LANES];
    logic [1:0]       rank        [LANES];

    for (genvar j = 0; j < LANES; j++) begin : pair_row
      for (genvar i = 0; i < LANES; i++) begin : pair
        if (j < i) begin : compared
          assign later_first[j][i] = candidate_valid[i] && (!candidate_valid[j] || ranks_before(in_edge[i], in_series[i], in_edge[j], in_series[j]));
        end else begin : unused
          assign later_first[j][i] = 1'b0;
        end
      end
    end

    always_comb begin
      for (int i = 0; i < LANES; i++) begin
        rank[i] = 2'd0;
        for (int j = 0; j < LANES; j++) begin
          if (j < i) begin
            rank[i] = rank[i] + {1'b0, !later_first[j][i]};
          end
          if (j > i) begin
            rank[i] = rank[i] + {1'b0, later_first[i][j]};
          end
        end
      end
    end

    logic                   order_valid  [LANES];
    logic [16:0]            order_edge   [LANES];
    logic [SERIES_BITS-1:0] order_series [LANES];

    always_comb begin
      for (int k = 0; k < LANES; k++) begin
        order_valid[k] = 1'b0;
        order_edge[k] = '0;
        order_series[k] = '0;
        for (int i = 0; i < LANES; i++) begin
          if (rank[i] == 2'(k)) begin
            order_valid[k] = order_valid[k] | candidate_valid[i];
            order_edge[k] = order_edge[k] | in_edge[i];
            order_series[k] = order_series[k] | in_series[i];
          end
        end
      end
    end

    logic                   ordered_valid  [LANES];
    logic [16:0]            ordered_edge   [LANES];
    logic [SERIES_BITS-1:0] ordered_series [LANES];

    always_ff @(posedge clk) begin
      for (int k = 0; k < LANES; k++) begin
        ordered_valid[k] <= order_valid[k] && !reset;
        ordered_edge[k] <= order_edge[k];
        ordered_series[k] <= order_series[k];
      end
    end

    // insert against the four entries
    logic                   entry_full   [ENTRIES];
    logic [16:0]            entry_edge   [ENTRIES];
    logic [SERIES_BITS-1:0] entry_series [ENTRIES];
    logic                   entry_kept   [ENTRIES];

    // beaten[c][j] is set when at least c of the ordered candidates beat entry j
    logic [ENTRIES-1:0] beaten [LANES+2];

    // a moving list leaves empty entries behind, so the candidates of this cycle meet an empty list
    for (genvar j = 0; j < ENTRIES; j++) begin : compare
      assign entry_kept[j] = entry_full[j] && !list_move;
      assign beaten[0][j] = 1'b1;
      for (genvar i = 0; i < LANES; i++) begin : candidate
        assign beaten[i+1][j] = ordered_valid[i] && (!entry_kept[j] || ranks_before(ordered_edge[i], ordered_series[i], entry_edge[j], entry_series[j]));
      end
      assign beaten[LANES+1][j] = 1'b0;
    end

    logic                   next_full   [ENTRIES];
    logic [16:0]            next_edge   [ENTRIES];
    logic [SERIES_BITS-1:0] next_series [ENTRIES];

    for (genvar k = 0; k < ENTRIES; k++) begin : slot
      logic [LANES:0]         from_entry;
      logic [LANES-1:0]       from_candidate;
      logic [LANES:0]         shifted_full;
      logic [16:0]            shifted_edge   [LANES+1];
      logic [SERIES_BITS-1:0] shifted_series [LANES+1];

      // entry k-m moves down by the m candidates that beat it
      for (genvar m = 0; m <= LANES; m++) begin : shift
        if (m <= k) begin : reachable
          assign from_entry[m] = beaten[m][k-m] && !beaten[m+1][k-m];
          assign shifted_full[m] = entry_kept[k-m];
          assign shifted_edge[m] = entry_edge[k-m];
          assign shifted_series[m] = entry_series[k-m];
        end else begin : unreachable
          assign from_entry[m] = 1'b0;
          assign shifted_full[m] = 1'b0;
          assign shifted_edge[m] = '0;
          assign shifted_series[m] = '0;
        end
      end

      // candidate i lands behind the k-i entries that it does not beat
      for (genvar i = 0; i < LANES; i++) begin : insert
        if (i == k) begin : first
          assign from_candidate[i] = beaten[i+1][0];
        end else if (i < k) begin : behind
          assign from_candidate[i] = !beaten[i+1][k-i-1] && beaten[i+1][k-i];
        end else begin : unreachable
          assign from_candidate[i] = 1'b0;
        end
      end

      always_comb begin
        next_full[k] = 1'b0;
        next_edge[k] = '0;
        next_series[k] = '0;
        for (int m = 0; m <= LANES; m++) begin
          if (from_entry[m]) begin
            next_full[k] = next_full[k] | shifted_full[m];
            next_edge[k] = next_edge[k] | shifted_edge[m];
            next_series[k] = next_series[k] | shifted_series[m];
          end
        end
        for (int i = 0; i < LANES; i++) begin
          if (from_candidate[i]) begin
            next_full[k] = 1'b1;
            next_edge[k] = next_edge[k] | ordered_edge[i];
            next_series[k] = next_series[k] | ordered_series[i];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int k = 0; k < ENTRIES; k++) begin
        entry_full[k] <= next_full[k] && !reset;
        entry_edge[k] <= next_edge[k];
        entry_series[k] <= next_series[k];
      end
    end

    // list output register
    logic [LIST_BITS-1:0] list;

    always_ff @(posedge clk) begin
      if (list_move) begin
        for (int k = 0; k < ENTRIES; k++) begin
          if (entry_full[k]) begin
            list[ENTRY_BITS*k +: ENTRY_BITS] <= {entry_series[k], entry_edge[k]};
          end else begin
            list[ENTRY_BITS*k +: ENTRY_BITS] <= {{SERIES_BITS{1'b0}}, EMPTY_EDGE};
          end
        end
      end
    end

    if (side == 0) begin : buy_output
      assign buy_list = list;
    end else begin : sell_output
      assign sell_list = list;
    end
  end

endmodule
