Tap engine
==========

The tap engine keeps 2048 samples of every beam, forms up to ``TAP_LIMIT``
products per sample period from the list in force, sums them exactly by
destination and hands sixteen rounded destination sums to the inverse DFT once
per period. The product has nine lanes, which give 108 positions for lists of
up to 104 taps. The engine sits in ``rtl/taps``:

=====================  ==========================================================
File                   Content
=====================  ==========================================================
``tap_engine.sv``      beam capture, slot control, lanes and chain, rounding, output
``tap_history.sv``     32 history replicas and their read-port delay tables
``tap_mult.sv``        one complex multiplier with its tables, gain and partial sums
``tap_product.sv``     one MULT18X18D with its input and output registers
``tap_list.sv``        list registers, conflict check, arm, swap and the entry maps
``tap_dpram.sv``       distributed RAM with an asynchronous read port
=====================  ==========================================================

A lane is a pair of ``tap_mult`` instances, one per replica. Stream ``k`` is
multiplier ``m`` of lane ``l`` with ``k = 2 l + m``, so the flat position of a
tap is ``6 k + s``.

Slot pipeline
-------------

The history outputs are fabric flops after the block RAMs, in three copies.
Read port ``p`` (``p = replica * 16 + beam``) loads the same read data into
``near_q``, ``middle_q`` and ``far_q`` in the same cycle, and ``history_q``
carries them as ``(copy * 32 + p) * 26``. Lane ``l`` reads copy ``l * 3 /
LANES``, which is lanes 0 to 2, 3 to 5 and 6 to 8, so every multiplier sees
the replica, beam and latency of a single register. The copies take 2,496
flops and carry ``keep`` so that synthesis does not merge them. Each side's
crossbars can then form three piles, each beside its own three lanes. The
DP16KD output registers (``REGMODE_B`` ``OUTREG``) are not used, because the
crossbars would then read straight from the RAM rows, which raised the route
overuse on every seed tried (``runs/034``).

A beam is processed in the period after its ``beam_valid``, whatever its
slot. Its history write passes a register per group of four ports and a data
register per port, so it lands a cycle after ``beam_valid``. A beam in slot 5
is therefore written in slot 0 of the next period, a cycle before that slot
presents its first history read address. One register fed all 32 write
enables before, and missed the core clock on seed 62 of ``runs/018``
(10.70 ns). The unit test catches a write that lands two cycles later than
this. The list bank, the gain ramp
position and the history depth of the sample are fixed when it arrives, and
travel with it down the pipeline.

The bank decision takes two cycles. The subtractions of the two swap indices
run a cycle ahead on the forward DFT's index copy (``beam_index_ahead``, the
source of the engine's arrival register), and ``beam_valid`` only selects one
difference and saturates it. The decision therefore reads the list state of
the cycle before. A swap sets ``swap_index`` to the timeline index, and the
sample in the cycle after it is older than that index and no older than the
previous one, so the old and the new list state give it the same bank and
ramp position. Simulation assertions check the ahead index and the decision
at every ``beam_valid``.

Slot ``s`` of the sample is in stage 0 in
``tl_slot = s``:

==========  ===================================================================
Stage       Work
==========  ===================================================================
0           issue address and slot control in the lane pair and port group registers,
            read-port table read, history address ``t - delay`` into the port register
1           tap table read, history address in the block RAM's address register
2           history data registered, read select built, gain ramp step added
3           gain update select, first crossbar level (two groups of eight beams)
4           second crossbar level, in the MULT18X18D input registers
5           four 13 x 18 products, in the MULT18X18D output registers
6           complex combine, 32-bit I and Q
7 to 6 + D  update delay line of the lane (``D`` stages, none in lanes 0 and 1,
            distributed RAM for ``D >= 3``)
7 + D       update registers
8 + D       partial-sum update (read, add, write in one cycle)
9 + D       copy stage register
10 + D      the same write into the three readout copies
==========  ===================================================================

``D`` is the skew of the lane, 0 for lanes 0 and 1 and ``l - 1`` for lane
``l`` above them, so the last lane has ``LANES - 2`` (7 at nine lanes).

The six gain accumulators of a multiplier sit in a ring of registers that
turns once per cycle, 408 flops per multiplier. The head of the ring is the
accumulator of the slot in stage 2. The ramp step is added in stage 1 to the
next entry of the ring, which already holds the same accumulator, so stage 2
only selects between the held gain, the start gain and the ramped one. The
tail of the ring holds the updated gain of the slot in stage 3, so it drives
the multiplier inputs directly. From 11518c6 to 4b7c336 the accumulators sat
in a 16 x 34 distributed RAM per component. That saved 6,528 flops, but the
whole design then packed into the upper part of the die and its routes
diverged (``runs/015``), so 8cb7b01 put the ring back. ce551e2 built the RAM
version again as an option, with the saturation moved to stage 2. At nine
lanes it raised the route overuse against the ring (``runs/032``), so the
option was taken out again.

The four products of stage 5 are formed in the MULT18X18D blocks themselves.
The crossbar OR and the gain registers of stage 3 drive the block's input
registers (stage 4), and the products leave from its output registers (stage
5), so the multiply runs between two registers inside the block. Up to
c1fbdca both stages were fabric flops, because yosys maps ``*`` to a
MULT18X18D without its registers, and the products were the largest group of
failing paths (see Failing paths). ``tap_product`` instantiates the block with
``REG_INPUTA_CLK``, ``REG_INPUTB_CLK`` and ``REG_OUTPUT_CLK`` set to ``CLK0``
and signed inputs. nextpnr 0.11 then times the block with its registered
arcs. In the floorplanned route of 4b7c336 below, all 2,304 A and B pins of
the 64 blocks are register endpoints on the rising clock (the latest arrives
at 6.38 ns), and the paths to the stage 6 adders start at the block outputs
(5.21 ns at most).

The crossbar is split in two levels so that the wide history buses only run to
the group registers, which can sit near their block RAMs, and each multiplier
collects two 26-bit groups. Every group register has its own copy of a 3-bit
beam select and is cleared when the source beam lies in the other group, so the
second level is a plain OR. A one-hot select needs eight select wires per group
instead of three, and such wires were the most congested nets of the earlier
engine.

Each bit of a group is one ``tap_select8``, an eight-to-one select of four
LUT4, two PFUMX and one L6MUX21 that nextpnr packs into one slice pair, with
the group register's flop in the same pair. The synthesis runs with
``-nowidelut``, so without the instances the select would be three LUT4 in a
row per four beams. Before ``runs/034`` the crossbar had four
groups of four beams, 312 LUT4 and 104 flops per multiplier, whose inner nets
took general routing. The placer gathers the crossbars of every multiplier of a
side near the middle of its history RAMs, and at nine lanes those two piles
were where the routes overflowed. The slice-pair select takes 208 LUT4 and 52
flops per multiplier. In simulation ``tap_select8`` is a plain index.

The stage 1 table address reaches about two thousand RAM read pins. It is
formed centrally one cycle ahead of stage 0, registered in every lane pair and
group of four history ports, and registered again in every multiplier. A
group of four ports writes and reads the delay tables of its ports one stage
ahead of the multipliers' tables, and each port registers its history
address. Each multiplier also keeps its own copy of the slot control from
stage 2 on, and every configuration write of a lane passes three registers
(list control, lane pair, lane or multiplier), so no central register drives
logic inside a lane. The tap table
of a multiplier is written in six parts ({delay, source}, start I, start Q,
step I, step Q, ramp), one in each cycle of the commit's word sequence,
through a 24-bit bus with a part index. Each multiplier takes the bus into a
register of its own, so the two multipliers of a lane, which sit in DSP rows
24 rows apart, are not written from one register between them.

Accumulation
------------

Each slot gives ``2 * LANES`` products with arbitrary destinations, and a list
may send every tap to one destination. We sum in two steps and let the
addressing of distributed RAM do the routing.

Up to ac56264 the second step was three die-wide adder trees, one per channel.
They pulled the copies of every multiplier towards three places at once, and
their last level with the rounding was the worst core path of the whole design
(15.1 ns in the route of seed 61). The trees are now replaced by a chain along
the lanes, in which every hop is between neighbouring lanes.

* Every multiplier keeps its own partial sums in a 16 x 68 RAM. A destination
  that the multiplier serves in a sample gets a local entry, one above the
  first slot that uses it. A product adds into its entry with a
  read-modify-write in one cycle (asynchronous read, add, write), so slot
  ``s + 1`` sees the write of slot ``s`` without a bypass. A first use reads
  entry 0, which keeps its initial value, so no clear or valid bit is needed.
  The write enables of the update RAM and of every readout copy are gated off
  for local entry 0 at the RAM, so no map, list bank or power-up state of the
  update registers can write it.
* The RAM holds two halves, selected by the parity of the sample (the part),
  so the readout of one sample overlaps the updates of the next.
* The update delay line ends in an update register per component (I and Q),
  which feeds only the read address, the adder and the write port of its half
  of the RAM. The hop from the line, wherever the line is placed, is then a
  plain register transfer, and the read, add and write loop stays next to its
  RAM.
* Three readout copies of the partial-sum RAM per multiplier take every write
  two cycles later, through one stage register beside the update and then a
  write register per copy, so the adder drives a single register. Each copy
  is kept as an I half and a Q half with write and read-address registers of
  their own, so one address register reaches 17 RAM cells instead of 34.
  The readout runs six steps. In step ``j`` channel ``c``
  reads destination ``6 c + j`` (destinations 0 to 5, 6 to 11 and 12 to 15)
  from copy ``c``. A bin map per multiplier and channel gives the local entry
  of that destination, or entry 0 if the multiplier serves none, so a sum
  never needs masking.
* The lanes form two chains in lane order, one per multiplier side. Multiplier
  ``m`` of each lane adds its copy output to the bus of multiplier ``m`` of
  the lane before and registers the result as its own bus, so the sums of a
  side stay along its DSP row. A side bus carries three channels of I and Q,
  ``SIDE_W`` bits each (39 at nine lanes, 38 at eight). Lane 0 hands its copy
  outputs to lane 1 without a bus register of its own. After the last lane one
  register adds the two side buses into the exact destination sums of one
  step, ``SUM_W`` bits each (40 at nine lanes, 39 at eight). Up to 12ef389 each
  lane first added its two multipliers' copies into a pair sum, which tied the
  two multipliers of a lane together across the 24 rows between their DSP
  rows (``runs/032``).
* Lane ``l`` reads its copies ``D`` cycles after lanes 0 and 1 so that its
  copy output meets the bus. Its partial-sum update is delayed by the same
  ``D`` cycles, so update and readout keep the same relative timing in every
  lane. The delay line carries the two 32-bit products, the tap valid (with
  the sample valid folded in), the local entry, the read entry (entry 0 for a
  first use) and the part, 72 bits per stage. In lanes with ``D >= 3`` the
  first ``D - 1`` stages are a distributed RAM of 16 words, written every
  cycle at a free-running pointer and read ``D - 1`` words behind it, and the
  last stage stays a register, so the hop into the update registers is a
  register transfer. The two pointers of each third of the line are never
  reset and keep the distance of their initial values, and a simulation check
  compares the line with a register line. The history reads, tables,
  crossbar, gains and products keep the slot timing of the table above, so
  the list format, the compiler, the read-port rule and the model are
  unchanged.
* The readout control enters lanes 0 and 1 from the readout sequencer and
  passes from lane to lane through one register per lane. It carries the
  valid, the step, the list bank of the bin map and the part of the copies,
  because the sequencer has moved on to the next sample by the time the last
  lanes read. Each lane drives its bin-map and copy reads from its own
  register, three cycles ahead of the bus that leaves it (copy read address,
  copy output, bus), and the sum of both sides follows the last lane's buses
  by one more.
* After the last lane one stage rounds and saturates, and a collect stage
  gathers the sixteen bins of a sample. ``dsum_data`` takes all sixteen in the
  cycle after the collect stage holds step 5. Nothing in these stages shares a
  cycle with an adder.
* Entry 0 of stream 0 holds ``2^13`` in I and Q, in the update RAM and in the
  copies, and entry 0 of every other stream holds zero. Every destination sum
  then carries the rounding bias of ``rnd(S, 14)`` exactly once, and the
  rounding is a shift.

Widths follow from ``|p| <= 2^30`` for one complex product. Six products and
the bias fit the 34-bit entries, a side bus holds the sum of ``LANES``
entries with one bit to spare, and the sum of both sides takes one bit more.
The bus width is the same in every lane. A side bus one bit too narrow still
passes most lists, because a wrapped sum often saturates like the true one,
so a simulation check stops on any side adder overflow, and the unit case
``chain_width_9`` drives each side to 2^35.6.

The maps are built after ``LIST_ARM`` from the destinations and valid flags of
the shadow bank, in 14 cycles from the cycle after the arm, and the last write
reaches the lane RAMs two register stages later (three for the bins). The swap
cannot come earlier than 64 cycles after the arm, so the maps are always ready.
The build starts from a register of the arm, because the arm decode takes the
conflict flag and the lock, and the per-stream copies of the map step sit
across the die (``runs/018``, 11.90 ns). The bins leave the list control
through one more register for the same reason, since the map logic of a
stream sits by its destination table and its bins in its multiplier. Every stream of the list control works
as follows:

* Steps 0 to 5 write zero into all bins of the shadow bank.
* Steps 6 to 11 read slot 0 to 5 from the destination table. A valid slot whose
  destination ``d`` is not yet marked as seen is a first use. It marks ``d``,
  stores its entry (slot plus one) in a 16-entry table indexed by ``d``, and
  writes that entry into the bin map of channel ``d / 6`` at step ``d % 6``.
* Any other slot takes its entry from the table. The local map of the slot is
  written two steps after its read, with the first-use flag.

The bins are written per channel, so each multiplier holds three 3-bit bin
RAMs with a write address of their own.

Latency
-------

For a beam that arrives in period ``P``, let ``c0`` be slot 0 of period
``P + 1``. Counting the cycle in which each register's output is valid, for
step ``j`` of the readout in a lane of skew ``D``:

===================================  ======================
Register                             Cycle
===================================  ======================
copy write of slot 5                 ``c0 + 15 + D``
read control (bin-map read)          ``c0 + 15 + D + j``
copy read address (part, entry)      ``c0 + 16 + D + j``
copy output                          ``c0 + 17 + D + j``
side buses of lane ``l > 0``         ``c0 + 18 + D + j``
side buses of the last lane          ``c0 + 16 + LANES + j``
sum of both sides                    ``c0 + 17 + LANES + j``
rounded bins                         ``c0 + 18 + LANES + j``
collect                              ``c0 + 19 + LANES + j``
``dsum_valid``                       ``c0 + 25 + LANES``
===================================  ======================

``dsum_valid`` therefore comes in slot 4 of period ``P + 6`` with nine
lanes (``c0 + 34``) and in slot 3 with eight (``c0 + 33``). The latency is 6
periods for every arrival slot in both builds, against the budget of 8
periods from history write to ``dsum`` in the specification's latency table.
It leaves one cycle at nine lanes (two at eight) before the output would move
into period ``P + 7``. Against the engine of e09bba1 the issue registers, the update
registers and the copy stage add one cycle each, and the readout starts three
cycles later (stage 9 instead of 6).

Update and readout keep the margin of the earlier engine. Step 5 of sample
``n`` reads the copies in cycle ``c0 + 21 + D``, and the first copy write of
sample ``n + 2`` into the same half lands at the end of cycle ``c0 + 22 + D``.

The sample index is taken from the pipeline at the read start and handed on
every six cycles, as long as each register holds it, until ``dsum_index``
takes it with the last bin (``(LANES + 9) / 6`` hand-ons, three with nine
lanes and two with eight).

Every valid bit from the readout sequencer to ``dsum_valid`` is cleared by the
core reset, the per-lane read control included. A reset in the middle of a
readout therefore drops the samples in flight. Without it a short reset would
let the later lanes finish a pre-reset sample and put out a sample after the
reset with mixed or stale bins. The chain data, the collect registers and the
update delay line have no reset.

Design choices
--------------

* Lanes 0 and 1 run in step, and lane 0 feeds its copy outputs straight into
  the adders of lane 1. This saves one bus register stage and one cycle of
  skew in every later lane (1,008 flops of delay line at eight lanes).
* Every readout copy has its own write register and its own read-address
  register ({part, entry}), although all three are now read by the same lane.
  With one shared write register the first chain route (70f2658) had its most
  congested nets on that register (1,056 of 8,662 overused wire uses at pass
  10) and the shared read address next (698). Separate registers cost 2,368
  flops at eight lanes.
* The copy output register is kept, so the copy read and the chain adder never
  share a cycle. 1d0e8b5 took it out (3,672 flops at nine lanes, reviewed
  first in rows C1 to C5 of ``doc/design_review.rst``), and on four seeds the
  route overuse at pass 8 to 11 rose to 1.1 to 3.1 times that of the same seeds
  with the register (``runs/034``), so the register went back.
* Step 5 goes through the collect stage like the other steps. Taking it
  straight to ``dsum_data`` would save one cycle, which does not change the
  latency in periods, and would put a mux in front of the output.
* The configuration writes (tap tables, local maps, bins) and the valid flags
  leave the list control from one register stage, pass one register per pair
  of lanes or per group of four history read ports, and are registered again
  in every lane, multiplier or port (see Timing). The writes that differ by lane
  (table enables, local maps, bins, valid flags) take their middle register in
  the lane itself, because it has a single load anyway. Every write of a lane
  then takes the same three cycles. A pair of lanes and a group of four ports
  are neighbours on the floorplan, so the group register can sit between
  them.
* The read issue and the slot control pass a register per lane pair and per
  group of four history ports before the registers of every multiplier and
  port. Until e09bba1 they were formed in the cycle of ``beam_valid`` (the
  bank decision subtracts the swap index from the arriving index) and drove 48
  registers across the die directly. The extra cycle moves the lanes and the
  history one cycle behind the engine's stage 0 and costs one cycle of
  latency, which the period budget absorbs.
* The partial-sum update and its copies each got a register stage (update
  registers, copy stage). Without them the last delay-line register, the RAM,
  the adder and the copy write registers had to sit together, and in the
  routes of e09bba1 the placer kept them apart.
* Lane order follows the MULT18X18D sites when the engine is floorplanned, so
  every chain hop is between neighbouring lanes. If a hop ever needs an extra
  register, the skew ``D`` of every later lane must grow with it, because the
  update delay must equal the bus arrival offset.

List control
------------

The host writes words 0 to 4 of an entry into one set of staging registers
and word 5 commits all six to the position that word 5 addresses. Reads
return the committed shadow entry, with the valid bit from the valid flags.
Every request is first taken into flops next to the list sequencer, with its
address, stream and slot already decoded, because the register bus arrives
from across the die. This adds one cycle to every access, within the sixteen
that a unit may take to answer. Decodes that reach many flops act from a
register of their own: ``LIST_START`` clears the shadow valid flags two
cycles after its decode, and the map build clears its bins from a flag set by
the arm. Nothing reads those flags in the cycles in between.

More registers keep the decode away from the list state (0bc93b3, 8b846ef,
fe66d26, 79e8a1b, 1cf5697, 845b7e9):

* The lock (``pending``, ``drain`` or ``mapping``) is a register of its own.
  It rises only on an arm, which is itself a request, and the next request
  comes several cycles later, so the decode never sees the lag. It falls a
  cycle after the state it follows.
* The valid flags sit in the stream maps and are read and written from
  registers of the stream (see Valid flags in the stream maps below).
* Every stream map has its own copy of the map step and the clear flag,
  updated with the central ones, so its bin writes stay by the lanes.
* Every route table is read and written at an address made from the
  stream's own copies of the map flag (``map_copy``), the shadow bank
  (``bank_copy``) and the request slot (``slot_copy``). The bank copy is two
  registers behind ``shadow_copy``. It is used only in a commit, a
  ``LIST_START`` and the map build, and none of them comes within 32 periods
  of a swap, so the late bank is never used. The copies take core reset copy
  11 with the map step copies, which also keeps synthesis from folding the
  central slot and write address into them (7888480).
* The two counts are a packed array, so they are kept in flip-flops and not
  in a distributed RAM.
* The swap decode takes a guard flag (``guard_met``) in place of the guard
  counter compare, ``pending`` and the map flag. The flag is set as the
  counter steps to ``ARM_GUARD`` and cleared by the swap, an arm and a core
  reset, so it equals ``pending`` with the counter at the guard and no map
  build running. The swap is then one LUT of the flag, ``tl_run`` and
  ``tl_frame_start``, and it falls in the same cycle as before.

Each of these has a simulation check in ``tap_list`` that stops the run when
the register differs from what it stands for, and each check was seen to
fire on a planted fault in the unit test.

A commit compares the new read port with the entries of the other lanes in
the same slot and replica. A rewritten position is therefore never compared
with its own old contents, which releases the port it held. A clash sets the
sticky ``CONFLICT`` flag.

``LIST_ARM`` is refused while ``CONFLICT`` is set or while the shadow count
of valid entries, the one that ``LIST_STATUS`` shows, is above ``TAP_LIMIT``.
At nine lanes the bank has 108 positions, so this check is what holds a host
that writes its own lists to 104 taps. The comparison is registered
(``over_limit``), so it follows the count a cycle late. The count only changes
at a commit or a ``LIST_START`` and the shadow bank at a swap. A commit
answers seven cycles after its count changes, but ``LIST_START`` clears the
count at the end of the cycle in which it answers, and ``over_limit`` follows
at the end of the next. The registered compare relies on the rule of the unit
port that the next ``req`` comes no earlier than the cycle after ``ack``. An
arm raised in that cycle is decoded in the next one, the first in which
``over_limit`` holds the new count, so there is no cycle to spare. An arm
raised in the answer cycle of a ``LIST_START`` after a list over the limit
would be refused. The ``list`` unit suite raises the arm in the first allowed
cycle after the ``LIST_START`` of a 105-entry list.

An accepted ``LIST_ARM`` starts a guard counter. The swap takes the first
``tl_frame_start`` at least ``64 + FS_OFFSET`` cycles after the arm request,
which puts the sync cycle at least 64 cycles after it. At the swap the engine
records ``tl_index`` as ``t0``, keeps the previous ``t0`` for samples still in
flight and flips the active bank.

The request is decoded a cycle after it reaches the list, the counter starts
at 0 a cycle later and the guard flag rises when it reaches ``ARM_GUARD``
(``64 + FS_OFFSET - 1``), 69 cycles after the request. The engine takes the
frame start a cycle after the timeline, so the earliest frame start of the
timeline that the swap takes is ``64 + FS_OFFSET`` cycles after the request.
An arm with the timeline stopped therefore swaps at index 0 if the guard runs
out before the first sync, and at the next frame start otherwise.

The map build runs from the third to the sixteenth cycle after the arm
decode, and its last bin write lands a cycle later, so it ends more than 50
cycles before the guard runs out. The flag would meet a build only with a
guard below 16.

The old bank is still read for samples before ``t0`` after the sync. In the
whole design a beam arrives up to 11 periods after its index, and the bin maps
of its list are read until 6 periods after that, so the old bank is in use for
about 17 periods. ``LIST_STATUS.pending`` therefore stays set, and shadow
writes, ``LIST_START`` and ``LIST_ARM`` are refused, until ``tl_index``
reaches ``t0 + 32``.

A core reset clears a pending arm, the history count and the swap indices,
so every tap of the active list restarts its ramp at index 0. Tables, maps,
valid flags, the active bank, ``CONFLICT``, ``SWAP_FRAME`` and ``SWAP_COUNT``
are held in registers and RAM without reset.

Valid flags in the stream maps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Up to 617c17a the 216 valid flags were one central array with three kinds of
load: the 18 stream maps (clash check and map build), the lanes (through
``valid_flags``) and the sequencer (read and write by position). Wherever the
placer put a flag, a request decode ran from a central register out to the
flags and back in one cycle. These decodes missed on every out-of-context
route of the engine (``runs/040``, known issue 21) and set the core clock of
seeds 67, 82 and 88 in the whole design:

================  ================================================  ==============================
Run and seed      Path                                              Longest net
================  ================================================  ==============================
``runs/040`` B    ``position`` to the write of ``valid_bank``       4.56 ns, endpoint at 9.83 ns
``runs/040`` C    ``request_position`` to ``valid_group``           4.53 ns, endpoint at 11.58 ns
``runs/045`` 67   ``slot`` through the clash mux to ``clash_q``     6.75 ns, endpoint at 13.44 ns
``runs/048`` 82   decode of ``valid_bank[0]``                       5.87 ns, reached at 12.26 ns
``runs/048`` 88   ``shadow`` (one LUT of ``active``) to a stream    8.07 ns, reached at 12.09 ns
================  ================================================  ==============================

Since 845b7e9 each stream map keeps the flags of its own six positions in
both banks (``flags``, bank times 6 plus slot), and every flag access is
decoded from registers of the stream:

* On the request cycle every stream loads the slot (``slot_copy``), whether
  the request addresses one of its positions (``hit_copy``) and whether the
  stream reads the replica of that position (``peer_copy``). Each stream also
  copies the staged valid bit and source beam a cycle behind the staging
  register. Word 0 is staged by a request of its own, so the copies have
  settled long before its commit.
* In the next cycle every stream registers the flag of the held slot in both
  banks, if it holds the position (``own_flag``), and whether a valid entry of
  the held slot reads the new source beam, if it is a peer (``peer_clash``).
* The sequencer registers the OR of each vector a cycle later (``held_flags``,
  ``clash_seen``). A read takes the flag of the bank of its image read
  (``held_bank``), so a read decoded in the cycle of a swap answers from one
  bank. The two-step read before could take the words of one bank and the
  flag of the other in that cycle.
* A commit changes the count, the conflict flag, the flag, the route table
  and the port delay write on one edge, in its first word (``claim_now``).
  ``LIST_START`` clears count, conflict flag and flags on one edge
  (``start_late``). The streams act from a claim copy and a clear copy of
  their own, a cycle behind ``claim_next`` and ``start_clear``, under the map
  reset copy, so a core reset leaves all of these changes or none.
* ``shadow`` is a register that flips with ``active``, and the bank copies of
  the stream maps take a second one (``shadow_copy``). Both are kept, or
  synthesis folds them into one.

Every hop between the sequencer and a stream now ends in a register, but not
every hop is a single gate. In a probe synthesis of ``tap_list`` alone on
845b7e9, ``hit_copy`` is 2 and ``peer_copy`` 3 LUT levels from
``request_stream``. ``valid_copy`` and ``source_copy`` load from the read of
the staging RAM (``staged[0]``), and the write data of the route tables still
comes from the central staged word 0, 8 bits to 18 tables as before. The way
back to the sequencer is an 18-input OR into ``held_flags`` or
``clash_seen``. The flag of the held position takes a cycle more than the
two-step read, and the count and conflict flag change a cycle later. For a request decoded in cycle ``r`` (a
``LIST_START`` in cycle ``s``):

=============================================  =============  =============
Event                                          617c17a        845b7e9
=============================================  =============  =============
entry read, ``ack`` after ``req`` at the unit  4              5
commit, ``ack`` after ``req`` at the unit      11             11
control register, ``ack`` after ``req``        3              3
flag, count, conflict flag and route table     end of r + 2   end of r + 3
port delay write leaves the list control       r + 3          r + 4
``LIST_START`` clears flags, count, conflict   end of s + 1   end of s + 2
=============================================  =============  =============

Only the entry read answers later at the register port. The interface
document gives no answer time, and the decoder allows a unit 16 cycles
(``REG_UNIT_LIMIT``), so the commit at 11 stays the slowest access. A
commit answers seven cycles after its ``claim_now`` cycle and a
``LIST_START`` in the cycle of its clear, and the next request reaches the
list only after the answer, so no decode reads the count, the flags or the
conflict flag in the cycles that moved. The arm, the guard and the swap are
not touched, and the port delay tables belong to the shadow bank, which is
not read before the swap. A core reset in the first commit word now drops the commit where it
used to keep its flag, count and port write, which the interface document
allows for an access that meets a reset.

The cost is 188 flip-flops and 173 LUT4. A probe synthesis of ``tap_list``
alone (yosys 0.69, ``read_slang``, ``synth_ecp5 -nowidelut`` and the keep
steps of ``flow/synth.tcl``, nine lanes, 104 taps) gives 2,148 flip-flops and
2,705 LUT4 on 845b7e9 against 1,960 and 2,532 on 617c17a, and
``flow/check_copies.py`` finds all 236 kept registers distinct and loaded.

Each copy has a simulation check in ``tap_list`` that stops the run when it
differs from the central register it stands for, and the count is compared
with the number of set flags of its bank whenever the sequencer is idle. Each
check was seen to stop the unit cases on a fault planted in a copy of
845b7e9:

==========================================  ==========================  ============================
Plant                                       Check                       Stopped (of the five run)
==========================================  ==========================  ============================
``shadow_copy`` never flips                 shadow register             all five
``claim_next`` a cycle late                 claim registers             all five
bank 1 flag read from bank 0                flag of the held position   ``registers_9``, ``arm_guard``
clash compare on the destination            clash                       all five
count steps up on valid over valid          count and flags             ``registers_9``, ``reset_build_9``
bank copy from ``active``                   bank copy                   all five
peer flag of the wrong replica              request copies              all five
source copy from word 1                     entry copies                all five
clear copy a cycle late                     claim or clear copy         all five
==========================================  ==========================  ============================

The five cases are ``registers_9``, ``reset_build_9``, ``arm_guard``,
``tap_limit_9`` and ``full_9``.

A probe outside the repository ran the ``tap_list`` of 617c17a beside that of
845b7e9 in every unit case, on the same inputs. Every answer had the same
status and data, each entry read one cycle after the reference and every
other answer in the same cycle. The table writes, the port delay address
and data, the map and bin writes where enabled, the swap state and
``list_pending`` agreed in every cycle, ``valid_flags`` one cycle after the
reference, and the port delay write one cycle after it except within a cycle
of a core reset. It compared 18,548 answers in the 13 cases, in the build with
the update lines in RAM and again in the one with flip-flops, and it stopped
``registers_9`` on a conflict flag that a clash left clear.

On 845b7e9 ``make lint`` passes, the 26 tap engine unit runs pass with the
check counts of 617c17a and a flipped expected bit is caught, and the 17 CI
scenarios and ``list_swap_104``, ``register_readback``, ``reset_core_104``,
``reset_pin_104``, ``one_destination_104``, ``beams_12_104``,
``late_ramp_104`` and ``delay_edges_104`` pass with the check counts that the
same runs give on 617c17a and the pin latency of 154 core cycles. ``make
four-state`` judges 159,288 pin changes with none unknown and catches its
planted fault. Synthesis
and packing of the whole design, ``make ci``, the planted faults of ``make
mutants``, coverage, the netlist smoke test, the long runs and every place and
route were not run. Whether the change removes the misses above needs the
out-of-context route of the engine.

The decode of ``early_bank`` in ``tap_engine`` (``runs/044``, seed 67) is not
changed.

Routed out of context (``runs/055``), 845b7e9 missed 123 MHz on the commit
gate instead: the staged entry's valid bit read from the staging RAM, ANDed
with ``claim_now`` and decoded with ``{replica, new_source}`` into the reset
of the 32 ``port_we`` flops and into ``conflict`` (10.79 ns), and the stream
decoded into ``table_we`` (12.81 ns). The staged entry holds still from
``COMMIT_CHECK`` to the last commit word and ``stream`` from the request
decode, so f7039da registers all three a cycle ahead (``claim_valid``,
``port_hit``, ``table_hit``), and ``claim_now`` and ``COMMIT_WORDS`` meet only
a register at the write flops. ``claim_valid`` is kept, because synthesis
otherwise merges it with the valid copy of stream map 17 (review row E1).
Simulation checks stop a run when the entry or the stream changes after its
decode, and an inverted replica bit in ``port_hit`` stops every one of the 26
unit runs on that check.

Verification
------------

The unit testbench (``tests/unit/taps``) drives the engine from a command
script, writes and reads the tap registers, and compares every ``dsum`` word
with the model. It checks that ``dsum_valid`` comes exactly 6 periods after
the beam's period for every sample of a case, and stops at build time if that
figure exceeds the 8-period budget.

The engine keeps its ``LANES`` and ``TAP_LIMIT`` parameters, but only nine
lanes with 104 taps are built and tested, here and in the whole design. Every
case runs twice, with the update lines in distributed RAM and again in
flip-flops (``TAP_FLOP_LINES``, logged as ``<case>_flops``). The case names
keep the suffix ``_9`` under which earlier runs reported them. On 501aa75 all
22 runs pass, and the flipped expected bit of ``ramp_9`` is caught (38,222
passed, 1 failed).

==================  ====  =========================================================
Case                Slot  Content
==================  ====  =========================================================
``full_9``          2     full list swapped for a second full list
``beams_9``         5     12 taps on one beam, one destination, overload
``delay_edges_9``   2     history from an earlier timeline, delays 0, 1, 1535, 1536
``ramp_9``          0     gain ramps to saturation, then a late list
``registers_9``     2     register map, conflicts, locking, arm close to a sync
``tap_limit_9``     2     104 entries arm, 105 and 108 refused, old list runs on
``reset_9``         2     core reset with ramps and a pending arm
``wide``            4     full lists, position past the limit
``destinations_9``  1     every tap into 5, then 11, then 15, then two random lists
``reset_sweep_9``   3     one-cycle core reset at every offset of a readout
``chain_width_9``   3     beams at peak, 104 full-scale gains into one destination
``arm_guard``       2     arms at start and guard edge, core resets at a swap
``reset_build_9``   1     core reset at every cycle of a map build and of a commit
``reset_commit_9``  2     shadow delay committed 0 to 39 cycles after a core reset
==================  ====  =========================================================

``destinations_9`` runs on a noise stream, so a bin read from the half of the
next sample or from the bin map of the other list gives a different value.
``reset_sweep_9`` resets the core for one cycle at each of ``LANES + 12``
successive cycle offsets, and after each reset the timeline starts again with
the same list. The testbench fails a ``dsum_valid`` during reset and any
``dsum`` whose index was not presented after the reset, and it compares every
``dsum`` that does come out before a reset.

``arm_guard`` arms a 104-tap list with the timeline stopped, so that it
swaps in at index 0. It arms a second 104-tap list at the shortest lead that
takes a frame start, where the guard flag rises in the cycle of the frame
start, and a 96-tap list one cycle later, which waits for the following
frame. After core resets it arms just before the first sync (the swap comes
at frame 1), and it resets the core while the guard flag waits for a frame
start, in the cycle of a swap, in the cycle after it and during a map build.
A reset before the swap edge drops the arm and one after it keeps the swap. A
guard one cycle longer or shorter fails the case, and so does a flag that
the core reset leaves set.
``reset_build_9`` arms a full shadow list and resets the core 0 to 16 cycles
after the arm request, which puts a reset on the arm decode, the build start,
each of the 14 build steps and the cycle after the build. It then resets the
core 0 to 10 cycles after a commit request, from the decode to the cycle after
the answer (``W_RESET`` in the script, which takes an answer that comes before
the reset like any other). Each commit rewrites an entry with its own words,
and the first commit after each reset goes to another slot, with a read of a
third slot between its staged words and its commit. The shadow list is read
back and swapped in at the end. Every other case commits straight after the
staged words of the same position, so the slot copy of the route table
address is only seen to differ from a late copy here.

``reset_commit_9`` swaps in two full lists, so the shadow holds the first,
and commits one of its entries with delay 1,536 before each core reset. After
the reset the same entry is committed with delay 0, its request 0 to 39 cycles
after the timeline start. The swap index is then 0, so indices -2 and -1 read
the shadow bank, and a history port that takes the new delay later than its
lane reads history from before the reset. With the RTL of 867480f the case
fails once, for the request 4 cycles after the start::

  MISMATCH index -1 destination 8 expected I 0 Q 0 actual I -100 Q -42

With the RTL of f762806 it passes (100,092 checks in both builds). At the end
the rewritten list is swapped in.

``tap_limit_9`` fills all 108 positions with no shared read port,
invalidates entries down to 104, writes one back and then invalidates it
again. The refused arm at 105 and the accepted arm at 104 each come straight
after the commit that crossed the limit. With the cases of 11663a2 the
nine-lane runs fail on the tap list of 553999b, which takes the arm of 108
entries (``write 0011 at index 2692: status 0, expected 3``) and swaps them
in, so 37,596 checks fail. The eight-lane run passes on it. On 5541ff2 every run of
the case passes (83,981 checks at nine lanes, 34,091 at eight).

On e378957 every case passes at eight and nine lanes, and the release
scenarios ``ci_lists``, ``one_destination``, ``list_reload`` and
``reset_history`` pass with the pin latency of 154 core cycles unchanged.
The planted faults below were not run again on it. On 4b7c336 (products in
the DSP blocks, gains and long delay lines in RAM) every case passes at eight
and nine lanes, the flipped expected bit is caught, and the 13 CI scenarios
pass with the pin latency of 154 core cycles. The netlist smoke test passes
on its synthesised netlist, with the registered multipliers simulated by the
model in ``sim/ecp5`` (10,757 checks). The release scenarios and the planted
faults were not run on it.

At the top level ``ci_lists`` swaps in two lists of 96 taps and
``ci_lists_9`` two full lists of 104 taps, so the ninth lane carries taps in
both. On 1b520d3 ``ci_lists_9`` passes (257,055 checks) with the pin latency
of 154 core cycles. On the eight-lane RTL of that commit the same scenario
fails, because the tap writes past position 95 answer ``BAD_ADDRESS`` and
140,400 checks fail. On 501aa75 ``ci_lists`` passes on the nine-lane build
(256,965 checks, latency 154 core cycles), and with ``PARAMS`` expected as
0x000C6008 it fails on that read.

The unit test ``tests/unit/mult`` drives ``tap_product`` and an unregistered
``MULT18X18D`` of the model with the corners of the 18-bit range and 1,000
random pairs, and checks every product and the two-cycle latency of the
registered cell. Expecting the registered products one cycle early must fail
it, and does (1,031 of 2,072 checks).

Planted faults, each run through the whole unit test (eight and nine lanes)
on the RTL of 70f2658 with the cases of df76c2c. The first three were run
again on e09bba1 with ``destinations`` and ``reset_sweep`` at eight lanes and
gave the same counts.

==============================================  ==============================================
Fault                                           Result
==============================================  ==============================================
part of the copy read taken from the sequencer  every case but ``reset_sweep`` fails, for
instead of the lane's read control              example 35,984 mismatches in ``destinations``
bank of the bin map taken from the sequencer    every case that swaps one list for another
                                                fails, 7 to 31 words each (``destinations``
                                                23), the two that only swap in a first list
                                                pass
lane read-control valid without reset           ``reset_sweep`` fails (index 621 after a reset,
                                                never presented), and ``delay_edges``
the tree engine of ac56264                      every case fails on its latency of 4 periods
==============================================  ==============================================

Resources and timing
--------------------

Out-of-context figures from ``synth_ecp5 -nowidelut``, with the read and
keep steps of ``flow/ooc.sh``. The tree engine is ac56264, the chain engine
e09bba1. LUT4 equivalents count a CCU2C as two LUT4 and a DPR16X4 as six,
which is the area that its two RAM slices and its write-port slice take:

=====================  ========  ========  ============  ========  ========  ============
Resource               Trees, 8  Chain, 8  Pipelined, 8  Trees, 9  Chain, 9  Pipelined, 9
=====================  ========  ========  ============  ========  ========  ============
LUT4 logic             11,232    11,190    11,176        12,954    12,469    12,453
CCU2C                  3,823     3,865     3,865         4,175     4,331     4,331
DPR16X4                1,778     1,778     1,842         1,988     1,988     2,060
LUT4 equivalents       29,546    29,588    29,958        33,232    33,059    33,475
DFF                    31,721    37,147    42,000        35,071    42,020    47,518
DP16KD                 99        99        99            99        99        99
MULT18X18D             64        64        64            72        72        72
=====================  ========  ========  ============  ========  ========  ============

The pipelined chain is e378957 (group registers for the configuration writes
and the read issue, update registers, copy stage, copy halves, gain step in
stage 1). It adds 4,853 flops (13%) at eight lanes and 5,498 (13%) at nine.
At eight lanes, by the RTL, 1,280 are update registers, 1,168 copy stages, 432
the separate address registers of the copy halves, 1,340 the lane pair,
port group and lane registers of the configuration writes and the read issue,
320 the ramped gains and 114 the three added stages of the slot pipeline, and
the netlist keeps about 200 more than that sum. Splitting the partial sums and the copies
into 34-bit halves costs 64 DPR16X4, because a half takes nine of them.

Logic and RAM stay where they were, because the chain adders replace the tree
adders one for one. The flops grow by 5,426 (17%) at eight lanes and 6,949
(20%) at nine. At eight lanes the chain adds 3,024 flops of update delay
line, 1,680 of pair sums, 1,638 of bus registers and 192 of copy read
addresses, the lane and port copies of the configuration writes take 1,936,
and the 3,072 tree registers go. At nine lanes the delay line takes 4,032.
Along the way the chain with one write register for all three copies
(70f2658) took 32,644 flops at eight lanes and 37,001 at nine, and with the
copy registers but without the configuration copies (2e19416) 35,012 and
39,665. In the whole design of 0912393 the tree engine left 45,867 flops
(55%), so the chain engine should bring it to about 51,300 (61%), and the
pipelined chain to about 56,100 (67%).

The distributed RAM splits as follows, per multiplier unless noted:

* tap table 30, partial sums 18, three readout copies 54, maps 4 (17 and 51
  for the partial sums and copies before the split into halves)
* since 11518c6 also gains 18, and update delay buffer 18 in the lanes with
  ``D >= 3``
* read-port delay tables 96, destination tables 32 and entry tables 16 for the
  whole engine

The RAM takes 1,842 of the 10,455 write-port sites of the device (18%). The
LUT count is still over the 26,200 that the requirements give to the history,
the lanes and the interpolators together. Per multiplier, the crossbar takes
about 340 LUT4, the gain interpolator about 150 and the partial sums with their
copies 432 LUT4 equivalents of RAM.

Congestion
~~~~~~~~~~

All runs below are ``tap_engine`` at eight lanes, placed and routed out of
context as in ``flow/ooc.sh`` (HeAP at 0.7, seed 1, router2 with a
bounding-box margin of 8, 123 MHz), once without timing weights in the router
as the flow does and once with them. The router ran on one thread. Figures are
overused wires after each router pass. The heatmaps below come from routes
without timing weights with ``--router2-heatmap`` added, for 70f2658 in a
separate run of the same placement (8,978 and 4,283 overused wires at passes 5
and 10).

=================================  =========  ==========  ==========  ==========  ===========================
Design point                       Router     Pass 5      Pass 10     Pass 15     Result
=================================  =========  ==========  ==========  ==========  ===========================
trees, ac56264                     no timing  7,335       2,427       1,241       969 at pass 22, stopped
shared copy register, 70f2658      no timing  9,226       4,497                   4,105 at pass 14, stopped
shared copy register, 70f2658      timing     11,188      5,216       3,830       3,999 at pass 18, stopped
register per copy, 2e19416         no timing  2,894       223         7           routed at pass 24
register per copy, 2e19416         timing     3,870       365         58          routed at pass 25
write copies, e09bba1              no timing  7,015       1,766       543         routed at pass 57
write copies, e09bba1              timing     9,051       2,849       986         routed at pass 68
e09bba1 again, same placement      no timing  6,978       1,883       541         routed at pass 53
e09bba1 again, same placement      timing     8,968       2,643       978         routed at pass 62
group writes, update stages,       no timing  6,723       1,817       1,164       956 at pass 19, stopped
e006193
group writes, update stages,       timing     8,761       2,556       1,168       433 at pass 30, stopped
e006193
group issue, copy halves,          no timing  5,811       1,405       599         391 at pass 54, stopped
d979163
gain step in stage 1, e378957      no timing  2,577       96          0           routed at pass 15
gain step in stage 1, e378957      timing     4,040       371         62          routed at pass 28
=================================  =========  ==========  ==========  ==========  ===========================

The tree engine on the same flow fell slowly and stood between 920 and 1,130
overused wires from pass 16 to 22, where it was stopped. The first chain
route stalled near 4,000 overused wires. Its router2 heatmap
(``--router2-heatmap``) put the largest share on the shared copy write register
of each multiplier (1,056 of 8,662 overused wire uses at pass 10), then the
shared read address of the copies (698), the copy outputs into the pair sums
(503), the crossbar groups (382), the chain bus (379) and the history outputs
(355). One register feeding three 17-RAM copies spreads its loads over a large
area, and the copies cannot settle next to it. With a write register and a
read-address register per copy the same heatmap at pass 5 falls from 18,446 to
5,876 overused wire uses (peak tile 26 to 14), and the route converges with
and without timing weights. The remaining congestion at pass 10 (446 wire
uses) is on the products, the copy write data and the gains, all inside the
multipliers.

The routes of e006193, d979163 and e378957 were placed afresh from their own
synthesis with the settings above plus HeAP's attempt limit turned off, as
``flow/pnr.sh`` now does, and routed with ``--detailed-timing-report``.
The routes of e006193 and d979163 were stopped to free their cores once the
next design point was placed. The one of d979163 had stalled (148 overused
wires at pass 30, rising to 391 by pass 54). e378957 differs from d979163
only in the gain step, and its routes converge far sooner. Part of that gap
is placement variation, which one seed per point cannot separate.

The lane and port copies of the configuration writes (e09bba1) made both
routes slower again, with a different placement (7,015 overused wires at pass
5). The copy read addresses (1,004 of 14,338 wire uses), the delay-line inputs
(773), the history outputs (711) and the update write data (706) lead its
heatmap at pass 5, but both routes still converge.

Timing
~~~~~~

The same runs give the following core clock figures (target 123 MHz out of
context):

==========================  =========  =========  ==========================================================
Design point                Router     Fmax       Critical path
==========================  =========  =========  ==========================================================
register per copy, 2e19416  no timing  77.3 MHz   update of lane 7, delay line end to its RAM 6.4 ns
register per copy, 2e19416  timing     75.7 MHz   ``port_waddr`` to a history delay table, 12.7 ns
write copies, e09bba1       no timing  65.6 MHz   update of lane 2, delay line end to its RAM 8.0 ns
write copies, e09bba1       timing     82.2 MHz   ``port_waddr`` to the write register of a port, 11.8 ns
e09bba1 again               no timing  69.6 MHz   ``swap_index`` through the read issue to a port, 14.4 ns
e09bba1 again               timing     84.2 MHz   update of lane 0, entry register to its RAM write, 11.9 ns
pipelined, e378957          no timing  85.8 MHz   products of lane 2, stage 4 to MULT18X18D 4.4 ns, 11.7 ns
pipelined, e378957          timing     95.8 MHz   list control, ``position`` to ``reg_rdata``, 10.4 ns
==========================  =========  =========  ==========================================================

Both paths of 2e19416 were single-cycle hops across the die. The worst route
without timing weights ended at the partial-sum update of lane 7, whose last
delay-line register sat 64 columns from its RAM, so the read address, the RAM,
the 34-bit carry chain and the write data had 6.5 ns left::

  routing  6.40  6.79  tap_lane[7].mult[0].u_mult.line_out[2] (38,63) -> (102,3)
  routing  0.88  7.85  tap_lane[7].mult[0].u_mult.sum_raddr[1] (102,3) -> (103,4)
  routing  1.17  9.21  tap_lane[7].mult[0].u_mult.u_sum.mem.0.8_DO_2 (103,4) -> (109,4)
  routing  1.70 12.88  tap_lane[7].mult[0].u_mult.partial_new[58] (112,4) -> (112,5)

The timing-driven route ended at a read-port delay table, written from one
register in the list control that reaches all 32 ports::

  routing 12.74 13.14  port_waddr[3] (32,35) -> (110,45)

Since e09bba1 every lane and every history read port registers the table,
map and bin writes and the valid flags once more, and the update reads its RAM
straight from the delay line, with the read entry of a first use formed at
stage 2. The writes and flags that change are those of the shadow bank, which
is not read before the swap, so the extra cycle needs no other change. The 32
port and 8 lane copies take 1,936 flops.

The copies moved the ``port_waddr`` endpoint from the RAM to the new port
register, but not closer to the list control: the timing-driven route of
e09bba1 still spends 11.8 ns on one hop from the list control (56,32) to the
write register of port 5 (122,36). One register stage per port is not enough
for a net that reaches 32 ports across the die. A second stage (list control,
one register per group of ports, one per port) is the next step, and the lane
writes need the same. The route without timing weights of e09bba1 again ends
in an update loop, this time of lane 2, whose delay-line end sat 17 columns
from its RAM and took 8.0 ns of detour, and whose copy write registers sat 20
columns further on (4.2 ns). Neither route shows a path through the chain
adders, the rounding or the collect stage as its worst.

Failing paths
~~~~~~~~~~~~~

nextpnr prints one critical path per clock, so ``flow/path_groups.py`` sorts
the rest. It takes the arrival time of every register and RAM input from the
report of ``--detailed-timing-report``, walks each endpoint back to its source
register through the latest input (by a delay estimate from cell types and
distances, because nextpnr reports no arrival times between registers), and
groups the endpoints by source and sink name with indices removed::

  python3 flow/path_groups.py routed.json report.json --period 8.130

The placement of e09bba1 was routed again for this (same settings, with
``--detailed-timing-report`` and ``--write``). The router gave slightly
different results from the first routes, 69.6 MHz without timing weights and
84.2 MHz with them, and 3,433 and 1,982 of the 85,403 endpoints over the
8.13 ns period. By kind:

==========================================  ===========  ===========  ===========  ===========
Kind (source to sink)                       No timing    Worst        Timing       Worst
==========================================  ===========  ===========  ===========  ===========
products, MULT18X18D into ``s5``            1,068        12.7 ns      768          10.5 ns
copy read into ``partial_q``                542          13.0 ns      189          11.9 ns
update into the copy write registers        494          13.8 ns      322          11.5 ns
list control and configuration writes       463          13.4 ns      283          11.4 ns
gain update                                 327          13.9 ns      189          11.1 ns
partial-sum update loop                     225          12.6 ns      117          11.9 ns
delay table to history address              136          11.2 ns      23           9.6 ns
read issue and slot control                 105          14.4 ns      58           10.5 ns
others                                      73           10.9 ns      33           9.4 ns
==========================================  ===========  ===========  ===========  ===========

In this route the worst path without timing weights was neither of the two
reported before.
It runs from ``swap_index`` through the bank decision and the read-issue mux
to the issue registers of the ports and multipliers (14.4 ns, of which 4.8 ns
is the last hop to 48 registers across the die). The list control itself
fails inside (``valid_bank``, ``staged``, ``port_we``), because its output
registers pull it apart towards the lanes. In the multipliers the beam and
gain registers of stage 4 sat up to 52 columns from their MULT18X18D, and
the copy read addresses up to 50 columns from their copies.

The changes of e006193, d979163 and e378957 address these kinds in order of
weight, except the products:

* configuration writes through group registers (list control, lane pair or
  group of four ports, lane or port)
* update registers per half and a copy stage, so the update loop and the copy
  write registers can each sit together
* read issue and slot control through the lane pair and port group registers
* copy halves with their own address registers
* gain ramp step in stage 1

With them, 802 of 91,644 endpoints fail without timing weights and 470 with
them (e378957):

==========================================  ===========  ===========  ===========  ===========
Kind (source to sink)                       No timing    Worst        Timing       Worst
==========================================  ===========  ===========  ===========  ===========
products, MULT18X18D into ``s5``            634          11.7 ns      375          10.1 ns
list control                                120          10.6 ns      45           10.4 ns
tap table read (``s0_slot`` to ``s1``)      21           9.7 ns       0
read issue                                  17           9.8 ns       6            9.1 ns
readout start (``stage_slot`` to lane 1)    9            10.5 ns      11           9.5 ns
gain update                                 1            8.6 ns       33           9.1 ns
==========================================  ===========  ===========  ===========  ===========

The update loops, the copy writes and reads and the configuration writes into
the lanes and ports no longer fail. The list control is the next kind after
the products. Its valid flags (192 registers behind one write decode and one
192-to-1 read mux) are still pulled apart by their lanes, and the read of
``valid_bank`` by ``position`` for ``reg_rdata`` and ``old_valid`` is the
worst path with timing weights. Registering the position decode, or keeping
a local copy of the flags for the lanes, is the next step there. The readout
start reaches lane 1 and the index register from ``stage_slot`` through one
LUT across the die (84 and 166 tiles), which a register copy per lane pair
would cut.

The products were left as they were at that point. Out of context the
MULT18X18D sites are free, and a multiplier's four of them end up far apart.
In the whole design the floorplan puts them on four neighbouring sites. Since
4b7c336 the products run inside the blocks (see below).

DSP registers and distributed RAM
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole-design route of c1fbdca had 72% of the flip-flops of the device in
use, and the tap engine's products were still its largest group of failing
paths. Three changes to ``tap_mult`` address both, and none of them changes
the latency:

* stages 4 and 5 move into the MULT18X18D input and output registers
  (11518c6)
* the gain accumulators move from the 408-flop ring into a 16 x 34 RAM per
  component (11518c6)
* the update delay line from three stages on becomes a circular buffer in
  RAM plus its last register (11518c6)

Only the first of them is in the design now. In the whole design the RAM
gains and buffers left 16 rows of the die empty and five routes diverged
(``runs/015``), so 8cb7b01 returned the ring and the delay line to flops.
The figures below are those of 4b7c336 with all three changes.

In the first routes the gain RAM read, the 35-bit add and the saturation of
stage 1 became the largest failing group of the tap multipliers (26
endpoints up to 8.89 ns in the floorplanned route of 11518c6, and 138 up to
9.20 ns in a variant of it routed without the floorplan, see below), so
4b7c336 moves the saturation into stage 2.

Out-of-context synthesis as above, c1fbdca against 4b7c336:

=====================  ==========  ==========  ==========  ==========
Resource               c1fbdca, 8  4b7c336, 8  c1fbdca, 9  4b7c336, 9
=====================  ==========  ==========  ==========  ==========
LUT4 logic             11,175      10,711      12,445      11,953
CCU2C                  3,865       3,865       4,331       4,331
DPR16X4                1,842       2,274       2,060       2,564
LUT4 equivalents       29,957      32,085      33,467      35,999
DFF                    41,904      31,154      47,410      34,712
MULT18X18D             64          64          72          72
=====================  ==========  ==========  ==========  ==========

At eight lanes the flops fall by 10,750 (26%), at nine by 12,698 (27%). By the RTL, the 16
multipliers give up 992 operand and 1,984 product flops to the DSP blocks and
6,528 ring flops for 752 flops of gain addresses, held gains and the wider
ramped sum, and lanes 4 to 7 give up 2,016 delay-line flops for 96 buffer
address flops. The RAM takes 432 more DPR16X4, 288 for the gains and 144 for
the buffers, and the LUT4 equivalents grow by 2,128 (7%). The whole design
(``make synth`` and ``make pack`` on the RTL of 4b7c336) packs to the
following, against the release run of c1fbdca:

================  ===============  ===============
Cell              c1fbdca          4b7c336
================  ===============  ===============
TRELLIS_FF        60,833 (72%)     50,083 (59%)
TRELLIS_COMB      48,398 (57%)     50,487 (60%)
TRELLIS_RAMW      2,058 (19%)      2,490 (23%)
================  ===============  ===============


Placed and routed out of context with the settings of ``flow/pnr.sh``
(HeAP at 0.7, router2 with timing weights, a bounding-box margin of 8, one
router thread, 123 MHz), first without a floorplan as ``flow/ooc.sh`` runs
it, then with the multipliers and history RAMs of the tap engine on the sites
that ``constraints/floorplan.py`` gives them in the whole design (a copy of its
rules with the unit's cell names, ``flow/ooc/tap_engine_floorplan.py``):

==========================  ====  ===========================  ==========  =============
Netlist                     Seed  Route                        Fmax        Failing
==========================  ====  ===========================  ==========  =============
c1fbdca                     1     converged at pass 29         101.1 MHz   138 of 91,548
c1fbdca                     2     converged at pass 34         106.3 MHz   385
c1fbdca                     3     converged at pass 29         98.4 MHz    523
11518c6                     1     6,643 overused at pass 12,
                                  stopped
11518c6                     2     9,967 overused at pass 8,
                                  stopped
4b7c336                     1     13,361 overused at pass 6,
                                  stopped
4b7c336                     2     8,240 overused at pass 7,
                                  stopped
c1fbdca, floorplan          1     converged at pass 54         100.8 MHz   143
11518c6, floorplan          1     converged at pass 34         101.2 MHz   108 of 91,134
4b7c336, floorplan          1     converged at pass 39         109.8 MHz   32 of 91,166
==========================  ====  ===========================  ==========  =============

With the floorplan the products and the gain update no longer fail at all.
``flow/path_groups.py`` sorts the failing endpoints as follows:

==========================================  ==============  ==============
Kind (source to sink)                       c1fbdca         4b7c336
==========================================  ==============  ==============
products                                    41, 8.84 ns     0
list control                                98, 9.92 ns     11, 8.81 ns
read issue (``port_group`` bank to ports)   4, 8.85 ns      21, 8.94 ns
==========================================  ==============  ==============

The worst path of the floorplanned route of 4b7c336 (9.11 ns, 7.34 ns of it
routing) runs from the bank register of history port group 2 to the block RAM
address of read port 11, and the next is the list control's read of
``valid_bank`` by ``position`` for ``reg_rdata`` (8.81 ns). Both lie outside
``tap_mult``. Without the floorplan the worst paths of c1fbdca were list
control (9.90 and 10.16 ns, seeds 1 and 3) and a product of lane 2 (9.41 ns,
seed 2, 59 tiles from its operand register to its MULT18X18D).

Without the floorplan the routes of 11518c6 and 4b7c336 congest. Where
c1fbdca had 4,238 to 5,417 overused wires at pass 5, these had 11,430 to
14,775 there and fell slowly, and we stopped them. The router2
heatmap of 11518c6 at pass 4 spreads the overuse over the history outputs
(2,909 of 30,802 wire uses), the copy stage data (2,044), the product outputs
into the stage 6 adders (3,103 for the four products), the copy read
addresses (1,230), the crossbar selects (1,208) and the stage 0 slot (1,030).
Two variants of 11518c6, each placed and routed once on seed 1, do not
settle the cause. With the RAM changes but the products in fabric flops as in
c1fbdca, the route had 14,859 overused wires at pass 5. With the RAM changes
and the MULT18X18D input registers but fabric product registers, it converged
at pass 49 at 104.1 MHz. Out of context the four blocks of a multiplier land
far apart (29 tiles on average and up to 65 in the placement of 11518c6 on
seed 1), so their outputs run straight to an adder between them, while the
floorplan puts them within five columns. The
whole design is placed with the floorplan, so its floorplanned figures are
the ones that carry over, and a whole-design route of 4b7c336 is the check
that is still to be made.

Whole design at nine lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make synth9`` and ``make pack9`` built the whole design at nine lanes
(``runs/019``, a791653, RTL of d96ec34), when nine lanes was the option and
eight the default build:

================  ===============  ===============
Cell              8 lanes          9 lanes
================  ===============  ===============
LUT4              19,956           21,232
CCU2C             6,803            7,269
DPR16X4           2,058            2,276
Flip-flops        58,493           63,627
MULT18X18D        88               96
TRELLIS_FF        58,344 (69%)     63,478 (75%)
TRELLIS_COMB      48,420 (57%)     52,056 (62%)
================  ===============  ===============

The option fits the device, and the block RAMs stay at 111. The floorplan
puts the ninth lane in MULT group 11 as planned. Its one route (seed 61,
exploration mode) fell to 995 overused wires at pass 20 and then rose to
9,635 by pass 38, where it was stopped. The eight-lane netlist of the same
commit, placed and routed the same way on the same seed, converged at pass
79. The heatmap of the nine-lane route puts two thirds of the overuse between
x 32 and 63 in the upper rows, by lanes 0 to 3, and only 3% of the congested
wire uses on nets of the ninth lane. No routed clock figure exists at nine
lanes.
