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

  localparam int PART_BITS = POSITIONS * PAYLOAD_BITS;

  // core reset
  // the logic takes the synchronized reset one cycle after ret_ready and
  // warp_valid do, so both are low in every cycle in which the logic is in reset
  logic sync_rst_n;
  logic core_rst_n;

  wrb_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (sync_rst_n)
  );

  always_ff @(posedge clk) begin
    core_rst_n <= sync_rst_n;
  end

  // scan chains of the top are stitched after placement
  assign scan_out[PARTS*PART_CHAINS +: TOP_CHAINS+REG_CHAINS] = '0;

  // ingress buffers
  logic                              accept_enable;
  logic                              running;
  logic [BUS_LANES-1:0]              pop;
  logic [BUS_LANES-1:0]              head_valid;
  logic [BUS_LANES-1:0]              head_unarmed;
  logic [SLOTS-1:0]                  armed;
  logic [BUS_LANES*PAYLOAD_BITS-1:0] head_data;
  logic [BUS_LANES*LANE_BITS-1:0]    head_lane;
  logic [BUS_LANES*SLOT_BITS-1:0]    head_slot;

  wrb_ingress u_ingress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .rst_early_n   (sync_rst_n),
    .scan_en       (scan_en),
    .accept_enable (accept_enable),
    .running       (running),
    .ret_valid     (ret_valid),
    .ret_ready     (ret_ready),
    .ret_data      (ret_data),
    .ret_lane      (ret_lane),
    .ret_slot      (ret_slot),
    .armed         (armed),
    .pop           (pop),
    .head_valid    (head_valid),
    .head_unarmed  (head_unarmed),
    .head_data     (head_data),
    .head_lane     (head_lane),
    .head_slot     (head_slot)
  );

  // admission
  logic [PARTS*BUS_LANES-1:0]        ln_valid;
  logic [PARTS*BUS_LANES-1:0]        ln_load;
  logic [BUS_LANES*POS_BITS-1:0]     ln_pos;
  logic [BUS_LANES*SLOT_BITS-1:0]    ln_slot;
  logic [BUS_LANES*PAYLOAD_BITS-1:0] ln_data;
  logic                              held;
  logic [$clog2(BUS_LANES+1)-1:0]    stray_count;

  wrb_admit u_admit (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .head_valid  (head_valid),
    .head_unarmed(head_unarmed),
    .head_data   (head_data),
    .head_lane   (head_lane),
    .head_slot   (head_slot),
    .armed       (armed),
    .pop         (pop),
    .ln_valid    (ln_valid),
    .ln_load     (ln_load),
    .ln_pos      (ln_pos),
    .ln_slot     (ln_slot),
    .ln_data     (ln_data),
    .held        (held),
    .stray_count (stray_count)
  );

  // call notify
  logic [SLOTS-1:0]     pick;
  logic                 cn_valid;
  logic [SLOT_BITS-1:0] cn_slot;
  logic [LANES-1:0]     cn_mask;
  logic                 notify_error;

  wrb_notify u_notify (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .running      (running),
    .call_valid   (call_valid),
    .call_slot    (call_slot),
    .call_mask    (call_mask),
    .pick         (pick),
    .armed        (armed),
    .cn_valid     (cn_valid),
    .cn_slot      (cn_slot),
    .cn_mask      (cn_mask),
    .notify_error (notify_error)
  );

  // release and restored warp
  logic                       release_enable;
  logic [PARTS*SLOTS-1:0]     done;
  logic                       rd_valid;
  logic [SLOT_BITS-1:0]       rd_slot;
  logic [PARTS*PART_BITS-1:0] rd_data;
  logic [PARTS*POSITIONS-1:0] rd_mask;
  logic                       waiting;

  wrb_release u_release (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .rst_early_n    (sync_rst_n),
    .scan_en        (scan_en),
    .release_enable (release_enable),
    .armed          (armed),
    .done           (done),
    .pick           (pick),
    .rd_valid       (rd_valid),
    .rd_slot        (rd_slot),
    .rd_data        (rd_data),
    .rd_mask        (rd_mask),
    .warp_valid     (warp_valid),
    .warp_slot      (warp_slot),
    .warp_mask      (warp_mask),
    .warp_data      (warp_data),
    .waiting        (waiting)
  );

  // register port
  logic        request;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;
  logic        ack_level;
  logic [31:0] read_data;

  wrb_regport u_regport (
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .test_mode     (test_mode),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .request       (request),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .ack_level     (ack_level),
    .read_data     (read_data)
  );

  wrb_regs u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .reg_rst_n      (reg_rst_n),
    .test_mode      (test_mode),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .ack_level      (ack_level),
    .read_data      (read_data),
    .accept_enable  (accept_enable),
    .release_enable (release_enable),
    .held           (held),
    .waiting        (waiting),
    .notify_error   (notify_error),
    .stray_count    (stray_count)
  );

  // partitions
  wrb_part u_part0 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in[0*PART_CHAINS +: PART_CHAINS]),
    .scan_out (scan_out[0*PART_CHAINS +: PART_CHAINS]),
    .ln_valid (ln_valid[0*BUS_LANES +: BUS_LANES]),
    .ln_load  (ln_load[0*BUS_LANES +: BUS_LANES]),
    .ln_pos   (ln_pos),
    .ln_slot  (ln_slot),
    .ln_data  (ln_data),
    .cn_valid (cn_valid),
    .cn_slot  (cn_slot),
    .cn_mask  (cn_mask[0*POSITIONS +: POSITIONS]),
    .rd_valid (rd_valid),
    .rd_slot  (rd_slot),
    .rd_data  (rd_data[0*PART_BITS +: PART_BITS]),
    .rd_mask  (rd_mask[0*POSITIONS +: POSITIONS]),
    .done     (done[0*SLOTS +: SLOTS])
  );

  wrb_part u_part1 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in[1*PART_CHAINS +: PART_CHAINS]),
    .scan_out (scan_out[1*PART_CHAINS +: PART_CHAINS]),
    .ln_valid (ln_valid[1*BUS_LANES +: BUS_LANES]),
    .ln_load  (ln_load[1*BUS_LANES +: BUS_LANES]),
    .ln_pos   (ln_pos),
    .ln_slot  (ln_slot),
    .ln_data  (ln_data),
    .cn_valid (cn_valid),
    .cn_slot  (cn_slot),
    .cn_mask  (cn_mask[1*POSITIONS +: POSITIONS]),
    .rd_valid (rd_valid),
    .rd_slot  (rd_slot),
    .rd_data  (rd_data[1*PART_BITS +: PART_BITS]),
    .rd_mask  (rd_mask[1*POSITIONS +: POSITIONS]),
    .done     (done[1*SLOTS +: SLOTS])
  );

  wrb_part u_part2 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in[2*PART_CHAINS +: PART_CHAINS]),
    .scan_out (scan_out[2*PART_CHAINS +: PART_CHAINS]),
    .ln_valid (ln_valid[2*BUS_LANES +: BUS_LANES]),
    .ln_load  (ln_load[2*BUS_LANES +: BUS_LANES]),
    .ln_pos   (ln_pos),
    .ln_slot  (ln_slot),
    .ln_data  (ln_data),
    .cn_valid (cn_valid),
    .cn_slot  (cn_slot),
    .cn_mask  (cn_mask[2*POSITIONS +: POSITIONS]),
    .rd_valid (rd_valid),
    .rd_slot  (rd_slot),
    .rd_data  (rd_data[2*PART_BITS +: PART_BITS]),
    .rd_mask  (rd_mask[2*POSITIONS +: POSITIONS]),
    .done     (done[2*SLOTS +: SLOTS])
  );

  wrb_part u_part3 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in[3*PART_CHAINS +: PART_CHAINS]),
    .scan_out (scan_out[3*PART_CHAINS +: PART_CHAINS]),
    .ln_valid (ln_valid[3*BUS_LANES +: BUS_LANES]),
    .ln_load  (ln_load[3*BUS_LANES +: BUS_LANES]),
    .ln_pos   (ln_pos),
    .ln_slot  (ln_slot),
    .ln_data  (ln_data),
    .cn_valid (cn_valid),
    .cn_slot  (cn_slot),
    .cn_mask  (cn_mask[3*POSITIONS +: POSITIONS]),
    .rd_valid (rd_valid),
    .rd_slot  (rd_slot),
    .rd_data  (rd_data[3*PART_BITS +: PART_BITS]),
    .rd_mask  (rd_mask[3*POSITIONS +: POSITIONS]),
    .done     (done[3*SLOTS +: SLOTS])
  );

  wrb_part u_part4 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in[4*PART_CHAINS +: PART_CHAINS]),
    .scan_out (scan_out[4*PART_CHAINS +: PART_CHAINS]),
    .ln_valid (ln_valid[4*BUS_LANES +: BUS_LANES]),
    .ln_load  (ln_load[4*BUS_LANES +: BUS_LANES]),
    .ln_pos   (ln_pos),
    .ln_slot  (ln_slot),
    .ln_data  (ln_data),
    .cn_valid (cn_valid),
    .cn_slot  (cn_slot),
    .cn_mask  (cn_mask[4*POSITIONS +: POSITIONS]),
    .rd_valid (rd_valid),
    .rd_slot  (rd_slot),
    .rd_data  (rd_data[4*PART_BITS +: PART_BITS]),
    .rd_mask  (rd_mask[4*POSITIONS +: POSITIONS]),
    .done     (done[4*SLOTS +: SLOTS])
  );

  wrb_part u_part5 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in[5*PART_CHAINS +: PART_CHAINS]),
    .scan_out (scan_out[5*PART_CHAINS +: PART_CHAINS]),
    .ln_valid (ln_valid[5*BUS_LANES +: BUS_LANES]),
    .ln_load  (ln_load[5*BUS_LANES +: BUS_LANES]),
    .ln_pos   (ln_pos),
    .ln_slot  (ln_slot),
    .ln_data  (ln_data),
    .cn_valid (cn_valid),
    .cn_slot  (cn_slot),
    .cn_mask  (cn_mask[5*POSITIONS +: POSITIONS]),
    .rd_valid (rd_valid),
    .rd_slot  (rd_slot),
    .rd_data  (rd_data[5*PART_BITS +: PART_BITS]),
    .rd_mask  (rd_mask[5*POSITIONS +: POSITIONS]),
    .done     (done[5*SLOTS +: SLOTS])
  );

  wrb_part u_part6 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in[6*PART_CHAINS +: PART_CHAINS]),
    .scan_out (scan_out[6*PART_CHAINS +: PART_CHAINS]),
    .ln_valid (ln_valid[6*BUS_LANES +: BUS_LANES]),
    .ln_load  (ln_load[6*BUS_LANES +: BUS_LANES]),
    .ln_pos   (ln_pos),
    .ln_slot  (ln_slot),
    .ln_data  (ln_data),
    .cn_valid (cn_valid),
    .cn_slot  (cn_slot),
    .cn_mask  (cn_mask[6*POSITIONS +: POSITIONS]),
    .rd_valid (rd_valid),
    .rd_slot  (rd_slot),
    .rd_data  (rd_data[6*PART_BITS +: PART_BITS]),
    .rd_mask  (rd_mask[6*POSITIONS +: POSITIONS]),
    .done     (done[6*SLOTS +: SLOTS])
  );

  wrb_part u_part7 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in[7*PART_CHAINS +: PART_CHAINS]),
    .scan_out (scan_out[7*PART_CHAINS +: PART_CHAINS]),
    .ln_valid (ln_valid[7*BUS_LANES +: BUS_LANES]),
    .ln_load  (ln_load[7*BUS_LANES +: BUS_LANES]),
    .ln_pos   (ln_pos),
    .ln_slot  (ln_slot),
    .ln_data  (ln_data),
    .cn_valid (cn_valid),
    .cn_slot  (cn_slot),
    .cn_mask  (cn_mask[7*POSITIONS +: POSITIONS]),
    .rd_valid (rd_valid),
    .rd_slot  (rd_slot),
    .rd_data  (rd_data[7*PART_BITS +: PART_BITS]),
    .rd_mask  (rd_mask[7*POSITIONS +: POSITIONS]),
    .done     (done[7*SLOTS +: SLOTS])
  );

endmodule
