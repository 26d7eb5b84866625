module rsqrt (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic signed [23:0] in_data,
  output logic               out_valid,
  output logic        [15:0] out_mant,
  output logic        [3:0]  out_k
);

  // stage 1: clamp and normalize by an even shift
  logic [23:0] clamped;
  logic [3:0]  k_next;
  logic [23:0] shifted;

  always_comb begin
    clamped = (in_data > 24'sd0) ? 24'(in_data) : 24'd1;
    k_next = 4'd0;
    for (int pair = 0; pair < 12; pair++) begin
      if (clamped[2*pair +: 2] != 2'b00) begin
        k_next = 4'(pair);
      end
    end
    shifted = clamped << (5'd22 - {k_next, 1'b0});
  end

  logic        valid_1;
  logic [3:0]  k_1;
  logic        odd_1;
  logic [17:0] fraction_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    k_1 <= k_next;
    odd_1 <= shifted[23];
    fraction_1 <= shifted[23] ? shifted[22:5] : shifted[21:4];
  end

  // stage 2: coefficient table and step square
  logic [4:0]  index;
  logic [13:0] step;
  logic [45:0] coefficient;
  logic [19:0] square_full;

  assign index = {odd_1, fraction_1[17:14]};
  assign step = fraction_1[13:0];
  assign square_full = step[13:4] * step[13:4];

  // every offset lies in [2^19, 2^20), so its top bit is left out of the registers and put back in the sum
  always_comb begin
    unique case (index)
      5'd0: coefficient = {20'd1048574, 15'd32726, 11'd1423};
      5'd1: coefficient = {20'd1017267, 15'd29886, 11'd1228};
      5'd2: coefficient = {20'd988606, 15'd27433, 11'd1069};
      5'd3: coefficient = {20'd962238, 15'd25299, 11'd937};
      5'd4: coefficient = {20'd937874, 15'd23428, 11'd827};
      5'd5: coefficient = {20'd915272, 15'd21776, 11'd734};
      5'd6: coefficient = {20'd894228, 15'd20309, 11'd655};
      5'd7: coefficient = {20'd874572, 15'd19000, 11'd588};
      5'd8: coefficient = {20'd856158, 15'd17826, 11'd530};
      5'd9: coefficient = {20'd838860, 15'd16768, 11'd479};
      5'd10: coefficient = {20'd822570, 15'd15811, 11'd435};
      5'd11: coefficient = {20'd807194, 15'd14941, 11'd397};
      5'd12: coefficient = {20'd792648, 15'd14148, 11'd363};
      5'd13: coefficient = {20'd778862, 15'd13423, 11'd333};
      5'd14: coefficient = {20'd765771, 15'd12758, 11'd306};
      5'd15: coefficient = {20'd753319, 15'd12146, 11'd282};
      5'd16: coefficient = {20'd741454, 15'd23141, 11'd1006};
      5'd17: coefficient = {20'd719316, 15'd21132, 11'd869};
      5'd18: coefficient = {20'd699050, 15'd19398, 11'd756};
      5'd19: coefficient = {20'd680405, 15'd17889, 11'd663};
      5'd20: coefficient = {20'd663177, 15'd16566, 11'd585};
      5'd21: coefficient = {20'd647195, 15'd15398, 11'd519};
      5'd22: coefficient = {20'd632315, 15'd14361, 11'd463};
      5'd23: coefficient = {20'd618415, 15'd13435, 11'd416};
      5'd24: coefficient = {20'd605395, 15'd12605, 11'd374};
      5'd25: coefficient = {20'd593164, 15'd11857, 11'd339};
      5'd26: coefficient = {20'd581645, 15'd11180, 11'd308};
      5'd27: coefficient = {20'd570772, 15'd10565, 11'd280};
      5'd28: coefficient = {20'd560487, 15'd10004, 11'd257};
      5'd29: coefficient = {20'd550739, 15'd9492, 11'd235};
      5'd30: coefficient = {20'd541482, 15'd9021, 11'd217};
      5'd31: coefficient = {20'd532677, 15'd8589, 11'd200};
      default: coefficient = 46'd0;
    endcase
  end

  logic        valid_2;
  logic [3:0]  k_2;
  logic [18:0] offset_2;
  logic [14:0] slope_2;
  logic [10:0] curve_2;
  logic [13:0] step_2;
  logic [9:0]  square_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    k_2 <= k_1;
    offset_2 <= coefficient[44:26];
    slope_2 <= coefficient[25:11];
    curve_2 <= coefficient[10:0];
    step_2 <= step;
    square_2 <= square_full[19:10];
  end

  // stage 3: products, the slope product in two halves
  logic [21:0] high_product;
  logic [21:0] low_product;
  logic [20:0] curve_product;

  assign high_product = slope_2 * step_2[13:7];
  assign low_product = slope_2 * step_2[6:0];
  assign curve_product = curve_2 * square_2;

  logic        valid_3;
  logic [3:0]  k_3;
  logic [18:0] offset_3;
  logic [21:0] high_product_3;
  logic [21:0] low_product_3;
  logic [10:0] curve_term_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    k_3 <= k_2;
    offset_3 <= offset_2;
    high_product_3 <= high_product;
    low_product_3 <= low_product;
    curve_term_3 <= curve_product[20:10];
  end

  // stage 4: sum, round and saturate
  // the slope term is subtracted before its 14 fraction bits are dropped, so 2^14 - 1 is added to keep
  // the floor of a separate shift, and the rounding half (8) is added at the same weight
  localparam logic [34:0] BIAS = 35'((1 << 14) - 1 + (8 << 14));

  logic [34:0] sum;
  logic [16:0] rounded;
  logic [15:0] mant_next;

  assign sum = {2'b01, offset_3, 14'd0}
             + {10'd0, curve_term_3, 14'd0}
             - {6'd0, high_product_3, 7'd0}
             - {13'd0, low_product_3}
             + BIAS;
  assign rounded = sum[34:18];

  // only the segment start at u = 1 rounds to 2^16, and no input gives less than 2^15
  assign mant_next = rounded[16] ? 16'hffff : rounded[15:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    out_k <= k_3;
    out_mant <= mant_next;
  end

endmodule
