module solve_read_miter (
  input  logic        clk,
  input  logic        rst_in,
  input  logic        mode_in,
  input  logic        ren,
  input  logic [5:0]  raddr,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        bist_sel,
  input  logic        bist_write,
  input  logic [5:0]  bist_addr,
  input  logic        bist_bit
);

  logic [63:0] taken_golden;
  logic [63:0] taken_mutant;
  logic        fail_golden;
  logic        fail_mutant;

  golden u_golden (
    .clk        (clk),
    .rst_in     (rst_in),
    .mode_in    (mode_in),
    .scan_en    (1'b0),
    .ren        (ren),
    .raddr      (raddr),
    .wen        (wen),
    .waddr      (waddr),
    .wdata      (wdata),
    .bist_sel   (bist_sel),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_bit   (bist_bit),
    .taken      (taken_golden),
    .bist_fail  (fail_golden)
  );

  mutant u_mutant (
    .clk        (clk),
    .rst_in     (rst_in),
    .mode_in    (mode_in),
    .scan_en    (1'b0),
    .ren        (ren),
    .raddr      (raddr),
    .wen        (wen),
    .waddr      (waddr),
    .wdata      (wdata),
    .bist_sel   (bist_sel),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_bit   (bist_bit),
    .taken      (taken_mutant),
    .bist_fail  (fail_mutant)
  );

  // both start from any state, held in reset up to the first rising edge
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst_in);
    end else begin
      assert (taken_golden == taken_mutant);
      assert (fail_golden == fail_mutant);
    end
  end

endmodule
