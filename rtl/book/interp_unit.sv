module interp_unit (
  input  logic signed [11:0] low,
  input  logic signed [11:0] high,
  input  logic [3:0]         fraction,
  output logic signed [11:0] value
);

  logic signed [12:0] difference;
  logic signed [17:0] product;
  logic signed [13:0] step;

  assign difference = high - low;
  assign product = signed'({1'b0, fraction}) * difference;
  assign step = 14'(product >>> 4);

  // the step never leaves the interval between low and high
  assign value = 12'(low + step);

endmodule
