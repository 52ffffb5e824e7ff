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

## Release 2.4: five repairs

Release 2.4 is declared on **9fc5eb7**: release 2.3 with five faults repaired,
`VERSION` 0x00020400, netlist digest `907c5a94b8fe7ab1`, which every clean
clone's `make synth` reproduced. The committed seed is 67, as on release 2.3.
To rebuild it, check out 9fc5eb7 and run `make release`. The RTL is that of
7639f41, and later commits change documents, run records and a flow option
that was set back.

| Fault | Repair | Test, failing on release 2.3 |
|---|---|---|
| A core reset with an unarmed list in the shadow bank wrote entry 0 of the partial sums, and port 0 stayed wrong until reconfiguration | no write reaches entry 0 of the update RAM or the readout copies; the output words of indices -8 to -1 after a timeline start are free (specification, List load, arm and swap) | `restart_unarmed_list` (CI), `restart_unarmed_list_flops` (release) |
| `led` kept its last value while the board was held in reset | the four light stages clear on a core reset copy | `led_reset_pin` (CI), and a light check in every scenario |
| After an SDRAM PLL unlock the open row stayed open past tRAS(max) | after the first initialisation since configuration, PRECHARGE ALL 16 cycles after the SDRAM reset | `ref_stop_capture` (CI); the device model keeps its rows through a clock stop and checks tRAS(max) |
| A core reset could split one decision of the register crossing and leave it waiting for ever | each synchroniser of the core state feeds one register on the bridge clock, which every decision reads | the foreign clear rule of the crossing check (`make crossings-packed`, CI), Murphi `reg_xing_plant3` |
| The offload answer fields were cleared by a core reset while the bridge took them | no reset on the fields, and `ASK` reads one registered view of the core | the foreign clear rule |

The rows are F1 to F5 of `doc/design_review.rst`. The device is 66% full in
logic cells and 75% in flip-flops (22,361 LUT4, 7,669 CCU2C and 63,514
flip-flops in synthesis, against 22,219, 7,665 and 63,504 on release 2.3).

| Release condition | Result | Run |
|---|---|---|
| Every clock met, hold too, on the committed seed and on at least one of three others, all four reported | not met: seed 67 (committed) meets every clock with no hold violation, core 104.2 MHz (+1.26 ns), SDRAM 164.4 MHz (+1.43 ns); seeds 66, 71 and 62 miss the core clock by 0.03, 1.32 and 1.28 ns, each on one register far from its loads (known issue 34); all four converge | `runs/058` |
| Fresh seeds: at least four of eight meet every clock | met: 8 of 8 (60, 61, 63, 64, 65, 68, 69, 70), core slack +0.02 to +1.11 ns, six of them at the 0.5 ns aim; 60, 61, 63 and 64 had been routed once before on this netlist | `runs/058` |
| Every seed that meets every clock passes `make crossings` | not met: seed 67 and fresh seeds 60, 61, 63, 64, 65 and 68 pass; on 69 and 70 one hop each stays over its bound after the crossing repair (known issue 35) | `runs/058` |
| No allow-fail or allow-unconstrained option | none: `make release` runs `flow/pnr.sh` in release mode | `runs/058` |
| Bitstream packs | every seed packed by ecppack (4 release, 8 fresh) | `runs/058` |
| Every port has its pin and I/O standard | 150 ports on the release netlist, `make pins-check` passes | `runs/058` |
| Each external interface has a timing budget, assumed figures marked | unchanged since release 2.2; `flow/lvds_budget.py` 14 margins, none negative; board figures assumed (known issues 6, 7 and 8) | `runs/030`, `runs/049` |
| Testbench covers 90% of the RTL's lines | 97.21% (3,246 of 3,339 lines) over every scenario but the full-length ones, all passing | `runs/058` |
| Smoke test on the synthesised netlist | `latency_min` passes on `907c5a94b8fe7ab1`, 10,782 checks | `runs/058` |
| Short four-state run, no unknown control output after reset | 159,288 pin changes, none unknown; a planted unknown on `sd_cke` is caught | `runs/058` |
| Self-checking top-level testbench against the model | 54 release scenarios pass, latency 154 core cycles in every one | `runs/058` |
| Full-length runs at the stated rates, 104 taps | all three pass: capture of 12 streams of 1,864,134 samples, 8,388,603 words, status 0x44, FIFO peak 12 of 2,048, read back exact (139,469,713 checks, 3,801 s); `long_lists_104` 1,992,671 checks; `long_relock_104` live again 168.0 to 185.4 us after the clock returns against 1 ms, 4,092,911 checks | `runs/058` |
| Out of context, nine-lane tap engine against 123 MHz | not met, not run again: 82.49 and 99.38 MHz on two seeds of f7039da (known issue 21) | `runs/055` |
| Murphi models of the protocols | 36 variants, each with its expected result, the two new register crossing variants among them (`reg_xing_plant3`, `reg_xing_core_short`), 20 min 15 s | `runs/058` |
| CI on a clean clone | `bash .ci/run` with an empty HOME passes on a clean clone of 9fc5eb7 in 13 min 0 s, in two lanes: synthesis 392 s, pin check 2, pack 18, synchroniser check of the packed netlist 6, planted faults 201, model tests 157 in one, lint 8, unit tests 420 (17 suites), CI scenarios 321 (20) in the other (`runs/058`); 10 min 54 s on 2517fcd on a quiet machine (`runs/057`) | `runs/058` |

* The route of a placement repeats exactly only when nextpnr writes to the
  same folder. `make release` of 7639f41 and of 54c7435, one on two router
  threads and one on one, gave the same routes on every seed, and routes of
  the same placements into other folders did not (`runs/058`, `doc/flow.rst`).
* The Murphi model of the register crossing now lets a core reset land on a
  bridge edge. It shows the split decision of the old structure, and one case
  of the new one: an access while the USB clock stops across a whole core
  reset can be performed after its `IN_RESET` answer (known issue 33,
  `doc/interface.rst`, Where requests meet).
* Specification and notes: the start state, the free output words of indices
  -8 to -1, the cut frame word at the timeline jump, the trim values after
  configuration, `TAP_W` read-back, the `CAP_COUNT` refusal against
  `CAP_LENGTH`, the status after a joint core and SDRAM reset, the lights in
  reset and with the timeline stopped, and the divider phase check and DQ
  phase steps as the `sim/ecp5` models give them.

## Release 2.3

Release 2.3 was declared on 96a25d2 (netlist `f6359b19a5aa7d47`, `VERSION`
0x00020300): seeds 67 (committed), 66 and 62 met every clock and 5 of 8 fresh
seeds did, and every met seed passed `make crossings` (`runs/057`). It had
the five faults that release 2.4 repairs. To rebuild it, check out 96a25d2
and run `make release`.

## Release 2.2

Release 2.2 was declared on 92abcc7 (netlist `7a88dba01799734e`, `VERSION`
0x00020200) with the condition on the committed seed missed: seed 71
diverged, and seed 66 met every clock (core +1.13 ns) and passed `make
crossings` (`runs/049`). Its bench image is the bitstream of seed 66 of `make
release` on 92abcc7. It had a link checker on every receive lane and 8-bit
error counts per DQ bit, which release 2.3 replaces.

## Release 2.1: 104 taps that close on most seeds

Release 2.1 was declared on **0082af9**: the nine-lane image with 104 taps,
netlist digest `b22778445253d7b1` (RTL of 7888480), which every clean clone's
`make synth` reproduced. The committed seed is 71 since 36de873. To rebuild it,
check out 0082af9 and run `make release`.

The misses of release 2.0's routes were a congested crossbar pile on side 0
and then single control nets that crossed the die (`runs/038`). Each history
read port now has two output registers, one for lanes 0 to 3 and one for
lanes 4 to 8 (c33e3f8), so each side's crossbars form two piles. The stream
map route tables take their read address from copies beside them, the swap
decode is one LUT of a guard flag, the output buffer has its own write address
register, and the stream maps and the lanes' read control have core reset
copies of their own (79e8a1b, 1cf5697, 7888480). The core reset synchroniser
has one second flop with the thirteen copies behind it (a77cf46). Every change
of the tap engine was reviewed before it was built (`doc/design_review.rst`,
rows H1 to H3, L1 to L3, A1 to A7 and G1 to G6).

| Release condition | Result | Run |
|---|---|---|
| Every clock met, hold too, on the committed seed and on at least one of three others, all four reported | met: seeds 71 (committed), 67 and 62 meet every clock with no hold violation, core 108.66, 96.2 and 100.2 MHz (+1.65, +0.46 and +0.87 ns), SDRAM 171.7, 174.7 and 176.5 MHz; seed 66 misses the core clock by 0.36 ns (known issue 17) | `runs/039` |
| Fresh seeds: at least four of eight, chosen before the run and never routed on the netlist, meet every clock | met: 5 of 8 (seeds 82, 83, 84, 85 and 88), core slack +0.13, +1.11, +0.20, +1.15 and +0.81 ns, three of them at the 0.5 ns aim; all eight converge; 81, 86 and 87 miss the core clock by 0.04, 0.60 and 0.31 ns | `runs/038` |
| Every seed that meets every clock passes `make crossings` | met: seeds 71, 67, 62 and the five fresh seeds pass; the core reset synchroniser takes 0.705 to 1.128 ns from first to second flop against 2.713 ns | `runs/038`, `runs/039` |
| No allow-fail or allow-unconstrained option | none: `make release` runs `flow/pnr.sh` in release mode | `runs/039` |
| Bitstream packs | every routed seed packed by ecppack (4 release, 8 fresh) | `runs/038`, `runs/039` |
| Every port has its pin and I/O standard | 150 ports on the release netlist, `make pins-check` passes | `runs/039` |
| Each external interface has a timing budget, assumed figures marked | unchanged since release 1.1; `flow/lvds_budget.py` 14 margins, none negative; board figures assumed (known issue 8) | `runs/039` |
| Testbench covers 90% of the RTL's lines | 96.02% (2,509 of 2,613 lines) over every scenario but the full-length ones, all passing | `runs/039` |
| Smoke test on the synthesised netlist | `latency_min` passes on `b22778445253d7b1`, 10,759 checks | `runs/039` |
| Short four-state run, no unknown control output after reset | 159,288 pin changes, none unknown; a planted unknown is caught | `runs/039` |
| Self-checking top-level testbench against the model | 37 release scenarios and 14 CI scenarios pass, latency 154 core cycles after every reset and relock, 40 core reset copy names released on one edge; the first run on efc5178 failed `clock_stop_long` on a reset epoch with nothing to check, which 0082af9 reports as not measured | `runs/039` |
| Full-length runs at the stated rates, 104 taps | all three pass: capture of 12 streams of 1,864,134 samples (121.4 ms), 8,388,603 words, status 0x44, FIFO peak 12 of 2,048, 81,920 words read back exact (139,451,430 checks, 2,941 s); `long_lists_104` 1,991,644 checks; `long_relock_104` live again 168.0 to 185.4 us after the clock returns against 1 ms, 4,090,860 checks; latency 154 core cycles in all three (efc5178) | `runs/039` |
| Out of context, nine-lane tap engine against 123 MHz | not met: routed at 79.59, 101.76 and 86.36 MHz on three routes of 1cf5697, placed on the whole design's sites and region, its list control decode missing on every route (known issue 21) | `runs/040` |
| Murphi models of the protocols | not run again: no modelled protocol changed since release 1.1 (23 variants) | `runs/030` |
| CI on a clean clone | `bash .ci/run` with an empty HOME passes on a clean clone of 0082af9 in about 23 minutes beside the release checks: packages 3 s, lint 8, model tests 143, unit tests 112, synthesis 355, pin check 2, pack 14, CI scenarios 383, planted faults 359 (1,379 s of steps) | `runs/039` |

## Release 2.0

Release 2.0 was declared on 2b9a8d3 (netlist `170983d2e1ad007b`, committed
seed 66): the first nine-lane image with 104 taps, with the read crossbar in
two groups of eight beams, each history replica in one EBR row and a pre-route
move of the crossbar group registers (`runs/034` to `runs/036`). Two of its
eight seeds converged and met every clock (core +0.26 and +0.64 ns), one of
them failed the crossing check on the core reset synchroniser, and a seed
drawn without a sweep converged about one time in eight. To rebuild it, check
out 2b9a8d3 and run `make release`.

## Release 1.1

Release 1.1 is declared on **5d2d660**: the eight-lane image with 96 taps,
RTL of dc685ab, netlist digest `270e228095b031d6`. Every release check below
ran on that commit from clean clones (`runs/030`, `runs/031`). To rebuild it,
check out 5d2d660 and run `make release`; the present default build is the
nine-lane image of release 2.3.

| Release condition | Result on 5d2d660 | Run |
|---|---|---|
| Every clock met, hold too, on the committed seed and on at least one of three others, all four reported | met: seeds 61 (committed) and 62 meet every clock with no hold violation, core 94.4 and 95.4 MHz, SDRAM 163.5 and 153.4 MHz; seeds 63 and 64 miss the core clock by 0.05 and 0.42 ns (known issue 1) | `runs/030` |
| No allow-fail or allow-unconstrained option | none: `make release` runs `flow/pnr.sh` in release mode | `runs/030` |
| Bitstream packs | all four seeds packed by ecppack | `runs/030` |
| Every port has its pin and I/O standard | 150 ports, `make pins-check` passes | `runs/030` |
| Every clock crossing listed, synchronised and bounded in the routed delays | `make crossings` passes on seeds 61 and 62 | `runs/030` |
| Each external interface has a timing budget, assumed figures marked | frame sync, USB FIFO and SDRAM in `doc/control.rst` and `doc/capture.rst`; LVDS by `flow/lvds_budget.py`, 14 margins, none negative; board figures assumed (known issue 8) | `runs/030` |
| Testbench covers 90% of the RTL's lines | 96.18% (2,445 of 2,542 lines) | `runs/030` |
| Smoke test on the synthesised netlist | `latency_min` passes, 10,757 checks | `runs/030` |
| Short four-state run, no unknown control output after reset | 159,295 pin changes, none unknown; a planted unknown is caught | `runs/030` |
| Self-checking top-level testbench against the model | 27 release scenarios and 14 CI scenarios pass, latency 154 core cycles in every one | `runs/030` |
| Full-length runs at the stated rates | capture of 121.4 ms filling the rank, no overflow; sixteen ports through 96-tap lists with swaps and relocks; relock 168.0 to 185.4 us against 1 ms | `runs/031` |
| Murphi models of the protocols | 23 variants as expected | `runs/030` |
| CI on a clean clone | `bash .ci/run` with an empty HOME passes in 24 min 39 s on a loaded machine, step times printed | `runs/030` |

## Release 1.0

Release 1.0 was declared on the RTL of c1fbdca with the core and SDRAM clocks
missed after three attempts each, only one of four release seeds routed, and
three synchronisers outside the crossing rule. Release 1.1 replaces it.

## Status

Figures name the commit or run they come from. Runs outside CI are recorded in
`runs/`. Rows of the nine-lane build name their commit, and the eight-lane
figures of release 1.1 name 5d2d660 or are in its table above.

| Item | Target | Result | Commit |
|---|---|---|---|
| Model, flow and crossing tests | pass | 407 passed in CI (`runs/058`) | 9fc5eb7 |
| Unit tests (`tests/unit`, 17 suites) | pass | all 17 pass in CI, among them `rx_link` 2,598 checks, `rx_lane_change`, `list`, `mem_meet` 32,407 checks and `usb_timeout`, each with its planted faults caught (`runs/058`, `doc/testbench.rst`) | 9fc5eb7 |
| Tap engine unit test, 13 cases at 9 lanes, each again with the update lines in flip-flops | pass | 26 runs pass, latency 6 periods; the flipped expected bit of `ramp_9` is caught; `registers_9` commits an invalid entry over a free position and stops on a planted count step; `arm_guard` fails on a swap guard one cycle longer or shorter and on a guard flag that the core reset leaves set; `reset_build_9` resets the core in every cycle of a map build and of a commit and stops on route table address copies left unreset or loaded late; on c78dfe8 `tap_limit_9` refused arms of 105 and 108 entries and failed on the tap list of 553999b | 4eff833 |
| Memory test where requests meet (unit `mem_meet`, review row B13) | pass | passes since 135894d, 32,587 checks: `MEM_START` and the offload request in one core cycle and up to eight apart, SDRAM resets, core resets in read and write passes, a bridge reset; three planted faults caught; failed on 617c17a in 7 of 12 core resets in a read pass (known issue 29) | 135894d |
| Bridge time-out in a write strobe cycle (unit `usb_timeout`, review row B18) | pass | passes, 4,814 checks, every mode, byte and outcome met; two planted faults and the release 2.1 bridge caught | 3b99af1 |
| Top-level CI scenarios | pass | 20 pass on the nine-lane build, `restart_unarmed_list`, `led_reset_pin` and `ref_stop_capture` among them, latency 154 core cycles in every one (`runs/058`) | 9fc5eb7 |
| Core reset copies and latency after every reset (testbench) | every copy released on one core edge, 154 core cycles after every reset | 40 copy names (13 copies at the tree and at the units) checked in every scenario; 14 CI and 37 release scenarios pass, 154 core cycles after every reset and relock; a copy released one edge late stops `ci_lists_9` | 0082af9 |
| Synchroniser structure before placement (`make crossings-packed`, in CI) | one second flop per synchroniser, and no flop cleared from another clock feeding more than one register | passes on the release netlist `907c5a94b8fe7ab1`, 56 flops cleared from another clock, each feeding at most one register; fails on the release 2.3 netlist on `core_run_sync`, `ready_sync` and the offload's `core_up` (`runs/058`) | 7639f41 |
| Top-level release scenarios (`make sim-release`) | pass | 54 pass, the 104-tap and bring-up scenarios among them, fifteen of them reading `VERSION` 0x00020400; latency 154 core cycles in every one (`runs/058`) | 7639f41 |
| Port-to-port latency | at most 8 us, identical on all outputs and after every reset | 1.671 us (154 core cycles, `LATENCY` 24 samples) in every scenario and full-length run at nine lanes (`runs/058`) | 7639f41 |
| Line coverage | at least 90% | 97.21% (3,246 of 3,339 lines) over every scenario but the full-length ones (`runs/058`) | 7639f41 |
| Netlist smoke test on the nine-lane netlist | pass | `latency_min` passes on the release netlist `907c5a94b8fe7ab1`, 10,782 checks (`runs/058`) | 7639f41 |
| Four-state run | no unknown output after reset | 159,288 pin changes, none unknown; a planted unknown is caught (`runs/058`) | 7639f41 |
| Full-length runs at 104 taps (`make long-runs`) | the stated rates | all three pass: capture of 12 streams of 1,864,134 samples (121.4 ms), 8,388,603 words, status 0x44, FIFO peak 12 of 2,048, words read back exact (139,469,713 checks, 3,801 s); `long_lists_104` 1,992,671 checks; `long_relock_104` live again 168.0 to 185.4 us after the clock returns against 1 ms, 4,092,911 checks; latency 154 core cycles in all three (`runs/058`) | 7639f41 |
| Planted faults | every one caught | M1, M2, M3, M6 caught; M4, M5 listed as equivalent (`make mutants` in CI) | 0082af9 |
| Murphi models (`make model`) | every variant as expected | 36 variants as expected, among them `reg_xing_plant3` (the split decision of release 2.3's crossing) and `reg_xing_core_short` (known issue 33), 20 min 15 s (`runs/058`) | 8cd2b9b |
| Synthesis, nine lanes: LUT4 + 2 x CCU2C, DPR16X4 | about 51,300 LUTs | 22,361 + 2 x 7,669 = 37,699, plus 2,496 DPR16X4, on the release netlist; release 2.3 had 22,219 + 2 x 7,665 = 37,549 (96a25d2), release 2.1 19,634 + 2 x 7,352 = 34,338 (7888480) | 7639f41 |
| Flip-flops, nine lanes | | 63,514 (synthesis, 75% placed) on the release netlist; 63,504 on release 2.3, 60,770 on release 2.1 | 7639f41 |
| Block RAM, multipliers | 128, 88 | 111 DP16KD, 96 MULT18X18D (the requirements' table counts 64 for eight tap lanes) | 7888480 |
| Fill by unit (`doc/fill.rst`) | | tables at 8 and 9 lanes of 5d2d660, and the nine-lane netlist of c78dfe8 by unit | c78dfe8 |
| PLLs | | 3 of 4 EHXPLLL (core, SDRAM, USB) | c1fbdca |
| Out of context: forward, inverse DFT | 123 MHz | 147.5, 150.8 MHz | eda17c4 |
| Out of context: tap engine, 9 lanes | 123 MHz | not met: 82.49 and 99.38 MHz on seeds 1 and 2 of f7039da, placed on the whole design's sites and the region of seed 66 of release 2.0 (`runs/055`); 79.59, 101.76 and 86.36 MHz on 1cf5697 (`runs/040`); known issue 21 | f7039da |
| Out of context: capture unit, SDRAM, core and bridge clocks | 177, 123, 80 MHz | 188.7 to 188.9, 130.0 to 135.6, 130.7 to 147.7 MHz over three routes | daec827 |
| Out of context: host bridge | 80 MHz | 115.6, 133.7, 123.8 MHz on seeds 1 to 3 | 7bac961 |
| Out of context: timeline, register decoder | 123 MHz | 291.3, 201.9 MHz | ac56264 |
| SDRAM interface budget (`doc/capture.rst`) | positive margin | read capture 0.584 ns setup, 0.726 ns hold; command 0.578 / 1.878 ns; write data 0.439 / 2.417 ns | 8e57fe8 |
| USB FIFO bus budget (`doc/control.rst`) | positive margin | input setup 2.40 ns, hold 1.07 ns; output setup 3.73 ns, hold 1.03 ns | 7bac961 |
| LVDS link budget (`flow/lvds_budget.py`) | positive margin | 14 margins, none negative, smallest 0.209 ns | `runs/030` |
| Whole-design routes, eight lanes | every clock met, hold too, on the committed seed and one of three others | met on 5d2d660: seeds 61 and 62 (`runs/030`, repeating `runs/028`) | 5d2d660 |
| Whole-design routes, nine lanes | every clock met, hold too, on the committed seed and one of three others | not met on the release netlist: seed 67 (committed) meets every clock, core +1.26 ns; seeds 66, 71 and 62 miss the core clock by 0.03, 1.32 and 1.28 ns; all four converge (`runs/058`, known issue 34) | 7639f41 |
| Fresh-seed convergence, nine lanes | at least 4 of 8 meet every clock | 8 of 8 seeds besides the release four meet every clock (60, 61, 63, 64, 65, 68, 69, 70), core +0.02 to +1.11 ns (`runs/058`); 5 of 8 on release 2.3 (`runs/057`) | 7639f41 |
| Clock crossings (`make crossings`) | every crossing listed, synchronised and bounded | passes on the committed seed 67 and on fresh seeds 60, 61, 63, 64, 65 and 68; fails on fresh seeds 69 and 70, one hop each (`runs/058`, known issue 35) | 7639f41 |
| Crossing repair after the route (`flow/crossing_repair.sh`) | hops within bound, every other net unchanged | found nothing to do on the four release seeds and on six fresh seeds, and no free route under the bound on seeds 69 and 70 (`runs/058`); in the release 2.3 run it rerouted one DQ launch net on seed 96 (`runs/057`) | 7639f41 |
| CI on a clean clone (`.ci/run`) | about 20 minutes | `bash .ci/run` with an empty HOME passes on a clean clone of 9fc5eb7 in 13 min 0 s, in two lanes: synthesis 392 s, pin check 2, pack 18, synchroniser check of the packed netlist 6, planted faults 201, model tests 157 in one, lint 8, unit tests 420 (17 suites), CI scenarios 321 (20) in the other (`runs/058`); 10 min 54 s on 2517fcd on a quiet machine (`runs/057`) | 9fc5eb7 |

## Known issues

Every missed target, unbuilt part and known weakness, with its reason.

1. **Core clock margin is below the aim on some seeds.** On the release 2.4
   netlist the nine seeds that meet every clock have 1.26 (67), 0.02 (60),
   1.11 (61), 0.74 (63), 1.04 (64), 0.72 (65), 0.24 (68), 0.93 (69) and
   0.79 ns (70) of core slack, seven of them at the 0.5 ns that we aim at
   (`runs/058`). Release 2.3 had 0.27 to 2.25 ns (`runs/057`), release 2.2
   0.16 to 1.13 ns (`runs/049`), release 2.1 0.13 to 1.65 ns (`runs/038`,
   `runs/039`) and release 1.1 0.26 to 1.30 ns (`runs/030`). Every miss
   since release 1.0 has been one register's net across a large part of the
   die, fixed one at a time by copies and registers near the loads
   (`runs/005` to `runs/028`, `runs/035`, `runs/038`). The nets left on the
   release 2.4 netlist are in known issue 34.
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
17. **Three of eight fresh seeds and one release seed miss the core
    clock.** On the release 2.1 netlist seeds 81, 86 and 87 miss by 0.04, 0.60
    and 0.31 ns (`runs/038`, attempt 3) and seed 66, the committed seed of
    release 2.0, by 0.36 ns (`runs/039`). Each miss is one net across the die:
    the central `{shadow, slot}` write address of the stream map route tables,
    with `active` pulled west by the stream maps (86 and 87), the timeline's
    `tl_sample_start` at the receive read index (81), and the stream maps'
    reset copy placed at the tap engine's east end, 10.52 ns from the farthest
    map (66). The route tables can take their write address from the copies
    that already form their read address, and the timeline flags can have
    copies by the receive and transmit sides; neither is in the release. The
    three attempts of `runs/038` took the fresh-seed count from two of eight
    (release 2.0's netlist) to none (attempt 1, taken out), two (attempt 2)
    and five (attempt 3). The two `make release` runs of the netlist gave the
    same figures on every seed, but router2 with two threads has not always
    repeated a route on one placement (`runs/038`).
18. **CI time follows the load of the machine.** `flow/ci.sh` runs synthesis,
    the pin check and the pack beside lint, the unit tests and the scenarios,
    and prints the wall time of every step. A clean clone of 9fc5eb7 with an
    empty HOME passed in 13 min 0 s (`runs/058`), one of 2517fcd in 10 min 54 s
    on a quiet machine (`runs/057`), and a2cb453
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
21. **The nine-lane tap engine misses 123 MHz out of context.** Placed on
    the whole design's multiplier and history sites, with the list image RAMs
    and eleven rectangles measured on seed 66 of release 2.0, the tap engine of
    1cf5697 routes at 79.59 MHz (seed 1, pass 123), 101.76 MHz (the same
    placement routed again, pass 60) and 86.36 MHz (seed 2, pass 102) against
    123 MHz (`runs/040`). The list control's decode into `valid_bank`,
    `valid_group` and `clash_q` misses on every route by 1.70 to 3.45 ns, and
    on the routes with a long tail the crossbar selects of side 0's far pile
    and the gain update RAMs add detours of up to 4.43 ns. Regions measured on
    seed 82 of 46dd5fb, as rectangles or as a slice map, did not converge. In
    the whole design the core clock meets 92.16 MHz with 0.13 to 1.65 ns to
    spare, short of the third that the out-of-context rule asks for.
    On the list decode of release 2.3 (f7039da) the engine routes at 82.49
    and 99.38 MHz (`runs/055`). The old decodes are gone from the reports,
    and the misses moved to fan-outs from one list register to all 18 stream
    maps (`arm_start` into the map build copies, the route table read into
    `peer_clash`) and to `early_bank`, each of which needs a copy per stream
    or a cycle. In the whole design the core clock meets with 0.27 to
    2.25 ns to spare on release 2.3 (`runs/057`) and 0.02 to 1.26 ns on
    release 2.4 (`runs/058`). The engine was not routed out of context on
    release 2.4, whose only change in it is the write enable gate of the
    partial sums.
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
    (`runs/057`). Release 2.4 kept seed 67 and the three others, named before
    its runs (known issue 34).
32. **Review findings left open.** Row D4 of `doc/design_review.rst`: the
    receive side's answer select takes one more LUT level with the lane
    select, on a path that missed on two seeds of earlier netlists; no route
    of release 2.3 misses there. Row D5: the RTL comment above `fail_bits`
    in `cap_memtest.sv` still says one LUT where synthesis gives one or two
    levels. A comment moves the netlist digest (yosys keeps source lines),
    and release 2.4 changed only the RTL of its five repairs, so the comment
    is unchanged there too.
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
34. **Release 2.4 misses the condition on the three other seeds.** The
    committed seed 67 meets every clock (core +1.26 ns), and seeds 66, 71 and
    62 miss the core clock by 0.03, 1.32 and 1.28 ns (`runs/058`). Seeds 66
    and 71 miss on `collect_last` of the tap engine, which loads the 576 bits
    of `dsum_data` and the 32 bits of `dsum_index`, with the index registers
    112 tiles away beside the inverse DFT's own index registers, and seed 62 on a history bank register
    into a read port RAM. The same placements routed into other folders met
    on 66 and 62 (known issue 2), and all eight fresh seeds meet every clock.
    Taking the index without the enable would remove the first hop. It
    changes the netlist and is not in the release. The bench image is the
    bitstream of seed 67 of `make release`.
35. **Crossing check fails on fresh seeds 69 and 70.** On seed 69 the
    memory test length reaches the SDRAM controller's precharge decode in
    7.758 ns against 7.512 ns (`memory_fields`), and on seed 70 the DQ pad of
    device 3, bit 7, reaches its capture flop in 3.401 ns against 2.800 ns
    (`sdram_dq_read`). The crossing repair found no free route under the
    bound on either (`runs/058`). Seed 67 and the six other fresh seeds
    pass.
