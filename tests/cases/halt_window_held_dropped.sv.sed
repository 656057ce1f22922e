# expect: result differs from the model
# run: +test=settings
# file: rtl/book/surface_interp.sv
/^  \/\/ halt mask, one bit per expiry$/i\
  // the case: a HALT write that waited for an interpolation is dropped\
  logic halt_waited;\
  always_ff @(posedge core_clk) begin\
    if (core_reset || execute) halt_waited <= 1'b0;\
    else if (op_pending && parameter_hold) halt_waited <= 1'b1;\
  end\

s/^    end else if (write && op_address == HALT_ADDRESS) begin$/    end else if (write \&\& op_address == HALT_ADDRESS \&\& !halt_waited) begin/
