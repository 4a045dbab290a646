// Unit bench of rewrite_unit: packet format, compare mismatch, drop at commit, deferred and power-on reset.
module rewrite_unit_tb;
  timeunit 1ps;
  timeprecision 1ps;

  logic clk = 1'b0;
  always #470 clk = !clk;

  logic         rst_n = 1'b0;
  logic         por_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         job_valid = 1'b0;
  logic         job_ready;
  logic [2:0]   job_slot = '0;
  logic [2:0]   job_line = '0;
  logic [31:0]  job_stripe = '0;
  logic         job_to_spare = 1'b0;
  logic [26:0]  job_spare = '0;
  logic [1:0]   job_kind = '0;
  logic [7:0]   job_pass = '0;
  logic         rd_req_valid;
  logic [1:0]   rd_req_lane;
  logic [2:0]   rd_req_slot;
  logic         rd_req_half;
  logic [4:0]   rd_req_beat;
  logic         rd_req_ready = 1'b0;
  logic         rd_valid = 1'b0;
  logic [31:0]  rd_data = '0;
  logic         pkt_valid;
  logic         pkt_header;
  logic         pkt_last;
  logic [127:0] pkt_data;
  logic [2:0]   pkt_slot;
  logic         pkt_ready = 1'b0;
  logic         pkt_drop = 1'b0;
  logic         packet_busy;
  logic         job_result_valid;
  logic [2:0]   job_result_slot;
  logic [2:0]   job_result_line;
  logic [1:0]   job_result_kind;
  logic [1:0]   job_result_code;
  logic         ev_valid;
  logic         ev_ready = 1'b0;
  logic [3:0]   ev_kind;
  logic [2:0]   ev_line;
  logic [31:0]  ev_stripe;
  logic [2:0]   ev_slot;
  logic [7:0]   ev_pass;

  rewrite_unit dut (.*);

  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle++;

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL %s at %0t", text, $time);
  endfunction

  // CODEWORDS
  // Valid codewords from the reference model's encoder vectors, one per lane, slot and half.
  logic [723:0] vectors [64];
  logic [639:0] memory [4][6][2];

  function automatic logic [639:0] valid_codeword(input int n);
    if (vectors[n][723:720] != 4'h1) begin
      fail($sformatf("encoder vector %0d is not in the expected format", n));
    end
    return {vectors[n][719:640], vectors[n][559:0]};
  endfunction

  // READOUT RESPONDER
  // In-order answers 3 to 6 cycles after each request, with random request stalls. Every input of the unit
  // changes 1 ps after the clock edge, because a gated clock edge can otherwise see the new value in Verilator.
  typedef struct {
    int due;
    logic [31:0] data;
  } answer_t;
  answer_t answers [$];
  int requests_taken = 0;
  int answers_given = 0;
  int last_due = 0;

  always @(posedge clk) begin
    if (rd_req_valid && rd_req_ready) begin
      answer_t a;
      a.due = (cycle + 3 + $urandom_range(3, 0) > last_due) ? cycle + 3 + $urandom_range(3, 0) : last_due + 1;
      last_due = a.due;
      a.data = memory[rd_req_lane][rd_req_slot][rd_req_half][32 * rd_req_beat +: 32];
      answers.push_back(a);
      requests_taken++;
    end
    rd_req_ready <= #1 ($urandom_range(4, 0) != 0);
    rd_valid <= #1 1'b0;
    if (answers.size() != 0 && answers[0].due <= cycle + 1) begin
      answer_t a;
      a = answers.pop_front();
      rd_valid <= #1 1'b1;
      rd_data <= #1 a.data;
      answers_given++;
    end
  end

  // PACKET CHECK
  // Beats are compared with the expected packet of the job at the head of the list.
  typedef struct {
    logic [2:0]   slot;
    logic [2:0]   line;
    logic [31:0]  stripe;
    logic         to_spare;
    logic [26:0]  spare;
    logic [1:0]   kind;
    logic [1:0]   code;
    logic [7:0]   pass;
  } job_t;
  job_t jobs [$];
  job_t results [$];
  int beat_index = 0;
  int packets_sent = 0;
  int drop_next = 0;
  logic ready_random = 1'b1;
  logic hold_ready = 1'b0;
  int ev_wait = 0;
  int events = 0;

  function automatic logic [127:0] header_of(input job_t j);
    logic [127:0] h;
    h = '0;
    h[127:124] = 4'h2;
    h[123:121] = j.slot;
    h[90:64] = j.to_spare ? j.spare : 27'd0;
    h[39] = j.to_spare;
    h[38:36] = j.line;
    h[31:0] = j.stripe;
    return h;
  endfunction

  always @(posedge clk) begin
    if (por_rst_n && pkt_valid) begin
      job_t j;
      logic [639:0] line;
      if (jobs.size() == 0) begin
        fail("packet without a job");
      end else begin
        j = jobs[0];
        line = memory[j.line / 2][j.slot][j.line % 2];
        if (j.code == 2'd2) begin
          fail("packet offered for a line whose parity does not match");
        end
        if (pkt_header != (beat_index == 0) || pkt_last != (beat_index == 5) || pkt_slot != j.slot) begin
          fail($sformatf("beat %0d flags header %b last %b slot %0d", beat_index, pkt_header, pkt_last, pkt_slot));
        end
        if (beat_index == 0 && pkt_data != header_of(j)) begin
          fail($sformatf("header %h, expected %h", pkt_data, header_of(j)));
        end
        if (beat_index > 0 && pkt_data != line[128 * (beat_index - 1) +: 128]) begin
          fail($sformatf("data beat %0d %h, expected %h", beat_index - 1, pkt_data, line[128 * (beat_index - 1) +: 128]));
        end
        if (beat_index == 0 && answers_given != requests_taken) begin
          fail("header offered before the whole line was read");
        end
        if (pkt_drop) begin
          beat_index = 0;
        end else if (pkt_ready) begin
          beat_index = (beat_index == 5) ? 0 : beat_index + 1;
          if (beat_index == 0) begin
            packets_sent++;
          end
        end
      end
    end
    // A header to be dropped is never taken: ready stays low until the drop.
    pkt_drop <= #1 1'b0;
    pkt_ready <= #1 !hold_ready && (drop_next == 0) && (ready_random ? ($urandom_range(2, 0) != 0) : 1'b1);
    if (pkt_valid && pkt_header && !pkt_drop && drop_next != 0) begin
      drop_next--;
      pkt_drop <= #1 1'b1;
    end
  end

  // RESULTS AND EVENTS
  always @(posedge clk) begin
    ev_ready <= #1 1'b0;
    if (ev_valid) begin
      ev_wait++;
      ev_ready <= #1 (ev_wait > 3);
    end else begin
      ev_wait = 0;
    end
    if (rst_n && job_result_valid) begin
      if (jobs.size() == 0) begin
        fail("result without a job");
      end else begin
        job_t j;
        j = jobs.pop_front();
        if (job_result_slot != j.slot || job_result_line != j.line || job_result_kind != j.kind
            || job_result_code != j.code) begin
          fail($sformatf("result slot %0d line %0d kind %0d code %0d, expected %0d %0d %0d %0d", job_result_slot,
                         job_result_line, job_result_kind, job_result_code, j.slot, j.line, j.kind, j.code));
        end
        results.push_back(j);
      end
    end
    if (rst_n && ev_valid && ev_ready) begin
      events++;
      if (jobs.size() == 0 || jobs[0].code != 2'd2) begin
        fail("unexpected compare-mismatch event");
      end else if (ev_kind != 4'd8 || ev_line != jobs[0].line || ev_stripe != jobs[0].stripe || ev_slot != jobs[0].slot
                   || ev_pass != jobs[0].pass) begin
        fail("compare-mismatch event fields");
      end
    end
  end

  task automatic send_job(input int slot, input int line, input logic [31:0] stripe, input logic to_spare,
                          input logic [26:0] spare, input int kind, input int code);
    job_t j;
    j.slot = 3'(slot);
    j.line = 3'(line);
    j.stripe = stripe;
    j.to_spare = to_spare;
    j.spare = spare;
    j.kind = 2'(kind);
    j.code = 2'(code);
    j.pass = 8'(stripe ^ (stripe >> 8));
    jobs.push_back(j);
    job_valid <= #1 1'b1;
    job_slot <= #1 j.slot;
    job_line <= #1 j.line;
    job_stripe <= #1 stripe;
    job_to_spare <= #1 to_spare;
    job_spare <= #1 spare;
    job_kind <= #1 j.kind;
    job_pass <= #1 j.pass;
    @(posedge clk);
    while (!job_ready) @(posedge clk);
    job_valid <= #1 1'b0;
  endtask

  task automatic wait_results(input int count);
    int guard;
    guard = 0;
    while (results.size() < count && guard < 3000) begin
      @(posedge clk);
      guard++;
    end
    if (results.size() < count) begin
      fail($sformatf("%0d results of %0d", results.size(), count));
    end
  endtask

  // CLOCK GATE
  int gated_edges = 0;
  always @(posedge dut.unit_clk) gated_edges++;

  initial begin
    repeat (30000) @(posedge clk);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int n;
    int stalled_beat;
    $readmemh("tests/cases/bch/encoder.hex", vectors);
    n = 4;
    for (int lane = 0; lane < 4; lane++) begin
      for (int slot = 0; slot < 6; slot++) begin
        for (int half = 0; half < 2; half++) begin
          memory[lane][slot][half] = valid_codeword(n);
          n++;
        end
      end
    end

    // Power-up: both resets low from the start, whatever the flops held.
    repeat (4) @(posedge clk);
    #1;
    if (pkt_valid || packet_busy) begin
      fail("packet offered after power-on reset");
    end
    por_rst_n <= #1 1'b1;
    rst_n <= #1 1'b1;
    repeat (3) @(posedge clk);

    // Drift rewrite, retirement copy to a spare, rebuild, with random ready on the command side.
    send_job(2, 5, 32'h1234_5678, 1'b0, 27'h5a5_a5a5, 0, 0);
    send_job(0, 0, 32'hdead_beef, 1'b1, 27'h5a5_a5a5, 2, 0);
    send_job(5, 7, 32'h0102_0304, 1'b0, 27'd0, 1, 0);
    send_job(3, 2, 32'h8000_0001, 1'b0, 27'd0, 0, 0);
    send_job(4, 6, 32'h7fff_fffe, 1'b1, 27'h000_0001, 2, 0);
    wait_results(5);

    // Compare mismatch: a parity bit, then a data bit, flipped in the buffer.
    memory[1][4][1][600] ^= 1'b1;
    send_job(4, 3, 32'hcafe_0003, 1'b0, 27'd0, 0, 2);
    wait_results(6);
    memory[1][4][1][600] ^= 1'b1;
    memory[2][1][0][17] ^= 1'b1;
    send_job(1, 4, 32'hcafe_0004, 1'b0, 27'd0, 1, 2);
    wait_results(7);
    memory[2][1][0][17] ^= 1'b1;

    // Dropped at commit.
    drop_next = 1;
    send_job(1, 1, 32'h0000_0011, 1'b0, 27'd0, 0, 1);
    wait_results(8);

    // The clock stops while the unit is idle.
    repeat (5) @(posedge clk);
    gated_edges = 0;
    repeat (50) @(posedge clk);
    if (gated_edges != 0) begin
      fail($sformatf("gated clock ran %0d cycles while idle", gated_edges));
    end

    // Core reset during a stalled packet: the packet ends with its data and no result follows.
    ready_random = 1'b0;
    send_job(3, 5, 32'h0bad_0005, 1'b0, 27'd0, 0, 0);
    send_job(0, 1, 32'h0bad_0006, 1'b0, 27'd0, 0, 0);
    while (!(pkt_valid && beat_index == 3)) @(posedge clk);
    hold_ready = 1'b1;
    repeat (3) @(posedge clk);
    rst_n <= #1 1'b0;
    repeat (10) @(posedge clk);
    #1;
    if (!pkt_valid || !packet_busy) begin
      fail("started packet withdrawn by the core reset");
    end
    stalled_beat = beat_index;
    rst_n <= #1 1'b1;
    repeat (5) @(posedge clk);
    #1;
    if (!pkt_valid || !packet_busy || beat_index != stalled_beat) begin
      fail("started packet lost or moved on after the core reset ended");
    end
    hold_ready = 1'b0;
    while (pkt_valid) @(posedge clk);
    if (packets_sent != 6 || beat_index != 0) begin
      fail($sformatf("%0d packets sent, beat %0d", packets_sent, beat_index));
    end
    repeat (20) @(posedge clk);
    if (pkt_valid || results.size() != 8) begin
      fail("packet or result after the core reset");
    end
    jobs.delete();

    // Core reset while a header is offered but not taken: the packet is withdrawn.
    hold_ready = 1'b1;
    send_job(2, 2, 32'h0bad_0007, 1'b0, 27'd0, 0, 0);
    while (!pkt_valid) @(posedge clk);
    repeat (2) @(posedge clk);
    rst_n <= #1 1'b0;
    @(posedge clk);
    #1;
    if (pkt_valid || packet_busy) begin
      fail("unstarted packet kept through the core reset");
    end
    rst_n <= #1 1'b1;
    hold_ready = 1'b0;
    jobs.delete();
    repeat (5) @(posedge clk);

    // Power-on reset during a stalled, started packet clears it at once.
    send_job(5, 0, 32'h0bad_0008, 1'b0, 27'd0, 0, 0);
    while (!(pkt_valid && beat_index == 2)) @(posedge clk);
    hold_ready = 1'b1;
    repeat (2) @(posedge clk);
    por_rst_n <= #1 1'b0;
    rst_n <= #1 1'b0;
    @(posedge clk);
    #1;
    if (pkt_valid || packet_busy) begin
      fail("power-on reset left the packet");
    end
    jobs.delete();
    beat_index = 0;
    repeat (3) @(posedge clk);
    por_rst_n <= #1 1'b1;
    rst_n <= #1 1'b1;
    hold_ready = 1'b0;
    ready_random = 1'b1;
    repeat (3) @(posedge clk);

    // Normal work after the resets, with the queue filled.
    results.delete();
    for (int i = 0; i < 6; i++) begin
      send_job(i, (3 * i) % 8, 32'h4000_0000 + i, i[0], 27'(i), i % 3, 0);
    end
    wait_results(6);

    if (events != 2) begin
      fail($sformatf("%0d compare-mismatch events, expected 2", events));
    end
    if (errors == 0) begin
      $display("rewrite_unit: %0d packets checked, %0d compare-mismatch events", packets_sent, events);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
