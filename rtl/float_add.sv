module float_add (
  input  logic               clk,
  input  logic [23:0]        a_mantissa,
  input  logic signed [9:0]  a_exponent,
  input  logic [23:0]        b_mantissa,
  input  logic signed [9:0]  b_exponent,
  output logic [23:0]        mantissa_out,
  output logic signed [9:0]  exponent_out
);

  logic [23:0]       a_mantissa_1;
  logic signed [9:0] a_exponent_1;
  logic [23:0]       b_mantissa_1;
  logic signed [9:0] b_exponent_1;

  always_ff @(posedge clk) begin
    a_mantissa_1 <= a_mantissa;
    a_exponent_1 <= a_exponent;
    b_mantissa_1 <= b_mantissa;
    b_exponent_1 <= b_exponent;
  end

  // align the smaller operand, truncated two bits below the larger
  logic              swap;
  logic [23:0]       large_mantissa;
  logic signed [9:0] large_exponent;
  logic [23:0]       small_mantissa;
  logic signed [10:0] distance;
  logic [25:0]       aligned;

  always_comb begin
    swap = (a_mantissa_1 == 24'd0) || ((b_mantissa_1 != 24'd0) && (b_exponent_1 > a_exponent_1));
    large_mantissa = swap ? b_mantissa_1 : a_mantissa_1;
    large_exponent = swap ? b_exponent_1 : a_exponent_1;
    small_mantissa = swap ? a_mantissa_1 : b_mantissa_1;
    distance = 11'(large_exponent) - 11'(swap ? a_exponent_1 : b_exponent_1);
    if ((small_mantissa == 24'd0) || (distance < 11'sd0) || (distance > 11'sd26)) begin
      aligned = 26'd0;
    end else begin
      aligned = {small_mantissa, 2'b00} >> distance[4:0];
    end
  end

  logic [23:0]       large_mantissa_2;
  logic signed [9:0] large_exponent_2;
  logic [25:0]       aligned_2;

  always_ff @(posedge clk) begin
    large_mantissa_2 <= large_mantissa;
    large_exponent_2 <= large_exponent;
    aligned_2 <= aligned;
  end

  // sum, normalize and round half up
  logic [26:0]       sum;
  logic [24:0]       rounded;
  logic signed [9:0] sum_exponent;

  always_comb begin
    sum = {1'b0, large_mantissa_2, 2'b00} + 27'(aligned_2);
    if (sum[26]) begin
      rounded = {1'b0, sum[26:3]} + 25'(sum[2]);
      sum_exponent = large_exponent_2 + 10'sd1;
    end else begin
      rounded = {1'b0, sum[25:2]} + 25'(sum[1]);
      sum_exponent = large_exponent_2;
    end
  end

  always_ff @(posedge clk) begin
    if (rounded == 25'd0) begin
      mantissa_out <= 24'd0;
      exponent_out <= 10'sd0;
    end else if (rounded[24]) begin
      mantissa_out <= 24'h800000;
      exponent_out <= sum_exponent + 10'sd1;
    end else begin
      mantissa_out <= rounded[23:0];
      exponent_out <= sum_exponent;
    end
  end

endmodule
