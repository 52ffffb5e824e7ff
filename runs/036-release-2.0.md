# Run 036: release 2.0, nine lanes and 104 taps

`make release SEEDS="71 66 67 62 63 64 68 70"` on a clean clone of 2b9a8d3,
build/ empty, 29 minutes in all on a machine shared with other runs. The
clone's synthesis reproduced netlist `170983d2e1ad007b`, the netlist of
c78dfe8 and of the sixteen seeds of `runs/035`. The seeds are the two that
converged in `runs/035` and the six that came closest. Seed 71 is first in the
list, as the Makefile had it then; 78b95d1 made seed 66 the committed seed,
because seed 71 fails the crossing check (below).

```
| Run | Mode | Routed | Router passes | Overused wires | Worst setup slack (ns) | Hold violations | Place, route (s) | Bitstream | Result |
| seed 71 | release | yes | 73 |  | 0.64 | 0 | 585, 260 | yes | met |
| seed 66 | release | yes | 120 |  | 0.26 | 0 | 671, 305 | yes | met |
| seed 67 | release | no | 294 | 124 at pass 294 |  |  | 685, 641 | none | missed |
| seed 62 | release | no | 59 | 865 at pass 59 |  |  | 660, 411 | none | missed |
| seed 63 | release | no | 66 | 287 at pass 66 |  |  | 540, 301 | none | missed |
| seed 64 | release | no | 213 | 136 at pass 213 |  |  | 544, 736 | none | missed |
| seed 68 | release | no | 53 | 667 at pass 53 |  |  | 637, 330 | none | missed |
| seed 70 | release | no | 48 | 1,242 at pass 48 |  |  | 527, 401 | none | missed |
report_pnr: release met on the committed seed and on at least one other
```

| Clock | Target (MHz) | Seed 66 | Seed 71 |
|---|---|---|---|
| clk | 92.16 | 94.5 (+0.26 ns) | 97.9 (+0.64 ns) |
| sdram_clk | 133.12 | 151.0 (+0.89 ns) | 169.6 (+1.61 ns) |
| sdram_dq_clk | 133.12 | 425.5 | 406.8 |
| group A, group B | 92.16 | 133.2, 135.5 | 124.4, 125.8 |
| phase_ref | 92.16 | 146.8 | 161.9 |
| bridge_clk, usb_clk | 60 | 98.5, 583.4 | 96.2, 707.2 |
| rx_a_clk, rx_b_clk | 184.32 | 718.9, 733.7 | 728.9, 728.9 |

Both routes match those of the same placements in `runs/035` (`xb-seed66`,
`xb-seed71`): the same pass counts and clock figures. Against `runs/035`
without the crossbar register move, the core clock went from 91.11 to 94.45
MHz on seed 66 and from 87.47 to 97.91 MHz on seed 71. Seeds 67 and 64 came
to 17 and 30 overused wires and then grew.

## Crossings

```
seed 66: crossings: every crossing is listed, synchronised and bounded
seed 71: crossings: FAIL: core_reset: first to second flop u_tx.u_clocking.core_meta ->
         u_tx.u_clocking.reset_copy[8].early takes 3.460 ns, above 2.713 ns
```

On seed 71 the pre-route script left two of the eleven reset copies 40 tiles
from the synchroniser's first flop (`runs/035`). A trial of the script that
retries such a copy within 24 tiles moved both to 15 tiles on the release
placement, but the route then converged only at pass 190, with the core clock
at 72.00 MHz, so the trial was dropped (exploration folder `xc-seed71`). Every other crossing of seed
71 passes, the SDRAM write data among them (latest arrival 1.964 ns against
4.100 ns, 1.926 ns on seed 66).

## Release checks

The RTL of 2b9a8d3 is that of c78dfe8, so the simulations ran on c78dfe8
(a clean clone) except where a row names a later commit.

| Check | Result | Commit |
|---|---|---|
| `make sim-release` | 36 of 37 pass; `reset_sdram_104` ran out of samples after the `VERSION` read of c78dfe8 (`host script did not finish by the end of the run`), and with 4,096 more samples it passes (725,190 checks before, one run after) | c78dfe8, 2b9a8d3 |
| `make coverage` | 95.97% (2,479 of 2,583 RTL lines), every scenario passing | 6b679d1 |
| `make netlist-smoke` | `latency_min` passes on `170983d2e1ad007b`, 10,757 checks | c78dfe8 |
| `make four-state` | 159,295 pin changes, none unknown; the planted unknown on `sd_cke` is caught | c78dfe8 |
| `make long-runs` | `long_capture_104` 12 streams of 1,864,134 samples, 8,388,603 words, status 0x44, FIFO peak 12 of 2,048, 81,920 words read back exact, 139,451,309 checks (2,607 s); `long_lists_104` 1,991,513 checks; `long_relock_104` live again 168.0 to 185.4 us after the clock returns (169.0 to 186.5 us at the outputs), 4,090,719 checks; latency 154 core cycles in all three | c78dfe8 |
| `flow/check_pins.py` on the release netlist | 150 ports | 2b9a8d3 |
| `flow/lvds_budget.py` | 14 margins, none negative | 2b9a8d3 |

```
  capture: host line 645 done, t0 7472 (chassis index 7472), 12 streams of 1864134 samples, 8388603 words, status 00000044
  capture: capture FIFO peak fill 12 of 2048 words
  139451309 passed, 0 failed
  live: group A clock back at 820.491 us, live from index 12293 175.8 us later, at the outputs 176.8 us later
```

`bash .ci/run` with an empty HOME on a clean clone of 90c7a49, whose RTL and
flow are those of 2b9a8d3, passed in 19 min 44 s beside the out-of-context
route below:

```
  lint 4   model-test 123   unit-test 94   synth 227   pins-check 1   pack 12
  sim-ci 368   mutants 353   total 1182 (packages 2 s)
ci: every step passed
```

`runs/036-placement-seed66.png` shows the committed seed.

## Not checked

The Murphi models were not run again, because no modelled protocol changed
after release 1.1. The bitstreams were packed, not loaded on hardware. The
out-of-context route of the nine-lane tap engine of 2b9a8d3, without a
floorplan, had 9,670 overused wires at pass 11 after 35 minutes and was not
finished, so the tap engine has no out-of-context figure at this release
(85.43 MHz on b49ad31, `runs/033`).

## Later note

The crossing miss of seed 71 (known issue 19) has lost its cause: since a77cf46 the core reset
synchroniser has one second flop, and every seed that meets every clock on the netlist of release
2.1 passes `make crossings` (`runs/038`, `runs/039`).
