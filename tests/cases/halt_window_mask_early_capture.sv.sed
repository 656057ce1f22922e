# expect: result differs from the model
# run: +test=settings
# file: rtl/book/surface_interp.sv
/^  \/\/ halt mask, one bit per expiry$/i\
  // the case: the mask register loads from the captured operation, a cycle early and past any interpolation\

s/^    end else if (write && op_address == HALT_ADDRESS) begin$/    end else if (op_valid \&\& !op_read \&\& op_address == HALT_ADDRESS) begin/
