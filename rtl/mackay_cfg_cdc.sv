// =============================================================================
// mackay_cfg_cdc.sv : commit handshake and status crossing
// =============================================================================

module mackay_cfg_cdc
  import mackay_pkg::*;
(
  input  logic        hclk,
  input  logic        ahb_hresetn,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  cfg_t        staging_cfg,
  input  logic        commit,
  output logic        commit_ready,
  output logic        commit_pending,
  output logic        compute_reset,
  output logic [15:0] count_applied,
  output logic [15:0] count_abandoned,
  output logic [15:0] status_dropped,
  output logic [15:0] status_ignored,
  output logic [15:0] status_cut,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apply_done,
  input  logic [15:0] count_dropped,
  input  logic [15:0] count_ignored,
  input  logic [15:0] count_cut,
  output logic        apply_pending,
  output cfg_t        xfer_cfg
);

  localparam logic [15:0] COUNT_LIMIT = 16'hFFFF;

  // Levels that cross between the domains
  logic        request;
  logic        ack;
  logic        status_request;
  logic        snapshot_ack;
  logic [47:0] snapshot;

  // ===========================================================================
  // Compute reset link
  // ===========================================================================

  // A compute reset clears answered at once, and it stays low until the
  // fabric side has answered with echo. The compute side then raises answered
  // and, once echo has fallen again, counts itself linked: only then does it
  // take a request or a status request. The fabric side sees the compute
  // domain in reset while answered is low or either of the two echo stages is
  // high. It therefore sees a reset of any length through its synchronizer,
  // drops a request raised before it saw the reset, and ends its hold only
  // after the compute side has seen echo. The fabric stages have no reset, so
  // that a fabric reset neither hides a compute reset nor shows one that is not
  // there.
  logic answered;
  logic answered_sync;
  logic echo;
  logic echo_late;
  logic linked;

  // ===========================================================================
  // Fabric side
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Compute reset seen in hclk
  // ---------------------------------------------------------------------------

  // The synchronizer's reset is held inactive, so its stages, like echo and
  // echo_late, have none
  mackay_sync u_sync_answered (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (answered),
    .q     (answered_sync)
  );

  always_ff @(posedge hclk) begin
    echo      <= !answered_sync;
    echo_late <= echo;
  end

  assign compute_reset = !answered_sync || echo || echo_late;

  // ---------------------------------------------------------------------------
  // Fabric reset seen in clk
  // ---------------------------------------------------------------------------

  logic fabric_ready;

  always_ff @(posedge hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      fabric_ready <= 1'b0;
    end else begin
      fabric_ready <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Transfer register
  // ---------------------------------------------------------------------------

  // It has no reset. A fabric reset then leaves a committed set whole for a
  // capture that races it.
  logic transfer_gclk;
  cfg_t transfer;

  mackay_clock_gate u_gate_transfer (
    .clk     (hclk),
    .enable  (commit),
    .scan_en (scan_en),
    .gclk    (transfer_gclk)
  );

  always_ff @(posedge transfer_gclk) begin
    transfer <= staging_cfg;
  end

  // The last beam has no step, and its transfer bits drive nothing
  always_comb begin
    xfer_cfg                          = transfer;
    xfer_cfg.beam[BEAMS-1].xfade_step = '0;
  end

  // ---------------------------------------------------------------------------
  // Request and acknowledge
  // ---------------------------------------------------------------------------

  // The acknowledge synchronizer resets high and an acknowledge counts only
  // after it has been seen low since the commit. A fabric reset can leave the
  // compute side acknowledging the previous commit, and that stale level must
  // not complete a commit made in the first cycles after the reset.
  logic ack_sync;
  logic ack_low_seen;
  logic ack_seen;
  logic applied_inc;
  logic abandoned_inc;

  mackay_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_ack (
    .clk   (hclk),
    .rst_n (ahb_hresetn),
    .d     (ack),
    .q     (ack_sync)
  );

  assign ack_seen      = request && ack_sync && ack_low_seen;
  assign applied_inc   = ack_seen && !compute_reset;
  assign abandoned_inc = compute_reset && (request || commit);

  assign commit_ready   = !request && !compute_reset;
  assign commit_pending = request;

  always_ff @(posedge hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      request      <= 1'b0;
      ack_low_seen <= 1'b0;
    end else begin
      request      <= !compute_reset && (commit || (request && !ack_seen));
      ack_low_seen <= (ack_low_seen && !commit) || !ack_sync;

      // The transfer register never changes under a pending request
      assert (!(commit && request));
    end
  end

  // ---------------------------------------------------------------------------
  // Fabric counters
  // ---------------------------------------------------------------------------

  logic applied_gclk;
  logic abandoned_gclk;

  mackay_clock_gate u_gate_applied (
    .clk     (hclk),
    .enable  (applied_inc && count_applied != COUNT_LIMIT),
    .scan_en (scan_en),
    .gclk    (applied_gclk)
  );

  mackay_clock_gate u_gate_abandoned (
    .clk     (hclk),
    .enable  (abandoned_inc && count_abandoned != COUNT_LIMIT),
    .scan_en (scan_en),
    .gclk    (abandoned_gclk)
  );

  always_ff @(posedge applied_gclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      count_applied <= '0;
    end else begin
      count_applied <= count_applied + 16'd1;
    end
  end

  always_ff @(posedge abandoned_gclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      count_abandoned <= '0;
    end else begin
      count_abandoned <= count_abandoned + 16'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Status copy
  // ---------------------------------------------------------------------------

  // Two-phase handshake. The copy is taken when the acknowledge matches the
  // request, which then toggles for the next snapshot. Both ends restart
  // together after either reset, so that every copy waits for the
  // acknowledge of a snapshot loaded after its request. The compute end is
  // held cleared, with its acknowledge low, while the compute side is not
  // linked and, through a reset synchronizer of ahb_hresetn, while the fabric
  // is in reset. The fabric end restarts with its request raised, after
  // ahb_hresetn and while it sees the compute domain in reset, and its copy
  // reads zero until the first acknowledge.
  logic status_ack_sync;
  logic status_take;
  logic status_gclk;

  assign status_take = status_ack_sync == status_request;

  mackay_sync u_sync_status_ack (
    .clk   (hclk),
    .rst_n (ahb_hresetn),
    .d     (snapshot_ack),
    .q     (status_ack_sync)
  );

  always_ff @(posedge hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      status_request <= 1'b1;
    end else begin
      status_request <= compute_reset || (status_request ^ status_take);
    end
  end

  // Counters of a compute side in reset read as zero
  mackay_clock_gate u_gate_status (
    .clk     (hclk),
    .enable  (status_take || compute_reset),
    .scan_en (scan_en),
    .gclk    (status_gclk)
  );

  always_ff @(posedge status_gclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      status_dropped <= '0;
      status_ignored <= '0;
      status_cut     <= '0;
    end else begin
      status_dropped <= compute_reset ? 16'd0 : snapshot[15:0];
      status_ignored <= compute_reset ? 16'd0 : snapshot[31:16];
      status_cut     <= compute_reset ? 16'd0 : snapshot[47:32];
    end
  end

  // ===========================================================================
  // Compute side
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Reset link
  // ---------------------------------------------------------------------------

  logic echo_sync;

  mackay_sync u_sync_echo (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (echo),
    .q     (echo_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answered <= 1'b0;
      linked   <= 1'b0;
    end else begin
      answered <= answered || echo_sync;
      linked   <= linked || (answered && !echo_sync);
    end
  end

  // ---------------------------------------------------------------------------
  // Request capture
  // ---------------------------------------------------------------------------

  // Once linked the compute side takes a request only after it has seen the
  // request low. The fabric side has dropped by then every request raised
  // before it saw the reset, so none of them is applied afterwards.
  logic request_sync;
  logic armed;

  mackay_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign apply_pending = armed && request_sync && !ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      ack   <= 1'b0;
    end else begin
      armed <= armed || (linked && !request_sync);
      ack   <= apply_done || (ack && request_sync);
    end
  end

  // ---------------------------------------------------------------------------
  // Counter snapshot
  // ---------------------------------------------------------------------------

  // The snapshot has no reset: it loads only on a status request, and the
  // fabric side copies it only after the acknowledge of that load has passed
  // its synchronizer.
  logic fabric_source;
  logic fabric_running;
  logic status_request_sync;
  logic snapshot_load;
  logic snapshot_gclk;

  // The fabric reset reaches the clk domain from a register, so that its
  // input budget at the port stays with the hclk registers. Test mode takes
  // the port, as every reset synchronizer does.
  assign fabric_source = scan_mode ? ahb_hresetn : fabric_ready;

  mackay_reset_sync u_reset_sync_fabric (
    .clk       (clk),
    .rst_n_in  (fabric_source),
    .scan_mode (scan_mode),
    .rst_n_out (fabric_running)
  );

  mackay_sync u_sync_status_request (
    .clk   (clk),
    .rst_n (fabric_running),
    .d     (status_request),
    .q     (status_request_sync)
  );

  assign snapshot_load = linked && status_request_sync != snapshot_ack;

  always_ff @(posedge clk or negedge fabric_running) begin
    if (!fabric_running) begin
      snapshot_ack <= 1'b0;
    end else begin
      snapshot_ack <= linked && status_request_sync;
    end
  end

  mackay_clock_gate u_gate_snapshot (
    .clk     (clk),
    .enable  (snapshot_load),
    .scan_en (scan_en),
    .gclk    (snapshot_gclk)
  );

  always_ff @(posedge snapshot_gclk) begin
    snapshot <= {count_cut, count_ignored, count_dropped};
  end

endmodule
