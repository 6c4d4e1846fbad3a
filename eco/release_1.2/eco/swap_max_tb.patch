diff -ruN a/tb/bench_pkg.sv b/tb/bench_pkg.sv
--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -26,6 +26,7 @@
   localparam logic [11:0] REG_REFUSE_COUNT = 12'h020;
   localparam logic [11:0] REG_SMP_DROP = 12'h024;
   localparam logic [11:0] REG_SWAP_CYCLES = 12'h028;
+  localparam logic [11:0] REG_SWAP_MAX = 12'h02C;
   localparam logic [11:0] REG_TBL_ADDR = 12'h030;
   localparam logic [11:0] REG_TBL_DATA = 12'h034;
   localparam logic [11:0] REG_TBL_CMD = 12'h038;
@@ -65,6 +66,8 @@
     bit write_block;
     bit read_block;
     bit ready_after_valid;          // ready rises only while the port shows valid
+    bit read_hold;                  // the read of read_hold_location and every read behind it wait
+    location_t read_hold_location;
 
     function new();
       request_stall_percent = 0;
@@ -75,6 +78,8 @@
       write_block = 0;
       read_block = 0;
       ready_after_valid = 0;
+      read_hold = 0;
+      read_hold_location = '0;
     endfunction
   endclass
 
@@ -137,6 +142,7 @@
     real core_period_ns;
     RemapTable remap;
     HotnessModel hotness;
+    SwapMaxRegister swap_max;
     Traffic traffic;
     ControllerSettings settings [PORTS];
 
@@ -197,6 +203,7 @@
       core_period_ns = core_period;
       remap = new();
       hotness = new();
+      swap_max = new();
       traffic = new();
       for (int p = 0; p < PORTS; p++) begin
         settings[p] = new();
@@ -793,6 +800,7 @@
       owner_side.delete();
       remap.clear();
       hotness.reset();
+      swap_max.clear();
       for (int p = 0; p < PORTS; p++) begin
         record_of_port[p] = 0;
         lost[p] = 0;
diff -ruN a/tb/channel_controller.sv b/tb/channel_controller.sv
--- a/tb/channel_controller.sv
+++ b/tb/channel_controller.sv
@@ -274,6 +274,7 @@
         rd_tag = reads[0].tag;
         read_state = 2;
       end else if (read_state == 0 && reads.size() > 0 && reads[0].due <= $realtime && !setting.read_block &&
+                   !(setting.read_hold && reads[0].location == setting.read_hold_location) &&
                    !chance(setting.read_gap_percent)) begin
         rd_data = beat_data(reads[0].token, 1'b0);
         rd_tag = reads[0].tag;
diff -ruN a/tb/tb_top.sv b/tb/tb_top.sv
--- a/tb/tb_top.sv
+++ b/tb/tb_top.sv
@@ -238,6 +238,24 @@
     end
   end
 
+  // APB: start and length of each access, and the accesses that completed
+  real access_start_ns = 0.0;
+  real access_shortest_ns = 1.0e9;
+  int accesses_completed = 0;
+
+  always @(posedge apb_psel) begin
+    access_start_ns = $realtime;
+  end
+
+  always @(negedge pclk) begin
+    if (apb_presetn && apb_psel && apb_penable && apb_pready) begin
+      accesses_completed++;
+      if ($realtime - access_start_ns < access_shortest_ns) begin
+        access_shortest_ns = $realtime - access_start_ns;
+      end
+    end
+  end
+
   // release time of the core reset, for the length of the init sweep
   real core_release_ns = 0.0;
 
@@ -2195,7 +2213,7 @@
     logic [11:0] set;
     logic [31:0] value;
     logic [127:0] row;
-    logic [11:0] unmapped [5];
+    logic [11:0] unmapped [4];
     bit error;
     power_on();
 
@@ -2211,6 +2229,7 @@
     apb_expect(REG_REFUSE_COUNT, 32'd0, "reset value");
     apb_expect(REG_SMP_DROP, 32'd0, "reset value");
     apb_expect(REG_SWAP_CYCLES, 32'd0, "reset value");
+    apb_expect(REG_SWAP_MAX, 32'd0, "reset value");
     apb_expect(REG_TBL_ADDR, 32'd0, "reset value");
     apb_expect(REG_TBL_DATA, 32'd0, "reset value");
     apb_expect(REG_TBL_CMD, 32'd0, "reset value");
@@ -2219,7 +2238,7 @@
     end
 
     // unmapped addresses
-    unmapped = '{12'h02C, 12'h03C, 12'h060, 12'h001, 12'h00E};
+    unmapped = '{12'h03C, 12'h060, 12'h001, 12'h00E};
     foreach (unmapped[i]) begin
       apb_access(1'b0, unmapped[i], 32'h0, value, error);
       if (!error) begin
@@ -2383,6 +2402,453 @@
     check_lost("apb");
   endtask
 
+  // SWAP_MAX
+  // The controllers hold back the last copy read of every port, so a swap commits a fixed number of
+  // core cycles after the bench releases it. pclk is eight clk_ch periods, so the release comes a whole
+  // number of 1.25 ns steps after an APB read starts, and the core clock phase does the rest. Reads of
+  // SWAP_COUNT find the last step that still sees the commit, and SWAP_MAX reads at that step meet the
+  // cycle in which the register takes the swap.
+  localparam real RELEASE_STEP_NS = 1.25;
+  localparam real RELEASE_OFFSET_NS = 0.1;       // after the clk_ch[0] edge, ahead of every controller's falling edge
+  localparam real LONG_HOLD_NS = 250.0;
+
+  bit commit_bracketed = 1'b0;
+  int step_seen = -100000;                       // largest step whose SWAP_COUNT read saw the commit
+  int step_missed = 100000;                      // smallest step whose SWAP_COUNT read came before it
+  int step_taken = -100000;                      // largest step whose SWAP_MAX read found the swap taken
+
+  // timed reads: step, core clock phase, and commit missed (0), seen (1) or already in SWAP_MAX (2)
+  int seen_steps [$];
+  real seen_phases [$];
+  int seen_kinds [$];
+  real core_rise_ns = 0.0;
+
+  always @(posedge clk_core) begin
+    core_rise_ns = $realtime;
+  end
+
+  function automatic real core_phase(input real time_ns);
+    real cycles;
+    cycles = (time_ns - core_rise_ns) / core_period_ns;
+    return cycles - $floor(cycles);
+  endfunction
+
+  function automatic real phase_distance(input real first, input real second);
+    real distance;
+    distance = first > second ? first - second : second - first;
+    return distance > 0.5 ? 1.0 - distance : distance;
+  endfunction
+
+  // near phases at which SWAP_COUNT saw the commit at this step, far from the others
+  function automatic real phase_score(input int step, input real phase);
+    real nearest_seen;
+    real nearest_other;
+    nearest_seen = 0.5;
+    nearest_other = 0.5;
+    foreach (seen_steps[i]) begin
+      if (seen_steps[i] == step && seen_kinds[i] == 1 && phase_distance(seen_phases[i], phase) < nearest_seen) begin
+        nearest_seen = phase_distance(seen_phases[i], phase);
+      end
+      if (seen_steps[i] == step && seen_kinds[i] != 1 && phase_distance(seen_phases[i], phase) < nearest_other) begin
+        nearest_other = phase_distance(seen_phases[i], phase);
+      end
+    end
+    return nearest_other - nearest_seen;
+  endfunction
+
+  function automatic void note_read(input int step, input real phase, input int kind);
+    seen_steps.push_back(step);
+    seen_phases.push_back(phase);
+    seen_kinds.push_back(kind);
+  endfunction
+
+  function automatic int release_step(input real release_ns, input real start_ns);
+    return int'((release_ns - start_ns - RELEASE_OFFSET_NS) / RELEASE_STEP_NS);
+  endfunction
+
+  function automatic void learn_step(input int step, input bit swap_max, input bit after);
+    if (after && step > step_seen) begin
+      step_seen = step;
+    end
+    if (after && swap_max && step > step_taken) begin
+      step_taken = step;
+    end
+    if (!after && !swap_max && step < step_missed) begin
+      step_missed = step;
+    end
+  endfunction
+
+  // bisection of the steps for SWAP_COUNT
+  function automatic int count_step();
+    if (step_missed - step_seen > 1) begin
+      return step_seen + (step_missed - step_seen) / 2;
+    end
+    return step_missed - 1;
+  endfunction
+
+  // The last step at which SWAP_COUNT saw the commit, or the next one once SWAP_MAX has found the swap
+  // taken there. A SWAP_MAX read one step too early shows as a swap taken and moves the aim, where one
+  // too late would look like a hit.
+  function automatic int max_step();
+    if (step_taken >= step_seen) begin
+      return step_taken + 1;
+    end
+    return step_seen;
+  endfunction
+
+  task automatic release_hold();
+    for (int p = 0; p < PORTS; p++) begin
+      sb.settings[p].read_hold = 1'b0;
+    end
+  endtask
+
+  // new swap, held once chunk 14 has drained
+  task automatic held_swap(input string where, output int index);
+    logic [23:0] slow;
+    SwapCopy record;
+    int side;
+    index = sb.records.size();
+    slow = pick_unit(1'b1);
+    heat(slow, 40, '0, '0);
+    wait_swap_start(index, 4000, where);
+    expect_pair(index, slow, where);
+    record = sb.records[index];
+    for (int p = 0; p < PORTS; p++) begin
+      side = record.frame[0][23] == p[2] ? 0 : 1;
+      sb.settings[p].read_hold_location = line_location(record.frame[side], 10'(LINES - 4 + p % 4));
+      sb.settings[p].read_hold = 1'b1;
+    end
+    while (record.drained_lines < LINES - 64 && !record.complete) begin
+      @(posedge clk_core);
+    end
+    #(100.0);
+    if (record.complete) begin
+      sb.error($sformatf("%s: swap %0d completed although its last copy reads were held", where, index));
+    end
+  endtask
+
+  // SWAP_COUNT and SWAP_CYCLES after the commit
+  task automatic take_commit(input int index, input string where, output logic [15:0] cycles);
+    SwapCopy record;
+    logic [31:0] count;
+    logic [31:0] value;
+    real span;
+    wait_swap_end(index, 20000, where);
+    core_cycles(100);
+    record = sb.records[index];
+    span = (record.end_time - record.start_time) / core_period_ns;
+    apb_read(REG_SWAP_COUNT, count);
+    apb_read(REG_SWAP_CYCLES, value);
+    $display("BENCH NOTE %0.3f ns: %s: swap %0d committed, SWAP_COUNT %0d, SWAP_CYCLES %0d, seen at the ports for %0.0f cycles",
+             $realtime, where, index, count, value, span);
+    if (count != 32'(sb.committed)) begin
+      sb.error($sformatf("%s: SWAP_COUNT %0d after %0d commits", where, count, sb.committed));
+    end
+    if (value[31:16] != 0 || real'(value) < span - 64.0 || real'(value) > span + 64.0) begin
+      sb.error($sformatf("%s: SWAP_CYCLES %0d, the ports saw the swap for %0.0f cycles", where, value, span));
+    end
+    cycles = value[15:0];
+  endtask
+
+  task automatic swap_max_expect(input string where);
+    logic [31:0] expected;
+    expected = sb.swap_max.read();
+    apb_expect(REG_SWAP_MAX, expected, where);
+  endtask
+
+  // back-to-back SWAP_COUNT reads across the first release
+  task automatic bracket_commit(input int index, input string where);
+    logic [31:0] count_before;
+    logic [31:0] count;
+    real starts [$];
+    logic [31:0] counts [$];
+    real release_ns;
+    int step;
+    bit after;
+    commit_bracketed = 1'b1;
+    apb_read(REG_SWAP_COUNT, count_before);
+    release_ns = 0.0;
+    count = count_before;
+    fork
+      begin
+        #(25.0);
+        @(posedge clk_ch[0]);
+        #(RELEASE_OFFSET_NS);
+        release_ns = $realtime;
+        release_hold();
+      end
+      begin
+        for (int k = 0; k < 60 && count == count_before; k++) begin
+          apb_read(REG_SWAP_COUNT, count);
+          starts.push_back(access_start_ns);
+          counts.push_back(count);
+        end
+      end
+    join
+    foreach (starts[k]) begin
+      step = release_step(release_ns, starts[k]);
+      after = counts[k] != count_before;
+      learn_step(step, 1'b0, after);
+      if (counts[k] != count_before && counts[k] != count_before + 1) begin
+        sb.error($sformatf("%s: SWAP_COUNT read %0d while swap %0d committed, before it %0d", where, counts[k], index,
+                           count_before));
+      end
+    end
+    $display("BENCH NOTE %0.3f ns: %s: %0d SWAP_COUNT reads from the release, steps %0d to %0d bracket the commit",
+             $realtime, where, counts.size(), step_seen, step_missed);
+    if (count == count_before) begin
+      sb.error($sformatf("%s: SWAP_COUNT never rose after the release of swap %0d", where, index));
+    end
+  endtask
+
+  // Releases the held swap a number of steps after an APB read starts. With choose set, the read takes
+  // the best scoring core clock phase of the next 16 pclk falling edges.
+  task automatic aimed_read(input int step, input logic [11:0] address, input bit choose, input string where,
+                            output logic [31:0] data, output real phase);
+    real start_ns;
+    real release_ns;
+    real candidate_ns;
+    real score;
+    real best;
+    int lead;
+    bit error;
+    lead = step < 0 ? (-step * 125) / 1000 + 2 : 2;
+    @(negedge pclk);
+    start_ns = $realtime + APB_PERIOD_NS * real'(lead);
+    best = -2.0;
+    for (int k = 0; k < (choose ? 16 : 1); k++) begin
+      candidate_ns = $realtime + APB_PERIOD_NS * real'(lead + k);
+      score = phase_score(step, core_phase(candidate_ns));
+      if (score > best) begin
+        best = score;
+        start_ns = candidate_ns;
+      end
+    end
+    phase = core_phase(start_ns);
+    release_ns = start_ns + RELEASE_STEP_NS * real'(step) + RELEASE_OFFSET_NS;
+    fork
+      begin
+        #(release_ns - $realtime);
+        release_hold();
+      end
+      begin
+        #(start_ns - 3.0 - $realtime);
+        apb_access(1'b0, address, 32'h0, data, error);
+      end
+    join
+    if (error || access_start_ns < start_ns - 0.01 || access_start_ns > start_ns + 0.01) begin
+      sb.error($sformatf("%s: the read of %h timed against the release began at %0.3f ns, not at %0.3f ns, PSLVERR %0d",
+                         where, address, access_start_ns, start_ns, error));
+    end
+  endtask
+
+  // held swap committed under a timed SWAP_COUNT read
+  task automatic timed_commit(input string where, input real extra_hold_ns, output logic [15:0] cycles);
+    logic [31:0] count_before;
+    logic [31:0] count;
+    real phase;
+    int index;
+    int step;
+    held_swap(where, index);
+    #(extra_hold_ns);
+    if (!commit_bracketed) begin
+      bracket_commit(index, where);
+    end else begin
+      apb_read(REG_SWAP_COUNT, count_before);
+      step = count_step();
+      aimed_read(step, REG_SWAP_COUNT, 1'b0, where, count, phase);
+      learn_step(step, 1'b0, count != count_before);
+      note_read(step, phase, count != count_before ? 1 : 0);
+      $display("BENCH NOTE %0.3f ns: %s: SWAP_COUNT read with the release %0d steps after its start, core phase %0.2f: %0s the commit",
+               $realtime, where, step, phase, count != count_before ? "after" : "before");
+      if (count != count_before && count != count_before + 1) begin
+        sb.error($sformatf("%s: SWAP_COUNT read %0d at the commit, before it %0d", where, count, count_before));
+      end
+    end
+    take_commit(index, where, cycles);
+    sb.swap_max.commit(cycles);
+  endtask
+
+  // SWAP_MAX read at the commit: the swap is in the value returned or in the register after it
+  task automatic read_at_commit(input string where);
+    logic [31:0] data;
+    logic [15:0] held;
+    logic [15:0] cycles;
+    real phase;
+    int index;
+    int step;
+    bit after;
+    held_swap(where, index);
+    held = sb.swap_max.value;
+    step = max_step();
+    aimed_read(step, REG_SWAP_MAX, 1'b1, where, data, phase);
+    take_commit(index, where, cycles);
+    if (cycles <= held) begin
+      sb.error($sformatf("%s: the bench made swap %0d (%0d cycles) no longer than the value held (%0d)", where, index,
+                         cycles, held));
+    end
+    after = data == {16'h0, cycles};
+    $display("BENCH NOTE %0.3f ns: %s: SWAP_MAX read with the release %0d steps after its start, core phase %0.2f, returned %0d, swap %0d took %0d cycles",
+             $realtime, where, step, phase, data, index, cycles);
+    if (data != {16'h0, held} && !after) begin
+      sb.error($sformatf("%s: SWAP_MAX read %h at the commit of a swap of %0d cycles, held %0d before it", where, data,
+                         cycles, held));
+    end
+    learn_step(step, 1'b1, after);
+    if (after) begin
+      note_read(step, phase, 2);
+    end
+    void'(sb.swap_max.read());
+    if (!after) begin
+      sb.swap_max.commit(cycles);
+    end
+    swap_max_expect($sformatf("%s, the read after it", where));
+  endtask
+
+  // As above with a longer swap in the register, which the read returns either way, so the register
+  // then holds the new swap alone or nothing. Nothing may also mean a lost swap, so the aim learns
+  // nothing here.
+  task automatic read_at_commit_held(input string where);
+    logic [31:0] data;
+    logic [31:0] next;
+    logic [15:0] held;
+    logic [15:0] cycles;
+    real phase;
+    int index;
+    int step;
+    bit error;
+    held_swap(where, index);
+    held = sb.swap_max.value;
+    step = max_step();
+    aimed_read(step, REG_SWAP_MAX, 1'b1, where, data, phase);
+    take_commit(index, where, cycles);
+    if (cycles >= held) begin
+      sb.error($sformatf("%s: the bench made swap %0d (%0d cycles) no shorter than the value held (%0d)", where, index,
+                         cycles, held));
+    end
+    apb_access(1'b0, REG_SWAP_MAX, 32'h0, next, error);
+    $display("BENCH NOTE %0.3f ns: %s: SWAP_MAX read with the release %0d steps after its start, core phase %0.2f, returned %0d, the next read %0d",
+             $realtime, where, step, phase, data, next);
+    if (error || data != {16'h0, held} || (next != {16'h0, cycles} && next != 0)) begin
+      sb.error($sformatf("%s: SWAP_MAX reads %h and then %h (PSLVERR %0d) with %0d held and a swap of %0d cycles committing",
+                         where, data, next, error, held, cycles));
+    end
+    void'(sb.swap_max.read());
+  endtask
+
+  task automatic run_swap_max();
+    logic [31:0] value;
+    logic [15:0] longer;
+    logic [15:0] shorter;
+    logic [15:0] cycles;
+    int completed;
+    int index;
+    bit error;
+    power_on();
+
+    // reset value and a write
+    swap_max_expect("SWAP_MAX at reset");
+    apb_write(REG_SWAP_MAX, 32'hFFFF_FFFF);
+    swap_max_expect("SWAP_MAX after a write");
+
+    // two swaps between reads, the longer first, then writes and failed accesses
+    timed_commit("longer first", LONG_HOLD_NS, longer);
+    timed_commit("shorter second", 0.0, shorter);
+    if (shorter >= longer) begin
+      sb.error($sformatf("longer first: the bench made swaps of %0d and %0d cycles", longer, shorter));
+    end
+    apb_write(REG_SWAP_MAX, 32'h0);
+    u_apb.access(1'b1, REG_SWAP_MAX, 32'hFFFF_FFFF, 4'b0011, value, error);
+    if (error) begin
+      sb.error("SWAP_MAX write with byte strobes answered with PSLVERR");
+    end
+    for (int offset = 1; offset < 4; offset++) begin
+      apb_access(offset == 2, REG_SWAP_MAX + 12'(offset), 32'hFFFF_FFFF, value, error);
+      if (!error) begin
+        sb.error($sformatf("unaligned access to %h without PSLVERR", REG_SWAP_MAX + 12'(offset)));
+      end
+    end
+    swap_max_expect("two swaps between reads, the longer first");
+
+    // the shorter first, then an APB reset in the setup phase of a read
+    timed_commit("shorter first", 0.0, shorter);
+    timed_commit("longer second", LONG_HOLD_NS, longer);
+    if (shorter >= longer) begin
+      sb.error($sformatf("shorter first: the bench made swaps of %0d and %0d cycles", shorter, longer));
+    end
+    completed = accesses_completed;
+    fork
+      apb_access(1'b0, REG_SWAP_MAX, 32'h0, value, error);
+      begin
+        @(posedge apb_psel);
+        #(2.0);
+        apb_reset_pulse(APB_RESET_NS);
+      end
+    join
+    if (accesses_completed != completed) begin
+      sb.error("APB reset in the setup phase: the SWAP_MAX read completed");
+    end
+    @(posedge pclk);
+    swap_max_expect("two swaps between reads, the shorter first, and an APB reset in the setup phase of a read");
+
+    // core reset alone, with reads in the reset and in the init sweep
+    timed_commit("core reset", LONG_HOLD_NS, longer);
+    sb.core_reset();
+    rst_core_n = 1'b0;
+    apb_access(1'b0, REG_SWAP_MAX, 32'h0, value, error);
+    if (!error) begin
+      sb.error($sformatf("SWAP_MAX read during the core reset returned %h without PSLVERR", value));
+    end
+    rst_core_n = 1'b1;
+    apb_access(1'b0, REG_SWAP_MAX, 32'h0, value, error);
+    if (!error) begin
+      sb.error($sformatf("SWAP_MAX read during the init sweep returned %h without PSLVERR", value));
+    end
+    wait_init("SWAP_MAX core reset");
+    swap_max_expect("SWAP_MAX after a core reset");
+
+    // An APB reset one pclk cycle before a read would complete comes after the core took the read, which
+    // clears the longer swap. The shorter one commits while the APB reset is held.
+    timed_commit("APB reset late in a read", 2.0 * LONG_HOLD_NS, longer);
+    held_swap("commit in an APB reset", index);
+    #(LONG_HOLD_NS);
+    completed = accesses_completed;
+    fork
+      apb_access(1'b0, REG_SWAP_MAX, 32'h0, value, error);
+      begin
+        @(posedge apb_psel);
+        #(access_shortest_ns - APB_PERIOD_NS + 2.0);
+        apb_presetn = 1'b0;
+      end
+    join
+    sb.apb_reset();
+    if (accesses_completed != completed) begin
+      sb.error($sformatf("APB reset late in a read: the SWAP_MAX read completed before the reset, %0.0f ns after its start",
+                         access_shortest_ns - APB_PERIOD_NS + 2.0));
+    end
+    void'(sb.swap_max.read());
+    #(APB_RESET_NS);
+    release_hold();
+    wait_swap_end(index, 20000, "commit in an APB reset");
+    core_cycles(100);
+    apb_presetn = 1'b1;
+    @(posedge pclk);
+    take_commit(index, "commit in an APB reset", cycles);
+    sb.swap_max.commit(cycles);
+    if (cycles >= longer) begin
+      sb.error($sformatf("APB reset late in a read: the bench made swaps of %0d and %0d cycles", longer, cycles));
+    end
+
+    // reads at the commit, with that swap held and then with the register empty
+    read_at_commit_held("SWAP_MAX read at a commit, a longer swap held");
+    for (int i = 0; i < 2; i++) begin
+      read_at_commit($sformatf("SWAP_MAX read at commit %0d", i));
+    end
+    $display("BENCH NOTE %0.3f ns: SWAP_COUNT reads see a commit from %0d steps, SWAP_MAX reads found a swap taken up to %0d steps",
+             $realtime, step_seen, step_taken);
+    quiesce("swap max");
+  endtask
+
   // RUN SELECTION, WATCHDOG AND VERDICT
   task automatic finish_run();
     $display("BENCH NOTE %0.3f ns: most migration reads held by controllers 0-7: %0d %0d %0d %0d %0d %0d %0d %0d", $realtime,
@@ -2424,6 +2890,7 @@
       "reset_channel": limit_ns = 50000.0;
       "reset_sweep": limit_ns = 70000.0;
       "home": limit_ns = 80000.0;
+      "swap_max": limit_ns = 150000.0;
       default: limit_ns = 60000.0;
     endcase
     #(1.0);
@@ -2437,6 +2904,7 @@
       "reset_channel": run_reset_channel();
       "reset_sweep": run_reset_sweep();
       "apb": run_apb();
+      "swap_max": run_swap_max();
       "home": begin
         run_home();
         run_tracker();
