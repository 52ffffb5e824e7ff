# korat-mce

korat-mce is the FPGA image of a 16-port beam-domain MIMO channel emulator on one
Lattice ECP5 LFE5U-85F (speed grade 8, CABGA756). Sixteen LVDS input ports are
turned into sixteen beams by a 16-point DFT, up to 104 delayed taps on nine
tap lanes, with linearly interpolated complex gains, connect source beams to
destination beams, and an inverse DFT returns the destination beams to sixteen
LVDS output ports. The core runs at 92.16 MHz, six cycles per sample at 15.36 MS/s. A USB FIFO bridge gives
the host its registers, and four SDR SDRAMs hold trace captures.

## Layout

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the design, `korat_top` at the top |
| `sim/ecp5/` | behavioural models of the ECP5 primitives, simulation only |
| `model/korat_model/` | bit-exact Python model, list compiler and scenario builder |
| `model/protocols/` | Murphi models of the register crossing, the crossing FIFO reset and the full-rate USB write |
| `tb/` | top-level testbench with converter, chassis, receiver, USB FIFO and SDRAM models |
| `tests/` | model, flow and unit tests, and scenarios (`tests/cases/`) |
| `constraints/` | pin and clock constraints, and the floorplan script |
| `flow/` | synthesis, place-and-route, crossing and report scripts |
| `doc/` | specification, interfaces, pins, clocks, floorplan, review table and design notes |
| `runs/` | records of the full-size runs |

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It lints the RTL, runs the model, flow and unit tests, checks the pin plan,
synthesises and packs the whole design, checks the synchronisers of the packed
netlist, runs the short top-level scenarios and checks that planted faults are
caught. The steps run in two lanes side by side (`flow/ci.sh`): synthesis, the
pin check, the pack and the synchroniser check in one, lint, the
unit tests and the scenarios in the other, and the planted faults and the
model tests in whichever lane is free first. Every step runs and prints its
wall time and result, and CI fails naming each step that failed.
Full-size runs and release checks are outside CI:

    make release          # synthesis, place and route on four seeds, bitstreams, one report
    make pnr SEED=61      # one seed
    make crossings        # clock crossings of a routed run against doc/clocks.rst
    make ooc              # each core unit alone at 123 MHz
    make sim-release      # every top-level scenario but the long ones
    make long-runs        # full-length top-level runs at 104 taps, about an hour on three cores
    make coverage         # RTL line coverage over every scenario, at least 90%
    make netlist-smoke    # one scenario on the synthesised netlist
    make four-state       # no X or Z on an output pin after reset, in Icarus
    make model            # Murphi models, about 20 minutes
    make plants           # faults planted in register copies and the SDRAM ACTIVE timer, each caught by its check, about 6 minutes

## Release 2.6: decisions over two cycles and three history copies

Release 2.6 is declared on **5500bf2**: release 2.5 with the three structures
behind its misses changed, `VERSION` 0x00020600, netlist digest
`07649ae97c818994`, which every clean clone's `make synth` reproduced. The
committed seed is 67, and the three others are 66, 71 and 62, as in releases
2.4 and 2.5. To rebuild it, check out 5500bf2 and run `make release`. Later
commits change documents, tests and run records only. The release condition
is met: seeds 67, 71 and 62 meet every clock with no hold violation, and seed
66 misses the core clock by 0.33 ns.

| Path that missed on release 2.5 | Change | Review row |
|---|---|---|
| the bank decision's subtraction and ramp saturation in the cycle of `beam_valid` (seed 66) | the subtractions run a cycle ahead on the forward DFT's index copy, and `beam_valid` only selects and saturates | H1 |
| the far history copy into a crossbar select of lane 8 (seed 67; fresh seeds 75 and 79, lanes 7 and 8) | three history output copies, for lanes 0 to 2, 3 to 5 and 6 to 8 | H2 |
| a take copy of the forward DFT into its output data, 68 tiles (seed 71) | `result` holds the sample on the take copies, and `out_data` loads on every edge | H3 |

The rows are in `doc/design_review.rst`. The device is 66% full in logic
cells and 76% in flip-flops (22,390 LUT4, 7,672 CCU2C and 63,780
flip-flops in synthesis, against 22,392, 7,673 and 62,969 on release 2.5).

| Release condition | Result | Run |
|---|---|---|
| Every clock met, hold too, on the committed seed and on at least one of three others, all four reported | met: the committed seed 67 meets every clock with no hold violation, core 107.8 MHz (+1.58 ns), SDRAM 157.4 MHz (+1.16 ns); seeds 71 and 62 too, core +1.10 and +0.88 ns; seed 66 misses the core clock by 0.33 ns on a core reset copy into the inverse DFT's input load copies, 48 tiles; all four converge | `runs/060` |
| Fresh seeds: at least four of eight meet every clock | met: 7 of 8 seeds named before the run (80, 81, 82, 83, 84, 86, 87) meet every clock, core +0.21 to +1.84 ns; 85 misses the core clock by 0.55 ns on a partial-sum update adder into its RAM write | `runs/060` |
| Every seed that meets every clock passes `make crossings` | seeds 67, 71 and 62 pass, DQ write 0.705 to 2.674 ns, DQ read 1.170 to 2.594 ns, every synchroniser's second flop within its bound; fresh seeds 80, 81, 82, 83, 84, 86 and 87 pass; the crossing repair rerouted one net on seed 62 and had nothing to do on any other seed | `runs/060` |
| No allow-fail or allow-unconstrained option | none: `make release` runs `flow/pnr.sh` in release mode | `runs/060` |
| Bitstream packs | every routed seed packed by ecppack (4 release and 8 fresh seeds) | `runs/060` |
| Every port has its pin and I/O standard | 150 ports on the release netlist, `make pins-check` passes | `runs/060` |
| Each external interface has a timing budget, assumed figures marked | unchanged since release 2.2; `flow/lvds_budget.py` 14 margins, none negative; board figures assumed (known issues 6, 7 and 8) | `runs/030`, `runs/049` |
| Testbench covers 90% of the RTL's lines | 97.23% (3,268 of 3,361 lines) over every scenario but the full-length ones, all passing | `runs/060` |
| Smoke test on the synthesised netlist | `latency_min` passes on `07649ae97c818994`, 10,782 checks | `runs/060` |
| Short four-state run, no unknown control output after reset | 159,288 pin changes, none unknown; a planted unknown on `sd_cke` is caught | `runs/060` |
| Self-checking top-level testbench against the model | 54 release scenarios pass, latency 154 core cycles wherever measured | `runs/060` |
| Full-length runs at the stated rates, 104 taps | all three pass: capture of 12 streams of 1,864,134 samples, 8,388,603 words, status 0x44, FIFO peak 12 of 2,048, read back exact (139,469,722 checks, 2,799 s); `long_lists_104` 1,992,680 checks; `long_relock_104` live again 167.4 to 185.0 us after the clock returns against 1 ms, 4,092,920 checks | `runs/060` |
| Out of context, nine-lane tap engine against 123 MHz | not met, not run again: 82.49 and 99.38 MHz on two seeds of f7039da (known issue 21) | `runs/055` |
| Murphi models of the protocols | 36 variants, each with its expected result; no modelled protocol changed since release 2.4 | `runs/060` |
| CI on a clean clone | `bash .ci/run` with an empty HOME passes on a clean clone of 92d8236 in 8 min 58 s, in two lanes: synthesis 250 s, pin check 1, pack 13, synchroniser check of the packed netlist 5, planted faults 137, model tests 130 (407 passed) in one, lint 6, unit tests 296 (17 suites), CI scenarios 219 (20) in the other | `runs/060` |

The bench image is the bitstream of seed 67 of `make release` on 5500bf2.

## Earlier releases

Each release is rebuilt by checking out its commit and running `make release`.
Its record in `runs/` has the seeds, the checks and what was missed.

| Release | Commit | Netlist | `VERSION` | Build | Committed seed and condition | Record |
|---|---|---|---|---|---|---|
| 2.5 | a970823 | `0717b9189d0e40c4` | 0x00020500 | nine lanes, 104 taps | 67, 66 and 71 missed, 62 met: condition not met | `runs/059` |
| 2.4 | 9fc5eb7 | `907c5a94b8fe7ab1` | 0x00020400 | nine lanes, 104 taps | 67 met, 66, 71 and 62 missed: condition not met | `runs/058` |
| 2.3 | 96a25d2 | `f6359b19a5aa7d47` | 0x00020300 | nine lanes, 104 taps | 67, with 66 and 62 met | `runs/057` |
| 2.2 | 92abcc7 | `7a88dba01799734e` | 0x00020200 | nine lanes, 104 taps, bring-up registers | 71 diverged, 66 met: condition not met | `runs/049` |
| 2.1 | 0082af9 | `b22778445253d7b1` | 0x00020000 | nine lanes, 104 taps | 71, with 67 and 62 met | `runs/039` |
| 2.0 | 2b9a8d3 | `170983d2e1ad007b` | 0x00020000 | nine lanes, 104 taps | 66, two of eight seeds met | `runs/036` |
| 1.1 | 5d2d660 | `270e228095b031d6` | 0x00010000 | eight lanes, 96 taps | 61, with 62 met | `runs/030`, `runs/031` |
| 1.0 | RTL of c1fbdca | | 0x00010000 | eight lanes, 96 taps | core and SDRAM clocks missed | `runs/012` |

Release 2.5 has the structures that release 2.6 changes (rows H1 to H3),
release 2.4 also those that release 2.5 changed (rows G1 to G7), and releases
2.3 and earlier also the five faults that release 2.4 repaired
(`doc/design_review.rst`, rows F1 to F5).

## Status

Figures name the commit or run they come from. Runs outside CI are recorded in
`runs/`. Rows of the nine-lane build name their commit, and the eight-lane
figures of release 1.1 name 5d2d660.

| Item | Target | Result | Commit |
|---|---|---|---|
| Model, flow and crossing tests | pass | 407 passed in CI on a clean clone of d6a935d | d6a935d |
| Unit tests (`tests/unit`, 17 suites) | pass | all 17 pass in CI, among them `rx_link` 2,598 checks, `rx_lane_change`, `list`, `mem_meet` 32,407 checks and `usb_timeout` 4,814 checks, each with its planted faults caught (`runs/060`, `doc/testbench.rst`) | 92d8236 |
| Tap engine unit test, 14 cases at 9 lanes, each again with the update lines in flip-flops | pass | 28 runs pass, latency 6 periods; the flipped expected bit of `ramp_9` is caught; `registers_9` commits an invalid entry over a free position and stops on a planted count step; `arm_guard` fails on a swap guard one cycle longer or shorter and on a guard flag that the core reset leaves set; `reset_build_9` resets the core in every cycle of a map build and of a commit and stops on route table address copies left unreset or loaded late; `reset_commit_9` commits a shadow delay 0 to 39 cycles after a core reset and fails on 867480f (`MISMATCH index -1 destination 8`); on c78dfe8 `tap_limit_9` refused arms of 105 and 108 entries and failed on the tap list of 553999b | 5500bf2 |
| Memory test where requests meet (unit `mem_meet`, review row B13) | pass | passes since 135894d, 32,587 checks: `MEM_START` and the offload request in one core cycle and up to eight apart, SDRAM resets, core resets in read and write passes, a bridge reset; three planted faults caught; failed on 617c17a in 7 of 12 core resets in a read pass (known issue 29) | 135894d |
| Bridge time-out in a write strobe cycle (unit `usb_timeout`, review row B18) | pass | passes, 4,814 checks, every mode, byte and outcome met; two planted faults and the release 2.1 bridge caught | 3b99af1 |
| Top-level CI scenarios | pass | 21 pass on the nine-lane build, `restart_unarmed_list`, `led_reset_pin`, `ref_stop_capture` and `mem_row_edges` among them, latency 154 core cycles in every one (CI on a clean clone of d6a935d) | d6a935d |
| SDRAM ACTIVE spacing at a row edge (`mem_row_edges`, CI) | tRC between two ACTIVE commands to one bank, judged by the device models at the pins | passes, 193,357 checks: rows opened for their last column alone in both passes of two memory tests and in two offloads; with the controller's ACTIVE timer one cycle short (`RC_TOP` at `T_RC - 3`) it fails on six ACTIVE pairs 7 cycles apart (24 failures on the four devices), while the 20 other CI scenarios and the units `sdram`, `mem_test`, `mem_meet` and `mem_regs` pass on that fault (`doc/capture.rst`, Verification) | 9fe79ab |
| Core reset copies and latency after every reset (testbench) | every copy released on one core edge, 154 core cycles after every reset | 43 copy names (14 copies at the tree and at the units) checked in every scenario; 20 CI and 54 release scenarios pass; copy 13 released one edge late or taken from the reset pin stops `latency_min` (`make plants`); a stage added inside `korat_core` after its port is not seen (`doc/testbench.rst`) | b75ac0a |
| Synchroniser structure before placement (`make crossings-packed`, in CI) | one second flop per synchroniser, and no flop cleared from another clock feeding more than one register | passes on the release netlist, 58 flops cleared from another clock, each feeding at most one register; fails on the release 2.3 netlist on `core_run_sync`, `ready_sync` and the offload's `core_up` (`runs/058`) | 92d8236 |
| Top-level release scenarios (`make sim-release`) | pass | 54 pass, the 104-tap and bring-up scenarios among them, fifteen of them reading `VERSION` 0x00020600; latency 154 core cycles wherever measured (`runs/060`) | 5500bf2 |
| Port-to-port latency | at most 8 us, identical on all outputs and after every reset | 1.671 us (154 core cycles, `LATENCY` 24 samples) in every scenario and full-length run at nine lanes (`runs/060`) | 5500bf2 |
| Line coverage | at least 90% | 97.23% (3,268 of 3,361 lines) over every scenario but the full-length ones (`runs/060`) | 5500bf2 |
| Netlist smoke test on the nine-lane netlist | pass | `latency_min` passes on the release netlist `07649ae97c818994`, 10,782 checks (`runs/060`) | 5500bf2 |
| Four-state run | no unknown output after reset | 159,288 pin changes, none unknown; a planted unknown is caught (`runs/060`) | 5500bf2 |
| Full-length runs at 104 taps (`make long-runs`) | the stated rates | all three pass: capture of 12 streams of 1,864,134 samples (121.4 ms), 8,388,603 words, status 0x44, FIFO peak 12 of 2,048, words read back exact (139,469,722 checks, 2,799 s); `long_lists_104` 1,992,680 checks; `long_relock_104` live again 167.4 to 185.0 us after the clock returns against 1 ms, 4,092,920 checks; latency 154 core cycles in all three (`runs/060`) | 5500bf2 |
| Planted faults | every one caught | M1, M2, M3, M6 caught; M4, M5 listed as equivalent (`make mutants` in CI) | 0082af9 |
| Planted faults in register copies and the SDRAM controller (`make plants`, outside CI) | every one caught | thirteen faults in copies of the RTL, each stopped by its check: the bank decision (three), the ahead index, the middle history copy, the map build start copy, the timeline's transmit copies (two), the stream maps' reset copy (two), the DFT take copies and the SDRAM ACTIVE timer, 6 min 44 s (`doc/testbench.rst`) | 9fe79ab |
| Murphi models (`make model`) | every variant as expected | 36 variants as expected, among them `reg_xing_plant3` (the split decision of release 2.3's crossing) and `reg_xing_core_short` (known issue 33) (`runs/060`) | 5500bf2 |
| Synthesis, nine lanes: LUT4 + 2 x CCU2C, DPR16X4 | about 51,300 LUTs | 22,390 + 2 x 7,672 = 37,734, plus 2,496 DPR16X4, on the release netlist; release 2.5 had 22,392 + 2 x 7,673 = 37,738 (a970823), release 2.1 19,634 + 2 x 7,352 = 34,338 (7888480) | 5500bf2 |
| Flip-flops, nine lanes | | 63,780 (synthesis, 76% placed) on the release netlist; 62,969 on release 2.5, 60,770 on release 2.1 | 5500bf2 |
| Block RAM, multipliers | 128, 88 | 111 DP16KD, 96 MULT18X18D (the requirements' table counts 64 for eight tap lanes) | 7888480 |
| Fill by unit (`doc/fill.rst`) | | tables at 8 and 9 lanes of 5d2d660, and the nine-lane netlist of c78dfe8 by unit | c78dfe8 |
| PLLs | | 3 of 4 EHXPLLL (core, SDRAM, USB) | c1fbdca |
| Out of context: forward, inverse DFT | 123 MHz | 150.2, 152.3 MHz (`runs/060`); 147.5, 150.8 MHz on eda17c4 | 5500bf2 |
| Out of context: tap engine, 9 lanes | 123 MHz | not met: 82.49 and 99.38 MHz on seeds 1 and 2 of f7039da, placed on the whole design's sites and the region of seed 66 of release 2.0 (`runs/055`); 79.59, 101.76 and 86.36 MHz on 1cf5697 (`runs/040`); known issue 21 | f7039da |
| Out of context: capture unit, SDRAM, core and bridge clocks | 177, 123, 80 MHz | 188.7 to 188.9, 130.0 to 135.6, 130.7 to 147.7 MHz over three routes | daec827 |
| Out of context: host bridge | 80 MHz | 115.6, 133.7, 123.8 MHz on seeds 1 to 3 | 7bac961 |
| Out of context: timeline, register decoder | 123 MHz | 291.3, 201.9 MHz | ac56264 |
| SDRAM interface budget (`doc/capture.rst`) | positive margin | read capture 0.584 ns setup, 0.726 ns hold; command 0.578 / 1.878 ns; write data 0.439 / 2.417 ns | 8e57fe8 |
| USB FIFO bus budget (`doc/control.rst`) | positive margin | input setup 2.40 ns, hold 1.07 ns; output setup 3.73 ns, hold 1.03 ns | 7bac961 |
| LVDS link budget (`flow/lvds_budget.py`) | positive margin | 14 margins, none negative, smallest 0.209 ns | `runs/030` |
| Whole-design routes, eight lanes | every clock met, hold too, on the committed seed and one of three others | met on 5d2d660: seeds 61 and 62 (`runs/030`, repeating `runs/028`) | 5d2d660 |
| Whole-design routes, nine lanes | every clock met, hold too, on the committed seed and one of three others | met on the release netlist: seeds 67, 71 and 62 meet every clock, core +1.58, +1.10 and +0.88 ns; 66 misses the core clock by 0.33 ns; all four converge, and two clean-clone runs gave identical routes (`runs/060`) | 5500bf2 |
| Fresh-seed convergence, nine lanes | at least 4 of 8 meet every clock | 7 of 8 seeds besides the release four meet every clock (80 to 84, 86, 87), core +0.21 to +1.84 ns; 85 misses by 0.55 ns (`runs/060`); 6 of 8 on release 2.5 (`runs/059`) | 5500bf2 |
| Clock crossings (`make crossings`) | every crossing listed, synchronised and bounded | passes on seeds 67, 71 and 62 and on fresh seeds 80, 81, 82, 83, 84, 86 and 87, every seed of the release netlist that meets every clock (`runs/060`) | 5500bf2 |
| Crossing repair after the route (`flow/crossing_repair.sh`) | hops within bound, every other net unchanged | rerouted one net on seed 62 and found nothing to do on the other release seeds and on every fresh seed (`runs/060`); on seed 75 of release 2.5, which missed the core clock, no free route under the bound for one SDRAM hop (`runs/059`) | 5500bf2 |
| CI on a clean clone (`.ci/run`) | about 20 minutes | `bash .ci/run` with an empty HOME passes on a clean clone of d6a935d in 12 min 22 s (lanes 737 s), in two lanes: synthesis 401 s, pin check 1, pack 17, synchroniser check of the packed netlist 6, planted faults 165, model tests 147 (407 passed) in one, lint 9, unit tests 380 (17 suites), CI scenarios 251 (21) in the other; on a clean clone of 92d8236 it took 8 min 58 s (`runs/060`) | d6a935d |

## Known issues

Every missed target, unbuilt part and known weakness, with its reason.

1. **Core clock margin is below the aim on some seeds, and two seeds miss.**
   On the release 2.6 netlist the ten seeds that meet every clock have 1.58
   (67), 1.10 (71), 0.88 (62), 1.84 (80), 1.22 (81), 0.21 (82), 1.45 (83),
   1.43 (84), 0.73 (86) and 0.91 ns (87) of core slack, nine of them at the
   0.5 ns that we aim at (`runs/060`). Release 2.5 had 0.22 to 1.81 ns on the
   seeds that met (`runs/059`), and releases 1.1 to 2.4 between 0.02 and
   2.25 ns. Seed 66 misses by 0.33 ns on a core reset copy into the inverse
   DFT's input load copies, 48 tiles, and fresh seed 85 by 0.55 ns on the
   partial-sum update of lane 0, an adder into a distributed RAM write with
   hops of at most 6 tiles. Neither structure is changed in release 2.6. The
   first is one register far from its loads, as every earlier miss but the
   bank decision was, and the second is logic depth in one cycle.
2. **Route convergence varies with the netlist.** On the release 2.1 netlist
   all eight fresh seeds and all four release seeds converge (`runs/038`,
   `runs/039`), and on the release 2.0 netlist two of eight did (`runs/036`).
   The eight-lane netlists went from one or two of eight to eight of eight
   once the history left EBR row 22 below the command and USB pins (`runs/021`
   to `runs/028`). The route watch may stop routes that would still converge;
   its rule was drawn from routes that grew to thousands of overused wires,
   and a route run without it grew on (`runs/034`). nextpnr 0.11 computes
   HeAP's per-cell attempt limit with a 32-bit overflow above 46,341 cells, so
   the flow turns it off (`runs/008`). The same placement and flow has not always routed the same way: seeds
   71 and 66 of `runs/045` met every clock and the clean-checkout routes of
   their identical placements did not (`runs/048`), while routes repeated in
   one session agreed pass for pass with one or two router threads. The
   input that differs was not found. The placements of seeds 66, 82, 84, 85,
   86 and 87 of `runs/049` routed again in a later session differed from
   pass 1 as well, with a route input identical byte for byte, and seeds 84
   and 85 then missed the core clock (`runs/051`, `runs/052`). `run.info` now
   records the host CPU, the nextpnr binary, every script and constraint file
   and the first router pass, and `flow/compare_runs.py` names what differs.
   On the release 2.3 netlist the two clean-clone `make release` runs of one
   session (eabc009 and 96a25d2) gave every seed the same passes and figures
   (`runs/057`).
   Without the watch, seeds 86 and 82 did not converge either: seed 86 held
   18 to 77 overused wires for some 90 passes after its lowest and then grew
   past 11,000, and the watch would have stopped it at pass 182 (`runs/051`).
   On the release 2.4 netlist the routes of one placement followed the
   folder that nextpnr writes to. `make release` of two commits in two clean
   clones, one with two router threads and one with one, gave every seed the
   same passes, and the same placements routed into other folders differed
   from pass 1, while routes into folders of the same length, with either
   thread count and a larger environment, agreed (`runs/058`). An exploration
   run therefore predicts a release only with the default `OUT` in a checkout
   of its own (`doc/flow.rst`). Which input of nextpnr carries the folder
   into the route was not found.
3. **Crossing check fails on one of four eight-lane seeds that meet every
   clock.** On seed 67 of 735c602 the falling-edge SDRAM write data register
   of device 1 reaches the DQ output cell of bit 14 in 4.377 ns, against
   4.100 ns of its 4.695 ns window, because the write data registers are left
   to the placer (doc/floorplan.rst, SDRAM pin registers). Seeds 61, 62 and 68
   pass (`runs/028`, and 61 and 62 again in `runs/030`). Since b49ad31 the
   pre-route script moves every write register more than three tiles from its
   DQ cell next to it; on the nine-lane placements it left each within 7 to
   11 tiles, and on both routed seeds of release 2.0 the write data crossing
   passes (latest arrival 1.964 ns on seed 71, `runs/036`); release 1.1 (5d2d660)
   predates the move. `constraints/synchronisers.py` moves the flops of every
   listed synchroniser together after placement, and since ab7a2db brings a
   second flop to its first when no site by the second is free; before that,
   `offload_read_pointer` on seed 67 of `runs/026` (2.209 ns against
   1.878 ns) and `reg_request` on seed 63 of a404dd5 (3.237 ns against
   2.713 ns, `runs/025`) failed the second-flop bound.
4. **Tap engine over its LUT budget.** At nine lanes the tap engine takes
   29,239 LUT sites (LUT4, two per CCU2C and six per DPR16X4) against 23,200
   in the specification's estimates for its units, 26% over, while every other
   unit is under its estimate and the whole design takes 45,759 against
   51,300 (`doc/fill.rst`, 5d2d660). At eight lanes the engine took about
   29,600 LUT4 equivalents out of context against 26,200 (`doc/taps.rst`).
5. **Hold check seen to fire only on a reported, not a physical, violation.**
   The hold parser of `flow/report_pnr.py` counts nextpnr's `Hold/min time
   violations` and fails the run on any. It was seen to fire on a probe design
   (`tests/cases/pnr_probe.sv`) whose violation nextpnr reports because it
   applies the delay of a clock derived through logic with the sign reversed
   (`doc/flow.rst`). No probe with a physically real hold violation that
   nextpnr reports was found. `korat_top` derives no clock through logic, and
   the report fails any run whose log shows a derived-clock pair.
6. **USB FIFO bus budget rests on assumed figures, and the full-rate write
   on one more.** Every bus signal meets an I/O-cell register on a PLL clock,
   and the budget has 1.03 to 3.73 ns on all four checks (`doc/control.rst`),
   but the PLL phase is set from assumed figures for the clock network and the
   PLL offset, and the zero-hold input delay that nextpnr writes has not been
   checked against the data sheet. The default write carries at most one byte
   every other cycle (30 MB/s), because the registered TXE# shows a refusal
   one cycle late. `BRIDGE_WRITE` bit 0 selects a write on every cycle with a
   replay of refused bytes (59.72 MB/s in `usb_rate`), which keeps the bytes
   in order only if the chip holds TXE# high for at least two cycles once it
   rises (`model/protocols/usb_replay.m`). The chip's documents do not give
   that figure, so full rate is not the default, and the bench must confirm
   it for the chip on the board.
7. **LVDS lone-edge reach rests on assumed figures.** At about half of the
   clock phases the frame lane sweep finds only one edge of the eye, and
   `rx_align` then puts the centre `EDGE_REACH` = 38 steps in from it. The
   budget of both link directions (`doc/io.rst`, Link timing budget, printed
   by `flow/lvds_budget.py` at 0380ebe) derives this reach as the one that
   gives both sides the same margin. An untrimmed data lane keeps 0.343 ns on
   the unseen edge and 0.320 ns on the found edge, and every other receive and
   transmit margin is positive. The RTL has used this reach since 0380ebe;
   release 1.0 reached half a UI (54 steps), which would leave -0.137 ns on
   the unseen edge with the DELAYF step 20% long. The reach follows the converter, board and receiver figures,
   which are assumed because the requirements give none, so it must be set
   again with the board's. The ECP5 input and output windows were read as the
   High-Speed I/O technical note quotes the data sheet, not from the data
   sheet's own table. The testbench has no jitter and no setup or hold window,
   so its scenarios check the placement and not the margin.
8. **Interface budgets with assumed board figures.** The frame-sync, USB FIFO,
   SDRAM and LVDS budgets use assumed board figures (marked in
   `doc/control.rst`, `doc/capture.rst` and `doc/io.rst`), and nextpnr takes no input or output delay
   constraints, so they are checked by hand. The SDRAM DQ clock phase must be
   set again once the board is known.
9. **`CAP_ARM` during an offload cannot be produced at the pins**, because the
   bridge handles one command at a time. The scenario shows only that an arm
   queued behind an offload is served after its last byte.
10. **Bridge recovery needs the host's part.** A bridge reset or the bridge
    time-out (`BRIDGE_TIMEOUT`, 100 ms by default) leaves the bridge idle, but
    bytes of a cut command or answer can stay in the chip, so a host that lost
    track waits out the time-out and purges the chip (`doc/interface.rst`,
    Bridge recovery).
11. **Primitive behaviour from reading only.** The DELAYF DIRECTION polarity
    and its 25 ps step, the IDDRX2F ALIGNWD step, the I/O-cell registers and
    DELAYG in `sim/ecp5/` follow our reading of the vendor documentation and
    were not checked against hardware, and so do the multiplier registers of
    `sim/ecp5/MULT18X18D.v` and the block RAM model of the netlist smoke test
    (`tb/netlist_cells.v`). The LVDS input termination
    setting is accepted by nextpnr but not confirmed for the part. No
    bitstream has been loaded on hardware.
12. **Clock sweep is not phase-sensitive in simulation.** The flop models have
    no setup or hold window, so `clock_sweep` shows that no phase breaks the
    logic, not that synchronisers settle. Clock skew between domains is not in
    the crossing check, because nextpnr 0.11 takes the global clock network as
    zero delay.
13. **Crossing FIFO dwell margin.** The registered Gray decode of the crossing
    FIFOs costs a cycle of dwell after a reset: the capture FIFO needs a dwell
    of 6 edges of the 8 it has (`doc/protocols.rst`).
14. **Long runs read back part of the rank.** The whole-rank capture reads back
    81,920 words at the start, the bank boundaries and the end; a full offload
    would take about six hours of simulation (`runs/009`).
15. **A word may be lost at an SDRAM clock loss.** When the SDRAM PLL loses
    lock during a capture, the write in flight reaches the devices with its
    data cut, so the word after the last one written may hold any value
    (`doc/interface.rst`). `reset_capture` names that word in its log.
16. **The netlist smoke test adapts the netlist.** It turns the bidirectional
    TRELLIS_IO cells back into BB, which yosys does not model and Verilator
    rejects as written, and gives the USB PLL its simulation phase, because
    the netlist has no pin or clock-network delays for the board phase to
    cancel (`tb/netlist_smoke.py`).
17. **Release 2.1's misses on fresh seeds, closed.** The stream maps' reset
    copy now comes in two copies (review row G6), the transmit side takes
    copies of the timeline flags (row G7), and no route of releases 2.5 and
    2.6 missed on the route tables' write address (`runs/038`, `runs/059`,
    `runs/060`).
18. **CI time follows the load of the machine.** `flow/ci.sh` runs synthesis,
    the pin check and the pack beside lint, the unit tests and the scenarios,
    and prints the wall time of every step. A clean clone of 92d8236 with an
    empty HOME passed in 8 min 58 s (`runs/060`), one of 255c3f4 in 10 min
    43 s (`runs/059`), one of 9fc5eb7 in 13 min
    0 s (`runs/058`), and a2cb453
    took 14 min 57 s beside other jobs at a load average of 7 to 30
    (`runs/056`). Release 2.2's CI with the steps in turn took 21 min 44 s
    (`runs/049`) and 40 min 36 s at a load of up to 54. The unit test
    `rx_link` is the longest single unit test and grew with the one-lane
    checker's lane steps.
19. **Crossing check failed on seed 71 of release 2.0.** Its cause, eleven
    second flops on the core reset synchroniser spread over 36 columns, is
    gone since a77cf46 (one second flop, the copies behind it), and every seed
    that meets every clock on the release 2.1 netlist passes `make crossings`
    (`runs/038`, `runs/039`). The entry stays so that the numbers of the later
    entries keep those that the run records cite.
20. **Release 1.1 is rebuilt only from its own commit.** The eight-lane build
    with 96 taps had not been routed at the RTL after release 1.1, and since
    501aa75 it is out of the build, CI and documents. To rebuild release 1.1,
    check out 5d2d660 and run `make release`.
21. **The nine-lane tap engine misses 123 MHz out of context.** On the list
    decode of release 2.3 (f7039da), placed on the whole design's multiplier
    and history sites and the region of seed 66 of release 2.0, the engine
    routes at 82.49 and 99.38 MHz against 123 MHz (`runs/055`), missing on
    fan-outs from one list register to all 18 stream maps and on
    `early_bank`. Release 2.5 gives the map build a start copy per stream
    (row G4), and release 2.6 forms the bank decision, which feeds
    `early_bank`, over two cycles (row H1). Neither was routed out of
    context. In the whole design the core clock meets 92.16 MHz with up to
    1.58 ns to spare, short of the third that the out-of-context rule asks
    for (`runs/060`).
22. **`VERSION` does not tell release 2.1 from 2.0.** The register reads
    0x00020000 on both, because release 2.1 keeps the RTL that was routed and
    checked. The netlist digest, `b22778445253d7b1`, identifies release 2.1.
    Release 2.2 reads 0x00020200.
23. **Release 2.2 missed the condition on the committed seed, closed.** On
    the release 2.2 netlist the committed seed 71 diverged and so did 67 and
    62 (`runs/049`), because the bring-up logic took the top-left block that
    side 0 of the tap engine had on release 2.1, and side 0 came down into
    side 1's rows (`runs/050`). Release 2.3 took about half of those rows back
    with smaller link checkers and memory test (121,099 placed cells against
    126,716, side-1 block 8,514 cells against 8,983 and 8,380 on release
    2.1), and all twelve of its routes converge: the four release seeds and
    the eight fresh ones (`runs/057`). The cause is gone on this netlist.
24. **Crossing check failed on fresh seed 84 of release 2.2, closed.** On
    seed 84 of the release 2.2 netlist `data_copy` reached `taken_early` of
    device 0 in 3.060 ns against 2.800 ns and two synchroniser hops were over
    their bounds, because the router detours paths between two clocks and
    hops with a whole period of slack (`runs/046`, `runs/049`). Routes locked
    before the router cost the core clock (`runs/047`). Since db88014 the flow
    reroutes only the nets over their bound after router2, on free wires,
    with every other net unchanged, and since 6f6b7fe the pre-route script
    evicts an unrelated flop to bring a synchroniser pair together when no
    site near it is free. A pair that still stays apart is routed as it is
    and judged by the crossing check (`runs/052`). In the release 2.3 run the
    repair rerouted one net on seed 96, and every seed that meets every clock
    passes `make crossings` (`runs/057`). Seed 84 of release 2.2 was not
    routed again with eviction in place.
25. **DQ phase write window not always whole in a sweep.** The latency wrap
    of the DQ phase sweep is between steps 19 and 20, where no read window of
    the budget's board ranges lies (review row B14, fixed in 556ab0a). The
    write windows of all those boards cover 30.5 of the 32 steps, so a board
    with an early device clock and late data can still have its write hold
    edge below step -12, which a sweep shows as a pass at its first step
    (`doc/capture.rst`, Latency wrap).
26. **Capture unit misses its out-of-context SDRAM aim.** On 9cc3454, with
    the failing-line mask in place of the per-bit counts, the capture unit
    routes at 168.4, 165.9 and 165.9 MHz on its SDRAM clock against 177 MHz,
    and at 143.6, 134.2 and 138.4 MHz on the core clock against 123 MHz
    (d875af1 gave 163.3, 169.7 and 173.7 MHz, and 146.9, 140.4 and
    149.0 MHz, limited by the memory test's pattern word load). The SDRAM
    misses now run from a memory test sequence flop through the controller's
    decode, or from the controller's reset copy, with 5.00 to 5.27 ns of
    routing. On fd94b6e some ended on the capture FIFO's block RAM output,
    4.26 ns from the clock (`doc/capture.rst`). In the whole design the
    SDRAM clock met on every routed seed of `runs/045`.
27. **Dynamic phase ports from a secondary reading.** The text of the ECP5
    sysCLOCK PLL/DCS/DCC usage guide was not found. The DQ phase stepping and
    the EHXPLLL simulation model take the meaning of PHASESEL, PHASEDIR,
    PHASESTEP and PHASELOADREG and the pulse widths (PHASESTEP high at least
    5 ns, PHASELOADREG at least 10 ns) from notes of the open-source ECP5 tool
    chain, and the stepper drives 8-cycle pulses to cover either reading
    (`doc/capture.rst`, `doc/testbench.rst`). Whether CLKOS glitches during a
    step is not known, so the core steps only while the DQ bus is idle.
28. **Review rows without a test, closed.** Rows B13 and B18 of
    `doc/design_review.rst` have unit tests since c264c66: `mem_meet` runs
    `MEM_START` and the offload request in one core cycle at the capture
    unit, where the bridge cannot bring them together, and `usb_timeout`
    puts the bridge time-out in a write strobe cycle in both write modes.
    Both pass since the fix of known issue 29.
29. **A core reset did not always stop the memory test's reads, fixed.** In
    7 of 12 core resets in a read pass, `cap_sdram` went on reading after
    `test_cancel` (up to 34 READs), and a read-only test started after the
    reset counted all 600 words of a clean rank wrong (`mem_meet` on
    c264c66, review rows B13 and D3). A READ decided in the cancel cycle
    issued in the next one and loaded `read_more` again. Since 135894d that
    READ leaves `read_more` low, and `mem_meet` passes (32,587 checks).
30. **A clear could close a link window after one word, fixed.** With
    `RX_PRBS_PERIODS` above 0 and the last window done, an `RX_PRBS_CLEAR`
    in the cycle in which the checker read the word of index 0 opened the
    new window on that word while `window_full` still held the end of the
    old one, so the checker reported done with one word checked (review row
    D1), on the checker of release 2.2 as on the one-lane checker. The unit
    test `rx_lane_change` failed on it. `window_full` now clears with the
    clear and with `zero`.
31. **The committed seed of release 2.3 was chosen after its release run.**
    The first `make release` of the release 2.3 netlist (eabc009) listed
    seed 71 first, and it missed the core clock by 0.45 ns on one net. Seed
    67, which met every clock with the most core slack, became the committed
    seed, and `make release` of 96a25d2 repeated the four routes exactly
    (`runs/057`). Releases 2.4 to 2.6 kept seed 67 and the three others,
    named before their runs.
32. **Review findings left open.** Row D4 of `doc/design_review.rst`: the
    receive side's answer select takes one more LUT level with the lane
    select, on a path that missed on two seeds of earlier netlists; no route
    of releases 2.3 to 2.5 misses there. Row D5: the RTL comment above
    `fail_bits` in `cap_memtest.sv` still says one LUT where synthesis gives
    one or two levels. A comment moves the netlist digest (yosys keeps source
    lines), and releases 2.4 to 2.6 changed only the RTL of their repairs and
    closure changes, so the comment is unchanged.
33. **A register access can be performed after its `IN_RESET` answer when
    the USB clock stops across a whole core reset.** The bridge reads the
    core state and the ready level through one register each (fault F4), and
    those registers take a core reset only on a bridge clock edge. If the USB
    clock stops before a core reset and starts again after it, the first edge
    still shows the ready level from before the reset, the bridge raises the
    request, answers `IN_RESET` on the next edge, and the core, out of reset
    by then, performs the access (Murphi `reg_xing_core_short`,
    `doc/protocols.rst`). While the USB clock runs every core reset lasts over
    0.7 us, more than 40 bridge cycles, and the model passes. The outcome is
    stated in `doc/interface.rst`, Where requests meet. No testbench case
    stops the USB clock across a core reset, and the model stops at the first
    error, so what later accesses see was not explored. A core that holds its
    ready level low after a reset until the bridge has shown the reset would
    remove the case. It is not built.
34. **Release 2.5 missed the condition on the committed seed, closed.** On
    the release 2.5 netlist only seed 62 met every clock. The committed seed
    67 missed by 0.01 ns on the far history copy into a crossbar select of
    lane 8, 71 by 0.09 ns on a take copy of the forward DFT into its output
    data, and 66 by 1.50 ns on the bank decision in the cycle of `beam_valid`
    (`runs/059`). Release 2.6 changes the three structures (review rows H1 to
    H3), and seeds 67, 71 and 62 meet every clock (`runs/060`). Seed 66 misses
    by 0.33 ns on a core reset copy into the inverse DFT's input load copies,
    48 tiles (known issue 1).
35. **Crossing check has failed on fresh seeds.** On the release 2.6
    netlist every seed that meets every clock passes `make crossings` (seeds
    67, 71 and 62 and fresh seeds 80, 81, 82, 83, 84, 86 and 87), and the
    crossing repair had nothing to do on any fresh seed (`runs/060`). On
    fresh seed 75 of release 2.5, which missed the core clock, the crossing
    repair found no free route under the bound for one hop of the SDRAM
    controller's DQ idle decode (7.771 ns against 7.512 ns), and on release
    2.4 fresh seeds 69 and 70 failed the check on one hop each (`runs/058`,
    `runs/059`). The repair can only reroute, so a hop whose ends the placer
    put far apart stays over its bound.
36. **The reset copy check names no copy inside the core.** The testbench
    checks the release edge of 43 core reset copy names, at the copy tree and
    at each unit's port. A register stage added inside `korat_core`, between
    its `rst_n[6]` port and the tap engine's `map_rst_n[1]`, passes
    `latency_min` (`doc/testbench.rst`, Planted faults in register copies).
    The copies inside the units are not named.
