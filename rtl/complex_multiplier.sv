module complex_multiplier #(
  parameter int A_WIDTH = 24,
  parameter int B_WIDTH = 17,
  parameter int A_RE_WIDTH = A_WIDTH,
  parameter int B_RE_WIDTH = B_WIDTH
) (
  input  logic                              clk,
  input  logic signed [A_RE_WIDTH-1:0]      a_re,
  input  logic signed [A_WIDTH-1:0]         a_im,
  input  logic signed [B_RE_WIDTH-1:0]      b_re,
  input  logic signed [B_WIDTH-1:0]         b_im,
  output logic signed [A_WIDTH+B_WIDTH:0]   p_re,
  output logic signed [A_WIDTH+B_WIDTH:0]   p_im
);

  localparam int LOW = (B_WIDTH + 1) / 2;
  localparam int HIGH_PARTIAL = A_WIDTH + B_WIDTH - LOW;
  localparam int LOW_PARTIAL = A_WIDTH + LOW;
  localparam int DIRECT = A_WIDTH + B_WIDTH;
  localparam int RE_HIGH_PARTIAL = A_RE_WIDTH + B_RE_WIDTH - LOW;
  localparam int RE_LOW_PARTIAL = A_RE_WIDTH + LOW;
  localparam int RE_DIRECT = A_RE_WIDTH + B_RE_WIDTH;
  localparam int PRODUCT = A_WIDTH + B_WIDTH + 1;
  localparam int SUMS_HIGH = PRODUCT - LOW;
  localparam int SUMS_LOW = A_WIDTH + 1 + LOW;

  // Three real products in place of four, with p_re = rr - ii and
  // p_im = (a_re + a_im) * (b_re + b_im) - rr - ii. The operand sums are registered before their
  // product is formed, so that no adder stands in front of a multiplier. The product of the sums is
  // kept to PRODUCT bits only, which is exact because p_im fits in them. The low part of b takes nine
  // of its 17 bits and the high part eight, one Booth row fewer than a split at eight. The real
  // operands can be narrower than the imaginary ones, which shortens rr and its partial products.

  // stage 1: direct products, split on b into a signed high and an unsigned low part
  logic signed [RE_HIGH_PARTIAL-1:0] rr_high;
  logic signed [RE_LOW_PARTIAL-1:0]  rr_low;
  logic signed [HIGH_PARTIAL-1:0]    ii_high;
  logic signed [LOW_PARTIAL-1:0]     ii_low;
  logic signed [A_WIDTH:0]           a_sum;
  logic signed [B_WIDTH:0]           b_sum;

  always_ff @(posedge clk) begin
    rr_high <= RE_HIGH_PARTIAL'(a_re * $signed(b_re[B_RE_WIDTH-1:LOW]));
    rr_low <= RE_LOW_PARTIAL'(a_re * $signed({1'b0, b_re[LOW-1:0]}));
    ii_high <= HIGH_PARTIAL'(a_im * $signed(b_im[B_WIDTH-1:LOW]));
    ii_low <= LOW_PARTIAL'(a_im * $signed({1'b0, b_im[LOW-1:0]}));
    a_sum <= (A_WIDTH+1)'(a_re) + (A_WIDTH+1)'(a_im);
    b_sum <= (B_WIDTH+1)'(b_re) + (B_WIDTH+1)'(b_im);
  end

  // stage 2: direct products joined, product of the sums split on b_sum
  logic signed [RE_DIRECT-1:0] rr;
  logic signed [DIRECT-1:0]    ii;
  logic signed [SUMS_HIGH-1:0] sums_high;
  logic signed [SUMS_LOW-1:0]  sums_low;

  always_ff @(posedge clk) begin
    rr <= (RE_DIRECT'(rr_high) <<< LOW) + RE_DIRECT'(rr_low);
    ii <= (DIRECT'(ii_high) <<< LOW) + DIRECT'(ii_low);
    sums_high <= SUMS_HIGH'(a_sum * $signed(b_sum[B_WIDTH:LOW]));
    sums_low <= SUMS_LOW'(a_sum * $signed({1'b0, b_sum[LOW-1:0]}));
  end

  // stage 3: complex sums
  always_ff @(posedge clk) begin
    p_re <= PRODUCT'(rr) - PRODUCT'(ii);
    p_im <= (PRODUCT'(sums_high) <<< LOW) + PRODUCT'(sums_low) - PRODUCT'(rr) - PRODUCT'(ii);
  end

endmodule
