// Every input of the synthesised eight-to-one select against data[select].
module select_tb;

  logic [7:0] data;
  logic [2:0] select;
  logic       out, expected;
  int         flip;         // combination whose expected bit is inverted, -1 for none
  int         passed = 0, failed = 0;

  tap_select8 u_select (.data(data), .select(select), .out(out));

  initial begin
    if (!$value$plusargs("flip=%d", flip)) flip = -1;
    for (int k = 0; k < 2048; k++) begin
      {select, data} = 11'(k);
      #1;
      expected = data[select] ^ (k == flip);
      if (out === expected) passed++;
      else begin
        failed++;
        if (failed <= 10) $display("FAIL data %b select %0d gives %b, expected %b", data, select, out, expected);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
