# Run 022: release run of 00a1b87, the first seed to meet every clock

`make release SEEDS="61 62 63 64 65 66 67 68"` on 00a1b87 in a clean
worktree. Against `runs/021` it folds the 90 reset inverters into the
flip-flops' LSRMUX after synthesis (`flow/reset_inverters.py`, 6,644
flip-flops). The RTL is that of 578b696. After packing the design takes 59,317
flip-flops (70%) and 48,652 LUTs (58%), 90 LUTs fewer than in `runs/021`.

| Seed | Place, route (s) | Route | Core `clk` | `sdram_clk` | Hold violations |
|---|---|---|---|---|---|
| 61 (committed) | 1,231, 361 | stopped by the watch at pass 52: 471 overused wires, lowest 227 at pass 31 | | | |
| 62 | 1,183, 1,020 | stopped by the watch at pass 40: 5,261, lowest 1,054 at pass 21 | | | |
| 63 | 1,202, 330 | converged at pass 64 | 99.74 MHz, met | 165.89 MHz, met | 0 |
| 64 | 1,199, 2,730 | stopped by hand at pass 38: 10,679, lowest 1,966 at pass 17 | | | |
| 65 | 1,096, 325 | converged at pass 77 | 72.06 MHz, missed | 139.88 MHz, met | 0 |
| 66 | 1,586, 2,340 | stopped by hand at pass 29: 11,335, lowest 4,193 at pass 14 | | | |
| 67 | 1,692, 1,861 | stopped by the watch at pass 40: 5,827, lowest 1,361 at pass 23 | | | |
| 68 | 1,473, 2,455 | stopped by hand at pass 34: 10,257, lowest 2,630 at pass 16 | | | |

Seed 63 meets every clock of the design with no hold violation, and nextpnr
exits 0 on it:

```
Info: Max frequency for clock                      '$glbnet$clk': 99.74 MHz (PASS at 92.17 MHz)
Info: Max frequency for clock                '$glbnet$sdram_clk': 165.89 MHz (PASS at 133.12 MHz)
Info: Max frequency for clock                '$glbnet$phase_ref': 135.01 MHz (PASS at 92.17 MHz)
Info: Max frequency for clock '$glbnet$u_rx.groups[0].group_clk': 129.47 MHz (PASS at 92.17 MHz)
Info: Max frequency for clock '$glbnet$u_rx.groups[1].group_clk': 129.84 MHz (PASS at 92.17 MHz)
Info: Max frequency for clock               '$glbnet$bridge_clk': 103.76 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock   '$glbnet$rx_a_clk$TRELLIS_IO_IN': 699.30 MHz (PASS at 184.33 MHz)
Info: Max frequency for clock   '$glbnet$rx_b_clk$TRELLIS_IO_IN': 758.15 MHz (PASS at 184.33 MHz)
```

`make crossings` passes on it (every crossing listed, synchronised and
bounded), `flow/pnr.sh` packed its bitstream, and `make netlist-smoke` passes
on the folded netlist (`latency_min`, 10,757 checks), which simulates the
flip-flops with their LSRMUX.

| Seed 63 | `runs/021` (578b696) | 00a1b87 |
|---|---|---|
| Core `clk` | 97.29 MHz | 99.74 MHz |
| `sdram_clk` | 125.41 MHz | 165.89 MHz |
| `phase_ref` | 138.37 MHz | 135.01 MHz |
| Route | converged at pass 87 | converged at pass 64 |

The worst core path of seed 63 is now the receive register answer (10.03 ns),
and the worst SDRAM path the offload FIFO's write-side fill count (6.03 ns).
Seed 65 misses the core clock on one path:

```
Info:    routing  13.48  13.88 Net u_rx.read_go_late (31,18) -> (105,77)
Info:      setup  0.00  13.88 Source u_rx.port_live_TRELLIS_FF_Q_1.CE
```

Since 578b696 the receive live flags have no reset, so nothing holds them by
the receive side, and the placer put them by the status lights in the far
corner (AK28 to AK32). 5d2eb69 takes the lights through four stages.

Three routes whose overuse grew past 10,000 were stopped by hand at passes 29
to 38, before the watch may act, to free cores for the next run, so
`make release` wrote no report. Two of eight routes converged, as in
`runs/021`. We counted the LUTs that each placement puts in x 44 to 68, y 10
to 34, the corner of `runs/020`:

| Placements of | Converged | Did not converge |
|---|---|---|
| `runs/018` | 3,002 | 3,012, 3,177, 3,413 |
| `runs/021` | 2,878, 3,093 | 3,080, 3,322, 3,360, 3,366, 3,393, 3,575 |
| `runs/022` | 3,030, 3,217 | 3,206, 3,320, 3,329, 3,354, 3,414, 3,508 |

The routes that converged lie at the low end, with overlap between 3,000 and
3,220, so the corner's density is a tendency and not a rule. A run with the
tap engine kept out of the top of that corner (`TAPS_BAND=1`) tests it.

`runs/022-placement-seed63.png` shows the placement of seed 63.

## Not checked

The bitstream was not loaded on hardware.
