# Run 040: the nine-lane tap engine out of context, routed

The tap engine of 1cf5697 (two history output copies, list counts in flip-flops, registered
stream map addresses, the swap guard flag and the `map_rst_n` and `lane_rst_n` reset ports)
now routes out of context on the whole design's sites. Its routed figure is 79.59 to
101.76 MHz on three routes, against 123 MHz, so the target is missed.

The unit is placed as in `runs/037`: the 72 tap multipliers and 96 history RAMs on the sites of
`constraints/floorplan.py`, the three list image RAMs on fixed sites and every other cell in
eleven rectangles, all from the committed `flow/ooc/tap_engine_region.txt` (seed 66 of release
2.0). After placement the crossbar group registers move to their selects as in the whole design.
The netlist of `flow/ooc.sh` is `6f4eb4c3e20f8b55` (40,811 TRELLIS_FF, 34,930 TRELLIS_COMB,
2,280 TRELLIS_RAMW, 99 DP16KD, 72 MULT18X18D), synthesised in 184 s.

## Region source

We kept the region of seed 66. Its 168 multiplier and history sites are the sites of the
present floorplan, and on the routed, timing-met seed 82 of 46dd5fb (`runs/038`, attempt 2,
netlist `baa4a582430d81c5`) 72,065 of the engine's 74,278 LUT and flip-flop cells (97.0%) lie
inside its rectangles. Only the list image RAMs have moved since release 2.0: seed 82 puts all
three in EBR row 82 (X64, X71 and X62), where seed 66 had X118/Y46, X64/Y82 and X62/Y22.

Two regions measured on seed 82 were tried and neither converged (see below), so no
regenerated region file is committed.

## What was run

Every run uses the settings of `flow/pnr.sh` at 123 MHz (HeAP at 0.7, router2 with timing
weights, two threads, bounding-box margin 8, the route watch) in release mode.

| Run | Region | Seed | Place (s) | Route (s) | Route |
|---|---|---|---|---|---|
| A: `OOC_UNITS=tap_engine bash flow/ooc.sh` | seed 66 rectangles | 1 | 583 | 255 | converged at pass 123 |
| B: A's placement routed again | seed 66 rectangles | 1 | (583) | 300 | converged at pass 60 |
| C: seed 2 | seed 66 rectangles | 2 | 896 | 300 | converged at pass 102 |
| D | seed 82 rectangles | 1 | 557 | 250 | diverged at pass 59, lowest 211 at pass 40 |
| E: D's placement routed again | seed 82 rectangles | 1 | (557) | 281 | diverged at pass 67, lowest 190 at pass 37 |
| F | seed 82 slice map (4324832) | 1 | 661 | 1,330 | diverged at pass 40, lowest 2,210 at pass 19 |
| G | seed 82 slice map (4324832) | 2 | 597 | 915 | diverged at pass 40, lowest 2,078 at pass 20 |

B repeats the route of A on its own placement (`REUSE_PLACEMENT=1`), because router2 with two
threads does not repeat a route (`runs/038`), and C gives a second placement. B, C and E were
made with `HEATMAP=1`. B to G call `flow/pnr.sh` with the environment that `flow/ooc.sh` sets
for the unit and a folder of their own, so that A's folder is kept:

```
NETLIST=build/ooc/tap_engine/tap_engine.json OUT=build/ooc/tap_engine_seed2 OOC_FREQ=123 OOC_SDC= \
  CLOCKS="clk=123" FLOORPLAN=flow/ooc/tap_engine_floorplan.py \
  OOC_PRE_ROUTE=flow/ooc/tap_engine_pre_route.py HEATMAP=1 bash flow/pnr.sh 2
```

D and E ran on 1cf5697 with the region file written by
`python3 flow/ooc/tap_engine_region.py build/a2/seed82`, which was not committed. F and G ran on
the tree of 4324832, which a0608cd takes back.

## Routed figures

`flow/report_pnr.py --clocks "clk=123"` on A, B and C:

```
| tap_engine | release | yes | 123 |  | -4.43 | 0 | 583, 255 | none | missed |
| tap_engine, seed 1 routed again | release | yes | 60 |  | -1.70 | 0 | 583, 300 | none | missed |
| tap_engine, seed 2 | release | yes | 102 |  | -3.45 | 0 | 896, 300 | none | missed |
```

| Run | Passes | Placement estimate | Routed `clk` | Worst slack (ns) | Endpoints over 8.130 ns |
|---|---|---|---|---|---|
| A | 123 | 93.83 MHz | 79.59 MHz | -4.43 | 271 of 103,460 |
| B | 60 | 93.83 MHz | 101.76 MHz | -1.70 | 223 |
| C | 102 | 84.10 MHz | 86.36 MHz | -3.45 | 244 |

None has a hold violation. The spread between A and B, on one placement, is the route's
chance. Overuse fell alike on both (672 and 668 wires at pass 15, 37 at pass 40), but A then
took 63 more passes to clear its last few wires, and its worst path is a net that winds
10.16 ns to a LUT 6 tiles away. B's heatmap puts the last overuse in side 0's two crossbar
piles between DSP row 34 and EBR row 46, the far one (x 80 to 96) holding most of it by pass
30:

```
B, map of pass 30 (total 194)
rows          0    16    32    48    64    80    96   112
y 24-32      0     0     2     0     2    46     2     0
y 32-40      0     0     8     2     6    74     2     0
y 40-48      4     4     2     0     2    26     6     0
```

C's tail (34 overused wires at pass 30, 3 at pass 60) lay in rows 40 to 48, and by pass 60 only
list control `valid_bank` nets and one pick register net were left, at x 16 to 48.

## Worst paths

A's critical path is a crossbar select of lane 6 in the far pile, where the pick register's net
took 10.16 ns to reach a LUT 6 tiles away (from `report.json`, the three logic steps of the
select joined):

```
 clk-to-q   0.40   0.40 tap_lane[6].mult[0].u_mult.s2_pick_TRELLIS_FF_Q_1.Q (90, 33)
 routing   10.16  10.56 -> tap_lane[6].mult[0].u_mult.group[1].select[12].u_select.lut[3].u_lut.C (89, 38)
 logic      0.49  11.04 -> ...select[12].u_select.lut[3].u_lut.OFX (L6MUX21)
 routing    1.52  12.56 -> tap_lane[6].mult[0].u_mult.s3_group[1]_TRELLIS_FF_Q_13.M (84, 37)
```

B's and C's are list control decodes:

```
B  u_list.position (36,47) -> image_raddr[3] 2.12 -> LUT (35,36) 1.89 -> LUT (26,31)
   4.56 -> LUT (64,38) 0.32 -> u_list.valid_bank[1]_TRELLIS_FF_Q_88.M        9.83 ns
C  u_list.request_position (38,40) 4.26 -> LUT (34,44) 0.90 -> LUT (33,50) 0.65 -> LUT
   4.53 -> LUT (22,31) 0.12 -> u_list.valid_group[1]_TRELLIS_FF_Q.DI          11.58 ns
```

For the other endpoints, `flow/path_groups.py routed.json report.json --period 8.130` groups
every register and RAM input by source and sink. Its arrival time is the endpoint `delay` of
`detailed_net_timings` in `report.json`, which includes the source's clock-to-out, and the
slack below is 8.130 ns minus that arrival (setup is not subtracted, and it is zero on the
flip-flop inputs of the paths above). We sorted the groups into classes by sink:

| Class (sinks) | A | B | C |
|---|---|---|---|
| crossbar group registers and the multiplier inputs behind them | 10, -4.43 | 4, -0.59 | 3, -0.54 |
| gain update RAMs (`update[*].u_sum`, `stage_data`, copy writes) | 58, -3.03 | 1, -0.21 | 3, -0.41 |
| lane slot schedule (`s1_tap`) | 1, -2.82 | | 1, -0.40 |
| list control (`valid_bank`, `valid_group`, `clash_q`, stream maps, `port_we`) | 80, -2.20 | 101, -1.70 | 189, -3.45 |
| history read issue and outputs (bank to RAM address, RAM to `near_q`, `far_q`) | 40, -1.67 | 16, -0.77 | 23, -1.47 |
| output collect (`collect`, `dsum_data`) | 58, -1.55 | 79, -1.34 | |
| swap timing (`next_elapsed`, `next_load`, `issue_elapsed`) | 20, -1.45 | 18, -0.79 | 20, -1.88 |
| gain ramp (`s2_ramp_on`, `ramped_i`) | | | 5, -0.75 |
| lane configuration and copy read | 4, -0.08 | 4, -0.03 | |
| all | 271 | 223 | 244 |

Each entry gives the endpoints over 8.130 ns and the worst slack in ns. The list control misses
on every route by 1.70 to 3.45 ns. The crossbar and the gain update miss by more only on A,
the route with the longest tail.

## Against the whole design

The same grouping of the endpoints inside `u_core.u_taps` of the eight attempt 2 routes of
`runs/038` (46dd5fb, netlist `baa4a582430d81c5`, routed against the 10.851 ns core period):

| Seed | Core clock | Engine endpoints over 8.130 ns | Worst engine endpoint (class) |
|---|---|---|---|
| 81 | 85.98 MHz | 223 | 11.63 ns (list control) |
| 82 | 96.35 MHz | 208 | 10.38 ns (list control) |
| 83 | 84.22 MHz | 430 | 11.87 ns (list control) |
| 84 | 88.69 MHz | 284 | 11.27 ns (list control) |
| 85 | 94.72 MHz | 115 | 10.11 ns (list control) |
| 86 | 89.01 MHz | 265 | 11.23 ns (list control) |
| 87 | 88.90 MHz | 192 | 10.74 ns (list control) |
| 88 | 82.25 MHz | 215 | 11.89 ns (list control) |

In the whole design the engine's worst endpoint lies at 10.11 to 11.89 ns, always in the list
control, and the out-of-context routes give 9.83 to 12.56 ns. The paths that set the core
clock on seeds 81, 83, 84 and 86 of `runs/038` (the stream map read address and the swap
decode) start at registers by their loads since 79e8a1b and 1cf5697. Out of context the
stream map route tables still miss, by up to 1.00 ns (C, 48 endpoints from `active`), and the
swap decode does not appear. What limits the engine in both settings is the list control's
decode into `valid_bank`, `valid_group` and `clash_q`, with single hops of 4.26 to 4.56 ns.
The whole-design seeds also count endpoints fed from outside the engine (timeline and reset
copies), which out of context are untimed ports.

## Why the regions of seed 82 do not route

With the eleven rectangles of seed 82 (D, E), overuse stalled near 200 wires and then grew.
At E's lowest pass (37) 49% of the heatmap lies in rows 48 to 56 (35% at x 16 to 32), and
52.9% of it is on list control nets (`valid_bank` 18.6%, `stream_map[*].first` and
`valid_group` 4.2% each, `req_position` 3.9%). Seed 82's rectangles open the whole band y 48 to 55 from x 2, which the
whole design shares with the forward DFT (the engine holds 17% to 47% of those blocks there).
Alone, the placer put 983 of the list control's 5,056 cells into x 16 to 31 of that band, and
the 8 x 8 blocks from x 8 to 31 filled to 79% to 92%.

The slice map of 4324832 (F, G) closed each slice that only other units hold on seed 82
(11,760 slices), so the engine could take only its own slices, the 2,093 it shares and the
empty ones. The routes were worse. HeAP spreads the unit against every site and the
legaliser then scatters it onto the open ones, so both placements ended 23% longer than in
the rectangles (wirelength 488,747 and 489,635 against 397,729 for A), and both routes stalled
above 2,000 overused wires. a0608cd takes the slice map back.

## Before and after

| Run | Commit | Region | Lowest overuse | Result |
|---|---|---|---|---|
| `runs/037` | 202c05d (RTL of 2b9a8d3) | seed 66 sites and rectangles | 3,293 at pass 15 | diverged at pass 40, no figure |
| this run, A | 1cf5697 | the same | 0 at pass 123 (672 at pass 15) | 79.59 MHz |
| this run, B | 1cf5697 | the same, A's placement | 0 at pass 60 (668 at pass 15) | 101.76 MHz |
| this run, C | 1cf5697 | the same, seed 2 | 0 at pass 102 (549 at pass 15) | 86.36 MHz |

Between the two netlists (the two history output copies, the list counts in flip-flops and the
list control registers of 79e8a1b and 1cf5697) overuse at pass 15 fell to a fifth on the same
region, and side 0 now holds two crossbar piles instead of one.

## Not checked

* 123 MHz is missed on every route, by 1.70 to 4.43 ns.
* `flow/ooc.sh` makes no placement picture for a unit, so none is committed.
* A was routed without a heatmap. Its late passes are read from B, a different route of
  the same placement.
* The comparison uses the whole-design routes of 46dd5fb, since the whole design of 1cf5697
  has not been routed.
* Ports have no cells out of context, so paths from `beam_data`, the timeline inputs and the
  register bus, and from the `dsum_data` registers to the inverse DFT, are not timed.
* Only seeds 1 and 2 were placed. No seed was placed for the list image RAMs of seed 82 within
  the rectangles of seed 66.
* The source register that `flow/path_groups.py` names for a group is an estimate. The
  arrival times are nextpnr's own.
