diff -ruN a/tb/book_tb.sv b/tb/book_tb.sv
--- a/tb/book_tb.sv
+++ b/tb/book_tb.sv
@@ -56,6 +56,40 @@
   // interpolation to end
   localparam int HALT_HELD_FIRST = -2, HALT_HELD_LAST = 3;
 
+  // a record write's frame sampled 46 cycles after a tick, behind a quote to its record that waits for the credit of
+  // a merge at address 59 in the first trial and one address further in each next
+  localparam int WRITE_SAMPLE_LEAD = 46;
+  localparam int WRITE_TRIALS = 11;
+  localparam int WRITE_MERGE_FIRST = 59;
+
+  // core reads with core_rst_n first sampled low from these cycles after their frame was sampled
+  localparam int RECORD_CUT_FIRST = 6;
+  localparam int RECORD_CUT_LAST = 30;
+  localparam int RDATA_CUT_FIRST = -6;
+  localparam int RDATA_CUT_LAST = 16;
+  // a missing lane's reads at expiry 0, of which the first eight are discarded before the core performs them at
+  // either core period
+  localparam int MISSING_LANE_CUT_FIRST = -4;
+  localparam int MISSING_LANE_CUT_LAST = 7;
+
+  // a lane that no partition has
+  localparam int MISSING_LANE = 3;
+
+  // what the case probes report of a ring node and its core side
+  localparam int HANDSHAKE_RESET = 0;
+  localparam int HANDSHAKE_TAKE = 1;
+  localparam int HANDSHAKE_ACKNOWLEDGE = 2;
+  localparam int HANDSHAKE_REQUEST = 3;
+  localparam int HANDSHAKE_COPY = 4;
+
+  // how a core reset met a core read
+  localparam int CUT_PASSED = 0;
+  localparam int CUT_UNTAKEN = 1;
+  localparam int CUT_RUNNING = 2;
+  localparam int CUT_ACKNOWLEDGED = 3;
+  localparam int CUT_LATE = 4;
+  localparam int CUT_COPIED = 5;
+
   localparam int EVENT_QUOTE = 0;
   localparam int EVENT_WRITE = 1;
   localparam int EVENT_CLEAR = 2;
@@ -205,6 +239,21 @@
   int halt_behind_ticks [3];
   bit verbose;
 
+  // set by the case probes where they are bound. each cycle is the first edge since the bench last cleared it
+  bit probes_bound;
+  int watched_expiry;
+  logic [57:0] watched_quote;
+  longint watched_quote_cycle;
+  int watched_addresses [2];
+  logic [127:0] watched_words [2];
+  logic [127:0] watched_masks [2];
+  longint watched_write_cycles [2];
+  longint handshake_seen [9][5];
+
+  // the first edge from quote_ready_from at which quote_ready is high
+  longint quote_ready_from;
+  longint quote_ready_high;
+
   function automatic void fail(string text);
     errors++;
     if (errors <= 40) begin
@@ -212,6 +261,28 @@
     end
   endfunction
 
+  // called by the case probes
+  function automatic void probe_partition_quote(int expiry, logic [57:0] data);
+    if (expiry == watched_expiry && data === watched_quote && watched_quote_cycle < 0) begin
+      watched_quote_cycle = core_cycle;
+    end
+  endfunction
+
+  function automatic void probe_bank_write(int address, logic [127:0] data);
+    foreach (watched_words[i]) begin
+      if (address == watched_addresses[i] && (data & watched_masks[i]) === watched_words[i] &&
+          watched_write_cycles[i] < 0) begin
+        watched_write_cycles[i] = core_cycle;
+      end
+    end
+  endfunction
+
+  function automatic void probe_handshake(int hop, int kind);
+    if (handshake_seen[hop][kind] < 0) begin
+      handshake_seen[hop][kind] = core_cycle;
+    end
+  endfunction
+
   // the bench keeps its own generator so that every simulator draws the same stream
   function automatic int unsigned random_word();
     random_state ^= random_state << 13;
@@ -947,6 +1018,19 @@
       end
     endfunction
 
+    // a record write to a quote's record removes the quote if it is still buffered, so the quote may never merge
+    function bit overwritten(record_event e, longint transfer);
+      foreach (write_log[i]) begin
+        record_event f;
+        f = write_log[i];
+        if (f.kind == EVENT_WRITE && f.expiry == e.expiry && f.lane == e.lane && f.address == e.address &&
+            f.start >= e.start && f.start <= transfer + 330) begin
+          return 1;
+        end
+      end
+      return 0;
+    endfunction
+
     // record writes that a partition may, or must, perform while a tick is in flight
     function void write_bounds(longint transfer, output int low, output int high);
       int partition_low [EXPIRIES];
@@ -967,7 +1051,8 @@
           // a merge in the last reads of the previous sweep, after sweep_ready rose, delays this sweep's start
           if (e.start <= transfer + 330 && !merged_before(e, transfer - 8)) begin
             partition_high[e.expiry]++;
-            if (!e.late && !e.maybe_lost && e.start >= transfer + 4 && reaches_sweep(e, transfer)) begin
+            if (!e.late && !e.maybe_lost && e.start >= transfer + 4 && reaches_sweep(e, transfer) &&
+                !overwritten(e, transfer)) begin
               int key;
               key = word_index(e.expiry, e.lane, e.address);
               if (!counted.exists(key)) begin
@@ -2720,6 +2805,9 @@
                        cut, (CONFIG_CUT_LAST - CONFIG_CUT_FIRST) / 3 + 1));
       end
       stop_ticks();
+
+      // RECORD_READ of a missing lane at expiry 0 cut by a core reset
+      missing_lane_reads(1, MISSING_LANE_CUT_FIRST, MISSING_LANE_CUT_LAST);
       write_settings(1000000, 4, 1);
       wait_ring_idle();
       configure();
@@ -2744,6 +2832,10 @@
 
       halt_around_core_reset();
       indicative_around_core_reset();
+
+      // the ports in the first cycle of a core reset, as +test=reset_ready
+      ready_at_reset(0, "idle book");
+      ready_at_reset(1, "buy beat waiting");
     endtask
 
     // an indicative tick transferred just before a core reset reaches the logic, and one offered from the first cycle
@@ -3796,6 +3888,519 @@
       wait_results();
     endtask
 
+    // the case probes show where a directed run met its case, so a run without them cannot pass
+    function automatic void require_probes(string run);
+      if (!probes_bound) begin
+        fail($sformatf("bench: the %s run needs the case probes bound to the book", run));
+      end
+    endfunction
+
+    function automatic logic [57:0] pin_quote(logic [63:0] quote);
+      return {quote[60:51], quote[47:0]};
+    endfunction
+
+    // ring registers written as parallel frames, so that they go out on consecutive edges
+    task automatic stage_word(int hop, int words, logic [127:0] value);
+      for (int i = 0; i < words; i++) begin
+        if (stage_shadow[hop][i] !== value[16*i +: 16]) begin
+          void'(core_write(hop, ADDRESS_STAGE + i, value[16*i +: 16], 1));
+        end
+      end
+      wait_ring_idle();
+    endtask
+
+    // ring registers read back as parallel frames, sent again until the node is idle and takes them
+    task automatic read_ring_registers(int hop, int first, int count, output logic [127:0] value);
+      ring_operation reads [8];
+      value = '0;
+      for (int i = 0; i < count; i++) begin
+        reads[i] = new_operation(OPERATION_RAW, hop);
+        reads[i].read = 1;
+        reads[i].address = ADDRESS_STAGE + first + i;
+        reads[i].data = 16'h0;
+        reads[i].parallel = 1;
+        reads[i].once = 0;
+        enqueue(reads[i]);
+      end
+      for (int i = 0; i < count; i++) begin
+        wait_operation(reads[i]);
+        value[16*i +: 16] = reads[i].answer;
+        if (first + i < ((hop == TOP_HOP) ? 1 : 8)) begin
+          stage_shadow[hop][first + i] = reads[i].answer;
+        end
+      end
+    endtask
+
+    // the buy beat of a tick that holds the record's series with the edge of the given word
+    function automatic bit priced_from(accepted_tick t, int expiry, int lane, int address, record_t word);
+      pricing_state pricing;
+      candidates_t expected;
+      side_t side;
+      pricing = new(t.choices[0], t.price);
+      expected = candidates_of(word | (record_t'(1) << 56), expiry, pricing);
+      side = side_of_beat(t.buy_beat);
+      foreach (side[i]) begin
+        if (side[i].series == series_number(expiry, lane, address) && side[i].edge_ticks == expected.buy_edge) begin
+          return 1;
+        end
+      end
+      return 0;
+    endfunction
+
+    // a tick in T, quotes to expiry 5 lane 0 in T + 20 to T + 26 that fill its buffer ahead of the sweep, so that the
+    // top holds no credit for it, a quote to address `quoted` in T + 28, and the write of `word` to address `written`
+    // with its frame sampled in T + 46, the word already staged. the probes give the edges at which the quote
+    // reaches the partition's pins, the bank writes the word and the bank merges the first quote
+    task automatic write_behind_quote(int first, int quoted, int written, record_t word, output bit on_plan,
+                                      output bit held);
+      logic [63:0] first_quote;
+      logic [63:0] late_quote;
+      ring_operation op;
+      longint sampling;
+      longint transfer;
+      longint sampled;
+      int sent;
+      first_quote = make_quote(5, 0, first, 2000 + quotes_sent, 120000);
+      late_quote = make_quote(5, 0, quoted, 1000, 150000);
+      stage_word(6, 8, word);
+      sampling = ring_cycle + 2;
+      while (ring_edge_cycle(sampling) - WRITE_SAMPLE_LEAD < core_cycle + 4) begin
+        sampling++;
+      end
+      sampled = ring_edge_cycle(sampling);
+      transfer = sampled - WRITE_SAMPLE_LEAD;
+      watched_expiry = 5;
+      watched_quote = pin_quote(late_quote);
+      watched_quote_cycle = -1;
+      watched_addresses[0] = written;
+      watched_words[0] = word | (record_t'(1) << 56);
+      watched_masks[0] = '1;
+      watched_write_cycles[0] = -1;
+      watched_addresses[1] = first;
+      watched_words[1] = record_t'(first_quote[47:0]) << 8;
+      watched_masks[1] = record_t'({48{1'b1}}) << 8;
+      watched_write_cycles[1] = -1;
+      sent = quotes_sent;
+      planned_prices.push_back(spot_value);
+      offer_tick_at(transfer);
+      plan_quote(first_quote, transfer + 20);
+      for (int k = 0; k < 3; k++) begin
+        plan_quote(make_quote(5, 0, 240 + 2 * k, 3000 + k, 4000 + k), transfer + 22 + 2 * k);
+      end
+      plan_quote(late_quote, transfer + 28);
+
+      // the quote input register holds the late quote from its transfer to the frame's sampling
+      quote_ready_from = transfer + 29;
+      quote_ready_high = -1;
+      before_ring_edge(sampling - 1);
+      on_plan = last_transfer == transfer && quotes_sent == sent + 5 && last_quote_accept == transfer + 28;
+      op = write_record(5, 0, written, word);
+      tick_offer = 0;
+      wait_operation(op);
+      wait_until(sampled + 1);
+      on_plan &= op.frames.size() == 1 && op.key.drive_edge == sampling - 1 && op.key.sampled == sampled &&
+                 op.key.start > transfer + 28;
+      held = quote_ready_high < 0 || quote_ready_high > sampled;
+      wait_results();
+      if (verbose) begin
+        $display("quote before a record write: tick %0d, quote %0d, frame driven %0d and sampled %0d, quote_ready high again %0d, first quote merged %0d, quote at the pins %0d, bank write %0d",
+                 transfer, transfer + 28, op.key.start, op.key.sampled, quote_ready_high, watched_write_cycles[1],
+                 watched_quote_cycle, watched_write_cycles[0]);
+      end
+    endtask
+
+    // the written record alone is read back and priced by the next tick
+    task automatic check_written(int address, record_t word, string what);
+      ring_operation op;
+      planned_prices.push_back(spot_value);
+      send_ticks(1);
+      wait_results();
+      if (!priced_from(last_checked, 5, 0, address, word)) begin
+        fail($sformatf("%s: the tick at %0d did not price expiry 5 lane 0 address %0d from the record write alone",
+                       what, last_checked.transfer, address));
+      end
+      op = read_record(5, 0, address);
+      wait_operation(op);
+      if (op.word !== (word | (record_t'(1) << 56))) begin
+        fail($sformatf("%s: expiry 5 lane 0 address %0d reads %032h, expected the record write's %032h", what, address,
+                       op.word, word | (record_t'(1) << 56)));
+      end
+    endtask
+
+    // Interface, "Requests that meet": a quote transferred before the cycle in which the record write's frame is
+    // sampled on ring_in is lost. first the quote waits for a credit in the quote input register, then it is on its
+    // way to the partition when the partition writes the record
+    task automatic test_quote_write_order();
+      bit on_plan;
+      bit held;
+      int planned;
+      int travelling;
+      int reached;
+      longint credit_lead;
+      record_t word;
+      require_probes("quote_write_order");
+      setup_book(3);
+
+      // a buy candidate at address 238 and a quote to it ahead of the sweep, which the write removes
+      word = make_record(90000, 0, 0, 0, 1'b1, 80000, 86000, 0, 0);
+      void'(load_record(5, 0, 238, word));
+      wait_ring_idle();
+      word = make_record(90000, 0, 0, 0, 1'b1, 80000, 84000, 0, 0);
+      write_behind_quote(238, 238, 238, word, on_plan, held);
+      $display("quote held for a credit before a record write: %s, quote input register %s at the frame",
+               on_plan ? "on plan" : "off plan", held ? "full" : "empty");
+      if (!on_plan || !held) begin
+        fail("the quote to the written record did not wait in the quote input register while the frame was sampled");
+      end
+      check_written(238, word, "quote held for a credit");
+
+      // the same with the quote to a neighbouring record, which the write leaves alone. it gives the cycles from the
+      // merge of the first quote, which returns the credit, to the quote at the partition's pins
+      word = make_record(90000, 0, 0, 0, 1'b1, 80000, 83000, 0, 0);
+      write_behind_quote(WRITE_MERGE_FIRST, 196, 198, word, on_plan, held);
+      credit_lead = watched_quote_cycle - watched_write_cycles[1];
+      $display("quote behind a merge: at the partition's pins %0d cycles after the merge", credit_lead);
+      if (!on_plan || !held || watched_quote_cycle < 0 || watched_write_cycles[1] < 0) begin
+        fail("bench: the quote to the neighbouring record did not wait for the merge's credit as planned");
+      end
+      check_written(198, word, "quote to a neighbouring record");
+
+      // the credit comes back from the merge at the first address, stepped so that the quote reaches the partition
+      // in the cycles around the write. a top that drops the quote before it leaves shows it by the merge
+      planned = 0;
+      travelling = 0;
+      reached = 0;
+      for (int k = 0; k < WRITE_TRIALS; k++) begin
+        int address;
+        longint arrival;
+        address = 200 + 4 * k;
+        void'(load_record(5, 0, address, make_record(90000, 0, 0, 0, 1'b1, 80000, 88000, 0, 0)));
+        wait_ring_idle();
+        word = make_record(90000, 0, 0, 0, 1'b1, 80000, 82000 - 1000 * k, 0, 0);
+        write_behind_quote(WRITE_MERGE_FIRST + k, address, address, word, on_plan, held);
+        planned += on_plan && held;
+        arrival = (watched_quote_cycle >= 0) ? watched_quote_cycle : watched_write_cycles[1] + credit_lead;
+        if (watched_write_cycles[0] >= 0 && watched_write_cycles[1] >= 0 && arrival >= watched_write_cycles[0] - 1 &&
+            arrival <= watched_write_cycles[0] &&
+            (watched_quote_cycle < 0 || watched_quote_cycle == watched_write_cycles[1] + credit_lead)) begin
+          travelling++;
+          reached += watched_quote_cycle >= 0;
+        end
+        check_written(address, word, "quote on its way to the partition");
+      end
+      $display("quotes on their way to the partition at a record write: %0d of %0d trials, %0d of them at the pins, %0d on plan",
+               travelling, WRITE_TRIALS, reached, planned);
+      if (planned != WRITE_TRIALS || travelling == 0) begin
+        fail($sformatf("%0d of %0d trials on plan, and %0d quotes at the partition's pins or input register when it wrote the record",
+                       planned, WRITE_TRIALS, travelling));
+      end
+    endtask
+
+    // a core read to hop `hop` whose frame is sampled in y, and core_rst_n first sampled low in y + offset. the case
+    // probes tell how the reset met the read
+    task automatic cut_read(int hop, bit read, int address, logic [15:0] data, int offset, output int outcome,
+                            output bit on_plan);
+      ring_operation op;
+      longint sampling;
+      longint reset;
+      longint take;
+      longint acknowledge;
+      longint copy;
+      wait_core(150);
+      for (int k = 0; k < 5; k++) begin
+        handshake_seen[hop][k] = -1;
+      end
+      sampling = ring_cycle + 2;
+      while (ring_edge_cycle(sampling) + offset < core_cycle + 3) begin
+        sampling++;
+      end
+
+      // the reset may begin before the frame is driven
+      fork
+        begin
+          wait_until(ring_edge_cycle(sampling) + offset - 1);
+          core_reset_pulse(CORE_RESET_MIN);
+        end
+      join_none
+      before_ring_edge(sampling - 1);
+      op = raw_frame(hop, read, address, data);
+      wait_until(ring_edge_cycle(sampling) + offset + CORE_RESET_MIN);
+      while (core_in_reset) begin
+        @(posedge core_clk);
+      end
+      wait_operation(op);
+      wait_core(150);
+      on_plan = op.key.drive_edge == sampling - 1 && last_core_fall == op.key.sampled + offset;
+      reset = handshake_seen[hop][HANDSHAKE_RESET];
+      take = handshake_seen[hop][HANDSHAKE_TAKE];
+      acknowledge = handshake_seen[hop][HANDSHAKE_ACKNOWLEDGE];
+      copy = handshake_seen[hop][HANDSHAKE_COPY];
+      if (op.key.returned[31] !== 1'b1) begin
+        outcome = CUT_PASSED;
+      end
+      else if (reset < 0) begin
+        outcome = CUT_PASSED;
+        on_plan = 0;
+      end
+      else if (copy >= 0 && copy <= reset) begin
+        outcome = CUT_COPIED;
+      end
+      else if (acknowledge < 0 || acknowledge > reset) begin
+        outcome = (take >= 0 && take <= reset) ? CUT_RUNNING : CUT_UNTAKEN;
+      end
+      else begin
+        outcome = (acknowledge <= last_core_fall) ? CUT_ACKNOWLEDGED : CUT_LATE;
+      end
+      if (verbose) begin
+        $display("read at hop %0d sampled %0d, core_rst_n low from %0d: node took it %0d, reset at the port %0d, core took it %0d, acknowledged %0d, copied %0d, cut %0d",
+                 hop, op.key.sampled, last_core_fall, handshake_seen[hop][HANDSHAKE_REQUEST], reset, take, acknowledge,
+                 copy, outcome);
+      end
+    endtask
+
+    // the value a cut read must leave: the old one where the node passed the frame on, 0 where the read was
+    // discarded, and the read value where the core had completed it before core_rst_n fell or the node had copied it
+    function automatic bit cut_value_allowed(int outcome, logic [127:0] seen, logic [127:0] old_value,
+                                             logic [127:0] value);
+      case (outcome)
+        CUT_PASSED: return seen === old_value;
+        CUT_UNTAKEN, CUT_RUNNING: return seen === '0;
+        CUT_ACKNOWLEDGED, CUT_COPIED: return seen === value;
+        default: return seen === '0 || seen === value;
+      endcase
+    endfunction
+
+    function automatic void check_cuts(string what, int counts [6]);
+      $display("%s cut by a core reset: %0d passed on, %0d before the core took it, %0d while the core ran it, %0d acknowledged before core_rst_n fell and not yet copied, %0d acknowledged later, %0d copied",
+               what, counts[CUT_PASSED], counts[CUT_UNTAKEN], counts[CUT_RUNNING], counts[CUT_ACKNOWLEDGED],
+               counts[CUT_LATE], counts[CUT_COPIED]);
+      if (counts[CUT_RUNNING] == 0 || counts[CUT_ACKNOWLEDGED] == 0) begin
+        fail($sformatf("no %s was cut while the core ran it, or after it had acknowledged and before the node copied",
+                       what));
+      end
+    endfunction
+
+    // Interface, "Partition registers": a RECORD_READ of a lane that the partition lacks is taken and leaves STAGE0
+    // to STAGE7 as they were, also where a core reset discards it. without the case probes cut_read cannot tell how
+    // the reset met each read, so only the staging is checked
+    task automatic missing_lane_reads(int hop, int first, int last);
+      ring_operation op;
+      int counts [6];
+      int planned;
+
+      // no reset
+      stage_word(hop, 8, {8{16'ha5a5}});
+      op = read_record(hop - 1, MISSING_LANE, 59);
+      wait_operation(op);
+      if (op.key.returned[31] !== 1'b1 || op.word !== {8{16'ha5a5}}) begin
+        fail($sformatf("RECORD_READ of lane %0d at expiry %0d %s, and STAGE0 to STAGE7 hold %032h after it, expected them unchanged",
+                       MISSING_LANE, hop - 1, (op.key.returned[31] === 1'b1) ? "taken" : "passed on", op.word));
+      end
+
+      // stepped core resets
+      foreach (counts[i]) begin
+        counts[i] = 0;
+      end
+      planned = 0;
+      for (int offset = first; offset <= last; offset++) begin
+        logic [127:0] staged;
+        int outcome;
+        bit on_plan;
+        stage_word(hop, 8, {8{16'ha5a5}});
+        cut_read(hop, 0, ADDRESS_RECORD_READ, 16'((MISSING_LANE << 8) | 59), offset, outcome, on_plan);
+        read_ring_registers(hop, 0, 8, staged);
+        counts[outcome]++;
+        planned += on_plan;
+        if (staged !== {8{16'ha5a5}}) begin
+          fail($sformatf("RECORD_READ of lane %0d at expiry %0d with core_rst_n low from %0d cycles after its frame%s: STAGE0 to STAGE7 hold %032h, expected them unchanged",
+                         MISSING_LANE, hop - 1, offset, probes_bound ? $sformatf(" (cut %0d)", outcome) : "",
+                         staged));
+        end
+      end
+      if (probes_bound) begin
+        $display("RECORD_READ of lane %0d at expiry %0d cut by a core reset: %0d passed on, %0d before the core took it, %0d while the core ran it, %0d acknowledged before core_rst_n fell and not yet copied, %0d acknowledged later, %0d copied",
+                 MISSING_LANE, hop - 1, counts[CUT_PASSED], counts[CUT_UNTAKEN], counts[CUT_RUNNING],
+                 counts[CUT_ACKNOWLEDGED], counts[CUT_LATE], counts[CUT_COPIED]);
+        if (counts[CUT_UNTAKEN] + counts[CUT_RUNNING] == 0) begin
+          fail($sformatf("no RECORD_READ of lane %0d at expiry %0d was discarded by a core reset before the core performed it",
+                         MISSING_LANE, hop - 1));
+        end
+        if (planned != last - first + 1) begin
+          fail($sformatf("%0d of %0d RECORD_READ frames of lane %0d at expiry %0d met their core reset in the planned cycle",
+                         planned, last - first + 1, MISSING_LANE, hop - 1));
+        end
+      end
+    endtask
+
+    // Interface, "Resets of one domain": a RECORD_READ cut by a core reset leaves STAGE0 to STAGE7 at 0 where it
+    // was discarded and at the record where the core had completed it, never at the staging written before
+    task automatic test_record_read_reset();
+      record_t word;
+      int counts [6];
+      int planned;
+      require_probes("record_read_reset");
+      setup_book(3);
+      word = random_record(70000, 400, 6, 50);
+      void'(load_record(2, 1, 59, word));
+      wait_ring_idle();
+      foreach (counts[i]) begin
+        counts[i] = 0;
+      end
+      planned = 0;
+      for (int offset = RECORD_CUT_FIRST; offset <= RECORD_CUT_LAST; offset++) begin
+        logic [127:0] staged;
+        int outcome;
+        bit on_plan;
+        stage_word(3, 8, {8{16'ha5a5}});
+        cut_read(3, 0, ADDRESS_RECORD_READ, 16'((1 << 8) | 59), offset, outcome, on_plan);
+        read_ring_registers(3, 0, 8, staged);
+        counts[outcome]++;
+        planned += on_plan;
+        if (!cut_value_allowed(outcome, staged, {8{16'ha5a5}}, word | (record_t'(1) << 56))) begin
+          fail($sformatf("RECORD_READ with core_rst_n low from %0d cycles after its frame (cut %0d): STAGE0 to STAGE7 hold %032h",
+                         offset, outcome, staged));
+        end
+      end
+      check_cuts("RECORD_READ", counts);
+      if (planned != RECORD_CUT_LAST - RECORD_CUT_FIRST + 1) begin
+        fail($sformatf("%0d of %0d RECORD_READ frames met their core reset in the planned cycle", planned,
+                       RECORD_CUT_LAST - RECORD_CUT_FIRST + 1));
+      end
+
+      // lane 1 holds a record at the address of the missing lane's reads, which shows a partition that drops the
+      // upper lane bit
+      missing_lane_reads(3, RECORD_CUT_FIRST, RECORD_CUT_LAST);
+      write_settings(1000000, 4, 1);
+      wait_ring_idle();
+      configure();
+      send_ticks(2);
+      wait_results();
+      read_back(word_index(2, 1, 59));
+    endtask
+
+    // the same for a core read of SPOT at the top, with RDATA left at a surface node's value by the read before.
+    // the top's STAGE is a ring register and keeps its value
+    task automatic test_rdata_read_reset();
+      int counts [6];
+      int planned;
+      require_probes("rdata_read_reset");
+      setup_book(3);
+      foreach (counts[i]) begin
+        counts[i] = 0;
+      end
+      planned = 0;
+      for (int offset = RDATA_CUT_FIRST; offset <= RDATA_CUT_LAST; offset++) begin
+        logic [127:0] rdata;
+        logic [127:0] staged;
+        int outcome;
+        bit on_plan;
+        void'(write_surface(0, 5, 'h5a5));
+        void'(write_spot(1000000));
+        void'(read_setting(5, 16'h05a5));
+        wait_ring_idle();
+        cut_read(TOP_HOP, 1, ADDRESS_SPOT, 16'h0, offset, outcome, on_plan);
+        read_ring_registers(TOP_HOP, 1, 1, rdata);
+        read_ring_registers(TOP_HOP, 0, 1, staged);
+        counts[outcome]++;
+        planned += on_plan;
+        if (!cut_value_allowed(outcome, rdata, 128'h05a5, 128'h4240)) begin
+          fail($sformatf("read of SPOT with core_rst_n low from %0d cycles after its frame (cut %0d): RDATA holds %04h",
+                         offset, outcome, rdata[15:0]));
+        end
+        if (staged[15:0] !== {8'b0, spot_value[23:16]}) begin
+          fail($sformatf("the top's STAGE holds %04h after a core read cut by a core reset, expected %04h", staged[15:0],
+                         {8'b0, spot_value[23:16]}));
+        end
+      end
+      check_cuts("read of SPOT", counts);
+      if (planned != RDATA_CUT_LAST - RDATA_CUT_FIRST + 1) begin
+        fail($sformatf("%0d of %0d reads of SPOT met their core reset in the planned cycle", planned,
+                       RDATA_CUT_LAST - RDATA_CUT_FIRST + 1));
+      end
+      write_settings(1000000, 4, 1);
+      wait_ring_idle();
+      configure();
+      send_ticks(2);
+      wait_results();
+    endtask
+
+    // Interface, "Resets of one domain": no port accepts a transfer while the logic behind it is in reset. with E1
+    // the first edge that samples core_rst_n low, the tick ingress, the quote router and the result register are in
+    // reset from E5 to E6, so a tick, a quote and a result beat offered then must not be transferred at E6
+    task automatic ready_at_reset(bit pending, string what);
+      longint first;
+      bit ready_before [3];
+      bit offered [3];
+      bit high [3];
+      int sent;
+      int count;
+      if (pending) begin
+        ready_mode = 0;
+        send_ticks(1);
+        while (result_valid !== 1'b1) begin
+          @(posedge core_clk);
+        end
+      end
+      wait_core(20);
+      sent = quotes_sent;
+      count = transfers;
+      first = core_cycle + 1;
+      fork
+        core_reset_pulse(CORE_RESET_MIN);
+      join_none
+      plan_quote(make_quote(4, 0, 17, 5000, 6000), first + 5);
+      wait_until(first);
+      ready_before[0] = tick_ready === 1'b1;
+      ready_before[1] = quote_ready === 1'b1;
+      ready_before[2] = !pending || (result_valid === 1'b1 && result_ready === 1'b0);
+      offer_tick_at(first + 5);
+      ready_mode = 1;
+      @(negedge core_clk);
+      tick_offer = 0;
+      ticks_to_send = 0;
+      ready_mode = 0;
+      wait_until(first + 5);
+      offered[0] = tick_valid === 1'b1;
+      offered[1] = quote_valid === 1'b1;
+      offered[2] = result_ready === 1'b1;
+      high[0] = tick_ready !== 1'b0;
+      high[1] = quote_ready !== 1'b0;
+      high[2] = result_valid !== 1'b0;
+      @(negedge core_clk);
+      if (verbose) begin
+        $display("%s: core_rst_n low from %0d, from %0d to %0d tick_ready %b, quote_ready %b, result_valid %b",
+                 what, last_core_fall, first + 4, first + 5, high[0], high[1], high[2]);
+      end
+      if (last_core_fall != first || !ready_before[0] || !ready_before[1] || !ready_before[2] || !offered[0] ||
+          !offered[1] || (pending && !offered[2])) begin
+        fail($sformatf("bench: %s not as planned (reset %0d for %0d, ready before %b%b%b, offered %b%b%b)", what,
+                       last_core_fall, first, ready_before[0], ready_before[1], ready_before[2], offered[0], offered[1],
+                       offered[2]));
+      end
+      if (high[0] || high[1] || high[2]) begin
+        fail($sformatf("%s: tick_ready %b, quote_ready %b and result_valid %b in the first cycle of the core reset at their registers",
+                       what, high[0], high[1], high[2]));
+      end
+      if (transfers != count || quotes_sent != sent || (offered[2] && high[2])) begin
+        fail($sformatf("%s: a tick, quote or result beat was transferred in cycle %0d, the sixth to sample core_rst_n low",
+                       what, first + 5));
+      end
+      wait_until(first + CORE_RESET_MIN + 2);
+      ready_mode = 1;
+      write_settings(1000000, 4, 1);
+      wait_ring_idle();
+      configure();
+      wait_quotes();
+      send_ticks(2);
+      wait_results();
+    endtask
+
+    task automatic test_reset_ready();
+      setup_book(3);
+      ready_at_reset(0, "idle book");
+      ready_at_reset(1, "buy beat waiting");
+    endtask
+
   endclass
 
   bench_actions actions;
@@ -3907,6 +4512,21 @@
     halt_bound_ticks = 0;
     halt_tight_ticks = 0;
     halt_behind_ticks = '{0, 0, 0};
+    watched_expiry = -1;
+    watched_quote = 'x;
+    watched_quote_cycle = -1;
+    foreach (watched_words[i]) begin
+      watched_addresses[i] = -1;
+      watched_words[i] = 'x;
+      watched_masks[i] = '0;
+      watched_write_cycles[i] = -1;
+    end
+    foreach (handshake_seen[h, k]) begin
+      handshake_seen[h][k] = -1;
+    end
+    quote_ready_from = -1;
+    quote_ready_high = -1;
+    probes_bound = 0;
     verbose = $test$plusargs("verbose");
   end
 
@@ -4105,6 +4725,12 @@
     end
   end
 
+  always @(posedge core_clk) begin
+    if (quote_ready_from >= 0 && core_cycle >= quote_ready_from && quote_ready_high < 0 && quote_ready === 1'b1) begin
+      quote_ready_high = core_cycle;
+    end
+  end
+
   function automatic bit frame_in_ring_from(longint cycle);
     foreach (in_flight[i]) begin
       if (in_flight[i].start <= cycle) begin
@@ -4295,6 +4921,10 @@
       "random": actions.test_random();
       "sorter": actions.test_sorter();
       "lanes": actions.test_lanes();
+      "quote_write_order": actions.test_quote_write_order();
+      "record_read_reset": actions.test_record_read_reset();
+      "rdata_read_reset": actions.test_rdata_read_reset();
+      "reset_ready": actions.test_reset_ready();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     actions.stop_ticks();
diff -ruN a/tb/case_probes.sv b/tb/case_probes.sv
--- a/tb/case_probes.sv
+++ b/tb/case_probes.sv
@@ -0,0 +1,120 @@
+`timescale 1ns/1ps
+
+// what a directed run of book_tb must see inside the book to show that it met its case. the probes only report to
+// the bench, which judges
+module case_probes (
+  input logic        core_clk,
+  input logic        ring_clk,
+  input logic [7:0]  quote_valid,
+  input logic [57:0] quote_data,
+  input logic [8:0]  port_reset,
+  input logic [8:0]  port_take,
+  input logic [8:0]  port_acknowledge,
+  input logic [8:0]  node_request,
+  input logic [8:0]  node_acknowledge
+);
+
+  logic [8:0] reset_last;
+  logic [8:0] take_last;
+  logic [8:0] acknowledge_last;
+  logic [8:0] request_last;
+
+  initial begin
+    @(posedge core_clk);
+    book_tb.probes_bound = 1'b1;
+  end
+
+  // quotes at the partitions' pins, and the core side of each handshake, hop 0 being the top's
+  always @(posedge core_clk) begin
+    for (int x = 0; x < 8; x++) begin
+      if (quote_valid[x] === 1'b1) begin
+        book_tb.probe_partition_quote(x, quote_data);
+      end
+    end
+    for (int h = 0; h < 9; h++) begin
+      if (port_reset[h] === 1'b1 && reset_last[h] !== 1'b1) begin
+        book_tb.probe_handshake(h, book_tb.HANDSHAKE_RESET);
+      end
+      if (port_take[h] === 1'b1 && take_last[h] !== 1'b1) begin
+        book_tb.probe_handshake(h, book_tb.HANDSHAKE_TAKE);
+      end
+      if (port_acknowledge[h] === 1'b1 && acknowledge_last[h] !== 1'b1) begin
+        book_tb.probe_handshake(h, book_tb.HANDSHAKE_ACKNOWLEDGE);
+      end
+    end
+    reset_last <= port_reset;
+    take_last <= port_take;
+    acknowledge_last <= port_acknowledge;
+  end
+
+  // the ring side: a node copies the returned data at the edge at which it sees request and the synchronized
+  // acknowledge both high
+  always @(posedge ring_clk) begin
+    for (int h = 0; h < 9; h++) begin
+      if (node_request[h] === 1'b1 && request_last[h] !== 1'b1) begin
+        book_tb.probe_handshake(h, book_tb.HANDSHAKE_REQUEST);
+      end
+      if (node_request[h] === 1'b1 && node_acknowledge[h] === 1'b1) begin
+        book_tb.probe_handshake(h, book_tb.HANDSHAKE_COPY);
+      end
+    end
+    request_last <= node_request;
+  end
+
+endmodule
+
+// writes at an SRAM macro's pins
+module bank_write_probe (
+  input logic         clk,
+  input logic         enable,
+  input logic         write,
+  input logic [7:0]   address,
+  input logic [127:0] data
+);
+
+  always @(posedge clk) begin
+    if (enable === 1'b1 && write === 1'b1) begin
+      book_tb.probe_bank_write(int'(address), data);
+    end
+  end
+
+endmodule
+
+bind book case_probes u_case_probes (
+  .core_clk         (core_clk),
+  .ring_clk         (ring_clk),
+  .quote_valid      ({u_expiry7.quote_valid, u_expiry6.quote_valid, u_expiry5.quote_valid, u_expiry4.quote_valid,
+                      u_expiry3.quote_valid, u_expiry2.quote_valid, u_expiry1.quote_valid, u_expiry0.quote_valid}),
+  .quote_data       (u_expiry0.quote_data),
+  .port_reset       ({u_expiry7.u_ring_core_port.core_reset, u_expiry6.u_ring_core_port.core_reset,
+                      u_expiry5.u_ring_core_port.core_reset, u_expiry4.u_ring_core_port.core_reset,
+                      u_expiry3.u_ring_core_port.core_reset, u_expiry2.u_ring_core_port.core_reset,
+                      u_expiry1.u_ring_core_port.core_reset, u_expiry0.u_ring_core_port.core_reset,
+                      u_ring_core_port.core_reset}),
+  .port_take        ({u_expiry7.u_ring_core_port.op_valid, u_expiry6.u_ring_core_port.op_valid,
+                      u_expiry5.u_ring_core_port.op_valid, u_expiry4.u_ring_core_port.op_valid,
+                      u_expiry3.u_ring_core_port.op_valid, u_expiry2.u_ring_core_port.op_valid,
+                      u_expiry1.u_ring_core_port.op_valid, u_expiry0.u_ring_core_port.op_valid,
+                      u_ring_core_port.op_valid}),
+  .port_acknowledge ({u_expiry7.u_ring_core_port.acknowledge, u_expiry6.u_ring_core_port.acknowledge,
+                      u_expiry5.u_ring_core_port.acknowledge, u_expiry4.u_ring_core_port.acknowledge,
+                      u_expiry3.u_ring_core_port.acknowledge, u_expiry2.u_ring_core_port.acknowledge,
+                      u_expiry1.u_ring_core_port.acknowledge, u_expiry0.u_ring_core_port.acknowledge,
+                      u_ring_core_port.acknowledge}),
+  .node_request     ({u_expiry7.u_ring_node.request, u_expiry6.u_ring_node.request, u_expiry5.u_ring_node.request,
+                      u_expiry4.u_ring_node.request, u_expiry3.u_ring_node.request, u_expiry2.u_ring_node.request,
+                      u_expiry1.u_ring_node.request, u_expiry0.u_ring_node.request, u_ring_node.request}),
+  .node_acknowledge ({u_expiry7.u_ring_node.acknowledge_sync, u_expiry6.u_ring_node.acknowledge_sync,
+                      u_expiry5.u_ring_node.acknowledge_sync, u_expiry4.u_ring_node.acknowledge_sync,
+                      u_expiry3.u_ring_node.acknowledge_sync, u_expiry2.u_ring_node.acknowledge_sync,
+                      u_expiry1.u_ring_node.acknowledge_sync, u_expiry0.u_ring_node.acknowledge_sync,
+                      u_ring_node.acknowledge_sync})
+);
+
+bind fakeram_256x128 bank_write_probe u_bank_write_probe (
+  .clk     (clk),
+  .enable  (ce_in),
+  .write   (we_in),
+  .address (addr_in),
+  .data    (wd_in)
+);
diff -ruN a/tb/handshake_rules.sv b/tb/handshake_rules.sv
--- a/tb/handshake_rules.sv
+++ b/tb/handshake_rules.sv
@@ -0,0 +1,78 @@
+`timescale 1ns/1ps
+
+// read data returned across the ring handshake
+module handshake_rules #(
+  parameter int DATA_BITS = 16
+) (
+  input logic                 core_clk,
+  input logic                 core_reset,
+  input logic                 acknowledge,
+  input logic                 acknowledge_sync,
+  input logic                 return_load,
+  input logic [DATA_BITS-1:0] return_data
+);
+
+  // judged once the first core reset has acted at the port, before which everything is unknown
+  bit reset_seen;
+  bit reset_acted;
+  int failures;
+
+  initial begin
+    reset_seen = 1'b0;
+    reset_acted = 1'b0;
+    failures = 0;
+  end
+
+  always @(posedge core_clk) begin
+    if (core_reset === 1'b1) begin
+      reset_seen <= 1'b1;
+    end
+    else if (reset_seen && core_reset === 1'b0) begin
+      reset_acted <= 1'b1;
+    end
+  end
+
+  // the node loads the data at a ring edge at which it sees the synchronized acknowledge, so the data must hold from
+  // the core edge that raises acknowledge until the synchronizer has let it fall again, core resets included
+  held_while_acknowledged: assert property (
+    @(posedge core_clk) disable iff (!reset_acted)
+    (acknowledge !== 1'b0 || acknowledge_sync !== 1'b0) |=> $stable(return_data) && $stable(return_load)
+  ) else begin
+    failures++;
+    $error("%m: return_data %0h and return_load %b became %0h and %b while acknowledge or the node's synchronized acknowledge was high",
+           $past(return_data), $past(return_load), $sampled(return_data), $sampled(return_load));
+  end
+
+  // a port that never left its first reset was never judged
+  final begin
+    if (failures > 0) begin
+      $display("BENCH FAIL: %m changed the returned data %0d times while it was acknowledged", failures);
+    end
+    else if (!reset_acted) begin
+      $display("BENCH FAIL: %m was never judged, because the port never left its first core reset");
+    end
+  end
+
+endmodule
+
+bind book handshake_rules #(
+  .DATA_BITS (16)
+) u_handshake_rules (
+  .core_clk         (core_clk),
+  .core_reset       (u_ring_core_port.core_reset),
+  .acknowledge      (u_ring_core_port.acknowledge),
+  .acknowledge_sync (u_ring_node.acknowledge_sync),
+  .return_load      (u_ring_core_port.return_load),
+  .return_data      (u_ring_core_port.return_data)
+);
+
+bind expiry handshake_rules #(
+  .DATA_BITS (128)
+) u_handshake_rules (
+  .core_clk         (core_clk),
+  .core_reset       (u_ring_core_port.core_reset),
+  .acknowledge      (u_ring_core_port.acknowledge),
+  .acknowledge_sync (u_ring_node.acknowledge_sync),
+  .return_load      (u_ring_core_port.return_load),
+  .return_data      (u_ring_core_port.return_data)
+);
