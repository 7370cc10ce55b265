// =============================================================================
// mackay_rx_gate.sv : receiver input registers and echo window gate
// =============================================================================

module mackay_rx_gate
  import mackay_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    rx_tvalid,
  input  logic [31:0]             rx_tdata,
  input  logic [1:0]              rx_tuser,
  input  logic                    blank_q,
  input  logic                    strobe_accept,
  input  logic                    sample_open,
  input  logic                    sample_parity,
  input  window_cfg_t [BEAMS-1:0] window_cfg,
  output logic                    gate_valid,
  output sample_t                 gate_sample,
  output logic [BEAMS-1:0]        gate_onehot,
  output logic                    gate_marker,
  output logic                    dropped_inc
);

  localparam logic [15:0] COUNT_LIMIT = 16'hFFFF;

  // ---------------------------------------------------------------------------
  // Receiver input registers
  // ---------------------------------------------------------------------------

  logic        rx_gclk;
  logic        rx_valid;
  logic [31:0] rx_data;
  logic [1:0]  rx_beam;

  // The data register is gated straight from the port valid, which arrives
  // 4.5 ns into the cycle and leaves the gate's enable about 5 ns.
  mackay_clock_gate u_gate_rx (
    .clk     (clk),
    .enable  (rx_tvalid),
    .scan_en (scan_en),
    .gclk    (rx_gclk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
    end else begin
      rx_valid <= rx_tvalid;
    end
  end

  always_ff @(posedge rx_gclk or negedge rst_n) begin
    if (!rst_n) begin
      rx_data <= '0;
      rx_beam <= '0;
    end else begin
      rx_data <= rx_tdata;
      rx_beam <= rx_tuser;
    end
  end

  // ---------------------------------------------------------------------------
  // Sample number and window test
  // ---------------------------------------------------------------------------

  logic [BEAMS-1:0]        rx_onehot;
  logic [BEAMS-1:0][15:0]  sample_count;
  logic [BEAMS-1:0]        seen;
  window_cfg_t             window;
  logic [15:0]             sample_number;
  logic [16:0]             window_offset;
  logic                    in_window;
  logic [BIN_WIDTH+1:0]    bin;
  logic                    beyond;
  logic                    counted;
  logic                    accept;
  logic                    first;

  always_comb begin
    rx_onehot = '0;
    rx_onehot[rx_beam] = rx_valid;
  end

  assign window        = window_cfg[rx_beam];
  assign sample_number = strobe_accept ? 16'd0 : sample_count[rx_beam];

  // Bit 16 is the borrow, set when the sample lies before the window start
  assign window_offset = {1'b0, sample_number} - {1'b0, window.window_start};

  assign in_window = window.enable
               && !window_offset[16]
               && window_offset[15:LENGTH_WIDTH] == '0
               && window_offset[LENGTH_WIDTH-1:0] < window.window_length
               && sample_number != COUNT_LIMIT;

  assign bin     = {2'b00, window.range_offset} + {1'b0, window_offset[LENGTH_WIDTH-1:0]};
  assign beyond  = bin[BIN_WIDTH+1:BIN_WIDTH] != 2'b00;
  assign counted = rx_valid && sample_open && in_window;
  assign accept  = counted && !beyond;
  assign first   = strobe_accept || !seen[rx_beam];

  // ---------------------------------------------------------------------------
  // Per-beam sample counters and first-of-window flags
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < BEAMS; b++) begin : g_beam
    logic        count_gclk;
    logic [15:0] count;
    logic        seen_beam;

    mackay_clock_gate u_gate_count (
      .clk     (clk),
      .enable  (strobe_accept || (rx_onehot[b] && window_cfg[b].enable && count != COUNT_LIMIT)),
      .scan_en (scan_en),
      .gclk    (count_gclk)
    );

    // The strobe-cycle sample is number 0, so its beam restarts at 1. The
    // count stops at 65535, and a disabled beam does not count, by holding
    // the gate closed.
    always_ff @(posedge count_gclk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else if (strobe_accept) begin
        count <= {15'd0, rx_onehot[b]};
      end else begin
        count <= count + 16'd1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        seen_beam <= 1'b0;
      end else begin
        seen_beam <= (seen_beam && !strobe_accept) || (accept && rx_onehot[b]);
      end
    end

    assign sample_count[b] = count;
    assign seen[b]         = seen_beam;
  end

  // ---------------------------------------------------------------------------
  // Gate register
  // ---------------------------------------------------------------------------

  logic gate_gclk;

  mackay_clock_gate u_gate_sample (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (gate_gclk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_valid  <= 1'b0;
      gate_onehot <= '0;
      gate_marker <= 1'b0;
      dropped_inc <= 1'b0;
    end else begin
      gate_valid  <= accept;
      gate_onehot <= accept ? rx_onehot : '0;
      gate_marker <= strobe_accept;
      dropped_inc <= counted && beyond;
    end
  end

  always_ff @(posedge gate_gclk or negedge rst_n) begin
    if (!rst_n) begin
      gate_sample <= '0;
    end else begin
      gate_sample.blank  <= blank_q;
      gate_sample.first  <= first;
      gate_sample.parity <= sample_parity;
      gate_sample.beam   <= rx_beam;
      gate_sample.bin    <= bin[BIN_WIDTH-1:0];
      gate_sample.q      <= rx_data[31:16];
      gate_sample.i      <= rx_data[15:0];
    end
  end

endmodule
