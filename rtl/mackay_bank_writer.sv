// =============================================================================
// mackay_bank_writer.sv : word registers, half-word pairing and extents
// =============================================================================

module mackay_bank_writer
  import mackay_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             prod_valid,
  input  logic                             prod_marker,
  input  logic [1:0]                       prod_beam,
  input  logic [BIN_WIDTH-1:0]             prod_bin,
  input  logic                             prod_blank,
  input  logic                             prod_parity,
  input  logic [15:0]                      result_i,
  input  logic [15:0]                      result_q,
  input  logic                             gate_valid,
  input  sample_t                          gate_sample,
  input  logic                             strobe_accept,
  output logic [BEAMS-1:0]                 wr_valid,
  output logic [BEAMS-1:0]                 wr_parity,
  output logic [BEAMS-1:0][ADDR_WIDTH-1:0] wr_addr,
  output logic [BEAMS-1:0][63:0]           wr_data,
  output logic [BEAMS-1:0][1:0]            wr_mask,
  output extent_t [BEAMS-1:0]              extent
);

  localparam logic [31:0] BLANK_WORD = 32'h8000_8000;

  // ---------------------------------------------------------------------------
  // Word value
  // ---------------------------------------------------------------------------

  logic [31:0]      value;
  logic [BEAMS-1:0] prod_onehot;
  logic [BEAMS-1:0] gate_beam_onehot;

  // The blank marker bypasses the arithmetic
  assign value = prod_blank ? BLANK_WORD : {result_q, result_i};

  always_comb begin
    prod_onehot = '0;
    prod_onehot[prod_beam] = prod_valid;
  end

  always_comb begin
    gate_beam_onehot = '0;
    gate_beam_onehot[gate_sample.beam] = gate_valid;
  end

  // Pairing and presence flags of all beams, clocked while a sample, a held
  // half, a write or a strobe is in flight. The word mask is read only with
  // its write valid, so the gate may stay closed on its reset value.
  logic             flag_gclk;
  logic [BEAMS-1:0] half_held;

  mackay_clock_gate u_gate_flag (
    .clk     (clk),
    .enable  (prod_valid || prod_marker || gate_valid || strobe_accept || (|half_held) || (|wr_valid)),
    .scan_en (scan_en),
    .gclk    (flag_gclk)
  );

  for (genvar b = 0; b < BEAMS; b++) begin : g_beam

    // -------------------------------------------------------------------------
    // Word registers
    // -------------------------------------------------------------------------

    logic                  even;
    logic                  odd;
    logic                  held;
    logic                  low_gclk;
    logic                  high_gclk;
    logic                  address_gclk;
    logic [31:0]           word_low;
    logic [31:0]           word_high;
    logic [ADDR_WIDTH-1:0] word_addr;
    logic                  word_parity;
    logic                  word_valid;
    logic [1:0]            word_mask;

    assign even = prod_onehot[b] && !prod_bin[0];
    assign odd  = prod_onehot[b] && prod_bin[0];

    mackay_clock_gate u_gate_low (
      .clk     (clk),
      .enable  (even),
      .scan_en (scan_en),
      .gclk    (low_gclk)
    );

    mackay_clock_gate u_gate_high (
      .clk     (clk),
      .enable  (odd),
      .scan_en (scan_en),
      .gclk    (high_gclk)
    );

    mackay_clock_gate u_gate_address (
      .clk     (clk),
      .enable  (prod_onehot[b]),
      .scan_en (scan_en),
      .gclk    (address_gclk)
    );

    always_ff @(posedge low_gclk or negedge rst_n) begin
      if (!rst_n) begin
        word_low <= '0;
      end else begin
        word_low <= value;
      end
    end

    always_ff @(posedge high_gclk or negedge rst_n) begin
      if (!rst_n) begin
        word_high <= '0;
      end else begin
        word_high <= value;
      end
    end

    always_ff @(posedge address_gclk or negedge rst_n) begin
      if (!rst_n) begin
        word_addr   <= '0;
        word_parity <= 1'b0;
      end else begin
        word_addr   <= prod_bin[BIN_WIDTH-1:1];
        word_parity <= prod_parity;
      end
    end

    // An even half waits for its odd partner. The marker comes with the
    // last slot of the closing PRI and writes every held half at once.
    always_ff @(posedge flag_gclk or negedge rst_n) begin
      if (!rst_n) begin
        held       <= 1'b0;
        word_valid <= 1'b0;
        word_mask  <= 2'b00;
      end else begin
        held       <= (even || (held && !odd)) && !prod_marker;
        word_valid <= odd || (prod_marker && (even || held));
        word_mask  <= odd ? {1'b1, held} : 2'b01;
      end
    end

    assign half_held[b] = held;
    assign wr_valid[b]  = word_valid;
    assign wr_parity[b] = word_parity;
    assign wr_addr[b]   = word_addr;
    assign wr_data[b]   = {word_high, word_low};
    assign wr_mask[b]   = word_mask;

    // -------------------------------------------------------------------------
    // Extents
    // -------------------------------------------------------------------------

    logic                 sample;
    logic                 present;
    logic                 first_gclk;
    logic                 last_gclk;
    logic                 closing_gclk;
    logic [BIN_WIDTH-1:0] first_bin;
    logic [BIN_WIDTH-1:0] last_bin;
    extent_t              folded;
    extent_t              closing;

    assign sample = gate_beam_onehot[b];

    mackay_clock_gate u_gate_first (
      .clk     (clk),
      .enable  (sample && gate_sample.first),
      .scan_en (scan_en),
      .gclk    (first_gclk)
    );

    mackay_clock_gate u_gate_last (
      .clk     (clk),
      .enable  (sample),
      .scan_en (scan_en),
      .gclk    (last_gclk)
    );

    always_ff @(posedge first_gclk or negedge rst_n) begin
      if (!rst_n) begin
        first_bin <= '0;
      end else begin
        first_bin <= gate_sample.bin;
      end
    end

    always_ff @(posedge last_gclk or negedge rst_n) begin
      if (!rst_n) begin
        last_bin <= '0;
      end else begin
        last_bin <= gate_sample.bin;
      end
    end

    always_ff @(posedge flag_gclk or negedge rst_n) begin
      if (!rst_n) begin
        present <= 1'b0;
      end else begin
        present <= (present || sample) && !strobe_accept;
      end
    end

    // The gate register holds the last sample of the closing PRI at the strobe
    assign folded.present   = present || sample;
    assign folded.first_bin = (sample && gate_sample.first) ? gate_sample.bin : first_bin;
    assign folded.last_bin  = sample ? gate_sample.bin : last_bin;

    mackay_clock_gate u_gate_closing (
      .clk     (clk),
      .enable  (strobe_accept),
      .scan_en (scan_en),
      .gclk    (closing_gclk)
    );

    always_ff @(posedge closing_gclk or negedge rst_n) begin
      if (!rst_n) begin
        closing <= '0;
      end else begin
        closing <= folded;
      end
    end

    assign extent[b] = closing;
  end

endmodule
