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
    int     copy;
    bit     level;
    longint at_edge;                    // last core edge before the next sample
    real    at_ps;
  } change_t;

  string   names [COPIES];
  change_t changes [$];                 // every copy, in order of the samples
  int      late_assertions [COPIES];

  logic [COPIES-1:0] last = '0;
  longint            edges;
  real               edge_ps = -1.0;

  // CHANGE RECORD
  // The copies are sampled on every core edge and compared with the previous
  // sample, which costs one compare per cycle. A wait on each copy slowed every
  // scenario noticeably. A release on edge n is seen as a change by edge n + 1.
  always @(posedge clk) begin
    if (copies != last)
      for (int copy = 0; copy < COPIES; copy++)
        if (copies[copy] != last[copy])
          changes.push_back('{copy, copies[copy], edges, edge_ps});
    last = copies;
    edges++;
    edge_ps = $realtime;
  end

  // The core reset is asserted asynchronously, so every copy must be low 1 ps
  // after the reset pin or the core PLL lock falls, whatever the clock does.
  always @(negedge source_n) begin
    #1;
    for (int copy = 0; copy < COPIES; copy++)
      if (copies[copy]) late_assertions[copy]++;
  end

  function automatic string verb(change_t change);
    return change.level ? "released at" : "asserted after";
  endfunction

  function automatic string moment(change_t change);
    return $sformatf("core edge %0d (%0.3f ns)", change.at_edge, change.at_ps / 1.0e3);
  endfunction

  // FINAL CHECK
  // Every copy must be released once at the end of the board reset and once
  // after each core reset, asserted in between, and change on the same core edge
  // as the first copy.
  task automatic final_check(int releases);
    change_t first [$];
    foreach (changes[k]) if (changes[k].copy == 0) first.push_back(changes[k]);

    for (int copy = 0; copy < COPIES; copy++) begin
      change_t own [$];
      int      rises = 0, falls = 0;
      foreach (changes[k]) if (changes[k].copy == copy) own.push_back(changes[k]);
      foreach (own[k])
        if (own[k].level) rises++;
        else falls++;
      check(rises == releases && falls == releases - 1, "reset copy",
            $sformatf("%s has %0d releases and %0d assertions, the scenario applies %0d releases",
                      names[copy], rises, falls, releases));
      check(late_assertions[copy] == 0, "reset copy",
            $sformatf("%s still high 1 ps after the reset pin or core PLL lock fell, %0d times",
                      names[copy], late_assertions[copy]));

      if (copy == 0) continue;
      for (int k = 0; k < own.size() || k < first.size(); k++) begin
        if (k >= own.size() || k >= first.size()) begin
          fail("reset copy", $sformatf("%s has %0d changes, %s has %0d", names[copy], own.size(), names[0],
                                       first.size()));
          break;
        end
        if (own[k].level != first[k].level || own[k].at_edge != first[k].at_edge)
          fail("reset copy", $sformatf("%s %s %s, %s %s %s", names[copy], verb(own[k]), moment(own[k]), names[0],
                                       verb(first[k]), moment(first[k])));
        else
          pass();
      end
    end

    foreach (first[k])
      $display("reset: %s %s %s, %0d copies compared", names[0], verb(first[k]), moment(first[k]), COPIES);
  endtask

endmodule
