// Media command port: read and rewrite arbiter, lock commit, output and skid registers.
module scrub_cmd_port
  import pawnee_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         por_rst_n,

  // READ_STRIPE offer
  input  logic         rd_valid,
  input  logic [2:0]   rd_slot,
  input  logic [31:0]  rd_stripe,
  input  logic         rd_spare_valid,
  input  logic [2:0]   rd_line,
  input  logic [26:0]  rd_spare,
  output logic         rd_taken,

  // rewrite packets
  input  logic         pkt_valid,
  input  logic         pkt_header,
  input  logic         pkt_last,
  input  logic [127:0] pkt_data,
  input  logic [2:0]   pkt_slot,
  output logic         pkt_ready,
  output logic         pkt_drop,

  // stripe lock
  output logic         commit_valid,
  output logic [2:0]   commit_slot,
  input  logic         commit_ok,
  output logic         write_done_valid,
  output logic [2:0]   write_done_slot,

  // pins
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic         cmd_last,
  output logic [127:0] cmd_data,

  // state seen by the controller
  output logic         read_accepted,
  output logic [1:0]   reads_in_port,
  output logic [5:0]   write_slots,
  output logic         port_busy
);

  logic         out_write;
  logic [2:0]   out_slot;
  logic         skid_valid;
  logic         skid_last;
  logic         skid_write;
  logic [2:0]   skid_slot;
  logic [127:0] skid_data;
  logic         in_packet;

  // ARBITER
  // Rewrite packets go first. A header is offered to the lock straight from flops so that
  // commit_ok, which the lock decides in the same cycle, only gates valid bits. A header is loaded
  // only into an empty output register, so a committed packet shows at the pins at once and never
  // waits behind a READ_STRIPE that a core reset withdraws.
  logic         grant_packet;
  logic         grant_read;
  logic         push;
  logic         push_last;
  logic         push_write;
  logic [2:0]   push_slot;
  logic [127:0] push_data;
  logic [127:0] read_header;
  logic         header_room;

  assign header_room  = !cmd_valid & rst_n;
  assign commit_valid = pkt_valid & pkt_header & !in_packet & header_room;
  assign commit_slot  = pkt_slot;

  assign grant_packet = pkt_valid & !skid_valid & (in_packet | (pkt_header & header_room));
  assign grant_read   = rd_valid & !skid_valid & !in_packet & !(pkt_valid & pkt_header) & rst_n;

  assign pkt_ready = grant_packet & (in_packet | commit_ok);
  assign pkt_drop  = commit_valid & !commit_ok;
  assign rd_taken  = grant_read;

  assign push = pkt_ready | grant_read;

  always_comb begin
    read_header = '0;
    read_header[127:124] = OP_READ_STRIPE;
    read_header[123:121] = rd_slot;
    read_header[90:64]   = rd_spare_valid ? rd_spare : 27'd0;
    read_header[39]      = rd_spare_valid;
    read_header[38:36]   = rd_spare_valid ? rd_line : 3'd0;
    read_header[31:0]    = rd_stripe;
  end

  assign push_data  = grant_packet ? pkt_data : read_header;
  assign push_last  = grant_packet ? pkt_last : 1'b1;
  assign push_write = grant_packet;
  assign push_slot  = grant_packet ? pkt_slot : rd_slot;

  always_ff @(posedge clk) begin
    if (!por_rst_n) begin
      in_packet <= 1'b0;
    end else if (pkt_ready) begin
      in_packet <= !pkt_last;
    end
  end

  // OUTPUT AND SKID REGISTERS
  // cmd_ready only enables these registers. A core reset drops the READ_STRIPEs held here and lets
  // the WRITE_LINE beats drain, so a started packet finishes; only the power-on reset clears them.
  logic take;
  logic out_advance;
  logic skid_load;
  logic keep_out;
  logic keep_skid;

  assign take        = cmd_valid & cmd_ready;
  assign out_advance = !cmd_valid | cmd_ready;
  assign skid_load   = !skid_valid & cmd_valid & !cmd_ready;
  assign keep_out    = out_write | rst_n;
  assign keep_skid   = skid_write | rst_n;

  always_ff @(posedge clk) begin
    if (!por_rst_n) begin
      cmd_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_advance) begin
        cmd_valid <= (skid_valid & keep_skid) | push;
      end else begin
        cmd_valid <= keep_out;
      end
      if (skid_valid) begin
        skid_valid <= !out_advance & keep_skid;
      end else begin
        skid_valid <= push & skid_load;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_advance) begin
      cmd_data  <= skid_valid ? skid_data : push_data;
      cmd_last  <= skid_valid ? skid_last : push_last;
      out_write <= skid_valid ? skid_write : push_write;
      out_slot  <= skid_valid ? skid_slot : push_slot;
    end
    if (skid_load) begin
      skid_data  <= push_data;
      skid_last  <= push_last;
      skid_write <= push_write;
      skid_slot  <= push_slot;
    end
  end

  // ACCEPTANCE
  always_ff @(posedge clk) begin
    if (!por_rst_n) begin
      write_done_valid <= 1'b0;
      read_accepted    <= 1'b0;
    end else begin
      write_done_valid <= take & cmd_last & out_write;
      read_accepted    <= take & !out_write;
    end
  end

  always_ff @(posedge clk) begin
    write_done_slot <= out_slot;
  end

  // PORT CONTENTS
  always_comb begin
    reads_in_port = {1'b0, cmd_valid & !out_write} + {1'b0, skid_valid & !skid_write};
    write_slots = '0;
    for (int s = 0; s < 6; s++) begin
      if ((cmd_valid & out_write & (out_slot == 3'(s))) |
          (skid_valid & skid_write & (skid_slot == 3'(s))) |
          (write_done_valid & (write_done_slot == 3'(s))) |
          (in_packet & (pkt_slot == 3'(s)))) begin
        write_slots[s] = 1'b1;
      end
    end
  end

  assign port_busy = cmd_valid | skid_valid | in_packet;

endmodule
