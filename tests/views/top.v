// Top level for the view read-back: one ugs, every port on a top port
// Four ports pass a top register (flop and inverter) and one a buffer, so that the top also times
// register-to-macro and macro-to-register paths on clk and pclk.
module top (apb_penable, apb_pready, apb_psel, apb_pslverr, apb_pwrite, clk, m_axis_grp_tlast, m_axis_grp_tready,
    m_axis_grp_tvalid, pclk, presetn, rst_n, s_axis_ch_tlast, s_axis_ch_tready, s_axis_ch_tvalid, scan_en,
    apb_paddr, apb_prdata, apb_pwdata, m_axis_grp_tdata, s_axis_ch_tdata, s_axis_ch_tuser, scan_in, scan_out);
  input apb_penable;
  output apb_pready;
  input apb_psel;
  output apb_pslverr;
  input apb_pwrite;
  input clk;
  output m_axis_grp_tlast;
  input m_axis_grp_tready;
  output m_axis_grp_tvalid;
  input pclk;
  input presetn;
  input rst_n;
  input s_axis_ch_tlast;
  output s_axis_ch_tready;
  input s_axis_ch_tvalid;
  input scan_en;
  input [11:0] apb_paddr;
  output [31:0] apb_prdata;
  input [31:0] apb_pwdata;
  output [31:0] m_axis_grp_tdata;
  input [63:0] s_axis_ch_tdata;
  input [15:0] s_axis_ch_tuser;
  input [8:0] scan_in;
  output [8:0] scan_out;

  wire tvalid_n, tvalid_q, grp_tvalid, grp_tvalid_n, psel_n, psel_q, pready, pready_n, grp_tready;

  // Register the channel valid into the macro, on clk
  DFFHQNx1_ASAP7_75t_L r_tvalid (.D(s_axis_ch_tvalid), .CLK(clk), .QN(tvalid_n));
  INVx1_ASAP7_75t_L i_tvalid (.A(tvalid_n), .Y(tvalid_q));

  // Register the group valid out of the macro, on clk
  DFFHQNx1_ASAP7_75t_L r_grp_tvalid (.D(grp_tvalid), .CLK(clk), .QN(grp_tvalid_n));
  INVx1_ASAP7_75t_L i_grp_tvalid (.A(grp_tvalid_n), .Y(m_axis_grp_tvalid));

  // Register the APB select into the macro, on pclk
  DFFHQNx1_ASAP7_75t_L r_psel (.D(apb_psel), .CLK(pclk), .QN(psel_n));
  INVx1_ASAP7_75t_L i_psel (.A(psel_n), .Y(psel_q));

  // Register the APB ready out of the macro, on pclk
  DFFHQNx1_ASAP7_75t_L r_pready (.D(pready), .CLK(pclk), .QN(pready_n));
  INVx1_ASAP7_75t_L i_pready (.A(pready_n), .Y(apb_pready));

  // Buffer the group ready
  BUFx2_ASAP7_75t_L b_grp_tready (.A(m_axis_grp_tready), .Y(grp_tready));

  ugs u_ugs (
    .apb_penable(apb_penable),
    .apb_pready(pready),
    .apb_psel(psel_q),
    .apb_pslverr(apb_pslverr),
    .apb_pwrite(apb_pwrite),
    .clk(clk),
    .m_axis_grp_tlast(m_axis_grp_tlast),
    .m_axis_grp_tready(grp_tready),
    .m_axis_grp_tvalid(grp_tvalid),
    .pclk(pclk),
    .presetn(presetn),
    .rst_n(rst_n),
    .s_axis_ch_tlast(s_axis_ch_tlast),
    .s_axis_ch_tready(s_axis_ch_tready),
    .s_axis_ch_tvalid(tvalid_q),
    .scan_en(scan_en),
    .apb_paddr(apb_paddr),
    .apb_prdata(apb_prdata),
    .apb_pwdata(apb_pwdata),
    .m_axis_grp_tdata(m_axis_grp_tdata),
    .s_axis_ch_tdata(s_axis_ch_tdata),
    .s_axis_ch_tuser(s_axis_ch_tuser),
    .scan_in(scan_in),
    .scan_out(scan_out));
endmodule
