// Unit bench of stripe_lock: directed races and a random run, each cycle checked against a reference.
`timescale 1ns / 1ps

module stripe_lock_tb;

  localparam realtime PERIOD = 0.941;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        port_enable = 1'b1;
  logic        hw_req_valid = 1'b0;
  logic [31:0] hw_req_stripe = '0;
  logic        hw_rsp_valid;
  logic        hw_rsp_hold;
  logic        alloc_valid = 1'b0;
  logic [2:0]  alloc_slot = '0;
  logic        alloc_kind = 1'b0;
  logic [31:0] alloc_stripe = '0;
  logic [5:0]  free_mask = '0;
  logic        commit_valid = 1'b0;
  logic [2:0]  commit_slot = '0;
  logic        commit_ok;
  logic        write_done_valid = 1'b0;
  logic [2:0]  write_done_slot = '0;
  logic [5:0]  overwritten;
  logic [5:0]  entry_valid;

  stripe_lock dut (.*);

  always #(PERIOD / 2) clk = ~clk;

  int errors = 0;
  int checks = 0;
  string test;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("BENCH FAIL %s at %0t: %s", test, $time, what);
    end
  endtask

  // REFERENCE
  // The rules of the lock restated per cycle: compare in the cycle after the request is
  // registered, answer a cycle later, commits see the compare of their own cycle.
  bit          ref_req_valid;
  bit [31:0]   ref_req_stripe;
  bit          ref_rsp_valid;
  bit          ref_rsp_hold;
  bit [5:0]    ref_valid;
  bit [5:0]    ref_rebuild;
  bit [5:0]    ref_overwritten;
  int          ref_writes [6];
  bit [31:0]   ref_stripe [6];

  function automatic bit ref_hit(int slot);
    return ref_req_valid && port_enable && ref_valid[slot] && ref_stripe[slot] == ref_req_stripe;
  endfunction

  function automatic bit ref_hold();
    for (int slot = 0; slot < 6; slot++) begin
      if (ref_hit(slot) && (ref_rebuild[slot] || ref_writes[slot] != 0)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit ref_commit_ok(int slot);
    return ref_valid[slot] && !ref_overwritten[slot] && !(ref_hit(slot) && !ref_hold());
  endfunction

  always @(posedge clk) begin
    bit hold;
    hold = ref_hold();
    if (!rst_n) begin
      ref_req_valid <= 1'b0;
      ref_rsp_valid <= 1'b0;
      ref_rsp_hold <= 1'b0;
      ref_valid <= '0;
      ref_rebuild <= '0;
      ref_overwritten <= '0;
      for (int slot = 0; slot < 6; slot++) begin
        ref_writes[slot] <= 0;
      end
    end else begin
      ref_req_valid <= hw_req_valid && port_enable;
      ref_rsp_valid <= ref_req_valid && port_enable;
      ref_rsp_hold <= hold;
      for (int slot = 0; slot < 6; slot++) begin
        automatic bit take = commit_valid && commit_slot == 3'(slot) && ref_commit_ok(slot);
        automatic bit done = write_done_valid && write_done_slot == 3'(slot);
        if (alloc_valid && alloc_slot == 3'(slot)) begin
          ref_valid[slot] <= 1'b1;
          ref_rebuild[slot] <= alloc_kind;
          ref_overwritten[slot] <= 1'b0;
          ref_writes[slot] <= 0;
          ref_stripe[slot] <= alloc_stripe;
        end else if (free_mask[slot]) begin
          ref_valid[slot] <= 1'b0;
          ref_overwritten[slot] <= 1'b0;
          ref_writes[slot] <= 0;
        end else begin
          if (ref_hit(slot) && !hold) begin
            ref_overwritten[slot] <= 1'b1;
          end
          ref_writes[slot] <= ref_writes[slot] + int'(take) - int'(done && ref_writes[slot] != 0);
        end
      end
    end
    ref_req_stripe <= hw_req_stripe;
  end

  // registered outputs half a cycle after the edge, commit_ok once the test has set its inputs
  always @(negedge clk) begin
    if (rst_n) begin
      check(hw_rsp_valid == ref_rsp_valid, "hw_rsp_valid differs from the reference");
      check(!ref_rsp_valid || hw_rsp_hold == ref_rsp_hold, "hw_rsp_hold differs from the reference");
      check(entry_valid == ref_valid, "entry_valid differs from the reference");
      check((overwritten & ref_valid) == (ref_overwritten & ref_valid), "overwritten differs from the reference");
    end
    #(PERIOD / 8);
    if (rst_n) begin
      check(commit_ok == ref_commit_ok(int'(commit_slot)), "commit_ok differs from the reference");
    end
  end

  // DRIVERS
  task automatic step(int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic idle();
    hw_req_valid = 1'b0;
    alloc_valid = 1'b0;
    free_mask = '0;
    commit_valid = 1'b0;
    write_done_valid = 1'b0;
  endtask

  task automatic request(logic [31:0] stripe);
    hw_req_valid = 1'b1;
    hw_req_stripe = stripe;
  endtask

  task automatic allocate(int slot, bit rebuild, logic [31:0] stripe);
    alloc_valid = 1'b1;
    alloc_slot = 3'(slot);
    alloc_kind = rebuild;
    alloc_stripe = stripe;
  endtask

  task automatic commit(int slot);
    commit_valid = 1'b1;
    commit_slot = 3'(slot);
  endtask

  task automatic write_done(int slot);
    write_done_valid = 1'b1;
    write_done_slot = 3'(slot);
  endtask

  // one request, answered two cycles later with the expected hold
  task automatic ask(logic [31:0] stripe, bit hold);
    request(stripe);
    step();
    idle();
    check(!hw_rsp_valid, "answer a cycle early");
    step();
    check(hw_rsp_valid && hw_rsp_hold == hold, $sformatf("answer to %h is not %s", stripe, hold ? "hold" : "go"));
  endtask

  task automatic setup(int slot, bit rebuild, logic [31:0] stripe);
    allocate(slot, rebuild, stripe);
    step();
    idle();
  endtask

  task automatic reset();
    idle();
    rst_n = 1'b0;
    step(2);
    rst_n = 1'b1;
  endtask

  // TESTS
  task automatic test_answer_cycle();
    setup(2, 1'b1, 32'h0000_0b0b);
    ask(32'h0000_0a0a, 1'b0);
    check(overwritten == '0, "a miss set overwritten");

    // requests every cycle are answered every cycle, in order
    for (int n = 0; n < 8; n++) begin
      request(n[0] ? 32'h0000_0b0b : 32'h0000_0a0a);
      step();
      if (n >= 1) begin
        check(hw_rsp_valid && hw_rsp_hold == (n % 2 == 0), "back-to-back answer out of order");
      end else begin
        check(!hw_rsp_valid, "answer a cycle early");
      end
    end
    idle();
    step();
    check(hw_rsp_valid && hw_rsp_hold, "last back-to-back answer");
    step();
    check(!hw_rsp_valid, "answer without a request");
  endtask

  task automatic test_hold_go();
    setup(1, 1'b0, 32'h1111_0001);
    setup(4, 1'b1, 32'h4444_0004);
    ask(32'h4444_0004, 1'b1);
    check(!overwritten[4], "hold on a rebuild entry set overwritten");
    ask(32'h1111_0001, 1'b0);
    check(overwritten[1], "go on a patrol entry left overwritten clear");

    // a patrol entry holds while it is writing
    setup(2, 1'b0, 32'h2222_0002);
    commit(2);
    step();
    idle();
    ask(32'h2222_0002, 1'b1);
    check(!overwritten[2], "hold on a writing entry set overwritten");
    write_done(2);
    step();
    idle();
    ask(32'h2222_0002, 1'b0);
    check(overwritten[2], "go after the write left overwritten clear");
  endtask

  task automatic test_commit_race();
    // a go hit in the commit cycle refuses the commit, and overwritten refuses the next one
    setup(0, 1'b0, 32'h0000_a000);
    request(32'h0000_a000);
    step();
    idle();
    commit(0);
    #(PERIOD / 4);
    check(!commit_ok, "commit allowed in the cycle of a go hit");
    step();
    idle();
    commit(0);
    #(PERIOD / 4);
    check(!commit_ok && overwritten[0], "commit allowed after the go hit");
    step();
    idle();

    // a commit one cycle ahead of the compare makes the request hold
    setup(3, 1'b0, 32'h0000_a003);
    request(32'h0000_a003);
    commit(3);
    #(PERIOD / 4);
    check(commit_ok, "commit refused before the compare");
    step();
    idle();
    step();
    check(hw_rsp_valid && hw_rsp_hold && !overwritten[3], "request after a commit not held");

    // held requests every cycle never block a rebuild commit
    setup(5, 1'b1, 32'h0000_b005);
    for (int n = 0; n < 6; n++) begin
      request(32'h0000_b005);
      if (n == 2) begin
        commit(5);
        #(PERIOD / 4);
        check(commit_ok, "rebuild commit blocked by a held request");
      end
      step();
      commit_valid = 1'b0;
      if (n >= 1) begin
        check(hw_rsp_valid && hw_rsp_hold, "request on a rebuild entry not held");
      end
    end
    idle();
    step(2);

    // a held request on a writing patrol entry does not block its next rewrite
    setup(1, 1'b0, 32'h0000_c001);
    commit(1);
    step();
    idle();
    request(32'h0000_c001);
    step();
    idle();
    commit(1);
    #(PERIOD / 4);
    check(commit_ok, "second rewrite blocked by a held request");
    step();
    idle();
    check(hw_rsp_valid && hw_rsp_hold, "request on a writing entry not held");
    write_done(1);
    step();
    idle();
    ask(32'h0000_c001, 1'b1);
    write_done(1);
    step();
    idle();

    // commit on a free entry
    commit(4);
    #(PERIOD / 4);
    check(!commit_ok, "commit allowed on a free entry");
    step();
    idle();
  endtask

  task automatic test_alloc_race();
    // a request compared in the allocation cycle misses
    request(32'h0000_d000);
    step();
    idle();
    allocate(0, 1'b0, 32'h0000_d000);
    step();
    idle();
    check(hw_rsp_valid && !hw_rsp_hold && entry_valid[0], "request in the allocation cycle");
    step();
    check(!overwritten[0], "request in the allocation cycle set overwritten");

    // allocation a cycle ahead of the compare is seen
    allocate(1, 1'b1, 32'h0000_d001);
    request(32'h0000_d001);
    step();
    idle();
    step();
    check(hw_rsp_valid && hw_rsp_hold, "allocation before the compare not seen");

    // a re-read allocation clears overwritten, even against a go hit of its own cycle
    ask(32'h0000_d000, 1'b0);
    check(overwritten[0], "go hit left overwritten clear");
    request(32'h0000_d000);
    step();
    idle();
    allocate(0, 1'b0, 32'h0000_d000);
    step();
    idle();
    check(hw_rsp_valid && !hw_rsp_hold, "request in the re-read cycle");
    check(!overwritten[0] && entry_valid[0], "re-read left overwritten set");
  endtask

  task automatic test_free_race();
    // the compare of the free cycle still sees the entry
    setup(5, 1'b1, 32'h0000_e005);
    request(32'h0000_e005);
    step();
    idle();
    free_mask = 6'b100000;
    step();
    idle();
    check(hw_rsp_valid && hw_rsp_hold && !entry_valid[5], "request in the free cycle");
    ask(32'h0000_e005, 1'b0);
    check(!overwritten[5], "miss after the free set overwritten");

    // a go hit in the free cycle leaves nothing behind
    setup(2, 1'b0, 32'h0000_e002);
    request(32'h0000_e002);
    step();
    idle();
    free_mask = 6'b000100;
    step();
    idle();
    check(hw_rsp_valid && !hw_rsp_hold, "go in the free cycle");
    step();
    check(!overwritten[2] && !entry_valid[2], "go in the free cycle left the entry");

    // several slots freed at once
    setup(0, 1'b0, 32'h0000_f000);
    setup(3, 1'b1, 32'h0000_f003);
    free_mask = 6'b001001;
    step();
    idle();
    check(entry_valid[0] == 1'b0 && entry_valid[3] == 1'b0, "mask free");
  endtask

  task automatic test_writing_count();
    // the last beat of one rewrite may be accepted after the next rewrite of the slot commits
    setup(1, 1'b0, 32'h0000_9001);
    commit(1);
    step();
    idle();
    commit(1);
    step();
    idle();
    write_done(1);
    step();
    idle();
    ask(32'h0000_9001, 1'b1);
    check(!overwritten[1], "hold with one rewrite left set overwritten");

    // a commit and a write done of one slot in one cycle keep it writing
    commit(1);
    write_done(1);
    step();
    idle();
    ask(32'h0000_9001, 1'b1);
    write_done(1);
    step();
    idle();
    ask(32'h0000_9001, 1'b0);
    check(overwritten[1], "go after the last write left overwritten clear");
  endtask

  task automatic test_port_enable();
    setup(0, 1'b0, 32'h0000_7000);

    // a closed port does not register the request
    port_enable = 1'b0;
    request(32'h0000_7000);
    step();
    idle();
    port_enable = 1'b1;
    step();
    check(!hw_rsp_valid, "answer to a request on a closed port");

    // a request already registered is dropped when the port closes in its compare cycle
    request(32'h0000_7000);
    step();
    idle();
    port_enable = 1'b0;
    step();
    port_enable = 1'b1;
    check(!hw_rsp_valid, "answer after the port closed");
    step();
    check(!overwritten[0], "dropped request set overwritten");
    ask(32'h0000_7000, 1'b0);
    check(overwritten[0], "request after the port opened");
  endtask

  task automatic test_reset();
    setup(4, 1'b1, 32'h0000_6004);
    commit(4);
    request(32'h0000_6004);
    step();
    idle();
    rst_n = 1'b0;
    step();
    check(!hw_rsp_valid, "answer during reset");
    step();
    rst_n = 1'b1;
    check(entry_valid == '0 && overwritten == '0, "entries survive reset");

    // a request in the first cycle after reset is answered as usual, and the packet committed
    // before the reset still reports its last beat, which changes nothing
    write_done(4);
    ask(32'h0000_6004, 1'b0);
    check(entry_valid == '0 && overwritten == '0, "write done after reset");
    commit(4);
    #(PERIOD / 4);
    check(!commit_ok, "commit allowed on an entry cleared by reset");
    step();
    idle();
  endtask

  task automatic test_compare_bits();
    for (int slot = 0; slot < 6; slot++) begin
      logic [31:0] stripe;
      stripe = 32'h5a5a_0000 | 32'(slot);
      setup(slot, slot % 2 == 1, stripe);
      for (int b = 0; b < 32; b++) begin
        request(stripe ^ (32'd1 << b));
        step();
      end
      idle();
      step(2);
      check(!overwritten[slot], $sformatf("one-bit miss hit slot %0d", slot));
      ask(stripe, slot % 2 == 1);
      check(overwritten[slot] == (slot % 2 == 0), $sformatf("exact request on slot %0d", slot));
    end
  endtask

  task automatic test_random(int cycles);
    logic [31:0] pool [4] = '{32'h0000_0001, 32'h0000_0002, 32'h8000_0001, 32'h0000_0003};
    for (int n = 0; n < cycles; n++) begin
      idle();
      port_enable = $urandom_range(99) >= 3;
      if ($urandom_range(99) < 60) begin
        request(pool[$urandom_range(3)]);
      end
      if ($urandom_range(99) < 8) begin
        allocate($urandom_range(5), 1'($urandom_range(1)), pool[$urandom_range(3)]);
      end
      for (int slot = 0; slot < 6; slot++) begin
        if ($urandom_range(99) < 2) begin
          free_mask[slot] = 1'b1;
        end
      end
      if ($urandom_range(99) < 30) begin
        automatic int slot = $urandom_range(5);
        if (ref_writes[slot] < 2) begin
          commit(slot);
        end
      end
      if ($urandom_range(99) < 35) begin
        automatic int slot = $urandom_range(5);
        if (ref_writes[slot] > 0 && !(alloc_valid && alloc_slot == 3'(slot)) && !free_mask[slot]) begin
          write_done(slot);
        end
      end
      step();
    end
    idle();
    port_enable = 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    rst_n = 1'b0;
    step(3);
    rst_n = 1'b1;
    step();

    if (test == "answer_cycle" || test == "all") test_answer_cycle();
    if (test == "hold_go" || test == "all") begin reset(); test_hold_go(); end
    if (test == "commit_race" || test == "all") begin reset(); test_commit_race(); end
    if (test == "alloc_race" || test == "all") begin reset(); test_alloc_race(); end
    if (test == "free_race" || test == "all") begin reset(); test_free_race(); end
    if (test == "writing_count" || test == "all") begin reset(); test_writing_count(); end
    if (test == "port_enable" || test == "all") begin reset(); test_port_enable(); end
    if (test == "reset" || test == "all") begin reset(); test_reset(); end
    if (test == "compare_bits" || test == "all") begin reset(); test_compare_bits(); end
    if (test == "random" || test == "all") begin reset(); test_random(20000); end

    step(3);
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 20) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(PERIOD * 60000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
