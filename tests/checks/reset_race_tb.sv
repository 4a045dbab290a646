`timescale 1ps/1ps

module reset_race_tb;

  localparam int CORE_HIGH = 470;
  localparam int CORE_LOW = 471;
  localparam int APB_HALF = 2500;
  localparam int DRIVE = 100;

  // MODEL PORTS
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         por_n = 1'b1;
  logic         apb_clk = 1'b0;
  logic         apb_rst_n = 1'b1;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic         cmd_ready = 1'b1;
  logic         hw_req_valid = 1'b0;
  logic [31:0]  hw_req_stripe = '0;
  logic         job_valid = 1'b0;
  logic [2:0]   job_slot = '0;
  logic [2:0]   job_line = '0;
  logic [31:0]  job_stripe = '0;
  logic         alloc_valid = 1'b0;
  logic [2:0]   alloc_slot = '0;
  logic [31:0]  alloc_stripe = '0;
  logic [3:0]   cw_rd_req_ready = 4'hF;
  logic [3:0]   cw_rd_valid = '0;
  logic [127:0] cw_rd_data = '0;
  logic         rsp_valid = 1'b0;
  logic [31:0]  rsp_rdata = '0;
  logic         rsp_err = 1'b0;
  logic         cmd_valid;
  logic         cmd_last;
  logic [127:0] cmd_data;
  logic         hw_rsp_valid;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         req_valid;
  logic         req_write;
  logic [11:0]  req_addr;
  logic [31:0]  req_wdata;
  logic [3:0]   req_strb;
  logic         job_result_valid;
  logic [1:0]   job_result_code;
  logic         cw_rd_req_valid;
  logic [1:0]   cw_rd_req_lane;
  logic [4:0]   cw_rd_req_beat;
  logic         rw_ev_valid;
  logic         pkt_valid;
  logic         pkt_header;
  logic         launch;
  logic         ack_sync;

  race_model u_model (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .por_n(por_n), .apb_clk(apb_clk), .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_pstrb(apb_pstrb), .cmd_ready(cmd_ready), .hw_req_valid(hw_req_valid),
    .hw_req_stripe(hw_req_stripe), .u_scrub_job_valid(job_valid), .u_scrub_job_slot(job_slot),
    .u_scrub_job_line(job_line), .u_scrub_job_stripe(job_stripe), .u_scrub_lock_alloc_valid(alloc_valid),
    .u_scrub_lock_alloc_slot(alloc_slot), .u_scrub_lock_alloc_stripe(alloc_stripe),
    .cw_rd_req_ready(cw_rd_req_ready), .cw_rd_valid(cw_rd_valid), .cw_rd_data(cw_rd_data), .rw_ev_ready(1'b1),
    .u_apb_rsp_valid(rsp_valid), .u_apb_rsp_rdata(rsp_rdata), .u_apb_rsp_err(rsp_err),
    .cmd_valid(cmd_valid), .cmd_last(cmd_last), .cmd_data(cmd_data), .hw_rsp_valid(hw_rsp_valid),
    .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .u_apb_req_valid(req_valid), .u_apb_req_write(req_write), .u_apb_req_addr(req_addr),
    .u_apb_req_wdata(req_wdata), .u_apb_req_strb(req_strb), .job_result_valid(job_result_valid),
    .job_result_code(job_result_code), .cw_rd_req_valid(cw_rd_req_valid), .cw_rd_req_lane(cw_rd_req_lane),
    .cw_rd_req_beat(cw_rd_req_beat), .rw_ev_valid(rw_ev_valid), .pkt_valid(pkt_valid), .pkt_header(pkt_header),
    .u_apb_u_bridge_launch(launch), .u_apb_u_bridge_ack_sync(ack_sync)
  );

  // CLOCKS
  // The APB clock starts at a random phase, so that each trial meets the core clock differently.
  integer seed;
  integer apb_phase;
  logic   clean = 1'b0;

  initial begin
    forever begin
      #CORE_LOW core_clk = 1'b1;
      #CORE_HIGH core_clk = 1'b0;
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    apb_phase = 1 + ($random(seed) & 32'hFFF) % 4000;
    #apb_phase;
    forever begin
      #APB_HALF apb_clk = 1'b1;
      #APB_HALF apb_clk = 1'b0;
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #DRIVE;
  endtask

  task automatic apb_cycles(input int count);
    repeat (count) @(posedge apb_clk);
    #DRIVE;
  endtask

  // Drops a reset pin at a random time within the current core cycle, after the inputs have been driven.
  task automatic fall_in_core_cycle(output logic pin);
    int wait_ps;
    wait_ps = ($random(seed) & 32'hFFFF) % (CORE_HIGH + CORE_LOW - DRIVE - 2);
    if (clean) wait_ps = 0;
    #wait_ps;
    pin = 1'b0;
  endtask

  // CHECK RESULTS
  int errors = 0;
  int trials = 200;
  string case_name;

  task automatic error(input string what);
    errors++;
    if (errors <= 10) $display("ERROR %0t ps %s: %s", $time, case_name, what);
  endtask

  // CODEWORD READOUT
  // The codeword buffers answer each readout request in the next cycle with a line of the stored codeword.
  logic [31:0] codeword [20];

  always @(posedge core_clk) begin
    #DRIVE;
    cw_rd_valid <= '0;
    if (cw_rd_req_valid === 1'b1) begin
      cw_rd_valid[cw_rd_req_lane] <= 1'b1;
      cw_rd_data <= {4{codeword[cw_rd_req_beat]}};
    end
  end

  // MEDIA PINS
  // Each WRITE_LINE must be a header and five data beats of the codeword with cmd_last on the fifth, and only a
  // line that was given to the rewrite unit may be written, at most once.
  int     beat_index = -1;
  int     lines_written [8];
  logic   pins_enabled = 1'b0;

  function automatic logic [127:0] data_beat(input int k);
    return {codeword[4 * k + 3], codeword[4 * k + 2], codeword[4 * k + 1], codeword[4 * k]};
  endfunction

  always @(posedge core_clk) begin
    if (pins_enabled && cmd_valid === 1'b1 && cmd_ready) begin
      if (beat_index < 0) begin
        if (cmd_data[127:124] !== 4'h2) begin
          error($sformatf("command %h where a WRITE_LINE header was due", cmd_data[127:96]));
        end else begin
          lines_written[cmd_data[38:36]]++;
          beat_index = 0;
          if (cmd_last) error("header with cmd_last");
        end
      end else begin
        if (cmd_data !== data_beat(beat_index)) error($sformatf("data beat %0d of the WRITE_LINE is %h", beat_index,
                                                                cmd_data));
        if (cmd_last !== (beat_index == 4)) error($sformatf("cmd_last %b on data beat %0d", cmd_last, beat_index));
        beat_index = (beat_index == 4) ? -1 : beat_index + 1;
      end
    end
  end

  // HOST-WRITE HOLD PORT
  // Requests are made in every cycle while asking is set. Each one after the start of asking plus the grace must be
  // answered two cycles later.
  logic  asking = 1'b0;
  int    ask_cycle = 0;
  int    unanswered = 0;
  logic [2:0] asked;

  always @(posedge core_clk) begin
    if (asking) ask_cycle++;
    else ask_cycle = 0;
    if (asked[2] && ask_cycle > 2 && hw_rsp_valid !== 1'b1) unanswered++;
    asked = {asked[1:0], asking};
    #DRIVE;
    hw_req_valid <= asking;
    hw_req_stripe <= 32'h7f000000;
  end

  task automatic hold_port_answers(input string when);
    unanswered = 0;
    asking = 1'b1;
    core_cycles(40);
    asking = 1'b0;
    core_cycles(4);
    if (unanswered != 0) error($sformatf("the hold port left %0d of 38 requests unanswered %s", unanswered, when));
  endtask

  // CORE REGISTER SIDE
  // Each request to the core is answered three cycles later, while the core reset pin is high.
  int          requests_seen = 0;
  logic        seen_write [8];
  logic [11:0] seen_addr [8];
  logic [31:0] seen_wdata [8];
  logic [3:0]  seen_strb [8];
  logic [31:0] read_value = 32'hFFFFFFFF;
  int          answer_in = 0;

  always @(posedge core_clk) begin
    if (req_valid === 1'b1) begin
      if (requests_seen < 8) begin
        seen_write[requests_seen] = req_write;
        seen_addr[requests_seen] = req_addr;
        seen_wdata[requests_seen] = req_wdata;
        seen_strb[requests_seen] = req_strb;
      end
      requests_seen++;
      answer_in = 3;
    end
    #DRIVE;
    rsp_valid <= 1'b0;
    if (!core_rst_n) begin
      answer_in = 0;
    end else if (answer_in > 0) begin
      answer_in--;
      if (answer_in == 0) begin
        rsp_valid <= 1'b1;
        rsp_rdata <= read_value;
        rsp_err <= 1'b0;
      end
    end
  end

  // APB MASTER
  logic abandon = 1'b0;

  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            input logic [3:0] strb, output logic [31:0] rdata, output logic slverr,
                            output logic done);
    int cycles;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    apb_pstrb = strb;
    apb_cycles(1);
    apb_penable = 1'b1;
    done = 1'b0;
    cycles = 0;
    while (!done && !abandon && cycles < 200) begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1) begin
        done = 1'b1;
        rdata = apb_prdata;
        slverr = apb_pslverr;
      end
      #DRIVE;
      cycles++;
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // START OF A TRIAL
  task automatic power_up();
    por_n = 1'b0;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    pins_enabled = 1'b0;
    abandon = 1'b0;
    core_cycles(8);
    apb_cycles(2);
    por_n = 1'b1;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    apb_cycles(6);
    core_cycles(4);
    beat_index = -1;
    for (int line = 0; line < 8; line++) lines_written[line] = 0;
    requests_seen = 0;
    pins_enabled = 1'b1;
  endtask

  task automatic give_line(input logic [2:0] slot, input logic [2:0] line, input logic [31:0] stripe);
    alloc_valid = 1'b1;
    alloc_slot = slot;
    alloc_stripe = stripe;
    core_cycles(1);
    alloc_valid = 1'b0;
    job_valid = 1'b1;
    job_slot = slot;
    job_line = line;
    job_stripe = stripe;
    core_cycles(1);
    job_valid = 1'b0;
  endtask

  task automatic wait_line(input logic [2:0] line, input int count, input string what);
    int cycles;
    cycles = 0;
    while ((lines_written[line] < count || beat_index >= 0) && cycles < 400) begin
      core_cycles(1);
      cycles++;
    end
    if (lines_written[line] < count || beat_index >= 0) error($sformatf("%s never ended at the pins", what));
  endtask

  // CASE COMMIT
  // A WRITE_LINE header waits in an empty port with its lock commit due, and core_rst_n falls in that cycle. The
  // packet must leave whole or not at all, the hold port must answer after the release and after a later clean
  // reset, and a second line must still be written whole.
  task automatic case_commit(input int trial);
    int cycles;
    logic finished;
    power_up();
    give_line(3'd2, 3'd3, 32'ha0000000 + trial);
    cycles = 0;
    while (!(pkt_valid === 1'b1 && pkt_header === 1'b1 && cmd_valid === 1'b0) && cycles < 200) begin
      core_cycles(1);
      cycles++;
    end
    if (cycles >= 200) begin
      error("the rewrite unit offered no header");
      return;
    end
    fall_in_core_cycle(core_rst_n);
    core_cycles(20);
    core_rst_n = 1'b1;
    core_cycles(2);
    cycles = 0;
    while (beat_index >= 0 && cycles < 100) begin
      core_cycles(1);
      cycles++;
    end
    if (beat_index >= 0) error("the WRITE_LINE under way at the reset never ended");
    if (lines_written[3] > 1) error("line 3 was written twice");
    core_cycles(4);
    hold_port_answers("after the reset in the commit cycle");

    give_line(3'd4, 3'd5, 32'hb0000000 + trial);
    wait_line(3'd5, 1, "the WRITE_LINE after the reset");
    core_cycles(4);
    hold_port_answers("after that WRITE_LINE");

    @(posedge core_clk);
    #DRIVE;
    core_rst_n = 1'b0;
    core_cycles(20);
    core_rst_n = 1'b1;
    core_cycles(6);
    hold_port_answers("after a later core reset");
  endtask

  // CASE LAUNCH
  // A write is finished, then apb_rst_n falls less than 900 ps before the edge that launches a read of other
  // fields. The core must see
  // the write once and then the read exactly or nothing, and the next access must complete.
  task automatic case_launch(input int trial);
    logic [31:0] rdata;
    logic slverr;
    logic done;
    power_up();
    apb_access(1'b1, 12'h0a8, 32'h5555aaaa, 4'h5, rdata, slverr, done);
    if (!done || slverr) error("the first write did not complete");
    apb_cycles(4);
    fork
      apb_access(1'b0, 12'h354, 32'haaaa5555, 4'ha, rdata, slverr, done);
      begin
        int cycles;
        cycles = 0;
        while (launch !== 1'b1 && cycles < 20) begin
          apb_cycles(1);
          cycles++;
        end
        abandon = 1'b1;
        begin
          int wait_ps;
          wait_ps = 2 * APB_HALF - DRIVE - 900 + ($random(seed) & 32'hFFFF) % 890;
          if (clean) wait_ps = 0;
          #wait_ps;
        end
        apb_rst_n = 1'b0;
      end
    join
    apb_cycles(4);
    apb_rst_n = 1'b1;
    abandon = 1'b0;
    apb_cycles(24);
    if (requests_seen < 1 || requests_seen > 2) begin
      error($sformatf("the core saw %0d requests for 2 transfers", requests_seen));
    end else begin
      if (seen_write[0] !== 1'b1 || seen_addr[0] !== 12'h0a8 || seen_wdata[0] !== 32'h5555aaaa ||
          seen_strb[0] !== 4'h5)
        error("the first request is not the write");
      if (requests_seen == 2 && (seen_write[1] !== 1'b0 || seen_addr[1] !== 12'h354 ||
                                 seen_wdata[1] !== 32'haaaa5555 || seen_strb[1] !== 4'ha))
        error($sformatf("the core ran write %b addr %h data %h strobes %h for the abandoned read", seen_write[1],
                        seen_addr[1], seen_wdata[1], seen_strb[1]));
    end
    apb_access(1'b1, 12'h0c0, 32'h12345678, 4'hf, rdata, slverr, done);
    if (!done || slverr) error("the access after the APB reset did not complete");
  endtask

  // CASE RESPONSE
  // The core has answered a read, and core_rst_n falls while the APB side takes the answer. The read must
  // complete with the value or with PSLVERR and zero.
  task automatic case_response(input int trial);
    logic [31:0] rdata;
    logic slverr;
    logic done;
    logic ack_before;
    power_up();
    read_value = 32'hffffffff;
    fork
      apb_access(1'b0, 12'h010, 32'h0, 4'h0, rdata, slverr, done);
      begin
        int cycles;
        cycles = 0;
        while (requests_seen == 0 && cycles < 200) begin
          core_cycles(1);
          cycles++;
        end
        ack_before = ack_sync;
        cycles = 0;
        while (ack_sync === ack_before && cycles < 40) begin
          apb_cycles(1);
          cycles++;
        end
        // The answer is taken at the next APB edge, 4,900 ps from here.
        begin
          int wait_ps;
          wait_ps = 2 * APB_HALF - DRIVE - 1700 + ($random(seed) & 32'hFFFF) % 1690;
          if (clean) wait_ps = 0;
          #wait_ps;
        end
        core_rst_n = 1'b0;
      end
    join
    if (!done) error("the read did not complete");
    else if (!((slverr === 1'b0 && rdata === read_value) || (slverr === 1'b1 && rdata === 32'h0)))
      error($sformatf("the read completed with PSLVERR %b and data %h", slverr, rdata));
    core_cycles(10);
    core_rst_n = 1'b1;
    core_cycles(10);
  endtask

  initial begin
    string codeword_file;
    if (!$value$plusargs("case=%s", case_name)) case_name = "commit";
    if (!$value$plusargs("trials=%d", trials)) trials = 200;
    if (!$value$plusargs("codeword=%s", codeword_file)) codeword_file = "codeword.hex";
    $readmemh(codeword_file, codeword);
    clean = $test$plusargs("clean");
    #1;
    for (int trial = 0; trial < trials; trial++) begin
      if (case_name == "commit") begin
        case_commit(trial);
      end else if (case_name == "launch") begin
        case_launch(trial);
      end else if (case_name == "response") begin
        case_response(trial);
      end else begin
        error("unknown case");
        trial = trials;
      end
    end
    $display("RACE %0s: %0d trials, %0d flop updates split by a reset or crossing, %0d errors", case_name, trials,
             u_model.splits, errors);
    if (errors == 0) $display("RACE PASS %0s", case_name);
    else $display("RACE FAIL %0s", case_name);
    $finish;
  end

endmodule
