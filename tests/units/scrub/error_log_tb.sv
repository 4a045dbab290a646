// Unit testbench of the error log: two sources, entry formats, full log, head writes and indirect access.
`timescale 1ns / 1ps

module error_log_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.5 clk = !clk;

  int errors = 0;
  string test_name;

  task automatic fail(input string what);
    errors++;
    $display("ERROR %0d: %s", errors, what);
  endtask

  logic        sc_ev_valid = 1'b0;
  logic        sc_ev_ready;
  logic [3:0]  sc_ev_kind = '0;
  logic [2:0]  sc_ev_line = '0;
  logic [4:0]  sc_ev_count = '0;
  logic [31:0] sc_ev_stripe = '0;
  logic [7:0]  sc_ev_pass = '0;
  logic [2:0]  sc_ev_slot = '0;
  logic        rw_ev_valid = 1'b0;
  logic        rw_ev_ready;
  logic [3:0]  rw_ev_kind = '0;
  logic [2:0]  rw_ev_line = '0;
  logic [31:0] rw_ev_stripe = '0;
  logic [2:0]  rw_ev_slot = '0;
  logic [7:0]  rw_ev_pass = '0;
  logic        log_req_valid = 1'b0;
  logic        log_req_ready;
  logic        log_req_write = 1'b0;
  logic [5:0]  log_req_addr = '0;
  logic [27:0] log_req_wdata = '0;
  logic        log_rsp_valid;
  logic [27:0] log_rsp_rdata;
  logic        head_we = 1'b0;
  logic [4:0]  head_wdata = '0;
  logic [4:0]  log_head;
  logic [4:0]  log_tail;
  logic [5:0]  log_count;
  logic        log_full;
  logic        dropped;

  error_log dut (.*);

  // SOURCES
  // Each source offers numbered events; the bench records the order in which they are taken.
  typedef struct {
    logic [27:0] entry0;
    logic [27:0] entry1;
  } stored_t;

  stored_t sc_q[$];   // taken from each source, in order, not yet found in the log
  stored_t rw_q[$];
  int taken = 0;
  int sc_sent = 0;
  int rw_sent = 0;
  int sc_goal = 0;
  int rw_goal = 0;
  int drops = 0;
  int last_source = -1;
  int alternations = 0;

  function automatic logic [31:0] sc_stripe(input int n);
    return 32'hA500_0000 | 32'(n * 7919);
  endfunction

  function automatic logic [31:0] rw_stripe(input int n);
    return 32'h5A00_0000 | 32'(n * 104729);
  endfunction

  always @(posedge clk) begin
    if (sc_ev_valid & sc_ev_ready) begin
      sc_q.push_back('{ {sc_ev_kind, sc_ev_line, sc_ev_count, sc_ev_stripe[31:16]},
                        {sc_ev_pass, sc_ev_slot, 1'b0, sc_ev_stripe[15:0]} });
      taken++;
      sc_sent++;
    end
    if (rw_ev_valid & rw_ev_ready) begin
      rw_q.push_back('{ {rw_ev_kind, rw_ev_line, 5'd0, rw_ev_stripe[31:16]},
                        {rw_ev_pass, rw_ev_slot, 1'b0, rw_ev_stripe[15:0]} });
      taken++;
      rw_sent++;
    end
    if (dropped) drops++;
    sc_ev_valid  <= (sc_sent < sc_goal);
    sc_ev_kind   <= 4'(1 + sc_sent % 12);
    sc_ev_line   <= 3'(sc_sent);
    sc_ev_count  <= 5'(sc_sent);
    sc_ev_stripe <= sc_stripe(sc_sent);
    sc_ev_pass   <= 8'(sc_sent);
    sc_ev_slot   <= 3'(sc_sent % 6);
    rw_ev_valid  <= (rw_sent < rw_goal);
    rw_ev_kind   <= 4'd8;
    rw_ev_line   <= 3'(rw_sent);
    rw_ev_stripe <= rw_stripe(rw_sent);
    rw_ev_slot   <= 3'(rw_sent % 6);
    rw_ev_pass   <= 8'(255 - rw_sent);
  end

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic log_access(input logic write, input logic [5:0] addr, input logic [27:0] wdata,
                            output logic [27:0] rdata);
    @(negedge clk);
    log_req_valid = 1'b1;
    log_req_write = write;
    log_req_addr  = addr;
    log_req_wdata = wdata;
    while (!log_req_ready) @(negedge clk);
    @(negedge clk);
    log_req_valid = 1'b0;
    while (!log_rsp_valid) @(negedge clk);
    rdata = log_rsp_rdata;
  endtask

  task automatic write_head(input logic [4:0] head);
    @(posedge clk);
    head_we    <= 1'b1;
    head_wdata <= head;
    @(posedge clk);
    head_we <= 1'b0;
    @(posedge clk);
  endtask

  // The log must hold each source's events in their order, interleaved
  task automatic check_entries(input int n, input logic [4:0] first_index);
    logic [27:0] r0;
    logic [27:0] r1;
    for (int e = 0; e < n; e++) begin
      logic [4:0] index = first_index + 5'(e);
      log_access(1'b0, {index, 1'b0}, 28'd0, r0);
      log_access(1'b0, {index, 1'b1}, 28'd0, r1);
      if ((sc_q.size() > 0) && (sc_q[0].entry0 == r0) && (sc_q[0].entry1 == r1)) begin
        void'(sc_q.pop_front());
        if (last_source == 1) alternations++;
        last_source = 0;
      end else if ((rw_q.size() > 0) && (rw_q[0].entry0 == r0) && (rw_q[0].entry1 == r1)) begin
        void'(rw_q.pop_front());
        if (last_source == 0) alternations++;
        last_source = 1;
      end else begin
        fail($sformatf("entry pair %0d = %h %h is not the next event of either source", index, r0, r1));
      end
    end
  endtask

  task automatic test_full();
    logic [27:0] r;
    // both sources at once, more than the log holds
    sc_goal = 26;
    rw_goal = 14;
    wait_cycles(200);
    if (taken != 40) fail($sformatf("%0d events taken, expected 40", taken));
    if (drops != 8) fail($sformatf("%0d events dropped, expected 8", drops));
    if (!log_full || (log_count != 6'd32)) fail("log not full with 32 events");
    check_entries(32, 5'd0);
    if (alternations < 20) fail("sources did not alternate");
    // the 8 dropped events are the last of both sources
    if (sc_q.size() + rw_q.size() != 8) fail("dropped events are not the latest");
    sc_q.delete();
    rw_q.delete();

    // software reads 10 events
    write_head(5'd10);
    if (log_count != 6'd22) fail($sformatf("COUNT %0d after reading 10", log_count));
    if (log_full) fail("still full after reading");
    sc_goal = 34;
    wait_cycles(60);
    if (log_count != 6'd30) fail($sformatf("COUNT %0d after 8 more", log_count));
    if (log_tail != 5'd8) fail($sformatf("TAIL %0d after wrapping", log_tail));
    check_entries(8, 5'd0);

    // HEAD = TAIL empties the log
    write_head(log_tail);
    if (log_count != 6'd0) fail("COUNT not zero with HEAD = TAIL");

    // software write of an entry
    log_access(1'b1, 6'd63, 28'h0ABCDEF, r);
    log_access(1'b0, 6'd63, 28'd0, r);
    if (r != 28'h0ABCDEF) fail("indirect write not read back");

    // accesses while events arrive
    sc_goal = 44;
    rw_goal = 20;
    fork
      begin
        for (int k = 0; k < 10; k++) log_access(1'b0, 6'(k), 28'd0, r);
      end
      wait_cycles(80);
    join
    check_entries(16, 5'd8);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "full";
    wait_cycles(3);
    rst_n <= 1'b1;
    wait_cycles(2);
    if (test_name == "full") test_full();
    else fail({"unknown test ", test_name});
    $display("SUMMARY taken %0d drops %0d alternations %0d count %0d tail %0d", taken, drops, alternations, log_count, log_tail);
    if (errors == 0) $display("BENCH PASS %s", test_name);
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

  initial begin
    #20000;
    $display("BENCH FAIL %s: watchdog", test_name);
    $finish;
  end

endmodule
