module mbist_collar #(
  parameter int ADDR_WIDTH = 7,
  parameter int DATA_WIDTH = 64
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  bist_mode,
  input  logic                  bist_sel,
  input  logic                  bist_write,
  input  logic [ADDR_WIDTH-1:0] bist_addr,
  input  logic                  bist_bit,
  input  logic                  func_read,
  input  logic [DATA_WIDTH-1:0] macro_rdata,
  output logic                  test_active,
  output logic                  test_read,
  output logic                  test_write,
  output logic [ADDR_WIDTH-1:0] test_addr,
  output logic [DATA_WIDTH-1:0] test_wdata,
  output logic [DATA_WIDTH-1:0] rdata,
  output logic                  fail
);

  logic test_bit;
  logic read_issued;
  logic expect_issued_n;
  logic check;
  logic expect_bit;
  logic mismatch;
  logic data_clk;

  // mode copy at the macro
  // mbist_mode only changes in reset, so this register needs no reset of its own
  always_ff @(posedge clk) begin
    test_active <= bist_mode;
  end

  // command stage driving the macro pins
  always_ff @(posedge clk) begin
    if (rst) begin
      test_read <= 1'b0;
      test_write <= 1'b0;
    end else begin
      test_read <= bist_sel & !bist_write;
      test_write <= bist_sel & bist_write;
    end
  end

  always_ff @(posedge clk) begin
    test_addr <= bist_addr;
    test_bit <= bist_bit;
  end

  assign test_wdata = {DATA_WIDTH{test_bit}};

  // read register, shared by function and compare
  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= test_active ? test_read : func_read;
    end
  end

  // inverted between the two expect registers, so that neither copy takes an inverter
  always_ff @(posedge clk) begin
    expect_issued_n <= ~test_bit;
  end

  // open only at the edge that takes a read's word
  clock_gate u_data_clock_gate (
    .clk     (clk),
    .en      (read_issued),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rdata <= macro_rdata;
  end

  // compare and sticky flag
  always_ff @(posedge clk) begin
    if (rst) begin
      check <= 1'b0;
    end else begin
      check <= read_issued & test_active;
    end
  end

  always_ff @(posedge clk) begin
    expect_bit <= ~expect_issued_n;
  end

  assign mismatch = expect_bit ? !(&rdata) : |rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      fail <= 1'b0;
    end else if (check && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
