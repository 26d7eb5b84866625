`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MACROS = 36;
  localparam int ERROR_LIMIT = 20;
  localparam int CELL_CHECKS = 32;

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
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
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

  // probes on every scan cell, in the order of the description's scan_cell lines
  `include "scan_cells.svh"

  real period_ns = 0.0;
  string access_path = "";
  int length [CHAINS];
  bit inversion [CHAINS];
  bit described [CHAINS];
  int longest = 0;
  int errors = 0;
  bit four_state;
  logic unknown_probe;

  // the shift clock of the description, unless +period_ns overrides it
  initial begin
    wait (period_ns > 0.0);
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Each chain first takes a pseudo-random stream of its own and then blocks of 0011. The stream
  // places every cell exactly, and the change to the blocks within the checked window fixes the
  // length to the exact bit.
  function automatic bit pattern(int chain, int position);
    logic [31:0] mixed;
    if (position < longest) begin
      mixed = 32'(position) * 32'h9e3779b1 ^ 32'(chain + 1) * 32'h85ebca6b;
      mixed = mixed ^ (mixed >> 15);
      mixed = mixed * 32'h2c1b3c6d;
      mixed = mixed ^ (mixed >> 12);
      return mixed[7];
    end
    return ((position + chain) >> 1) & 1;
  endfunction

  int cell_chain [SCAN_CELLS];
  int cell_position [SCAN_CELLS];
  bit cell_inversion [SCAN_CELLS];
  bit cell_inverting_pin [SCAN_CELLS];

  task automatic read_access();
    int file;
    int chain;
    int chain_length;
    int chain_inversion;
    real frequency_mhz;
    real shift_period_ns;
    string line;
    string scan_in_name;
    string scan_out_name;
    int cells;
    int cell_position_read;
    int cell_inversion_read;
    string cell_pin;
    string cell_name;
    int counted [CHAINS];
    if (!$value$plusargs("scan_access=%s", access_path)) begin
      $fatal(1, "SCAN SHIFT FAIL: no +scan_access=FILE given");
    end
    cells = 0;
    for (int i = 0; i < CHAINS; i++) begin
      counted[i] = 0;
    end
    file = $fopen(access_path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN SHIFT FAIL: cannot open %s", access_path);
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "shift_clock core_clk frequency_mhz %f period_ns %f", frequency_mhz, shift_period_ns) == 2) begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
          period_ns = shift_period_ns;
        end
        continue;
      end
      if ($sscanf(line, "scan_cell %d %d %d %s %s", chain, cell_position_read, cell_inversion_read, cell_pin,
                  cell_name) == 5) begin
        if (cells >= SCAN_CELLS || chain < 0 || chain >= CHAINS || cell_position_read != counted[chain]) begin
          $fatal(1, "SCAN SHIFT FAIL: scan_cell line %0d out of order in %s: %s", cells, access_path, line);
        end
        cell_chain[cells] = chain;
        cell_position[cells] = cell_position_read;
        cell_inversion[cells] = cell_inversion_read[0];
        cell_inverting_pin[cells] = cell_pin == "QN";
        counted[chain]++;
        cells++;
        continue;
      end
      if ($sscanf(line, "chain %d in %s out %s length %d inversion %d",
                  chain, scan_in_name, scan_out_name, chain_length, chain_inversion) != 5) begin
        continue;
      end
      if (chain < 0 || chain >= CHAINS || described[chain] || chain_length < 1) begin
        $fatal(1, "SCAN SHIFT FAIL: bad chain line in %s: %s", access_path, line);
      end
      if (scan_in_name != $sformatf("scan_in[%0d]", chain) || scan_out_name != $sformatf("scan_out[%0d]", chain)) begin
        $fatal(1, "SCAN SHIFT FAIL: chain %0d runs from %s to %s", chain, scan_in_name, scan_out_name);
      end
      length[chain] = chain_length;
      inversion[chain] = chain_inversion[0];
      described[chain] = 1'b1;
      if (chain_length > longest) begin
        longest = chain_length;
      end
    end
    $fclose(file);
    if (period_ns <= 0.0) begin
      $fatal(1, "SCAN SHIFT FAIL: no shift clock in %s", access_path);
    end
    for (int i = 0; i < CHAINS; i++) begin
      if (!described[i]) begin
        $fatal(1, "SCAN SHIFT FAIL: chain %0d missing from %s", i, access_path);
      end
      if (counted[i] != length[i]) begin
        $fatal(1, "SCAN SHIFT FAIL: chain %0d has length %0d and %0d scan_cell lines in %s",
               i, length[i], counted[i], access_path);
      end
    end
    if (cells != SCAN_CELLS) begin
      $fatal(1, "SCAN SHIFT FAIL: %0d scan_cell lines in %s, %0d probes", cells, access_path, SCAN_CELLS);
    end
  endtask

  // After edge k the cell at position p holds the bit driven before edge k - p, complemented when
  // its inversion is 1. The cells are checked at many edges, because two cells that change places
  // pass any one check with a chance of a half.
  int cell_errors = 0;
  int cell_checks = 0;

  task automatic check_cells(int edge_count);
    int wrong;
    bit expected;
    bit state;
    wrong = 0;
    for (int j = 0; j < SCAN_CELLS; j++) begin
      if (edge_count - 1 - cell_position[j] < 0) begin
        continue;
      end
      expected = pattern(cell_chain[j], edge_count - 1 - cell_position[j]) ^ cell_inversion[j];
      state = cell_out[j] ^ cell_inverting_pin[j];
      if ($isunknown(cell_out[j]) || state !== expected) begin
        wrong++;
        if (cell_errors + wrong <= ERROR_LIMIT) begin
          $error("SCAN SHIFT FAIL cell %0d of chain %0d after %0d shifts: state %b, expected %b",
                 cell_position[j], cell_chain[j], edge_count, state, expected);
        end
      end
    end
    cell_errors += wrong;
    errors += wrong;
    cell_checks++;
  endtask

  int first_known [CHAINS];
  int mismatches [CHAINS];
  int checked [CHAINS];

  initial begin
    int shifts;
    bit expected;

    // a simulator without unknown values cannot see where the chain's unknown start state ends
    unknown_probe = 1'bx;
    #0;
    four_state = $isunknown(unknown_probe);

    read_access();
    shifts = 2 * longest + 4;
    $display("scan shift: %0d chains from %s, longest %0d, %0d shifts at %0.1f ns, four-state %0b",
             CHAINS, access_path, longest, shifts, period_ns, four_state);
    for (int i = 0; i < CHAINS; i++) begin
      first_known[i] = -1;
      mismatches[i] = 0;
      checked[i] = 0;
      scan_in[i] = pattern(i, 0);
    end

    // the bit driven after edge j is taken at edge j + 1 and reaches scan_out after edge j + length
    for (int edge_count = 1; edge_count <= shifts; edge_count++) begin
      @(negedge core_clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (first_known[i] < 0 && !$isunknown(scan_out[i])) begin
          first_known[i] = edge_count;
        end
        if (edge_count >= length[i]) begin
          expected = pattern(i, edge_count - length[i]) ^ inversion[i];
          checked[i]++;
          if (scan_out[i] !== expected) begin
            mismatches[i]++;
            errors++;
            if (errors <= ERROR_LIMIT) begin
              $error("SCAN SHIFT FAIL chain %0d after %0d shifts: scan_out %b, expected %b (bit %0d)",
                     i, edge_count, scan_out[i], expected, edge_count - length[i]);
            end
          end
        end
        scan_in[i] = pattern(i, edge_count);
      end
      if ((edge_count >= longest && edge_count < longest + CELL_CHECKS) || edge_count == shifts) begin
        check_cells(edge_count);
      end
    end

    $display("scan cells: %0d cells at %0d edges from %0d shifts on, %0d wrong", SCAN_CELLS, cell_checks, longest,
             cell_errors);
    for (int i = 0; i < CHAINS; i++) begin
      if (four_state && first_known[i] != length[i]) begin
        errors++;
        $error("SCAN SHIFT FAIL chain %0d: scan_out first known after %0d shifts, length %0d",
               i, first_known[i], length[i]);
      end
      if (mismatches[i] == 0 && (!four_state || first_known[i] == length[i])) begin
        $display("scan chain %0d: length %0d inversion %0b, %0d bits checked, pass",
                 i, length[i], inversion[i], checked[i]);
      end else begin
        $display("scan chain %0d: length %0d inversion %0b, %0d of %0d bits wrong, first known after %0d shifts, fail",
                 i, length[i], inversion[i], mismatches[i], checked[i], first_known[i]);
      end
    end
    if (errors == 0) begin
      $display("SCAN SHIFT PASS (%0d chains, %0d cells, %0d shifts)", CHAINS, SCAN_CELLS, shifts);
    end else begin
      $display("SCAN SHIFT FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
