# Run 027: release run of ab7a2db

`make release SEEDS="61 62 63 64 65 66 67 68"` on the netlist of ab7a2db
(sha256 4c33d080b7bbefa6): the DFT's kept enable copies, core reset copies two
flops deep, the SDRAM controller's reset copy fixed at X65/Y3, and the
synchroniser script that brings a second flop to its first when no site by
the second is free.

| Seed | Place, route (s) | Route | Core `clk` (MHz) | `sdram_clk` (MHz) | Hold violations |
|---|---|---|---|---|---|
| 61 (committed) | 1,352, 281 | stopped at pass 82: 144 overused wires, lowest 14 | | | |
| 62 | 1,068, 265 | converged at pass 53 | 95.91 | 164.72 | 0 |
| 63 | 999, 275 | converged at pass 59 | 85.72, missed | 154.66 | 0 |
| 64 | 1,139, 365 | stopped at pass 150: 140, lowest 23 | | | |
| 65 | 937, 270 | converged at pass 57 | 87.01, missed | 139.76 | 0 |
| 66 | 839, 1,581 | stopped at pass 40: 6,175 | | | |
| 67 | 952, 255 | converged at pass 41 | 87.53, missed | 138.14 | 0 |
| 68 | 1,082, 325 | stopped at pass 72: 307, lowest 100 | | | |

Seed 62 meets every clock with no hold violation (core 95.91 MHz, receive
groups 120.0 and 123.2 MHz, SDRAM 164.72 MHz, bridge 107.5 MHz), and
`make crossings` passes on it: every crossing listed, synchronised and
bounded. No path of the four causes acted on in ab7a2db is the worst path of
any seed. Four routes converged against eight in `runs/026`; three of the four
that the route watch stopped had fallen to 14 to 100 overused wires.

The netlist was synthesised again for the next run while seed 66 was still
routing, so its run record first named the new netlist; its placement was
made from 4c33d080b7bbefa6 and the record was corrected to that.

## Worst core paths of the seeds that missed

```
seed 63: u_capture.u_rows.port_select_low (46,12) -> port sample mux (21,6), 8.60 ns of route, 11.67 ns in all
seed 65: u_core.u_taps.u_list.swap_index -> next_elapsed carry chain -> job_bank -> early_bank -> history port_group[4].bank,
         3.01 ns of logic and 8.49 ns of route, 3.36 ns of it on early_bank (63,64) -> (43,74)
seed 67: u_rx.read_index (74,5) -> group 1 margin check and slip_event (8,24), 7.12 ns of route, 11.43 ns in all
```

The capture unit's port selects are registered from the settings by the
capture core and the receive read index from the timeline, so both registers
sit between their sources and loads, far from the data they steer.

## Fix that followed

* Each side of the capture rows takes the channel selects into registers of
  its own before the per-phase select, so the select registers can go to
  their data (the selects change only while the capture is idle).
* Each receive group takes the low byte of the read index into a register of
  its own, loaded from the timeline in the same cycle as the read index, and
  its buffer address, tag check and margin check use it.

The tap list path of seed 65 was not acted on.

`runs/027-placement-seed62.png` shows the placement of seed 62.

## Not checked

No bitstream was loaded on hardware.
