module float_normalize #(
  parameter int SCALED_EXPONENT = -15
) (
  input  logic               clk,
  input  logic [63:0]        value,
  input  logic               scaled,
  output logic [23:0]        mantissa_out,
  output logic signed [9:0]  exponent_out
);

  // the input's exponent is 0 or SCALED_EXPONENT, so it rides along as one bit
  logic [63:0]       value_1;
  logic              scaled_1;

  always_ff @(posedge clk) begin
    value_1 <= value;
    scaled_1 <= scaled;
  end

  // leading byte to the top
  logic [2:0]  byte_index;
  logic        nonzero;
  logic [63:0] coarse;

  always_comb begin
    byte_index = 3'd0;
    nonzero = 1'b0;
    for (int index = 0; index < 8; index++) begin
      if (value_1[8*index +: 8] != 8'd0) begin
        byte_index = 3'(index);
        nonzero = 1'b1;
      end
    end
    coarse = value_1 << {3'd7 - byte_index, 3'd0};
  end

  logic [63:0]       coarse_2;
  logic [2:0]        byte_index_2;
  logic              nonzero_2;
  logic              scaled_2;

  always_ff @(posedge clk) begin
    coarse_2 <= coarse;
    byte_index_2 <= byte_index;
    nonzero_2 <= nonzero;
    scaled_2 <= scaled_1;
  end

  // leading bit to the top, then round half up
  logic [2:0]        bit_index;
  logic [63:0]       aligned;
  logic [24:0]       rounded;
  logic signed [9:0] base_exponent;

  always_comb begin
    bit_index = 3'd0;
    for (int index = 0; index < 8; index++) begin
      if (coarse_2[56 + index]) begin
        bit_index = 3'(index);
      end
    end
    aligned = coarse_2 << (3'd7 - bit_index);
    rounded = {1'b0, aligned[63:40]} + 25'(aligned[39]);
    base_exponent = (scaled_2 ? 10'(SCALED_EXPONENT) : 10'sd0) + 10'({byte_index_2, bit_index}) + 10'sd1 - 10'sd24;
  end

  always_ff @(posedge clk) begin
    if (!nonzero_2) begin
      mantissa_out <= 24'd0;
      exponent_out <= 10'sd0;
    end else if (rounded[24]) begin
      mantissa_out <= 24'h800000;
      exponent_out <= base_exponent + 10'sd1;
    end else begin
      mantissa_out <= rounded[23:0];
      exponent_out <= base_exponent;
    end
  end

endmodule
