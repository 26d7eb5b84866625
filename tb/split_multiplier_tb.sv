`timescale 1ns/1ps

module split_multiplier_tb;

  localparam int WIDTH = 32;
  localparam int SMALL = 8;
  localparam int STAGES = 3;
  localparam int ERROR_LIMIT = 10;

  typedef logic [WIDTH-1:0] operand_t;
  typedef logic [2*WIDTH-1:0] product_t;
  typedef logic [SMALL-1:0] small_operand_t;
  typedef logic [2*SMALL-1:0] small_product_t;

  typedef struct {
    product_t       product;
    small_product_t small_product;
  } expected_t;

  logic           clk = 1'b0;
  operand_t       a = '0;
  operand_t       b = '0;
  product_t       product;
  small_operand_t small_a = '0;
  small_operand_t small_b = '0;
  small_product_t small_product;

  // corners: ends of the range, quarter edges and alternating patterns
  localparam int CORNERS = 16;

  operand_t corner [CORNERS] = '{
    32'h0000_0000, 32'h0000_0001, 32'h0000_0002, 32'h0000_00ff,
    32'h0000_0100, 32'h0000_ffff, 32'h0001_0000, 32'h00ff_ffff,
    32'h0100_0000, 32'h7fff_ffff, 32'h8000_0000, 32'hffff_fffe,
    32'hffff_ffff, 32'haaaa_aaaa, 32'h5555_5555, 32'h00ff_00ff
  };

  split_multiplier #(
    .WIDTH (WIDTH)
  ) dut (
    .clk     (clk),
    .a       (a),
    .b       (b),
    .product (product)
  );

  split_multiplier #(
    .WIDTH (SMALL)
  ) small_dut (
    .clk     (clk),
    .a       (small_a),
    .b       (small_b),
    .product (small_product)
  );

  always #0.5 clk = ~clk;

  // products of the operands taken at each edge, due after STAGES - 1 more edges
  expected_t       expected [$];
  longint unsigned cycles = 0;
  longint unsigned checked = 0;
  int              errors = 0;
  product_t        seen_one = '0;
  product_t        seen_zero = '0;

  task automatic report(input string what);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $error("cycle %0d: %s", cycles, what);
    end
  endtask

  always @(posedge clk) begin
    expected_t entry;
    expected_t due;
    entry.product = product_t'(a) * product_t'(b);
    entry.small_product = small_product_t'(small_a) * small_product_t'(small_b);
    expected.push_back(entry);
    cycles++;
    if (expected.size() >= STAGES) begin
      due = expected.pop_front();
      #0.1;
      checked++;
      if (product !== due.product) begin
        report($sformatf("product %h, expected %h (bits %h differ)", product, due.product, product ^ due.product));
      end
      if (small_product !== due.small_product) begin
        report($sformatf("product of the %0d-bit form %h, expected %h", SMALL, small_product, due.small_product));
      end
      seen_one |= due.product;
      seen_zero |= ~due.product;
    end
  end

  // a 24-bit mantissa with its leading one at bit 23, whole or with its low byte cleared
  function automatic operand_t draw_mantissa();
    operand_t value;
    value = operand_t'({1'b1, 23'($urandom)});
    return ($urandom_range(1) == 1) ? value & 32'hffff_ff00 : value;
  endfunction

  function automatic operand_t draw_operand();
    int kind;
    kind = $urandom_range(7);
    if (kind == 0) begin
      return corner[$urandom_range(CORNERS - 1)];
    end
    if (kind == 1) begin
      return operand_t'($urandom) >> $urandom_range(WIDTH - 1);
    end
    if (kind == 2) begin
      return draw_mantissa();
    end
    if (kind == 3) begin
      return operand_t'(1) << $urandom_range(WIDTH - 1);
    end
    return operand_t'($urandom);
  endfunction

  task automatic apply(input operand_t next_a, input operand_t next_b);
    @(negedge clk);
    a = next_a;
    b = next_b;
    small_a = small_operand_t'($urandom);
    small_b = small_operand_t'($urandom);
  endtask

  initial begin
    longint unsigned random_cycles;
    if (!$value$plusargs("cycles=%d", random_cycles)) begin
      random_cycles = 4_000_000;
    end

    // a lone one at every product bit, then every pair of corners
    for (int i = 0; i < WIDTH; i++) begin
      for (int j = 0; j < WIDTH; j++) begin
        apply(operand_t'(1) << i, operand_t'(1) << j);
      end
    end
    for (int i = 0; i < CORNERS; i++) begin
      for (int j = 0; j < CORNERS; j++) begin
        apply(corner[i], corner[j]);
      end
    end

    // every operand pair of the narrow form, beside random wide operands
    for (int i = 0; i < (1 << (2 * SMALL)); i++) begin
      @(negedge clk);
      a = operand_t'($urandom);
      b = operand_t'($urandom);
      small_a = small_operand_t'(i);
      small_b = small_operand_t'(i >> SMALL);
    end

    // random operands, a quarter of them squares as svd2x2 takes them
    for (longint unsigned cycle = 0; cycle < random_cycles; cycle++) begin
      operand_t next_a;
      next_a = draw_operand();
      apply(next_a, ($urandom_range(3) == 0) ? next_a : draw_operand());
    end

    apply('0, '0);
    repeat (STAGES + 1) @(negedge clk);
    if (errors == 0 && checked > random_cycles && seen_one == '1 && seen_zero == '1) begin
      $display("UNIT PASS: %0d output cycles of split_multiplier compared, every product bit seen at 0 and 1",
               checked);
    end else begin
      $display("UNIT FAIL: %0d errors in %0d output cycles, product bits never 1 %h, never 0 %h",
               errors, checked, ~seen_one, ~seen_zero);
      $fatal(1, "split_multiplier differs");
    end
    $finish;
  end

endmodule
