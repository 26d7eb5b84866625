module lane_reduce
  import precoder_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,

  input  logic                                 sum_valid,
  input  logic signed [LANES-1:0][ACC_PART-1:0] sum_c00,
  input  logic signed [LANES-1:0][ACC_PART-1:0] sum_c11,
  input  logic signed [LANES-1:0][ACC_PART-1:0] sum_c01_re,
  input  logic signed [LANES-1:0][ACC_PART-1:0] sum_c01_im,
  input  logic [LANES-1:0][48:0]               lane_bits,
  input  logic [5:0]                           lag_first,
  input  logic [5:0]                           lag_second,

  output logic [48:0]                          magnitude_bits,
  output logic                                 out_valid,
  output logic [30:0]                          c00,
  output logic [30:0]                          c11,
  output logic signed [31:0]                   c01_re,
  output logic signed [31:0]                   c01_im,
  output logic [3:0]                           normal
);

  localparam int HALF = LANES / 2;
  localparam int WIDE = ACC_PART + 4;

  typedef logic signed [WIDE-1:0] wide_t;

  function automatic wide_t round_shift(input wide_t value, input logic [6:0] count);
    wide_t shifted;
    if (count == 7'd0) begin
      return value;
    end
    if (count > 7'(WIDE)) begin
      return '0;
    end
    shifted = value >>> (count - 7'd1);
    return (shifted + wide_t'(1)) >>> 1;
  endfunction

  function automatic logic [5:0] bit_length(input logic [WIDE-1:0] value);
    logic [5:0] length;
    length = '0;
    for (int position = 0; position < WIDE; position++) begin
      if (value[position]) begin
        length = 6'(position + 1);
      end
    end
    return length;
  endfunction

  function automatic logic [WIDE-1:0] magnitude(input wide_t value);
    return value[WIDE-1] ? ~value : value;
  endfunction

  // magnitude bits over the lanes
  always_ff @(posedge clk) begin
    logic [48:0] bits;
    bits = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      bits = bits | lane_bits[lane];
    end
    magnitude_bits <= bits;
  end

  // adder tree, two stages
  wide_t half_c00 [2];
  wide_t half_c11 [2];
  wide_t half_re [2];
  wide_t half_im [2];
  wide_t total_c00;
  wide_t total_c11;
  wide_t total_re;
  wide_t total_im;
  logic  valid_1;
  logic  valid_2;
  logic  valid_3;
  logic  valid_4;
  logic  valid_5;

  always_ff @(posedge clk) begin
    for (int group = 0; group < 2; group++) begin
      wide_t sum00;
      wide_t sum11;
      wide_t sum_re;
      wide_t sum_im;
      sum00 = '0;
      sum11 = '0;
      sum_re = '0;
      sum_im = '0;
      for (int lane = group * HALF; lane < (group + 1) * HALF; lane++) begin
        sum00 = sum00 + wide_t'($signed(sum_c00[lane]));
        sum11 = sum11 + wide_t'($signed(sum_c11[lane]));
        sum_re = sum_re + wide_t'($signed(sum_c01_re[lane]));
        sum_im = sum_im + wide_t'($signed(sum_c01_im[lane]));
      end
      half_c00[group] <= sum00;
      half_c11[group] <= sum11;
      half_re[group] <= sum_re;
      half_im[group] <= sum_im;
    end
    total_c00 <= half_c00[0] + half_c00[1];
    total_c11 <= half_c11[0] + half_c11[1];
    total_re <= half_re[0] + half_re[1];
    total_im <= half_im[0] + half_im[1];
  end

  // common scale of the two streams
  wide_t aligned_c00;
  wide_t aligned_c11;
  wide_t aligned_re;
  wide_t aligned_im;

  always_ff @(posedge clk) begin
    aligned_c00 <= round_shift(total_c00, {lag_first, 1'b0});
    aligned_c11 <= round_shift(total_c11, {lag_second, 1'b0});
    aligned_re <= round_shift(total_re, 7'(lag_first) + 7'(lag_second));
    aligned_im <= round_shift(total_im, 7'(lag_first) + 7'(lag_second));
  end

  // even normalization to the input range of svd2x2
  logic [5:0] length;
  wide_t      held_c00;
  wide_t      held_c11;
  wide_t      held_re;
  wide_t      held_im;
  logic [3:0] shift;

  always_ff @(posedge clk) begin
    length <= bit_length(magnitude(aligned_c00) | magnitude(aligned_c11) | magnitude(aligned_re) | magnitude(aligned_im));
    held_c00 <= aligned_c00;
    held_c11 <= aligned_c11;
    held_re <= aligned_re;
    held_im <= aligned_im;
  end

  always_comb begin
    logic [5:0] excess;
    excess = (length > 6'd30) ? length - 6'd30 : 6'd0;
    shift = 4'(excess + {5'd0, excess[0]});
  end

  always_ff @(posedge clk) begin
    c00 <= 31'(round_shift(held_c00, 7'(shift)));
    c11 <= 31'(round_shift(held_c11, 7'(shift)));
    c01_re <= 32'(round_shift(held_re, 7'(shift)));
    c01_im <= 32'(round_shift(held_im, 7'(shift)));
    normal <= shift;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
    end else begin
      valid_1 <= sum_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
    end
  end

  assign out_valid = valid_5;

endmodule
