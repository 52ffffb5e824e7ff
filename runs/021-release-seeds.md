# Run 021: release run of 578b696 on eight seeds

`make release SEEDS="61 62 63 64 65 66 67 68"` on 578b696, with the route
watch of `runs/020` (flow at e222301). Against `runs/018` the RTL registers
the map build start and the bin writes of the list, the history write, the
receive live flag clear, the slip count and the receive answer words, the
worst core paths of seed 62 of cdff72c. Synthesis gave 20,276 LUT4, 6,804
CCU2C, 2,058 DPR16X4 and 59,466 flip-flops (668 more than cdff72c). The eight
placements ran side by side with other work, 1,209 to 1,665 s each.

| Seed | Route | Core `clk` | `sdram_clk` | `phase_ref` | Hold violations |
|---|---|---|---|---|---|
| 61 (committed) | stopped by the watch at pass 113: 161 overused wires, lowest 57 at pass 65 | | | | |
| 62 | stopped by the watch at pass 40: 9,556, lowest 1,674 at pass 21 | | | | |
| 63 | converged at pass 87, 371 s | 97.29 MHz, met | 125.41 MHz, missed | 138.37 MHz | 0 |
| 64 | stopped by the watch at pass 42: 1,364, lowest 676 at pass 22 | | | | |
| 65 | stopped by hand at pass 29: 8,546, lowest 3,226 at pass 15 | | | | |
| 66 | converged at pass 75, 375 s | 89.25 MHz, missed | 158.05 MHz, met | 89.61 MHz, missed | 0 |
| 67 | stopped by the watch at pass 48: 913, lowest 391 at pass 33 | | | | |
| 68 | stopped by the watch at pass 43: 1,190, lowest 589 at pass 27 | | | | |

Both routed seeds met every other clock: receive groups 111.73 to 130.02 MHz,
edge clocks above 700 MHz, `bridge_clk` 88.09 and 95.47 MHz. Seed 65 was
stopped by hand to free cores for the next run, so `make release` wrote no
report for this run.

Seed 63 is the first route of the whole design to meet the core clock. Its
worst core path is the DFT stage count, 9.59 ns of route from (56, 2) to
(6, 13) in 10.28 ns.

## Worst paths of the missed clocks

All three are reset releases, and each passes through a LUT4 inverter
between the reset register and the LSR pins:

```
seed 63 sdram_clk  7.97 ns  u_sdram.local_rst_n (88,2) -> inverter (55,3) -> LSR (26,13), 5.23 ns after the inverter
seed 66 clk       11.20 ns  reset_copy[2].released (83,14) -> inverter (28,13) -> u_rx.live_clear LSR (73,69), 7.76 ns
seed 66 phase_ref  5.58 ns  sequencer_meta (117,74) -> inverter (88,47) -> stop LSR (118,47), half period
```

synth_ecp5 legalises every flip-flop to an active-high reset, so each
active-low reset reaches its LSR pins through an inverter, 90 of them in front
of 6,644 flip-flops. The placer puts the inverter at the centre of gravity of
its loads, and the reset then takes two long hops instead of one.

## Crossings

`make crossings` passes on seed 66. On seed 63 one synchroniser is over its
bound although its two flops share a tile:

```
crossings: FAIL: offload_read_pointer: first to second flop u_capture.u_offload_fifo.w_seen_gray -> u_capture.u_offload_fifo.w_seen_gray takes 3.114 ns, above 1.878 ns
```

The pair sits at (49 to 53, 8 to 16), inside the congested corner of
`runs/020`, and the router took the short connection around it.

## Fix

* `flow/reset_inverters.py` (00a1b87) folds every such inverter into the
  flip-flops' LSRMUX after synthesis, so the reset register drives its LSR
  pins directly. nextpnr writes `LSRMUX INV` for them, and
  `tests/flow/test_reset_inverters.py` simulates small folded netlists
  against the originals.
* For the synchroniser we routed the connection from every first flop to its
  second flops in `constraints/synchronisers.py` before the route, by the
  least pip delay within three tiles of the two, and locked it (111
  connections, at most 0.708 ns of pips). Routed again with that script, the
  seed 63 placement fell to 2 overused wires at pass 108, never reached zero,
  and grew to 927 by pass 258, where we stopped it. The locked connections
  took wires that some other net could not do without, so the script was not
  committed and `offload_read_pointer` stays open.

| Seed 63 placement | Release route | With locked synchroniser routes |
|---|---|---|
| Overused wires at pass 20 | 227 | 175 |
| Lowest | 0 at pass 87 | 2 at pass 108 |
| Pass 258 | | 927, stopped |

The release run of the folded netlist is `runs/022`.

`runs/021-placement-seed63.png` shows the placement of seed 63.

## Not checked

`flow/pnr.sh` packed a bitstream for seeds 63 and 66, which meet every clock
but one. Neither was loaded on hardware.
