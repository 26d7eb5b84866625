`timescale 1ns/1ps

module precoder_tb;

  localparam int BEATS = 512;
  localparam int MACROS = 36;
  localparam int RESET_ACTS = 5;
  localparam int FIRST_ACCESS_LIMIT = 8;
  localparam int DROP_PULSE_LIMIT = 4;
  localparam int MBIST_LIMIT = 20000;
  localparam int MBIST_TURNS = 7;
  localparam int FACTOR_FILES = 16;
  localparam int FACTOR_PARTS = 4;
  localparam int ERROR_LIMIT = 20;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic [7:0] s_axis_tuser = '0;
  logic s_axis_tready;
  logic frame_error;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready = 1'b1;
  logic [7:0] m_axis_tuser;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic mbist_mode = 1'b0;
  logic mbist_start = 1'b0;
  logic mbist_done;
  logic [MACROS-1:0] mbist_fail;
  logic [2:0] controls_last = 3'b000;
  int controls_age = 7;

  precoder dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tready(s_axis_tready),
    .frame_error(frame_error),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .m_axis_tuser(m_axis_tuser),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_mode(mbist_mode),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // run settings
  string test_name = "workload";
  string case_name;
  real period_ns = 0.6897;
  int lanes = precoder_pkg::LANES;
  int lanes_given = 0;
  int seed = 1;
  int watchdog_cycles = 0;
  int fault_macro = 13;
  bit fault_named = 1'b0;
  string fault_instance = "";
  int fault_word = 5;
  int fault_bit = 9;
  int fault_value = 1;

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // vectors
  bit [72:0] in_beats[$];
  int in_idle[$];
  bit [72:0] out_beats[$];
  int meta[string];
  int drop_beats[$];
  int in_limit;
  int out_limit;

  // driver, monitor and sequence state
  int cycle = 0;
  int errors = 0;
  int in_index = 0;
  int out_index = 0;
  int in_stop = 0;
  bit feed_on = 1'b0;
  bit rst_target = 1'b0;
  bit mbist_mode_target = 1'b0;
  bit mbist_start_target = 1'b0;
  bit test_mode_target = 1'b0;
  int in_gap_percent = 0;
  int out_block_percent = 0;
  int stall_at = -1;
  int stall_cycles = 0;
  bit check_rate = 1'b0;
  bit check_back_to_back = 1'b1;
  int stray_start = -1;

  int rst_low_count = 0;
  bit reset_seen = 1'b0;
  bit quiet = 1'b0;
  bit settled = 1'b0;
  int release_cycle = -1;
  int first_accept_cycle = -1;

  int in_packet_beats = 0;
  bit in_packet_config = 1'b0;
  bit in_packet_configured = 1'b0;
  bit [63:0] in_packet_map = '0;
  bit config_valid = 1'b0;
  int drops_expected = 0;
  int drops_seen = 0;
  int drop_due[$];
  int channels_accepted = 0;

  int out_packet_beats = 0;
  bit [7:0] out_packet_user = '0;
  int out_last_cycle = 0;
  bit out_last_tlast = 1'b0;
  int out_starts[$];
  bit hold_pending = 1'b0;
  bit [72:0] hold_beat = '0;

  bit mbist_started = 1'b0;
  int mbist_start_cycle = -1;
  int mbist_done_cycle = -1;
  realtime mbist_start_ns = 0;
  realtime mbist_done_ns = 0;
  bit [MACROS-1:0] mbist_fail_held = '0;

  // random source independent of the simulator's own generator
  bit [31:0] random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned percent_draw();
    return next_random() % 100;
  endfunction

  // reporting
  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("BENCH FAIL %s (cycle %0d)", message, cycle);
    if (errors == ERROR_LIMIT)
      finish_bench();
  endtask

  task automatic finish_bench();
    $display("test %s ended after %0d cycles", test_name, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
      $fatal(1, "BENCH FAIL");
    end
  endtask

  function automatic bit is_permutation(input bit [63:0] map);
    bit [15:0] seen;
    seen = '0;
    for (int i = 0; i < 16; i++)
      seen[map[4*i +: 4]] = 1'b1;
    return &seen;
  endfunction

  function automatic string macro_name(input int bit_index);
    if (bit_index < 8)
      return $sformatf("channel bank %0d macro %0d", bit_index / 4, bit_index % 4);
    if (bit_index < 24)
      return $sformatf("factor bank %0d slice %0d", (bit_index - 8) / 8, (bit_index - 8) % 8);
    if (bit_index < 32)
      return $sformatf("solve slice %0d", bit_index - 24);
    return $sformatf("beam bank %0d macro %0d", (bit_index - 32) / 2, (bit_index - 32) % 2);
  endfunction

  function automatic int target_cycles();
    return 600 + 35200 / lanes;
  endfunction

  // vector loading
  task automatic parse_numbers(input string text, ref int numbers[$]);
    string word;
    word = "";
    for (int i = 0; i <= text.len(); i++) begin
      if (i < text.len() && text[i] >= "0" && text[i] <= "9") begin
        word = {word, text.substr(i, i)};
      end else if (word.len() > 0) begin
        numbers.push_back(word.atoi());
        word = "";
      end
    end
  endtask

  task automatic load_case(input string name, input int max_matrices);
    string path;
    string line;
    string key;
    int fd;
    int value;
    int idle;
    int fields;
    int channels;
    bit [7:0] user;
    bit last;
    bit [63:0] data;
    bit packet_open;
    bit packet_config;

    in_beats.delete();
    in_idle.delete();
    out_beats.delete();
    meta.delete();
    drop_beats.delete();
    idle = 0;

    path = {"tests/cases/", name, "/in.hex"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      finish_bench();
    end
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      if (line.substr(0, 3) == "IDLE") begin
        fields = $sscanf(line, "IDLE %d", value);
        if (fields != 1)
          fail({"bad line in ", path, ": ", line});
        idle += value;
        continue;
      end
      fields = $sscanf(line, "%h %h %h", user, last, data);
      if (fields != 3) begin
        fail({"bad line in ", path, ": ", line});
        continue;
      end
      in_beats.push_back({user, last, data});
      in_idle.push_back(idle);
      idle = 0;
    end
    $fclose(fd);

    path = {"tests/cases/", name, "/out.hex"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      finish_bench();
    end
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      fields = $sscanf(line, "%h %h %h", user, last, data);
      if (fields != 3) begin
        fail({"bad line in ", path, ": ", line});
        continue;
      end
      out_beats.push_back({user, last, data});
    end
    $fclose(fd);

    path = {"tests/cases/", name, "/meta.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      finish_bench();
    end
    while ($fgets(line, fd) > 0) begin
      key = "";
      if ($sscanf(line, "%s %d", key, value) == 2)
        meta[key] = value;
      if (key == "frame_error_beats")
        parse_numbers(line.substr(key.len(), line.len() - 1), drop_beats);
    end
    $fclose(fd);

    if (!meta.exists("matrices") || !meta.exists("frame_errors"))
      fail({path, " lacks matrices or frame_errors"});
    if (drop_beats.size() != 0 && drop_beats.size() != meta["frame_errors"])
      fail({path, " lists a number of drop beats other than frame_errors"});
    if (out_beats.size() != meta["matrices"] * BEATS)
      fail($sformatf("%s has %0d output beats for %0d matrices", name, out_beats.size(), meta["matrices"]));

    // a limited run stops after the given number of channel packets
    in_limit = in_beats.size();
    out_limit = out_beats.size();
    if (max_matrices > 0) begin
      channels = 0;
      packet_open = 1'b0;
      packet_config = 1'b0;
      for (int i = 0; i < in_beats.size(); i++) begin
        if (!packet_open)
          packet_config = in_beats[i][65];
        packet_open = !in_beats[i][64];
        if (in_beats[i][64] && !packet_config)
          channels++;
        if (in_beats[i][64] && !packet_config && channels == max_matrices) begin
          in_limit = i + 1;
          break;
        end
      end
      if (out_limit > max_matrices * BEATS)
        out_limit = max_matrices * BEATS;
    end
    in_stop = in_limit;
    $display("case %s: %0d input beats, %0d output beats, %0d matrices, %0d frame errors",
             name, in_limit, out_limit, meta["matrices"], meta["frame_errors"]);
  endtask

  // restart of both streams at reset release
  task automatic restart_streams();
    in_index = 0;
    out_index = 0;
    in_packet_beats = 0;
    config_valid = 1'b0;
    drop_due.delete();
    drops_expected = 0;
    drops_seen = 0;
    channels_accepted = 0;
    out_packet_beats = 0;
    out_starts.delete();
    hold_pending = 1'b0;
    first_accept_cycle = -1;
  endtask

  // driver: every input of the block changes at the falling edge
  int offered = -1;
  int prepared = -1;
  int idle_left = 0;
  int stall_left = 0;
  bit stall_done = 1'b0;

  always @(negedge core_clk) begin
    mbist_mode <= mbist_mode_target;
    test_mode <= test_mode_target;
    mbist_start <= mbist_start_target || (stray_start >= 0 && cycle >= stray_start && cycle < stray_start + 8);

    if (rst_target && !rst_n) begin
      restart_streams();
      offered = -1;
      prepared = -1;
      stall_done = 1'b0;
      stall_left = 0;
      release_cycle = cycle;
    end
    rst_n <= rst_target;

    if (s_axis_tvalid && offered == in_index) begin
      // the offered beat stays until it transfers
    end else if (!feed_on || release_cycle < 0 || in_index >= in_stop) begin
      s_axis_tvalid <= 1'b0;
    end else begin
      if (prepared != in_index) begin
        prepared = in_index;
        idle_left = in_idle[in_index];
      end
      if (idle_left > 0) begin
        idle_left--;
        s_axis_tvalid <= 1'b0;
      end else if (in_gap_percent > 0 && percent_draw() < in_gap_percent) begin
        s_axis_tvalid <= 1'b0;
      end else begin
        offered = in_index;
        s_axis_tvalid <= 1'b1;
        s_axis_tuser <= in_beats[in_index][72:65];
        s_axis_tlast <= in_beats[in_index][64];
        s_axis_tdata <= in_beats[in_index][63:0];
      end
    end

    if (!stall_done && stall_at >= 0 && out_index >= stall_at) begin
      stall_done = 1'b1;
      stall_left = stall_cycles;
    end
    if (stall_left > 0) begin
      stall_left--;
      m_axis_tready <= 1'b0;
    end else if (out_block_percent > 0) begin
      m_axis_tready <= percent_draw() >= out_block_percent;
    end else begin
      m_axis_tready <= 1'b1;
    end
  end

  task automatic expect_drop();
    drop_due.push_back(cycle + DROP_PULSE_LIMIT);
    if (drops_expected < drop_beats.size() && drop_beats[drops_expected] != in_index)
      fail($sformatf("packet dropped at input beat %0d, the model drops at beat %0d", in_index, drop_beats[drops_expected]));
    drops_expected++;
  endtask

  // monitor: every output is sampled at the rising edge
  always @(posedge core_clk) begin
    cycle++;

    rst_low_count = rst_n ? 0 : rst_low_count + 1;
    quiet = !rst_n && rst_low_count >= RESET_ACTS;
    settled = !rst_n && rst_low_count > RESET_ACTS;
    if (settled && !reset_seen)
      reset_seen = 1'b1;
    if (quiet) begin
      mbist_started = 1'b0;
      drop_due.delete();
    end

    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles: %0d of %0d input beats, %0d of %0d output beats",
                     cycle, in_index, in_stop, out_index, out_limit));
      finish_bench();
    end

    // The layout's constraints give the test controls seven clocks after each change, in every
    // mode that changes them (Interface, Modes).
    if ({scan_en, test_mode, mbist_mode} != controls_last) begin
      if (controls_age < 6)
        fail($sformatf("test controls changed %0d clocks after their last change", controls_age + 1));
      controls_age = 0;
    end else if (controls_age < 7) begin
      controls_age++;
    end
    controls_last = {scan_en, test_mode, mbist_mode};

    // known outputs after reset
    if (reset_seen) begin
      if ($isunknown({s_axis_tready, frame_error, m_axis_tvalid, m_axis_tlast, mbist_done}))
        fail("control output unknown");
      if ($isunknown(mbist_fail))
        fail("mbist_fail unknown");
      if ($isunknown(scan_out))
        fail("scan_out unknown");
      if (m_axis_tvalid && $isunknown({m_axis_tuser, m_axis_tdata}))
        fail("output beat unknown while m_axis_tvalid is high");
    end

    // nothing moves while in reset or in mbist mode
    if (quiet) begin
      if (s_axis_tready !== 1'b0)
        fail("s_axis_tready not low in reset");
      if (m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid not low in reset");
    end
    if (settled) begin
      if (frame_error !== 1'b0)
        fail("frame_error not low in reset");
      if (mbist_done !== 1'b0 || mbist_fail !== '0)
        fail("mbist results not cleared in reset");
    end
    if (rst_n && mbist_mode && reset_seen) begin
      if (s_axis_tready)
        fail("s_axis_tready high in mbist mode");
      if (m_axis_tvalid)
        fail("m_axis_tvalid high in mbist mode");
      if (frame_error)
        fail("frame_error high in mbist mode");
    end
    if (rst_n && reset_seen && !mbist_started && mbist_done)
      fail("mbist_done high without mbist_start");

    // mbist session
    if (rst_n && mbist_mode && mbist_start && !mbist_started) begin
      mbist_started = 1'b1;
      mbist_start_cycle = cycle;
      mbist_start_ns = $realtime;
      mbist_done_cycle = -1;
    end
    if (mbist_started && rst_n) begin
      if (mbist_done && mbist_done_cycle < 0) begin
        mbist_done_cycle = cycle;
        mbist_done_ns = $realtime;
        mbist_fail_held = mbist_fail;
      end else if (mbist_done_cycle >= 0) begin
        if (!mbist_done)
          fail("mbist_done fell before reset");
        if (mbist_fail !== mbist_fail_held)
          fail("mbist_fail changed while mbist_done is high");
      end
    end

    // transfers count only once the reset has acted
    if (s_axis_tvalid && s_axis_tready && reset_seen) begin
      if (quiet)
        fail("input beat accepted in reset");
      if (first_accept_cycle < 0)
        first_accept_cycle = cycle;
      if (in_packet_beats == 0) begin
        in_packet_config = s_axis_tuser[0];
        in_packet_configured = config_valid;
        in_packet_map = s_axis_tdata;
      end
      in_packet_beats++;
      if (s_axis_tlast) begin
        if (in_packet_config) begin
          if (in_packet_beats != 2 || !is_permutation(in_packet_map)) begin
            expect_drop();
          end else begin
            config_valid = 1'b1;
          end
        end else begin
          if (in_packet_beats != BEATS || !in_packet_configured) begin
            expect_drop();
          end else begin
            channels_accepted++;
          end
        end
        in_packet_beats = 0;
      end
      in_index++;
    end else if (rst_n && in_packet_beats > 0 && !s_axis_tready) begin
      fail($sformatf("s_axis_tready low inside a packet at beat %0d", in_packet_beats));
    end

    // dropped packets
    if (frame_error && rst_n && reset_seen) begin
      drops_seen++;
      if (drop_due.size() == 0)
        fail("frame_error without a dropped packet");
      else
        void'(drop_due.pop_front());
    end
    if (drop_due.size() > 0 && cycle > drop_due[0]) begin
      fail($sformatf("no frame_error within %0d cycles of a dropped packet", DROP_PULSE_LIMIT));
      void'(drop_due.pop_front());
    end

    // output stability under backpressure
    if (hold_pending && rst_n) begin
      if (!m_axis_tvalid)
        fail("m_axis_tvalid fell before the beat transferred");
      else if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} !== hold_beat)
        fail("output beat changed before it transferred");
    end
    hold_pending = m_axis_tvalid && !m_axis_tready && rst_n && reset_seen;
    hold_beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};

    // output transfers
    if (m_axis_tvalid && m_axis_tready && reset_seen) begin
      if (quiet)
        fail("output beat presented in reset");
      if (out_packet_beats == 0) begin
        out_packet_user = m_axis_tuser;
        out_starts.push_back(cycle);
      end else begin
        if (m_axis_tuser !== out_packet_user)
          fail("m_axis_tuser changed inside a packet");
        if (check_back_to_back && cycle != out_last_cycle + 1)
          fail($sformatf("output beat %0d came %0d cycles after the one before without backpressure",
                         out_packet_beats, cycle - out_last_cycle));
      end
      if (out_index >= out_limit) begin
        fail($sformatf("unexpected output beat %0d", out_index));
      end else if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} !== out_beats[out_index]) begin
        fail($sformatf("matrix %0d beat %0d: expected %h %h %h, got %h %h %h",
                       out_index / BEATS, out_index % BEATS,
                       out_beats[out_index][72:65], out_beats[out_index][64], out_beats[out_index][63:0],
                       m_axis_tuser, m_axis_tlast, m_axis_tdata));
      end
      out_last_cycle = cycle;
      out_last_tlast = m_axis_tlast;
      out_packet_beats = m_axis_tlast ? 0 : out_packet_beats + 1;
      out_index++;
    end
  end

  // sequences
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic reset_block(input int low_cycles);
    rst_target = 1'b0;
    wait_cycles(low_cycles);
    rst_target = 1'b1;
    while (!rst_n)
      @(posedge core_clk);
  endtask

  task automatic check_first_access();
    wait_cycles(FIRST_ACCESS_LIMIT + 1);
    if (in_idle[0] > 0 || in_gap_percent > 0)
      return;
    if (first_accept_cycle < 0 || first_accept_cycle - release_cycle > FIRST_ACCESS_LIMIT)
      fail($sformatf("no input beat accepted within %0d cycles of reset release", FIRST_ACCESS_LIMIT));
    else
      $display("first input beat accepted %0d cycles after reset release", first_accept_cycle - release_cycle);
  endtask

  task automatic finish_stream(input string name, input bit full_case);
    int gap;
    int worst;
    while (in_index < in_stop || out_index < out_limit)
      @(posedge core_clk);
    wait_cycles(300);

    if (full_case) begin
      if (drops_expected != meta["frame_errors"])
        fail($sformatf("%s: bench counts %0d dropped packets, meta.txt %0d", name, drops_expected, meta["frame_errors"]));
      if (channels_accepted != meta["matrices"])
        fail($sformatf("%s: bench counts %0d accepted matrices, meta.txt %0d", name, channels_accepted, meta["matrices"]));
    end
    if (drops_seen != drops_expected)
      fail($sformatf("%s: %0d frame_error pulses for %0d dropped packets", name, drops_seen, drops_expected));
    $display("%s: %0d output beats checked, %0d frame_error pulses", name, out_index, drops_seen);

    if (check_rate) begin
      if (out_starts.size() < 3)
        fail($sformatf("%s: %0d matrices are too few to measure the rate", name, out_starts.size()));
      worst = 0;
      for (int i = 1; i < out_starts.size(); i++) begin
        gap = out_starts[i] - out_starts[i-1];
        $display("matrix %0d output starts %0d cycles after matrix %0d", i, gap, i - 1);
        if (i > 1 && gap > worst)
          worst = gap;
      end
      $display("FIGURE matrix_cycles %0d", worst);
      $display("FIGURE lanes %0d", lanes);
      if (worst > target_cycles())
        fail($sformatf("%0d cycles a matrix exceed the goal of %0d at %0d lanes", worst, target_cycles(), lanes));
    end
  endtask

  task automatic run_stream(input string name, input int max_matrices);
    load_case(name, max_matrices);
    if (watchdog_cycles == 0)
      watchdog_cycles = cycle + 30000 + (meta["matrices"] + 2) * 2 * target_cycles() + stall_cycles;
    feed_on = 1'b1;

    // the synchronizer bypass holds the first half of this reset
    if (test_name == "first_after_reset") begin
      rst_target = 1'b0;
      test_mode_target = 1'b1;
      wait_cycles(8);
      test_mode_target = 1'b0;
    end
    reset_block(16);

    // mbist_start must do nothing in functional mode
    if (test_name != "workload")
      stray_start = cycle + 600;
    check_first_access();
    finish_stream(name, max_matrices == 0);
  endtask

  task automatic reset_in_traffic(input int pause_at, input int cut_at, input bit mid_packet);
    in_stop = pause_at;
    while ((mid_packet && in_index < pause_at) || out_index < cut_at)
      @(posedge core_clk);

    // reset with a beat offered and an output packet in flight
    in_stop = in_beats.size();
    rst_target = 1'b0;
    while (!quiet)
      @(posedge core_clk);
    if (mid_packet && in_packet_beats == 0)
      fail("no input packet in flight when the reset acted");
    if (out_packet_beats == 0 || out_last_tlast)
      fail("no output packet in flight when the reset acted");
    $display("reset acted with %0d matrices accepted, input packet at beat %0d, output packet at beat %0d",
             channels_accepted, in_packet_beats, out_packet_beats);
    wait_cycles(12);
    if (!s_axis_tvalid)
      fail("bench lost its offered beat in reset");
  endtask

  // The first reset comes while the input is held by full channel banks, the second while an input
  // packet is half received. Both come while an output packet is leaving, and the case is repeated
  // before each so that every bank holds a matrix.
  task automatic run_reset_midtraffic();
    int lap_beats;
    int lap_outputs;
    int pause_at;
    int cut_at;

    load_case(case_name, 0);
    lap_beats = in_beats.size();
    lap_outputs = out_beats.size();
    cut_at = 200;
    pause_at = lap_beats + 2 + 200;
    void'($value$plusargs("reset_in_beat=%d", pause_at));
    void'($value$plusargs("reset_out_beat=%d", cut_at));
    if (meta["matrices"] < 2 || in_beats[0][65] !== 1'b1)
      fail("reset_midtraffic needs a configuration and at least two matrices");
    for (int lap = 1; lap < 3; lap++) begin
      for (int i = 0; i < lap_beats; i++) begin
        in_beats.push_back(in_beats[i]);
        in_idle.push_back(in_idle[i]);
      end
      for (int i = 0; i < lap_outputs; i++)
        out_beats.push_back(out_beats[i]);
    end
    out_limit = out_beats.size();
    watchdog_cycles = 60000 + (3 * meta["matrices"] + 4) * 2 * target_cycles();

    feed_on = 1'b1;
    reset_block(16);
    reset_in_traffic(in_beats.size(), cut_at, 1'b0);
    rst_target = 1'b1;
    while (!rst_n)
      @(posedge core_clk);
    check_first_access();
    reset_in_traffic(pause_at, cut_at, 1'b1);

    // configuration offered in the first cycle after release, then the case once
    in_stop = lap_beats;
    in_limit = lap_beats;
    out_limit = lap_outputs;
    rst_target = 1'b1;
    while (!rst_n)
      @(posedge core_clk);
    check_first_access();
    finish_stream(case_name, 1'b1);
  endtask

  // march c- schedule
  // a turn is 10 operations a word and 8 cycles to start and drain, and the start sample and the
  // register of mbist_done add a cycle each to the session; the factor group has four turns of
  // a quarter of its register files each
  function automatic string turn_name(input int turn);
    case (turn)
      0: return "channel";
      1: return "factor_0";
      2: return "factor_1";
      3: return "factor_2";
      4: return "factor_3";
      5: return "solve";
      default: return "beam";
    endcase
  endfunction

  function automatic int turn_words(input int turn);
    case (turn)
      0: return 128;
      5: return 64;
      6: return 256;
      default: return 32;
    endcase
  endfunction

  function automatic int turn_cycles(input int turn);
    return 10 * turn_words(turn) + 8;
  endfunction

  // factor register files of each sub-turn, by mbist_fail bit
  function automatic bit in_factor_part(input int part, input int bit_index);
    case (part)
      0: return bit_index inside {8, 10, 13, 15};
      1: return bit_index inside {17, 19, 20, 22};
      2: return bit_index inside {9, 11, 12, 14};
      default: return bit_index inside {16, 18, 21, 23};
    endcase
  endfunction

  function automatic int schedule_cycles();
    int total;
    total = 2;
    for (int turn = 0; turn < MBIST_TURNS; turn++)
      total += turn_cycles(turn);
    return total;
  endfunction

  // power windows
  // the half period is rounded to the time precision, so the period comes from the session itself
  task automatic report_windows();
    real cycle_ns;
    int from_cycle;

    cycle_ns = (mbist_done_ns - mbist_start_ns) / (mbist_done_cycle - mbist_start_cycle);
    $display("FIGURE mbist_from_ns %0.3f", mbist_start_ns);
    $display("FIGURE mbist_to_ns %0.3f", mbist_done_ns);
    from_cycle = 1;
    for (int turn = 0; turn < MBIST_TURNS; turn++) begin
      $display("FIGURE mbist_%s_from_ns %0.3f", turn_name(turn), mbist_start_ns + from_cycle * cycle_ns);
      from_cycle += turn_cycles(turn);
      $display("FIGURE mbist_%s_to_ns %0.3f", turn_name(turn), mbist_start_ns + from_cycle * cycle_ns);
    end
  endtask

  // all accesses so far of the register file behind one mbist_fail bit
  function automatic int macro_accesses(input int bit_index);
    int total;
    total = 0;
    for (int i = 0; i < macro_fault_pkg::macro_paths.size(); i++) begin
      if (macro_fault_pkg::path_matches(macro_fault_pkg::macro_paths[i], macro_instance(bit_index)))
        total += macro_fault_pkg::macro_accesses[i];
    end
    return total;
  endfunction

  // In each factor sub-turn exactly its four register files take the 10 operations of every word,
  // and the others none. The counts are read at the falling edge, so the accesses of the rising
  // edge before it are in, whatever the order of the gated clocks.
  task automatic wait_session_edge(input int edge_number);
    while (!mbist_started || cycle < mbist_start_cycle + edge_number - 1)
      @(negedge core_clk);
  endtask

  task automatic check_factor_parts();
    int edge_number;
    int previous[FACTOR_FILES];
    int count;
    int expected;

    edge_number = 1 + turn_cycles(0);
    wait_session_edge(edge_number);
    for (int file = 0; file < FACTOR_FILES; file++)
      previous[file] = macro_accesses(8 + file);

    for (int part = 0; part < FACTOR_PARTS; part++) begin
      edge_number += turn_cycles(1 + part);
      wait_session_edge(edge_number);
      for (int file = 0; file < FACTOR_FILES; file++) begin
        count = macro_accesses(8 + file) - previous[file];
        previous[file] += count;
        expected = in_factor_part(part, 8 + file) ? 10 * turn_words(1 + part) : 0;
        if (count != expected)
          fail($sformatf("factor sub-turn %0d: %s (bit %0d) accessed %0d times, expected %0d",
                         part, macro_name(8 + file), 8 + file, count, expected));
      end
    end
  endtask

  task automatic bist_session(input int macro_index, input bit listing, input int interrupt_at);
    bit [MACROS-1:0] expected;
    bit [MACROS-1:0] result;

    expected = '0;
    if (macro_index >= 0) begin
      expected[macro_index] = 1'b1;
      plant_fault(macro_index);
    end

    // session from its own reset
    mbist_mode_target = 1'b1;
    reset_block(16);
    wait_cycles(8);
    if (mbist_done)
      fail("mbist_done high before mbist_start");
    mbist_done_cycle = -1;
    mbist_start_cycle = cycle;
    mbist_start_target = 1'b1;

    // a reset in the middle of the march must leave nothing behind
    if (interrupt_at > 0) begin
      wait_cycles(interrupt_at);
      if (mbist_done)
        fail($sformatf("mbist_done high %0d cycles after mbist_start", interrupt_at));
      rst_target = 1'b0;
      wait_cycles(RESET_ACTS + 4);
      mbist_start_target = 1'b0;
      clear_fault();
      $display("mbist session reset after %0d cycles", interrupt_at);
      return;
    end

    check_factor_parts();
    while (mbist_done_cycle < 0 && cycle - mbist_start_cycle < MBIST_LIMIT + 16)
      @(posedge core_clk);
    if (mbist_done_cycle < 0) begin
      fail($sformatf("mbist_done not within %0d cycles", MBIST_LIMIT));
      finish_bench();
    end
    if (listing) begin
      $display("FIGURE mbist_cycles %0d", mbist_done_cycle - mbist_start_cycle);
      report_windows();
    end
    if (mbist_done_cycle - mbist_start_cycle > MBIST_LIMIT)
      fail($sformatf("mbist took more than %0d cycles", MBIST_LIMIT));
    if (mbist_done_cycle - mbist_start_cycle != schedule_cycles())
      fail($sformatf("mbist took %0d cycles, the schedule %0d", mbist_done_cycle - mbist_start_cycle, schedule_cycles()));

    // a second start edge changes nothing
    mbist_start_target = 1'b0;
    wait_cycles(4);
    mbist_start_target = 1'b1;
    wait_cycles(200);
    result = mbist_fail;
    if (listing) begin
      for (int i = 0; i < MACROS; i++)
        $display("mbist macro %0d %s: %s", i, macro_name(i), result[i] ? "fail" : "pass");
    end else begin
      $display("mbist_fail %h after %0d cycles", result, mbist_done_cycle - mbist_start_cycle);
    end
    if (result !== expected)
      fail($sformatf("mbist_fail %h, expected %h", result, expected));

    // mbist_mode changes only while rst_n is low
    rst_target = 1'b0;
    wait_cycles(4);
    mbist_start_target = 1'b0;
    mbist_mode_target = 1'b0;
    wait_cycles(8);
    clear_fault();
  endtask

  // one fault in each memory kind unless a macro is named
  task automatic run_mbist(input bit planted, input bit named);
    int macros[$];
    int words[$];
    int bits[$];
    int values[$];

    if (!planted) begin
      bist_session(-1, 1'b1, 0);
      bist_session(-1, 1'b0, 2000);
      bist_session(-1, 1'b0, 0);
    end else if (named) begin
      bist_session(fault_macro, 1'b1, 0);
    end else begin
      macros = '{6, 13, 16, 27, 34};
      words = '{100, 5, 17, 40, 200};
      bits = '{63, 9, 45, 0, 31};
      values = '{0, 1, 0, 1, 0};
      for (int i = 0; i < macros.size(); i++) begin
        fault_word = words[i];
        fault_bit = bits[i];
        fault_value = values[i];
        fault_instance = "";
        bist_session(macros[i], 1'b0, 0);
      end
    end

    // function after bist
    run_stream(case_name, 1);
  endtask

  // fault planting in the macro models, which match the name against their own path
  function automatic string macro_instance(input int bit_index);
    if (bit_index < 8)
      return $sformatf("u_channel_%0d_%0d", bit_index / 4, bit_index % 4);
    if (bit_index < 24)
      return $sformatf("u_factor_%0d_%0d", (bit_index - 8) / 8, (bit_index - 8) % 8);
    if (bit_index < 32)
      return $sformatf("u_solve_%0d", bit_index - 24);
    return $sformatf("u_beam_%0d_%0d", (bit_index - 32) / 2, (bit_index - 32) % 2);
  endfunction

  task automatic plant_fault(input int bit_index);
    if (fault_instance == "")
      fault_instance = macro_instance(bit_index);
    $display("stuck-at-%0d fault at word %0d bit %0d of %s, macro %0d %s",
             fault_value, fault_word, fault_bit, fault_instance, bit_index, macro_name(bit_index));
    macro_fault_pkg::fault_word = fault_word;
    macro_fault_pkg::fault_bit = fault_bit;
    macro_fault_pkg::fault_value = fault_value[0];
    macro_fault_pkg::fault_instance = fault_instance;
  endtask

  task automatic clear_fault();
    macro_fault_pkg::fault_instance = "";
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case_name = test_name;
    if (test_name == "mbist" || test_name == "mbist_fault" || test_name == "backpressure")
      case_name = "workload";
    void'($value$plusargs("case=%s", case_name));
    if ($value$plusargs("lanes=%d", lanes_given) && lanes_given != lanes) begin
      fail($sformatf("+lanes=%0d disagrees with the %0d lanes of the design", lanes_given, lanes));
      finish_bench();
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    fault_named = $value$plusargs("fault_macro=%d", fault_macro);
    void'($value$plusargs("fault_instance=%s", fault_instance));
    void'($value$plusargs("fault_word=%d", fault_word));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("fault_value=%d", fault_value));
    random_state = 32'h1234_5678 ^ (seed * 32'h9e37_79b9);
    if (random_state == 0)
      random_state = 1;
    $display("test %s, case %s, period %0.4f ns, lanes %0d, seed %0d", test_name, case_name, period_ns, lanes, seed);

    case (test_name)
      "workload", "config_change": begin
        check_rate = 1'b1;
        run_stream(case_name, 0);
      end
      "backpressure": begin
        check_back_to_back = 1'b0;
        in_gap_percent = 30;
        out_block_percent = 40;
        stall_at = 100;
        stall_cycles = 6000;
        void'($value$plusargs("stall_cycles=%d", stall_cycles));
        run_stream(case_name, 0);
      end
      "malformed", "first_after_reset", "extremes", "lambda_scale": begin
        run_stream(case_name, 0);
      end
      "reset_midtraffic": begin
        run_reset_midtraffic();
      end
      "mbist": begin
        watchdog_cycles = 60000;
        run_mbist(1'b0, 1'b0);
      end
      "mbist_fault": begin
        watchdog_cycles = 120000;
        if (fault_macro < 0 || fault_macro >= MACROS) begin
          fail($sformatf("fault_macro %0d is not a macro", fault_macro));
          finish_bench();
        end
        run_mbist(1'b1, fault_named);
      end
      default: begin
        fail({"unknown test ", test_name});
      end
    endcase
    finish_bench();
  end

endmodule
