module trelleborg_lee
  import tlee_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic                   ig_valid,
  output logic                   ig_ready,
  input  logic [PEER_BITS-1:0]   ig_peer,
  input  logic [255:0]           ig_data,
  input  logic [1:0]             ig_slots,
  input  logic                   ig_last,
  input  logic                   ig_close,

  output logic                   eg_valid,
  output logic [PEER_BITS-1:0]   eg_peer,
  output logic [3:0]             eg_kind,
  output logic [255:0]           eg_data,
  input  logic                   eg_credit,

  input  logic                   ahb_hsel,
  input  logic [15:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [2:0]             ahb_hburst,
  input  logic [3:0]             ahb_hprot,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic [31:0]            ahb_hrdata
);

  logic core_rst_n;

  tlee_sync u_core_reset_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_rst_n)
  );

  // Each partition has a synchronizer of its own beside it, which also
  // resets the spine's registers there. The regions may leave reset a cycle
  // apart, which is safe because the synchronized reset lasts at least three
  // cycles and nothing is sent in the first cycles after it.
  logic part_rst_n [PARTS];

  for (genvar p = 0; p < PARTS; p++) begin : g_reset
    tlee_sync u_part_reset_sync (
      .clk      (clk),
      .data_in  (rst_n),
      .data_out (part_rst_n[p])
    );
  end

  // fabric side
  logic                 kl_valid;
  logic [3:0]           kl_target;
  logic [PEER_BITS-1:0] kl_peer;
  logic [1:0]           kl_word;
  logic [127:0]         kl_data;
  logic                 kl_done_all;
  logic                 hole_req;
  logic                 hole_done;
  logic                 iv_wr_valid;
  logic [PEER_BITS-1:0] iv_wr_peer;
  logic [255:0]         iv_wr_data;
  logic                 iv_wr_done;
  logic                 hpow_wr_valid;
  logic                 hpow_wr_sel;
  logic [PEER_BITS-1:0] hpow_wr_peer;
  logic [255:0]         hpow_wr_data;
  logic                 hpow_wr_done;
  logic                 peer_enable_valid;
  logic                 peer_disable_valid;
  logic [PEER_BITS-1:0] peer_select;
  logic                 clear_errors;
  logic [PEERS-1:0]     peer_enabled;
  logic [PEERS-1:0]     peer_idle;
  logic [31:0]          dropped_count;
  logic [7:0]           credit_count;
  logic                 credit_overflow;
  logic                 ingress_error;
  logic                 core_ready;

  tlee_fabric u_fabric (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hburst         (ahb_hburst),
    .ahb_hprot          (ahb_hprot),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .kl_valid           (kl_valid),
    .kl_target          (kl_target),
    .kl_peer            (kl_peer),
    .kl_word            (kl_word),
    .kl_data            (kl_data),
    .kl_done_all        (kl_done_all),
    .hole_req           (hole_req),
    .hole_done          (hole_done),
    .iv_wr_valid        (iv_wr_valid),
    .iv_wr_peer         (iv_wr_peer),
    .iv_wr_data         (iv_wr_data),
    .iv_wr_done         (iv_wr_done),
    .hpow_wr_valid      (hpow_wr_valid),
    .hpow_wr_sel        (hpow_wr_sel),
    .hpow_wr_peer       (hpow_wr_peer),
    .hpow_wr_data       (hpow_wr_data),
    .hpow_wr_done       (hpow_wr_done),
    .peer_enable_valid  (peer_enable_valid),
    .peer_disable_valid (peer_disable_valid),
    .peer_select        (peer_select),
    .clear_errors       (clear_errors),
    .peer_enabled       (peer_enabled),
    .peer_idle          (peer_idle),
    .dropped_count      (dropped_count),
    .credit_count       (credit_count),
    .credit_overflow    (credit_overflow),
    .ingress_error      (ingress_error),
    .core_ready         (core_ready)
  );

  // ingress and staging
  logic                 init_done;
  logic [1:0]           stage_write_enable;
  logic [ROW_BITS-1:0]  stage_write_row [2];
  logic [127:0]         stage_write_data [2];
  logic [1:0]           stage_read_enable;
  logic [ROW_BITS-1:0]  stage_read_row;
  logic [127:0]         stage_read_data [2];
  logic                 free_valid;
  logic [ROW_BITS-1:0]  free_row;
  logic                 pop_valid;
  logic [PEER_BITS-1:0] pop_peer;
  logic [PEERS-1:0]     pop_hot;
  logic [ROW_BITS-1:0]  pop_row;
  logic                 clear_valid;
  logic [PEER_BITS-1:0] clear_peer;
  logic [PEERS-1:0]     rows_one;
  logic [PEERS-1:0]     rows_two;
  row_flags_t           head_flags [PEERS];
  logic                 pop_seq;
  logic                 close_start;
  logic [PEER_BITS-1:0] closing_peer;
  row_flags_t           close_flags;
  logic [PEERS-1:0]     peer_quiet;
  logic [PEERS-1:0]     peer_settled;
  logic                 tag_out;

  assign core_ready = init_done;

  tlee_ingress u_ingress (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .init_done          (init_done),
    .ig_valid           (ig_valid),
    .ig_ready           (ig_ready),
    .ig_peer            (ig_peer),
    .ig_data            (ig_data),
    .ig_slots           (ig_slots),
    .ig_last            (ig_last),
    .ig_close           (ig_close),
    .peer_enable_valid  (peer_enable_valid),
    .peer_disable_valid (peer_disable_valid),
    .peer_select        (peer_select),
    .clear_errors       (clear_errors),
    .stage_write_enable (stage_write_enable),
    .stage_write_row    (stage_write_row),
    .stage_write_data   (stage_write_data),
    .free_valid         (free_valid),
    .free_row           (free_row),
    .pop_valid          (pop_valid),
    .pop_peer           (pop_peer),
    .pop_hot            (pop_hot),
    .pop_seq            (pop_seq),
    .pop_row            (pop_row),
    .close_start        (close_start),
    .close_peer         (closing_peer),
    .close_flags        (close_flags),
    .clear_valid        (clear_valid),
    .clear_peer         (clear_peer),
    .rows_one           (rows_one),
    .rows_two           (rows_two),
    .head_flags         (head_flags),
    .peer_quiet         (peer_quiet),
    .peer_settled       (peer_settled),
    .peer_enabled       (peer_enabled),
    .dropped_count      (dropped_count),
    .ingress_error      (ingress_error)
  );

  tlee_staging u_staging (
    .clk          (clk),
    .write_enable (stage_write_enable),
    .write_row    (stage_write_row),
    .write_data   (stage_write_data),
    .read_enable  (stage_read_enable),
    .read_row     ('{stage_read_row, stage_read_row}),
    .read_data    (stage_read_data)
  );

  // packer
  logic       credit_available;
  logic       credit_take;
  logic       credit_refund;
  beat_t      beat;
  logic       note_valid;
  beat_note_t note;

  tlee_packer u_packer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .rows_one          (rows_one),
    .rows_two          (rows_two),
    .head_flags        (head_flags),
    .close_flags       (close_flags),
    .peer_quiet        (peer_quiet),
    .peer_settled      (peer_settled),
    .tag_out           (tag_out),
    .pop_valid         (pop_valid),
    .pop_peer          (pop_peer),
    .pop_hot           (pop_hot),
    .pop_seq           (pop_seq),
    .close_start       (close_start),
    .close_peer        (closing_peer),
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

  // counter blocks
  logic                  root_pair;
  logic [PEER_BITS-1:0]  root_peer;
  logic [1:0]            root_valid;
  logic [1:0][1:0]       root_kind;
  logic [1:0][1:0]       root_lane;
  logic [1:0]            root_emit;
  logic [1:0]            root_emit_h4;
  logic [1:0][127:0]     root_cb;
  logic                  close_valid;
  logic [PEER_BITS-1:0]  close_peer;
  logic [1:0]            close_last;
  logic [3:0]            close_lanes;
  logic [COUNT_BITS-1:0] close_count;

  tlee_ctrblk u_ctrblk (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .init_done    (init_done),
    .beat         (beat),
    .iv_wr_valid  (iv_wr_valid),
    .iv_wr_peer   (iv_wr_peer),
    .iv_wr_data   (iv_wr_data),
    .iv_wr_done   (iv_wr_done),
    .root_pair    (root_pair),
    .root_peer    (root_peer),
    .root_valid   (root_valid),
    .root_kind    (root_kind),
    .root_lane    (root_lane),
    .root_emit    (root_emit),
    .root_emit_h4 (root_emit_h4),
    .root_cb      (root_cb),
    .close_valid  (close_valid),
    .close_peer   (close_peer),
    .close_last   (close_last),
    .close_lanes  (close_lanes),
    .close_count  (close_count)
  );

  // spine and partitions
  logic                 slot_valid [PARTS];
  logic [PEER_BITS-1:0] slot_peer [PARTS];
  logic [1:0]           slot_kind [PARTS];
  logic [1:0]           slot_lane [PARTS];
  logic                 slot_emit [PARTS];
  logic                 slot_emit_h4 [PARTS];
  logic [127:0]         slot_cb [PARTS];
  logic [127:0]         text_data [PARTS];
  logic                 out_valid [PARTS];
  logic [1:0]           out_kind [PARTS];
  logic [127:0]         out_data [PARTS];
  logic                 part_valid [PARTS];
  logic [PEER_BITS-1:0] part_peer [PARTS];
  logic [127:0]         part_data [PARTS];
  logic                 part_kl_valid [PARTS];
  logic [3:0]           part_kl_target [PARTS];
  logic [PEER_BITS-1:0] part_kl_peer [PARTS];
  logic [1:0]           part_kl_word [PARTS];
  logic [127:0]         part_kl_data [PARTS];
  logic                 part_kl_done [PARTS];
  logic [1:0]           top_out_valid;
  logic [1:0][1:0]      top_out_kind;
  logic [1:0][127:0]    top_out_data;
  logic [1:0]           top_part_valid;
  logic [1:0]           top_part_pair;
  logic [1:0][PEER_BITS-1:0] top_part_peer;
  logic [1:0][127:0]    top_part_data;

  tlee_spine u_spine (
    .clk               (clk),
    .part_rst_n        (part_rst_n),
    .scan_en           (scan_en),
    .root_pair         (root_pair),
    .root_peer         (root_peer),
    .root_valid        (root_valid),
    .root_kind         (root_kind),
    .root_lane         (root_lane),
    .root_emit         (root_emit),
    .root_emit_h4      (root_emit_h4),
    .root_cb           (root_cb),
    .stage_read_data   (stage_read_data),
    .slot_valid        (slot_valid),
    .slot_peer         (slot_peer),
    .slot_kind         (slot_kind),
    .slot_lane         (slot_lane),
    .slot_emit         (slot_emit),
    .slot_emit_h4      (slot_emit_h4),
    .slot_cb           (slot_cb),
    .text_data         (text_data),
    .out_valid         (out_valid),
    .out_kind          (out_kind),
    .out_data          (out_data),
    .part_valid        (part_valid),
    .part_peer         (part_peer),
    .part_data         (part_data),
    .kl_valid          (part_kl_valid),
    .kl_target         (part_kl_target),
    .kl_peer           (part_kl_peer),
    .kl_word           (part_kl_word),
    .kl_data           (part_kl_data),
    .kl_done           (part_kl_done),
    .top_out_valid     (top_out_valid),
    .top_out_kind      (top_out_kind),
    .top_out_data      (top_out_data),
    .top_part_valid    (top_part_valid),
    .top_part_pair     (top_part_pair),
    .top_part_peer     (top_part_peer),
    .top_part_data     (top_part_data),
    .south_kl_valid    (kl_valid),
    .south_kl_target   (kl_target),
    .south_kl_peer     (kl_peer),
    .south_kl_word     (kl_word),
    .south_kl_data     (kl_data),
    .south_kl_done_all (kl_done_all)
  );

  // scan chains through the partitions, from u_part3 in the south to u_part0
  logic [PART_CHAINS-1:0] part_scan_out [PARTS];
  logic [PART_CHAINS-1:0] part_scan_link [PARTS-1];

  // A chain passes a register between two partitions, as every other
  // partition bus does, so that each partition keeps its own port budget.
  always_ff @(posedge clk) begin
    for (int part = 0; part < PARTS - 1; part++) begin
      part_scan_link[part] <= part_scan_out[part + 1];
    end
  end

  tlee_part u_part0 (
    .clk          (clk),
    .rst_n        (part_rst_n[0]),
    .scan_en      (scan_en),
    .scan_in      (part_scan_link[0]),
    .scan_out     (part_scan_out[0]),
    .slot_valid   (slot_valid[0]),
    .slot_peer    (slot_peer[0]),
    .slot_kind    (slot_kind[0]),
    .slot_lane    (slot_lane[0]),
    .slot_emit    (slot_emit[0]),
    .slot_emit_h4 (slot_emit_h4[0]),
    .slot_cb      (slot_cb[0]),
    .text_data    (text_data[0]),
    .out_valid    (out_valid[0]),
    .out_peer     (),
    .out_kind     (out_kind[0]),
    .out_data     (out_data[0]),
    .part_valid   (part_valid[0]),
    .part_peer    (part_peer[0]),
    .part_data    (part_data[0]),
    .kl_valid     (part_kl_valid[0]),
    .kl_target    (part_kl_target[0]),
    .kl_peer      (part_kl_peer[0]),
    .kl_word      (part_kl_word[0]),
    .kl_data      (part_kl_data[0]),
    .kl_done      (part_kl_done[0])
  );

  tlee_part u_part1 (
    .clk          (clk),
    .rst_n        (part_rst_n[1]),
    .scan_en      (scan_en),
    .scan_in      (part_scan_link[1]),
    .scan_out     (part_scan_out[1]),
    .slot_valid   (slot_valid[1]),
    .slot_peer    (slot_peer[1]),
    .slot_kind    (slot_kind[1]),
    .slot_lane    (slot_lane[1]),
    .slot_emit    (slot_emit[1]),
    .slot_emit_h4 (slot_emit_h4[1]),
    .slot_cb      (slot_cb[1]),
    .text_data    (text_data[1]),
    .out_valid    (out_valid[1]),
    .out_peer     (),
    .out_kind     (out_kind[1]),
    .out_data     (out_data[1]),
    .part_valid   (part_valid[1]),
    .part_peer    (part_peer[1]),
    .part_data    (part_data[1]),
    .kl_valid     (part_kl_valid[1]),
    .kl_target    (part_kl_target[1]),
    .kl_peer      (part_kl_peer[1]),
    .kl_word      (part_kl_word[1]),
    .kl_data      (part_kl_data[1]),
    .kl_done      (part_kl_done[1])
  );

  tlee_part u_part2 (
    .clk          (clk),
    .rst_n        (part_rst_n[2]),
    .scan_en      (scan_en),
    .scan_in      (part_scan_link[2]),
    .scan_out     (part_scan_out[2]),
    .slot_valid   (slot_valid[2]),
    .slot_peer    (slot_peer[2]),
    .slot_kind    (slot_kind[2]),
    .slot_lane    (slot_lane[2]),
    .slot_emit    (slot_emit[2]),
    .slot_emit_h4 (slot_emit_h4[2]),
    .slot_cb      (slot_cb[2]),
    .text_data    (text_data[2]),
    .out_valid    (out_valid[2]),
    .out_peer     (),
    .out_kind     (out_kind[2]),
    .out_data     (out_data[2]),
    .part_valid   (part_valid[2]),
    .part_peer    (part_peer[2]),
    .part_data    (part_data[2]),
    .kl_valid     (part_kl_valid[2]),
    .kl_target    (part_kl_target[2]),
    .kl_peer      (part_kl_peer[2]),
    .kl_word      (part_kl_word[2]),
    .kl_data      (part_kl_data[2]),
    .kl_done      (part_kl_done[2])
  );

  tlee_part u_part3 (
    .clk          (clk),
    .rst_n        (part_rst_n[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[PART_CHAINS-1:0]),
    .scan_out     (part_scan_out[3]),
    .slot_valid   (slot_valid[3]),
    .slot_peer    (slot_peer[3]),
    .slot_kind    (slot_kind[3]),
    .slot_lane    (slot_lane[3]),
    .slot_emit    (slot_emit[3]),
    .slot_emit_h4 (slot_emit_h4[3]),
    .slot_cb      (slot_cb[3]),
    .text_data    (text_data[3]),
    .out_valid    (out_valid[3]),
    .out_peer     (),
    .out_kind     (out_kind[3]),
    .out_data     (out_data[3]),
    .part_valid   (part_valid[3]),
    .part_peer    (part_peer[3]),
    .part_data    (part_data[3]),
    .kl_valid     (part_kl_valid[3]),
    .kl_target    (part_kl_target[3]),
    .kl_peer      (part_kl_peer[3]),
    .kl_word      (part_kl_word[3]),
    .kl_data      (part_kl_data[3]),
    .kl_done      (part_kl_done[3])
  );

  // The core chains enter at the south partition and leave u_part0 towards
  // scan_out. The top's own flops are stitched into them after synthesis,
  // between u_part0 and scan_out, and into the fabric chain.
  assign scan_out[PART_CHAINS-1:0] = part_scan_out[0];
  assign scan_out[SCAN_CHAINS-1:PART_CHAINS] = '0;

  // tag finalization and egress
  logic                 s_valid;
  logic [127:0]         s_data;

  tlee_final u_final (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .close_valid   (close_valid),
    .close_peer    (close_peer),
    .close_last    (close_last),
    .close_lanes   (close_lanes),
    .close_count   (close_count),
    .part_valid    (top_part_valid),
    .part_pair     (top_part_pair),
    .part_peer     (top_part_peer),
    .part_data     (top_part_data),
    .hpow_wr_valid (hpow_wr_valid),
    .hpow_wr_sel   (hpow_wr_sel),
    .hpow_wr_peer  (hpow_wr_peer),
    .hpow_wr_data  (hpow_wr_data),
    .hpow_wr_done  (hpow_wr_done),
    .s_valid       (s_valid),
    .s_data        (s_data)
  );

  tlee_egress u_egress (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .ig_ready         (ig_ready),
    .clear_errors     (clear_errors),
    .note_valid       (note_valid),
    .note             (note),
    .out_valid        (top_out_valid),
    .out_kind         (top_out_kind),
    .out_data         (top_out_data),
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

  // a staging row is never read in the cycle that writes it
  // checks begin with the first reset, because a random start state can
  // begin with the synchronized reset already released
  logic checking = 1'b0;

  always @(posedge clk)
    if (core_rst_n === 1'b0)
      checking <= 1'b1;

  staging_row_hazard: assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || !checking)
    !(stage_read_enable[0] && stage_write_enable[0] && stage_read_row == stage_write_row[0])
    && !(stage_read_enable[1] && stage_write_enable[1] && stage_read_row == stage_write_row[1]));

endmodule
