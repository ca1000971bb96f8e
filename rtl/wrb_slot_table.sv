module wrb_slot_table
  import wrb_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           cn_valid,
  input  logic [SLOT_BITS-1:0]           cn_slot,
  input  logic [POSITIONS-1:0]           cn_mask,

  input  logic [POSITIONS-1:0]           count_valid,
  input  logic [POSITIONS*SLOT_BITS-1:0] count_slot,

  input  logic                           clear_valid,
  input  logic [SLOT_BITS-1:0]           clear_slot,
  output logic [POSITIONS-1:0]           clear_mask,

  output logic [SLOTS-1:0]               done
);

  localparam int COUNT_BITS = $clog2(POSITIONS + 1);

  typedef logic [COUNT_BITS-1:0] count_t;

  // notify port register
  logic                 notify_valid;
  logic [SLOT_BITS-1:0] notify_slot;
  logic [POSITIONS-1:0] notify_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notify_valid <= 1'b0;
      notify_slot  <= '0;
      notify_mask  <= '0;
    end else begin
      notify_valid <= cn_valid;
      notify_slot  <= cn_slot;
      notify_mask  <= cn_mask;
    end
  end

  // slot state
  logic [POSITIONS-1:0] mask [SLOTS];
  logic [SLOTS-1:0]     armed;
  count_t               count [SLOTS];

  logic [POSITIONS-1:0] mask_next [SLOTS];
  logic [SLOTS-1:0]     armed_next;
  count_t               count_next [SLOTS];
  logic [SLOTS-1:0]     done_next;

  // lanes written to the macros this cycle, per slot
  count_t hits [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      hits[s] = '0;
      for (int q = 0; q < POSITIONS; q++) begin
        if (count_valid[q] && count_slot[q*SLOT_BITS +: SLOT_BITS] == SLOT_BITS'(s)) begin
          hits[s] = hits[s] + 1'b1;
        end
      end
    end
  end

  // lanes still missing, from registers alone, so only the hit count is late
  count_t missing [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      missing[s] = count_t'($countones(mask[s])) - count[s];
    end
  end

  // a notify wins over a count or a clear of its slot, which only a protocol error brings together
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      if (notify_valid && notify_slot == SLOT_BITS'(s)) begin
        mask_next[s]  = notify_mask;
        armed_next[s] = 1'b1;
        count_next[s] = '0;
        done_next[s]  = (notify_mask == '0);
      end else begin
        mask_next[s]  = mask[s];
        armed_next[s] = armed[s] & ~(clear_valid && clear_slot == SLOT_BITS'(s));
        count_next[s] = count[s] + hits[s];
        done_next[s]  = armed_next[s] & (hits[s] == missing[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        mask[s]  <= '0;
        count[s] <= '0;
      end
      armed <= '0;
      done  <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        mask[s]  <= mask_next[s];
        count[s] <= count_next[s];
      end
      armed <= armed_next;
      done  <= done_next;
    end
  end

  // mask slice of the slot being read
  assign clear_mask = mask[clear_slot];

endmodule
