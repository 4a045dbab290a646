`timescale 1ps/1ps

module clock_gate_tb;

  logic clk;
  logic enable;
  logic test_enable;
  logic gated_clk;
  int   errors;
  int   pulses;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #500;
      clk = ~clk;
    end
  end

  always @(posedge gated_clk) begin
    pulses++;
  end

  // Count gated pulses over eight cycles; enable and test_enable change just after the rising edge.
  task automatic expect_pulses(input logic en, input logic te, input int count);
    @(posedge clk);
    #100;
    enable = en;
    test_enable = te;
    @(posedge clk);
    #100;
    pulses = 0;
    repeat (8) @(posedge clk);
    #100;
    if (pulses != count) begin
      errors++;
      $display("ERROR enable %b test_enable %b gave %0d pulses, expected %0d", en, te, pulses, count);
    end
    if (gated_clk !== 1'b1) begin
      if (count > 0) begin
        errors++;
        $display("ERROR gated clock low in the high phase with enable %b test_enable %b", en, te);
      end
    end
  endtask

  initial begin
    errors = 0;
    enable = 1'b0;
    test_enable = 1'b0;
    expect_pulses(1'b0, 1'b0, 0);
    expect_pulses(1'b1, 1'b0, 8);
    expect_pulses(1'b0, 1'b1, 8);
    expect_pulses(1'b0, 1'b0, 0);
    if (errors == 0) begin
      $display("CLOCK GATE PASS");
    end else begin
      $display("CLOCK GATE FAIL");
      $fatal(1, "clock gate errors");
    end
    $finish;
  end

endmodule
