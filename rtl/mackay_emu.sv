// =============================================================================
// mackay_emu.sv : multi-swath echo merger top level
// =============================================================================

// The derivative's design file defines MACKAY_WIDE. Each name is written out,
// as the sign-off command's mutant runs rename the top module by its text.
`ifdef MACKAY_WIDE
module mackay_emu_wide
`else
module mackay_emu
`endif
  import mackay_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rx_tvalid,
  input  logic [31:0] rx_tdata,
  input  logic [1:0]  rx_tuser,
  input  logic        tg_pri_strobe,
  input  logic        tg_tx_blank,
  output logic        rc_tvalid,
  output logic [31:0] rc_tdata,
  output logic        rc_tuser,
  output logic        rc_tlast,
  input  logic        hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [9:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Nets
  // ---------------------------------------------------------------------------

  logic                             rst_clk_n;

  logic                             strobe_accept;
  logic                             sample_open;
  logic                             sample_parity;
  window_cfg_t [BEAMS-1:0]          window_cfg;
  logic                             blank_q;
  logic                             pri_open;
  logic                             pri_parity;
  cfg_t                             active_cfg;
  logic                             apply_done;
  logic                             apply_pending;
  logic [15:0]                      count_dropped;
  logic [15:0]                      count_ignored;
  logic [15:0]                      count_cut;

  logic                             gate_valid;
  sample_t                          gate_sample;
  logic [BEAMS-1:0]                 gate_onehot;
  logic                             gate_marker;
  logic                             dropped_inc;

  logic [BEAMS-1:0][TAPS-1:0][11:0] coef;
  logic                             prod_valid;
  logic                             prod_marker;
  logic [1:0]                       prod_beam;
  logic [BIN_WIDTH-1:0]             prod_bin;
  logic                             prod_blank;
  logic                             prod_parity;
  logic [15:0]                      result_i;
  logic [15:0]                      result_q;

  logic [BEAMS-1:0]                 wr_valid;
  logic [BEAMS-1:0]                 wr_parity;
  logic [BEAMS-1:0][ADDR_WIDTH-1:0] wr_addr;
  logic [BEAMS-1:0][63:0]           wr_data;
  logic [BEAMS-1:0][1:0]            wr_mask;
  extent_t [BEAMS-1:0]              extent;

  logic [BEAMS-1:0]                 rd_valid;
  logic                             rd_parity;
  logic [ADDR_WIDTH-1:0]            rd_addr;
  logic [BEAMS-1:0][63:0]           rd_data0;
  logic [BEAMS-1:0][63:0]           rd_data1;
  logic [BEAMS-2:0][15:0]           xfade_step;
  logic                             cut_inc;

  cfg_t                             staging_cfg;
  cfg_t                             xfer_cfg;
  logic                             commit;
  logic                             commit_ready;
  logic                             commit_pending;
  logic                             compute_reset;
  logic [15:0]                      count_applied;
  logic [15:0]                      count_abandoned;
  logic [15:0]                      status_dropped;
  logic [15:0]                      status_ignored;
  logic [15:0]                      status_cut;

  for (genvar b = 0; b < BEAMS; b++) begin : g_coef
    assign coef[b] = active_cfg.beam[b].coef;
  end

  for (genvar k = 0; k < BEAMS - 1; k++) begin : g_step
    assign xfade_step[k] = active_cfg.beam[k].xfade_step;
  end

  // ---------------------------------------------------------------------------
  // Compute domain
  // ---------------------------------------------------------------------------

  mackay_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_clk_n)
  );

  mackay_ctrl u_ctrl (
    .clk           (clk),
    .rst_n         (rst_clk_n),
    .scan_en       (scan_en),
    .tg_pri_strobe (tg_pri_strobe),
    .tg_tx_blank   (tg_tx_blank),
    .dropped_inc   (dropped_inc),
    .cut_inc       (cut_inc),
    .apply_pending (apply_pending),
    .xfer_cfg      (xfer_cfg),
    .strobe_accept (strobe_accept),
    .sample_open   (sample_open),
    .sample_parity (sample_parity),
    .window_cfg    (window_cfg),
    .blank_q       (blank_q),
    .pri_open      (pri_open),
    .pri_parity    (pri_parity),
    .active_cfg    (active_cfg),
    .apply_done    (apply_done),
    .count_dropped (count_dropped),
    .count_ignored (count_ignored),
    .count_cut     (count_cut)
  );

  mackay_rx_gate u_rx_gate (
    .clk           (clk),
    .rst_n         (rst_clk_n),
    .scan_en       (scan_en),
    .rx_tvalid     (rx_tvalid),
    .rx_tdata      (rx_tdata),
    .rx_tuser      (rx_tuser),
    .blank_q       (blank_q),
    .strobe_accept (strobe_accept),
    .sample_open   (sample_open),
    .sample_parity (sample_parity),
    .window_cfg    (window_cfg),
    .gate_valid    (gate_valid),
    .gate_sample   (gate_sample),
    .gate_onehot   (gate_onehot),
    .gate_marker   (gate_marker),
    .dropped_inc   (dropped_inc)
  );

  mackay_fd_filter u_fd_filter (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .scan_en     (scan_en),
    .gate_valid  (gate_valid),
    .gate_sample (gate_sample),
    .gate_onehot (gate_onehot),
    .gate_marker (gate_marker),
    .coef        (coef),
    .prod_valid  (prod_valid),
    .prod_marker (prod_marker),
    .prod_beam   (prod_beam),
    .prod_bin    (prod_bin),
    .prod_blank  (prod_blank),
    .prod_parity (prod_parity),
    .result_i    (result_i),
    .result_q    (result_q)
  );

  mackay_bank_writer u_bank_writer (
    .clk           (clk),
    .rst_n         (rst_clk_n),
    .scan_en       (scan_en),
    .prod_valid    (prod_valid),
    .prod_marker   (prod_marker),
    .prod_beam     (prod_beam),
    .prod_bin      (prod_bin),
    .prod_blank    (prod_blank),
    .prod_parity   (prod_parity),
    .result_i      (result_i),
    .result_q      (result_q),
    .gate_valid    (gate_valid),
    .gate_sample   (gate_sample),
    .strobe_accept (strobe_accept),
    .wr_valid      (wr_valid),
    .wr_parity     (wr_parity),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_mask       (wr_mask),
    .extent        (extent)
  );

  mackay_sram_strip #(
    .BANK (1'b0)
  ) u_strip0 (
    .clk       (clk),
    .rst_n     (rst_clk_n),
    .scan_en   (scan_en),
    .wr_valid  (wr_valid),
    .wr_parity (wr_parity),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .wr_mask   (wr_mask),
    .rd_valid  (rd_valid),
    .rd_parity (rd_parity),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data0)
  );

  mackay_sram_strip #(
    .BANK (1'b1)
  ) u_strip1 (
    .clk       (clk),
    .rst_n     (rst_clk_n),
    .scan_en   (scan_en),
    .wr_valid  (wr_valid),
    .wr_parity (wr_parity),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .wr_mask   (wr_mask),
    .rd_valid  (rd_valid),
    .rd_parity (rd_parity),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data1)
  );

  mackay_readout u_readout (
    .clk           (clk),
    .rst_n         (rst_clk_n),
    .scan_en       (scan_en),
    .strobe_accept (strobe_accept),
    .pri_open      (pri_open),
    .pri_parity    (pri_parity),
    .line_last     (active_cfg.line_last),
    .xfade_step    (xfade_step),
    .extent        (extent),
    .rd_data0      (rd_data0),
    .rd_data1      (rd_data1),
    .rd_valid      (rd_valid),
    .rd_parity     (rd_parity),
    .rd_addr       (rd_addr),
    .rc_tvalid     (rc_tvalid),
    .rc_tdata      (rc_tdata),
    .rc_tuser      (rc_tuser),
    .rc_tlast      (rc_tlast),
    .cut_inc       (cut_inc)
  );

  // ---------------------------------------------------------------------------
  // Crossing and fabric domain
  // ---------------------------------------------------------------------------

  mackay_cfg_cdc u_cfg_cdc (
    .hclk            (hclk),
    .ahb_hresetn     (ahb_hresetn),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .staging_cfg     (staging_cfg),
    .commit          (commit),
    .commit_ready    (commit_ready),
    .commit_pending  (commit_pending),
    .compute_reset   (compute_reset),
    .count_applied   (count_applied),
    .count_abandoned (count_abandoned),
    .status_dropped  (status_dropped),
    .status_ignored  (status_ignored),
    .status_cut      (status_cut),
    .clk             (clk),
    .rst_n           (rst_clk_n),
    .apply_done      (apply_done),
    .count_dropped   (count_dropped),
    .count_ignored   (count_ignored),
    .count_cut       (count_cut),
    .apply_pending   (apply_pending),
    .xfer_cfg        (xfer_cfg)
  );

  mackay_ahb_regs u_ahb_regs (
    .hclk            (hclk),
    .ahb_hresetn     (ahb_hresetn),
    .scan_en         (scan_en),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .staging_cfg     (staging_cfg),
    .commit          (commit),
    .commit_ready    (commit_ready),
    .commit_pending  (commit_pending),
    .compute_reset   (compute_reset),
    .count_applied   (count_applied),
    .count_abandoned (count_abandoned),
    .status_dropped  (status_dropped),
    .status_ignored  (status_ignored),
    .status_cut      (status_cut)
  );

endmodule
