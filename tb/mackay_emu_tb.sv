// =============================================================================
// mackay_emu_tb.sv : self-checking testbench of the mackay_emu top level
// =============================================================================

`timescale 1ns/1ps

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

  mackay_emu dut (.*);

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

  typedef enum int { TRAFFIC_NONE, TRAFFIC_FULL, TRAFFIC_SPARSE, TRAFFIC_RANDOM, TRAFFIC_SINGLE } traffic_t;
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

  always @(posedge clk) begin
    mackay_model twins [$];
    twins.delete();
    edge_index++;
    foreach (candidates[i])
      candidates[i].clock($realtime, rx_tvalid, rx_tdata, rx_tuser, tg_pri_strobe, tg_tx_blank, twins);
    adopt(twins);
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

  task automatic fabric_reset_assert();
    mackay_model twins [$];
    ahb_hresetn = 1'b0;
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
    c.beam[beam].window_length = 12'(length);
    c.beam[beam].range_offset  = 11'(offset);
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

  // Common end of a run: drain, settle, read the counters, report
  task automatic end_run(bit read_back = 1);
    stop_strobes();
    wait_lines_done();
    traffic = TRAFFIC_NONE;
    if (read_back) begin
      wait_cycles(80);
      read_status_counters();
    end
    if (candidates.size() > 1)
      fail($sformatf("%0d outcomes still open at the end", candidates.size()));
    if (lines_seen > 0) begin
      $display("lines %0d, strobe to first bin min %0d max %0d cycles", lines_seen, latency_min, latency_max);
      $display("FIGURE strobe_to_bin_cycles %0d", latency_max);
    end
    $display("beats checked %0d, strobes %0d (held back %0d)", beats_checked, strobes_sent, strobes_held);
    finish_run();
  endtask

  // Reset of both domains at the start
  task automatic start_bench();
    longint first_edge;
    mackay_model first;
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

  task automatic test_workload();
    cfg_t   c;
    longint edge_mark;
    longint samples_mark;
    longint edges;
    longint samples;
    set_watchdog(40000);

    c = empty_cfg();
    c.beam_enable = 4'hF;
    c.line_last   = 11'd2047;
    for (int b = 0; b < BEAMS; b++) begin
      set_beam(c, b, 0, 525, 500 * b, 1311);
      set_fd_taps(c, b);
    end
    apply_cfg(c);

    // 525 samples per beam in a PRI of 2,100 cycles: every window is open up to the strobe
    quiet_bus = 1;
    traffic   = TRAFFIC_FULL;
    start_strobes(2100);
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

  task automatic test_partial();
    cfg_t c;
    set_watchdog(30000);

    c = empty_cfg();
    c.beam_enable = 4'b0010;
    set_beam(c, 1, 0, 600, 100, 0);
    set_fd_taps(c, 1);
    apply_cfg(c);

    quiet_bus     = 1;
    traffic       = TRAFFIC_SPARSE;
    traffic_beam  = 1;
    traffic_every = 4;
    start_strobes(2400);
    wait_strobes(7);
    traffic = TRAFFIC_NONE;
    end_run();
  endtask

  // ---------------------------------------------------------------------------
  // Idle: windows closed, strobes running, no bus traffic
  // ---------------------------------------------------------------------------

  // The receiver keeps delivering samples at the full rate, which the closed
  // windows drop, so that the idle figure includes the input registers.
  task automatic test_idle();
    set_watchdog(30000);
    quiet_bus = 1;
    traffic   = TRAFFIC_FULL;
    start_strobes(2500);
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
    c.line_last   = 11'd599;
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
    c.line_last = 11'd649;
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
    c.line_last   = 11'($urandom_range(380, 560));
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
    c.line_last   = 11'd349;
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
    c.line_last   = 11'd399;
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
    c.line_last   = 11'd99;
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
    c.line_last = 11'd0;
    apply_cfg(c);
    wait_strobes(2);
    c.line_last = 11'd1;
    apply_cfg(c);
    wait_strobes(2);

    // Full-length lines cut by the next strobe
    c.line_last = 11'd2047;
    apply_cfg(c);
    pri_plan = '{700, 2100, 2047, 2048, 2049, 900};
    wait_strobes(7);
    read_status_counters();

    // IGNORED_STROBES saturates at 65535
    c.line_last = 11'd63;
    apply_cfg(c);
    traffic   = TRAFFIC_RANDOM;
    sample_percent = 30;
    pri_plan.delete();
    start_strobes(1);
    for (int k = 0; k < 8; k++) begin
      wait_cycles(8500);
      read_status_counters();

      // A commit is taken at an accepted strobe, never at an ignored one
      if (k == 2) begin
        c.line_last = 11'd40;
        for (int b = 0; b < BEAMS; b++) begin
          set_beam(c, b, 0, 200, 3 * b, 5000);
          set_random_taps(c, b);
        end
        apply_cfg(c);
      end
    end
    start_strobes(300);
    wait_strobes(2);
    end_run();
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
    c.line_last   = 11'd199;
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

    // A refused commit keeps the staging copy and the transfer register
    wait_commit_ready();
    stop_strobes();
    c.line_last = 11'd179;
    write_cfg(c);
    void'(post(make_op(OP_WRITE, ADDR_COMMIT, $urandom)));
    void'(post(make_op(OP_WRITE, ADDR_LINE_LAST, 32'd99)));
    void'(post(make_op(OP_WRITE, ADDR_COMMIT, $urandom)));
    void'(post(make_op(OP_READ, ADDR_LINE_LAST)));
    ahb_drain();
    start_strobes(300);
    wait_strobes(3);
    read_all_registers();
    end_run();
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
      c.line_last = 11'($urandom_range(120, 179));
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
    a.line_last   = 11'd299;
    for (int k = 0; k < BEAMS; k++) begin
      set_beam(a, k, 0, 100, 70 * k, 1200);
      set_fd_taps(a, k);
    end
    b = a;
    b.line_last   = 11'd99;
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
    end_run();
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
    a.line_last   = 11'd139;
    b.line_last   = 11'd119;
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
    end_run();
  endtask

  // ---------------------------------------------------------------------------
  // Windows ending at the strobe, history across PRIs, bins beyond 2047
  // ---------------------------------------------------------------------------

  task automatic test_windows();
    cfg_t c;
    cfg_t plan [$];
    set_watchdog(200000);

    // Odd windows whose last sample comes just before the strobe, so every
    // beam holds a half word when the PRI ends (PRI of 4 x 150 cycles)
    c = empty_cfg();
    c.beam_enable = 4'hF;
    c.line_last   = 11'd599;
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

    // Windows running past bin 2047
    c.line_last = 11'd2047;
    set_beam(c, 0, 0, 150, 1990, 500);
    set_beam(c, 1, 5, 140, 2047, 500);
    set_beam(c, 2, 0, 149, 1900, 500);
    set_beam(c, 3, 10, 130, 2040, 0);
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
      set_beam(c, b, 1, 4095, 2047, 100);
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
    c.line_last   = 11'd599;
    set_beam(c, 0, 65000, 4095, 0, 0);
    set_fd_taps(c, 0);
    apply_cfg(c);
    traffic      = TRAFFIC_SINGLE;
    traffic_beam = 0;
    pri_plan     = '{65700, 800};
    wait_strobes(3);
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
      default: begin
        fail({"unknown test ", test_name});
        finish_run();
      end
    endcase
  end

endmodule
