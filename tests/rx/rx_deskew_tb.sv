`timescale 1ps/1ps

module rx_deskew_tb;

  localparam int CYCLES = 20000;

  logic         clk;
  logic         rst_n;
  logic [3:0]   not_empty;
  logic [131:0] rd_data;
  logic         rd_en;
  logic         word_valid;
  logic         word_first;
  logic [127:0] word_data;
  logic         mismatch;
  logic         flush;
  int           errors;
  int           valid_count;
  int           mismatch_count;
  int           flush_drops;

  rx_deskew u_deskew (
    .clk        (clk),
    .rst_n      (rst_n),
    .not_empty  (not_empty),
    .rd_data    (rd_data),
    .rd_en      (rd_en),
    .word_valid (word_valid),
    .word_first (word_first),
    .word_data  (word_data),
    .mismatch   (mismatch),
    .flush      (flush)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #500;
      clk = ~clk;
    end
  end

  task automatic check(input logic actual, input logic expected, input string what);
    if (actual !== expected) begin
      errors++;
      $display("ERROR %0t ps: %s is %b, expected %b", $time, what, actual, expected);
    end
  endtask

  // Inputs change 100 ps after each rising edge. The outputs loaded at the next edge are checked against the
  // inputs of the cycle before it.
  initial begin
    logic         expect_valid;
    logic         expect_mismatch;
    logic         expect_first;
    logic [127:0] expect_data;
    logic [127:0] offered;
    logic         popped;
    logic [3:0]   marks;
    errors = 0;
    popped = 1'b0;
    valid_count = 0;
    mismatch_count = 0;
    flush_drops = 0;
    rst_n = 1'b0;
    flush = 1'b0;
    not_empty = 4'hf;
    rd_data = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #1;
      if (cycle > 0) begin
        check(word_valid, expect_valid, "word_valid");
        check(mismatch, expect_mismatch, "mismatch");
        if (popped) begin
          check(word_first, expect_first, "word_first");
          if (word_data !== expect_data) begin
            errors++;
            $display("ERROR %0t ps: word_data %h, expected %h", $time, word_data, expect_data);
          end
        end
      end
      #99;
      rst_n = cycle >= 4 && (cycle % 5000) != 2500;
      flush = ($urandom % 16) == 0;
      not_empty = ($urandom % 4) == 0 ? 4'($urandom) : 4'hf;
      marks = ($urandom % 8) == 0 ? 4'($urandom) : (($urandom % 4) == 0 ? 4'hf : 4'h0);
      for (int lane = 0; lane < 4; lane++) begin
        rd_data[33*lane +: 33] = {marks[lane], 32'($urandom)};
        offered[32*lane +: 32] = rd_data[33*lane +: 32];
      end
      #1;
      check(rd_en, &not_empty, "rd_en");

      // the word registers hold their value between pops
      if (&not_empty) begin
        expect_data = offered;
        expect_first = marks[0];
        popped = 1'b1;
      end
      expect_valid = rst_n && &not_empty && (marks == 4'hf || marks == 4'h0) && !flush;
      expect_mismatch = rst_n && &not_empty && marks != 4'hf && marks != 4'h0 && !flush;
      valid_count += int'(expect_valid);
      mismatch_count += int'(expect_mismatch);
      flush_drops += int'(rst_n && &not_empty && flush);
    end
    $display("words %0d, mismatches %0d, dropped in flush %0d", valid_count, mismatch_count, flush_drops);
    if (errors == 0) begin
      $display("DESKEW PASS");
    end else begin
      $display("DESKEW FAIL");
      $fatal(1, "deskew errors");
    end
    $finish;
  end

endmodule
