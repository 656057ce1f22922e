--- a/tb/book_tb.sv
+++ b/tb/book_tb.sv
@@ -19,6 +19,8 @@
   localparam int LANE_ROUNDS = 3;
   localparam int LANE_TICKS = 8;
   localparam int READ_GAPS = 12;
+  localparam int HALT_TRIALS = 15;
+  localparam int HALT_OFFSET = 256;
 
   // the clear requests reach the cores some 41 cycles after the first frame leaves
   localparam int CLEAR_OFFSET_FIRST = 34;
@@ -28,6 +30,8 @@
   localparam int APPLIED = 1;
   localparam int FREE = 2;
 
+  localparam int HALT_LEAD = 298, HALT_TRAIL = 17;
+
   localparam int EVENT_QUOTE = 0;
   localparam int EVENT_WRITE = 1;
   localparam int EVENT_CLEAR = 2;
@@ -43,6 +47,7 @@
   localparam int ADDRESS_SPOT_HIGH = 'h081;
   localparam int ADDRESS_SPACING = 'h082;
   localparam int ADDRESS_CONFIG = 'h083;
+  localparam int ADDRESS_HALT = 'h084;
   localparam int ADDRESS_STAGE = 'h200;
   localparam int ADDRESS_RDATA = 'h201;
   localparam int ADDRESS_RECORD_WRITE = 'h000;
@@ -138,6 +143,9 @@
   int quotes_sent;
   longint last_quote_accept;
   int quote_stalls;
+  int halted_ticks;
+  int halt_window_ticks;
+  int halt_window_mixed;
   bit verbose;
 
   function automatic void fail(string text);
@@ -226,11 +234,18 @@
     longint reset_falls[$];
     longint reset_rises[$];
     result_t outcomes[$];
+    bit [7:0] outcome_halts[$];
     int outcome_limit;
+    setting_event halt_log[$];
+    bit [7:0] halt_mask;
+    bit [7:0] halt_masks[$];
+    bit [7:0] halt_old;
+    bit [7:0] halt_new;
 
     function new();
       model = new();
       outcome_limit = 4096;
+      halt_mask = '0;
     endfunction
 
     function bit touches_reset(longint first, longint last);
@@ -422,6 +437,7 @@
       end
       setting_log.delete();
       model.core_reset();
+      add_halt('0, fall, fall, 0);
     endfunction
 
     function void core_reset_ended(longint rise);
@@ -482,15 +498,105 @@
       end
     endfunction
 
+    // halt mask
+
+    // a core reset enters the log as a write of zero
+    function void add_halt(bit [7:0] mask, longint start, longint finish, bit unsure);
+      setting_event h;
+      int position;
+      h = new();
+      h.address = ADDRESS_HALT;
+      h.data = {8'h00, mask};
+      h.start = start;
+      h.finish = finish;
+      h.unsure = unsure;
+      position = halt_log.size();
+      while (position > 0 && halt_log[position-1].start > start) begin
+        position--;
+      end
+      halt_log.insert(position, h);
+    endfunction
+
+    // Interface, "Halted expiries": a sell beat before y + 13 keeps the old mask (y, the sampling edge, comes 4 or
+    // more cycles after the frame is driven), and a tick transferred in x - 298 or later (x <= finish) has the new one
+    function int classify_halt(setting_event h, accepted_tick t);
+      if (t.result_cycle < h.start + HALT_TRAIL) begin
+        return NOT_APPLIED;
+      end
+      if (!h.unsure && t.transfer >= h.finish - HALT_LEAD) begin
+        return APPLIED;
+      end
+      return FREE;
+    endfunction
+
+    // in a write's window each list takes the old or the new bit of its own expiry, so the tick's settings are
+    // repeated for every mask that mixes the two bit by bit
+    function void choose_halts(accepted_tick t);
+      bit [7:0] may_set;
+      bit [7:0] may_clear;
+      book_settings chosen[$];
+      int first;
+      halt_old = halt_mask;
+      first = 0;
+      foreach (halt_log[i]) begin
+        if (classify_halt(halt_log[i], t) == APPLIED) begin
+          halt_old = halt_log[i].data[7:0];
+          first = i + 1;
+        end
+      end
+      halt_new = halt_old;
+      may_set = halt_old;
+      may_clear = ~halt_old;
+      for (int i = first; i < halt_log.size(); i++) begin
+        if (classify_halt(halt_log[i], t) == FREE) begin
+          halt_new = halt_log[i].data[7:0];
+          may_set |= halt_new;
+          may_clear |= ~halt_new;
+        end
+      end
+      halt_masks.delete();
+      for (int value = 0; value < 256; value++) begin
+        bit [7:0] mask;
+        mask = 8'(value);
+        if ((mask & may_set) == mask && (~mask & may_clear) == ~mask) begin
+          halt_masks.push_back(mask);
+        end
+      end
+      foreach (t.choices[s]) begin
+        foreach (halt_masks[m]) begin
+          book_settings scratch;
+          scratch = t.choices[s].copy();
+          scratch.halt = halt_masks[m];
+          chosen.push_back(scratch);
+        end
+      end
+      t.choices = chosen;
+    endfunction
+
+    // every write sets all eight bits, so the last one in force for a tick is in force for every later tick
+    function void settle_halt(accepted_tick t);
+      for (int i = halt_log.size() - 1; i >= 0; i--) begin
+        if (classify_halt(halt_log[i], t) == APPLIED) begin
+          halt_mask = halt_log[i].data[7:0];
+          repeat (i + 1) begin
+            void'(halt_log.pop_front());
+          end
+          return;
+        end
+      end
+    endfunction
+
     // every result the tick may give
 
     function void compute_outcomes(accepted_tick t);
       int clear_partitions[$];
       outcomes.delete();
+      outcome_halts.delete();
 
       // with nothing in doubt the model's own per-partition lists and merge give the one answer
       if (events.size() == 0 && t.choices.size() == 1) begin
         outcomes.push_back(model.price(t.choices[0], t.price));
+        outcome_halts.push_back(t.choices[0].halt);
         return;
       end
       foreach (events[i]) begin
@@ -580,13 +686,16 @@
           for (int index = 0; index < WORDS; index++) begin
             int x;
             x = index / (LANES * RECORDS);
-            if (!zeroed[x] && !touched.exists(index) && loaded_of(model.memory[index])) begin
+            if (!zeroed[x] && !t.choices[s].halt[x] && !touched.exists(index) && loaded_of(model.memory[index])) begin
               base = add_candidates(base, series_of_index(index), candidates_of(model.memory[index], x, pricing));
             end
           end
           foreach (touched[index]) begin
             candidate_choice choice;
             word_set possible;
+            if (t.choices[s].halt[index / (LANES * RECORDS)]) begin
+              continue;
+            end
             choice = new();
             choice.series = series_of_index(index);
             possible = touched[index];
@@ -670,6 +779,7 @@
               rest = rest / size;
             end
             outcomes.push_back(result);
+            outcome_halts.push_back(t.choices[s].halt);
           end
         end
       end
@@ -902,6 +1012,7 @@
 
   accepted_tick accepted[$];
   accepted_tick observed[$];
+  accepted_tick last_checked;
 
   bit have_buy;
   logic [127:0] buy_beat;
@@ -1059,6 +1170,13 @@
 
     function automatic void log_setting(int address, logic [15:0] data, logic [15:0] stage, ring_frame key);
       setting_event s;
+
+      // a HALT write sent before the latest core reset may still have acted on results delivered before it
+      if (address == ADDRESS_HALT) begin
+        board.add_halt(data[7:0], key.start, key.finish,
+                       key.start < last_core_fall || board.touches_reset(key.start, key.finish + 21));
+        return;
+      end
       if (key.start < last_core_fall) begin
         // sent before the latest core reset: wiped by the reset whether or not it was performed
         return;
@@ -1271,6 +1389,9 @@
       else if (op.kind == OPERATION_CORE_WRITE && op.hop != TOP_HOP && op.address == ADDRESS_CLEAR) begin
         fail("bench: a clear was lost in a ring reset");
       end
+      else if (op.kind == OPERATION_CORE_WRITE && op.hop == TOP_HOP && op.address == ADDRESS_HALT) begin
+        board.add_halt(op.data[7:0], f.start, core_cycle, 1);
+      end
       else if ((op.kind == OPERATION_CORE_WRITE || op.kind == OPERATION_SPOT) && op.hop == TOP_HOP &&
                op.address < ADDRESS_STAGE) begin
         setting_event s;
@@ -1443,17 +1564,31 @@
     // a result is checked once every ring frame that may touch its records has returned
     function automatic void check_result(accepted_tick t);
       bit matched;
+      bit [7:0] matched_halt;
       int low;
       int high;
+      board.choose_halts(t);
       board.compute_outcomes(t);
       matched = 0;
       foreach (board.outcomes[i]) begin
         if (beat_of(board.outcomes[i].buy, int'(t.serial)) === t.buy_beat &&
             beat_of(board.outcomes[i].sell, int'(t.serial)) === t.sell_beat) begin
           matched = 1;
+          matched_halt = board.outcome_halts[i];
           break;
         end
       end
+      check_halted(t);
+      if (board.halt_masks.size() > 1) begin
+        halt_window_ticks++;
+        if (matched && matched_halt != board.halt_old && matched_halt != board.halt_new) begin
+          halt_window_mixed++;
+        end
+        if (verbose) begin
+          $display("tick at %0d in a HALT window: masks %02h to %02h, result from %02h", t.transfer, board.halt_old,
+                   board.halt_new, matched_halt);
+        end
+      end
       if (verbose) begin
         $display("tick at %0d: buy%s, sell%s, %0d outcomes", t.transfer, side_text(side_of_beat(t.buy_beat)),
                  side_text(side_of_beat(t.sell_beat)), board.outcomes.size());
@@ -1493,8 +1628,56 @@
         latency_checked++;
       end
       board.settle(t.transfer);
+      board.settle_halt(t);
       board.prune(t.transfer);
       results_checked++;
+      last_checked = t;
+    endfunction
+
+    // checks that need no model: an expiry halted throughout a tick has no entry in its result, and with all
+    // eight halted both beats hold empty entries only
+    function automatic void check_halted(accepted_tick t);
+      bit [7:0] halted;
+      side_t sides [2];
+      logic [127:0] empty;
+      halted = 8'hff;
+      foreach (board.halt_masks[m]) begin
+        halted &= board.halt_masks[m];
+      end
+      if (halted == 8'hff) begin
+        halted_ticks++;
+        empty = beat_of(empty_side(), int'(t.serial));
+        if (t.buy_beat !== empty || t.sell_beat !== empty) begin
+          fail($sformatf("tick at %0d with every expiry halted gave beats %032h and %032h", t.transfer, t.buy_beat,
+                         t.sell_beat));
+        end
+        return;
+      end
+      sides[0] = side_of_beat(t.buy_beat);
+      sides[1] = side_of_beat(t.sell_beat);
+      for (int k = 0; k < 2; k++) begin
+        for (int i = 0; i < 4; i++) begin
+          if (sides[k][i].edge_ticks != EMPTY_EDGE && halted[sides[k][i].series >> (LANE_BITS + 8)]) begin
+            fail($sformatf("tick at %0d: entry %0d of the %s beat is series %0h of halted expiry %0d", t.transfer, i,
+                           k ? "sell" : "buy", sides[k][i].series, sides[k][i].series >> (LANE_BITS + 8)));
+          end
+        end
+      end
+    endfunction
+
+    function automatic bit shows_expiry(logic [127:0] beat, int expiry);
+      side_t side;
+      side = side_of_beat(beat);
+      foreach (side[i]) begin
+        if (side[i].edge_ticks != EMPTY_EDGE && side[i].series >> (LANE_BITS + 8) == expiry) begin
+          return 1;
+        end
+      end
+      return 0;
+    endfunction
+
+    function automatic void write_halt(bit [7:0] mask);
+      void'(core_write(TOP_HOP, ADDRESS_HALT, {8'h00, mask}));
     endfunction
 
     function automatic logic [63:0] make_quote(int expiry, int lane, int address, int bid, int ask);
@@ -1752,7 +1935,13 @@
     task automatic test_workload();
       setup_book(6);
       move_range = 3000;
-      send_ticks(12);
+
+      // four expiries are halted for the middle ticks, at the same interval and latency
+      start_ticks(12);
+      wait_transfers(2);
+      write_halt(8'hc3);
+      wait_transfers(8);
+      write_halt(8'h00);
       wait_results();
       $display("FIGURE tick_interval_cycles %0d", interval_max);
       $display("FIGURE tick_latency_cycles %0d", latency_worst);
@@ -1967,6 +2156,7 @@
 
     task automatic test_ring_writes();
       int counts [4];
+      bit [7:0] halted [2];
       record_t tied;
       longint transfer;
       setup_book(6);
@@ -1974,6 +2164,7 @@
       counts[1] = 2;
       counts[2] = 4;
       counts[3] = 6;
+      halted = '{8'h04, 8'hff};
 
       // n record writes to one partition inside a sweep add n cycles; the copies tie on edge
       tied = make_record(90000, 1000, 50, 0, 1'b1, 88000, 89000, 3, 5);
@@ -1990,6 +2181,21 @@
       end
       wait_results();
 
+      // the list of a halted partition is taken as late as its record writes make it, so the result waits for it
+      foreach (halted[k]) begin
+        write_halt(halted[k]);
+        wait_ring_idle();
+        send_ticks(1);
+        transfer = last_transfer;
+        wait_until(transfer + 16);
+        for (int w = 0; w < 3 + k; w++) begin
+          void'(load_record(2, w % LANES, free_address(2, w % LANES, 140 + 20 * w + k), tied, 1));
+        end
+        wait_results();
+      end
+      write_halt(8'h00);
+      wait_ring_idle();
+
       // sixty quotes to one partition during a tick, and a tick right behind it
       start_ticks(2);
       wait_transfers(transfers + 1);
@@ -2117,8 +2323,10 @@
       ring_operation op;
       longint sent;
       setup_book(6);
+      write_halt(8'h96);
+      wait_ring_idle();
 
-      // ticks, quotes and ring writes in flight when the core reset begins
+      // ticks with four expiries halted, quotes and ring writes in flight when the core reset begins
       start_ticks(-1);
       wait_transfers(2);
       for (int k = 0; k < 8; k++) begin
@@ -2134,6 +2342,7 @@
       // every port is used from the first cycle after the reset
       plan_quote(random_quote_for(random_loaded()), core_cycle);
       op = write_surface(3, 7, 321);
+      void'(read_setting(ADDRESS_HALT, 16'h0000));
       wait_core(400);
       if (transfers > 0 && last_transfer > last_core_fall) begin
         fail("a tick was accepted after core reset before CONFIG was written");
@@ -2333,6 +2542,22 @@
       wait_core(60);
       send_ticks(2);
       wait_results();
+
+      // with every expiry halted both beats carry empty entries alone, even for saturated moves
+      write_halt(8'hff);
+      wait_ring_idle();
+      planned_prices.push_back(24'd1032769);
+      planned_prices.push_back(24'd967231);
+      planned_prices.push_back(24'd1000100);
+      send_ticks(3);
+      wait_results();
+      if (halted_ticks != 3) begin
+        fail($sformatf("%0d results checked with every expiry halted, expected 3", halted_ticks));
+      end
+      write_halt(8'h00);
+      wait_ring_idle();
+      send_ticks(1);
+      wait_results();
     endtask
 
     task automatic test_settings();
@@ -2436,6 +2661,77 @@
       void'(read_setting('h07f, 16'(0), 0));
       void'(read_setting('h1ff, 16'h0));
       wait_ring_idle();
+
+      halt_window();
+    endtask
+
+    // the markers outrank every other record, on the buy side in expiry order and on the sell side in reverse
+    // order, so each result shows which expiries were halted
+    function automatic record_t halt_marker(int expiry);
+      return make_record(80000, 0, 0, 0, 1'b1, 133000 + 1000 * expiry, 20000 + 1000 * expiry, 0, 0);
+    endfunction
+
+    task automatic halt_window();
+      logic [63:0] withdrawn[$];
+      int markers [EXPIRIES];
+
+      // the vega-heavy records of the last three expiries can saturate above the markers
+      foreach (loaded_series[i]) begin
+        if (loaded_series[i] / (RECORDS * LANES) >= 5) begin
+          withdrawn.push_back(quote_for(loaded_series[i], 0, 0));
+        end
+      end
+      plan_spread(withdrawn);
+      for (int x = 0; x < EXPIRIES; x++) begin
+        markers[x] = free_address(x, 0, 100);
+        void'(load_record(x, 0, markers[x], halt_marker(x)));
+      end
+      wait_quotes();
+      wait_ring_idle();
+
+      // the mask takes data 7:0 of a write and reads back zero-extended
+      void'(core_write(TOP_HOP, ADDRESS_HALT, 16'hcc33));
+      void'(read_setting(ADDRESS_HALT, 16'h0033));
+      wait_ring_idle();
+      send_ticks(1);
+      wait_results();
+
+      // the upper expiries rewrite their markers during the sweep, so their lists are taken up to three cycles
+      // late, and the mask changes between 8'h33 and 8'h56 at stepped offsets around those cycles. the ring idles
+      // before each tick, so the tick is delayed by a few cycles to move it against the ring clock's edges
+      halt_window_ticks = 0;
+      halt_window_mixed = 0;
+      for (int trial = 0; trial < HALT_TRIALS; trial++) begin
+        longint transfer;
+        wait_core(trial % 5);
+        send_ticks(1);
+        transfer = last_transfer;
+        wait_until(transfer + 16);
+        for (int x = 2; x < EXPIRIES; x++) begin
+          for (int w = 0; w < x / 2; w++) begin
+            void'(load_record(x, 0, markers[x], halt_marker(x), 1));
+          end
+        end
+        wait_until(transfer + HALT_OFFSET + 2 * (trial / 5));
+        write_halt((trial % 2 == 0) ? 8'h56 : 8'h33);
+        wait_ring_idle();
+      end
+      send_ticks(1);
+      wait_results();
+      $display("halt writes around the list capture: %0d ticks in a window, %0d with lists on both masks",
+               halt_window_ticks, halt_window_mixed);
+      if (halt_window_ticks < HALT_TRIALS) begin
+        fail($sformatf("%0d of %0d ticks met a HALT write in its window", halt_window_ticks, HALT_TRIALS));
+      end
+
+      // a bit cleared again brings its expiry back
+      write_halt(8'h31);
+      wait_ring_idle();
+      send_ticks(1);
+      wait_results();
+      if (!shows_expiry(last_checked.buy_beat, 1)) begin
+        fail("expiry 1 is not in the result after its HALT bit was cleared");
+      end
     endtask
 
     task automatic test_clear();
@@ -2868,6 +3164,9 @@
     quotes_sent = 0;
     last_quote_accept = 0;
     quote_stalls = 0;
+    halted_ticks = 0;
+    halt_window_ticks = 0;
+    halt_window_mixed = 0;
     verbose = $test$plusargs("verbose");
   end
 
--- a/tb/book_model.sv
+++ b/tb/book_model.sv
@@ -155,12 +155,14 @@
     int spot;
     int spacing;
     bit configured;
+    bit [EXPIRIES-1:0] halt;
     int surface [EXPIRIES][NODES];
 
     function new();
       spot = 0;
       spacing = 0;
       configured = 0;
+      halt = '0;
       foreach (surface[x, i]) begin
         surface[x][i] = 0;
       end
@@ -172,6 +174,7 @@
       other.spot = spot;
       other.spacing = spacing;
       other.configured = configured;
+      other.halt = halt;
       foreach (surface[x, i]) begin
         other.surface[x][i] = surface[x][i];
       end
@@ -191,6 +194,9 @@
       else if (address == 'h083) begin
         configured = data[0];
       end
+      else if (address == 'h084) begin
+        halt = data[7:0];
+      end
     endfunction
 
     function logic [15:0] read(int address);
@@ -213,6 +219,9 @@
       if (address == 'h083) begin
         return {15'b0, configured};
       end
+      if (address == 'h084) begin
+        return {8'b0, halt};
+      end
       return '0;
     endfunction
 
@@ -472,6 +481,11 @@
             end
           end
         end
+
+        // the top takes a halted expiry's list as the list of an expiry with no loaded records
+        if (chosen.halt[x]) begin
+          partition_result = empty_result();
+        end
         book_result.buy = merge_sides(book_result.buy, partition_result.buy);
         book_result.sell = merge_sides(book_result.sell, partition_result.sell);
       end
