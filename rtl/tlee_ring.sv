module tlee_ring
  import tlee_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // new slot, from the partition's input register
  input  logic         new_valid,
  input  slot_meta_t   new_meta,
  input  logic [127:0] new_block,

  // slot after its last round, with the keystream
  output logic         exit_valid,
  output slot_meta_t   exit_meta,
  output logic [127:0] exit_keystream,

  // slot entering the last-but-one round, for the lane's acc_mem read
  output logic         tap_valid,
  output slot_meta_t   tap_meta,

  // round-key write
  input  logic         key_load,
  input  logic [3:0]   key_target,
  input  logic [PEER_BITS-1:0] key_peer,
  input  logic [1:0]   key_word,
  input  logic [127:0] key_data,
  output logic         key_written
);

  // checks begin with the first reset, because a random start state can
  // begin with the synchronized reset already released
  logic checking = 1'b0;

  always @(posedge clk)
    if (rst_n === 1'b0)
      checking <= 1'b1;

  logic         unit_valid [UNITS];
  slot_meta_t   unit_meta [UNITS];
  logic [127:0] unit_in [UNITS];
  logic [127:0] unit_out [UNITS];
  logic         first_valid [UNITS];
  slot_meta_t   first_meta [UNITS];
  logic         second_valid [UNITS];
  slot_meta_t   second_meta [UNITS];
  logic [UNITS-1:0] unit_written;

  logic         returning;
  slot_meta_t   returning_meta;

  // a slot leaves the ring after the unit that runs its last round
  function automatic logic finished(input int unit, input slot_meta_t meta);
    return unit == FINAL_UNIT && meta.lap == LAP_BITS'(FINAL_LAP);
  endfunction

  // unit 0 takes a new slot or one coming round for its next lap
  assign returning = second_valid[UNITS-1] && !finished(UNITS - 1, second_meta[UNITS-1]);

  always_comb begin
    returning_meta = second_meta[UNITS-1];
    returning_meta.lap = second_meta[UNITS-1].lap + 1'b1;
  end

  assign unit_valid[0] = new_valid | returning;
  assign unit_meta[0] = new_valid ? new_meta : returning_meta;
  assign unit_in[0] = new_valid ? new_block : unit_out[UNITS-1];

  for (genvar unit = 1; unit < UNITS; unit++) begin : g_link
    assign unit_valid[unit] = second_valid[unit-1] && !finished(unit - 1, second_meta[unit-1]);
    assign unit_meta[unit] = second_meta[unit-1];
    assign unit_in[unit] = unit_out[unit-1];
  end

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    logic write;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first_valid[unit] <= 1'b0;
        second_valid[unit] <= 1'b0;
      end else begin
        first_valid[unit] <= unit_valid[unit];
        second_valid[unit] <= first_valid[unit];
      end
    end

    always_ff @(posedge clk) begin
      first_meta[unit] <= unit_meta[unit];
      second_meta[unit] <= first_meta[unit];
    end

    // a key is written only while no slot enters the unit, whose read it would take
    assign write = key_load && key_target == 4'(unit) && !unit_valid[unit];
    assign unit_written[unit] = write;

    tlee_round_unit u_round (
      .clk            (clk),
      .state_in       (unit_in[unit]),
      .final_round    (first_valid[unit] && finished(unit, first_meta[unit])),
      .key_read       (unit_valid[unit]),
      .key_write      (write),
      .key_address    (write ? {key_peer, key_word} : {unit_meta[unit].peer, unit_meta[unit].lap}),
      .key_write_data (key_data),
      .state_out      (unit_out[unit])
    );
  end

  assign key_written = |unit_written;

  assign exit_valid = second_valid[FINAL_UNIT] && second_meta[FINAL_UNIT].lap == LAP_BITS'(FINAL_LAP);
  assign exit_meta = second_meta[FINAL_UNIT];
  assign exit_keystream = unit_out[FINAL_UNIT];

  assign tap_valid = first_valid[LANE_READ_UNIT] && first_meta[LANE_READ_UNIT].lap == LAP_BITS'(LANE_READ_LAP);
  assign tap_meta = first_meta[LANE_READ_UNIT];

  // the calendar keeps new slots off positions that are still in use
  new_meets_returning: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking) !(new_valid && returning));

endmodule
