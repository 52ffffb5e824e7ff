# Run 055: the tap engine out of context with the list decode in the stream maps

The list control decode of 845b7e9 (valid flags in the stream maps, review rows L4 to L10) and
the commit gate a cycle ahead of f7039da (review rows E1 to E4) were routed out of context at
123 MHz, placed as in `runs/040`: the 72 tap multipliers and 96 history RAMs on the sites of
`constraints/floorplan.py`, the list image RAMs and eleven rectangles from
`flow/ooc/tap_engine_region.txt`, release settings.

```
OOC_UNITS=tap_engine OOC_SEED=1,2 OOC_JOBS=2 bash flow/ooc.sh
```

| RTL | Netlist | Seed | Place, route (s) | Passes | clk | Endpoints over 8.130 ns |
|---|---|---|---|---|---|---|
| 1cf5697 (`runs/040`) | `6f4eb4c3e20f8b55` | 1, 1 again, 2 | | 123, 60, 102 | 79.59, 101.76, 86.36 MHz | |
| 617c17a (review row L7) | | 1 | | | 92.11 MHz | 139 |
| 845b7e9 | `43e720af6edb9864` | 1 | 1,135, 570 | 74 | 92.65 MHz (-2.66 ns) | 95 |
| 845b7e9 | `43e720af6edb9864` | 2 | 1,342, 376 | 56 | 78.05 MHz (-4.68 ns) | 140 |
| f7039da | `168426c2cdf246ca` | 1 | 863, 205 | 35 | 82.49 MHz (-3.99 ns) | 54 |
| f7039da | `168426c2cdf246ca` | 2 | 1,051, 325 | 46 | 99.4 MHz (-1.93 ns) | 159 |

No route reaches 123 MHz, so known issue 21 stays open. The decodes that the change was made
for are gone from every report: `valid_bank`, `valid_group`, `clash_q` and the LUT of `active`
into the bank copies. Each route misses elsewhere in the list control, and `flow/path_groups.py`
names a different worst group on each:

```
845b7e9 seed 1  10.63 ns  u_list.staged.*.* -> u_list.conflict / port_we (8.20 ns of route into the port_we reset)
845b7e9 seed 2  12.81 ns  u_list.replica -> u_list.table_we (80-tile hop)
f7039da seed 1  12.12 ns  u_list.stream_map[*].slot_copy -> u_list.peer_clash (route table read, 2.99 ns hop)
f7039da seed 2  10.06 ns  u_list.arm_start -> u_list.stream_map[*].step_copy (74-tile hop, 32 endpoints)
```

f7039da answered the first two: the staged entry's valid bit, the port write select and the
stream's table write select are registered a cycle ahead, and neither path appears on its
routes. What is left are fan-outs from one list register to all 18 stream maps (`arm_start`
into the map build copies, `request_slot` through the route table read into `peer_clash`) and
the central `early_bank` decode into the lane and history port groups, which `runs/040` had
too. The stream maps spread over about 70 tiles of the region, so each of these needs a copy
per stream or a cycle, as the slot and bank copies of 845b7e9 have.

The f7039da figures are for the netlist before `claim_valid` was kept (review row E1). The
whole design was not routed in this record (see `runs/057`).
