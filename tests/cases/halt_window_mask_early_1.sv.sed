# expect: result differs from the model
# run: +test=settings
# file: rtl/book/surface_interp.sv
/^  \/\/ halt mask, one bit per expiry$/i\
  // the case: the lists take the mask's next value, a cycle early\
  logic [7:0] halt_register;\
  assign halt = (write && op_address == HALT_ADDRESS) ? op_data[7:0] : halt_register;\

s/^      halt <= 8'd0;$/      halt_register <= 8'd0;/
s/^      halt <= op_data\[7:0\];$/      halt_register <= op_data[7:0];/
