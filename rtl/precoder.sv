module precoder
  import precoder_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic [7:0]  s_axis_tuser,
  output logic        s_axis_tready,
  output logic        frame_error,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,
  output logic [7:0]  m_axis_tuser,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  input  logic        mbist_mode,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic [35:0] mbist_fail
);

  // any other lane count leaves slices without a lane, so elaboration stops on a missing module
  if (LANES != 1 && LANES != 2 && LANES != 4 && LANES != 8) begin : lanes_check
    lanes_must_divide_8 u_refuse ();
  end

  localparam int S = SLICES_PER_LANE;

  // resets
  logic rst_early;
  logic rst_main;
  logic func_rst;
  logic func_rst_early;
  logic bist_rst;

  reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_early (rst_early),
    .rst_main  (rst_main)
  );

  assign func_rst = rst_main | mbist_mode;
  assign func_rst_early = rst_early | mbist_mode;
  assign bist_rst = rst_main;

  // the scan chains are stitched in the layout
  assign scan_out = '0;

  // memory test
  logic        bist_mode;
  logic [7:0]  channel_fail;
  logic [15:0] factor_fail;
  logic [7:0]  solve_fail;
  logic [3:0]  beam_fail;
  logic        channel_bist_sel;
  logic        channel_bist_write;
  logic [6:0]  channel_bist_addr;
  logic        channel_bist_bit;
  logic [3:0]  factor_bist_sel;
  logic        factor_bist_write;
  logic [4:0]  factor_bist_addr;
  logic        factor_bist_bit;
  logic        solve_bist_sel;
  logic        solve_bist_write;
  logic [5:0]  solve_bist_addr;
  logic        solve_bist_bit;
  logic        beam_bist_sel;
  logic        beam_bist_write;
  logic [7:0]  beam_bist_addr;
  logic        beam_bist_bit;

  mbist_top u_mbist (
    .clk                (core_clk),
    .rst                (bist_rst),
    .scan_en            (scan_en),
    .mbist_mode         (mbist_mode),
    .mbist_start        (mbist_start),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail),
    .bist_mode          (bist_mode),
    .channel_fail       (channel_fail),
    .factor_fail        (factor_fail),
    .solve_fail         (solve_fail),
    .beam_fail          (beam_fail),
    .channel_bist_sel   (channel_bist_sel),
    .channel_bist_write (channel_bist_write),
    .channel_bist_addr  (channel_bist_addr),
    .channel_bist_bit   (channel_bist_bit),
    .factor_bist_sel    (factor_bist_sel),
    .factor_bist_write  (factor_bist_write),
    .factor_bist_addr   (factor_bist_addr),
    .factor_bist_bit    (factor_bist_bit),
    .solve_bist_sel     (solve_bist_sel),
    .solve_bist_write   (solve_bist_write),
    .solve_bist_addr    (solve_bist_addr),
    .solve_bist_bit     (solve_bist_bit),
    .beam_bist_sel      (beam_bist_sel),
    .beam_bist_write    (beam_bist_write),
    .beam_bist_addr     (beam_bist_addr),
    .beam_bist_bit      (beam_bist_bit)
  );

  // input stream and channel banks
  logic [1:0]       channel_read_enable;
  logic [6:0]       channel_read_address;
  logic [7:0]       channel_ce;
  logic [7:0]       channel_we;
  logic [13:0]      channel_address;
  logic [63:0]      channel_wdata;
  logic [7:0][63:0] channel_rdata;
  logic [1:0]       channel_full;
  logic [1:0]       channel_release;
  logic [13:0]      channel_exponent;
  config_t [1:0]    channel_config;

  ingress u_ingress (
    .clk                  (core_clk),
    .scan_en              (scan_en),
    .rst                  (func_rst),
    .rst_early            (func_rst_early),
    .bist_mode            (bist_mode),
    .bist_bit             (channel_bist_bit),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tlast         (s_axis_tlast),
    .s_axis_tuser         (s_axis_tuser),
    .s_axis_tready        (s_axis_tready),
    .frame_error          (frame_error),
    .channel_read_enable  (channel_read_enable),
    .channel_read_address (channel_read_address),
    .channel_ce           (channel_ce),
    .channel_we           (channel_we),
    .channel_address      (channel_address),
    .channel_wdata        (channel_wdata),
    .channel_full         (channel_full),
    .channel_release      (channel_release),
    .channel_exponent     (channel_exponent),
    .channel_config       (channel_config)
  );
  sram_channel u_channel_0_0 (
    .clk        (core_clk),
    .bist_rst   (bist_rst),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .ce         (channel_ce[0]),
    .we         (channel_we[0]),
    .addr       (channel_address[6:0]),
    .wdata      (channel_wdata),
    .rdata      (channel_rdata[0]),
    .bist_sel   (channel_bist_sel),
    .bist_write (channel_bist_write),
    .bist_addr  (channel_bist_addr),
    .bist_bit   (channel_bist_bit),
    .bist_fail  (channel_fail[0])
  );
  sram_channel u_channel_0_1 (
    .clk        (core_clk),
    .bist_rst   (bist_rst),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .ce         (channel_ce[1]),
    .we         (channel_we[1]),
    .addr       (channel_address[6:0]),
    .wdata      (channel_wdata),
    .rdata      (channel_rdata[1]),
    .bist_sel   (channel_bist_sel),
    .bist_write (channel_bist_write),
    .bist_addr  (channel_bist_addr),
    .bist_bit   (channel_bist_bit),
    .bist_fail  (channel_fail[1])
  );
  sram_channel u_channel_0_2 (
    .clk        (core_clk),
    .bist_rst   (bist_rst),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .ce         (channel_ce[2]),
    .we         (channel_we[2]),
    .addr       (channel_address[6:0]),
    .wdata      (channel_wdata),
    .rdata      (channel_rdata[2]),
    .bist_sel   (channel_bist_sel),
    .bist_write (channel_bist_write),
    .bist_addr  (channel_bist_addr),
    .bist_bit   (channel_bist_bit),
    .bist_fail  (channel_fail[2])
  );
  sram_channel u_channel_0_3 (
    .clk        (core_clk),
    .bist_rst   (bist_rst),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .ce         (channel_ce[3]),
    .we         (channel_we[3]),
    .addr       (channel_address[6:0]),
    .wdata      (channel_wdata),
    .rdata      (channel_rdata[3]),
    .bist_sel   (channel_bist_sel),
    .bist_write (channel_bist_write),
    .bist_addr  (channel_bist_addr),
    .bist_bit   (channel_bist_bit),
    .bist_fail  (channel_fail[3])
  );
  sram_channel u_channel_1_0 (
    .clk        (core_clk),
    .bist_rst   (bist_rst),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .ce         (channel_ce[4]),
    .we         (channel_we[4]),
    .addr       (channel_address[13:7]),
    .wdata      (channel_wdata),
    .rdata      (channel_rdata[4]),
    .bist_sel   (channel_bist_sel),
    .bist_write (channel_bist_write),
    .bist_addr  (channel_bist_addr),
    .bist_bit   (channel_bist_bit),
    .bist_fail  (channel_fail[4])
  );
  sram_channel u_channel_1_1 (
    .clk        (core_clk),
    .bist_rst   (bist_rst),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .ce         (channel_ce[5]),
    .we         (channel_we[5]),
    .addr       (channel_address[13:7]),
    .wdata      (channel_wdata),
    .rdata      (channel_rdata[5]),
    .bist_sel   (channel_bist_sel),
    .bist_write (channel_bist_write),
    .bist_addr  (channel_bist_addr),
    .bist_bit   (channel_bist_bit),
    .bist_fail  (channel_fail[5])
  );
  sram_channel u_channel_1_2 (
    .clk        (core_clk),
    .bist_rst   (bist_rst),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .ce         (channel_ce[6]),
    .we         (channel_we[6]),
    .addr       (channel_address[13:7]),
    .wdata      (channel_wdata),
    .rdata      (channel_rdata[6]),
    .bist_sel   (channel_bist_sel),
    .bist_write (channel_bist_write),
    .bist_addr  (channel_bist_addr),
    .bist_bit   (channel_bist_bit),
    .bist_fail  (channel_fail[6])
  );
  sram_channel u_channel_1_3 (
    .clk        (core_clk),
    .bist_rst   (bist_rst),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .ce         (channel_ce[7]),
    .we         (channel_we[7]),
    .addr       (channel_address[13:7]),
    .wdata      (channel_wdata),
    .rdata      (channel_rdata[7]),
    .bist_sel   (channel_bist_sel),
    .bist_write (channel_bist_write),
    .bist_addr  (channel_bist_addr),
    .bist_bit   (channel_bist_bit),
    .bist_fail  (channel_fail[7])
  );
  // sequencer and the spine
  lane_cmd_t                lane_cmd;
  logic [255:0]             channel_half;
  entry_t                   l_value;
  logic                     r_valid;
  rsqrt_t                   r_value;
  logic [4:1]               gram_shift;
  logic [46:0]              gram_loading;
  logic                     factor_bank;
  logic                     lanes_active;
  entry_t [LANES-1:0]       spine_data;
  logic [48:0]              magnitude_bits;
  logic                     rsqrt_valid;
  logic signed [23:0]       rsqrt_data;
  logic                     rsqrt_out_valid;
  logic [15:0]              rsqrt_mant;
  logic [3:0]               rsqrt_k;
  logic [5:0]               lag_first;
  logic [5:0]               lag_second;
  logic                     svd_in_valid;
  logic [30:0]              svd_c00;
  logic [30:0]              svd_c11;
  logic signed [31:0]       svd_c01_re;
  logic signed [31:0]       svd_c01_im;
  logic [3:0]               svd_in_normal;
  logic [15:0]              scale;
  logic                     svd_in_ready;
  logic                     svd_valid;
  sample_t [1:0][1:0]       svd_m;
  logic signed [7:0]        svd_exponent;
  logic [1:0]               svd_zero;
  logic                     beam_bank;
  logic [1:0]               beam_full;
  logic [9:0]               beam_exponent;
  logic [1:0]               beam_release;

  sequencer u_sequencer (
    .clk                  (core_clk),
    .scan_en              (scan_en),
    .rst                  (func_rst),
    .channel_full         (channel_full),
    .channel_exponent     (channel_exponent),
    .channel_config       (channel_config),
    .channel_release      (channel_release),
    .channel_read_enable  (channel_read_enable),
    .channel_read_address (channel_read_address),
    .channel_rdata        (channel_rdata),
    .cmd                  (lane_cmd),
    .channel_half         (channel_half),
    .l_value              (l_value),
    .r_valid              (r_valid),
    .r_value              (r_value),
    .gram_shift           (gram_shift),
    .gram_loading         (gram_loading),
    .factor_bank          (factor_bank),
    .lanes_active         (lanes_active),
    .spine_data           (spine_data),
    .magnitude_bits       (magnitude_bits),
    .rsqrt_valid          (rsqrt_valid),
    .rsqrt_data           (rsqrt_data),
    .rsqrt_out_valid      (rsqrt_out_valid),
    .rsqrt_mant           (rsqrt_mant),
    .rsqrt_k              (rsqrt_k),
    .lag_first            (lag_first),
    .lag_second           (lag_second),
    .svd_in_valid         (svd_in_valid),
    .svd_in_normal        (svd_in_normal),
    .scale                (scale),
    .svd_valid            (svd_valid),
    .svd_m                (svd_m),
    .svd_exponent         (svd_exponent),
    .svd_zero             (svd_zero),
    .beam_bank            (beam_bank),
    .beam_full            (beam_full),
    .beam_exponent        (beam_exponent),
    .beam_release         (beam_release)
  );

  rsqrt u_rsqrt (
    .clk       (core_clk),
    .rst       (func_rst),
    .in_valid  (rsqrt_valid),
    .in_data   (rsqrt_data),
    .out_valid (rsqrt_out_valid),
    .out_mant  (rsqrt_mant),
    .out_k     (rsqrt_k)
  );

  // lanes, each on its own gated clock
  logic [LANES-1:0][S-1:0]        factor_ren;
  logic [LANES-1:0][S-1:0][4:0]   factor_raddr;
  logic [LANES-1:0][S-1:0][45:0]  factor_rdata;
  logic [LANES-1:0][S-1:0]        factor_wen;
  logic [LANES-1:0][S-1:0][4:0]   factor_waddr;
  logic [LANES-1:0][S-1:0][45:0]  factor_wdata;
  logic [LANES-1:0][S-1:0]        solve_ren;
  logic [LANES-1:0][S-1:0][5:0]   solve_raddr;
  logic [LANES-1:0][S-1:0][63:0]  solve_rdata;
  logic [LANES-1:0][S-1:0]        solve_wen;
  logic [LANES-1:0][S-1:0][5:0]   solve_waddr;
  logic [LANES-1:0][S-1:0][63:0]  solve_wdata;
  logic [LANES-1:0][S-1:0][1:0]   solve_whalf;
  logic [LANES-1:0][S-1:0]        lane_beam_we;
  logic [LANES-1:0][7:0]          lane_beam_addr;
  logic [LANES-1:0][63:0]         lane_beam_wdata;
  logic [LANES-1:0][48:0]         lane_bits;
  logic [LANES-1:0]               lane_sum_valid;
  logic [LANES-1:0][ACC_PART-1:0] sum_c00;
  logic [LANES-1:0][ACC_PART-1:0] sum_c11;
  logic [LANES-1:0][ACC_PART-1:0] sum_c01_re;
  logic [LANES-1:0][ACC_PART-1:0] sum_c01_im;
  logic [LANES-1:0]               lane_diagonal_read;
  logic [LANES-1:0]               lane_scaled_write;
  logic                           lane_enable;

  // open for reset in function mode, closed in the memory test
  assign lane_enable = lanes_active | (func_rst & !mbist_mode);

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic lane_clk;

    clock_gate u_gate (
      .clk     (core_clk),
      .en      (lane_enable),
      .test_en (scan_en),
      .gclk    (lane_clk)
    );

    mac_lane #(
      .LANE (lane)
    ) u_lane (
      .clk            (lane_clk),
      .scan_en        (scan_en),
      .rst            (func_rst),
      .cmd            (lane_cmd),
      .channel_half   (channel_half),
      .l_value        (l_value),
      .r_valid        (r_valid),
      .r_value        (r_value),
      .gram_shift     (gram_shift),
      .gram_loading   (gram_loading),
      .factor_ren     (factor_ren[lane]),
      .factor_raddr   (factor_raddr[lane]),
      .factor_rdata   (factor_rdata[lane]),
      .factor_wen     (factor_wen[lane]),
      .factor_waddr   (factor_waddr[lane]),
      .factor_wdata   (factor_wdata[lane]),
      .solve_ren      (solve_ren[lane]),
      .solve_raddr    (solve_raddr[lane]),
      .solve_rdata    (solve_rdata[lane]),
      .solve_wen      (solve_wen[lane]),
      .solve_waddr    (solve_waddr[lane]),
      .solve_wdata    (solve_wdata[lane]),
      .solve_whalf    (solve_whalf[lane]),
      .beam_we        (lane_beam_we[lane]),
      .beam_addr      (lane_beam_addr[lane]),
      .beam_wdata     (lane_beam_wdata[lane]),
      .spine_data     (spine_data[lane]),
      .magnitude_bits (lane_bits[lane]),
      .diagonal_read  (lane_diagonal_read[lane]),
      .scaled_write   (lane_scaled_write[lane]),
      .sum_valid      (lane_sum_valid[lane]),
      .sum_c00        (sum_c00[lane]),
      .sum_c11        (sum_c11[lane]),
      .sum_c01_re     (sum_c01_re[lane]),
      .sum_c01_im     (sum_c01_im[lane])
    );
  end

  lane_reduce u_reduce (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .rst            (func_rst),
    .sum_valid      (lane_sum_valid[0]),
    .sum_c00        (sum_c00),
    .sum_c11        (sum_c11),
    .sum_c01_re     (sum_c01_re),
    .sum_c01_im     (sum_c01_im),
    .lane_bits      (lane_bits),
    .lag_first      (lag_first),
    .lag_second     (lag_second),
    .magnitude_bits (magnitude_bits),
    .out_valid      (svd_in_valid),
    .c00            (svd_c00),
    .c11            (svd_c11),
    .c01_re         (svd_c01_re),
    .c01_im         (svd_c01_im),
    .normal         (svd_in_normal)
  );

  svd2x2 u_svd (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .rst       (func_rst),
    .in_valid  (svd_in_valid),
    .in_ready  (svd_in_ready),
    .c00       (svd_c00),
    .c11       (svd_c11),
    .c01_re    (svd_c01_re),
    .c01_im    (svd_c01_im),
    .scale     (scale),
    .out_valid (svd_valid),
    .m         (svd_m),
    .exponent  (svd_exponent),
    .zero      (svd_zero)
  );

  // gram and factor banks: the lanes own both, the sequencer picks the bank of the matrix
  // the MBIST factor sub-turn of each register file takes one from every quarter of the spine's
  // two rows, north and south in turn (Floorplan in the plan), to spread the test's current
  logic [1:0][7:0][45:0] factor_bank_rdata;
  sram_factor u_factor_0_0 (
    .clk        (core_clk),
    .bist_rst   (bist_rst),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .ren        (factor_ren[0 % LANES][0 / LANES] & (factor_bank == 1'b0)),
    .raddr      (factor_raddr[0 % LANES][0 / LANES]),
    .rdata      (factor_bank_rdata[0][0]),
    .wen        (factor_wen[0 % LANES][0 / LANES] & (factor_bank == 1'b0)),
    .waddr      (factor_waddr[0 % LANES][0 / LANES]),
    .wdata      (factor_wdata[0 % LANES][0 / LANES]),
    .bist_sel   (factor_bist_sel[0]),
    .bist_write (factor_bist_write),
    .bist_addr  (factor_bist_addr),
    .bist_bit   (factor_bist_bit),
    .bist_fail  (factor_fail[0])
  );
  sram_factor u_factor_0_1 (
    .clk        (core_clk),
    .bist_rst   (bist_rst),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .ren        (factor_ren[1 % LANES][1 / LANES] & (factor_bank == 1'b0)),
    .raddr      (factor_raddr[1 % LANES][1 / LANES]),
    .rdata      (factor_bank_rdata[0][1]),
    .wen        (factor_wen[1 % LANES][1 / LANES] & (factor_bank == 1'b0)),
    .waddr      (factor_waddr[1 % LANES][1 / LANES]),
    .wdata      (factor_wdata[1 % LANES][1 / LANES]),
    .bist_sel   (factor_bist_sel[2]),
    .bist_write (factor_bist_write),
    .bist_addr  (factor_bist_addr),
    .bist_bit   (factor_bist_bit),
    .bist_fail  (factor_fail[1])
  );
  sram_factor u_factor_0_2 (
    .clk        (core_clk),
    .bist_rst   (bist_rst),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .ren        (factor_ren[2 % LANES][2 / LANES] & (factor_bank == 1'b0)),
    .raddr      (factor_raddr[2 % LANES][2 / LANES]),
    .rdata      (factor_bank_rdata[0][2]),
    .wen        (factor_wen[2 % LANES][2 / LANES] & (factor_bank == 1'b0)),
    .waddr      (factor_waddr[2 % LANES][2 / LANES]),
    .wdata      (factor_wdata[2 % LANES][2 / LANES]),
    .bist_sel   (factor_bist_sel[0]),
    .bist_write (factor_bist_write),
    .bist_addr  (factor_bist_addr),
    .bist_bit   (factor_bist_bit),
    .bist_fail  (factor_fail[2])
  );
  sram_factor u_factor_0_3 (
    .clk        (core_clk),
    .bist_rst   (bist_rst),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .ren        (factor_ren[3 % LANES][3 / LANES] & (factor_bank == 1'b0)),
    .raddr      (factor_raddr[3 % LANES][3 / LANES]),
    .rdata      (factor_bank_rdata[0][3]),
    .wen        (factor_wen[3 % LANES][3 / LANES] & (factor_bank == 1'b0)),
    .waddr      (factor_waddr[3 % LANES][3 / LANES]),
    .wdata      (factor_wdata[3 % LANES][3 / LANES]),
    .bist_sel   (factor_bist_sel[2]),
    .bist_write (factor_bist_write),
    .bist_addr  (factor_bist_addr),
    .bist_bit   (factor_bist_bit),
    .bist_fail  (factor_fail[3])
  );
  sram_factor u_factor_0_4 (
    .clk        (core_clk),
    .bist_rst   (bist_rst),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .ren        (factor_ren[4 % LANES][4 / LANES] & (factor_bank == 1'b0)),
    .raddr      (factor_raddr[4 % LANES][4 / LANES]),
    .rdata      (factor_bank_rdata[0][4]),
    .wen        (factor_wen[4 % LANES][4 / LANES] & (factor_bank == 1'b0)),
    .waddr      (factor_waddr[4 % LANES][4 / LANES]),
    .wdata      (factor_wdata[4 % LANES][4 / LANES]),
    .bist_sel   (factor_bist_sel[2]),
    .bist_write (factor_bist_write),
    .bist_addr  (factor_bist_addr),
    .bist_bit   (factor_bist_bit),
    .bist_fail  (factor_fail[4])
  );
  sram_factor u_factor_0_5 (
    .clk        (core_clk),
    .bist_rst   (bist_rst),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .ren        (factor_ren[5 % LANES][5 / LANES] & (factor_bank == 1'b0)),
    .raddr      (factor_raddr[5 % LANES][5 / LANES]),
    .rdata      (factor_bank_rdata[0][5]),
    .wen        (factor_wen[5 % LANES][5 / LANES] & (factor_bank == 1'b0)),
    .waddr      (factor_waddr[5 % LANES][5 / LANES]),
    .wdata      (factor_wdata[5 % LANES][5 / LANES]),
    .bist_sel   (factor_bist_sel[0]),
    .bist_write (factor_bist_write),
    .bist_addr  (factor_bist_addr),
    .bist_bit   (factor_bist_bit),
    .bist_fail  (factor_fail[5])
  );
  sram_factor u_factor_0_6 (
    .clk        (core_clk),
    .bist_rst   (bist_rst),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .ren        (factor_ren[6 % LANES][6 / LANES] & (factor_bank == 1'b0)),
    .raddr      (factor_raddr[6 % LANES][6 / LANES]),
    .rdata      (factor_bank_rdata[0][6]),
    .wen        (factor_wen[6 % LANES][6 / LANES] & (factor_bank == 1'b0)),
    .waddr      (factor_waddr[6 % LANES][6 / LANES]),
    .wdata      (factor_wdata[6 % LANES][6 / LANES]),
    .bist_sel   (factor_bist_sel[2]),
    .bist_write (factor_bist_write),
    .bist_addr  (factor_bist_addr),
    .bist_bit   (factor_bist_bit),
    .bist_fail  (factor_fail[6])
  );
  sram_factor u_factor_0_7 (
    .clk        (core_clk),
    .bist_rst   (bist_rst),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .ren        (factor_ren[7 % LANES][7 / LANES] & (factor_bank == 1'b0)),
    .raddr      (factor_raddr[7 % LANES][7 / LANES]),
    .rdata      (factor_bank_rdata[0][7]),
    .wen        (factor_wen[7 % LANES][7 / LANES] & (factor_bank == 1'b0)),
    .waddr      (factor_waddr[7 % LANES][7 / LANES]),
    .wdata      (factor_wdata[7 % LANES][7 / LANES]),
    .bist_sel   (factor_bist_sel[0]),
    .bist_write (factor_bist_write),
    .bist_addr  (factor_bist_addr),
    .bist_bit   (factor_bist_bit),
    .bist_fail  (factor_fail[7])
  );
  sram_factor u_factor_1_0 (
    .clk        (core_clk),
    .bist_rst   (bist_rst),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .ren        (factor_ren[0 % LANES][0 / LANES] & (factor_bank == 1'b1)),
    .raddr      (factor_raddr[0 % LANES][0 / LANES]),
    .rdata      (factor_bank_rdata[1][0]),
    .wen        (factor_wen[0 % LANES][0 / LANES] & (factor_bank == 1'b1)),
    .waddr      (factor_waddr[0 % LANES][0 / LANES]),
    .wdata      (factor_wdata[0 % LANES][0 / LANES]),
    .bist_sel   (factor_bist_sel[3]),
    .bist_write (factor_bist_write),
    .bist_addr  (factor_bist_addr),
    .bist_bit   (factor_bist_bit),
    .bist_fail  (factor_fail[8])
  );
  sram_factor u_factor_1_1 (
    .clk        (core_clk),
    .bist_rst   (bist_rst),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .ren        (factor_ren[1 % LANES][1 / LANES] & (factor_bank == 1'b1)),
    .raddr      (factor_raddr[1 % LANES][1 / LANES]),
    .rdata      (factor_bank_rdata[1][1]),
    .wen        (factor_wen[1 % LANES][1 / LANES] & (factor_bank == 1'b1)),
    .waddr      (factor_waddr[1 % LANES][1 / LANES]),
    .wdata      (factor_wdata[1 % LANES][1 / LANES]),
    .bist_sel   (factor_bist_sel[1]),
    .bist_write (factor_bist_write),
    .bist_addr  (factor_bist_addr),
    .bist_bit   (factor_bist_bit),
    .bist_fail  (factor_fail[9])
  );
  sram_factor u_factor_1_2 (
    .clk        (core_clk),
    .bist_rst   (bist_rst),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .ren        (factor_ren[2 % LANES][2 / LANES] & (factor_bank == 1'b1)),
    .raddr      (factor_raddr[2 % LANES][2 / LANES]),
    .rdata      (factor_bank_rdata[1][2]),
    .wen        (factor_wen[2 % LANES][2 / LANES] & (factor_bank == 1'b1)),
    .waddr      (factor_waddr[2 % LANES][2 / LANES]),
    .wdata      (factor_wdata[2 % LANES][2 / LANES]),
    .bist_sel   (factor_bist_sel[3]),
    .bist_write (factor_bist_write),
    .bist_addr  (factor_bist_addr),
    .bist_bit   (factor_bist_bit),
    .bist_fail  (factor_fail[10])
  );
  sram_factor u_factor_1_3 (
    .clk        (core_clk),
    .bist_rst   (bist_rst),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .ren        (factor_ren[3 % LANES][3 / LANES] & (factor_bank == 1'b1)),
    .raddr      (factor_raddr[3 % LANES][3 / LANES]),
    .rdata      (factor_bank_rdata[1][3]),
    .wen        (factor_wen[3 % LANES][3 / LANES] & (factor_bank == 1'b1)),
    .waddr      (factor_waddr[3 % LANES][3 / LANES]),
    .wdata      (factor_wdata[3 % LANES][3 / LANES]),
    .bist_sel   (factor_bist_sel[1]),
    .bist_write (factor_bist_write),
    .bist_addr  (factor_bist_addr),
    .bist_bit   (factor_bist_bit),
    .bist_fail  (factor_fail[11])
  );
  sram_factor u_factor_1_4 (
    .clk        (core_clk),
    .bist_rst   (bist_rst),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .ren        (factor_ren[4 % LANES][4 / LANES] & (factor_bank == 1'b1)),
    .raddr      (factor_raddr[4 % LANES][4 / LANES]),
    .rdata      (factor_bank_rdata[1][4]),
    .wen        (factor_wen[4 % LANES][4 / LANES] & (factor_bank == 1'b1)),
    .waddr      (factor_waddr[4 % LANES][4 / LANES]),
    .wdata      (factor_wdata[4 % LANES][4 / LANES]),
    .bist_sel   (factor_bist_sel[1]),
    .bist_write (factor_bist_write),
    .bist_addr  (factor_bist_addr),
    .bist_bit   (factor_bist_bit),
    .bist_fail  (factor_fail[12])
  );
  sram_factor u_factor_1_5 (
    .clk        (core_clk),
    .bist_rst   (bist_rst),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .ren        (factor_ren[5 % LANES][5 / LANES] & (factor_bank == 1'b1)),
    .raddr      (factor_raddr[5 % LANES][5 / LANES]),
    .rdata      (factor_bank_rdata[1][5]),
    .wen        (factor_wen[5 % LANES][5 / LANES] & (factor_bank == 1'b1)),
    .waddr      (factor_waddr[5 % LANES][5 / LANES]),
    .wdata      (factor_wdata[5 % LANES][5 / LANES]),
    .bist_sel   (factor_bist_sel[3]),
    .bist_write (factor_bist_write),
    .bist_addr  (factor_bist_addr),
    .bist_bit   (factor_bist_bit),
    .bist_fail  (factor_fail[13])
  );
  sram_factor u_factor_1_6 (
    .clk        (core_clk),
    .bist_rst   (bist_rst),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .ren        (factor_ren[6 % LANES][6 / LANES] & (factor_bank == 1'b1)),
    .raddr      (factor_raddr[6 % LANES][6 / LANES]),
    .rdata      (factor_bank_rdata[1][6]),
    .wen        (factor_wen[6 % LANES][6 / LANES] & (factor_bank == 1'b1)),
    .waddr      (factor_waddr[6 % LANES][6 / LANES]),
    .wdata      (factor_wdata[6 % LANES][6 / LANES]),
    .bist_sel   (factor_bist_sel[1]),
    .bist_write (factor_bist_write),
    .bist_addr  (factor_bist_addr),
    .bist_bit   (factor_bist_bit),
    .bist_fail  (factor_fail[14])
  );
  sram_factor u_factor_1_7 (
    .clk        (core_clk),
    .bist_rst   (bist_rst),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .ren        (factor_ren[7 % LANES][7 / LANES] & (factor_bank == 1'b1)),
    .raddr      (factor_raddr[7 % LANES][7 / LANES]),
    .rdata      (factor_bank_rdata[1][7]),
    .wen        (factor_wen[7 % LANES][7 / LANES] & (factor_bank == 1'b1)),
    .waddr      (factor_waddr[7 % LANES][7 / LANES]),
    .wdata      (factor_wdata[7 % LANES][7 / LANES]),
    .bist_sel   (factor_bist_sel[3]),
    .bist_write (factor_bist_write),
    .bist_addr  (factor_bist_addr),
    .bist_bit   (factor_bist_bit),
    .bist_fail  (factor_fail[15])
  );
  for (genvar slice = 0; slice < SLICES; slice++) begin : factor_read
    assign factor_rdata[slice % LANES][slice / LANES] = factor_bank ? factor_bank_rdata[1][slice]
                                                                    : factor_bank_rdata[0][slice];
  end

  // solve workspace, one macro a slice
  sram_solve u_solve_0 (
    .clk        (core_clk),
    .bist_rst   (bist_rst),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .ren        (solve_ren[0 % LANES][0 / LANES]),
    .raddr      (solve_raddr[0 % LANES][0 / LANES]),
    .rdata      (solve_rdata[0 % LANES][0 / LANES]),
    .wen        (solve_wen[0 % LANES][0 / LANES]),
    .waddr      (solve_waddr[0 % LANES][0 / LANES]),
    .wdata      (solve_wdata[0 % LANES][0 / LANES]),
    .whalf      (solve_whalf[0 % LANES][0 / LANES]),
    .bist_sel   (solve_bist_sel),
    .bist_write (solve_bist_write),
    .bist_addr  (solve_bist_addr),
    .bist_bit   (solve_bist_bit),
    .bist_fail  (solve_fail[0])
  );
  sram_solve u_solve_1 (
    .clk        (core_clk),
    .bist_rst   (bist_rst),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .ren        (solve_ren[1 % LANES][1 / LANES]),
    .raddr      (solve_raddr[1 % LANES][1 / LANES]),
    .rdata      (solve_rdata[1 % LANES][1 / LANES]),
    .wen        (solve_wen[1 % LANES][1 / LANES]),
    .waddr      (solve_waddr[1 % LANES][1 / LANES]),
    .wdata      (solve_wdata[1 % LANES][1 / LANES]),
    .whalf      (solve_whalf[1 % LANES][1 / LANES]),
    .bist_sel   (solve_bist_sel),
    .bist_write (solve_bist_write),
    .bist_addr  (solve_bist_addr),
    .bist_bit   (solve_bist_bit),
    .bist_fail  (solve_fail[1])
  );
  sram_solve u_solve_2 (
    .clk        (core_clk),
    .bist_rst   (bist_rst),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .ren        (solve_ren[2 % LANES][2 / LANES]),
    .raddr      (solve_raddr[2 % LANES][2 / LANES]),
    .rdata      (solve_rdata[2 % LANES][2 / LANES]),
    .wen        (solve_wen[2 % LANES][2 / LANES]),
    .waddr      (solve_waddr[2 % LANES][2 / LANES]),
    .wdata      (solve_wdata[2 % LANES][2 / LANES]),
    .whalf      (solve_whalf[2 % LANES][2 / LANES]),
    .bist_sel   (solve_bist_sel),
    .bist_write (solve_bist_write),
    .bist_addr  (solve_bist_addr),
    .bist_bit   (solve_bist_bit),
    .bist_fail  (solve_fail[2])
  );
  sram_solve u_solve_3 (
    .clk        (core_clk),
    .bist_rst   (bist_rst),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .ren        (solve_ren[3 % LANES][3 / LANES]),
    .raddr      (solve_raddr[3 % LANES][3 / LANES]),
    .rdata      (solve_rdata[3 % LANES][3 / LANES]),
    .wen        (solve_wen[3 % LANES][3 / LANES]),
    .waddr      (solve_waddr[3 % LANES][3 / LANES]),
    .wdata      (solve_wdata[3 % LANES][3 / LANES]),
    .whalf      (solve_whalf[3 % LANES][3 / LANES]),
    .bist_sel   (solve_bist_sel),
    .bist_write (solve_bist_write),
    .bist_addr  (solve_bist_addr),
    .bist_bit   (solve_bist_bit),
    .bist_fail  (solve_fail[3])
  );
  sram_solve u_solve_4 (
    .clk        (core_clk),
    .bist_rst   (bist_rst),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .ren        (solve_ren[4 % LANES][4 / LANES]),
    .raddr      (solve_raddr[4 % LANES][4 / LANES]),
    .rdata      (solve_rdata[4 % LANES][4 / LANES]),
    .wen        (solve_wen[4 % LANES][4 / LANES]),
    .waddr      (solve_waddr[4 % LANES][4 / LANES]),
    .wdata      (solve_wdata[4 % LANES][4 / LANES]),
    .whalf      (solve_whalf[4 % LANES][4 / LANES]),
    .bist_sel   (solve_bist_sel),
    .bist_write (solve_bist_write),
    .bist_addr  (solve_bist_addr),
    .bist_bit   (solve_bist_bit),
    .bist_fail  (solve_fail[4])
  );
  sram_solve u_solve_5 (
    .clk        (core_clk),
    .bist_rst   (bist_rst),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .ren        (solve_ren[5 % LANES][5 / LANES]),
    .raddr      (solve_raddr[5 % LANES][5 / LANES]),
    .rdata      (solve_rdata[5 % LANES][5 / LANES]),
    .wen        (solve_wen[5 % LANES][5 / LANES]),
    .waddr      (solve_waddr[5 % LANES][5 / LANES]),
    .wdata      (solve_wdata[5 % LANES][5 / LANES]),
    .whalf      (solve_whalf[5 % LANES][5 / LANES]),
    .bist_sel   (solve_bist_sel),
    .bist_write (solve_bist_write),
    .bist_addr  (solve_bist_addr),
    .bist_bit   (solve_bist_bit),
    .bist_fail  (solve_fail[5])
  );
  sram_solve u_solve_6 (
    .clk        (core_clk),
    .bist_rst   (bist_rst),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .ren        (solve_ren[6 % LANES][6 / LANES]),
    .raddr      (solve_raddr[6 % LANES][6 / LANES]),
    .rdata      (solve_rdata[6 % LANES][6 / LANES]),
    .wen        (solve_wen[6 % LANES][6 / LANES]),
    .waddr      (solve_waddr[6 % LANES][6 / LANES]),
    .wdata      (solve_wdata[6 % LANES][6 / LANES]),
    .whalf      (solve_whalf[6 % LANES][6 / LANES]),
    .bist_sel   (solve_bist_sel),
    .bist_write (solve_bist_write),
    .bist_addr  (solve_bist_addr),
    .bist_bit   (solve_bist_bit),
    .bist_fail  (solve_fail[6])
  );
  sram_solve u_solve_7 (
    .clk        (core_clk),
    .bist_rst   (bist_rst),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .ren        (solve_ren[7 % LANES][7 / LANES]),
    .raddr      (solve_raddr[7 % LANES][7 / LANES]),
    .rdata      (solve_rdata[7 % LANES][7 / LANES]),
    .wen        (solve_wen[7 % LANES][7 / LANES]),
    .waddr      (solve_waddr[7 % LANES][7 / LANES]),
    .wdata      (solve_wdata[7 % LANES][7 / LANES]),
    .whalf      (solve_whalf[7 % LANES][7 / LANES]),
    .bist_sel   (solve_bist_sel),
    .bist_write (solve_bist_write),
    .bist_addr  (solve_bist_addr),
    .bist_bit   (solve_bist_bit),
    .bist_fail  (solve_fail[7])
  );
  // beam banks: the lanes write through the staging registers, the packer reads
  logic [3:0]        beam_write_enable;
  logic [15:0]       beam_write_address;
  logic [127:0]      beam_write_data;
  logic [3:0]        beam_ce;
  logic [3:0]        beam_we;
  logic [31:0]       beam_address;
  logic [3:0][63:0]  beam_rdata;

  beam_staging u_beam_staging (
    .clk           (core_clk),
    .rst           (func_rst),
    .bist_mode     (bist_mode),
    .bist_bit      (beam_bist_bit),
    .bank          (beam_bank),
    .lane_we       (lane_beam_we),
    .lane_addr     (lane_beam_addr),
    .lane_wdata    (lane_beam_wdata),
    .write_enable  (beam_write_enable),
    .write_address (beam_write_address),
    .write_data    (beam_write_data)
  );

  packer u_packer (
    .clk                (core_clk),
    .scan_en            (scan_en),
    .rst                (func_rst),
    .rst_early          (func_rst_early),
    .beam_full          (beam_full),
    .beam_exponent      (beam_exponent),
    .beam_release       (beam_release),
    .beam_write_enable  (beam_write_enable),
    .beam_write_address (beam_write_address),
    .beam_ce            (beam_ce),
    .beam_we            (beam_we),
    .beam_address       (beam_address),
    .beam_rdata         (beam_rdata),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tlast       (m_axis_tlast),
    .m_axis_tuser       (m_axis_tuser),
    .m_axis_tready      (m_axis_tready)
  );
  sram_beam u_beam_0_0 (
    .clk        (core_clk),
    .bist_rst   (bist_rst),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .ce         (beam_ce[0]),
    .we         (beam_we[0]),
    .addr       (beam_address[7:0]),
    .wdata      (beam_write_data[63:0]),
    .rdata      (beam_rdata[0]),
    .bist_sel   (beam_bist_sel),
    .bist_write (beam_bist_write),
    .bist_addr  (beam_bist_addr),
    .bist_bit   (beam_bist_bit),
    .bist_fail  (beam_fail[0])
  );
  sram_beam u_beam_0_1 (
    .clk        (core_clk),
    .bist_rst   (bist_rst),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .ce         (beam_ce[1]),
    .we         (beam_we[1]),
    .addr       (beam_address[15:8]),
    .wdata      (beam_write_data[127:64]),
    .rdata      (beam_rdata[1]),
    .bist_sel   (beam_bist_sel),
    .bist_write (beam_bist_write),
    .bist_addr  (beam_bist_addr),
    .bist_bit   (beam_bist_bit),
    .bist_fail  (beam_fail[1])
  );
  sram_beam u_beam_1_0 (
    .clk        (core_clk),
    .bist_rst   (bist_rst),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .ce         (beam_ce[2]),
    .we         (beam_we[2]),
    .addr       (beam_address[23:16]),
    .wdata      (beam_write_data[63:0]),
    .rdata      (beam_rdata[2]),
    .bist_sel   (beam_bist_sel),
    .bist_write (beam_bist_write),
    .bist_addr  (beam_bist_addr),
    .bist_bit   (beam_bist_bit),
    .bist_fail  (beam_fail[2])
  );
  sram_beam u_beam_1_1 (
    .clk        (core_clk),
    .bist_rst   (bist_rst),
    .bist_mode  (bist_mode),
    .scan_en    (scan_en),
    .ce         (beam_ce[3]),
    .we         (beam_we[3]),
    .addr       (beam_address[31:24]),
    .wdata      (beam_write_data[127:64]),
    .rdata      (beam_rdata[3]),
    .bist_sel   (beam_bist_sel),
    .bist_write (beam_bist_write),
    .bist_addr  (beam_bist_addr),
    .bist_bit   (beam_bist_bit),
    .bist_fail  (beam_fail[3])
  );
  // factorization loop: diagonal read at its macro to the last scaled write at its macro
  logic [4:0] loop_cycles;

  always_ff @(posedge core_clk) begin
    if (func_rst) begin
      loop_cycles <= '1;
    end else if (|lane_diagonal_read) begin
      loop_cycles <= '0;
    end else if (loop_cycles != '1) begin
      loop_cycles <= loop_cycles + 5'd1;
    end
  end

  // users reach svd2x2 no faster than it takes them
  // rst_n keeps both checks quiet until the first reset has passed the synchronizer
  always_ff @(posedge core_clk) begin
    if (rst_n && !func_rst && svd_in_valid) begin
      svd_pace : assert (svd_in_ready);
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst_n && !func_rst && (|lane_scaled_write)) begin
      loop_budget : assert (int'(loop_cycles) + 2 <= FACTOR_LOOP);
    end
  end

endmodule
