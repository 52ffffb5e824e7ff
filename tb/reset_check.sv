// Checker that every core reset copy changes together with the first one.
`timescale 1ps/1ps
module reset_check
  import korat_tb_pkg::*;
#(
  parameter int COPIES = 1
) (
  input logic              clk,         // core clock
  input logic              source_n,    // reset pin and core PLL lock
  input logic [COPIES-1:0] copies
);

  typedef struct {
    bit     level;
    real    at_ps;
    longint at_edge;                    // -1 off a core clock edge
    bit     with_source;                // in the time step of a pin or lock fall
  } change_t;

  string   names [COPIES];
  change_t changes [COPIES][$];

  longint edges;
  real    edge_ps = -1.0;
  real    source_ps = -1.0;

  always @(posedge clk) begin
    edges++;
    edge_ps = $realtime;
  end

  always @(negedge source_n) source_ps = $realtime;

  // CHANGE RECORD
  // The edge and the source are read 1 ps after the change, because the clock
  // process and the flop outputs can run in either order within one time step.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    always @(copies[copy]) begin
      change_t change;
      change.level = copies[copy];
      change.at_ps = $realtime;
      #1;
      change.at_edge = edge_ps == change.at_ps ? edges : -1;
      change.with_source = source_ps == change.at_ps;
      changes[copy].push_back(change);
    end
  end

  function automatic string moment(change_t change);
    if (change.at_edge < 0) return $sformatf("%0.3f ns, off a core clock edge", change.at_ps / 1.0e3);
    return $sformatf("core edge %0d (%0.3f ns)", change.at_edge, change.at_ps / 1.0e3);
  endfunction

  // FINAL CHECK
  // Every copy must be released exactly once per core reset, the first at the end
  // of the board reset, and on the core clock edge of the first copy. Assertion is
  // asynchronous, so every copy must fall in the time step of the pin or lock fall.
  task automatic final_check(int releases);
    for (int copy = 0; copy < COPIES; copy++) begin
      int rises = 0, falls = 0;
      foreach (changes[copy][k]) begin
        change_t change = changes[copy][k];
        if (change.level) begin
          rises++;
          if (change.at_edge < 0)
            fail("reset copy", $sformatf("%s released at %s", names[copy], moment(change)));
        end else begin
          falls++;
          if (!change.with_source)
            fail("reset copy", $sformatf("%s asserted at %s, not in the time step of a reset pin or core PLL lock fall",
                                         names[copy], moment(change)));
        end
      end
      check(rises == releases && falls == releases - 1, "reset copy",
            $sformatf("%s has %0d releases and %0d assertions, the scenario applies %0d releases",
                      names[copy], rises, falls, releases));

      if (copy == 0) continue;
      for (int k = 0; k < changes[copy].size() || k < changes[0].size(); k++) begin
        if (k >= changes[copy].size() || k >= changes[0].size()) begin
          fail("reset copy", $sformatf("%s has %0d changes, %s has %0d", names[copy], changes[copy].size(),
                                       names[0], changes[0].size()));
          break;
        end
        if (changes[copy][k].level != changes[0][k].level || changes[copy][k].at_ps != changes[0][k].at_ps)
          fail("reset copy", $sformatf("%s %s at %s, %s at %s", names[copy],
                                       changes[copy][k].level ? "released" : "asserted", moment(changes[copy][k]),
                                       names[0], moment(changes[0][k])));
        else
          pass();
      end
    end

    foreach (changes[0][k])
      $display("reset: %s %s at %s, %0d copies compared", names[0],
               changes[0][k].level ? "released" : "asserted", moment(changes[0][k]), COPIES);
  endtask

endmodule
