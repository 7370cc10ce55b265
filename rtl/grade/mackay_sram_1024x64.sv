// =============================================================================
// mackay_sram_1024x64.sv : single-port 1024 x 64 SRAM macro wrapper
// =============================================================================

module mackay_sram
  import mackay_pkg::*;
(
  input  logic                  clk,
  input  logic                  men,
  input  logic                  wen,
  input  logic                  ren,
  input  logic [ADDR_WIDTH-1:0] addr,
  input  logic [63:0]           din,
  input  logic [1:0]            half_mask,
  output logic [63:0]           dout
);

  logic [63:0] bit_mask;

  assign bit_mask = {{32{half_mask[1]}}, {32{half_mask[0]}}};

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
