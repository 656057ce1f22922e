`timescale 1ns/1ps

package book_model_pkg;

  // must follow the partition's default lane count, because the bench
  // instantiates the book without an override
  localparam int LANES = 3;
  localparam int LANE_BITS = (LANES > 2) ? 2 : 1;
  localparam int SERIES_BITS = 11 + LANE_BITS;
  localparam int ENTRY_BITS = SERIES_BITS + 17;
  localparam int SEQUENCE_BITS = 128 - 4 * ENTRY_BITS;

  localparam int EXPIRIES = 8;
  localparam int NODES = 16;
  localparam int RECORDS = 256;
  localparam int WORDS = EXPIRIES * LANES * RECORDS;

  localparam int MOVE_LIMIT = 32767;
  localparam int EDGE_LIMIT = 65535;
  localparam int EMPTY_EDGE = -65536;

  typedef logic [127:0] record_t;

  typedef struct packed {
    int series;
    int edge_ticks;
  } entry_t;

  typedef entry_t [3:0] side_t;

  typedef struct packed {
    side_t buy;
    side_t sell;
  } result_t;

  typedef struct packed {
    bit buy_valid;
    int buy_edge;
    bit sell_valid;
    int sell_edge;
  } candidates_t;

  // record fields

  function automatic int reference_theo(record_t word);
    return int'(word[127:104]);
  endfunction

  function automatic int delta_of(record_t word);
    return int'($signed(word[103:88]));
  endfunction

  function automatic int gamma_of(record_t word);
    return int'($signed(word[87:72]));
  endfunction

  function automatic int vega_of(record_t word);
    return int'($signed(word[71:57]));
  endfunction

  function automatic bit loaded_of(record_t word);
    return word[56];
  endfunction

  function automatic int bid_of(record_t word);
    return int'(word[55:32]);
  endfunction

  function automatic int ask_of(record_t word);
    return int'(word[31:8]);
  endfunction

  function automatic int strike_node_of(record_t word);
    return int'(word[7:4]);
  endfunction

  function automatic int strike_fraction_of(record_t word);
    return int'(word[3:0]);
  endfunction

  function automatic record_t make_record(int theo, int delta, int gamma, int vega, bit loaded,
                                          int bid, int ask, int node, int fraction);
    record_t word;
    word[127:104] = theo[23:0];
    word[103:88] = delta[15:0];
    word[87:72] = gamma[15:0];
    word[71:57] = vega[14:0];
    word[56] = loaded;
    word[55:32] = bid[23:0];
    word[31:8] = ask[23:0];
    word[7:4] = node[3:0];
    word[3:0] = fraction[3:0];
    return word;
  endfunction

  // series numbering

  function automatic int word_index(int expiry, int lane, int address);
    return (expiry * LANES + lane) * RECORDS + address;
  endfunction

  function automatic int series_number(int expiry, int lane, int address);
    return (expiry << (LANE_BITS + 8)) | (lane << 8) | address;
  endfunction

  function automatic int series_of_index(int index);
    int address = index % RECORDS;
    int lane = (index / RECORDS) % LANES;
    int expiry = index / (RECORDS * LANES);
    return series_number(expiry, lane, address);
  endfunction

  // tick arithmetic

  function automatic int saturate(longint value, int limit);
    if (value > limit) begin
      return limit;
    end
    if (value < -limit) begin
      return -limit;
    end
    return int'(value);
  endfunction

  function automatic int saturated_move(logic [23:0] price, logic [23:0] spot);
    return saturate(longint'(price) - longint'(spot), MOVE_LIMIT);
  endfunction

  function automatic longint square_of(int move);
    return longint'(move) * longint'(move);
  endfunction

  function automatic int node_shift(int move, int spacing);
    return move >>> (spacing + 4);
  endfunction

  function automatic int node_fraction(int move, int spacing);
    return (move >>> spacing) & 15;
  endfunction

  function automatic int clamp_node(int index);
    if (index < 0) begin
      return 0;
    end
    if (index > NODES - 1) begin
      return NODES - 1;
    end
    return index;
  endfunction

  // settings held by the top

  class book_settings;

    int spot;
    int spacing;
    bit configured;
    int surface [EXPIRIES][NODES];

    function new();
      spot = 0;
      spacing = 0;
      configured = 0;
      foreach (surface[x, i]) begin
        surface[x][i] = 0;
      end
    endfunction

    function book_settings copy();
      book_settings other;
      other = new();
      other.spot = spot;
      other.spacing = spacing;
      other.configured = configured;
      foreach (surface[x, i]) begin
        other.surface[x][i] = surface[x][i];
      end
      return other;
    endfunction

    function void write(int address, logic [15:0] data, logic [15:0] stage);
      if (address < EXPIRIES * NODES) begin
        surface[address / NODES][address % NODES] = int'($signed(data[11:0]));
      end
      else if (address == 'h080) begin
        spot = int'({stage[7:0], data});
      end
      else if (address == 'h082) begin
        spacing = int'(data[3:0]);
      end
      else if (address == 'h083) begin
        configured = data[0];
      end
    endfunction

    function logic [15:0] read(int address);
      logic [23:0] spot_bits;
      logic [11:0] node_bits;
      spot_bits = spot[23:0];
      if (address < EXPIRIES * NODES) begin
        node_bits = surface[address / NODES][address % NODES][11:0];
        return {4'b0, node_bits};
      end
      if (address == 'h080) begin
        return spot_bits[15:0];
      end
      if (address == 'h081) begin
        return {8'b0, spot_bits[23:16]};
      end
      if (address == 'h082) begin
        return 16'(spacing);
      end
      if (address == 'h083) begin
        return {15'b0, configured};
      end
      return '0;
    endfunction

  endclass

  // the move, its square and the slid surface of one tick

  class pricing_state;

    int move;
    longint square;
    int shift;
    int fraction;
    int nodes [EXPIRIES][NODES];

    function new(book_settings settings, logic [23:0] price);
      move = saturated_move(price, settings.spot[23:0]);
      square = square_of(move);
      shift = node_shift(move, settings.spacing);
      fraction = node_fraction(move, settings.spacing);
      for (int x = 0; x < EXPIRIES; x++) begin
        for (int i = 0; i < NODES; i++) begin
          int low;
          int high;
          low = settings.surface[x][clamp_node(i + shift)];
          high = settings.surface[x][clamp_node(i + shift + 1)];
          nodes[x][i] = low + ((fraction * (high - low)) >>> 4);
        end
      end
    endfunction

  endclass

  // lane arithmetic

  function automatic longint theo_of(record_t word, int expiry, pricing_state pricing);
    int node;
    int upper;
    int low;
    int high;
    longint weight;
    longint theo;
    node = strike_node_of(word);
    upper = (node == NODES - 1) ? node : node + 1;
    low = pricing.nodes[expiry][node];
    high = pricing.nodes[expiry][upper];
    weight = 16 * longint'(low) + longint'(strike_fraction_of(word)) * longint'(high - low);
    theo = longint'(reference_theo(word));
    theo += (longint'(delta_of(word)) * longint'(pricing.move)) >>> 15;
    theo += (longint'(gamma_of(word)) * pricing.square) >>> 26;
    theo += (longint'(vega_of(word)) * weight) >>> 12;
    return theo;
  endfunction

  function automatic candidates_t candidates_of(record_t word, int expiry, pricing_state pricing);
    candidates_t result;
    longint theo;
    theo = theo_of(word, expiry, pricing);
    result.buy_valid = loaded_of(word) && (ask_of(word) != 0);
    result.sell_valid = loaded_of(word) && (bid_of(word) != 0);
    result.buy_edge = saturate(theo - longint'(ask_of(word)), EDGE_LIMIT);
    result.sell_edge = saturate(longint'(bid_of(word)) - theo, EDGE_LIMIT);
    return result;
  endfunction

  // ranking

  function automatic entry_t empty_entry();
    entry_t entry;
    entry.series = 0;
    entry.edge_ticks = EMPTY_EDGE;
    return entry;
  endfunction

  function automatic side_t empty_side();
    side_t side;
    for (int i = 0; i < 4; i++) begin
      side[i] = empty_entry();
    end
    return side;
  endfunction

  function automatic result_t empty_result();
    result_t result;
    result.buy = empty_side();
    result.sell = empty_side();
    return result;
  endfunction

  function automatic bit ranks_before(entry_t first, entry_t second);
    if (first.edge_ticks != second.edge_ticks) begin
      return first.edge_ticks > second.edge_ticks;
    end
    return first.series < second.series;
  endfunction

  function automatic side_t insert_entry(side_t side, entry_t candidate);
    side_t updated;
    int position;
    position = 4;
    for (int i = 3; i >= 0; i--) begin
      if (ranks_before(candidate, side[i])) begin
        position = i;
      end
    end
    updated = side;
    for (int i = 3; i >= 0; i--) begin
      if (i > position) begin
        updated[i] = side[i-1];
      end
      else if (i == position) begin
        updated[i] = candidate;
      end
    end
    return updated;
  endfunction

  function automatic result_t add_candidates(result_t result, int series, candidates_t candidates);
    entry_t entry;
    entry.series = series;
    if (candidates.buy_valid) begin
      entry.edge_ticks = candidates.buy_edge;
      result.buy = insert_entry(result.buy, entry);
    end
    if (candidates.sell_valid) begin
      entry.edge_ticks = candidates.sell_edge;
      result.sell = insert_entry(result.sell, entry);
    end
    return result;
  endfunction

  // two-list merge of the spine, first list holding the lower series
  function automatic side_t merge_sides(side_t first, side_t second);
    side_t merged;
    int i;
    int j;
    i = 0;
    j = 0;
    for (int k = 0; k < 4; k++) begin
      if (first[i].edge_ticks >= second[j].edge_ticks) begin
        merged[k] = first[i];
        i++;
      end
      else begin
        merged[k] = second[j];
        j++;
      end
    end
    return merged;
  endfunction

  // result beats

  function automatic logic [127:0] beat_of(side_t side, int serial);
    logic [127:0] beat;
    logic [ENTRY_BITS-1:0] field;
    beat = '0;
    for (int i = 0; i < 4; i++) begin
      field = {side[i].series[SERIES_BITS-1:0], side[i].edge_ticks[16:0]};
      beat[i*ENTRY_BITS +: ENTRY_BITS] = field;
    end
    beat[127 -: SEQUENCE_BITS] = serial[SEQUENCE_BITS-1:0];
    return beat;
  endfunction

  function automatic side_t side_of_beat(logic [127:0] beat);
    side_t side;
    logic [ENTRY_BITS-1:0] field;
    for (int i = 0; i < 4; i++) begin
      field = beat[i*ENTRY_BITS +: ENTRY_BITS];
      side[i].series = int'(field[ENTRY_BITS-1:17]);
      side[i].edge_ticks = int'($signed(field[16:0]));
    end
    return side;
  endfunction

  function automatic string side_text(side_t side);
    string text;
    text = "";
    for (int i = 0; i < 4; i++) begin
      text = {text, $sformatf(" %0h:%0d", side[i].series, side[i].edge_ticks)};
    end
    return text;
  endfunction

  // book state

  class book_model;

    book_settings settings;
    record_t memory [WORDS];

    function new();
      settings = new();
      foreach (memory[i]) begin
        memory[i] = '0;
      end
    endfunction

    function void core_reset();
      settings = new();
    endfunction

    function void write_record(int expiry, int lane, int address, record_t word);
      if (lane < LANES) begin
        memory[word_index(expiry, lane, address)] = word | (record_t'(1) << 56);
      end
    endfunction

    function record_t read_record(int expiry, int lane, int address);
      if (lane >= LANES) begin
        return '0;
      end
      return memory[word_index(expiry, lane, address)];
    endfunction

    function void clear_partition(int expiry);
      for (int lane = 0; lane < LANES; lane++) begin
        for (int address = 0; address < RECORDS; address++) begin
          memory[word_index(expiry, lane, address)] = '0;
        end
      end
    endfunction

    function void apply_quote(logic [63:0] quote);
      int lane;
      int index;
      lane = int'(quote[60:59]);
      if (lane < LANES) begin
        index = word_index(int'(quote[63:61]), lane, int'(quote[58:51]));
        memory[index] = quote_word(memory[index], quote);
      end
    endfunction

    static function record_t quote_word(record_t word, logic [63:0] quote);
      word[55:32] = quote[47:24];
      word[31:8] = quote[23:0];
      return word;
    endfunction

    // per-partition lists, merged west to east as the spine does
    function result_t price(book_settings chosen, logic [23:0] price_ticks);
      pricing_state pricing;
      result_t partition_result;
      result_t book_result;
      int index;
      pricing = new(chosen, price_ticks);
      book_result = empty_result();
      for (int x = 0; x < EXPIRIES; x++) begin
        partition_result = empty_result();
        for (int lane = 0; lane < LANES; lane++) begin
          for (int address = 0; address < RECORDS; address++) begin
            index = word_index(x, lane, address);
            if (loaded_of(memory[index])) begin
              partition_result = add_candidates(partition_result, series_number(x, lane, address),
                                                candidates_of(memory[index], x, pricing));
            end
          end
        end
        book_result.buy = merge_sides(book_result.buy, partition_result.buy);
        book_result.sell = merge_sides(book_result.sell, partition_result.sell);
      end
      return book_result;
    endfunction

  endclass

endpackage
