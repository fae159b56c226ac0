// the packer with packed ports, for the note check
module tlee_packer_note_empty
  import tlee_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [PEERS-1:0]     rows_one,
  input  logic [PEERS-1:0]     rows_two,
  input  row_flags_t [PEERS-1:0] head_flags,
  input  row_flags_t           close_flags,
  input  logic [PEERS-1:0]     peer_quiet,
  input  logic [PEERS-1:0]     peer_settled,
  input  logic                 tag_out,
  input  logic [ROW_BITS-1:0]  pop_row,
  input  logic                 credit_available,
  input  logic                 hole_req,
  input  logic                 peer_enable_valid,
  input  logic [PEER_BITS-1:0] peer_select,
  output logic                 note_valid,
  output beat_note_t           note
);

  row_flags_t head_list [PEERS];

  always_comb begin
    for (int p = 0; p < PEERS; p++) begin
      head_list[p] = head_flags[p];
    end
  end

  tlee_packer u_packer (
    .clk               (clk),
    .rst_n             (rst_n),
    .rows_one          (rows_one),
    .rows_two          (rows_two),
    .head_flags        (head_list),
    .close_flags       (close_flags),
    .peer_quiet        (peer_quiet),
    .peer_settled      (peer_settled),
    .tag_out           (tag_out),
    .pop_valid         (),
    .pop_peer          (),
    .pop_hot           (),
    .pop_seq           (),
    .close_start       (),
    .close_peer        (),
    .pop_row           (pop_row),
    .clear_valid       (),
    .clear_peer        (),
    .stage_read_enable (),
    .stage_read_row    (),
    .free_valid        (),
    .free_row          (),
    .credit_available  (credit_available),
    .credit_take       (),
    .credit_refund     (),
    .hole_req          (hole_req),
    .hole_done         (),
    .peer_enable_valid (peer_enable_valid),
    .peer_select       (peer_select),
    .peer_idle         (),
    .beat              (),
    .note_valid        (note_valid),
    .note              (note)
  );

endmodule
