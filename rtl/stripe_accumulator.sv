// Stripe accumulator of one lane pair: read-XOR-write of the stream, fold, patches and residue readout.
module stripe_accumulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // STREAM
  input  logic        in_valid,
  input  logic [2:0]  in_slot,
  input  logic [5:0]  in_beat,
  input  logic [63:0] in_data,

  // FOLD
  output logic        fold_valid,
  output logic [2:0]  fold_slot,
  output logic [4:0]  fold_beat,
  output logic [31:0] fold_data,

  // PATCHES
  input  logic        patch_valid,
  input  logic        patch_mark,
  input  logic [5:0]  patch_tag,
  input  logic [4:0]  patch_beat,
  input  logic [31:0] patch_mask,
  output logic        patch_ready,
  output logic        landed_valid,
  output logic [5:0]  landed_tag,

  // RESIDUE READOUT
  input  logic        res_req_valid,
  input  logic [2:0]  res_req_slot,
  input  logic [4:0]  res_req_beat,
  output logic        res_req_ready,
  output logic        res_valid,
  output logic [31:0] res_data
);

  // Entry 20 x slot + beat, beat 0..19.
  function automatic logic [6:0] entry(input logic [2:0] slot, input logic [4:0] beat);
    return {slot, 4'd0} + {2'd0, slot, 2'd0} + {2'd0, beat};
  endfunction

  // STREAM REGISTER
  logic        stream_valid;
  logic [2:0]  stream_slot;
  logic [5:0]  stream_beat;
  logic [63:0] stream_data;
  logic        stream_second;
  logic [4:0]  stream_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_valid <= 1'b0;
    end else begin
      stream_valid <= in_valid;
    end
    stream_slot <= in_slot;
    stream_beat <= in_beat;
    stream_data <= in_data;
  end

  assign stream_second = (stream_beat >= 6'd20);
  assign stream_offset = stream_second ? 5'(stream_beat - 6'd20) : stream_beat[4:0];

  // PATCH QUEUE
  logic        head_valid;
  logic        head_mark;
  logic [5:0]  head_tag;
  logic [4:0]  head_beat;
  logic [31:0] head_mask;
  logic        head_pop;

  patch_queue #(.DEPTH(10)) u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .patch_valid (patch_valid),
    .patch_mark  (patch_mark),
    .patch_tag   (patch_tag),
    .patch_beat  (patch_beat),
    .patch_mask  (patch_mask),
    .patch_ready (patch_ready),
    .head_valid  (head_valid),
    .head_mark   (head_mark),
    .head_tag    (head_tag),
    .head_beat   (head_beat),
    .head_mask   (head_mask),
    .pop         (head_pop)
  );

  // RESIDUE REQUESTS
  // A residue read is taken in any cycle without a stream word, ahead of patches. Both accumulators see the
  // same stream, so they take a request in the same cycle and answer it two cycles later.
  logic request_take;

  assign res_req_ready = !stream_valid;
  assign request_take = res_req_valid && !stream_valid;

  // OPERATION SELECT
  // Every stream word writes one cycle after it is registered, so the write port is busy in the cycle
  // after each stream word. A patch therefore starts only in a cycle without a stream word.
  logic        patch_take;
  logic        marker_leave;
  logic        select_read;
  logic        select_write;
  logic        select_old;
  logic        select_fold;
  logic [2:0]  select_slot;
  logic [4:0]  select_beat;
  logic [63:0] select_data;

  assign patch_take = !stream_valid && !res_req_valid && head_valid && !head_mark;
  assign marker_leave = head_valid && head_mark;
  assign head_pop = patch_take || marker_leave;

  always_comb begin
    select_write = stream_valid || patch_take;
    select_old = (stream_valid && stream_second) || patch_take;
    select_read = select_old || request_take;
    select_fold = stream_valid && stream_second;
    if (stream_valid) begin
      select_slot = stream_slot;
      select_beat = stream_offset;
      select_data = stream_data;
    end else if (!res_req_valid) begin
      select_slot = head_tag[5:3];
      select_beat = head_beat;
      select_data = head_tag[1] ? {head_mask, 32'd0} : {32'd0, head_mask};
    end else begin
      select_slot = res_req_slot;
      select_beat = res_req_beat;
      select_data = '0;
    end
  end

  // OPERATION REGISTER
  logic        op_write;
  logic        op_old;
  logic        op_fold;
  logic        op_residue;
  logic [63:0] op_data;
  logic [2:0]  op_slot;
  logic [4:0]  op_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_write <= 1'b0;
      op_fold <= 1'b0;
      op_residue <= 1'b0;
    end else begin
      op_write <= select_write;
      op_fold <= select_fold;
      op_residue <= request_take;
    end
    op_old <= select_old;
    op_data <= select_data;
    op_slot <= select_slot;
    op_beat <= select_beat;
  end

  // ACCUMULATOR LOOP
  // The 1R1W macro returns the old contents when it reads the entry written at the same edge,
  // so the value written is kept and used in place of the read data in the next cycle. The
  // slot and beat compare is made a cycle early, so that the loop sees only a registered select.
  logic        forward;
  logic [63:0] last_data;
  logic [63:0] read_data;
  logic [63:0] operand;
  logic [63:0] sum;

  assign operand = forward ? last_data : read_data;
  assign sum = (op_old ? operand : 64'd0) ^ op_data;

  sram_accumulator u_sram (
    .clk   (clk),
    .wen   (op_write),
    .waddr (entry(op_slot, op_beat)),
    .wdata (sum),
    .ren   (select_read),
    .raddr (entry(select_slot, select_beat)),
    .rdata (read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward <= 1'b0;
    end else begin
      forward <= op_write && ({op_slot, op_beat} == {select_slot, select_beat});
    end
    last_data <= sum;
  end

  // OUTPUTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fold_valid <= 1'b0;
      res_valid <= 1'b0;
      landed_valid <= 1'b0;
    end else begin
      fold_valid <= op_fold;
      res_valid <= op_residue;
      landed_valid <= marker_leave;
    end
    fold_slot <= op_slot;
    fold_beat <= op_beat;
    fold_data <= sum[63:32] ^ sum[31:0];
    res_data <= operand[63:32] ^ operand[31:0];
    landed_tag <= head_tag;
  end

endmodule
