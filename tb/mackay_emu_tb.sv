// =============================================================================
// mackay_emu_tb.sv : self-checking testbench of the block's top level
// =============================================================================

`timescale 1ns/1ps

// The top under test, named by the design file's bench defines
`ifndef MACKAY_DUT
`define MACKAY_DUT mackay_emu
`endif

module mackay_emu_tb;

  import mackay_pkg::*;
  import mackay_model_pkg::*;

  // ===========================================================================
  // Clocks and ports
  // ===========================================================================

  localparam real HCLK_NS        = 20.0;
  localparam real HCLK_FIRST     = 3.0;
  localparam int  MAX_CANDIDATES = 16;

  real  clk_ns = 10.0;
  logic clk    = 1'b0;
  logic hclk   = 1'b0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      clk_ns = period;
    forever begin
      #(clk_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(HCLK_FIRST);
    hclk = 1'b1;
    forever begin
      #(HCLK_NS / 2.0);
      hclk = ~hclk;
    end
  end

  logic        rst_n         = 1'b1;
  logic        ahb_hresetn   = 1'b1;
  logic        rx_tvalid     = 1'b0;
  logic [31:0] rx_tdata      = '0;
  logic [1:0]  rx_tuser      = '0;
  logic        tg_pri_strobe = 1'b0;
  logic        tg_tx_blank   = 1'b0;
  wire         rc_tvalid;
  wire  [31:0] rc_tdata;
  wire         rc_tuser;
  wire         rc_tlast;
  logic        ahb_hsel      = 1'b0;
  logic [9:0]  ahb_haddr     = '0;
  logic [1:0]  ahb_htrans    = '0;
  logic        ahb_hwrite    = 1'b0;
  logic [2:0]  ahb_hsize     = 3'd2;
  logic [31:0] ahb_hwdata    = '0;
  wire         ahb_hready;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  logic        scan_en       = 1'b0;
  logic        scan_mode     = 1'b0;
  logic [7:0]  scan_in       = '0;
  wire  [7:0]  scan_out;

  // Bus ready: from a second slave during its data phase, else from the design
  logic other_active = 1'b0;
  logic other_ready  = 1'b1;
  assign ahb_hready = other_active ? other_ready : ahb_hreadyout;

  `MACKAY_DUT dut (.*);

  // ===========================================================================
  // Verdict
  // ===========================================================================

  string test_name;
  int    errors  = 0;
  bit    verbose = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("%0.1f ns: ERROR %s", $realtime, text);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // Watchdog, set by each test
  real watchdog_ns = 2.0e6;

  initial begin
    #1;
    while ($realtime < watchdog_ns)
      #(1000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  // ===========================================================================
  // Candidate models
  // ===========================================================================

  // A single model follows the design. Where the specification allows more
  // than one outcome, the model splits into candidates, and every check drops
  // those that disagree with the design. The check fails when none agrees.
  mackay_model candidates [$];

  function automatic void adopt(ref mackay_model twins [$]);
    foreach (twins[i])
      candidates.push_back(twins[i]);
    if (verbose && twins.size() > 0)
      $display("%0.1f ns: %0d outcomes open", $realtime, candidates.size());
    if (candidates.size() > MAX_CANDIDATES) begin
      fail("more open outcomes than the testbench follows");
      while (candidates.size() > MAX_CANDIDATES)
        void'(candidates.pop_back());
    end
  endfunction

  // Keeps the candidates whose flag is set, or fails and keeps all
  function automatic bit prune(bit keep [$], string text);
    mackay_model kept [$];
    foreach (keep[i])
      if (keep[i])
        kept.push_back(candidates[i]);
    if (kept.size() == 0) begin
      fail(text);
      return 0;
    end
    if (verbose && kept.size() != candidates.size())
      $display("%0.1f ns: %0d of %0d outcomes remain", $realtime, kept.size(), candidates.size());
    candidates = kept;
    return 1;
  endfunction

  // A candidate whose withdrawn commit was never applied has become its twin
  function automatic void drop_retired();
    mackay_model kept [$];
    foreach (candidates[i])
      if (!candidates[i].retired)
        kept.push_back(candidates[i]);
    if (kept.size() > 0 && kept.size() != candidates.size()) begin
      if (verbose)
        $display("%0.1f ns: withdrawn commit not applied, %0d outcomes remain", $realtime, kept.size());
      candidates = kept;
    end
  endfunction

  function automatic void check_bench_errors();
    foreach (candidates[i])
      if (candidates[i].bench_error != "") begin
        fail({"testbench drove a case the model cannot judge: ", candidates[i].bench_error});
        candidates[i].bench_error = "";
      end
  endfunction

  function automatic mackay_model model();
    return candidates[0];
  endfunction

  // ===========================================================================
  // Receiver and timing generator
  // ===========================================================================

  typedef struct {
    longint      edge_index;
    bit          valid;
    logic [31:0] data;
    logic [1:0]  user;
    bit          strobe;
    bit          blank;
  } rx_input_t;

  typedef enum int { TRAFFIC_NONE, TRAFFIC_FULL, TRAFFIC_SPARSE, TRAFFIC_RANDOM, TRAFFIC_SINGLE,
                     TRAFFIC_PLANNED } traffic_t;
  typedef enum int { DATA_RANDOM, DATA_EXTREME } data_t;

  longint    edge_index = 0;
  rx_input_t script [$];

  // Traffic settings
  traffic_t  traffic        = TRAFFIC_NONE;
  data_t     data_mode      = DATA_RANDOM;
  int        traffic_beam   = 0;
  int        traffic_every  = 4;
  int        sample_percent = 100;
  int        blank_percent  = 0;
  int        blank_from     = 0;
  int        blank_to       = 0;
  bit        quiet_bus      = 0;
  int        round_robin    = 0;

  // Strobe plan: a strobe when pri_position reaches pri_target
  int        pri_target     = 0;
  int        pri_default    = 0;
  int        pri_plan [$];
  int        pri_position   = 0;
  int        strobes_sent   = 0;
  int        strobes_held   = 0;
  event      strobe_sent;

  // Planned PRIs: samples per beam and blanked bins, one entry per strobe
  typedef struct {
    int               limit [BEAMS];
    logic [BEAMS-1:0] blank [256];
  } planned_pri_t;

  planned_pri_t planned [$];
  planned_pri_t planned_now;
  int           planned_offset [BEAMS];
  int           planned_sent [BEAMS];

  function automatic void plan_pri(int length, int limit0, int limit1, int limit2, int limit3);
    planned_pri_t p;
    p.limit = '{limit0, limit1, limit2, limit3};
    foreach (p.blank[k])
      p.blank[k] = '0;
    planned.push_back(p);
    pri_plan.push_back(length);
  endfunction

  // Blanks the samples of the given beams that land in bins first to last
  function automatic void plan_blank(logic [BEAMS-1:0] beams, int first, int last);
    planned_pri_t p;
    p = planned.pop_back();
    for (int k = first; k <= last; k++)
      p.blank[k] |= beams;
    planned.push_back(p);
  endfunction

  function automatic void next_planned_pri();
    if (planned.size() > 0)
      planned_now = planned.pop_front();
    else
      planned_now.limit = '{0, 0, 0, 0};
    foreach (planned_sent[b])
      planned_sent[b] = 0;
  endfunction

  function automatic int pick_extreme();
    case ($urandom_range(0, 9))
      0: return -32768;
      1: return -32767;
      2: return 32767;
      3: return 32766;
      4: return -1;
      5: return 0;
      6: return 1;
      7: return 16384;
      default: return int'($signed(16'($urandom)));
    endcase
  endfunction

  function automatic logic [31:0] sample_value();
    int i;
    int q;
    case (data_mode)
      DATA_EXTREME: begin
        i = pick_extreme();
        q = pick_extreme();
        return {q[15:0], i[15:0]};
      end
      default: return $urandom;
    endcase
  endfunction

  function automatic bit strobe_held_off(real edge_time);
    foreach (candidates[i])
      if (candidates[i].strobe_uncertain(edge_time, 1'b1))
        return 1;
    return 0;
  endfunction

  function automatic rx_input_t next_input(real edge_time);
    rx_input_t in;
    bit        want;
    in.edge_index = edge_index + 1;
    in.valid  = 0;
    in.data   = quiet_bus ? rx_tdata : $urandom;
    in.user   = quiet_bus ? rx_tuser : 2'($urandom);
    in.blank  = 0;

    // Strobe, held back for a cycle while a commit may or may not be taken
    pri_position++;
    want = pri_target > 0 && pri_position >= pri_target;
    if (want && strobe_held_off(edge_time)) begin
      want = 0;
      strobes_held++;
    end
    in.strobe = want;
    if (want) begin
      pri_position = 0;
      pri_target   = pri_plan.size() > 0 ? pri_plan.pop_front() : pri_default;
      if (traffic == TRAFFIC_PLANNED)
        next_planned_pri();
    end

    // Sample
    case (traffic)
      TRAFFIC_FULL: begin
        in.valid = 1;
        in.user  = 2'(round_robin);
        round_robin = (round_robin + 1) % BEAMS;
      end
      TRAFFIC_SPARSE: begin
        round_robin++;
        if (round_robin >= traffic_every) begin
          round_robin = 0;
          in.valid = 1;
          in.user  = 2'(traffic_beam);
        end
      end
      TRAFFIC_RANDOM: begin
        if ($urandom_range(0, 99) < sample_percent) begin
          in.valid = 1;
          in.user  = 2'($urandom_range(0, BEAMS - 1));
        end
      end
      TRAFFIC_SINGLE: begin
        in.valid = 1;
        in.user  = 2'(traffic_beam);
      end
      TRAFFIC_PLANNED: begin
        int b;
        b = round_robin;
        round_robin = (round_robin + 1) % BEAMS;
        if (planned_sent[b] < planned_now.limit[b]) begin
          in.valid = 1;
          in.user  = 2'(b);
          in.blank = planned_now.blank[planned_offset[b] + planned_sent[b]][b];
          planned_sent[b]++;
        end else begin
          in.blank = 1'($urandom);
        end
      end
      default: ;
    endcase
    if (in.valid)
      in.data = sample_value();

    // Transmit blanking
    if (pri_position >= blank_from && pri_position < blank_to)
      in.blank = 1;
    if (blank_percent > 0 && $urandom_range(0, 99) < blank_percent)
      in.blank = 1;
    return in;
  endfunction

  task automatic drive_inputs();
    rx_input_t in;
    real       edge_time;
    edge_time = $realtime + clk_ns / 2.0;
    while (script.size() > 0 && script[0].edge_index <= edge_index) begin
      fail("scripted input came too late");
      void'(script.pop_front());
    end
    if (script.size() > 0 && script[0].edge_index == edge_index + 1) begin
      in = script.pop_front();
      pri_position++;
      if (in.strobe) begin
        pri_position = 0;
        if (pri_plan.size() > 0)
          pri_target = pri_plan.pop_front();
        else if (pri_default > 0)
          pri_target = pri_default;
      end
    end else begin
      in = next_input(edge_time);
    end
    if (in.strobe) begin
      strobes_sent++;
      if (verbose)
        $display("%0.1f ns: strobe at edge %0d", $realtime, edge_index + 1);
      -> strobe_sent;
    end
    rx_tvalid     = in.valid;
    rx_tdata      = in.data;
    rx_tuser      = in.user;
    tg_pri_strobe = in.strobe;
    tg_tx_blank   = in.blank;
  endtask

  task automatic start_strobes(int period, int first = 1);
    pri_default  = period;
    pri_target   = first;
    pri_position = 0;
  endtask

  task automatic stop_strobes();
    pri_target  = 0;
    pri_default = 0;
    pri_plan.delete();
  endtask

  task automatic wait_strobes(int count);
    repeat (count)
      @(strobe_sent);
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  // ===========================================================================
  // Compute-domain model and output check
  // ===========================================================================

  longint closing_strobes [$];
  int     latency_min       = 1 << 30;
  int     latency_max       = -1;
  int     lines_seen        = 0;
  bit     previous_open     = 0;
  longint line_start_edge   = 0;
  int     line_beats        = 0;
  int     bins_rate_min     = 1 << 30;
  longint beats_checked     = 0;
  real    reset_fall_time   = -1.0;

  // Bins on the port while only the defaults can be in force
  bit     watch_uncovered   = 0;
  int     uncovered_bins    = 0;
  int     covered_bins      = 0;

  // Lines of every bin, whole or cut, and whether the next strobe came first
  int     whole_full_lines  = 0;
  int     full_lines_across = 0;
  int     late_cut_lines    = 0;
  bit     only_whole_lines  = 0;

  // ===========================================================================
  // Cases of gap bins, counted on the beats that the model expects
  // ===========================================================================

  localparam int CASE_MARKER_1              = 0;
  localparam int CASE_MARKER_2              = 1;
  localparam int CASE_MARKER_3              = 2;
  localparam int CASE_MARKER_4              = 3;
  localparam int CASE_PAIR_PASSED           = 4;
  localparam int CASE_PAIR_MERGED           = 5;
  localparam int CASE_UNCOVERED             = 6;
  localparam int CASE_MARKER_FIRST          = 7;
  localparam int CASE_MARKER_LAST           = 8;
  localparam int CASE_UNCOVERED_FIRST       = 9;
  localparam int CASE_UNCOVERED_LAST        = 10;
  localparam int CASE_MARKER_CUT            = 11;
  localparam int CASE_MARKER_CUT_LAST       = 12;
  localparam int CASE_UNCOVERED_CUT         = 13;
  localparam int CASE_MARKER_AFTER_MERGED   = 14;
  localparam int CASE_MARKER_AFTER_ZERO     = 15;
  localparam int CASE_MERGED_AFTER_MARKER   = 16;
  localparam int CASE_ZERO_AFTER_MARKER     = 17;
  localparam int CASE_MARKER_THEN_IDLE_ZERO = 18;
  localparam int CASE_MARKER_THEN_NEXT_ZERO = 19;
  localparam int CASES                      = 20;

  string case_names [CASES] = '{
    "marker, 1 beam present",
    "marker, 2 beams present",
    "marker, 3 beams present",
    "marker, 4 beams present",
    "blanked pair, single usable beam passed",
    "blanked pair, usable pair merged",
    "zero, no beam present",
    "marker on the first bin of a line",
    "marker on the last bin of a whole line",
    "zero on the first bin of a line",
    "zero on the last bin of a whole line",
    "marker in a cut line",
    "marker on the last bin of a cut line",
    "zero in a cut line",
    "marker after a merged bin",
    "marker after a zero bin",
    "merged bin after a marker",
    "zero bin after a marker",
    "marker ending a line, idle, zero opening the next",
    "marker ending a line, zero opening the next at once"
  };

  bit count_blank_cases = 0;
  int case_bins [CASES];
  int previous_kind     = 0;
  bit previous_last     = 0;
  bit marker_ended_line = 0;
  int line_markers      = 0;
  int line_zeros        = 0;

  // Kinds of beat: 0 none, 1 merged, 2 zero gap, 3 marker
  function automatic void count_blank_case(mackay_compute comp);
    beat_t            b;
    logic [BEAMS-1:0] usable;
    int               kind;
    int               present;
    bit               first;
    bit               blank_pair;
    bit               usable_pair;

    b = comp.beat;
    if (!b.valid) begin
      previous_kind = 0;
      previous_last = 0;
      return;
    end
    kind    = !b.gap ? 1 : (b.data == BLANK_WORD) ? 3 : 2;
    present = $countones(comp.beat_present);
    first   = previous_kind == 0 || previous_last;
    if (first) begin
      line_markers = 0;
      line_zeros   = 0;
    end

    // Bins by presence and blanking
    if (kind == 3) begin
      case_bins[CASE_MARKER_1 + present - 1]++;
      line_markers++;
    end else if (kind == 2) begin
      case_bins[CASE_UNCOVERED]++;
      line_zeros++;
    end
    usable      = comp.beat_present & ~comp.beat_blanked;
    blank_pair  = 0;
    usable_pair = 0;
    for (int k = 0; k < BEAMS - 1; k++) begin
      if (comp.beat_blanked[k] && comp.beat_blanked[k+1])
        blank_pair = 1;
      if (usable[k] && usable[k+1])
        usable_pair = 1;
    end
    if (blank_pair && usable != '0)
      case_bins[usable_pair ? CASE_PAIR_MERGED : CASE_PAIR_PASSED]++;

    // Neighbours on the port, across a line boundary too
    if (previous_kind == 1 && kind == 3)
      case_bins[CASE_MARKER_AFTER_MERGED]++;
    if (previous_kind == 2 && kind == 3)
      case_bins[CASE_MARKER_AFTER_ZERO]++;
    if (previous_kind == 3 && kind == 1)
      case_bins[CASE_MERGED_AFTER_MARKER]++;
    if (previous_kind == 3 && kind == 2)
      case_bins[CASE_ZERO_AFTER_MARKER]++;

    // First and last bins of a line
    if (first) begin
      if (kind == 3)
        case_bins[CASE_MARKER_FIRST]++;
      if (kind == 2)
        case_bins[CASE_UNCOVERED_FIRST]++;
      if (marker_ended_line && kind == 2)
        case_bins[previous_last ? CASE_MARKER_THEN_NEXT_ZERO : CASE_MARKER_THEN_IDLE_ZERO]++;
      marker_ended_line = 0;
    end
    if (b.last) begin
      if (kind == 3 && !comp.beat_cut)
        case_bins[CASE_MARKER_LAST]++;
      if (kind == 2 && !comp.beat_cut)
        case_bins[CASE_UNCOVERED_LAST]++;
      if (comp.beat_cut) begin
        case_bins[CASE_MARKER_CUT] += line_markers;
        case_bins[CASE_UNCOVERED_CUT] += line_zeros;
        if (kind == 3)
          case_bins[CASE_MARKER_CUT_LAST]++;
      end
      marker_ended_line = (kind == 3);
    end
    previous_kind = kind;
    previous_last = b.last;
  endfunction

  always @(posedge clk) begin
    mackay_model twins [$];
    twins.delete();
    edge_index++;
    foreach (candidates[i])
      candidates[i].clock($realtime, rx_tvalid, rx_tdata, rx_tuser, tg_pri_strobe, tg_tx_blank, twins);
    adopt(twins);
    drop_retired();
    if (candidates.size() > 0) begin
      if (model().comp.strobe_closed_pri)
        closing_strobes.push_back(edge_index);
      check_bench_errors();
    end
  end

  function automatic string beat_text(beat_t b);
    return $sformatf("valid %0b gap %0b last %0b I %0d Q %0d", b.valid, b.gap, b.last,
                     $signed(b.data[15:0]), $signed(b.data[31:16]));
  endfunction

  task automatic check_outputs();
    beat_t got;
    bit    keep [$];
    got.valid = rc_tvalid;
    got.gap   = rc_tuser;
    got.last  = rc_tlast;
    got.data  = rc_tdata;
    if (candidates.size() == 0)
      return;

    // rst_n falling in this very time step: the port may show either side
    if (reset_fall_time == $realtime) begin
      previous_open = 0;
      return;
    end
    foreach (candidates[i])
      keep.push_back(candidates[i].comp.beat === got);
    void'(prune(keep, $sformatf("range-compression port at edge %0d: got %s, expected %s",
                                edge_index + 1, beat_text(got), beat_text(model().comp.beat))));
    beats_checked++;
    if (count_blank_cases)
      count_blank_case(model().comp);
    if (watch_uncovered && got.valid) begin
      if (got.gap && got.data == '0)
        uncovered_bins++;
      else
        covered_bins++;
    end

    // Strobe to first bin, measured on the port
    if (got.valid && !previous_open) begin
      if (closing_strobes.size() == 0)
        fail($sformatf("line starts at edge %0d without a strobe that closes a PRI", edge_index + 1));
      else begin
        int latency;
        latency = int'(edge_index + 1 - closing_strobes.pop_front());
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
        if (latency != 12)
          fail($sformatf("strobe to first bin %0d cycles, not 12", latency));
      end
      lines_seen++;
      line_start_edge = edge_index;
      line_beats      = 0;
    end
    if (got.valid) begin
      line_beats++;
      if (got.last && verbose)
        $display("%0.1f ns: line of %0d bins from edge %0d", $realtime, line_beats, line_start_edge + 1);
      if (got.last) begin
        int rate;
        rate = int'((1000 * longint'(line_beats)) / (edge_index - line_start_edge + 1));
        if (line_beats >= 32 && rate < bins_rate_min)
          bins_rate_min = rate;
        if (line_beats == BINS && !model().comp.beat_cut) begin
          whole_full_lines++;
          if (closing_strobes.size() > 0)
            full_lines_across++;
        end
        if (model().comp.beat_cut && line_beats > BINS / 2)
          late_cut_lines++;
      end
    end
    previous_open = got.valid && !got.last;
  endtask

  always @(negedge clk) begin
    check_outputs();
    drive_inputs();
  end

  // ===========================================================================
  // AHB-Lite master
  // ===========================================================================

  typedef enum int { OP_WRITE, OP_READ, OP_IDLE, OP_BUSY, OP_OTHER } op_kind_t;

  typedef struct {
    op_kind_t    kind;
    logic [9:0]  address;
    logic [31:0] wdata;
    logic [2:0]  size;
    bit          selected;
    bit          sequential;
    int          wait_states;
    int          id;
  } ahb_op_t;

  ahb_op_t     ahb_queue [$];
  int          ahb_next_id = 1;
  bit          op_done [int];
  bit          op_error [int];
  bit          op_aborted [int];
  logic [31:0] op_rdata [int];
  real         op_address_time [int];
  event        op_completed;
  event        op_address_taken;
  int          ahb_in_flight = 0;

  // Bus samples taken just before each rising hclk edge
  logic        seen_hready     = 1'b1;
  logic        seen_hresp      = 1'b0;
  logic [31:0] seen_hrdata     = '0;

  // A read returns what was held after the edge of its address phase, so
  // ahb_hrdata must hold still until the edge that ends the data phase
  real         read_phase_from = 0.0;
  real         read_phase_to   = 0.0;

  always @(ahb_hrdata)
    if ($realtime > read_phase_from && $realtime < read_phase_to)
      fail($sformatf("ahb_hrdata changed to %s inside the data phase of a read from %0.1f ns",
                     hex(ahb_hrdata), read_phase_from));

  function automatic bit is_commit(ahb_op_t op);
    return op.kind == OP_WRITE && op.selected && {op.address[9:2], 2'b00} == ADDR_COMMIT;
  endfunction

  function automatic int post(ahb_op_t op);
    op.id = ahb_next_id++;
    ahb_queue.push_back(op);
    ahb_in_flight++;
    return op.id;
  endfunction

  function automatic ahb_op_t make_op(op_kind_t kind, logic [9:0] address, logic [31:0] wdata = '0);
    ahb_op_t op;
    op.kind        = kind;
    op.address     = address;
    op.wdata       = wdata;
    op.size        = 3'($urandom_range(0, 2));
    op.address[1:0] = 2'($urandom);
    op.selected    = (kind != OP_OTHER);
    op.sequential  = 0;
    op.wait_states = 0;
    op.id          = 0;
    return op;
  endfunction

  function automatic void close_op(ahb_op_t op, bit aborted, bit error, logic [31:0] rdata);
    op_done[op.id]     = 1;
    op_aborted[op.id]  = aborted;
    op_error[op.id]    = error;
    op_rdata[op.id]    = rdata;
    ahb_in_flight--;
  endfunction

  function automatic string hex(longint value);
    return $sformatf("0x%08h", value[31:0]);
  endfunction

  // End of a data phase of the design, with the bus samples of that edge
  function automatic void finish_data_phase(ahb_op_t op, real address_time, bit error);
    bit     keep [$];
    longint allowed [$];
    string  text;
    logic [31:0] rdata;
    rdata = seen_hrdata;

    if (op.kind == OP_WRITE && is_commit(op)) begin
      foreach (candidates[i])
        keep.push_back(candidates[i].commit_end($realtime, error) == 0);
      void'(prune(keep, $sformatf("commit got %s, which the model does not allow here",
                                  error ? "ERROR" : "OKAY")));
      if (verbose)
        $display("%0.1f ns: commit %s, %0d outcomes", $realtime, error ? "ERROR" : "OKAY", candidates.size());
      check_bench_errors();
    end else if (error) begin
      fail($sformatf("ERROR response to %s at %s", op.kind.name(), hex(op.address)));
    end else if (op.kind == OP_WRITE) begin
      foreach (candidates[i])
        candidates[i].write(op.address, op.wdata);
    end else if (op.kind == OP_READ) begin
      text = "";
      foreach (candidates[i]) begin
        bit match;
        candidates[i].read_allowed(op.address, address_time, allowed);
        match = 0;
        foreach (allowed[j])
          if (allowed[j] == longint'(rdata))
            match = 1;
        keep.push_back(match);
        if (i == 0) begin
          text = "";
          foreach (allowed[j])
            text = {text, " ", hex(allowed[j])};
        end
      end
      if (prune(keep, $sformatf("read of %s returned %s, allowed:%s", hex(op.address), hex(rdata), text)))
        foreach (candidates[i])
          candidates[i].read_observed(op.address, address_time, longint'(rdata));
    end
    close_op(op, 0, error, rdata);
    -> op_completed;
  endfunction

  task automatic drive_address(ahb_op_t op, bit valid);
    if (!valid || !ahb_hresetn) begin
      ahb_hsel   = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
      ahb_haddr  = 10'($urandom);
      ahb_hsize  = 3'd2;
      return;
    end
    ahb_haddr  = op.address;
    ahb_hsize  = op.size;
    ahb_hsel   = op.selected;
    ahb_hwrite = (op.kind == OP_WRITE) || (op.kind == OP_OTHER && op.wdata[0]);
    case (op.kind)
      OP_IDLE: ahb_htrans = 2'b00;
      OP_BUSY: ahb_htrans = 2'b01;
      default: ahb_htrans = op.sequential ? 2'b11 : 2'b10;
    endcase
    if (op.kind == OP_IDLE || op.kind == OP_BUSY)
      ahb_hwrite = op.wdata[0];
  endtask

  initial begin : ahb_master
    ahb_op_t address_op;
    ahb_op_t data_op;
    bit      address_valid;
    bit      data_valid;
    bit      error_first;
    real     data_address_time;
    int      other_left;

    address_valid     = 0;
    data_valid        = 0;
    error_first       = 0;
    data_address_time = 0.0;
    other_left        = 0;
    forever begin
      @(posedge hclk);

      // Edge: complete the data phase and move the address phase on
      read_phase_to = $realtime;
      if (!ahb_hresetn) begin
        if (data_valid)
          close_op(data_op, 1, 0, '0);
        if (address_valid)
          close_op(address_op, 1, 0, '0);
        data_valid    = 0;
        address_valid = 0;
        error_first   = 0;
        -> op_completed;
      end else if (seen_hready) begin
        if (data_valid) begin
          if (data_op.kind == OP_OTHER)
            close_op(data_op, 0, 0, seen_hrdata);
          else if (data_op.selected) begin
            bit error;
            error = 0;
            if (error_first) begin
              if (!seen_hresp)
                fail("second cycle of an ERROR response without HRESP");
              error = 1;
            end else if (seen_hresp)
              fail("ERROR response without its first cycle");
            if (data_op.kind == OP_IDLE || data_op.kind == OP_BUSY) begin
              if (error)
                fail($sformatf("ERROR response to %s", data_op.kind.name()));
              close_op(data_op, 0, error, seen_hrdata);
            end else
              finish_data_phase(data_op, data_address_time, error);
          end else
            close_op(data_op, 0, 0, seen_hrdata);
          -> op_completed;
        end
        data_valid  = 0;
        error_first = 0;
        if (address_valid) begin
          data_op           = address_op;
          data_valid        = 1;
          data_address_time = $realtime;
          other_left        = data_op.wait_states;
          op_address_time[data_op.id] = $realtime;
          if (data_op.kind == OP_READ && data_op.selected) begin
            read_phase_from = $realtime;
            read_phase_to   = $realtime + HCLK_NS;
          end
          if (is_commit(data_op))
            foreach (candidates[i])
              candidates[i].commit_address($realtime);
          -> op_address_taken;
        end
        address_valid = 0;
      end else begin
        // Data phase held low by the second slave or by the first ERROR cycle
        if (data_valid && data_op.kind == OP_OTHER) begin
          if (other_left > 0)
            other_left--;
        end else if (data_valid && data_op.selected) begin
          if (seen_hresp && !error_first)
            error_first = 1;
          else
            fail($sformatf("wait state from the design on %s at %s", data_op.kind.name(), hex(data_op.address)));
        end else
          fail("HREADY low with no data phase in progress");
      end

      // After the edge: drive the next address phase and the write data
      #0.5;
      if (!address_valid && ahb_queue.size() > 0 && ahb_hresetn) begin
        address_op    = ahb_queue.pop_front();
        address_valid = 1;
      end
      drive_address(address_op, address_valid);
      if (data_valid && (data_op.kind == OP_WRITE || data_op.kind == OP_OTHER))
        ahb_hwdata = data_op.wdata;
      other_active = data_valid && data_op.kind == OP_OTHER;
      other_ready  = !(data_valid && data_op.kind == OP_OTHER && other_left > 0);

      // Samples just before the next edge
      #(HCLK_NS - 1.0);
      seen_hready    = ahb_hready;
      seen_hresp     = ahb_hresp;
      seen_hrdata    = ahb_hrdata;
      if (!ahb_hresetn) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'h0)
          fail($sformatf("AHB outputs in fabric reset: HREADYOUT %b HRESP %b HRDATA %h",
                         ahb_hreadyout, ahb_hresp, ahb_hrdata));
        seen_hready = 1'b1;
      end
    end
  end

  // Blocking transfers
  task automatic ahb_run(ahb_op_t op, output bit error, output logic [31:0] rdata);
    int id;
    id = post(op);
    while (!op_done.exists(id))
      @(op_completed);
    error = op_error[id];
    rdata = op_rdata[id];
    if (op_aborted[id])
      error = 1;
  endtask

  task automatic ahb_write(logic [9:0] address, logic [31:0] data);
    bit          error;
    logic [31:0] rdata;
    ahb_run(make_op(OP_WRITE, address, data), error, rdata);
  endtask

  task automatic ahb_read(logic [9:0] address, output logic [31:0] data);
    bit error;
    ahb_run(make_op(OP_READ, address), error, data);
  endtask

  task automatic ahb_check_read(logic [9:0] address);
    logic [31:0] data;
    ahb_read(address, data);
  endtask

  task automatic ahb_commit(output bit error);
    logic [31:0] rdata;
    ahb_run(make_op(OP_WRITE, ADDR_COMMIT, $urandom), error, rdata);
  endtask

  task automatic ahb_drain();
    while (ahb_in_flight > 0)
      @(op_completed);
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic compute_reset_assert();
    rst_n = 1'b0;
    reset_fall_time = $realtime;
    if (verbose)
      $display("%0.1f ns: rst_n low after edge %0d", $realtime, edge_index);
    foreach (candidates[i])
      candidates[i].rst_fall($realtime);
    closing_strobes.delete();
    check_bench_errors();
  endtask

  // Returns the edge index of E0, the first clk edge after the release
  task automatic compute_reset_release(output longint first_edge);
    rst_n = 1'b1;
    if (verbose)
      $display("%0.1f ns: rst_n high after edge %0d", $realtime, edge_index);
    foreach (candidates[i])
      candidates[i].rst_rise($realtime);
    first_edge = edge_index + 1;
  endtask

  task automatic set_scan_mode(bit on);
    scan_mode = on;
    foreach (candidates[i])
      candidates[i].set_scan_mode(on);
  endtask

  task automatic fabric_reset_assert();
    mackay_model twins [$];
    read_phase_to = $realtime;
    ahb_hresetn   = 1'b0;
    foreach (candidates[i])
      candidates[i].hreset($realtime, twins);
    adopt(twins);
    while (ahb_queue.size() > 0)
      close_op(ahb_queue.pop_front(), 1, 0, '0);
    -> op_completed;
  endtask

  // Released in step with hclk, shortly after a rising edge
  task automatic fabric_reset_release();
    @(posedge hclk);
    #0.25;
    ahb_hresetn = 1'b1;
    foreach (candidates[i])
      candidates[i].hreset_rise($realtime);
  endtask

  // ===========================================================================
  // Configuration tasks
  // ===========================================================================

  function automatic cfg_t empty_cfg();
    return default_cfg();
  endfunction

  function automatic void set_beam(ref cfg_t c, input int beam, input int start, input int length,
                                   input int offset, input int step);
    c.beam[beam].window_start  = 16'(start);
    c.beam[beam].window_length = LENGTH_WIDTH'(length);
    c.beam[beam].range_offset  = BIN_WIDTH'(offset);
    c.beam[beam].xfade_step    = (beam < BEAMS - 1) ? 16'(step) : 16'h0;
  endfunction

  // Small random taps around a centre tap, with unity gain
  function automatic void set_fd_taps(ref cfg_t c, input int beam);
    int taps [TAPS];
    int sum;
    sum = 0;
    for (int t = 0; t < TAPS; t++) begin
      taps[t] = $urandom_range(0, 300) - 100;
      sum += taps[t];
    end
    taps[TAPS/2 - 1] += 1024 - sum;
    for (int t = 0; t < TAPS; t++)
      c.beam[beam].coef[t] = 12'(taps[t]);
  endfunction

  function automatic void set_random_taps(ref cfg_t c, input int beam);
    for (int t = 0; t < TAPS; t++)
      c.beam[beam].coef[t] = 12'($urandom);
  endfunction

  function automatic void set_taps(ref cfg_t c, input int beam, input int value, input int tap);
    for (int t = 0; t < TAPS; t++)
      c.beam[beam].coef[t] = (t == tap) ? 12'(value) : 12'h0;
  endfunction

  // Every staging register, pipelined
  task automatic write_cfg(cfg_t c);
    ahb_op_t op;
    void'(post(make_op(OP_WRITE, ADDR_CONTROL, 32'(c.beam_enable))));
    void'(post(make_op(OP_WRITE, ADDR_LINE_LAST, 32'(c.line_last))));
    for (int b = 0; b < BEAMS; b++) begin
      void'(post(make_op(OP_WRITE, beam_reg(b, 'h00), 32'(c.beam[b].window_start))));
      void'(post(make_op(OP_WRITE, beam_reg(b, 'h04), 32'(c.beam[b].window_length))));
      void'(post(make_op(OP_WRITE, beam_reg(b, 'h08), 32'(c.beam[b].range_offset))));
      void'(post(make_op(OP_WRITE, beam_reg(b, 'h0C), 32'(c.beam[b].xfade_step))));
      for (int t = 0; t < TAPS; t++) begin
        op = make_op(OP_WRITE, beam_reg(b, 'h10 + 4 * t), {20'($urandom), c.beam[b].coef[t]});
        op.sequential = 1;
        void'(post(op));
      end
    end
    ahb_drain();
  endtask

  // Polls STATUS until a commit would be taken
  task automatic wait_commit_ready(int limit = 100);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      ahb_read(ADDR_STATUS, status);
      if (status[0])
        return;
      repeat (2)
        @(posedge hclk);
    end
    fail("COMMIT_READY did not return");
  endtask

  task automatic commit_cfg(cfg_t c, output bit error);
    wait_commit_ready();
    write_cfg(c);
    ahb_commit(error);
  endtask

  task automatic apply_cfg(cfg_t c);
    bit error;
    commit_cfg(c, error);
    if (error)
      fail("commit of a new configuration refused");
  endtask

  // Reads every counter and STATUS
  task automatic read_status_counters();
    ahb_check_read(ADDR_STATUS);
    ahb_check_read(ADDR_DROPPED);
    ahb_check_read(ADDR_IGNORED);
    ahb_check_read(ADDR_CUT);
    ahb_check_read(ADDR_APPLIED);
    ahb_check_read(ADDR_ABANDONED);
  endtask

  // Waits for every line to leave the port
  task automatic wait_lines_done();
    int guard;
    guard = 0;
    forever begin
      @(negedge clk);
      if (!model().comp.line_live[0] && !model().comp.line_live[1] && closing_strobes.size() == 0)
        break;
      if (++guard > 200000) begin
        fail("lines did not finish");
        break;
      end
    end
    wait_cycles(4);
  endtask

  // Drain, settle and read the counters
  task automatic settle(bit read_back);
    stop_strobes();
    wait_lines_done();
    traffic = TRAFFIC_NONE;
    if (read_back) begin
      wait_cycles(80);
      read_status_counters();
    end
    if (candidates.size() > 1)
      fail($sformatf("%0d outcomes still open at the end", candidates.size()));
  endtask

  // Counts at the end of the steps of release 2.0, in a run that goes on
  // with steps of its own
  bit     reference_marked = 0;
  int     reference_lines;
  longint reference_beats;
  int     reference_strobes;
  int     reference_held;

  task automatic end_reference_steps(bit read_back = 1);
    settle(read_back);
    reference_marked  = 1;
    reference_lines   = lines_seen;
    reference_beats   = beats_checked;
    reference_strobes = strobes_sent;
    reference_held    = strobes_held;
  endtask

  // Common end of a run: drain, settle, read the counters, report
  task automatic end_run(bit read_back = 1);
    settle(read_back);
    if (only_whole_lines && whole_full_lines != lines_seen)
      fail($sformatf("%0d of %0d lines had all %0d bins", whole_full_lines, lines_seen, BINS));
    if (reference_marked)
      $display("steps of release 2.0: lines %0d, beats checked %0d, strobes %0d (held back %0d)",
               reference_lines, reference_beats, reference_strobes, reference_held);
    if (lines_seen > 0) begin
      $display("lines %0d, strobe to first bin min %0d max %0d cycles", lines_seen, latency_min, latency_max);
      $display("FIGURE strobe_to_bin_cycles %0d", latency_max);
    end
    $display("beats checked %0d, strobes %0d (held back %0d)", beats_checked, strobes_sent, strobes_held);
    finish_run();
  endtask

  // Sizes of the package that the model and the steps build on. Bins and
  // lengths are held in whole fields, and a window may cover every bin.
  function automatic void check_sizes();
    cfg_t c;
    c = empty_cfg();
    if (BINS != 2 * WORDS || BINS != 1 << BIN_WIDTH)
      fail($sformatf("package sizes disagree: %0d bins, %0d words, %0d-bit bins", BINS, WORDS, BIN_WIDTH));
    if (LENGTH_WIDTH > 16 || (1 << LENGTH_WIDTH) <= BINS)
      fail($sformatf("a %0d-bit window length cannot cover %0d bins", LENGTH_WIDTH, BINS));
    if ($bits(c.line_last) != BIN_WIDTH || $bits(c.beam[0].range_offset) != BIN_WIDTH
        || $bits(c.beam[0].window_length) != LENGTH_WIDTH)
      fail("configuration fields of the package differ from its widths");
    if (int'(LINE_LAST_DEFAULT) != BINS - 1)
      fail($sformatf("LINE_LAST resets to %0d, not to a line of %0d bins", LINE_LAST_DEFAULT, BINS));
  endfunction

  // Reset of both domains at the start
  task automatic start_bench();
    longint first_edge;
    mackay_model first;
    check_sizes();
    rst_n       = 1'b0;
    ahb_hresetn = 1'b0;
    first = new(clk_ns, HCLK_NS, HCLK_FIRST);
    candidates.push_back(first);
    repeat (4)
      @(posedge hclk);
    fabric_reset_release();
    @(negedge clk);
    #1;
    compute_reset_release(first_edge);
    wait_cycles(4);
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  task automatic set_watchdog(longint cycles);
    watchdog_ns = $realtime + real'(cycles) * clk_ns;
  endtask

  // Applies one configuration per PRI, each committed just after a strobe
  task automatic commit_each_pri(ref cfg_t plan [$]);
    while (plan.size() > 0) begin
      wait_strobes(1);
      apply_cfg(plan.pop_front());
    end
  endtask

  // ---------------------------------------------------------------------------
  // Full load: four overlapping windows, one sample per cycle, lines streaming
  // ---------------------------------------------------------------------------

  // The PRI is 52 cycles longer than a line, and neighbouring windows
  // overlap by 25 bins
  task automatic test_workload();
    cfg_t   c;
    int     pri;
    longint edge_mark;
    longint samples_mark;
    longint edges;
    longint samples;
    pri = BINS + 52;
    set_watchdog(19 * pri);
    only_whole_lines = 1;

    c = empty_cfg();
    c.beam_enable = 4'hF;
    c.line_last   = BIN_WIDTH'(BINS - 1);
    for (int b = 0; b < BEAMS; b++) begin
      set_beam(c, b, 0, pri / BEAMS, b * (BINS - 48) / BEAMS, 1311);
      set_fd_taps(c, b);
    end
    apply_cfg(c);

    // A quarter of the PRI's samples for each beam: every window is open up to the strobe
    quiet_bus = 1;
    traffic   = TRAFFIC_FULL;
    start_strobes(pri);
    wait_strobes(2);
    edge_mark    = edge_index;
    samples_mark = model().comp.samples_accepted;
    wait_strobes(5);
    edges   = edge_index - edge_mark;
    samples = model().comp.samples_accepted - samples_mark;
    wait_strobes(1);
    traffic = TRAFFIC_NONE;
    wait_lines_done();

    $display("samples written %0d in %0d cycles", samples, edges);
    $display("FIGURE samples_per_kcycle %0d", (1000 * samples) / edges);
    $display("FIGURE bins_per_kcycle %0d", bins_rate_min);
    end_run();
  endtask

  // ---------------------------------------------------------------------------
  // Partial load: one beam, one sample every fourth cycle
  // ---------------------------------------------------------------------------

  // Lines of the reset length, whole in a PRI 352 cycles longer
  task automatic test_partial();
    cfg_t c;
    int   pri;
    pri = BINS + 352;
    set_watchdog(13 * pri);
    only_whole_lines = 1;

    c = empty_cfg();
    c.beam_enable = 4'b0010;
    set_beam(c, 1, 0, pri / 4, 100, 0);
    set_fd_taps(c, 1);
    apply_cfg(c);

    quiet_bus     = 1;
    traffic       = TRAFFIC_SPARSE;
    traffic_beam  = 1;
    traffic_every = 4;
    start_strobes(pri);
    wait_strobes(7);
    traffic = TRAFFIC_NONE;
    end_run();
  endtask

  // ---------------------------------------------------------------------------
  // Idle: windows closed, strobes running, no bus traffic
  // ---------------------------------------------------------------------------

  // The receiver keeps delivering samples at the full rate, which the closed
  // windows drop, so that the idle figure includes the input registers.
  // No configuration is ever committed, so every line has the length that
  // LINE_LAST resets to, whole in a PRI 452 cycles longer.
  task automatic test_idle();
    int pri;
    pri = BINS + 452;
    set_watchdog(12 * pri);
    only_whole_lines = 1;
    quiet_bus = 1;
    traffic   = TRAFFIC_FULL;
    start_strobes(pri);
    wait_strobes(7);
    traffic = TRAFFIC_NONE;
    end_run(0);
  endtask

  // ---------------------------------------------------------------------------
  // Blanking inside overlaps, blanked beams yielding, gap bins
  // ---------------------------------------------------------------------------

  task automatic test_gaps();
    cfg_t c;
    cfg_t plan [$];
    int   windows [8][2];
    set_watchdog(60000);

    // Beam 1 filters with a pure two-sample delay, so a blank shows in later outputs
    c = empty_cfg();
    c.beam_enable = 4'hF;
    c.line_last   = BIN_WIDTH'(599);
    set_beam(c, 0, 0, 150, 0, 900);
    set_beam(c, 1, 0, 150, 100, 1500);
    set_beam(c, 2, 10, 100, 300, 700);
    set_beam(c, 3, 0, 120, 450, 0);
    set_fd_taps(c, 0);
    set_taps(c, 1, 1024, 2);
    set_fd_taps(c, 2);
    set_fd_taps(c, 3);
    for (int k = 0; k < 6; k++)
      plan.push_back(c);

    // An enabled beam with an empty window is absent
    set_beam(c, 3, 0, 0, 450, 0);
    plan.push_back(c);
    plan.push_back(c);

    // Overlapping extents with both beams blanked in turn
    c.line_last = BIN_WIDTH'(649);
    set_beam(c, 0, 0, 160, 0, 2000);
    set_beam(c, 1, 0, 160, 60, 300);
    set_beam(c, 2, 0, 160, 120, 65535);
    set_beam(c, 3, 0, 160, 200, 0);
    set_random_taps(c, 3);
    for (int k = 0; k < 6; k++)
      plan.push_back(c);

    // Blanking windows in positions within the PRI, one per PRI
    windows = '{'{0, 0}, '{400, 480}, '{0, 200}, '{200, 420}, '{0, 700}, '{350, 360},
                '{100, 140}, '{560, 640}};

    quiet_bus = 0;
    traffic   = TRAFFIC_FULL;
    apply_cfg(plan.pop_front());
    start_strobes(700);
    for (int k = 0; k < 14; k++) begin
      wait_strobes(1);
      blank_from    = windows[k % 8][0];
      blank_to      = windows[k % 8][1];
      blank_percent = (k >= 10) ? 20 : 0;
      if (plan.size() > 0)
        apply_cfg(plan.pop_front());
    end
    wait_strobes(1);
    blank_to      = 0;
    blank_percent = 0;
    stop_strobes();
    wait_lines_done();
    traffic = TRAFFIC_NONE;
    wait_cycles(80);
    read_status_counters();

    // Gap bins that carry the blank marker, in the same run
    blank_marker_steps();
    end_run();
  endtask

  // ---------------------------------------------------------------------------
  // Crossfade with random extents, steps and blanks
  // ---------------------------------------------------------------------------

  function automatic int random_step();
    case ($urandom_range(0, 11))
      0: return 0;
      1: return 1;
      2: return 16384;
      3: return 32768;
      4: return 32769;
      5: return 65535;
      6: return $urandom_range(40000, 65534);
      7: return $urandom_range(2, 300);
      default: return $urandom_range(300, 8000);
    endcase
  endfunction

  function automatic cfg_t random_merge_cfg(bit clustered);
    cfg_t c;
    int   base;
    c = empty_cfg();
    c.beam_enable = ($urandom_range(0, 3) == 0) ? 4'($urandom) : 4'hF;
    c.line_last   = BIN_WIDTH'($urandom_range(380, 560));
    base = $urandom_range(0, 200);
    for (int b = 0; b < BEAMS; b++) begin
      int offset;
      offset = clustered ? base + $urandom_range(0, 60) : $urandom_range(0, 480);
      set_beam(c, b, $urandom_range(0, 20), $urandom_range(8, 120), offset, random_step());
      if ($urandom_range(0, 3) == 0)
        set_random_taps(c, b);
      else
        set_fd_taps(c, b);
    end
    return c;
  endfunction

  // Extents in bins, first and last of beams 0 to 3 in each line
  function automatic cfg_t extent_cfg(int extents [BEAMS][2]);
    cfg_t c;
    c = empty_cfg();
    c.beam_enable = 4'hF;
    c.line_last   = BIN_WIDTH'(349);
    for (int b = 0; b < BEAMS; b++) begin
      int start;
      start = $urandom_range(0, 20);
      set_beam(c, b, start, extents[b][1] - extents[b][0] + 1, extents[b][0], 4096);
      set_fd_taps(c, b);
    end
    return c;
  endfunction

  task automatic test_crossfade();
    cfg_t plan [$];
    int   holes;
    int   lines [5][BEAMS][2];
    set_watchdog(80000);

    // Five lines that hold all 16 presence combinations between them
    lines = '{'{'{0, 127}, '{16, 31}, '{48, 63}, '{80, 95}},
              '{'{16, 31}, '{48, 63}, '{80, 95}, '{0, 127}},
              '{'{0, 127}, '{0, 127}, '{32, 79}, '{64, 111}},
              '{'{32, 79}, '{64, 111}, '{0, 127}, '{0, 127}},
              '{'{200, 215}, '{0, 63}, '{32, 95}, '{300, 315}}};
    for (int pass = 0; pass < 2; pass++)
      for (int k = 0; k < 5; k++)
        plan.push_back(extent_cfg(lines[k]));
    for (int k = 0; k < 24; k++)
      plan.push_back(random_merge_cfg(k % 2 == 0));

    quiet_bus      = 0;
    traffic        = TRAFFIC_FULL;
    sample_percent = 92;
    blank_percent  = 30;
    apply_cfg(plan.pop_front());
    start_strobes(640);
    while (plan.size() > 0) begin
      wait_strobes(1);
      if (plan.size() <= 24) begin
        traffic       = TRAFFIC_RANDOM;
        blank_percent = $urandom_range(0, 3) * 10;
      end
      apply_cfg(plan.pop_front());
    end
    wait_strobes(2);
    blank_percent = 0;
    traffic = TRAFFIC_NONE;
    wait_lines_done();

    // Every presence combination, with blanks where a beam is present
    holes = 0;
    for (int m = 0; m < 16; m++) begin
      $display("presence %04b: %0d bins, %0d with a blank", m[3:0], model().comp.presence_bins[m],
               model().comp.presence_blank_bins[m]);
      if (model().comp.presence_bins[m] == 0 || (m != 0 && model().comp.presence_blank_bins[m] == 0))
        holes++;
    end
    for (int k = 0; k < BEAMS - 1; k++) begin
      $display("pair %0d: %0d bins with a blanked partner, %0d at full weight", k,
               model().comp.bins_seen_blank_pair[k], model().comp.pair_weight_saturated[k]);
      if (model().comp.bins_seen_blank_pair[k] == 0 || model().comp.pair_weight_saturated[k] == 0)
        holes++;
    end
    if (holes > 0)
      fail($sformatf("crossfade run left %0d cases uncovered", holes));
    end_run();
  endtask

  // ---------------------------------------------------------------------------
  // Full-scale samples and coefficients, rounding at exactly one half
  // ---------------------------------------------------------------------------

  task automatic test_fullscale();
    cfg_t c;
    cfg_t plan [$];
    set_watchdog(40000);

    c = empty_cfg();
    c.beam_enable = 4'hF;
    c.line_last   = BIN_WIDTH'(399);
    for (int b = 0; b < BEAMS; b++)
      set_beam(c, b, 0, 110, 90 * b, 16384);

    // Largest positive and negative taps
    for (int b = 0; b < BEAMS; b++)
      for (int t = 0; t < TAPS; t++)
        c.beam[b].coef[t] = (b % 2 == 0) ? 12'd2047 : 12'h800;
    plan.push_back(c);

    // Unity on one tap: -32768 comes out as -32767, never as a blank
    for (int b = 0; b < BEAMS; b++)
      set_taps(c, b, 1024, b);
    plan.push_back(c);

    // One half: odd inputs land on .5 and round up
    for (int b = 0; b < BEAMS; b++)
      set_taps(c, b, 512, 0);
    plan.push_back(c);
    for (int b = 0; b < BEAMS; b++)
      set_taps(c, b, 12'hE00, TAPS - 1);
    plan.push_back(c);

    // Alternating extremes, then random full-scale taps with the widest steps
    for (int b = 0; b < BEAMS; b++)
      for (int t = 0; t < TAPS; t++)
        c.beam[b].coef[t] = (t % 2 == 0) ? 12'd2047 : 12'h800;
    plan.push_back(c);
    for (int b = 0; b < BEAMS; b++) begin
      set_random_taps(c, b);
      c.beam[b].xfade_step = (b == 0) ? 16'hFFFF : (b == 1) ? 16'h8000 : (b == 2) ? 16'd1 : 16'd0;
    end
    plan.push_back(c);
    for (int b = 0; b < BEAMS; b++)
      for (int t = 0; t < TAPS; t++)
        c.beam[b].coef[t] = 12'h001;
    plan.push_back(c);

    quiet_bus = 0;
    traffic   = TRAFFIC_FULL;
    data_mode = DATA_EXTREME;
    apply_cfg(plan.pop_front());
    start_strobes(500);
    commit_each_pri(plan);
    wait_strobes(1);
    data_mode     = DATA_RANDOM;
    blank_percent = 10;
    wait_strobes(2);
    end_run();
  endtask

  // ---------------------------------------------------------------------------
  // Short PRIs, ignored strobes, strobes during readout
  // ---------------------------------------------------------------------------

  task automatic test_strobes();
    cfg_t c;
    set_watchdog(120000);

    c = empty_cfg();
    c.beam_enable = 4'hF;
    c.line_last   = BIN_WIDTH'(99);
    for (int b = 0; b < BEAMS; b++) begin
      set_beam(c, b, 1, 200, 30 * b, 2000);
      set_fd_taps(c, b);
    end
    apply_cfg(c);
    quiet_bus = 0;
    traffic   = TRAFFIC_FULL;

    // Minimum PRI at the boundary, lines of 100 bins cut or not
    pri_plan = '{32, 31, 1, 40, 31, 33, 100, 101, 99, 64, 1, 1, 1, 29, 31, 2, 150, 100, 120};
    start_strobes(300);
    wait_strobes(20);
    read_status_counters();

    // A strobe in every cycle: 31 of every 32 ignored
    pri_plan.delete();
    for (int k = 0; k < 100; k++)
      pri_plan.push_back(1);
    pri_plan.push_back(300);
    wait_strobes(101);
    read_status_counters();

    // Lines of one and two bins
    c.line_last = BIN_WIDTH'(0);
    apply_cfg(c);
    wait_strobes(2);
    c.line_last = BIN_WIDTH'(1);
    apply_cfg(c);
    wait_strobes(2);

    // Full-length lines cut by the next strobe
    c.line_last = BIN_WIDTH'(BINS - 1);
    apply_cfg(c);
    pri_plan = '{700, BINS + 52, BINS - 1, BINS, BINS + 1, 900};
    wait_strobes(7);
    read_status_counters();

    // IGNORED_STROBES saturates at 65535
    c.line_last = BIN_WIDTH'(63);
    apply_cfg(c);
    traffic   = TRAFFIC_RANDOM;
    sample_percent = 30;
    pri_plan.delete();
    start_strobes(1);
    for (int k = 0; k < 8; k++) begin
      wait_cycles(8500);
      read_status_counters();

      // Back-to-back reads while the count moves in every cycle
      for (int r = 0; r < 48; r++)
        void'(post(make_op(OP_READ, ADDR_IGNORED)));
      ahb_drain();

      // A commit is taken at an accepted strobe, never at an ignored one
      if (k == 2) begin
        c.line_last = BIN_WIDTH'(40);
        for (int b = 0; b < BEAMS; b++) begin
          set_beam(c, b, 0, 200, 3 * b, 5000);
          set_random_taps(c, b);
        end
        apply_cfg(c);
      end
    end
    start_strobes(300);
    wait_strobes(2);
    end_reference_steps();

    full_line_steps();
    end_run();
  endtask

  // ---------------------------------------------------------------------------
  // Lines of every bin, with PRIs around the line length
  // ---------------------------------------------------------------------------

  // Cases of the full line steps
  function automatic void full_line_counts(ref int counts [7]);
    mackay_compute comp;
    comp = model().comp;
    counts = '{whole_full_lines, full_lines_across, late_cut_lines, comp.last_bin_kept,
               comp.first_past_dropped, comp.upper_words_written, comp.upper_words_read};
  endfunction

  // Beams 0 to 2 end inside the line and beam 3 runs past its end, so every
  // PRI keeps the last bin and drops samples from the bin after it on. Beam 2
  // spans the middle of the line, so its SRAMs hold words of both halves. A
  // PRI of BINS to BINS+10 cycles leaves the line whole while the next PRI
  // writes into the bank that its last bins are read from. PRIs of BINS-1
  // cycles and of three quarters of a line cut it.
  task automatic full_line_steps();
    cfg_t  c;
    int    quarter;
    int    holes;
    int    counts [7];
    int    marks [7];
    string names [7] = '{
      "whole line of all bins",
      "whole line past the next strobe",
      "line of all bins cut by a short PRI",
      "sample kept in the last bin",
      "sample dropped in the bin after the last",
      "sample written to the upper half of the words",
      "bin read from the upper half of the words"
    };

    quarter = BINS / BEAMS;
    set_watchdog(17 * (BINS + 10) + 8000);
    full_line_counts(marks);

    c = empty_cfg();
    c.beam_enable = 4'hF;
    c.line_last   = BIN_WIDTH'(BINS - 1);
    set_beam(c, 0, 0, quarter + 8, 0, 900);
    set_beam(c, 1, 0, quarter + 8, quarter - 4, 1700);
    set_beam(c, 2, 0, quarter + 8, 2 * quarter - 8, 4100);
    set_beam(c, 3, 0, quarter + 8, BINS - quarter + 2, 0);
    for (int b = 0; b < BEAMS; b++)
      set_fd_taps(c, b);
    apply_cfg(c);

    quiet_bus = 0;
    traffic   = TRAFFIC_FULL;
    pri_plan.push_back(BINS + 10);
    for (int k = 0; k <= 10; k++)
      pri_plan.push_back(BINS + k);
    pri_plan.push_back(BINS - 1);
    pri_plan.push_back(3 * quarter + 1);
    start_strobes(BINS + 10, 20);
    wait_strobes(8);
    read_status_counters();
    wait_strobes(8);
    traffic = TRAFFIC_NONE;
    settle(1);

    full_line_counts(counts);
    holes = 0;
    for (int n = 0; n < 7; n++) begin
      $display("%s: %0d", names[n], counts[n] - marks[n]);
      if (counts[n] == marks[n])
        holes++;
    end
    if (holes > 0)
      fail($sformatf("full line steps left %0d cases uncovered", holes));
  endtask

  // ---------------------------------------------------------------------------
  // Register map, ordering cases of the datasheet and bus corner cases
  // ---------------------------------------------------------------------------

  task automatic read_all_registers();
    ahb_op_t op;
    for (int a = 0; a < 256; a++) begin
      op = make_op(OP_READ, 10'(4 * a));
      op.sequential = (a % 3 != 0);
      void'(post(op));
    end
    ahb_drain();
  endtask

  task automatic test_registers();
    cfg_t        c;
    ahb_op_t     op;
    bit          error;
    logic [31:0] data;
    int          order [$];
    set_watchdog(60000);

    quiet_bus = 0;
    traffic   = TRAFFIC_RANDOM;
    sample_percent = 50;
    start_strobes(300);

    // Defaults, then every address written with random data and read back
    read_all_registers();
    for (int a = 0; a < 256; a++)
      if (a != 4)
        order.push_back(a);
    order.shuffle();
    foreach (order[k])
      void'(post(make_op(OP_WRITE, 10'(4 * order[k]), $urandom)));
    ahb_drain();
    read_all_registers();

    // A read directly behind a write to the same register returns the new value
    for (int k = 0; k < 40; k++) begin
      logic [9:0] address;
      address = (k % 4 == 0) ? ADDR_LINE_LAST : beam_reg($urandom_range(0, 3), 4 * $urandom_range(0, 11));
      void'(post(make_op(OP_WRITE, address, $urandom)));
      void'(post(make_op(OP_READ, address)));
    end
    ahb_drain();

    // A commit takes the write in the transfer directly ahead of it
    c = empty_cfg();
    c.beam_enable = 4'hF;
    c.line_last   = BIN_WIDTH'(199);
    for (int b = 0; b < BEAMS; b++) begin
      set_beam(c, b, 0, 60, 50 * b, 3000);
      set_fd_taps(c, b);
    end
    wait_commit_ready();
    stop_strobes();
    write_cfg(c);
    void'(post(make_op(OP_WRITE, ADDR_LINE_LAST, 32'd149)));
    void'(post(make_op(OP_WRITE, ADDR_COMMIT, $urandom)));

    // A read of STATUS directly behind an accepted commit shows it pending,
    // and a commit directly behind a pending one gets ERROR
    void'(post(make_op(OP_READ, ADDR_STATUS)));
    void'(post(make_op(OP_WRITE, ADDR_COMMIT, $urandom)));
    void'(post(make_op(OP_WRITE, ADDR_COMMIT, $urandom)));
    void'(post(make_op(OP_READ, ADDR_STATUS)));

    // Staging writes while pending stay in the staging copy
    void'(post(make_op(OP_WRITE, ADDR_LINE_LAST, 32'd249)));
    void'(post(make_op(OP_WRITE, ADDR_CONTROL, 32'h5)));
    void'(post(make_op(OP_READ, ADDR_LINE_LAST)));
    ahb_drain();
    start_strobes(300);
    wait_strobes(2);
    wait_commit_ready();
    ahb_commit(error);
    if (error)
      fail("commit after the acknowledge refused");
    wait_strobes(3);

    // Transfers the design must not take: IDLE and BUSY with HSEL, and a
    // second slave's transfers, some with wait states ahead of ours
    for (int k = 0; k < 24; k++) begin
      op = make_op(op_kind_t'(OP_IDLE + $urandom_range(0, 2)), ADDR_COMMIT, $urandom);
      if (op.kind == OP_OTHER) begin
        op.address     = (k % 2 == 0) ? ADDR_COMMIT : ADDR_CONTROL;
        op.wait_states = $urandom_range(0, 3);
        op.wdata[0]    = 1'b1;
      end
      void'(post(op));
      void'(post(make_op(OP_READ, (k % 3 == 0) ? ADDR_STATUS : ADDR_CONTROL)));
      if (k % 5 == 0)
        void'(post(make_op(OP_WRITE, ADDR_CONTROL, $urandom)));
    end
    ahb_drain();
    wait_strobes(1);
    read_status_counters();

    // A commit taken in the first cycle after COMMIT_PENDING falls meets the
    // acknowledge of the previous commit on its way back, and still waits for
    // its own strobe. Odd passes start the retries a cycle later.
    for (int k = 0; k < 8; k++) begin
      int last;
      int next;
      wait_strobes(1);
      c.line_last = BIN_WIDTH'(110 + 7 * k);
      apply_cfg(c);
      c.line_last = BIN_WIDTH'(160 + 7 * k);
      write_cfg(c);
      if (k % 2 == 1)
        void'(post(make_op(OP_READ, ADDR_STATUS)));
      last = post(make_op(OP_WRITE, ADDR_COMMIT, $urandom));
      forever begin
        next = post(make_op(OP_WRITE, ADDR_COMMIT, $urandom));
        while (!op_done.exists(last))
          @(op_completed);
        if (!op_error[last])
          break;
        last = next;
      end
      ahb_drain();
      ahb_check_read(ADDR_STATUS);
      ahb_check_read(ADDR_APPLIED);
    end
    wait_strobes(2);

    // A refused commit keeps the staging copy and the transfer register
    wait_commit_ready();
    stop_strobes();
    c.line_last = BIN_WIDTH'(179);
    write_cfg(c);
    void'(post(make_op(OP_WRITE, ADDR_COMMIT, $urandom)));
    void'(post(make_op(OP_WRITE, ADDR_LINE_LAST, 32'd99)));
    void'(post(make_op(OP_WRITE, ADDR_COMMIT, $urandom)));
    void'(post(make_op(OP_READ, ADDR_LINE_LAST)));
    ahb_drain();
    start_strobes(300);
    wait_strobes(3);
    read_all_registers();
    end_reference_steps();

    bin_field_steps();
    reset_in_data_phase_steps();
    end_run();
  endtask

  // ---------------------------------------------------------------------------
  // Fields that hold bins and lengths
  // ---------------------------------------------------------------------------

  task automatic expect_read(logic [9:0] address, longint expected, string name);
    logic [31:0] data;
    ahb_read(address, data);
    if (longint'(data) != expected)
      fail($sformatf("%s at %s reads %s, not %s", name, hex(address), hex(data), hex(expected)));
  endtask

  // All ones keep exactly the field's width, and the bit above it is dropped
  task automatic check_field_width(logic [9:0] address, int width, string name);
    ahb_write(address, 32'hFFFF_FFFF);
    expect_read(address, (longint'(1) << width) - 1, name);
    ahb_write(address, 32'(1) << width);
    expect_read(address, 0, name);
  endtask

  // Reset values after a fabric reset and the widths from the package, then
  // a set at the top of the range in force. Each window holds BINS+1 samples,
  // which needs the top bit of its length, and keeps only its first few
  // samples in the last bins of the line, so DROPPED shows both fields.
  task automatic bin_field_steps();
    cfg_t c;
    set_watchdog(6 * BINS + 20000);

    wait_commit_ready();
    fabric_reset_assert();
    repeat (2)
      @(posedge hclk);
    fabric_reset_release();
    expect_read(ADDR_LINE_LAST, BINS - 1, "LINE_LAST after reset");
    for (int b = 0; b < BEAMS; b++) begin
      expect_read(beam_reg(b, 'h04), 0, "WINDOW_LENGTH after reset");
      expect_read(beam_reg(b, 'h08), 0, "RANGE_OFFSET after reset");
    end

    check_field_width(ADDR_LINE_LAST, BIN_WIDTH, "LINE_LAST");
    for (int b = 0; b < BEAMS; b++) begin
      check_field_width(beam_reg(b, 'h04), LENGTH_WIDTH, "WINDOW_LENGTH");
      check_field_width(beam_reg(b, 'h08), BIN_WIDTH, "RANGE_OFFSET");
    end

    c = empty_cfg();
    c.beam_enable = 4'hF;
    c.line_last   = BIN_WIDTH'(BINS - 1);
    for (int b = 0; b < BEAMS; b++) begin
      set_beam(c, b, b, BINS + 1, BINS - 1 - 2 * b, 6000);
      set_fd_taps(c, b);
    end
    apply_cfg(c);
    traffic        = TRAFFIC_RANDOM;
    sample_percent = 50;
    pri_plan = '{300, BINS + 12, 300};
    start_strobes(300, 20);
    wait_strobes(5);
  endtask

  // ---------------------------------------------------------------------------
  // Compute reset against a transfer
  // ---------------------------------------------------------------------------

  // rst_n falls inside the data phase of a STATUS read, and from three hclk
  // cycles before the address phase of a COMMIT to the end of its data
  // phase. ahb_hrdata must hold still through the read's data phase. The
  // commit must get a response that the model allows at that offset: OKAY
  // with the commit abandoned, or ERROR with nothing changed.
  task automatic reset_in_data_phase_steps();
    cfg_t c;
    int   reads;
    int   commits;
    int   taken;
    int   refused;
    reads   = 16;
    commits = 32;
    set_watchdog((reads + commits) * 150 + 4000);

    c = empty_cfg();
    c.beam_enable = 4'b0101;
    c.line_last   = BIN_WIDTH'(149);
    set_beam(c, 0, 0, 80, 0, 2000);
    set_beam(c, 2, 0, 80, 60, 0);
    set_fd_taps(c, 0);
    set_fd_taps(c, 2);
    quiet_bus      = 0;
    traffic        = TRAFFIC_RANDOM;
    sample_percent = 50;
    start_strobes(150);
    wait_commit_ready();
    write_cfg(c);

    taken   = 0;
    refused = 0;
    for (int k = 0; k < reads + commits; k++) begin
      bit     is_read;
      real    offset;
      real    width;
      real    address_edge;
      int     id;
      longint first_edge;
      is_read = k < reads;
      if (is_read)
        offset = 0.5 + 19.0 * (real'(k) + real'($urandom_range(0, 999)) / 1000.0) / real'(reads);
      else
        offset = -59.5 + 79.0 * (real'(k - reads) + real'($urandom_range(0, 999)) / 1000.0) / real'(commits);
      width = 0.3 + 40.0 * real'($urandom_range(0, 1000)) / 1000.0;
      wait_commit_ready();

      // The transfer is posted so that its address phase is sampled at the
      // third hclk edge from here
      @(posedge hclk);
      address_edge = $realtime + 3.0 * HCLK_NS;
      fork
        begin
          #(address_edge + offset - $realtime);
          compute_reset_assert();
          #(width);
          compute_reset_release(first_edge);
        end
        begin
          #(2.0 * HCLK_NS + 0.1);
          id = post(make_op(is_read ? OP_READ : OP_WRITE, is_read ? ADDR_STATUS : ADDR_COMMIT, $urandom));
          while (!op_done.exists(id))
            @(op_completed);
        end
      join
      if (!op_address_time.exists(id) || op_address_time[id] > address_edge + 0.01
          || op_address_time[id] < address_edge - 0.01)
        fail("testbench placed a transfer off its planned address phase");
      if (!is_read) begin
        if (op_error[id])
          refused++;
        else
          taken++;
      end
      if (verbose)
        $display("%0.1f ns: rst_n fell %0.2f ns from the address phase of %s, %s", $realtime, offset,
                 is_read ? "a read" : "a commit", op_error[id] ? "ERROR" : "OKAY");
      read_status_counters();
    end
    $display("commits against a compute reset: %0d taken and abandoned, %0d refused", taken, refused);
    if (taken == 0 || refused == 0)
      fail("commits against a compute reset missed a response");
  endtask

  // ---------------------------------------------------------------------------
  // A new configuration at every strobe, with window starts 0 and 1
  // ---------------------------------------------------------------------------

  task automatic test_apply();
    cfg_t c;
    cfg_t previous;
    set_watchdog(40000);

    previous = empty_cfg();
    quiet_bus = 0;
    traffic   = TRAFFIC_FULL;
    for (int k = 0; k < 34; k++)
      pri_plan.push_back($urandom_range(181, 223));
    start_strobes(200, 150);
    for (int k = 0; k < 34; k++) begin
      c = empty_cfg();
      c.line_last = BIN_WIDTH'($urandom_range(120, 179));
      c.beam_enable = (k == 0) ? 4'b1010 : ~previous.beam_enable;
      for (int b = 0; b < BEAMS; b++) begin
        int start;
        start = (k + b) % 2;
        set_beam(c, b, start, $urandom_range(20, 48), $urandom_range(0, 130), random_step());
        if ($urandom_range(0, 2) == 0)
          set_random_taps(c, b);
        else
          set_fd_taps(c, b);
      end
      apply_cfg(c);
      previous = c;
      wait_strobes(1);
    end
    wait_strobes(2);
    end_run();
  endtask

  // ---------------------------------------------------------------------------
  // Compute reset alone, in mid-traffic, with a commit pending
  // ---------------------------------------------------------------------------

  // A sample and a strobe in the first counted cycle after the release of
  // rst_n (E0 + 2), and optionally a strobe at E0 + 1 that must do nothing
  task automatic script_first_cycle(longint first_edge, bit early_strobe);
    rx_input_t in;
    in.valid      = 1;
    in.data       = $urandom;
    in.blank      = 0;
    in.user       = 2'($urandom);
    in.strobe     = early_strobe;
    in.edge_index = first_edge + 1;
    script.push_back(in);
    in.data       = $urandom;
    in.user       = 2'($urandom);
    in.strobe     = 1;
    in.edge_index = first_edge + 2;
    script.push_back(in);
  endtask

  // Stages a set, commits it and asserts rst_n delay_ns after the commit
  // ends, then uses the bus while the compute domain is in reset
  task automatic commit_then_reset(cfg_t staged, real delay_ns);
    bit error;
    write_cfg(staged);
    ahb_commit(error);
    if (error)
      fail("commit before the compute reset refused");
    #(delay_ns);
    compute_reset_assert();

    // Served at once; the commit gets ERROR
    repeat (3)
      @(posedge hclk);
    void'(post(make_op(OP_WRITE, beam_reg(2, 'h08), $urandom)));
    void'(post(make_op(OP_READ, beam_reg(2, 'h08))));
    void'(post(make_op(OP_READ, ADDR_STATUS)));
    void'(post(make_op(OP_WRITE, ADDR_COMMIT, $urandom)));
    void'(post(make_op(OP_READ, ADDR_ABANDONED)));
    void'(post(make_op(OP_READ, ADDR_APPLIED)));
    ahb_drain();
    #300.0;
  endtask

  // Stages a set, commits it and pulses rst_n low for 10 ns between two hclk edges
  task automatic commit_then_pulse(cfg_t staged);
    bit     error;
    longint first_edge;
    write_cfg(staged);
    ahb_commit(error);
    if (error)
      fail("commit before the compute reset refused");
    @(posedge hclk);
    #4.0;
    compute_reset_assert();
    #10.0;
    compute_reset_release(first_edge);
    script_first_cycle(first_edge, 0);
  endtask

  task automatic test_compute_reset();
    cfg_t a;
    cfg_t b;
    real  delays [9] = '{0.0, 7.0, 15.0, 22.0, 30.0, 38.0, 45.0, 53.0, 60.0};
    set_watchdog(60000);

    a = empty_cfg();
    a.beam_enable = 4'hF;
    a.line_last   = BIN_WIDTH'(299);
    for (int k = 0; k < BEAMS; k++) begin
      set_beam(a, k, 0, 100, 70 * k, 1200);
      set_fd_taps(a, k);
    end
    b = a;
    b.line_last   = BIN_WIDTH'(99);
    b.beam_enable = 4'b0110;
    for (int k = 0; k < BEAMS; k++)
      set_random_taps(b, k);

    quiet_bus = 0;
    traffic   = TRAFFIC_FULL;
    apply_cfg(a);
    start_strobes(400);
    wait_strobes(2);

    for (int k = 0; k < 11; k++) begin
      bit short_pulse;
      short_pulse = (k >= 9);
      wait_strobes(1);
      wait_cycles(20);
      wait_commit_ready();
      if (short_pulse) begin
        commit_then_pulse(b);
      end else begin
        longint first_edge;
        pri_plan = '{32};
        commit_then_reset(b, delays[k]);
        @(negedge clk);
        #1;
        compute_reset_release(first_edge);
        script_first_cycle(first_edge, k % 2 == 1);
      end

      // The abandoned commit stays out; a new one is taken
      repeat (4)
        @(posedge hclk);
      read_status_counters();
      apply_cfg(a);
      wait_strobes(3);
      read_status_counters();
    end

    // scan_mode with scan_en low, where rst_n reaches every flop directly.
    // The sample and strobe at E0 count, and the last pass holds rst_n low
    // for only 30 ns, across one or two hclk edges.
    set_scan_mode(1);
    for (int k = 0; k < 4; k++) begin
      longint    first_edge;
      rx_input_t in;
      bit        error;
      wait_strobes(1);
      wait_cycles(20);
      wait_commit_ready();
      pri_plan = '{32};
      if (k < 3) begin
        commit_then_reset(b, delays[3 * k]);
      end else begin
        write_cfg(b);
        ahb_commit(error);
        if (error)
          fail("commit before the compute reset refused");
        @(posedge clk);
        #1;
        compute_reset_assert();
        repeat (2)
          @(posedge clk);
      end
      @(posedge clk);
      #1;
      compute_reset_release(first_edge);
      in.edge_index = first_edge;
      in.valid      = 1;
      in.data       = $urandom;
      in.user       = 2'($urandom);
      in.strobe     = 1;
      in.blank      = 0;
      script.push_back(in);

      repeat (4)
        @(posedge hclk);
      read_status_counters();
      apply_cfg(a);
      wait_strobes(3);
      read_status_counters();
    end
    set_scan_mode(0);
    end_reference_steps();

    reset_request_steps(a, b);
    reset_read_steps();
    short_pulse_steps(a);
    copy_age_steps(0);
    end_run();
  endtask

  // rst_n low across one rising hclk edge and no rising clk edge, as scan_mode
  // allows. Rising clk edges lie at odd multiples of half its period.
  task automatic pulse_between_clk_edges(output longint first_edge);
    real hclk_edge;
    real clk_before;
    real clk_after;
    forever begin
      @(posedge hclk);
      hclk_edge  = $realtime + HCLK_NS;
      clk_before = clk_ns / 2.0 + $floor((hclk_edge - clk_ns / 2.0) / clk_ns) * clk_ns;
      clk_after  = clk_before + clk_ns;
      if (hclk_edge - clk_before >= 1.0 && clk_after - hclk_edge >= 1.0)
        break;
    end
    #(clk_before + 0.5 - $realtime);
    compute_reset_assert();
    #(clk_after - clk_before - 1.0);
    compute_reset_release(first_edge);
  endtask

  // rst_n falls while a commit waits for its strobe, so the compute side's
  // request synchronizer holds a one. The next set is staged before the
  // reset and committed four hclk cycles after the release, the earliest
  // that the model judges, with strobes every MIN_PRI cycles from the
  // release: it must be applied at the first strobe that the apply bound
  // allows. The last two passes run in scan_mode, the last with a pulse
  // between two clk edges.
  task automatic reset_request_steps(cfg_t first, cfg_t second);
    set_watchdog(20000);
    quiet_bus = 0;
    traffic   = TRAFFIC_FULL;
    for (int k = 0; k < 4; k++) begin
      longint first_edge;
      bit     error;
      set_scan_mode(k >= 2);
      wait_commit_ready();
      write_cfg(second);
      ahb_commit(error);
      if (error)
        fail("commit before the compute reset refused");
      write_cfg(first);
      wait_cycles(8);
      if (k == 3) begin
        pulse_between_clk_edges(first_edge);
      end else begin
        compute_reset_assert();
        repeat (3)
          @(posedge hclk);
        @(negedge clk);
        #1;
        compute_reset_release(first_edge);
      end
      start_strobes(MIN_PRI);
      repeat (4)
        @(posedge hclk);
      wait_commit_ready();
      ahb_commit(error);
      if (error)
        fail("commit after the compute reset refused");
      wait_strobes(6);
      stop_strobes();
      read_status_counters();
    end
    set_scan_mode(0);
    settle(1);
  endtask

  // rst_n falls in the cycle after beam 2 reads its bank-0 SRAM, or in one of
  // the three cycles after it, while the line of an even PRI streams. Beam
  // 2's extent starts on an odd bin, so the first line after the reset takes
  // that bin from a read made for the bin before it. The last two passes run
  // in scan_mode.
  task automatic reset_read_steps();
    cfg_t r;
    set_watchdog(40000);

    r = empty_cfg();
    r.beam_enable = 4'hF;
    r.line_last   = BIN_WIDTH'(199);
    set_beam(r, 0, 0, 60, 0, 3000);
    set_beam(r, 1, 0, 60, 40, 2000);
    set_beam(r, 2, 0, 100, 61, 5000);
    set_beam(r, 3, 0, 60, 150, 0);
    for (int b = 0; b < BEAMS; b++)
      set_fd_taps(r, b);

    quiet_bus = 0;
    traffic   = TRAFFIC_FULL;
    for (int pass = 0; pass <= 6; pass++) begin
      longint strobe_edge;
      longint first_edge;
      set_scan_mode(pass >= 4);
      stop_strobes();
      apply_cfg(r);
      start_strobes(400, 20);
      wait_strobes(1);
      if (pass == 6)
        break;

      // A strobe that closes a PRI of parity 0, with r in force
      do begin
        wait_strobes(1);
        strobe_edge = edge_index + 1;
        wait_cycles(2);
      end while (model().comp.parity != 1);

      // Bin 80 is read at edge 7 of the readout, counted from the strobe's
      // edge as edge 1
      while (edge_index < strobe_edge + 6 + 80 + pass % 4)
        @(negedge clk);
      compute_reset_assert();
      if (pass >= 4) begin
        #30.0;
      end else begin
        repeat (3)
          @(posedge hclk);
        @(negedge clk);
        #1;
      end
      compute_reset_release(first_edge);
    end
    wait_strobes(3);
    set_scan_mode(0);
  endtask

  // rst_n pulses that end before the fabric's next hclk edge after the fall,
  // while a commit waits for its strobe. Even passes place the pulse between
  // an hclk edge and a clk edge less than half a clk period after it, so
  // that the compute side leaves reset as early as it can. Odd passes sweep
  // the fall over the hclk cycle. The first strobe comes at E0 + 2, 3 or 4,
  // with samples from E0 + 1, and the next ones every 70 cycles. The commit
  // must be abandoned and counted, so the defaults stay in force and every
  // bin of the lines after the pulse is uncovered. STATUS and
  // COMMITS_ABANDONED are read in turn in every hclk cycle across the pulse.
  task automatic short_pulse_steps(cfg_t staged);
    int passes;
    int covered_mark;
    passes = 24;
    set_watchdog(passes * 450 + 3 * BINS + 4000);
    quiet_bus = 0;
    traffic   = TRAFFIC_FULL;
    stop_strobes();
    wait_commit_ready();
    write_cfg(staged);
    uncovered_bins = 0;
    covered_bins   = 0;
    covered_mark   = 0;
    for (int k = 0; k <= passes; k++) begin
      longint first_edge;
      int     lag;
      real    gap;
      real    place;
      real    share;
      real    fall;
      real    width;
      bit     error;
      pri_target      = 0;
      watch_uncovered = 0;
      if (covered_bins != covered_mark)
        fail($sformatf("%0d bins covered after short pulse %0d", covered_bins - covered_mark, k - 1));
      if (k == passes)
        break;

      wait_commit_ready();
      ahb_commit(error);
      if (error)
        fail("commit before a short compute reset refused");

      // STATUS and COMMITS_ABANDONED read in every hclk cycle across the pulse
      for (int r = 0; r < 32; r++)
        void'(post(make_op(OP_READ, (r % 2 == 0) ? ADDR_STATUS : ADDR_ABANDONED)));

      // Rising clk edges lie at odd multiples of half its period
      forever begin
        @(posedge hclk);
        gap = clk_ns / 2.0 + $ceil(($realtime - clk_ns / 2.0) / clk_ns) * clk_ns - $realtime;
        if (gap < 0.01)
          gap += clk_ns;
        if (k % 2 == 1 || gap < clk_ns / 2.0)
          break;
      end
      place = (real'(k / 2) + real'($urandom_range(0, 999)) / 1000.0) / real'(passes / 2);
      share = real'($urandom_range(0, 1000)) / 1000.0;
      if (k % 2 == 0) begin
        fall  = 0.05 + (gap - 0.3) * place;
        width = 0.1 + (gap - 0.2 - fall) * share;
      end else begin
        fall  = 0.3 + 19.0 * place;
        width = 0.2 + (19.3 - fall) * share * share * share;
      end
      #(fall);
      compute_reset_assert();
      #(width);
      compute_reset_release(first_edge);
      if (verbose)
        $display("%0.1f ns: short pulse %0d of %0.2f ns, %0.2f ns after the hclk edge", $realtime, k, width, fall);

      // The second strobe closes the first PRI after the pulse
      pri_default = 70;
      lag = (k / 2) % 3;
      for (int e = 1; e <= 2 + lag; e++) begin
        rx_input_t in;
        in.edge_index = first_edge + e;
        in.valid      = 1;
        in.data       = $urandom;
        in.user       = 2'($urandom);
        in.blank      = 0;
        in.strobe     = (e == 2 + lag);
        script.push_back(in);
      end
      covered_mark = covered_bins;
      wait_strobes(2);
      watch_uncovered = 1;
      wait_strobes(1);
      wait_cycles(40);
      read_status_counters();
    end
    $display("short pulses: %0d uncovered bins, %0d covered", uncovered_bins, covered_bins);
    if (uncovered_bins == 0)
      fail("no bin reached the port after the short pulses");
    settle(1);
  endtask

  // ---------------------------------------------------------------------------
  // Counter copies read in every hclk cycle around short resets
  // ---------------------------------------------------------------------------

  task automatic post_counter_reads(int count);
    logic [9:0] counters [3] = '{ADDR_DROPPED, ADDR_IGNORED, ADDR_CUT};
    for (int k = 0; k < count; k++)
      void'(post(make_op(OP_READ, counters[$urandom_range(0, 2)])));
  endtask

  // An accepted strobe every 40 cycles with ignored ones between them
  function automatic void plan_ignored_strobes(int pris);
    for (int k = 0; k < pris; k++) begin
      int left;
      left = 40;
      while (left > 0) begin
        int step;
        step = $urandom_range(4, 14);
        if (step > left - 3)
          step = left;
        pri_plan.push_back(step);
        left -= step;
      end
    end
  endfunction

  // DROPPED, IGNORED_STROBES and CUT_LINES count every few cycles while one
  // of them is read in every hclk cycle, around a short pulse of one reset
  // at a random phase. An rst_n pulse is shorter than a clk period and is
  // followed by a new commit. An ahb_hresetn pulse is asserted just before
  // an hclk edge and released just after it, or on odd passes 18 to 40
  // cycles later, so that a first copy of a snapshot loaded before the reset
  // would be more than 16 cycles old.
  task automatic copy_age_steps(bit fabric);
    cfg_t c;
    int   passes;
    passes = 20;
    set_watchdog(passes * 800 + 6000);

    // Lines of 100 bins cut by every PRI, and windows that run past the last bin
    c = empty_cfg();
    c.beam_enable = 4'hF;
    c.line_last   = BIN_WIDTH'(99);
    for (int b = 0; b < BEAMS; b++) begin
      set_beam(c, b, b, 2000, BINS - 3 - b, 3000);
      set_fd_taps(c, b);
    end
    quiet_bus      = 0;
    traffic        = TRAFFIC_RANDOM;
    sample_percent = 60;
    stop_strobes();
    apply_cfg(c);
    plan_ignored_strobes(30);
    start_strobes(40);
    wait_strobes(12);

    for (int k = 0; k < passes; k++) begin
      real u;
      u = real'($urandom_range(0, 1000)) / 1000.0;
      if (pri_plan.size() < 100)
        plan_ignored_strobes(20);
      post_counter_reads(100);
      repeat ($urandom_range(20, 70))
        @(posedge hclk);
      if (fabric) begin
        #(HCLK_NS - 0.1 - 0.3 * u);
        fabric_reset_assert();
        if (k % 2 == 1)
          repeat ($urandom_range(18, 40))
            @(posedge hclk);
        fabric_reset_release();
        post_counter_reads(150);
        ahb_drain();
      end else begin
        longint first_edge;
        int     commit_id;
        #(19.9 * u);
        compute_reset_assert();
        #(0.2 + (clk_ns - 0.4) * real'($urandom_range(0, 1000)) / 1000.0);
        compute_reset_release(first_edge);
        ahb_drain();

        // The reset cleared the active copy, so a new set is committed
        void'(post(make_op(OP_WRITE, beam_reg(k % BEAMS, 'h10), $urandom)));
        commit_id = post(make_op(OP_WRITE, ADDR_COMMIT, $urandom));
        post_counter_reads(120);
        ahb_drain();
        if (op_error[commit_id])
          fail("commit after a short compute reset refused");
      end
    end
    settle(1);
  endtask

  // ---------------------------------------------------------------------------
  // Fabric reset alone, swept across a commit in 1 ns steps
  // ---------------------------------------------------------------------------

  task automatic test_fabric_reset();
    cfg_t a;
    cfg_t b;
    int   first_offset;
    int   last_offset;
    set_watchdog(150000);

    // Two sets that differ from each other and from the defaults in every field
    a = empty_cfg();
    b = empty_cfg();
    a.beam_enable = 4'hF;
    b.beam_enable = 4'b1011;
    a.line_last   = BIN_WIDTH'(139);
    b.line_last   = BIN_WIDTH'(119);
    for (int k = 0; k < BEAMS; k++) begin
      set_beam(a, k, 3 + k, 28 + k, 1 + 25 * k, 900 + 100 * k);
      set_beam(b, k, 1 + k, 35 - k, 3 + 22 * k, 2500 - 300 * k);
      set_fd_taps(a, k);
      set_fd_taps(b, k);
      for (int t = 0; t < TAPS; t++)
        if (a.beam[k].coef[t] == b.beam[k].coef[t] || b.beam[k].coef[t] == 12'h0)
          b.beam[k].coef[t] = a.beam[k].coef[t] + 12'd7;
      for (int t = 0; t < TAPS; t++)
        if (a.beam[k].coef[t] == 12'h0)
          a.beam[k].coef[t] = 12'd3;
    end

    quiet_bus = 0;
    traffic   = TRAFFIC_FULL;
    apply_cfg(a);
    start_strobes(160);
    wait_strobes(2);

    if (!$value$plusargs("first_offset=%d", first_offset))
      first_offset = -8;
    if (!$value$plusargs("last_offset=%d", last_offset))
      last_offset = 110;
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      cfg_t target;
      int   last_write;
      real  reset_time;
      logic [9:0] probe;

      wait_strobes(1);
      if (candidates.size() != 1)
        fail("the previous step left more than one outcome open");
      target = (model().comp.active == a) ? b : a;
      wait_commit_ready();
      write_cfg(target);

      // Reset asserted offset ns after the commit's address phase is sampled
      last_write = post(make_op(OP_WRITE, ADDR_CONTROL, 32'(target.beam_enable)));
      void'(post(make_op(OP_WRITE, ADDR_COMMIT, $urandom)));
      while (!op_address_time.exists(last_write))
        @(op_address_taken);
      reset_time = op_address_time[last_write] + HCLK_NS + real'(offset);
      #(reset_time - $realtime);
      fabric_reset_assert();
      repeat (2)
        @(posedge hclk);

      // A write and its read-back in the first cycles after the release
      probe = beam_reg($urandom_range(0, 3), 'h00);
      void'(post(make_op(OP_WRITE, probe, $urandom)));
      void'(post(make_op(OP_READ, probe)));
      fabric_reset_release();
      ahb_drain();

      // The line of the next PRI tells which set is in force
      wait_strobes(2);
      wait_cycles(140);
      read_status_counters();
    end

    // A fabric reset while the acknowledge of an applied commit returns, then
    // a commit of the cleared staging copy as the first transfer after it
    for (int k = 0; k < 6; k++) begin
      cfg_t target;
      bit   error;
      wait_strobes(1);
      target = (model().comp.active == a) ? b : a;
      wait_commit_ready();
      write_cfg(target);
      ahb_commit(error);
      wait_strobes(1);
      #(clk_ns / 2.0 + 10.0 + 30.0 * k);
      fabric_reset_assert();
      repeat (2)
        @(posedge hclk);
      void'(post(make_op(OP_WRITE, ADDR_COMMIT, $urandom)));
      void'(post(make_op(OP_READ, ADDR_STATUS)));
      fabric_reset_release();
      ahb_drain();
      wait_strobes(2);
      wait_cycles(140);
      read_status_counters();
    end
    end_reference_steps();

    copy_age_steps(1);
    end_run();
  endtask

  // ---------------------------------------------------------------------------
  // Windows ending at the strobe, history across PRIs, bins beyond the line
  // ---------------------------------------------------------------------------

  task automatic test_windows();
    cfg_t c;
    cfg_t plan [$];
    set_watchdog(200000);

    // Odd windows whose last sample comes just before the strobe, so every
    // beam holds a half word when the PRI ends (PRI of 4 x 150 cycles)
    c = empty_cfg();
    c.beam_enable = 4'hF;
    c.line_last   = BIN_WIDTH'(599);
    for (int b = 0; b < BEAMS; b++) begin
      set_beam(c, b, 2 * b + 1, 149 - 2 * b, 140 * b, 2500);
      set_fd_taps(c, b);
    end
    plan.push_back(c);
    for (int b = 0; b < BEAMS; b++)
      set_beam(c, b, 2 * b, 150 - 2 * b, 140 * b + 1, 2500);
    plan.push_back(c);
    for (int b = 0; b < BEAMS; b++)
      set_beam(c, b, b + 4, 146 - b, 137 * b, 2500);
    plan.push_back(c);

    // History must not carry into the next PRI: long taps and window start 0
    for (int b = 0; b < BEAMS; b++) begin
      set_beam(c, b, 0, 150, 145 * b, 3000);
      for (int t = 0; t < TAPS; t++)
        c.beam[b].coef[t] = 12'(300 + 150 * t);
    end
    plan.push_back(c);
    plan.push_back(c);

    // Windows running past the last bin
    c.line_last = BIN_WIDTH'(BINS - 1);
    set_beam(c, 0, 0, 150, BINS - 58, 500);
    set_beam(c, 1, 5, 140, BINS - 1, 500);
    set_beam(c, 2, 0, 149, BINS - 148, 500);
    set_beam(c, 3, 10, 130, BINS - 8, 0);
    plan.push_back(c);
    plan.push_back(c);

    quiet_bus = 0;
    traffic   = TRAFFIC_FULL;
    data_mode = DATA_EXTREME;
    apply_cfg(plan.pop_front());
    start_strobes(600);

    // Two of the four last samples are blanks
    blank_from = 597;
    blank_to   = 599;
    commit_each_pri(plan);
    wait_strobes(1);
    blank_to = 0;
    data_mode = DATA_RANDOM;
    read_status_counters();

    // DROPPED saturates: every beam drops 4,094 samples in each PRI
    c = empty_cfg();
    c.beam_enable = 4'hF;
    for (int b = 0; b < BEAMS; b++) begin
      set_beam(c, b, 1, 4095, BINS - 1, 100);
      set_fd_taps(c, b);
    end
    apply_cfg(c);
    pri_plan = '{16400, 16400, 16400, 16400, 16400};
    wait_strobes(1);
    for (int k = 0; k < 5; k++) begin
      wait_strobes(1);
      read_status_counters();
    end

    // The sample counter saturates at 65535, and sample 65535 is never inside
    c = empty_cfg();
    c.beam_enable = 4'b0001;
    c.line_last   = BIN_WIDTH'(599);
    set_beam(c, 0, 65000, 4095, 0, 0);
    set_fd_taps(c, 0);
    apply_cfg(c);
    traffic      = TRAFFIC_SINGLE;
    traffic_beam = 0;
    pri_plan     = '{65700, 800};
    wait_strobes(3);
    end_run();
  endtask

  // ---------------------------------------------------------------------------
  // Blank marker in bins whose present beams are all blanked
  // ---------------------------------------------------------------------------

  // Every sample is planned: beam b's sample n lands in bin offset + n, and
  // the beams take turns in every cycle, so a PRI of 300 cycles gives each
  // beam up to 75 samples. Lines are 100 bins long.
  task automatic blank_marker_steps();
    cfg_t c;
    int   strobes;
    int   holes;
    set_watchdog(40000);

    c = empty_cfg();
    c.beam_enable  = 4'hF;
    c.line_last    = BIN_WIDTH'(99);
    planned_offset = '{0, 20, 30, 35};
    for (int b = 0; b < BEAMS; b++) begin
      set_beam(c, b, 0, 100, planned_offset[b], 1500 + 700 * b);
      set_fd_taps(c, b);
    end
    apply_cfg(c);

    // An empty PRI of 700 cycles first, so that a line left from an earlier
    // step ends before the counted lines start
    plan_pri(700, 0, 0, 0, 0);

    // Extents 0-39, 20-59, 30-69 and 35-99: one to four beams present
    plan_pri(300, 40, 40, 40, 65);
    plan_blank(4'b0001, 0, 2);
    plan_blank(4'b0001, 10, 14);
    plan_blank(4'b0011, 22, 25);
    plan_blank(4'b0011, 30, 30);
    plan_blank(4'b0111, 31, 33);
    plan_blank(4'b1111, 36, 38);
    plan_blank(4'b0011, 39, 39);
    plan_blank(4'b0110, 45, 47);
    plan_blank(4'b1100, 50, 52);
    plan_blank(4'b1000, 97, 99);

    // Beam 0 absent, so the line opens with 20 uncovered bins after a line
    // that ended on a marker
    plan_pri(300, 0, 40, 40, 50);
    plan_blank(4'b0010, 20, 23);
    plan_blank(4'b1110, 40, 42);
    plan_blank(4'b1100, 62, 64);
    plan_blank(4'b1000, 80, 84);

    // A PRI of 64 cycles cuts this line on a marker at bin 63, and the
    // next line follows at once with bin 0 uncovered
    plan_pri(300, 40, 40, 40, 65);
    plan_blank(4'b0001, 5, 6);
    plan_blank(4'b0011, 35, 36);
    plan_blank(4'b1111, 37, 38);
    plan_blank(4'b1100, 56, 63);
    plan_pri(64, 0, 16, 16, 16);
    plan_blank(4'b0010, 20, 20);
    plan_blank(4'b1000, 48, 50);

    // A PRI of 50 cycles cuts this line on a merged bin, and the next line
    // opens at once with a marker
    plan_pri(300, 40, 40, 40, 65);
    plan_blank(4'b0001, 19, 19);
    plan_pri(50, 12, 12, 12, 12);
    plan_blank(4'b0001, 0, 1);
    plan_blank(4'b0001, 11, 11);
    plan_pri(300, 40, 40, 40, 65);

    // Random extents, blanks and short PRIs
    for (int k = 0; k < 24; k++) begin
      int limit [BEAMS];
      for (int b = 0; b < BEAMS; b++)
        limit[b] = ($urandom_range(0, 4) == 0) ? 0 : $urandom_range(1, 75);
      plan_pri(($urandom_range(0, 2) == 0) ? $urandom_range(40, 99) : 300,
               limit[0], limit[1], limit[2], limit[3]);
      repeat ($urandom_range(3, 8)) begin
        int first;
        first = $urandom_range(0, 99);
        plan_blank(4'($urandom_range(1, 15)), first, first + $urandom_range(0, 15));
      end
    end

    strobes   = planned.size() + 1;
    quiet_bus = 0;
    traffic   = TRAFFIC_PLANNED;
    start_strobes(300);
    wait_strobes(3);
    count_blank_cases = 1;
    wait_strobes(strobes - 3);
    traffic = TRAFFIC_NONE;
    wait_lines_done();
    count_blank_cases = 0;

    // Every case must have been seen
    holes = 0;
    for (int n = 0; n < CASES; n++) begin
      $display("%-52s %0d bins", case_names[n], case_bins[n]);
      if (case_bins[n] == 0)
        holes++;
    end
    if (holes > 0)
      fail($sformatf("blank marker steps left %0d cases uncovered", holes));
  endtask

  task automatic test_blank_marker();
    blank_marker_steps();
    end_run();
  endtask

  // ===========================================================================
  // Test selection
  // ===========================================================================

  initial begin
    int seed;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    #1;
    start_bench();
    case (test_name)
      "workload":      test_workload();
      "partial":       test_partial();
      "idle":          test_idle();
      "gaps":          test_gaps();
      "crossfade":     test_crossfade();
      "fullscale":     test_fullscale();
      "strobes":       test_strobes();
      "registers":     test_registers();
      "apply":         test_apply();
      "compute_reset": test_compute_reset();
      "fabric_reset":  test_fabric_reset();
      "windows":       test_windows();
      "blank_marker":  test_blank_marker();
      default: begin
        fail({"unknown test ", test_name});
        finish_run();
      end
    endcase
  end

endmodule
