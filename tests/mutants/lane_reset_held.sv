module tlee_lane_reset_held
  import tlee_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         tap_valid,
  input  slot_meta_t   tap_meta,
  input  logic [127:0] cipher,
  input  logic         h4_load,
  input  logic [PEER_BITS-1:0] h4_peer,
  input  logic [127:0] h4_data,
  output logic         h4_written,
  output logic         part_valid,
  output logic [PEER_BITS-1:0] part_peer,
  output logic [127:0] part_data
);

  logic lane_rst_n;

  tlee_reset_held u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .held_rst_n (lane_rst_n)
  );

  tlee_ghash_lane u_lane (
    .clk         (clk),
    .rst_n       (lane_rst_n),
    .test_enable (test_enable),
    .tap_valid   (tap_valid),
    .tap_meta    (tap_meta),
    .cipher      (cipher),
    .h4_load     (h4_load),
    .h4_peer     (h4_peer),
    .h4_data     (h4_data),
    .h4_written  (h4_written),
    .part_valid  (part_valid),
    .part_peer   (part_peer),
    .part_data   (part_data)
  );

endmodule
