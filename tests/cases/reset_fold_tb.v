// Fixed pseudo-random stimulus for one reset fold design, printing its output.

module reset_fold_tb;

  reg        clk   = 1'b0;
  reg        reset = 1'b0;
  reg  [3:0] d     = 4'd0;
  wire [7:0] q;

  integer seed = 11;
  integer cycle;

  `DESIGN dut (clk, reset, d, q);

  // Ten time units a cycle. Reset moves only between clock edges, and the short
  // pulse at 6 to 8 clears an asynchronous reset design only. Both levels are
  // held for three cycles first, so either polarity starts from reset.
  initial begin
    #5;
    for (cycle = 0; cycle < 500; cycle = cycle + 1) begin
      clk = 1'b1;
      #2 d = $random(seed);
      #1 if (cycle == 3)
        reset = 1'b1;
      else if (cycle > 6 && $random(seed) % 6 == 0)
        reset = ~reset;
      #1 $display("%0d.4 %b %b", cycle, reset, q);
      #1 clk = 1'b0;
      #1 if (cycle > 6 && $random(seed) % 10 == 0) begin
        reset = ~reset;
        #1 $display("%0d.7 %b %b", cycle, reset, q);
        #1 reset = ~reset;
      end else begin
        #2;
      end
      #1 $display("%0d.9 %b %b", cycle, reset, q);
    end
    $finish;
  end

endmodule
