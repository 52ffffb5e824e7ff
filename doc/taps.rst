Tap engine
==========

The tap engine keeps 2048 samples of every beam, forms up to ``TAP_LIMIT``
products per sample period from the list in force, sums them exactly by
destination and hands sixteen rounded destination sums to the inverse DFT once
per period. It sits in ``rtl/taps``:

=====================  ==========================================================
File                   Content
=====================  ==========================================================
``tap_engine.sv``      beam capture, slot control, readout trees, rounding, output
``tap_history.sv``     32 history replicas and their read-port delay tables
``tap_mult.sv``        one complex multiplier with its tables, gain and partial sums
``tap_list.sv``        list registers, conflict check, arm, swap and the entry maps
``tap_tree.sv``        adder tree, registered at every level but the last
``tap_dpram.sv``       distributed RAM with an asynchronous read port
=====================  ==========================================================

A lane is a pair of ``tap_mult`` instances, one per replica. Stream ``k`` is
multiplier ``m`` of lane ``l`` with ``k = 2 l + m``, so the flat position of a
tap is ``6 k + s``.

Slot pipeline
-------------

A beam is written to the history in the cycle of its ``beam_valid`` and
processed in the next period, whatever its slot. The list bank, the gain ramp
position and the history depth of the sample are fixed when it arrives, and
travel with it down the pipeline. Slot ``s`` of the sample enters stage 0 in
``tl_slot = s``:

=====  ===================================================================
Stage  Work
=====  ===================================================================
0      tap table and read-port table read, history address ``t - delay``
1      history data registered, read select built
2      gain update, first crossbar level (four groups of four beams)
3      second crossbar level
4      four 13 x 18 products on MULT18X18D
5      complex combine, 32-bit I and Q
6      partial-sum update (read, add, write in one cycle)
7      the same write into the three readout copies
=====  ===================================================================

The readout of a sample starts in the cycle after slot 5 has reached the
copies and takes six cycles. The trees have three registered levels. Their
last level, the rounding and the saturation share one cycle and end in the
output register, so ``dsum_valid`` comes 23 cycles after slot 0 of the next
period. That is slot 5 of period ``P + 4`` for a beam that arrived in period
``P``, so the latency is 4 periods for every arrival slot, with eight or nine
lanes (24 to 29 cycles from ``beam_valid``).

The six gain accumulators of a multiplier are visited in slot order, so they
sit in a ring of registers that turns once per cycle instead of in RAM. After
a core reset the ring may be out of step with the slots, which does not matter
because every tap reloads its start gain at index 0.

The crossbar is split in two levels so that the wide history buses only run to
the group registers, which can sit near their block RAMs, and each multiplier
collects four 26-bit groups. Every group register has its own copy of a 2-bit
beam select and is cleared when the source beam lies in another group, so the
second level is a plain OR. A one-hot select needs four select wires per group
instead of two, and these were the most congested nets of the engine.

The stage 0 table address reaches about two thousand RAM read pins. Its value
for the next cycle is formed centrally and registered again in every
multiplier and history port. Each multiplier also keeps its own copy of the
slot control from stage 1 on, and the list control registers every table
write before it fans out, so no central register drives logic inside a lane.

Accumulation
------------

Each slot gives ``2 * LANES`` products with arbitrary destinations, and a list
may send every tap to one destination. A per-destination adder tree over all
products costs sixteen 16-input trees. We sum in two steps instead and let the
addressing of distributed RAM do the routing.

* Every multiplier keeps its own partial sums in a 16 x 68 RAM. A destination
  that the multiplier serves in a sample gets a local entry, one above the
  first slot that uses it. A product adds into its entry with a
  read-modify-write in one cycle (asynchronous read, add, write), so slot
  ``s + 1`` sees the write of slot ``s`` without a bypass. A first use reads
  entry 0, which is never written and keeps its initial value, so no clear or
  valid bit is needed.
* The RAM holds two halves, selected by the parity of the sample, so the
  readout of one sample overlaps the updates of the next.
* Three adder trees sum the finished entries across the multipliers, one
  destination per tree per cycle (destinations 0 to 5, 6 to 11 and 12 to 15).
  A bin map per multiplier gives the local entry of each destination, or entry
  0 if the multiplier serves none, so a tree input never needs masking.
* One RAM read port cannot give sixteen destinations in six cycles, so each
  tree reads its own copy of every partial-sum RAM. The copies get the writes
  of the update RAM one cycle later, each from its own register. The update
  loop therefore stays inside the multiplier, and a copy can be placed next to
  its tree.
* Entry 0 of stream 0 holds ``2^13`` in I and Q, in the update RAM and in the
  copies, and entry 0 of every other stream holds zero. Every destination sum
  then carries the rounding bias of ``rnd(S, 14)`` exactly once, and the
  rounding after the tree is a shift. This gives back the cycle that the copy
  registers take. The 34-bit entries still hold six full-scale products plus
  the bias.

Widths follow from ``|p| <= 2^30`` for one complex product. Six products fit
34 bits, and the 39-bit tree output (40 with nine lanes) holds the exact sum of
every product of a list. Tree levels are registered one by one, because yosys
merges two chained adders into a carry-save block that costs more LUTs. Where a
level has an odd number of nodes, its last adder takes three inputs, so nine
lanes also need only four levels. The tree leaves go in replica order (all
multipliers 0, then all multipliers 1), so the lower levels add multipliers
that read the same history replicas.

The maps are built after ``LIST_ARM`` from the destinations and valid flags of
the shadow bank, in 14 cycles. The swap cannot come earlier than 64 cycles after
the arm, so the maps are always ready. Every stream of the list control works
as follows:

* Steps 0 to 5 write zero into all bins of the shadow bank.
* Steps 6 to 11 read slot 0 to 5 from the destination table. A valid slot whose
  destination ``d`` is not yet marked as seen is a first use. It marks ``d``,
  stores its entry (slot plus one) in a 16-entry table indexed by ``d``, and
  writes that entry into the bin map of tree ``d / 6`` at step ``d % 6``.
* Any other slot takes its entry from the table. The local map of the slot is
  written two steps after its read, with the first-use flag.

The bins are written per tree, so each multiplier holds three 3-bit bin RAMs
with a write address of their own.

List control
------------

The host writes words 0 to 4 of an entry into one set of staging registers
and word 5 commits all six to the position that word 5 addresses. Reads
return the committed shadow entry, with the valid bit from the valid flags.
Every request is first taken into flops next to the list sequencer, with its
address, stream and slot already decoded, because the register bus arrives
from across the die. This adds one cycle to every access, within the sixteen
that a unit may take to answer.

A commit compares the new read port with the entries of the other lanes in
the same slot and replica. A rewritten position is therefore never compared
with its own old contents, which releases the port it held. A clash sets the
sticky ``CONFLICT`` flag.

``LIST_ARM`` starts a guard counter. The swap takes the first
``tl_frame_start`` at least ``64 + FS_OFFSET`` cycles after the arm request,
which puts the sync cycle at least 64 cycles after it. At the swap the engine
records ``tl_index`` as ``t0``, keeps the previous ``t0`` for samples still in
flight and flips the active bank.

The old bank is still read for samples before ``t0`` for a few periods after
the sync, because the engine runs about twelve periods behind the timeline.
``LIST_STATUS.pending`` therefore stays set, and shadow writes, ``LIST_START``
and ``LIST_ARM`` are refused, until ``tl_index`` reaches ``t0 + 32``.

A core reset clears a pending arm, the history count and the swap indices,
so every tap of the active list restarts its ramp at index 0. Tables, maps,
valid flags, the active bank, ``CONFLICT``, ``SWAP_FRAME`` and ``SWAP_COUNT``
are held in registers and RAM without reset.

Resources and timing
--------------------

Out-of-context figures for eight lanes, from ``synth_ecp5 -nowidelut``. LUT4
equivalents count a CCU2C as two LUT4 and a DPR16X4 as six, which is the area
that its two RAM slices and its write-port slice take:

=====================  ============  ============  =================================
Resource               Before        Now           Note
=====================  ============  ============  =================================
LUT4 logic             12,280        11,231        list control 1,051 smaller
CCU2C                  3,907         3,823         no rounding adders
DPR16X4                1,762         1,778         16 entry tables in the list control
LUT4 equivalents       30,666        29,545
DFF                    28,851        31,675        three copy registers per multiplier
DP16KD                 99            99            96 history, 3 host image
MULT18X18D             64            64
=====================  ============  ============  =================================

The distributed RAM splits as follows, per multiplier unless noted:

* tap table 30, partial sums 17, three readout copies 51, maps 4
* read-port delay tables 96, destination tables 32 and entry tables 16 for the
  whole engine

For nine lanes (``TAP_LIMIT = 104``) the same synthesis gives 33,206 LUT4
equivalents (12,928 logic, 4,175 CCU2C, 1,988 DPR16X4), 35,024 DFF, 99 DP16KD
and 72 MULT18X18D.

The RAM takes 1,778 of the 10,455 write-port sites of the device (17%). The
LUT count is still over the 26,200 that the requirements give to the history,
the lanes and the interpolators together. Per multiplier, the crossbar takes
about 340 LUT4, the gain interpolator about 150 and the partial sums with their
copies 408 LUT4 equivalents of RAM.

Congestion
~~~~~~~~~~

Congestion was measured with ``--placer heap --router router2
--router2-heatmap``. The figures are the sum of overused wire-uses over the
die and the worst tile, from the router's heatmaps:

=========================================  =========  =========  ====================
Design point                               Pass 5     Pass 10    Last pass run
=========================================  =========  =========  ====================
one-hot select, copies on the update       23,499     16,774     8,250 wires overused
                                           peak 42    peak 32    at pass 11, stalled
one copy register for all three copies     30,661     not run    13,030 at pass 7
binary select, new maps, no copy register  16,448     7,214      3,164 at pass 18
binary select, new maps, copy registers    14,879     5,421      900 to 1,700 from
                                           peak 30    peak 18    pass 25 on
the same with leaves in replica order      18,888     7,000      1,862 at pass 25
                                           peak 26    peak 16
=========================================  =========  =========  ====================

In the first run the most congested nets were the one-hot crossbar selects,
the history outputs, the partial-sum write data and the tree inputs. The binary
select and the smaller map build removed most of that. A single register in
front of all three copies made things worse, because its outputs had to reach
three places at once, while one register per copy let each copy settle by its
tree. What remains is spread over the trees, the history outputs and the copy
write data, and no run converged, so the engine still needs floorplanning or a
larger share of the die in the whole design.

Options weighed
~~~~~~~~~~~~~~~

* Registered partial sums for the six local entries, with a mux per tree
  driven by the bin map. Three 7-to-1 muxes of 68 bits take 816 LUT4 per
  multiplier in ``synth_ecp5 -nowidelut``, against 306 LUT4 equivalents for
  the three copies, so the engine would grow by about 8,000 LUT4. Distributed
  RAM is the cheapest mux for this job.
* Fewer copies. Three trees are needed for sixteen destinations in six cycles,
  and a multiplier may serve destinations 0, 6 and 12 in one sample, which all
  leave in the same step. Two read ports cannot give three entries at once.
* Narrower copies. Six full-scale products need 34 bits per component, which
  is already the width of the entries.
* One update adder per lane. Both multipliers of a lane give a product in every
  cycle, so a shared adder would need a second write port.
* A register in front of every copy write. Taken, with the rounding bias moved
  into stream 0 to keep the latency.

Timing
~~~~~~

Routed runs with ``--placer static`` and the default router, as the design
changed:

=========================================  ==========  ==============================
Design point                               Fmax        Critical path
=========================================  ==========  ==============================
central slot control, one-cycle update     91.5 MHz    partial-sum update
local slot control, one-cycle update       104.7 MHz   partial-sum update
local slot control, two-cycle update       96.6 MHz    update bypass into the copies
copy registers, this RTL                   not routed  see below
=========================================  ==========  ==============================

The two-cycle update read the partial sum in one stage and added and wrote in
the next, with a bypass for an entry written in the cycle of the read. It was
slower and 1,400 LUTs larger. In those runs the partial-sum RAM of a
multiplier, its adder and its copies sat up to 60 columns apart, and routing
took 8 ns of the path::

  routing  2.77  sum_raddr[2] (46,37) -> (100,37)
  routing  2.40  u_sum DO (100,37) -> (55,37)
  routing  2.42  partial_new[33] (55,37) -> (101,37)

With the copy registers the update loop only contains the update RAM and its
adder. One ``tap_mult`` on its own now routes at 166 MHz, and its critical path
is the multiplier block itself::

  routing  1.16  s4_gain_i[5] (61,61) -> (58,58)
  logic    3.07  s4_beam_i_MULT18X18D_B9 A5 -> P27
  routing  1.39  P9[27] (58,58) -> s5_ii (58,63)

The whole engine of 9f75ca3 did not route with timing weights. Static
placement estimates 86.3 MHz. After that placement the default router still had
72,000 arcs to route after 54 minutes, and router2 still had 6,676 overused
wires at pass 13. Routed later with the flow of ``doc/flow.rst`` (HeAP at 0.9,
router2 without timing weights), it reached 58.4 MHz. The critical path started
at one multiplier's ``s0_slot`` and ran 10.9 ns across the die to the read-port
delay RAMs of the history, because synthesis had folded the per-port issue
registers into one. Since 669dd58 every copy is kept (``doc/flow.rst``).
