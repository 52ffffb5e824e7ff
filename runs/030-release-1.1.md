# Run 030: release 1.1, every release check on 5d2d660

Release 1.1 is the eight-lane image (96 taps) of 5d2d660, whose RTL is that of
dc685ab. Every release check of the requirements ran on that commit, from
clean clones with empty `build/` folders, on one machine shared with other
runs (load average 10 to 24). The figures below come from those clones.

## Place and route

`make release` (seeds 61 to 64, release mode: HeAP at density 0.7, router2
with timing weights, box margin 8, route watch, no allow-fail) took 28 min
43 s of wall time. Synthesis gave the netlist digest `270e228095b031d6`, the
one of `runs/028`, and the four routes repeat the first four seeds of that
run to the last digit.

```
| seed 61 | release | yes | 47 |  | 0.26 | 0 | 1156, 325 | yes | met |
| seed 62 | release | yes | 49 |  | 0.37 | 0 | 1200, 321 | yes | met |
| seed 63 | release | yes | 72 |  | -0.05 | 0 | 880, 361 | yes | missed |
| seed 64 | release | yes | 119 |  | -0.42 | 0 | 1015, 425 | yes | missed |
report_pnr: release met on the committed seed and on at least one other
```

| Clock | Target (MHz) | Seed 61 (committed) | Seed 62 | Seed 63 | Seed 64 |
|---|---|---|---|---|---|
| core `clk` | 92.16 | 94.4 (+0.26 ns) | 95.4 (+0.37 ns) | 91.7 (-0.05 ns) | 88.7 (-0.42 ns) |
| `phase_ref` | 92.16 | 103.6 | 104.4 | 106.4 | 99.9 |
| receive group A, B | 92.16 | 129.6, 135.3 | 114.7, 123.3 | 116.4, 128.8 | 118.3, 118.2 |
| `sdram_clk` | 133.12 | 163.5 | 153.4 | 147.9 | 148.7 |
| `sdram_dq_clk` | 133.12 | 440.3 | 401.4 | 499.0 | 523.8 |
| `bridge_clk`, `usb_clk` | 60 | 107.7, 699.3 | 104.1, 560.9 | 113.2, 758.1 | 112.6, 568.2 |
| `rx_a_clk`, `rx_b_clk` | 184.32 | 733.7, 696.9 | 729.9, 758.1 | 707.2, 740.7 | 750.8, 758.1 |

No seed has a hold violation, and all four bitstreams packed. Seeds 63 and 64
miss the core clock on the single nets named in `runs/028`.
The placement of seed 61 is byte for byte the one of
`runs/028-placement-seed61.png` (4,897 bytes), so no new picture is kept.

## Crossings

`make crossings` on both seeds that meet every clock:

```
seed 61: crossings: every crossing is listed, synchronised and bounded
seed 62: crossings: every crossing is listed, synchronised and bounded
```

## Other release checks

| Check | Command | Result | Wall time |
|---|---|---|---|
| Top-level release scenarios | `make sim-release` | 27 passed, 0 failed, latency 154 core cycles in every one | 13 min 17 s |
| Line coverage | `make coverage` | 2,445 of 2,542 RTL lines, 96.18% (target 90%) | 17 min 10 s |
| Netlist smoke test | `make netlist-smoke` | `latency_min` passes on the synthesised netlist, 10,757 checks | 14 min 4 s |
| Four-state run | `make four-state` | 159,295 pin changes from 2.821 to 250 us, none unknown; the planted unknown on `sd_cke` is caught | 2 min 28 s |
| Pins | `make pins-check` | 150 ports, every one with its pin and I/O standard | |
| LVDS budget | `flow/lvds_budget.py` | 14 margins, none negative, smallest 0.209 ns (sweep span) | |
| Murphi models | `make model` | 23 variants, each with its expected result | 17 min 19 s |
| Full-length runs | `make long-runs` | 3 passed (`runs/031`) | 53 min 35 s |
| CI | `bash .ci/run`, empty HOME | every step passed | 24 min 39 s |

The CI run printed its step times (seconds): lint 4, model tests 159, pin
check 263 (with synthesis, which it needs first), unit tests 185, pack 14,
CI scenarios 513, planted faults 338, packages 3. The machine ran the place
and route of other netlists beside it, at a load average of about 20, so the
figures are longer than on an idle machine. The CI run of 7380d16 took
17 min 3 s (1,023 s) on this machine kind.

```
coverage: 2445 of 2542 RTL lines hit, 96.18% (target 90%), report build/coverage/report.txt, 1030 s
netlist-smoke: pass in 844 s
four-state: pass, 159295 pin changes, 0 unknown, 26 passed, 0 failed, 113 s
four-state: planted unknown on sd_cke caught
check_pins: OK, 150 ports from build/synth/korat_top.json. Ports per bank 0: 53, 1: 48, 2: 10, 3: 12, 4: 7, 6: 10, 7: 10
lvds_budget: 14 margins, none negative
run.sh: every variant gave the expected result
ci: every step passed
```

## Not checked

No bitstream was loaded on hardware, and the board figures of the interface
budgets are assumed (README, known issues). Line coverage counts lines
reached, not every branch or value.
