// =============================================================================
// mackay_readout.sv : line readout and crossfade merger
// =============================================================================

module mackay_readout
  import mackay_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       strobe_accept,
  input  logic                       pri_open,
  input  logic                       pri_parity,
  input  logic [BIN_WIDTH-1:0]       line_last,
  input  logic [BEAMS-2:0][15:0]     xfade_step,
  input  extent_t [BEAMS-1:0]        extent,
  input  logic [BEAMS-1:0][63:0]     rd_data0,
  input  logic [BEAMS-1:0][63:0]     rd_data1,
  output logic [BEAMS-1:0]           rd_valid,
  output logic                       rd_parity,
  output logic [ADDR_WIDTH-1:0]      rd_addr,
  output logic                       rc_tvalid,
  output logic [31:0]                rc_tdata,
  output logic                       rc_tuser,
  output logic                       rc_tlast,
  output logic                       cut_inc
);

  localparam int          PAIRS        = BEAMS - 1;
  localparam logic [15:0] WEIGHT_UNITY = 16'h8000;
  localparam logic [31:0] BLANK_WORD   = 32'h8000_8000;

  // Bin record carried from the presence stage to the pair choice
  typedef struct packed {
    logic [PAIRS-1:0][15:0] weight;
    logic                   parity;
    logic                   half;
    logic [BEAMS-1:0]       present;
  } bin_t;

  // Round half up at 2^15 and saturate one crossfade component
  function automatic logic [15:0] crossfade_round(
    input logic [15:0] base,
    input logic [31:0] product
  );
    logic signed [32:0] sum;
    logic signed [17:0] scaled;
    sum    = 33'(signed'({base, 15'd0})) + 33'(signed'(product)) + 33'sd16384;
    scaled = 18'(sum >>> 15);
    if (scaled > 18'sd32767) begin
      return 16'sd32767;
    end else if (scaled < -18'sd32767) begin
      return -16'sd32767;
    end
    return scaled[15:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Line capture at the strobe
  // ---------------------------------------------------------------------------

  // Line length, steps and bank are sampled at the accepting edge, before an
  // apply at that edge can overwrite the active copy.
  logic                   line_gclk;
  logic                   line_start;
  logic [BIN_WIDTH-1:0]   next_line_last;
  logic                   next_parity;
  logic [PAIRS-1:0][15:0] next_step;

  mackay_clock_gate u_gate_line (
    .clk     (clk),
    .enable  (strobe_accept && pri_open),
    .scan_en (scan_en),
    .gclk    (line_gclk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_start <= 1'b0;
    end else begin
      line_start <= strobe_accept && pri_open;
    end
  end

  always_ff @(posedge line_gclk or negedge rst_n) begin
    if (!rst_n) begin
      next_line_last <= '0;
      next_parity    <= 1'b0;
      next_step      <= '0;
    end else begin
      next_line_last <= line_last;
      next_parity    <= pri_parity;
      next_step      <= xfade_step;
    end
  end

  // The extents of the closing PRI are copied one edge later, because the
  // writer replaces them at the next accepted strobe while the bins of a cut
  // line are still in the presence stage.
  logic                   descriptor_gclk;
  logic [PAIRS-1:0][15:0] line_step;
  extent_t [BEAMS-1:0]    line_extent;

  mackay_clock_gate u_gate_descriptor (
    .clk     (clk),
    .enable  (line_start),
    .scan_en (scan_en),
    .gclk    (descriptor_gclk)
  );

  always_ff @(posedge descriptor_gclk or negedge rst_n) begin
    if (!rst_n) begin
      line_step   <= '0;
      line_extent <= '0;
    end else begin
      line_step   <= next_step;
      line_extent <= extent;
    end
  end

  // ---------------------------------------------------------------------------
  // Pipeline control
  // ---------------------------------------------------------------------------

  // Per-bin control, clocked while any stage holds a bin. A gap has no
  // present beam up to stage 8 and no usable beam from stage 9 on. A blanked
  // bin has present beams that are all blanked and leaves as the blank
  // marker. Its flag takes the valid bit, because the gap flags of empty
  // slots are low from reset until the first bin passes.
  logic             busy_gclk;
  logic             busy;
  logic             sequencer_valid;
  logic             sequencer_last;
  logic [11:4]      stage_valid;
  logic [11:4]      stage_gap;
  logic [11:4]      stage_last;
  logic [11:9]      stage_blank;
  logic [BEAMS-1:0] read_request;

  logic                 issue;
  logic [BIN_WIDTH-1:0] issue_bin;
  logic                 issue_last;
  logic                 issue_cut;
  logic [BEAMS-1:0]     present;
  logic [BEAMS-1:0]     need_read;
  logic [BEAMS-1:0]     usable;

  assign busy = line_start || sequencer_valid || (|stage_valid) || rc_tvalid;

  mackay_clock_gate u_gate_busy (
    .clk     (clk),
    .enable  (busy),
    .scan_en (scan_en),
    .gclk    (busy_gclk)
  );

  always_ff @(posedge busy_gclk or negedge rst_n) begin
    if (!rst_n) begin
      sequencer_valid <= 1'b0;
      sequencer_last  <= 1'b0;
      cut_inc         <= 1'b0;
      stage_valid     <= '0;
      stage_gap       <= '0;
      stage_last      <= '0;
      stage_blank     <= '0;
      rc_tvalid       <= 1'b0;
      rc_tuser        <= 1'b0;
      rc_tlast        <= 1'b0;
    end else begin
      sequencer_valid <= issue;
      sequencer_last  <= issue_last;
      cut_inc         <= issue_cut;

      stage_valid[4] <= sequencer_valid;
      stage_gap[4]   <= !(|present);
      stage_last[4]  <= sequencer_last;

      for (int s = 5; s <= 8; s++) begin
        stage_valid[s] <= stage_valid[s-1];
        stage_gap[s]   <= stage_gap[s-1];
        stage_last[s]  <= stage_last[s-1];
      end

      stage_valid[9] <= stage_valid[8];
      stage_gap[9]   <= stage_gap[8] || !(|usable);
      stage_last[9]  <= stage_last[8];
      stage_blank[9] <= stage_valid[8] && !stage_gap[8] && !(|usable);

      for (int s = 10; s <= 11; s++) begin
        stage_valid[s] <= stage_valid[s-1];
        stage_gap[s]   <= stage_gap[s-1];
        stage_last[s]  <= stage_last[s-1];
        stage_blank[s] <= stage_blank[s-1];
      end

      rc_tvalid <= stage_valid[11];
      rc_tuser  <= stage_valid[11] && stage_gap[11];
      rc_tlast  <= stage_valid[11] && stage_last[11];
    end
  end

  // Read requests, which a gap line leaves at zero
  logic request_valid_gclk;

  mackay_clock_gate u_gate_request_valid (
    .clk     (clk),
    .enable  ((|need_read) || (|read_request) || (|rd_valid)),
    .scan_en (scan_en),
    .gclk    (request_valid_gclk)
  );

  always_ff @(posedge request_valid_gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= '0;
      rd_valid     <= '0;
    end else begin
      read_request <= need_read;
      rd_valid     <= read_request;
    end
  end

  // ---------------------------------------------------------------------------
  // Bin sequencer (edge 3)
  // ---------------------------------------------------------------------------

  // An accepted strobe cuts the line
  logic                 sequencer_gclk;
  logic [BIN_WIDTH-1:0] sequencer_bin;
  logic                 sequencer_parity;

  assign issue      = line_start || (sequencer_valid && !sequencer_last);
  assign issue_bin  = line_start ? '0 : sequencer_bin + BIN_WIDTH'(1);
  assign issue_last = issue && (issue_bin == next_line_last || strobe_accept);
  assign issue_cut  = issue && strobe_accept && issue_bin != next_line_last;

  mackay_clock_gate u_gate_sequencer (
    .clk     (clk),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (sequencer_gclk)
  );

  always_ff @(posedge sequencer_gclk or negedge rst_n) begin
    if (!rst_n) begin
      sequencer_bin    <= '0;
      sequencer_parity <= 1'b0;
    end else begin
      sequencer_bin    <= issue_bin;
      sequencer_parity <= next_parity;

      // A line starts only behind the last bin of the one before
      assert (!line_start || !sequencer_valid || sequencer_last);
    end
  end

  // ---------------------------------------------------------------------------
  // Presence and crossfade weights (edge 4)
  // ---------------------------------------------------------------------------

  logic [BIN_WIDTH:0]     sequencer_bin_next;
  logic [BEAMS-1:0]       present_next;
  logic [PAIRS-1:0]       overlap;
  logic [PAIRS-1:0]       overlap_start;
  logic [PAIRS-1:0][15:0] weight;
  logic [PAIRS-1:0][15:0] weight_next;
  logic [PAIRS-1:0][16:0] weight_sum;

  assign sequencer_bin_next = {1'b0, sequencer_bin} + (BIN_WIDTH + 1)'(1);

  // Presence in this bin and the next
  for (genvar b = 0; b < BEAMS; b++) begin : g_presence
    assign present[b] = sequencer_valid
                     && line_extent[b].present
                     && sequencer_bin >= line_extent[b].first_bin
                     && sequencer_bin <= line_extent[b].last_bin;

    assign present_next[b] = line_extent[b].present
                          && sequencer_bin_next >= {1'b0, line_extent[b].first_bin}
                          && sequencer_bin < line_extent[b].last_bin;

    // Even bins read the word for either half
    assign need_read[b] = sequencer_valid
                       && !sequencer_bin[0]
                       && (present[b] || (present_next[b] && !sequencer_last));
  end

  // A pair starts where the bin equals either first bin, because both beams
  // are present from the later one on.
  for (genvar k = 0; k < PAIRS; k++) begin : g_weight
    logic        weight_gclk;
    logic [15:0] running;

    assign overlap[k]       = present[k] && present[k+1];
    assign overlap_start[k] = sequencer_bin == line_extent[k].first_bin || sequencer_bin == line_extent[k+1].first_bin;
    assign weight_sum[k]    = {1'b0, weight[k]} + {1'b0, line_step[k]};
    assign weight_next[k]   = overlap_start[k] ? 16'd0
                            : weight_sum[k] > 17'(WEIGHT_UNITY) ? WEIGHT_UNITY
                            : weight_sum[k][15:0];

    mackay_clock_gate u_gate_weight (
      .clk     (clk),
      .enable  (overlap[k]),
      .scan_en (scan_en),
      .gclk    (weight_gclk)
    );

    always_ff @(posedge weight_gclk or negedge rst_n) begin
      if (!rst_n) begin
        running <= '0;
      end else begin
        running <= weight_next[k];
      end
    end

    assign weight[k] = running;
  end

  // Presence registers
  logic             presence_gclk;
  logic [BEAMS-1:0] presence;
  logic             presence_half;
  logic             presence_parity;

  mackay_clock_gate u_gate_presence (
    .clk     (clk),
    .enable  (|present),
    .scan_en (scan_en),
    .gclk    (presence_gclk)
  );

  always_ff @(posedge presence_gclk or negedge rst_n) begin
    if (!rst_n) begin
      presence        <= '0;
      presence_half   <= 1'b0;
      presence_parity <= 1'b0;
    end else begin
      presence        <= present;
      presence_half   <= sequencer_bin[0];
      presence_parity <= sequencer_parity;
    end
  end

  // Read request
  logic                  request_gclk;
  logic [ADDR_WIDTH-1:0] request_addr;
  logic                  request_parity;

  mackay_clock_gate u_gate_request (
    .clk     (clk),
    .enable  (|need_read),
    .scan_en (scan_en),
    .gclk    (request_gclk)
  );

  always_ff @(posedge request_gclk or negedge rst_n) begin
    if (!rst_n) begin
      request_addr   <= '0;
      request_parity <= 1'b0;
    end else begin
      request_addr   <= sequencer_bin[BIN_WIDTH-1:1];
      request_parity <= sequencer_parity;
    end
  end

  // ---------------------------------------------------------------------------
  // Read request transport (edge 5)
  // ---------------------------------------------------------------------------

  logic transport_gclk;

  mackay_clock_gate u_gate_transport (
    .clk     (clk),
    .enable  (|read_request),
    .scan_en (scan_en),
    .gclk    (transport_gclk)
  );

  always_ff @(posedge transport_gclk or negedge rst_n) begin
    if (!rst_n) begin
      rd_addr   <= '0;
      rd_parity <= 1'b0;
    end else begin
      rd_addr   <= request_addr;
      rd_parity <= request_parity;
    end
  end

  // ---------------------------------------------------------------------------
  // Bin delay to the read data (edges 5 to 8)
  // ---------------------------------------------------------------------------

  bin_t bin_stage [4:8];

  assign bin_stage[4].weight  = weight;
  assign bin_stage[4].parity  = presence_parity;
  assign bin_stage[4].half    = presence_half;
  assign bin_stage[4].present = presence;

  // Weights, presence and parity load only for a bin with an overlapping
  // pair or with a change of presence or parity. A weight is read only for a
  // pair of its own bin, whose presence bits loaded it at every stage.
  for (genvar s = 5; s <= 8; s++) begin : g_delay
    logic                   delay_gclk;
    logic                   record_gclk;
    logic                   load;
    logic                   overlap_in;
    logic                   changed;
    logic [PAIRS-1:0][15:0] held_weight;
    logic                   held_parity;
    logic                   held_half;
    logic [BEAMS-1:0]       held_present;

    assign load       = stage_valid[s-1] && !stage_gap[s-1];
    assign overlap_in = |(bin_stage[s-1].present[BEAMS-2:0] & bin_stage[s-1].present[BEAMS-1:1]);
    assign changed    = {bin_stage[s-1].present, bin_stage[s-1].parity} != {held_present, held_parity};

    mackay_clock_gate u_gate_delay (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (delay_gclk)
    );

    mackay_clock_gate u_gate_record (
      .clk     (clk),
      .enable  (load && (overlap_in || changed)),
      .scan_en (scan_en),
      .gclk    (record_gclk)
    );

    always_ff @(posedge delay_gclk or negedge rst_n) begin
      if (!rst_n) begin
        held_half <= 1'b0;
      end else begin
        held_half <= bin_stage[s-1].half;
      end
    end

    always_ff @(posedge record_gclk or negedge rst_n) begin
      if (!rst_n) begin
        held_weight  <= '0;
        held_parity  <= 1'b0;
        held_present <= '0;
      end else begin
        held_weight  <= bin_stage[s-1].weight;
        held_parity  <= bin_stage[s-1].parity;
        held_present <= bin_stage[s-1].present;
      end
    end

    assign bin_stage[s].weight  = held_weight;
    assign bin_stage[s].parity  = held_parity;
    assign bin_stage[s].half    = held_half;
    assign bin_stage[s].present = held_present;
  end

  // ---------------------------------------------------------------------------
  // Half-word select, blank test and pair choice (edge 9)
  // ---------------------------------------------------------------------------

  bin_t                   read_bin;
  logic [BEAMS-1:0][31:0] value;
  logic [PAIRS-1:0][33:0] difference;
  logic [PAIRS-1:0]       pair;
  logic [31:0]            choice_base;
  logic [33:0]            choice_difference;
  logic [15:0]            choice_weight;

  assign read_bin = bin_stage[8];

  // Half-word select and blank test
  for (genvar b = 0; b < BEAMS; b++) begin : g_value
    logic [63:0] word;

    assign word      = read_bin.parity ? rd_data1[b] : rd_data0[b];
    assign value[b]  = read_bin.half ? word[63:32] : word[31:0];
    assign usable[b] = read_bin.present[b] && value[b] != BLANK_WORD;
  end

  // Differences are formed beside the blank test, off the choice path
  for (genvar k = 0; k < PAIRS; k++) begin : g_pair
    assign pair[k]              = usable[k] && usable[k+1];
    assign difference[k][16:0]  = 17'(signed'(value[k+1][15:0])) - 17'(signed'(value[k][15:0]));
    assign difference[k][33:17] = 17'(signed'(value[k+1][31:16])) - 17'(signed'(value[k][31:16]));
  end

  // Lowest pair first, then the lowest lone beam
  always_comb begin
    choice_base       = '0;
    choice_difference = '0;
    choice_weight     = '0;
    for (int b = BEAMS - 1; b >= 0; b--) begin
      if (usable[b]) begin
        choice_base = value[b];
      end
    end
    for (int k = PAIRS - 1; k >= 0; k--) begin
      if (pair[k]) begin
        choice_base       = value[k];
        choice_difference = difference[k];
        choice_weight     = read_bin.weight[k];
      end
    end
  end

  // Merge operands. The difference and weight are zero without a pair, so
  // they load only for a bin with an overlapping pair and once more to
  // clear after it.
  logic        choice_gclk;
  logic        fade_gclk;
  logic        choice_load;
  logic        overlap_read;
  logic        mix_live;
  logic [31:0] mix_base;
  logic [33:0] mix_difference;
  logic [15:0] mix_weight;

  assign choice_load  = stage_valid[8] && !stage_gap[8];
  assign overlap_read = |(read_bin.present[BEAMS-2:0] & read_bin.present[BEAMS-1:1]);

  mackay_clock_gate u_gate_choice (
    .clk     (clk),
    .enable  (choice_load),
    .scan_en (scan_en),
    .gclk    (choice_gclk)
  );

  mackay_clock_gate u_gate_fade (
    .clk     (clk),
    .enable  (choice_load && (overlap_read || mix_live)),
    .scan_en (scan_en),
    .gclk    (fade_gclk)
  );

  always_ff @(posedge choice_gclk or negedge rst_n) begin
    if (!rst_n) begin
      mix_base <= '0;
    end else begin
      mix_base <= choice_base;
    end
  end

  always_ff @(posedge fade_gclk or negedge rst_n) begin
    if (!rst_n) begin
      mix_live       <= 1'b0;
      mix_difference <= '0;
      mix_weight     <= '0;
    end else begin
      mix_live       <= overlap_read;
      mix_difference <= choice_difference;
      mix_weight     <= choice_weight;
    end
  end

  // ---------------------------------------------------------------------------
  // Crossfade products (edge 10)
  // ---------------------------------------------------------------------------

  // Each product fits in 32 bits, because the weight is at most 2^15 and a
  // difference is below 2^16 in size. The products follow their operands and
  // load zero once after a pair.
  logic               product_gclk;
  logic               product_fade_gclk;
  logic               product_load;
  logic               product_live;
  logic [31:0]        product_base;
  logic [31:0]        product_i;
  logic [31:0]        product_q;
  logic signed [31:0] factor_i;
  logic signed [31:0] factor_q;
  logic signed [31:0] factor_weight;

  assign factor_i      = 32'(signed'(mix_difference[16:0]));
  assign factor_q      = 32'(signed'(mix_difference[33:17]));
  assign factor_weight = 32'(mix_weight);

  assign product_load = stage_valid[9] && !stage_gap[9];

  mackay_clock_gate u_gate_product (
    .clk     (clk),
    .enable  (product_load),
    .scan_en (scan_en),
    .gclk    (product_gclk)
  );

  mackay_clock_gate u_gate_product_fade (
    .clk     (clk),
    .enable  (product_load && (mix_live || product_live)),
    .scan_en (scan_en),
    .gclk    (product_fade_gclk)
  );

  always_ff @(posedge product_gclk or negedge rst_n) begin
    if (!rst_n) begin
      product_base <= '0;
    end else begin
      product_base <= mix_base;
    end
  end

  always_ff @(posedge product_fade_gclk or negedge rst_n) begin
    if (!rst_n) begin
      product_live <= 1'b0;
      product_i    <= '0;
      product_q    <= '0;
    end else begin
      product_live <= mix_live;
      product_i    <= factor_i * factor_weight;
      product_q    <= factor_q * factor_weight;
    end
  end

  // ---------------------------------------------------------------------------
  // Sum, round and saturate (edge 11)
  // ---------------------------------------------------------------------------

  logic        result_gclk;
  logic [31:0] result;

  mackay_clock_gate u_gate_result (
    .clk     (clk),
    .enable  (stage_valid[10] && !stage_gap[10]),
    .scan_en (scan_en),
    .gclk    (result_gclk)
  );

  always_ff @(posedge result_gclk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else begin
      result[15:0]  <= crossfade_round(product_base[15:0], product_i);
      result[31:16] <= crossfade_round(product_base[31:16], product_q);
    end
  end

  // ---------------------------------------------------------------------------
  // Output registers (edge 12)
  // ---------------------------------------------------------------------------

  // A merged bin loads its result and a blanked bin the blank marker. Any
  // other slot, an uncovered bin or an empty one, loads zero after a merged
  // bin or the marker, so the data then stay zero until the next merged or
  // blanked bin. Of the data that a gap leaves on the port, only the marker
  // has both sign bits set.
  logic output_gclk;
  logic output_merged;
  logic output_blank;
  logic output_marker;

  assign output_merged = stage_valid[11] && !stage_gap[11];
  assign output_blank  = stage_blank[11];
  assign output_marker = rc_tdata[31] && rc_tdata[15];

  mackay_clock_gate u_gate_output (
    .clk     (clk),
    .enable  (output_merged || output_blank || (rc_tvalid && !rc_tuser) || output_marker),
    .scan_en (scan_en),
    .gclk    (output_gclk)
  );

  always_ff @(posedge output_gclk or negedge rst_n) begin
    if (!rst_n) begin
      rc_tdata <= '0;
    end else begin
      rc_tdata <= output_merged ? result : output_blank ? BLANK_WORD : 32'd0;
    end
  end

endmodule
