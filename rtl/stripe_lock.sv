// Six-entry stripe lock with the one-cycle host-write check and the rewrite commit check.
module stripe_lock (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_enable,

  // HOST-WRITE HOLD PORT
  input  logic        hw_req_valid,
  input  logic [31:0] hw_req_stripe,
  output logic        hw_rsp_valid,
  output logic        hw_rsp_hold,

  // ENTRIES
  input  logic        alloc_valid,
  input  logic [2:0]  alloc_slot,
  input  logic        alloc_kind,             // 0 patrol, 1 rebuild
  input  logic [31:0] alloc_stripe,
  input  logic [5:0]  free_mask,

  // REWRITES
  input  logic        commit_valid,
  input  logic [2:0]  commit_slot,
  output logic        commit_ok,
  input  logic        write_done_valid,
  input  logic [2:0]  write_done_slot,

  output logic [5:0]  overwritten,
  output logic [5:0]  entry_valid
);

  logic        req_valid;
  logic [31:0] req_stripe;
  logic        req_live;
  logic [5:0]  entry_rebuild;
  logic [5:0][1:0] entry_writes;        // committed rewrites whose last beat is not yet done
  logic [31:0] entry_stripe [6];
  logic [5:0]  writing;
  logic [5:0]  hit;
  logic [5:0]  go_hit;
  logic        hold;
  logic [5:0]  slot_ok;
  logic [5:0]  commit_take;
  logic [5:0]  done;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= hw_req_valid & port_enable;
    end
  end

  always_ff @(posedge clk) begin
    req_stripe <= hw_req_stripe;
  end

  // A request already registered when the port closes is dropped unanswered, so it changes nothing.
  assign req_live = req_valid & port_enable;

  // COMPARE
  always_comb begin
    for (int slot = 0; slot < 6; slot++) begin
      writing[slot] = entry_writes[slot] != 2'd0;
      hit[slot] = req_live & entry_valid[slot] & (entry_stripe[slot] == req_stripe);
    end
  end

  assign hold   = |(hit & (entry_rebuild | writing));
  assign go_hit = hold ? 6'd0 : hit;

  // COMMIT
  // Only a hit answered go blocks a commit. A held request may come back every cycle, and
  // blocking on it as well would starve a rebuild rewrite and so the held write itself.
  always_comb begin
    for (int slot = 0; slot < 6; slot++) begin
      slot_ok[slot] = entry_valid[slot] & ~overwritten[slot] & ~go_hit[slot];
      commit_take[slot] = commit_valid & (commit_slot == 3'(slot)) & slot_ok[slot];
      done[slot] = write_done_valid & (write_done_slot == 3'(slot)) & writing[slot];
    end
  end

  assign commit_ok = slot_ok[commit_slot];

  // ANSWER REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hw_rsp_valid <= 1'b0;
      hw_rsp_hold <= 1'b0;
    end else begin
      hw_rsp_valid <= req_live;
      hw_rsp_hold <= hold;
    end
  end

  // ENTRY TABLE
  // Writes count packets, because the port can hold the last beat of one rewrite of a slot
  // when the next one commits. A single bit would clear at the first write done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_rebuild <= '0;
      overwritten <= '0;
      entry_writes <= '0;
    end else begin
      for (int slot = 0; slot < 6; slot++) begin
        if (alloc_valid && alloc_slot == 3'(slot)) begin
          entry_valid[slot] <= 1'b1;
          entry_rebuild[slot] <= alloc_kind;
          entry_writes[slot] <= 2'd0;
          overwritten[slot] <= 1'b0;
        end else if (free_mask[slot]) begin
          entry_valid[slot] <= 1'b0;
          entry_writes[slot] <= 2'd0;
          overwritten[slot] <= 1'b0;
        end else begin
          if (go_hit[slot]) begin
            overwritten[slot] <= 1'b1;
          end
          if (commit_take[slot] && !done[slot]) begin
            entry_writes[slot] <= entry_writes[slot] + 2'd1;
          end else if (!commit_take[slot] && done[slot]) begin
            entry_writes[slot] <= entry_writes[slot] - 2'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 6; slot++) begin
      if (alloc_valid && alloc_slot == 3'(slot)) begin
        entry_stripe[slot] <= alloc_stripe;
      end
    end
  end

  // CHECKS
  // A packet started before a core reset finishes after it, so its write done may find the entry cleared.
  assert property (@(posedge clk) disable iff (!rst_n)
    !write_done_valid || !entry_valid[write_done_slot] || writing[write_done_slot]);
  assert property (@(posedge clk) disable iff (!rst_n)
    !(commit_valid && commit_ok) || entry_writes[commit_slot] != 2'd3);

endmodule
