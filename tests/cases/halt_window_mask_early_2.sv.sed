# expect: result differs from the model
# run: +test=settings
# file: rtl/book/surface_interp.sv
/^  \/\/ halt mask, one bit per expiry$/i\
  // the case: the mask register loads from the captured operation, skipping the pending stage, and the lists\
  // take its next value, two cycles early\
  logic [7:0] halt_register;\
  logic       halt_capture;\
  assign halt_capture = op_valid && !op_read && op_address == HALT_ADDRESS;\
  assign halt = halt_capture ? op_data[7:0] : halt_register;\

s/^      halt <= 8'd0;$/      halt_register <= 8'd0;/
s/^    end else if (write && op_address == HALT_ADDRESS) begin$/    end else if (halt_capture) begin/
s/^      halt <= op_data\[7:0\];$/      halt_register <= op_data[7:0];/
