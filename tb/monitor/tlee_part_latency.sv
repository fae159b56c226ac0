module tlee_part_latency
  import tlee_pkg::*;
(
  input logic                 clk,
  input logic                 rst_n,
  input logic                 slot_valid,
  input logic [PEER_BITS-1:0] slot_peer,
  input logic [1:0]           slot_kind,
  input logic                 out_valid,
  input logic [PEER_BITS-1:0] out_peer,
  input logic [1:0]           out_kind
);

  typedef struct packed {
    longint               cycle;
    logic [PEER_BITS-1:0] peer;
    logic [1:0]           kind;
  } entry_t;

  localparam longint LONGEST = 64;

  longint cycle = 0;
  longint matched = 0;
  longint unmatched = 0;
  longint lost = 0;
  longint count [LONGEST+1];
  entry_t waiting [$];

  initial begin
    foreach (count[i])
      count[i] = 0;
  end

  // Slots and ciphertexts are matched in order, because the ring is one
  // pipeline without reordering. A reset empties it, so slots still inside
  // then count as lost rather than as late.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      lost <= lost + longint'(waiting.size());
      waiting.delete();
    end else begin
      if (out_valid) begin
        if (waiting.size() == 0 || waiting[0].peer != out_peer || waiting[0].kind != out_kind) begin
          unmatched <= unmatched + 1;
        end else begin
          count[cycle - waiting[0].cycle > LONGEST ? LONGEST : cycle - waiting[0].cycle] += 1;
          matched <= matched + 1;
        end
        if (waiting.size() != 0)
          void'(waiting.pop_front());
      end
      if (slot_valid)
        waiting.push_back('{cycle: cycle, peer: slot_peer, kind: slot_kind});
    end
  end

  final begin
    $display("LATENCY instance %m");
    $display("LATENCY matched %0d", matched);
    $display("LATENCY unmatched %0d", unmatched);
    $display("LATENCY lost_in_reset %0d", lost);
    $display("LATENCY in_flight_at_end %0d", waiting.size());
    foreach (count[i])
      if (count[i] != 0)
        $display("LATENCY cycles %0d slots %0d", i, count[i]);
  end

endmodule
