package tlee_pkg;

  // size
`ifdef TLEE_UNITS
  localparam int UNITS = `TLEE_UNITS;
`else
  localparam int UNITS = 7;
`endif
  localparam int ROUNDS = 14;
  localparam int SLOT_INTERVAL = (ROUNDS + UNITS - 1) / UNITS;
  localparam int RING_STAGES = 2 * UNITS;
  localparam int RING_CYCLES = 2 * ROUNDS;
  localparam int KEY_WORDS = 4;
  localparam int PARTS = 4;

  // peers and windows
  localparam int PEERS = 64;
  localparam int PEER_BITS = 6;
  localparam int WINDOW_TRANSACTIONS = 16;
  localparam int STAGING_SLOTS = 128;

  // partition timing, in cycles from the slot at the partition's input ports
  localparam int PART_LATENCY = 30;
  localparam int PART_TEXT_OFFSET = 29;
  localparam int PART_PARTIAL_LATENCY = 31;

  // ring positions inside a partition: the unit and lap of the last round,
  // and of the round whose first stage starts the lane's acc_mem read
  localparam int LAP_BITS = 2;
  localparam int FINAL_UNIT = (ROUNDS - 1) % UNITS;
  localparam int FINAL_LAP = (ROUNDS - 1) / UNITS;
  localparam int LANE_READ_UNIT = (ROUNDS - 2) % UNITS;
  localparam int LANE_READ_LAP = (ROUNDS - 2) / UNITS;

  // block timing and credits
  localparam int EGRESS_LATENCY = 44;
  localparam int CREDIT_RETURN = 3;
  // a credit seen on eg_credit in cycle t is taken at the earliest in t + 2
  localparam int CREDIT_SEEN = 2;
  localparam int MIN_CREDITS = EGRESS_LATENCY + CREDIT_SEEN + CREDIT_RETURN;

  // Scan chains. A core chain passes the same chain of every partition and
  // then the top's own clk flops, so the top has one for each partition chain.
  localparam int PART_CHAINS = 4;
  localparam int TOP_CORE_CHAINS = PART_CHAINS;
  localparam int TOP_FABRIC_CHAINS = 1;
  localparam int SCAN_CHAINS = TOP_CORE_CHAINS + TOP_FABRIC_CHAINS;

  // slot kinds on the partition's slot bus
  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_MASK = 2'd1;
  localparam logic [1:0] KIND_FLUSH = 2'd2;

  // lane operations on the partition's slot bus
  localparam logic [1:0] LANE_NONE = 2'd0;
  localparam logic [1:0] LANE_STEP = 2'd1;
  localparam logic [1:0] LANE_RESTART = 2'd2;
  localparam logic [1:0] LANE_CLEAR = 2'd3;

  // slot kinds at egress, two bits per slot
  localparam logic [1:0] EG_EMPTY = 2'd0;
  localparam logic [1:0] EG_DATA = 2'd1;
  localparam logic [1:0] EG_LAST = 2'd2;
  localparam logic [1:0] EG_TAG = 2'd3;

  // key-load targets inside a partition
  localparam logic [3:0] KL_ACC = 4'd15;

  // what travels with a slot through the ring, beside its valid bit
  typedef struct packed {
    logic [LAP_BITS-1:0] lap;
    logic [PEER_BITS-1:0] peer;
    logic [1:0] kind;
    logic [1:0] lane;
    logic emit;
    logic emit_h4;
  } slot_meta_t;

  // round r (1..14) runs in unit (r-1) mod UNITS with key word (r-1) div UNITS
  function automatic int round_unit(input int round);
    return (round - 1) % UNITS;
  endfunction

  function automatic int round_word(input int round);
    return (round - 1) / UNITS;
  endfunction

  // command targets in CMD[3:0]
  localparam logic [3:0] CMD_ROUND_KEY = 4'd0;
  localparam logic [3:0] CMD_IV_K0 = 4'd1;
  localparam logic [3:0] CMD_H1_H2 = 4'd2;
  localparam logic [3:0] CMD_H3 = 4'd3;
  localparam logic [3:0] CMD_H4 = 4'd4;
  localparam logic [3:0] CMD_ENABLE = 4'd5;
  localparam logic [3:0] CMD_DISABLE = 4'd6;
  localparam logic [3:0] CMD_CLEAR_ERRORS = 4'd7;

  // top level: issue calendar. A pair takes a new slot only where unit 0's
  // ring position is free, so each ring position serves one pair in every
  // lap that its slots do not return in.
  localparam int CALENDAR_PERIOD = RING_STAGES * SLOT_INTERVAL;
  localparam int CALENDAR_BITS = $clog2(CALENDAR_PERIOD);
  localparam int CALENDAR_SIZE = 1 << CALENDAR_BITS;

  function automatic int calendar_pair(input int cycle);
    int position;
    int block;
    int offset;
    position = cycle % RING_STAGES;
    block = (cycle / RING_STAGES) % SLOT_INTERVAL;
    offset = SLOT_INTERVAL / 2;
    for (int pair = 0; pair < 2; pair++) begin
      if (RING_STAGES % SLOT_INTERVAL == 0) begin
        if ((position + pair * offset + SLOT_INTERVAL - block) % SLOT_INTERVAL == 0) begin
          return pair;
        end
      end else if (cycle % SLOT_INTERVAL == pair * offset) begin
        return pair;
      end
    end
    return -1;
  endfunction

  function automatic logic [CALENDAR_SIZE-1:0] calendar_serves();
    logic [CALENDAR_SIZE-1:0] result;
    result = '0;
    for (int cycle = 0; cycle < CALENDAR_PERIOD; cycle++) begin
      result[cycle] = calendar_pair(cycle) >= 0;
    end
    return result;
  endfunction

  function automatic logic [CALENDAR_SIZE-1:0] calendar_pairs();
    logic [CALENDAR_SIZE-1:0] result;
    result = '0;
    for (int cycle = 0; cycle < CALENDAR_PERIOD; cycle++) begin
      result[cycle] = calendar_pair(cycle) == 1;
    end
    return result;
  endfunction

  // Cycles from a close's last beat to the next cycle that serves its pair
  // after its F1 beat, at worst over the period. Every partial of the close
  // reaches the top within this span, and finalization collects over it.
  function automatic int close_span();
    int worst;
    int first;
    int pair;
    worst = 0;
    for (int cycle = 0; cycle < CALENDAR_PERIOD; cycle++) begin
      pair = calendar_pair(cycle);
      first = 0;
      if (pair >= 0) begin
        for (int step = 1; step < 2 * CALENDAR_PERIOD; step++) begin
          if (first == 0 && calendar_pair((cycle + step) % CALENDAR_PERIOD) == 1 - pair) begin
            first = step;
          end else if (first != 0 && calendar_pair((cycle + step) % CALENDAR_PERIOD) == pair) begin
            worst = (step > worst) ? step : worst;
            break;
          end
        end
      end
    end
    return worst;
  endfunction

  localparam logic [CALENDAR_SIZE-1:0] CALENDAR_SERVES = calendar_serves();
  localparam logic [CALENDAR_SIZE-1:0] CALENDAR_PAIRS = calendar_pairs();

  // top level: cycles after the packer's choice. The slot bus leaves the
  // top in SLOT_CYCLE, partition p samples it spine_down(p) stages later,
  // and its outputs climb spine_up(p) stages, so every round trip is
  // SPINE_TRIP. Partition 3 is three stages down and two up, so that no
  // stage spans more than two partition pitches.
  localparam int SPINE_TRIP = PARTS + 1;

  function automatic int spine_down(input int part);
    return part == PARTS - 1 ? PARTS - 1 : part + 1;
  endfunction

  function automatic int spine_up(input int part);
    return SPINE_TRIP - spine_down(part);
  endfunction
  localparam int EGRESS_CYCLE = EGRESS_LATENCY - 1;
  localparam int SLOT_CYCLE = EGRESS_CYCLE - PART_LATENCY - SPINE_TRIP;
  localparam int TEXT_CYCLE = SLOT_CYCLE + PART_TEXT_OFFSET;
  localparam int PARTIAL_CYCLE = SLOT_CYCLE + SPINE_TRIP + PART_PARTIAL_LATENCY;
  localparam int COUNTER_READ_CYCLE = SLOT_CYCLE - 4;
  localparam int STAGING_READ_CYCLE = TEXT_CYCLE - 2;

  // top level: windows and closes
  localparam int ROWS = STAGING_SLOTS;
  localparam int ROW_BITS = $clog2(ROWS);
  localparam int IDLE_CLOSE_CYCLES = 256;
  localparam int HALF_ROW_WAIT = 128;
  localparam int CLOSE_SPAN = close_span();

  // Finalization has one multiplier, which takes three cycles a close, and
  // two collection sides. A side holds a close from the cycle before its
  // first partial to its last product read, and may be loaded again in that
  // last cycle, so a side comes back every CLOSE_SPAN + 3 cycles.
  localparam int FINAL_PRODUCTS = 3;
  localparam int FINAL_SIDES = 2;
  localparam int SIDE_REUSE = CLOSE_SPAN + 3;
  localparam int SIDE_GAP = (SIDE_REUSE + FINAL_SIDES - 1) / FINAL_SIDES;
  localparam int CLOSE_GAP = SIDE_GAP > FINAL_PRODUCTS ? SIDE_GAP : FINAL_PRODUCTS;
  localparam int TAG_QUEUE = 16;
  localparam int COUNT_BITS = 17;

  // A tag beat reads mask_mem two cycles before egress and a tag or mask
  // beat writes it at egress through a one-entry buffer, so a mask beat,
  // and below 7 units a tag beat, issues at least TAG_GAP cycles after a
  // tag or mask beat.
  localparam int TAG_GAP = 2;

  // the longest that a ready tag gives way to data beats and closes
  localparam int TAG_HOLD = 16;

  // finalization: the partials of a close are at the top in its first
  // CLOSE_SPAN + 1 cycles from PARTIAL_CYCLE, products start in FRAME_CYCLE,
  // and S is in the egress queue from FINAL_S_CYCLE on, before the tag's
  // mask is read at EGRESS_CYCLE - 2
  localparam int RECORD_CYCLE = COUNTER_READ_CYCLE + 3;
  localparam int FRAME_CYCLE = PARTIAL_CYCLE + CLOSE_SPAN + 1;
  localparam int FINAL_S_CYCLE = FRAME_CYCLE + 11;
  localparam int TAG_WAIT = FINAL_S_CYCLE - (EGRESS_CYCLE - 2);

  // S waits at egress for its tag. A close is counted from its choice to
  // its tag at egress, about 65 cycles, so at one close every 3 cycles the
  // queue needs more than 21 places.
  localparam int S_QUEUE = 32;

  // a staging row holds positions 2m (even) and 2m + 1 (odd) of one peer
  typedef struct packed {
    logic even;
    logic odd;
    logic even_last;
    logic odd_last;
    logic close_before;
  } row_flags_t;

  // lowest set bit of 64, in two levels of eight
  function automatic logic [5:0] first_set64(input logic [63:0] value);
    logic [7:0] group_any;
    logic [7:0] group_first;
    logic [7:0] chosen;
    logic [7:0] member_first;
    logic [2:0] group;
    logic [2:0] member;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |value[8*g +: 8];
    end

    // each bit is first when no lower bit is set, from an OR tree of its own
    for (int g = 0; g < 8; g++) begin
      group_first[g] = group_any[g] & ~|(group_any & ((8'd1 << g) - 8'd1));
    end
    chosen = '0;
    for (int g = 0; g < 8; g++) begin
      chosen = chosen | ({8{group_first[g]}} & value[8*g +: 8]);
    end
    for (int b = 0; b < 8; b++) begin
      member_first[b] = chosen[b] & ~|(chosen & ((8'd1 << b) - 8'd1));
    end

    group = '0;
    member = '0;
    for (int i = 0; i < 8; i++) begin
      group = group | ({3{group_first[i]}} & 3'(i));
      member = member | ({3{member_first[i]}} & 3'(i));
    end
    return {group, member};
  endfunction

  // a beat as the packer hands it on, one slot per half
  typedef struct packed {
    logic                 valid;
    logic [PEER_BITS-1:0] peer;
    logic                 pair;
    logic [1:0]           slot;
    logic [1:0][1:0]      kind;
    logic [1:0][1:0]      lane;
    logic [1:0]           emit;
    logic [1:0]           emit_h4;
    logic [1:0]           data;
    logic [1:0]           fresh;
    logic [1:0]           ends;
    logic                 tag;
    logic                 tag_next;
    logic                 mask;
    logic                 close;
    logic [1:0]           close_last;
    logic [3:0]           close_lanes;
  } beat_t;

  // what egress needs of a beat
  typedef struct packed {
    logic                 sent;
    logic                 tag;
    logic                 mask;
    logic [1:0]           last;
    logic [PEER_BITS-1:0] peer;
  } beat_note_t;

endpackage
