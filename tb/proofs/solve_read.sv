module solve_read_proof (
  input  logic        clk,
  input  logic        rst_in,
  input  logic        mode_in,
  input  logic        scan_en,
  input  logic        ren,
  input  logic [5:0]  raddr,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        bist_sel,
  input  logic        bist_write,
  input  logic [5:0]  bist_addr,
  input  logic        bist_bit,
  output logic [63:0] taken,
  output logic        bist_fail
);

  // every reset lasts three cycles or more, and the mode changes only in reset
  logic rst_1;
  logic rst_2;
  logic bist_rst;
  logic mode;

  always_ff @(posedge clk) begin
    rst_1 <= rst_in;
    rst_2 <= rst_1;
    if (rst_in) begin
      mode <= mode_in;
    end
  end

  assign bist_rst = rst_in | rst_1 | rst_2;

  logic [63:0] rdata;

  sram_solve u_solve (
    .clk        (clk),
    .bist_rst   (bist_rst),
    .bist_mode  (mode),
    .scan_en    (scan_en),
    .ren        (ren),
    .raddr      (raddr),
    .rdata      (rdata),
    .wen        (wen),
    .waddr      (waddr),
    .wdata      (wdata),
    .whalf      (2'b11),
    .bist_sel   (bist_sel),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_bit   (bist_bit),
    .bist_fail  (bist_fail)
  );

  // reader on the functional reset, which MBIST mode holds on
  // It takes rdata from two cycles after its first request on, which covers a reader that takes
  // the word exactly two cycles after each request and one that keeps it until the next read.
  logic reader_rst;
  logic request_1;
  logic request_2;
  logic holding;

  assign reader_rst = bist_rst | mode;

  always_ff @(posedge clk) begin
    if (reader_rst) begin
      request_1 <= 1'b0;
      request_2 <= 1'b0;
      holding <= 1'b0;
    end else begin
      request_1 <= ren;
      request_2 <= request_1;
      holding <= holding | request_2;
    end
  end

  assign taken = (request_2 | holding) ? rdata : '0;

endmodule
