module sram_solve (
  input  logic        clk,
  input  logic        bist_rst,
  input  logic        bist_mode,
  input  logic        scan_en,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [1:0]  whalf,
  input  logic        bist_sel,
  input  logic        bist_write,
  input  logic [5:0]  bist_addr,
  input  logic        bist_bit,
  output logic        bist_fail
);

  logic        test_active;
  logic        test_read;
  logic        test_write;
  logic [5:0]  test_addr;
  logic [63:0] test_wdata;
  logic        read_clk;
  logic        write_clk;
  logic        macro_ren;
  logic [5:0]  macro_raddr;
  logic [63:0] macro_rdata;
  logic        macro_wen;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;

  mbist_collar #(
    .ADDR_WIDTH (6),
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
    .func_read   (ren),
    .macro_rdata (macro_rdata),
    .test_active (test_active),
    .test_read   (test_read),
    .test_write  (test_write),
    .test_addr   (test_addr),
    .test_wdata  (test_wdata),
    .rdata       (rdata),
    .fail        (bist_fail)
  );

  // macro pin mux
  // the test reads and writes one address a cycle, so both ports share its address register
  assign macro_ren = test_active ? test_read : ren;
  assign macro_raddr = test_active ? test_addr : raddr;
  assign macro_wen = test_active ? test_write : wen;
  assign macro_waddr = test_active ? test_addr : waddr;
  assign macro_wdata = test_active ? test_wdata : wdata;

  // one gate per port, open for its accesses and in reset
  clock_gate u_read_clock_gate (
    .clk     (clk),
    .en      (ren | bist_rst | test_read),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  clock_gate u_write_clock_gate (
    .clk     (clk),
    .en      (wen | bist_rst | test_write),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (macro_rdata),
    .wclk      (write_clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({{32{whalf[1] | test_active}}, {32{whalf[0] | test_active}}})
  );

endmodule
