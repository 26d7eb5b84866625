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

  // one bit above the sum of the lanes, so that rounding up at a shift of one never overflows
  localparam int WIDE = ACC_PART + $clog2(LANES) + 1;
  localparam int RANGE = 30;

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

  function automatic wide_t lane_sum(input logic signed [LANES-1:0][ACC_PART-1:0] parts);
    wide_t sum;
    sum = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      sum = sum + wide_t'($signed(parts[lane]));
    end
    return sum;
  endfunction

  function automatic logic [WIDE-1:RANGE] magnitude_high(input wide_t value);
    return value[WIDE-1] ? ~value[WIDE-1:RANGE] : value[WIDE-1:RANGE];
  endfunction

  // bits above RANGE of the largest magnitude, which is all that the scale needs
  function automatic logic [5:0] excess_length(input logic [WIDE-1:RANGE] value);
    logic [5:0] length;
    length = '0;
    for (int position = RANGE; position < WIDE; position++) begin
      if (value[position]) begin
        length = 6'(position + 1 - RANGE);
      end
    end
    return length;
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

  // The lanes hold their sums for this one cycle only, so the four totals are taken whole as they
  // come. They then pass one shifter in turn, twice: to the common scale, then to the svd2x2 range.
  wide_t      total [4];
  logic       valid_1;
  logic [3:0] step;
  logic [3:0] shift;
  logic       rotate;
  logic       total_clk;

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

  assign rotate = !valid_1 && ((step >= 4'd1 && step <= 4'd4) || (step >= 4'd6 && step <= 4'd9));

  clock_gate u_total_gate (
    .clk     (clk),
    .en      (sum_valid || rotate),
    .test_en (scan_en),
    .gclk    (total_clk)
  );

  always_ff @(posedge total_clk) begin
    logic [6:0] count;
    unique case (step)
      4'd1: count = {lag_first, 1'b0};
      4'd2: count = {lag_second, 1'b0};
      4'd3, 4'd4: count = 7'(lag_first) + 7'(lag_second);
      default: count = 7'(shift);
    endcase
    if (sum_valid) begin
      total[0] <= lane_sum(sum_c00);
      total[1] <= lane_sum(sum_c11);
      total[2] <= lane_sum(sum_c01_re);
      total[3] <= lane_sum(sum_c01_im);
    end else begin
      total[0] <= total[1];
      total[1] <= total[2];
      total[2] <= total[3];
      total[3] <= round_shift(total[0], count);
    end
  end

  always_ff @(posedge clk) begin
    logic [5:0] excess;
    if (step == 4'd5) begin
      excess = excess_length(magnitude_high(total[0]) | magnitude_high(total[1])
                             | magnitude_high(total[2]) | magnitude_high(total[3]));
      shift <= 4'(excess + {5'd0, excess[0]});
    end
  end

  assign c00 = 31'(total[0]);
  assign c11 = 31'(total[1]);
  assign c01_re = 32'(total[2]);
  assign c01_im = 32'(total[3]);
  assign normal = shift;

  // a user comes only after the one before has left
  always_ff @(posedge clk) begin
    if (!rst && sum_valid) begin
      sum_pace : assert (!valid_1 && step == 4'd0);
    end
  end

endmodule
