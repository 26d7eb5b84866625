module complex_multiplier #(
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
  localparam int PRODUCT = 2 * WIDTH + 1;
  localparam int SUMS = PRODUCT - HALF;

  // Three real products in place of four, with p_re = rr - ii and
  // p_im = (a_re + a_im) * (b_re + b_im) - rr - ii. The operand sums are registered before their
  // product is formed, so that no adder stands in front of a multiplier. The product of the sums is
  // kept to PRODUCT bits only, which is exact because p_im fits in them.

  // stage 1: direct products, split on b into a signed high and an unsigned low half
  logic signed [PARTIAL-1:0] rr_high;
  logic signed [PARTIAL-1:0] rr_low;
  logic signed [PARTIAL-1:0] ii_high;
  logic signed [PARTIAL-1:0] ii_low;
  logic signed [WIDTH:0]     a_sum;
  logic signed [WIDTH:0]     b_sum;

  always_ff @(posedge clk) begin
    rr_high <= PARTIAL'(a_re * $signed(b_re[WIDTH-1:HALF]));
    rr_low <= PARTIAL'(a_re * $signed({1'b0, b_re[HALF-1:0]}));
    ii_high <= PARTIAL'(a_im * $signed(b_im[WIDTH-1:HALF]));
    ii_low <= PARTIAL'(a_im * $signed({1'b0, b_im[HALF-1:0]}));
    a_sum <= (WIDTH+1)'(a_re) + (WIDTH+1)'(a_im);
    b_sum <= (WIDTH+1)'(b_re) + (WIDTH+1)'(b_im);
  end

  // stage 2: direct products joined, product of the sums split on b_sum
  logic signed [2*WIDTH-1:0] rr;
  logic signed [2*WIDTH-1:0] ii;
  logic signed [SUMS-1:0]    sums_high;
  logic signed [SUMS-1:0]    sums_low;

  always_ff @(posedge clk) begin
    rr <= ((2*WIDTH)'(rr_high) <<< HALF) + (2*WIDTH)'(rr_low);
    ii <= ((2*WIDTH)'(ii_high) <<< HALF) + (2*WIDTH)'(ii_low);
    sums_high <= SUMS'(a_sum * $signed(b_sum[WIDTH:HALF]));
    sums_low <= SUMS'(a_sum * $signed({1'b0, b_sum[HALF-1:0]}));
  end

  // stage 3: complex sums
  always_ff @(posedge clk) begin
    p_re <= PRODUCT'(rr) - PRODUCT'(ii);
    p_im <= (PRODUCT'(sums_high) <<< HALF) + PRODUCT'(sums_low) - PRODUCT'(rr) - PRODUCT'(ii);
  end

endmodule
