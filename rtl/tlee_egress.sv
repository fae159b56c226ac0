module tlee_egress
  import tlee_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 ig_ready,
  input  logic                 clear_errors,

  // beats from the packer, two cycles after their choice
  input  logic                 note_valid,
  input  beat_note_t           note,

  // ciphertext at the top in EGRESS_CYCLE
  input  logic [1:0]           out_valid,
  input  logic [1:0][1:0]      out_kind,
  input  logic [1:0][127:0]    out_data,

  // S of a window
  input  logic                 s_valid,
  input  logic [127:0]         s_data,
  output logic                 tag_out,

  // credits
  input  logic                 eg_credit,
  input  logic                 credit_take,
  input  logic                 credit_refund,
  output logic                 credit_available,
  output logic [7:0]           credit_count,
  output logic                 credit_overflow,

  output logic                 eg_valid,
  output logic [PEER_BITS-1:0] eg_peer,
  output logic [3:0]           eg_kind,
  output logic [255:0]         eg_data
);

  // checks begin with the first reset, because a random start state can
  // begin with the synchronized reset already released
  logic checking = 1'b0;

  always @(posedge clk)
    if (rst_n === 1'b0)
      checking <= 1'b1;

  localparam int LINE = EGRESS_CYCLE - 2;
  localparam int TAG_READ = LINE - 3;

  // what each beat needs at egress
  logic       line_valid [LINE];
  beat_note_t line_note [LINE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < LINE; s++) begin
        line_valid[s] <= 1'b0;
      end
    end else begin
      line_valid[0] <= note_valid;
      for (int s = 1; s < LINE; s++) begin
        line_valid[s] <= line_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    line_note[0] <= note;
    for (int s = 1; s < LINE; s++) begin
      line_note[s] <= line_note[s-1];
    end
  end

  // mask_mem holds each peer's tag mask. A tag reads it two cycles before
  // egress, and a tag or mask slot writes its keystream at egress. S leaves
  // finalization in close order, which is the order of the tags, so it
  // waits in a queue instead of taking more mask_mem cycles.
  beat_note_t           at_read;
  beat_note_t           at_out;
  logic                 tag_read;
  logic                 mask_write;
  logic                 tag_read_q;
  logic [255:0]         mask_read_data;
  logic [127:0]         mask_q;

  assign at_read = line_note[TAG_READ];
  assign at_out = line_note[LINE-1];
  assign tag_read = line_valid[TAG_READ] & at_read.tag;
  assign mask_write = line_valid[LINE-1] & (at_out.tag | at_out.mask);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_read_q <= 1'b0;
    end else begin
      tag_read_q <= tag_read;
    end
  end

  // the tag's mask is loaded once a tag
  logic tag_clk;

  tlee_icg u_tag_gate (
    .clk         (clk),
    .enable      (tag_read_q),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    mask_q <= mask_read_data[127:0];
  end

  // A mask write that meets a tag's read, or finds older writes waiting,
  // waits in a two-entry write buffer. The oldest entry leaves in each
  // cycle without a read. The packer issues no tag whose read meets a full
  // buffer and a new write.
  logic [1:0]           held_count;
  logic [PEER_BITS-1:0] held_peer [2];
  logic [127:0]         held_mask [2];
  logic                 held_leaves;
  logic                 held_joins;
  logic                 held_slot;
  logic                 mem_write;

  assign held_leaves = !tag_read & (held_count != 2'd0);
  assign held_joins = mask_write & (tag_read | (held_count != 2'd0));
  assign held_slot = held_count != {1'b0, held_leaves};
  assign mem_write = !tag_read & ((held_count != 2'd0) | mask_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count <= '0;
    end else begin
      held_count <= held_count + {1'b0, held_joins} - {1'b0, held_leaves};
    end
  end

  always_ff @(posedge clk) begin
    if (mask_write && !held_slot) begin
      held_peer[0] <= at_out.peer;
      held_mask[0] <= out_data[0];
    end else if (held_leaves) begin
      held_peer[0] <= held_peer[1];
      held_mask[0] <= held_mask[1];
    end
    if (mask_write && held_slot) begin
      held_peer[1] <= at_out.peer;
      held_mask[1] <= out_data[0];
    end
  end

  tlee_ram7_64x256 u_mask_mem (
    .clk        (clk),
    .enable     (tag_read | mem_write),
    .write      (mem_write),
    .address    (tag_read ? at_read.peer : (held_count != 2'd0 ? held_peer[0] : at_out.peer)),
    .write_data ({128'd0, held_count != 2'd0 ? held_mask[0] : out_data[0]}),
    .read_data  (mask_read_data)
  );

  held_mask_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    !(mask_write && tag_read && held_count == 2'd2));
  held_mask_not_read: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    !(tag_read && mask_write && at_read.peer == at_out.peer)
    && !(tag_read && held_count != 2'd0 && held_peer[0] == at_read.peer)
    && !(tag_read && held_count == 2'd2 && held_peer[1] == at_read.peer));
  held_count_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    held_count != 2'd3);

  // S queue
  localparam int S_BITS = $clog2(S_QUEUE);

  logic [127:0]         s_queue [S_QUEUE];
  logic [S_BITS-1:0]    s_head;
  logic [S_BITS-1:0]    s_tail;
  logic [S_BITS:0]      s_count;
  logic                 s_pop;

  assign s_pop = line_valid[LINE-1] & at_out.tag;
  assign tag_out = s_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_head <= '0;
      s_tail <= '0;
      s_count <= '0;
    end else begin
      if (s_valid) begin
        s_tail <= s_tail + 1'b1;
      end
      if (s_pop) begin
        s_head <= s_head + 1'b1;
      end
      s_count <= s_count + (S_BITS+1)'(s_valid) - (S_BITS+1)'(s_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (s_valid) begin
      s_queue[s_tail] <= s_data;
    end
  end

  s_in_time: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    s_pop |-> s_count != '0);
  s_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    s_valid |-> s_count < (S_BITS+1)'(S_QUEUE) || s_pop);

  // beat assembly
  logic [1:0][1:0]   kind_next;
  logic [1:0][127:0] data_next;
  logic              sent;

  assign sent = line_valid[LINE-1] & at_out.sent;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      kind_next[h] = EG_EMPTY;
      data_next[h] = '0;
      if (sent && out_valid[h] && out_kind[h] == KIND_DATA) begin
        kind_next[h] = at_out.last[h] ? EG_LAST : EG_DATA;
        data_next[h] = out_data[h];
      end
    end
    if (sent && at_out.tag) begin
      kind_next[0] = EG_TAG;
      data_next[0] = s_queue[s_head] ^ mask_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eg_valid <= 1'b0;
      eg_kind <= '0;
    end else begin
      eg_valid <= sent;
      eg_kind <= {kind_next[1], kind_next[0]};
    end
  end

  // a known peer while nothing is sent, since the note line holds no reset
  always_ff @(posedge clk) begin
    eg_peer <= sent ? at_out.peer : '0;
    eg_data <= {data_next[1], data_next[0]};
  end

  // credits: a credit seen in one cycle can be taken two cycles later
  logic       credit_port;
  logic       credit_near;
  logic       credit_in;
  logic       credit_held;
  logic       ready_seen;
  logic [8:0] credit_base;
  logic [8:0] base_q;
  logic       taken_q;
  logic [8:0] credit_less;

  // eg_credit goes straight into a port register by the north edge, which
  // has no reset so that nothing stands before it
  always_ff @(posedge clk) begin
    credit_port <= eg_credit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= ready_seen | ig_ready;
    end
  end

  // A credit counts once ig_ready has risen after reset. ready_seen already
  // includes ig_ready of the cycle in which the credit came. The port
  // register stands at its pin on the north edge and the packer about
  // 500 um south, so the credit takes a second register near the packer
  // before it reaches the issue choice. After the port register alone the
  // path missed setup by 157 ps after the clock tree and 71 ps after
  // repair at placement.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_near <= 1'b0;
    end else begin
      credit_near <= credit_port & ready_seen;
    end
  end

  assign credit_in = credit_near;

  // The packer's flag is a register from the count before this cycle's
  // take, ORed with the port register's credit. The count keeps its sum and
  // the take apart for a cycle, so that the take only reaches registers.
  assign credit_base = {1'b0, credit_count} + 9'(credit_in) + 9'(credit_refund);
  assign credit_less = base_q - 9'(taken_q);
  assign credit_count = credit_less[8] ? 8'd255 : credit_less[7:0];
  assign credit_available = credit_held | credit_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_held <= 1'b0;
    end else begin
      credit_held <= (credit_base >= 9'd2) | ((credit_base == 9'd1) & !credit_take);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_q <= '0;
      taken_q <= 1'b0;
      credit_overflow <= 1'b0;
    end else begin
      base_q <= credit_base;
      taken_q <= credit_take;
      if (credit_base[8] & (!credit_take | credit_base[0])) begin
        credit_overflow <= 1'b1;
      end else if (clear_errors) begin
        credit_overflow <= 1'b0;
      end
    end
  end

  // every beat sent took one credit at issue
  logic [6:0] credit_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pending <= '0;
    end else begin
      credit_pending <= credit_pending + 7'(credit_take) - 7'(credit_refund) - 7'(eg_valid);
    end
  end

  credit_flag_right: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    credit_available == ((credit_count != 8'd0) | credit_in));
  take_with_credit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking) credit_take |-> credit_available);
  sent_with_credit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking) eg_valid |-> credit_pending != 7'd0);
  credits_in_flight: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    credit_pending <= 7'(EGRESS_LATENCY + 2));

endmodule
