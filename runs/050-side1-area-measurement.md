# Run 050: where the tap engine's area went between release 2.1 and 2.2

No place or route was run for this record. `flow/placement_by_unit.py` read three committed-flow
placements that already existed: seed 71 of release 2.1 (`runs/039`, netlist
`b22778445253d7b1`, every clock met) and seeds 71 (diverged) and 66 (every clock met) of release
2.2 (`runs/049`, netlist `7a88dba01799734e`). It charges every LUT, flip-flop and RAM write
cell to a unit of `flow/placement_units.txt` by its name, and each net's half-perimeter to the
unit of its driver.

```
/usr/bin/python3 flow/placement_by_unit.py --units flow/placement_units.txt --window 43,53,70,80 \
  --bands "tap multipliers side 0" --bands "tap multipliers side 1" \
  "039 seed 71=<r21>/pnr/seed71/placed.json" "049 seed 71=<r22>/pnr/seed71/placed.json" \
  "049 seed 66=<r22>/pnr/seed66/placed.json"
```

## The side-1 block

The block x 43 to 70, y 53 to 80, where the routes of `runs/049` that did not converge had
most of their overuse, holds only tap engine cells on all three placements. It grew from 8,380
cells to 8,765 and 8,983. Side 0's multiplier logic (crossbar, gain RAMs and ring of the
multipliers in DSP row 34) came down into it, from 19 cells to 245 and 442, and so did the
history write logic (137 to 666 and 269) and the list (1,137 to 1,477 and 1,740).

| Unit | 039 seed 71 | 049 seed 71 | 049 seed 66 |
|---|---|---|---|
| tap multipliers side 1 | 5,071 | 4,998 | 4,573 |
| tap multipliers side 0 | 19 | 245 | 442 |
| tap lane sums and chain | 1,705 | 1,021 | 1,592 |
| tap list | 1,137 | 1,477 | 1,740 |
| tap history | 137 | 666 | 269 |
| other | 311 | 358 | 367 |
| total | 8,380 | 8,765 | 8,983 |

## Who took the area

Side 0 lost the top rows. On release 2.1 it had 13,237 of its 27,776 cells in rows 0 to 19; on
release 2.2 it has 7,100 (seed 71) and 5,881 (seed 66), and rows 50 to 69, which are side 1's,
hold 3,308 and 3,525 of its cells against 1,350. Side 1 went the other way into rows 90 to 93
(1,949 to 4,836 and 4,551 cells).

| Side | Placement | y 0-9 | y 10-19 | y 20-29 | y 30-39 | y 40-49 | y 50-59 | y 60-69 | y 70-79 | y 80-89 | y 90-93 |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 0 | 039 seed 71 | 6,751 | 6,486 | 4,864 | 3,780 | 4,282 | 1,060 | 290 | 210 | 53 | 0 |
| 0 | 049 seed 71 | 3,035 | 4,065 | 5,002 | 6,696 | 5,471 | 2,201 | 1,107 | 160 | 43 | 0 |
| 0 | 049 seed 66 | 1,810 | 4,071 | 5,400 | 7,590 | 4,795 | 2,761 | 764 | 522 | 67 | 0 |
| 1 | 039 seed 71 | 0 | 0 | 0 | 0 | 6 | 2,155 | 6,335 | 7,496 | 9,835 | 1,949 |
| 1 | 049 seed 71 | 0 | 0 | 0 | 0 | 0 | 2,675 | 5,902 | 5,966 | 8,396 | 4,836 |
| 1 | 049 seed 66 | 0 | 0 | 0 | 0 | 0 | 1,755 | 5,997 | 5,906 | 9,566 | 4,551 |

The top-left block, x 0 to 63 and y 0 to 29, shows what took its place (`--window 0,0,63,29`):

| Unit | 039 seed 71 | 049 seed 71 | 049 seed 66 |
|---|---|---|---|
| tap multipliers side 0 | 10,608 | 4,283 | 5,199 |
| tap lane sums and chain | 1,658 | 286 | 375 |
| capture | 2,432 | 3,804 | 3,650 |
| memory test | 0 | 2,420 | 2,407 |
| link checkers | 0 | 2,266 | 2,255 |
| receive groups and eye | 1,022 | 1,940 | 2,157 |
| bridge and registers | 45 | 1,515 | 658 |
| SDRAM pins | 126 | 520 | 522 |
| DQ phase | 0 | 193 | 93 |

Whole units, all cells and half-perimeter wire:

| Unit | 039 cells | 049 cells | 039 box | 049 seed 71 box | 039 wire | 049 seed 71 wire |
|---|---|---|---|---|---|---|
| link checkers | 0 | 4,715 | | x 2-33, y 2-79 | 0 | 15,171 |
| receive groups and eye | 2,609 | 4,800 | x 2-32, y 5-71 | x 2-26, y 2-86 | 10,862 | 15,579 |
| memory test | 0 | 2,433 | | x 16-92, y 2-30 | 0 | 11,496 |
| capture | 6,918 | 7,652 | x 2-124, y 2-68 | x 2-124, y 2-63 | 35,730 | 52,188 |
| SDRAM pins | 235 | 1,002 | x 5-124, y 2-9 | x 3-123, y 2-40 | 3,028 | 6,120 |
| timeline | 256 | 1,397 | x 29-122, y 37-89 | x 54-124, y 11-86 | 2,555 | 4,621 |
| link pattern, DQ phase | 0 | 694 | | | 0 | 3,668 |
| tap engine (history, list, multipliers, lane sums, control) | 76,730 | 76,785 | | | 369,141 | 363,498 |
| total | 115,069 | 126,716 | | | 524,206 | 592,147 |

So the tap engine kept its cell count and its wire, and lost the top-left block to the memory
test, the link checkers, the eye logic and a thicker capture band, which pushed side 0 down into
side 1's rows. The capture unit's wire grew by half (35,730 to 52,188) because it now spreads
over rows 2 to 30 below the whole top edge.

## What followed

The two largest new units give the most back for the least change of function: the link
checkers (4,715 cells) become one checker per receive group on a selected lane, and the memory
test's 64 per-bit counters become a sticky failing-line mask per device (specification in
d875af1). The floorplan gets an option that holds the capture unit's flip-flops in the top rows
and the receive side's in the left columns (`BRINGUP_REGIONS=1`), tried first on the release
2.2 netlist to see whether HeAP legalises it (`runs/006` and `runs/023` saw region constraints
fail or stall).
