// Unit testbench of the scrub controller with models of the scheduler, media, lock, rebuild and rewrite units.
`timescale 1ns / 1ps

module scrub_controller_tb;

  // ======================================================================
  // CLOCK, RESET, CONTROLS
  // ======================================================================
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic por_rst_n = 1'b0;
  always #0.5 clk = !clk;

  int unsigned cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  string test_name;
  int    errors = 0;

  int stall_pct = 0;          // scheduler cmd_ready low, percent
  int ev_stall_pct = 0;       // error log not ready, percent
  int round_trip = 60;        // cycles from READ_STRIPE acceptance to beat 0
  int check_delay = 12;       // cycles from beat 39 to the outcome
  int gap_pct = 0;            // receive gaps, percent
  bit refuse_commit = 1'b0;   // lock refuses every commit
  bit media_mute = 1'b0;      // media returns nothing

  task automatic fail(input string what);
    errors++;
    $display("ERROR %0d: %s (cycle %0d)", errors, what, cycle);
  endtask

  // ======================================================================
  // DUT
  // ======================================================================
  logic         cfg_patrol_en = 1'b0;
  logic         cfg_init = 1'b0;
  logic [15:0]  cfg_settle = 16'd8;
  logic [15:0]  cfg_read_timeout = 16'd400;
  logic [7:0]   cfg_region_first = 8'd0;
  logic [7:0]   cfg_region_last = 8'd0;
  logic [23:0]  cfg_region_size = 24'd16;
  logic [26:0]  cfg_spare_next = 27'd100;
  logic [26:0]  cfg_spare_limit = 27'd200;
  logic         spare_next_inc;
  logic         init_busy;

  logic         mem_req_valid = 1'b0;
  logic         mem_req_ready;
  logic         mem_req_write = 1'b0;
  logic [1:0]   mem_req_sel = 2'd0;
  logic [7:0]   mem_req_addr = 8'd0;
  logic [63:0]  mem_req_wdata = 64'd0;
  logic         mem_rsp_valid;
  logic [63:0]  mem_rsp_rdata;

  logic         lock_alloc_valid;
  logic [2:0]   lock_alloc_slot;
  logic [31:0]  lock_alloc_stripe;
  logic         lock_alloc_rebuild;
  logic [5:0]   lock_free;
  logic [5:0]   lock_overwritten;
  logic         commit_valid;
  logic [2:0]   commit_slot;
  logic         commit_ok;
  logic         write_done_valid;
  logic [2:0]   write_done_slot;

  logic         word_valid = 1'b0;
  logic         word_first = 1'b0;
  logic         deskew_mismatch = 1'b0;
  logic [3:0]   rx_overflow = 4'd0;
  logic [3:0]   rx_dropping = 4'd0;
  logic         rx_flush;
  logic [3:0]   rx_flush_ack = 4'd0;
  logic [2:0]   rx_slot;
  logic [5:0]   rx_beat;
  logic         rx_expect;
  logic [5:0]   slot_started;

  logic         corr_flush;
  logic [5:0]   abort_mask;
  logic [47:0]  slot_lost_mask;
  logic         outcome_valid = 1'b0;
  logic         outcome_ready;
  logic [2:0]   outcome_slot = 3'd0;
  logic [2:0]   outcome_kind = 3'd0;
  logic [2:0]   outcome_lost_line = 3'd0;
  logic [3:0]   outcome_lost_count = 4'd0;
  logic [31:0]  outcome_counts = 32'd0;
  logic [7:0]   outcome_uncorrectable = 8'd0;
  logic [7:0]   outcome_write_mask = 8'd0;
  logic         outcome_retire_valid = 1'b0;
  logic [2:0]   outcome_retire_line = 3'd0;
  logic [7:0]   outcome_overflow_lines = 8'd0;

  logic         job_valid;
  logic         job_ready;
  logic [2:0]   job_slot;
  logic [2:0]   job_line;
  logic [31:0]  job_stripe;
  logic         job_to_spare;
  logic [26:0]  job_spare;
  logic [1:0]   job_kind;
  logic [7:0]   job_pass;
  logic         pkt_valid = 1'b0;
  logic         pkt_header = 1'b0;
  logic         pkt_last = 1'b0;
  logic [127:0] pkt_data = '0;
  logic [2:0]   pkt_slot = 3'd0;
  logic         pkt_ready;
  logic         pkt_drop;
  logic         job_result_valid = 1'b0;
  logic [2:0]   job_result_slot = 3'd0;
  logic [2:0]   job_result_line = 3'd0;
  logic [1:0]   job_result_kind = 2'd0;
  logic [1:0]   job_result_code = 2'd0;

  logic         cmd_valid;
  logic         cmd_ready = 1'b0;
  logic         cmd_last;
  logic [127:0] cmd_data;

  logic         ev_valid;
  logic         ev_ready = 1'b0;
  logic [3:0]   ev_kind;
  logic [2:0]   ev_line;
  logic [4:0]   ev_count;
  logic [31:0]  ev_stripe;
  logic [7:0]   ev_pass;
  logic [2:0]   ev_slot;

  logic [12:0]  cnt_pulse;
  logic         status_draining;
  logic [2:0]   status_slots_busy;
  logic         status_idle;

  scrub_controller dut (.*);

  // ======================================================================
  // SCHEDULER AND MEDIA
  // ======================================================================
  typedef struct {
    logic [2:0]  slot;
    logic [31:0] stripe;
    logic        spare_valid;
    logic [2:0]  line;
    logic [26:0] spare;
    int unsigned accepted;
  } read_t;

  typedef struct {
    logic [2:0]  slot;
    logic [31:0] stripe;
    logic        to_spare;
    logic [2:0]  line;
    logic [26:0] spare;
  } write_t;

  read_t  reads_all[$];       // every READ_STRIPE taken, in order
  read_t  media_q[$];         // reads the media still has to return
  write_t writes_all[$];      // every WRITE_LINE taken
  int     read_count[logic [31:0]];
  int unsigned last_read_accept = 0;
  int     drop_read_index = -1;   // index in reads_all whose data never comes

  logic [127:0] held_data;
  logic         held_last;
  logic         held_pending = 1'b0;
  int           packet_beat = 0;
  write_t       packet_head;

  function automatic logic [127:0] line_beat(input logic [31:0] stripe, input logic [2:0] line, input int k);
    return {stripe, 29'd0, line, 32'(k), 32'hC0DE0000 | 32'(k)};
  endfunction

  always @(posedge clk) begin
    if ((stall_pct == 0) || (($urandom % 100) >= stall_pct)) begin
      cmd_ready <= 1'b1;
    end else begin
      cmd_ready <= 1'b0;
    end
  end

  // protocol: a beat once offered stays until taken
  always @(posedge clk) begin
    if (held_pending & por_rst_n) begin
      if (!cmd_valid) begin
        fail("cmd_valid dropped before the beat was taken");
      end else if ((cmd_data != held_data) || (cmd_last != held_last)) begin
        fail("command beat changed while stalled");
      end
    end
    held_pending <= cmd_valid & !cmd_ready;
    held_data    <= cmd_data;
    held_last    <= cmd_last;
  end

  // command decode
  always @(posedge clk) begin
    if (cmd_valid & cmd_ready & por_rst_n) begin
      if (packet_beat == 0) begin
        if (cmd_data[127:124] == 4'h1) begin
          read_t r;
          r.slot        = cmd_data[123:121];
          r.stripe      = cmd_data[31:0];
          r.spare_valid = cmd_data[39];
          r.line        = cmd_data[38:36];
          r.spare       = cmd_data[90:64];
          r.accepted    = cycle;
          if (!cmd_last) fail("READ_STRIPE without cmd_last");
          reads_all.push_back(r);
          media_q.push_back(r);
          last_read_accept = cycle;
          if (read_count.exists(r.stripe)) read_count[r.stripe]++;
          else read_count[r.stripe] = 1;
          lock_check_read(r.slot, r.stripe);
        end else if (cmd_data[127:124] == 4'h2) begin
          packet_head.slot     = cmd_data[123:121];
          packet_head.stripe   = cmd_data[31:0];
          packet_head.to_spare = cmd_data[39];
          packet_head.line     = cmd_data[38:36];
          packet_head.spare    = cmd_data[90:64];
          if (cmd_last) fail("WRITE_LINE header with cmd_last");
          packet_beat = 1;
        end else begin
          fail($sformatf("unknown opcode %h", cmd_data[127:124]));
        end
      end else begin
        if (cmd_data != line_beat(packet_head.stripe, packet_head.line, packet_beat - 1)) begin
          fail("WRITE_LINE data beat out of order or wrong");
        end
        if (cmd_last != (packet_beat == 5)) fail("cmd_last misplaced in WRITE_LINE");
        if (packet_beat == 5) begin
          writes_all.push_back(packet_head);
          packet_beat = 0;
        end else begin
          packet_beat++;
        end
      end
    end
  end

  // media return, in order, 40 beats a read
  int unsigned media_beat = 0;
  bit          media_busy = 1'b0;
  read_t       media_cur;

  always @(posedge clk) begin
    word_valid <= 1'b0;
    word_first <= 1'b0;
    if (rx_flush) begin
      media_q.delete();
      media_busy = 1'b0;
    end else if (!media_busy && (media_q.size() > 0) && !media_mute) begin
      if (cycle >= media_q[0].accepted + round_trip) begin
        media_cur = media_q.pop_front();
        media_beat = 0;
        if ((drop_read_index >= 0) && (reads_all.size() > drop_read_index) &&
            (reads_all[drop_read_index].accepted == media_cur.accepted)) begin
          // this read and everything behind it never return
          media_mute = 1'b1;
        end else begin
          media_busy = 1'b1;
        end
      end
    end
    if (media_busy && !rx_flush && (($urandom % 100) >= gap_pct)) begin
      word_valid <= 1'b1;
      word_first <= (media_beat == 0);
      media_beat++;
      if (media_beat == 40) media_busy = 1'b0;
    end
  end

  // receive flush acknowledge, each channel after its own delay
  for (genvar ch = 0; ch < 4; ch++) begin : g_ack
    int delay;
    always @(posedge clk) begin
      if (rx_flush != rx_flush_ack[ch]) begin
        if (delay == 0) begin
          rx_flush_ack[ch] <= rx_flush;
          delay = 2 + ($urandom % 5);
        end else begin
          delay--;
        end
      end else begin
        delay = 2 + ($urandom % 5);
      end
    end
  end

  // stream tagging: every accepted word belongs to the oldest read still owed
  int tag_index = 0;   // index in reads_all of the read being received
  int tag_beat = 0;
  logic [5:0] started_expect = 6'd0;
  always @(posedge clk) begin
    if (started_expect != slot_started) fail("slot_started pulse wrong");
    started_expect <= 6'd0;
    if (rx_flush) begin
      tag_index = reads_all.size();
      tag_beat  = 0;
    end
    if (word_valid & rx_expect & rst_n) begin
      if (tag_index >= reads_all.size()) begin
        fail("word accepted with no read outstanding");
      end else begin
        if (rx_slot != reads_all[tag_index].slot) fail($sformatf("rx_slot %0d, read slot %0d", rx_slot, reads_all[tag_index].slot));
        if (rx_beat != 6'(tag_beat)) fail($sformatf("rx_beat %0d, expected %0d", rx_beat, tag_beat));
        if (rx_beat == 6'd0) started_expect[rx_slot] <= 1'b1;
        if (rx_beat == 6'd39) outcome_push(rx_slot, reads_all[tag_index].stripe);
        tag_beat++;
        if (tag_beat == 40) begin
          tag_beat = 0;
          tag_index++;
        end
      end
    end
    if (word_valid & !rx_expect & !rx_flush & !status_draining & rst_n & (test_name != "unexpected")) begin
      fail("word dropped while not draining");
    end
  end

  // ======================================================================
  // LOCK MODEL
  // ======================================================================
  typedef struct {
    bit          valid;
    bit          rebuild;
    bit          overwritten;
    bit          writing;
    logic [31:0] stripe;
    int unsigned allocated;
  } entry_t;

  entry_t entry[6];
  int allocs = 0;
  int rebuild_allocs = 0;

  // a commit is refused after a host write overwrote the stripe
  always_comb commit_ok = !refuse_commit & !entry[commit_slot].overwritten;

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 6; s++) entry[s].valid = 1'b0;
    end else begin
      for (int s = 0; s < 6; s++) begin
        if (lock_free[s]) begin
          if (!entry[s].valid) fail($sformatf("free of an idle lock entry %0d", s));
          if (entry[s].writing) fail("lock entry freed while a write is on the port");
          entry[s].valid = 1'b0;
        end
      end
      if (lock_alloc_valid) begin
        if (entry[lock_alloc_slot].valid && !entry[lock_alloc_slot].overwritten) begin
          fail("allocation of a busy lock entry");
        end
        entry[lock_alloc_slot].valid       = 1'b1;
        entry[lock_alloc_slot].rebuild     = lock_alloc_rebuild;
        entry[lock_alloc_slot].overwritten = 1'b0;
        entry[lock_alloc_slot].writing     = 1'b0;
        entry[lock_alloc_slot].stripe      = lock_alloc_stripe;
        entry[lock_alloc_slot].allocated   = cycle;
        allocs++;
        if (lock_alloc_rebuild) rebuild_allocs++;
      end
      if (commit_valid & commit_ok) begin
        if (!entry[commit_slot].valid) fail("commit on an idle lock entry");
        entry[commit_slot].writing = 1'b1;
      end
      if (write_done_valid) begin
        entry[write_done_slot].writing = 1'b0;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 6; s++) lock_overwritten[s] = entry[s].valid & entry[s].overwritten;
  end

  task automatic lock_check_read(input logic [2:0] slot, input logic [31:0] stripe);
    if (!entry[slot].valid || (entry[slot].stripe != stripe)) begin
      fail("READ_STRIPE without its lock entry");
    end else if (cycle - entry[slot].allocated < cfg_settle) begin
      fail($sformatf("READ_STRIPE %0d cycles after allocation, SETTLE %0d", cycle - entry[slot].allocated, cfg_settle));
    end
  endtask

  // a host write answered go on a patrol stripe
  task automatic host_overwrite(input logic [31:0] stripe);
    for (int s = 0; s < 6; s++) begin
      if (entry[s].valid && (entry[s].stripe == stripe) && !entry[s].rebuild && !entry[s].writing) begin
        entry[s].overwritten = 1'b1;
      end
    end
  endtask

  // ======================================================================
  // REBUILD UNIT MODEL
  // ======================================================================
  typedef struct {
    logic [2:0]  kind;
    logic [2:0]  lost_line;
    logic [3:0]  lost_count;
    logic [31:0] counts;
    logic [7:0]  uncorrectable;
    logic [7:0]  write_mask;
    logic        retire_valid;
    logic [2:0]  retire_line;
  } outcome_t;

  typedef struct {
    logic [2:0]  slot;
    logic [31:0] stripe;
    int unsigned due;
  } pending_t;

  outcome_t special[logic [31:0]];        // outcome of a stripe's next read
  outcome_t special_once[logic [31:0]];   // outcome of the stripe's first read only
  pending_t oc_q[$];
  int outcomes_taken = 0;
  int outcomes_by_stripe[logic [31:0]];

  task automatic outcome_push(input logic [2:0] slot, input logic [31:0] stripe);
    pending_t p;
    p.slot = slot;
    p.stripe = stripe;
    p.due = cycle + check_delay;
    oc_q.push_back(p);
  endtask

  function automatic outcome_t outcome_of(input logic [31:0] stripe);
    outcome_t o;
    o = '{default: '0};
    if (special_once.exists(stripe)) begin
      o = special_once[stripe];
    end else if (special.exists(stripe)) begin
      o = special[stripe];
    end
    return o;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      oc_q.delete();
      outcome_valid <= 1'b0;
    end else begin
      if (outcome_valid & outcome_ready) begin
        outcomes_taken++;
        if (outcomes_by_stripe.exists(oc_q[0].stripe)) outcomes_by_stripe[oc_q[0].stripe]++;
        else outcomes_by_stripe[oc_q[0].stripe] = 1;
        if (special_once.exists(oc_q[0].stripe)) special_once.delete(oc_q[0].stripe);
        void'(oc_q.pop_front());
      end
      if (abort_mask != 6'd0) begin
        for (int i = oc_q.size() - 1; i >= 0; i--) begin
          if (abort_mask[oc_q[i].slot]) oc_q.delete(i);
        end
      end
      if ((oc_q.size() > 0) && (cycle >= oc_q[0].due) && (abort_mask == 6'd0)) begin
        outcome_t o;
        o = outcome_of(oc_q[0].stripe);
        outcome_valid         <= 1'b1;
        outcome_slot          <= oc_q[0].slot;
        outcome_kind          <= o.kind;
        outcome_lost_line     <= o.lost_line;
        outcome_lost_count    <= o.lost_count;
        outcome_counts        <= o.counts;
        outcome_uncorrectable <= o.uncorrectable;
        outcome_write_mask    <= o.write_mask;
        outcome_retire_valid  <= o.retire_valid;
        outcome_retire_line   <= o.retire_line;
      end else begin
        outcome_valid <= 1'b0;
      end
    end
  end

  // ======================================================================
  // REWRITE UNIT MODEL
  // ======================================================================
  typedef struct {
    logic [2:0]  slot;
    logic [2:0]  line;
    logic [31:0] stripe;
    logic        to_spare;
    logic [26:0] spare;
    logic [1:0]  kind;
  } job_t;

  job_t job_q[$];
  job_t jobs_all[$];
  bit   mismatch_line[logic [34:0]];   // {stripe, line}: the compare fails
  int   pkt_beat = -1;
  job_t pkt_job;
  int   prep = 0;
  bit   packet_started = 1'b0;
  int   results_sent = 0;
  int   results_dropped = 0;

  assign job_ready = (job_q.size() < 4);

  always @(posedge clk) begin
    job_result_valid <= 1'b0;
    if (job_valid & job_ready & rst_n) begin
      job_t j;
      j.slot = job_slot;
      j.line = job_line;
      j.stripe = job_stripe;
      j.to_spare = job_to_spare;
      j.spare = job_spare;
      j.kind = job_kind;
      job_q.push_back(j);
      jobs_all.push_back(j);
    end
    // a core reset reaches the packet only at its boundary
    if (!rst_n & !packet_started) begin
      job_q.delete();
      pkt_beat = -1;
      pkt_valid <= 1'b0;
    end else if (pkt_beat >= 0) begin
      if (pkt_drop) begin
        results_dropped++;
        job_result_valid <= 1'b1;
        job_result_code  <= 2'd1;
        pkt_beat = -1;
        pkt_valid <= 1'b0;
      end else if (pkt_ready) begin
        packet_started = 1'b1;
        if (pkt_beat == 5) begin
          results_sent++;
          job_result_valid <= rst_n;
          job_result_code  <= 2'd0;
          pkt_beat = -1;
          packet_started = 1'b0;
          pkt_valid <= 1'b0;
        end else begin
          pkt_beat++;
        end
      end
    end else if (job_q.size() > 0) begin
      if (prep < 4) begin
        prep++;
      end else begin
        prep = 0;
        pkt_job = job_q.pop_front();
        job_result_slot <= pkt_job.slot;
        job_result_line <= pkt_job.line;
        job_result_kind <= pkt_job.kind;
        if (mismatch_line.exists({pkt_job.stripe, pkt_job.line})) begin
          job_result_valid <= 1'b1;
          job_result_code  <= 2'd2;
        end else begin
          pkt_beat = 0;
        end
      end
    end
    if (pkt_beat >= 0) begin
      pkt_valid  <= 1'b1;
      pkt_header <= (pkt_beat == 0);
      pkt_last   <= (pkt_beat == 5);
      pkt_slot   <= pkt_job.slot;
      if (pkt_beat == 0) begin
        pkt_data <= {4'h2, pkt_job.slot, 30'd0, pkt_job.to_spare ? pkt_job.spare : 27'd0, 24'd0,
                     pkt_job.to_spare, pkt_job.line, 4'd0, pkt_job.stripe};
      end else begin
        pkt_data <= line_beat(pkt_job.stripe, pkt_job.line, pkt_beat - 1);
      end
    end
  end

  // ======================================================================
  // ERROR LOG SINK AND COUNTERS
  // ======================================================================
  typedef struct {
    logic [3:0]  kind;
    logic [2:0]  line;
    logic [4:0]  count;
    logic [31:0] stripe;
    logic [2:0]  slot;
  } event_t;

  event_t events[$];
  int     counter[13];
  int     spare_incs = 0;

  always @(posedge clk) begin
    ev_ready <= (($urandom % 100) >= ev_stall_pct);
    if (ev_valid & ev_ready & rst_n) begin
      event_t e;
      e.kind = ev_kind;
      e.line = ev_line;
      e.count = ev_count;
      e.stripe = ev_stripe;
      e.slot = ev_slot;
      events.push_back(e);
    end
    for (int c = 0; c < 13; c++) begin
      if (cnt_pulse[c]) counter[c]++;
    end
    if (spare_next_inc) begin
      spare_incs++;
      cfg_spare_next <= cfg_spare_next + 27'd1;
    end
  end

  function automatic int events_of(input logic [3:0] kind);
    int n = 0;
    foreach (events[i]) if (events[i].kind == kind) n++;
    return n;
  endfunction

  function automatic int event_index(input logic [3:0] kind, input logic [31:0] stripe);
    foreach (events[i]) if ((events[i].kind == kind) && (events[i].stripe == stripe)) return i;
    return -1;
  endfunction

  // ======================================================================
  // HELPERS
  // ======================================================================
  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic mem_access(input logic write, input logic [1:0] sel, input logic [7:0] addr,
                            input logic [63:0] wdata, output logic [63:0] rdata);
    int taken = 0;
    @(negedge clk);
    mem_req_valid = 1'b1;
    mem_req_write = write;
    mem_req_sel   = sel;
    mem_req_addr  = addr;
    mem_req_wdata = wdata;
    while (!mem_req_ready) @(negedge clk);
    @(negedge clk);
    mem_req_valid = 1'b0;
    while (!mem_rsp_valid) begin
      @(negedge clk);
      if (mem_req_ready) taken++;
    end
    if (taken != 0) fail("memory request taken twice");
    rdata = mem_rsp_rdata;
  endtask

  task automatic cursor_write(input logic [7:0] region, input bit enable, input bit rebuild,
                              input logic [7:0] pass, input logic [23:0] offset);
    logic [63:0] unused;
    mem_access(1'b1, 2'd0, region, {30'd0, enable, rebuild, pass, offset}, unused);
  endtask

  task automatic cursor_read(input logic [7:0] region, output logic [33:0] value);
    logic [63:0] r;
    mem_access(1'b0, 2'd0, region, 64'd0, r);
    value = r[33:0];
  endtask

  task automatic map_read(input logic [1:0] way_sel, input logic [7:0] set, output logic [63:0] value);
    mem_access(1'b0, way_sel, set, 64'd0, value);
  endtask

  task automatic reset_all();
    rst_n = 1'b0;
    por_rst_n = 1'b0;
    wait_cycles(4);
    por_rst_n <= 1'b1;
    rst_n <= 1'b1;
    wait_cycles(1);
    cfg_init <= 1'b1;
    wait_cycles(1);
    cfg_init <= 1'b0;
    wait_cycles(2);
    while (init_busy | status_draining) @(posedge clk);
  endtask

  task automatic wait_reads(input int n, input int limit);
    int unsigned start = cycle;
    while ((reads_all.size() < n) && (cycle - start < limit)) @(posedge clk);
    if (reads_all.size() < n) fail($sformatf("only %0d of %0d reads issued", reads_all.size(), n));
  endtask

  task automatic wait_quiet(input int limit);
    int unsigned start = cycle;
    wait_cycles(4);
    while (!(status_idle & (job_q.size() == 0) & (pkt_beat < 0)) && (cycle - start < limit)) @(posedge clk);
    if (!status_idle) fail("controller did not become idle");
  endtask

  // ======================================================================
  // TESTS
  // ======================================================================

  // One enabled region at full rate: offsets in order, none read twice, a stripe every 53 cycles or less
  task automatic test_walk_single();
    logic [33:0] cur;
    int unsigned first_t, last_t;
    round_trip = 212;
    check_delay = 6;
    cfg_region_first = 8'd7;
    cfg_region_last  = 8'd7;
    cfg_region_size  = 24'd16;
    cursor_write(8'd7, 1'b1, 1'b0, 8'd3, 24'd0);
    cfg_patrol_en <= 1'b1;
    wait_reads(60, 8000);
    cfg_patrol_en <= 1'b0;
    for (int i = 0; i < 60; i++) begin
      logic [31:0] want = {8'd7, 24'(i % 16)};
      if (reads_all[i].stripe != want) begin
        fail($sformatf("read %0d of stripe %h, expected %h", i, reads_all[i].stripe, want));
        break;
      end
    end
    first_t = reads_all[20].accepted;
    last_t  = reads_all[59].accepted;
    $display("FIGURE walk_cycles_per_stripe %0.1f", real'(last_t - first_t) / 39.0);
    if (real'(last_t - first_t) / 39.0 > 53.0) fail("single region below the full rate");
    wait_quiet(3000);
    cursor_read(8'd7, cur);
    if (cur != {1'b1, 1'b0, 8'(3 + reads_all.size() / 16), 24'(reads_all.size() % 16)}) begin
      fail($sformatf("cursor %h after %0d stripes", cur, reads_all.size()));
    end
    foreach (read_count[k]) if (read_count[k] > 4) fail("stripe read twice in one pass");
    if (counter[0] != reads_all.size()) fail("STRIPES_CHECKED differs from the reads");
  endtask

  // Several regions, one disabled, one under rebuild
  task automatic test_walk_multi();
    logic [31:0] want[$];
    cfg_region_first = 8'd254;
    cfg_region_last  = 8'd1;
    cfg_region_size  = 24'd8;
    cursor_write(8'd254, 1'b1, 1'b0, 8'd0, 24'd5);
    cursor_write(8'd255, 1'b0, 1'b0, 8'd0, 24'd0);
    cursor_write(8'd0,   1'b1, 1'b1, 8'd0, 24'd0);
    cursor_write(8'd1,   1'b1, 1'b0, 8'd0, 24'd2);
    cfg_patrol_en <= 1'b1;
    wait_reads(12, 6000);
    cfg_patrol_en <= 1'b0;
    for (int i = 0; i < 4; i++) begin
      want.push_back({8'd254, 24'((5 + i) % 8)});
      want.push_back({8'd0, 24'(i)});
      want.push_back({8'd1, 24'(2 + i)});
    end
    for (int i = 0; i < 12; i++) begin
      if (reads_all[i].stripe != want[i]) begin
        fail($sformatf("read %0d of stripe %h, expected %h", i, reads_all[i].stripe, want[i]));
        break;
      end
    end
    wait_quiet(3000);
    if (rebuild_allocs < 4) fail("region under rebuild did not allocate rebuild entries");
  endtask

  // Offsets that carry across the bytes of the offset increment, and a wrap just past such a carry
  task automatic test_walk_carry();
    logic [31:0] want[$];
    logic [33:0] cur;
    cfg_region_first = 8'd7;
    cfg_region_last  = 8'd8;
    cfg_region_size  = 24'h010001;
    cursor_write(8'd7, 1'b1, 1'b0, 8'd0, 24'h0000FE);
    cursor_write(8'd8, 1'b1, 1'b0, 8'd4, 24'h00FFFE);
    cfg_patrol_en <= 1'b1;
    wait_reads(8, 6000);
    cfg_patrol_en <= 1'b0;
    want = '{{8'd7, 24'h0000FE}, {8'd8, 24'h00FFFE}, {8'd7, 24'h0000FF}, {8'd8, 24'h00FFFF},
             {8'd7, 24'h000100}, {8'd8, 24'h010000}, {8'd7, 24'h000101}, {8'd8, 24'h000000}};
    for (int i = 0; i < 8; i++) begin
      if (reads_all[i].stripe != want[i]) begin
        fail($sformatf("read %0d of stripe %h, expected %h", i, reads_all[i].stripe, want[i]));
        break;
      end
    end
    wait_quiet(3000);
    cursor_read(8'd8, cur);
    if (cur[31:24] != 8'd5) fail($sformatf("pass count %0d after the wrap, expected 5", cur[31:24]));
  endtask

  // A read that never returns: timeout, aborts, drain, every stripe read again
  task automatic test_timeout();
    int n_before;
    round_trip = 40;
    cfg_read_timeout = 16'd300;
    cfg_region_size = 24'd64;
    cursor_write(8'd0, 1'b1, 1'b0, 8'd0, 24'd0);
    drop_read_index = 4;
    cfg_patrol_en <= 1'b1;
    while (!status_draining) @(posedge clk);
    while (status_draining) @(posedge clk);
    n_before = reads_all.size();
    media_mute = 1'b0;
    drop_read_index = -1;
    wait_reads(n_before + 1, 2000);
    if (reads_all[n_before].accepted - reads_all[n_before - 1].accepted < cfg_read_timeout) begin
      fail("read issued before READ_TIMEOUT had passed since the last accepted read");
    end
    wait_reads(n_before + 12, 4000);
    cfg_patrol_en <= 1'b0;
    wait_quiet(4000);
    if (events_of(4'd9) != 1) fail($sformatf("%0d TIMEOUT events", events_of(4'd9)));
    if (events_of(4'd10) < 1) fail("no ABORT event");
    if (counter[10] != 1) fail("TIMEOUTS counter");
    if (counter[11] != events_of(4'd10)) fail("ABORTS counter differs from the ABORT events");
    // every stripe issued before the drain completes exactly once
    for (int i = 0; i < n_before; i++) begin
      if (!outcomes_by_stripe.exists(reads_all[i].stripe) || (outcomes_by_stripe[reads_all[i].stripe] != 1)) begin
        fail($sformatf("stripe %h did not complete exactly once", reads_all[i].stripe));
      end
    end
  endtask

  // Receive faults: a word that nothing expects, a first-beat mark out of place, a receive reset
  task automatic test_rx_faults();
    stall_pct = 30;
    ev_stall_pct = 50;
    cfg_read_timeout = 16'd200;
    cfg_region_size = 24'd64;
    cursor_write(8'd0, 1'b1, 1'b0, 8'd0, 24'd0);
    cfg_patrol_en <= 1'b1;
    // receive reset on channel 2 while reads are outstanding
    wait_reads(6, 2000);
    rx_dropping <= 4'b0100;
    wait_cycles(50);
    rx_dropping <= 4'b0000;
    while (!status_draining) @(posedge clk);
    while (status_draining) @(posedge clk);
    // first-beat mark from the deskew out of place
    wait_reads(reads_all.size() + 2, 2000);
    deskew_mismatch <= 1'b1;
    @(posedge clk);
    deskew_mismatch <= 1'b0;
    wait_cycles(5);
    while (status_draining) @(posedge clk);
    wait_reads(reads_all.size() + 6, 4000);
    cfg_patrol_en <= 1'b0;
    wait_quiet(4000);
    if (events_of(4'd12) != 2) fail($sformatf("%0d RX_FAULT events, expected 2", events_of(4'd12)));
    foreach (events[i]) begin
      if ((events[i].kind == 4'd12) && (events[i].count != 5'd3) && (events[i].count != 5'd2)) begin
        fail("RX_FAULT cause");
      end
    end
    foreach (read_count[s]) begin
      if (!outcomes_by_stripe.exists(s) || (outcomes_by_stripe[s] != 1)) begin
        fail($sformatf("stripe %h completed %0d times", s, outcomes_by_stripe.exists(s) ? outcomes_by_stripe[s] : 0));
      end
    end
  endtask

  // A word when nothing is expected
  task automatic test_unexpected();
    cfg_read_timeout = 16'd100;
    wait_cycles(20);
    word_valid <= 1'b1;
    @(posedge clk);
    word_valid <= 1'b0;
    wait_cycles(3);
    if (!status_draining) fail("unexpected word did not start a drain");
    while (status_draining) @(posedge clk);
    wait_cycles(5);
    if ((events.size() != 1) || (events[0].kind != 4'd12) || (events[0].count != 5'd4)) fail("RX_FAULT cause 4 not logged");
    if (counter[6] != 1) fail("FRAMING_ERRORS counter for the receive fault");
  endtask

  // Outcomes: drift rewrite, rebuild, retirement, overflow, mismatch, lost, parity
  task automatic test_outcomes();
    outcome_t o;
    logic [63:0] entry0;
    int i;
    cfg_region_size = 24'd16;
    cfg_spare_next <= 27'd100;
    cfg_spare_limit = 27'd101;
    cursor_write(8'd3, 1'b1, 1'b0, 8'd0, 24'd0);
    cfg_region_first = 8'd3;
    cfg_region_last  = 8'd3;
    // offset 0: corrected, line 3 drifted (count 5)
    o = '{default: '0};
    o.kind = 3'd1; o.counts = 32'h0000_5000; o.write_mask = 8'h08;
    special[{8'd3, 24'd0}] = o;
    // offset 1: rebuilt line 5, line 1 drifted, and its compare fails
    o = '{default: '0};
    o.kind = 3'd2; o.lost_line = 3'd5; o.lost_count = 4'd1; o.uncorrectable = 8'h20;
    o.counts = 32'h0000_0040; o.write_mask = 8'h22;
    special[{8'd3, 24'd1}] = o;
    mismatch_line[{8'd3, 24'd1, 3'd1}] = 1'b1;
    // offset 2: retirement of line 2 (count 8), a copy to spare 100
    o = '{default: '0};
    o.kind = 3'd1; o.counts = 32'h0000_0800; o.write_mask = 8'h04; o.retire_valid = 1'b1; o.retire_line = 3'd2;
    special_once[{8'd3, 24'd2}] = o;
    // offset 3: parity mismatch, offset 4: stripe lost
    o = '{default: '0};
    o.kind = 3'd3;
    special[{8'd3, 24'd3}] = o;
    o = '{default: '0};
    o.kind = 3'd4; o.lost_count = 4'd2; o.uncorrectable = 8'h81;
    special[{8'd3, 24'd4}] = o;
    // offset 5: retirement with no spare left after offset 2 took spare 100
    o = '{default: '0};
    o.kind = 3'd1; o.counts = 32'h0090_0000; o.write_mask = 8'h20; o.retire_valid = 1'b1; o.retire_line = 3'd5;
    special[{8'd3, 24'd5}] = o;
    cfg_patrol_en <= 1'b1;
    wait_reads(19, 6000);
    cfg_patrol_en <= 1'b0;
    wait_quiet(6000);

    // second pass read of offset 2 names its retired line and spare
    i = -1;
    for (int k = 16; k < reads_all.size(); k++) if (reads_all[k].stripe == {8'd3, 24'd2}) i = k;
    if ((i < 0) || !reads_all[i].spare_valid || (reads_all[i].line != 3'd2) || (reads_all[i].spare != 27'd100)) begin
      fail("READ_STRIPE of a retired stripe lacks its spare");
    end
    map_read(2'd1, 8'd2, entry0);
    if (entry0 != {1'b1, 8'd3, 16'd0, 8'd0, 1'b1, 3'd2, 27'd100}) fail($sformatf("map entry of the retired stripe %h", entry0));
    map_read(2'd1, 8'd1, entry0);
    if (entry0[63:31] != {1'b1, 8'd3, 16'd0, 8'h20}) fail($sformatf("lost bit of the rebuilt stripe %h", entry0));
    map_read(2'd1, 8'd4, entry0);
    if (entry0[63:31] != {1'b1, 8'd3, 16'd0, 8'h81}) fail($sformatf("lost bits of the lost stripe %h", entry0));

    // writes: drift of line 3, rebuild of line 5 (line 1 fails its compare), copy of line 2, drift of line 2 to
    // nothing else; offset 5 drifts line 5 and overflows
    if (event_index(4'd1, {8'd3, 24'd0}) < 0) fail("no DRIFT_REWRITE event");
    else if ((events[event_index(4'd1, {8'd3, 24'd0})].line != 3'd3) ||
             (events[event_index(4'd1, {8'd3, 24'd0})].count != 5'd5)) fail("DRIFT_REWRITE fields");
    if (event_index(4'd2, {8'd3, 24'd1}) < 0) fail("no REBUILT event");
    if (event_index(4'd6, {8'd3, 24'd2}) < 0) fail("no RETIRED event");
    else if (events[event_index(4'd6, {8'd3, 24'd2})].count != 5'd8) fail("RETIRED count");
    if (event_index(4'd3, {8'd3, 24'd3}) < 0) fail("no PARITY_MISMATCH event");
    if (event_index(4'd4, {8'd3, 24'd4}) < 0) fail("no STRIPE_LOST event");
    else if (events[event_index(4'd4, {8'd3, 24'd4})].count != 5'd2) fail("STRIPE_LOST count");
    if (event_index(4'd7, {8'd3, 24'd5}) < 0) fail("no RETIRE_OVERFLOW event");
    if (spare_incs != 1) fail($sformatf("SPARE_NEXT incremented %0d times", spare_incs));
    if (counter[9] != 2) fail($sformatf("COMPARE_MISMATCHES %0d", counter[9]));
    if (counter[7] != 1) fail("RETIREMENTS counter");
    if (counter[8] != 1) fail($sformatf("RETIRE_OVERFLOWS %0d", counter[8]));
    if (counter[3] != 2) fail("REBUILDS counter");
    begin
      int copies = 0;
      int rebuilds = 0;
      foreach (writes_all[k]) begin
        if (writes_all[k].to_spare && (writes_all[k].stripe == {8'd3, 24'd2})) begin
          copies++;
          if ((writes_all[k].spare != 27'd100) || (writes_all[k].line != 3'd2)) fail("retirement copy header");
        end
        if ((writes_all[k].stripe == {8'd3, 24'd1}) && (writes_all[k].line == 3'd5)) rebuilds++;
        if ((writes_all[k].stripe == {8'd3, 24'd1}) && (writes_all[k].line == 3'd1)) fail("write after a compare mismatch");
      end
      if (copies != 1) fail($sformatf("%0d retirement copies", copies));
      if (rebuilds != 2) fail($sformatf("%0d rebuilt line writes", rebuilds));
    end
  endtask

  // Host overwrite: outcome discarded and read again once, then skipped
  task automatic test_overwrite();
    logic [31:0] target = {8'd0, 24'd3};
    logic [31:0] late = {8'd0, 24'd9};
    outcome_t o;
    cfg_region_size = 24'd32;
    cursor_write(8'd0, 1'b1, 1'b0, 8'd0, 24'd0);
    o = '{default: '0};
    o.kind = 3'd1; o.counts = 32'h0000_5000; o.write_mask = 8'h08;
    special[target] = o;
    special_once[late] = o;
    cfg_patrol_en <= 1'b1;
    // a host write after the outcome of stripe 9, before its rewrite commits
    fork
      begin
        bit dispatched = 1'b0;
        while (!dispatched) begin
          @(posedge clk);
          foreach (jobs_all[k]) if (jobs_all[k].stripe == late) dispatched = 1'b1;
        end
        host_overwrite(late);
      end
    join_none
    // overwrite while the stripe waits for data, twice
    for (int k = 0; k < 2; k++) begin
      while (!(read_count.exists(target) && (read_count[target] == k + 1))) @(posedge clk);
      wait_cycles(3);
      host_overwrite(target);
    end
    wait_reads(20, 6000);
    cfg_patrol_en <= 1'b0;
    wait_quiet(4000);
    if (read_count[target] != 2) fail($sformatf("overwritten stripe read %0d times", read_count[target]));
    if (event_index(4'd11, target) < 0) fail("no OVERWRITE_SKIP event");
    if (event_index(4'd1, target) >= 0) fail("outcome of an overwritten stripe was logged");
    if (counter[12] != 3) fail($sformatf("OVERWRITE_RETRIES %0d", counter[12]));
    foreach (writes_all[k]) if (writes_all[k].stripe == target) fail("overwritten stripe was written");
    if (read_count[late] != 2) fail($sformatf("stripe overwritten in its write phase read %0d times", read_count[late]));
    foreach (writes_all[k]) if (writes_all[k].stripe == late) fail("write committed after the overwrite");
    if (results_dropped != 1) fail("rewrite of the overwritten stripe not dropped at commit");
  endtask

  // Command port: stalls everywhere, refused commits
  task automatic test_port();
    outcome_t o;
    stall_pct = 60;
    ev_stall_pct = 40;
    gap_pct = 20;
    cfg_region_size = 24'd32;
    cursor_write(8'd0, 1'b1, 1'b0, 8'd0, 24'd0);
    o = '{default: '0};
    o.kind = 3'd1; o.counts = 32'h5555_5555; o.write_mask = 8'hFF;
    for (int k = 0; k < 32; k++) special[{8'd0, 24'(k)}] = o;
    cfg_patrol_en <= 1'b1;
    wait_reads(12, 20000);
    refuse_commit = 1'b1;
    wait_cycles(300);
    refuse_commit = 1'b0;
    wait_reads(20, 20000);
    cfg_patrol_en <= 1'b0;
    wait_quiet(20000);
    if (writes_all.size() < 60) fail($sformatf("only %0d WRITE_LINEs", writes_all.size()));
    if (writes_all.size() != results_sent) fail("WRITE_LINEs differ from the jobs reported sent");
    if (results_dropped == 0) fail("no commit was refused");
    if (writes_all.size() + results_dropped != jobs_all.size()) fail("jobs neither sent nor dropped");
    if (counter[2] != jobs_all.size()) fail("DRIFT_REWRITES differs from the jobs");
    if (events_of(4'd1) != jobs_all.size()) fail("DRIFT_REWRITE events differ from the jobs");
  endtask

  // Framing error outcome: drain, read again once, then given up
  task automatic test_framing();
    logic [31:0] target = {8'd0, 24'd2};
    outcome_t o;
    stall_pct = 20;
    ev_stall_pct = 60;
    cfg_read_timeout = 16'd150;
    cfg_region_size = 24'd32;
    cursor_write(8'd0, 1'b1, 1'b0, 8'd0, 24'd0);
    o = '{default: '0};
    o.kind = 3'd5; o.lost_line = 3'd4;
    special[target] = o;
    cfg_patrol_en <= 1'b1;
    wait_reads(24, 12000);
    cfg_patrol_en <= 1'b0;
    wait_quiet(6000);
    if (read_count[target] != 2) fail($sformatf("framing stripe read %0d times", read_count[target]));
    if (events_of(4'd5) != 2) fail($sformatf("%0d FRAMING_ERROR events", events_of(4'd5)));
    if (counter[6] != 2) fail("FRAMING_ERRORS counter");
    foreach (read_count[s]) begin
      if ((s != target) && (!outcomes_by_stripe.exists(s) || (outcomes_by_stripe[s] != 1))) begin
        fail($sformatf("stripe %h completed %0d times", s, outcomes_by_stripe.exists(s) ? outcomes_by_stripe[s] : 0));
      end
    end
  endtask

  // Core reset with a WRITE_LINE stalled on the port: the packet ends, then nothing, then a drained start
  task automatic test_reset();
    outcome_t o;
    int unsigned released;
    cfg_read_timeout = 16'd120;
    cfg_region_size = 24'd32;
    cursor_write(8'd0, 1'b1, 1'b0, 8'd0, 24'd0);
    o = '{default: '0};
    o.kind = 3'd1; o.counts = 32'h0000_0005; o.write_mask = 8'h01;
    special[{8'd0, 24'd1}] = o;
    cfg_patrol_en <= 1'b1;
    while (packet_beat == 0) @(posedge clk);
    stall_pct = 100;
    wait_cycles(2);
    rst_n <= 1'b0;
    wait_cycles(20);
    if (packet_beat == 0) fail("packet not in progress at the reset");
    stall_pct = 0;
    wait_cycles(20);
    if (packet_beat != 0) fail("packet did not finish during the reset");
    if (cmd_valid) fail("cmd_valid high after the packet ended in reset");
    rst_n <= 1'b1;
    released = cycle;
    begin
      logic [33:0] cur;
      cursor_read(8'd0, cur);
      if (cur[33] != 1'b1) fail("cursor read in the first cycle after the reset");
    end
    while (reads_all[reads_all.size() - 1].accepted < released) begin
      @(posedge clk);
      if (cycle - released > 2000) begin
        fail("no read after the reset");
        break;
      end
    end
    if (reads_all[reads_all.size() - 1].accepted - released < cfg_read_timeout) fail("read before READ_TIMEOUT after the reset");
    cfg_patrol_en <= 1'b0;
    wait_quiet(4000);
  endtask

  // Software writes the cursor and a map entry of stripes that the walk is using
  task automatic test_apb_race();
    logic [33:0] cur;
    logic [63:0] entry0;
    int unsigned written;
    int first;
    cfg_region_size = 24'd64;
    cursor_write(8'd0, 1'b1, 1'b0, 8'd0, 24'd0);
    // way 1 of set 45 names stripe 45 retired on line 6, spare 77
    mem_access(1'b1, 2'd2, 8'd45, {1'b1, 24'd0, 8'd0, 1'b1, 3'd6, 27'd77}, entry0);
    cfg_patrol_en <= 1'b1;
    wait_reads(10, 4000);
    cursor_write(8'd0, 1'b1, 1'b0, 8'd9, 24'd40);
    written = cycle;
    wait_reads(reads_all.size() + 10, 4000);
    first = -1;
    foreach (reads_all[k]) begin
      if ((first < 0) && (reads_all[k].accepted > written) && (reads_all[k].stripe == 32'd40)) first = k;
    end
    if (first < 0) begin
      fail("the walk did not continue from the offset software wrote");
    end else begin
      for (int k = first; k < first + 8; k++) begin
        if (reads_all[k].stripe != 32'(40 + k - first)) fail("walk after the cursor write out of order");
      end
      for (int k = 0; k < first; k++) begin
        if ((reads_all[k].accepted > written) && (k < first - 2)) fail("more than two stripes walked before the write");
      end
      if (!reads_all[first + 5].spare_valid || (reads_all[first + 5].line != 3'd6) ||
          (reads_all[first + 5].spare != 27'd77)) fail("map entry written by software not used");
    end
    // INIT while the patrol runs
    cfg_init <= 1'b1;
    @(posedge clk);
    cfg_init <= 1'b0;
    wait_cycles(2);
    while (init_busy) @(posedge clk);
    cursor_read(8'd0, cur);
    if (cur != 34'd0) fail("cursor not cleared by INIT");
    map_read(2'd2, 8'd45, entry0);
    if (entry0 != 64'd0) fail("map entry not cleared by INIT");
    cfg_patrol_en <= 1'b0;
    wait_quiet(4000);
    if (reads_all.size() > 40) fail("the walk went on after INIT disabled every region");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "walk_single";
    foreach (counter[c]) counter[c] = 0;
    reset_all();
    case (test_name)
      "walk_single": test_walk_single();
      "walk_multi":  test_walk_multi();
      "walk_carry":  test_walk_carry();
      "timeout":     test_timeout();
      "rx_faults":   test_rx_faults();
      "unexpected":  test_unexpected();
      "outcomes":    test_outcomes();
      "overwrite":   test_overwrite();
      "port":        test_port();
      "framing":     test_framing();
      "reset":       test_reset();
      "apb_race":    test_apb_race();
      default:       fail({"unknown test ", test_name});
    endcase
    $display("SUMMARY reads %0d writes %0d jobs %0d outcomes %0d events %0d allocs %0d", reads_all.size(),
             writes_all.size(), jobs_all.size(), outcomes_taken, events.size(), allocs);
    foreach (events[i]) begin
      $display("EVENT kind %0d line %0d count %0d stripe %h slot %0d", events[i].kind, events[i].line,
               events[i].count, events[i].stripe, events[i].slot);
    end
    if (errors == 0) $display("BENCH PASS %s", test_name);
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL %s: watchdog", test_name);
    $finish;
  end

endmodule
