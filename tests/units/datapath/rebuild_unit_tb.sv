// Unit bench of rebuild_unit with the real codeword buffers and accumulators and behavioural syndrome units and corrector.
module rebuild_unit_tb;
  timeunit 1ps;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #470 clk = !clk;

  localparam int NONE = 0;
  localparam int CORRECTED = 1;
  localparam int UNCORRECTABLE = 2;
  localparam int FAILED = 3;
  localparam int WRONG_CODEWORD = 4;

  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle++;

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL %s at %0t", text, $time);
  endfunction

  // STREAM
  logic         stream_valid = 1'b0;
  logic [2:0]   stream_slot = '0;
  logic [5:0]   stream_beat = '0;
  logic [127:0] stream_data = '0;

  // PATCH NETWORK
  logic [3:0]   cw_patch_valid;
  logic [3:0]   cw_patch_mark;
  logic [5:0]   cw_patch_tag [4];
  logic [4:0]   cw_patch_beat [4];
  logic [31:0]  cw_patch_mask [4];
  logic [3:0]   cw_patch_ready;
  logic [3:0]   cw_landed_valid;
  logic [23:0]  cw_landed_tag;
  logic [1:0]   acc_patch_valid;
  logic [1:0]   acc_patch_ready;
  logic [1:0]   acc_landed_valid;
  logic [11:0]  acc_landed_tag;

  logic         fix_valid = 1'b0;     // behavioural corrector's patch or marker
  logic         fix_mark = 1'b0;
  logic [5:0]   fix_tag = '0;
  logic [4:0]   fix_beat = '0;
  logic [31:0]  fix_mask = '0;
  logic         fix_ready;

  logic         rb_patch_valid;
  logic         rb_patch_mark;
  logic [5:0]   rb_patch_tag;
  logic [4:0]   rb_patch_beat;
  logic [31:0]  rb_patch_mask;
  logic         rb_patch_ready;

  // READOUT
  logic [3:0]   rd_req_valid = '0;
  logic [2:0]   rd_req_slot = '0;
  logic         rd_req_half = 1'b0;
  logic [4:0]   rd_req_beat = '0;
  logic [3:0]   rd_req_ready;
  logic [3:0]   rd_valid;
  logic [31:0]  rd_data [4];

  // ACCUMULATOR OUTPUTS
  logic [1:0]   fold_valid;
  logic [2:0]   fold_slot [2];
  logic [4:0]   fold_beat [2];
  logic [63:0]  fold_data;
  logic         res_req_valid;
  logic [2:0]   res_req_slot;
  logic [4:0]   res_req_beat;
  logic [1:0]   res_req_ready;
  logic [1:0]   res_valid;
  logic [63:0]  res_data;

  // Rebuild patches take a codeword buffer ahead of the corrector.
  logic [2:0] fix_lane;
  logic       rb_here;
  assign fix_lane = {1'b0, fix_tag[2:1]};
  assign rb_here = rb_patch_valid && (rb_patch_tag[2:1] == fix_tag[2:1]);
  assign rb_patch_ready = cw_patch_ready[rb_patch_tag[2:1]];
  assign fix_ready = cw_patch_ready[fix_tag[2:1]] && acc_patch_ready[fix_tag[2]] && !rb_here;

  for (genvar n = 0; n < 4; n++) begin : g_lane
    always_comb begin
      if (rb_patch_valid && rb_patch_tag[2:1] == 2'(n)) begin
        cw_patch_valid[n] = 1'b1;
        cw_patch_mark[n] = rb_patch_mark;
        cw_patch_tag[n] = rb_patch_tag;
        cw_patch_beat[n] = rb_patch_beat;
        cw_patch_mask[n] = rb_patch_mask;
      end else begin
        cw_patch_valid[n] = fix_valid && fix_ready && (fix_tag[2:1] == 2'(n));
        cw_patch_mark[n] = fix_mark;
        cw_patch_tag[n] = fix_tag;
        cw_patch_beat[n] = fix_beat;
        cw_patch_mask[n] = fix_mask;
      end
    end

    codeword_buffer u_cw (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (1'b0),
      .wr_valid     (stream_valid),
      .wr_slot      (stream_slot),
      .wr_beat      (stream_beat),
      .wr_data      (stream_data[32 * n +: 32]),
      .patch_valid  (cw_patch_valid[n]),
      .patch_mark   (cw_patch_mark[n]),
      .patch_tag    (cw_patch_tag[n]),
      .patch_beat   (cw_patch_beat[n]),
      .patch_mask   (cw_patch_mask[n]),
      .patch_ready  (cw_patch_ready[n]),
      .landed_valid (cw_landed_valid[n]),
      .landed_tag   (cw_landed_tag[6 * n +: 6]),
      .rd_req_valid (rd_req_valid[n]),
      .rd_req_slot  (rd_req_slot),
      .rd_req_half  (rd_req_half),
      .rd_req_beat  (rd_req_beat),
      .rd_req_ready (rd_req_ready[n]),
      .rd_valid     (rd_valid[n]),
      .rd_data      (rd_data[n])
    );
  end

  for (genvar k = 0; k < 2; k++) begin : g_pair
    assign acc_patch_valid[k] = fix_valid && fix_ready && (fix_tag[2] == 1'(k));

    stripe_accumulator u_acc (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (1'b0),
      .in_valid      (stream_valid),
      .in_slot       (stream_slot),
      .in_beat       (stream_beat),
      .in_data       (stream_data[64 * k +: 64]),
      .fold_valid    (fold_valid[k]),
      .fold_slot     (fold_slot[k]),
      .fold_beat     (fold_beat[k]),
      .fold_data     (fold_data[32 * k +: 32]),
      .patch_valid   (acc_patch_valid[k]),
      .patch_mark    (fix_mark),
      .patch_tag     (fix_tag),
      .patch_beat    (fix_beat),
      .patch_mask    (fix_mask),
      .patch_ready   (acc_patch_ready[k]),
      .landed_valid  (acc_landed_valid[k]),
      .landed_tag    (acc_landed_tag[6 * k +: 6]),
      .res_req_valid (res_req_valid),
      .res_req_slot  (res_req_slot),
      .res_req_beat  (res_req_beat),
      .res_req_ready (res_req_ready[k]),
      .res_valid     (res_valid[k]),
      .res_data      (res_data[32 * k +: 32])
    );
  end

  // UNIT UNDER TEST
  logic [3:0]  syn_valid = '0;
  logic [15:0] syn_tag = '0;
  logic [3:0]  syn_nonzero = '0;
  logic        done_valid = 1'b0;
  logic [5:0]  done_tag = '0;
  logic        done_uncorrectable = 1'b0;
  logic [3:0]  done_count = '0;
  logic        outcome_valid;
  logic [2:0]  outcome_slot;
  logic [2:0]  outcome_kind;
  logic [2:0]  outcome_lost_line;
  logic [3:0]  outcome_lost_count;
  logic [31:0] outcome_counts;
  logic [7:0]  outcome_uncorrectable;
  logic [7:0]  outcome_write_mask;
  logic        outcome_retire_valid;
  logic [2:0]  outcome_retire_line;
  logic        outcome_ready = 1'b0;
  logic [5:0]  abort_mask = '0;
  logic [5:0]  slot_started = '0;
  logic [3:0]  drift_threshold = 4'd4;
  logic [3:0]  retire_threshold = 4'd7;
  logic [7:0]  failed_die = '0;
  logic [47:0] slot_lost_mask = '0;

  rebuild_unit dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .syn_valid             (syn_valid),
    .syn_tag               (syn_tag),
    .syn_nonzero           (syn_nonzero),
    .done_valid            (done_valid),
    .done_tag              (done_tag),
    .done_uncorrectable    (done_uncorrectable),
    .done_count            (done_count),
    .cw_landed_valid       (cw_landed_valid),
    .cw_landed_tag         (cw_landed_tag),
    .acc_landed_valid      (acc_landed_valid),
    .acc_landed_tag        (acc_landed_tag),
    .fold_valid            (fold_valid[0]),
    .fold_slot             (fold_slot[0]),
    .fold_beat             (fold_beat[0]),
    .fold_data             (fold_data),
    .res_req_valid         (res_req_valid),
    .res_req_slot          (res_req_slot),
    .res_req_beat          (res_req_beat),
    .res_req_ready         (res_req_ready),
    .res_valid             (res_valid),
    .res_data              (res_data),
    .rb_patch_valid        (rb_patch_valid),
    .rb_patch_mark         (rb_patch_mark),
    .rb_patch_tag          (rb_patch_tag),
    .rb_patch_beat         (rb_patch_beat),
    .rb_patch_mask         (rb_patch_mask),
    .rb_patch_ready        (rb_patch_ready),
    .outcome_valid         (outcome_valid),
    .outcome_slot          (outcome_slot),
    .outcome_kind          (outcome_kind),
    .outcome_lost_line     (outcome_lost_line),
    .outcome_lost_count    (outcome_lost_count),
    .outcome_counts        (outcome_counts),
    .outcome_uncorrectable (outcome_uncorrectable),
    .outcome_write_mask    (outcome_write_mask),
    .outcome_retire_valid  (outcome_retire_valid),
    .outcome_retire_line   (outcome_retire_line),
    .outcome_ready         (outcome_ready),
    .abort_mask            (abort_mask),
    .slot_started          (slot_started),
    .drift_threshold       (drift_threshold),
    .retire_threshold      (retire_threshold),
    .failed_die            (failed_die),
    .slot_lost_mask        (slot_lost_mask)
  );

  // STRIPE STATE PER SLOT
  logic [639:0] true_line [6][8];
  logic [639:0] error_pattern [6][8];
  int           status [6][8];
  int           error_count [6][8];
  logic [7:0]   miscorrect [6];
  logic [7:0]   failed_at_start [6];
  logic [7:0]   lost_mask_at_start [6];
  logic [5:0]   slot_busy = '0;
  logic [5:0]   slot_aborted = '0;
  int           outcomes_seen = 0;
  int           kinds_seen [6] = '{default: 0};
  int           last_event [6];
  int           delay_min [6] = '{default: 1000};
  int           delay_max [6] = '{default: 0};

  function automatic logic [639:0] random_line();
    logic [639:0] value;
    for (int i = 0; i < 20; i++) begin
      value[32 * i +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic logic [639:0] random_errors(input int count);
    logic [639:0] value;
    value = '0;
    while ($countones(value) < count) begin
      value[$urandom_range(639, 0)] = 1'b1;
    end
    return value;
  endfunction

  // A stripe: statuses a line, error counts, lines miscorrected by the corrector.
  task automatic prepare(input int slot, input int kinds [8], input int counts [8], input logic [7:0] wrong_fix);
    logic [639:0] parity;
    parity = '0;
    for (int l = 0; l < 7; l++) begin
      true_line[slot][l] = random_line();
      parity ^= true_line[slot][l];
    end
    true_line[slot][7] = parity;
    for (int l = 0; l < 8; l++) begin
      status[slot][l] = kinds[l];
      error_count[slot][l] = counts[l];
      case (kinds[l])
        CORRECTED:      error_pattern[slot][l] = random_errors(counts[l]);
        UNCORRECTABLE:  error_pattern[slot][l] = random_errors(12 + l);
        FAILED:         error_pattern[slot][l] = random_line();
        WRONG_CODEWORD: error_pattern[slot][l] = random_line();
        default:        error_pattern[slot][l] = '0;
      endcase
    end
    miscorrect[slot] = wrong_fix;
  endtask

  // SYNDROME UNITS
  // A codeword's result follows its last beat by 24 cycles. Failed-die lines are left to the corrector's filter.
  typedef struct {
    int time_due;
    int lane;
    logic [3:0] tag;
    logic nonzero;
  } syndrome_t;
  syndrome_t syndrome_events [$];

  // CORRECTOR
  typedef struct {
    int slot;
    int line;
  } decode_t;
  decode_t decode_queue [$];

  always @(posedge clk) begin
    syn_valid <= '0;
    for (int i = 0; i < syndrome_events.size(); i++) begin
      if (syndrome_events[i].time_due == cycle) begin
        syndrome_t e;
        int line;
        int slot;
        e = syndrome_events[i];
        line = 2 * e.lane + e.tag[0];
        slot = e.tag[3:1];
        syn_valid[e.lane] <= 1'b1;
        syn_tag[4 * e.lane +: 4] <= e.tag;
        syn_nonzero[e.lane] <= e.nonzero;
        if (e.nonzero && !failed_die[line]) begin
          decode_t d;
          d.slot = slot;
          d.line = line;
          decode_queue.push_back(d);
        end
      end
    end
  end

  task automatic send_fix(input logic mark, input int slot, input int line, input int beat, input logic [31:0] mask);
    fix_valid <= 1'b1;
    fix_mark <= mark;
    fix_tag <= {3'(slot), 3'(line)};
    fix_beat <= 5'(beat);
    fix_mask <= mask;
    @(posedge clk);
    while (!fix_ready) @(posedge clk);
    fix_valid <= 1'b0;
  endtask

  initial begin
    forever begin
      @(posedge clk);
      if (decode_queue.size() != 0) begin
        decode_t d;
        int s;
        int l;
        d = decode_queue.pop_front();
        s = d.slot;
        l = d.line;
        repeat (20) @(posedge clk);
        if (status[s][l] == CORRECTED) begin
          for (int b = 0; b < 20; b++) begin
            logic [31:0] mask;
            mask = error_pattern[s][l][32 * b +: 32];
            if (miscorrect[s][l] && b == 7) begin
              mask ^= 32'h0001_0000;
            end
            if (mask != 0) begin
              send_fix(1'b0, s, l, b, mask);
            end
          end
        end
        done_valid <= 1'b1;
        done_tag <= {3'(s), 3'(l)};
        done_uncorrectable <= (status[s][l] != CORRECTED);
        done_count <= 4'(error_count[s][l]);
        @(posedge clk);
        done_valid <= 1'b0;
        if (status[s][l] == CORRECTED) begin
          send_fix(1'b1, s, l, 0, 32'd0);
        end
      end
    end
  end

  // OUTCOME DELAY
  // Cycles from the last syndrome result, verdict or landed marker of a slot at the unit's inputs to its outcome.
  logic outcome_valid_before = 1'b0;
  always @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (syn_valid[n]) last_event[syn_tag[4 * n + 1 +: 3]] = cycle;
      if (cw_landed_valid[n]) last_event[cw_landed_tag[6 * n + 3 +: 3]] = cycle;
    end
    if (done_valid) last_event[done_tag[5:3]] = cycle;
    for (int n = 0; n < 2; n++) begin
      if (acc_landed_valid[n]) last_event[acc_landed_tag[6 * n + 3 +: 3]] = cycle;
    end
    if (outcome_valid && !outcome_valid_before) begin
      int d;
      d = cycle - last_event[outcome_slot];
      if (d < delay_min[outcome_kind]) delay_min[outcome_kind] = d;
      if (d > delay_max[outcome_kind]) delay_max[outcome_kind] = d;
    end
    outcome_valid_before = outcome_valid && !outcome_ready;
  end

  // STREAM DRIVER
  task automatic run_stripe(input int slot, input int gap);
    while (slot_busy[slot]) @(posedge clk);
    slot_busy[slot] = 1'b1;
    slot_aborted[slot] = 1'b0;
    failed_at_start[slot] = failed_die;
    lost_mask_at_start[slot] = slot_lost_mask[8 * slot +: 8];
    for (int beat = 0; beat < 40; beat++) begin
      logic [127:0] word;
      for (int n = 0; n < 4; n++) begin
        int l;
        l = 2 * n + beat / 20;
        word[32 * n +: 32] = true_line[slot][l][32 * (beat % 20) +: 32] ^ error_pattern[slot][l][32 * (beat % 20) +: 32];
      end
      stream_valid <= 1'b1;
      stream_slot <= 3'(slot);
      stream_beat <= 6'(beat);
      stream_data <= word;
      slot_started <= (beat == 0) ? 6'(1 << slot) : 6'd0;
      if (beat % 20 == 19) begin
        for (int n = 0; n < 4; n++) begin
          syndrome_t e;
          int l;
          l = 2 * n + beat / 20;
          e.time_due = cycle + 24 + n;
          e.lane = n;
          e.tag = {3'(slot), 1'(beat / 20)};
          e.nonzero = (status[slot][l] == CORRECTED) || (status[slot][l] == UNCORRECTABLE)
                      || (status[slot][l] == FAILED);
          syndrome_events.push_back(e);
        end
      end
      @(posedge clk);
    end
    stream_valid <= 1'b0;
    slot_started <= '0;
    repeat (gap) @(posedge clk);
  endtask

  // EXPECTED OUTCOME
  typedef struct packed {
    logic [2:0]  kind;
    logic [2:0]  lost_line;
    logic [3:0]  lost_count;
    logic [31:0] counts;
    logic [7:0]  uncorrectable;
    logic [7:0]  write_mask;
    logic        retire_valid;
    logic [2:0]  retire_line;
  } outcome_t;

  function automatic outcome_t expected(input int slot);
    outcome_t o;
    logic [7:0] lost;
    logic [7:0] corrected;
    logic [7:0] drift;
    logic framing;
    logic residue_bad;
    int first_lost;
    int first_retire;
    o = '0;
    lost = '0;
    corrected = '0;
    drift = '0;
    framing = 1'b0;
    residue_bad = 1'b0;
    first_lost = -1;
    first_retire = -1;
    for (int l = 0; l < 8; l++) begin
      int st;
      st = failed_at_start[slot][l] ? FAILED : status[slot][l];
      if (st == UNCORRECTABLE) begin
        o.uncorrectable[l] = 1'b1;
      end
      if (st == UNCORRECTABLE || st == FAILED) begin
        lost[l] = 1'b1;
        if (first_lost < 0) first_lost = l;
      end
      if (st == CORRECTED) begin
        corrected[l] = 1'b1;
        o.counts[4 * l +: 4] = 4'(error_count[slot][l]);
        if (error_count[slot][l] >= drift_threshold && drift_threshold != 0) drift[l] = 1'b1;
        if (error_count[slot][l] >= retire_threshold && retire_threshold != 0 && first_retire < 0) first_retire = l;
        if (miscorrect[slot][l]) residue_bad = 1'b1;
      end
      if (st == WRONG_CODEWORD) begin
        residue_bad = 1'b1;
      end
    end
    for (int n = 3; n >= 0; n--) begin
      if (o.uncorrectable[2 * n] && o.uncorrectable[2 * n + 1]) begin
        framing = 1'b1;
        o.lost_line = 3'(2 * n);
      end
    end
    o.lost_count = 4'($countones(lost));
    if (framing) begin
      o.kind = 3'd5;
    end else if (o.lost_count > 1) begin
      o.kind = 3'd4;
      o.lost_line = 3'(first_lost);
    end else if (o.lost_count == 1) begin
      o.kind = 3'd2;
      o.lost_line = 3'(first_lost);
      o.write_mask = drift | lost;
      if (o.uncorrectable[first_lost] && lost_mask_at_start[slot][first_lost]) begin
        o.retire_valid = 1'b1;
        o.retire_line = 3'(first_lost);
      end else if (first_retire >= 0) begin
        o.retire_valid = 1'b1;
        o.retire_line = 3'(first_retire);
      end
    end else if (residue_bad) begin
      o.kind = 3'd3;
    end else if (corrected != 0) begin
      o.kind = 3'd1;
      o.write_mask = drift;
      if (first_retire >= 0) begin
        o.retire_valid = 1'b1;
        o.retire_line = 3'(first_retire);
      end
    end
    return o;
  endfunction

  // OUTCOME CHECK
  // After a rebuild the lost line is read back from its buffer and must equal the true line.
  logic rebuilt_pending = 1'b0;
  int   rebuilt_slot;
  int   rebuilt_line;

  always @(posedge clk) begin
    outcome_ready <= ($urandom_range(3, 0) != 0);
    if (rst_n && outcome_valid && outcome_ready) begin
      outcome_t want;
      outcome_t got;
      int s;
      s = outcome_slot;
      outcomes_seen++;
      if (!slot_busy[s] || slot_aborted[s]) begin
        fail($sformatf("outcome for slot %0d, which is not in flight", s));
      end else begin
        want = expected(s);
        got.kind = outcome_kind;
        got.lost_line = (want.kind == 3'd2 || want.kind == 3'd4 || want.kind == 3'd5) ? outcome_lost_line : 3'd0;
        got.lost_count = outcome_lost_count;
        got.counts = outcome_counts;
        got.uncorrectable = outcome_uncorrectable;
        got.write_mask = outcome_write_mask;
        got.retire_valid = outcome_retire_valid;
        got.retire_line = outcome_retire_valid ? outcome_retire_line : 3'd0;
        if (got != want) begin
          fail($sformatf("slot %0d outcome kind %0d lost %0d/%0d counts %h unc %b write %b retire %b/%0d, expected kind %0d lost %0d/%0d counts %h unc %b write %b retire %b/%0d",
                         s, got.kind, got.lost_line, got.lost_count, got.counts, got.uncorrectable, got.write_mask,
                         got.retire_valid, got.retire_line, want.kind, want.lost_line, want.lost_count, want.counts,
                         want.uncorrectable, want.write_mask, want.retire_valid, want.retire_line));
        end
        kinds_seen[outcome_kind]++;
        if (outcome_kind == 3'd2) begin
          rebuilt_pending <= 1'b1;
          rebuilt_slot <= s;
          rebuilt_line <= outcome_lost_line;
        end else begin
          slot_busy[s] = 1'b0;
        end
      end
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      if (rebuilt_pending) begin
        int s;
        int l;
        logic [639:0] read_back;
        s = rebuilt_slot;
        l = rebuilt_line;
        fork
          for (int b = 0; b < 20; b++) begin
            rd_req_valid <= 4'(1 << (l / 2));
            rd_req_slot <= 3'(s);
            rd_req_half <= 1'(l % 2);
            rd_req_beat <= 5'(b);
            @(posedge clk);
            while (!rd_req_ready[l / 2]) @(posedge clk);
          end
          for (int b = 0; b < 20; b++) begin
            @(posedge clk);
            while (!rd_valid[l / 2]) @(posedge clk);
            read_back[32 * b +: 32] = rd_data[l / 2];
          end
        join_any
        rd_req_valid <= '0;
        wait fork;
        if (read_back != true_line[s][l]) begin
          fail($sformatf("rebuilt line %0d of slot %0d differs from the true line", l, s));
        end
        rebuilt_pending <= 1'b0;
        @(posedge clk);
        slot_busy[s] = 1'b0;
      end
    end
  end

  initial begin
    repeat (40000) @(posedge clk);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  // TESTS
  int k [8];
  int c [8];

  task automatic clear_case();
    k = '{default: NONE};
    c = '{default: 0};
  endtask

  task automatic wait_idle();
    while (slot_busy != 0) @(posedge clk);
    repeat (10) @(posedge clk);
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // Clean stripes at full rate over all six slots.
    for (int s = 0; s < 6; s++) begin
      clear_case();
      prepare(s, k, c, 8'd0);
      run_stripe(s, 13);
    end
    wait_idle();

    // Corrected with drift: counts 5 and 2 against DRIFT 4.
    clear_case();
    k[3] = CORRECTED; c[3] = 5;
    k[6] = CORRECTED; c[6] = 2;
    prepare(0, k, c, 8'd0);
    run_stripe(0, 13);

    // Corrected to RETIRE (8 >= 7).
    clear_case();
    k[1] = CORRECTED; c[1] = 8;
    prepare(1, k, c, 8'd0);
    run_stripe(1, 13);

    // One lost: line 2 uncorrectable and lost before, line 5 corrected with drift.
    clear_case();
    k[2] = UNCORRECTABLE;
    k[5] = CORRECTED; c[5] = 4;
    prepare(2, k, c, 8'd0);
    slot_lost_mask[8 * 2 +: 8] = 8'b0000_0100;
    run_stripe(2, 13);

    // Failed die on line 4 with a garbage line.
    clear_case();
    k[4] = FAILED;
    prepare(3, k, c, 8'd0);
    failed_die = 8'b0001_0000;
    run_stripe(3, 13);
    wait_idle();
    failed_die = 8'd0;
    slot_lost_mask = '0;

    // Parity mismatch: a valid but wrong codeword on line 6, nothing corrected.
    clear_case();
    k[6] = WRONG_CODEWORD;
    prepare(4, k, c, 8'd0);
    run_stripe(4, 13);

    // Parity mismatch found by the residue re-read after a wrong correction of line 2.
    clear_case();
    k[2] = CORRECTED; c[2] = 3;
    k[7] = CORRECTED; c[7] = 6;
    prepare(5, k, c, 8'b0000_0100);
    run_stripe(5, 13);

    // Two lost.
    clear_case();
    k[1] = UNCORRECTABLE;
    k[4] = UNCORRECTABLE;
    prepare(0, k, c, 8'd0);
    run_stripe(0, 13);

    // Framing: both codewords of lane 3, even with the lost bits set.
    clear_case();
    k[6] = UNCORRECTABLE;
    k[7] = UNCORRECTABLE;
    k[0] = CORRECTED; c[0] = 7;
    prepare(1, k, c, 8'd0);
    slot_lost_mask[8 * 1 +: 8] = 8'b1100_0000;
    run_stripe(1, 13);

    // A failed-die line and an uncorrectable line of one lane: stripe lost, not framing.
    clear_case();
    k[2] = FAILED;
    k[3] = UNCORRECTABLE;
    prepare(2, k, c, 8'd0);
    failed_die = 8'b0000_0100;
    run_stripe(2, 13);
    wait_idle();
    failed_die = 8'd0;
    slot_lost_mask = '0;

    // An aborted stripe gives no outcome; the slot is then read again and completes.
    clear_case();
    k[5] = CORRECTED; c[5] = 2;
    prepare(3, k, c, 8'd0);
    fork
      run_stripe(3, 0);
      begin
        repeat (30) @(posedge clk);
        abort_mask <= 6'b001000;
        slot_aborted[3] = 1'b1;
        @(posedge clk);
        abort_mask <= '0;
      end
    join
    repeat (200) @(posedge clk);
    slot_busy[3] = 1'b0;
    prepare(3, k, c, 8'd0);
    run_stripe(3, 13);
    wait_idle();

    // Aborts while the engine rebuilds a line (state 3) and while it re-reads the residue (state 2).
    // Neither slot reports, the engine goes on, and both slots complete when read again.
    for (int state = 3; state >= 2; state--) begin
      int s;
      s = (state == 3) ? 4 : 5;
      clear_case();
      if (state == 3) begin
        k[3] = UNCORRECTABLE;
      end else begin
        k[1] = CORRECTED; c[1] = 3;
      end
      prepare(s, k, c, 8'd0);
      run_stripe(s, 13);
      while (dut.engine_state != 3'(state)) @(posedge clk);
      repeat (3) @(posedge clk);
      abort_mask <= 6'(1 << s);
      slot_aborted[s] = 1'b1;
      @(posedge clk);
      abort_mask <= '0;
      repeat (100) @(posedge clk);
      if (dut.engine_state != 3'd0) begin
        fail("engine not idle after an abort");
      end
      slot_busy[s] = 1'b0;
      run_stripe(s, 13);
      wait_idle();
    end

    if (kinds_seen[0] < 6 || kinds_seen[1] < 2 || kinds_seen[2] < 2 || kinds_seen[3] < 2 || kinds_seen[4] < 2
        || kinds_seen[5] < 1) begin
      fail($sformatf("outcomes seen per kind %p", kinds_seen));
    end
    if (errors == 0) begin
      $display("rebuild_unit: %0d outcomes, per kind %p", outcomes_seen, kinds_seen);
      for (int n = 0; n < 6; n++) begin
        $display("kind %0d: outcome %0d to %0d cycles after the slot's last input event",
                 n, delay_min[n], delay_max[n]);
      end
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
