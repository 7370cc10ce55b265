// =============================================================================
// scan_stitched.v : small stitched netlist with the block's ports
// =============================================================================

// Chains 0 to 5 are on clk and chains 6 and 7 on hclk, with lengths 3, 3, 3,
// 3, 3, 2, 3 and 4. Chain 5 holds the reset synchronizer that scan_mode
// bypasses.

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
  wire sync_first;
  wire sync_second;
  wire gclk;
  wire clk_leaf;
  wire link_2;
  wire link_4;
  wire tree_1, tree_2, tree_3;
  wire q0_0, q0_1, q1_0, q1_1, q2_0, q2_1, q3_0, q3_1, q4_0, q4_1, q5_0, q5_1;
  wire q7_0, q7_1, q7_2, q7_3;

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

  // Reset synchronizer with its test-mode bypass (chain 5)
  sg13g2_sdfrbpq_1 u_sync_first (.Q(sync_first), .CLK(clk), .D(one), .RESET_B(rst_n),
    .SCD(scan_in[5]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_sync_second (.Q(sync_second), .CLK(clk), .D(sync_first), .RESET_B(rst_n),
    .SCD(sync_first), .SCE(scan_en));
  sg13g2_mux2_1 u_reset_bypass (.X(rst_clk_n), .A0(sync_second), .A1(rst_n), .S(scan_mode));
  assign scan_out[5] = sync_second;

  // Chain 0
  sg13g2_sdfrbpq_1 u_chain0_0 (.Q(q0_0), .CLK(clk), .D(rx_tdata[0]), .RESET_B(rst_clk_n),
    .SCD(scan_in[0]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_chain0_1 (.Q(q0_1), .CLK(clk), .D(rx_tdata[1]), .RESET_B(rst_clk_n),
    .SCD(q0_0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_chain0_2 (.Q(scan_out[0]), .CLK(clk), .D(rx_tdata[2]), .RESET_B(rst_clk_n),
    .SCD(q0_1), .SCE(scan_en));

  // Chain 1, behind a clock gate
  sg13g2_slgcp_1 u_gate (.GCLK(gclk), .GATE(rx_tvalid), .CLK(clk), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_chain1_0 (.Q(q1_0), .CLK(gclk), .D(rx_tdata[3]), .RESET_B(rst_clk_n),
    .SCD(scan_in[1]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_chain1_1 (.Q(q1_1), .CLK(gclk), .D(rx_tdata[4]), .RESET_B(rst_clk_n),
    .SCD(q1_0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_chain1_2 (.Q(scan_out[1]), .CLK(gclk), .D(rx_tdata[5]), .RESET_B(rst_clk_n),
    .SCD(q1_1), .SCE(scan_en));

  // Chain 2, behind a clock buffer, with a buffered link
  sg13g2_buf_1 u_clock_buffer (.X(clk_leaf), .A(clk));
  sg13g2_sdfrbpq_1 u_chain2_0 (.Q(q2_0), .CLK(clk_leaf), .D(rx_tdata[6]), .RESET_B(rst_clk_n),
    .SCD(scan_in[2]), .SCE(scan_en));
  sg13g2_buf_1 u_link_buffer (.X(link_2), .A(q2_0));
  sg13g2_sdfrbpq_1 u_chain2_1 (.Q(q2_1), .CLK(clk_leaf), .D(rx_tdata[7]), .RESET_B(rst_clk_n),
    .SCD(link_2), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_chain2_2 (.Q(scan_out[2]), .CLK(clk_leaf), .D(q2_1), .RESET_B(rst_clk_n),
    .SCD(q2_1), .SCE(scan_en));

  // Chain 3 from the clock root to a leaf three buffers down
  sg13g2_buf_1 u_tree_1 (.X(tree_1), .A(clk));
  sg13g2_buf_1 u_tree_2 (.X(tree_2), .A(tree_1));
  sg13g2_buf_1 u_tree_3 (.X(tree_3), .A(tree_2));
  sg13g2_sdfrbpq_1 u_chain3_0 (.Q(q3_0), .CLK(clk), .D(rx_tdata[8]), .RESET_B(rst_clk_n),
    .SCD(scan_in[3]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_chain3_1 (.Q(q3_1), .CLK(tree_3), .D(q3_0), .RESET_B(rst_clk_n),
    .SCD(q3_0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_chain3_2 (.Q(scan_out[3]), .CLK(tree_3), .D(q3_1), .RESET_B(rst_clk_n),
    .SCD(q3_1), .SCE(scan_en));

  // Chain 4 through an inverter, so its pattern comes out inverted
  sg13g2_sdfrbpq_1 u_chain4_0 (.Q(q4_0), .CLK(clk), .D(rx_tdata[9]), .RESET_B(rst_clk_n),
    .SCD(scan_in[4]), .SCE(scan_en));
  sg13g2_inv_1 u_link_inverter (.Y(link_4), .A(q4_0));
  sg13g2_sdfrbpq_1 u_chain4_1 (.Q(q4_1), .CLK(clk), .D(rx_tdata[10]), .RESET_B(rst_clk_n),
    .SCD(link_4), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_chain4_2 (.Q(scan_out[4]), .CLK(clk), .D(rx_tdata[11]), .RESET_B(rst_clk_n),
    .SCD(q4_1), .SCE(scan_en));

  // Chain 6 on the fabric clock
  sg13g2_sdfrbpq_1 u_chain6_0 (.Q(q6_0), .CLK(hclk), .D(ahb_hwdata[4]), .RESET_B(ahb_hresetn),
    .SCD(scan_in[6]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_chain6_1 (.Q(q6_1), .CLK(hclk), .D(ahb_hwdata[5]), .RESET_B(ahb_hresetn),
    .SCD(q6_0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_chain6_2 (.Q(scan_out[6]), .CLK(hclk), .D(ahb_hwdata[6]), .RESET_B(ahb_hresetn),
    .SCD(q6_1), .SCE(scan_en));

  // Chain 7 on the fabric clock
  sg13g2_sdfrbpq_1 u_chain7_0 (.Q(q7_0), .CLK(hclk), .D(ahb_hwdata[0]), .RESET_B(ahb_hresetn),
    .SCD(scan_in[7]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_chain7_1 (.Q(q7_1), .CLK(hclk), .D(ahb_hwdata[1]), .RESET_B(ahb_hresetn),
    .SCD(q7_0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_chain7_2 (.Q(q7_2), .CLK(hclk), .D(ahb_hwdata[2]), .RESET_B(ahb_hresetn),
    .SCD(q7_1), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_chain7_3 (.Q(q7_3), .CLK(hclk), .D(ahb_hwdata[3]), .RESET_B(ahb_hresetn),
    .SCD(q7_2), .SCE(scan_en));
  sg13g2_buf_1 u_out_buffer (.X(scan_out[7]), .A(q7_3));

endmodule
