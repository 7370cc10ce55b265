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

    // Observations for the testbench
    longint      samples_accepted;
    int          presence_bins [16];
    int          presence_blank_bins [16];
    bit          strobe_closed_pri;
    int          bins_seen_blank_pair [3];
    int          pair_weight_saturated [3];

    function new();
      edge_count        = 0;
      samples_accepted  = 0;
      strobe_closed_pri = 0;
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
      line_slot     = 0;
      foreach (line_live[s]) begin
        line_live[s]   = 0;
        line_length[s] = 0;
        line_first[s]  = 0;
      end
      clear_pri();
    endfunction

    function void release_reset();
      in_reset      = 0;
      release_edges = 0;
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
        beat = '0;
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
        return;
      end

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

        // Gap
        if (!chosen) begin
          out.data = '0;
          out.gap  = 1;
        end

        out.last = (j == length - 1);
        line_bins[slot][j] = out;
      end

      line_first[slot]  = edge_count + 11;
      line_length[slot] = length;
      line_live[slot]   = 1;
    endfunction

    // Output register loaded at this edge
    function void update_beat();
      beat = '0;
      foreach (line_live[s]) begin
        if (line_live[s]) begin
          longint j;
          j = edge_count - line_first[s];
          if (j >= line_length[s])
            line_live[s] = 0;
          else if (j >= 0)
            beat = line_bins[s][j];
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
    int   apply_override;
    bit   commit_in_flight;
    real  commit_address_time;
    real  ack_until;
    real  last_reset_fall;
    real  last_reset_rise;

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
      apply_override      = -1;
      commit_in_flight    = 0;
      commit_address_time = 0.0;
      ack_until           = -1.0e30;
      last_reset_fall     = -1.0e30;
      last_reset_rise     = -1.0e30;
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

    // Second hclk edge strictly after t
    function real second_hclk_edge(real t);
      longint k;
      k = longint'($floor((t - hclk_phase) / hclk_ns));
      return hclk_phase + real'(k + 2) * hclk_ns;
    endfunction

    function real apply_margin();
      return 4.0 * clk_ns + 2.0 * hclk_ns;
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
      elapsed = (edge_time - clk_ns) - request_time;
      if (elapsed >= apply_margin())
        return 1;
      if (elapsed < 0.0)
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
          // Taken after a fabric reset, so the fabric may count it or not
          mackay_model twin;
          orphan_request = 0;
          twin = clone();
          twins.push_back(twin);
          applied.change(sat_count(applied.final_value() + 1), edge_time, ack_until);
        end else begin
          pending.change(0, edge_time, ack_until);
          applied.change(sat_count(applied.final_value() + 1), edge_time, ack_until);
        end
      end
    endfunction

    function void rst_fall(real t);
      real seen_by;
      seen_by = second_hclk_edge(t);
      last_reset_fall = t;
      if (t < ack_until)
        bench_error = "compute reset while an acknowledge may be returning";
      if (request_live) begin
        request_live   = 0;
        request_seen   = 0;
        orphan_request = 0;
        pending.change(0, t, seen_by);
        abandoned.change(sat_count(abandoned.final_value() + 1), t, seen_by);
      end
      compute_reset_seen.change(1, t, seen_by);
      comp.hard_reset();
      dropped.change(0, t, t + clk_ns);
      ignored.change(0, t, t + clk_ns);
      cut.change(0, t, t + clk_ns);
    endfunction

    function void rst_rise(real t);
      real clear_at;
      clear_at = second_hclk_edge(t);
      last_reset_rise = t;
      compute_reset_seen.change(0, clear_at, clear_at);
      comp.release_reset();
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
    // and not at all by its twin (datasheet section 4.3).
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
        fabric_defaults(t);
      end else if (t < ack_until) begin
        mackay_model twin;
        twin = clone();
        twin.fabric_defaults(t);
        twins.push_back(twin);
        fabric_defaults(t);
        applied.change(1, t, ack_until);
      end else begin
        fabric_defaults(t);
      end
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
      if (last_reset_fall >= commit_address_time) begin
        // The fabric sees the compute reset after the address phase and drops the commit
        real seen_by;
        seen_by = second_hclk_edge(last_reset_fall);
        pending.change(0, last_reset_fall, seen_by);
        abandoned.change(sat_count(abandoned.final_value() + 1), last_reset_fall, seen_by);
        return 0;
      end
      if (comp.in_reset || commit_address_time < second_hclk_edge(last_reset_rise) + 2.0 * hclk_ns)
        bench_error = "commit accepted too close to a compute reset";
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
        staging.line_last = data[10:0];
      else if (address >= ADDR_BEAM && address < ADDR_BEAM + 10'h100) begin
        beam   = int'(address[7:6]);
        offset = int'(address[5:0]);
        if (offset == 'h00)
          staging.beam[beam].window_start = data[15:0];
        else if (offset == 'h04)
          staging.beam[beam].window_length = data[11:0];
        else if (offset == 'h08)
          staging.beam[beam].range_offset = data[10:0];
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

    // Values that a read with its address phase sampled at t may return
    function void read_allowed(logic [9:0] address, real t, ref longint result [$]);
      longint fixed;
      longint p [$];
      longint r [$];
      real    near0;
      real    near1;
      real    stale0;

      near0  = t - hclk_ns / 2.0;
      near1  = t + hclk_ns / 2.0;
      stale0 = t - 16.0 * hclk_ns;
      result.delete();
      fixed = static_read(address);
      if (fixed >= 0) begin
        result.push_back(fixed);
        return;
      end
      address = {address[9:2], 2'b00};
      if (address == ADDR_STATUS) begin
        pending.allowed(near0, near1, p);
        compute_reset_seen.allowed(near0, near1, r);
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
        dropped.allowed(stale0, near1, result);
      else if (address == ADDR_IGNORED)
        ignored.allowed(stale0, near1, result);
      else if (address == ADDR_CUT)
        cut.allowed(stale0, near1, result);
      else if (address == ADDR_APPLIED)
        applied.allowed(near0, near1, result);
      else if (address == ADDR_ABANDONED)
        abandoned.allowed(near0, near1, result);
    endfunction

    // Narrows the values that change at an unknown time with what a read returned
    function void read_observed(logic [9:0] address, real t, longint value);
      real near0;
      real near1;
      near0 = t - hclk_ns / 2.0;
      near1 = t + hclk_ns / 2.0;
      address = {address[9:2], 2'b00};
      if (address == ADDR_STATUS) begin
        pending.observe((value >> 1) & 1, near0, near1);
        compute_reset_seen.observe((value >> 2) & 1, near0, near1);
      end else if (address == ADDR_APPLIED)
        applied.observe(value, near0, near1);
      else if (address == ADDR_ABANDONED)
        abandoned.observe(value, near0, near1);
    endfunction

  endclass

endpackage
