# Run 023: sixteen seeds of 5d2eb69, a placement region and a wider route box

`make release SEEDS="61 62 63 64 65 66 67 68"` on 5d2eb69 in a clean
worktree, then seeds 69 to 76 of the same netlist with `flow/pnr.sh` in
release mode. Against `runs/022` the RTL loads each DFT group slot from a copy
of stage 1 of its own (0c8b64d) and takes the status lights through four
stages (5d2eb69). Synthesis gave 20,266 LUT4, 6,804 CCU2C, 2,058 DPR16X4 and
59,480 flip-flops, and the fold took 90 inverters off 6,650 flip-flops.

The routes of seeds 66 and 68 were cut short by hand while they ran, by a
stop meant for the routes of `runs/022` in another folder, and were routed
again on their own placements with the first version of `REUSE_PLACEMENT`
(8a926c8), which did not yet record the reuse in `run.info`.

| Seed | Place, route (s) | Route | Core `clk` | `sdram_clk` | Hold violations |
|---|---|---|---|---|---|
| 61 (committed) | 1,747, 645 | diverged at pass 41: 3,482 overused wires, lowest 620 at pass 26 | | | |
| 62 | 1,516, 465 | diverged at pass 40: 1,493, lowest 583 at pass 24 | | | |
| 63 | 1,394, 566 | diverged at pass 40: 2,375, lowest 778 at pass 25 | | | |
| 64 | 1,859, 2,921 | diverged at pass 40: 12,970, lowest 2,028 at pass 17 | | | |
| 65 | 1,211, 430 | converged at pass 110 | 94.91 MHz, met | 169.72 MHz, met | 0 |
| 66 | 1,416, 690 | diverged at pass 40: 2,709, lowest 826 at pass 22 | | | |
| 67 | 1,538, 2,741 | diverged at pass 40: 14,967, lowest 2,090 at pass 15 | | | |
| 68 | 1,755, 921 | diverged at pass 40: 3,838, lowest 1,169 at pass 20 | | | |
| 69 | 1,511, 1,741 | diverged at pass 40: 8,209, lowest 1,464 at pass 20 | | | |
| 70 | 1,260, 406 | diverged at pass 40: 1,242, lowest 595 at pass 21 | | | |
| 71 | 1,327, 380 | diverged at pass 63: 355, lowest 163 at pass 46 | | | |
| 72 | 1,241, 626 | diverged at pass 41: 3,109, lowest 919 at pass 26 | | | |
| 73 | 1,244, 1,205 | diverged at pass 40: 7,822, lowest 1,201 at pass 19 | | | |
| 74 | 927, 666 | diverged at pass 40: 3,703, lowest 837 at pass 22 | | | |
| 75 | 1,233, 651 | diverged at pass 40: 3,241, lowest 823 at pass 19 | | | |
| 76 | 1,109, 2,171 | diverged at pass 40: 11,710, lowest 1,591 at pass 20 | | | |

Seed 65 meets every clock with no hold violation, and nextpnr exits 0:

```
| seed 65 | release | yes | 110 |  | 0.31 | 0 | 1211, 430 | yes | met |
| clk | 92.16 | 94.9 (+0.31 ns) met |
| sdram_clk | 133.12 | 169.7 (+0.81 ns) met |
| phase_ref | 92.16 | 108.5 (+1.64 ns) met |
| group A | 92.16 | 104.7 (+1.30 ns) met |
| group B | 92.16 | 135.9 (+3.49 ns) met |
| bridge_clk | 60 | 89.9 (+5.54 ns) met |
report_pnr: the committed seed (seed 61) does not meet every clock and hold
```

`make crossings` passes on it and `flow/pnr.sh` packed its bitstream. Its
worst core path is the capture unit's register answer, from the request decode
(`at_off_start`) through the answer mux, with 4.85 ns on its first net.

One of sixteen seeds routed. The watch of `runs/020` ended the others after 6
to 49 minutes of route.

## Tap engine held out of the corner

To test the LUT density of `runs/022`, 4109f26 and 0349433 added an option
(`TAPS_BAND=1`) that put all 71,877 cells of the tap engine in a placement
region, the whole die but rows 2 to 20 between x 40 and 72. Seeds 61 to 64 of
the same netlist were placed with it. HeAP finished in 539 s with a legal
wire length of 675,018 on seed 61 (against about 600,000 without the region),
but its refinement printed no iteration after its first in 35 minutes on any
of the four seeds, and we stopped them. The option was taken out again.

## Wider route box

A route box margin of 16 tiles instead of 8 was tried on the placements of
seeds 62, 63, 70 and 71 (`REUSE_PLACEMENT=1 BOX_MARGIN=16`):

| Seed | Margin 8 | Margin 16 |
|---|---|---|
| 62 | diverged at pass 40, lowest 583 | diverged at pass 47, lowest 321 at pass 30 |
| 63 | diverged at pass 40, lowest 778 | diverged at pass 41, lowest 704 at pass 26 |
| 70 | diverged at pass 40, lowest 595 | diverged at pass 51, lowest 262 at pass 34 |
| 71 | diverged at pass 63, lowest 163 | converged at pass 70, core 72.80 MHz, missed |

The wider box lowers the lowest overuse but routes one placement of four, and
that one misses the core clock on the capture answer path (13.7 ns, 8.17 ns of
it on one net through the corner). The margin stays at 8.

`runs/023-placement-seed65.png` shows the placement of seed 65.

## Not checked

The bitstream was not loaded on hardware.
