# expect: result differs from the model
# run: +test=core_reset
# file: rtl/book/surface_interp.sv
/^  \/\/ halt mask, one bit per expiry$/i\
  // the case: HALT writes are ignored for 150 cycles after a core reset\
  logic [7:0] halt_quiet;\
  always_ff @(posedge core_clk) begin\
    if (core_reset) halt_quiet <= 8'd150;\
    else if (halt_quiet != 8'd0) halt_quiet <= halt_quiet - 8'd1;\
  end\

s/^    end else if (write && op_address == HALT_ADDRESS) begin$/    end else if (write \&\& op_address == HALT_ADDRESS \&\& halt_quiet == 8'd0) begin/
