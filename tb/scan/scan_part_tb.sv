module scan_part_tb;
  import tlee_pkg::*;

  logic clk;
  logic scan_en;
  logic [PART_CHAINS-1:0] scan_in;
  logic [PART_CHAINS-1:0] scan_out;

  tlee_part dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  scan_shifter #(.CHAINS(PART_CHAINS)) u_shifter (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
