// Unit testbench of the APB registers and their clock crossing, with the resets of both domains.
`timescale 1ns / 1ps

module apb_regs_tb;

  logic apb_clk = 1'b0;
  logic clk = 1'b0;
  logic apb_rst_n = 1'b0;
  logic rst_n = 1'b0;
  always #2.5 apb_clk = !apb_clk;
  bit core_clock_runs = 1'b1;
  always #0.4705 clk = !clk & core_clock_runs;

  int errors = 0;
  string test_name;

  task automatic fail(input string what);
    errors++;
    $display("ERROR %0d: %s (%0t)", errors, what, $time);
  endtask

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        ras_irq;
  logic        scan_en = 1'b0;

  logic        cfg_patrol_en;
  logic        cfg_init;
  logic [15:0] cfg_settle;
  logic [15:0] cfg_read_timeout;
  logic [3:0]  cfg_drift_threshold;
  logic [3:0]  cfg_retire_threshold;
  logic [7:0]  cfg_failed_die;
  logic [7:0]  cfg_region_first;
  logic [7:0]  cfg_region_last;
  logic [23:0] cfg_region_size;
  logic [26:0] cfg_spare_next;
  logic [26:0] cfg_spare_limit;
  logic        spare_next_inc = 1'b0;

  logic        init_busy = 1'b0;
  logic        status_draining = 1'b1;
  logic [2:0]  status_slots_busy = 3'd5;
  logic        status_idle = 1'b0;
  logic        packet_busy = 1'b0;
  logic [12:0] cnt_pulse = '0;
  logic        log_dropped = 1'b0;

  logic        log_head_we;
  logic [4:0]  log_head_wdata;
  logic [4:0]  log_head = 5'd17;
  logic [4:0]  log_tail = 5'd9;
  logic [5:0]  log_count = 6'd24;
  logic        log_full = 1'b0;

  logic        mem_req_valid;
  logic        mem_req_ready;
  logic        mem_req_write;
  logic [1:0]  mem_req_sel;
  logic [7:0]  mem_req_addr;
  logic [63:0] mem_req_wdata;
  logic        mem_rsp_valid = 1'b0;
  logic [63:0] mem_rsp_rdata = '0;

  logic        log_req_valid;
  logic        log_req_ready;
  logic        log_req_write;
  logic [5:0]  log_req_addr;
  logic [27:0] log_req_wdata;
  logic        log_rsp_valid = 1'b0;
  logic [27:0] log_rsp_rdata = '0;

  apb_regs dut (.*);

  // ======================================================================
  // MEMORY RESPONDERS (core clock)
  // ======================================================================
  logic [63:0] memory [4][256];
  bit          responder_hold = 1'b0;   // never answer
  int          mem_requests = 0;
  int          wait_ready = 0;
  int          wait_rsp = -1;
  logic        rsp_is_log;
  logic [63:0] rsp_data;

  assign mem_req_ready = mem_req_valid & (wait_ready == 0) & !responder_hold & (wait_rsp < 0);
  assign log_req_ready = log_req_valid & (wait_ready == 0) & !responder_hold & (wait_rsp < 0);

  always @(posedge clk) begin
    mem_rsp_valid <= 1'b0;
    log_rsp_valid <= 1'b0;
    if ((mem_req_valid | log_req_valid) & (wait_ready > 0)) wait_ready--;
    if (mem_req_valid & mem_req_ready) begin
      mem_requests++;
      rsp_is_log = 1'b0;
      if (mem_req_write) memory[mem_req_sel][mem_req_addr] = mem_req_wdata;
      rsp_data = mem_req_write ? 64'd0 : memory[mem_req_sel][mem_req_addr];
      wait_rsp = 1 + ($urandom % 8);
    end else if (log_req_valid & log_req_ready) begin
      mem_requests++;
      rsp_is_log = 1'b1;
      if (log_req_write) memory[3][{2'd0, log_req_addr}] = {36'd0, log_req_wdata};
      rsp_data = log_req_write ? 64'd0 : memory[3][{2'd0, log_req_addr}];
      wait_rsp = 1 + ($urandom % 8);
    end else if (wait_rsp > 0) begin
      wait_rsp--;
    end else if (wait_rsp == 0) begin
      wait_rsp = -1;
      wait_ready = $urandom % 4;
      if (rsp_is_log) begin
        log_rsp_valid <= 1'b1;
        log_rsp_rdata <= rsp_data[27:0];
      end else begin
        mem_rsp_valid <= 1'b1;
        mem_rsp_rdata <= rsp_data;
      end
    end
  end

  // core-side observations
  int init_pulses = 0;
  int head_writes = 0;
  logic [4:0] head_written;
  always @(posedge clk) begin
    if (cfg_init) init_pulses++;
    if (log_head_we) begin
      head_writes++;
      head_written = log_head_wdata;
    end
  end

  // ======================================================================
  // APB MASTER (drives and samples on the falling edge)
  // ======================================================================
  bit abandon = 1'b0;

  task automatic apb_transfer(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                              input logic [3:0] strb, output logic [31:0] rdata, output logic err);
    int waits = 0;
    @(negedge apb_clk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    apb_pstrb   = write ? strb : 4'd0;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    while (!apb_pready) begin
      @(negedge apb_clk);
      waits++;
      if (abandon || (waits > 400)) begin
        if (!abandon) fail($sformatf("transfer to %h never completed", addr));
        break;
      end
    end
    rdata = apb_prdata;
    err   = apb_pslverr;
    @(posedge apb_clk);
    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    logic [31:0] r;
    logic e;
    apb_transfer(1'b1, addr, data, strb, r, e);
    if (e) fail($sformatf("PSLVERR on write to %h", addr));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    logic e;
    apb_transfer(1'b0, addr, 32'd0, 4'd0, data, e);
    if (e) fail($sformatf("PSLVERR on read of %h", addr));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] r;
    apb_read(addr, r);
    if (r != value) fail($sformatf("read %h = %h, expected %h", addr, r, value));
  endtask

  task automatic core_pulse(input int index, input int times);
    for (int k = 0; k < times; k++) begin
      @(negedge clk);
      if (index == 13) log_dropped = 1'b1;
      else if (index == 14) spare_next_inc = 1'b1;
      else cnt_pulse[index] = 1'b1;
      @(negedge clk);
      log_dropped = 1'b0;
      spare_next_inc = 1'b0;
      cnt_pulse = '0;
    end
  endtask

  task automatic wait_cycles_core(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic apb_cycles(input int n);
    repeat (n) @(posedge apb_clk);
  endtask

  task automatic reset_both();
    apb_rst_n = 1'b0;
    rst_n = 1'b0;
    apb_cycles(4);
    @(posedge clk);
    rst_n <= 1'b1;
    @(posedge apb_clk);
    apb_rst_n <= 1'b1;
    apb_cycles(3);
  endtask

  // ======================================================================
  // TESTS
  // ======================================================================
  task automatic test_registers();
    logic [31:0] r;
    // reset values
    expect_read(12'h000, 32'h0);
    expect_read(12'h004, {25'd0, 1'b0, 3'd5, 1'b0, 1'b1, 1'b0});
    expect_read(12'h008, 32'h0);
    expect_read(12'h00C, 32'h0);
    expect_read(12'h010, 32'd8);
    expect_read(12'h014, 32'd1024);
    expect_read(12'h018, 32'h0704);
    expect_read(12'h01C, 32'h0);
    expect_read(12'h020, 32'h0);
    expect_read(12'h024, 32'h100);
    expect_read(12'h028, 32'h0);
    expect_read(12'h02C, 32'h0);
    expect_read(12'h030, 32'd17);
    expect_read(12'h034, {18'd0, 6'd24, 3'd0, 5'd9});
    for (int c = 0; c < 14; c++) expect_read(12'h040 + 12'(4 * c), 32'h0);

    // read-write registers with byte strobes
    apb_write(12'h024, 32'h00AB_CDEF, 4'b0101);
    expect_read(12'h024, 32'h00AB_01EF);
    if (cfg_region_size != 24'hAB01EF) fail("REGION_SIZE output");
    apb_write(12'h020, 32'h0000_1234);
    if ((cfg_region_first != 8'h34) || (cfg_region_last != 8'h12)) fail("REGION_RANGE outputs");
    apb_write(12'h018, 32'h0000_0B02, 4'b0010);
    expect_read(12'h018, 32'h0B04);
    if ((cfg_drift_threshold != 4'd4) || (cfg_retire_threshold != 4'd11)) fail("THRESHOLDS outputs");
    apb_write(12'h01C, 32'h0000_00A5);
    if (cfg_failed_die != 8'hA5) fail("FAILED_DIE output");
    apb_write(12'h014, 32'h0000_0300);
    if (cfg_read_timeout != 16'h300) fail("READ_TIMEOUT output");
    apb_write(12'h02C, 32'h07FF_FFFF);
    expect_read(12'h02C, 32'h07FF_FFFF);

    // SETTLE floor
    apb_write(12'h010, 32'd3);
    expect_read(12'h010, 32'd8);
    apb_write(12'h010, 32'd20);
    expect_read(12'h010, 32'd20);
    if (cfg_settle != 16'd20) fail("SETTLE output");

    // writes to read-only registers are ignored without an error
    apb_write(12'h004, 32'hFFFF_FFFF);
    apb_write(12'h034, 32'hFFFF_FFFF);
    expect_read(12'h034, {18'd0, 6'd24, 3'd0, 5'd9});

    // CTRL: patrol, init pulse, IRQ_TEST
    apb_write(12'h000, 32'h3);
    if (!cfg_patrol_en) fail("PATROL_EN output");
    if (init_pulses != 1) fail($sformatf("%0d INIT pulses", init_pulses));
    init_busy = 1'b1;
    expect_read(12'h000, 32'h3);
    init_busy = 1'b0;
    apb_write(12'h000, 32'h4);
    apb_cycles(6);
    if (!ras_irq) fail("IRQ_TEST did not raise ras_irq");
    apb_write(12'h000, 32'h1);
    apb_cycles(6);
    if (ras_irq) fail("ras_irq stays high without a source");

    // interrupt status, enable, write-one-to-clear
    core_pulse(4, 1);
    core_pulse(13, 1);
    expect_read(12'h008, 32'h41);
    apb_cycles(6);
    if (ras_irq) fail("ras_irq high with nothing enabled");
    apb_write(12'h00C, 32'h40);
    apb_cycles(6);
    if (!ras_irq) fail("ras_irq low with LOG_DROPPED enabled");
    apb_write(12'h008, 32'h40);
    expect_read(12'h008, 32'h01);
    apb_cycles(6);
    if (ras_irq) fail("ras_irq high after the clear");

    // counters count their pulses and clear on a write
    for (int c = 0; c < 13; c++) core_pulse(c, c + 1);
    // PARITY_MISMATCHES had one pulse from the interrupt step
    for (int c = 0; c < 13; c++) expect_read(12'h040 + 12'(4 * c), 32'(c + 1 + ((c == 4) ? 1 : 0)));
    expect_read(12'h074, 32'd1);
    apb_write(12'h050, 32'd0, 4'd0);
    expect_read(12'h050, 32'd0);
    expect_read(12'h054, 32'd6);

    // SPARE_NEXT: engine increments, software writes
    core_pulse(14, 3);
    expect_read(12'h028, 32'd3);
    if (cfg_spare_next != 27'd3) fail("SPARE_NEXT output");
    apb_write(12'h028, 32'd40);
    core_pulse(14, 1);
    expect_read(12'h028, 32'd41);

    // LOG_HEAD goes to the log
    apb_write(12'h030, 32'd29);
    if ((head_writes != 1) || (head_written != 5'd29)) fail("LOG_HEAD write not passed to the log");

    // the clock gate opens only for configuration writes
    apb_write(12'h084, 32'hDEAD_BEEF);
    apb_write(12'h088, 32'h0000_0003);
    expect_read(12'h084, 32'hDEAD_BEEF);
    expect_read(12'h088, 32'h0000_0003);
  endtask

  // Counting across the carry between the two halves, with reads during the count
  task automatic test_counters();
    logic [31:0] r;
    fork
      begin
        @(negedge clk);
        cnt_pulse[0] = 1'b1;
        cnt_pulse[12] = 1'b1;
        repeat (65537) @(negedge clk);
        cnt_pulse[0] = 1'b0;
        repeat (65537) @(negedge clk);
        cnt_pulse[12] = 1'b0;
      end
      begin
        logic [31:0] last = 32'd0;
        int carries = 0;
        repeat (65536 - 400) @(posedge clk);
        for (int k = 0; k < 24; k++) begin
          apb_read(12'h070, r);
          if (r[31:16] != last[31:16]) carries++;
          if ((r < last) || (r > 32'd131074)) fail($sformatf("OVERWRITE_RETRIES read %h after %h", r, last));
          if ((r[15:0] == 16'h0000) && (r[31:16] != last[31:16]) && (r[31:16] != last[31:16] + 16'd1)) fail("carry skipped");
          last = r;
        end
        if (carries != 1) fail("reads did not straddle the carry");
      end
    join
    expect_read(12'h040, 32'd65537);
    expect_read(12'h070, 32'd131074);
  endtask

  task automatic test_pslverr();
    logic [31:0] r;
    logic e;
    logic [11:0] unmapped[] = '{12'h038, 12'h03C, 12'h07C, 12'h098, 12'h100, 12'h400, 12'hFFC};
    foreach (unmapped[k]) begin
      apb_transfer(1'b0, unmapped[k], 32'd0, 4'd0, r, e);
      if (!e || (r != 32'd0)) fail($sformatf("read of unmapped %h: PSLVERR %0d data %h", unmapped[k], e, r));
      apb_transfer(1'b1, unmapped[k], 32'hFFFF_FFFF, 4'hF, r, e);
      if (!e) fail($sformatf("write of unmapped %h without PSLVERR", unmapped[k]));
    end
    apb_transfer(1'b0, 12'h010, 32'd0, 4'd0, r, e);
    if (e || (r != 32'd8)) fail("mapped read after unmapped ones");
    // back-to-back transfers
    for (int k = 0; k < 8; k++) begin
      apb_write(12'h084, 32'(k * 3));
      expect_read(12'h084, 32'(k * 3));
    end
  endtask

  task automatic test_memory();
    logic [31:0] r;
    // cursor write and read back through the responder
    apb_write(12'h080, 32'h005);
    apb_write(12'h084, 32'h1234_5678);
    apb_write(12'h088, 32'h0000_0002);
    apb_write(12'h08C, 32'd2);
    if (memory[0][5] != 64'h0000_0002_1234_5678) fail("cursor write did not reach the memory");
    apb_write(12'h084, 32'h0);
    apb_write(12'h088, 32'h0);
    apb_write(12'h08C, 32'd1);
    expect_read(12'h090, 32'h1234_5678);
    expect_read(12'h094, 32'h0000_0002);
    // map way 1
    memory[2][8'hC3] = 64'h8765_4321_0FED_CBA9;
    apb_write(12'h080, 32'h2C3);
    apb_write(12'h08C, 32'd1);
    expect_read(12'h090, 32'h0FED_CBA9);
    expect_read(12'h094, 32'h8765_4321);
    if (mem_req_sel != 2'd2) fail("map way 1 select");
    // error log
    apb_write(12'h080, 32'h33F);
    apb_write(12'h084, 32'h0ABC_DEF1);
    apb_write(12'h08C, 32'd2);
    if (memory[3][63] != 64'h0ABC_DEF1) fail("log write did not reach the log");
    apb_write(12'h08C, 32'd1);
    expect_read(12'h090, 32'h0ABC_DEF1);
    expect_read(12'h094, 32'h0);
    // other commands do nothing
    mem_requests = 0;
    apb_write(12'h08C, 32'd3);
    apb_write(12'h08C, 32'd0);
    if (mem_requests != 0) fail("MEM_CMD 0 or 3 started an access");
    expect_read(12'h08C, 32'd0);
  endtask

  task automatic test_resets();
    logic [31:0] r;
    logic e;
    apb_write(12'h010, 32'd33);

    // core reset alone: accesses complete with PSLVERR, reads return zero
    @(posedge clk);
    rst_n <= 1'b0;
    apb_cycles(4);
    apb_transfer(1'b0, 12'h010, 32'd0, 4'd0, r, e);
    if (!e || (r != 32'd0)) fail("read during core reset");
    apb_transfer(1'b1, 12'h010, 32'd50, 4'hF, r, e);
    if (!e) fail("write during core reset without PSLVERR");

    // first access right after the release, registers back at reset values
    @(posedge clk);
    rst_n <= 1'b1;
    apb_transfer(1'b0, 12'h010, 32'd0, 4'd0, r, e);
    if (e || (r != 32'd8)) fail($sformatf("first read after core reset: PSLVERR %0d data %0d", e, r));

    // core reset while an access is in flight
    apb_write(12'h080, 32'h001);
    responder_hold = 1'b1;
    fork
      begin
        apb_transfer(1'b1, 12'h08C, 32'd1, 4'hF, r, e);
        if (!e) fail("access cut by a core reset completed without PSLVERR");
      end
      begin
        apb_cycles(12);
        @(posedge clk);
        rst_n <= 1'b0;
        apb_cycles(8);
        @(posedge clk);
        rst_n <= 1'b1;
        responder_hold = 1'b0;
      end
    join
    // the abandoned request never runs later
    mem_requests = 0;
    apb_cycles(10);
    apb_write(12'h010, 32'd44);
    expect_read(12'h010, 32'd44);
    if (mem_requests != 0) fail("a request cut by the core reset ran later");

    // core reset with core_clk stopped, as at power-up: the APB side alone must answer
    @(posedge clk);
    rst_n <= 1'b0;
    wait_cycles_core(4);
    core_clock_runs = 1'b0;
    apb_cycles(4);
    apb_transfer(1'b0, 12'h010, 32'd0, 4'd0, r, e);
    if (!e || (r != 32'd0)) fail("read with the core clock stopped in reset");
    apb_transfer(1'b1, 12'h010, 32'd50, 4'hF, r, e);
    if (!e) fail("write with the core clock stopped in reset without PSLVERR");
    // the clock returns together with the release: the refused write must not run now
    core_clock_runs = 1'b1;
    rst_n = 1'b1;
    apb_cycles(4);
    expect_read(12'h010, 32'd8);

    // an access in flight when the core reset asserts and the clock stops
    apb_write(12'h010, 32'd44);
    responder_hold = 1'b1;
    fork
      begin
        apb_transfer(1'b1, 12'h08C, 32'd1, 4'hF, r, e);
        if (!e) fail("access cut by a core reset with the clock stopped completed without PSLVERR");
      end
      begin
        apb_cycles(12);
        @(posedge clk);
        rst_n <= 1'b0;
        wait_cycles_core(2);
        core_clock_runs = 1'b0;
        apb_cycles(12);
        core_clock_runs = 1'b1;
        wait_cycles_core(4);
        @(posedge clk);
        rst_n <= 1'b1;
        responder_hold = 1'b0;
      end
    join
    apb_write(12'h010, 32'd44);

    // APB reset alone in mid-transfer: the core keeps its registers
    responder_hold = 1'b1;
    fork
      begin
        apb_transfer(1'b1, 12'h08C, 32'd1, 4'hF, r, e);
      end
      begin
        apb_cycles(10);
        @(posedge apb_clk);
        apb_rst_n <= 1'b0;
        abandon = 1'b1;
        apb_cycles(1);
        if (apb_pready) fail("PREADY during the APB reset");
      end
    join
    abandon = 1'b0;
    apb_cycles(3);
    responder_hold = 1'b0;
    @(posedge apb_clk);
    apb_rst_n <= 1'b1;
    // first access right after the APB reset
    apb_transfer(1'b0, 12'h010, 32'd0, 4'd0, r, e);
    if (e || (r != 32'd44)) fail($sformatf("first read after APB reset: PSLVERR %0d data %0d", e, r));
    expect_read(12'h010, 32'd44);
    apb_write(12'h084, 32'h5555_AAAA);
    expect_read(12'h084, 32'h5555_AAAA);
  endtask

  // An access abandoned by a short APB reset is still waiting in the core when the next one starts. The next
  // access must run itself and not take the abandoned one's response. The first round abandons the first request
  // after both resets, the second one the second request, so both toggle values are covered.
  task automatic test_abandoned();
    logic [31:0] r;
    logic e;
    for (int round = 0; round < 2; round++) begin
      if (round > 0) reset_both();
      if (round > 0) apb_write(12'h010, 32'd33);
      memory[0][0] = 64'h0000_0001_C0DE_0000 + 64'(round);
      mem_requests = 0;
      responder_hold = 1'b1;
      fork
        begin
          apb_transfer(1'b1, 12'h08C, 32'd1, 4'hF, r, e);
        end
        begin
          apb_cycles(10);
          @(posedge apb_clk);
          apb_rst_n <= 1'b0;
          abandon = 1'b1;
          apb_cycles(2);
        end
      join
      abandon = 1'b0;
      @(posedge apb_clk);
      apb_rst_n <= 1'b1;
      fork
        begin
          apb_transfer(1'b0, 12'h010, 32'd0, 4'd0, r, e);
          if (e || (r != ((round > 0) ? 32'd33 : 32'd8))) begin
            fail($sformatf("round %0d: read after an abandoned access: PSLVERR %0d data %0d", round, e, r));
          end
        end
        begin
          apb_cycles(20);
          responder_hold = 1'b0;
        end
      join
      apb_write(12'h010, 32'd60);
      expect_read(12'h010, 32'd60);
      expect_read(12'h090, 32'hC0DE_0000 + 32'(round));
      if (mem_requests != 1) fail($sformatf("round %0d: %0d memory accesses, expected 1", round, mem_requests));
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "registers";
    reset_both();
    case (test_name)
      "registers": test_registers();
      "pslverr":   test_pslverr();
      "counters":  test_counters();
      "memory":    test_memory();
      "resets":    test_resets();
      "abandoned": test_abandoned();
      default:     fail({"unknown test ", test_name});
    endcase
    if (errors == 0) $display("BENCH PASS %s", test_name);
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

  initial begin
    #400000;
    $display("BENCH FAIL %s: watchdog", test_name);
    $finish;
  end

endmodule
