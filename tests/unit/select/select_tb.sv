// Every input of the synthesised eight-to-one select against enable && data[select].
module select_tb;

  logic [7:0] data;
  logic [2:0] select;
  logic       enable;
  logic       out, expected;
  int         flip;         // combination whose expected bit is inverted, -1 for none
  int         passed = 0, failed = 0;

  tap_select8 u_select (.data(data), .select(select), .enable(enable), .out(out));

  initial begin
    if (!$value$plusargs("flip=%d", flip)) flip = -1;
    for (int k = 0; k < 4096; k++) begin
      {enable, select, data} = 12'(k);
      #1;
      expected = (enable && data[select]) ^ (k == flip);
      if (out === expected) passed++;
      else begin
        failed++;
        if (failed <= 10)
          $display("FAIL enable %b data %b select %0d gives %b, expected %b", enable, data, select, out, expected);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
