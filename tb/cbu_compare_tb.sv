// Tree compare against the plain compare

module cbu_compare_tb;
  import cbu_pkg::*;

  localparam int WIDTH = 49;
  localparam int RANDOM_VECTORS = 200000;
  localparam int REPORT_LIMIT = 10;

  int seed;
  int vectors;
  int errors;

  // check one operand pair in both orders
  task automatic check(input logic [WIDTH-1:0] left, input logic [WIDTH-1:0] right, input string label);
    logic [WIDTH-1:0] first [2];
    logic [WIDTH-1:0] second [2];
    first[0] = left;
    second[0] = right;
    first[1] = right;
    second[1] = left;
    for (int order = 0; order < 2; order++) begin
      logic expected;
      logic actual;
      expected = first[order] < second[order];
      actual = less_than(first[order], second[order]);
      vectors++;
      if (actual !== expected) begin
        errors++;
        if (errors <= REPORT_LIMIT) begin
          $error("compare: %s: less_than(%h, %h) = %b, expected %b", label, first[order], second[order],
                 actual, expected);
        end
      end
    end
  endtask

  function automatic logic [WIDTH-1:0] random_value();
    return {17'($urandom), $urandom};
  endfunction

  initial begin
    logic [WIDTH-1:0] prefix;
    logic [WIDTH-1:0] low_mask;
    logic [WIDTH-1:0] larger;
    logic [WIDTH-1:0] smaller;
    logic [WIDTH-1:0] value;
    int position;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    vectors = 0;
    errors = 0;

    // Decide each pair at bit k alone. The larger operand has zeros below k and the
    // smaller one ones, so a tree node that loses bit k answers the wrong way.
    $display("compare: directed vectors at each of the %0d bit positions, seed %0d", WIDTH, seed);
    for (int k = 0; k < WIDTH; k++) begin
      low_mask = (WIDTH'(1) << k) - WIDTH'(1);
      for (int variant = 0; variant < 4; variant++) begin
        case (variant)
          0: prefix = '0;
          1: prefix = '1;
          default: prefix = random_value();
        endcase
        larger = (prefix & ~low_mask) | (WIDTH'(1) << k);
        smaller = (prefix & ~low_mask & ~(WIDTH'(1) << k)) | low_mask;
        check(smaller, larger, $sformatf("bit %0d", k));
      end
    end

    // equal operands
    check('0, '0, "equal");
    check('1, '1, "equal");
    for (int n = 0; n < 100; n++) begin
      value = random_value();
      check(value, value, "equal");
    end

    // Random pairs, most of them sharing a random number of upper bits, because
    // independent operands are nearly always decided in the top few bits.
    $display("compare: %0d random pairs", RANDOM_VECTORS);
    for (int n = 0; n < RANDOM_VECTORS; n++) begin
      larger = random_value();
      smaller = random_value();
      if (n % 4 != 0) begin
        position = $urandom_range(0, WIDTH - 1);
        low_mask = (WIDTH'(1) << position) - WIDTH'(1);
        smaller = (larger & ~low_mask) | (smaller & low_mask);
      end
      check(smaller, larger, "random");
    end

    $display("compare: %0d vectors, %0d errors", vectors, errors);
    if (errors == 0) begin
      $display("COMPARE PASS");
    end else begin
      $display("COMPARE FAIL");
    end
    $finish;
  end

endmodule
