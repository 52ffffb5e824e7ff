# Run 039: release 2.1, the 104-tap image of attempt 3

Release 2.1 is the netlist of attempt 3 in `runs/038`, `b22778445253d7b1`, RTL of 7888480
(19,701 LUT4, 60,770 flip-flops). Every clean clone below synthesised it again with that
digest.

## make release

`make release` ran twice from clean clones, each with an empty `build/` of its own: first on
3510d55, whose committed seed was still 66, and then on 36de873 with the committed seed 71.
The four seeds of each run were placed and routed side by side in release mode (no allow-fail
option, timing-driven router2, the route watch, HeAP density 0.7). Both runs gave the same figures
on every seed.

| Seed | Passes | Core clock | Slack (ns) | SDRAM clock | Hold violations | Crossings | Result |
|---|---|---|---|---|---|---|---|
| 71 (committed since 36de873) | 77 | 108.66 MHz | +1.65 | 171.7 MHz | 0 | pass | every clock met |
| 66 | 47 | 89.23 MHz | -0.36 | 170.1 MHz | 0 | | core missed |
| 67 | 37 | 96.2 MHz | +0.46 | 174.7 MHz | 0 | pass | every clock met |
| 62 | 53 | 100.2 MHz | +0.87 | 176.5 MHz | 0 | pass | every clock met |

```
report_pnr: release met on the committed seed and on at least one other        (36de873)
report_pnr: the committed seed (seed 66) does not meet every clock and hold    (3510d55)
```

Seed 66 had been the committed seed since release 2.0. On this netlist it misses on the new
reset copy of the stream maps, which the placer put at the tap engine's east end:

```
clk-to-q   0.40   0.40 u_tx.u_clocking.reset_copy[11].released (96,61)
routing   10.52  10.92 u_core.u_taps.u_list.stream_map[9].clear_copy.LSR (96,61) -> (42,53)
setup      0.29  11.21
```

We made 71 the committed seed (36de873), because it met every clock with the most core slack
of the three that met, and ran `make release` again from a clean clone. Every clock other than
the core clock met on all four seeds in both runs, and all four bitstreams packed. `make
crossings` passes on seeds 71, 67 and 62 of 36de873, and on the same seeds of 3510d55; the core
reset synchroniser takes 0.711 to 1.128 ns from first to second flop against 2.713 ns.

`runs/039-placement-seed71.png` shows the committed seed.

## Fresh seeds

The eight fresh seeds of the target are those of attempt 3 in `runs/038` (81 to 88, entered
in that record before the run, none routed before on this netlist): five meet every clock with
core slack +0.13, +0.20, +0.81, +1.11 and +1.15 ns, each passes `make crossings`, and 81, 86 and
87 miss the core clock by 0.04, 0.60 and 0.31 ns.

## Release checks

| Check | Result | Commit |
|---|---|---|
| `make sim-release` | 37 of 37 pass, latency 154 core cycles in every one, 40 reset copy names released on one edge | 0082af9 |
| `make coverage` | 96.02% (2,509 of 2,613 RTL lines), every scenario passing | 0082af9 |
| `make netlist-smoke` | `latency_min` passes on `b22778445253d7b1`, 10,759 checks | 0082af9 |
| `make four-state` | 159,288 pin changes, none unknown; the planted unknown on `sd_cke` is caught | 0082af9 |
| `make pins-check` | 150 ports, every one with its pin and I/O standard | 0082af9 |
| `make long-runs` | all three pass, see below | efc5178 |
| `flow/lvds_budget.py` | 14 margins, none negative | 0082af9 |
| `bash .ci/run`, clean clone, empty HOME | passes in 22 min 58 s beside the release checks: packages 3 s, lint 8, model tests 143 (310 tests), unit tests 112, synthesis 355, pin check 2, pack 14, CI scenarios 383, planted faults 359 | 0082af9 |

The first `make sim-release`, on efc5178, failed one scenario. `clock_stop_long` stops the clock
of group A at index 1500 and checks the outputs from index 2048 on, so the epoch of the board
reset holds no checked word, and the latency check after every reset (bf2dc76) failed on it:

```
  FAIL latency at 655.208 us: group A sent no labelled word after the board reset at the start at 0.000 us
  latency: group A after the group A event at index 1500 at 292.969 us, 4952 words at 154 core cycles
```

0082af9 reports such an epoch as not measured when the next reset or relock comes before the
first checked sample, and fails it otherwise. The RTL of efc5178 and 0082af9 is that of
7888480, and the long runs ran on efc5178, whose testbench differs from 0082af9 by that report
alone.

`make long-runs` on efc5178 passed all three full-length runs at 104 taps:

```
  capture: host line 645 done, t0 7472 (chassis index 7472), 12 streams of 1864134 samples, 8388603 words, status 00000044
  capture: capture FIFO peak fill 12 of 2048 words
  139451430 passed, 0 failed
  long_capture_104: pass in 2941 s, exit code 0
```

The capture reads back 81,920 words exactly, at the start, the bank boundaries and the end.
`long_lists_104` passes 1,991,644 checks and `long_relock_104` 4,090,860, the groups live again
168.0 to 185.4 us after their clocks return, and the latency is 154 core cycles in all three.

## Not run

The Murphi models were not run again, because no modelled protocol changed since release 1.1
(`runs/030`). The tap engine out of context is `runs/040` (1cf5697, whose engine differs from the
release by the reset of two copies in 7888480). `VERSION` still reads 0x00020000, because the
release keeps the RTL that was routed.
