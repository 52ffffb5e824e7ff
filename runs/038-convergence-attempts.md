# Run 038: nine-lane convergence, measured at its cause

## Seeds fixed before the runs

Every attempt below is routed on eight seeds that were chosen before its run and never routed on
its netlist before: 81, 82, 83, 84, 85, 86, 87 and 88. Release mode (`flow/pnr.sh` with
timing-driven router2, no allow-fail, the route watch), with `HEATMAP=1`.

| Attempt | Commit | Netlist |
|---|---|---|
| 1: crossbar select ending in a LUT4, one second flop in the core reset synchroniser | 57dfc6e | `0c8a11995e6fa1fe` |
