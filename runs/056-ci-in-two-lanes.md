# Run 056: CI in two lanes

CI of release 2.2 ran its steps one after the other, and synthesis (432 s of 1,300 s in
`runs/049`) held up the tests although only the pin check and the pack read the netlist. Since
a2cb453, `flow/ci.sh` runs two lanes side by side. One runs synthesis, the pin check and the
pack, the other lint, the unit tests and the CI scenarios, and the planted faults and the model
tests go to whichever lane is free first. The unit suites start longest first, and every step
runs even after another has failed.

Each run is `bash .ci/run` in a fresh clone with an empty HOME:

```
git clone /work/wt/tests /tmp/ci-h2c
cd /tmp/ci-h2c && env -i HOME=$(mktemp -d) PATH=$PATH bash .ci/run
```

No run had the machine to itself. Other worktrees were routing with nextpnr and running
top-level scenarios, and the one-minute load average, read once a minute, is given with each
run. 617c17a is release 2.2 with the old CI, and eb2c76b and 1470ecc are the two steps before
a2cb453. The branch adds the unit suites `mem_meet` and `usb_timeout` to the 13 of 617c17a.

| Step (s) | 617c17a | eb2c76b | 1470ecc | a2cb453 |
|---|---|---|---|---|
| packages | 4 | 2 | 4 | 4 |
| lint | 7 | 7 | 10 | 8 |
| model tests | 147 | 150 | 147 | 151 (test lane, last) |
| unit tests | 808 | 533, failed | 663, failed | 438, failed |
| CI scenarios | 286 | 291 | 371 | 296 |
| synthesis | 972 | 447 (printed as 1,202) | 404 | 516 |
| pin check | 1 | 1 | 1 | 2 |
| pack | 16 | 15 | 16 | 22 |
| planted faults | 195 | 221 | 254 (netlist lane) | 215 (netlist lane) |
| Wall time | 40 min 36 s | 20 min 20 s | 19 min 55 s | 14 min 57 s |
| Load average | 5.5 to 53.7 | 11.2 to 37.8 | 9.2 to 41.8 | 7.4 to 29.7 |

```
ci: step wall times (s), two lanes side by side
  lint             8  passed
  unit-test      438  FAILED
  synth          516  passed
  pins-check       2  passed
  pack            22  passed
  sim-ci         296  passed
  mutants        215  passed
  model-test     151  passed
ci: wall time 893 s
ci: failed unit-test
```

On eb2c76b synthesis ran beside the other steps and only the pin check and pack waited for it.
The script took synthesis's time when the test lane ended, so it printed 1,202 s for a yosys run
of 447 s (`End of script ... time: 447.20s`). The test lane was then the whole wall time
(1,202 s). 1470ecc took the time where synthesis ends and moved the planted faults to the
netlist lane, but the unit tests grew to 663 s because `rx_link` (581 s) started only after four
shorter suites, and the test lane still took 1,191 s against 675 s. On a2cb453 `rx_link` starts
first (438 s, and so the unit step), the model tests went to the test lane, and the two lanes
took 893 and 755 s.

Every run of the branch fails on `unit-test`, where `mem_meet` fails on its core resets in a
read pass (README known issue 29), and each of them ran every other step to its end. Every step
of 617c17a passed. The load was different in each run, so the figures compare the structure
only roughly. At the load of these runs CI time follows the unit tests, whose suites run many
processes each and slow down most under load.

## Planted failure

A clone of a2cb453 with `error "planted synthesis failure"` appended to `flow/synth.tcl` (not
committed) ran the same way. Synthesis failed in the netlist lane, the pin check and the pack
were reported as not run, every other step ran to its end, and CI failed naming each step, in
14 min 22 s:

```
ERROR: TCL interpreter returned an error: planted synthesis failure
ci: step synth failed after 472 s
ci: pins-check and pack need the netlist and did not run
ci: failed synth pins-check pack unit-test
```

`.ci/run` then exits with the status of `make ci` (2).
