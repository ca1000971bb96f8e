`timescale 1ns/1ps

module wrb_part_tb;
  import wrb_pkg::*;

  // ports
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

  wrb_part dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .ln_valid (ln_valid),
    .ln_load  (ln_load),
    .ln_pos   (ln_pos),
    .ln_slot  (ln_slot),
    .ln_data  (ln_data),
    .cn_valid (cn_valid),
    .cn_slot  (cn_slot),
    .cn_mask  (cn_mask),
    .rd_valid (rd_valid),
    .rd_slot  (rd_slot),
    .rd_data  (rd_data),
    .rd_mask  (rd_mask),
    .done     (done)
  );

  // run settings
  string  test_name       = "traffic";
  int     seed            = 1;
  real    period_ns       = 0.909;
  int     clk_low_ps;
  int     clk_high_ps;
  int     watchdog_cycles = 6000;
  bit     settings_ready  = 1'b0;
  int     cycle           = 0;
  int     error_count     = 0;

  // figures of the run
  int     lanes_sent      = 0;
  int     notifies_sent   = 0;
  int     reads_sent      = 0;
  int     reads_checked   = 0;
  int     deepest_queue   = 0;

  // done flags of the previous cycle, which the top's pick sees
  logic [SLOTS-1:0] done_before;

  // reporting
  function automatic void error(string message);
    error_count++;
    if (error_count <= 10)
      $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
    if (error_count == 10) begin
      $display("BENCH FAIL %s: stopped after 10 errors", test_name);
      $finish;
    end
  endfunction

  // random numbers
  // the bench keeps its own generator so that a run repeats exactly under every simulator
  longint unsigned random_state;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic logic [PAYLOAD_BITS-1:0] random_payload();
    return {random32(), random32(), random32(), random32()};
  endfunction

  // expected partition state after each edge
  logic                         model_rst_n;
  bit                           model_known;
  logic [BUS_LANES-1:0]         port_valid;
  logic [POS_BITS-1:0]          port_pos [BUS_LANES];
  logic [SLOT_BITS-1:0]         port_slot [BUS_LANES];
  logic [PAYLOAD_BITS-1:0]      port_data [BUS_LANES];
  logic                         port_cn_valid;
  logic [SLOT_BITS-1:0]         port_cn_slot;
  logic [POSITIONS-1:0]         port_cn_mask;
  logic                         port_rd_valid;
  logic [SLOT_BITS-1:0]         port_rd_slot;
  logic                         read_valid;
  logic [POSITIONS-1:0]         read_mask;
  logic [POSITIONS*PAYLOAD_BITS-1:0] read_row;
  bit                           egress_known;
  logic [POSITIONS*PAYLOAD_BITS-1:0] egress_data;
  logic [POSITIONS-1:0]         egress_mask;
  int                           occupancy [POSITIONS];
  bit                           armed [SLOTS];
  logic [POSITIONS-1:0]         slice [SLOTS];
  int                           landed [SLOTS];
  int                           earliest_count [SLOTS];
  int                           latest_count [SLOTS];
  bit                           done_seen [SLOTS];
  logic [PAYLOAD_BITS-1:0]      row [POSITIONS][SLOTS];

  function automatic void model_clear();
    port_valid    = '0;
    port_cn_valid = 1'b0;
    port_rd_valid = 1'b0;
    read_valid    = 1'b0;
    egress_known  = 1'b1;
    egress_data   = '0;
    egress_mask   = '0;
    for (int q = 0; q < POSITIONS; q++)
      occupancy[q] = 0;
    for (int s = 0; s < SLOTS; s++) begin
      armed[s]     = 1'b0;
      slice[s]     = '0;
      landed[s]    = 0;
      done_seen[s] = 1'b0;
    end
  endfunction

  // one rising edge, taking the inputs of the cycle that it ends
  function automatic void model_edge(int edge_number);
    if (model_rst_n !== 1'b1) begin
      if (model_rst_n === 1'b0) begin
        model_clear();
        model_known = 1'b1;
      end
    end else begin
      // egress register
      egress_known = read_valid;
      if (read_valid) begin
        egress_mask = read_mask;
        for (int q = 0; q < POSITIONS; q++)
          egress_data[q*PAYLOAD_BITS +: PAYLOAD_BITS] =
            read_mask[q] ? read_row[q*PAYLOAD_BITS +: PAYLOAD_BITS] : '0;
      end

      // queue heads leave, and the lanes of the port register land
      for (int q = 0; q < POSITIONS; q++) begin
        int arriving;
        if (occupancy[q] > 0)
          occupancy[q]--;
        arriving = 0;
        for (int i = 0; i < BUS_LANES; i++)
          if (port_valid[i] && port_pos[i] == POS_BITS'(q))
            arriving++;
        for (int i = 0; i < BUS_LANES; i++) begin
          if (port_valid[i] && port_pos[i] == POS_BITS'(q)) begin
            int s;
            s = int'(port_slot[i]);
            landed[s]++;
            // lanes that land together leave in a free order, so only the window is known
            if (edge_number + occupancy[q] + 1 > earliest_count[s])
              earliest_count[s] = edge_number + occupancy[q] + 1;
            if (edge_number + occupancy[q] + arriving > latest_count[s])
              latest_count[s] = edge_number + occupancy[q] + arriving;
            row[q][s] = port_data[i];
          end
        end
        occupancy[q] += arriving;
        if (occupancy[q] > deepest_queue)
          deepest_queue = occupancy[q];
        if (occupancy[q] > STAGE_DEPTH)
          error($sformatf("bench granted position %0d beyond its room", q));
      end

      // read request reaches the macros
      read_valid = port_rd_valid;
      if (port_rd_valid) begin
        int s;
        s = int'(port_rd_slot);
        read_mask = slice[s];
        for (int q = 0; q < POSITIONS; q++)
          read_row[q*PAYLOAD_BITS +: PAYLOAD_BITS] = row[q][s];
        armed[s]     = 1'b0;
        done_seen[s] = 1'b0;
      end

      // notify takes effect
      if (port_cn_valid) begin
        int s;
        s = int'(port_cn_slot);
        slice[s]          = port_cn_mask;
        armed[s]          = 1'b1;
        landed[s]         = 0;
        earliest_count[s] = edge_number;
        latest_count[s]   = edge_number;
        done_seen[s]      = 1'b0;
      end
    end

    // port registers
    if (model_rst_n === 1'b1) begin
      port_valid = ln_valid;
      for (int i = 0; i < BUS_LANES; i++) begin
        if (ln_load[i]) begin
          port_pos[i]  = ln_pos[i*POS_BITS +: POS_BITS];
          port_slot[i] = ln_slot[i*SLOT_BITS +: SLOT_BITS];
          port_data[i] = ln_data[i*PAYLOAD_BITS +: PAYLOAD_BITS];
        end
      end
      port_cn_valid = cn_valid;
      port_cn_slot  = cn_slot;
      port_cn_mask  = cn_mask;
      port_rd_valid = rd_valid;
      port_rd_slot  = rd_slot;
    end
    model_rst_n = rst_n;
  endfunction

  // outputs of the cycle after an edge
  function automatic void check_outputs();
    if (!model_known)
      return;

    for (int s = 0; s < SLOTS; s++) begin
      int  active;
      bit  must_be_set;
      bit  may_be_set;
      active = $countones(slice[s]);
      must_be_set = armed[s] && (active == 0 || (landed[s] == active && cycle >= latest_count[s]));
      may_be_set  = armed[s] && (active == 0 || (landed[s] == active && cycle >= earliest_count[s]));
      if (done[s] === 1'b1 && !may_be_set)
        error($sformatf("done[%0d] is 1 (armed %0d, slice %b, %0d of %0d lanes landed)", s, armed[s],
                        slice[s], landed[s], active));
      else if (done[s] !== 1'b1 && (must_be_set || done_seen[s]))
        error($sformatf("done[%0d] is %b, expected 1 (slice %b)", s, done[s], slice[s]));
      if (done[s] === 1'b1)
        done_seen[s] = 1'b1;
    end

    if (egress_known) begin
      if (rd_mask !== egress_mask)
        error($sformatf("rd_mask %b, expected %b", rd_mask, egress_mask));
      for (int q = 0; q < POSITIONS; q++)
        if (rd_data[q*PAYLOAD_BITS +: PAYLOAD_BITS] !== egress_data[q*PAYLOAD_BITS +: PAYLOAD_BITS])
          error($sformatf("rd_data position %0d is %h, expected %h", q,
                          rd_data[q*PAYLOAD_BITS +: PAYLOAD_BITS],
                          egress_data[q*PAYLOAD_BITS +: PAYLOAD_BITS]));
      reads_checked++;
    end
  endfunction

  // ends the current cycle and checks the next one
  task automatic tick();
    model_edge(cycle + 1);
    done_before = done;
    @(negedge clk);
    cycle++;
    check_outputs();
  endtask

  // slot bookkeeping of the top
  bit                   busy [SLOTS];
  int                   free_from [SLOTS];
  int                   lanes_from [SLOTS];
  logic [POSITIONS-1:0] to_send [SLOTS];
  bit                   read_sent [SLOTS];

  // traffic knobs
  int notify_percent = 40;
  int lane_percent   = 80;
  int load_percent   = 25;
  int read_percent   = 80;
  int mask_zero_percent = 10;
  int mask_full_percent = 40;

  function automatic void top_clear();
    for (int s = 0; s < SLOTS; s++) begin
      busy[s]      = 1'b0;
      free_from[s] = 0;
      read_sent[s] = 1'b0;
      to_send[s]   = '0;
    end
    done_before = '0;
  endfunction

  function automatic void drive_idle();
    ln_valid = '0;
    ln_load  = '0;
    cn_valid = 1'b0;
    rd_valid = 1'b0;
    for (int i = 0; i < BUS_LANES; i++) begin
      ln_pos[i*POS_BITS +: POS_BITS]              = POS_BITS'(below(POSITIONS));
      ln_slot[i*SLOT_BITS +: SLOT_BITS]           = SLOT_BITS'(below(SLOTS));
      ln_data[i*PAYLOAD_BITS +: PAYLOAD_BITS]     = random_payload();
    end
    cn_slot = SLOT_BITS'(below(SLOTS));
    cn_mask = POSITIONS'(below(16));
    rd_slot = SLOT_BITS'(below(SLOTS));
  endfunction

  function automatic logic [POSITIONS-1:0] random_mask(bit allow_zero);
    int pick;
    pick = below(100);
    if (allow_zero && pick < mask_zero_percent)
      return '0;
    if (pick < mask_zero_percent + mask_full_percent)
      return '1;
    return POSITIONS'(1 + below(15));
  endfunction

  function automatic void send_notify(int s, logic [POSITIONS-1:0] mask);
    cn_valid      = 1'b1;
    cn_slot       = SLOT_BITS'(s);
    cn_mask       = mask;
    busy[s]       = 1'b1;
    read_sent[s]  = 1'b0;
    to_send[s]    = mask;
    lanes_from[s] = cycle + 1;
    notifies_sent++;
  endfunction

  function automatic void send_read(int s);
    rd_valid     = 1'b1;
    rd_slot      = SLOT_BITS'(s);
    read_sent[s] = 1'b1;
    busy[s]      = 1'b0;
    // the slot is notified again only after its restored warp could be on the top's pins
    free_from[s] = cycle + 5;
    reads_sent++;
  endfunction

  // inputs of one cycle as the top would drive them
  function automatic void drive_traffic(bit notify_on, bit lanes_on, bit reads_on, bit zero_masks);
    int room [POSITIONS];
    int candidate_slot [SLOTS*POSITIONS];
    int candidate_pos [SLOTS*POSITIONS];
    int candidates;
    int bus_order [BUS_LANES];

    drive_idle();

    // room of every position when this cycle's lanes land
    for (int q = 0; q < POSITIONS; q++) begin
      int next;
      next = occupancy[q] - (occupancy[q] > 0 ? 1 : 0);
      for (int i = 0; i < BUS_LANES; i++)
        if (port_valid[i] && port_pos[i] == POS_BITS'(q))
          next++;
      room[q] = STAGE_DEPTH - next + (next > 0 ? 1 : 0);
    end

    // lanes of notified warps, in a random bus lane order
    for (int i = 0; i < BUS_LANES; i++)
      bus_order[i] = i;
    for (int i = BUS_LANES - 1; i > 0; i--) begin
      int j;
      int t;
      j = below(i + 1);
      t = bus_order[i];
      bus_order[i] = bus_order[j];
      bus_order[j] = t;
    end

    candidates = 0;
    for (int s = 0; s < SLOTS; s++)
      if (busy[s] && cycle >= lanes_from[s])
        for (int q = 0; q < POSITIONS; q++)
          if (to_send[s][q]) begin
            candidate_slot[candidates] = s;
            candidate_pos[candidates]  = q;
            candidates++;
          end

    for (int k = 0; k < BUS_LANES; k++) begin
      int i;
      i = bus_order[k];
      if (lanes_on && candidates > 0 && below(100) < lane_percent) begin
        int c;
        int s;
        int q;
        c = below(candidates);
        s = candidate_slot[c];
        q = candidate_pos[c];
        if (room[q] > 0) begin
          room[q]--;
          to_send[s][q] = 1'b0;
          candidates--;
          candidate_slot[c] = candidate_slot[candidates];
          candidate_pos[c]  = candidate_pos[candidates];
          ln_valid[i] = 1'b1;
          ln_load[i]  = 1'b1;
          ln_pos[i*POS_BITS +: POS_BITS]    = POS_BITS'(q);
          ln_slot[i*SLOT_BITS +: SLOT_BITS] = SLOT_BITS'(s);
          lanes_sent++;
          continue;
        end
      end
      // a head for this partition that was not granted loads its fields all the same
      if (below(100) < load_percent)
        ln_load[i] = 1'b1;
    end

    // one notify
    if (notify_on && below(100) < notify_percent) begin
      int start;
      start = below(SLOTS);
      for (int k = 0; k < SLOTS; k++) begin
        int s;
        s = (start + k) % SLOTS;
        if (!busy[s] && cycle >= free_from[s]) begin
          send_notify(s, random_mask(zero_masks));
          break;
        end
      end
    end

    // one read of a slot whose done flag the top has seen
    if (reads_on && below(100) < read_percent) begin
      int start;
      start = below(SLOTS);
      for (int k = 0; k < SLOTS; k++) begin
        int s;
        s = (start + k) % SLOTS;
        if (busy[s] && !read_sent[s] && to_send[s] == '0 && done_before[s]) begin
          send_read(s);
          break;
        end
      end
    end
  endfunction

  // every warp of the top released and every queue empty
  function automatic bit all_idle();
    for (int s = 0; s < SLOTS; s++)
      if (busy[s])
        return 1'b0;
    for (int q = 0; q < POSITIONS; q++)
      if (occupancy[q] > 0)
        return 1'b0;
    return port_valid == '0 && !port_rd_valid && !read_valid;
  endfunction

  task automatic traffic_cycle(bit notify_on, bit lanes_on, bit reads_on, bit zero_masks);
    drive_traffic(notify_on, lanes_on, reads_on, zero_masks);
    tick();
  endtask

  task automatic run_traffic(int cycles, bit zero_masks);
    repeat (cycles)
      traffic_cycle(1'b1, 1'b1, 1'b1, zero_masks);
  endtask

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while (!all_idle()) begin
      traffic_cycle(1'b0, 1'b1, 1'b1, 1'b0);
      waited++;
      if (waited > limit) begin
        error("warps still waiting after the drain");
        break;
      end
    end
    repeat (4) begin
      drive_idle();
      tick();
    end
  endtask

  // core reset with the given cycle as the last that carries traffic
  task automatic core_reset(int cycles);
    rst_n = 1'b0;
    tick();
    repeat (cycles - 1) begin
      drive_idle();
      tick();
    end
    drive_idle();
    rst_n = 1'b1;
    tick();
    top_clear();
  endtask

  task automatic start_up();
    drive_idle();
    rst_n = 1'b0;
    repeat (6)
      tick();
    rst_n = 1'b1;
    tick();
    top_clear();
  endtask

  // runs
  task automatic test_traffic();
    start_up();
    run_traffic(1200, 1'b1);
    drain(200);
  endtask

  task automatic test_reset();
    int last;

    start_up();

    // every slot holds a full warp
    for (int s = 0; s < SLOTS; s++) begin
      drive_traffic(1'b0, 1'b1, 1'b0, 1'b0);
      send_notify(s, '1);
      tick();
    end
    while (candidates_left())
      traffic_cycle(1'b0, 1'b1, 1'b0, 1'b0);
    repeat (8)
      traffic_cycle(1'b0, 1'b0, 1'b0, 1'b0);
    for (int s = 0; s < SLOTS; s++)
      if (done[s] !== 1'b1)
        error($sformatf("slot %0d is not done after its full warp", s));

    // mixed traffic on top of the full slots
    run_traffic(60, 1'b0);

    // a full row in the egress register, then the reset while lanes are in flight
    last = -1;
    for (int s = 0; s < SLOTS; s++)
      if (busy[s] && !read_sent[s] && to_send[s] == '0 && done_before[s] && slice[s] == '1)
        last = s;
    if (last < 0)
      error("no full warp left to read before the reset");
    drive_traffic(1'b1, 1'b1, 1'b0, 1'b0);
    if (last >= 0)
      send_read(last);
    tick();
    repeat (2)
      traffic_cycle(1'b1, 1'b1, 1'b0, 1'b0);
    if (egress_known !== 1'b1 || egress_mask !== '1)
      error("the read before the reset left no full row in the egress register");
    drive_traffic(1'b1, 1'b1, 1'b0, 1'b0);
    core_reset(5);

    // no slot has been notified since the reset, starting with a read in the first cycle
    for (int s = 0; s < SLOTS; s++) begin
      drive_idle();
      rd_valid = 1'b1;
      rd_slot  = SLOT_BITS'(s);
      tick();
      if (s >= 2 && egress_known !== 1'b1)
        error("read after the reset is not checked");
    end
    repeat (4) begin
      drive_idle();
      tick();
    end

    // traffic again, and a second reset with a notify in its first cycle
    top_clear();
    run_traffic(300, 1'b1);
    drive_traffic(1'b1, 1'b1, 1'b1, 1'b1);
    core_reset(3);
    drive_idle();
    send_notify(below(SLOTS), random_mask(1'b0));
    rd_valid = 1'b1;
    rd_slot  = SLOT_BITS'((int'(cn_slot) + 1 + below(SLOTS - 1)) % SLOTS);
    tick();
    run_traffic(200, 1'b1);
    drain(200);
  endtask

  // core resets while every staging queue holds STAGE_DEPTH lanes, from the edge that registers the
  // lanes to the edge after the queues have drained, each followed by a read in its first cycle
  task automatic test_queue_reset();
    int first;

    start_up();
    lane_percent = 100;
    first = 0;

    for (int length = 1; length <= 3; length += 2) begin
      for (int offset = -1; offset < STAGE_DEPTH; offset++) begin
        for (int k = 0; k < STAGE_DEPTH; k++) begin
          drive_idle();
          send_notify((first + k) % SLOTS, '1);
          tick();
        end

        // every lane in one cycle, so each position takes STAGE_DEPTH of them
        drive_traffic(1'b0, 1'b1, 1'b0, 1'b0);
        if (candidates_left())
          error("lanes of the full warps left unsent");
        if (offset >= 0) begin
          tick();
          repeat (offset) begin
            drive_idle();
            tick();
          end
          drive_idle();
        end
        core_reset(length);

        // the dropped warps read as empty
        drive_idle();
        rd_valid = 1'b1;
        rd_slot  = SLOT_BITS'(first);
        tick();

        // the same slots again, with new payloads in every entry
        for (int k = 0; k < STAGE_DEPTH; k++) begin
          drive_idle();
          send_notify((first + k) % SLOTS, k == 0 ? random_mask(1'b0) : '1);
          tick();
        end
        traffic_cycle(1'b0, 1'b1, 1'b0, 1'b0);
        drain(40);

        first = (first + STAGE_DEPTH) % SLOTS;
      end
    end

    if (deepest_queue != STAGE_DEPTH)
      error($sformatf("deepest queue %0d, expected %0d", deepest_queue, STAGE_DEPTH));

    lane_percent = 80;
    run_traffic(200, 1'b1);
    drain(200);
  endtask

  function automatic bit candidates_left();
    for (int s = 0; s < SLOTS; s++)
      if (busy[s] && to_send[s] != '0)
        return 1'b1;
    return 1'b0;
  endfunction

  // settings
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period_ns) == 0)
      period_ns = 0.909;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    clk_high_ps = int'(period_ns * 1000.0) / 2;
    clk_low_ps  = int'(period_ns * 1000.0) - clk_high_ps;
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ longint'(seed);
    repeat (4)
      void'(random32());
    settings_ready = 1'b1;
  end

  // clock
  initial begin
    clk = 1'b0;
    wait (settings_ready);
    forever begin
      #(clk_low_ps / 1000.0);
      clk = 1'b1;
      #(clk_high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  // watchdog
  initial begin
    wait (settings_ready);
    #(watchdog_cycles * period_ns);
    $display("BENCH FAIL %s: watchdog after %0d cycles", test_name, cycle);
    $finish;
  end

  // sequence
  initial begin
    scan_en     = 1'b0;
    scan_in     = '0;
    rst_n       = 1'b0;
    model_rst_n = 1'bx;
    model_known = 1'b0;
    ln_valid    = '0;
    ln_load     = '0;
    ln_pos      = '0;
    ln_slot     = '0;
    ln_data     = '0;
    cn_valid    = 1'b0;
    cn_slot     = '0;
    cn_mask     = '0;
    rd_valid    = 1'b0;
    rd_slot     = '0;
    wait (settings_ready);
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    top_clear();

    case (test_name)
      "traffic":     test_traffic();
      "reset":       test_reset();
      "queue_reset": test_queue_reset();
      default:   error($sformatf("unknown test %s", test_name));
    endcase

    $display("summary %s: cycles %0d, notifies %0d, lanes %0d, reads %0d, rows checked %0d, deepest queue %0d",
             test_name, cycle, notifies_sent, lanes_sent, reads_sent, reads_checked, deepest_queue);
    if (error_count == 0 && reads_checked > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    $finish;
  end

endmodule
