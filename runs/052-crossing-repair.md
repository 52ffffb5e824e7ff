# Run 052: crossing repair after the route

router2 detours the hops that the crossing list bounds but the timing report
does not (a DQ launch net into its DQ clock register, a synchroniser's first
flop into its second), and seed 84 of `runs/049` fails `make crossings` on
three of them. Locking such nets before the route cost the core clock
(`runs/047`). The flow of this run leaves router2's result alone and reroutes
only the nets over their bound afterwards, on free wires, with
`flow/crossing_repair.sh` (doc/flow.rst, crossing repair).

We ran the repair script on copies of the routed runs of `runs/049` (seed 84
and fresh seeds 85 and 87 of `build/p13f`, seed 66 of the release clone), on
seed 87 with three nets detoured on purpose, and `flow/pnr.sh` end to end on
the same four placements.

## Timing again without a change

nextpnr loads router2's netlist with `--no-pack --no-place`, router1 as its
router and `flow/route_clocks.py` for the clock targets. On seed 84 with no
net rerouted:

```
Info: Routing 0 arcs.
route_guard: 167061 nets other than the 0 repaired ones keep every wire and pip, 127235 cells in place
```

The report was that of router2's run in every field: the same `fmax` of all
ten clocks, the same critical paths and all 76,827 detailed net timings.

## The runs of run 049

| Seed | Crossing check of router2's route | Repair | Core clock | SDRAM clock |
|---|---|---|---|---|
| 84 | fails: DQ write 3.060 ns (2.800), `usb_monitor` 2.716 ns (2.713), `capture_write_pointer` 2.053 ns (1.878) | failed on `capture_write_pointer`, router2's files back | 97.0 MHz (+0.54 ns), unchanged | 138.0 MHz (+0.13 ns), unchanged |
| 66 | passes | not needed | 102.9 MHz (+1.13 ns), unchanged | 155.0 MHz (+1.06 ns), unchanged |
| 85 | passes | not needed | 93.5 MHz (+0.16 ns), unchanged | 174.4 MHz (+1.78 ns), unchanged |
| 87 | passes | not needed | 102.0 MHz (+1.04 ns), unchanged | 155.7 MHz (+1.09 ns), unchanged |

On 66, 85 and 87 the script ran the check, found no hop over its bound and
left `routed.json`, `report.json` and `korat.config` as they were (same
SHA-256 before and after). On seed 84 it rerouted two of the three nets and
failed on the third, as it must:

```
usb_monitor: u_bridge.u_usb_monitor.gray_meta[0] -> u_bridge.u_usb_monitor.gray_sync_TRELLIS_FF_Q.M arrival 2.716 -> 2.709 ns, bound 2.713 ns
sdram_dq_write: u_sdram_pins.g_device[0].data_copy[7] -> u_sdram_pins.g_device[0].taken_early_TRELLIS_FF_Q_8.M arrival 3.060 -> 2.548 ns, bound 2.800 ns
    2 other sinks, slowest route 3.229 -> 2.078 ns
crossing_repair: FAIL: net u_capture.u_capture_fifo.r_seen_gray[0][9]: no free route to u_capture.u_capture_fifo.r_seen_gray[1]_TRELLIS_FF_Q_3.M below 1.878 ns of arrival within 16 tiles of its pins, the fastest takes 2.046 ns
```

The `capture_write_pointer` pair is not a detour. Its flops are 17 tiles
apart (X96/Y2 and X101/Y14), because the pre-route script found no free site
by the second flop (`synchronisers.txt` of the run: "stays at
X101/Y14/SLICEA.FF1, no free site is closer"). router2's route of 1.658 ns
is near the fastest on free wires. With every wire counted as free, the
search finds about 1.23 ns of route (1.63 ns of arrival), so the wires that
would meet the bound belong to other nets. The `usb_monitor` pair is 26 tiles
apart for the same reason and meets its bound by 4 ps after the repair. Seed
84 therefore still fails `make crossings`. A fix has to bring the pair
together in placement, which the rule that every other net keeps its routing
excludes here.

To see the rest of the repair on this seed, we ran the reroute step with the
two hops that it can bring within bound:

| Seed 84 | router2 | two nets rerouted |
|---|---|---|
| DQ write, `data_copy[7]` to `taken_early` | 3.060 ns | 2.548 ns |
| `usb_monitor` first to second flop | 2.716 ns | 2.709 ns |
| slowest other sink of `data_copy[7]` (route) | 3.229 ns | 2.078 ns |
| core clock | 97.00 MHz (+0.54 ns) | 97.00 MHz (+0.54 ns) |
| SDRAM clock | 137.97 MHz (+0.13 ns) | 161.73 MHz (+1.33 ns) |
| hold violations | 0 | 0 |
| nets unchanged (`route_guard.py`) | | 167,059 of 167,061 |
| `make crossings` | 3 failures | 1 failure (`capture_write_pointer`, 2.053 ns) |

The SDRAM clock gains because the slowest sink of `data_copy[7]` was on its
critical path, and the reroute takes every sink of the net on its fastest
free path.

## Planted detours on seed 87

`tests/cases/detour_net.py` rerouted three nets of seed 87 through a tile ten
columns away: the `usb_monitor` hop, `data_copy[7]` of device 0 and
`u_bridge.address[9]`, a net of the bridge clock's critical path. The report
follows the routing, and the guard names exactly the changed nets:

```
CHANGED $glbnet$bridge_clk 87.16 82.9
route_guard: FAIL: net u_bridge.address[9] changed: 16 wires left it and 32 joined it
route_guard: FAIL: net u_bridge.u_usb_monitor.gray_meta[0] changed: 2 wires left it and 23 joined it
route_guard: FAIL: net u_sdram_pins.g_device[0].data_copy[7] changed: 13 wires left it and 23 joined it
route_guard: 3 failures
```

| Seed 87 | `runs/049` | detoured | repaired |
|---|---|---|---|
| `usb_monitor` first to second flop | 0.708 ns | 5.461 ns | 0.708 ns |
| DQ write, `data_copy[7]` to `taken_early` | 2.055 ns | 2.343 ns | 2.343 ns, within bound, left |
| bridge clock | 87.16 MHz | 82.90 MHz | 82.90 MHz |
| other clocks | | unchanged | unchanged |
| `make crossings` | passes | 1 failure | passes |

The repair rerouted the one net over its bound and nothing else
(`route_guard: 167060 nets other than the 1 repaired ones keep every wire and
pip, 127235 cells in place`). The detoured bridge net stays detoured, because
it is within every crossing bound.

## Through flow/pnr.sh

`flow/pnr.sh` in release mode with `REUSE_PLACEMENT=1` on the four
placements (flow of db88014). No route repeated `runs/049`, although the
route step's input netlist was byte for byte that of the flow of `runs/049`:

| Seed | Pass 1, `runs/049` | Pass 1, this run | Passes | Core clock | Crossing repair |
|---|---|---|---|---|---|
| 84 | 91,353 overused wires | 91,304 | 62 | 87.8 MHz (-0.54 ns), missed | not needed |
| 66 | 91,691 | 92,179 | 63 | 106.8 MHz (+1.49 ns) | not needed |
| 85 | 91,181 | 91,231 | 72 | 88.8 MHz (-0.42 ns), missed | not needed |
| 87 | 92,249 | 91,990 | 67 | 97.3 MHz (+0.57 ns) | not needed |

All four of these routes pass the crossing check as routed (DQ write latest
arrival 2.150 to 2.576 ns). Their `run.info` carries the new identity fields,
and `flow/compare_runs.py` names the seed and the first pass as the only
differences between seeds 84 and 85.

To take a repair through `flow/pnr.sh`, we routed seed 66 twice more with a
copy of the crossing list whose DQ write bound was lowered from 2.8 ns
(`CROSSING_LIST`). Both routes repeated the one above from pass 1, and
`flow/compare_runs.py` found the crossing list the only difference.

| Seed 66, DQ write bound | Over the bound after router2 | Repair | Run |
|---|---|---|---|
| 2.1 ns | `data_copy[13]` of device 3, 2.150 ns | rerouted to 1.307 ns, 167,060 other nets unchanged, check passes | every clock met, core +1.49 ns and SDRAM +1.00 ns as without the repair, timed from `repair.log`, bitstream packed from the repaired configuration |
| 1.9 ns | `data_copy[13]` 2.150, `data_copy[11]` 2.060, `data_late[9]` 2.020 ns | failed: `data_late[9]` has no free route below 2.020 ns, router2's files put back | missed, `crossing repair failed: net u_sdram_pins.g_device[3].data_late[9]: no free route ...` |

`make crossings` on the repaired run with the list as committed reads the
repaired routing (DQ write latest arrival 2.060 ns instead of 2.150 ns).

## Not run

* A repair that passes on seed 84: none exists on free wires (above).
* `make release` with the repair, and a repaired bitstream on a board.

## Eviction before the route

The `capture_write_pointer` failure on seed 84 comes from placement, so the
fix went into `constraints/synchronisers.py` (commit 6f6b7fe). A pair still
more than one tile apart after every present move evicts one unrelated,
movable flop from a slice within one tile of the anchor to the free site
nearest its own, and the synchroniser flop takes the freed site. A pair that
stays apart is written to `synchronisers.txt` and routed as it is (at first it
stopped the route, which would have lost seeds 84 and 87, see below).

We ran the script before and after the change with `nextpnr-ecp5 --run` on
the four placements of `runs/049`. The old script reproduced each run's
`synchronisers.txt` byte for byte. With the new one every earlier line is
unchanged, except that the summary's worst distance now reflects the
evictions, and new lines follow the crossbar line. Seed 84, before:

```
capture_write_pointer: u_capture.u_capture_fifo.r_seen_gray[1]_TRELLIS_FF_Q_3 stays at X101/Y14/SLICEA.FF1, no free site is closer, u_capture.u_capture_fifo.r_seen_gray[0]_TRELLIS_FF_Q_3 is elsewhere
```

after:

```
capture_write_pointer: evicted u_capture.u_sdram.fill_data[0]_TRELLIS_FF_Q_49 X101/Y14/SLICEA.FF0 -> X101/Y18/SLICED.FF0, 4 tiles from its own site
capture_write_pointer: u_capture.u_capture_fifo.r_seen_gray[0]_TRELLIS_FF_Q_3 X96/Y2/SLICEC.FF0 -> X101/Y14/SLICEA.FF0, 17 tiles moved, 0 tiles from u_capture.u_capture_fifo.r_seen_gray[1]_TRELLIS_FF_Q_3
```

Every `capture_write_pointer` pair of seed 84 ends 0 tiles apart (four
evictions, the other three for the first flops `r_seen_gray[0]_TRELLIS_FF_Q_1`,
`_Q_6` and `_Q_11`, which the old script left 5, 6 and 12 tiles away).

To see the route, we ran `flow/pnr.sh` on seed 84's placement
(`REUSE_PLACEMENT=1`, release settings) with a copy of the new script that
reports the `usb_monitor` pair but does not stop. That copy is not part of
the flow. The route had not finished when this record was written, so its
crossing check and repair are not reported here.

| Seed | Pairs over one tile, old script | Evictions | Pairs still apart | Result |
|---|---|---|---|---|
| 84 | 18, worst 26 tiles | 17 | `usb_monitor` (26 tiles) | script fails |
| 66 | 6, worst 6 tiles | 6 | none | passes |
| 85 | 7, worst 9 tiles | 7 | none | passes |
| 87 | 8, worst 11 tiles | 6 | `reg_request` (2), `offload_request` (5) | script fails |

The pairs over one tile on seeds 66, 85 and 87 were there before, and those
routes met their crossing bounds. The new rule now moves them too, so these
placements change. On seed 84 and 87 the failures read, for example:

```
synchronisers: FAIL: usb_monitor: u_bridge.u_usb_monitor.gray_meta_TRELLIS_FF_Q_2 and u_bridge.u_usb_monitor.gray_sync_TRELLIS_FF_Q stay 26 tiles apart, no site within 1 tiles of either can be freed (to u_bridge.u_usb_monitor.gray_sync_TRELLIS_FF_Q: 6 free but refused by the slice, 11 held by fixed flops or flops fed through their LUT, 1 held by flops this script places, 14 refused by the slice once evicted; ...)
```

Most sites are refused because the slice's other flop has a different
clock, reset or enable, which one eviction cannot change.

The script's logic was not given a unit test. It runs only inside nextpnr,
and every decision goes through the device's slice rules
(`isBelLocationValid`), which a stand-in outside nextpnr would not have.
