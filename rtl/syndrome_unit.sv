// Odd BCH syndromes S1..S15 of one lane, one 32-bit beat a cycle.
module syndrome_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [3:0]  in_tag,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic [3:0]  out_tag,
  output logic [79:0] out_syndromes,
  output logic        out_nonzero
);

  import gf_pkg::*;

  // Beat b adds sum_j c[32b+j] alpha^(k(31-j)), so bit j of the beat has column alpha^(k(31-j))
  function automatic logic [9:0][31:0] beat_rows(input int k);
    logic [9:0][31:0] rows;
    logic [9:0] column;
    for (int j = 0; j < 32; j++) begin
      column = alpha_power(k * (31 - j));
      for (int r = 0; r < 10; r++) begin
        rows[r][j] = column[r];
      end
    end
    return rows;
  endfunction

  logic [79:0] syndromes;
  logic [79:0] syndromes_next;

  // HORNER STEP PER ODD SYNDROME
  for (genvar n = 0; n < 8; n++) begin : g_odd
    localparam int K = 2 * n + 1;
    localparam logic [9:0][9:0] SHIFT = times_rows(32 * K);
    localparam logic [9:0][31:0] BEAT = beat_rows(K);

    logic [9:0] carried;

    assign carried = in_first ? 10'd0 : apply(syndromes[10*n +: 10], SHIFT);
    assign syndromes_next[10*n +: 10] = carried ^ apply_word(in_data, BEAT);
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      syndromes <= syndromes_next;
    end
  end

  // RESULT
  // The accumulator is the result in the cycle after the last beat, so a following codeword
  // may start in that same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid & in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_last) begin
      out_tag <= in_tag;
    end
  end

  assign out_syndromes = syndromes;
  assign out_nonzero = |syndromes;

endmodule
