// 256 x 64 SRAM macro as the release comparison sees it: the BIST port mux of
// the macro's behavioural model in front of an opaque array
//
// A_BIST_EN selects every pin of the BIST port, the clock included. The array
// only sees the pins that can change its contents or its read register, so an
// address, data or mask that goes with no access is shown as zero. Both
// releases read the same model, and the array is compared at its pins.
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  wire        clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        write = enable & (A_BIST_EN ? A_BIST_WEN : A_WEN);
  wire        read = enable & (A_BIST_EN ? A_BIST_REN : A_REN);
  wire [7:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [63:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;

  mbf_sram_array u_array (
    .CLK  (clock),
    .WEN  (write),
    .REN  (read),
    .ADDR ((write | read) ? address : 8'd0),
    .DIN  (write ? data & mask : 64'd0),
    .BM   (write ? mask : 64'd0),
    .DLY  (A_DLY),
    .DOUT (A_DOUT)
  );

endmodule

// the array, a black box
module mbf_sram_array (
  input         CLK,
  input         WEN,
  input         REN,
  input  [7:0]  ADDR,
  input  [63:0] DIN,
  input  [63:0] BM,
  input         DLY,
  output [63:0] DOUT
);
endmodule
