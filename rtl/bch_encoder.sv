// BCH parity of the 560 message bits of a codeword, 32 bits a beat.
module bch_encoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [4:0]  in_beat,
  input  logic [31:0] in_data,
  output logic        parity_valid,
  output logic [79:0] parity
);

  // g(x) below x^80, bit n is the coefficient of x^n
  localparam logic [79:0] GENERATOR = 80'hf0f2_2579_ab84_0012_8ce5;
  localparam int LAST_MESSAGE_BEAT = 17;

  function automatic logic [79:0] x_power_mod(input int exponent);
    logic [79:0] value;
    value = 80'd1;
    for (int e = 0; e < exponent; e++) begin
      value = {value[78:0], 1'b0} ^ (value[79] ? GENERATOR : 80'd0);
    end
    return value;
  endfunction

  // Remainder step (r x^width + d(x) x^80) mod g over {data, remainder}, with data bit j at x^(width-1-j)
  function automatic logic [79:0][111:0] step_rows(input int width);
    logic [79:0][111:0] rows;
    logic [79:0] column;
    for (int r = 0; r < 80; r++) begin
      rows[r] = 112'd0;
    end
    for (int n = 0; n < 80; n++) begin
      column = x_power_mod(n + width);
      for (int r = 0; r < 80; r++) begin
        rows[r][n] = column[r];
      end
    end
    for (int j = 0; j < width; j++) begin
      column = x_power_mod(80 + width - 1 - j);
      for (int r = 0; r < 80; r++) begin
        rows[r][80 + j] = column[r];
      end
    end
    return rows;
  endfunction

  localparam logic [79:0][111:0] FULL_BEAT = step_rows(32);
  localparam logic [79:0][111:0] HALF_BEAT = step_rows(16);

  logic [79:0] remainder;
  logic [79:0] carried;
  logic [79:0] remainder_next;
  logic        half;
  logic        absorb;

  assign carried = in_first ? 80'd0 : remainder;
  assign half = (in_beat == 5'(LAST_MESSAGE_BEAT));
  assign absorb = in_valid && (in_beat <= 5'(LAST_MESSAGE_BEAT));

  // REMAINDER STEP
  for (genvar r = 0; r < 80; r++) begin : g_row
    assign remainder_next[r] = half ? ^({in_data, carried} & HALF_BEAT[r]) : ^({in_data, carried} & FULL_BEAT[r]);
  end

  always_ff @(posedge clk) begin
    if (absorb) begin
      remainder <= remainder_next;
    end
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_valid <= 1'b0;
    end else begin
      parity_valid <= in_valid && half;
    end
  end

  // parity[k] is c[560+k], the coefficient of x^(79-k)
  for (genvar k = 0; k < 80; k++) begin : g_parity
    assign parity[k] = remainder[79 - k];
  end

endmodule
