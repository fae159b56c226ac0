module tlee_tb_latency (
  input logic       clk,
  input logic       rst_n,
  input logic       slot_valid,
  input logic [5:0] slot_peer,
  input logic [1:0] slot_kind,
  input logic       out_valid,
  input logic [5:0] out_peer,
  input logic [1:0] out_kind
);

  localparam longint BOUND = 32;

  typedef struct {
    longint cycle;
    logic [5:0] peer;
    logic [1:0] kind;
  } slot_t;

  slot_t ring [$];
  longint cycle = 0;
  longint slots = 0;
  longint longest = 0;

  // slots leave the ring in the order in which they entered, so the oldest one is the next out
  always @(posedge clk) begin : check
    slot_t oldest;
    cycle++;
    if (rst_n !== 1'b1) begin
      ring.delete();
    end else begin
      if (slot_valid === 1'b1)
        ring.push_back('{cycle, slot_peer, slot_kind});
      if (out_valid === 1'b1) begin
        if (ring.size() == 0) begin
          tlee_tb.fail($sformatf("%m: a slot of peer %0d left with none in the ring", out_peer));
        end else begin
          oldest = ring.pop_front();
          slots++;
          if (cycle - oldest.cycle > longest)
            longest = cycle - oldest.cycle;
          if (cycle - oldest.cycle > BOUND)
            tlee_tb.fail($sformatf("%m: slot of peer %0d left %0d cycles after it entered", oldest.peer,
                                   cycle - oldest.cycle));
          if (out_peer !== oldest.peer || out_kind !== oldest.kind)
            tlee_tb.fail($sformatf("%m: slot of peer %0d kind %0d left as peer %0d kind %0d", oldest.peer,
                                   oldest.kind, out_peer, out_kind));
        end
      end
      if (ring.size() > 0 && cycle - ring[0].cycle > BOUND) begin
        tlee_tb.fail($sformatf("%m: slot of peer %0d has not left %0d cycles after it entered", ring[0].peer, BOUND));
        void'(ring.pop_front());
      end
    end
  end

  final
    $display("RING %m %0d slots, at most %0d cycles", slots, longest);

endmodule

// the checker sees the partition's ports only, so it holds for its netlist too
bind tlee_part tlee_tb_latency u_latency (
  .clk        (clk),
  .rst_n      (rst_n),
  .slot_valid (slot_valid),
  .slot_peer  (slot_peer),
  .slot_kind  (slot_kind),
  .out_valid  (out_valid),
  .out_peer   (out_peer),
  .out_kind   (out_kind)
);
