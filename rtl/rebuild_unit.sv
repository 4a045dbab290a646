// Stripe outcome: line states per slot, residue checks and the rebuild of a lost line by residue patches.
module rebuild_unit (
  input  logic        clk,
  input  logic        rst_n,

  // SYNDROME RESULTS, ONE PER LANE
  input  logic [3:0]  syn_valid,
  input  logic [15:0] syn_tag,
  input  logic [3:0]  syn_nonzero,

  // CORRECTOR VERDICTS
  input  logic        done_valid,
  input  logic [5:0]  done_tag,
  input  logic        done_uncorrectable,
  input  logic [3:0]  done_count,

  // LANDED MARKERS
  input  logic [3:0]  cw_landed_valid,
  input  logic [23:0] cw_landed_tag,
  input  logic [1:0]  acc_landed_valid,
  input  logic [11:0] acc_landed_tag,

  // ON-THE-FLY RESIDUE
  input  logic        fold_valid,
  input  logic [2:0]  fold_slot,
  input  logic [4:0]  fold_beat,
  input  logic [63:0] fold_data,

  // RESIDUE READOUT
  output logic        res_req_valid,
  output logic [2:0]  res_req_slot,
  output logic [4:0]  res_req_beat,
  input  logic [1:0]  res_req_ready,
  input  logic [1:0]  res_valid,
  input  logic [63:0] res_data,

  // REBUILD PATCHES
  output logic        rb_patch_valid,
  output logic        rb_patch_mark,
  output logic [5:0]  rb_patch_tag,
  output logic [4:0]  rb_patch_beat,
  output logic [31:0] rb_patch_mask,
  input  logic        rb_patch_ready,

  // OUTCOME
  output logic        outcome_valid,
  output logic [2:0]  outcome_slot,
  output logic [2:0]  outcome_kind,
  output logic [2:0]  outcome_lost_line,
  output logic [3:0]  outcome_lost_count,
  output logic [31:0] outcome_counts,
  output logic [7:0]  outcome_uncorrectable,
  output logic [7:0]  outcome_write_mask,
  output logic        outcome_retire_valid,
  output logic [2:0]  outcome_retire_line,
  output logic [7:0]  outcome_overflow_lines,
  input  logic        outcome_ready,

  // CONTROL
  input  logic [5:0]  abort_mask,
  input  logic [5:0]  slot_started,
  input  logic [3:0]  drift_threshold,
  input  logic [3:0]  retire_threshold,
  input  logic [7:0]  failed_die,
  input  logic [47:0] slot_lost_mask
);

  typedef enum logic [3:0] {
    ENGINE_IDLE,
    ENGINE_DECIDE,
    ENGINE_CHECK,
    ENGINE_PATCH,
    ENGINE_MARK,
    ENGINE_LANDED,
    ENGINE_REPORT,
    ENGINE_DRAIN,
    ENGINE_SELECT
  } engine_state_t;

  // INPUT REGISTERS
  logic [3:0]  syn_valid_q;
  logic [15:0] syn_tag_q;
  logic [3:0]  syn_nonzero_q;
  logic [7:0]  failed_die_q;
  logic        done_valid_q;
  logic [5:0]  done_tag_q;
  logic        done_uncorrectable_q;
  logic [3:0]  done_count_q;
  logic [3:0]  cw_landed_valid_q;
  logic [23:0] cw_landed_tag_q;
  logic [1:0]  acc_landed_valid_q;
  logic [11:0] acc_landed_tag_q;
  logic        fold_valid_q;
  logic [2:0]  fold_slot_q;
  logic [4:0]  fold_beat_q;
  logic        fold_nonzero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      syn_valid_q <= '0;
      done_valid_q <= 1'b0;
      cw_landed_valid_q <= '0;
      acc_landed_valid_q <= '0;
      fold_valid_q <= 1'b0;
    end else begin
      syn_valid_q <= syn_valid;
      done_valid_q <= done_valid;
      cw_landed_valid_q <= cw_landed_valid;
      acc_landed_valid_q <= acc_landed_valid;
      fold_valid_q <= fold_valid;
    end
    syn_tag_q <= syn_tag;
    syn_nonzero_q <= syn_nonzero;
    failed_die_q <= failed_die;
    done_tag_q <= done_tag;
    done_uncorrectable_q <= done_uncorrectable;
    done_count_q <= done_count;
    cw_landed_tag_q <= cw_landed_tag;
    acc_landed_tag_q <= acc_landed_tag;
    fold_slot_q <= fold_slot;
    fold_beat_q <= fold_beat;
    fold_nonzero <= |(fold_data[63:32] ^ fold_data[31:0]);
  end

  // SLOT STATES
  logic [5:0][7:0] syn_seen;
  logic [5:0][7:0] syn_nonzero_line;
  logic [5:0][7:0] failed;
  logic [5:0][7:0] verdict_seen;
  logic [5:0][7:0] uncorrectable;
  logic [5:0][31:0] counts;
  logic [5:0][7:0] cw_landed;
  logic [5:0][7:0] acc_landed;
  logic [5:0]      fly_done;
  logic [5:0]      fly_nonzero;
  logic [5:0]      active;
  logic [5:0]      reported;
  logic [5:0]      slot_clear;
  logic            report_taken;
  engine_state_t   engine_state;
  logic [2:0]      engine_slot;
  logic [5:0]      engine_onehot;

  assign slot_clear = abort_mask | slot_started;

  for (genvar s = 0; s < 6; s++) begin : g_slot
    for (genvar l = 0; l < 8; l++) begin : g_line
      logic syn_hit;
      logic verdict_hit;
      logic cw_hit;
      logic acc_hit;

      assign syn_hit = syn_valid_q[l / 2] && (syn_tag_q[4 * (l / 2) +: 4] == {3'(s), 1'(l % 2)});
      assign verdict_hit = done_valid_q && (done_tag_q == {3'(s), 3'(l)});
      assign cw_hit = cw_landed_valid_q[l / 2] && (cw_landed_tag_q[6 * (l / 2) +: 6] == {3'(s), 3'(l)});
      assign acc_hit = acc_landed_valid_q[l / 4] && (acc_landed_tag_q[6 * (l / 4) +: 6] == {3'(s), 3'(l)});

      always_ff @(posedge clk) begin
        if (!rst_n || slot_clear[s]) begin
          syn_seen[s][l] <= 1'b0;
          verdict_seen[s][l] <= 1'b0;
          cw_landed[s][l] <= 1'b0;
          acc_landed[s][l] <= 1'b0;
        end else begin
          if (syn_hit) begin
            syn_seen[s][l] <= 1'b1;
          end
          if (verdict_hit) begin
            verdict_seen[s][l] <= 1'b1;
          end
          if (cw_hit) begin
            cw_landed[s][l] <= 1'b1;
          end
          if (acc_hit) begin
            acc_landed[s][l] <= 1'b1;
          end
        end
      end

      // The failed-die bit is taken from the cycle of the syndrome result, as the corrector takes it to skip the line.
      always_ff @(posedge clk) begin
        if (syn_hit) begin
          syn_nonzero_line[s][l] <= syn_nonzero_q[l / 2];
          failed[s][l] <= failed_die_q[l];
        end
        if (verdict_hit) begin
          uncorrectable[s][l] <= done_uncorrectable_q;
          counts[s][4 * l +: 4] <= done_count_q;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || slot_clear[s]) begin
        fly_done[s] <= 1'b0;
        fly_nonzero[s] <= 1'b0;
        reported[s] <= 1'b0;
      end else begin
        if (fold_valid_q && (fold_slot_q == 3'(s))) begin
          fly_nonzero[s] <= fly_nonzero[s] || fold_nonzero;
          if (fold_beat_q == 5'd19) begin
            fly_done[s] <= 1'b1;
          end
        end
        if (report_taken && engine_onehot[s]) begin
          reported[s] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || abort_mask[s]) begin
        active[s] <= 1'b0;
      end else if (slot_started[s]) begin
        active[s] <= 1'b1;
      end
    end
  end

  // SLOT READY
  // A line is settled when its syndrome result is in and, if it went to the corrector, its verdict is in
  // and a correctable line's markers have left both queues.
  logic [5:0] slot_ready;
  logic [5:0] ready_after;
  logic [5:0] pick_after;
  logic [2:0] pick_slot;
  logic [2:0] pick_wrap;
  logic       pick_taken;

  always_comb begin
    for (int s = 0; s < 6; s++) begin
      logic [7:0] sent;
      logic [7:0] settled;
      sent = syn_nonzero_line[s] & ~failed[s];
      settled = syn_seen[s] & (~sent | (verdict_seen[s] & (uncorrectable[s] | (cw_landed[s] & acc_landed[s]))));
      slot_ready[s] = active[s] && !reported[s] && !slot_clear[s] && fly_done[s] && (&settled);
    end
  end

  // SLOT PICK
  // Round robin from the slot after the last one served, so that every ready slot is taken within
  // five others. pick_after is a registered mask of the slots above the last one served.
  assign ready_after = slot_ready & pick_after;
  assign pick_taken = (engine_state == ENGINE_IDLE) && (|slot_ready);

  always_comb begin
    pick_slot = 3'd0;
    pick_wrap = 3'd0;
    for (int s = 5; s >= 0; s--) begin
      if (ready_after[s]) begin
        pick_slot = 3'(s);
      end
      if (slot_ready[s]) begin
        pick_wrap = 3'(s);
      end
    end
    if (ready_after == 6'd0) begin
      pick_slot = pick_wrap;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_after <= 6'h3F;
    end else if (pick_taken) begin
      pick_after <= 6'h3E << pick_slot;
    end
  end

  // STATE OF THE ENGINE'S SLOT
  // Every input of a slot has arrived before it is picked, so its state holds while the engine works
  // on it. It is copied a cycle after the pick, ahead of the decision. Counts of lines that were not
  // corrected in this stripe are stale, so they are cleared in the copy.
  logic [7:0]  engine_uncorrectable;
  logic [7:0]  engine_failed;
  logic [7:0]  engine_corrected;
  logic [31:0] engine_counts;
  logic        engine_fly_nonzero;
  logic [7:0]  engine_lost_mask;

  always_ff @(posedge clk) begin
    if (engine_state == ENGINE_IDLE) begin
      engine_slot <= pick_slot;
      engine_onehot <= 6'd1 << pick_slot;
    end
    if (engine_state == ENGINE_SELECT) begin
      logic [7:0] sent;
      sent = syn_nonzero_line[engine_slot] & ~failed[engine_slot];
      engine_uncorrectable <= sent & uncorrectable[engine_slot];
      engine_failed <= failed[engine_slot];
      engine_corrected <= sent & ~uncorrectable[engine_slot];
      for (int l = 0; l < 8; l++) begin
        engine_counts[4 * l +: 4] <= (sent[l] && !uncorrectable[engine_slot][l]) ? counts[engine_slot][4 * l +: 4]
                                                                                  : 4'd0;
      end
      engine_fly_nonzero <= fly_nonzero[engine_slot];
      engine_lost_mask <= slot_lost_mask[8 * engine_slot +: 8];
    end
  end

  // DECISION
  logic [7:0] lost;
  logic [3:0] lost_count;
  logic [2:0] lost_line;
  logic       framing;
  logic [2:0] framing_line;
  logic [7:0] drift;
  logic [7:0] retire_due;
  logic       retire_due_any;
  logic [2:0] retire_due_line;
  logic [7:0] retire_due_rest;
  logic       retire_due_below;
  logic       retire_twice;
  logic [7:0] lost_onehot;

  always_comb begin
    lost = engine_uncorrectable | engine_failed;
    lost_count = '0;
    lost_line = '0;
    framing = 1'b0;
    framing_line = '0;
    drift = '0;
    retire_due = '0;
    retire_due_any = 1'b0;
    retire_due_line = '0;
    retire_due_below = 1'b0;
    for (int l = 0; l < 8; l++) begin
      lost_count = lost_count + {3'd0, lost[l]};
      drift[l] = engine_corrected[l] && (drift_threshold != 4'd0) && (engine_counts[4 * l +: 4] >= drift_threshold);
      retire_due[l] = engine_corrected[l] && (retire_threshold != 4'd0) && (engine_counts[4 * l +: 4] >= retire_threshold);
      retire_due_rest[l] = retire_due[l] && retire_due_below;
      retire_due_below = retire_due_below || retire_due[l];
    end
    for (int l = 7; l >= 0; l--) begin
      if (lost[l]) begin
        lost_line = 3'(l);
      end
      if (retire_due[l]) begin
        retire_due_any = 1'b1;
        retire_due_line = 3'(l);
      end
    end
    for (int n = 3; n >= 0; n--) begin
      if (engine_uncorrectable[2 * n] && engine_uncorrectable[2 * n + 1]) begin
        framing = 1'b1;
        framing_line = 3'(2 * n);
      end
    end
    lost_onehot = 8'd1 << lost_line;
    retire_twice = |(engine_uncorrectable & engine_lost_mask);
  end

  // RESIDUE READS
  // Both accumulators take a request in the same cycle and answer two cycles later, so their folds are
  // combined as they arrive. A residue check reads a word each cycle the accumulators allow. A rebuild
  // reads one word at a time and holds it until the codeword buffer takes it as a patch.
  logic [4:0]  request_beat;
  logic [4:0]  answer_beat;
  logic [1:0]  in_flight;
  logic        answer_valid;
  logic [31:0] answer_word;
  logic        residue_nonzero;
  logic        word_valid;
  logic [31:0] word;
  logic [4:0]  word_beat;
  logic        word_sent;
  logic        request_allowed;

  always_comb begin
    case (engine_state)
      ENGINE_CHECK: request_allowed = (request_beat != 5'd20);
      ENGINE_PATCH: request_allowed = (request_beat != 5'd20) && (in_flight == 2'd0) && !word_valid;
      default:      request_allowed = 1'b0;
    endcase
  end

  assign res_req_valid = request_allowed && (&res_req_ready);
  assign res_req_slot = engine_slot;
  assign res_req_beat = request_beat;
  assign answer_valid = &res_valid;
  assign answer_word = res_data[63:32] ^ res_data[31:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else if (res_req_valid && !answer_valid) begin
      in_flight <= in_flight + 1'b1;
    end else if (answer_valid && !res_req_valid) begin
      in_flight <= in_flight - 1'b1;
    end
  end

  // REBUILD PATCHES
  // A patch is pushed only while the buffer shows room, because its queue takes every valid patch.
  // A zero residue word changes nothing, so it is not sent.
  assign word_sent = word_valid && rb_patch_ready;
  assign rb_patch_valid = rb_patch_ready && (word_valid || (engine_state == ENGINE_MARK));
  assign rb_patch_mark = (engine_state == ENGINE_MARK);
  assign rb_patch_tag = {engine_slot, outcome_lost_line};
  assign rb_patch_beat = word_beat;
  assign rb_patch_mask = word;

  always_ff @(posedge clk) begin
    if (answer_valid) begin
      word <= answer_word;
      word_beat <= answer_beat;
    end
  end

  // ENGINE
  // The rebuilt line's marker is seen a cycle after it sets its state bit, which keeps the 48-way
  // select off the state path.
  logic engine_abort;
  logic rebuilt_landed;

  assign engine_abort = |(slot_clear & engine_onehot);

  always_ff @(posedge clk) begin
    rebuilt_landed <= cw_landed[engine_slot][outcome_lost_line];
  end

  assign report_taken = (engine_state == ENGINE_REPORT) && outcome_ready;
  assign outcome_valid = (engine_state == ENGINE_REPORT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
      request_beat <= '0;
      answer_beat <= '0;
      residue_nonzero <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      if (res_req_valid) begin
        request_beat <= request_beat + 1'b1;
      end
      if (answer_valid) begin
        answer_beat <= answer_beat + 1'b1;
        residue_nonzero <= residue_nonzero || (answer_word != 32'd0);
      end
      if (answer_valid && (engine_state == ENGINE_PATCH) && (answer_word != 32'd0)) begin
        word_valid <= 1'b1;
      end else if (word_sent) begin
        word_valid <= 1'b0;
      end
      if (engine_state != ENGINE_IDLE && engine_state != ENGINE_DRAIN && engine_abort) begin
        engine_state <= ENGINE_DRAIN;
        word_valid <= 1'b0;
      end else begin
        case (engine_state)
          ENGINE_IDLE: begin
            request_beat <= '0;
            answer_beat <= '0;
            residue_nonzero <= 1'b0;
            if (|slot_ready) begin
              engine_state <= ENGINE_SELECT;
            end
          end
          ENGINE_SELECT: begin
            engine_state <= ENGINE_DECIDE;
          end
          ENGINE_DECIDE: begin
            if (framing || lost_count > 4'd1) begin
              engine_state <= ENGINE_REPORT;
            end else if (lost_count == 4'd1) begin
              engine_state <= ENGINE_PATCH;
            end else if (|engine_corrected) begin
              engine_state <= ENGINE_CHECK;
            end else begin
              engine_state <= ENGINE_REPORT;
            end
          end
          ENGINE_CHECK: begin
            if (answer_valid && answer_beat == 5'd19) begin
              engine_state <= ENGINE_REPORT;
            end
          end
          ENGINE_PATCH: begin
            if (answer_beat == 5'd20 && !word_valid) begin
              engine_state <= ENGINE_MARK;
            end
          end
          ENGINE_MARK: begin
            if (rb_patch_ready) begin
              engine_state <= ENGINE_LANDED;
            end
          end
          ENGINE_LANDED: begin
            if (rebuilt_landed) begin
              engine_state <= ENGINE_REPORT;
            end
          end
          ENGINE_REPORT: begin
            if (outcome_ready) begin
              engine_state <= ENGINE_IDLE;
            end
          end
          default: begin
            if (in_flight == 2'd0) begin
              engine_state <= ENGINE_IDLE;
            end
          end
        endcase
      end
    end
  end

  // OUTCOME FIELDS
  // Set when the slot is decided. A residue check that finds a nonzero word turns a corrected stripe
  // into a parity mismatch, with no writes and no retirement. A stripe retires one line, the line lost a
  // second time or else the lowest line due, and reports the other lines due as retirement overflows. The
  // overflow lines count only with outcome_retire_valid, so the outcome kind stays off their path.
  logic check_failed;

  assign check_failed = (engine_state == ENGINE_CHECK) && answer_valid && (answer_beat == 5'd19)
                        && (residue_nonzero || (answer_word != 32'd0));

  always_ff @(posedge clk) begin
    if (engine_state == ENGINE_DECIDE) begin
      outcome_slot <= engine_slot;
      outcome_lost_count <= lost_count;
      outcome_counts <= engine_counts;
      outcome_uncorrectable <= engine_uncorrectable;
      outcome_lost_line <= framing ? framing_line : lost_line;
      outcome_write_mask <= '0;
      outcome_retire_valid <= 1'b0;
      outcome_retire_line <= retire_due_line;
      outcome_overflow_lines <= retire_twice ? retire_due : retire_due_rest;
      if (framing) begin
        outcome_kind <= pawnee_pkg::OUTCOME_FRAMING;
      end else if (lost_count > 4'd1) begin
        outcome_kind <= pawnee_pkg::OUTCOME_STRIPE_LOST;
      end else if (lost_count == 4'd1) begin
        outcome_kind <= pawnee_pkg::OUTCOME_REBUILT;
        outcome_write_mask <= drift | lost_onehot;
        // With one line lost, any uncorrectable line lost before is that line, so no line select is needed
        if (retire_twice) begin
          outcome_retire_valid <= 1'b1;
          outcome_retire_line <= lost_line;
        end else begin
          outcome_retire_valid <= retire_due_any;
        end
      end else if (|engine_corrected) begin
        outcome_kind <= pawnee_pkg::OUTCOME_CORRECTED;
        outcome_write_mask <= drift;
        outcome_retire_valid <= retire_due_any;
      end else if (engine_fly_nonzero) begin
        outcome_kind <= pawnee_pkg::OUTCOME_PARITY_MISMATCH;
      end else begin
        outcome_kind <= pawnee_pkg::OUTCOME_CLEAN;
      end
    end else if (check_failed) begin
      outcome_kind <= pawnee_pkg::OUTCOME_PARITY_MISMATCH;
      outcome_write_mask <= '0;
      outcome_retire_valid <= 1'b0;
    end
  end

endmodule
