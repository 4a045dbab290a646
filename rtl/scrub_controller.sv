// Patrol scrub controller: region walk, retirement map, stripe slots, read issue, drain and outcome handling.
module scrub_controller
  import pawnee_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         por_rst_n,

  // configuration
  input  logic         cfg_patrol_en,
  input  logic         cfg_init,
  input  logic [15:0]  cfg_settle,
  input  logic [15:0]  cfg_read_timeout,
  input  logic [7:0]   cfg_region_first,
  input  logic [7:0]   cfg_region_last,
  input  logic [23:0]  cfg_region_size,
  input  logic [26:0]  cfg_spare_next,
  input  logic [26:0]  cfg_spare_limit,
  output logic         spare_next_inc,
  output logic         init_busy,

  // indirect memory access
  input  logic         mem_req_valid,
  output logic         mem_req_ready,
  input  logic         mem_req_write,
  input  logic [1:0]   mem_req_sel,
  input  logic [7:0]   mem_req_addr,
  input  logic [63:0]  mem_req_wdata,
  output logic         mem_rsp_valid,
  output logic [63:0]  mem_rsp_rdata,

  // stripe lock
  output logic         lock_alloc_valid,
  output logic [2:0]   lock_alloc_slot,
  output logic [31:0]  lock_alloc_stripe,
  output logic         lock_alloc_rebuild,
  output logic [5:0]   lock_free,
  input  logic [5:0]   lock_overwritten,
  output logic         commit_valid,
  output logic [2:0]   commit_slot,
  input  logic         commit_ok,
  output logic         write_done_valid,
  output logic [2:0]   write_done_slot,

  // receive stream
  input  logic         word_valid,
  input  logic         word_first,
  input  logic         deskew_mismatch,
  input  logic [3:0]   rx_overflow,
  input  logic [3:0]   rx_dropping,
  output logic         rx_flush,
  input  logic [3:0]   rx_flush_ack,
  output logic [2:0]   rx_slot,
  output logic [5:0]   rx_beat,
  output logic         rx_expect,
  output logic [5:0]   slot_started,

  // corrector and rebuild unit
  output logic         corr_flush,
  output logic [5:0]   abort_mask,
  output logic [47:0]  slot_lost_mask,
  input  logic         outcome_valid,
  output logic         outcome_ready,
  input  logic [2:0]   outcome_slot,
  input  logic [2:0]   outcome_kind,
  input  logic [2:0]   outcome_lost_line,
  input  logic [3:0]   outcome_lost_count,
  input  logic [31:0]  outcome_counts,
  input  logic [7:0]   outcome_uncorrectable,
  input  logic [7:0]   outcome_write_mask,
  input  logic         outcome_retire_valid,
  input  logic [2:0]   outcome_retire_line,
  input  logic [7:0]   outcome_overflow_lines,

  // rewrite unit
  output logic         job_valid,
  input  logic         job_ready,
  output logic [2:0]   job_slot,
  output logic [2:0]   job_line,
  output logic [31:0]  job_stripe,
  output logic         job_to_spare,
  output logic [26:0]  job_spare,
  output logic [1:0]   job_kind,
  output logic [7:0]   job_pass,
  input  logic         pkt_valid,
  input  logic         pkt_header,
  input  logic         pkt_last,
  input  logic [127:0] pkt_data,
  input  logic [2:0]   pkt_slot,
  output logic         pkt_ready,
  output logic         pkt_drop,
  input  logic         job_result_valid,
  input  logic [2:0]   job_result_slot,
  input  logic [2:0]   job_result_line,
  input  logic [1:0]   job_result_kind,
  input  logic [1:0]   job_result_code,

  // media command port
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic         cmd_last,
  output logic [127:0] cmd_data,

  // error log
  output logic         ev_valid,
  input  logic         ev_ready,
  output logic [3:0]   ev_kind,
  output logic [2:0]   ev_line,
  output logic [4:0]   ev_count,
  output logic [31:0]  ev_stripe,
  output logic [7:0]   ev_pass,
  output logic [2:0]   ev_slot,

  // counters and status
  output logic [13:0]  cnt_pulse,
  output logic         status_draining,
  output logic [2:0]   status_slots_busy,
  output logic         status_idle
);

  // SLOT STATES
  localparam logic [2:0] ST_FREE   = 3'd0;  // unused
  localparam logic [2:0] ST_SCAN   = 3'd1;  // reserved by the region walk
  localparam logic [2:0] ST_PEND   = 3'd2;  // stripe known, waiting for lock allocation
  localparam logic [2:0] ST_ALLOC  = 3'd3;  // lock entry held, SETTLE wait and read issue
  localparam logic [2:0] ST_QUEUED = 3'd4;  // read issued, in the receive queue
  localparam logic [2:0] ST_CHECK  = 3'd5;  // all beats received, waiting for the outcome
  localparam logic [2:0] ST_WRITE  = 3'd6;  // outcome taken, jobs in flight

  // COUNTER PULSES
  localparam int CN_CHECKED   = 0;
  localparam int CN_CORRECTED = 1;
  localparam int CN_DRIFT     = 2;
  localparam int CN_REBUILDS  = 3;
  localparam int CN_PARITY    = 4;
  localparam int CN_LOST      = 5;
  localparam int CN_FRAMING   = 6;
  localparam int CN_RETIRED   = 7;
  localparam int CN_OVERFLOW  = 8;
  localparam int CN_COMPARE   = 9;
  localparam int CN_TIMEOUT   = 10;
  localparam int CN_ABORT     = 11;
  localparam int CN_OVERWRITE = 12;
  localparam int CN_REGION_PASS = 13;

  // FRONT END STATES
  localparam logic [1:0] FE_IDLE   = 2'd0;
  localparam logic [1:0] FE_SCAN   = 2'd1;
  localparam logic [1:0] FE_LOOK   = 2'd2;
  localparam logic [1:0] FE_SETTLE = 2'd3;

  // MAP OWNERS
  localparam logic [2:0] MO_NONE = 3'd0;
  localparam logic [2:0] MO_LOOK = 3'd1;
  localparam logic [2:0] MO_OUT  = 3'd2;
  localparam logic [2:0] MO_APB  = 3'd3;
  localparam logic [2:0] MO_INIT = 3'd4;

  // OUTCOME STATES
  localparam logic [3:0] OC_IDLE    = 4'd0;
  localparam logic [3:0] OC_EVAL    = 4'd1;
  localparam logic [3:0] OC_EVENT   = 4'd2;
  localparam logic [3:0] OC_MAPRD   = 4'd3;
  localparam logic [3:0] OC_MAPWAIT = 4'd4;
  localparam logic [3:0] OC_MAPWR   = 4'd5;
  localparam logic [3:0] OC_LINE    = 4'd6;
  localparam logic [3:0] OC_COPY    = 4'd7;
  localparam logic [3:0] OC_CWAIT   = 4'd8;
  localparam logic [3:0] OC_RMAPRD  = 4'd9;
  localparam logic [3:0] OC_RMAPWT  = 4'd10;
  localparam logic [3:0] OC_RMAPWR  = 4'd11;
  localparam logic [3:0] OC_OVERFLOW = 4'd12;

  // SLOT TABLE
  logic [2:0]  st_state   [6];
  logic [31:0] st_stripe  [6];
  logic [7:0]  st_pass    [6];
  logic        st_rebuild [6];
  logic        st_retry   [6];   // already read again after a framing error
  logic        st_owretry [6];   // already re-read after an overwrite
  logic [7:0]  st_lost    [6];
  logic        st_retired [6];
  logic [2:0]  st_rline   [6];
  logic [26:0] st_spare   [6];
  logic [3:0]  st_jobs    [6];

  logic [5:0]  free_mask;
  logic [5:0]  pend_mask;
  logic [2:0]  free_first;
  logic [2:0]  pend_first;

  always_comb begin
    free_first = 3'd0;
    pend_first = 3'd0;
    for (int s = 5; s >= 0; s--) begin
      free_mask[s] = (st_state[s] == ST_FREE);
      pend_mask[s] = (st_state[s] == ST_PEND);
      if (free_mask[s]) begin
        free_first = 3'(s);
      end
      if (pend_mask[s]) begin
        pend_first = 3'(s);
      end
    end
  end

  // DRAIN CONTROL SIGNALS (declared early, driven below)
  logic        fault_q;
  logic        drain_active;
  logic        drain_busy;
  logic        drain_start;

  assign drain_start = fault_q;
  assign drain_busy  = fault_q | drain_active;

  // INIT AND MEMORY ACCESS SIGNALS
  logic        init_pending;
  logic        init_run;
  logic [7:0]  init_addr;
  logic        apb_busy;

  // ======================================================================
  // FRONT END: REGION WALK, LOOKUP, ALLOCATION, SETTLE, READ ISSUE
  // ======================================================================
  logic [1:0]  fe_state;
  logic [2:0]  fe_slot;
  logic [15:0] settle_cnt;
  logic        settle_done;
  logic        parked;
  logic        walk_fresh;
  logic [15:0] range_seen;

  logic [7:0]  scan_addr;
  logic [8:0]  lap_cnt;
  logic        rd1_valid;
  logic [7:0]  rd1_region;
  logic        c2_valid;
  logic [7:0]  c2_region;
  logic [33:0] c2_data;
  logic [1:0]  c2_carry;   // offset carries into bits 8 and 16
  logic        c3_valid;
  logic [7:0]  c3_region;
  logic [33:0] c3_data;
  logic [23:0] c3_offset_inc;
  logic [7:0]  c3_pass_inc;

  logic [33:0] cur_rdata;
  logic        cur_ce;
  logic        cur_we;
  logic [7:0]  cur_addr;
  logic [33:0] cur_wdata;

  function automatic logic [7:0] next_region(input logic [7:0] r, input logic [7:0] first,
                                             input logic [7:0] last);
    next_region = (r == last) ? first : r + 8'd1;
  endfunction

  logic        scan_in_range;
  logic        walk_allowed;
  logic        walk_hit;
  logic        scan_pause;
  logic        scan_quit;
  logic        walk_read;
  logic        walk_write;
  logic        walk_exit;
  logic        apb_cursor_req;
  logic        apb_cursor_rd1;

  assign scan_in_range = (cfg_region_first <= cfg_region_last)
                       ? (scan_addr >= cfg_region_first) & (scan_addr <= cfg_region_last)
                       : (scan_addr >= cfg_region_first) | (scan_addr <= cfg_region_last);

  assign walk_allowed = cfg_patrol_en & !parked & !init_pending & !init_run & !drain_busy & (|free_mask);

  assign apb_cursor_req = mem_req_valid & (mem_req_sel == 2'd0) & !apb_busy & !init_pending & !init_run;
  assign walk_hit   = (fe_state == FE_SCAN) & c3_valid & c3_data[33];
  assign scan_pause = apb_cursor_req;
  assign scan_quit  = !cfg_patrol_en | init_pending | lap_cnt[8];
  assign walk_read  = (fe_state == FE_SCAN) & !walk_hit & !scan_pause & !scan_quit;
  assign walk_write = walk_hit;
  assign walk_exit  = (fe_state == FE_SCAN) & !walk_hit & scan_quit & !rd1_valid & !c2_valid & !c3_valid;

  // Cursor write-back: offset + 1, wrapping at REGION_SIZE with the pass count. The memory output
  // is registered as read and the increments a stage later, so the write cycle holds only the
  // compare and the select. The offset is incremented in bytes whose carries are taken beside the
  // memory output, because a 24-bit carry chain did not fit the stage once placed.
  logic        wb_wrap;
  logic [33:0] wb_cursor;

  assign wb_wrap   = (c3_offset_inc >= cfg_region_size);
  assign wb_cursor = {c3_data[33:32], wb_wrap ? c3_pass_inc : c3_data[31:24],
                      wb_wrap ? 24'd0 : c3_offset_inc};

  // Map lookup result, decided beside the ways
  logic        mp_rd1;
  logic        mp_rd2;
  logic [63:0] way_q    [2];
  logic [63:0] map_rdata[2];
  logic [23:0] map_tag_q;
  logic        map_hit0;
  logic        map_hit1;
  logic [38:0] map_hit_entry;
  logic [2:0]  map_owner;

  assign map_hit0 = way_q[0][63] & (way_q[0][62:39] == map_tag_q);
  assign map_hit1 = way_q[1][63] & (way_q[1][62:39] == map_tag_q);
  assign map_hit_entry = map_hit0 ? way_q[0][38:0] : way_q[1][38:0];

  logic look_done;
  assign look_done = (map_owner == MO_LOOK) & mp_rd2;

  // Read issue
  logic rd_valid;
  logic rd_taken;
  logic fe_alloc;

  assign rd_valid = (fe_state == FE_SETTLE) & settle_done & !drain_busy;
  assign fe_alloc = (fe_state == FE_IDLE) & !drain_busy & !init_run & (|pend_mask);

  logic fe_reserve;
  assign fe_reserve = (fe_state == FE_IDLE) & !fe_alloc & walk_allowed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fe_state    <= FE_IDLE;
      fe_slot     <= 3'd0;
      settle_cnt  <= 16'd0;
      settle_done <= 1'b1;
      scan_addr   <= 8'd0;
      lap_cnt     <= 9'd0;
      rd1_valid   <= 1'b0;
      c2_valid    <= 1'b0;
      c3_valid    <= 1'b0;
      parked      <= 1'b0;
      walk_fresh  <= 1'b1;
      range_seen  <= 16'd0;
    end else begin
      range_seen <= {cfg_region_last, cfg_region_first};
      // the read may go once the count reaches zero, flagged a cycle ahead
      if (!settle_done) begin
        settle_cnt  <= settle_cnt - 16'd1;
        settle_done <= (settle_cnt == 16'd1);
      end

      // park after a whole lap without an enabled region
      if ((mem_req_valid & mem_req_ready & mem_req_write & (mem_req_sel == 2'd0)) |
          init_run | !cfg_patrol_en | (range_seen != {cfg_region_last, cfg_region_first})) begin
        parked <= 1'b0;
      end

      // walk pipeline
      if (walk_hit) begin
        rd1_valid <= 1'b0;
        c2_valid  <= 1'b0;
        c3_valid  <= 1'b0;
        scan_addr <= next_region(c3_region, cfg_region_first, cfg_region_last);
      end else begin
        rd1_valid  <= walk_read;
        rd1_region <= scan_addr;
        c2_valid   <= rd1_valid;
        c2_region  <= rd1_region;
        if (rd1_valid | apb_cursor_rd1) begin
          c2_data  <= cur_rdata;
          c2_carry <= {&cur_rdata[15:0], &cur_rdata[7:0]};
        end
        c3_valid      <= c2_valid;
        c3_region     <= c2_region;
        c3_data       <= c2_data;
        c3_offset_inc <= {c2_data[23:16] + 8'(c2_carry[1]), c2_data[15:8] + 8'(c2_carry[0]), c2_data[7:0] + 8'd1};
        c3_pass_inc   <= c2_data[31:24] + 8'd1;
        if (walk_read) begin
          scan_addr <= next_region(scan_addr, cfg_region_first, cfg_region_last);
        end
        if (c3_valid & !lap_cnt[8]) begin
          lap_cnt <= lap_cnt + 9'd1;
        end
      end

      case (fe_state)
        FE_IDLE: begin
          if (fe_alloc) begin
            fe_slot     <= pend_first;
            settle_cnt  <= cfg_settle;
            settle_done <= 1'b0;
            fe_state    <= FE_SETTLE;
          end else if (fe_reserve) begin
            fe_slot    <= free_first;
            lap_cnt    <= 9'd0;
            fe_state   <= FE_SCAN;
            walk_fresh <= 1'b0;
            if (walk_fresh | !scan_in_range) begin
              scan_addr <= cfg_region_first;
            end
          end
        end
        FE_SCAN: begin
          if (walk_hit) begin
            fe_state <= FE_LOOK;
          end else if (walk_exit) begin
            parked   <= lap_cnt[8];
            fe_state <= FE_IDLE;
          end
        end
        FE_LOOK: begin
          if (look_done) begin
            fe_state <= FE_IDLE;
          end
        end
        default: begin
          if (drain_start) begin
            fe_state <= FE_IDLE;
          end else if (rd_taken) begin
            fe_state <= FE_IDLE;
          end
        end
      endcase
    end
  end

  // Lock allocation, registered toward the lock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_alloc_valid <= 1'b0;
    end else begin
      lock_alloc_valid <= fe_alloc;
    end
  end

  // The slot, loaded at the same edge, holds these fields while the allocation is presented
  assign lock_alloc_slot    = fe_slot;
  assign lock_alloc_stripe  = st_stripe[fe_slot];
  assign lock_alloc_rebuild = st_rebuild[fe_slot];

  // ======================================================================
  // CURSOR MEMORY
  // ======================================================================
  logic apb_cursor_go;
  assign apb_cursor_go = apb_cursor_req & !walk_read & !walk_write & !rd1_valid & !c2_valid & !c3_valid;

  always_comb begin
    cur_ce    = 1'b0;
    cur_we    = 1'b0;
    cur_addr  = scan_addr;
    cur_wdata = wb_cursor;
    if (init_run) begin
      cur_ce    = 1'b1;
      cur_we    = 1'b1;
      cur_addr  = init_addr;
      cur_wdata = '0;
    end else if (walk_write) begin
      cur_ce   = 1'b1;
      cur_we   = 1'b1;
      cur_addr = c3_region;
    end else if (walk_read) begin
      cur_ce = 1'b1;
    end else if (apb_cursor_go) begin
      cur_ce    = 1'b1;
      cur_we    = mem_req_write;
      cur_addr  = mem_req_addr;
      cur_wdata = mem_req_wdata[33:0];
    end
  end

  // INIT's write wins at the cursor memory, so a write-back in the same cycle would be lost after its wrap was
  // counted. INIT starts only while the walk is out of FE_SCAN, and the walk starts only while INIT is idle.
  assert property (@(posedge clk) disable iff (!rst_n) !(walk_write & init_run));

  sram_cursor u_cursor (
    .clk   (clk),
    .ce    (cur_ce),
    .we    (cur_we),
    .addr  (cur_addr),
    .wdata (cur_wdata),
    .rdata (cur_rdata)
  );

  // ======================================================================
  // RETIREMENT MAP
  // ======================================================================
  logic        map_ce   [2];
  logic        map_we   [2];
  logic [7:0]  map_addr;
  logic [63:0] map_wdata;

  logic        oc_map_req;
  logic        look_req;
  logic        apb_map_req;
  logic        map_free;
  logic        grant_init;
  logic        grant_out;
  logic        grant_look;
  logic        grant_apb;
  logic        init_ready;

  logic [3:0]  oc_state;
  logic [31:0] oc_stripe;
  logic        oc_map_write;
  logic        oc_map_way;
  logic [63:0] oc_map_entry;
  logic        oc_retire_write;

  assign map_free    = (map_owner == MO_NONE);
  assign init_ready  = init_pending & (fe_state != FE_SCAN) & (fe_state != FE_LOOK) & !apb_busy;
  assign oc_map_req  = (oc_state == OC_MAPRD) | (oc_state == OC_RMAPRD);
  assign look_req    = (fe_state == FE_LOOK) & (map_owner != MO_LOOK);
  assign apb_map_req = mem_req_valid & (mem_req_sel != 2'd0) & !apb_busy & !init_pending & !init_run;

  assign grant_init = map_free & init_ready;
  assign grant_out  = map_free & !init_ready & oc_map_req;
  assign grant_look = map_free & !init_ready & !oc_map_req & look_req;
  assign grant_apb  = map_free & !init_ready & !oc_map_req & !look_req & apb_map_req;

  logic map_read;
  assign map_read = grant_out | grant_look | (grant_apb & !mem_req_write);

  always_comb begin
    map_ce[0] = 1'b0;
    map_ce[1] = 1'b0;
    map_we[0] = 1'b0;
    map_we[1] = 1'b0;
    map_addr  = oc_stripe[7:0];
    if (init_run) begin
      map_ce[0] = 1'b1;
      map_ce[1] = 1'b1;
      map_we[0] = 1'b1;
      map_we[1] = 1'b1;
      map_addr  = init_addr;
    end else if (map_read) begin
      map_ce[0] = 1'b1;
      map_ce[1] = 1'b1;
      if (grant_look) begin
        map_addr = st_stripe[fe_slot][7:0];
      end else if (grant_apb) begin
        map_addr = mem_req_addr;
      end
    end else if (grant_apb) begin
      map_ce[mem_req_sel[1]] = 1'b1;
      map_we[mem_req_sel[1]] = 1'b1;
      map_addr  = mem_req_addr;
    end else if (((oc_state == OC_MAPWR) | (oc_state == OC_RMAPWR)) & oc_map_write) begin
      map_ce[oc_map_way] = 1'b1;
      map_we[oc_map_way] = 1'b1;
    end
  end

  // The write data follows the owner register alone, so the grant decode does not reach the macro inputs.
  // The outcome path writes only while it owns the map, and an APB write is granted only while nobody does.
  assign map_wdata = init_run ? '0 : (map_owner == MO_OUT) ? oc_map_entry : mem_req_wdata;
  assert property (@(posedge clk) disable iff (!rst_n)
    !(map_we[0] || map_we[1]) || init_run || (grant_apb != (map_owner == MO_OUT)));

  sram_retire u_retire0 (
    .clk   (clk),
    .ce    (map_ce[0]),
    .we    (map_we[0]),
    .addr  (map_addr),
    .wdata (map_wdata),
    .rdata (map_rdata[0])
  );

  sram_retire u_retire1 (
    .clk   (clk),
    .ce    (map_ce[1]),
    .we    (map_we[1]),
    .addr  (map_addr),
    .wdata (map_wdata),
    .rdata (map_rdata[1])
  );

  // The way outputs are registered before the tag compare, so each compare starts from a flop
  logic apb_map_sel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mp_rd1    <= 1'b0;
      mp_rd2    <= 1'b0;
      map_owner <= MO_NONE;
    end else begin
      mp_rd1 <= map_read;
      mp_rd2 <= mp_rd1;
      if (grant_init) begin
        map_owner <= MO_INIT;
      end else if (grant_out) begin
        map_owner <= MO_OUT;
      end else if (grant_look) begin
        map_owner <= MO_LOOK;
      end else if (grant_apb & !mem_req_write) begin
        map_owner <= MO_APB;
      end else if (((map_owner == MO_LOOK) | (map_owner == MO_APB)) & mp_rd2) begin
        map_owner <= MO_NONE;
      end else if ((map_owner == MO_OUT) & ((oc_state == OC_MAPWR) | (oc_state == OC_RMAPWR))) begin
        map_owner <= MO_NONE;
      end else if ((map_owner == MO_INIT) & !init_run) begin
        map_owner <= MO_NONE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (map_read) begin
      map_tag_q <= grant_look ? st_stripe[fe_slot][31:8] : oc_stripe[31:8];
    end
    if (mp_rd1) begin
      way_q[0] <= map_rdata[0];
      way_q[1] <= map_rdata[1];
    end
    if (grant_apb) begin
      apb_map_sel <= mem_req_sel[1];
    end
  end

  // ======================================================================
  // INIT: CLEAR CURSORS AND MAP
  // ======================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_pending <= 1'b0;
      init_run     <= 1'b0;
      init_addr    <= 8'd0;
    end else begin
      if (cfg_init) begin
        init_pending <= 1'b1;
      end
      if (grant_init) begin
        init_pending <= 1'b0;
        init_run     <= 1'b1;
        init_addr    <= 8'd0;
      end else if (init_run) begin
        init_addr <= init_addr + 8'd1;
        if (init_addr == 8'hFF) begin
          init_run <= 1'b0;
        end
      end
    end
  end

  assign init_busy = init_pending | init_run;

  // ======================================================================
  // INDIRECT ACCESS FROM APB
  // ======================================================================
  logic apb_map_done;

  assign mem_req_ready = apb_cursor_go | grant_apb;
  assign apb_map_done  = (map_owner == MO_APB) & mp_rd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apb_busy       <= 1'b0;
      apb_cursor_rd1 <= 1'b0;
      mem_rsp_valid  <= 1'b0;
    end else begin
      apb_cursor_rd1 <= apb_cursor_go & !mem_req_write;
      mem_rsp_valid  <= mem_req_ready & mem_req_write;
      if (mem_req_ready & !mem_req_write) begin
        apb_busy <= 1'b1;
      end
      if (apb_cursor_rd1 | apb_map_done) begin
        apb_busy      <= 1'b0;
        mem_rsp_valid <= 1'b1;
      end
    end
  end

  // Both sources hold their value in the response cycle: the walk reloads c2_data only a
  // cycle later, and way_q only after a new map read.
  logic apb_rsp_map;

  always_ff @(posedge clk) begin
    if (mem_req_ready) begin
      apb_rsp_map <= (mem_req_sel != 2'd0);
    end
  end

  assign mem_rsp_rdata = apb_rsp_map ? way_q[apb_map_sel] : {30'd0, c2_data};

  // ======================================================================
  // RECEIVE QUEUE AND STREAM TAGGING
  // ======================================================================
  logic [2:0]  q_slot [6];
  logic [2:0]  q_rd;
  logic [2:0]  q_wr;
  logic [2:0]  q_cnt;
  logic        stream_word;
  logic        last_beat;
  logic [2:0]  q_rd_next;
  logic [2:0]  q_cnt_next;
  logic [2:0]  head_next;
  logic        drain_active_next;

  function automatic logic [2:0] q_inc(input logic [2:0] p);
    q_inc = (p == 3'd5) ? 3'd0 : p + 3'd1;
  endfunction

  assign stream_word = word_valid & rx_expect;
  assign last_beat   = stream_word & (rx_beat == 6'd39);

  always_comb begin
    q_rd_next  = last_beat ? q_inc(q_rd) : q_rd;
    q_cnt_next = q_cnt + {2'd0, rd_taken} - {2'd0, last_beat};
    if (rd_taken & (q_wr == q_rd_next)) begin
      head_next = fe_slot;
    end else begin
      head_next = q_slot[q_rd_next];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_rd      <= 3'd0;
      q_wr      <= 3'd0;
      q_cnt     <= 3'd0;
      rx_beat   <= 6'd0;
      rx_slot   <= 3'd0;
      rx_expect <= 1'b0;
    end else if (drain_start) begin
      q_rd      <= 3'd0;
      q_wr      <= 3'd0;
      q_cnt     <= 3'd0;
      rx_beat   <= 6'd0;
      rx_expect <= 1'b0;
    end else begin
      q_rd      <= q_rd_next;
      q_cnt     <= q_cnt_next;
      rx_slot   <= head_next;
      rx_expect <= (q_cnt_next != 3'd0) & !drain_active_next;
      if (rd_taken) begin
        q_wr <= q_inc(q_wr);
      end
      if (stream_word) begin
        rx_beat <= last_beat ? 6'd0 : rx_beat + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rd_taken) begin
      q_slot[q_wr] <= fe_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_started <= 6'd0;
    end else begin
      for (int s = 0; s < 6; s++) begin
        slot_started[s] <= stream_word & (rx_beat == 6'd0) & (rx_slot == 3'(s));
      end
    end
  end

  // ======================================================================
  // TIMERS: READ PROGRESS AND TIME SINCE THE LAST ACCEPTED READ
  // ======================================================================
  logic [15:0] progress_cnt;
  logic [15:0] since_accept;
  logic        read_accepted;
  logic [1:0]  reads_in_port;
  logic        head_accepted;
  logic        timeout;
  logic        accept_quiet;

  assign head_accepted = ({1'b0, q_cnt} > {2'b0, reads_in_port});
  assign timeout       = head_accepted & !drain_busy & (progress_cnt >= cfg_read_timeout);
  // A read taken at the last edge has left the port but not yet cleared since_accept, so read_accepted
  // stands in for it in that cycle.
  assign accept_quiet  = (since_accept >= cfg_read_timeout) & (reads_in_port == 2'd0) & !read_accepted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      progress_cnt <= 16'd0;
      since_accept <= 16'd0;
    end else begin
      if (drain_busy | !head_accepted | stream_word) begin
        progress_cnt <= 16'd0;
      end else if (progress_cnt != 16'hFFFF) begin
        progress_cnt <= progress_cnt + 16'd1;
      end
      if (read_accepted) begin
        since_accept <= 16'd0;
      end else if (since_accept != 16'hFFFF) begin
        since_accept <= since_accept + 16'd1;
      end
    end
  end

  // ======================================================================
  // FRAMING FAULTS AND DRAIN
  // ======================================================================
  logic        fault_now;
  logic        fault_is_timeout;
  logic        fault_is_rx;
  logic [2:0]  fault_cause;
  logic        oc_fault;
  logic        fault_timeout_q;
  logic        fault_rx_q;
  logic [2:0]  fault_cause_q;
  logic        drain_phase;     // 0: flush raised, 1: flush released
  logic [5:0]  abort_pend;
  logic        cause_valid;
  logic        cause_timeout;   // 1: timeout, 0: rx fault
  logic [4:0]  cause_count;
  logic [2:0]  cause_slot;

  always_comb begin
    fault_is_timeout = timeout;
    fault_is_rx      = 1'b1;
    if (|rx_dropping) begin
      fault_cause = 3'd3;
    end else if (|rx_overflow) begin
      fault_cause = 3'd1;
    end else if (deskew_mismatch | (stream_word & (word_first != (rx_beat == 6'd0)))) begin
      fault_cause = 3'd2;
    end else if (word_valid & !rx_expect) begin
      fault_cause = 3'd4;
    end else begin
      fault_cause = 3'd0;
      fault_is_rx = 1'b0;
    end
    fault_now = !drain_busy & (fault_is_timeout | fault_is_rx | oc_fault);
  end

  logic drain_exit;
  logic flush_hold;

  assign flush_hold = (|rx_dropping) | (|rx_overflow);
  assign drain_exit = drain_active & drain_phase & !(|rx_flush_ack) & !flush_hold;

  always_comb begin
    drain_active_next = drain_active;
    if (drain_start) begin
      drain_active_next = 1'b1;
    end else if (drain_exit) begin
      drain_active_next = 1'b0;
    end
  end

  // After a core reset the controller starts drained: flush raised and READ_TIMEOUT to wait
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault_q         <= 1'b0;
      fault_timeout_q <= 1'b0;
      fault_rx_q      <= 1'b0;
      fault_cause_q   <= 3'd0;
      drain_active    <= 1'b1;
      drain_phase     <= 1'b0;
      rx_flush        <= 1'b1;
      corr_flush      <= 1'b0;
      abort_mask      <= 6'd0;
    end else begin
      fault_q         <= fault_now;
      fault_timeout_q <= fault_is_timeout;
      fault_rx_q      <= !fault_is_timeout & fault_is_rx;
      fault_cause_q   <= fault_cause;
      drain_active    <= drain_active_next;
      corr_flush      <= drain_start;
      abort_mask      <= 6'd0;
      if (drain_start) begin
        drain_phase <= 1'b0;
        rx_flush    <= 1'b1;
        for (int s = 0; s < 6; s++) begin
          abort_mask[s] <= (st_state[s] == ST_ALLOC) | (st_state[s] == ST_QUEUED) |
                           (st_state[s] == ST_CHECK);
        end
      end else if (drain_active & !drain_phase) begin
        if ((&rx_flush_ack) & accept_quiet & (abort_pend == 6'd0) & !cause_valid) begin
          drain_phase <= 1'b1;
          rx_flush    <= 1'b0;
        end
      end else if (drain_active & drain_phase & !(|rx_flush_ack) & flush_hold) begin
        drain_phase <= 1'b0;
        rx_flush    <= 1'b1;
      end
    end
  end

  // ======================================================================
  // OUTCOME HANDLING
  // ======================================================================
  logic        oc_slot_live;
  logic [2:0]  oc_slot;
  logic [2:0]  oc_kind;
  logic [2:0]  oc_lost_line;
  logic [3:0]  oc_lost_count;
  logic [31:0] oc_counts;
  logic [7:0]  oc_uncorr;
  logic [7:0]  oc_write_mask;
  logic        oc_retire;
  logic [2:0]  oc_retire_line;
  logic [7:0]  oc_overflow_lines;   // other lines due in the check, each a retirement overflow
  logic [2:0]  oc_line;
  logic        oc_line_sent;
  logic        oc_overflow;
  logic        oc_retire_go;
  logic [26:0] oc_spare;
  logic        oc_retire_ok;
  logic [3:0]  oc_after;
  logic [3:0]  oc_ev_kind;
  logic [2:0]  oc_ev_line;
  logic [4:0]  oc_ev_count;
  logic        oc_ev_take;
  logic        oc_accept;

  assign outcome_ready = (oc_state == OC_IDLE) & !drain_busy;
  assign oc_accept     = outcome_valid & outcome_ready;

  // Map update decision for the outcome, from the registered ways. way_q holds through the
  // write cycle, so the new entry is formed there from the way and hit decided a cycle before.
  logic [7:0]  lost_bits;
  logic        way0_free;
  logic        way1_free;
  logic        map_room;
  logic        map_hit;
  logic        map_retired;
  logic        oc_map_hit;
  logic [63:0] oc_base;
  logic        ovf_lost;
  logic        ovf_retire;
  logic [2:0]  first_lost;
  logic        spare_full;

  assign lost_bits = ((oc_kind == OUTCOME_REBUILT) | (oc_kind == OUTCOME_STRIPE_LOST)) ? oc_uncorr : 8'd0;
  assign way0_free = !way_q[0][63];
  assign way1_free = !way_q[1][63];
  assign map_hit   = map_hit0 | map_hit1;
  assign map_room  = map_hit | way0_free | way1_free;
  assign map_retired = map_hit & map_hit_entry[30];
  assign spare_full = (cfg_spare_next == cfg_spare_limit);
  assign ovf_lost   = (lost_bits != 8'd0) & !map_room;
  assign ovf_retire = oc_retire & (!map_room | map_retired | spare_full);
  assign oc_retire_write = (oc_state == OC_RMAPWR);
  assign oc_base = oc_map_hit ? way_q[oc_map_way] : {1'b1, oc_stripe[31:8], 39'd0};
  assign oc_map_entry = oc_retire_write ? {oc_base[63:31], 1'b1, oc_retire_line, oc_spare}
                                        : {oc_base[63:39], oc_base[38:31] | lost_bits, oc_base[30:0]};

  always_comb begin
    first_lost = 3'd0;
    for (int l = 7; l >= 0; l--) begin
      if (lost_bits[l]) begin
        first_lost = 3'(l);
      end
    end
  end

  // Overflow lines, logged lowest first
  logic [2:0]  overflow_first;
  logic [7:0]  overflow_rest;
  logic        overflow_below;

  always_comb begin
    overflow_first = 3'd0;
    for (int l = 7; l >= 0; l--) begin
      if (oc_overflow_lines[l]) begin
        overflow_first = 3'(l);
      end
    end
    overflow_below = 1'b0;
    for (int l = 0; l < 8; l++) begin
      overflow_rest[l] = oc_overflow_lines[l] & overflow_below;
      overflow_below   = overflow_below | oc_overflow_lines[l];
    end
  end

  // Per-line view
  logic [3:0]  line_count;
  logic        line_write;
  logic        line_rebuilt;
  logic        line_corrected;
  logic        line_to_spare;

  assign line_count     = oc_counts[4*oc_line +: 4];
  assign line_write     = oc_write_mask[oc_line];
  assign line_rebuilt   = (oc_kind == OUTCOME_REBUILT) & (oc_lost_line == oc_line);
  assign line_corrected = (line_count != 4'd0) & !oc_uncorr[oc_line];
  assign line_to_spare  = st_retired[oc_slot] & (st_rline[oc_slot] == oc_line);

  logic line_advance;
  assign line_advance = (oc_state == OC_LINE) & (!line_write | oc_line_sent);

  // Job output
  assign job_valid    = ((oc_state == OC_LINE) & line_write & !oc_line_sent) | (oc_state == OC_COPY);
  assign job_slot     = oc_slot;
  assign job_stripe   = oc_stripe;
  assign job_line     = (oc_state == OC_COPY) ? oc_retire_line : oc_line;
  assign job_to_spare = (oc_state == OC_COPY) | line_to_spare;
  assign job_spare    = (oc_state == OC_COPY) ? oc_spare : st_spare[oc_slot];
  assign job_kind     = (oc_state == OC_COPY) ? JOB_RETIRE_COPY : (line_rebuilt ? JOB_REBUILD : JOB_DRIFT);
  assign job_pass     = st_pass[oc_slot];

  logic job_sent;
  assign job_sent = job_valid & job_ready;

  logic copy_result;
  assign copy_result = (oc_state == OC_CWAIT) & job_result_valid & (job_result_slot == oc_slot) &
                       (job_result_kind == JOB_RETIRE_COPY) & (job_result_line == oc_retire_line);

  logic [12:0] oc_cnt;
  logic        oc_pend;

  always_comb begin
    oc_cnt       = '0;
    oc_fault     = 1'b0;
    oc_pend      = 1'b0;
    // an overwritten stripe's outcome is discarded whole
    if ((oc_state == OC_EVAL) & oc_slot_live & !lock_overwritten[oc_slot]) begin
      if (oc_kind == OUTCOME_FRAMING) begin
        oc_cnt[CN_FRAMING] = 1'b1;
        oc_fault           = 1'b1;
        oc_pend            = !st_retry[oc_slot];
      end else begin
        oc_cnt[CN_CHECKED]  = 1'b1;
        oc_cnt[CN_REBUILDS] = (oc_kind == OUTCOME_REBUILT);
        oc_cnt[CN_PARITY]   = (oc_kind == OUTCOME_PARITY_MISMATCH);
        oc_cnt[CN_LOST]     = (oc_kind == OUTCOME_STRIPE_LOST);
      end
    end
    if (line_advance) begin
      oc_cnt[CN_CORRECTED] = line_corrected;
      oc_cnt[CN_DRIFT]     = line_write & !line_rebuilt;
    end
    if (((oc_state == OC_MAPWR) & oc_overflow) | (oc_state == OC_OVERFLOW)) begin
      oc_cnt[CN_OVERFLOW] = 1'b1;
    end
    if ((oc_state == OC_RMAPWR) & oc_retire_ok) begin
      oc_cnt[CN_RETIRED] = 1'b1;
    end
    if ((oc_state == OC_RMAPWR) & !oc_retire_ok) begin
      oc_cnt[CN_OVERFLOW] = 1'b1;
    end
    if (job_result_valid & (job_result_code == 2'd2)) begin
      oc_cnt[CN_COMPARE] = 1'b1;
    end
  end

  // SPARE_NEXT moves only once the copy has been written and recorded in the map, so a copy that a host write
  // drops takes no spare. It is read again only at a later outcome, so its increment is registered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_next_inc <= 1'b0;
    end else begin
      spare_next_inc <= (oc_state == OC_RMAPWR) & oc_retire_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oc_state     <= OC_IDLE;
      oc_line_sent <= 1'b0;
    end else begin
      case (oc_state)
        OC_IDLE: begin
          if (oc_accept) begin
            oc_state <= OC_EVAL;
          end
        end
        OC_EVAL: begin
          oc_line      <= 3'd0;
          oc_line_sent <= 1'b0;
          oc_overflow  <= 1'b0;
          oc_retire_go <= 1'b0;
          if (!oc_slot_live) begin
            oc_state <= OC_IDLE;
          end else if (lock_overwritten[oc_slot]) begin
            oc_state <= OC_IDLE;
          end else if (oc_kind == OUTCOME_FRAMING) begin
            oc_ev_kind  <= EV_FRAMING_ERROR;
            oc_ev_line  <= oc_lost_line;
            oc_ev_count <= 5'd0;
            oc_after    <= OC_IDLE;
            oc_state    <= OC_EVENT;
          end else begin
            oc_ev_kind  <= (oc_kind == OUTCOME_STRIPE_LOST) ? EV_STRIPE_LOST : EV_PARITY_MISMATCH;
            oc_ev_line  <= 3'd0;
            oc_ev_count <= (oc_kind == OUTCOME_STRIPE_LOST) ? {1'b0, oc_lost_count} : 5'd0;
            oc_after    <= ((lost_bits != 8'd0) | oc_retire) ? OC_MAPRD : OC_LINE;
            if ((oc_kind == OUTCOME_STRIPE_LOST) | (oc_kind == OUTCOME_PARITY_MISMATCH)) begin
              oc_state <= OC_EVENT;
            end else if ((lost_bits != 8'd0) | oc_retire) begin
              oc_state <= OC_MAPRD;
            end else if ((oc_write_mask == 8'd0) & (oc_counts == 32'd0)) begin
              oc_state <= OC_IDLE;
            end else begin
              oc_state <= OC_LINE;
            end
          end
        end
        OC_EVENT: begin
          if (oc_ev_take) begin
            oc_state <= oc_after;
          end
        end
        OC_MAPRD: begin
          if (grant_out) begin
            oc_state <= OC_MAPWAIT;
          end
        end
        OC_MAPWAIT: begin
          if (mp_rd2) begin
            // A retirement is recorded only after its copy has been written (OC_RMAPWR)
            oc_map_write <= map_room & (lost_bits != 8'd0);
            oc_map_way   <= map_hit ? map_hit1 & !map_hit0 : !way0_free;
            oc_map_hit   <= map_hit;
            oc_overflow  <= ovf_lost | ovf_retire;
            oc_retire_go <= oc_retire & !ovf_retire;
            oc_spare     <= cfg_spare_next;
            oc_state     <= OC_MAPWR;
          end
        end
        OC_MAPWR: begin
          if (oc_overflow) begin
            oc_ev_kind  <= EV_RETIRE_OVERFLOW;
            oc_ev_line  <= oc_retire ? oc_retire_line : first_lost;
            oc_ev_count <= 5'd0;
            oc_after    <= (oc_overflow_lines != 8'd0) ? OC_OVERFLOW : OC_LINE;
            oc_state    <= OC_EVENT;
          end else if (oc_overflow_lines != 8'd0) begin
            oc_state <= OC_OVERFLOW;
          end else begin
            oc_state <= OC_LINE;
          end
        end
        OC_OVERFLOW: begin
          oc_ev_kind  <= EV_RETIRE_OVERFLOW;
          oc_ev_line  <= overflow_first;
          oc_ev_count <= 5'd0;
          oc_after    <= (overflow_rest != 8'd0) ? OC_OVERFLOW : OC_LINE;
          oc_state    <= OC_EVENT;
        end
        OC_LINE: begin
          if (job_sent) begin
            oc_line_sent <= 1'b1;
          end
          if (line_advance) begin
            oc_line_sent <= 1'b0;
            oc_line      <= oc_line + 3'd1;
            oc_ev_kind   <= line_rebuilt ? EV_REBUILT : EV_DRIFT_REWRITE;
            oc_ev_line   <= oc_line;
            oc_ev_count  <= line_rebuilt ? 5'd0 : {1'b0, line_count};
            if (oc_line == 3'd7) begin
              oc_after <= oc_retire_go ? OC_COPY : OC_IDLE;
            end else begin
              oc_after <= OC_LINE;
            end
            if (line_write) begin
              oc_state <= OC_EVENT;
            end else if (oc_line == 3'd7) begin
              oc_state <= oc_retire_go ? OC_COPY : OC_IDLE;
            end
          end
        end
        OC_COPY: begin
          if (job_ready) begin
            oc_state <= OC_CWAIT;
          end
        end
        OC_CWAIT: begin
          if (copy_result) begin
            oc_state <= (job_result_code == 2'd0) ? OC_RMAPRD : OC_IDLE;
          end
        end
        OC_RMAPRD: begin
          if (grant_out) begin
            oc_state <= OC_RMAPWT;
          end
        end
        OC_RMAPWT: begin
          if (mp_rd2) begin
            oc_map_write <= map_room;
            oc_retire_ok <= map_room;
            oc_map_way   <= map_hit ? map_hit1 & !map_hit0 : !way0_free;
            oc_map_hit   <= map_hit;
            oc_state     <= OC_RMAPWR;
          end
        end
        OC_RMAPWR: begin
          oc_ev_kind  <= oc_retire_ok ? EV_RETIRED : EV_RETIRE_OVERFLOW;
          oc_ev_line  <= oc_retire_line;
          oc_ev_count <= oc_retire_ok ? {1'b0, oc_counts[4*oc_retire_line +: 4]} : 5'd0;
          oc_after    <= OC_IDLE;
          oc_state    <= OC_EVENT;
        end
        default: begin
          oc_state <= OC_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (oc_accept) begin
      oc_slot        <= outcome_slot;
      oc_slot_live   <= (st_state[outcome_slot] == ST_CHECK);
      oc_kind        <= outcome_kind;
      oc_lost_line   <= outcome_lost_line;
      oc_lost_count  <= outcome_lost_count;
      oc_counts      <= outcome_counts;
      oc_uncorr      <= outcome_uncorrectable;
      oc_write_mask  <= outcome_write_mask;
      oc_retire      <= outcome_retire_valid & (outcome_kind != OUTCOME_FRAMING);
      oc_retire_line <= outcome_retire_line;
      oc_stripe      <= st_stripe[outcome_slot];
    end
    if (oc_accept) begin
      oc_overflow_lines <= (outcome_retire_valid & (outcome_kind != OUTCOME_FRAMING)) ? outcome_overflow_lines
                                                                                     : 8'd0;
    end else if (oc_state == OC_OVERFLOW) begin
      oc_overflow_lines <= overflow_rest;
    end
  end

  // ======================================================================
  // EVENTS TOWARD THE ERROR LOG
  // ======================================================================
  logic        ev_load;
  logic [2:0]  abort_first;
  logic [2:0]  skip_first;
  logic [5:0]  skip_pend;
  logic        abort_take;
  logic        skip_take;

  always_comb begin
    abort_first = 3'd0;
    skip_first  = 3'd0;
    for (int s = 5; s >= 0; s--) begin
      if (abort_pend[s]) begin
        abort_first = 3'(s);
      end
      if (skip_pend[s]) begin
        skip_first = 3'(s);
      end
    end
  end

  assign ev_load    = !ev_valid | ev_ready;
  assign abort_take = ev_load & !cause_valid & (abort_pend != 6'd0);
  assign skip_take  = ev_load & !cause_valid & (abort_pend == 6'd0) & (skip_pend != 6'd0);
  assign oc_ev_take = ev_load & !cause_valid & (abort_pend == 6'd0) & (skip_pend == 6'd0) &
                      (oc_state == OC_EVENT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
    end else begin
      ev_valid <= (ev_valid & !ev_ready) | (ev_load & cause_valid) | abort_take | skip_take | oc_ev_take;
    end
  end

  logic [2:0] ev_source_slot;

  always_comb begin
    if (cause_valid) begin
      ev_source_slot = cause_slot;
    end else if (abort_pend != 6'd0) begin
      ev_source_slot = abort_first;
    end else if (skip_pend != 6'd0) begin
      ev_source_slot = skip_first;
    end else begin
      ev_source_slot = oc_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (ev_load) begin
      ev_slot   <= ev_source_slot;
      ev_stripe <= st_stripe[ev_source_slot];
      ev_pass   <= st_pass[ev_source_slot];
      if (cause_valid) begin
        ev_kind  <= cause_timeout ? EV_TIMEOUT : EV_RX_FAULT;
        ev_line  <= 3'd0;
        ev_count <= cause_count;
      end else if (abort_pend != 6'd0) begin
        ev_kind  <= EV_ABORT;
        ev_line  <= 3'd0;
        ev_count <= 5'd0;
      end else if (skip_pend != 6'd0) begin
        ev_kind  <= EV_OVERWRITE_SKIP;
        ev_line  <= 3'd0;
        ev_count <= 5'd0;
      end else begin
        ev_kind  <= oc_ev_kind;
        ev_line  <= oc_ev_line;
        ev_count <= oc_ev_count;
      end
    end
  end

  // Cause of a drain, logged ahead of the aborts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cause_valid <= 1'b0;
    end else if (drain_start & (fault_timeout_q | fault_rx_q)) begin
      cause_valid <= 1'b1;
    end else if (ev_load) begin
      cause_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_start) begin
      cause_timeout <= fault_timeout_q;
      cause_count <= fault_timeout_q ? 5'd0 : {2'd0, fault_cause_q};
      cause_slot  <= rx_slot;
    end
  end

  // ======================================================================
  // SLOT TABLE UPDATES
  // ======================================================================
  logic [5:0]  write_slots;
  logic [5:0]  write_end;
  logic [5:0]  overwrite_end;
  logic [2:0]  overwrite_first;
  logic        look_hit;

  assign look_hit = map_hit;

  // A slot ends when every job has its result and the port holds none of its beats
  always_comb begin
    overwrite_first = 3'd0;
    for (int s = 5; s >= 0; s--) begin
      write_end[s] = (st_state[s] == ST_WRITE) & (st_jobs[s] == 4'd0) & !write_slots[s] &
                     !skip_pend[s] & !((oc_state != OC_IDLE) & (oc_slot == 3'(s)));
      overwrite_end[s] = write_end[s] & lock_overwritten[s];
      if (overwrite_end[s]) begin
        overwrite_first = 3'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 6; s++) begin
        st_state[s] <= ST_FREE;
        st_jobs[s]  <= 4'd0;
      end
      abort_pend <= 6'd0;
      skip_pend  <= 6'd0;
      lock_free  <= 6'd0;
    end else begin
      lock_free <= 6'd0;
      for (int s = 0; s < 6; s++) begin
        // job count
        st_jobs[s] <= st_jobs[s] + {3'd0, job_sent & (oc_slot == 3'(s))}
                                 - {3'd0, job_result_valid & (job_result_slot == 3'(s))};

        // walk reservation and release
        if (fe_reserve & (free_first == 3'(s))) begin
          st_state[s]   <= ST_SCAN;
          st_retry[s]   <= 1'b0;
          st_owretry[s] <= 1'b0;
        end
        if (walk_exit & (fe_slot == 3'(s))) begin
          st_state[s] <= ST_FREE;
        end
        if (walk_hit & (fe_slot == 3'(s))) begin
          st_stripe[s]  <= {c3_region, c3_data[23:0]};
          st_pass[s]    <= c3_data[31:24];
          st_rebuild[s] <= c3_data[32];
        end
        if (look_done & (fe_slot == 3'(s))) begin
          st_state[s]   <= ST_PEND;
          st_lost[s]    <= look_hit ? map_hit_entry[38:31] : 8'd0;
          st_retired[s] <= look_hit & map_hit_entry[30];
          st_rline[s]   <= map_hit_entry[29:27];
          st_spare[s]   <= map_hit_entry[26:0];
        end

        // allocation, issue, receive
        if (fe_alloc & (pend_first == 3'(s))) begin
          st_state[s] <= ST_ALLOC;
        end
        if (rd_taken & (fe_slot == 3'(s))) begin
          st_state[s] <= ST_QUEUED;
        end
        if (last_beat & (rx_slot == 3'(s))) begin
          st_state[s] <= ST_CHECK;
        end

        // outcome
        if (oc_accept & (outcome_slot == 3'(s)) & (st_state[s] == ST_CHECK)) begin
          st_state[s] <= ST_WRITE;
        end
        if ((oc_state == OC_EVAL) & (oc_slot == 3'(s))) begin
          // a framing retry gives up its lock entry like the slots that the drain aborts
          if (oc_pend) begin
            st_state[s]  <= ST_PEND;
            st_retry[s]  <= 1'b1;
            lock_free[s] <= 1'b1;
          end
        end

        // A stripe read again from its slot after a go is not looked up again, so every busy slot that holds the
        // outcome's stripe takes each map entry that the outcome writes, whichever slot the outcome is from. Its
        // READ_STRIPE and its writes then follow a loss or retirement recorded after its lookup. A lookup holds
        // the map until its entry is read, so no write falls between the read and the slot's copy.
        if (((oc_state == OC_MAPWR) | (oc_state == OC_RMAPWR)) & oc_map_write & (st_state[s] != ST_FREE) &
            (st_stripe[s] == oc_stripe)) begin
          st_lost[s]    <= oc_map_entry[38:31];
          st_retired[s] <= oc_map_entry[30];
          st_rline[s]   <= oc_map_entry[29:27];
          st_spare[s]   <= oc_map_entry[26:0];
        end

        // write phase over: free, or read again after a host write overwrote the stripe
        if (write_end[s] & !lock_overwritten[s]) begin
          st_state[s]  <= ST_FREE;
          lock_free[s] <= 1'b1;
        end
        if ((overwrite_end != 6'd0) & (overwrite_first == 3'(s))) begin
          if (st_owretry[s]) begin
            skip_pend[s] <= 1'b1;
          end else begin
            st_state[s]   <= ST_PEND;
            st_owretry[s] <= 1'b1;
          end
        end
        if (skip_take & (skip_first == 3'(s))) begin
          skip_pend[s] <= 1'b0;
          st_state[s]  <= ST_FREE;
          lock_free[s] <= 1'b1;
        end

        // drain: every open slot is aborted and read again from its address
        if (drain_start & ((st_state[s] == ST_ALLOC) | (st_state[s] == ST_QUEUED) |
                           (st_state[s] == ST_CHECK))) begin
          lock_free[s]  <= 1'b1;
          abort_pend[s] <= 1'b1;
          st_state[s]   <= ST_PEND;
        end
        if (abort_take & (abort_first == 3'(s))) begin
          abort_pend[s] <= 1'b0;
        end
      end
    end
  end

  assign slot_lost_mask = {st_lost[5], st_lost[4], st_lost[3], st_lost[2], st_lost[1], st_lost[0]};

  // ======================================================================
  // COMMAND PORT
  // ======================================================================
  logic port_busy;

  scrub_cmd_port u_port (
    .clk              (clk),
    .rst_n            (rst_n),
    .por_rst_n        (por_rst_n),
    .rd_valid         (rd_valid),
    .rd_slot          (fe_slot),
    .rd_stripe        (st_stripe[fe_slot]),
    .rd_spare_valid   (st_retired[fe_slot]),
    .rd_line          (st_rline[fe_slot]),
    .rd_spare         (st_spare[fe_slot]),
    .rd_taken         (rd_taken),
    .pkt_valid        (pkt_valid),
    .pkt_header       (pkt_header),
    .pkt_last         (pkt_last),
    .pkt_data         (pkt_data),
    .pkt_slot         (pkt_slot),
    .pkt_ready        (pkt_ready),
    .pkt_drop         (pkt_drop),
    .commit_valid     (commit_valid),
    .commit_slot      (commit_slot),
    .commit_ok        (commit_ok),
    .write_done_valid (write_done_valid),
    .write_done_slot  (write_done_slot),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_last         (cmd_last),
    .cmd_data         (cmd_data),
    .read_accepted    (read_accepted),
    .reads_in_port    (reads_in_port),
    .write_slots      (write_slots),
    .port_busy        (port_busy)
  );

  // ======================================================================
  // COUNTERS AND STATUS
  // ======================================================================
  logic [2:0] busy_count;
  logic       framing_owed;

  always_comb begin
    busy_count = 3'd0;
    for (int s = 0; s < 6; s++) begin
      busy_count = busy_count + {2'd0, st_state[s] != ST_FREE};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_pulse         <= '0;
      framing_owed      <= 1'b0;
      status_draining   <= 1'b0;
      status_slots_busy <= 3'd0;
      status_idle       <= 1'b0;
    end else begin
      cnt_pulse <= {1'b0, oc_cnt};
      if (walk_write & wb_wrap) begin
        cnt_pulse[CN_REGION_PASS] <= 1'b1;
      end
      if (drain_start & fault_timeout_q) begin
        cnt_pulse[CN_TIMEOUT] <= 1'b1;
      end
      // A framing outcome and a receive fault's drain can count in the same cycle. The second count is
      // sent in the next cycle, which neither source can use, because both need a cycle without a drain.
      framing_owed <= oc_cnt[CN_FRAMING] & drain_start & fault_rx_q;
      if ((drain_start & fault_rx_q) | framing_owed) begin
        cnt_pulse[CN_FRAMING] <= 1'b1;
      end
      if (abort_take) begin
        cnt_pulse[CN_ABORT] <= 1'b1;
      end
      if (overwrite_end != 6'd0) begin
        cnt_pulse[CN_OVERWRITE] <= 1'b1;
      end
      status_draining   <= drain_busy;
      status_slots_busy <= busy_count;
      status_idle       <= (busy_count == 3'd0) & !drain_busy & !port_busy;
    end
  end

endmodule
