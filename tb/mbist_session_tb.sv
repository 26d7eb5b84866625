`timescale 1ns/1ps

module mbist_session_tb;

  localparam int MACROS = 36;
  localparam int TURN_LIMIT = 16;
  localparam int ERROR_LIMIT = 20;

  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic [7:0] s_axis_tuser = '0;
  logic s_axis_tready;
  logic frame_error;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready = 1'b0;
  logic [7:0] m_axis_tuser;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic mbist_mode = 1'b0;
  logic mbist_start = 1'b0;
  logic mbist_done;
  logic [MACROS-1:0] mbist_fail;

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

  real period_ns = 0.0;
  string access_path = "";
  int errors = 0;

  // description
  string entry_steps [$];
  string exit_steps [$];
  int turns = 0;
  int turn_from [TURN_LIMIT];
  int turn_to [TURN_LIMIT];
  string turn_name [TURN_LIMIT];
  int done_edge = -1;
  int limit_cycles = -1;
  string macro_instance [MACROS];
  int macro_turn [MACROS];
  bit described [MACROS];
  string macro_path [MACROS];

  initial begin
    wait (period_ns > 0.0);
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $error("MBIST SESSION FAIL: %s", message);
    end
  endfunction

  function automatic void split(string line, ref string words [$]);
    int start;
    words.delete();
    start = 0;
    for (int i = 0; i <= line.len(); i++) begin
      if (i == line.len() || line[i] inside {8'd9, 8'd10, 8'd13, 8'd32}) begin
        if (i > start) begin
          words.push_back(line.substr(start, i - 1));
        end
        start = i + 1;
      end
    end
  endfunction

  task automatic read_access();
    int file;
    int bit_index;
    int order;
    int part;
    int turn;
    int from_edge;
    int to_edge;
    real frequency_mhz;
    real clock_period_ns;
    string line;
    string group;
    string name;
    string words [$];
    if (!$value$plusargs("scan_access=%s", access_path)) begin
      $fatal(1, "MBIST SESSION FAIL: no +scan_access=FILE given");
    end
    file = $fopen(access_path, "r");
    if (file == 0) begin
      $fatal(1, "MBIST SESSION FAIL: cannot open %s", access_path);
    end
    while ($fgets(line, file) > 0) begin
      split(line, words);
      if (words.size() == 0) begin
        continue;
      end
      case (words[0])
        "test_clock": begin
          if ($sscanf(line, "test_clock core_clk frequency_mhz %f period_ns %f", frequency_mhz, clock_period_ns) == 2
              && !$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = clock_period_ns;
          end
        end
        "mbist_entry": begin
          entry_steps.push_back(line);
        end
        "mbist_exit": begin
          exit_steps.push_back(line);
        end
        "mbist_turn": begin
          if ($sscanf(line, "mbist_turn %d %s part %d", order, group, part) != 3 || order != turns + 1
              || turns >= TURN_LIMIT) begin
            $fatal(1, "MBIST SESSION FAIL: bad turn line in %s: %s", access_path, line);
          end
          for (int i = 0; i + 2 < words.size(); i++) begin
            if (words[i] == "edges") begin
              from_edge = words[i + 1].atoi();
              to_edge = words[i + 2].atoi();
            end
          end
          turn_from[turns] = from_edge;
          turn_to[turns] = to_edge;
          turn_name[turns] = $sformatf("%s part %0d", group, part);
          turns++;
        end
        "mbist_cycles": begin
          for (int i = 0; i + 1 < words.size(); i++) begin
            if (words[i] == "limit") begin
              limit_cycles = words[i + 1].atoi();
            end
          end
        end
        "mbist_done": begin
          if ($sscanf(line, "mbist_done edge %d", done_edge) != 1) begin
            $fatal(1, "MBIST SESSION FAIL: bad done line in %s: %s", access_path, line);
          end
        end
        "mbist_fail": begin
          if ($sscanf(line, "mbist_fail %d %s turn %d %s", bit_index, group, turn, name) != 4
              || bit_index < 0 || bit_index >= MACROS || described[bit_index]) begin
            $fatal(1, "MBIST SESSION FAIL: bad mbist_fail line in %s: %s", access_path, line);
          end
          macro_instance[bit_index] = name;
          macro_turn[bit_index] = turn;
          described[bit_index] = 1'b1;
        end
        default: begin
        end
      endcase
    end
    $fclose(file);
    if (period_ns <= 0.0 || entry_steps.size() == 0 || exit_steps.size() == 0 || turns == 0 || done_edge < 0) begin
      $fatal(1, "MBIST SESSION FAIL: %s lacks the test clock, the entry, the exit, the turns or mbist_done",
             access_path);
    end
    for (int i = 0; i < MACROS; i++) begin
      if (!described[i] || macro_turn[i] < 1 || macro_turn[i] > turns) begin
        $fatal(1, "MBIST SESSION FAIL: mbist_fail bit %0d missing or in no turn in %s", i, access_path);
      end
    end
  endtask

  // One step of the description: the pins it names change together after a falling edge, then the
  // step lasts its clocks. The step that names an edge ends there, at edge 0 of the session.
  task automatic run_step(string line);
    string words [$];
    int clocks;
    split(line, words);
    clocks = 0;
    @(negedge core_clk);
    for (int i = 2; i + 1 < words.size(); i += 2) begin
      case (words[i])
        "rst_n": rst_n = words[i + 1].atoi();
        "scan_en": scan_en = words[i + 1].atoi();
        "test_mode": test_mode = words[i + 1].atoi();
        "mbist_mode": mbist_mode = words[i + 1].atoi();
        "mbist_start": mbist_start = words[i + 1].atoi();
        "clocks": clocks = words[i + 1].atoi();
        "edge": clocks = 0;
        default: $fatal(1, "MBIST SESSION FAIL: unknown field %s in %s", words[i], line);
      endcase
    end
    for (int i = 1; i < clocks; i++) begin
      @(negedge core_clk);
    end
  endtask

  // every model clocks in the reset, so each path is known by then
  task automatic find_macros();
    int found;
    foreach (macro_fault_pkg::clock_edges[path]) begin
      found = 0;
      for (int i = 0; i < MACROS; i++) begin
        if (macro_fault_pkg::path_matches(path, macro_instance[i])) begin
          found++;
          if (macro_path[i] != "") begin
            fail($sformatf("mbist_fail bit %0d names %s, which matches %s and %s",
                           i, macro_instance[i], macro_path[i], path));
          end
          macro_path[i] = path;
        end
      end
      if (found != 1) begin
        fail($sformatf("macro model %s matches %0d instances of the description", path, found));
      end
    end
    for (int i = 0; i < MACROS; i++) begin
      if (macro_path[i] == "") begin
        fail($sformatf("mbist_fail bit %0d names %s, which is no macro of the netlist", i, macro_instance[i]));
      end
    end
  endtask

  function automatic int edges_of(int index);
    if (macro_path[index] == "" || !macro_fault_pkg::clock_edges.exists(macro_path[index])) begin
      return 0;
    end
    return macro_fault_pkg::clock_edges[macro_path[index]];
  endfunction

  // The description's entry, then edges counted from the first edge with mbist_start high. Each
  // turn's macros, and only they, must be clocked between its edges, and mbist_done must be low
  // at edge done_edge - 1 and high from done_edge on.
  task automatic session(string label, int fault_bit, bit listing);
    bit [MACROS-1:0] expected;
    int baseline [MACROS];
    int turn;
    int first_high;
    int clocked;
    expected = '0;
    if (fault_bit >= 0) begin
      expected[fault_bit] = 1'b1;
      macro_fault_pkg::fault_instance = macro_instance[fault_bit];
    end else begin
      macro_fault_pkg::fault_instance = "";
    end

    foreach (entry_steps[i]) begin
      run_step(entry_steps[i]);
    end
    if (macro_path[0] == "") begin
      find_macros();
    end

    // edge 0 is the next rising edge
    turn = 0;
    first_high = -1;
    for (int i = 0; i < MACROS; i++) begin
      baseline[i] = edges_of(i);
    end
    for (int edge_count = 0; edge_count <= done_edge + 8; edge_count++) begin
      @(posedge core_clk);
      @(negedge core_clk);

      // what is seen now is sampled at edge edge_count + 1
      if (mbist_done === 1'b1 && first_high < 0) begin
        first_high = edge_count + 1;
      end
      if (mbist_done !== (edge_count + 1 >= done_edge)) begin
        fail($sformatf("%s: mbist_done %b at edge %0d, the description has it high from edge %0d",
                       label, mbist_done, edge_count + 1, done_edge));
      end
      if (!mbist_done && mbist_fail !== '0) begin
        fail($sformatf("%s: mbist_fail %h before mbist_done at edge %0d", label, mbist_fail, edge_count + 1));
      end

      // the clocking does not depend on the planted fault, so the first session checks it alone
      if (listing && (edge_count == 0 || (turn < turns && edge_count == turn_to[turn]))) begin
        for (int i = 0; i < MACROS; i++) begin
          clocked = edges_of(i) - baseline[i];
          baseline[i] = edges_of(i);
          if (edge_count == 0 && clocked != 0) begin
            fail($sformatf("%s: bit %0d %s clocked before the first turn", label, i, macro_instance[i]));
          end
          if (edge_count > 0 && (clocked > 0) != (macro_turn[i] == turn + 1)) begin
            fail($sformatf("%s: bit %0d %s clocked %0d times in turn %0d (%s, edges %0d to %0d), described in turn %0d",
                           label, i, macro_instance[i], clocked, turn + 1, turn_name[turn],
                           turn_from[turn], turn_to[turn], macro_turn[i]));
          end
        end
        if (edge_count > 0) begin
          if (listing) begin
            $display("mbist %s, turn %0d %s: edges %0d to %0d checked", label, turn + 1, turn_name[turn],
                     turn_from[turn], turn_to[turn]);
          end
          turn++;
        end
      end
    end
    if (listing && turn != turns) begin
      fail($sformatf("%s: %0d of %0d turns reached", label, turn, turns));
    end
    if (limit_cycles > 0 && done_edge > limit_cycles) begin
      fail($sformatf("%s: mbist_done at edge %0d, past the limit of %0d", label, done_edge, limit_cycles));
    end
    if (mbist_fail !== expected) begin
      fail($sformatf("%s: mbist_fail %h, expected %h", label, mbist_fail, expected));
    end
    $display("mbist session %s: mbist_done first high at edge %0d (description %0d), mbist_fail %h (expected %h)",
             label, first_high, done_edge, mbist_fail, expected);

    foreach (exit_steps[i]) begin
      run_step(exit_steps[i]);
    end
    if (mbist_done !== 1'b0 || mbist_fail !== '0) begin
      fail($sformatf("%s: mbist results not cleared by the reset", label));
    end
    macro_fault_pkg::fault_instance = "";
  endtask

  // one session without a fault, then one for each planted fault
  initial begin
    int fault_bit;
    int first_bit;
    int last_bit;
    read_access();
    if ($value$plusargs("fault_bit=%d", fault_bit)) begin
      if (fault_bit < 0 || fault_bit >= MACROS) begin
        $fatal(1, "MBIST SESSION FAIL: fault bit %0d out of range", fault_bit);
      end
      first_bit = fault_bit;
      last_bit = fault_bit;
    end else if ($test$plusargs("fault_every")) begin
      first_bit = 0;
      last_bit = MACROS - 1;
    end else begin
      $fatal(1, "MBIST SESSION FAIL: neither +fault_bit=N nor +fault_every given");
    end
    $display("mbist session: %s, %0d turns, mbist_done at edge %0d, %0.4f ns, faults in bits %0d to %0d",
             access_path, turns, done_edge, period_ns, first_bit, last_bit);
    macro_fault_pkg::fault_word = 3;
    macro_fault_pkg::fault_bit = 5;
    macro_fault_pkg::fault_value = 1'b1;
    macro_fault_pkg::count_clocks = 1'b1;

    session("without fault", -1, 1'b1);
    for (int bit_index = first_bit; bit_index <= last_bit; bit_index++) begin
      session($sformatf("with a fault in bit %0d (%s)", bit_index, macro_instance[bit_index]), bit_index, 1'b0);
    end

    if (errors == 0) begin
      $display("MBIST SESSION PASS (%0d turns, mbist_done at edge %0d, %0d planted faults found in their bits)",
               turns, done_edge, last_bit - first_bit + 1);
    end else begin
      $display("MBIST SESSION FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
