# Run 060: release 2.6

Release 2.5 (`0717b9189d0e40c4`) met every clock on seed 62 only. The committed seed 67 and
seeds 71 and 66 missed the core clock on three structures (`runs/059`, run D):

```
67  10.86 ns  u_core.u_taps.u_history.read_port[19].far_q -> tap_lane[8].mult[1] crossbar select (19-tile hop)
66  12.06 ns  u_core.taps_beam_index_copy -> since subtraction -> u_core.u_taps.next_elapsed (7-tile hops, 18 endpoints)
71  10.94 ns  u_core.u_dft.take_copy[2].take -> u_core.u_dft.out_data (68-tile hop)
```

Fresh seeds 75 and 79 of release 2.5 missed on the same far history copy into lanes 7 and 8.
This fourth attempt changes each structure wherever it occurs (review rows H1 to H3):

- The bank decision takes two cycles. Its subtractions run a cycle ahead on the forward DFT's
  index copy, the source of the engine's arrival register, against the list registers
  themselves, and `beam_valid` only selects and saturates. The decision still reads the list
  one cycle late, as the copies of row G3 did, and those copies are gone. Keeping them in front
  of the new registers made the lag two cycles, and the unit case `arm_guard` stopped on the
  decision assertion at index -2 after the swap at index 0, so that version was not built.
- The history read ports have three output copies, for lanes 0 to 2, 3 to 5 and 6 to 8, in
  place of the near copy for lanes 0 to 3 and the far copy for lanes 4 to 8.
- The DFT's `result` register loads on the four take copies and holds the sample, and
  `out_data` loads on every edge with no enable, in both transforms.

`VERSION` reads 0x00020600. The first synthesis of the change failed `flow/check_copies.py`:
bits 11 to 31 of the kept arrival register `taps_beam_index_copy` had lost their loads to the
new subtractions and were removed. The copy now holds the 11 history address bits only
(569a3c3).

## Run E: 569a3c3

`make release` on a clean clone. Netlist `07649ae97c818994`, 22,390 LUT4, 7,672 CCU2C,
63,780 FF, 2,496 DPR16X4, 111 DP16KD, 96 MULT18X18D; placed 66% of the logic cells and 76% of
the flip-flops.

```
| seed 67 | release | yes | 48 |  | 1.16 | 0 | 1101, 356 | yes | met |
| seed 66 | release | yes | 53 |  | -0.33 | 0 | 1005, 355 | yes | missed |
| seed 71 | release | yes | 57 |  | 1.10 | 0 | 880, 340 | yes | met |
| seed 62 | release | yes | 57 |  | 0.35 | 0 | 846, 270 | yes | met |
| clk | 92.16 | 107.8 (+1.58 ns) met | 89.5 (-0.33 ns) MISSED | 102.5 (+1.10 ns) met | 100.3 (+0.88 ns) met |
| sdram_clk | 133.12 | 157.4 (+1.16 ns) met | 152.5 (+0.95 ns) met | 158.6 (+1.20 ns) met | 139.7 (+0.35 ns) met |
report_pnr: release met on the committed seed and on at least one other
```

Every other clock met on all four seeds, with no hold violation, and every seed packed. The
crossing repair rerouted one net on seed 62. The one miss, on seed 66, is a core reset copy
into the inverse DFT's input load copies:

```
66  10.89 ns  u_tx.u_clocking.reset_copy[5].released -> u_core.u_idft.load_copy[1].load (48-tile hop)
```

The changed structures stay well under the period on every seed (`flow/path_groups.py`, top
400 groups): the bank decision's select at most 8.68 ns (`taps_beam_valid` into `next_elapsed`,
seed 71), the history copies into the crossbar selects at most 7.45 ns (seed 66, not in the top
400 of the other seeds), and the DFT take copies into `result` at most 7.61 ns (seed 67). The
subtractions on the ahead index are not in the top 400 of any seed. The worst core path of
seed 71 is a history block RAM read into its far copy register, 9.75 ns over 21 tiles.

`make crossings` passes on seeds 67, 71 and 62: DQ write 0.705 to 2.672, 0.709 to 2.071 and
0.705 to 2.674 ns, DQ read 1.172 to 2.076, 1.193 to 2.594 and 1.170 to 2.166 ns, every
synchroniser's second flop within its bound.

## Before and after

Core clock slack in ns on the four release seeds, `make release` on clean clones:

| Netlist | 67 (committed) | 66 | 71 | 62 | Condition |
|---|---|---|---|---|---|
| release 2.4, `907c5a94b8fe7ab1` | +1.26 | -0.03 | -1.32 | -1.28 | not met |
| release 2.5, run D of `runs/059`, `0717b9189d0e40c4` | -0.01 | -1.50 | -0.09 | +1.15 | not met |
| E, 569a3c3, `07649ae97c818994` | +1.58 | -0.33 | +1.10 | +0.88 | met |

Every other clock met on every seed of run E. The paths of rows G1, G2 and G4 to G7 stay under
the period, as in every run since they were changed.

## Run F: 5500bf2, the release commit

5500bf2 orders the two simulation assertions of the bank decision in one block of the same line
count, so the synthesised source lines, and with them the netlist, are those of run E. `make
release` on a clean clone of 5500bf2 gave netlist `07649ae97c818994` again, and the routed
netlist and bitstream of every seed are identical byte for byte to run E's, with the same
report:

```
report_pnr: release met on the committed seed and on at least one other
```

Release 2.6 is declared on 5500bf2. Its bench image is the bitstream of the committed seed 67.

## Fresh seeds

Seeds 80 to 87, named before the run and never routed on this netlist, in release mode on a
clean clone of 5500bf2:

| Seed | Passes | Core clock | SDRAM clock | Crossing repair | `make crossings` | Result |
|---|---|---|---|---|---|---|
| 80 | 52 | 111.0 MHz (+1.84 ns) | 161.8 MHz | not needed | pass | every clock met |
| 81 | 59 | 103.8 MHz (+1.22 ns) | 159.5 MHz | not needed | pass | every clock met |
| 82 | 44 | 94.0 MHz (+0.21 ns) | 149.8 MHz | not needed | pass | every clock met |
| 83 | 41 | 106.4 MHz (+1.45 ns) | 155.7 MHz | not needed | pass | every clock met |
| 84 | 71 | 106.2 MHz (+1.43 ns) | 173.6 MHz | not needed | pass | every clock met |
| 85 | 65 | 87.7 MHz (-0.55 ns) | 146.3 MHz | not needed | not run | core missed |
| 86 | 67 | 98.8 MHz (+0.73 ns) | 137.6 MHz (+0.12 ns) | not needed | pass | every clock met |
| 87 | 52 | 100.6 MHz (+0.91 ns) | 154.9 MHz | not needed | pass | every clock met |

```
85  11.40 ns  tap_lane[0].mult[1].u_mult.s6_part -> update[1].u_sum adder -> partial-sum RAM write (6-tile hops, 5 endpoints)
```

Every seed converges with no hold violation. Seven of eight meet every clock, against six of
eight fresh seeds of release 2.5. The miss of seed 85 is the partial-sum update of lane 0, the
adder between the product register and the distributed RAM write in one cycle, with short hops:
logic depth rather than distance. The same path class is the third worst of seed 66 of run E
(9.66 ns). No fresh seed misses on the history copies. `make crossings` passes on the seven
seeds that meet every clock (DQ write at most 2.683 ns, DQ read at most 2.700 ns).

## Release checks

These ran on clean clones of 5500bf2 beside the place and route, apart from the CI scenarios and
`make sim-release` of the first clone, which ran on 569a3c3 (20 and 54 pass) before the
assertion order changed.

| Check | Result |
|---|---|
| `make synth` | `07649ae97c818994`, the netlist of `make release`, on three clones |
| `make sim-release` | 54 of 54 pass, latency 154 core cycles wherever measured, 8 min 12 s |
| `make coverage` | 97.23% (3,268 of 3,361 lines), every scenario passing, 977 s |
| `make netlist-smoke` | `latency_min` passes, 10,782 checks |
| `make four-state` | 159,288 pin changes, none unknown; the planted unknown on `sd_cke` is caught |
| `make pins-check` | 150 ports, each with its pin and I/O standard |
| `make long-runs` | all three pass: `long_capture_104` 139,469,722 checks in 2,799 s (12 streams of 1,864,134 samples, 8,388,603 words, status 0x44, FIFO peak 12 of 2,048, every word read back exact), `long_lists_104` 1,992,680 checks in 136 s, `long_relock_104` live again 167.4 to 185.0 us after the clock returns, 4,092,920 checks in 227 s |
| `make model` | 36 variants, each with its expected result, 20 min 20 s |
| `make crossings` | passes on seeds 67, 71 and 62 and fresh seeds 80, 81, 82, 83, 84, 86 and 87 |
| `make plants` | twelve faults, each stopped by its check, 4 min 20 s |
| `make ooc` of both DFTs | 150.2 MHz (+1.47 ns) forward and 152.3 MHz (+1.56 ns) inverse against 123 MHz |
| unit suites `taps` and `dft` | every case passes |

## What was not checked

The tap engine was not routed out of context, and neither were the other units whose RTL is
unchanged. The path of seed 66 (a core reset copy into the inverse DFT's load copies) and that
of fresh seed 85 (the partial-sum update adder) were not changed, so they stay open. The
version with the bank decision two cycles behind the list was stopped after its unit test and
never synthesised.

## CI

`bash .ci/run` with an empty HOME on a clean clone of 92d8236 passed in 8 min 58 s: synthesis
250 s, pin check 1, pack 13, synchroniser check of the packed netlist 5, planted faults 137,
model tests 130 (407 passed) in one lane; lint 6, unit tests 296 (17 suites), CI scenarios 219
(20, latency 154 core cycles in every one) in the other.
