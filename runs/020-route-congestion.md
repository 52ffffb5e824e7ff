# Run 020: where the stopped routes stall, other router2 weights, and a route watch

Three of four routes of cdff72c were stopped by hand after their overuse had
turned and grown (`runs/018`). We routed two of those placements again, from
the `placed.json` files of `runs/018` and with the route command of
`flow/pnr.sh` at cdff72c, to find where the overuse sits and whether router2's
other congestion weights converge. These are exploration routes with no
timing result.

## Where the overuse sits

Seed 61 was routed again with `--router2-heatmap`. It followed the release
route pass for pass within a few percent, with a plateau of 183 to 229 overused
wires from pass 27 to 51 and growth after it (814 at pass 68, stopped). At
pass 45 of 432 overused wire uses, nine tenths lie in x 44 to 68, y 8 to 36,
below the command and address pins and around the offload FIFO block RAMs
(X64/Y22) and the replica 0 history row.

```
congestion by coordinate, pass 45, sums over 8 x 8 tiles
x ->     0    8   16   24   32   40   48   56   64   72
y  8     0    0    0    0    0    2   36   20    0    0
y 16     0    0    0    2    2    0   90   78   12    0
y 24     0    0    0    0    0   16   63   36    2    0
y 32     0    0    0    0    2    8   28    4    0    0
```

The placement of that corner is dense. The 13 by 9 tiles around (55, 17) hold
884 of their 936 LUTs (94%), from the capture core and rows, the offload
FIFO logic, the bridge and the history read ports of lanes 0 to 4. By net, the
overuse at pass 45 is on the tap engine (153), the capture unit (150) and the
bridge (63). The bridge nets stay overused from pass 30 to the end.

In the router2 and timing analyser source that we read (a nextpnr version
later than 0.11, with the same settings), the present and history congestion
cost of an arc is scaled by `max(0.05, 1 - crit^2)`, and `crit` is the arc's
path delay over the longest path of its clock pair. The arcs on and near the
longest path of every clock pair therefore pay about 5% of the congestion
cost, whatever their slack, including the bridge's paths on a 60 MHz clock
that reached 97.33 MHz on the route of `runs/019`. Two such arcs that want the same wire give way
slowly, while present cost grows by 2 at every pass and pushes every other net
in the corner further out. Total wire use grows from pass 30 on (1,136,975 at
pass 30 to 1,151,524 at pass 69 on seed 61), which fits that picture. We did not check this
mechanism arc by arc.

## Other weights

nextpnr's `router2/alt-weights` setting keeps the present congestion weight at
a constant 5 and halves the history weight. We set it in the route netlist with
the rest of the route settings and routed seeds 61 and 63 of cdff72c again.

| Overused wires at pass | 10 | 20 | 30 | 40 | 47 | 55 | 69 | 76 |
|---|---|---|---|---|---|---|---|---|
| seed 61, default weights (`runs/018`) | 2,189 | 409 | 209 | 221 | 195 | 326 | 1,178 | stopped |
| seed 61, other weights | 8,556 | 5,420 | 3,587 | 2,596 | 2,647 | 2,351 | 1,855 | 1,637 |
| seed 63, default weights (`runs/018`) | 3,032 | 639 | 407 | 944 | 3,026 | stopped | | |
| seed 63, other weights | 9,069 | 5,319 | 4,250 | 4,150 | 3,701 | 3,316 | | |

With the other weights neither route turns, and they use 3% fewer wires
(1,111,443 against 1,151,524 on seed 61), but the overuse falls by about 1% a
pass from pass 40 on. At that rate each route needs well over a hundred more
passes of 25 to 40 s, so we stopped both (pass 76 and 55) and keep the default
weights.

## Route watch

A diverging route held a core for 10 to 25 minutes after its overuse had
clearly turned in `runs/017` and `runs/018`. `flow/route_watch.py` now follows
every route of `flow/pnr.sh` and stops it at the first pass p with p >= 40,
its lowest count at least 15 passes old and the count above
max(2 x lowest, lowest + 100). `flow/report_pnr.py` reports such a run as not
routed, with the pass and counts. Against the logs of `runs/016` to
`runs/018` the rule never fires on the six converged routes and fires on the
five stopped routes that ran past pass 40, at passes 40 to 59
(`tests/flow/test_route_watch.py`, which cuts its cases from those logs).
Stopped runs 018 seed 64 (pass 17) and 019 (pass 38) ended before the rule
may act.

## Not checked

No timing was read from these routes, and the heatmap route was not run with
the other weights.
