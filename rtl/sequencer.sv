module sequencer
  import precoder_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    rst,

  input  logic [1:0]              channel_full,
  input  logic [13:0]             channel_exponent,
  input  config_t [1:0]           channel_config,
  output logic [1:0]              channel_release,
  output logic [1:0]              channel_read_enable,
  output logic [6:0]              channel_read_address,
  input  logic [7:0][63:0]        channel_rdata,

  output lane_cmd_t               cmd,
  output logic [255:0]            channel_half,
  output entry_t                  l_value,
  output logic                    r_valid,
  output rsqrt_t                  r_value,
  output logic [4:1]              gram_shift,
  output logic [46:0]             gram_loading,
  output logic                    factor_bank,
  output logic                    lanes_active,
  input  entry_t [LANES-1:0]      spine_data,
  input  logic [48:0]             magnitude_bits,

  output logic                    rsqrt_valid,
  output logic signed [23:0]      rsqrt_data,
  input  logic                    rsqrt_out_valid,
  input  logic [15:0]             rsqrt_mant,
  input  logic [3:0]              rsqrt_k,

  output logic [5:0]              lag_first,
  output logic [5:0]              lag_second,
  input  logic                    svd_in_valid,
  input  logic [3:0]              svd_in_normal,
  output logic [15:0]             scale,
  input  logic                    svd_valid,
  input  sample_t [1:0][1:0]      svd_m,
  input  logic signed [7:0]       svd_exponent,
  input  logic [1:0]              svd_zero,

  output logic                    beam_bank,
  output logic [1:0]              beam_full,
  output logic [9:0]              beam_exponent,
  input  logic [1:0]              beam_release
);

  localparam int S = SLICES_PER_LANE;
  localparam int OPS = 8 * S;
  localparam int PASSES = S + (15 * S + 1) / 2;
  localparam int STEPS = 4 * S;
  localparam int STEP_BITS = $clog2(STEPS);
  localparam int GRAM_DRAIN_LAST = 19 + 2 * S;
  localparam int NORMALIZE_GAP = (S > 1) ? 4 : 0;

  typedef enum logic [4:0] {
    IDLE,
    GRAM,
    GRAM_DRAIN,
    CHOL,
    FORWARD_BLOCK,
    FORWARD_GAP,
    FORWARD_NORMALIZE,
    BACK_BLOCK,
    BACK_OWN,
    BACK_WAIT,
    BACK_NORMALIZE,
    USER_GRAM,
    BEAM_WAIT,
    BEAM,
    BEAM_DRAIN
  } state_t;

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  // rows s and 15 - s share slice s, and LANES is a power of two
  function automatic logic [LANE_BITS-1:0] owner_lane(input logic [3:0] row);
    logic [2:0] slice;
    slice = row[2:0] ^ {3{row[3]}};
    return (LANES > 1) ? LANE_BITS'(slice) : '0;
  endfunction

  function automatic logic [5:0] bit_length(input logic [48:0] value);
    logic [5:0] length;
    length = '0;
    for (int position = 0; position < 49; position++) begin
      if (value[position]) begin
        length = 6'(position + 1);
      end
    end
    return length;
  endfunction

  function automatic logic [5:0] clamp_shift(input logic signed [11:0] value);
    if (value < 12'sd0) begin
      return 6'd0;
    end
    if (value > 12'sd63) begin
      return 6'd63;
    end
    return value[5:0];
  endfunction

  // svd2x2 gives a real top row, so a column keeps three parts
  typedef struct packed {
    logic signed [SAMPLE-1:0] top_re;
    sample_t                  bottom;
  } m_column_t;

  state_t state;

  // matrix context
  logic                 channel_bank;
  config_t              matrix_config;
  logic signed [9:0]    loading_position;
  logic signed [4:0]    output_exponent;

  // counters
  logic [6:0]           pass;
  logic [6:0]           word;
  logic [3:0]           column;
  logic [8:0]           tick;
  logic [3:0]           row;
  logic [3:0]           block;
  logic [5:0]           index;
  logic [1:0]           step;
  logic [2:0]           user;
  logic [5:0]           wait_count;

  // results kept for the solves, the user gram and the beams
  rsqrt_t               r_file [STREAMS];
  logic signed [9:0]    f_file [STREAMS];
  logic signed [11:0]   accumulator_scale;
  logic signed [11:0]   largest_exponent;
  logic [4:0]           row_shift;
  m_column_t [1:0]      m_table [USERS];
  logic signed [7:0]    m_exponent [USERS];
  logic [1:0]           m_zero [USERS];
  logic [3:1]           normal [USERS];
  logic [3:0]           svd_in_count;
  logic [3:0]           svd_out_count;
  logic [2:0]           reduce_user;

  lane_cmd_t            next_cmd;
  lane_cmd_t            cmd_gram;
  logic                 column_last;
  logic [8:0]           column_length;

  // Loading aligned to the matrix exponent. The mantissa is placed at bit position of a wide field, whose
  // bits from 17 up give the loading, rounded half up at bit 16 and saturated at bit 64, so it fits 47 bits.
  function automatic logic [46:0] align_loading(input logic [15:0] mant, input logic signed [9:0] position);
    logic [80:0] field;
    if (position > 10'sd64) begin
      return (mant == 16'd0) ? 47'd0 : 47'h7FFF_FFFF_FFFF;
    end
    if (position < 10'sd0) begin
      return '0;
    end
    field = 81'(mant) << position[6:0];
    if (field[80:64] != '0) begin
      return 47'h7FFF_FFFF_FFFF;
    end
    return {field[63:34], field[33:17] + 17'(field[16])};
  endfunction

  // a 16-bit scale gives an exponent from -15 to 1
  function automatic logic signed [4:0] scale_exponent(input logic [15:0] value);
    logic [15:0] below;
    below = (value < 16'd2) ? 16'd0 : value - 16'd1;
    return 5'(bit_length(49'(below))) - 5'sd15;
  endfunction

  // cholesky column schedule
  always_comb begin
    column_length = (column == 4'd15) ? 9'd11 : 9'(19 + STEPS * (15 - int'(column)));
    column_last = tick == column_length - 9'd1;
  end

  // user streams
  logic [3:0] stream_p;
  logic [3:0] stream_q;

  assign stream_p = matrix_config.first_stream[user];
  assign stream_q = matrix_config.second_stream[user];

  // fields of mac_cmd_t that ride the delay line
  typedef struct packed {
    logic        valid;
    work_t       kind;
    logic [5:0]  index;
    logic        own;
    logic        operand_half;
    logic        back;
    logic        first;
    logic        last;
    logic [1:0]  step;
    logic [2:0]  write_pair;
  } mac_early_t;

  // what the term and format fields are looked up from
  typedef enum logic [1:0] {
    LATE_NONE,
    LATE_BLOCK,
    LATE_OWN,
    LATE_BEAM
  } late_kind_t;

  typedef struct packed {
    late_kind_t  kind;
    logic [3:0]  item;
  } late_t;

  typedef struct packed {
    late_kind_t  kind;
    logic [3:0]  minuend;
    logic [3:0]  subtrahend;
  } term_rows_t;

  // command of the next cycle, and what its late fields come from
  mac_early_t  next_mac;
  late_t       next_late;
  logic [8:0] present_offset;
  logic [8:0] update_offset;
  logic [8:0] present_k;
  logic [8:0] update_k;
  logic solve_back;
  logic beam_ready;

  always_comb begin
    present_offset = tick - 9'd12;
    update_offset = tick - 9'd14;
    present_k = 9'(column) + 9'd1 + (present_offset >> STEP_BITS);
    update_k = 9'(column) + 9'd1 + (update_offset >> STEP_BITS);
    solve_back = state == BACK_BLOCK || state == BACK_OWN || state == BACK_NORMALIZE;
    beam_ready = svd_out_count > 4'(user);
    next_cmd = '0;
    next_mac = '0;
    next_late = '0;
    unique case (state)
      CHOL: begin
        next_cmd.column = column;
        if (tick == 9'd0) begin
          next_cmd.chol_read = 1'b1;
          next_cmd.chol_slot = column >= 4'd8;
        end
        if (tick == 9'd1) begin
          next_cmd.chol_read = 1'b1;
          next_cmd.chol_slot = column < 4'd8;
        end
        if (column != 4'd15 && tick >= 9'd12 && present_offset[STEP_BITS-1:0] == '0 && present_k <= 9'd15) begin
          next_cmd.present = 1'b1;
          next_cmd.present_row = 4'(present_k);
        end
        // each step goes out twice, for the two passes of the update's product
        if (column != 4'd15 && tick >= 9'd14 && update_k <= 9'd15) begin
          next_cmd.chol_update = 1'b1;
          next_cmd.row = 4'(update_k);
          next_cmd.chol_step = update_offset[STEP_BITS-1:1];
        end
      end
      FORWARD_BLOCK, BACK_BLOCK: begin
        next_cmd.work = 1'b1;
        next_cmd.kind = WORK_BLOCK;
        next_cmd.index = index;
        next_cmd.read = 1'b1;
        next_cmd.pair = block[3:1];
        next_mac.back = solve_back;
        next_mac.operand_half = block[0];
        next_mac.first = solve_back ? (block == 4'd15) : (block == 4'd0);
        next_mac.last = !solve_back && block == row - 4'd1;
        if (solve_back) begin
          next_late = '{kind: LATE_BLOCK, item: block};
        end
        if (int'(index) == OPS - 2 && (solve_back ? block != row + 4'd1 : block != row - 4'd1)) begin
          next_cmd.fread = 1'b1;
          next_cmd.row = solve_back ? block - 4'd1 : row;
          next_cmd.column = solve_back ? row : block + 4'd1;
        end
      end
      BACK_OWN: begin
        next_cmd.work = 1'b1;
        next_cmd.kind = WORK_BLOCK;
        next_cmd.index = index;
        next_cmd.read = 1'b1;
        next_cmd.pair = row[3:1];
        next_mac.own = 1'b1;
        next_mac.back = 1'b1;
        next_mac.operand_half = row[0];
        next_mac.first = row == 4'd15;
        next_mac.last = 1'b1;
        next_late.kind = LATE_OWN;
      end
      FORWARD_NORMALIZE, BACK_NORMALIZE: begin
        next_cmd.work = 1'b1;
        next_cmd.kind = WORK_NORMALIZE;
        next_cmd.index = index;
        next_cmd.read = 1'b1;
        next_cmd.pair = row[3:1];
        next_mac.operand_half = row[0];
        next_mac.back = solve_back;
        next_mac.first = !solve_back && row == 4'd0;
        next_mac.write_pair = row[3:1];
        if (int'(index) == OPS - 2 && (solve_back ? row != 4'd0 : row != 4'd15)) begin
          next_cmd.fread = 1'b1;
          next_cmd.row = solve_back ? 4'd15 : row + 4'd1;
          next_cmd.column = solve_back ? row - 4'd1 : 4'd0;
        end
      end
      USER_GRAM: begin
        next_cmd.work = 1'b1;
        next_cmd.kind = WORK_USER_GRAM;
        next_cmd.index = index;
        next_cmd.read = step != 2'd2;
        next_cmd.pair = (step == 2'd0) ? stream_p[3:1] : stream_q[3:1];
        next_mac.step = step;
        next_mac.operand_half = (step == 2'd0) ? stream_p[0] : stream_q[0];
        next_mac.first = index == 6'd0;
        next_mac.last = int'(index) == OPS - 1;
      end
      BEAM: begin
        next_cmd.work = beam_ready;
        next_cmd.kind = WORK_BEAM;
        next_cmd.index = index;
        next_cmd.read = !step[1];
        next_cmd.pair = step[0] ? stream_q[3:1] : stream_p[3:1];
        next_mac.step = step;
        next_mac.operand_half = step[0] ? stream_q[0] : stream_p[0];
        next_late = '{kind: LATE_BEAM, item: {step[0], user}};
      end
      default: begin
      end
    endcase
    next_mac.valid = next_cmd.work;
    next_mac.kind = next_cmd.kind;
    next_mac.index = next_cmd.index;
  end

  // delay lines
  mac_early_t  mac_line [MAC_DELAY];
  late_t       late_line [FORMAT_DELAY];
  lane_cmd_t   cmd_op;
  mac_cmd_t    mac_out;
  term_cmd_t   term_out;
  format_cmd_t format_out;
  mac_cmd_t    mac_next;
  term_cmd_t   term_next;
  format_cmd_t format_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_op <= '0;
      for (int stage = 0; stage < MAC_DELAY; stage++) begin
        mac_line[stage] <= '0;
      end
      mac_out <= '0;
    end else begin
      cmd_op <= next_cmd | cmd_gram;
      mac_line[0] <= next_mac;
      for (int stage = 1; stage < MAC_DELAY; stage++) begin
        mac_line[stage] <= mac_line[stage - 1];
      end
      mac_out <= mac_next;
    end
  end

  always_ff @(posedge clk) begin
    late_line[0] <= next_late;
    for (int stage = 1; stage < FORMAT_DELAY; stage++) begin
      late_line[stage] <= late_line[stage - 1];
    end
    term_out <= term_next;
    format_out <= format_next;
  end

  // The late fields are looked up as each operation leaves its line. The r, f and m tables and the scales
  // they read do not change between a valid operation and its lookup, so the lanes see the values of the
  // operation's own cycle. A beam operation that waits for its user's svd result is not valid, and its
  // coef and format fields may show a result that arrived meanwhile.
  mac_early_t  mac_early;
  late_t       mac_late;
  logic [3:0]  normal_row;
  logic [2:0]  coef_user;

  always_comb begin
    mac_early = mac_line[MAC_DELAY - 1];
    mac_late = late_line[MAC_DELAY - 1];
    normal_row = {mac_early.write_pair, mac_early.operand_half};
    coef_user = mac_late.item[2:0];
    mac_next = '0;
    mac_next.valid = mac_early.valid;
    mac_next.kind = mac_early.kind;
    mac_next.index = mac_early.index;
    mac_next.mac = mac_early.kind == WORK_BLOCK && !mac_early.own;
    mac_next.own = mac_early.own;
    mac_next.operand_half = mac_early.operand_half;
    mac_next.back = mac_early.back;
    mac_next.first = mac_early.first;
    mac_next.last = mac_early.last;
    mac_next.step = mac_early.step;
    mac_next.write_pair = mac_early.write_pair;
    if (mac_early.kind == WORK_NORMALIZE) begin
      mac_next.own_half = mac_early.operand_half;
      mac_next.norm_shift = mac_early.back ? row_shift : 5'(r_file[normal_row].shift) + 5'd4;
      mac_next.mant = r_file[normal_row].mant;
    end
    if (mac_early.kind == WORK_BEAM && !m_zero[coef_user][mac_early.step[1]]) begin
      if (mac_early.step[0]) begin
        mac_next.coef = m_table[coef_user][mac_early.step[1]].bottom;
      end else begin
        mac_next.coef.re = m_table[coef_user][mac_early.step[1]].top_re;
      end
    end
  end

  // Term: the block shift of the back solve, or the lag of a beam stream behind the user's larger one. The
  // f_file rows are chosen a stage ahead, in term_rows.
  late_t              row_late;
  logic [3:0]         late_p;
  logic [3:0]         late_q;
  term_rows_t         rows_next;
  term_rows_t         term_rows;
  logic signed [11:0] minuend;

  always_comb begin
    row_late = late_line[TERM_DELAY - 2];
    late_p = matrix_config.first_stream[row_late.item[2:0]];
    late_q = matrix_config.second_stream[row_late.item[2:0]];
    rows_next.kind = row_late.kind;
    if (row_late.kind == LATE_BEAM) begin
      rows_next.minuend = row_late.item[3] ? late_p : late_q;
      rows_next.subtrahend = row_late.item[3] ? late_q : late_p;
    end else begin
      rows_next.minuend = '0;
      rows_next.subtrahend = row_late.item;
    end
  end

  always_ff @(posedge clk) begin
    term_rows <= rows_next;
  end

  always_comb begin
    minuend = (term_rows.kind == LATE_BEAM) ? 12'(f_file[term_rows.minuend]) : accumulator_scale + 12'sd11;
    term_next = '0;
    unique case (term_rows.kind)
      LATE_BLOCK, LATE_BEAM: begin
        term_next.right = clamp_shift(minuend - 12'(f_file[term_rows.subtrahend]));
      end
      LATE_OWN: begin
        if (accumulator_scale <= -12'sd14) begin
          term_next.left = 5'(-12'sd14 - accumulator_scale);
        end else begin
          term_next.right = clamp_shift(accumulator_scale + 12'sd14);
        end
      end
      default: begin
      end
    endcase
  end

  // format: the output shift of the beam's user
  late_t              format_late;
  logic [2:0]         format_user;
  logic signed [11:0] beam_count;

  always_comb begin
    format_late = late_line[FORMAT_DELAY - 1];
    format_user = format_late.item[2:0];
    beam_count = 12'(normal[format_user][3:1]) + 12'(output_exponent) - 12'sd15 - 12'(m_exponent[format_user]);
    format_next = '0;
    if (format_late.kind == LATE_BEAM) begin
      format_next.user = format_user;
      if (beam_count >= 12'sd0) begin
        format_next.out_right = clamp_shift(beam_count);
      end else begin
        format_next.out_left = (beam_count < -12'sd20) ? 5'd20 : 5'(-beam_count);
      end
    end
  end

  always_comb begin
    cmd = cmd_op;
    cmd.mac = mac_out;
    cmd.term = term_out;
    cmd.format = format_out;
  end

  // phase control
  logic gram_reads_done;
  logic diagonal_timer_run;
  logic [4:0] diagonal_timer;
  logic gram_store_next;
  logic [1:0] beam_done;

  assign gram_reads_done = state == GRAM && int'(pass) == PASSES - 1 && word == 7'd127;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      channel_bank <= 1'b0;
      factor_bank <= 1'b0;
      beam_bank <= 1'b0;
      pass <= '0;
      word <= '0;
      column <= '0;
      tick <= '0;
      row <= '0;
      block <= '0;
      index <= '0;
      step <= '0;
      user <= '0;
      wait_count <= '0;
      lanes_active <= 1'b0;
    end else begin
      unique case (state)
        IDLE: begin
          if (channel_full[channel_bank]) begin
            state <= GRAM;
            pass <= '0;
            word <= '0;
            lanes_active <= 1'b1;
          end
        end
        GRAM: begin
          word <= word + 7'd1;
          if (word == 7'd127) begin
            pass <= pass + 7'd1;
          end
          if (gram_reads_done) begin
            state <= GRAM_DRAIN;
            wait_count <= '0;
          end
        end
        GRAM_DRAIN: begin
          wait_count <= wait_count + 6'd1;
          if (int'(wait_count) == GRAM_DRAIN_LAST) begin
            state <= CHOL;
            column <= '0;
            tick <= '0;
          end
        end
        CHOL: begin
          tick <= tick + 9'd1;
          if (column_last) begin
            tick <= '0;
            column <= column + 4'd1;
            if (column == 4'd15) begin
              state <= FORWARD_NORMALIZE;
              index <= '0;
              row <= '0;
            end
          end
        end
        FORWARD_BLOCK: begin
          index <= index + 6'd1;
          if (int'(index) == OPS - 1) begin
            index <= '0;
            block <= block + 4'd1;
            if (block == row - 4'd1) begin
              state <= (NORMALIZE_GAP == 0) ? FORWARD_NORMALIZE : FORWARD_GAP;
              wait_count <= '0;
            end
          end
        end
        FORWARD_GAP: begin
          wait_count <= wait_count + 6'd1;
          if (int'(wait_count) == NORMALIZE_GAP - 1) begin
            state <= FORWARD_NORMALIZE;
          end
        end
        FORWARD_NORMALIZE: begin
          index <= index + 6'd1;
          if (int'(index) == OPS - 1) begin
            index <= '0;
            block <= '0;
            if (row == 4'd15) begin
              state <= BACK_OWN;
            end else begin
              row <= row + 4'd1;
              state <= FORWARD_BLOCK;
            end
          end
        end
        BACK_BLOCK: begin
          index <= index + 6'd1;
          if (int'(index) == OPS - 1) begin
            index <= '0;
            block <= block - 4'd1;
            if (block == row + 4'd1) begin
              state <= BACK_OWN;
            end
          end
        end
        BACK_OWN: begin
          index <= index + 6'd1;
          if (int'(index) == OPS - 1) begin
            index <= '0;
            state <= BACK_WAIT;
            wait_count <= '0;
          end
        end
        BACK_WAIT: begin
          wait_count <= wait_count + 6'd1;
          if (wait_count == 6'd13) begin
            state <= BACK_NORMALIZE;
          end
        end
        BACK_NORMALIZE: begin
          index <= index + 6'd1;
          if (int'(index) == OPS - 1) begin
            index <= '0;
            block <= 4'd15;
            if (row == 4'd0) begin
              state <= USER_GRAM;
              user <= '0;
              step <= '0;
            end else begin
              row <= row - 4'd1;
              state <= BACK_BLOCK;
            end
          end
        end
        USER_GRAM: begin
          step <= step + 2'd1;
          if (step == 2'd2) begin
            step <= '0;
            index <= index + 6'd1;
            if (int'(index) == OPS - 1) begin
              index <= '0;
              user <= user + 3'd1;
              if (user == 3'd7) begin
                state <= BEAM_WAIT;
              end
            end
          end
        end
        BEAM_WAIT: begin
          if (!beam_full[beam_bank]) begin
            state <= BEAM;
            index <= '0;
            user <= '0;
            step <= '0;
          end
        end
        BEAM: begin
          if (beam_ready) begin
            step <= step + 2'd1;
            if (step == 2'd3) begin
              index <= index + 6'd1;
              if (int'(index) == OPS - 1) begin
                index <= '0;
                user <= user + 3'd1;
                if (user == 3'd7) begin
                  state <= BEAM_DRAIN;
                  wait_count <= '0;
                end
              end
            end
          end
        end
        BEAM_DRAIN: begin
          wait_count <= wait_count + 6'd1;
          if (wait_count == 6'd23) begin
            state <= IDLE;
            channel_bank <= !channel_bank;
            factor_bank <= !factor_bank;
            beam_bank <= !beam_bank;
            lanes_active <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // matrix context, captured as the gram starts
  logic matrix_clk;

  clock_gate u_matrix_gate (
    .clk     (clk),
    .en      (state == IDLE && channel_full[channel_bank]),
    .test_en (scan_en),
    .gclk    (matrix_clk)
  );

  logic signed [6:0] channel_block_exponent;

  assign channel_block_exponent = channel_exponent[7 * channel_bank +: 7];

  always_ff @(posedge matrix_clk) begin
    matrix_config <= channel_config[channel_bank];
    loading_position <= 10'($signed(channel_config[channel_bank].lambda_exp)) + 10'sd17 - 10'(channel_block_exponent)
                      - 10'(channel_block_exponent);
  end

  always_ff @(posedge clk) begin
    output_exponent <= scale_exponent(matrix_config.scale);
    gram_loading <= align_loading(matrix_config.lambda_mant, loading_position);
  end

  assign scale = matrix_config.scale;

  // channel reads and the H broadcast
  logic [6:0]       read_pass;
  logic [1:0]       read_valid_delay;
  logic [1:0][6:0]  read_pass_delay;
  logic [1:0][6:0]  read_word_delay;
  logic             read_bank_1;
  logic             read_bank_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      channel_read_enable <= '0;
      channel_release <= '0;
      read_valid_delay <= '0;
    end else begin
      channel_read_enable <= '0;
      channel_release <= '0;
      if (state == GRAM) begin
        channel_read_enable[channel_bank] <= 1'b1;
      end
      if (gram_reads_done) begin
        channel_release[channel_bank] <= 1'b1;
      end
      read_valid_delay <= {read_valid_delay[0], |channel_read_enable};
    end
  end

  always_ff @(posedge clk) begin
    channel_read_address <= word;
    read_pass <= pass;
    read_pass_delay <= {read_pass_delay[0], read_pass};
    read_word_delay <= {read_word_delay[0], channel_read_address};
    read_bank_1 <= channel_bank;
    read_bank_2 <= read_bank_1;
    channel_half <= read_bank_2 ? {channel_rdata[7], channel_rdata[6], channel_rdata[5], channel_rdata[4]}
                                : {channel_rdata[3], channel_rdata[2], channel_rdata[1], channel_rdata[0]};
  end

  // the gram command rides with the half of the antenna row

  always_comb begin
    cmd_gram = '0;
    cmd_gram.gram = read_valid_delay[1];
    cmd_gram.pass = read_pass_delay[1];
    cmd_gram.antenna = read_word_delay[1][6:1];
    cmd_gram.half = read_word_delay[1][0];
    cmd_gram.gram_store = gram_store_next;
  end

  // gram shift from the diagonals, once the diagonal passes are in
  always_ff @(posedge clk) begin
    if (rst) begin
      diagonal_timer_run <= 1'b0;
      diagonal_timer <= '0;
      gram_store_next <= 1'b0;
      gram_shift <= '0;
    end else begin
      gram_store_next <= state == GRAM_DRAIN && wait_count == 6'd12;
      if (state == GRAM && int'(pass) == S - 1 && word == 7'd127) begin
        diagonal_timer_run <= 1'b1;
        diagonal_timer <= '0;
      end else if (diagonal_timer_run) begin
        diagonal_timer <= diagonal_timer + 5'd1;
        if (diagonal_timer == 5'd16) begin
          logic [5:0] length;
          length = bit_length(magnitude_bits);
          gram_shift <= (length <= 6'd21) ? 4'd0 : 4'((int'(length) - 21 + 1) >> 1);
        end
        if (diagonal_timer == 5'd17) begin
          diagonal_timer_run <= 1'b0;
        end
      end
    end
  end

  // diagonal to the reciprocal square root, and r to the lanes
  logic [LANE_BITS-1:0] diagonal_owner;

  assign diagonal_owner = owner_lane(column);

  always_ff @(posedge clk) begin
    if (rst) begin
      rsqrt_valid <= 1'b0;
    end else begin
      rsqrt_valid <= state == CHOL && tick == 9'd5;
    end
  end

  always_ff @(posedge clk) begin
    rsqrt_data <= 24'($signed(spine_data[diagonal_owner].re));
  end

  // Each word of r_file, f_file and the m_ tables is a register of its own behind its own clock
  // gate, declared in its generate block: written into one array, the words would read as a memory
  // with a write clock a word, which an RTL reader cannot map to registers.
  for (genvar w = 0; w < STREAMS; w++) begin : r_word
    logic   r_clk;
    rsqrt_t value;

    clock_gate u_gate (
      .clk     (clk),
      .en      (rsqrt_out_valid && column == 4'(w)),
      .test_en (scan_en),
      .gclk    (r_clk)
    );

    always_ff @(posedge r_clk) begin
      value <= '{mant: rsqrt_mant, shift: rsqrt_k};
    end

    assign r_file[w] = value;
  end

  assign r_valid = rsqrt_out_valid;
  assign r_value = '{mant: rsqrt_mant, shift: rsqrt_k};

  // L broadcast: an own entry during the factorization, a factor read during the solves
  logic                      present_pending;
  logic [LANE_BITS-1:0]      present_lane_pending;
  logic [3:0]                fread_pending;
  logic [3:0][LANE_BITS-1:0] fread_lane_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      present_pending <= 1'b0;
      fread_pending <= '0;
    end else begin
      present_pending <= cmd.present;
      fread_pending <= {fread_pending[2:0], cmd.fread};
    end
  end

  always_ff @(posedge clk) begin
    present_lane_pending <= owner_lane(cmd.present_row);
    fread_lane_pending <= {fread_lane_pending[2:0], owner_lane(cmd.row)};
  end

  // a factor read wins over an own entry of the same cycle
  logic                 l_clk;
  logic [LANE_BITS-1:0] l_lane;

  assign l_lane = fread_pending[3] ? fread_lane_pending[3] : present_lane_pending;

  clock_gate u_l_gate (
    .clk     (clk),
    .en      (present_pending || fread_pending[3]),
    .test_en (scan_en),
    .gclk    (l_clk)
  );

  always_ff @(posedge l_clk) begin
    l_value <= spine_data[l_lane];
  end

  // row exponent of the back solve, from the magnitude bits of the row
  logic [5:0]         row_length;
  logic signed [11:0] exponent_base;
  logic               row_done;
  logic signed [11:0] exponent;
  logic               row_clk;
  logic signed [11:0] row_exponent;
  logic               scale_update;
  logic signed [11:0] largest;
  logic               scale_clk;

  assign row_length = bit_length(magnitude_bits);
  assign row_done = state == BACK_WAIT && wait_count == 6'd13;

  always_ff @(posedge clk) begin
    if (state == BACK_WAIT && wait_count == 6'd12) begin
      row_shift <= (row_length > 6'd22) ? 5'(row_length - 6'd22) : 5'd0;
    end
  end

  // a row length of at most 49 bits keeps the shift below 32
  always_ff @(posedge clk) begin
    if (!rst && state == BACK_WAIT && wait_count == 6'd12) begin
      row_shift_width : assert (row_length <= 6'd53);
    end
  end

  // exponent_base is only read at wait_count 13, so it loads every cycle
  always_ff @(posedge clk) begin
    exponent_base <= accumulator_scale + 12'sd7 - 12'(r_file[row].shift);
  end

  assign exponent = exponent_base + 12'(row_shift);

  clock_gate u_row_gate (
    .clk     (clk),
    .en      (row_done),
    .test_en (scan_en),
    .gclk    (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_exponent <= exponent;
  end

  // f_file loads from row_exponent a cycle after the row is done, to keep its sixteen loads off the adder.
  // The lag pairs see row_exponent through a bypass in that cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      scale_update <= 1'b0;
    end else begin
      scale_update <= row_done;
    end
  end

  assign largest = (exponent > largest_exponent) ? exponent : largest_exponent;

  clock_gate u_scale_gate (
    .clk     (clk),
    .en      (state == FORWARD_NORMALIZE || row_done),
    .test_en (scan_en),
    .gclk    (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    if (state == FORWARD_NORMALIZE) begin
      accumulator_scale <= -12'sd40;
      largest_exponent <= -12'sd2048;
    end else begin
      largest_exponent <= largest;
      accumulator_scale <= (largest - 12'sd11 > -12'sd40) ? largest - 12'sd11 : -12'sd40;
    end
  end

  for (genvar w = 0; w < STREAMS; w++) begin : f_word
    logic              f_clk;
    logic signed [9:0] value;

    clock_gate u_gate (
      .clk     (clk),
      .en      (scale_update && row == 4'(w)),
      .test_en (scan_en),
      .gclk    (f_clk)
    );

    always_ff @(posedge f_clk) begin
      value <= 10'(row_exponent);
    end

    assign f_file[w] = value;
  end

  // user gram reductions and the svd results, in user order
  logic [3:0]         reduce_p;
  logic [3:0]         reduce_q;

  assign reduce_p = matrix_config.first_stream[reduce_user];
  assign reduce_q = matrix_config.second_stream[reduce_user];

  logic signed [9:0] reduce_exponent_p;
  logic signed [9:0] reduce_exponent_q;

  assign reduce_exponent_p = (scale_update && reduce_p == row) ? 10'(row_exponent) : f_file[reduce_p];
  assign reduce_exponent_q = (scale_update && reduce_q == row) ? 10'(row_exponent) : f_file[reduce_q];

  // a stream's lag behind the larger of the two, which clamp_shift takes to zero for the larger one
  always_ff @(posedge clk) begin
    lag_first <= clamp_shift(12'(reduce_exponent_q) - 12'(reduce_exponent_p));
    lag_second <= clamp_shift(12'(reduce_exponent_p) - 12'(reduce_exponent_q));
  end

  always_ff @(posedge clk) begin
    if (rst || state == IDLE) begin
      reduce_user <= '0;
      svd_in_count <= '0;
      svd_out_count <= '0;
    end else begin
      if (svd_in_valid) begin
        reduce_user <= reduce_user + 3'd1;
        svd_in_count <= svd_in_count + 4'd1;
      end
      if (svd_valid) begin
        svd_out_count <= svd_out_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (svd_in_valid) begin
      normal[svd_in_count[2:0]] <= svd_in_normal[3:1];
    end
  end

  for (genvar u = 0; u < USERS; u++) begin : m_word
    logic                 m_clk;
    m_column_t [1:0]      table_value;
    logic signed [7:0]    exponent_value;
    logic [1:0]           zero_value;

    clock_gate u_gate (
      .clk     (clk),
      .en      (svd_valid && svd_out_count[2:0] == 3'(u)),
      .test_en (scan_en),
      .gclk    (m_clk)
    );

    always_ff @(posedge m_clk) begin
      for (int column = 0; column < 2; column++) begin
        table_value[column] <= '{top_re: svd_m[0][column].re, bottom: svd_m[1][column]};
      end
      exponent_value <= svd_exponent;
      zero_value <= svd_zero;
    end

    assign m_table[u] = table_value;
    assign m_exponent[u] = exponent_value;
    assign m_zero[u] = zero_value;
  end

  always_ff @(posedge clk) begin
    if (!rst && svd_valid) begin
      top_row_real : assert (svd_m[0][0].im == '0 && svd_m[0][1].im == '0);
    end
  end

  // beam bank hand-over
  assign beam_done[0] = state == BEAM_DRAIN && wait_count == 6'd23 && !beam_bank;
  assign beam_done[1] = state == BEAM_DRAIN && wait_count == 6'd23 && beam_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      beam_full <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (beam_done[b]) begin
          beam_full[b] <= 1'b1;
        end else if (beam_release[b]) begin
          beam_full[b] <= 1'b0;
        end
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : beam_half
    logic beam_clk;

    clock_gate u_gate (
      .clk     (clk),
      .en      (rst || beam_done[b]),
      .test_en (scan_en),
      .gclk    (beam_clk)
    );

    always_ff @(posedge beam_clk) begin
      beam_exponent[5 * b +: 5] <= rst ? '0 : output_exponent;
    end
  end

endmodule
