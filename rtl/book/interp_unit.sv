module interp_unit (
  input  logic signed [11:0] low,
  input  logic signed [11:0] high,
  input  logic [3:0]         fraction,
  output logic signed [11:0] value
);

  logic signed [16:0] weighted;

  // low + floor(fraction * (high - low) / 16), taken as one sum of products
  // so that no subtraction stands in front of the multiply
  assign weighted = signed'({1'b0, 5'd16 - {1'b0, fraction}}) * low + signed'({1'b0, fraction}) * high;

  // the weighted mean never leaves the interval between low and high
  assign value = 12'(weighted >>> 4);

endmodule
