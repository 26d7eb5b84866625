module lane_reduce
  import precoder_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 scan_en,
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

  localparam int HALF = (LANES + 1) / 2;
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
  logic  valid_1;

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
      for (int lane = group * HALF; lane < (group + 1) * HALF && lane < LANES; lane++) begin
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
  end

  // the four sums then pass one shifter in turn, twice: to the common scale, then to the svd2x2 range
  wide_t      total [4];
  logic [3:0] step;
  logic [3:0] shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      step <= '0;
      out_valid <= 1'b0;
    end else begin
      valid_1 <= sum_valid;
      out_valid <= step == 4'd10;
      if (valid_1) begin
        step <= 4'd1;
      end else if (step != 4'd0) begin
        step <= (step == 4'd10) ? 4'd0 : step + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [6:0] count;
    logic [5:0] length;
    logic [5:0] excess;
    if (valid_1) begin
      total[0] <= half_c00[0] + half_c00[1];
      total[1] <= half_c11[0] + half_c11[1];
      total[2] <= half_re[0] + half_re[1];
      total[3] <= half_im[0] + half_im[1];
    end else if ((step >= 4'd1 && step <= 4'd4) || (step >= 4'd6 && step <= 4'd9)) begin
      unique case (step)
        4'd1: count = {lag_first, 1'b0};
        4'd2: count = {lag_second, 1'b0};
        4'd3, 4'd4: count = 7'(lag_first) + 7'(lag_second);
        default: count = 7'(shift);
      endcase
      total[0] <= total[1];
      total[1] <= total[2];
      total[2] <= total[3];
      total[3] <= round_shift(total[0], count);
    end
    if (step == 4'd5) begin
      length = bit_length(magnitude(total[0]) | magnitude(total[1]) | magnitude(total[2]) | magnitude(total[3]));
      excess = (length > 6'd30) ? length - 6'd30 : 6'd0;
      shift <= 4'(excess + {5'd0, excess[0]});
    end
  end

  assign c00 = 31'(total[0]);
  assign c11 = 31'(total[1]);
  assign c01_re = 32'(total[2]);
  assign c01_im = 32'(total[3]);
  assign normal = shift;

endmodule
