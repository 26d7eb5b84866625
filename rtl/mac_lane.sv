module mac_lane
  import precoder_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                                    clk,
  input  logic                                    rst,

  input  lane_cmd_t                               cmd,
  input  logic [255:0]                            channel_half,
  input  entry_t                                  l_value,
  input  logic                                    r_valid,
  input  rsqrt_t                                  r_value,
  input  logic [4:0]                              gram_shift,
  input  logic [47:0]                             gram_loading,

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
  localparam int QUEUE = 2 * S;
  localparam int BEAM_SLOT = LANE % 4;
  localparam int INDEX = (S == 2) ? 4 : 3;

  typedef logic signed [ACC_PART-1:0] part_t;
  typedef logic signed [MAC_PRODUCT-1:0] product_t;

  // slice of a lane's antenna or accumulator index
  function automatic logic index_slice(input logic [3:0] index);
    return (S == 2) ? index[3] : 1'b0;
  endfunction

  function automatic logic slice_pick(input logic slice);
    return (S == 2) ? slice : 1'b0;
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

  // round half up by a count, which may exceed the width
  function automatic product_t round_product(input product_t value, input logic [5:0] count);
    product_t shifted;
    if (count == 6'd0) begin
      return value;
    end
    if (count > 6'(MAC_PRODUCT)) begin
      return '0;
    end
    shifted = value >>> (count - 6'd1);
    return (shifted + product_t'(1)) >>> 1;
  endfunction

  function automatic logic signed [48:0] round_wide(input logic signed [48:0] value, input logic [5:0] count);
    logic signed [48:0] shifted;
    if (count == 6'd0) begin
      return value;
    end
    if (count > 6'd49) begin
      return '0;
    end
    shifted = value >>> (count - 6'd1);
    return (shifted + 49'sd1) >>> 1;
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

  function automatic logic signed [15:0] saturate_16(input logic signed [63:0] value);
    if (value > 64'sd32767) begin
      return 16'sd32767;
    end
    if (value < -64'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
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
  logic [255:0] half_q;
  entry_t       l_q;
  logic         r_valid_q;
  rsqrt_t       r_q;
  logic [4:0]   gram_shift_q;
  logic [47:0]  loading_q;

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
    half_q <= channel_half;
    l_q <= l_value;
    r_q <= r_value;
    gram_shift_q <= gram_shift;
    loading_q <= gram_loading;
  end

  // gram entries of a pass: the diagonals first, then the rows' entries slice by slice
  typedef struct packed {
    logic       valid;
    logic       diagonal;
    logic       slice;
    logic [3:0] row;
    logic [3:0] col;
  } entry_info_t;

  function automatic entry_info_t gram_entry(input logic [4:0] pass, input logic e);
    entry_info_t info;
    logic [5:0]  position;
    logic        m;
    logic [5:0]  rest;
    logic [3:0]  slice;
    info = '0;
    if (int'(pass) < S) begin
      m = (S == 2) ? pass[0] : 1'b0;
      info.valid = 1'b1;
      info.diagonal = 1'b1;
      info.slice = m;
      info.row = row_of(int'(m), e);
      info.col = info.row;
    end else begin
      position = {pass, e} - 6'(2 * S);
      m = position >= 6'd15;
      rest = m ? position - 6'd15 : position;
      slice = 4'(slice_of(int'(m)));
      if (int'(m) < S) begin
        info.valid = 1'b1;
        info.slice = m;
        if (rest < 6'(slice)) begin
          info.row = slice;
          info.col = 4'(rest);
        end else begin
          info.row = 4'd15 - slice;
          info.col = 4'(rest - 6'(slice));
        end
      end
    end
    return info;
  endfunction

  // gram row assembly
  logic [255:0]       low_half;
  logic [15:0][31:0]  antenna_row;
  logic [4:0]         row_pass;
  logic [5:0]         row_antenna;
  entry_info_t        row_entry [2];
  logic               issue_entry0;
  logic               issue_entry1;

  always_ff @(posedge clk) begin
    if (c0.gram && !c0.half) begin
      low_half <= half_q;
    end
    if (c0.gram && c0.half) begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        antenna_row[stream] <= ((stream >> 1) & 1) != 0
                             ? half_q[64 * (stream >> 2) + 32 * (stream & 1) +: 32]
                             : low_half[64 * (stream >> 2) + 32 * (stream & 1) +: 32];
      end
      row_pass <= c0.pass;
      row_antenna <= c0.antenna;
      row_entry[0] <= gram_entry(c0.pass, 1'b0);
      row_entry[1] <= gram_entry(c0.pass, 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_entry0 <= 1'b0;
      issue_entry1 <= 1'b0;
    end else begin
      issue_entry0 <= c0.gram && c0.half;
      issue_entry1 <= issue_entry0;
    end
  end

  entry_info_t entry;

  assign entry = row_entry[issue_entry1 ? 1 : 0];

  // cholesky bookkeeping
  logic [3:0]                    column_q;
  logic [S-1:0][1:0]             chol_read_exist;
  logic [S-1:0][1:0][45:0]       column_entry;
  logic [S-1:0][1:0][45:0]       l_own;
  logic [S-1:0]                  read_hit_1;
  logic [S-1:0]                  read_hit_2;
  logic [S-1:0]                  read_hit_3;
  logic                          read_slot_1;
  logic                          read_slot_2;
  logic                          read_slot_3;
  logic                          spine_pending_1;
  logic                          spine_pending_2;
  logic                          spine_pending_3;
  logic                          spine_slice_1;
  logic                          spine_slice_2;
  logic                          spine_slice_3;
  logic                          chol_capture_1;
  logic                          chol_capture_2;
  logic                          chol_capture_3;

  // factor read requests
  logic [S-1:0]       factor_ren_next;
  logic [S-1:0][4:0]  factor_raddr_next;
  logic [S-1:0]       chol_hit;
  logic               fread_owner;
  logic               fread_slice;
  logic [3:0]         fread_row_slice;

  // update pipeline, read issued two cycles after the command
  logic               update_valid_1;
  logic               update_valid_2;
  logic               update_slice_1;
  logic               update_slice_2;
  logic [4:0]         update_word_1;
  logic [4:0]         update_word_2;

  always_comb begin
    fread_row_slice = (c0.row < 4'd8) ? c0.row : 4'd15 - c0.row;
    fread_owner = c0.fread && (int'(fread_row_slice) % LANES == LANE);
    fread_slice = (S == 2) ? fread_row_slice >= 4'(LANES) : 1'b0;
    for (int m = 0; m < S; m++) begin
      logic [3:0] row;
      row = row_of(m, c0.chol_slot);
      chol_hit[m] = c0.chol_read && (row >= c0.column);
      factor_ren_next[m] = 1'b0;
      factor_raddr_next[m] = '0;
      if (chol_hit[m]) begin
        factor_ren_next[m] = 1'b1;
        factor_raddr_next[m] = word_of(row, c0.column);
      end
      if (fread_owner && int'(fread_slice) == m) begin
        factor_ren_next[m] = 1'b1;
        factor_raddr_next[m] = word_of(c0.row, c0.column);
      end
      if (update_valid_2 && int'(update_slice_2) == m) begin
        factor_ren_next[m] = 1'b1;
        factor_raddr_next[m] = update_word_2;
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

  // cholesky read tracking
  always_ff @(posedge clk) begin
    if (rst) begin
      read_hit_1 <= '0;
      read_hit_2 <= '0;
      read_hit_3 <= '0;
      spine_pending_1 <= 1'b0;
      spine_pending_2 <= 1'b0;
      spine_pending_3 <= 1'b0;
      chol_capture_1 <= 1'b0;
      chol_capture_2 <= 1'b0;
      chol_capture_3 <= 1'b0;
    end else begin
      read_hit_1 <= chol_hit;
      read_hit_2 <= read_hit_1;
      read_hit_3 <= read_hit_2;
      spine_pending_1 <= fread_owner;
      spine_pending_2 <= spine_pending_1;
      spine_pending_3 <= spine_pending_2;
      chol_capture_1 <= c0.chol_read;
      chol_capture_2 <= chol_capture_1;
      chol_capture_3 <= chol_capture_2;
    end
  end

  logic [S-1:0] diagonal_hit_1;
  logic [S-1:0] diagonal_hit_2;
  logic [S-1:0] diagonal_hit_3;

  always_ff @(posedge clk) begin
    read_slot_1 <= c0.chol_slot;
    read_slot_2 <= read_slot_1;
    read_slot_3 <= read_slot_2;
    spine_slice_1 <= fread_slice;
    spine_slice_2 <= spine_slice_1;
    spine_slice_3 <= spine_slice_2;
    for (int m = 0; m < S; m++) begin
      diagonal_hit_1[m] <= chol_hit[m] && (row_of(m, c0.chol_slot) == c0.column);
    end
    diagonal_hit_2 <= diagonal_hit_1;
    diagonal_hit_3 <= diagonal_hit_2;
    if (c0.chol_read) begin
      column_q <= c0.column;
    end
  end

  always_ff @(posedge clk) begin
    if (chol_capture_3) begin
      for (int m = 0; m < S; m++) begin
        column_entry[m][read_slot_3] <= factor_rdata[m];
        chol_read_exist[m][read_slot_3] <= read_hit_3[m] && !diagonal_hit_3[m];
      end
    end
  end

  // spine output: a factor word just read, or an own L entry
  logic       present_slot;
  logic       present_slice;

  always_comb begin
    logic [3:0] present_row_slice;
    present_row_slice = (c0.present_row < 4'd8) ? c0.present_row : 4'd15 - c0.present_row;
    present_slot = c0.present_row >= 4'd8;
    present_slice = (S == 2) ? present_row_slice >= 4'(LANES) : 1'b0;
    spine_data = l_own[present_slice][present_slot];
    if (spine_pending_3) begin
      spine_data = factor_rdata[slice_pick(spine_slice_3)];
    end
    for (int m = 0; m < S; m++) begin
      if (diagonal_hit_3[m]) begin
        spine_data = factor_rdata[m];
      end
    end
  end

  // column scaling, first slot when r arrives and the other slot a cycle later
  logic                          scale_first;
  logic                          scale_second;
  logic                          scale_slot_1;
  logic                          scale_active_1;
  rsqrt_t                        r_hold;
  logic [S-1:0]                  scale_exist_1;
  logic [S-1:0][1:0][39:0]       scale_product_1;
  logic [3:0]                    scale_k_1;

  assign scale_first = r_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_second <= 1'b0;
      scale_active_1 <= 1'b0;
    end else begin
      scale_second <= r_valid_q && (column_q < 4'd8);
      scale_active_1 <= scale_first || scale_second;
    end
  end

  always_ff @(posedge clk) begin
    logic       slot;
    rsqrt_t     r_use;
    if (r_valid_q) begin
      r_hold <= r_q;
    end
    slot = scale_first ? (column_q >= 4'd8) : 1'b1;
    r_use = scale_first ? r_q : r_hold;
    scale_slot_1 <= slot;
    scale_k_1 <= r_use.shift;
    for (int m = 0; m < S; m++) begin
      logic signed [22:0] re;
      logic signed [22:0] im;
      re = column_entry[m][slot][22:0];
      im = column_entry[m][slot][45:23];
      scale_exist_1[m] <= chol_read_exist[m][slot];
      scale_product_1[m][0] <= 40'(re * $signed({1'b0, r_use.mant}));
      scale_product_1[m][1] <= 40'(im * $signed({1'b0, r_use.mant}));
    end
  end

  // shared scaler for the solves: P times the reciprocal mantissa
  logic                 norm_valid_0;
  logic                 norm_valid_1;
  logic                 norm_valid_2;
  part_t                norm_acc_re;
  part_t                norm_acc_im;
  logic [5:0]           norm_shift_0;
  logic [15:0]          norm_mant_0;
  logic [3:0]           norm_index_0;
  logic [5:0]           norm_word_0;
  logic                 norm_own_0;
  logic                 norm_hold_0;
  logic [3:0]           norm_index_1;
  logic [3:0]           norm_index_2;
  logic [5:0]           norm_word_1;
  logic [5:0]           norm_word_2;
  logic                 norm_own_1;
  logic                 norm_own_2;
  logic                 norm_hold_1;
  logic                 norm_hold_2;
  logic signed [23:0]   norm_p_re;
  logic signed [23:0]   norm_p_im;
  logic [15:0]          norm_mant_1;
  logic signed [40:0]   norm_product_re;
  logic signed [40:0]   norm_product_im;

  // accumulators
  part_t acc_re [ENTRIES];
  part_t acc_im [ENTRIES];
  logic [ENTRIES-1:0][63:0] held;

  // multiplier input selection
  logic                  mac_valid;
  logic signed [23:0]    mac_a_re;
  logic signed [23:0]    mac_a_im;
  logic signed [23:0]    mac_b_re;
  logic signed [23:0]    mac_b_im;

  typedef struct packed {
    logic       valid;
    logic       gram;
    logic       chol;
    logic       block;
    logic       user_gram;
    logic       beam;
    logic       entry_valid;
    logic       diagonal;
    logic [3:0] entry_row;
    logic [3:0] entry_col;
    logic       slice;
    logic [4:0] word;
    logic [3:0] index;
    logic       first;
    logic       last;
    logic       own;
    logic       own_half;
    logic [4:0] own_left;
    logic [5:0] own_right;
    logic [1:0] step;
    logic [2:0] user;
    logic [5:0] shift;
    logic [4:0] pass;
    logic [5:0] out_right;
    logic [4:0] out_left;
  } tag_t;

  tag_t tag_in;
  tag_t tag_1;
  tag_t tag_2;
  tag_t tag_3;
  tag_t tag_4;
  tag_t tag_5;

  // workspace command pipeline
  lane_cmd_t work_1;
  lane_cmd_t work_2;
  lane_cmd_t work_3;
  logic [63:0] work_data;
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic signed [15:0] xp_re;
  logic signed [15:0] xp_im;
  logic signed [15:0] xq_re;
  logic signed [15:0] xq_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      work_1 <= '0;
      work_2 <= '0;
      work_3 <= '0;
    end else begin
      work_1 <= c0.work ? c0 : '0;
      work_2 <= work_1;
      work_3 <= work_2;
    end
  end

  assign work_data = solve_rdata[index_slice(work_3.index)];
  assign x_re = work_3.operand_half ? work_data[47:32] : work_data[15:0];
  assign x_im = work_3.operand_half ? work_data[63:48] : work_data[31:16];

  always_ff @(posedge clk) begin
    if (work_3.work && work_3.kind == WORK_USER_GRAM && work_3.step == 2'd0) begin
      xp_re <= x_re;
      xp_im <= x_im;
    end
    if (work_3.work && work_3.kind == WORK_BEAM && work_3.step == 2'd0) begin
      xp_re <= x_re;
      xp_im <= x_im;
    end
    if (work_3.work && (work_3.kind == WORK_USER_GRAM || work_3.kind == WORK_BEAM) && work_3.step == 2'd1) begin
      xq_re <= x_re;
      xq_im <= x_im;
    end
  end

  // chol update: a row of this lane that the broadcast entry reaches
  logic       update_hit;
  logic       update_slice;
  logic [3:0] update_row;

  always_comb begin
    int m;
    m = int'(c0.chol_step) >> 1;
    update_slice = slice_pick(c0.chol_step[1]);
    update_row = row_of(m, c0.chol_step[0]);
    update_hit = c0.chol_update && (m < S) && (update_row >= c0.row);
  end

  always_comb begin
    logic signed [15:0] a_re;
    logic signed [15:0] a_im;
    logic signed [15:0] b_re;
    logic signed [15:0] b_im;
    mac_valid = 1'b0;
    mac_a_re = '0;
    mac_a_im = '0;
    mac_b_re = '0;
    mac_b_im = '0;
    tag_in = '0;
    if (issue_entry0 || issue_entry1) begin
      a_re = antenna_row[entry.row][15:0];
      a_im = antenna_row[entry.row][31:16];
      b_re = antenna_row[entry.col][15:0];
      b_im = antenna_row[entry.col][31:16];
      mac_valid = 1'b1;
      mac_a_re = 24'(a_re);
      mac_a_im = -24'(a_im);
      mac_b_re = 24'(b_re);
      mac_b_im = 24'(b_im);
      tag_in.gram = 1'b1;
      tag_in.entry_valid = entry.valid;
      tag_in.diagonal = entry.diagonal;
      tag_in.entry_row = entry.row;
      tag_in.entry_col = entry.col;
      tag_in.slice = entry.slice;
      tag_in.index = {3'd0, issue_entry1};
      tag_in.first = row_antenna == 6'd0;
      tag_in.last = row_antenna == 6'd63;
      tag_in.pass = row_pass;
    end else if (update_hit) begin
      mac_valid = 1'b1;
      mac_a_re = 24'($signed(l_own[update_slice][c0.chol_step[0]][22:0]));
      mac_a_im = 24'($signed(l_own[update_slice][c0.chol_step[0]][45:23]));
      mac_b_re = 24'($signed(l_q.re));
      mac_b_im = -24'($signed(l_q.im));
      tag_in.chol = 1'b1;
      tag_in.slice = update_slice;
      tag_in.word = word_of(update_row, c0.row);
      tag_in.shift = 6'd22;
    end else if (work_3.work && work_3.kind == WORK_BLOCK) begin
      mac_valid = 1'b1;
      if (work_3.mac) begin
        mac_a_re = 24'($signed(l_q.re));
        mac_a_im = work_3.back ? -24'($signed(l_q.im)) : 24'($signed(l_q.im));
        mac_b_re = 24'(x_re);
        mac_b_im = 24'(x_im);
      end
      tag_in.block = 1'b1;
      tag_in.index = work_3.index;
      tag_in.first = work_3.first;
      tag_in.last = work_3.last;
      tag_in.own = work_3.first;
      tag_in.own_half = work_3.own_half;
      tag_in.own_left = work_3.own_left;
      tag_in.own_right = work_3.own_right;
      tag_in.shift = work_3.shift;
    end else if (work_3.work && work_3.kind == WORK_USER_GRAM) begin
      mac_valid = 1'b1;
      unique case (work_3.step)
        2'd0, 2'd1: begin
          mac_a_re = 24'(x_re);
          mac_a_im = -24'(x_im);
          mac_b_re = 24'(x_re);
          mac_b_im = 24'(x_im);
        end
        default: begin
          mac_a_re = 24'(xp_re);
          mac_a_im = 24'(xp_im);
          mac_b_re = 24'(xq_re);
          mac_b_im = -24'(xq_im);
        end
      endcase
      tag_in.user_gram = 1'b1;
      tag_in.index = {2'd0, work_3.step};
      tag_in.first = work_3.first;
      tag_in.last = work_3.last;
      tag_in.step = work_3.step;
    end else if (work_3.work && work_3.kind == WORK_BEAM) begin
      mac_valid = 1'b1;
      unique case (work_3.step)
        2'd0, 2'd1: begin
          mac_a_re = 24'(x_re);
          mac_a_im = -24'(x_im);
        end
        2'd2: begin
          mac_a_re = 24'(xp_re);
          mac_a_im = -24'(xp_im);
        end
        default: begin
          mac_a_re = 24'(xq_re);
          mac_a_im = -24'(xq_im);
        end
      endcase
      mac_b_re = 24'(work_3.coef.re);
      mac_b_im = 24'(work_3.coef.im);
      tag_in.beam = 1'b1;
      tag_in.index = {3'd0, work_3.step[1]};
      tag_in.first = !work_3.step[0];
      tag_in.step = work_3.step;
      tag_in.user = work_3.user;
      tag_in.word = {work_3.index[2:0], 2'(BEAM_SLOT)};
      tag_in.slice = index_slice(work_3.index);
      tag_in.shift = work_3.shift;
      tag_in.out_right = work_3.out_right;
      tag_in.out_left = work_3.out_left;
    end
    tag_in.valid = mac_valid;
  end

  // complex multiply-accumulate, three stages
  logic signed [23:0]           mac_in_a_re;
  logic signed [23:0]           mac_in_a_im;
  logic signed [23:0]           mac_in_b_re;
  logic signed [23:0]           mac_in_b_im;
  logic signed [MAC_PRODUCT-1:0] product_re;
  logic signed [MAC_PRODUCT-1:0] product_im;

  always_ff @(posedge clk) begin
    mac_in_a_re <= mac_a_re;
    mac_in_a_im <= mac_a_im;
    mac_in_b_re <= mac_b_re;
    mac_in_b_im <= mac_b_im;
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
    .WIDTH (24)
  ) u_multiplier (
    .clk  (clk),
    .a_re (mac_in_a_re),
    .a_im (mac_in_a_im),
    .b_re (mac_in_b_re),
    .b_im (mac_in_b_im),
    .p_re (product_re),
    .p_im (product_im)
  );

  // rounding of each term to its accumulator
  product_t term_re;
  product_t term_im;

  always_ff @(posedge clk) begin
    term_re <= round_product(product_re, tag_4.shift);
    term_im <= round_product(product_im, tag_4.shift);
  end

  // accumulate
  part_t     base_re;
  part_t     base_im;
  part_t     sum_re;
  part_t     sum_im;
  logic [63:0] own_word;
  logic signed [15:0] own_re;
  logic signed [15:0] own_im;
  part_t     own_term_re;
  part_t     own_term_im;

  function automatic part_t own_term(input logic signed [15:0] value, input logic [4:0] left, input logic [5:0] right);
    logic signed [48:0] wide;
    wide = 49'(value);
    if (left != 5'd0) begin
      return part_t'(wide <<< left);
    end
    return part_t'(round_wide(wide, right));
  endfunction

  // the held word does not change during a block, so its term is formed a stage early
  assign own_word = held[tag_4.index[INDEX-1:0]];
  assign own_re = tag_4.own_half ? own_word[47:32] : own_word[15:0];
  assign own_im = tag_4.own_half ? own_word[63:48] : own_word[31:16];

  always_ff @(posedge clk) begin
    own_term_re <= own_term(own_re, tag_4.own_left, tag_4.own_right);
    own_term_im <= own_term(own_im, tag_4.own_left, tag_4.own_right);
  end

  always_comb begin
    base_re = acc_re[tag_5.index[INDEX-1:0]];
    base_im = acc_im[tag_5.index[INDEX-1:0]];
    if (tag_5.first) begin
      base_re = tag_5.own ? own_term_re : '0;
      base_im = tag_5.own ? own_term_im : '0;
    end
    if (tag_5.block) begin
      sum_re = base_re - part_t'(term_re);
      sum_im = base_im - part_t'(term_im);
    end else begin
      sum_re = base_re + part_t'(term_re);
      sum_im = base_im + part_t'(term_im);
    end
  end

  always_ff @(posedge clk) begin
    if (tag_5.valid && (tag_5.gram || tag_5.block || tag_5.user_gram || tag_5.beam)) begin
      acc_re[tag_5.index[INDEX-1:0]] <= sum_re;
      acc_im[tag_5.index[INDEX-1:0]] <= sum_im;
    end
  end

  // gram results: the first entry of a pass finishes a cycle before the second
  typedef struct packed {
    logic                valid;
    logic                slice;
    logic [4:0]          word;
    logic signed [48:0]  re;
    logic signed [48:0]  im;
  } store_t;

  store_t             first_entry;
  store_t [1:0]       pass_result;
  logic               pass_done;
  store_t [QUEUE-1:0] diagonal_store;
  store_t [QUEUE-1:0] queue;

  always_ff @(posedge clk) begin
    if (tag_5.valid && tag_5.gram && !tag_5.index[0]) begin
      first_entry.valid <= tag_5.entry_valid;
      first_entry.slice <= tag_5.slice;
      first_entry.word <= word_of(tag_5.entry_row, tag_5.entry_col);
      first_entry.re <= '0;
      first_entry.im <= '0;
    end
  end

  always_comb begin
    pass_done = tag_5.valid && tag_5.gram && tag_5.last && tag_5.index[0];
    pass_result[0] = first_entry;
    pass_result[0].re = 49'(acc_re[0]);
    pass_result[0].im = 49'(acc_im[0]);
    pass_result[1].valid = tag_5.entry_valid;
    pass_result[1].slice = tag_5.slice;
    pass_result[1].word = word_of(tag_5.entry_row, tag_5.entry_col);
    pass_result[1].re = 49'(sum_re);
    pass_result[1].im = 49'(sum_im);
    if (int'(tag_5.pass) < S) begin
      pass_result[0].re = pass_result[0].re + 49'(loading_q);
      pass_result[1].re = pass_result[1].re + 49'(loading_q);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      diagonal_store <= '0;
    end else if (pass_done && int'(tag_5.pass) < S) begin
      diagonal_store[2 * int'(tag_5.pass)] <= pass_result[0];
      diagonal_store[2 * int'(tag_5.pass) + 1] <= pass_result[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue <= '0;
    end else if (c0.gram_store) begin
      queue <= diagonal_store;
    end else if (pass_done && int'(tag_5.pass) >= S) begin
      queue <= '0;
      queue[0] <= pass_result[0];
      queue[1] <= pass_result[1];
    end else begin
      for (int position = 0; position < QUEUE - 1; position++) begin
        queue[position] <= queue[position + 1];
      end
      queue[QUEUE - 1] <= '0;
    end
  end

  // magnitude bits for the gram shift and for the back-solve row exponent
  always_ff @(posedge clk) begin
    if (rst) begin
      magnitude_bits <= '0;
    end else if (c0.gram && c0.pass == 5'd0 && c0.antenna == 6'd0 && !c0.half) begin
      magnitude_bits <= '0;
    end else if (pass_done && int'(tag_5.pass) < S) begin
      magnitude_bits <= magnitude_bits | pass_result[0].re | (pass_result[1].valid ? pass_result[1].re : 49'd0);
    end else if (tag_5.valid && tag_5.block) begin
      magnitude_bits <= ((tag_5.first && tag_5.index == 4'd0) ? 49'd0 : magnitude_bits)
                      | (tag_5.last ? (magnitude(49'(sum_re)) | magnitude(49'(sum_im))) : 49'd0);
    end
  end

  // factor writes: gram store, column scaling, trailing update
  logic [S-1:0]       factor_wen_next;
  logic [S-1:0][4:0]  factor_waddr_next;
  logic [S-1:0][45:0] factor_wdata_next;
  logic [S-1:0][1:0][22:0] scaled;

  always_comb begin
    for (int m = 0; m < S; m++) begin
      scaled[m][0] = saturate_23(round_wide(49'(signed'(scale_product_1[m][0])), 6'(5 + scale_k_1)));
      scaled[m][1] = saturate_23(round_wide(49'(signed'(scale_product_1[m][1])), 6'(5 + scale_k_1)));
      factor_wen_next[m] = 1'b0;
      factor_waddr_next[m] = '0;
      factor_wdata_next[m] = '0;
      if (queue[0].valid && int'(queue[0].slice) == m) begin
        factor_wen_next[m] = 1'b1;
        factor_waddr_next[m] = queue[0].word;
        factor_wdata_next[m] = {saturate_23(round_wide(queue[0].im, 6'(gram_shift_q))),
                                saturate_23(round_wide(queue[0].re, 6'(gram_shift_q)))};
      end
      if (scale_active_1 && scale_exist_1[m]) begin
        factor_wen_next[m] = 1'b1;
        factor_waddr_next[m] = word_of(scale_slot_1 ? 4'(15 - slice_of(m)) : 4'(slice_of(m)), column_q);
        factor_wdata_next[m] = {scaled[m][1], scaled[m][0]};
      end
      if (tag_5.valid && tag_5.chol && int'(tag_5.slice) == m) begin
        factor_wen_next[m] = 1'b1;
        factor_waddr_next[m] = tag_5.word;
        factor_wdata_next[m] = {saturate_23(49'($signed(factor_rdata[m][45:23])) - 49'(term_im)),
                                saturate_23(49'($signed(factor_rdata[m][22:0])) - 49'(term_re))};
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

  assign diagonal_read = |diagonal_hit_1;

  always_ff @(posedge clk) begin
    factor_waddr <= factor_waddr_next;
    factor_wdata <= factor_wdata_next;
    for (int m = 0; m < S; m++) begin
      if (scale_active_1) begin
        l_own[m][scale_slot_1] <= {scaled[m][1], scaled[m][0]};
      end
    end
  end

  // update read address, two cycles behind the command
  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid_1 <= 1'b0;
      update_valid_2 <= 1'b0;
    end else begin
      update_valid_1 <= update_hit;
      update_valid_2 <= update_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    update_slice_1 <= update_slice;
    update_slice_2 <= update_slice_1;
    update_word_1 <= word_of(update_row, c0.row);
    update_word_2 <= update_word_1;
  end

  // workspace reads
  always_ff @(posedge clk) begin
    if (rst) begin
      solve_ren <= '0;
    end else begin
      for (int m = 0; m < S; m++) begin
        solve_ren[m] <= c0.work && c0.read && int'(index_slice(c0.index)) == m;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < S; m++) begin
      solve_raddr[m] <= {c0.index[2:0], c0.pair};
    end
  end

  // row normalization
  always_ff @(posedge clk) begin
    if (rst) begin
      norm_valid_0 <= 1'b0;
      norm_valid_1 <= 1'b0;
      norm_valid_2 <= 1'b0;
    end else begin
      norm_valid_0 <= c0.work && c0.kind == WORK_NORMALIZE;
      norm_valid_1 <= norm_valid_0;
      norm_valid_2 <= norm_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    norm_acc_re <= acc_re[c0.index[INDEX-1:0]];
    norm_acc_im <= acc_im[c0.index[INDEX-1:0]];
    norm_shift_0 <= c0.norm_shift;
    norm_mant_0 <= c0.mant;
    norm_index_0 <= c0.index;
    norm_word_0 <= {c0.index[2:0], c0.write_pair};
    norm_own_0 <= c0.own_half;
    norm_hold_0 <= c0.hold_write;
    norm_p_re <= saturate_24(round_wide(49'(norm_acc_re), norm_shift_0));
    norm_p_im <= saturate_24(round_wide(49'(norm_acc_im), norm_shift_0));
    norm_mant_1 <= norm_mant_0;
    norm_index_1 <= norm_index_0;
    norm_word_1 <= norm_word_0;
    norm_own_1 <= norm_own_0;
    norm_hold_1 <= norm_hold_0;
    norm_product_re <= 41'(norm_p_re * $signed({1'b0, norm_mant_1}));
    norm_product_im <= 41'(norm_p_im * $signed({1'b0, norm_mant_1}));
    norm_index_2 <= norm_index_1;
    norm_word_2 <= norm_word_1;
    norm_own_2 <= norm_own_1;
    norm_hold_2 <= norm_hold_1;
  end

  logic signed [15:0] norm_y_re;
  logic signed [15:0] norm_y_im;
  logic [63:0]        norm_merged;

  always_comb begin
    norm_y_re = saturate_16(64'(round_wide(49'(norm_product_re), 6'd23)));
    norm_y_im = saturate_16(64'(round_wide(49'(norm_product_im), 6'd23)));
    norm_merged = norm_own_2 ? {norm_y_im, norm_y_re, held[norm_index_2[INDEX-1:0]][31:0]}
                             : {held[norm_index_2[INDEX-1:0]][63:32], norm_y_im, norm_y_re};
  end

  // held words: own and neighbouring stream of every antenna
  always_ff @(posedge clk) begin
    if (norm_valid_2 && norm_hold_2) begin
      held[norm_index_2[INDEX-1:0]] <= norm_merged;
    end
    if (work_3.work && work_3.hold_read) begin
      held[work_3.index[INDEX-1:0]] <= work_data;
    end
  end

  // workspace writes: conj(H) copy during the gram, rows after normalization
  logic [S-1:0]       solve_wen_next;
  logic [S-1:0][5:0]  solve_waddr_next;
  logic [S-1:0][63:0] solve_wdata_next;

  always_comb begin
    logic [63:0] pair_data;
    pair_data = half_q[64 * int'(c0.pass[2:1]) +: 64];
    for (int m = 0; m < S; m++) begin
      solve_wen_next[m] = 1'b0;
      solve_waddr_next[m] = {c0.antenna[5:3], c0.pass[2:0]};
      solve_wdata_next[m] = {conj_sample(pair_data[63:32]), conj_sample(pair_data[31:0])};
      if (c0.gram && c0.pass < 5'd8 && c0.half == c0.pass[0] && int'(c0.antenna[2:0]) == slice_of(m)) begin
        solve_wen_next[m] = 1'b1;
      end
      if (norm_valid_2 && int'(index_slice(norm_index_2)) == m) begin
        solve_wen_next[m] = 1'b1;
        solve_waddr_next[m] = norm_word_2;
        solve_wdata_next[m] = norm_merged;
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
    solve_waddr <= solve_waddr_next;
    solve_wdata <= solve_wdata_next;
  end

  // user gram partial sums
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= tag_5.valid && tag_5.user_gram && tag_5.last && tag_5.step == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_5.valid && tag_5.user_gram && tag_5.last && tag_5.step == 2'd2) begin
      sum_c00 <= acc_re[0];
      sum_c11 <= acc_re[1];
      sum_c01_re <= sum_re;
      sum_c01_im <= sum_im;
    end
  end

  // beam samples, formatted a cycle after their second product
  function automatic logic signed [15:0] beam_part(input part_t value, input logic [5:0] right, input logic [4:0] left);
    if (left != 5'd0) begin
      return saturate_16(64'(value) <<< left);
    end
    return saturate_16(64'(round_wide(49'(value), right)));
  endfunction

  logic               beam_raw_valid;
  logic               beam_raw_second;
  part_t              beam_raw_re;
  part_t              beam_raw_im;
  logic [5:0]         beam_raw_right;
  logic [4:0]         beam_raw_left;
  logic [7:0]         beam_raw_word;
  logic               beam_raw_slice;
  logic [31:0]        beam_column0;
  logic               stage_valid;
  logic [1:0]         stage_count;
  logic [63:0]        stage_word;
  logic [7:0]         stage_addr;
  logic               stage_slice;
  logic [31:0]        beam_formatted;

  always_ff @(posedge clk) begin
    if (rst) begin
      beam_raw_valid <= 1'b0;
    end else begin
      beam_raw_valid <= tag_5.valid && tag_5.beam && tag_5.step[0];
    end
  end

  always_ff @(posedge clk) begin
    beam_raw_second <= tag_5.step[1];
    beam_raw_re <= sum_re;
    beam_raw_im <= sum_im;
    beam_raw_right <= tag_5.out_right;
    beam_raw_left <= tag_5.out_left;
    beam_raw_word <= {tag_5.word, tag_5.user};
    beam_raw_slice <= tag_5.slice;
  end

  assign beam_formatted = {beam_part(beam_raw_im, beam_raw_right, beam_raw_left),
                           beam_part(beam_raw_re, beam_raw_right, beam_raw_left)};

  always_ff @(posedge clk) begin
    if (beam_raw_valid && !beam_raw_second) begin
      beam_column0 <= beam_formatted;
    end
    if (beam_raw_valid && beam_raw_second) begin
      stage_word <= {beam_formatted, beam_column0};
      stage_addr <= beam_raw_word;
      stage_slice <= beam_raw_slice;
    end
  end

  // the four lanes of a beam macro write in turn, one cycle apart
  logic beam_word_done;

  assign beam_word_done = beam_raw_valid && beam_raw_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_count <= '0;
      beam_we <= '0;
    end else begin
      beam_we <= '0;
      if (BEAM_SLOT == 0 && beam_word_done) begin
        for (int m = 0; m < S; m++) begin
          beam_we[m] <= int'(beam_raw_slice) == m;
        end
      end else if (stage_valid && stage_count == 2'd0) begin
        for (int m = 0; m < S; m++) begin
          beam_we[m] <= int'(stage_slice) == m;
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

  always_ff @(posedge clk) begin
    if (BEAM_SLOT == 0 && beam_word_done) begin
      beam_addr <= beam_raw_word;
      beam_wdata <= {beam_formatted, beam_column0};
    end else if (stage_valid && stage_count == 2'd0) begin
      beam_addr <= stage_addr;
      beam_wdata <= stage_word;
    end
  end

endmodule
