# Run 025: release run of a404dd5

`make release SEEDS="61 62 63 64 65 66 67 68"` on the netlist of a404dd5
(sha256 d36cb5e2a36559e2), which takes the receive port word and index off the
core reset (the worst core path of `runs/024`). Same flow as `runs/024`:
HeAP at density 0.7, router2 with timing weights, box margin 8, route watch,
no allow-fail.

| Seed | Place, route (s) | Route | Core `clk` | `sdram_clk` | Hold violations |
|---|---|---|---|---|---|
| 61 (committed) | 760, 250 | converged at pass 56 | 91.13 MHz, missed by 0.12 ns | 172.41 MHz | 0 |
| 62 | 809, 291 | diverged at pass 40: 641 overused wires, lowest 312 at pass 23 | | | |
| 63 | 1,132, 210 | converged at pass 43 | 95.80 MHz, met | 164.23 MHz | 0 |
| 64 | 840, 435 | converged at pass 152 | 66.11 MHz, missed | 150.08 MHz | 0 |
| 65 | 961, 276 | diverged at pass 43: 538, lowest 262 at pass 27 | | | |
| 66 | 712, 360 | diverged at pass 48: 963, lowest 303 at pass 33 | | | |
| 67 | 897, 616 | diverged at pass 40: 3,680, lowest 1,013 at pass 25 | | | |
| 68 | 1,102, 1,590 | diverged at pass 40: 11,738, lowest 1,674 at pass 18 | | | |

Seed 63 meets every clock with no hold violation: core 95.80 MHz, receive
groups 103.27 and 106.12 MHz, SDRAM 164.23 MHz, bridge 103.61 MHz, and every
edge and pin clock. Every clock but the core clock met on seeds 61 and 64.
The netlist was synthesised again for the next run while seed 68 was still
routing, so its run record first named the new netlist; its placement was
made from d36cb5e2a36559e2 and the record was corrected to that.

## Worst core paths

Seed 61, the committed seed, misses on the capture unit's port delay RAM,
which has no output register and which the placer put at the lower right,
61 rows from the tag check it feeds:

```
Info:   clk-to-q  4.26  4.26 Source u_capture.u_rows.delay_memory.0.1.DOB0
Info:    routing  5.49  9.75 Net u_capture.u_rows.delay_memory.0.1_DOB0[1] (105,70) -> (63,9)
Info:      logic  0.18  9.93 Source u_capture.u_rows.delay_memory.0.1_DOB0_LUT4_B.F
...
Info:      setup  0.00  10.97 Source u_capture.u_rows.tag_ok_TRELLIS_FF_Q.DI
Info: 4.80 ns logic, 6.17 ns routing
```

Seed 63 (met) has its worst core path from the receive read index, placed in
the corner below the command pins, to the slip logic of receive group 0:
5.95 ns of route, 10.44 ns in all. Seed 64 converged only at pass 152, and
its worst path is a history output detoured across the congested corner:

```
Info:   clk-to-q  0.40  0.40 Source u_core.u_taps.u_history.history_q_TRELLIS_FF_Q_400.Q
Info:    routing 13.94 14.34 Net u_core.u_taps.history_q[383] (49,45) -> (44,16)
Info:      setup  0.00 15.13 Source u_core.u_taps.tap_lane[4].mult[0].u_mult.s3_group[3]_TRELLIS_FF_Q_7.DI
```

## Wire demand in the corner

`flow/route_demand.py` (added with this run) spreads each net's half
perimeter over its bounding box (the RUDY estimate) and splits the demand in
a window by the unit that drives each net. In the corner below the command
and USB pins (x 44 to 68, y 8 to 36), where the overuse of the stopped
routes sits (`runs/020`):

| Seed | Route | Demand per tile | Tap lanes | History | Capture core |
|---|---|---|---|---|---|
| 63 | converged, met | 96.2 | 16,317 (23.4%) | 10,970 (15.7%) | 8,483 (12.2%) |
| 61 | converged | 101.0 | 17,505 (23.9%) | 11,868 (16.2%) | 10,329 (14.1%) |
| 67 | diverged | 103.0 | 19,132 (25.6%) | 11,271 (15.1%) | 9,617 (12.9%) |
| 65 | diverged | 104.6 | 19,386 (25.6%) | 11,927 (15.7%) | 10,232 (13.5%) |
| 62 | diverged | 105.6 | 18,272 (23.9%) | 12,175 (15.9%) | 10,238 (13.4%) |
| 66 | diverged | 106.1 | 18,857 (24.5%) | 11,426 (14.9%) | 10,269 (13.4%) |
| 64 | converged at pass 152 | 106.3 | 16,933 (22.0%) | 12,415 (16.1%) | 10,312 (13.4%) |
| 68 | diverged | 107.6 | 20,546 (26.3%) | 11,700 (15.0%) | 10,753 (13.8%) |

The two routes that converged early have the least demand in the corner, and
the tap engine (lanes and history) makes about 40% of it on every seed. The
history block RAMs of side 0 fill EBR row 22 across the corner and pull the
history registers and the tap lane logic up into the capture unit and the
bridge, which must sit there by their pins. On seed 61 the corner held 1,007
LUTs and 813 flip-flops of the tap lanes and 221 history flip-flops.

## Fix that followed

* The capture unit registers the delay RAM's read word before its tag check,
  with the output samples held one stage longer beside it.
* The floorplan keeps side 0 of the history out of row 22 between x 42 and
  71: side 0 takes the rest of row 22 and row 46 from the left, and side 1
  takes row 70, what is left of row 46 and then row 82.

`runs/025-placement-seed63.png` shows the placement of seed 63.

## Crossings of seed 63

`make crossings RUN_DIR=...seed63` failed twice. First on three paths of the
offload fields from `u_capture.u_core.off_length_q`: the crossing list named
the fields by the capture unit's nets (`u_capture.off_length_core`), and
synthesis now names the flops after the core's output port, so the list
names both since. Run again with that list, it failed on one synchroniser:

```
crossings: FAIL: reg_request: first to second flop u_bridge.u_xing.req_meta -> reg_xing.sv:150 takes 3.237 ns, above 2.713 ns
```

the same kind of miss as known issue 3, in the congested corner.

## Not checked

No bitstream was loaded on hardware.
