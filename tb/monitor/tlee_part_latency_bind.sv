bind trelleborg_lee tlee_part_latency latency_part0 (
  .clk(u_part0.clk),
  .rst_n(u_part0.rst_n),
  .slot_valid(u_part0.slot_valid),
  .slot_peer(u_part0.slot_peer),
  .slot_kind(u_part0.slot_kind),
  .out_valid(u_part0.out_valid),
  .out_peer(u_part0.out_peer),
  .out_kind(u_part0.out_kind)
);
