# Run 029: history read ports kept in one row (exploration, not adopted)

On seed 66 of `runs/028` the worst core path ran from a history read port's
address logic to one of its three block RAMs, which the floorplan had put in
row 46 while the other two sat in row 82, because the history sites are filled
in name order across the row boundaries. This run keeps the three RAMs of every
read port in one row (`HISTORY_WHOLE_PORTS=1` in `constraints/floorplan.py`,
default off), on the same netlist as `runs/028` (sha256 270e228095b031d6,
735c602), with the release settings (timing weights, no allow-fail), from a
second checkout:

    HISTORY_WHOLE_PORTS=1 EXPLORE=0 ROUTE_TIMING=1 ALLOW_FAIL=0 DENSITY=0.7 bash flow/pnr.sh 61   # and 62 to 68

| Seed | Place, route (s) | Route | Core `clk` (MHz), this run | Core `clk` (MHz), `runs/028` | `sdram_clk` (MHz) | Hold violations |
|---|---|---|---|---|---|---|
| 61 (committed) | 797, 240 | converged at pass 88 | 90.79, missed | 94.42 | 159.11 | 0 |
| 62 | 872, 225 | converged at pass 51 | 114.09 | 95.42 | 143.51 | 0 |
| 63 | 970, 215 | converged at pass 58 | 102.71 | 91.72, missed | 137.80 | 0 |
| 64 | 842, 200 | converged at pass 46 | 97.27 | 88.73, missed | 144.57 | 0 |
| 65 | 1,201, 235 | converged at pass 56 | 91.79, missed | 84.58, missed | 164.66 | 0 |
| 66 | 805, 256 | converged at pass 83 | 85.20, missed | 88.73, missed | 145.43 | 0 |
| 67 | 873, 250 | converged at pass 89 | 94.13 | 104.70 | 163.83 | 0 |
| 68 | 901, 215 | converged at pass 48 | 101.00 | 95.72 | 168.18 | 0 |

Every route converged and five of eight meet every clock (four in
`runs/028`), but the committed seed 61 misses the core clock on the receive
side's reset copy:

```
Info:   clk-to-q  0.40  0.40 Source u_tx.u_clocking.reset_copy[2].released_TRELLIS_FF_Q.Q
Info:    routing 10.33 10.73 Net core_rst_n[2] (77,59) -> (3,51)
Info:      setup  0.29 11.02 Source u_rx.groups[1].u_restart.group_release_..._TRELLIS_FF_Q_2.LSR
```

The last stage of that copy still serves loads from the receive pins on the
left edge to the middle of the die. On seeds 65 and 66 the worst paths are a
tap list control net (`u_core.u_taps.active`, 4.42 ns, then a stream map RAM
read) and a tap lane slot register (9.66 ns of route).

## Decision

Not adopted: with it the release condition fails on the committed seed, while
`runs/028` meets it. The setting stays in the floorplan script, off by
default, and the next step for the core clock is a reset copy for each
receive group. No crossing check was run on these routes.

`runs/029-placement-seed62.png` shows the placement of seed 62.
