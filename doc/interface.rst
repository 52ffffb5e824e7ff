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
  ``usb_wr_n`` low transfers the byte. A byte the chip did not take is offered
  again two cycles later, so the bus carries at most one byte every other
  cycle (30 MB/s).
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

=========  ========================  ====================================================
Command    Host sends                Bridge returns
=========  ========================  ====================================================
write      ``0x01 a0 a1 d0 d1 d2 d3``  ``0x81 status``
read       ``0x02 a0 a1``            ``0x82 status d0 d1 d2 d3`` (data zero on error)
offload    ``0x03``                  ``0x83 status``, then if status is OK
                                     ``8 * OFF_LENGTH`` data bytes and ``0x84 status``.
                                     ``0x83 0x05`` if the answer timed out
other      any other byte            ``0xFF 0x04``, and the byte is dropped
=========  ========================  ====================================================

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
``0xF003``, which the bridge answers itself. WO registers
act on any written value. RO registers refuse writes with ``BAD_ADDRESS``.

The tap entries cover the ``LANES * 12`` positions, 0x1000 to 0x135D. Words 6
and 7 of an entry and every address from the end of the last entry up to
0x1FFF answer ``BAD_ADDRESS``. On release 1.1 the entries end at 0x12FD, so a
list that uses a position above 95 is refused word by word there.

=============  ===================  ====  =======================================================
Address        Name                 Acc   Fields
=============  ===================  ====  =======================================================
0x0000         ``ID``               RO    0x4B4D4345
0x0001         ``VERSION``          RO    0x00020000 (0x00010000 up to release 1.1)
0x0002         ``PARAMS``           RO    [7:0] lanes, [15:8] tap limit, [23:16] beam tap limit,
                                          0x000C6809 (0x000C6008 up to release 1.1)
0x0004         ``TIMELINE_STATUS``  RW    [0] running, [1] ``FS_ERROR`` (write 1 to clear)
0x0005         ``FRAME_COUNT``      RO    frame syncs since the timeline started
0x0006         ``SAMPLE_INDEX``     RO    low 32 bits of the current index ``n``
0x0010         ``LIST_START``       WO    invalidate the shadow bank, clear ``CONFLICT``
0x0011         ``LIST_ARM``         WO    arm the shadow bank for the next frame sync
0x0012         ``LIST_STATUS``      RO    [0] pending (armed, or draining after a swap),
                                          [1] ``CONFLICT``, [2] active bank,
                                          [15:8] valid shadow entries
0x0013         ``SWAP_FRAME``       RO    frame count of the last swap
0x0014         ``SWAP_COUNT``       RO    swaps since configuration
0x1000 + 8i    ``TAP_W0`` of i      RW    position ``i``, 0 to 107: [3:0] source,
                                          [7:4] destination, [18:8] delay, [31] valid
0x1001 + 8i    ``TAP_W1``           RW    [17:0] start gain I
0x1002 + 8i    ``TAP_W2``           RW    [17:0] start gain Q
0x1003 + 8i    ``TAP_W3``           RW    [23:0] step I
0x1004 + 8i    ``TAP_W4``           RW    [23:0] step Q
0x1005 + 8i    ``TAP_W5``           RW    [17:0] ramp, commits words 0 to 5
0x2000 + 64g   ``RX_TRIM0..7``      RW    [7:0] signed delay offset of data lane from frame lane
+ lane
0x2010 + 64g   ``RX_STATUS``        RO    [0] clock present, [1] aligned, [2] live,
                                          [14:8] frame lane delay, [17:16] bit slip, [22:20] word select
0x2011 + 64g   ``RX_TAG_MISS``      RO    entries read with a wrong tag
0x2012 + 64g   ``RX_ALIGN_ERRORS``  RO    frame word or marker errors after alignment
0x2013 + 64g   ``RX_RELOCKS``       RO    times the group went live
0x2014 + 64g   ``RX_REALIGN``       WO    drop the group and align again
0x2015 + 64g   ``RX_SLIP``          RO    buffer margin warnings
0x2080 + 16g   ``TX_TRIM0..9``      RW    [6:0] DELAYF value, lanes 0 to 7, 8 frame, 9 clock
+ lane
0x20A0         ``TX_STATUS``        RO    [0] divider phase matched, [15:8] divider restarts
0x3000         ``CAP_ARM``          WO    flush the capture FIFO and arm
0x3001         ``CAP_TRIGGER``      WO    software trigger
0x3002         ``CAP_STATUS``       RO    [0] armed, [1] running, [2] done, [3] overflow,
                                          [4] aborted, [5] offload running, [6] SDRAM ready
0x3003         ``CAP_COUNT``        RW    [3:0] streams, 1 to 12
0x3004         ``CAP_LENGTH``       RW    samples per stream
0x3005         ``CAP_START_INDEX``  RO    ``t0`` of the last capture
0x3006         ``CAP_WORDS``        RO    words accepted for the last capture (after an
                                          abort the last few may not reach the rank)
0x3007         ``CAP_TRIG_IGNORED`` RO    trigger edges ignored
0x3010 + i     ``CAP_SEL0..11``     RW    [4:0] stream number
0x3020         ``OFF_START``        RW    first word address
0x3021         ``OFF_LENGTH``       RW    words to send
0xF000         ``BRIDGE_STATUS``    RO    [0] core in reset, [1] SDRAM in reset
0xF001         ``BRIDGE_ERRORS``    RO    unknown command bytes
0xF002         ``BRIDGE_TIMEOUTS``  RO    commands abandoned by the time-out
0xF003         ``BRIDGE_TIMEOUT``   RW    time-out in bus cycles, 1024 up (lower
                                          values ``REFUSED``), 6,000,000 after a
                                          bridge reset
=============  ===================  ====  =======================================================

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
