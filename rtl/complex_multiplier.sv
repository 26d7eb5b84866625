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

  // stage 1: each real product split on the b operand into a signed high and an unsigned low half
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

  // stage 2: real products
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

  // stage 3: complex sums
  always_ff @(posedge clk) begin
    p_re <= (2*WIDTH+1)'(rr) - (2*WIDTH+1)'(ii);
    p_im <= (2*WIDTH+1)'(ri) + (2*WIDTH+1)'(ir);
  end

endmodule
