// Inversionless Berlekamp-Massey for the binary BCH code (t = 8), two cycles an iteration.
module bch_berlekamp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic [79:0] syndromes,
  input  logic        taken,
  output logic        busy,
  output logic        result_valid,
  output logic [89:0] locator,
  output logic [3:0]  degree
);

  import gf_pkg::*;

  localparam logic [9:0][9:0] SQUARE = power_rows(2);
  localparam logic [9:0][9:0] FOURTH = power_rows(4);
  localparam logic [9:0][9:0] EIGHTH = power_rows(8);

  logic [9:0] window [9];        // S(2r+1-i), zero below S1
  logic [9:0] upcoming [14];     // S(2r+2) onwards
  logic [9:0] lambda [9];
  logic [9:0] correction [8];    // B(x)
  logic [9:0] gamma;
  logic [9:0] partial [3];       // discrepancy in three parts
  logic [3:0] length;
  logic [2:0] iteration;
  logic       update_phase;
  logic       running;

  // EVEN SYNDROMES
  logic [9:0] odd [8];
  logic [9:0] load [14];

  for (genvar n = 0; n < 8; n++) begin : g_odd
    assign odd[n] = syndromes[10*n +: 10];
  end

  assign load[0] = apply(odd[0], SQUARE);
  assign load[1] = odd[1];
  assign load[2] = apply(odd[0], FOURTH);
  assign load[3] = odd[2];
  assign load[4] = apply(odd[1], SQUARE);
  assign load[5] = odd[3];
  assign load[6] = apply(odd[0], EIGHTH);
  assign load[7] = odd[4];
  assign load[8] = apply(odd[2], SQUARE);
  assign load[9] = odd[5];
  assign load[10] = apply(odd[1], FOURTH);
  assign load[11] = odd[6];
  assign load[12] = apply(odd[3], SQUARE);
  assign load[13] = odd[7];

  // SHARED MULTIPLIERS
  // The discrepancy phase forms lambda(i) * window(i); the update phase reuses the
  // same multipliers for gamma * lambda(i). The discrepancy is registered as three partial
  // sums and completed in the update phase, which balances the two phases.
  logic [9:0] scaled [9];
  logic [9:0] shifted [9];
  logic [9:0] delta;
  logic       length_change;

  for (genvar i = 0; i < 9; i++) begin : g_term
    assign scaled[i] = multiply(lambda[i], update_phase ? gamma : window[i]);
    if (i == 0) begin : g_first
      assign shifted[i] = 10'd0;
    end else begin : g_rest
      assign shifted[i] = multiply(delta, correction[i-1]);
    end
  end

  assign delta = partial[0] ^ partial[1] ^ partial[2];

  assign length_change = (delta != 10'd0) && ({1'b0, iteration} >= length);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      running <= 1'b0;
      result_valid <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      result_valid <= 1'b0;
    end else if (running && update_phase && iteration == 3'd7) begin
      running <= 1'b0;
      result_valid <= 1'b1;
    end else if (taken) begin
      result_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      iteration <= 3'd0;
      update_phase <= 1'b0;
    end else if (running) begin
      update_phase <= ~update_phase;
      if (update_phase) begin
        iteration <= iteration + 3'd1;
      end
    end
  end

  // DATAPATH
  always_ff @(posedge clk) begin
    if (start) begin
      window[0] <= odd[0];
      for (int i = 1; i < 9; i++) begin
        window[i] <= 10'd0;
      end
      for (int i = 0; i < 14; i++) begin
        upcoming[i] <= load[i];
      end
      lambda[0] <= 10'd1;
      for (int i = 1; i < 9; i++) begin
        lambda[i] <= 10'd0;
      end
      correction[0] <= 10'd1;
      for (int i = 1; i < 8; i++) begin
        correction[i] <= 10'd0;
      end
      gamma <= 10'd1;
      length <= 4'd0;
    end else if (running && !update_phase) begin
      for (int g = 0; g < 3; g++) begin
        partial[g] <= scaled[3*g] ^ scaled[3*g+1] ^ scaled[3*g+2];
      end
    end else if (running) begin
      for (int i = 0; i < 9; i++) begin
        lambda[i] <= scaled[i] ^ shifted[i];
      end
      if (length_change) begin
        correction[0] <= 10'd0;
        for (int i = 1; i < 8; i++) begin
          correction[i] <= lambda[i-1];
        end
        gamma <= delta;
        length <= {iteration, 1'b1} - length;
      end else begin
        correction[0] <= 10'd0;
        correction[1] <= 10'd0;
        for (int i = 2; i < 8; i++) begin
          correction[i] <= correction[i-2];
        end
      end
      window[0] <= upcoming[1];
      window[1] <= upcoming[0];
      for (int i = 2; i < 9; i++) begin
        window[i] <= window[i-2];
      end
      for (int i = 0; i < 12; i++) begin
        upcoming[i] <= upcoming[i+2];
      end
    end
  end

  // RESULT
  for (genvar i = 0; i < 9; i++) begin : g_locator
    assign locator[10*i +: 10] = lambda[i];
  end

  assign degree = length;
  assign busy = running || result_valid;

endmodule
