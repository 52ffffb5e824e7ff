# Run 057: release 2.3

Release 2.3 is the netlist `f6359b19a5aa7d47` (22,219 LUT4, 7,665 CCU2C, 63,504 flip-flops,
2,496 DPR16X4, 111 DP16KD, 96 MULT18X18D), with one link checker per receive group
(`runs/054`), the memory test's failing-line mask, the list control decode in the stream maps
with the commit gate a cycle ahead (`runs/055`), the crossing repair after the route
(`runs/052`) and synchroniser pairs brought together by eviction. Release 2.2 had 23,933 LUT4,
8,353 CCU2C and 65,598 flip-flops, release 2.1 19,701, 7,352 and 60,770.

The eight fresh seeds of the target were written into this record (2252c32) before the first
run and had never been routed on this netlist: 91, 92, 93, 94, 95, 96, 97 and 98.

## Three release runs

| Commit | What happened |
|---|---|
| 2252c32 | every placement finished (1,086 to 1,204 s), and every route stopped at once: `make release` clears `CROSSING_LIST`, and `constraints/synchronisers.py` read the empty value as the path `.` (`synchronisers: FAIL: .: file missing`) |
| eabc009 | the script takes an empty value as the default list. All four seeds converge; 66, 67 and 62 meet every clock, the committed seed 71 misses the core clock by 0.45 ns |
| 96a25d2 | seed 67 committed (the most core slack of the three that met), `make release` again from a clean clone |

The miss of seed 71 on eabc009 is one net, a transmit-side reset copy that the placer put 71
tiles from the stream map copies it releases:

```
11.01 ns  u_tx.u_clocking.reset_copy[11].released -> u_core.u_taps.u_list.stream_map[0].start_copy
```

| Seed (eabc009) | Passes | Core clock | SDRAM clock | Hold violations | Crossing repair | Result |
|---|---|---|---|---|---|---|
| 71 | 50 | 88.5 MHz (-0.45 ns) | 149.1 MHz (+0.80 ns) | 0 | not needed | core missed |
| 66 | 61 | 94.5 MHz (+0.27 ns) | 139.3 MHz (+0.33 ns) | 0 | not needed | every clock met |
| 67 | 70 | 101.0 MHz (+0.95 ns) | 153.8 MHz (+1.01 ns) | 0 | not needed | every clock met |
| 62 | 55 | 95.5 MHz (+0.37 ns) | 158.6 MHz (+1.21 ns) | 0 | not needed | every clock met |

## Fresh seeds

The placements of the 2252c32 run were routed with the flow of eabc009 (`REUSE_PLACEMENT=1`,
same netlist, same floorplan script, so the same placement that a new run gives). All eight
converge, against four of eight on release 2.2, and five meet every clock:

| Seed | Passes | Core clock | SDRAM clock | Crossing repair | `make crossings` | Result |
|---|---|---|---|---|---|---|
| 91 | 83 | 94.5 MHz (+0.27 ns) | 154.1 MHz | not needed | pass | every clock met |
| 92 | 67 | 100.8 MHz (+0.93 ns) | 155.3 MHz | not needed | pass | every clock met |
| 93 | 55 | 89.1 MHz (-0.37 ns) | 154.4 MHz | not needed | | core missed |
| 94 | 51 | 100.6 MHz (+0.91 ns) | 165.2 MHz | not needed | pass | every clock met |
| 95 | 52 | 116.2 MHz (+2.25 ns) | 171.2 MHz | not needed | pass | every clock met |
| 96 | 97 | 99.6 MHz (+0.81 ns) | 151.2 MHz | one net rerouted | pass | every clock met |
| 97 | 62 | 84.4 MHz (-1.00 ns) | 162.0 MHz | not needed | | core missed |
| 98 | 47 | 87.2 MHz (-0.62 ns) | 161.2 MHz | not needed | | core missed |

The repair of seed 96 moved one DQ launch net and left every other net as router2 had it:

```
sdram_dq_write: u_sdram_pins.g_device[1].data_copy[2] -> u_sdram_pins.g_device[1].taken_early_TRELLIS_FF_Q_15.M arrival 3.204 -> 1.748 ns, bound 2.800 ns
crossing_repair: 1 nets rerouted, every sink over its bound now below it
```

The three misses are single tap engine nets, none in the list control:

```
seed 93  11.22 ns  tap_lane[1].mult[1].u_mult.update[0].product -> update[0].u_sum.mem (14-tile hop)
seed 97  11.85 ns  u_core.taps_beam_index_copy -> early_bank -> lane_group[3].issue_bank (24-tile hop)
seed 98  11.27 ns  u_history.port_group[5].write_index -> read_port[23].replica.0.0 (21-tile hop)
```

## Area against release 2.1 and 2.2

`flow/placement_by_unit.py` on seed 67 of eabc009, beside the placements of `runs/050`:

| | 039 seed 71 | 049 seed 66 | 057 seed 67 |
|---|---|---|---|
| logic cells placed | 115,069 | 126,716 | 121,099 |
| half-perimeter wire | 524,206 | 590,889 | 549,568 |
| side-1 block x 43-70, y 53-80, cells | 8,380 | 8,983 | 8,514 |
| side 0 cells in rows 0-19 | 13,237 | 5,881 | 8,299 |
| side 0 cells in rows 50-69 | 1,350 | 3,525 | 2,869 |
| memory test cells | 0 | 2,433 | 1,057 |
| link checker cells | 0 | 4,715 | 1,648 |
| capture cells in the top-left block | 2,432 | 3,650 | 4,536 |

The tap engine got back about half of the top rows that it lost on release 2.2, and the
side-1 block is back within 134 cells of release 2.1. The capture unit spreads further into
the top-left block than before, into room that the link checkers left.

## make release of 96a25d2

A clean clone of 96a25d2 with an empty `build/` synthesised `f6359b19a5aa7d47` again and
placed and routed the four seeds in release mode (no allow-fail option, router2 with timing
weights, the route watch, the crossing repair). Every seed took the passes of the eabc009 run
and gave its figures exactly.

```
report_pnr: release met on the committed seed and on at least one other
```

| Seed | Passes | Place, route (s) | Core clock | SDRAM clock | DQ clock | Hold violations | `make crossings` | Result |
|---|---|---|---|---|---|---|---|---|
| 67 (committed) | 70 | 919, 400 | 101.0 MHz (+0.95 ns) | 153.8 MHz (+1.01 ns) | 173.6 MHz | 0 | pass, DQ write 0.698 to 2.159 ns | every clock met |
| 66 | 61 | 889, 431 | 94.5 MHz (+0.27 ns) | 139.3 MHz (+0.33 ns) | 165.7 MHz | 0 | pass, DQ write 0.698 to 1.785 ns | every clock met |
| 71 | 50 | 951, 390 | 88.5 MHz (-0.45 ns) | 149.1 MHz (+0.80 ns) | 185.4 MHz | 0 | | core missed |
| 62 | 55 | 1,133, 385 | 95.5 MHz (+0.37 ns) | 158.6 MHz (+1.21 ns) | 171.2 MHz | 0 | pass, DQ write 0.698 to 1.974 ns | every clock met |

The receive groups (121.2 to 136.7 MHz), the phase reference, the bridge, USB and edge clocks
met on all four. Every bitstream packed. The crossing repair found nothing over its bound on
these four. `runs/057-placement-seed67.png` is the committed seed (tap engine red, DFTs orange,
receive and transmit blue, capture purple, bridge and control green).

## Release checks

The RTL of 2252c32 is that of 96a25d2, so these ran on a clean clone of 2252c32 beside the
place and route.

| Check | Result |
|---|---|
| `make sim-release` | 50 of 50 pass |
| `make coverage` | 97.20% (3,225 of 3,318 lines), every scenario passing, 820 s |
| `make netlist-smoke` | `latency_min` passes on `f6359b19a5aa7d47`, 10,782 checks |
| `make four-state` | 159,288 pin changes, none unknown; the planted unknown on `sd_cke` is caught |
| `make pins-check` | 150 ports, each with its pin and I/O standard |
| `make long-runs` | all three pass: `long_capture_104` 139,469,713 checks in 3,692 s (12 streams of 1,864,134 samples, 8,388,603 words, status 0x44, FIFO peak 12 of 2,048, every word read back exact), `long_lists_104` 1,992,671 checks in 273 s, `long_relock_104` live again 168.0 to 185.4 us after the clock returns against 1 ms, 4,092,911 checks in 353 s |
| `make model` | not run: no modelled protocol (register crossing, crossing FIFO reset, full-rate USB write) changed since release 2.2 |

## What was not checked

Seed 71's miss was not answered: a reset copy for the stream map copies would change the
netlist, and the release would have to be built and checked again.

## CI

`bash .ci/run` with an empty HOME on a clean clone of 2517fcd passed in 10 min 54 s (654 s) on
a quiet machine (load average 0.0 at the start): packages 3 s; netlist lane synthesis 310 s,
pin check 2, pack 15; other lane lint 5, unit tests 381 (17 suites), CI scenarios 247 (17),
planted faults 177, model and flow tests 147 (399 passed).
