`timescale 1ns/1ps

module xcheck_part_tb;
  import wrb_pkg::*;

  localparam real CLK_PERIOD   = 0.909;
  localparam int  RESET_CYCLES = 8;
  localparam int  CHECK_CYCLES = 100;
  localparam int  SLOT         = 5;

  logic                              clk;
  logic                              rst_n;
  logic                              scan_en;
  logic [PART_CHAINS-1:0]            scan_in;
  logic [PART_CHAINS-1:0]            scan_out;
  logic [BUS_LANES-1:0]              ln_valid;
  logic [BUS_LANES-1:0]              ln_load;
  logic [BUS_LANES*POS_BITS-1:0]     ln_pos;
  logic [BUS_LANES*SLOT_BITS-1:0]    ln_slot;
  logic [BUS_LANES*PAYLOAD_BITS-1:0] ln_data;
  logic                              cn_valid;
  logic [SLOT_BITS-1:0]              cn_slot;
  logic [POSITIONS-1:0]              cn_mask;
  logic                              rd_valid;
  logic [SLOT_BITS-1:0]              rd_slot;
  logic [POSITIONS*PAYLOAD_BITS-1:0] rd_data;
  logic [POSITIONS-1:0]              rd_mask;
  logic [SLOTS-1:0]                  done;

  wrb_part dut (.*);

  int errors   = 0;
  bit checking = 1'b0;
  int cycle    = 0;

  initial clk = 1'b0;
  always #(CLK_PERIOD / 2) clk = ~clk;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $error("XCHECK FAIL cycle %0d: %s", cycle, message);
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      cycle++;
      if ($isunknown(done))
        fail($sformatf("done is %h", done));
      if ($isunknown(rd_mask))
        fail($sformatf("rd_mask is %b", rd_mask));
    end
  end

  // every input but the clock, reset and scan enable stays unknown through the reset
  initial begin
    rst_n   = 1'b0;
    scan_en = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    ln_valid = '0;
    ln_load  = '0;
    cn_valid = 1'b0;
    rd_valid = 1'b0;
    @(negedge clk);
    rst_n    = 1'b1;
    checking = 1'b1;

    // a notify with an empty mask is done at once, and its read returns an empty mask
    repeat (4) @(negedge clk);
    cn_valid = 1'b1;
    cn_slot  = SLOT;
    cn_mask  = '0;
    @(negedge clk);
    cn_valid = 1'b0;
    cn_slot  = 'x;
    cn_mask  = 'x;
    repeat (4) @(negedge clk);
    if (done[SLOT] !== 1'b1)
      fail("slot with an empty mask is not done");
    rd_valid = 1'b1;
    rd_slot  = SLOT;
    @(negedge clk);
    rd_valid = 1'b0;
    rd_slot  = 'x;

    while (cycle < CHECK_CYCLES)
      @(negedge clk);
    if (done[SLOT] !== 1'b0)
      fail("slot still done after its read");
    if (errors == 0)
      $display("XCHECK PASS wrb_part netlist, %0d cycles after reset", cycle);
    $finish;
  end

endmodule
