// Unit bench of bch_encoder against the reference model's vectors.
module bch_encoder_tb;

  localparam int MAX_CASES = 256;
  localparam int MAX_LATENCY = 2;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic [4:0]  in_beat = '0;
  logic [31:0] in_data = '0;
  logic        parity_valid;
  logic [79:0] parity;

  bch_encoder dut (.*);

  always #0.5 clk = ~clk;

  logic [723:0] cases [MAX_CASES];
  int case_count;
  string case_dir;

  int expected_case [$];
  longint expected_cycle [$];
  longint cycle = 0;
  int checked = 0;
  int errors = 0;
  int worst_latency = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && parity_valid) begin
      if (expected_case.size() == 0) begin
        $display("FAIL: unexpected parity_valid in cycle %0d", cycle);
        errors++;
      end else begin
        int index;
        int latency;
        index = expected_case.pop_front();
        latency = int'(cycle - expected_cycle.pop_front());
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
        if (parity !== cases[index][719:640]) begin
          $display("FAIL: case %0d parity %h want %h", index, parity, cases[index][719:640]);
          errors++;
        end
        if (latency > MAX_LATENCY) begin
          $display("FAIL: case %0d parity %0d cycles after beat 17", index, latency);
          errors++;
        end
        checked++;
      end
    end
  end

  task automatic send(int index, bit gaps);
    for (int b = 0; b < 20; b++) begin
      while (gaps && $urandom_range(3) == 0) begin
        in_valid = 1'b0;
        in_first = 1'($urandom);
        in_beat = 5'($urandom_range(19));
        in_data = 32'($urandom);
        @(negedge clk);
      end
      in_valid = 1'b1;
      in_first = (b == 0);
      in_beat = 5'(b);
      in_data = cases[index][32*b +: 32];
      @(negedge clk);
      if (b == 17) begin
        expected_case.push_back(index);
        expected_cycle.push_back(cycle - 1);
      end
    end
    in_valid = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases/bch";
    end
    for (int n = 0; n < MAX_CASES; n++) begin
      cases[n] = '0;
    end
    $readmemh({case_dir, "/encoder.hex"}, cases);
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
    end
    repeat (MAX_LATENCY + 2) @(negedge clk);

    if (expected_case.size() != 0) begin
      $display("FAIL: %0d parity results missing", expected_case.size());
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: bch_encoder, %0d errors", errors);
    end
    $display("PASS: bch_encoder, %0d codewords checked, parity %0d cycle(s) after beat 17", checked, worst_latency);
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "FAIL: bch_encoder watchdog");
  end

endmodule
