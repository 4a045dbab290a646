// Chien search over the 640 codeword positions in beat order, CHIEN_PAR positions a cycle.
module bch_chien #(
  parameter int CHIEN_PAR = 16
) (
  input  logic        clk,
  input  logic        start,
  input  logic [89:0] locator,
  output logic        finished,
  output logic [3:0]  root_count,
  output logic [3:0]  entry_count,
  input  logic [2:0]  entry_index,
  output logic [4:0]  entry_beat,
  output logic [31:0] entry_mask
);

  import gf_pkg::*;

  localparam int CYCLES = 640 / CHIEN_PAR;
  localparam int COUNT_BITS = $clog2(CYCLES);
  localparam int GROUPS = (CHIEN_PAR + 7) / 8;

  // Bit i of the codeword is position p = 639 - i, a root when lambda(alpha^-p) = 0.
  // Register j starts at lambda(j) alpha^(-639 j) and steps by alpha^(CHIEN_PAR j), so term j
  // of position i = CHIEN_PAR c + m is register j times alpha^(m j).
  logic [9:0] term [9];
  logic [COUNT_BITS-1:0] cycle_count;
  logic       scanning;

  // EVALUATION
  logic [CHIEN_PAR-1:0] hits;

  for (genvar j = 0; j < 9; j++) begin : g_register
    localparam logic [9:0][9:0] START = times_rows(-639 * j);
    localparam logic [9:0][9:0] STEP = times_rows(CHIEN_PAR * j);

    always_ff @(posedge clk) begin
      if (start) begin
        term[j] <= apply(locator[10*j +: 10], START);
      end else if (scanning) begin
        term[j] <= apply(term[j], STEP);
      end
    end
  end

  for (genvar m = 0; m < CHIEN_PAR; m++) begin : g_position
    logic [9:0] part [9];
    logic [9:0] value;

    assign part[0] = term[0];
    for (genvar j = 1; j < 9; j++) begin : g_term
      localparam logic [9:0][9:0] OFFSET = times_rows(m * j);
      assign part[j] = apply(term[j], OFFSET);
    end

    always_comb begin
      value = part[0];
      for (int j = 1; j < 9; j++) begin
        value = value ^ part[j];
      end
    end

    assign hits[m] = (value == 10'd0);
  end

  // A flush needs no clear here, because the corrector ignores a search it has abandoned and
  // every start sets up the whole pipeline again.
  always_ff @(posedge clk) begin
    if (start) begin
      scanning <= 1'b1;
    end else if (scanning && cycle_count == COUNT_BITS'(CYCLES - 1)) begin
      scanning <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      cycle_count <= '0;
    end else if (scanning) begin
      cycle_count <= cycle_count + 1'b1;
    end
  end

  // STAGE 1: HITS
  logic [CHIEN_PAR-1:0] hits_q;
  logic       hits_valid;
  logic       hits_last;

  always_ff @(posedge clk) begin
    if (start) begin
      hits_valid <= 1'b0;
      hits_last <= 1'b0;
    end else begin
      hits_valid <= scanning;
      hits_last <= scanning && cycle_count == COUNT_BITS'(CYCLES - 1);
    end
  end

  always_ff @(posedge clk) begin
    hits_q <= hits;
  end

  // STAGE 2: BEAT MASKS
  // Hits are placed at the offset within a 64-bit window that starts at the current beat.
  // A cycle that reaches the end of the beat passes the low half on.
  logic [63:0] window;
  logic [63:0] merged;
  logic [4:0]  offset;
  logic [4:0]  window_beat;
  logic        beat_complete;
  logic [3:0]  group_hits [GROUPS];

  assign merged = window | (64'(hits_q) << offset);
  assign beat_complete = (6'(offset) + 6'(CHIEN_PAR)) >= 6'd32;

  // Hits are counted in groups of eight here and the groups are added in the next stage.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_hits[g] = 4'd0;
      for (int m = 8 * g; m < 8 * g + 8 && m < CHIEN_PAR; m++) begin
        group_hits[g] = group_hits[g] + 4'(hits_q[m]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      window <= '0;
      offset <= '0;
      window_beat <= '0;
    end else if (hits_valid) begin
      offset <= 5'(6'(offset) + 6'(CHIEN_PAR));
      if (beat_complete) begin
        window <= {32'd0, merged[63:32]};
        window_beat <= window_beat + 5'd1;
      end else begin
        window <= merged;
      end
    end
  end

  logic       mask_valid;
  logic       mask_last;
  logic       mask_nonzero;
  logic [4:0] mask_beat;
  logic [31:0] mask;
  logic [3:0]  mask_hits [GROUPS];
  logic [3:0]  mask_total;

  always_ff @(posedge clk) begin
    if (start) begin
      mask_valid <= 1'b0;
      mask_last <= 1'b0;
    end else begin
      mask_valid <= hits_valid;
      mask_last <= hits_last;
    end
  end

  always_ff @(posedge clk) begin
    if (hits_valid) begin
      mask_beat <= window_beat;
      mask <= merged[31:0];
      mask_nonzero <= beat_complete && (merged[31:0] != 32'd0);
      mask_hits <= group_hits;
    end
  end

  // STAGE 3: ROOT LIST
  // A locator of degree at most 8 has at most 8 roots, so neither the counts nor the list overflow.
  logic [4:0]  list_beat [8];
  logic [31:0] list_mask [8];

  always_comb begin
    mask_total = 4'd0;
    for (int g = 0; g < GROUPS; g++) begin
      mask_total = mask_total + mask_hits[g];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      finished <= 1'b0;
    end else if (mask_valid && mask_last) begin
      finished <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      root_count <= '0;
      entry_count <= '0;
    end else if (mask_valid) begin
      root_count <= root_count + mask_total;
      if (mask_nonzero) begin
        entry_count <= entry_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mask_valid && mask_nonzero) begin
      list_beat[entry_count[2:0]] <= mask_beat;
      list_mask[entry_count[2:0]] <= mask;
    end
  end

  assign entry_beat = list_beat[entry_index];
  assign entry_mask = list_mask[entry_index];

endmodule
