# Run 004: the first complete route of the whole design

Every whole-design route up to run 003 stalled. Two causes were found and
fixed, and seed 33 then routed completely and gave a bitstream.

## Cause 1: timing weights in router2

router2 scales the congestion cost of an arc by one minus its criticality, so an
arc on a failing path takes its wires whatever they cost. The core clock fails
by about half, so a large share of the arcs are critical, and those arcs never
leave the congested tap engine. We placed seed 13 once (HeAP, timing-driven,
9f75ca3 netlist) and routed the placed netlist again with timing weights off
(`--no-pack --no-place --no-tmdriv`, with router and timing settings rewritten
in the netlist, because nextpnr takes them from there over the command line).

| Seed 13, 9f75ca3 | Pass 5 | Pass 12 | Best | Then |
|---|---|---|---|---|
| router2 with timing weights (runs 002, 003, other seeds) | 15,000 to 24,000 | 7,100 to 7,700 | about 7,100 | rises |
| router2 without timing weights | 8,206 | 835 | 133 at pass 34 | 1,064 at pass 58 |

```
Info:     iter=34 wires=1149939 overused=133 overuse=133 archfail=NA
Info:     iter=58 wires=1154873 overused=1064 overuse=1067 archfail=NA
```

The overuse then sat in one hotspot of the tap engine (x 60 to 90, y 20 to 40),
on the reduction trees, the partial-sum update and the copy write buses.
router1 without timing weights on the same placement was no better, with 85,016
of about 250,000 arcs still open after 13 minutes and its rate falling.

## Cause 2: density and bounding box

HeAP at density 0.9 left the bottom 17 rows of the die empty and packed the tap
engine into the rest (`runs/002-placement-seed3.png`). Every such placement
diverged without timing weights too. Spreading the placement to density 0.7,
or letting arcs leave their bounding box by 8 tiles instead of 3 so that they
can detour around the hotspot, each gave a complete route.

| Run | Netlist | Placement | Box margin | Result |
|---|---|---|---|---|
| seeds 21, 22, 23 | 9f75ca3 | HeAP 0.9 | 3 | 7,857, 3,995 and 2,543 after 10 to 14 passes, then rising |
| seed 13 | 9f75ca3 | HeAP 0.9 | 3 | 133 at pass 34, then 1,064 at pass 58 |
| seed 13 | 9f75ca3 | HeAP 0.9 | 8 | routed at pass 51 |
| seed 13, alternative router2 weights | 9f75ca3 | HeAP 0.9 | 3 | 2,770 at pass 31, flat |
| seeds 31, 32 | f186bb0 | HeAP 0.9 | 3 | 1,490 at pass 16 and 5,897 at pass 10, then rising |
| seed 34 | f186bb0 | static | 3 | 29,724 at pass 6 |
| seed 33 | f186bb0 | HeAP 0.7 | 3 | routed at pass 51 |
| seed 33 | f186bb0 | HeAP 0.7 | 8 | routed at pass 37 |

`flow/pnr.sh` (c07806d) now places at density 0.7 and routes with margin 8
and without timing weights. Loading a placed netlist with `--no-pack` also
drops the clock constraints that the packer derives, so the first route of
seed 33 was timed against nextpnr's 12 MHz default. `flow/route_clocks.py`
now puts the LPF and PLL targets back on the global clock nets before
routing, and the figures below come from the route made with it.

## A netlist fault found on the way

The tap engine alone, routed the same way, reached 58.4 MHz, and its critical
path started at one multiplier's `s0_slot` register and ran 10.9 ns across the
die to the read-port delay RAMs of the history. The per-port issue registers
had been taken into the RAM read ports by `memory_dff`, and `opt_merge` then
shared one rebuilt register between all 96 RAMs. Commit 669dd58 keeps every
copy and adds `flow/check_copies.py` to the synthesis.

## Result, seed 33

Netlist from the RTL of f186bb0, flow of c07806d, 576 s of routing.

| Clock | Target (MHz) | Placement estimate (MHz) | Routed (MHz) |
|---|---|---|---|
| core `clk` | 92.16 | 44.3 | 57.1, missed |
| `sdram_clk` | 133.12 | 87.2 | 85.0, missed |
| `phase_ref` | 92.16 | 132.2 | 140.5 |
| receive group A | 92.16 | 114.5 | 123.3 |
| receive group B | 92.16 | 130.5 | 110.8 |
| `usb_clk` | 60 | 94.9 | 86.7 |
| `rx_a_clk`, `rx_b_clk` | 184.32 | 693, 934 | 646, 663 |

| Resource | Used | Device |
|---|---|---|
| TRELLIS_COMB | 47,419 | 83,640 |
| TRELLIS_FF | 45,774 | 83,640 |
| RAM write slices | 1,994 | 10,455 |
| DP16KD | 111 | 208 |
| MULT18X18D | 88 | 156 |
| I/O | 150 | 365 |

The core clock path is the tap list's conflict check, a host-write path from
`u_list.read_on` through six LUT levels, whose nets cross the die four times:

```
Info:    routing  4.36  11.21 Net u_core.u_taps.u_list.conflict_..._Z[2] (105,12) -> (37,7)
Info:    routing  5.03  16.42 Net u_core.u_taps.u_list.conflict_..._Z[2] (37,7) -> (109,16)
Info: 2.27 ns logic, 15.23 ns routing
```

In the first route of the same placement the worst core path was the core
reset, from `u_tx.u_clocking` through one inverter to the falling-edge
frame-sync flop (10.2 ns in half a period, 49.0 MHz). The reset net had 3,719
loads. The SDRAM path runs from the command logic at x 94 across to x 36 and
back to x 108 along the top edge, 10.65 ns of routing in 11.76 ns.

`runs/004-placement-seed33.png` shows the placement: tap engine red,
transforms orange, receive and transmit blue, capture purple, control green.

## What was not checked

* Seed 41 (same netlist and flow) also routed, in 41 passes, at 51.2 MHz for
  the core clock and 72.6 MHz for the SDRAM clock. Its core path runs from the
  forward DFT's index register 8.9 ns across the die to the tap engine's list
  bank decision (19.5 ns in all). Seed 42 had not finished when this was
  written.
* nextpnr 0.11 prints no hold analysis, so hold is not checked.
* Routing without timing weights leaves timing to the placement. A
  timing-driven route of the same placement did not converge (cause 1).
* The bitstream was written (`ecppack`) but not loaded on hardware.
