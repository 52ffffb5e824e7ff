# Run 028: release run of 735c602, every clock met on the committed seed

`make release SEEDS="61 62 63 64 65 66 67 68"` on the netlist of 735c602
(sha256 270e228095b031d6): the run 027 netlist plus a read index byte for
each receive group and select registers for each side of the capture rows.
Same flow as `runs/025` to `runs/027`: HeAP at density 0.7, router2 with
timing weights and a box margin of 8, route watch, no allow-fail.

| Seed | Place, route (s) | Route | Core `clk` (MHz) | `sdram_clk` (MHz) | Hold violations | Result |
|---|---|---|---|---|---|---|
| 61 (committed) | 1,005, 215 | converged at pass 47 | 94.42 (+0.26 ns) | 163.5 | 0 | every clock met |
| 62 | 1,042, 231 | converged at pass 49 | 95.42 (+0.37 ns) | 153.4 | 0 | every clock met |
| 63 | 818, 246 | converged at pass 72 | 91.72 (-0.05 ns) | 147.9 | 0 | core missed |
| 64 | 909, 295 | converged at pass 119 | 88.73 (-0.42 ns) | 148.7 | 0 | core missed |
| 65 | 981, 201 | converged at pass 44 | 84.58 (-0.97 ns) | 180.6 | 0 | core missed |
| 66 | 858, 255 | converged at pass 95 | 88.73 (-0.42 ns) | 164.5 | 0 | core missed |
| 67 | 990, 280 | converged at pass 115 | 104.70 (+1.30 ns) | 146.9 | 0 | every clock met |
| 68 | 1,066, 235 | converged at pass 59 | 95.72 (+0.40 ns) | 134.3 (+0.06 ns) | 0 | every clock met |

All eight routes converged, and seeds 61, 62, 67 and 68 meet every clock with
no hold violation. Of the release seeds 61 to 64, the committed seed 61 and
seed 62 meet every clock, so the release condition holds on this netlist:

```
report_pnr: release met on the committed seed and on at least one other
```

Every clock but the core clock met on all eight: receive groups 114.7 to
135.3 MHz, phase reference 99.9 to 110.4 MHz, SDRAM 134.3 to 180.6 MHz,
bridge 104.1 to 113.4 MHz, USB pin clock above 560 MHz, edge clocks above
545 MHz and the DQ clock above 401 MHz (targets 92.16, 92.16, 133.12, 60, 60,
184.32 and 133.12 MHz).

## Worst core paths of the seeds that missed

```
seed 63: u_tx.u_clocking.reset_copy[4].released (120,65) -> u_core.u_regs status flop LSR (67,13), 10.22 ns of route
seed 64: u_core.u_taps.u_list.valid_bank[0] (50,73) -> stream map clash check -> clash_q, 8.00 ns of route on valid_flags[26]
seed 65: u_core.u_taps.u_list.lookup_slot (96,88) -> stream_map[5] entry RAM write data (22,88), 10.60 ns of route
seed 66: history port_group[7].bank (43,85) -> read_port[28] delay RAM -> read_addr[6] -> replica RAM at (96,46), 6.03 ns on the last net
```

Each is one net across a large part of the die: a reset copy whose loads run
from the transmit side to the register decoder (seed 63), and tap list and
history control nets (seeds 64 to 66). On seed 66 the three block RAMs of one
history read port are split between row 46 and row 82, because the floorplan
fills its site list in name order across the row boundary.

## Crossings

`make crossings` on the four seeds that meet every clock:

| Seed | Result |
|---|---|
| 61 (committed) | every crossing listed, synchronised and bounded |
| 62 | every crossing listed, synchronised and bounded |
| 67 | fails on the SDRAM write data of device 1, bit 14: 4.377 ns from `u_sdram_pins.g_device[1].data_fall` to the DQ output cell, above 4.100 ns of the 4.695 ns window |
| 68 | every crossing listed, synchronised and bounded |

The synchronisers of the crossing list are at most a tile apart on seeds 61
and 62 (`reg_request` 0.705 ns of 2.713 ns on seed 61), where seed 63 of
a404dd5 had 3.237 ns and seed 67 of `runs/026` 2.209 ns.

## Nine lanes

The nine-lane netlist (`make synth9`, the RTL of ab7a2db with `LANES` 9) was
placed on seed 61 with the same floorplan and routed in release mode beside
this run. Packed, it takes 64,714 flip-flops (77%) and 51,960 LUTs (62%). Its
route fell to 5,961 overused wires at pass 13 and rose to 19,533 at pass 26;
it was stopped by hand at pass 26, and it has no run record.

`runs/028-placement-seed61.png` shows the placement of the committed seed.

## Not checked

No bitstream was loaded on hardware. The netlist smoke test and line coverage
did not run on this RTL.
