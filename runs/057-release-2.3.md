# Run 057: release 2.3

Release candidate: the commit that adds this record, with one link checker per receive group
(`runs/054`), the memory test's failing-line mask, the list control decode in the stream maps
and the commit gate a cycle ahead (`runs/055`), the crossing repair after the route and
synchroniser pairs brought together by eviction (`runs/052`).

The eight fresh seeds of the target, written here before the run and never routed on this
netlist: 91, 92, 93, 94, 95, 96, 97 and 98. The release seeds are those of the Makefile, 71
(committed), 66, 67 and 62.
