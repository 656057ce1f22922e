`timescale 1ns/1ps

package reset_x_pkg;

  localparam real CORE_PERIOD_NS = 0.94;
  localparam real RING_PERIOD_NS = 4.0;
  localparam int CORE_RESET_CYCLES = 24;
  localparam int RING_RESET_CYCLES = 4;
  localparam int CORE_CYCLES = 400;
  localparam int RING_CYCLES = 100;

  class known_watch;

    int samples;
    int unknown [string];
    string first [string];

    function void sample(string name, logic value, string domain, int cycle);
      samples++;
      if (!unknown.exists(name)) unknown[name] = 0;
      if ($isunknown(value)) begin
        if (unknown[name] == 0) first[name] = $sformatf("%s cycle %0d after release", domain, cycle);
        unknown[name]++;
      end
    endfunction

    function int report();
      int failed = 0;
      foreach (unknown[name]) begin
        if (unknown[name] == 0) begin
          $display("%s: known in every cycle", name);
        end else begin
          $display("%s: unknown in %0d cycles, first at %s", name, unknown[name], first[name]);
          failed++;
        end
      end
      return failed;
    endfunction

  endclass

  function automatic void verdict(known_watch watch, string level);
    int failed;

    failed = watch.report();
    if (watch.samples == 0) begin
      $display("RESET X FAIL: %s: no output was sampled", level);
      $fatal(1);
    end
    if (failed > 0) begin
      $display("RESET X FAIL: %s: %0d control outputs unknown after reset", level, failed);
      $fatal(1);
    end
    $display("RESET X PASS: %s, %0d samples", level, watch.samples);
  endfunction

endpackage

module reset_x_book_tb;

  import reset_x_pkg::*;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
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

  book dut (.*);

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;

  always #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;

  initial begin
    tick_valid = 1'b0;
    tick_data = '0;
    quote_valid = 1'b0;
    quote_data = '0;
    result_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  known_watch watch = new();
  bit skip_reset = $test$plusargs("skip_reset");
  bit core_done;
  bit ring_done;

  // core domain
  initial begin
    core_rst_n = skip_reset;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    for (int cycle = 1; cycle <= CORE_CYCLES; cycle++) begin
      @(negedge core_clk);
      watch.sample("tick_ready", tick_ready, "core", cycle);
      watch.sample("quote_ready", quote_ready, "core", cycle);
      watch.sample("result_valid", result_valid, "core", cycle);
    end
    core_done = 1'b1;
  end

  // ring domain
  initial begin
    ring_rst_n = skip_reset;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    for (int cycle = 1; cycle <= RING_CYCLES; cycle++) begin
      @(negedge ring_clk);
      watch.sample("ring_out_valid", ring_out_valid, "ring", cycle);
    end
    ring_done = 1'b1;
  end

  initial begin
    wait (core_done && ring_done);
    verdict(watch, "book");
    $finish;
  end

endmodule

module reset_x_expiry_tb;

  import reset_x_pkg::*;

  localparam int ENTRY_BITS = (book_config::LANES > 2 ? 2 : 1) + 25;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_reset;
  logic ring_reset;
  logic sweep_start;
  logic [15:0] sweep_move;
  logic [29:0] sweep_square;
  logic sweep_ready;
  logic node_load;
  logic [191:0] node_vector;
  logic quote_valid;
  logic [57:0] quote_data;
  logic quote_credit;
  logic best_valid;
  logic best_taken;
  logic [4*ENTRY_BITS-1:0] best_buy;
  logic [4*ENTRY_BITS-1:0] best_sell;
  logic ring_in_valid;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  expiry dut (.*);

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;

  always #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;

  initial begin
    sweep_start = 1'b0;
    sweep_move = '0;
    sweep_square = '0;
    node_load = 1'b0;
    node_vector = '0;
    quote_valid = 1'b0;
    quote_data = '0;
    best_taken = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  known_watch watch = new();
  bit skip_reset = $test$plusargs("skip_reset");
  bit core_done;
  bit ring_done;

  // the partition's resets come from the top's pipeline and have no minimum of their own,
  // so they are held as long as the top's pins must be
  initial begin
    core_reset = !skip_reset;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_reset = 1'b0;
    for (int cycle = 1; cycle <= CORE_CYCLES; cycle++) begin
      @(negedge core_clk);
      watch.sample("sweep_ready", sweep_ready, "core", cycle);
      watch.sample("quote_credit", quote_credit, "core", cycle);
      watch.sample("best_valid", best_valid, "core", cycle);
    end
    core_done = 1'b1;
  end

  initial begin
    ring_reset = !skip_reset;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_reset = 1'b0;
    for (int cycle = 1; cycle <= RING_CYCLES; cycle++) begin
      @(negedge ring_clk);
      watch.sample("ring_out_valid", ring_out_valid, "ring", cycle);
    end
    ring_done = 1'b1;
  end

  initial begin
    wait (core_done && ring_done);
    verdict(watch, "expiry");
    $finish;
  end

endmodule
