module wrb_admit
  import wrb_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [BUS_LANES-1:0]              head_valid,
  input  logic [BUS_LANES-1:0]              head_unarmed,
  input  logic [BUS_LANES*PAYLOAD_BITS-1:0] head_data,
  input  logic [BUS_LANES*LANE_BITS-1:0]    head_lane,
  input  logic [BUS_LANES*SLOT_BITS-1:0]    head_slot,
  input  logic [SLOTS-1:0]                  armed,
  output logic [BUS_LANES-1:0]              pop,

  output logic [PARTS*BUS_LANES-1:0]        ln_valid,
  output logic [PARTS*BUS_LANES-1:0]        ln_load,
  output logic [BUS_LANES*POS_BITS-1:0]     ln_pos,
  output logic [BUS_LANES*SLOT_BITS-1:0]    ln_slot,
  output logic [BUS_LANES*PAYLOAD_BITS-1:0] ln_data,

  output logic                              held,
  output logic [$clog2(BUS_LANES+1)-1:0]    stray_count
);

  // counts are thermometer codes that saturate at STAGE_DEPTH, bit k set when
  // at least k entries are counted
  typedef logic [STAGE_DEPTH:1] thermo_t;

  function automatic thermo_t merge_counts(thermo_t a, thermo_t b);
    thermo_t sum;
    for (int k = 1; k <= STAGE_DEPTH; k++) begin
      sum[k] = a[k] | b[k];
      for (int m = 1; m < k; m++) begin
        sum[k] = sum[k] | (a[m] & b[k-m]);
      end
    end
    return sum;
  endfunction

  function automatic thermo_t sum_counts(thermo_t leaves [BUS_LANES]);
    thermo_t part [BUS_LANES];
    part = leaves;
    for (int width = BUS_LANES; width > 1; width = width / 2) begin
      for (int n = 0; n < width / 2; n++) begin
        part[n] = merge_counts(part[2*n], part[2*n+1]);
      end
    end
    return part[0];
  endfunction

  // head fields
  logic [LANE_BITS-1:0] lane [BUS_LANES];
  logic [SLOT_BITS-1:0] slot [BUS_LANES];
  logic [BUS_LANES-1:0] lane_armed;
  logic [BUS_LANES-1:0] stray;

  for (genvar i = 0; i < BUS_LANES; i++) begin : g_head
    assign lane[i]       = head_lane[i*LANE_BITS +: LANE_BITS];
    assign slot[i]       = head_slot[i*SLOT_BITS +: SLOT_BITS];
    assign lane_armed[i] = armed[slot[i]] & ~head_unarmed[i];
    assign stray[i]      = head_valid[i] & ~lane_armed[i];
  end

  // rotating start lane, held as start_le[k] = (start <= k)
  logic [BUS_LANES-2:0] start_le;
  logic [BUS_LANES-1:0] start_at_or_before;

  assign start_at_or_before = {1'b1, start_le};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_le <= '1;
    end else begin
      start_le <= {start_le[BUS_LANES-3:0], 1'b0} | {(BUS_LANES-1){~start_le[BUS_LANES-2]}};
    end
  end

  // entries left in each position queue after this cycle's drain
  logic [OCC_BITS-1:0] occupancy [LANES];
  logic [OCC_BITS-1:0] remaining [LANES];
  thermo_t             remaining_count [LANES];

  always_comb begin
    for (int g = 0; g < LANES; g++) begin
      remaining[g] = occupancy[g] - OCC_BITS'(occupancy[g] != '0);
      for (int k = 1; k <= STAGE_DEPTH; k++) begin
        remaining_count[g][k] = remaining[g] >= OCC_BITS'(k);
      end
    end
  end

  // rank and grant per bus lane
  // lane i is granted while the lanes ranked ahead of it and the remaining
  // entries stay below STAGE_DEPTH. strays take part in the rank, so the armed
  // lookup runs beside it and not in front of it. a stray can thus make a lane
  // ranked behind it wait one cycle before it is discarded.
  logic [BUS_LANES-1:0] granted;

  for (genvar i = 0; i < BUS_LANES; i++) begin : g_rank
    thermo_t leaves [BUS_LANES];
    thermo_t used;

    for (genvar j = 0; j < BUS_LANES; j++) begin : g_other
      if (j < i) begin : g_lower
        logic ahead;
        assign ahead     = head_valid[j] & (lane[j] == lane[i]) & (start_at_or_before[j] | ~start_at_or_before[i]);
        assign leaves[j] = thermo_t'(ahead);
      end else if (j > i) begin : g_upper
        logic ahead;
        assign ahead     = head_valid[j] & (lane[j] == lane[i]) & start_at_or_before[j] & ~start_at_or_before[i];
        assign leaves[j] = thermo_t'(ahead);
      end else begin : g_self
        assign leaves[j] = '0;
      end
    end

    assign used       = merge_counts(remaining_count[lane[i]], sum_counts(leaves));
    assign granted[i] = head_valid[i] & lane_armed[i] & ~used[STAGE_DEPTH];
  end

  assign pop = granted | stray;

  // broadcast to the partitions
  for (genvar p = 0; p < PARTS; p++) begin : g_part
    for (genvar i = 0; i < BUS_LANES; i++) begin : g_lane
      assign ln_valid[p*BUS_LANES+i] = granted[i] & (lane[i][LANE_BITS-1:POS_BITS] == (LANE_BITS-POS_BITS)'(p));
      assign ln_load[p*BUS_LANES+i]  = head_valid[i] & (lane[i][LANE_BITS-1:POS_BITS] == (LANE_BITS-POS_BITS)'(p));
    end
  end

  for (genvar i = 0; i < BUS_LANES; i++) begin : g_fields
    assign ln_pos[i*POS_BITS +: POS_BITS] = lane[i][POS_BITS-1:0];
  end

  assign ln_slot = head_slot;
  assign ln_data = head_data;

  // occupancy copy
  // no more than STAGE_DEPTH - remaining lanes are granted to a position, so the
  // saturating count is exact
  logic [OCC_BITS-1:0] occupancy_next [LANES];

  always_comb begin
    for (int g = 0; g < LANES; g++) begin
      thermo_t leaves [BUS_LANES];
      thermo_t grants;
      for (int i = 0; i < BUS_LANES; i++) begin
        leaves[i]    = '0;
        leaves[i][1] = granted[i] & (lane[i] == LANE_BITS'(g));
      end
      grants            = sum_counts(leaves);
      occupancy_next[g] = remaining[g];
      for (int k = 1; k <= STAGE_DEPTH; k++) begin
        occupancy_next[g] = occupancy_next[g] + OCC_BITS'(grants[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < LANES; g++) begin
      if (!rst_n) begin
        occupancy[g] <= '0;
      end else begin
        occupancy[g] <= occupancy_next[g];
      end
    end
  end

  // held and stray lanes for the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held        <= 1'b0;
      stray_count <= '0;
    end else begin
      held        <= |(head_valid & ~pop);
      stray_count <= $bits(stray_count)'($countones(stray));
    end
  end

endmodule
