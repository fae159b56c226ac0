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

  // slots leave the ring in the order in which they entered, so the oldest one is the next out
  always @(posedge clk) begin
    slot_t oldest;
    cycle++;
    if (rst_n !== 1'b1) begin
      ring.delete();
    end else begin
      if (slot_valid === 1'b1) begin
        ring.push_back('{cycle, slot_peer, slot_kind});
      end
      if (out_valid === 1'b1) begin
        if (ring.size() == 0) begin
          tlee_tb.fail($sformatf("%m: a slot of peer %0d left with none in the ring", out_peer));
        end else begin
          oldest = ring.pop_front();
          if (cycle - oldest.cycle > tlee_tb.ring_cycles)
            tlee_tb.ring_cycles = cycle - oldest.cycle;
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

endmodule
