// Four-state reset check: no control output of pawnee_ras is unknown once the resets have acted.
`timescale 1ns/1ps
module reset_x_tb;

  // CLOCKS
  reg core_clk = 1'b0;
  reg apb_clk = 1'b0;
  reg rx_clk0 = 1'b0;
  reg rx_clk1 = 1'b0;
  reg rx_clk2 = 1'b0;
  reg rx_clk3 = 1'b0;

  always #0.47059 core_clk = ~core_clk;
  always #2.5 apb_clk = ~apb_clk;

  // The receive clocks share a rate but not a phase.
  initial begin
    #0.1;
    forever #0.625 rx_clk0 = ~rx_clk0;
  end
  initial begin
    #0.35;
    forever #0.625 rx_clk1 = ~rx_clk1;
  end
  initial begin
    #0.52;
    forever #0.625 rx_clk2 = ~rx_clk2;
  end
  initial begin
    #0.81;
    forever #0.625 rx_clk3 = ~rx_clk3;
  end

  // INPUTS
  reg         core_rst_n = 1'b0;
  reg         por_n = 1'b0;
  reg         apb_rst_n = 1'b0;
  reg  [3:0]  rx_rst_n = 4'b0000;
  reg         cmd_ready = 1'b0;
  reg         hw_req_valid = 1'b0;
  reg  [31:0] hw_req_stripe = 32'd0;
  reg         apb_psel = 1'b0;
  reg         apb_penable = 1'b0;
  reg         apb_pwrite = 1'b0;
  reg  [11:0] apb_paddr = 12'd0;
  reg  [31:0] apb_pwdata = 32'd0;
  reg  [3:0]  apb_pstrb = 4'hf;
  reg         scan_en = 1'b0;
  reg  [13:0] scan_in = 14'd0;

  // OUTPUTS
  wire         cmd_valid;
  wire         cmd_last;
  wire [127:0] cmd_data;
  wire         hw_rsp_valid;
  wire         hw_rsp_hold;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         ras_irq;
  wire [13:0]  scan_out;

  pawnee_ras dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .por_n(por_n),
    .rx_clk0(rx_clk0),
    .rx_clk1(rx_clk1),
    .rx_clk2(rx_clk2),
    .rx_clk3(rx_clk3),
    .rx_rst_n0(rx_rst_n[0]),
    .rx_rst_n1(rx_rst_n[1]),
    .rx_rst_n2(rx_rst_n[2]),
    .rx_rst_n3(rx_rst_n[3]),
    .rx0_valid(1'b0),
    .rx0_data(32'd0),
    .rx1_valid(1'b0),
    .rx1_data(32'd0),
    .rx2_valid(1'b0),
    .rx2_data(32'd0),
    .rx3_valid(1'b0),
    .rx3_data(32'd0),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_last(cmd_last),
    .cmd_data(cmd_data),
    .hw_req_valid(hw_req_valid),
    .hw_req_stripe(hw_req_stripe),
    .hw_rsp_valid(hw_rsp_valid),
    .hw_rsp_hold(hw_rsp_hold),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(3'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .ras_irq(ras_irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // WATCH
  // Every change of a control output is looked at, so that a short unknown pulse is seen as well.
  reg        watching = 1'b0;
  integer    unknown = 0;  // changes to an unknown value
  wire [20:0] control = {cmd_valid, cmd_last, hw_rsp_valid, hw_rsp_hold, apb_pready, apb_pslverr, ras_irq, scan_out};

  integer    unknown_cycles = 0;

  always @(negedge core_clk) begin
    if (watching && ^control === 1'bx) begin
      unknown_cycles = unknown_cycles + 1;
    end
  end

  always @(control or watching) begin
    if (watching && ^control === 1'bx) begin
      unknown = unknown + 1;
      if (unknown <= 20) begin
        $display("UNKNOWN at %0.3f ns: cmd_valid=%b cmd_last=%b hw_rsp_valid=%b hw_rsp_hold=%b apb_pready=%b apb_pslverr=%b ras_irq=%b scan_out=%b",
                 $realtime, cmd_valid, cmd_last, hw_rsp_valid, hw_rsp_hold, apb_pready, apb_pslverr, ras_irq, scan_out);
      end
    end
  end

  // ACTIVITY
  integer commands = 0;
  integer answers = 0;

  always @(posedge core_clk) begin
    if (cmd_valid === 1'b1 && cmd_ready === 1'b1) begin
      commands = commands + 1;
    end
    if (hw_rsp_valid === 1'b1) begin
      answers = answers + 1;
    end
  end

  // APB MASTER
  integer apb_wait;
  reg     apb_timeout = 1'b0;

  task apb_write(input [11:0] address, input [31:0] data);
    begin
      @(posedge apb_clk);
      #0.5;
      apb_psel = 1'b1;
      apb_pwrite = 1'b1;
      apb_paddr = address;
      apb_pwdata = data;
      @(posedge apb_clk);
      #0.5;
      apb_penable = 1'b1;
      apb_wait = 0;
      @(posedge apb_clk);
      while (apb_pready !== 1'b1 && apb_wait < 200) begin
        apb_wait = apb_wait + 1;
        @(posedge apb_clk);
      end
      if (apb_wait >= 200) begin
        apb_timeout = 1'b1;
        $display("APB write to 0x%03h got no PREADY", address);
      end
      #0.5;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
    end
  endtask

  // SEQUENCE
  // Every reset is asserted with every clock running, watched from eight APB cycles on (the slowest
  // domain), released, and watched through initialisation, patrol and a host request for about
  // 2,500 core cycles.
  initial begin
    repeat (8) @(posedge apb_clk);
    watching = 1'b1;
    $display("watching from %0.3f ns, resets asserted", $realtime);
    repeat (12) @(posedge apb_clk);

    #0.2;
    core_rst_n = 1'b1;
    por_n = 1'b1;
    apb_rst_n = 1'b1;
    rx_rst_n = 4'b1111;
    $display("resets released at %0.3f ns", $realtime);
    repeat (50) @(posedge core_clk);

    // INIT, then region 0 enabled, a short READ_TIMEOUT and every interrupt enabled. The media never answers,
    // so the reads time out and the engine drains, logs and retries.
    apb_write(12'h000, 32'h2);
    repeat (400) @(posedge core_clk);
    apb_write(12'h080, 32'h0);
    apb_write(12'h084, 32'h0);
    apb_write(12'h088, 32'h2);
    apb_write(12'h08c, 32'h2);
    apb_write(12'h014, 32'd64);
    apb_write(12'h00c, 32'h7f);
    apb_write(12'h000, 32'h1);
    cmd_ready = 1'b1;
    repeat (200) @(posedge core_clk);
    hw_req_stripe = 32'h0000_0000;
    hw_req_valid = 1'b1;
    @(posedge core_clk);
    #0.1;
    hw_req_valid = 1'b0;
    repeat (1500) @(posedge core_clk);

    $display("watched until %0.3f ns: %0d changes to an unknown control value, %0d core cycles with one",
             $realtime, unknown, unknown_cycles);
    $display("activity: %0d command beats taken, %0d host answers, ras_irq %b", commands, answers, ras_irq);
    if (unknown == 0 && unknown_cycles == 0 && !apb_timeout) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL");
    end
    $finish;
  end

endmodule
