module float_round (
  input  logic               clk,
  input  logic [47:0]        product,
  input  logic signed [9:0]  exponent,
  output logic [23:0]        mantissa_out,
  output logic signed [9:0]  exponent_out
);

  logic [24:0]       rounded;
  logic signed [9:0] shifted_exponent;

  // leading one at bit 47 or 46, or a zero product
  always_comb begin
    if (product[47]) begin
      rounded = {1'b0, product[47:24]} + 25'(product[23]);
      shifted_exponent = exponent + 10'sd24;
    end else begin
      rounded = {1'b0, product[46:23]} + 25'(product[22]);
      shifted_exponent = exponent + 10'sd23;
    end
  end

  always_ff @(posedge clk) begin
    if (rounded == 25'd0) begin
      mantissa_out <= 24'd0;
      exponent_out <= 10'sd0;
    end else if (rounded[24]) begin
      mantissa_out <= 24'h800000;
      exponent_out <= shifted_exponent + 10'sd1;
    end else begin
      mantissa_out <= rounded[23:0];
      exponent_out <= shifted_exponent;
    end
  end

endmodule
