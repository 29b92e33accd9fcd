// 512x32 SRAM with self-test access

module sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        en0,
  input  logic        we0,
  input  logic [8:0]  addr0,
  input  logic [31:0] wdata0,
  output logic [31:0] rdata0,

  input  logic        en1,
  input  logic [8:0]  addr1,
  output logic [31:0] rdata1,

  input  logic        bist_sel,
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic [8:0]  bist_addr,
  input  logic        bist_wbit,
  input  logic        bist_check,
  input  logic        bist_ebit,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        csb0;
  logic        web0;
  logic [8:0]  macro_addr0;
  logic [31:0] din0;
  logic [31:0] dout0;
  logic        csb1;
  logic [8:0]  macro_addr1;
  logic [31:0] dout1;
  logic        clk0;
  logic        clk1;

  // Select port 0 source
  assign csb0        = bist_sel ? !bist_en : !en0;
  assign web0        = bist_sel ? !bist_we : !we0;
  assign macro_addr0 = bist_sel ? bist_addr : addr0;
  assign din0        = bist_sel ? {32{bist_wbit}} : wdata0;

  // Select port 1 source, idle while the self-test writes
  assign csb1        = bist_sel ? !(bist_en && !bist_we) : !en1;
  assign macro_addr1 = bist_sel ? bist_addr : addr1;

  // Clock each port only in the cycles in which it is selected
  // The selects leave registers, so each enable settles a full cycle before the edge
  // at which the macro samples its select. The self-test clocks every port.
  clock_gate u_gate0 (
    .clk        (clk),
    .enable     (bist_sel || en0),
    .test_enable(scan_en),
    .gclk       (clk0)
  );

  clock_gate u_gate1 (
    .clk        (clk),
    .enable     (bist_sel || en1),
    .test_enable(scan_en),
    .gclk       (clk1)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk0),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (4'hF),
    .addr0  (macro_addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (clk1),
    .csb1   (csb1),
    .addr1  (macro_addr1),
    .dout1  (dout1)
  );

  assign rdata0 = dout0;
  assign rdata1 = dout1;

  mbist_checker u_checker (
    .clk        (clk),
    .rst_n      (rst_n),
    .check      (bist_check),
    .expect_bit (bist_ebit),
    .clear      (bist_clear),
    .data0      (dout0),
    .data1      (dout1),
    .fail       (bist_fail)
  );

endmodule
