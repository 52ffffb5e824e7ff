# Run 048: `make release` from a clean checkout on the netlist of 20dc865

The netlist of 20dc865, `0616496a9c5c10fd`, was chosen for release 2.2 because seeds 71 and 66
met every clock on it in `runs/045`. 71a4a3e has its RTL and the flow of that run. We ran `make
release` in a fresh clone of 71a4a3e, and the eight fresh seeds of release 2.1 (81 to 88, never
placed on this netlist) side by side with it, twelve jobs.

The clone's synthesis gave `0616496a9c5c10fd` again, and its placement of seed 71 was the one of
`runs/045` cell for cell (127,269 cells, none on another site, the same synchroniser moves). The
routes were not:

| Seed | `runs/045` | This run |
|---|---|---|
| 71 (committed) | pass 87, core 95.5 MHz (+0.38 ns), every clock met | lowest 187 wires at pass 41, diverged at pass 65 |
| 66 | pass 82, core 95.0 MHz (+0.32 ns), every clock met | pass 90, core 89.19 MHz (-0.36 ns), every other clock met |
| 67 | pass 168, core 74.4 MHz | lowest 173 at pass 44, diverged at pass 60 |
| 62 | lowest 296 at pass 30, diverged | lowest 479 at pass 26, diverged at pass 41 |

```
runs/045  Info:     iter=1 wires=1235993 overused=93146 overuse=108058 archfail=NA
run 048   Info:     iter=1 wires=1235495 overused=92829 overuse=107861 archfail=NA
```

The two route logs of seed 71 agree line for line up to the first router pass and differ from
it on. We routed the clone's placements again in `build/` with `--threads 1` instead of two,
seed 71 twice: every route repeated this run's pass for pass, so router2 gives one result today
whatever its thread count, and a different one from that of the earlier session. We did not
find the input that differs. A route of seed 87 of the d1d4cb3 netlist repeated `runs/046` from
its first pass, and one of seed 66 of that netlist did not (91,691 overused wires at pass 1
against 91,972).

| Fresh seed | Passes | Core clock | SDRAM clock | Result |
|---|---|---|---|---|
| 81 | 49 | | | diverged, lowest 428 at pass 32 |
| 82 | 117 | 79.22 MHz (-1.77 ns) | 152.25 MHz | missed |
| 83 | 40 | | | diverged, lowest 830 at pass 22 |
| 84 | 59 | 90.16 MHz (-0.24 ns) | 160.49 MHz | missed |
| 85 | 69 | | | diverged, lowest 138 at pass 44 |
| 86 | 42 | | | diverged, lowest 850 at pass 27 |
| 87 | 107 | 86.36 MHz (-0.73 ns) | 154.85 MHz | missed |
| 88 | 100 | 82.26 MHz (-1.31 ns) | 146.31 MHz | missed |

None of the eight fresh seeds meets every clock on this netlist, against three of eight on that
of d1d4cb3 (`runs/046`) and five of eight on release 2.1 (`runs/038`). Placement took 1,653 to
2,469 s a seed. The core misses are in the tap list control and on the receive side's answer
select, the path that d1d4cb3 gave a copy of its own:

```
seed 82   routing 5.87 12.26 Net u_core.u_taps.u_list.valid_bank[0]_..._D[2] (61,75) -> (56,63)
seed 88   routing 8.07 12.09 Net u_core.u_taps.u_list.shadow (50,78) -> (91,56)
seed 84   routing 2.81  6.24 Net u_rx.reg_in_range_LUT4_B_1_Z[2] (22,50) -> (12,65)
```

92abcc7 therefore puts the answer offset copy of d1d4cb3 back, and release 2.2 is built on
`7a88dba01799734e`. `runs/048-placement-seed66.png` is the placement of seed 66 of this run.

Not run: `make crossings` on these routes, because none met every clock.
