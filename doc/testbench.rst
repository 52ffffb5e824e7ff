Top-level testbench
===================

The testbench ``korat_tb`` drives every pin of ``korat_top`` from board models
and checks the outputs sample for sample against the bit-exact model. A run
takes one scenario: the model turns its YAML file into the port streams, the
three expected files and the host script (see "Model, scenarios and test files"
in the files document), and the testbench plays them through the design.

Models
------

======================  ==================================================================
Model                   What it does
======================  ==================================================================
chassis                 30.72 MHz ``ref_clk``, ``frame_sync`` high for one reference
                        period at every chassis index ``n = k * F``, 2 ns after the
                        reference edge, the board reset ``rst_n``, the core reset
                        of a scenario and SDRAM PLL unlocks
``converter_board``     one per input group. Serial words at 368.64 Mb/s, MSB first,
                        with the forwarded DDR clock edge aligned and the frame lane
                        carrying the normal word and the marker on ``n mod 256 = 0``
``output_receiver``     one per output group. Takes each bit half a bit after its
                        clock edge, finds the word boundary on the frame lane, labels
                        words by the marker and checks them
cable                   a transmit group's ten pairs wired to one receive group in
                        place of its board, with a delay, a clock that can be held and
                        bits that can be inverted
``usb_fifo_host``       the 245 synchronous FIFO chip at 60 MHz and the host that runs
                        ``host.txt``, which also drives ``trig_in``
``sdram_device``        four x16 SDR SDRAMs of 4 banks, 4096 rows and 512 columns, CAS
                        latency 3, device ``i`` on ``sd_dq[16i+15:16i]``, behind the
                        board delays
======================  ==================================================================

Chassis index 0 falls at the end of a pre-roll (3,000 samples in every
scenario). Before it the boards send zeros with valid frame words, so both
groups align and the host loads the first list before the timeline starts.
The core must anchor its timeline on the pulse at index 0.

Converter boards
~~~~~~~~~~~~~~~~

Sample ``n`` of ``ports.hex`` leaves the board at the chassis time of index
``n`` plus the board delay plus the wander. The wander is a slow triangle from
zero to the peak-to-peak figure, so the largest timing offset is the delay plus
the wander, as in the derivation of ``E`` in the specification. Samples outside
``ports.hex`` are sent as zeros. Each lane can carry its own skew, which the
model applies as a transport delay, and every lane gets the same base so that a
negative skew (an early lane) works.

=====================  ================================================================
Event                  Behaviour
=====================  ================================================================
``clock_stop``         clock and data hold from sample ``i`` for ``samples`` samples,
                       then resume with the right sample at the right time
``swallowed_edge``     the clock edge in the middle of sample ``i`` is missing, and the
                       clock runs on in the other phase
``divider_slip``       a bit is repeated at the start of sample ``i`` on every lane,
                       so all later words arrive one bit late for the rest of the run
=====================  ================================================================

A lane can also be narrowed (``narrow_ps``). For the first ``w`` ps of every
bit it carries a random bit from a generator of the board's own, and the true
bit for the rest. The band follows the lane's skew. A receiver setting whose
sample falls in the band sees random words and is unstable, so the frame lane
sweep finds an eye ``w`` shorter, and with enough clock skew both of its
edges. With a clock skew ``c`` against a lane of skew 0, setting ``s`` samples
that lane ``c - 25 s`` ps after a bit edge (modulo a bit, 2,712.67 ps) and
takes a random bit when that phase is below ``w``. A change of the whole part
of ``(c - 25 s)`` in bits moves the word boundary by a bit and starts a new run.
The scenarios give skews and widths that keep every phase clear of the band
edges, because the flop models have no setup or hold window and a tie would be
decided by the simulator's event order.

Cable
~~~~~

With the ``cable`` key the pins of one receive group come from a transmit
group instead of its converter board. Each of the ten pairs is delayed by
``delay_ps`` plus the receiving group's ``skew_ps`` of that lane, with every
edge kept. The transmit group's clock lane is edge aligned with its data, so
the link scenarios make the cable's clock pair 510 ps longer. The receiver
then sees one edge at setting 21 (``510 - 25 s`` crosses zero between 20 and
21), settings 21 to 127 are stable and the centre is ``21 + RX_EDGE_REACH``.

Our outputs carry the marker ``LATENCY`` samples after the chassis sample, so
the port stream of the group on the cable misses every tag and reads zeros
(Interface, Link test pattern). The testbench therefore compares every output
with the model file in which that group is zero, and builds the restart file
after a core reset with that group not live. The group sees its first marker
when the timeline starts at index 0, so its first live index must follow
within 1 ms of index 0.

Two host lines act on the cable. ``CABLE_STOP`` holds its clock low, at a low
level so that the far end sees no runt pulse, and lets it go at a low level
after the hold. The stop is judged like a board clock stop: the group must
drop within 2 us of the last edge and be live again within 1 ms of the first
edge after the hold. ``FLIP`` inverts one lane at the far end from one clock
edge to the next. The bits are one UI apart at a fixed phase, so each flip
inverts exactly one bit at the receiver's sample point whatever its setting.

Core reset
~~~~~~~~~~

A scenario can reset the core once in mid-run, at chassis index ``R``. With
``pll`` the rising reference edge of index ``R`` comes 500 ps late. Both PLL
models see a period error, drop ``LOCK`` and lock again 16 reference edges
later. That resets the core and the SDRAM domain. With ``core_pll`` only the
core PLL sees the late edge, so the core domain is reset alone. With ``pin`` the
board reset is held low from index ``R`` for ``hold_us`` (1 us unless given),
which also resets the bridge. With ``ref_stop`` the chassis reference stays low
from the rising edge of index ``R`` for ``hold_us`` (2 us unless given) and starts
again on its grid. Both PLL clocks stop, and the PLL models keep ``LOCK`` until
the first edge back, where they see a period error and reset the core and the
SDRAM domain.

A PLL sees a late edge through its own copy of the reference, which the
testbench forces onto its ``CLKI``. The same mechanism resets the SDRAM domain
alone. On the host's ``SDRAM_UNLOCK``, every other rising edge of the SDRAM PLL's
reference comes 500 ps late for 10 us. The PLL stays out of lock for about
11.6 us, and its output has short periods from the first edges on.

The timeline must restart at the first frame sync after the reset, at index
``A``. The runner refuses a reset that starts less than 256 samples before that
sync, so the reset always ends well before it. The model has no restart, so the
words from ``A`` on are compared with a second model run whose index 0 is ``A``.
It takes the ports from ``A`` on and the list in force at the reset swapped in
at index 0 (the gain ramps restart there), with history zeros before index 0.
A list swapped after ``A`` takes effect at its own swap in that run. The runner
refuses a swap between the reset and ``A``.
The groups align again after the reset, so that run needs the live flags that
the core applied after the restart. The runner therefore runs the scenario
twice. The first pass writes the applied flags and leaves the words from ``A``
on unchecked. The runner builds ``restart.hex`` from those flags, and the
second pass checks every word against it and must apply exactly the same flags.

USB FIFO and host
~~~~~~~~~~~~~~~~~

The chip takes the bridge's strobes at the rising edge of ``usb_clk`` and
changes ``usb_rxf_n``, ``usb_txe_n`` and its data 5 ns later. Both flags go
high at random in a fraction of cycles (``usb_stall``) to stall the bridge.
The chip checks that no write strobe meets a low ``usb_oe_n``, that one idle
cycle separates reads and writes in both directions, that ``usb_rd_n`` never
falls without ``usb_oe_n`` and that ``usb_siwu_n`` stays high. These checks start
when the board reset ends.

TXE# follows one of three behaviours, chosen by ``USB_CHIP``:

* ``PULSE``, the default, raises TXE# in a fraction ``usb_stall`` of cycles,
  each cycle on its own, as before. Single-cycle stalls are legal only for the
  every-other-cycle write.
* ``HOLD`` starts a stall in the same fraction of cycles and keeps it two to
  five cycles, so every stall meets the two-cycle figure that the full-rate
  write assumes (control document, Full-rate write rule).
* ``NEVER`` raises TXE# only while the host stops reading.

The chip keeps the write mode of the bridge from the answers. An ``OK`` write
to ``BRIDGE_WRITE`` sets it once its reply has been taken, because that reply
still leaves in the old mode, and a bridge reset clears it. The chip fails a
strobe that it cannot take in order:

* any strobe taken in the cycle after a refused one
* at full rate, a strobe while the registered TXE# shows high, which is the
  chip's own TXE# two cycles earlier at ``L`` = 1
* in the every-other-cycle mode, a strobe in the cycle after another

The host first polls ``BRIDGE_STATUS`` every microsecond until the core is out
of reset (500 us at most). It then runs the script. Writes and reads are sent
without waiting for the answers, up to 16 commands ahead, and every answer is
checked in order for its code, status and masked data. A command without an
answer within 200 us fails and stops the script.

=================  ==================================================================
Line               Action of the host
=================  ==================================================================
``WAIT_FRAME k``   waits for every answer, then until 1 us after chassis frame ``k``
                   began, then reads ``FRAME_COUNT`` and keeps the difference as the
                   core's frame offset
``WAIT_INDEX n``   waits for every answer, then until chassis index ``n + 1`` begins
``WAIT_LIVE``      reads both ``RX_STATUS`` registers every microsecond until both
                   groups are live, 2 ms at most
``CHECK_SWAP k``   reads ``SWAP_FRAME`` and expects ``k`` plus the frame offset
``RESET_ACCESS``   ``RESET_ACCESS aaaa dddddddd`` reads register ``aaaa`` before, during
                   and right after the scenario's core reset
``USB_STOP``       ``USB_STOP aaaa dddddddd k t`` cuts a write after ``k`` bytes by
                   holding ``usb_clk`` for ``t`` microseconds
``FIRST_ACCESS``   waits for every answer, then expects the parser to drive
                   ``usb_oe_n`` low at the first bridge edge after the next bridge
                   reset, so a command must wait in the chip when the reset ends
``RAW hh ...``     sends bytes that make no whole command and expects no answer
``PAUSE t``        waits for every answer, then ``t`` microseconds
``POLL``           ``POLL aaaa dddddddd mmmmmmmm t`` waits for every answer, then reads
                   ``aaaa`` every microsecond until its bits under the mask equal
                   ``dddddddd``, ``t`` microseconds at most
``USB_CHIP m``     waits for every answer, then gives TXE# the behaviour ``PULSE``,
                   ``NEVER`` or ``HOLD``
``RATE a n``       the offload of ``OFFLOAD a n``, which also prints and bounds its rate
``READ_STATUS``    ``READ_STATUS aaaa ss`` reads ``aaaa`` and expects status ``ss`` with
                   data zero
``PATTERN``        ``PATTERN dddddddd`` writes ``TX_PATTERN`` and records when it was
                   sent and answered, for the output receivers
``PATTERN_ERROR``  ``PATTERN_ERROR dddddddd`` reads ``TX_PATTERN`` and writes
                   ``TX_PATTERN_ERROR``. Each set lane of a group whose pattern is
                   in force must then send one word with bit 0 inverted
``REALIGN g``      writes ``RX_REALIGN`` of group ``g`` (``a`` or ``b``), judged as
                   a board event from the time it is sent
``CABLE_STOP t``   holds the cable clock for ``t`` microseconds, in the background
``FLIP l n g``     inverts ``n`` bits of cable lane ``l``, ``g`` microseconds apart
``KEEP aaaa``      reads ``aaaa`` and keeps its value
``AGAIN``          ``AGAIN aaaa same|more|less`` reads ``aaaa`` and compares it with
                   the kept value, then keeps the new one
=================  ==================================================================

``RATE`` measures a window that starts at the first strobe after the offload
answer and ends in the cycle in which the last data byte is taken. Each cycle
counts by the TXE# that the chip drove in it. The run prints one line per
offload in this form:

.. code-block:: text

   rate: line 124 mode full chip never words 900 low 7200 high 0 falls 0 per_low 1.0000 bound 1.0000 offload_us 120.633 mb_s 59.72

``per_low`` is data bytes per low cycle of TXE# in the window. ``mb_s`` is the
whole answer, ``8n + 4`` bytes, over the time from the bridge reading the
command byte to the chip taking the end status, in 10^6 bytes per second.
The bound assumes that the offload FIFO never runs dry inside the window and
follows from the write rules:

* At full rate every low cycle carries a byte except the first ``L + 1`` = 2
  low cycles after each fall of TXE# inside the window, because the first
  strobe waits until the registered TXE# shows low. A refused byte is replayed
  within the high run and costs no low cycle.
* In the every-other-cycle mode a byte, new or refused, is offered in every
  other cycle of the window, so the bytes are at least half the window,
  rounded up, less the refused strobes.

The line fails when the data bytes fall below the bound. A chip that never
refuses gives a bound of exactly 1 at full rate and 0.5 in the other mode.

The trace capture lines below take decimal numbers, except the status codes.
``OFFLOAD`` and ``SDRAM_ACCESS`` write ``OFF_START`` and ``OFF_LENGTH`` before
their offload commands, and every write of these lines must answer ``OK``.

==================================  ===========================================================
Line                                Action of the host
==================================  ===========================================================
``CAPTURE s,s,... L``               writes ``CAP_COUNT``, ``CAP_SEL0`` onwards and
                                    ``CAP_LENGTH`` = ``L``, and keeps them for the image
``WAIT_ARMED``                      polls ``CAP_STATUS`` every microsecond until armed, 500 us
                                    at most
``WAIT_RUNNING``                    polls ``CAP_STATUS`` back to back until running, then reads
                                    ``CAP_START_INDEX`` and keeps the capture
``WAIT_CAPTURE``                    polls until neither armed nor running, expects done without
                                    overflow or abort and ``CAP_WORDS`` = ``3 ceil(L n / 8)``,
                                    and keeps the capture with its ``CAP_START_INDEX``
``WAIT_CAPTURE ABORTED``            the same, but expects aborted and not done
``CHECK_START``                     reads ``CAP_START_INDEX`` and expects the kept capture's
``TRIGGER_PIN d [START|OFFLOAD]``   raises ``trig_in`` for 1 us, ``d`` microseconds after the
                                    earlier answers. ``START`` marks the edge that starts the
                                    armed capture, ``OFFLOAD`` one that must meet an offload
``SDRAM_UNLOCK d``                  unlocks the SDRAM PLL ``d`` microseconds after the earlier
                                    answers
``USB_HOLD t [CAPTURE]``            holds ``usb_clk`` for ``t`` microseconds and purges the
                                    chip. With ``CAPTURE``, ``trig_out`` must rise and fall
                                    while the clock is held
``OFFLOAD a n [ss [ee]]``           sends the offload command for ``n`` words from word ``a``
                                    and expects status ``ss`` and end status ``ee`` (both 00 by
                                    default). Words are judged by the last capture kept
``... USB k t``                     holds ``usb_clk`` for ``t`` microseconds once ``k`` data
                                    bytes have arrived, then purges the chip
``... SDRAM k``                     unlocks the SDRAM PLL once ``k`` data bytes have arrived
``... STALL k t``                   stops reading (``usb_txe_n`` high) for ``t`` microseconds
                                    once ``k`` data bytes have arrived, then reads the rest
``... GONE k t``                    stops reading once ``k`` data bytes have arrived and
                                    purges the chip ``t`` microseconds later, as a new host
                                    does, with the offload no longer expected
``OFFLOAD_MIXED a n``               offload whose words must follow the last capture up to some
                                    word and the last complete capture before it from there
``SDRAM_ACCESS a n [MIXED]``        offloads right after an SDRAM reset, described below
==================================  ===========================================================

``SDRAM_ACCESS`` reads ``BRIDGE_STATUS`` back to back until bit 1 shows the
SDRAM domain in reset. It then alternates an offload and a read of
``BRIDGE_STATUS``, where the offload may answer ``IN_RESET`` or ``OK`` with
correct words. The offload sent as soon as bit 1 reads 0 must answer ``OK``
with correct words and end status ``OK``. The line fails if the reset is not
seen within 500 us, or if no offload answers ``IN_RESET``. With ``MIXED`` the
words are judged as for ``OFFLOAD_MIXED``, except that the first word after
the last capture's words may hold any value, because its write was in flight
when the SDRAM clock lost lock (interface notes). The run names that word.

An offload answer is judged byte by byte as it arrives, so the words before a
clock hold are checked too. The time limit between two bytes of an offload is
500 us rather than 200 us, because the first word after an SDRAM reset waits
for the 200 us initialisation.

The lines below serve the SDRAM read window and the memory test. Register
values are in hexadecimal as for ``W`` and ``R``, and steps in decimal.

=====================  ==================================================================
Line                   Action of the host
=====================  ==================================================================
``DQ_SWEEP``           ``DQ_SWEEP bbbbbbbb llllllll ssssssss`` sets a read pass alone over
                       the range, then for each step 0 to 31 writes ``SDRAM_DQ_PHASE``,
                       reads it until the step is in force (10 us at most), runs the test
                       and reads ``MEM_WORDS``, ``MEM_DEVICE_ERRORS0..3`` and
                       ``MEM_FAIL_BITS0..3``. The steps without an error must be those of
                       the devices' read window, as derived above. Every step must check
                       every word. A failing step must show errors on all four devices
                       and every mask at 0x0000FFFF, because the devices drive the
                       inverse of every word outside the window, and a clean step every
                       mask at 0
``DQ_CLOCK``           ``DQ_CLOCK p [n]`` waits for every answer, measures CLKOS after CLKOP
                       at the SDRAM PLL and expects step ``p``, and ``n`` steps since the
                       previous ``DQ_CLOCK``. Steps of one move must be 16 core cycles
                       apart, within one SDRAM period
``SDRAM_READY``        ``SDRAM_READY p`` reads ``CAP_STATUS`` back to back until bit 6
                       (SDRAM ready), then expects CLKOS at step ``p`` and no step or load
                       after the answer that showed ready
``AFTER_SDRAM_RESET``  ``AFTER_SDRAM_RESET aaaa dddddddd [ss]`` reads ``BRIDGE_STATUS`` back
                       to back until bit 1 shows the SDRAM domain in reset and then out of
                       it, and at once writes the register, expecting status ``ss`` (00 by
                       default)
``RANGE``              ``RANGE aaaa llllllll hhhhhhhh`` reads the register and expects a
                       value from ``llllllll`` to ``hhhhhhhh``
``MEM_EXPECT``         ``MEM_EXPECT bbbbbbbb llllllll ssssssss [WRITE|INVERTED]`` is
                       replaced by the runner with reads of ``MEM_WORDS``,
                       ``MEM_FIRST_ADDRESS``, ``MEM_FIRST_LOW``, ``MEM_FIRST_HIGH``,
                       ``MEM_DEVICE_ERRORS0..3`` and ``MEM_FAIL_BITS0..3``, all 32 bits,
                       with the values that ``korat_model.patterns`` gives for the range
                       and seed with the stuck line applied. ``WRITE`` expects the zeros
                       of a write pass alone and ``INVERTED`` the results of words read
                       as their inverse
=====================  ==================================================================

``RESET_ACCESS`` reads the register back to back, expecting ``OK`` and
``dddddddd``, until an answer is ``IN_RESET``. It then alternates a
read of ``BRIDGE_STATUS`` and of the register, where the register may answer
``IN_RESET`` or ``OK`` with its data. As soon as ``BRIDGE_STATUS`` shows the core
out of reset, the next read of the register must be served normally. The line
fails if no read answers ``IN_RESET`` or the reset does not end within 500 us.
Every read is bounded by the 200 us answer time-out, so a hang fails as well.

``USB_STOP`` sends the write and holds ``usb_clk`` low as soon as the bridge has
taken ``k`` bytes of it. It fails if the bridge takes a different number. The chip FIFOs
are then purged and the answer is not expected, as a host does after a bridge
reset, and the clock starts again on its own grid. The script reads the
register back after the line to show that the cut write left no trace.

SDRAM devices
~~~~~~~~~~~~~

Devices 0 and 1 take ``sd_clk[0]`` and devices 2 and 3 ``sd_clk[1]``. Every
command is checked against the figures of the specification's SDRAM rank in
cycles: tRCD, tRP, tRAS, tRC, tRFC, tMRD and tWR, a clock period of at least
7.5 ns and a refresh at least every 15.625 us once the device is initialised.
tRC is judged between two ACTIVE commands to one bank, and an AUTO REFRESH by
tRP after the last precharge and tRFC after the last refresh.
Every row must also be closed within tRAS(max) of its ACTIVE, 120 us for a
-7.5 part, measured in time, because a row stays open while the clock stops.
A row still open past that fails once, at the first clock edge after it, at its
precharge or at the end of the run.

The parts keep their power while the SDRAM clock stops or leaves its
specification (a period under 7.5 ns or a gap over 100 ns), so the devices keep
their data, mode register and open rows through it. The controller is reset
and initialises again meanwhile, so the refresh interval is not judged from
such a clock until the next AUTO REFRESH. The 64 ms retention of the parts
covers that gap.
The devices sit behind the interface delays that the timing budget of the
trace capture notes (section Interface timing) assumes. Every FPGA output
reaches them 3.7 ns late and their read data reach the FPGA pins 1.4 ns late
(``SD_OUT_PS`` and ``SD_IN_PS`` in ``korat_tb.sv``). The read capture edge of
the controller is chosen for these delays, and with none the read window falls
between two of its edges.

The init sequence must keep to NOP for 100 us after CKE rises, then precharge
all banks, then give two refreshes and a mode load with CAS latency 3 before
the first activate. Reads drive the inverse of the data from the hold time
(tOH, 1.8 ns) until the access time (5.4 ns) after the edge before the one that
takes them, then the data until a hold time after the next edge, when the bus
is released. A bus with CKE low or only NOP commands raises no error.

Two bench keys change the devices for the read window scenarios:

===================  ===============================================================
Key                  Effect
===================  ===============================================================
``sdram_window_ps``  ``[from, to]``: the data are valid only from ``from`` to ``to``
                     picoseconds after the edge before the one that takes them, and
                     the drive carries their inverse before and after. 1,800 <=
                     ``from`` < ``to`` <= 9,312, so the window lies inside the drive
``sdram_stuck``      ``{device, bit, level}``: that DQ line of that device is held at
                     the level, so the device stores it and returns it on that bit
===================  ===============================================================

A step or a load of the DQ clock phase must meet an idle bus. Each device
takes from the SDRAM PLL model the time of the first rising edge of CLKOS at
each new phase, and fails the run if that edge lies less than one SDRAM period
(7.512 ns) from read data that it drives, or from the period before one of its
write beats, all at the device pins. The period covers the board delays in both
directions. A change made while the SDRAM PLL is out of lock is not judged,
because the SDRAM domain is in reset then and drops every transfer in flight,
and the core may load the phase there. Device 0 also fails the run at its end if the
SDRAM PLL flagged a pulse (below).

The read window of a scenario follows from these figures. The devices take
the inverted SDRAM clock, so their clock rises 0.5 T + 3.7 ns after a rising
edge of CLKOP (T = 7.512 ns), and the data are valid at the FPGA pins from
0.5 T + 5.1 ns + ``from`` to 0.5 T + 5.1 ns + ``to`` after it, modulo T. Step
``p`` samples ``p`` T / 32 (234.75 ps) after a rising edge of CLKOP. With
``[7458, 9098]`` the window lies from 1.290 to 2.930 ns, so steps 6 (1.409 ns)
to 12 (2.817 ns) read correctly and the nearest step lies 113 ps from an edge.
Write data leave on CLKOS and must reach the devices tIS = 1.5 ns before their
edge, so ``p`` T / 32 <= 0.5 T - 1.5 ns and the write window of the model is
steps 0 to 9. The scenarios write at steps 8 and 9 and at the reset step 4.

SDRAM PLL phase
~~~~~~~~~~~~~~~

The EHXPLLL model in ``sim/ecp5`` follows the dynamic phase ports when
``DPHASE_SOURCE`` is ``"ENABLED"`` and ignores them otherwise, so a PLL with
them disabled locks, unlocks and runs exactly as before. Our search did not
find the text of the ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide
(dynamic phase adjustment). The rules below are those that the Project Trellis
``ecppll`` tool writes beside the dynamic phase ports of a PLL it generates
with ``--dynamic``, which restate that guide, together with the mapping of
``PHASESEL`` that the same tool applies.

================  =============================================================
Port              Model
================  =============================================================
``PHASESEL``      selects the output, 0 CLKOS, 1 CLKOS2, 2 CLKOS3, 3 CLKOP, and
                  must be stable 5 ns before the falling edge of ``PHASESTEP``
                  or ``PHASELOADREG``
``PHASEDIR``      0 delays the output (lagging), 1 advances it (leading), stable
                  5 ns before the falling edge of ``PHASESTEP``
``PHASESTEP``     high for at least 5 ns. Its falling edge moves the output one
                  eighth of a VCO period, 234.75 ps on the SDRAM PLL
``PHASELOADREG``  high for at least 10 ns. Its falling edge returns the output
                  to its ``CPHASE`` and ``FPHASE``
================  =============================================================

We assumed the following, because what we read does not say it:

* The move is made at the next edge of the output, by lengthening or
  shortening the half period after it, so no pulse is shorter than a quarter
  period. A real output may glitch, which is why the devices require an idle
  bus for every move.
* ``PHASELOADREG`` acts on the output that ``PHASESEL`` selects.
* A loss of lock moves every output but CLKOP half its period away, so only a
  load brings it back to a known phase. A design that keeps either the old
  phase or the static one without a load then fails.
* A step of the feedback output is flagged, because the model keeps its loop on
  CLKOP and cannot follow it.
* No least time between two steps is modelled.

Each broken rule prints a ``FAIL pll`` line and counts in the model's
``phase_errors``. ``tb/pll_phase.py`` builds ``tb/pll_phase_tb.sv``, in which
the model runs with the settings of the SDRAM PLL, once with the ports enabled
and once disabled. It checks the static phase, single steps both ways and
round the whole period, a load, the edge that the model reports for each move,
the shortest pulse during the moves, the phase after a loss of lock and after
a load that follows it, and that the disabled PLL never moves. It then breaks
each of the four rules once and expects each to be flagged. With ``+plant``
the first of these pulses is 6 ns long, which is legal, so the run must fail.
It is run by hand and is not part of CI. At 0570741 it passes 21 checks, and
the planted run fails as it must on the one unflagged pulse.

What is checked
---------------

Every output word from the scenario's ``first_check`` to its last index is
compared on all sixteen ports. The first 20 failures of each kind are printed
with port, index, expected and actual value and time, and every failure is
counted. A run ends with the line ``N passed, N failed`` and exits non-zero on
any failure.

* **Data.** The receiver labels the word at a marker with the multiple of 256
  nearest to its time since chassis index 0, in samples, and counts from there.
  Every later marker must fall on the count. An output index that never arrives
  fails.
* **Live flags.** The testbench reads ``u_core.port_valid``, ``port_index`` and
  ``port_live`` of the DUT, the only internal probe. The index is moved to the
  chassis count by whole frames and must keep a constant distance from the
  chassis time. In a scenario without events both groups must be live on every
  input index. With events, each output index is compared with
  ``expected.hex``, ``expected_a0.hex`` or ``expected_b0.hex`` by the flags of
  that index, or with zeros when neither group is live. The first receiver to
  reach an index picks the file, and the other receiver uses the same one.
* **Event windows.** A group reads as zeros on every index that its board did
  not send, whatever its flag says, because the loss bound lets the flag lag the
  stop while stale buffer entries miss their tags.
* **Stale entries.** The last samples before a clock stop are still in the
  receive path when the clock stops and never reach the buffer, so the core
  reads their entries with old tags as zeros while the flag is still live. Up
  to 2 samples before a ``clock_stop`` (the receive path in the derivation of
  ``E``) may therefore read as zeros for the whole group, and only as one
  unbroken run that ends at the stop. A sample that reads as data after such
  zeros fails. The run prints how many samples each stop used. Swallowed edges
  and divider slips keep the clock running, so they get no such allowance.
* **Core reset.** Output indices from ``R - 30`` (``LATENCY`` plus six) to ``A - 1`` may be lost. Every
  word that a receiver frames before the first marker, after the reset or at
  the start of the run, must carry zeros on every data lane, apart from the
  words of output indices -8 to -1 before the timeline starts (at index 0 and
  at ``A``), which carry what the taps make of the samples before the start. The first port
  stream index after the reset must count from ``A`` at the same distance from
  the chassis time as before it. Both groups must be live again within 1 ms of
  the reset, and the latency must not move.
* **Loss and return.** After each board event the group must drop within 2 us of the
  clock's last edge and be live again within 1 ms of the clock's return (or of
  the event for an edge or slip), with one sample period allowed for the flag to
  reach the port stream. A drop may reach back 12 samples before the event,
  because a flag cleared in period ``n`` applies to sample ``n - E``. Any other
  drop fails, and each group must be live again before the run ends.
* **Latency.** The start of the word that carries index ``n`` less the chassis
  time of index ``n`` must not move by more than 100 ps in a run, must lie
  within a quarter cycle of a whole number of core cycles, must be the same on
  both groups and at most 8 us. The runner checks that every scenario gives the
  same number of cycles.
* **Latency after each reset.** The testbench marks the board reset at the
  start, the core reset, every SDRAM PLL unlock, every USB clock hold and every
  board event, and each receiver keeps the latency of the words that it checks
  after each mark apart. After every mark both groups must deliver labelled
  words, all of them exactly 154 core cycles (1.671 us) after their samples, as
  the Latency section of the specification derives. The eight ports of a group
  share its word boundary and the data check places every port's word on its
  index, so the group figure holds for each of its outputs.
* **Status lights.** ``led`` must read 0 from 100 ns after the reset pin or
  the core PLL lock falls until the reset ends, and ``led[3]`` may differ from
  ``trig_out`` for no longer than 100 ns at a time. Every run prints the core
  resets seen, the ones in which a light stayed lit and the ``trig_out``
  edges. The netlist smoke test has no lock net and judges the reset pin alone.
* **Core reset copies.** Every copy of the core reset is watched where the copy
  tree hands it out and at the port of the unit that takes it (the list in
  ``tb/korat_tb.sv``, section CORE RESET COPIES). They are sampled on every
  core clock edge, and each must change on exactly the edge of ``u_tx.rst_n``.
  Each must also be low 1 ps after the reset pin or the core PLL lock falls,
  because the core reset is asserted asynchronously. Each must be released
  once at the end of the board reset and once more after the scenario's core
  reset, and asserted once in between. A name that the RTL no longer has stops the Verilator build. The
  netlist smoke test has no such names and leaves this check out.
* **Eye.** No data or frame lane may change within 500 ps of a sample point.
* **Link pattern.** A marker period whose word of index 0 is Word 0 of the link
  pattern on all eight lanes sends the pattern, and every word of it must be
  the pattern word of its index (``korat_model.patterns``, written by the runner
  to ``link_words.txt``). Other periods are compared with the model. A period
  that starts more than 1 us after the answer to the last ``PATTERN`` line must
  be in the mode that the line set, one that starts before the line was sent
  in the mode before, and one in between in either. After a core reset every
  period is data until the next ``PATTERN`` line. A pattern word may differ in
  bit 0 alone only where a ``PATTERN_ERROR`` line expects it, at an index other
  than 0 and at most 0.5 us after its answer, and each expected error must
  appear once.
* **Trace capture.** The expected image is built in the testbench once
  ``CAP_START_INDEX`` is known, from the same files as the output checks. Stream
  ``i`` below 16 at index ``n`` is input port ``i`` of ``ports.hex`` where the
  core applied a live flag for its group, and zeros elsewhere. Stream ``16 + p``
  is output port ``p`` of ``expected.hex``, or of ``restart.hex`` from the
  restart anchor on. The samples are packed by the rule of the specification,
  and each offload word is compared with the image word at its address. The
  outputs after a core reset are known only in the second pass, so the first
  pass counts those words as not checked, and the second pass fails on any word
  without an expected value.
* **Offload with an abort.** An offload that expects end status ``ABORTED``
  must send exact words up to some word and zeros from there on. An
  ``OFFLOAD_MIXED`` must send the last capture's words up to some word and the
  earlier complete capture's words from there on. Any other word is stale and
  fails. The runs print where the switch fell.
* **Pin trigger.** ``t0`` less the chassis index of the starting pin edge must
  lie between ``-122`` samples and 0, because the output stream of index ``t0``
  arrives at the capture unit well after that sample entered the board. The
  runs give about ``-17``.

Running
-------

The runner builds the model files, builds the simulator once for an unchanged
set of sources and flags, runs the simulation and reads its closing line. It
fails on a missing file, an unparsed line, a missing closing line, a Verilator
build error, an exception in the runner and a wall-time limit of 30 minutes per
scenario. Four scenarios run side by side (``--jobs``, or ``KORAT_TB_CASES``),
and each one's lines are printed together, in case order.

.. code-block:: sh

   python3 tb/run.py tests/cases/ci_lost_clock.yaml   # one scenario
   python3 tb/run.py --ci                               # the CI set (make sim-ci)
   python3 tb/run.py --release                          # every scenario (make sim-release)
   python3 tb/run.py --build build/mine --ci            # outputs under another folder
   python3 tb/run.py --design sources.txt tests/cases/latency_min.yaml   # other RTL

The file given to ``--design`` lists the design sources, the package first, and
takes the place of ``rtl/`` and ``sim/ecp5/``. The planted faults of ``make
plants`` run on copies of ``rtl/`` this way.

Every scenario runs on the nine-lane build with 104 taps, and the runner
refuses a scenario whose ``lanes`` or ``tap_limit`` key gives anything else,
because the model would then check a build that the RTL does not have. A
scenario with the bench key ``defines`` runs on a second build with those
defines added (``TAP_FLOP_LINES`` only), made when the scenario first runs.

Outputs go to ``build/tb/<scenario>/``: the model files, ``bench.txt``,
``host.txt`` and ``sim.log``, and for a core reset ``sim_first.log``,
``live_first.txt`` and ``restart.hex``. The Verilator flags are kept in ``tb/run.py``
only. A scenario file may have a ``bench`` key, which the runner removes before
the model sees the file:

===================  ============================================================================
Key                  Meaning
===================  ============================================================================
``ci``               run in CI
``preroll``          samples before chassis index 0 (default 2,048)
``tail``             samples run after the last index (default 64)
``usb_stall``        fraction of USB cycles with a flag held off (default 0.05)
``skew_ps``          per group, lane (0 to 7, 8 frame, 9 clock) and skew in ps
``narrow_ps``        per group, lane (0 to 8) and width in ps of the random band after
                     every bit edge, below one bit
``cable``            ``from`` and ``to`` (``a`` or ``b``) and ``delay_ps``, a cable from a
                     transmit group to a receive group
``wander_period``    per group, period of the wander triangle in samples (default 4,096)
``host_before``      host lines run before the model's script
``host_insert``      list of ``after`` or ``before`` (a line of the model's script) and
                     ``lines`` to run after or before it
``host_after``       host lines run after the model's script
``core_reset``       ``kind`` (``pll``, ``core_pll``, ``pin`` or ``ref_stop``) and ``at_index``,
                     one core reset, and for ``pin`` and ``ref_stop`` ``hold_us``
``taps``             per list number, rows of source, destination, delay, gain I and gain Q
                     that replace the taps that the model draws for that list
``defines``          RTL build options, ``[TAP_FLOP_LINES]``
``reset_us``         board reset length at the start (default 2 us)
``wall_s``           wall-time limit of the simulation (default 1,800 s)
``sdram_window_ps``  read window of the SDRAM devices' own (SDRAM devices)
``sdram_stuck``      a stuck DQ line of one device (SDRAM devices)
===================  ============================================================================

Scenarios
---------

A full list of 96 taps takes about 5,700 samples (372 us) to load over the
USB bridge (the third list of ``ci_lists`` at 2a6d4f0). Each swap is placed at
a frame that the load reaches with at least 300 samples of margin, the least
being 303 samples in ``ci_lost_clock``. An arm that reaches the core later
than 64 cycles before the frame sync takes the following one, and the swap
check then fails. The frames are 1,024 samples long, and 8,192 in the
``restart_unarmed_list`` scenarios, so that both groups are live again well
before the sync that restarts the timeline. A frame must divide 2^32, because
the live flag probe moves the core's index to the chassis count by whole frames. Scenarios with events use
lists with delay 0 only, as the files document requires, and space events by
about 3,500 samples, because a group needs about 2,700 samples to align again.
A core reset is not a board event, so the reset scenarios use delays up to 1,536.

================================  =======  =================================================================
Scenario                          Set      Covers
================================  =======  =================================================================
``ci_lists``                      CI       typical list, then two 96-tap lists (R1), delays up to 1,536
                                           with 1,600 samples after the last swap, delay 0 (R8), with
                                           ``VERSION``, ``PARAMS`` and a ``SWAP_COUNT`` of 3 read back
``ci_lists_9``                    CI       ``ci_lists`` with two full 104-tap lists
``ci_lost_clock``                 CI       clock stop of group A for 600 samples (R3, R5), swallowed edge on
                                           B and divider slip on A (R2), A at the largest delay and wander
                                           (R8)
``ci_late_ramp``                  CI       ramp list with a saturating tap, next list three frames late
                                           (R7), wander on both groups
``reset_history``                 CI       PLL unlock in mid-traffic with a list of delays 0 to 1,536 (R12):
                                           restart at the next sync, both groups align again, the list and
                                           its bank survive, no signal from before the reset, reads during
                                           and right after the reset
``usb_clock_stop``                CI       USB clock held 20 us after 4 bytes of a write, then the next
                                           command, a read-back of the cut write and ``BRIDGE_ERRORS``
``list_reload``                   CI       full list, typical list, then an 8-tap list into the bank that held
                                           the full list (R11), a conflicting list refused at arm and a
                                           correct one accepted after ``LIST_START``
``edge_faults``                   CI       swallowed edge and divider slip on group A at delay and wander,
                                           group B untouched (R2)
``latency_min``                   release  typical list at delay and wander 0 (R8)
``latency_max``                   release  typical list at 2 samples delay and 1 sample wander (R8)
``beams_12``                      release  eight beams with 12 taps each
``one_destination``               release  all 96 taps into one destination, full-scale stream
``delay_edges``                   release  delays 0, 1, 1,535 and 1,536
``clock_stop_long``               release  group A stopped for 2,000 samples (R5)
``skew_trim``                     release  lane 3 of group A 1,500 ps early with a trim of 60 steps, then a
                                           clock stop and return with no host action (R9)
``reset_pin``                     release  board reset pin held 1 us in mid-traffic, with a ramp list of random
                                           delays and 8,192-sample ramps, tones and wander on group A:
                                           restart at the next sync, the gain ramps restart there, the
                                           bridge restarts clean
``clock_sweep``                   release  61,440 samples with both receive clocks swept 12 ns, more than a
                                           core period, over 20,000 and 14,000 samples (R4): no loss, no
                                           alignment error, tag miss or slip, one relock per group
``capture_offload``               CI       12 streams from both groups and both sides with a software
                                           trigger and a full offload, then 3 streams with a pin trigger
                                           and an offload from word 40 to the last word
``trigger_offload``               CI       an ignored pin edge with nothing armed, an offload and an arm
                                           refused while armed and while running, two pin edges ignored
                                           during an offload, an arm queued behind the offload, then a pin
                                           start and an exact offload
``capture_no_usb``                CI       USB clock held 100 us after ``CAP_ARM``, with the pin edge and
                                           the whole capture inside the hold, then an exact offload
``reset_capture``                 CI       core domain alone reset in mid-capture, first read right after
                                           it, then an offload that must hold the aborted capture's start
                                           and the earlier capture with no stale word (R6). SDRAM domain
                                           alone reset in mid-capture with offloads in and right after the
                                           reset. An exact capture after each reset
``reset_offload``                 release  core domain alone reset in mid-offload, SDRAM domain reset with
                                           20 words of an offload to go, ``CAP_ARM`` in an SDRAM reset,
                                           bridge reset by a USB clock hold in mid-offload and an offload
                                           right after it, each followed by an exact capture or offload
``register_readback``             release  capture settings, one tap entry of the shadow bank and the
                                           transmit trims read back after writing, writes that must answer
                                           ``BAD_ADDRESS`` in every unit, written for line coverage
``usb_rate``                      release  offloads of 900 words every other cycle with a chip that never
                                           refuses, one with single-cycle stalls and one that holds each
                                           stall, and at full rate with a chip that never refuses and one
                                           that holds each stall, each offload exact and its rate bounded
``usb_replay_resets``             CI       ``BRIDGE_WRITE`` after the board reset, refused writes and the
                                           page above it, a 15 us stall and a time-out in mid-offload at
                                           full rate, a bridge reset by a USB clock hold in mid-offload at
                                           full rate with a read of ``BRIDGE_WRITE`` taken in the first
                                           bridge cycle after it, a bounded rate in each mode
``usb_replay_core``               release  core PLL unlock alone at full rate, ``BRIDGE_WRITE`` still 1 after
                                           it
``dq_window``                     CI       read pass of 512 words at every step of ``SDRAM_DQ_PHASE``
                                           against devices that read correctly at steps 6 to 12 only,
                                           the error-free steps equal to those, every line failed at the
                                           other steps, the clock measured at the PLL after each move and
                                           the moves the shorter way round
``mem_row_edges``                 CI       memory tests of 2 words from column 511 of row 0 and of 514
                                           words from column 511 of row 9, and offloads of 2 and 389 words
                                           from word 511 of a 900-word capture: rows opened for their last
                                           column alone and closed at tRAS, so the next ACTIVE of the bank
                                           comes at tRC, each test and offload exact
``mem_stuck_bit``                 release  DQ 37 stuck high: every result register exact against the
                                           pattern over 1,000 words across two rows, with line 5 of
                                           ``MEM_FAIL_BITS2`` the only line set, the first words of the
                                           reset seed as the interface gives them, 400 words read at step
                                           2, where every line fails, and the 1,000 words read again at
                                           step 8, where the next ``MEM_START`` has cleared all but line 5
``mem_requests``                  release  refusals of bad settings and of a range past the rank, every
                                           request against a running test (``MEM_START``, ``CAP_ARM``,
                                           offload, phase and setting writes), results and masks 0 while
                                           it runs, a test and a phase write against an armed, a running
                                           and a flushing capture, ``CAP_ARM``, offload and ``MEM_START``
                                           while the phase moves, a phase write while it moves, a write of
                                           ``MEM_FAIL_BITS3`` and reads of seven addresses from 0x3064 to
                                           0x307F answered ``BAD_ADDRESS``
``mem_core_reset``                release  core PLL unlock in the write pass of a test: reads of
                                           ``MEM_SEED`` before, during and right after the reset, status and
                                           results 0, settings and phase kept, the range written in part
``mem_sdram_reset``               release  SDRAM reset in the write pass of a test (aborted, results 0,
                                           the phase in force before the rank is ready, the range holding
                                           the new words up to the cut and the old ones after it),
                                           ``MEM_START`` in an SDRAM reset, a bridge reset in mid-test and
                                           ``MEM_START`` in the first access after an SDRAM reset
``restart_unarmed_list``          CI       identity list of 16 taps swapped in, the same taps negated
                                           written to the shadow bank with no ``LIST_ARM``, the reset pin
                                           held 2 us and both groups live before the sync that restarts
                                           the timeline: every port equal to the model from index 0 of the
                                           restart, and after the negated list is armed and swapped
``restart_unarmed_list_flops``    release  ``restart_unarmed_list`` on the ``TAP_FLOP_LINES`` build
``led_reset_pin``                 CI       reset pin held 20 us with the timeline running, both groups
                                           live and a 12-stream capture running: lights dark in the
                                           reset, then a capture that ``led[3]`` follows and its offload
``ref_stop_capture``              CI       chassis reference stopped 2 us while a 12-stream capture
                                           writes: the open row closed within tRAS(max), lights dark
                                           while the core PLL is out of lock, then an exact capture once
                                           the rank is ready
================================  =======  =================================================================

The long scenarios (``long_*_104``, below) run only through ``make
long-runs`` (``tb/long_runs.py``), three side by side, and ``--release``
leaves them out. ``long_lists_104`` has board events with delayed taps, which
the model refuses, so its top-level key ``expected_from: applied_flags`` makes
the runner record the live flags in a first pass and check a second pass
against the model run on the port streams masked by those flags and the event
windows. The second pass must apply the
same flags. Every run prints the refreshes and the longest refresh interval of
each device, the peak fill of the capture FIFO (taken while neither side of the
FIFO flushes or resets, because the two sides clear their pointers on
different edges) and, for each clock stop, the
time from the return of the clock to the first live index and to its output
word.

A capture of a few hundred samples keeps each offload near 200 us. The capture
scenarios load one typical list, capture after its swap and check the outputs
as usual. The core resets come from the core PLL alone, at indices chosen so
that the reset meets the capture or the offload. A capture aborted by a core
reset leaves its start in the rank, and the earlier capture must follow it
untouched, because the phantom words of R6 would land right there. A phantom
word replays capture FIFO slot ``i mod 2048`` into rank word ``i``, and while
every capture is shorter than the FIFO that slot holds the very word that the
rank already has. The earlier capture in ``reset_capture`` is therefore 2,250
words long, so phantom words from word 2,048 on differ from the rank. The
bridge reset in mid-capture is ``capture_no_usb``.

The sweep is the wander triangle with a long period. Each ramp is a frequency
offset from the chassis of about 9 ppm (group A) or 13 ppm (group B), and it
crosses every phase of the group clocks against the core, including the edges
that coincide with a core edge in simulation.

USB write scenarios
~~~~~~~~~~~~~~~~~~~

The three ``usb_*`` scenarios load a typical list, capture after its swap and
offload that capture word for word, as the capture scenarios do. The chip
uses ``HOLD`` or ``NEVER`` whenever the bridge writes at full rate. On the
bridge of fe35ff3 every ``RATE`` bound was met with equality, so no low cycle
of TXE# was lost beyond the ones the rule allows.

=============  =====  ======  ======  =====  =========  =======  ======
Mode           Chip   Low     High    Falls  Per low    Bound    MB/s
=============  =====  ======  ======  =====  =========  =======  ======
every other    never  14,399  0       0      0.5000     0.5000   29.94
every other    pulse  14,383  796     770    0.5006     0.5006   28.41
every other    hold   14,412  2,619   705    0.4996     0.4996   25.32
full           never  7,200   0       0      1.0000     1.0000   59.72
full           hold   8,050   1,523   435    0.8944     0.8944   44.98
=============  =====  ======  ======  =====  =========  =======  ======

The rows are the five offloads of 900 words (7,200 data bytes) in
``usb_rate`` at fe35ff3, with ``usb_stall`` at 0.05. MB/s is taken over the
whole answer, so it includes the offload start in the capture unit. At full
rate with a chip that never refuses, the window held 7,200 low cycles and
7,200 bytes.

=========================  =======  =======  ======  =====
Run at fe35ff3             Result   Checks   Passes  Wall
=========================  =======  =======  ======  =====
``usb_replay_resets``      passes   132,554  1       20 s
``usb_rate``               passes   382,433  1       44 s
``usb_replay_core``        passes   63,229   2       15 s
=========================  =======  =======  ======  =====

Each scenario failed on the bridge of ecd2d76, which answers ``BAD_ADDRESS``
at 0xF004: ``usb_replay_resets`` with 13 failures, ``usb_replay_core`` with 5
in each pass, and ``usb_rate`` with 5, the last of them its host script not
finished by the end of the run, because the full-rate offloads ran every other
cycle. The chip checks and the bound were seen to fail on a copied case under
``build/`` that offloads 225 words with ``HOLD`` in both modes and then once
with ``PULSE`` at full rate:

======================================  ===================================================
Bridge at fe35ff3                       Result
======================================  ===================================================
``rtl/``                                fails on the ``PULSE`` offload only: 21 bytes taken
                                        right after a refused one, and the words wrong
copy with the strobe not gated by TXE#  fails, strobes at full rate while the registered
                                        TXE# shows high
copy whose mode follows the register    fails, strobes in adjacent cycles in the
at once                                 every-other-cycle mode
copy that waits one more cycle after    fails the bound, 1,800 data bytes in 2,069 low
each fall of TXE#                       cycles against 1,885
======================================  ===================================================

With these changes ``make sim-ci`` passed 15 of 15 at fe35ff3, and
``reset_bridge_104``, ``reset_offload`` and ``reset_sdram_104``, the release
scenarios with offloads outside CI, passed as before. The chip keeps the random
draws of ``PULSE`` as they were, so the earlier scenarios see the same bus.
SDRAM read window set
~~~~~~~~~~~~~~~~~~~~~

The five ``dq_`` and ``mem_`` scenarios test ``SDRAM_DQ_PHASE`` and the memory
test of release 2.2 (interface notes, SDRAM read window and Where bring-up
requests meet). Every device but those of ``mem_requests`` reads correctly only
at steps 6 to 12, so a read at the reset step 4 or at a phase that an SDRAM
reset left behind gives wrong words. Each scenario was first run on the RTL of
release 2.1 at ab85544, where the new registers answer ``BAD_ADDRESS`` and
every scenario failed as it must: ``dq_window`` with 110 failures,
``mem_stuck_bit`` 206, ``mem_requests`` 105, ``mem_core_reset`` 133 and
``mem_sdram_reset`` 266.

On the RTL of release 2.2 every result register, refusal, reset outcome
and read window agreed with the specification. The sweep of ``dq_window`` found
the steps ``......+++++++...................`` (6 to 12), as derived above. The
DQ clock steps came 184.5 ns apart (17 core cycles) on every move, against one
step every 16 core cycles, so four scenarios fail on that check alone. A move
of 16 steps takes 2.95 us rather than 2.8 us. The failure stays in the set as a
miss until the RTL steps every 16 cycles.

=====================  ==========  =========  =========================  =====
Run                    Commit      Result     Checks                     Wall
=====================  ==========  =========  =========================  =====
``dq_window``          739d400     fails      381,350 passed, 19 failed  25 s
                                              (step spacing)
``mem_stuck_bit``      4dbbe2a     passes     2,096,218                  79 s
``mem_requests``       739d400     fails      715,600 passed, 78 failed  37 s
                                              (step spacing)
``mem_core_reset``     4dbbe2a     fails      385,557 passed, 4 failed   45 s
                                              (step spacing)
``mem_sdram_reset``    739d400     fails      954,163 passed, 16 failed  48 s
                                              (step spacing)
=====================  ==========  =========  =========================  =====

With the testbench of this set, the other 14 CI scenarios, ``reset_offload``
and ``reset_bridge_104`` pass on the RTL of 739d400. ``reset_sdram_104`` first
failed there on the idle-bus check, because the core loaded the phase 125 ns
after the SDRAM PLL lost lock, while the read of the offload that the reset cut
was still on the bus. The SDRAM reset drops that transfer, so the check now
leaves out changes made out of lock, and ``reset_sdram_104`` passes with
791,140 checks. The results above are unchanged by it.

The wall times are those of ``tb/run.py`` for the scenario with the simulator
built, both passes of ``mem_core_reset`` included. ``dq_window`` is in the CI
set. The checks were seen to fail on bad inputs, each a copy under ``build/``
run with ``--design`` or as a copied case on the RTL of 739d400:

======================================  ===================  =================================================
Bad input                               Scenario             Result
======================================  ===================  =================================================
PLL model with ``PHASEDIR`` reversed    ``dq_window``        fails, 60 failures: ``DQ_CLOCK 8`` finds step 0,
                                                             the sweep finds steps 0 to 2, and ``MEM_EXPECT``
                                                             at step 9 fails on every result register
PLL model that ignores                  ``mem_sdram_reset``  fails, 99 failures: ``SDRAM_READY 9`` finds
``PHASELOADREG``                                             CLKOS at step 30 (25 after the loss, then 5
                                                             steps), and ``RANGE`` and ``MEM_EXPECT`` fail
PLL model that moves CLKOS one step     ``dq_window``        fails, 1,385 failures, among them the idle-bus
every 3 us by itself                                         check on all four devices
PLL model with a 1 us least             ``dq_window``        fails, 53 ``FAIL pll`` lines and device 0's
``PHASESTEP`` pulse                                          count of them at the end
``MEM_EXPECT`` of the 1,000-word        ``mem_stuck_bit``    fails, 4 failures: ``MEM_FIRST_LOW``,
range with the seed one higher                               ``MEM_FIRST_HIGH``, device 2 and bit pair 18
``RANGE`` of ``MEM_DEVICE_ERRORS0``     ``mem_core_reset``   fails in both passes, 0x2B96 read
from 1 to 2
======================================  ===================  =================================================

The step count and phase of ``DQ_CLOCK``, the status of ``AFTER_SDRAM_RESET``
and every written or read expectation failed on the RTL of release 2.1, and the
step spacing check fails with the bad PLL models above. A ``MEM_EXPECT`` whose words read back
without error gives the same zeros for any seed, so its seed matters only where
words fail, as in ``mem_stuck_bit``.

The per-bit counts became 8 bits wide at 6237803 (interface notes, SDRAM read
window). Since 1c6491c ``MEM_EXPECT`` saturates them at 0xFF, and the read at
step 2 of ``mem_stuck_bit`` covers 400 words instead of 65,540. That is enough
to take 63 counts 145 past the limit while bit 37 stays distinct at 206. The
``mem_stuck_bit`` figures above are those of the 65,540-word version. The new
version was run with the testbench of 1c6491c on the RTL of 6237803, which
still has 16-bit counts, and on a copy of it under ``build/`` whose counts are
cut to 8 bits. The copy was also run with the 1,000-word ``MEM_EXPECT`` given
the seed one higher:

=======================  ============  ================================================
Design                   Result        Failures
=======================  ============  ================================================
RTL of 6237803           fails, 33 s   33, every one a ``MEM_BIT_ERRORS`` read, such as
                                       ``read 3072 gave 00ce0190, expected 00ce00ff``
8-bit copy               passes, 33 s  none, 527,436 checks
8-bit copy, wrong seed   fails, 37 s   3: ``MEM_FIRST_LOW``, ``MEM_FIRST_HIGH`` and
                                       device 2
=======================  ============  ================================================

With 8-bit counts, bit pair 18 reads 0xFF for either seed, so it no longer
shows the wrong seed. The copy only stands in for the RTL with 8-bit counts,
on which the scenario has not been run yet.

The specification leaves these open, and the scenarios keep away from them:

* What the step in force and the moving flag read during an SDRAM reset and
  while the core steps the phase back after it. ``CAP_ARM``, an offload or
  ``MEM_START`` in that window may be refused as moving. The first access after
  an SDRAM reset is therefore made with the setting at the reset step 4, where
  no step follows the load.
* ``MEM_START`` in an SDRAM reset with a capture armed in the same reset, which
  is flushing. The case table gives both ``REFUSED`` (flushing) and accepted (in
  an SDRAM reset).
* What a bridge reset does to a running test. ``mem_sdram_reset`` expects the
  test to go on, as the core registers do (Bridge recovery).
* ``MEM_FIRST_LOW`` and ``MEM_FIRST_HIGH`` with no failing word. The scenarios
  expect 0.
* Saturation of ``MEM_WORDS`` and ``MEM_DEVICE_ERRORS``, which a range of at
  most 2^23 words cannot reach.

Failing-line masks
~~~~~~~~~~~~~~~~~~

The image with ``VERSION`` 0x00020300 replaces the 64 per-bit counts of
release 2.2 with one sticky mask per device, ``MEM_FAIL_BITS0..3`` at 0x3060 +
``d``, and 0x3064 to 0x307F answer ``BAD_ADDRESS`` (interface notes, SDRAM
read window). The model's
``memory_errors`` gives the four masks beside the failing-word counts, and
``MEM_EXPECT``, ``DQ_SWEEP``, ``mem_stuck_bit``, ``mem_requests`` and the unit
tests ``mem_test`` and ``mem_regs`` read the masks in place of the counts. A
mask must hold a line that failed in one word of thousands to the end of the
test, lose it at the next ``MEM_START``, read 0 while a test runs and after
an SDRAM or a core reset, and keep bits 31 to 16 at 0 with all 16 lines set.

We ran each changed test on the RTL of d875af1, which still has the per-bit
counts, and on that RTL merged with the mask engine of 9cc3454:

=================  ====================================  ==============================
Test               RTL of d875af1                        Merged with 9cc3454
=================  ====================================  ==============================
model tests        4 of 18 fail on the per-bit model     18 pass
``mem_test``       28 of 179 fail, every one a mask      179 pass
                   read (``stuck DQ 37, device 2 mask:
                   0x00000000, expected 0x00000020``)
``mem_regs``       61 of 785 fail, 28 ``BAD_ADDRESS``    785 pass
                   statuses and 33 mask reads
``dq_window``      100 fail (step 0 has                  381,515 pass, 38 s
                   ``MEM_FAIL_BITS0 00ff00ff``)
``mem_stuck_bit``  10 fail, among them ``read 3062       539,375 pass, 74 s
                   gave 00000000, expected 00000020``
``mem_requests``   7 fail, the seven ``READ_STATUS``     715,755 pass, 57 s
                   lines from 0x3064 to 0x307F
=================  ====================================  ==============================

``mem_core_reset`` and ``mem_sdram_reset`` pass on both (385,601 and 954,033
checks), because their ``MEM_EXPECT`` lines read clean ranges, where the masks
and the old counts both read 0. The unit tests of d875af1 ran with the
harness of ecc30ee, which read the results as four groups on a 4-bit index.
The engine of 9cc3454 answers three groups on a 2-bit index, and
``mem_test`` now connects that port, so it no longer builds with the 2.2
engine.

Before the mask engine existed we tried the tests on a copy of the RTL of
d875af1 under ``build/`` whose ``cap_memtest`` ORs each device's wrong bits
into a register cleared at the start, with 0x3064 to 0x307F decoded as no
register. The tests pass on it, and each fault below, planted in a further
copy, made them fail:

=========================================  ============  =========================
Fault in the copy                          Test          Result
=========================================  ============  =========================
mask holds the last failing word only      ``mem_test``  23 of 179 fail
mask not cleared at the start              ``mem_test``  38 of 179 fail
devices read in reverse order              ``mem_test``  21 of 179 fail
mask copied into bits 31 to 16             ``mem_test``  28 of 179 fail
0x3064 to 0x307F decoded as in 2.2         ``mem_regs``  28 of 786 fail
results shown while the test runs          ``mem_regs``  331 of 791 fail
=========================================  ============  =========================

The model tests fail in the same way on a model whose mask keeps the last
failing word (2 of 18) or the current word (3) and on one that reverses the
devices (3).

The static-result monitor of ``mem_regs`` watched the word and device counts
at first and not the masks, so a mask with an asynchronous SDRAM reset passed
all 785 checks. Since c15847b it compares the four masks as well, in every
cycle in which the core shows the results, and ``tests/unit/mem_regs/run.sh``
plants that reset (``mask_reset``) in a copy of ``cap_memtest.sv`` beside its
two other faults. The copy fails 6 checks (785 pass), each a mask of all ones
cleared by the SDRAM reset while shown. The unit suite as a whole, the other
CI scenarios and the release set were not run with these changes.

Nine-lane release set
~~~~~~~~~~~~~~~~~~~~~

The scenarios below were written for 104 taps. Each sets ``lanes: 9`` and
``tap_limit: 104``, and its host reads ``PARAMS`` first and expects
``0x000C6809`` (nine lanes, 104 taps, 12 per beam), so a run on any other
build fails on its first host line. A 104-tap list takes about
6,200 samples to load over the bridge, so the first swap is at frame 7 in
every case. The host finished each load 929 to 1,407 samples ahead of its
swap at 3b05bc6. ``--release`` runs the first ten with the others, and
``ci_lists_9`` is in the CI set.

=======================  =================================================================
Scenario                 Covers
=======================  =================================================================
``one_destination_104``  all 104 taps into one destination beam, full-scale stream
``beams_12_104``         eight source beams feeding 12 taps each, eight taps on the other
                         beams, 104 in all
``delay_edges_104``      104 taps with delays 0, 1, 1,535 and 1,536, then a swap to 104
                         taps at delay 0
``list_swap_104``        104 taps, then 96, then 104 again, each swapped at a frame sync
                         and checked by ``SWAP_FRAME``, then ``SWAP_COUNT`` of 3
``late_ramp_104``        104 ramping taps, 512-sample ramps and one tap driven to
                         saturation, next list (104 taps) seven frames later, wander on
                         both groups (R7)
``reset_core_104``       core PLL unlock alone with 104 taps of delays up to 1,536, reads
                         before, during and right after the reset, SDRAM domain not reset,
                         list, bank and ``PARAMS`` kept, restart at the next sync
``reset_pin_104``        board reset pin (core and bridge) held 1 us with 104 ramping taps
                         of 8,192 samples, restart at the next sync with the ramps
``reset_sdram_104``      SDRAM PLL unlock alone in mid-capture and with 20 words of an
                         offload to go, offloads in and right after each reset, an arm in
                         a reset, exact captures of 104-tap outputs around them (R6)
``reset_bridge_104``     USB clock held in mid-write and in mid-offload, a command taken in
                         the first bridge cycle after each reset, the core running on
``lost_clock_104``       104 taps of delay 0, group A stopped for 600 samples, group B for
                         2,000, then a swallowed edge on A, each group live again within
                         1 ms (R3, R5, R2)
``long_lists_104``       seven 104-tap lists with delays, three relocks of group A and two
                         of B by slips and swallowed edges, two of them across a swap,
                         checked in two passes
``long_relock_104``      ten clock stops of 100 to 153,600 samples on both groups with 104
                         taps of delay 0, with the time from each return to live data
``long_capture_104``     12 streams for 1,864,134 samples (121.4 ms), the whole rank, with
                         drifting boards and a full 104-tap list, then five offloads of
                         16,384 words at the start, the three bank boundaries and the end
=======================  =================================================================

The specification's resets are taken one per scenario, because a scenario holds
one core reset. The core domain alone is reset by its PLL. The board reset pin
resets the core and the bridge together, and the PLL unlock of ``reset_history``
resets the core and the SDRAM domain together, so neither is a reset alone and
the second is left to the earlier scenarios. A receive group's reset is its
clock loss or alignment failure in ``lost_clock_104``. No register lives in that
domain, so its return is judged by the live flags rather than by an access.

=======================  =======  =======  ======  =====
Run at 3b05bc6           Result   Checks   Passes  Wall
=======================  =======  =======  ======  =====
``one_destination_104``  passes   26,635   1       11 s
``beams_12_104``         passes   26,635   1       14 s
``delay_edges_104``      passes   142,198  1       19 s
``list_swap_104``        passes   257,715  1       30 s
``late_ramp_104``        passes   142,198  1       22 s
``reset_core_104``       passes   128,322  2       38 s
``reset_pin_104``        passes   133,101  2       46 s
``reset_sdram_104``      passes   713,445  1       57 s
``reset_bridge_104``     passes   91,616   1       15 s
``lost_clock_104``       passes   198,021  1       29 s
``ci_lists_9``           passes   257,055  1       25 s
=======================  =======  =======  ======  =====

Every run gives the pin latency of 154 core cycles on both groups, as on
release 1.1. ``tb/run.py --release`` at 3b05bc6 runs 37 scenarios, these ten
and the 27 earlier ones, and passes every one with that latency in 13 min. The checks are those of the last pass, and the wall time is that of
``tb/run.py`` for the one scenario, model build and both passes included, with
the simulator already built. The checks were seen to fail on bad inputs, each
made in a copy under ``build/`` and run with ``--files`` or as a copied case:

=======================  ======================================  ======================================
Scenario                 Bad input at 3b05bc6                    Result
=======================  ======================================  ======================================
``one_destination_104``  one bit flipped in ``expected.hex``     fails, 1 of 26,635 checks, port 0
                         at index 8,000                          at index 8,000 with both groups live
``lost_clock_104``       one bit flipped in ``expected_a0.hex``  fails, 1 of 198,021 checks, port 0
                         at index 9,000, group A down            at index 9,000 against ``expected_a0``
``beams_12_104``         ``PARAMS`` expected at 96 taps          fails on host line 1, ``0x000C6809``
                         (``0x000C6009``)                        read
=======================  ======================================  ======================================

The generator and the format cannot express three parts of the set directly:

* The ``full`` kind has no tap count. The 96-tap list of ``list_swap_104`` is
  therefore a ``delay_edges`` list of 96 taps, whose delays are random apart from
  the six edge taps.
* No kind puts many taps at 1,536 samples. ``delay_edges_104`` has two taps at
  1,536 and one at 1,535, and all its other delays are random.
* The ``late`` key of a list is accepted by the model and changes nothing. A
  late update is the distance from the end of the ramps to the next swap, as in
  ``ci_late_ramp``.

The full-length cases run with ``make long-runs`` (``tb/long_runs.py`` with
no case names). The 104-tap cases have not been run in full. Each builds in
the model (4 s, 9 s and 105 s). A copy of ``long_lists_104`` cut to
its first 30,720 samples (two lists and one divider slip) was run through
``tb/long_runs.py`` at 3b05bc6. Its first pass fails as designed on the
unmasked reference (40,751 words), and the second pass passes with 379,256
checks and the same flags.

Bring-up scenarios
~~~~~~~~~~~~~~~~~~

These scenarios test the receive eye readback and the link test pattern of
the image with ``VERSION`` 0x00020300 (Interface, Bring-up registers). The link
scenarios run a cable from a transmit group to a receive group, with the
cable's clock pair 510 ps longer than its other pairs. Each group has one
checker on the lane that ``RX_PRBS_LANE`` selects, so the scenarios take the
counts and heads of each lane in turn, as the bring-up notes do (Link
centring), and plant errors on lanes that are not selected.

====================  =======  ==================================================================
Scenario              Set      Covers
====================  =======  ==================================================================
``eye_readback``      release  group A with a 1,000 ps band on the frame lane and a clock 3,456 ps
                               late, so the sweep sees two edges (``RX_EYE`` 30, 98, centre 64),
                               and eight trims that reach both clamps and stop one step short of
                               them in ``RX_LANE_DELAY``. Group B with an 800 ps band and its
                               clock 4,400 ps late sees one edge at 68, centre 106 at a reach of
                               38, 88 at 20 and 127 (clamped) at 127 after ``RX_REALIGN``.
                               Reaches 128 and 256 ``REFUSED``, the fields of the last sweep not
                               current right after ``RX_REALIGN``, sweep count 1, ``RX_RELOCKS``
``link_pattern``      CI       A to A. ``TX_PATTERN`` and ``TX_PATTERN_ERROR`` written with the
                               timeline stopped, the cable group live over the cable, its eye,
                               lane 0 counted for four periods to done with 1,024 words, then
                               lanes 1 to 7 in turn for one period each, every lane locked with
                               no error and its head on Word 0 of its lane. Lane numbers above
                               7 ``REFUSED``, the per-lane addresses of release 2.2
                               ``BAD_ADDRESS``. Seven bits inverted on lane 5 counted with lane 5
                               selected and not with lane 4, a lane write clearing the lock,
                               ``RX_PRBS_CLEAR``, tag misses counting, the outputs back to data
``link_errors``       release  B to A, crossed. ``TX_PATTERN`` written while a swap is pending
                               and ``LIST_ARM`` while the pattern is sent, both swaps exact.
                               ``TX_PATTERN_ERROR`` on the data group without effect, and on
                               lanes 0, 2, 5 and 7 of the pattern group once with each lane
                               selected: exactly one error on those four, none on the others,
                               each head on Word 0 of its lane. Data on the cable unlocks lane 7
                               with its lost-lock flag, and lane 3 never locks on data
``link_lost_clock``   release  A to B. Five bits inverted on lane 2, the selected lane, and three
                               on lane 3, then the cable clock held for 60 us: count kept and no
                               word checked, lock cleared, lost-lock flag set, ``RX_REALIGN``
                               during the loss with the eye not current, then live again within
                               1 ms, one more relock, the eye current, lock back, flag kept,
                               counting on. ``RX_PRBS_CLEAR`` clears the flag and keeps the
                               lock. Lane 5, written just before a second ``RX_REALIGN``, sets no
                               flag and locks once the group is live
``link_reset``        release  core PLL unlock alone while group A counts the pattern on lane 6
                               and group B data on lane 3: ``RESET_ACCESS`` on
                               ``RX_PRBS_PERIODS`` (kept), counters, head, ``TX_PATTERN``, both
                               eyes and both ``RX_PRBS_LANE`` at 0, the reach kept and used at
                               the next alignment, centre 61 after a ``RX_REALIGN``, the outputs
                               back to data from the restart, then the pattern again with the
                               head of the checker on Word 0 of lane 0
====================  =======  ==================================================================

The runner refuses a ``REALIGN`` line for a group off the cable in a scenario
whose lists have a delayed tap, for the same reason as board events (the
expected file with a group at zero holds only for delay 0).

After the core reset of ``link_reset`` the cable group sweeps while the
timeline is still stopped, and the timeline start that brings back the
markers moves the frame lane in mid-sweep. The first run on 0efb5c2 read the eye
from 31 to 127 there, not 21 to 127, so the scenario reads only the top of
that eye and its one edge, and checks the centre after a ``RX_REALIGN``.

The first table holds the runs of the scenarios as they were written for
release 2.2, with a checker on every lane. The link scenarios were changed
for the one-lane checker at dd18fda, and the second table holds their runs.

===================  ======================================  ==========  =============  =====
Scenario             Release 2.1 RTL (d760e3e)               Checks at   Result at      Wall
                                                             2e1822a     2e1822a
===================  ======================================  ==========  =============  =====
``eye_readback``     fails, 68 failures: every new register  136,268     passes         38 s
                     ``BAD_ADDRESS`` and the frame lane at
                     106 after both reach changes. The
                     ``RX_STATUS`` centres 64 and 106 of
                     the first alignment are as derived
``link_pattern``     fails, 65 failures, ``BAD_ADDRESS``     119,528     passes         23 s
``link_errors``      fails, 45 failures, ``BAD_ADDRESS``     100,483     passes         25 s
``link_lost_clock``  fails, 32 failures, ``BAD_ADDRESS``     200,041     passes         32 s
``link_reset``       fails, 42 failures, ``BAD_ADDRESS``,    203,613     passes, two    32 s
                     ``RESET_ACCESS`` among them                         passes
===================  ======================================  ==========  =============  =====

The wall times are those of ``tb/run.py --release`` at 2e1822a, which passed
42 of 43 entries with a latency of 154 core cycles in every scenario. The one
failure is ``usb_replay_cases.yaml``, a file of bus cases and not a scenario,
which the runner takes up because it lies in ``tests/cases`` and the model
refuses. On release 2.1 every data, live and latency check of the five
scenarios passed, and the cable group went live 152.6 us after index 0.

The link scenarios of dd18fda were run with ``tb/run.py`` and four jobs, on
the release 2.2 RTL of d875af1, which still has a checker on every lane, and
on a scratch checkout of dd18fda merged with the receive checker of 8ecc6bb.
A failed ``POLL`` stops the host script, so some failure counts are short.

===================  ===============================================  ==========  ==========  =========
Scenario             Release 2.2 RTL (d875af1)                        Checks      Result      Wall
                                                                      with        with
                                                                      8ecc6bb     8ecc6bb
===================  ===============================================  ==========  ==========  =========
``link_pattern``     fails, 2 failures: ``RX_PRBS_LANE`` answers      215,839     passes      25 s
                     ``BAD_ADDRESS``, and the window of lane 0 reads
                     0x000200FF (eight locks in the old layout)
                     until the poll gives up after 200 us
``link_errors``      fails, 24 failures: status 0x000100FF, every     196,787     passes      27 s
                     lane write ``BAD_ADDRESS``, the count at 0x2020
                     growing by one at each error write (2 to 7
                     where 0 or 1 is expected) and every head on
                     Word 0 of lane 0
``link_lost_clock``  fails, 6 failures: the lane write                248,186     passes      28 s
                     ``BAD_ADDRESS``, status 0x000100FF, the five
                     errors of lane 2 missing at 0x2060, lost-lock
                     flags on all eight lanes (0x0001FF00), and the
                     poll for 0x00010101 gives up after 100 us
``link_reset``       fails, 11 failures in each pass: both lane       219,985     passes,     25 s and
                     writes and reads ``BAD_ADDRESS``, the head of                two passes  27 s
                     lane 0 where lane 6 is expected, and the window
                     after the reset reads 0x000200FF
===================  ===============================================  ==========  ==========  =========

The runs take longer than before because every lane is counted in turn. The
samples grew from 11,000 to 17,000 in ``link_pattern`` (20 s at d875af1 with
the old script), 13,000 to 19,000 in ``link_errors``, 16,000 to 19,000 in
``link_lost_clock`` and 17,000 to 18,000 in ``link_reset``. Every
data, live and latency check passed on 8ecc6bb, with a latency of 154 core
cycles in each scenario.

The checks of this section were seen to fail on bad inputs, each run on the
files of ``link_pattern`` at 2e1822a:

==========================================  ==================================================
Bad input                                   Result
==========================================  ==================================================
one bit of lane 3 at index 100 wrong in     fails on that word in every pattern period
``link_words.txt``
``TX_PATTERN`` written with ``W`` in place  fails on every pattern period, which
of ``PATTERN``                              ``TX_PATTERN`` does not allow
``TX_PATTERN_ERROR`` written with ``W``,    fails on the inverted word of lane 0 at the output,
then six flips where seven are expected     on 6 errors of lane 5 and on 1 error of lane 0
missing or short ``link_words.txt``,        fails before the run starts
``narrow_ps`` on lane 9
``AGAIN`` less and same on a rising count,  fails on each
more on a constant, ``CABLE_STOP`` and
``FLIP`` without a cable
==========================================  ==================================================

The first run of ``link_errors`` on the integrated RTL also showed the check
of written errors at work. The host recorded the errors only once the write
was answered, and the four inverted words had left the pins 0.57 us after the
write was sent, before the answer, so all four were reported twice, as wrong
words and as errors never sent. Both writes are now recorded when they are
sent.

Release checks
--------------

Three checks run outside CI, at every release. Each one has been seen to fail
on a bad input, and the results name the commit they ran on. The wall times are
for three jobs on the shared machine.

=======================  =========================================================  ==============
Target                   Check                                                      Wall time
=======================  =========================================================  ==============
``make coverage``        RTL line coverage of every scenario, at least 90%          4 min
``make netlist-smoke``   one scenario on the synthesised netlist against the model  8 min, and 4 min
                                                                                    of synthesis
                                                                                    after an RTL
                                                                                    change
``make four-state``      no X or Z on an output pin after reset, in Icarus          1.5 min
=======================  =========================================================  ==============

The checks were last run at 9f386d3 (``make four-state``), at dad143e with the
netlist fixes of the next commit (``make netlist-smoke``) and at that commit
(``make coverage``), on the RTL of c1fbdca.

Line coverage
~~~~~~~~~~~~~

``tb/coverage.py`` builds the testbench with Verilator's ``--coverage-line``
under ``build/coverage/tb``, runs every CI and release scenario three at a
time, merges the coverage files with ``verilator_coverage`` and reads its lcov
output. Verilator gives a line a coverage point when it holds a statement of a
procedural block. Continuous assignments and declarations have none, so
``capture.sv``, ``cap_io_cells.sv`` and ``korat_pkg.sv``
contribute no lines. Every line of ``rtl/`` with a point is counted, including
the ``default`` branches of complete case statements and a function that only
elaboration calls. The primitive models in ``sim/ecp5`` are listed in the report
but left out of the figure, because they stand in for silicon and are not part
of the design. The unit tests are not merged.

The run fails below 90%, on a failing scenario, on a missing coverage file, when
``verilator_coverage`` fails and on a line of its output that does not parse. A
failing scenario ends in ``$fatal`` and writes no coverage, so the report still
gives the figure of the scenarios that passed and names the others.
``build/coverage/report.txt`` lists every file and every line never reached.

=============================================  ==========  =====================  ===========
Run                                            Scenarios   RTL lines hit          Result
=============================================  ==========  =====================  ===========
``make coverage`` at c2019c3                   24 of 24    2,340 of 2,440, 95.9%  passes
``make coverage`` on the RTL of c1fbdca        24 of 24    2,250 of 2,337, 96.3%  passes
``make coverage`` at 3cc9610                   18 of 22    2,046 of 2,146, 95.3%  fails, four
                                                                                  scenarios failed
                                                                                  then
``latency_min`` alone at 425e724               1           1,814 of 2,146, 84.5%  fails, under
                                                                                  90%
=============================================  ==========  =====================  ===========

The groups below were written for the 85 lines left at 3cc9610. At c1fbdca 87
lines are left and no file misses more than 1% of the 2,337 lines. Those 87
have not been sorted into the groups again; ``build/coverage/report.txt``
lists them by file. At c2019c3 100 lines are left. Seven of them are the loop
bodies of ``reg_slice`` for a second request or answer stage, which one stage
each way never runs, and six are the ``core_regs`` time-out, which only the
register bus unit test reaches.

The run was also seen to fail on an info file with a corrupted line and on a
missing one (``--info``). The 85 lines that all 22 scenarios left unreached at
3cc9610 fall into these groups:

* **Returns inside a branch (14 lines).** Verilator 5.046 counts no line that
  holds only a ``return`` inside a ``case`` item or an ``if``, although the
  branch is taken. ``length_limit`` in ``cap_core.sv`` is entered 16 times with
  none of its 13 items counted, and the unsaturated branch of ``saturate`` in
  ``dft16.sv`` is its normal case.
* **Defaults of complete case statements (10 lines)** in ``cap_sdram``,
  ``reg_xing``, ``usb_bridge``, ``dft16``, ``rx_align``, ``rx_restart``,
  ``tx_clocking``, ``tx_group`` and ``tap_list``, unreachable by design, and
  ``nodes_at`` in ``tap_tree.sv`` (5 lines), a function that only elaboration
  calls.
* **Receive alignment recovery (19 lines)** in ``rx_align.sv`` and
  ``rx_restart.sv``: a delay tap whose word boundary moves while it is measured,
  an eye search with no stable run or with a run that does not start at tap 0,
  a word or marker search that runs out, and a clock loss within the few cycles
  of the divider release. Without setup and hold windows every tap measures
  stable, and every scenario gives a run from tap 0.
* **Transmit divider restart (5 lines)** in ``tx_clocking.sv``, which needs the
  divider phase to be lost while the core runs.
* **Reset and handshake races (16 lines).** In ``cap_offload.sv`` an offload
  command that meets a busy FIFO, or a core or SDRAM reset within the few cycles
  of its request or flush. In ``cap_core.sv`` an armed capture ended by a core
  reset, and in ``reg_xing.sv`` a request that waits for the core when the core
  enters reset. The reset scenarios reach these units at other moments.
* **Refusals and error answers that no scenario makes (16 lines):** an unknown
  command byte (no host line sends one), a unit that never answers in
  ``core_regs.sv``, reads of unused capture and receive addresses (a host read
  expects ``OK``), a receive request out of range, a tap entry write while a
  swap is pending, and ``FS_ERROR`` from a frame sync off the frame grid.

Before ``register_readback`` was written, ``cap_core.sv`` missed 26 lines, more
than 1%. The scenario reads back every capture setting, a tap entry and the
transmit trims, and makes every unit answer ``BAD_ADDRESS`` once, which closed
28 lines in five files.

Netlist smoke test
~~~~~~~~~~~~~~~~~~

``tb/netlist_smoke.py`` reads ``build/synth/korat_top.json``, the netlist that
``flow/synth.tcl`` writes after ``synth_ecp5`` and that place and route takes,
and writes it as Verilog with yosys ``write_verilog -noattr`` under
``build/netlist`` (never committed). The netlist is therefore that of the
synthesis run, not of a second one, and ``make netlist-smoke`` synthesises first
when a source has changed. Internal wires and cells are given short private
names (``rename -hide``) on the way, because Verilator turns the long flattened
names into about 400 MB of C++. Ports, ``port_valid``, ``port_index``,
``port_live`` and the two PLLs keep their names, because the testbench reads
the live flags at ``u_core`` and forces the PLL references. A probe instance
named ``u_core`` is added to the netlist for the live flags, with the three
wires on its ports. The netlist is simulated in Verilator with these cell
models, and its C++ is compiled at ``-O1`` in 30 parts, because at ``-O2`` in a
few large files one part took longer than the whole run does now.

=====================  =======  ===================================================
Cell                   Count    Model
=====================  =======  ===================================================
``TRELLIS_FF``         45,867   yosys ``share/yosys/lattice/common_sim.vh``
``LUT4``               19,468   the same
``TRELLIS_DPR16X4``    1,994    the same
``CCU2C``              6,712    yosys ``share/yosys/lattice/ccu2c_sim.vh``
``$_TBUF_``            72       yosys ``share/yosys/simcells.v``
``DP16KD``             111      ``tb/netlist_cells.v``
``MULT18X18D``         88       ``sim/ecp5/MULT18X18D.v``
PLL, I/O and clocks    88       ``sim/ecp5`` (``EHXPLLL``, ``DELAYF``, ``IDDRX2F``,
                                ``ODDRX2F``, ``ODDRX1F``, ``ECLKSYNCB``, ``CLKDIVF``,
                                ``ECLKBRIDGECS``)
=====================  =======  ===================================================

In this yosys ``share/yosys/ecp5/cells_sim.v`` and
``share/yosys/lattice/cells_sim_ecp5.v`` are the same file. It holds only an
empty ``DP16KD`` black box and includes the two ``.vh`` files, and no
``MULT18X18D`` model ships at all. ``tb/netlist_cells.v`` therefore models the
block RAM in the modes that synthesis uses, at 9 bits on both ports (true dual
port) and at 36 bits (write on A with four byte enables, read on B), without
output registers and with zero contents. The tap multipliers instantiate
``MULT18X18D`` in the RTL, so its model sits in ``sim/ecp5`` with the other
primitives and serves the RTL simulations too. It covers signed or unsigned
inputs with each of the input, pipeline and output registers either bypassed or
on ``CLK0``. The script fails on a cell without a model, on a block RAM with
initial contents and on a multiplier with shift inputs or cascade outputs in
use, and the models stop the simulation on any other mode.

The scenario is ``latency_min``. It runs 2,700 samples of noise on all sixteen
inputs through a typical list of 22 taps and checks all sixteen outputs
against the model from index 2,048 on, every one of them non-zero there. The
host polls ``BRIDGE_STATUS``, reads both ``RX_STATUS`` registers, loads the list
with 134 register writes and reads ``FRAME_COUNT`` and ``SWAP_FRAME``. The live
flags, latency and eye are checked as in any scenario.

For the planted fault, the serialiser (``ODDRX2F``) of output lane
``tx_a_data[0]`` is put inside a wrapper that holds its ``D0`` input low when
the simulation gets ``+plant_fault`` (``--plant``, which sets
``KORAT_TB_PLUSARGS``). Without the plusarg the wrapper is the plain cell, so one
build serves both runs, because a build takes about 7 minutes.

========================================  ====================================================  =====
Run at 3cc9610                            Result                                                Wall
========================================  ====================================================  =====
``netlist_smoke.py``                      passes, 10,757 checks, latency 154 core cycles as in  472 s
                                          the RTL, 27 s of simulation after the build
``netlist_smoke.py --plant``              fails as it must, 617 output words of port 0 wrong    37 s
                                          from index 2,048 on
``netlist_smoke.py --netlist`` (missing)  fails, no netlist                                     1 s
========================================  ====================================================  =====

The first run failed on the SDRAM devices and found a testbench fault. Synthesis
ties ``sd_cke`` to a constant, so the pin never changes, and the board delay
process in ``korat_tb.sv`` passed a pin on only when it changed. The devices saw
CKE rise with the first command at 201.6 us and flagged it as inside the 100 us
power-up wait. The testbench now also passes every SDRAM control pin on once at
the start. The data of all sixteen outputs matched the model in that run as
well.

Four-state run
~~~~~~~~~~~~~~

The full testbench does not compile in Icarus 13, which has no unpacked
structs (package, USB host, SDRAM device) and no bit select of a function
result (converter board). ``tb/four_state_tb.sv`` is therefore a smaller
testbench for Icarus around the real ``korat_top`` and the ``sim/ecp5`` models,
with simpler board models:

* the chassis as in the main testbench, with a frame of 1,024 samples, a board
  reset of 2 us and chassis index 0 after 3,000 samples
* both converter boards at delay and wander 0, sending zeros before index 0 and
  a ramp on all sixteen ports from there
* the USB chip with its 5 ns clock-to-output delay and no stalls
* one 64-bit array for the four SDRAM devices with CAS latency 3, behind the
  board delays of the main testbench, keeping the low 13 address bits

The host waits for both domains to leave reset, reads ``ID``, loads a one-tap
list, waits for both groups to be live and for the swap, captures two streams of
64 samples started by ``trig_in`` and offloads the 48 words. Every answer is
checked for its code and status. The data are not compared with the model,
which the main testbench does.

Icarus rejects one line of ``tap_list.sv``, a nested conditional of enum
constants assigned to the state without a cast. ``tb/four_state.py`` compiles a
copy of ``rtl/`` under ``build/four_state`` with ``state_t'(...)`` around that
expression, which leaves its value unchanged, and fails if the line is not found
exactly once.

Checking starts when every reset of the design has been released, which the
testbench reads from the design's own reset nets (board reset pin, the core
reset copies, the SDRAM domain reset and the bridge reset). Each change of a pin
is judged 1 ps later, so the order of updates within one time step does not
count. The two bidirectional buses are judged only where the FPGA drives them,
because the chip releases ``usb_d`` while ``usb_oe_n`` is high (Interface, USB
FIFO bus) and the SDRAM data pins carry data only in write and read bursts. Nothing else is left out.

=================================================  ==============================================
Pins                                               Judged
=================================================  ==============================================
transmit clocks, frames and data (20)              always, data lanes included
SDRAM clock, command, address and mask pins (22)   always, also in NOP cycles where a device
                                                   ignores the address
USB strobes, ``trig_out`` and ``led`` (9)          always
``sd_dq`` (64)                                     while the devices are idle it must be all Z or
                                                   all known, and while they drive it must be
                                                   known, so a design that drives as well shows
                                                   as contention
``usb_d`` (8)                                      the same, against the chip's output enable,
                                                   except that while the bridge drives it with
                                                   ``usb_wr_n`` high its value is don't-care
                                                   (Interface, USB FIFO bus) and may be X
=================================================  ==============================================

Outputs during a reset are not judged, and the run has no reset in mid-run, no
board event and no clock loss. ``make four-state`` runs the design and then a
planted copy, in which the ``sd_cke`` register of ``cap_sdram.sv`` loses its
reset value and keeps its own value, so it stays X. The second run passes only
if it fails with an X on ``sd_cke``.

==========================================  ===========================================  =======
``make four-state`` at 3cc9610              Result                                       Wall
==========================================  ===========================================  =======
``four_state.py``                           passes, 152,076 pin changes judged from      71 s
                                            2.81 us to 240 us, none unknown, 26 host
                                            checks
``four_state.py --check-plant``             fails as it must over 40 us, X on            24 s
                                            ``sd_cke`` at every one of 36,724 changes
                                            from 2.81 us, caught
==========================================  ===========================================  =======

A first version of the testbench declared the pin vector 7 bits short and so
never judged ``tx_a_clk``, ``tx_a_frame`` and five lanes of ``tx_a_data``. The
planted run showed it by naming the wrong pin. The testbench now checks at the
start that its list of pin names fills the vector exactly.

Unit tests
----------

``make unit-test`` runs every ``tests/unit/*/run.sh``, four side by side
(``UNIT_JOBS``) with the six longest first, prints each suite's output and
wall time in name order, and fails when one of them fails or leaves no exit
status. Each suite also runs once with a planted error, in the expected
values or in the unit's behaviour, and fails when it is not caught. ``bash tests/unit/run.sh dft`` runs the named
suites alone, which is how the planted faults of ``make mutants`` in
``dft16`` are checked.

====================  ======================================================================
Suite                 What it checks
====================  ======================================================================
``dft``               forward and inverse ``dft16`` against the bit-exact model, with gaps and
                      a reset in mid-traffic
``list``              ``tap_list`` alone, each request raised in the cycle after the previous
                      answer: back-to-back commits and clashes, arms straight after a commit
                      or ``LIST_START``, a word-0 read decoded at each offset from -4 to 4
                      cycles of a swap, and a core reset in each cycle of a commit (review
                      rows L4 to L6), against a model of counts, flags and entries
``mem_meet``          the capture unit with ``MEM_START`` and the offload request in one core
                      cycle and a few apart, SDRAM, core and bridge resets in a memory test
                      (review row B13, below)
``mult``              ``tap_product`` and an unregistered ``MULT18X18D`` model against the
                      product (taps document)
``regs``              ``core_regs`` and the unit slices against stub units with a set answer
                      delay (control document)
``rx_link``           eye readback and the link checker of both receive groups from the
                      pins (receive document), each lane in turn through
                      ``RX_PRBS_LANE`` with bit errors planted on the lanes not selected,
                      the chain broken by replaced buffer entries, a clear and a lane
                      write in each cycle of the sample and ``RX_REALIGN`` around the
                      check of index 255 (review rows B3 and B5)
``rx_lane_change``    the one-lane checker alone: a lane write and a clear in every cycle
                      around the words in flight, the window after a clear in the cycle
                      of the index-0 read, and eight copies each without one lane-change
                      term (review rows D1 and D2)
``sdram``             write rate, word order and refresh interval of ``cap_sdram`` (capture
                      document)
``select``            ``tap_select8`` synthesised alone with ``SYNTHESIS`` must hold exactly 4
                      LUT4, 2 PFUMX and 1 L6MUX21 and give ``data[select]`` on all 2,048
                      inputs in Icarus with the yosys cell models
``taps``              the tap engine against the model (taps document)
``usb_replay``        ``usb_bridge`` in both write modes against the replay cases of
                      ``tests/cases/usb_replay_cases.yaml`` and random TXE# runs (below)
``usb_timeout``       ``usb_bridge`` with the time-out due in a write strobe cycle, in both
                      write modes, with the byte taken and refused (review row B18, control
                      document)
====================  ======================================================================

The ``select`` suite reads another source through ``SELECT_RTL``. At 24a5cb2
it failed as it must on three planted copies: a LUT4 ``INIT`` of ``16'hCACB``
(256 of 2,048 inputs wrong), swapped PFUMX inputs (1,024 wrong) and the
L6MUX21 written as an ``assign``, which synthesis maps into a fifth LUT4.

Link checker
~~~~~~~~~~~~

``rx_link`` follows the one-lane checker from 0df6c75. Each lane is written to
``RX_PRBS_LANE`` near index 100 of the boards, so that the reads which follow
the write see the zeroed counts, head and flags before any word of index 0
arrives. The bench expects no lock from a period in which the lane was
written, because that period was not checked whole on the new lane. The
checks fall into fourteen groups, ``select`` being new, and each group is run
once more with a wrong expectation of its own. ``run.sh`` builds and runs at
most four at a time (``RX_LINK_JOBS``). We ran ``bash tests/unit/rx_link/run.sh``
on 6e015ac:

============================================  ==================================================
Run                                           Result
============================================  ==================================================
release 2.2 RTL (checker on every lane)       fails, 1,895 passed and 515 failed: access 165,
                                              select 104, heads 69, words 64, status 62, clear
                                              18, errors 13, lost 12, lock 6, tags 2.
                                              ``RX_PRBS_LANE`` answers ``BAD_ADDRESS``, the old
                                              per-lane addresses answer ``OK``, and every count
                                              and head stays on lane 0
merged with the receive checker of 8ecc6bb,   passes, 2,598 checks. Every planted wrong
in a scratch checkout                         expectation and the wrong bit on the link caught
                                              in its group (1 to 177 failures each). The three
                                              faulty copies caught: ``tags`` with 512 words for
                                              300 and 27 errors on lane 4, ``clear`` with 257
                                              words after a clear and after a lane write in
                                              cycle 2 and 12 errors more on lane 2, ``live``
                                              with the lane locked after a realign 6 cycles
                                              after index 255. 8 min 12 s with the builds, four
                                              jobs on the shared machine
============================================  ==================================================

The faulty copies edit lines of ``rx_link_check.sv`` by their text, and
``run.sh`` stops when a line is not found exactly once. Every line of the three
was found in 8ecc6bb. Neither version of the bench
drives a count to its saturation at 0xFFFFFFFF (about 23 s of errors on a
lane), so saturation is not tested.

Memory test requests where they meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/unit/mem_meet`` runs the capture unit (``capture.sv``) in Verilator
with a rank model that starts every word at its own address, and plays the
bridge side of the offload itself. The bridge handles one command at a time,
so only this level can bring ``MEM_START`` and an offload request to
``cap_core`` in one cycle. The bench sends the offload request and
``MEM_START`` at ten delays from three phases of the bridge clock, and tells
each trial's case from the cycles in which ``cap_core`` decodes ``MEM_START``
and sees the request rise. The cases from two cycles before to two after
must each occur. Each trial must end as the interface document gives it:
whichever request arrives first wins and the other is ``REFUSED``, and in
the same cycle the memory test starts.

The resets are placed in the middle of a pass:

* SDRAM resets of one to three SDRAM cycles in a write and a read pass, which
  end before the core has seen them, with the test's request still up. The
  test must end aborted with every result 0, issue no command after the
  reset, leave the words it wrote as a run from the base, and start no pass
  until the next ``MEM_START``. The engine's load and pass strobes are
  watched for the last, because the controller is still initialising when
  the core drops the request and a pass started on it would write nothing.
  The next ``MEM_START`` comes during that initialisation and must run
  clean.
* ``MEM_START`` while the SDRAM domain is held in reset: running at once,
  clean after the reset.
* Core resets of one to five cycles in the read pass of a read-only test, in
  the read pass of a write and read test and in a write pass, with the next
  access in the first cycle after the reset ends. No READ or WRITE may come
  more than seven SDRAM cycles after the reset starts (two synchroniser
  flops, the cancel, the issue strobe and the command register, and the
  phase of the reset), ``MEM_STATUS`` and the results must read 0, and the
  next test must run clean.
* A bridge reset in a read pass, after which the test must end clean and an
  offload must return the rank's words.

On c264c66 the bench fails on the core reset in a read pass (known issue
29), and every other case passes. ``run.sh`` plants three faults in copies of
the capture RTL, built and run beside the real one, and each must fail with
its own check: the offload request winning a same-cycle meeting, the request
synchroniser of ``cap_memtest`` reset to 0, and a read pass stopped by the
reset of the offload FIFO.

USB time-out in a strobe cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/unit/usb_timeout`` runs ``usb_bridge`` alone in Icarus. The answer
under test is the six-byte read of ``BRIDGE_TIMEOUT``, with
``BRIDGE_TIMEOUT`` at 1024 and 1025. The chip takes the first two or five
bytes and then holds TXE# high. Its TXE# is set just after each edge from the
bridge's count, so that the count reaches zero in a cycle with ``usb_wr_n``
low: in mode 0 on a byte offered again (the limit of even parity), at full
rate on the first strobe after a two-cycle fall of TXE#. TXE# in that cycle
is low or high. A taken byte must leave the answer whole and
``BRIDGE_TIMEOUTS`` unchanged. A refused byte must cut the answer after the
bytes already taken, count one, and release ``usb_d`` one or two cycles later
with no strobe in the cycle of the expiry and none after it. Every mode,
byte and outcome must occur at least once. ``run.sh`` plants two faults, the
expiry without the wait for ``wr_n`` and a taken byte not counted as progress,
and runs the bridge of release 2.1, which expires in the strobe cycle in
mode 0. Each must fail with its message.

USB write replay
~~~~~~~~~~~~~~~~

``tests/unit/usb_replay`` runs ``usb_bridge`` alone in Verilator, with its
register and offload sides stubbed, on one clock for the chip and the bridge.
Its chip takes a strobe at the edge that ends the strobe cycle, with the TXE#
that it drove in that cycle. The bridge has only two sources of reply bytes,
and neither can be paced byte by byte, so the bus cases cannot be played with
their own arrivals. We place each case on a source instead:

1. A calibration run sends three answers with TXE# low in both modes: the
   reply to a ``BRIDGE_TIMEOUT`` write (2 bytes), a read of it (6 bytes) and an
   offload of two words (20 bytes). At full rate a byte is strobed at the edge
   after it reaches the queue, so the strobe cycles give the arrivals. The same
   run counts the strobes that follow a rise of TXE#, which gives ``L``, and it
   must be 1.
2. ``make_cases.py`` moves each case's TXE# pattern by up to six cycles against
   each source, smallest source first that carries as many bytes as the case,
   and takes the first position at which the rule still delivers every byte in
   order and each fault listed with the case, run through the fault model of
   ``tests/model/test_usb_replay_cases.py``, does not. A case that breaks the
   chip rule must lose order under the rule there. The script's own edge-by-edge
   copy of the rule gives the strobe of every cycle and must agree with the
   fault model on the host stream.
3. The bench plays every case at full rate and in the every-other-cycle mode,
   with TXE# high from the command until the case's cycle 0 and low after its
   pattern.

At full rate the host stream must equal the source's bytes, the strobes must
equal the rule's cycle by cycle, and no strobe may follow a high registered
TXE#. A case that breaks the chip rule is reported as an expected failure when
the host gets the rule's stream, and it fails when every byte arrives in
order, because then it did not reach its condition. The bridge is reset after
it, since a bridge that has taken bytes out of order may count more bytes
confirmed than it queued. In the other mode every case, the one-cycle pulse
included, must arrive in order with no two strobes in adjacent cycles.

The bench also checks ``BRIDGE_WRITE``: 0 after the board reset and after a
bridge reset, ``REFUSED`` with no change for any value above 1, reads of the
mode, ``BAD_ADDRESS`` at 0xF005, 0xF006 and 0xFFFF, and the switch. The reply
to the write that selects full rate must have its strobes apart and the next
read reply six strobes in six cycles, and the reverse on the way back.

Random runs offload 64 words with every word loaded before the command: one
with TXE# always low and 20 with stalls of two to five cycles at full rate,
one always low, ten with single-cycle stalls and five with two to five cycles
in the every-other-cycle mode. Each must arrive exact and meet the bound of
``RATE`` above, here with the window counted in the bench. Five runs with
single-cycle stalls at full rate must lose order and are expected failures.

``run.sh`` then plays the plan four more times, each with a planted bad input
that its own check must catch: a chip that drops the second cycle of every
high run (order), a strobe against a high registered TXE# added to what the
chip sees (gate), a strobe in the cycle after each strobe in the
every-other-cycle mode (spacing), and an offload source that withholds a word
for 20 cycles in mid-offload (rate).

==========================================  ================================================
Run at fe35ff3                              Result
==========================================  ================================================
``usb_replay`` on ``rtl/``                  passes, 195 checks, 63 s with the build; every
                                            case placed at its own alignment, the
                                            one-cycle pulse and five random pulse runs
                                            lose order as expected, every full-rate rate
                                            equal to its bound; all four plants caught (9
                                            order, 54 gate, 48 spacing, 12 rate failures)
the same on the bridge of ecd2d76           fails, 49 passed and 35 failed: ``BRIDGE_WRITE``
(release 2.1 bridge)                        answers ``BAD_ADDRESS`` and no full-rate case or
                                            run is played; every case and random run in the
                                            every-other-cycle mode passes
copy with the strobe not gated by TXE#      fails: the calibration measures ``L`` = 2, cases
                                            unplaceable, gate, order, trace and rate failures
copy whose mode follows the register at     fails: both switch checks and 15 spacing failures
once
copy that waits one more cycle after each   fails: 20 rate and 8 trace failures
fall of TXE#
==========================================  ================================================

The copies were made under ``build/`` from ``rtl/ctrl/usb_bridge.sv`` of
fe35ff3 by a one-line edit each and run with ``RTL=``.

One outcome is outside the specification: after the one-cycle pulse at full
rate the bridge of fe35ff3 had taken three bytes for an answer of two and held
``usb_d`` with no further strobe, which the time-out would end. The chip rule
rules this case out, so the bench resets the bridge and goes on.

Planted faults in register copies and the SDRAM controller
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make plants`` shows that the simulation checks on the register copies and
pipelined decisions of releases 2.5 and 2.6 fire, and that ``mem_row_edges``
sees an SDRAM ACTIVE timer one cycle short. It runs three scripts in
turn. Each copies RTL under ``build/plants``, replaces whole lines in the copy
and passes only when every faulted run stops on the expected message. A
missing anchor line, a missing verilator or a run that passes on its copy
fails them.

* ``tests/plants/list_copy_faults.py`` plants faults for the bank decision
  check of ``tap_engine``, the history copies and the map step copy check of
  ``tap_list``, which also compares ``arm_copy`` with ``arm_late``. It copies
  ``rtl/taps`` and runs the ``taps`` or ``list`` suite on the copy through
  ``TAPS_RTL`` or ``LIST_RTL``.
* ``tests/plants/top_copy_faults.py`` plants faults for the transmit copy
  assertion of ``timeline``, the ahead index check of ``tap_engine`` and the
  reset copy check of ``korat_tb``, which no unit bench reaches in the whole
  design, and for the tRC check of the SDRAM devices. It copies ``rtl/`` and
  runs ``latency_min``, or ``mem_row_edges`` for the SDRAM fault, on the copy
  with ``tb/run.py --design``.
* ``tests/plants/dsp_faults.py`` plants a fault for the enable copy check of
  ``dft16`` and runs the ``dft`` suite on a copy of ``rtl/dsp``.

Every top-level fault needs a simulator of its own. The six are built side
by side, so ``make plants`` takes about 7 minutes and stays outside CI. It ran
with the scripts of 9fe79ab on the RTL of 5500bf2, which 9fe79ab leaves
unchanged, on 15 cores, in 6 min 44 s:

===============================  ======================  ==============================================
Fault in the copy                Run stopped             Failure line
===============================  ======================  ==============================================
``swap_index`` taken two         ``destinations_9`` and  index 2046 at 122,975 and index 510 at 30,815
periods before ``tl_index``      ``reset_build_9``       (bank or ramp position)
``active`` and the swap          ``arm_guard``           index -2 at 34,355 (bank or ramp position)
indices through one more
register before the
subtractions
subtractions on                  ``full_9``              index -2 at 105 (bank or ramp position)
``beam_index_copy`` instead of
``beam_index_ahead``
``middle_q`` one cycle late      ``full_9``              ``MISMATCH index 2048 destination 1``
``arm_copy`` loaded from         ``list``                stream 0 at 21,425 (map step copy)
``do_arm``
``copy_index`` loaded from       ``latency_min``         ``[195442708] %Fatal: timeline.sv:129``, the
``tl_index[7:0]``, without the                           transmit copies differ from the timeline
increment
``copy_sample_start`` held       ``latency_min``         ``[195388456] %Fatal: timeline.sv:129``, the
                                                         transmit copies differ from the timeline
reset copy 13 (stream maps of    ``latency_min``         ``FAIL reset copy at 375.260 us``,
lanes 5 to 8) released through                           ``dut.u_core.rst_n[6]`` released at core edge
a third stage                                            52 (2842.883 ns), ``dut.u_tx.rst_n`` released
                                                         at core edge 51 (2832.031 ns)
``rst_n[6]`` of ``u_core``       ``latency_min``         ``FAIL reset copy at 375.260 us``,
taken from the reset pin                                 ``dut.u_core.rst_n[6]`` released at core edge
``rst_n`` of ``korat_top``                               0 (-0.001 ns), ``dut.u_tx.rst_n`` released at
                                                         core edge 51 (2832.031 ns)
``beam_index_ahead`` wired to    ``latency_min``         index -8 at 195,583,769, not on
the arrival register                                     ``beam_index_ahead`` a cycle before
``taps_beam_index_copy``
DFT take copies loaded from      ``dft``                 ``[235]``, an enable copy differs from its
``stage[DONE-1]``                                        stage (forward transform)
``RC_TOP`` at ``T_RC - 3``       ``mem_row_edges``       ``FAIL sdram at 342.388 us: sdram 0: activate
                                                         of bank 0 7 cycles after activate (tRC)``, the
                                                         first of six ACTIVE pairs, 24 failures on the
                                                         four devices
===============================  ======================  ==============================================

The unit faults took 28 to 85 s each, the top-level ones 289 to 306 s each,
of which the build is most, and the DFT fault 12 s. The unchanged RTL passes
``taps``, ``list`` with 4,910 checks, ``dft`` with 3,996 checks,
``latency_min`` with 10,910 checks (all on 5500bf2) and ``mem_row_edges`` with
193,357 checks (9fe79ab). ``RC_TOP`` at ``T_RC - 3`` in ``cap_sdram`` makes
the controller's ACTIVE timer one cycle short. Before ``mem_row_edges``, it
passed every test in CI: no CI test closed a row at tRAS and opened the next
row of the bank at once.

* The bank decision reads the list one cycle late by design. A second
  register in front of the subtractions passes every other case, because the
  unit bench presents each beam two periods after its index, and the only beam
  inside the lag is index -2 after the swap at index 0 of ``arm_guard``. Its
  ``dsum`` is zero from either bank, so only the check sees it.
* A wrong ahead index also moves the decision. The ahead check comes first in
  the same block, so the fault stops on its own message.
* The DFT fault, with the enable copy check taken out, fails every vector of
  the ``dft`` suite (24,714 checks failed and none passed, in a scratch run
  outside the script).
* The held sample start is seen in the first sample period of the timeline,
  and the index copy one edge after the first period end, 5 core cycles later.
* The late reset copy is reported under all three names of copy 13
  (``dut.u_tx.reset_copy[13]``, ``dut.core_rst_n[13]`` and
  ``dut.u_core.rst_n[6]``), and the pin under ``dut.u_core.rst_n[6]`` alone.
  Both runs pass every other check, so the reset copy check is the only one
  that sees them.
* A third stage placed inside ``korat_core``, between its ``rst_n[6]`` port
  and ``map_rst_n[1]`` of the tap engine, is not seen, because the check names
  the core's port and not the tap engine's. On a970823 ``latency_min`` passed
  that copy with 10,910 checks. That fault is not in the script.

Not modelled
------------

* ``CAP_ARM`` during an offload. The bridge handles commands one at a time and
  the offload command ends only after its last byte, so an arm cannot meet an
  offload at the pins. ``trigger_offload`` shows an arm sent right behind the
  offload answered ``OK`` after it, and the capture unit's own testbench covers
  the refusal.
* ``MEM_START`` or an ``SDRAM_DQ_PHASE`` write during an offload, and
  ``MEM_START`` meeting an offload request in the same core cycle, for the same
  reason. ``mem_requests`` shows only the offload refused while a test runs,
  and the unit test ``mem_meet`` covers the meeting at the capture unit.
* The phase window of the board. The devices' read window is a setting of the
  scenario, and the write window follows from the setup and hold checks, with
  no jitter or slow edges.
* Data retention of the rank. The device models keep their contents across an
  SDRAM reset, so a capture taken before the reset reads back exactly after it.
* Setup and hold windows. A flop takes its input exactly at the edge, so
  ``clock_sweep`` shows that no phase breaks the logic, but not how a
  synchroniser settles.
* Jitter, duty-cycle error and slow edges on any clock or lane. The trim in
  ``skew_trim`` assumes 25 ps per DELAYF step.
* Bit-level timing of the USB chip beyond its clock-to-output delay.
