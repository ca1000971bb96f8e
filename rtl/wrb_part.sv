module wrb_part
  import wrb_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [PART_CHAINS-1:0]            scan_in,
  output logic [PART_CHAINS-1:0]            scan_out,

  input  logic [BUS_LANES-1:0]              ln_valid,
  input  logic [BUS_LANES*POS_BITS-1:0]     ln_pos,
  input  logic [BUS_LANES*SLOT_BITS-1:0]    ln_slot,
  input  logic [BUS_LANES*PAYLOAD_BITS-1:0] ln_data,

  input  logic                              cn_valid,
  input  logic [SLOT_BITS-1:0]              cn_slot,
  input  logic [POSITIONS-1:0]              cn_mask,

  input  logic                              rd_valid,
  input  logic [SLOT_BITS-1:0]              rd_slot,
  output logic [POSITIONS*PAYLOAD_BITS-1:0] rd_data,
  output logic [POSITIONS-1:0]              rd_mask,

  output logic [SLOTS-1:0]                  done
);

endmodule
