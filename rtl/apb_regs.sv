// Control and status registers, counters, interrupt and indirect memory access behind APB.
module apb_regs (
  // APB domain
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        ras_irq,

  // core domain
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // configuration
  output logic        cfg_patrol_en,
  output logic        cfg_init,
  output logic [15:0] cfg_settle,
  output logic [15:0] cfg_read_timeout,
  output logic [3:0]  cfg_drift_threshold,
  output logic [3:0]  cfg_retire_threshold,
  output logic [7:0]  cfg_failed_die,
  output logic [7:0]  cfg_region_first,
  output logic [7:0]  cfg_region_last,
  output logic [23:0] cfg_region_size,
  output logic [26:0] cfg_spare_next,
  output logic [26:0] cfg_spare_limit,
  input  logic        spare_next_inc,

  // status and events
  input  logic        init_busy,
  input  logic        status_draining,
  input  logic [2:0]  status_slots_busy,
  input  logic        status_idle,
  input  logic        packet_busy,
  input  logic [13:0] cnt_pulse,
  input  logic        log_dropped,

  // error log pointers
  output logic        log_head_we,
  output logic [4:0]  log_head_wdata,
  input  logic [4:0]  log_head,
  input  logic [4:0]  log_tail,
  input  logic [5:0]  log_count,
  input  logic        log_full,

  // indirect access to cursors and map
  output logic        mem_req_valid,
  input  logic        mem_req_ready,
  output logic        mem_req_write,
  output logic [1:0]  mem_req_sel,
  output logic [7:0]  mem_req_addr,
  output logic [63:0] mem_req_wdata,
  input  logic        mem_rsp_valid,
  input  logic [63:0] mem_rsp_rdata,

  // indirect access to the error log
  output logic        log_req_valid,
  input  logic        log_req_ready,
  output logic        log_req_write,
  output logic [5:0]  log_req_addr,
  output logic [27:0] log_req_wdata,
  input  logic        log_rsp_valid,
  input  logic [27:0] log_rsp_rdata
);

  // REGISTER OFFSETS (word index)
  localparam logic [9:0] RA_CTRL         = 10'h000;
  localparam logic [9:0] RA_STATUS       = 10'h001;
  localparam logic [9:0] RA_IRQ_STATUS   = 10'h002;
  localparam logic [9:0] RA_IRQ_ENABLE   = 10'h003;
  localparam logic [9:0] RA_SETTLE       = 10'h004;
  localparam logic [9:0] RA_READ_TIMEOUT = 10'h005;
  localparam logic [9:0] RA_THRESHOLDS   = 10'h006;
  localparam logic [9:0] RA_FAILED_DIE   = 10'h007;
  localparam logic [9:0] RA_REGION_RANGE = 10'h008;
  localparam logic [9:0] RA_REGION_SIZE  = 10'h009;
  localparam logic [9:0] RA_SPARE_NEXT   = 10'h00A;
  localparam logic [9:0] RA_SPARE_LIMIT  = 10'h00B;
  localparam logic [9:0] RA_LOG_HEAD     = 10'h00C;
  localparam logic [9:0] RA_LOG_TAIL     = 10'h00D;
  localparam logic [9:0] RA_COUNTER0     = 10'h010;
  localparam logic [9:0] RA_MEM_ADDR     = 10'h020;
  localparam logic [9:0] RA_MEM_WDATA_LO = 10'h021;
  localparam logic [9:0] RA_MEM_WDATA_HI = 10'h022;
  localparam logic [9:0] RA_MEM_CMD      = 10'h023;
  localparam logic [9:0] RA_MEM_RDATA_LO = 10'h024;
  localparam logic [9:0] RA_MEM_RDATA_HI = 10'h025;

  localparam int COUNTERS = 15;

  // ======================================================================
  // CROSSING
  // ======================================================================
  logic        req_valid;
  logic        req_write;
  // verilator lint_off UNUSEDSIGNAL
  logic [11:0] req_addr;   // byte offset, bits 1:0 ignored
  // verilator lint_on UNUSEDSIGNAL
  logic [31:0] req_wdata;
  logic [3:0]  req_strb;
  logic        rsp_valid;
  logic [31:0] rsp_rdata;
  logic        rsp_err;
  logic        irq;

  apb_bridge u_bridge (
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .ras_irq     (ras_irq),
    .clk         (clk),
    .rst_n       (rst_n),
    .req_valid   (req_valid),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_strb    (req_strb),
    .rsp_valid   (rsp_valid),
    .rsp_rdata   (rsp_rdata),
    .rsp_err     (rsp_err),
    .irq         (irq)
  );

  // ======================================================================
  // DECODE
  // ======================================================================
  logic [9:0]  word;
  logic        mapped;
  logic        wr;
  logic [31:0] byte_mask;
  logic        is_counter;
  logic [3:0]  counter_index;

  assign word          = req_addr[11:2];
  assign wr            = req_valid & req_write;
  assign byte_mask     = {{8{req_strb[3]}}, {8{req_strb[2]}}, {8{req_strb[1]}}, {8{req_strb[0]}}};
  assign is_counter    = (word >= RA_COUNTER0) & (word < RA_COUNTER0 + 10'(COUNTERS));
  assign counter_index = 4'(word - RA_COUNTER0);

  always_comb begin
    case (word)
      RA_CTRL, RA_STATUS, RA_IRQ_STATUS, RA_IRQ_ENABLE, RA_SETTLE, RA_READ_TIMEOUT, RA_THRESHOLDS,
      RA_FAILED_DIE, RA_REGION_RANGE, RA_REGION_SIZE, RA_SPARE_NEXT, RA_SPARE_LIMIT, RA_LOG_HEAD,
      RA_LOG_TAIL, RA_MEM_ADDR, RA_MEM_WDATA_LO, RA_MEM_WDATA_HI, RA_MEM_CMD, RA_MEM_RDATA_LO,
      RA_MEM_RDATA_HI: mapped = 1'b1;
      default:         mapped = is_counter;
    endcase
  end

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data,
                                        input logic [31:0] mask);
    merge = (old & ~mask) | (data & mask);
  endfunction

  // ======================================================================
  // CONFIGURATION REGISTERS (gated clock)
  // ======================================================================
  // The gate also opens during reset so that the synchronous reset takes effect.
  logic        cfg_clk;
  logic        cfg_write;
  logic        irq_test;
  logic [7:0]  irq_enable;
  logic [9:0]  mem_addr;
  logic [31:0] mem_wdata_lo;
  logic [31:0] mem_wdata_hi;

  always_comb begin
    case (word)
      RA_CTRL, RA_IRQ_ENABLE, RA_SETTLE, RA_READ_TIMEOUT, RA_THRESHOLDS, RA_FAILED_DIE,
      RA_REGION_RANGE, RA_REGION_SIZE, RA_SPARE_LIMIT, RA_MEM_ADDR, RA_MEM_WDATA_LO,
      RA_MEM_WDATA_HI: cfg_write = wr;
      default:         cfg_write = 1'b0;
    endcase
  end

  clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (cfg_write | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  logic [15:0] settle_merged;
  assign settle_merged = 16'(merge({16'd0, cfg_settle}, req_wdata, byte_mask));

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      cfg_patrol_en        <= 1'b0;
      irq_test             <= 1'b0;
      irq_enable           <= 8'd0;
      cfg_settle           <= 16'd8;
      cfg_read_timeout     <= 16'd1024;
      cfg_drift_threshold  <= 4'd4;
      cfg_retire_threshold <= 4'd7;
      cfg_failed_die       <= 8'd0;
      cfg_region_first     <= 8'd0;
      cfg_region_last      <= 8'd0;
      cfg_region_size      <= 24'h100;
      cfg_spare_limit      <= 27'd0;
      mem_addr             <= 10'd0;
      mem_wdata_lo         <= 32'd0;
      mem_wdata_hi         <= 32'd0;
    end else if (cfg_write) begin
      case (word)
        RA_CTRL: begin
          if (req_strb[0]) begin
            cfg_patrol_en <= req_wdata[0];
            irq_test      <= req_wdata[2];
          end
        end
        RA_IRQ_ENABLE: begin
          irq_enable <= 8'(merge({24'd0, irq_enable}, req_wdata, byte_mask));
        end
        RA_SETTLE: begin
          cfg_settle <= (settle_merged < 16'd8) ? 16'd8 : settle_merged;
        end
        RA_READ_TIMEOUT: begin
          cfg_read_timeout <= 16'(merge({16'd0, cfg_read_timeout}, req_wdata, byte_mask));
        end
        RA_THRESHOLDS: begin
          if (req_strb[0]) begin
            cfg_drift_threshold <= req_wdata[3:0];
          end
          if (req_strb[1]) begin
            cfg_retire_threshold <= req_wdata[11:8];
          end
        end
        RA_FAILED_DIE: begin
          if (req_strb[0]) begin
            cfg_failed_die <= req_wdata[7:0];
          end
        end
        RA_REGION_RANGE: begin
          if (req_strb[0]) begin
            cfg_region_first <= req_wdata[7:0];
          end
          if (req_strb[1]) begin
            cfg_region_last <= req_wdata[15:8];
          end
        end
        RA_REGION_SIZE: begin
          cfg_region_size <= 24'(merge({8'd0, cfg_region_size}, req_wdata, byte_mask));
        end
        RA_SPARE_LIMIT: begin
          cfg_spare_limit <= 27'(merge({5'd0, cfg_spare_limit}, req_wdata, byte_mask));
        end
        RA_MEM_ADDR: begin
          mem_addr <= 10'(merge({22'd0, mem_addr}, req_wdata, byte_mask));
        end
        RA_MEM_WDATA_LO: begin
          mem_wdata_lo <= merge(mem_wdata_lo, req_wdata, byte_mask);
        end
        RA_MEM_WDATA_HI: begin
          mem_wdata_hi <= merge(mem_wdata_hi, req_wdata, byte_mask);
        end
        default: begin
        end
      endcase
    end
  end

  // ======================================================================
  // ENGINE-UPDATED REGISTERS
  // ======================================================================
  logic [7:0]  irq_status;
  logic [7:0]  irq_set;
  logic [15:0] count_low  [COUNTERS];
  logic [15:0] count_high [COUNTERS];
  logic [COUNTERS-1:0] low_ones;   // the low half is all ones
  logic [COUNTERS-1:0] count_up;

  assign irq_set  = {cnt_pulse[13], log_dropped, cnt_pulse[10], cnt_pulse[9], cnt_pulse[8], cnt_pulse[6],
                     cnt_pulse[5], cnt_pulse[4]};
  assign count_up = {cnt_pulse[13], log_dropped, cnt_pulse[12:0]};

  // An APB write wins over an engine update in the same cycle, except that a set IRQ_STATUS bit stays set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_init       <= 1'b0;
      cfg_spare_next <= 27'd0;
      irq_status     <= 8'd0;
      irq            <= 1'b0;
      for (int c = 0; c < COUNTERS; c++) begin
        count_low[c]  <= 16'd0;
        count_high[c] <= 16'd0;
        low_ones[c]   <= 1'b0;
      end
    end else begin
      cfg_init <= wr & (word == RA_CTRL) & req_strb[0] & req_wdata[1];
      irq      <= (|(irq_status & irq_enable)) | irq_test;

      if (wr & (word == RA_SPARE_NEXT)) begin
        cfg_spare_next <= 27'(merge({5'd0, cfg_spare_next}, req_wdata, byte_mask));
      end else if (spare_next_inc) begin
        cfg_spare_next <= cfg_spare_next + 27'd1;
      end

      if (wr & (word == RA_IRQ_STATUS)) begin
        irq_status <= (irq_status & ~8'(req_wdata & byte_mask)) | irq_set;
      end else begin
        irq_status <= irq_status | irq_set;
      end

      // The carry into the high half comes from a flag kept a cycle ahead, so both halves
      // count in parallel and a read never sees a half-carried value.
      for (int c = 0; c < COUNTERS; c++) begin
        if (wr & is_counter & (counter_index == 4'(c))) begin
          count_low[c]  <= 16'd0;
          count_high[c] <= 16'd0;
          low_ones[c]   <= 1'b0;
        end else if (count_up[c]) begin
          count_low[c] <= count_low[c] + 16'd1;
          low_ones[c]  <= (count_low[c] == 16'hFFFE);
          if (low_ones[c]) begin
            count_high[c] <= count_high[c] + 16'd1;
          end
        end
      end
    end
  end

  assign log_head_we    = wr & (word == RA_LOG_HEAD) & req_strb[0];
  assign log_head_wdata = req_wdata[4:0];

  // ======================================================================
  // INDIRECT MEMORY ACCESS
  // ======================================================================
  logic        mem_start;
  logic        mem_wait;
  logic        mem_done;
  logic [31:0] mem_rdata_lo;
  logic [31:0] mem_rdata_hi;
  logic        mem_is_read;

  assign mem_start = wr & (word == RA_MEM_CMD) & req_strb[0] &
                     ((req_wdata[1:0] == 2'd1) | (req_wdata[1:0] == 2'd2));
  assign mem_done  = mem_wait & (mem_rsp_valid | log_rsp_valid);

  assign mem_req_write = !mem_is_read;
  assign mem_req_sel   = mem_addr[9:8];
  assign mem_req_addr  = mem_addr[7:0];
  assign mem_req_wdata = {mem_wdata_hi, mem_wdata_lo};
  assign log_req_write = !mem_is_read;
  assign log_req_addr  = mem_addr[5:0];
  assign log_req_wdata = mem_wdata_lo[27:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_req_valid <= 1'b0;
      log_req_valid <= 1'b0;
      mem_wait      <= 1'b0;
      mem_is_read   <= 1'b0;
      mem_rdata_lo  <= 32'd0;
      mem_rdata_hi  <= 32'd0;
    end else begin
      if (mem_start) begin
        mem_is_read   <= (req_wdata[1:0] == 2'd1);
        mem_req_valid <= (mem_addr[9:8] != 2'd3);
        log_req_valid <= (mem_addr[9:8] == 2'd3);
      end
      if (mem_req_valid & mem_req_ready) begin
        mem_req_valid <= 1'b0;
        mem_wait      <= 1'b1;
      end
      if (log_req_valid & log_req_ready) begin
        log_req_valid <= 1'b0;
        mem_wait      <= 1'b1;
      end
      if (mem_done) begin
        mem_wait <= 1'b0;
        if (mem_is_read & (mem_addr[9:8] == 2'd3)) begin
          mem_rdata_lo <= {4'd0, log_rsp_rdata};
          mem_rdata_hi <= 32'd0;
        end else if (mem_is_read) begin
          mem_rdata_lo <= mem_rsp_rdata[31:0];
          mem_rdata_hi <= mem_rsp_rdata[63:32];
        end
      end
    end
  end

  // ======================================================================
  // READ DATA AND RESPONSE
  // ======================================================================
  logic [31:0] read_data;

  always_comb begin
    read_data = 32'd0;
    case (word)
      RA_CTRL:         read_data = {29'd0, irq_test, init_busy, cfg_patrol_en};
      RA_STATUS:       read_data = {25'd0, status_idle & !packet_busy, status_slots_busy, log_full,
                                    status_draining, init_busy};
      RA_IRQ_STATUS:   read_data = {24'd0, irq_status};
      RA_IRQ_ENABLE:   read_data = {24'd0, irq_enable};
      RA_SETTLE:       read_data = {16'd0, cfg_settle};
      RA_READ_TIMEOUT: read_data = {16'd0, cfg_read_timeout};
      RA_THRESHOLDS:   read_data = {20'd0, cfg_retire_threshold, 4'd0, cfg_drift_threshold};
      RA_FAILED_DIE:   read_data = {24'd0, cfg_failed_die};
      RA_REGION_RANGE: read_data = {16'd0, cfg_region_last, cfg_region_first};
      RA_REGION_SIZE:  read_data = {8'd0, cfg_region_size};
      RA_SPARE_NEXT:   read_data = {5'd0, cfg_spare_next};
      RA_SPARE_LIMIT:  read_data = {5'd0, cfg_spare_limit};
      RA_LOG_HEAD:     read_data = {27'd0, log_head};
      RA_LOG_TAIL:     read_data = {18'd0, log_count, 3'd0, log_tail};
      RA_MEM_ADDR:     read_data = {22'd0, mem_addr};
      RA_MEM_WDATA_LO: read_data = mem_wdata_lo;
      RA_MEM_WDATA_HI: read_data = mem_wdata_hi;
      RA_MEM_RDATA_LO: read_data = mem_rdata_lo;
      RA_MEM_RDATA_HI: read_data = mem_rdata_hi;
      default: begin
        if (is_counter) begin
          read_data = {count_high[counter_index], count_low[counter_index]};
        end
      end
    endcase
  end

  // A MEM_CMD transfer completes only when its access is done
  assign rsp_valid = (req_valid & !mem_start) | mem_done;
  assign rsp_err   = req_valid & !mapped;
  assign rsp_rdata = (req_valid & !req_write) ? read_data : 32'd0;

endmodule
