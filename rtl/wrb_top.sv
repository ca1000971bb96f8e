module wrb_top
  import wrb_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,
  input  logic                              scan_en,
  input  logic [SCAN_CHAINS-1:0]            scan_in,
  output logic [SCAN_CHAINS-1:0]            scan_out,

  input  logic [BUS_LANES-1:0]              ret_valid,
  output logic [BUS_LANES-1:0]              ret_ready,
  input  logic [BUS_LANES*PAYLOAD_BITS-1:0] ret_data,
  input  logic [BUS_LANES*LANE_BITS-1:0]    ret_lane,
  input  logic [BUS_LANES*SLOT_BITS-1:0]    ret_slot,

  input  logic                              call_valid,
  input  logic [SLOT_BITS-1:0]              call_slot,
  input  logic [LANES-1:0]                  call_mask,

  output logic                              warp_valid,
  output logic [SLOT_BITS-1:0]              warp_slot,
  output logic [LANES-1:0]                  warp_mask,
  output logic [LANES*PAYLOAD_BITS-1:0]     warp_data,

  input  logic                              reg_clk,
  input  logic                              reg_rst_n,
  input  logic                              reg_req,
  input  logic                              reg_write,
  input  logic [7:0]                        reg_addr,
  input  logic [31:0]                       reg_wdata,
  output logic                              reg_ack,
  output logic [31:0]                       reg_rdata
);

endmodule
