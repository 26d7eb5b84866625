`timescale 1ns/1ps

module mac_lane_tb;

  import precoder_pkg::*;

  localparam int S = SLICES_PER_LANE;
  localparam int PASSES = S + (15 * S + 1) / 2;
  localparam int WORDS = 128;
  localparam int ANTENNAS = 64;
  localparam int GRAM_COMMANDS = PASSES * WORDS;
  localparam int ERROR_LIMIT = 10;

  // The sequencer's schedule, counted from the cycle of a lane's command: the gram shift reads the
  // lanes' bits 11 cycles after the last command of the last diagonal pass, sends the new shift 14
  // cycles after it, and the diagonal store 11 cycles after the last Gram command.
  localparam int BITS_READ = 11;
  localparam int SHIFT_SENT = 14;
  localparam int STORE_SENT = 11;
  localparam int DRAIN = 40;

  localparam longint NEVER = -1;
  localparam longint unsigned LOADING_LIMIT = (64'd1 << 47) - 64'd1;

  typedef logic signed [15:0] part_t;

  logic                                       clk = 1'b0;
  logic                                       rst = 1'b1;
  lane_cmd_t                                  cmd = '0;
  logic [255:0]                               channel_half = '0;
  logic [4:1]                                 gram_shift = '0;
  logic [46:0]                                gram_loading = '0;

  logic [LANES-1:0][S-1:0]                    factor_ren;
  logic [LANES-1:0][S-1:0]                    factor_wen;
  logic [LANES-1:0][S-1:0][4:0]               factor_waddr;
  logic [LANES-1:0][S-1:0][45:0]              factor_wdata;
  logic [LANES-1:0][S-1:0]                    solve_ren;
  logic [LANES-1:0][S-1:0]                    solve_wen;
  logic [LANES-1:0][S-1:0][5:0]               solve_waddr;
  logic [LANES-1:0][S-1:0][63:0]              solve_wdata;
  logic [LANES-1:0][S-1:0][1:0]               solve_whalf;
  logic [LANES-1:0][S-1:0]                    beam_we;
  logic [LANES-1:0][48:0]                     magnitude_bits;
  logic [LANES-1:0]                           scaled_write;
  logic [LANES-1:0]                           sum_valid;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic [S-1:0][4:0]  factor_raddr;
    logic [S-1:0][5:0]  solve_raddr;
    logic [7:0]         beam_addr;
    logic [63:0]        beam_wdata;
    entry_t             spine_data;
    logic               diagonal_read;
    logic [ACC_PART-1:0] sum_c00;
    logic [ACC_PART-1:0] sum_c11;
    logic [ACC_PART-1:0] sum_c01_re;
    logic [ACC_PART-1:0] sum_c01_im;

    mac_lane #(
      .LANE (lane)
    ) dut (
      .clk            (clk),
      .scan_en        (1'b0),
      .rst            (rst),
      .cmd            (cmd),
      .channel_half   (channel_half),
      .l_value        ('0),
      .r_valid        (1'b0),
      .r_value        ('0),
      .gram_shift     (gram_shift),
      .gram_loading   (gram_loading),
      .factor_ren     (factor_ren[lane]),
      .factor_raddr   (factor_raddr),
      .factor_rdata   ('0),
      .factor_wen     (factor_wen[lane]),
      .factor_waddr   (factor_waddr[lane]),
      .factor_wdata   (factor_wdata[lane]),
      .solve_ren      (solve_ren[lane]),
      .solve_raddr    (solve_raddr),
      .solve_rdata    ('0),
      .solve_wen      (solve_wen[lane]),
      .solve_waddr    (solve_waddr[lane]),
      .solve_wdata    (solve_wdata[lane]),
      .solve_whalf    (solve_whalf[lane]),
      .beam_we        (beam_we[lane]),
      .beam_addr      (beam_addr),
      .beam_wdata     (beam_wdata),
      .spine_data     (spine_data),
      .magnitude_bits (magnitude_bits[lane]),
      .diagonal_read  (diagonal_read),
      .scaled_write   (scaled_write[lane]),
      .sum_valid      (sum_valid[lane]),
      .sum_c00        (sum_c00),
      .sum_c11        (sum_c11),
      .sum_c01_re     (sum_c01_re),
      .sum_c01_im     (sum_c01_im)
    );
  end

  always #0.5 clk = ~clk;

  // channel and its Gram, in the matrix's units
  part_t  h_re [ANTENNAS][STREAMS];
  part_t  h_im [ANTENNAS][STREAMS];
  longint gram_re [STREAMS][STREAMS];
  longint gram_im [STREAMS][STREAMS];
  longint loading;
  int     shift;

  function automatic int slice_of(input int lane, input int m);
    return lane + m * LANES;
  endfunction

  function automatic int row_of(input int lane, input int m, input int slot);
    return slot ? 15 - slice_of(lane, m) : slice_of(lane, m);
  endfunction

  function automatic longint rnd(input longint value, input int count);
    if (count == 0) begin
      return value;
    end
    return (value + (64'sd1 <<< (count - 1))) >>> count;
  endfunction

  function automatic longint sat_23(input longint value);
    if (value > 64'sd4194303) begin
      return 64'sd4194303;
    end
    if (value < -64'sd4194304) begin
      return -64'sd4194304;
    end
    return value;
  endfunction

  // a diagonal with the loading, as the gram shift takes it
  function automatic longint unsigned loaded_diagonal(input int stream);
    return longint'(gram_re[stream][stream]) + loading;
  endfunction

  function automatic logic [48:0] pass_bits(input int lane, input int m);
    return 49'(loaded_diagonal(row_of(lane, m, 0))) | 49'(loaded_diagonal(row_of(lane, m, 1)));
  endfunction

  function automatic logic [31:0] conj_sample(input part_t re, input part_t im);
    return {(im == -16'sd32768) ? 16'sd32767 : -im, re};
  endfunction

  // workspace word {a / 8, p} of a slice: conj(H) of antenna a for streams 2p and 2p + 1
  function automatic logic [63:0] workspace_word(input int lane, input int m, input int word);
    int antenna;
    int pair;
    antenna = 8 * (word >> 3) + slice_of(lane, m);
    pair = word & 7;
    return {conj_sample(h_re[antenna][2 * pair + 1], h_im[antenna][2 * pair + 1]),
            conj_sample(h_re[antenna][2 * pair], h_im[antenna][2 * pair])};
  endfunction

  // stored entry of a factor word: row s holds words 0 to s, row 15 - s words s + 1 to 16
  function automatic logic [45:0] stored_entry(input int lane, input int m, input int word);
    int     row;
    int     col;
    longint re;
    if (word <= slice_of(lane, m)) begin
      row = slice_of(lane, m);
      col = word;
    end else begin
      row = 15 - slice_of(lane, m);
      col = word - slice_of(lane, m) - 1;
    end
    re = gram_re[row][col] + ((row == col) ? loading : 64'sd0);
    return {23'(sat_23(rnd(gram_im[row][col], shift))), 23'(sat_23(rnd(re, shift)))};
  endfunction

  task automatic compute_gram();
    longint largest;
    for (int i = 0; i < STREAMS; i++) begin
      for (int j = 0; j < STREAMS; j++) begin
        gram_re[i][j] = 0;
        gram_im[i][j] = 0;
        for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
          gram_re[i][j] += longint'(h_re[antenna][i]) * longint'(h_re[antenna][j])
                         + longint'(h_im[antenna][i]) * longint'(h_im[antenna][j]);
          gram_im[i][j] += longint'(h_re[antenna][i]) * longint'(h_im[antenna][j])
                         - longint'(h_im[antenna][i]) * longint'(h_re[antenna][j]);
        end
      end
    end
    largest = 0;
    for (int i = 0; i < STREAMS; i++) begin
      largest = (loaded_diagonal(i) > largest) ? loaded_diagonal(i) : largest;
    end
    shift = 0;
    while (largest >= (64'sd1 <<< (shift + 21))) begin
      shift += 2;
    end
  endtask

  // the antenna's half as the channel bank returns it: stream s in macro s / 4, half (s / 2) mod 2,
  // sample s mod 2, with the real part low
  function automatic logic [255:0] half_word(input int antenna, input int half);
    logic [255:0] word;
    word = '0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (((stream >> 1) & 1) == half) begin
        word[64 * (stream >> 2) + 32 * (stream & 1) +: 32] = {h_im[antenna][stream], h_re[antenna][stream]};
      end
    end
    return word;
  endfunction

  // channel draws
  function automatic part_t draw_part(input int width);
    int kind;
    kind = $urandom_range(15);
    if (kind == 0) begin
      return -16'sd32768;
    end
    if (kind == 1) begin
      return 16'sd32767;
    end
    return part_t'($signed(16'($urandom))) >>> (16 - width);
  endfunction

  task automatic draw_channel();
    int kind;
    kind = $urandom_range(9);
    for (int stream = 0; stream < STREAMS; stream++) begin
      int width;
      bit silent;
      width = $urandom_range(16, 1);
      silent = (kind == 1) || (kind == 2 && $urandom_range(3) == 0);
      for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
        if (silent || (kind == 3 && antenna != stream)) begin
          h_re[antenna][stream] = '0;
          h_im[antenna][stream] = '0;
        end else if (kind == 4) begin
          h_re[antenna][stream] = -16'sd32768;
          h_im[antenna][stream] = -16'sd32768;
        end else begin
          h_re[antenna][stream] = draw_part(width);
          h_im[antenna][stream] = draw_part(width);
        end
      end
    end

    kind = $urandom_range(5);
    unique case (kind)
      0: loading = 0;
      1: loading = LOADING_LIMIT;
      2: loading = longint'($urandom_range(65535));
      3: loading = longint'({$urandom, $urandom} & LOADING_LIMIT) >> $urandom_range(46);
      default: loading = longint'({$urandom, $urandom} & LOADING_LIMIT) >> $urandom_range(46, 16);
    endcase
    compute_gram();
  endtask

  // expected magnitude bits of each lane: exact, or while a pass's diagonals are due, either the
  // value before them or the value with them
  logic [LANES-1:0][48:0] required;
  logic [LANES-1:0][48:0] arriving;
  longint                 edges = 0;
  longint                 clear_edge = NEVER;
  longint                 pass_edge [S];
  longint unsigned        cycles_checked = 0;
  int                     errors = 0;
  int                     clears_seen = 0;
  int                     grams = 0;
  int                     resets = 0;

  // factor and workspace writes of the current Gram
  int          write_count [LANES][S][32];
  logic [45:0] write_data [LANES][S][32];
  int          copy_count [LANES][S][64];
  logic [63:0] copy_data [LANES][S][64];

  task automatic report(input string what);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $error("edge %0d: %s", edges, what);
    end
  endtask

  task automatic forget_writes();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int m = 0; m < S; m++) begin
        for (int word = 0; word < 32; word++) begin
          write_count[lane][m][word] = 0;
        end
        for (int word = 0; word < 64; word++) begin
          copy_count[lane][m][word] = 0;
        end
      end
    end
  endtask

  initial begin
    required = '0;
    arriving = '0;
    for (int m = 0; m < S; m++) begin
      pass_edge[m] = NEVER;
    end
    forget_writes();
  end

  always @(posedge clk) begin
    logic reset_edge;
    reset_edge = rst;
    edges++;
    #0.1;

    // reference
    if (reset_edge) begin
      required = '0;
      clear_edge = NEVER;
      for (int m = 0; m < S; m++) begin
        pass_edge[m] = NEVER;
      end
    end else begin
      if (edges == clear_edge + 1) begin
        if (required != '0) begin
          clears_seen++;
        end
        required = '0;
      end
      for (int m = 0; m < S; m++) begin
        if (edges == pass_edge[m] + 1) begin
          for (int lane = 0; lane < LANES; lane++) begin
            arriving[lane] = required[lane] | pass_bits(lane, m);
          end
        end
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      bit due;
      due = 1'b0;
      for (int m = 0; m < S; m++) begin
        if (!reset_edge && pass_edge[m] != NEVER && edges > pass_edge[m] && edges < pass_edge[m] + BITS_READ) begin
          due = 1'b1;
        end
        if (!reset_edge && edges == pass_edge[m] + BITS_READ) begin
          required[lane] = arriving[lane];
        end
      end
      if (due && magnitude_bits[lane] === arriving[lane]) begin
        required[lane] = arriving[lane];
      end
      if (magnitude_bits[lane] !== required[lane] && !(due && magnitude_bits[lane] === arriving[lane])) begin
        report($sformatf("lane %0d magnitude bits %h, expected %h%s", lane, magnitude_bits[lane], required[lane],
                         due ? $sformatf(" or %h", arriving[lane]) : ""));
      end
    end
    cycles_checked++;

    // factor writes and the ports that a Gram leaves idle
    if (!reset_edge) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int m = 0; m < S; m++) begin
          if (factor_wen[lane][m] === 1'b1) begin
            write_count[lane][m][factor_waddr[lane][m]]++;
            write_data[lane][m][factor_waddr[lane][m]] = factor_wdata[lane][m];
          end else if (factor_wen[lane][m] !== 1'b0) begin
            report($sformatf("lane %0d factor_wen[%0d] is %b", lane, m, factor_wen[lane][m]));
          end
          if (solve_wen[lane][m] === 1'b1) begin
            copy_count[lane][m][solve_waddr[lane][m]]++;
            copy_data[lane][m][solve_waddr[lane][m]] = solve_wdata[lane][m];
            if (solve_whalf[lane][m] !== 2'b11) begin
              report($sformatf("lane %0d slice %0d workspace copy with half mask %b", lane, m, solve_whalf[lane][m]));
            end
          end else if (solve_wen[lane][m] !== 1'b0) begin
            report($sformatf("lane %0d solve_wen[%0d] is %b", lane, m, solve_wen[lane][m]));
          end
        end
      end
      if (factor_ren !== '0 || solve_ren !== '0 || beam_we !== '0 || scaled_write !== '0 || sum_valid !== '0) begin
        report($sformatf("requests outside the Gram: factor_ren %h solve_ren %h beam_we %h scaled_write %h sum_valid %h",
                         factor_ren, solve_ren, beam_we, scaled_write, sum_valid));
      end
    end
  end

  // every lower-triangle entry of a lane's rows written once, and nothing else; the same for
  // every word of the workspace copy
  task automatic check_store();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int m = 0; m < S; m++) begin
        for (int word = 0; word < 64; word++) begin
          if (copy_count[lane][m][word] != 1) begin
            report($sformatf("lane %0d slice %0d workspace word %0d written %0d times", lane, m, word,
                             copy_count[lane][m][word]));
          end else if (copy_data[lane][m][word] !== workspace_word(lane, m, word)) begin
            report($sformatf("lane %0d slice %0d workspace word %0d holds %h, expected %h", lane, m, word,
                             copy_data[lane][m][word], workspace_word(lane, m, word)));
          end
        end
        for (int word = 0; word < 32; word++) begin
          if (word <= 16) begin
            if (write_count[lane][m][word] != 1) begin
              report($sformatf("lane %0d slice %0d word %0d written %0d times", lane, m, word, write_count[lane][m][word]));
            end else if (write_data[lane][m][word] !== stored_entry(lane, m, word)) begin
              report($sformatf("lane %0d slice %0d word %0d stored %h, expected %h", lane, m, word,
                               write_data[lane][m][word], stored_entry(lane, m, word)));
            end
          end else if (write_count[lane][m][word] != 0) begin
            report($sformatf("lane %0d slice %0d word %0d written outside the Gram", lane, m, word));
          end
        end
      end
    end
    forget_writes();
  endtask

  // one Gram as the sequencer sends it, with a reset at command abort_at unless that is negative
  task automatic run_gram(input int abort_at);
    @(negedge clk);
    gram_loading = 47'(loading);
    repeat ($urandom_range(3, 1)) @(negedge clk);
    forget_writes();
    for (int step = 0; step < GRAM_COMMANDS + STORE_SENT + DRAIN; step++) begin
      if (step == abort_at) begin
        cmd = '0;
        rst = 1'b1;
        repeat ($urandom_range(10, 2)) @(negedge clk);
        rst = 1'b0;
        resets++;
        return;
      end
      cmd = '0;
      if (step < GRAM_COMMANDS) begin
        cmd.gram = 1'b1;
        cmd.pass = 7'(step / WORDS);
        cmd.antenna = 6'((step % WORDS) / 2);
        cmd.half = 1'(step % 2);
        channel_half = half_word((step % WORDS) / 2, step % 2);
        if (step == 0) begin
          clear_edge = edges + 1;
        end
        if (step % WORDS == WORDS - 1 && step / WORDS < S) begin
          pass_edge[step / WORDS] = edges + 1;
        end
      end else begin
        channel_half = 256'({8{$urandom}});
      end
      if (step == S * WORDS - 1 + SHIFT_SENT) begin
        gram_shift = 4'(shift / 2);
      end
      cmd.gram_store = step == GRAM_COMMANDS - 1 + STORE_SENT;
      @(negedge clk);
    end
    check_store();
    grams++;
  endtask

  initial begin
    int count;
    if (!$value$plusargs("grams=%d", count)) begin
      count = 200;
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;

    for (int gram = 0; gram < count; gram++) begin
      draw_channel();
      if ($urandom_range(7) == 0) begin
        run_gram($urandom_range(GRAM_COMMANDS + STORE_SENT + DRAIN - 1));
      end
      run_gram(-1);
      repeat ($urandom_range(30)) @(negedge clk);
    end

    repeat (4) @(negedge clk);
    if (errors == 0 && grams == count && clears_seen >= count / 2) begin
      $display("UNIT PASS: %0d Grams in %0d lanes, %0d cycles of magnitude bits compared, %0d clears of earlier bits, %0d resets",
               grams, LANES, cycles_checked, clears_seen, resets);
    end else begin
      $display("UNIT FAIL: %0d errors in %0d cycles, %0d of %0d Grams, %0d clears of earlier bits",
               errors, cycles_checked, grams, count, clears_seen);
      $fatal(1, "mac_lane differs");
    end
    $finish;
  end

endmodule
