// =============================================================================
// mackay_ahb_regs.sv : AHB-Lite slave and staging registers
// =============================================================================

module mackay_ahb_regs
  import mackay_pkg::*;
(
  input  logic        hclk,
  input  logic        ahb_hresetn,
  input  logic        scan_en,
  input  logic        ahb_hsel,
  input  logic [9:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output cfg_t        staging_cfg,
  output logic        commit,
  input  logic        commit_ready,
  input  logic        commit_pending,
  input  logic        compute_reset,
  input  logic [15:0] count_applied,
  input  logic [15:0] count_abandoned,
  input  logic [15:0] status_dropped,
  input  logic [15:0] status_ignored,
  input  logic [15:0] status_cut
);

  // Word addresses
  localparam logic [7:0] ADDR_ID        = 8'h00;
  localparam logic [7:0] ADDR_PARAMS    = 8'h01;
  localparam logic [7:0] ADDR_CONTROL   = 8'h02;
  localparam logic [7:0] ADDR_LINE_LAST = 8'h03;
  localparam logic [7:0] ADDR_COMMIT    = 8'h04;
  localparam logic [7:0] ADDR_STATUS    = 8'h05;
  localparam logic [7:0] ADDR_DROPPED   = 8'h06;
  localparam logic [7:0] ADDR_IGNORED   = 8'h07;
  localparam logic [7:0] ADDR_CUT       = 8'h08;
  localparam logic [7:0] ADDR_APPLIED   = 8'h09;
  localparam logic [7:0] ADDR_ABANDONED = 8'h0A;

  // Per-beam words at 0x40 + 0x10 x beam
  localparam logic [1:0] BEAM_REGION   = 2'b01;
  localparam logic [3:0] FIELD_START   = 4'h0;
  localparam logic [3:0] FIELD_LENGTH  = 4'h1;
  localparam logic [3:0] FIELD_OFFSET  = 4'h2;
  localparam logic [3:0] FIELD_STEP    = 4'h3;
  localparam logic [3:0] FIELD_COEF    = 4'h4;

  localparam logic [31:0] PARAMS = {24'd0, 4'(BEAMS), 4'(TAPS)};

  // ---------------------------------------------------------------------------
  // Address phase
  // ---------------------------------------------------------------------------

  // A commit is judged here, while the previous accepted commit may still be
  // in its data phase and not yet visible in commit_ready.
  logic       take;
  logic       commit_request;
  logic       commit_refused;
  logic       data_write;
  logic       data_read;
  logic [7:0] data_addr;
  logic       error_first;
  logic       error_second;

  // Transfer taken
  assign take           = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign commit_request = take && ahb_hwrite && ahb_haddr[9:2] == ADDR_COMMIT;
  assign commit_refused = commit_request && (!commit_ready || commit);

  // Data-phase registers, clocked for a transfer and the cycle after it. The
  // address is read only with a write or read flag, so it may go stale. A
  // commit or the first ERROR cycle always comes with data_write.
  logic data_gclk;

  mackay_clock_gate u_gate_data (
    .clk     (hclk),
    .enable  (take || data_write || data_read || error_second),
    .scan_en (scan_en),
    .gclk    (data_gclk)
  );

  always_ff @(posedge data_gclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      data_write   <= 1'b0;
      data_read    <= 1'b0;
      data_addr    <= '0;
      commit       <= 1'b0;
      error_first  <= 1'b0;
      error_second <= 1'b0;
    end else begin
      data_write   <= take && ahb_hwrite;
      data_read    <= take && !ahb_hwrite;
      data_addr    <= ahb_haddr[9:2];
      commit       <= commit_request && !commit_refused;
      error_first  <= commit_refused;
      error_second <= error_first;
    end
  end

  // Two-cycle ERROR response
  assign ahb_hreadyout = !error_first;
  assign ahb_hresp     = error_first || error_second;

  // ---------------------------------------------------------------------------
  // Staging copy
  // ---------------------------------------------------------------------------

  logic [BEAMS-1:0]     beam_enable;
  logic [BIN_WIDTH-1:0] line_last;
  logic                 control_gclk;
  logic                 line_last_gclk;
  logic                 beam_write;
  logic [1:0]           write_beam;
  logic [3:0]           write_field;

  assign beam_write  = data_write && data_addr[7:6] == BEAM_REGION;
  assign write_beam  = data_addr[5:4];
  assign write_field = data_addr[3:0];

  mackay_clock_gate u_gate_control (
    .clk     (hclk),
    .enable  (data_write && data_addr == ADDR_CONTROL),
    .scan_en (scan_en),
    .gclk    (control_gclk)
  );

  mackay_clock_gate u_gate_line_last (
    .clk     (hclk),
    .enable  (data_write && data_addr == ADDR_LINE_LAST),
    .scan_en (scan_en),
    .gclk    (line_last_gclk)
  );

  always_ff @(posedge control_gclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      beam_enable <= '0;
    end else begin
      beam_enable <= ahb_hwdata[BEAMS-1:0];
    end
  end

  // Held as its difference from the default, so that it resets to zero like
  // the other registers. A gated register sees its reset only at a clock edge
  // in a simulation that starts with the reset already low.
  logic [BIN_WIDTH-1:0] line_last_change;

  always_ff @(posedge line_last_gclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      line_last_change <= '0;
    end else begin
      line_last_change <= ahb_hwdata[BIN_WIDTH-1:0] ^ LINE_LAST_DEFAULT;
    end
  end

  assign line_last = line_last_change ^ LINE_LAST_DEFAULT;

  assign staging_cfg.beam_enable = beam_enable;
  assign staging_cfg.line_last   = line_last;

  // Per-beam registers
  for (genvar b = 0; b < BEAMS; b++) begin : g_beam
    logic                    this_beam;
    logic                    start_gclk;
    logic                    length_gclk;
    logic                    offset_gclk;
    logic [15:0]             window_start;
    logic [LENGTH_WIDTH-1:0] window_length;
    logic [BIN_WIDTH-1:0]    range_offset;

    assign this_beam = beam_write && write_beam == 2'(b);

    mackay_clock_gate u_gate_start (
      .clk     (hclk),
      .enable  (this_beam && write_field == FIELD_START),
      .scan_en (scan_en),
      .gclk    (start_gclk)
    );

    mackay_clock_gate u_gate_length (
      .clk     (hclk),
      .enable  (this_beam && write_field == FIELD_LENGTH),
      .scan_en (scan_en),
      .gclk    (length_gclk)
    );

    mackay_clock_gate u_gate_offset (
      .clk     (hclk),
      .enable  (this_beam && write_field == FIELD_OFFSET),
      .scan_en (scan_en),
      .gclk    (offset_gclk)
    );

    always_ff @(posedge start_gclk or negedge ahb_hresetn) begin
      if (!ahb_hresetn) begin
        window_start <= '0;
      end else begin
        window_start <= ahb_hwdata[15:0];
      end
    end

    always_ff @(posedge length_gclk or negedge ahb_hresetn) begin
      if (!ahb_hresetn) begin
        window_length <= '0;
      end else begin
        window_length <= ahb_hwdata[LENGTH_WIDTH-1:0];
      end
    end

    always_ff @(posedge offset_gclk or negedge ahb_hresetn) begin
      if (!ahb_hresetn) begin
        range_offset <= '0;
      end else begin
        range_offset <= ahb_hwdata[BIN_WIDTH-1:0];
      end
    end

    assign staging_cfg.beam[b].window_start  = window_start;
    assign staging_cfg.beam[b].window_length = window_length;
    assign staging_cfg.beam[b].range_offset  = range_offset;

    // The last beam has no neighbour to fade towards
    if (b < BEAMS - 1) begin : g_step
      logic        step_gclk;
      logic [15:0] xfade_step;

      mackay_clock_gate u_gate_step (
        .clk     (hclk),
        .enable  (this_beam && write_field == FIELD_STEP),
        .scan_en (scan_en),
        .gclk    (step_gclk)
      );

      always_ff @(posedge step_gclk or negedge ahb_hresetn) begin
        if (!ahb_hresetn) begin
          xfade_step <= '0;
        end else begin
          xfade_step <= ahb_hwdata[15:0];
        end
      end

      assign staging_cfg.beam[b].xfade_step = xfade_step;
    end else begin : g_no_step
      assign staging_cfg.beam[b].xfade_step = '0;
    end

    for (genvar t = 0; t < TAPS; t++) begin : g_coef
      logic        coef_gclk;
      logic [11:0] coef;

      mackay_clock_gate u_gate_coef (
        .clk     (hclk),
        .enable  (this_beam && write_field == FIELD_COEF + 4'(t)),
        .scan_en (scan_en),
        .gclk    (coef_gclk)
      );

      always_ff @(posedge coef_gclk or negedge ahb_hresetn) begin
        if (!ahb_hresetn) begin
          coef <= '0;
        end else begin
          coef <= ahb_hwdata[11:0];
        end
      end

      assign staging_cfg.beam[b].coef[t] = coef;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  // Read data come straight from the registers named by the data-phase
  // address, so a read right behind a write returns the new value.
  logic [31:0]                 read_value;
  beam_cfg_t                   read_beam;
  logic [3:0]                  read_field;
  logic [COEF_SLOTS-1:0][11:0] read_coef;

  assign read_beam  = staging_cfg.beam[data_addr[5:4]];
  assign read_field = data_addr[3:0];

  // Slots beyond TAPS read as zero
  always_comb begin
    read_coef           = '0;
    read_coef[TAPS-1:0] = read_beam.coef;
  end

  // Register select
  always_comb begin
    read_value = '0;
    if (data_addr[7:6] == BEAM_REGION) begin
      if (read_field == FIELD_START) begin
        read_value[15:0] = read_beam.window_start;
      end else if (read_field == FIELD_LENGTH) begin
        read_value[LENGTH_WIDTH-1:0] = read_beam.window_length;
      end else if (read_field == FIELD_OFFSET) begin
        read_value[BIN_WIDTH-1:0] = read_beam.range_offset;
      end else if (read_field == FIELD_STEP) begin
        read_value[15:0] = read_beam.xfade_step;
      end else if (read_field >= FIELD_COEF && read_field < FIELD_COEF + 4'(COEF_SLOTS)) begin
        read_value[11:0] = read_coef[3'(read_field - FIELD_COEF)];
      end
    end else begin
      case (data_addr)
        ADDR_ID:        read_value = IDENTITY;
        ADDR_PARAMS:    read_value = PARAMS;
        ADDR_CONTROL:   read_value[BEAMS-1:0] = beam_enable;
        ADDR_LINE_LAST: read_value[BIN_WIDTH-1:0] = line_last;
        ADDR_STATUS:    read_value[2:0] = {compute_reset, commit_pending, commit_ready};
        ADDR_DROPPED:   read_value[15:0] = status_dropped;
        ADDR_IGNORED:   read_value[15:0] = status_ignored;
        ADDR_CUT:       read_value[15:0] = status_cut;
        ADDR_APPLIED:   read_value[15:0] = count_applied;
        ADDR_ABANDONED: read_value[15:0] = count_abandoned;
        default:        read_value = '0;
      endcase
    end
  end

  assign ahb_hrdata = data_read ? read_value : 32'd0;

endmodule
