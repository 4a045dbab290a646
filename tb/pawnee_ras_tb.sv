// Self-checking top-level testbench of Pawnee-RAS, driven and checked at the ports only.
module pawnee_ras_tb;
  timeunit 1ps;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] IRQ_STATUS = 12'h008;
  localparam logic [11:0] IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] SETTLE = 12'h010;
  localparam logic [11:0] READ_TIMEOUT = 12'h014;
  localparam logic [11:0] THRESHOLDS = 12'h018;
  localparam logic [11:0] FAILED_DIE = 12'h01C;
  localparam logic [11:0] REGION_RANGE = 12'h020;
  localparam logic [11:0] REGION_SIZE = 12'h024;
  localparam logic [11:0] SPARE_NEXT = 12'h028;
  localparam logic [11:0] SPARE_LIMIT = 12'h02C;
  localparam logic [11:0] LOG_HEAD = 12'h030;
  localparam logic [11:0] LOG_TAIL = 12'h034;
  localparam logic [11:0] COUNTERS = 12'h040;
  localparam logic [11:0] MEM_ADDR = 12'h080;
  localparam logic [11:0] MEM_WDATA_LO = 12'h084;
  localparam logic [11:0] MEM_WDATA_HI = 12'h088;
  localparam logic [11:0] MEM_CMD = 12'h08C;
  localparam logic [11:0] MEM_RDATA_LO = 12'h090;
  localparam logic [11:0] MEM_RDATA_HI = 12'h094;

  localparam int MEMORY_CURSOR = 0;
  localparam int MEMORY_WAY0 = 1;
  localparam int MEMORY_WAY1 = 2;
  localparam int MEMORY_LOG = 3;

  // COUNTERS AND EVENTS
  localparam int C_CHECKED = 0;
  localparam int C_CORRECTED = 1;
  localparam int C_DRIFT = 2;
  localparam int C_REBUILDS = 3;
  localparam int C_MISMATCHES = 4;
  localparam int C_LOST = 5;
  localparam int C_FRAMING = 6;
  localparam int C_RETIREMENTS = 7;
  localparam int C_OVERFLOWS = 8;
  localparam int C_COMPARE = 9;
  localparam int C_TIMEOUTS = 10;
  localparam int C_ABORTS = 11;
  localparam int C_OVERWRITES = 12;
  localparam int C_DROPPED = 13;
  localparam int C_PASSES = 14;
  localparam int COUNTER_COUNT = 15;

  localparam int EV_DRIFT = 1;
  localparam int EV_REBUILT = 2;
  localparam int EV_MISMATCH = 3;
  localparam int EV_LOST = 4;
  localparam int EV_FRAMING = 5;
  localparam int EV_RETIRED = 6;
  localparam int EV_OVERFLOW = 7;
  localparam int EV_COMPARE = 8;
  localparam int EV_TIMEOUT = 9;
  localparam int EV_ABORT = 10;
  localparam int EV_SKIP = 11;
  localparam int EV_RX_FAULT = 12;

  // STRIPE OUTCOMES AND LINE STATES
  localparam int OUT_CLEAN = 0;
  localparam int OUT_CORRECTED = 1;
  localparam int OUT_REBUILT = 2;
  localparam int OUT_MISMATCH = 3;
  localparam int OUT_LOST = 4;
  localparam int OUT_FRAMING = 5;

  localparam int LINE_CLEAN = 0;
  localparam int LINE_CORRECTED = 1;
  localparam int LINE_UNCORRECTABLE = 2;
  localparam int LINE_FAILED = 3;
  localparam int LINE_WRONG = 4;

  // INJECTION KINDS
  localparam int INJ_NONE = 0;
  localparam int INJ_ERRORS = 1;         // param: bit errors, 1 to 8
  localparam int INJ_UNCORRECTABLE = 2;  // param: pattern index (0-7 weight 9, 8-11 weight 12, 12-15 dense)
  localparam int INJ_ZEROS = 3;
  localparam int INJ_WRONG = 4;          // another codeword, with param bit errors on top
  localparam int INJ_SPREAD = 5;         // param: bit errors, 1 to 8, each in a beat of its own
  localparam int INJ_EARLY_DEGREE = 6;   // param: pattern index, 8 errors (early_degree.hex)

  localparam int FAULT_NONE = 0;
  localparam int FAULT_DROP_BEAT = 1;
  localparam int FAULT_DROP_READ = 2;
  localparam int FAULT_ONES = 3;
  localparam int FAULT_SKEW = 4;          // the other channels start 24 beats after fault_channel

  localparam int STRIPE_BEATS = 40;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  typedef logic [639:0] codeword_t;

  // DUT PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic por_n = 1'b0;
  logic apb_clk = 1'b0;
  logic apb_rst_n = 1'b0;
  logic rx_clock [4];
  logic rx_reset_n [4];
  logic rx_valid [4];
  logic [31:0] rx_data [4];
  logic cmd_valid;
  logic cmd_ready = 1'b0;
  logic cmd_last;
  logic [127:0] cmd_data;
  logic hw_req_valid = 1'b0;
  logic [31:0] hw_req_stripe = '0;
  logic hw_rsp_valid;
  logic hw_rsp_hold;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic ras_irq;
  logic scan_en = 1'b0;
  logic [13:0] scan_in = '0;
  logic [13:0] scan_out;

  pawnee_ras dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .por_n(por_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .rx_clk0(rx_clock[0]),
    .rx_clk1(rx_clock[1]),
    .rx_clk2(rx_clock[2]),
    .rx_clk3(rx_clock[3]),
    .rx_rst_n0(rx_reset_n[0]),
    .rx_rst_n1(rx_reset_n[1]),
    .rx_rst_n2(rx_reset_n[2]),
    .rx_rst_n3(rx_reset_n[3]),
    .rx0_valid(rx_valid[0]),
    .rx1_valid(rx_valid[1]),
    .rx2_valid(rx_valid[2]),
    .rx3_valid(rx_valid[3]),
    .rx0_data(rx_data[0]),
    .rx1_data(rx_data[1]),
    .rx2_data(rx_data[2]),
    .rx3_data(rx_data[3]),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_last(cmd_last),
    .cmd_data(cmd_data),
    .hw_req_valid(hw_req_valid),
    .hw_req_stripe(hw_req_stripe),
    .hw_rsp_valid(hw_rsp_valid),
    .hw_rsp_hold(hw_rsp_hold),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .ras_irq(ras_irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Values for the DUT's inputs. The bench's class computes them and module processes drive the ports, because a
  // write made inside a class method does not wake the DUT's combinational logic in a Verilator build. Each
  // method returns the pin values it chose, and the process assigns the pins from that result: Verilator does not
  // see a module variable written inside a method, and may move a later read of it ahead of the call.
  logic next_apb_rst_n = 1'b0;
  logic next_psel = 1'b0;
  logic next_penable = 1'b0;
  logic next_pwrite = 1'b0;
  logic [11:0] next_paddr = '0;
  logic [31:0] next_pwdata = '0;
  logic [3:0] next_pstrb = '0;
  logic [2:0] next_pprot = '0;

  typedef struct packed {
    logic psel;
    logic penable;
    logic pwrite;
    logic [11:0] paddr;
    logic [31:0] pwdata;
    logic [3:0] pstrb;
    logic [2:0] pprot;
    logic rst_n;
  } apb_pins_t;
  logic lane_valid [4];
  logic [31:0] lane_data [4];
  logic lane_reset_n [4];

  // RUN SETTINGS
  string test_name = "";
  int unsigned seed = 1;
  int unsigned random_state = 32'h1234_5678;
  bit clocks_go = 1'b0;
  bit checks_on = 1'b0;
  int core_high_ps = 471;
  int core_low_ps = 470;
  int rx_period_ps [4];
  int rx_phase_ps [4];
  int rx_skew_beats [4];
  int apb_phase_ps = 0;
  longint latency_ps = 120_000;
  longint stripe_period_ps = 50_000;
  longint watchdog_ps = 400_000_000;
  int ready_low_percent = 0;
  int gap_percent = 0;
  int host_percent = 0;
  int host_delay_max = 6;
  bit host_delay_fixed = 1'b0;
  int host_region = 8;
  bit host_pick_walk = 1'b0;
  bit trace = 1'b0;                      // +trace prints every command beat, answer and reset

  // CLOCKS
  longint core_cycle = 0;
  longint apb_cycle = 0;

  // MEDIA CONTENTS
  logic [643:0] pool_file [64];
  logic [643:0] pattern_file [16];
  logic [643:0] early_file [8];
  codeword_t pool [64];
  codeword_t pattern [16];
  codeword_t early_pattern [8];
  codeword_t live [longint];             // true contents of {stripe, line}

  // INJECTION PLAN, BY {stripe, line}
  int plan_kind [longint];              // key {stripe, line, read number}
  int plan_param [longint];
  int stripe_reads [longint];            // READ_STRIPEs taken of each stripe

  // A lost codeword followed, in the next read that its slot takes, by a correctable one on the same line
  bit follow_on = 1'b0;
  bit follow_armed = 1'b0;
  logic [2:0] follow_slot = '0;
  int follow_line = 0;
  int follow_count = 0;

  // Whole-read faults, by read number
  int fault_kind = FAULT_NONE;
  longint fault_read = -1;
  int fault_channel = 0;
  int fault_beat = 0;
  int fault_repeat = 0;                  // all-ones: also fill this many later reads of the same stripe
  logic [31:0] fault_stripe = '0;
  bit drop_mode = 1'b0;
  longint fault_reads [$];               // reads that carried a planted receive fault
  longint drop_gap_cycles = 512;

  // MIRRORS OF WHAT SOFTWARE PROGRAMMED
  int drift_threshold = 4;
  int retire_threshold = 7;
  logic [7:0] failed_die = '0;
  int read_timeout_cycles = 1024;
  logic [26:0] spare_next_model = '0;
  logic [26:0] spare_limit_model = '0;
  int region_first = 0;
  int region_last = 0;
  int old_region_first = 0;
  int old_region_last = 0;
  int old_range_reads_left = 0;          // reads of the previous range still allowed after a change
  int region_size = 256;
  bit region_enabled [256];
  bit region_rebuild [256];
  logic [7:0] irq_enable_model = '0;

  // Retirement map as the engine should hold it
  logic [7:0] map_lost [longint];
  bit map_entry [longint];
  int map_set_used [int];
  int retired_line_of [longint];
  logic [26:0] spare_of [longint];
  int retire_pending [longint];          // line of an expected retirement copy
  bit retire_optional_write [longint];
  logic [7:0] retire_choices [longint];  // lines due together in one check, any of which may be the one retired
  int due_count [longint];               // {stripe, line} -> corrected count of a line due for retirement
  logic [2:0] due_slot [longint];

  // READ RECORDS
  typedef struct packed {
    logic [31:0] stripe;
    logic [2:0] slot;
    logic spare_valid;
    logic [2:0] retired_line;
    logic [26:0] spare;
    longint taken_cycle;
    longint order;
    longint start_ps;
    logic dropped;
    logic ones;
    logic [3:0] channels_done;
    logic started;
    longint first_beat_ps;
    logic [2:0] outcome;
    logic [7:0] writes;
    logic [7:0] lost;
    logic unjudged;                      // taken during a drain, so its data is dropped
  } read_t;

  read_t reads [longint];
  codeword_t read_words [longint];       // key: read number * 8 + line
  longint reads_taken = 0;
  longint read_taken_cycle [longint];    // by read number, kept after the data is sent
  logic [31:0] read_stripe_of [longint];
  longint order_counter = 0;
  longint previous_start_ps = 0;
  longint last_read_taken_cycle = -1;
  longint earliest_read_cycle = 0;
  bit reads_refused = 1'b0;              // hold every READ_STRIPE at the port
  bit patrol_on = 1'b0;                  // PATROL_EN as software last wrote it
  longint reads_forbidden_from = NEVER;  // no READ_STRIPE may show from this cycle (patrol off, engine idle)
  logic [31:0] refuse_except = '0;
  bit refuse_except_valid = 1'b0;

  // Per-stripe timing, for the hold rules
  longint read_visible_cycle [longint];
  longint read_done_cycle [longint];
  longint last_read_order [longint];
  longint packet_header_cycle [longint];
  longint packet_last_cycle [longint];
  longint go_request_cycle [longint];
  longint go_order [longint];

  // Expected writes
  logic [7:0] writes_allowed [longint];
  logic [7:0] writes_optional [longint];  // writes that a planted receive fault makes possible, not required
  longint writes_expected = 0;
  longint writes_seen = 0;
  longint spare_copies_seen = 0;
  bit strict_writes = 1'b1;
  bit reads_again_only_after_go = 1'b0;   // no drain and no second pass: a stripe is read again only after a go

  // Expected counters and events
  longint expect_counter [COUNTER_COUNT];
  bit counter_known [COUNTER_COUNT];
  logic [7:0] expect_irq = '0;
  bit irq_known = 1'b1;

  typedef struct packed {
    logic [3:0] kind;
    logic [2:0] line;
    logic [4:0] count;
    logic [31:0] stripe;
    logic [2:0] slot;
    logic [7:0] pass;
    logic check_line;
    logic check_count;
    logic check_stripe;
    logic check_pass;
    logic optional;                      // may be absent
  } event_t;

  event_t expected_events [$];
  int seen_kinds [int];
  int tolerated_kinds [int];             // kind -> 1: may appear any number of times
  int minimum_kinds [int];               // kind -> least number that must appear
  bit check_event_pass = 1'b0;           // events carry the pass of their read, which is its read number
  int event_pass = 0;

  // Codeword buffer upsets, by {stripe, line, read number}
  bit upset_plan [longint];
  longint upset_expire_ps [codeword_upset::ENTRIES];
  longint upsets_planted = 0;

  // Receive resets: a watched beat, and the reads that a reset cuts
  longint watch_read = -1;
  int watch_channel = 0;
  int watch_beat = 0;
  longint watch_ps = -1;
  logic [31:0] cut_stripes [$];
  longint cut_reads = 0;

  // Unrequested beats behind the last read of a batch
  longint unrequested_first = -1;
  longint unrequested_after = -1;
  longint unrequested_gap_ps = 0;

  // Hold bound of rebuild stripes that are only rebuilt, with nothing in the corrector and cmd_ready high:
  // H = 20 + (N + 2) x 100 core cycles after the latest channel's beat 39, where N counts the other stripes whose
  // holds or writes end in that time (at most 10)
  bit release_check = 1'b0;
  logic [31:0] release_watch [$];
  longint release_cycle [longint];       // stripe -> cycle its last write was taken
  longint last_hold_compare [longint];   // stripe -> compare cycle of its latest hold answer
  longint releases_seen = 0;
  longint release_margin = NEVER;        // least H minus hold over the stripes checked

  // A drain that the bench starts with a receive reset, while the port holds a READ_STRIPE. Reads taken before the
  // drain ends are never judged, and the first READ_STRIPE offered after them ends it.
  bit drain_open = 1'b0;
  longint drain_start_cycle = -1;
  logic [31:0] drained_stripes [$];
  int drained_reads_before [$];

  // Walk order
  bit walk_strict = 1'b0;
  int walk_next_offset [int];
  int walk_previous_region = -1;
  int offset_reads [longint];

  // RECEIVE CHANNELS
  longint channel_next [4];
  int channel_beat [4];
  bit channel_active [4];
  longint channel_total [4];

  // COMMAND PORT
  bit packet_open = 1'b0;
  int packet_beat = 0;
  logic [127:0] packet_header = '0;
  codeword_t packet_data = '0;
  bit previous_stalled = 1'b0;
  logic [128:0] previous_beat = '0;
  int ready_force = -1;                  // -1 policy, 0 low, 1 high
  bit ready_low_on_write = 1'b0;         // hold cmd_ready low once a WRITE_LINE header shows
  longint write_hold_cycles = 0;
  longint write_hold_until = 0;
  int write_hold_beat = 0;
  longint last_beat_hold_cycles = 0;     // then also hold the last data beat this long
  longint last_beat_hold_until = 0;
  longint writes_on_port = 0;
  logic [31:0] last_write_stripe = '0;
  longint last_write_header_cycle = -1;
  logic [31:0] open_packet_stripe = '0;
  bit open_packet = 1'b0;                // a WRITE_LINE header has shown and its last beat is not taken
  logic [31:0] recent_reads [6];
  int recent_index = 0;
  longint read_taken_of_stripe [longint];

  // RESETS ON THE CORE CLOCK
  int core_reset_want = 1;               // pin levels wanted, applied at the next falling edge
  int por_want = 1;
  longint reset_assert_cycle = -1;
  longint reset_release_cycle = -1;
  bit reset_window_packet = 1'b0;        // a WRITE_LINE was under way when the core reset came
  longint reset_packet_end = -1;
  bit reset_is_por = 1'b0;
  // The core logic takes core_rst_n and por_n through a reset synchronizer and a second synchronizer, so it sees
  // each pin change two cycles after the falling edge that applies it. The rules below count from that view.
  localparam int CORE_RESET_LAG = 2;
  logic [1:0] reset_pins_applied [CORE_RESET_LAG + 2] = '{default: 2'b11};

  // HOST WRITE PATH
  bit request_issued [4];
  bit request_repeated [4];              // sent by the repeating host path, which is its own retry
  longint request_cycle [4];
  logic [31:0] request_stripe [4];
  logic [31:0] host_queue [$];
  longint host_due [$];
  logic [31:0] host_due_stripe [$];
  int host_due_line [$];
  longint go_count = 0;
  longint hold_count = 0;
  longint unanswered_count = 0;
  longint host_writes_done = 0;
  bit repeat_on = 1'b0;                  // a request for repeat_stripe in every cycle, as two held writes retrying
  logic [31:0] repeat_stripe = '0;
  bit go_after_write = 1'b0;             // one request for write_go_stripe in the cycle after its last write beat
  logic [31:0] write_go_stripe = '0;
  longint writes_of_stripe [longint];    // WRITE_LINEs of a stripe whose last beat was taken
  longint writes_back_to_back = 0;       // headers that showed within two cycles of the last beat of one of the stripe
  longint certain_overwrites = 0;
  longint certain_skips = 0;
  longint overwrite_order [longint];     // stripe -> order of a go that must cause a read again
  longint last_read_id [longint];        // stripe -> read number of its latest READ_STRIPE
  longint read_shown_cycle [longint];    // read number -> cycle its READ_STRIPE first showed
  longint reread_order [longint];        // stripe -> order of the read that answers such a go

  // APB MASTER
  bit apb_busy = 1'b0;
  bit apb_abandon = 1'b0;
  bit apb_request_valid = 1'b0;
  bit apb_request_done = 1'b0;
  bit apb_request_write = 1'b0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_wdata = '0;
  logic [3:0] apb_request_strobe = '0;
  logic [31:0] apb_result_rdata = '0;
  bit apb_result_slverr = 1'b0;
  int apb_state = 0;
  int apb_waited = 0;

  // The bench's procedures sit in a class, so that each is compiled once instead of being inlined into
  // every caller (which made a build take over ten minutes).
  class Bench;

    // ASSOCIATIVE ARRAY READS
    // Reading a missing key of an associative array inserts it in a Verilator build, and an && guard is not
    // always kept as a short circuit, so every read that may miss goes through one of these.
    function automatic longint value_of(ref longint values [longint], input longint key, input longint missing);
      if (values.exists(key)) return values[key];
      return missing;
    endfunction

    function automatic int int_of(ref int values [longint], input longint key, input int missing);
      if (values.exists(key)) return values[key];
      return missing;
    endfunction

    function automatic int int_at(ref int values [int], input int key, input int missing);
      if (values.exists(key)) return values[key];
      return missing;
    endfunction

    function automatic logic [7:0] mask_of(ref logic [7:0] values [longint], input longint key);
      if (values.exists(key)) return values[key];
      return '0;
    endfunction

    function automatic bit flag_of(ref bit values [longint], input longint key);
      if (values.exists(key)) return values[key];
      return 1'b0;
    endfunction

    // PRNG
    function automatic int unsigned next_random();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function automatic int below(int n);
      if (n <= 1) return 0;
      return int'(next_random() % n);
    endfunction

    function automatic bit chance(int percent);
      return below(100) < percent;
    endfunction

    // VERDICT
    function automatic void fail(string reason);
      $display("BENCH FAIL %s (at %0t ps, core cycle %0d)", reason, $time, core_cycle);
      $finish;
    endfunction

    function automatic void note(string message);
      $display("[%0t ps] %s", $time, message);
    endfunction

    // MEDIA CONTENTS
    function automatic longint line_key(logic [31:0] stripe, int line);
      return {29'd0, stripe, line[2:0]};
    endfunction

    function automatic int unsigned mix(logic [31:0] value);
      logic [31:0] h;
      h = value ^ 32'h9E37_79B9;
      h = h ^ (h >> 16);
      h = h * 32'h7FEB_352D;
      h = h ^ (h >> 15);
      h = h * 32'h846C_A68B;
      h = h ^ (h >> 16);
      return h;
    endfunction

    // Each data line is the XOR of two different pool codewords, so stripes rarely share a line.
    function automatic void fill_stripe(logic [31:0] stripe);
      codeword_t parity_line;
      int first;
      int second;
      parity_line = '0;
      for (int line = 0; line < 7; line++) begin
        first = int'(mix(stripe ^ (line * 32'h0101_0101)) % 64);
        second = (first + 1 + int'(mix(stripe + line * 7 + 32'h55) % 63)) % 64;
        live[line_key(stripe, line)] = pool[first] ^ pool[second];
        parity_line ^= pool[first] ^ pool[second];
      end
      live[line_key(stripe, 7)] = parity_line;
    endfunction

    function automatic codeword_t truth(logic [31:0] stripe, int line);
      if (!live.exists(line_key(stripe, line))) fill_stripe(stripe);
      return live[line_key(stripe, line)];
    endfunction

    function automatic codeword_t random_errors(int count);
      codeword_t errors;
      int position;
      errors = '0;
      while (count > 0) begin
        position = below(640);
        if (!errors[position]) begin
          errors[position] = 1'b1;
          count--;
        end
      end
      return errors;
    endfunction

    // One error in each of count different beats, so that the corrector sends a patch for every error
    function automatic codeword_t spread_errors(int count);
      codeword_t errors;
      logic [19:0] used;
      int beat;
      errors = '0;
      used = '0;
      while (count > 0) begin
        beat = below(20);
        if (!used[beat]) begin
          used[beat] = 1'b1;
          errors[32 * beat + below(32)] = 1'b1;
          count--;
        end
      end
      return errors;
    endfunction

    function automatic codeword_t other_codeword(codeword_t avoid);
      codeword_t candidate;
      candidate = pool[below(64)] ^ pool[below(64)];
      while (candidate == '0 || candidate == avoid) candidate = pool[below(64)] ^ pool[below(64)];
      return candidate;
    endfunction

    // INJECTION PLAN
    // One entry for each read of the line from first_read to last_read (0 is the stripe's first read)
    function automatic void plan(logic [31:0] stripe, int line, int kind, int param, int first_read = 0,
                                 int last_read = 0);
      longint key;
      for (int nth = first_read; nth <= last_read; nth++) begin
        key = plan_key(stripe, line, nth);
        plan_kind[key] = kind;
        plan_param[key] = param;
      end
    endfunction

    function automatic longint plan_key(logic [31:0] stripe, int line, int nth);
      return {line_key(stripe, line), nth[7:0]};
    endfunction

    // RECEIVE CHANNELS
    function automatic logic [32:0] drive_channel(int c);
      longint id;
      int line;
      int beat;
      codeword_t word;
      longint minimum;
      lane_valid[c] = 1'b0;
      lane_data[c] = next_random();
      if (c == 0) expire_upsets();
      if (!lane_reset_n[c] && rx_reset_n[c]) cut_by_reset(c);
      if (!channel_active[c]) begin
        forever begin
          if (!reads.exists(channel_next[c])) break;
          if (!reads[channel_next[c]].dropped) break;
          reads[channel_next[c]].channels_done[c] = 1'b1;
          retire_read_record(channel_next[c]);
          channel_next[c]++;
        end
        // Each channel starts at its own skew, but never more than 4 beats after the first one, drift included
        if (reads.exists(channel_next[c])) begin
          id = channel_next[c];
          if (fault_kind == FAULT_SKEW && id == fault_read ?
              $time >= reads[id].start_ps + (c == fault_channel ? 0 : 24 * 1250) :
              $time >= reads[id].start_ps + rx_skew_beats[c] * 1250 ||
              reads[id].started && $time + rx_period_ps[c] > reads[id].first_beat_ps + 4700) begin
            channel_active[c] = 1'b1;
            channel_beat[c] = 0;
            if (!reads[id].started) begin
              reads[id].started = 1'b1;
              reads[id].first_beat_ps = $time;
            end
          end
        end
      end
      if (!channel_active[c]) return {lane_valid[c], lane_data[c]};

      // A gap is taken only by a channel ahead of the slowest, so the skew never grows.
      minimum = channel_total[0];
      for (int k = 1; k < 4; k++) if (channel_total[k] < minimum) minimum = channel_total[k];
      if (gap_percent > 0 && channel_total[c] > minimum && chance(gap_percent)) return {lane_valid[c], lane_data[c]};

      id = channel_next[c];
      beat = channel_beat[c];
      channel_beat[c]++;
      channel_total[c]++;
      if (id == watch_read && c == watch_channel && beat == watch_beat) watch_ps = $time;
      if (!(fault_kind == FAULT_DROP_BEAT && id == fault_read && c == fault_channel && beat == fault_beat)) begin
        line = 2 * c + (beat >= 20 ? 1 : 0);
        word = read_words[id * 8 + line];
        lane_valid[c] = 1'b1;
        lane_data[c] = word[32 * (beat % 20) +: 32];
      end
      if (channel_beat[c] == STRIPE_BEATS) begin
        channel_active[c] = 1'b0;
        reads[id].channels_done[c] = 1'b1;
        channel_next[c]++;
        retire_read_record(id);
      end
      return {lane_valid[c], lane_data[c]};
    endfunction

    function automatic void retire_read_record(longint id);
      logic [31:0] stripe;
      if (reads[id].channels_done != 4'hF) return;
      stripe = reads[id].stripe;
      if (value_of(last_read_order, stripe, -1) == reads[id].order)
        read_done_cycle[stripe] = core_cycle + 1;
      if (trace) note($sformatf("cycle %0d read %0d of stripe %h returned", core_cycle, id, stripe));
      for (int line = 0; line < 8; line++) read_words.delete(id * 8 + line);
      reads.delete(id);
    endfunction

    // A stripe's worth of beats on every channel with no READ_STRIPE behind it, at least gap_ps after the last one
    function automatic void send_unrequested_stripe(longint gap_ps = 0);
      longint id;
      id = reads_taken;
      reads_taken++;
      reads[id] = '0;
      reads[id].stripe = 32'hFFFF_FFFF;
      reads[id].taken_cycle = core_cycle;
      reads[id].order = order_counter++;
      reads[id].start_ps = $time + 2000;
      if (reads[id].start_ps < previous_start_ps + stripe_period_ps + gap_ps)
        reads[id].start_ps = previous_start_ps + stripe_period_ps + gap_ps;
      previous_start_ps = reads[id].start_ps;
      read_taken_cycle[id] = core_cycle;
      read_stripe_of[id] = 32'hFFFF_FFFF;
      for (int line = 0; line < 8; line++) read_words[id * 8 + line] = other_codeword('0);
    endfunction

    function automatic bit media_idle();
      for (int c = 0; c < 4; c++) if (channel_active[c] || reads.exists(channel_next[c])) return 1'b0;
      return 1'b1;
    endfunction

    // PREDICTION OF A STRIPE'S OUTCOME
    function automatic void add_event(int kind, int line, int count, logic [31:0] stripe, int slot, bit check_line,
                                      bit check_count);
      event_t e;
      e.kind = kind[3:0];
      e.line = line[2:0];
      e.count = count[4:0];
      e.stripe = stripe;
      e.slot = slot[2:0];
      e.pass = event_pass[7:0];
      e.check_line = check_line;
      e.check_count = check_count;
      e.check_stripe = 1'b1;
      e.check_pass = check_event_pass;
      e.optional = 1'b0;
      expected_events.push_back(e);
    endfunction

    function automatic void expect_count(int index, int amount = 1);
      expect_counter[index] += amount;
    endfunction

    function automatic bit set_has_room(logic [31:0] stripe);
      int set;
      set = int'(stripe[7:0]);
      if (map_entry.exists(stripe)) return 1'b1;
      return int_at(map_set_used, set, 0) < 2;
    endfunction

    function automatic void allocate_entry(logic [31:0] stripe);
      int set;
      set = int'(stripe[7:0]);
      if (map_entry.exists(stripe)) return;
      map_entry[stripe] = 1'b1;
      map_lost[stripe] = '0;
      if (!map_set_used.exists(set)) map_set_used[set] = 0;
      map_set_used[set]++;
    endfunction

    function automatic void predict(longint id, int state [8], int count [8]);
      logic [31:0] stripe;
      int slot;
      int lost;
      int outcome;
      int framing_lane;
      bit wrong;
      bit corrected;
      logic [7:0] writes;
      logic [7:0] lost_mask;
      int retire_line;
      int retire_count;
      int candidates;
      logic [7:0] due;
      logic [7:0] lost_before;
      stripe = reads[id].stripe;
      slot = int'(reads[id].slot);
      lost = 0;
      lost_mask = '0;
      wrong = 1'b0;
      corrected = 1'b0;
      framing_lane = -1;
      for (int line = 0; line < 8; line++) begin
        if (state[line] == LINE_UNCORRECTABLE || state[line] == LINE_FAILED) begin
          lost++;
          lost_mask[line] = 1'b1;
        end
        if (state[line] == LINE_WRONG) wrong = 1'b1;
        if (count[line] > 0) corrected = 1'b1;
      end
      for (int lane = 3; lane >= 0; lane--)
        if (state[2 * lane] == LINE_UNCORRECTABLE && state[2 * lane + 1] == LINE_UNCORRECTABLE) framing_lane = lane;

      if (framing_lane >= 0) outcome = OUT_FRAMING;
      else if (lost >= 2) outcome = OUT_LOST;
      else if (lost == 1) outcome = OUT_REBUILT;
      else if (wrong) outcome = OUT_MISMATCH;
      else if (corrected) outcome = OUT_CORRECTED;
      else outcome = OUT_CLEAN;
      if (lost == 1 && wrong) fail("test plan error: a silently wrong line in a stripe that is rebuilt");

      writes = '0;
      if (outcome <= OUT_REBUILT) begin
        writes = lost_mask;
        for (int line = 0; line < 8; line++)
          if (state[line] == LINE_CORRECTED && drift_threshold != 0 && count[line] >= drift_threshold) writes[line] = 1'b1;
      end
      reads[id].outcome = outcome[2:0];
      reads[id].lost = lost_mask;

      // Counters, events and interrupts
      case (outcome)
        OUT_CLEAN, OUT_CORRECTED, OUT_REBUILT: begin
          expect_count(C_CHECKED);
          for (int line = 0; line < 8; line++) if (state[line] == LINE_CORRECTED) expect_count(C_CORRECTED);
          for (int line = 0; line < 8; line++)
            if (writes[line] && !lost_mask[line]) begin
              expect_count(C_DRIFT);
              add_event(EV_DRIFT, line, count[line], stripe, slot, 1'b1, 1'b1);
            end
          if (outcome == OUT_REBUILT) begin
            expect_count(C_REBUILDS);
            for (int line = 0; line < 8; line++)
              if (lost_mask[line]) add_event(EV_REBUILT, line, 0, stripe, slot, 1'b1, 1'b0);
          end
        end
        OUT_MISMATCH: begin
          expect_count(C_CHECKED);
          expect_count(C_MISMATCHES);
          expect_irq[0] = 1'b1;
          add_event(EV_MISMATCH, 0, 0, stripe, slot, 1'b0, 1'b0);
          if (corrected) counter_known[C_CORRECTED] = 1'b0;
        end
        OUT_LOST: begin
          expect_count(C_CHECKED);
          expect_count(C_LOST);
          expect_irq[1] = 1'b1;
          add_event(EV_LOST, 0, lost, stripe, slot, 1'b0, 1'b1);
          if (corrected) counter_known[C_CORRECTED] = 1'b0;
        end
        default: begin
          expect_count(C_FRAMING);
          expect_irq[2] = 1'b1;
          add_event(EV_FRAMING, 2 * framing_lane, 0, stripe, slot, 1'b0, 1'b0);
          counter_known[C_CHECKED] = 1'b0;
          counter_known[C_CORRECTED] = 1'b0;
        end
      endcase

      // Retirement: a count at RETIRE, or a line lost while its lost bit is already set. Of two or more lines due in
      // one check one is retired and the others overflow, and the interface note leaves free which one is retired,
      // so the lowest stands in until the copy names its line.
      candidates = 0;
      retire_line = -1;
      retire_count = 0;
      due = '0;
      lost_before = mask_of(map_lost, stripe);
      if (outcome <= OUT_REBUILT) begin
        for (int line = 7; line >= 0; line--) begin
          if (state[line] == LINE_CORRECTED && retire_threshold != 0 && count[line] >= retire_threshold) begin
            candidates++;
            due[line] = 1'b1;
            retire_line = line;
            retire_count = count[line];
          end
          if (lost_mask[line] && lost_before[line]) begin
            candidates++;
            due[line] = 1'b1;
            retire_line = line;
            retire_count = 0;
          end
        end
      end
      if (candidates > 1 && drift_threshold != 0) fail("test plan error: two lines due for retirement with DRIFT set");
      if (outcome == OUT_REBUILT || outcome == OUT_LOST) begin
        allocate_entry(stripe);
        map_lost[stripe] |= lost_mask;
      end
      if (retire_line >= 0) begin
        if (retired_line_of.exists(stripe) || spare_next_model + retire_pending.num() == spare_limit_model ||
            !set_has_room(stripe)) begin
          for (int line = 0; line < 8; line++) begin
            if (!due[line]) continue;
            expect_count(C_OVERFLOWS);
            expect_irq[3] = 1'b1;
            add_event(EV_OVERFLOW, line, 0, stripe, slot, 1'b1, 1'b0);
          end
        end else begin
          allocate_entry(stripe);
          retire_pending[stripe] = retire_line;
          retire_optional_write[stripe] = writes[retire_line];
          writes[retire_line] = 1'b0;
          expect_count(C_RETIREMENTS);
          add_event(EV_RETIRED, retire_line, retire_count, stripe, slot, 1'b1, retire_count > 0);
          retire_choices.delete(stripe);
          if (candidates > 1) begin
            retire_choices[stripe] = due;
            due_slot[stripe] = slot[2:0];
            for (int line = 0; line < 8; line++) begin
              if (!due[line]) continue;
              due_count[line_key(stripe, line)] = lost_mask[line] ? 0 : count[line];
              if (line == retire_line) continue;
              expect_count(C_OVERFLOWS);
              expect_irq[3] = 1'b1;
              add_event(EV_OVERFLOW, line, 0, stripe, slot, 1'b1, 1'b0);
            end
          end
        end
      end

      reads[id].writes = writes;
      if (mask_of(writes_allowed, stripe) != 0 && strict_writes)
        fail($sformatf("stripe %h read again before its expected writes (lines %b) came", stripe,
                       writes_allowed[stripe]));
      writes_allowed[stripe] = writes;
      for (int line = 0; line < 8; line++) if (writes[line]) writes_expected++;
    endfunction

    // A go may have hit the lock entry of the stripe's previous read if it was compared after that entry could
    // exist. The lock has six entries, so the entry was allocated after the READ_STRIPE six reads before it showed.
    function automatic bit go_may_have_hit(logic [31:0] stripe);
      longint previous;
      longint earliest;
      previous = value_of(last_read_id, stripe, -1);
      if (previous < 0 || region_rebuild[stripe[31:24]]) return 1'b0;
      earliest = previous >= 6 ? value_of(read_shown_cycle, previous - 6, 0) : 0;
      return value_of(go_request_cycle, stripe, -10) + 1 >= earliest;
    endfunction

    // SCHEDULER: READ_STRIPE
    function automatic bit in_range(int region, int first, int last);
      if (first <= last) return region >= first && region <= last;
      return region >= first || region <= last;
    endfunction

    function automatic bit stripe_in_walk(logic [31:0] stripe);
      int region;
      region = int'(stripe[31:24]);
      return in_range(region, region_first, region_last) && region_enabled[region] &&
             (int'(stripe[23:0]) < region_size || int'(stripe[23:0]) == int_at(walk_next_offset, region, -1));
    endfunction

    function automatic int next_enabled_region(int region);
      int candidate;
      candidate = region;
      for (int step = 0; step < 256; step++) begin
        candidate = (candidate == region_last) ? region_first : (candidate + 1) % 256;
        if (region_enabled[candidate]) return candidate;
      end
      return region;
    endfunction

    function automatic void follow_walk(logic [31:0] stripe);
      int region;
      int offset;
      region = int'(stripe[31:24]);
      offset = int'(stripe[23:0]);
      if (!walk_strict) begin
        if (offset >= int_at(walk_next_offset, region, 0)) walk_next_offset[region] = offset + 1 >= region_size ? 0 : offset + 1;
        return;
      end
      if (walk_previous_region >= 0 && region != next_enabled_region(walk_previous_region))
        fail($sformatf("walk: read of region %0d after region %0d, expected region %0d", region,
                       walk_previous_region, next_enabled_region(walk_previous_region)));
      if (offset != int_at(walk_next_offset, region, offset))
        fail($sformatf("walk: region %0d read at offset %0d, expected %0d", region, offset, int_at(walk_next_offset, region, 0)));
      walk_previous_region = region;
      walk_next_offset[region] = offset + 1 >= region_size ? 0 : offset + 1;
    endfunction

    // In a strict walk every READ_STRIPE is the walk's own take, so a read of a region's last offset is a wrap of its
    // cursor. Elsewhere it may be a read again, and REGION_PASSES and REGION_PASS are then left out.
    int passes_of_region [int];

    function automatic void count_pass(logic [31:0] stripe);
      int region;
      region = int'(stripe[31:24]);
      if (int'(stripe[23:0]) + 1 < region_size) return;
      if (!walk_strict) begin
        counter_known[C_PASSES] = 1'b0;
        return;
      end
      expect_count(C_PASSES);
      expect_irq[7] = 1'b1;
      passes_of_region[region] = int_at(passes_of_region, region, 0) + 1;
    endfunction

    function automatic void take_read(logic [127:0] header);
      logic [31:0] stripe;
      longint id;
      longint key;
      codeword_t word;
      codeword_t base;
      int state [8];
      int count [8];
      int kind;
      int nth;
      stripe = header[31:0];
      id = reads_taken;
      reads_taken++;
      if (header[123:121] > 3'd5) fail($sformatf("READ_STRIPE with slot %0d", header[123:121]));
      if (!stripe_in_walk(stripe)) begin
        // Stripes that the engine tracked before REGION_RANGE changed may still be read
        if (old_range_reads_left > 0 && in_range(int'(stripe[31:24]), old_region_first, old_region_last))
          old_range_reads_left--;
        else
          fail($sformatf("READ_STRIPE of stripe %h, which is outside the programmed walk", stripe));
      end
      if (core_cycle < earliest_read_cycle)
        fail($sformatf("READ_STRIPE taken in cycle %0d, before cycle %0d (READ_TIMEOUT after the reset)", core_cycle,
                       earliest_read_cycle));

      // The spare fields must follow the retirements already completed
      if (retired_line_of.exists(stripe)) begin
        if (!header[39] || int'(header[38:36]) != retired_line_of[stripe] || header[90:64] != spare_of[stripe])
          fail($sformatf("READ_STRIPE of %h names spare valid %0d line %0d spare %0d, expected line %0d spare %0d: once a retirement is recorded in the map, every READ_STRIPE of the stripe names the retired line and its spare",
                         stripe, header[39], header[38:36], header[90:64], retired_line_of[stripe], spare_of[stripe]));
      end else if (header[39]) begin
        fail($sformatf("READ_STRIPE of %h names a spare, but no line of it was retired", stripe));
      end
      follow_walk(stripe);
      count_pass(stripe);

      if (!stripe_reads.exists(stripe)) stripe_reads[stripe] = 0;
      nth = stripe_reads[stripe];
      stripe_reads[stripe]++;
      key = {32'd0, stripe};
      if (!offset_reads.exists(key)) offset_reads[key] = 0;
      offset_reads[key]++;

      reads[id] = '0;
      reads[id].stripe = stripe;
      reads[id].slot = header[123:121];
      reads[id].spare_valid = header[39];
      reads[id].retired_line = header[38:36];
      reads[id].spare = header[90:64];
      reads[id].taken_cycle = core_cycle;
      reads[id].order = order_counter++;
      read_taken_cycle[id] = core_cycle;
      read_stripe_of[id] = stripe;
      read_taken_of_stripe[stripe] = core_cycle;
      read_shown_cycle[id] = value_of(read_visible_cycle, stripe, core_cycle);
      if (value_of(overwrite_order, stripe, -1) > value_of(last_read_order, stripe, -1) || go_may_have_hit(stripe))
        reread_order[stripe] = reads[id].order;
      last_read_id[stripe] = id;
      if (reads_again_only_after_go && nth > 0) begin
        if (value_of(reread_order, stripe, -1) != reads[id].order)
          fail($sformatf("stripe %h read again with no go answered since its last READ_STRIPE showed", stripe));
        if (nth > 1) fail($sformatf("stripe %h read a third time in one pass", stripe));
      end
      last_read_order[stripe] = reads[id].order;

      // Lost media: this read and every read until the engine has gone quiet are never answered
      if (drop_mode && last_read_taken_cycle >= 0 && core_cycle - last_read_taken_cycle >= drop_gap_cycles) drop_mode = 1'b0;
      if (fault_kind == FAULT_DROP_READ && id == fault_read) drop_mode = 1'b1;
      reads[id].dropped = drop_mode;
      last_read_taken_cycle = core_cycle;

      if (reads[id].dropped || (fault_kind == FAULT_DROP_BEAT || fault_kind == FAULT_SKEW) && id == fault_read)
        fault_reads.push_back(id);

      // A missing beat leaves the line it falls in unreadable, so the engine may rebuild and write it
      if (fault_kind == FAULT_DROP_BEAT && id == fault_read) begin
        if (!writes_optional.exists(stripe)) writes_optional[stripe] = '0;
        writes_optional[stripe][2 * fault_channel + (fault_beat >= 20 ? 1 : 0)] = 1'b1;
      end

      if (fault_kind == FAULT_ONES && (id == fault_read || (fault_repeat > 0 && stripe == fault_stripe && id > fault_read))) begin
        if (id == fault_read) fault_stripe = stripe;
        else fault_repeat--;
        reads[id].ones = 1'b1;
        fault_reads.push_back(id);
      end

      // Reads of the batch that unrequested beats will follow have a correctable codeword B on every lane, in this
      // read and the next, so that the corrector still works through them when the drain comes
      if (id >= unrequested_first && id <= unrequested_after)
        for (int lane = 0; lane < 4; lane++)
          plan(stripe, 2 * lane + 1, INJ_ERRORS, lane == 2 ? 4 : 1 + lane % 3, nth, nth + 1);

      // The next read in the slot of a lost codeword corrects the same line (see test_rebuild)
      if (follow_armed && reads[id].slot == follow_slot) begin
        plan(stripe, follow_line, INJ_ERRORS, 2, nth, nth);
        follow_armed = 1'b0;
        follow_count++;
      end
      if (follow_on && !follow_armed) begin
        for (int line = 0; line < 8; line++) begin
          if (int_of(plan_kind, plan_key(stripe, line, nth), INJ_NONE) == INJ_UNCORRECTABLE) begin
            follow_armed = 1'b1;
            follow_slot = reads[id].slot;
            follow_line = line;
          end
        end
      end

      for (int line = 0; line < 8; line++) begin
        base = truth(stripe, line);
        word = base;
        state[line] = LINE_CLEAN;
        count[line] = 0;
        key = plan_key(stripe, line, nth);
        kind = int_of(plan_kind, key, INJ_NONE);
        case (kind)
          INJ_ERRORS: begin
            word = base ^ random_errors(plan_param[key]);
            state[line] = LINE_CORRECTED;
            count[line] = plan_param[key];
          end
          INJ_SPREAD: begin
            word = base ^ spread_errors(plan_param[key]);
            state[line] = LINE_CORRECTED;
            count[line] = plan_param[key];
          end
          INJ_EARLY_DEGREE: begin
            word = base ^ early_pattern[plan_param[key]];
            state[line] = LINE_CORRECTED;
            count[line] = 8;
          end
          INJ_UNCORRECTABLE: begin
            word = base ^ pattern[plan_param[key]];
            state[line] = LINE_UNCORRECTABLE;
          end
          INJ_ZEROS: begin
            word = '0;
            state[line] = LINE_WRONG;
          end
          INJ_WRONG: begin
            word = other_codeword(base);
            if (plan_param[key] > 0) word = word ^ random_errors(plan_param[key]);
            state[line] = LINE_WRONG;
            count[line] = plan_param[key];
          end
          default: ;
        endcase
        if (failed_die[line]) begin
          state[line] = LINE_FAILED;
          count[line] = 0;
        end
        if (reads[id].ones) word = '1;
        read_words[id * 8 + line] = word;
      end

      if (reads[id].ones) begin
        for (int line = 0; line < 8; line++) begin
          state[line] = failed_die[line] ? LINE_FAILED : LINE_UNCORRECTABLE;
          count[line] = 0;
        end
      end
      // A read taken before the bench's drain has ended is dropped by the engine, and its stripe is read again
      if (drain_open && !reads[id].dropped) begin
        reads[id].unjudged = 1'b1;
        writes_allowed[stripe] = '0;
        drained_stripes.push_back(stripe);
        drained_reads_before.push_back(nth + 1);
      end
      event_pass = nth;
      if (reads[id].dropped) reads[id].channels_done = 4'h0;
      else if (!reads[id].unjudged) predict(id, state, count);

      // A held host write for every rebuild stripe, retried until it is let go
      if (release_check && region_rebuild[stripe[31:24]]) begin
        release_watch.push_back(stripe);
        host_queue.push_back(stripe);
      end

      if (trace)
        note($sformatf("cycle %0d read %0d of stripe %h (slot %0d): outcome %0d, writes %b", core_cycle, id, stripe,
                       reads[id].slot, reads[id].outcome, reads[id].writes));

      // Data starts a fixed round trip after the READ_STRIPE, and never faster than the media streams
      reads[id].start_ps = $time + latency_ps;
      if (!reads[id].dropped) begin
        if (reads[id].start_ps < previous_start_ps + stripe_period_ps) reads[id].start_ps = previous_start_ps + stripe_period_ps;
        previous_start_ps = reads[id].start_ps;
        plant_upsets(id, nth);
      end

      // The drain that the unrequested beats start may come before the outcome of a read of the batch, and then
      // aborts it
      if (id >= unrequested_first && id <= unrequested_after) begin
        foreach (expected_events[k])
          if (expected_events[k].stripe == stripe && expected_events[k].slot == reads[id].slot)
            expected_events[k].optional = 1'b1;
        if (!writes_optional.exists(stripe)) writes_optional[stripe] = '0;
        writes_optional[stripe] |= writes_allowed[stripe];
        writes_allowed[stripe] = '0;
        if (id == unrequested_after) send_unrequested_stripe(unrequested_gap_ps);
      end
    endfunction

    // CODEWORD BUFFER UPSETS
    // One bit of a beat of a line that is to be written is inverted as the codeword buffer stores it. The beat has no
    // planted error, so no patch touches it, and its value occurs only once in the read, so the upset lands there.
    function automatic void plant_upsets(longint id, int nth);
      logic [31:0] stripe;
      codeword_t word;
      codeword_t errors;
      logic [31:0] value;
      int slot;
      int beat;
      int entry;
      bit unique_value;
      stripe = reads[id].stripe;
      slot = int'(reads[id].slot);
      for (int line = 0; line < 8; line++) begin
        if (!flag_of(upset_plan, plan_key(stripe, line, nth))) continue;
        if (!reads[id].writes[line])
          fail($sformatf("bench error: upset planted in line %0d of stripe %h, which is not written", line, stripe));
        word = read_words[id * 8 + line];
        errors = word ^ truth(stripe, line);
        beat = -1;
        for (int step = 0; step < 20 && beat < 0; step++) begin
          value = word[32 * ((step + line) % 20) +: 32];
          unique_value = value != '0 && errors[32 * ((step + line) % 20) +: 32] == '0;
          for (int other = 0; other < 160; other++)
            if (other != 20 * line + (step + line) % 20 && read_words[id * 8 + other / 20][32 * (other % 20) +: 32] == value)
              unique_value = 1'b0;
          for (int k = 0; k < codeword_upset::ENTRIES; k++)
            if (codeword_upset::armed[k] && codeword_upset::match[k] == value) unique_value = 1'b0;
          if (unique_value) beat = (step + line) % 20;
        end
        entry = -1;
        for (int k = codeword_upset::ENTRIES - 1; k >= 0; k--) if (!codeword_upset::armed[k]) entry = k;
        if (beat < 0 || entry < 0)
          fail($sformatf("bench error: no upset could be planted in line %0d of stripe %h", line, stripe));
        codeword_upset::match[entry] = word[32 * beat +: 32];
        codeword_upset::flip[entry] = 32'd1 << below(32);
        codeword_upset::armed[entry] = 1'b1;
        upset_expire_ps[entry] = reads[id].start_ps + 150_000;
        upsets_planted++;
        if (trace) note($sformatf("cycle %0d upset in beat %0d of line %0d of stripe %h (slot %0d)", core_cycle, beat, line,
                                  stripe, slot));

        // The compare fails: no write, a COMPARE_MISMATCH event. Whether the drift rewrite that was not written is
        // still logged and counted is not stated, so its DRIFT_REWRITE event may be absent.
        reads[id].writes[line] = 1'b0;
        writes_allowed[stripe][line] = 1'b0;
        writes_expected--;
        if (!reads[id].lost[line]) begin
          counter_known[C_DRIFT] = 1'b0;
          foreach (expected_events[k])
            if (expected_events[k].kind == EV_DRIFT && expected_events[k].stripe == stripe &&
                expected_events[k].slot == slot[2:0] && expected_events[k].line == line[2:0])
              expected_events[k].optional = 1'b1;
        end
        add_event(EV_COMPARE, line, 0, stripe, slot, 1'b1, 1'b1);
        expect_count(C_COMPARE);
        expect_irq[4] = 1'b1;
      end
    endfunction

    function automatic void expire_upsets();
      for (int k = 0; k < codeword_upset::ENTRIES; k++)
        if (codeword_upset::armed[k] && $time > upset_expire_ps[k]) codeword_upset::armed[k] = 1'b0;
    endfunction

    // A receive reset cuts every read whose beats on that channel are not all driven before its pin falls. No beat of
    // a cut read may be accepted, so the read is never judged: none of its writes or events may come, and it is read
    // again after the drain.
    function automatic void cut_by_reset(int c);
      logic [31:0] stripe;
      int k;
      for (longint id = channel_next[c]; id < reads_taken; id++) begin
        if (!reads.exists(id) || reads[id].dropped) continue;
        stripe = reads[id].stripe;
        if (value_of(last_read_id, stripe, -1) == id) writes_allowed[stripe] = '0;
        k = 0;
        while (k < expected_events.size()) begin
          if (expected_events[k].check_stripe && expected_events[k].stripe == stripe &&
              expected_events[k].slot == reads[id].slot)
            expected_events.delete(k);
          else
            k++;
        end
        cut_stripes.push_back(stripe);
        cut_reads++;
        if (trace) note($sformatf("cycle %0d read %0d of stripe %h cut by rx_rst_n%0d", core_cycle, id, stripe, c));
      end
    endfunction

    // The copy names the line retired out of those due together. The line that stood in for it becomes an overflow
    // instead, and its own write, if its outcome has one, is required again.
    function automatic void choose_retired_line(logic [31:0] stripe, int line);
      int previous;
      logic [2:0] slot;
      logic [7:0] allowed;
      previous = int_of(retire_pending, stripe, -1);
      if (previous == line || previous < 0) return;
      slot = due_slot[stripe];
      foreach (expected_events[k]) begin
        if (expected_events[k].stripe != stripe || expected_events[k].slot != slot) continue;
        if (expected_events[k].kind == EV_RETIRED && expected_events[k].line == previous[2:0]) begin
          expected_events[k].line = line[2:0];
          expected_events[k].count = 5'(int_of(due_count, line_key(stripe, line), 0));
          expected_events[k].check_count = int_of(due_count, line_key(stripe, line), 0) > 0;
        end else if (expected_events[k].kind == EV_OVERFLOW && expected_events[k].line == line[2:0]) begin
          expected_events[k].line = previous[2:0];
        end
      end
      if (flag_of(retire_optional_write, stripe)) begin
        writes_allowed[stripe][previous] = 1'b1;
        writes_expected++;
      end
      allowed = mask_of(writes_allowed, stripe);
      retire_optional_write[stripe] = allowed[line];
      if (allowed[line]) begin
        writes_allowed[stripe][line] = 1'b0;
        writes_expected--;
      end
      retire_pending[stripe] = line;
    endfunction

    // SCHEDULER: WRITE_LINE
    function automatic void finish_write(logic [127:0] header, codeword_t data);
      logic [31:0] stripe;
      int line;
      logic [7:0] allowed;
      logic [7:0] optional;
      bit ordinary;
      stripe = header[31:0];
      line = int'(header[38:36]);
      if (data != truth(stripe, line))
        fail($sformatf("WRITE_LINE of stripe %h line %0d carries data that is not the line's true codeword", stripe, line));
      if (header[39]) begin
        ordinary = 1'b0;
        if (int_of(retired_line_of, stripe, -1) == line) ordinary = spare_of[stripe] == header[90:64];
        if (!ordinary) begin
          if (retired_line_of.exists(stripe))
            fail($sformatf("retirement copy of stripe %h line %0d, but line %0d is already retired", stripe, line,
                           retired_line_of[stripe]));
          if (retire_choices.exists(stripe) && retire_choices[stripe][line]) choose_retired_line(stripe, line);
          if (int_of(retire_pending, stripe, -1) != line)
            fail($sformatf("unexpected retirement copy of stripe %h line %0d", stripe, line));
          if (header[90:64] != spare_next_model)
            fail($sformatf("retirement copy of stripe %h to spare %0d, expected SPARE_NEXT %0d, which only the copies written advance",
                           stripe, header[90:64], spare_next_model));
          retired_line_of[stripe] = line;
          spare_of[stripe] = header[90:64];
          spare_next_model++;
          retire_pending.delete(stripe);
          retire_choices.delete(stripe);
          spare_copies_seen++;
          order_counter++;
          return;
        end
      end else if (int_of(retired_line_of, stripe, -1) == line) begin
        fail($sformatf("WRITE_LINE of retired line %0d of stripe %h without its spare", line, stripe));
      end
      allowed = mask_of(writes_allowed, stripe);
      if (!allowed[line]) begin
        optional = mask_of(writes_optional, stripe);
        if (flag_of(retire_optional_write, stripe) && int_of(retire_pending, stripe, -1) == line) begin
          retire_optional_write[stripe] = 1'b0;
        end else if (optional[line]) begin
          writes_optional[stripe][line] = 1'b0;
        end else begin
          fail($sformatf("WRITE_LINE of stripe %h line %0d, which its outcome does not call for", stripe, line));
        end
      end else begin
        writes_allowed[stripe][line] = 1'b0;
        writes_seen++;
      end
      order_counter++;
    endfunction

    // COMMAND PORT
    function automatic bit choose_ready();
      if (ready_force >= 0) return ready_force[0];
      if (cmd_valid && !packet_open && cmd_data[127:124] == 4'h1 && reads_refused &&
          !(refuse_except_valid && cmd_data[31:0] == refuse_except))
        return 1'b0;
      if (ready_low_on_write && cmd_valid && (packet_open || cmd_data[127:124] == 4'h2)) begin
        if (write_hold_until == 0 && packet_beat == write_hold_beat) write_hold_until = core_cycle + write_hold_cycles;
        if (write_hold_until != 0 && core_cycle < write_hold_until) return 1'b0;
        if (last_beat_hold_cycles > 0 && packet_open && packet_beat == 4) begin
          if (last_beat_hold_until == 0) last_beat_hold_until = core_cycle + last_beat_hold_cycles;
          if (core_cycle < last_beat_hold_until) return 1'b0;
        end
      end
      if (ready_low_percent > 0 && chance(ready_low_percent)) return 1'b0;
      return 1'b1;
    endfunction

    function automatic void header_visible();
      logic [31:0] stripe;
      stripe = cmd_data[31:0];
      if (cmd_data[127:124] == 4'h1) begin
        if (core_cycle >= reads_forbidden_from)
          fail($sformatf("READ_STRIPE of %h offered in cycle %0d, while PATROL_EN is clear and the engine had gone idle",
                         stripe, core_cycle));
        // The first READ_STRIPE offered once the bench's drain has started ends that drain, and must come READ_TIMEOUT
        // or more after the last READ_STRIPE taken, which may be one that the port held through the drain
        if (drain_open && core_cycle > drain_start_cycle) begin
          if (core_cycle < last_read_taken_cycle + read_timeout_cycles)
            fail($sformatf("READ_STRIPE of %h offered in cycle %0d, %0d cycles after the READ_STRIPE taken in cycle %0d during a drain: no read may be issued until READ_TIMEOUT (%0d) has passed since the last one was taken",
                           stripe, core_cycle, core_cycle - last_read_taken_cycle, last_read_taken_cycle,
                           read_timeout_cycles));
          drain_open = 1'b0;
        end
        read_visible_cycle[stripe] = core_cycle;
        read_done_cycle[stripe] = -1;
        recent_reads[recent_index] = stripe;
        recent_index = (recent_index + 1) % 6;
        if (core_cycle < earliest_read_cycle)
          fail($sformatf("READ_STRIPE offered in cycle %0d, before cycle %0d (READ_TIMEOUT after the reset)", core_cycle,
                         earliest_read_cycle));
      end else if (cmd_data[127:124] == 4'h2) begin
        if (value_of(packet_last_cycle, stripe, -10) >= core_cycle - 2) writes_back_to_back++;
        packet_header_cycle[stripe] = core_cycle;
        packet_last_cycle[stripe] = -1;
        open_packet = 1'b1;
        open_packet_stripe = stripe;
        if (reset_assert_cycle >= 0 && core_cycle > reset_assert_cycle &&
            value_of(read_taken_of_stripe, stripe, -1) < reset_assert_cycle)
          fail($sformatf("WRITE_LINE of stripe %h offered after a core reset, from a read before it", stripe));
        writes_on_port++;
        last_write_stripe = stripe;
        last_write_header_cycle = core_cycle;
        write_hold_until = 0;
        last_beat_hold_until = 0;
        // A go answered in cycle n + 2 forbids any write of the stripe first offered in cycle n + 2 or later,
        // unless the stripe was read again after that host write reached the scheduler.
        if (value_of(go_request_cycle, stripe, NEVER) <= core_cycle - 2 &&
            value_of(last_read_order, stripe, -1) < value_of(go_order, stripe, -1))
          fail($sformatf("WRITE_LINE of stripe %h line %0d first offered in cycle %0d from data read before the host write answered go for the request of cycle %0d",
                         stripe, cmd_data[38:36], core_cycle, go_request_cycle[stripe]));
      end
    endfunction

    function automatic void check_header(logic [127:0] header);
      if (header[120:91] != '0 || header[63:40] != '0 || header[35:32] != '0)
        fail($sformatf("command header with nonzero reserved fields: %h", header));
    endfunction

    function automatic void take_beat();
      if (trace) note($sformatf("cycle %0d cmd %s %h", core_cycle, cmd_last ? "last" : "    ", cmd_data));
      if (!packet_open) begin
        check_header(cmd_data);
        case (cmd_data[127:124])
          4'h1: begin
            if (!cmd_last) fail("READ_STRIPE without cmd_last");
            take_read(cmd_data);
          end
          4'h2: begin
            if (cmd_last) fail("WRITE_LINE header with cmd_last");
            if (cmd_data[123:121] > 3'd5) fail($sformatf("WRITE_LINE with slot %0d", cmd_data[123:121]));
            packet_open = 1'b1;
            packet_beat = 0;
            packet_header = cmd_data;
          end
          default: fail($sformatf("command beat with opcode %0d", cmd_data[127:124]));
        endcase
      end else begin
        packet_data[128 * packet_beat +: 128] = cmd_data;
        packet_beat++;
        if (packet_beat < 5 && cmd_last) fail($sformatf("WRITE_LINE with cmd_last on data beat %0d", packet_beat - 1));
        if (packet_beat == 5) begin
          if (!cmd_last) fail("WRITE_LINE without cmd_last on its fifth data beat");
          packet_open = 1'b0;
          packet_beat = 0;
          packet_last_cycle[packet_header[31:0]] = core_cycle;
          writes_of_stripe[packet_header[31:0]] = value_of(writes_of_stripe, packet_header[31:0], 0) + 1;
          open_packet = 1'b0;
          if (reset_window_packet) begin
            reset_window_packet = 1'b0;
            reset_packet_end = core_cycle;
          end
          finish_write(packet_header, packet_data);
        end
      end
    endfunction

    function automatic bit command_port();
      bit ready;
      if (previous_stalled && (!cmd_valid || {cmd_last, cmd_data} != previous_beat)) begin
        // Only a reset may take back a waiting beat: por_n any beat, core_rst_n a READ_STRIPE
        if (!(withdraw_allowed() && !cmd_valid))
          fail($sformatf("cmd_valid or the beat changed before the beat was taken (was %h)", previous_beat));
        previous_stalled = 1'b0;
      end
      // The scheduler takes nothing from a port in power-on reset, from the cycle the pin falls
      if (cmd_valid && !previous_stalled && !packet_open && por_want != 0) header_visible();
      ready = (!por_n || por_want == 0) ? 1'b0 : choose_ready();
      if (cmd_valid && ready) take_beat();
      previous_stalled = cmd_valid && !ready;
      previous_beat = {cmd_last, cmd_data};
      return ready;
    endfunction

    function automatic bit write_header_showing();
      return cmd_valid && !packet_open && !previous_stalled && cmd_data[127:124] == 4'h2;
    endfunction

    function automatic bit withdraw_allowed();
      if (reset_assert_cycle < 0 || (reset_release_cycle >= 0 && core_cycle > reset_release_cycle + 2)) return 1'b0;
      return reset_is_por || previous_beat[127:124] == 4'h1;
    endfunction

    // RESETS ON THE CORE CLOCK
    function automatic logic [1:0] apply_resets();
      logic [1:0] seen;
      logic [1:0] seen_before;
      for (int k = CORE_RESET_LAG + 1; k > 0; k--) reset_pins_applied[k] = reset_pins_applied[k - 1];
      reset_pins_applied[0] = {por_want[0], core_reset_want[0]};
      seen = reset_pins_applied[CORE_RESET_LAG];
      seen_before = reset_pins_applied[CORE_RESET_LAG + 1];
      if (seen != 2'b11 && seen_before == 2'b11) begin
        reset_assert_cycle = core_cycle;
        reset_release_cycle = -1;
        reset_is_por = !seen[1];
        patrol_on = 1'b0;
        if (reads_forbidden_from > core_cycle + 1) reads_forbidden_from = core_cycle + 1;
        if (trace) note($sformatf("cycle %0d %s asserted", core_cycle, reset_is_por ? "por_n" : "core_rst_n"));
        reset_window_packet = !reset_is_por && (open_packet || write_header_showing());
        reset_packet_end = reset_window_packet ? -1 : core_cycle;
        // Power-on reset takes any packet away, and the scheduler forgets its part
        if (reset_is_por && open_packet) begin
          packet_last_cycle[open_packet_stripe] = core_cycle;
          open_packet = 1'b0;
          packet_open = 1'b0;
          packet_beat = 0;
        end
      end
      if (seen == 2'b11 && seen_before != 2'b11) begin
        reset_release_cycle = core_cycle;
        earliest_read_cycle = core_cycle + 1024;
        if (trace) note($sformatf("cycle %0d core resets released", core_cycle));
      end
      return reset_pins_applied[0];
    endfunction

    // A request in cycle n around a core reset: 0 must be answered, 1 must not be, 2 either. Counted from the cycles
    // in which the core logic sees the pins, the port is silent from the cycle before the reset until the synchronized
    // release two cycles after the pin rises, and up to the cycle in which the last beat of the packet under way is
    // taken. The interface note does not say whether a request in the cycle after that last beat is answered, so it
    // may go either way.
    function automatic int reset_answer_rule(longint request);
      if (reset_assert_cycle < 0 || request < reset_assert_cycle - 1) return 0;
      if (reset_release_cycle < 0 || request < reset_release_cycle + 2) return 1;
      if (reset_window_packet || request <= reset_packet_end) return 1;
      if (request == reset_packet_end + 1) return 2;
      return 0;
    endfunction

    function automatic void check_reset_outputs();
      if (reset_assert_cycle >= 0 && reset_release_cycle < 0 && core_cycle >= reset_assert_cycle + 3) begin
        if (hw_rsp_valid) fail("hw_rsp_valid high while the core domain is in reset");
        if (cmd_valid && (reset_is_por || !(packet_open || reset_window_packet)))
          fail("cmd_valid high in reset with no WRITE_LINE to finish");
      end
      if (reset_assert_cycle >= 0 && reset_is_por && !por_n && core_cycle >= reset_assert_cycle + 3 && cmd_valid)
        fail("cmd_valid high during por_n");
    endfunction

    // HOST WRITE PATH
    // A request compared in the cycle its header first shows, or driven up to the cycle its last beat is taken,
    // meets a write under way
    function automatic bit packet_window(logic [31:0] stripe, longint compare);
      longint last;
      if (value_of(packet_header_cycle, stripe, NEVER) > compare) return 1'b0;
      last = value_of(packet_last_cycle, stripe, -1);
      return last < 0 || last >= compare - 1;
    endfunction

    function automatic bit tracked_for_certain(logic [31:0] stripe, longint compare);
      longint done;
      if (value_of(read_visible_cycle, stripe, NEVER) > compare) return 1'b0;
      done = value_of(read_done_cycle, stripe, -1);
      return done < 0 || done >= compare;
    endfunction

    function automatic void check_host_answer();
      int index;
      longint request;
      logic [31:0] stripe;
      longint compare;
      index = int'((core_cycle - 2) % 4);
      if (!(request_issued[index] && request_cycle[index] == core_cycle - 2)) begin
        if (hw_rsp_valid) fail("hw_rsp_valid with no request two cycles before");
        return;
      end
      request_issued[index] = 1'b0;
      request = request_cycle[index];
      stripe = request_stripe[index];
      compare = request + 1;
      if (!hw_rsp_valid) begin
        if (reset_answer_rule(request) == 0)
          fail($sformatf("host request of cycle %0d (stripe %h) has no answer in cycle %0d (last core reset cycles %0d to %0d, packet ended %0d)",
                         request, stripe, core_cycle, reset_assert_cycle, reset_release_cycle, reset_packet_end));
        unanswered_count++;
        if (!request_repeated[index]) host_queue.push_back(stripe);
        return;
      end
      if (reset_answer_rule(request) == 1)
        fail($sformatf("host request of cycle %0d answered, although the core reset (cycles %0d to %0d) or its packet (ended %0d) was under way",
                       request, reset_assert_cycle, reset_release_cycle, reset_packet_end));
      if (hw_rsp_hold) begin
        hold_count++;
        if (trace) note($sformatf("cycle %0d hold for stripe %h (request %0d)", core_cycle, stripe, request));
        if (!packet_window(stripe, compare) && !region_rebuild[stripe[31:24]])
          fail($sformatf("host request of cycle %0d (stripe %h) answered hold with no write of it under way", request,
                         stripe));
        if (release_check && region_rebuild[stripe[31:24]] && value_of(read_done_cycle, stripe, -1) >= 0) begin
          last_hold_compare[stripe] = compare;
          if (compare - read_done_cycle[stripe] > hold_bound(10))
            fail($sformatf("host request of cycle %0d for rebuild stripe %h answered hold %0d cycles after its last beat, beyond H = %0d with N at its largest (10)",
                           request, stripe, compare - read_done_cycle[stripe], hold_bound(10)));
        end
        if (!request_repeated[index]) host_queue.push_back(stripe);
        return;
      end
      go_count++;
      if (trace) note($sformatf("cycle %0d go for stripe %h (request %0d)", core_cycle, stripe, request));
      if (packet_window(stripe, compare))
        fail($sformatf("host request of cycle %0d answered go while the WRITE_LINE of stripe %h first offered in cycle %0d was under way",
                       request, stripe, packet_header_cycle[stripe]));
      if (region_rebuild[stripe[31:24]] && tracked_for_certain(stripe, compare))
        fail($sformatf("host request of cycle %0d answered go for stripe %h, which is under rebuild (READ_STRIPE first offered in cycle %0d, data %s)",
                       request, stripe, value_of(read_visible_cycle, stripe, -1),
                       value_of(read_done_cycle, stripe, -1) < 0 ? "still arriving" : "done"));
      // A rebuild stripe keeps its lock entry until its last write is taken
      if (region_rebuild[stripe[31:24]] && mask_of(writes_allowed, stripe) != 0 && !tracked_for_certain(stripe, compare) &&
          value_of(read_visible_cycle, stripe, NEVER) <= compare)
        fail($sformatf("host request of cycle %0d answered go for stripe %h, which is under rebuild and waits for its writes (lines %b)",
                       request, stripe, writes_allowed[stripe]));
      // A go on a stripe that is certainly being read must be followed by a read of it, unless this read is that
      if (!region_rebuild[stripe[31:24]] && tracked_for_certain(stripe, compare)) begin
        if (value_of(reread_order, stripe, -2) == value_of(last_read_order, stripe, -1)) certain_skips++;
        else if (!(value_of(overwrite_order, stripe, -1) >= 0 &&
                   value_of(last_read_order, stripe, -1) < value_of(overwrite_order, stripe, -1))) begin
          certain_overwrites++;
          overwrite_order[stripe] = order_counter;
        end
      end
      go_request_cycle[stripe] = request;
      go_order[stripe] = NEVER;
      host_due.push_back(core_cycle + (host_delay_fixed ? host_delay_max : below(host_delay_max + 1)));
      host_due_stripe.push_back(stripe);
      host_due_line.push_back(host_line_of(stripe));
    endfunction

    function automatic longint hold_bound(longint others);
      return 20 + (others + 2) * 100;
    endfunction

    // Other stripes of the check whose last write was taken after cycle first and up to cycle last
    function automatic longint releases_between(logic [31:0] stripe, longint first, longint last);
      longint count;
      count = 0;
      foreach (release_cycle[other])
        if (other != {32'd0, stripe} && release_cycle[other] > first && release_cycle[other] <= last) count++;
      return count;
    endfunction

    // A rebuild stripe whose writes are all taken is released. Until then it may not wait longer than H allows with
    // N at its largest.
    function automatic void check_release();
      logic [31:0] stripe;
      longint done;
      int k;
      k = 0;
      while (k < release_watch.size()) begin
        stripe = release_watch[k];
        done = value_of(read_done_cycle, stripe, -1);
        if (done >= 0 && mask_of(writes_allowed, stripe) == 0) begin
          release_cycle[{32'd0, stripe}] = value_of(packet_last_cycle, stripe, done) > done ? packet_last_cycle[stripe] : done;
          releases_seen++;
          release_watch.delete(k);
          continue;
        end
        if (done >= 0 && core_cycle - done > hold_bound(10))
          fail($sformatf("rebuild stripe %h still waits for its writes (lines %b) %0d cycles after its last beat, beyond H = %0d with N at its largest (10)",
                         stripe, writes_allowed[stripe], core_cycle - done, hold_bound(10)));
        k++;
      end
    endfunction

    // Each stripe's hold, from its last beat to its last write or its latest hold answer, against H with its own N
    function automatic void check_hold_bounds();
      logic [31:0] stripe;
      longint done;
      longint finish;
      longint others;
      foreach (release_cycle[key]) begin
        stripe = key[31:0];
        done = value_of(read_done_cycle, stripe, -1);
        finish = release_cycle[key];
        if (value_of(last_hold_compare, stripe, -1) > finish) finish = last_hold_compare[stripe];
        others = releases_between(stripe, done, finish);
        if (others > 10) others = 10;
        if (finish - done > hold_bound(others)) begin
          fail($sformatf("rebuild stripe %h held %0d cycles after its last beat, beyond H = 20 + (N + 2) x 100 = %0d with N = %0d stripes released meanwhile",
                         stripe, finish - done, hold_bound(others), others));
          return;
        end
        if (hold_bound(others) - (finish - done) < release_margin) release_margin = hold_bound(others) - (finish - done);
      end
    endfunction

    // The data line that host writes change in a stripe. It moves with the offset, so that every lane corrects.
    function automatic int host_line_of(logic [31:0] stripe);
      return int'(stripe[23:0] % 7);
    endfunction

    // The data line and the parity line change together, so the stripe stays a stripe.
    function automatic void enqueue_host_writes();
      logic [31:0] stripe;
      codeword_t change;
      int line;
      int k;
      k = 0;
      while (k < host_due.size()) begin
        if (host_due[k] < core_cycle) fail("bench error: a host write missed its enqueue cycle");
        if (host_due[k] != core_cycle) begin
          k++;
          continue;
        end
        stripe = host_due_stripe[k];
        line = host_due_line[k];
        host_due.delete(k);
        host_due_stripe.delete(k);
        host_due_line.delete(k);
        change = other_codeword('0);
        live[line_key(stripe, line)] = truth(stripe, line) ^ change;
        live[line_key(stripe, 7)] = truth(stripe, 7) ^ change;
        go_order[stripe] = order_counter++;
        host_writes_done++;
        if (writes_allowed.exists(stripe)) writes_allowed[stripe] = '0;
      end
    endfunction

    // Stripes that the engine is writing, reading, or about to take, and now and then one far away
    function automatic logic [31:0] pick_host_stripe();
      int choice;
      int region;
      if (host_pick_walk) begin
        choice = below(100);
        if (open_packet && choice < 70) return open_packet_stripe;
        if (choice < 10 && last_write_header_cycle >= 0) return last_write_stripe;
        if (choice < 30) return recent_reads[below(6)];
        if (choice < 60) begin
          region = region_enabled[region_first] && chance(50) ? region_first : region_last;
          return {region[7:0], 24'((int_at(walk_next_offset, region, 0) + below(4)) % region_size)};
        end
      end
      return {host_region[7:0], 24'(below(4096))};
    endfunction

    function automatic logic [32:0] issue_host_request();
      int index;
      logic [31:0] stripe;
      bit send;
      index = int'(core_cycle % 4);
      send = 1'b0;
      request_repeated[index] = 1'b0;
      if (repeat_on) begin
        stripe = repeat_stripe;
        send = 1'b1;
        request_repeated[index] = 1'b1;
      end else if (go_after_write && value_of(packet_last_cycle, write_go_stripe, -1) == core_cycle - 1) begin
        stripe = write_go_stripe;
        send = 1'b1;
        go_after_write = 1'b0;
      end else if (host_queue.size() > 0 && chance(50)) begin
        stripe = host_queue.pop_front();
        send = 1'b1;
      end else if (host_percent > 0 && chance(host_percent)) begin
        stripe = pick_host_stripe();
        send = 1'b1;
      end
      request_issued[index] = send;
      request_cycle[index] = core_cycle;
      request_stripe[index] = stripe;
      return {send, send ? stripe : next_random()};
    endfunction

    // APB MASTER
    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [3:0] strobe, output logic [31:0] rdata, output bit slverr);
      while (apb_busy) @(negedge apb_clk);
      apb_busy = 1'b1;
      apb_request_write = write;
      apb_request_address = address;
      apb_request_wdata = wdata;
      apb_request_strobe = strobe;
      apb_request_done = 1'b0;
      apb_request_valid = 1'b1;
      while (!apb_request_done) @(negedge apb_clk);
      rdata = apb_result_rdata;
      slverr = apb_result_slverr;
      apb_request_done = 1'b0;
      apb_busy = 1'b0;
    endtask

    // One APB clock of the master: setup, then access until PREADY. pready is read at the falling edge
    // before the rising edge that ends the access cycle.
    function automatic apb_pins_t apb_step();
      apb_pins_t pins;
      if (trace && (apb_psel || !apb_rst_n))
        note($sformatf("apb cycle %0d rst %0d psel %0d penable %0d pready %0d pslverr %0d addr %h", apb_cycle, apb_rst_n,
                       apb_psel, apb_penable, apb_pready, apb_pslverr, apb_paddr));
      case (apb_state)
        0: begin
          next_psel = 1'b0;
          next_penable = 1'b0;
          next_pwrite = 1'b0;
          next_pwdata = next_random();
          if (apb_request_valid && !apb_abandon) begin
            next_psel = 1'b1;
            next_pwrite = apb_request_write;
            next_paddr = apb_request_address;
            next_pwdata = apb_request_write ? apb_request_wdata : next_random();
            next_pstrb = apb_request_write ? apb_request_strobe : 4'h0;
            next_pprot = 3'(next_random());
            apb_request_valid = 1'b0;
            apb_state = 1;
          end
        end
        1: begin
          next_penable = 1'b1;
          apb_waited = 0;
          apb_state = 2;
          apb_access_cycle();
        end
        default: apb_access_cycle();
      endcase
      pins.psel = next_psel;
      pins.penable = next_penable;
      pins.pwrite = next_pwrite;
      pins.paddr = next_paddr;
      pins.pwdata = next_pwdata;
      pins.pstrb = next_pstrb;
      pins.pprot = next_pprot;
      pins.rst_n = next_apb_rst_n;
      return pins;
    endfunction

    function automatic void apb_access_cycle();
      if (apb_abandon) begin
        next_psel = 1'b0;
        next_penable = 1'b0;
        apb_result_rdata = '0;
        apb_result_slverr = 1'b1;
        apb_request_done = 1'b1;
        apb_state = 0;
      end else if (apb_pready) begin
        apb_result_rdata = apb_prdata;
        apb_result_slverr = apb_pslverr;
        apb_request_done = 1'b1;
        apb_state = 0;
      end else begin
        apb_waited++;
        if (apb_waited > 4000) fail($sformatf("APB access to %h never completed", next_paddr));
      end
    endfunction

    task automatic apb_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe = 4'hF);
      logic [31:0] unused;
      bit slverr;
      apb_access(1'b1, address, value, strobe, unused, slverr);
      if (slverr) fail($sformatf("APB write of %h to %h ended with PSLVERR", value, address));
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
      bit slverr;
      apb_access(1'b0, address, '0, 4'h0, value, slverr);
      if (slverr) fail($sformatf("APB read of %h ended with PSLVERR", address));
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask = '1);
      logic [31:0] seen;
      apb_read(address, seen);
      if ((seen & mask) != (value & mask))
        fail($sformatf("register %h reads %h, expected %h (mask %h)", address, seen, value, mask));
    endtask

    task automatic memory_read(input int memory, input int entry, output logic [63:0] value);
      logic [31:0] low;
      logic [31:0] high;
      apb_write(MEM_ADDR, {22'd0, memory[1:0], entry[7:0]});
      apb_write(MEM_CMD, 32'd1);
      apb_read(MEM_RDATA_LO, low);
      apb_read(MEM_RDATA_HI, high);
      value = {high, low};
    endtask

    task automatic memory_write(input int memory, input int entry, input logic [63:0] value);
      apb_write(MEM_ADDR, {22'd0, memory[1:0], entry[7:0]});
      apb_write(MEM_WDATA_LO, value[31:0]);
      apb_write(MEM_WDATA_HI, value[63:32]);
      apb_write(MEM_CMD, 32'd2);
    endtask

    task automatic wait_core_cycles(input longint cycles);
      repeat (cycles) @(negedge core_clk);
    endtask

    task automatic wait_reads(input longint count, input longint limit_cycles = 40_000);
      longint start;
      start = core_cycle;
      while (reads_taken < count) begin
        @(negedge core_clk);
        if (core_cycle - start > limit_cycles)
          fail($sformatf("only %0d READ_STRIPEs taken in %0d cycles, waiting for %0d", reads_taken, limit_cycles, count));
      end
    endtask

    // SOFTWARE SEQUENCES
    task automatic set_thresholds(input int drift, input int retire);
      apb_write(THRESHOLDS, {20'd0, retire[3:0], 4'd0, drift[3:0]});
      drift_threshold = drift;
      retire_threshold = retire;
    endtask

    task automatic set_failed_die(input logic [7:0] mask);
      apb_write(FAILED_DIE, {24'd0, mask});
      failed_die = mask;
    endtask

    task automatic set_spares(input int next, input int limit);
      apb_write(SPARE_NEXT, next);
      apb_write(SPARE_LIMIT, limit);
      spare_next_model = next[26:0];
      spare_limit_model = limit[26:0];
    endtask

    task automatic program_walk(input int first, input int last, input int size, input logic [255:0] enabled,
                                input logic [255:0] rebuild);
      logic [63:0] cursor;
      logic [63:0] readback;
      for (int region = 0; region < 256; region++) begin
        region_enabled[region] = enabled[region];
        region_rebuild[region] = rebuild[region];
      end
      for (int region = first; ; region = (region + 1) % 256) begin
        cursor = {30'd0, enabled[region], rebuild[region], 8'd0, 24'd0};
        memory_write(MEMORY_CURSOR, region, cursor);
        memory_read(MEMORY_CURSOR, region, readback);
        if (readback != cursor) fail($sformatf("cursor %0d reads back %h after writing %h", region, readback, cursor));
        if (region == last) break;
      end
      apb_write(REGION_RANGE, {16'd0, last[7:0], first[7:0]});
      apb_write(REGION_SIZE, size);
      region_first = first;
      region_last = last;
      region_size = size;
      walk_previous_region = -1;
      walk_next_offset.delete();
      for (int region = first; ; region = (region + 1) % 256) begin
        if (enabled[region]) walk_next_offset[region] = 0;
        if (region == last) break;
      end
    endtask

    task automatic run_init();
      logic [31:0] value;
      int polls;
      apb_write(CTRL, 32'h2);
      polls = 0;
      do begin
        apb_read(CTRL, value);
        polls++;
        if (polls > 400) fail("CTRL.INIT never cleared");
      end while (value[1]);
      expect_register(STATUS, 32'h0, 32'h1);
      map_lost.delete();
      map_entry.delete();
      map_set_used.delete();
      retired_line_of.delete();
      spare_of.delete();
    endtask

    task automatic patrol(input bit on);
      if (on) reads_forbidden_from = NEVER;
      apb_write(CTRL, {31'd0, on});
      patrol_on = on;
      if (on) walk_previous_region = -1;
    endtask

    // Waits until the engine has nothing in flight and every read has been returned
    task automatic wait_idle(input longint limit_cycles = 60_000);
      logic [31:0] status;
      longint start;
      start = core_cycle;
      forever begin
        apb_read(STATUS, status);
        if (status[6] && media_idle() && !packet_open && !cmd_valid && host_due.size() == 0) begin
          wait_core_cycles(40);
          apb_read(STATUS, status);
          if (status[6] && media_idle() && !cmd_valid) begin
            if (!patrol_on) reads_forbidden_from = core_cycle;
            break;
          end
        end
        if (core_cycle - start > limit_cycles) begin
          foreach (writes_allowed[stripe])
            if (writes_allowed[stripe] != 0) note($sformatf("stripe %h still expects writes of lines %b", stripe, writes_allowed[stripe]));
          fail($sformatf("engine not idle after %0d cycles (STATUS %h, %0d reads taken, channels at %0d/%0d/%0d/%0d)",
                         limit_cycles, status, reads_taken, channel_next[0], channel_next[1], channel_next[2],
                         channel_next[3]));
        end
        wait_core_cycles(20);
      end
    endtask

    task automatic power_up();
      checks_on = 1'b0;
      core_reset_want = 0;
      por_want = 0;
      next_apb_rst_n = 1'b0;
      for (int c = 0; c < 4; c++) lane_reset_n[c] = 1'b0;
      wait_core_cycles(30);
      for (int c = 0; c < 4; c++) lane_reset_n[c] = 1'b1;
      @(negedge apb_clk);
      next_apb_rst_n = 1'b1;
      // Outputs are judged only once the resets have acted
      checks_on = 1'b1;
      patrol_on = 1'b0;
      reads_forbidden_from = core_cycle;
      reset_assert_cycle = core_cycle;
      reset_is_por = 1'b1;
      reset_window_packet = 1'b0;
      reset_packet_end = core_cycle;
      wait_core_cycles(5);
      if (cmd_valid) fail("cmd_valid high during the power-on reset");
      core_reset_want = 1;
      por_want = 1;
      wait_core_cycles(8);
    endtask

    task automatic bring_up(input int first, input int last, input int size, input logic [255:0] enabled,
                            input logic [255:0] rebuild = '0);
      power_up();
      run_init();
      program_walk(first, last, size, enabled, rebuild);
      apb_write(IRQ_ENABLE, 32'h7F);
      irq_enable_model = 7'h7F;
    endtask

    // END-OF-RUN CHECKS
    task automatic check_counters();
      logic [31:0] value;
      for (int index = 0; index < COUNTER_COUNT; index++) begin
        apb_read(COUNTERS + 12'(4 * index), value);
        if (counter_known[index] && longint'(value) != expect_counter[index])
          fail($sformatf("counter at %h reads %0d, expected %0d", COUNTERS + 12'(4 * index), value, expect_counter[index]));
      end
    endtask

    function automatic bit event_matches(event_t expected, logic [3:0] kind, logic [2:0] line, logic [4:0] count,
                                         logic [31:0] stripe, logic [2:0] slot, logic [7:0] pass, bit with_pass);
      if (expected.kind != kind) return 1'b0;
      if (expected.check_stripe && expected.stripe != stripe) return 1'b0;
      if (expected.check_line && expected.line != line) return 1'b0;
      if (expected.check_count && expected.count != count) return 1'b0;
      if (expected.check_stripe && expected.slot != slot) return 1'b0;
      if (with_pass && expected.check_pass && expected.pass != pass) return 1'b0;
      return 1'b1;
    endfunction

    // Reads every unread event, matches it against the expected ones and frees it
    task automatic drain_log(input bit expect_all);
      logic [31:0] tail;
      logic [31:0] head;
      logic [63:0] first;
      logic [63:0] second;
      logic [63:0] oldest_first;
      logic [63:0] oldest_second;
      logic [63:0] again_first;
      logic [63:0] again_second;
      int unread;
      int event_index;
      int other_pass;
      bit found;
      logic [3:0] kind;
      logic [31:0] stripe;
      apb_read(LOG_TAIL, tail);
      apb_read(LOG_HEAD, head);
      unread = int'(tail[13:8]);
      if (unread > 32) fail($sformatf("LOG_TAIL COUNT %0d", unread));
      if (unread != 32 && int'(tail[4:0]) != (int'(head[4:0]) + unread) % 32)
        fail($sformatf("LOG_TAIL %h does not agree with LOG_HEAD %h", tail, head));
      for (int n = 0; n < unread; n++) begin
        event_index = (int'(head[4:0]) + n) % 32;
        memory_read(MEMORY_LOG, 2 * event_index, first);
        memory_read(MEMORY_LOG, 2 * event_index + 1, second);
        if (first[63:28] != '0 || second[63:28] != '0 || second[16])
          fail($sformatf("log event %0d has bits set outside its fields: %h %h", event_index, first, second));
        if (n == 0) begin
          oldest_first = first;
          oldest_second = second;
        end
        kind = first[27:24];
        stripe = {first[15:0], second[15:0]};
        if (trace) note($sformatf("log event %0d: kind %0d line %0d count %0d stripe %h pass %0d slot %0d", event_index, kind,
                                  first[23:21], first[20:16], stripe, second[27:20], second[19:17]));
        if (!seen_kinds.exists(int'(kind))) seen_kinds[int'(kind)] = 0;
        seen_kinds[int'(kind)]++;
        // A required event is matched ahead of an optional one
        found = 1'b0;
        for (int optional = 0; optional < 2 && !found; optional++) begin
          for (int k = 0; k < expected_events.size(); k++) begin
            if (expected_events[k].optional == optional[0] &&
                event_matches(expected_events[k], kind, first[23:21], first[20:16], stripe, second[19:17], second[27:20],
                              1'b1)) begin
              expected_events.delete(k);
              found = 1'b1;
              break;
            end
          end
        end
        if (!found && !tolerated_kinds.exists(int'(kind))) begin
          // An event that differs only in its pass field is named as such
          other_pass = -1;
          for (int k = 0; k < expected_events.size() && other_pass < 0; k++)
            if (event_matches(expected_events[k], kind, first[23:21], first[20:16], stripe, second[19:17], second[27:20],
                              1'b0))
              other_pass = int'(expected_events[k].pass);
          if (other_pass >= 0)
            fail($sformatf("log event kind %0d line %0d stripe %h slot %0d carries pass %0d, but its stripe was read in pass %0d",
                           kind, first[23:21], stripe, second[19:17], second[27:20], other_pass));
          else
            fail($sformatf("unexpected log event: kind %0d line %0d count %0d stripe %h slot %0d pass %0d", kind,
                           first[23:21], first[20:16], stripe, second[19:17], second[27:20]));
        end
      end
      // A second read of the oldest event must find it unchanged
      if (unread > 0) begin
        memory_read(MEMORY_LOG, 2 * int'(head[4:0]), again_first);
        memory_read(MEMORY_LOG, 2 * int'(head[4:0]) + 1, again_second);
        if (again_first != oldest_first || again_second != oldest_second)
          fail($sformatf("log event %0d read %h %h, then %h %h", head[4:0], oldest_first, oldest_second, again_first,
                         again_second));
      end
      apb_write(LOG_HEAD, (int'(head[4:0]) + unread) % 32);
      if (expect_all)
        foreach (expected_events[k])
          if (!expected_events[k].optional)
            fail($sformatf("expected log event missing: kind %0d line %0d stripe %h slot %0d", expected_events[k].kind,
                           expected_events[k].line, expected_events[k].stripe, expected_events[k].slot));
      foreach (minimum_kinds[kind_index])
        if (int_at(seen_kinds, kind_index, 0) < minimum_kinds[kind_index])
          fail($sformatf("fewer than %0d log events of kind %0d", minimum_kinds[kind_index], kind_index));
    endtask

    task automatic check_irq();
      logic [31:0] value;
      logic [7:0] known;
      known = counter_known[C_PASSES] ? 8'hFF : 8'h7F;
      apb_read(IRQ_STATUS, value);
      if (irq_known && (value[7:0] & known) != (expect_irq & known))
        fail($sformatf("IRQ_STATUS %h, expected %h", value[7:0], expect_irq));
      repeat (4) @(negedge apb_clk);
      if (ras_irq != |(value[7:0] & irq_enable_model)) fail($sformatf("ras_irq %0d with IRQ_STATUS %h", ras_irq, value));
      apb_write(IRQ_STATUS, value);
      apb_read(IRQ_STATUS, value);
      if (value[7:0] != 0) fail($sformatf("IRQ_STATUS %h after writing ones to clear it", value));
      repeat (12) @(negedge apb_clk);
      if (ras_irq) fail("ras_irq still high after IRQ_STATUS was cleared");
      expect_irq = '0;
    endtask

    task automatic check_writes_done();
      longint missing;
      missing = 0;
      foreach (writes_allowed[stripe]) missing += $countones(writes_allowed[stripe]);
      if (missing > 0) fail($sformatf("%0d WRITE_LINEs that outcomes call for never came", missing));
      if (retire_pending.num() > 0) fail($sformatf("%0d retirement copies never came", retire_pending.num()));
    endtask

    task automatic settle_and_check(input bit exact_log = 1'b1);
      patrol(1'b0);
      wait_idle();
      check_writes_done();
      drain_log(exact_log);
      check_counters();
      check_irq();
    endtask

    task automatic clear_expectations();
      for (int index = 0; index < COUNTER_COUNT; index++) begin
        expect_counter[index] = 0;
        counter_known[index] = 1'b1;
      end
      expected_events.delete();
      tolerated_kinds.delete();
      minimum_kinds.delete();
      seen_kinds.delete();
      expect_irq = '0;
      irq_known = 1'b1;
    endtask

    // Counters are cleared by a write, so each phase starts from zero
    task automatic clear_counters();
      for (int index = 0; index < COUNTER_COUNT; index++) apb_write(COUNTERS + 12'(4 * index), 32'd0);
    endtask

    `include "tb/pawnee_ras_tb_tests.svh"
  endclass

  Bench bench;

  // CLOCKS
  initial begin
    wait (clocks_go);
    forever begin
      core_clk = 1'b1;
      #(core_high_ps);
      core_clk = 1'b0;
      #(core_low_ps);
    end
  end

  always @(posedge core_clk) core_cycle = core_cycle + 1;

  initial begin
    wait (clocks_go);
    #(apb_phase_ps);
    forever begin
      apb_clk = 1'b1;
      #2500;
      apb_clk = 1'b0;
      #2500;
    end
  end

  always @(posedge apb_clk) apb_cycle = apb_cycle + 1;

  // RECEIVE LANES
  for (genvar c = 0; c < 4; c++) begin : g_channel
    initial begin
      rx_clock[c] = 1'b0;
      rx_reset_n[c] = 1'b0;
      rx_valid[c] = 1'b0;
      rx_data[c] = '0;
      lane_reset_n[c] = 1'b0;
      lane_valid[c] = 1'b0;
      lane_data[c] = '0;
      wait (clocks_go);
      #(rx_phase_ps[c]);
      forever begin
        rx_clock[c] = 1'b1;
        #(rx_period_ps[c] / 2);
        rx_clock[c] = 1'b0;
        #(rx_period_ps[c] - rx_period_ps[c] / 2);
      end
    end

    // Data changes between 200 and 500 ps after the edge, so it is valid from 500 ps to the next edge plus 200.
    initial begin
      logic [32:0] lane_pins;
      wait (clocks_go);
      forever begin
        @(posedge rx_clock[c]);
        #(201 + bench.below(299));
        lane_pins = bench.drive_channel(c);
        rx_valid[c] = lane_pins[32];
        rx_data[c] = lane_pins[31:0];
        rx_reset_n[c] = lane_reset_n[c];
      end
    end
  end

  // CORE-CLOCK PORTS: resets, hold port, command port
  always @(negedge core_clk) begin
    logic [1:0] reset_pins;
    logic ready_pin;
    logic [32:0] request_pins;
    if (clocks_go) begin
      reset_pins = bench.apply_resets();
      ready_pin = 1'b0;
      request_pins = {1'b0, hw_req_stripe};
      if (checks_on) begin
        bench.check_reset_outputs();
        bench.check_host_answer();
        if (release_check) bench.check_release();
        ready_pin = bench.command_port();
        bench.enqueue_host_writes();
        request_pins = bench.issue_host_request();
      end
      cmd_ready = ready_pin;
      hw_req_valid = request_pins[32];
      hw_req_stripe = request_pins[31:0];
      core_rst_n = reset_pins[0];
      por_n = reset_pins[1];
    end
  end

  // APB PORT
  always @(negedge apb_clk) begin
    apb_pins_t pins;
    if (clocks_go) begin
      pins = bench.apb_step();
      apb_psel = pins.psel;
      apb_penable = pins.penable;
      apb_pwrite = pins.pwrite;
      apb_paddr = pins.paddr;
      apb_pwdata = pins.pwdata;
      apb_pstrb = pins.pstrb;
      apb_pprot = pins.pprot;
      apb_rst_n = pins.rst_n;
    end
  end

  // MAIN
  initial begin
    real period_ns;
    bench = new;
    for (int index = 0; index < COUNTER_COUNT; index++) begin
      expect_counter[index] = 0;
      counter_known[index] = 1'b1;
    end
    for (int c = 0; c < 4; c++) begin
      channel_next[c] = 0;
      channel_beat[c] = 0;
      channel_active[c] = 1'b0;
      channel_total[c] = 0;
      request_issued[c] = 1'b0;
      request_repeated[c] = 1'b0;
      request_cycle[c] = -10;
      request_stripe[c] = '0;
    end
    for (int region = 0; region < 256; region++) begin
      region_enabled[region] = 1'b0;
      region_rebuild[region] = 1'b0;
    end
    for (int k = 0; k < 6; k++) recent_reads[k] = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = bench.mix(seed ^ 32'hA5A5_0F0F) | 32'h1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9412;
    core_high_ps = int'(period_ns * 500.0);
    core_low_ps = int'(period_ns * 1000.0) - core_high_ps;

    $readmemh("tests/cases/bench/codewords.hex", pool_file);
    $readmemh("tests/cases/bench/uncorrectable.hex", pattern_file);
    $readmemh("tests/cases/bench/early_degree.hex", early_file);
    for (int k = 0; k < 64; k++) begin
      if (pool_file[k][643:640] != 4'h1) bench.fail("tests/cases/bench/codewords.hex is short or unreadable");
      pool[k] = pool_file[k][639:0];
    end
    for (int k = 0; k < 16; k++) begin
      if (pattern_file[k][643:640] != 4'h1) bench.fail("tests/cases/bench/uncorrectable.hex is short or unreadable");
      pattern[k] = pattern_file[k][639:0];
    end
    for (int k = 0; k < 8; k++) begin
      if (early_file[k][643:640] != 4'h1) bench.fail("tests/cases/bench/early_degree.hex is short or unreadable");
      early_pattern[k] = early_file[k][639:0];
    end

    // Receive clocks in_range 1% of 1.25 ns, each with its own period and phase, so they drift apart slowly
    for (int c = 0; c < 4; c++) begin
      rx_period_ps[c] = 1246 + bench.below(8);
      rx_phase_ps[c] = bench.below(1250);
      rx_skew_beats[c] = bench.below(5);
    end
    apb_phase_ps = bench.below(5000);
    latency_ps = 60_000 + 1000 * bench.below(81);
    bench.configure_test();
    trace = $test$plusargs("trace");
    void'($value$plusargs("stall=%d", ready_low_percent));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("host=%d", host_percent));
    stripe_period_ps = 0;
    for (int c = 0; c < 4; c++)
      if (40 * rx_period_ps[c] > stripe_period_ps) stripe_period_ps = 40 * rx_period_ps[c];
    bench.note($sformatf("test %s seed %0d: core %0d ps, rx %0d/%0d/%0d/%0d ps, skew %0d/%0d/%0d/%0d beats, round trip %0d ns",
                   test_name, seed, core_high_ps + core_low_ps, rx_period_ps[0], rx_period_ps[1], rx_period_ps[2],
                   rx_period_ps[3], rx_skew_beats[0], rx_skew_beats[1], rx_skew_beats[2], rx_skew_beats[3],
                   latency_ps / 1000));

    fork
      begin
        #(watchdog_ps);
        bench.fail($sformatf("watchdog: test %s still running after %0d ns", test_name, watchdog_ps / 1000));
      end
    join_none

    clocks_go = 1'b1;
    bench.run_test();
    $display("reads %0d, writes %0d (spare copies %0d), host go %0d hold %0d unanswered %0d", reads_taken,
             writes_seen, spare_copies_seen, go_count, hold_count, unanswered_count);
    $display("BENCH PASS");
    $finish;
  end
endmodule
