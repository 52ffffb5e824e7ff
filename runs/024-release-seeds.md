# Run 024: release run of 8280332

`make release SEEDS="61 62 63 64 65 66 67 68"` on 8280332, which takes the
capture unit's read word in two halves (the worst core path of `runs/023`).
After packing the design takes 59,398 flip-flops (71%) and 48,657 LUTs (58%).

| Seed | Place, route (s) | Route | Core `clk` | `sdram_clk` | Hold violations |
|---|---|---|---|---|---|
| 61 (committed) | 1,712, 426 | diverged at pass 43: 1,009 overused wires, lowest 398 at pass 28 | | | |
| 62 | 1,358, 426 | diverged at pass 47: 607, lowest 296 at pass 30 | | | |
| 63 | 1,382, 450 | diverged at pass 45: 1,026, lowest 472 at pass 30 | | | |
| 64 | 1,446, 456 | diverged at pass 40: 1,292, lowest 580 at pass 24 | | | |
| 65 | | stopped by hand at pass 38: 11,894, lowest 2,368 at pass 16 | | | |
| 66 | 1,655, 1,346 | diverged at pass 40: 7,490, lowest 1,271 at pass 21 | | | |
| 67 | 1,304, 290 | converged at pass 61 | 81.10 MHz, missed | 169.32 MHz, met | 0 |
| 68 | 1,431, 430 | diverged at pass 93: 187, lowest 76 at pass 46 | | | |

Seed 65 was stopped by hand at the end of the session, so it has no run
record and `make release` wrote no report. On seed 67 every clock but the core
clock met its target. Its worst core path is the release of the receive
side's reset copy, which the placer put on the right of the die:

```
Info:    routing  11.65  12.04 Net core_rst_n[2] (111,49) -> (15,8)
Info:      setup  0.29  12.33 Source u_rx.port_data_TRELLIS_FF_Q_352.LSR
```

Reset copy 2 serves the receive side and its register slice, and its loads
run from the receive pins on the left to the receive output registers, which
the DFT pulls to the middle, so one register cannot sit near all of them. The
next step is a reset copy for each group of those loads, or the copy fixed by
the receive side.

`runs/024-placement-seed67.png` shows the placement of seed 67.

## Not checked

No crossing check, since no seed met every clock. The bitstream of seed 67 was
packed but not loaded on hardware.
