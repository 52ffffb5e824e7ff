# Run 005: the first three core clock paths, and how often the flow routes

With routes completing (`runs/004`), each routed seed names the worst core
path, which we fixed in turn. All runs use `flow/pnr.sh` of c07806d (HeAP at
density 0.7, router2 without timing weights, bounding-box margin 8).

## Core clock paths

| Seed | RTL | Core clock | Worst core path |
|---|---|---|---|
| 33 | f186bb0 | 57.1 MHz | tap list request decode, crossing the die four times (17.5 ns) |
| 41 | f186bb0 | 51.2 MHz | forward DFT index register to the list bank subtraction (19.5 ns) |
| 61 | 0912393 | 66.0 MHz | last tree level, rounding and saturation into `collect` (15.1 ns) |

Before seed 33 was routed with the real clock targets, its first route showed
the core reset as the worst path: one flop with 3,719 loads behind a single
inverter, and a release path of 10.2 ns to the falling-edge frame-sync flop in
half a period. The fixes, each checked with the unit tests and the CI
scenarios (latency unchanged at 118 cycles):

* 212cd80: eight copies of the last core reset stage, one per unit, each a
  register of its own, and no reset on the falling-edge flop.
* 0912393: the tap list takes each request into flops next to its sequencer,
  with the address already decoded, before acting on it. This costs one of the
  sixteen cycles a unit may take to answer.
* 0912393: the forward DFT builds a second index register for the tap
  engine's bank decision and issue address, so that path has a source of its
  own instead of the register that also drives the 96 history write ports.

Seed 61 on 0912393 reaches 66.0 MHz. Its worst path starts at the third tree
level and ends at the `collect` registers, which the placer pulled towards the
inverse DFT:

```
Info:    routing  3.19  3.58 Net u_core.u_taps.reduce[2].component[0].u_tree.level[3].node[0][0] (64,33) -> (64,51)
Info:    routing  4.51 10.85 Net u_core.u_taps.rounded[35] (69,51) -> (69,80)
Info:    routing  2.35 13.37 Net u_core.u_taps.rounded_LUT4_Z_101_B[1] (69,80) -> (85,86)
Info: 3.51 ns logic, 11.63 ns routing
```

The last level, the rounding and the saturation share one cycle by design
(`doc/taps.rst`), and the engine's output comes in the last slot of its fourth
period, so one more register there moves it into a fifth. The tap engine unit
test holds the engine to four periods, so that register has not been added.

| Clock | Seed 33 | Seed 41 | Seed 61 |
|---|---|---|---|
| core `clk` (92.16 MHz) | 57.1 | 51.2 | 66.0 |
| `sdram_clk` (133.12 MHz) | 85.0 | 72.6 | 86.5 |
| receive group A, B (92.16 MHz) | 123.3, 110.8 | 125.1, 115.5 | 124.0, 124.2 |
| `usb_clk` (60 MHz) | 86.7 | 95.9 | 86.8 |
| `phase_ref` (92.16 MHz) | 140.5 | 164.3 | 143.4 |

`runs/005-placement-seed61.png` shows the placement of seed 61.

## How often the flow routes

| Seed | RTL | Result |
|---|---|---|
| 33 | f186bb0 | routed in 37 passes |
| 41 | f186bb0 | routed in 41 passes |
| 42 | f186bb0 | 2,979 overused wires at pass 15, 3,292 at pass 18, stopped |
| 51 | 212cd80 | 3,112 at pass 18, 4,417 at pass 21, stopped |
| 52 | 212cd80 | 2,128 at pass 15, 2,210 at pass 16, stopped |
| 61 | 0912393 | routed in 38 passes |
| 62 | 0912393 | 2,263 at pass 17, 4,512 at pass 23, stopped |

Three of seven placements routed. The others stall above 2,000 overused wires
in the tap multipliers around x 40 to 80, y 10 to 40, the region of the DSP
rows, on the partial-sum update, gain and product nets:

```
seed 51, bounding-box margin 16, pass 19: 5,142 congested wire uses
  3,352 u_core.u_taps.tap_lane[].mult[].u_mult   (partial_new 281, gains 422, copy writes 315)
    291 u_core.u_taps.history_q[]
    280 u_core.u_taps.reduce[].component[].u_tree
```

Routing the stalled placements again with a bounding-box margin of 16 did not
help: seed 51 reached 2,451 at pass 18 and rose to 3,306 at pass 22, seed 42
stayed between 2,568 and 2,652 from pass 15 to 19, and seed 52 between 1,656
and 1,674 from pass 16 to 19. The fix belongs in the
placement of the tap multipliers or in their logic, not in the router
settings.

## What was not checked

* The SDRAM clock was not worked on. Its path still runs along the top edge
  between the command logic and the pins of the four devices.
* Hold is not analysed by nextpnr 0.11.
