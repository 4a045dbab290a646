// Receive channel: pin register, stripe beat counter and elastic buffer into core_clk.
module rx_channel (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        rx_valid,
  input  logic [31:0] rx_data,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rd_en,
  output logic [32:0] rd_data,
  output logic        not_empty,
  input  logic        flush,
  output logic        flush_ack,
  output logic        dropping,
  output logic        overflow
);

  localparam int DEPTH = 16;
  localparam logic [5:0] LAST_BEAT = 6'd39;

  // RESET OF EITHER DOMAIN
  logic core_seen_rst_n;  // core reset as seen on rx_clk
  logic rx_seen_rst_n;    // rx reset as seen on core_clk
  logic rx_side_rst_n;
  logic core_side_rst_n;

  sync_bit u_core_seen (
    .clk (rx_clk),
    .d   (core_rst_n),
    .q   (core_seen_rst_n)
  );

  sync_bit u_rx_seen (
    .clk (core_clk),
    .d   (rx_rst_n),
    .q   (rx_seen_rst_n)
  );

  assign rx_side_rst_n = rx_rst_n & core_seen_rst_n;
  assign core_side_rst_n = core_rst_n & rx_seen_rst_n;

  // CROSSINGS
  logic       flush_q;
  logic       rx_flush;
  logic       rx_dropping;
  logic       rx_overflow;
  logic       rx_clear;
  logic       clear_seen;
  logic [4:0] wr_gray;
  logic [4:0] wr_sync;  // write pointer seen on core_clk
  logic [4:0] rd_gray;
  logic [4:0] rd_sync;  // read pointer seen on rx_clk

  for (genvar i = 0; i < 5; i++) begin : g_wr_sync
    sync_bit u_sync (
      .clk (core_clk),
      .d   (wr_gray[i]),
      .q   (wr_sync[i])
    );
  end

  for (genvar i = 0; i < 5; i++) begin : g_rd_sync
    sync_bit u_sync (
      .clk (rx_clk),
      .d   (rd_gray[i]),
      .q   (rd_sync[i])
    );
  end

  sync_bit u_flush_sync (
    .clk (rx_clk),
    .d   (flush_q),
    .q   (rx_flush)
  );

  sync_bit u_clear_sync (
    .clk (core_clk),
    .d   (rx_clear),
    .q   (clear_seen)
  );

  sync_bit u_dropping_sync (
    .clk (core_clk),
    .d   (rx_dropping),
    .q   (dropping)
  );

  sync_bit u_overflow_sync (
    .clk (core_clk),
    .d   (rx_overflow),
    .q   (overflow)
  );

  // PIN REGISTER
  // pin_valid needs no reset, because rx_dropping is set while the channel is in reset.
  logic        pin_valid;
  logic [31:0] pin_data;

  always_ff @(posedge rx_clk) begin
    pin_valid <= rx_valid;
    pin_data <= rx_data;
  end

  // WRITE SIDE
  logic [32:0] buffer [DEPTH];
  logic [5:0]  beat_count;
  logic [4:0]  wr_bin;
  logic [4:0]  wr_bin_next;
  logic        take;
  logic        full;
  logic        write;

  assign take = pin_valid & ~rx_dropping & ~rx_flush;
  assign full = (wr_gray == {~rd_sync[4:3], rd_sync[2:0]});
  assign write = take & ~full;
  assign wr_bin_next = wr_bin + 5'd1;

  // beat counter
  always_ff @(posedge rx_clk) begin
    if (!rx_side_rst_n || rx_flush) begin
      beat_count <= '0;
    end else if (take) begin
      if (beat_count == LAST_BEAT) begin
        beat_count <= '0;
      end else begin
        beat_count <= beat_count + 6'd1;
      end
    end
  end

  // write pointer
  always_ff @(posedge rx_clk) begin
    if (!rx_side_rst_n || rx_flush) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (write) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ {1'b0, wr_bin_next[4:1]};
    end
  end

  always_ff @(posedge rx_clk) begin
    if (write) begin
      buffer[wr_bin[3:0]] <= {beat_count == '0, pin_data};
    end
  end

  // status
  always_ff @(posedge rx_clk) begin
    if (!rx_side_rst_n) begin
      rx_dropping <= 1'b1;
    end else if (rx_flush) begin
      rx_dropping <= 1'b0;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (!rx_side_rst_n || rx_flush) begin
      rx_overflow <= 1'b0;
    end else if (take && full) begin
      rx_overflow <= 1'b1;
    end
  end

  // Both pointers must read zero here, so that the core side cannot acknowledge a flush on an old copy.
  always_ff @(posedge rx_clk) begin
    if (!rx_side_rst_n) begin
      rx_clear <= 1'b0;
    end else begin
      rx_clear <= rx_flush & ~|wr_gray & ~|rd_sync;
    end
  end

  // READ SIDE
  logic [4:0] rd_bin;
  logic [4:0] rd_bin_next;
  logic       empty;

  assign rd_bin_next = rd_bin + 5'd1;
  assign empty = (rd_gray == wr_sync);
  assign not_empty = core_side_rst_n & ~empty;
  assign rd_data = buffer[rd_bin[3:0]];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      flush_q <= 1'b0;
    end else begin
      flush_q <= flush;
    end
  end

  // read pointer
  always_ff @(posedge core_clk) begin
    if (!core_side_rst_n || flush_q) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (rd_en) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ {1'b0, rd_bin_next[4:1]};
    end
  end

  // flush acknowledge
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      flush_ack <= 1'b0;
    end else if (flush_q && clear_seen && !dropping && !overflow && empty) begin
      flush_ack <= 1'b1;
    end else if (!clear_seen) begin
      flush_ack <= 1'b0;
    end
  end

endmodule
