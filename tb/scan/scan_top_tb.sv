module scan_top_tb;
  import tlee_pkg::*;

  logic clk;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  // both clocks shift together, with both resets held off
  trelleborg_lee dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .hclk     (clk),
    .hresetn  (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  scan_shifter #(.CHAINS(SCAN_CHAINS)) u_shifter (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
