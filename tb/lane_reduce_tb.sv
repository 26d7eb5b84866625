`timescale 1ns/1ps

module lane_reduce_tb;

  import precoder_pkg::*;

  localparam int ERROR_LIMIT = 10;

  typedef logic signed [ACC_PART-1:0] part_t;

  logic                                 clk = 1'b0;
  logic                                 rst = 1'b1;
  logic                                 sum_valid = 1'b0;
  logic signed [LANES-1:0][ACC_PART-1:0] sum_c00 = '0;
  logic signed [LANES-1:0][ACC_PART-1:0] sum_c11 = '0;
  logic signed [LANES-1:0][ACC_PART-1:0] sum_c01_re = '0;
  logic signed [LANES-1:0][ACC_PART-1:0] sum_c01_im = '0;
  logic [LANES-1:0][48:0]               lane_bits = '0;
  logic [5:0]                           lag_first = '0;
  logic [5:0]                           lag_second = '0;

  typedef struct packed {
    logic [48:0]        magnitude_bits;
    logic               out_valid;
    logic [30:0]        c00;
    logic [30:0]        c11;
    logic signed [31:0] c01_re;
    logic signed [31:0] c01_im;
    logic [3:0]         normal;
  } result_t;

  result_t result;
  result_t reference;

  lane_reduce dut (
    .clk            (clk),
    .scan_en        (1'b0),
    .rst            (rst),
    .sum_valid      (sum_valid),
    .sum_c00        (sum_c00),
    .sum_c11        (sum_c11),
    .sum_c01_re     (sum_c01_re),
    .sum_c01_im     (sum_c01_im),
    .lane_bits      (lane_bits),
    .lag_first      (lag_first),
    .lag_second     (lag_second),
    .magnitude_bits (result.magnitude_bits),
    .out_valid      (result.out_valid),
    .c00            (result.c00),
    .c11            (result.c11),
    .c01_re         (result.c01_re),
    .c01_im         (result.c01_im),
    .normal         (result.normal)
  );

  lane_reduce_two_stage two_stage (
    .clk            (clk),
    .scan_en        (1'b0),
    .rst            (rst),
    .sum_valid      (sum_valid),
    .sum_c00        (sum_c00),
    .sum_c11        (sum_c11),
    .sum_c01_re     (sum_c01_re),
    .sum_c01_im     (sum_c01_im),
    .lane_bits      (lane_bits),
    .lag_first      (lag_first),
    .lag_second     (lag_second),
    .magnitude_bits (reference.magnitude_bits),
    .out_valid      (reference.out_valid),
    .c00            (reference.c00),
    .c11            (reference.c11),
    .c01_re         (reference.c01_re),
    .c01_im         (reference.c01_im),
    .normal         (reference.normal)
  );

  always #0.5 clk = ~clk;

  longint unsigned users = 0;
  longint unsigned results = 0;
  int errors = 0;
  int largest_normal = 0;

  // the totals are compared as svd2x2 takes them, the rest every cycle
  always @(posedge clk) begin
    #0.1;
    if (!rst) begin
      if (result.out_valid) begin
        results++;
        largest_normal = (int'(result.normal) > largest_normal) ? int'(result.normal) : largest_normal;
      end
      if (result.out_valid !== reference.out_valid || result.magnitude_bits !== reference.magnitude_bits
          || result.normal !== reference.normal || (reference.out_valid && result !== reference)) begin
        errors++;
        if (errors <= ERROR_LIMIT) begin
          $error("result %0d: %p, the two-stage form %p", results, result, reference);
        end
      end
    end
  end

  // a lane's part of one width, from full scale down to a few bits; diagonals are not negative
  function automatic part_t draw_part(input int width, input bit diagonal);
    part_t value;
    if ($urandom_range(15) == 0) begin
      value = ($urandom_range(1) == 1) ? part_t'(-(64'sd1 <<< (ACC_PART - 1))) : part_t'((64'sd1 <<< (ACC_PART - 1)) - 64'sd1);
    end else begin
      value = part_t'({$urandom, $urandom}) >>> (ACC_PART - width);
    end
    return (diagonal && value < 0) ? ~value : value;
  endfunction

  task automatic draw_inputs(input bit diagonal);
    int width;
    width = $urandom_range(ACC_PART, 1);
    for (int lane = 0; lane < LANES; lane++) begin
      sum_c00[lane] = draw_part(width, diagonal);
      sum_c11[lane] = draw_part(width, diagonal);
      sum_c01_re[lane] = draw_part(width, 1'b0);
      sum_c01_im[lane] = draw_part(width, 1'b0);
      lane_bits[lane] = 49'({$urandom, $urandom});
    end
    lag_first = ($urandom_range(3) == 0) ? 6'($urandom) : 6'($urandom_range(8));
    lag_second = ($urandom_range(3) == 0) ? 6'($urandom) : 6'($urandom_range(8));
  endtask

  initial begin
    longint unsigned count;
    if (!$value$plusargs("users=%d", count)) begin
      count = 200_000;
    end
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // users at the closest pace of the lanes (24 cycles) and slower, with inputs that move every cycle
    for (longint unsigned user = 0; user < count; user++) begin
      int gap;
      gap = ($urandom_range(1) == 0) ? 24 : $urandom_range(60, 24);
      for (int cycle = 0; cycle < gap; cycle++) begin
        @(negedge clk);
        draw_inputs($urandom_range(1) == 1);
        sum_valid = cycle == 0;
      end
      users++;
    end

    repeat (30) @(negedge clk);
    if (errors == 0 && results == users) begin
      $display("UNIT PASS: %0d users of lane_reduce compared, largest normal %0d", results, largest_normal);
    end else begin
      $display("UNIT FAIL: %0d differences, %0d results for %0d users", errors, results, users);
      $fatal(1, "lane_reduce differs");
    end
    $finish;
  end

endmodule

// the two-stage adder tree of release 1.0, kept as the reference
module lane_reduce_two_stage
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
