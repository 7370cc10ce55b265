// =============================================================================
// mackay_fd_filter.sv : shared fractional-delay FIR for four beams
// =============================================================================

module mackay_fd_filter
  import mackay_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             gate_valid,
  input  sample_t                          gate_sample,
  input  logic [BEAMS-1:0]                 gate_onehot,
  input  logic                             gate_marker,
  input  logic [BEAMS-1:0][TAPS-1:0][11:0] coef,
  output logic                             prod_valid,
  output logic                             prod_marker,
  output logic [1:0]                       prod_beam,
  output logic [BIN_WIDTH-1:0]             prod_bin,
  output logic                             prod_blank,
  output logic                             prod_parity,
  output logic [15:0]                      result_i,
  output logic [15:0]                      result_q
);

  // Three guard bits hold a sum of up to COEF_SLOTS full-scale products
  localparam int PRODUCT_WIDTH = 28;
  localparam int SUM_WIDTH     = PRODUCT_WIDTH + 3;
  localparam int FRACTION_BITS = 10;

  localparam logic signed [SUM_WIDTH-1:0] ROUND_BIAS = 512;
  localparam logic signed [SUM_WIDTH-1:0] OUTPUT_MAX = 32767;
  localparam logic signed [SUM_WIDTH-1:0] OUTPUT_MIN = -32767;

  // ---------------------------------------------------------------------------
  // Per-beam history
  // ---------------------------------------------------------------------------

  logic [31:0]                      current_word;
  logic [BEAMS-1:0][TAPS-2:0][31:0] history;

  // A blank enters the history as zero
  assign current_word = gate_sample.blank ? 32'd0 : {gate_sample.q, gate_sample.i};

  for (genvar b = 0; b < BEAMS; b++) begin : g_beam
    logic                  history_gclk;
    logic [TAPS-2:0][31:0] words;

    mackay_clock_gate u_gate_history (
      .clk     (clk),
      .enable  (gate_onehot[b]),
      .scan_en (scan_en),
      .gclk    (history_gclk)
    );

    always_ff @(posedge history_gclk or negedge rst_n) begin
      if (!rst_n) begin
        words <= '0;
      end else begin
        words[0] <= current_word;
        for (int j = 1; j < TAPS - 1; j++) begin
          words[j] <= gate_sample.first ? 32'd0 : words[j-1];
        end
      end
    end

    assign history[b] = words;
  end

  // ---------------------------------------------------------------------------
  // Operand select by beam
  // ---------------------------------------------------------------------------

  logic [TAPS-2:0][31:0] history_selected;
  logic [TAPS-1:0][11:0] coef_selected;

  always_comb begin
    history_selected = '0;
    coef_selected    = '0;
    for (int b = 0; b < BEAMS; b++) begin
      history_selected = history_selected | (history[b] & {(TAPS - 1) * 32{gate_onehot[b]}});
      coef_selected    = coef_selected | (coef[b] & {TAPS * 12{gate_onehot[b]}});
    end
  end

  // ---------------------------------------------------------------------------
  // Operand registers
  // ---------------------------------------------------------------------------

  // The operand and product registers are packed vectors, so that synthesis
  // names their flops by the flat bit index under which the sign-off RTL
  // check reads them. Their elements are taken as signed where they are read.
  logic                  operand_gclk;
  logic                  operand_valid;
  logic [TAPS-1:0][15:0] operand_i;
  logic [TAPS-1:0][15:0] operand_q;
  logic [TAPS-1:0][11:0] operand_coef;
  logic [1:0]            operand_beam;
  logic [BIN_WIDTH-1:0]  operand_bin;
  logic                  operand_blank;
  logic                  operand_parity;

  mackay_clock_gate u_gate_operand (
    .clk     (clk),
    .enable  (gate_valid),
    .scan_en (scan_en),
    .gclk    (operand_gclk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= gate_valid;
    end
  end

  // The first sample of a beam in a PRI sees zeros in the older taps
  always_ff @(posedge operand_gclk or negedge rst_n) begin
    if (!rst_n) begin
      operand_i      <= '0;
      operand_q      <= '0;
      operand_coef   <= '0;
      operand_beam   <= '0;
      operand_bin    <= '0;
      operand_blank  <= 1'b0;
      operand_parity <= 1'b0;
    end else begin
      operand_i[0] <= current_word[15:0];
      operand_q[0] <= current_word[31:16];
      for (int t = 1; t < TAPS; t++) begin
        operand_i[t] <= gate_sample.first ? 16'd0 : history_selected[t-1][15:0];
        operand_q[t] <= gate_sample.first ? 16'd0 : history_selected[t-1][31:16];
      end
      operand_coef   <= coef_selected;
      operand_beam   <= gate_sample.beam;
      operand_bin    <= gate_sample.bin;
      operand_blank  <= gate_sample.blank;
      operand_parity <= gate_sample.parity;
    end
  end

  // ---------------------------------------------------------------------------
  // Product registers
  // ---------------------------------------------------------------------------

  logic                               product_gclk;
  logic [TAPS-1:0][PRODUCT_WIDTH-1:0] product_i;
  logic [TAPS-1:0][PRODUCT_WIDTH-1:0] product_q;

  mackay_clock_gate u_gate_product (
    .clk     (clk),
    .enable  (operand_valid),
    .scan_en (scan_en),
    .gclk    (product_gclk)
  );

  // The marker skips the operand stage, so it is high while the last slot of
  // the closing PRI sits in the product registers and the word stage can
  // flush the held half words together with that slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_valid  <= 1'b0;
      prod_marker <= 1'b0;
    end else begin
      prod_valid  <= operand_valid;
      prod_marker <= gate_marker;
    end
  end

  always_ff @(posedge product_gclk or negedge rst_n) begin
    if (!rst_n) begin
      product_i   <= '0;
      product_q   <= '0;
      prod_beam   <= '0;
      prod_bin    <= '0;
      prod_blank  <= 1'b0;
      prod_parity <= 1'b0;
    end else begin
      for (int t = 0; t < TAPS; t++) begin
        product_i[t] <= $signed(operand_i[t]) * $signed(operand_coef[t]);
        product_q[t] <= $signed(operand_q[t]) * $signed(operand_coef[t]);
      end
      prod_beam   <= operand_beam;
      prod_bin    <= operand_bin;
      prod_blank  <= operand_blank;
      prod_parity <= operand_parity;
    end
  end

  // ---------------------------------------------------------------------------
  // Sum, round half up, saturate
  // ---------------------------------------------------------------------------

  logic signed [SUM_WIDTH-1:0] sum_i;
  logic signed [SUM_WIDTH-1:0] sum_q;
  logic signed [SUM_WIDTH-1:0] scaled_i;
  logic signed [SUM_WIDTH-1:0] scaled_q;

  always_comb begin
    sum_i = ROUND_BIAS;
    sum_q = ROUND_BIAS;
    for (int t = 0; t < TAPS; t++) begin
      sum_i = sum_i + SUM_WIDTH'($signed(product_i[t]));
      sum_q = sum_q + SUM_WIDTH'($signed(product_q[t]));
    end
  end

  assign scaled_i = sum_i >>> FRACTION_BITS;
  assign scaled_q = sum_q >>> FRACTION_BITS;

  always_comb begin
    if (scaled_i > OUTPUT_MAX) begin
      result_i = OUTPUT_MAX[15:0];
    end else if (scaled_i < OUTPUT_MIN) begin
      result_i = OUTPUT_MIN[15:0];
    end else begin
      result_i = scaled_i[15:0];
    end
  end

  always_comb begin
    if (scaled_q > OUTPUT_MAX) begin
      result_q = OUTPUT_MAX[15:0];
    end else if (scaled_q < OUTPUT_MIN) begin
      result_q = OUTPUT_MIN[15:0];
    end else begin
      result_q = scaled_q[15:0];
    end
  end

endmodule
