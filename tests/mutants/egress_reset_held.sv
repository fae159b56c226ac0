// The packer stays in front of egress because the first stage of the beat
// line takes the packer's note, which only the packer's own reset empties.
module tlee_egress_reset_held
  import tlee_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [PEERS-1:0]     rows_one,
  input  logic [PEERS-1:0]     rows_two,
  input  row_flags_t [PEERS-1:0] head_flags,
  input  row_flags_t           close_flags,
  input  logic [PEERS-1:0]     peer_quiet,
  input  logic [PEERS-1:0]     peer_settled,
  output logic                 pop_valid,
  output logic [PEER_BITS-1:0] pop_peer,
  output logic [PEERS-1:0]     pop_hot,
  output logic                 pop_seq,
  output logic                 close_start,
  output logic [PEER_BITS-1:0] close_peer,
  input  logic [ROW_BITS-1:0]  pop_row,
  output logic                 clear_valid,
  output logic [PEER_BITS-1:0] clear_peer,
  output logic [1:0]           stage_read_enable,
  output logic [ROW_BITS-1:0]  stage_read_row,
  output logic                 free_valid,
  output logic [ROW_BITS-1:0]  free_row,
  input  logic                 hole_req,
  output logic                 hole_done,
  input  logic                 peer_enable_valid,
  input  logic [PEER_BITS-1:0] peer_select,
  output logic [PEERS-1:0]     peer_idle,
  output beat_t                beat,

  input  logic                 ig_ready,
  input  logic                 clear_errors,
  input  logic [1:0]           out_valid,
  input  logic [1:0][1:0]      out_kind,
  input  logic [1:0][127:0]    out_data,
  input  logic                 s_valid,
  input  logic [127:0]         s_data,
  output logic                 tag_out,
  input  logic                 eg_credit,
  output logic [7:0]           credit_count,
  output logic                 credit_overflow,
  output logic                 eg_valid,
  output logic [PEER_BITS-1:0] eg_peer,
  output logic [3:0]           eg_kind,
  output logic [255:0]         eg_data
);

  logic       core_rst_n;
  row_flags_t head_list [PEERS];
  logic       credit_available;
  logic       credit_take;
  logic       credit_refund;
  logic       note_valid;
  beat_note_t note;

  tlee_reset_held u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .held_rst_n (core_rst_n)
  );

  always_comb begin
    for (int p = 0; p < PEERS; p++) begin
      head_list[p] = head_flags[p];
    end
  end

  tlee_packer u_packer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .rows_one          (rows_one),
    .rows_two          (rows_two),
    .head_flags        (head_list),
    .close_flags       (close_flags),
    .peer_quiet        (peer_quiet),
    .peer_settled      (peer_settled),
    .tag_out           (tag_out),
    .pop_valid         (pop_valid),
    .pop_peer          (pop_peer),
    .pop_hot           (pop_hot),
    .pop_seq           (pop_seq),
    .close_start       (close_start),
    .close_peer        (close_peer),
    .pop_row           (pop_row),
    .clear_valid       (clear_valid),
    .clear_peer        (clear_peer),
    .stage_read_enable (stage_read_enable),
    .stage_read_row    (stage_read_row),
    .free_valid        (free_valid),
    .free_row          (free_row),
    .credit_available  (credit_available),
    .credit_take       (credit_take),
    .credit_refund     (credit_refund),
    .hole_req          (hole_req),
    .hole_done         (hole_done),
    .peer_enable_valid (peer_enable_valid),
    .peer_select       (peer_select),
    .peer_idle         (peer_idle),
    .beat              (beat),
    .note_valid        (note_valid),
    .note              (note)
  );

  tlee_egress u_egress (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .ig_ready         (ig_ready),
    .clear_errors     (clear_errors),
    .note_valid       (note_valid),
    .note             (note),
    .out_valid        (out_valid),
    .out_kind         (out_kind),
    .out_data         (out_data),
    .s_valid          (s_valid),
    .s_data           (s_data),
    .tag_out          (tag_out),
    .eg_credit        (eg_credit),
    .credit_take      (credit_take),
    .credit_refund    (credit_refund),
    .credit_available (credit_available),
    .credit_count     (credit_count),
    .credit_overflow  (credit_overflow),
    .eg_valid         (eg_valid),
    .eg_peer          (eg_peer),
    .eg_kind          (eg_kind),
    .eg_data          (eg_data)
  );

endmodule
