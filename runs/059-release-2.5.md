# Run 059: release 2.5

Release 2.4 (`907c5a94b8fe7ab1`) met every clock on the committed seed 67 only. Seeds 66 and
71 missed on `collect_last` into `dsum_index`, a 112-tile hop, and seed 62 on a history group
register into a read port's block RAM address through the delay table and the address
subtraction (`runs/058`). The mend takes the register far from its loads out of each structure
wherever it occurs in the tap engine, in three `make release` runs on clean clones, each with
the four seeds of the Makefile (67 committed, 66, 71, 62).

## Run A: 867480f, tap engine structures

Four changes (review rows G1 to G4): `dsum_data` and `dsum_index` without the `collect_last`
enable; each history read port registers its block RAM address, formed from the group
registers; copies of `active` and the swap indices beside the bank decision; one start copy of
the map build per stream. Netlist `37c6351e7a19c9a7`, 22,358 LUT4, 7,667 CCU2C, 63,470 FF.

```
report_pnr: release met on the committed seed and on at least one other
```

All four seeds met every clock: core +1.29, +0.19, +0.34 and +0.79 ns. The review of the
change then found an output that moved: with the delay table read from the group registers and
written from the port registers, a commit right after a core reset gave the port the old delay
and the lanes the new one for one sample before the anchor, which read history written before
the reset (`reset_commit_9`, added after, fails on 867480f with `MISMATCH index -1 destination 8
expected I 0 Q 0 actual I -100 Q -42`). Run A's netlist was therefore not released.

## Run B: f762806, delay table written from the group registers

The table write moved to the group registers with the read, which gives release 2.4's
read-to-write relation exactly. Netlist `36273402a2e39e22`, 22,385 LUT4, 62,958 FF.

```
report_pnr: the committed seed (seed 67) does not meet every clock and hold
```

Seeds 66 and 71 met (+0.67 and +0.60 ns); 67 missed by 0.07 ns and 62 by 1.29 ns, on two
structures outside the first four:

```
67  10.92 ns  u_capture.u_core.trig_sync -> settings_locked -> mem_accept -> off_refused CE LUT -> off_length_q CE (4.13 ns last hop)
62  11.85 ns  u_tx.u_clocking.reset_copy[11].released -> u_core.u_taps.u_list.stream_map[8].slot_copy (52 tiles, 306 loads)
```

The offload answer's start and length (47 flops) were enabled by the acceptance decode, and
one core reset copy cleared the copy flops of all 18 stream maps. Rows G5 and G6 change them:
start and length load on every request, and the stream maps of lanes 0 to 4 and 5 to 8 take a
reset copy each (`RESET_COPIES` 14).

## Run C: 720ba90, offload answer and stream map reset

Netlist `9e0c454fd99f7d75`, 22,392 LUT4, 62,960 FF.

```
seed 67: not routed, stopped: diverged at pass 266: 114 overused wires, lowest 4 at pass 172
seed 62  11.88 ns  u_core.u_timeline.tl_index -> u_tx.next_index -> entries read -> tag check (37-tile hop, 4.62 ns)
report_pnr: the committed seed (seed 67) does not meet every clock and hold
```

Seeds 66 and 71 met (+0.86 and +0.38 ns). The route of seed 67 came down to 4 overused wires
at pass 172 in the window x 59 to 77, y 52 to 73, and then grew back to 114 until the route watch
stopped it. The miss of seed 62 was the timeline's shared index register into the transmit
side, which row G7 changes: the timeline loads copies of `tl_run`, `tl_sample_start` and
`tl_index[7:0]` for the transmit side, with an assertion on every edge.

## Run D: a970823, transmit copies of the timeline

Netlist `0717b9189d0e40c4`, 22,392 LUT4, 7,673 CCU2C, 62,969 FF, 2,496 DPR16X4, 111 DP16KD,
96 MULT18X18D.

```
report_pnr: the committed seed (seed 67) does not meet every clock and hold
67  10.86 ns  u_core.u_taps.u_history.read_port[19].far_q -> tap_lane[8].mult[1] crossbar select (19-tile hop)
66  12.06 ns  u_core.taps_beam_index_copy -> since subtraction -> u_core.u_taps.next_elapsed (7-tile hops, 18 endpoints)
71  10.94 ns  u_core.u_dft.take_copy[2].take -> u_core.u_dft.out_data (68-tile hop)
```

Seed 62 met every clock (+1.15 ns) and passes `make crossings`. The misses are the history's far
output register into the crossbar of lane 8, the bank decision's 32-bit subtraction and ramp
saturation in the cycle of `beam_valid` (also the second miss of seed 62 of release 2.4, 11.08 ns),
and a take copy of the forward DFT into the output data registers by the history write ports.

## Before and after

Core clock slack in ns on the four release seeds, `make release` on clean clones:

| Netlist | 67 (committed) | 66 | 71 | 62 | Condition |
|---|---|---|---|---|---|
| release 2.4, `907c5a94b8fe7ab1` | +1.26 | -0.03 | -1.32 | -1.28 | not met |
| A, 867480f, `37c6351e7a19c9a7` | +1.29 | +0.19 | +0.34 | +0.79 | met, withdrawn (output defect) |
| B, f762806, `36273402a2e39e22` | -0.07 | +0.67 | +0.60 | -1.29 | not met |
| C, 720ba90, `9e0c454fd99f7d75` | not routed | +0.86 | +0.38 | -1.03 | not met |
| D, a970823, `0717b9189d0e40c4` | -0.01 | -1.50 | -0.09 | +1.15 | not met |

Every other clock met on every routed seed of the four runs, with no hold violation, and every
routed seed packed. The paths of rows G1, G2 and G4 to G7 stayed under the period in every later
run (`flow/path_groups.py`, at most 10.47 ns, `swap_copy` into `next_load` on seed 71 of run C).
The bank decision of row G3 missed again on seed 66 of run D, from the beam index copy rather than
the swap index: its subtraction and ramp saturation in the cycle of `beam_valid` are logic depth
with hops of 7 tiles, not distance. Of the sixteen seed runs, nine met every clock. Three attempts, each from the reports of the run before, leave the condition
missed on the committed seed, by 0.07 ns, by a route that did not converge and by 0.01 ns.
Release 2.5 is declared on run D's netlist with the condition not met, and its bench image is the
bitstream of seed 62, which meets every clock.

## Fresh seeds

Seeds 72 to 79, named before the run and never routed on this netlist, in release mode on a
clean clone of a970823:

| Seed | Passes | Core clock | SDRAM clock | Crossing repair | `make crossings` | Result |
|---|---|---|---|---|---|---|
| 72 | 68 | 94.0 MHz (+0.22 ns) | 164.9 MHz | not needed | pass | every clock met |
| 73 | 70 | 102.4 MHz (+1.08 ns) | 155.2 MHz | not needed | pass | every clock met |
| 74 | 61 | 110.7 MHz (+1.81 ns) | 142.4 MHz | not needed | pass | every clock met |
| 75 | 93 | 87.0 MHz (-0.64 ns) | 156.0 MHz | failed, one SDRAM hop 7.771 ns against 7.512 ns | not run | core missed |
| 76 | 55 | 109.8 MHz (+1.75 ns) | 159.2 MHz | not needed | pass | every clock met |
| 77 | 50 | 101.4 MHz (+0.98 ns) | 147.8 MHz | not needed | pass | every clock met |
| 78 | 54 | 109.5 MHz (+1.72 ns) | 156.8 MHz | not needed | pass | every clock met |
| 79 | 66 | 87.9 MHz (-0.53 ns) | 161.2 MHz | not needed | not run | core missed |

```
75  11.49 ns  u_core.u_taps.u_history.read_port[24].far_q -> tap_lane[7].mult[1] crossbar select (18-tile hop)
79  11.38 ns  u_core.u_taps.u_history.read_port[16].far_q -> tap_lane[8].mult[1] crossbar select (27-tile hop)
```

Both misses, and that of seed 67 in run D, are the far history output register into a crossbar
select of lanes 7 and 8, the far end of the pile that the far copy serves.

## Release checks

These ran on a clean clone of a970823 beside the place and route.

| Check | Result |
|---|---|
| `make synth` | `0717b9189d0e40c4`, the netlist of `make release` |
| `make sim-release` | 54 of 54 pass, latency 154 core cycles wherever measured |
| `make coverage` | 97.23% (3,265 of 3,358 lines), every scenario passing, 967 s |
| `make netlist-smoke` | `latency_min` passes, 10,782 checks |
| `make four-state` | 159,288 pin changes, none unknown; the planted unknown on `sd_cke` is caught |
| `make pins-check` | 150 ports, each with its pin and I/O standard |
| `make long-runs` | all three pass: `long_capture_104` 139,469,722 checks in 3,223 s (12 streams of 1,864,134 samples, 8,388,603 words, status 0x44, FIFO peak 12 of 2,048, every word read back exact), `long_lists_104` 1,992,680 checks in 299 s, `long_relock_104` live again 168.0 to 185.4 us after the clock returns, 4,092,920 checks in 405 s |
| `make model` | 36 variants, each with its expected result |
| `make crossings` | passes on seed 62 and fresh seeds 72, 73, 74, 76, 77 and 78 |
| `make plants` | seven faults, each stopped by its check, on the RTL of a970823 |

## What was not checked

Runs A, B and C were superseded, and only part of the release checks ran on their RTL: `make
sim-release` passed 54 of 54 on each, and the coverage and long runs were stopped. The tap engine was not routed out of context. The routes of seed
67 in run C were not tried without the route watch.

## CI

`bash .ci/run` with an empty HOME on a clean clone of 255c3f4 passed in 10 min 43 s (641 s of
steps): synthesis 334 s, pin check 1, pack 16, synchroniser check of the packed netlist 6,
planted faults 153, model tests 131 (407 passed) in one lane; lint 6, unit tests 338 (17
suites), CI scenarios 232 (20) in the other.
