// Pawnee-RAS media RAS engine for four media channels.
module pawnee_ras #(
  parameter int CHIEN_PAR = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         por_n,

  // MEDIA RECEIVE
  input  logic         rx_clk0,
  input  logic         rx_clk1,
  input  logic         rx_clk2,
  input  logic         rx_clk3,
  input  logic         rx_rst_n0,
  input  logic         rx_rst_n1,
  input  logic         rx_rst_n2,
  input  logic         rx_rst_n3,
  input  logic         rx0_valid,
  input  logic [31:0]  rx0_data,
  input  logic         rx1_valid,
  input  logic [31:0]  rx1_data,
  input  logic         rx2_valid,
  input  logic [31:0]  rx2_data,
  input  logic         rx3_valid,
  input  logic [31:0]  rx3_data,

  // MEDIA COMMAND
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic         cmd_last,
  output logic [127:0] cmd_data,

  // HOST-WRITE HOLD
  input  logic         hw_req_valid,
  input  logic [31:0]  hw_req_stripe,
  output logic         hw_rsp_valid,
  output logic         hw_rsp_hold,

  // APB
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         ras_irq,

  // SCAN
  input  logic         scan_en,
  input  logic [13:0]  scan_in,
  output logic [13:0]  scan_out
);

  // RESETS
  // Each synchronizer clears its output as soon as its pin falls, so a second synchronizer brings that fall onto a
  // clock edge and every flop of the domain takes the reset at the same edge. One flop there would sample the
  // asynchronous fall itself, and its whole domain would read it while it could still be metastable.
  logic core_arst_n;
  logic core_rst_async_n;
  logic core_rst_sync_n;
  logic por_rst_async_n;
  logic por_rst_sync_n;
  logic apb_rst_async_n;
  logic apb_rst_sync_n;
  logic [3:0] rx_clk;
  logic [3:0] rx_arst_n;
  logic [3:0] rx_rst_sync_n;

  assign core_arst_n = core_rst_n & por_n;
  assign rx_clk = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign rx_arst_n = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};

  reset_sync u_core_reset (
    .clk(core_clk),
    .arst_n(core_arst_n),
    .rst_n(core_rst_async_n)
  );

  sync_bit u_core_reset_retime (
    .clk(core_clk),
    .d(core_rst_async_n),
    .q(core_rst_sync_n)
  );

  reset_sync u_por_reset (
    .clk(core_clk),
    .arst_n(por_n),
    .rst_n(por_rst_async_n)
  );

  sync_bit u_por_reset_retime (
    .clk(core_clk),
    .d(por_rst_async_n),
    .q(por_rst_sync_n)
  );

  reset_sync u_apb_reset (
    .clk(apb_clk),
    .arst_n(apb_rst_n),
    .rst_n(apb_rst_async_n)
  );

  sync_bit u_apb_reset_retime (
    .clk(apb_clk),
    .d(apb_rst_async_n),
    .q(apb_rst_sync_n)
  );

  // Scan chains are stitched in layout; the pins stand here so that the RTL and the block's views agree.
  assign scan_out = '0;

  // RECEIVE FRONT END
  logic [3:0]   rx_valid;
  logic [127:0] rx_data;
  logic         deskew_rd_en;
  logic [131:0] deskew_rd_data;
  logic [3:0]   rx_not_empty;
  logic         rx_flush;
  logic [3:0]   rx_flush_ack;
  logic [3:0]   rx_dropping;
  logic [3:0]   rx_overflow;
  logic         word_valid;
  logic         word_first;
  logic [127:0] word_data;
  logic         deskew_mismatch;

  assign rx_valid = {rx3_valid, rx2_valid, rx1_valid, rx0_valid};
  assign rx_data = {rx3_data, rx2_data, rx1_data, rx0_data};

  reset_sync u_rx_reset0 (
    .clk(rx_clk[0]),
    .arst_n(rx_arst_n[0]),
    .rst_n(rx_rst_sync_n[0])
  );

  reset_sync u_rx_reset1 (
    .clk(rx_clk[1]),
    .arst_n(rx_arst_n[1]),
    .rst_n(rx_rst_sync_n[1])
  );

  reset_sync u_rx_reset2 (
    .clk(rx_clk[2]),
    .arst_n(rx_arst_n[2]),
    .rst_n(rx_rst_sync_n[2])
  );

  reset_sync u_rx_reset3 (
    .clk(rx_clk[3]),
    .arst_n(rx_arst_n[3]),
    .rst_n(rx_rst_sync_n[3])
  );

  rx_channel u_rx0 (
    .rx_clk(rx_clk[0]),
    .rx_rst_n(rx_rst_sync_n[0]),
    .rx_valid(rx_valid[0]),
    .rx_data(rx_data[31:0]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .rd_en(deskew_rd_en),
    .rd_data(deskew_rd_data[32:0]),
    .not_empty(rx_not_empty[0]),
    .flush(rx_flush),
    .flush_ack(rx_flush_ack[0]),
    .dropping(rx_dropping[0]),
    .overflow(rx_overflow[0])
  );

  rx_channel u_rx1 (
    .rx_clk(rx_clk[1]),
    .rx_rst_n(rx_rst_sync_n[1]),
    .rx_valid(rx_valid[1]),
    .rx_data(rx_data[63:32]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .rd_en(deskew_rd_en),
    .rd_data(deskew_rd_data[65:33]),
    .not_empty(rx_not_empty[1]),
    .flush(rx_flush),
    .flush_ack(rx_flush_ack[1]),
    .dropping(rx_dropping[1]),
    .overflow(rx_overflow[1])
  );

  rx_channel u_rx2 (
    .rx_clk(rx_clk[2]),
    .rx_rst_n(rx_rst_sync_n[2]),
    .rx_valid(rx_valid[2]),
    .rx_data(rx_data[95:64]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .rd_en(deskew_rd_en),
    .rd_data(deskew_rd_data[98:66]),
    .not_empty(rx_not_empty[2]),
    .flush(rx_flush),
    .flush_ack(rx_flush_ack[2]),
    .dropping(rx_dropping[2]),
    .overflow(rx_overflow[2])
  );

  rx_channel u_rx3 (
    .rx_clk(rx_clk[3]),
    .rx_rst_n(rx_rst_sync_n[3]),
    .rx_valid(rx_valid[3]),
    .rx_data(rx_data[127:96]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .rd_en(deskew_rd_en),
    .rd_data(deskew_rd_data[131:99]),
    .not_empty(rx_not_empty[3]),
    .flush(rx_flush),
    .flush_ack(rx_flush_ack[3]),
    .dropping(rx_dropping[3]),
    .overflow(rx_overflow[3])
  );

  rx_deskew u_deskew (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .not_empty(rx_not_empty),
    .rd_data(deskew_rd_data),
    .rd_en(deskew_rd_en),
    .word_valid(word_valid),
    .word_first(word_first),
    .word_data(word_data),
    .mismatch(deskew_mismatch),
    .flush(rx_flush)
  );

  // STREAM TAGGING
  logic       rx_expect;
  logic [2:0] rx_slot;
  logic [5:0] rx_beat;
  logic       stream_valid;
  logic       stream_first;
  logic       stream_last;
  logic       stream_half;
  logic [5:0] slot_started;

  assign stream_valid = word_valid & rx_expect;
  assign stream_first = (rx_beat == 6'd0) | (rx_beat == 6'd20);
  assign stream_last = (rx_beat == 6'd19) | (rx_beat == 6'd39);
  assign stream_half = rx_beat >= 6'd20;

  // SYNDROMES
  logic [3:0]   synd_valid;
  logic [15:0]  synd_tag;
  logic [319:0] synd_value;
  logic [3:0]   synd_nonzero;

  syndrome_unit u_synd0 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .in_valid(stream_valid),
    .in_first(stream_first),
    .in_last(stream_last),
    .in_tag({rx_slot, stream_half}),
    .in_data(word_data[31:0]),
    .out_valid(synd_valid[0]),
    .out_tag(synd_tag[3:0]),
    .out_syndromes(synd_value[79:0]),
    .out_nonzero(synd_nonzero[0])
  );

  syndrome_unit u_synd1 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .in_valid(stream_valid),
    .in_first(stream_first),
    .in_last(stream_last),
    .in_tag({rx_slot, stream_half}),
    .in_data(word_data[63:32]),
    .out_valid(synd_valid[1]),
    .out_tag(synd_tag[7:4]),
    .out_syndromes(synd_value[159:80]),
    .out_nonzero(synd_nonzero[1])
  );

  syndrome_unit u_synd2 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .in_valid(stream_valid),
    .in_first(stream_first),
    .in_last(stream_last),
    .in_tag({rx_slot, stream_half}),
    .in_data(word_data[95:64]),
    .out_valid(synd_valid[2]),
    .out_tag(synd_tag[11:8]),
    .out_syndromes(synd_value[239:160]),
    .out_nonzero(synd_nonzero[2])
  );

  syndrome_unit u_synd3 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .in_valid(stream_valid),
    .in_first(stream_first),
    .in_last(stream_last),
    .in_tag({rx_slot, stream_half}),
    .in_data(word_data[127:96]),
    .out_valid(synd_valid[3]),
    .out_tag(synd_tag[15:12]),
    .out_syndromes(synd_value[319:240]),
    .out_nonzero(synd_nonzero[3])
  );

  // CONFIGURATION
  logic        cfg_patrol_en;
  logic        cfg_init;
  logic [15:0] cfg_settle;
  logic [15:0] cfg_read_timeout;
  logic [3:0]  cfg_drift_threshold;
  logic [3:0]  cfg_retire_threshold;
  logic [7:0]  cfg_failed_die;
  logic [7:0]  cfg_region_first;
  logic [7:0]  cfg_region_last;
  logic [23:0] cfg_region_size;
  logic [26:0] cfg_spare_next;
  logic [26:0] cfg_spare_limit;
  logic        spare_next_inc;
  logic        init_busy;

  // CORRECTOR
  logic        corr_flush;
  logic        corr_patch_valid;
  logic        corr_patch_ready;
  logic [5:0]  corr_patch_tag;
  logic [4:0]  corr_patch_beat;
  logic [31:0] corr_patch_mask;
  logic        done_valid;
  logic [5:0]  done_tag;
  logic        done_uncorrectable;
  logic [3:0]  done_count;

  bch_corrector #(
    .CHIEN_PAR(CHIEN_PAR)
  ) u_corrector (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_enable(scan_en),
    .flush(corr_flush),
    .synd_valid(synd_valid),
    .synd_tag(synd_tag),
    .synd_value(synd_value),
    .failed_die(cfg_failed_die),
    .patch_valid(corr_patch_valid),
    .patch_ready(corr_patch_ready),
    .patch_tag(corr_patch_tag),
    .patch_beat(corr_patch_beat),
    .patch_mask(corr_patch_mask),
    .done_valid(done_valid),
    .done_tag(done_tag),
    .done_uncorrectable(done_uncorrectable),
    .done_count(done_count)
  );

  // PATCH NETWORK
  // A marker follows the patches of every corrected codeword through both queues, so that its landing is known.
  logic        corr_mark;
  logic [5:0]  corr_send_tag;
  logic        corr_send;
  logic [1:0]  corr_lane;
  logic        corr_pair;
  logic [3:0]  cw_patch_ready;
  logic [1:0]  acc_patch_ready;
  logic [3:0]  cw_ready_q;
  logic [1:0]  acc_ready_q;
  logic [3:0]  cw_landed_valid;
  logic [23:0] cw_landed_tag;
  logic [1:0]  acc_landed_valid;
  logic [11:0] acc_landed_tag;
  logic        rb_patch_valid;
  logic        rb_patch_mark;
  logic [5:0]  rb_patch_tag;
  logic [4:0]  rb_patch_beat;
  logic [31:0] rb_patch_mask;
  logic        rb_patch_ready;
  logic [1:0]  rb_lane;

  assign corr_mark = done_valid & ~done_uncorrectable;
  assign corr_send = (corr_patch_valid & corr_patch_ready) | corr_mark;
  assign corr_send_tag = corr_mark ? done_tag : corr_patch_tag;
  assign corr_lane = corr_send_tag[2:1];
  assign corr_pair = corr_send_tag[2];
  assign corr_patch_ready = cw_ready_q[corr_patch_tag[2:1]] & acc_ready_q[corr_patch_tag[2]];
  assign rb_lane = rb_patch_tag[2:1];
  assign rb_patch_ready = cw_ready_q[rb_lane] & ~(corr_send & (corr_lane == rb_lane));

  // The queues sit near the ends of the strip, so their ready flags are registered here before they steer
  // the corrector and the rebuild unit. A queue's ready leaves room for that cycle and for a marker.
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      cw_ready_q <= '0;
      acc_ready_q <= '0;
    end else begin
      cw_ready_q <= cw_patch_ready;
      acc_ready_q <= acc_patch_ready;
    end
  end

  // A marker needs no ready.
  assert property (@(posedge core_clk) disable iff (!core_rst_sync_n) !(done_valid && corr_patch_valid));

  // CODEWORD BUFFERS
  logic        cw_rd_req_valid;
  logic [1:0]  cw_rd_req_lane;
  logic [2:0]  cw_rd_req_slot;
  logic        cw_rd_req_half;
  logic [4:0]  cw_rd_req_beat;
  logic [3:0]  cw_rd_req_ready;
  logic [3:0]  cw_rd_valid;
  logic [127:0] cw_rd_data;
  logic        rw_rd_valid;
  logic [31:0] rw_rd_data;

  // The corrector's patches and markers take a buffer first; rebuild patches use it when the corrector does not.
  logic [3:0]  cw_patch_valid;
  logic [3:0]  cw_patch_mark;
  logic [5:0]  cw_patch_tag [4];
  logic [4:0]  cw_patch_beat [4];
  logic [31:0] cw_patch_mask [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (corr_send && corr_lane == 2'(lane)) begin
        cw_patch_valid[lane] = 1'b1;
        cw_patch_mark[lane] = corr_mark;
        cw_patch_tag[lane] = corr_send_tag;
        cw_patch_beat[lane] = corr_patch_beat;
        cw_patch_mask[lane] = corr_patch_mask;
      end else begin
        cw_patch_valid[lane] = rb_patch_valid & (rb_lane == 2'(lane));
        cw_patch_mark[lane] = rb_patch_mark;
        cw_patch_tag[lane] = rb_patch_tag;
        cw_patch_beat[lane] = rb_patch_beat;
        cw_patch_mask[lane] = rb_patch_mask;
      end
    end
  end

  codeword_buffer u_cwbuf0 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .wr_valid(stream_valid),
    .wr_slot(rx_slot),
    .wr_beat(rx_beat),
    .wr_data(word_data[31:0]),
    .patch_valid(cw_patch_valid[0]),
    .patch_mark(cw_patch_mark[0]),
    .patch_tag(cw_patch_tag[0]),
    .patch_beat(cw_patch_beat[0]),
    .patch_mask(cw_patch_mask[0]),
    .patch_ready(cw_patch_ready[0]),
    .landed_valid(cw_landed_valid[0]),
    .landed_tag(cw_landed_tag[5:0]),
    .rd_req_valid(cw_rd_req_valid & (cw_rd_req_lane == 2'd0)),
    .rd_req_slot(cw_rd_req_slot),
    .rd_req_half(cw_rd_req_half),
    .rd_req_beat(cw_rd_req_beat),
    .rd_req_ready(cw_rd_req_ready[0]),
    .rd_valid(cw_rd_valid[0]),
    .rd_data(cw_rd_data[31:0])
  );

  codeword_buffer u_cwbuf1 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .wr_valid(stream_valid),
    .wr_slot(rx_slot),
    .wr_beat(rx_beat),
    .wr_data(word_data[63:32]),
    .patch_valid(cw_patch_valid[1]),
    .patch_mark(cw_patch_mark[1]),
    .patch_tag(cw_patch_tag[1]),
    .patch_beat(cw_patch_beat[1]),
    .patch_mask(cw_patch_mask[1]),
    .patch_ready(cw_patch_ready[1]),
    .landed_valid(cw_landed_valid[1]),
    .landed_tag(cw_landed_tag[11:6]),
    .rd_req_valid(cw_rd_req_valid & (cw_rd_req_lane == 2'd1)),
    .rd_req_slot(cw_rd_req_slot),
    .rd_req_half(cw_rd_req_half),
    .rd_req_beat(cw_rd_req_beat),
    .rd_req_ready(cw_rd_req_ready[1]),
    .rd_valid(cw_rd_valid[1]),
    .rd_data(cw_rd_data[63:32])
  );

  codeword_buffer u_cwbuf2 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .wr_valid(stream_valid),
    .wr_slot(rx_slot),
    .wr_beat(rx_beat),
    .wr_data(word_data[95:64]),
    .patch_valid(cw_patch_valid[2]),
    .patch_mark(cw_patch_mark[2]),
    .patch_tag(cw_patch_tag[2]),
    .patch_beat(cw_patch_beat[2]),
    .patch_mask(cw_patch_mask[2]),
    .patch_ready(cw_patch_ready[2]),
    .landed_valid(cw_landed_valid[2]),
    .landed_tag(cw_landed_tag[17:12]),
    .rd_req_valid(cw_rd_req_valid & (cw_rd_req_lane == 2'd2)),
    .rd_req_slot(cw_rd_req_slot),
    .rd_req_half(cw_rd_req_half),
    .rd_req_beat(cw_rd_req_beat),
    .rd_req_ready(cw_rd_req_ready[2]),
    .rd_valid(cw_rd_valid[2]),
    .rd_data(cw_rd_data[95:64])
  );

  codeword_buffer u_cwbuf3 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .wr_valid(stream_valid),
    .wr_slot(rx_slot),
    .wr_beat(rx_beat),
    .wr_data(word_data[127:96]),
    .patch_valid(cw_patch_valid[3]),
    .patch_mark(cw_patch_mark[3]),
    .patch_tag(cw_patch_tag[3]),
    .patch_beat(cw_patch_beat[3]),
    .patch_mask(cw_patch_mask[3]),
    .patch_ready(cw_patch_ready[3]),
    .landed_valid(cw_landed_valid[3]),
    .landed_tag(cw_landed_tag[23:18]),
    .rd_req_valid(cw_rd_req_valid & (cw_rd_req_lane == 2'd3)),
    .rd_req_slot(cw_rd_req_slot),
    .rd_req_half(cw_rd_req_half),
    .rd_req_beat(cw_rd_req_beat),
    .rd_req_ready(cw_rd_req_ready[3]),
    .rd_valid(cw_rd_valid[3]),
    .rd_data(cw_rd_data[127:96])
  );

  // Only the lane that took the request answers it, so the four returns can be merged.
  always_comb begin
    rw_rd_valid = 1'b0;
    rw_rd_data = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (cw_rd_valid[lane]) begin
        rw_rd_valid = 1'b1;
        rw_rd_data = cw_rd_data[32*lane +: 32];
      end
    end
  end

  // STRIPE ACCUMULATORS
  logic        res_req_valid;
  logic [2:0]  res_req_slot;
  logic [4:0]  res_req_beat;
  logic [1:0]  res_req_ready;
  logic [1:0]  res_valid;
  logic [63:0] res_data;
  logic [1:0]  fold_valid;
  logic [5:0]  fold_slot;
  logic [9:0]  fold_beat;
  logic [63:0] fold_data;

  stripe_accumulator u_acc01 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .in_valid(stream_valid),
    .in_slot(rx_slot),
    .in_beat(rx_beat),
    .in_data(word_data[63:0]),
    .fold_valid(fold_valid[0]),
    .fold_slot(fold_slot[2:0]),
    .fold_beat(fold_beat[4:0]),
    .fold_data(fold_data[31:0]),
    .patch_valid(corr_send & (corr_pair == 1'b0)),
    .patch_mark(corr_mark),
    .patch_tag(corr_send_tag),
    .patch_beat(corr_patch_beat),
    .patch_mask(corr_patch_mask),
    .patch_ready(acc_patch_ready[0]),
    .landed_valid(acc_landed_valid[0]),
    .landed_tag(acc_landed_tag[5:0]),
    .res_req_valid(res_req_valid),
    .res_req_slot(res_req_slot),
    .res_req_beat(res_req_beat),
    .res_req_ready(res_req_ready[0]),
    .res_valid(res_valid[0]),
    .res_data(res_data[31:0])
  );

  stripe_accumulator u_acc23 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .in_valid(stream_valid),
    .in_slot(rx_slot),
    .in_beat(rx_beat),
    .in_data(word_data[127:64]),
    .fold_valid(fold_valid[1]),
    .fold_slot(fold_slot[5:3]),
    .fold_beat(fold_beat[9:5]),
    .fold_data(fold_data[63:32]),
    .patch_valid(corr_send & (corr_pair == 1'b1)),
    .patch_mark(corr_mark),
    .patch_tag(corr_send_tag),
    .patch_beat(corr_patch_beat),
    .patch_mask(corr_patch_mask),
    .patch_ready(acc_patch_ready[1]),
    .landed_valid(acc_landed_valid[1]),
    .landed_tag(acc_landed_tag[11:6]),
    .res_req_valid(res_req_valid),
    .res_req_slot(res_req_slot),
    .res_req_beat(res_req_beat),
    .res_req_ready(res_req_ready[1]),
    .res_valid(res_valid[1]),
    .res_data(res_data[63:32])
  );

  // REBUILD UNIT
  logic        outcome_valid;
  logic        outcome_ready;
  logic [2:0]  outcome_slot;
  logic [2:0]  outcome_kind;
  logic [2:0]  outcome_lost_line;
  logic [3:0]  outcome_lost_count;
  logic [31:0] outcome_counts;
  logic [7:0]  outcome_uncorrectable;
  logic [7:0]  outcome_write_mask;
  logic        outcome_retire_valid;
  logic [2:0]  outcome_retire_line;
  logic [7:0]  outcome_overflow_lines;
  logic [5:0]  abort_mask;
  logic [47:0] slot_lost_mask;

  rebuild_unit u_rebuild (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .syn_valid(synd_valid),
    .syn_tag(synd_tag),
    .syn_nonzero(synd_nonzero),
    .done_valid(done_valid),
    .done_tag(done_tag),
    .done_uncorrectable(done_uncorrectable),
    .done_count(done_count),
    .cw_landed_valid(cw_landed_valid),
    .cw_landed_tag(cw_landed_tag),
    .acc_landed_valid(acc_landed_valid),
    .acc_landed_tag(acc_landed_tag),
    .fold_valid(fold_valid[0]),
    .fold_slot(fold_slot[2:0]),
    .fold_beat(fold_beat[4:0]),
    .fold_data(fold_data),
    .res_req_valid(res_req_valid),
    .res_req_slot(res_req_slot),
    .res_req_beat(res_req_beat),
    .res_req_ready(res_req_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .rb_patch_valid(rb_patch_valid),
    .rb_patch_mark(rb_patch_mark),
    .rb_patch_tag(rb_patch_tag),
    .rb_patch_beat(rb_patch_beat),
    .rb_patch_mask(rb_patch_mask),
    .rb_patch_ready(rb_patch_ready),
    .outcome_valid(outcome_valid),
    .outcome_slot(outcome_slot),
    .outcome_kind(outcome_kind),
    .outcome_lost_line(outcome_lost_line),
    .outcome_lost_count(outcome_lost_count),
    .outcome_counts(outcome_counts),
    .outcome_uncorrectable(outcome_uncorrectable),
    .outcome_write_mask(outcome_write_mask),
    .outcome_retire_valid(outcome_retire_valid),
    .outcome_retire_line(outcome_retire_line),
    .outcome_overflow_lines(outcome_overflow_lines),
    .outcome_ready(outcome_ready),
    .abort_mask(abort_mask),
    .slot_started(slot_started),
    .drift_threshold(cfg_drift_threshold),
    .retire_threshold(cfg_retire_threshold),
    .failed_die(cfg_failed_die),
    .slot_lost_mask(slot_lost_mask)
  );

  // REWRITE UNIT
  logic         job_valid;
  logic         job_ready;
  logic [2:0]   job_slot;
  logic [2:0]   job_line;
  logic [31:0]  job_stripe;
  logic         job_to_spare;
  logic [26:0]  job_spare;
  logic [1:0]   job_kind;
  logic [7:0]   job_pass;
  logic         pkt_valid;
  logic         pkt_header;
  logic         pkt_last;
  logic [127:0] pkt_data;
  logic [2:0]   pkt_slot;
  logic         pkt_ready;
  logic         pkt_drop;
  logic         packet_busy;
  logic         job_result_valid;
  logic [2:0]   job_result_slot;
  logic [2:0]   job_result_line;
  logic [1:0]   job_result_kind;
  logic [1:0]   job_result_code;
  logic         rw_ev_valid;
  logic         rw_ev_ready;
  logic [3:0]   rw_ev_kind;
  logic [2:0]   rw_ev_line;
  logic [31:0]  rw_ev_stripe;
  logic [2:0]   rw_ev_slot;
  logic [7:0]   rw_ev_pass;

  rewrite_unit u_rewrite (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .por_rst_n(por_rst_sync_n),
    .scan_en(scan_en),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_slot(job_slot),
    .job_line(job_line),
    .job_stripe(job_stripe),
    .job_to_spare(job_to_spare),
    .job_spare(job_spare),
    .job_kind(job_kind),
    .job_pass(job_pass),
    .rd_req_valid(cw_rd_req_valid),
    .rd_req_lane(cw_rd_req_lane),
    .rd_req_slot(cw_rd_req_slot),
    .rd_req_half(cw_rd_req_half),
    .rd_req_beat(cw_rd_req_beat),
    .rd_req_ready(cw_rd_req_ready[cw_rd_req_lane]),
    .rd_valid(rw_rd_valid),
    .rd_data(rw_rd_data),
    .pkt_valid(pkt_valid),
    .pkt_header(pkt_header),
    .pkt_last(pkt_last),
    .pkt_data(pkt_data),
    .pkt_slot(pkt_slot),
    .pkt_ready(pkt_ready),
    .pkt_drop(pkt_drop),
    .packet_busy(packet_busy),
    .job_result_valid(job_result_valid),
    .job_result_slot(job_result_slot),
    .job_result_line(job_result_line),
    .job_result_kind(job_result_kind),
    .job_result_code(job_result_code),
    .ev_valid(rw_ev_valid),
    .ev_ready(rw_ev_ready),
    .ev_kind(rw_ev_kind),
    .ev_line(rw_ev_line),
    .ev_stripe(rw_ev_stripe),
    .ev_slot(rw_ev_slot),
    .ev_pass(rw_ev_pass)
  );

  // STRIPE LOCK
  logic        lock_alloc_valid;
  logic [2:0]  lock_alloc_slot;
  logic [31:0] lock_alloc_stripe;
  logic        lock_alloc_rebuild;
  logic [5:0]  lock_free;
  logic [5:0]  lock_overwritten;
  logic        commit_valid;
  logic [2:0]  commit_slot;
  logic        commit_ok;
  logic        write_done_valid;
  logic [2:0]  write_done_slot;

  // A WRITE_LINE committed before a core reset still leaves whole, and the hold port stays silent
  // until the pins have taken its last beat. The rewrite unit's own flag ends up to two beats
  // earlier, at the hand-over, so packets are counted here from the registered commit to write_done.
  logic       commit_taken;
  logic [1:0] packets_in_port;
  logic [1:0] packets_next;
  logic       reset_write_pending;

  assign packets_next = packets_in_port + {1'b0, commit_taken} - {1'b0, write_done_valid};

  always_ff @(posedge core_clk) begin
    if (!por_rst_sync_n) begin
      commit_taken <= 1'b0;
      packets_in_port <= 2'd0;
      reset_write_pending <= 1'b0;
    end else begin
      commit_taken <= commit_valid & commit_ok;
      packets_in_port <= packets_next;
      reset_write_pending <= (reset_write_pending | ~core_rst_sync_n) & (packets_next != 2'd0);
    end
  end

  stripe_lock u_lock (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .port_enable(~reset_write_pending),
    .hw_req_valid(hw_req_valid),
    .hw_req_stripe(hw_req_stripe),
    .hw_rsp_valid(hw_rsp_valid),
    .hw_rsp_hold(hw_rsp_hold),
    .alloc_valid(lock_alloc_valid),
    .alloc_slot(lock_alloc_slot),
    .alloc_kind(lock_alloc_rebuild),
    .alloc_stripe(lock_alloc_stripe),
    .free_mask(lock_free),
    .commit_valid(commit_valid),
    .commit_slot(commit_slot),
    .commit_ok(commit_ok),
    .write_done_valid(write_done_valid),
    .write_done_slot(write_done_slot),
    .overwritten(lock_overwritten),
    .entry_valid()
  );

  // SCRUB CONTROLLER
  logic         mem_req_valid;
  logic         mem_req_ready;
  logic         mem_req_write;
  logic [1:0]   mem_req_sel;
  logic [7:0]   mem_req_addr;
  logic [63:0]  mem_req_wdata;
  logic         mem_rsp_valid;
  logic [63:0]  mem_rsp_rdata;
  logic         sc_ev_valid;
  logic         sc_ev_ready;
  logic [3:0]   sc_ev_kind;
  logic [2:0]   sc_ev_line;
  logic [4:0]   sc_ev_count;
  logic [31:0]  sc_ev_stripe;
  logic [7:0]   sc_ev_pass;
  logic [2:0]   sc_ev_slot;
  logic [13:0]  cnt_pulse;
  logic         status_draining;
  logic [2:0]   status_slots_busy;
  logic         status_idle;

  scrub_controller u_scrub (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .por_rst_n(por_rst_sync_n),
    .cfg_patrol_en(cfg_patrol_en),
    .cfg_init(cfg_init),
    .cfg_settle(cfg_settle),
    .cfg_read_timeout(cfg_read_timeout),
    .cfg_region_first(cfg_region_first),
    .cfg_region_last(cfg_region_last),
    .cfg_region_size(cfg_region_size),
    .cfg_spare_next(cfg_spare_next),
    .cfg_spare_limit(cfg_spare_limit),
    .spare_next_inc(spare_next_inc),
    .init_busy(init_busy),
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(mem_req_ready),
    .mem_req_write(mem_req_write),
    .mem_req_sel(mem_req_sel),
    .mem_req_addr(mem_req_addr),
    .mem_req_wdata(mem_req_wdata),
    .mem_rsp_valid(mem_rsp_valid),
    .mem_rsp_rdata(mem_rsp_rdata),
    .lock_alloc_valid(lock_alloc_valid),
    .lock_alloc_slot(lock_alloc_slot),
    .lock_alloc_stripe(lock_alloc_stripe),
    .lock_alloc_rebuild(lock_alloc_rebuild),
    .lock_free(lock_free),
    .lock_overwritten(lock_overwritten),
    .commit_valid(commit_valid),
    .commit_slot(commit_slot),
    .commit_ok(commit_ok),
    .write_done_valid(write_done_valid),
    .write_done_slot(write_done_slot),
    .word_valid(word_valid),
    .word_first(word_first),
    .deskew_mismatch(deskew_mismatch),
    .rx_overflow(rx_overflow),
    .rx_dropping(rx_dropping),
    .rx_flush(rx_flush),
    .rx_flush_ack(rx_flush_ack),
    .rx_slot(rx_slot),
    .rx_beat(rx_beat),
    .rx_expect(rx_expect),
    .slot_started(slot_started),
    .corr_flush(corr_flush),
    .abort_mask(abort_mask),
    .slot_lost_mask(slot_lost_mask),
    .outcome_valid(outcome_valid),
    .outcome_ready(outcome_ready),
    .outcome_slot(outcome_slot),
    .outcome_kind(outcome_kind),
    .outcome_lost_line(outcome_lost_line),
    .outcome_lost_count(outcome_lost_count),
    .outcome_counts(outcome_counts),
    .outcome_uncorrectable(outcome_uncorrectable),
    .outcome_write_mask(outcome_write_mask),
    .outcome_retire_valid(outcome_retire_valid),
    .outcome_retire_line(outcome_retire_line),
    .outcome_overflow_lines(outcome_overflow_lines),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_slot(job_slot),
    .job_line(job_line),
    .job_stripe(job_stripe),
    .job_to_spare(job_to_spare),
    .job_spare(job_spare),
    .job_kind(job_kind),
    .job_pass(job_pass),
    .pkt_valid(pkt_valid),
    .pkt_header(pkt_header),
    .pkt_last(pkt_last),
    .pkt_data(pkt_data),
    .pkt_slot(pkt_slot),
    .pkt_ready(pkt_ready),
    .pkt_drop(pkt_drop),
    .job_result_valid(job_result_valid),
    .job_result_slot(job_result_slot),
    .job_result_line(job_result_line),
    .job_result_kind(job_result_kind),
    .job_result_code(job_result_code),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_last(cmd_last),
    .cmd_data(cmd_data),
    .ev_valid(sc_ev_valid),
    .ev_ready(sc_ev_ready),
    .ev_kind(sc_ev_kind),
    .ev_line(sc_ev_line),
    .ev_count(sc_ev_count),
    .ev_stripe(sc_ev_stripe),
    .ev_pass(sc_ev_pass),
    .ev_slot(sc_ev_slot),
    .cnt_pulse(cnt_pulse),
    .status_draining(status_draining),
    .status_slots_busy(status_slots_busy),
    .status_idle(status_idle)
  );

  // ERROR LOG
  logic        log_req_valid;
  logic        log_req_ready;
  logic        log_req_write;
  logic [5:0]  log_req_addr;
  logic [27:0] log_req_wdata;
  logic        log_rsp_valid;
  logic [27:0] log_rsp_rdata;
  logic        log_head_we;
  logic [4:0]  log_head_wdata;
  logic [4:0]  log_head;
  logic [4:0]  log_tail;
  logic [5:0]  log_count;
  logic        log_full;
  logic        log_dropped;

  error_log u_log (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .sc_ev_valid(sc_ev_valid),
    .sc_ev_ready(sc_ev_ready),
    .sc_ev_kind(sc_ev_kind),
    .sc_ev_line(sc_ev_line),
    .sc_ev_count(sc_ev_count),
    .sc_ev_stripe(sc_ev_stripe),
    .sc_ev_pass(sc_ev_pass),
    .sc_ev_slot(sc_ev_slot),
    .rw_ev_valid(rw_ev_valid),
    .rw_ev_ready(rw_ev_ready),
    .rw_ev_kind(rw_ev_kind),
    .rw_ev_line(rw_ev_line),
    .rw_ev_stripe(rw_ev_stripe),
    .rw_ev_slot(rw_ev_slot),
    .rw_ev_pass(rw_ev_pass),
    .log_req_valid(log_req_valid),
    .log_req_ready(log_req_ready),
    .log_req_write(log_req_write),
    .log_req_addr(log_req_addr),
    .log_req_wdata(log_req_wdata),
    .log_rsp_valid(log_rsp_valid),
    .log_rsp_rdata(log_rsp_rdata),
    .head_we(log_head_we),
    .head_wdata(log_head_wdata),
    .log_head(log_head),
    .log_tail(log_tail),
    .log_count(log_count),
    .log_full(log_full),
    .dropped(log_dropped)
  );

  // APB REGISTERS
  apb_regs u_apb (
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_sync_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .ras_irq(ras_irq),
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .cfg_patrol_en(cfg_patrol_en),
    .cfg_init(cfg_init),
    .cfg_settle(cfg_settle),
    .cfg_read_timeout(cfg_read_timeout),
    .cfg_drift_threshold(cfg_drift_threshold),
    .cfg_retire_threshold(cfg_retire_threshold),
    .cfg_failed_die(cfg_failed_die),
    .cfg_region_first(cfg_region_first),
    .cfg_region_last(cfg_region_last),
    .cfg_region_size(cfg_region_size),
    .cfg_spare_next(cfg_spare_next),
    .cfg_spare_limit(cfg_spare_limit),
    .spare_next_inc(spare_next_inc),
    .init_busy(init_busy),
    .status_draining(status_draining),
    .status_slots_busy(status_slots_busy),
    .status_idle(status_idle),
    .packet_busy(packet_busy),
    .cnt_pulse(cnt_pulse),
    .log_dropped(log_dropped),
    .log_head_we(log_head_we),
    .log_head_wdata(log_head_wdata),
    .log_head(log_head),
    .log_tail(log_tail),
    .log_count(log_count),
    .log_full(log_full),
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(mem_req_ready),
    .mem_req_write(mem_req_write),
    .mem_req_sel(mem_req_sel),
    .mem_req_addr(mem_req_addr),
    .mem_req_wdata(mem_req_wdata),
    .mem_rsp_valid(mem_rsp_valid),
    .mem_rsp_rdata(mem_rsp_rdata),
    .log_req_valid(log_req_valid),
    .log_req_ready(log_req_ready),
    .log_req_write(log_req_write),
    .log_req_addr(log_req_addr),
    .log_req_wdata(log_req_wdata),
    .log_rsp_valid(log_rsp_valid),
    .log_rsp_rdata(log_rsp_rdata)
  );

endmodule
