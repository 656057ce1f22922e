`timescale 1ns/1ps

module book_tb;

  import book_model_pkg::*;

  localparam int LATENCY = 280;
  localparam int TOP_HOP = 0;
  localparam int RING_HOPS = 9;
  localparam int SETTING_LEAD = 6;
  // record events that start later than this after a transfer never reach the tick
  localparam int EVENT_REACH = 400;
  // a record write acts in its partition's core within this many cycles of its node taking it
  localparam int BUFFER_MARGIN = 8;
  localparam int RING_PERIOD_PS = 4000;
  // the ring clock's first rising edge; the odd phase walks its edges across the core cycle
  localparam int RING_FIRST_EDGE_PS = 3337;

  // directed runs
  localparam int QUOTE_STREAM = 24;
  localparam int CLEAR_TRIALS = 10;
  localparam int SORTER_SLOTS = 6;
  localparam int SORTER_ROUNDS = 6;
  localparam int HOLD_CYCLES = 1500;
  localparam int SORTER_ADDRESSES [2][SORTER_SLOTS] = '{'{3, 4, 77, 78, 200, 254}, '{5, 6, 90, 91, 201, 255}};
  localparam int LANE_ROUNDS = 3;
  localparam int LANE_TICKS = 8;
  localparam int READ_GAPS = 12;

  // ticks offered from 3 cycles before the clear requests reach their nodes to 9 after
  localparam int CLEAR_OFFSET_FIRST = -3;
  localparam int CLEAR_OFFSET_LAST = 9;
  localparam int CLEAR_CYCLES = 256;
  // the clears during a sweep reach their nodes from this cycle of it on
  localparam int CLEAR_REACH = 50;
  // core resets from 4 cycles before a CONFIG frame is sampled to 17 after, every 3 cycles
  localparam int CONFIG_CUT_FIRST = -4;
  localparam int CONFIG_CUT_LAST = 17;
  // Interface, "Clocks and resets"
  localparam int CORE_RESET_MIN = 24;

  localparam int NOT_APPLIED = 0;
  localparam int APPLIED = 1;
  localparam int FREE = 2;

  localparam int EVENT_QUOTE = 0;
  localparam int EVENT_WRITE = 1;
  localparam int EVENT_CLEAR = 2;

  localparam int OPERATION_CORE_WRITE = 0;
  localparam int OPERATION_RECORD = 1;
  localparam int OPERATION_SPOT = 2;
  localparam int OPERATION_READ_SETTING = 3;
  localparam int OPERATION_READ_RECORD = 4;
  localparam int OPERATION_RAW = 5;

  localparam int ADDRESS_SPOT = 'h080;
  localparam int ADDRESS_SPOT_HIGH = 'h081;
  localparam int ADDRESS_SPACING = 'h082;
  localparam int ADDRESS_CONFIG = 'h083;
  localparam int ADDRESS_STAGE = 'h200;
  localparam int ADDRESS_RDATA = 'h201;
  localparam int ADDRESS_RECORD_WRITE = 'h000;
  localparam int ADDRESS_RECORD_READ = 'h001;
  localparam int ADDRESS_CLEAR = 'h002;

  real core_period_ns;
  longint core_half_ps;
  logic core_clk;
  logic ring_clk;

  // device under test

  logic core_rst_n;
  logic ring_rst_n;
  logic tick_valid;
  logic [63:0] tick_data;
  logic tick_ready;
  logic quote_valid;
  logic [63:0] quote_data;
  logic quote_ready;
  logic result_valid;
  logic [127:0] result_data;
  logic result_ready;
  logic ring_in_valid;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  book dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .tick_valid     (tick_valid),
    .tick_data      (tick_data),
    .tick_ready     (tick_ready),
    .quote_valid    (quote_valid),
    .quote_data     (quote_data),
    .quote_ready    (quote_ready),
    .result_valid   (result_valid),
    .result_data    (result_data),
    .result_ready   (result_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // bench state used by the processes below

  longint core_cycle;
  longint ring_cycle;
  int errors;
  string test_name;
  longint unsigned random_state;

  bit core_settled;
  bit ring_settled;
  bit core_in_reset;
  longint last_core_fall;
  longint last_core_rise;
  bit ring_in_reset;
  longint ring_reset_fall;
  longint ring_quiet_until;

  bit tick_forbidden;
  longint forbid_from;
  bit tick_offer;
  int ticks_to_send;
  logic [23:0] planned_prices[$];
  int move_range;
  logic [23:0] spot_value;
  longint last_transfer;
  int transfers;
  int interval_min;
  int interval_max;
  int latency_worst;
  int latency_checked;
  int latencies[$];
  int results_checked;

  int ready_mode;
  int ready_percent;
  longint last_ready_low;

  int quotes_sent;
  longint last_quote_accept;
  int quote_stalls;
  int clear_ticks_ahead;
  int clear_ticks_behind;
  int clears_in_sweep;
  bit verbose;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR core cycle %0d: %s", core_cycle, text);
    end
  endfunction

  // the bench keeps its own generator so that every simulator draws the same stream
  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // bookkeeping classes

  class record_event;
    int kind;
    int expiry;
    int lane;
    int address;
    logic [63:0] quote;
    record_t word;
    longint start;
    longint finish;
    bit maybe_lost;
    bit late;
    bit unsure;
  endclass

  class setting_event;
    int address;
    logic [15:0] data;
    logic [15:0] stage;
    longint start;
    longint finish;
    bit unsure;
  endclass

  class accepted_tick;
    longint transfer;
    logic [23:0] price;
    logic [31:0] serial;
    bit settings_done;
    book_settings choices[$];
    logic [127:0] buy_beat;
    logic [127:0] sell_beat;
    longint result_cycle;
    bit latency_clean;
  endclass

  class word_set;
    record_t words[$];

    function void add(record_t word);
      foreach (words[i]) begin
        if (words[i] === word) begin
          return;
        end
      end
      words.push_back(word);
    endfunction
  endclass

  class candidate_choice;
    int series;
    candidates_t options[$];
  endclass

  // expected results, with the freedom that the specification leaves

  class scoreboard;

    book_model model;
    record_event events[$];
    record_event write_log[$];
    setting_event setting_log[$];
    longint tick_history[$];
    longint reset_falls[$];
    longint reset_rises[$];
    result_t outcomes[$];
    int outcome_limit;

    function new();
      model = new();
      outcome_limit = 4096;
    endfunction

    function bit touches_reset(longint first, longint last);
      foreach (reset_falls[i]) begin
        longint rise;
        rise = (i < reset_rises.size()) ? reset_rises[i] : 64'h3fff_ffff_ffff_ffff;
        if (last >= reset_falls[i] - 2 && first <= rise + 40) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // record writes stalling a partition before a quote's address
    function int stalls_before(record_event e, longint transfer);
      int count;
      count = 0;
      foreach (write_log[i]) begin
        record_event f;
        f = write_log[i];
        if (f.expiry == e.expiry && f.kind != EVENT_CLEAR && f.start >= transfer - 300 && f.start <= transfer + 300 &&
            (f.kind == EVENT_WRITE || f.address < e.address)) begin
          count++;
        end
      end
      return count;
    endfunction

    // merges certain to happen in the sweep of a tick at addresses below a quote's; each one delays the later reads
    function int sweep_lead(record_event e, longint transfer);
      record_event group[$];
      bit certain[$];
      bit changed;
      int lead;
      foreach (write_log[i]) begin
        record_event f;
        f = write_log[i];
        if (f.kind == EVENT_QUOTE && f.expiry == e.expiry && f.lane < LANES && !f.late && !f.maybe_lost &&
            f.start >= transfer + 4 && f.start <= transfer + 300 && f.address < e.address) begin
          group.push_back(f);
          certain.push_back(0);
        end
      end
      changed = 1;
      while (changed) begin
        changed = 0;
        foreach (group[i]) begin
          if (!certain[i]) begin
            int below;
            below = 0;
            foreach (group[j]) begin
              if (certain[j] && group[j].address < group[i].address) begin
                below++;
              end
            end
            if (group[i].start <= transfer + group[i].address - 8 + below) begin
              certain[i] = 1;
              changed = 1;
            end
          end
        end
      end
      lead = 0;
      foreach (group[i]) begin
        bit repeated;
        repeated = 0;
        for (int j = 0; j < i; j++) begin
          if (certain[j] && group[j].lane == group[i].lane && group[j].address == group[i].address) begin
            repeated = 1;
          end
        end
        if (certain[i] && !repeated) begin
          lead++;
        end
      end
      return lead;
    endfunction

    function bit reaches_sweep(record_event e, longint transfer);
      if (e.start <= transfer + e.address - 8) begin
        return 1;
      end
      if (e.start < transfer + 4) begin
        return 0;
      end

      // the lead counts quotes transferred at most 300 cycles after the tick, one every two cycles
      if (e.start > transfer + RECORDS + 150) begin
        return 0;
      end
      return e.start <= transfer + e.address - 8 + sweep_lead(e, transfer);
    endfunction

    // a quote is merged by the first sweep that finds it buffered, or in idle cycles
    function bit merged_before(record_event e, longint cycle);
      longint idle_from;
      bit later_tick;
      if (e.late) begin
        return e.start + 1200 < cycle;
      end
      foreach (tick_history[i]) begin
        longint t;
        t = tick_history[i];
        if (reaches_sweep(e, t) && t + 5 + e.address + stalls_before(e, t) + 4 < cycle) begin
          return 1;
        end
      end
      idle_from = e.start;
      foreach (tick_history[i]) begin
        if (tick_history[i] <= e.start && tick_history[i] + 400 > idle_from) begin
          idle_from = tick_history[i] + 400;
        end
      end
      later_tick = 0;
      foreach (tick_history[i]) begin
        if (tick_history[i] > e.start && tick_history[i] <= idle_from + 60) begin
          later_tick = 1;
        end
      end
      return !later_tick && idle_from + 60 < cycle;
    endfunction

    function int waiting_quotes(int expiry, longint now);
      int count;
      count = 0;
      foreach (write_log[i]) begin
        if (write_log[i].kind == EVENT_QUOTE && write_log[i].expiry == expiry &&
            write_log[i].start + 1500 > now && !merged_before(write_log[i], now)) begin
          count++;
        end
      end
      return count;
    endfunction

    function int classify(record_event e, longint transfer);
      if (e.start > transfer + EVENT_REACH) begin
        return NOT_APPLIED;
      end
      if (e.kind == EVENT_QUOTE) begin
        if (e.maybe_lost) begin
          return FREE;
        end
        if (e.late) begin
          return (e.start + 1200 <= transfer) ? APPLIED : FREE;
        end
        return reaches_sweep(e, transfer) ? APPLIED : FREE;
      end
      if (e.unsure) begin
        return FREE;
      end
      return (e.finish + 21 <= transfer) ? APPLIED : FREE;
    endfunction

    function void add_event(record_event e);
      int position;
      position = events.size();
      while (position > 0 && events[position-1].start > e.start) begin
        position--;
      end
      events.insert(position, e);
      write_log.push_back(e);
    endfunction

    // a quote inside a record write's or a clear's window may land on either side of it
    function void mark_window(int expiry, int lane, int address, bit whole_partition, longint first, longint last);
      foreach (events[i]) begin
        record_event q;
        q = events[i];
        if (q.kind == EVENT_QUOTE && q.expiry == expiry && q.start >= first && q.start <= last &&
            (whole_partition || (q.lane == lane && q.address == address))) begin
          q.maybe_lost = 1;
        end
      end
    endfunction

    function void core_reset_began(longint fall);
      reset_falls.push_back(fall);
      foreach (events[i]) begin
        record_event e;
        e = events[i];
        if (e.kind == EVENT_QUOTE) begin
          if (!merged_before(e, fall)) begin
            e.maybe_lost = 1;
          end
        end
        else if (e.finish + 21 > fall) begin
          e.unsure = 1;
        end
      end
      setting_log.delete();
      model.core_reset();
    endfunction

    function void core_reset_ended(longint rise);
      reset_rises.push_back(rise);
    endfunction

    // settings in force at a tick's transfer

    // a frame needs a ring cycle to reach the top's node and two core cycles to cross, so a write whose frame
    // entered the ring less than SETTING_LEAD cycles before the transfer was not in force at it
    function int classify_setting(setting_event s, longint transfer);
      if (s.start + SETTING_LEAD > transfer) begin
        return NOT_APPLIED;
      end
      if (s.unsure) begin
        return FREE;
      end
      return (s.finish + 21 <= transfer) ? APPLIED : FREE;
    endfunction

    function void compute_settings(accepted_tick t);
      int free_count;
      free_count = 0;
      foreach (setting_log[i]) begin
        if (classify_setting(setting_log[i], t.transfer) == FREE) begin
          free_count++;
        end
      end
      if (free_count > 6) begin
        fail($sformatf("bench: %0d setting writes in doubt for one tick", free_count));
        free_count = 6;
      end
      t.choices.delete();
      for (int mask = 0; mask < (1 << free_count); mask++) begin
        book_settings scratch;
        int free_index;
        scratch = model.settings.copy();
        free_index = 0;
        foreach (setting_log[i]) begin
          int c;
          c = classify_setting(setting_log[i], t.transfer);
          if (c == FREE) begin
            if (free_index < 6 && mask[free_index]) begin
              scratch.write(setting_log[i].address, setting_log[i].data, setting_log[i].stage);
            end
            free_index++;
          end
          else if (c == APPLIED) begin
            scratch.write(setting_log[i].address, setting_log[i].data, setting_log[i].stage);
          end
        end
        t.choices.push_back(scratch);
      end
      t.settings_done = 1;
      while (setting_log.size() > 0 && classify_setting(setting_log[0], t.transfer) == APPLIED) begin
        model.settings.write(setting_log[0].address, setting_log[0].data, setting_log[0].stage);
        void'(setting_log.pop_front());
      end
    endfunction

    // every result the tick may give

    function void compute_outcomes(accepted_tick t);
      int clear_partitions[$];
      outcomes.delete();

      // with nothing in doubt the model's own per-partition lists and merge give the one answer
      if (events.size() == 0 && t.choices.size() == 1) begin
        outcomes.push_back(model.price(t.choices[0], t.price));
        return;
      end
      foreach (events[i]) begin
        if (events[i].kind == EVENT_CLEAR && classify(events[i], t.transfer) == FREE) begin
          bit known;
          known = 0;
          foreach (clear_partitions[j]) begin
            if (clear_partitions[j] == events[i].expiry) begin
              known = 1;
            end
          end
          if (!known) begin
            clear_partitions.push_back(events[i].expiry);
          end
        end
      end
      for (int branch = 0; branch < (1 << clear_partitions.size()); branch++) begin
        word_set touched[int];
        bit zeroed [EXPIRIES];
        foreach (zeroed[x]) begin
          zeroed[x] = 0;
        end
        foreach (events[i]) begin
          record_event e;
          int c;
          int index;
          word_set prior;
          word_set updated_set;
          e = events[i];
          c = classify(e, t.transfer);
          if (e.kind == EVENT_CLEAR) begin
            if (c == FREE) begin
              foreach (clear_partitions[j]) begin
                if (clear_partitions[j] == e.expiry) begin
                  c = branch[j] ? APPLIED : NOT_APPLIED;
                end
              end
            end
            if (c == APPLIED) begin
              int keys[$];
              zeroed[e.expiry] = 1;
              foreach (touched[k]) begin
                if (k / (LANES * RECORDS) == e.expiry) begin
                  keys.push_back(k);
                end
              end
              foreach (keys[k]) begin
                touched.delete(keys[k]);
              end
            end
            continue;
          end
          if (c == NOT_APPLIED) begin
            continue;
          end
          index = word_index(e.expiry, e.lane, e.address);
          if (!touched.exists(index)) begin
            prior = new();
            prior.add(zeroed[e.expiry] ? record_t'(0) : model.memory[index]);
            touched[index] = prior;
          end
          prior = touched[index];
          updated_set = new();
          if (c == FREE) begin
            foreach (prior.words[w]) begin
              updated_set.add(prior.words[w]);
            end
          end
          foreach (prior.words[w]) begin
            if (e.kind == EVENT_QUOTE) begin
              updated_set.add(book_model::quote_word(prior.words[w], e.quote));
            end
            else begin
              updated_set.add(e.word | (record_t'(1) << 56));
            end
          end
          touched[index] = updated_set;
        end

        foreach (t.choices[s]) begin
          pricing_state pricing;
          result_t base;
          candidate_choice choices[$];
          int combinations;
          pricing = new(t.choices[s], t.price);
          base = empty_result();
          for (int index = 0; index < WORDS; index++) begin
            int x;
            x = index / (LANES * RECORDS);
            if (!zeroed[x] && !touched.exists(index) && loaded_of(model.memory[index])) begin
              base = add_candidates(base, series_of_index(index), candidates_of(model.memory[index], x, pricing));
            end
          end
          foreach (touched[index]) begin
            candidate_choice choice;
            word_set possible;
            choice = new();
            choice.series = series_of_index(index);
            possible = touched[index];
            foreach (possible.words[w]) begin
              candidates_t option;
              bit known;
              option = candidates_of(possible.words[w], index / (LANES * RECORDS), pricing);
              if (!option.buy_valid) begin
                option.buy_edge = 0;
              end
              if (!option.sell_valid) begin
                option.sell_edge = 0;
              end
              known = 0;
              foreach (choice.options[o]) begin
                if (choice.options[o] == option) begin
                  known = 1;
                end
              end
              if (!known) begin
                choice.options.push_back(option);
              end
            end
            if (choice.options.size() == 1) begin
              base = add_candidates(base, choice.series, choice.options[0]);
            end
            else begin
              choices.push_back(choice);
            end
          end

          // a candidate that ranks below the fixed fourth entry can never be seen
          foreach (choices[c]) begin
            candidates_t kept[$];
            foreach (choices[c].options[o]) begin
              candidates_t option;
              entry_t entry;
              bit known;
              option = choices[c].options[o];
              entry.series = choices[c].series;
              entry.edge_ticks = option.buy_edge;
              if (!option.buy_valid || !ranks_before(entry, base.buy[3])) begin
                option.buy_valid = 0;
                option.buy_edge = 0;
              end
              entry.edge_ticks = option.sell_edge;
              if (!option.sell_valid || !ranks_before(entry, base.sell[3])) begin
                option.sell_valid = 0;
                option.sell_edge = 0;
              end
              known = 0;
              foreach (kept[k]) begin
                if (kept[k] == option) begin
                  known = 1;
                end
              end
              if (!known) begin
                kept.push_back(option);
              end
            end
            choices[c].options = kept;
          end
          combinations = 1;
          foreach (choices[c]) begin
            combinations *= choices[c].options.size();
            if (combinations > outcome_limit) begin
              fail($sformatf("bench: more than %0d outcomes for one tick", outcome_limit));
              combinations = outcome_limit;
              break;
            end
          end
          for (int n = 0; n < combinations; n++) begin
            result_t result;
            int rest;
            result = base;
            rest = n;
            foreach (choices[c]) begin
              int size;
              size = choices[c].options.size();
              result = add_candidates(result, choices[c].series, choices[c].options[rest % size]);
              rest = rest / size;
            end
            outcomes.push_back(result);
          end
        end
      end
    endfunction

    // folding events that every later tick must see into the model

    function bit supersedes(record_event later, record_event earlier);
      if (later.kind == EVENT_CLEAR) begin
        return 1;
      end
      if (earlier.kind == EVENT_CLEAR) begin
        return 0;
      end
      if (later.kind == EVENT_WRITE) begin
        return 1;
      end
      return earlier.kind == EVENT_QUOTE;
    endfunction

    function bit related(record_event a, record_event b);
      if (a.expiry != b.expiry) begin
        return 0;
      end
      if (a.kind == EVENT_CLEAR || b.kind == EVENT_CLEAR) begin
        return 1;
      end
      return a.lane == b.lane && a.address == b.address;
    endfunction

    function void apply_event(record_event e);
      if (e.kind == EVENT_CLEAR) begin
        model.clear_partition(e.expiry);
      end
      else if (e.kind == EVENT_WRITE) begin
        model.write_record(e.expiry, e.lane, e.address, e.word);
      end
      else begin
        model.apply_quote(e.quote);
      end
    endfunction

    function void settle(longint transfer);
      int i;
      i = 0;
      while (i < events.size()) begin
        record_event e;
        bit blocked;
        int drop[$];
        e = events[i];
        if (classify(e, transfer) != APPLIED) begin
          i++;
          continue;
        end
        blocked = 0;
        for (int j = 0; j < i; j++) begin
          if (related(events[j], e)) begin
            if (supersedes(e, events[j])) begin
              drop.push_back(j);
            end
            else begin
              blocked = 1;
            end
          end
        end
        if (blocked) begin
          i++;
          continue;
        end
        apply_event(e);
        events.delete(i);
        for (int d = drop.size() - 1; d >= 0; d--) begin
          events.delete(drop[d]);
        end
        i = i - drop.size();
      end
    endfunction

    // record writes that a partition may, or must, perform while a tick is in flight
    function void write_bounds(longint transfer, output int low, output int high);
      int partition_low [EXPIRIES];
      int partition_high [EXPIRIES];
      int counted [int];
      foreach (partition_low[x]) begin
        partition_low[x] = 0;
        partition_high[x] = 0;
      end
      foreach (write_log[i]) begin
        record_event e;
        e = write_log[i];
        if (e.kind == EVENT_CLEAR) begin
          continue;
        end
        if (e.kind == EVENT_QUOTE) begin

          // a merge in the last reads of the previous sweep, after sweep_ready rose, delays this sweep's start
          if (e.start <= transfer + 330 && !merged_before(e, transfer - 8)) begin
            partition_high[e.expiry]++;
            if (!e.late && !e.maybe_lost && e.start >= transfer + 4 && reaches_sweep(e, transfer)) begin
              int key;
              key = word_index(e.expiry, e.lane, e.address);
              if (!counted.exists(key)) begin
                counted[key] = 1;
                partition_low[e.expiry]++;
              end
            end
          end
        end
        else if (e.start <= transfer + 330 && e.finish + 21 >= transfer) begin
          partition_high[e.expiry]++;
          if (!e.unsure && e.start >= transfer + 4 && e.finish + 21 <= transfer + 260) begin
            partition_low[e.expiry]++;
          end
        end
      end
      low = 0;
      high = 0;
      foreach (partition_low[x]) begin
        if (partition_low[x] > low) begin
          low = partition_low[x];
        end
        if (partition_high[x] > high) begin
          high = partition_high[x];
        end
      end
    endfunction

    function void prune(longint now);
      while (write_log.size() > 0 && write_log[0].start + 4000 < now) begin
        void'(write_log.pop_front());
      end
      while (tick_history.size() > 0 && tick_history[0] + 4000 < now) begin
        void'(tick_history.pop_front());
      end
    endfunction

    // the words that a record read performed between two cycles may return
    function void possible_words(int expiry, int lane, int address, longint first, longint last, word_set result);
      result.words.delete();
      result.add(model.read_record(expiry, lane, address));
      if (lane >= LANES) begin
        return;
      end
      foreach (events[i]) begin
        record_event e;
        word_set next;
        bit certain;
        e = events[i];
        if (e.expiry != expiry || e.start > last) begin
          continue;
        end
        if (e.kind != EVENT_CLEAR && (e.lane != lane || e.address != address)) begin
          continue;
        end
        if (e.kind == EVENT_QUOTE) begin
          certain = !e.maybe_lost && merged_before(e, first);
        end
        else if (e.kind == EVENT_CLEAR) begin
          certain = !e.unsure && e.finish + 300 <= first;
        end
        else begin
          certain = !e.unsure && e.finish + 21 <= first;
        end
        next = new();
        if (!certain) begin
          foreach (result.words[w]) begin
            next.add(result.words[w]);
          end
        end
        foreach (result.words[w]) begin
          if (e.kind == EVENT_CLEAR) begin
            next.add('0);
          end
          else if (e.kind == EVENT_WRITE) begin
            next.add(e.word | (record_t'(1) << 56));
          end
          else begin
            next.add(book_model::quote_word(result.words[w], e.quote));
          end
        end
        result.words = next.words;
      end
    endfunction

  endclass

  scoreboard board;

  // ring master

  typedef class ring_operation;

  class ring_frame;
    logic [31:0] word;
    int state;
    longint start;
    longint finish;
    longint due;
    longint drive_edge;
    longint sampled;
    logic [31:0] returned;
    bit once;
    ring_operation owner;
  endclass

  class ring_operation;
    int kind;
    int hop;
    int phase;
    bit parallel;
    bit started;
    bit done;
    bit once;
    int address;
    logic [15:0] data;
    bit read;
    int lane;
    int record_address;
    record_t word;
    logic [23:0] spot;
    logic [15:0] expected;
    bit check_answer;
    logic [15:0] answer;
    ring_frame frames[$];
    ring_frame key;
  endclass

  ring_operation node_queue [16][$];
  ring_frame in_flight[$];
  logic [15:0] stage_shadow [9][8];
  int ring_pointer;

  accepted_tick accepted[$];
  accepted_tick observed[$];

  bit have_buy;
  logic [127:0] buy_beat;
  bit result_held;
  logic [127:0] held_data;

  typedef struct packed {
    logic [63:0] data;
    longint not_before;
  } planned_quote_t;

  planned_quote_t quote_plan[$];

  record_t loaded_words [int];
  int loaded_series [$];

  // bench actions, kept in a class so that the simulator compiles them once

  class bench_actions;

    function automatic logic [31:0] frame_word(int hop, bit read, int address, logic [15:0] data);
      logic [31:0] word;
      word[31] = 1'b0;
      word[30:27] = hop[3:0];
      word[26] = read;
      word[25:16] = address[9:0];
      word[15:0] = data;
      return word;
    endfunction

    function automatic ring_frame add_frame(ring_operation op, bit read, int address, logic [15:0] data);
      ring_frame f;
      f = new();
      f.word = frame_word(op.hop, read, address, data);
      f.state = 0;
      f.owner = op;
      f.once = op.once;
      op.frames.push_back(f);
      return f;
    endfunction

    // the frames of an operation's current phase
    function automatic void build_phase(ring_operation op);
      int node;
      node = (op.hop <= 8) ? op.hop : 0;
      op.frames.delete();
      case (op.kind)
        OPERATION_CORE_WRITE, OPERATION_RAW: begin
          if (op.phase == 0) begin
            op.key = add_frame(op, op.read, op.address, op.data);
          end
        end
        OPERATION_RECORD: begin
          if (op.phase == 0) begin
            for (int i = 0; i < 8; i++) begin
              if (stage_shadow[node][i] !== op.word[16*i +: 16]) begin
                void'(add_frame(op, 0, ADDRESS_STAGE + i, op.word[16*i +: 16]));
              end
            end
          end
          else if (op.phase == 1) begin
            op.key = add_frame(op, 0, ADDRESS_RECORD_WRITE, 16'((op.lane << 8) | op.record_address));
          end
        end
        OPERATION_SPOT: begin
          if (op.phase == 0) begin
            if (stage_shadow[0][0] !== {8'b0, op.spot[23:16]}) begin
              void'(add_frame(op, 0, ADDRESS_STAGE, {8'b0, op.spot[23:16]}));
            end
          end
          else if (op.phase == 1) begin
            op.key = add_frame(op, 0, ADDRESS_SPOT, op.spot[15:0]);
          end
        end
        OPERATION_READ_SETTING: begin
          if (op.phase == 0) begin
            op.key = add_frame(op, 1, op.address, 16'h0);
          end
          else if (op.phase == 1) begin
            void'(add_frame(op, 1, ADDRESS_RDATA, 16'h0));
          end
        end
        OPERATION_READ_RECORD: begin
          if (op.phase == 0) begin
            op.key = add_frame(op, 0, ADDRESS_RECORD_READ, 16'((op.lane << 8) | op.record_address));
          end
          else if (op.phase == 1) begin
            for (int i = 0; i < 8; i++) begin
              void'(add_frame(op, 1, ADDRESS_STAGE + i, 16'h0));
            end
          end
        end
        default: begin
        end
      endcase
    endfunction

    // moves to the next phase that has frames; returns 0 when the operation is over
    function automatic bit next_phase(ring_operation op);
      while (op.phase < 1) begin
        op.phase++;
        build_phase(op);
        if (op.frames.size() > 0) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function automatic void start_operation(ring_operation op);
      op.started = 1;
      op.phase = 0;
      build_phase(op);
      if (op.frames.size() == 0) begin
        void'(next_phase(op));
      end
    endfunction

    function automatic bit active(int hop, int index);
      if (index == 0) begin
        return 1;
      end
      for (int i = 0; i <= index; i++) begin
        if (!node_queue[hop][i].parallel) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function automatic void enqueue(ring_operation op);
      node_queue[op.hop].push_back(op);
      if (active(op.hop, node_queue[op.hop].size() - 1)) begin
        start_operation(op);
      end
    endfunction

    function automatic bit phase_complete(ring_operation op);
      foreach (op.frames[i]) begin
        if (op.frames[i].state < 2) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function automatic bit ring_idle();
      foreach (node_queue[n]) begin
        if (node_queue[n].size() > 0) begin
          return 0;
        end
      end
      return in_flight.size() == 0;
    endfunction

    function automatic void log_setting(int address, logic [15:0] data, logic [15:0] stage, ring_frame key);
      setting_event s;
      if (key.start < last_core_fall) begin
        // sent before the latest core reset: wiped by the reset whether or not it was performed
        return;
      end
      s = new();
      s.address = address;
      s.data = data;
      s.stage = stage;
      s.start = key.start;
      s.finish = key.finish;
      s.unsure = board.touches_reset(key.start, key.finish + 21);
      board.setting_log.push_back(s);
      if (address == ADDRESS_CONFIG) begin
        if (data[0]) begin
          if (!core_in_reset && key.start >= last_core_rise) begin
            tick_forbidden = 0;
          end
        end
        else begin
          tick_forbidden = 1;
          forbid_from = key.finish + 25;
        end
      end
    endfunction

    function automatic void log_record_write(int expiry, int lane, int address, record_t word, ring_frame key, bit unsure);
      record_event e;
      if (lane >= LANES) begin
        return;
      end
      e = new();
      e.kind = EVENT_WRITE;
      e.expiry = expiry;
      e.lane = lane;
      e.address = address;
      e.word = word;
      e.start = key.start;
      e.finish = unsure ? core_cycle : key.finish;
      e.unsure = unsure || board.touches_reset(key.start, e.finish + 21);
      board.add_event(e);
      board.mark_window(expiry, lane, address, 0, e.start, e.finish + 21);
    endfunction

    function automatic void log_clear(int expiry, ring_frame key);
      record_event e;
      e = new();
      e.kind = EVENT_CLEAR;
      e.expiry = expiry;
      e.lane = 0;
      e.address = 0;
      e.start = key.start;
      e.finish = key.finish;
      e.unsure = board.touches_reset(key.start, key.finish + 300);
      if (e.unsure) begin
        fail("bench: a clear met a core reset");
      end
      board.add_event(e);
      board.mark_window(expiry, 0, 0, 1, key.start, key.finish + 300);
    endfunction

    function automatic void finish_operation(ring_operation op);
      int node;
      node = (op.hop <= 8) ? op.hop : 0;
      op.done = 1;
      case (op.kind)
        OPERATION_CORE_WRITE: begin
          if (op.key.state == 2) begin
            if (op.address >= ADDRESS_STAGE) begin
              stage_shadow[node][op.address - ADDRESS_STAGE] = op.data;
            end
            else if (op.hop == TOP_HOP) begin
              log_setting(op.address, op.data, stage_shadow[0][0], op.key);
            end
            else if (op.address == ADDRESS_CLEAR) begin
              log_clear(op.hop - 1, op.key);
            end
          end
        end
        OPERATION_SPOT: begin
          log_setting(ADDRESS_SPOT, op.spot[15:0], {8'b0, op.spot[23:16]}, op.key);
        end
        OPERATION_RECORD: begin
          log_record_write(op.hop - 1, op.lane, op.record_address, op.word, op.key, 0);
        end
        OPERATION_READ_SETTING: begin
          op.answer = op.frames[0].returned[15:0];
          if (op.check_answer && op.answer !== op.expected) begin
            fail($sformatf("read of top register %03h gave %04h, expected %04h", op.address, op.answer, op.expected));
          end
        end
        OPERATION_READ_RECORD: begin
          record_t word;
          record_t staged;
          word_set allowed;
          bit matched;
          foreach (op.frames[i]) begin
            int index;
            index = int'(op.frames[i].word[25:16]) - ADDRESS_STAGE;
            word[16*index +: 16] = op.frames[i].returned[15:0];
            staged[16*index +: 16] = stage_shadow[node][index];
            stage_shadow[node][index] = op.frames[i].returned[15:0];
          end
          op.word = word;
          allowed = new();
          board.possible_words(op.hop - 1, op.lane, op.record_address, op.key.start, op.key.finish + 21, allowed);

          // a read of a lane the partition lacks leaves the STAGE registers as they were
          if (op.lane >= LANES) begin
            allowed.words.delete();
            allowed.add(staged);
          end
          matched = 0;
          foreach (allowed.words[w]) begin
            if (allowed.words[w] === word) begin
              matched = 1;
            end
          end
          if (verbose) begin
            $display("record read of expiry %0d lane %0d address %0d gave %032h", op.hop - 1, op.lane, op.record_address, word);
          end
          if (!matched) begin
            fail($sformatf("record read of expiry %0d lane %0d address %0d gave %032h, expected %032h (%0d allowed)",
                           op.hop - 1, op.lane, op.record_address, word, allowed.words[0], allowed.words.size()));
          end
        end
        OPERATION_RAW: begin
          op.answer = op.key.returned[15:0];
        end
        default: begin
        end
      endcase
    endfunction

    function automatic void advance_operations();
      for (int n = 0; n < 16; n++) begin
        int index;
        index = 0;
        while (index < node_queue[n].size() && active(n, index)) begin
          ring_operation op;
          op = node_queue[n][index];
          if (!op.started) begin
            start_operation(op);
          end
          if (phase_complete(op)) begin
            if (op.kind == OPERATION_RECORD && op.phase == 0) begin
              foreach (op.frames[i]) begin
                stage_shadow[n][int'(op.frames[i].word[25:16]) - ADDRESS_STAGE] = op.frames[i].word[15:0];
              end
            end
            if (op.kind == OPERATION_SPOT && op.phase == 0) begin
              stage_shadow[0][0] = {8'b0, op.spot[23:16]};
            end
            if (op.kind == OPERATION_RAW || op.once || !next_phase(op)) begin
              finish_operation(op);
              node_queue[n].delete(index);
              continue;
            end
          end
          index++;
        end
      end
    endfunction

    function automatic ring_frame pick_frame();
      for (int k = 0; k < 16; k++) begin
        int n;
        n = (ring_pointer + k) % 16;
        for (int index = 0; index < node_queue[n].size() && active(n, index); index++) begin
          ring_operation op;
          op = node_queue[n][index];
          if (!op.started) begin
            start_operation(op);
          end
          foreach (op.frames[i]) begin
            if (op.frames[i].state == 0) begin
              ring_pointer = (n + 1) % 16;
              return op.frames[i];
            end
          end
        end
      end
      return null;
    endfunction

    function automatic void check_returned(ring_frame f, logic [31:0] returned);
      logic [3:0] hop;
      hop = f.word[30:27] - 4'(RING_HOPS);
      if (returned[30:27] !== hop || returned[26:16] !== f.word[26:16]) begin
        fail($sformatf("ring frame %08h returned as %08h", f.word, returned));
      end
      else if ((!returned[31] || !returned[26]) && returned[15:0] !== f.word[15:0]) begin
        fail($sformatf("ring frame %08h returned with changed data as %08h", f.word, returned));
      end
      if (returned[31] === 1'b1 && f.word[30:27] > 8) begin
        fail($sformatf("ring frame %08h beyond the last node was acknowledged", f.word));
      end
    endfunction

    // a core operation lost in a ring reset may or may not have been taken
    function automatic void frame_lost(ring_frame f);
      ring_operation op;
      op = f.owner;
      f.state = f.once ? 3 : 0;
      if (op.done || f !== op.key) begin
        return;
      end
      if (op.kind == OPERATION_RECORD) begin
        log_record_write(op.hop - 1, op.lane, op.record_address, op.word, f, 1);
      end
      else if (op.kind == OPERATION_CORE_WRITE && op.hop != TOP_HOP && op.address == ADDRESS_CLEAR) begin
        fail("bench: a clear was lost in a ring reset");
      end
      else if ((op.kind == OPERATION_CORE_WRITE || op.kind == OPERATION_SPOT) && op.hop == TOP_HOP &&
               op.address < ADDRESS_STAGE) begin
        setting_event s;
        s = new();
        s.address = (op.kind == OPERATION_SPOT) ? ADDRESS_SPOT : op.address;
        s.data = (op.kind == OPERATION_SPOT) ? op.spot[15:0] : op.data;
        s.stage = (op.kind == OPERATION_SPOT) ? {8'b0, op.spot[23:16]} : stage_shadow[0][0];
        s.start = f.start;
        s.finish = core_cycle;
        s.unsure = 1;
        board.setting_log.push_back(s);
      end
    endfunction

    // every STAGE register is zero after a ring reset, so staged operations start again
    function automatic void ring_reset_recovery();
      foreach (stage_shadow[n, i]) begin
        stage_shadow[n][i] = '0;
      end
      for (int n = 0; n < 16; n++) begin
        for (int index = 0; index < node_queue[n].size() && active(n, index); index++) begin
          ring_operation op;
          op = node_queue[n][index];
          if (op.kind == OPERATION_RECORD || op.kind == OPERATION_SPOT ||
              op.kind == OPERATION_READ_SETTING || op.kind == OPERATION_READ_RECORD) begin
            if (op.key != null && op.key.state == 1) begin
              frame_lost(op.key);
            end
            start_operation(op);
          end
        end
      end
    endfunction

    function automatic ring_operation new_operation(int kind, int hop);
      ring_operation op;
      op = new();
      op.kind = kind;
      op.hop = hop;
      op.phase = 0;
      op.parallel = 0;
      op.started = 0;
      op.done = 0;
      op.once = (kind == OPERATION_RAW);
      op.read = 0;
      op.check_answer = 0;
      op.key = null;
      return op;
    endfunction

    function automatic ring_operation core_write(int hop, int address, logic [15:0] data, bit parallel = 0);
      ring_operation op;
      op = new_operation(OPERATION_CORE_WRITE, hop);
      op.address = address;
      op.data = data;
      op.parallel = parallel;
      enqueue(op);
      return op;
    endfunction

    function automatic ring_operation write_surface(int expiry, int node, int value);
      return core_write(TOP_HOP, expiry * NODES + node, 16'(value & 'hfff), 1);
    endfunction

    function automatic ring_operation write_spot(int value);
      ring_operation op;
      op = new_operation(OPERATION_SPOT, TOP_HOP);
      op.spot = value[23:0];
      spot_value = value[23:0];
      enqueue(op);
      return op;
    endfunction

    function automatic ring_operation write_spacing(int value);
      return core_write(TOP_HOP, ADDRESS_SPACING, 16'(value));
    endfunction

    // with parallel set, the STAGE registers must already hold the word
    function automatic ring_operation write_record(int expiry, int lane, int address, record_t word, bit parallel = 0);
      ring_operation op;
      op = new_operation(OPERATION_RECORD, expiry + 1);
      op.lane = lane;
      op.record_address = address;
      op.word = word;
      op.parallel = parallel;
      enqueue(op);
      return op;
    endfunction

    function automatic ring_operation clear_partition(int expiry);
      return core_write(expiry + 1, ADDRESS_CLEAR, 16'h0);
    endfunction

    function automatic ring_operation read_setting(int address, logic [15:0] expected, bit check = 1);
      ring_operation op;
      op = new_operation(OPERATION_READ_SETTING, TOP_HOP);
      op.address = address;
      op.expected = expected;
      op.check_answer = check;
      enqueue(op);
      return op;
    endfunction

    function automatic ring_operation read_record(int expiry, int lane, int address);
      ring_operation op;
      op = new_operation(OPERATION_READ_RECORD, expiry + 1);
      op.lane = lane;
      op.record_address = address;
      enqueue(op);
      return op;
    endfunction

    function automatic ring_operation raw_frame(int hop, bit read, int address, logic [15:0] data);
      ring_operation op;
      op = new_operation(OPERATION_RAW, hop);
      op.read = read;
      op.address = address;
      op.data = data;
      enqueue(op);
      return op;
    endfunction

    task automatic wait_operation(ring_operation op, int limit = 30000);
      longint first;
      first = core_cycle;
      while (!op.done) begin
        @(posedge core_clk);
        if (core_cycle - first > limit) begin
          fail($sformatf("ring operation %0d to hop %0d did not finish", op.kind, op.hop));
          return;
        end
      end
    endtask

    task automatic wait_ring_idle(int limit = 40000);
      longint first;
      first = core_cycle;
      while (!ring_idle()) begin
        @(posedge core_clk);
        if (core_cycle - first > limit) begin
          fail("ring operations did not finish");
          return;
        end
      end
    endtask

    function automatic logic [63:0] next_tick();
      logic [23:0] price;
      if (planned_prices.size() > 0) begin
        price = planned_prices.pop_front();
      end
      else begin
        price = 24'(int'(spot_value) + random_range(-move_range, move_range));
      end
      return {8'(random_word()), 32'(random_word()), price};
    endfunction

    // a CONFIG write still in the ring may already have been performed, unless a core reset has since wiped it
    function automatic bit config_in_flight();
      foreach (in_flight[i]) begin
        if (in_flight[i].word[30:26] == 5'b0 && in_flight[i].word[25:16] == 10'(ADDRESS_CONFIG) &&
            in_flight[i].word[0] && in_flight[i].start >= last_core_rise &&
            (in_flight[i].start > last_core_fall || core_cycle <= last_core_fall + 10)) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // a result is checked once every ring frame that may touch its records has returned
    function automatic void check_result(accepted_tick t);
      bit matched;
      int low;
      int high;
      board.compute_outcomes(t);
      matched = 0;
      foreach (board.outcomes[i]) begin
        if (beat_of(board.outcomes[i].buy, int'(t.serial)) === t.buy_beat &&
            beat_of(board.outcomes[i].sell, int'(t.serial)) === t.sell_beat) begin
          matched = 1;
          break;
        end
      end
      if (verbose) begin
        $display("tick at %0d: buy%s, sell%s, %0d outcomes", t.transfer, side_text(side_of_beat(t.buy_beat)),
                 side_text(side_of_beat(t.sell_beat)), board.outcomes.size());
      end
      if (!matched) begin
        result_t expected;
        expected = (board.outcomes.size() > 0) ? board.outcomes[0] : empty_result();
        fail($sformatf("tick at %0d, price %0d: result differs from the model (%0d outcomes allowed)",
                       t.transfer, t.price, board.outcomes.size()));
        $display("  expected buy %s", side_text(expected.buy));
        $display("  seen buy     %s", side_text(side_of_beat(t.buy_beat)));
        $display("  expected sell%s", side_text(expected.sell));
        $display("  seen sell    %s", side_text(side_of_beat(t.sell_beat)));
      end
      if (t.latency_clean) begin
        int latency;
        latency = int'(t.result_cycle - t.transfer);
        board.write_bounds(t.transfer, low, high);
        if (verbose) begin
          $display("tick at %0d: latency %0d, writes %0d to %0d", t.transfer, latency, low, high);
        end
        if (latency < LATENCY + low || latency > LATENCY + high) begin
          fail($sformatf("tick at %0d: latency %0d, expected %0d to %0d", t.transfer, latency, LATENCY + low, LATENCY + high));
          foreach (board.write_log[i]) begin
            record_event e;
            e = board.write_log[i];
            if (e.start + 400 > t.transfer && e.start < t.transfer + 400) begin
              $display("  record event %0d: expiry %0d lane %0d address %0d, from %0d to %0d, flags %0d%0d%0d", e.kind,
                       e.expiry, e.lane, e.address, e.start - t.transfer, e.finish - t.transfer, e.late, e.maybe_lost,
                       e.unsure);
            end
          end
        end
        if (high == 0 && latency > latency_worst) begin
          latency_worst = latency;
        end
        latencies.push_back(latency);
        latency_checked++;
      end
      board.settle(t.transfer);
      board.prune(t.transfer);
      results_checked++;
    endfunction

    function automatic logic [63:0] make_quote(int expiry, int lane, int address, int bid, int ask);
      logic [63:0] quote;
      quote = '0;
      quote[63:61] = expiry[2:0];
      quote[60:59] = lane[1:0];
      quote[58:51] = address[7:0];
      quote[47:24] = bid[23:0];
      quote[23:0] = ask[23:0];
      return quote;
    endfunction

    function automatic void plan_quote(logic [63:0] quote, longint not_before = 0);
      planned_quote_t p;
      p.data = quote;
      p.not_before = not_before;
      quote_plan.push_back(p);
    endfunction

    task automatic core_reset_pulse(int cycles);
      @(negedge core_clk);
      core_rst_n = 1'b0;
      core_in_reset = 1;
      last_core_fall = core_cycle;
      board.core_reset_began(core_cycle);
      repeat (10) @(posedge core_clk);
      accepted.delete();
      have_buy = 0;
      tick_forbidden = 1;
      forbid_from = 0;
      repeat ((cycles > 10) ? cycles - 10 : 0) @(posedge core_clk);
      @(negedge core_clk);
      core_rst_n = 1'b1;
      last_core_rise = core_cycle;
      board.core_reset_ended(core_cycle);
      core_in_reset = 0;
    endtask

    task automatic ring_reset_pulse(int cycles);
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      ring_in_reset = 1;
      ring_reset_fall = ring_cycle;
      repeat (cycles) @(posedge ring_clk);
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      ring_quiet_until = ring_cycle + 24;
      ring_reset_recovery();
      ring_in_reset = 0;
    endtask

    task automatic start_run();
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      ring_pointer = 0;
      scan_en = 1'b0;
      test_mode = 1'b0;
      scan_in = '0;
      foreach (stage_shadow[n, i]) begin
        stage_shadow[n][i] = '0;
      end
      repeat (12) @(posedge ring_clk);
      @(negedge core_clk);
      core_rst_n = 1'b1;
      last_core_rise = core_cycle;
      core_in_reset = 0;
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      ring_quiet_until = ring_cycle + 12;
      ring_in_reset = 0;
      repeat (4) @(posedge ring_clk);
    endtask

    task automatic wait_core(int cycles);
      repeat (cycles) @(posedge core_clk);
    endtask

    task automatic wait_until(longint cycle);
      while (core_cycle < cycle) begin
        @(posedge core_clk);
      end
    endtask

    // an operation queued while ring_clk is low goes out at the next rising edge, if the ring master has nothing
    // else to send
    task automatic before_ring_edge(longint number);
      do begin
        @(negedge ring_clk);
      end while (ring_cycle < number);
    endtask

    // a tick offered while core_clk is low is driven at the next rising edge and transferred at the one after, if
    // tick_ready is high
    task automatic offer_tick_at(longint transfer);
      do begin
        @(negedge core_clk);
      end while (core_cycle < transfer - 1);
      start_ticks(1);
    endtask

    task automatic wait_transfers(int count, int limit = 20000);
      longint first;
      first = core_cycle;
      while (transfers < count) begin
        @(posedge core_clk);
        if (core_cycle - first > limit) begin
          fail($sformatf("only %0d ticks accepted, waiting for %0d", transfers, count));
          return;
        end
      end
    endtask

    task automatic wait_results(int limit = 20000);
      longint first;
      first = core_cycle;
      while (accepted.size() > 0 || observed.size() > 0 || (tick_offer && ticks_to_send != 0)) begin
        @(posedge core_clk);
        if (core_cycle - first > limit) begin
          fail($sformatf("%0d ticks still await results", accepted.size() + observed.size()));
          return;
        end
      end
    endtask

    task automatic wait_quotes(int limit = 5000);
      longint first;
      first = core_cycle;
      while (quote_plan.size() > 0 || quote_valid === 1'b1) begin
        @(posedge core_clk);
        if (core_cycle - first > limit) begin
          fail($sformatf("%0d quotes were never accepted", quote_plan.size() + 1));
          return;
        end
      end
    endtask

    task automatic send_ticks(int count);
      ticks_to_send = count;
      tick_offer = 1;
      wait_transfers(transfers + count);
      tick_offer = 0;
      ticks_to_send = 0;
    endtask

    task automatic start_ticks(int count);
      ticks_to_send = count;
      tick_offer = 1;
    endtask

    task automatic stop_ticks();
      tick_offer = 0;
      ticks_to_send = 0;
      @(posedge core_clk);
    endtask

    function automatic record_t random_record(int theo, int delta, int gamma, int vega);
      int bid;
      int ask;
      bid = theo - random_range(0, 500);
      ask = theo + random_range(-150, 500);
      if (random_range(0, 9) == 0) begin
        bid = 0;
      end
      if (random_range(0, 9) == 0) begin
        ask = 0;
      end
      return make_record(theo, delta, gamma, vega, 1'b1, bid, ask, random_range(0, 15), random_range(0, 15));
    endfunction

    function automatic void note_record(int expiry, int lane, int address, record_t word);
      int index;
      index = word_index(expiry, lane, address);
      if (!loaded_words.exists(index)) begin
        loaded_series.push_back(index);
      end
      loaded_words[index] = word;
    endfunction

    function automatic ring_operation load_record(int expiry, int lane, int address, record_t word, bit parallel = 0);
      note_record(expiry, lane, address, word);
      return write_record(expiry, lane, address, word, parallel);
    endfunction

    function automatic int free_address(int expiry, int lane, int address);
      while (loaded_words.exists(word_index(expiry, lane, address))) begin
        address = (address + 1) % RECORDS;
      end
      return address;
    endfunction

    // records come in families, so that consecutive loads change only the low STAGE words
    function automatic void load_partition(int expiry, int count);
      int theo;
      int delta;
      int gamma;
      int vega;
      for (int r = 0; r < count; r++) begin
        int lane;
        int address;
        if (r % 3 == 0) begin
          theo = random_range(40000, 90000);
          delta = random_range(-20000, 20000);
          gamma = random_range(-3000, 3000);
          vega = random_range(-4000, 4000);
        end
        lane = random_range(0, LANES - 1);
        address = free_address(expiry, lane, (r * 41 + random_range(0, 30)) % RECORDS);
        void'(load_record(expiry, lane, address, random_record(theo, delta, gamma, vega)));
      end
    endfunction

    function automatic void write_settings(int spot, int spacing, int points);
      for (int x = 0; x < EXPIRIES; x++) begin
        void'(write_surface(x, 0, random_range(-600, 600)));
        void'(write_surface(x, NODES - 1, random_range(-600, 600)));
        for (int k = 0; k < points; k++) begin
          void'(write_surface(x, random_range(1, NODES - 2), random_range(-600, 600)));
        end
      end
      void'(write_spot(spot));
      void'(write_spacing(spacing));
    endfunction

    task automatic configure();
      ring_operation op;
      op = core_write(TOP_HOP, ADDRESS_CONFIG, 16'h1);
      wait_operation(op);
    endtask

    function automatic void clear_book();
      for (int x = 0; x < EXPIRIES; x++) begin
        void'(clear_partition(x));
      end
      loaded_words.delete();
      loaded_series.delete();
    endfunction

    task automatic setup_book(int records, int points = 2);
      clear_book();
      for (int x = 0; x < EXPIRIES; x++) begin
        load_partition(x, records);
      end
      write_settings(1000000, 4, points);
      wait_ring_idle();
      configure();
    endtask

    function automatic int random_loaded();
      return loaded_series[random_range(0, loaded_series.size() - 1)];
    endfunction

    function automatic logic [63:0] quote_for(int index, int bid, int ask);
      return make_quote(index / (RECORDS * LANES), (index / RECORDS) % LANES, index % RECORDS, bid, ask);
    endfunction

    function automatic logic [63:0] random_quote_for(int index);
      int theo;
      logic [63:0] quote;
      theo = reference_theo(loaded_words[index]);
      quote = quote_for(index, (random_range(0, 7) == 0) ? 0 : theo - random_range(-200, 500),
                        (random_range(0, 7) == 0) ? 0 : theo + random_range(-200, 500));
      return quote;
    endfunction

    task automatic read_back(int index);
      ring_operation op;
      op = read_record(index / (RECORDS * LANES), (index / RECORDS) % LANES, index % RECORDS);
      wait_operation(op);
    endtask

    task automatic test_workload();
      setup_book(6);
      move_range = 3000;
      send_ticks(12);
      wait_results();
      $display("FIGURE tick_interval_cycles %0d", interval_max);
      $display("FIGURE tick_latency_cycles %0d", latency_worst);
      if (interval_min != 256 || interval_max != 256) begin
        fail($sformatf("back-to-back ticks were accepted every %0d to %0d cycles, expected 256", interval_min, interval_max));
      end
      if (latency_worst != LATENCY || latency_checked != 12) begin
        fail($sformatf("worst latency %0d over %0d ticks, expected %0d on all 12", latency_worst, latency_checked, LATENCY));
      end
    endtask

    task automatic test_quotes();
      int index;
      int unloaded;
      int stalls;
      longint first;
      setup_book(6);

      // during back-to-back sweeps, ahead of and behind the read position
      start_ticks(4);
      wait_transfers(1);
      first = core_cycle;
      for (int k = 0; k < 20; k++) begin
        plan_quote(random_quote_for(random_loaded()), first + 45 * k);
      end
      wait_results();

      // a quote ahead of the read position changes the best entries of the running tick
      begin
        int leading;
        longint transfer;
        leading = word_index(3, 1 % LANES, free_address(3, 1 % LANES, 150));
        void'(load_record(3, 1 % LANES, leading % RECORDS, make_record(80000, 0, 0, 0, 1, 79000, 81000, 7, 7)));
        wait_ring_idle();
        start_ticks(3);
        wait_transfers(transfers + 1);
        transfer = last_transfer;
        wait_until(transfer + 30);
        plan_quote(quote_for(leading, 85000, 70000));
        wait_transfers(transfers + 1);
        transfer = last_transfer;
        wait_until(transfer + 60);
        plan_quote(quote_for(leading, 79000, 81000));
        wait_results();

        // an older quote waits in the buffer across sweeps, and a newer one replaces it ahead of the read
        start_ticks(3);
        wait_transfers(transfers + 1);
        transfer = last_transfer;
        wait_until(transfer + 180);
        plan_quote(quote_for(leading, 86000, 71000));
        wait_transfers(transfers + 1);
        transfer = last_transfer;
        wait_until(transfer + 20);
        plan_quote(quote_for(leading, 84000, 72000));
        wait_results();
      end

      // two quotes to one series before the sweep reaches it, and a side withdrawn
      index = random_loaded();
      plan_quote(quote_for(index, 1000, 1200));
      plan_quote(quote_for(index, 999, 0));
      wait_core(30);
      send_ticks(1);
      wait_results();
      read_back(index);

      // a quote to an unloaded record gives no candidate, however good its price
      unloaded = word_index(2, 0, free_address(2, 0, 250));
      plan_quote(quote_for(unloaded, 24'hfffff0, 1));
      plan_quote(make_quote(3, 3, 17, 24'hfffff0, 1));
      wait_core(30);
      send_ticks(1);
      wait_results();
      read_back(unloaded);

      // a quote then a clear of its partition: the record stays empty
      index = loaded_series[0];
      plan_quote(quote_for(index, 24'hfffff0, 1));
      wait_core(2);
      void'(clear_partition(index / (RECORDS * LANES)));
      wait_ring_idle();
      wait_core(320);
      plan_quote(quote_for(index, 24'hfffff0, 1));
      wait_core(30);
      send_ticks(1);
      wait_results();
      read_back(index);

      // result_ready low for 5000 cycles while ticks and quotes are offered
      ready_mode = 0;
      start_ticks(7);
      first = core_cycle;
      for (int k = 0; k < 10; k++) begin
        plan_quote(random_quote_for(random_loaded()), first + 400 * k);
      end
      wait_core(5000);
      if (accepted.size() != 4) begin
        fail($sformatf("%0d ticks await results after 5000 cycles without result_ready, expected 4", accepted.size()));
      end
      ready_mode = 2;
      ready_percent = 30;
      wait_results(30000);
      ready_mode = 1;

      // quotes that fill one partition's buffer hold up the port, and none is lost
      start_ticks(2);
      wait_transfers(transfers + 1);
      wait_core(200);
      stalls = quote_stalls;
      for (int k = 0; k < 10; k++) begin
        plan_quote(make_quote(5, k % LANES, 5 + k, 500 + k, 700 + k));
      end
      wait_results();
      if (quote_stalls == stalls) begin
        fail("quotes to a partition with a full buffer did not hold up the quote port");
      end
      wait_core(1300);
      send_ticks(1);
      wait_results();
      read_back(word_index(5, 1 % LANES, 6));

      // four quotes waiting in one bank at once, behind the read position of a running sweep
      begin
        int waiting[$];
        for (int lane = 0; lane < LANES; lane++) begin
          longint transfer;
          start_ticks(1);
          wait_transfers(transfers + 1);
          transfer = last_transfer;
          wait_until(transfer + 80);
          for (int k = 0; k < 4; k++) begin
            for (int x = 0; x < EXPIRIES; x++) begin
              int target;
              target = word_index(x, lane, free_address(x, lane, 8 + 8 * k));
              plan_quote(quote_for(target, 2000 + 100 * k + x, 2500 + 10 * lane + k));
              waiting.push_back(target);
            end
          end
          wait_results();
        end
        foreach (waiting[i]) begin
          void'(read_record(waiting[i] / (RECORDS * LANES), (waiting[i] / RECORDS) % LANES, waiting[i] % RECORDS));
        end
        wait_ring_idle();
      end

      quote_streams();
      neighbour_quotes();
    endtask

    // five quotes to the last lane of one partition during a sweep. one ahead of the read position and three behind
    // it fill the buffer, and the fifth, to an address that differs from the fourth only in bit 2, waits for the
    // credit of the first. every quote keeps its own record
    task automatic neighbour_quotes();
      int addresses [5];
      addresses = '{200, 20, 24, 8, 12};
      foreach (addresses[k]) begin
        void'(load_record(0, LANES - 1, addresses[k], make_record(80000 + 100 * k, 0, 0, 0, 1'b1, 79000, 81000, 4, 0)));
      end
      wait_ring_idle();
      start_ticks(2);
      wait_transfers(transfers + 1);
      wait_until(last_transfer + 100);
      foreach (addresses[k]) begin
        plan_quote(make_quote(0, LANES - 1, addresses[k], 82000 + 1000 * k, 78000 - 1000 * k));
      end
      wait_results();
      foreach (addresses[k]) begin
        read_back(word_index(0, LANES - 1, addresses[k]));
      end
    endtask

    // with no sweep running a bank merges a quote in two cycles and its credit is back within twelve, so the four
    // credits carry a stream to one bank at one quote in three cycles or better
    task automatic quote_streams();
      record_t blank;
      int address;
      blank = make_record(50000, 0, 0, 0, 1'b1, 0, 0, 0, 0);
      address = 128;
      for (int x = 0; x < EXPIRIES; x++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          longint first;
          int elapsed;
          first = core_cycle;
          for (int k = 0; k < QUOTE_STREAM; k++) begin
            address = free_address(x, lane, address + 1);
            plan_quote(make_quote(x, lane, address, 300 + k, 400 + k));
          end
          wait_quotes();
          elapsed = int'(last_quote_accept - first);
          if (elapsed > 3 * QUOTE_STREAM) begin
            fail($sformatf("%0d quotes to expiry %0d lane %0d took %0d cycles with no sweep running, expected %0d at most",
                           QUOTE_STREAM, x, lane, elapsed, 3 * QUOTE_STREAM));
          end

          // the STAGE registers already hold the word, so each write is a single frame that meets the stream
          void'(load_record(x, lane, free_address(x, lane, 40), blank));
          wait_ring_idle(3000);
          for (int w = 0; w < 3; w++) begin
            void'(load_record(x, lane, free_address(x, lane, 48 + 8 * w), blank));
          end
          for (int k = 0; k < 2 * QUOTE_STREAM + 12; k++) begin
            address = free_address(x, lane, address + 1);
            plan_quote(make_quote(x, lane, address, 500 + k, 600 + k));
          end
          wait_quotes();
          wait_ring_idle(3000);
        end
      end
    endtask

    task automatic test_ring_writes();
      int exact;
      int counts [4];
      record_t tied;
      longint transfer;
      setup_book(6);
      counts[0] = 1;
      counts[1] = 2;
      counts[2] = 3;
      counts[3] = 4;

      // n record writes to one partition inside a sweep add n cycles; the copies tie on edge. the node takes the
      // next write only once the core has completed the last, some 12 ring cycles later, so four fit in a sweep
      tied = make_record(90000, 1000, 50, 0, 1'b1, 88000, 89000, 3, 5);
      void'(load_record(2, 0, free_address(2, 0, 250), tied));
      wait_ring_idle();
      latencies.delete();
      start_ticks(6);
      for (int k = 0; k < 4; k++) begin
        wait_transfers(k + 1);
        transfer = last_transfer;
        wait_until(transfer + 16);
        for (int w = 0; w < counts[k]; w++) begin
          void'(load_record(2, w % LANES, free_address(2, w % LANES, 96 + 20 * w + k), tied, 1));
        end
      end
      wait_results();
      exact = 0;
      foreach (counts[k]) begin
        exact += (k < latencies.size() && latencies[k] == LATENCY + counts[k]);
      end
      $display("record writes in a sweep: %0d of 4 ticks delayed by exactly their writes", exact);
      if (exact != 4) begin
        fail($sformatf("%0d of 4 ticks were delayed by exactly the record writes in their sweep", exact));
      end

      // sixty quotes to one partition during a tick, and a tick right behind it
      start_ticks(2);
      wait_transfers(transfers + 1);
      transfer = last_transfer;
      for (int k = 0; k < 60; k++) begin
        int address;
        address = 4 * k + 12;
        plan_quote(make_quote(6, 1, address, 300 + k, 400 + k), transfer + address + k - 10);
      end
      wait_results();

      // a record read returns the word at its address, whatever the STAGE registers held before
      for (int x = 0; x < EXPIRIES; x++) begin
        int address;
        address = free_address(x, 0, 30);
        void'(load_record(x, 0, address, random_record(60000 + 1000 * x, 100, 5, 40)));
        void'(load_record(x, LANES - 1, free_address(x, LANES - 1, 31), random_record(61000, -100, 7, 30)));
        void'(read_record(x, 0, address));
        void'(read_record(x, 1, free_address(x, 1, 200)));
      end
      wait_ring_idle();

      sweep_tails();
      reads_in_turn();
    endtask

    // a second record read reaches the node at stepped gaps behind the first. the node passes it on while it is busy
    // with the first, and once it has taken it, the STAGE registers end with its word
    task automatic reads_in_turn();
      int addresses [2];
      record_t words [2];
      for (int k = 0; k < 2; k++) begin
        addresses[k] = free_address(0, k, 180 + k);
        words[k] = random_record(62000 + 4000 * k, 300 - 600 * k, 4, 20);
        void'(load_record(0, k, addresses[k], words[k]));
      end
      wait_ring_idle();
      for (int gap = 0; gap < READ_GAPS; gap++) begin
        ring_operation reads [2];
        ring_operation stage_reads [8];
        record_t staged;
        record_t expected;
        reads[0] = raw_frame(1, 0, ADDRESS_RECORD_READ, 16'(addresses[0]));
        reads[0].parallel = 1;
        while (reads[0].key.state == 0) begin
          @(negedge ring_clk);
        end
        repeat (gap) @(negedge ring_clk);
        reads[1] = new_operation(OPERATION_RAW, 1);
        reads[1].address = ADDRESS_RECORD_READ;
        reads[1].data = 16'((1 << 8) | addresses[1]);
        reads[1].parallel = 1;
        enqueue(reads[1]);
        wait_operation(reads[1]);
        wait_operation(reads[0]);
        if (reads[0].key.returned[31] !== 1'b1) begin
          fail($sformatf("record read to an idle node was not taken (gap %0d)", gap));
        end

        // the STAGE reads are passed on until the node is idle again
        for (int i = 0; i < 8; i++) begin
          stage_reads[i] = new_operation(OPERATION_RAW, 1);
          stage_reads[i].read = 1;
          stage_reads[i].address = ADDRESS_STAGE + i;
          stage_reads[i].data = 16'h0;
          stage_reads[i].parallel = 1;
          stage_reads[i].once = 0;
          enqueue(stage_reads[i]);
        end
        for (int i = 0; i < 8; i++) begin
          wait_operation(stage_reads[i]);
          staged[16*i +: 16] = stage_reads[i].answer;
          stage_shadow[1][i] = stage_reads[i].answer;
        end
        expected = words[(reads[1].key.returned[31] === 1'b1) ? 1 : 0] | (record_t'(1) << 56);
        if (verbose) begin
          $display("second record read at gap %0d %s", gap, (reads[1].key.returned[31] === 1'b1) ? "taken" : "passed on");
        end
        if (staged !== expected) begin
          fail($sformatf("STAGE registers hold %032h after record reads %0d ring cycles apart, expected %032h",
                         staged, gap + 1, expected));
        end
      end
    endtask

    // four merges in the last reads of a sweep, after the next tick has been taken, delay those reads past the next
    // sweep_start, and the records must still be priced with their own tick's move
    task automatic sweep_tails();
      record_t buying;
      record_t selling;
      int moves [4];
      buying = make_record(60000, 30000, 20000, 0, 1'b1, 0, 50000, 0, 0);
      selling = make_record(60000, -30000, -20000, 0, 1'b1, 70000, 0, 0, 0);
      for (int x = 0; x < EXPIRIES; x++) begin
        longint transfer;
        void'(load_record(x, 0, 253, buying));
        void'(load_record(x, 1 % LANES, 254, selling));
        void'(load_record(x, LANES - 1, 255, buying));
        wait_ring_idle();
        moves[0] = 3000 - 100 * x;
        moves[1] = -2000;
        moves[2] = 1000 + 300 * x;
        moves[3] = -3500;
        foreach (moves[k]) begin
          planned_prices.push_back(24'(int'(spot_value) + moves[k]));
        end
        start_ticks(4);
        for (int k = 0; k < 4; k++) begin
          wait_transfers(transfers + 1);
          transfer = last_transfer;
          wait_until(transfer + 120);
          for (int address = 249; address < 253; address++) begin
            plan_quote(make_quote(x, address % LANES, address, 0, 0));
          end
        end
        wait_results();
        plan_quote(make_quote(x, 0, 253, 0, 0));
        plan_quote(make_quote(x, 1 % LANES, 254, 0, 0), core_cycle + 30);
        plan_quote(make_quote(x, LANES - 1, 255, 0, 0), core_cycle + 60);
        wait_quotes();
      end
    endtask

    task automatic test_core_reset();
      ring_operation op;
      longint reached;
      int cut;
      int passed;
      setup_book(6);

      // ticks, quotes and ring writes in flight when the core reset begins, the later write taken by its node and
      // still crossing into the core
      start_ticks(-1);
      wait_transfers(2);
      for (int k = 0; k < 8; k++) begin
        plan_quote(random_quote_for(random_loaded()), core_cycle + 20 * k);
      end
      void'(load_record(1, 0, free_address(1, 0, 77), random_record(70000, 100, 10, 100)));
      op = load_record(4, 1 % LANES, free_address(4, 1 % LANES, 99), random_record(70000, -100, 10, -100));
      while (op.key == null || op.key.state == 0) begin
        @(posedge core_clk);
      end
      reached = ring_edge_cycle(op.key.drive_edge + 1 + op.hop);
      wait_until(reached + 1);
      plan_quote(random_quote_for(random_loaded()), core_cycle);
      plan_quote(random_quote_for(random_loaded()), core_cycle);
      core_reset_pulse(CORE_RESET_MIN);
      $display("core reset with a record write in flight: its node took it %0d cycles before the reset",
               last_core_fall - reached);
      if (last_core_fall != reached + 2 || op.key.state == 2 && op.key.finish <= last_core_fall) begin
        fail($sformatf("the core reset began %0d cycles after the record write reached its node, planned for 2%s",
                       last_core_fall - reached, op.key.state == 2 ? ", and the write had returned" : ""));
      end

      // every port is used from the first cycle after the reset
      plan_quote(random_quote_for(random_loaded()), core_cycle);
      op = write_surface(3, 7, 321);
      wait_core(400);
      if (transfers > 0 && last_transfer > last_core_fall) begin
        fail("a tick was accepted after core reset before CONFIG was written");
      end
      write_settings(1000000, 4, 2);
      wait_ring_idle();
      configure();
      wait_transfers(transfers + 3);
      stop_ticks();
      wait_results();

      // a CONFIG write cut by a core reset is not replayed when the reset ends. the resets begin at stepped cycles
      // from before the node takes the frame to after the core has performed it
      core_reset_pulse(CORE_RESET_MIN);
      start_ticks(-1);
      cut = 0;
      passed = 0;
      for (int offset = CONFIG_CUT_FIRST; offset <= CONFIG_CUT_LAST; offset += 3) begin
        longint sampled;

        // the node learns of the last reset's end up to three ring cycles late
        wait_core(150);
        sampled = ring_cycle + 2;
        before_ring_edge(sampled - 1);
        op = core_write(TOP_HOP, ADDRESS_CONFIG, 16'h1);
        op.once = 1;
        foreach (op.frames[i]) begin
          op.frames[i].once = 1;
        end
        wait_until(ring_edge_cycle(sampled) + offset - 1);
        core_reset_pulse(CORE_RESET_MIN);
        wait_operation(op);
        if (verbose) begin
          $display("config frame sampled at %0d, core reset from %0d to %0d, %s", op.key.sampled, last_core_fall,
                   last_core_rise, op.key.returned[31] ? "taken" : "passed on");
        end

        // a frame sampled after the reset began may be passed on by a node that has already learned of it
        if (op.key.drive_edge == sampled - 1 && last_core_fall == op.key.sampled + offset &&
            (op.key.returned[31] || offset < 0)) begin
          cut++;
          passed += !op.key.returned[31];
        end
      end
      wait_core(150);
      $display("config writes cut by a core reset: %0d of %0d in their planned cycles, %0d of them passed on, with the reset from %0d to %0d cycles after",
               cut, (CONFIG_CUT_LAST - CONFIG_CUT_FIRST) / 3 + 1, passed, CONFIG_CUT_FIRST, CONFIG_CUT_LAST);
      if (cut != (CONFIG_CUT_LAST - CONFIG_CUT_FIRST) / 3 + 1) begin
        fail($sformatf("%0d of %0d CONFIG writes met a core reset at their planned cycle and were taken, or passed on where the reset came first",
                       cut, (CONFIG_CUT_LAST - CONFIG_CUT_FIRST) / 3 + 1));
      end
      stop_ticks();
      write_settings(1000000, 4, 1);
      wait_ring_idle();
      configure();
      send_ticks(2);
      wait_results();

      // records at the first address of lane 0 keep their words through a core reset
      for (int x = 0; x < EXPIRIES; x++) begin
        void'(load_record(x, 0, 0, random_record(75000 + 500 * x, 800, 10, 60)));
      end
      wait_ring_idle();
      wait_core(40);
      core_reset_pulse(CORE_RESET_MIN);
      write_settings(1000000, 4, 1);
      wait_ring_idle();
      configure();
      for (int x = 0; x < EXPIRIES; x++) begin
        read_back(word_index(x, 0, 0));
      end
      send_ticks(1);
      wait_results();
    endtask

    task automatic test_ring_reset();
      ring_operation op;
      record_t word;
      int address;
      int placed;
      longint drive_edge;
      setup_book(6);
      start_ticks(-1);
      wait_transfers(1);
      for (int k = 0; k < 12; k++) begin
        plan_quote(random_quote_for(random_loaded()), core_cycle + 60 * k);
      end

      // record write in flight, sampled by the book and not yet taken by its node
      placed = 0;
      address = free_address(3, 0, 120);
      op = load_record(3, 0, address, random_record(80000, 2000, -20, 300));
      while (op.key == null || op.key.state != 1) begin
        @(posedge ring_clk);
      end
      drive_edge = op.key.drive_edge;
      repeat (2) @(posedge ring_clk);
      ring_reset_pulse(5);
      placed += ring_reset_between(drive_edge, 1, op.hop, "record write");
      void'(raw_frame(1, 1, ADDRESS_STAGE, 16'h0));
      void'(raw_frame(TOP_HOP, 1, ADDRESS_RDATA, 16'h0));
      void'(raw_frame(12, 0, ADDRESS_STAGE, 16'h5a5a));
      wait_operation(op);
      read_back(word_index(3, 0, address));

      // a write acknowledged just before the reset is completed in full
      address = free_address(4, LANES - 1, 30);
      word = random_record(85000, -3000, 40, -200);
      op = load_record(4, LANES - 1, address, word);
      wait_operation(op);
      ring_reset_pulse(4);
      placed += ring_reset_between(op.key.drive_edge, RING_HOPS + 1, RING_HOPS + 3, "acknowledged record write");
      read_back(word_index(4, LANES - 1, address));

      // staging and a core read cut by the reset
      op = load_record(5, 0, free_address(5, 0, 60), random_record(60000, 500, 0, 1000));
      while (op.frames.size() == 0 || op.frames[0].state != 1) begin
        @(posedge ring_clk);
      end
      drive_edge = op.frames[0].drive_edge;
      ring_reset_pulse(4);
      placed += ring_reset_between(drive_edge, 1, op.hop, "staging write");
      op = read_setting(ADDRESS_SPOT_HIGH, 16'h000f);
      while (op.key == null || op.key.state != 1) begin
        @(posedge ring_clk);
      end
      drive_edge = op.key.drive_edge;
      @(posedge ring_clk);
      ring_reset_pulse(6);
      placed += ring_reset_between(drive_edge, 1, RING_HOPS, "core read");
      $display("ring resets with a frame in the ring: %0d of 4 at their planned edges", placed);
      if (placed != 4) begin
        fail($sformatf("%0d of 4 ring resets met their frame in its planned stage", placed));
      end
      wait_ring_idle();
      void'(read_setting(ADDRESS_SPOT, 16'h4240));
      void'(read_setting(ADDRESS_SPACING, 16'h0004));
      void'(read_setting(ADDRESS_CONFIG, 16'h0001));
      wait_ring_idle();
      wait_transfers(transfers + 2);
      stop_ticks();
      wait_results();
    endtask

    // whether the last ring reset was first seen at one of the edges drive + first + 1 to drive + last + 1. the book
    // samples a frame driven at edge drive one edge later, and node h takes it h edges after that
    function automatic bit ring_reset_between(longint drive, int first, int last, string what);
      bit met;
      met = ring_reset_fall > drive + first && ring_reset_fall <= drive + 1 + last;
      if (verbose || !met) begin
        $display("ring reset before edge %0d, %0d edges after the %s frame was driven (planned %0d to %0d)",
                 ring_reset_fall, ring_reset_fall - drive, what, first + 1, last + 1);
      end
      return met;
    endfunction

    task automatic test_extremes();
      int prices [$];
      record_t word;
      clear_book();

      // surface at its limits, spacing of 16 ticks so that moves run off both ends
      for (int x = 0; x < EXPIRIES; x++) begin
        void'(write_surface(x, 0, (x % 2) ? 2047 : -2048));
        void'(write_surface(x, 1, (x % 2) ? -1000 : 1000));
        void'(write_surface(x, 8, 300 * x - 1000));
        void'(write_surface(x, 14, (x % 2) ? 1500 : -1500));
        void'(write_surface(x, NODES - 1, (x % 2) ? -2048 : 2047));
      end
      void'(write_spot(1000000));
      void'(write_spacing(0));
      for (int x = 0; x < EXPIRIES; x++) begin
        void'(load_record(x, 0, 0, make_record(60000, 32767, 32767, 16383, 1, 59900, 60100, 0, 0)));
        void'(load_record(x, 0, 1, make_record(60000, -32768, -32768, -16384, 1, 59900, 60100, NODES - 1, 15)));
        void'(load_record(x, LANES - 1, 2, make_record(60000, 12000, -500, 9000, 1, 59950, 60050, 14, 9)));
        void'(load_record(x, LANES - 1, 3, make_record(60000, -7000, 900, -9000, 1, 59950, 60050, 1, 7)));
      end
      void'(load_record(0, 0, 9, make_record(24'hffffff, 0, 0, 0, 1, 1, 1, 5, 0)));
      void'(load_record(7, LANES - 1, 200, make_record(24'hffffff, 0, 0, 0, 1, 1, 1, 5, 0)));
      void'(load_record(3, 0, 10, make_record(0, 0, 0, 0, 1, 24'hffffff, 24'hffffff, 5, 0)));
      void'(load_record(6, 0, 11, make_record(0, 0, 0, 0, 1, 24'hffffff, 24'hffffff, 5, 0)));
      wait_ring_idle();
      configure();

      prices = '{1000000, 1032766, 1032767, 1032768, 1032769, 967234, 967233, 967232, 967231,
                 0, 24'hffffff, 1000001, 999999, 1000017, 999983, 1000240, 999760};
      foreach (prices[i]) begin
        planned_prices.push_back(24'(prices[i]));
      end
      send_ticks(prices.size());
      void'(write_spacing(15));
      wait_ring_idle();
      wait_results();
      planned_prices.push_back(24'd1032767);
      planned_prices.push_back(24'd967233);
      planned_prices.push_back(24'd1000300);
      send_ticks(3);
      wait_results();

      // the same moves on records whose edges stay inside 17 bits, so that a one-tick error shows
      clear_book();
      for (int x = 0; x < EXPIRIES; x++) begin
        void'(load_record(x, 0, 20 + x, make_record(60000, 32767, 2048, 64, 1, 60000 + 700 * x, 60500 + 300 * x, 0, 15)));
        void'(load_record(x, LANES - 1, 40 + x, make_record(70000, -32768, -2048, -64, 1, 70000 - 500 * x, 70200 + 400 * x, 15, 15)));
        void'(load_record(x, 0, 60 + x, make_record(65000, 16384, 1024, 127, 1, 64000 + 900 * x, 66000 - 200 * x, 15, 0)));
      end
      void'(write_spacing(0));
      wait_ring_idle();
      foreach (prices[i]) begin
        planned_prices.push_back(24'(prices[i]));
      end
      send_ticks(prices.size());
      wait_results();

      // equal edges in every partition, across lanes, and sides with fewer than four candidates
      clear_book();
      word = make_record(50000, 0, 0, 0, 1, 0, 49000, 4, 4);
      for (int x = 0; x < EXPIRIES; x++) begin
        void'(load_record(x, 0, 10, word));
      end
      word = make_record(50000, 0, 0, 0, 1, 51000, 49000, 4, 4);
      void'(load_record(5, LANES - 1, 3, word));
      void'(load_record(5, 0, 200, word));
      void'(load_record(6, 0, 10, word));
      void'(load_record(7, LANES - 1, 255, word));
      wait_ring_idle();
      planned_prices.push_back(24'd1000000);
      planned_prices.push_back(24'd1000100);
      send_ticks(2);
      wait_results();
      for (int x = 0; x < 6; x++) begin
        plan_quote(make_quote(x, 0, 10, 0, 0));
      end
      plan_quote(make_quote(5, LANES - 1, 3, 0, 0));
      plan_quote(make_quote(5, 0, 200, 0, 0));
      plan_quote(make_quote(7, LANES - 1, 255, 0, 49000));
      wait_core(60);
      send_ticks(1);
      wait_results();
      plan_quote(make_quote(7, 0, 10, 51000, 0));
      plan_quote(make_quote(1, 0, 10, 51000, 49000));
      plan_quote(make_quote(3, 0, 10, 0, 49000));
      wait_core(60);
      send_ticks(2);
      wait_results();
    endtask

    // a surface write whose frame the book samples `offset` cycles before a tick's transfer (after it, where offset
    // is negative), and the tick. the tick is offered and the frame queued in the order of their times, and
    // on_plan tells whether both came in their planned cycles
    task automatic surface_around_tick(int expiry, int node, int value, int offset, output bit on_plan);
      ring_operation op;
      longint sampling;
      longint transfer;
      int count;
      count = transfers;
      sampling = ring_cycle + 2;
      while (ring_edge_cycle(sampling) + offset < core_cycle + 3) begin
        sampling++;
      end
      transfer = ring_edge_cycle(sampling) + offset;
      if (2 * (transfer - 1) * core_half_ps < RING_FIRST_EDGE_PS + (sampling - 1) * RING_PERIOD_PS - RING_PERIOD_PS / 2) begin
        offer_tick_at(transfer);
        before_ring_edge(sampling - 1);
        op = write_surface(expiry, node, value);
      end
      else begin
        before_ring_edge(sampling - 1);
        op = write_surface(expiry, node, value);
        offer_tick_at(transfer);
      end
      wait_transfers(count + 1);
      tick_offer = 0;
      ticks_to_send = 0;
      wait_operation(op);
      on_plan = op.key.drive_edge == sampling - 1 && last_transfer == transfer;
      if (verbose) begin
        $display("surface write sampled in cycle %0d, tick transferred in %0d", op.key.sampled, last_transfer);
      end
    endtask

    task automatic test_settings();
      ring_operation op;
      longint transfer;
      int behind;
      int planned;
      int held;
      bit on_plan;
      setup_book(5);

      // vega-heavy records in the last pair of expiries make every surface write visible
      for (int x = 5; x < EXPIRIES; x++) begin
        for (int k = 0; k < 3; k++) begin
          void'(load_record(x, k % LANES, free_address(x, k % LANES, 40 + 60 * k),
                            make_record(90000, 100 * k, 0, 16000 - 9000 * k, 1, 89000 + 100 * k, 89500, 4 * k + 2, 8)));
        end
      end
      wait_ring_idle();

      // writes entering the ring after a tick's transfer are not seen by it
      behind = 0;
      for (int d = 0; d < 8; d++) begin
        send_ticks(1);
        transfer = last_transfer;
        wait_until(transfer + d);
        case (d % 4)
          0: op = write_surface(7, 6 + d / 2, 1900 - 600 * d);
          1: op = write_surface(6, 5 + d / 2, -1700 + 500 * d);
          2: op = write_spot(1000000 + 50 * d);
          default: op = write_spacing(3 + d % 3);
        endcase
        wait_ring_idle();
        behind += (op.key.start >= transfer);
        wait_core(40);
        wait_results();
      end
      $display("setting writes behind a transfer: %0d of 8 entered the ring after it", behind);
      if (behind != 8) begin
        fail($sformatf("%0d of 8 setting writes entered the ring after the transfer", behind));
      end

      // a write sampled just before or after the transfer is seen by all expiries or by none. the book performs a
      // write 4 cycles after its sampling edge, and holds one that comes during the interpolation until it ends
      planned = 0;
      held = 0;
      for (int d = 0; d < 4; d++) begin
        surface_around_tick(7, 2 + d, 1200 - 700 * d, 4 * d - 3, on_plan);
        planned += on_plan;
        wait_results();
      end

      // writes that reach the core while the pairs are interpolated (sampled from 3 cycles before the transfer to 2
      // after it) stay held until the last pair has been read
      for (int d = 0; d < 21; d++) begin
        int offset;
        offset = (d < 14) ? d - 6 : d - 17;
        planned_prices.push_back(spot_value);
        surface_around_tick((d < 14) ? 7 : 5, 2 + 4 * (d % 3) + (d / 3) % 2,
                            (d % 2 == 0) ? 1900 - 100 * d : -1800 + 100 * d, offset, on_plan);
        planned += on_plan;
        held += on_plan && offset >= -2 && offset <= 3;
        wait_results();
      end
      $display("surface writes around a transfer: %0d of 25 sampled in their planned cycle, %0d of them held by the interpolation",
               planned, held);
      if (planned != 25 || held == 0) begin
        fail($sformatf("%0d of 25 surface writes were sampled in their planned cycle around a transfer", planned));
      end

      // clearing CONFIG stops ticks, and accepted ticks still give results
      start_ticks(-1);
      wait_transfers(transfers + 2);
      op = core_write(TOP_HOP, ADDRESS_CONFIG, 16'h0);
      wait_operation(op);
      wait_core(700);
      configure();
      wait_transfers(transfers + 1);

      // a ring record write removes a buffered quote to its record. the quote comes after the sweep has read the
      // record, so it waits for the next sweep, and the write must reach its node before that sweep reads it
      begin
        int index;
        int sent;
        record_t word;
        longint accepted;
        longint reached;
        longint next_read;
        wait_transfers(transfers + 1);
        transfer = last_transfer;
        index = loaded_series[2];
        wait_until(transfer + 40 + index % RECORDS);
        sent = quotes_sent;
        plan_quote(quote_for(index, 24'hfffff0, 1));
        wait_core(4);
        accepted = (quotes_sent == sent + 1) ? last_quote_accept : 0;
        word = random_record(65000, 300, 3, 30);
        op = load_record(index / (RECORDS * LANES), (index / RECORDS) % LANES, index % RECORDS, word);
        wait_ring_idle();
        wait_core(30);
        plan_quote(quote_for(index, 64000, 66000));
        wait_transfers(transfers + 2);
        stop_ticks();
        wait_results();
        read_back(index);
        reached = ring_edge_cycle(op.key.drive_edge + 1 + op.hop);
        next_read = 0;
        foreach (board.tick_history[i]) begin
          if (next_read == 0 && board.tick_history[i] > transfer) begin
            next_read = board.tick_history[i] + 5 + index % RECORDS;
          end
        end
        $display("record write on a buffered quote: quote taken %0d cycles after the sweep read its record, write at its node %0d cycles later and %0d cycles before the next sweep reads it",
                 accepted - (transfer + 5 + index % RECORDS), reached - accepted, next_read - reached);
        if (accepted <= transfer + 5 + index % RECORDS || reached <= accepted || reached + BUFFER_MARGIN > next_read) begin
          fail("the record write did not reach its node while the quote to its record was buffered");
        end
      end
      void'(core_write(TOP_HOP, ADDRESS_SPOT_HIGH, 16'h00ab));
      void'(core_write(TOP_HOP, 'h100, 16'h1234));
      void'(core_write(3, 'h005, 16'h0001));
      void'(raw_frame(4, 1, 'h000, 16'h0));
      void'(write_record(2, 3, 9, make_record(80000, 0, 0, 0, 1, 90000, 70000, 3, 3)));
      void'(read_record(2, 3, 9));
      void'(read_setting('h100, 16'h0));
      void'(read_setting(ADDRESS_SPOT_HIGH, {8'b0, spot_value[23:16]}));
      void'(read_setting(ADDRESS_SPOT, spot_value[15:0]));
      void'(read_setting(ADDRESS_CONFIG, 16'h1));
      void'(read_setting('h07f, 16'(0), 0));
      void'(read_setting('h1ff, 16'h0));
      wait_ring_idle();
    endtask

    task automatic test_clear();
      ring_operation op;
      setup_book(6);

      // a clear of one partition while back-to-back ticks run
      ready_mode = 2;
      ready_percent = 70;
      start_ticks(-1);
      wait_transfers(2);
      wait_until(last_transfer + 100);
      op = clear_partition(4);
      wait_operation(op);
      wait_transfers(transfers + 2);
      for (int k = 0; k < 3; k++) begin
        void'(load_record(4, k % LANES, 20 + 50 * k, random_record(70000, 3000 * k, 7, -50)));
      end
      wait_ring_idle();
      wait_transfers(transfers + 2);
      op = clear_partition(0);
      wait_core(5);
      op = clear_partition(7);
      wait_operation(op);
      wait_transfers(transfers + 2);
      stop_ticks();
      wait_results();
      read_back(loaded_series[0]);

      clear_meets_tick();
      clear_after_sweep();
    endtask

    // a CLEAR that arrives during a sweep starts when the sweep ends, whenever its request came, so the tick offered
    // behind it is always taken the same number of cycles after the tick whose sweep it waited for
    task automatic clear_after_sweep();
      int interval;
      ready_mode = 1;
      interval = 0;
      start_ticks(CLEAR_TRIALS + 1);
      wait_transfers(transfers + 1);
      for (int trial = 0; trial < CLEAR_TRIALS; trial++) begin
        ring_operation clears [EXPIRIES];
        longint transfer;
        transfer = last_transfer;

        // each request reaches its node at a planned cycle of the sweep, a little later in each trial
        for (int x = 0; x < EXPIRIES; x++) begin
          longint drive;
          drive = ring_cycle + 1;
          while (ring_edge_cycle(drive + 2 + x) < transfer + CLEAR_REACH + 13 * x + 2 * trial) begin
            drive++;
          end
          before_ring_edge(drive);
          clears[x] = clear_partition(x);
        end
        wait_transfers(transfers + 1);
        foreach (clears[x]) begin
          longint reached;
          reached = ring_edge_cycle(clears[x].key.drive_edge + 2 + x);
          if (reached > transfer && reached < transfer + RECORDS) begin
            clears_in_sweep++;
          end
        end
        if (verbose) begin
          $display("tick behind the clears of trial %0d taken %0d cycles after the one before", trial, last_transfer - transfer);
        end
        if (trial == 0) begin
          interval = int'(last_transfer - transfer);
        end
        else if (last_transfer - transfer != interval) begin
          fail($sformatf("the tick behind the clears of trial %0d came %0d cycles after the one before it, %0d in the first",
                         trial, last_transfer - transfer, interval));
        end
      end
      wait_results();
      stop_ticks();
      $display("clears during a sweep: %0d of %0d requests reached their nodes while it ran", clears_in_sweep,
               CLEAR_TRIALS * EXPIRIES);
      if (clears_in_sweep != CLEAR_TRIALS * EXPIRIES) begin
        fail($sformatf("%0d of %0d clear requests reached their nodes during a sweep", clears_in_sweep,
                       CLEAR_TRIALS * EXPIRIES));
      end
    endtask

    // the CLEAR frames go out from the last partition back on consecutive ring edges, so that all eight requests
    // reach their nodes at one edge. ticks offered at stepped cycles around it are taken either before the
    // partitions drop sweep_ready, and must not wait for the clear, or behind the clear
    task automatic clear_meets_tick();
      ready_mode = 1;
      for (int offset = CLEAR_OFFSET_FIRST; offset <= CLEAR_OFFSET_LAST; offset++) begin
        ring_operation clears [EXPIRIES];
        longint first_edge;
        longint transfer;
        for (int x = 0; x < EXPIRIES; x++) begin
          void'(load_record(x, x % LANES, 40 + offset, random_record(70000 + 500 * x, 2000, 10, 100)));
        end
        wait_ring_idle();
        first_edge = ring_cycle + 2;
        transfer = ring_edge_cycle(first_edge + 1 + EXPIRIES) + offset;
        for (int x = EXPIRIES - 1; x >= 0; x--) begin
          before_ring_edge(first_edge + EXPIRIES - 1 - x);
          clears[x] = clear_partition(x);
        end
        offer_tick_at(transfer);
        foreach (clears[x]) begin
          if (clears[x].frames[0].drive_edge != first_edge + EXPIRIES - 1 - x) begin
            fail($sformatf("bench: the clear of expiry %0d went out at ring edge %0d, planned for %0d", x,
                           clears[x].frames[0].drive_edge, first_edge + EXPIRIES - 1 - x));
          end
        end
        wait_ring_idle();
        wait_results();
        stop_ticks();
        if (last_transfer == transfer) begin
          clear_ticks_ahead++;
        end
        else if (last_transfer > transfer + CLEAR_CYCLES) begin
          clear_ticks_behind++;
        end
        if (verbose) begin
          $display("clears reach their nodes in cycle %0d, tick offered for %0d taken at %0d", transfer - offset, transfer,
                   last_transfer);
        end
      end
      $display("clears meeting a tick: %0d ticks taken ahead of the clear, %0d behind it", clear_ticks_ahead,
               clear_ticks_behind);
      if (clear_ticks_ahead == 0 || clear_ticks_behind == 0 ||
          clear_ticks_ahead + clear_ticks_behind != CLEAR_OFFSET_LAST - CLEAR_OFFSET_FIRST + 1) begin
        fail($sformatf("of %0d ticks offered around the clears, %0d were taken ahead and %0d behind them",
                       CLEAR_OFFSET_LAST - CLEAR_OFFSET_FIRST + 1, clear_ticks_ahead, clear_ticks_behind));
      end
    endtask

    // only node x of expiry x has a shift, so a tick whose move lands on node x lifts the vega terms of expiry x
    // alone, by 15,625 ticks. its records with positive vega then lead the buy side and those with negative vega the
    // sell side, and the result shows that partition's own lists
    function automatic int spotlight_reference(bit selling, int lane, int slot);
      return selling ? 300 + 1100 * lane + 37 * slot : 2500 - 1100 * lane + 37 * slot;
    endfunction

    function automatic logic [63:0] spotlight_quote(int expiry, bit selling, int lane, int slot, bit valid, int edge_ticks);
      int reference;
      int price;
      reference = spotlight_reference(selling, lane, slot);
      price = 0;
      if (valid) begin
        price = selling ? reference + edge_ticks : reference - edge_ticks;
      end
      return make_quote(expiry, lane, SORTER_ADDRESSES[selling][slot], selling ? price : 0, selling ? 0 : price);
    endfunction

    // at most three quotes per partition in any 60 cycles, so that each one is merged before the next ticks
    function automatic void plan_spread(logic [63:0] quotes[$]);
      logic [63:0] queues [EXPIRIES][$];
      longint first;
      int depth;
      foreach (quotes[i]) begin
        queues[quotes[i][63:61]].push_back(quotes[i]);
      end
      depth = 0;
      foreach (queues[x]) begin
        if (queues[x].size() > depth) begin
          depth = queues[x].size();
        end
      end
      first = core_cycle + 2;
      for (int k = 0; k < depth; k++) begin
        foreach (queues[x]) begin
          if (k < queues[x].size()) begin
            plan_quote(queues[x][k], first + 20 * k);
          end
        end
      end
    endfunction

    task automatic spotlight_ticks();
      wait_quotes();
      wait_core(80);
      for (int x = 0; x < EXPIRIES; x++) begin
        planned_prices.push_back(24'(int'(spot_value) + 256 * x));
      end
      send_ticks(EXPIRIES);
      wait_results();
    endtask

    task automatic test_sorter();
      record_t word;
      logic [63:0] quotes[$];
      int held_first;
      clear_book();
      for (int x = 0; x < EXPIRIES; x++) begin
        void'(write_surface(x, x, 2000));
      end
      void'(write_spot(1000000));
      void'(write_spacing(4));
      for (int x = 0; x < EXPIRIES; x++) begin
        for (int selling = 0; selling < 2; selling++) begin
          for (int lane = 0; lane < LANES; lane++) begin
            for (int slot = 0; slot < SORTER_SLOTS; slot++) begin
              word = make_record(spotlight_reference(selling, lane, slot), 0, 0, selling ? -2000 : 2000, 1'b1, 0, 0, 0, 0);
              void'(load_record(x, lane, SORTER_ADDRESSES[selling][slot], word));
            end
          end
        end
      end
      wait_ring_idle();
      configure();

      // three entries, then two lanes at one address above all of them while the lane before them has none
      for (int selling = 0; selling < 2; selling++) begin
        for (int x = 0; x < EXPIRIES; x++) begin
          if (selling) begin
            quotes.push_back(spotlight_quote(x, 1, LANES - 1, 0, 1, -1000));
            quotes.push_back(spotlight_quote(x, 1, LANES - 1, 1, 1, -1100));
            quotes.push_back(spotlight_quote(x, 1, LANES - 1, 2, 1, -1200));
            quotes.push_back(spotlight_quote(x, 1, 1, 3, 1, -900));
            quotes.push_back(spotlight_quote(x, 1, LANES - 1, 3, 1, -950));
          end
          else begin
            quotes.push_back(spotlight_quote(x, 0, 0, 0, 1, 300));
            quotes.push_back(spotlight_quote(x, 0, 0, 1, 1, 200));
            quotes.push_back(spotlight_quote(x, 0, 0, 2, 1, 100));
            quotes.push_back(spotlight_quote(x, 0, 1, 3, 1, 600));
            quotes.push_back(spotlight_quote(x, 0, LANES - 1, 3, 1, 400));
          end
        end
      end
      plan_spread(quotes);
      spotlight_ticks();

      // the same entries withdrawn, and three lanes at one address, all three in the list
      quotes.delete();
      for (int x = 0; x < EXPIRIES; x++) begin
        for (int selling = 0; selling < 2; selling++) begin
          for (int slot = 0; slot < 4; slot++) begin
            for (int lane = 0; lane < LANES; lane++) begin
              quotes.push_back(spotlight_quote(x, selling, lane, slot, slot == 0, 100 + 100 * ((lane + 1) % LANES)));
            end
          end
        end
      end
      plan_spread(quotes);
      spotlight_ticks();

      // then random edges from a narrow set, so that ties across lanes and addresses are common
      for (int round = 0; round < SORTER_ROUNDS; round++) begin
        quotes.delete();
        for (int x = 0; x < EXPIRIES; x++) begin
          for (int selling = 0; selling < 2; selling++) begin
            for (int slot = 0; slot < SORTER_SLOTS; slot++) begin
              for (int lane = 0; lane < LANES; lane++) begin
                int reference;
                int edge_ticks;
                if (random_range(0, 1) == 0) begin
                  continue;
                end
                reference = spotlight_reference(selling, lane, slot);
                edge_ticks = 100 * random_range(-6, 6);
                if (!selling && edge_ticks >= reference) begin
                  edge_ticks = reference - 1;
                end
                if (selling && edge_ticks <= -reference) begin
                  edge_ticks = 1 - reference;
                end
                quotes.push_back(spotlight_quote(x, selling, lane, slot, random_range(0, 9) < 7, edge_ticks));
              end
            end
          end
        end
        plan_spread(quotes);
        spotlight_ticks();
      end

      // results held back over several tick intervals, so that the book stops at four ticks and the
      // lists wait in the merge. each tick still leads with its own partition
      held_first = transfers;
      ready_mode = 0;
      wait_core(8);
      for (int x = 0; x < EXPIRIES; x++) begin
        planned_prices.push_back(24'(int'(spot_value) + 256 * x));
      end
      start_ticks(EXPIRIES);
      wait_core(HOLD_CYCLES);
      if (transfers - held_first != 4) begin
        fail($sformatf("%0d ticks accepted while results were held, expected 4", transfers - held_first));
      end
      $display("held results: %0d ticks accepted in %0d cycles", transfers - held_first, HOLD_CYCLES);
      ready_mode = 1;
      wait_transfers(held_first + EXPIRIES);
      stop_ticks();
      wait_results();
    endtask

    // half of the values spread evenly over the whole range, half evenly over the bit lengths
    function automatic int random_magnitude(int bits);
      int value;
      if (random_range(0, 1) == 0) begin
        value = random_range(0, (1 << bits) - 1);
      end
      else begin
        value = random_range(0, (1 << random_range(0, bits)) - 1);
      end
      return (random_range(0, 1) == 0) ? value : -value;
    endfunction

    function automatic record_t lane_record(bit selling);
      int theo;
      int price;
      theo = random_range(50000, 8000000);
      price = theo + random_range(-2000, 2000);
      return make_record(theo, random_magnitude(15), random_magnitude(15), random_magnitude(14), 1'b1,
                         selling ? price : 0, selling ? 0 : price, random_range(0, NODES - 1), random_range(0, 15));
    endfunction

    // eight records of one partition are the only ones with candidates, four giving only buy candidates and four
    // only sell, so every edge they give is in the result
    task automatic test_lanes();
      logic [63:0] retired[$];
      clear_book();
      for (int x = 0; x < EXPIRIES; x++) begin
        for (int i = 0; i < NODES; i++) begin
          void'(write_surface(x, i, random_magnitude(11)));
        end
      end
      void'(write_spot(1000000));
      wait_ring_idle();
      configure();
      for (int round = 0; round < EXPIRIES * LANE_ROUNDS; round++) begin
        int x;
        x = round / LANE_ROUNDS;
        for (int r = 0; r < 8; r++) begin
          int lane;
          int address;
          lane = (r + round) % LANES;
          address = 29 * r + round;
          void'(load_record(x, lane, address, lane_record(r >= 4)));
          retired.push_back(make_quote(x, lane, address, 0, 0));
        end
        void'(write_spacing(random_range(0, 10)));
        wait_ring_idle();
        for (int t = 0; t < LANE_TICKS; t++) begin
          planned_prices.push_back(24'(int'(spot_value) + random_magnitude((t % 4 == 0) ? 17 : 15)));
        end
        send_ticks(LANE_TICKS);
        wait_results();
        plan_spread(retired);
        retired.delete();
        wait_quotes();
      end
    endtask

    task automatic test_random();
      longint deadline;
      setup_book(6);
      ready_mode = 2;
      ready_percent = 80;
      move_range = 6000;
      start_ticks(-1);
      deadline = core_cycle + 7000;
      while (core_cycle < deadline) begin
        int choice;
        choice = random_range(0, 99);
        if (choice < 40) begin
          plan_quote(random_quote_for(random_loaded()), core_cycle + random_range(0, 20));
        end
        else if (choice < 48) begin
          int x;
          x = random_range(0, EXPIRIES - 1);
          void'(load_record(x, random_range(0, LANES - 1), random_range(0, RECORDS - 1),
                            random_record(random_range(40000, 90000), random_range(-9000, 9000), 5, 500)));
        end
        else if (choice < 52) begin
          void'(write_surface(random_range(0, EXPIRIES - 1), random_range(0, NODES - 1), random_range(-800, 800)));
        end
        else if (choice < 54) begin
          void'(write_spot(1000000 + random_range(-300, 300)));
        end
        else if (choice < 56) begin
          read_back(random_loaded());
        end
        else if (choice < 60) begin
          tick_offer = random_range(0, 3) != 0;
        end
        else if (choice < 62) begin
          ready_mode = (random_range(0, 2) == 0) ? 2 : 1;
          ready_percent = random_range(10, 100);
        end
        wait_core(random_range(10, 90));
      end
      stop_ticks();
      ready_mode = 1;
      wait_ring_idle();
      wait_results();
    endtask

  endclass

  bench_actions actions;

  // clocks, both in whole picoseconds so that the bench can tell in advance where each ring edge falls
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.94;
    end
    core_half_ps = longint'($rtoi(core_period_ns * 500.0 + 0.5));
    core_clk = 1'b0;
    forever begin
      #(core_half_ps / 1000.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #((RING_FIRST_EDGE_PS - RING_PERIOD_PS / 2) / 1000.0);
    forever begin
      #(RING_PERIOD_PS / 2000.0);
      ring_clk = ~ring_clk;
    end
  end

  // a ring edge belongs to the first core cycle whose rising edge comes with it or after it. where the two edges
  // meet, the core's flops still take what the ring's flops held before the edge
  function automatic longint ring_edge_cycle(longint number);
    longint at;
    at = RING_FIRST_EDGE_PS + number * RING_PERIOD_PS;
    if (at <= core_half_ps) begin
      return 0;
    end
    return (at - core_half_ps + 2 * core_half_ps - 1) / (2 * core_half_ps);
  endfunction

  // from power-up the outputs are unknown until the first reset has acted, which takes up to
  // 8 core or 4 ring cycles after the reset input is sampled high. a random start state can
  // also start the bench's own reset inputs high, so each is first awaited low
  initial begin
    wait (core_rst_n === 1'b0);
    wait (core_rst_n === 1'b1);
    repeat (9) @(posedge core_clk);
    core_settled = 1;
  end

  initial begin
    wait (ring_rst_n === 1'b0);
    wait (ring_rst_n === 1'b1);
    repeat (5) @(posedge ring_clk);
    ring_settled = 1;
  end

  // bench defaults
  initial begin
    core_cycle = 0;
    ring_cycle = 0;
    errors = 0;
    core_settled = 0;
    ring_settled = 0;
    core_in_reset = 1;
    last_core_fall = 0;
    last_core_rise = -100000;
    ring_in_reset = 1;
    ring_reset_fall = 0;
    ring_quiet_until = 0;
    tick_forbidden = 1;
    forbid_from = 0;
    tick_offer = 0;
    ticks_to_send = 0;
    move_range = 2000;
    spot_value = 24'd1000000;
    last_transfer = -100;
    transfers = 0;
    interval_min = 1 << 30;
    interval_max = 0;
    latency_worst = 0;
    latency_checked = 0;
    results_checked = 0;
    ready_mode = 1;
    ready_percent = 50;
    last_ready_low = 0;
    quotes_sent = 0;
    last_quote_accept = 0;
    quote_stalls = 0;
    clear_ticks_ahead = 0;
    clear_ticks_behind = 0;
    clears_in_sweep = 0;
    verbose = $test$plusargs("verbose");
  end

  // edge numbers: a clocked block reads the number of the edge it runs at
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // ring master process
  always @(posedge ring_clk) begin
    ring_frame f;
    f = null;
    if (core_cycle != ring_edge_cycle(ring_cycle)) begin
      fail($sformatf("bench: ring edge %0d fell in core cycle %0d, expected %0d", ring_cycle, core_cycle,
                     ring_edge_cycle(ring_cycle)));
    end

    // returning frames
    if (ring_settled) begin
      if (ring_out_valid === 1'b1) begin
        if (in_flight.size() == 0) begin
          fail($sformatf("ring frame %08h returned with none in flight", ring_out_data));
        end
        else begin
          f = in_flight.pop_front();
          if (f.due != ring_cycle) begin
            fail($sformatf("ring frame %08h returned %0d ring cycles after it entered, expected 10",
                           f.word, ring_cycle - f.due + 10));
          end
          f.returned = ring_out_data;
          actions.check_returned(f, ring_out_data);
          if (f.state == 1) begin
            if (ring_out_data[31] === 1'b1) begin
              f.state = 2;
              if (verbose && f.word[30:16] == 15'h0083) begin
                $display("config frame %08h acknowledged at %0d, sent at %0d", f.word, core_cycle, f.start);
              end
              f.finish = core_cycle;
            end
            else begin
              f.state = f.once ? 3 : 0;
            end
          end
        end
      end
      else if (ring_out_valid !== 1'b0 && !ring_in_reset && ring_cycle > ring_quiet_until) begin
        fail("ring_out_valid is unknown");
      end
    end
    while (in_flight.size() > 0 && in_flight[0].due <= ring_cycle) begin
      f = in_flight.pop_front();
      if (ring_in_reset || ring_cycle <= ring_quiet_until) begin
        if (f.state == 1) begin
          actions.frame_lost(f);
        end
      end
      else begin
        fail($sformatf("ring frame %08h sent at ring cycle %0d did not return", f.word, f.drive_edge));
        if (f.state == 1) begin
          f.state = 0;
        end
      end
    end

    actions.advance_operations();

    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
    if (!ring_in_reset) begin
      f = actions.pick_frame();
      if (f != null) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= f.word;
        f.state = 1;
        f.start = core_cycle;
        f.due = ring_cycle + RING_HOPS + 2;
        f.drive_edge = ring_cycle;
        f.sampled = ring_edge_cycle(ring_cycle + 1);
        in_flight.push_back(f);
      end
    end

    if (ring_settled && ring_in_reset && ring_cycle > ring_reset_fall + 6 && ring_out_valid !== 1'b0) begin
      fail("ring_out_valid is not low during ring reset");
    end
  end

  // tick source
  initial begin
    tick_valid = 1'b0;
    tick_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  always @(posedge core_clk) begin
    if (core_settled && tick_valid === 1'b1 && tick_ready === 1'b1) begin
      accepted_tick t;
      t = new();
      t.transfer = core_cycle;
      t.price = tick_data[23:0];
      t.serial = tick_data[55:24];
      t.settings_done = 0;
      t.latency_clean = 1;
      if (core_cycle - last_transfer <= 8) begin
        fail($sformatf("tick accepted %0d cycles after the previous one", core_cycle - last_transfer));
      end
      if (accepted.size() >= 4) begin
        fail("tick accepted while four ticks await their results");
      end
      if (tick_forbidden && core_cycle >= forbid_from && !actions.config_in_flight()) begin
        fail("tick accepted while the book is not configured");
      end
      if (core_in_reset && core_cycle > last_core_fall + 10) begin
        fail("tick accepted during core reset");
      end
      if (transfers > 0) begin
        int interval;
        interval = int'(core_cycle - last_transfer);
        if (interval < interval_min) begin
          interval_min = interval;
        end
        if (interval > interval_max) begin
          interval_max = interval;
        end
      end
      transfers++;
      last_transfer = core_cycle;
      accepted.push_back(t);
      board.tick_history.push_back(core_cycle);
      if (ticks_to_send > 0) begin
        ticks_to_send--;
      end
      if (tick_offer && ticks_to_send != 0) begin
        tick_data <= actions.next_tick();
      end
      else begin
        tick_valid <= 1'b0;
      end
    end
    else if (tick_offer && ticks_to_send != 0 && tick_valid !== 1'b1) begin
      tick_valid <= 1'b1;
      tick_data <= actions.next_tick();
    end
    else if (!tick_offer && tick_valid === 1'b1) begin
      tick_valid <= 1'b0;
    end
    if (core_settled && core_in_reset && core_cycle > last_core_fall + 10 && tick_ready !== 1'b0) begin
      fail("tick_ready is not low during core reset");
    end
    if (!core_in_reset && core_cycle > last_core_rise + 20 && $isunknown(tick_ready)) begin
      fail("tick_ready is unknown");
    end
  end

  function automatic bit frame_in_ring_from(longint cycle);
    foreach (in_flight[i]) begin
      if (in_flight[i].start <= cycle) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // settings for each tick, taken once every frame that could have changed them has returned
  always @(posedge core_clk) begin
    foreach (accepted[i]) begin
      if (!accepted[i].settings_done && !frame_in_ring_from(accepted[i].transfer - SETTING_LEAD)) begin
        board.compute_settings(accepted[i]);
      end
    end
    foreach (observed[i]) begin
      if (!observed[i].settings_done && !frame_in_ring_from(observed[i].transfer - SETTING_LEAD)) begin
        board.compute_settings(observed[i]);
      end
    end
  end

  // result monitor
  initial begin
    result_ready = 1'b0;
    have_buy = 0;
    result_held = 0;
  end

  always @(posedge core_clk) begin
    if (core_settled) begin
      if (result_held && !core_in_reset) begin
        if (result_valid !== 1'b1) begin
          fail("result_valid fell before its beat was taken");
        end
        else if (result_data !== held_data) begin
          fail("result_data changed before its beat was taken");
        end
      end
      result_held = 0;
      if (result_valid === 1'b1 && result_ready === 1'b1) begin
        if (accepted.size() == 0) begin
          fail($sformatf("result beat %032h with no tick awaiting it", result_data));
        end
        else if (result_data[127 -: SEQUENCE_BITS] !== accepted[0].serial[SEQUENCE_BITS-1:0]) begin
          fail($sformatf("result beat carries sequence %0h, expected %0h", result_data[127 -: SEQUENCE_BITS],
                         accepted[0].serial[SEQUENCE_BITS-1:0]));
        end
        if (!have_buy) begin
          buy_beat = result_data;
          have_buy = 1;
        end
        else begin
          have_buy = 0;
          if (accepted.size() > 0) begin
            accepted_tick t;
            t = accepted.pop_front();
            t.buy_beat = buy_beat;
            t.sell_beat = result_data;
            t.result_cycle = core_cycle;
            t.latency_clean = (last_ready_low < t.transfer) && (last_core_fall < t.transfer);
            observed.push_back(t);
          end
        end
      end
      else if (result_valid === 1'b1) begin
        result_held = 1;
        held_data = result_data;
      end
      else if (result_valid !== 1'b0 && !core_in_reset && core_cycle > last_core_rise + 20) begin
        fail("result_valid is unknown");
      end
      if (core_in_reset && core_cycle > last_core_fall + 10 && result_valid !== 1'b0) begin
        fail("result_valid is not low during core reset");
      end
    end

    if (result_ready !== 1'b1) begin
      last_ready_low = core_cycle;
    end
    case (ready_mode)
      0: result_ready <= 1'b0;
      1: result_ready <= 1'b1;
      default: result_ready <= (random_range(0, 99) < ready_percent);
    endcase
  end

  // result checks, once no later event can touch the tick (classify) and every frame sent until then has returned
  always @(posedge core_clk) begin
    while (observed.size() > 0 && observed[0].settings_done && core_cycle > observed[0].transfer + EVENT_REACH &&
           !frame_in_ring_from(observed[0].transfer + EVENT_REACH)) begin
      actions.check_result(observed.pop_front());
    end
  end

  // quote source
  initial begin
    quote_valid = 1'b0;
    quote_data = '0;
  end

  always @(posedge core_clk) begin
    bit load;
    load = quote_valid !== 1'b1;
    if (core_settled && quote_valid === 1'b1 && quote_ready === 1'b1) begin
      record_event e;
      e = new();
      e.kind = EVENT_QUOTE;
      e.expiry = int'(quote_data[63:61]);
      e.lane = int'(quote_data[60:59]);
      e.address = int'(quote_data[58:51]);
      e.quote = quote_data;
      e.start = core_cycle;
      e.finish = core_cycle;
      e.late = board.waiting_quotes(e.expiry, core_cycle) >= 4;
      e.maybe_lost = board.touches_reset(core_cycle - 60, core_cycle);
      if (core_in_reset && core_cycle > last_core_fall + 10) begin
        fail("quote accepted during core reset");
      end
      if (e.lane < LANES) begin
        board.add_event(e);
      end
      quotes_sent++;
      last_quote_accept = core_cycle;
      quote_valid <= 1'b0;
      load = 1;
    end
    else if (quote_valid === 1'b1 && !core_in_reset) begin
      quote_stalls++;
    end
    if (load && quote_plan.size() > 0 && quote_plan[0].not_before <= core_cycle + 1) begin
      planned_quote_t p;
      p = quote_plan.pop_front();
      quote_valid <= 1'b1;
      quote_data <= p.data;
    end
    if (core_settled && core_in_reset && core_cycle > last_core_fall + 10 && quote_ready !== 1'b0) begin
      fail("quote_ready is not low during core reset");
    end
    if (!core_in_reset && core_cycle > last_core_rise + 20 && $isunknown(quote_ready)) begin
      fail("quote_ready is unknown");
    end
    if (core_settled && scan_out !== 9'b0) begin
      fail("scan_out is not held low");
    end
  end

  // run selection
  initial begin
    int seed;
    board = new();
    actions = new();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) * 64'h2545_f491_4f6c_dd1d);
    void'(random_word());
    actions.start_run();
    case (test_name)
      "workload": actions.test_workload();
      "quotes": actions.test_quotes();
      "ring_writes": actions.test_ring_writes();
      "core_reset": actions.test_core_reset();
      "ring_reset": actions.test_ring_reset();
      "extremes": actions.test_extremes();
      "settings": actions.test_settings();
      "clear": actions.test_clear();
      "random": actions.test_random();
      "sorter": actions.test_sorter();
      "lanes": actions.test_lanes();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    actions.stop_ticks();
    actions.wait_quotes();
    actions.wait_results();
    actions.wait_ring_idle();
    $display("run %s: %0d results checked, %0d latencies checked, %0d quotes, %0d core cycles",
             test_name, results_checked, latency_checked, quotes_sent, core_cycle);
    if (results_checked == 0) begin
      fail("no result was checked");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish(0);
  end

  // watchdog
  initial begin
    longint limit;
    if (!$value$plusargs("cycles=%d", limit)) begin
      limit = 120000;
    end
    wait (core_cycle > limit);
    $display("ERROR watchdog: the run passed %0d core cycles", limit);
    $display("BENCH FAIL");
    $finish(0);
  end

endmodule
