// =============================================================================
// mackay_model.sv : bit-exact reference model of MACKAY-EMU
// =============================================================================

package mackay_model_pkg;

  import mackay_pkg::*;

  // ---------------------------------------------------------------------------
  // Constants and records
  // ---------------------------------------------------------------------------

  localparam logic [31:0] BLANK_WORD = 32'h8000_8000;
  localparam int          SAT_MAX    = 32767;
  localparam int          COUNT_MAX  = 65535;
  localparam int          UNITY_W    = 32768;

  // Register addresses
  localparam logic [9:0] ADDR_ID        = 10'h000;
  localparam logic [9:0] ADDR_PARAMS    = 10'h004;
  localparam logic [9:0] ADDR_CONTROL   = 10'h008;
  localparam logic [9:0] ADDR_LINE_LAST = 10'h00C;
  localparam logic [9:0] ADDR_COMMIT    = 10'h010;
  localparam logic [9:0] ADDR_STATUS    = 10'h014;
  localparam logic [9:0] ADDR_DROPPED   = 10'h018;
  localparam logic [9:0] ADDR_IGNORED   = 10'h01C;
  localparam logic [9:0] ADDR_CUT       = 10'h020;
  localparam logic [9:0] ADDR_APPLIED   = 10'h024;
  localparam logic [9:0] ADDR_ABANDONED = 10'h028;
  localparam logic [9:0] ADDR_BEAM      = 10'h100;

  // One output beat as seen at the range-compression port
  typedef struct packed {
    logic        valid;
    logic        gap;
    logic        last;
    logic [31:0] data;
  } beat_t;

  function automatic logic [9:0] beam_reg(int beam, int offset);
    return ADDR_BEAM + 10'(64 * beam + offset);
  endfunction

  function automatic cfg_t default_cfg();
    cfg_t c;
    c = '0;
    c.line_last = LINE_LAST_DEFAULT;
    return c;
  endfunction

  function automatic int saturate(longint value);
    if (value > SAT_MAX)
      return SAT_MAX;
    if (value < -SAT_MAX)
      return -SAT_MAX;
    return int'(value);
  endfunction

  // Round half up at 2^shift, then saturate
  function automatic int round_saturate(longint value, int shift);
    longint rounded;
    rounded = (value + (longint'(1) <<< (shift - 1))) >>> shift;
    return saturate(rounded);
  endfunction

  function automatic int crossfade(int a, int b, int weight);
    longint full;
    full = (longint'(a) <<< 15) + longint'(weight) * longint'(b - a);
    return round_saturate(full, 15);
  endfunction

  function automatic int half_i(logic [31:0] word);
    return int'($signed(word[15:0]));
  endfunction

  function automatic int half_q(logic [31:0] word);
    return int'($signed(word[31:16]));
  endfunction

  function automatic logic [31:0] pack_iq(int i, int q);
    return {q[15:0], i[15:0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Compute domain, one call per clk edge
  // ---------------------------------------------------------------------------

  class mackay_compute;

    // Reset and PRI state
    bit          in_reset;
    bit          reset_bypassed;
    int          release_edges;
    longint      edge_count;
    bit          pri_open;
    bit          parity;
    longint      last_accept;
    cfg_t        active;

    // Gate and filter
    int          sample_count [BEAMS];
    int          hist_i [BEAMS][TAPS];
    int          hist_q [BEAMS][TAPS];

    // Banks and extents
    logic [63:0] bank [2][BEAMS][WORDS];
    bit          present [BEAMS];
    int          first_bin [BEAMS];
    int          last_bin [BEAMS];

    // Counters
    int          dropped;
    int          ignored;
    int          cut;

    // Lines, two slots so that a cut line can finish behind its successor
    beat_t       line_bins [2][BINS];
    longint      line_first [2];
    int          line_length [2];
    bit          line_live [2];
    bit          line_slot;
    beat_t       beat;

    // Presence and blanking behind each bin, and cut lines, for the testbench
    logic [BEAMS-1:0] line_present [2][BINS];
    logic [BEAMS-1:0] line_blanked [2][BINS];
    bit               line_cut [2];
    logic [BEAMS-1:0] beat_present;
    logic [BEAMS-1:0] beat_blanked;
    bit               beat_cut;

    // Observations for the testbench
    longint      samples_accepted;
    int          presence_bins [16];
    int          presence_blank_bins [16];
    bit          strobe_closed_pri;
    int          bins_seen_blank_pair [3];
    int          pair_weight_saturated [3];
    int          last_bin_kept;
    int          first_past_dropped;
    int          upper_words_written;
    int          upper_words_read;

    function new();
      edge_count          = 0;
      reset_bypassed      = 0;
      samples_accepted    = 0;
      strobe_closed_pri   = 0;
      last_bin_kept       = 0;
      first_past_dropped  = 0;
      upper_words_written = 0;
      upper_words_read    = 0;
      foreach (presence_bins[m]) begin
        presence_bins[m]       = 0;
        presence_blank_bins[m] = 0;
      end
      foreach (bins_seen_blank_pair[k]) begin
        bins_seen_blank_pair[k]  = 0;
        pair_weight_saturated[k] = 0;
      end
      hard_reset();
      foreach (bank[p, b, w])
        bank[p][b][w] = '0;
      foreach (line_bins[s, j])
        line_bins[s][j] = '0;
    endfunction

    function mackay_compute clone();
      mackay_compute copy = new this;
      return copy;
    endfunction

    // Asynchronous assertion of rst_n
    function void hard_reset();
      in_reset      = 1;
      release_edges = 0;
      pri_open      = 0;
      parity        = 0;
      last_accept   = 0;
      active        = default_cfg();
      dropped       = 0;
      ignored       = 0;
      cut           = 0;
      beat          = '0;
      beat_present  = '0;
      beat_blanked  = '0;
      beat_cut      = 0;
      line_slot     = 0;
      foreach (line_live[s]) begin
        line_live[s]   = 0;
        line_length[s] = 0;
        line_first[s]  = 0;
        line_cut[s]    = 0;
      end
      clear_pri();
    endfunction

    // In scan_mode the pin releases every flop at once, so the next edge counts
    function void release_reset();
      in_reset      = 0;
      release_edges = reset_bypassed ? 2 : 0;
    endfunction

    function void clear_pri();
      for (int b = 0; b < BEAMS; b++) begin
        sample_count[b] = 0;
        present[b]      = 0;
        first_bin[b]    = 0;
        last_bin[b]     = 0;
        for (int t = 0; t < TAPS; t++) begin
          hist_i[b][t] = 0;
          hist_q[b][t] = 0;
        end
      end
    endfunction

    // Inputs sampled at the next edge count from the third edge after release
    function bit inputs_count_next();
      return !in_reset && release_edges >= 2;
    endfunction

    function bit would_accept(bit strobe);
      if (!strobe || !inputs_count_next())
        return 0;
      return !pri_open || (edge_count + 1 - last_accept >= MIN_PRI);
    endfunction

    // One clk edge. Returns 1 when take_request was used at an accepted strobe.
    function bit clock(bit valid, logic [31:0] data, logic [1:0] user, bit strobe, bit blank,
                       bit take_request, cfg_t request_cfg);
      bit applied;
      applied = 0;
      strobe_closed_pri = 0;
      edge_count++;

      if (in_reset) begin
        beat         = '0;
        beat_present = '0;
        beat_blanked = '0;
        beat_cut     = 0;
        return 0;
      end
      if (release_edges < 3)
        release_edges++;
      if (release_edges < 3) begin
        update_beat();
        return 0;
      end

      // Strobe
      if (strobe) begin
        if (!pri_open || edge_count - last_accept >= MIN_PRI) begin
          if (pri_open) begin
            strobe_closed_pri = 1;
            finish_line();
          end
          if (take_request) begin
            active  = request_cfg;
            applied = 1;
          end
          parity      = pri_open ? !parity : 1'b0;
          pri_open    = 1;
          last_accept = edge_count;
          clear_pri();
        end else begin
          if (ignored < COUNT_MAX)
            ignored++;
        end
      end

      // Sample, which belongs to the new PRI in a strobe's cycle
      if (valid && pri_open)
        take_sample(data, int'(user), blank);

      update_beat();
      return applied;
    endfunction

    // Input gate, filter and bank write (specification sections 3.2 to 3.4)
    function void take_sample(logic [31:0] data, int b, bit blank);
      int     n;
      int     start;
      int     length;
      int     k;
      longint acc_i;
      longint acc_q;
      int     y_i;
      int     y_q;
      logic [31:0] word;

      n = sample_count[b];
      if (sample_count[b] < COUNT_MAX)
        sample_count[b]++;

      if (!active.beam_enable[b])
        return;
      if (n == COUNT_MAX)
        return;
      start  = int'(active.beam[b].window_start);
      length = int'(active.beam[b].window_length);
      if (n < start || n >= start + length)
        return;
      k = int'(active.beam[b].range_offset) + n - start;
      if (k > BINS - 1) begin
        if (dropped < COUNT_MAX)
          dropped++;
        if (k == BINS)
          first_past_dropped++;
        return;
      end
      if (k == BINS - 1)
        last_bin_kept++;
      if (k / 2 >= WORDS / 2)
        upper_words_written++;

      // History, a blank entering as zero
      for (int t = TAPS - 1; t > 0; t--) begin
        hist_i[b][t] = hist_i[b][t-1];
        hist_q[b][t] = hist_q[b][t-1];
      end
      hist_i[b][0] = blank ? 0 : half_i(data);
      hist_q[b][0] = blank ? 0 : half_q(data);

      acc_i = 0;
      acc_q = 0;
      for (int t = 0; t < TAPS; t++) begin
        int c;
        c = int'($signed(active.beam[b].coef[t]));
        acc_i += longint'(c) * longint'(hist_i[b][t]);
        acc_q += longint'(c) * longint'(hist_q[b][t]);
      end
      y_i = round_saturate(acc_i, 10);
      y_q = round_saturate(acc_q, 10);
      word = blank ? BLANK_WORD : pack_iq(y_i, y_q);

      // Bin k in word k/2, odd bins in the upper half
      if (k % 2 == 0)
        bank[parity][b][k/2][31:0] = word;
      else
        bank[parity][b][k/2][63:32] = word;

      if (!present[b]) begin
        present[b]   = 1;
        first_bin[b] = k;
      end
      last_bin[b] = k;
      samples_accepted++;
    endfunction

    function logic [31:0] stored(int b, int j);
      logic [63:0] w;
      w = bank[parity][b][j/2];
      return (j % 2 == 0) ? w[31:0] : w[63:32];
    endfunction

    // Readout merge of the finished PRI (specification sections 3.5 and 3.7)
    function void finish_line();
      int          length;
      bit          slot;
      bit          pres [BEAMS];
      bit          blanked [BEAMS];
      logic [31:0] value [BEAMS];
      int          pair_start [BEAMS-1];
      longint      weight;
      int          mask;
      bit          any_blank;
      bit          chosen;
      beat_t       out;

      // Cut the line still streaming
      foreach (line_live[s]) begin
        if (line_live[s]) begin
          longint keep;
          keep = edge_count + 11 - line_first[s];
          if (keep < line_length[s]) begin
            line_length[s] = int'(keep);
            line_bins[s][keep-1].last = 1;
            line_cut[s] = 1;
            if (cut < COUNT_MAX)
              cut++;
          end
        end
      end

      length = int'(active.line_last) + 1;
      slot   = !line_slot;
      line_slot = slot;

      for (int k = 0; k < BEAMS - 1; k++) begin
        pair_start[k] = first_bin[k] > first_bin[k+1] ? first_bin[k] : first_bin[k+1];
      end

      for (int j = 0; j < length; j++) begin
        mask = 0;
        any_blank = 0;
        for (int b = 0; b < BEAMS; b++) begin
          pres[b]    = present[b] && j >= first_bin[b] && j <= last_bin[b];
          value[b]   = pres[b] ? stored(b, j) : 32'h0;
          blanked[b] = pres[b] && value[b] == BLANK_WORD;
          if (pres[b])
            mask |= 1 << b;
          if (blanked[b])
            any_blank = 1;
        end
        presence_bins[mask]++;
        if (any_blank)
          presence_blank_bins[mask]++;

        out = '0;
        out.valid = 1;
        chosen = 0;

        // Lowest pair with both beams present and not blanked
        for (int k = 0; k < BEAMS - 1 && !chosen; k++) begin
          if (pres[k] && pres[k+1]) begin
            weight = longint'(active.beam[k].xfade_step) * longint'(j - pair_start[k]);
            if (weight > UNITY_W)
              weight = UNITY_W;
            if (!blanked[k] && !blanked[k+1]) begin
              out.data = pack_iq(crossfade(half_i(value[k]), half_i(value[k+1]), int'(weight)),
                                 crossfade(half_q(value[k]), half_q(value[k+1]), int'(weight)));
              chosen = 1;
              if (weight == UNITY_W)
                pair_weight_saturated[k]++;
            end else begin
              bins_seen_blank_pair[k]++;
            end
          end
        end

        // Lowest present beam that is not blanked
        for (int b = 0; b < BEAMS && !chosen; b++) begin
          if (pres[b] && !blanked[b]) begin
            out.data = value[b];
            chosen = 1;
          end
        end

        // Gap: the blank marker under a present beam, else zero
        if (!chosen) begin
          out.data = (mask != 0) ? BLANK_WORD : '0;
          out.gap  = 1;
        end

        out.last = (j == length - 1);
        line_bins[slot][j] = out;
        for (int b = 0; b < BEAMS; b++) begin
          line_present[slot][j][b] = pres[b];
          line_blanked[slot][j][b] = blanked[b];
        end
      end

      line_first[slot]  = edge_count + 11;
      line_length[slot] = length;
      line_live[slot]   = 1;
      line_cut[slot]    = 0;
    endfunction

    // Output register loaded at this edge
    function void update_beat();
      beat         = '0;
      beat_present = '0;
      beat_blanked = '0;
      beat_cut     = 0;
      foreach (line_live[s]) begin
        if (line_live[s]) begin
          longint j;
          j = edge_count - line_first[s];
          if (j >= line_length[s])
            line_live[s] = 0;
          else if (j >= 0) begin
            beat         = line_bins[s][j];
            beat_present = line_present[s][j];
            beat_blanked = line_blanked[s][j];
            beat_cut     = line_cut[s];
            if (j / 2 >= WORDS / 2 && beat_present != '0)
              upper_words_read++;
          end
        end
      end
    endfunction

  endclass

  // ---------------------------------------------------------------------------
  // A value that changes at a time known only within a window
  // ---------------------------------------------------------------------------

  class fuzzy_value;

    longint values [$];
    real    from_time [$];
    real    until_time [$];

    function new(longint initial_value);
      values.push_back(initial_value);
      from_time.push_back(-1.0e30);
      until_time.push_back(-1.0e30);
    endfunction

    function fuzzy_value clone();
      fuzzy_value copy = new this;
      return copy;
    endfunction

    function longint final_value();
      return values[values.size()-1];
    endfunction

    // The change takes effect at some time in [from_t, until_t]
    function void change(longint value, real from_t, real until_t);
      values.push_back(value);
      from_time.push_back(from_t);
      until_time.push_back(until_t);
      trim(from_t);
    endfunction

    // A change at exactly t, by which every earlier change has taken effect
    function void change_now(longint value, real t);
      for (int j = 1; j < values.size(); j++) begin
        if (from_time[j] > t)
          from_time[j] = t;
        if (until_time[j] > t)
          until_time[j] = t;
      end
      change(value, t, t);
    endfunction

    function void trim(real now);
      while (values.size() > 4 && until_time[1] < now - 4000.0 && until_time[2] < now - 4000.0) begin
        values.delete(0);
        from_time.delete(0);
        until_time.delete(0);
        from_time[0] = -1.0e30;
      end
    endfunction

    // Every value that can be in force at some time in [t0, t1]
    function void allowed(real t0, real t1, ref longint result [$]);
      int last;
      result.delete();
      last = values.size() - 1;
      for (int i = 0; i <= last; i++) begin
        real next_until;
        next_until = (i == last) ? 1.0e30 : until_time[i+1];
        if (from_time[i] <= t1 && next_until > t0) begin
          bit seen;
          seen = 0;
          foreach (result[r])
            if (result[r] == values[i])
              seen = 1;
          if (!seen)
            result.push_back(values[i]);
        end
      end
    endfunction

    // A value read at t1 proves that every change up to it had happened by t1
    function void observe(longint value, real t0, real t1);
      int last;
      last = values.size() - 1;
      for (int i = 0; i <= last; i++) begin
        real next_until;
        next_until = (i == last) ? 1.0e30 : until_time[i+1];
        if (values[i] == value && from_time[i] <= t1 && next_until > t0) begin
          for (int j = 1; j <= i; j++)
            if (until_time[j] > t1)
              until_time[j] = t1;
          return;
        end
      end
    endfunction

  endclass

  // ---------------------------------------------------------------------------
  // Whole block: fabric domain, configuration hand-over and bounds of the crossing
  // ---------------------------------------------------------------------------

  class mackay_model;

    mackay_compute comp;

    // Clocks (ns)
    real clk_ns;
    real hclk_ns;
    real hclk_phase;

    // The acknowledge returns within this many hclk cycles of the apply. The
    // specification gives no bound, so the testbench takes the one of the
    // counter copies to keep a lost acknowledge from passing unseen.
    int  ack_hclk = 16;

    // Configuration copies
    cfg_t staging;
    cfg_t transfer;

    // Request on its way to the compute domain
    bit   request_live;
    real  request_time;
    bit   request_seen;
    bit   orphan_request;
    real  withdrawn_by;
    bit   retired;
    int   apply_override;
    bit   commit_in_flight;
    real  commit_address_time;
    real  ack_until;
    real  last_reset_fall;
    real  last_reset_rise;
    real  last_hreset_rise;

    // Counter copies after the last compute reset (specification section 3.8)
    real  copy_zero_from;
    real  copy_zero_until;
    real  copy_cleared_by;
    real  copy_counts_from;
    real  copy_resumed_from;

    // Values seen by the fabric domain
    fuzzy_value pending;
    fuzzy_value compute_reset_seen;
    fuzzy_value applied;
    fuzzy_value abandoned;
    fuzzy_value dropped;
    fuzzy_value ignored;
    fuzzy_value cut;

    // Set when the testbench drives a case that the model cannot judge
    string bench_error;

    function new(real clk_period, real hclk_period, real hclk_first_edge);
      clk_ns              = clk_period;
      hclk_ns             = hclk_period;
      hclk_phase          = hclk_first_edge;
      comp                = new();
      staging             = default_cfg();
      transfer            = default_cfg();
      request_live        = 0;
      request_time        = 0.0;
      request_seen        = 0;
      orphan_request      = 0;
      withdrawn_by        = 0.0;
      retired             = 0;
      apply_override      = -1;
      commit_in_flight    = 0;
      commit_address_time = 0.0;
      ack_until           = -1.0e30;
      last_reset_fall     = -1.0e30;
      last_reset_rise     = -1.0e30;
      last_hreset_rise    = -1.0e30;
      copy_zero_from      = 1.0e30;
      copy_zero_until     = -1.0e30;
      copy_cleared_by     = -1.0e30;
      copy_counts_from    = -1.0e30;
      copy_resumed_from   = -1.0e30;
      pending             = new(0);
      compute_reset_seen  = new(1);
      applied             = new(0);
      abandoned           = new(0);
      dropped             = new(0);
      ignored             = new(0);
      cut                 = new(0);
      bench_error         = "";
    endfunction

    function mackay_model clone();
      mackay_model copy = new this;
      copy.comp               = comp.clone();
      copy.pending            = pending.clone();
      copy.compute_reset_seen = compute_reset_seen.clone();
      copy.applied            = applied.clone();
      copy.abandoned          = abandoned.clone();
      copy.dropped            = dropped.clone();
      copy.ignored            = ignored.clone();
      copy.cut                = cut.clone();
      return copy;
    endfunction

    // The n-th hclk edge strictly after t. An event that meets an edge in the
    // same time step may count that edge as its first, so earliest times
    // take the edge after t less a picosecond.
    function real hclk_edge_after(real t, int n);
      longint k;
      if (t < -1.0e20)
        return -1.0e30;
      k = longint'($floor((t - hclk_phase) / hclk_ns));
      return hclk_phase + real'(k + n) * hclk_ns;
    endfunction

    function real earliest_hclk_edge(real t, int n);
      return hclk_edge_after(t - 0.001, n);
    endfunction

    function real later(real a, real b);
      return a > b ? a : b;
    endfunction

    function real apply_margin();
      return 4.0 * clk_ns + 2.0 * hclk_ns;
    endfunction

    function real copy_min_age();
      return 2.0 * hclk_ns;
    endfunction

    function longint sat_count(longint value);
      return value > COUNT_MAX ? COUNT_MAX : value;
    endfunction

    // -------------------------------------------------------------------------
    // Compute domain
    // -------------------------------------------------------------------------

    // 0: the request is not taken at a strobe sampled at edge_time, 1: it is,
    // 2: the strobe lies where specification section 3.6 allows either
    function int apply_decision(real edge_time);
      real elapsed;
      if (!request_live)
        return 0;
      if (request_seen)
        return 1;
      elapsed = edge_time - request_time;
      if (elapsed >= apply_margin())
        return 1;
      if (elapsed < clk_ns)
        return 0;
      return 2;
    endfunction

    function bit strobe_uncertain(real edge_time, bit strobe);
      return comp.would_accept(strobe) && apply_decision(edge_time) == 2;
    endfunction

    // One clk edge. Twins that take another allowed outcome are appended.
    function void clock(real edge_time, bit valid, logic [31:0] data, logic [1:0] user,
                        bit strobe, bit blank, ref mackay_model twins [$]);
      int decision;
      bit take;
      bit applied_now;
      int old_dropped;
      int old_ignored;
      int old_cut;

      // A withdrawn commit left unapplied makes this candidate its twin
      if (orphan_request && edge_time > withdrawn_by - 0.001) begin
        request_live   = 0;
        request_seen   = 0;
        orphan_request = 0;
        retired        = 1;
      end

      take = 0;
      if (comp.would_accept(strobe)) begin
        decision = apply_decision(edge_time);
        if (decision == 2) begin
          if (apply_override >= 0) begin
            decision = apply_override;
            apply_override = -1;
          end else begin
            mackay_model twin;
            twin = clone();
            twin.apply_override = 0;
            twin.clock(edge_time, valid, data, user, strobe, blank, twins);
            twins.push_back(twin);
            decision = 1;
          end
        end
        take = (decision == 1);
      end

      old_dropped = comp.dropped;
      old_ignored = comp.ignored;
      old_cut     = comp.cut;
      applied_now = comp.clock(valid, data, user, strobe, blank, take, transfer);

      // Counters reach their compute register a few edges after the sample
      if (comp.dropped != old_dropped)
        dropped.change(comp.dropped, edge_time, edge_time + 6.0 * clk_ns);
      if (comp.ignored != old_ignored)
        ignored.change(comp.ignored, edge_time, edge_time + 6.0 * clk_ns);
      if (comp.cut != old_cut)
        cut.change(comp.cut, edge_time, edge_time + 6.0 * clk_ns);

      if (applied_now) begin
        request_live = 0;
        request_seen = 0;
        ack_until    = edge_time + real'(ack_hclk) * hclk_ns;
        if (orphan_request) begin
          // Withdrawn by a fabric reset, so never counted
          orphan_request = 0;
        end else begin
          pending.change(0, edge_time, ack_until);
          applied.change(sat_count(applied.final_value() + 1), edge_time, ack_until);
        end
      end
    endfunction

    // The fabric domain sees the reset at the second or third hclk edge after
    // the fall, and drops a pending request at the edge after that.
    function void rst_fall(real t);
      real seen_from;
      real seen_by;
      seen_from = earliest_hclk_edge(t, 2);
      seen_by   = hclk_edge_after(t, 3);
      if (t < ack_until)
        bench_error = "compute reset while an acknowledge may be returning";
      if (request_live) begin
        request_live   = 0;
        request_seen   = 0;
        orphan_request = 0;
        pending.change(0, seen_from + hclk_ns, seen_by + hclk_ns);
        abandoned.change(sat_count(abandoned.final_value() + 1), seen_from + hclk_ns, seen_by + hclk_ns);
      end
      compute_reset_seen.change(1, seen_from, seen_by);
      comp.hard_reset();
      last_reset_fall = t;

      // Counters clear at once, their copies at the third or fourth edge
      if (t > copy_zero_until)
        copy_zero_from = seen_from + hclk_ns;
      copy_cleared_by   = seen_by + hclk_ns;
      copy_zero_until   = 1.0e30;
      copy_counts_from  = t;
      copy_resumed_from = 1.0e30;
      dropped.change_now(0, t);
      ignored.change_now(0, t);
      cut.change_now(0, t);
    endfunction

    // COMPUTE_RESET falls after it has risen and within 11 hclk cycles of the
    // release, in scan_mode too. The copies read zero until the first copy
    // after that fall, which the testbench bounds by the 16-cycle age limit.
    function void rst_rise(real t);
      real risen_by;
      risen_by = hclk_edge_after(last_reset_fall, 3);
      last_reset_rise = t;
      compute_reset_seen.change(0, later(t, risen_by), t + 11.0 * hclk_ns);
      copy_zero_until   = t + (11.0 + 16.0) * hclk_ns;
      copy_resumed_from = later(t, risen_by);
      comp.release_reset();
    endfunction

    // scan_mode high with scan_en low: the rst_n synchronizers are bypassed
    function void set_scan_mode(bit on);
      comp.reset_bypassed = on;
    endfunction

    // -------------------------------------------------------------------------
    // Fabric domain
    // -------------------------------------------------------------------------

    function void fabric_defaults(real t);
      staging          = default_cfg();
      commit_in_flight = 0;
      pending.change(0, t, t);
      applied.change(0, t, t);
      abandoned.change(0, t, t);
    endfunction

    // Fabric reset. A commit not yet applied is taken whole by one candidate
    // and not at all by its twin (datasheet section 4.3), and only at a
    // strobe sampled before the third clk edge after the fall. A commit
    // still pending is never counted in COMMITS_APPLIED.
    function void hreset(real t, ref mackay_model twins [$]);
      if (commit_in_flight || request_live) begin
        mackay_model twin;
        twin = clone();
        twin.request_live   = 0;
        twin.request_seen   = 0;
        twin.orphan_request = 0;
        twin.fabric_defaults(t);
        twins.push_back(twin);
        if (commit_in_flight)
          transfer = staging;
        request_live   = 1;
        request_seen   = 1;
        orphan_request = 1;
        withdrawn_by   = clk_ns / 2.0 + ($floor((t - clk_ns / 2.0) / clk_ns) + 3.0) * clk_ns;
        fabric_defaults(t);
      end else begin
        fabric_defaults(t);
      end
    endfunction

    function void hreset_rise(real t);
      last_hreset_rise = t;
    endfunction

    // Responses allowed to a commit whose address phase is sampled at t:
    // bit 0 OKAY, bit 1 ERROR
    function int commit_outcomes(real t);
      longint p [$];
      longint r [$];
      int     outcomes;
      pending.allowed(t - hclk_ns / 2.0, t + hclk_ns / 2.0, p);
      compute_reset_seen.allowed(t - hclk_ns / 2.0, t + hclk_ns / 2.0, r);
      outcomes = 0;
      foreach (p[i])
        foreach (r[j])
          outcomes |= (p[i] == 0 && r[j] == 0) ? 1 : 2;
      return outcomes;
    endfunction

    function void commit_address(real t);
      commit_in_flight    = (commit_outcomes(t) & 1) != 0;
      commit_address_time = t;
    endfunction

    // End of a commit's data phase at t. Returns 1 when the response is not allowed.
    function bit commit_end(real t, bit error);
      int  outcomes;
      real near0;
      real near1;
      outcomes = commit_outcomes(commit_address_time);
      near0 = commit_address_time - hclk_ns / 2.0;
      near1 = commit_address_time + hclk_ns / 2.0;
      commit_in_flight = 0;
      if (error) begin
        if ((outcomes & 2) == 0)
          return 1;
        return 0;
      end
      if ((outcomes & 1) == 0)
        return 1;
      pending.observe(0, near0, near1);
      compute_reset_seen.observe(0, near0, near1);
      transfer = staging;
      pending.change(1, commit_address_time, commit_address_time);
      if (commit_address_time < hclk_edge_after(last_reset_fall, 3) + hclk_ns / 2.0) begin
        // Taken before the fabric saw the compute reset: dropped at the edge
        // after it sees the reset, or after the request rises
        real drop_from;
        real drop_by;
        drop_from = later(earliest_hclk_edge(last_reset_fall, 3), commit_address_time + hclk_ns);
        drop_by   = later(hclk_edge_after(last_reset_fall, 4), commit_address_time + 2.0 * hclk_ns);
        pending.change(0, drop_from, drop_by);
        abandoned.change(sat_count(abandoned.final_value() + 1), drop_from, drop_by);
        return 0;
      end
      request_live   = 1;
      request_seen   = 0;
      request_time   = t;
      orphan_request = 0;
      return 0;
    endfunction

    function void write(logic [9:0] address, logic [31:0] data);
      int beam;
      int offset;
      address = {address[9:2], 2'b00};
      if (address == ADDR_CONTROL)
        staging.beam_enable = data[3:0];
      else if (address == ADDR_LINE_LAST)
        staging.line_last = data[BIN_WIDTH-1:0];
      else if (address >= ADDR_BEAM && address < ADDR_BEAM + 10'h100) begin
        beam   = int'(address[7:6]);
        offset = int'(address[5:0]);
        if (offset == 'h00)
          staging.beam[beam].window_start = data[15:0];
        else if (offset == 'h04)
          staging.beam[beam].window_length = data[LENGTH_WIDTH-1:0];
        else if (offset == 'h08)
          staging.beam[beam].range_offset = data[BIN_WIDTH-1:0];
        else if (offset == 'h0C) begin
          if (beam < BEAMS - 1)
            staging.beam[beam].xfade_step = data[15:0];
        end else if (offset >= 'h10 && (offset - 'h10) / 4 < TAPS)
          staging.beam[beam].coef[(offset - 'h10) / 4] = data[11:0];
      end
    endfunction

    // Value of a staging or constant register, or -1 for one that changes by itself
    function longint static_read(logic [9:0] address);
      int beam;
      int offset;
      address = {address[9:2], 2'b00};
      if (address == ADDR_ID)
        return longint'(IDENTITY);
      if (address == ADDR_PARAMS)
        return longint'(BEAMS * 16 + TAPS);
      if (address == ADDR_CONTROL)
        return longint'(staging.beam_enable);
      if (address == ADDR_LINE_LAST)
        return longint'(staging.line_last);
      if (address >= ADDR_STATUS && address <= ADDR_ABANDONED)
        return -1;
      if (address >= ADDR_BEAM && address < ADDR_BEAM + 10'h100) begin
        beam   = int'(address[7:6]);
        offset = int'(address[5:0]);
        if (offset == 'h00)
          return longint'(staging.beam[beam].window_start);
        if (offset == 'h04)
          return longint'(staging.beam[beam].window_length);
        if (offset == 'h08)
          return longint'(staging.beam[beam].range_offset);
        if (offset == 'h0C)
          return (beam < BEAMS - 1) ? longint'(staging.beam[beam].xfade_step) : 0;
        if (offset >= 'h10 && (offset - 'h10) / 4 < TAPS)
          return longint'(staging.beam[beam].coef[(offset - 'h10) / 4]);
      end
      return 0;
    endfunction

    // Values of a counter copy that a read at t may return: counts 2 to 16
    // hclk cycles old, and the zeros of either reset
    function void copy_allowed(fuzzy_value count, real t, ref longint result [$]);
      real stale0;
      real fresh1;
      bit  zero;
      bit  counts;
      bit  known;
      stale0 = t - 16.0 * hclk_ns;
      fresh1 = t - copy_min_age();
      zero   = 0;
      counts = 1;

      // Compute reset
      if (t > copy_zero_from - hclk_ns / 2.0 && t < copy_zero_until) begin
        zero = 1;
        if (t > copy_cleared_by - hclk_ns / 2.0) begin
          stale0 = later(stale0, copy_counts_from);
          counts = t > copy_resumed_from;
        end
      end

      // Fabric reset, until the first copy by the eighth edge
      if (t > last_hreset_rise && t < hclk_edge_after(last_hreset_rise, 8) - hclk_ns / 2.0)
        zero = 1;

      result.delete();
      if (counts)
        count.allowed(stale0, fresh1, result);
      known = 0;
      foreach (result[k])
        if (result[k] == 0)
          known = 1;
      if (zero && !known)
        result.push_back(0);
    endfunction

    // Values that a read with its address phase sampled at t may return. A
    // read shows what is held just after that edge (datasheet section 4.1).
    function void read_allowed(logic [9:0] address, real t, ref longint result [$]);
      longint fixed;
      longint p [$];
      longint r [$];
      real    held;

      held = t + 0.001;
      result.delete();
      fixed = static_read(address);
      if (fixed >= 0) begin
        result.push_back(fixed);
        return;
      end
      address = {address[9:2], 2'b00};
      if (address == ADDR_STATUS) begin
        pending.allowed(held, held, p);
        compute_reset_seen.allowed(held, held, r);
        foreach (p[i])
          foreach (r[j]) begin
            longint word;
            bit     known;
            word  = (r[j] << 2) | (p[i] << 1) | ((p[i] == 0 && r[j] == 0) ? 1 : 0);
            known = 0;
            foreach (result[k])
              if (result[k] == word)
                known = 1;
            if (!known)
              result.push_back(word);
          end
      end else if (address == ADDR_DROPPED)
        copy_allowed(dropped, t, result);
      else if (address == ADDR_IGNORED)
        copy_allowed(ignored, t, result);
      else if (address == ADDR_CUT)
        copy_allowed(cut, t, result);
      else if (address == ADDR_APPLIED)
        applied.allowed(held, held, result);
      else if (address == ADDR_ABANDONED)
        abandoned.allowed(held, held, result);
    endfunction

    // Narrows the values that change at an unknown time with what a read returned
    function void read_observed(logic [9:0] address, real t, longint value);
      real held;
      held = t + 0.001;
      address = {address[9:2], 2'b00};
      if (address == ADDR_STATUS) begin
        pending.observe((value >> 1) & 1, held, held);
        compute_reset_seen.observe((value >> 2) & 1, held, held);
      end else if (address == ADDR_APPLIED)
        applied.observe(value, held, held);
      else if (address == ADDR_ABANDONED)
        abandoned.observe(value, held, held);
    endfunction

  endclass

endpackage
