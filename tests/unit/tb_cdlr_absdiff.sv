// Exhaustive testbench of the absolute difference at 10 bits, random at 11.
module tb_cdlr_absdiff;

  logic [9:0] a10;
  logic [9:0] b10;
  logic [9:0] magnitude10;
  logic sign10;
  logic [10:0] a11;
  logic [10:0] b11;
  logic [10:0] magnitude11;
  logic sign11;

  cdlr_absdiff #(
    .WIDTH(10)
  ) dut10 (
    .a(a10),
    .b(b10),
    .magnitude(magnitude10),
    .sign(sign10)
  );

  cdlr_absdiff dut11 (
    .a(a11),
    .b(b11),
    .magnitude(magnitude11),
    .sign(sign11)
  );

  int errors = 0;
  int checked = 0;

  initial begin
    for (int x = 0; x < 1024; x++) begin
      for (int y = 0; y < 1024; y++) begin
        a10 = 10'(x);
        b10 = 10'(y);
        #1;
        checked++;
        if (magnitude10 != 10'((x > y) ? x - y : y - x) || sign10 != (x < y)) begin
          errors++;
          if (errors <= 10) begin
            $display("MISMATCH %0d %0d: got %0d sign %0d", x, y, magnitude10, sign10);
          end
        end
      end
    end

    for (int trial = 0; trial < 100000; trial++) begin
      a11 = 11'($urandom);
      b11 = (trial % 7 == 0) ? a11 : 11'($urandom);
      #1;
      checked++;
      if (magnitude11 != ((a11 > b11) ? a11 - b11 : b11 - a11) || sign11 != (a11 < b11)) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH %0d %0d: got %0d sign %0d", a11, b11, magnitude11, sign11);
        end
      end
    end

    if (errors != 0) begin
      $fatal(1, "FAIL cdlr_absdiff %0d of %0d pairs wrong", errors, checked);
    end
    $display("PASS cdlr_absdiff %0d pairs", checked);
    $finish;
  end

endmodule
