module mac_lane
  import precoder_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                                    clk,
  input  logic                                    scan_en,
  input  logic                                    rst,

  input  lane_cmd_t                               cmd,
  input  logic [255:0]                            channel_half,
  input  entry_t                                  l_value,
  input  logic                                    r_valid,
  input  rsqrt_t                                  r_value,
  input  logic [4:1]                              gram_shift,
  input  logic [46:0]                             gram_loading,

  output logic [SLICES_PER_LANE-1:0]              factor_ren,
  output logic [SLICES_PER_LANE-1:0][4:0]         factor_raddr,
  input  logic [SLICES_PER_LANE-1:0][45:0]        factor_rdata,
  output logic [SLICES_PER_LANE-1:0]              factor_wen,
  output logic [SLICES_PER_LANE-1:0][4:0]         factor_waddr,
  output logic [SLICES_PER_LANE-1:0][45:0]        factor_wdata,

  output logic [SLICES_PER_LANE-1:0]              solve_ren,
  output logic [SLICES_PER_LANE-1:0][5:0]         solve_raddr,
  input  logic [SLICES_PER_LANE-1:0][63:0]        solve_rdata,
  output logic [SLICES_PER_LANE-1:0]              solve_wen,
  output logic [SLICES_PER_LANE-1:0][5:0]         solve_waddr,
  output logic [SLICES_PER_LANE-1:0][63:0]        solve_wdata,
  output logic [SLICES_PER_LANE-1:0][1:0]         solve_whalf,

  output logic [SLICES_PER_LANE-1:0]              beam_we,
  output logic [7:0]                              beam_addr,
  output logic [63:0]                             beam_wdata,

  output entry_t                                  spine_data,
  output logic [48:0]                             magnitude_bits,
  output logic                                    diagonal_read,
  output logic                                    scaled_write,
  output logic                                    sum_valid,
  output logic signed [ACC_PART-1:0]              sum_c00,
  output logic signed [ACC_PART-1:0]              sum_c11,
  output logic signed [ACC_PART-1:0]              sum_c01_re,
  output logic signed [ACC_PART-1:0]              sum_c01_im
);

  localparam int S = SLICES_PER_LANE;
  localparam int ENTRIES = 8 * S;
  localparam int SLICE_BITS = (S == 8) ? 3 : (S == 4) ? 2 : (S == 2) ? 1 : 0;
  localparam int SLICE_WIDTH = (S > 1) ? SLICE_BITS : 1;
  localparam int INDEX = 3 + SLICE_BITS;
  localparam int BEAM_SLOT = LANE % 4;
  localparam bit SHARED_READ = S > 1;

  // the multiplier's b operand is 17 bits, which every product but the trailing update's fits
  localparam int A_WIDTH = MAC_OPERAND;
  localparam int B_WIDTH = 17;

  typedef logic signed [ACC_PART-1:0] part_t;
  typedef logic signed [A_WIDTH+B_WIDTH:0] product_t;

  // slice helpers; S is a power of two, so an index of SLICE_WIDTH bits never passes the last slice
  function automatic logic [2:0] index_slice(input logic [5:0] index);
    return index[5:3] & 3'(S - 1);
  endfunction

  function automatic logic [SLICE_WIDTH-1:0] slice_index(input logic [2:0] slice);
    return SLICE_WIDTH'(slice & 3'(S - 1));
  endfunction

  // position of a slice's antennas inside its beam macro
  function automatic logic [1:0] beam_slot(input logic [2:0] slice);
    return 2'((LANE + int'(slice) * LANES) % 4);
  endfunction

  function automatic int slice_of(input int m);
    return LANE + m * LANES;
  endfunction

  function automatic logic [3:0] row_of(input int m, input logic slot);
    return slot ? 4'(15 - slice_of(m)) : 4'(slice_of(m));
  endfunction

  function automatic logic [4:0] word_of(input logic [3:0] row, input logic [3:0] col);
    return (row < 4'd8) ? 5'(col) : 5'(5'd16 - 5'(row) + 5'(col));
  endfunction

  // the rounder's results are all saturated to 24 bits or fewer, so a result is only formed to 26
  // bits, and one beyond them is held at a 26-bit limit. Whether it lies beyond is found on the
  // value's bits from right + 24 up, beside the shift. The value is doubled so that a count of zero
  // is a shift like any other.
  localparam int ROUNDED = 26;

  function automatic logic signed [ROUNDED-1:0] round_right(input logic signed [48:0] value, input logic [5:0] right);
    logic signed [49:0]         doubled;
    logic signed [ROUNDED-1:0]  shifted;
    logic [48:0]                from;
    logic                       high;
    logic                       low;
    doubled = {value, 1'b0};
    shifted = ROUNDED'(doubled >>> right);
    for (int position = 0; position < 49; position++) begin
      from[position] = position >= int'(right) + ROUNDED - 2;
    end
    high = !value[48] && (value & from) != '0;
    low = value[48] && ((value | ~from) != '1);
    if (high) begin
      return {1'b0, {(ROUNDED - 1){1'b1}}};
    end
    if (low) begin
      return {1'b1, {(ROUNDED - 1){1'b0}}};
    end
    return ROUNDED'(((ROUNDED + 1)'(shifted) + (ROUNDED + 1)'(1)) >>> 1);
  endfunction

  // saturated 16-bit value of a sample moved left, decided without forming the wide value
  function automatic logic signed [15:0] shift_saturate_16(input part_t value, input logic [4:0] left);
    if (left >= 5'd16) begin
      if (value > 0) begin
        return 16'sd32767;
      end
      if (value < 0) begin
        return -16'sd32768;
      end
      return '0;
    end
    if (value > (part_t'(32767) >>> left)) begin
      return 16'sd32767;
    end
    if (value < -(part_t'(32768) >>> left)) begin
      return -16'sd32768;
    end
    return value[15:0] <<< left;
  endfunction

  function automatic logic signed [15:0] saturate_16(input logic signed [48:0] value);
    if (value > 49'sd32767) begin
      return 16'sd32767;
    end
    if (value < -49'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [22:0] saturate_23(input logic signed [48:0] value);
    if (value > 49'sd4194303) begin
      return 23'sd4194303;
    end
    if (value < -49'sd4194304) begin
      return -23'sd4194304;
    end
    return value[22:0];
  endfunction

  function automatic logic signed [23:0] saturate_24(input logic signed [48:0] value);
    if (value > 49'sd8388607) begin
      return 24'sd8388607;
    end
    if (value < -49'sd8388608) begin
      return -24'sd8388608;
    end
    return value[23:0];
  endfunction

  // 23-bit saturated value of p shifted right by n, with the overflow found on p beside the shift
  function automatic logic signed [22:0] shift_saturate_23(input logic signed [40:0] value, input logic [4:0] count);
    logic [40:0]        mask;
    logic               high;
    logic               low;
    logic signed [40:0] shifted;
    mask = ~((41'd1 << (6'd22 + 6'(count))) - 41'd1);
    high = !value[40] && ((value & mask) != '0);
    low = value[40] && ((~value & mask) != '0);
    shifted = value >>> count;
    if (high) begin
      return 23'sd4194303;
    end
    if (low) begin
      return -23'sd4194304;
    end
    return shifted[22:0];
  endfunction

  function automatic logic [31:0] conj_sample(input logic [31:0] sample);
    logic signed [15:0] im;
    im = sample[31:16];
    return {(im == -16'sd32768) ? 16'sd32767 : -im, sample[15:0]};
  endfunction

  function automatic logic [48:0] magnitude(input logic signed [48:0] value);
    return value[48] ? ~value : value;
  endfunction

  // input registers
  lane_cmd_t    c0;
  entry_t       l_q;
  logic         r_valid_q;
  rsqrt_t       r_q;
  logic [4:1]   gram_shift_q;
  logic [46:0]  loading_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      c0 <= '0;
      r_valid_q <= 1'b0;
    end else begin
      c0 <= cmd;
      r_valid_q <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    l_q <= l_value;
    gram_shift_q <= gram_shift;
    loading_q <= gram_loading;
  end

  // gram entries of a pass, diagonals first
  typedef struct packed {
    logic       valid;
    logic       diagonal;
    logic [2:0] slice;
    logic [3:0] row;
    logic [3:0] col;
  } entry_info_t;

  function automatic entry_info_t gram_entry(input logic [6:0] pass, input logic e);
    entry_info_t info;
    logic [6:0]  position;
    logic [2:0]  m;
    logic [6:0]  rest;
    logic [3:0]  slice;
    info = '0;
    if (int'(pass) < S) begin
      m = 3'(pass);
      info.valid = 1'b1;
      info.diagonal = 1'b1;
      info.slice = m;
      info.row = row_of(int'(m), e);
      info.col = info.row;
    end else begin
      position = 7'({1'b0, pass, e} - 8'(2 * S));
      m = '0;
      for (int k = 1; k < 8; k++) begin
        if (position >= 7'(15 * k)) begin
          m = 3'(k);
        end
      end
      rest = position - 7'(15 * int'(m));
      slice = 4'(slice_of(int'(m)));
      if (int'(m) < S) begin
        info.valid = 1'b1;
        info.slice = m;
        if (rest < 7'(slice)) begin
          info.row = slice;
          info.col = 4'(rest);
        end else begin
          info.row = 4'd15 - slice;
          info.col = 4'(rest - 7'(slice));
        end
      end
    end
    return info;
  endfunction

  // accumulator of an entry: the diagonal passes keep theirs until the gram shift is known
  function automatic logic [5:0] gram_index(input logic [6:0] pass, input logic e);
    if (int'(pass) < S) begin
      return 6'(2 + 2 * int'(pass)) + 6'(e);
    end
    return 6'(e);
  endfunction

  // gram operands: the four samples of the pass's two entries are taken from the antenna's halves
  entry_info_t        pass_entry [2];
  logic [31:0]        operand_pending [4];
  logic [3:0][31:0]   operand;
  logic [6:0]         operand_pass;
  logic [5:0]         operand_antenna;
  logic               issue_entry0;
  logic               issue_entry1;

  // the H broadcast is captured straight into these registers, selected by the command beside it
  assign pass_entry[0] = gram_entry(cmd.pass, 1'b0);
  assign pass_entry[1] = gram_entry(cmd.pass, 1'b1);

  logic [3:0][3:0]  operand_stream;
  logic [3:0][31:0] operand_sample;
  logic             operand_load;
  logic             operand_clk;

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      operand_stream[position] = position[0] ? pass_entry[position >> 1].col : pass_entry[position >> 1].row;
      operand_sample[position] = channel_half[64 * int'(operand_stream[position][3:2])
                                              + 32 * int'(operand_stream[position][0]) +: 32];
    end
  end

  for (genvar position = 0; position < 4; position++) begin : pending
    logic        pending_clk;
    logic [31:0] sample;

    clock_gate u_gate (
      .clk     (clk),
      .en      (cmd.gram && !cmd.half && !operand_stream[position][1]),
      .test_en (scan_en),
      .gclk    (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      sample <= operand_sample[position];
    end

    assign operand_pending[position] = sample;
  end

  assign operand_load = cmd.gram && cmd.half;

  clock_gate u_operand_gate (
    .clk     (clk),
    .en      (operand_load),
    .test_en (scan_en),
    .gclk    (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    for (int position = 0; position < 4; position++) begin
      operand[position] <= operand_stream[position][1] ? operand_sample[position] : operand_pending[position];
    end
    operand_pass <= cmd.pass;
    operand_antenna <= cmd.antenna;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_entry0 <= 1'b0;
      issue_entry1 <= 1'b0;
    end else begin
      issue_entry0 <= cmd.gram && cmd.half;
      issue_entry1 <= issue_entry0;
    end
  end

  // cholesky column state
  logic [3:0]                    column_q;
  logic [S-1:0]                  chol_read_exist [2];
  logic [S-1:0][45:0]            column_entry [2];
  logic [S-1:0][45:0]            l_own [2];
  logic [S-1:0]                  read_hit_1;
  logic [S-1:0]                  read_hit_2;
  logic [S-1:0]                  read_hit_3;
  logic [S-1:0]                  diagonal_hit_1;
  logic [S-1:0]                  diagonal_hit_2;
  logic [S-1:0]                  diagonal_hit_3;
  logic                          read_slot_1;
  logic                          read_slot_2;
  logic                          read_slot_3;
  logic                          chol_capture_1;
  logic                          chol_capture_2;
  logic                          chol_capture_3;
  logic                          spine_pending_1;
  logic                          spine_pending_2;
  logic                          spine_pending_3;
  logic [2:0]                    spine_slice_1;
  logic [2:0]                    spine_slice_2;
  logic [2:0]                    spine_slice_3;

  // factor read requests
  logic [S-1:0]       factor_ren_next;
  logic [S-1:0][4:0]  factor_raddr_next;
  logic [S-1:0][2:0]  factor_read_claim;
  logic [S-1:0]       chol_hit;
  logic [3:0]         fread_row_slice;
  logic               fread_owner;
  logic [2:0]         fread_slice;
  logic               update_valid_1;
  logic [2:0]         update_slice_1;
  logic [4:0]         update_word_1;

  always_comb begin
    fread_row_slice = (c0.row < 4'd8) ? c0.row : 4'd15 - c0.row;
    fread_owner = c0.fread && (int'(fread_row_slice) % LANES == LANE);
    fread_slice = 3'(int'(fread_row_slice) / LANES);
    for (int m = 0; m < S; m++) begin
      logic [3:0] row;
      row = row_of(m, c0.chol_slot);
      chol_hit[m] = c0.chol_read && (row >= c0.column);
      factor_read_claim[m][0] = chol_hit[m];
      factor_read_claim[m][1] = fread_owner && slice_index(fread_slice) == m;
      factor_read_claim[m][2] = update_valid_1 && slice_index(update_slice_1) == m;
      factor_ren_next[m] = |factor_read_claim[m];
      factor_raddr_next[m] = word_of(row, c0.column);
      if (factor_read_claim[m][1]) begin
        factor_raddr_next[m] = word_of(c0.row, c0.column);
      end
      if (factor_read_claim[m][2]) begin
        factor_raddr_next[m] = update_word_1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      factor_ren <= '0;
    end else begin
      factor_ren <= factor_ren_next;
    end
  end

  always_ff @(posedge clk) begin
    factor_raddr <= factor_raddr_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_hit_1 <= '0;
      read_hit_2 <= '0;
      read_hit_3 <= '0;
      diagonal_hit_1 <= '0;
      diagonal_hit_2 <= '0;
      diagonal_hit_3 <= '0;
      chol_capture_1 <= 1'b0;
      chol_capture_2 <= 1'b0;
      chol_capture_3 <= 1'b0;
      spine_pending_1 <= 1'b0;
      spine_pending_2 <= 1'b0;
      spine_pending_3 <= 1'b0;
    end else begin
      read_hit_1 <= chol_hit;
      read_hit_2 <= read_hit_1;
      read_hit_3 <= read_hit_2;
      for (int m = 0; m < S; m++) begin
        diagonal_hit_1[m] <= chol_hit[m] && (row_of(m, c0.chol_slot) == c0.column);
      end
      diagonal_hit_2 <= diagonal_hit_1;
      diagonal_hit_3 <= diagonal_hit_2;
      chol_capture_1 <= c0.chol_read;
      chol_capture_2 <= chol_capture_1;
      chol_capture_3 <= chol_capture_2;
      spine_pending_1 <= fread_owner;
      spine_pending_2 <= spine_pending_1;
      spine_pending_3 <= spine_pending_2;
    end
  end

  always_ff @(posedge clk) begin
    read_slot_1 <= c0.chol_slot;
    read_slot_2 <= read_slot_1;
    read_slot_3 <= read_slot_2;
    spine_slice_1 <= fread_slice;
    spine_slice_2 <= spine_slice_1;
    spine_slice_3 <= spine_slice_2;
    if (c0.chol_read) begin
      column_q <= c0.column;
    end
  end

  // column entries by slot
  for (genvar slot = 0; slot < 2; slot++) begin : column_slot
    logic               column_clk;
    logic [S-1:0][45:0] entry;
    logic [S-1:0]       exist;

    clock_gate u_gate (
      .clk     (clk),
      .en      (chol_capture_3 && read_slot_3 == slot),
      .test_en (scan_en),
      .gclk    (column_clk)
    );

    always_ff @(posedge column_clk) begin
      entry <= factor_rdata;
      exist <= read_hit_3 & ~diagonal_hit_3;
    end

    assign column_entry[slot] = entry;
    assign chol_read_exist[slot] = exist;
  end

  assign diagonal_read = |diagonal_hit_1;

  // spine output
  always_comb begin
    logic [3:0] present_row_slice;
    logic       present_slot;
    logic [2:0] present_slice;
    present_row_slice = (c0.present_row < 4'd8) ? c0.present_row : 4'd15 - c0.present_row;
    present_slot = c0.present_row >= 4'd8;
    present_slice = 3'(int'(present_row_slice) / LANES);
    spine_data = l_own[present_slot][slice_index(present_slice)];
    if (spine_pending_3) begin
      spine_data = factor_rdata[slice_index(spine_slice_3)];
    end
    for (int m = 0; m < S; m++) begin
      if (diagonal_hit_3[m]) begin
        spine_data = factor_rdata[m];
      end
    end
  end

  // post-scaling multipliers
  logic                     scale_first;
  logic                     scale_second;
  logic                     scale_active_1;
  logic                     scale_slot_1;
  logic [3:0]               scale_k_1;
  logic [S-1:0]             scale_exist_1;
  logic [S-1:0][1:0][31:0]  scale_high;
  logic [S-1:0][1:0][31:0]  scale_low;
  logic [S-1:0][1:0][40:0]  scale_product;

  logic signed [ROUNDED-1:0] rounder_re;
  logic signed [ROUNDED-1:0] rounder_im;
  logic                     norm_valid_0;
  logic                     norm_valid_1;
  logic                     norm_valid_2;
  logic signed [48:0]       round_in_re;
  part_t                    round_in_im;
  logic [5:0]               round_count;
  logic [15:0]              norm_mant_0;
  logic [2:0]               norm_slice_0;
  logic [2:0]               norm_slice_1;
  logic [2:0]               norm_slice_2;
  logic [5:0]               norm_word_0;
  logic [5:0]               norm_word_1;
  logic [5:0]               norm_word_2;
  logic                     norm_own_0;
  logic                     norm_own_1;
  logic                     norm_own_2;

  // the stage that reads an accumulator for the gram store or a normalization
  part_t                    norm_value_re;
  part_t                    norm_value_im;
  logic [INDEX-1:0]         read_index;
  logic                     read_pair;
  logic                     fetch_active;
  part_t                    fetch_re;
  part_t                    fetch_im;
  logic                     read_store;
  logic                     read_diagonal;
  entry_info_t              read_info;
  logic                     read_norm;
  logic                     read_first;
  logic                     read_back;
  logic signed [15:0]       read_x_re;
  logic signed [15:0]       read_x_im;
  logic [4:0]               read_shift;
  logic [15:0]              read_mant;
  logic [2:0]               read_slice;
  logic [5:0]               read_word;
  logic                     read_own;

  assign scale_first = r_valid_q;

  // r stays for both slots of a column, and the normalization puts its mantissa here too, so the
  // multipliers take it straight from a register. The rounding half is kept as one bit a position, at
  // 4 + shift for r (bits 4 to 19) and at 22 for a normalization, and widened where it is added.
  logic [16:0] scale_round;
  logic [31:0] scale_half;
  logic        scale_clk;

  // the shift is loaded with r alone and keeps its hold arm
  clock_gate u_scale_gate (
    .clk     (clk),
    .en      (r_valid || norm_valid_0),
    .test_en (scan_en),
    .gclk    (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    if (r_valid) begin
      r_q <= r_value;
      scale_round <= 17'd1 << r_value.shift;
    end else begin
      r_q.mant <= norm_mant_0;
      scale_round <= 17'd1 << 16;
    end
  end

  assign scale_half = {9'd0, scale_round[16], 2'd0, scale_round[15:0], 4'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_second <= 1'b0;
      scale_active_1 <= 1'b0;
    end else begin
      scale_second <= r_valid_q && (column_q < 4'd8);
      scale_active_1 <= scale_first || scale_second;
    end
  end

  // operands wait in registers: the first slot's entry until r arrives, the second one cycle more,
  // and P of a normalization
  logic [S-1:0][1:0][23:0] scale_operand;

  always_ff @(posedge clk) begin
    logic first_slot;
    logic next_slot;
    first_slot = column_q >= 4'd8;
    next_slot = scale_first ? 1'b1 : first_slot;
    for (int m = 0; m < S; m++) begin
      scale_operand[m][0] <= 24'($signed(column_entry[next_slot][m][22:0]));
      scale_operand[m][1] <= 24'($signed(column_entry[next_slot][m][45:23]));
      if (m == 0 && norm_valid_0) begin
        scale_operand[m][0] <= saturate_24(rounder_re);
        scale_operand[m][1] <= saturate_24(rounder_im);
      end
    end
  end

  always_ff @(posedge clk) begin
    logic       slot;
    slot = scale_first ? (column_q >= 4'd8) : 1'b1;
    scale_slot_1 <= slot;
    scale_k_1 <= r_q.shift;
    for (int m = 0; m < S; m++) begin
      scale_exist_1[m] <= chol_read_exist[slot][m];
      for (int part = 0; part < 2; part++) begin
        scale_high[m][part] <= 32'($signed(scale_operand[m][part]) * $signed({1'b0, r_q.mant[15:8]}));
        scale_low[m][part] <= 32'($signed(scale_operand[m][part]) * $signed({1'b0, r_q.mant[7:0]}))
                            + scale_half;
      end
    end
  end

  // the reciprocal mantissa is split in bytes so that each half of the product fits a cycle, and the
  // rounding half joins the low byte's product, which leaves a plain shift for the second stage
  always_comb begin
    for (int m = 0; m < S; m++) begin
      for (int part = 0; part < 2; part++) begin
        scale_product[m][part] = (41'($signed(scale_high[m][part])) <<< 8) + 41'($signed(scale_low[m][part]));
      end
    end
  end

  // accumulators
  part_t acc_re [ENTRIES];
  part_t acc_im [ENTRIES];

  // multiplier inputs
  logic [63:0]        work_data;
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic signed [15:0] xp_re;
  logic signed [15:0] xp_im;
  logic signed [15:0] xq_re;
  logic signed [15:0] xq_im;
  mac_cmd_t           mac_op;

  assign mac_op = c0.mac;
  assign work_data = solve_rdata[slice_index(index_slice(mac_op.index))];
  assign x_re = mac_op.operand_half ? work_data[47:32] : work_data[15:0];
  assign x_im = mac_op.operand_half ? work_data[63:48] : work_data[31:16];

  logic user_sample;
  logic xp_clk;
  logic xq_clk;

  assign user_sample = mac_op.valid && (mac_op.kind == WORK_USER_GRAM || mac_op.kind == WORK_BEAM);

  clock_gate u_xp_gate (
    .clk     (clk),
    .en      (user_sample && mac_op.step == 2'd0),
    .test_en (scan_en),
    .gclk    (xp_clk)
  );

  clock_gate u_xq_gate (
    .clk     (clk),
    .en      (user_sample && mac_op.step == 2'd1),
    .test_en (scan_en),
    .gclk    (xq_clk)
  );

  always_ff @(posedge xp_clk) begin
    xp_re <= x_re;
    xp_im <= x_im;
  end

  always_ff @(posedge xq_clk) begin
    xq_re <= x_re;
    xq_im <= x_im;
  end

  // trailing update, in two passes on b = high x 2^12 + low
  localparam int SPLIT = 12;

  logic                      update_hit;
  logic [2:0]                update_slice;
  logic [3:0]                update_row;
  logic                      update_high;
  logic signed [A_WIDTH-1:0] update_b_re;
  logic signed [A_WIDTH-1:0] update_b_im;
  logic signed [A_WIDTH-1:0] l_im_negated;

  always_comb begin
    update_slice = 3'(c0.chol_step >> 1);
    update_row = row_of(slice_index(update_slice), c0.chol_step[0]);
    update_hit = c0.chol_update && (int'(c0.chol_step >> 1) < S) && (update_row >= c0.row);
    update_b_re = A_WIDTH'($signed(l_q.re));
    l_im_negated = -A_WIDTH'($signed(l_q.im));
    update_b_im = l_im_negated;
  end

  // the sequencer sends each update in two cycles in a row, the low pass first
  always_ff @(posedge clk) begin
    if (rst) begin
      update_high <= 1'b0;
    end else begin
      update_high <= c0.chol_update && !update_high;
    end
  end

  typedef enum logic [2:0] {
    TAG_NONE,
    TAG_GRAM,
    TAG_CHOL,
    TAG_BLOCK,
    TAG_USER_GRAM,
    TAG_BEAM
  } tag_kind_t;

  typedef struct packed {
    tag_kind_t  kind;
    logic [5:0] index;
    logic       first;
    logic       last;
    logic       diagonal;
    logic       add;
    logic [1:0] step;
    logic [2:0] slice;
    logic [4:0] word;
    logic [6:0] pass;
  } tag_t;

  tag_t                      tag_in;
  tag_t                      tag_1;
  tag_t                      tag_2;
  tag_t                      tag_3;
  tag_t                      tag_4;
  tag_t                      tag_5;
  logic signed [A_WIDTH-1:0] mac_a_re;
  logic signed [A_WIDTH-1:0] mac_a_im;
  logic signed [B_WIDTH-1:0] mac_b_re;
  logic signed [B_WIDTH-1:0] mac_b_im;

  // shared negations of the imaginary parts
  logic signed [15:0]        held_im;
  logic signed [16:0]        held_im_negated;
  logic signed [16:0]        x_im_negated;

  // The held samples take their own negation through a select, since they come from registers. The
  // sample read this cycle keeps a negation of its own, to keep the memory's read path as short as it was.
  always_comb begin
    if (issue_entry0 || issue_entry1) begin
      held_im = issue_entry1 ? operand[2][31:16] : operand[0][31:16];
    end else if (mac_op.kind == WORK_BEAM && mac_op.step == 2'd2) begin
      held_im = xp_im;
    end else begin
      held_im = xq_im;
    end
    held_im_negated = -17'(held_im);
    x_im_negated = -17'(x_im);
  end

  always_comb begin
    logic [31:0] a;
    logic [31:0] b;
    entry_info_t info;
    mac_a_re = '0;
    mac_a_im = '0;
    mac_b_re = '0;
    mac_b_im = '0;
    tag_in = '0;
    info = '0;
    a = issue_entry1 ? operand[2] : operand[0];
    b = issue_entry1 ? operand[3] : operand[1];
    if (issue_entry0 || issue_entry1) begin
      info = gram_entry(operand_pass, issue_entry1);
      mac_a_re = 24'($signed(a[15:0]));
      mac_a_im = 24'(held_im_negated);
      mac_b_re = B_WIDTH'($signed(b[15:0]));
      mac_b_im = B_WIDTH'($signed(b[31:16]));
      tag_in.kind = TAG_GRAM;
      tag_in.index = gram_index(operand_pass, issue_entry1);
      tag_in.first = operand_antenna == 6'd0;
      tag_in.last = operand_antenna == 6'd63;
      tag_in.diagonal = info.diagonal;
      tag_in.pass = operand_pass;
    end else if (update_hit) begin
      mac_a_re = 24'($signed(l_own[c0.chol_step[0]][slice_index(update_slice)][22:0]));
      mac_a_im = 24'($signed(l_own[c0.chol_step[0]][slice_index(update_slice)][45:23]));
      if (update_high) begin
        mac_b_re = B_WIDTH'(update_b_re >>> SPLIT);
        mac_b_im = B_WIDTH'(update_b_im >>> SPLIT);
      end else begin
        mac_b_re = B_WIDTH'({1'b0, update_b_re[SPLIT-1:0]});
        mac_b_im = B_WIDTH'({1'b0, update_b_im[SPLIT-1:0]});
      end
      tag_in.kind = TAG_CHOL;
      tag_in.last = update_high;
      tag_in.slice = update_slice;
      tag_in.word = word_of(update_row, c0.row);
    end else if (mac_op.valid && mac_op.kind == WORK_BLOCK) begin
      if (mac_op.own) begin
        mac_a_re = 24'(x_re);
        mac_a_im = 24'(x_im);
        mac_b_re = B_WIDTH'(1);
      end else begin
        mac_a_re = 24'($signed(l_q.re));
        mac_a_im = mac_op.back ? l_im_negated : 24'($signed(l_q.im));
        mac_b_re = B_WIDTH'(x_re);
        mac_b_im = B_WIDTH'(x_im);
      end
      tag_in.kind = TAG_BLOCK;
      tag_in.index = mac_op.index;
      tag_in.first = mac_op.first;
      tag_in.last = mac_op.last;
      tag_in.add = mac_op.own;
    end else if (mac_op.valid && mac_op.kind == WORK_USER_GRAM) begin
      unique case (mac_op.step)
        2'd0, 2'd1: begin
          mac_a_re = 24'(x_re);
          mac_a_im = 24'(x_im_negated);
          mac_b_re = B_WIDTH'(x_re);
          mac_b_im = B_WIDTH'(x_im);
        end
        default: begin
          mac_a_re = 24'(xp_re);
          mac_a_im = 24'(xp_im);
          mac_b_re = B_WIDTH'(xq_re);
          mac_b_im = B_WIDTH'(held_im_negated);
        end
      endcase
      tag_in.kind = TAG_USER_GRAM;
      tag_in.index = {4'd0, mac_op.step};
      tag_in.first = mac_op.first;
      tag_in.last = mac_op.last;
      tag_in.step = mac_op.step;
    end else if (mac_op.valid && mac_op.kind == WORK_BEAM) begin
      unique case (mac_op.step)
        2'd0, 2'd1: begin
          mac_a_re = 24'(x_re);
          mac_a_im = 24'(x_im_negated);
        end
        2'd2: begin
          mac_a_re = 24'(xp_re);
          mac_a_im = 24'(held_im_negated);
        end
        default: begin
          mac_a_re = 24'(xq_re);
          mac_a_im = 24'(held_im_negated);
        end
      endcase
      mac_b_re = B_WIDTH'(mac_op.coef.re);
      mac_b_im = B_WIDTH'(mac_op.coef.im);
      tag_in.kind = TAG_BEAM;
      tag_in.index = {5'd0, mac_op.step[1]};
      tag_in.first = !mac_op.step[0];
      tag_in.step = mac_op.step;
      tag_in.slice = index_slice(mac_op.index);
      tag_in.word = {mac_op.index[2:0], beam_slot(index_slice(mac_op.index))};
    end
  end

  // complex multiply, three stages; the real operands are never negated, so they keep a bit less
  logic signed [A_WIDTH-2:0] mac_in_a_re;
  logic signed [A_WIDTH-1:0] mac_in_a_im;
  logic signed [B_WIDTH-2:0] mac_in_b_re;
  logic signed [B_WIDTH-1:0] mac_in_b_im;
  product_t                  product_re;
  product_t                  product_im;

  always_ff @(posedge clk) begin
    mac_in_a_re <= (A_WIDTH - 1)'(mac_a_re);
    mac_in_a_im <= mac_a_im;
    mac_in_b_re <= (B_WIDTH - 1)'(mac_b_re);
    mac_in_b_im <= mac_b_im;
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      real_operand_width : assert (mac_a_re == A_WIDTH'($signed(mac_a_re[A_WIDTH-2:0]))
                                   && mac_b_re == B_WIDTH'($signed(mac_b_re[B_WIDTH-2:0])));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_1 <= '0;
      tag_2 <= '0;
      tag_3 <= '0;
      tag_4 <= '0;
      tag_5 <= '0;
    end else begin
      tag_1 <= tag_in;
      tag_2 <= tag_1;
      tag_3 <= tag_2;
      tag_4 <= tag_3;
      tag_5 <= tag_4;
    end
  end

  complex_multiplier #(
    .A_WIDTH    (A_WIDTH),
    .B_WIDTH    (B_WIDTH),
    .A_RE_WIDTH (A_WIDTH - 1),
    .B_RE_WIDTH (B_WIDTH - 1)
  ) u_multiplier (
    .clk  (clk),
    .a_re (mac_in_a_re),
    .a_im (mac_in_a_im),
    .b_re (mac_in_b_re),
    .b_im (mac_in_b_im),
    .p_re (product_re),
    .p_im (product_im)
  );

  // each term rounded to its accumulator, or moved up to it for the own term of a back-solve row;
  // the term keeps the accumulator's width
  part_t term_re;
  part_t term_im;

  // the block, user gram and beam products fit 40 bits (at most two 23-bit by 16-bit products), so
  // their rounding shifter is cut to that width. A trailing update's term is a product rounded by 22
  // bits, which fits 28 bits.
  localparam int MOVE_PRODUCT = 40;
  localparam int UPDATE_TERM = 28;

  typedef logic signed [MOVE_PRODUCT-1:0] move_product_t;

  function automatic part_t move_term(input product_t value, input logic [5:0] right, input logic [4:0] left);
    move_product_t narrow;
    move_product_t shifted;
    narrow = move_product_t'(value);
    if (left != 5'd0) begin
      return part_t'($signed(value[16:0])) <<< left;
    end
    if (right == 6'd0) begin
      return part_t'(narrow);
    end
    if (right >= 6'(MOVE_PRODUCT)) begin
      return '0;
    end
    shifted = narrow >>> (right - 6'd1);
    return part_t'(((MOVE_PRODUCT + 1)'(shifted) + (MOVE_PRODUCT + 1)'(1)) >>> 1);
  endfunction

  function automatic logic fits(input part_t value, input int width);
    part_t high;
    high = value >>> (width - 1);
    return high == '0 || high == '1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst && (tag_4.kind == TAG_BLOCK || tag_4.kind == TAG_USER_GRAM || tag_4.kind == TAG_BEAM)) begin
      move_product_width : assert (fits(product_re, MOVE_PRODUCT) && fits(product_im, MOVE_PRODUCT));
    end
    if (!rst && tag_5.kind == TAG_CHOL) begin
      update_term_width : assert (fits(term_re, UPDATE_TERM) && fits(term_im, UPDATE_TERM));
    end
    if (!rst && tag_4.kind == TAG_CHOL) begin
      update_passes : assert (tag_4.last ? (tag_5.kind == TAG_CHOL && !tag_5.last && tag_5.slice == tag_4.slice && tag_5.word == tag_4.word)
                                         : (tag_3.kind == TAG_CHOL && tag_3.last && tag_3.slice == tag_4.slice && tag_3.word == tag_4.word));
    end
  end

  // The low pass leaves its product in the term register, shifted right by SPLIT. The bits it drops lie
  // below the rounding bit and cannot carry into it, so the high pass rounds the sum of its product and
  // that value by 22 - SPLIT bits, which gives exactly the 22-bit rounding of the whole product.
  function automatic part_t update_term(input product_t high, input part_t low);
    product_t sum;
    sum = high + product_t'(low) + (product_t'(1) <<< (21 - SPLIT));
    return part_t'(sum >>> (22 - SPLIT));
  endfunction

  always_ff @(posedge clk) begin
    unique case (tag_4.kind)
      TAG_CHOL: begin
        if (tag_4.last) begin
          term_re <= update_term(product_re, term_re);
          term_im <= update_term(product_im, term_im);
        end else begin
          term_re <= part_t'(product_re >>> SPLIT);
          term_im <= part_t'(product_im >>> SPLIT);
        end
      end
      TAG_GRAM: begin
        term_re <= product_re;
        term_im <= product_im;
      end
      default: begin
        term_re <= move_term(product_re, c0.term.right, c0.term.left);
        term_im <= move_term(product_im, c0.term.right, c0.term.left);
      end
    endcase
  end

  // accumulate; the entry is read a stage early, with the sum of the cycle passed on when the
  // next operation adds to the same entry (the two products of a beam sample)
  part_t base_re;
  part_t base_im;
  part_t read_re;
  part_t read_im;
  part_t sum_re;
  part_t sum_im;
  part_t previous_sum_re;
  part_t previous_sum_im;
  part_t earlier_sum_re;
  logic  accumulating;
  part_t port_re;
  part_t port_im;

  assign accumulating = tag_5.kind != TAG_NONE && tag_5.kind != TAG_CHOL;

  always_ff @(posedge clk) begin
    if (accumulating && tag_5.index == tag_4.index) begin
      read_re <= sum_re;
      read_im <= sum_im;
    end else begin
      read_re <= port_re;
      read_im <= port_im;
    end
  end

  always_comb begin
    base_re = read_re;
    base_im = read_im;
    if (tag_5.first) begin
      base_re = '0;
      base_im = '0;
    end
    if (tag_5.kind == TAG_BLOCK && !tag_5.add) begin
      sum_re = base_re - part_t'(term_re);
      sum_im = base_im - part_t'(term_im);
    end else begin
      sum_re = base_re + part_t'(term_re);
      sum_im = base_im + part_t'(term_im);
    end
  end

  // accumulator writes, a clock gate for each entry
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : acc_entry
    logic  acc_clk;
    part_t re;
    part_t im;

    clock_gate u_gate (
      .clk     (clk),
      .en      (accumulating && tag_5.index[INDEX-1:0] == INDEX'(entry)),
      .test_en (scan_en),
      .gclk    (acc_clk)
    );

    always_ff @(posedge acc_clk) begin
      re <= sum_re;
      im <= sum_im;
    end

    assign acc_re[entry] = re;
    assign acc_im[entry] = im;
  end

  // sums of the last two accumulations
  logic sum_clk;

  clock_gate u_sum_gate (
    .clk     (clk),
    .en      (accumulating),
    .test_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    previous_sum_re <= sum_re;
    previous_sum_im <= sum_im;
    earlier_sum_re <= previous_sum_re;
  end

  // gram results: off-diagonal pairs are stored as their pass ends, diagonals once the shift is known
  logic               pass_done;
  logic               store_active;
  logic               store_diagonal;
  part_t [1:0]        pair_re;
  part_t [1:0]        pair_im;
  logic [5:0]         store_index;
  logic [6:0]         store_pass;
  entry_info_t        store_info;

  assign pass_done = tag_5.kind == TAG_GRAM && tag_5.last && tag_5.index[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      store_active <= 1'b0;
      store_diagonal <= 1'b0;
      store_index <= '0;
      store_pass <= '0;
    end else if (c0.gram_store) begin
      store_active <= 1'b1;
      store_diagonal <= 1'b1;
      store_index <= 6'd2;
    end else if (pass_done && !tag_5.diagonal) begin
      store_active <= 1'b1;
      store_diagonal <= 1'b0;
      store_index <= 6'd0;
      store_pass <= tag_5.pass;
    end else if (store_active) begin
      store_index <= store_index + 6'd1;
      store_active <= store_index != (store_diagonal ? 6'(1 + 2 * S) : 6'd1);
    end
  end

  logic pair_clk;

  // The pair is read only after a load outside reset, so its gate leaves the reset out. With it,
  // the memory test, which holds the reset, would close the gate for good and leave these
  // registers untimed in that mode.
  clock_gate u_pair_gate (
    .clk     (clk),
    .en      (!c0.gram_store && pass_done && !tag_5.diagonal),
    .test_en (scan_en),
    .gclk    (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_re <= {sum_re, previous_sum_re};
    pair_im <= {sum_im, previous_sum_im};
  end

  always_comb begin
    logic [5:0] position;
    position = store_index - 6'd2;
    if (store_diagonal) begin
      store_info = gram_entry(7'(position[5:1]), position[0]);
    end else begin
      store_info = gram_entry(store_pass, store_index[0]);
    end
  end

  // magnitude bits for the gram shift and for the back-solve row exponent, taken a cycle after
  // each sum so that no adder sits in front of them
  logic  previous_block;
  logic  previous_clear;
  logic  previous_last;
  logic  previous_diagonal;

  always_ff @(posedge clk) begin
    if (rst) begin
      previous_block <= 1'b0;
      previous_diagonal <= 1'b0;
    end else begin
      previous_block <= tag_5.kind == TAG_BLOCK;
      previous_diagonal <= pass_done && tag_5.diagonal;
    end
  end

  always_ff @(posedge clk) begin
    previous_clear <= tag_5.first && tag_5.index == 6'd0;
    previous_last <= tag_5.last;
  end

  logic magnitude_clear;
  logic magnitude_clk;

  assign magnitude_clear = c0.gram && c0.pass == 7'd0 && c0.antenna == 6'd0 && !c0.half;

  clock_gate u_magnitude_gate (
    .clk     (clk),
    .en      (rst || magnitude_clear || previous_diagonal || previous_block),
    .test_en (scan_en),
    .gclk    (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    if (rst) begin
      magnitude_bits <= '0;
    end else if (magnitude_clear) begin
      magnitude_bits <= '0;
    end else if (previous_diagonal) begin
      magnitude_bits <= magnitude_bits | (49'(earlier_sum_re) + 49'(loading_q)) | (49'(previous_sum_re) + 49'(loading_q));
    end else begin
      magnitude_bits <= (previous_clear ? 49'd0 : magnitude_bits)
                      | (previous_last ? (magnitude(49'(previous_sum_re)) | magnitude(49'(previous_sum_im))) : 49'd0);
    end
  end

  // beam samples
  logic     beam_raw_valid;
  logic     beam_raw_second;
  logic [4:0] beam_left;
  logic [2:0] beam_user;
  logic [4:0] beam_raw_word;
  logic [2:0] beam_raw_slice;

  always_ff @(posedge clk) begin
    if (rst) begin
      beam_raw_valid <= 1'b0;
    end else begin
      beam_raw_valid <= tag_5.kind == TAG_BEAM && tag_5.step[0];
    end
  end

  always_ff @(posedge clk) begin
    beam_raw_second <= tag_5.step[1];
    beam_left <= c0.format.out_left;
    beam_user <= c0.format.user;
    beam_raw_word <= tag_5.word;
    beam_raw_slice <= tag_5.slice;
  end

  // shared rounding: gram store and row normalization from the accumulator, beam format
  logic               store_valid_0;
  entry_info_t        store_info_0;

  // the one input register of the rounder, loaded by whichever of them is running
  logic beam_round;
  logic round_clk;

  assign beam_round = tag_5.kind == TAG_BEAM && tag_5.step[0];

  clock_gate u_round_gate (
    .clk     (clk),
    .en      (read_store || read_norm || beam_round),
    .test_en (scan_en),
    .gclk    (round_clk)
  );

  always_ff @(posedge round_clk) begin
    if (read_store) begin
      round_in_re <= 49'(fetch_re) + (read_diagonal ? 49'(loading_q) : 49'd0);
      round_in_im <= fetch_im;
      round_count <= 6'({gram_shift_q, 1'b0});
    end else if (read_norm) begin
      round_in_re <= 49'(norm_value_re);
      round_in_im <= norm_value_im;
      round_count <= 6'(read_shift);
    end else begin
      round_in_re <= 49'(sum_re);
      round_in_im <= sum_im;
      round_count <= c0.format.out_right;
    end
  end

  assign rounder_re = round_right(round_in_re, round_count);
  assign rounder_im = round_right(49'(round_in_im), round_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      store_valid_0 <= 1'b0;
    end else begin
      store_valid_0 <= read_store;
    end
  end

  always_ff @(posedge clk) begin
    store_info_0 <= read_info;
  end

  // factor writes
  logic [S-1:0]            factor_wen_next;
  logic [S-1:0][4:0]       factor_waddr_next;
  logic [S-1:0][2:0]       factor_write_claim;
  logic [S-1:0][45:0]      factor_wdata_next;
  logic [S-1:0][1:0][22:0] scaled;
  logic [45:0]             updated;
  logic [45:0]             update_entry;

  // the trailing update's entry is read a cycle early and picked into a register
  always_ff @(posedge clk) begin
    update_entry <= factor_rdata[slice_index(tag_4.slice)];
  end

  logic signed [UPDATE_TERM:0] update_re;
  logic signed [UPDATE_TERM:0] update_im;

  assign update_re = (UPDATE_TERM + 1)'($signed(update_entry[22:0])) - (UPDATE_TERM + 1)'($signed(term_re[UPDATE_TERM-1:0]));
  assign update_im = (UPDATE_TERM + 1)'($signed(update_entry[45:23])) - (UPDATE_TERM + 1)'($signed(term_im[UPDATE_TERM-1:0]));
  assign updated = {saturate_23(49'(update_im)), saturate_23(49'(update_re))};

  always_comb begin
    for (int m = 0; m < S; m++) begin
      scaled[m][0] = shift_saturate_23($signed(scale_product[m][0]), 5'(5 + scale_k_1));
      scaled[m][1] = shift_saturate_23($signed(scale_product[m][1]), 5'(5 + scale_k_1));
      factor_write_claim[m][0] = store_valid_0 && store_info_0.valid && slice_index(store_info_0.slice) == m;
      factor_write_claim[m][1] = scale_active_1 && scale_exist_1[m];
      factor_write_claim[m][2] = tag_5.kind == TAG_CHOL && tag_5.last && slice_index(tag_5.slice) == m;
      factor_wen_next[m] = |factor_write_claim[m];
      factor_waddr_next[m] = tag_5.word;
      factor_wdata_next[m] = updated;
      if (factor_write_claim[m][0]) begin
        factor_waddr_next[m] = word_of(store_info_0.row, store_info_0.col);
        factor_wdata_next[m] = {saturate_23(rounder_im), saturate_23(rounder_re)};
      end
      if (factor_write_claim[m][1]) begin
        factor_waddr_next[m] = word_of(row_of(m, scale_slot_1), column_q);
        factor_wdata_next[m] = {scaled[m][1], scaled[m][0]};
      end
    end
  end

  // one request a factor port and cycle: column reads, solve reads and update reads on the read port,
  // gram stores, scaled entries and updated entries on the write port
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int m = 0; m < S; m++) begin
        factor_read_port : assert ($onehot0(factor_read_claim[m]));
        factor_write_port : assert ($onehot0(factor_write_claim[m]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      factor_wen <= '0;
      scaled_write <= 1'b0;
    end else begin
      factor_wen <= factor_wen_next;
      scaled_write <= scale_active_1 && (|scale_exist_1);
    end
  end

  always_ff @(posedge clk) begin
    factor_waddr <= factor_waddr_next;
    factor_wdata <= factor_wdata_next;
  end

  // own factor entries by slot
  for (genvar slot = 0; slot < 2; slot++) begin : own_slot
    logic               own_clk;
    logic [S-1:0][45:0] entry;

    clock_gate u_gate (
      .clk     (clk),
      .en      (scale_active_1 && scale_slot_1 == slot),
      .test_en (scan_en),
      .gclk    (own_clk)
    );

    always_ff @(posedge own_clk) begin
      for (int m = 0; m < S; m++) begin
        entry[m] <= {scaled[m][1], scaled[m][0]};
      end
    end

    assign l_own[slot] = entry;
  end

  // update read address
  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid_1 <= 1'b0;
    end else begin
      update_valid_1 <= update_hit && update_high;
    end
  end

  always_ff @(posedge clk) begin
    update_slice_1 <= update_slice;
    update_word_1 <= word_of(update_row, c0.row);
  end

  // workspace reads
  always_ff @(posedge clk) begin
    if (rst) begin
      solve_ren <= '0;
    end else begin
      for (int m = 0; m < S; m++) begin
        solve_ren[m] <= c0.work && c0.read && slice_index(index_slice(c0.index)) == m;
      end
    end
  end

  logic [5:0] solve_raddr_q;

  always_ff @(posedge clk) begin
    solve_raddr_q <= {c0.index[2:0], c0.pair};
  end

  always_comb begin
    for (int m = 0; m < S; m++) begin
      solve_raddr[m] = solve_raddr_q;
    end
  end

  // row sum before normalization; the forward solve adds its conj(H) term here, the back solve
  // added its own term in the row's last block

  // one read port serves the gram store and the normalization, which never overlap; the entry
  // is registered before anything is added to it
  assign read_index = store_active ? store_index[INDEX-1:0] : mac_op.index[INDEX-1:0];
  assign read_pair = store_active && !store_diagonal;
  assign fetch_active = (store_active && store_diagonal) || (mac_op.valid && mac_op.kind == WORK_NORMALIZE);

  // with more than one slice a lane the accumulators take one read port, and the schedule keeps the
  // store and the normalization apart from the accumulation
  always_comb begin
    logic [INDEX-1:0] index;
    index = (SHARED_READ && fetch_active) ? read_index : tag_4.index[INDEX-1:0];
    port_re = acc_re[index];
    port_im = acc_im[index];
  end

  always_ff @(posedge clk) begin
    if (SHARED_READ && !rst && fetch_active && tag_4.kind != TAG_NONE && tag_4.kind != TAG_CHOL && !tag_4.first) begin
      read_port_free : assert (accumulating && tag_5.index == tag_4.index);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_store <= 1'b0;
      read_norm <= 1'b0;
    end else begin
      read_store <= store_active;
      read_norm <= mac_op.valid && mac_op.kind == WORK_NORMALIZE;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pair) begin
      fetch_re <= pair_re[store_index[0]];
      fetch_im <= pair_im[store_index[0]];
    end else if (SHARED_READ) begin
      fetch_re <= port_re;
      fetch_im <= port_im;
    end else begin
      fetch_re <= acc_re[read_index];
      fetch_im <= acc_im[read_index];
    end
    read_diagonal <= store_diagonal;
    read_info <= store_info;
    read_first <= mac_op.first;
    read_back <= mac_op.back;
    read_x_re <= x_re;
    read_x_im <= x_im;
    read_shift <= mac_op.norm_shift;
    read_mant <= mac_op.mant;
    read_slice <= index_slice(mac_op.index);
    read_word <= {mac_op.index[2:0], mac_op.write_pair};
    read_own <= mac_op.own_half;
  end

  always_comb begin
    logic [4:0] left;
    left = 5'd25 - gram_shift_q[4:1];
    norm_value_re = read_first ? '0 : fetch_re;
    norm_value_im = read_first ? '0 : fetch_im;
    if (!read_back) begin
      norm_value_re = norm_value_re + (part_t'(read_x_re) <<< left);
      norm_value_im = norm_value_im + (part_t'(read_x_im) <<< left);
    end
  end

  // row normalization
  always_ff @(posedge clk) begin
    if (rst) begin
      norm_valid_0 <= 1'b0;
      norm_valid_1 <= 1'b0;
      norm_valid_2 <= 1'b0;
    end else begin
      norm_valid_0 <= read_norm;
      norm_valid_1 <= norm_valid_0;
      norm_valid_2 <= norm_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    norm_mant_0 <= read_mant;
    norm_slice_0 <= read_slice;
    norm_word_0 <= read_word;
    norm_own_0 <= read_own;
    norm_slice_1 <= norm_slice_0;
    norm_word_1 <= norm_word_0;
    norm_own_1 <= norm_own_0;
    norm_slice_2 <= norm_slice_1;
    norm_word_2 <= norm_word_1;
    norm_own_2 <= norm_own_1;
  end

  logic signed [15:0] norm_y_re;
  logic signed [15:0] norm_y_im;

  always_comb begin
    norm_y_re = saturate_16(49'($signed(scale_product[0][0])) >>> 23);
    norm_y_im = saturate_16(49'($signed(scale_product[0][1])) >>> 23);
  end

  // workspace writes: one slice a cycle, so address and data registers are shared by the slices. A
  // normalized sample goes to both halves of the word and the write mask keeps the other half.
  logic [S-1:0] solve_wen_next;
  logic [5:0]   solve_waddr_next;
  logic [63:0]  solve_wdata_next;
  logic [1:0]   solve_whalf_next;
  logic [5:0]   solve_waddr_q;
  logic [63:0]  solve_wdata_q;
  logic [1:0]   solve_whalf_q;

  always_comb begin
    logic [63:0] pair_data;
    pair_data = channel_half[64 * int'(cmd.pass[2:1]) +: 64];
    solve_waddr_next = {cmd.antenna[5:3], cmd.pass[2:0]};
    solve_wdata_next = {conj_sample(pair_data[63:32]), conj_sample(pair_data[31:0])};
    solve_whalf_next = 2'b11;
    if (norm_valid_2) begin
      solve_waddr_next = norm_word_2;
      solve_wdata_next = {2{norm_y_im, norm_y_re}};
      solve_whalf_next = norm_own_2 ? 2'b10 : 2'b01;
    end
    for (int m = 0; m < S; m++) begin
      solve_wen_next[m] = 1'b0;
      if (cmd.gram && cmd.pass < 7'd8 && cmd.half == cmd.pass[0] && int'(cmd.antenna[2:0]) == slice_of(m)) begin
        solve_wen_next[m] = 1'b1;
      end
      if (norm_valid_2 && slice_index(norm_slice_2) == m) begin
        solve_wen_next[m] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      solve_wen <= '0;
    end else begin
      solve_wen <= solve_wen_next;
    end
  end

  always_ff @(posedge clk) begin
    solve_waddr_q <= solve_waddr_next;
    solve_wdata_q <= solve_wdata_next;
    solve_whalf_q <= solve_whalf_next;
  end

  always_comb begin
    for (int m = 0; m < S; m++) begin
      solve_waddr[m] = solve_waddr_q;
      solve_wdata[m] = solve_wdata_q;
      solve_whalf[m] = solve_whalf_q;
    end
  end

  // user gram partial sums, read from the accumulators in the one cycle that all three are final
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= tag_5.kind == TAG_USER_GRAM && tag_5.last && tag_5.step == 2'd2;
    end
  end

  assign sum_c00 = acc_re[0];
  assign sum_c11 = acc_re[1];
  assign sum_c01_re = acc_re[2];
  assign sum_c01_im = acc_im[2];

  // staggered beam writes
  logic [31:0] beam_column0;
  logic [31:0] beam_formatted;
  logic        beam_word_done;
  logic        stage_valid;
  logic [1:0]  stage_count;
  logic [2:0]  stage_slice;

  assign beam_formatted = (beam_left != 5'd0)
                        ? {shift_saturate_16(round_in_im, beam_left), shift_saturate_16(part_t'(round_in_re), beam_left)}
                        : {saturate_16(rounder_im), saturate_16(rounder_re)};
  assign beam_word_done = beam_raw_valid && beam_raw_second;

  logic column0_clk;
  logic word_clk;

  clock_gate u_column0_gate (
    .clk     (clk),
    .en      (beam_raw_valid && !beam_raw_second),
    .test_en (scan_en),
    .gclk    (column0_clk)
  );

  clock_gate u_word_gate (
    .clk     (clk),
    .en      (beam_word_done),
    .test_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge column0_clk) begin
    beam_column0 <= beam_formatted;
  end

  always_ff @(posedge word_clk) begin
    beam_wdata <= {beam_formatted, beam_column0};
    beam_addr <= {beam_raw_word, beam_user};
    stage_slice <= beam_raw_slice;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_count <= '0;
      beam_we <= '0;
    end else begin
      beam_we <= '0;
      if (BEAM_SLOT == 0 && beam_word_done) begin
        for (int m = 0; m < S; m++) begin
          beam_we[m] <= slice_index(beam_raw_slice) == m;
        end
      end else if (stage_valid && stage_count == 2'd0) begin
        for (int m = 0; m < S; m++) begin
          beam_we[m] <= slice_index(stage_slice) == m;
        end
      end
      if (BEAM_SLOT != 0 && beam_word_done) begin
        stage_valid <= 1'b1;
        stage_count <= 2'(BEAM_SLOT - 1);
      end else if (stage_valid && stage_count != 2'd0) begin
        stage_count <= stage_count - 2'd1;
      end else begin
        stage_valid <= 1'b0;
      end
    end
  end

endmodule
