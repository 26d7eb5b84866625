module svd_zero_proof
  import precoder_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  output logic               in_ready,
  input  logic [30:0]        c00,
  input  logic [30:0]        c11,
  input  logic signed [31:0] c01_re,
  input  logic signed [31:0] c01_im,
  input  logic [15:0]        scale,
  output logic               out_valid,
  output sample_t [1:0][1:0] taken,
  output logic signed [7:0]  taken_exponent,
  output logic [1:0]         taken_zero
);

  sample_t [1:0][1:0] m;
  logic signed [7:0]  exponent;
  logic [1:0]         zero;

  svd2x2 u_svd (
    .clk       (clk),
    .scan_en   (1'b0),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .c00       (c00),
    .c11       (c11),
    .c01_re    (c01_re),
    .c01_im    (c01_im),
    .scale     (scale),
    .out_valid (out_valid),
    .m         (m),
    .exponent  (exponent),
    .zero      (zero)
  );

  // the sequencer stores a user's results at out_valid and reads a flagged column as zero
  always_comb begin
    for (int row = 0; row < 2; row++) begin
      for (int column = 0; column < 2; column++) begin
        taken[row][column] = (out_valid && !zero[column]) ? m[row][column] : '0;
      end
    end
    taken_exponent = out_valid ? exponent : '0;
    taken_zero = out_valid ? zero : '0;
  end

endmodule
