// Shared BCH corrector: syndrome store, Berlekamp-Massey, Chien search and patch output.
module bch_corrector #(
  parameter int CHIEN_PAR = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         flush,
  input  logic [3:0]   synd_valid,
  input  logic [15:0]  synd_tag,
  input  logic [319:0] synd_value,
  input  logic [7:0]   failed_die,
  output logic         patch_valid,
  input  logic         patch_ready,
  output logic [5:0]   patch_tag,
  output logic [4:0]   patch_beat,
  output logic [31:0]  patch_mask,
  output logic         done_valid,
  output logic [5:0]   done_tag,
  output logic         done_uncorrectable,
  output logic [3:0]   done_count
);

  localparam int ENTRIES = 48;
  localparam int SLOTS = 6;

  if (!(CHIEN_PAR inside {8, 10, 16, 20, 32})) begin : g_illegal_chien_par
    $fatal(1, "CHIEN_PAR must be 8, 10, 16, 20 or 32");
  end

  // INTAKE
  // A tag is {slot, line} with line = {lane, half}, which is also the store entry number.
  logic [3:0] taken;
  logic [5:0] lane_tag [4];

  for (genvar n = 0; n < 4; n++) begin : g_lane
    assign lane_tag[n] = {synd_tag[4*n+1 +: 3], 2'(n), synd_tag[4*n]};
    assign taken[n] = synd_valid[n] && (synd_value[80*n +: 80] != 80'd0) && !failed_die[lane_tag[n][2:0]] && !flush;
  end

  // SYNDROME STORE
  // Each entry has its own clock gate, because an enable multiplexer on each of the 3,840 bits
  // would cost more cells than the store itself.
  logic [ENTRIES-1:0][79:0] store;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    localparam int LANE = (e % 8) / 2;

    logic        entry_clk;
    logic [79:0] syndromes;

    clock_gate u_clock_gate (
      .clk(clk),
      .enable(taken[LANE] && lane_tag[LANE] == 6'(e)),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      syndromes <= synd_value[80*LANE +: 80];
    end

    assign store[e] = syndromes;
  end

  // WAITING ORDER
  // Tags are queued one cycle after their entry is written, in lane order within a cycle.
  // Both pointers are one-hot rings so that a write or read select is a single AND-OR.
  logic [3:0]   push;
  logic [5:0]   push_tag [4];
  logic [1:0]   ahead [4];
  logic [2:0]   pushes;
  logic [5:0]   order [ENTRIES];
  logic [ENTRIES-1:0] write_slot;
  logic [ENTRIES-1:0] read_slot;
  logic [5:0]   waiting;
  logic [5:0]   head;
  logic         pop;
  logic         decoder_busy;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      push <= 4'd0;
    end else begin
      push <= taken;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      push_tag[n] <= lane_tag[n];
    end
  end

  always_comb begin
    ahead[0] = 2'd0;
    for (int n = 1; n < 4; n++) begin
      ahead[n] = ahead[n-1] + 2'(push[n-1]);
    end
    pushes = 3'(ahead[3]) + 3'(push[3]);
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_order
    always_ff @(posedge clk) begin
      for (int n = 0; n < 4; n++) begin
        for (int k = 0; k < 4; k++) begin
          if (push[n] && ahead[n] == 2'(k) && write_slot[(e - k + ENTRIES) % ENTRIES]) begin
            order[e] <= push_tag[n];
          end
        end
      end
    end
  end

  always_comb begin
    head = 6'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      head = head | (order[e] & {6{read_slot[e]}});
    end
  end

  assign pop = (waiting != 6'd0) && !decoder_busy && !flush;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_slot <= ENTRIES'(1);
      read_slot <= ENTRIES'(1);
      waiting <= 6'd0;
    end else begin
      case (pushes)
        3'd1: write_slot <= {write_slot[ENTRIES-2:0], write_slot[ENTRIES-1]};
        3'd2: write_slot <= {write_slot[ENTRIES-3:0], write_slot[ENTRIES-1 -: 2]};
        3'd3: write_slot <= {write_slot[ENTRIES-4:0], write_slot[ENTRIES-1 -: 3]};
        3'd4: write_slot <= {write_slot[ENTRIES-5:0], write_slot[ENTRIES-1 -: 4]};
        default: write_slot <= write_slot;
      endcase
      if (pop) begin
        read_slot <= {read_slot[ENTRIES-2:0], read_slot[ENTRIES-1]};
      end
      waiting <= waiting + 6'(pushes) - 6'(pop);
    end
  end

  // CLOCK GATE
  typedef enum logic [1:0] {
    IDLE,
    SEARCH,
    PATCH
  } stage_state_t;

  stage_state_t state;
  logic         gated_clk;
  logic         clock_enable;

  assign clock_enable = !rst_n || flush || (waiting != 6'd0) || decoder_busy || (state != IDLE) || done_valid;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // FETCH
  // The head tag is registered as a one-hot entry select, and the entry is read with an
  // AND-OR in the next cycle, to keep the FIFO read and the 48-way select out of one cycle.
  logic [5:0]   decode_tag;
  logic [ENTRIES-1:0] select;
  logic         fetching;
  logic         berlekamp_busy;
  logic [79:0]  fetched;

  always_ff @(posedge gated_clk) begin
    if (!rst_n || flush) begin
      fetching <= 1'b0;
    end else begin
      fetching <= pop;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pop) begin
      decode_tag <= head;
      for (int e = 0; e < ENTRIES; e++) begin
        select[e] <= (head == 6'(e));
      end
    end
  end

  always_comb begin
    fetched = 80'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      fetched = fetched | (store[e] & {80{select[e]}});
    end
  end

  assign decoder_busy = fetching || berlekamp_busy;

  // BERLEKAMP-MASSEY
  logic [89:0] locator;
  logic [3:0]  degree;
  logic        locator_valid;
  logic        handoff;

  bch_berlekamp u_berlekamp (
    .clk(gated_clk),
    .rst_n(rst_n),
    .clear(flush),
    .start(fetching),
    .syndromes(fetched),
    .taken(handoff),
    .busy(berlekamp_busy),
    .result_valid(locator_valid),
    .locator(locator),
    .degree(degree)
  );

  // CHIEN SEARCH
  logic       search_start;
  logic       search_finished;
  logic [3:0] root_count;
  logic [3:0] entry_count;
  logic [3:0] patch_index;
  logic [4:0] entry_beat;
  logic [31:0] entry_mask;

  assign handoff = locator_valid && (state == IDLE) && !flush;
  assign search_start = handoff && (degree <= 4'd8);

  bch_chien #(
    .CHIEN_PAR(CHIEN_PAR)
  ) u_chien (
    .clk(gated_clk),
    .start(search_start),
    .locator(locator),
    .finished(search_finished),
    .root_count(root_count),
    .entry_count(entry_count),
    .entry_index(patch_index[2:0]),
    .entry_beat(entry_beat),
    .entry_mask(entry_mask)
  );

  // PATCHES AND VERDICT
  logic [3:0] search_degree;
  logic       verdict;
  logic       last_patch;

  assign verdict = (state == SEARCH) && search_finished;
  assign last_patch = (state == PATCH) && patch_ready && (patch_index == entry_count);

  always_ff @(posedge gated_clk) begin
    if (!rst_n || flush) begin
      state <= IDLE;
      patch_valid <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      done_valid <= 1'b0;
      if (handoff && !search_start) begin
        done_valid <= 1'b1;
      end
      if (search_start) begin
        state <= SEARCH;
      end
      if (verdict && root_count == search_degree) begin
        state <= PATCH;
        patch_valid <= 1'b1;
      end
      if (verdict && root_count != search_degree) begin
        state <= IDLE;
        done_valid <= 1'b1;
      end
      if (last_patch) begin
        state <= IDLE;
        patch_valid <= 1'b0;
        done_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (search_start) begin
      patch_tag <= decode_tag;
      search_degree <= degree;
      patch_index <= 4'd0;
    end
    if (verdict || (patch_valid && patch_ready)) begin
      patch_beat <= entry_beat;
      patch_mask <= entry_mask;
      patch_index <= patch_index + 4'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (handoff && !search_start) begin
      done_tag <= decode_tag;
      done_uncorrectable <= 1'b1;
      done_count <= 4'd0;
    end
    if (verdict) begin
      done_tag <= patch_tag;
      done_uncorrectable <= (root_count != search_degree);
      done_count <= (root_count == search_degree) ? root_count : 4'd0;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int n = 0; n < 4; n++) begin
        assert (!taken[n] || synd_tag[4*n+1 +: 3] < 3'(SLOTS));
      end
      assert (int'(waiting) + int'(pushes) <= ENTRIES);
      assert (write_slot != '0 && (write_slot & (write_slot - 1'b1)) == '0);
      assert (read_slot != '0 && (read_slot & (read_slot - 1'b1)) == '0);
    end
  end

endmodule
