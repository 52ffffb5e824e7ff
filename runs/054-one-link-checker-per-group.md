# Run 054: one link checker per receive group

The interface of d875af1 gives each receive group one PRBS-15 checker on the data lane that
`RX_PRBS_LANE` selects, because the bring-up logic took area from the tap engine and the whole
design no longer closes (README known issue 23). 8ecc6bb makes the RTL follow it. The lane word
is selected at the entry capture, so the reference state, the compare, the sums, the error
count, the period count and the head exist once per group. The structure and the lane change
are described in `doc/io.rst`, Link checkers.

The select is `tap_select8` on each of the 24 bits, four LUT4 with two PFUMX and an L6MUX21 in
one slice pair. A plain `entry_data[lane*24 +: 24]` mapped to a LUT tree took 303 LUT4 for the
checker instead of 253. With the lane fixed at 0 the checker took 151 LUT4, so the select and
the seed table cost about 100 LUT4 of the 253.

## Cells

`rx_link_check` alone, with the synthesis of `flow/ooc.sh` (`OOC_UNITS=rx_link_check`):

| Commit | LUT4 | CCU2C | FF | PFUMX | L6MUX21 |
|---|---|---|---|---|---|
| d875af1, eight lanes | 734 | 263 | 1,133 | 0 | 0 |
| 8ecc6bb, one lane | 253 | 81 | 230 | 48 | 24 |

`make synth` of the whole design, and the receive side as `flow/fill_by_unit.py
build/synth/korat_top.json --units flow/fill_units.txt` gives it:

| Netlist | LUT4 | CCU2C | FF | PFUMX | L6MUX21 |
|---|---|---|---|---|---|
| d875af1, whole design | 23,910 | 8,352 | 65,598 | 2,000 | 1,032 |
| 8ecc6bb, whole design | 22,292 | 7,985 | 63,800 | 2,096 | 1,080 |
| d875af1, receive side | 3,940 | 996 | 5,627 | | |
| 8ecc6bb, receive side | 2,293 | 632 | 3,829 | | |

The whole netlist loses 1,618 LUT4, of which about 960 are the two checkers and most of the
rest the answer select of `rx_side`, which no longer picks one of eight error counts and heads.
`flow/placement_units.txt` credits the checkers with 1,472 LUT4, 526 CCU2C and 2,226 flip-flops
on d875af1 and 501, 162 and 450 on 8ecc6bb, but it assigns cells by net name, and its receive
side and receive group rows move by several hundred LUT4 between the two netlists, so we quote
the totals. `flow/check_copies.py` passes on both (1,468 kept registers).

## Timing out of context

`OOC_UNITS=rx_link_check OOC_SEED=1,2,3 bash flow/ooc.sh`, 123 MHz target, netlists
`583372417cd85e71` (d875af1) and `b6c6fc56a098c790` (8ecc6bb):

| Seed | d875af1 | 8ecc6bb |
|---|---|---|
| 1 | 187.9 MHz (+2.81 ns) | 201.0 MHz (+3.15 ns) |
| 2 | 176.9 MHz (+2.48 ns) | 205.0 MHz (+3.25 ns) |
| 3 | 176.7 MHz (+2.47 ns) | 198.1 MHz (+3.08 ns) |

Every run met the clock with no hold violation. The worst paths of 8ecc6bb are the word sum
(seed 1), the pointer into the port load gate (seed 2) and the word count carry (seed 3):

```
Info:   clk-to-q  0.40  0.40 Source triples_TRELLIS_FF_Q_13.Q
Info:      setup  0.00  4.98 Source word_errors_TRELLIS_FF_Q.DI
Info: Max frequency for clock 'clk': 200.96 MHz (PASS at 123.00 MHz)
```

Out of context `entry_data` is a port, so the path from the buffer RAM through the select is
not timed. We
timed it on a wrapper that was not committed: `elastic_buffer`, a read address register loaded
as in `rx_side` and the checker, with `group_clk` and `clk` both at 123 MHz, three seeds. The
worst core path is then the address register through the RAM and the select into
`check_word`, at 173.1, 149.2 and 173.0 MHz (+2.35, +1.43 and +2.35 ns). The same wrapper
around the checker of d875af1 gives 173.4 and 172.5 MHz on seeds 1 and 2, on the word sum.
Most of the new path is the route of the address register to the 50 RAM slices:

```
Info:   clk-to-q  0.40  0.40 Source address_TRELLIS_FF_Q_1.Q
Info:    routing  4.13  4.52 Net address[1] (42,5) -> (37,7)
Info:      logic  0.18  4.70 Source u_buffer.entries.0.11$DPRAM_COMB2.F
Info:    routing  1.00  5.71 Net read_data[46] (37,7) -> (38,7)
Info:      logic  0.31  6.01 Source u_check.lane_select[22].u_select.lut[0].u_lut.OFX
Info:      logic  0.18  6.19 Source u_check.lane_select[22].u_select.lut[3].u_lut.OFX
Info:    routing  0.51  6.70 Net u_check.lane_word[22] (38,7) -> (38,6)
Info:      setup  0.00  6.70 Source u_check.check_word_TRELLIS_FF_Q_22.M
```

In the whole design this path also carries the port stream read of the same RAMs, so it is the
one to watch in the next routes.

## Checks

* `make lint` passes on 8ecc6bb.
* `tests/unit/rx_link` of d875af1 reads the per-lane registers of release 2.2 and its source
  list lacks `rtl/taps/tap_select8.sv`, so it does not build on 8ecc6bb. Built by hand with
  that file added, it gives 1,180 passed and 238 failed, every failure on a register that the
  interface of d875af1 removed or changed.
* The tests of dd18fda, written from the interface, on a copy of 894a77d with
  `rtl/taps/tap_select8.sv` added to the source list of `tests/unit/rx_link/run.sh`:
  `RX_LINK_JOBS=3 bash tests/unit/rx_link/run.sh` gives 2,598 passed, 0 failed, with the
  planted fault of each of the fourteen groups, the link plant and the three faulty copies
  caught (12 min 37 s at three jobs). `tb/run.py` passes `link_pattern`, `link_errors`,
  `link_lost_clock`, `link_reset` and `eye_readback` with 215,839, 196,787, 248,186,
  116,943 and 219,985 (two passes) and 136,269 checks, and `tb/run.py --ci` passes all 17 CI
  scenarios, `ci_lost_clock` among them, which compares the port stream with the model while
  the checkers read the buffer.
* A bench of our own, not committed, drove the receive side of 8ecc6bb from the pins as
  `tests/unit/rx_link` does and passed 1,960 of 1,961 checks: the map and statuses of 0x201C
  to 0x203F, every lane of both groups over two periods with crossed, late and flipped lanes, lane writes
  0 to 13 cycles after the write of index 255 and in each cycle of the sample, a lane write
  after a loss of lock, and a core reset. Three copies of the checker, each without one of the
  `decide`, `read_chain` and `entry_chain` terms of the lane change, failed it. The failed
  check, 265 words in a window of one period opened before the group was live after a core
  reset, is the backlog of the pointer, and d875af1 counts the same.
* The other unit tests, the release scenarios, the four-state run, the whole-design place and
  route and `make crossings` were not run. Icarus compiles `rx_side` with the new checker.
