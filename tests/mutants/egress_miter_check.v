// Both copies start from a core reset held for the first 8 cycles, and no
// port of either may differ after that.
module tlee_egress_miter_check (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         ig_ready,
  input  wire         clear_errors,
  input  wire         note_valid,
  input  wire [10:0]  note,
  input  wire [1:0]   out_valid,
  input  wire [3:0]   out_kind,
  input  wire [255:0] out_data,
  input  wire         s_valid,
  input  wire [127:0] s_data,
  input  wire         eg_credit,
  input  wire         credit_take,
  input  wire         credit_refund,
  input  wire [255:0] mem_read_data
);

  wire      differ;
  reg [3:0] age = 4'd0;

  tlee_egress_miter u_miter (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .ig_ready      (ig_ready),
    .clear_errors  (clear_errors),
    .note_valid    (note_valid),
    .note          (note),
    .out_valid     (out_valid),
    .out_kind      (out_kind),
    .out_data      (out_data),
    .s_valid       (s_valid),
    .s_data        (s_data),
    .eg_credit     (eg_credit),
    .credit_take   (credit_take),
    .credit_refund (credit_refund),
    .mem_read_data (mem_read_data),
    .differ        (differ)
  );

  always @(posedge clk) begin
    if (age != 4'd15) begin
      age <= age + 4'd1;
    end
  end

  always @* begin
    if (age < 4'd8) begin
      assume (!rst_n);
    end else begin
      assert (!differ);
    end
  end

endmodule
