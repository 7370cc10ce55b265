// =============================================================================
// mackay_scan_tb.sv : shift of a pattern through every scan chain
// =============================================================================

`timescale 1ns/1ps

// Block under test, named by the design file's bench defines
`ifndef MACKAY_DUT
  `define MACKAY_DUT mackay_emu
`endif

module mackay_scan_tb;

  localparam int  CHAINS      = 8;
  localparam int  FIRST_HCLK  = 6;
  localparam int  EXTRA       = 64;
  localparam real SHIFT_NS    = 40.0;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic        clk           = 1'b0;
  logic        hclk          = 1'b0;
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
  logic        ahb_hready    = 1'b1;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  logic        scan_en       = 1'b1;
  logic        scan_mode     = 1'b1;
  logic [7:0]  scan_in       = '0;
  wire  [7:0]  scan_out;

  `MACKAY_DUT dut (.*);

  // ===========================================================================
  // Shift
  // ===========================================================================

  int    length [CHAINS];
  bit    inverted [CHAINS];
  bit    pattern [CHAINS][$];
  logic  seen [CHAINS][$];
  int    failures       = 0;
  int    longest        = 0;
  int    longest_fabric = 0;
  string design_name    = "design";
  string lengths        = "";

  // Shifts the chains of one clock together, with the other clock stopped, so
  // that a flop on the wrong clock breaks its chain. Before edge t the chains
  // get bit t of their pattern; after it scan_out is sampled mid-cycle.
  task automatic shift(bit fabric, int edges);
    for (int t = 0; t < edges; t++) begin
      for (int i = 0; i < CHAINS; i++)
        if ((i >= FIRST_HCLK) == fabric) begin
          pattern[i].push_back(1'($urandom));
          scan_in[i] = pattern[i][t];
        end
      #(SHIFT_NS / 2.0);
      if (fabric)
        hclk = 1'b1;
      else
        clk = 1'b1;
      #(SHIFT_NS / 4.0);
      for (int i = 0; i < CHAINS; i++)
        if ((i >= FIRST_HCLK) == fabric)
          seen[i].push_back(scan_out[i]);
      #(SHIFT_NS / 4.0);
      clk  = 1'b0;
      hclk = 1'b0;
    end
  endtask

  // seen[t] is taken after edge t + 1, so a chain of n flops gives
  // seen[t] = pattern[t + 1 - n], inverted where the chain inverts
  function automatic bit shifts_by(int i, int n, bit report);
    for (int t = n - 1; t < seen[i].size(); t++)
      if (seen[i][t] !== (pattern[i][t + 1 - n] ^ inverted[i])) begin
        if (report)
          $display("chain %0d: after edge %0d scan_out is %b, expected %b",
                   i, t + 1, seen[i][t], pattern[i][t + 1 - n] ^ inverted[i]);
        return 0;
      end
    return 1;
  endfunction

  function automatic int seen_length(int i);
    for (int n = 1; n <= seen[i].size() - EXTRA / 2; n++)
      if (shifts_by(i, n, 0))
        return n;
    return -1;
  endfunction

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    void'($value$plusargs("design=%s", design_name));
    for (int i = 0; i < CHAINS; i++) begin
      int polarity;
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i]) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", i), polarity)) begin
        $display("check_scan: FAIL no length or polarity given for chain %0d", i);
        $error("missing chain length");
        $finish;
      end
      inverted[i] = polarity[0];
      lengths = {lengths, $sformatf(" %0d", length[i])};
      if (i < FIRST_HCLK)
        longest = (length[i] > longest) ? length[i] : longest;
      else
        longest_fabric = (length[i] > longest_fabric) ? length[i] : longest_fabric;
    end

    #(SHIFT_NS);
    shift(0, longest + EXTRA);
    shift(1, longest_fabric + EXTRA);

    for (int i = 0; i < CHAINS; i++) begin
      int n;
      n = seen_length(i);
      if (length[i] < 1 || !shifts_by(i, length[i], 1)) begin
        failures++;
        if (n > 0)
          $display("chain %0d: %0d flops in the netlist, the pattern comes out after %0d edges", i, length[i], n);
        else
          $display("chain %0d: %0d flops in the netlist, the pattern never comes out", i, length[i]);
      end
    end

    if (failures == 0) begin
      $display("check_scan: PASS %0d chains shift exactly their lengths (%s), nothing unknown (%s)",
               CHAINS, lengths.substr(1, lengths.len() - 1), design_name);
    end else begin
      $display("check_scan: FAIL %0d of %0d chains do not shift their lengths (%s)", failures, CHAINS, design_name);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
