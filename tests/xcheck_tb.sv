`timescale 1ns/1ps

module xcheck_tb;
  import wrb_pkg::*;

  localparam real CLK_PERIOD     = 0.909;
  localparam real REG_PERIOD     = 5.0;
  localparam int  RESET_CYCLES   = 8;
  localparam int  CHECK_CYCLES   = 300;

  logic                              clk;
  logic                              rst_n;
  logic                              test_mode;
  logic                              scan_en;
  logic [SCAN_CHAINS-1:0]            scan_in;
  logic [SCAN_CHAINS-1:0]            scan_out;
  logic [BUS_LANES-1:0]              ret_valid;
  logic [BUS_LANES-1:0]              ret_ready;
  logic [BUS_LANES*PAYLOAD_BITS-1:0] ret_data;
  logic [BUS_LANES*LANE_BITS-1:0]    ret_lane;
  logic [BUS_LANES*SLOT_BITS-1:0]    ret_slot;
  logic                              call_valid;
  logic [SLOT_BITS-1:0]              call_slot;
  logic [LANES-1:0]                  call_mask;
  logic                              warp_valid;
  logic [SLOT_BITS-1:0]              warp_slot;
  logic [LANES-1:0]                  warp_mask;
  logic [LANES*PAYLOAD_BITS-1:0]     warp_data;
  logic                              reg_clk;
  logic                              reg_rst_n;
  logic                              reg_req;
  logic                              reg_write;
  logic [7:0]                        reg_addr;
  logic [31:0]                       reg_wdata;
  logic                              reg_ack;
  logic [31:0]                       reg_rdata;

  wrb_top dut (.*);

  int  errors   = 0;
  bit  checking = 1'b0;
  bit  released = 1'b0;
  int  cycle    = 0;

  initial clk = 1'b0;
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial reg_clk = 1'b0;
  always #(REG_PERIOD / 2) reg_clk = ~reg_clk;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $error("XCHECK FAIL cycle %0d: %s", cycle, message);
  endfunction

  // outputs of the core domain, between edges
  always @(negedge clk) begin
    if (checking) begin
      cycle++;
      if ($isunknown(ret_ready))
        fail($sformatf("ret_ready is %b", ret_ready));
      if ($isunknown(warp_valid))
        fail("warp_valid is unknown");
      if ($isunknown(warp_slot))
        fail($sformatf("warp_slot is %b", warp_slot));
      if ($isunknown(warp_mask))
        fail($sformatf("warp_mask is %b", warp_mask));
      if (warp_valid === 1'b1)
        released = 1'b1;
    end
  end

  always @(negedge reg_clk) begin
    if (checking && $isunknown(reg_ack))
      fail("reg_ack is unknown");
  end

  // Every input but the clocks, resets and modes stays unknown through the reset, so the reset alone
  // must clear what the control outputs read.
  initial begin
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    repeat (RESET_CYCLES) @(posedge reg_clk);

    // idle inputs, then both resets end
    @(negedge clk);
    ret_valid  = '0;
    call_valid = 1'b0;
    reg_req    = 1'b0;
    @(negedge reg_clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    checking  = 1'b1;

    // a register read and a warp with an empty mask
    wait (ret_ready === '1);
    @(negedge reg_clk);
    reg_write = 1'b0;
    reg_addr  = REG_CTRL;
    reg_req   = 1'b1;
    wait (reg_ack === 1'b1);
    @(negedge reg_clk);
    reg_req = 1'b0;
    if (reg_rdata !== 32'h3)
      fail($sformatf("CTRL reads %h after reset", reg_rdata));
    @(negedge clk);
    call_valid = 1'b1;
    call_slot  = 6'd5;
    call_mask  = '0;
    @(negedge clk);
    call_valid = 1'b0;
    call_slot  = 'x;
    call_mask  = 'x;

    while (cycle < CHECK_CYCLES)
      @(negedge clk);
    if (!released)
      fail("the warp with an empty mask was not released");
    if (errors == 0)
      $display("XCHECK PASS wrb_top, %0d cycles after reset", cycle);
    $finish;
  end

  initial begin
    #(CLK_PERIOD * (CHECK_CYCLES + 200) + REG_PERIOD * (RESET_CYCLES + 40));
    fail("timed out");
    $finish;
  end

endmodule
