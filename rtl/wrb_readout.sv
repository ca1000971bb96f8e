module wrb_readout
  import wrb_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              rd_valid,
  input  logic [SLOT_BITS-1:0]              rd_slot,

  output logic                              request_valid,
  output logic [SLOT_BITS-1:0]              request_slot,
  input  logic [POSITIONS-1:0]              request_mask,
  input  logic [POSITIONS*PAYLOAD_BITS-1:0] read_data,

  output logic [POSITIONS*PAYLOAD_BITS-1:0] rd_data,
  output logic [POSITIONS-1:0]              rd_mask
);

  localparam int HALF_BITS = PAYLOAD_BITS / 2;

  // read request port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_slot  <= '0;
    end else begin
      request_valid <= rd_valid;
      request_slot  <= rd_slot;
    end
  end

  // mask slice follows the macro read
  logic                 stage_valid;
  logic [POSITIONS-1:0] stage_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_mask  <= '0;
    end else begin
      stage_valid <= request_valid;
      stage_mask  <= request_mask;
    end
  end

  // egress register, inactive lanes forced to zero
  for (genvar q = 0; q < POSITIONS; q++) begin : g_egress
    logic                    gclk_lo;
    logic                    gclk_hi;
    logic [PAYLOAD_BITS-1:0] lane_data;
    logic [HALF_BITS-1:0]    data_lo;
    logic [HALF_BITS-1:0]    data_hi;

    assign lane_data = read_data[q*PAYLOAD_BITS +: PAYLOAD_BITS] & {PAYLOAD_BITS{stage_mask[q]}};

    wrb_clock_gate u_gate_lo (
      .clk         (clk),
      .enable      (stage_valid | ~rst_n),
      .test_enable (scan_en),
      .gclk        (gclk_lo)
    );

    wrb_clock_gate u_gate_hi (
      .clk         (clk),
      .enable      (stage_valid | ~rst_n),
      .test_enable (scan_en),
      .gclk        (gclk_hi)
    );

    always_ff @(posedge gclk_lo) begin
      if (!rst_n) begin
        data_lo <= '0;
      end else begin
        data_lo <= lane_data[HALF_BITS-1:0];
      end
    end

    always_ff @(posedge gclk_hi) begin
      if (!rst_n) begin
        data_hi <= '0;
      end else begin
        data_hi <= lane_data[PAYLOAD_BITS-1:HALF_BITS];
      end
    end

    assign rd_data[q*PAYLOAD_BITS +: PAYLOAD_BITS] = {data_hi, data_lo};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_mask <= '0;
    end else if (stage_valid) begin
      rd_mask <= stage_mask;
    end
  end

endmodule
