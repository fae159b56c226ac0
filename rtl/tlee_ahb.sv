module tlee_ahb
  import tlee_pkg::*;
(
  input  logic         hclk,
  input  logic         hresetn_sync,
  input  logic         scan_en,

  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  output logic         cmd_write,
  output logic [3:0]   cmd_target,
  output logic [3:0]   cmd_round,
  output logic [5:0]   cmd_peer,
  output logic [255:0] load_data,
  input  logic         cmd_busy,
  input  logic         status_stale,

  input  logic [63:0]  status_enabled,
  input  logic [63:0]  status_idle,
  input  logic [31:0]  status_dropped,
  input  logic [7:0]   status_credits,
  input  logic         status_credit_overflow,
  input  logic         status_ingress_error,
  input  logic         status_core_ready,
  input  logic [63:0]  next_enabled,
  input  logic [63:0]  next_idle,
  input  logic [31:0]  next_dropped,
  input  logic [7:0]   next_credits,
  input  logic         next_credit_overflow,
  input  logic         next_ingress_error,
  input  logic         next_core_ready
);

  localparam logic [31:0] ID_VALUE = 32'h7EE0_0001;

  // word offsets
  localparam logic [4:0] WORD_CMD = 5'd8;
  localparam logic [4:0] WORD_STATUS = 5'd9;
  localparam logic [4:0] WORD_ENABLED_LO = 5'd10;
  localparam logic [4:0] WORD_ENABLED_HI = 5'd11;
  localparam logic [4:0] WORD_IDLE_LO = 5'd12;
  localparam logic [4:0] WORD_IDLE_HI = 5'd13;
  localparam logic [4:0] WORD_DROPPED = 5'd14;
  localparam logic [4:0] WORD_CREDITS = 5'd15;
  localparam logic [4:0] WORD_ID = 5'd16;

  logic        transfer;
  logic        mapped;
  logic        write_pending;
  logic        read_pending;
  logic [4:0]  word_index;
  logic        busy;
  logic        write_load;
  logic        write_cmd;
  logic [7:0]  load_enable;
  logic [7:0]  load_clk;
  logic [3:0]  new_target;
  logic [3:0]  new_round;
  logic [5:0]  new_peer;
  logic        round_valid;
  logic        target_valid;
  logic        cmd_overrun;
  logic        cmd_error;
  logic        overrun_next;
  logic        error_next;
  logic        read_next;
  logic [31:0] read_value;
  logic [31:0] read_data;
  logic        read_status;

  // low in reset and for the two synchronizer cycles after it
  assign ahb_hreadyout = hresetn_sync;
  assign ahb_hresp = 1'b0;

  // address phase
  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign mapped = (ahb_hsize == 3'd2) & (ahb_haddr[15:7] == 9'd0) & (ahb_haddr[1:0] == 2'd0) & (ahb_haddr[6:2] <= WORD_ID);

  always_ff @(posedge hclk) begin
    if (!hresetn_sync) begin
      write_pending <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      write_pending <= transfer & mapped & ahb_hwrite;
      read_pending <= transfer & mapped & !ahb_hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (transfer) begin
      word_index <= ahb_haddr[6:2];
    end
  end

  // data phase writes
  assign busy = cmd_busy | status_stale;
  assign write_load = write_pending & (word_index < WORD_CMD);
  assign write_cmd = write_pending & (word_index == WORD_CMD);

  assign new_target = ahb_hwdata[3:0];
  assign new_round = ahb_hwdata[7:4];
  assign new_peer = ahb_hwdata[13:8];
  assign round_valid = (new_round >= 4'd1) & (new_round <= 4'(ROUNDS));
  assign target_valid = (new_target <= CMD_CLEAR_ERRORS) & ((new_target != CMD_ROUND_KEY) | round_valid);
  assign cmd_write = write_cmd & !busy & target_valid;

  // load buffer, kept through both resets
  for (genvar word = 0; word < 8; word++) begin : load_words
    logic [31:0] value;

    assign load_enable[word] = write_load & (word_index[2:0] == 3'(word)) & !busy;

    tlee_icg u_icg (
      .clk         (hclk),
      .enable      (load_enable[word]),
      .test_enable (scan_en),
      .gated_clk   (load_clk[word])
    );

    always_ff @(posedge load_clk[word]) begin
      value <= ahb_hwdata;
    end

    assign load_data[32 * word +: 32] = value;
  end

  // command register, kept through both resets
  always_ff @(posedge hclk) begin
    if (cmd_write) begin
      cmd_target <= new_target;
      cmd_round <= new_round;
      cmd_peer <= new_peer;
    end
  end

  // sticky error bits
  always_comb begin
    overrun_next = cmd_overrun;
    error_next = cmd_error;
    if (cmd_write && new_target == CMD_CLEAR_ERRORS) begin
      overrun_next = 1'b0;
      error_next = 1'b0;
    end else begin
      if ((write_load | write_cmd) & busy) begin
        overrun_next = 1'b1;
      end
      if (write_cmd & !busy & !target_valid) begin
        error_next = 1'b1;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn_sync) begin
      cmd_overrun <= 1'b0;
      cmd_error <= 1'b0;
    end else begin
      cmd_overrun <= overrun_next;
      cmd_error <= error_next;
    end
  end

  // Read data is registered at the end of the address phase, from the
  // values that the status copy and error bits take at that edge, so the
  // data phase drives the bus from a register. Busy comes from the command
  // crossing's synchronizer and is added in the data phase.
  assign read_next = transfer & mapped & !ahb_hwrite;

  always_comb begin
    case (ahb_haddr[6:2])
      WORD_STATUS:     read_value = {26'd0, next_core_ready, next_ingress_error, next_credit_overflow, error_next, overrun_next, 1'b0};
      WORD_ENABLED_LO: read_value = next_enabled[31:0];
      WORD_ENABLED_HI: read_value = next_enabled[63:32];
      WORD_IDLE_LO:    read_value = next_idle[31:0];
      WORD_IDLE_HI:    read_value = next_idle[63:32];
      WORD_DROPPED:    read_value = next_dropped;
      WORD_CREDITS:    read_value = {24'd0, next_credits};
      WORD_ID:         read_value = ID_VALUE;
      default:         read_value = 32'd0;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn_sync) begin
      read_data <= '0;
      read_status <= 1'b0;
    end else begin
      read_data <= read_next ? read_value : 32'd0;
      read_status <= read_next & (ahb_haddr[6:2] == WORD_STATUS);
    end
  end

  assign ahb_hrdata = {read_data[31:1], read_data[0] | (read_status & busy)};

  // checks begin with the first reset, because a random start state can
  // begin with the synchronized reset already released
  logic checking = 1'b0;

  always @(posedge hclk)
    if (hresetn_sync === 1'b0)
      checking <= 1'b1;

  read_registered: assert property (@(posedge hclk) disable iff (hresetn_sync !== 1'b1 || !checking)
    ahb_hrdata == (!read_pending ? 32'd0
                  : word_index == WORD_STATUS ? {26'd0, status_core_ready, status_ingress_error, status_credit_overflow, cmd_error, cmd_overrun, busy}
                  : word_index == WORD_ENABLED_LO ? status_enabled[31:0]
                  : word_index == WORD_ENABLED_HI ? status_enabled[63:32]
                  : word_index == WORD_IDLE_LO ? status_idle[31:0]
                  : word_index == WORD_IDLE_HI ? status_idle[63:32]
                  : word_index == WORD_DROPPED ? status_dropped
                  : word_index == WORD_CREDITS ? {24'd0, status_credits}
                  : word_index == WORD_ID ? ID_VALUE
                  : 32'd0));

endmodule
