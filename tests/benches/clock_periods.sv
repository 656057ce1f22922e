`timescale 1ns/1ps

// each clock's period as the book sees it, so that a run can be held to the period it was given
module clock_periods (
  input logic core_clk,
  input logic ring_clk
);

  initial begin
    realtime rise;
    repeat (3) @(posedge core_clk);
    rise = $realtime;
    @(posedge core_clk);
    $display("core_clk period %0d ps", $rtoi(($realtime - rise) * 1000.0 + 0.5));
  end

  initial begin
    realtime rise;
    repeat (3) @(posedge ring_clk);
    rise = $realtime;
    @(posedge ring_clk);
    $display("ring_clk period %0d ps", $rtoi(($realtime - rise) * 1000.0 + 0.5));
  end

endmodule

bind book clock_periods u_clock_periods (.core_clk(core_clk), .ring_clk(ring_clk));
