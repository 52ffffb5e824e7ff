# Run 051: two stalled routes without the route watch

The route watch stopped every route of `runs/049` that had not converged. Of
those, seed 86 (lowest 57 overused wires at pass 47) and seed 82 (lowest 279
at pass 37) came closest, so we routed their placements again with the watch
off (`ROUTE_WATCH=0`, cf1ff7b), to see whether either converges when it is
given router2's own end or three hours (`ROUTE_LIMIT=10800`). Release mode,
heatmaps on, `REUSE_PLACEMENT=1` on copies of the placements and of the
netlist `7a88dba01799734e`. Both started at the same time, with up to four other routes beside them.

Neither route repeated `runs/049` from its first pass, although the route
input was that of the flow of `runs/049` (`runs/052`):

| Seed | Pass 1, `runs/049` | Pass 1, this run |
|---|---|---|
| 86 | 92,632 overused wires | 92,638 |
| 82 | 91,283 | 90,809 |

## Overused wires by pass

```
seed 86  pass   1 92,638   20 543   40 129   47 81   60 57   70 33   80 22
              87 18 (lowest)   90 24   100 31   110 65   120 55   130 37
             146 20   160 55   170 77   182 134   190 313   195 568
             200 1,169   205 3,472   208 7,286   210 11,853
seed 82  pass   1 90,809   20 750   30 483   40 365   42 324 (lowest)
              45 377   50 518   55 860   57 1,044   60 1,374   65 3,016
              70 7,961   74 16,585
```

Seed 86 reached 18 overused wires at pass 87 and then wandered between 20
and 77 for some 90 passes without a new lowest, before its count turned and
grew at almost every pass, past 1,000 at pass 199. Seed 82 grew from pass 46
on and never came back. Passes slow down as the count grows: seed 86 ran its
first 200 passes in 20 minutes, and from pass 205 each pass took 7 to 36
minutes; seed 82 took 33 minutes for passes 70 to 74.

| Seed | Lowest | Watch would stop at | Converged | State when this record was written (16:21, 78 min) |
|---|---|---|---|---|
| 86 | 18 at pass 87 | pass 182 (134 wires) | no | pass 210, 11,853 overused wires, growing |
| 82 | 324 at pass 42 | pass 57 (1,044 wires) | no | pass 74, 16,585 overused wires, growing |

Neither route converged. Both ran to the three-hour limit (`route_status=124`
in `run.info`): seed 86 ended at pass 216 with 32,111 overused wires and seed
82 at pass 81 with 36,107, both still growing. No timing was reported,
because neither route completed.

## The watch's rule at this fill

The watch stops a route from pass 40 on once its lowest count is 15 passes
old and the count is above twice the lowest and above the lowest plus 100.
On both routes the rule fired only after the route had turned for good:
seed 82 at pass 57, after eleven passes of growth, and seed 86 at pass 182,
95 passes after its lowest and eight passes before its count went past 300.
Neither route that the watch would have stopped went on to converge, so at
this fill the rule stopped nothing that would have routed. It does not stop
early either. A plainer rule, to stop once the lowest count is N passes old,
would have ended seed 86 at pass 102 with N of 15, with the same result here.
That plainer rule would have stopped routes that did converge, though. Of
the 38 completed whole-design route logs of earlier runs still in their build
folders, seven went more than 15
passes without a new lowest after pass 40, all of them sitting at one to
three overused wires: seed 87 of `runs/048` held 1 from pass 70 to pass 106
and converged at pass 107, and seed 71 of `runs/047` went 20 passes at 3
before converging at pass 130. The watch's margin of 100 wires over the
lowest is what lets such tails run, so the rule is kept as it is.

Not run: a third route of either placement, and a timing report.
