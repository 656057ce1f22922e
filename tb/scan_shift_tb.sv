`timescale 1ns/1ps

`ifndef SCAN_DUT
`define SCAN_DUT expiry
`endif

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int RING_CHAIN = 8;
  localparam real CORE_PERIOD_NS = 0.94;
  localparam real RING_PERIOD_NS = 4.0;

  // cycles of agreement beyond one full pass of the chain
  localparam int MARGIN = 64;

  typedef enum {SEARCHING, FOLLOWING, FOUND, BROKEN} chain_state_t;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en;
  logic test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  int scan_flops;
  int budget;
  chain_state_t state [CHAINS];
  int length [CHAINS];
  bit inverted [CHAINS];
  string reason [CHAINS];

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;

  always #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;

  // only the clocks and the scan ports are driven; the shift path ignores the others
  `SCAN_DUT dut (
    .core_clk  (core_clk),
    .ring_clk  (ring_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial begin
    scan_en = 1'b1;
    test_mode = 1'b1;
  end

  // one follower per chain, on that chain's clock
  for (genvar c = 0; c < CHAINS; c++) begin : chain
    wire clk = (c == RING_CHAIN) ? ring_clk : core_clk;
    bit stream [$];

    // scan_out is sampled on each falling edge before the next bit goes in, so bit k of the
    // stream shows at sample k + n of a chain of n flops
    initial begin
      int cycle;
      int followed;
      logic seen;
      bit next;

      state[c] = SEARCHING;
      next = $urandom_range(1, 0);
      stream.push_back(next);
      scan_in[c] = next;
      wait (budget > 0);

      // a chain output that is known before any clock edge does not come from the chain
      #(CORE_PERIOD_NS / 4);
      if (!$isunknown(scan_out[c])) begin
        reason[c] = $sformatf("scan_out[%0d] is %b before the first clock edge", c, scan_out[c]);
        state[c] = BROKEN;
      end

      cycle = 0;
      followed = 0;
      while (state[c] == SEARCHING || state[c] == FOLLOWING) begin
        @(negedge clk);
        cycle++;
        seen = scan_out[c];
        if (state[c] == SEARCHING) begin
          if (!$isunknown(seen)) begin
            length[c] = cycle;
            inverted[c] = seen ^ stream[0];
            state[c] = FOLLOWING;
            followed = 1;
          end else if (cycle > budget) begin
            reason[c] = $sformatf("scan_out[%0d] still unknown after %0d cycles", c, cycle);
            state[c] = BROKEN;
          end
        end else if ($isunknown(seen) || seen !== (stream[cycle - length[c]] ^ inverted[c])) begin
          reason[c] = $sformatf("scan_out[%0d] is %b at cycle %0d, expected %b for a length of %0d",
                                c, seen, cycle, stream[cycle - length[c]] ^ inverted[c], length[c]);
          state[c] = BROKEN;
        end else begin
          followed++;
          if (followed >= length[c] + MARGIN) state[c] = FOUND;
        end
        next = $urandom_range(1, 0);
        stream.push_back(next);
        scan_in[c] = next;
      end
    end
  end

  function automatic bit chains_settled();
    foreach (state[c]) begin
      if (state[c] == SEARCHING || state[c] == FOLLOWING) return 0;
    end
    return 1;
  endfunction

  // results
  initial begin
    int total;
    int failures;

    if (!$value$plusargs("scan_flops=%d", scan_flops) || scan_flops <= 0) begin
      $display("SCAN SHIFT FAIL: no positive +scan_flops count of the netlist's scan flops");
      $fatal(1);
    end
    budget = scan_flops + MARGIN;
    while (!chains_settled()) @(negedge ring_clk);

    total = 0;
    failures = 0;
    foreach (state[c]) begin
      if (state[c] == FOUND) begin
        $display("chain %0d: %0d flops, %s, on %s", c, length[c],
                 inverted[c] ? "inverting" : "non-inverting", c == RING_CHAIN ? "ring_clk" : "core_clk");
        total += length[c];
      end else begin
        $display("chain %0d: not found, %s", c, reason[c]);
        failures++;
      end
    end
    $display("chains: %0d flops in all, %0d scan flops in the netlist", total, scan_flops);

    if (failures > 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains not found", failures, CHAINS);
      $fatal(1);
    end
    if (total != scan_flops) begin
      $display("SCAN SHIFT FAIL: the chains hold %0d flops, the netlist %0d", total, scan_flops);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
