module part_convert (
  input  logic               clk,
  input  logic [23:0]        mantissa,
  input  logic signed [9:0]  exponent,
  input  logic               negative,
  input  logic               force_zero,
  input  logic signed [9:0]  common_exponent,
  output logic signed [15:0] part
);

  logic [23:0]       mantissa_1;
  logic signed [9:0] exponent_1;
  logic              negative_1;
  logic              force_zero_1;

  always_ff @(posedge clk) begin
    mantissa_1 <= mantissa;
    exponent_1 <= exponent;
    negative_1 <= negative;
    force_zero_1 <= force_zero;
  end

  // shift count against the common exponent and sign
  logic signed [10:0] shift;
  logic               zero;
  logic               saturate;
  logic [4:0]         count;
  logic signed [24:0] value;

  always_comb begin
    shift = 11'(common_exponent) - 11'(exponent_1);
    zero = force_zero_1 || (mantissa_1 == 24'd0);
    saturate = shift < 11'sd8;
    if (shift > 11'sd26) begin
      count = 5'd25;
    end else begin
      count = 5'(shift - 11'sd1);
    end
    value = negative_1 ? -$signed({1'b0, mantissa_1}) : $signed({1'b0, mantissa_1});
  end

  logic               zero_2;
  logic               saturate_2;
  logic [4:0]         count_2;
  logic signed [24:0] value_2;

  always_ff @(posedge clk) begin
    zero_2 <= zero;
    saturate_2 <= saturate;
    count_2 <= count;
    value_2 <= value;
  end

  // round half up as one bit less of shift, an increment and the last bit
  logic signed [24:0] quotient;
  logic signed [24:0] rounded;

  assign quotient = value_2 >>> count_2;
  assign rounded = (quotient + 25'sd1) >>> 1;

  always_comb begin
    if (zero_2) begin
      part = 16'sd0;
    end else if (saturate_2) begin
      part = value_2[24] ? -16'sd32768 : 16'sd32767;
    end else if (rounded > 25'sd32767) begin
      part = 16'sd32767;
    end else if (rounded < -25'sd32768) begin
      part = -16'sd32768;
    end else begin
      part = 16'(rounded);
    end
  end

endmodule
