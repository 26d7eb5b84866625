`timescale 1ns/1ps

module complex_multiplier_tb;

  localparam int WIDTH = 24;
  localparam int PRODUCT = 2 * WIDTH + 1;
  localparam int STAGES = 3;
  localparam int CORNERS = 6;
  localparam int ERROR_LIMIT = 10;

  typedef logic signed [WIDTH-1:0] operand_t;
  typedef logic signed [PRODUCT-1:0] product_t;

  logic     clk = 1'b0;
  operand_t a_re = '0;
  operand_t a_im = '0;
  operand_t b_re = '0;
  operand_t b_im = '0;
  product_t p_re;
  product_t p_im;
  product_t direct_re;
  product_t direct_im;

  operand_t corner [CORNERS] = '{
    operand_t'(-(64'sd1 <<< (WIDTH - 1))),
    operand_t'(-(64'sd1 <<< (WIDTH - 1)) + 64'sd1),
    operand_t'(-64'sd1),
    operand_t'(64'sd0),
    operand_t'(64'sd1),
    operand_t'((64'sd1 <<< (WIDTH - 1)) - 64'sd1)
  };

  complex_multiplier #(
    .WIDTH (WIDTH)
  ) dut (
    .clk  (clk),
    .a_re (a_re),
    .a_im (a_im),
    .b_re (b_re),
    .b_im (b_im),
    .p_re (p_re),
    .p_im (p_im)
  );

  complex_multiplier_direct #(
    .WIDTH (WIDTH)
  ) direct (
    .clk  (clk),
    .a_re (a_re),
    .a_im (a_im),
    .b_re (b_re),
    .b_im (b_im),
    .p_re (direct_re),
    .p_im (direct_im)
  );

  always #0.5 clk = ~clk;

  // products of the inputs taken at each edge, due at p after STAGES - 1 more edges
  longint expected_re [$];
  longint expected_im [$];
  longint unsigned cycles = 0;
  longint unsigned checked = 0;
  int errors = 0;

  always @(posedge clk) begin
    longint want_re;
    longint want_im;
    expected_re.push_back(longint'(a_re) * longint'(b_re) - longint'(a_im) * longint'(b_im));
    expected_im.push_back(longint'(a_re) * longint'(b_im) + longint'(a_im) * longint'(b_re));
    cycles++;
    if (expected_re.size() >= STAGES) begin
      want_re = expected_re.pop_front();
      want_im = expected_im.pop_front();
      #0.1;
      checked++;
      if (p_re !== direct_re || p_im !== direct_im || longint'(p_re) != want_re || longint'(p_im) != want_im) begin
        errors++;
        if (errors <= ERROR_LIMIT) begin
          $error("cycle %0d: p = %0d %0d, direct form %0d %0d, expected %0d %0d",
                 cycles, p_re, p_im, direct_re, direct_im, want_re, want_im);
        end
      end
    end
  end

  function automatic operand_t draw();
    int kind;
    kind = $urandom_range(7);
    if (kind == 0) begin
      return corner[$urandom_range(CORNERS - 1)];
    end
    if (kind == 1) begin
      return operand_t'($urandom_range(255)) - operand_t'(128);
    end
    return operand_t'($urandom);
  endfunction

  task automatic apply(input operand_t next_a_re, input operand_t next_a_im,
                       input operand_t next_b_re, input operand_t next_b_im);
    @(negedge clk);
    a_re = next_a_re;
    a_im = next_a_im;
    b_re = next_b_re;
    b_im = next_b_im;
  endtask

  initial begin
    longint unsigned random_cycles;
    if (!$value$plusargs("cycles=%d", random_cycles)) begin
      random_cycles = 4_000_000;
    end

    // every combination of the corner values
    for (int ar = 0; ar < CORNERS; ar++) begin
      for (int ai = 0; ai < CORNERS; ai++) begin
        for (int br = 0; br < CORNERS; br++) begin
          for (int bi = 0; bi < CORNERS; bi++) begin
            apply(corner[ar], corner[ai], corner[br], corner[bi]);
          end
        end
      end
    end

    // random operands, some of them corners or small
    for (longint unsigned cycle = 0; cycle < random_cycles; cycle++) begin
      apply(draw(), draw(), draw(), draw());
    end

    repeat (STAGES + 1) @(negedge clk);
    if (errors == 0 && checked > random_cycles) begin
      $display("UNIT PASS: %0d output cycles of complex_multiplier compared", checked);
    end else begin
      $display("UNIT FAIL: %0d of %0d output cycles differ", errors, checked);
      $fatal(1, "complex_multiplier differs");
    end
    $finish;
  end

endmodule

// the four-product multiplier of release 1.0, kept as the reference
module complex_multiplier_direct #(
  parameter int WIDTH = 24
) (
  input  logic                      clk,
  input  logic signed [WIDTH-1:0]   a_re,
  input  logic signed [WIDTH-1:0]   a_im,
  input  logic signed [WIDTH-1:0]   b_re,
  input  logic signed [WIDTH-1:0]   b_im,
  output logic signed [2*WIDTH:0]   p_re,
  output logic signed [2*WIDTH:0]   p_im
);

  localparam int HALF = WIDTH / 2;
  localparam int PARTIAL = WIDTH + HALF + 1;

  logic signed [PARTIAL-1:0] rr_high;
  logic signed [PARTIAL-1:0] rr_low;
  logic signed [PARTIAL-1:0] ii_high;
  logic signed [PARTIAL-1:0] ii_low;
  logic signed [PARTIAL-1:0] ri_high;
  logic signed [PARTIAL-1:0] ri_low;
  logic signed [PARTIAL-1:0] ir_high;
  logic signed [PARTIAL-1:0] ir_low;

  always_ff @(posedge clk) begin
    rr_high <= PARTIAL'(a_re * $signed(b_re[WIDTH-1:HALF]));
    rr_low <= PARTIAL'(a_re * $signed({1'b0, b_re[HALF-1:0]}));
    ii_high <= PARTIAL'(a_im * $signed(b_im[WIDTH-1:HALF]));
    ii_low <= PARTIAL'(a_im * $signed({1'b0, b_im[HALF-1:0]}));
    ri_high <= PARTIAL'(a_re * $signed(b_im[WIDTH-1:HALF]));
    ri_low <= PARTIAL'(a_re * $signed({1'b0, b_im[HALF-1:0]}));
    ir_high <= PARTIAL'(a_im * $signed(b_re[WIDTH-1:HALF]));
    ir_low <= PARTIAL'(a_im * $signed({1'b0, b_re[HALF-1:0]}));
  end

  logic signed [2*WIDTH-1:0] rr;
  logic signed [2*WIDTH-1:0] ii;
  logic signed [2*WIDTH-1:0] ri;
  logic signed [2*WIDTH-1:0] ir;

  always_ff @(posedge clk) begin
    rr <= ((2*WIDTH)'(rr_high) <<< HALF) + (2*WIDTH)'(rr_low);
    ii <= ((2*WIDTH)'(ii_high) <<< HALF) + (2*WIDTH)'(ii_low);
    ri <= ((2*WIDTH)'(ri_high) <<< HALF) + (2*WIDTH)'(ri_low);
    ir <= ((2*WIDTH)'(ir_high) <<< HALF) + (2*WIDTH)'(ir_low);
  end

  always_ff @(posedge clk) begin
    p_re <= (2*WIDTH+1)'(rr) - (2*WIDTH+1)'(ii);
    p_im <= (2*WIDTH+1)'(ri) + (2*WIDTH+1)'(ir);
  end

endmodule
