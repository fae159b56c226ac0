module tlee_status_cross (
  input  logic        hclk,
  input  logic        hresetn_sync,
  input  logic        refresh,
  output logic        stale,
  output logic [63:0] status_enabled,
  output logic [63:0] status_idle,
  output logic [31:0] status_dropped,
  output logic [7:0]  status_credits,
  output logic        status_credit_overflow,
  output logic        status_ingress_error,
  output logic        status_core_ready,
  output logic [63:0] next_enabled,
  output logic [63:0] next_idle,
  output logic [31:0] next_dropped,
  output logic [7:0]  next_credits,
  output logic        next_credit_overflow,
  output logic        next_ingress_error,
  output logic        next_core_ready,

  input  logic        clk,
  input  logic        scan_en,
  input  logic [63:0] peer_enabled,
  input  logic [63:0] peer_idle,
  input  logic [31:0] dropped_count,
  input  logic [7:0]  credit_count,
  input  logic        credit_overflow,
  input  logic        ingress_error,
  input  logic        core_ready
);

  localparam int SNAPSHOT_BITS = 64 + 64 + 32 + 8 + 3;

  logic [3:0]               timer;
  logic                     snapshot_request;
  logic                     snapshot_ack_sync;
  logic                     round_due;
  logic                     round_start;
  logic                     copy;
  logic                     fresh_round;
  logic                     copy_enable;
  logic                     copy_clk;
  logic [SNAPSHOT_BITS-1:0] copy_next;
  logic [SNAPSHOT_BITS-1:0] held;
  logic                     snapshot_request_sync;
  logic                     snapshot_ack;
  logic                     capture;
  logic                     capture_clk;
  logic [SNAPSHOT_BITS-1:0] captured;

  // hclk side, one round every 16 cycles or at once after a command
  assign round_due = (timer == 4'd15) | (stale & !fresh_round);
  assign round_start = !snapshot_request & !snapshot_ack_sync & round_due;
  assign copy = snapshot_request & snapshot_ack_sync;

  always_ff @(posedge hclk) begin
    if (!hresetn_sync) begin
      timer <= 4'd15;
    end else if (round_start) begin
      timer <= 4'd0;
    end else if (timer != 4'd15) begin
      timer <= timer + 4'd1;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn_sync) begin
      snapshot_request <= 1'b0;
    end else if (round_start) begin
      snapshot_request <= 1'b1;
    end else if (copy) begin
      snapshot_request <= 1'b0;
    end
  end

  tlee_sync u_ack_sync (
    .clk      (hclk),
    .data_in  (snapshot_ack),
    .data_out (snapshot_ack_sync)
  );

  // a finished command marks the copy stale until a round that started
  // after it has been copied, so that busy falls only with fresh status
  always_ff @(posedge hclk) begin
    if (!hresetn_sync) begin
      stale <= 1'b0;
      fresh_round <= 1'b0;
    end else begin
      if (round_start) begin
        fresh_round <= stale | refresh;
      end else if (copy) begin
        fresh_round <= 1'b0;
      end
      if (refresh) begin
        stale <= 1'b1;
      end else if (copy & fresh_round) begin
        stale <= 1'b0;
      end
    end
  end

  // hclk copy, cleared by hresetn
  assign copy_enable = copy | !hresetn_sync;
  assign copy_next = hresetn_sync ? captured : '0;

  tlee_icg u_copy_icg (
    .clk         (hclk),
    .enable      (copy_enable),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    held <= copy_next;
  end

  assign {status_core_ready, status_ingress_error, status_credit_overflow, status_credits, status_dropped, status_idle, status_enabled} = held;

  // The bus registers its read data a cycle ahead, so it takes the values
  // that the copy holds after this edge. The snapshot is stable whenever
  // the copy is enabled, as for the copy itself.
  assign {next_core_ready, next_ingress_error, next_credit_overflow, next_credits, next_dropped, next_idle, next_enabled} = copy_enable ? copy_next : held;

  // clk side, without reset so that status is copied through a core reset
  tlee_sync u_request_sync (
    .clk      (clk),
    .data_in  (snapshot_request),
    .data_out (snapshot_request_sync)
  );

  assign capture = snapshot_request_sync & !snapshot_ack;

  always_ff @(posedge clk) begin
    snapshot_ack <= snapshot_request_sync;
  end

  tlee_icg u_capture_icg (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured <= {core_ready, ingress_error, credit_overflow, credit_count, dropped_count, peer_idle, peer_enabled};
  end

  // checks
  // The capture clock runs on every edge in shift, and $past sees the shift
  // for a cycle after scan_en falls. The enable takes its own $past, since
  // the four-state simulator infers no clock for one inside disable iff.
  held_snapshot: assert property (@(posedge clk)
    scan_en === 1'b0 && $past(scan_en) === 1'b0 && snapshot_ack && $past(snapshot_ack) |-> $stable(captured));

endmodule
