module sram_channel (
  input  logic        clk,
  input  logic        bist_rst,
  input  logic        bist_mode,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_sel,
  input  logic        bist_write,
  input  logic [6:0]  bist_addr,
  input  logic        bist_bit,
  output logic        bist_fail
);

  logic        test_active;
  logic        test_read;
  logic        test_write;
  logic [6:0]  test_addr;
  logic        macro_clk;
  logic        macro_ce;
  logic        macro_we;
  logic [6:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;

  mbist_collar #(
    .ADDR_WIDTH (7),
    .DATA_WIDTH (64)
  ) u_collar (
    .clk         (clk),
    .rst         (bist_rst),
    .scan_en     (scan_en),
    .bist_mode   (bist_mode),
    .bist_sel    (bist_sel),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_bit    (bist_bit),
    .func_read   (ce & !we),
    .macro_rdata (macro_rdata),
    .test_active (test_active),
    .test_read   (test_read),
    .test_write  (test_write),
    .test_addr   (test_addr),
    .test_wdata  (),
    .rdata       (rdata),
    .fail        (bist_fail)
  );

  // macro pin mux
  assign macro_ce = test_active ? (test_read | test_write) : ce;
  assign macro_we = test_active ? test_write : we;
  assign macro_addr = test_active ? test_addr : addr;
  assign macro_wdata = wdata;

  // open for every access, and in reset
  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (ce | bist_rst | test_read | test_write),
    .test_en (scan_en),
    .gclk    (macro_clk)
  );

  fakeram7_128x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

endmodule
