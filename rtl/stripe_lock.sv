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
  input  logic        alloc_kind,
  input  logic [31:0] alloc_stripe,
  input  logic [5:0]  free_mask,

  // COMMIT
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
  logic [5:0]  entry_rebuild;
  logic [5:0]  entry_writing;
  logic [31:0] entry_stripe [6];
  logic [5:0]  hit;
  logic        hold;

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

  // COMPARE
  always_comb begin
    for (int slot = 0; slot < 6; slot++) begin
      hit[slot] = req_valid & entry_valid[slot] & (entry_stripe[slot] == req_stripe);
    end
  end

  assign hold = |(hit & (entry_rebuild | entry_writing));

  // A hit in this cycle blocks a commit in this cycle, so a host write answered go never meets a started rewrite.
  assign commit_ok = entry_valid[commit_slot] & ~overwritten[commit_slot] & ~hit[commit_slot];

  // ANSWER REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hw_rsp_valid <= 1'b0;
      hw_rsp_hold <= 1'b0;
    end else begin
      hw_rsp_valid <= req_valid;
      hw_rsp_hold <= hold;
    end
  end

  // ENTRY TABLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_rebuild <= '0;
      entry_writing <= '0;
      overwritten <= '0;
    end else begin
      for (int slot = 0; slot < 6; slot++) begin
        if (alloc_valid && alloc_slot == 3'(slot)) begin
          entry_valid[slot] <= 1'b1;
          entry_rebuild[slot] <= alloc_kind;
          entry_writing[slot] <= 1'b0;
          overwritten[slot] <= 1'b0;
        end else if (free_mask[slot]) begin
          entry_valid[slot] <= 1'b0;
          entry_writing[slot] <= 1'b0;
          overwritten[slot] <= 1'b0;
        end else begin
          if (hit[slot] && !hold) begin
            overwritten[slot] <= 1'b1;
          end
          if (commit_valid && commit_ok && commit_slot == 3'(slot)) begin
            entry_writing[slot] <= 1'b1;
          end else if (write_done_valid && write_done_slot == 3'(slot)) begin
            entry_writing[slot] <= 1'b0;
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

endmodule
