diff --git a/tb/book_model.sv b/tb/book_model.sv
index 7543422..659cade 100644
--- a/tb/book_model.sv
+++ b/tb/book_model.sv
@@ -19,6 +19,11 @@ package book_model_pkg;
   localparam int EDGE_LIMIT = 65535;
   localparam int EMPTY_EDGE = -65536;
 
+  // tick flags: bit 0 marks an indicative tick, which is transferred and dropped. every transfer, indicative or
+  // not, holds tick_ready low for the spacing that follows it
+  localparam int INDICATIVE_BIT = 56;
+  localparam int TICK_SPACING = 8;
+
   typedef logic [127:0] record_t;
 
   typedef struct packed {
@@ -93,6 +98,16 @@ package book_model_pkg;
     return word;
   endfunction
 
+  // ticks
+
+  function automatic bit indicative_of(logic [63:0] tick);
+    return tick[INDICATIVE_BIT];
+  endfunction
+
+  function automatic logic [63:0] make_tick(logic [7:0] flags, logic [31:0] serial, logic [23:0] price);
+    return {flags, serial, price};
+  endfunction
+
   // series numbering
 
   function automatic int word_index(int expiry, int lane, int address);
diff --git a/tb/book_tb.sv b/tb/book_tb.sv
index 68a45b5..d9c8a0a 100644
--- a/tb/book_tb.sv
+++ b/tb/book_tb.sv
@@ -163,6 +163,26 @@ module book_tb;
   int latencies[$];
   int results_checked;
 
+  typedef struct packed {
+    longint cycle;
+    bit indicative;
+  } tick_transfer_t;
+
+  logic [63:0] indicative_plan[$];
+  logic [63:0] planned_ticks[$];
+  logic [63:0] ordinary_word;
+  bit ordinary_waiting;
+  tick_transfer_t transfer_log[$];
+  longint previous_transfer;
+  bit previous_indicative;
+  int indicative_transfers;
+  longint last_indicative;
+  logic [23:0] indicative_price;
+  logic [31:0] indicative_serial;
+  logic [31:0] indicative_serials[$];
+  longint indicative_cycles[$];
+  int indicative_leak_checks;
+
   int ready_mode;
   int ready_percent;
   longint last_ready_low;
@@ -240,6 +260,10 @@ module book_tb;
     logic [127:0] sell_beat;
     longint result_cycle;
     bit latency_clean;
+    bit follows_indicative;
+    longint indicative_transfer;
+    logic [23:0] indicative_price;
+    logic [31:0] indicative_serial;
   endclass
 
   class word_set;
@@ -1611,15 +1635,69 @@ module book_tb;
       end
     endtask
 
+    // ordinary ticks carry random flags with bit 0 clear
     function automatic logic [63:0] next_tick();
       logic [23:0] price;
+      logic [7:0] flags;
+      if (planned_ticks.size() > 0) begin
+        return planned_ticks.pop_front();
+      end
       if (planned_prices.size() > 0) begin
         price = planned_prices.pop_front();
       end
       else begin
         price = 24'(int'(spot_value) + random_range(-move_range, move_range));
       end
-      return {8'(random_word()), 32'(random_word()), price};
+      flags = 8'(random_word());
+      flags[0] = 1'b0;
+      return make_tick(flags, 32'(random_word()), price);
+    endfunction
+
+    // an indicative tick with a move of 20,000 to 32,000 ticks, random flags beside bit 0, and low sequence bits
+    // unlike those of the given serial
+    function automatic logic [63:0] indicative_tick(logic [31:0] other_serial);
+      int move;
+      logic [7:0] flags;
+      move = random_range(20000, 32000);
+      if (random_range(0, 1) == 0) begin
+        move = -move;
+      end
+      flags = 8'(random_word());
+      flags[0] = 1'b1;
+      return make_tick(flags, other_serial ^ 32'h0000_005a, 24'(int'(spot_value) + move));
+    endfunction
+
+    // entry `index` of the transfer log must have the given kind and, where gap is not negative, follow the
+    // entry before it by exactly gap cycles
+    function automatic void check_transfer(string what, int index, bit indicative, int gap);
+      longint seen;
+      if (index < 0 || index >= transfer_log.size() || (gap >= 0 && index == 0)) begin
+        fail($sformatf("%s: transfer %0d of the run was not seen", what, index));
+        return;
+      end
+      if (transfer_log[index].indicative != indicative) begin
+        fail($sformatf("%s: the tick transferred at %0d was %s, expected %s", what, transfer_log[index].cycle,
+                       transfer_log[index].indicative ? "indicative" : "ordinary", indicative ? "indicative" : "ordinary"));
+        return;
+      end
+      if (gap < 0) begin
+        return;
+      end
+      seen = transfer_log[index].cycle - transfer_log[index-1].cycle;
+      if (seen != longint'(gap)) begin
+        fail($sformatf("%s: the %s tick at %0d was transferred %0d cycles after the previous transfer, expected %0d",
+                       what, indicative ? "indicative" : "ordinary", transfer_log[index].cycle, seen, gap));
+      end
+    endfunction
+
+    // the transfer cycle of the recent indicative tick whose low sequence bits a result beat carries, or -1
+    function automatic longint indicative_source(logic [SEQUENCE_BITS-1:0] carried);
+      foreach (indicative_serials[i]) begin
+        if (indicative_serials[i][SEQUENCE_BITS-1:0] === carried) begin
+          return indicative_cycles[i];
+        end
+      end
+      return -1;
     endfunction
 
     // a CONFIG write still in the ring may already have been performed, unless a core reset has since wiped it
@@ -1684,6 +1762,7 @@ module book_tb;
         $display("  expected sell%s", side_text(expected.sell));
         $display("  seen sell    %s", side_text(side_of_beat(t.sell_beat)));
       end
+      check_indicative_move(t);
       if (t.latency_clean) begin
         int latency;
         latency = int'(t.result_cycle - t.transfer);
@@ -1716,6 +1795,29 @@ module book_tb;
       last_checked = t;
     endfunction
 
+    // where the result is certain, an ordinary tick right after an indicative one must not show the indicative
+    // tick's move. only ticks for which the two moves give different entries are counted
+    function automatic void check_indicative_move(accepted_tick t);
+      result_t leaked;
+      logic [127:0] buy_entries;
+      logic [127:0] sell_entries;
+      if (!t.follows_indicative || board.events.size() != 0 || t.choices.size() != 1 || board.outcomes.size() != 1) begin
+        return;
+      end
+      leaked = board.model.price(t.choices[0], t.indicative_price);
+      if (leaked == board.outcomes[0]) begin
+        return;
+      end
+      indicative_leak_checks++;
+      buy_entries = beat_of(leaked.buy, 0);
+      sell_entries = beat_of(leaked.sell, 0);
+      if (buy_entries[127-SEQUENCE_BITS:0] === t.buy_beat[127-SEQUENCE_BITS:0] &&
+          sell_entries[127-SEQUENCE_BITS:0] === t.sell_beat[127-SEQUENCE_BITS:0]) begin
+        fail($sformatf("tick at %0d was priced with the move of the indicative tick at %0d (price %0d, not %0d)",
+                       t.transfer, t.indicative_transfer, t.indicative_price, t.price));
+      end
+    endfunction
+
     // checks that need no model: an expiry halted throughout a tick has no entry in its result, and with all
     // eight halted both beats hold empty entries only
     function automatic void check_halted(accepted_tick t);
@@ -1889,10 +1991,12 @@ module book_tb;
     task automatic wait_results(int limit = 20000);
       longint first;
       first = core_cycle;
-      while (accepted.size() > 0 || observed.size() > 0 || (tick_offer && ticks_to_send != 0)) begin
+      while (accepted.size() > 0 || observed.size() > 0 || (tick_offer && ticks_to_send != 0) ||
+             indicative_plan.size() > 0) begin
         @(posedge core_clk);
         if (core_cycle - first > limit) begin
-          fail($sformatf("%0d ticks still await results", accepted.size() + observed.size()));
+          fail($sformatf("%0d ticks still await results, %0d indicative ticks were not accepted",
+                         accepted.size() + observed.size(), indicative_plan.size()));
           return;
         end
       end
@@ -2045,16 +2149,48 @@ module book_tb;
     endtask
 
     task automatic test_workload();
+      int first;
+      int mixed;
       setup_book(6);
       move_range = 3000;
 
-      // four expiries are halted for the middle ticks, at the same interval and latency
+      // five indicative ticks in a row on the idle book, and the first ordinary tick behind them
+      first = transfer_log.size();
+      repeat (5) begin
+        indicative_plan.push_back(indicative_tick(random_word()));
+      end
       start_ticks(12);
-      wait_transfers(2);
-      write_halt(8'hc3);
-      wait_transfers(8);
-      write_halt(8'h00);
+      wait_transfers(1);
+      for (int k = 0; k <= 5; k++) begin
+        check_transfer("five indicative ticks", first + k, k < 5, (k == 0) ? -1 : TICK_SPACING + 1);
+      end
+
+      // four expiries are halted for the middle ticks, at the same interval and latency. an indicative tick takes
+      // the slot after every third ordinary one, and the next ordinary tick follows it one spacing later
+      for (int k = 2; k < 12; k++) begin
+        wait_transfers(k);
+        if (k == 2) begin
+          write_halt(8'hc3);
+        end
+        if (k == 8) begin
+          write_halt(8'h00);
+        end
+        if (k % 3 == 0) begin
+          indicative_plan.push_back(indicative_tick(ordinary_word[55:24]));
+        end
+      end
       wait_results();
+      mixed = 0;
+      for (int i = first + 6; i < transfer_log.size(); i++) begin
+        if (transfer_log[i].indicative) begin
+          mixed++;
+          check_transfer("workload", i, 1, 256);
+          check_transfer("workload", i + 1, 0, TICK_SPACING + 1);
+        end
+      end
+      if (mixed != 3) begin
+        fail($sformatf("bench: %0d indicative ticks among the ordinary ones of the workload, planned 3", mixed));
+      end
       $display("FIGURE tick_interval_cycles %0d", interval_max);
       $display("FIGURE tick_latency_cycles %0d", latency_worst);
       if (interval_min != 256 || interval_max != 256) begin
@@ -2063,6 +2199,51 @@ module book_tb;
       if (latency_worst != LATENCY || latency_checked != 12) begin
         fail($sformatf("worst latency %0d over %0d ticks, expected %0d on all 12", latency_worst, latency_checked, LATENCY));
       end
+      indicative_flags();
+      indicative_with_results_held();
+    endtask
+
+    // an ordinary tick with flag bits 1 to 7 set, behind an indicative tick with a large move and another sequence
+    task automatic indicative_flags();
+      int first;
+      int checks;
+      first = transfer_log.size();
+      checks = indicative_leak_checks;
+      planned_ticks.push_back(make_tick(8'hfe, random_word(),
+                                        24'(int'(spot_value) + random_range(-move_range, move_range))));
+      indicative_plan.push_back(indicative_tick(planned_ticks[0][55:24]));
+      send_ticks(1);
+      wait_results();
+      check_transfer("flags", first, 1, -1);
+      check_transfer("flags", first + 1, 0, TICK_SPACING + 1);
+      if (indicative_leak_checks != checks + 1) begin
+        fail("bench: the ordinary tick behind the indicative one had no certain result to check against its move");
+      end
+    endtask
+
+    // with result_ready low, indicative ticks are accepted while three ordinary ticks await their results and do not
+    // keep the fourth out. once four await, an indicative tick waits as well
+    task automatic indicative_with_results_held();
+      int base;
+      base = transfers;
+      ready_mode = 0;
+      start_ticks(4);
+      wait_transfers(base + 3);
+      indicative_plan.push_back(indicative_tick(ordinary_word[55:24]));
+      indicative_plan.push_back(indicative_tick(ordinary_word[55:24]));
+      wait_transfers(base + 4, 5000);
+      if (indicative_plan.size() != 0) begin
+        fail($sformatf("%0d of 2 indicative ticks were not accepted while three ordinary ticks awaited their results",
+                       indicative_plan.size()));
+      end
+      indicative_plan.push_back(indicative_tick(random_word()));
+      wait_core(1500);
+      if (accepted.size() != 4 || indicative_plan.size() != 1) begin
+        fail($sformatf("with result_ready low, %0d ticks await their results and %0d indicative ticks wait, expected 4 and 1",
+                       accepted.size(), indicative_plan.size()));
+      end
+      ready_mode = 1;
+      wait_results();
     endtask
 
     task automatic test_quotes();
@@ -2562,6 +2743,38 @@ module book_tb;
       wait_results();
 
       halt_around_core_reset();
+      indicative_around_core_reset();
+    endtask
+
+    // an indicative tick transferred just before a core reset reaches the logic, and one offered from the first cycle
+    // after the reset ends. the first transfer after the reset must be that tick, with the next ordinary one a spacing
+    // later, and neither may give a result
+    task automatic indicative_around_core_reset();
+      int count;
+      int first;
+      start_ticks(-1);
+      wait_transfers(transfers + 2);
+      count = indicative_transfers;
+      indicative_plan.push_back(indicative_tick(ordinary_word[55:24]));
+      while (indicative_transfers == count) begin
+        @(posedge core_clk);
+      end
+      core_reset_pulse(CORE_RESET_MIN);
+      indicative_plan.push_back(indicative_tick(ordinary_word[55:24]));
+      first = transfer_log.size();
+      $display("core reset %0d cycles after an indicative tick's transfer", last_core_fall - last_indicative);
+      if (last_core_fall - last_indicative < 1 || last_core_fall - last_indicative > 2) begin
+        fail($sformatf("bench: the core reset began %0d cycles after the indicative tick, planned 1 or 2",
+                       last_core_fall - last_indicative));
+      end
+      write_settings(1000000, 4, 2);
+      wait_ring_idle();
+      configure();
+      wait_transfers(transfers + 3);
+      stop_ticks();
+      wait_results();
+      check_transfer("after a core reset", first, 1, -1);
+      check_transfer("after a core reset", first + 1, 0, TICK_SPACING + 1);
     endtask
 
     // HALT writes sampled at the first three ring edges after a core reset begins are discarded or passed on, and a
@@ -3570,6 +3783,11 @@ module book_tb;
           ready_mode = (random_range(0, 2) == 0) ? 2 : 1;
           ready_percent = random_range(10, 100);
         end
+        else if (choice < 66) begin
+          if (indicative_plan.size() < 2) begin
+            indicative_plan.push_back(indicative_tick(ordinary_word[55:24]));
+          end
+        end
         wait_core(random_range(10, 90));
       end
       stop_ticks();
@@ -3657,6 +3875,14 @@ module book_tb;
     move_range = 2000;
     spot_value = 24'd1000000;
     last_transfer = -100;
+    previous_transfer = -100;
+    previous_indicative = 0;
+    ordinary_waiting = 0;
+    indicative_transfers = 0;
+    last_indicative = -100;
+    indicative_price = '0;
+    indicative_serial = '0;
+    indicative_leak_checks = 0;
     transfers = 0;
     interval_min = 1 << 30;
     interval_max = 0;
@@ -3781,20 +4007,19 @@ module book_tb;
     ring_in_data = '0;
   end
 
+  // an indicative tick is checked against the same ready rules as an ordinary one, restarts the spacing and is then
+  // dropped: it starts no sweep, awaits no result and does not count among the four. the interval figure is taken
+  // over pairs of ordinary ticks with no indicative tick between them
   always @(posedge core_clk) begin
     if (core_settled && tick_valid === 1'b1 && tick_ready === 1'b1) begin
-      accepted_tick t;
-      t = new();
-      t.transfer = core_cycle;
-      t.price = tick_data[23:0];
-      t.serial = tick_data[55:24];
-      t.settings_done = 0;
-      t.latency_clean = 1;
-      if (core_cycle - last_transfer <= 8) begin
-        fail($sformatf("tick accepted %0d cycles after the previous one", core_cycle - last_transfer));
+      tick_transfer_t entry;
+      if (core_cycle - previous_transfer <= longint'(TICK_SPACING)) begin
+        fail($sformatf("%s tick accepted %0d cycles after the previous transfer",
+                       indicative_of(tick_data) ? "indicative" : "ordinary", core_cycle - previous_transfer));
       end
       if (accepted.size() >= 4) begin
-        fail("tick accepted while four ticks await their results");
+        fail($sformatf("%s tick accepted while four ticks await their results",
+                       indicative_of(tick_data) ? "indicative" : "ordinary"));
       end
       if (tick_forbidden && core_cycle >= forbid_from && !actions.config_in_flight()) begin
         fail("tick accepted while the book is not configured");
@@ -3802,35 +4027,74 @@ module book_tb;
       if (core_in_reset && core_cycle > last_core_fall + 10) begin
         fail("tick accepted during core reset");
       end
-      if (transfers > 0) begin
-        int interval;
-        interval = int'(core_cycle - last_transfer);
-        if (interval < interval_min) begin
-          interval_min = interval;
+      if (indicative_of(tick_data)) begin
+        indicative_transfers++;
+        last_indicative = core_cycle;
+        indicative_price = tick_data[23:0];
+        indicative_serial = tick_data[55:24];
+        indicative_serials.push_back(tick_data[55:24]);
+        indicative_cycles.push_back(core_cycle);
+        if (indicative_serials.size() > 8) begin
+          void'(indicative_serials.pop_front());
+          void'(indicative_cycles.pop_front());
         end
-        if (interval > interval_max) begin
-          interval_max = interval;
-        end
-      end
-      transfers++;
-      last_transfer = core_cycle;
-      accepted.push_back(t);
-      board.tick_history.push_back(core_cycle);
-      if (ticks_to_send > 0) begin
-        ticks_to_send--;
-      end
-      if (tick_offer && ticks_to_send != 0) begin
-        tick_data <= actions.next_tick();
+        void'(indicative_plan.pop_front());
       end
       else begin
-        tick_valid <= 1'b0;
+        accepted_tick t;
+        t = new();
+        t.transfer = core_cycle;
+        t.price = tick_data[23:0];
+        t.serial = tick_data[55:24];
+        t.settings_done = 0;
+        t.latency_clean = 1;
+        t.follows_indicative = previous_indicative;
+        t.indicative_transfer = last_indicative;
+        t.indicative_price = indicative_price;
+        t.indicative_serial = indicative_serial;
+        if (transfers > 0 && !previous_indicative) begin
+          int interval;
+          interval = int'(core_cycle - last_transfer);
+          if (interval < interval_min) begin
+            interval_min = interval;
+          end
+          if (interval > interval_max) begin
+            interval_max = interval;
+          end
+        end
+        transfers++;
+        last_transfer = core_cycle;
+        accepted.push_back(t);
+        board.tick_history.push_back(core_cycle);
+        ordinary_waiting = 0;
+        if (ticks_to_send > 0) begin
+          ticks_to_send--;
+        end
       end
+      entry.cycle = core_cycle;
+      entry.indicative = indicative_of(tick_data);
+      transfer_log.push_back(entry);
+      previous_transfer = core_cycle;
+      previous_indicative = indicative_of(tick_data);
+    end
+
+    // a planned indicative tick goes ahead of an ordinary one that is offered but not yet transferred
+    if (!tick_offer || ticks_to_send == 0) begin
+      ordinary_waiting = 0;
+    end
+    else if (!ordinary_waiting) begin
+      ordinary_word = actions.next_tick();
+      ordinary_waiting = 1;
     end
-    else if (tick_offer && ticks_to_send != 0 && tick_valid !== 1'b1) begin
+    if (indicative_plan.size() > 0) begin
       tick_valid <= 1'b1;
-      tick_data <= actions.next_tick();
+      tick_data <= indicative_plan[0];
     end
-    else if (!tick_offer && tick_valid === 1'b1) begin
+    else if (ordinary_waiting) begin
+      tick_valid <= 1'b1;
+      tick_data <= ordinary_word;
+    end
+    else begin
       tick_valid <= 1'b0;
     end
     if (core_settled && core_in_reset && core_cycle > last_core_fall + 10 && tick_ready !== 1'b0) begin
@@ -3890,6 +4154,11 @@ module book_tb;
           fail($sformatf("result beat carries sequence %0h, expected %0h", result_data[127 -: SEQUENCE_BITS],
                          accepted[0].serial[SEQUENCE_BITS-1:0]));
         end
+        if ((accepted.size() == 0 || result_data[127 -: SEQUENCE_BITS] !== accepted[0].serial[SEQUENCE_BITS-1:0]) &&
+            actions.indicative_source(result_data[127 -: SEQUENCE_BITS]) >= 0) begin
+          fail($sformatf("result beat carries the sequence of the indicative tick at %0d",
+                         actions.indicative_source(result_data[127 -: SEQUENCE_BITS])));
+        end
         if (!have_buy) begin
           buy_beat = result_data;
           have_buy = 1;
@@ -4034,6 +4303,10 @@ module book_tb;
     actions.wait_ring_idle();
     $display("run %s: %0d results checked, %0d latencies checked, %0d quotes, %0d core cycles",
              test_name, results_checked, latency_checked, quotes_sent, core_cycle);
+    if (indicative_transfers > 0) begin
+      $display("run %s: %0d indicative ticks transferred, %0d ordinary ticks after one checked against its move",
+               test_name, indicative_transfers, indicative_leak_checks);
+    end
     if (results_checked == 0) begin
       fail("no result was checked");
     end
