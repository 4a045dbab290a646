// Patch and marker queue in front of a codeword buffer or a stripe accumulator.
module patch_queue #(
  parameter int DEPTH = 10
) (
  input  logic        clk,
  input  logic        rst_n,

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
  localparam logic [COUNT_BITS-1:0] READY_LIMIT = COUNT_BITS'(DEPTH - 2);

  logic [DEPTH-1:0]       entry_mark;
  logic [5:0]             entry_tag [DEPTH];
  logic [4:0]             entry_beat [DEPTH];
  logic [31:0]            entry_mask [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   count_next;
  logic                    push;
  logic                    take;

  assign push = patch_valid;
  assign take = pop & head_valid;

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      entry_mark[write_pointer] <= patch_mark;
      entry_tag[write_pointer] <= patch_tag;
      entry_beat[write_pointer] <= patch_beat;
      entry_mask[write_pointer] <= patch_mask;
    end
  end

  // POINTERS
  always_comb begin
    count_next = count;
    if (push && !take) begin
      count_next = count + 1'b1;
    end else if (take && !push) begin
      count_next = count - 1'b1;
    end
  end

  // The sender may see patch_ready one cycle late, so it is raised only while two entries are free.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      patch_ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      count <= count_next;
      patch_ready <= (count_next <= READY_LIMIT);
    end
  end

  assign head_valid = (count != '0);
  assign head_mark = entry_mark[read_pointer];
  assign head_tag = entry_tag[read_pointer];
  assign head_beat = entry_beat[read_pointer];
  assign head_mask = entry_mask[read_pointer];

endmodule
