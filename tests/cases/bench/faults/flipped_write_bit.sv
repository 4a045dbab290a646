// Deliberate test fault for the testbench: one bit of the third data beat of every WRITE_LINE is inverted.
module pawnee_ras (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         por_n,
  input  logic         rx_clk0,
  input  logic         rx_clk1,
  input  logic         rx_clk2,
  input  logic         rx_clk3,
  input  logic         rx_rst_n0,
  input  logic         rx_rst_n1,
  input  logic         rx_rst_n2,
  input  logic         rx_rst_n3,
  input  logic         rx0_valid,
  input  logic [31:0]  rx0_data,
  input  logic         rx1_valid,
  input  logic [31:0]  rx1_data,
  input  logic         rx2_valid,
  input  logic [31:0]  rx2_data,
  input  logic         rx3_valid,
  input  logic [31:0]  rx3_data,
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic         cmd_last,
  output logic [127:0] cmd_data,
  input  logic         hw_req_valid,
  input  logic [31:0]  hw_req_stripe,
  output logic         hw_rsp_valid,
  output logic         hw_rsp_hold,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         ras_irq,
  input  logic         scan_en,
  input  logic [13:0]  scan_in,
  output logic [13:0]  scan_out
);
  logic [127:0] inner_data;
  logic in_packet;
  logic [2:0] beat;

  pawnee_ras_inner inner (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .por_n(por_n),
    .rx_clk0(rx_clk0),
    .rx_clk1(rx_clk1),
    .rx_clk2(rx_clk2),
    .rx_clk3(rx_clk3),
    .rx_rst_n0(rx_rst_n0),
    .rx_rst_n1(rx_rst_n1),
    .rx_rst_n2(rx_rst_n2),
    .rx_rst_n3(rx_rst_n3),
    .rx0_valid(rx0_valid),
    .rx0_data(rx0_data),
    .rx1_valid(rx1_valid),
    .rx1_data(rx1_data),
    .rx2_valid(rx2_valid),
    .rx2_data(rx2_data),
    .rx3_valid(rx3_valid),
    .rx3_data(rx3_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_last(cmd_last),
    .cmd_data(inner_data),
    .hw_req_valid(hw_req_valid),
    .hw_req_stripe(hw_req_stripe),
    .hw_rsp_valid(hw_rsp_valid),
    .hw_rsp_hold(hw_rsp_hold),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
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

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !por_n) begin
      in_packet <= 1'b0;
      beat <= '0;
    end else if (cmd_valid && cmd_ready) begin
      if (!in_packet && inner_data[127:124] == 4'h2) begin
        in_packet <= 1'b1;
        beat <= 3'd1;
      end else if (in_packet) begin
        beat <= beat + 3'd1;
        if (cmd_last) in_packet <= 1'b0;
      end
    end
  end

  assign cmd_data = inner_data ^ (in_packet && beat == 3'd3 ? 128'h20 : 128'h0);
endmodule
