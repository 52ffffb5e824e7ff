# Run 058: release 2.4

Release 2.4 is the netlist `907c5a94b8fe7ab1` (22,361 LUT4, 7,669 CCU2C, 63,514 flip-flops,
2,496 DPR16X4, 111 DP16KD, 96 MULT18X18D), release 2.3 with five faults repaired
(`doc/design_review.rst`, rows F1 to F5) and `VERSION` 0x00020400. Against release 2.3 it has
142 more LUT4, 4 more CCU2C and 10 more flip-flops: the write enable gates of the partial sums,
the light stages' reset, the SDRAM warm start and the view registers of the register and offload crossings.

## make release

`make release` on a clean clone of 7639f41 (empty `build/`) synthesised `907c5a94b8fe7ab1` and
placed and routed the four seeds in release mode. The committed seed meets every clock and the
three others miss the core clock:

```
report_pnr: no other seed meets every clock and hold
```

| Seed | Passes | Place, route (s) | Core clock | SDRAM clock | DQ clock | Hold violations | `make crossings` | Result |
|---|---|---|---|---|---|---|---|---|
| 67 (committed) | 58 | 943, 406 | 104.2 MHz (+1.26 ns) | 164.4 MHz (+1.43 ns) | 187.3 MHz | 0 | pass, DQ write 0.698 to 2.497 ns, DQ read 1.173 to 2.097 ns | every clock met |
| 66 | 44 | 1,034, 395 | 91.9 MHz (-0.03 ns) | 163.5 MHz (+1.39 ns) | 179.4 MHz | 0 | | core missed |
| 71 | 82 | 1,168, 470 | 82.2 MHz (-1.32 ns) | 142.6 MHz (+0.50 ns) | 168.6 MHz | 0 | | core missed |
| 62 | 61 | 1,036, 430 | 82.5 MHz (-1.28 ns) | 151.9 MHz (+0.93 ns) | 178.9 MHz | 0 | | core missed |

All four converge, the other clocks meet on every seed and every bitstream packs. The crossing
repair found nothing over its bound. Each miss is one register far from its loads:

```
66  10.88 ns  u_core.u_taps.collect_last -> u_core.u_taps.dsum_index (112-tile hop)
71  12.17 ns  u_core.u_taps.collect_last -> u_core.u_taps.dsum_index
62  11.95 ns  u_history.port_group[5].bank -> read_port[21].replica (10-tile hop)
```

`collect_last` loads the 576 bits of `dsum_data` and the 32 bits of `dsum_index`, and the
index registers sit beside the inverse DFT's own (x 44 to 77, y 4 to 27 on seed 66, with `collect_last` at x 111, y 66). Taking the index without that enable would remove the
hop, but it changes the netlist, so it is not in this release. `runs/058-placement-seed67.png`
is the committed seed.

## Routes that depend on the file paths

Before the release we placed and routed the four release seeds and seeds 60, 61, 63 and 64 in a
worktree of 0caf60c (same netlist), each into a folder under `/var/cache`. The placements are
the ones that `make release` made later (`placed.json` identical byte for byte), but the routes
are not:

| Run | Folder | 67 | 66 | 71 | 62 |
|---|---|---|---|---|---|
| A, worktree, 2 threads | `/var/cache/.../explore/seed<N>` | +1.21 ns, 66 passes | +1.23 ns, 49 | -0.86 ns, 76 | +0.94 ns, 55 |
| B, `make release` of 7639f41, 2 threads | `build/pnr/seed<N>` | +1.26 ns, 58 | -0.03 ns, 44 | -1.32 ns, 82 | -1.28 ns, 61 |
| C, placements of B, 1 thread | `/var/cache/.../t1/s<N>` | -0.38 ns, 48 | +0.85 ns, 63 | +0.91 ns, 69 | +0.09 ns, 67 |
| D, `make release` of 54c7435, 1 thread | `build/pnr/seed<N>` | as B | as B | as B | as B |

`flow/compare_runs.py` finds only the first router pass different between A and B on seed 66
(85,970 against 85,810 overused wires), with the netlist, the placement, every script and
constraint digest, the host and the nextpnr binary the same. We first took the thread count for
the cause and routed on one thread (54c7435). Run D then gave every seed of B pass for pass,
with one thread against two, so the thread count was not the cause, and 54c7435 was reverted.
What D and B share is the folder string. The seed 66 placement routed into three other folders
with the same length, with one thread or two and with 3,000 bytes more in the environment,
gave the same first passes as C. Routed into `build/pnr/seed66` of a third clone, it gave B's
first passes. A run predicts `make release` only when it writes to the same folder
(`doc/flow.rst`).

## Fresh seeds

Eight seeds besides the release four, named when they were launched and routed on one thread
(the flow of 54c7435):

| Seed | Passes | Core clock | SDRAM clock | Crossing repair | `make crossings` | Result |
|---|---|---|---|---|---|---|
| 60 | 52 | 92.4 MHz (+0.02 ns) | 170.5 MHz | not needed | pass | every clock met |
| 61 | 80 | 102.7 MHz (+1.11 ns) | 152.0 MHz | not needed | pass | every clock met |
| 63 | 49 | 98.9 MHz (+0.74 ns) | 161.7 MHz | not needed | pass | every clock met |
| 64 | 41 | 102.0 MHz (+1.04 ns) | 166.9 MHz | not needed | pass | every clock met |
| 65 | 68 | 98.7 MHz (+0.72 ns) | 176.9 MHz | not needed | pass | every clock met |
| 68 | 78 | 94.2 MHz (+0.24 ns) | 151.1 MHz | not needed | pass | every clock met |
| 69 | 50 | 100.8 MHz (+0.93 ns) | 168.7 MHz | failed | fails | every clock met |
| 70 | 69 | 99.4 MHz (+0.79 ns) | 175.1 MHz | failed | fails | every clock met |

Seeds 60, 61, 63 and 64 are the placements of run A, routed again on one thread into another
folder, and they repeated A's routes exactly. 65, 68, 69 and 70 were placed and routed once. On
69 and 70 the repair found no free route under the bound, and the crossing check fails:

```
69  memory_fields: routed delay 7.758 ns from u_capture.mem_length to cap_sdram.sv:218 (...) is not below 7.512 ns
70  sdram_dq_read: routed delay 3.401 ns from u_sdram_pins.g_device[3].g_bit[7].u_pad to u_sdram_pins.g_device[3].capture_rise (...) is not below 2.800 ns of the 3.290 ns window
```

## Release checks

These ran on a clean clone of 7639f41, whose RTL is that of the release, beside the place and
route.

| Check | Result |
|---|---|
| `make sim-release` | 54 of 54 pass in 10 min 57 s, latency 154 core cycles in every one |
| `make coverage` | 97.21% (3,246 of 3,339 lines), every scenario passing, 1,053 s |
| `make netlist-smoke` | `latency_min` passes on `907c5a94b8fe7ab1`, 10,782 checks |
| `make four-state` | 159,288 pin changes, none unknown; the planted unknown on `sd_cke` is caught |
| `make pins-check` | 150 ports, each with its pin and I/O standard |
| `make long-runs` | all three pass: `long_capture_104` 139,469,713 checks in 3,801 s (12 streams of 1,864,134 samples, 8,388,603 words, status 0x44, FIFO peak 12 of 2,048, every word read back exact), `long_lists_104` 1,992,671 checks in 190 s, `long_relock_104` live again 168.0 to 185.4 us after the clock returns against 1 ms, 4,092,911 checks in 317 s |
| `make model` | 36 variants, each with its expected result, in 20 min 15 s on 8cd2b9b (three threads) |

## The faults and their tests

Each new test was run on release 2.3's RTL (fec9821) and failed, and passes on the repair:

| Row | Test | On fec9821 |
|---|---|---|
| F1 | `restart_unarmed_list` (CI), `restart_unarmed_list_flops` (release) | `port 0 index 16384 expected fe4099 actual 800800 (after the restart)`, 9,217 failures in each |
| F2 | `led_reset_pin` (CI) | `led reads f with the core held in reset since 410.156 us` |
| F3 | `ref_stop_capture` (CI) | `sdram 0: bank 0 row 1 open 120.002 us after its ACTIVE at cycle 54533 (409.718 us), over tRAS(max) of 120 us` |
| F4 | `make crossings-packed` (CI) | `reg_xing.sv:61 after u_bridge.u_xing.core_run_meta ... is data to 40 registers`, and the same for `ready_sync` |
| F5 | `make crossings-packed` (CI) | `cap_sync.sv:13 after u_capture.u_offload.u_core.stages ... is data to 105 registers` |

With the device model that keeps its rows through a clock stop, eleven older scenarios also
fail on fec9821 (nine on the light check, three on tRAS(max), `reset_capture` on both).
`mem_requests` had its SDRAM reset requests moved into the reset itself, because the rank is
now ready within microseconds of its end.

The Murphi model of the register crossing now lets a core reset land on a bridge edge. The old
structure fails there (`reg_xing_plant3`). The repaired one passes while the core reset lasts
until both view registers show it, which every core reset does while the USB clock runs (over
0.7 us, 40 bridge cycles). With the USB clock stopped for the whole of a core reset, an access
can be performed after its `IN_RESET` answer (`reg_xing_core_short`). That case is stated in
the interface and is known issue 33.

## What was not checked

No testbench case stops the USB clock across a core reset. The miss of seed 67 in run C was
not answered, because a change for it would change the netlist.

## CI

`bash .ci/run` with an empty HOME on a clean clone of 9fc5eb7 passed in 13 min 0 s (776 s of
steps) at a load average of about 1 at the start: packages 4 s; netlist lane synthesis 392 s,
pin check 2, pack 18, the new synchroniser check of the packed netlist 6; other lane lint 8,
unit tests 420 (17 suites), CI scenarios 321 (20, three of them new), planted faults 201, model
and flow tests 157 (407 passed).
