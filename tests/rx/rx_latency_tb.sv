`timescale 1ps/1fs

module rx_latency_tb;

  localparam real CORE_PERIOD = 941.18;
  localparam real RX_PERIOD = 1250.0;
  localparam real CROSSING_ALLOWANCE = 700.0;  // launch to first synchronizer flop
  localparam real DRIVE_DELAY = 50.0;         // core-side inputs change this long after core_clk
  localparam int  BEATS = 40;
  localparam int  LANES = 4;

  typedef struct {
    logic [31:0] data;
    bit          first;
    int          stripe;
    int          index;
    real         not_before;  // earliest launch, first beat only
    real         launch;      // time of the launching rx_clk edge
  } beat_t;

  // SETTINGS
  string       test_name;
  int unsigned seed;
  int          stripes;
  int          gap_min;
  int          gap_max;
  real         limit_cycles;
  bit          bubbles;

  // RANDOM NUMBERS
  int unsigned rng_state;

  function automatic int unsigned random_next();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % unsigned'(high - low + 1));
  endfunction

  function automatic real random_real(real low, real high);
    return low + (high - low) * real'(random_next() % 100000) / 100000.0;
  endfunction

  // CLOCKS
  bit   setup_done;
  logic core_clk;
  logic rx_clk [LANES];
  real  rx_phase [LANES];
  real  drift_limit [LANES];
  real  drift_step [LANES];
  real  last_core_edge;

  initial begin
    core_clk = 1'b0;
    wait (setup_done);
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) begin
    last_core_edge = $realtime;
  end

  // The period of each rx_clk moves by drift_step a cycle between the drift limits, so the phase wanders and sweeps.
  for (genvar n = 0; n < LANES; n++) begin : g_rx_clock
    initial begin
      real drift;
      real step;
      rx_clk[n] = 1'b0;
      wait (setup_done);
      #(rx_phase[n]);
      drift = 0.0;
      step = drift_step[n];
      forever begin
        rx_clk[n] = 1'b1;
        #((RX_PERIOD + drift) / 2.0);
        rx_clk[n] = 1'b0;
        #((RX_PERIOD + drift) / 2.0);
        drift = drift + step;
        if (drift > drift_limit[n] || drift < -drift_limit[n]) begin
          step = -step;
        end
      end
    end
  end

  // RESETS
  logic core_arst_n;
  logic core_rst_n;
  logic rx_arst_n [LANES];
  logic rx_rst_n [LANES];

  reset_sync u_core_reset (
    .clk    (core_clk),
    .arst_n (core_arst_n),
    .rst_n  (core_rst_n)
  );

  for (genvar n = 0; n < LANES; n++) begin : g_rx_reset
    reset_sync u_reset (
      .clk    (rx_clk[n]),
      .arst_n (rx_arst_n[n]),
      .rst_n  (rx_rst_n[n])
    );
  end

  // DESIGN
  logic         rx_valid [LANES];
  logic [31:0]  rx_data [LANES];
  logic         rd_en;
  logic [131:0] rd_data;
  logic [3:0]   not_empty;
  logic         flush;
  logic [3:0]   flush_ack;
  logic [3:0]   dropping;
  logic [3:0]   overflow;
  logic         word_valid;
  logic         word_first;
  logic [127:0] word_data;
  logic         mismatch;

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    rx_channel u_rx (
      .rx_clk     (rx_clk[n]),
      .rx_rst_n   (rx_rst_n[n]),
      .rx_valid   (rx_valid[n]),
      .rx_data    (rx_data[n]),
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .rd_en      (rd_en),
      .rd_data    (rd_data[33*n +: 33]),
      .not_empty  (not_empty[n]),
      .flush      (flush),
      .flush_ack  (flush_ack[n]),
      .dropping   (dropping[n]),
      .overflow   (overflow[n])
    );
  end

  rx_deskew u_deskew (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .not_empty  (not_empty),
    .rd_data    (rd_data),
    .rd_en      (rd_en),
    .word_valid (word_valid),
    .word_first (word_first),
    .word_data  (word_data),
    .mismatch   (mismatch),
    .flush      (flush)
  );

  // ERRORS
  int errors;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.0f ps: %s", $realtime, message);
  endtask

  // MEDIA
  // Each lane launches a beat on an rx_clk edge. Its pins change 200 ps later and hold the beat from 500 ps after
  // that edge to 200 ps after the next one, where the pin register captures it.
  beat_t send_queue [LANES][$];
  beat_t expect_queue [LANES][$];
  int    slip_lane;    // +slip: lane 1 loses one beat, a bad input for the checks
  int    slip_beat;
  int    bubble_count [LANES];
  int    launched [LANES];

  for (genvar n = 0; n < LANES; n++) begin : g_media
    initial begin
      rx_valid[n] = 1'b0;
      rx_data[n] = '0;
    end

    always @(posedge rx_clk[n]) begin
      beat_t beat;
      bit    send;
      real   edge_time;
      edge_time = $realtime;
      send = 1'b0;
      if (send_queue[n].size() > 0 && send_queue[n][0].not_before <= edge_time) begin
        if (send_queue[n][0].first) begin
          bubble_count[n] = 0;
        end
        if (bubbles && !send_queue[n][0].first && bubble_count[n] < 2 && random_range(0, 31) == 0) begin
          bubble_count[n]++;
        end else begin
          beat = send_queue[n].pop_front();
          beat.launch = edge_time;
          send = 1'b1;
          launched[n]++;
          if (n == slip_lane && launched[n] == slip_beat) begin
            send = 1'b0;
          end else begin
            expect_queue[n].push_back(beat);
          end
        end
      end
      #200;
      rx_valid[n] = random_next() % 2 == 1;
      rx_data[n] = random_next();
      #300;
      rx_valid[n] = send;
      rx_data[n] = send ? beat.data : random_next();
    end
  end

  int stripe_count;

  task automatic issue_stripe(input logic [3:0] lanes);
    beat_t beat;
    stripe_count++;
    for (int n = 0; n < LANES; n++) begin
      if (lanes[n]) begin
        for (int i = 0; i < BEATS; i++) begin
          beat.data = random_next();
          beat.first = i == 0;
          beat.stripe = stripe_count;
          beat.index = i;
          beat.not_before = i == 0 ? $realtime + RX_PERIOD * random_range(0, 4) : 0.0;
          beat.launch = 0.0;
          send_queue[n].push_back(beat);
        end
      end
    end
  endtask

  task automatic run_traffic(input int count);
    for (int k = 0; k < count; k++) begin
      issue_stripe(4'hf);
      #(RX_PERIOD * (BEATS + random_range(gap_min, gap_max)));
    end
  endtask

  function automatic bit media_idle();
    for (int n = 0; n < LANES; n++) begin
      if (send_queue[n].size() > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_media_idle();
    while (!media_idle()) begin
      @(posedge core_clk);
    end
    #(RX_PERIOD * 4);
  endtask

  task automatic wait_drained();
    int cycles;
    wait_media_idle();
    cycles = 0;
    while (expect_queue[0].size() + expect_queue[1].size() + expect_queue[2].size() + expect_queue[3].size() > 0) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > 200) begin
        fail($sformatf("beats never left the receive path: %0d %0d %0d %0d", expect_queue[0].size(),
                       expect_queue[1].size(), expect_queue[2].size(), expect_queue[3].size()));
        break;
      end
    end
  endtask

  // WORD CHECK
  bit  checking;
  bit  quiet;          // no dropping, overflow or mismatch expected
  bit  in_flush;
  int  words_checked;
  int  words_unchecked;
  int  mismatches;
  real worst_latency;
  real best_latency;

  always @(negedge core_clk) begin
    beat_t beat [LANES];
    real   latest;
    real   latency;
    if (mismatch) begin
      mismatches++;
    end
    if (quiet && (|dropping || |overflow || mismatch)) begin
      fail($sformatf("dropping %b overflow %b mismatch %b in steady traffic", dropping, overflow, mismatch));
    end
    if (in_flush && word_valid) begin
      fail("word out of the deskew during a flush");
    end
    if (word_valid && mismatch) begin
      fail("word_valid and mismatch together");
    end
    if (word_valid && !checking) begin
      words_unchecked++;
    end
    if (word_valid && checking) begin
      latest = 0.0;
      for (int n = 0; n < LANES; n++) begin
        if (expect_queue[n].size() == 0) begin
          fail($sformatf("word with no beat sent on lane %0d", n));
          beat[n].data = 'x;
          beat[n].first = 1'b0;
          beat[n].stripe = -1;
          beat[n].index = -1;
          beat[n].launch = 0.0;
        end else begin
          beat[n] = expect_queue[n].pop_front();
        end
        if (beat[n].launch > latest) begin
          latest = beat[n].launch;
        end
        if (word_data[32*n +: 32] !== beat[n].data) begin
          fail($sformatf("lane %0d data %h, expected %h", n, word_data[32*n +: 32], beat[n].data));
        end
        if (beat[n].stripe != beat[0].stripe || beat[n].index != beat[0].index) begin
          fail($sformatf("lane %0d carries beat %0d of stripe %0d beside beat %0d of stripe %0d on lane 0", n,
                         beat[n].index, beat[n].stripe, beat[0].index, beat[0].stripe));
        end
        if (word_first !== beat[n].first) begin
          fail($sformatf("lane %0d first mark %b, expected %b", n, word_first, beat[n].first));
        end
      end
      latency = last_core_edge - latest;
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
      if (latency < best_latency) begin
        best_latency = latency;
      end
      words_checked++;
    end
  end

  // FLUSH HANDSHAKE
  int flush_count;
  int worst_ack_cycles;

  task automatic do_flush(input bit first_cycle);
    int cycles;
    checking = 1'b0;
    quiet = 1'b0;
    if (!first_cycle) begin
      @(posedge core_clk);
    end
    #(DRIVE_DELAY);
    flush = 1'b1;
    @(posedge core_clk);
    in_flush = 1'b1;
    cycles = 1;
    while (flush_ack != 4'hf) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > 400) begin
        fail($sformatf("flush_ack %b after 400 cycles", flush_ack));
        break;
      end
    end
    if (cycles > worst_ack_cycles) begin
      worst_ack_cycles = cycles;
    end
    @(negedge core_clk);
    if (|dropping || |overflow) begin
      fail($sformatf("flush acknowledged with dropping %b overflow %b", dropping, overflow));
    end
    wait_media_idle();
    @(posedge core_clk);
    #(DRIVE_DELAY);
    flush = 1'b0;
    cycles = 0;
    while (flush_ack != 4'h0) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > 400) begin
        fail($sformatf("flush_ack %b stays up", flush_ack));
        break;
      end
    end
    @(posedge core_clk);
    in_flush = 1'b0;
    for (int n = 0; n < LANES; n++) begin
      expect_queue[n].delete();
    end
    flush_count++;
    checking = 1'b1;
    quiet = 1'b1;
  endtask

  // DIRECTED CASES
  task automatic case_rx_reset();
    int lane;
    lane = random_range(0, LANES - 1);
    run_traffic(10);
    issue_stripe(4'hf);
    #(RX_PERIOD * random_range(8, 14));
    checking = 1'b0;
    quiet = 1'b0;
    rx_arst_n[lane] = 1'b0;
    $display("rx reset of lane %0d at %0.0f ps", lane, $realtime);
    repeat (8) @(posedge core_clk);
    if (dropping != 4'h1 << lane) begin
      fail($sformatf("dropping %b after the rx reset of lane %0d", dropping, lane));
    end
    #(RX_PERIOD * random_range(4, 12));
    rx_arst_n[lane] = 1'b1;

    // first cycle after the reset: the beat on the pins must be dropped
    @(posedge rx_rst_n[lane]);
    if (rx_valid[lane] !== 1'b1) begin
      fail("no beat on the pins in the first cycle after the rx reset");
    end
    repeat (6) @(posedge core_clk);
    while (!media_idle()) begin
      @(negedge core_clk);
      if (not_empty[lane] || dropping != 4'h1 << lane) begin
        fail($sformatf("lane %0d took a beat while dropping (not_empty %b dropping %b)", lane, not_empty, dropping));
      end
    end
    do_flush(1'b0);
    run_traffic(10);
  endtask

  task automatic case_core_reset();
    run_traffic(10);
    issue_stripe(4'hf);
    #(RX_PERIOD * random_range(8, 14));
    checking = 1'b0;
    quiet = 1'b0;
    core_arst_n = 1'b0;
    $display("core reset at %0.0f ps", $realtime);
    repeat (random_range(4, 12)) begin
      @(negedge core_clk);
      if (word_valid || mismatch || rd_en || |flush_ack) begin
        fail("receive outputs active during a core reset");
      end
    end
    core_arst_n = 1'b1;
    @(posedge core_rst_n);
    repeat (6) @(posedge core_clk);
    while (!media_idle()) begin
      @(negedge core_clk);
      if (word_valid || |not_empty || dropping != 4'hf) begin
        fail($sformatf("beat taken after a core reset (not_empty %b dropping %b)", not_empty, dropping));
      end
    end
    do_flush(1'b0);
    run_traffic(10);
    wait_drained();

    // a second core reset, with the flush raised in the first cycle after it ends
    checking = 1'b0;
    quiet = 1'b0;
    core_arst_n = 1'b0;
    repeat (5) @(posedge core_clk);
    core_arst_n = 1'b1;
    @(posedge core_rst_n);
    do_flush(1'b1);
    run_traffic(10);
  endtask

  task automatic case_flush();
    run_traffic(10);
    issue_stripe(4'hf);
    #(RX_PERIOD * random_range(5, 30));
    $display("flush in mid-stripe at %0.0f ps", $realtime);
    do_flush(1'b0);
    run_traffic(10);
    issue_stripe(4'hf);
    #(RX_PERIOD * 10);
    do_flush(1'b0);
    run_traffic(10);
  endtask

  task automatic case_overflow();
    int cycles;
    run_traffic(5);
    wait_drained();
    quiet = 1'b0;
    issue_stripe(4'h1);
    cycles = 0;
    while (!overflow[0]) begin
      @(negedge core_clk);
      cycles++;
      if (word_valid || |overflow[3:1] || |dropping) begin
        fail($sformatf("overflow of lane 0 disturbed others: overflow %b dropping %b", overflow, dropping));
      end
      if (cycles > 200) begin
        fail("lane 0 never overflowed");
        break;
      end
    end
    $display("lane 0 overflow after %0d core cycles", cycles);
    do_flush(1'b0);
    run_traffic(10);
  endtask

  // An overflow drops beats that the beat counter still counts, so the first marks of the next stripe disagree.
  task automatic case_mismatch();
    int pulses_before;
    run_traffic(5);
    wait_drained();
    pulses_before = mismatches;
    checking = 1'b0;
    quiet = 1'b0;
    issue_stripe(4'h1);
    wait_media_idle();
    run_traffic(3);
    wait_media_idle();
    repeat (40) @(posedge core_clk);
    if (mismatches == pulses_before) begin
      fail("beats lost on lane 0 gave no mismatch");
    end
    $display("beats lost on lane 0 gave %0d mismatch pulses", mismatches - pulses_before);
    do_flush(1'b0);
    run_traffic(10);
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "latency";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("stripes=%d", stripes)) begin
      stripes = 2000;
    end
    if (!$value$plusargs("gap_min=%d", gap_min)) begin
      gap_min = 0;
    end
    if (!$value$plusargs("gap_max=%d", gap_max)) begin
      gap_max = 8;
    end
    if (!$value$plusargs("limit_cycles=%f", limit_cycles)) begin
      limit_cycles = 9.0;
    end
    bubbles = $test$plusargs("bubbles");
    slip_lane = $test$plusargs("slip") ? 1 : -1;
    slip_beat = 1000;
    rng_state = seed * 32'h9e3779b9 + 32'h6d2b79f5;
    for (int n = 0; n < LANES; n++) begin
      rx_phase[n] = random_real(0.0, RX_PERIOD);
      drift_limit[n] = random_real(2.0, 4.0);
      drift_step[n] = random_real(0.015, 0.04);
      rx_arst_n[n] = 1'b0;
      send_queue[n].delete();
      expect_queue[n].delete();
      launched[n] = 0;
    end
    $display("test %s seed %0d phases %0.0f %0.0f %0.0f %0.0f ps", test_name, seed, rx_phase[0], rx_phase[1],
             rx_phase[2], rx_phase[3]);
    $display("drift %0.2f %0.2f %0.2f %0.2f ps, steps %0.3f %0.3f %0.3f %0.3f ps", drift_limit[0], drift_limit[1],
             drift_limit[2], drift_limit[3], drift_step[0], drift_step[1], drift_step[2], drift_step[3]);
    $display("traffic %0d stripes, gaps %0d to %0d beats, bubbles %0d", stripes, gap_min, gap_max, bubbles);
    core_arst_n = 1'b0;
    flush = 1'b0;
    checking = 1'b0;
    quiet = 1'b0;
    in_flush = 1'b0;
    worst_latency = 0.0;
    best_latency = 1.0e9;
    setup_done = 1'b1;

    // power-up: resets released apart, flush in the first cycle after the core reset ends
    #20000;
    for (int n = 0; n < LANES; n++) begin
      rx_arst_n[n] = 1'b1;
      #(random_real(0.0, 3000.0));
    end
    core_arst_n = 1'b1;
    @(posedge core_rst_n);
    if (dropping != 4'hf) begin
      fail($sformatf("dropping %b after power-up, expected all lanes", dropping));
    end
    do_flush(1'b1);

    case (test_name)
      "latency": run_traffic(stripes);
      "rx_reset": case_rx_reset();
      "core_reset": case_core_reset();
      "flush": case_flush();
      "overflow": case_overflow();
      "mismatch": case_mismatch();
      default: fail({"unknown test ", test_name});
    endcase
    wait_drained();

    // REPORT
    $display("words checked %0d, unchecked %0d, flushes %0d, worst flush_ack %0d cycles, mismatch pulses %0d",
             words_checked, words_unchecked, flush_count, worst_ack_cycles, mismatches);
    if (words_checked == 0) begin
      fail("no word was checked");
    end
    $display("FIGURE rx_latency_min_cycles %0.2f", best_latency / CORE_PERIOD);
    $display("FIGURE rx_latency_cycles %0.2f", worst_latency / CORE_PERIOD);
    $display("FIGURE rx_latency_bound_cycles %0.2f", (worst_latency + CROSSING_ALLOWANCE) / CORE_PERIOD);
    if (test_name == "latency" && worst_latency - best_latency < 0.85 * CORE_PERIOD) begin
      fail($sformatf("phase sweep covered only %0.0f ps of the core period", worst_latency - best_latency));
    end
    if ((worst_latency + CROSSING_ALLOWANCE) / CORE_PERIOD > limit_cycles) begin
      $display("RX LATENCY FAIL: bound %0.2f cycles over the limit of %0.2f",
               (worst_latency + CROSSING_ALLOWANCE) / CORE_PERIOD, limit_cycles);
      $fatal(1, "receive latency over its limit");
    end
    if (errors > 0) begin
      $display("RX LATENCY FAIL: %0d errors", errors);
      $fatal(1, "receive bench errors");
    end
    $display("RX LATENCY PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #5.0e9;
    $display("RX LATENCY FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
