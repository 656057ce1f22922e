module reset_control (
  input  logic       core_clk,
  input  logic       ring_clk,
  input  logic       core_rst_n,
  input  logic       ring_rst_n,
  output logic       west_reset,
  output logic [3:0] column_reset,
  output logic       east_reset,
  output logic       ring_reset,
  output logic [7:0] partition_core_reset,
  output logic [7:0] partition_ring_reset
);

  logic       core_rst_sync_n;
  logic       ring_rst_sync_n;
  logic       core_reset_spine;
  logic       west_reset_early;
  logic [3:0] column_reset_early;
  logic       east_reset_early;
  logic       ring_reset_local;

  // core domain
  sync_2ff u_core_sync (
    .clk      (core_clk),
    .async_in (core_rst_n),
    .sync_out (core_rst_sync_n)
  );

  // every partition registers its reset pins once more, so the top's own
  // logic takes one extra stage to leave reset in the same cycle. both top
  // stages are copied per region, so that only the spine register drives a
  // net across the die and every region's last stage stays beside it
  always_ff @(posedge core_clk) begin
    core_reset_spine <= !core_rst_sync_n;
    partition_core_reset <= {8{core_reset_spine}};
    west_reset_early <= core_reset_spine;
    column_reset_early <= {4{core_reset_spine}};
    east_reset_early <= core_reset_spine;
  end

  always_ff @(posedge core_clk) begin
    west_reset <= west_reset_early;
    column_reset <= column_reset_early;
    east_reset <= east_reset_early;
  end

  // ring domain
  // the top has few ring registers, its node and the output stage, so one copy drives them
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
