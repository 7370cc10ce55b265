// =============================================================================
// mackay_xcheck_tb.sv : four-state check of the control outputs
// =============================================================================

`timescale 1ns/1ps

// Block under test, named by the design file's bench defines
`ifndef MACKAY_DUT
  `define MACKAY_DUT mackay_emu
`endif

module mackay_xcheck_tb;

  // ===========================================================================
  // Clocks and ports
  // ===========================================================================

  localparam real HCLK_NS  = 20.0;
  localparam int  PRI      = 100;
  localparam int  CYCLES   = 900;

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
    #3.0;
    forever begin
      hclk = 1'b1;
      #(HCLK_NS / 2.0);
      hclk = 1'b0;
      #(HCLK_NS / 2.0);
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

  // Single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  `MACKAY_DUT dut (.*);

  // ===========================================================================
  // Unknown values on the control outputs
  // ===========================================================================

  bit    checking    = 0;
  int    clk_checks  = 0;
  int    hclk_checks = 0;
  int    unknowns    = 0;
  string design_name = "design";

  function automatic void report_unknown(string port, string value);
    unknowns++;
    if (unknowns <= 20)
      $display("%0.1f ns: %s is %s", $realtime, port, value);
  endfunction

  // Outputs are sampled in the middle of each cycle, away from the edges
  always @(negedge clk) begin
    if (checking) begin
      clk_checks++;
      if ($isunknown(rc_tvalid)) report_unknown("rc_tvalid", $sformatf("%b", rc_tvalid));
      if ($isunknown(rc_tuser))  report_unknown("rc_tuser", $sformatf("%b", rc_tuser));
      if ($isunknown(rc_tlast))  report_unknown("rc_tlast", $sformatf("%b", rc_tlast));
      if ($isunknown(scan_out))  report_unknown("scan_out", $sformatf("%b", scan_out));
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      hclk_checks++;
      if ($isunknown(ahb_hreadyout)) report_unknown("ahb_hreadyout", $sformatf("%b", ahb_hreadyout));
      if ($isunknown(ahb_hresp))     report_unknown("ahb_hresp", $sformatf("%b", ahb_hresp));
    end
  end

  // ===========================================================================
  // Receiver and timing generator
  // ===========================================================================

  // Two beams, three samples in four cycles, some of them blanked
  bit traffic = 0;
  int cycle   = 0;

  always @(posedge clk) begin
    #1;
    cycle++;
    tg_pri_strobe = traffic && (cycle % PRI == 0);
    rx_tvalid     = traffic && ($urandom_range(0, 3) != 0);
    rx_tuser      = 2'(cycle % 2);
    rx_tdata      = $urandom;
    tg_tx_blank   = traffic && ($urandom_range(0, 15) == 0);
  end

  // ===========================================================================
  // AHB-Lite master
  // ===========================================================================

  localparam logic [9:0] CONTROL   = 10'h008;
  localparam logic [9:0] LINE_LAST = 10'h00C;
  localparam logic [9:0] COMMIT    = 10'h010;
  localparam logic [9:0] STATUS    = 10'h014;
  localparam logic [9:0] BEAM      = 10'h100;

  // One transfer between idle cycles
  task automatic transfer(input bit write, input logic [9:0] address, input logic [31:0] data);
    @(posedge hclk);
    #1;
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    @(posedge hclk);
    #1;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? data : '0;
    do
      @(posedge hclk);
    while (ahb_hreadyout !== 1'b1);
  endtask

  task automatic write_beam(int beam, int start, int length, int offset, int step);
    logic [9:0] base;
    base = BEAM + 10'(beam * 'h40);
    transfer(1, base + 10'h00, start);
    transfer(1, base + 10'h04, length);
    transfer(1, base + 10'h08, offset);
    transfer(1, base + 10'h0C, step);
    transfer(1, base + 10'h10, 1024);
    transfer(1, base + 10'h14, 512);
  endtask

  task automatic configure();
    write_beam(0, 0, 60, 0, 4096);
    write_beam(1, 0, 60, 30, 0);
    transfer(1, LINE_LAST, 79);
    transfer(1, CONTROL, 3);
    transfer(1, COMMIT, 1);
    transfer(1, COMMIT, 1);
    transfer(0, STATUS, 0);
  endtask

  // ===========================================================================
  // Resets and run
  // ===========================================================================

  // Both resets fall before the first clock edge, so that every flop is
  // reset before it is clocked
  task automatic reset_both();
    #1;
    rst_n       = 1'b0;
    ahb_hresetn = 1'b0;
    repeat (4)
      @(posedge hclk);
    #0.25;
    ahb_hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic fabric_reset();
    @(posedge hclk);
    #5.0;
    ahb_hresetn = 1'b0;
    repeat (3)
      @(posedge hclk);
    #0.25;
    ahb_hresetn = 1'b1;
  endtask

  task automatic compute_reset();
    #3.7;
    rst_n = 1'b0;
    repeat (3)
      @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin
    void'($value$plusargs("design=%s", design_name));
    reset_both();
    checking = 1;
    configure();
    traffic = 1;

    // Commits, a fabric reset and a compute reset while samples and lines flow
    wait (cycle == 2 * PRI + 30);
    fork
      fabric_reset();
      transfer(0, STATUS, 0);
    join
    transfer(0, BEAM + 10'h04, 0);
    transfer(1, COMMIT, 1);
    wait (cycle == 4 * PRI + 55);
    compute_reset();
    transfer(1, COMMIT, 1);
    transfer(0, STATUS, 0);
    configure();

    wait (cycle == CYCLES);
    if (unknowns == 0) begin
      $display("check_xprop: PASS no unknown control output in %0d clk and %0d hclk cycles at %0.3f ns (%s)",
               clk_checks, hclk_checks, clk_ns, design_name);
    end else begin
      $display("check_xprop: FAIL %0d unknown control output samples in %0d clk and %0d hclk cycles at %0.3f ns (%s)",
               unknowns, clk_checks, hclk_checks, clk_ns, design_name);
      $error("unknown control outputs");
    end
    $finish;
  end

endmodule
