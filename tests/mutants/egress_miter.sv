// Egress as it is against egress with survivor 99 or its control, behind
// the core reset as the top gives it and a note that asks for nothing once
// that reset has been low at two edges in a row (packer_note_check.v).
module tlee_egress_miter
  import tlee_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            ig_ready,
  input  logic            clear_errors,
  input  logic            note_valid,
  input  beat_note_t      note,
  input  logic [1:0]      out_valid,
  input  logic [1:0][1:0] out_kind,
  input  logic [1:0][127:0] out_data,
  input  logic            s_valid,
  input  logic [127:0]    s_data,
  input  logic            eg_credit,
  input  logic            credit_take,
  input  logic            credit_refund,
  input  logic [255:0]    mem_read_data,
  output logic            differ
);

  localparam int PORT_BITS = 1 + 1 + 8 + 1 + 1 + PEER_BITS + 4 + 256 + 1 + 1 + PEER_BITS + 256;

  logic       core_rst_n;
  logic       low_last = 1'b0;
  logic       low_twice = 1'b0;
  beat_note_t packer_note;
  logic [PORT_BITS-1:0] golden_ports;
  logic [PORT_BITS-1:0] changed_ports;

  tlee_reset_held u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .held_rst_n (core_rst_n)
  );

  always_ff @(posedge clk) begin
    low_last <= !core_rst_n;
    low_twice <= low_last & !core_rst_n;
  end

  always_comb begin
    packer_note = note;
    if (low_twice) begin
      packer_note.sent = 1'b0;
      packer_note.tag = 1'b0;
      packer_note.mask = 1'b0;
    end
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic                 tag_out;
    logic                 credit_available;
    logic [7:0]           credit_count;
    logic                 credit_overflow;
    logic                 eg_valid;
    logic [PEER_BITS-1:0] eg_peer;
    logic [3:0]           eg_kind;
    logic [255:0]         eg_data;
    logic                 mem_enable;
    logic                 mem_write_pin;
    logic [PEER_BITS-1:0] mem_address;
    logic [255:0]         mem_write_data;

    if (copy == 0) begin : g_golden
      tlee_egress_golden u_egress (.*, .rst_n (core_rst_n), .note (packer_note));
    end else begin : g_changed
      tlee_egress_changed u_egress (.*, .rst_n (core_rst_n), .note (packer_note));
    end
  end

  assign golden_ports = {g_copy[0].tag_out, g_copy[0].credit_available, g_copy[0].credit_count,
                         g_copy[0].credit_overflow, g_copy[0].eg_valid, g_copy[0].eg_peer,
                         g_copy[0].eg_kind, g_copy[0].eg_data, g_copy[0].mem_enable,
                         g_copy[0].mem_write_pin, g_copy[0].mem_address, g_copy[0].mem_write_data};
  assign changed_ports = {g_copy[1].tag_out, g_copy[1].credit_available, g_copy[1].credit_count,
                          g_copy[1].credit_overflow, g_copy[1].eg_valid, g_copy[1].eg_peer,
                          g_copy[1].eg_kind, g_copy[1].eg_data, g_copy[1].mem_enable,
                          g_copy[1].mem_write_pin, g_copy[1].mem_address, g_copy[1].mem_write_data};
  assign differ = golden_ports != changed_ports;

endmodule
