module tlee_final
  import tlee_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // close records, RECORD_CYCLE after the close
  input  logic                  close_valid,
  input  logic [PEER_BITS-1:0]  close_peer,
  input  logic [1:0]            close_last,
  input  logic [3:0]            close_lanes,
  input  logic [COUNT_BITS-1:0] close_count,

  // partials at the top, by half
  input  logic [1:0]            part_valid,
  input  logic [1:0]            part_pair,
  input  logic [1:0][PEER_BITS-1:0] part_peer,
  input  logic [1:0][127:0]     part_data,

  // hash powers from the fabric
  input  logic                  hpow_wr_valid,
  input  logic                  hpow_wr_sel,
  input  logic [PEER_BITS-1:0]  hpow_wr_peer,
  input  logic [255:0]          hpow_wr_data,
  output logic                  hpow_wr_done,

  // S of a window, in close order
  output logic                  s_valid,
  output logic [127:0]          s_data
);

  // checks begin with the first reset, because a random start state can
  // begin with the synchronized reset already released
  logic checking = 1'b0;

  always @(posedge clk)
    if (rst_n === 1'b0)
      checking <= 1'b1;

  // S = (Y4 xor L) H xor Y3 xor X2 H^3 xor X1 H^2, where lane weights follow
  // the window's last slot and Y3, Y4 come with H^4 applied

  localparam int WAIT = PARTIAL_CYCLE - RECORD_CYCLE;
  localparam int FRAME_AGE = FRAME_CYCLE - PARTIAL_CYCLE - 1;
  localparam int RECORDS = 16;
  localparam int AGE_BITS = 4;

  typedef struct packed {
    logic [PEER_BITS-1:0]  peer;
    logic [1:0]            last;
    logic [3:0]            lanes;
    logic [COUNT_BITS-1:0] count;
  } record_t;

  // records wait here until their partials arrive
  record_t          records [RECORDS];
  logic [3:0]       record_head;
  logic [3:0]       record_tail;
  logic [WAIT-1:0]  arrival;
  logic             collect_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_head <= '0;
      record_tail <= '0;
      arrival <= '0;
    end else begin
      arrival <= {arrival[WAIT-2:0], close_valid};
      if (close_valid) begin
        record_tail <= record_tail + 4'd1;
      end
      if (collect_start) begin
        record_head <= record_head + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close_valid) begin
      records[record_tail] <= '{peer: close_peer, last: close_last, lanes: close_lanes, count: close_count};
    end
  end

  assign collect_start = arrival[WAIT-1];

  // the record that starts collecting next is read a cycle ahead
  record_t next_record;

  always_ff @(posedge clk) begin
    next_record <= records[record_head];
  end

  // two collection sides, used by closes in turn
  logic                 side_turn;
  logic [1:0]           side_busy;
  logic [AGE_BITS-1:0]  side_age [2];
  logic [1:0]           side_open;
  record_t              side_record [2];
  logic [3:0]           side_seen [2];
  logic [127:0]         side_a [2];
  logic [127:0]         side_y3 [2];
  logic [127:0]         side_x2 [2];
  logic [127:0]         side_x1 [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_turn <= 1'b0;
      side_busy <= 2'b00;
    end else begin
      if (collect_start) begin
        side_turn <= !side_turn;
      end
      for (int k = 0; k < 2; k++) begin
        if (collect_start && side_turn == 1'(k)) begin
          side_busy[k] <= 1'b1;
          side_age[k] <= '0;
        end else if (side_busy[k]) begin
          side_age[k] <= side_age[k] + 1'b1;
          if (side_age[k] == AGE_BITS'(FRAME_AGE + 1)) begin
            side_busy[k] <= 1'b0;
          end
        end
      end
    end
  end

  // The open flag of each side is registered from the cycle before, because
  // it selects every partial register of the side. A side stops
  // collecting when the next close starts, since a close begins only after
  // the last reserved beat of the one before.
  logic collect_next;
  logic turn_next;

  assign collect_next = arrival[WAIT-2];
  assign turn_next = collect_start ? !side_turn : side_turn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_open <= 2'b00;
    end else begin
      for (int k = 0; k < 2; k++) begin
        logic busy_next;
        logic [AGE_BITS-1:0] age_next;
        busy_next = (collect_start && side_turn == 1'(k))
                  || (side_busy[k] && side_age[k] != AGE_BITS'(FRAME_AGE + 1));
        age_next = (collect_start && side_turn == 1'(k)) ? '0 : side_age[k] + 1'b1;
        side_open[k] <= (collect_next && turn_next == 1'(k))
                     || (busy_next && age_next < AGE_BITS'(CLOSE_SPAN) && !collect_next);
      end
    end
  end

  // partials: partition r has weight ((last - r) mod 4) + 1
  for (genvar k = 0; k < 2; k++) begin : g_side
    logic    load;
    logic    open;
    record_t rec;
    logic [127:0] a_next;
    logic [127:0] y3_next;
    logic [127:0] x2_next;
    logic [127:0] x1_next;
    logic [3:0]   seen_next;

    // A side is loaded with its record and cleared in the cycle before its
    // first partial, so that collecting needs no start select. At a close
    // every 3 cycles that is the cycle of the side's last product read for
    // the close before, which still takes the old values.
    assign rec = side_record[k];
    assign open = side_open[k];

    always_comb begin
      a_next = side_a[k];
      y3_next = side_y3[k];
      x2_next = side_x2[k];
      x1_next = side_x1[k];
      seen_next = side_seen[k];
      for (int h = 0; h < 2; h++) begin
        logic [1:0] part;
        logic [1:0] distance;
        part = {part_pair[h], 1'(h)};
        distance = rec.last - part;
        if (open && part_valid[h]) begin
          seen_next[part] = 1'b1;
          case (distance)
            2'd0: x1_next = part_data[h];
            2'd1: x2_next = part_data[h];
            2'd2: y3_next = part_data[h];
            default: a_next = a_next ^ part_data[h];
          endcase
        end
      end
    end

    // The load select is registered a cycle ahead, with a copy for each
    // 64 bits of the partials, because it fans out to every register of
    // the side.
    logic       load_ahead;
    logic [7:0] load_copy;

    assign load_ahead = arrival[WAIT-3] && (collect_next ? !turn_next : turn_next) == 1'(k);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        load <= 1'b0;
        load_copy <= '0;
      end else begin
        load <= load_ahead;
        load_copy <= {8{load_ahead}};
      end
    end

    logic gated_clk;

    tlee_icg u_gate (
      .clk         (clk),
      .enable      (open | load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    record_t      record_q;
    logic [127:0] a_q;
    logic [127:0] y3_q;
    logic [127:0] x2_q;
    logic [127:0] x1_q;
    logic [3:0]   seen_q;

    always_ff @(posedge gated_clk) begin
      if (load) begin
        record_q <= next_record;
        seen_q <= '0;
      end else begin
        seen_q <= seen_next;
      end
    end

    always_ff @(posedge gated_clk) begin
      for (int half = 0; half < 2; half++) begin
        a_q[64 * half +: 64] <= load_copy[half] ? (half == 0 ? 64'(next_record.count) << 7 : 64'd0) : a_next[64 * half +: 64];
        y3_q[64 * half +: 64] <= load_copy[2 + half] ? 64'd0 : y3_next[64 * half +: 64];
        x2_q[64 * half +: 64] <= load_copy[4 + half] ? 64'd0 : x2_next[64 * half +: 64];
        x1_q[64 * half +: 64] <= load_copy[6 + half] ? 64'd0 : x1_next[64 * half +: 64];
      end
    end

    assign side_record[k] = record_q;
    assign side_a[k] = a_q;
    assign side_y3[k] = y3_q;
    assign side_x2[k] = x2_q;
    assign side_x1[k] = x1_q;
    assign side_seen[k] = seen_q;

    load_registered: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
      load == (collect_next && turn_next == 1'(k)) && load_copy == {8{load}});
    side_flags_right: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
      open == ((collect_start && side_turn == 1'(k))
               || (side_busy[k] && side_age[k] < AGE_BITS'(CLOSE_SPAN) && !collect_start)));
    load_after_reads: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
      load |-> !open && (!side_busy[k] || side_age[k] == AGE_BITS'(FRAME_AGE + 1)));
    weight4_before_read: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
      open && side_busy[k] && side_age[k] >= AGE_BITS'(FRAME_AGE - 1)
      |-> !(part_valid[0] && 2'(rec.last - {part_pair[0], 1'b0}) == 2'd3)
          && !(part_valid[1] && 2'(rec.last - {part_pair[1], 1'b1}) == 2'd3));
    partial_of_close: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
      open |-> (!part_valid[0] || part_peer[0] == rec.peer) && (!part_valid[1] || part_peer[1] == rec.peer));
    partials_complete: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
      side_busy[k] && side_age[k] == AGE_BITS'(CLOSE_SPAN) |-> side_seen[k] == side_record[k].lanes);
  end

  stray_partial: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    (|part_valid) |-> g_side[0].open || g_side[1].open);

  // hpow_mem0 {H^2, H} and hpow_mem1 {128'd0, H^3}, read for each close
  // and written from the fabric in other cycles
  logic                 read0;
  logic                 read1;
  logic [PEER_BITS-1:0] read0_peer;
  logic [PEER_BITS-1:0] read1_peer;
  logic                 write0;
  logic                 write1;
  logic [255:0]         hpow0_data;
  logic [255:0]         hpow1_data;
  logic [127:0]         power1;
  logic [127:0]         power2;
  logic [127:0]         power3;
  logic                 read0_q;
  logic                 read1_q;

  always_comb begin
    read0 = 1'b0;
    read1 = 1'b0;
    read0_peer = side_record[0].peer;
    read1_peer = side_record[0].peer;
    for (int k = 0; k < 2; k++) begin
      if (side_busy[k] && side_age[k] == AGE_BITS'(FRAME_AGE - 3)) begin
        read0 = 1'b1;
        read0_peer = side_record[k].peer;
      end
      if (side_busy[k] && side_age[k] == AGE_BITS'(FRAME_AGE - 2)) begin
        read1 = 1'b1;
        read1_peer = side_record[k].peer;
      end
    end
  end

  assign write0 = hpow_wr_valid & !hpow_wr_sel & !read0 & !hpow_wr_done;
  assign write1 = hpow_wr_valid & hpow_wr_sel & !read1 & !hpow_wr_done;

  tlee_ram7_64x256 u_hpow_mem0 (
    .clk        (clk),
    .enable     (read0 | write0),
    .write      (write0),
    .address    (write0 ? hpow_wr_peer : read0_peer),
    .write_data (hpow_wr_data),
    .read_data  (hpow0_data)
  );

  tlee_ram7_64x256 u_hpow_mem1 (
    .clk        (clk),
    .enable     (read1 | write1),
    .write      (write1),
    .address    (write1 ? hpow_wr_peer : read1_peer),
    .write_data (hpow_wr_data),
    .read_data  (hpow1_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hpow_wr_done <= 1'b0;
      read0_q <= 1'b0;
      read1_q <= 1'b0;
    end else begin
      hpow_wr_done <= write0 | write1;
      read0_q <= read0;
      read1_q <= read1;
    end
  end

  logic power01_clk;
  logic power3_clk;

  tlee_icg u_power01_gate (
    .clk         (clk),
    .enable      (read0_q),
    .test_enable (scan_en),
    .gated_clk   (power01_clk)
  );

  tlee_icg u_power3_gate (
    .clk         (clk),
    .enable      (read1_q),
    .test_enable (scan_en),
    .gated_clk   (power3_clk)
  );

  always_ff @(posedge power01_clk) begin
    power1 <= hpow0_data[127:0];
    power2 <= hpow0_data[255:128];
  end

  always_ff @(posedge power3_clk) begin
    power3 <= hpow1_data[127:0];
  end

  // The multiplier's operands are registered with their Karatsuba sums
  // already formed, four levels down to 81 pieces of 8 bits, so that its
  // first stage holds only the small products and their recombination. This
  // keeps the sums' XOR levels and fan-out off the operand to middle_q path.
  localparam int PIECES = 81;

  function automatic logic [127:0] reflect(input logic [127:0] value);
    logic [127:0] result;
    for (int i = 0; i < 128; i++) begin
      result[i] = value[127 - i];
    end
    return result;
  endfunction

  // pieces of a polynomial: low half, high half, then their sum
  function automatic logic [23:0] pieces_16(input logic [15:0] x);
    return {x[7:0] ^ x[15:8], x[15:8], x[7:0]};
  endfunction

  function automatic logic [71:0] pieces_32(input logic [31:0] x);
    return {pieces_16(x[15:0] ^ x[31:16]), pieces_16(x[31:16]), pieces_16(x[15:0])};
  endfunction

  function automatic logic [215:0] pieces_64(input logic [63:0] x);
    return {pieces_32(x[31:0] ^ x[63:32]), pieces_32(x[63:32]), pieces_32(x[31:0])};
  endfunction

  function automatic logic [PIECES*8-1:0] pieces_128(input logic [127:0] x);
    return {pieces_64(x[63:0] ^ x[127:64]), pieces_64(x[127:64]), pieces_64(x[63:0])};
  endfunction

  function automatic logic [14:0] carryless_8(input logic [7:0] x, input logic [7:0] y);
    logic [14:0] result;
    result = '0;
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        result[i + j] ^= x[i] & y[j];
      end
    end
    return result;
  endfunction

  function automatic logic [30:0] product_16(input logic [23:0] x, input logic [23:0] y);
    logic [14:0] low_part, high_part, middle_part;
    low_part = carryless_8(x[7:0], y[7:0]);
    high_part = carryless_8(x[15:8], y[15:8]);
    middle_part = carryless_8(x[23:16], y[23:16]);
    return {16'd0, low_part} ^ ({16'd0, middle_part ^ low_part ^ high_part} << 8) ^ ({16'd0, high_part} << 16);
  endfunction

  function automatic logic [62:0] product_32(input logic [71:0] x, input logic [71:0] y);
    logic [30:0] low_part, high_part, middle_part;
    low_part = product_16(x[23:0], y[23:0]);
    high_part = product_16(x[47:24], y[47:24]);
    middle_part = product_16(x[71:48], y[71:48]);
    return {32'd0, low_part} ^ ({32'd0, middle_part ^ low_part ^ high_part} << 16) ^ ({32'd0, high_part} << 32);
  endfunction

  function automatic logic [126:0] product_64(input logic [215:0] x, input logic [215:0] y);
    logic [62:0] low_part, high_part, middle_part;
    low_part = product_32(x[71:0], y[71:0]);
    high_part = product_32(x[143:72], y[143:72]);
    middle_part = product_32(x[215:144], y[215:144]);
    return {64'd0, low_part} ^ ({64'd0, middle_part ^ low_part ^ high_part} << 32) ^ ({64'd0, high_part} << 64);
  endfunction

  // x^128 = x^7 + x^2 + x + 1
  function automatic logic [127:0] reduce(input logic [254:0] value);
    logic [254:0] folded;
    folded = value;
    for (int i = 254; i >= 128; i--) begin
      folded[i - 128] ^= folded[i];
      folded[i - 127] ^= folded[i];
      folded[i - 126] ^= folded[i];
      folded[i - 121] ^= folded[i];
    end
    return folded[127:0];
  endfunction

  // three products in FRAME_CYCLE to FRAME_CYCLE + 2, summed as they leave
  // the product register
  logic [PIECES*8-1:0]  operand_a;
  logic [PIECES*8-1:0]  operand_b;
  logic [127:0]         choice_a;
  logic [127:0]         choice_b;
  logic [126:0]         low;
  logic [126:0]         high;
  logic [126:0]         middle;
  logic [126:0]         low_q;
  logic [126:0]         high_q;
  logic [126:0]         middle_q;
  logic [254:0]         full;
  logic [127:0]         product;
  logic [127:0]         product_q;
  logic [2:0]           load;
  logic [2:0]           operand_tag;
  logic [2:0]           multiply_tag;
  logic [2:0]           result_tag;
  logic [127:0]         sum;

  // the product selects are registered from the cycle before
  logic [2:0] load_next;
  logic       load_side_next;
  logic       load_side;

  always_comb begin
    load_next = 3'b000;
    load_side_next = 1'b0;
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < 3; i++) begin
        if (side_busy[k] && side_age[k] == AGE_BITS'(FRAME_AGE - 2 + i)) begin
          load_next[i] = 1'b1;
          load_side_next = 1'(k);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load <= '0;
    end else begin
      load <= load_next;
    end
  end

  always_ff @(posedge clk) begin
    load_side <= load_side_next;
  end

  always_comb begin
    if (load[0]) begin
      choice_a = side_a[load_side];
      choice_b = power1;
    end else if (load[1]) begin
      choice_a = side_x2[load_side];
      choice_b = power3;
    end else begin
      choice_a = side_x1[load_side];
      choice_b = power2;
    end
  end

  logic operand_clk;

  tlee_icg u_operand_gate (
    .clk         (clk),
    .enable      (|load),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_a <= pieces_128(reflect(choice_a));
    operand_b <= pieces_128(reflect(choice_b));
  end

  always_ff @(posedge clk) begin
    if (load[2]) begin
      sum <= side_y3[load_side];
    end
    product_q <= product;
    if (result_tag[0] | result_tag[1]) begin
      sum <= sum ^ product_q;
    end
  end

  logic s_clk;

  tlee_icg u_s_gate (
    .clk         (clk),
    .enable      (result_tag[2]),
    .test_enable (scan_en),
    .gated_clk   (s_clk)
  );

  always_ff @(posedge s_clk) begin
    s_data <= sum ^ product_q;
  end

  // products of the low halves, the high halves and their sums
  assign low = product_64(operand_a[215:0], operand_b[215:0]);
  assign high = product_64(operand_a[431:216], operand_b[431:216]);
  assign middle = product_64(operand_a[647:432], operand_b[647:432]);

  always_ff @(posedge clk) begin
    low_q <= low;
    high_q <= high;
    middle_q <= middle;
  end

  assign full = {128'd0, low_q} ^ ({128'd0, middle_q ^ low_q ^ high_q} << 64) ^ ({128'd0, high_q} << 128);
  assign product = reflect(reduce(full));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_tag <= '0;
      multiply_tag <= '0;
      result_tag <= '0;
      s_valid <= 1'b0;
    end else begin
      operand_tag <= load;
      multiply_tag <= operand_tag;
      result_tag <= multiply_tag;
      s_valid <= result_tag[2];
    end
  end

  one_step_at_once: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking) $onehot0(load));
  sum_free_at_load: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    load[2] |-> !(result_tag[0] | result_tag[1]));
  records_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    close_valid |-> 4'(record_tail - record_head) != 4'(RECORDS - 1));

endmodule
