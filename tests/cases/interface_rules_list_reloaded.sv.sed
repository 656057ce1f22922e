# expect: best_buy or best_sell changed while best_valid was high
# file: rtl/expiry/edge_sorter.sv
s/^      if (list_move) begin$/      if (1'b1) begin/
