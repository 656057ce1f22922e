module merge_node #(
  parameter int ENTRY_BITS = 29
) (
  input  logic                    core_clk,
  input  logic                    core_reset,
  input  logic                    test_enable,
  input  logic                    first_full,
  input  logic [4*ENTRY_BITS-1:0] first_buy,
  input  logic [4*ENTRY_BITS-1:0] first_sell,
  input  logic                    second_full,
  input  logic [4*ENTRY_BITS-1:0] second_buy,
  input  logic [4*ENTRY_BITS-1:0] second_sell,
  output logic                    capture,
  input  logic                    taken,
  output logic                    full,
  output logic [4*ENTRY_BITS-1:0] buy,
  output logic [4*ENTRY_BITS-1:0] sell
);

  logic list_clock;

  // every series of the first list is lower than every series of the
  // second, so a tie goes to the first list and only edges are compared.
  // entry p of one list makes the top four or not by its compares with
  // entries 0 to 3 - p of the other
  function automatic logic [4*ENTRY_BITS-1:0] merge(input logic [4*ENTRY_BITS-1:0] first, input logic [4*ENTRY_BITS-1:0] second);
    logic [3:0][ENTRY_BITS-1:0] a;
    logic [3:0][ENTRY_BITS-1:0] b;
    logic [3:0][ENTRY_BITS-1:0] result;
    logic [3:0][3:0] first_ahead;
    logic [3:0][2:0] first_rank;
    logic [3:0][2:0] second_rank;
    a = first;
    b = second;
    first_ahead = '0;
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; p + q < 4; q++) begin
        first_ahead[p][q] = signed'(a[p][16:0]) >= signed'(b[q][16:0]);
      end
    end
    for (int p = 0; p < 4; p++) begin
      first_rank[p] = 3'(p);
      second_rank[p] = 3'(p);
      for (int q = 0; p + q < 4; q++) begin
        first_rank[p] = first_rank[p] + 3'(!first_ahead[p][q]);
        second_rank[p] = second_rank[p] + 3'(first_ahead[q][p]);
      end
    end
    result = '0;
    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p <= k; p++) begin
        if (first_rank[p] == 3'(k)) begin
          result[k] = result[k] | a[p];
        end
        if (second_rank[p] == 3'(k)) begin
          result[k] = result[k] | b[p];
        end
      end
    end
    return result;
  endfunction

  assign capture = first_full && second_full && !full;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      full <= 1'b0;
    end else if (capture) begin
      full <= 1'b1;
    end else if (taken) begin
      full <= 1'b0;
    end
  end

  clock_gate u_list_gate (
    .clk         (core_clk),
    .enable      (core_reset || capture),
    .test_enable (test_enable),
    .gated_clk   (list_clock)
  );

  always_ff @(posedge list_clock) begin
    if (core_reset) begin
      buy <= '0;
      sell <= '0;
    end else begin
      buy <= merge(first_buy, second_buy);
      sell <= merge(first_sell, second_sell);
    end
  end

endmodule
