// =============================================================================
// mackay_ctrl.sv : PRI strobe, active configuration and compute counters
// =============================================================================

module mackay_ctrl
  import mackay_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    tg_pri_strobe,
  input  logic                    tg_tx_blank,
  input  logic                    dropped_inc,
  input  logic                    cut_inc,
  input  logic                    apply_pending,
  input  cfg_t                    xfer_cfg,
  output logic                    strobe_accept,
  output logic                    sample_open,
  output logic                    sample_parity,
  output window_cfg_t [BEAMS-1:0] window_cfg,
  output logic                    blank_q,
  output logic                    pri_open,
  output logic                    pri_parity,
  output cfg_t                    active_cfg,
  output logic                    apply_done,
  output logic [15:0]             count_dropped,
  output logic [15:0]             count_ignored,
  output logic [15:0]             count_cut
);

  localparam int          DISTANCE_WIDTH = $clog2(MIN_PRI + 1);
  localparam logic [15:0] COUNT_LIMIT    = 16'hFFFF;

  localparam logic [DISTANCE_WIDTH-1:0] DISTANCE_LIMIT = DISTANCE_WIDTH'(MIN_PRI);

  // ---------------------------------------------------------------------------
  // Timing generator input registers
  // ---------------------------------------------------------------------------

  logic strobe_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_q <= 1'b0;
      blank_q  <= 1'b0;
    end else begin
      strobe_q <= tg_pri_strobe;
      blank_q  <= tg_tx_blank;
    end
  end

  // ---------------------------------------------------------------------------
  // Strobe acceptance and PRI state
  // ---------------------------------------------------------------------------

  // The distance counts edges since the last accepted strobe and stops at
  // MIN_PRI. Its comparison is kept in the wait register, because the
  // acceptance selects the window fields of the gate and must be shallow.
  logic                      distance_gclk;
  logic                      pri_gclk;
  logic [DISTANCE_WIDTH-1:0] distance;
  logic [DISTANCE_WIDTH-1:0] distance_next;
  logic                      accept_wait;
  logic                      strobe_ignored;

  assign strobe_accept  = strobe_q && !(pri_open && accept_wait);
  assign strobe_ignored = strobe_q && !strobe_accept;
  assign apply_done     = strobe_accept && apply_pending;

  assign sample_open   = pri_open || strobe_accept;
  assign sample_parity = strobe_accept ? (pri_open && !pri_parity) : pri_parity;

  // Distance since the last accepted strobe
  assign distance_next = strobe_accept ? DISTANCE_WIDTH'(1) : distance + DISTANCE_WIDTH'(1);

  mackay_clock_gate u_gate_distance (
    .clk     (clk),
    .enable  (strobe_accept || (pri_open && accept_wait)),
    .scan_en (scan_en),
    .gclk    (distance_gclk)
  );

  always_ff @(posedge distance_gclk or negedge rst_n) begin
    if (!rst_n) begin
      distance    <= '0;
      accept_wait <= 1'b0;
    end else begin
      distance    <= distance_next;
      accept_wait <= distance_next != DISTANCE_LIMIT;
    end
  end

  mackay_clock_gate u_gate_pri (
    .clk     (clk),
    .enable  (strobe_accept),
    .scan_en (scan_en),
    .gclk    (pri_gclk)
  );

  always_ff @(posedge pri_gclk or negedge rst_n) begin
    if (!rst_n) begin
      pri_open   <= 1'b0;
      pri_parity <= 1'b0;
    end else begin
      pri_open   <= sample_open;
      pri_parity <= sample_parity;
    end
  end

  // ---------------------------------------------------------------------------
  // Active configuration
  // ---------------------------------------------------------------------------

  // The sample in the strobe's cycle is gated with the set applied at that
  // strobe. On an apply its window fields come from the transfer register.
  logic active_gclk;

  for (genvar b = 0; b < BEAMS; b++) begin : g_window
    window_cfg_t active_window;
    window_cfg_t applied_window;

    assign active_window.enable         = active_cfg.beam_enable[b];
    assign active_window.window_start   = active_cfg.beam[b].window_start;
    assign active_window.window_length  = active_cfg.beam[b].window_length;
    assign active_window.range_offset   = active_cfg.beam[b].range_offset;
    assign applied_window.enable        = xfer_cfg.beam_enable[b];
    assign applied_window.window_start  = xfer_cfg.beam[b].window_start;
    assign applied_window.window_length = xfer_cfg.beam[b].window_length;
    assign applied_window.range_offset  = xfer_cfg.beam[b].range_offset;

    assign window_cfg[b] = apply_done ? applied_window : active_window;
  end

  // The line length is held as its difference from the default, to let the
  // whole copy reset to zero. A gated register sees its reset only at a clock
  // edge in a simulation that starts with the reset already low.
  cfg_t active_next;
  cfg_t active_stored;

  always_comb begin
    active_next           = xfer_cfg;
    active_next.line_last = xfer_cfg.line_last ^ LINE_LAST_DEFAULT;
  end

  mackay_clock_gate u_gate_active (
    .clk     (clk),
    .enable  (apply_done),
    .scan_en (scan_en),
    .gclk    (active_gclk)
  );

  always_ff @(posedge active_gclk or negedge rst_n) begin
    if (!rst_n) begin
      active_stored <= '0;
    end else begin
      active_stored <= active_next;
    end
  end

  // Active copy as read
  always_comb begin
    active_cfg           = active_stored;
    active_cfg.line_last = active_stored.line_last ^ LINE_LAST_DEFAULT;
  end

  // ---------------------------------------------------------------------------
  // Status counters
  // ---------------------------------------------------------------------------

  logic dropped_gclk;
  logic ignored_gclk;
  logic cut_gclk;

  mackay_clock_gate u_gate_dropped (
    .clk     (clk),
    .enable  (dropped_inc && count_dropped != COUNT_LIMIT),
    .scan_en (scan_en),
    .gclk    (dropped_gclk)
  );

  mackay_clock_gate u_gate_ignored (
    .clk     (clk),
    .enable  (strobe_ignored && count_ignored != COUNT_LIMIT),
    .scan_en (scan_en),
    .gclk    (ignored_gclk)
  );

  mackay_clock_gate u_gate_cut (
    .clk     (clk),
    .enable  (cut_inc && count_cut != COUNT_LIMIT),
    .scan_en (scan_en),
    .gclk    (cut_gclk)
  );

  always_ff @(posedge dropped_gclk or negedge rst_n) begin
    if (!rst_n) begin
      count_dropped <= '0;
    end else begin
      count_dropped <= count_dropped + 16'd1;
    end
  end

  always_ff @(posedge ignored_gclk or negedge rst_n) begin
    if (!rst_n) begin
      count_ignored <= '0;
    end else begin
      count_ignored <= count_ignored + 16'd1;
    end
  end

  always_ff @(posedge cut_gclk or negedge rst_n) begin
    if (!rst_n) begin
      count_cut <= '0;
    end else begin
      count_cut <= count_cut + 16'd1;
    end
  end

endmodule
