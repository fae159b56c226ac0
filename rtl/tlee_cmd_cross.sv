module tlee_cmd_cross (
  input  logic         hclk,
  input  logic         hresetn_sync,
  input  logic         cmd_write,
  input  logic [3:0]   cmd_target,
  input  logic [3:0]   cmd_round,
  input  logic [5:0]   cmd_peer,
  input  logic [255:0] load_data,
  output logic         cmd_busy,
  output logic         cmd_finished,

  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         core_ready,
  input  logic         scan_en,
  output logic         core_cmd_start,
  output logic [3:0]   core_target,
  output logic [3:0]   core_round,
  output logic [5:0]   core_peer,
  output logic [255:0] core_load,
  output logic [5:0]   core_key_peer,
  output logic [127:0] core_key_load,
  input  logic         core_cmd_done
);

  logic       request;
  logic       ack_sync;
  logic       active_sync;
  logic       core_down_sync;
  logic       request_sync;
  logic       acknowledge;
  logic       running;
  logic       active;
  logic       core_down;
  logic [3:0] settle_count;
  logic       settled;
  logic       start;
  logic       finish;
  logic       running_next;
  logic       acknowledge_next;
  logic       copy_clk;

  // hclk side
  tlee_sync u_ack_sync (
    .clk      (hclk),
    .data_in  (acknowledge),
    .data_out (ack_sync)
  );

  tlee_sync u_active_sync (
    .clk      (hclk),
    .data_in  (active),
    .data_out (active_sync)
  );

  tlee_sync u_core_down_sync (
    .clk      (hclk),
    .data_in  (core_down),
    .data_out (core_down_sync)
  );

  // keep the request through hresetn alone, so that a command in progress
  // still completes. hresetn drops it only while the core is in reset or
  // initializing, which is also what clears it at power-on.
  always_ff @(posedge hclk) begin
    if (!hresetn_sync && core_down_sync) begin
      request <= 1'b0;
    end else if (cmd_write) begin
      request <= 1'b1;
    end else if (ack_sync) begin
      request <= 1'b0;
    end
  end

  assign cmd_busy = request | active_sync;
  assign cmd_finished = request & ack_sync & hresetn_sync;

  // clk side
  tlee_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  always_ff @(posedge clk) begin
    core_down <= !(core_rst_n && core_ready);
  end

  // hold commands for 15 cycles after the core comes up, so that a request
  // that hresetn cleared while core_down was still high is seen low here
  // before it could start.
  always_ff @(posedge clk) begin
    if (core_down) begin
      settle_count <= 4'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  assign settled = (settle_count == 4'd15);
  assign start = request_sync & !acknowledge & !running & settled & core_rst_n;
  assign finish = running & core_cmd_done & core_rst_n;

  assign running_next = core_rst_n & (start | (running & !core_cmd_done));

  // no reset on the acknowledge, so that a core reset after the command
  // finished does not run it again
  assign acknowledge_next = (acknowledge & request_sync) | finish;

  always_ff @(posedge clk) begin
    running <= running_next;
    acknowledge <= acknowledge_next;
    active <= running_next | acknowledge_next;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_cmd_start <= 1'b0;
    end else begin
      core_cmd_start <= start;
    end
  end

  // copy of the held fields
  tlee_icg u_copy_icg (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  // The memories at the north and the key-load spine at the south each
  // take their own copy of the peer and the load, so that neither is a
  // long wire.
  always_ff @(posedge copy_clk) begin
    core_target <= cmd_target;
    core_round <= cmd_round;
    core_peer <= cmd_peer;
    core_load <= load_data;
    core_key_peer <= cmd_peer;
    core_key_load <= load_data[127:0];
  end

  // checks
  // checks begin with each side's first reset, because a random start
  // state can begin with the synchronized resets already released
  logic checking_fabric = 1'b0;
  logic checking_core = 1'b0;

  always @(posedge hclk)
    if (hresetn_sync === 1'b0)
      checking_fabric <= 1'b1;

  always @(posedge clk)
    if (core_rst_n === 1'b0)
      checking_core <= 1'b1;

  held_fields: assert property (@(posedge hclk) disable iff (!checking_fabric)
    scan_en === 1'b0 && $past(scan_en) === 1'b0 && request && $past(request) |-> $stable({cmd_target, cmd_round, cmd_peer, load_data}));

  write_when_idle: assert property (@(posedge hclk) disable iff (!checking_fabric) cmd_write |-> !cmd_busy);

  ack_held: assert property (@(posedge clk) disable iff (!checking_core) acknowledge && request_sync |=> acknowledge);

  done_once: assert property (@(posedge clk) disable iff (!checking_core) finish |-> !acknowledge);

endmodule
