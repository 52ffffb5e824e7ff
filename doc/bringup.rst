Board bring-up
==============

Every board figure of the LVDS and SDRAM budgets is assumed (``io.rst``, Link
timing budget, and ``capture.rst``, Budget), so on a new board we measure each
link and the SDRAM read window with the released bitstream and set the trims,
the lone-edge reach and the DQ clock phase from what we find. The registers
used here are those of the images with ``VERSION`` = 0x00020300 and later, given in
``interface.rst``, Bring-up registers. Release 2.1 has none of them, and
release 2.2 (0x00020200) has a checker on every lane and 8-bit error counts
per DQ bit in place of ``RX_PRBS_LANE`` and ``MEM_FAIL_BITS``.

The settings found on a board are kept by the host software, which writes
them after every configuration:

=========================  ====================================================
Register                   Set from
=========================  ====================================================
``RX_TRIM0..7``            data lane eyes found with the link pattern
``RX_EDGE_REACH``          half the narrowest data lane eye, in steps
``TX_TRIM0..9``            skew of each transmit pair, from crossed cables
``SDRAM_DQ_PHASE``         the step inside both SDRAM windows farthest from
                           their edges
=========================  ====================================================

Before we start
---------------

* ``VERSION`` reads 0x00020600 and ``BRIDGE_STATUS`` reads 0.
* The chassis reference and frame sync are connected and
  ``TIMELINE_STATUS`` bit 0 reads 1. The link checkers count only while the
  timeline runs.
* ``CAP_STATUS`` bit 6 (SDRAM ready) reads 1 and no capture is armed.

Receive eye
-----------

With the converter boards connected:

#. Poll ``RX_STATUS`` of each group until aligned and live are 1.
#. Read ``RX_EYE`` and ``RX_LANE_DELAY0..7``. With two edges seen the frame
   lane eye is ``last - first + 1`` steps wide, against the 74 steps (1.843 ns
   at 25 ps) of the budget. With one edge the width is not seen, and the reach
   decides the centre.
#. Write ``RX_REALIGN`` twenty times, reading ``RX_EYE`` after each
   alignment, to see how far the edges move from one sweep to the next.

Link centring
-------------

A cable from a transmit group to a receive group carries the link pattern
on all eight data pairs, with the clock and frame pairs as usual. Each
receive group checks one data lane at a time, the one that ``RX_PRBS_LANE``
selects, so every count below is taken for lanes 0 to 7 in turn. A write of
``RX_PRBS_LANE`` clears the checker, so each lane starts from zero.

#. Connect transmit group A to receive group A and B to B. Write
   ``TX_PATTERN`` = 3 and poll ``RX_STATUS`` until both groups are live. The
   markers arrive about ``LATENCY`` samples late over a cable, so the port
   streams read zeros and ``RX_TAG_MISS`` and ``RX_SLIP`` count. The checkers
   read the buffers on their own and are not affected.
#. Write ``RX_PRBS_PERIODS`` = 60 (1 ms, 368,640 bits). For each lane, write
   its number to ``RX_PRBS_LANE`` and poll ``RX_PRBS_STATUS`` until done. The
   lane should be locked with no error, and ``RX_PRBS_HEAD`` should hold Word
   0 of that lane (``interface.rst``, Link test pattern). A head that holds
   Word 0 of another lane names a swapped pair. A lane that does not lock, or
   counts errors, is a bad lane, and ``RX_PRBS_ERRORS`` gives its bit errors.
#. Write ``RX_PRBS_PERIODS`` = 0. For each lane, write ``RX_PRBS_LANE``, wait
   1 ms, write ``TX_PATTERN_ERROR`` = 0xFFFF, wait 1 ms and check that the
   lane reports exactly one error. This shows that the checkers count.
#. Sweep the receive trims. For each trim ``t`` from -64 to 64 in steps of 2,
   write ``t`` to ``RX_TRIM0..7`` of the group, write ``RX_REALIGN`` and wait
   for live. Then count 60 periods on each lane in turn and record its errors
   together with ``RX_LANE_DELAY`` less the ``RX_EYE`` centre of that
   alignment (the trim in force, after any clamp). A step takes about 9 ms, and
   the sweep of a group about 0.6 s.
#. For each lane, the error-free run of trims is its eye against the frame
   lane. Set ``RX_TRIM`` to the middle of the run.
#. Set ``RX_EDGE_REACH`` to half the narrowest run, in steps, rounded down,
   write ``RX_REALIGN`` and count once more with the trims in place.
#. Cross the cables (A to B and B to A) and repeat the count. A lane whose eye
   moves between the two cablings owes that move to its transmit pair. Set
   ``TX_TRIM`` so that the transmit pairs line up, leaving the latest at 0,
   and write ``TX_PATTERN`` = 0 at the end.

SDRAM window
------------

The DQ clock phase moves read capture and write data together, so we measure
the read window over words written at a fixed phase and the write window by
reading back at a good phase. A new ``MEM_SEED`` for every write pass keeps
stale words from passing.

#. Whole-rank check at the release phase: write ``SDRAM_DQ_PHASE`` = 4,
   ``MEM_BASE`` = 0, ``MEM_LENGTH`` = 0x00800000, ``MEM_PASSES`` = 0 and a new
   ``MEM_SEED``, then ``MEM_START``, and poll ``MEM_STATUS`` until done (about
   0.2 s). Every count should be 0.

   * Bits set in ``MEM_FAIL_BITS0..3`` point at those DQ lines.
   * Counts on one device alone point at that device or its clock.
   * Errors on about half the bits of many words point at an address or bank
     line. Compare ``MEM_FIRST_LOW`` and ``MEM_FIRST_HIGH`` with the pattern
     words of ``MEM_FIRST_ADDRESS`` with one address bit flipped
     (``korat_model.patterns.memory_words``).

#. Read window: write 65,536 words (``MEM_LENGTH`` = 0x10000, ``MEM_PASSES``
   = 1) at step 4. For each step ``p`` in the order 20 to 31 and then 0 to
   19, write ``SDRAM_DQ_PHASE`` = ``p``, poll until bit 16 (moving) reads 0,
   run a read pass (``MEM_PASSES`` = 2) and record the sum of
   ``MEM_DEVICE_ERRORS0..3`` and the failing lines of ``MEM_FAIL_BITS0..3``. Steps 20 to 31 take their words a cycle earlier
   and act as -12 to -1 (``interface.rst``, SDRAM read window), so the
   error-free steps form one run in this order, the read window.
#. Write window: for each step ``p`` in the same order, write
   ``SDRAM_DQ_PHASE`` = ``p``, run a
   write pass with a new seed, return to the centre of the read window and run
   a read pass. The error-free steps form the write window.
#. Write to ``SDRAM_DQ_PHASE`` the step that lies in both windows and is
   farthest from the nearest edge of either, and repeat the whole-rank check
   with a new seed. Step ``s`` corresponds to ``CLKOS_CPHASE`` = 3 + ``s`` div
   8 and ``CLKOS_FPHASE`` = ``s`` mod 8, so a later release can build it in.

What we record
--------------

For each board we keep the frame lane eye of each group, the error-free trim
run of each data lane in both cablings, the trims and the reach, the read and
write windows in steps and the chosen step. We also keep the counts of the
final checks.

None of this has been run on a board. The top-level scenarios run the steps
against the testbench's converter boards, cables and SDRAM devices
(``testbench.rst``). The
patterns are defined in ``korat_model.patterns`` and checked by
``tests/model/test_patterns.py``, and ``flow/check_register_map.py`` (run by
``tests/flow/test_register_map.py``) shows that the new addresses collide with
no register and lie in their units' ranges.
