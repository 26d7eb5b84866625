`timescale 1ns/1ps

module mbist_collar_tb;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  // the four wrapper shapes
  mbist_collar_check #(.ADDR_WIDTH(5), .DATA_WIDTH(46)) factor_check (.clk(clk));
  mbist_collar_check #(.ADDR_WIDTH(6), .DATA_WIDTH(64)) solve_check (.clk(clk));
  mbist_collar_check #(.ADDR_WIDTH(7), .DATA_WIDTH(64)) channel_check (.clk(clk));
  mbist_collar_check #(.ADDR_WIDTH(8), .DATA_WIDTH(64)) beam_check (.clk(clk));

  initial begin
    int errors;
    longint unsigned cycles;
    longint unsigned scan_loads;
    longint unsigned read_loads;
    longint unsigned marches;
    longint unsigned faults_found;
    bit covered;
    wait (factor_check.finished && solve_check.finished && channel_check.finished && beam_check.finished);
    errors = factor_check.errors + solve_check.errors + channel_check.errors + beam_check.errors;
    cycles = factor_check.cycles + solve_check.cycles + channel_check.cycles + beam_check.cycles;
    scan_loads = factor_check.scan_loads + solve_check.scan_loads + channel_check.scan_loads + beam_check.scan_loads;
    read_loads = factor_check.read_loads + solve_check.read_loads + channel_check.read_loads + beam_check.read_loads;
    marches = factor_check.marches + solve_check.marches + channel_check.marches + beam_check.marches;
    faults_found = factor_check.faults_found + solve_check.faults_found + channel_check.faults_found + beam_check.faults_found;
    covered = factor_check.covered() && solve_check.covered() && channel_check.covered() && beam_check.covered();
    if (errors == 0 && covered) begin
      $display("UNIT PASS: %0d cycles of mbist_collar in four shapes compared, %0d functional reads, %0d scan loads, %0d March C- runs (%0d planted faults found)",
               cycles, read_loads, scan_loads, marches, faults_found);
    end else begin
      $display("UNIT FAIL: %0d errors in %0d cycles, coverage %0s", errors, cycles, covered ? "met" : "short");
      $fatal(1, "mbist_collar differs");
    end
    $finish;
  end

endmodule

module mbist_collar_check #(
  parameter int ADDR_WIDTH = 7,
  parameter int DATA_WIDTH = 64
) (
  input logic clk
);

  localparam int WORDS = 1 << ADDR_WIDTH;
  localparam int ERROR_LIMIT = 10;

  typedef logic [DATA_WIDTH-1:0] word_t;

  typedef struct packed {
    logic                  test_active;
    logic                  test_read;
    logic                  test_write;
    logic [ADDR_WIDTH-1:0] test_addr;
    word_t                 test_wdata;
    word_t                 rdata;
    logic                  fail;
  } ports_t;

  typedef enum logic [1:0] {
    FUNCTION,
    MEMORY_TEST,
    SCAN
  } mode_t;

  logic                  rst = 1'b1;
  logic                  scan_en = 1'b0;
  logic                  bist_mode = 1'b0;
  logic                  bist_sel = 1'b0;
  logic                  bist_write = 1'b0;
  logic [ADDR_WIDTH-1:0] bist_addr = '0;
  logic                  bist_bit = 1'b0;
  logic                  func_read = 1'b0;
  word_t                 macro_rdata = '0;
  mode_t                 mode = FUNCTION;

  ports_t result;
  ports_t model;

  mbist_collar #(
    .ADDR_WIDTH (ADDR_WIDTH),
    .DATA_WIDTH (DATA_WIDTH)
  ) dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .bist_mode   (bist_mode),
    .bist_sel    (bist_sel),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_bit    (bist_bit),
    .func_read   (func_read),
    .macro_rdata (macro_rdata),
    .test_active (result.test_active),
    .test_read   (result.test_read),
    .test_write  (result.test_write),
    .test_addr   (result.test_addr),
    .test_wdata  (result.test_wdata),
    .rdata       (result.rdata),
    .fail        (result.fail)
  );

  // reference, one register stage per step of the memories chapter
  logic       model_read_issued;
  logic       model_check;
  logic [2:0] model_bits;

  always @(posedge clk) begin
    model.test_active <= bist_mode;
    model.test_read <= !rst && bist_sel && !bist_write;
    model.test_write <= !rst && bist_sel && bist_write;
    model.test_addr <= bist_addr;
    model.test_wdata <= {DATA_WIDTH{bist_bit}};
    model_bits <= {model_bits[1:0], bist_bit};
    model_read_issued <= !rst && (model.test_active ? model.test_read : func_read);
    model_check <= !rst && model_read_issued && model.test_active;
    model.fail <= !rst && (model.fail || (model_check && model.rdata != {DATA_WIDTH{model_bits[2]}}));

    // a read issued in the cycle before, or any edge in scan shift
    if (model_read_issued || scan_en) begin
      model.rdata <= macro_rdata;
    end
  end

  // macro behind the collar in the memory test, with one stuck bit when planted
  word_t                 memory [WORDS];
  word_t                 macro_word;
  bit                    planted = 1'b0;
  logic [ADDR_WIDTH-1:0] fault_word;
  int                    fault_bit;
  logic                  fault_value;

  always @(posedge clk) begin
    word_t word;
    if (result.test_write) begin
      memory[result.test_addr] <= result.test_wdata;
    end
    if (result.test_read) begin
      word = memory[result.test_addr];
      if (planted && result.test_addr == fault_word) begin
        word[fault_bit] = fault_value;
      end
      macro_word <= word;
    end
  end

  // compare every output bit that the reference knows, from power-up on
  bit              finished = 1'b0;
  int              errors = 0;
  longint unsigned cycles = 0;
  longint unsigned scan_loads = 0;
  longint unsigned read_loads = 0;
  longint unsigned marches = 0;
  longint unsigned faults_found = 0;
  longint unsigned clean_marches = 0;
  longint unsigned fail_sets = 0;

  task automatic report(input string what);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $error("%m cycle %0d: %s", cycles, what);
    end
  endtask

  always @(posedge clk) begin
    ports_t wrong;
    if (scan_en && !model_read_issued && macro_rdata !== model.rdata) begin
      scan_loads++;
    end
    if (!scan_en && model_read_issued && !model.test_active && macro_rdata !== model.rdata) begin
      read_loads++;
    end
    if (!rst && !model.fail && model_check && model.rdata != {DATA_WIDTH{model_bits[2]}}) begin
      fail_sets++;
    end
    #0.1;
    cycles++;
    wrong = '0;
    for (int position = 0; position < $bits(ports_t); position++) begin
      wrong[position] = model[position] !== 1'bx && result[position] !== model[position];
    end
    if (wrong != '0) begin
      report($sformatf("%s, scan_en %b, rst %b: ports %p, expected %p", mode.name(), scan_en, rst, result, model));
    end
  end

  function automatic word_t draw_word();
    word_t word;
    word = '0;
    for (int position = 0; position < DATA_WIDTH; position += 32) begin
      word = (word << 32) | word_t'($urandom);
    end
    unique case ($urandom_range(7))
      0: return '0;
      1: return '1;
      default: return word;
    endcase
  endfunction

  task automatic draw_bus();
    bist_sel = $urandom_range(1);
    bist_write = $urandom_range(1);
    bist_addr = ADDR_WIDTH'($urandom);
    bist_bit = $urandom_range(1);
  endtask

  // reset of 3 to 12 cycles, the mode set in its first cycle
  task automatic reset_into(input logic next_mode);
    int length;
    length = $urandom_range(12, 3);
    for (int cycle = 0; cycle < length; cycle++) begin
      @(negedge clk);
      rst = 1'b1;
      scan_en = 1'b0;
      if (cycle == 0) begin
        bist_mode = next_mode;
      end
      draw_bus();
      func_read = $urandom_range(1);
      macro_rdata = draw_word();
    end
    @(negedge clk);
    rst = 1'b0;
  endtask

  // a macro whose output may move in every cycle, with reads from rare to back-to-back
  task automatic run_function();
    int length;
    int density;
    mode = FUNCTION;
    reset_into(1'b0);
    length = $urandom_range(2000, 50);
    density = $urandom_range(15);
    for (int cycle = 0; cycle < length; cycle++) begin
      func_read = $urandom_range(15) < density;
      draw_bus();
      macro_rdata = draw_word();
      @(negedge clk);
    end
  endtask

  task automatic bist_operation(input logic write, input int address, input logic value);
    bist_sel = 1'b1;
    bist_write = write;
    bist_addr = ADDR_WIDTH'(address);
    bist_bit = value;
    func_read = $urandom_range(1);
    macro_rdata = macro_word;
    @(negedge clk);
    while ($urandom_range(15) == 0) begin
      bist_sel = 1'b0;
      draw_bus();
      bist_sel = 1'b0;
      func_read = $urandom_range(1);
      macro_rdata = macro_word;
      @(negedge clk);
    end
  endtask

  // March C-, some runs with a planted fault and some cut short by a reset
  task automatic run_march();
    int cut;
    int operations;
    mode = MEMORY_TEST;
    planted = 1'b0;
    reset_into(1'b1);
    planted = $urandom_range(1);
    fault_word = ADDR_WIDTH'($urandom);
    fault_bit = $urandom_range(DATA_WIDTH - 1);
    fault_value = $urandom_range(1);
    cut = ($urandom_range(7) == 0) ? $urandom_range(10 * WORDS - 1) : 10 * WORDS;
    operations = 0;

    for (int address = 0; address < WORDS && operations < cut; address++, operations++) begin
      bist_operation(1'b1, address, 1'b0);
    end
    for (int address = 0; address < WORDS && operations < cut; address++, operations += 2) begin
      bist_operation(1'b0, address, 1'b0);
      bist_operation(1'b1, address, 1'b1);
    end
    for (int address = 0; address < WORDS && operations < cut; address++, operations += 2) begin
      bist_operation(1'b0, address, 1'b1);
      bist_operation(1'b1, address, 1'b0);
    end
    for (int address = WORDS - 1; address >= 0 && operations < cut; address--, operations += 2) begin
      bist_operation(1'b0, address, 1'b0);
      bist_operation(1'b1, address, 1'b1);
    end
    for (int address = WORDS - 1; address >= 0 && operations < cut; address--, operations += 2) begin
      bist_operation(1'b0, address, 1'b1);
      bist_operation(1'b1, address, 1'b0);
    end
    for (int address = 0; address < WORDS && operations < cut; address++, operations++) begin
      bist_operation(1'b0, address, 1'b0);
    end

    // the last compare reaches the flag four edges after its read is issued
    bist_sel = 1'b0;
    repeat (5) begin
      func_read = $urandom_range(1);
      macro_rdata = macro_word;
      @(negedge clk);
    end
    if (cut == 10 * WORDS) begin
      marches++;
      if (result.fail !== planted) begin
        report($sformatf("fail %b after a March C- run, %0s", result.fail, planted ? "a stuck bit planted" : "no fault planted"));
      end
      if (planted) begin
        faults_found += result.fail === 1'b1;
      end else begin
        clean_marches++;
      end
    end
  endtask

  // shift with all other inputs free, and now and then a capture cycle with scan_en low
  task automatic run_scan();
    int length;
    mode = SCAN;
    length = $urandom_range(120, 8);
    for (int cycle = 0; cycle < length; cycle++) begin
      scan_en = $urandom_range(15) != 0;
      rst = $urandom_range(1);
      bist_mode = $urandom_range(1);
      draw_bus();
      func_read = $urandom_range(1);
      macro_rdata = draw_word();
      @(negedge clk);
    end
    scan_en = 1'b0;
  endtask

  function automatic bit covered();
    return scan_loads > 0 && read_loads > 0 && faults_found > 0 && clean_marches > 0 && fail_sets > 0;
  endfunction

  initial begin
    longint unsigned count;
    if (!$value$plusargs("cycles=%d", count)) begin
      count = 200_000;
    end

    // a stream of draws for each shape, from the run's seed
    process::self().srandom($urandom + ADDR_WIDTH);
    @(negedge clk);
    while (cycles < count) begin
      unique case ($urandom_range(3))
        0, 1: run_function();
        2: run_march();
        default: run_scan();
      endcase
    end
    finished = 1'b1;
  end

endmodule
