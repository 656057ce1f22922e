# expect: result differs from the model
# run: +test=settings
# file: rtl/book/merge_chain.sv
/^  for (genvar e = 0; e < 8; e++) begin : g_partition$/i\
  // the case: each list takes the mask as it was 20 cycles earlier\
  logic [7:0] halt_late [20];\
  always_ff @(posedge core_clk) begin\
    halt_late[0] <= halt;\
    for (int i = 1; i < 20; i++) halt_late[i] <= halt_late[i - 1];\
  end\

s/end else if (halt\[e\]) begin/end else if (halt_late[19][e]) begin/
