module pricing_lane #(
  parameter bit LEAD = 1'b0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         read_valid,
  input  logic [7:0]   read_address,
  input  logic         read_copy,
  input  logic         read_last,
  input  logic [127:0] read_word,
  input  logic [15:0]  move,
  input  logic [29:0]  square,
  input  logic [191:0] node_vector,
  output logic [127:0] record,
  output logic         param_copy,
  output logic         vector_copy,
  output logic         buy_valid,
  output logic         sell_valid,
  output logic [16:0]  buy_edge,
  output logic [16:0]  sell_edge,
  output logic [7:0]   edge_address,
  output logic         edge_last
);

  localparam logic signed [25:0] BASE_HIGH = 26'sd262143;
  localparam logic signed [25:0] BASE_LOW = -26'sd262144;
  localparam logic signed [19:0] EDGE_HIGH = 20'sd65535;
  localparam logic signed [19:0] EDGE_LOW = -20'sd65535;

  // the vega term stays within 2^17, so a base clamped to 19 bits still saturates the edge alike
  function automatic logic signed [18:0] clamp_base(input logic signed [25:0] value);
    if (value > BASE_HIGH) begin
      return BASE_HIGH[18:0];
    end
    if (value < BASE_LOW) begin
      return BASE_LOW[18:0];
    end
    return value[18:0];
  endfunction

  function automatic logic [16:0] saturate_edge(input logic signed [19:0] value);
    if (value > EDGE_HIGH) begin
      return EDGE_HIGH[16:0];
    end
    if (value < EDGE_LOW) begin
      return EDGE_LOW[16:0];
    end
    return value[16:0];
  endfunction

  // record fetch
  logic       fetch_valid;
  logic [7:0] fetch_address;

  always_ff @(posedge clk) begin
    fetch_valid <= read_valid && !reset;
    fetch_address <= read_address;
  end

  // record register behind the bank
  logic       record_valid;
  logic [7:0] record_address;

  always_ff @(posedge clk) begin
    record <= read_word;
    record_valid <= fetch_valid && !reset;
    record_address <= fetch_address;
  end

  logic        [23:0] reference_theo;
  logic signed [15:0] delta;
  logic signed [15:0] gamma;
  logic        [14:0] record_vega;
  logic               loaded;
  logic        [23:0] bid;
  logic        [23:0] ask;
  logic        [3:0]  record_node;
  logic        [3:0]  record_fraction;

  assign reference_theo = record[127:104];
  assign delta = record[103:88];
  assign gamma = record[87:72];
  assign record_vega = record[71:57];
  assign loaded = record[56];
  assign bid = record[55:32];
  assign ask = record[31:8];
  assign record_node = record[7:4];
  assign record_fraction = record[3:0];

  logic signed [24:0] theo_extended;
  logic signed [24:0] bid_extended;
  logic signed [24:0] ask_extended;

  assign theo_extended = {1'b0, reference_theo};
  assign bid_extended = {1'b0, bid};
  assign ask_extended = {1'b0, ask};

  // products in halves
  logic signed [8:0]  move_low;
  logic signed [7:0]  move_high;
  logic signed [8:0]  gamma_low;
  logic signed [7:0]  gamma_high;
  logic signed [30:0] square_signed;
  logic signed [23:0] delta_low_full;
  logic signed [23:0] delta_high_full;
  logic signed [38:0] gamma_low_full;
  logic signed [38:0] gamma_high_full;

  assign move_low = {1'b0, move[7:0]};
  assign move_high = move[15:8];
  assign gamma_low = {1'b0, gamma[7:0]};
  assign gamma_high = gamma[15:8];
  assign square_signed = {1'b0, square};
  assign delta_low_full = delta * move_low;
  assign delta_high_full = delta * move_high;
  assign gamma_low_full = gamma_low * square_signed;
  assign gamma_high_full = gamma_high * square_signed;

  logic signed [23:0] product_delta_high;
  logic signed [15:0] product_delta_low;
  logic signed [38:0] product_gamma_high;
  logic        [29:0] product_gamma_low;
  logic signed [24:0] product_theo_less_ask;
  logic signed [24:0] product_bid_less_theo;
  logic        [14:0] product_vega;
  logic        [3:0]  product_node;
  logic        [3:0]  product_fraction;
  logic               product_buy;
  logic               product_sell;
  logic        [7:0]  product_address;

  // the low eight bits of each low half lie below every floor, so they are dropped
  always_ff @(posedge clk) begin
    product_delta_high <= delta_high_full;
    product_delta_low <= delta_low_full[23:8];
    product_gamma_high <= gamma_high_full;
    product_gamma_low <= gamma_low_full[37:8];
    product_theo_less_ask <= theo_extended - ask_extended;
    product_bid_less_theo <= bid_extended - theo_extended;
    product_vega <= record_vega;
    product_node <= record_node;
    product_fraction <= record_fraction;
    product_buy <= record_valid && loaded && (ask != 24'd0) && !reset;
    product_sell <= record_valid && loaded && (bid != 24'd0) && !reset;
    product_address <= record_address;
  end

  // delta and gamma terms
  logic signed [30:0] gamma_low_extended;
  logic signed [24:0] delta_sum;
  logic signed [39:0] gamma_sum;

  assign gamma_low_extended = {1'b0, product_gamma_low};
  assign delta_sum = 25'(product_delta_high) + 25'(product_delta_low);
  assign gamma_sum = 40'(product_gamma_high) + 40'(gamma_low_extended);

  logic signed [15:0] term_delta;
  logic signed [20:0] term_gamma;
  logic signed [24:0] term_theo_less_ask;
  logic signed [24:0] term_bid_less_theo;
  logic        [14:0] term_vega;
  logic        [3:0]  term_node;
  logic        [3:0]  term_fraction;
  logic               term_buy;
  logic               term_sell;
  logic        [7:0]  term_address;

  always_ff @(posedge clk) begin
    term_delta <= delta_sum[22:7];
    term_gamma <= gamma_sum[38:18];
    term_theo_less_ask <= product_theo_less_ask;
    term_bid_less_theo <= product_bid_less_theo;
    term_vega <= product_vega;
    term_node <= product_node;
    term_fraction <= product_fraction;
    term_buy <= product_buy && !reset;
    term_sell <= product_sell && !reset;
    term_address <= product_address;
  end

  // node select and edge bases
  logic        [3:0]  next_node;
  logic signed [11:0] shift_low;
  logic signed [11:0] shift_high;
  logic signed [25:0] buy_base_full;
  logic signed [25:0] sell_base_full;

  assign next_node = (term_node == 4'd15) ? 4'd15 : term_node + 4'd1;
  assign shift_low = node_vector[12*term_node +: 12];
  assign shift_high = node_vector[12*next_node +: 12];
  assign buy_base_full = 26'(term_theo_less_ask) + 26'(term_delta) + 26'(term_gamma);
  assign sell_base_full = 26'(term_bid_less_theo) - 26'(term_delta) - 26'(term_gamma);

  logic signed [11:0] node_shift;
  logic signed [12:0] node_step;
  logic        [3:0]  node_fraction;
  logic signed [18:0] node_buy_base;
  logic signed [18:0] node_sell_base;
  logic        [14:0] node_vega;
  logic               node_buy;
  logic               node_sell;
  logic        [7:0]  node_address;

  always_ff @(posedge clk) begin
    node_shift <= shift_low;
    node_step <= shift_high - shift_low;
    node_fraction <= term_fraction;
    node_buy_base <= clamp_base(buy_base_full);
    node_sell_base <= clamp_base(sell_base_full);
    node_vega <= term_vega;
    node_buy <= term_buy && !reset;
    node_sell <= term_sell && !reset;
    node_address <= term_address;
  end

  // the weight lies between 16 times the lower and 16 times the higher shift, so it fits 16 bits
  logic signed [4:0]  fraction_signed;
  logic signed [17:0] weight_full;

  assign fraction_signed = {1'b0, node_fraction};
  assign weight_full = (18'(node_shift) <<< 4) + 18'(fraction_signed) * 18'(node_step);

  logic signed [15:0] weight;
  logic signed [14:0] weight_vega;
  logic signed [18:0] weight_buy_base;
  logic signed [18:0] weight_sell_base;
  logic               weight_buy;
  logic               weight_sell;
  logic        [7:0]  weight_address;

  always_ff @(posedge clk) begin
    weight <= weight_full[15:0];
    weight_vega <= node_vega;
    weight_buy_base <= node_buy_base;
    weight_sell_base <= node_sell_base;
    weight_buy <= node_buy && !reset;
    weight_sell <= node_sell && !reset;
    weight_address <= node_address;
  end

  // vega product in halves
  logic signed [8:0]  weight_low;
  logic signed [7:0]  weight_high;
  logic signed [22:0] vega_low_full;
  logic signed [22:0] vega_high_full;

  assign weight_low = {1'b0, weight[7:0]};
  assign weight_high = weight[15:8];
  assign vega_low_full = weight_vega * weight_low;
  assign vega_high_full = weight_vega * weight_high;

  logic signed [22:0] vega_high;
  logic signed [14:0] vega_low;
  logic signed [18:0] vega_buy_base;
  logic signed [18:0] vega_sell_base;
  logic               vega_buy;
  logic               vega_sell;
  logic        [7:0]  vega_address;

  always_ff @(posedge clk) begin
    vega_high <= vega_high_full;
    vega_low <= vega_low_full[22:8];
    vega_buy_base <= weight_buy_base;
    vega_sell_base <= weight_sell_base;
    vega_buy <= weight_buy && !reset;
    vega_sell <= weight_sell && !reset;
    vega_address <= weight_address;
  end

  // vega term
  logic signed [23:0] vega_total;

  assign vega_total = 24'(vega_high) + 24'(vega_low);

  logic signed [18:0] sum_vega;
  logic signed [18:0] sum_buy_base;
  logic signed [18:0] sum_sell_base;
  logic               sum_buy;
  logic               sum_sell;
  logic        [7:0]  sum_address;

  always_ff @(posedge clk) begin
    sum_vega <= vega_total[22:4];
    sum_buy_base <= vega_buy_base;
    sum_sell_base <= vega_sell_base;
    sum_buy <= vega_buy && !reset;
    sum_sell <= vega_sell && !reset;
    sum_address <= vega_address;
  end

  // edges
  logic signed [19:0] buy_full;
  logic signed [19:0] sell_full;

  assign buy_full = sum_buy_base + sum_vega;
  assign sell_full = sum_sell_base - sum_vega;

  always_ff @(posedge clk) begin
    buy_edge <= saturate_edge(buy_full);
    sell_edge <= saturate_edge(sell_full);
    buy_valid <= sum_buy && !reset;
    sell_valid <= sum_sell && !reset;
    edge_address <= sum_address;
  end

  // the lead lane carries the copy index and the end of the sweep for every lane
  if (LEAD) begin : sweep_tags
    logic [3:0] copy_stage;
    logic [8:0] last_stage;

    always_ff @(posedge clk) begin
      copy_stage <= {copy_stage[2:0], read_copy};
      last_stage <= {last_stage[7:0], read_valid && read_last} & {9{!reset}};
    end

    assign param_copy = copy_stage[0];
    assign vector_copy = copy_stage[3];
    assign edge_last = last_stage[8];
  end else begin : no_tags
    assign param_copy = 1'b0;
    assign vector_copy = 1'b0;
    assign edge_last = 1'b0;
  end

endmodule
