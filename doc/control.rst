Control path
============

The host reaches the core through four blocks. ``usb_bridge`` runs on the
60 MHz clock of the USB FIFO chip, reads commands, answers the bridge-local
registers itself and streams offload data. ``reg_xing`` carries one register
access at a time into the core domain. ``core_regs`` decodes the access onto
the unit slices and holds the timeline registers. ``timeline`` counts slots,
samples and frames from the chassis frame-sync pulse. Host commands, status
codes and the register map are in the interface document. The register bus and
the timeline signals are in the units document.

Bridge
------

The bridge handles one command at a time and reads nothing more from the chip
until the reply has left. It runs on ``bridge_clk``, the CLKOS output of the
USB PLL, and every bus signal except the drive enable of ``usb_d`` passes
through a register in its I/O cell (the budget below). The inputs
``usb_d``, ``usb_rxf_n`` and ``usb_txe_n`` are taken at the pin on every edge,
so the logic sees each flag and byte one cycle after the edge that carried it.

* Reading starts when the registered ``usb_rxf_n`` is low. ``usb_oe_n`` goes
  low, and one cycle later ``usb_rd_n`` goes low for a single cycle. The edge
  after that strobe shows in the input registers whether the chip gave a byte,
  so a command byte costs two bus cycles, as before. Each strobe takes at most
  one byte and the parser decides after every byte whether the command is
  complete, so it never reads into the next command.
* After the last byte ``usb_oe_n`` goes high. The next cycle is the turn-around
  cycle, with ``usb_d`` released on both sides, and only then is ``usb_d_oe``
  raised.
* Reply bytes pass through a four-byte queue to the output register of
  ``usb_d``. The edge after a strobe cycle shows in ``txe_in`` whether the chip
  took the byte, as the FT232H datasheet (section 4.4.2, FT245 Synchronous
  FIFO Write Operation) asks: the external system checks ``TXE#`` and its own
  ``WR#``. Bit 0 of ``BRIDGE_WRITE`` selects one of two write modes.
* In the every-other-cycle mode (0, after every bridge reset) a byte is
  offered with one cycle of ``usb_wr_n`` low, and the next strobe waits for
  its outcome. A byte the chip refused is offered again. At most every other
  cycle carries a byte, 30 MB/s, and the mode needs no figure from the chip.
  This is the write of release 2.1.
* In the full-rate mode (1) the bridge strobes on every cycle whose registered
  ``usb_txe_n`` is low and replays refused bytes, under the rule below. While
  TXE# is low the bus carries 60 MB/s.
* The mode in force follows ``BRIDGE_WRITE`` only in ``S_IDLE``, where the
  queue is empty and no strobe is in flight. The reply to the write that
  changes the mode therefore leaves in the old mode, and the next answer in
  the new one.
* ``usb_d_oe`` drops when every byte of the answer is confirmed and no strobe
  is in flight, and ``usb_oe_n`` can go low again no earlier than the cycle
  after.
* ``usb_rd_n``, ``usb_wr_n`` and ``usb_oe_n`` are copies of internal registers
  loaded with the same next value, because a register in an I/O cell cannot
  drive the fabric. They power up high like the preset I/O registers.

The bridge keeps the whole page from 0xF000 to 0xFFFF for itself, so these
addresses are answered in the bridge domain whatever state the core is in.

=============  ==========================  ==========================================
Address        Read                        Write
=============  ==========================  ==========================================
0xF000         ``BRIDGE_STATUS``, OK       ``BAD_ADDRESS``
0xF001         ``BRIDGE_ERRORS``, OK       ``BAD_ADDRESS``
0xF002         ``BRIDGE_TIMEOUTS``, OK     ``BAD_ADDRESS``
0xF003         ``BRIDGE_TIMEOUT``, OK      OK from 1024 up, ``REFUSED`` below
0xF004         ``BRIDGE_WRITE``, OK        OK for 0 and 1, ``REFUSED`` for any other
                                           value
0xF005 up      ``BAD_ADDRESS``             ``BAD_ADDRESS``
=============  ==========================  ==========================================

``BRIDGE_ERRORS`` counts every byte answered with ``0xFF 0x04``,
``BRIDGE_TIMEOUTS`` every command abandoned by the time-out. Both are cleared
only by a bridge reset. ``BRIDGE_TIMEOUT`` is the time-out in bus cycles,
6,000,000 (100 ms) after a bridge reset. ``BRIDGE_WRITE`` holds the write mode
in bit 0 and reads back as written. It is 0 after every bridge reset and a
core reset leaves it alone. A refused write changes nothing. Read data is sent
as zero whenever the status is not OK.

``BRIDGE_WRITE`` and ``0xF004`` are new in the image with ``VERSION`` 0x00020200, and release 2.1
answers ``BAD_ADDRESS`` there. Full rate is not the default because the
minimum TXE# high time that it relies on is not in the chip's documents. The
host selects it once the chip on the board is known to meet that figure.

Time-out
~~~~~~~~

A down-counter runs while the bridge reads a command or answers one (states
``S_READ``, ``S_OFFER``, ``S_REPLY``, ``S_STREAM`` and ``S_DRAIN``). It is
reloaded from ``BRIDGE_TIMEOUT`` by every byte read, every byte the chip
takes, every offload word taken and the offload answer, and whenever the
bridge is idle, executing a command or waiting for the register crossing. A
byte that moves in the last cycle restarts the count. A strobe on the bus is
judged one cycle later, so the count does not expire while ``usb_wr_n`` is
low, and an answer is therefore either sent whole or cut. The register
crossing (``S_XING``) is left out, because every access ends there with its
answer or with ``IN_RESET``. ``core_regs`` answers every request, with
``BAD_ADDRESS`` at worst once the unit limit has passed (core register decoder
below), and a core reset ends the access through ``core_ready`` (register
crossing below). When the counter reaches zero the command is abandoned:

* in ``S_READ`` the partial command is dropped, ``usb_oe_n`` goes high and no
  reply is sent
* in ``S_OFFER`` the offload side is reset and ``0x83 0x05`` (``ABORTED``) is
  queued, with no data
* in any later state the queue is emptied, ``usb_wr_n`` and the drive of
  ``usb_d`` are released, and nothing more of the answer is sent. An offload
  still open has its offload side reset.

``BRIDGE_TIMEOUTS`` counts one for each. The offload side is reset by holding
``off_rst_n`` low for three cycles, the same reset the capture unit sees from a
bridge reset, so its offload FIFO is flushed as a unit and the SDRAM side stops
reading the rank. The rule the host follows is in the interface document.

The unit test ``tests/unit/usb_timeout`` brings the count to zero in a strobe
cycle in both write modes, with the byte taken and refused (testbench
document, USB time-out in a strobe cycle).

Full-rate write rule
~~~~~~~~~~~~~~~~~~~~

The bridge follows this rule when ``BRIDGE_WRITE`` bit 0 is set. The rule was
model-checked ahead of the RTL in ``model/protocols/usb_replay.m`` (protocol
models document, USB write replay).

We read the FT232H datasheet (section 4.4.2, FT245 Synchronous FIFO Write
Operation) as follows. The chip samples WR# and ``usb_d`` at every rising
edge of CLKOUT and stores the byte exactly when WR# is low at an edge at which
its own TXE# is low. A strobe at an edge with TXE# high is ignored, and the
byte is not stored. TXE# is launched on the rising edge like the chip's other
outputs, so the value that judges a strobe is the one the chip drove in the
same cycle as the strobe.

Cycle ``c`` is the bus cycle that begins with edge ``c``. TXE# reaches the
logic through ``L`` registers (``L`` = 1 for the I/O-cell register alone, 2
with a retiming flop), so the registered TXE# in cycle ``c + L`` shows TXE# of
cycle ``c``. The bridge has ``L`` = 1, with ``txe_in`` in the I/O cell and no
retiming flop. The rule is:

* At every edge, ``usb_wr_n`` goes low for the next cycle, with the byte at the
  send pointer, when the queue holds an unsent byte and the registered TXE# is
  low. Otherwise ``usb_wr_n`` is high. The bridge does not wait for the outcome
  of earlier strobes.
* The strobe of cycle ``c`` was taken if the registered TXE# in cycle ``c + L``
  is low and refused if it is high. A chain of ``L`` strobe flags beside the
  TXE# registers (``write_wait``) pairs each strobe with its outcome.
* A taken byte frees its queue entry (``queue_head`` moves on). The source's
  room is counted from the oldest unconfirmed byte (``queue_count``), never
  from the send pointer (``queue_send``).
* A refusal sets the send pointer back to the oldest unconfirmed byte, which is
  the refused one. That byte and every byte strobed after it are sent again in
  order, from the first edge at which the registered TXE# shows low again. The
  later strobes are refused as well, and their refusals, which arrive during
  the hold, set the pointer to the same byte again and change nothing. A
  refusal of a replayed byte restarts the replay from that byte in the same
  way.
* ``S_DRAIN`` releases ``usb_d`` only once every byte is confirmed and no strobe
  is in flight. The time-out abandon and the bridge reset empty the queue and
  set the send pointer to its tail, and bytes in flight are then lost with the
  rest of the cut answer. The model covers neither.

At most ``L + 1`` bytes are unconfirmed at any edge, so the four-entry queue
holds them with room for the source at ``L`` = 1 and at ``L`` = 2. While TXE#
is low the bus carries one byte per cycle, 60 MB/s. Each time TXE# falls,
``L + 1`` low cycles pass before the first strobe, because the bridge waits
until the registered TXE# shows low.

The rule needs one figure from the chip. Once TXE# rises it must stay high for
at least ``L + 1`` cycles, two cycles (33.3 ns) at ``L`` = 1
(**assumed figure**). The budget's figures from Table 4.1 include no minimum
high time for TXE#. Without it no rule can strobe on two consecutive cycles,
because both strobes are unresolved when the second is launched, and the chip
may refuse the first and take the second. Until the figure is confirmed for
the chip on the board, the bridge starts in the every-other-cycle mode, which
needs no such figure. A testbench chip model must keep every ``usb_txe_n``
stall at least two cycles long while the full-rate mode is in force. The
cases of ``tests/cases/usb_replay_cases.yaml`` are the bus sequences a bridge
testbench must run against the RTL in that mode.

The unit test ``tests/unit/usb`` runs the bridge alone in Icarus against a
chip model of its own. TXE# stalls start at random, last one to five cycles in
the every-other-cycle mode and two to five at full rate, and offload words
arrive with random gaps. The bench checks that the host reads every byte once
and in order, that no full-rate strobe follows a high registered TXE#, that
no two strobes are adjacent in mode 0 and that a stall-free answer at full
rate has adjacent strobes, and that ``usb_d`` is driven at every strobe and
released only when the answer is confirmed. In the every-other-cycle phase the
bridge of release 2.1 (taken from 0082af9 by ``git show``) runs beside it on
the same inputs, and every output must match on every edge (``usb_d`` only at
a strobe). The bench also runs the mode change, the ``BRIDGE_WRITE`` rules, a
core reset, a time-out at full rate and a bridge reset in mid-stream. Each of
the ten bridge faults planted by ``run.sh`` is caught with its own message,
and so are one-cycle TXE# pulses at full rate, which break the assumed figure.

On 5f99143 the four seeds pass with 49,759 to 54,389 checks each, 459 to 565
single refusals, 419 to 538 refused runs and 3,485 to 4,323 edges compared
with release 2.1. The bridge of 32a0a7b alone, out of context
(``flow/ooc_bridge.sh``), reaches 145.7, 127.1 and 138.4 MHz on seeds 1 to 3
against 80 MHz. On seed 2 the longest path runs through the reply queue push,
not through the replay logic.

Offload interface
-----------------

The offload side of the capture unit meets the bridge in the bridge domain.

====================  =====  ====  ========================================================
Signal                Dir    Bits  Meaning
====================  =====  ====  ========================================================
``off_go``            out    1     one-cycle pulse when the host sends 0x03
``off_answer_valid``  in     1     one-cycle answer to ``off_go``
``off_answer``        in     3     0 OK, 2 ``IN_RESET``, 3 ``REFUSED``
``off_word``          in     64    head of the offload FIFO, first-word fall-through
``off_word_valid``    in     1     ``off_word`` holds a word
``off_word_take``     out    1     pops the head in this cycle
``off_end``           in     1     one-cycle pulse after the last word of the offload
``off_end_status``    in     3     0 OK or 5 ``ABORTED``, valid with ``off_end``
``off_rst_n``         out    1     reset of the offload side: the bridge reset, one cycle
                                   later at its end, and three cycles on an abandon
====================  =====  ====  ========================================================

The bridge sends ``0x83`` and the answer. After an OK it sends every word it
takes, least significant byte first, and once ``off_end`` has been seen and the
FIFO shows no word it sends ``0x84`` and the end status. The capture unit must
therefore raise ``off_end`` no earlier than the cycle in which its last word is
visible at ``off_word_valid``. The bridge does not know ``OFF_LENGTH``, so after
an SDRAM reset the capture unit supplies the zero words itself before it ends
with ``ABORTED``. The earliest ``off_go`` after an abandon comes two cycles
after ``off_rst_n`` has risen, because the one-byte command takes four cycles
to read and one to execute, and the capture unit holds a command that meets
the end of its own reset until its handshake is ready.

Register crossing
-----------------

An access crosses on three levels, each moved through a two-flop synchroniser.

===============  ==========  ==============  ===========================================
Level            Driven in   Receiver reset  Meaning
===============  ==========  ==============  ===========================================
``req_level``    bridge      1 (core)        an access is requested
``ack_level``    core        1 (bridge)      the access is done, answer fields are stable
``ready_level``  core        0 (bridge)      the core side is clean since its last reset
===============  ==========  ==============  ===========================================

A normal access is a four-phase handshake. The bridge loads the request fields
and raises the request. The core sees it, takes the fields, issues ``m_req``
and waits for ``m_ack``, which ``core_regs`` always gives. It stores the
answer and raises the acknowledge. The bridge takes the answer and drops the
request, and the core drops the acknowledge. The bridge raises a new request
only while it sees the acknowledge low and the ready level high. A read of a
``core_regs`` register took 12 bridge cycles from the end of the command to
the first reply byte on the bus at c1fbdca, and the registered request of the
decoder adds one core cycle to that. A unit adds its own time. A bridge-local
read takes 4.

* The core issues an access only in its idle state with ``ready_level`` high,
  the synchronised request high and the acknowledge low. Since the acknowledge
  stays high until the core has seen the request drop, one request level gives
  at most one access.
* The request and answer fields carry no reset. They change only at the start
  of an access and on its completion, so a reset on the other side never
  changes them while they are being taken.

An access while the bridge sees the core in reset completes at once with
``IN_RESET``. The core reset clears ``ready_sync`` directly, and
``core_ready`` follows it on the next bridge edge. While the USB clock runs, a
request raised on the old level is withdrawn with ``IN_RESET`` before the core
leaves reset (Where requests meet, in the interface, gives the case of a USB
clock stopped across the reset).

The core reset clears the two synchronisers (``core_run_sync`` and
``ready_sync``) at any point of a bridge cycle. Each of them therefore feeds
exactly one register on ``bridge_clk`` that only the bridge reset clears
(``core_running`` and ``core_ready``), and every decision of the bridge side
reads those registers. All flops that one decision loads (``bridge_state``,
``req_level``, ``done``, ``done_status`` and ``done_rdata``) then see the same
view of the core reset on every edge, and no access can end in ``U_IDLE``
without its ``done`` pulse or leave the request high. ``BRIDGE_STATUS`` bit 0
comes from ``core_running`` too. The bridge sees a core reset within two
bridge cycles of its assertion. Its view ends three bridge cycles after the
core's own, and an access that starts inside that window still reports
``IN_RESET``.

Reset on either side
~~~~~~~~~~~~~~~~~~~~

Core reset during an access:

* The core clears ``ready_level`` and ``ack_level`` and its synchroniser of the
  request comes out of reset high. ``ready_level`` rises again only after the
  synchroniser has shown the request low, so a request from before the reset is
  never served after it. Without the high reset value, the two cycles of a low
  synchroniser after the reset would set ``ready_level`` and repeat the access.
* The bridge waiting for the answer sees the ready level fall. It completes
  the access with ``IN_RESET`` and drops the request, and the core then sets
  ``ready_level``. The first access after the reset is served normally.
* If the acknowledge is seen in the same cycle as the ready level falls, the
  acknowledge wins and the real status is reported. An access reported as
  ``IN_RESET`` was performed at most once, and its effect may have been cleared
  by the reset.
* If the bridge is frozen with its request high (USB clock gone) the core
  stays not ready until the bridge reset drops the request.

Bridge reset during an access:

* The request drops at once. A core that has not yet seen it performs nothing.
  A core that has seen it completes the access exactly once, raises the
  acknowledge, sees the request low and returns to idle. The answer is lost
  and the host finds out by a time-out of its own.
* The bridge's synchroniser of the acknowledge comes out of reset high, so no
  new request rises before the core has closed the old one.
* The request fields are stable for the few core cycles in which a core can
  still see the old request. A new access needs the two-cycle reset release
  and at least six bus cycles of command, so the fields cannot change in that
  time.

Partial commands are lost with a bridge reset, and the host recovers as the
interface document describes.

Core register decoder
---------------------

``core_regs`` takes each request into flops together with its unit decode, by
the ranges of the units document. In the next cycle it answers its own
registers and unmapped addresses, or raises the ``req`` of one unit. The slice
fields ``slice_we``, ``slice_addr`` and ``slice_wdata`` hold from the request
until the next one.

Every unit has a ``reg_slice`` of its own between the decoder and its register
port. The slice registers the request towards the unit in
``REG_REQUEST_STAGES`` stages and the answer back in ``REG_ANSWER_STAGES``
stages (one each), so the placer can put each unit's request flops beside the
unit instead of beside the decoder. A field stage loads only with its valid
bit. The four slices therefore differ in their enables, and synthesis cannot
merge them back into one set of flops. The decoder registers the answer of the
addressed slice once more before it raises ``m_ack``.

A unit whose ``ack`` comes ``L`` cycles after the ``req`` at its own port is
answered ``L + 6`` cycles after ``m_req``, and an own register 2 cycles after
it. Each unit also registers the request before decoding it. The answer
times at the unit ports below were measured at 2a6d4f0 in ``register_readback``,
``ci_lists`` and ``trigger_offload``, which gave round trips of up to 17
cycles for a commit and 10 for a read. Since ace9c5e ``rx_side`` reads each
group's word into a register of its own before it answers, one cycle later
than before, and the capture unit takes its read word in two halves and
answers a cycle later too (both from the RTL, not measured). Since 845b7e9 a
tap entry read answers a cycle later, because the valid flag of the entry is
gathered from the stream maps (``taps.rst``, Valid flags in the stream maps).
Its round trip is therefore 11 cycles (``L + 6``), not 10, as the ``list``
unit suite measures ``L`` = 5 at the unit port.

==================================  ========
Access                              ``L``
==================================  ========
``tx_side``                         2
``rx_side``, capture                3
tap list control, entry words 0-4   3
tap entry read                      5
tap entry commit (word 5)           11
==================================  ========

* A unit must acknowledge no later than ``REG_UNIT_LIMIT`` (16) cycles after
  the ``req`` at its own port, which leaves the slowest access 5 cycles of
  margin. The decoder counts from the cycle in which it raises ``req`` and
  waits 16 cycles, plus one for each request and answer stage of the slice and
  one for its own answer register, 19 in all. Without an acknowledge by then,
  ``core_regs`` answers ``BAD_ADDRESS`` and counts the event in ``timeouts``.
  A late acknowledge is ignored while the decoder is idle, but one that falls
  into the next access to the same unit would be taken as its answer, so no
  unit may answer late.
* A write to ``TIMELINE_STATUS`` clears ``FS_ERROR`` when bit 1 is set. Every
  other own register is read-only, and a write answers ``BAD_ADDRESS``.
* ``PARAMS`` comes from the ``LANES``, ``TAP_LIMIT`` and ``BEAM_TAP_LIMIT``
  parameters.

The register bus unit test (``tests/unit/regs``) runs ``core_regs`` with the
four slices against stub units whose answer delay is set per access. It checks
own and unmapped accesses, the fields and the single ``req`` that each unit
sees, the answer of each unit, and an acknowledge after exactly 16 cycles (OK)
and after 17 (``BAD_ADDRESS`` and one more in ``timeouts``). Run with every
stub one cycle later than it assumes, it reports the four last-cycle cases as
failed, which ``run.sh`` requires.

Resets
------

The bridge reset is asserted asynchronously and released through two flops on
``bridge_clk``. It is asserted by the board reset, while the USB clock is
absent and while the USB PLL is out of lock. Without its reference the PLL
runs on at a frequency of its own, so the clock monitor watches the
``usb_clk`` pin itself. ``clock_monitor`` judges the clock in the core domain.
Its verdict is ignored for 256 core cycles after every core reset, because the
monitor starts from "absent" and would otherwise reset the bridge on every
core reset. A clock that is absent through a core reset leaves the bridge
frozen rather than in reset, which is harmless because the release needs the
clock anyway.

==============  ==================================================================
Reset           Effect in the control path
==============  ==================================================================
core            timeline stops and ``FS_ERROR`` and the frame count clear, the
                decoder drops any access, the crossing's core side returns to
                not ready. The bridge runs on and answers ``IN_RESET``.
bridge          parser and queue idle, ``BRIDGE_ERRORS`` and ``BRIDGE_TIMEOUTS``
                clear, ``BRIDGE_TIMEOUT`` returns to 100 ms, ``BRIDGE_WRITE``
                returns to the every-other-cycle mode, the request drops,
                the offload side is reset. The core finishes an access it had
                started.
SDRAM           seen only in ``BRIDGE_STATUS`` and through the capture unit.
==============  ==================================================================

Timeline
--------

``frame_sync`` is sampled by one flop on the core clock with no synchroniser,
because a synchroniser could resolve either of two cycles and move the whole
timeline after a reset. The cycle in which that flop is first high after a low
cycle is the sync cycle. Both edge flops reset high, so a pulse already under
way when the core reset ends is not taken.

* The first sync cycle after a core reset anchors the timeline. Four cycles
  later (``FS_OFFSET``) the timeline runs with slot 0, index 0 and frame
  count 0, and ``tl_frame_start`` is high.
* From then on the slot counter runs freely, and the index steps at every
  slot 0.
* A later pulse is accepted when its sync cycle falls four cycles before a
  slot 0 whose index is a multiple of ``M`` (256). The frame count then steps
  and ``tl_frame_start`` is high at that slot 0. Since ``F`` is a multiple of
  ``M``, the core needs no knowledge of ``F``.
* Any other pulse sets ``FS_ERROR`` and is otherwise ignored. ``FS_ERROR`` is
  sticky and clears on a write of 1, and a new error in the same cycle wins. A
  missing pulse is not detected.

The check runs one cycle before slot 0, so the frame start and the counters
change together.

Frame-sync interface budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core clock is locked to the reference at three cycles per reference period,
and the transmit divider is restarted after each core reset until its phase
matches the reference-aligned PLL output. Every core edge therefore has a fixed
place against the reference edge. The capture is deterministic if the
frame-sync transition, seen at the sampling flop, always falls between the same
two core edges with setup and hold met. Times are relative to the core edge
that lines up with the reference edge at the pin.

============================================================  ========  ========
Term                                                          Min (ns)  Max (ns)
============================================================  ========  ========
frame sync at the pin after the reference at the pin          -1.5      1.5
(chassis launch skew and board, **assumed figure**)
pin to the sampling flop, without added delay                 0.5       2.0
(range of the crossing check, seed 61 routes 0.645 ns)
core clock at the flop after the reference at the pin         -0.5      1.5
(PLL, divider and clock tree, **assumed figure**)
arrival at the flop after core edge 0, without added delay    -2.5      4.0
============================================================  ========  ========

The capture window runs from hold plus jitter after one core edge to setup plus
jitter before the next. With 0.3 ns setup, 0.3 ns hold and 0.2 ns jitter on
each side (**assumed figures**) it is 0.5 ns to 10.35 ns of the 10.85 ns
period, 9.85 ns wide. The arrival spread is 6.5 ns, which leaves 3.35 ns of
margin in total.

Without added delay the arrival window straddles core edge 0, so the sync cycle
could move by one after a reset. A delay ``d`` in front of the capture moves the
arrival to ``d - 2.5`` to ``d + 4.0`` ns, and any ``d`` from 3.0 ns to 6.35 ns
meets the window. We take the pin on the falling edge of the core clock, which
is the same as ``d`` = 5.425 ns and leaves 2.4 ns and 0.9 ns of margin, and
re-register it on the next rising edge. The pin-to-flop range is the one the
crossing check holds every routed run to (``make crossings``). The routed
figure starts at the output of the I/O cell, because nextpnr 0.11 models
neither the input buffer nor the clock network, so the input buffer is not
covered yet. Once the board figures are known the budget is recomputed.

USB FIFO bus budget
~~~~~~~~~~~~~~~~~~~

The chip drives ``usb_clk`` and launches RXF#, TXE# and read data on its rising
edge, and it takes RD#, WR#, OE# and write data at the next rising edge. Every
bus signal meets an I/O-cell register at the pin: the inputs through a fixed
delay in ``SCLK_ZEROHOLD`` mode (``DELAYG``), the strobes and the write data
from output registers. The registers run on ``bridge_clk`` from the USB PLL,
whose phase moves their edge ahead of where the pin clock would put it. Only
the drive enable of ``usb_d`` stays in the fabric. Times are relative to the
rising edge of CLKOUT at the chip's pin.

The chip figures are from the FT232H datasheet (Single Channel Hi-Speed USB to
Multipurpose UART/FIFO IC, version 2.1), section 4.4, Table 4.1. The FPGA
figures are the pin-to-pin ones of the ECP5 and ECP5-5G Family Data Sheet,
section External Switching Characteristics, General I/O Pin Parameters using
the primary clock without PLL, speed grade 8. They include the input buffer,
the route from the clock pin and the primary clock network, and they are
referred to the clock at the FPGA's clock pin.

======================================================================  ========  ========
Term                                                                    Min (ns)  Max (ns)
======================================================================  ========  ========
CLKOUT period (t1)                                                      16.667    16.667
CLKOUT period jitter (**assumed figure**)                                         0.3
RXF#, TXE# and read data valid after CLKOUT (t4, t5, t11)               0         9.0
RD#, OE#, WR# and write data setup at the chip (t7, t9, t12, t14)       7.5
RD#, OE#, WR# and write data hold at the chip (t8, t10, t13, t15)       0
board flight of ``usb_clk`` or a bus line (**assumed figure**)          0.2       0.6
input register with data input delay, setup (tSU_DEL)                   1.2
input register with data input delay, hold (tH_DEL)                     0
output register, clock pin to output pin (tCO)                                    5.4
output register, clock pin to output pin, least (**assumed figure**,    4.0
the data sheet gives no minimum)
primary network from the clock pin's DCC to the PLL reference           1.0       2.5
(**assumed figure**, nextpnr counts it as zero)
PLL static phase offset (**assumed figure**)                            -0.2      0.2
CLKOS phase after CLKI, CPHASE 16 and FPHASE 4 at VCO 600 MHz           12.500    12.500
move of the register clock against the pin clock, less one period       -3.37     -1.47
======================================================================  ========  ========

The move is the network delay up to the PLL's reference input, plus the static
phase offset and the CLKOS phase, less one 16.667 ns period. The loop closes
inside the PLL (``INT_OP``) and the PLL output reaches the registers over the
same primary network as the pin clock would, so that part cancels.

======================================================  ==============================================  ===========
Check                                                   Worst case                                      Margin (ns)
======================================================  ==============================================  ===========
input setup at the I/O register                         16.567 - 3.37 - 1.2 - 9.6                       2.40
input hold at the I/O register                          0.2 - (0.6 - 1.47) - 0                          1.07
output setup at the chip                                8.867 - (0.6 - 1.47 + 5.4 + 0.6)                3.73
output hold at the chip                                 (0.2 - 3.37 + 4.0 + 0.2) - 0                    1.03
======================================================  ==============================================  ===========

Here 16.567 ns is the next clock edge at the FPGA's pin (period less jitter
plus the shortest flight) and 9.6 ns the latest input at the pin (t4 plus the
longest flight). Without the delay the input register needs 2.7 ns of hold
after the clock pin (tH in the same table), which the chip's 0 ns minimum
cannot give with any move that output setup allows. Without the PLL, with the
delay alone, input hold is 0.2 - 0.6 = -0.4 ns, which only a board that routes
``usb_clk`` shorter than every bus line could rescue. The fabric design before
the I/O registers had -2.59 ns of input hold and -0.06 ns of output setup.

The drive enable of ``usb_d`` comes from a fabric flip-flop. It rises in the
turn-around cycle after OE# has gone high and falls one cycle after the last
write strobe, before OE# can go low again, so each direction change has a full
period. Taking the chip's release after OE# as no longer than t6 (9 ns,
**assumed figure**) and the enable no faster than the output registers, the
two sides are apart by at least 6 ns. A testbench check fails any write strobe
while the chip drives the bus and any read or write without the idle cycle.

What nextpnr-ecp5 0.11 does here was found on ``flow/usb_probe/run.sh``, the
USB pins, the PLL and the bridge placed and routed alone at their pins (seed 1,
commit 10d3509):

* A flip-flop goes into the I/O cell only when it carries ``syn_useioff`` and
  connects straight to the pad. All 13 bus pins packed: ``usb_d`` with input
  register, output register and delay, RXF# and TXE# with input register and
  delay, RD#, WR# and OE# with an output register. The input, output and
  tristate registers of one pin share their clock, clock enable and set/reset,
  so the ``usb_d`` registers carry no reset. An output register must drive the
  pad alone, so the strobes are copies of internal registers, and OE# is
  loaded from a decoded next value because a held value would feed its own
  output back. A tristate register written as a ``z`` assignment did not pack,
  because an inverter sits between the flip-flop and the pad's T input.
* ``DELAYG`` with ``SCLK_ZEROHOLD`` is accepted and written with ``DEL_VALUE``
  0. Whether that gives the data sheet's zero-hold delay, as Lattice's own
  tools would, cannot be read from the flow, so tSU_DEL and tH_DEL rest on it.
* ``PCLKT1_0`` is no PLL input. Because the clock monitor also uses the pin,
  nextpnr puts it on a primary clock (DCC) and the upper-left PLL takes its
  reference from that network through its REFCLK input. ``FEEDBK_PATH`` CLKOP
  is routed from the PLL's own CLKOP output over a local fabric hop, not
  through the clock network, so in this flow no feedback mode cancels the
  insertion delay, and the phase setting does it instead.
* The timing report treats every global clock net as zero delay, takes each
  PLL output as a new clock with no relation to CLKI, and times no path from
  or to a pad, since it takes no input or output delay. None of the terms
  above appears in it, so the budget is checked by hand.

The phase is the one term set from assumed figures. Once the board and a
measured insertion are known, the budget is recomputed and CPHASE and FPHASE
are moved in 1.667 ns and 0.208 ns steps.

Cases to cover
--------------

The crossing and the timeline have corner cases that a top-level run reaches
only by chance. A testbench of the control path should include:

* every command, unknown bytes, both bridge-local registers read and written,
  the page above them, and ``BRIDGE_STATUS`` during core and SDRAM resets
* a core reset at every cycle of an access, and a core reset released at every
  cycle around the start of an access, with every write value unique so that a
  phantom or repeated write is seen at the unit
* a bridge reset at every cycle of a command, then a check that the core side
  is idle and the next command is served
* USB clock loss during an access, and USB clock loss followed by a core reset
* a time-out in every state that counts, and a time-out register written below
  its minimum
* a unit that acknowledges after exactly 16 cycles (OK) and after 17 (time-out),
  which the register bus unit test (``tests/unit/regs``) runs for every slice
* offloads of zero and several words with ``usb_txe_n`` stalls, with OK and
  ``ABORTED`` ends, and a ``REFUSED`` answer
* for the full-rate bridge, the cases of ``tests/cases/usb_replay_cases.yaml``
* frame-sync pulses one cycle late, one sample early and half a marker period
  off, an error and a clear in one cycle, and a pulse already high when the
  core reset ends
