// APB4 slave and its request/acknowledge toggle crossing to the core clock.
module apb_bridge (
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
  output logic        req_valid,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_strb,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_err,
  input  logic        irq
);

  // ======================================================================
  // APB DOMAIN
  // ======================================================================
  logic        in_psel;
  logic        in_penable;
  logic        in_pwrite;
  logic [11:0] in_paddr;
  logic [31:0] in_pwdata;
  logic [3:0]  in_pstrb;
  logic        setup_seen;
  logic        waiting;
  logic        req_toggle;
  logic        hold_write;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic [3:0]  hold_strb;
  logic        ack_sync;
  logic        core_up;
  logic        irq_sync;
  logic        ack_toggle;
  logic [31:0] resp_rdata;
  logic        resp_err;

  // Port registers
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      in_psel    <= 1'b0;
      in_penable <= 1'b0;
    end else begin
      in_psel    <= apb_psel;
      in_penable <= apb_penable;
    end
  end

  always_ff @(posedge apb_clk) begin
    in_pwrite <= apb_pwrite;
    in_paddr  <= apb_paddr;
    in_pwdata <= apb_pwdata;
    in_pstrb  <= apb_pstrb;
  end

  sync_bit u_ack_sync (
    .clk (apb_clk),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  sync_bit u_core_up_sync (
    .clk (apb_clk),
    .d   (rst_n),
    .q   (core_up)
  );

  sync_bit u_irq_sync (
    .clk (apb_clk),
    .d   (irq),
    .q   (irq_sync)
  );

  // Transfer control
  // The registered inputs show the access phase once more after PREADY, so a transfer starts only
  // after its setup phase has been seen. The reset sets setup_seen, because the setup phase of a
  // transfer in the first cycle after the reset falls inside the reset synchronizer's release and
  // the master starts from IDLE after a reset. launch takes no reset term: the port registers
  // already end a transfer at the reset, and a transfer launched at that edge is finished by the core.
  logic start;
  logic launch;
  logic bridge_idle;

  assign bridge_idle = (ack_sync == req_toggle);
  assign start       = in_psel & in_penable & setup_seen & !waiting;
  assign launch      = start & core_up & bridge_idle;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      setup_seen  <= 1'b1;
      waiting     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
      ras_irq     <= 1'b0;
    end else begin
      ras_irq    <= irq_sync;
      apb_pready <= 1'b0;
      if (in_psel & !in_penable) begin
        setup_seen <= 1'b1;
      end
      if (start & !core_up) begin
        setup_seen  <= 1'b0;
        apb_pready  <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata  <= 32'd0;
      end else if (launch) begin
        setup_seen <= 1'b0;
        waiting    <= 1'b1;
      end
      if (waiting & bridge_idle) begin
        waiting     <= 1'b0;
        apb_pready  <= 1'b1;
        apb_pslverr <= resp_err;
        apb_prdata  <= resp_rdata;
      end else if (waiting & !core_up) begin
        waiting     <= 1'b0;
        apb_pready  <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata  <= 32'd0;
      end
    end
  end

  // Request toggle
  // An APB reset alone keeps the toggle and the held request, because an access that it abandoned may still be
  // running in the core, and the next access must wait for that acknowledge instead of taking it. Both are cleared
  // only when the core is in reset too, and the core then takes its toggles from the request.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n & !core_up) begin
      req_toggle <= 1'b0;
      hold_write <= 1'b0;
    end else if (launch) begin
      req_toggle <= !req_toggle;
      hold_write <= in_pwrite;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (launch) begin
      hold_addr  <= in_paddr;
      hold_wdata <= in_pwdata;
      hold_strb  <= in_pstrb;
    end
  end

  // ======================================================================
  // CORE DOMAIN
  // ======================================================================
  logic req_sync;
  logic req_seen;
  logic busy;

  sync_bit u_req_sync (
    .clk (clk),
    .d   (req_toggle),
    .q   (req_sync)
  );

  // While the core is in reset the acknowledge follows the request and the response reads as an
  // error, so a request made around the reset completes with PSLVERR and never runs later. The
  // response changes only with the acknowledge, because the APB side may still be taking the last one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_seen   <= req_sync;
      ack_toggle <= req_sync;
      busy       <= 1'b0;
      req_valid  <= 1'b0;
      if (ack_toggle != req_sync) begin
        resp_err   <= 1'b1;
        resp_rdata <= 32'd0;
      end
    end else begin
      req_valid <= 1'b0;
      if (!busy & (req_sync != req_seen)) begin
        req_seen  <= req_sync;
        busy      <= 1'b1;
        req_valid <= 1'b1;
      end
      if (rsp_valid) begin
        busy       <= 1'b0;
        ack_toggle <= !ack_toggle;
        resp_err   <= rsp_err;
        resp_rdata <= rsp_rdata;
      end
    end
  end

  // Held request, taken once the synchronized toggle shows it
  always_ff @(posedge clk) begin
    if (!busy & (req_sync != req_seen)) begin
      req_write <= hold_write;
      req_addr  <= hold_addr;
      req_wdata <= hold_wdata;
      req_strb  <= hold_strb;
    end
  end

endmodule
