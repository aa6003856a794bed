--- a/tb/trb_tb.sv	2026-12-27 03:06:40.745468301 +0000
+++ b/tb/trb_tb.sv	2026-12-27 03:06:40.769953153 +0000
@@ -31,6 +31,7 @@
   localparam int CHECK_FILE = 1;
   localparam int CHECK_PREDICT = 2;
   localparam int CHECK_STRUCTURE = 3;
+  localparam int CHECK_COUNT = 4;
 
   localparam int FIELD_RATE = 0;
   localparam int FIELD_KP = 1;
@@ -227,6 +228,7 @@
   real lane_period [LANES];
   real lane_phase [LANES];
   bit lane_clock_on [LANES];
+  bit lane_held [LANES];
   bit lane_start [LANES];
   bit lane_streaming [LANES];
   int lane_position [LANES];
@@ -249,8 +251,17 @@
   int patch_carrier = -1;
   logic [31:0] patch_samples [PATCH_LENGTH];
 
+  // Counted samples carry the lane's running sample count in I and the carrier in Q
+  localparam logic [11:0] COUNT_TAG = 12'hA5C;
+  int count_first [CARRIERS];
+
+  function automatic logic [31:0] count_sample(int carrier, int index);
+    return {16'(4 * index + carrier / 4), COUNT_TAG, 4'(carrier)};
+  endfunction
+
   function automatic logic [31:0] sample_at(int carrier, int index);
     if (index < 0) return 32'h0;
+    if (index >= count_first[carrier]) return count_sample(carrier, index);
     if (carrier == patch_carrier && index >= PATCH_FIRST && index < PATCH_FIRST + PATCH_LENGTH) begin
       return patch_samples[index - PATCH_FIRST];
     end
@@ -280,7 +291,7 @@
     if (source_kind == SOURCE_FILE && lane_position[lane] == 0 && sent[lane] >= stream_limit + PAD_SAMPLES) begin
       lane_clock_on[lane] = 0;
     end
-    if (source_kind == SOURCE_RAMP && sent[lane] >= RAMP_LENGTH) begin
+    if (source_kind == SOURCE_RAMP && sent[lane] >= RAMP_LENGTH && sent[lane] < count_first[lane]) begin
       fail($sformatf("lane %0d ran past the ramp length", lane));
     end
     carrier = lane + 4 * lane_position[lane];
@@ -324,19 +335,25 @@
     realtime edge_time;
     logic [31:0] sample;
     logic frame;
+    bit held;
     edge_time = $realtime + lane_phase[lane] + lane_period[lane] / 2.0;
     forever begin
       #(edge_time - lane_period[lane] / 4.0 - $realtime);
-      next_lane_sample(lane, sample, frame);
-      rx_frame[lane] = frame;
-      rx_data[lane] = sample[31:16];
+
+      // Keep a held lane's clock low and its next sample unsent
+      held = lane_held[lane];
+      if (!held) begin
+        next_lane_sample(lane, sample, frame);
+        rx_frame[lane] = frame;
+        rx_data[lane] = sample[31:16];
+      end
       #(edge_time - $realtime);
-      if (lane_clock_on[lane]) begin
+      if (lane_clock_on[lane] && !held) begin
         rx_clk[lane] = 1'b1;
         note_release_edge(lane);
       end
       #(edge_time + lane_period[lane] / 4.0 - $realtime);
-      rx_data[lane] = sample[15:0];
+      if (!held) rx_data[lane] = sample[15:0];
       #(edge_time + lane_period[lane] / 2.0 - $realtime);
       rx_clk[lane] = 1'b0;
       edge_time = edge_time + lane_period[lane];
@@ -715,6 +732,92 @@
     last_index[carrier] = decoded_index;
   endfunction
 
+  // Counted-sample checks. With mu 0 and RATE 0x20000 each output is the sample at its instant, so the lane
+  // count steps by 8 between a carrier's outputs. A sample of another carrier, or another step, proves that
+  // the lane lost a sample between the two: from the frame before a misplaced sample, or after the last
+  // sample of the carrier's own.
+  localparam int COUNT_STRICT = 0;
+  localparam int COUNT_DROPS = 1;
+  localparam int COUNT_SETTLE = 2;
+  localparam int COUNT_ANY = 3;
+
+  int count_state [CARRIERS];
+  int count_last [CARRIERS];
+  int count_from [CARRIERS];
+  int count_clean [CARRIERS];
+  int count_beats [CARRIERS];
+  int count_small [CARRIERS];
+  logic [31:0] count_on_time [CARRIERS];
+  logic [31:0] count_mid [CARRIERS];
+  int drop_shown = 0;
+  int drop_bound = -1;
+  string drop_seen = "";
+
+  function automatic void check_count(int carrier, logic symbol, logic [31:0] data);
+    int count;
+    int origin;
+    int bound;
+    bit own;
+    string seen;
+    longint error;
+    count = int'(data[31:16]);
+    origin = int'(data[3:0]);
+    if (data[15:4] !== COUNT_TAG || origin % 4 != carrier % 4 || count % 4 != origin / 4) begin
+      fail($sformatf("carrier %0d output %0d carries %h, no counted sample of lane %0d", carrier,
+                     segment_count[carrier], data, carrier % 4));
+    end
+    if (count_state[carrier] == COUNT_ANY) return;
+    if (symbol != expect_symbol[carrier]) begin
+      fail($sformatf("carrier %0d output %0d: tsymbol %0d, expected %0d", carrier, segment_count[carrier], symbol,
+                     expect_symbol[carrier]));
+    end
+    expect_symbol[carrier] = !symbol;
+
+    // Count the on-time errors below the lock threshold in a row, from the outputs themselves
+    if (symbol) begin
+      if (count_beats[carrier] >= 2) begin
+        error = saturate((rail(count_mid[carrier][31:16]) * (rail(count_on_time[carrier][31:16]) - rail(data[31:16]))
+                          + rail(count_mid[carrier][15:0]) * (rail(count_on_time[carrier][15:0]) - rail(data[15:0])))
+                         >>> 15, 16);
+        count_small[carrier] = (error < 0 ? -error : error) < longint'(lock_threshold_now) ? count_small[carrier] + 1 : 0;
+      end
+      count_on_time[carrier] = data;
+    end else begin
+      count_mid[carrier] = data;
+    end
+    count_beats[carrier]++;
+
+    own = origin == carrier;
+    seen = $sformatf("carrier %0d output %0d, lane sample %0d of carrier %0d after lane sample %0d", carrier,
+                     segment_count[carrier], count, origin, count_last[carrier]);
+
+    // Settle on the first own sample from the lane's restart on
+    if (count_state[carrier] == COUNT_SETTLE) begin
+      if (own && count >= count_from[carrier]) begin
+        count_state[carrier] = COUNT_STRICT;
+        count_clean[carrier] = 0;
+      end
+      count_last[carrier] = own ? count : -1;
+      return;
+    end
+
+    if (own && count_last[carrier] >= 0 && count == count_last[carrier] + 8) begin
+      count_clean[carrier]++;
+    end else if (!own || count_last[carrier] >= 0) begin
+      if (count_state[carrier] == COUNT_STRICT) begin
+        fail($sformatf("%s, expected lane sample %0d (a lost or misplaced sample with every rate in range)", seen,
+                       count_last[carrier] + 8));
+      end
+      bound = own ? count_last[carrier] + 1 : count - count % 4;
+      drop_shown++;
+      if (bound > drop_bound) begin
+        drop_bound = bound;
+        drop_seen = seen;
+      end
+    end
+    count_last[carrier] = own ? count : -1;
+  endfunction
+
   function automatic void take_beat(int carrier, logic symbol, logic [31:0] data);
     if (measuring) begin
       if (output_count[carrier] == 0) begin
@@ -730,6 +833,7 @@
       CHECK_FILE: check_file(carrier, symbol, data);
       CHECK_PREDICT: check_prediction(carrier, symbol, data);
       CHECK_STRUCTURE: check_structure(carrier, symbol, data);
+      CHECK_COUNT: check_count(carrier, symbol, data);
       default: fail($sformatf("carrier %0d output %s while it should be silent", carrier, beat_text(symbol, data)));
     endcase
     output_count[carrier]++;
@@ -1719,6 +1823,8 @@
     wait_outputs_each(8, 2000.0);
     progress($sformatf("rings recovered, carriers 12 and 13 moved %0d and %0d times", move_count[12], move_count[13]));
     hold_moves_behind_ctrl(steady);
+    drop_at_full_lane();
+    drop_with_lane_stopped();
   endtask
 
   // Write CTRL at a set time and note when the request rose and when it was acknowledged
@@ -1839,6 +1945,483 @@
     progress("no word lost while CTRL writes held the overflow moves");
   endtask
 
+  // Stop two carriers of one lane at RATE 0, so that their overflow moves hold up the lane's head, and watch
+  // the lane's other two carriers at RATE 0x20000. The moves alone fill the FIFO only when several wheel holds
+  // line up, which is rare, so the phase also stops core_clk with the other lanes' clocks held. Only the drop
+  // lane then offers samples, and its FIFO fills and drops for certain.
+  localparam int DROP_LANE = 2;
+  localparam int DROP_STOPPED [2] = '{DROP_LANE, DROP_LANE + 4};
+  localparam int DROP_WATCHED [2] = '{DROP_LANE + 8, DROP_LANE + 12};
+  localparam logic [15:0] DROP_MASK = 16'h1111 << DROP_LANE;
+  localparam logic [15:0] WATCHED_MASK = (16'h1 << (DROP_LANE + 8)) | (16'h1 << (DROP_LANE + 12));
+  localparam real DROP_MOVES_NS = 2000.0;
+  localparam real DROP_STOP_NS = 40.0;
+  localparam real DROP_TIMEOUT_NS = 3000.0;
+  localparam int DROP_CLEAR_ROUNDS = 4;
+  localparam real DROP_SETTLE_NS = 2000.0;
+  localparam int DROP_CLEAN_OUTPUTS = 16;
+  localparam real DROP_REPORTED_NS = 250.0;
+  localparam real DROP_QUIET_NS = 1000.0;
+
+  function automatic int lane_count(int lane, int counts [CARRIERS]);
+    int total;
+    total = 0;
+    for (int k = 0; k < 4; k++) total += counts[lane + 4 * k];
+    return total;
+  endfunction
+
+  // Check a carrier's counted outputs from the predictor's next instant on
+  function automatic void start_count_check(int carrier);
+    hypothesis_t known [$];
+    int m;
+
+    // Take the issues from before the enable while they still match. They step m by 2 like the enabled carrier,
+    // and on counted samples a small mu left from before gives the same outputs as the enable's mu of 0.
+    known = search_start[carrier] ? draining[carrier] : hypotheses[carrier];
+    if (known.size() == 0) fail($sformatf("carrier %0d: no prediction to start its counted check from", carrier));
+    foreach (known[i]) begin
+      if (known[i].state.phase !== known[0].state.phase || known[i].state.on_time !== known[0].state.on_time) begin
+        fail($sformatf("carrier %0d: prediction not settled before its counted check", carrier));
+      end
+    end
+    m = int'(known[0].state.phase >> 16);
+    if ((!search_start[carrier] && known[0].state.phase[15:0] !== 16'h0) || known[0].state.rate !== 18'h20000) begin
+      fail($sformatf("carrier %0d: phase %h and rate %h, expected mu 0 and rate 20000 for its counted check", carrier,
+                     known[0].state.phase, known[0].state.rate));
+    end
+    if (m - 2 < count_first[carrier]) fail($sformatf("carrier %0d still reads samples from before the counted ones", carrier));
+    count_last[carrier] = 4 * (m - 2) + carrier / 4;
+    expect_symbol[carrier] = known[0].state.on_time;
+    search_start[carrier] = 0;
+    count_state[carrier] = COUNT_STRICT;
+    count_clean[carrier] = 0;
+    count_beats[carrier] = 0;
+    count_small[carrier] = 0;
+    check_mode[carrier] = CHECK_COUNT;
+  endfunction
+
+  // Stop core_clk with the other lanes' clocks held, and keep it stopped while the drop lane fills its FIFO
+  task automatic stop_core_for_drop_lane();
+    while (register_busy) @(register_busy);
+    register_busy = 1;
+    for (int lane = 0; lane < LANES; lane++) lane_held[lane] = lane != DROP_LANE;
+    #(2.0 * lane_period[DROP_LANE]);
+    @(negedge core_clk);
+    core_clock_on = 0;
+    #(DROP_STOP_NS);
+  endtask
+
+  task automatic restart_core();
+    core_clock_on = 1;
+    @(posedge core_clk);
+    for (int lane = 0; lane < LANES; lane++) lane_held[lane] = 0;
+    register_busy = 0;
+  endtask
+
+  // Wait for an output that proves a drop of a sample offered from the given lane count on
+  task automatic wait_drop_shown(int after, string what);
+    realtime limit;
+    limit = $realtime + DROP_TIMEOUT_NS;
+    while (drop_bound < after) begin
+      if ($realtime > limit) begin
+        fail($sformatf("no drop occurred on lane %0d %s, no output showed one within %0.0f ns (%0d outputs showed drops before)",
+                       DROP_LANE, what, DROP_TIMEOUT_NS, drop_shown));
+      end
+      #(20.0);
+    end
+    progress($sformatf("drop %s shown by %s", what, drop_seen));
+  endtask
+
+  // Expect the lane's four overflow bits set, since the report rides on the next sample that the FIFO
+  // accepts and reaches the status register before any output can use that sample. Expect the lock bit set
+  // once 15 on-time errors in a row were below the threshold, and two more outputs have passed their write-back.
+  localparam int LOCK_RUN = 17;
+
+  task automatic expect_drop_reported(string what);
+    logic [31:0] data;
+    foreach (DROP_WATCHED[k]) begin
+      register_read(ADDR_STATUS + 7'(DROP_WATCHED[k]), data);
+      if (data[31:2] !== 30'h0 || data[1] !== 1'b1) begin
+        fail($sformatf("silent drop: STATUS[%0d] reads %h %s, expected the overflow bit set since %s", DROP_WATCHED[k],
+                       data, what, drop_seen));
+      end
+      if (count_small[DROP_WATCHED[k]] < LOCK_RUN) begin
+        fail($sformatf("carrier %0d: only %0d on-time errors in a row below the lock threshold, so its lock bit is not decided",
+                       DROP_WATCHED[k], count_small[DROP_WATCHED[k]]));
+      end
+      if (data[0] !== 1'b1) fail($sformatf("STATUS[%0d] reads %h %s, expected the lock bit set", DROP_WATCHED[k], data, what));
+    end
+    register_read(ADDR_OVERFLOW_ALL, data);
+    if (data !== {16'h0, DROP_MASK}) begin
+      fail($sformatf("OVERFLOW_ALL %h %s, expected %h, the four carriers of lane %0d and no other, since %s", data, what,
+                     DROP_MASK, DROP_LANE, drop_seen));
+    end
+  endtask
+
+  task automatic drop_at_full_lane();
+    int after;
+    int moves_shown;
+    realtime asserted;
+    realtime restarted;
+
+    // Switch every lane to counted samples
+    for (int c = 0; c < CARRIERS; c++) begin
+      count_first[c] = sent[c];
+      allow_moves[c] = 0;
+    end
+    progress("lanes switched to counted samples, no carrier may move");
+
+    // Bring carriers 12 and 13 in range without gains, through an enable, which alone clears the integrator
+    for (int c = 12; c <= 13; c++) begin
+      register_write(ADDR_CTRL + 7'(c), 32'h0);
+      register_write(ADDR_KP + 7'(c), 32'h0);
+      register_write(ADDR_KI + 7'(c), 32'h0);
+      register_write(ADDR_RATE + 7'(c), 32'h20000);
+      kp_now[c] = 0;
+      ki_now[c] = 0;
+      rate_now[c] = 32'h20000;
+      enable_carrier(c);
+    end
+
+    // Enable the watched carriers again, so that mu is 0
+    foreach (DROP_WATCHED[k]) begin
+      register_write(ADDR_CTRL + 7'(DROP_WATCHED[k]), 32'h0);
+      enable_carrier(DROP_WATCHED[k]);
+    end
+
+    // Hold the carriers to be stopped disabled at RATE 0, so that the writer moves both windows along together
+    foreach (DROP_STOPPED[k]) begin
+      register_write(ADDR_CTRL + 7'(DROP_STOPPED[k]), 32'h0);
+      register_write(ADDR_RATE + 7'(DROP_STOPPED[k]), 32'h0);
+      rate_now[DROP_STOPPED[k]] = 0;
+      check_mode[DROP_STOPPED[k]] = CHECK_COUNT;
+      count_state[DROP_STOPPED[k]] = COUNT_ANY;
+      segment_count[DROP_STOPPED[k]] = 0;
+    end
+    #(1200.0);
+
+    // Expect no overflow bit while every enabled carrier is in range
+    register_write(ADDR_OVERFLOW_ALL, 32'hFFFF);
+    after = lane_count(DROP_LANE, ack_sent);
+    #(200.0);
+    register_expect(ADDR_OVERFLOW_ALL, 32'h0, "every enabled carrier in range, before any drop");
+    foreach (DROP_WATCHED[k]) start_count_check(DROP_WATCHED[k]);
+    #(200.0);
+    foreach (DROP_WATCHED[k]) begin
+      if (count_clean[DROP_WATCHED[k]] == 0) fail($sformatf("carrier %0d gave no counted output", DROP_WATCHED[k]));
+      count_state[DROP_WATCHED[k]] = COUNT_DROPS;
+    end
+    progress($sformatf("carriers %0d and %0d give every sample at its instant, every overflow bit clear",
+                       DROP_WATCHED[0], DROP_WATCHED[1]));
+
+    // Let the stopped carriers overflow and hold up the lane's head
+    foreach (DROP_STOPPED[k]) register_write(ADDR_CTRL + 7'(DROP_STOPPED[k]), 32'h1);
+    #(DROP_MOVES_NS);
+    moves_shown = drop_shown;
+    progress($sformatf("carriers %0d and %0d overflowing at RATE 0, %0d outputs showed drops from their moves alone",
+                       DROP_STOPPED[0], DROP_STOPPED[1], moves_shown));
+
+    // Fill the lane, first after the clear above and then after clearing the watched bits by writing ones
+    for (int round = 0; round < DROP_CLEAR_ROUNDS; round++) begin
+      if (round > 0) begin
+        if (round % 2 == 1) begin
+          foreach (DROP_WATCHED[k]) register_write(ADDR_STATUS + 7'(DROP_WATCHED[k]), 32'h2);
+        end else begin
+          register_write(ADDR_OVERFLOW_ALL, {16'h0, WATCHED_MASK});
+        end
+        after = lane_count(DROP_LANE, ack_sent);
+      end
+      stop_core_for_drop_lane();
+      restart_core();
+      wait_drop_shown(after, round == 0 ? "with core_clk stopped" : $sformatf("after clear %0d", round));
+      expect_drop_reported(round == 0 ? "after the first drop shown" : $sformatf("after clear %0d and a later drop", round));
+    end
+    progress($sformatf("lane %0d drops reported in all four overflow bits, again after each of %0d clears", DROP_LANE,
+                       DROP_CLEAR_ROUNDS - 1));
+
+    // Reset the lane while its FIFO is full and a drop waits to be reported, and hold its clock from the release
+    // on, so that a report left waiting across the reset would set the bits only after they are cleared. The
+    // reset is counted from the restart of core_clk, since it needs every clock running.
+    stop_core_for_drop_lane();
+    @(posedge rx_clk[DROP_LANE]);
+    #(0.5);
+    asserted = $realtime;
+    rx_rst_n[DROP_LANE] = 1'b0;
+    restart_core();
+    #(asserted + LANE_RESET_NS + lane_period[DROP_LANE] - $realtime);
+    rx_rst_n[DROP_LANE] = 1'b1;
+    lane_held[DROP_LANE] = 1;
+
+    // Expect the watched carriers undisturbed from their first sample sent after the hold
+    foreach (DROP_WATCHED[k]) begin
+      count_state[DROP_WATCHED[k]] = COUNT_SETTLE;
+      count_last[DROP_WATCHED[k]] = -1;
+      count_from[DROP_WATCHED[k]] = 4 * sent[DROP_WATCHED[k]] + DROP_WATCHED[k] / 4;
+    end
+    #(100.0);
+    register_expect(ADDR_OVERFLOW_ALL, {16'h0, DROP_MASK}, $sformatf("lane %0d reset with its FIFO full", DROP_LANE));
+
+    // Put the rates in range and clear the bits before the lane restarts
+    foreach (DROP_STOPPED[k]) begin
+      register_write(ADDR_RATE + 7'(DROP_STOPPED[k]), 32'h20000);
+      rate_now[DROP_STOPPED[k]] = 32'h20000;
+    end
+    register_write(ADDR_OVERFLOW_ALL, 32'hFFFF);
+    register_expect(ADDR_OVERFLOW_ALL, 32'h0, "cleared with the lane's clock held after its reset");
+    lane_held[DROP_LANE] = 0;
+    progress($sformatf("lane %0d reset with its FIFO full, its bits cleared and its clock restarted, every rate in range",
+                       DROP_LANE));
+
+    // Expect no stale report and undisturbed outputs
+    #(DROP_SETTLE_NS);
+    register_expect(ADDR_OVERFLOW_ALL, 32'h0, "no stale drop report after the lane reset");
+    foreach (DROP_WATCHED[k]) begin
+      if (count_state[DROP_WATCHED[k]] != COUNT_STRICT || count_clean[DROP_WATCHED[k]] < DROP_CLEAN_OUTPUTS) begin
+        fail($sformatf("carrier %0d gave %0d undisturbed outputs after the lane restarted, expected %0d",
+                       DROP_WATCHED[k], count_clean[DROP_WATCHED[k]], DROP_CLEAN_OUTPUTS));
+      end
+    end
+    progress($sformatf("lane %0d undisturbed since its restart, no stale report", DROP_LANE));
+
+    // Fill the lane once more with every rate in range, and expect its drops reported once. The bits are
+    // cleared well after the last drop's report, and no sample is dropped after it.
+    foreach (DROP_WATCHED[k]) count_state[DROP_WATCHED[k]] = COUNT_DROPS;
+    after = lane_count(DROP_LANE, sent);
+    stop_core_for_drop_lane();
+    restart_core();
+    restarted = $realtime;
+    wait_drop_shown(after, "with every rate in range");
+    expect_drop_reported("after a drop with every rate in range");
+    #(restarted + DROP_REPORTED_NS - $realtime);
+    register_write(ADDR_OVERFLOW_ALL, 32'hFFFF);
+    #(DROP_QUIET_NS);
+    register_expect(ADDR_OVERFLOW_ALL, 32'h0, "cleared after the drops' report, with no drop since");
+    progress($sformatf("%0d outputs showed drops, each drop reported once", drop_shown));
+  endtask
+
+  // A drop that no later sample follows. The lane sends alone into its full FIFO while core_clk is stopped, and
+  // its clock stops before core_clk restarts, so that the report waits on the write side.
+  localparam int LANE_FIFO_ENTRIES = 8;
+  localparam real LONE_DROP_SEND_NS = 40.0;
+  localparam int LANE_STOP_CYCLES = 1000;
+  localparam int STOP_POLL_CYCLES = 100;
+  localparam int REPORT_BOUND_CYCLES = 200;
+  localparam int REPORT_POLL_CYCLES = 10;
+  localparam int STALE_WATCH_CYCLES = 400;
+  localparam int RESET_RUN_CYCLES = 4;
+  localparam int RESET_READ_CYCLES = 40;
+  localparam real LANE_CLEAR_NS = 30.0;
+  localparam real CLEAN_TIMEOUT_NS = 2000.0;
+
+  // Count the drop lane's rising edges
+  longint drop_lane_edges = 0;
+  int reset_lane_edges = 0;
+  int quiet_lane_edges = 0;
+  longint quiet_core_edge = -1;
+
+  always @(posedge rx_clk[DROP_LANE]) begin
+    drop_lane_edges++;
+    if (!rx_rst_n[DROP_LANE]) reset_lane_edges++;
+    if (core_edges != quiet_core_edge) begin
+      quiet_core_edge = core_edges;
+      quiet_lane_edges = 0;
+    end
+    quiet_lane_edges++;
+  end
+
+  // Read a register in an access that starts at a given core_clk edge. A request raised mid-cycle is seen
+  // through the synchronizer at the second edge and starts the access at the third.
+  localparam int REQUEST_EDGES = 3;
+
+  task automatic read_at_edge(logic [6:0] address, longint start, output logic [31:0] data);
+    while (register_busy) @(register_busy);
+    register_busy = 1;
+    reg_we = 1'b0;
+    reg_addr = address;
+    reg_wdata = 32'h0;
+    @(negedge core_clk);
+    if (core_edges > start - REQUEST_EDGES) begin
+      fail($sformatf("read for core_clk edge %0d asked for at edge %0d, too late", start, core_edges));
+    end
+    while (core_edges < start - REQUEST_EDGES) @(negedge core_clk);
+    reg_req = 1'b1;
+    wait (reg_ack === 1'b1);
+    #(0.01);
+    if (core_edges != start) fail($sformatf("read started at core_clk edge %0d, expected %0d", core_edges, start));
+    data = reg_rdata;
+    #(core_period);
+    reg_req = 1'b0;
+    wait (reg_ack === 1'b0);
+    #(core_period);
+    register_busy = 0;
+  endtask
+
+  // Expect the lane's four overflow bits alone
+  task automatic expect_lane_bits(string what);
+    logic [31:0] data;
+    register_expect(ADDR_OVERFLOW_ALL, {16'h0, DROP_MASK}, what);
+    for (int k = 0; k < 4; k++) begin
+      register_read(ADDR_STATUS + 7'(DROP_LANE + 4 * k), data);
+      if (data[31:1] !== 31'h1) begin
+        fail($sformatf("%s: STATUS[%0d] reads %h, expected the overflow bit set", what, DROP_LANE + 4 * k, data));
+      end
+    end
+  endtask
+
+  // Poll for no report while the lane clock is stopped
+  task automatic expect_quiet_stop(longint from, int cycles, longint held_edges, string what);
+    logic [31:0] data;
+    for (int k = 1; k <= cycles / STOP_POLL_CYCLES; k++) begin
+      read_at_edge(ADDR_OVERFLOW_ALL, from + k * STOP_POLL_CYCLES, data);
+      if (drop_lane_edges != held_edges) fail($sformatf("rx_clk%0d ran while it should be stopped %s", DROP_LANE, what));
+      if (data !== 32'h0) begin
+        fail($sformatf("OVERFLOW_ALL %h %0d core_clk cycles into the stop of rx_clk%0d %s, expected nothing reported",
+                       data, k * STOP_POLL_CYCLES, DROP_LANE, what));
+      end
+    end
+  endtask
+
+  // Fill the lane's FIFO with core_clk stopped, then stop the lane clock
+  task automatic drop_then_stop_lane(output longint restarted, output longint held_edges);
+    while (register_busy) @(register_busy);
+    register_busy = 1;
+    for (int lane = 0; lane < LANES; lane++) lane_held[lane] = lane != DROP_LANE;
+    #(2.0 * lane_period[DROP_LANE]);
+    @(negedge core_clk);
+    core_clock_on = 0;
+    #(LONE_DROP_SEND_NS);
+    lane_held[DROP_LANE] = 1;
+    #(2.0 * lane_period[DROP_LANE]);
+
+    // Eight entries take at most eight of the samples offered with no core_clk edge, so one more is dropped
+    if (quiet_lane_edges <= LANE_FIFO_ENTRIES) begin
+      fail($sformatf("precondition: lane %0d sent %0d samples with core_clk stopped, no more than its %0d FIFO entries",
+                     DROP_LANE, quiet_lane_edges, LANE_FIFO_ENTRIES));
+    end
+    held_edges = drop_lane_edges;
+    progress($sformatf("lane %0d sent %0d samples with core_clk stopped, so at least %0d met a full FIFO, then its clock stopped",
+                       DROP_LANE, quiet_lane_edges, quiet_lane_edges - LANE_FIFO_ENTRIES));
+    core_clock_on = 1;
+    @(posedge core_clk);
+    #(0.01);
+    restarted = core_edges;
+    for (int lane = 0; lane < LANES; lane++) if (lane != DROP_LANE) lane_held[lane] = 0;
+    register_busy = 0;
+  endtask
+
+  task automatic drop_with_lane_stopped();
+    logic [31:0] data;
+    longint restarted;
+    longint held_edges;
+    longint poll_edge;
+    int after;
+    realtime limit;
+
+    // Start from clear bits, watching for drops
+    register_expect(ADDR_OVERFLOW_ALL, 32'h0, "before a drop with the lane clock stopped after it");
+    foreach (DROP_WATCHED[k]) count_state[DROP_WATCHED[k]] = COUNT_DROPS;
+
+    // Drop, stop the lane clock and expect no report
+    after = lane_count(DROP_LANE, sent);
+    drop_then_stop_lane(restarted, held_edges);
+    expect_quiet_stop(restarted, LANE_STOP_CYCLES, held_edges, "after a drop");
+    progress($sformatf("nothing reported over %0d core_clk cycles with rx_clk%0d stopped after the drop", LANE_STOP_CYCLES,
+                       DROP_LANE));
+
+    // Restart the lane and time the report from its first edge
+    lane_held[DROP_LANE] = 0;
+    @(posedge rx_clk[DROP_LANE]);
+    restarted = core_edges;
+    poll_edge = restarted;
+    do begin
+      poll_edge += REPORT_POLL_CYCLES;
+      read_at_edge(ADDR_OVERFLOW_ALL, poll_edge, data);
+      if (data !== 32'h0 && data !== {16'h0, DROP_MASK}) begin
+        fail($sformatf("OVERFLOW_ALL %h after lane %0d restarted, expected 0 or %h", data, DROP_LANE, DROP_MASK));
+      end
+    end while (data === 32'h0 && poll_edge < restarted + REPORT_BOUND_CYCLES);
+    if (data === 32'h0) begin
+      fail($sformatf("drop before the stop of rx_clk%0d not reported to an access at core_clk edge %0d, %0d cycles after the lane restarted",
+                     DROP_LANE, poll_edge, poll_edge - restarted));
+    end
+    expect_lane_bits("drop reported after the lane restarted");
+    progress($sformatf("drop reported %0d to %0d core_clk cycles after rx_clk%0d restarted, within %0d",
+                       poll_edge - restarted - REPORT_POLL_CYCLES + 1, poll_edge - restarted, DROP_LANE, REPORT_BOUND_CYCLES));
+    wait_drop_shown(after, "before the lane clock stopped");
+
+    // Clear the bits and expect the report once
+    register_write(ADDR_OVERFLOW_ALL, {16'h0, DROP_MASK});
+    read_at_edge(ADDR_OVERFLOW_ALL, core_edges + 2 * REPORT_BOUND_CYCLES, data);
+    if (data !== 32'h0) fail($sformatf("OVERFLOW_ALL %h after the report was cleared, with no drop since", data));
+
+    // Drop again and reset the lane during the stop
+    drop_then_stop_lane(restarted, held_edges);
+    read_at_edge(ADDR_OVERFLOW_ALL, restarted + STOP_POLL_CYCLES, data);
+    if (data !== 32'h0) fail($sformatf("OVERFLOW_ALL %h with rx_clk%0d stopped after a drop", data, DROP_LANE));
+    rx_rst_n[DROP_LANE] = 1'b0;
+    expect_quiet_stop(core_edges, LANE_STOP_CYCLES, held_edges, "in a lane reset after a drop");
+    progress($sformatf("nothing reported over %0d core_clk cycles of lane %0d reset with its clock stopped after a drop",
+                       LANE_STOP_CYCLES, DROP_LANE));
+
+    // Run the lane clock in the reset and expect no report
+    reset_lane_edges = 0;
+    lane_held[DROP_LANE] = 0;
+    @(posedge rx_clk[DROP_LANE]);
+    read_at_edge(ADDR_OVERFLOW_ALL, core_edges + RESET_READ_CYCLES, data);
+    if (data !== 32'h0) begin
+      fail($sformatf("OVERFLOW_ALL %h with rx_clk%0d running in the lane reset, expected nothing before the reset ends",
+                     data, DROP_LANE));
+    end
+
+    // Release between two edges after at least four whole cycles, and stop the clock again, so that a report
+    // kept across the reset would land only after the bits are cleared
+    @(posedge rx_clk[DROP_LANE]);
+    #(lane_period[DROP_LANE] / 2.0);
+    if (reset_lane_edges < RESET_RUN_CYCLES + 1) begin
+      fail($sformatf("precondition: rx_clk%0d rose %0d times in the lane reset, fewer than four whole cycles", DROP_LANE,
+                     reset_lane_edges));
+    end
+    rx_rst_n[DROP_LANE] = 1'b1;
+    lane_held[DROP_LANE] = 1;
+
+    // Expect the lane clear's bits, then clear them
+    #(LANE_CLEAR_NS);
+    expect_lane_bits($sformatf("lane %0d clear after a reset that started with its clock stopped", DROP_LANE));
+    register_write(ADDR_OVERFLOW_ALL, {16'h0, DROP_MASK});
+    register_expect(ADDR_OVERFLOW_ALL, 32'h0, "lane clear's bits cleared with the lane clock stopped");
+
+    // Restart the lane and expect no stale report
+    foreach (DROP_WATCHED[k]) begin
+      count_state[DROP_WATCHED[k]] = COUNT_SETTLE;
+      count_last[DROP_WATCHED[k]] = -1;
+      count_from[DROP_WATCHED[k]] = 4 * sent[DROP_WATCHED[k]] + DROP_WATCHED[k] / 4;
+    end
+    lane_held[DROP_LANE] = 0;
+    @(posedge rx_clk[DROP_LANE]);
+    restarted = core_edges;
+    for (int k = 1; k <= STALE_WATCH_CYCLES / STOP_POLL_CYCLES; k++) begin
+      read_at_edge(ADDR_OVERFLOW_ALL, restarted + k * STOP_POLL_CYCLES, data);
+      if (data !== 32'h0) begin
+        fail($sformatf("stale report: OVERFLOW_ALL %h %0d core_clk cycles after rx_clk%0d restarted, though the lane reset discarded the waiting drop",
+                       data, k * STOP_POLL_CYCLES, DROP_LANE));
+      end
+    end
+
+    // Expect the watched carriers strict again
+    limit = $realtime + CLEAN_TIMEOUT_NS;
+    foreach (DROP_WATCHED[k]) begin
+      while (count_state[DROP_WATCHED[k]] != COUNT_STRICT || count_clean[DROP_WATCHED[k]] < DROP_CLEAN_OUTPUTS) begin
+        if ($realtime > limit) begin
+          fail($sformatf("carrier %0d gave %0d undisturbed outputs after the lane reset, expected %0d", DROP_WATCHED[k],
+                         count_clean[DROP_WATCHED[k]], DROP_CLEAN_OUTPUTS));
+        end
+        #(20.0);
+      end
+    end
+    progress($sformatf("lane %0d reset during the stop cleared the report with the FIFO, its carriers undisturbed since",
+                       DROP_LANE));
+  endtask
+
   // Enable and disable carriers in mid-traffic
   task automatic run_enable();
     logic [31:0] data;
@@ -2193,6 +2776,7 @@
       lane_period[lane] = 2.0;
       lane_phase[lane] = 0.37 * lane;
       lane_clock_on[lane] = 1;
+      lane_held[lane] = 0;
       lane_start[lane] = 0;
       lane_streaming[lane] = 0;
       lane_position[lane] = 0;
@@ -2211,13 +2795,15 @@
       search_start[carrier] = 0;
       search_last_m[carrier] = -1;
       rate_now[carrier] = 32'h20000;
+      count_first[carrier] = 32'h7FFF_FFFF;
+      count_state[carrier] = COUNT_STRICT;
       kp_now[carrier] = 0;
       ki_now[carrier] = 0;
     end
     case (test_name)
       "workload": watchdog_ns = 40000.0;
       "pipeline_writes", "lane_clocks", "loop_lock": watchdog_ns = 20000.0;
-      "overflow": watchdog_ns = 36000.0;
+      "overflow": watchdog_ns = 44000.0;
       "enable": watchdog_ns = 40000.0;
       default: watchdog_ns = 15000.0;
     endcase
--- a/model/trb_model.py	2026-12-27 03:06:40.745802728 +0000
+++ b/model/trb_model.py	2026-12-27 03:06:40.761881428 +0000
@@ -116,3 +116,79 @@
             setattr(carrier, name, value)
         outputs.append(carrier.issue(samples))
     return outputs
+
+
+def lane_carriers(lane):
+    """Carriers n, n + 4, n + 8 and n + 12 of lane n."""
+    return [lane + 4 * position for position in range(4)]
+
+
+class LaneDropFlag:
+    """Write side of a lane FIFO's drop report.
+
+    A sample offered while the FIFO is full is dropped and raises the flag. The next sample written carries
+    the flag with it and lowers it, so the report reaches the core with that sample. A lane or core reset
+    discards the flag.
+    """
+
+    def __init__(self):
+        self.pending = False
+
+    def offer(self, full):
+        """Offer one sample; return (written, carries_report)."""
+        if full:
+            self.pending = True
+            return False, False
+        carries_report = self.pending
+        self.pending = False
+        return True, carries_report
+
+    def reset(self):
+        self.pending = False
+
+
+class OverflowStatus:
+    """Sticky overflow bits of the 16 carriers, shown as STATUS[c] bit 1 and OVERFLOW_ALL bit c.
+
+    Since ECO 1, the pop of a sample that carries a drop report sets the bits of the lane's four carriers,
+    as a lane clear does, whether or not the ring writer keeps that sample.
+    """
+
+    def __init__(self):
+        self.bits = 0
+
+    def cycle(self, overflow_moves=(), lane_clears=(), reported_drops=(), clear_mask=0):
+        """Apply one core_clk cycle's events and return the bits after it.
+
+        overflow_moves are the carriers moved by an enabled overflow, lane_clears the lanes cleared after a lane
+        reset, reported_drops the lanes that popped a sample carrying a drop report, and clear_mask the ones
+        written to STATUS bit 1 or OVERFLOW_ALL. A set wins over a clear of the same bit in the same cycle.
+        """
+        set_mask = 0
+        for carrier in overflow_moves:
+            set_mask |= 1 << carrier
+        for lane in list(lane_clears) + list(reported_drops):
+            for carrier in lane_carriers(lane):
+                set_mask |= 1 << carrier
+        self.bits = (self.bits & ~clear_mask) | set_mask
+        return self.bits
+
+    def core_reset(self):
+        self.bits = 0
+
+    def status(self, carrier, lock=False):
+        """STATUS[c]: bit 0 lock, bit 1 overflow."""
+        return ((self.bits >> carrier) & 1) << 1 | int(lock)
+
+    def overflow_all(self):
+        return self.bits
+
+
+def status_clear_mask(carrier, write_data):
+    """Bits cleared by a write to STATUS[c]."""
+    return ((write_data >> 1) & 1) << carrier
+
+
+def overflow_all_clear_mask(write_data):
+    """Bits cleared by a write to OVERFLOW_ALL."""
+    return write_data & 0xFFFF
