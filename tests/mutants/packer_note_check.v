// Once the packer's reset has been low at two edges in a row, the note it
// hands to egress asks for nothing: no beat sent, no tag and no mask.
module tlee_packer_note_check (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [63:0]  rows_one,
  input  wire [63:0]  rows_two,
  input  wire [319:0] head_flags,
  input  wire [4:0]   close_flags,
  input  wire [63:0]  peer_quiet,
  input  wire [63:0]  peer_settled,
  input  wire         tag_out,
  input  wire [6:0]   pop_row,
  input  wire         credit_available,
  input  wire         hole_req,
  input  wire         peer_enable_valid,
  input  wire [5:0]   peer_select
);

  wire        note_valid;
  wire [10:0] note;
  reg         low_last = 1'b0;
  reg         low_twice = 1'b0;
  wire        low_enough;

  tlee_packer_note_empty u_packer (
    .clk               (clk),
    .rst_n             (rst_n),
    .rows_one          (rows_one),
    .rows_two          (rows_two),
    .head_flags        (head_flags),
    .close_flags       (close_flags),
    .peer_quiet        (peer_quiet),
    .peer_settled      (peer_settled),
    .tag_out           (tag_out),
    .pop_row           (pop_row),
    .credit_available  (credit_available),
    .hole_req          (hole_req),
    .peer_enable_valid (peer_enable_valid),
    .peer_select       (peer_select),
    .note_valid        (note_valid),
    .note              (note)
  );

  always @(posedge clk) begin
    low_last <= !rst_n;
    low_twice <= low_last & !rst_n;
  end

  // the control asks the same after one edge, which must fail
`ifdef ONE_EDGE
  assign low_enough = low_last;
`else
  assign low_enough = low_twice;
`endif

  // note bits 10, 9 and 8 are sent, tag and mask
  always @* begin
    if (low_enough) begin
      assert (note[10:8] == 3'b000);
    end
  end

endmodule
