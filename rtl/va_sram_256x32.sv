// Patch SRAM wrapper
module va_sram_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        req,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  input  logic        bist_en,
  input  logic        bist_req,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  output logic [31:0] rdata
);

  logic        pin_men;
  logic        pin_wen;
  logic        pin_ren;
  logic [7:0]  pin_addr;
  logic [31:0] pin_din;
  logic        pin_bist_en;
  logic        pin_bist_men;
  logic        pin_bist_wen;
  logic        pin_bist_ren;
  logic [7:0]  pin_bist_addr;
  logic [31:0] pin_bist_din;
  logic        macro_men;
  logic        macro_wen;
  logic        macro_ren;
  logic        macro_bist_men;
  logic        macro_bist_wen;
  logic        macro_bist_ren;
  logic [31:0] macro_dout;

  // Launch every macro input from the falling edge. The macro needs about
  // 1.05 ns of input hold at the slow corner, which a rising-edge launch
  // misses by about 0.7 ns. Half a cycle gives about 3 ns of hold margin.
  always_ff @(negedge clk) begin
    pin_men <= req;
    pin_wen <= req & write;
    pin_ren <= req & ~write;
    pin_addr <= addr;
    pin_din <= wdata;
    pin_bist_en <= bist_en;
    pin_bist_men <= bist_req;
    pin_bist_wen <= bist_req & bist_write;
    pin_bist_ren <= bist_req & ~bist_write;
    pin_bist_addr <= bist_addr;
    pin_bist_din <= bist_wdata;
  end

  // Hold every access off while scan_en is high. The pin registers are scan
  // cells and shift random data, which would otherwise read and write the
  // macro at random on every shift cycle. The gate follows the registers, so
  // the other pins keep their falling-edge launch.
  assign macro_men = pin_men & ~scan_en;
  assign macro_wen = pin_wen & ~scan_en;
  assign macro_ren = pin_ren & ~scan_en;
  assign macro_bist_men = pin_bist_men & ~scan_en;
  assign macro_bist_wen = pin_bist_wen & ~scan_en;
  assign macro_bist_ren = pin_bist_ren & ~scan_en;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (macro_wen),
    .A_REN       (macro_ren),
    .A_ADDR      (pin_addr),
    .A_DIN       (pin_din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (pin_bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (macro_bist_wen),
    .A_BIST_REN  (macro_bist_ren),
    .A_BIST_ADDR (pin_bist_addr),
    .A_BIST_DIN  (pin_bist_din),
    .A_BIST_BM   ({32{1'b1}})
  );

  // Capture read data with no logic in front, because it arrives about
  // 5.1 ns after the edge at the slow corner.
  always_ff @(posedge clk) begin
    rdata <= macro_dout;
  end

  // In the macro's model a low A_MEN, or low A_WEN and A_REN, is enough to
  // block an access, so a missing gate shows only at the pins. No enable pin
  // may be high at a rising edge while scan_en is high.
  a_scan_holds_access : assert property (
    @(posedge clk) scan_en |-> !(macro_men || macro_wen || macro_ren || macro_bist_men || macro_bist_wen || macro_bist_ren)
  );

endmodule
