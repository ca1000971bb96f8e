`timescale 1ns/1ps

package wrb_tb_pkg;
  import wrb_pkg::*;

  typedef logic [PAYLOAD_BITS-1:0]       payload_t;
  typedef logic [LANES*PAYLOAD_BITS-1:0] warp_data_t;

  typedef struct {
    int unsigned slot;
    int unsigned lane;
    payload_t    data;
    longint      not_before;
  } lane_item_t;

  typedef struct {
    int unsigned      slot;
    logic [LANES-1:0] mask;
    longint           not_before;
    bit               to_pool;
    bit               at_ready;
    bit               ignored;
  } notify_item_t;

  // xorshift generator, so that every simulator draws the same sequence from one seed
  class wrb_random;
    local bit [63:0] state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0)
        state = 64'h1;
      repeat (4)
        void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      bit [63:0] value;
      if (limit <= 1)
        return 0;
      value = next();
      return int'(value[62:0] % 63'(limit));
    endfunction

    function bit percent(int unsigned chance);
      return below(100) < chance;
    endfunction

    function bit [31:0] word();
      bit [63:0] value;
      value = next();
      return value[47:16];
    endfunction
  endclass

  // expected warps by slot, built only from what crossed the pins
  class wrb_scoreboard;
    bit               armed[SLOTS];
    bit               undefined[SLOTS];
    logic [LANES-1:0] mask[SLOTS];
    logic [LANES-1:0] returned[SLOTS];
    payload_t         payload[SLOTS][LANES];
    longint           notify_cycle[SLOTS];
    longint           last_lane_cycle[SLOTS];
    longint           complete_cycle[SLOTS];

    int               last_released;
    longint           notifies;
    longint           releases;
    longint           lanes;
    longint           strays;
    longint           armed_notifies;

    function new();
      clear();
      notifies       = 0;
      releases       = 0;
      lanes          = 0;
      strays         = 0;
      armed_notifies = 0;
    endfunction

    // core reset: every slot state and the release pointer are gone
    function void clear();
      for (int slot = 0; slot < SLOTS; slot++) begin
        armed[slot]           = 1'b0;
        undefined[slot]       = 1'b0;
        mask[slot]            = '0;
        returned[slot]        = '0;
        notify_cycle[slot]    = 0;
        last_lane_cycle[slot] = 0;
        complete_cycle[slot]  = 0;
        for (int lane = 0; lane < LANES; lane++)
          payload[slot][lane] = '0;
      end
      last_released = -1;
    endfunction

    function string notify(int unsigned slot, logic [LANES-1:0] new_mask, longint cycle);
      notifies++;
      if (armed[slot] || undefined[slot]) begin
        armed_notifies++;
        undefined[slot] = 1'b1;
        return "";
      end
      armed[slot]        = 1'b1;
      mask[slot]         = new_mask;
      returned[slot]     = '0;
      notify_cycle[slot] = cycle;
      complete_cycle[slot] = (new_mask == 0) ? cycle : 0;
      for (int lane = 0; lane < LANES; lane++)
        payload[slot][lane] = '0;
      return "";
    endfunction

    function string lane(int unsigned slot, int unsigned lane_index, payload_t data, longint cycle);
      lanes++;
      if (undefined[slot])
        return "";
      if (!armed[slot]) begin
        strays++;
        return "";
      end
      if (!mask[slot][lane_index])
        return $sformatf("bench sent lane %0d of slot %0d outside its mask %h", lane_index, slot, mask[slot]);
      if (returned[slot][lane_index])
        return $sformatf("bench sent lane %0d of slot %0d twice", lane_index, slot);
      returned[slot][lane_index] = 1'b1;
      payload[slot][lane_index]  = data;
      last_lane_cycle[slot]      = cycle;
      if (returned[slot] == mask[slot])
        complete_cycle[slot] = cycle;
      return "";
    endfunction

    function bit complete(int unsigned slot);
      return armed[slot] && !undefined[slot] && returned[slot] == mask[slot];
    endfunction

    function int outstanding();
      int count = 0;
      for (int slot = 0; slot < SLOTS; slot++)
        count += (armed[slot] && !undefined[slot]) ? 1 : 0;
      return count;
    endfunction

    function int complete_waiting();
      int count = 0;
      for (int slot = 0; slot < SLOTS; slot++)
        count += complete(slot) ? 1 : 0;
      return count;
    endfunction

    // latency is from the last lane, or from the notify for an empty mask
    function string restore(int unsigned slot, logic [LANES-1:0] out_mask, warp_data_t out_data,
                            longint cycle, output longint latency);
      payload_t expected;
      payload_t observed;
      string    problems;

      latency = -1;
      if (undefined[slot]) begin
        armed[slot] = 1'b0;
        return "";
      end
      if (!armed[slot])
        return $sformatf("unexpected warp for slot %0d, which is not notified or was already released", slot);
      if (returned[slot] != mask[slot])
        return $sformatf("warp for slot %0d released before all its lanes returned (mask %h, returned %h)",
                         slot, mask[slot], returned[slot]);

      problems = "";
      if (out_mask !== mask[slot])
        problems = $sformatf("warp_mask %h, expected %h", out_mask, mask[slot]);
      for (int lane_index = 0; lane_index < LANES; lane_index++) begin
        expected = mask[slot][lane_index] ? payload[slot][lane_index] : '0;
        observed = out_data[lane_index*PAYLOAD_BITS +: PAYLOAD_BITS];
        if (observed !== expected && problems.len() < 400)
          problems = {problems, $sformatf("%slane %0d data %h, expected %h", problems.len() ? "; " : "",
                                          lane_index, observed, expected)};
      end

      latency = mask[slot] == 0 ? cycle - notify_cycle[slot] : cycle - last_lane_cycle[slot];
      armed[slot]   = 1'b0;
      last_released = slot;
      releases++;
      if (problems.len())
        return $sformatf("warp for slot %0d: %s", slot, problems);
      return "";
    endfunction
  endclass

endpackage
