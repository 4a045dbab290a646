// Unit bench of syndrome_unit against the reference model's vectors.
module syndrome_unit_tb;

  localparam int MAX_CASES = 512;
  localparam int MAX_LATENCY = 3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic        in_last = 1'b0;
  logic [3:0]  in_tag = '0;
  logic [31:0] in_data = '0;
  logic        out_valid;
  logic [3:0]  out_tag;
  logic [79:0] out_syndromes;
  logic        out_nonzero;

  syndrome_unit dut (.*);

  always #0.5 clk = ~clk;

  logic [723:0] cases [MAX_CASES];
  int case_count;
  string case_dir;

  // EXPECTED RESULTS, IN ORDER
  int expected_case [$];
  logic [3:0] expected_tag [$];
  longint expected_cycle [$];
  longint cycle = 0;
  int checked = 0;
  int errors = 0;
  int worst_latency = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && out_valid) begin
      if (expected_case.size() == 0) begin
        $display("FAIL: unexpected out_valid in cycle %0d", cycle);
        errors++;
      end else begin
        int index;
        int latency;
        logic [79:0] want;
        index = expected_case.pop_front();
        want = cases[index][719:640];
        if (out_syndromes !== want || out_nonzero !== (want != 0) || out_tag !== expected_tag.pop_front()) begin
          $display("FAIL: case %0d syndromes %h want %h, nonzero %b, tag %h", index, out_syndromes, want, out_nonzero, out_tag);
          errors++;
        end
        latency = int'(cycle - expected_cycle.pop_front());
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
        if (latency > MAX_LATENCY) begin
          $display("FAIL: case %0d result %0d cycles after the last beat", index, latency);
          errors++;
        end
        checked++;
      end
    end
  end

  task automatic send(int index, bit gaps);
    logic [3:0] tag;
    tag = 4'($urandom);
    for (int b = 0; b < 20; b++) begin
      while (gaps && $urandom_range(3) == 0) begin
        in_valid = 1'b0;
        in_data = 32'($urandom);
        @(negedge clk);
      end
      in_valid = 1'b1;
      in_first = (b == 0);
      in_last = (b == 19);
      in_tag = tag;
      in_data = cases[index][32*b +: 32];
      @(negedge clk);
      if (b == 19) begin
        expected_case.push_back(index);
        expected_tag.push_back(tag);
        expected_cycle.push_back(cycle - 1);
      end
    end
    in_valid = 1'b0;
    in_first = 1'b0;
    in_last = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases/bch";
    end
    for (int n = 0; n < MAX_CASES; n++) begin
      cases[n] = '0;
    end
    $readmemh({case_dir, "/syndrome.hex"}, cases);
    case_count = 0;
    while (case_count < MAX_CASES && cases[case_count][723:720] == 4'h1) begin
      case_count++;
    end
    if (case_count == 0) begin
      $fatal(1, "FAIL: no cases read from %s", case_dir);
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // back to back, then with gaps
    for (int n = 0; n < case_count; n++) begin
      send(n, 1'b0);
    end
    for (int n = 0; n < case_count; n++) begin
      send(n, 1'b1);
      if ($urandom_range(4) == 0) begin
        repeat ($urandom_range(3)) @(negedge clk);
      end
    end
    repeat (MAX_LATENCY + 2) @(negedge clk);

    if (expected_case.size() != 0) begin
      $display("FAIL: %0d results missing", expected_case.size());
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: syndrome_unit, %0d errors", errors);
    end
    $display("PASS: syndrome_unit, %0d codewords checked, result %0d cycle(s) after the last beat", checked, worst_latency);
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "FAIL: syndrome_unit watchdog");
  end

endmodule
