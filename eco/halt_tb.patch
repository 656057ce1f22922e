--- a/tb/book_tb.sv
+++ b/tb/book_tb.sv
@@ -26,6 +26,7 @@
   localparam int LANE_ROUNDS = 3;
   localparam int LANE_TICKS = 8;
   localparam int READ_GAPS = 12;
+  localparam int HALT_TRIALS = 15;
 
   // ticks offered from 3 cycles before the clear requests reach their nodes to 9 after
   localparam int CLEAR_OFFSET_FIRST = -3;
@@ -43,6 +44,18 @@
   localparam int APPLIED = 1;
   localparam int FREE = 2;
 
+  // Interface, "Halted expiries": the mask changes 5 to 12 cycles after y, and the bounds x - HALT_LEAD and
+  // y + HALT_TRAIL of each core period
+  localparam int HALT_EARLIEST = 5, HALT_LATEST = 12;
+  localparam int HALT_LEAD_940 = 298, HALT_TRAIL_940 = 13;
+  localparam int HALT_LEAD_870 = 301, HALT_TRAIL_870 = 13;
+  // a list is taken 272 cycles after the tick's transfer, plus its write cycles; a tick that must take the new mask
+  // within HALT_NEAR cycles of the cycle in which the write's frame is driven tests the first bound closely
+  localparam int HALT_TAKE = 272, HALT_NEAR = 32;
+  // a write that reaches the core while a tick transferred in y - 2 to y + 3 is interpolated waits for the
+  // interpolation to end
+  localparam int HALT_HELD_FIRST = -2, HALT_HELD_LAST = 3;
+
   localparam int EVENT_QUOTE = 0;
   localparam int EVENT_WRITE = 1;
   localparam int EVENT_CLEAR = 2;
@@ -58,6 +71,7 @@
   localparam int ADDRESS_SPOT_HIGH = 'h081;
   localparam int ADDRESS_SPACING = 'h082;
   localparam int ADDRESS_CONFIG = 'h083;
+  localparam int ADDRESS_HALT = 'h084;
   localparam int ADDRESS_STAGE = 'h200;
   localparam int ADDRESS_RDATA = 'h201;
   localparam int ADDRESS_RECORD_WRITE = 'h000;
@@ -128,6 +142,7 @@
   bit core_in_reset;
   longint last_core_fall;
   longint last_core_rise;
+  longint last_core_fall_edge;
   bit ring_in_reset;
   longint ring_reset_fall;
   longint ring_quiet_until;
@@ -158,6 +173,16 @@
   int clear_ticks_ahead;
   int clear_ticks_behind;
   int clears_in_sweep;
+  int halt_lead;
+  int halt_trail;
+  int halted_ticks;
+  int halt_discarded;
+  int halt_window_ticks;
+  int halt_window_mixed;
+  int halt_lead_ticks;
+  int halt_bound_ticks;
+  int halt_tight_ticks;
+  int halt_behind_ticks [3];
   bit verbose;
 
   function automatic void fail(string text);
@@ -201,6 +226,7 @@
     logic [15:0] stage;
     longint start;
     longint finish;
+    longint driven;
     bit unsure;
   endclass
 
@@ -246,11 +272,22 @@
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
+    bit halt_near;
+    bit halt_bound;
+    bit halt_tight;
+    int halt_gap;
 
     function new();
       model = new();
       outcome_limit = 4096;
+      halt_mask = '0;
     endfunction
 
     function bit touches_reset(longint first, longint last);
@@ -442,6 +479,8 @@
       end
       setting_log.delete();
       model.core_reset();
+      // a write sampled in the cycle of the fall was sampled before it, so the reset sorts after it
+      add_halt('0, fall, fall + 1, fall + 1, 0);
     endfunction
 
     function void core_reset_ended(longint rise);
@@ -502,15 +541,127 @@
       end
     endfunction
 
+    // halt mask
+
+    // a core reset enters the log as a write of zero
+    function void add_halt(bit [7:0] mask, longint driven, longint start, longint finish, bit unsure);
+      setting_event h;
+      int position;
+      h = new();
+      h.address = ADDRESS_HALT;
+      h.data = {8'h00, mask};
+      h.driven = driven;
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
+    // a write's start is y and its finish x
+    function int classify_halt(setting_event h, accepted_tick t);
+      if (t.result_cycle < h.start + halt_trail) begin
+        return NOT_APPLIED;
+      end
+      if (!h.unsure && t.transfer >= h.finish - halt_lead) begin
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
+      halt_near = 0;
+      halt_bound = 0;
+      halt_tight = 0;
+
+      // cycles from the latest change of the mask up to the sell beat
+      halt_gap = -1;
+      halt_new = halt_mask;
+      foreach (halt_log[i]) begin
+        if (halt_log[i].data[7:0] != halt_new && halt_log[i].start <= t.result_cycle) begin
+          halt_gap = int'(t.result_cycle - halt_log[i].start);
+        end
+        halt_new = halt_log[i].data[7:0];
+      end
+
+      first = 0;
+      foreach (halt_log[i]) begin
+        if (classify_halt(halt_log[i], t) == APPLIED) begin
+
+          // at the bound, a list taken without write cycles meets the mask's latest change where x - y is least
+          if (halt_log[i].data[7:0] != halt_old) begin
+            halt_near |= t.transfer + HALT_TAKE < halt_log[i].driven + HALT_NEAR;
+            halt_bound |= t.transfer == halt_log[i].finish - halt_lead;
+            halt_tight |= t.transfer == halt_log[i].finish - halt_lead &&
+                          t.transfer + HALT_TAKE == halt_log[i].start + HALT_LATEST;
+          end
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
@@ -600,13 +751,16 @@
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
@@ -690,6 +844,7 @@
               rest = rest / size;
             end
             outcomes.push_back(result);
+            outcome_halts.push_back(t.choices[s].halt);
           end
         end
       end
@@ -890,6 +1045,7 @@
     longint due;
     longint drive_edge;
     longint sampled;
+    longint leaves;
     logic [31:0] returned;
     bit once;
     ring_operation owner;
@@ -924,6 +1080,7 @@
 
   accepted_tick accepted[$];
   accepted_tick observed[$];
+  accepted_tick last_checked;
 
   bit have_buy;
   logic [127:0] buy_beat;
@@ -1081,6 +1238,18 @@
 
     function automatic void log_setting(int address, logic [15:0] data, logic [15:0] stage, ring_frame key);
       setting_event s;
+
+      // Interface, "Resets of one domain": a HALT write that the node took in the three ring cycles after a core
+      // reset began is discarded. one taken before the reset is overwritten by it, and one taken later is held to
+      // its bounds
+      if (address == ADDRESS_HALT) begin
+        if (key.drive_edge + 1 >= last_core_fall_edge && key.drive_edge + 1 < last_core_fall_edge + 3) begin
+          halt_discarded++;
+          return;
+        end
+        board.add_halt(data[7:0], key.start, key.sampled, key.leaves, 0);
+        return;
+      end
       if (key.start < last_core_fall) begin
         // sent before the latest core reset: wiped by the reset whether or not it was performed
         return;
@@ -1293,6 +1462,9 @@
       else if (op.kind == OPERATION_CORE_WRITE && op.hop != TOP_HOP && op.address == ADDRESS_CLEAR) begin
         fail("bench: a clear was lost in a ring reset");
       end
+      else if (op.kind == OPERATION_CORE_WRITE && op.hop == TOP_HOP && op.address == ADDRESS_HALT) begin
+        board.add_halt(op.data[7:0], f.start, f.start, core_cycle, 1);
+      end
       else if ((op.kind == OPERATION_CORE_WRITE || op.kind == OPERATION_SPOT) && op.hop == TOP_HOP &&
                op.address < ADDRESS_STAGE) begin
         setting_event s;
@@ -1465,17 +1637,39 @@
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
+      if (board.halt_masks.size() == 1) begin
+        halt_lead_ticks += board.halt_near;
+        halt_bound_ticks += board.halt_bound;
+        halt_tight_ticks += board.halt_tight;
+      end
+      if (t.result_cycle == t.transfer + LATENCY && board.halt_gap >= halt_trail - 2 && board.halt_gap <= halt_trail) begin
+        halt_behind_ticks[board.halt_gap - halt_trail + 2]++;
+      end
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
@@ -1516,8 +1710,56 @@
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
@@ -1543,6 +1785,7 @@
       core_rst_n = 1'b0;
       core_in_reset = 1;
       last_core_fall = core_cycle;
+      last_core_fall_edge = ring_cycle;
       board.core_reset_began(core_cycle);
       repeat (10) @(posedge core_clk);
       accepted.delete();
@@ -1619,6 +1862,18 @@
       start_ticks(1);
     endtask
 
+    // the first ring edge from the given one that falls in phase band `band` of `bands` equal parts of the core
+    // period before its core cycle's rising edge; the phases repeat within one core period's count of ring edges
+    function automatic longint edge_in_band(longint first, int band, int bands);
+      for (longint m = first; m < first + 2 * core_half_ps; m++) begin
+        if (ring_edge_lead(m) * bands / (2 * core_half_ps) == band) begin
+          return m;
+        end
+      end
+      fail($sformatf("bench: no ring edge after %0d in phase band %0d of %0d", first, band, bands));
+      return first;
+    endfunction
+
     task automatic wait_transfers(int count, int limit = 20000);
       longint first;
       first = core_cycle;
@@ -1792,7 +2047,13 @@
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
@@ -2008,6 +2269,7 @@
     task automatic test_ring_writes();
       int exact;
       int counts [4];
+      bit [7:0] halted [2];
       record_t tied;
       longint transfer;
       setup_book(6);
@@ -2041,6 +2303,30 @@
         fail($sformatf("%0d of 4 ticks were delayed by exactly the record writes in their sweep", exact));
       end
 
+      // the list of a halted partition is taken as late as its record writes make it, so the result waits for it
+      latencies.delete();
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
+      exact = 0;
+      foreach (halted[k]) begin
+        exact += (k < latencies.size() && latencies[k] == LATENCY + 3 + k);
+      end
+      $display("halted expiries made late: %0d of 2 ticks delayed by exactly their writes", exact);
+      if (exact != 2) begin
+        fail($sformatf("%0d of 2 ticks with a halted expiry were delayed by exactly its record writes", exact));
+      end
+      write_halt(8'h00);
+      wait_ring_idle();
+
       // sixty quotes to one partition during a tick, and a tick right behind it
       start_ticks(2);
       wait_transfers(transfers + 1);
@@ -2170,9 +2456,11 @@
       int cut;
       int passed;
       setup_book(6);
+      write_halt(8'h96);
+      wait_ring_idle();
 
-      // ticks, quotes and ring writes in flight when the core reset begins, the later write taken by its node and
-      // still crossing into the core
+      // ticks with four expiries halted, quotes and ring writes in flight when the core reset begins, the later
+      // write taken by its node and still crossing into the core
       start_ticks(-1);
       wait_transfers(2);
       for (int k = 0; k < 8; k++) begin
@@ -2198,6 +2486,7 @@
       // every port is used from the first cycle after the reset
       plan_quote(random_quote_for(random_loaded()), core_cycle);
       op = write_surface(3, 7, 321);
+      void'(read_setting(ADDRESS_HALT, 16'h0000));
       wait_core(400);
       if (transfers > 0 && last_transfer > last_core_fall) begin
         fail("a tick was accepted after core reset before CONFIG was written");
@@ -2271,6 +2560,77 @@
       end
       send_ticks(1);
       wait_results();
+
+      halt_around_core_reset();
+    endtask
+
+    // HALT writes sampled at the first three ring edges after a core reset begins are discarded or passed on, and a
+    // write soon after the reset is held to its bounds
+    task automatic halt_around_core_reset();
+      int planned;
+      int halted_before;
+      planned = 0;
+      halt_discarded = 0;
+      for (int k = 0; k < 3; k++) begin
+        ring_operation op;
+        longint sampling;
+        wait_core(150);
+        sampling = ring_cycle + 4;
+
+        // the reset begins after edge sampling - k - 1 and runs on while the frame is driven
+        if (k > 0) begin
+          before_ring_edge(sampling - k);
+          fork
+            core_reset_pulse(CORE_RESET_MIN);
+          join_none
+        end
+        if (ring_cycle < sampling - 1) begin
+          before_ring_edge(sampling - 1);
+        end
+        op = core_write(TOP_HOP, ADDRESS_HALT, 16'h00ff);
+        op.once = 1;
+        foreach (op.frames[i]) begin
+          op.frames[i].once = 1;
+        end
+        if (k == 0) begin
+          before_ring_edge(sampling);
+          core_reset_pulse(CORE_RESET_MIN);
+        end
+        wait_operation(op);
+        wait_core(CORE_RESET_MIN);
+        planned += op.key.drive_edge == sampling - 1 && last_core_fall_edge == sampling - k;
+        if (verbose) begin
+          $display("halt frame sampled at ring edge %0d, core reset from edge %0d, %s", op.key.drive_edge + 1,
+                   last_core_fall_edge, op.key.returned[31] ? "taken" : "passed on");
+        end
+      end
+      wait_core(150);
+      void'(read_setting(ADDRESS_HALT, 16'h0000));
+      wait_ring_idle();
+      $display("halt writes met by a core reset: %0d of 3 sampled 0 to 2 ring edges after it began, %0d of them taken and discarded",
+               planned, halt_discarded);
+      if (planned != 3) begin
+        fail($sformatf("%0d of 3 HALT writes were sampled at their planned ring edge after a core reset began",
+                       planned));
+      end
+
+      // the first write after a reset holds every later tick to its mask
+      core_reset_pulse(CORE_RESET_MIN);
+      wait_core(20);
+      halted_before = halted_ticks;
+      write_halt(8'hff);
+      write_settings(1000000, 4, 1);
+      wait_ring_idle();
+      configure();
+      send_ticks(3);
+      wait_results();
+      $display("halt write after a core reset: %0d of 3 ticks held to its mask", halted_ticks - halted_before);
+      if (halted_ticks - halted_before != 3) begin
+        fail($sformatf("%0d of 3 ticks after a core reset were held to the HALT write that followed it",
+                       halted_ticks - halted_before));
+      end
+      write_halt(8'h00);
+      wait_ring_idle();
     endtask
 
     task automatic test_ring_reset();
@@ -2443,6 +2803,22 @@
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
 
     // a surface write whose frame the book samples `offset` cycles before a tick's transfer (after it, where offset
@@ -2608,6 +2984,204 @@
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
+      int planned;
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
+      // late, and the mask changes between 8'h33 and 8'h56. each trial's sampling edge meets the core cycle in
+      // another phase. a window trial moves the mask's earliest change (y + 5) across the takes, from 3 cycles
+      // after the first to 6 before it, where either mask may apply. a lead trial transfers its tick in x - HALT_LEAD
+      // exactly, so that the list of expiry 0 is taken in y + 12 wherever x - y is least
+      halt_window_ticks = 0;
+      halt_window_mixed = 0;
+      halt_lead_ticks = 0;
+      halt_bound_ticks = 0;
+      halt_tight_ticks = 0;
+      planned = 0;
+      for (int trial = 0; trial < 2 * HALT_TRIALS; trial++) begin
+        ring_operation op;
+        longint sampling;
+        longint transfer;
+        bit lead;
+        lead = trial >= HALT_TRIALS;
+        sampling = ring_cycle;
+        do begin
+          sampling = edge_in_band(sampling + 1, trial % HALT_TRIALS, HALT_TRIALS);
+          transfer = lead ? ring_edge_cycle(sampling + RING_HOPS) - halt_lead
+                          : ring_edge_cycle(sampling) + HALT_EARLIEST - HALT_TAKE - (3 - trial % 10);
+        end while (transfer < core_cycle + 3);
+        offer_tick_at(transfer);
+        wait_transfers(transfers + 1);
+        tick_offer = 0;
+        ticks_to_send = 0;
+        wait_until(transfer + 16);
+        for (int x = 2; x < EXPIRIES; x++) begin
+          for (int w = 0; w < x / 2; w++) begin
+            void'(load_record(x, 0, markers[x], halt_marker(x), 1));
+          end
+        end
+        wait_ring_idle();
+        before_ring_edge(sampling - 1);
+        op = core_write(TOP_HOP, ADDRESS_HALT, (trial % 2 == 0) ? 16'h0056 : 16'h0033);
+        wait_ring_idle();
+        planned += last_transfer == transfer && op.key.drive_edge == sampling - 1;
+      end
+      send_ticks(1);
+      wait_results();
+      $display("halt trials: %0d of %0d ticks and writes in their planned cycles", planned, 2 * HALT_TRIALS);
+      $display("halt writes around the list capture: %0d ticks in a window, %0d with lists on both masks",
+               halt_window_ticks, halt_window_mixed);
+      $display("halt writes before the list capture: %0d ticks held to the new mask within %0d cycles of the frame's drive, %0d transferred in x - %0d, %0d of them with a list taken in y + %0d",
+               halt_lead_ticks, HALT_NEAR, halt_bound_ticks, halt_lead, halt_tight_ticks, HALT_LATEST);
+      if (planned < 2 * HALT_TRIALS) begin
+        fail($sformatf("%0d of %0d HALT trials came in their planned cycles", planned, 2 * HALT_TRIALS));
+      end
+      if (halt_window_ticks < HALT_TRIALS) begin
+        fail($sformatf("%0d of %0d ticks met a HALT write in its window", halt_window_ticks, HALT_TRIALS));
+      end
+      if (halt_lead_ticks < HALT_TRIALS) begin
+        fail($sformatf("%0d of %0d ticks were held to a new mask close to its write", halt_lead_ticks, HALT_TRIALS));
+      end
+      if (halt_bound_ticks < HALT_TRIALS || halt_tight_ticks < HALT_TRIALS / 3) begin
+        fail($sformatf("%0d of %0d ticks were transferred at the bound of a new mask, %0d with a list taken in its latest cycle, %0d needed",
+                       halt_bound_ticks, HALT_TRIALS, halt_tight_ticks, HALT_TRIALS / 3));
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
+
+      halt_behind_sell_beat();
+      halt_held_by_interpolation();
+    endtask
+
+    // ticks whose sell beat comes in y + 11, y + 12 or y + 13, each sampling edge in another fifteenth of the core
+    // period. every list is taken in T + 272, so the first two must keep the old mask, and a mask that changes a
+    // cycle or two early shows in them
+    task automatic halt_behind_sell_beat();
+      int planned;
+      planned = 0;
+      halt_behind_ticks = '{0, 0, 0};
+      for (int trial = 0; trial < HALT_TRIALS; trial++) begin
+        ring_operation op;
+        longint sampling;
+        longint transfer;
+        sampling = ring_cycle;
+        do begin
+          sampling = edge_in_band(sampling + 1, trial, HALT_TRIALS);
+          transfer = ring_edge_cycle(sampling) + halt_trail - 2 + trial % 3 - LATENCY;
+        end while (transfer < core_cycle + 3);
+        offer_tick_at(transfer);
+        wait_transfers(transfers + 1);
+        tick_offer = 0;
+        ticks_to_send = 0;
+        before_ring_edge(sampling - 1);
+        op = core_write(TOP_HOP, ADDRESS_HALT, (trial % 2 == 0) ? 16'h0056 : 16'h0033);
+        wait_ring_idle();
+        planned += last_transfer == transfer && op.key.drive_edge == sampling - 1;
+      end
+      wait_results();
+      $display("halt writes behind the sell beat: %0d of %0d in their planned cycles, %0d, %0d and %0d ticks with their sell beat in y + %0d, y + %0d and y + %0d",
+               planned, HALT_TRIALS, halt_behind_ticks[0], halt_behind_ticks[1], halt_behind_ticks[2], halt_trail - 2,
+               halt_trail - 1, halt_trail);
+      if (planned < HALT_TRIALS || halt_behind_ticks[0] < HALT_TRIALS / 3 || halt_behind_ticks[1] < HALT_TRIALS / 3 ||
+          halt_behind_ticks[2] < HALT_TRIALS / 3) begin
+        fail($sformatf("%0d of %0d HALT writes came in their planned cycle behind a sell beat, with %0d, %0d and %0d sell beats in y + %0d to y + %0d, %0d of each needed",
+                       planned, HALT_TRIALS, halt_behind_ticks[0], halt_behind_ticks[1], halt_behind_ticks[2],
+                       halt_trail - 2, halt_trail, HALT_TRIALS / 3));
+      end
+    endtask
+
+    // writes held by the interpolation of a tick transferred in y - 2 to y + 3, so that the mask changes in T + 8,
+    // up to y + 11. the tick transferred in x - HALT_LEAD ahead of it still takes the new mask, and the list of
+    // expiry 0 is taken in y + 12 wherever x - y is least
+    task automatic halt_held_by_interpolation();
+      int planned;
+      int bound_before;
+      int tight_before;
+      planned = 0;
+      bound_before = halt_bound_ticks;
+      tight_before = halt_tight_ticks;
+      for (int trial = 0; trial < HALT_TRIALS; trial++) begin
+        ring_operation op;
+        longint sampling;
+        longint lead_transfer;
+        longint transfer;
+        bit lead_on_plan;
+        // the partitions drop sweep_ready while they hand over the last tick's lists, so the next tick comes after
+        // its result
+        sampling = ring_cycle;
+        do begin
+          sampling = edge_in_band(sampling + 1, trial, HALT_TRIALS);
+          lead_transfer = ring_edge_cycle(sampling + RING_HOPS) - halt_lead;
+          transfer = ring_edge_cycle(sampling) + HALT_HELD_FIRST + trial % (HALT_HELD_LAST - HALT_HELD_FIRST + 1);
+        end while (lead_transfer < core_cycle + 3 || lead_transfer < last_transfer + LATENCY);
+        offer_tick_at(lead_transfer);
+        wait_transfers(transfers + 1);
+        tick_offer = 0;
+        ticks_to_send = 0;
+        lead_on_plan = last_transfer == lead_transfer;
+        before_ring_edge(sampling - 1);
+        op = core_write(TOP_HOP, ADDRESS_HALT, (trial % 2 == 0) ? 16'h0033 : 16'h0056);
+        offer_tick_at(transfer);
+        wait_transfers(transfers + 1);
+        tick_offer = 0;
+        ticks_to_send = 0;
+        wait_ring_idle();
+        planned += lead_on_plan && last_transfer == transfer && op.key.drive_edge == sampling - 1;
+        if (verbose) begin
+          $display("held HALT write sampled in cycle %0d, ticks transferred in %0d and %0d", op.key.sampled,
+                   lead_transfer, last_transfer);
+        end
+      end
+      wait_results();
+      $display("halt writes held by an interpolation: %0d of %0d in their planned cycles, %0d ticks in x - %0d ahead of them held to the new mask, %0d of them with a list taken in y + %0d",
+               planned, HALT_TRIALS, halt_bound_ticks - bound_before, halt_lead, halt_tight_ticks - tight_before,
+               HALT_LATEST);
+      if (planned < HALT_TRIALS || halt_bound_ticks - bound_before < HALT_TRIALS ||
+          halt_tight_ticks - tight_before < HALT_TRIALS / 3) begin
+        fail($sformatf("%0d of %0d HALT writes held by an interpolation came in their planned cycles, with %0d ticks in x - %0d held to the new mask and %0d of them with a list taken in y + %0d, %0d needed",
+                       planned, HALT_TRIALS, halt_bound_ticks - bound_before, halt_lead, halt_tight_ticks - tight_before,
+                       HALT_LATEST, HALT_TRIALS / 3));
+      end
     endtask
 
     task automatic test_clear();
@@ -3041,6 +3615,11 @@
     return (at - core_half_ps + 2 * core_half_ps - 1) / (2 * core_half_ps);
   endfunction
 
+  // time from a ring edge to the rising edge of its core cycle
+  function automatic longint ring_edge_lead(longint number);
+    return (2 * ring_edge_cycle(number) + 1) * core_half_ps - RING_FIRST_EDGE_PS - number * RING_PERIOD_PS;
+  endfunction
+
   // from power-up the outputs are unknown until the first reset has acted, which takes up to
   // 8 core or 4 ring cycles after the reset input is sampled high. a random start state can
   // also start the bench's own reset inputs high, so each is first awaited low
@@ -3093,6 +3672,15 @@
     clear_ticks_ahead = 0;
     clear_ticks_behind = 0;
     clears_in_sweep = 0;
+    halted_ticks = 0;
+    halt_discarded = 0;
+    last_core_fall_edge = -4;
+    halt_window_ticks = 0;
+    halt_window_mixed = 0;
+    halt_lead_ticks = 0;
+    halt_bound_ticks = 0;
+    halt_tight_ticks = 0;
+    halt_behind_ticks = '{0, 0, 0};
     verbose = $test$plusargs("verbose");
   end
 
@@ -3175,6 +3763,7 @@
         f.due = ring_cycle + RING_HOPS + 2;
         f.drive_edge = ring_cycle;
         f.sampled = ring_edge_cycle(ring_cycle + 1);
+        f.leaves = ring_edge_cycle(ring_cycle + RING_HOPS + 1);
         in_flight.push_back(f);
       end
     end
@@ -3414,6 +4003,17 @@
     random_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) * 64'h2545_f491_4f6c_dd1d);
     void'(random_word());
     actions.start_run();
+    if (core_half_ps == 470) begin
+      halt_lead = HALT_LEAD_940;
+      halt_trail = HALT_TRAIL_940;
+    end
+    else if (core_half_ps == 435) begin
+      halt_lead = HALT_LEAD_870;
+      halt_trail = HALT_TRAIL_870;
+    end
+    else begin
+      fail($sformatf("no HALT window is given for a core period of %0d ps", 2 * core_half_ps));
+    end
     case (test_name)
       "workload": actions.test_workload();
       "quotes": actions.test_quotes();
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
