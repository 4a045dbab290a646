`timescale 1ps/1ps

module rx_sync_tb;

  logic clk;
  logic run_clock;
  logic arst_n;
  logic rst_n;
  logic d;
  logic q;
  int   errors;

  reset_sync u_reset (
    .clk    (clk),
    .arst_n (arst_n),
    .rst_n  (rst_n)
  );

  sync_bit u_sync (
    .clk (clk),
    .d   (d),
    .q   (q)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #500;
      if (run_clock) begin
        clk = ~clk;
      end
    end
  end

  task automatic check(input logic actual, input logic expected, input string what);
    if (actual !== expected) begin
      errors++;
      $display("ERROR %0t ps: %s is %b, expected %b", $time, what, actual, expected);
    end
  endtask

  initial begin
    errors = 0;
    run_clock = 1'b1;
    arst_n = 1'b0;
    d = 1'b0;
    repeat (4) @(posedge clk);

    // release on the second edge after arst_n rises
    #200;
    arst_n = 1'b1;
    @(posedge clk);
    #1;
    check(rst_n, 1'b0, "rst_n one edge after release");
    @(posedge clk);
    #1;
    check(rst_n, 1'b1, "rst_n two edges after release");

    // assertion needs no clock
    run_clock = 1'b0;
    #1300;
    arst_n = 1'b0;
    #1;
    check(rst_n, 1'b0, "rst_n with the clock stopped");
    #3000;
    arst_n = 1'b1;
    #3000;
    check(rst_n, 1'b0, "rst_n released with the clock stopped");
    run_clock = 1'b1;
    repeat (2) @(posedge clk);
    #1;
    check(rst_n, 1'b1, "rst_n after two edges");

    // two edges through the synchronizer, each way
    for (int i = 0; i < 4; i++) begin
      @(posedge clk);
      #300;
      d = ~d;
      @(posedge clk);
      #1;
      check(q, ~d, "q one edge after d changed");
      @(posedge clk);
      #1;
      check(q, d, "q two edges after d changed");
    end

    if (errors == 0) begin
      $display("SYNC PASS");
    end else begin
      $display("SYNC FAIL");
      $fatal(1, "synchronizer errors");
    end
    $finish;
  end

endmodule
