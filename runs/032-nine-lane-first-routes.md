# Run 032: first nine-lane routes with 104 taps as the default

With nine lanes and 104 taps made the default build (c4e45cd), we placed and
routed three netlists of the whole design in release mode (HeAP at density
0.7, the floorplan and synchroniser script, router2 with timing weights, box
margin 8, no allow-fail), four seeds each where the machine allowed, side by
side with other runs:

* V1, the nine-lane RTL of 4dcf5cc (netlist `d6baf8cc7eef7695`): per-group
  receive reset copies, a reset copy for the tap engine, the list's valid
  flags to the lanes from a copy, a lookup slot copy per stream, a history
  data register per port, and each history read port in one EBR row.
* V2a, V1 with the update delay lines of lanes 4 to 8 (three to seven stages)
  in distributed RAM (the RTL of ce551e2 with `TAP_FLOP_GAINS`, netlist
  `144905c94f1780c2`).
* V2b, V2a with the gain accumulators in distributed RAM too (the RTL of
  ce551e2, `d3d1d0c7e9714d8b`).

| Netlist | Flip-flops | DPR16X4 | Seed | Lowest overuse (pass) | Pass 8 | Stopped at |
|---|---|---|---|---|---|---|
| 8 lanes, `runs/028` | 59,756 | 2,058 | 61 | converged at pass 47 | 3,278 | |
| V1 | 65,631 | 2,276 | 61 | 8,408 (12) | 10,549 | 11,984 (17) |
| | | | 62 | 4,362 (15) | 7,156 | 10,099 (23) |
| | | | 63 | 5,766 (13) | 8,535 | 12,834 (22) |
| | | | 64 | 6,743 (13) | 9,149 | 11,788 (20) |
| V2a | 62,993 | 2,456 | 61 | 5,039 (14) | 7,661 | 7,955 (20) |
| | | | 62 | 2,537 (18) | 6,324 | 12,210 (32) |
| V2b | 56,657 | 2,780 | 63 | 13,267 (8) | 13,267 | 13,267 (8) |
| | | | 64 | 11,535 (11) | 12,408 | 12,687 (13) |

Every route turned and grew again, and each was stopped by hand once it had
grown for several passes; seeds 61 and 62 of V2b were stopped in placement.
Moving the long update lines into RAM (V2a) lowered the overuse at every
pass against V1, while moving the gains too (V2b) raised it, as in
`runs/015`: the 324 gain RAMs added two slices of RAM address inputs each
to the lane logic.

## Cause

Placed, the logic of each tap multiplier (about 3,100 to 3,600 cells) lies
far from its four MULT18X18D and towards the other multiplier of its lane.
On seed 62 of V1 the centroid of lane 4's multiplier 0, whose DSP group is in
row 34, is at row 43 with a spread of 25 rows, and its gain registers sit 28
rows from their multipliers; over all 18 multipliers the gain operand nets
(`s3_gain`) average 50 tiles of half-perimeter. Three structures tie the two
multipliers of a lane together across the 24 rows between DSP rows 34 and 58:

* the lane's pair adder, which sums the 204-bit copy outputs of both
  (`partial_q`, 29,600 tiles of half-perimeter in all);
* one 117-bit table write register per lane feeding the tap tables of both
  (`config_table_wdata` with the lane-pair and list registers, 26,300 tiles);
* the slot control and read control, shared per lane or lane pair (small).

RUDY demand (`flow/route_demand.py`) is 100 to 130 tiles of wire per tile
over most of the die at nine lanes, with the tap lanes driving 66% of it in
the upper middle (x 40 to 96, y 16 to 40) and the history 15%; at eight lanes
the bottom rows kept a reserve that nine lanes use up.

## Fix

Two changes, each reviewed before it was built (`doc/design_review.rst`, rows
M1 to M7 and P1 to P6):

* It2 (netlist `d8f5ba82728b3c13`, the RTL of ce551e2 with the tap changes
  of b49ad31): the update lines of lanes 4 to 8 in RAM as in V2a, the gains
  in flip-flops, the multipliers fed from the tail of the gain ring instead of
  a copy of it (-648 flip-flops), the history data registers merged again
  (-416, for no less wire: `write_data_q` and `taps_beam_data` together held
  about 33,000 tiles of half-perimeter either way), and the SDRAM write data
  flops moved next to their DQ cells before the route.
* V3 (netlist `58e00765e4aa2309`, the RTL of b49ad31, aa293d0 holding the
  chain change): It2 with one destination chain per multiplier side, the two
  chains summed after the last lane, and the tap tables written in six parts
  through a 24-bit bus, one register copy per multiplier.

Both were placed and routed in `runs/033`.

`runs/032-placement-v1-seed62.png` shows V1 on seed 62, with the tap logic
(red) over the whole die.

## Not checked

No timing was read from these routes, since none converged. The history data
register per port (V1) was judged on the half-perimeter of its nets only.
