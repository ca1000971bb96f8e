module wrb_part
  import wrb_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [PART_CHAINS-1:0]            scan_in,
  output logic [PART_CHAINS-1:0]            scan_out,

  input  logic [BUS_LANES-1:0]              ln_valid,
  input  logic [BUS_LANES-1:0]              ln_load,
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

  localparam int HALF_BITS = PAYLOAD_BITS / 2;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // reset port register
  logic part_rst_n;

  always_ff @(posedge clk) begin
    part_rst_n <= rst_n;
  end

  // lane port register
  // only lane_valid has a reset, because the other fields are read only where it is set
  logic [BUS_LANES-1:0]              lane_valid;
  logic [BUS_LANES*POS_BITS-1:0]     lane_pos;
  logic [BUS_LANES*SLOT_BITS-1:0]    lane_slot;
  logic [BUS_LANES*PAYLOAD_BITS-1:0] lane_data;

  always_ff @(posedge clk) begin
    if (!part_rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= ln_valid;
    end
  end

  // the lane gates open on ln_load, which the top raises for every head that targets this partition,
  // granted or not, so the admission result reaches only the lane_valid flops. the gates have no reset
  // term, because their flops hold only data that is read under lane_valid.
  for (genvar i = 0; i < BUS_LANES; i++) begin : g_lane
    logic                 gclk_lo;
    logic                 gclk_hi;
    logic [HALF_BITS-1:0] data_lo;
    logic [HALF_BITS-1:0] data_hi;
    logic [SLOT_BITS-1:0] slot;
    logic [POS_BITS-1:0]  pos;

    wrb_clock_gate u_gate_lo (
      .clk         (clk),
      .enable      (ln_load[i]),
      .test_enable (scan_en),
      .gclk        (gclk_lo)
    );

    wrb_clock_gate u_gate_hi (
      .clk         (clk),
      .enable      (ln_load[i]),
      .test_enable (scan_en),
      .gclk        (gclk_hi)
    );

    always_ff @(posedge gclk_lo) begin
      data_lo <= ln_data[i*PAYLOAD_BITS +: HALF_BITS];
    end

    always_ff @(posedge gclk_hi) begin
      data_hi <= ln_data[i*PAYLOAD_BITS+HALF_BITS +: HALF_BITS];
      slot    <= ln_slot[i*SLOT_BITS +: SLOT_BITS];
      pos     <= ln_pos[i*POS_BITS +: POS_BITS];
    end

    assign lane_data[i*PAYLOAD_BITS +: PAYLOAD_BITS] = {data_hi, data_lo};
    assign lane_slot[i*SLOT_BITS +: SLOT_BITS]       = slot;
    assign lane_pos[i*POS_BITS +: POS_BITS]          = pos;
  end

  // lanes for each position
  logic [BUS_LANES-1:0] lane_request [POSITIONS];

  always_comb begin
    for (int q = 0; q < POSITIONS; q++) begin
      for (int i = 0; i < BUS_LANES; i++) begin
        lane_request[q][i] = lane_valid[i] & (lane_pos[i*POS_BITS +: POS_BITS] == POS_BITS'(q));
      end
    end
  end

  // staging queues
  logic [POSITIONS-1:0]              write_enable;
  logic [POSITIONS*SLOT_BITS-1:0]    write_slot;
  logic [POSITIONS*PAYLOAD_BITS-1:0] write_data;

  wrb_position u_position_0 (
    .clk          (clk),
    .rst_n        (part_rst_n),
    .scan_en      (scan_en),
    .lane_request (lane_request[0]),
    .lane_slot    (lane_slot),
    .lane_data    (lane_data),
    .write_enable (write_enable[0]),
    .write_slot   (write_slot[0*SLOT_BITS +: SLOT_BITS]),
    .write_data   (write_data[0*PAYLOAD_BITS +: PAYLOAD_BITS])
  );

  wrb_position u_position_1 (
    .clk          (clk),
    .rst_n        (part_rst_n),
    .scan_en      (scan_en),
    .lane_request (lane_request[1]),
    .lane_slot    (lane_slot),
    .lane_data    (lane_data),
    .write_enable (write_enable[1]),
    .write_slot   (write_slot[1*SLOT_BITS +: SLOT_BITS]),
    .write_data   (write_data[1*PAYLOAD_BITS +: PAYLOAD_BITS])
  );

  wrb_position u_position_2 (
    .clk          (clk),
    .rst_n        (part_rst_n),
    .scan_en      (scan_en),
    .lane_request (lane_request[2]),
    .lane_slot    (lane_slot),
    .lane_data    (lane_data),
    .write_enable (write_enable[2]),
    .write_slot   (write_slot[2*SLOT_BITS +: SLOT_BITS]),
    .write_data   (write_data[2*PAYLOAD_BITS +: PAYLOAD_BITS])
  );

  wrb_position u_position_3 (
    .clk          (clk),
    .rst_n        (part_rst_n),
    .scan_en      (scan_en),
    .lane_request (lane_request[3]),
    .lane_slot    (lane_slot),
    .lane_data    (lane_data),
    .write_enable (write_enable[3]),
    .write_slot   (write_slot[3*SLOT_BITS +: SLOT_BITS]),
    .write_data   (write_data[3*PAYLOAD_BITS +: PAYLOAD_BITS])
  );

  // slot table
  logic                 request_valid;
  logic [SLOT_BITS-1:0] request_slot;
  logic [POSITIONS-1:0] request_mask;

  wrb_slot_table u_slot_table (
    .clk         (clk),
    .rst_n       (part_rst_n),
    .cn_valid    (cn_valid),
    .cn_slot     (cn_slot),
    .cn_mask     (cn_mask),
    .count_valid (write_enable),
    .count_slot  (write_slot),
    .clear_valid (request_valid),
    .clear_slot  (request_slot),
    .clear_mask  (request_mask),
    .done        (done)
  );

  // payload macros, bits [63:0] in _lo and [127:64] in _hi
  logic [POSITIONS*PAYLOAD_BITS-1:0] read_data;

  wrb_sram_64x64 u_sram_0_lo (
    .wclk  (clk),
    .wen   (write_enable[0]),
    .waddr (write_slot[0*SLOT_BITS +: SLOT_BITS]),
    .wdata (write_data[0*PAYLOAD_BITS +: HALF_BITS]),
    .rclk  (clk),
    .ren   (request_valid),
    .raddr (request_slot),
    .rdata (read_data[0*PAYLOAD_BITS +: HALF_BITS])
  );

  wrb_sram_64x64 u_sram_0_hi (
    .wclk  (clk),
    .wen   (write_enable[0]),
    .waddr (write_slot[0*SLOT_BITS +: SLOT_BITS]),
    .wdata (write_data[0*PAYLOAD_BITS+HALF_BITS +: HALF_BITS]),
    .rclk  (clk),
    .ren   (request_valid),
    .raddr (request_slot),
    .rdata (read_data[0*PAYLOAD_BITS+HALF_BITS +: HALF_BITS])
  );

  wrb_sram_64x64 u_sram_1_lo (
    .wclk  (clk),
    .wen   (write_enable[1]),
    .waddr (write_slot[1*SLOT_BITS +: SLOT_BITS]),
    .wdata (write_data[1*PAYLOAD_BITS +: HALF_BITS]),
    .rclk  (clk),
    .ren   (request_valid),
    .raddr (request_slot),
    .rdata (read_data[1*PAYLOAD_BITS +: HALF_BITS])
  );

  wrb_sram_64x64 u_sram_1_hi (
    .wclk  (clk),
    .wen   (write_enable[1]),
    .waddr (write_slot[1*SLOT_BITS +: SLOT_BITS]),
    .wdata (write_data[1*PAYLOAD_BITS+HALF_BITS +: HALF_BITS]),
    .rclk  (clk),
    .ren   (request_valid),
    .raddr (request_slot),
    .rdata (read_data[1*PAYLOAD_BITS+HALF_BITS +: HALF_BITS])
  );

  wrb_sram_64x64 u_sram_2_lo (
    .wclk  (clk),
    .wen   (write_enable[2]),
    .waddr (write_slot[2*SLOT_BITS +: SLOT_BITS]),
    .wdata (write_data[2*PAYLOAD_BITS +: HALF_BITS]),
    .rclk  (clk),
    .ren   (request_valid),
    .raddr (request_slot),
    .rdata (read_data[2*PAYLOAD_BITS +: HALF_BITS])
  );

  wrb_sram_64x64 u_sram_2_hi (
    .wclk  (clk),
    .wen   (write_enable[2]),
    .waddr (write_slot[2*SLOT_BITS +: SLOT_BITS]),
    .wdata (write_data[2*PAYLOAD_BITS+HALF_BITS +: HALF_BITS]),
    .rclk  (clk),
    .ren   (request_valid),
    .raddr (request_slot),
    .rdata (read_data[2*PAYLOAD_BITS+HALF_BITS +: HALF_BITS])
  );

  wrb_sram_64x64 u_sram_3_lo (
    .wclk  (clk),
    .wen   (write_enable[3]),
    .waddr (write_slot[3*SLOT_BITS +: SLOT_BITS]),
    .wdata (write_data[3*PAYLOAD_BITS +: HALF_BITS]),
    .rclk  (clk),
    .ren   (request_valid),
    .raddr (request_slot),
    .rdata (read_data[3*PAYLOAD_BITS +: HALF_BITS])
  );

  wrb_sram_64x64 u_sram_3_hi (
    .wclk  (clk),
    .wen   (write_enable[3]),
    .waddr (write_slot[3*SLOT_BITS +: SLOT_BITS]),
    .wdata (write_data[3*PAYLOAD_BITS+HALF_BITS +: HALF_BITS]),
    .rclk  (clk),
    .ren   (request_valid),
    .raddr (request_slot),
    .rdata (read_data[3*PAYLOAD_BITS+HALF_BITS +: HALF_BITS])
  );

  // read request and egress
  wrb_readout u_readout (
    .clk           (clk),
    .rst_n         (part_rst_n),
    .scan_en       (scan_en),
    .rd_valid      (rd_valid),
    .rd_slot       (rd_slot),
    .request_valid (request_valid),
    .request_slot  (request_slot),
    .request_mask  (request_mask),
    .read_data     (read_data),
    .rd_data       (rd_data),
    .rd_mask       (rd_mask)
  );

endmodule
