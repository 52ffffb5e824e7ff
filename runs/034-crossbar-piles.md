# Run 034: the crossbar piles, the history rows and the history register

Every nine-lane route of `runs/032` and `runs/033` turned and grew again. On
the placement of seed 61 of V3 (netlist `d6baf8cc7eef7695`, the RTL of
b78f7d9 with the tap limit of 5541ff2 not yet in it), the read crossbars of all
18 multipliers sat in two piles, not beside their multipliers:

```
crossbar cells (s3_group LUTs), centroid by multiplier, V3 seed 61
lane side 0            side 1
0    x 40, y 18        x 34, y 73
4    x 45, y 8         x 47, y 82
8    x 58, y 6         x 48, y 84        (lane 8's MULT group is at x 105 to 110)
```

Each crossbar takes all 416 history bits of its side and gives 26 to its
multiplier, so the placer pulls it to the middle of the history outputs, and
HeAP's spreading pushed the side 0 pile up among the capture unit (rows 6 to
19) and the side 1 pile into the lower left (rows 68 to 86). The two windows
with the most RUDY demand were those two piles, where the crossbar alone
(history outputs, select LUTs and their outputs) made a third of the demand.
The eight-lane placement of `runs/028` (seed 61, converged) has the same two
piles, with 16 crossbars instead of 18.

All routes below are release mode (`flow/pnr.sh`, timing-driven router2, box
margin 8, no allow-fail, the route watch), side by side on a loaded machine.

## Crossbars fixed beside their multipliers (floorplan trial)

A floorplan trial put the 104 group registers of each crossbar into the 16
tiles beside its own MULT group (rows 35 to 37 for side 0, 59 to 61 for side
1). Set on the flops alone, the sites were ignored: a flop fed by a LUT of its
own is placed with that LUT, which leads the pair, and nextpnr 0.11 drops the
site of the second cell (every flop ended with strength 1, the MULT18X18D with
6). Set on the LUT too, the sites held, and the overuse doubled:

| Netlist `d6baf8cc` | Seed | Pass 8 | Pass 10 |
|---|---|---|---|
| V3 (`runs/033`) | 61 to 64 | 6,152 to 8,766 | 4,736 to 7,297 |
| crossbars beside the multipliers | 61 to 64 | 13,292 to 18,538 | 12,414 to 15,443 |

The history outputs then run the whole width of the lanes to nine sinks each,
which costs more than the pile. The trial was dropped (not committed).

## Crossbar in two groups of eight, in slice pairs (b51309a)

Each bit of a crossbar group became an eight-to-one select of four LUT4, two
PFUMX and one L6MUX21 (`tap_select8`), which nextpnr packs into one slice
pair, with two groups of eight beams instead of four of four. Netlist
`1daab9800d9e87ab` (with the tap limit of 5541ff2): 19,585 LUT4 and 59,820
flip-flops, against 21,431 and 60,827. The select's inner nets take no
general routing. The side 0 pile moved to rows 39 to 42, between its DSP row
and row 46.

| Netlist `1daab980`, old history rows | Seed | Lowest overuse (pass) | Pass 8 |
|---|---|---|---|
| | 61 | 2,646 (16) | 5,729 |
| | 62 | 3,216 (16) | 5,655 |
| | 63 | 3,462 (15) | 6,324 |
| | 64 | 2,610 (17) | 5,424 |

The placed wire length of seed 61 fell from 567,472 to about 524,000. RUDY
demand in the top-left window (x 32 to 56, y 8 to 32) fell from 59,760 to
47,092, in the right window (x 72 to 96, y 8 to 32) from 47,169 to 40,220, and
in the bottom-left window (x 32 to 56, y 64 to 88) it stayed at 56,880, where
the side 1 pile now was, pulled down by the ten RAMs of replica 1 in row 82.

The first route stopped in the pre-route step: the crossing model did not know
the OFX output of a slice (`net ...picked[51] driven by ...u_lut.OFX cannot be
attributed`). e6a07e2 traces OFX through M, F1, FXA and FXB, with a fixture
whose planted crossing through a wide select fails on the old model.

## One EBR row per replica (`HISTORY_FULL_ROWS`, default since b964584)

Replica 0 went to EBR row 46 and replica 1 to row 70, each over x 8 to 116 in
beam order, so each pile sits between its DSP row and its RAM row and rows 22
and 82 hold no history. `HISTORY_SIDE1_ROW=82` puts replica 1 in row 82
instead. b964584 also moved the history register into the DP16KD output
register (`REGMODE_B` `OUTREG`, netlist `89ad87b7d46fb369`, 58,988
flip-flops), which nextpnr times at 0.72 ns from clock to output against 4.26
ns without it.

| Netlist | History rows | Lowest overuse (pass) by seed | Pass 8 |
|---|---|---|---|
| `1daab980` | 46, 70 | 61: 3,180 (14, stopped by hand), 62: 854 (25), 63: 677 (28), 64: 499 (24) | 3,893 to 6,068 |
| `1daab980` | 46, 82 | 61: 1,155 (28, stopped by hand), 62: 1,053 (23), 63: 846 (25), 64: 702 (22) | |
| `89ad87b7`, RAM output register | 46, 70 | 61: 2,682 (18), 62: 2,596 (16), 63: 3,050 (17), 64: 819 (25) | 4,771 to 5,839 |
| `89ad87b7`, RAM output register | 46, 82 | 61: 1,180 (25), 62: 420 (32), 63: 766 (32), 64: 757 (30), 65: 898 (22), 66: 794 (30) | 4,722 to 4,830 |

The one-row layout brought the overuse into the range at which the eight-lane
routes of `runs/028` converged, and the routes now turn after 22 to 32 passes
instead of 15 to 17, but every one still grew again and the route watch
stopped it. With the RAM output register and rows 46 and 70 three of four
seeds fell back to about 2,600 to 3,000, because the crossbars then read
straight from the RAM row, where every history output of a side starts. The
output register was taken out again (c78dfe8), and rows 46 and 70 stay the
default, which gave the lowest counts without it.

To see whether the watch stops routes that would still converge, the
placement of seed 62 with the output register and row 82 (lowest 420) was
routed once more without it:

```
pass 29: 521   pass 41: 593   pass 46: 712   pass 60: 1,718   pass 62: 2,203
```

It grew on, so the watch's rule stands.

## Copy outputs without a register (1d0e8b5, taken out in 3d8ef39)

Reviewed first (`doc/design_review.rst`, rows C1 to C5), 1d0e8b5 fed the copy
read data straight to the side chain adders, one cycle earlier at the same
latency in periods, 55,750 flip-flops (netlist `2f816d5ca2d8ba82`). Every tap
engine unit case and the 14 CI scenarios passed. Routed on the same four
seeds as the netlist of b51309a with rows 46 and 70, it was worse at every
early pass:

| Seed | Pass 8 | Pass 11 | Same seed with the register, pass 8 / 11 |
|---|---|---|---|
| 61 | 6,369 | 4,463 | 6,068 / 3,969 |
| 62 | 8,502 | 7,892 (pass 9) | 4,648 / 2,663 |
| 63 | 5,240 | 3,084 | 4,574 / 2,318 |
| 64 | 7,830 | 5,880 | 3,893 / 1,883 |

As row C2 warned, the register's wire does not go away: the copy RAM output
now runs to the adder, and the copies were pulled in among the chain adders.
The routes were stopped at pass 9 to 20 and the register went back.

## Where the demand is now

On seed 64 with rows 46 and 70 the side 1 band (x 32 to 96, y 56 to 80) holds
the most demand, 162,596 in RUDY units: chain buses 16.3%, copy output
registers 6.3%, crossbar outputs 6.0%, history write data 5.8%, copy RAMs
5.7%, gain ring 4.1% and copy stage 4.1%. Side 0's lane logic lies above its
DSP row and its pile below it, while side 1's lane logic, pile and RAM row are
all below row 58.

```
RUDY per 8 x 8 tiles (thousands), seed 64, rows 46 and 70, x 32 to 96
y 56   6.6  6.5  5.8  7.1  5.4  6.0  6.1  6.8
y 64   7.8  7.2  7.1  6.8  6.6  6.2  7.1  7.2
y 72   6.7  7.3  6.6  7.1  7.1  7.6  7.3  6.7
```

`runs/034-placement-pr-seed64.png` shows seed 64 of `1daab980` with rows 46
and 70.

## Not checked

No route finished, so no timing, hold or crossing figure comes from these
netlists. The trial floorplans and the route without the watch are
exploration settings and not committed as such. Seeds were cut short by
hand where noted, to free the machine.
