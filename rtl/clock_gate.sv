module clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  // kit cell, kept as instantiated so synthesis never rebuilds it from a latch
  ICGx4_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (en),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
