`timescale 1ns/1ps

module complex_multiplier_tb;

  localparam int A_WIDTH = 24;
  localparam int B_WIDTH = 17;
  localparam int PRODUCT = A_WIDTH + B_WIDTH + 1;
  localparam int WIDE = 24;
  localparam int WIDE_PRODUCT = 2 * WIDE + 1;
  localparam int STAGES = 3;
  localparam int CORNERS = 6;
  localparam int ERROR_LIMIT = 10;

  // trailing update: 23-bit parts, b split at bit SPLIT, the term rounded by ROUND bits
  localparam int PART = 23;
  localparam int SPLIT = 12;
  localparam int ROUND = 22;

  typedef logic signed [A_WIDTH-1:0] a_t;
  typedef logic signed [B_WIDTH-1:0] b_t;
  typedef logic signed [WIDE-1:0] wide_t;
  typedef logic signed [PRODUCT-1:0] product_t;
  typedef logic signed [WIDE_PRODUCT-1:0] wide_product_t;

  typedef enum logic [1:0] {
    PLAIN,
    LOW_PASS,
    HIGH_PASS
  } pass_t;

  typedef struct {
    pass_t  pass;
    longint want_re;
    longint want_im;
    longint full_re;
    longint full_im;
  } expected_t;

  logic          clk = 1'b0;
  a_t            a_re = '0;
  a_t            a_im = '0;
  b_t            b_re = '0;
  b_t            b_im = '0;
  wide_t         wide_b_re = '0;
  wide_t         wide_b_im = '0;
  pass_t         pass = PLAIN;
  longint        full_re = 0;
  longint        full_im = 0;
  product_t      p_re;
  product_t      p_im;
  wide_product_t direct_re;
  wide_product_t direct_im;

  a_t corner_a [CORNERS] = '{
    a_t'(-(64'sd1 <<< (A_WIDTH - 1))),
    a_t'(-(64'sd1 <<< (A_WIDTH - 1)) + 64'sd1),
    a_t'(-64'sd1),
    a_t'(64'sd0),
    a_t'(64'sd1),
    a_t'((64'sd1 <<< (A_WIDTH - 1)) - 64'sd1)
  };

  b_t corner_b [CORNERS] = '{
    b_t'(-(64'sd1 <<< (B_WIDTH - 1))),
    b_t'(-(64'sd1 <<< (B_WIDTH - 1)) + 64'sd1),
    b_t'(-64'sd1),
    b_t'(64'sd0),
    b_t'(64'sd1),
    b_t'((64'sd1 <<< (B_WIDTH - 1)) - 64'sd1)
  };

  longint corner_part [CORNERS] = '{
    -(64'sd1 <<< (PART - 1)),
    -(64'sd1 <<< (PART - 1)) + 64'sd1,
    -64'sd1,
    64'sd0,
    64'sd1,
    (64'sd1 <<< (PART - 1)) - 64'sd1
  };

  complex_multiplier #(
    .A_WIDTH (A_WIDTH),
    .B_WIDTH (B_WIDTH)
  ) dut (
    .clk  (clk),
    .a_re (a_re),
    .a_im (a_im),
    .b_re (b_re),
    .b_im (b_im),
    .p_re (p_re),
    .p_im (p_im)
  );

  // release 1.0's form at its own widths, with b at 24 bits
  complex_multiplier_direct #(
    .WIDTH (WIDE)
  ) direct (
    .clk  (clk),
    .a_re (wide_t'(a_re)),
    .a_im (wide_t'(a_im)),
    .b_re (wide_b_re),
    .b_im (wide_b_im),
    .p_re (direct_re),
    .p_im (direct_im)
  );

  always #0.5 clk = ~clk;

  // release 1.0's rounding of the update's product
  function automatic longint round_product(input longint value);
    return ((value >>> (ROUND - 1)) + 64'sd1) >>> 1;
  endfunction

  // the update's term from its two passes, as the lane forms it
  function automatic longint join_passes(input longint high, input longint low);
    return (high + (low >>> SPLIT) + (64'sd1 <<< (ROUND - 1 - SPLIT))) >>> (ROUND - SPLIT);
  endfunction

  // products of the inputs taken at each edge, due at p after STAGES - 1 more edges
  expected_t       expected [$];
  longint unsigned cycles = 0;
  longint unsigned checked = 0;
  longint unsigned joined = 0;
  int              errors = 0;
  longint          low_re;
  longint          low_im;
  wide_product_t   low_direct_re;
  wide_product_t   low_direct_im;

  task automatic report(input string what);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $error("cycle %0d: %s", cycles, what);
    end
  endtask

  always @(posedge clk) begin
    expected_t entry;
    expected_t due;
    entry.pass = pass;
    entry.want_re = longint'(a_re) * longint'(b_re) - longint'(a_im) * longint'(b_im);
    entry.want_im = longint'(a_re) * longint'(b_im) + longint'(a_im) * longint'(b_re);
    entry.full_re = full_re;
    entry.full_im = full_im;
    expected.push_back(entry);
    cycles++;
    if (expected.size() >= STAGES) begin
      due = expected.pop_front();
      #0.1;
      checked++;
      if (longint'(p_re) != due.want_re || longint'(p_im) != due.want_im) begin
        report($sformatf("p = %0d %0d, expected %0d %0d", p_re, p_im, due.want_re, due.want_im));
      end
      unique case (due.pass)
        PLAIN: begin
          if (wide_product_t'(p_re) !== direct_re || wide_product_t'(p_im) !== direct_im) begin
            report($sformatf("p = %0d %0d, release 1.0's form %0d %0d", p_re, p_im, direct_re, direct_im));
          end
        end
        LOW_PASS: begin
          low_re = longint'(p_re);
          low_im = longint'(p_im);
          low_direct_re = direct_re;
          low_direct_im = direct_im;
        end
        HIGH_PASS: begin
          longint whole_re;
          longint whole_im;
          joined++;
          whole_re = (longint'(p_re) <<< SPLIT) + low_re;
          whole_im = (longint'(p_im) <<< SPLIT) + low_im;
          if (whole_re != due.full_re || whole_im != due.full_im
              || wide_product_t'(whole_re) !== low_direct_re || wide_product_t'(whole_im) !== low_direct_im) begin
            report($sformatf("two passes give %0d %0d, release 1.0's form %0d %0d, expected %0d %0d",
                             whole_re, whole_im, low_direct_re, low_direct_im, due.full_re, due.full_im));
          end
          if (join_passes(longint'(p_re), low_re) != round_product(due.full_re)
              || join_passes(longint'(p_im), low_im) != round_product(due.full_im)) begin
            report($sformatf("update term %0d %0d, expected %0d %0d",
                             join_passes(longint'(p_re), low_re), join_passes(longint'(p_im), low_im),
                             round_product(due.full_re), round_product(due.full_im)));
          end
        end
        default: begin
        end
      endcase
    end
  end

  function automatic a_t draw_a();
    int kind;
    kind = $urandom_range(7);
    if (kind == 0) begin
      return corner_a[$urandom_range(CORNERS - 1)];
    end
    if (kind == 1) begin
      return a_t'($urandom_range(255)) - a_t'(128);
    end
    return a_t'($urandom);
  endfunction

  function automatic b_t draw_b();
    int kind;
    kind = $urandom_range(7);
    if (kind == 0) begin
      return corner_b[$urandom_range(CORNERS - 1)];
    end
    if (kind == 1) begin
      return b_t'($urandom_range(255)) - b_t'(128);
    end
    return b_t'($urandom);
  endfunction

  function automatic longint draw_part();
    int kind;
    kind = $urandom_range(7);
    if (kind == 0) begin
      return corner_part[$urandom_range(CORNERS - 1)];
    end
    if (kind == 1) begin
      return longint'($urandom_range(255)) - 64'sd128;
    end
    return longint'($signed(PART'($urandom)));
  endfunction

  task automatic apply(input a_t next_a_re, input a_t next_a_im, input b_t next_b_re, input b_t next_b_im);
    @(negedge clk);
    a_re = next_a_re;
    a_im = next_a_im;
    b_re = next_b_re;
    b_im = next_b_im;
    wide_b_re = wide_t'(next_b_re);
    wide_b_im = wide_t'(next_b_im);
    pass = PLAIN;
  endtask

  // an update l x conj(q) in two passes, the low part of b first, as the lane issues it
  task automatic apply_update(input longint l_re, input longint l_im, input longint q_re, input longint q_im);
    wide_t b_update_re;
    wide_t b_update_im;
    b_update_re = wide_t'(q_re);
    b_update_im = wide_t'(-q_im);
    @(negedge clk);
    a_re = a_t'(l_re);
    a_im = a_t'(l_im);
    b_re = b_t'({1'b0, b_update_re[SPLIT-1:0]});
    b_im = b_t'({1'b0, b_update_im[SPLIT-1:0]});
    wide_b_re = b_update_re;
    wide_b_im = b_update_im;
    full_re = l_re * longint'(b_update_re) - l_im * longint'(b_update_im);
    full_im = l_re * longint'(b_update_im) + l_im * longint'(b_update_re);
    pass = LOW_PASS;
    @(negedge clk);
    b_re = b_t'(b_update_re >>> SPLIT);
    b_im = b_t'(b_update_im >>> SPLIT);
    pass = HIGH_PASS;
  endtask

  initial begin
    longint unsigned random_cycles;
    longint unsigned random_updates;
    if (!$value$plusargs("cycles=%d", random_cycles)) begin
      random_cycles = 4_000_000;
    end
    if (!$value$plusargs("updates=%d", random_updates)) begin
      random_updates = 1_000_000;
    end

    // every combination of the corner values
    for (int ar = 0; ar < CORNERS; ar++) begin
      for (int ai = 0; ai < CORNERS; ai++) begin
        for (int br = 0; br < CORNERS; br++) begin
          for (int bi = 0; bi < CORNERS; bi++) begin
            apply(corner_a[ar], corner_a[ai], corner_b[br], corner_b[bi]);
            apply_update(corner_part[ar], corner_part[ai], corner_part[br], corner_part[bi]);
          end
        end
      end
    end

    // random operands, some of them corners or small
    for (longint unsigned cycle = 0; cycle < random_cycles; cycle++) begin
      apply(draw_a(), draw_a(), draw_b(), draw_b());
    end

    // random updates, some of them corners or small, each pass pair now and then beside plain products
    for (longint unsigned update = 0; update < random_updates; update++) begin
      apply_update(draw_part(), draw_part(), draw_part(), draw_part());
      if ($urandom_range(3) == 0) begin
        apply(draw_a(), draw_a(), draw_b(), draw_b());
      end
    end

    apply(a_t'(0), a_t'(0), b_t'(0), b_t'(0));
    repeat (STAGES + 1) @(negedge clk);
    if (errors == 0 && checked > random_cycles + 2 * random_updates && joined >= random_updates) begin
      $display("UNIT PASS: %0d output cycles of complex_multiplier compared, %0d updates joined from two passes",
               checked, joined);
    end else begin
      $display("UNIT FAIL: %0d errors in %0d output cycles and %0d joined updates", errors, checked, joined);
      $fatal(1, "complex_multiplier differs");
    end
    $finish;
  end

endmodule

// the four-product multiplier of release 1.0, kept as the reference
module complex_multiplier_direct #(
  parameter int WIDTH = 24
) (
  input  logic                      clk,
  input  logic signed [WIDTH-1:0]   a_re,
  input  logic signed [WIDTH-1:0]   a_im,
  input  logic signed [WIDTH-1:0]   b_re,
  input  logic signed [WIDTH-1:0]   b_im,
  output logic signed [2*WIDTH:0]   p_re,
  output logic signed [2*WIDTH:0]   p_im
);

  localparam int HALF = WIDTH / 2;
  localparam int PARTIAL = WIDTH + HALF + 1;

  logic signed [PARTIAL-1:0] rr_high;
  logic signed [PARTIAL-1:0] rr_low;
  logic signed [PARTIAL-1:0] ii_high;
  logic signed [PARTIAL-1:0] ii_low;
  logic signed [PARTIAL-1:0] ri_high;
  logic signed [PARTIAL-1:0] ri_low;
  logic signed [PARTIAL-1:0] ir_high;
  logic signed [PARTIAL-1:0] ir_low;

  always_ff @(posedge clk) begin
    rr_high <= PARTIAL'(a_re * $signed(b_re[WIDTH-1:HALF]));
    rr_low <= PARTIAL'(a_re * $signed({1'b0, b_re[HALF-1:0]}));
    ii_high <= PARTIAL'(a_im * $signed(b_im[WIDTH-1:HALF]));
    ii_low <= PARTIAL'(a_im * $signed({1'b0, b_im[HALF-1:0]}));
    ri_high <= PARTIAL'(a_re * $signed(b_im[WIDTH-1:HALF]));
    ri_low <= PARTIAL'(a_re * $signed({1'b0, b_im[HALF-1:0]}));
    ir_high <= PARTIAL'(a_im * $signed(b_re[WIDTH-1:HALF]));
    ir_low <= PARTIAL'(a_im * $signed({1'b0, b_re[HALF-1:0]}));
  end

  logic signed [2*WIDTH-1:0] rr;
  logic signed [2*WIDTH-1:0] ii;
  logic signed [2*WIDTH-1:0] ri;
  logic signed [2*WIDTH-1:0] ir;

  always_ff @(posedge clk) begin
    rr <= ((2*WIDTH)'(rr_high) <<< HALF) + (2*WIDTH)'(rr_low);
    ii <= ((2*WIDTH)'(ii_high) <<< HALF) + (2*WIDTH)'(ii_low);
    ri <= ((2*WIDTH)'(ri_high) <<< HALF) + (2*WIDTH)'(ri_low);
    ir <= ((2*WIDTH)'(ir_high) <<< HALF) + (2*WIDTH)'(ir_low);
  end

  always_ff @(posedge clk) begin
    p_re <= (2*WIDTH+1)'(rr) - (2*WIDTH+1)'(ii);
    p_im <= (2*WIDTH+1)'(ri) + (2*WIDTH+1)'(ir);
  end

endmodule
