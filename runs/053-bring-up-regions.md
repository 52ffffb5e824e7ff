# Run 053: bring-up units held by their pins, withdrawn

`runs/050` showed that the capture band and the receive side's new logic took the top-left
block that side 0 of the tap engine had on release 2.1. 3f3d745 added a floorplan option,
`BRINGUP_REGIONS=1`, that held the flip-flops of `u_capture` and `u_sdram_pins` in rows 2 to
13 across the whole width and those of `u_rx` in columns 2 to 20, with
`ctx.createRectangularRegion` and `ctx.constrainCellToRegion`. Only flip-flops were held,
because a look-up table may carry the name of another unit's net (`runs/006`).

```
floorplan: 244 cells on fixed sites
floorplan: 5274 flip-flops held in capture_band, 5627 flip-flops held in receive_band
```

We placed seeds 71 and 66 of the release 2.2 netlist (`7a88dba01799734e`) with it, in release
mode. Neither placement printed HeAP's first iteration in 25 minutes, against 81 s to the first
iteration on seed 86 of the same netlist without regions (`runs/049`). HeAP's strict
legalisation searches without a limit in our flow (`--placer-heap-cell-placement-timeout 0`),
and with regions it stalls as the tap band did in `runs/023`. We stopped both and took the
option out again. The area goes back through smaller bring-up units instead.

| Placement | Regions | First HeAP iteration |
|---|---|---|
| seed 86, `runs/049` | none | 81 s |
| seeds 71 and 66 | capture rows 2-13, receive columns 2-20 | none in 25 min, stopped |
