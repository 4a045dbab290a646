  // Runs of the Pawnee-RAS testbench, included into module pawnee_ras_tb.

  // Window of receive reset delays after a framing error's last beat, at CHIEN_PAR 8
  localparam int FRAMING_MEET_FIRST = 170;
  localparam int FRAMING_MEET_LAST = 175;

  // RUN SETTINGS
  function automatic void configure_test();
    case (test_name)
      "workload": begin
        rx_period_ps = '{1249, 1248, 1247, 1249};
        rx_skew_beats = '{0, 4, 2, 1};
        latency_ps = 140_000;
        host_percent = 20;
        walk_strict = 1'b1;
        watchdog_ps = 80_000_000;
      end
      "correct": begin
        rx_skew_beats = '{2, 0, 1, 4};
        ready_low_percent = 25;
        gap_percent = 10;
        host_percent = 5;
        walk_strict = 1'b1;
        watchdog_ps = 120_000_000;
      end
      "rebuild", "zeros", "retire": begin
        if (test_name == "rebuild") rx_skew_beats = '{4, 1, 0, 2};
        if (test_name == "zeros") rx_skew_beats = '{1, 2, 4, 0};
        ready_low_percent = 10;
        walk_strict = 1'b1;
        watchdog_ps = 150_000_000;
      end
      "hostwrite": begin
        ready_low_percent = 10;
        host_percent = 8;
        strict_writes = 1'b0;
        reads_again_only_after_go = 1'b1;
        watchdog_ps = 150_000_000;
      end
      "recovery": begin
        walk_strict = 1'b1;
        watchdog_ps = 150_000_000;
      end
      "resets": begin
        strict_writes = 1'b0;
        host_percent = 20;
        watchdog_ps = 200_000_000;
      end
      "apb": begin
        watchdog_ps = 400_000_000;
      end
      "compare": begin
        rx_skew_beats = '{3, 1, 0, 2};
        ready_low_percent = 10;
        walk_strict = 1'b1;
        watchdog_ps = 100_000_000;
      end
      "drains": begin
        rx_skew_beats = '{0, 4, 2, 1};
        latency_ps = 100_000;
        strict_writes = 1'b0;
        watchdog_ps = 100_000_000;
      end
      "backlog": begin
        latency_ps = 60_000;
        walk_strict = 1'b1;
        watchdog_ps = 40_000_000;
      end
      default: ;
    endcase
  endfunction

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "correct": test_correct();
      "rebuild": test_rebuild();
      "zeros": test_zeros();
      "retire": test_retire();
      "hostwrite": test_hostwrite();
      "recovery": test_recovery();
      "resets": test_resets();
      "apb": begin
        test_apb();
        test_region_pass();
      end
      "compare": test_compare();
      "drains": test_drains();
      "backlog": test_backlog();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  function automatic logic [31:0] stripe_at(int region, int offset);
    return {region[7:0], offset[23:0]};
  endfunction

  // The offset that the walk reaches k stripes from now in a region
  function automatic int ahead(int region, int k);
    return (int_at(walk_next_offset, region, 0) + k) % region_size;
  endfunction

  function automatic logic [255:0] regions(int first, int last);
    logic [255:0] mask;
    mask = '0;
    for (int region = first; region <= last; region++) mask[region] = 1'b1;
    return mask;
  endfunction

  // WORKLOAD: clean stripes at full rate, with host requests to stripes that the walk never reaches. The range
  // wraps from region 254 to region 2, and region 0 inside it is disabled.
  task automatic test_workload();
    longint first_ps;
    longint last_ps;
    longint window;
    longint first_id;
    bring_up(254, 2, 256, regions(254, 255) | regions(1, 2));
    clear_expectations();
    patrol(1'b1);
    wait_reads(60);
    first_id = reads_taken - 1;
    first_ps = $time;
    window = 200;
    wait_reads(first_id + 1 + window);
    last_ps = $time;
    $display("FIGURE stripe_ns %0.2f", real'(last_ps - first_ps) / 1000.0 / real'(window));
    settle_and_check();
    if (go_count == 0) fail("no host request was answered go");
  endtask

  // CORRECT: correctable errors, drift rewrites at and above DRIFT, counters and log
  task automatic test_correct();
    logic [31:0] stripe;
    int line;
    logic [3:0] lanes;
    logic [3:0] lane_sets [6];
    int nth;
    lane_sets = '{4'b1111, 4'b0111, 4'b1110, 4'b0101, 4'b1010, 4'b1011};
    bring_up(1, 2, 64, regions(1, 2));
    clear_expectations();
    set_thresholds(4, 0);
    expect_register(THRESHOLDS, 32'h0000_0004);

    // Five codewords with each count from 1 to 8 among the first 100 stripes
    for (int k = 0; k < 40; k++) begin
      do begin
        stripe = stripe_at(1 + below(2), below(50));
        line = below(8);
      end while (plan_kind.exists(plan_key(stripe, line, 0)));
      plan(stripe, line, INJ_ERRORS, 1 + k % 8);
    end
    patrol(1'b1);
    wait_reads(100);
    settle_and_check();

    // First codeword A at DRIFT ahead of codeword B below it, so that only A is rewritten and logged with its own
    // count, on every codeword A of every slot. Then two to four lanes correcting codewords of one half in the same
    // stripe.
    for (int phase = 0; phase < 2; phase++) begin
      clear_counters();
      clear_expectations();
      for (int k = 2; k < 14; k++) begin
        for (int region = 1; region <= 2; region++) begin
          stripe = stripe_at(region, ahead(region, k));
          nth = int_of(stripe_reads, stripe, 0);
          if (phase == 0) begin
            plan(stripe, 2 * (k % 4), INJ_ERRORS, 4 + k % 3, nth, nth);
            plan(stripe, 2 * ((k + region) % 4) + 1, INJ_ERRORS, 1 + k % 3, nth, nth);
          end else begin
            lanes = lane_sets[(k + region) % 6];
            for (int lane = 0; lane < 4; lane++)
              if (lanes[lane]) plan(stripe, 2 * lane + k % 2, INJ_ERRORS, 2 + (lane + k) % 3, nth, nth);
          end
        end
      end
      patrol(1'b1);
      wait_reads(reads_taken + 30);
      settle_and_check();
    end

    // Lanes 2 and 3 correcting codewords of one half in the same stripe, 48 times in a row with one lone correction
    // between, so that the pair meets every place of the corrector's 48-entry queue
    clear_counters();
    clear_expectations();
    for (int k = 0; k < 49; k++) begin
      stripe = stripe_at(1 + k % 2, ahead(1 + k % 2, 2 + k / 2));
      nth = int_of(stripe_reads, stripe, 0);
      if (k == 24) begin
        plan(stripe, 0, INJ_ERRORS, 2, nth, nth);
      end else begin
        plan(stripe, 4 + k % 2, INJ_ERRORS, 1 + k % 3, nth, nth);
        plan(stripe, 6 + k % 2, INJ_ERRORS, 3 - k % 3, nth, nth);
      end
    end
    patrol(1'b1);
    wait_reads(reads_taken + 54);
    settle_and_check();

    // Every WRITE_LINE held 150 cycles at the port, so that finished stripes wait for their outcome while later
    // verdicts arrive: codeword B of lane 3 at DRIFT and another line below it in every stripe
    clear_counters();
    clear_expectations();
    for (int k = 2; k < 14; k++) begin
      for (int region = 1; region <= 2; region++) begin
        stripe = stripe_at(region, ahead(region, k));
        nth = int_of(stripe_reads, stripe, 0);
        plan(stripe, 7, INJ_ERRORS, 5, nth, nth);
        plan(stripe, (k + region) % 7, INJ_ERRORS, 1 + k % 3, nth, nth);
      end
    end
    ready_low_on_write = 1'b1;
    write_hold_beat = 2;
    write_hold_cycles = 150;
    patrol(1'b1);
    wait_reads(reads_taken + 30);
    settle_and_check();
    ready_low_on_write = 1'b0;

    // DRIFT = 8: only a count of 8 is rewritten
    clear_counters();
    clear_expectations();
    set_thresholds(8, 0);
    for (int k = 2; k < 12; k++) begin
      stripe = stripe_at(1, ahead(1, k));
      plan(stripe, k % 8, INJ_ERRORS, 7 + k % 2, int_of(stripe_reads, stripe, 0), int_of(stripe_reads, stripe, 0));
      stripe = stripe_at(2, ahead(2, k));
      plan(stripe, (k + 3) % 8, INJ_ERRORS, 8, int_of(stripe_reads, stripe, 0), int_of(stripe_reads, stripe, 0));
    end
    patrol(1'b1);
    wait_reads(reads_taken + 30);
    settle_and_check();

    // DRIFT = 0: nothing is rewritten
    clear_counters();
    clear_expectations();
    set_thresholds(0, 0);
    for (int k = 2; k < 12; k++) begin
      stripe = stripe_at(1, ahead(1, k));
      plan(stripe, 5, INJ_ERRORS, 8, int_of(stripe_reads, stripe, 0), int_of(stripe_reads, stripe, 0));
    end
    patrol(1'b1);
    wait_reads(reads_taken + 30);
    settle_and_check();
    if (writes_seen < 30) fail($sformatf("only %0d drift rewrites in the whole run", writes_seen));

    // Eight errors whose locator reaches degree 8 one iteration before the last, so that only the last discrepancy
    // takes its top term. Random positions seldom give such a codeword, so fixed patterns are read, one on each line.
    clear_counters();
    clear_expectations();
    set_thresholds(4, 0);
    for (int k = 0; k < 8; k++) begin
      stripe = stripe_at(1 + k % 2, ahead(1 + k % 2, 2 + k / 2));
      nth = int_of(stripe_reads, stripe, 0);
      plan(stripe, k, INJ_EARLY_DEGREE, k, nth, nth);
    end
    patrol(1'b1);
    wait_reads(reads_taken + 16);
    settle_and_check();
    if (expect_counter[C_DRIFT] != 8) fail("bench error: the early degree patterns were not all planned as rewrites");
  endtask

  // REBUILD: uncorrectable codewords, a failed die on codeword A of one lane, stripes lost
  task automatic test_rebuild();
    int first_offset;
    logic [31:0] stripe;
    logic [31:0] value;
    int lane;
    int line;
    int other;
    longint first_id;
    longint start;
    bring_up(3, 4, 256, regions(3, 4));
    clear_expectations();
    set_thresholds(4, 0);

    // Offsets 0 to 39 of both regions: 9- and 12-error codewords, garbage, and two or three lost
    for (int k = 0; k < 18; k++) begin
      stripe = stripe_at(3 + k % 2, 2 * k + 1);
      line = below(8);
      if (k < 8) plan(stripe, line, INJ_UNCORRECTABLE, k);
      else if (k < 12) begin
        plan(stripe, line, INJ_UNCORRECTABLE, k);
        plan(stripe, (line + 3) % 8, INJ_ERRORS, 2);
      end else if (k < 15) begin
        plan(stripe, line, INJ_UNCORRECTABLE, k);
        plan(stripe, (line + 5) % 8, INJ_ERRORS, 5);
      end else begin
        // Lost codewords in different lanes, so none of these is a framing error
        plan(stripe, 0, INJ_UNCORRECTABLE, 1);
        plan(stripe, 3, INJ_UNCORRECTABLE, 2);
        if (k == 17) plan(stripe, 5, INJ_UNCORRECTABLE, 3);
      end
    end
    patrol(1'b1);
    wait_reads(80);
    settle_and_check();

    // Failed die on codeword A of one lane: every stripe is rebuilt, and codeword B of the lane stays alive. Once on
    // lane 2 or 3 and once on lane 0 or 1, so that the rebuild's patches into a lane's buffer meet the corrector's
    // patches of codeword B on either side of the chip.
    for (int pass = 0; pass < 2; pass++) begin
      clear_counters();
      clear_expectations();
      lane = pass == 0 ? 2 + below(2) : below(2);
      set_failed_die(8'(1 << (2 * lane)));
      // The first pass planned offsets that it did not reach, for another failed die
      plan_kind.delete();
      plan_param.delete();
      first_offset = ahead(3, 2) > ahead(4, 2) ? ahead(3, 2) : ahead(4, 2);
      for (int offset = first_offset; offset < first_offset + 12; offset++) begin
        for (int region = 3; region <= 4; region++) begin
          stripe = stripe_at(region, offset);
          case (offset % 5)
            0: begin
              plan(stripe, 2 * lane, INJ_UNCORRECTABLE, 12 + region);
              plan(stripe, 2 * lane + 1, INJ_ERRORS, 4);
            end
            1: plan(stripe, 2 * lane + 1, INJ_ERRORS, 5);
            2: begin
              plan(stripe, 2 * lane, INJ_ZEROS, 0);
              plan(stripe, 2 * lane + 1, INJ_ERRORS, 7);
            end
            3: begin
              other = (2 * lane + 2 + region) % 8;
              plan(stripe, other, INJ_ERRORS, 3);
            end
            default: plan(stripe, 2 * lane + 1, INJ_ERRORS, 6);
          endcase
        end
      end
      plan(stripe_at(3, first_offset + 7), 2 * lane + 1, INJ_UNCORRECTABLE, 4);
      plan(stripe_at(4, first_offset + 8), (2 * lane + 4) % 8, INJ_UNCORRECTABLE, 5);
      // Every stripe logs one or two events now, so the phase stays inside the 32 events of the log
      patrol(1'b1);
      wait_reads(reads_taken + 16);
      settle_and_check();
      set_failed_die(8'h00);
    end

    // A lost codeword in a quiet stretch, so that its verdict is the corrector's last when its slot takes the next
    // stripe, which has a correctable codeword on the same line: that line must wait for its own verdict
    clear_counters();
    clear_expectations();
    plan_kind.delete();
    plan_param.delete();
    follow_on = 1'b1;
    follow_count = 0;
    for (int k = 0; k < 3; k++) plan(stripe_at(3, ahead(3, 2 + 8 * k)), 1 + 3 * k, INJ_UNCORRECTABLE, 2 * k);
    patrol(1'b1);
    wait_reads(reads_taken + 56);
    settle_and_check();
    follow_on = 1'b0;
    if (follow_count != 3) fail($sformatf("bench error: %0d of 3 lost codewords were followed in their slot", follow_count));

    // A rebuild region with a failed die, so that every stripe is rebuilt and the slots' outcomes come faster than
    // the rebuild unit settles them. cmd_ready is high throughout, and each stripe gets a held host write from its
    // READ_STRIPE on. Each must be settled, and its write let go, within the hold bound H.
    clear_counters();
    clear_expectations();
    counter_known[C_DROPPED] = 1'b0;
    plan_kind.delete();
    plan_param.delete();
    program_walk(151, 151, 4096, regions(151, 151), regions(151, 151));
    set_failed_die(8'h02);
    ready_low_percent = 0;
    release_check = 1'b1;
    first_id = reads_taken;
    patrol(1'b1);
    wait_reads(first_id + 64);
    patrol(1'b0);
    wait_idle();
    start = core_cycle;
    while (host_queue.size() > 0) begin
      @(negedge core_clk);
      if (core_cycle - start > 2000) fail("held host writes of rebuild stripes still waiting 2000 cycles after the engine went idle");
    end
    wait_core_cycles(10);
    release_check = 1'b0;
    check_hold_bounds();
    for (longint id = first_id; id < reads_taken; id++)
      if (value_of(go_request_cycle, read_stripe_of[id], -1) < read_taken_cycle[id])
        fail($sformatf("the held write of rebuild stripe %h was never let go", read_stripe_of[id]));
    if (releases_seen < 64) fail($sformatf("bench error: only %0d rebuild stripes settled", releases_seen));
    $display("rebuild: %0d stripes released, %0d cycles or more inside their hold bound", releases_seen, release_margin);
    check_writes_done();
    check_counters();

    // The log filled with REBUILT events, which the earlier phases check, so it is emptied unread
    apb_read(LOG_TAIL, value);
    apb_write(LOG_HEAD, {27'd0, value[4:0]});
    apb_write(IRQ_STATUS, 32'hFF);
    set_failed_die(8'h00);
  endtask

  // ZEROS: a die that returns zeros, miscorrections and stale parity give a parity mismatch and no write
  task automatic test_zeros();
    logic [31:0] stripe;
    int line;
    bring_up(5, 5, 256, regions(5, 5));
    clear_expectations();
    set_thresholds(4, 0);
    for (int offset = 0; offset < 60; offset++) begin
      stripe = stripe_at(5, offset);
      line = below(8);
      case (offset % 10)
        0: begin
          // Second review case 2: a corrected line at DRIFT must not be written when the residue stays nonzero
          plan(stripe, line, INJ_ZEROS, 0);
          plan(stripe, (line + 1 + below(7)) % 8, INJ_ERRORS, 5);
        end
        2: plan(stripe, line, INJ_ZEROS, 0);
        4: plan(stripe, line, INJ_WRONG, offset % 20 == 4 ? 3 : 6);
        6: plan(stripe, 7, INJ_WRONG, 0);
        8: plan(stripe, line, INJ_ERRORS, 4 + below(5));
        default: ;
      endcase
    end
    patrol(1'b1);
    wait_reads(64);
    settle_and_check();
  endtask

  task automatic find_map_entry(input logic [31:0] stripe, output logic [63:0] entry, output bit found);
    logic [63:0] way;
    found = 1'b0;
    entry = '0;
    for (int memory = MEMORY_WAY0; memory <= MEMORY_WAY1; memory++) begin
      memory_read(memory, int'(stripe[7:0]), way);
      if (way[63] && way[62:39] == stripe[31:8]) begin
        if (found) fail($sformatf("stripe %h has a map entry in both ways", stripe));
        entry = way;
        found = 1'b1;
      end
    end
  endtask

  // RETIRE: retirement with a spare copy, substitution, rebuild beside a retired line, overflows, full log
  task automatic test_retire();
    logic [31:0] first;
    logic [31:0] twice;
    logic [31:0] full_set;
    logic [31:0] last_spare;
    logic [31:0] no_spare;
    logic [31:0] stripe;
    logic [63:0] entry;
    logic [31:0] value;
    bit found;
    int pass_reads;
    int line;
    int other;
    bring_up(6, 8, 16, regions(6, 8));
    clear_expectations();
    set_thresholds(0, 5);
    set_spares(100, 103);
    first = stripe_at(6, 2);
    twice = stripe_at(7, 3);
    full_set = stripe_at(8, 5);
    last_spare = stripe_at(6, 9);
    no_spare = stripe_at(7, 11);
    pass_reads = 48;

    // Fill both ways of set 5 with other stripes, so a retirement there overflows
    memory_write(MEMORY_WAY0, 5, {1'b1, 24'h400000, 8'h00, 1'b0, 3'd0, 27'd0});
    memory_write(MEMORY_WAY1, 5, {1'b1, 24'h410000, 8'h00, 1'b0, 3'd0, 27'd0});
    map_set_used[5] = 2;

    // Pass 0
    plan(first, 2, INJ_ERRORS, 6, 0, 0);
    plan(twice, 4, INJ_UNCORRECTABLE, 6, 0, 1);
    plan(full_set, 1, INJ_ERRORS, 6, 0, 0);
    // Pass 1: a die failure beside the retired line, and errors on the line read from the spare
    plan(first, 5, INJ_UNCORRECTABLE, 13, 1, 1);
    plan(first, 2, INJ_ERRORS, 3, 1, 1);
    plan(last_spare, 0, INJ_ERRORS, 7, 1, 1);
    // Pass 2: a second retirement in one stripe, and one with no spare left
    plan(first, 4, INJ_ERRORS, 6, 2, 2);
    plan(no_spare, 6, INJ_ERRORS, 5, 2, 2);

    patrol(1'b1);
    wait_reads(3 * pass_reads);
    settle_and_check();
    expect_register(SPARE_NEXT, 32'd103);
    if (spare_copies_seen != 3) fail($sformatf("%0d retirement copies, expected 3", spare_copies_seen));

    if (spare_of[first] != 27'd100) fail($sformatf("the first retirement went to spare %0d", spare_of[first]));
    find_map_entry(first, entry, found);
    if (!found || !entry[30] || entry[29:27] != 3'd2 || entry[26:0] != spare_of[first] || !entry[31 + 5])
      fail($sformatf("map entry of stripe %h is %h", first, entry));
    find_map_entry(twice, entry, found);
    if (!found || !entry[30] || entry[29:27] != 3'd4 || entry[26:0] != spare_of[twice] || !entry[31 + 4])
      fail($sformatf("map entry of stripe %h is %h", twice, entry));
    find_map_entry(full_set, entry, found);
    if (found) fail($sformatf("stripe %h got a map entry in a full set", full_set));

    // A full log: 36 parity mismatches in a fresh region, 32 kept, 4 counted as dropped
    clear_counters();
    clear_expectations();
    program_walk(9, 9, 64, regions(9, 9), '0);
    for (int k = 0; k < 36; k++) plan(stripe_at(9, k), 1 + k % 6, INJ_ZEROS, 0);
    patrol(1'b1);
    wait_reads(reads_taken + 40);
    patrol(1'b0);
    wait_idle();
    apb_read(STATUS, value);
    if (!value[2]) fail($sformatf("STATUS %h does not show LOG_FULL", value));
    expect_register(LOG_TAIL, 32'h2000, 32'h3F00);
    expect_count(C_DROPPED, 4);
    expect_irq[6] = 1'b1;
    check_counters();
    drain_log(1'b0);
    if (expected_events.size() != 4) fail($sformatf("%0d mismatch events were neither logged nor dropped", expected_events.size() - 4));
    apb_read(STATUS, value);
    if (value[2]) fail("LOG_FULL still set after the log was read");
    check_irq();

    // Two lines at RETIRE in one check, in six stripes, and a line lost a second time beside a line at RETIRE, in
    // two more. One line of each is retired and the other is a retirement overflow, with its event, count and
    // interrupt. RETIRE_OVERFLOW is the only interrupt enabled.
    run_init();
    program_walk(252, 252, 64, regions(252, 252), '0);
    walk_strict = 1'b1;
    set_thresholds(0, 1);
    set_spares(700, 1700);
    apb_write(IRQ_ENABLE, 32'h08);
    irq_enable_model = 8'h08;
    clear_counters();
    clear_expectations();
    for (int k = 0; k < 8; k++) begin
      stripe = stripe_at(252, 2 + k + k / 6 * 2);
      line = below(8);
      other = (line + 1 + below(7)) % 8;
      if (k >= 6) begin
        memory_write(MEMORY_WAY0, int'(stripe[7:0]), {1'b1, stripe[31:8], 8'(1 << line), 1'b0, 3'd0, 27'd0});
        allocate_entry(stripe);
        map_lost[stripe] = 8'(1 << line);
        plan(stripe, line, INJ_UNCORRECTABLE, below(16));
      end else begin
        plan(stripe, line, INJ_ERRORS, 1 + below(8));
      end
      plan(stripe, other, INJ_ERRORS, 1 + below(8));
    end
    patrol(1'b1);
    wait_reads(reads_taken + 14);
    patrol(1'b0);
    wait_idle();
    if (expect_counter[C_OVERFLOWS] != 8) fail("bench error: the stripes with two lines due were not all planned as overflows");
    apb_read(COUNTERS + 4 * C_OVERFLOWS, value);
    if (longint'(value) != expect_counter[C_OVERFLOWS])
      fail($sformatf("RETIRE_OVERFLOWS reads %0d after %0d stripes with two lines due for retirement in one check, expected %0d: the second line must be logged as a retirement overflow",
                     value, expect_counter[C_OVERFLOWS], expect_counter[C_OVERFLOWS]));
    apb_read(IRQ_STATUS, value);
    repeat (4) @(negedge apb_clk);
    if (!value[3] || !ras_irq)
      fail($sformatf("IRQ_STATUS %h and ras_irq %0d after retirement overflows, with RETIRE_OVERFLOW enabled", value, ras_irq));
    settle_and_check();
    expect_register(SPARE_NEXT, 32'd708);
  endtask

  // HOSTWRITE: the hold port against patrol reads, rewrites, rebuilds and allocation
  // A request for one stripe in every cycle, as two held host writes that retry in alternate cycles, until every
  // write of the stripe's outcome has been taken.
  // Patrol stripe (counterexample 2): drift rewrites of two lines, the first held on its last beat so that the
  // second follows it at once, and the requests start when the first header shows, so none of them is a go.
  // Rebuild stripe (counterexample 1): the requests start ahead of the read, and the held requests must not keep
  // the rebuilt line from being written.
  task automatic repeat_while_written(input int region, input int distance, input bit patrol_pair);
    logic [31:0] target;
    longint start;
    int k;
    k = distance;
    if (!patrol_pair) while (ahead(region, k) % 4 != 1) k++;
    target = stripe_at(region, ahead(region, k));
    if (int_of(stripe_reads, {32'd0, target}, 0) > 0) fail($sformatf("bench error: stripe %h was read already", target));
    if (trace) note($sformatf("cycle %0d requests in every cycle for stripe %h", core_cycle, target));
    if (patrol_pair) begin
      plan(target, (host_line_of(target) + 2) % 8, INJ_ERRORS, 6, 0, 9);
      ready_low_on_write = 1'b1;
      write_hold_beat = 3;
      write_hold_cycles = 200;
      last_beat_hold_cycles = 8;
      start = core_cycle;
      while (!(open_packet && open_packet_stripe == target)) begin
        @(negedge core_clk);
        if (core_cycle - start > 20_000) fail($sformatf("no WRITE_LINE of stripe %h", target));
      end
    end
    repeat_stripe = target;
    repeat_on = 1'b1;
    start = core_cycle;
    while (int_of(stripe_reads, {32'd0, target}, 0) == 0 || mask_of(writes_allowed, target) != 0 ||
           open_packet && open_packet_stripe == target) begin
      if (patrol_pair && value_of(go_request_cycle, target, -1) >= start) break;
      @(negedge core_clk);
      if (core_cycle - start > 20_000)
        fail($sformatf("the writes of stripe %h (lines %b) never came while a request for it was held in every cycle",
                       target, mask_of(writes_allowed, target)));
    end
    repeat_on = 1'b0;
    ready_low_on_write = 1'b0;
    last_beat_hold_cycles = 0;
    if (trace) note($sformatf("cycle %0d stripe %h: %0d WRITE_LINEs, last go for the request of cycle %0d", core_cycle,
                              target, value_of(writes_of_stripe, target, 0), value_of(go_request_cycle, target, -1)));
  endtask

  task automatic test_hostwrite();
    logic [31:0] value;
    logic [31:0] dropped;
    logic [31:0] retired;
    logic [31:0] slow;
    logic [63:0] entry;
    bit found;
    longint start;
    longint go_cycle;
    longint latency_before;
    int reads_before;
    int hold_phase_reads;
    int host_before;
    longint back_to_back_before;
    bring_up(10, 11, 256, regions(10, 11), regions(11, 11));
    clear_expectations();
    set_thresholds(4, 0);

    // SETTLE floor
    apb_write(SETTLE, 32'd0);
    expect_register(SETTLE, 32'd8);
    apb_write(SETTLE, 32'd7);
    expect_register(SETTLE, 32'd8);
    apb_write(SETTLE, 32'h0000_0105);
    apb_write(SETTLE, 32'h0000_0000, 4'b0010);
    expect_register(SETTLE, 32'd8);
    apb_write(SETTLE, 32'd12);
    expect_register(SETTLE, 32'd12);
    apb_write(SETTLE, 32'd8);

    // Drifted host line on every read, so a stale rewrite would carry old data; some rebuilds in the rebuild region
    for (int offset = 0; offset < 256; offset++) begin
      plan(stripe_at(10, offset), host_line_of(stripe_at(10, offset)), INJ_ERRORS, 5, 0, 9);
      plan(stripe_at(11, offset), host_line_of(stripe_at(11, offset)), INJ_ERRORS, 4 + offset % 3, 0, 9);
      if (offset % 4 == 1)
        plan(stripe_at(11, offset), (host_line_of(stripe_at(11, offset)) + 3) % 8, INJ_UNCORRECTABLE, offset % 8, 0, 0);
    end
    tolerated_kinds[EV_DRIFT] = 1;
    tolerated_kinds[EV_REBUILT] = 1;
    tolerated_kinds[EV_SKIP] = 1;
    for (int index = 0; index < COUNTER_COUNT; index++) counter_known[index] = 1'b0;
    host_pick_walk = 1'b1;
    patrol(1'b1);

    // Races with reads and rewrites
    wait_reads(100);
    // cmd_ready held low during rewrites while host requests hammer the stripe
    ready_low_on_write = 1'b1;
    write_hold_cycles = 30;
    for (int k = 0; k < 12; k++) begin
      write_hold_beat = below(6);
      write_hold_cycles = 5 + below(40);
      hold_phase_reads = int'(reads_taken) + 8;
      wait_reads(hold_phase_reads);
    end
    ready_low_on_write = 1'b0;
    // Host writes enqueued as late as allowed, aimed just ahead of the walk
    host_delay_fixed = 1'b1;
    wait_reads(reads_taken + 120);
    host_delay_fixed = 1'b0;
    wait_reads(reads_taken + 60);

    // Lock model counterexamples, with the random requests paused
    host_before = host_percent;
    host_percent = 0;
    back_to_back_before = writes_back_to_back;
    for (int k = 0; k < 3; k++) repeat_while_written(10, 8 + 4 * k, 1'b1);
    for (int k = 0; k < 2; k++) repeat_while_written(11, 8 + 4 * k, 1'b0);
    if (writes_back_to_back == back_to_back_before)
      fail("no two rewrites of one stripe followed each other at the port, so counterexample 2 was not driven");
    host_percent = host_before;
    wait_reads(reads_taken + 10);

    patrol(1'b0);
    wait_idle();
    check_overwrites();
    foreach (stripe_reads[stripe])
      if (stripe_reads[stripe] > 1 && !go_request_cycle.exists(stripe))
        fail($sformatf("stripe %h read %0d times with no host write answered go", stripe, stripe_reads[stripe]));
    drain_log(1'b0);
    apb_read(COUNTERS + 4 * C_OVERWRITES, value);
    if (longint'(value) < certain_overwrites)
      fail($sformatf("OVERWRITE_RETRIES %0d, but %0d go answers hit a stripe that was certainly being read", value,
                     certain_overwrites));
    if (certain_overwrites == 0) fail("no go answer hit a stripe under patrol read");
    if (hold_count == 0 || go_count == 0) fail("the hold port answered only one way");
    if (writes_seen < 20) fail($sformatf("only %0d rewrites in the whole run", writes_seen));
    $display("host writes %0d, certain overwrites %0d", host_writes_done, certain_overwrites);

    // A retirement copy that a host write drops. The next READ_STRIPE is held at the port, so the copy waits behind
    // it, and 400 cycles after the stripe's data a host request for it is answered go, which discards the outcome.
    // The dropped copy must take no spare and leave no map entry. The first stripe is retired again by its read
    // again and the second is read again clean. In the third the go drops a rebuilt line instead, and the read
    // again loses the same line a second time.
    run_init();
    program_walk(251, 251, 64, regions(251, 251), '0);
    set_thresholds(0, 1);
    set_spares(530, 630);
    clear_counters();
    clear_expectations();
    apb_write(IRQ_STATUS, 32'hFF);
    host_percent = 0;
    host_pick_walk = 1'b0;
    counter_known[C_CHECKED] = 1'b0;
    counter_known[C_CORRECTED] = 1'b0;
    counter_known[C_RETIREMENTS] = 1'b0;
    counter_known[C_OVERWRITES] = 1'b0;
    counter_known[C_REBUILDS] = 1'b0;
    for (int step = 0; step < 3; step++) begin
      dropped = stripe_at(251, ahead(251, 0));
      if (step < 2) plan(dropped, 4, INJ_ERRORS, 1 + below(8), 0, 1 - step);
      else plan(dropped, 4, INJ_UNCORRECTABLE, below(16), 0, 1);
      refuse_except = dropped;
      refuse_except_valid = 1'b1;
      reads_refused = 1'b1;
      patrol(1'b1);
      start = core_cycle;
      while (int_of(stripe_reads, {32'd0, dropped}, 0) == 0 || value_of(read_done_cycle, dropped, -1) < 0) begin
        @(negedge core_clk);
        if (core_cycle - start > 4000) fail($sformatf("bench error: stripe %h was never read", dropped));
      end
      while (core_cycle < read_done_cycle[dropped] + 400) @(negedge core_clk);
      if (step < 2 && int_of(retire_pending, dropped, -1) != 4)
        fail($sformatf("bench error: no retirement copy due for stripe %h", dropped));
      if (step == 2 && mask_of(writes_allowed, dropped) != 8'h10)
        fail($sformatf("bench error: stripe %h does not wait for its rebuilt line 4", dropped));
      host_queue.push_back(dropped);
      while (value_of(go_request_cycle, dropped, -1) < read_done_cycle[dropped]) begin
        @(negedge core_clk);
        if (core_cycle - start > 8000) fail($sformatf("bench error: no host request for stripe %h was answered", dropped));
      end

      // The go discards the outcome, so its copy or rebuilt line is never written, and the stripe is read again once
      retire_pending.delete(dropped);
      foreach (expected_events[k])
        if ((expected_events[k].kind == EV_RETIRED || expected_events[k].kind == EV_REBUILT) &&
            expected_events[k].stripe == dropped)
          expected_events[k].optional = 1'b1;
      reads_refused = 1'b0;
      refuse_except_valid = 1'b0;
      while (int_of(stripe_reads, {32'd0, dropped}, 0) < 2) begin
        @(negedge core_clk);
        if (core_cycle - start > 12000)
          fail($sformatf("stripe %h, overwritten before its writes, was not read again", dropped));
      end
      patrol(1'b0);
      wait_idle();
      if (step == 2 && retire_pending.exists(dropped))
        fail($sformatf("line 4 of stripe %h was lost on its read again after a go discarded its rebuilt outcome, and no retirement copy came: the map holds the first loss, so the line is lost a second time and must be retired",
                       dropped));
      check_writes_done();
      apb_read(SPARE_NEXT, value);
      if (value != 32'(spare_next_model))
        fail($sformatf("SPARE_NEXT reads %0d after the retirement copy of stripe %h was dropped, expected %0d: only a copy that is written takes a spare",
                       value, dropped, spare_next_model));
      find_map_entry(dropped, entry, found);
      if (step == 0 && (!found || !entry[30] || entry[29:27] != 3'd4 || entry[26:0] != 27'd530))
        fail($sformatf("map entry of stripe %h is %h (found %0d), expected line 4 retired to spare 530, the first spare written",
                       dropped, entry, found));
      if (step == 1 && found)
        fail($sformatf("stripe %h has map entry %h after its only retirement was discarded: a dropped retirement must leave no entry",
                       dropped, entry));
      if (step == 2 && (!found || !entry[31 + 4] || !entry[30] || entry[29:27] != 3'd4 || entry[26:0] != 27'd531))
        fail($sformatf("map entry of stripe %h is %h (found %0d), expected line 4 lost and retired to spare 531",
                       dropped, entry, found));
    end
    expect_register(SPARE_NEXT, 32'd532);

    // A go in the cycle after the last beat of a retirement copy, whose header waits 200 cycles at the port. The
    // copy is written and recorded, and the read again must name the retired line and its spare.
    retired = stripe_at(251, ahead(251, 0));
    plan(retired, 4, INJ_ERRORS, 1 + below(8), 0, 0);
    ready_low_on_write = 1'b1;
    write_hold_beat = 0;
    write_hold_cycles = 200;
    write_go_stripe = retired;
    go_after_write = 1'b1;
    patrol(1'b1);
    start = core_cycle;
    while (int_of(stripe_reads, {32'd0, retired}, 0) < 2) begin
      @(negedge core_clk);
      if (core_cycle - start > 8000)
        fail($sformatf("bench error: stripe %h was not read again after the go for the request of cycle %0d, one cycle after its retirement copy's last beat in cycle %0d, so the go did not meet its lock entry",
                       retired, value_of(go_request_cycle, retired, -1), value_of(packet_last_cycle, retired, -1)));
    end
    if (go_after_write || int_of(retired_line_of, {32'd0, retired}, -1) != 4)
      fail($sformatf("bench error: stripe %h was read again without a go after its retirement copy", retired));
    ready_low_on_write = 1'b0;
    foreach (expected_events[k])
      if (expected_events[k].kind == EV_RETIRED && expected_events[k].stripe == retired)
        expected_events[k].optional = 1'b1;
    patrol(1'b0);
    wait_idle();
    check_writes_done();
    find_map_entry(retired, entry, found);
    if (!found || !entry[30] || entry[29:27] != 3'd4 || entry[26:0] != spare_of[retired])
      fail($sformatf("map entry of stripe %h is %h (found %0d), expected line 4 retired to spare %0d", retired, entry,
                     found, spare_of[retired]));
    expect_register(SPARE_NEXT, 32'd533);
    drain_log(1'b1);
    apb_read(COUNTERS + 4 * C_RETIREMENTS, value);
    if (longint'(value) != longint'(int_at(seen_kinds, EV_RETIRED, 0)))
      fail($sformatf("RETIREMENTS reads %0d with %0d RETIRED events logged", value, int_at(seen_kinds, EV_RETIRED, 0)));
    check_counters();
    check_irq();

    // A read again from a slot whose stripe another slot has retired a line of. One region of 8 stripes, RETIRE 8,
    // DRIFT 0, a 40 ns round trip. The stripe at offset 0 has 8 corrected errors in line 0 on its first read and 7 in
    // every other line on every read, so its check is slow and the walk, round the seven clean stripes, reads it
    // again in another slot before the first read's retirement of line 0 is recorded. Once it is recorded, one host
    // request for the stripe is answered go, which discards the later read's outcome. Its read again must name line 0
    // and its spare, as every READ_STRIPE check requires. The walk comes round to the stripe in every pass, and no
    // other host request is made.
    run_init();
    program_walk(250, 250, 8, regions(250, 250), '0);
    set_thresholds(0, 8);
    set_spares(900, 1900);
    clear_counters();
    clear_expectations();
    latency_before = latency_ps;
    latency_ps = 40_000;
    host_before = host_percent;
    host_percent = 0;
    reads_again_only_after_go = 1'b0;
    slow = stripe_at(250, 0);
    for (int line = 1; line < 8; line++) plan(slow, line, INJ_ERRORS, 7, 0, 60);
    plan(slow, 0, INJ_ERRORS, 8, 0, 0);
    plan(slow, 0, INJ_ERRORS, 7, 1, 60);
    foreach (expected_events[k])
      if (expected_events[k].stripe == slow) expected_events[k].optional = 1'b1;
    patrol(1'b1);
    start = core_cycle;
    while (!retired_line_of.exists(slow)) begin
      @(negedge core_clk);
      if (core_cycle - start > 12000) fail($sformatf("bench error: line 0 of stripe %h was never retired", slow));
    end
    if (int_of(stripe_reads, {32'd0, slow}, 0) < 2)
      fail($sformatf("bench error: stripe %h was not read again before its first read's retirement copy", slow));
    repeat (40) @(negedge core_clk);
    reads_before = int_of(stripe_reads, {32'd0, slow}, 0);
    host_queue.push_back(slow);
    while (value_of(go_request_cycle, slow, -1) < start) begin
      @(negedge core_clk);
      if (core_cycle - start > 16000) fail($sformatf("bench error: no host request for stripe %h was answered go", slow));
    end
    go_cycle = value_of(go_request_cycle, slow, -1);
    while (int_of(stripe_reads, {32'd0, slow}, 0) == reads_before) begin
      @(negedge core_clk);
      if (core_cycle - go_cycle > 4000) fail($sformatf("stripe %h was not read again after the go of cycle %0d", slow, go_cycle));
    end
    $display("stripe %h: line 0 retired to spare %0d, read %0d times before the go of cycle %0d", slow,
             spare_of[slow], reads_before, go_cycle);
    patrol(1'b0);
    wait_idle();
    latency_ps = latency_before;
    host_percent = host_before;
    reads_again_only_after_go = 1'b1;
    check_writes_done();
    find_map_entry(slow, entry, found);
    if (!found || !entry[30] || entry[29:27] != 3'd0 || entry[26:0] != 27'd900)
      fail($sformatf("map entry of stripe %h is %h (found %0d), expected line 0 retired to spare 900", slow, entry, found));
    expect_register(SPARE_NEXT, 32'd901);
    drain_log(1'b0);
  endtask

  // Every go that hit a stripe being read must be followed by a read of it
  task automatic check_overwrites();
    foreach (overwrite_order[stripe]) begin
      if (value_of(last_read_order, stripe, -1) < overwrite_order[stripe])
        fail($sformatf("stripe %h was overwritten while being read, but never read again", stripe));
    end
  endtask

  // RECOVERY: a single region at full rate, then a dropped beat, a dropped read and unserved reads
  task automatic test_recovery();
    logic [31:0] value;
    logic [31:0] target;
    logic [31:0] tail;
    logic [31:0] framing;
    logic [31:0] aborts;
    longint start;
    int highest;
    int nth;
    int lane;
    int reset_lane;
    int delay;
    bring_up(12, 12, 512, regions(12, 12));
    clear_expectations();
    patrol(1'b1);
    wait_reads(120);
    walk_strict = 1'b0;
    for (int offset = 0; offset < 120; offset++)
      if (int_of(offset_reads, {32'd0, stripe_at(12, offset)}, 0) != 1)
        fail($sformatf("offset %0d of the single region was not read exactly once", offset));
    tolerated_kinds[EV_ABORT] = 1;
    tolerated_kinds[EV_RX_FAULT] = 1;
    tolerated_kinds[EV_FRAMING] = 1;
    tolerated_kinds[EV_TIMEOUT] = 1;
    tolerated_kinds[EV_REBUILT] = 1;
    counter_known[C_REBUILDS] = 1'b0;
    counter_known[C_CHECKED] = 1'b0;
    counter_known[C_FRAMING] = 1'b0;
    counter_known[C_ABORTS] = 1'b0;
    irq_known = 1'b0;

    // One beat missing on one channel
    fault_kind = FAULT_DROP_BEAT;
    fault_read = reads_taken + 4;
    fault_channel = below(4);
    fault_beat = below(40);
    wait_reads(reads_taken + 80);

    // One channel 24 beats ahead of the others: its elastic buffer overflows (RX_FAULT cause 1), and the stripes
    // aborted by the drain are read again
    drain_log(1'b0);
    expected_events.delete();
    add_event(EV_RX_FAULT, 0, 1, '0, 0, 1'b0, 1'b1);
    expected_events[0].check_stripe = 1'b0;
    fault_kind = FAULT_SKEW;
    fault_read = reads_taken + 4;
    fault_channel = below(4);
    wait_reads(reads_taken + 60);
    drain_log(1'b1);

    // A read whose data never starts, and the reads queued behind it
    fault_kind = FAULT_DROP_READ;
    fault_read = reads_taken + 4;
    drop_gap_cycles = 512;
    wait_reads(reads_taken + 80);
    if (drop_mode) fail("the engine never went quiet after the lost read");
    expect_count(C_TIMEOUTS, 1);

    // An unserved read returned as all ones, read again; then one that fails twice is given up for this pass
    fault_kind = FAULT_ONES;
    fault_read = reads_taken + 4;
    fault_repeat = 0;
    wait_reads(reads_taken + 40);
    if (stripe_reads[fault_stripe] != 2)
      fail($sformatf("stripe %h returned as all ones was read %0d times, expected twice", fault_stripe,
                     stripe_reads[fault_stripe]));
    fault_read = reads_taken + 4;
    fault_repeat = 1;
    wait_reads(reads_taken + 40);
    if (stripe_reads[fault_stripe] != 2)
      fail($sformatf("stripe %h that failed twice as all ones was read %0d times, expected twice", fault_stripe,
                     stripe_reads[fault_stripe]));
    fault_kind = FAULT_NONE;

    // Beats that no read asked for start a drain, logged as RX_FAULT with cause 4, and the walk then goes on
    patrol(1'b0);
    wait_idle();
    check_writes_done();
    drain_log(1'b0);
    expected_events.delete();
    add_event(EV_RX_FAULT, 0, 4, '0, 0, 1'b0, 1'b1);
    expected_events[0].check_stripe = 1'b0;
    send_unrequested_stripe();
    wait_core_cycles(200);
    wait_idle();
    drain_log(1'b1);
    patrol(1'b1);
    wait_reads(reads_taken + 20);

    patrol(1'b0);
    wait_idle();
    check_writes_done();
    check_counters();

    // Every offset up to the highest one read was read; only aborted stripes twice
    highest = 0;
    foreach (offset_reads[key]) if (int'(key[23:0]) > highest) highest = int'(key[23:0]);
    for (int offset = 0; offset <= highest; offset++)
      if (!offset_reads.exists({32'd0, stripe_at(12, offset)})) fail($sformatf("offset %0d of the region was never read", offset));
    check_reads_again();
    // A stripe given up after a second framing error may log it either way
    drain_log(1'b0);
    if (!seen_kinds.exists(EV_TIMEOUT)) fail("no TIMEOUT event after the lost read");
    if (!seen_kinds.exists(EV_FRAMING)) fail("no FRAMING_ERROR event after the all-ones read");
    apb_read(IRQ_STATUS, value);
    if (!value[5] || !value[2]) fail($sformatf("IRQ_STATUS %h lacks TIMEOUT or FRAMING_ERROR", value));
    check_irq();

    // A framing error and a receive reset whose drains start together. The receive reset falls a chosen number of
    // cycles after the last beat of a stripe whose lane holds two uncorrectable codewords, one cycle later every two
    // trials and on two lanes of different phase each time, so that some trial meets the cycle in which the framing
    // outcome is counted. Each FRAMING_ERROR and RX_FAULT must move FRAMING_ERRORS by one, so two that meet move it
    // by two. The other stripes are clean, so the only other events are the drain's ABORTs.
    program_walk(23, 23, 4096, regions(23, 23), '0);
    apb_write(READ_TIMEOUT, 32'd400);
    read_timeout_cycles = 400;
    patrol(1'b1);
    wait_reads(reads_taken + 2);
    for (int trial = 0; trial < 2 * (FRAMING_MEET_LAST - FRAMING_MEET_FIRST + 1); trial++) begin
      delay = FRAMING_MEET_FIRST + trial / 2;
      target = stripe_at(23, ahead(23, 1));
      nth = int_of(stripe_reads, {32'd0, target}, 0);
      lane = below(4);
      plan(target, 2 * lane, INJ_UNCORRECTABLE, below(16), nth, nth);
      plan(target, 2 * lane + 1, INJ_UNCORRECTABLE, below(16), nth, nth);
      apb_write(COUNTERS + 4 * C_FRAMING, 32'd0);
      apb_write(COUNTERS + 4 * C_ABORTS, 32'd0);
      start = core_cycle;
      while (int_of(stripe_reads, {32'd0, target}, 0) == nth || value_of(read_done_cycle, target, -1) < 0) begin
        @(negedge core_clk);
        if (core_cycle - start > 4000) fail($sformatf("bench error: stripe %h was never read", target));
      end
      while (core_cycle < read_done_cycle[target] + delay) @(negedge core_clk);
      reset_lane = (delay + 2 * (trial % 2)) % 4;
      lane_reset_n[reset_lane] = 1'b0;
      repeat (4) @(posedge rx_clock[reset_lane]);
      #(300);
      lane_reset_n[reset_lane] = 1'b1;
      while (int_of(stripe_reads, {32'd0, target}, 0) < nth + 2) begin
        @(negedge core_clk);
        if (core_cycle - start > 8000) fail($sformatf("stripe %h, a framing error, was not read again", target));
      end
      wait_reads(reads_taken + 3);
      apb_read(LOG_TAIL, tail);
      apb_read(COUNTERS + 4 * C_FRAMING, framing);
      apb_read(COUNTERS + 4 * C_ABORTS, aborts);
      if (trace) note($sformatf("framing trial at %0d cycles: %0d events, FRAMING_ERRORS %0d, ABORTS %0d", delay,
                                tail[13:8], framing, aborts));
      if (framing + aborts != 32'(tail[13:8]) || framing == 0 || framing > 2)
        fail($sformatf("FRAMING_ERRORS moved by %0d and ABORTS by %0d while %0d events were logged, with a receive reset %0d cycles after the last beat of framing error %h: its RX_FAULT and any FRAMING_ERROR must each increment FRAMING_ERRORS",
                       framing, aborts, tail[13:8], delay, target));
      apb_write(LOG_HEAD, {27'd0, tail[4:0]});
      expected_events.delete();
    end
    patrol(1'b0);
    wait_idle();
  endtask

  // A stripe may be read again only if its earlier read lies between six reads before a fault and the quiet gap
  // of the drain that followed it
  task automatic check_reads_again();
    longint first_seen [longint];
    longint window_end;
    longint key;
    bit explained;
    for (longint id = 0; id < reads_taken; id++) begin
      key = {32'd0, read_stripe_of[id]};
      if (first_seen.exists(key)) begin
        explained = 1'b0;
        foreach (fault_reads[k]) begin
          window_end = fault_reads[k];
          while (window_end + 1 < reads_taken && read_taken_cycle[window_end + 1] - read_taken_cycle[window_end] < 512)
            window_end++;
          if (first_seen[key] >= fault_reads[k] - 6 && first_seen[key] <= window_end) explained = 1'b1;
        end
        if (!explained)
          fail($sformatf("stripe %h read again (reads %0d and %0d) with no fault around its first read", read_stripe_of[id],
                         first_seen[key], id));
      end
      first_seen[key] = id;
    end
  endtask

  // RESETS: each reset alone in mid-traffic, and accesses in the first cycle after each
  task automatic check_reset_values();
    expect_register(CTRL, 32'h0);
    expect_register(SETTLE, 32'd8);
    expect_register(READ_TIMEOUT, 32'd1024);
    expect_register(THRESHOLDS, 32'h0704);
    expect_register(FAILED_DIE, 32'h0);
    expect_register(LOG_HEAD, 32'h0);
    expect_register(LOG_TAIL, 32'h0);
    expect_register(IRQ_STATUS, 32'h0);
  endtask

  task automatic reapply_settings();
    set_thresholds(4, 0);
    apb_write(REGION_RANGE, {16'd0, region_last[7:0], region_first[7:0]});
    apb_write(REGION_SIZE, region_size);
    apb_write(IRQ_ENABLE, 32'h7F);
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(negedge core_clk);
    core_reset_want = 0;
    wait_core_cycles(cycles);
    core_reset_want = 1;
  endtask

  task automatic test_resets();
    logic [31:0] in_flight [$];
    logic [31:0] withdrawn;
    logic [31:0] value;
    logic [63:0] cursor;
    bit slverr;
    longint count_before;
    int host_before;
    bring_up(13, 14, 256, regions(13, 14));
    clear_expectations();
    set_thresholds(4, 0);
    // A rewrite in every fourth stripe keeps WRITE_LINEs coming without filling the log between reads of it
    for (int offset = 0; offset < 256; offset += 4) plan(stripe_at(13, offset), 3, INJ_ERRORS, 5, 0, 9);
    for (int kind = 1; kind <= 12; kind++) tolerated_kinds[kind] = 1;
    patrol(1'b1);
    wait_reads(40);

    // Core reset alone, with reads outstanding; host requests in every cycle from the release on
    host_before = host_percent;
    for (longint id = reads_taken - 6; id < reads_taken; id++) in_flight.push_back(read_stripe_of[id]);
    fork
      begin
        @(negedge core_clk);
        core_reset_want = 0;
        wait_core_cycles(200);
        core_reset_want = 1;
        host_percent = 100;
        wait_core_cycles(12);
        host_percent = host_before;
      end
      begin
        // An APB read set up as the core reset ends: it completes, either refused or with the reset value
        wait_core_cycles(199);
        apb_access(1'b0, THRESHOLDS, '0, 4'h0, value, slverr);
        if (slverr ? value != 0 : value != 32'h0704)
          fail($sformatf("APB read at the end of the core reset: PSLVERR %0d data %h", slverr, value));
      end
      begin
        wait_core_cycles(6);
        apb_access(1'b0, SETTLE, '0, 4'h0, value, slverr);
        if (!slverr || value != 0) fail($sformatf("APB read during the core reset: PSLVERR %0d data %h", slverr, value));
        apb_access(1'b1, SETTLE, 32'd40, 4'hF, value, slverr);
        if (!slverr) fail("APB write during the core reset completed without PSLVERR");
      end
    join
    wait_core_cycles(40);
    check_reset_values();
    memory_read(MEMORY_CURSOR, 13, cursor);
    if (cursor[23:0] == 0 || !cursor[33]) fail($sformatf("cursor of region 13 lost its contents in the core reset: %h", cursor));
    reapply_settings();
    patrol(1'b1);
    wait_reads(reads_taken + 30);

    // The stripes in flight at the core reset are not read again in this pass
    foreach (in_flight[k])
      if (stripe_reads[in_flight[k]] != 1)
        fail($sformatf("stripe %h, in flight at the core reset, was read %0d times", in_flight[k], stripe_reads[in_flight[k]]));

    // Core reset while a READ_STRIPE waits at the port with cmd_ready low: it is withdrawn and never read
    reads_refused = 1'b1;
    while (!(cmd_valid && cmd_data[127:124] == 4'h1 && previous_stalled)) @(negedge core_clk);
    withdrawn = cmd_data[31:0];
    wait_core_cycles(5 + below(20));
    core_reset_pulse(20);
    reads_refused = 1'b0;
    wait_core_cycles(40);
    check_reset_values();
    reapply_settings();
    patrol(1'b1);
    wait_reads(reads_taken + 30);
    if (int_of(stripe_reads, {32'd0, withdrawn}, 0) != 0)
      fail($sformatf("stripe %h, withdrawn from the port by the core reset, was read later", withdrawn));

    // Core reset while a WRITE_LINE waits at the port with cmd_ready low
    ready_low_on_write = 1'b1;
    write_hold_beat = 1 + below(4);
    write_hold_cycles = 300;
    count_before = writes_on_port;
    while (!(writes_on_port > count_before && write_hold_until != 0)) @(negedge core_clk);
    wait_core_cycles(10);
    if (!cmd_valid) fail("the WRITE_LINE held at the port was withdrawn");
    core_reset_pulse(20);
    host_percent = 100;
    while (packet_open || write_hold_until > core_cycle) @(negedge core_clk);
    ready_low_on_write = 1'b0;
    wait_core_cycles(20);
    host_percent = host_before;
    if (packet_open) fail("the WRITE_LINE under way at the core reset never ended");
    wait_core_cycles(40);
    check_reset_values();
    reapply_settings();
    patrol(1'b1);
    wait_reads(reads_taken + 30);
    drain_log(1'b0);

    // Core reset while an APB access waits for the core: it completes, refused or with the register's value
    fork
      begin
        apb_access(1'b0, THRESHOLDS, '0, 4'h0, value, slverr);
        if (slverr ? value != 0 : value != 32'h0004)
          fail($sformatf("APB read cut by a core reset: PSLVERR %0d data %h", slverr, value));
      end
      begin
        @(posedge apb_penable);
        wait_core_cycles(1 + below(3));
        core_reset_pulse(20);
      end
    join
    wait_core_cycles(40);
    check_reset_values();
    reapply_settings();
    patrol(1'b1);
    wait_reads(reads_taken + 20);
    drain_log(1'b0);

    // APB reset alone: an access in progress is abandoned, the core keeps reading
    count_before = reads_taken;
    fork
      apb_access(1'b0, COUNTERS, '0, 4'h0, value, slverr);
      begin
        repeat (2) @(negedge apb_clk);
        next_apb_rst_n = 1'b0;
        apb_abandon = 1'b1;
        repeat (3) @(negedge apb_clk);
        if (ras_irq) fail("ras_irq high during the APB reset");
        repeat (20) @(negedge apb_clk);
        apb_abandon = 1'b0;
        next_apb_rst_n = 1'b1;
      end
    join
    expect_register(THRESHOLDS, 32'h0004);
    if (reads_taken == count_before) fail("no READ_STRIPE during the APB reset");
    wait_reads(reads_taken + 20);

    // Each receive reset alone, in mid-stripe
    for (int c = 0; c < 4; c++) begin
      wait_core_cycles(20 + below(60));
      lane_reset_n[c] = 1'b0;
      repeat (8 + below(12)) @(posedge rx_clock[c]);
      #(300);
      lane_reset_n[c] = 1'b1;
      wait_reads(reads_taken + 40);
      drain_log(1'b0);
    end

    // Each receive reset starts a drain of its own
    if (int_at(seen_kinds, EV_RX_FAULT, 0) < 4)
      fail($sformatf("%0d RX_FAULT events after four receive resets", int_at(seen_kinds, EV_RX_FAULT, 0)));

    // Power-on reset alone, with a WRITE_LINE at the port: it goes at once
    ready_low_on_write = 1'b1;
    write_hold_beat = 2;
    write_hold_cycles = 300;
    count_before = writes_on_port;
    while (!(writes_on_port > count_before && write_hold_until != 0)) @(negedge core_clk);
    wait_core_cycles(5);
    @(negedge core_clk);
    por_want = 0;
    wait_core_cycles(12);
    por_want = 1;
    ready_low_on_write = 1'b0;
    write_hold_until = 0;
    wait_core_cycles(1100);
    run_init();
    program_walk(13, 14, 256, regions(13, 14), '0);
    reapply_settings();
    patrol(1'b1);
    wait_reads(reads_taken + 30);

    patrol(1'b0);
    wait_idle();
    drain_log(1'b0);
  endtask

  // APB: register map, strobes, errors, interrupt, and APB against the engine on one cursor and one map entry
  task automatic test_apb();
    logic [31:0] value;
    logic [31:0] expected;
    bit slverr;
    logic [63:0] entry;
    logic [63:0] rewrite;
    logic [31:0] stripe;
    logic [11:0] unmapped [8];
    logic [11:0] address;
    int jump;
    longint since;
    longint found;
    power_up();

    // Reset values
    check_reset_values();
    expect_register(IRQ_ENABLE, 32'h0);
    expect_register(REGION_RANGE, 32'h0);
    expect_register(REGION_SIZE, 32'h100);
    expect_register(SPARE_NEXT, 32'h0);
    expect_register(SPARE_LIMIT, 32'h0);
    expect_register(MEM_ADDR, 32'h0);
    expect_register(STATUS, 32'h00, 32'h3D);
    for (int index = 0; index < COUNTER_COUNT; index++) expect_register(COUNTERS + 12'(4 * index), 32'h0);

    // Field widths and byte strobes
    apb_write(SPARE_LIMIT, 32'hFFFF_FFFF);
    expect_register(SPARE_LIMIT, 32'h07FF_FFFF);
    apb_write(SPARE_LIMIT, 32'h0);
    apb_write(SPARE_LIMIT, 32'hFFFF_FFFF, 4'b0101);
    expect_register(SPARE_LIMIT, 32'h00FF_00FF);
    apb_write(SPARE_LIMIT, 32'hA5A5_A5A5, 4'b1010);
    expect_register(SPARE_LIMIT, 32'h05FF_A5FF);
    apb_write(REGION_SIZE, 32'hFFFF_FFFF);
    expect_register(REGION_SIZE, 32'h00FF_FFFF);
    apb_write(REGION_SIZE, 32'h0000_1234, 4'b0010);
    expect_register(REGION_SIZE, 32'h00FF_12FF);
    apb_write(THRESHOLDS, 32'hFFFF_FFFF);
    expect_register(THRESHOLDS, 32'h0F0F);
    apb_write(THRESHOLDS, 32'h0000_0003, 4'b0001);
    expect_register(THRESHOLDS, 32'h0F03);
    apb_write(IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(IRQ_ENABLE, 32'hFF);
    apb_write(IRQ_ENABLE, 32'h0);
    apb_write(FAILED_DIE, 32'hFFFF_FF5A);
    expect_register(FAILED_DIE, 32'h5A);
    apb_write(FAILED_DIE, 32'h0);
    apb_write(READ_TIMEOUT, 32'hFFFF_0400, 4'b1100);
    expect_register(READ_TIMEOUT, 32'd1024);
    apb_write(LOG_HEAD, 32'hFFFF_FFFF, 4'b0001);
    expect_register(LOG_HEAD, 32'h1F);
    apb_write(LOG_HEAD, 32'h0);
    apb_write(MEM_ADDR, 32'hFFFF_FFFF);
    expect_register(MEM_ADDR, 32'h3FF);
    apb_write(MEM_WDATA_LO, 32'h1234_5678);
    apb_write(MEM_WDATA_HI, 32'h9ABC_DEF0, 4'b0011);
    expect_register(MEM_WDATA_LO, 32'h1234_5678);
    expect_register(MEM_WDATA_HI, 32'h0000_DEF0);

    // Writes to read-only registers are ignored without an error
    wait_core_cycles(1100);
    expect_register(STATUS, 32'h40, 32'h7F);
    apb_write(STATUS, 32'hFFFF_FFFF);
    expect_register(STATUS, 32'h40, 32'h7F);
    apb_write(LOG_TAIL, 32'hFFFF_FFFF);
    expect_register(LOG_TAIL, 32'h0);
    apb_write(MEM_RDATA_LO, 32'hFFFF_FFFF);
    expect_register(MEM_RDATA_LO, 32'h0);

    // Unmapped offsets
    unmapped = '{12'h038, 12'h03C, 12'h07C, 12'h098, 12'h09C, 12'h100, 12'h800, 12'hFFC};
    for (int k = 0; k < 8; k++) begin
      apb_access(1'b0, unmapped[k], '0, 4'h0, value, slverr);
      if (!slverr) fail($sformatf("APB read of unmapped offset %h without PSLVERR", unmapped[k]));
      apb_access(1'b1, unmapped[k], 32'hFFFF_FFFF, 4'hF, value, slverr);
      if (!slverr) fail($sformatf("APB write to unmapped offset %h without PSLVERR", unmapped[k]));
    end

    // Byte strobes on the registers whose fields sit in separate bytes
    apb_write(THRESHOLDS, 32'h0000_0506, 4'b0010);
    expect_register(THRESHOLDS, 32'h0503);
    apb_write(REGION_RANGE, 32'h0000_1234);
    apb_write(REGION_RANGE, 32'h0000_5678, 4'b0001);
    expect_register(REGION_RANGE, 32'h1278);
    apb_write(REGION_RANGE, 32'h0000_9ABC, 4'b0010);
    expect_register(REGION_RANGE, 32'h9A78);
    apb_write(REGION_RANGE, 32'h0);
    apb_write(FAILED_DIE, 32'h0000_00FF, 4'b1110);
    expect_register(FAILED_DIE, 32'h0);
    apb_write(CTRL, 32'h0000_0004, 4'b1110);
    expect_register(CTRL, 32'h0);

    // Interrupt test bit
    apb_write(CTRL, 32'h4);
    repeat (12) @(negedge apb_clk);
    if (!ras_irq) fail("ras_irq low with IRQ_TEST set");
    apb_write(CTRL, 32'h0);
    repeat (12) @(negedge apb_clk);
    if (ras_irq) fail("ras_irq high after IRQ_TEST was cleared");

    // PSLVERR while the core domain is in reset
    fork
      core_reset_pulse(60);
      begin
        wait_core_cycles(6);
        apb_access(1'b0, REGION_SIZE, '0, 4'h0, value, slverr);
        if (!slverr || value != 0) fail($sformatf("APB read during the core reset: PSLVERR %0d data %h", slverr, value));
        apb_access(1'b1, THRESHOLDS, 32'h0101, 4'hF, value, slverr);
        if (!slverr) fail("APB write during the core reset completed without PSLVERR");
      end
    join
    wait_core_cycles(10);
    expect_register(THRESHOLDS, 32'h0704);

    // APB against the engine on one cursor: a cursor write lands between engine updates, never inside one
    run_init();
    program_walk(20, 20, 8192, regions(20, 20), '0);
    patrol(1'b1);
    for (int k = 0; k < 5; k++) begin
      wait_core_cycles(100 + below(400));
      jump = 1000 * (k + 1) + below(100);
      since = reads_taken;
      memory_write(MEMORY_CURSOR, 20, {30'd0, 1'b1, 1'b0, 8'd0, jump[23:0]});
      // Stripes allocated before the write may still come; then the new offset, and the ones after it
      found = -1;
      for (longint id = since; found < 0; id++) begin
        wait_reads(id + 1);
        if (int'(read_stripe_of[id][23:0]) == jump) found = id;
        else if (id - since >= 8)
          fail($sformatf("cursor write of offset %0d was lost: stripe %h read after it", jump, read_stripe_of[id]));
      end
      wait_reads(found + 4);
      for (longint id = found + 1; id <= found + 3; id++)
        if (int'(read_stripe_of[id][23:0]) != jump + int'(id - found))
          fail($sformatf("walk after the cursor write of offset %0d: stripe %h", jump, read_stripe_of[id]));
    end
    patrol(1'b0);
    wait_idle();

    // REGION_RANGE rewritten while the engine walks: once the stripes it tracked have been read (six slots and one
    // cursor read under way), every read is in the new range, whatever region the walk had reached. SETTLE is long
    // here, so that slots are free whenever the walk takes the next stripe.
    run_init();

    // First a range of disabled regions only: the walk finds nothing to read, and later cursor writes wake it
    apb_write(REGION_RANGE, 32'h3332);
    region_first = 50;
    region_last = 51;
    since = reads_taken;
    patrol(1'b1);
    wait_core_cycles(2000);
    if (reads_taken != since) fail("READ_STRIPE taken with every region of the range disabled");
    expect_register(STATUS, 32'h40, 32'h7F);
    patrol(1'b0);

    apb_write(SETTLE, 32'd120);
    for (int region = 24; region <= 49; region++) begin
      memory_write(MEMORY_CURSOR, region, {30'd0, 1'b1, 1'b0, 8'd0, 24'd0});
      region_enabled[region] = 1'b1;
      region_rebuild[region] = 1'b0;
    end
    apb_write(REGION_RANGE, 32'h2F18);
    apb_write(REGION_SIZE, 32'd8);
    region_first = 24;
    region_last = 47;
    region_size = 8;
    patrol(1'b1);
    since = reads_taken;
    wait_reads(since + 10 + below(3));
    old_region_first = region_first;
    old_region_last = region_last;
    old_range_reads_left = 1000;
    region_first = 48;
    region_last = 49;
    apb_write(REGION_RANGE, 32'h3130);
    old_range_reads_left = 7;
    wait_reads(reads_taken + 16);
    if (trace) note($sformatf("%0d reads of the previous range after REGION_RANGE changed", 7 - old_range_reads_left));
    patrol(1'b0);
    wait_idle();
    old_range_reads_left = 0;
    apb_write(SETTLE, 32'd8);

    // APB against the engine on one map entry: software rewrites the entry of a stripe while the engine sets a
    // lost bit in it, at a different delay after the stripe's READ_STRIPE each time
    run_init();
    program_walk(21, 21, 256, regions(21, 21), '0);
    set_thresholds(4, 0);
    clear_counters();
    clear_expectations();
    for (int k = 0; k < 8; k++) begin
      stripe = stripe_at(21, 16 * k + 8);
      memory_write(MEMORY_WAY0, int'(stripe[7:0]), {1'b1, stripe[31:8], 8'h40, 1'b0, 3'd0, 27'd0});
      allocate_entry(stripe);
      map_lost[stripe] = 8'h40;
      plan(stripe, 3, INJ_UNCORRECTABLE, k);
    end
    for (int k = 0; k < 8; k++) begin
      stripe = stripe_at(21, 16 * k + 8);
      rewrite = {1'b1, stripe[31:8], 8'h60, 1'b0, 3'd0, 27'd0};
      apb_write(MEM_ADDR, {22'd0, 2'(MEMORY_WAY0), stripe[7:0]});
      apb_write(MEM_WDATA_LO, rewrite[31:0]);
      apb_write(MEM_WDATA_HI, rewrite[63:32]);
      if (k == 0) patrol(1'b1);
      if (int_of(stripe_reads, {32'd0, stripe}, 0) > 0) fail("bench error: the map race fell behind the walk");
      while (int_of(stripe_reads, {32'd0, stripe}, 0) == 0) wait_reads(reads_taken + 1);
      repeat (12 * k + below(6)) @(negedge apb_clk);
      apb_write(MEM_CMD, 32'd2);
    end
    patrol(1'b0);
    wait_idle();
    for (int k = 0; k < 8; k++) begin
      stripe = stripe_at(21, 16 * k + 8);
      memory_read(MEMORY_WAY0, int'(stripe[7:0]), entry);
      if (entry[63] != 1'b1 || entry[62:39] != stripe[31:8] || !(entry[38:31] == 8'h60 || entry[38:31] == 8'h68))
        fail($sformatf("map entry of stripe %h after an APB write raced the engine's lost-bit update: %h (lost %h)",
                       stripe, entry, entry[38:31]));
    end
    if (expect_counter[C_REBUILDS] != 8) fail("bench error: map race stripes were not all planned as rebuilds");
    check_writes_done();
    check_counters();
  endtask

  // COMPARE: upsets in the codeword buffer of lines that are written, so that the compare before the write fails.
  // Their COMPARE_MISMATCH events come beside the DRIFT_REWRITE, REBUILT and PARITY_MISMATCH events of the same and
  // of the neighbouring stripes, and two upsets in one stripe give two mismatch events in a row.
  task automatic compare_stripe(input logic [31:0] stripe, input int kind);
    int nth;
    int lane;
    nth = int_of(stripe_reads, stripe, 0);
    lane = int'(stripe[1:0]);
    case (kind)
      0: begin
        plan(stripe, 2 * lane, INJ_ERRORS, 5, nth, nth);
        upset_plan[plan_key(stripe, 2 * lane, nth)] = 1'b1;
        plan(stripe, (2 * lane + 3) % 8, INJ_ERRORS, 4, nth, nth);
      end
      1: begin
        plan(stripe, 2 * lane + 1, INJ_UNCORRECTABLE, nth + int'(stripe[3:2]), nth, nth);
        upset_plan[plan_key(stripe, 2 * lane + 1, nth)] = 1'b1;
        plan(stripe, (2 * lane + 4) % 8, INJ_ERRORS, 6, nth, nth);
      end
      2: begin
        plan(stripe, 2 * lane, INJ_ERRORS, 4, nth, nth);
        upset_plan[plan_key(stripe, 2 * lane, nth)] = 1'b1;
        plan(stripe, (2 * lane + 5) % 8, INJ_ERRORS, 7, nth, nth);
        upset_plan[plan_key(stripe, (2 * lane + 5) % 8, nth)] = 1'b1;
      end
      3: plan(stripe, (2 * lane + 2) % 8, INJ_ZEROS, 0, nth, nth);
      default: ;
    endcase
  endtask

  task automatic test_compare();
    bring_up(16, 17, 256, regions(16, 17));
    clear_expectations();
    set_thresholds(4, 0);
    check_event_pass = 1'b1;

    // Ten stripes a phase, so that the events of a phase fit the log
    for (int phase = 0; phase < 3; phase++) begin
      clear_counters();
      clear_expectations();
      for (int k = 2; k < 7; k++)
        for (int region = 16; region <= 17; region++)
          compare_stripe(stripe_at(region, ahead(region, k)), (k + region + phase) % 4);
      patrol(1'b1);
      wait_reads(reads_taken + 12);
      settle_and_check();
    end
    if (upsets_planted < 20) fail($sformatf("bench error: only %0d upsets planted", upsets_planted));

    // Fresh regions of eight stripes, walked three times, so that events come from the second and third pass
    clear_counters();
    clear_expectations();
    program_walk(18, 19, 8, regions(18, 19), '0);
    for (int region = 18; region <= 19; region++)
      for (int offset = 1; offset < 8; offset += 4)
        for (int pass = 1; pass <= 2; pass++) begin
          plan(stripe_at(region, offset), 2 * (offset % 4), INJ_ERRORS, 5, pass, pass);
          upset_plan[plan_key(stripe_at(region, offset), 2 * (offset % 4), pass)] = 1'b1;
          plan(stripe_at(region, offset), (2 * (offset % 4) + 3) % 8, INJ_ERRORS, 4 + pass, pass, pass);
        end
    patrol(1'b1);
    wait_reads(reads_taken + 48);
    settle_and_check();
  endtask

  // DRAINS: first rx_rst_n1 asserted in mid-traffic, with channel 1 the latest channel and the pin falling as it
  // drives beat 39 or 38 of a clean stripe, or beat 21 or 6 of a stripe with a codeword at DRIFT. The stripe is cut
  // by the reset, so it is never judged and is read again. A clean stripe would be judged at once if its last beats
  // were taken. Then beats that no read asked for right behind the data of a batch of reads with a correctable
  // codeword B on every lane: the drain that they start flushes the corrector a cycle after the last read's
  // syndromes arrive and while it still works through the others, and the stripes read again must come out right.
  task automatic test_drains();
    logic [31:0] target;
    logic [31:0] status;
    longint id;
    longint start;
    int nth;
    int busy;
    int lane;
    int first_cut [4];
    bring_up(21, 21, 4096, regions(21, 21));
    clear_expectations();
    set_thresholds(4, 0);
    tolerated_kinds[EV_ABORT] = 1;
    counter_known[C_CHECKED] = 1'b0;
    counter_known[C_CORRECTED] = 1'b0;
    counter_known[C_DRIFT] = 1'b0;
    counter_known[C_ABORTS] = 1'b0;
    counter_known[C_FRAMING] = 1'b0;
    irq_known = 1'b0;
    patrol(1'b1);
    wait_reads(12);

    // A shorter READ_TIMEOUT keeps each drain short. It still covers six reads queued at the media (350 ns), and it is
    // written once the first read after the reset has come.
    apb_write(READ_TIMEOUT, 32'd512);
    read_timeout_cycles = 512;

    // Receive resets
    first_cut = '{39, 38, 21, 6};
    for (int step = 0; step < 4; step++) begin
      target = stripe_at(21, ahead(21, 3));
      nth = int_of(stripe_reads, {32'd0, target}, 0);
      if (nth != 0) fail($sformatf("bench error: stripe %h was read already", target));
      if (step >= 2) plan(target, 4, INJ_ERRORS, 4);
      start = core_cycle;
      while (int_of(stripe_reads, {32'd0, target}, 0) == 0) begin
        @(negedge core_clk);
        if (core_cycle - start > 4000) fail($sformatf("stripe %h was never read", target));
      end
      id = last_read_id[target];
      // The pin falls with the next beat that channel 1 drives
      watch_ps = -1;
      watch_channel = 1;
      watch_beat = first_cut[step] - 1;
      watch_read = id;
      while (watch_ps < 0) begin
        #(100);
        if (core_cycle - start > 8000) fail($sformatf("beat %0d of stripe %h never came on channel 1", watch_beat, target));
      end

      // One RX_FAULT (receive reset) for each reset
      add_event(EV_RX_FAULT, 0, 3, '0, 0, 1'b0, 1'b1);
      expected_events[expected_events.size() - 1].check_stripe = 1'b0;
      if (trace) note($sformatf("rx_rst_n1 falls with beat %0d of stripe %h", first_cut[step], target));
      lane_reset_n[1] = 1'b0;
      repeat (8) @(posedge rx_clock[1]);
      #(300);
      lane_reset_n[1] = 1'b1;
      while (int_of(stripe_reads, {32'd0, target}, 0) < 2) begin
        @(negedge core_clk);
        if (core_cycle - start > 12000) fail($sformatf("stripe %h, cut by the receive reset, was not read again", target));
      end
      wait_reads(reads_taken + 2);
      drain_log(1'b1);
    end
    watch_read = -1;
    patrol(1'b0);
    wait_idle();
    foreach (cut_stripes[k])
      if (int_of(stripe_reads, {32'd0, cut_stripes[k]}, 0) < 2)
        fail($sformatf("stripe %h, cut by a receive reset, was never read again", cut_stripes[k]));
    if (cut_reads < 4) fail($sformatf("bench error: only %0d reads cut by the receive resets", cut_reads));

    // Unrequested beats behind the last read. READ_STRIPEs are held at the port while the slots fill, so that the
    // last read is known: the walk stops, and the busy slots are read in turn.
    for (int step = 0; step < 2; step++) begin
      reads_refused = 1'b1;
      patrol(1'b1);
      wait_core_cycles(150);
      patrol(1'b0);
      wait_core_cycles(40);
      apb_read(STATUS, status);
      busy = int'(status[5:3]);
      if (busy == 0) fail("bench error: no slot busy with READ_STRIPEs held at the port");
      unrequested_first = reads_taken;
      unrequested_after = reads_taken + busy - 1;
      unrequested_gap_ps = 600 * step;
      add_event(EV_RX_FAULT, 0, 4, '0, 0, 1'b0, 1'b1);
      expected_events[expected_events.size() - 1].check_stripe = 1'b0;
      reads_refused = 1'b0;
      wait_reads(unrequested_after + 2);
      wait_core_cycles(100);
      wait_idle();
      drain_log(1'b1);
    end
    unrequested_first = -1;
    unrequested_after = -1;

    // A READ_STRIPE held at the port through a drain. rx_rst_n of one lane pulses a few cycles after it shows, and
    // cmd_ready stays low for READ_TIMEOUT + 300 cycles or more, so that the read is taken just as the drain's wait
    // would end. The drain must last READ_TIMEOUT beyond that read and drop its data, and every stripe must be
    // checked and written with its own data.
    apb_write(READ_TIMEOUT, 32'd400);
    read_timeout_cycles = 400;
    set_thresholds(1, 0);
    for (int k = 0; k < 24; k++) begin
      target = stripe_at(21, ahead(21, k));
      nth = int_of(stripe_reads, {32'd0, target}, 0);
      plan(target, below(8), INJ_ERRORS, 1 + below(8), nth, nth + 3);
    end
    patrol(1'b1);
    wait_reads(reads_taken + 6);
    reads_refused = 1'b1;
    start = core_cycle;
    while (!(cmd_valid && cmd_data[127:124] == 4'h1 && previous_stalled)) begin
      @(negedge core_clk);
      if (core_cycle - start > 2000) fail("bench error: no READ_STRIPE held at the port");
    end
    wait_core_cycles(2 + below(6));

    // Every stripe in flight may be aborted by the drain, after its events or before them
    for (longint read = reads_taken - 8; read < reads_taken; read++) begin
      target = read_stripe_of[read];
      foreach (expected_events[k]) if (expected_events[k].stripe == target) expected_events[k].optional = 1'b1;
      if (!writes_optional.exists(target)) writes_optional[target] = '0;
      writes_optional[target] |= mask_of(writes_allowed, target);
      writes_allowed[target] = '0;
    end
    add_event(EV_RX_FAULT, 0, 3, '0, 0, 1'b0, 1'b1);
    expected_events[expected_events.size() - 1].check_stripe = 1'b0;
    drained_stripes.delete();
    drained_reads_before.delete();
    drain_open = 1'b1;
    drain_start_cycle = core_cycle;
    lane = below(4);
    lane_reset_n[lane] = 1'b0;
    repeat (3) @(posedge rx_clock[lane]);
    #(300);
    lane_reset_n[lane] = 1'b1;
    wait_core_cycles(read_timeout_cycles + 300 + below(100));
    reads_refused = 1'b0;
    start = core_cycle;
    while (drain_open) begin
      @(negedge core_clk);
      if (core_cycle - start > 4000) fail("no READ_STRIPE offered within 4000 cycles of the held one");
    end
    if (drained_stripes.size() == 0) fail("bench error: the READ_STRIPE held through the drain was not taken in it");
    wait_reads(reads_taken + 12);
    patrol(1'b0);
    wait_idle();
    foreach (drained_stripes[k])
      if (int_of(stripe_reads, {32'd0, drained_stripes[k]}, 0) <= drained_reads_before[k])
        fail($sformatf("stripe %h, taken while a drain waited, was not read again", drained_stripes[k]));
    drain_log(1'b1);

    check_writes_done();
    check_counters();
    check_irq();
  endtask

  // BACKLOG: two stripes in three carry a codeword with 8 errors in 8 different beats, on lane 2 in the first and on
  // lane 3 in the second, with the media at full rate and DRIFT at 0 so that no WRITE_LINE holds a slot. The corrector
  // then hardly rests, and the residue check of each corrected stripe takes every free cycle of both accumulators
  // for about 80 cycles. It starts as the next codeword's patches reach accumulator 23, which keeps them in its queue
  // until the codeword after that comes, so that only the queue's ready holds the corrector back.
  task automatic test_backlog();
    logic [31:0] stripe;
    bring_up(22, 22, 256, regions(22, 22));
    clear_expectations();
    set_thresholds(0, 0);
    for (int offset = 0; offset < 30; offset++) begin
      stripe = stripe_at(22, offset);
      if (offset % 3 == 0) plan(stripe, 4, INJ_SPREAD, 8);
      if (offset % 3 == 1) plan(stripe, 6, INJ_SPREAD, 8);
    end
    patrol(1'b1);
    wait_reads(34);
    settle_and_check();
    if (expect_counter[C_CORRECTED] != 20) fail("bench error: backlog stripes were not all planned as corrected");
  endtask

  // REGION PASSES: REGION_PASSES and IRQ_STATUS REGION_PASS against the wraps of the walk, then each place where a
  // wrap meets a request. Those are found by trials in which the wrap comes one core cycle later per step, because
  // the walk reads one cursor a cycle over the disabled regions between FIRST and the one region that wraps.
  localparam int TRIAL_FIRST = 100;
  localparam int TRIAL_SIZE = 64;
  localparam int TRIAL_REACH = 48;         // farthest distance from FIRST that a trial uses

  localparam int RACE_COUNTER = 0;         // REGION_PASSES written
  localparam int RACE_STATUS = 1;          // REGION_PASS written with one
  localparam int RACE_INIT = 2;            // CTRL.INIT written with PATROL_EN still set
  localparam int RACE_DISABLE = 3;         // the wrapping region's cursor written with its enable clear

  int trial_residue = -1;
  int trial_region = -1;                   // region whose cursor the last trial left enabled
  bit trial_primed = 1'b0;
  bit trial_run [int];                     // race * 256 + distance

  function automatic logic [11:0] passes_address();
    return COUNTERS + 12'(4 * C_PASSES);
  endfunction

  // Wraps among the next stripes of a strict walk
  function automatic int passes_ahead(int steps);
    int next_offset [int];
    int region;
    int offset;
    int count;
    next_offset = walk_next_offset;
    region = walk_previous_region;
    count = 0;
    for (int step = 0; step < steps; step++) begin
      region = next_enabled_region(region);
      offset = int_at(next_offset, region, 0);
      if (offset + 1 >= region_size) count++;
      next_offset[region] = offset + 1 >= region_size ? 0 : offset + 1;
    end
    return count;
  endfunction

  // While the walk runs, REGION_PASSES holds every wrap whose READ_STRIPE was taken before the read, and at most the
  // wraps of the six stripes that the slots can hold beyond the last one taken
  task automatic check_passes_running();
    logic [31:0] value;
    longint low;
    longint high;
    if (walk_previous_region < 0) fail("bench error: REGION_PASSES checked before the walk read anything");
    low = expect_counter[C_PASSES];
    apb_read(passes_address(), value);
    high = expect_counter[C_PASSES] + passes_ahead(6);
    if (longint'(value) < low || longint'(value) > high)
      fail($sformatf("REGION_PASSES reads %0d while the walk runs, expected %0d to %0d", value, low, high));
  endtask

  task automatic check_cursor(input int region);
    logic [63:0] cursor;
    logic [63:0] expected;
    memory_read(MEMORY_CURSOR, region, cursor);
    expected = {30'd0, region_enabled[region], region_rebuild[region], 8'(int_at(passes_of_region, region, 0)),
                24'(int_at(walk_next_offset, region, 0))};
    if (cursor != expected) fail($sformatf("cursor %0d reads %h, expected %h", region, cursor, expected));
  endtask

  // Waits for the apb_clk falling edge whose next rising edge lies as far after a core_clk rising edge as in the first
  // trial. At a 941 ps core period the two clocks come back to that phase every 941 APB cycles, and each APB write of
  // a trial then reaches the core in the same cycle, counted from the start of the trial, as in every other trial.
  task automatic align_to_core();
    int period;
    int residue;
    period = core_high_ps + core_low_ps;
    forever begin
      @(negedge apb_clk);
      residue = int'(($time + 2500) % period);
      if (trial_residue < 0 && residue != 0) trial_residue = residue;
      if (residue == trial_residue) break;
    end
  endtask

  task automatic disable_trial_region();
    if (trial_region < 0) return;
    memory_write(MEMORY_CURSOR, trial_region, '0);
    region_enabled[trial_region] = 1'b0;
    trial_region = -1;
  endtask

  // A walk stopped between regions resumes there. FIRST walked as a range of its own puts it back at FIRST.
  task automatic trial_prime();
    longint since;
    disable_trial_region();
    memory_write(MEMORY_CURSOR, TRIAL_FIRST, {30'd0, 1'b1, 1'b0, 8'd0, 24'd0});
    apb_write(REGION_RANGE, {16'd0, 8'(TRIAL_FIRST), 8'(TRIAL_FIRST)});
    region_first = TRIAL_FIRST;
    region_last = TRIAL_FIRST;
    region_enabled[TRIAL_FIRST] = 1'b1;
    walk_next_offset[TRIAL_FIRST] = 0;
    trial_region = TRIAL_FIRST;
    since = reads_taken;
    patrol(1'b1);
    wait_reads(since + 1);
    patrol(1'b0);
    wait_idle();
    trial_primed = 1'b1;
  endtask

  // One trial: PATROL_EN starts the walk, which wraps the cursor of the region `distance` after FIRST, the race
  // request follows as the next APB write, and PATROL_EN is cleared while SETTLE still holds the wrapped stripe, so
  // that the walk takes nothing else. Gives the raced bit as read afterwards, and whether the stripe was read.
  task automatic pass_trial(input int race, input int distance, output bit outcome, output bit wrapped);
    logic [31:0] passes;
    logic [31:0] status;
    logic [31:0] value;
    logic [63:0] cursor;
    logic [63:0] written;
    logic [31:0] stripe;
    int region;
    int polls;
    int reads_before;
    longint since;
    region = TRIAL_FIRST + distance;
    stripe = stripe_at(region, TRIAL_SIZE - 1);
    trial_run[race * 256 + distance] = 1'b1;
    written = {30'd0, 1'b0, 1'b0, 8'h5A, 24'(TRIAL_SIZE - 1)};
    if (!trial_primed) trial_prime();
    if (trial_region != region) disable_trial_region();
    memory_write(MEMORY_CURSOR, region, {30'd0, 1'b1, 1'b0, 8'(distance), 24'(TRIAL_SIZE - 1)});
    apb_write(REGION_RANGE, {16'd0, region[7:0], 8'(TRIAL_FIRST)});
    region_first = TRIAL_FIRST;
    region_last = region;
    region_enabled[region] = 1'b1;
    walk_next_offset[region] = TRIAL_SIZE - 1;
    trial_region = region;
    apb_write(passes_address(), 32'd0);
    apb_write(IRQ_STATUS, 32'h80);
    if (race == RACE_DISABLE) begin
      apb_write(MEM_ADDR, {22'd0, 2'(MEMORY_CURSOR), region[7:0]});
      apb_write(MEM_WDATA_LO, written[31:0]);
      apb_write(MEM_WDATA_HI, written[63:32]);
    end
    since = reads_taken;
    reads_before = int_of(stripe_reads, {32'd0, stripe}, 0);

    align_to_core();
    patrol(1'b1);
    case (race)
      RACE_COUNTER: apb_write(passes_address(), 32'hFFFF_FFFF);
      RACE_STATUS: apb_write(IRQ_STATUS, 32'h80);
      RACE_INIT: apb_write(CTRL, 32'h3);
      default: apb_write(MEM_CMD, 32'd2);
    endcase
    patrol(1'b0);

    if (race == RACE_INIT) begin
      polls = 0;
      do begin
        apb_read(CTRL, value);
        polls++;
        if (polls > 400) fail("CTRL.INIT never cleared");
      end while (value[1]);
    end
    wait_idle();
    wrapped = int_of(stripe_reads, {32'd0, stripe}, 0) > reads_before;
    if (reads_taken != since + longint'(wrapped))
      fail($sformatf("%0d stripes read in a trial of region %0d, which %s", reads_taken - since, region,
                     wrapped ? "wrapped" : "did not wrap"));
    apb_read(passes_address(), passes);
    apb_read(IRQ_STATUS, status);
    if (status[6:0] != 0) fail($sformatf("IRQ_STATUS %h after a trial of clean stripes", status));
    if (trace) note($sformatf("trial %0d at distance %0d: read %0d, REGION_PASSES %0d, IRQ_STATUS %h", race, distance,
                              wrapped, passes, status));

    case (race)
      RACE_COUNTER, RACE_STATUS: begin
        if (!wrapped) fail($sformatf("the walk did not reach region %0d before PATROL_EN was cleared", region));
        if (race == RACE_COUNTER && (passes > 1 || !status[7]))
          fail($sformatf("one wrap and a write of REGION_PASSES left REGION_PASSES %0d and IRQ_STATUS %h", passes,
                         status));
        if (race == RACE_STATUS && passes != 1)
          fail($sformatf("one wrap left REGION_PASSES %0d", passes));
        outcome = race == RACE_COUNTER ? passes[0] : status[7];
        trial_primed = 1'b1;
      end
      default: begin
        // The wrap counts exactly when its stripe is taken and read, and the cursor ends as INIT or software left it
        if (passes != 32'(wrapped) || status[7] != wrapped)
          fail($sformatf("%s at distance %0d: stripe %sread, but REGION_PASSES %0d and IRQ_STATUS %h",
                         race == RACE_INIT ? "INIT" : "region disabled", distance, wrapped ? "" : "not ", passes,
                         status));
        memory_read(MEMORY_CURSOR, region, cursor);
        if (cursor != (race == RACE_INIT ? 64'd0 : written))
          fail($sformatf("cursor %0d reads %h after the %s met its wrap", region, cursor,
                         race == RACE_INIT ? "INIT" : "write that disabled it"));
        region_enabled[region] = 1'b0;
        trial_region = -1;
        if (race == RACE_INIT) begin
          map_lost.delete();
          map_entry.delete();
          map_set_used.delete();
        end
        outcome = !wrapped;
        trial_primed = wrapped;
      end
    endcase
  endtask

  // Smallest distance in [low, high] whose trial gives 1, for an outcome that is 0 at low and 1 at high
  task automatic find_step(input int race, input int low, input int high, output int found);
    bit outcome;
    bit wrapped;
    int middle;
    pass_trial(race, low, outcome, wrapped);
    if (outcome) fail($sformatf("trial %0d already gives 1 at distance %0d", race, low));
    pass_trial(race, high, outcome, wrapped);
    if (!outcome) fail($sformatf("trial %0d still gives 0 at distance %0d", race, high));
    while (high - low > 1) begin
      middle = (low + high) / 2;
      pass_trial(race, middle, outcome, wrapped);
      if (outcome) high = middle;
      else low = middle;
    end
    found = high;
  endtask

  task automatic test_region_pass();
    bit outcome;
    bit wrapped;
    int counter_step;
    int init_step;
    int disable_step;
    longint since;

    // Three regions of eight stripes with a disabled one among them, walked twice, REGION_PASSES read on the way
    bring_up(40, 43, 8, regions(40, 41) | regions(43, 43));
    walk_strict = 1'b1;
    apb_write(IRQ_ENABLE, 32'hFF);
    irq_enable_model = 8'hFF;
    clear_expectations();
    passes_of_region.delete();
    since = reads_taken;
    patrol(1'b1);
    for (int k = 0; k < 6; k++) begin
      wait_reads(reads_taken + 5 + below(4));
      check_passes_running();
    end
    wait_reads(since + 48);
    settle_and_check();
    for (int region = 40; region <= 43; region++) check_cursor(region);
    if (expect_counter[C_PASSES] < 6) fail($sformatf("bench error: only %0d wraps", expect_counter[C_PASSES]));

    // REGION_PASS against its enable and the byte strobes, and REGION_PASSES cleared by a write
    clear_counters();
    clear_expectations();
    apb_write(IRQ_ENABLE, 32'h7F);
    irq_enable_model = 8'h7F;
    patrol(1'b1);
    while (expect_counter[C_PASSES] == 0) wait_reads(reads_taken + 1);
    patrol(1'b0);
    wait_idle();
    expect_register(IRQ_STATUS, 32'h80);
    repeat (12) @(negedge apb_clk);
    if (ras_irq) fail("ras_irq high with REGION_PASS set and not enabled");
    apb_write(IRQ_ENABLE, 32'hFF);
    irq_enable_model = 8'hFF;
    repeat (12) @(negedge apb_clk);
    if (!ras_irq) fail("ras_irq low with REGION_PASS set and enabled");
    apb_write(IRQ_STATUS, 32'hFFFF_FF7F);
    expect_register(IRQ_STATUS, 32'h80);
    apb_write(IRQ_STATUS, 32'h0000_0080, 4'b1110);
    expect_register(IRQ_STATUS, 32'h80);
    apb_write(IRQ_STATUS, 32'h0000_0080, 4'b0001);
    expect_register(IRQ_STATUS, 32'h00);
    repeat (12) @(negedge apb_clk);
    if (ras_irq) fail("ras_irq still high after REGION_PASS was cleared");
    expect_register(passes_address(), 32'(expect_counter[C_PASSES]));
    apb_write(passes_address(), 32'h1234_5678);
    expect_register(passes_address(), 32'd0);
    clear_expectations();

    // A range of one region, walked three times
    program_walk(60, 60, 8, regions(60, 60), '0);
    passes_of_region.delete();
    clear_counters();
    clear_expectations();
    since = reads_taken;
    patrol(1'b1);
    for (int k = 0; k < 3; k++) begin
      wait_reads(reads_taken + 6 + below(4));
      check_passes_running();
    end
    wait_reads(since + 24);
    settle_and_check();
    check_cursor(60);

    // Two regions whose cursors stand on their last offsets, so that successive stripes of the walk both wrap
    program_walk(61, 62, 8, regions(61, 62), '0);
    for (int region = 61; region <= 62; region++) begin
      memory_write(MEMORY_CURSOR, region, {30'd0, 1'b1, 1'b0, 8'd0, 24'd7});
      walk_next_offset[region] = 7;
    end
    passes_of_region.delete();
    clear_counters();
    clear_expectations();
    patrol(1'b1);
    wait_reads(reads_taken + 2);
    patrol(1'b0);
    wait_idle();
    check_writes_done();
    check_counters();
    expect_register(IRQ_STATUS, 32'h80);
    check_cursor(61);
    check_cursor(62);

    // A core reset clears REGION_PASSES and REGION_PASS, and the cursors keep their pass counts
    core_reset_pulse(20);
    wait_core_cycles(40);
    expect_register(passes_address(), 32'd0);
    expect_register(IRQ_STATUS, 32'h0);
    check_cursor(61);
    check_cursor(62);
    clear_expectations();
    apb_write(IRQ_ENABLE, 32'hFF);

    // Cursors left at or above REGION_SIZE, one by a cursor write and one by lowering REGION_SIZE. Each is read at
    // its own offset and wraps at that write-back.
    program_walk(63, 64, 16, regions(63, 64), '0);
    memory_write(MEMORY_CURSOR, 63, {30'd0, 1'b1, 1'b0, 8'd0, 24'd20});
    walk_next_offset[63] = 20;
    memory_write(MEMORY_CURSOR, 64, {30'd0, 1'b1, 1'b0, 8'd0, 24'd12});
    walk_next_offset[64] = 12;
    apb_write(REGION_SIZE, 32'd8);
    region_size = 8;
    passes_of_region.delete();
    clear_counters();
    clear_expectations();
    since = reads_taken;
    patrol(1'b1);
    wait_reads(since + 6);
    settle_and_check();
    if (int_of(stripe_reads, {32'd0, stripe_at(63, 20)}, 0) != 1 || int_of(stripe_reads, {32'd0, stripe_at(64, 12)}, 0) != 1)
      fail("bench error: the cursors above REGION_SIZE were not taken");
    check_cursor(63);
    check_cursor(64);

    // A stripe read again never counts. The READ_STRIPE of a region's last offset is answered with all ones, a
    // framing error, so that stripe and the ones behind it are read again after the drain.
    program_walk(65, 65, 16, regions(65, 65), '0);
    memory_write(MEMORY_CURSOR, 65, {30'd0, 1'b1, 1'b0, 8'd0, 24'd15});
    walk_next_offset[65] = 15;
    walk_strict = 1'b0;
    clear_counters();
    clear_expectations();
    tolerated_kinds[EV_ABORT] = 1;
    counter_known[C_ABORTS] = 1'b0;
    fault_kind = FAULT_ONES;
    fault_read = reads_taken;
    fault_repeat = 0;
    patrol(1'b1);
    wait_reads(reads_taken + 6);
    patrol(1'b0);
    wait_idle();
    fault_kind = FAULT_NONE;
    if (fault_stripe != stripe_at(65, 15) || int_of(stripe_reads, {32'd0, fault_stripe}, 0) != 2)
      fail("bench error: the last offset was not read again after its framing error");
    check_writes_done();
    drain_log(1'b1);
    check_counters();
    expect_register(passes_address(), 32'd1);
    expect_register(IRQ_STATUS, 32'h80, 32'h80);
    check_irq();
    walk_next_offset[65] = 0;
    for (int offset = 0; offset < 15; offset++)
      if (int_of(stripe_reads, {32'd0, stripe_at(65, offset)}, 0) > 0) walk_next_offset[65] = offset + 1;
    passes_of_region[65] = 1;
    check_cursor(65);

    // Where a wrap meets a request. SETTLE holds each trial's stripe until PATROL_EN has been cleared.
    walk_strict = 1'b0;
    apb_write(SETTLE, 32'd256);
    apb_write(REGION_SIZE, TRIAL_SIZE);
    region_size = TRIAL_SIZE;

    // A write of REGION_PASSES in the cycle of a wrap wins, and a set of REGION_PASS wins over the write that clears
    // it. The counter keeps the wrap only from the distance at which the wrap comes after the write, and the bit
    // one step earlier, where they come in the same cycle.
    find_step(RACE_COUNTER, 0, TRIAL_REACH, counter_step);
    if (counter_step < 2) fail($sformatf("bench error: REGION_PASSES keeps the wrap from distance %0d", counter_step));
    pass_trial(RACE_STATUS, counter_step - 1, outcome, wrapped);
    if (!outcome)
      fail($sformatf("REGION_PASS cleared at distance %0d, one step before REGION_PASSES keeps the wrap: a wrap in the cycle of the clearing write must clear the counter and leave the bit set",
                     counter_step - 1));
    pass_trial(RACE_STATUS, counter_step - 2, outcome, wrapped);
    if (outcome)
      fail($sformatf("REGION_PASS set at distance %0d, two steps before REGION_PASSES keeps the wrap, where the wrap comes before the clearing write",
                     counter_step - 2));

    // INIT requested as the walk reads the cursor, and the region disabled by software as the walk reads its cursor:
    // the wrap counts exactly when its stripe is read. The steps before each boundary have the request landing while
    // the cursor is in the walk's three-stage pipeline.
    find_step(RACE_INIT, 0, TRIAL_REACH, init_step);
    for (int back = 1; back <= 3; back++)
      if (init_step >= back && !trial_run.exists(RACE_INIT * 256 + init_step - back))
        pass_trial(RACE_INIT, init_step - back, outcome, wrapped);
    find_step(RACE_DISABLE, 0, TRIAL_REACH, disable_step);
    for (int back = 1; back <= 3; back++)
      if (disable_step >= back && !trial_run.exists(RACE_DISABLE * 256 + disable_step - back))
        pass_trial(RACE_DISABLE, disable_step - back, outcome, wrapped);
    $display("region_pass: REGION_PASSES keeps a wrap from distance %0d, INIT stops it from %0d, disabling from %0d",
             counter_step, init_step, disable_step);

    disable_trial_region();
    clear_counters();
    clear_expectations();
    check_writes_done();
    drain_log(1'b1);
    check_counters();
  endtask
