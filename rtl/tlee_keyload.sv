module tlee_keyload
  import tlee_pkg::*;
(
  input  logic         clk,
  input  logic         core_rst_n,

  input  logic         cmd_start,
  input  logic [3:0]   cmd_target,
  input  logic [3:0]   cmd_round,
  input  logic [5:0]   cmd_peer,
  input  logic [255:0] cmd_load,
  input  logic [5:0]   cmd_key_peer,
  input  logic [127:0] cmd_key_load,
  output logic         cmd_done,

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
  input  logic [63:0]  peer_idle,
  input  logic [63:0]  peer_enabled
);

  typedef enum logic [1:0] {
    IDLE,
    HOLE,
    WAIT,
    ENABLE
  } state_t;

  state_t     state;
  logic       key_write;
  logic       iv_write;
  logic       hpow_write;
  logic       enable_cmd;
  logic       disable_cmd;
  logic       clear_cmd;
  logic [3:0] round_index;
  logic       write_done_in;
  logic       write_seen;
  logic       hole_seen;
  logic       write_finish;
  logic       enable_finish;
  logic       other_finish;
  logic [63:0] iv_fresh;

  // command decode
  assign key_write = (cmd_target == CMD_ROUND_KEY) | (cmd_target == CMD_H4);
  assign iv_write = (cmd_target == CMD_IV_K0);
  assign hpow_write = (cmd_target == CMD_H1_H2) | (cmd_target == CMD_H3);
  assign enable_cmd = (cmd_target == CMD_ENABLE);
  assign disable_cmd = (cmd_target == CMD_DISABLE);
  assign clear_cmd = (cmd_target == CMD_CLEAR_ERRORS);
  assign round_index = cmd_round - 4'd1;

  // write buses
  assign kl_peer = cmd_key_peer;
  assign kl_data = cmd_key_load;
  assign iv_wr_peer = cmd_peer;
  assign iv_wr_data = {32'd0, cmd_load[223:0]};
  assign hpow_wr_peer = cmd_peer;
  assign hpow_wr_data = {high_zero ? 128'd0 : cmd_load[255:128], cmd_load[127:0]};
  assign peer_select = cmd_peer;

  // the memory select and the zeroed half of H^3 are decoded once, at the
  // start, since they fan out over the whole write bus
  logic high_zero;

  always_ff @(posedge clk) begin
    if (cmd_start) begin
      kl_target <= (cmd_target == CMD_H4) ? KL_ACC : 4'(round_index % UNITS);
      kl_word <= (cmd_target == CMD_H4) ? 2'd0 : 2'(round_index / UNITS);
      hpow_wr_sel <= (cmd_target == CMD_H3);
      high_zero <= (cmd_target == CMD_H3);
    end
  end

  // completion
  assign write_done_in = (key_write & kl_done_all) | (iv_write & iv_wr_done) | (hpow_write & hpow_wr_done);
  assign write_finish = (state == WAIT) & (write_seen | write_done_in) & (hole_seen | hole_done);
  // an enable of a peer that is already enabled completes with no effect
  assign enable_finish = (state == ENABLE) & (peer_idle[cmd_peer] | peer_enabled[cmd_peer]);
  assign other_finish = (state == IDLE) & cmd_start & !key_write & !iv_write & !hpow_write & !enable_cmd;
  assign cmd_done = write_finish | enable_finish | other_finish;

  // sequence
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state <= IDLE;
      kl_valid <= 1'b0;
      hole_req <= 1'b0;
      iv_wr_valid <= 1'b0;
      hpow_wr_valid <= 1'b0;
      peer_enable_valid <= 1'b0;
      peer_disable_valid <= 1'b0;
      clear_errors <= 1'b0;
      write_seen <= 1'b0;
      hole_seen <= 1'b0;
    end else begin
      kl_valid <= 1'b0;
      hole_req <= 1'b0;
      peer_enable_valid <= 1'b0;
      peer_disable_valid <= 1'b0;
      clear_errors <= 1'b0;

      if (iv_wr_done) begin
        iv_wr_valid <= 1'b0;
      end
      if (hpow_wr_done) begin
        hpow_wr_valid <= 1'b0;
      end
      if (write_done_in) begin
        write_seen <= 1'b1;
      end
      if (hole_done) begin
        hole_seen <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (cmd_start) begin
            write_seen <= 1'b0;
            hole_seen <= hpow_write;
            kl_valid <= key_write;
            iv_wr_valid <= iv_write;
            hpow_wr_valid <= hpow_write;
            peer_disable_valid <= disable_cmd;
            clear_errors <= clear_cmd;
            if (key_write | iv_write) begin
              state <= HOLE;
            end else if (hpow_write) begin
              state <= WAIT;
            end else if (enable_cmd) begin
              state <= ENABLE;
            end
          end
        end
        HOLE: begin
          hole_req <= 1'b1;
          state <= WAIT;
        end
        WAIT: begin
          if (write_finish) begin
            state <= IDLE;
          end
        end
        ENABLE: begin
          if (enable_finish) begin
            peer_enable_valid <= !peer_enabled[cmd_peer] & iv_fresh[cmd_peer];
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // an enable needs an iv loaded since the last enable or core reset, so a
  // replayed or repeated enable can never restart a window sequence on a used iv
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      iv_fresh <= '0;
    end else if (iv_write & write_finish) begin
      iv_fresh[cmd_peer] <= 1'b1;
    end else if (peer_enable_valid) begin
      iv_fresh[peer_select] <= 1'b0;
    end
  end

endmodule
