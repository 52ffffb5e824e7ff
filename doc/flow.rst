Implementation flow
===================

We build the bitstream with yosys (``read_slang``, ``synth_ecp5 -nowidelut``),
nextpnr-ecp5 and ecppack. Every step keeps its results under ``build/`` and is
redone when the content of its inputs changes (``flow/stage.py``).

==========================  =========================================================
Step                        Content
==========================  =========================================================
``make synth``              synthesis of ``korat_top``, cell counts, kept-copy check
``make pack``               packing for the LFE5U-85F, device utilisation
``make crossings-packed``   crossing list and structure rules on the packed netlist
``make pnr SEED=n``         placement, routing, crossing repair, reports, bitstream
``make release``            four seeds side by side and the release report
``make ooc``                each core unit alone, out of context, at 123 MHz
``make crossings``          clock-crossing check of a routed run (``RUN_DIR``)
==========================  =========================================================

Synthesis
---------

Several registers are copies that split a fanout, such as the issue address of
the tap multipliers and history ports or the write port of each readout copy.
They are declared with ``(* keep *)``. ``read_slang`` keeps the attribute on the
wire only, so ``flow/synth.tcl`` puts it on the flip-flops that drive those
wires before ``synth_ecp5`` runs.

``memory_dff`` moves the address register of a distributed RAM into its read
port, and the RAM mapping builds a new register in front of each RAM. Those
registers are marked ``keep`` as soon as they exist, because ``opt_merge`` would
otherwise share one of them between every RAM with the same address, and one
flip-flop would then drive RAMs all over the die.

``flow/check_copies.py`` fails the synthesis when a kept register drives
nothing, which is what a bypassed copy looks like in the netlist.

``synth_ecp5`` legalises every flip-flop to an active-high reset, so each
active-low reset reaches its LSR pins through a LUT4 inverter, and nextpnr
leaves that inverter in the route. On the netlist of 578b696 that is 90
inverters in front of 6,644 flip-flops, and the three clocks missed on seeds 63
and 66 of ``runs/021`` all failed on a reset that went from its register to the
inverter and from there across the die. ``flow/reset_inverters.py`` runs after
yosys in the synthesis step. It connects the LSR pins of every inverter that
drives nothing else to the inverter's input, flips their LSRMUX and removes
the inverter, and prints the counts to ``build/synth/reset_inverters.log``.
nextpnr then writes ``LSRMUX INV`` for those slices
(``tests/flow/test_reset_inverters.py``, which also simulates small folded
netlists against the originals).

``KORAT_DEFINES`` adds package defines to a synthesis for exploration (for
example ``TAP_FLOP_LINES``) and writes the netlist to ``build/synth-explore``.

``flow/fill_by_unit.py`` counts the cells of a synthesised netlist by unit and
the flip-flops of one unit by register. ``doc/fill.rst`` gives its tables for
both lane counts.

The design is built with nine lanes and 104 taps only. The eight-lane build
of release 1.1 (96 taps) is no longer an option of this flow, and it is
rebuilt by checking out 5d2d660 and running ``make release`` there.

Place and route
---------------

``flow/pnr.sh`` places with HeAP, timing-driven, at a target density of 0.7 and
writes the placed netlist. At the default of 0.9 HeAP leaves the bottom rows of
the die empty and packs the tap engine into the rest, and no route of such a
placement converged with the default router settings. Below 0.7 the setting
does not spread this design further: on the netlist of b61c002, 0.6 and 0.7
gave the same HeAP wire length at every iteration, to the unit (``runs/015``).
``DENSITY``,
``TIMING_WEIGHT`` and ``CRITICALITY_EXPONENT`` set the HeAP density, timing
weight and criticality exponent. The last two are passed only when they are set,
so nextpnr's defaults hold otherwise.

When ``constraints/floorplan.py`` exists, the placement step runs it with
``--pre-place``. nextpnr 0.11.1 takes it together with the options above, and a
region that it creates holds in placement (``test_floorplan_regions_steer_placement``
in ``tests/flow/test_pnr_flow.py``). The placed netlist keeps every cell's
location but not the regions. That does not matter for routing, because the route
step loads the netlist with ``--no-place`` and moves no cell.

The route step loads the placed netlist with ``--no-pack --no-place`` and runs
router2 with timing weights and a bounding-box margin of 8 tiles. A placed
netlist carries the settings of the run that wrote it, and nextpnr takes those
over its command line, so ``flow/route_settings.py`` writes the router, the
timing weights, the margin and ``timing/allowFail`` into the netlist, and refuses
a netlist that was placed with unconstrained I/O allowed. Loading with
``--no-pack`` also drops the clock constraints that the packer derives from the
LPF and the PLL settings, so ``flow/route_clocks.py`` runs before routing and
puts them back on the global clock nets. Without it the route is timed against
nextpnr's 12 MHz default, which ``flow/report_pnr.py`` now refuses.

Earlier runs routed without timing weights, because router2 lets an arc of high
criticality ignore congestion and every route of the 9f75ca3 netlist with weights
stalled between 2,500 and 24,000 overused wires (``runs/004``). The seed 61
placement of ``runs/005`` (netlist 0912393) converges with weights as well:

==========================  ====================  ====================
Seed 61 placement           Without weights       With weights
==========================  ====================  ====================
Flow                        c07806d, 4 threads    5c13f51, 2 threads
Overused wires, pass 5      7,052                 10,033
Overused wires, pass 10     862                   1,777
Overused wires, pass 20     14                    60
Routed at pass              38                    43
router2 time                314 s                 374 s
Core ``clk``                66.0 MHz              52.4 MHz
``sdram_clk``               86.5 MHz              99.8 MHz
Hold violations             0                     0
==========================  ====================  ====================

The routes are timing-driven by default for that reason. The core clock is worse
with weights on this placement. Its worst path is the release of core reset copy
2 (``u_tx.u_clocking.reset_copy[2].released``) through one inverter, with one arc
of 14.1 ns from (35,59) to (56,7). Routing without weights stays available to
exploration runs.

A route that has not converged after ``ROUTE_LIMIT`` seconds (3,600 by default)
is stopped and reported as not routed, with the overused wires of its last pass.
``flow/route_watch.py`` follows every route and stops it earlier once its
overuse has turned and grown: at the first pass from 40 on whose count of
overused wires is above twice its lowest and above the lowest plus 100, with
the lowest at least 15 passes old (``runs/020``). The run is then reported as
diverged, with the pass and the counts. ``ROUTE_WATCH=0`` leaves the watch out, so
the route runs on to router2's own end or to ``ROUTE_LIMIT``. The run record
notes the setting as ``route_watch``, and a release always watches. A route cut short by anything else can
be run again on the same placement with ``REUSE_PLACEMENT=1``, which keeps
``placed.json`` and the placement time of the earlier run, refuses a placement
of another seed or netlist, and marks the run as routed on a reused placement.
A release always places.

A route repeats exactly only when nextpnr is given the same file paths. With
one placement, one netlist and the same scripts, the routes of four seeds
written to ``build/pnr/seed<N>`` in two clean clones agreed pass for pass, one
clone routing with two threads and the other with one, while routes written
to other folders went their own way from pass 1 (``runs/058``). ``make release`` always writes to
``build/pnr/seed<N>``, so an exploration run predicts a release only when it
runs with the default ``OUT`` in a checkout of its own.
With the settings of ``runs/005`` three of seven placements routed, so a release
must try more seeds than it needs.

The netlist of ac56264 (``LATENCY`` of 24 samples) routes worse. We placed seed 61
once with ``make pnr`` (flow of 24d67aa, 1,137 s of placement, core clock
estimate 58.5 MHz) and routed that placement with and without timing weights.
Neither converged:

==================  ==========================  ==========================
Overused wires      With weights (2 threads)    Without weights (1 thread)
==================  ==========================  ==========================
Pass 5              16,149                      13,493
Pass 10             8,072                       6,183
Lowest              7,021 at pass 14            5,819 at pass 11
Last                8,937 at pass 19            6,937 at pass 15
Stopped after       3,600 s (route limit)       about 48 min, by hand
==================  ==========================  ==========================

The placement stalls with either setting, so the fix belongs in the placement or
the logic of the tap engine, as for the stalled seeds of ``runs/005``.

The route step writes ``report.json`` with the achieved frequency of every
clock, the critical paths in ``route.log``, the routed netlist, the textual
configuration, and ``run.info`` with the settings, exit codes and times of both
steps. A routed run is packed with ``ecppack`` whether or not it meets timing,
and ``flow/placement_png.py`` draws its placement with one colour per unit.

Crossing repair
---------------

router2 times a path inside one clock against its period and gives no weight
to a hop between two clocks. It therefore detours the nets into the SDRAM DQ
clock registers and the hop from a synchroniser's first flop to its second,
which have a whole period of slack in the timing report but a far tighter
bound in the crossing list of ``doc/clocks.rst`` (``runs/047``). Routing
those nets before router2 cost the core clock on three of four routes there,
so ``flow/pnr.sh`` repairs them after the route instead, with
``flow/crossing_repair.sh``. The steps are:

* The crossing check runs on router2's result, as in ``make crossings``, and
  ``flow/check_crossings.py --violations`` lists every cell input whose routed
  delay is over its bound (``crossing_violations_routed.json``). When it lists
  none, nothing changes (``crossing_repair=not needed`` in ``run.info``).
* nextpnr loads router2's netlist with ``--no-pack --no-place``, and
  ``flow/crossing_reroute.py`` runs before the route step. It rips up each net
  that feeds a listed input and routes it again on the fastest path over free
  wires, which includes the wires the net has just given up. Global clock
  wires are left out, and the search is held to a box around the net's pins
  of 4, then 8, then 16 tiles. The listed sinks are routed first, each to
  arrive below its bound. The other sinks of the net follow and must not be
  slower than before, so no timed path through the net loses slack.
* router1 then finds nothing to route (``Info: Routing 0 arcs.``) and nextpnr
  times the design, writing ``report.json``, ``routed.json``, the textual
  configuration and ``repair.log``. router2's files are kept as
  ``routed_router2.json``, ``report_router2.json`` and
  ``korat_router2.config``.
* ``flow/route_guard.py`` compares router2's netlist with the repaired one.
  Every other net must keep exactly its wires and pips, and every cell its
  site and connections. It also fails when the router of the repair run routed
  any arc.
* The crossing check runs again on the repaired design and must list no
  input over its bound.

A net that cannot be brought within its bound on free wires, a guard or a
check that fails, or a step that does not run fails the repair loudly. The
script then puts router2's files back, keeps the repaired ones as
``*_repaired.*``, and ``run.info`` records ``crossing_repair=failed:`` with
the reason, which ``flow/report_pnr.py`` counts as a miss of the run. After a
repair, ``make crossings``, ``make release`` and ``flow/report_pnr.py`` see
the repaired routing, and the report takes its timing lines from
``repair.log``. The bitstream is packed from the repaired configuration. The
repair runs in release mode and in ``make pnr``. ``CROSSING_REPAIR=0`` turns
it off, and it is off for out-of-context units and for runs with a floorplan
other than the default, which the crossing list does not cover.

The crossing check reads the arrival time at the sink from the detailed net
timing of the report, which is the route delay plus the clock-to-output
delay of the launch flop (0.395 ns) or the arrival at the net's driver. The
reroute takes that offset from the reported arrival and routes below the bound
less the offset and 1 ps. Its search adds the pip delays that nextpnr gives
before the pips are bound, and nextpnr adds a fanout term once they are, so
each rerouted sink is checked again with the bound routing.

Timing again does not change an unchanged design. On seed 84 of ``runs/049``
the repair run without a rerouted net gave the same ``fmax``, critical paths
and all 76,827 detailed net timings as router2's report, and the guard found
all 167,061 nets and 127,235 cells unchanged. The report does follow the
routing. ``tests/cases/detour_net.py`` reroutes named nets through a tile ten
columns away, and with three such nets on seed 87 the bridge clock fell from
87.16 to 82.90 MHz and the guard named exactly those three nets
(``runs/052``). ``tests/flow/test_route_guard.py`` plants changed nets and
cells in small netlists.

Run records
-----------

Two routes of one placement have not always agreed (``runs/048``), so
``run.info`` also records what a route depends on beyond its settings:

=====================  =========================================================
Field                  Content
=====================  =========================================================
``host_cpu``           the first ``model name`` of ``/proc/cpuinfo``
``nextpnr``            the resolved path of ``nextpnr-ecp5``
``nextpnr_sha256``     SHA-256 of that binary
``nextpnr_version``    the first line of ``nextpnr-ecp5 --version``
``route_pass1``        router2's first pass (``iter=1 ...``), or ``none``
``sha256:PATH``        SHA-256 of each script and constraint file of the run
=====================  =========================================================

The hashed files are ``flow/pnr.sh`` and every file that the run handed to
nextpnr or ran beside it: the LPF (or the SDC of an out-of-context run), the
floorplan, the pre-route scripts, ``flow/route_settings.py``, the route watch
and the crossing list with the scripts that read it. A path is given as the
run saw it, so the same file under another name shows as two fields.

``flow/compare_runs.py DIR_A DIR_B`` prints each field that differs between two
run records, with both values, and exits with 1, or with 0 when all match. It
also compares the seed, the netlist hash and the place and route options,
without the heatmap folder. A record without one of the fields above, with an
empty value or a malformed hash, or with no hash of ``pnr.sh``, is an error
(exit 2), so records written before these fields existed cannot be taken for
a match (``tests/flow/test_compare_runs.py``).

Hold
----

nextpnr 0.11.1 checks min delay after routing. It prints
``N Hold/min time violations (showing 10 worst paths)`` and a
``Hold/min time violation for clock`` (or ``for path``) line for each of up to
ten paths, only when N is above zero, so a clean log has no such line.
``flow/report_pnr.py`` counts them, checks the count against the listed paths and
records zero when there is none. Every whole-design route so far has zero (seeds
33, 41 and 61, and the timing-driven route above).

The check was seen to fire on ``tests/cases/pnr_probe.sv``. With ``LATE_LAUNCH``
its launch registers run on ``clk`` delayed through sixteen LUTs, and
``flow/pnr.sh`` on that design gives four violations in the same route step
(``tests/flow/test_pnr_flow.py``). Note that nextpnr applies the clock-to-clock
delay of such a derived clock with its sign reversed. It takes the late launch
edge for an early one, which gives this violation, and it would pass a late
capture clock, which is the real hazard. korat_top derives no clock through
logic and no route log has shown a ``Clock to clock delay`` line, but
``flow/report_pnr.py`` fails any run that has one.

Release
-------

``make release`` synthesises the design if needed and runs ``flow/pnr.sh`` on the
four ``SEEDS`` of the Makefile (67, 66, 71 and 62) side by side, in release mode
whatever the environment holds. The first of them is the committed seed, and
``make pnr`` takes it unless ``SEED`` is given. Up to release 1.1 the seeds were
61 to 64. For release 2.0 seeds 66 and 71 were chosen because they were the two
of sixteen nine-lane placements whose routes converged, and 67 and 62 because
they came closest after them (``runs/035``). The release run of 2b9a8d3 listed
seed 71 first; 66 became the committed seed after it, because seed 71 fails
the crossing check, and release 2.1 went back to 71 (``runs/039``). For release
2.3 seed 67 is the committed seed: the first ``make release`` of eabc009 met
every clock on 67, 66 and 62, 67 with the most core slack, and missed the core
clock on 71 by 0.45 ns (``runs/057``). The release passes
when the committed seed and at least one other are routed, meet every clock and
have no hold violation. ``flow/report_pnr.py --release`` writes the table to
``build/release/report.md`` and to the standard output, with these columns for
each seed:

* routed or not, router passes, and the overused wires of the last pass if not
* the worst setup slack, from each clock's critical path against its period, or
  half of it between edges
* the hold violation count
* placement and route time
* the bitstream

A second table gives every clock's achieved frequency and setup slack against its
target. The targets are listed in ``flow/report_pnr.py`` and must match what
nextpnr timed against, to 0.02 MHz. A run misses when a clock or a cross-clock
pair fails, when it has a hold violation or a derived clock, when it is not routed
or when ``ecppack`` fails. The script stops with an error when it meets a report
it cannot read:

* a missing ``run.info``, ``route.log`` or ``report.json``, or a line of
  ``run.info`` that it does not know
* a router pass, frequency, hold, Fmax or clock-to-clock line that it does not
  parse, a timing line ahead of the completed route, or an ``ERROR`` line of
  another kind
* a routed run without the final timing summary (the frequency lines and the
  normal finish), or a hold count that differs from the paths listed
* an unknown clock, an expected clock missing from the log or from the fmax or
  critical path sections, a target other than the listed one, or figures that
  differ between the log and ``report.json``
* a release run recorded with an exploration option, or one whose log shows a
  timing failure let through
* release runs that placed different netlists

The release flow uses no ``--timing-allow-fail`` and no
``--lpf-allow-unconstrained``. A missed clock makes nextpnr exit with an error,
but it still writes every report first.

Exploration runs
----------------

``EXPLORE=1`` allows ``ROUTE_TIMING=0`` (router2 without timing weights) and
``ALLOW_FAIL=1`` (``timing/allowFail``), which ``flow/pnr.sh`` refuses otherwise.
Such a run goes to ``build/pnr/seedN-explore`` (with ``-RUN_TAG`` appended when
set), its table shows the mode ``explore`` and marks it as not a release result,
and a release refuses it.

Out of context
--------------

``flow/ooc.sh`` synthesises each core unit alone with the same steps and places
and routes it through ``flow/pnr.sh`` with ``--out-of-context`` at 123 MHz, a
third above the core clock, because a full device takes that margin back. The
routes are timing-driven, as for the whole design. Three units run at a time,
and ``build/ooc/report.md`` gives each unit's frequency, setup slack and hold
violations. With the RTL of ac56264 we measured (flow of 5c13f51 for the first two
units and of 93c43a0 for the transforms, with the same tool commands):

=====================  ==============  ===============  ===============
Unit                   Achieved (MHz)  Setup slack      Hold violations
=====================  ==============  ===============  ===============
``timeline``           291.3           4.70 ns          0
``core_regs``          201.9           3.18 ns          0
``dft16``, forward     126.9           0.25 ns          0
``dft16``, inverse     107.1 (missed)  -1.21 ns         0
=====================  ==============  ===============  ===============

The tap engine was not run with this flow, because its last out-of-context route
diverged.
