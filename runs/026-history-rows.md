# Run 026: history out of the top corner, registered capture delay RAM

The two fixes that followed `runs/025`, on one netlist (sha256
5a4edc5ef28b3afe, the RTL of a404dd5 with the capture delay RAM registered
and the four-state fixes of 0a83fd8):

* `constraints/floorplan.py` keeps side 0 of the history out of EBR row 22
  between x 42 and 71; side 0 takes the rest of row 22 and row 46 from the
  left, side 1 row 70, the rest of row 46 and then row 82.
* `cap_rows.sv` registers the delay RAM's read word before the tag check.

`make release SEEDS="61 62 63 64 65 66 67 68"` placed and routed the netlist
with the new floorplan. For a control, seeds 61 to 64 of the same netlist were
placed and routed at the same time with the floorplan of a404dd5, from a
second checkout, with the same release settings.

| Seed | Floorplan | Place, route (s) | Route | Core `clk` (MHz) | `sdram_clk` (MHz) | Hold violations |
|---|---|---|---|---|---|---|
| 61 (committed) | new | 896, 251 | converged at pass 69 | 91.50, missed by 0.08 ns | 142.41 | 0 |
| 62 | new | 809, 225 | converged at pass 49 | 93.24 | 128.68, missed | 0 |
| 63 | new | 916, 225 | converged at pass 46 | 93.29 | 152.81 | 0 |
| 64 | new | 1,070, 215 | converged at pass 54 | 81.47, missed | 161.26 | 0 |
| 65 | new | 1,090, 230 | converged at pass 68 | 88.42, missed | 157.60 | 0 |
| 66 | new | 846, 285 | converged at pass 90 | 92.32 | 114.59, missed | 0 |
| 67 | new | 1,047, 240 | converged at pass 65 | 101.62 | 135.72 | 0 |
| 68 | new | 885, 225 | converged at pass 50 | 77.33, missed | 147.89 | 0 |
| 61 | old | | diverged at pass 40: 11,111 overused wires | | | |
| 62 | old | | diverged at pass 52: 419 | | | |
| 63 | old | | diverged at pass 40: 4,181 | | | |
| 64 | old | | diverged at pass 40: 9,305 | | | |

Every route with the new floorplan converged, against none of four with the
old one on the same netlist and three of eight on a404dd5 (`runs/025`).
Seeds 63 and 67 meet every clock with no hold violation. The receive
groups, phase reference, bridge, USB, edge and DQ clocks met on all eight.

## Where the units went

Median placement of the units' logic cells, in tiles:

| Run | Capture core | Capture rows | Bridge | SDRAM controller | Offload | History logic |
|---|---|---|---|---|---|---|
| a404dd5, seed 63 | (58, 16) | (85, 7) | (65, 13) | (55, 5) | (55, 12) | (66, 45) |
| a404dd5, seed 62 | (51, 23) | (69, 9) | (62, 18) | (54, 5) | (58, 4) | (66, 50) |
| this run, seed 63 | (65, 6) | (87, 7) | (72, 12) | (57, 5) | (60, 12) | (59, 69) |
| this run, seed 62 | (65, 8) | (86, 8) | (77, 11) | (55, 4) | (61, 5) | (59, 71) |

The capture core now keeps to the top rows, and the tap lanes fill the rows
below it: in the window x 44 to 68, y 8 to 36 the tap lanes hold 1,924 LUTs
on seed 63 (1,007 on seed 61 of `runs/025`) and the capture core 197 (546).
The RUDY demand in that window stays at 87 to 106 tiles of wire per tile, so
the gain is not less demand there but less mixing of the capture unit and
bridge, whose slow and crossing paths router2 weights as critical, with the
tap logic.

## Worst paths of the seeds that missed

```
seed 61, clk: 10.53 ns of route, u_core.u_dft.load_copy[3].load (72,8) -> group_re CE (12,8)
seed 64, clk: 11.59 ns of route, u_tx.u_clocking.reset_copy[2].released (103,44) -> u_rx.groups[1] LSR (10,45)
seed 65, clk: 10.91 ns of route, u_core.u_dft.stage[14] (74,14) -> u_core.u_dft.out_data CE (22,27)
seed 68, clk: 12.25 ns of route, u_tx.u_clocking.reset_copy[2].released (100,47) -> u_rx.groups[1] LSR (39,49)
seed 62, sdram_clk: 7.09 ns of route, u_capture.u_sdram.local_rst_n (105,11) -> controller flop LSR (14,12)
seed 66, sdram_clk: skid_fill (94,3) -> next_precharge_write -> start_write CE (19,11), 8.15 ns of route
```

Four causes, one net each:

* Synthesis merged the forward DFT's stage 1 into group load copy 3, so that
  copy also enabled the 32 index registers, which sit by the index's far
  consumers, and the placer pulled it 60 columns from its group flops.
* One stage register enables all 384 DFT output flops and also the index
  copy by the far consumers.
* The receive side's reset copy is one flop, placed by the transmit
  sequencer, for loads from the left edge to the middle.
* The SDRAM controller's reset copy landed at the right end of a controller
  that runs along the whole top edge.

## Crossings

`make crossings` passes on seed 63: every crossing listed, synchronised and
bounded. On seed 67 it fails on one synchroniser, which
`constraints/synchronisers.py` could not move, since no free flop site was
closer within its search:

```
crossings: FAIL: offload_read_pointer: first to second flop u_capture.u_offload_fifo.w_seen_gray -> u_capture.u_offload_fifo.w_seen_gray takes 2.209 ns, above 1.878 ns
```

## Fix that followed

* The DFT takes the index enable from a kept flop of its own and loads each
  quarter of its output from a kept copy of the last stage, and the stage
  register is kept, so none of them is merged.
* Every core reset copy is two flops deep, the first by the sequencer and the
  second free to go to its loads. All copies release on the same edge, one
  core cycle later than before.
* The SDRAM controller's reset copy takes a fixed site in the middle of the
  top edge, beside the SDRAM reset (X65/Y3).

`runs/026-placement-seed63.png` shows the placement of seed 63.

## Not checked

No bitstream was loaded on hardware. The controller path of seed 66 was not
acted on.
