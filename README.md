# korat-mce

korat-mce is the FPGA image of a 16-port beam-domain MIMO channel emulator on one
Lattice ECP5 LFE5U-85F (speed grade 8, CABGA756). Sixteen LVDS input ports are
turned into sixteen beams by a 16-point DFT, up to 96 delayed taps with linearly
interpolated complex gains connect source beams to destination beams, and an
inverse DFT returns the destination beams to sixteen LVDS output ports. The core
runs at 92.16 MHz, six cycles per sample at 15.36 MS/s. A USB FIFO bridge gives
the host its registers, and four SDR SDRAMs hold trace captures.

## Layout

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the design, `korat_top` at the top |
| `sim/ecp5/` | behavioural models of the ECP5 primitives, simulation only |
| `model/korat_model/` | bit-exact Python model, list compiler and scenario builder |
| `model/protocols/` | Murphi models of the register crossing and the crossing FIFO reset |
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
synthesises and packs the whole design, runs the short top-level scenarios and
checks that planted faults are caught. Full-size runs and release checks are
outside CI:

    make release          # synthesis, place and route on four seeds, bitstreams, one report
    make pnr SEED=61      # one seed
    make crossings        # clock crossings of a routed run against doc/clocks.rst
    make ooc              # each core unit alone at 123 MHz
    make sim-release      # every top-level scenario but the long ones
    make long-runs        # full-length top-level runs, about 45 minutes on three cores
    make coverage         # RTL line coverage over every scenario, at least 90%
    make netlist-smoke    # one scenario on the synthesised netlist
    make four-state       # no X or Z on an output pin after reset, in Icarus
    make model            # Murphi models, about 18 minutes
    make synth9 pack9     # the nine-lane option (104 taps) into build/synth9

## Release 1.0

Release 1.0 is declared on the RTL of c1fbdca with two clocks not met and
three synchronisers outside the crossing check's placement rule. The core
clock and the SDRAM clock each missed their target after three different
attempts, listed in known issue 1 with their best figures and causes.
Only one of the four release seeds routed, and it is not the committed seed
(known issue 2). Every other release check has run on that RTL, or on the
commit named in its row, which changed no RTL since.

The RTL has changed since the release, to close the clocks. On the present
RTL (dc685ab, whose netlist is the one of 735c602) every clock is met with no
hold violation on the committed seed 61 and on seed 62, and the crossing check
passes on both (`runs/028`). The table below gives each release check with
the commit or run of its latest result; checks that have not run again on the
present RTL keep their earlier commit.

| Release condition | Result | Commit or run |
|---|---|---|
| Every clock met, hold too, on the committed seed and one of three others | met: seeds 61 (committed) and 62 meet every clock with no hold violation, core 94.42 and 95.42 MHz, SDRAM 163.5 and 153.4 MHz; seeds 63 and 64 miss the core clock by 0.05 and 0.42 ns (known issue 1). At the release (c1fbdca) it was not met | `runs/028`, 735c602 |
| No allow-fail or allow-unconstrained option | none in the release flow | `flow/pnr.sh`, c1fbdca |
| Bitstream packs | all eight seeds of `runs/028` packed by ecppack | `runs/028`, 735c602 |
| Every port has its pin and I/O standard | 150 ports, `make pins-check` passes | c1fbdca |
| Every crossing listed, synchronised and bounded in routed delays | passes on seeds 61, 62 and 68; fails on seed 67 on one SDRAM write data bit, 4.377 ns against 4.100 ns (known issue 3) | `runs/028`, 735c602 |
| Each external interface has a timing budget, assumed figures marked | frame sync, SDRAM and USB FIFO with positive margin; the LVDS lanes had no static budget at the release, and the budget added since misses one receive case on the release RTL and has positive margin on every case with the lone-edge reach of 0380ebe (known issue 7) | `doc/control.rst`, `doc/capture.rst`, `doc/io.rst` at 0380ebe |
| Line coverage at least 90% | 96.3% (2,250 of 2,337 lines) over 24 scenarios | 3749202 |
| Netlist smoke test | `latency_min` passes on the synthesised netlist, 10,757 checks | dc685ab |
| Four-state run, no unknown control output after reset | no unknown value in 159,295 pin changes, a planted X is caught | dc685ab |
| Full-length runs at the stated rates | capture of 121.4 ms filling the rank, 96-tap lists with swaps and relocks, relock 168.0 to 186.5 us | `runs/009` to `runs/011`, RTL of c1fbdca |
| Self-checking top-level testbench against the model | 14 CI scenarios and 27 release scenarios pass | dc685ab |

## Status

Figures name the commit or run they come from. Runs outside CI are recorded in
`runs/`.

| Item | Target | Result | Commit |
|---|---|---|---|
| Model, flow and crossing tests | pass | 274 model, flow and crossing tests passed, the route watch, route demand, reset inverter fold and placement reuse tests among them | ab7a2db |
| DFT unit test, forward and inverse against the model | pass | 3,996 vectors, 0 failed, latency 15 and 16 cycles; the group load copy check and the index and output enable copy check each seen to fire on a planted fault | ab7a2db |
| Tap engine unit test, 9 cases at 8 lanes and 8 at 9 lanes | pass | all pass, latency 6 periods; the list's register, map step and valid read checks each seen to fire on a planted fault, and a history write two cycles later than the RTL's caught | 578b696 |
| MULT18X18D model unit test, registered and unregistered | pass | 2,071 checks, 0 failed | 11518c6 |
| SDRAM controller unit test | write rate at least 70% | 98.35%, refresh every 2,000 cycles | dded9d1 |
| Register bus unit test, decoder and four slices | pass | 25 checks, an answer after 16 cycles taken and after 17 timed out, a stub one cycle late caught | 2a6d4f0 |
| CI on a clean clone (`.ci/run`) | about 20 minutes | `bash .ci/run` on a clean clone with an empty HOME passes in 18 min 17 s with the packages already installed; the CI run of a404dd5 took 32 min 54 s on a new machine (known issue 18) | 27243da |
| Top-level CI scenarios | pass | 14 pass, `ci_lists_9` at nine lanes with 104-tap lists among them; `long_capture` was stopped by a 40-minute harness limit at 8280332, not run to its end | 735c602 |
| Top-level release scenarios (`make sim-release`) | pass | 27 pass; the receive request copy check was seen to fire on a planted fault in `clock_sweep` at 578b696 | dc685ab |
| Port-to-port latency | at most 8 us, identical on all outputs and after every reset | 1.671 us (154 core cycles, `LATENCY` 24 samples), same in every scenario | c1fbdca |
| Lost-clock return, ten stops of 6.5 us to 10 ms (`runs/011`) | within 1 ms | 168.0 to 186.5 us to sample-exact data | b139500 (RTL of c1fbdca) |
| Capture of 12 streams filling the rank (`runs/009`) | 121 ms at 4.42 Gb/s, no overflow | 121.4 ms, 8,388,603 words accepted, overflow clear, capture FIFO peak 12 of 2,048 words, 81,920 words read back exact | 3a59ad0 (RTL of c1fbdca) |
| Sixteen ports through 96-tap lists, 7 swaps, 5 relocks (`runs/010`) | sample-exact | 131,072 samples exact on every port | b139500 (RTL of c1fbdca) |
| Planted faults | every one caught | M1, M2, M3, M6 caught; M4, M5 listed as equivalent | d3b9ac0 |
| Murphi models (`make model`) | every variant as expected | 23 variants as expected, about 18 minutes, FIFO model of cap_xfifo at 6866bc4 | 6465bc5 |
| Synthesis, LUT4 + 2 x CCU2C | about 51,300 | 20,266 + 2 x 6,804 = 33,874, plus 2,058 DPR16X4, after 90 reset inverters are folded | 5d2eb69 |
| Flip-flops | | 59,480 (synthesis) | 5d2eb69 |
| Block RAM | 128 | 111 DP16KD | 5d2eb69 |
| Multipliers | 88 | 88 MULT18X18D | 5d2eb69 |
| PLLs | | 3 of 4 EHXPLLL (core, SDRAM, USB) | c1fbdca |
| Out of context: forward, inverse DFT | 123 MHz | 147.5, 150.8 MHz | eda17c4 |
| Out of context: tap engine, 8 lanes | 123 MHz | 109.8 MHz with the tap floorplan of the whole design; without it the route does not converge (98.4 to 106.3 MHz over three seeds at c1fbdca); not met | 4b7c336 |
| Out of context: capture unit, SDRAM, core and bridge clocks | 177, 123, 80 MHz | 188.7 to 188.9, 130.0 to 135.6, 130.7 to 147.7 MHz over three routes | daec827 |
| Out of context: host bridge | 80 MHz | 115.6, 133.7, 123.8 MHz on seeds 1 to 3 | 7bac961 |
| Out of context: timeline, register decoder | 123 MHz | 291.3, 201.9 MHz | ac56264 |
| SDRAM interface budget (`doc/capture.rst`) | positive margin | read capture 0.584 ns setup, 0.726 ns hold; command 0.578 / 1.878 ns; write data 0.439 / 2.417 ns | 8e57fe8 |
| USB FIFO bus budget (`doc/control.rst`) | positive margin | input setup 2.40 ns, hold 1.07 ns; output setup 3.73 ns, hold 1.03 ns | 7bac961 |
| LVDS link budget (`doc/io.rst`, `flow/lvds_budget.py`) | positive margin | transmit setup and hold 0.616 ns; receive on an untrimmed data lane 0.561 ns with both eye edges found and 0.320 ns with one edge found, `EDGE_REACH` 38 steps | 0380ebe |
| Whole-design routes (`runs/021` to `runs/028`) | every clock met, hold too, on the committed seed and one of three others | met on 735c602: all eight routes converged and seeds 61 (committed), 62, 67 and 68 meet every clock with no hold violation (core 94.42 to 104.70 MHz); 63 to 66 miss the core clock by 0.05 to 0.97 ns. Before it: seeds 63 and 67 of the history floorplan netlist (`runs/026`, eight of eight converged) and seed 62 of ab7a2db (`runs/027`) met every clock, the committed seed did not | `runs/028`, 735c602 |
| Netlist smoke test on the synthesised netlist with the reset inverters folded | pass | `latency_min`, 10,757 checks, 448 s | dc685ab |
| Clock crossings on the routes that meet every clock (`make crossings`) | every crossing listed, synchronised and bounded | passes on seeds 61, 62 and 68 of 735c602, fails on seed 67 on one SDRAM write data bit (known issue 3); passed on seed 63 of `runs/026` and seed 62 of `runs/027` | `runs/026` to `runs/028` |
| Nine lanes, 104 taps, whole design (`runs/019`) | fits and routes | packs to 75% of the flip-flops, 62% of the LUTs and 96 MULT18X18D, seed 61 placed, its route stopped at 9,635 overused wires | a791653 |

## Known issues

Every missed target, unbuilt part and known weakness, with its reason.

1. **Core clock margin is thin: half of the seeds miss it.** On 735c602
   (`runs/028`) the committed seed 61 and seed 62 meet every clock with no
   hold violation, which is the release condition, and so do seeds 67 and 68;
   seeds 63 to 66 miss the core clock by 0.05 to 0.97 ns (84.58 to
   91.72 MHz), each on one net across a large part of the die: a reset copy
   whose loads run from the transmit side to the register decoder, two tap
   list control nets, and a history read address whose three block RAMs the
   floorplan splits between EBR rows 46 and 82. The met seeds have 0.26 to
   1.30 ns of slack. Keeping each history read port in one row
   (`HISTORY_WHOLE_PORTS=1`, `runs/029`) met every clock on five of eight
   seeds but missed on the committed seed, on the receive side's reset copy,
   whose last stage still serves loads from the left edge to the middle, so
   it stays off; a reset copy for each receive group is the next step. The core clock got there in these steps, each on its own
   cause:
   * Path by path on the old engine (`runs/005`): 57.1 to 66.0 MHz.
   * A chain accumulation, pipelined DFTs and a floorplan (`runs/007`,
     `runs/008`): 69.1 MHz, limited by single registers that fan out to every
     history port.
   * Fan-out trees in the tap engine (`runs/012`): 69.0 MHz, limited by the
     register bus.
   * Register slices at every unit (`runs/013`), the tap products in the
     MULT18X18D registers, control-path fixes and registered map, bin and
     history writes: 97.29 MHz on one seed (`runs/021`).
   * The reset inverters folded into LSRMUX (00a1b87): 99.74 MHz on one
     seed (`runs/022`).
   * The history out of the top corner of the die (`runs/026`), which made
     every route converge, and then one net at a time: the capture delay RAM
     registered, kept enable copies in the DFT, core reset copies two flops
     deep, the SDRAM controller's reset copy fixed in the middle of the top
     edge (`runs/027`), and a read index byte per receive group and select
     registers per side of the capture rows (`runs/028`).
2. **Route convergence varies with the netlist.** With the history kept out
   of EBR row 22 below the command and USB pins, eight of eight routes
   converged on the netlist of `runs/026` against none of four with the old
   floorplan on the same netlist, four of eight on ab7a2db (`runs/027`, the
   route watch stopped three of the others at 14 to 100 overused wires) and
   eight of eight on 735c602 (`runs/028`). Before the change, one or two of
   eight converged per netlist (`runs/021` to `runs/025`), with the overuse in
   the corner below the command and USB pins (x 44 to 68, y 8 to 36), where
   the capture unit and the bridge mixed with the tap lane logic. In router2 an
   arc near the longest path of its clock pair pays 5% of the congestion cost
   (`runs/020`), which fits routes that stall where the slow and crossing
   paths of the capture unit and bridge sit. Earlier attempts: router2's other
   congestion weights (`runs/020`), a tap engine placement region that left
   HeAP's refinement at its first iteration (`runs/023`), a 16-tile route box
   (`runs/023`) and locked synchroniser routes (`runs/021`). The HeAP density
   setting has no effect on this design (`runs/015`), and the flow turns off
   HeAP's per-cell attempt limit, because nextpnr 0.11 computes it with a
   32-bit overflow above 46,341 cells (`runs/008`). The route watch may stop
   routes that would still converge; its rule was drawn from routes that grew
   to thousands of overused wires.
3. **Crossing check fails on one of four seeds that meet every clock.** On
   seed 67 of 735c602 the falling-edge SDRAM write data register of device 1
   reaches the DQ output cell of bit 14 in 4.377 ns, against 4.100 ns of its
   4.695 ns window, because the write data registers are left to the placer
   (doc/floorplan.rst, SDRAM pin registers). Seeds 61, 62 and 68 pass
   (`runs/028`). `constraints/synchronisers.py` moves the flops of every
   listed synchroniser together after placement, and since ab7a2db brings a
   second flop to its first when no site by the second is free; before that,
   `offload_read_pointer` on seed 67 of `runs/026` (2.209 ns against
   1.878 ns) and `reg_request` on seed 63 of a404dd5 (3.237 ns against
   2.713 ns, `runs/025`) failed the second-flop bound.
4. **Tap engine over its LUT budget.** The engine takes about 29,600 LUT4
   equivalents out of context against 26,200 for history, lanes and
   interpolators (`doc/taps.rst`). The whole design uses 69% of the
   flip-flops after packing (`runs/016`).
5. **Hold check seen to fire only on a reported, not a physical, violation.**
   The hold parser of `flow/report_pnr.py` counts nextpnr's `Hold/min time
   violations` and fails the run on any. It was seen to fire on a probe design
   (`tests/cases/pnr_probe.sv`) whose violation nextpnr reports because it
   applies the delay of a clock derived through logic with the sign reversed
   (`doc/flow.rst`). No probe with a physically real hold violation that
   nextpnr reports was found. `korat_top` derives no clock through logic, and
   the report fails any run whose log shows a derived-clock pair.
6. **USB FIFO bus budget rests on assumed figures and halves the write rate.**
   Every bus signal meets an I/O-cell register on a PLL clock, and the budget
   has 1.03 to 3.73 ns on all four checks (`doc/control.rst`), but the PLL
   phase is set from assumed figures for the clock network and the PLL offset,
   and the zero-hold input delay that nextpnr writes has not been checked
   against the data sheet. The write strobe carries at most one byte every
   other cycle (30 MB/s), because the registered TXE# shows a refusal one
   cycle late.
7. **LVDS lone-edge reach rests on assumed figures.** At about half of the
   clock phases the frame lane sweep finds only one edge of the eye, and
   `rx_align` then puts the centre `EDGE_REACH` = 38 steps in from it. The
   budget of both link directions (`doc/io.rst`, Link timing budget, printed
   by `flow/lvds_budget.py` at 0380ebe) derives this reach as the one that
   gives both sides the same margin. An untrimmed data lane keeps 0.343 ns on
   the unseen edge and 0.320 ns on the found edge, and every other receive and
   transmit margin is positive. The release RTL (c1fbdca) still reaches half a
   UI (54 steps), which leaves -0.137 ns on the unseen edge with the DELAYF
   step 20% long. The reach follows the converter, board and receiver figures,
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
17. **104 taps on nine lanes not routed.** The nine-lane option
    (`make synth9 pack9`) packs the whole design to 63,478 flip-flops (75%)
    and 52,056 LUTs (62%), against 69% and 57% at eight lanes, with 96
    MULT18X18D and the same 111 block RAMs. The floorplan places the ninth
    lane in MULT group 11 unchanged, and `ci_lists_9` passes two full 104-tap
    lists at the top level. Its one route, on seed 61 in exploration mode,
    fell to 995 overused wires at pass 20 and rose to 9,635 by pass 38, where
    it was stopped, while the eight-lane netlist of the same commit converged
    at pass 79 on the same seed and floorplan. A router2 heatmap puts two
    thirds of the overuse in the upper middle of the die, the region of
    `runs/015`, and only 3% of the congested wire uses on nets of the ninth
    lane (`runs/019`). With the history floorplan of `runs/026`, the
    nine-lane netlist of ab7a2db packs to 64,714 flip-flops (77%) and 51,960
    LUTs (62%); its route on seed 61 in release mode fell to 5,961 overused
    wires at pass 13 and rose to 19,533 at pass 26, where it was stopped
    (`runs/028`). There is no routed clock figure at nine lanes.
    `doc/fill.rst` counts the fill by unit at both lane counts on 5d2d660:
    the tap engine holds 66% of the nine-lane flip-flops, and the note ranks
    fourteen candidate cuts, none of them in the RTL.
18. **CI took 33 minutes on a new machine.** The CI run of a404dd5 passed in
    32 min 54 s against the target of about 20 minutes, on a machine with no
    package or build cache. A run of `.ci/run` on a clean clone of 27243da on
    this machine, with the apt packages already installed, passed in
    18 min 17 s. The time has not been split by step.
