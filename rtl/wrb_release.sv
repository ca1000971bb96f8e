module wrb_release
  import wrb_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    rst_early_n,
  input  logic                                    scan_en,
  input  logic                                    release_enable,

  input  logic [SLOTS-1:0]                        armed,
  input  logic [PARTS*SLOTS-1:0]                  done,
  output logic [SLOTS-1:0]                        pick,

  output logic                                    rd_valid,
  output logic [SLOT_BITS-1:0]                    rd_slot,
  input  logic [PARTS*POSITIONS*PAYLOAD_BITS-1:0] rd_data,
  input  logic [PARTS*POSITIONS-1:0]              rd_mask,

  output logic                                    warp_valid,
  output logic [SLOT_BITS-1:0]                    warp_slot,
  output logic [LANES-1:0]                        warp_mask,
  output logic [LANES*PAYLOAD_BITS-1:0]           warp_data,

  output logic                                    waiting
);

  localparam int COLUMNS   = PARTS / 2;
  localparam int PART_BITS = POSITIONS * PAYLOAD_BITS;

  // bit s is set when any bit at or below s is set
  function automatic logic [SLOTS-1:0] prefix_or(logic [SLOTS-1:0] bits);
    logic [SLOTS-1:0] sum;
    sum = bits;
    for (int distance = 1; distance < SLOTS; distance = distance * 2) begin
      sum = sum | (sum << distance);
    end
    return sum;
  endfunction

  // done flags, column by column
  logic [SLOTS-1:0] column_done [COLUMNS];
  logic [SLOTS-1:0] all_done;

  always_comb begin
    all_done = '1;
    for (int c = 0; c < COLUMNS; c++) begin
      column_done[c] = done[2*c*SLOTS +: SLOTS] & done[(2*c+1)*SLOTS +: SLOTS];
      all_done       = all_done & column_done[c];
    end
  end

  // round robin from the slot after the last pick
  logic [SLOTS-1:0] finished;
  logic [SLOTS-1:0] ready;
  logic [SLOTS-1:0] after_last;
  logic [SLOTS-1:0] masked;
  logic [SLOTS-1:0] masked_below;
  logic [SLOTS-1:0] ready_below;
  logic             any_masked;
  logic             any_ready;

  assign finished     = armed & all_done;
  assign ready        = finished & {SLOTS{release_enable}};
  assign masked       = ready & after_last;
  assign masked_below = prefix_or(masked) << 1;
  assign ready_below  = prefix_or(ready) << 1;
  assign any_masked   = |masked;
  assign any_ready    = |ready;
  assign pick         = any_masked ? (masked & ~masked_below) : (ready & ~ready_below);

  // after_last is the pointer as a mask of the slots above the last pick
  logic [SLOTS-1:0] pick_q;
  logic             pick_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_q     <= '0;
      pick_valid <= 1'b0;
      after_last <= '0;
    end else begin
      pick_q     <= pick;
      pick_valid <= any_ready;
      if (any_ready) begin
        after_last <= any_masked ? masked_below : ready_below;
      end
    end
  end

  // a finished slot left waiting
  // with release enabled a slot waits when two or more are finished, as the
  // pick takes exactly one, which keeps this count off the pick's prefix chain
  logic [SLOTS-1:0] any_tree;
  logic [SLOTS-1:0] two_tree;
  logic             finished_any;
  logic             finished_two;

  always_comb begin
    any_tree = finished;
    two_tree = '0;
    for (int width = SLOTS; width > 1; width = width / 2) begin
      for (int n = 0; n < width / 2; n++) begin
        two_tree[n] = two_tree[2*n] | two_tree[2*n+1] | (any_tree[2*n] & any_tree[2*n+1]);
        any_tree[n] = any_tree[2*n] | any_tree[2*n+1];
      end
    end
    finished_any = any_tree[0];
    finished_two = two_tree[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else begin
      waiting <= release_enable ? finished_two : finished_any;
    end
  end

  // read request to every partition
  always_comb begin
    rd_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      rd_slot = rd_slot | ({SLOT_BITS{pick_q[s]}} & SLOT_BITS'(s));
    end
  end

  assign rd_valid = pick_valid;

  // slot pipeline beside the partitions' read (edges 6 to 8)
  logic                 read_valid [3];
  logic [SLOT_BITS-1:0] read_slot  [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid[0] <= 1'b0;
      read_valid[1] <= 1'b0;
      read_valid[2] <= 1'b0;
    end else begin
      read_valid[0] <= rd_valid;
      read_valid[1] <= read_valid[0];
      read_valid[2] <= read_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    read_slot[0] <= rd_slot;
    read_slot[1] <= read_slot[0];
    read_slot[2] <= read_slot[1];
  end

  // restored warp register
  // warp_valid reads the reset one stage early, so it is low in the first cycle of a reset too
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      warp_valid <= 1'b0;
      warp_slot  <= '0;
    end else begin
      warp_valid <= read_valid[2] & rst_early_n;
      if (read_valid[2]) begin
        warp_slot <= read_slot[2];
      end
    end
  end

  for (genvar p = 0; p < PARTS; p++) begin : g_part
    logic                 warp_clk;
    logic [PART_BITS-1:0] data;
    logic [POSITIONS-1:0] mask;

    wrb_clock_gate u_warp_gate (
      .clk         (clk),
      .enable      (read_valid[2] | ~rst_n),
      .test_enable (scan_en),
      .gclk        (warp_clk)
    );

    // the payload carries no reset, as warp_valid qualifies it
    always_ff @(posedge warp_clk) begin
      data <= rd_data[p*PART_BITS +: PART_BITS];
    end

    always_ff @(posedge warp_clk) begin
      if (!rst_n) begin
        mask <= '0;
      end else begin
        mask <= rd_mask[p*POSITIONS +: POSITIONS];
      end
    end

    assign warp_data[p*PART_BITS +: PART_BITS] = data;
    assign warp_mask[p*POSITIONS +: POSITIONS] = mask;
  end

endmodule
