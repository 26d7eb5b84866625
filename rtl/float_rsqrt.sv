module float_rsqrt (
  input  logic               clk,
  input  logic               rst,
  input  logic [23:0]        mantissa,
  input  logic signed [9:0]  exponent,
  output logic [23:0]        mantissa_out,
  output logic signed [9:0]  exponent_out
);

  logic [23:0]       mantissa_1;
  logic signed [9:0] exponent_1;

  always_ff @(posedge clk) begin
    mantissa_1 <= mantissa;
    exponent_1 <= exponent;
  end

  // an even exponent for the table unit, which takes 23 bits
  logic signed [23:0] operand;
  logic signed [9:0]  even_exponent;

  always_comb begin
    if (exponent_1[0]) begin
      operand = 24'(mantissa_1[23:1]);
      even_exponent = exponent_1 + 10'sd1;
    end else begin
      operand = 24'(mantissa_1[23:2]);
      even_exponent = exponent_1 + 10'sd2;
    end
  end

  logic        unused_valid;
  logic [15:0] mant;
  logic [3:0]  k;

  rsqrt table_unit (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (1'b0),
    .in_data   (operand),
    .out_valid (unused_valid),
    .out_mant  (mant),
    .out_k     (k)
  );

  // exponent beside the four table stages
  logic signed [8:0] half_exponent [4];

  always_ff @(posedge clk) begin
    half_exponent[0] <= 9'(even_exponent >>> 1);
    for (int stage = 1; stage < 4; stage++) begin
      half_exponent[stage] <= half_exponent[stage-1];
    end
  end

  assign mantissa_out = {mant, 8'd0};
  assign exponent_out = -10'sd24 - 10'(k) - 10'(half_exponent[3]);

endmodule
