# Run 037: the nine-lane tap engine out of context, placed as in release 2.0

The out-of-context run of `tap_engine` now places the unit where the whole
design puts it. `flow/ooc/tap_engine_floorplan.py` fixes the 72 tap
multipliers and 96 history block RAMs on the sites of `constraints/floorplan.py`
(one EBR row per replica, rows 46 and 70), fixes the three list image RAMs on
the sites that seed 66 of release 2.0 gave them, and constrains every other
cell to eleven rectangles. `flow/ooc/tap_engine_region.py` measured the sites
and rectangles from the routed seed 66 (netlist `170983d2e1ad007b`) into
`flow/ooc/tap_engine_region.txt`:

* All 168 floorplan sites equal the routed ones.
* The list image RAMs sit at X118/Y46, X64/Y82 and X62/Y22, where the placer
  put them.
* A rectangle is made of 8 x 8 tile blocks in which the engine takes at least
  10% of the LUT and flip-flop sites. The eleven rectangles hold 72,520 of the
  engine's 73,378 LUT and flip-flop cells. They leave out the receive and
  forward DFT side (x 0 to 31, y 16 to 47), the transmit and inverse DFT side
  (x 112 to 124, y 0 to 47) and the top right corner.

After placement `flow/ooc/tap_engine_pre_route.py` runs the crossbar register
move of `constraints/synchronisers.py`, as the whole design does.

## What was run

`OOC_UNITS=tap_engine bash flow/ooc.sh` on 202c05d (RTL of 2b9a8d3), netlist
`d32d8d0a3b719a5f`, seed 1, 123 MHz, with the route settings of `flow/pnr.sh`
(router2 with timing weights, two threads, bounding-box margin 8). The run was
made twice with the same placement and overuse at every pass, 527 s of
placement and 1,301 s of route the second time, on a shared machine.

```
| tap_engine | release | no | 40 | 8,866 at pass 40 |  |  | 527, 1301 | none | missed |
* tap_engine: not routed, stopped: diverged at pass 40: 8866 overused wires, lowest 3293 at pass 15
Info: Max frequency for clock 'clk': 88.19 MHz (FAIL at 123.00 MHz)     (placement estimate)
```

The route did not finish, so the unit has no routed frequency. The overuse
fell to 3,293 wires at pass 15 and then grew at every pass until the route
watch stopped it.

## Why the route does not converge

A second route of the same placement (exploration, `--router2-heatmap`, the
lock fix below) turned at the same point, 3,097 overused wires at pass 15 and
4,845 at pass 26, and was left running. At pass 15 its heatmap puts almost all
of the congestion between x 24 and 55 and y 24 and 47, around the multipliers
of lanes 0 to 2 on side 0 and between DSP row 34 and EBR row 46. By net, of
6,307 congested wire uses:

| Nets | Share |
|---|---|
| `history_q` (fabric history registers after the RAMs) | 27.5% |
| crossbar selects and group registers (`s2_pick`, `s3_group`, `picked`, `s2_group`) | 17.7% |
| list control valid flags (`valid_bank`) | 3.8% |
| beam selects, gain ring, products and copy read addresses | about 10% |

This is the crossbar pile of side 0 that `runs/034` found in the whole design,
but denser. Alone in its region the unit packs to 60 to 90% of the logic
sites in rows 16 to 79 and leaves the bottom rows (80 to 93) nearly empty,
where the whole design spreads it at 25 to 60% down to the bottom edge.
The placement's wire demand (`flow/route_demand.py`) is no higher than in the
whole design, so the overflow is local to the pile.

The first route also showed that `nextpnr-ecp5 --out-of-context` writes every
placed cell as locked, so the crossbar move did nothing (0 of 936 registers
moved, up to 42 tiles from their select). With the registers bound again at
the placer's strength, 465 move and the farthest sits 23 tiles away, but the
overuse follows the same course.

## Before and after

| Run | Commit | Floorplan | Result |
|---|---|---|---|
| `runs/033` | b49ad31 | none | converged at pass 30, 85.43 MHz, worst path in the list control's commit count |
| `runs/036` | 2b9a8d3 | none | 9,670 overused wires at pass 11, not finished |
| this run | 202c05d | whole-design sites and region | diverged at pass 40, lowest 3,293 at pass 15 |

## Not checked

No routed timing exists for the nine-lane unit at release 2.0, so the worst
paths cannot be named from this run. The commit count path is taken from
`runs/033`. Only seed 1 was placed. The region was measured on one
whole-design placement (seed 66). Tighter rectangles or a lower placement
density were not tried, since they would be settings sweeps rather than a
fix of the pile.
