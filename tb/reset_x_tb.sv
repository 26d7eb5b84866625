`timescale 1ns/1ps

module reset_x_tb;

  localparam int MACROS = 36;
  localparam int RESET_CYCLES = 12;
  localparam int KNOWN_FROM = 6;
  localparam int RUN_CYCLES = 60;
  localparam int START_AFTER = 8;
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

  real period_ns = 0.6897;
  int cycle = 0;
  int errors = 0;
  int checked = 0;
  bit checking = 1'b0;
  string phase = "";
  int unknown_cycles [string];

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  function automatic void report_unknown(string name, logic [63:0] value);
    errors++;
    if (unknown_cycles.exists(name)) begin
      unknown_cycles[name]++;
    end else begin
      unknown_cycles[name] = 1;
    end
    if (errors <= ERROR_LIMIT) begin
      $error("RESET X FAIL phase %s cycle %0d: %s is %b", phase, cycle, name, value);
    end
  endfunction

  // outputs are read at the falling edge, half a cycle after the registers that drive them
  always @(negedge core_clk) begin
    if (checking) begin
      checked++;
      if ($isunknown(s_axis_tready)) report_unknown("s_axis_tready", 64'(s_axis_tready));
      if ($isunknown(frame_error)) report_unknown("frame_error", 64'(frame_error));
      if ($isunknown(m_axis_tvalid)) report_unknown("m_axis_tvalid", 64'(m_axis_tvalid));
      if ($isunknown(m_axis_tlast)) report_unknown("m_axis_tlast", 64'(m_axis_tlast));
      if ($isunknown(m_axis_tuser)) report_unknown("m_axis_tuser", 64'(m_axis_tuser));
      if ($isunknown(mbist_done)) report_unknown("mbist_done", 64'(mbist_done));
      if ($isunknown(mbist_fail)) report_unknown("mbist_fail", 64'(mbist_fail));
      if (test_mode && $isunknown(scan_out)) report_unknown("scan_out", 64'(scan_out));
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // reset from the current state, known outputs from KNOWN_FROM cycles into the reset on
  task automatic run_phase(string name, bit bist, bit test, int start_at);
    int checked_before;
    phase = name;
    checked_before = checked;
    unknown_cycles.delete();
    @(negedge core_clk);
    rst_n = 1'b0;
    wait_cycles(2);
    mbist_mode = bist;
    test_mode = test;
    wait_cycles(KNOWN_FROM - 2);
    checking = 1'b1;
    wait_cycles(RESET_CYCLES - KNOWN_FROM);
    rst_n = 1'b1;
    for (int i = 0; i < RUN_CYCLES; i++) begin
      if (i == start_at) begin
        mbist_start = 1'b1;
      end
      @(negedge core_clk);
    end
    checking = 1'b0;
    mbist_start = 1'b0;
    $display("reset_x phase %s: mbist_mode %0b test_mode %0b, %0d cycles checked, %0s",
             name, bist, test, checked - checked_before, unknown_cycles.num() == 0 ? "every output known" : "fail");
    foreach (unknown_cycles[output_name]) begin
      $display("reset_x phase %s: %s unknown in %0d cycles", name, output_name, unknown_cycles[output_name]);
    end
  endtask

  initial begin
    // functional reset straight from the unknown start state
    run_phase("func", 1'b0, 1'b0, -1);

    // mbist_mode set in reset, then a start so the controllers run under the check too
    run_phase("mbist", 1'b1, 1'b0, START_AFTER);

    // test mode bypasses the reset synchronizer, and scan_out is checked as well
    run_phase("test", 1'b0, 1'b1, -1);

    if (errors == 0) begin
      $display("RESET X PASS (%0d cycles checked)", checked);
    end else begin
      $display("RESET X FAIL (%0d unknown outputs in %0d cycles checked)", errors, checked);
    end
    $finish;
  end

endmodule
