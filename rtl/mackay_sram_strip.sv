// =============================================================================
// mackay_sram_strip.sv : one bank of four SRAMs with pin registers
// =============================================================================

module mackay_sram_strip
  import mackay_pkg::*;
#(
  parameter logic BANK = 1'b0
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic [BEAMS-1:0]                 wr_valid,
  input  logic [BEAMS-1:0]                 wr_parity,
  input  logic [BEAMS-1:0][ADDR_WIDTH-1:0] wr_addr,
  input  logic [BEAMS-1:0][63:0]           wr_data,
  input  logic [BEAMS-1:0][1:0]            wr_mask,
  input  logic [BEAMS-1:0]                 rd_valid,
  input  logic                             rd_parity,
  input  logic [ADDR_WIDTH-1:0]            rd_addr,
  output logic [BEAMS-1:0][63:0]           rd_data
);

  logic [BEAMS-1:0] write;
  logic [BEAMS-1:0] read;
  logic [BEAMS-1:0] access;
  logic [BEAMS-1:0] read_pending;
  logic             pin_gclk;

  // SRAM enables of the whole strip, clocked for an access and the two
  // cycles that clear its enables and read flag
  mackay_clock_gate u_gate_pin (
    .clk     (clk),
    .enable  ((|write) || (|read) || (|access) || (|read_pending)),
    .scan_en (scan_en),
    .gclk    (pin_gclk)
  );

  for (genvar b = 0; b < BEAMS; b++) begin : g_beam
    assign write[b] = wr_valid[b] && wr_parity[b] == BANK;
    assign read[b]  = rd_valid[b] && rd_parity == BANK;

    // -------------------------------------------------------------------------
    // Input registers at the SRAM pins
    // -------------------------------------------------------------------------

    logic                  address_gclk;
    logic                  data_gclk;
    logic                  read_gclk;
    logic                  memory_enable;
    logic                  write_enable;
    logic                  read_enable;
    logic                  read_done;
    logic [ADDR_WIDTH-1:0] address;
    logic [63:0]           write_data;
    logic [1:0]            half_mask;
    logic [63:0]           macro_data;
    logic [63:0]           read_data;

    mackay_clock_gate u_gate_address (
      .clk     (clk),
      .enable  (write[b] || read[b]),
      .scan_en (scan_en),
      .gclk    (address_gclk)
    );

    mackay_clock_gate u_gate_data (
      .clk     (clk),
      .enable  (write[b]),
      .scan_en (scan_en),
      .gclk    (data_gclk)
    );

    always_ff @(posedge pin_gclk or negedge rst_n) begin
      if (!rst_n) begin
        memory_enable <= 1'b0;
        write_enable  <= 1'b0;
        read_enable   <= 1'b0;
        read_done     <= 1'b0;
      end else begin
        memory_enable <= write[b] || read[b];
        write_enable  <= write[b];
        read_enable   <= read[b];
        read_done     <= read_enable;

        // The first read of a bank follows its last write, so the writer and
        // the readout never meet on one SRAM
        assert (!(write[b] && read[b]))
          else $error("bank %0d beam %0d: write and read requested together", BANK, b);
        assert (!write[b] || wr_parity[b] == BANK)
          else $error("bank %0d beam %0d: write from a sample of the other parity", BANK, b);

        // Writes of one cycle all come from one PRI, so the other strip is idle
        assert (!write[b] || (wr_valid & (wr_parity ^ {BEAMS{BANK}})) == '0)
          else $error("bank %0d beam %0d: writes to both banks in one cycle", BANK, b);
      end
    end

    assign access[b]       = memory_enable;
    assign read_pending[b] = read_done;

    always_ff @(posedge address_gclk or negedge rst_n) begin
      if (!rst_n) begin
        address <= '0;
      end else begin
        address <= write[b] ? wr_addr[b] : rd_addr;
      end
    end

    always_ff @(posedge data_gclk or negedge rst_n) begin
      if (!rst_n) begin
        write_data <= '0;
        half_mask  <= 2'b00;
      end else begin
        write_data <= wr_data[b];
        half_mask  <= wr_mask[b];
      end
    end

    // -------------------------------------------------------------------------
    // SRAM
    // -------------------------------------------------------------------------

    mackay_sram u_sram (
      .clk       (clk),
      .men       (memory_enable),
      .wen       (write_enable),
      .ren       (read_enable),
      .addr      (address),
      .din       (write_data),
      .half_mask (half_mask),
      .dout      (macro_data)
    );

    // -------------------------------------------------------------------------
    // Read-data registers at the SRAM pins
    // -------------------------------------------------------------------------

    mackay_clock_gate u_gate_read (
      .clk     (clk),
      .enable  (read_done),
      .scan_en (scan_en),
      .gclk    (read_gclk)
    );

    always_ff @(posedge read_gclk or negedge rst_n) begin
      if (!rst_n) begin
        read_data <= '0;
      end else begin
        read_data <= macro_data;
      end
    end

    assign rd_data[b] = read_data;
  end

endmodule
