// Unit bench of codeword_buffer: receive priority, patch landing order, readout.
module codeword_buffer_tb;
  timeunit 1ps;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #470 clk = !clk;

  logic        scan_en = 1'b0;
  logic        wr_valid = 1'b0;
  logic [2:0]  wr_slot = '0;
  logic [5:0]  wr_beat = '0;
  logic [31:0] wr_data = '0;
  logic        patch_valid = 1'b0;
  logic        patch_mark = 1'b0;
  logic [5:0]  patch_tag = '0;
  logic [4:0]  patch_beat = '0;
  logic [31:0] patch_mask = '0;
  logic        patch_ready;
  logic        landed_valid;
  logic [5:0]  landed_tag;
  logic        rd_req_valid = 1'b0;
  logic [2:0]  rd_req_slot = '0;
  logic        rd_req_half = 1'b0;
  logic [4:0]  rd_req_beat = '0;
  logic        rd_req_ready;
  logic        rd_valid;
  logic [31:0] rd_data;

  codeword_buffer dut (.*);

  int errors = 0;
  logic [31:0] model [256];

  function automatic int entry(input int slot, input int half, input int beat);
    return 40 * slot + 20 * half + beat;
  endfunction

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL %s at %0t", text, $time);
  endfunction

  // RECEIVE PRIORITY
  // Every receive word must reach the SRAM in the cycle after it is presented.
  logic        expect_write = 1'b0;
  logic [7:0]  expect_addr;
  logic [31:0] expect_data;
  always @(posedge clk) begin
    if (rst_n && expect_write) begin
      if (!(dut.u_sram.ce && dut.u_sram.we && dut.u_sram.addr == expect_addr && dut.u_sram.wdata == expect_data)) begin
        fail($sformatf("receive write of entry %0d delayed", expect_addr));
      end
    end
    expect_write <= wr_valid;
    expect_addr <= 8'(40 * wr_slot + wr_beat);
    expect_data <= wr_data;
  end

  // A patch write held back by a receive write, counted so that the test is known to reach it.
  int held_writes = 0;
  always @(posedge clk) begin
    if (rst_n && dut.patch_state == 2'd3 && dut.write_valid) begin
      held_writes++;
    end
  end

  // RECEIVE STREAM
  // Full rate: 40 beats in every 53 cycles, either in one burst or spread as the 800 MHz beats arrive
  // (about three cycles in four), which leaves single idle cycles between receive writes.
  task automatic receive_slot(input int slot, input int gap, input bit spread = 1'b0);
    for (int beat = 0; beat < 40; beat++) begin
      logic [31:0] data;
      data = $urandom;
      wr_valid <= 1'b1;
      wr_slot <= 3'(slot);
      wr_beat <= 6'(beat);
      wr_data <= data;
      model[40 * slot + beat] = data;
      @(posedge clk);
      if (spread && beat % 3 == 2) begin
        wr_valid <= 1'b0;
        @(posedge clk);
      end
    end
    wr_valid <= 1'b0;
    repeat (gap) @(posedge clk);
  endtask

  // PATCH SENDER
  // As at the top, the sender sends a patch on patch_ready registered once more, and a marker at once.
  typedef struct packed {
    logic       mark;
    logic [5:0] tag;
    logic [4:0] beat;
    logic [31:0] mask;
  } patch_t;

  patch_t send_queue [$];
  patch_t sent [$];
  logic [5:0] marker_order [$];
  logic ready_late = 1'b0;
  int queue_peak = 0;

  always @(posedge clk) begin
    ready_late <= patch_ready;
    if (dut.u_queue.count > queue_peak) begin
      queue_peak = dut.u_queue.count;
    end
    if (dut.u_queue.count > 10) begin
      fail("patch queue overflow");
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      #1;
      patch_valid = 1'b0;
      if (send_queue.size() != 0 && (ready_late || send_queue[0].mark)) begin
        patch_t p;
        p = send_queue.pop_front();
        patch_valid = 1'b1;
        patch_mark = p.mark;
        patch_tag = p.tag;
        patch_beat = p.beat;
        patch_mask = p.mask;
        sent.push_back(p);
        if (p.mark) begin
          marker_order.push_back(p.tag);
        end
      end
    end
  end

  // LANDING CHECK
  // When a marker lands, every patch queued before it must be in the SRAM.
  logic [31:0] landed_model [256];
  always @(posedge clk) begin
    if (rst_n && landed_valid) begin
      logic [5:0] want;
      if (marker_order.size() == 0) begin
        fail("landed marker without a marker");
      end else begin
        want = marker_order.pop_front();
        if (landed_tag != want) begin
          fail($sformatf("marker %h landed, expected %h", landed_tag, want));
        end
      end
      while (sent.size() != 0) begin
        patch_t p;
        p = sent.pop_front();
        if (p.mark) begin
          break;
        end
        if (dut.u_sram.u_macro.memory[entry(p.tag[5:3], p.tag[0], p.beat)] != model[entry(p.tag[5:3], p.tag[0], p.beat)]) begin
          fail($sformatf("patch of tag %h beat %0d not landed before its marker", p.tag, p.beat));
        end
      end
    end
  end

  task automatic queue_patch(input int slot, input int line, input int beat, input logic [31:0] mask);
    patch_t p;
    p.mark = 1'b0;
    p.tag = {3'(slot), 3'(line)};
    p.beat = 5'(beat);
    p.mask = mask;
    send_queue.push_back(p);
    model[entry(slot, line % 2, beat)] ^= mask;
  endtask

  task automatic queue_marker(input int slot, input int line);
    patch_t p;
    p.mark = 1'b1;
    p.tag = {3'(slot), 3'(line)};
    p.beat = '0;
    p.mask = $urandom;
    send_queue.push_back(p);
  endtask

  // READOUT
  int latency_min = 1000;
  logic [31:0] read_expect [$];
  int read_sent [$];
  int cycle = 0;
  always @(posedge clk) cycle++;

  always @(posedge clk) begin
    if (rst_n && rd_valid) begin
      if (read_expect.size() == 0) begin
        fail("unexpected readout data");
      end else begin
        logic [31:0] want;
        int started;
        want = read_expect.pop_front();
        started = read_sent.pop_front();
        if (cycle - started < latency_min) begin
          latency_min = cycle - started;
        end
        if (rd_data != want) begin
          fail($sformatf("readout %h, expected %h", rd_data, want));
        end
      end
    end
  end

  task automatic read_line(input int slot, input int half);
    for (int beat = 0; beat < 20; beat++) begin
      rd_req_valid <= 1'b1;
      rd_req_slot <= 3'(slot);
      rd_req_half <= half[0];
      rd_req_beat <= 5'(beat);
      @(posedge clk);
      while (!rd_req_ready) @(posedge clk);
      read_expect.push_back(model[entry(slot, half, beat)]);
      read_sent.push_back(cycle);
    end
    rd_req_valid <= 1'b0;
  endtask

  task automatic wait_quiet();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      if (send_queue.size() != 0 || read_expect.size() != 0 || dut.u_queue.count != 0) begin
        quiet = 0;
      end else begin
        quiet++;
      end
    end
  endtask

  initial begin
    repeat (20000) @(posedge clk);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // Slots 0 and 1 arrive; slot 0 is patched (eight beats of line 1, then line 0) while slot 2 streams.
    receive_slot(0, 13);
    receive_slot(1, 13);
    for (int b = 0; b < 8; b++) begin
      queue_patch(0, 1, 2 * b + 1, $urandom);
    end
    queue_marker(0, 1);
    queue_patch(0, 0, 19, $urandom);
    queue_patch(0, 0, 19, $urandom);
    queue_marker(0, 0);
    receive_slot(2, 13);
    receive_slot(3, 13);
    wait_quiet();

    // Patches of slot 2 while slot 3 arrives again at the rate of the media, so that receive writes
    // fall between the read and the write of a patch.
    for (int b = 0; b < 8; b++) begin
      queue_patch(2, 0, 3 * b, $urandom);
    end
    queue_marker(2, 0);
    for (int b = 0; b < 6; b++) begin
      queue_patch(2, 1, 19 - b, $urandom);
    end
    queue_marker(2, 1);
    receive_slot(3, 13, 1'b1);
    receive_slot(5, 13, 1'b1);
    wait_quiet();
    read_line(2, 0);
    read_line(2, 1);
    wait_quiet();
    if (queue_peak < 8) begin
      fail($sformatf("patch queue peaked at %0d, the stream did not hold it", queue_peak));
    end

    // Readout of both lines of slot 0 after the markers, then while slot 4 streams at full rate.
    read_line(0, 1);
    read_line(0, 0);
    wait_quiet();
    fork
      begin
        receive_slot(4, 13);
        receive_slot(5, 13);
      end
      begin
        repeat (5) @(posedge clk);
        read_line(1, 0);
        for (int b = 0; b < 20; b++) begin
          queue_patch(1, 3, b, $urandom);
        end
        queue_marker(1, 3);
      end
    join
    wait_quiet();
    read_line(1, 1);
    read_line(1, 0);
    wait_quiet();

    if (held_writes == 0) begin
      fail("no patch write was held back by a receive write");
    end
    if (latency_min != 3) begin
      fail($sformatf("readout latency %0d, expected 3", latency_min));
    end
    if (marker_order.size() != 0) begin
      fail("marker never landed");
    end
    if (errors == 0) begin
      $display("codeword_buffer: readout latency %0d cycles, patch queue peak %0d, %0d patch writes held back",
               latency_min, queue_peak, held_writes);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
