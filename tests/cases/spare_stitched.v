// =============================================================================
// spare_stitched.v : small stitched netlist with used and unused spares
// =============================================================================

// Written by tests/cases/spare_netlist.py: change the generator, not this file.
// Group spare_0_0 is unused. Group spare_0_1 gives a NAND2 and its scan flop
// to a change, the flop on the gated clock and second in chain 1.

module mackay_emu (clk, rst_n, rx_tvalid, rx_tdata, rx_tuser, tg_pri_strobe, tg_tx_blank,
    rc_tvalid, rc_tdata, rc_tuser, rc_tlast, hclk, ahb_hresetn, ahb_hsel, ahb_haddr,
    ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready, ahb_hrdata, ahb_hreadyout,
    ahb_hresp, scan_en, scan_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input rx_tvalid;
  input [31:0] rx_tdata;
  input [1:0] rx_tuser;
  input tg_pri_strobe;
  input tg_tx_blank;
  output rc_tvalid;
  output [31:0] rc_tdata;
  output rc_tuser;
  output rc_tlast;
  input hclk;
  input ahb_hresetn;
  input ahb_hsel;
  input [9:0] ahb_haddr;
  input [1:0] ahb_htrans;
  input ahb_hwrite;
  input [2:0] ahb_hsize;
  input [31:0] ahb_hwdata;
  input ahb_hready;
  output [31:0] ahb_hrdata;
  output ahb_hreadyout;
  output ahb_hresp;
  input scan_en;
  input scan_mode;
  input [7:0] scan_in;
  output [7:0] scan_out;

  wire zero;
  wire one;
  wire rst_clk_n;
  wire gclk;
  wire hgclk;
  wire flag_next;
  wire u_chain0_0_q;
  wire u_chain0_1_q;
  wire u_chain1_0_q;
  wire flag;
  wire u_chain1_1_q;
  wire u_chain2_0_q;
  wire u_chain2_1_q;
  wire u_chain3_0_q;
  wire u_chain3_1_q;
  wire u_chain4_0_q;
  wire u_chain4_1_q;
  wire sync_first;
  wire sync_second;
  wire u_chain6_0_q;
  wire u_chain6_1_q;
  wire u_chain7_0_q;
  wire u_chain7_1_q;
  wire spare_0_0_low0;
  wire spare_0_0_low1;
  wire spare_0_0_low2;
  wire spare_0_1_low0;
  wire spare_0_1_low1;
  wire spare_0_1_low2;

  // Constants and unused outputs
  sg13g2_tielo u_tie_lo (.L_LO(zero));
  sg13g2_tiehi u_tie_hi (.L_HI(one));
  assign rc_tvalid = zero;
  assign rc_tdata = {32{zero}};
  assign rc_tuser = zero;
  assign rc_tlast = zero;
  assign ahb_hrdata = {32{zero}};
  assign ahb_hreadyout = one;
  assign ahb_hresp = zero;

  // Clock gates
  sg13g2_slgcp_1 u_gate (.GCLK(gclk), .GATE(rx_tvalid), .CLK(clk), .SCE(scan_en));
  sg13g2_slgcp_1 u_fabric_gate (.GCLK(hgclk), .GATE(ahb_hsel), .CLK(hclk), .SCE(scan_en));

  // Reset synchronizer bypassed in test mode
  sg13g2_mux2_1 u_reset_bypass (.X(rst_clk_n), .A0(sync_second), .A1(rst_n), .S(scan_mode));

  // Chain 0
  sg13g2_sdfrbpq_1 u_chain0_0 (.Q(u_chain0_0_q), .CLK(gclk), .D(rx_tdata[0]), .RESET_B(rst_clk_n),
    .SCD(scan_in[0]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_chain0_1 (.Q(u_chain0_1_q), .CLK(gclk), .D(rx_tdata[1]), .RESET_B(rst_clk_n),
    .SCD(u_chain0_0_q), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_chain0_2 (.Q(scan_out[0]), .CLK(gclk), .D(rx_tdata[2]), .RESET_B(rst_clk_n),
    .SCD(u_chain0_1_q), .SCE(scan_en));

  // Chain 1
  sg13g2_sdfrbpq_1 u_chain1_0 (.Q(u_chain1_0_q), .CLK(gclk), .D(rx_tdata[3]), .RESET_B(rst_clk_n),
    .SCD(scan_in[1]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_chain1_1 (.Q(u_chain1_1_q), .CLK(gclk), .D(flag), .RESET_B(rst_clk_n),
    .SCD(flag), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_chain1_2 (.Q(scan_out[1]), .CLK(gclk), .D(rx_tdata[5]), .RESET_B(rst_clk_n),
    .SCD(u_chain1_1_q), .SCE(scan_en));

  // Chain 2
  sg13g2_sdfrbpq_1 u_chain2_0 (.Q(u_chain2_0_q), .CLK(gclk), .D(rx_tdata[6]), .RESET_B(rst_clk_n),
    .SCD(scan_in[2]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_chain2_1 (.Q(u_chain2_1_q), .CLK(gclk), .D(rx_tdata[7]), .RESET_B(rst_clk_n),
    .SCD(u_chain2_0_q), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_chain2_2 (.Q(scan_out[2]), .CLK(gclk), .D(rx_tdata[8]), .RESET_B(rst_clk_n),
    .SCD(u_chain2_1_q), .SCE(scan_en));

  // Chain 3
  sg13g2_sdfrbpq_1 u_chain3_0 (.Q(u_chain3_0_q), .CLK(gclk), .D(rx_tdata[9]), .RESET_B(rst_clk_n),
    .SCD(scan_in[3]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_chain3_1 (.Q(u_chain3_1_q), .CLK(gclk), .D(rx_tdata[10]), .RESET_B(rst_clk_n),
    .SCD(u_chain3_0_q), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_chain3_2 (.Q(scan_out[3]), .CLK(gclk), .D(rx_tdata[11]), .RESET_B(rst_clk_n),
    .SCD(u_chain3_1_q), .SCE(scan_en));

  // Chain 4
  sg13g2_sdfrbpq_1 u_chain4_0 (.Q(u_chain4_0_q), .CLK(gclk), .D(rx_tdata[12]), .RESET_B(rst_clk_n),
    .SCD(scan_in[4]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_chain4_1 (.Q(u_chain4_1_q), .CLK(gclk), .D(rx_tdata[13]), .RESET_B(rst_clk_n),
    .SCD(u_chain4_0_q), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_chain4_2 (.Q(scan_out[4]), .CLK(gclk), .D(rx_tdata[14]), .RESET_B(rst_clk_n),
    .SCD(u_chain4_1_q), .SCE(scan_en));

  // Chain 5
  sg13g2_sdfrbpq_1 u_sync_first (.Q(sync_first), .CLK(clk), .D(one), .RESET_B(rst_n),
    .SCD(scan_in[5]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_sync_second (.Q(sync_second), .CLK(clk), .D(sync_first), .RESET_B(rst_n),
    .SCD(sync_first), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_chain5_0 (.Q(scan_out[5]), .CLK(gclk), .D(rx_tdata[15]), .RESET_B(rst_clk_n),
    .SCD(sync_second), .SCE(scan_en));

  // Chain 6
  sg13g2_sdfrbpq_1 u_chain6_0 (.Q(u_chain6_0_q), .CLK(hgclk), .D(ahb_hwdata[0]), .RESET_B(ahb_hresetn),
    .SCD(scan_in[6]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_chain6_1 (.Q(u_chain6_1_q), .CLK(hgclk), .D(ahb_hwdata[1]), .RESET_B(ahb_hresetn),
    .SCD(u_chain6_0_q), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_chain6_2 (.Q(scan_out[6]), .CLK(hgclk), .D(ahb_hwdata[2]), .RESET_B(ahb_hresetn),
    .SCD(u_chain6_1_q), .SCE(scan_en));

  // Chain 7
  sg13g2_sdfrbpq_1 u_chain7_0 (.Q(u_chain7_0_q), .CLK(hgclk), .D(ahb_hwdata[3]), .RESET_B(ahb_hresetn),
    .SCD(scan_in[7]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_chain7_1 (.Q(u_chain7_1_q), .CLK(hgclk), .D(ahb_hwdata[4]), .RESET_B(ahb_hresetn),
    .SCD(u_chain7_0_q), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_chain7_2 (.Q(scan_out[7]), .CLK(hgclk), .D(ahb_hwdata[5]), .RESET_B(ahb_hresetn),
    .SCD(u_chain7_1_q), .SCE(scan_en));

  // Spare group spare_0_0, unused
  sg13g2_tielo spare_0_0_tie0 (.L_LO(spare_0_0_low0));
  sg13g2_tielo spare_0_0_tie1 (.L_LO(spare_0_0_low1));
  sg13g2_tielo spare_0_0_tie2 (.L_LO(spare_0_0_low2));
  sg13g2_inv_1 spare_0_0_0 (.A(spare_0_0_low0));
  sg13g2_inv_1 spare_0_0_1 (.A(spare_0_0_low0));
  sg13g2_nand2_1 spare_0_0_2 (.A(spare_0_0_low0), .B(spare_0_0_low0));
  sg13g2_nand2_1 spare_0_0_3 (.A(spare_0_0_low0), .B(spare_0_0_low0));
  sg13g2_nor2_1 spare_0_0_4 (.A(spare_0_0_low0), .B(spare_0_0_low0));
  sg13g2_nor2_1 spare_0_0_5 (.A(spare_0_0_low1), .B(spare_0_0_low1));
  sg13g2_a21oi_1 spare_0_0_6 (.A1(spare_0_0_low1), .A2(spare_0_0_low1), .B1(spare_0_0_low1));
  sg13g2_mux2_1 spare_0_0_7 (.A0(spare_0_0_low1), .A1(spare_0_0_low1), .S(spare_0_0_low1));
  sg13g2_buf_2 spare_0_0_8 (.A(spare_0_0_low2));
  sg13g2_sdfrbpq_1 spare_0_0_9 (.CLK(spare_0_0_low2), .RESET_B(spare_0_0_low2), .SCD(spare_0_0_low2), .D(spare_0_0_low2), .SCE(spare_0_0_low2));

  // Spare group spare_0_1, a NAND2 and the flop used
  sg13g2_tielo spare_0_1_tie0 (.L_LO(spare_0_1_low0));
  sg13g2_tielo spare_0_1_tie1 (.L_LO(spare_0_1_low1));
  sg13g2_tielo spare_0_1_tie2 (.L_LO(spare_0_1_low2));
  sg13g2_inv_1 spare_0_1_0 (.A(spare_0_1_low0));
  sg13g2_inv_1 spare_0_1_1 (.A(spare_0_1_low0));
  sg13g2_nand2_1 spare_0_1_3 (.A(spare_0_1_low0), .B(spare_0_1_low0));
  sg13g2_nor2_1 spare_0_1_4 (.A(spare_0_1_low0), .B(spare_0_1_low0));
  sg13g2_nor2_1 spare_0_1_5 (.A(spare_0_1_low1), .B(spare_0_1_low1));
  sg13g2_a21oi_1 spare_0_1_6 (.A1(spare_0_1_low1), .A2(spare_0_1_low1), .B1(spare_0_1_low1));
  sg13g2_mux2_1 spare_0_1_7 (.A0(spare_0_1_low1), .A1(spare_0_1_low1), .S(spare_0_1_low1));
  sg13g2_buf_2 spare_0_1_8 (.A(spare_0_1_low2));
  sg13g2_nand2_1 spare_0_1_2 (.A(rx_tvalid), .B(tg_tx_blank), .Y(flag_next));
  sg13g2_sdfrbpq_1 spare_0_1_9 (.Q(flag), .CLK(gclk), .D(flag_next), .RESET_B(rst_clk_n),
    .SCD(u_chain1_0_q), .SCE(scan_en));

endmodule
