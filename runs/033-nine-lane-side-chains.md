# Run 033: side chains, narrow table writes and the history rows at nine lanes

The two changes of `runs/032` were placed and routed in release mode on four
seeds each, with the same flow, side by side with other runs:

* It2, netlist `d8f5ba82728b3c13` (61,929 flip-flops, 2,456 DPR16X4): update
  lines of lanes 4 to 8 in RAM, gains from the ring's tail, history data
  registers merged, SDRAM write data moved before the route.
* V3, netlist `58e00765e4aa2309` (60,827 flip-flops, 2,498 DPR16X4), the tap
  RTL of b49ad31: It2 with one destination chain per side and the tap table
  written in six parts. The netlist of b49ad31 (`0ca71485a99a56e5`) differs
  from it only in the source line attributes that a simulation-only check
  moved: with every `src` attribute removed, the two have the same 92,571
  cells and the same connections.
* V3 with `HISTORY_MIDDLE=1` (replica 0 in EBR row 46 first, replica 1 in rows
  70 and 82).
* Two exploration placements of V3: the tap multipliers' MULT18X18D left to
  the placer (a trial floorplan switch, not committed), and the history data
  register kept per port again.

Seeds 63 and 64 of It2 were stopped in placement to free the machine.

| Netlist | Seed | Lowest overuse (pass) | Pass 8 | Stopped at |
|---|---|---|---|---|
| It2 | 61 | 3,040 (15) | 6,281 | 11,882 (31) |
| | 62 | 3,204 (16) | 7,214 | 9,281 (26) |
| V3 | 61 | 2,436 (17) | 6,152 | 7,057 (31) |
| | 62 | 6,575 (13) | 8,766 | 9,698 (19) |
| | 63 | 3,890 (17) | 7,179 | 5,022 (23) |
| | 64 | 4,282 (16) | 7,195 | 7,984 (24) |
| V3, history rows in the middle | 61 | 6,394 (12) | 8,493 | 6,664 (15) |
| | 62 | 5,134 (13) | 7,613 | 6,133 (18) |
| | 63 | 4,108 (14) | 6,756 | 5,050 (20) |
| | 64 | 6,025 (13) | 8,412 | 6,159 (14) |
| V3, tap multipliers left to the placer (`TAP_DSP_FREE=1`) | 61 | 17,628 (8) | 17,628 | 20,492 (12) |
| | 63 | 18,369 (8) | 18,369 | 19,679 (11) |
| V3 with the history data register per port (`9a7fde6d6da48e52`, 61,243 flip-flops) | 61 | 4,213 (15) | 7,072 | 12,518 (28) |
| | 63 | 4,962 (14) | 7,502 | 20,553 (30) |

No route converged; every one turned between passes 12 and 17 and grew
again. For comparison the eight-lane routes of `runs/028` held 3,100 to 3,500
overused wires at pass 8 and converged at passes 44 to 119.

## What changed in the placement

The side chains did what they were for. On seed 61 of V3 the logic of every
multiplier 0 now sits above its DSP row (centroids at rows 16 to 28) and that
of every multiplier 1 below its row (rows 69 to 82), where on seed 62 of V1
the two met between the rows (centroids at rows 35 to 48 and 66 to 71). The half-perimeter
of the placed nets fell from 610,762 tiles (V1, seed 62) to 567,472 (V3, seed
61), against 548,982 for the eight-lane netlist of `runs/028` on seed 61:

```
net class (V3, seed 61)                                       half-perimeter
u_core.u_taps.tap_lane[].mult[].u_mult.gain_ring.ring[]       38,529
u_core.u_taps.u_history.history_q                             38,110
u_core.u_taps.u_history.read_port[].write_data_q              36,753
u_core.u_taps.tap_lane[].sum[].chain.bus[]                    31,829
u_core.u_taps.tap_lane[].mult[].u_mult.beam                   23,412
u_core.u_taps.tap_lane[].mult[].u_mult.partial_q              16,148   (29,390 with the pair adder, V2a)
u_core.u_taps.tap_lane[].mult[].config_table_wdata            12,155
```

But the moved logic crowds the two bands next to the top and bottom rows. A
route of the same placement with `--router2-heatmap` puts the overuse at
pass 12 (3,402 overused wires) between x 32 and 64, in rows 0 to 32 and 56 to
88, around lanes 0 to 3 and their history read ports:

```
congestion by coordinate, pass 12, sums over 8 x 8 tiles
y\\x   24   32   40   48   56   64   72
  0     6   54  182  174   24   12    4
  8    12  110  219  168   68   30   16
 16    20  216  342  278  150  111   74
 24     8   86  182  200  162   64   36
 32    14   38   66  108  134   28    2
 40    12   20   40   38   26    4    6
 48     8   34   38   48   46   16   14
 56     6   86  132  148  112   50   23
 64    56  218  120  118  110   50   34
 72    74  283  156  212   96   66   30
 80    34   88   72   70   20    6    6
```

RUDY demand in those two windows is 48 to 53% from the tap multipliers and 25
to 30% from the history. Putting the history rows in the middle of the die
(`HISTORY_MIDDLE=1`) did not lower the overuse, and neither did a data
register per history port. Leaving the tap multipliers to the placer made it
three times worse, so the fixed DSP groups stay.

The same placement routed without timing weights (exploration only:
`--no-tmdriv`, and the route settings without timing) fell to 2,179 overused
wires at pass 16 (2,078) and then grew as well, so the congestion is not only that of
arcs near the longest paths, which pay a twentieth of the congestion cost in
router2 (`runs/020`).

## SDRAM write data

The pre-route script moved 34 to 55 of the 128 write data flops on these
placements and left every falling-edge write register within 9 to 11 tiles of
its DQ output cell (it was 33 rows away on seed 67 of `runs/028`). No route
finished, so the crossing check did not run on them. On a copy of the script
whose pad names do not match, it stops with `synchronisers: no SDRAM write
data flop drives a DQ output cell`.

## Out of context

`OOC_UNITS=tap_engine make ooc` on the V3 tap engine at nine lanes, without a
floorplan, converged at pass 30 and reached 85.43 MHz against 123 MHz. Its
worst path runs from a staged list word through the conflict check to the
valid count RAM of the list control, 10.77 ns of its 11.70 ns in route between
cells that the placer put 50 to 60 tiles apart (x 12 to 62, y 20 to 74).

```
ERROR: Max frequency for clock 'clk': 85.43 MHz (FAIL at 123.00 MHz)
```

`runs/033-placement-v3-seed61.png` shows V3 on seed 61.

## Result and what is left

No nine-lane netlist has converged: 22 routes of six netlists in
`runs/032` and this run. The side chains, the narrow table writes and the RAM
update lines are kept in the RTL (b49ad31), since they lowered the flip-flops
by 4,804 and the placed wire length by 7% and pass every unit case and
scenario; the RAM gains were taken out (b78f7d9). The hot bands around lanes 0
to 3 carry 48 to 53% tap multiplier and 25 to 30% history demand, so the
history read buses, which every multiplier of a side takes from all 48 block
RAMs of its side, are the next cause to cut.

## Not checked

No timing was read, since no route finished, and the crossing check did not
run at nine lanes. The exploration routes were stopped by hand once their
overuse had grown for several passes.
