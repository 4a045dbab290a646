// Probe bound into the design: cycles in which only accumulator 23's ready holds back a corrector patch.
module reach_acc23_held (
  input logic       clk,
  input logic       rst_n,
  input logic       patch_valid,
  input logic [5:0] patch_tag,
  input logic [3:0] cw_ready,
  input logic [1:0] acc_ready,
  input logic [3:0] queue_count
);

  longint held = 0;
  int deepest = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (patch_valid && patch_tag[2] && cw_ready[patch_tag[2:1]] && !acc_ready[1]) held++;
      if (int'(queue_count) > deepest) deepest = int'(queue_count);
    end
  end

  final $display("REACH acc23_held %0d cycles, queue at most %0d deep", held, deepest);

endmodule

bind pawnee_ras reach_acc23_held u_reach_acc23_held (
  .clk(core_clk),
  .rst_n(core_rst_sync_n),
  .patch_valid(corr_patch_valid),
  .patch_tag(corr_patch_tag),
  .cw_ready(cw_ready_q),
  .acc_ready(acc_ready_q),
  .queue_count(u_acc23.u_queue.count)
);
