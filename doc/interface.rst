Interface
=========

The board sees sixteen LVDS input ports on the left, sixteen LVDS output ports
on the right, one 64-bit SDRAM rank and a USB FIFO chip on the top, and a few
lab signals on the bottom. The host reaches every register through the USB
FIFO bridge.

Pins
----

Balls and banks are given in ``pins.rst`` and ``constraints/korat.lpf``.
Every LVDS pair is named by its true (P) pin, and the N pin follows from the
pair.

==================  =====  =========  ====  =============================================
Port                Dir    Standard   Bank  Use
==================  =====  =========  ====  =============================================
``rx_a_clk``        in     LVDS       7     group A forwarded clock, 184.32 MHz DDR
``rx_a_frame``      in     LVDS       7     group A frame pair
``rx_a_data[7:0]``  in     LVDS       7     ports 0 to 7, 368.64 Mb/s
``rx_b_clk``        in     LVDS       6     group B forwarded clock
``rx_b_frame``      in     LVDS       6     group B frame pair
``rx_b_data[7:0]``  in     LVDS       6     ports 8 to 15
``tx_a_clk``        out    LVDS       2     output group A forwarded clock
``tx_a_frame``      out    LVDS       2     output group A frame pair
``tx_a_data[7:0]``  out    LVDS       2     output ports 0 to 7
``tx_b_clk``        out    LVDS       3     output group B forwarded clock
``tx_b_frame``      out    LVDS       3     output group B frame pair
``tx_b_data[7:0]``  out    LVDS       3     output ports 8 to 15
``ref_clk``         in     LVCMOS25   3     30.72 MHz chassis reference
``frame_sync``      in     LVCMOS25   3     chassis frame sync, one reference period high
``sd_clk[1:0]``     out    LVCMOS33   0, 1  SDRAM clocks, 133.12 MHz
``sd_cke``          out    LVCMOS33   0, 1  SDRAM clock enable
``sd_cs_n``         out    LVCMOS33   0, 1  SDRAM chip select
``sd_ras_n``        out    LVCMOS33   0, 1  SDRAM row strobe
``sd_cas_n``        out    LVCMOS33   0, 1  SDRAM column strobe
``sd_we_n``         out    LVCMOS33   0, 1  SDRAM write enable
``sd_ba[1:0]``      out    LVCMOS33   0, 1  SDRAM bank address
``sd_a[11:0]``      out    LVCMOS33   0, 1  SDRAM address
``sd_dqm``          out    LVCMOS33   0, 1  SDRAM byte mask, all bytes
``sd_dq[63:0]``     inout  LVCMOS33   0, 1  SDRAM data, device ``i`` on bits ``16i`` to ``16i+15``
``usb_clk``         in     LVCMOS33   1     60 MHz from the USB FIFO chip, PCLKT1_0
``usb_d[7:0]``      inout  LVCMOS33   1     USB FIFO data
``usb_rxf_n``       in     LVCMOS33   1     receive data available
``usb_txe_n``       in     LVCMOS33   1     transmit space available
``usb_rd_n``        out    LVCMOS33   1     read strobe
``usb_wr_n``        out    LVCMOS33   1     write strobe
``usb_oe_n``        out    LVCMOS33   1     data bus output enable of the chip
``usb_siwu_n``      out    LVCMOS33   1     send immediate, held high
``trig_in``         in     LVCMOS33   4     capture trigger, rising edge
``trig_out``        out    LVCMOS33   4     high while a capture runs
``rst_n``           in     LVCMOS33   4     board reset, low active
``led[3:0]``        out    LVCMOS33   4     timeline running, group A live, group B live, capture running
==================  =====  =========  ====  =============================================

``led[2:1]`` show the live flags of the port streams, which are set only while
the timeline runs, so they are dark while the timeline is stopped even when
``RX_STATUS`` reads live. Every light is dark while the core is in reset.

USB FIFO bus
------------

The chip runs in 245 synchronous FIFO mode and every bus signal is timed to
the rising edge of ``usb_clk``.

* Read: with ``usb_rxf_n`` low the bridge drives ``usb_oe_n`` low for one
  cycle, then ``usb_rd_n`` low for one cycle in every two. Every rising edge with
  ``usb_rxf_n``, ``usb_oe_n`` and ``usb_rd_n`` all low transfers the byte on
  ``usb_d``. The chip releases ``usb_d`` while ``usb_oe_n`` is high.
* Write: with ``usb_oe_n`` high the bridge drives ``usb_d`` and holds
  ``usb_wr_n`` low for one cycle per byte. A rising edge with ``usb_txe_n`` and
  ``usb_wr_n`` low transfers the byte. In the every-other-cycle mode, the
  default, a byte the chip did not take is offered again two cycles later, so
  the bus carries at most one byte every other cycle (30 MB/s). In the
  full-rate mode, selected by ``BRIDGE_WRITE``, the bridge strobes on every
  cycle and sends a refused byte and every byte after it again (control
  document, Full-rate write rule). That mode needs ``usb_txe_n`` to stay high
  for at least two cycles once it rises.
* The bridge never drives ``usb_d`` while ``usb_oe_n`` is low, and leaves one
  idle cycle between read and write.
* While the bridge drives ``usb_d`` and ``usb_wr_n`` is high, the value on
  ``usb_d`` is don't-care. It may be unknown in the turn-around cycle and
  before the first byte of an answer.

Host commands
-------------

Commands are byte strings, handled strictly one at a time and in order.
Multi-byte fields are little-endian. Register addresses are 16-bit and
registers are 32-bit.

=========  ============================  ====================================================
Command    Host sends                    Bridge returns
=========  ============================  ====================================================
write      ``0x01 a0 a1 d0 d1 d2 d3``    ``0x81 status``
read       ``0x02 a0 a1``                ``0x82 status d0 d1 d2 d3`` (data zero on error)
offload    ``0x03``                      ``0x83 status``, then if status is OK
                                         ``8 * OFF_LENGTH`` data bytes and ``0x84 status``.
                                         ``0x83 0x05`` if the answer timed out
other      any other byte                ``0xFF 0x04``, and the byte is dropped
=========  ============================  ====================================================

======  ===============  ===============================================================
Code    Status           Meaning
======  ===============  ===============================================================
0x00    ``OK``
0x01    ``BAD_ADDRESS``  no register at the address, or wrong direction
0x02    ``IN_RESET``     the domain behind the register is in reset
0x03    ``REFUSED``      the access breaks a rule below, nothing was changed
0x04    ``BAD_COMMAND``  unknown command byte
0x05    ``ABORTED``      an offload stopped early because the SDRAM domain was reset,
                         or did not start within the bridge time-out
======  ===============  ===============================================================

Register map
------------

All registers are in the core domain except those from ``0xF000`` to
``0xF004``, which the bridge answers itself. WO registers
act on any written value. RO registers refuse writes with ``BAD_ADDRESS``.

The tap entries cover the ``LANES * 12`` positions, 0x1000 to 0x135D. Words 6
and 7 of an entry and every address from the end of the last entry up to
0x1FFF answer ``BAD_ADDRESS``. On release 1.1 the entries end at 0x12FD, so a
list that uses a position above 95 is refused word by word there.

A read of ``TAP_W0`` to ``TAP_W5`` returns the word of the shadow entry as it
was last committed, with unused bits 0. ``LIST_START`` clears only bit 31 of
word 0, so the other fields of an entry read back unchanged.

``RX_TRIM`` and ``TX_TRIM`` have no reset and hold 0 after configuration, as
``RX_EDGE_REACH`` holds 38.

The map is a table of address formulas, not a machine-readable file.
``flow/check_register_map.py`` expands every row of the register tables of
this document, the bring-up registers included, and fails on an address that
two rows share or that lies outside the unit ranges of ``units.rst``.
``tests/flow/test_register_map.py`` runs it.

=============  ====================  ====  =======================================================
Address        Name                  Acc   Fields
=============  ====================  ====  =======================================================
0x0000         ``ID``                RO    0x4B4D4345
0x0001         ``VERSION``           RO    0x00020600 (0x00010000 up to release 1.1,
                                           0x00020000 in releases 2.0 and 2.1, 0x00020200
                                           in release 2.2, 0x00020300 in release 2.3,
                                           0x00020400 in release 2.4, 0x00020500 in
                                           release 2.5)
0x0002         ``PARAMS``            RO    [7:0] lanes, [15:8] tap limit, [23:16] beam tap limit,
                                           0x000C6809 (0x000C6008 up to release 1.1)
0x0004         ``TIMELINE_STATUS``   RW    [0] running, [1] ``FS_ERROR`` (write 1 to clear)
0x0005         ``FRAME_COUNT``       RO    frame syncs since the timeline started
0x0006         ``SAMPLE_INDEX``      RO    low 32 bits of the current index ``n``
0x0010         ``LIST_START``        WO    invalidate the shadow bank, clear ``CONFLICT``
0x0011         ``LIST_ARM``          WO    arm the shadow bank for the next frame sync
0x0012         ``LIST_STATUS``       RO    [0] pending (armed, or draining after a swap),
                                           [1] ``CONFLICT``, [2] active bank,
                                           [15:8] valid shadow entries
0x0013         ``SWAP_FRAME``        RO    frame count of the last swap
0x0014         ``SWAP_COUNT``        RO    swaps since configuration
0x1000 + 8i    ``TAP_W0`` of i       RW    position ``i``, 0 to 107: [3:0] source,
                                           [7:4] destination, [18:8] delay, [31] valid
0x1001 + 8i    ``TAP_W1``            RW    [17:0] start gain I
0x1002 + 8i    ``TAP_W2``            RW    [17:0] start gain Q
0x1003 + 8i    ``TAP_W3``            RW    [23:0] step I
0x1004 + 8i    ``TAP_W4``            RW    [23:0] step Q
0x1005 + 8i    ``TAP_W5``            RW    [17:0] ramp, commits words 0 to 5
0x2000 + 64g   ``RX_TRIM0..7``       RW    [7:0] signed delay offset of data lane from frame lane
+ lane
0x2010 + 64g   ``RX_STATUS``         RO    [0] clock present, [1] aligned, [2] live,
                                           [14:8] frame lane delay, [17:16] bit slip, [22:20] word select
0x2011 + 64g   ``RX_TAG_MISS``       RO    entries read with a wrong tag
0x2012 + 64g   ``RX_ALIGN_ERRORS``   RO    frame word or marker errors after alignment
0x2013 + 64g   ``RX_RELOCKS``        RO    times the group went live
0x2014 + 64g   ``RX_REALIGN``        WO    drop the group and align again
0x2015 + 64g   ``RX_SLIP``           RO    buffer margin warnings
0x2080 + 16g   ``TX_TRIM0..9``       RW    [6:0] DELAYF value, lanes 0 to 7, 8 frame, 9 clock
+ lane
0x20A0         ``TX_STATUS``         RO    [0] divider phase matched, [15:8] divider restarts
0x3000         ``CAP_ARM``           WO    flush the capture FIFO and arm
0x3001         ``CAP_TRIGGER``       WO    software trigger
0x3002         ``CAP_STATUS``        RO    [0] armed, [1] running, [2] done, [3] overflow,
                                           [4] aborted, [5] offload running, [6] SDRAM ready
0x3003         ``CAP_COUNT``         RW    [3:0] streams, 1 to 12
0x3004         ``CAP_LENGTH``        RW    samples per stream
0x3005         ``CAP_START_INDEX``   RO    ``t0`` of the last capture
0x3006         ``CAP_WORDS``         RO    words accepted for the last capture (after an
                                           abort the last few may not reach the rank)
0x3007         ``CAP_TRIG_IGNORED``  RO    trigger edges ignored
0x3010 + i     ``CAP_SEL0..11``      RW    [4:0] stream number
0x3020         ``OFF_START``         RW    first word address
0x3021         ``OFF_LENGTH``        RW    words to send
0xF000         ``BRIDGE_STATUS``     RO    [0] core in reset, [1] SDRAM in reset
0xF001         ``BRIDGE_ERRORS``     RO    unknown command bytes
0xF002         ``BRIDGE_TIMEOUTS``   RO    commands abandoned by the time-out
0xF003         ``BRIDGE_TIMEOUT``    RW    time-out in bus cycles, 1024 up (lower
                                           values ``REFUSED``), 6,000,000 after a
                                           bridge reset
0xF004         ``BRIDGE_WRITE``      RW    [0] full-rate write, 0 after a bridge reset.
                                           A value with any other bit set is
                                           ``REFUSED``. Release 2.2 and later
                                           (``BAD_ADDRESS`` on release 2.1)
=============  ====================  ====  =======================================================

Where requests meet
-------------------

=========================================  =================================================
Case                                       Outcome
=========================================  =================================================
Shadow write or ``LIST_START`` while       ``REFUSED``, nothing written
a swap is pending
``LIST_ARM`` while pending                 ``REFUSED``, the pending arm stands
``LIST_ARM`` with ``CONFLICT`` set         ``REFUSED``
``LIST_ARM`` with more than ``TAP_LIMIT``  ``REFUSED``, the shadow bank stays open
valid shadow entries
Arm reaches the core less than 64 cycles   the swap goes to the following frame sync
before a frame sync
``CAP_ARM`` during an offload, or while    ``REFUSED``
a capture is armed or running
Offload while a capture is armed or        ``0x83 REFUSED``, no data bytes
running
Trigger pin edge during an offload or      ignored, counted in ``CAP_TRIG_IGNORED``
with no capture armed
Register access while the core is in       ``IN_RESET``, returned by the bridge without
reset                                      waiting for the core
Register access that meets the start of a  can complete with ``IN_RESET`` after the core
core reset                                 performed it, so the host reads back any
                                           register whose value matters
Register access before ``BRIDGE_STATUS``   ``IN_RESET``. A core reset has ended for the
bit 0 reads 0 after a core reset           host once that bit reads 0
Register access while the USB clock stops  can be answered ``IN_RESET`` and still be
for the whole of a core reset              performed by the core after that answer
USB clock lost during an access            the bridge reset follows at least 48 core cycles
                                           after the last edge and holds until the clock
                                           is back, so the access completes in the core
                                           and its answer is dropped
Command waiting in the chip when a bridge  read in the first bridge cycle after the reset
reset ends                                 ends and served normally
Host resumes reading before the time-out   the answer continues unchanged
Host resumes reading after the time-out    the answer ends where it stopped, with no
                                           ``0x84``; the host recovers as below
Time-out and a byte of the answer in the   the byte wins and the count starts again, so
same cycle                                 an answer counted in ``BRIDGE_TIMEOUTS`` was
                                           always cut
Offload sent right after an abandoned one  served normally; the offload side leaves its
                                           reset at least two cycles before it sees the
                                           command
``CAP_ARM`` during an SDRAM reset          accepted, and ``armed`` is reported once the
                                           SDRAM domain has left reset and the flush is
                                           done
Offload while the SDRAM domain is in       ``0x83 IN_RESET``
reset
SDRAM reset during an offload              remaining bytes are sent as zeros, then
                                           ``0x84 ABORTED``
SDRAM reset during a capture               the capture ends ``aborted``. The rank holds
                                           the words that were written and, after them,
                                           the earlier image, except the one word whose
                                           write was in flight when the SDRAM clock lost
                                           lock, which may hold any value
First access after a core reset ends       served normally, the bridge waits for the
                                           core's ready flag before sending a request
Two writes to one register                 applied in command order, because commands
                                           are handled one at a time
``BRIDGE_WRITE`` write that changes the    its reply is sent in the old mode, and the
write mode                                 next answer in the new one
=========================================  =================================================

Bring-up registers
------------------

The bring-up registers let the board team measure each LVDS link and the
SDRAM read window on the bench, with the released bitstream, and set the
trims, the reach and the DQ clock phase from what it finds. Every board figure
of the interface budgets is assumed (``io.rst``, Link timing budget, and
``capture.rst``, Budget), so these settings must come from the board. The
image that has them reads ``VERSION`` = 0x00020200 or above. Releases 2.0 and 2.1 do
not have them, and every address of this section answers ``BAD_ADDRESS``
there.

``VERSION`` holds the major release in bits 31 to 16 and the minor release in
bits 15 to 8, with bits 7 to 0 zero. Releases 2.0 and 2.1 both read
0x00020000, so no bitstream has read 0x00020100. Release 2.2 reads
0x00020200, release 2.3 0x00020300, release 2.4 0x00020400, release 2.5
0x00020500 and this image 0x00020600, one value for each routed netlist.

All registers of this section are in the core domain. The bench procedure is
in ``bringup.rst``.

Receive eye readback
~~~~~~~~~~~~~~~~~~~~

Each receive group reports the last sweep of its frame lane and the delay that
each data lane was then given (``io.rst``, Receive group, steps 2 and 3). The
core keeps a copy of these fields and loads it once per sweep, after the lanes
are loaded, so every read returns the fields of one sweep.

====================  ======================  ====  =====  ================================================
Address               Name                    Acc   Reset  Fields
====================  ======================  ====  =====  ================================================
0x2008 + 64g + lane   ``RX_LANE_DELAY0..7``   RO    0      [6:0] DELAYF setting of data lane ``lane``,
                                                           the centre plus ``RX_TRIM`` clamped to 0 and
                                                           127, [8] clamped, [31] current
0x2016 + 64g          ``RX_EDGE_REACH``       RW    38     [6:0] steps from a lone edge to the centre
0x2017 + 64g          ``RX_EYE``              RO    0      [6:0] first open step, [14:8] last open step,
                                                           [22:16] centre, [25:24] edges seen,
                                                           [29:26] sweeps since the group reset,
                                                           [31] current
====================  ======================  ====  =====  ================================================

* The open steps are the first and last settings of the longest stable run of
  the sweep. Two edges are seen when the run touches neither end of the
  sweep, and the centre is the floor of their mid-point. One edge is seen when
  the run touches setting 0 or 127. The edge found is then the first setting
  of a run that ends at 127, or the setting after the last of a run that
  starts at 0, and the centre is ``RX_EDGE_REACH`` steps in from it, clamped
  to 0 and 127. No edge is seen when all 128 settings are stable, and the
  centre is 64.
* Current is 1 when the fields come from a sweep after the latest group reset.
  It clears at every group reset (clock loss, frame error, ``RX_REALIGN``,
  core reset), and the fields keep the last sweep until the next one replaces
  them, so the eye of a group that has just failed can still be read.
* The sweep count rises by one at each sweep that reaches the lane loading and
  saturates at 15. It clears at every group reset. A count above 1 on an
  aligned group means that a word or marker search gave up and the group swept
  again without a reset.
* ``RX_EDGE_REACH`` takes 0 to 127, and a larger value is ``REFUSED``. It has
  no reset, like ``RX_TRIM``. It holds 38 after configuration and keeps its
  value through every reset. It reaches the group through the trim snapshot,
  so a write takes effect at the next alignment that follows a group reset.
  ``RX_REALIGN`` then aligns the group again with the value written.

===========================================  ==================================================
Group state                                  ``RX_EYE`` and ``RX_LANE_DELAY``
===========================================  ==================================================
held (clock absent, restart sequence) or     current 0, sweep count 0, fields of the last sweep
aligning before its first sweep is done
aligning after a sweep                       current 1, fields of the latest sweep
aligned and live                             current 1, fields of the sweep it runs on
core reset                                   ``IN_RESET`` from the bridge
after a core reset, before the first sweep   every field 0
===========================================  ==================================================

Link test pattern
~~~~~~~~~~~~~~~~~

``TX_PATTERN`` makes a transmit group send a pseudo-random pattern on all
eight data lanes in place of the inverse DFT output. The clock and frame lanes
are unchanged, with normal words and markers on the timeline, so a receive
group at the far end of a cable aligns and goes live as it does on data. Each
receive group has one checker in the core domain, with a lock flag and a bit
error counter, on the data lane that ``RX_PRBS_LANE`` selects. A cable from a
transmit group to a receive group therefore tests the eight data pairs one
after the other, each with its own receive and transmit settings.

The checkers do not take the port stream. Our own outputs carry the marker
``LATENCY`` samples after the chassis sample, so over a cable the entries
reach the elastic buffer about 24 samples after the core reads them, every
read misses its tag and the port stream reads zeros (counted in
``RX_TAG_MISS`` and ``RX_SLIP``). The checkers read the buffer in a slot of
their own, at the entry behind the last index written, so they see every word
the group writes whatever the delay from the chassis to the far end.

The pattern is PRBS-15, x^15 + x^14 + 1, not inverted:

* The bits of data lane ``k`` in one marker period are ``s[0]`` to
  ``s[6143]``. ``s[0]`` to ``s[14]`` are the seed of lane ``k``, and
  ``s[n] = s[n-14] xor s[n-15]`` for ``n`` of 15 and above.
* The word with marker-relative index ``j`` (0 to 255) holds ``s[24j]`` to
  ``s[24j+23]``, with ``s[24j]`` in bit 23. Words are sent MSB first, so the
  pin carries ``s[0]``, ``s[1]`` and so on from the first bit of the word
  that the frame lane marks with ``FRAME_MARKER``.
* The seed of lane ``k`` is the 15 bits at bit ``4096k`` of the sequence that
  starts with 15 ones. Lane ``k`` of both groups has the same seed, so a cable
  from either transmit group to either receive group matches lane by lane.

The table gives each seed with ``s[0]`` in bit 14 and the first two words. It
is printed by ``python -m korat_model.patterns link``, and
``tests/model/test_patterns.py`` fails if it differs from this one.

====  ======  ==========  ============  ============
Lane  Phase   Seed        Word 0        Word 1
====  ======  ==========  ============  ============
0     0       ``0x7FFF``  ``0xFFFE00``  ``0x040018``
1     4096    ``0x00F2``  ``0x01E404``  ``0x5819D0``
2     8192    ``0x7F0E``  ``0xFE1C04``  ``0x4819B0``
3     12288   ``0x7CC6``  ``0xF98C15``  ``0x287EF1``
4     16384   ``0x00FE``  ``0x01FC04``  ``0x081830``
5     20480   ``0x73E6``  ``0xE7CC50``  ``0xA9E3F4``
6     24576   ``0x701E``  ``0xE03C40``  ``0x898335``
7     28672   ``0x3F86``  ``0x7F0D02``  ``0x2E0CE4``
====  ======  ==========  ============  ============

We chose PRBS-15 for these reasons:

* Its period of 32,767 bits is longer than the 6,144 bits of a marker period,
  so a lane never repeats within one, and seeds 4,096 bits apart give the
  eight lanes different words at every index.
* The checker takes its reference from the marker and not from the received
  bits. A self-synchronising checker would lock onto a swapped pair or onto a
  data lane one bit off the frame lane, because every lane carries a phase of
  the same sequence. Against the marker, another lane's bits or a lane up to
  three bits late differ from the reference in at least 2,968 of the 6,144
  bits of a period (model at 8630857, a late lane carrying the last bits of
  the previous period first), far above the lock loss threshold.
* PRBS-7 repeats 48 times in a marker period and has no run longer than 7
  bits, while port data has long runs (a port of zeros). PRBS-23 and PRBS-31
  cost wider generators and checkers, and a restart every 6,144 bits uses only
  a small part of their sequences.

The checker of each receive group works as follows:

* It compares the selected lane's word of every entry that a live group
  writes into its buffer with that lane's pattern word of the entry's tag
  (the marker-relative index) and counts the bits that differ. Each entry is checked once, and none after the group's
  write index stops.
* It counts every bit error of every checked word, locked or not, because the
  reference does not depend on the received bits. A lane that carries port
  data counts about 12 errors per word.
* A lane locks at the end of a received marker period (indices 0 to 255) in
  which all 256 words were checked without an error. It loses lock at the end
  of a period with more than 768 errors (one bit in eight), and at once when
  the group stops being live. Between 1 and 768 errors the lock flag keeps its
  state.
* The head register holds the word received at index 0 in the last period
  that was checked. Compared with the Word 0 column it names the transmit lane
  at the far end of the pair, and a head that is one of those words shifted by
  a bit shows a lane off by that bit.
* ``RX_PRBS_CLEAR`` zeroes the error count, the word count, the head and the
  lost-lock flag of the group. Counting restarts with the next word of index
  0, and after a core reset the checker waits for that word in the same way.
  Counting reads 1 from that word on. With ``RX_PRBS_PERIODS`` = N above 0
  the checker counts for N periods of 256 samples of the core from that word
  (of the timeline, or of the local six-cycle count while it is stopped) and
  then stops and sets done, so that the counts of each lane in turn cover the
  same length. With N = 0 it counts until the next clear. The counts and the
  head stop with the window, while the lock and lost-lock flags go on.
* A write of ``RX_PRBS_LANE`` selects the lane and acts as ``RX_PRBS_CLEAR``,
  and it also clears the lock flag, so that no figure of the lane before
  carries over. The new lane locks after its first whole period without an
  error, as after a core reset.

=====================  =======================  ====  =====  ==============================================
Address                Name                     Acc   Reset  Fields
=====================  =======================  ====  =====  ==============================================
0x20A1                 ``TX_PATTERN``           RW    0      [0] group A sends the pattern, [1] group B,
                                                             [9:8] pattern in force (read only)
0x20A2                 ``TX_PATTERN_ERROR``     WO           [7:0] group A lanes, [15:8] group B lanes,
                                                             invert bit 0 of the next pattern word with an
                                                             index other than 0 on each lane that is set
0x2018 + 64g           ``RX_PRBS_CLEAR``        WO           clear the group's checker
0x2019 + 64g           ``RX_PRBS_STATUS``       RO    0      [0] locked, [8] lost lock since the clear,
                                                             [16] counting, [17] done
0x201A + 64g           ``RX_PRBS_WORDS``        RO    0      words checked since the clear
0x201B + 64g           ``RX_PRBS_PERIODS``      RW    0      [15:0] marker periods to count, 0 for no limit
0x201C + 64g           ``RX_PRBS_LANE``         RW    0      [2:0] data lane checked, a write clears the
                                                             checker and its lock
0x2020 + 64g           ``RX_PRBS_ERRORS``       RO    0      bit errors of the selected lane since the
                                                             clear
0x2028 + 64g           ``RX_PRBS_HEAD``         RO    0      [23:0] word of the selected lane at index 0 of
                                                             the last checked period, [31] valid
=====================  =======================  ====  =====  ==============================================

* A ``TX_PATTERN`` write takes effect at the next word of index 0 of the
  transmit timeline (``(p - LATENCY) mod M = 0``), both on and off, so a
  marker period is never split between data and pattern. While the timeline
  is stopped the data lanes send zeros whatever ``TX_PATTERN`` holds, because
  there is no marker, and bits 9 and 8 read 0.
* The pattern replaces the words at the transmit buffer read only. The output
  stream and captures of streams 16 to 31 are unchanged.
* A core reset clears ``TX_PATTERN``, so that the outputs always return to
  data after a PLL unlock or a board reset. ``RX_PRBS_PERIODS`` has no reset
  and keeps its value, and a core reset sets ``RX_PRBS_LANE`` to 0.
* ``RX_PRBS_STATUS`` bits other than 0, 8, 16 and 17 read 0, and so do bits
  31 to 3 of ``RX_PRBS_LANE``. A write of ``RX_PRBS_LANE`` with any of bits
  31 to 3 set is ``REFUSED`` and changes nothing. Addresses 0x2021 to 0x2027
  and 0x2029 to 0x202F of a group, which held the other lanes' counts and
  heads in release 2.2, are no longer registers (``BAD_ADDRESS``).
* The error and word counters are 32 bits and saturate at 0xFFFFFFFF. At one
  error in two bits a lane saturates after about 23 s, and the word count
  after about 280 s.

================================  ============================  ======================  ==================
Event                             Error and word counts         Lock                    Lost-lock flag
================================  ============================  ======================  ==================
group clock lost in mid-test      kept, no more words checked   clear when the live     set if the lane
                                                                flag clears             was locked
clock back, group live again      counting goes on from index   set after the first     kept
                                  0 of the new alignment        whole period without
                                                                an error
frame error or ``RX_REALIGN``     as for a lost clock           as for a lost clock     as for a lost clock
``RX_PRBS_CLEAR``                 0, counting from the next     kept                    0
                                  word of index 0
``RX_PRBS_LANE`` written          0, counting from the next     0, set after the first  0
                                  word of index 0 of the new    whole period of the
                                  lane                          new lane without an
                                                                error
core reset                        0, lane 0                     0                       0
================================  ============================  ======================  ==================

A stopped group's write index stops with its clock, so no entry from before
the loss is checked after it, even before the loss is declared (``io.rst``,
Loss and return bounds).

SDRAM read window
~~~~~~~~~~~~~~~~~

The DQ clock (CLKOS of the SDRAM PLL) clocks both the DQ input registers and
the write data registers, at a fixed 45 degrees in release 2.1 (``capture.rst``,
Budget). In release 2.2 its phase is set from ``SDRAM_DQ_PHASE`` through
the dynamic phase adjustment of the EHXPLLL, and the DQ inputs get no delay of
their own. We chose the phase over a DELAYF on each DQ input because:

* A DELAYF only adds delay to the read data, which moves the sample towards
  the setup edge of the window. At the phase of release 2.1 a delay sweep
  would find the setup edge alone, about 27 steps in (0.584 ns of margin plus
  0.1 ns of jitter), and never the hold edge. Seeing the hold edge would need a
  later DQ clock, which takes 0.235 ns off the write setup (0.439 ns) at each
  step.
* The input, output and tristate registers of one pin share their clock
  (``control.rst``, USB FIFO bus budget), so read capture cannot have a clock
  of its own inside the I/O cell.
* The phase covers the whole SDRAM period in 32 steps of 0.235 ns, and the
  latency wraps between steps 19 and 20, where no board within the ranges of
  the budget has a read window (``capture.rst``, Latency wrap). A read sweep
  in the order below therefore holds both edges of such a board's read
  window. A board outside those ranges can still have a window cut at the
  wrap. The window of the budget is about 1.8 ns wide (2.385 ns of valid data less
  0.575 ns of register setup and hold), seven or eight steps, and the centre is
  found to within half a step (0.117 ns).
* A read-only sweep over words written at a fixed phase keeps the write timing
  out of the read window, and a write sweep read back at a good phase gives the
  write window in the same steps. Each step moves the two windows in opposite
  directions, so the phase is chosen from both. A write window is about 21
  steps wide on one board, so a board with an early device clock and late
  write data can have its write hold edge before the first step of the
  sweep.
* The 64 DQ pins keep their I/O cells, with no DELAYF on top-bank LVCMOS33
  inputs, which this flow has not yet placed (only the fixed DELAYG of the USB
  inputs).

The step is one eighth of a VCO cycle (1.878 ns at 532.48 MHz), the FPHASE
step. The ports follow the dynamic phase adjustment of the ECP5 sysCLOCK
PLL/DCS/DCC usage guide (dynamic phase adjustment, with ``DPHASE_SOURCE``
enabled): PHASESEL selects CLKOS, each PHASESTEP pulse moves it by one step in
the direction of PHASEDIR, and PHASELOADREG returns it to its static CPHASE
and FPHASE. The loop is closed on CLKOP (``INT_OP``), so stepping CLKOS does
not move the loop. This is our reading only. The pulse widths, the step
direction and whether CLKOS glitches during a step have not been checked, so
the core steps the phase only while the DQ bus is idle. The EHXPLLL model in
``sim/ecp5`` moves CLKOS by one FPHASE step per PHASESTEP pulse, which moves
the DQ launch at the pins by 0.235 ns. The DELAYF behaviour is that of the ECP5
and ECP5-5G High-Speed I/O Interface technical note, as in the primitive models
(``io.rst``).

==========  ====================  ====  =====  ====================================================
Address     Name                  Acc   Reset  Fields
==========  ====================  ====  =====  ====================================================
0x3030      ``SDRAM_DQ_PHASE``    RW    4      [4:0] DQ clock step after the zero phase of CLKOP,
                                               0 to 31, 0.235 ns each, [12:8] step in force (read
                                               only), [16] moving (read only)
==========  ====================  ====  =====  ====================================================

* Step 4 (0.939 ns) is the fixed phase of release 2.1. A write of 32 or more
  is ``REFUSED``. The register has no reset and keeps its value through every
  reset.
* Steps 0 to 19 put the DQ clock ``s`` x 0.235 ns after the zero phase of
  CLKOP. Steps 20 to 31 count as negative, ``s - 32`` (-12 to -1): they put
  CLKOS at the same place in the period, but every read word is taken and
  every write word launched one SDRAM cycle earlier. The phase in steps thus
  runs from -12 (step 20) to 19 (step 19) without a jump.
* A sweep goes in the order 20, 21, ..., 31, 0, 1, ..., 19. A pass at step 20
  or step 19, the two ends of the sweep, marks a window that runs past the
  sweep and not an edge.
* A write moves CLKOS the shorter way round, one step every 16 core cycles,
  so a move of at most 16 steps takes 2.8 us. The shorter way is taken on the
  32 steps of the PLL and is unchanged by the wrap, so a move from 31 to 0
  is one step, and so is a move from 19 to 20. Moving reads 1 until the step in
  force equals the setting.
* After an SDRAM reset the core returns CLKOS to step 4 with PHASELOADREG and
  steps it to the setting, and ``CAP_STATUS`` bit 6 (SDRAM ready) rises only
  after that. A core reset or a bridge reset leaves the phase in force.
* For every step, read data reaches the SDRAM domain with the same latency and
  write data leaves with its WRITE, at the pins ``s`` or ``s - 32`` steps
  after it, so a sweep shows the board's window and not a transfer inside
  ``cap_pins``.

The memory test writes a pattern over a range of the rank and reads it back in
the SDRAM domain. It counts the failing words of each device and marks each
DQ bit that failed at least once. The pattern is
PRBS-31, x^31 + x^28 + 1, not inverted:

* ``s[0]`` to ``s[30]`` are bits 0 to 30 of ``MEM_SEED``, and
  ``s[n] = s[n-28] xor s[n-31]`` for ``n`` of 31 and above.
* Word ``MEM_BASE + i`` holds ``s[64i]`` to ``s[64i+63]``, with ``s[64i]`` in
  bit 0. Device ``d`` holds bits ``16d`` to ``16d+15`` (``sd_dq``).

The first words for the reset seed, printed by ``python -m korat_model.patterns
memory`` and checked by the same test:

=======  ==============================
Address  Word (``MEM_SEED`` 0x7FFFFFFF)
=======  ==============================
0        ``0x380000007FFFFFFF``
1        ``0x0E3800001F800000``
2        ``0x0380380007FF8000``
3        ``0x80E38E3801F81F80``
=======  ==============================

The pattern shows these faults:

* Address faults. The rank holds 2^23 words of 64 bits, 2^29 bits, less than
  the period of 2^31 - 1, so every word of a range differs from every other.
  A stuck, open or shorted address or bank line makes two addresses share a
  word, and the read of one returns the word of the other. This is what
  address-in-data gives, without its constant high address bits over a short
  range. The pair shows only if both addresses lie in the range, so the first
  test on a board covers the whole rank. The failing line is found by
  comparing the first failing word with the pattern words of that address with
  one address bit flipped.
* DQ faults. Every DQ bit is 0 in about half the words and 1 in the rest, and
  any two bits differ in about half, so a stuck or open bit and a short
  between two bits show on the bits concerned.
* Swaps of two DQ lines or two address lines on the board cannot be seen by a
  test that writes and reads over the same pins, and they do no harm, because
  every word comes back over the same wires. A swap that touches A10 or a mode
  register bit (A0 to A6, A9) changes the precharge, burst or latency and
  shows as errors on every bit.
* Stale words. A write path that fails leaves the words of an earlier test in
  place, which a read with the same seed passes, so every write pass uses a new
  ``MEM_SEED``.

``MEM_PASSES`` chooses a write pass and then a read pass over the range, a
write pass alone or a read pass alone. A read pass alone checks against the
sequence from ``MEM_SEED`` at ``MEM_BASE``, so it checks the words of an
earlier write pass with the same base and seed. Writes go one per cycle and
reads one every other cycle, so the whole rank takes about 63 ms to write and
126 ms to read, 0.2 s in all (2^23 words at 133.12 MHz, less row changes and
refresh). Refresh runs as usual. The test overwrites its range, so a capture
image there is lost.

==============  ==========================  ====  ==========  ==============================================
Address         Name                        Acc   Reset       Fields
==============  ==========================  ====  ==========  ==============================================
0x3040          ``MEM_START``               WO                start the memory test
0x3041          ``MEM_STATUS``              RO    0           [0] running, [1] done, [2] aborted
0x3042          ``MEM_PASSES``              RW    0           [1:0] 0 write and read, 1 write only,
                                                              2 read only
0x3043          ``MEM_BASE``                RW    0           [22:0] first word address
0x3044          ``MEM_LENGTH``              RW    0x00800000  words, 1 to 2^23
0x3045          ``MEM_SEED``                RW    0x7FFFFFFF  [30:0] first 31 bits of the pattern, not 0
0x3046          ``MEM_WORDS``               RO    0           words checked
0x3047          ``MEM_FIRST_ADDRESS``       RO    0           [22:0] address of the first failing word,
                                                              [31] valid
0x3048          ``MEM_FIRST_LOW``           RO    0           bits 31 to 0 of that word as read
0x3049          ``MEM_FIRST_HIGH``          RO    0           bits 63 to 32 of that word as read
0x3050 + d      ``MEM_DEVICE_ERRORS0..3``   RO    0           words in which device ``d`` had a wrong bit
0x3060 + d      ``MEM_FAIL_BITS0..3``       RO    0           [15:0] DQ bits of device ``d`` (bit ``i`` is
                                                              ``sd_dq[16d+i]``) that were wrong in at least
                                                              one word checked
==============  ==========================  ====  ==========  ==============================================

* ``MEM_START`` clears the results and the status and sets running. Running
  clears and done sets when the last pass ends, and aborted sets instead if an
  SDRAM reset stops the test.
* Every result register reads 0 while the test runs, and from the end of a
  test until the next ``MEM_START`` it reads that test's result. The counts
  live in the SDRAM domain, and the core reads them only while they are
  static.
* ``MEM_WORDS`` and ``MEM_DEVICE_ERRORS`` count at most the 2^23 words of
  one pass, so they never saturate. A bit of ``MEM_FAIL_BITS`` sets at the
  first wrong value on its DQ line and stays set until the next ``MEM_START``,
  which is all a sweep needs to tell a clean line from a failing one at each
  step. Bits 31 to 16 read 0. Addresses 0x3064 to 0x307F, which held the
  per-bit counts of release 2.2, are no longer registers (``BAD_ADDRESS``).
  A write pass alone leaves every result at 0.
* ``MEM_PASSES``, ``MEM_BASE``, ``MEM_LENGTH`` and ``MEM_SEED`` have no reset
  and keep their values through every reset. A write while the test runs, a
  ``MEM_PASSES`` of 3, a ``MEM_BASE`` of 2^23 or more, a ``MEM_LENGTH`` of 0
  or above 2^23 and a ``MEM_SEED`` of 0 or of 2^31 or more are ``REFUSED``,
  and so is ``MEM_START`` when ``MEM_BASE + MEM_LENGTH`` is above 2^23.
* ``MEM_STATUS`` and the results clear with a core reset, and the results
  with an SDRAM reset. After a core reset ``MEM_STATUS`` reads clear,
  ``aborted`` included, also when the SDRAM domain was reset with the core (a
  loss of the chassis reference resets both).

Where bring-up requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================================  =================================================
Case                                       Outcome
=========================================  =================================================
``CAP_ARM`` while a memory test runs       ``REFUSED``, nothing changed
Offload while a memory test runs           ``0x83 REFUSED``, no data bytes
``MEM_START`` while a capture is           ``REFUSED``
flushing, armed or running, or an
offload runs
``MEM_START`` while a memory test runs     ``REFUSED``, the running test goes on
``MEM_START`` and an offload request       the memory test starts and the offload is
reach the core in the same cycle           answered ``REFUSED``
``CAP_ARM``, offload or ``MEM_START``      ``REFUSED`` (``0x83 REFUSED`` for the offload)
while ``SDRAM_DQ_PHASE`` reads moving
``SDRAM_DQ_PHASE`` written while a         ``REFUSED``, the phase stays
capture is flushing, armed or running,
an offload runs or a memory test runs
``SDRAM_DQ_PHASE`` written while moving    accepted, the move goes on to the new setting
``MEM_START`` during an SDRAM reset        accepted, running at once. The test begins once
                                           the SDRAM domain has left reset, the phase is in
                                           force and the initialisation is done
SDRAM reset during a memory test           the test stops and ends ``aborted``, the results
                                           read 0. The range holds the words written so
                                           far and the earlier contents after them, except
                                           the one word in flight
Core reset during a memory test            the test stops at the next word. After the
                                           reset ``MEM_STATUS`` and the results read 0, and
                                           the range is written in part
``TX_PATTERN`` written while a list swap   accepted. The swap takes place at its frame sync
is pending                                 as usual and ``SWAP_FRAME`` gives it. The pins
                                           carry the pattern from the next word of index 0,
                                           and the output stream and its captures carry the
                                           swap
``LIST_ARM`` while a group sends the       accepted as usual
pattern
``TX_PATTERN_ERROR`` for a lane whose      ``OK``, no effect
group sends data, or with the timeline
stopped
``RX_REALIGN`` while the group's clock is  ``OK``. The sequencer goes back to ``HOLD`` and
lost                                       waits for the clock as it did, so the return
                                           bound still holds from the clock's return.
                                           ``RX_EYE`` stays not current and
                                           ``RX_RELOCKS`` does not count
``RX_REALIGN`` while the group aligns      the alignment starts again from ``HOLD`` with
                                           ``RX_EDGE_REACH`` and ``RX_TRIM`` as they are
``RX_EDGE_REACH`` or ``RX_TRIM`` written   kept, and used from the next group reset
while the group is aligned or aligning
``RX_PRBS_CLEAR`` while counting           counts zeroed, counting starts again at the next
                                           word of index 0
Any register of this section on release    ``BAD_ADDRESS``
2.1
Any register of this section during a      ``IN_RESET``
core reset
=========================================  =================================================

Bridge recovery
---------------

The bridge comes back to a known state by itself after a USB clock loss, a PLL
unlock, a board reset or a host that stopped in the middle of a command. Two
events bring it there:

* a bridge reset, while the USB clock is absent or the USB PLL out of lock,
  and during the board reset
* a time-out, when a command being read or answered makes no progress for
  ``BRIDGE_TIMEOUT`` bus cycles (100 ms after a bridge reset). Progress is a
  byte read, a byte taken by the chip, an offload word or the offload answer.
  A register access waiting in the crossing does not count, because it always
  ends within the decoder's unit limit.

==============================  ==================================  ==================================
Item                            After a bridge reset                After a time-out
==============================  ==================================  ==================================
command being read              dropped                             dropped
reply or offload data not yet   dropped                             dropped; an offload still waiting
sent                                                                for its answer sends ``0x83 0x05``
bridge queue and output         empty, ``usb_wr_n``, ``usb_rd_n``   empty, the same
register                        and ``usb_oe_n`` high, ``usb_d``
                                released
register access in flight       finished by the core once, answer   not reached, see above
                                dropped
offload side and offload FIFO   reset; the FIFO is flushed as a     reset for three cycles, the same
                                unit and the SDRAM side stops       way
                                reading the rank
``CAP_STATUS`` offload running  clears                              clears
``BRIDGE_ERRORS``,              cleared                             ``BRIDGE_TIMEOUTS`` counts one
``BRIDGE_TIMEOUTS``
``BRIDGE_TIMEOUT``              6,000,000 (100 ms)                  kept
``BRIDGE_WRITE``                0, every other cycle                kept
core registers and captures     kept                                kept
chip FIFOs                      whatever the chip holds             whatever the chip holds
==============================  ==================================  ==================================

The host cannot tell from the bus where an abandoned answer stopped, and bytes
of a partial command or of an old answer can still sit in the chip. A host
that lost track of its answers (its own time-out, a reopened device, a clock
loss reported by the driver) therefore:

1. sends nothing and reads and discards until nothing has arrived for longer
   than ``BRIDGE_TIMEOUT``, so that the bridge has either finished or
   abandoned the command
2. purges both FIFOs of the chip
3. carries on with its next command, which is served normally.

A host that only pauses reads the rest of the answer unchanged as long as it
comes back within ``BRIDGE_TIMEOUT``. ``BRIDGE_TIMEOUTS`` tells whether an
answer was abandoned. A register access whose answer was lost was performed at
most once, so the host reads back any register whose value matters.
