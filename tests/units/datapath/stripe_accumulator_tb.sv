// Unit bench of stripe_accumulator: stream read-XOR-write, fold, back-to-back updates, residue readout.
module stripe_accumulator_tb;
  timeunit 1ps;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #470 clk = !clk;

  logic        scan_en = 1'b0;
  logic        in_valid = 1'b0;
  logic [2:0]  in_slot = '0;
  logic [5:0]  in_beat = '0;
  logic [63:0] in_data = '0;
  logic        fold_valid;
  logic [2:0]  fold_slot;
  logic [4:0]  fold_beat;
  logic [31:0] fold_data;
  logic        patch_valid = 1'b0;
  logic        patch_mark = 1'b0;
  logic [5:0]  patch_tag = '0;
  logic [4:0]  patch_beat = '0;
  logic [31:0] patch_mask = '0;
  logic        patch_ready;
  logic        landed_valid;
  logic [5:0]  landed_tag;
  logic        res_req_valid;
  logic [2:0]  res_req_slot;
  logic [4:0]  res_req_beat;
  logic        res_req_ready;
  logic        res_valid;
  logic [31:0] res_data;

  stripe_accumulator dut (.*);

  int errors = 0;
  int cycle = 0;
  logic [63:0] model [120];
  logic [63:0] stream_model [120];  // stream only, for the folds

  always @(posedge clk) cycle++;

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL %s at %0t", text, $time);
  endfunction

  function automatic logic [31:0] fold(input logic [63:0] value);
    return value[63:32] ^ value[31:0];
  endfunction

  // Consecutive updates of one entry, counted so that the test is known to reach them.
  int back_to_back = 0;
  always @(posedge clk) begin
    if (rst_n && (dut.op_old || dut.op_residue) && dut.forward) begin
      back_to_back++;
    end
  end

  // FOLD CHECK
  typedef struct packed {
    logic [2:0]  slot;
    logic [4:0]  beat;
    logic [31:0] data;
  } fold_t;
  fold_t fold_expect [$];
  int fold_seen = 0;

  always @(posedge clk) begin
    if (rst_n && fold_valid) begin
      fold_seen++;
      if (fold_expect.size() == 0) begin
        fail("unexpected fold");
      end else begin
        fold_t want;
        want = fold_expect.pop_front();
        if ({fold_slot, fold_beat, fold_data} != want) begin
          fail($sformatf("fold %0d/%0d %h, expected %0d/%0d %h", fold_slot, fold_beat, fold_data,
                         want.slot, want.beat, want.data));
        end
      end
    end
  end

  // STREAM
  // Beats 0..19 write, beats 20..39 add. Stripes may follow each other with no gap.
  task automatic stream_slot(input int slot, input int gap);
    for (int beat = 0; beat < 40; beat++) begin
      logic [63:0] data;
      int e;
      data = {$urandom, $urandom};
      e = 20 * slot + beat % 20;
      in_valid <= 1'b1;
      in_slot <= 3'(slot);
      in_beat <= 6'(beat);
      in_data <= data;
      if (beat < 20) begin
        model[e] = data;
        stream_model[e] = data;
      end else begin
        fold_t f;
        model[e] ^= data;
        stream_model[e] ^= data;
        f.slot = 3'(slot);
        f.beat = 5'(beat - 20);
        f.data = fold(stream_model[e]);
        fold_expect.push_back(f);
      end
      @(posedge clk);
    end
    in_valid <= 1'b0;
    repeat (gap) @(posedge clk);
  endtask

  // PATCHES
  typedef struct packed {
    logic        mark;
    logic [5:0]  tag;
    logic [4:0]  beat;
    logic [31:0] mask;
  } patch_t;
  patch_t send_queue [$];
  logic [5:0] marker_order [$];

  initial begin
    forever begin
      @(posedge clk);
      #1;
      patch_valid = 1'b0;
      if (patch_ready && send_queue.size() != 0) begin
        patch_t p;
        p = send_queue.pop_front();
        patch_valid = 1'b1;
        patch_mark = p.mark;
        patch_tag = p.tag;
        patch_beat = p.beat;
        patch_mask = p.mask;
        if (p.mark) begin
          marker_order.push_back(p.tag);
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
    if (line[1]) begin
      model[20 * slot + beat][63:32] ^= mask;
    end else begin
      model[20 * slot + beat][31:0] ^= mask;
    end
  endtask

  task automatic queue_marker(input int slot, input int line);
    patch_t p;
    p = '0;
    p.mark = 1'b1;
    p.tag = {3'(slot), 3'(line)};
    send_queue.push_back(p);
  endtask

  always @(posedge clk) begin
    if (rst_n && landed_valid) begin
      if (marker_order.size() == 0) begin
        fail("landed marker without a marker");
      end else if (landed_tag != marker_order.pop_front()) begin
        fail("markers landed out of order");
      end
    end
  end

  // RESIDUE READOUT
  logic [31:0] res_expect [$];
  int res_sent [$];
  int latency_min = 1000;

  always @(posedge clk) begin
    if (rst_n && res_valid) begin
      if (res_expect.size() == 0) begin
        fail("unexpected residue word");
      end else begin
        logic [31:0] want;
        int started;
        want = res_expect.pop_front();
        started = res_sent.pop_front();
        if (cycle - started < latency_min) begin
          latency_min = cycle - started;
        end
        if (res_data != want) begin
          fail($sformatf("residue %h, expected %h", res_data, want));
        end
      end
    end
  end

  // Requests are counted where the handshake is seen, at the clock edge.
  int res_slot = 0;
  int res_beat = 20;

  always @(posedge clk) begin
    if (rst_n && res_req_valid && res_req_ready) begin
      res_expect.push_back(fold(model[20 * res_slot + res_beat]));
      res_sent.push_back(cycle);
      res_beat++;
    end
    res_req_valid <= (res_beat < 20);
    res_req_slot <= 3'(res_slot);
    res_req_beat <= 5'(res_beat);
  end

  task automatic read_residue(input int slot);
    res_slot = slot;
    res_beat = 0;
    while (res_beat < 20) @(posedge clk);
  endtask

  task automatic wait_quiet();
    int quiet;
    quiet = 0;
    while (quiet < 20) begin
      @(posedge clk);
      if (send_queue.size() != 0 || res_expect.size() != 0 || dut.u_queue.count != 0) begin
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

    // Back-to-back stripes: beat 39 of one slot is followed at once by beat 0 of the next.
    stream_slot(0, 0);
    stream_slot(1, 0);
    stream_slot(2, 5);

    // A patch queued during the stream updates entry 19 in the cycle after the stream's last update of it,
    // and a second patch of the same entry follows in the next cycle.
    fork
      stream_slot(3, 0);
      begin
        repeat (30) @(posedge clk);
        queue_patch(3, 5, 19, $urandom);
        queue_patch(3, 7, 19, $urandom);
        queue_patch(3, 4, 19, $urandom);
        queue_marker(3, 5);
      end
    join
    wait_quiet();
    read_residue(3);
    wait_quiet();

    // A residue read of an entry in the cycle after a patch of it. Residue reads go ahead of patches,
    // so the request is raised only once the patch has started.
    queue_patch(1, 1, 0, $urandom);
    queue_marker(1, 1);
    @(posedge clk);
    while (!dut.patch_take) @(posedge clk);
    read_residue(1);
    wait_quiet();

    // Patches and residue reads while another stripe streams.
    fork
      stream_slot(4, 0);
      begin
        for (int b = 0; b < 20; b++) begin
          queue_patch(0, b % 4, b, $urandom);
        end
        queue_marker(0, 2);
        repeat (10) @(posedge clk);
        read_residue(2);
      end
    join
    wait_quiet();
    read_residue(0);
    read_residue(4);
    wait_quiet();

    if (fold_expect.size() != 0 || fold_seen != 100) begin
      fail($sformatf("%0d folds seen, %0d missing", fold_seen, fold_expect.size()));
    end
    if (back_to_back < 4) begin
      fail($sformatf("only %0d consecutive updates of one entry", back_to_back));
    end
    if (latency_min != 2) begin
      fail($sformatf("residue latency %0d, expected 2", latency_min));
    end
    if (marker_order.size() != 0) begin
      fail("marker never landed");
    end
    if (errors == 0) begin
      $display("stripe_accumulator: residue latency %0d cycles, %0d folds, %0d consecutive updates of one entry",
               latency_min, fold_seen, back_to_back);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
