`timescale 1ns/1ps

module adder_tb;

  logic [23:0] count_a;
  logic [23:0] count_b;
  logic [23:0] count_sum;
  logic [39:0] sum_a;
  logic [39:0] sum_b;
  logic [39:0] sum_sum;
  int errors;
  int checks;

  ogc_lookahead_adder #(.WIDTH(24)) u_count (
    .a(count_a),
    .b(count_b),
    .sum(count_sum)
  );

  ogc_lookahead_adder #(.WIDTH(40)) u_sum (
    .a(sum_a),
    .b(sum_b),
    .sum(sum_sum)
  );

  task automatic check_pair(input logic [39:0] a, input logic [39:0] b);
    logic [23:0] count_expected;
    logic [39:0] sum_expected;
    count_a = a[23:0];
    count_b = b[23:0];
    sum_a = a;
    sum_b = b;
    #1;
    count_expected = a[23:0] + b[23:0];
    sum_expected = a + b;
    checks++;
    if (count_sum !== count_expected) begin
      errors++;
      if (errors <= 5) $display("error: 24 bits %h + %h gave %h, expected %h", a[23:0], b[23:0], count_sum, count_expected);
    end
    if (sum_sum !== sum_expected) begin
      errors++;
      if (errors <= 5) $display("error: 40 bits %h + %h gave %h, expected %h", a, b, sum_sum, sum_expected);
    end
  endtask

  initial begin
    logic [39:0] run;
    errors = 0;
    checks = 0;

    // a carry generated at every bit and carried over every run length, in both operands' order
    for (int start = 0; start < 40; start++) begin
      for (int length = 0; length < 40 - start; length++) begin
        run = ((40'd1 << length) - 40'd1) << (start + 1);
        check_pair(run | (40'd1 << start), 40'd1 << start);
        check_pair(40'd1 << start, run | (40'd1 << start));
        check_pair(run, 40'd1 << start);
      end
    end

    // signed extremes
    check_pair(40'hFFFFFFFFFF, 40'd1);
    check_pair(40'h8000000000, 40'h8000000000);
    check_pair(40'h7FFFFFFFFF, 40'd1);
    check_pair(40'hFFFFFFFFFF, 40'hFFFFFFFFFF);

    // random operands
    for (int index = 0; index < 200000; index++) begin
      check_pair({$urandom, $urandom}, {$urandom, $urandom});
    end

    if (errors == 0) $display("PASS adder: %0d pairs at 24 and 40 bits", checks);
    else $display("FAIL adder: %0d errors in %0d pairs", errors, checks);
    $finish;
  end

endmodule
