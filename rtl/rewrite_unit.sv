// Line writes: codeword readout, parity re-check and the WRITE_LINE packet buffer.
module rewrite_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         por_rst_n,
  input  logic         scan_en,

  // JOBS
  input  logic         job_valid,
  output logic         job_ready,
  input  logic [2:0]   job_slot,
  input  logic [2:0]   job_line,
  input  logic [31:0]  job_stripe,
  input  logic         job_to_spare,
  input  logic [26:0]  job_spare,
  input  logic [1:0]   job_kind,
  input  logic [7:0]   job_pass,

  // READOUT
  output logic         rd_req_valid,
  output logic [1:0]   rd_req_lane,
  output logic [2:0]   rd_req_slot,
  output logic         rd_req_half,
  output logic [4:0]   rd_req_beat,
  input  logic         rd_req_ready,
  input  logic         rd_valid,
  input  logic [31:0]  rd_data,

  // PACKETS
  output logic         pkt_valid,
  output logic         pkt_header,
  output logic         pkt_last,
  output logic [127:0] pkt_data,
  output logic [2:0]   pkt_slot,
  input  logic         pkt_ready,
  input  logic         pkt_drop,
  output logic         packet_busy,

  // RESULTS
  output logic         job_result_valid,
  output logic [2:0]   job_result_slot,
  output logic [2:0]   job_result_line,
  output logic [1:0]   job_result_kind,
  output logic [1:0]   job_result_code,

  // COMPARE MISMATCH EVENT
  output logic         ev_valid,
  input  logic         ev_ready,
  output logic [3:0]   ev_kind,
  output logic [2:0]   ev_line,
  output logic [31:0]  ev_stripe,
  output logic [2:0]   ev_slot,
  output logic [7:0]   ev_pass
);

  localparam int JOB_DEPTH = 2;
  localparam logic [1:0] CODE_SENT = 2'd0;
  localparam logic [1:0] CODE_DROPPED = 2'd1;
  localparam logic [1:0] CODE_MISMATCH = 2'd2;

  typedef enum logic [2:0] {
    JOB_IDLE,
    JOB_READ,
    JOB_COMPARE,
    JOB_EVENT,
    JOB_SEND,
    JOB_RESULT
  } job_state_t;

  job_state_t  state;
  logic [1:0]  job_count;
  logic        packet_offer;
  logic        unit_clk;
  logic        clock_enable;

  // CLOCK GATE
  // The clock runs during either reset, so that the synchronous resets act, and while a packet is offered.
  assign clock_enable = !rst_n || !por_rst_n || job_valid || (job_count != 2'd0) || (state != JOB_IDLE)
                        || packet_offer;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // JOB QUEUE
  logic [2:0]  queue_slot [JOB_DEPTH];
  logic [2:0]  queue_line [JOB_DEPTH];
  logic [31:0] queue_stripe [JOB_DEPTH];
  logic        queue_to_spare [JOB_DEPTH];
  logic [26:0] queue_spare [JOB_DEPTH];
  logic [1:0]  queue_kind [JOB_DEPTH];
  logic [7:0]  queue_pass [JOB_DEPTH];
  logic        queue_write;
  logic        queue_read;
  logic        job_push;
  logic        job_pop;

  assign job_ready = (job_count != 2'(JOB_DEPTH));
  assign job_push = job_valid && job_ready;
  assign job_pop = (state == JOB_IDLE) && (job_count != 2'd0) && !packet_offer;

  always_ff @(posedge unit_clk) begin
    if (job_push) begin
      queue_slot[queue_write] <= job_slot;
      queue_line[queue_write] <= job_line;
      queue_stripe[queue_write] <= job_stripe;
      queue_to_spare[queue_write] <= job_to_spare;
      queue_spare[queue_write] <= job_spare;
      queue_kind[queue_write] <= job_kind;
      queue_pass[queue_write] <= job_pass;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      job_count <= '0;
    end else begin
      if (job_push) begin
        queue_write <= !queue_write;
      end
      if (job_pop) begin
        queue_read <= !queue_read;
      end
      if (job_push && !job_pop) begin
        job_count <= job_count + 1'b1;
      end else if (job_pop && !job_push) begin
        job_count <= job_count - 1'b1;
      end
    end
  end

  // LINE REGISTERS
  // Loaded only while no packet is offered, because they also form the header of the packet.
  logic [2:0]  line_slot;
  logic [2:0]  line_line;
  logic [31:0] line_stripe;
  logic        line_to_spare;
  logic [26:0] line_spare;
  logic [1:0]  line_kind;
  logic [7:0]  line_pass;

  always_ff @(posedge unit_clk) begin
    if (job_pop) begin
      line_slot <= queue_slot[queue_read];
      line_line <= queue_line[queue_read];
      line_stripe <= queue_stripe[queue_read];
      line_to_spare <= queue_to_spare[queue_read];
      line_spare <= queue_spare[queue_read];
      line_kind <= queue_kind[queue_read];
      line_pass <= queue_pass[queue_read];
    end
  end

  // READOUT
  logic [4:0]  request_beat;
  logic [4:0]  answer_beat;
  logic        answer_valid;
  logic [31:0] answer_data;
  logic        answers_done;

  assign rd_req_valid = (state == JOB_READ) && (request_beat != 5'd20);
  assign rd_req_lane = line_line[2:1];
  assign rd_req_slot = line_slot;
  assign rd_req_half = line_line[0];
  assign rd_req_beat = request_beat;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= rd_valid;
    end
    answer_data <= rd_data;
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n || job_pop) begin
      request_beat <= '0;
      answer_beat <= '0;
      answers_done <= 1'b0;
    end else begin
      if (rd_req_valid && rd_req_ready) begin
        request_beat <= request_beat + 1'b1;
      end
      if (answer_valid) begin
        answer_beat <= answer_beat + 1'b1;
        if (answer_beat == 5'd19) begin
          answers_done <= 1'b1;
        end
      end
    end
  end

  // RE-ENCODER
  // The encoder keeps its parity until the next line starts, so it is compared without a copy.
  logic        parity_valid;
  logic [79:0] parity;
  logic        parity_seen;

  bch_encoder u_encoder (
    .clk          (unit_clk),
    .rst_n        (rst_n),
    .in_valid     (answer_valid && (answer_beat <= 5'd17)),
    .in_first     (answer_beat == 5'd0),
    .in_beat      (answer_beat),
    .in_data      (answer_data),
    .parity_valid (parity_valid),
    .parity       (parity)
  );

  always_ff @(posedge unit_clk) begin
    if (!rst_n || job_pop) begin
      parity_seen <= 1'b0;
    end else if (parity_valid) begin
      parity_seen <= 1'b1;
    end
  end

  // PACKET BUFFER
  // Four columns of five words, column j holding words j, j + 4, ... j + 16 of the line. A column shifts
  // towards row 0 when the readout delivers one of its words and when a data beat is taken, so row 0 of
  // the four columns is always the next data beat. Each column has its own clock gate and no load mux.
  logic [3:0]        column_shift;
  logic [3:0]        column_clk;
  logic [3:0][31:0]  column_head;
  logic              data_taken;
  logic [79:0]       stored_parity;
  logic              mismatch;
  logic [127:0]      header;

  for (genvar j = 0; j < 4; j++) begin : g_column
    assign column_shift[j] = (answer_valid && (answer_beat[1:0] == 2'(j))) || data_taken;

    clock_gate u_column_gate (
      .clk         (clk),
      .enable      (column_shift[j]),
      .test_enable (scan_en),
      .gated_clk   (column_clk[j])
    );

    logic [31:0] row [5];

    always_ff @(posedge column_clk[j]) begin
      for (int r = 0; r < 4; r++) begin
        row[r] <= row[r + 1];
      end
      row[4] <= answer_data;
    end

    assign column_head[j] = row[0];

    // Once the line is in, words 17 to 19 sit in row 4 of columns 1 to 3
    if (j == 1) begin : g_parity_low
      assign stored_parity[15:0] = row[4][31:16];
    end
    if (j > 1) begin : g_parity_high
      assign stored_parity[32 * j - 17 -: 32] = row[4];
    end
  end

  assign mismatch = (parity != stored_parity);
  assign header = {pawnee_pkg::OP_WRITE_LINE, line_slot, 30'd0, line_to_spare ? line_spare : 27'd0, 24'd0,
                   line_to_spare, line_line, 4'd0, line_stripe};

  // PACKET SEQUENCE
  // A core reset clears the packet only while its header has not been taken, so a packet that has
  // started always ends with its checked data. The power-on reset clears it at once.
  logic [2:0] packet_beat;
  logic       packet_started;
  logic       packet_start;
  logic       header_taken;
  logic       packet_reset;
  logic       packet_done;
  logic       packet_dropped;

  assign header_taken = packet_offer && (packet_beat == 3'd0) && pkt_ready && !pkt_drop;
  assign packet_dropped = packet_offer && (packet_beat == 3'd0) && pkt_drop;
  assign packet_done = packet_offer && (packet_beat == 3'd5) && pkt_ready;
  assign packet_reset = !por_rst_n || (!rst_n && !packet_started && !header_taken);
  assign packet_start = (state == JOB_COMPARE) && !mismatch;

  always_ff @(posedge unit_clk) begin
    if (packet_reset) begin
      packet_offer <= 1'b0;
      packet_beat <= '0;
      packet_started <= 1'b0;
    end else if (packet_start) begin
      packet_offer <= 1'b1;
      packet_beat <= '0;
    end else if (packet_dropped) begin
      packet_offer <= 1'b0;
    end else if (packet_offer && pkt_ready) begin
      if (packet_beat == 3'd5) begin
        packet_offer <= 1'b0;
        packet_started <= 1'b0;
        packet_beat <= '0;
      end else begin
        packet_started <= 1'b1;
        packet_beat <= packet_beat + 1'b1;
      end
    end
  end

  assign pkt_valid = packet_offer;
  assign pkt_header = (packet_beat == 3'd0);
  assign pkt_last = (packet_beat == 3'd5);
  assign data_taken = packet_offer && pkt_ready && (packet_beat != 3'd0);
  assign pkt_data = (packet_beat == 3'd0) ? header : column_head;
  assign pkt_slot = line_slot;
  assign packet_busy = packet_offer;

  // JOB SEQUENCE
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      state <= JOB_IDLE;
      job_result_code <= CODE_SENT;
    end else begin
      case (state)
        JOB_IDLE: begin
          if (job_pop) begin
            state <= JOB_READ;
          end
        end
        JOB_READ: begin
          if (answers_done && parity_seen) begin
            state <= JOB_COMPARE;
          end
        end
        JOB_COMPARE: begin
          state <= mismatch ? JOB_EVENT : JOB_SEND;
        end
        JOB_EVENT: begin
          if (ev_ready) begin
            state <= JOB_RESULT;
            job_result_code <= CODE_MISMATCH;
          end
        end
        JOB_SEND: begin
          if (packet_done) begin
            state <= JOB_RESULT;
            job_result_code <= CODE_SENT;
          end else if (packet_dropped) begin
            state <= JOB_RESULT;
            job_result_code <= CODE_DROPPED;
          end
        end
        default: begin
          state <= JOB_IDLE;
        end
      endcase
    end
  end

  // RESULT AND EVENT
  assign job_result_valid = (state == JOB_RESULT);
  assign job_result_slot = line_slot;
  assign job_result_line = line_line;
  assign job_result_kind = line_kind;

  assign ev_valid = (state == JOB_EVENT);
  assign ev_kind = pawnee_pkg::EV_COMPARE_MISMATCH;
  assign ev_line = line_line;
  assign ev_stripe = line_stripe;
  assign ev_slot = line_slot;
  assign ev_pass = line_pass;

endmodule
