`timescale 1ns/1ps

package interface_rules_pkg;

  // banks are judged once every partition's core reset has acted
  int partitions = 0;
  int partitions_reset = 0;

endpackage

// list hand-over at a partition's pins
module list_handover_rules (
  input logic                                          clk,
  input logic                                          reset,
  input logic                                          best_valid,
  input logic                                          best_taken,
  input logic [4*(book_model_pkg::LANE_BITS + 25)-1:0] best_buy,
  input logic [4*(book_model_pkg::LANE_BITS + 25)-1:0] best_sell
);

  localparam int LIST_BITS = 4 * (book_model_pkg::LANE_BITS + 25);

  // the partition registers core_reset and best_taken at its pins, so a cycle is judged from the two before it
  bit reset_acted;
  logic reset_last;
  logic reset_before;
  logic reset_earlier;
  logic taken_last;
  logic taken_before;
  logic valid_last;
  logic [LIST_BITS-1:0] buy_last;
  logic [LIST_BITS-1:0] sell_last;
  int failures;

  initial begin
    reset_acted = 1'b0;
    reset_last = 1'b0;
    reset_before = 1'b0;
    reset_earlier = 1'b0;
    failures = 0;
    interface_rules_pkg::partitions++;
  end

  always @(posedge clk) begin
    if (reset_acted && reset_before === 1'b0 && reset_earlier === 1'b0 && valid_last === 1'b1) begin
      if (best_buy !== buy_last || best_sell !== sell_last) begin
        failures++;
        $error("%m: best_buy or best_sell changed while best_valid was high");
      end
      if (taken_before === 1'b1 && best_valid !== 1'b0) begin
        failures++;
        $error("%m: best_valid is still high two cycles after best_taken");
      end
      if (taken_before !== 1'b1 && best_valid !== 1'b1) begin
        failures++;
        $error("%m: best_valid fell with no best_taken two cycles before");
      end
    end

    if (reset_earlier === 1'b1 && !reset_acted) begin
      reset_acted <= 1'b1;
      interface_rules_pkg::partitions_reset++;
    end
    reset_earlier <= reset_before;
    reset_before <= reset_last;
    reset_last <= reset;
    taken_before <= taken_last;
    taken_last <= best_taken;
    valid_last <= best_valid;
    buy_last <= best_buy;
    sell_last <= best_sell;
  end

  // a simulator that goes on after $error still ends on a failing line
  final begin
    if (failures > 0) begin
      $display("BENCH FAIL: %m broke the list hand-over %0d times", failures);
    end
  end

endmodule

// reads at an SRAM macro's pins
module bank_access_rules (
  input logic       clk,
  input logic       enable,
  input logic       write,
  input logic [7:0] address
);

  logic read_last;
  logic read_before;
  logic [7:0] address_last;
  logic [7:0] address_before;
  logic read;
  int repeats;
  int failures;

  initial begin
    read_last = 1'b0;
    read_before = 1'b0;
    repeats = 0;
    failures = 0;
  end

  always @(posedge clk) begin
    read = enable === 1'b1 && write === 1'b0;
    if (read && read_last && address === address_last) begin
      repeats++;
    end
    else begin
      repeats = read ? 1 : 0;
    end

    if (interface_rules_pkg::partitions > 0 && interface_rules_pkg::partitions_reset == interface_rules_pkg::partitions) begin
      if (repeats == 4) begin
        failures++;
        $error("%m: address %0d read in four consecutive cycles", address);
      end
      if (read && read_last && read_before && address === address_last && address_last == address_before + 8'd1
          && address_last != 8'd0 && address_last != 8'd255) begin
        failures++;
        $error("%m: address %0d read again right after addresses %0d and %0d", address, address_before, address_last);
      end
    end

    read_before <= read_last;
    read_last <= read;
    address_before <= address_last;
    address_last <= address;
  end

  final begin
    if (failures > 0) begin
      $display("BENCH FAIL: %m broke the bank access rules %0d times", failures);
    end
  end

endmodule

bind expiry list_handover_rules u_list_rules (
  .clk        (core_clk),
  .reset      (core_reset),
  .best_valid (best_valid),
  .best_taken (best_taken),
  .best_buy   (best_buy),
  .best_sell  (best_sell)
);

bind fakeram_256x128 bank_access_rules u_bank_rules (
  .clk     (clk),
  .enable  (ce_in),
  .write   (we_in),
  .address (addr_in)
);
