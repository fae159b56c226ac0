module scan_shifter #(
  parameter int CHAINS = 1
) (
  output logic              clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  // shift clock of 100 MHz
  localparam real HALF_PERIOD_NS = 5.0;
  localparam int PATTERN_BITS = 256;
  localparam int SEED = 20;

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][$];
  int first_known [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int cycles;
  int failed;

  initial begin
    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;

    // chain lengths and inversions, traced from the netlist
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "scan shift: no length for chain %0d", chain);
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $fatal(1, "scan shift: no inversion for chain %0d", chain);
      end
      if (length[chain] < 1) begin
        $fatal(1, "scan shift: chain %0d has length %0d", chain, length[chain]);
      end
      invert[chain] = value[0];
      first_known[chain] = -1;
      if (length[chain] + PATTERN_BITS > cycles) begin
        cycles = length[chain] + PATTERN_BITS;
      end
    end

    // random bits for every chain, so that no chain's pattern is another's shifted
    void'($urandom(SEED));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain].push_back(1'($urandom_range(1, 0)));
      end
    end

    // Bit k enters at edge k + 1 and leaves a chain of length L after edge
    // k + L. Every flop starts unknown, so the output must stay unknown
    // until then.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(HALF_PERIOD_NS);
      clk = 1'b1;
      #(HALF_PERIOD_NS);
      clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;
        sent = cycle + 1 - length[chain];
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = cycle + 1;
        end
        if (sent >= 0) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][sent] ^ invert[chain])) begin
            if (mismatches[chain] == 0) begin
              $display("scan shift: chain %0d after edge %0d gives %b, expected %b", chain, cycle + 1,
                       scan_out[chain], pattern[chain][sent] ^ invert[chain]);
            end
            mismatches[chain]++;
          end
        end
      end
    end

    // results, and the pattern's own values and transitions
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int ones;
      int rises;
      int falls;
      ones = 0;
      rises = 0;
      falls = 0;
      for (int bit_index = 0; bit_index < compared[chain]; bit_index++) begin
        ones += pattern[chain][bit_index];
        if (bit_index > 0 && pattern[chain][bit_index] && !pattern[chain][bit_index - 1]) begin
          rises++;
        end
        if (bit_index > 0 && !pattern[chain][bit_index] && pattern[chain][bit_index - 1]) begin
          falls++;
        end
      end
      $display("scan shift: chain %0d, %0d flops, %s, first known bit after edge %0d, %0d bits (%0d ones, %0d rises, %0d falls), %0d wrong",
               chain, length[chain], invert[chain] ? "inverting" : "not inverting", first_known[chain],
               compared[chain], ones, rises, falls, mismatches[chain]);
      if (mismatches[chain] != 0 || first_known[chain] != length[chain] || ones == 0 || ones == compared[chain]
          || rises == 0 || falls == 0) begin
        $error("scan shift: chain %0d FAILED", chain);
        failed++;
      end
    end
    $display("scan shift: %0d of %0d chains passed, %0d cycles", CHAINS - failed, CHAINS, cycles);
    $finish;
  end

endmodule
