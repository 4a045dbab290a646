// Patch and marker queue in front of a codeword buffer or a stripe accumulator.
module patch_queue #(
  parameter int DEPTH = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // INPUT
  input  logic        patch_valid,
  input  logic        patch_mark,
  input  logic [5:0]  patch_tag,
  input  logic [4:0]  patch_beat,
  input  logic [31:0] patch_mask,
  output logic        patch_ready,

  // HEAD
  output logic        head_valid,
  output logic        head_mark,
  output logic [5:0]  head_tag,
  output logic [4:0]  head_beat,
  output logic [31:0] head_mask,
  input  logic        pop
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] READY_LIMIT = COUNT_BITS'(DEPTH - 3);

  // INPUT REGISTER
  // Patches arrive from across the block, so they are registered here before they are stored.
  logic        in_valid;
  logic        in_mark;
  logic [5:0]  in_tag;
  logic [4:0]  in_beat;
  logic [31:0] in_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= patch_valid;
    end
    in_mark <= patch_mark;
    in_tag <= patch_tag;
    in_beat <= patch_beat;
    in_mask <= patch_mask;
  end

  // STORAGE
  // Each entry has its own clock gate, which loads it, so the entries need no load multiplexers.
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [43:0]             entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [43:0] contents;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid && (write_pointer == POINTER_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      contents <= {in_mark, in_tag, in_beat, in_mask};
    end

    assign entry[i] = contents;
  end

  // POINTERS
  // The sender registers patch_ready once more and may add a marker after its last patch, so the
  // flag is raised only while three places are free, counting the input register.
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic                  take;

  assign take = pop && head_valid;

  always_comb begin
    count_next = count;
    if (in_valid && !take) begin
      count_next = count + 1'b1;
    end else if (take && !in_valid) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      patch_ready <= 1'b0;
    end else begin
      if (in_valid) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      count <= count_next;
      patch_ready <= (count_next + COUNT_BITS'(patch_valid) <= READY_LIMIT);
    end
  end

  assign head_valid = (count != '0);
  assign {head_mark, head_tag, head_beat, head_mask} = entry[read_pointer];

endmodule
