module mbist_top (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        mbist_mode,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic [35:0] mbist_fail,
  output logic        bist_mode,
  input  logic [7:0]  channel_fail,
  input  logic [15:0] factor_fail,
  input  logic [7:0]  solve_fail,
  input  logic [3:0]  beam_fail,
  output logic        channel_bist_sel,
  output logic        channel_bist_write,
  output logic [6:0]  channel_bist_addr,
  output logic        channel_bist_bit,
  output logic [3:0]  factor_bist_sel,
  output logic        factor_bist_write,
  output logic [4:0]  factor_bist_addr,
  output logic        factor_bist_bit,
  output logic        solve_bist_sel,
  output logic        solve_bist_write,
  output logic [5:0]  solve_bist_addr,
  output logic        solve_bist_bit,
  output logic        beam_bist_sel,
  output logic        beam_bist_write,
  output logic [7:0]  beam_bist_addr,
  output logic        beam_bist_bit
);

  typedef enum logic [2:0] {
    IDLE,
    CHANNEL,
    FACTOR,
    SOLVE,
    BEAM,
    FINISHED
  } state_t;

  state_t      state;
  logic        start_sample;
  logic [35:0] fail_sample_n;
  logic [35:0] mbist_fail_n;
  logic        channel_clk;
  logic        factor_clk;
  logic        solve_clk;
  logic        beam_clk;
  logic        result_clk;
  logic        channel_done;
  logic        factor_done;
  logic        solve_done;
  logic        beam_done;
  logic [1:0]  factor_part;
  logic        factor_last_part;
  logic        factor_restart;
  logic        factor_group_sel;

  // test-controller inputs
  // mbist_mode only changes in reset, so its register needs no reset of its own
  always_ff @(posedge clk) begin
    bist_mode <= mbist_mode;
  end

  // the sample reads low in reset, and IDLE is left only once a reset, so a high sample there
  // is always the rising edge that starts the test
  always_ff @(posedge clk) begin
    if (rst) begin
      start_sample <= 1'b0;
    end else begin
      start_sample <= mbist_start;
    end
  end

  // group sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (bist_mode && start_sample) begin
            state <= CHANNEL;
          end
        end
        CHANNEL: begin
          if (channel_done) begin
            state <= FACTOR;
          end
        end
        FACTOR: begin
          if (factor_done && factor_last_part) begin
            state <= SOLVE;
          end
        end
        SOLVE: begin
          if (solve_done) begin
            state <= BEAM;
          end
        end
        BEAM: begin
          if (beam_done) begin
            state <= FINISHED;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // factor sub-turns
  // the factor group marches over a quarter of its register files at a time, so the strip of
  // them along the spine carries a quarter of the group's current; the group starts again for
  // each quarter as another group would after its turn
  assign factor_last_part = factor_part == 2'd3;
  assign factor_restart = (state == FACTOR) && factor_done && !factor_last_part;

  always_ff @(posedge clk) begin
    if (rst) begin
      factor_part <= 2'd0;
    end else if (factor_restart) begin
      factor_part <= factor_part + 2'd1;
    end
  end

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      factor_bist_sel[part] = factor_group_sel && (factor_part == 2'(part));
    end
  end

  // results
  // The sample is held inverted, which saves an inverter a bit behind the collars' flags. It needs
  // no reset, because it is read only at the end of a test, long after its first load.
  always_ff @(posedge clk) begin
    fail_sample_n <= ~{beam_fail, solve_fail, factor_fail, channel_fail};
  end

  clock_gate u_result_clock_gate (
    .clk     (clk),
    .en      (rst | ((state == BEAM) & beam_done)),
    .test_en (scan_en),
    .gclk    (result_clk)
  );

  // the flags are held inverted too, so that the flip-flops' inverted outputs drive the pins
  always_ff @(posedge result_clk) begin
    if (rst) begin
      mbist_fail_n <= '1;
      mbist_done <= 1'b0;
    end else begin
      mbist_fail_n <= fail_sample_n;
      mbist_done <= 1'b1;
    end
  end

  assign mbist_fail = ~mbist_fail_n;

  // controllers, each clocked only in reset and during its own turn
  clock_gate u_channel_clock_gate (
    .clk     (clk),
    .en      (rst | (state == CHANNEL)),
    .test_en (scan_en),
    .gclk    (channel_clk)
  );

  mbist_group #(
    .ADDR_WIDTH (7)
  ) u_channel_group (
    .clk        (channel_clk),
    .rst        (rst),
    .run        (state == CHANNEL),
    .done       (channel_done),
    .bist_sel   (channel_bist_sel),
    .bist_write (channel_bist_write),
    .bist_addr  (channel_bist_addr),
    .bist_bit   (channel_bist_bit)
  );

  clock_gate u_factor_clock_gate (
    .clk     (clk),
    .en      (rst | (state == FACTOR)),
    .test_en (scan_en),
    .gclk    (factor_clk)
  );

  mbist_group #(
    .ADDR_WIDTH (5)
  ) u_factor_group (
    .clk        (factor_clk),
    .rst        (rst | factor_restart),
    .run        (state == FACTOR),
    .done       (factor_done),
    .bist_sel   (factor_group_sel),
    .bist_write (factor_bist_write),
    .bist_addr  (factor_bist_addr),
    .bist_bit   (factor_bist_bit)
  );

  clock_gate u_solve_clock_gate (
    .clk     (clk),
    .en      (rst | (state == SOLVE)),
    .test_en (scan_en),
    .gclk    (solve_clk)
  );

  mbist_group #(
    .ADDR_WIDTH (6)
  ) u_solve_group (
    .clk        (solve_clk),
    .rst        (rst),
    .run        (state == SOLVE),
    .done       (solve_done),
    .bist_sel   (solve_bist_sel),
    .bist_write (solve_bist_write),
    .bist_addr  (solve_bist_addr),
    .bist_bit   (solve_bist_bit)
  );

  clock_gate u_beam_clock_gate (
    .clk     (clk),
    .en      (rst | (state == BEAM)),
    .test_en (scan_en),
    .gclk    (beam_clk)
  );

  mbist_group #(
    .ADDR_WIDTH (8)
  ) u_beam_group (
    .clk        (beam_clk),
    .rst        (rst),
    .run        (state == BEAM),
    .done       (beam_done),
    .bist_sel   (beam_bist_sel),
    .bist_write (beam_bist_write),
    .bist_addr  (beam_bist_addr),
    .bist_bit   (beam_bist_bit)
  );

endmodule
