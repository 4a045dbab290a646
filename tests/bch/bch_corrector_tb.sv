// Unit bench of bch_corrector against the reference model's decode results.
module bch_corrector_tb #(
  parameter int CHIEN_PAR = 16
);

  localparam int MAX_CASES = 1024;
  localparam int STREAM_CYCLES = 40000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_enable = 1'b0;
  logic         flush = 1'b0;
  logic [3:0]   synd_valid = '0;
  logic [15:0]  synd_tag = '0;
  logic [319:0] synd_value = '0;
  logic [7:0]   failed_die = '0;
  logic         patch_valid;
  logic         patch_ready = 1'b1;
  logic [5:0]   patch_tag;
  logic [4:0]   patch_beat;
  logic [31:0]  patch_mask;
  logic         done_valid;
  logic [5:0]   done_tag;
  logic         done_uncorrectable;
  logic [3:0]   done_count;

  bch_corrector #(
    .CHIEN_PAR(CHIEN_PAR)
  ) dut (.*);

  always #0.5 clk = ~clk;

  // CASES
  logic [415:0] cases [MAX_CASES];
  int case_count;
  string case_dir;

  function automatic logic [79:0] case_syndromes(int index);
    return cases[index][79:0];
  endfunction

  function automatic int case_patches(int index);
    return int'(cases[index][87:84]);
  endfunction

  function automatic bit case_taken(int index);
    return cases[index][89];
  endfunction

  // SCOREBOARD
  typedef struct packed {
    logic [31:0] serial;
    logic [5:0]  tag;
    logic [4:0]  beat;
    logic [31:0] mask;
  } patch_t;

  typedef struct packed {
    logic [31:0] serial;
    logic [63:0] cycle;
    logic [5:0]  tag;
    logic        uncorrectable;
    logic [3:0]  count;
    logic [3:0]  patches;
  } done_t;

  patch_t expected_patches [$];
  done_t  expected_done [$];
  bit     pending [64];
  longint cycle = 0;
  int     serial = 0;
  int     errors = 0;
  int     patches_seen = 0;
  int     verdicts_seen = 0;
  int     latency_correct_min = 1 << 30;
  int     latency_correct_max = 0;
  int     latency_uncorrectable_min = 1 << 30;
  int     latency_uncorrectable_max = 0;
  int     latency_by_patches [9];
  bit     measuring = 1'b0;
  bit     stalled = 1'b0;
  logic [42:0] stalled_patch;

  function automatic int pending_count();
    int total;
    total = 0;
    for (int t = 0; t < 64; t++) begin
      total += int'(pending[t]);
    end
    return total;
  endfunction

  task automatic fail(string message);
    $display("FAIL: %s (cycle %0d)", message, cycle);
    errors++;
  endtask

  // Offers case index on a lane and records what the corrector must answer.
  function automatic void expect_case(int index, int lane, int slot, int half);
    logic [5:0] tag;
    tag = {3'(slot), 2'(lane), 1'(half)};
    if (!case_taken(index) || failed_die[tag[2:0]]) begin
      return;
    end
    pending[tag] = 1'b1;
    for (int n = 0; n < case_patches(index); n++) begin
      expected_patches.push_back('{serial: 32'(serial), tag: tag, beat: cases[index][128+40*n +: 5],
                                   mask: cases[index][96+40*n +: 32]});
    end
    expected_done.push_back('{serial: 32'(serial), cycle: 64'(cycle), tag: tag, uncorrectable: cases[index][88],
                              count: cases[index][83:80], patches: 4'(case_patches(index))});
    serial++;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (stalled && (!patch_valid || {patch_tag, patch_beat, patch_mask} != stalled_patch) && !flush) begin
        fail("patch changed while stalled");
      end
      stalled = patch_valid && !patch_ready;
      stalled_patch = {patch_tag, patch_beat, patch_mask};

      if (patch_valid && patch_ready) begin
        patches_seen++;
        if (expected_patches.size() == 0) begin
          fail($sformatf("unexpected patch tag %h beat %0d", patch_tag, patch_beat));
        end else begin
          patch_t want;
          want = expected_patches.pop_front();
          if (patch_tag !== want.tag || patch_beat !== want.beat || patch_mask !== want.mask) begin
            fail($sformatf("patch tag %h beat %0d mask %h, want tag %h beat %0d mask %h",
                           patch_tag, patch_beat, patch_mask, want.tag, want.beat, want.mask));
          end
        end
      end

      if (done_valid) begin
        verdicts_seen++;
        if (expected_done.size() == 0) begin
          fail($sformatf("unexpected verdict tag %h", done_tag));
        end else begin
          done_t want;
          int latency;
          want = expected_done.pop_front();
          latency = int'(cycle - longint'(want.cycle));
          if (done_tag !== want.tag || done_uncorrectable !== want.uncorrectable || done_count !== want.count) begin
            fail($sformatf("verdict tag %h uncorrectable %b count %0d, want tag %h uncorrectable %b count %0d",
                           done_tag, done_uncorrectable, done_count, want.tag, want.uncorrectable, want.count));
          end
          if (expected_patches.size() != 0 && expected_patches[0].serial == want.serial) begin
            fail("verdict before the last patch");
          end
          pending[want.tag] = 1'b0;
          if (measuring && want.uncorrectable) begin
            latency_uncorrectable_min = (latency < latency_uncorrectable_min) ? latency : latency_uncorrectable_min;
            latency_uncorrectable_max = (latency > latency_uncorrectable_max) ? latency : latency_uncorrectable_max;
          end else if (measuring) begin
            latency_correct_min = (latency < latency_correct_min) ? latency : latency_correct_min;
            latency_correct_max = (latency > latency_correct_max) ? latency : latency_correct_max;
            if (latency > latency_by_patches[want.patches]) begin
              latency_by_patches[want.patches] = latency;
            end
          end
        end
      end

      if (flush) begin
        expected_patches.delete();
        expected_done.delete();
        for (int t = 0; t < 64; t++) begin
          pending[t] = 1'b0;
        end
        stalled = 1'b0;
      end
    end
  end

  // DRIVER
  task automatic idle_inputs();
    synd_valid = '0;
    synd_tag = 16'($urandom);
    synd_value = {10{32'($urandom)}};
  endtask

  task automatic offer(int lane, int index, int slot, int half);
    synd_valid[lane] = 1'b1;
    synd_tag[4*lane +: 4] = {3'(slot), 1'(half)};
    synd_value[80*lane +: 80] = case_syndromes(index);
    if (!flush) begin
      expect_case(index, lane, slot, half);
    end
  endtask

  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    while ((expected_done.size() != 0 || pending_count() != 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%0d verdicts still missing", expected_done.size()));
      expected_patches.delete();
      expected_done.delete();
      for (int t = 0; t < 64; t++) begin
        pending[t] = 1'b0;
      end
    end
  endtask

  // One cycle of random traffic: each lane may deliver a codeword to a free slot and half.
  task automatic random_cycle(int load_percent, bit stripes);
    idle_inputs();
    if (stripes && $urandom_range(99) < load_percent) begin
      int slot;
      slot = $urandom_range(5);
      if (pending_count() == 0 || !pending[{3'(slot), 3'd0}]) begin
        bit free;
        free = 1'b1;
        for (int line = 0; line < 8; line++) begin
          free &= !pending[{3'(slot), 3'(line)}];
        end
        if (free) begin
          for (int half = 0; half < 2; half++) begin
            for (int lane = 0; lane < 4; lane++) begin
              offer(lane, $urandom_range(case_count - 1), slot, half);
            end
            @(negedge clk);
            idle_inputs();
          end
        end
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if ($urandom_range(99) < load_percent) begin
          int slot;
          int half;
          slot = $urandom_range(5);
          half = $urandom_range(1);
          if (!pending[{3'(slot), 2'(lane), 1'(half)}]) begin
            offer(lane, $urandom_range(case_count - 1), slot, half);
          end
        end
      end
    end
    @(negedge clk);
    idle_inputs();
  endtask

  // STALLS
  int ready_percent = 100;

  always @(negedge clk) begin
    patch_ready = ($urandom_range(99) < ready_percent);
  end

  // SEQUENCE
  int throughput_cycles;
  int throughput_codewords;

  initial begin
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases/bch";
    end
    for (int n = 0; n < MAX_CASES; n++) begin
      cases[n] = '0;
    end
    for (int n = 0; n < 9; n++) begin
      latency_by_patches[n] = 0;
    end
    $readmemh({case_dir, "/corrector.hex"}, cases);
    case_count = 0;
    while (case_count < MAX_CASES && cases[case_count][95:92] == 4'h1) begin
      case_count++;
    end
    if (case_count == 0) begin
      $fatal(1, "FAIL: no cases read from %s", case_dir);
    end

    idle_inputs();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // every case alone
    measuring = 1'b1;
    for (int n = 0; n < case_count; n++) begin
      offer(n % 4, n, (n / 8) % 6, (n / 4) % 2);
      @(negedge clk);
      idle_inputs();
      wait_drained(400);
      repeat (2) @(negedge clk);
    end
    measuring = 1'b0;

    // 48 codewords of 8 errors back to back, for the sustained rate
    begin
      int picked [$];
      longint start_cycle;
      for (int n = 0; n < case_count && picked.size() < 48; n++) begin
        if (case_patches(n) == 8) begin
          picked.push_back(n);
        end
      end
      for (int n = 0; n < case_count && picked.size() < 48; n++) begin
        if (cases[n][83:80] == 4'd8) begin
          picked.push_back(n);
        end
      end
      start_cycle = cycle;
      for (int slot = 0; slot < 6; slot++) begin
        for (int half = 0; half < 2; half++) begin
          for (int lane = 0; lane < 4; lane++) begin
            offer(lane, picked[(8 * slot + 2 * lane + half) % picked.size()], slot, half);
          end
          @(negedge clk);
          idle_inputs();
        end
      end
      throughput_codewords = 48;
      wait_drained(100000);
      throughput_cycles = int'(cycle - start_cycle);
    end

    // random traffic with stalls and failed dies
    for (int n = 0; n < STREAM_CYCLES / 100; n++) begin
      if (n % 20 == 0) begin
        failed_die = 8'($urandom) & 8'($urandom) & 8'($urandom);
        ready_percent = 30 + 10 * $urandom_range(7);
      end
      for (int k = 0; k < 100; k++) begin
        random_cycle(n % 3 == 0 ? 90 : 8, n % 2 == 0);
      end
    end
    wait_drained(200000);

    // flushes in mid-decode, while patches stall, and with offers in the flush cycle
    ready_percent = 50;
    failed_die = '0;
    for (int n = 0; n < 60; n++) begin
      for (int k = 0; k < 6; k++) begin
        random_cycle(60, 1'b1);
      end
      if (n % 3 == 1) begin
        ready_percent = 0;
        while (!patch_valid) begin
          @(negedge clk);
        end
        repeat ($urandom_range(3)) @(negedge clk);
      end else begin
        repeat ($urandom_range(150)) @(negedge clk);
      end
      flush = 1'b1;
      offer($urandom_range(3), $urandom_range(case_count - 1), $urandom_range(5), $urandom_range(1));
      @(negedge clk);
      flush = 1'b0;
      idle_inputs();
      ready_percent = 50;
    end
    for (int k = 0; k < 300; k++) begin
      random_cycle(20, 1'b0);
    end
    wait_drained(200000);
    repeat (20) @(negedge clk);

    $display("bch_corrector CHIEN_PAR=%0d: decode latency (input to verdict) %0d to %0d cycles when corrected, %0d with 8 patches, %0d to %0d when uncorrectable",
             CHIEN_PAR, latency_correct_min, latency_correct_max, latency_by_patches[8], latency_uncorrectable_min,
             latency_uncorrectable_max);
    $display("bch_corrector CHIEN_PAR=%0d: %0d codewords of 8 errors in %0d cycles, %0d.%01d cycles a codeword",
             CHIEN_PAR, throughput_codewords, throughput_cycles, throughput_cycles / throughput_codewords,
             (10 * throughput_cycles / throughput_codewords) % 10);
    if (errors != 0) begin
      $fatal(1, "FAIL: bch_corrector CHIEN_PAR=%0d, %0d errors", CHIEN_PAR, errors);
    end
    $display("PASS: bch_corrector CHIEN_PAR=%0d, %0d verdicts and %0d patches checked", CHIEN_PAR, verdicts_seen, patches_seen);
    $finish;
  end

  initial begin
    #3000000;
    $fatal(1, "FAIL: bch_corrector watchdog");
  end

endmodule
