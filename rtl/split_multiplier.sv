module split_multiplier #(
  parameter int WIDTH = 32
) (
  input  logic                 clk,
  input  logic [WIDTH-1:0]     a,
  input  logic [WIDTH-1:0]     b,
  output logic [2*WIDTH-1:0]   product
);

  localparam int PIECE = WIDTH / 4;

  logic [WIDTH-1:0] a_1;
  logic [WIDTH-1:0] b_1;

  always_ff @(posedge clk) begin
    a_1 <= a;
    b_1 <= b;
  end

  // a full-width operand against each quarter of the other
  logic [WIDTH+PIECE-1:0] partial [4];

  always_ff @(posedge clk) begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      partial[quarter] <= a_1 * b_1[quarter*PIECE +: PIECE];
    end
  end

  // sum of the shifted products
  always_ff @(posedge clk) begin
    product <= (2*WIDTH)'(partial[0])
             + ((2*WIDTH)'(partial[1]) << PIECE)
             + ((2*WIDTH)'(partial[2]) << (2*PIECE))
             + ((2*WIDTH)'(partial[3]) << (3*PIECE));
  end

endmodule
