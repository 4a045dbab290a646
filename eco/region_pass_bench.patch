--- a/tb/pawnee_ras_tb.sv
+++ b/tb/pawnee_ras_tb.sv
@@ -46,7 +46,8 @@
   localparam int C_ABORTS = 11;
   localparam int C_OVERWRITES = 12;
   localparam int C_DROPPED = 13;
-  localparam int COUNTER_COUNT = 14;
+  localparam int C_PASSES = 14;
+  localparam int COUNTER_COUNT = 15;
 
   localparam int EV_DRIFT = 1;
   localparam int EV_REBUILT = 2;
@@ -276,7 +277,7 @@
   int region_size = 256;
   bit region_enabled [256];
   bit region_rebuild [256];
-  logic [6:0] irq_enable_model = '0;
+  logic [7:0] irq_enable_model = '0;
 
   // Retirement map as the engine should hold it
   logic [7:0] map_lost [longint];
@@ -343,7 +344,7 @@
   // Expected counters and events
   longint expect_counter [COUNTER_COUNT];
   bit counter_known [COUNTER_COUNT];
-  logic [6:0] expect_irq = '0;
+  logic [7:0] expect_irq = '0;
   bit irq_known = 1'b1;
 
   typedef struct packed {
@@ -908,7 +909,8 @@
     function automatic bit stripe_in_walk(logic [31:0] stripe);
       int region;
       region = int'(stripe[31:24]);
-      return in_range(region, region_first, region_last) && region_enabled[region] && int'(stripe[23:0]) < region_size;
+      return in_range(region, region_first, region_last) && region_enabled[region] &&
+             (int'(stripe[23:0]) < region_size || int'(stripe[23:0]) == int_at(walk_next_offset, region, -1));
     endfunction
 
     function automatic int next_enabled_region(int region);
@@ -927,7 +929,7 @@
       region = int'(stripe[31:24]);
       offset = int'(stripe[23:0]);
       if (!walk_strict) begin
-        if (offset >= int_at(walk_next_offset, region, 0)) walk_next_offset[region] = (offset + 1) % region_size;
+        if (offset >= int_at(walk_next_offset, region, 0)) walk_next_offset[region] = offset + 1 >= region_size ? 0 : offset + 1;
         return;
       end
       if (walk_previous_region >= 0 && region != next_enabled_region(walk_previous_region))
@@ -936,7 +938,24 @@
       if (offset != int_at(walk_next_offset, region, offset))
         fail($sformatf("walk: region %0d read at offset %0d, expected %0d", region, offset, int_at(walk_next_offset, region, 0)));
       walk_previous_region = region;
-      walk_next_offset[region] = (offset + 1) % region_size;
+      walk_next_offset[region] = offset + 1 >= region_size ? 0 : offset + 1;
+    endfunction
+
+    // In a strict walk every READ_STRIPE is the walk's own take, so a read of a region's last offset is a wrap of its
+    // cursor. Elsewhere it may be a read again, and REGION_PASSES and REGION_PASS are then left out.
+    int passes_of_region [int];
+
+    function automatic void count_pass(logic [31:0] stripe);
+      int region;
+      region = int'(stripe[31:24]);
+      if (int'(stripe[23:0]) + 1 < region_size) return;
+      if (!walk_strict) begin
+        counter_known[C_PASSES] = 1'b0;
+        return;
+      end
+      expect_count(C_PASSES);
+      expect_irq[7] = 1'b1;
+      passes_of_region[region] = int_at(passes_of_region, region, 0) + 1;
     endfunction
 
     function automatic void take_read(logic [127:0] header);
@@ -973,6 +992,7 @@
         fail($sformatf("READ_STRIPE of %h names a spare, but no line of it was retired", stripe));
       end
       follow_walk(stripe);
+      count_pass(stripe);
 
       if (!stripe_reads.exists(stripe)) stripe_reads[stripe] = 0;
       nth = stripe_reads[stripe];
@@ -1967,14 +1987,16 @@
 
     task automatic check_irq();
       logic [31:0] value;
+      logic [7:0] known;
+      known = counter_known[C_PASSES] ? 8'hFF : 8'h7F;
       apb_read(IRQ_STATUS, value);
-      if (irq_known && value[6:0] != expect_irq)
-        fail($sformatf("IRQ_STATUS %h, expected %h", value[6:0], expect_irq));
+      if (irq_known && (value[7:0] & known) != (expect_irq & known))
+        fail($sformatf("IRQ_STATUS %h, expected %h", value[7:0], expect_irq));
       repeat (4) @(negedge apb_clk);
-      if (ras_irq != |(value[6:0] & irq_enable_model)) fail($sformatf("ras_irq %0d with IRQ_STATUS %h", ras_irq, value));
+      if (ras_irq != |(value[7:0] & irq_enable_model)) fail($sformatf("ras_irq %0d with IRQ_STATUS %h", ras_irq, value));
       apb_write(IRQ_STATUS, value);
       apb_read(IRQ_STATUS, value);
-      if (value[6:0] != 0) fail($sformatf("IRQ_STATUS %h after writing ones to clear it", value));
+      if (value[7:0] != 0) fail($sformatf("IRQ_STATUS %h after writing ones to clear it", value));
       repeat (12) @(negedge apb_clk);
       if (ras_irq) fail("ras_irq still high after IRQ_STATUS was cleared");
       expect_irq = '0;
--- a/tb/pawnee_ras_tb_tests.svh
+++ b/tb/pawnee_ras_tb_tests.svh
@@ -43,7 +43,7 @@
         watchdog_ps = 200_000_000;
       end
       "apb": begin
-        watchdog_ps = 150_000_000;
+        watchdog_ps = 400_000_000;
       end
       "compare": begin
         rx_skew_beats = '{3, 1, 0, 2};
@@ -76,7 +76,10 @@
       "hostwrite": test_hostwrite();
       "recovery": test_recovery();
       "resets": test_resets();
-      "apb": test_apb();
+      "apb": begin
+        test_apb();
+        test_region_pass();
+      end
       "compare": test_compare();
       "drains": test_drains();
       "backlog": test_backlog();
@@ -966,7 +969,7 @@
     apb_write(THRESHOLDS, 32'h0000_0003, 4'b0001);
     expect_register(THRESHOLDS, 32'h0F03);
     apb_write(IRQ_ENABLE, 32'hFFFF_FFFF);
-    expect_register(IRQ_ENABLE, 32'h7F);
+    expect_register(IRQ_ENABLE, 32'hFF);
     apb_write(IRQ_ENABLE, 32'h0);
     apb_write(FAILED_DIE, 32'hFFFF_FF5A);
     expect_register(FAILED_DIE, 32'h5A);
@@ -994,7 +997,7 @@
     expect_register(MEM_RDATA_LO, 32'h0);
 
     // Unmapped offsets
-    unmapped = '{12'h038, 12'h03C, 12'h078, 12'h07C, 12'h098, 12'h100, 12'h800, 12'hFFC};
+    unmapped = '{12'h038, 12'h03C, 12'h07C, 12'h098, 12'h09C, 12'h100, 12'h800, 12'hFFC};
     for (int k = 0; k < 8; k++) begin
       apb_access(1'b0, unmapped[k], '0, 4'h0, value, slverr);
       if (!slverr) fail($sformatf("APB read of unmapped offset %h without PSLVERR", unmapped[k]));
@@ -1340,3 +1343,418 @@
     settle_and_check();
     if (expect_counter[C_CORRECTED] != 20) fail("bench error: backlog stripes were not all planned as corrected");
   endtask
+
+  // REGION PASSES: REGION_PASSES and IRQ_STATUS REGION_PASS against the wraps of the walk, then each place where a
+  // wrap meets a request. Those are found by trials in which the wrap comes one core cycle later per step, because
+  // the walk reads one cursor a cycle over the disabled regions between FIRST and the one region that wraps.
+  localparam int TRIAL_FIRST = 100;
+  localparam int TRIAL_SIZE = 64;
+  localparam int TRIAL_REACH = 48;         // farthest distance from FIRST that a trial uses
+
+  localparam int RACE_COUNTER = 0;         // REGION_PASSES written
+  localparam int RACE_STATUS = 1;          // REGION_PASS written with one
+  localparam int RACE_INIT = 2;            // CTRL.INIT written with PATROL_EN still set
+  localparam int RACE_DISABLE = 3;         // the wrapping region's cursor written with its enable clear
+
+  int trial_residue = -1;
+  int trial_region = -1;                   // region whose cursor the last trial left enabled
+  bit trial_primed = 1'b0;
+  bit trial_run [int];                     // race * 256 + distance
+
+  function automatic logic [11:0] passes_address();
+    return COUNTERS + 12'(4 * C_PASSES);
+  endfunction
+
+  // Wraps among the next stripes of a strict walk
+  function automatic int passes_ahead(int steps);
+    int next_offset [int];
+    int region;
+    int offset;
+    int count;
+    next_offset = walk_next_offset;
+    region = walk_previous_region;
+    count = 0;
+    for (int step = 0; step < steps; step++) begin
+      region = next_enabled_region(region);
+      offset = int_at(next_offset, region, 0);
+      if (offset + 1 >= region_size) count++;
+      next_offset[region] = offset + 1 >= region_size ? 0 : offset + 1;
+    end
+    return count;
+  endfunction
+
+  // While the walk runs, REGION_PASSES holds every wrap whose READ_STRIPE was taken before the read, and at most the
+  // wraps of the six stripes that the slots can hold beyond the last one taken
+  task automatic check_passes_running();
+    logic [31:0] value;
+    longint low;
+    longint high;
+    if (walk_previous_region < 0) fail("bench error: REGION_PASSES checked before the walk read anything");
+    low = expect_counter[C_PASSES];
+    apb_read(passes_address(), value);
+    high = expect_counter[C_PASSES] + passes_ahead(6);
+    if (longint'(value) < low || longint'(value) > high)
+      fail($sformatf("REGION_PASSES reads %0d while the walk runs, expected %0d to %0d", value, low, high));
+  endtask
+
+  task automatic check_cursor(input int region);
+    logic [63:0] cursor;
+    logic [63:0] expected;
+    memory_read(MEMORY_CURSOR, region, cursor);
+    expected = {30'd0, region_enabled[region], region_rebuild[region], 8'(int_at(passes_of_region, region, 0)),
+                24'(int_at(walk_next_offset, region, 0))};
+    if (cursor != expected) fail($sformatf("cursor %0d reads %h, expected %h", region, cursor, expected));
+  endtask
+
+  // Waits for the apb_clk falling edge whose next rising edge lies as far after a core_clk rising edge as in the first
+  // trial. At a 941 ps core period the two clocks come back to that phase every 941 APB cycles, and each APB write of
+  // a trial then reaches the core in the same cycle, counted from the start of the trial, as in every other trial.
+  task automatic align_to_core();
+    int period;
+    int residue;
+    period = core_high_ps + core_low_ps;
+    forever begin
+      @(negedge apb_clk);
+      residue = int'(($time + 2500) % period);
+      if (trial_residue < 0 && residue != 0) trial_residue = residue;
+      if (residue == trial_residue) break;
+    end
+  endtask
+
+  task automatic disable_trial_region();
+    if (trial_region < 0) return;
+    memory_write(MEMORY_CURSOR, trial_region, '0);
+    region_enabled[trial_region] = 1'b0;
+    trial_region = -1;
+  endtask
+
+  // A walk stopped between regions resumes there. FIRST walked as a range of its own puts it back at FIRST.
+  task automatic trial_prime();
+    longint since;
+    disable_trial_region();
+    memory_write(MEMORY_CURSOR, TRIAL_FIRST, {30'd0, 1'b1, 1'b0, 8'd0, 24'd0});
+    apb_write(REGION_RANGE, {16'd0, 8'(TRIAL_FIRST), 8'(TRIAL_FIRST)});
+    region_first = TRIAL_FIRST;
+    region_last = TRIAL_FIRST;
+    region_enabled[TRIAL_FIRST] = 1'b1;
+    walk_next_offset[TRIAL_FIRST] = 0;
+    trial_region = TRIAL_FIRST;
+    since = reads_taken;
+    patrol(1'b1);
+    wait_reads(since + 1);
+    patrol(1'b0);
+    wait_idle();
+    trial_primed = 1'b1;
+  endtask
+
+  // One trial: PATROL_EN starts the walk, which wraps the cursor of the region `distance` after FIRST, the race
+  // request follows as the next APB write, and PATROL_EN is cleared while SETTLE still holds the wrapped stripe, so
+  // that the walk takes nothing else. Gives the raced bit as read afterwards, and whether the stripe was read.
+  task automatic pass_trial(input int race, input int distance, output bit outcome, output bit wrapped);
+    logic [31:0] passes;
+    logic [31:0] status;
+    logic [31:0] value;
+    logic [63:0] cursor;
+    logic [63:0] written;
+    logic [31:0] stripe;
+    int region;
+    int polls;
+    int reads_before;
+    longint since;
+    region = TRIAL_FIRST + distance;
+    stripe = stripe_at(region, TRIAL_SIZE - 1);
+    trial_run[race * 256 + distance] = 1'b1;
+    written = {30'd0, 1'b0, 1'b0, 8'h5A, 24'(TRIAL_SIZE - 1)};
+    if (!trial_primed) trial_prime();
+    if (trial_region != region) disable_trial_region();
+    memory_write(MEMORY_CURSOR, region, {30'd0, 1'b1, 1'b0, 8'(distance), 24'(TRIAL_SIZE - 1)});
+    apb_write(REGION_RANGE, {16'd0, region[7:0], 8'(TRIAL_FIRST)});
+    region_first = TRIAL_FIRST;
+    region_last = region;
+    region_enabled[region] = 1'b1;
+    walk_next_offset[region] = TRIAL_SIZE - 1;
+    trial_region = region;
+    apb_write(passes_address(), 32'd0);
+    apb_write(IRQ_STATUS, 32'h80);
+    if (race == RACE_DISABLE) begin
+      apb_write(MEM_ADDR, {22'd0, 2'(MEMORY_CURSOR), region[7:0]});
+      apb_write(MEM_WDATA_LO, written[31:0]);
+      apb_write(MEM_WDATA_HI, written[63:32]);
+    end
+    since = reads_taken;
+    reads_before = int_of(stripe_reads, {32'd0, stripe}, 0);
+
+    align_to_core();
+    patrol(1'b1);
+    case (race)
+      RACE_COUNTER: apb_write(passes_address(), 32'hFFFF_FFFF);
+      RACE_STATUS: apb_write(IRQ_STATUS, 32'h80);
+      RACE_INIT: apb_write(CTRL, 32'h3);
+      default: apb_write(MEM_CMD, 32'd2);
+    endcase
+    patrol(1'b0);
+
+    if (race == RACE_INIT) begin
+      polls = 0;
+      do begin
+        apb_read(CTRL, value);
+        polls++;
+        if (polls > 400) fail("CTRL.INIT never cleared");
+      end while (value[1]);
+    end
+    wait_idle();
+    wrapped = int_of(stripe_reads, {32'd0, stripe}, 0) > reads_before;
+    if (reads_taken != since + longint'(wrapped))
+      fail($sformatf("%0d stripes read in a trial of region %0d, which %s", reads_taken - since, region,
+                     wrapped ? "wrapped" : "did not wrap"));
+    apb_read(passes_address(), passes);
+    apb_read(IRQ_STATUS, status);
+    if (status[6:0] != 0) fail($sformatf("IRQ_STATUS %h after a trial of clean stripes", status));
+    if (trace) note($sformatf("trial %0d at distance %0d: read %0d, REGION_PASSES %0d, IRQ_STATUS %h", race, distance,
+                              wrapped, passes, status));
+
+    case (race)
+      RACE_COUNTER, RACE_STATUS: begin
+        if (!wrapped) fail($sformatf("the walk did not reach region %0d before PATROL_EN was cleared", region));
+        if (race == RACE_COUNTER && (passes > 1 || !status[7]))
+          fail($sformatf("one wrap and a write of REGION_PASSES left REGION_PASSES %0d and IRQ_STATUS %h", passes,
+                         status));
+        if (race == RACE_STATUS && passes != 1)
+          fail($sformatf("one wrap left REGION_PASSES %0d", passes));
+        outcome = race == RACE_COUNTER ? passes[0] : status[7];
+        trial_primed = 1'b1;
+      end
+      default: begin
+        // The wrap counts exactly when its stripe is taken and read, and the cursor ends as INIT or software left it
+        if (passes != 32'(wrapped) || status[7] != wrapped)
+          fail($sformatf("%s at distance %0d: stripe %sread, but REGION_PASSES %0d and IRQ_STATUS %h",
+                         race == RACE_INIT ? "INIT" : "region disabled", distance, wrapped ? "" : "not ", passes,
+                         status));
+        memory_read(MEMORY_CURSOR, region, cursor);
+        if (cursor != (race == RACE_INIT ? 64'd0 : written))
+          fail($sformatf("cursor %0d reads %h after the %s met its wrap", region, cursor,
+                         race == RACE_INIT ? "INIT" : "write that disabled it"));
+        region_enabled[region] = 1'b0;
+        trial_region = -1;
+        if (race == RACE_INIT) begin
+          map_lost.delete();
+          map_entry.delete();
+          map_set_used.delete();
+        end
+        outcome = !wrapped;
+        trial_primed = wrapped;
+      end
+    endcase
+  endtask
+
+  // Smallest distance in [low, high] whose trial gives 1, for an outcome that is 0 at low and 1 at high
+  task automatic find_step(input int race, input int low, input int high, output int found);
+    bit outcome;
+    bit wrapped;
+    int middle;
+    pass_trial(race, low, outcome, wrapped);
+    if (outcome) fail($sformatf("trial %0d already gives 1 at distance %0d", race, low));
+    pass_trial(race, high, outcome, wrapped);
+    if (!outcome) fail($sformatf("trial %0d still gives 0 at distance %0d", race, high));
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      pass_trial(race, middle, outcome, wrapped);
+      if (outcome) high = middle;
+      else low = middle;
+    end
+    found = high;
+  endtask
+
+  task automatic test_region_pass();
+    bit outcome;
+    bit wrapped;
+    int counter_step;
+    int init_step;
+    int disable_step;
+    longint since;
+
+    // Three regions of eight stripes with a disabled one among them, walked twice, REGION_PASSES read on the way
+    bring_up(40, 43, 8, regions(40, 41) | regions(43, 43));
+    walk_strict = 1'b1;
+    apb_write(IRQ_ENABLE, 32'hFF);
+    irq_enable_model = 8'hFF;
+    clear_expectations();
+    passes_of_region.delete();
+    since = reads_taken;
+    patrol(1'b1);
+    for (int k = 0; k < 6; k++) begin
+      wait_reads(reads_taken + 5 + below(4));
+      check_passes_running();
+    end
+    wait_reads(since + 48);
+    settle_and_check();
+    for (int region = 40; region <= 43; region++) check_cursor(region);
+    if (expect_counter[C_PASSES] < 6) fail($sformatf("bench error: only %0d wraps", expect_counter[C_PASSES]));
+
+    // REGION_PASS against its enable and the byte strobes, and REGION_PASSES cleared by a write
+    clear_counters();
+    clear_expectations();
+    apb_write(IRQ_ENABLE, 32'h7F);
+    irq_enable_model = 8'h7F;
+    patrol(1'b1);
+    while (expect_counter[C_PASSES] == 0) wait_reads(reads_taken + 1);
+    patrol(1'b0);
+    wait_idle();
+    expect_register(IRQ_STATUS, 32'h80);
+    repeat (12) @(negedge apb_clk);
+    if (ras_irq) fail("ras_irq high with REGION_PASS set and not enabled");
+    apb_write(IRQ_ENABLE, 32'hFF);
+    irq_enable_model = 8'hFF;
+    repeat (12) @(negedge apb_clk);
+    if (!ras_irq) fail("ras_irq low with REGION_PASS set and enabled");
+    apb_write(IRQ_STATUS, 32'hFFFF_FF7F);
+    expect_register(IRQ_STATUS, 32'h80);
+    apb_write(IRQ_STATUS, 32'h0000_0080, 4'b1110);
+    expect_register(IRQ_STATUS, 32'h80);
+    apb_write(IRQ_STATUS, 32'h0000_0080, 4'b0001);
+    expect_register(IRQ_STATUS, 32'h00);
+    repeat (12) @(negedge apb_clk);
+    if (ras_irq) fail("ras_irq still high after REGION_PASS was cleared");
+    expect_register(passes_address(), 32'(expect_counter[C_PASSES]));
+    apb_write(passes_address(), 32'h1234_5678);
+    expect_register(passes_address(), 32'd0);
+    clear_expectations();
+
+    // A range of one region, walked three times
+    program_walk(60, 60, 8, regions(60, 60), '0);
+    passes_of_region.delete();
+    clear_counters();
+    clear_expectations();
+    since = reads_taken;
+    patrol(1'b1);
+    for (int k = 0; k < 3; k++) begin
+      wait_reads(reads_taken + 6 + below(4));
+      check_passes_running();
+    end
+    wait_reads(since + 24);
+    settle_and_check();
+    check_cursor(60);
+
+    // Two regions whose cursors stand on their last offsets, so that successive stripes of the walk both wrap
+    program_walk(61, 62, 8, regions(61, 62), '0);
+    for (int region = 61; region <= 62; region++) begin
+      memory_write(MEMORY_CURSOR, region, {30'd0, 1'b1, 1'b0, 8'd0, 24'd7});
+      walk_next_offset[region] = 7;
+    end
+    passes_of_region.delete();
+    clear_counters();
+    clear_expectations();
+    patrol(1'b1);
+    wait_reads(reads_taken + 2);
+    patrol(1'b0);
+    wait_idle();
+    check_writes_done();
+    check_counters();
+    expect_register(IRQ_STATUS, 32'h80);
+    check_cursor(61);
+    check_cursor(62);
+
+    // A core reset clears REGION_PASSES and REGION_PASS, and the cursors keep their pass counts
+    core_reset_pulse(20);
+    wait_core_cycles(40);
+    expect_register(passes_address(), 32'd0);
+    expect_register(IRQ_STATUS, 32'h0);
+    check_cursor(61);
+    check_cursor(62);
+    clear_expectations();
+    apb_write(IRQ_ENABLE, 32'hFF);
+
+    // Cursors left at or above REGION_SIZE, one by a cursor write and one by lowering REGION_SIZE. Each is read at
+    // its own offset and wraps at that write-back.
+    program_walk(63, 64, 16, regions(63, 64), '0);
+    memory_write(MEMORY_CURSOR, 63, {30'd0, 1'b1, 1'b0, 8'd0, 24'd20});
+    walk_next_offset[63] = 20;
+    memory_write(MEMORY_CURSOR, 64, {30'd0, 1'b1, 1'b0, 8'd0, 24'd12});
+    walk_next_offset[64] = 12;
+    apb_write(REGION_SIZE, 32'd8);
+    region_size = 8;
+    passes_of_region.delete();
+    clear_counters();
+    clear_expectations();
+    since = reads_taken;
+    patrol(1'b1);
+    wait_reads(since + 6);
+    settle_and_check();
+    if (int_of(stripe_reads, {32'd0, stripe_at(63, 20)}, 0) != 1 || int_of(stripe_reads, {32'd0, stripe_at(64, 12)}, 0) != 1)
+      fail("bench error: the cursors above REGION_SIZE were not taken");
+    check_cursor(63);
+    check_cursor(64);
+
+    // A stripe read again never counts. The READ_STRIPE of a region's last offset is answered with all ones, a
+    // framing error, so that stripe and the ones behind it are read again after the drain.
+    program_walk(65, 65, 16, regions(65, 65), '0);
+    memory_write(MEMORY_CURSOR, 65, {30'd0, 1'b1, 1'b0, 8'd0, 24'd15});
+    walk_next_offset[65] = 15;
+    walk_strict = 1'b0;
+    clear_counters();
+    clear_expectations();
+    tolerated_kinds[EV_ABORT] = 1;
+    counter_known[C_ABORTS] = 1'b0;
+    fault_kind = FAULT_ONES;
+    fault_read = reads_taken;
+    fault_repeat = 0;
+    patrol(1'b1);
+    wait_reads(reads_taken + 6);
+    patrol(1'b0);
+    wait_idle();
+    fault_kind = FAULT_NONE;
+    if (fault_stripe != stripe_at(65, 15) || int_of(stripe_reads, {32'd0, fault_stripe}, 0) != 2)
+      fail("bench error: the last offset was not read again after its framing error");
+    check_writes_done();
+    drain_log(1'b1);
+    check_counters();
+    expect_register(passes_address(), 32'd1);
+    expect_register(IRQ_STATUS, 32'h80, 32'h80);
+    check_irq();
+    walk_next_offset[65] = 0;
+    for (int offset = 0; offset < 15; offset++)
+      if (int_of(stripe_reads, {32'd0, stripe_at(65, offset)}, 0) > 0) walk_next_offset[65] = offset + 1;
+    passes_of_region[65] = 1;
+    check_cursor(65);
+
+    // Where a wrap meets a request. SETTLE holds each trial's stripe until PATROL_EN has been cleared.
+    walk_strict = 1'b0;
+    apb_write(SETTLE, 32'd256);
+    apb_write(REGION_SIZE, TRIAL_SIZE);
+    region_size = TRIAL_SIZE;
+
+    // A write of REGION_PASSES in the cycle of a wrap wins, and a set of REGION_PASS wins over the write that clears
+    // it. The counter keeps the wrap only from the distance at which the wrap comes after the write, and the bit
+    // one step earlier, where they come in the same cycle.
+    find_step(RACE_COUNTER, 0, TRIAL_REACH, counter_step);
+    if (counter_step < 2) fail($sformatf("bench error: REGION_PASSES keeps the wrap from distance %0d", counter_step));
+    pass_trial(RACE_STATUS, counter_step - 1, outcome, wrapped);
+    if (!outcome)
+      fail($sformatf("REGION_PASS cleared at distance %0d, one step before REGION_PASSES keeps the wrap: a wrap in the cycle of the clearing write must clear the counter and leave the bit set",
+                     counter_step - 1));
+    pass_trial(RACE_STATUS, counter_step - 2, outcome, wrapped);
+    if (outcome)
+      fail($sformatf("REGION_PASS set at distance %0d, two steps before REGION_PASSES keeps the wrap, where the wrap comes before the clearing write",
+                     counter_step - 2));
+
+    // INIT requested as the walk reads the cursor, and the region disabled by software as the walk reads its cursor:
+    // the wrap counts exactly when its stripe is read. The steps before each boundary have the request landing while
+    // the cursor is in the walk's three-stage pipeline.
+    find_step(RACE_INIT, 0, TRIAL_REACH, init_step);
+    for (int back = 1; back <= 3; back++)
+      if (init_step >= back && !trial_run.exists(RACE_INIT * 256 + init_step - back))
+        pass_trial(RACE_INIT, init_step - back, outcome, wrapped);
+    find_step(RACE_DISABLE, 0, TRIAL_REACH, disable_step);
+    for (int back = 1; back <= 3; back++)
+      if (disable_step >= back && !trial_run.exists(RACE_DISABLE * 256 + disable_step - back))
+        pass_trial(RACE_DISABLE, disable_step - back, outcome, wrapped);
+    $display("region_pass: REGION_PASSES keeps a wrap from distance %0d, INIT stops it from %0d, disabling from %0d",
+             counter_step, init_step, disable_step);
+
+    disable_trial_region();
+    clear_counters();
+    clear_expectations();
+    check_writes_done();
+    drain_log(1'b1);
+    check_counters();
+  endtask
