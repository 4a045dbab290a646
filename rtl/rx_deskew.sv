// Receive deskew: pops the four elastic buffers together and registers the aligned 128-bit word.
module rx_deskew (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   not_empty,
  input  logic [131:0] rd_data,
  output logic         rd_en,
  output logic         word_valid,
  output logic         word_first,
  output logic [127:0] word_data,
  output logic         mismatch,
  input  logic         flush
);

  logic [3:0] first;
  logic       agree;

  // The word registers load only on a pop, because the buffer entries that are not yet readable change on rx_clk.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign first[lane] = rd_data[33*lane+32];

    always_ff @(posedge clk) begin
      if (rd_en) begin
        word_data[32*lane +: 32] <= rd_data[33*lane +: 32];
      end
    end
  end

  // rd_en stays combinational. A registered enable would decide on the occupancy of the cycle before, and the pop
  // loop through all four channels would still have to close in one cycle.
  assign rd_en = &not_empty;
  assign agree = &first | ~|first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      mismatch <= 1'b0;
    end else begin
      word_valid <= rd_en & agree & ~flush;
      mismatch <= rd_en & ~agree & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_en) begin
      word_first <= first[0];
    end
  end

endmodule
