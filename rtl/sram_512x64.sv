// 512x64 single-port SRAM macro with 53 used bits and registered read data.
module sram_512x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [52:0] wdata,
  output logic [52:0] rdata
);

  // Bits 63:53 are written as 0 and never read back.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] macro_dout;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        read_strobe;
  logic        capture_clk;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write & enable),
    .A_REN       (~write & enable),
    .A_ADDR      (addr),
    .A_DIN       ({11'b0, wdata}),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'b0),
    .A_BIST_DIN  (64'b0),
    .A_BIST_BM   (64'b0)
  );

  // Capture after reads only
  always_ff @(posedge clk) begin
    read_strobe <= enable & ~write;
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_strobe),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rdata <= macro_dout[52:0];
  end

endmodule
