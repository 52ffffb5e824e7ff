LVDS input and output
=====================

The I/O units sit between the LVDS pins and the core streams. ``rx_side``
holds both receive groups with their clocking, alignment, checks, restart
sequencers and elastic buffers. ``tx_side`` makes the core clock and reset
from the core PLL and drives both transmit groups. ``clock_monitor`` judges
whether a clock runs, and the USB bridge uses it as well. The ECP5 primitives
have behavioural models in ``sim/ecp5`` for simulation only.

Receive group
-------------

Each group has its own clock tree. The forwarded clock pin drives ECLKSYNCB,
whose output is the 184.32 MHz edge clock, and CLKDIVF divides it by two for
the 92.16 MHz group clock. Group B passes through ECLKBRIDGECS (CLK1 open,
SEL low) ahead of its ECLKSYNCB, because nextpnr otherwise puts both
left-side dividers on one site and fails to route. Every data and frame lane runs through its own
DELAYF into an IDDRX2F, which gives four bits per group clock cycle. Q0 is
the earliest bit, so a word is assembled MSB first by shifting
``{Q0, Q1, Q2, Q3}`` in from the right, and six cycles make one 24-bit word.

The alignment runs in the group clock domain without the host:

#. The frame lane DELAYF is loaded to 0 and stepped through all 128 settings.
   At each setting we skip 12 cycles and then look at 16 words. In any 24
   consecutive bit pairs of the frame lane there is exactly one 0 to 1 step,
   at the start of a word, whether the word is normal or a marker. A setting
   is stable when that step is found exactly once in all 16 windows and at
   the same bit position.
#. The longest run of stable settings that agree on the position is the eye.
   With both edges inside the sweep the centre is their mid-point. When the
   run touches one end of the sweep the centre is put ``RX_EDGE_REACH`` steps
   in from the edge that was found, 38 after configuration, about half the
   expected eye. The reach is derived in the link timing budget below.
#. The frame lane is loaded to the centre. Each data lane is loaded to the
   centre plus its signed ``RX_TRIM``, clamped to 0 and 127.
#. Word select (0 to 5, a held nibble in the word counter) is stepped
   through all six values before each ALIGNWD bit slip, until the frame lane
   shows ``FRAME_NORMAL`` on 32 words in a row. A marker in between neither
   counts nor breaks the run. Trying every word select before the next slip
   covers all 24 offsets, whether the fourth ALIGNWD pulse returns the
   IDDRX2F to its first position or adds a nibble of delay.
#. The group waits for ``FRAME_MARKER``, which is index 0 of the
   marker-relative count, reports aligned and starts writing the buffer.

After that every frame word is checked against the count: the marker when
the index wraps at ``M`` and the normal word otherwise. A wrong word is never
written. It sets the group's failed flag, and the sequencer drops the group
and aligns it again from the sweep. A step search that sees 48 wrong words,
or a marker search that sees 288 words without a marker, goes back to the
sweep without involving the core.

The data lane trims live in the core domain and never cross while they can
change. Each group has a snapshot of its eight trims that follows the
registers only while the sequencer holds the group in reset, and is frozen
while the group runs. The group reads it in step 3, more than 14,000 cycles
after its reset is released, so every bit has settled and no synchroniser is
needed. A trim written while the group runs takes effect at the next
alignment, which ``RX_REALIGN`` can force. ``RX_EDGE_REACH`` travels in the
same snapshot, above the eight trims, and is read in the centre step.

Eye readback
------------

``rx_align`` keeps an eye report from the centre step to the next sweep: the
first and last settings of the run, the centre, the edges seen and each data
lane's setting with its clamp flag. Once the lanes are loaded it flips a
sweep toggle. The core passes the toggle through two flops and, on a change
while the sequencer is in ``RUN``, copies the report and counts the sweep.
The report has then been still for at least 260 group cycles and changes
again only at the centre step of the next sweep, a whole sweep of 128
settings later (more than 12,000 group cycles), so the copy needs no
synchroniser of its own.

* The count and the current flag live in the core copy. Both clear whenever
  the sequencer leaves ``RUN``, and the rest of the copy keeps the last sweep.
* A group reset clears the toggle. That edge, and a toggle that flips in the
  few cycles before a reset, reach the core while the sequencer is out of
  ``RUN`` and are dropped, because ``HOLD`` and ``WAIT_CLOCK`` last more than
  1,000 cycles. A sweep that ends just before a group reset is therefore never
  reported, which the interface allows (current 0).
* A core reset clears the copy, so every field reads 0 until the first sweep.
* ``RX_REALIGN`` in ``WAIT_CLOCK`` now sends the sequencer back to ``HOLD``,
  as in every other state.

Link checkers
-------------

Each group has one checker (``rx_link_check``) in the core domain, beside the
elastic buffer. It reads every entry that the group writes, once, by following
the last written index, takes the word of the data lane that ``RX_PRBS_LANE``
selects and compares it with that lane's PRBS-15 word of the entry's tag.
Release 2.2 had a checker on every lane, and in the whole netlist of d875af1
the two groups' checkers took 1,472 LUT4, 526 CCU2C and 2,226 flip-flops
(``flow/fill_by_unit.py``). The bench sweep can take the lanes one after the
other, so that area goes back to the tap engine.

* The buffer read address is a register of its own. The port stream read
  loads it in slot 0 with the low bits of the read index and reads in slot 1,
  as before. The checker loads it in slots 1 and 4 and captures the entry in
  the cycle after. No select sits between the address register and the RAM,
  and the port stream read path is the same register to RAM to ``read_raw``
  path as in release 2.1.
* The lane is selected at the entry capture, so the capture, the reference
  state, the compare, the sums, the counts and the head exist once per group.
  Each of the 24 bits is an eight-to-one select of ``tap_select8`` (four LUT4,
  two PFUMX and an L6MUX21 in one slice pair) between the RAM outputs and the
  capture flip-flop. A LUT tree took about six LUT4 per bit.
* The checker keeps the next tag to check. An entry is pending when the last
  written index is at most 11 ahead of it, and the checker takes one pending
  entry in each of its two slots, so a backlog after wander drains at one
  entry per period. A pointer that falls further behind, or that the write
  index has passed, jumps to the next write and the reference waits for
  index 0. The entry is overwritten no sooner than 16 - 11 = 5 samples after
  it was pending.
* While the group is not live the pointer follows the writes. When the group
  goes live the pointer starts at index 0 of the new alignment if the last
  written index is at most 11, which it is after every alignment because the
  flag rises about eight writes after the marker. The first whole period of
  the alignment can therefore lock the lane.
* The reference is a 15-bit state, loaded with the seed of the selected lane
  when the checker addresses index 0 and stepped by 24 bits (a fixed XOR
  network) at each checked word. The seed comes from a table of the eight
  seeds indexed by the lane register. The state is valid only along a chain
  of consecutive tags from index 0, so it needs no reset. An entry whose tag
  is not the one addressed, or any entry after a pointer jump, breaks the
  chain, and nothing is checked until the next index 0. A ROM of the 2,048
  pattern words would check any tag but needs three DP16KD per read and
  places them away from the left edge.
* The compare is pipelined: entry capture, the wrong bits counted in eight
  groups of three (ones and twos), the 5-bit sum, the 32-bit saturating count
  with the period error count, and the lock decision a cycle after the word of
  index 255. The two slots are three cycles apart, longer than the step of
  the state.
* A checked word is counted when the window is open. The window opens at the
  first checked word of index 0 after a clear or a core reset and closes after
  ``RX_PRBS_PERIODS`` x 256 period edges, counted on a registered copy of the
  unit's period edge (the timeline's sample start, or the local six-cycle
  count). Changing ``RX_PRBS_PERIODS`` while counting moves the end at once.
  The window closes on a core period and not on a received one, so a group
  whose clock wanders can count one word more or less than 256 N. A window
  that opens while the pointer still drains the backlog of a new alignment,
  as after a core reset, counts that backlog as well, so it can hold up to
  about a dozen words more than 256 N.
* A clear drops the words in the pipeline, so no word from before the clear
  reaches the zeroed counts. Leaving live unlocks the lane in the next cycle
  and stops the pipeline, and a lock is never set on a group that is not
  live.

Lane change
~~~~~~~~~~~

A write of ``RX_PRBS_LANE`` is decoded in ``rx_side`` like ``RX_PRBS_CLEAR``
and registered. The lane register, the clear and ``lane_change`` all change at
the same clock edge, so from that cycle (call it L) the checker captures the
new lane and loads the new lane's seed. Every word that the checker addressed
up to and including cycle L was read on the old lane or is checked against the
old lane's state, so L drops all of them:

=====================  ============================================================
Word in cycle L        Dropped by
=====================  ============================================================
addressed              ``read_chain`` cleared
read                   ``entry_chain`` cleared
entry                  ``stage_checked`` cleared, and ``counted`` by the clear
sum                    ``add_checked`` cleared, and ``add_counted`` by the clear
add                    ``decide`` cleared, and its count by ``zero``
lock decision          ``locked`` and ``lost`` cleared, with priority
=====================  ============================================================

``chain`` is cleared in L as well, so the first word checked on the new lane
is the next index 0 that the checker addresses after L. That word loads the
new seed, opens the window and starts the period whose end can lock the lane.
Without the ``decide`` term, a clean period of the old lane that ends at L
would lock the new lane. Without the ``read_chain`` term, a word addressed in
L would go on with the old lane's state. A change is not a loss of lock, so
``lost`` stays 0 even when the lane was locked or the group leaves live in
cycle L.

Checker counts and resets
~~~~~~~~~~~~~~~~~~~~~~~~~

The counts, the head and the elapsed period edges have no asynchronous reset.
They are cleared through LSR by ``zero``, a flop that takes the clear a cycle
late and that the core reset sets, so it is still high at the first clock
edge after the release. The clear itself, of ``RX_PRBS_CLEAR`` or of a lane
write, leaves the register decode of ``rx_side`` through a register, because
the decode, the OR with the reset term and the LSR fan-out missed the core
clock by 0.33 ns in one cycle (seed 62 of ``runs/044``). The clear stops the
adds and the head load at once, and the earliest word counted after it
reaches the adders two cycles after ``zero`` has acted, so no count is lost
or kept. With an asynchronous reset and the synchronous clear together, every
bit took a LUT in front of its flip-flop. The pointer and the pipeline,
window, lock and lost-lock flags keep their asynchronous reset, because they
steer the checker from the first cycle after the release.

=======================  ========  ===================  ====================================
Register                 Bits      Core reset           Clear (``RX_PRBS_CLEAR``, lane)
=======================  ========  ===================  ====================================
lane (``rx_side``)       3         0, asynchronous      loaded by a lane write
error count              32        0 through LSR        0 through LSR
word count               32        0 through LSR        0 through LSR
head                     25        0 through LSR        0 through LSR
elapsed period edges     24        0 through LSR        0 through LSR
period error count       11        none                 none
reference state          15        none                 none
pointer, pipeline flags  38        asynchronous         pipeline dropped by a lane write
window flags             4         asynchronous         ``armed`` set, others 0
lock and lost-lock       2         asynchronous         lost-lock 0, lock 0 on a lane write
=======================  ========  ===================  ====================================

The group's core reset copy (``core_rst_n[9:8]``) reaches the checker and
the lane register unchanged through ``rx_side``. ``tx_clocking`` asserts it
at once and releases it from a flop on the core clock, so ``zero`` is still
high at the release edge and the cleared registers read 0 from the first
cycle after the release. The clock also runs for many cycles while the reset
is held, because the divider phase check samples 32 words on the core clock
before it lets the reset go, and four flops follow it.

* The word count and the elapsed period edges add 1 and hold when the sum
  carries out, which stops them at all ones with no compare.
* The error count adds at most 24 and carries out only from 0xFFFFFFE1 up,
  where bits 31 to 5 are already ones. Those bits hold on the carry and bits
  4 to 0 are forced to ones, so the count stops exactly at 0xFFFFFFFF.
* The period error count starts at 255 and adds the errors of every checked
  word of the period. A clean period leaves it below 256 (bits 10 to 8 are
  0), and more than 768 errors set bit 10, after which it holds. Before it
  holds it is at most 1,023 and a word adds at most 24, so it never exceeds
  1,047 and 11 bits are enough, where the 6,144 errors of a whole period
  would need 13.
* The start value is loaded a cycle before the add of the word of index 0,
  while that word is in the sum stage. No other word can be in the add stage
  then, because the pointer never moves in two cycles in a row, so the words
  in the pipeline are at least two cycles apart.

Restart sequencer
-----------------

The sequencer of each group runs in the core domain, because a sequencer on
the group clock would stop its own clock. It watches ``clock_monitor`` on the
raw forwarded clock ahead of ECLKSYNCB. The monitor counter has no reset, so
it keeps counting while the group is held.

====================  ====  ===========  ===========  =========  ===================================
State                 STOP  CLKDIVF and  Group reset  Length     Leaves when
                            IDDRX2F RST
====================  ====  ===========  ===========  =========  ===================================
``HOLD``              high  high         asserted     16 cycles  always
``WAIT_CLOCK``        high  high         asserted     1,024      the clock was present throughout
``RELEASE_DIVIDER``   high  low          asserted     16         the clock is still present
``RELEASE_STOP``      low   low          asserted     16         the clock is still present
``RUN``               low   low          released                clock lost, frame error, realign
====================  ====  ===========  ===========  =========  ===================================

The divider and the input registers leave reset while the edge clock is
stopped, so all of them start on the same edge when STOP falls. The group
reset is asserted at once and released by two flops on the group clock. Loss
of the clock, a frame error or ``RX_REALIGN`` in any state sends the
sequencer back to ``HOLD``. A core reset does the same, so both groups align
again after every core reset.

Live flag and elastic buffer
----------------------------

The buffer of each group is 16 entries of 200 bits in distributed RAM
(eight words and the 8-bit tag), written on the group clock and read
asynchronously by the core. The last written index goes to the core as an
8-bit Gray code one cycle after the entry is in the RAM, through two flops.

The live flag follows the rules of the specification. A group is healthy
while its clock is present, it reports aligned and not failed, its sequencer
is in ``RUN`` and its write index has advanced within the last 8 period
boundaries. Losing any of these clears the flag in the next cycle. The flag
is set on a period boundary once the index has advanced 8 times while the
group was healthy. Before the timeline runs, a local six-cycle count gives
the period boundaries.

In slot 0 of period ``n`` the core registers ``n - E`` and the live flags.
The entry is read in the next cycle, and in the cycle after that
``port_valid`` is raised with ``port_index = n - E``, the data and
``port_live``. A group that is not live, or whose tag misses, gives zeros.

The write of sample ``n`` is finished, and its Gray index seen by the core,
at period ``n`` plus the converter delay (up to 2 samples, an assumed figure
of the specification) plus our receive path, which is one sample for the
serial word and about 8 cycles more. With up to 1 sample of wander the entry
read in period ``n + E`` was written at least 2.6 samples earlier. Sample
``n + 16`` cannot overwrite it before period ``n + 17``, which leaves 9
samples. ``RX_SLIP`` counts reads by a live group where the distance from the
read index to the last written index is outside 2 to 14 samples (5 in the
loopback bench). The check is registered before the counter, which therefore
moves a cycle after the read.

``port_live`` feeds only the status lights and the testbench probe. It has
no reset of its own and is cleared by a register that follows the unit's
reset, because the placer takes it towards the lights, 116 tiles from the
reset copy on seed 62 of ``runs/018``. The core-side logic of each group (clock
monitor, restart sequencer, elastic buffer read, status crossing, live flag,
counters and its register answer) is released by a core reset copy of its
own, because the unit's one copy served loads from the left edge to the middle
of the die and missed the core clock on seed 61 of ``runs/029`` (10.33 ns of
route). Each group also answers register reads
from its own copy of the request, registered from the register slice in the
same cycle as the central one, and a simulation check stops on any
difference between the two.

Loss and return bounds
----------------------

A clock is declared lost 64 core cycles after the monitor's last step, plus
three cycles of synchroniser and compare, which is 0.73 us. A stalled write
index also clears the flag after 8 periods (0.52 us). The flag clears one
cycle later and ``port_live`` follows at the next period start, so the loss
bound is 0.8 us, against the specification's 2 us. Until then a stopped
group's entries read with stale tags, and so as zeros counted in
``RX_TAG_MISS``. Its ``port_live`` can still be 1 for those few samples.

The worst-case return, from the first edge of a returning clock to the live
flag, with a clean alignment at the first attempt:

=========================================  ============  ========
Step                                       Core cycles   Time
=========================================  ============  ========
Monitor sees the clock                     4             0.04 us
Sequencer ``WAIT_CLOCK`` and releases      1,057         11.5 us
Group reset release and sweep load         7             0.08 us
Eye sweep, 128 settings of at most 112     14,336        155.6 us
Centre and lane loading                    261           2.8 us
Word select and bit slip, 23 wrong tries   427           4.6 us
32 normal words and a marker in between    198           2.1 us
Marker search, one marker period           1,536         16.7 us
Live flag after 8 writes                   57            0.6 us
Total                                      17,883        194.0 us
=========================================  ============  ========

A failed attempt (a word search that gives up or a missing marker) costs at
most 184 us more, so four failed attempts still fit in the specification's
1 ms return bound.

Transmit group
--------------

The 184.32 MHz CLKOP of the core PLL runs through ECLKBRIDGECS (CLK1 open)
and then one ECLKSYNCB, which feeds the ODDRX2F of banks 2 and 3 and the
CLKDIVF that makes the core clock. The other orders fail to route in
nextpnr. Every output lane is an ODDRX2F followed by a DELAYF that
is loaded from ``TX_TRIM``. D0 leaves first, so each word goes out MSB first
at four bits per core cycle. The clock lane sends D0 to D3 = 1, 0, 1, 0,
which puts a rising forwarded clock edge at the start of every even bit, edge
aligned with the data.

The ``out`` stream writes sample ``n`` into a 16-entry buffer at ``n mod 16``
with the low byte of ``n`` as its tag. Valid flags, cleared by a core reset,
stop an entry from before the reset from matching the restarted count. In
slot 0 of period ``p`` the buffer is read for ``p - LATENCY``, and three
cycles later the serialisers take the word. The tag and valid flag are
checked in the slot 0 cycle itself, with a write of that cycle bypassed, and
four copies of the result gate the data a cycle later (f023ce1), because a
check at the RAM output reached all 384 send registers. A simulation check
compares the early result with the entry as it is read.

* While the timeline runs, the frame lane carries the marker when
  ``(p - LATENCY) mod M = 0`` and the normal word otherwise, whether or not
  the entry matched. A missing or mismatched entry sends zeros on the data
  lanes.
* While the timeline is stopped, the data lanes send zeros and the frame lane
  sends normal words at a local six-cycle rhythm. When the timeline starts,
  the frame lane jumps once to the timeline's slots, and the frame word at
  that jump (index -24) can be cut short.

``TX_OFFSET`` is 5 core cycles (54.3 ns). The MSB of the word that carries
sample ``n`` leaves the ODDRX2F at the core clock edge that starts slot 0 of
period ``n + LATENCY``, plus five cycles: buffer address, buffer read,
serialiser load, ODDRX2F capture and ODDRX2F output. The figure is for a
``TX_TRIM`` of 0 and leaves out the fixed DELAYF and output buffer delays.
Each trim step adds about 25 ps. The ODDRX2F latency of one divided cycle is
that of our model, and the loopback bench measures 5.000 cycles on every
marker.

A ``TX_TRIM`` write loads the lane's DELAYF to 0 and steps it up to the new
value, which takes up to 260 cycles and disturbs that lane for that time.
After a core reset every lane is loaded again from its register, because the
loader may have been cut off.

Link test pattern
-----------------

``tx_pattern`` makes the PRBS-15 words of ``TX_PATTERN`` once for both
groups, because lane ``k`` of both groups has the same seed. Each of the eight
lanes holds the 24-bit word that the next fetch takes. The word steps 24 bits
along the sequence in every fetch cycle, and after the word of index 255 it
reloads word 0 of its lane, which is built from the seed at elaboration. Every
bit of the next word is the XOR of two bits of the present one, so the step is
one LUT level. The words have no reset, because none is sent before the first
reload.

The pattern enters at the send registers, so the ``out`` stream and the
captures never see it. In the fetch cycle each of the 384 send bits takes the
pattern bit when its group has the pattern in force, and otherwise the
matched entry or zero as before. The in-force flag has four copies, one per
four ports, beside the four copies of the tag match, and the pattern bits of
lane ``k`` drive ports ``k`` and ``k + 8``. The clock and frame lanes are not
touched.

* The setting changes in the second cycle after ``reg_req`` at ``tx_side``.
  The in-force flags take it in the slot 0 cycle of the period that fetches
  the word of index 0, and clear in every slot 0 cycle while the timeline is
  stopped. A write therefore takes effect at the first word of index 0 whose
  slot 0 cycle comes two or more cycles after the request reaches the unit.
* ``TX_PATTERN_ERROR`` keeps a request flag per port, set only where the
  port's group has the pattern in force when the write reaches the unit. In
  the slot 0 cycle of every word with an index other than 0, the flags move
  to flip bits that invert bit 0 of that word, and clear. Two requests before
  that word give one inversion.
* A flag set just before a word of index 0 waits for index 1. If its group
  went back to data at that index 0, the flag is used up with no effect.
* While the timeline is stopped nothing is in force, so ``TX_PATTERN`` reads
  0 in bits 9 and 8, the data lanes send zeros and no request is kept.

The serialisers take their words on the core clock (the SCLK of the
ODDRX2F), so the generator, the flags and the settings all run on the core
clock and no new crossing is needed. The edge clock reaches only the
ODDRX2F.

Alone at 123 MHz (``OOC_UNITS=tx_pattern bash flow/ooc.sh``) the unit has 252
LUT4 and 232 flip-flops and routes at 281.4 MHz. Synthesis of the whole design
gives 19,977 LUT4 and 61,023 flip-flops, 276 and 253 more than release 2.1,
with the block RAMs and multipliers unchanged. Both figures are from a7bddb0.

The unit test ``tests/unit/tx_pattern`` runs ``tx_side`` with the primitive
models and checks every word that the serialisers take against the model's
words (``korat_model.patterns``), the first two words of each lane against
the table of the interface document, the frame word, the switch at index 0,
one inversion per requested lane, the zeros while stopped, the registers and
two core resets. Three builds with planted faults must fail every check.

Divider phase check
-------------------

CLKDIVF can start in either phase of the edge clock, which would move every
output by one edge clock cycle. The core PLL is set as follows,
with a VCO of 552.96 MHz:

================  =====  ===============================================
Parameter         Value  Reason
================  =====  ===============================================
``CLKI_DIV``      1      30.72 MHz reference at the PFD
``CLKFB_DIV``     6      feedback from CLKOP
``CLKOP_DIV``     3      184.32 MHz edge clock
``CLKOP_CPHASE``  2      zero phase (``CLKOP_DIV - 1``)
``CLKOS_DIV``     6      92.16 MHz ``phase_ref``
``CLKOS_CPHASE``  9      270 degrees, 4.5 VCO cycles after zero phase
``CLKOS_FPHASE``  4
================  =====  ===============================================

At 270 degrees the ``phase_ref`` edges fall a quarter period away from both
divider phases. The core clock that rises with the reference-aligned zero
phase samples ``phase_ref`` in the middle of its high level, and the other
phase samples the middle of its low level. ``phase_ref`` must be routed to a
fabric flip-flop as data for this.

A sequencer on ``phase_ref``, which keeps running while the divider is held,
is reset by the board reset pin or by PLL unlock. It holds STOP and RST
high, releases RST, releases STOP and then lets the core clock sample
``phase_ref`` 32 times. If every sample is high the core reset is released
through two flops on the core clock and two more in the copy of each unit
(clock notes). Otherwise it counts a restart and runs
again, releasing STOP from the other edge of ``phase_ref``. Half a
``phase_ref`` cycle is one edge clock cycle, so the next attempt starts the
divider in the other phase. The check itself decides, so the exact moment at
which CLKDIVF resolves its release does not matter.

``TX_STATUS.matched`` and the restart count (since the last core reset,
saturating at 255) are set before the core reset is released and never
change while it is released, so the core reads them without a synchroniser.
With the ECP5 models of ``sim/ecp5``, ``TX_STATUS`` reads 0x00000001 or
0x00000101 after a reset: the first or the second attempt matches.

Link timing budget
------------------

Both link directions carry 368.64 Mb/s on every pair, two bits per cycle of
the 184.32 MHz forwarded clock, with a forwarded clock pair and a frame pair
for each group of eight ports (Requirements of the beam-domain MIMO channel
emulator, Input and Output). The receive groups are centred at run time on
the frame lane, and the transmit groups run open loop from one edge clock
(Beam-domain channel emulator architecture, Receive lanes and Inverse DFT and
transmit lanes). The budget below checks that the eye left after every known
error still holds the sampling point.

We take the figures from these sources:

* The requirements give the rate and the lane arrangement, but no skew,
  jitter or eye for the converter link. Every converter, board and receiver
  figure is therefore an **assumed figure** and must be replaced by the
  board's.
* The ECP5 figures are those of the ECP5 and ECP5-5G Family Data Sheet,
  section External Switching Characteristics, for generic DDRX2 inputs with
  clock and data centred at the pin (GDDRX2_RX.ECLK.Centered) and generic
  DDRX2 outputs with clock and data aligned at the pin (GDDRX2_TX.ECLK.Aligned),
  given at the 400 MHz edge clock of speed grade 8. We read them as quoted in
  the ECP5 and ECP5-5G High-Speed I/O Interface technical note, section Timing
  Analysis for High-Speed DDR Interfaces, and have not checked them against
  the data sheet's own table. A window in nanoseconds at the top rate also
  holds at our lower rate.
* The register setup and hold of the Project Trellis ECP5 timing database
  (speed grade 8, cell type ``IOLOGIC:MODE=IDDRX2F``) bound only the widest
  eye that the sweep can see.
* The DELAYF step of 25 ps is our reading of the technical note, as in the
  primitive models. The delay line has no compensation, so its spread over
  process, voltage and temperature is assumed.
* ``TAPS`` is read from ``rx_align``, and ``EDGE_REACH``, the value of
  ``RX_EDGE_REACH`` after configuration, from ``rx_side``.

The tables of this section are printed by ``flow/lvds_budget.py``, which holds
the figures in one table and fails on a negative margin unless the margin is
listed in it as a known miss. The flow test ``tests/flow/test_lvds_budget.py``
runs it in ``make model-test`` and fails if a table or any decimal figure of
this section differs from its output. A changed figure is made in the script
and its tables are pasted here. The tables below were printed at 0380ebe.

=================================================================  ===========  ==================
Term                                                               Value        Source
=================================================================  ===========  ==================
lane rate, DDR on a 184.32 MHz forwarded clock                     368.64 Mb/s  requirements
DDRX2 input setup at the pins, clock and data centred              0.320 ns     data sheet
DDRX2 input hold at the pins, clock and data centred               0.320 ns     data sheet
IDDRX2F data setup to ECLK at the register                         0.284 ns     Trellis database
IDDRX2F data hold after ECLK at the register                       0.098 ns     Trellis database
DDRX2 output data change after the clock output                    0.160 ns     data sheet
DDRX2 output data change before the clock output                   0.160 ns     data sheet
DELAYF step, nominal                                               0.025 ns     technical note
DELAYF step spread over process, voltage and temperature           20%          **assumed figure**
DELAYF lane to lane spread at one setting                          0.030 ns     **assumed figure**
converter data jitter against its forwarded clock                  0.100 ns     **assumed figure**
converter lane to lane output skew                                 0.150 ns     **assumed figure**
forwarded clock duty-cycle error at the pins                       0.050 ns     **assumed figure**
board lane to lane flight skew within a group                      0.050 ns     **assumed figure**
board ISI and crosstalk                                            0.050 ns     **assumed figure**
jitter added by ECLKSYNCB and the edge clock tree                  0.030 ns     **assumed figure**
move of the sampling point in the eye after alignment              0.100 ns     **assumed figure**
output jitter of a data pair against the clock pair                0.050 ns     **assumed figure**
converter receiver setup                                           0.350 ns     **assumed figure**
converter receiver hold                                            0.350 ns     **assumed figure**
converter sampling point error about half a UI after a clock edge  0.100 ns     **assumed figure**
=================================================================  ===========  ==================

===========================================================  =================
Derived                                                      Value
===========================================================  =================
unit interval                                                2.713 ns
edge clock period                                            5.425 ns
DELAYF step, shortest and longest                            0.020 to 0.030 ns
receive eye width                                            1.843 ns
sweep span, nominal step                                     3.175 ns
clock phases with both eye edges in the sweep, nominal step  49%
data lane skew against the frame lane                        0.230 ns
residual skew of a trimmed data lane                         0.061 ns
lone edge: sample to the found edge, at most                 1.170 ns
lone edge: sample to the found edge, at least                0.740 ns
lone edge: reach that balances both sides                    38.45 steps
transmit: data change after a clock edge, at most            0.290 ns
transmit: data change before a clock edge, at most           0.290 ns
===========================================================  =================

Receive
~~~~~~~

The IDDRX2F samples both edges of the edge clock, which comes straight from
the forwarded clock pin through ECLKSYNCB (and ECLKBRIDGECS for group B). The
long-term eye at the sampling register is the unit interval less the data
sheet's input setup and hold, the converter and board jitter, the jitter of the
edge clock tree and the duty-cycle error of the forwarded clock. The duty-cycle error counts because the bits
taken on the falling edge move against those taken on the rising edge, and the
sweep sees the eye of both.

The sweep calibrates away every delay common to the frame lane and the clock:
clock insertion, the process and voltage of the moment, and the frame lane's
own converter and board delay. What is left is this:

* The chosen setting is the floor of the mid-point of the first and last
  stable settings, so it lies within one step of the eye centre.
* The sampling point drifts in the eye after alignment, mostly with
  temperature. ``RX_REALIGN`` centres the group again.
* A data lane is set to the frame lane's setting plus its ``RX_TRIM``, so it
  keeps its skew against the frame lane (converter, board and DELAYF spread).
  With the trim set to the measured skew, half a step and the step spread over
  the trimmed amount remain. A trim that would pass setting 0 or 127 is
  clamped and the lane keeps the rest of its skew.
* The sweep looks at 16 words per setting and sees short-term jitter only.
  With both edges found the error is the same on both sides and the centre
  does not move. With one edge found, that edge can lie outside the long-term
  one by up to half the jitter, which is taken off the found side.

The sweep spans 127 steps (3.175 ns at the nominal step), more than a UI, but
it does not always hold a whole eye. At 49% of the clock phases both edges are
inside it. At the other phases the longest stable run touches one end of the
sweep, and ``rx_align`` puts the centre ``RX_EDGE_REACH`` steps in from the edge
it found. The found edge lies up to one step beyond the run, so the sample
sits at most 1.170 ns from it with the longest step and at least 0.740 ns with
the shortest. The run is the longer of the two pieces of eye that share the
sweep, so it holds more than the reach and the centre is not clamped at the
end of the sweep.

================  ================================  =============================  ===========
Case              Check                             Worst case                     Margin (ns)
================  ================================  =============================  ===========
both edges found  frame lane, either side           0.921 - 0.030 - 0.100          0.791
both edges found  data lane untrimmed, either side  0.921 - 0.030 - 0.100 - 0.230  0.561
both edges found  data lane trimmed, either side    0.921 - 0.030 - 0.100 - 0.061  0.730
one edge found    frame lane, unseen edge           1.843 - 1.170 - 0.100          0.573
one edge found    data lane untrimmed, unseen edge  1.843 - 1.170 - 0.100 - 0.230  0.343
one edge found    data lane trimmed, unseen edge    1.843 - 1.170 - 0.100 - 0.061  0.512
one edge found    frame lane, found edge            0.740 - 0.090 - 0.100          0.550
one edge found    data lane untrimmed, found edge   0.740 - 0.090 - 0.100 - 0.230  0.320
one edge found    data lane trimmed, found edge     0.740 - 0.090 - 0.100 - 0.061  0.489
sweep             span over the widest eye          2.540 - 2.331                  0.209
================  ================================  =============================  ===========

Every receive margin is positive, and the script lists no known miss. The
smallest is 0.320 ns, on the found edge of an untrimmed data lane when the eye
touches an end of the sweep and the step is at the short end of its spread.
The span check shows that the sweep at the short step (2.540 ns) is longer
than the widest eye the search can see, the unit interval less the register
setup and hold, so it always finds an edge and never meets an all-stable
sweep.

The reach is chosen to give the unseen and the found edge the same margin.
The unseen edge is the eye less one step more than the reach at the longest
step. The found edge is one step less than the reach at the shortest step,
less the half of the jitter that the sweep does not see. The lane skew and
the drift come off both sides. Setting the two sides equal gives a reach of
(1.843 + 0.090 + 0.020 - 0.030) / (0.020 + 0.030) = 38.45 steps, about half
the expected eye, and ``EDGE_REACH`` is 38. Half a UI would leave -0.137 ns on
the unseen edge of an untrimmed data lane, because the eye is narrower than a
UI and the step can be long. The table gives both sides of the untrimmed data
lane for each reach. The reach moves with the assumed figures, so it must be
set again with the board's.

======================================  ================  ===============
Reach                                   Unseen edge (ns)  Found edge (ns)
======================================  ================  ===============
38 steps (RTL, best for these figures)  0.343             0.320
54 steps (half a UI)                    -0.137            0.395
======================================  ================  ===============

Transmit
~~~~~~~~

Every output pair leaves an ODDRX2F on the one edge clock, through a DELAYF
that ``TX_TRIM`` sets. The clock lane sends 1, 0, 1, 0, so its edges line up
with the data transitions. The data sheet puts every data change within
0.160 ns either side of the clock output at the pins. PLL jitter and the duty
cycle of the edge clock are common to the clock and the data pairs, so they
cancel at a receiver that uses both clock edges.

The requirements say nothing of the converter's receiver. We assume one that
samples half a UI after each forwarded clock edge, with a phase error and a
setup and hold window (all **assumed figures**). The data change at its pins
is the data sheet's figure plus the DELAYF spread at one setting, the board
skew and half the output and board jitter. With the trims set, ``TX_TRIM``
cancels the DELAYF spread and the board skew down to half a step and the step
spread. ``TX_TRIM`` only adds delay, so the latest lane is left at 0 and the
others are delayed to match it.

=========  =====================  =====================  ===========
Case       Check                  Worst case             Margin (ns)
=========  =====================  =====================  ===========
trims 0    setup at the receiver  1.256 - 0.290 - 0.350  0.616
trims 0    hold at the receiver   2.423 - 1.456 - 0.350  0.616
trims set  setup at the receiver  1.256 - 0.241 - 0.350  0.665
trims set  hold at the receiver   2.472 - 1.456 - 0.350  0.665
=========  =====================  =====================  ===========

The transmit side keeps 0.616 ns on each side with the trims at 0.

Nothing here was measured. The budget is arithmetic over data sheet and
assumed figures. nextpnr times neither the pins nor the DELAYF, and the
loopback bench (Verification, below) has 10 ps of lane skew and no jitter, so
it shows the alignment working and not the margin. The top-level scenarios
``rx_lone_edge`` and ``rx_both_edges`` delay the forwarded clock against the
lanes so that the sweep meets each of the three placements, and read the
chosen frame lane setting back from ``RX_STATUS``. They check the placement
only, because the bench has no jitter and no setup or hold window.

Clock crossings
---------------

=======================  =================  ==============================================
From, to                 Signals            Method
=======================  =================  ==============================================
forwarded clock, core    monitor count      3-bit Gray, two flops
group, core              write index        8-bit Gray, two flops
group, core              aligned, failed    levels, two flops
group, core              alignment status   quasi-static, two flops, for reading only
group, core              buffer entries     asynchronous read, held 3 samples before and
                                            9 samples after the read
group, core              checker entries    asynchronous read, written a group cycle and
                                            four core cycles before, held 5 samples after
group, core              sweep toggle       level, two flops, taken only in ``RUN``
group, core              eye report         held 260 group cycles before the toggle and
                                            a whole sweep after it
core, group              group run          reset, asserted at once, two flops to release
core, group              STOP, RST          primitive inputs, asynchronous
core, group              trim snapshot      frozen while the group runs, reach included
board pin and PLL lock   sequencer reset    asserted at once, two flops on ``phase_ref``
``phase_ref``, core      ``phase_ref``      sampled mid-level on purpose, two flops
core, ``phase_ref``      check verdict      two flops, match read one cycle after valid
``phase_ref``, core      check start        reset, two flops to release
``phase_ref``, core      core go            core reset, two flops, then a copy per unit
``phase_ref``, core      matched, restarts  static while the core runs
=======================  =================  ==============================================

Registers
---------

The fields are given in the interface description. These behaviours are
ours:

=====================  =============================================================
Register               Behaviour
=====================  =============================================================
``RX_TRIM``            no reset, loaded at the next alignment
``RX_STATUS``          frame lane delay shows the sweep setting during the sweep
``RX_TAG_MISS``        counts misses of a live group only
``RX_ALIGN_ERRORS``    counts frame errors in ``RUN``
``RX_RELOCKS``         counts rising edges of the live flag
``RX_SLIP``            counts reads outside the 2 to 14 sample band while live
``RX_EDGE_REACH``      no reset, loaded at the next alignment
``RX_EYE``             last sweep copied, count and current clear at a group reset
``RX_LANE_DELAY``      the setting and clamp flag of the same sweep as ``RX_EYE``
``RX_PRBS_STATUS``     counting is 0 while the checker waits for index 0
``RX_PRBS_PERIODS``    no reset, compared with the periods counted at every cycle
``RX_PRBS_LANE``       loaded with the clear of its write, in force from that cycle
``TX_TRIM``            no reset, applied to the lane at once
``TX_STATUS``          restart count since the last core reset
=====================  =============================================================

The status counters are 32 bits, wrap, and are cleared by a core reset,
while the link checker counts saturate. Every
access is answered in the third cycle after its request reaches the unit, as
in release 2.1, because the top-level scenarios time their host lines from the
answers.

Primitive models
----------------

The models follow our reading of the ECP5 and ECP5-5G High-Speed I/O
Interface technical note and the ECP5 sysCLOCK PLL/DCS/DCC usage guide. Only
the modes used here are modelled, and any other mode stops the simulation.

* ECLKSYNCB takes STOP on a falling input edge, so a stopped output stays
  low and never carries a runt pulse.
* CLKDIVF (``DIV = "2.0"``) holds its output low in RST. The first input
  rising edge after release raises it. A rising ALIGNWD swallows one toggle.
* IDDRX2F samples on both edge clock edges and presents the last four bits
  on each divided clock rising edge, Q0 earliest. Each ALIGNWD pulse delays
  the window by one bit and the fourth returns it.
* ODDRX2F takes D0 to D3 on a divided clock rising edge and sends them from
  the next one, D0 first.
* DELAYF delays every edge of its input by 25 ps per step of its setting, in
  ``USER_DEFINED`` mode only. LOADN low returns the setting to
  ``DEL_VALUE``. A rising MOVE steps it up with DIRECTION low and down with
  DIRECTION high, saturating at 0 and 127.
* EHXPLLL supports feedback from CLKOP with the feedback delay compensated.
  Outputs are redrawn from every PFD edge, with zero phase at
  ``CPHASE = DIV - 1`` and ``FPHASE = 0``. LOCK rises after 16 steady
  reference periods and falls with RST.

Verification
------------

We ran a loopback bench during development, outside the repository. It
drives group A from transmit group A over a wire of 1.7 ns with 10 ps of skew
between lanes, and group B from a converter model with its own phase (40.8 ns
after the chassis sample start). It runs the core PLL model and a local
timeline, checks every port sample against a pattern, and measures
``TX_OFFSET`` at the pins.

==========================================  ======================
Result                                      Value
==========================================  ======================
Divider restarts, matched                   1, matched
Core clock edges on reference edges         20,814 of 20,814
Both groups live, simulated time            187 us
Group B lost after its clock stops          0.64 us
Group B live after its clock returns        170.4 us
Group B live after a swallowed clock edge   176.3 us
``RX_ALIGN_ERRORS`` A, B                    0, 1
``RX_TAG_MISS`` B (at the clock stop)       3
Buffer distance while live, A and B         5 and 5 samples
``TX_OFFSET`` measured on 41 markers        5.000 cycles
Samples checked exactly, A and B            7,571 and 1,658
==========================================  ======================

Synthesis with yosys gives these cells:

=============  ========  =========
Cell           rx_side   tx_side
=============  ========  =========
LUT4           1,733     1,223
CCU2C          490       105
DPR16X4        100       98
ECLKBRIDGECS   1         1
TRELLIS_FF     2,918     1,162
DELAYF         18        20
IDDRX2F        18        0
ODDRX2F        0         20
=============  ========  =========

The eye readback and the link checkers are tested in ``tests/unit/rx_link``
(``make unit-test``). The bench drives both groups from the pins with the
primitive models, clock skews of 1,510 ps (one edge seen) and 260 ps (two
edges), PRBS-15 data made from the definition in the interface description
and a local timeline, and reads every new register through the register
port.

* Eye fields, lane settings and clamp flags against the skew, a reach of 20
  after ``RX_REALIGN``, current and sweep count through a clock stop, a
  realign and a core reset.
* Error, word and head counts of each lane in turn, selected by
  ``RX_PRBS_LANE``, over windows of two and three periods. They are exact for
  a clean link, two crossed lanes and a lane one bit late, and with one bit
  error planted on every lane of group A, of which only the selected lane's
  may count. A window is also counted with the timeline stopped.
* ``RX_PRBS_LANE`` itself: 0 after a core reset, read back, a write that
  zeroes the counts, the head, the lock and the lost-lock flag, ``REFUSED``
  with any of bits 31 to 3 set and nothing changed, and the checker on lane 0
  again after a core reset.
* Lock and lost-lock flags of the selected lane after a clear, a clock stop
  and its return, a realign, and errors from crossed lanes. A lane written
  just before a realign was not locked and must set no lost-lock flag.
* The status of every access, ``REFUSED`` and ``BAD_ADDRESS`` included, and
  ``BAD_ADDRESS`` at 0x21 to 0x27 and 0x29 to 0x2F of each group, which held
  the other lanes' counts and heads in release 2.2.
* A broken chain on a clean link. The bench writes the buffer entries of
  indices 100 and 200 of group A again a picosecond after the group clock
  edge that wrote them, with the tag and words of indices 101 and 184. The
  window of two periods, opened by a write of lane 4, must count no error and
  exactly 100 + 200 words, and must not lock the lane, because no period is
  checked whole.
* A clear, and then a lane write, in each of the six cycles of the sample
  while group B counts lane 2, 5 or 6 with lanes 2 and 5 crossed and lane 6 a
  bit late. The window of one period that follows must hold exactly 256 words
  and one period of errors of the lane selected last.
* ``RX_REALIGN`` of group A, clean and locked on lane 4, 0 to 11 core cycles
  after the group writes index 255. The lock flag must read 0 and the
  lost-lock flag 1 while the group is not live, and the lane must lock again a
  period after it is live. In release 2.2 offsets 3 to 8 meet the word of index
  255 in each stage from the buffer read to the lock decision.

The stages of release 2.2 were found with a probe of the checker pipeline added
to the bench for one run, not committed. Cycles 1 to 4 of the sample put the
clear on the read, entry, sum and add stages of a word, and the fall of live
meets the word of index 255 as above.

Each of the fourteen groups of checks is run once more with a wrong
expectation, and once with a wrong bit on the link, and each run must fail in
that group. Three faulty copies of ``rx_link_check.sv`` are built beside the
real one and must fail in their own group:

=========  ==================================================  ==========================================
Copy       Fault                                               First failure
=========  ==================================================  ==========================================
``tags``   the entry's tag is not compared                     300 words expected, 512 counted, and 18 to
                                                               27 errors per lane
``clear``  the clear does not stop the word in the entry       257 words after a clear in cycle 2, and 9
           stage                                               to 13 errors more on lanes 2, 5 and 6
``live``   lock decided without live, lanes unlocked only in   lanes locked after a realign 6 cycles
           the cycle that live falls                           after index 255
=========  ==================================================  ==========================================

The copies of the one-lane checker fail in the same checks, and the results
of that version of the bench are in the testbench notes (Unit tests).

====================================================  ==============================  ========
Result                                                Value                           Commit
====================================================  ==============================  ========
``rx_link`` unit test                                 1,418 passed, 14 planted        64c6df1
                                                      faults and 3 faulty copies
                                                      caught, 3 min 35 s on 15
                                                      cores
Checker alone at 123 MHz, seeds 1, 2 and 3            201.0, 205.0 and 198.1 MHz      8ecc6bb
                                                      (187.9, 176.9 and 176.7 with
                                                      eight lanes on d875af1)
Checker alone, first version, seed 1                  94.2 MHz, pointer compare into  b271680
                                                      the seed reload enables
Checker alone, cells                                  253 LUT4, 81 CCU2C, 230         8ecc6bb
                                                      flip-flops, 48 PFUMX, 24
                                                      L6MUX21 (734, 263, 1,133 with
                                                      eight lanes on d875af1)
Whole design, LUT4, CCU2C, flip-flops                 23,515, 7,916, 63,410 (19,701,  a855735
                                                      7,352, 60,770 on release 2.1)
Whole design, DP16KD, MULT18X18D, DPR16X4             111, 96, 2,496 (unchanged)      a855735
Whole design, one checker per group                   22,292 LUT4, 7,985 CCU2C,       8ecc6bb
                                                      63,800 flip-flops (23,910,
                                                      8,352, 65,598 on d875af1)
====================================================  ==============================  ========

The checker's worst path on seed 1 is the sum of the eight 2-bit counts into
the 5-bit word error count. The buffer read through the lane select was timed
only on a wrapper of the buffer and the checker (``runs/054``). The register
select of ``rx_side`` and the eye copy were not timed alone, because nextpnr
cannot place the receive primitives out of context, and are left to the
routed design.

nextpnr cannot place the I/O primitives out of context, so we timed both
sides at 123 MHz with fabric stand-ins for them. The receive side reaches
153 MHz on the core clock and 137 MHz and 139 MHz on the group clocks. The
transmit side reaches 156 MHz on the core clock and 282 MHz on
``phase_ref``. The monitor counter runs at 184.32 MHz and was timed only at
123 MHz. The paths through the real IDDRX2F, ODDRX2F and DELAYF, the edge
clock trees and the crossings listed above are checked only in the full
design.
