# Run 047: locked routes for the DQ launch nets and synchroniser hops, withdrawn

`make crossings` failed on seeds 66 and 84 of `runs/046` on hops that the router does not time: a
launch register of the SDRAM write data three tiles from its DQ clock register took 3.85 ns of
route (2.800 ns allowed), and a synchroniser hop between adjacent tiles took 2.716 ns (2.713 ns
allowed). On a crowded top edge the router detours a path between two clocks, or a hop with a
whole period of slack, as far as it likes.

679b5e8 made `constraints/synchronisers.py` route these nets itself before router2 starts, on the
fastest free wires within four tiles of their pins, and lock them: the 204 nets into the DQ clock
registers and then the 112 output nets of synchroniser first flops. router2 leaves a locked net
as it is. We routed the run 046 placements again with `REUSE_PLACEMENT=1` (netlist of d1d4cb3,
`7a88dba01799734e`), and the run 045 placement of seed 71 (netlist of 20dc865,
`0616496a9c5c10fd`), to compare with the routes of the same placements without locks.

```
sdram_dq_write: 204 of 204 launch nets routed and locked, slowest sink 1.544 ns      (seed 66)
synchronisers: 112 of 112 first flop nets routed and locked, slowest sink 0.874 ns  (seed 71, 20dc865)
```

| Placement | Locked nets | Without locks | With locks |
|---|---|---|---|
| 66, d1d4cb3 | DQ | pass 61, core +1.35 ns, SDRAM +0.83 ns, crossings fail (4.246 ns) | pass 53, core 105.2 MHz (+1.34 ns), SDRAM 139.1 MHz (+0.32 ns), crossings pass (DQ write 0.698 to 1.939 ns) |
| 71, d1d4cb3 | DQ | lowest 415 wires at pass 44, diverged | lowest 929 at pass 26, diverged at pass 41 |
| 71, 20dc865 | DQ and hops | pass 87, core 95.5 MHz (+0.38 ns), crossings pass | pass 130, core 86.51 MHz (-0.70 ns), SDRAM 146.2 MHz |
| 84, d1d4cb3 | DQ and hops | pass 90, every clock met, crossings fail | pass 51, core 87.45 MHz (-0.58 ns) |
| 87, d1d4cb3 | DQ and hops | pass 58, every clock met, crossings pass | pass 42, core 85.76 MHz (-0.81 ns), SDRAM 129.60 MHz (-0.21 ns) |
| 82, d1d4cb3 | DQ and hops | lowest 279 at pass 37, diverged | lowest 153 at pass 51, diverged |
| 83, d1d4cb3 | DQ and hops | lowest 341 at pass 34, diverged | lowest 482 at pass 27, diverged |
| 86, d1d4cb3 | DQ and hops | lowest 57 at pass 47, diverged | lowest 94 at pass 56, diverged |

The routes of seeds 85 and 88 were stopped by hand at passes 74 and 24 when the release netlist
was chosen, and seed 81 never left the script, which searched for more than 14 minutes on DQ
registers up to 73 tiles apart. 0d3ed12 bounded the search to nets whose pins span at most
24 tiles, and was not routed.

The locks did what they were for: every locked net came in at 2.232 ns or less, and seed 66
passes the crossing check. But three of the four routes that converged lost their timing, each
on a long net far from any locked net:

```
seed 71, 20dc865
clk-to-q  0.40  0.40 Source u_core.u_taps.u_history.read_port[29].write_data_q_TRELLIS_FF_Q_6.Q
routing  10.98 11.38 Net u_core.u_taps.u_history.read_port[13].write_data_q[6] (46,71) -> (98,70)
seed 87, d1d4cb3 (SDRAM clock)
routing   7.02  7.42 Net u_capture.u_memtest.ack_..._TRELLIS_FF_CE_Q[2] (39,5) -> (107,5)
```

The committed seed of the release netlist, the one route that matters most, went from +0.38 ns
to -0.70 ns, so 71a4a3e withdraws the locks and the flow is again that of `runs/045`. The
crossing weakness stays open (known issue 24). The locks took the fastest wires with no regard
for what the router needed later, and a next attempt should lock only the one sink across the
clocks on local wires, or repair a failing hop after the route.

The same reroutes showed that seed 71 does not converge on the netlist of d1d4cb3 with or
without locks, while it met every clock on the netlist of 20dc865. 9776a41 therefore returns
`rx_side` to the single answer offset copy of 20dc865, and the release is built on
`0616496a9c5c10fd`.

Every route here reused an earlier placement, whose picture is in `runs/045` and `runs/046`.
Not run: the fresh seeds on the locked flow to the end, and any route of 0d3ed12.
