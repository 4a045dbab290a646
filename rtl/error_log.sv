// Circular event log of 32 events, two SRAM entries each.
module error_log (
  input  logic        clk,
  input  logic        rst_n,

  // scrub controller events
  input  logic        sc_ev_valid,
  output logic        sc_ev_ready,
  input  logic [3:0]  sc_ev_kind,
  input  logic [2:0]  sc_ev_line,
  input  logic [4:0]  sc_ev_count,
  input  logic [31:0] sc_ev_stripe,
  input  logic [7:0]  sc_ev_pass,
  input  logic [2:0]  sc_ev_slot,

  // rewrite unit events
  input  logic        rw_ev_valid,
  output logic        rw_ev_ready,
  input  logic [3:0]  rw_ev_kind,
  input  logic [2:0]  rw_ev_line,
  input  logic [31:0] rw_ev_stripe,
  input  logic [2:0]  rw_ev_slot,
  input  logic [7:0]  rw_ev_pass,

  // indirect access
  input  logic        log_req_valid,
  output logic        log_req_ready,
  input  logic        log_req_write,
  input  logic [5:0]  log_req_addr,
  input  logic [27:0] log_req_wdata,
  output logic        log_rsp_valid,
  output logic [27:0] log_rsp_rdata,

  // head, tail and count
  input  logic        head_we,
  input  logic [4:0]  head_wdata,
  output logic [4:0]  log_head,
  output logic [4:0]  log_tail,
  output logic [5:0]  log_count,
  output logic        log_full,
  output logic        dropped
);

  // INPUT REGISTERS
  // The log sits at the far end of the block, so each source is registered on arrival and its
  // ready comes from a flop. An event stays in its register until both entries are written.
  logic        sc_held;
  logic [3:0]  sc_kind;
  logic [2:0]  sc_line;
  logic [4:0]  sc_count;
  logic [31:0] sc_stripe;
  logic [7:0]  sc_pass;
  logic [2:0]  sc_slot;
  logic        rw_held;
  logic [3:0]  rw_kind;
  logic [2:0]  rw_line;
  logic [31:0] rw_stripe;
  logic [2:0]  rw_slot;
  logic [7:0]  rw_pass;

  assign sc_ev_ready = !sc_held;
  assign rw_ev_ready = !rw_held;

  always_ff @(posedge clk) begin
    if (sc_ev_valid & !sc_held) begin
      sc_kind   <= sc_ev_kind;
      sc_line   <= sc_ev_line;
      sc_count  <= sc_ev_count;
      sc_stripe <= sc_ev_stripe;
      sc_pass   <= sc_ev_pass;
      sc_slot   <= sc_ev_slot;
    end
    if (rw_ev_valid & !rw_held) begin
      rw_kind   <= rw_ev_kind;
      rw_line   <= rw_ev_line;
      rw_stripe <= rw_ev_stripe;
      rw_slot   <= rw_ev_slot;
      rw_pass   <= rw_ev_pass;
    end
  end

  // ARBITER
  // The two sources alternate when both are waiting.
  logic       writing;
  logic       write_second;
  logic       write_rewrite;
  logic [4:0] write_index;
  logic       prefer_rewrite;
  logic       pick_rewrite;
  logic       accept;
  logic       store;
  logic       write_done;

  assign pick_rewrite = rw_held & (prefer_rewrite | !sc_held);
  assign accept       = !writing & (sc_held | rw_held);
  assign store        = accept & !log_full;
  assign write_done   = writing & write_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sc_held        <= 1'b0;
      rw_held        <= 1'b0;
      writing        <= 1'b0;
      write_second   <= 1'b0;
      prefer_rewrite <= 1'b0;
    end else begin
      if (sc_ev_valid & !sc_held) begin
        sc_held <= 1'b1;
      end else if ((accept & log_full & !pick_rewrite) | (write_done & !write_rewrite)) begin
        sc_held <= 1'b0;
      end
      if (rw_ev_valid & !rw_held) begin
        rw_held <= 1'b1;
      end else if ((accept & log_full & pick_rewrite) | (write_done & write_rewrite)) begin
        rw_held <= 1'b0;
      end
      if (accept) begin
        prefer_rewrite <= !pick_rewrite;
      end
      if (store) begin
        writing      <= 1'b1;
        write_second <= 1'b0;
      end else if (writing) begin
        writing      <= !write_second;
        write_second <= !write_second;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      write_index   <= log_tail;
      write_rewrite <= pick_rewrite;
    end
  end

  logic [27:0] entry0;
  logic [27:0] entry1;

  always_comb begin
    if (write_rewrite) begin
      entry0 = {rw_kind, rw_line, 5'd0, rw_stripe[31:16]};
      entry1 = {rw_pass, rw_slot, 1'b0, rw_stripe[15:0]};
    end else begin
      entry0 = {sc_kind, sc_line, sc_count, sc_stripe[31:16]};
      entry1 = {sc_pass, sc_slot, 1'b0, sc_stripe[15:0]};
    end
  end

  // POINTERS
  // An accepted event takes its index at once, so COUNT includes it before both entries are written.
  logic [4:0] tail_next;

  assign log_full  = (log_count == 6'd32);
  assign tail_next = log_tail + {4'd0, store};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_head  <= 5'd0;
      log_tail  <= 5'd0;
      log_count <= 6'd0;
      dropped   <= 1'b0;
    end else begin
      log_tail <= tail_next;
      dropped  <= accept & log_full;
      // Writing HEAD sets COUNT from the distance to TAIL, so HEAD = TAIL empties the log
      if (head_we) begin
        log_head  <= head_wdata;
        log_count <= {1'b0, tail_next - head_wdata};
      end else begin
        log_count <= log_count + {5'd0, store};
      end
    end
  end

  // MEMORY PORT
  // Software accesses wait until both entries of an accepted event are written.
  logic        mem_ce;
  logic        mem_we;
  logic [5:0]  mem_addr;
  logic [27:0] mem_wdata;
  logic [27:0] mem_rdata;
  logic        read_pending;

  assign log_req_ready = !writing & !read_pending;

  always_comb begin
    if (writing) begin
      mem_ce    = 1'b1;
      mem_we    = 1'b1;
      mem_addr  = {write_index, write_second};
      mem_wdata = write_second ? entry1 : entry0;
    end else begin
      mem_ce    = log_req_valid & !read_pending;
      mem_we    = log_req_write;
      mem_addr  = log_req_addr;
      mem_wdata = log_req_wdata;
    end
  end

  sram_log u_macro (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .rdata (mem_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending  <= 1'b0;
      log_rsp_valid <= 1'b0;
    end else begin
      read_pending  <= log_req_valid & log_req_ready & !log_req_write;
      log_rsp_valid <= read_pending | (log_req_valid & log_req_ready & log_req_write);
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      log_rsp_rdata <= mem_rdata;
    end
  end

endmodule
