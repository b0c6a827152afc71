// Wrapper of the 256 x 64 single-port SRAM
module mbf_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,

  // read by the window check alone
  input  logic        rst_n,

  // mission port; owned closes it while the self-test holds the macro
  input  logic        enable,
  input  logic        owned,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata,

  // BIST port, driven from the self-test's pin registers
  input  logic        bist_en,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  input  logic [63:0] bist_wmask
);

  logic macro_enable;
  logic macro_bist_enable;
  logic macro_bist_en;

  // Shift holds both enables low, so the unreset scan flops behind the pins
  // neither write the array nor burn its power. A_BIST_EN is held low too, so
  // that it never toggles in shift and ATPG only has to load its register
  // with 0.
  assign macro_enable = enable & ~owned & ~scan_en;
  assign macro_bist_enable = bist_enable & ~scan_en;
  assign macro_bist_en = bist_en & ~scan_en;

  // A_DLY is tied high as the datasheet asks. A_BIST_CLK is the same net as
  // A_CLK, because the Liberty times A_DOUT from A_CLK alone.
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        (wmask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_en),
    .A_BIST_MEN  (macro_bist_enable),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   (bist_wmask)
  );

  // BIST window
  // The datasheet allows no access in the cycle before, of and after a change
  // of A_BIST_EN, and this holds in reset too. Until the first assertion of
  // rst_n the unreset enables hold power-up values, so the check runs only on
  // changes from the third clk edge after it. The flag that remembers the
  // first reset is a two-state bit, so that it starts at 0 also in runs from
  // random registers. Only the assertion reads it, and synthesis drops it.
  logic access;
  bit   reset_seen;

  assign access = macro_enable | macro_bist_enable;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  bist_window : assert property (@(posedge clk)
    $past(reset_seen, 4) && ($past(macro_bist_en, 1) != $past(macro_bist_en, 2))
    |-> !$past(access, 2) && !$past(access, 1) && !access);

endmodule
