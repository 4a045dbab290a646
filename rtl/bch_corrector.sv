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
  // The four syndrome feeds are registered on arrival, because they come from units spread
  // along the block and drive the store clock gates. A tag is {slot, line} with line =
  // {lane, half}, which is also the store entry number.
  logic [3:0]  arrived;
  logic [3:0]  arrived_eligible;  // nonzero syndromes, line not on a failed die
  logic [3:0]  arrived_tag [4];
  logic [3:0][79:0] arrived_value;
  logic [3:0]  taken;
  logic [5:0]  lane_tag [4];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      arrived <= 4'd0;
    end else begin
      arrived <= synd_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      arrived_eligible[n] <= (synd_value[80*n +: 80] != 80'd0) && !failed_die[{2'(n), synd_tag[4*n]}];
      arrived_tag[n] <= synd_tag[4*n +: 4];
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_lane
    logic        lane_clk;
    logic [79:0] value;

    clock_gate u_clock_gate (
      .clk(clk),
      .enable(synd_valid[n]),
      .test_enable(test_enable),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      value <= synd_value[80*n +: 80];
    end

    assign arrived_value[n] = value;
    assign lane_tag[n] = {arrived_tag[n][3:1], 2'(n), arrived_tag[n][0]};
    assign taken[n] = arrived[n] && arrived_eligible[n] && !flush;
  end

  // SYNDROME STORE
  // Each entry has its own clock gate in place of an enable multiplexer on each of its 80 bits,
  // which saves about 8,000 cells.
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
      syndromes <= arrived_value[LANE];
    end

    assign store[e] = syndromes;
  end

  // WAITING ORDER
  // Tags are queued one cycle after their entry is written, in lane order within a cycle.
  // Each lane's place behind the write pointer is registered with the tag, and both pointers
  // are one-hot rings, so that a write or read select is a single AND-OR.
  logic [3:0]   push;
  logic [3:0]   push_offset [4];  // one-hot place of each lane behind the write pointer
  logic [2:0]   pushes;
  logic [5:0]   push_tag [4];
  logic [5:0]   order [ENTRIES];
  logic [ENTRIES-1:0] write_slot;
  logic [ENTRIES-1:0] read_slot;
  logic [5:0]   waiting;
  logic [5:0]   head;
  logic         pop;
  logic         decoder_busy;
  logic [1:0]   ahead [4];

  always_comb begin
    ahead[0] = 2'd0;
    for (int n = 1; n < 4; n++) begin
      ahead[n] = ahead[n-1] + 2'(taken[n-1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      push <= 4'd0;
      pushes <= 3'd0;
    end else begin
      push <= taken;
      pushes <= 3'(ahead[3]) + 3'(taken[3]);
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      push_tag[n] <= lane_tag[n];
      push_offset[n] <= 4'b0001 << ahead[n];
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_order
    always_ff @(posedge clk) begin
      for (int n = 0; n < 4; n++) begin
        for (int k = 0; k < 4; k++) begin
          if (push[n] && push_offset[n][k] && write_slot[(e - k + ENTRIES) % ENTRIES]) begin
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
  // The head tag is registered as a one-hot entry select, the entry is read with an AND-OR
  // into a register in the next cycle, and Berlekamp-Massey starts from that register, so that
  // the FIFO read, the 48-way select and the even syndromes each have a cycle of their own.
  logic [5:0]   decode_tag;
  logic [ENTRIES-1:0] select;
  logic         fetching;
  logic         loading;
  logic         berlekamp_busy;
  logic [79:0]  selected;
  logic [79:0]  fetched;

  always_ff @(posedge gated_clk) begin
    if (!rst_n || flush) begin
      fetching <= 1'b0;
      loading <= 1'b0;
    end else begin
      fetching <= pop;
      loading <= fetching;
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
    selected = 80'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      selected = selected | (store[e] & {80{select[e]}});
    end
  end

  always_ff @(posedge gated_clk) begin
    if (fetching) begin
      fetched <= selected;
    end
  end

  assign decoder_busy = fetching || loading || berlekamp_busy;

  // BERLEKAMP-MASSEY
  logic [89:0] locator;
  logic [3:0]  degree;
  logic        locator_valid;
  logic        handoff;

  bch_berlekamp u_berlekamp (
    .clk(gated_clk),
    .rst_n(rst_n),
    .clear(flush),
    .start(loading),
    .syndromes(fetched),
    .taken(handoff),
    .busy(berlekamp_busy),
    .result_valid(locator_valid),
    .locator(locator),
    .degree(degree)
  );

  // CHIEN SEARCH
  logic       search_finished;
  logic [3:0] root_count;
  logic [3:0] entry_count;
  logic [3:0] patch_index;
  logic [4:0] entry_beat;
  logic [31:0] entry_mask;

  // A locator longer than 8 is searched like any other, because it cannot have as many roots
  // as its length and so always ends uncorrectable. A search started in a flush cycle is
  // abandoned with the rest, so flush is left out here.
  assign handoff = locator_valid && (state == IDLE);

  bch_chien #(
    .CHIEN_PAR(CHIEN_PAR)
  ) u_chien (
    .clk(gated_clk),
    .start(handoff),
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
      if (handoff) begin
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
    if (handoff) begin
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
        assert (!taken[n] || lane_tag[n][5:3] < 3'(SLOTS));
      end
      assert (int'(waiting) + int'(pushes) <= ENTRIES);
      assert (write_slot != '0 && (write_slot & (write_slot - 1'b1)) == '0);
      assert (read_slot != '0 && (read_slot & (read_slot - 1'b1)) == '0);
    end
  end

endmodule
