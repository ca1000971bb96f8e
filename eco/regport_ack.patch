--- a/rtl/wrb_regport.sv
+++ b/rtl/wrb_regport.sv
@@ -28,6 +28,15 @@
     .rst_n_out (port_rst_n)
   );
 
+  // acknowledge seen by the requester
+  // set where reg_ack is sampled high with the request, and cleared only by a low reg_req: it has no reset,
+  // because a port reset must not let a request that the requester has seen acknowledged be made again
+  logic acknowledged;
+
+  always_ff @(posedge reg_clk) begin
+    acknowledged <= reg_req && (acknowledged || reg_ack);
+  end
+
   // request register
   // the fields load only while no request is held, so the core may sample them
   // once the synchronized request is high
@@ -35,7 +44,7 @@
     if (!port_rst_n) begin
       request <= 1'b0;
     end else begin
-      request <= reg_req;
+      request <= reg_req && (request || !acknowledged);
     end
   end
 
--- a/tb/wrb_tb.sv
+++ b/tb/wrb_tb.sv
@@ -170,6 +170,28 @@
   event          req_raised;
   event          ack_seen;
 
+  // held requests across register port resets
+  localparam int AT_RAISE = 0;
+  localparam int AT_ACK   = 1;
+  localparam int AT_DROP  = 2;
+
+  bit            rerun_pending        = 1'b0;
+  bit            rerun_write          = 1'b0;
+  logic [7:0]    rerun_address        = '0;
+  logic [31:0]   rerun_expected       = '0;
+  logic [31:0]   rerun_errors         = '0;
+  int            rerun_age            = 0;
+  int            rerun_round_trip     = 0;
+  logic          rerun_ack_before     = 1'b0;
+  bit            rerun_reset_busy     = 1'b0;
+  bit            rerun_reset_crossed  = 1'b0;
+  real           rerun_release_time   = 0.0;
+  string         rerun_context        = "";
+  int            resets_before_ack    = 0;
+  int            resets_in_hold       = 0;
+  int            resets_after_drop    = 0;
+  int            requests_made_again  = 0;
+
   typedef int int_queue_t[$];
 
   // reporting
@@ -1776,9 +1798,260 @@
       wait_cycles(20);
     end
     reg_expect(REG_ERRORS, 32'h7, "ERRORS after register port resets");
+    reg_rerun_cases();
     finish_run();
   endtask
 
+  // requester of reg_rerun, which judges every rise of reg_ack at the falling edge after it
+  task automatic rerun_step();
+    @(negedge reg_clk);
+    rerun_age++;
+    if (reg_ack === 1'b1 && rerun_ack_before !== 1'b1)
+      rerun_judge_rise();
+    rerun_ack_before = reg_ack;
+  endtask
+
+  function automatic void rerun_judge_rise();
+    string access;
+    access = $sformatf("%s of address %h", rerun_write ? "write" : "read", rerun_address);
+    if (reg_req !== 1'b1) begin
+      error($sformatf("reg_ack rose with reg_req low, after the %s (%s)", access, rerun_context));
+      return;
+    end
+    if (!rerun_pending) begin
+      error($sformatf("reg_ack rose again for the %s, whose acknowledge was already sampled (%s)", access,
+                      rerun_context));
+      return;
+    end
+
+    rerun_pending = 1'b0;
+    if (rerun_age < rerun_round_trip)
+      error($sformatf("reg_ack rose %0d cycles after the %s was raised, before an access for it could be made (%s)",
+                      rerun_age, access, rerun_context));
+    if (reg_rdata !== rerun_expected)
+      error($sformatf("reg_rdata %h on the acknowledge of the %s, expected %h (%s)", reg_rdata, access,
+                      rerun_expected, rerun_context));
+    if (!rerun_write) begin
+      last_read_data  = reg_rdata;
+      last_read_known = 1'b1;
+    end
+    if (rerun_reset_crossed && $realtime > rerun_release_time)
+      requests_made_again++;
+  endfunction
+
+  task automatic rerun_raise(input bit write, input logic [7:0] address, input logic [31:0] data,
+                             input logic [31:0] expected);
+    reg_write = write;
+    reg_addr  = address;
+    reg_wdata = data;
+    reg_req   = 1'b1;
+    rerun_write         = write;
+    rerun_address       = address;
+    rerun_expected      = expected;
+    rerun_pending       = 1'b1;
+    rerun_age           = 0;
+    rerun_reset_crossed = 1'b0;
+  endtask
+
+  task automatic rerun_drop();
+    reg_req   = 1'b0;
+    reg_write = rng.percent(50);
+    reg_addr  = 8'(rng.below(256));
+    reg_wdata = rng.word();
+  endtask
+
+  task automatic rerun_wait_ack();
+    int waited = 0;
+    while (rerun_pending && waited < 80) begin
+      rerun_step();
+      waited++;
+    end
+    if (rerun_pending) begin
+      error($sformatf("no reg_ack for the %s of address %h (%s)", rerun_write ? "write" : "read", rerun_address,
+                      rerun_context));
+      rerun_pending = 1'b0;
+    end
+  endtask
+
+  // at least one rising edge sees reg_req low before the next request
+  task automatic rerun_wait_low();
+    int waited = 0;
+    do begin
+      rerun_step();
+      waited++;
+    end while (reg_ack !== 1'b0 && waited < 80);
+    if (reg_ack !== 1'b0)
+      error($sformatf("reg_ack stayed high after reg_req dropped (%s)", rerun_context));
+  endtask
+
+  // reg_rst_n falls anywhere in a reg_clk cycle but rises only in the low half, so it is low across exactly
+  // `edges` rising edges
+  task automatic rerun_reset(int edges, real assert_delay, real release_delay);
+    rerun_reset_busy   = 1'b1;
+    rerun_release_time = 1.0e12;
+    #(assert_delay);
+    reg_reset_assert();
+    if (rerun_pending) begin
+      resets_before_ack++;
+      rerun_reset_crossed = 1'b1;
+    end else if (reg_req)
+      resets_in_hold++;
+    else if (reg_ack === 1'b1)
+      resets_after_drop++;
+
+    repeat (edges) @(posedge reg_clk);
+    @(negedge reg_clk);
+    #(release_delay);
+    reg_reset_release();
+    rerun_release_time = $realtime;
+    repeat (3) @(posedge reg_clk);
+    rerun_reset_busy = 1'b0;
+  endtask
+
+  // one held request with a reset placed `offset` cycles after its raise, its sampled acknowledge or its drop,
+  // then a read of ERRORS raised as soon as reg_ack is low
+  task automatic rerun_case(int edges, int anchor, int offset, int hold);
+    bit          write;
+    logic [31:0] data;
+    real         assert_delay;
+    real         release_delay;
+    int          next_hold;
+
+    write         = rng.percent(50);
+    data          = rng.word();
+    assert_delay  = 0.2 + 0.2 * rng.below(24);
+    release_delay = 0.2 + 0.2 * rng.below(11);
+    next_hold     = rng.below(3);
+    rerun_context = $sformatf("reset of %0d edges %0d cycles after the %s, held request %s, reg_req kept %0d cycles",
+                              edges, offset, anchor == AT_RAISE ? "raise" : anchor == AT_ACK ? "acknowledge" : "drop",
+                              write ? "ERRORS write" : "CTRL read", hold);
+
+    // held request
+    rerun_step();
+    if (write) begin
+      rerun_raise(1'b1, REG_ERRORS, data, last_read_data);
+      rerun_errors = data;
+    end else
+      rerun_raise(1'b0, REG_CTRL, '0, 32'h3);
+    if (anchor == AT_RAISE) begin
+      repeat (offset) rerun_step();
+      fork
+        rerun_reset(edges, assert_delay, release_delay);
+      join_none
+    end
+    rerun_wait_ack();
+
+    // reg_req kept after the acknowledge is sampled
+    for (int count = 0; count <= hold; count++) begin
+      if (anchor == AT_ACK && count == offset)
+        fork
+          rerun_reset(edges, assert_delay, release_delay);
+        join_none
+      if (count < hold)
+        rerun_step();
+    end
+    rerun_drop();
+    if (anchor == AT_DROP) begin
+      repeat (offset) rerun_step();
+      fork
+        rerun_reset(edges, assert_delay, release_delay);
+      join_none
+    end
+    rerun_wait_low();
+
+    // next access
+    rerun_raise(1'b0, REG_ERRORS, '0, rerun_errors);
+    rerun_wait_ack();
+    repeat (next_hold) rerun_step();
+    rerun_drop();
+    rerun_wait_low();
+
+    // a late acknowledge shows up here, before the next case
+    while (rerun_reset_busy)
+      rerun_step();
+    repeat (6) rerun_step();
+  endtask
+
+  // held requests across register port resets, beside core traffic
+  task automatic reg_rerun_cases();
+    longint transfers_before;
+    int     planned_before_ack;
+    int     planned_in_hold;
+    int     planned_after_drop;
+
+    pool_on = 1'b1;
+    for (int count = 0; count < 32; count++)
+      notify(free_slot(), '1, 0, 1'b1);
+    renotify_mode = RENOTIFY_SAME;
+    renotify_budget = 1 << 30;
+    wait_cycles(100);
+
+    rerun_errors = 32'h3333_000c;
+    reg_write_word(REG_ERRORS, rerun_errors);
+    reg_expect(REG_ERRORS, rerun_errors, "ERRORS before the held requests");
+    transfers_before = transfers;
+
+    // round trip of an undisturbed read
+    rerun_context    = "undisturbed read";
+    rerun_ack_before = reg_ack;
+    rerun_round_trip = 0;
+    rerun_step();
+    rerun_raise(1'b0, REG_CTRL, '0, 32'h3);
+    rerun_wait_ack();
+    rerun_round_trip = rerun_age;
+    rerun_drop();
+    rerun_wait_low();
+    $display("reg_rerun: reg_ack seen %0d reg_clk cycles after an undisturbed request is raised", rerun_round_trip);
+    if (rerun_round_trip < 3)
+      error($sformatf("bench: round trip of %0d cycles is too short to place a reset before the acknowledge",
+                      rerun_round_trip));
+
+    // reset before the acknowledge is sampled
+    planned_before_ack = 0;
+    for (int edges = 2; edges <= 5; edges++)
+      for (int offset = 0; offset < rerun_round_trip; offset++) begin
+        rerun_case(edges, AT_RAISE, offset, rng.below(4));
+        planned_before_ack++;
+      end
+
+    // reset while the acknowledged request is still held, or as it drops with no hold
+    planned_in_hold    = 0;
+    planned_after_drop = 0;
+    for (int edges = 2; edges <= 5; edges++)
+      for (int hold = 0; hold <= 12; hold++) begin
+        rerun_case(edges, AT_ACK, hold == 0 ? 0 : rng.below(hold), hold);
+        if (hold == 0)
+          planned_after_drop++;
+        else
+          planned_in_hold++;
+      end
+
+    // reset after the drop, while reg_ack is still high
+    for (int edges = 2; edges <= 5; edges++)
+      for (int offset = 0; offset < 3; offset++) begin
+        rerun_case(edges, AT_DROP, offset, rng.below(4));
+        planned_after_drop++;
+      end
+
+    $display("reg_rerun: resets before the acknowledge %0d, in the hold %0d, after the drop %0d", resets_before_ack,
+             resets_in_hold, resets_after_drop);
+    $display("reg_rerun: %0d requests made again after their acknowledge was lost", requests_made_again);
+    if (resets_before_ack != planned_before_ack || resets_in_hold != planned_in_hold ||
+        resets_after_drop != planned_after_drop)
+      error($sformatf("bench: resets fell %0d, %0d and %0d times in the three phases, planned %0d, %0d and %0d",
+                      resets_before_ack, resets_in_hold, resets_after_drop, planned_before_ack, planned_in_hold,
+                      planned_after_drop));
+    if (requests_made_again == 0)
+      error("bench: no acknowledge was lost in a reset, so no request was made again");
+
+    if (transfers - transfers_before < 100)
+      error($sformatf("core traffic nearly stopped during the register port resets (%0d lanes)",
+                      transfers - transfers_before));
+    renotify_mode = RENOTIFY_NONE;
+    wait_idle(2000, "core traffic beside held requests");
+    reg_expect(REG_ERRORS, rerun_errors, "ERRORS after core traffic");
+  endtask
+
   task automatic expect_errors(longint expected, string what);
     wait_cycles(ERROR_COUNT_DELAY + 4);
     reg_expect(REG_ERRORS, word32(expected), what);
@@ -2079,7 +2352,7 @@
       "enables":    begin seed = 6;  watchdog_cycles = 10000; end
       "core_reset": begin seed = 7;  watchdog_cycles = 4000;  end
       "reg_reset":  begin seed = 8;  watchdog_cycles = 3000;  end
-      "ack_reset":  begin seed = 9;  watchdog_cycles = 6000;  end
+      "ack_reset":  begin seed = 9;  watchdog_cycles = 39000; end
       "stray":      begin seed = 10; watchdog_cycles = 3000;  end
       "depth":      begin seed = 11; watchdog_cycles = 7000;  end
       "waiting":    begin seed = 12; watchdog_cycles = 9000;  end
