`timescale 1ns / 1ps

module tlee_four_state_tb;
  import tlee_pkg::*;

  localparam real CLK_NS = 0.709;
  localparam real HCLK_NS = 1.428;
  localparam int RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 300;
  localparam logic [15:0] STATUS = 16'h024;
  localparam logic [15:0] CREDITS = 16'h03c;
  localparam logic [15:0] ID = 16'h040;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   ig_valid = 1'b0;
  logic                   ig_ready;
  logic [PEER_BITS-1:0]   ig_peer = '0;
  logic [255:0]           ig_data = '0;
  logic [1:0]             ig_slots = '0;
  logic                   ig_last = 1'b0;
  logic                   ig_close = 1'b0;
  logic                   eg_valid;
  logic [PEER_BITS-1:0]   eg_peer;
  logic [3:0]             eg_kind;
  logic [255:0]           eg_data;
  logic                   eg_credit = 1'b0;
  logic                   ahb_hsel = 1'b0;
  logic [15:0]            ahb_haddr = '0;
  logic [1:0]             ahb_htrans = '0;
  logic                   ahb_hwrite = 1'b0;
  logic [2:0]             ahb_hsize = 3'd2;
  logic [2:0]             ahb_hburst = '0;
  logic [3:0]             ahb_hprot = 4'b0011;
  logic [31:0]            ahb_hwdata = '0;
  logic                   ahb_hready;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;
  logic [31:0]            ahb_hrdata;

  assign ahb_hready = ahb_hreadyout;

  trelleborg_lee dut (.*);

  // clocks, hclk at an odd phase to clk

  initial forever begin
    #(CLK_NS / 2.0 * 1ns) clk = 1'b1;
    #(CLK_NS / 2.0 * 1ns) clk = 1'b0;
  end

  initial begin
    #0.377ns;
    forever begin
      #(HCLK_NS / 2.0 * 1ns) hclk = 1'b1;
      #(HCLK_NS / 2.0 * 1ns) hclk = 1'b0;
    end
  end

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $error("%s", text);
  endfunction

  // resets at their minimum length, released between edges

  bit core_released = 0;
  bit fabric_released = 0;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #0.2ns rst_n = 1'b1;
    @(posedge clk);
    core_released = 1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge hclk);
    #0.5ns hresetn = 1'b1;
    @(posedge hclk);
    fabric_released = 1;
  end

  // outputs sampled half a cycle after the edge that drives them

  int core_cycles = 0;
  bit ready_seen = 0;

  always @(negedge clk) begin
    if (core_released) begin
      core_cycles++;
      if ($isunknown(ig_ready))
        fail($sformatf("ig_ready is %b, %0d cycles after rst_n", ig_ready, core_cycles));
      if ($isunknown(eg_valid))
        fail($sformatf("eg_valid is %b, %0d cycles after rst_n", eg_valid, core_cycles));
      if ($isunknown(scan_out))
        fail($sformatf("scan_out is %b, %0d cycles after rst_n", scan_out, core_cycles));
      if (eg_valid === 1'b1 && ($isunknown(eg_peer) || $isunknown(eg_kind) || $isunknown(eg_data)))
        fail("egress beat with unknown peer, kind or data");
      ready_seen |= ig_ready === 1'b1;
    end
  end

  bit read_phase = 0;

  always @(negedge hclk) begin
    if (fabric_released) begin
      if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp))
        fail($sformatf("ahb_hreadyout %b, ahb_hresp %b after hresetn", ahb_hreadyout, ahb_hresp));
      if (read_phase && ahb_hreadyout === 1'b1 && $isunknown(ahb_hrdata))
        fail($sformatf("ahb_hrdata is %h in a read's data phase", ahb_hrdata));
    end
  end

  // register reads, one at a time

  task automatic ahb_read(logic [15:0] address, output logic [31:0] data);
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= 1'b0;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    read_phase = 1;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    data = ahb_hrdata;
    read_phase = 0;
  endtask

  // a few credits and a beat for a disabled peer, which is dropped

  initial begin
    wait (ready_seen);
    @(posedge clk);
    repeat (8) begin
      eg_credit <= 1'b1;
      @(posedge clk);
    end
    eg_credit <= 1'b0;
    ig_valid <= 1'b1;
    ig_slots <= 2'b11;
    ig_last <= 1'b1;
    do @(posedge clk); while (ig_ready !== 1'b1);
    ig_valid <= 1'b0;
  end

  initial begin
    logic [31:0] value;
    wait (core_released && fabric_released);
    ahb_read(ID, value);
    if (value !== 32'h7ee0_0001)
      fail($sformatf("ID reads %h", value));
    ahb_read(STATUS, value);
    ahb_read(CREDITS, value);
    wait (core_cycles == CHECK_CYCLES);
    ahb_read(STATUS, value);
    if (value[5] !== 1'b1)
      fail($sformatf("STATUS reads %h, without core_ready", value));
    if (!ready_seen)
      fail("ig_ready never rose");
    $display("%0d core cycles checked after reset", core_cycles);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #2us;
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
