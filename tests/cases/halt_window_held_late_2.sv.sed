# expect: result differs from the model
# run: +test=settings
# file: rtl/book/surface_interp.sv
/^  \/\/ halt mask, one bit per expiry$/i\
  // the case: a HALT write that waited for an interpolation loads the mask 2 cycles late\
  logic       halt_waited;\
  logic [1:0] halt_late_valid;\
  logic [1:0][7:0] halt_late_data;\
  always_ff @(posedge core_clk) begin\
    if (core_reset || execute) halt_waited <= 1'b0;\
    else if (op_pending && parameter_hold) halt_waited <= 1'b1;\
    halt_late_valid <= {halt_late_valid[0], !core_reset && write && op_address == HALT_ADDRESS && halt_waited};\
    halt_late_data <= {halt_late_data[0], op_data[7:0]};\
  end\

s/^    end else if (write && op_address == HALT_ADDRESS) begin$/    end else if (write \&\& op_address == HALT_ADDRESS \&\& !halt_waited) begin/
/^      halt <= op_data\[7:0\];$/a\
    end else if (halt_late_valid[1]) begin\
      halt <= halt_late_data[1];
