# Run 049: release 2.2 on 92abcc7

92abcc7 has the RTL of d1d4cb3 and the flow of `runs/045`. We ran `make release` in a fresh
clone of it. Its synthesis gave `7a88dba01799734e` (23,933 LUT4, 65,598 flip-flops, 8,353
CCU2C), the netlist of `runs/046`, and the placements of seeds 66 and 67 were those of
`runs/046` cell for cell (127,235 cells).

| Seed | Passes | Core clock | SDRAM clock | Hold | Crossings | Result |
|---|---|---|---|---|---|---|
| 71 (committed) | 44 | | | | | diverged, lowest 682 wires at pass 29 |
| 66 | 56 | 102.9 MHz (+1.13 ns) | 155.0 MHz (+1.06 ns) | 0 | pass | every clock met |
| 67 | 41 | | | | | diverged, lowest 1,006 at pass 26 |
| 62 | 47 | | | | | diverged, lowest 448 at pass 32 |

```
| seed 71 | release | no  | 44 | 3,857 at pass 44 |      |   | 2053, 1676 | none | missed |
| seed 66 | release | yes | 56 |                  | 1.06 | 0 | 2126, 440  | yes  | met    |
report_pnr: the committed seed (seed 71) does not meet every clock and hold
sdram_dq_write  fixed_phase  sdram -> sdram_dq, 204 paths, routed 0.705 to 2.402 ns   (seed 66)
crossings: every crossing is listed, synchronised and bounded                        (seed 66)
```

Seed 66 met every clock in `runs/046` too, but failed the crossing check there on the DQ write
transfer (4.246 ns). This route of the same placement differs from its first pass (91,705 and
91,972 overused wires), takes 56 passes instead of 61, and brings the slowest DQ write hop to
2.402 ns. Seed 71 diverged in `runs/046` and again here.

The fresh seeds are the placements of `runs/046`, which a clean run reproduces, routed again
with the flow of 92abcc7 in `build/`. Seven of the eight routes repeated `runs/046` pass for
pass (88 was stopped by hand there and by the route watch here):

| Fresh seed | Release 2.1 (`runs/038`) | 92abcc7 |
|---|---|---|
| 81 | core -0.04 ns | core 87.5 MHz (-0.58 ns) |
| 82 | every clock met | diverged, lowest 279 at pass 37 |
| 83 | every clock met | diverged, lowest 341 at pass 34 |
| 84 | every clock met | every clock met, core +0.54 ns, crossings fail |
| 85 | every clock met | every clock met, core +0.16 ns, crossings pass |
| 86 | core -0.60 ns | diverged, lowest 57 at pass 47 |
| 87 | core -0.31 ns | every clock met, core +1.04 ns, crossings pass |
| 88 | every clock met | diverged, lowest 1,163 at pass 22 |

Three of eight meet every clock, against five of eight on release 2.1 and none on the netlist of
20dc865 (`runs/048`). Seed 84 fails `make crossings` on the DQ write transfer (3.060 ns against
2.800 ns) and on two synchroniser hops (`usb_monitor` 2.716 against 2.713 ns,
`capture_write_pointer` 2.053 against 1.878 ns), the router's detours of `runs/047`.

The release checks ran on clean clones of 92abcc7:

| Check | Result |
|---|---|
| `make sim-release` | 50 scenarios pass, latency 154 core cycles in every one |
| `make coverage` | 97.15%, 3,170 of 3,263 lines, 831 s |
| `make netlist-smoke` | `latency_min` passes on `7a88dba01799734e`, 10,782 checks |
| `make four-state` | 159,288 pin changes, none unknown; the planted unknown on `sd_cke` is caught |
| `make long-runs` | all three pass (capture 139,469,713 checks in 3,415 s, lists 1,992,671, relock 4,092,911, live again 168.0 to 185.4 us after the clock returns) |
| `make pins-check` | 150 ports, passes |
| `make model` | 34 variants as expected, 17 min 53 s |
| `bash .ci/run`, empty HOME | passes in 21 min 44 s (1,300 s of steps, synthesis 432 s) |

`usb_rate` in `make sim-release` gives 1.0000 byte per TXE#-low cycle (59.72 MB/s) at full rate
with a chip that never refuses, 0.8949 (45.02 MB/s) with a chip that holds TXE# high for two to
five cycles at random, and 0.5000 (29.94 MB/s) with the every-other-cycle write.

`runs/049-placement-seed66.png` is the placement of seed 66 of this run.

The routes that diverge congest in one place. At the pass with the fewest overused wires, rows
58 to 82 hold 76% to 91% of the congestion map on seeds 62, 63, 67, 82, 83 and 86 of
`runs/046` (`flow/route_heatmap.py`), the band between the tap rows at y 58 and the side-1
history at y 70. By net, the tap lanes' multipliers take most of it:

```
seed 71 of runs/046, pass 44, 834 overused net-wires
   397 u_core.u_taps.tap_lane[].mult[]      (read and write addresses of the gain RAM copies,
                                             crossbar picks and group registers)
    71 u_core.u_taps.history_q[]
    65 u_core.u_taps.u_history.read_port[]
    55 u_core.u_taps.lane_bus[]
    35 u_core.u_taps.u_list.valid_bank[][]
```

The release condition on the committed seed is not met. The attempts since the first bring-up
netlist (area in `runs/043`, single paths in `runs/045`, the answer copy in `runs/046`, locked
crossing routes in `runs/047`, the netlist choice in `runs/048`) each answered the miss it was
drawn from, and the next route moved the miss elsewhere: into the tap engine's congested side-1
block (rows 58 to 82), into the list control's decode, or into divergence.
