module reset_control (
  input  logic       core_clk,
  input  logic       ring_clk,
  input  logic       core_rst_n,
  input  logic       ring_rst_n,
  output logic       core_reset,
  output logic       ring_reset,
  output logic [7:0] partition_core_reset,
  output logic [7:0] partition_ring_reset
);

  logic core_rst_sync_n;
  logic ring_rst_sync_n;
  logic core_reset_spine;
  logic core_reset_local;
  logic ring_reset_local;

  // core domain
  sync_2ff u_core_sync (
    .clk      (core_clk),
    .async_in (core_rst_n),
    .sync_out (core_rst_sync_n)
  );

  // every partition registers its reset pins once more, so the top's own
  // logic takes one extra stage to leave reset in the same cycle
  always_ff @(posedge core_clk) begin
    core_reset_spine <= !core_rst_sync_n;
    partition_core_reset <= {8{core_reset_spine}};
    core_reset_local <= core_reset_spine;
    core_reset <= core_reset_local;
  end

  // ring domain
  sync_2ff u_ring_sync (
    .clk      (ring_clk),
    .async_in (ring_rst_n),
    .sync_out (ring_rst_sync_n)
  );

  always_ff @(posedge ring_clk) begin
    partition_ring_reset <= {8{!ring_rst_sync_n}};
    ring_reset_local <= !ring_rst_sync_n;
    ring_reset <= ring_reset_local;
  end

endmodule
