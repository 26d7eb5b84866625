module svd2x2
  import precoder_pkg::*;
(
  input  logic               clk,
  input  logic               scan_en,
  input  logic               rst,
  input  logic               in_valid,
  output logic               in_ready,
  input  logic [30:0]        c00,
  input  logic [30:0]        c11,
  input  logic signed [31:0] c01_re,
  input  logic signed [31:0] c01_im,
  input  logic [15:0]        scale,
  output logic               out_valid,
  output sample_t [1:0][1:0] m,
  output logic signed [7:0]  exponent,
  output logic [1:0]         zero
);

  localparam int LAST = 55;
  localparam logic [23:0]       ONE_MANTISSA = 24'h800000;
  localparam logic signed [9:0] ONE_EXPONENT = -10'sd23;

  // timeline: bit k is set k cycles after a user was taken
  // the multiplier runs 23 products of a user over 48 cycles, each in its own slot of 24 cycles,
  // so a user may follow the previous one by exactly 24 cycles or by 48 or more, never in between
  logic            accept;
  logic [LAST:1]   step;

  assign in_ready = !(|step[23:1]) && !(|step[47:25]);
  assign accept = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
    end else begin
      step <= {step[LAST-1:1], accept};
    end
  end

  assign out_valid = step[LAST];

  // clocks of the values stored at one step
  logic capture_clk;
  logic square_clk;
  logic step_6_clk;
  logic step_8_clk;
  logic step_9_clk;
  logic step_14_clk;
  logic step_16_clk;
  logic step_23_clk;
  logic step_24_clk;
  logic step_28_clk;
  logic step_35_clk;
  logic step_37_clk;
  logic step_41_clk;
  logic step_42_clk;
  logic early_product_clk;
  logic late_product_clk;
  logic early_root_clk;

  clock_gate capture_gate (.clk(clk), .en(accept), .test_en(scan_en), .gclk(capture_clk));
  clock_gate square_gate (
    .clk     (clk),
    .en      (step[4] || step[5] || step[6]),
    .test_en (scan_en),
    .gclk    (square_clk)
  );
  clock_gate step_6_gate (.clk(clk), .en(step[6]), .test_en(scan_en), .gclk(step_6_clk));
  clock_gate step_8_gate (.clk(clk), .en(step[8]), .test_en(scan_en), .gclk(step_8_clk));
  clock_gate step_9_gate (.clk(clk), .en(step[9]), .test_en(scan_en), .gclk(step_9_clk));
  clock_gate step_14_gate (.clk(clk), .en(step[14]), .test_en(scan_en), .gclk(step_14_clk));
  clock_gate step_16_gate (.clk(clk), .en(step[16]), .test_en(scan_en), .gclk(step_16_clk));
  clock_gate step_23_gate (.clk(clk), .en(step[23]), .test_en(scan_en), .gclk(step_23_clk));
  clock_gate step_24_gate (.clk(clk), .en(step[24]), .test_en(scan_en), .gclk(step_24_clk));
  clock_gate step_28_gate (.clk(clk), .en(step[28]), .test_en(scan_en), .gclk(step_28_clk));
  clock_gate step_35_gate (.clk(clk), .en(step[35]), .test_en(scan_en), .gclk(step_35_clk));
  clock_gate step_37_gate (.clk(clk), .en(step[37]), .test_en(scan_en), .gclk(step_37_clk));
  clock_gate step_41_gate (.clk(clk), .en(step[41]), .test_en(scan_en), .gclk(step_41_clk));
  clock_gate step_42_gate (.clk(clk), .en(step[42]), .test_en(scan_en), .gclk(step_42_clk));
  clock_gate early_product_gate (
    .clk     (clk),
    .en      (step[14] || step[19]),
    .test_en (scan_en),
    .gclk    (early_product_clk)
  );
  clock_gate late_product_gate (
    .clk     (clk),
    .en      (step[32] || step[40] || step[45] || step[46]),
    .test_en (scan_en),
    .gclk    (late_product_clk)
  );
  clock_gate early_root_gate (
    .clk     (clk),
    .en      (step[15] || step[17]),
    .test_en (scan_en),
    .gclk    (early_root_clk)
  );

  // input capture, with the difference and the trace in place of the diagonals
  logic [30:0] h_abs;
  logic [31:0] trace;
  logic        swap;
  logic        zero0;
  logic [31:0] x_abs;
  logic [31:0] y_abs;
  logic        x_negative;
  logic        y_negative;
  logic [15:0] scale_value;

  always_ff @(posedge capture_clk) begin
    h_abs <= (c00 >= c11) ? c00 - c11 : c11 - c00;
    trace <= 32'(c00) + 32'(c11);
    swap <= c00 < c11;
    zero0 <= (c00 == 31'd0) && (c11 == 31'd0);
    x_abs <= c01_re[31] ? 32'(-c01_re) : 32'(c01_re);
    y_abs <= c01_im[31] ? 32'(-c01_im) : 32'(c01_im);
    x_negative <= c01_re[31];
    y_negative <= c01_im[31];
    scale_value <= scale;
  end

  // unit results
  logic [63:0]       wide_product;
  logic [23:0]       wide_m;
  logic signed [9:0] wide_e;
  logic [23:0]       normal_m;
  logic signed [9:0] normal_e;
  logic [23:0]       root_m;
  logic signed [9:0] root_e;
  logic [23:0]       add_m;
  logic signed [9:0] add_e;

  // stored floating values
  logic [23:0]       h_m;
  logic signed [6:0] h_e;
  logic [23:0]       scale_m;
  logic signed [6:0] scale_e;
  logic [23:0]       pair_m;
  logic signed [6:0] pair_e;
  logic [15:0]       w_m;
  logic signed [9:0] w_e;
  logic [15:0]       z_m;
  logic signed [9:0] z_e;
  logic [23:0]       late_x_m;
  logic signed [6:0] late_x_e;
  logic [23:0]       late_y_m;
  logic signed [6:0] late_y_e;

  // values that share a register, one after the other: t and the root of det, q and 2r, then
  // ratio, tau, big_z and small_w
  logic [15:0]       early_root_m;
  logic signed [9:0] early_root_e;
  logic [23:0]       early_product_m;
  logic signed [9:0] early_product_e;
  logic [23:0]       late_product_m;
  logic signed [9:0] late_product_e;

  // gains and the rotation
  logic [23:0]       g0_m;
  logic signed [9:0] g0_e;
  logic [23:0]       rho_m;
  logic signed [9:0] rho_e;
  logic [23:0]       g1_m;
  logic signed [9:0] g1_e;

  // flags kept for the second half and for the parts
  logic              late_x_negative;
  logic              late_y_negative;
  logic              late_swap;
  logic              late_zero0;
  logic              late_pair_zero;
  logic              late_zero1;
  logic              part_x_negative;
  logic              part_y_negative;
  logic              part_swap;

  // rho is exactly one for a diagonal input
  logic [23:0]       rho_next_m;
  logic signed [9:0] rho_next_e;

  assign rho_next_m = late_pair_zero ? ONE_MANTISSA : wide_m;
  assign rho_next_e = late_pair_zero ? ONE_EXPONENT : wide_e;

  // the column led by rho takes the gain of the larger diagonal
  logic [23:0]       big_gain_m;
  logic signed [9:0] big_gain_e;
  logic [23:0]       small_gain_m;
  logic signed [9:0] small_gain_e;
  logic [23:0]       big_gain_next_m;
  logic signed [9:0] big_gain_next_e;

  assign big_gain_m = late_swap ? g1_m : g0_m;
  assign big_gain_e = late_swap ? g1_e : g0_e;
  assign small_gain_m = late_swap ? g0_m : g1_m;
  assign small_gain_e = late_swap ? g0_e : g1_e;
  assign big_gain_next_m = late_swap ? wide_m : g0_m;
  assign big_gain_next_e = late_swap ? wide_e : g0_e;

  // multiplier: exact squares first, then floating products
  logic [31:0]       wide_a;
  logic [31:0]       wide_b;
  logic signed [9:0] wide_a_e;
  logic signed [9:0] wide_b_e;
  logic signed [9:0] wide_exponent;

  always_comb begin
    wide_a = ({32{step[1]}} & x_abs)
           | ({32{step[2]}} & y_abs)
           | ({32{step[3]}} & h_abs)
           | ({32{step[5] || step[6]}} & trace)
           | ({32{step[10] || step[15]}} & 32'(normal_m))
           | ({32{step[16]}} & 32'(early_product_m))
           | ({32{step[28] || step[31]}} & 32'(add_m))
           | ({32{step[32]}} & 32'(pair_m))
           | ({32{step[33]}} & 32'(scale_m))
           | ({32{step[36] || step[37] || step[45]}} & 32'(wide_m))
           | ({32{step[38]}} & 32'(rho_m))
           | ({32{step[41]}} & 32'(big_gain_next_m))
           | ({32{step[42] || step[44]}} & 32'(small_gain_m))
           | ({32{step[43]}} & 32'(big_gain_m))
           | ({32{step[46] || step[47] || step[48]}} & 32'(late_product_m));
    wide_b = ({32{step[1]}} & x_abs)
           | ({32{step[2]}} & y_abs)
           | ({32{step[3]}} & h_abs)
           | ({32{step[5] || step[6]}} & trace)
           | ({32{step[10]}} & 32'(h_m))
           | ({32{step[15] || step[33]}} & 32'(root_m))
           | ({32{step[16] || step[28]}} & 32'({early_root_m, 8'd0}))
           | ({32{step[32] || step[38]}} & 32'({w_m, 8'd0}))
           | ({32{step[31] || step[36] || step[41]}} & 32'({z_m, 8'd0}))
           | ({32{step[37] || step[44]}} & 32'(late_product_m))
           | ({32{step[42]}} & 32'(wide_m))
           | ({32{step[43]}} & 32'(rho_m))
           | ({32{step[45] || step[47]}} & 32'(late_x_m))
           | ({32{step[46] || step[48]}} & 32'(late_y_m));
    wide_a_e = ({10{step[10] || step[15]}} & normal_e)
             | ({10{step[16]}} & early_product_e)
             | ({10{step[28] || step[31]}} & add_e)
             | ({10{step[32]}} & 10'(pair_e))
             | ({10{step[33]}} & 10'(scale_e))
             | ({10{step[36] || step[37] || step[45]}} & wide_e)
             | ({10{step[38]}} & rho_e)
             | ({10{step[41]}} & big_gain_next_e)
             | ({10{step[42] || step[44]}} & small_gain_e)
             | ({10{step[43]}} & big_gain_e)
             | ({10{step[46] || step[47] || step[48]}} & late_product_e);
    wide_b_e = ({10{step[10]}} & 10'(h_e))
             | ({10{step[15] || step[33]}} & root_e)
             | ({10{step[16] || step[28]}} & early_root_e)
             | ({10{step[32] || step[38]}} & w_e)
             | ({10{step[31] || step[36] || step[41]}} & z_e)
             | ({10{step[37] || step[44]}} & late_product_e)
             | ({10{step[42]}} & wide_e)
             | ({10{step[43]}} & rho_e)
             | ({10{step[45] || step[47]}} & 10'(late_x_e))
             | ({10{step[46] || step[48]}} & 10'(late_y_e));
    wide_exponent = wide_a_e + wide_b_e - 10'(step[28] || step[31]);
  end

  split_multiplier #(.WIDTH(32)) wide_multiplier (
    .clk     (clk),
    .a       (wide_a),
    .b       (wide_b),
    .product (wide_product)
  );

  logic signed [9:0] wide_exponent_1;
  logic signed [9:0] wide_exponent_2;
  logic signed [9:0] wide_exponent_3;

  always_ff @(posedge clk) begin
    wide_exponent_1 <= wide_exponent;
    wide_exponent_2 <= wide_exponent_1;
    wide_exponent_3 <= wide_exponent_2;
  end

  float_round wide_round (
    .clk          (clk),
    .product      (wide_product[47:0]),
    .exponent     (wide_exponent_3),
    .mantissa_out (wide_m),
    .exponent_out (wide_e)
  );

  // exact sums and the floor test
  // square_sum gathers 4 x^2 and 4 y^2, cut to 65 bits so that pair is taken modulo 2^63 as in
  // release 1.0, and then h^2; pair is read off it at step 6 only
  // (c00 + c11)^2 - (c00 - c11)^2 is 4 c00 c11, so the square of the trace less square_sum is
  // exactly 4 det, and det needs no product of its own; the trace is squared twice, for det at
  // step 8 and for the floor test at step 9
  logic [65:0]        square_sum;
  logic [62:0]        pair;
  logic signed [63:0] det;
  logic               pair_zero;
  logic               zero1;
  logic [66:0]        four_det;
  logic signed [96:0] floor_left;
  logic [96:0]        floor_right;

  assign pair = square_sum[64:2];
  assign four_det = 67'(wide_product) - 67'(square_sum);
  assign floor_left = 97'($signed({det, 32'd0}));
  assign floor_right = 97'({wide_product, 16'd0}) - 97'(wide_product);

  always_ff @(posedge square_clk) begin
    if (step[6]) begin
      square_sum <= square_sum + 66'(wide_product);
    end else begin
      square_sum <= {1'b0, (step[5] ? square_sum[64:0] : 65'd0) + {wide_product[62:0], 2'b00}};
    end
  end

  always_ff @(posedge step_6_clk) begin
    pair_zero <= (pair == 63'd0);
  end

  always_ff @(posedge step_8_clk) begin
    det <= four_det[65:2];
  end

  always_ff @(posedge clk) begin
    if (step[9]) begin
      zero1 <= (floor_left <= $signed(floor_right));
    end
  end

  // normalizer
  // square_sum is normalized anew for each of its three uses, which is cheaper than holding it
  logic [63:0]       normal_value;

  always_comb begin
    normal_value = ({64{step[3]}} & 64'(h_abs))
                 | ({64{step[6]}} & 64'(pair))
                 | ({64{step[7] || step[12] || step[17]}} & square_sum[63:0])
                 | ({64{step[9] && !det[63]}} & 64'(det))
                 | ({64{step[13]}} & 64'(scale_value))
                 | ({64{step[20]}} & 64'(x_abs))
                 | ({64{step[21]}} & 64'(y_abs))
                 | ({64{step[22]}} & 64'(trace));
  end

  float_normalize normalizer (
    .clk          (clk),
    .value        (normal_value),
    .scaled       (step[13]),
    .mantissa_out (normal_m),
    .exponent_out (normal_e)
  );

  // reciprocal square root
  logic [23:0]       root_in_m;
  logic signed [9:0] root_in_e;

  always_comb begin
    root_in_m = ({24{step[9] || step[10] || step[12]}} & normal_m)
              | ({24{step[23] || step[28]}} & add_m);
    root_in_e = ({10{step[9] || step[10] || step[12]}} & normal_e)
              | ({10{step[23] || step[28]}} & (add_e - 10'sd1));
  end

  float_rsqrt root (
    .clk          (clk),
    .rst          (rst),
    .mantissa     (root_in_m),
    .exponent     (root_in_e),
    .mantissa_out (root_m),
    .exponent_out (root_e)
  );

  // adder
  logic [23:0]       add_a_m;
  logic signed [9:0] add_a_e;
  logic [23:0]       add_b_m;
  logic signed [9:0] add_b_e;

  always_comb begin
    add_a_m = ({24{step[20] || step[25]}} & normal_m)
            | ({24{step[28]}} & h_m);
    add_a_e = ({10{step[20] || step[25]}} & normal_e)
            | ({10{step[28]}} & 10'(h_e));
    add_b_m = ({24{step[20]}} & wide_m)
            | ({24{step[25] || step[28]}} & early_product_m);
    add_b_e = ({10{step[20]}} & wide_e)
            | ({10{step[25] || step[28]}} & early_product_e);
  end

  float_add adder (
    .clk          (clk),
    .a_mantissa   (add_a_m),
    .a_exponent   (add_a_e),
    .b_mantissa   (add_b_m),
    .b_exponent   (add_b_e),
    .mantissa_out (add_m),
    .exponent_out (add_e)
  );

  // captures of the eigen values
  // A normalized exponent lies from -38 to 41 (a leading-one position of 0 to 63, less 23, less 15
  // for the scale, and one more on a rounding carry), so the captures of normal_e keep 7 bits.
  always_ff @(posedge clk) begin
    if (!rst && (step[6] || step[9] || step[16] || step[23] || step[24])) begin
      normal_exponent_width : assert (normal_e == 10'($signed(normal_e[6:0])));
    end
  end

  always_ff @(posedge step_6_clk) begin
    h_m <= normal_m;
    h_e <= 7'(normal_e);
  end

  always_ff @(posedge step_9_clk) begin
    pair_m <= normal_m;
    pair_e <= 7'(normal_e);
  end

  // a root's mantissa has 16 bits, so its captures leave out the low byte
  always_ff @(posedge step_14_clk) begin
    w_m <= root_m[23:8];
    w_e <= root_e;
  end

  always_ff @(posedge step_16_clk) begin
    scale_m <= normal_m;
    scale_e <= 7'(normal_e);
  end

  always_ff @(posedge early_root_clk) begin
    early_root_m <= root_m[23:8];
    early_root_e <= root_e;
  end

  always_ff @(posedge early_product_clk) begin
    early_product_m <= wide_m;
    early_product_e <= wide_e;
  end

  always_ff @(posedge step_23_clk) begin
    late_x_m <= normal_m;
    late_x_e <= 7'(normal_e);
  end

  always_ff @(posedge step_24_clk) begin
    late_y_m <= normal_m;
    late_y_e <= 7'(normal_e);
    late_x_negative <= x_negative;
    late_y_negative <= y_negative;
    late_swap <= swap;
    late_zero0 <= zero0;
  end

  always_ff @(posedge step_28_clk) begin
    z_m <= root_m[23:8];
    z_e <= root_e;
    late_pair_zero <= pair_zero;
    late_zero1 <= zero1;
  end

  always_ff @(posedge late_product_clk) begin
    late_product_m <= wide_m;
    late_product_e <= wide_e;
  end

  // common exponent from the larger live gain, with g1 taken as it leaves the multiplier
  logic first_greater;
  logic take_first;
  logic top_live;
  logic signed [9:0] common_exponent;
  logic live;

  always_comb begin
    if ((g0_m == 24'd0) || (wide_m == 24'd0)) begin
      first_greater = (g0_m != 24'd0);
    end else begin
      first_greater = (g0_e > wide_e) || ((g0_e == wide_e) && (g0_m > wide_m));
    end
    take_first = late_zero1 || first_greater;
    top_live = !late_zero0 && ((take_first ? g0_m : wide_m) != 24'd0);
  end

  always_ff @(posedge step_35_clk) begin
    rho_m <= rho_next_m;
    rho_e <= rho_next_e;
  end

  always_ff @(posedge step_37_clk) begin
    g0_m <= wide_m;
    g0_e <= wide_e;
  end

  // the parts are converted after the next user has overwritten the late flags, so they read
  // copies of their own
  always_ff @(posedge step_41_clk) begin
    g1_m <= wide_m;
    g1_e <= wide_e;
    live <= top_live;
    common_exponent <= top_live ? (take_first ? g0_e : wide_e) + 10'sd9 : 10'sd0;
    part_x_negative <= late_x_negative;
    part_y_negative <= late_y_negative;
    part_swap <= late_swap;
  end

  // output parts: column 0 carries +c* in its second row, column 1 carries -c*
  logic               big_column_zero;
  logic               small_column_zero;
  logic [23:0]        part_m;
  logic signed [9:0]  part_e;
  logic               part_negative;
  logic               part_zero;
  logic [2:0]         part_place;  // row, column, imaginary
  logic               part_start;

  assign big_column_zero = part_swap ? (late_zero1 || !live) : !live;
  assign small_column_zero = part_swap ? !live : (late_zero1 || !live);

  always_comb begin
    part_m = (late_pair_zero && step[51]) ? (part_swap ? g0_m : g1_m) : wide_m;
    part_e = (late_pair_zero && step[51]) ? (part_swap ? g0_e : g1_e) : wide_e;
    part_negative = (step[49] && (part_x_negative != part_swap))
                  | (step[50] && (part_y_negative == part_swap))
                  | (step[51] && (part_x_negative == part_swap) && !late_pair_zero)
                  | (step[52] && (part_y_negative != part_swap) && !late_pair_zero);
    part_zero = ((step[47] || step[49] || step[50]) && big_column_zero)
              | ((step[48] || step[51]) && small_column_zero)
              | (step[52] && (small_column_zero || late_pair_zero));
    part_place = ({3{step[47]}} & {1'b0, part_swap, 1'b0})
               | ({3{step[48]}} & {1'b0, !part_swap, 1'b0})
               | ({3{step[49]}} & {1'b1, part_swap, 1'b0})
               | ({3{step[50]}} & {1'b1, part_swap, 1'b1})
               | ({3{step[51]}} & {1'b1, !part_swap, 1'b0})
               | ({3{step[52]}} & {1'b1, !part_swap, 1'b1});
    part_start = |step[52:47];
  end

  logic signed [15:0] part;

  part_convert converter (
    .clk             (clk),
    .mantissa        (part_m),
    .exponent        (part_e),
    .negative        (part_negative),
    .force_zero      (part_zero),
    .common_exponent (common_exponent),
    .part            (part)
  );

  logic [2:0] place_1;
  logic [2:0] place_2;
  logic       write_1;
  logic       write_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_1 <= 1'b0;
      write_2 <= 1'b0;
    end else begin
      write_1 <= part_start;
      write_2 <= write_1;
    end
  end

  always_ff @(posedge clk) begin
    place_1 <= part_place;
    place_2 <= place_1;
  end

  logic [15:0] top_re_0;
  logic [15:0] top_re_1;
  logic [15:0] bottom_re_0;
  logic [15:0] bottom_re_1;
  logic [15:0] bottom_im_0;
  logic [15:0] bottom_im_1;

  logic        top_re_0_clk;
  logic        top_re_1_clk;
  logic        bottom_re_0_clk;
  logic        bottom_re_1_clk;
  logic        bottom_im_0_clk;
  logic        bottom_im_1_clk;

  clock_gate top_re_0_gate (
    .clk     (clk),
    .en      (write_2 && place_2 == {1'b0, 1'b0, 1'b0}),
    .test_en (scan_en),
    .gclk    (top_re_0_clk)
  );
  clock_gate top_re_1_gate (
    .clk     (clk),
    .en      (write_2 && place_2 == {1'b0, 1'b1, 1'b0}),
    .test_en (scan_en),
    .gclk    (top_re_1_clk)
  );
  clock_gate bottom_re_0_gate (
    .clk     (clk),
    .en      (write_2 && place_2 == {1'b1, 1'b0, 1'b0}),
    .test_en (scan_en),
    .gclk    (bottom_re_0_clk)
  );
  clock_gate bottom_re_1_gate (
    .clk     (clk),
    .en      (write_2 && place_2 == {1'b1, 1'b1, 1'b0}),
    .test_en (scan_en),
    .gclk    (bottom_re_1_clk)
  );
  clock_gate bottom_im_0_gate (
    .clk     (clk),
    .en      (write_2 && place_2 == {1'b1, 1'b0, 1'b1}),
    .test_en (scan_en),
    .gclk    (bottom_im_0_clk)
  );
  clock_gate bottom_im_1_gate (
    .clk     (clk),
    .en      (write_2 && place_2 == {1'b1, 1'b1, 1'b1}),
    .test_en (scan_en),
    .gclk    (bottom_im_1_clk)
  );

  always_ff @(posedge top_re_0_clk) begin
    top_re_0 <= part;
  end

  always_ff @(posedge top_re_1_clk) begin
    top_re_1 <= part;
  end

  always_ff @(posedge bottom_re_0_clk) begin
    bottom_re_0 <= part;
  end

  always_ff @(posedge bottom_re_1_clk) begin
    bottom_re_1 <= part;
  end

  always_ff @(posedge bottom_im_0_clk) begin
    bottom_im_0 <= part;
  end

  always_ff @(posedge bottom_im_1_clk) begin
    bottom_im_1 <= part;
  end

  // exponent and flags wait until the previous user has left the outputs
  always_ff @(posedge step_42_clk) begin
    exponent <= common_exponent[7:0];
    zero <= {late_zero1 || late_zero0, late_zero0};
  end

  always_comb begin
    m[0][0].re = top_re_0;
    m[0][0].im = 16'sd0;
    m[0][1].re = top_re_1;
    m[0][1].im = 16'sd0;
    m[1][0].re = bottom_re_0;
    m[1][0].im = bottom_im_0;
    m[1][1].re = bottom_re_1;
    m[1][1].im = bottom_im_1;
  end

endmodule
