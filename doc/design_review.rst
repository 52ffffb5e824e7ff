Design review
=============

The plan was reviewed twice before design work, each time by working concrete
cases through it. Every finding below was shown with a failing case and
changed the plan. Tests are top-level scenarios in ``tests/cases/`` unless the
row names a run.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A full 96-tap list needs two tap entries per lane and slot, 38 bits of
       routing alone, plus gain steps every sample and all start gains on the
       swap sample. One DP16KD gives at most 36 bits per cycle.
     - Tap tables per multiplier in distributed RAM, double-buffered and
       flipped by one address bit at the swap. The read-port check runs on the
       shadow writes.
     - ``ci_lists`` (full list swapped for a second full list), ``beams_12``,
       ``one_destination``, ``delay_edges``, tap engine unit cases 1 to 3
   * - R2
     - high
     - A runt pulse or a swallowed edge shifts every later word by two bits.
       Tags still match and garbage passes as data.
     - Every frame word and the marker spacing are checked once aligned. Any
       error drops the group to zeros and restarts alignment.
     - ``edge_faults`` (swallowed edge, divider slip)
   * - R3
     - high
     - The restart sequencer runs on the divided clock that it stops, so a
       group whose clock returns never comes back.
     - The sequencer runs in the core domain. The monitor counts a Gray
       counter on the forwarded clock ahead of ECLKSYNCB, outside the group
       reset.
     - ``ci_lost_clock``, ``clock_stop_long``, with primitive models that
       honour STOP and RST
   * - R4
     - medium
     - A 46.08 MHz toggle sampled at a fixed phase by the core counts between
       50% and 100% of nominal, so a live group is declared lost. The 60 MHz
       bridge toggle is marginal too.
     - Each monitored clock drives a divide-by-8 Gray counter in its own
       domain, and the core counts its steps.
     - ``clock_sweep`` (release run, receive clocks swept through every phase)
   * - R5
     - high
     - The group clock stops after writing index ``i``. The LUT RAM keeps its
       entries and tags repeat every 256 samples, so 16 stale samples replay
       into the DFT in every 256.
     - A core-side live flag per group clears on monitor loss, a stalled write
       index or an alignment error, and is set only after realignment. Loss
       is declared within 31 samples, below the 240 allowed.
     - ``clock_stop_long`` (stopped for more than 256 samples)
   * - R6
     - high
     - A core reset during a capture clears only the write pointer, and the
       SDRAM side writes 4,192 stale words into the rank. An SDRAM PLL unlock
       during a capture or an offload is the mirror case.
     - Each crossing FIFO resets as a unit, holding both pointers until both
       sides acknowledge. Each side treats the other's reset as not ready.
     - ``reset_capture``, ``reset_offload`` (each reset alone mid-capture and
       mid-offload, then an access as soon as the reset ends), Murphi model of
       the FIFO reset handshake
   * - R7
     - medium
     - The host arms the next list one frame late. The gain keeps adding its
       step, passes full scale after 1.14 frames and wraps to a sign flip.
     - Each tap carries a ramp length. The gain holds after the ramp and the
       accumulator saturates.
     - ``ci_late_ramp``, tap engine unit case 4, model test of the gain
       sequence
   * - R8
     - low
     - The latency table counted the receive path on top of the elastic
       offset, which already contains it. A converter delay over 6 samples
       would make every read miss.
     - The offset is derived from the receive path, the converter delay and
       the wander, all assumed figures stated. Total 18 samples at the time, 24 since the pipeline budgets were widened for timing closure.
     - ``latency_min``, ``latency_max``
   * - R9
     - high
     - Losing a receive clock clears the lane delay trims, so data returns
       corrupted while alignment is reported good.
     - Trims are core-domain registers that no group reset clears, and every
       alignment reloads them.
     - ``skew_trim`` (skewed lane with a trim, clock stop and return, and a
       variant without the trim that must fail)
   * - R10
     - medium
     - A capture cannot start while the USB clock is absent, because arming
       also flushed the offload FIFO.
     - Arming flushes only the capture FIFO. The offload FIFO is flushed when
       an offload starts.
     - ``capture_no_usb`` (USB clock stopped from the arm to after the
       capture, then an exact offload)
   * - R11
     - high
     - Entries left in the shadow tables by an earlier list make a legal list
       fail the port check, or go live unchecked.
     - ``LIST_START`` invalidates every entry, entries carry a valid bit, and a
       rewritten position releases its old port first.
     - ``list_reload`` (a list after a different list, a shorter list after
       a longer one)
   * - R12
     - medium
     - After a core reset, delayed taps replay signal from before the reset.
     - The history counts samples written since the timeline started, and a
       tap that reaches back past them reads zeros.
     - ``reset_history`` (core reset in mid-traffic, then delay 1536), tap
       engine unit case 6

Chain accumulation
------------------

The change of the tap engine from three destination trees to a chain along
the lanes was reviewed in the same way, against the engine notes and the
specification. Tests are tap engine unit cases (``tests/unit/taps``) unless the
row names a scenario.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - high
     - Only valid, step and index travel with the readout along the lanes. The
       lanes from 1 on then read late steps of sample ``n`` in the half of
       sample ``n + 1`` (27 of the 48 lane-step reads at eight lanes), and at a
       swap they take the bin map of the new list.
     - Every lane has its own read-control register with valid, step, bank
       and part, loaded from the lane before. The index is handed on
       centrally.
     - ``destinations`` (every tap into 5, 11, then 15 on a noise stream, two
       random lists), ``full``, ``wide``, each at eight and nine lanes;
       scenarios ``ci_lists``, ``one_destination``
   * - T2
     - medium
     - A core reset in the middle of a readout leaves the later lanes holding
       a partly read sample, so a ``dsum_valid`` after the reset carries mixed
       bins or a whole pre-reset sample.
     - Every valid bit from the readout sequencer to ``dsum_valid``, the lane
       registers included, is cleared by the core reset. Chain data stay
       without reset.
     - ``reset_sweep`` (one-cycle reset at each of ``LANES + 12`` offsets),
       ``reset``, at eight and nine lanes
   * - T3
     - low
     - ``LATENCY`` had been raised to 24 samples, but the Sizes table of the
       specification still gave 18.
     - Sizes table corrected to 24.
     - ``latency_min``, ``latency_max`` (154 core cycles on every output)
   * - T4
     - low
     - The latency of the chain was estimated, not counted from its
       registers, and the unit test still held the engine to 4 periods.
     - Latency counted register by register in the engine notes: ``dsum_valid``
       in slot 3 (eight lanes) or slot 4 (nine lanes) of period ``P + 6``
       since the readout starts at stage 9 (d979163, see N4). The unit
       testbench checks 6 periods exactly against the budget of 8.
     - every tap engine unit case, at eight and nine lanes
   * - T5
     - low
     - The cost estimate counted only what the chain adds, about 7,800 flops
       gross, not the net change.
     - Measured out of context before and after. Logic and RAM stay the
       same, the flops grow by 5,426 (17%) at eight lanes and 6,949 (20%) at
       nine, and the engine routes with and without timing weights.
     - out-of-context synthesis of ``tap_engine`` at eight and nine lanes,
       place and route at eight lanes (tap engine notes, Resources and
       timing)
   * - M1
     - blocking
     - Since c4e45cd the package builds nine lanes and 104 taps by default,
       but ``tests/unit/taps/run.sh`` still builds its default binary from
       the package and runs the eight-lane cases (8 lanes, 96 taps in the
       model) on it. Case ``registers`` writes and reads position 96
       (``0x1300``, ``0x1305``), expects ``BAD_ADDRESS`` and gets OK, so it
       fails 4 checks and the unit test and CI fail. The other eight-lane
       cases pass only because they run on the nine-lane engine, and no
       unit case or scenario builds the 96-tap option any more. Scenarios
       without a ``lanes`` key run the nine-lane RTL against the model's
       default of eight lanes.
     - Build the default unit binary with ``EIGHT_LANES`` (the wide binary
       already sets nine lanes), and give the model command line the same
       default lane count as ``tb/run.py``.
     - tap engine unit case ``registers``, which fails on c4e45cd and passes
       with ``EIGHT_LANES`` (151,910 checks). Since 501aa75 the eight-lane
       build and its unit cases are gone, and ``registers_9`` covers the map.
   * - M2
     - must-fix
     - The proposed gain RAM is read asynchronously in stage 1 and the
       saturated sum ``sat(word + step)`` is formed behind the read. 11518c6
       had this path, and it was the largest failing group of the
       multipliers (26 endpoints up to 8.89 ns with the floorplan, 138 up
       to 9.20 ns without), so 4b7c336 moved the saturation into stage 2.
     - Register the 35-bit sum in stage 1 and saturate in stage 2, as in
       4b7c336. Write the RAM only on a load or an active ramp and keep only
       the upper 18 bits of the read word for a held gain. This saves 361
       flops per multiplier (6,498 at nine lanes) instead of 331 (5,958).
     - unit cases ``ramp`` and ``ramp_9`` for the function. Built with the
       saturation in stage 2 (ce551e2) and routed at nine lanes: the overuse
       rose against the ring (``runs/032``), so the RAM gains were taken out
       (b78f7d9).
   * - M3
     - minor
     - A 34-bit component takes nine DPR16X4, so the proposed gain RAM takes
       18 cells per multiplier, as in 4b7c336 (288 for 16 multipliers), and
       324 at nine lanes rather than 306. The change adds 504 DPR16X4, not
       486.
     - Correct the estimate.
     - synthesis report of the built change, not yet run
   * - M4
     - must-fix
     - The proposed line RAM drives the update registers straight from its
       asynchronous read, so the hop into them becomes a RAM read and a
       route across the lane instead of a register transfer (4b7c336 kept
       a last register after its buffer). The unit cases also check only
       one side of the delay. With the line one cycle short in lanes 2 to 8
       every nine-lane case passes, because the first copy write of sample
       ``n + 2`` then lands on the edge at which step 5 of sample ``n``
       takes its read, which still returns the old word. With the line one
       cycle long ``full_9`` fails 3,552 words.
     - Keep the last register, so that the RAM delays by ``D - 1``, and load
       every read-address copy from the write counter plus ``2 - D`` (``wp -
       1`` for ``D = 3`` to ``wp - 5`` for ``D = 7``), so that no second
       counter depends on a start value. This costs 72 flops per multiplier
       and saves 2,760 at nine lanes instead of 3,480. Add a simulation
       check in ``tap_mult`` that compares the line output with a register
       model of ``D`` stages.
     - ``full_9``, ``beams_9``, ``registers_9``, ``destinations_9`` and
       ``wide`` fail on a line one cycle long. Built with the last register
       kept and a simulation check against a register line of ``D`` stages
       (ce551e2), which stopped every case on a RAM line one word too long.
   * - M5
     - must-fix
     - The proposed single write data register for the three readout copies
       is the arrangement of 70f2658, whose route had its most congested
       nets on that register (1,056 of 8,662 overused wire uses at pass 10).
       That is why every copy half has its own register, and the proposal
       brings no new evidence.
     - Leave this part out, or build it as a separate option and route it.
     - left out; the copies keep their write registers
   * - M6
     - must-fix
     - With all three parts the nine-lane design falls from about 64,700 to
       about 52,800 flip-flops (63%), close to the 59% of 4b7c336, whose
       whole-design routes all diverged with the lower 16 rows of the die
       left empty (``runs/015``). The proposal relies on the floorplan
       changes made since then, and no route supports this.
     - Build the change behind a parameter with the flop version as the
       default, and adopt it only after a whole-design route at nine lanes
       converges on the release seeds.
     - nine-lane release routes of ``runs/032`` and ``runs/033``: the RAM
       lines lowered the overuse and stay, the RAM gains raised it and were
       taken out, and no nine-lane netlist converged
   * - M7
     - minor
     - After c4e45cd the README and the flow notes still name ``make
       synth9``, ``make pack9`` and the ``NINE_LANES`` define, and the
       testbench notes name the ``obj_rtl_9`` build, none of which exists.
       The tap engine's arrival registers in ``korat_core`` (``taps_run``,
       ``taps_sample_start``, ``taps_frame_start``, ``taps_beam_valid``)
       still take the control copy of the core reset, so that copy still
       has to reach the engine. The new check of the lookup slot copy is
       not recorded as seen to fire. With the copy planted one slot ahead,
       it stops the ``full`` case at the first map build.
     - Update the three documents, put the four arrival registers on the
       engine's copy, and record the planted fault in the tap engine notes.
     - ``reset_history`` and ``reset_sweep`` for the arrival registers. The
       planted lookup fault is not part of a test.

Nine lanes
----------

The switch of the default build to nine lanes (``LANES`` 9, ``TAP_LIMIT``
104) was reviewed in the same way, on the RTL of 5d2d660 with ``NINE_LANES``,
together with the changes planned around it: a floorplan that puts each lane
near the history RAMs it reads, one reset copy per receive group and list
control register copies beside their loads. We worked six cases through the
specification, the list compiler and the RTL: 104 taps into one destination,
12 taps on one beam in a 104-tap list, swaps from a 104-tap list to another
and to a 96-tap list, the timing of the ninth lane, its distance from the
history, and the flip-flop fill. On 5d2d660 every tap engine unit case passed
at eight and nine lanes (``tests/unit/taps/run.sh``, a flipped expected bit
caught) and the 37 model tests passed. Flop counts below are read from the
RTL, ``L`` is the lane count and ``c0`` is slot 0 of the period after the
beam's.

Rows P1 to P6 review a later change on 8cbb70c, made for the nine-lane route.
Part A replaces the pair sum and the single bus of every lane with one chain
per multiplier side (``bus[l][m] = bus[l-1][m] + copy[l][m]``, lane 1 adding
the copies of lanes 0 and 1 directly) and one combine register after the last
lane. Part B splits the tap table of every multiplier into six RAMs of 15, 18,
18, 24, 24 and 18 bits, written one part per cycle of ``COMMIT_WORDS`` over a
24-bit bus with a 3-bit part index, with one register copy per multiplier. Both
parts were built on trial from 8cbb70c outside the repository, each on its own,
and run through ``tests/unit/taps/run.sh`` and the directed cases named below.
A commit decoded in cycle ``t`` is in ``COMMIT_CLAIM`` at ``t + 2``, in
``COMMIT_WORDS`` from ``t + 3`` to ``t + 8`` and answers with ``reg_ack`` at
``t + 10``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - N1
     - high
     - The nine-lane whole design has not routed. It packs to 63,478
       flip-flops (75%, a791653, ``runs/019``) and 64,714 (77%, ab7a2db,
       ``runs/028``), and both of its routes diverged (995 overused wires at
       pass 20, then 9,635 at pass 38; 5,961 at pass 13, then 19,533 at pass
       26). Eight-lane routes diverged on three of four seeds at 72%
       (``runs/012``). A ``tap_mult`` holds 1,549 flops plus 72 per cycle of
       skew: readout copies 462, gain ring 408, stages 1 to 3 379, update and
       copy stage 153, slot control and entry pipe 83, products 64. A lane
       adds 446 (read control 6, configuration copies 230, pair sums 210) and
       ``6 * SUM_W`` for its bus. The ninth lane therefore costs
       ``2 * (1,549 + 7 * 72) + 446 + 240`` and 163 for its own group
       register, 4,955 flops, and with the wider bus of lanes 1 to 7 (42),
       the list control (122) and the index hand-on (38) 5,157, against the
       5,134 measured in ``runs/019``. Every term grows with ``L``, and the
       update delay line with its square (``72 (L - 1)(L - 2)`` flops, 3,024
       at eight lanes, 4,032 at nine). The planned reset and list control
       copies add flops and remove none. LUTs (62%) and multipliers (96 of
       156) are not the limit.
     - Eight lanes stay the default until a nine-lane netlist meets every
       clock on the committed seed and one other. The ninth lane's 5,150
       flops must first be found in the lanes, whose largest groups are the
       readout copy registers (8,316 at nine lanes), the gain rings (7,344)
       and the delay line (4,032). A chain run from both ends into a join by
       lane 4 (lanes 0 to 4 and 8 to 5, skew at most 3) would take 1,296
       flops of delay line and two 240-flop bus registers, about 2,250 fewer,
       and end the readout three cycles earlier. It is not yet designed.
     - ``make release`` builds the nine-lane default; its routes in
       ``runs/032`` and ``runs/033`` (22 routes of six netlists) did not
       converge, with 60,827 flip-flops at b49ad31 against 65,631 before
   * - N2
     - medium
     - Seed 63 of ``runs/028`` misses the core clock on core reset copy 4
       (``reset_copy[4].released`` at (120,65) to a status flop of the
       register decoder at (67,13), 10.22 ns of route). That one flop releases
       the timeline, the register decoder and the whole tap engine, including
       the read-control valid bit of every lane and the map step copy of every
       stream, so at nine lanes its loads run from the register decoder by
       the top edge to lane 8 at x 105 to 110. The planned reset change gives
       copies to the receive groups only, the path of ``runs/029``.
     - Split copy 4 as well: one copy for the timeline and the register
       decoder, one for the list control and one per lane pair for the lane
       valid bits, all from the same early flop, so every valid bit of T2
       still clears and releases on one edge. List control copies that carry
       a reset take their copy from the lane pair they sit by.
     - unit cases ``reset_9`` and ``reset_sweep_9`` and scenario
       ``reset_core_104`` for the function, with the tap engine and its
       arrival registers on a reset copy of their own (4dcf5cc); timing
       not shown, since no nine-lane route finished
   * - N3
     - medium
     - The planned floorplan cannot put each lane near the RAMs it reads.
       Multiplier ``m`` of every lane selects among all 16 beams of replica
       ``m``, so every lane reads all 48 block RAMs of its side, and a legal
       104-tap list can take beam 5 of replica 0 into lane 0 and lane 8 in one
       sample. At nine lanes DSP row 34 is full (forward DFT in groups 0 to
       2, lanes in 3 to 11, inverse DFT in 12), so side 0 spans x 31 to 105.
       With row 22 kept clear from x 42 to 71 (``runs/026``) and its capture
       FIFO sites from x 105, the narrowest window for the 48 RAMs of side 0
       in rows 22 and 46 is x 33 to 102, which leaves lane 8 72 columns from
       its farthest RAM (77 now) and sends nearly all of side 1 to rows 70 and
       82.
       To the nearest of its MULT18X18D, lane 8 is 89 tiles from its farthest
       RAM on side 0 and 101 on side 1, against at most 80 and 92 at eight
       lanes. Each of the 832 history output bits drives nine crossbar group
       registers across the lane span (7,488 loads, 6,656 at eight lanes).
     - The floorplan item is dropped from the plan, since it gains at most
       five columns, and the present layout is kept. A history bit already
       passes two register hops to the multiplier (crossbar group register,
       MULT18X18D input), so the placer can split the distance. If the
       nine-lane route fails on history paths, the cure is a history register
       copy per lane pair (832 flops each), which N1 must pay for first.
     - ``HISTORY_MIDDLE`` (replica 0 in row 46 first) did not lower the
       nine-lane overuse (``runs/033``); the reach test
       ``tests/flow/test_floorplan_reach.py`` is not written
   * - N4
     - low
     - T4 gave ``dsum_valid`` in slot 0 or 1 of period ``P + 6``. From the
       RTL, the read start comes at ``c0 + 14`` (stage 9 holding slot 5,
       since d979163), lane ``l > 0`` holds step ``j`` of its read control at
       ``c0 + 14 + l + j``, the last bus follows four cycles later and
       ``collect_last`` is at ``c0 + 24 + L``. ``dsum_valid`` therefore comes
       at ``c0 + 33`` (slot 3) with eight lanes and ``c0 + 34`` (slot 4) with
       nine, as the engine notes say, one cycle before it would move into
       ``P + 7``.
     - T4 corrected. The latency stays 6 periods against the budget of 8.
     - the 6-period check of every unit case at both lane counts. The slot
       is not checked, and needs no check, because the transmit buffer
       aligns by index.
   * - N5
     - none
     - Checks that hold at nine lanes:

       * 104 taps into one destination. Each multiplier serves it from one
         local entry, at most ``6 * (2^30 - 2^12) + 2^13 < 2^33`` in a
         34-bit entry, the pair sum stays below ``2^34`` in 35 bits and the
         chain sum below ``104 * 2^30 < 2^37``. 38 bits would do against
         ``SUM_W`` = 40 (the specification's 39 bits overstate the need by
         one). The bias ``2^13`` comes once, from entry 0 of stream 0, and
         rounding and saturation act on bits 14 up of the last bus.
       * 12 taps on one beam. Each replica port serves six slots, so at most
         6 taps per replica and 52 per side against 54 places. For any ``k``
         slots the demand that cannot go elsewhere, the sum of
         ``max(0, r - 6 + k)`` over the beams, is at most ``9 k`` (nine beams
         give at most ``9 k``, ten or more at most ``52 - 10 (6 - k)``), so
         the slot matching always succeeds. The port delay tables are per
         port and slot and do not depend on ``L``.
       * Swaps. 2 x 108 valid flags, a count to 108 in 8 bits, positions 0
         to 107 in 7 bits and an 11-bit image address. ``LIST_START``
         invalidates the lane 8 positions that a 96-tap list leaves empty.
         A vanished tap loads a stale start gain into its ring, but its
         tap flag clears its crossbar groups and its update, so it adds
         nothing. The bank travels with the sample and with every lane's
         read control, and the old bank is read for about 17 periods against
         the 32 of the drain.
       * Lane 8. Skew 7, seven delay stages of 72 bits per multiplier. Step
         5 of sample ``n`` is read in ``c0 + 28`` and the first copy write of
         sample ``n + 2`` into that half lands at the end of ``c0 + 29``, the
         one-cycle margin of every lane. ``HOPS`` = 3 puts ``collect_last``
         (``c0 + 33``) in the first cycle in which the third hand-on register
         holds the index.
       * The RTL decodes positions up to 107 and its chain holds 108
         products, so the tap limit of 104 rests on the compiler, as the
         specification puts it.
     - No change.
     - unit cases ``full_9`` to ``reset_sweep_9`` and ``wide``; model test
       ``test_schedule_104_taps``, and 3,000 random 104-tap beam counts
       compiled at nine lanes (run once on 5d2d660); scenario
       ``ci_lists_9``. A full-scale run on 5d2d660, outside the unit test,
       sent every tap into destination 7 at gain (-2^17, -2^17), then with
       alternating signs, then into destination 15, on the ``full_scale``
       stream: 122,631 checks at nine lanes and 122,487 at eight, none
       failed, 4,395 sums saturated, a flipped expected bit caught. As unit
       case ``extreme_9`` and scenario ``one_destination_104`` it is not yet
       written.
   * - P1
     - none
     - Part A, cycles, widths and reset. A lane of skew ``D`` (0, 0, 1 to 7)
       has its copy output at ``c0 + 17 + D + j`` for step ``j``. Lane 1 adds
       the copies of lanes 0 and 1, both at ``c0 + 17 + j``, and its side bus
       is valid at ``c0 + 18 + j``. Lane ``l >= 2`` adds its copy
       (``c0 + 16 + l + j``) to the bus of lane ``l - 1`` (``c0 + 18 + (l - 2)
       + j``, the same cycle), so the bus meets every copy at today's offset
       and the skew and update delay stay as they are. The lane 8 bus is valid
       at ``c0 + 25 + j`` and the combine at ``c0 + 26 + j``, the cycle of
       today's last bus. The chain end is still four registers behind the
       last read control (copy read address, copy output, side bus, combine),
       so rounding at ``c0 + 27 + j``, ``collect_last`` at ``c0 + 33``,
       ``dsum_valid`` at ``c0 + 34`` (slot 4, ``c0 + 33`` and slot 3 at eight
       lanes) and ``HOPS`` of 3 (2) are unchanged. A side serves at most 54
       positions, ``54 * 2^30 + 2^13 < 2^36``, which fits 37 bits against
       ``SIDE_W`` = 39 (38 at eight lanes). The combine holds ``104 * 2^30 +
       2^13 < 2^37`` in ``SUM_W`` = 40. The bias ``2^13`` enters side 0 once,
       from stream 0. No valid bit is added, and ``end_valid`` still clears on
       the core reset.
     - No change to the cycle plan. The routing gain is not shown. Each chain
       hop now carries 468 bits instead of 240, and the read control (5 bits),
       the map write enable and address (5) and the table address (4) of a
       lane still load both multipliers. Adopt A only after the whole-design
       route of N1.
     - every tap engine unit case at eight and nine lanes passes on the trial
       build of A, a flipped expected bit caught. A full-scale run on the
       same build, three lists of 104 (96) taps into destinations 7, 0 and 15
       at full-scale gains on the ``full_scale`` stream, passes
       107,847 checks at nine lanes and 107,703 at eight, with 4,281 and
       4,221 fields saturated. The whole-design route at nine lanes is not yet
       run.
   * - P2
     - must-fix
     - Part A, width coverage. No case reaches the side bus width. On the
       trial build with ``SIDE_W`` set to 36, and again to 34 (no growth at
       all), ``full_9``, ``beams_9`` and the full-scale run of P1 all pass.
       Their beams come from the forward DFT of the port streams, and a side
       sum there either stays within the short bus or wraps to a value that
       saturates like the exact one. A directed case that drives every beam at ``(-2^12,
       -2^12)``, with the sign flipped every 37 samples, and sends 104 taps of
       gain ``(-2^17, -2^17)`` and delay 0 into destination 7 reaches
       ``|S| = 2^36.7``. It passes on ``SIDE_W`` = 39 (47,447 checks) and
       fails 876 checks on 36, but it passes on 34, where the wrapped side
       sums keep their sign and saturate like the exact ones.
     - Build A with a simulation check on every side adder and on the
       combine that stops the run when the sum of the sign-extended operands
       does not fit the register. Add the directed case as a unit case, so
       that with the check any ``SIDE_W`` below 37 fails.
     - unit case ``chain_width_9`` and the side chain overflow check
       (b49ad31): the case fails through the check with ``SIDE_W`` at 36 and
       at 34 bits. The combine needs no check, since its width is one bit
       above the side buses.
   * - P3
     - minor
     - Part A, flip-flop count. The proposal nets +222 at nine lanes. The
       first side bus of lanes 1 to 8 is also one bit narrower than today's
       bus (39 against 40 bits, 6 flops a lane). From the RTL: pair sums
       -1,890, buses 1,920 to 3,744, combine +240, a net +174. At eight
       lanes: -1,680, 1,638 to 3,192 and +234, a net +108.
     - Correct the estimate. A adds flops to a design that is short of them.
     - synthesis of the built change, not yet run
   * - P4
     - none
     - Part B, banks and order. The shadow bank and the slot hold through all
       six parts, because a commit needs the lock down and no arm is decoded
       before the commit answers. A second commit decoded at ``t + 11`` sends
       its part 0 from the list control at ``t + 15``, after part 5 of the
       first at ``t + 9``. A read of the same entry comes from the host image,
       written word by word from ``t + 3`` to ``t + 8`` and addressed at
       ``t + 11`` at the earliest, as today. ``LIST_START`` clears only the valid flags,
       at ``t + 12`` at the earliest. The map build reads the destination
       table and the valid flags of the list control, both written in
       ``COMMIT_CLAIM``, and no tap table. A core reset in cycle ``t + 3 + k``
       stops word ``k`` going to the image and part ``k`` going to the
       tables alike, while the parts already issued land, since the write
       registers have no reset. On the trial build table and image then held
       the same mix of new and old words, and on 8cbb70c the table took all
       six at ``t + 5`` and only the image was cut short. This no longer
       holds by one word. Since 20dc865 the image write passes
       ``image_we``, which has a reset, and ``table_we`` has none. On
       845b7e9 part ``k`` leaves the list control in ``t + 4 + k``, and a
       core reset in that cycle lets table part ``k`` land while image word
       ``k`` keeps its old word. An image word is never newer than its part
       (L5). Part 0 must be packed as ``{delay, source}`` (bits 18 to 8
       and 3 to 0 of word 0), not as bits 14 to 0 of the image word.
     - No change.
     - every tap engine unit case at eight and nine lanes passes on the trial
       build of B, a flipped expected bit caught. Part 0 packed from bits 14
       to 0 passes ``full_9`` (the table delay only gates the history depth)
       and fails ``delay_edges_9`` (9,188 checks) and ``registers_9`` (1,024).
       The reset in mid-commit is not part of a test.
   * - P5
     - minor
     - Part B, stated reason. The proposal says that a commit answers only
       after ``COMMIT_WORDS``, so the entry is complete before any later
       request. Part ``w`` leaves the list control at ``t + 4 + w``, passes
       the lane pair register at ``t + 5 + w`` and the multiplier register at
       ``t + 6 + w``, and is written at the end of that cycle. Part 5 lands at
       the end of ``t + 11``, after the answer at ``t + 10`` and in the first
       cycle in which a following request can be decoded. Nothing breaks,
       because only the stage 1 read of a swapped-in bank reads a tap table,
       and the swap comes at least ``64 + FS_OFFSET`` cycles after an arm
       decoded at ``t + 11`` or later.
     - Keep the existing rule in the RTL comment and the engine notes: the
       shadow bank is not read before the swap, 64 cycles after the arm at
       least. Drop the claim about the answer.
     - ``registers_9`` (commit, read-back, arm close to a sync) on the trial
       build of B
   * - P6
     - minor
     - Part B, resource count. The proposal gives about -1,350 flops at nine
       lanes, which counts 117 to 27 bits in 15 registers (list control, five
       lane pairs, nine lanes). B has 18 lane registers, one per multiplier,
       243 bits more. From the RTL: list control -90, lane pairs -450, lanes
       1,053 to 486 (-567), a net -1,107, or -1,071 with the 4-bit table
       address also copied per multiplier (-954 and -922 at eight lanes). The
       six RAMs take 4, 5, 5, 6, 6 and 5 DPR16X4, 31 per multiplier against 30
       for one 117-bit RAM (``synth_ecp5`` of ``tap_dpram`` on 8cbb70c), 18
       more at nine lanes, and six write-enable decodes.
     - Correct the estimate. A and B together save about 900 flops at nine
       lanes, 1.4% of the 64,714 of ``runs/028`` and far from the 5,150 that
       N1 asks for, so the change must be judged by the route.
     - synthesis of the built change, not yet run

History block RAMs and one-row floorplan
----------------------------------------

Three later changes to the nine-lane engine were reviewed in the same way.
This review was made after the changes had been built, not before as the
plan requires. The changes are:

* b51309a, the read crossbar in two groups of eight beams, each bit a
  ``tap_select8`` of four LUT4, two PFUMX and one L6MUX21 under
  ``SYNTHESIS`` and a plain index in simulation.
* A change on top of e6a07e2 that builds each history read port from three
  ``tap_history_ram``, a DP16KD of 2048 x 9 whose port B output register
  (``REGMODE_B`` ``"OUTREG"``) takes the place of ``history_q``, with the
  primitives declared in ``flow/instantiated_cells.v`` and the output register
  in the netlist model.
* In the same change, the floorplan option ``HISTORY_FULL_ROWS`` (default 1),
  which puts the 48 RAMs of replica 0 in EBR row 46 and those of replica 1 in
  row 70, each over x 8 to 116 in beam order.

The second change as given does not contain ``rtl/taps/tap_history_ram.sv``
(X1), so its instance could not be read. We wrote a stand-in to its
description and kept it out of the repository. It instantiates the DP16KD
under ``SYNTHESIS`` with every parameter and pin set (``GSR`` ``"DISABLED"``,
``RESETMODE`` ``"SYNC"``, chip selects, resets and ``WEB`` low, clock enables
high), and otherwise holds a behavioural RAM with the same two read
registers. The rows on parameters and pins therefore say what the real file
must set, and every figure of the change is that of the stand-in. On the
change with the stand-in we ran ``make lint``, ``tests/unit/taps/run.sh``,
``make synth``, ``make pack``, ``make netlist-smoke`` and ``make
four-state``, and ``make synth`` and ``make pack`` on e6a07e2 for the
figures before. ``c`` is the cycle in which the engine's stage 0 holds a
slot, and ``c0`` is slot 0 of the period after the beam's.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - X1
     - blocking
     - ``tap_history.sv`` instantiates ``tap_history_ram``, but the change does
       not add the file. Applied to e6a07e2 as given, ``make lint`` stops
       with ``MODMISSING`` at line 131 of ``tap_history.sv``, and synthesis,
       the unit test, the top-level runs and CI cannot build.
     - Add ``rtl/taps/tap_history_ram.sv`` to the change, and check its
       instance against X3 and X4 before it lands.
     - ``make lint`` on the change as given (fails) and with the stand-in
       (passes)
   * - X2
     - none
     - Checks that hold, on the RTL and the stand-in:

       * Read timing. The port group registers hold the issue address in
         ``c``, the port issue registers in ``c + 1``, the RAM takes
         ``issue_index - delay`` at the end of ``c + 1`` and its output
         register loads at the end of ``c + 2``. ``s2_pick`` and ``s2_group``
         of every multiplier hold the same slot in ``c + 3``, so ``s3_group``
         takes the data of its own slot, as it took ``history_q`` before. All
         32 ports are built alike, and no lane is skewed before stage 7, so
         every replica, port and lane sees the same cycle.
       * Read during write. The write of sample ``n`` lands at the end of
         ``c0`` at the latest, and its first read is addressed at the end of
         ``c0 + 1``. The writes of ``n + 1`` (ends of ``c0 + 1`` to ``c0 +
         6``) meet the reads of ``n`` at ``n - d``, the same address only for
         ``d = 2047``. The deepest tap of 1,536 stays 511 entries away, and
         the lane skew does not reach the history, so no edge reads and
         writes one address.
       * Group edges. ``source[3]`` picks the group and ``source[2:0]`` the
         column, so beam 7 is column 7 of group 0 and beams 8 and 15 are
         columns 0 and 7 of group 1. A tap whose delay is not below the
         history count clears both group registers and adds zero, whatever
         the RAM holds.
       * Select cells. ``INIT`` ``16'hCACA`` gives ``Z = C ? B : A``, and with
         the yosys models of PFUMX (``C0 ? ALUT : BLUT``) and L6MUX21 (``SD ?
         D1 : D0``) the select equals ``data[select]``.
       * Padding. Bit 26 of the write word is ``DIA8`` of the third RAM, tied
         low (the mapping of e6a07e2 left it undefined), and ``read_word[26]``
         is never read.
       * The DP16KD declaration leaves the 15 inferred block RAMs alone.
         Their parameters are the same in both netlists.
     - No change.
     - every tap engine unit case at eight and nine lanes passes on the
       stand-in (31 runs, a flipped expected bit caught). With the
       behavioural RAM one register short, and again one register long, all
       31 runs fail (``full``: 69,375 and 69,376 of 103,343 words).
       ``netlist-smoke`` passes on the stand-in's netlist (``latency_min``,
       10,757 checks, 154 core cycles), and ``make four-state`` passes
       (159,295 pin changes, none unknown, the planted unknown caught)
   * - X3
     - medium
     - The history RAM now has two descriptions. The unit test, the top-level
       CI runs, coverage and the four-state run build the behavioural branch,
       and only ``netlist-smoke``, a release check, builds the DP16KD
       instance. An instance with ``REGMODE_B`` ``"NOREG"``, with its address
       on ADB12 to ADB2 or with a wrong ``INIT`` in ``tap_select8`` therefore
       passes CI. Before the change yosys inferred the RAM from one
       description. ``tap_select8`` has had the same gap since b51309a.
     - Add a CI check of both instances. Synthesize ``tap_history_ram`` and
       ``tap_select8`` alone with ``SYNTHESIS``, simulate each netlist with
       ``tb/netlist_cells.v`` and the yosys cell models against its
       behavioural branch on random writes, reads and selects, and see it
       fail once on ``REGMODE_B`` ``"NOREG"``.
     - not written. ``netlist-smoke`` catches the planted mode: with
       ``REGMODE_B`` ``"NOREG"`` on the 96 history RAMs of the stand-in's
       netlist, 10,432 of 10,757 checks fail
   * - X4
     - low
     - ``flow/instantiated_cells.v`` declares ``GSR`` with the default
       ``"ENABLED"``, and read_slang writes declared defaults into the
       netlist (a probe DP16KD without the parameter came out with ``GSR``
       ``"ENABLED"``). The mapping of e6a07e2 sets ``"AUTO"``, which resolves
       to ``"DISABLED"`` because the design has no GSR cell, as on every
       flip-flop. The IDDRX2F and ODDRX2F, instantiated without the
       parameter, already carry ``"ENABLED"``. With no GSR cell that only
       clears the output registers at wake-up, so nothing changes in
       operation. The mapping also sets ``RESETMODE`` and
       ``ASYNC_RESET_RELEASE`` ``"ASYNC"`` and ``WRITEMODE``
       ``"READBEFOREWRITE"``, ties CS, RST and WEB low and CE and OCE high,
       with ``CSDECODE`` ``"0b000"``. With RST low the reset
       mode does nothing, and the write mode matters only for a read and a
       write on one port, which never happens (A writes, B reads). nextpnr
       ties an open CE or OCE high and an open CS, RST or WE low, while the
       netlist model takes an open pin as undriven, so for an instance with
       open pins the smoke test and the part can disagree.
     - Set ``GSR`` ``"DISABLED"`` in the instance and connect every control
       pin, as the stand-in does. Give the declaration nextpnr's own default,
       ``"DISABLED"``.
     - a parameter check of every DP16KD in ``check_cells`` of
       ``tb/netlist_smoke.py``, not written
   * - X5
     - low
     - ``tb/netlist_cells.v`` now accepts ``REGMODE_B`` ``"OUTREG"`` with both
       widths at 9, loads the output register on OCEB and clears it on RSTB.
       It still refuses ``REGMODE_A`` ``"OUTREG"``, the output register at
       width 36, widths other than 9 and 36, a ``CSDECODE`` other than
       ``"0b000"`` and inverted clocks. It ignores ``RESETMODE``,
       ``ASYNC_RESET_RELEASE``, ``WRITEMODE`` and ``GSR``, treats RSTB as
       synchronous in every mode and returns the old word when one edge reads
       and writes one address, which the part leaves undefined. Every RSTA
       and RSTB of the 111 RAMs is tied low and X2 rules out the collision,
       so nothing in use reaches these gaps.
     - Refuse ``RESETMODE`` ``"ASYNC"`` with a connected reset, and return X
       for a read of the address that the other port writes on the same
       edge.
     - one RAM of the model in Icarus, run once: data two edges after the
       address edge with ``"OUTREG"`` and one with ``"NOREG"``, ``REGMODE_A``
       ``"OUTREG"`` and width 18 refused, ``RESETMODE`` ``"ASYNC"`` accepted
   * - X6
     - none
     - nextpnr 0.11.1 times the output register. The speed 8 database holds
       a DP16KD variant per pair of REGMODE values, and nextpnr picks it from
       the parameters when it packs. With ``REGMODE_B`` ``"OUTREG"`` CLKB to
       DOB takes 0.68 to 0.72 ns, against 4.25 to 4.26 ns without. A design
       of one stand-in RAM between two registers, placed and routed at 200
       MHz, reports 0.72 ns from CLKB to DOB5, and 4.26 ns with ``"NOREG"``.
       The path from the array into the output register lies inside the
       block and is not timed. It is not confirmed on a part.
     - No change. Cut 10 of the fill notes is no longer unchecked.
     - the one-RAM place and route above (seed 1), run once
   * - X7
     - medium
     - Each replica's 48 RAMs now span x 8 to 116 against the lanes' x 31 to
       110, so every lane's farthest RAM moves away. In tiles from the
       nearest MULT18X18D site of lanes 0 to 8, side 0 was 74, 65, 56, 47,
       53, 62, 71, 80 and 89, side 1 78, 69, 60, 54, 65, 74, 83, 92 and 101,
       and both sides are now 92, 83, 74, 65, 73, 82, 91, 100 and 109. Lane 8
       is 97 columns and 12 rows from beam 0 at x 8. With ``history_q`` gone a
       history bit takes two register hops over that distance (crossbar group
       register, MULT18X18D input), where N3 counted on three, although the
       first hop gains about 3.5 ns (X6). In return every RAM is 12 rows from
       its DSP row (row 82 was 24), the 24 RAMs of one crossbar group lie in
       one row over 52 or 54 columns (up to 74 columns over three rows
       before), and the six RAMs behind each beam's shared write data
       register share their columns 24 rows apart (31 tiles of span at most,
       84 before).
     - Keep the old layout as the default (``HISTORY_FULL_ROWS=0``) until a
       nine-lane whole-design route with both changes converges on the
       committed seed and one other, with both layouts placed on the same
       netlist. If history paths then fail, a history register copy per lane
       pair (N3) is the next step.
     - not run. No place and route was made for this review, and the reach
       test ``tests/flow/test_floorplan_reach.py`` of N3 is not written
   * - X8
     - none
     - ``constraints/floorplan.py`` was run in a mock context with the
       netlist's cell names. Both settings fix 228 cells and take no site
       twice. The capture FIFO (row 22, x 105 to 120) and the offload FIFO
       (X64 and X69 of row 22) keep their sites, and row 22 holds no history.
       Rows 46 and 70 keep four free sites each (x 4, 6, 118 and 120), row 22
       has 42 and row 82 all 52, for the five block RAMs left to the placer
       (list image and capture row delay). Each row has exactly 48 sites from
       x 8 to 116, so a fourth RAM per port stops the floorplan with its
       error rather than spilling. The instance names
       (``read_port[p].ram[k]``) match the floorplan's pattern, three per
       port.
     - No change.
     - the mock run, outside the repository. A unit test of the floorplan on
       a cell list would keep it
   * - X9
     - low
     - The change edits no document. ``doc/floorplan.rst`` still gives the
       old rows in its placement table, 77 columns for the ninth lane, and
       ``HISTORY_MIDDLE`` as the option, which the default
       ``HISTORY_FULL_ROWS=1`` now overrides without a message. The comment
       above ``HISTORY_ROWS`` in ``constraints/floorplan.py`` and cut 10 of
       ``doc/fill.rst`` describe the old state, the file table of
       ``doc/taps.rst`` lists neither ``tap_select8.sv`` (b51309a) nor
       ``tap_history_ram.sv``, and the read-during-write comment of
       ``tap_history.sv`` goes with the array.
       ``flow/ooc/tap_engine_floorplan.py`` still places the history in rows
       22 and 46 and rows 70 and 46, so an out-of-context route of the engine
       does not try the new layout. The crossbar notes of
       b51309a cite ``runs/034``, which ``runs/`` does not hold.
     - Update the documents and the out-of-context floorplan with the change,
       and add the record of ``runs/034`` or drop the citation.
     - none, documents are not checked in CI
   * - X10
     - none
     - ``make synth`` gives 59,820 flip-flops, 19,585 LUT4, 7,349 CCU2C and
       2,498 DPR16X4 on e6a07e2, and 58,988, 19,558, 7,353 and 2,498 on the
       change with the stand-in, with 111 DP16KD in both. The change takes
       out exactly the 832 flops of ``history_q`` (32 ports of 26 bits, as
       cut 10 of the fill notes estimates), and the write data registers of
       the two replicas stay merged (416 flops in both). Packed, the
       flip-flops fall from 59,671 to 58,839 (70%) and ``TRELLIS_COMB`` from
       51,840 to 51,825. Against the 60,827 flip-flops and 21,431 LUT4 of the
       fill notes (b49ad31), b51309a and this change together take out 1,839
       flops and 1,873 LUT4, from 72.7% to 70.5% of the 83,640 flip-flops.
     - No change. The fill notes take the figures of the change as
       committed.
     - ``build/synth/stat.txt`` and ``make pack`` of both netlists

The RAM change was committed in b964584 with its ``tap_history_ram.sv``,
which sets ``GSR`` ``"DISABLED"`` and every control pin, and taken out again in
c78dfe8, because the crossbars then read straight from the RAM rows and the
route overuse rose (``runs/034``). Rows X1, X3 (for the RAM), X4 to X6 and X10
therefore describe no present RTL. The one-row floorplan stays (X7 to X9).
For ``tap_select8`` X3 is covered since 24a5cb2 by the ``select`` unit suite,
which synthesises it alone and checks all 2,048 inputs in CI.

Copy outputs without a register
-------------------------------

A change proposed for the nine-lane route removes ``partial_q``, the 204-bit
register behind the six copy halves of every ``tap_mult``, so that the side
chain adder of each lane adds the copy RAM read data in the cycle of the read,
lane 1 adding the copies of lanes 0 and 1. The chain end, rounding, collect
and output then come one cycle earlier, the end pipeline (``end_valid``,
``end_step``) takes three stages and the index hand-on becomes ``HOPS = (LANES
+ 3 + 5) / 6`` with ``SPAN >= LANES + 3 && SPAN <= LANES + 8``. It was reviewed
before it was built, on the RTL of b964584 and ``doc/taps.rst``. We worked
every row of the latency table, lanes 0 and 1 in step, the last lane at eight
and nine lanes, the index hand-on, the end pipeline, collect and
``dsum_valid`` at both lane counts, the readout and update margin, a core
reset in a readout, the overflow check, the chain hop timing and the flop
count. ``c0`` is slot 0 of the period after the beam's and ``D`` the skew of
a lane.

To check it, the change was applied on trial to b964584 in a scratch branch
and not committed. On it every tap engine unit case passes at eight and nine
lanes (``tests/unit/taps/run.sh``, 31 runs, a flipped expected bit caught) and
``make lint`` passes. On b964584 the same 31 runs pass. The timing figures
come from a probe of one chain hop (a 16 x 34 copy with its write and read
address registers, a 39-bit adder and the bus register), synthesized with
``synth_ecp5 -nowidelut`` and routed out of context by nextpnr 0.11.1
(``--85k --package CABGA756 --speed 8 --freq 123``, seed 1), with the copy
RAM and its registers held 9 or 20 columns from the adder by a pre-place
region where stated.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - low
     - The proposal says that ``HOPS`` stays 3 at nine lanes, but its own
       formula gives ``17 / 6 = 2`` (``SPAN`` 12). ``collect_last`` is now
       high in ``c0 + 23 + LANES``, and ``index_pipe[h]`` holds a sample from
       ``c0 + 15 + 6 h`` to ``c0 + 20 + 6 h``, so the hand-on needs ``LANES +
       3 <= 6 HOPS <= LANES + 8``, which is 12 to 17 at nine lanes. Three hops
       (``SPAN`` 18) stop at elaboration on the new assertion. If the old
       formula and assertion are kept (18 is within ``LANES + 9``), every
       eight-lane run passes, because ``HOPS`` is 2 there either way, and
       every nine-lane run fails (``full_9``: 75,784 failed, first ``dsum
       latency 4 periods, expected 6``).
     - Build the formula and assertion as given, with two hand-ons at both
       lane counts (6 ``start_pipe`` and 32 index flops fewer at nine lanes).
       Correct the text, and the hand-on sentence of Latency to ``(LANES + 8)
       / 6``, two at both lane counts.
     - trial run with the old hand-on kept: the 9 eight-lane runs pass, all 22
       nine-lane runs fail. Trial run as proposed: all 31 pass
   * - C2
     - medium
     - The change is made for congestion, and the 6.3% of RUDY demand of
       ``partial_q`` in the hot band is given as its reason. Every
       ``partial_q`` bit has one driver, a DPR16X4 output, and one load, the
       side adder of its lane (lane 1's for lane 0). Without the register the
       RAM output runs to the same adder, so the wire can shrink only by the
       RAM-to-register part of each bit. The register-to-adder part (16,148
       tiles of half-perimeter on seed 61 of V3, ``runs/033``) moves to the
       copy RAM outputs, unless the placer also moves the RAMs or the adders,
       and the proposal gives no figure for either. The certain gain is the
       flip-flops (C5).
     - Expect fewer flip-flops, not the 6.3%. Before the change is routed,
       place it once on a seed of ``runs/033`` and compare the
       half-perimeter and RUDY of the copy RAM outputs and ``partial_q``
       together against b964584 (``flow/route_demand.py``), and record the
       figure in the run.
     - not run. A whole-design placement is outside this review
   * - C3
     - low
     - The copy read is no longer a path of its own. The address register,
       its fanout to the 17 RAM slices of a half, the asynchronous read, the route to the
       adder, the 39-bit carry chain and the bus register now share one
       cycle, and the placer can no longer put a register halfway between a
       copy and its adder. At e09bba1 the copy read alone was a failing kind
       (542 endpoints, 13.0 ns) with address registers up to 50 columns from
       their copies. Speed grade 8 figures of nextpnr 0.11.1: clock to output
       0.40 ns, address route 0.86 to 0.97 ns, DPR16X4 read 0.18 ns, carry
       entry 0.35 ns, 0.06 ns per further CCU2C, setup 0. The hop of today
       (``partial_q`` to bus) takes 3.08 ns. The proposed hop takes 4.03 ns
       with the RAM beside the adder, 4.38 ns with the RAM 9 columns away
       (RAM to adder 1.10 ns), 4.47 ns for lane 1 with two copies and one of
       them 9 columns away, and 4.76 and 4.78 ns at 20 columns (1.76 ns),
       against 8.13 ns at 123 MHz and 10.85 ns at 92.16 MHz. Lanes 0 and 1
       are 9 columns apart on the floorplan (MULT groups 3 and 4).
     - No change to the proposal. Route the tap engine out of context with
       the floorplan after the change (``flow/ooc.sh``,
       ``flow/ooc/tap_engine_floorplan.py``) and report the copy read to side
       bus kind from ``flow/path_groups.py`` beside the kinds of Failing
       paths.
     - probe routes above. The tap engine and whole-design routes were not
       run
   * - C4
     - low
     - The proposal changes only the latency table, but the RTL and the
       notes then describe the register that is gone. ``tap_mult`` keeps the
       port name ``partial_q`` for a combinational RAM read. The CHAIN END
       comment counts four cycles with the copy output, and the TAP LANES
       comment and Accumulation speak of copy outputs handed on and of a
       read control three cycles ahead of the bus. Latency still puts
       ``dsum_valid`` in slot 4 at nine lanes and slot 3 at eight (now slots
       3 and 2, ``c0 + 33`` and ``c0 + 32``), one and two cycles from period
       ``P + 7`` (now two and three) and the hand-on at three. Design choices
       keeps "the copy output register is kept, so the copy read and the
       chain adder never share a cycle". ``doc/fill.rst`` lists
       ``partial_q`` among the registers and as cut 4, with the cost of a
       pair adder that no longer exists.
     - Rename the port (for example ``copy_data``), and update the two
       comments, Accumulation, Latency, Design choices (with the reason for
       the new choice and C3) and the fill notes in the same change.
     - reading of the change before it lands
   * - C5
     - none
     - Checks that hold, on the RTL and the trial:

       * Latency table. The bin-map read is in ``c0 + 15 + D + j`` and the
         copy read address in ``c0 + 16 + D + j``, unchanged, and the read
         data is valid in that cycle. The bus of lane ``l > 0`` is valid in
         ``c0 + 17 + D + j``, the last lane's in ``c0 + 15 + LANES + j``,
         the sum of both sides in ``c0 + 16 + LANES + j``, the rounded bins
         in ``c0 + 17 + LANES + j``, the collect in ``c0 + 18 + LANES + j``
         and ``dsum_valid`` in ``c0 + 24 + LANES``, as the proposal states.
       * Lanes. Lanes 0 and 1 take their read control from the sequencer in
         the same cycle, so both copies are read in ``c0 + 16 + j`` and lane
         1's bus is valid in ``c0 + 17 + j``. In lane ``l >= 2`` the bus of
         lane ``l - 1`` and the own copy read are both valid in ``c0 + 15 +
         l + j``. The last lane is lane 7 (``D`` 6, bus ``c0 + 23 + j``) or
         lane 8 (``D`` 7, ``c0 + 24 + j``), and ``chain_sum`` still reads a
         register.
       * End pipeline. ``lane_control[LAST]`` is valid in ``c0 + 13 + LANES +
         j``, so ``end_valid[2]`` meets ``chain_sum`` in ``c0 + 16 + LANES +
         j`` with three stages, and ``round_valid`` meets the rounded bins.
       * Output. ``dsum_valid`` is in ``c0 + 33`` (slot 3 of period ``P +
         6``) at nine lanes and ``c0 + 32`` (slot 2) at eight, so the
         latency stays 6 periods. The inverse DFT runs from ``in_valid``, and
         ``tx_side`` fetches sample ``p - LATENCY`` by index in slot 0 of
         period ``p``, so an arrival one cycle earlier leaves the pin
         latency at 154 core cycles. The capture takes its output phases from
         ``out_valid`` and reads its port delay RAM by the output index.
       * Margin. Step 5 of sample ``n`` is read in ``c0 + 21 + D`` and the
         result is taken by the bus register at the end of that cycle, as
         ``partial_q`` took it before. The first copy write of sample ``n +
         2`` into the same half lands at the end of ``c0 + 22 + D``.
       * Reset. Every valid bit from the sequencer to ``dsum_valid`` keeps
         its reset, the shorter end pipeline and ``start_pipe`` included, and
         ``partial_q`` carried no valid bit. ``reset_sweep`` sweeps ``LANES +
         12`` offsets, more than the ``LANES + 10`` cycles from read start to
         ``dsum_valid``.
       * Overflow check. It adds the same ``lane_bus[lane - 1]`` and
         ``copies[side]`` that the bus register adds, now the read data of
         the same cycle.
       * Flip-flops. 204 per multiplier, 3,672 at nine lanes and 3,264 at
         eight, plus 4 of the end pipeline at both counts and 38 of the
         hand-on at nine, so 3,714 and 3,268 in all. No planted fault of
         ``flow/mutants.tsv`` lies in the tap engine.
     - No change.
     - trial run as proposed: all 31 unit runs pass (``reset_sweep`` 28,057
       and ``reset_sweep_9`` 28,921 checks, against 28,009 and 28,873 on
       b964584), ``make lint`` passes. The top-level scenarios, the netlist
       smoke test and synthesis were not run on the trial

The change was built in 1d0e8b5 as reviewed, with C1 and C4 applied, and
passed every tap engine unit case and the CI scenarios. On four seeds its
route overuse at passes 8 to 11 was 1.1 to 3.1 times that of the same seeds
with it, which is the risk that C2 names, so the register went back in 3d8ef39
(``runs/034``).

Crossbar select with the group enable
-------------------------------------

ad6cd79 ends each crossbar select in a LUT4 (``INIT`` ``16'hCA00``) that
chooses between the two four-to-one halves and takes the group enable
``s2_group[g]`` on its D input. The group register becomes a plain flip-flop
on that LUT's F output, which nextpnr 0.11 packs into the LUT's slice, and the
pre-route step only checks that pairing instead of moving 177 to 211
registers. It was reviewed before the change was synthesised, placed or
routed, on the RTL of ad6cd79 against ad37685, ``doc/taps.rst``, the floorplan
notes and ``runs/034`` to ``runs/036``.

Rows K3 and K4 were then decided by the route. On eight fresh seeds of the
netlist ``0c8a11995e6fa1fe`` no route converged (lowest counts 96 to 1,021),
the overuse in the side 0 crossbar pile as before (``runs/038``), so the
select went back to the slice-pair form, and the pairing check and the
select suite of the enabled form left with it.

We worked these cases through the changed RTL and found no fault in them:

* All 104 taps into one destination, and 12 taps on one source beam in a
  104-tap list. The select of a multiplier reads only the 16 ports of its own
  replica and the read-port rule is checked by the list control, so neither
  case reaches the change.
* A source beam in group 0 and one in group 1 in consecutive slots.
  ``s2_group`` is ``01`` and then ``10``, and both group registers reload in
  every cycle, so ``s3_group[1]`` is zero in the first cycle and
  ``s3_group[0]`` in the second. The OR never sees both groups, because
  ``s1_source[3]`` enables exactly one, and it gives zero when neither is
  enabled.
* A slot with no valid tap, and a tap whose delay is not yet filled
  (``s1_delay >= s1_count``). ``s2_group`` is ``00``, the last LUT gives zero
  for D low, and the product adds zero or is masked by the tap valid, as R12
  requires.
* A 104-tap list swapped for another and for a 96-tap list at frame sync. The
  select and its register hold no state from one cycle to the next, and the
  list bank only changes the table entry that drives ``s2_pick`` and
  ``s2_group``.
* A core reset in mid-traffic and the first sample after it. Neither
  ``s2_group`` nor ``s3_group`` has a reset, before or after the change. The
  old register loaded zero whenever ``s2_group`` was low and the new LUT gives
  zero whenever it is low, so the register loads the same value in every
  cycle and no stale bit reaches the multiplier. ``s2_group`` follows
  ``s1_valid`` and falls two cycles after the issue valid. In Icarus the new
  bit is unknown while ``s2_group`` is unknown, where the old ``if`` took the
  clear, but every consumer is gated by a valid that is unknown in the same
  cycles.
* The simulation model against the synthesised form. ``16'hCA00`` gives
  ``C ? B : A`` for D high and zero for D low, and the 4,096-input run below
  confirms it on the netlist.
* ``tb/netlist_smoke.py`` (``YOSYS_CELLS`` still has a model for every cell
  of the new select) and ``flow/check_crossings.py`` (the last LUT is traced
  through F, and the halves still leave through OFX as its fixture plants
  them).

The timing and pairing figures come from a probe of one multiplier's worth of
the crossbar (four selects, their group registers and the OR register),
synthesised with ``synth_ecp5 -nowidelut`` and placed and routed by nextpnr
0.11.1 (``--85k --package CABGA756 --speed 8``, seed 1, I/O left to the tool)
with the select of ad6cd79 and with that of ad37685. The probe is outside the
repository. Neither the whole design nor the nine-lane netlist was
synthesised, placed or routed for this review.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - K1
     - blocking
     - The ``select`` unit suite still asserts 4 LUT4 and 1 L6MUX21 and
       leaves the new ``enable`` input of its testbench unconnected. On
       ad6cd79 its synthesis stops (``selection contains 5 elements instead
       of the asserted 4: t:LUT4``), so ``make unit-test`` and CI fail.
     - The suite asserts 5 LUT4, 2 PFUMX and no other cell, and checks
       ``enable && data[select]`` on all 4,096 inputs, with the inverted
       expected bit of input 3,234 still caught (02369e2).
     - ``select`` suite: 4,096 passed. With ``SELECT_RTL`` it fails on the
       select of ad37685 (4 LUT4), on a last LUT of ``16'hCACA`` that
       ignores the enable and on ``16'hAC00`` (1,024 of 4,096 wrong each)
   * - K2
     - low
     - The pre-route check accepts any LUT on DI and counts only the
       registers that its name match finds. On stand-in cells of two selects
       it passes a netlist in which both registers are fed by another LUT in
       their slice (``pass (2)``), and one in which a register carries
       another name (``pass (1)``), so a renamed or rebuilt register goes
       unchecked. It does fail on a register in another slice and on the
       slice-pair crossbar.
     - ``flow/crossbar_pairs.py`` requires every group register to be fed
       at F by a LUT named ``*.u_select.u_last`` in its own slice, and every
       such LUT to feed exactly one group register (c8356db).
     - ``tests/flow/test_crossbar_pairs.py``, 8 cases, each seen to fail on
       a fault planted in the function. On the probe the function passes the
       select of ad6cd79 (4 registers, each in the slice of its LUT) and fails
       that of ad37685 (``is not fed by the F output of a LUT``, 4 times)
   * - K3
     - medium
     - From the first LUT of a select to the group register the probe takes
       0.88 ns with the change (PFUMX output to the last LUT in the next
       tile 0.58 ns, LUT 0.18 ns, F to DI 0.12 ns) against 0.65 ns with the
       L6MUX21 (0.18 ns, then 0.47 ns to M in the next tile). The LUT costs
       what the L6MUX21 did, but the half output now takes general routing
       and the register input a local hop, so a crossbar path whose register
       the pre-route step had put beside its select gains about 0.23 ns.
       Seed 66 met the core clock by 0.26 ns (``runs/036``), and its worst
       path after the move is not recorded. The halves are also free to
       separate (in the probe the halves and last LUT of one bit sit in three
       tiles), which the slice pair did not allow.
     - None before the route. Route seeds 66 and 71 and the six others of
       ``runs/036``, and give the worst crossbar path of each beside its
       figure on 2b9a8d3.
     - not run
   * - K4
     - medium
     - Each bit now has two half outputs in general routing, where FXA and
       FXB were dedicated wires, and its register input moves into the slice.
       That is 1,872 routed half nets in place of 936 routed ``picked`` nets,
       936 more in the two crossbar piles, which carried the highest RUDY
       demand of ``runs/034``. The selects take 5 LUT4 and 2.5 slices a bit
       instead of 4 LUT4 and 2 slices, 2,340 slices instead of 1,872 for
       the 936 bits, while the flip-flops stay at 936. Only 2 of 8 seeds of
       2b9a8d3 converged, so the change can move the route either way.
     - None before the route. Compare the overuse at pass 8 and the lowest
       overuse of the same eight seeds with ``runs/036``, and the RUDY of the
       pile windows with ``flow/route_demand.py``.
     - not run
   * - K5
     - low
     - The change edits no document. ``doc/taps.rst`` and the floorplan notes
       still describe the slice-pair select, the register cleared on
       ``!s2_group`` and the register move, and ``doc/testbench.rst`` the
       old ``select`` suite.
     - The three documents updated (60ad912).
     - none, documents are not checked in CI

The fill follows from the probe counts and was not synthesised. Per
multiplier the crossbar goes from 208 to 260 LUT4 with 104 PFUMX, no L6MUX21
(52 before) and 52 flip-flops, and over 18 multipliers from 3,744 to 4,680
LUT4 with 936 L6MUX21 fewer. The inverters of the old synchronous clear (two
per multiplier) were already folded into LSRMUX, so the 19,512 LUT4 of
c78dfe8 in ``doc/fill.rst`` would become about 20,448 and its LUT sites
(LUT4, two per CCU2C, six per DPR16X4) about 50,134 of 83,640. The group
registers lose their LSR, so they no longer restrict which flip-flops share
their slice. In the probe synthesis names the ``s2_group`` flip-flops after
the ``enable`` net of a select (``group[1].select[0].u_select.enable``),
which moves them in a ``--registers`` listing but not between units.

On ad6cd79 with the fixes, every tap engine unit case passes
(``tests/unit/taps/run.sh``, 31 runs, a flipped expected bit caught), the
``select`` suite passes, ``make lint`` passes, ``python3 -m pytest
tests/flow`` passes (255 tests) and ``make four-state`` judges 159,295 pin changes with none
unknown and catches its planted fault. The top-level scenarios, the netlist
smoke test, synthesis and every place and route of the design were not run.

List control count in flip-flops
--------------------------------

fe66d26 keeps the two shadow valid counts of ``tap_list`` in a packed array of
flip-flops instead of the distributed RAM with three write ports that
synthesis made of the unpacked array, and registers the count step
(``count_up``, ``count_down``) in ``COMMIT_CHECK`` so that ``COMMIT_CLAIM``
only adds a registered step. It was reviewed before it was built, on the RTL
of fe66d26 and ``doc/interface.rst``. A commit decoded in cycle ``t`` is in
``COMMIT_CHECK`` at ``t + 1`` and in ``COMMIT_CLAIM`` at ``t + 2``, the flag
and the count change at the end of ``t + 2`` and ``reg_ack`` rises at
``t + 10``. We worked these cases through the RTL cycle by cycle and found no
fault in the change itself:

* The four kinds of commit. The new valid bit (``staged[0][23]``) is written
  only by a staged word 0, which needs the sequencer in ``IDLE``, and the old
  flag is the two-step read of ``t``. Invalid to valid steps up, valid to
  invalid steps down, valid to valid and invalid to invalid leave the count,
  all at the end of ``t + 2`` as before.
* Two commits back to back. The second is decoded at ``t + 11`` at the
  earliest and takes its flags from the banks written at the end of
  ``t + 2``. Its own step is registered at ``t + 12``.
* Both shadow banks. ``shadow`` changes only at a swap, which needs
  ``pending``, and no commit is decoded under the lock, so the bank is the
  same from ``t`` to ``t + 2``.
* ``LIST_START`` decoded at ``s`` clears the count at the end of ``s + 1``, so
  a commit decoded at ``s + 2`` or later starts from zero. A ``LIST_START``
  cannot meet a commit in ``COMMIT_CHECK`` or ``COMMIT_CLAIM``, because the
  decoder sends one access at a time and the sequencer decodes only in
  ``IDLE``.
* ``LIST_ARM`` straight after the last commit. ``over_limit`` follows the new
  count at the end of ``t + 3``, eight cycles before the arm can be decoded.
  The arm is refused at 105 and 108 valid entries and taken at 104, and a
  104-tap list is swapped for another and for a 96-tap list.
* ``LIST_STATUS`` right after a commit reads the count of ``t + 3`` or later.
* Core reset in a commit. The reset takes the sequencer to ``IDLE`` at once,
  so the flag and the count change together or not at all. The step
  registers have no reset, like the ``old_valid`` they replace, and are
  harmless because ``COMMIT_CLAIM`` is entered only from ``COMMIT_CHECK``,
  which writes them. The mix of image and table words left by a reset in
  ``COMMIT_WORDS`` is that of P4.
* Width. The count moves only with a flag change, so it equals the number of
  set flags, 0 to 108 at nine lanes, and never wraps in 8 bits.
* The new simulation check compares the step with ``valid_bank`` before the
  ``COMMIT_CLAIM`` write. Nothing writes the flags, the staged words or the
  held position between the two cycles, so it cannot fire on a correct
  design. Icarus compiles the packed array (``tap_list`` alone, with the
  enum cast of the four-state copy).

Whether the change removes the worst path of ``runs/033`` needs an out of
context route, which was not run.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L1
     - low
     - No unit case commits an invalid entry over an invalid position. With
       ``count_down <= !new_valid`` planted in fe66d26, such a commit would
       step the count down (from 0 to 255, which refuses every later arm),
       and still ``tap_limit_9``, ``registers_9``, ``reset_9`` and
       ``full_9`` all pass.
     - 855d8a2. ``registers`` commits an invalid entry over a freed and over
       a never written position and reads ``LIST_STATUS``.
     - ``registers`` and ``registers_9`` pass on fe66d26 (151,924 and
       164,376 checks). With the plant ``registers_9`` stops on the new check
   * - L2
     - low
     - The commit was not built or simulated, so its simulation check had
       not been seen to fail. With ``count_up <= new_valid`` planted (valid
       over valid steps up), ``tap_limit_9`` still passes, because it never
       rewrites a valid entry as valid.
     - None to the RTL. The check stops ``registers_9`` on the plant with
       "tap_list: the count step differs from the entry and its old flag".
       845b7e9 removes that check, and L2 now rests on the count and flags
       check (L9), which stops ``registers_9`` and ``reset_build_9`` on the
       plant with "tap_list: a shadow count differs from its valid flags".
     - planted runs of ``registers_9`` for L1 and L2, both stopped by the
       check
   * - L3
     - low
     - List control in ``doc/taps.rst`` names three decode registers, each
       with a check seen to fire, and not the count step that fe66d26 adds.
     - 04d3144 adds the count step and the packed counts to that list.
     - reading

On 04d3144, whose RTL is that of fe66d26, all 31 tap engine unit runs pass
and a flipped expected bit is caught. On the same RTL ``make lint`` passes and
the scenarios ``ci_lists``, ``ci_lists_9``, ``list_swap_104`` and
``list_reload`` pass (256,959, 257,055, 257,717 and 99,768 checks). ``long_lists`` and
``long_lists_104`` belong to ``make long-runs`` and were not run, and
``tb/run.py`` refuses them (``unknown keys expected_from``). Synthesis, the
four-state run and the routes were not run.

History output in two copies
----------------------------

c33e3f8 registers every history read port twice, ``near_q`` for lanes 0 to 3
and ``far_q`` for lanes 4 to 8 (``HISTORY_SPLIT`` 4), both with ``keep``, so
that the crossbars of a side can form two piles, each nearer its own lanes,
instead of the one pile between DSP row 34 and EBR row 46. It was reviewed
before the change was synthesised for the whole design, placed or routed, on
the RTL of c33e3f8 against b071954, ``doc/taps.rst``, the floorplan and fill
notes and ``runs/034`` to ``runs/036``.

We worked these cases through the changed RTL and found no fault in them:

* All 104 taps into one destination, and 12 taps on one source beam in a
  104-tap list. Tap position ``6 k + s`` lies in lane ``k / 2``, so a list
  that fills positions 0 to 103 puts 48 positions in lanes 0 to 3 (near copy)
  and 56 in lanes 4 to 8 (far copy). Both copies load the same read data on
  the same edge, so the 12 reads of one beam see the same values whichever
  lanes hold them, and the read-port rule (one delay per replica, beam and
  slot) is untouched.
* The index arithmetic. Lanes 0 to 3 take ``side * 16 * 26``, as before.
  Lanes 4 to 8 take ``(32 + side * 16) * 26``, which is ``(copy * 32 + port) *
  26`` for copy 1 and port ``side * 16``, the first beam of the replica of
  that side. Each copy is one register after ``read_data``, as ``history_q``
  was. Two faults planted in copies of the RTL, the far copy one cycle late
  and lanes 4 to 8 reading the other replica, each fail every case of the tap
  engine unit test (``full_9``: 67,599 and 67,600 of 103,439 checks).
* A 104-tap list swapped for another and for a 96-tap list at frame sync. The
  copies hold no list state, and the bank only changes the delay table entry.
* A core reset in mid-traffic and the first sample after it. Neither
  ``history_q`` nor the copies has a reset, before or after the change. The
  copies reload in every cycle, and a stale value is never selected, because
  ``s2_group`` follows the issue valid and the history count, as before.
* The fill. A probe synthesis of ``tap_history`` alone with the keep step of
  ``flow/synth.tcl`` gives 3,440 flip-flops and 96 DP16KD against 2,608 and
  96 on b071954, so the design goes from 59,820 to about 60,652 flip-flops,
  71.5% to 72.5% of 83,640. ``flow/check_copies.py`` passes the probe
  netlist (216 kept registers). Without the keep step synthesis merges the
  copies (1,508 flip-flops), and the check fails with every one of the 832
  ``near_q`` bits named as the same flip-flop as ``far_q``.
* Names. The new flip-flops are named ``u_history.read_port[p].near_q`` and
  ``far_q``, so ``flow/fill_units.txt`` still counts them as History.
  ``tests/cases/fill_*`` are hand-written netlists for the fill script and
  stay valid. ``constraints/floorplan.py`` fixes only the DP16KD of a read
  port, and neither ``tb/`` nor ``flow/mutants.tsv`` names the history
  outputs. A build with four lanes or fewer would leave ``far_q`` without
  loads and fail the copy check, but every build has nine.
* The RAM-to-copy path. Lane 8 (x 105 to 110) is 97 columns from the RAMs of
  beam 0 (x 8), and its pile can be no farther. The one routed DP16KD read in
  our records took 5.49 ns over 103 tiles, (105,70) to (63,9), and arrived at
  9.75 ns against the 10.85 ns period (``runs/025``). A far copy placed at its
  pile therefore meets the core clock on an uncongested route, and the path
  class is the one the single register had.

The figures come from ``make lint``, ``tests/unit/taps/run.sh`` and a probe
synthesis of ``tap_history`` alone (yosys 0.69, ``read_slang``,
``synth_ecp5 -nowidelut``), which is outside the repository. Neither the whole
design nor the nine-lane netlist was synthesised, packed, placed or routed,
and the top-level scenarios were not run.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - H1
     - medium
     - The change rests on the router heatmaps of the failing seeds of
       release 2.0, but no run record holds them. Its comment and commit
       message cite ``runs/038``, which holds only the seed list and the
       commit of its first attempt.
     - The comment no longer cites a run (ce7c1d4). The heatmap figures of
       seeds 62, 63, 64, 68 and 70 of ``170983d2e1ad007b`` must go into a run
       record, with lines from ``flow/route_heatmap.py``, before the change
       is routed.
     - ``runs/038`` (Where the routes of release 2.0 turn, e7382b7), written
       before the route of the change
   * - H2
     - medium
     - Lanes 0 to 3 lie at x 31 to 64, so the near pile stays in the window
       that the heatmaps name (x 36 to 60, y 26 to 50), with four of nine
       crossbars, and every one of
       the 416 side 0 history bits still enters it through its near copy.
       The far copies of beams 0 to 7 (RAMs at x 8 to 61 on row 46, inside
       that window) now run east to lanes 4 to 8, 208 nets that start in
       the window or cross it. The window loses about five ninths of its
       select LUTs and gains these wires, so the overuse can move either way.
     - None before the route. Route seeds 62, 63, 64, 68 and 70 and the two
       that converged (66, 71) with ``HEATMAP=1``, and compare the lowest
       overuse, its share in the window and the worst RAM-to-copy path with
       ``runs/036``.
     - not run
   * - H3
     - low
     - The change edits no document. ``doc/taps.rst`` describes one history
       register, ``doc/fill.rst`` counts 832 history output flops and offers
       cut 10 without noting that it undoes the split, and the floorplan
       notes describe one pile per side.
     - The three documents updated (e18076d).
     - none, documents are not checked in CI

Points settled in the specification
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Point
     - Where it is settled
     - Covered by
   * - A register handshake level flipped by a reset gives a phantom or a
       repeated access.
     - Interface, "Where requests meet" (access during and first access after
       a core reset) and Specification, "Resets" (no port accepts a transfer
       in reset). The core's ready level is cleared by its reset and set again
       only after the request has been seen low.
     - ``reset_history`` (reads into and out of a core reset),
       ``usb_clock_stop``, Murphi models ``reg_access`` and ``reg_xing``
   * - A trigger pin edge during an offload.
     - Interface, "Where requests meet", and Specification, "Trace capture":
       the edge is ignored and counted in ``CAP_TRIG_IGNORED``.
     - ``trigger_offload``
   * - Which registers each domain's reset clears.
     - Specification, "Resets", and the reset table of Clocks and resets.
     - ``reset_history`` (list, swap count and timeline registers after a
       core reset), ``reset_pin``

Swap decode from a guard flag
-----------------------------

1cf5697 sets a flag (``guard_met``) on the step of the arm counter to
``ARM_GUARD``, clears it on a swap, an arm and a core reset, and decodes the
swap as ``guard_met && tl_run && tl_frame_start`` in place of ``pending &&
!mapping && tl_run && tl_frame_start && arm_timer == ARM_GUARD``. A
simulation check stops the run whenever the flag differs from ``pending &&
!mapping && arm_timer == ARM_GUARD``. It was reviewed before it was built, on
the RTL of 1cf5697 against 79e8a1b, ``doc/taps.rst`` and ``runs/038``, at
nine lanes (``LANES`` 9, ``TAP_LIMIT`` 104). ``d`` is the cycle in which the
arm is decoded, one cycle after the request reaches the list.

We worked these cases through the RTL cycle by cycle. The change holds in
all of them, and the swap falls in the same cycle as with the old decode:

* A 104-tap list armed and swapped at the next frame sync, then another
  104-tap list and a 96-tap list. The counter is 0 at ``d + 1`` and 67
  (``ARM_GUARD``) from ``d + 68``. The step from 66 to 67 sets the flag,
  which then holds because the counter stops. The swap edge clears the flag
  and ``pending`` together and sets ``drain``. The counter stays at 67, so
  the check compares 0 with 0 until the next arm. The number of taps does not
  reach the decode.
* An arm whose guard runs out with the timeline stopped. The flag holds from
  ``d + 68``. The timeline raises ``tl_run`` and ``tl_frame_start`` on the
  same edge and the engine's arrival registers keep them together, so the
  swap takes the first frame start, at index 0, as before. An arm decoded
  less than 68 cycles before the first frame start swaps at frame 1.
  ``tl_frame_start`` is never high without ``tl_run``, so the ``tl_run`` term
  costs only a LUT input.
* A frame start in the cycle in which the guard runs out. The flag and the
  old counter compare both become true at ``d + 68``, so both decodes swap in
  that cycle, and both wait for the following frame when the frame start
  comes a cycle earlier.
* A second arm while pending or draining. An arm needs ``locked`` low,
  ``locked`` follows ``pending``, ``drain`` and ``mapping`` a cycle late, and
  ``drain`` rises on the edge on which ``pending`` falls. In ``d + 1``, before
  ``locked`` rises, the sequencer is in ``RESPOND`` and decodes nothing. The
  flag is therefore never high at an arm (G3).
* A core reset during the guard, during the map build, while the flag waits
  for a frame start, in the cycle of the swap and in the cycle after it. The
  flag has the asynchronous reset of ``pending`` and the counter. A reset
  before the swap edge drops the arm and unlocks the shadow list. A reset
  after it keeps the new active bank, ``SWAP_FRAME`` and ``SWAP_COUNT``,
  which have no reset, and clears ``drain`` and the swap indices, so the new
  list restarts at index 0. A reset asserted within the setup time of the
  swap edge can load some of the registers without reset and not others,
  because their enable falls with the flag. The old decode fell with
  ``pending`` in the same way, so this is unchanged.
* ``ARM_GUARD`` against the map build. ``mapping`` is high from ``d + 2`` to
  ``d + 15`` and the counter equals ``map_step + 1`` throughout, so the build
  ends with the counter at 14 and its last bin write lands at the end of
  ``d + 16``, 52 cycles before the flag can rise. ``!mapping`` is therefore
  implied for any guard of 15 or more, and the lock keeps a second build from
  starting under a pending arm. The induction probe below holds at a guard of
  15 and gives a trace at 14.
* The check runs on every edge, also in reset, where the flag, ``pending``
  and the counter are all 0. In Icarus an unknown flag before the first reset
  makes the condition unknown, which does not stop the run.
* Names. ``flow/mutants.tsv`` has no row in ``tap_list``, and nothing in
  ``tb/``, ``flow/`` or ``constraints/`` names ``do_swap``, ``arm_timer`` or
  the flag. The flag sits in ``u_list``, so ``flow/fill_units.txt`` counts it
  as tap list. ``runs/038`` names ``do_swap`` for seed 84, which stays a true
  record of that run.

Each fault below was planted in a copy of the ``tap_list`` of 1cf5697 and
run through the 22 unit runs of that commit and through ``arm_guard``
(4f50677). The last two move the guard itself, which the check cannot see
because it uses the same ``ARM_GUARD``.

========================================  ==========================================
Fault                                     Result
========================================  ==========================================
flag set at ``ARM_GUARD - 2``             every run stops on "tap_list: the guard
                                          flag differs from the timer" a cycle
                                          before the guard of its first arm
flag not cleared by the swap              every run stops on the check in the cycle
                                          after its first swap
flag not cleared by an arm                every run passes, ``arm_guard`` with
                                          118,082 checks (equivalent, G3)
flag not cleared by the core reset        the 22 runs pass, ``arm_guard`` stops on
                                          the check at the first edge of its reset
                                          with the flag high (G1)
guard one cycle longer                    the 22 runs pass, ``arm_guard`` fails
                                          7,310 checks, the first at index 2368
                                          (``LIST_STATUS`` still pending) (G2)
guard one cycle shorter                   the 22 runs pass, ``arm_guard`` fails
                                          4,097 checks, the first ``SWAP_FRAME``
                                          read 0x12 where 0x13 is due (G2)
========================================  ==========================================

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - low
     - No unit case or scenario resets the core while the flag is high. With
       the reset clear of the flag taken out, all 22 unit runs pass, and the
       flag left high would swap in the shadow bank at the first frame start
       after the restart, with no arm and the bank unlocked.
     - 4f50677. ``arm_guard`` resets the core while the flag waits for a
       frame start some 500 cycles away.
     - ``arm_guard`` stops on the check with the plant
   * - G2
     - low
     - No case arms within a cycle of the guard or with the timeline stopped.
       ``registers_9`` arms 8 cycles short of the guard and 4 beyond it, so
       a guard one cycle longer or shorter passes all 22 runs, and the claim
       that the swap cycle is unchanged had no test.
     - 4f50677. ``arm_guard`` arms a 104-tap list with the timeline
       stopped, a 104-tap list at the shortest lead that takes a frame start
       (the flag rises in the cycle of the frame start) and a 96-tap list one
       cycle short of it.
     - ``arm_guard`` passes on 1cf5697 and with the ``tap_list`` of 79e8a1b,
       118,082 checks each, and fails with the guard a cycle longer or
       shorter
   * - G3
     - low
     - The clear of the flag on an arm never acts, because an arm needs the
       lock low and the flag implies ``pending`` a cycle earlier. Its
       removal passes every unit run.
     - None to the RTL. The clear is kept so that the flag restarts with
       the counter should an arm ever be taken while pending. The plant
       stays listed as equivalent.
     - induction probe: the properties hold without the clear, and the flag
       is low at every arm
   * - G4
     - low
     - The comment of 1cf5697 says that the swap reaches some 170 enables
       across the list and the engine and cites seeds 84 and 86. The swap
       enables 133 flip-flops, all in ``tap_list`` (131 on 79e8a1b), and
       ``runs/038`` names the swap decode for seed 84 alone. Seed 86 missed
       by 0.38 ns on the stream map read address, which 79e8a1b addresses.
     - 3e1f08a gives some 130 list registers and seed 84.
     - probe synthesis, reading of ``runs/038``
   * - G5
     - medium
     - The timing gain is not shown. The path of seed 84 begins with 5.75 ns
       of route from ``taps_frame_start`` at (29,56) to (68,72), which the
       change does not shorten. It removes one LUT level between
       ``tl_frame_start`` and 129 of the enables (0.18 ns of logic in the
       figures of ``runs/038``, and the net after it) against a miss of
       0.42 ns.
     - None before the route. Route seed 84 and the other seven seeds of
       ``runs/038`` on a netlist with 1cf5697, and give the worst path
       through ``do_swap`` of each against its figure there.
     - not run
   * - G6
     - low
     - 1cf5697 edits no document. ``doc/taps.rst`` lists four decode
       registers and describes the swap from the guard counter alone.
       ``doc/interface.rst``, ``doc/control.rst`` and ``doc/units.rst`` give
       only the arm lead and the frame start, which do not change.
     - 483a54b adds the flag to the decode registers, derives the guard from
       the request to the earliest frame start and its margin over the map
       build, and lists ``arm_guard``.
     - reading

The formal figures come from a probe outside the repository: ``tap_list``
alone at nine lanes, read with ``read_slang``, ``async2sync`` and
SymbiYosys with ``smtbmc yices``, the reset assumed in the first cycle.
Three properties (the flag equals its definition, the flag is low at every
arm, and the new swap decode equals the old one in every cycle out of reset)
were proved by k-induction at depth 4, with five auxiliary invariants on the
counter, the map step, the build start and the lock. A bounded run of 90
cycles also passes. The proof fails with the flag set at ``ARM_GUARD - 2``
(a trace at step 69 in the bounded run), with the swap not clearing the flag,
with the reset not clearing it and with a guard of 14 (a trace at step 17).
The enable counts come from a probe synthesis of ``tap_list`` alone (yosys
0.69, ``read_slang``, ``synth_ecp5 -nowidelut``) on both commits: 1,838
flip-flops and 2,544 LUT4 against 1,837 and 2,551, and 129 of the 133
enables one LUT behind ``tl_frame_start`` where they were two LUTs behind.

On 1cf5697 ``make lint`` passes and all 22 tap engine unit runs pass with the
flipped expected bit caught. With ``arm_guard`` (4f50677) all 24 pass. The
scenarios ``list_swap_104``, ``ci_lists_9`` and ``list_reload`` pass
(257,838, 257,176 and 99,889 checks, pin latency 154 core cycles), as do
``reset_core_104`` and ``reset_history`` (128,525 and 128,205 checks), and
``make four-state`` judges 159,288 pin changes with none unknown and catches
its planted fault. The plants were not run at the top level. Synthesis of the
whole design, the netlist smoke test, the long runs and every place and route
were not run.

Route table address from copies
-------------------------------

79e8a1b reads the route table (``u_route``) of every stream map at an address
made from registers of that stream (``map_copy``, ``bank_copy``,
``slot_copy``), in place of one LUT of ``mapping``, ``map_bank``, ``shadow``
and ``slot`` that fed all 18 tables. It also gives the stream map copies and
the lane read control (``control_valid``) core reset copies of their own (11
and 12, so 13 copies in all) and writes the transmit output buffer at a 4-bit
copy of the inverse DFT index (``out_address``). We reviewed it against
8ddf394 before it was built, on the RTL, ``runs/038`` and the tap and clock
notes. In the list control a request decoded in cycle ``r`` is held from
``r + 1``. An arm answers at ``r + 2`` and its build runs steps 0 to 13 in
``r + 2`` to ``r + 15``, reading slot ``s`` of the tables in step ``s + 6``. A
commit is in ``COMMIT_CHECK`` at ``r + 1`` and in ``COMMIT_CLAIM`` at
``r + 2`` and answers at ``r + 10``. A swap decoded in cycle ``S`` changes
``shadow`` at ``S + 1`` and ``bank_copy`` at ``S + 2``.

We worked these cases through the changed RTL at nine lanes (``LANES`` 9,
``TAP_LIMIT`` 104) and found no fault in its logic:

* All 104 taps into one destination, and 12 taps on one source beam in a
  104-tap list. The copies change where the table address comes from and not
  what is read, so the local entries and bins follow from the same route
  words as before.
* Read ports per replica and slot. A commit compares the other eight streams
  of its replica, each reading its own table at its own ``slot_copy``. Every
  stream loads that copy from ``request_slot`` on the same ``req_fire`` as the
  central ``slot``, so all eight read the held slot in ``COMMIT_CHECK``.
* A 104-tap list swapped for another and for a 96-tap list. ``bank_copy``
  differs from ``shadow`` in ``S + 1`` only. The lock has been high since the
  arm and stays high until ``tl_index`` is 32 past the swap index, more than
  180 cycles later, so no commit or arm is decoded near the swap. A build
  never meets a swap, because the swap waits for the arm guard (67 cycles)
  and for ``mapping`` to fall, and the build takes 16.
* ``LIST_START``, a commit and ``LIST_ARM`` back to back. The clear of a
  ``LIST_START`` decoded at ``s`` lands at the end of ``s + 1``. The commit
  reads the tables at ``r + 1`` with ``slot_copy`` loaded at the end of ``r``.
  An arm decoded at ``r + 11`` reads slot 0 at ``r + 19``, 16 cycles after the
  entry was written, and ``map_copy`` rises with ``mapping``.
* A core reset in a build, in a commit, and the first request after it. All
  13 copies fall with ``core_go`` and are released on one edge. A reset in a
  build clears ``mapping`` and ``map_copy`` together and clears ``pending``,
  so the half-built bins of the shadow bank are never swapped in, and the
  next arm builds them again from step 0. A reset in a commit takes the
  sequencer to ``IDLE``, and the first request loads ``slot_copy`` on its own
  ``req_fire``. No case made either reset before A3.
* The farthest lane. Lane 8 (x 105 to 110) gets no new path from the list
  control, and its map writes still pass the two configuration registers of
  the lane. Copy 12 drives the nine ``control_valid`` flops from x 31 to
  x 110, about 40 columns each way from a copy placed between them. At the
  rate of the seed 88 net of copy 10 (11.48 ns over 60 tiles, ``runs/038``)
  that is about 7.7 ns of the 10.85 ns period.
* The output buffer. ``index_copy`` loads on ``stage[DONE]`` together with
  ``out_index`` and has no reset, so it equals ``out_index[3:0]`` whenever
  ``out_valid`` is high. It drives only the write address of the entry RAMs.
  The tag bits, ``entry_valid`` and the write bypass still take
  ``out_index``, but their loads are the two tag RAM cells and the send
  logic, not the data RAMs.
* Unknown values. ``bank_copy`` is defined from the first clock edge in
  reset, and with the fix of A1 ``slot_copy`` is reset, so the route read is
  no longer unknown between a reset and the first request, as it was with
  ``slot`` before.
* Names. The new flops lie under ``u_core.u_taps.u_list``, ``u_core.u_idft``
  and ``u_tx``, so ``flow/fill_units.txt`` counts them in the tap list, the
  inverse DFT and the transmit side. ``constraints/floorplan.py`` names no
  changed cell, and ``flow/mutants.tsv`` anchors no changed line.
  ``tb/korat_tb.sv`` names copies 11 and 12 at the tree output and at
  ``u_core.rst_n[4]`` and ``u_core.rst_n[5]``, 40 names in all.
* The fill. A probe synthesis of ``tap_list`` alone gives 1,819 flip-flops
  on 8ddf394, 1,905 on 79e8a1b and 1,909 on 7888480, which is 90 more (18
  streams with one map, one bank and three slot bits). The two reset copies
  add 4 flops and the index copy 4, so the design goes from the 60,670
  flip-flops of attempt 2 in ``runs/038`` to about 60,768, 72.7% of 83,640.
  ``tap_list`` goes from 2,495 to 2,554 LUT4.

Each simulation check of the change, and each check of the new unit case,
was seen to stop a run on a fault planted in a scratch copy of 7888480 and
4eff833:

.. list-table::
   :header-rows: 1
   :widths: 32 22 23 23

   * - Plant
     - Check
     - Stopped
     - Passed
   * - ``bank_copy`` takes ``active`` (inverted)
     - route table address copy
     - ``registers_9``, ``reset_build_9``
     -
   * - ``slot_copy`` loaded a cycle after ``req_fire``
     - route table address copy
     - ``reset_build_9``
     - ``registers_9``, ``full_9``, ``tap_limit_9``, ``reset_9``
   * - ``map_copy`` never cleared
     - map step copy
     - ``registers_9``, ``reset_build_9``
     -
   * - ``map_copy`` left out of the map reset
     - map step copy
     - ``reset_build_9``
     - ``reset_9``, ``reset_sweep_9``, ``registers_9``, ``full_9``,
       ``tap_limit_9``
   * - ``out_address`` one above the index
     - output buffer address copy
     - ``ci_lists_9``
     -
   * - ``u_core.rst_n[4]`` released one edge late
     - reset copy list
     - ``ci_lists_9`` (``released at core edge 52``, ``u_tx.rst_n`` at 51)
     -
   * - ``W_RESET`` expecting ``REFUSED`` of an accepted arm
     - answer before the reset
     - ``reset_build_9`` (``status 0, expected 3``)
     -
   * - ``W_RESET`` with a reset of 0 cycles
     - script line
     - ``reset_build_9`` (``cannot be parsed``)
     -

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - A1
     - medium
     - In a probe synthesis of ``tap_list`` alone with the keep steps of
       ``flow/synth.tcl``, the central ``slot`` is the flip-flop of
       ``stream_map[15].slot_copy`` and the bank bit of ``table_waddr`` and
       ``port_waddr`` is that of ``stream_map[10].bank_copy``. Each has the
       same inputs and no reset, and synthesis keeps the kept one. Those two
       copies then drive the write addresses of every route table and lane
       group, so they cannot sit beside their own tables.
     - The bank and slot copies take the map reset copy (7888480), so no
       register without ``keep`` shares a copy's flip-flop.
     - Probe: five such names on 79e8a1b, none on 7888480. Unit suite and
       seven scenarios pass on 7888480
   * - A2
     - low
     - ``flow/check_copies.py`` compares kept registers only with each
       other, so it passes the netlist of A1 (``108 kept registers, every
       one drives its own loads``), and the whole-design check would too.
     - None here. The synthesis script could mark every register output
       before synthesis, so that the check can name a plain register on a
       kept flip-flop.
     - not covered
   * - A3
     - medium
     - No case resets the core in a map build or in a commit. With
       ``map_copy`` left out of the map reset, a reset in a build leaves it
       high while ``mapping`` is low, and ``reset_9``, ``reset_sweep_9``,
       ``registers_9``, ``full_9`` and ``tap_limit_9`` pass.
     - ``reset_build_9`` (4eff833) resets the core in each cycle from the
       arm decode to the cycle after the build (steps 0 to 13 each once) and
       from a commit decode to the cycle after its answer, with the new
       testbench command ``W_RESET``.
     - ``reset_build_9`` passes on 4eff833 (96,515 checks) and stops on the
       plant
   * - A4
     - low
     - Every commit of every case follows the five staged writes of its own
       position, whose requests carry the same slot, so a slot copy loaded a
       cycle late still holds the right slot in ``COMMIT_CHECK``. A host that
       reads another slot between the staged words and word 5 would get the
       clash check of the wrong slot.
     - ``reset_build_9`` reads a third slot before each commit that follows
       a reset (4eff833).
     - ``reset_build_9`` stops on the plant, four earlier cases pass it
   * - A5
     - medium
     - Copy 10 keeps the list sequencer and the chain end. On seed 83 the
       list control sat at x 60 (``active``), and ``end_valid`` to
       ``dsum_valid`` follow lane 8 at x 105 and beyond, about 50 columns,
       against the 54 columns of the seed 88 net that missed by 1.31 ns.
     - None before the route. Give the worst release path of copies 10 to
       12 on the routes of the change.
     - not run
   * - A6
     - low
     - Nothing checks which copy a unit takes. Every copy is released on
       one edge, so the reset copy list passes whichever copy drives a load,
       and the unit testbench ties ``map_rst_n`` and ``lane_rst_n`` to
       ``rst_n``. A ``map_rst_n`` wired to copy 10 would pass every check and
       keep the seed 88 net.
     - None here. A netlist check of the LSR driver of the stream map and
       ``control_valid`` flops would cover it.
     - not covered
   * - A7
     - low
     - The change edits no document. ``doc/clocks.rst`` still gives eleven
       copies in the core reset notes (with their list of units) and in the
       ``core_reset`` crossing row. The README gives 34 reset copy names in
       the status row for core reset copies and describes eleven copies
       behind the synchroniser. ``doc/taps.rst`` lists no address copy.
     - ``doc/taps.rst`` updated with this section. ``doc/clocks.rst`` and the
       README must say 13 copies (the stream maps and the lane read control
       added to the units) and 40 names.
     - none, documents are not checked in CI

On 79e8a1b ``make lint`` passed, all 22 tap engine unit runs passed with the
flipped expected bit caught, and ``ci_lists_9``, ``list_swap_104``,
``reset_core_104`` and ``reset_history`` passed (257,176, 257,838, 128,525 and
128,205 checks, both reset passes with 40 copies compared). On 7888480
``make lint`` passed and seven scenarios passed: the same four with the same
counts, ``reset_pin_104`` (133,304), ``one_destination_104`` and
``beams_12_104`` (26,758 each). On 4eff833 ``make unit-test`` passed all six
suites, with 24 tap engine runs. The probes are ``tap_list`` alone on
8ddf394, 79e8a1b and 7888480 and the inverse DFT alone on 79e8a1b (yosys
0.69, ``read_slang``, ``synth_ecp5 -nowidelut``), outside the repository.
Synthesis and packing of the whole design, ``make ci``, the other CI and
release scenarios, the four-state run, the netlist smoke test, coverage, the
planted faults of ``make mutants``, ``make crossings`` and every place and
route were not run.

Bring-up registers and full-rate write
--------------------------------------

This section reviews the RTL of the bring-up registers and of the full-rate
USB write, ``git diff ecd2d76 0ec3afa -- rtl/``, against the interface
document (Bring-up registers, Where bring-up requests
meet), the receive, capture, control and clock notes. The units are the eye
readback and the link checkers (``rx_side``, ``rx_align``, ``rx_group``,
``rx_link_check``, ``elastic_buffer``), the transmit pattern (``tx_side``,
``tx_pattern``), the DQ clock phase and the memory test (``cap_phase``,
``cap_pins``, ``cap_memtest``, ``cap_sdram``, ``capture``, ``cap_core`` and
the SDRAM PLL of ``korat_top``) and the bridge (``usb_bridge``). The memory
test counters are being restructured for timing at the same time, so we
reviewed their logic and not their timing. The time ``T`` is the SDRAM period
(7.512 ns), a step is ``T/32`` (0.235 ns), and slots are counted from the
cycle of ``tl_sample_start``.

We worked these cases through the RTL cycle by cycle:

* The checker and the port stream on the one buffer address register. The
  port read loads it in slot 0 and takes ``read_raw`` at the end of slot 1.
  The checker loads it only in a cycle of ``check_slot`` without
  ``tl_run && tl_sample_start`` and captures the entry in the next cycle, so
  a load of the port never falls between a checker load and its capture.
  ``check_slot`` is a register of ``free_slot``, which jumps to 1 after every
  sample start. At the start of the timeline the checker slots come at least
  three cycles apart whatever the phase of ``free_slot`` was (the chain needs
  three), and a checker slot on the first sample start loses to the port.
  The port read never loses its slot.
* The pointer of the checker. ``pending`` and ``behind`` are a cycle old, and
  ``moved`` blocks the cycle after every load, jump and change of live, so
  neither flag is used on a stale pointer. A jump can come no earlier than
  the second cycle after a load, which is the entry stage of that load, and
  the jump has priority over the chain update there. The chain is therefore
  never set again after a jump, and a word whose tag does not follow its
  predecessor is never compared with a stepped state. The written index
  lags the write by a group cycle and three core cycles, so an entry 11
  behind in the core is at most 12 behind the group and is read at least 3
  samples before it is overwritten.
* The eye copy. The fields are written only in ``CENTRE`` and
  ``LANE_LOAD``, 260 group cycles before the toggle, and the core copies them
  two or three core cycles after it, only while ``group_run`` is high. The
  notes bound the steady time after the toggle by the 32 normal words before
  the next sweep, but the word search limit and the marker time-out return to
  ``SWEEP_LOAD`` without them. The fields still hold, because the next
  ``CENTRE`` comes only after a whole sweep of 128 settings, more than 12,000
  group cycles. The toggle edge of a group reset reaches the core while the
  sequencer is in ``HOLD`` or ``WAIT_CLOCK`` (more than 1,040 cycles) and is
  dropped.
* A clear and a loss of live with a word in each stage of the compare, the
  window edge against the first word of index 0, and the register decode of
  every new address at offsets 0x08 to 0x2F (three cycles to the answer).
* ``TX_PATTERN`` and ``TX_PATTERN_ERROR`` against the word of index 0. The
  timeline starts at index 0 and ``LATENCY`` is 24, so the first word of
  index 0 is always preceded by a fetch of index 255 with ``tl_run`` high,
  and the generator words are never sent before their first reload. A
  request flag set just before index 0 survives that slot 0 and flips the
  word of index 1, or nothing if the group went back to data.
* ``cap_pins`` at all 32 steps. The write word is taken on ``sdram_dq_clk``
  at edge 3 plus ``φ``. Its setup and hold in steps are ``16 + s`` and
  ``16 - s`` (early, steps 0 to 13), ``s`` and ``32 - s`` (middle, 14 to 29),
  ``s - 16`` and ``48 - s`` (late, 30 and 31). The read word captured at edge
  8 plus ``φ`` is taken with ``16 - s`` and ``16 + s`` (early, 0 to 2),
  ``32 - s`` and ``s`` (middle, 3 to 18), ``48 - s`` and ``s - 16`` (late, 19
  to 31), and reaches ``dq_in`` at edge 10 in every window. Every transfer has
  at least 14 steps of setup and 3 of hold, and the enables follow the data.
* Stepping against an active bus. A step starts only in ``WAIT`` with the
  synchronised ``dq_idle``, which stays low from the first capture word in
  the FIFO to the precharge after the last write, and during a test. The
  windows change 17 core cycles after the start of a step, while the bus is
  still idle, because captures, offloads and tests are refused while
  ``moving`` is high. After an SDRAM reset the count of releases reaches the
  core about 200 us before the controller's ready flag.
* The memory test across a core reset (cancel at the next word, reads in
  flight steered to the checker for 16 cycles), an SDRAM reset (the request
  held up across it is not taken, the core ends the test aborted), a bridge
  reset in a read pass, and ``MEM_START`` with an offload request in one
  cycle. A cancel in ``READ_LOAD`` raises ``test_load`` with ``test_cancel``,
  and the controller takes the cancel.
* The full-rate write at a refusal with the next strobe in flight, at
  ``S_DRAIN``, at a time-out and at a bridge reset, and the change of mode.
  With 3-bit pointers ``queue_count`` equals ``queue_tail - queue_head``, and
  a strobed byte stays unconfirmed until its outcome, so the new
  ``!write_wait`` term of ``S_DRAIN`` is implied by ``queue_count == 0``. In
  mode 0 ``queue_tail != confirm_head`` is ``queue_count != byte_sent``, so
  the strobes, the bytes and ``usb_d_oe`` are those of release 2.1.

We found four faults, B7, B10, B14 and B18, none of them in the receive
checkers or the transmit pattern. All four are fixed, B7 in the notes alone. The other rows were answered in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - B1
     - high
     - The checker loads the shared buffer address in the cycle in which the
       port stream read loads it, or between the port load and its read, and
       the port stream takes another entry.
     - Port load first in the address register and ``check_load`` gated by
       ``port_load`` (``rx_side.sv``, ``rx_link_check.sv``). Checker slots 1
       and 4 come from a register of ``free_slot``.
     - ``ci_lost_clock`` and ``reset_sdram_104``, which compare the outputs
       with the model sample for sample while the checkers run. ``rx_link``
       does not check the port stream
   * - B2
     - high
     - The checker falls behind after wander or a stall and reads an entry
       that the group has overwritten, or checks entries after the group's
       clock stops.
     - Pending at 11 behind or less, a jump to the next write beyond that,
       both flags registered and blocked for a cycle after every move
       (``rx_link_check.sv``).
     - ``rx_link`` (exact counts on a clean link, no word checked while the
       clock is stopped). A jump after a backlog of more than 11 is not
       covered
   * - B3
     - medium
     - A word whose tag does not follow its predecessor is compared with the
       state stepped for that predecessor, and a clean link counts errors.
     - The chain breaks until the next index 0, and a jump clears it with
       priority over the entry stage (``rx_link_check.sv``).
     - ``rx_link`` (entries 100 and 200 of a clean window replaced with the
       tag and words of indices 101 and 184, no error and exactly 300
       words). A tag broken by a pointer jump is not covered
   * - B4
     - medium
     - The core copies the eye report while ``rx_align`` writes it, or takes
       the toggle edge of a group reset as a sweep.
     - Copy on a two-flop toggle, only while ``group_run`` is high
       (``rx_side.sv``, ``rx_align.sv``).
     - ``rx_link`` (eye and sweep count through a clock stop, a realign and a
       core reset)
   * - B5
     - medium
     - A clear or a loss of live with words in the compare pipeline adds
       words from before the clear, or sets a lock on a group that is not
       live.
     - ``clear`` and ``live`` gate every stage, and ``locked`` clears in the
       cycle after live falls (``rx_link_check.sv``).
     - ``rx_link`` (a clear in each of the six cycles of the sample in an
       open window, exactly one period of words and errors after it, and
       ``RX_REALIGN`` at twelve offsets from the write of index 255, no lane
       locked and every lost-lock flag set while the group is not live)
   * - B6
     - low
     - ``RX_EDGE_REACH`` written above 127 loads its low bits.
     - ``request_wide`` refuses the write and keeps the value (``rx_side.sv``).
     - ``rx_link`` (value after refused writes)
   * - B7
     - low
     - The notes give 190 group cycles of steady eye fields after the
       toggle, from the 32 normal words before the next sweep. A word search
       that gives up after 48 tries, or a marker search that times out,
       starts the next sweep without them.
     - None needed in the RTL, the fields change only in ``CENTRE``, a whole
       sweep later. The receive and clock notes give that bound.
     - none, documents are not checked in CI
   * - B8
     - medium
     - A ``TX_PATTERN`` write or an error request meets the word of index 0,
       the group switches to data there, or the timeline is stopped.
     - In force taken at slot 0 of the index-0 word, requests kept only
       for a group in force, held over index 0 (``tx_pattern.sv``).
     - ``tx_pattern`` (switch at index 0, a write in every cycle of the last
       sample, requests after a switch to data, stopped timeline)
   * - B9
     - high
     - A phase step while capture words drain or reads return moves the DQ
       clock under a transfer, and the windows lag the step.
     - Steps wait for the synchronised ``dq_idle``, and arm, offload and
       ``MEM_START`` are refused while moving (``cap_phase.sv``,
       ``cap_sdram.sv``, ``cap_core.sv``).
     - ``mem_phase`` (step while busy), ``mem_test`` (``dq_idle`` after a
       test). The refusals in ``cap_core`` are not covered
   * - B10
     - low
     - ``reset_count`` is the exclusive-or of the binary count
       ``release_count``, so the core's first flop samples a gate output.
       At the step from 3 to 4 every binary bit changes, and ``count_meta``
       can take a code that is neither the old one nor the new one. The
       stepper then loads twice, which does no harm, but the crossing row
       ``sdram_reset_count`` calls it a Gray count from a register.
     - ``reset_count`` is a register of the Gray code, one SDRAM cycle
       behind ``release_count``, and the row names it (``cap_sdram.sv``,
       clock notes). ``release_seen`` keeps its own flops, because yosys had
       merged its first flop into the reset copy of device 1.
     - ``sdram`` (every driver of ``reset_count`` a flip-flop, a copy that
       drives it from the exclusive-or fails). The structure check of the
       crossing list stops on 4b8b883 (``count_meta`` not fed straight from
       ``release_count``) and passes the row on the registered code
   * - B11
     - high
     - The SDRAM PLL loses lock, or the SDRAM domain resets while the core
       clock is stopped, and the core keeps a step that the PLL has lost.
     - Gray count of releases without reset, reload with PHASELOADREG and
       step again, ``CAP_STATUS`` bit 6 and the test start wait for the step
       in force (``cap_sdram.sv``, ``cap_phase.sv``, ``cap_core.sv``).
     - ``mem_phase`` (in force and step after an SDRAM reset). Eight
       resets within one core clock stop are not seen, as the notes say
   * - B12
     - high
     - A read or write word crosses between ``sdram_clk`` and
       ``sdram_dq_clk`` at a step where the two edges meet.
     - Three launch and three capture registers half a period apart, chosen
       by one-hot windows of the step in force (``cap_pins.sv``,
       ``cap_phase.sv``). At least 14 steps of setup and 3 of hold at every
       step, worked above. The floorplan and the pre-route script keep every
       register of the two transfers by its DQ cell.
     - ``mem_phase`` runs ``cap_pins`` at all 32 steps with the DQ clock as a
       shifted copy of the SDRAM clock, and checks the setup and hold of
       every transfer. The top-level testbench runs at step 4 only, because
       the EHXPLLL model ignores the phase ports
   * - B13
     - medium
     - The memory test request is still up when an SDRAM reset ends, a core
       reset drops it in a read pass, or an offload request and
       ``MEM_START`` reach the core in one cycle.
     - Request synchroniser and ``req_taken`` reset to 1, cancel with a
       16-cycle drain under ``test_read``, ``off_push`` gated by
       ``test_read``, read pass without ``off_busy``, offload refused against
       ``mem_accept`` (``cap_memtest.sv``, ``cap_sdram.sv``, ``cap_core.sv``).
     - ``mem_meet`` (``MEM_START`` and the offload request in one core cycle
       and up to eight apart in either order, SDRAM resets that end with the
       request up, core resets in read and write passes, a bridge reset in a
       read pass). It fails on c264c66: a READ decided in the cycle of
       ``test_cancel`` issues in the next and sets ``read_more`` again, so in
       7 of 12 core resets in a read pass the reads go on (known issue 29)
   * - B14
     - medium
     - The word of a READ is captured at edge 8 plus ``s T/32``, so going
       from step 31 to step 0 moves the capture back by ``31 T/32`` at the
       same latency, and the same holds for the write launch. With the
       budget's figures at step 4 the read setup edge lies 0.584 ns (2.5
       steps) earlier, at step 1.5. A board at the fast end of the budget's
       own ranges (``sd_clk`` flight, clock insertion, output buffer, DQ
       flight) returns the data up to 1.5 ns earlier, so its read window runs
       from about step -5 to step 8.4. The sweep passes at steps 0 to 8 and
       fails at 27 to 31, where the capture comes nearly ``T`` late, so it
       reports an edge at step 0 that is not on the board and a centre at
       step 4, with 1.0 ns of hold margin, where step 2 would give about
       1.5 ns on each side. A window that starts further back is cut in the
       same way, and its part before step 0 cannot be set at all. The write
       hold edge, 2.417 ns (10.3 steps) before step 4, is never seen even
       with the budget's own figures.
     - Steps 20 to 31 act as -12 to -1. They take the read word from the
       DQ clock edge at 7 plus ``s T/32`` through the early read window, and
       launch the write word from edge 2 (``data_copy``) or, at steps 30
       and 31, from the falling edge after it (``cap_pins.sv``,
       ``cap_phase.sv``). Latency and the WRITE are unchanged. The capture
       notes derive step 20 from the budget: every read window lies within
       -6.3 to 14.9 steps. The write windows of all boards cover 30.5 of 32
       steps, so a board with an early device clock and late data can still
       have its write hold edge below -12, which a sweep shows as a pass at
       its first step. The interface document gives the sweep order.
     - ``mem_phase`` (every word written and read in its cycle at all 32
       steps, window map at every step, and copies with no wrap, a wrap at
       21 and wrong windows caught)
   * - B15
     - high
     - At full rate a byte is refused while the next byte is already on the
       bus, and the chip takes the second.
     - Replay from ``queue_head`` with the strobe gated by ``txe_in``
       (``usb_bridge.sv``), which holds only if TXE# stays high for two
       cycles (known issue 6).
     - ``usb`` (refusals at random, and one-cycle TXE# pulses caught)
   * - B16
     - high
     - ``S_DRAIN`` releases ``usb_d`` with a strobe in flight, or the mode
       changes in the middle of an answer.
     - ``S_DRAIN`` waits for ``queue_count`` 0, ``wr_n`` high and
       ``write_wait`` low, and ``full_rate`` follows ``write_mode`` only in
       ``S_IDLE`` (``usb_bridge.sv``).
     - ``usb`` (``usb_d`` released only when the answer is confirmed, mode
       change, ``BRIDGE_WRITE`` rules)
   * - B17
     - medium
     - A time-out or a bridge reset with strobes in flight leaves a send
       pointer behind the tail, so the next answer repeats old bytes.
     - ``expired_send`` and the reset set head, send and tail equal, with
       ``wr_n`` high (``usb_bridge.sv``).
     - ``usb`` (time-out at full rate, bridge reset in mid-stream)
   * - B18
     - low
     - The time-out can expire in a cycle in which a strobe is on the bus,
       because the strobe counts as progress only when it is judged. In mode
       0 this is a repeated byte after a refusal, at full rate the first
       strobe after TXE# falls. If TXE# is low at the next edge the chip
       takes the byte after the bridge has given up. When that byte is the
       last of the answer, the host has a whole answer that
       ``BRIDGE_TIMEOUTS`` counts, against the interface document (time-out
       and a byte in the same cycle), and the control notes' "bytes in
       flight are then lost" does not hold. Release 2.1 does the same in
       mode 0.
     - The expiry waits while ``wr_n`` is low, so the outcome of that
       strobe decides (``usb_bridge.sv``). A taken byte is progress and
       restarts the count, and a refused one lets the expiry fall in the
       next cycle, in which no strobe is on the bus.
     - ``usb_timeout`` (the expiry due in a strobe of the third and of the
       last byte, in mode 0 and at full rate, with the byte taken and
       refused). The bridge of release 2.1 fails it in mode 0 with a whole
       answer counted in ``BRIDGE_TIMEOUTS``
   * - B19
     - medium
     - Mode 0 of the new bridge differs from release 2.1 on some edge.
     - The full-rate terms are behind ``full_rate``, and the pointer width
       keeps the same comparisons (``usb_bridge.sv``).
     - ``usb`` (release 2.1 bridge beside it on the same inputs)

We ran ``tests/unit/mem_phase``, ``mem_test``, ``tx_pattern``, ``rx_link``
and ``usb`` on 0ec3afa, and all five passed with their planted faults caught
(``rx_link`` 747 checks, ``tx_pattern`` 105,737, ``usb`` 49,759 to 54,389 on
four seeds). The scenarios ``ci_lost_clock`` and ``reset_sdram_104`` passed
on 0ec3afa with 136,022 and 791,139 checks. The probe of B10 is
``select -assert-none`` on the drivers of ``reset_count`` in ``cap_sdram``
alone, after ``read_slang`` and ``proc``. It stops on 0ec3afa and passes on a
scratch copy that registers the Gray code. Synthesis, the other scenarios,
``make mutants``, ``make crossings`` and every place and route were not run.

For B10, B12 and B14 we ran ``make lint``, ``make unit-test`` (12 units),
``make pins-check`` (150 ports), ``make pack`` and ``make sim-ci`` (15
scenarios) on the RTL of 12acfcb, and all passed. ``mem_phase`` gave 193
checks on ``cap_phase`` and 3,008 on ``cap_pins``, and each of its five
planted window faults failed it. The structure check of the crossing list on
the packed netlist of 12acfcb (``f36117326d6bfcfd``) passes every SDRAM and DQ
clock row, and fails only on the memory test rows, whose nets take the names
of ``capture.sv``.

We placed and routed seed 71 once, in release mode, on netlist
``489cb31d0b7f1aa2``, which is the RTL of 12acfcb without ``keep`` on
``release_seen``, with the floorplan of 556ab0a. The memory test rows of the
crossing list were given the net names of ``capture.sv`` for that run only,
because the pre-route script stops on a synchroniser row without a pair.

* The floorplan fixed 245 cells, among them the second flop of
  ``release_seen`` as a second reset copy of device 1. The check of e69f33b
  stops on that netlist (``device 1 has 2 device_rst_n flops, not 1``) and
  fixes 244 cells on ``f36117326d6bfcfd``.
* The pre-route script found all 64 DQ cells, each with three DQ clock
  registers and two capture registers, and moved 152 flops. 242 stayed
  because no free site was closer, so a register can be up to 19 tiles from
  its cell or DQ clock register. The placer's estimate of the transfers was
  3.99 ns from ``sdram_clk`` to ``sdram_dq_clk`` and 3.66 ns back, above the
  2.8 ns bound, before the moves.
* Placement estimates: core clock 82.64 MHz, ``sdram_clk`` 95.58 MHz (both
  missed), ``sdram_dq_clk`` 224.67 MHz, bridge 87.76 MHz.
* The route did not converge. Overused wires fell to 2,953 at pass 18 and grew
  to 16,008 at pass 33, when the one-hour limit stopped it. 86% of the
  overuse at the lowest pass lies in rows 46 to 82 around the tap engine, and
  2% in rows 0 to 22 where the SDRAM registers are.
* ``make crossings`` could not run without a routed netlist and fails, so no
  routed delay of ``sdram_dq_write`` or ``sdram_dq_read`` is known.

B13 and B18 got unit tests of their own after the section was written. We
ran both on c264c66, whose RTL is that of release 2.2 (92abcc7).

* ``usb_timeout`` runs ``usb_bridge`` alone in Icarus. Its chip model sets
  TXE# from the bridge's count, so that the count reaches zero in a cycle with
  ``usb_wr_n`` low: in mode 0 on a byte offered again after 512 refusals, at
  full rate on the first strobe after a two-cycle fall of TXE#. A taken byte
  must keep the answer whole with ``BRIDGE_TIMEOUTS`` unchanged, and a refused
  one must cut it, count one and release ``usb_d`` one or two cycles later
  with no strobe in the cycle of the expiry. It passes with 4,814 checks and
  every case met. The expiry without the wait for ``wr_n``, the taken byte
  not counted as progress and the bridge of release 2.1 each fail it.
* ``mem_meet`` runs the capture unit in Verilator with the bridge side of
  the offload driven by the bench. Every case of B13 behaves as the
  interface document gives it but one. In 7 of 12 core resets in a read
  pass the controller goes on reading after ``test_cancel`` (up to 34 READs
  before the next ``MEM_START``), and a read-only test started after the
  reset counts all 600 words wrong on a clean rank. The cancel clears
  ``read_more``, but a READ decided in the cancel cycle issues in the next
  and loads ``read_more`` again from ``read_left_one``, so the cancel holds
  only when the reads fall in the other phase. A copy of ``cap_sdram`` in
  which that READ also leaves ``read_more`` low passes all 32,587 checks of
  the bench, which confirms the cause. The RTL is left as it is, and the
  case stands in known issue 29. The offload that wins a same-cycle meeting, the request
  synchroniser of ``cap_memtest`` reset to 0 and a read pass stopped by the
  offload FIFO reset each fail it with their own checks.

Closure changes on the bring-up netlist
---------------------------------------

This section reviews the single-net fixes made after the routes of
``runs/044`` and before they were placed again: ``git diff e2607e8 -- rtl/``.
Each moves a register or adds one on a path that missed its clock on one
seed, and none changes a register or pin as the interface document gives it.
We worked each case through the RTL cycle by cycle and ran every unit test
and all 50 top-level scenarios (``make sim-release``) on the result.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - medium
     - ``RX_PRBS_CLEAR`` clears the counts one cycle after it stops the adds,
       so an add that was already in the pipeline lands after the clear, or a
       word of the new window is zeroed.
     - The clear is registered in ``rx_side``, and ``zero`` takes it a
       further cycle late. The clear blocks ``counted`` and ``add_counted``
       in its own cycle, so no add lands in the two cycles after it, and the
       first word of the new window reaches the adders in the third, after
       ``zero`` has acted (``rx_link_check.sv``, ``rx_side.sv``).
     - ``rx_link`` (exact counts of the windows that follow clears written
       through ``rx_side`` under traffic), ``link_errors`` and ``link_reset``
   * - C2
     - low
     - The stream maps' route table bank copy lags the shadow bank two cycles
       instead of one, and a commit or map build reads the old bank.
     - A second register per stream (``bank_early``). A swap is followed by
       at least 32 periods before a commit or a map build, and the
       simulation assertion on ``bank_copy`` still checks every read
       (``tap_list.sv``).
     - ``taps``, ``ci_lists``, ``ci_lists_9`` and ``list_reload`` with the
       assertion armed
   * - C3
     - low
     - The host image write lands a cycle after ``COMMIT_WORDS``, and a read
       of the image or the next commit's read of word 0 takes the old word.
     - The write address, data and enable are registered together. The next
       request reaches ``tap_list`` no sooner than the register round trip of
       seven cycles after a commit ends (``tap_list.sv``).
     - ``register_readback`` (an entry read back from the shadow bank after
       its commit) and the register reads of ``taps``
   * - C4
     - low
     - The falling-edge DQ word meets two LUT levels of the read select in
       half an SDRAM cycle.
     - The two whole-cycle choices are formed in a kept LUT, so the
       falling-edge word meets only the last LUT (``cap_pins.sv``). The
       select is the same function.
     - ``mem_phase`` (every step against the window), ``dq_window``,
       ``mem_stuck_bit``

One-lane checker and failing-line mask
--------------------------------------

This section reviews two bring-up changes before the whole design is built
with them. The first gives each receive group one PRBS-15 checker on the lane
that ``RX_PRBS_LANE`` selects (``git diff d875af1 8ecc6bb -- rtl/``, in
``rx_link_check`` and ``rx_side``). The second replaces the 64 per-bit counts
of the memory test with the sticky failing-line mask ``MEM_FAIL_BITS0..3``
(``git diff d875af1 9cc3454 -- rtl/``, in ``cap_memtest``, ``cap_core`` and
``capture``). Their branches add notes only after these commits, up to 4c50c57
and c16df71. We read both against the interface document as d875af1 left it
(Link test pattern, the memory test registers, Where bring-up requests meet),
the receive and capture notes of the two branches, rows B1 to B6, B13 and C1
above, and the failing paths of ``runs/044`` to ``runs/049`` that end in these
units.

We worked the cases below through the RTL cycle by cycle. Then we ran the
tests written from the interface on scratch merges: ``rx_link`` and the four
link scenarios of 7ee2191 on 8ecc6bb, ``mem_test`` and ``mem_regs`` of 833d38a
on 9cc3454, and ``mem_meet`` of eb2c76b on both. We ran ``rx_link`` again on
copies of the checker that each leave out one term of the lane change, and we
synthesized ``rx_side`` and ``capture`` alone with the commands of
``flow/ooc.sh``, before and after each change, to count logic levels and
fan-out. Below, ``L`` is the cycle in which ``lane_change`` is high, the first
cycle with the new lane and the clear in force.

The lane change holds in these cases:

* Words in flight. A word addressed in ``L`` loses ``read_chain``, and one
  read in ``L`` loses ``entry_chain``. One in the entry stage is not counted
  because of the clear and loses ``stage_checked``, and one in the sum stage
  loses ``add_checked`` and ``add_counted``. One in the add stage is counted
  before ``zero`` clears the counts at the end of ``L + 1``, and its
  ``decide`` is dropped. ``chain`` clears in ``L``, so the first word checked
  on the new lane is the next index 0 addressed after ``L``. It is read in
  ``L + 2`` at the earliest, so the lane register and the seed table have a
  cycle in hand.
* Lock and period count. ``locked`` and ``lost`` clear in ``L`` with priority
  over a lock decision and over a fall of live in the same cycle. A fall of
  live in ``L - 1`` sets ``lost``, and the write then clears it, as the event
  table of the interface gives it for a write. ``period_errors`` has no clear,
  and the word of index 0 of the next chain reloads it before any decision.
* A write while the group is not live finds every pipeline flag low and
  clears the lost-lock flag that the fall of live set. The new lane locks a
  whole period after live returns.
* Core reset. ``lane`` and ``changing`` take the group's core reset copy,
  which is released on the edge that releases the checker, so the checker is
  on lane 0 from the first cycle and ``zero`` is high at that edge as before.
* Register access. ``lane_refused`` (``request_wide`` or data bits 6 to 3)
  gates the lane load, the clear and the answer status alike, so a refused
  write changes nothing. 0x201D to 0x201F, 0x2021 to 0x2027, 0x2029 to 0x202F
  and writes of 0x2019, 0x201A, 0x2020 and 0x2028 answer ``BAD_ADDRESS``. The
  error count is two registers (``errors_high`` and ``errors_low``) that load
  at one edge, and ``answer_word`` takes the whole word at one edge, so a
  read in the cycle in which a count changes returns the old or the new
  value.

The mask holds in these cases:

* Set and clear against ``MEM_START``. A line sets only with ``read_valid``,
  which is high only in ``READING``, so a write pass alone leaves the mask at
  0. The clear copies are high in the load cycle after the request is taken,
  so the mask is 0 before the first word of either pass. The core hides every
  result from ``mem_accept`` until it sees ``mem_ack``, which follows the four
  drain cycles after the last word and its mask update.
* Resets. An SDRAM reset leaves the mask as it was, since the mask has no
  reset and ``read_valid`` and the clear copies reset low, until the core sees
  the ready flag fall and hides it. A core reset hides it at once.
* Result read. ``at_mem_result`` decodes 0x3046 to 0x3049, 0x3050 to 0x3053
  and 0x3060 to 0x3063, ``mem_group`` is address bits 5 and 4 and
  ``mem_index`` bits 1 and 0. ``MEM_FAIL_BITSd`` is therefore ``fail_bits[16d
  +: 16]``, and 0x3064 to 0x307F answer ``BAD_ADDRESS``. ``mem_index`` is a
  core register, so its path through the select into ``memory_part`` is a
  core path, and the path from the mask stays the ``memory_results`` crossing
  of the clock notes.
* ``mem_regs`` watches ``MEM_WORDS`` and ``MEM_DEVICE_ERRORS2`` for a change
  while the core shows them, but not the mask. A copy of 9cc3454 with an
  asynchronous SDRAM reset on the mask passes it (785 checks). The RTL has no
  such reset, so this is a gap of the bench only, and the mask belongs in
  that watch. Since c15847b the watch takes the four masks, and ``mem_regs``
  plants that reset and fails 6 of 791 checks on it.

Logic levels count LUT4, PFUMX, L6MUX21, the entry of a carry chain and a
distributed RAM read. The figures are from yosys 0.69 on each unit alone, not
from a placed design.

=====================================  =========================  ==========================
Path                                   d875af1                    8ecc6bb or 9cc3454
=====================================  =========================  ==========================
buffer address to ``check_word``       1 level, 192 flip-flops    4 levels, 24 flip-flops
                                       a group                    a group
reference state ``state``              2 levels                   4 levels (seed table)
lane register, fan-out                                            106
``prbs_clear``                         3 levels, fan-out 15       4 levels, fan-out 9
``zero``, fan-out                      505                        113
``answer_word`` D                      7 levels on 6 of 64 bits   7 levels on 12 of 64 bits
``answer_word`` LSR                    ``copy_read``, 1 level     5 or 6 levels on 44 of 64
                                                                  bits
``answer_status``                      6 levels                   7 levels
mask line (``bit_wrong`` before)       1 level on 64              1 level on 34, 2 on 30
``read_valid`` of the memory test,     7                          70
fan-out
``memory_part``                        4 levels                   3 levels
``mem_index``, fan-out                 381                        157
=====================================  =========================  ==========================

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - medium
     - ``RX_PRBS_PERIODS`` = N above 0, the last window full (done, or
       ``elapsed`` at 256 N or more), and the clear of ``RX_PRBS_CLEAR`` high
       (``L``) in the cycle in which the word of index 0 is read, one cycle
       after its check load. That word reaches the entry stage in ``L + 1``, the cycle of ``zero``,
       and opens the new window, since ``armed`` is set and the clear is
       gone. ``window_full`` is a register of ``elapsed``, which ``zero``
       clears only at the end of ``L + 1``, so it still holds 1 in ``L + 2``
       and closes the window there. ``done`` rises with ``RX_PRBS_WORDS`` = 1
       and the errors and head of that one word, and a clean lane reads as a
       clean window. One clear cycle in 1,536 does this. The checker of
       d875af1 (release 2.2) does the same. C1 timed the counts against
       ``zero`` but not ``window_full``. A lane write drops that word, so its
       window opens a period later and is whole.
     - Clear ``window_full`` with the clear and with ``zero``, for example
       ``window_full <= !clear && !zero && periods != 0 && elapsed[23:8] >=
       periods``. The RTL is not changed yet (known issue 30).
     - ``rx_lane_change`` (new), the clear at offset 7 from the check load of
       index 255: words 1, expected 256 on 8ecc6bb and on the checker of
       d875af1. A copy of 8ecc6bb with the fix above passes all 1,410 checks,
       and ``rx_link`` (2,598). ``rx_link`` clears only while a window is
       open, where ``window_full`` is 0, and does not see the fault
   * - D2
     - low
     - ``rx_link`` does not cover most of the lane change it was written
       for. Copies of 8ecc6bb that leave out the ``decide`` term, all three
       of ``stage_checked``, ``add_checked`` and ``decide``, the
       ``read_chain`` term, the ``entry_chain`` term, the ``chain`` term or
       the ``lost`` term each pass all 2,598 checks, because no lane write
       falls near the end of a locked period, no lane is written again with
       its own number, and live never falls in the cycle of a write. Without
       those terms a clean period of the old lane that ends after the write,
       or the old chain carried on, locks the new lane before a whole period
       of it, and a lane locked when the write meets a fall of live keeps its
       lost-lock flag. The ``locked`` term is caught (36 failures), and so is
       a lane write that does not clear (252).
     - ``tests/unit/rx_lane_change`` drives ``rx_link_check`` alone from a
       model of the buffer, the slots and the lane register of ``rx_side``.
       It writes the lane with ``lane_change`` at each of 24 offsets from -6
       to 17 cycles around the check load of index 255, for lanes 0 to 0
       (clean, written again), 0 to 3 (every bit wrong), 0 to 5 (16 errors a
       period) and 3 to 0. From the write until a whole period of the new
       lane has been checked the lock and lost-lock flags must read 0, and
       the window that follows must hold exactly 256 words with the lane's
       errors and head. It also clears at the same 24 offsets, drops live two
       cycles before to two cycles after a write, and writes a lane while
       the group is not live.
     - ``rx_lane_change``, whose eight copies without one term of the lane
       change each fail it. It fails on 8ecc6bb as long as D1 stands
   * - D3
     - medium
     - The fault of row B13 is still in the new RTL, because ``cap_sdram`` is
       not changed. After a core reset in a read pass the controller goes on
       reading, and the next read-only test counts every word wrong on a
       clean rank. With the mask, ``MEM_FAIL_BITS0..3`` then read 0xFFFF, so
       a step of a DQ phase sweep that follows a core reset reads as a
       failing step on every line.
     - As known issue 29: the READ decided in the cycle of ``test_cancel``
       must leave ``read_more`` low (``cap_sdram.sv``).
     - ``mem_meet`` on 9cc3454 with the tests of 833d38a and eb2c76b: 32,703
       passed and 35 failed, 7 of 12 core resets in a read pass, as on
       c264c66. A copy of the bench that also reads the four masks in
       ``expect_clean``, which moves the trials in time, fails 5 of the 12,
       and in 4 of them the next test reads 0x0000FFFF from all four masks.
       ``mem_meet`` itself does not read the masks
   * - D4
     - low
     - The answer select of ``rx_side`` missed the core clock on seed 65 of
       ``runs/045`` and seed 84 of ``runs/048``. With the checker's count and
       head on the group registers' copy (``copy_offset``), yosys moves the
       zero cases of 44 of the 64 answer bits into a synchronous reset
       decoded from ``copy_offset`` in five or six LUT levels, where d875af1
       has ``copy_read`` alone on LSR. Seven levels into D now end at 12
       bits, against 6. The status decode of ``answer_status`` takes seven
       levels against six with the refusal of ``RX_PRBS_LANE``. No route
       shows a failure yet.
     - None before a route shows one. If it does, the zero of the answer can
       be kept in D with ``copy_read`` alone on LSR, as on d875af1.
     - level counts above. The whole design was not synthesized, placed or
       routed with 8ecc6bb
   * - D5
     - low
     - The capture notes of c16df71 say that each mask line is one LUT4 from
       the word register into its flip-flop. In the synthesis of ``capture``
       alone, 30 of the 64 lines take two levels, because ABC shares each
       XOR of the word and the pattern bit with the device compare. The
       out-of-context runs of the notes still reach the mask in 3.45 to 3.77
       ns against 5.65 ns at 177 MHz.
     - Correct the notes. No change to the RTL is needed. Done in a59241c.
     - level counts above, on the netlist of the commands of ``flow/ooc.sh``

We ran these, outside CI, on the merges named above:

* ``rx_link`` passes with 2,598 checks and every plant and faulty copy
  caught (6 min 47 s, four jobs). ``link_pattern`` (215,839 checks),
  ``link_errors`` (196,787), ``link_lost_clock`` (248,186) and ``link_reset``
  (116,943 and 219,985) pass.
* ``rx_lane_change`` on 34b7477 merged with 8ecc6bb gives 1,409 passed and 1
  failed (D1), with all eight copies caught, in 44 s. A lane register loaded
  a cycle after the clear passes ``rx_link`` (2,598 checks) and, on the
  checker with the fix of D1, all 1,410 checks of ``rx_lane_change``, which
  confirms the cycle in hand.
* ``mem_test`` (179 checks) and ``mem_regs`` (785) pass with their planted
  faults caught. ``mem_meet`` fails as D3 gives it, with its three planted
  faults caught.
* The level counts come from ``rx_side`` and ``capture`` synthesized alone
  on d875af1, 8ecc6bb and 9cc3454.

We did not synthesize, place or route the whole design with either change,
and ran neither ``make crossings``, the four-state run, the memory scenarios
nor the other release scenarios on them.

List control decode
-------------------

845b7e9 moves the 216 valid flags of ``tap_list`` from the central
``valid_bank`` into the 18 stream maps and decodes every flag read and write,
the clash compare and the route table write from registers of each stream
(``hit_copy``, ``peer_copy``, ``valid_copy``, ``source_copy``, ``claim_copy``,
``start_copy``). The held flag and the clash come back one cycle later as ORs
of per-stream registers (``held_flags``, ``clash_seen``), ``shadow`` becomes a
register with a kept copy (``shadow_copy``) for the bank copies, and an entry
read answers a cycle later. We reviewed ``git diff 617c17a 55d91fd`` (the RTL
of 845b7e9 and the notes of 55d91fd) against the interface document, the taps
notes, the control notes, the units document and the failing paths of
``runs/040``, ``runs/044``, ``runs/045`` and ``runs/048``, at nine lanes
(``LANES`` 9, ``TAP_LIMIT`` 104). The change was built already, so this
review comes after the RTL but before any whole-design build of it.

A commit is decoded in cycle ``r``, a ``LIST_START`` in ``s`` and the swap
falls in ``S``. On 845b7e9 the flag, count, conflict flag, route table and
port delay write of a commit change at the end of ``r + 3`` (``claim_now``,
``claim_copy``), table part ``k`` leaves the list control in ``r + 4 + k``,
the commit answers in ``r + 10`` and ``LIST_START`` clears at the end of
``s + 2`` and answers in ``s + 2``. We worked the cases of the rows below
through the RTL cycle by cycle and checked each with a new unit suite,
``tests/unit/list`` (3f883f4). It runs ``tap_list`` alone and raises every
request in the cycle after the previous answer, the earliest that one
outstanding request allows, and compares counts, all 216 flags (through
``valid_flags``) and entry words with a model of its own after every
sequence. On 845b7e9 it passes 4,910 checks and catches an inverted check,
and it measures ``L`` = 3 for a control register and a staged word, 5 for an
entry read and 11 for a commit, as ``doc/control.rst`` gives them.

Each check of the suite was seen to fail on its own, with the simulation
checks of ``tap_list`` compiled out (``SYNTHESIS``), on a fault planted in a
scratch copy of the ``tap_list`` of 845b7e9, and on the RTL of 617c17a:

==============================================  =====================================================
Plant                                           First failure of ``list``
==============================================  =====================================================
RTL of 617c17a                                  read at swap offset 0 (L4), the only failure
``held_bank`` taken in ``READ_WAIT``            read at swap offset 0, the only failure
``claim_copy`` without the map reset            reset 3 cycles into a commit, a flag of the active
                                                bank set, 42 failures
``start_late`` one cycle later                  ``LIST_ARM`` straight after ``LIST_START`` refused
                                                (L6)
``hit_copy`` one cycle after ``req_fire``       back-to-back commits, count 1 of 2
count up on valid over valid                    count after valid over valid at one position
route table fields swapped                      conflict flag of two commits on one read port
==============================================  =====================================================

The table below follows each failing path of the run records through
845b7e9. The last two columns give the arrival at the endpoint group
(``flow/path_groups.py``, against 8.130 ns) on one out-of-context route of
the tap engine per commit, seed 1 with ``OOC_UNITS=tap_engine bash
flow/ooc.sh``. 617c17a was routed on the tree of dbeecee, whose RTL differs
from it only in ``VERSION``.

.. list-table::
   :header-rows: 1
   :widths: 20 26 24 15 15

   * - Run record
     - Path
     - On 845b7e9
     - 617c17a, seed 1
     - 845b7e9, seed 1
   * - ``runs/040`` B, ``runs/048`` seed 82
     - central position decode to a ``valid_bank`` write
     - gone, each stream writes its own flags from ``claim_copy``,
       ``bank_copy``, ``slot_copy`` and ``valid_copy``
     - 10.86 ns (``image_raddr``), 10.46 ns (``position``)
     - 8.29 ns (``bank_copy``), 5.97 ns (``claim_copy``)
   * - ``runs/040`` C
     - ``request_position`` to ``valid_group`` and back
     - split into two hops: request copies out to the streams, ``own_flag``
       back through an 18-input OR
     - 8.17 ns
     - 8.37 ns (``request_stream`` to ``peer_copy``), 7.36 ns (OR to
       ``held_flags``)
   * - ``runs/045`` seed 67
     - central ``slot`` through the clash compare to ``clash_q``
     - the compare moves into each stream (``peer_clash``), the OR to
       ``clash_seen`` follows a cycle later
     - 8.13 to 8.94 ns
     - 8.86 to 9.47 ns inside a stream, 6.57 ns for the OR
   * - ``runs/048`` seed 88, ``runs/044`` seed 65
     - one LUT of ``active`` to the 18 ``bank_early``
     - shortened, ``shadow_copy`` drives the 18 ``bank_early`` and nothing
       else
     - 6.45 ns
     - 5.75 ns

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L4
     - low
     - On 617c17a a read of word 0 decoded in the swap cycle took its words
       from the old shadow bank (``image_raddr`` loads ``shadow`` with the
       request) and its flag from the new one (``READ_WAIT`` picks
       ``valid_group[shadow]`` after the flip). Reads are not locked while a
       swap is pending, so a host that polls entries then can get a word
       that neither bank holds. With position 81 valid in bank 0
       (0x8002BC65) and free in bank 1 (0x0004B0C9), the read at offset 0
       returns 0x8004B0C9.
     - 845b7e9, ``held_bank``: the read takes the flag of the bank of its
       image read. Reads decoded up to the swap cycle answer from the old
       shadow bank, later ones from the new.
     - ``list``, reads at offsets -4 to 4 from the swap: passes on 845b7e9,
       fails at offset 0 on 617c17a and with ``held_bank`` planted
   * - L5
     - low
     - No case shows the reset cycle that moved. ``reset_build_9`` rewrites
       each entry with its own words, so a dropped commit and a finished one
       leave the same state. On 845b7e9 a core reset in ``r`` to ``r + 3``
       drops the commit (on 617c17a a reset in ``r + 3`` kept flag, count,
       route table and port write without table part 0). A reset in
       ``r + 4 + k`` (``k`` 0 to 5) finishes flag, count, conflict flag,
       route table and port write, and table part ``k`` lands while image
       word ``k`` keeps the old word, because ``image_we`` has a reset and
       ``table_we`` has none (since 20dc865). P4 says that table and image
       hold the same mix, which no longer holds by one word. An image word
       is never newer than its part, so the read-back that the interface
       asks of the host after a reset sees the old word and rewrites the
       entry.
     - None needed for the host. Correct P4, or take the reset off
       ``image_we`` (an initial 0 instead), so that the word in flight lands
       in the image as its part does in the table. P4 corrected in 7cafdee,
       and the RTL is not changed.
     - ``list``, reset in each cycle ``r`` to ``r + 11`` of three kinds of
       commit (valid with a clash, freed, rewritten with another beam, with
       a probe of the route table): all-or-none, no image word newer than its
       part, only the last part out newer than its word, then the entry again
       from a clean state. Passes on 845b7e9 and on 617c17a, fails with
       ``claim_copy`` planted without its reset
   * - L6
     - low
     - ``over_limit`` is a register of the count, and ``LIST_START`` now
       clears the count at the end of ``s + 2``, the cycle of its answer. An
       arm raised in the cycle after that answer is decoded in ``s + 4``, the
       first cycle in which ``over_limit`` holds 0, so the unit port has no
       cycle to spare (one on 617c17a). A master that raises the next
       request in the answer cycle gets ``REFUSED`` for an arm after the
       ``LIST_START`` of a list over the limit on 845b7e9, and not on
       617c17a. ``core_regs`` and the slice add at least five cycles, so the
       whole design never comes near it. The taps notes say the next request
       is decoded at least a cycle later, which hides that the compare
       needs two.
     - None to the RTL. ``doc/units.rst`` should say that the next ``req``
       comes no earlier than the cycle after ``ack``, and the taps notes that
       the registered compare relies on it. Both done in 2a32103.
     - ``list``: arm straight after ``LIST_START`` of a 105-entry list
       passes on 845b7e9, fails with ``start_late`` planted a cycle late and
       with a master one cycle faster (a probe run), which 617c17a passes
   * - L7
     - medium
     - Every path of the run records is gone from the route, but the engine
       is hardly faster. On seed 1 out of context the engine of 845b7e9 meets
       92.65 MHz against 92.11 MHz for 617c17a, with 95 endpoints over
       8.130 ns against 139 and 37 of them in the list control against 54.
       The worst list path moved to the commit gate: ``claim_now`` and the
       staged valid bit meet in one LUT at (57,57), which drives the LSR of
       the 32 ``port_we`` flip-flops spread from x 12 to 116 (8.20 ns of
       route, 10.79 ns with setup) and ``conflict`` (10.63 ns). 617c17a has
       the same kind at 9.90 ns on this seed (``replica`` to ``port_we``).
       New kinds over 8.130 ns: the clash compare inside a stream (route
       table address, RAM read, compare and held flag, 7 LUT levels and the
       read, 8.86 to 9.47 ns) and the request copies on ``req_fire``, now 111
       enables against 90 (8.72 to 8.74 ns). One route per commit only
       indicates, since two routes of one placement differed by 2.7 ns in
       ``runs/040``.
     - Register the gate a cycle earlier (``claim_next`` and the staged
       valid bit, which does not change during a commit), so that
       ``port_we`` and ``conflict`` take one register. Sending the port index
       with one enable to the port groups, which decode it, would cut the
       gate's 32 loads to a few. Route seed 2 and a second route of each
       placement, then the whole design on seeds 67, 82 and 88, before the
       change is counted as a closure fix.
     - the two out-of-context routes above. Seed 2 and the whole design
       were not routed
   * - L8
     - low
     - The taps notes of 55d91fd say that every hop between the sequencer
       and a stream has at most the request compare or the claim gate at
       the stream. In a probe synthesis ``hit_copy`` is 2 and ``peer_copy``
       3 LUT levels from ``request_stream``, ``valid_copy`` and
       ``source_copy`` read the staging RAM, and the route table write data
       still comes from the central staged word 0, 8 bits to 18 tables as
       before. The control notes give round trips of up to 10 cycles for a
       read, measured at 2a6d4f0, where an entry read now takes 11 (``L`` +
       6). Row L2 names the check "the count step differs from the entry and
       its old flag", which 845b7e9 removes.
     - Correct the sentence and the round trip in the notes of the change.
       L2 now rests on the count and flags check (L9). Done in ad25db6, which
       also names that check in L2.
     - probe synthesis of ``tap_list`` alone on both commits, reading
   * - L9
     - low
     - Two of the new simulation checks cannot see a write fault. The clash
       check repeats the compare on the same route table read
       (``route[k]``), and the held flag check reads the same flags that the
       stream writes. With the route table fields planted swapped, no
       ``tap_list`` check fires.
     - None needed. The tests catch such faults: with that plant all 26 runs
       of ``taps`` fail on sums and conflict flags, and ``list`` fails. The
       count and flags check, compared whenever the sequencer is idle, stops
       ``registers_9`` and ``reset_build_9`` on the plant of L2 (count up on
       valid over valid).
     - planted runs of ``taps`` and ``list`` on 845b7e9
   * - L10
     - none
     - Checks that hold on 845b7e9:

       * A commit and a swap in adjacent cycles cannot happen. A commit
         needs the lock low, the swap needs ``guard_met``, which follows an
         arm by 68 cycles, and the drain keeps the lock for 32 periods after
         the swap. The bank copies, two registers behind ``shadow_copy``,
         have settled by any commit, ``LIST_START`` or build.
       * ``LIST_START`` cannot meet a commit in its flag-write cycle, because
         the sequencer decodes only in ``IDLE`` and the bus keeps one request
         outstanding. A commit raised after ``LIST_START`` answers is decoded
         in ``s + 4`` and reads the flags in ``s + 5``, after the clear.
       * Back-to-back commits, to one position or to two positions of one
         slot and replica with one beam. The first writes its flag and route
         at the end of ``r + 3``, the second is decoded in ``r + 12`` at the
         earliest and reads them in ``r + 13``. Valid over valid, invalid over
         valid, invalid over invalid, the clash and the other replica give
         the model's count, flags and conflict flag.
       * Counts against flags. Count and flags change on one edge for a
         commit (``claim_now``, ``claim_copy``) and for ``LIST_START``
         (``start_late``, ``start_copy``). A core reset in a cycle stops both
         or neither, because every enable is a register cleared by a copy of
         the core reset, the central ones by the engine's copy and the stream
         ones by the stream maps' copy. Within a cycle these copies can be
         asserted on either side of an edge, as one register's fan-out could
         before.
       * The entry read a cycle later. The interface gives no answer time,
         the decoder allows 16 cycles at the unit and 19 in all, and the
         commit at 11 stays the slowest access. ``register_readback`` passes
         on 55d91fd (16,905 checks).
       * The arm guard and the tap limit. The guard and swap logic are those
         of 617c17a, ``arm_guard`` and ``tap_limit_9`` pass with the same
         counts (118,082 and 83,981), and ``list`` arms 104 entries straight
         after the commit that frees the 105th and refuses 105.
       * The first access after a reset with the shadow in bank 1. The bank
         copies hold 0 in reset and take ``shadow_copy`` on the second edge
         after it. A commit raised in the cycle the reset ends is in
         ``COMMIT_CHECK`` in the cycle after that edge, just in time, and a
         ``LIST_START`` clears a cycle later still. ``list`` runs both.
       * ``shadow`` and ``shadow_copy`` become flip-flops with ``REGSET``
         ``SET`` and no LSR in synthesis, so both start at 1 against
         ``active`` at 0. ``flow/check_copies.py`` finds the 236 kept
         registers distinct and loaded (probe of 845b7e9).
       * The simulation checks cannot fire on a correct design in these
         cases. Each compares a register with what it stands for in the
         cycles in which it is used, and the count check only in ``IDLE``,
         after both have changed.
     - No change.
     - ``list``, ``taps``, ``arm_guard``, ``register_readback``

On the tree of 55d91fd, with ``tests/unit/list`` added, the 26 runs of
``taps`` pass with the check counts of 617c17a (``registers_9`` 164,376,
``reset_build_9`` 96,515) and catch a flipped expected bit, ``list`` passes,
and ``register_readback``, ``reset_core_104``, ``list_swap_104`` and
``list_reload`` pass (16,905, 128,648, 258,021 and 99,996 checks, pin
latency 154 core cycles). The probe synthesis of ``tap_list`` alone (yosys
0.69, ``read_slang``, ``synth_ecp5 -nowidelut`` with the keep steps of
``flow/synth.tcl``) gives 2,148 flip-flops and 2,705 LUT4 on 845b7e9 against
1,960 and 2,532 on 617c17a, and the out-of-context netlists 41,053 and
40,865 flip-flops. The plants and the faster master ran in scratch copies.
Synthesis and packing of the whole design, ``make ci``, ``make mutants``,
coverage, the netlist smoke test, the four-state run, the long runs and every
whole-design route were not run on 845b7e9.

Entry decode a cycle ahead
--------------------------

f7039da registers three decodes of ``tap_list`` a cycle before they are used,
from the staged entry (``staged[0]``, a distributed RAM) and the held
``stream``. ``claim_valid`` is the valid bit for the count and the conflict
flag in ``claim_now``, ``port_hit`` the one-hot port delay write select
(``{replica, new_source}``) and ``table_hit`` the one-hot table write select.
``port_we`` and ``table_we`` then load from a register instead of a decode of
the staging RAM read. Two simulation checks compare each register with the
decode of 55d91fd in every cycle where it is used. We reviewed
``git diff 55d91fd f7039da -- rtl/`` before the build.

The three registers load on every edge, with no enable and no reset. A commit
decoded in cycle ``t`` is in ``COMMIT_CHECK`` at ``t + 1``, in
``COMMIT_CLAIM`` at ``t + 2`` and in ``COMMIT_WORDS`` from ``t + 3``
(``claim_now``) to ``t + 8``, and it answers at ``t + 10``. ``claim_valid``
and ``port_hit`` therefore carry the entry of ``t + 2``, and ``table_hit`` in
word ``w`` carries the stream of ``t + 2 + w``. We worked these cases through
the RTL cycle by cycle and found no functional fault:

* Writers. ``staged[0]`` is written only by a staging write and ``stream``
  only at a request decode, and both need the sequencer in ``IDLE``. The
  sequencer leaves ``IDLE`` at ``t + 1`` and is back at ``t + 10``, so
  neither can change from ``COMMIT_CHECK`` to the last commit word. The
  commit itself writes only ``staged[5]``.
* First commit word. ``stream`` loads at the end of ``t``, so ``table_hit``
  holds the stream of the commit at ``t + 3``. It holds the stream of the
  previous request only in ``COMMIT_CHECK``, where it is not used.
* Staging write, then a commit. Word 0 staged at ``s`` is in the RAM from
  ``s + 1``. The commit is decoded at ``s + 2`` at the earliest and its
  decode registers sample the entry at ``s + 4``.
* Commits back to back. The second is decoded at ``t + 10`` at the earliest,
  loads its stream at the end of that cycle and samples it at ``t + 12``.
* Core reset in any cycle from ``t`` to ``t + 10``. ``rst_n`` takes the
  sequencer to ``IDLE`` and clears ``claim_next`` and ``claim_now`` at once,
  so ``port_we`` and ``table_we`` stay low from the next edge, as on 55d91fd.
  The decode registers keep loading during and after the reset, so the next
  commit again takes the values of its own ``COMMIT_CLAIM``. The words
  written before the reset are those of P4. ``reset_build_9`` resets the core
  in each of these cycles and then commits to another slot after a read of a
  third.
* Other uses of the valid bit in ``claim_now``. The flag write of the stream
  maps takes ``valid_copy``, the same one-cycle register of ``new_valid`` as
  ``claim_valid``, so the flag, the count, the conflict flag and the port
  write all take the entry of ``t + 2``. The route table write,
  ``port_wdata`` and ``table_wdata`` read the staged fields directly, and
  these fields do not change. No other decode of ``new_valid`` is left in
  ``claim_now``.
* Width. ``STREAMS'(1) << stream`` is zero for a stream of ``STREAMS`` or
  more, where 55d91fd wrapped the index. ``stream_of`` never returns more
  than ``STREAMS - 1``, and a commit needs a position below ``POSITIONS``.
* The checks. Each compares its register with a separate copy of the old
  decode in exactly the cycles where the register is used (``claim_now`` and
  every ``COMMIT_WORDS`` cycle), so a wrong decode stops the first commit it
  affects. A fault in ``replica``, ``new_source`` or ``stream`` moves both
  sides and is left to the unit compare, as on 55d91fd. The checked cycles
  come at least three edges after a decode and the registers load on every
  edge, so the checks cannot fire falsely after a reset. In a four-state
  simulator a commit whose word 0 was never staged since power-up leaves
  ``staged[0]`` unknown. The ``!=`` compare is then unknown and the check
  stays silent, and ``port_we`` takes one unknown bit. On 55d91fd the valid
  flag is already unknown in that case.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - medium
     - Synthesis folds ``claim_valid`` into the flip-flop of
       ``stream_map[17].valid_copy``, which has the same input and no reset.
       The count and the conflict flag then read a register that also feeds
       the flags of stream 17 and can be placed beside them, the fold that
       the slot and bank copies of ``tap_list`` already had to avoid. In a synthesis
       of ``tap_list`` alone on f7039da, ``claim_valid`` has no flip-flop of
       its own (2,198 flip-flops and 2,655 LUT4, against 2,148 and 2,705 on
       55d91fd, so 50 new registers where 51 were written).
     - ``(* keep *)`` on ``claim_valid``. With it the same synthesis gives
       ``claim_valid`` a flip-flop of its own, 2,199 flip-flops and 2,678
       LUT4. Not applied here.
     - synthesis of ``tap_list`` with the yosys commands of
       ``flow/ooc.sh``, ``LANES`` 9 and ``TAP_LIMIT`` 104. The route was not
       run
   * - E2
     - low
     - ``table_hit`` loaded at the request decode, so from the stream of the
       previous request, passes 24 of the 26 unit runs. In every other case
       the request before each commit addresses the same stream, so the
       stale select happens to be right.
     - None needed. ``reset_build_9`` reads an entry of a third slot between
       the staged words and the commit, in another stream at least once, and
       it stops on the new check in both builds. With that check removed it still fails the ``dsum``
       compare (1,880 of 96,515 checks).
     - planted runs of ``taps`` in both builds
   * - E3
     - low
     - ``doc/taps.rst`` still says that the central decodes of ``port_we``
       and ``table_we`` are not changed, and its list of registers with a
       simulation check in List control does not name ``claim_valid``,
       ``port_hit`` and ``table_hit``.
     - The change adds the three registers and their checks to that list and
       drops the sentence. Not applied here.
     - reading
   * - E4
     - low
     - The comment above the new registers cites ``runs/055`` for the
       10.79 ns and 12.81 ns paths, but no such record is in the repository
       on f7039da, whose last record is ``runs/049``.
     - The run record goes in with the change, or the comment names a record
       that exists.
     - reading

On f7039da ``make lint`` passes. ``bash tests/unit/run.sh taps`` passes all
26 runs in 3 min 35 s (``registers_9`` 164,376 and ``reset_build_9`` 96,515
checks in each build) and catches the flipped expected bit. ``tb/run.py``
passes ``ci_lists``, ``list_swap_104``, ``register_readback`` and
``reset_core_104`` with 257,229, 258,021, 16,905 and 38,534 plus 128,648
checks, at a pin latency of 154 core cycles.

Faults were planted in copies of ``rtl/taps`` given to the unit test through
``TAPS_RTL``. With the replica bit of ``port_hit`` inverted, all 26 runs stop
on "tap_list: the staged entry changed after the decode a cycle ahead of
claim_now", and with that check also removed all 26 fail the ``dsum`` compare
(``full_9`` fails 69,376 of 103,439 checks). The stale ``table_hit`` of E2
stops ``reset_build_9`` on "tap_list: the stream changed after the table
write decode".

Synthesis of the whole design, the out-of-context route of ``tap_engine``,
the four-state run, ``make mutants`` and the other scenarios were not run. So
whether the two paths now meet 123 MHz is still open.

Faults found on release 2.3
---------------------------

These five faults were found in the RTL of release 2.3 (96a25d2) after it was
laid out. Each row names the test that fails on 96a25d2 and passes on the
repaired RTL. Every repair is in one netlist, release 2.4.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - high
     - A core reset with a list written to the shadow bank and not armed.
       After the restart, indices -8 to -1 take the shadow bank, whose maps
       are those of its last build, so a valid entry with no map writes its
       product to entry 0 of the partial sums and of the readout copies.
       Entry 0 is the base of every first update, so every destination sum
       then carries an offset, and port 0 stays wrong until reconfiguration.
     - The write enables of ``u_sum`` and of the three readout copies are
       gated off for entry 0 (``tap_mult.sv``), whatever the maps or the
       power-up state of the update registers hold. The words of indices -8
       to -1 after a timeline start are free (Specification, List load, arm
       and swap).
     - ``restart_unarmed_list`` (CI), ``restart_unarmed_list_flops``
       (release)
   * - F2
     - low
     - ``led`` keeps its last value while ``rst_n`` is low or the core PLL is
       out of lock, because the core clock is held and the light stages have
       no reset.
     - The four stages clear asynchronously on a core reset copy
       (``korat_top.sv``).
     - ``led_reset_pin`` (CI) and the light check of every scenario with a
       core reset
   * - F3
     - high
     - An SDRAM PLL unlock during a capture write. The devices keep power and
       the open row, and the new initialisation waited 200 us before
       PRECHARGE ALL, past tRAS(max) of 120 us.
     - An initialisation after the first one since configuration issues
       PRECHARGE ALL 16 cycles after the SDRAM reset ends (``cap_sdram.sv``).
     - ``ref_stop_capture`` (CI), and the device model's tRAS(max) check in
       every scenario with an SDRAM reset
   * - F4
     - high
     - A core reset alone while a register access is in flight.
       ``core_run_sync`` and ``ready_sync`` are cleared from the core reset,
       asynchronously to ``usb_clk``, and each steered several flops of one
       decision, so ``bridge_state`` could return to ``U_IDLE`` with ``done``
       low and ``req_level`` high, and the bridge waited in ``S_XING`` for
       ever.
     - Each synchroniser feeds one register on ``usb_clk`` that only the
       bridge reset clears, and every decision reads that register
       (``reg_xing.sv``).
     - the foreign clear rule of ``flow/check_crossings.py`` (``make
       crossings-packed`` in CI, ``make crossings``), and the Murphi variant
       ``reg_xing_plant3``
   * - F5
     - medium
     - A core reset between the acknowledge reaching ``ack_sync`` and the
       ``ASK`` decision. The offload answer fields were cleared by the core
       reset, and ``ASK`` read ``core_up`` directly, so the bridge could
       answer ``OK`` with a cleared start or length.
     - ``off_refused``, ``off_start_q`` and ``off_length_q`` have no reset
       (``cap_core.sv``), and ``ASK`` reads one registered view of
       ``core_up`` (``cap_offload.sv``).
     - the foreign clear rule, as F4

Closure changes of release 2.5
------------------------------

Release 2.4 met every clock on the committed seed only. Each miss on the
other seeds was one register far from its loads, and rows G1 to G4 remove
that structure wherever it occurs in the tap engine. The release run of
f762806 then missed on the capture unit's offload answer and on the stream
maps' reset copy, which rows G5 and G6 change, and that of 720ba90 on the
transmit side's timeline index, which row G7 changes: ``git diff 84618f9 --
rtl/``. None changes a register, a pin or the latency. We worked each case
through the RTL cycle by cycle, and the rows name the tests. The release run
of a970823 missed again on other paths (``runs/059``).

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - medium
     - ``collect_last`` enabled the 576 bits of ``dsum_data`` and the 32 bits
       of ``dsum_index``. The index registers sit by the inverse DFT's own
       index registers, so the enable crossed the engine.
     - Both load on every edge (``tap_engine.sv``). They hold the right value
       in the cycle of ``dsum_valid``, and the inverse DFT reads its inputs
       only in the cycle of ``in_valid`` (arrival register on every edge,
       index and group loads one cycle after ``in_valid``).
     - ``taps`` (``dsum`` compared at every ``dsum_valid``), every top-level
       scenario's output compare
   * - G2
     - medium
     - A history read address passed the port's issue register, the delay
       table, an 11-bit subtraction and the route to the block RAM in one
       cycle.
     - The port register holds the address itself, formed from the group
       registers (``tap_history.sv``), so the read keeps its cycle. The group
       bank and slot start at 0 in an initial block, which keeps yosys
       (``memory_dff``) from taking them into the 32 table read ports as new
       registers that load from ``early_bank`` directly. The delay tables are
       written from the group registers too, so write and read both move a
       cycle ahead and a commit reaches the port and the lanes for the same
       sample. With the read moved alone (867480f), a commit right after a
       core reset gave the port the old delay and the lanes the new one for
       one sample before the anchor, which read history written before the
       reset.
     - ``taps`` (``reset_commit_9``), ``delay_edges_104``, ``list_swap_104``;
       the synthesis log shows every table read port refused as an address
       register merge, and ``flow/check_copies.py`` passes
   * - G3
     - medium
     - The bank decision subtracted the list's ``swap_index`` from the beam
       index in the cycle of ``beam_valid``, with ``swap_index`` by the list
       sequencer.
     - Copies of ``active``, ``swap_index`` and ``swap_index_prev`` beside the
       subtractions, one cycle late (``tap_engine.sv``). In the cycle after a
       swap while the timeline runs, the arriving sample is older than the new
       swap index and no older than the previous one, so the old and the new
       list state give the same bank and ramp position. After a swap at the
       timeline start the first sample comes 16 or more cycles later. A
       simulation assertion compares both at every ``beam_valid``. A scratch
       copy of ``arm_guard`` with a beam in the cycle after the swap at index
       0 stopped on it, with no output changed, so the assertion is stricter
       than the outputs.
     - ``taps``, ``list_swap_104``, ``ci_lists``, ``long_lists_104`` with the
       assertion armed, ``make plants`` (swap index reached at once, copies
       two cycles late). Row H1 replaced the copies in release 2.6.
   * - G4
     - low
     - ``arm_start`` enabled the step, clear and map copies of all 18 stream
       maps, 80 tiles from the sequencer.
     - Each stream starts from a copy of its own, loaded from ``arm_start``,
       and the central map build starts from ``arm_late`` on the same edge
       (``tap_list.sv``). The build starts one cycle later and still ends
       long before the arm guard.
     - ``taps`` (``arm_guard``), ``ci_lists``, with the stream copy assertion
       extended to the start copy, ``make plants`` (start copy loaded from the
       decode)
   * - G5
     - medium
     - The offload answer's start and length loaded only on an accepted
       request, so their 47 enables took the acceptance decode, four LUT
       levels from the trigger synchroniser and the memory test start.
     - ``off_start_q`` and ``off_length_q`` load on every new request, and
       ``off_refused`` takes the decode as data (``cap_core.sv``). The
       offload reads start and length only with an accepted answer, and they
       still change only on a new request.
     - ``trigger_offload`` (an offload refused while armed, then accepted),
       ``capture_offload``, ``mem_requests``, ``long_capture_104`` and the
       foreign clear rule
   * - G6
     - medium
     - One core reset copy cleared the 306 copy flops of all 18 stream maps,
       which span the tap engine.
     - Two copies from the reset tree, one for the stream maps of lanes 0 to
       4 and one for lanes 5 to 8, released on the same edge as every other
       copy (``tap_list.sv``, ``korat_top.sv``).
     - the reset copy check of every scenario (43 names), ``reset_build_9``
       and ``reset_sweep_9`` in the unit bench, ``make plants`` (copy 13 late
       or taken from the reset pin)
   * - G7
     - medium
     - The transmit side's tag check and pattern start took the timeline's
       shared ``tl_index`` register, 37 tiles away, through the index
       subtraction and the output buffer read.
     - The timeline loads copies of ``tl_run``, ``tl_sample_start`` and the
       low eight index bits like the originals, and the transmit side takes
       them (``timeline.sv``, ``korat_top.sv``). A simulation assertion
       compares each copy with its original on every edge.
     - every scenario with the assertion armed, ``link_pattern``,
       ``latency_min``, ``make plants`` (index copy without the increment,
       sample start copy held)

Closure changes of release 2.6
------------------------------

The release run of release 2.5 (a970823) missed on three paths, and each
structure behind them stood close to the period on other seeds too. Rows H1 to
H3 change those structures: ``git diff a970823 -- rtl/``. Apart from
``VERSION``, none changes a register seen at the ports, a pin or the latency.
We worked each case through the RTL cycle by cycle, and the rows name the
tests.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - H1
     - medium
     - The bank decision subtracted the swap indices from the arriving index
       and saturated the difference in the cycle of ``beam_valid``, a 32-bit
       carry chain and three LUT levels in one cycle.
     - The subtractions run a cycle ahead on ``beam_index_ahead``, the forward
       DFT's index copy that feeds the engine's arrival register, against
       ``swap_index``, ``swap_index_prev`` and ``active`` themselves, and
       ``beam_valid`` only selects and saturates (``tap_engine.sv``,
       ``korat_core.sv``). The decision reads the list a cycle late, as the
       copies of row G3 did, so the swap case of G3 holds unchanged, and those
       copies are gone. With the copies kept in front of the new registers the
       lag was two cycles, and ``arm_guard`` stopped on the decision assertion
       at index -2 after the swap at index 0. A second assertion checks that
       the index of every ``beam_valid`` was on ``beam_index_ahead`` a cycle
       before.
     - ``taps`` (every case, both assertions armed), every top-level scenario
       with the assertions armed, ``make plants`` (swap index reached at
       once, list state one cycle later, subtractions on the arrival copy,
       ahead index from the arrival register)
   * - H2
     - medium
     - The far history copy fed the crossbars of lanes 4 to 8, so its pile lay
       between lane 4 and lane 8, far from both.
     - Three kept copies, ``near_q``, ``middle_q`` and ``far_q``, for lanes 0
       to 2, 3 to 5 and 6 to 8 (``tap_history.sv``, ``tap_engine.sv``). All
       three load the same read data on the same edge, 832 flip-flops more.
     - ``taps`` (every lane reads its copy in ``full_9``), every top-level
       scenario's output compare, ``flow/check_copies.py`` on the release
       netlist, ``make plants`` (middle copy one cycle late)
   * - H3
     - medium
     - The forward and inverse DFT's ``out_data`` loaded on four take copies,
       and the placer moved ``out_data`` towards its consumers, away from the
       copies.
     - ``result`` loads on the take copies, one cycle earlier, and holds the
       sample until the next, and ``out_data`` loads on every edge with no
       enable (``dft16.sv``). ``out_data`` still holds each sample until the
       next, and ``out_valid`` and ``out_index`` are unchanged. The assertion
       now compares the copies with ``stage[DONE - 1]``.
     - ``dft`` (vectors and the hold check between valid cycles), every
       top-level scenario's output compare, ``make plants`` (take copies one
       cycle late)
