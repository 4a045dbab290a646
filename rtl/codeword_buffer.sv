// One lane's codeword buffer: receive writes, patch read-modify-writes and readout share one SRAM port.
module codeword_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // RECEIVE
  input  logic        wr_valid,
  input  logic [2:0]  wr_slot,
  input  logic [5:0]  wr_beat,
  input  logic [31:0] wr_data,

  // PATCHES
  input  logic        patch_valid,
  input  logic        patch_mark,
  input  logic [5:0]  patch_tag,
  input  logic [4:0]  patch_beat,
  input  logic [31:0] patch_mask,
  output logic        patch_ready,
  output logic        landed_valid,
  output logic [5:0]  landed_tag,

  // READOUT
  input  logic        rd_req_valid,
  input  logic [2:0]  rd_req_slot,
  input  logic        rd_req_half,
  input  logic [4:0]  rd_req_beat,
  output logic        rd_req_ready,
  output logic        rd_valid,
  output logic [31:0] rd_data
);

  // Entry 40 x slot + beat, with beat 0..39 over both codewords of the stripe.
  function automatic logic [7:0] entry(input logic [2:0] slot, input logic [5:0] beat);
    return {slot, 5'd0} + {2'd0, slot, 3'd0} + {2'd0, beat};
  endfunction

  function automatic logic [5:0] stripe_beat(input logic half, input logic [4:0] beat);
    return half ? {1'b0, beat} + 6'd20 : {1'b0, beat};
  endfunction

  typedef enum logic [1:0] {
    PATCH_IDLE,
    PATCH_ISSUE,
    PATCH_READ,
    PATCH_HOLD
  } patch_state_t;

  // RECEIVE REGISTER
  logic        write_valid;
  logic [2:0]  write_slot;
  logic [5:0]  write_beat;
  logic [31:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= wr_valid;
    end
    write_slot <= wr_slot;
    write_beat <= wr_beat;
    write_data <= wr_data;
  end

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

  // READOUT REQUESTS
  logic [1:0]  request_count;
  logic        request_write;
  logic        request_read;
  logic [2:0]  request_slot [2];
  logic        request_half [2];
  logic [4:0]  request_beat [2];
  logic        request_take;
  logic        request_push;

  assign rd_req_ready = (request_count != 2'd2);
  assign request_push = rd_req_valid && rd_req_ready;

  always_ff @(posedge clk) begin
    if (request_push) begin
      request_slot[request_write] <= rd_req_slot;
      request_half[request_write] <= rd_req_half;
      request_beat[request_write] <= rd_req_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_count <= '0;
      request_write <= 1'b0;
      request_read <= 1'b0;
    end else begin
      if (request_push) begin
        request_write <= !request_write;
      end
      if (request_take) begin
        request_read <= !request_read;
      end
      if (request_push && !request_take) begin
        request_count <= request_count + 1'b1;
      end else if (request_take && !request_push) begin
        request_count <= request_count - 1'b1;
      end
    end
  end

  // PORT ARBITRATION
  // Receive writes always win. A patch takes its entry address from the queue head, reads the entry,
  // holds the sum and writes it back before the next patch starts, so two patches of one entry never
  // overlap.
  patch_state_t patch_state;
  logic [2:0]   patch_slot;
  logic [5:0]   patch_beat_of_stripe;
  logic [31:0]  patch_sum;
  logic         patch_read;
  logic         patch_write;
  logic         marker_leave;
  logic         readout_issued;
  logic [7:0]   request_entry;
  logic         port_ce;
  logic         port_we;
  logic [7:0]   port_addr;
  logic [31:0]  port_wdata;
  logic [31:0]  port_rdata;

  assign request_entry = entry(request_slot[request_read],
                               stripe_beat(request_half[request_read], request_beat[request_read]));

  assign patch_read = !write_valid && (patch_state == PATCH_ISSUE);
  assign patch_write = !write_valid && (patch_state == PATCH_HOLD);
  assign marker_leave = head_valid && head_mark;
  assign head_pop = patch_write || marker_leave;
  assign request_take = !write_valid && !patch_read && !patch_write && (request_count != 2'd0);

  always_comb begin
    port_ce = write_valid || patch_read || patch_write || request_take;
    port_we = write_valid || patch_write;
    port_wdata = write_valid ? write_data : patch_sum;
    if (write_valid) begin
      port_addr = entry(write_slot, write_beat);
    end else if (patch_read || patch_write) begin
      port_addr = entry(patch_slot, patch_beat_of_stripe);
    end else begin
      port_addr = request_entry;
    end
  end

  sram_codeword u_sram (
    .clk   (clk),
    .ce    (port_ce),
    .we    (port_we),
    .addr  (port_addr),
    .wdata (port_wdata),
    .rdata (port_rdata)
  );

  // PATCH SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      patch_state <= PATCH_IDLE;
    end else begin
      case (patch_state)
        PATCH_IDLE: begin
          if (head_valid && !head_mark) begin
            patch_state <= PATCH_ISSUE;
          end
        end
        PATCH_ISSUE: begin
          if (patch_read) begin
            patch_state <= PATCH_READ;
          end
        end
        PATCH_READ: begin
          patch_state <= PATCH_HOLD;
        end
        default: begin
          if (patch_write) begin
            patch_state <= PATCH_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (patch_state == PATCH_IDLE) begin
      patch_slot <= head_tag[5:3];
      patch_beat_of_stripe <= stripe_beat(head_tag[0], head_beat);
    end
    if (patch_state == PATCH_READ) begin
      patch_sum <= port_rdata ^ head_mask;
    end
  end

  // LANDED MARKERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landed_valid <= 1'b0;
    end else begin
      landed_valid <= marker_leave;
    end
    landed_tag <= head_tag;
  end

  // READOUT DATA
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_issued <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      readout_issued <= request_take;
      rd_valid <= readout_issued;
    end
    rd_data <= port_rdata;
  end

endmodule
