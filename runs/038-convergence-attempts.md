# Run 038: nine-lane convergence, measured at its cause

## Seeds fixed before the runs

Every attempt below is routed on eight seeds that were chosen before its run and never routed on
its netlist before: 81, 82, 83, 84, 85, 86, 87 and 88. Release mode (`flow/pnr.sh` with
timing-driven router2, no allow-fail, the route watch), with `HEATMAP=1`.

| Attempt | Commit | Netlist |
|---|---|---|
| 1: crossbar select ending in a LUT4, one second flop in the core reset synchroniser | 57dfc6e | `0c8a11995e6fa1fe` |
| 2: two history output copies per read port (lanes 0 to 3 and 4 to 8), list counts in flip-flops, slice-pair select | 46dd5fb | `baa4a582430d81c5` |
| 3: registers beside their loads for the stream map route table address, the swap decode, the output buffer write address and two more core reset copies (stream maps, lane read control) | 7888480 | `b22778445253d7b1` |

## Where the routes of release 2.0 turn

The six placements of `runs/036` that did not converge were routed again in a clone of 2b9a8d3,
with the same settings and `--router2-heatmap`, and `flow/route_heatmap.py` read the map of each
route's lowest pass. Known issue 17 had put the densest band below DSP row 58 by the RUDY estimate
of `flow/route_demand.py`. The router disagrees: most of the overused wires lie above row 52, in
side 0's crossbar pile between DSP row 34 and EBR row 46 and the lanes just above it.

| Seed | Lowest (pass) | Map total | Above row 52 | Window x 36-60, y 26-50 |
|---|---|---|---|---|
| 62 | 228 (33) | 457 | 66% | 65% |
| 63 | 285 (33) | 571 | 83% | 73% |
| 68 | 331 (24) | 664 | 68% | 62% |
| 70 | 649 (26) | 1,300 | 78% | 73% |

```
seed 70, pass 26
rows           x 0-32    x 32-64    x 64-96   x 96-128      all
y 22-34            4        244          0          4      252   19%
y 34-46            0        640          0          0      640   49%
y 46-58            0        152          2          0      154   12%
y 70-82            0        134          0          0      134   10%
```

Side 1 holds 17% to 34% of the overuse at the lowest pass, side 0 the rest. In the window RUDY
gives 80 to 93 tiles of wire per tile against 108 to 116 in side 1's band (x 32 to 96, y 64 to
80), but the window holds 6.6 to 7.0 LUTs of 8 per tile, the selects of all nine side 0
crossbars (1,556 LUTs) with the 416 history output registers of replica 0 beside them. By
driving unit the window's demand is the multipliers' own nets 33%, the crossbar select outputs
20% and the history outputs 18% (seed 70). The pile is short of tile inputs rather than of
wire. The history output registers are free flops, so the placer pulls them to the middle of
the crossbars, and the selects of all nine multipliers come with them.

Two of the six reroutes did better than in `runs/036`: seed 67 converged at pass 93 (core clock
88.46 MHz, the worst path a copy read address detouring 10.61 ns across side 1's band) and seed
64 fell to 3 overused wires at pass 117 before it grew again. Their first passes already differ
from the release run's (seed 62: 81,556 against 81,327 overused wires at pass 1), with the same
placement, netlist and pre-route moves, so router2 with two threads does not repeat a route.
A seed's result is therefore partly the route's chance, not only its placement's.

## Attempt 1: group register packed with its select

The pre-route step of 2b9a8d3 moves 177 to 211 of the 936 crossbar group registers by up to 32
tiles after placement, where the placer never sees them. nextpnr 0.11 packs a flip-flop only
with the F output of a LUT and rewires one fed from OFX to M, and its Python API has no handle on
the packer's clusters, so the register cannot follow an L6MUX21 during placement. ad6cd79 ended
each select in a LUT4 that also takes the group enable, so the register is a plain flop packed
with that LUT (reviewed first, `doc/design_review.rst` rows K1 to K5). The core reset
synchroniser got its one second flop in the same netlist (a77cf46).

| Seed | Pass 8 | Lowest (pass) | Verdict | Window share at lowest |
|---|---|---|---|---|
| 81 | 3,925 | 96 (43) | diverged at pass 62 | 89% |
| 82 | 4,757 | 941 (25) | diverged at pass 40 | 67% |
| 83 | 4,566 | 638 (31) | diverged at pass 46 | 53% |
| 84 | 4,312 | 371 (34) | diverged at pass 49 | 81% |
| 85 | 5,128 | 1,953 (22) | diverged at pass 40 | 34% |
| 86 | 5,038 | 2,008 (19) | diverged at pass 40 | 50% |
| 87 | 4,833 | 1,021 (22) | diverged at pass 40 | 55% |
| 88 | 5,210 | 968 (26) | diverged at pass 41 | 69% |

No route converged, against two of eight for release 2.0 on chosen seeds and two of sixteen on
the seeds of `runs/035`. Every check passed in the pre-route step (936 registers, each in the
slice of its select). The placement kept the pile: on seed 81 the selects of side 0 lie at
x 43 to 51, y 33 to 40, both halves of every bit together, and those of side 1 at x 35 to 44,
y 80 to 84. The two half outputs of every bit now take general routing, 1,872 nets in place of
936, inside the pile that was already short of inputs (review row K4). The select went back to
the slice-pair form with the register move (b071954).

## Attempt 2: two history output copies

The near and far copies of every history read port (c33e3f8, reviewed first, rows H1 to H3)
give each side two crossbar piles, one for lanes 0 to 3 and one for lanes 4 to 8. The list
control's counts were moved into flip-flops in the same netlist (fe66d26, rows L1 to L3), and
the select is the slice-pair form of release 2.0 with its register move. Netlist
`baa4a582430d81c5`, 60,670 flip-flops (832 more). Same seeds, same settings.

| Seed | Passes | Core clock | Slack (ns) | SDRAM clock | Hold violations | Result |
|---|---|---|---|---|---|---|
| 81 | 40 | 85.98 MHz | -0.78 | 158.3 MHz | 0 | core missed |
| 82 | 38 | 96.35 MHz | +0.47 | 169.8 MHz | 0 | every clock met |
| 83 | 56 | 84.22 MHz | -1.02 | 165.3 MHz | 0 | core missed |
| 84 | 43 | 88.69 MHz | -0.42 | 151.4 MHz | 0 | core missed |
| 85 | 62 | 94.72 MHz | +0.29 | 158.4 MHz | 0 | every clock met |
| 86 | 56 | 89.01 MHz | -0.38 | 168.9 MHz | 0 | core missed |
| 87 | 121 | 88.90 MHz | -0.40 | 176.4 MHz | 0 | core missed |
| 88 | 35 | 82.25 MHz | -1.31 | 161.9 MHz | 0 | core missed |

Every route converged, after 35 to 121 passes, against none of eight in attempt 1 and two of
eight in `runs/036`. Every clock other than the core clock met its target on all eight, with
no hold violation, and all eight bitstreams packed. `make crossings` passes on seeds 82 and 85,
the two that meet every clock; the core reset synchroniser now has one hop:

```
core_reset   reset   phase_ref -> core, 24 paths, 1 launch and 24 capture cells, routed 1.128 to 2.030 ns
    1 synchronisers, worst first to second flop 0.711 ns (bound 2.713 ns), 0 tiles apart:
    u_tx.u_clocking.core_meta -> u_tx.u_clocking.core_ready
crossings: every crossing is listed, synchronised and bounded
```

The convergence target (four of eight fresh seeds meeting every clock) is not met: two of eight
do. The cause has moved from congestion to the core clock's worst paths, which are now long
control nets, not crossbar paths:

```
seed 83
  clk-to-q  0.40  0.40 Source u_core.u_taps.u_list.active_TRELLIS_FF_Q.Q
   routing  3.46  3.86 Net u_core.u_taps.active (60,72) -> (36,75)
     logic  0.18  4.04 Source u_core.u_taps.u_list.stream_map[0].u_route.raddr_LUT4_Z_3.F
   routing  6.01 10.05 Net u_core.u_taps.u_list.stream_map[0].u_route.raddr[3] (36,75) -> (67,86)
                         Sink u_core.u_taps.u_list.stream_map[12].u_route.mem.0.0$DPRAM_COMB3.A
```

* Seeds 81, 83 and 86: the stream map read address of the list control, formed by one LUT from
  central registers and spread to the map RAMs of every stream (6.01 ns from (36,75) to (67,86)
  on seed 83).
* Seed 84: the frame-start and swap decode of the list control (`taps_frame_start`,
  `do_swap`), 5.75 ns from (29,56) to (68,72) on its first net.
* Seed 87: the inverse DFT's output index to the write address of the transmit entry RAMs,
  10.79 ns from (116,52) to (101,24).
* Seed 88: reset copy 10 (`core_rst_n[10]`) to the list control's step copies, 11.48 ns from
  (107,53) to (53,47).

Each of these is one net that crosses a large part of the die from one register, the pattern
of known issue 1. A registered copy of the stream map read address beside each map RAM, and
the list decode and reset copies of the list control nearer their loads, are the next step.

`runs/038-placement-seed82.png` shows seed 82.

## Attempt 3: registers beside the loads of the long control nets

Each miss of attempt 2 was one register's net across the die, so attempt 3 moves the start of
each to a register near its loads (79e8a1b, 1cf5697, 7888480, all reviewed before the build,
rows A1 to A7 and G1 to G6 of `doc/design_review.rst`):

* Every stream map addresses its route table from its own copies of the map flag, the shadow
  bank (a cycle late, which no commit or build can see) and the request slot.
* The swap decode is one LUT of a guard flag, `tl_run` and `tl_frame_start`.
* The inverse DFT keeps a four-bit copy of its output index for the write address of the
  transmit output buffer.
* The stream maps and the lanes' read control take core reset copies of their own (13 copies
  in all, released on one edge).

The review found that synthesis folded the central slot and the write address bank bit into
the copies of one stream, because they had the same inputs and no reset, and the copies take
the map reset copy since 7888480. The routes started after that fix and before the review's
write-up was committed (aeb3d01), which added no further change to the RTL. Netlist `b22778445253d7b1`, 19,701 LUT4 and 60,770
flip-flops (100 more than attempt 2). Same seeds and settings.

| Seed | Passes | Core clock | Slack (ns) | SDRAM clock | Hold violations | Crossings | Result |
|---|---|---|---|---|---|---|---|
| 81 | 58 | 91.79 MHz | -0.04 | 172.7 MHz | 0 | | core missed |
| 82 | 42 | 93.24 MHz | +0.13 | 171.7 MHz | 0 | pass | every clock met |
| 83 | 96 | 102.70 MHz | +1.11 | 173.8 MHz | 0 | pass | every clock met |
| 84 | 52 | 93.91 MHz | +0.20 | 174.6 MHz | 0 | pass | every clock met |
| 85 | 43 | 103.08 MHz | +1.15 | 167.8 MHz | 0 | pass | every clock met |
| 86 | 39 | 87.31 MHz | -0.60 | 162.8 MHz | 0 | | core missed |
| 87 | 66 | 89.57 MHz | -0.31 | 156.7 MHz | 0 | | core missed |
| 88 | 35 | 99.56 MHz | +0.81 | 181.8 MHz | 0 | pass | every clock met |

| Core slack (ns) | 81 | 82 | 83 | 84 | 85 | 86 | 87 | 88 | Met |
|---|---|---|---|---|---|---|---|---|---|
| Attempt 2 | -0.78 | +0.47 | -1.02 | -0.42 | +0.29 | -0.38 | -0.40 | -1.31 | 2 of 8 |
| Attempt 3 | -0.04 | +0.13 | +1.11 | +0.20 | +1.15 | -0.60 | -0.31 | +0.81 | 5 of 8 |

All eight routes converged in 35 to 96 passes, every clock other than the core clock met its
target on all eight with no hold violation, and all eight bitstreams packed. Five of eight
fresh seeds meet every clock, so the target of four is met, and `make crossings` passes on all
five. The core reset synchroniser has 0.705 to 0.780 ns from first to second flop against
2.713 ns:

```
    1 synchronisers, worst first to second flop 0.705 ns (bound 2.713 ns), 0 tiles apart:
    u_tx.u_clocking.core_meta -> u_tx.u_clocking.core_ready
crossings: every crossing is listed, synchronised and bounded
```

Three of the five met seeds have the 0.5 ns of core slack that we aim at (83, 85 and 88), and
82 and 84 have 0.13 and 0.20 ns. None of the nets that attempt 3 moved is on a worst path any
more. The endpoint arrival times of `report.json` (`detailed_net_timings`, whose delay is the
arrival at each endpoint, clock-to-out included) give the endpoints left under 0.3 ns of slack:

| Endpoints | Seeds | Worst slack (ns) | Net |
|---|---|---|---|
| route table write address (`u_route` WAD) | 86, 87 | -0.60 | `active` at (40,49) to a stream map at (82,72), 8.41 ns |
| stream map bank copies (`bank_copy`) | 86, 87 | -0.30 | `shadow` |
| receive read index enable (`u_rx.read_index`) | 81, 86 | -0.46 | `tl_sample_start`, 6.70 ns from (48,42) to (101,61) |
| transmit slot-zero decode (`u_tx.slot_zero`) | 86, 88 | -0.25 | `tl_run`, 6.14 ns from (31,48) to (98,51) |
| receive read copies (`u_rx.read_copy`) | 82 | +0.13 | `tl_run` |
| capture offload start (`off_start_q`) | 84 | +0.20 | `core_rst_n[6]`, 9.97 ns |

The route tables are still written at the central `{shadow, slot}`, and `active` is pulled
west by its loads in the stream maps, so the write address is the next net of the list
control to take from the stream's copies. The timeline's run and sample-start flags reach the
receive and transmit sides from x 31 to 48, where the forward DFT and the timeline sit.

`runs/038-placement-a3-seed85.png` shows seed 85.

## Not run

On the netlists of attempts 1 and 2, no `make release` and no release checks; those of the
netlist of attempt 3 are in `runs/039`. The heatmaps of attempt 3 were written but not read,
because every route converged. The heatmap files of seed 82 of attempt 2 for passes 1 to 8
were overwritten by a reroute of its routed netlist made to read its timing again, after the
figures above were taken from them.
