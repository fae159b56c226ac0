module tlee_fabric (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  output logic         kl_valid,
  output logic [3:0]   kl_target,
  output logic [5:0]   kl_peer,
  output logic [1:0]   kl_word,
  output logic [127:0] kl_data,
  input  logic         kl_done_all,
  output logic         hole_req,
  input  logic         hole_done,
  output logic         iv_wr_valid,
  output logic [5:0]   iv_wr_peer,
  output logic [255:0] iv_wr_data,
  input  logic         iv_wr_done,
  output logic         hpow_wr_valid,
  output logic         hpow_wr_sel,
  output logic [5:0]   hpow_wr_peer,
  output logic [255:0] hpow_wr_data,
  input  logic         hpow_wr_done,
  output logic         peer_enable_valid,
  output logic         peer_disable_valid,
  output logic [5:0]   peer_select,
  output logic         clear_errors,

  input  logic [63:0]  peer_enabled,
  input  logic [63:0]  peer_idle,
  input  logic [31:0]  dropped_count,
  input  logic [7:0]   credit_count,
  input  logic         credit_overflow,
  input  logic         ingress_error,
  input  logic         core_ready
);

  logic         hresetn_sync;
  logic         cmd_write;
  logic [3:0]   cmd_target;
  logic [3:0]   cmd_round;
  logic [5:0]   cmd_peer;
  logic [255:0] load_data;
  logic         cmd_busy;
  logic         cmd_finished;
  logic         status_stale;
  logic [63:0]  status_enabled;
  logic [63:0]  status_idle;
  logic [31:0]  status_dropped;
  logic [7:0]   status_credits;
  logic         status_credit_overflow;
  logic         status_ingress_error;
  logic         status_core_ready;
  logic [63:0]  next_enabled;
  logic [63:0]  next_idle;
  logic [31:0]  next_dropped;
  logic [7:0]   next_credits;
  logic         next_credit_overflow;
  logic         next_ingress_error;
  logic         next_core_ready;
  logic         core_cmd_start;
  logic [3:0]   core_target;
  logic [3:0]   core_round;
  logic [5:0]   core_peer;
  logic [255:0] core_load;
  logic [5:0]   core_key_peer;
  logic [127:0] core_key_load;
  logic         core_cmd_done;

  tlee_sync u_hreset_sync (
    .clk      (hclk),
    .data_in  (hresetn),
    .data_out (hresetn_sync)
  );

  tlee_ahb u_ahb (
    .hclk                   (hclk),
    .hresetn_sync           (hresetn_sync),
    .scan_en                (scan_en),
    .ahb_hsel               (ahb_hsel),
    .ahb_haddr              (ahb_haddr),
    .ahb_htrans             (ahb_htrans),
    .ahb_hwrite             (ahb_hwrite),
    .ahb_hsize              (ahb_hsize),
    .ahb_hwdata             (ahb_hwdata),
    .ahb_hready             (ahb_hready),
    .ahb_hreadyout          (ahb_hreadyout),
    .ahb_hresp              (ahb_hresp),
    .ahb_hrdata             (ahb_hrdata),
    .cmd_write              (cmd_write),
    .cmd_target             (cmd_target),
    .cmd_round              (cmd_round),
    .cmd_peer               (cmd_peer),
    .load_data              (load_data),
    .cmd_busy               (cmd_busy),
    .status_stale           (status_stale),
    .status_enabled         (status_enabled),
    .status_idle            (status_idle),
    .status_dropped         (status_dropped),
    .status_credits         (status_credits),
    .status_credit_overflow (status_credit_overflow),
    .status_ingress_error   (status_ingress_error),
    .status_core_ready      (status_core_ready),
    .next_enabled           (next_enabled),
    .next_idle              (next_idle),
    .next_dropped           (next_dropped),
    .next_credits           (next_credits),
    .next_credit_overflow   (next_credit_overflow),
    .next_ingress_error     (next_ingress_error),
    .next_core_ready        (next_core_ready)
  );

  tlee_cmd_cross u_cmd_cross (
    .hclk           (hclk),
    .hresetn_sync   (hresetn_sync),
    .cmd_write      (cmd_write),
    .cmd_target     (cmd_target),
    .cmd_round      (cmd_round),
    .cmd_peer       (cmd_peer),
    .load_data      (load_data),
    .cmd_busy       (cmd_busy),
    .cmd_finished   (cmd_finished),
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .core_ready     (core_ready),
    .scan_en        (scan_en),
    .core_cmd_start (core_cmd_start),
    .core_target    (core_target),
    .core_round     (core_round),
    .core_peer      (core_peer),
    .core_load      (core_load),
    .core_key_peer  (core_key_peer),
    .core_key_load  (core_key_load),
    .core_cmd_done  (core_cmd_done)
  );

  tlee_status_cross u_status_cross (
    .hclk                   (hclk),
    .hresetn_sync           (hresetn_sync),
    .refresh                (cmd_finished),
    .stale                  (status_stale),
    .status_enabled         (status_enabled),
    .status_idle            (status_idle),
    .status_dropped         (status_dropped),
    .status_credits         (status_credits),
    .status_credit_overflow (status_credit_overflow),
    .status_ingress_error   (status_ingress_error),
    .status_core_ready      (status_core_ready),
    .next_enabled           (next_enabled),
    .next_idle              (next_idle),
    .next_dropped           (next_dropped),
    .next_credits           (next_credits),
    .next_credit_overflow   (next_credit_overflow),
    .next_ingress_error     (next_ingress_error),
    .next_core_ready        (next_core_ready),
    .clk                    (clk),
    .scan_en                (scan_en),
    .peer_enabled           (peer_enabled),
    .peer_idle              (peer_idle),
    .dropped_count          (dropped_count),
    .credit_count           (credit_count),
    .credit_overflow        (credit_overflow),
    .ingress_error          (ingress_error),
    .core_ready             (core_ready)
  );

  tlee_keyload u_keyload (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .cmd_start          (core_cmd_start),
    .cmd_target         (core_target),
    .cmd_round          (core_round),
    .cmd_peer           (core_peer),
    .cmd_load           (core_load),
    .cmd_key_peer       (core_key_peer),
    .cmd_key_load       (core_key_load),
    .cmd_done           (core_cmd_done),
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
    .peer_idle          (peer_idle),
    .peer_enabled       (peer_enabled)
  );

endmodule
