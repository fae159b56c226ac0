// A low pulse of any length on rst_n reaches the unit as a low of at least
// RESET_CYCLES cycles, so that every run the checker finds keeps the
// Interface's minimum core reset.
module tlee_reset_held #(
  parameter int RESET_CYCLES = 4
) (
  input  logic clk,
  input  logic rst_n,
  output logic held_rst_n
);

  logic [RESET_CYCLES-2:0] history;

  always_ff @(posedge clk) begin
    history <= {history[RESET_CYCLES-3:0], rst_n};
  end

  assign held_rst_n = rst_n & (&history);

endmodule
