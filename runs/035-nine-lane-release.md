# Run 035: nine-lane routes that converge, and the crossbar register move

## Sixteen seeds of c78dfe8

`make release SEEDS="61 62 63 64 65 66 67 68"` on a clean clone of c78dfe8
(build/ empty), then `flow/pnr.sh` in release mode on seeds 69 to 76 in the
same clone, side by side with other runs. The clone's synthesis reproduced
netlist `170983d2e1ad007b` (59,820 flip-flops, the slice-pair crossbar of
b51309a, the history in EBR rows 46 and 70, the tap limit and `VERSION`
0x00020000). Seeds 61, 69 and 76 were stopped by hand at passes 32 to 36 with
their overuse growing, to free the machine.

| Seed | Pass 8 | Lowest overuse (pass) | Result |
|---|---|---|---|
| 61 | 5,244 | 2,250 (19) | stopped, 9,505 at pass 36 |
| 62 | 3,964 | 257 (29) | diverged at pass 58 |
| 63 | 4,321 | 411 (25) | diverged at pass 48 |
| 64 | 4,357 | 71 (62) | diverged at pass 94 |
| 65 | 4,913 | 1,496 (18) | diverged at pass 40 |
| 66 | 3,708 | 0 (85) | routed, core clock 91.11 MHz, missed |
| 67 | 3,639 | 1 (169) | diverged at pass 373 (113 overused) |
| 68 | 4,247 | 232 (32) | diverged at pass 53 |
| 69 | 4,721 | 1,561 (22) | stopped, 4,789 at pass 36 |
| 70 | 4,297 | 617 (37) | diverged at pass 52 |
| 71 | 3,522 | 0 (95) | routed, core clock 87.47 MHz, missed |
| 72 | 5,343 | 1,252 (23) | diverged at pass 40 |
| 73 | 3,467 | 533 (30) | diverged at pass 48 |
| 74 | 4,436 | 510 (31) | diverged at pass 46 |
| 75 | 4,884 | 1,376 (21) | diverged at pass 40 |
| 76 | 5,632 | 2,026 (21) | stopped, 4,870 at pass 32 |

These are the first nine-lane routes that converged. On both, every other
clock met its target (SDRAM 158.20 and 170.39 MHz, bridge 100.16 and 107.32,
receive groups 122.10 to 135.10) and the core clock missed on the same path
class, a history output through its crossbar select to the group register:

```
seed 71
  clk-to-q  0.40  0.40 Source u_core.u_taps.u_history.history_q_TRELLIS_FF_Q_233.Q
   routing  7.22  7.61 Net u_core.u_taps.history_q[210] (58,45) -> (48,41)
     logic  0.31  7.92 ...tap_lane[1].mult[0].u_mult.group[1].select[2].u_select.lut[0].u_lut.OFX
     logic  0.18  8.10 ...tap_lane[1].mult[0].u_mult.group[1].select[2].u_select.lut[3].u_lut.OFX
   routing  3.34 11.43 Net u_core.u_taps.tap_lane[1].mult[0].u_mult.picked[2] (48,41) -> (48,32)
                         Sink ...tap_lane[1].mult[0].u_mult.s3_group[1]_TRELLIS_FF_Q_25.M
ERROR: Max frequency for clock '$glbnet$clk': 87.47 MHz (FAIL at 92.17 MHz)
```

On seed 66 the same path took 8.50 ns to the select and 1.60 ns from it
(91.11 MHz). nextpnr 0.11 leaves the group register outside the slice pair
of its select, fed through its M input, and the placer put it up to 32 tiles
away, near the crossbar OR and the multiplier.

## Crossbar registers next to their selects (2b9a8d3)

The pre-route script now moves every group register into the slice of its
select or the nearest free site within 6 tiles that is closer than its own
(`doc/floorplan.rst`, Crossbar group registers). The placements of seeds 66
and 71 were routed again with the script (`REUSE_PLACEMENT=1`, exploration
folders `xb-seed66` and `xb-seed71`, same netlist and flow otherwise):

| Seed | Registers moved | Route | Core clock | SDRAM clock |
|---|---|---|---|---|
| 66 | 211 of 936, at most 32 tiles from the select afterwards | converged at pass 120 | 94.45 MHz | 151.03 MHz |
| 71 | 177 of 936, at most 23 tiles | converged at pass 73 | 97.91 MHz | 169.55 MHz |

Both meet every clock. With a reach of 2 tiles the script moved only 87 and
211 registers, so the reach went to 6. On a placement of the crossbar before
b51309a the step stops with `synchronisers: no crossbar group register takes
a select output`.

`make crossings` passes on the route of seed 66 and fails on that of seed 71:

```
crossings: FAIL: core_reset: first to second flop u_tx.u_clocking.core_meta ->
  u_tx.u_clocking.reset_copy[8].early takes 3.460 ns, above 2.713 ns
```

The core reset synchroniser has eleven second flops, one per reset copy. The
script put its first flop at their median (X110/Y73) and moved the copies to
it, but found no free site for copies 8 and 9, which stayed 40 tiles away at
X75/Y68 (`no free site is closer`).

## Not checked

Seeds 61, 69 and 76 were stopped by hand. Only the two converged placements
were routed with the crossbar move before the release run of 2b9a8d3.
