Trace capture
=============

The capture unit records up to 12 of the 32 sample streams into the SDRAM
rank on a trigger and reads the rank back for the host. It spans three clock
domains: the core (92.16 MHz) chooses and packs the samples, the SDRAM domain
(133.12 MHz) runs the rank, and the bridge domain (60 MHz) hands words to the
USB bridge. Two dual-clock FIFOs join them, the capture FIFO from the core to
the SDRAM domain and the offload FIFO from the SDRAM domain to the bridge.
The stream numbering, the packing rule and the registers are those of the
specification (section Trace capture) and the interface (Register map).

Rows and packing
----------------

A row holds every chosen stream at one sample index. The output streams arrive
several periods after the input streams of the same index, so we hold the
input side back and build each row when the outputs arrive.

* Every period, in the six cycles after ``port_valid``, the two port samples
  that row slots ``2j`` and ``2j + 1`` would need are written to a delay RAM
  at ``{index mod 16, j}``, with index bits 11 to 4 as a tag. Slots that name
  an output stream write a don't-care sample.
* In the six cycles after ``out_valid``, slot pair ``j`` takes its output
  samples from the held ``out_data`` and its port samples from the delay RAM
  at the same address. A port entry whose tag does not match reads as zero,
  which covers indices that the port stream never delivered, such as those
  that fell in a core reset.
* The delay RAM is 16 periods deep. The contract bounds the latency from the
  port stream to the output stream at 14 periods (``LATENCY - E - 2``), so
  entries are never overwritten before they are read.
* The packer takes 0, 1 or 2 samples per cycle into a 64-bit accumulator and
  emits a word whenever 64 bits are full, LSB first. Sample ``k`` therefore
  starts at bit ``24 k`` of the image, which is the group rule of the
  specification. After the last row we feed zero samples until the sample
  count is a multiple of 8, so the image ends on a whole group of three words.

Twelve streams take 12 samples in 6 cycles, two per cycle, which is why the
row side has two lanes. The packer then produces at most 48 bits per cycle,
under one word per cycle.

Arming, trigger and status
--------------------------

============  ============  ==============================================================
State         Next state    When
============  ============  ==============================================================
idle          flushing      ``CAP_ARM`` while no offload runs, which starts the FIFO flush
flushing      armed         the flush handshake is done and the rank is initialised
armed         running       a trigger arrives
armed         idle          the SDRAM side resets the FIFO, which sets ``aborted``
running       idle          the last word is in the FIFO, which sets ``done``
running       idle          the SDRAM side resets the FIFO, which sets ``aborted``
============  ============  ==============================================================

* The trigger is a rising edge of ``trig_in`` (two-flop synchronizer) or a
  write to ``CAP_TRIGGER``. Row 0 is the first row whose ``out_valid`` comes
  after the trigger, and its index is ``t0`` (``CAP_START_INDEX``).
* Pin edges in any state other than armed are counted in
  ``CAP_TRIG_IGNORED``. A ``CAP_TRIGGER`` write when not armed is answered
  ``OK`` and has no effect.
* ``trig_out`` is high while the state is running.
* ``CAP_COUNT``, ``CAP_LENGTH`` and ``CAP_SELn`` can be written only in idle.
  ``CAP_COUNT`` outside 1 to 12, a ``CAP_COUNT`` whose image limit is below
  the present ``CAP_LENGTH``, and a ``CAP_LENGTH`` of zero or beyond the image
  limit for the current count are refused, and nothing changes. These
  settings, ``OFF_START`` and ``OFF_LENGTH`` survive a core reset. The status
  flags, ``aborted`` included, ``CAP_START_INDEX``, ``CAP_WORDS`` and
  ``CAP_TRIG_IGNORED`` clear, also when the SDRAM domain was reset with the
  core (a loss of the chassis reference resets both).
* A word that meets a full capture FIFO is dropped and sets ``overflow``.
  ``CAP_WORDS`` counts the words the FIFO accepted.

The image limit is the largest ``CAP_LENGTH`` for which ``3 ceil(CAP_LENGTH
CAP_COUNT / 8)`` words fit the 2^23 words of the rank, that is
``floor(22,369,616 / CAP_COUNT)``. At 12 streams this is 1,864,134 samples
(121.4 ms), the same as the model's ``capture.length_limit``.

Offload
-------

The bridge raises ``off_go`` when the host sends the offload command. The
bridge side holds a request to the core for the whole offload. The core
answers it with ``REFUSED`` while a capture is flushing, armed or running, and
otherwise marks the offload as running and hands over ``OFF_START`` and
``OFF_LENGTH``. An arm and an offload request that reach the core in the same
cycle go to the arm. Once accepted, the bridge side flushes the offload FIFO,
and the SDRAM side loads the start and length while it holds for that flush.

================================  ====================================================
Case                              Outcome
================================  ====================================================
SDRAM domain in reset             ``off_answer`` = 2 (``IN_RESET``), no words
Core in reset                     ``off_answer`` = 2 (``IN_RESET``), no words
Capture flushing, armed, running  ``off_answer`` = 3 (``REFUSED``), no words
Otherwise                         ``off_answer`` = 0, ``OFF_LENGTH`` words, ``off_end``
SDRAM reset during the words      remaining words are zero, ``off_end_status`` = 5
Bridge reset during the words     the offload ends, the core sees the request drop
``off_go`` in the handshake       waits for it, then is answered as above
after a bridge reset
================================  ====================================================

The word on offer is a register loaded from the FIFO, so a reset of the FIFO
never changes a word that the bridge has started to send.

The start, length and refusal that the core hands over carry no reset. They
change only when the core sees a new request edge, so a core reset never
changes them while the bridge side takes them. The bridge side sees the core
reset through a synchroniser that the core reset clears (``core_up``). That
clear lands at any point of a bridge cycle, so ``core_up`` feeds one register
on the bridge clock (``core_running``) that only the offload reset clears.
The idle and ``ASK`` decisions read that register, and every flop that one of
them loads sees the same view of the core reset.

Crossing FIFOs
--------------

Both FIFOs use Gray pointers through two-flop synchronizers, and both reset
and flush as units. Each side runs its own copy of a four-phase handshake:

1. A side that resets or flushes raises its request. From then on it holds
   its pointers at zero and is not ready.
2. The other side sees the request through a synchronizer, holds its own
   pointers at zero, and acknowledges.
3. The requester drops its request eight cycles after it sees the
   acknowledge. The other side releases when it sees the request drop, and
   the requester releases when it sees the acknowledge drop.

A side's reset puts it straight into step 1. Its local pointers clear at
once, but the Gray pointer that crosses is cleared only once the other side is
known to hold, so the other side never sees a pointer jump while it runs. The
eight-cycle dwell lets the cleared pointer pass the synchronizer and Gray
decode on the far side before that side may release. Each side treats a
request from the other as not ready: the writer reports full and the reader
reports empty. Full and free are registered. Full keeps two words in hand,
and free keeps four, so the SDRAM side, which issues reads only against free
space, never pushes into a full offload FIFO.

The write side decodes the read pointer in two registered steps of one LUT
level each, a cycle later than a decode in one step. That only makes full and
free more cautious. The dwell still covers it: the write side has the cleared
pointer decoded four of its cycles after the pointer clears, and it releases
no earlier than two of its cycles after the eight-cycle dwell, so two of its
cycles must fit in the dwell (at worst two core cycles, 21.7 ns, against
eight SDRAM cycles, 60 ns). The read side compares Gray codes for equality
and needs no decode.

The capture FIFO is 2,048 words of 64 bits in eight DP16KD. The core fills it
at 4.5 words per period (69.1 M words/s at 12 streams), and the SDRAM side
empties it at up to one word per cycle. The longest pause on the SDRAM side is
a refresh that meets an open row, under 20 cycles, so a few dozen words would
do. The offload FIFO is 512 words in two DP16KD. The delay RAM takes two more,
12 DP16KD in all.

SDRAM controller
----------------

The four devices form one rank with shared command and address, in BL1 mode
with CAS latency 3 (mode register 0x030). Word address ``{bank, row,
column}`` maps straight to the device address. The controller keeps at most one
row open and issues a single-word WRITE or READ every cycle while it has
work in that row, so no burst has to be filled in advance.

* Initialisation: COMMAND INHIBIT for ``SDRAM_INIT_CYCLES`` (26,624 cycles,
  200 us), PRECHARGE ALL, eight AUTO REFRESH, LOAD MODE REGISTER. ``sd_dqm``
  is high until then. ``CAP_STATUS.sdram_ready`` follows the end of this
  sequence.
* The devices keep their power, their contents and an open row while the
  SDRAM clock stops, and that row must close within tRAS(max), 120 us after
  its ACTIVE. Only the first initialisation after configuration therefore
  waits the 200 us. Every initialisation after an SDRAM reset issues PRECHARGE
  ALL after 16 cycles of COMMAND INHIBIT on the restarted clock, more than
  the tXSR of a self refresh exit, and goes on with the same refreshes and
  mode load. The controller tells the two apart by ``powered``, a flop with no
  reset that configuration starts at 0 and the first PRECHARGE ALL sets.
* Refresh: a request every ``SDRAM_REFRESH_CYCLES`` (2,000) cycles. An open
  row is closed first, which can delay a request by up to about 10 cycles, so
  the interval stays under the 2,078 cycles of the specification.
* Writes have priority over reads. A write row stays open until its last
  column is written, a refresh is due, or the capture FIFO flushes. A read
  row closes once capture words wait. Reads go at most every other cycle,
  which still gives 66 M words/s, far above the bridge.
* Timing in cycles: tRCD 2, tRP 2, tRAS 5, tRC 8, tRFC 9, tMRD 2, tWR 2.
* Each command is decided a cycle ahead. The issue strobes are registers,
  and the strobes of the next cycle are formed from the state flags, the
  timers, the skid count and the work flags together with the strobes of
  the current cycle. The timers are thermometer codes, so a timer that will
  be zero in the next cycle is one bit and the strobe that loads it. A
  decision is three or four LUTs deep.
* The command register is formed from the strobes and the addresses, and
  commands and write data move together, so the spacing of the timers holds
  at the pins.
* Capture words pass a four-word skid. Its take strobe is a register, so the
  FIFO read enable starts at a flop. Each word passes two registers on its
  way in, because the block RAM output arrives 4.26 ns after the clock, and a
  word counts for a write one cycle after it is taken.
* The controller sees a flush of either FIFO one cycle late, so one command
  of the flushed work can still issue. Its data is dropped with the work: the
  skid and the write address clear, and a read in the flush is not counted.

The load at 12 streams is 69.1 M words/s, 52% of the 133.12 M cycles/s. With
words waiting, the skid holds two and writes go every cycle. A row change
stops writes for 5 cycles (tWR, PRECHARGE, tRP, ACTIVE, tRCD) once per 512
words, and a refresh for 14 cycles (close the row, tRP, AUTO REFRESH, tRFC,
ACTIVE, tRCD) once per 2,000 cycles. The W writes of 2,000 cycles then give
W + 5 W / 512 + 14 = 2,000, W = 1,967, or 98.3% of the cycles, against the
70% of the bandwidth budget. The testbench of the controller alone
(``tests/unit/sdram``) measures 98.35% over 40,000 cycles.

Interface timing
----------------

Every SDRAM pin is launched or captured by a register in its own I/O cell, so
the pin timing does not depend on placement. ``cap_pins`` holds these cells and
the register copies that feed them, and the top level places it between the
capture unit and the pins.

* ``sd_clk[1:0]`` come from ODDRX1F on ``sdram_clk`` with D0 = 0 and D1 = 1,
  an inverted copy of the SDRAM clock, so the devices sample on the falling
  edge of ``sdram_clk``.
* Command, address, CKE and DQM leave through ODDRX1F on ``sdram_clk`` with D0
  and D1 tied together. We read the ECP5 and ECP5-5G High-Speed I/O Interface
  technical note (section on the generic x1 DDR output, GDDRX1_TX.SCLK) as
  ODDRX1F taking D0 and D1 on the rising edge of SCLK and sending D0 while
  SCLK is high and D1 while it is low, so equal inputs give a plain output
  register on the rising edge. The model in ``sim/ecp5/ODDRX1F.v`` does the
  same. One copy of the controller's command register sits behind the command
  pins.
* DQ uses the SDRAM PLL CLKOS (``sdram_dq_clk``), 45 degrees (0.939 ns) after
  CLKOP. Write data leaves through ODDRX1F, the output enable through the
  tristate register (OFS1P3BX into BB), and read data is taken by an input
  register (IFS1P3DX). nextpnr-ecp5 0.11 packs all three into the I/O cell and
  stops with an error if it cannot. An I/O cell has one clock and one
  set/reset input, so all three share ``sdram_dq_clk`` and the DQ reset of
  their device.
* Each device's group of 16 DQ has its own copies of the write data, the
  output enable and the DQ reset, and its own copies of the two windows below.
  How the copies reach ``sdram_dq_clk`` and how read data comes back depend on
  the DQ clock step (DQ clock phase, below).

We use one phase for read capture and write launch because the cell has one
clock. A later capture phase helps the read setup and costs the same amount of
write setup. With CLKOP alone the read setup is -0.36 ns, and with the 45
degree CLKOS both sides of both budgets are positive. The DQ cells use the
rising edge for both directions, because opposite edges leave less margin.

Cycles are counted from the rising edge on which the controller registers its
issue strobes. The strobes are decided in the cycle before that edge.

The table is for a DQ clock step ``s`` of 0 to 31. The phase is
``φ = s T / 32`` for steps 0 to 19 and ``φ = (s - 32) T / 32`` for steps 20 to
31, which take their words one SDRAM cycle earlier (Latency wrap, below).

==============================================  =========================================
Event                                           Time
==============================================  =========================================
issue strobes and addresses registered          edge 0
command register, write data register           edge 1
command copy, write data and enable copies      edge 2
second command copy, later data copies          edge 3
write word on ``sdram_dq_clk`` (write window)   edge 3 plus φ
command, write data and enable at the pins      edge 4 (DQ φ later)
device samples the command and write data       falling edge after edge 4
read data in the input register                 edge 8 plus φ
read data on ``sdram_clk`` (read window)        falling edge after edge 8, edge 9 or
                                                falling edge after edge 9
read data in ``dq_in`` of ``cap_pins``          edge 10
read data in ``dq_in_q``                        edge 11 (``READ_DELAY`` = 10 after edge 1)
==============================================  =========================================

A WRITE and its data reach the devices in the same clock cycle at every
step. The second command copy and the later data copies are new in the next
image, and they move every command and the read return one cycle later than
in release 2.1 (``READ_DELAY`` was 8). The read window adds one more cycle.

Budget
~~~~~~

The budget is for T = 7.512 ns. Times run from the rising edge of CLKOP at
the clock root, and every I/O cell sees its clock 0 to 0.3 ns after that edge
(CLKOS 0.939 ns later). Figures marked **assumed figure** are board or clock
network figures that must be replaced by the board's and the routed design's.
The device figures are from the 128Mb: x4, x8, x16 SDRAM data sheet (Micron),
section Electrical Specifications, table Electrical Characteristics and
Recommended AC Operating Conditions, column -75. The FPGA figures are from the
Project Trellis ECP5 timing database for speed grade 8 (cell types
``IOLOGIC:MODE=ODDRX1F``, ``IOLOGIC:MODE=IREG`` and ``PIO:IOTYPE=LVCMOS33``),
minimum to maximum over its three corners.

======================================================  ============  ===========================
Term                                                    Value (ns)    Source
======================================================  ============  ===========================
ODDRX1F clock to output                                 0.739-0.743   Trellis database
LVCMOS33 output buffer                                  1.819-2.193   Trellis database
LVCMOS33 input buffer                                   0.921-0.970   Trellis database
input register setup, hold                              0.317, 0.258  Trellis database
clock insertion spread over the SDRAM I/O cells,        0-0.3         **assumed figure**
both PLL outputs
PLL jitter and CLKOS phase error, each budget           0.1           **assumed figure**
board flight with load, ``sd_clk`` (two devices)        0.5-1.0       **assumed figure**
board flight with load, command and address (four)      0.7-1.4       **assumed figure**
board flight with load, DQ (one device)                 0.3-0.6       **assumed figure**
tAS, tCMS, tCKS, tDS (input setup, tIS below)           1.5           data sheet
tAH, tCMH, tCKH, tDH (input hold, tIH below)            0.8           data sheet
tAC(3), access time at CAS latency 3                    5.4           data sheet
tOHN, output hold without load                          1.8           data sheet
======================================================  ============  ===========================

The data sheet also gives tOH = 3.0 ns with its test load. Our DQ lines carry
far less than that load, so we use tOHN, the no-load figure.

Output arrival at the device pins, ODDRX1F, buffer and board:

* ``sd_clk`` rising edge (falling edge of CLKOP): 3.756 + 0.739 + 1.819 + 0.5
  = 6.814 ns to 3.756 + 0.3 + 0.743 + 2.193 + 1.0 = 7.992 ns.
* command and address: 3.258 to 4.636 ns.
* write data on CLKOS: 3.797 to 4.775 ns.

Read data is valid at the input register from the latest second clock edge
after the READ plus tAC to the earliest third edge plus tOHN, with the DQ
flight and input buffer added: 7.992 + 2T + 5.4 + 0.6 + 0.970 = 29.986 ns to
6.814 + 3T + 1.8 + 0.3 + 0.921 = 32.371 ns. The input register samples it at
the CLKOS edge 4T + 0.939 ns after the launch, 30.987 to 31.287 ns.

==============================================  =========================================  =======
Path                                            Margin                                     Value
==============================================  =========================================  =======
Command and address, setup at the devices       6.814 - 4.636 - tIS - 0.1                  0.578
Command and address, hold at the devices        T + 3.258 - 7.992 - tIH - 0.1              1.878
Write data, setup at the devices                6.814 - 4.775 - tIS - 0.1                  0.439
Write data, hold at the devices                 T + 3.797 - 7.992 - tIH - 0.1              2.417
Read data, setup at the input register          30.987 - 29.986 - 0.317 - 0.1              0.584
Read data, hold at the input register           32.371 - 31.287 - 0.258 - 0.1              0.726
==============================================  =========================================  =======

Each FPHASE step of CLKOS (0.235 ns) moves the write setup and the read setup
by the same amount in opposite directions, so 45 degrees is the best setting
for these figures. At 3 steps the read setup falls to 0.349 ns, at 5 steps the
write setup to 0.204 ns. The phase is a parameter of the top level
(``SDRAM_DQ_FPHASE``), and it must be set again once the board and the routed
clock insertion are known.

The bus turns around with several idle cycles, because reads and writes never
share a row and a row change takes a precharge and an activate, 4 cycles or
more. The devices release DQ within tHZ(3) = 5.4 ns of the last read edge.

Two transfers between the PLL outputs stay inside ``cap_pins``. Both clocks
come from one PLL, so the phase between them is fixed for a given step, and
the windows below keep it bounded at every step.

DQ clock phase
--------------

``SDRAM_DQ_PHASE`` moves CLKOS through the dynamic phase ports of the SDRAM
PLL (``cap_phase``, core domain). A fixed launch and capture inside
``cap_pins`` would see the whole period go by as the step runs from 0 to 31,
so at some step the write word would meet its DQ clock edge and the read word
its ``sdram_clk`` edge. Instead each transfer has three registers, half a
period apart, and the step chooses one of them (the window). The choice keeps
every transfer window between 14 and 29 steps (3.29 to 6.81 ns), so there are
at least 14 steps of setup and 3 steps of hold plus the clock-to-output delay.

=====================  =================================  ===============================  ==============
Window                 Write launch (to edge 3 plus φ)    Read capture (from edge 8 + φ)   Steps
=====================  =================================  ===============================  ==============
write early            edge 2 (``data_copy``)             (none)                           20 to 29
write middle           falling edge after edge 2                                           30, 31, 0 to 13
write late             edge 3 (``data_late``)                                              14 to 19
read early                                                falling edge after edge 8        20 to 31, 0 to 2
read middle                                               edge 9                           3 to 18
read late                                                 falling edge after edge 9        19
=====================  =================================  ===============================  ==============

* Write data. Each of the three launch registers has its own register on
  ``sdram_dq_clk``, so the crossing is flop to flop and the choice is a mux
  timed inside the DQ clock in front of the DQ cells.
* Read data. The input register feeds a rising-edge and a falling-edge
  register on ``sdram_clk`` directly. The early window takes the falling-edge
  word a cycle later, and ``dq_in`` takes the chosen word on edge 10 at every
  step.
* The windows are one-hot registers in ``cap_phase`` that follow the step in
  force. Each device copies them on its own clock, one copy on ``sdram_clk``
  for the read mux and one on ``sdram_dq_clk`` for the write mux. They change
  only while the DQ bus is idle, so they are quasi-static.

The transfer bounds for the crossing check are 2.8 ns for both directions:
the 3.29 ns of the shortest window less input setup, the clock insertion
spread and the PLL jitter of the budget. nextpnr does not time paths between
two clocks, so the release run checks them against the ``Max delay`` lines of
the routed report. The pre-route script moves every DQ clock register and
capture register to its DQ cell and every launch register to its DQ clock
register (floorplan notes).

Latency wrap
~~~~~~~~~~~~

The step goes round the period, but the latency cannot, so somewhere between
two neighbouring steps the DQ clock edge that takes a word moves by a whole
cycle. A host sweep shows a window that contains that point as two pieces
with a false edge at the wrap. The wrap is therefore placed where no board in
the ranges of the budget has a read window. Steps 20 to 31 act as steps -12
to -1 (``ψ = s - 32``), and steps 0 to 19 as themselves, so the phase runs
from -12 to 19 steps without a jump.

The limits come from the budget table, taking every term at the end that
widens the window, with ``ψ`` in steps of T/32 = 0.235 ns:

* Read setup. The earliest data start is 6.814 + 2T + 5.4 + 0.3 + 0.921 =
  28.459 ns, and with setup and jitter the sample must be at 28.876 ns or
  later. The latest sample at ``ψ`` is 4T + 0.3 + 0.235 ``ψ`` = 30.348 + 0.235
  ``ψ`` ns, so no board reads below ``ψ`` = -6.3.
* Read hold. The latest data end is 7.992 + 3T + 1.8 + 0.6 + 0.970 = 33.898
  ns, and with hold and jitter the sample must be at 33.540 ns or earlier. The
  earliest sample is 30.048 + 0.235 ``ψ`` ns, so no board reads above ``ψ`` =
  14.9.
* The wrap lies between ``ψ`` = W - 1 and W - 32, so every read window stays
  whole for W from 16 to 25.
* Write. The latest device clock (7.992 ns) and the earliest data (2.858 +
  0.235 ``ψ`` ns) put the setup edge at ``ψ`` = 15.1 at the most. The earliest
  device clock (6.814 ns) and the latest data held until the next launch
  (T + 3.836 + 0.235 ``ψ`` ns) put the hold edge at ``ψ`` = -15.5 at the
  least. One board's write window is T less tIS, tIH and jitter, 5.0 ns or
  21 steps, and the board ranges move it by 9 steps, so the write windows of
  all boards cover 30.5 of the 32 steps and no wrap keeps every one whole.

We take W = 20. It leaves 4.1 steps above the latest read window and 5.7
steps below the earliest one, and it keeps the budget's own write window
(``ψ`` = -6.3 to 5.9) whole. Below 19 the early read window would reach 30
steps and need a fourth capture register. A board with an early device clock
and late write data can have its write hold edge below ``ψ`` = -12, and a
write sweep then passes at its first step, which marks an open end and not an
edge.

Taking steps 20 to 31 a cycle earlier changes only the window choice:

* Write. The word leaves ``data_copy`` on edge 2 and is taken by the DQ clock
  edge at 2 + ``s``/32 (3 + ``ψ``/32), a window of 20 to 29 steps. Steps 30 and 31
  use the falling edge after edge 2 (14 and 15 steps). The word is at the pins
  from edge 4 plus ``ψ``, with its WRITE.
* Read. The input register takes the word at 7 + ``s``/32 (8 + ``ψ``/32), and
  the falling-edge register takes it after edge 8, a window of 17 to 28
  steps. It reaches ``dq_in`` on edge 10 through the early window, as at
  steps 0 to 2, so ``READ_DELAY`` is unchanged.

Stepping works as follows:

* One step takes a slot of 16 core cycles. PHASEDIR is set at the start of
  the slot, and PHASESTEP is high from cycle 4 to cycle 11, so every port is
  steady for 4 core cycles (43 ns, more than one 30.72 MHz reference period)
  before and after each edge of the pulse. A move goes the shorter way round,
  16 steps at most, 2.8 us.
* A new step starts only when ``dq_idle`` from the controller, seen through
  two flops, says that no row is open, no capture word waits and no read is in
  flight. The refusals of the interface keep captures, offloads and tests away
  while the phase moves, and ``dq_idle`` covers capture words that are still
  draining after the capture has ended in the core.
* The step in force counts the pulses and is the PLL's state, so nothing in
  ``cap_phase`` has a reset. A core reset stops the core clock, and a pulse
  then stays high until the clock returns, which moves CLKOS by the one step
  that is counted.
* The controller counts the releases of the SDRAM reset in a 3-bit Gray
  counter that has no reset. ``cap_phase`` compares it with the count it has
  last served. A new count starts a PHASELOADREG pulse in the same slot form,
  which returns CLKOS to its static step 4, and stepping then resumes towards
  the setting. The count also shows an SDRAM reset that began and ended while
  the core clock was stopped, unless eight of them did.
* ``CAP_STATUS`` bit 6 and the start of an armed capture or a memory test
  wait for the phase to be in force (no reload pending, step equal to the
  setting).

We read the ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide
(section Dynamic Phase Adjustment) for the ports as follows. The guide's text
could not be found again for the present change, so this is the reading of the
interface document and of the port list of the EHXPLLL primitive, and every
item below is unconfirmed:

=================  ====================================================  ======================================
Port or parameter  Our reading                                           How the design covers it
=================  ====================================================  ======================================
``DPHASE_SOURCE``  ``ENABLED`` takes the phase from the ports,            set to ``ENABLED`` on the SDRAM PLL
                   otherwise the ports are ignored
``PHASESEL1:0``    chooses the output that moves, 00 for CLKOS           held at 00 from a constant
``PHASEDIR``       0 moves the output later, 1 earlier                   parameter ``DIR_LATER`` of
                                                                         ``cap_phase``, changed only with the
                                                                         port steady for 4 core cycles
``PHASESTEP``      each pulse moves one eighth of a VCO cycle; the       8 core cycles high and 8 low, so
                   edge that acts and any sampling clock are not given   either edge and any clock up to the
                                                                         reference's act exactly once
``PHASELOADREG``   a pulse returns the output to its static CPHASE and   the same pulse form as PHASESTEP
                   FPHASE
=================  ====================================================  ======================================

Memory test
-----------

``cap_memtest`` runs in the SDRAM domain and drives the controller through a
test port of its own. In a write pass its words replace the capture skid as
the source of WRITEs, and in a read pass the read return goes to the checker
instead of the offload FIFO. The controller otherwise works as for a capture
or an offload, with the same row handling and refresh, so writes go one per
cycle and reads one every other cycle.

* The pattern word register loads ``s[0]`` to ``s[63]`` from ``MEM_SEED`` at
  the start of each pass and steps by 64 bits on every WRITE of a write pass
  and on every returned word of a read pass. Every bit of the next word is an
  exclusive-or of a few bits of the present one. The passes never overlap,
  and the controller takes each word at its WRITE, so one register serves
  both.
* The checker is three register stages. The returned word is registered
  first. The second stage holds the failing-line mask, the error flag of each
  device (taken from the word and the pattern directly, so that the word
  register still holds the word) and the word with its address. The third
  stage adds the flags to the counts and keeps the first failing word. A read
  pass ends when the last word has returned and three more cycles have
  passed.
* Each of the 64 lines of the mask is a function of the registered DQ bit,
  its pattern bit, the read flag and the line's own output, into the D input
  of its flip-flop. A line sets on its first wrong value and holds until the
  clear. We do not set it through the clock enable, because the two
  flip-flops of a slice share one CE, and 64 enables of their own would take
  a slice for each line. There is no error register between the compare and
  the mask. In the synthesis of ``capture`` alone on 9cc3454 (the yosys
  commands of ``flow/ooc.sh``), 34 lines are one LUT4 from the word register
  and 30 take two levels, because ABC shares the exclusive-or of the word bit
  and the pattern bit with the device compare. The out-of-context routes
  below still reach the mask in 3.45 to 3.77 ns, against 5.65 ns at 177 MHz.
* The results have no reset. They clear at the start of a test through the
  flip-flops' own set/reset input (LSR), from three copies of the clear, one
  for the mask, one for the word and device counts and one for the first
  failing word. A test checks at most 2^23 words, so the word and device
  counts are 24-bit counters that cannot reach the saturation of their 32-bit
  registers, and bits 31 to 24 read 0.
* The pass length is counted down in one register for both passes, with a
  registered last-word flag, so the WRITE take and the read return meet no
  24-bit compare.
* The core holds ``mem_req`` up from the start until it sees ``mem_ack``, and
  the passes, base, length and seed stay fixed under it because their writes
  are refused while the test runs. ``mem_req`` rises only when the controller
  is initialised and the phase is in force, which is how a ``MEM_START``
  during an SDRAM reset waits. A request still up when the SDRAM reset ends is
  not a new one.
* A dropped request (core reset) stops the writes at the next word and the
  reads after the words in flight have returned, so none of them reaches the
  offload FIFO. An SDRAM reset clears the engine but not its counts, and the
  core ends the test ``aborted`` when the controller's ready flag falls.
* The core shows the results from the end of a test (``mem_ack`` seen) until
  the next ``MEM_START``, a core reset or the fall of the controller's ready
  flag, whichever comes first, and they read 0 otherwise. Since the results
  change only after a clear, which follows a ``MEM_START``, they are static
  whenever the core shows them, also in the cycles between an SDRAM reset and
  the core seeing the ready flag fall. With the asynchronous reset of the
  earlier counts, a read in those cycles could return a mix of the old count
  and 0.
* The result registers are read by the core in two register stages, three
  groups of four words (0x3046 to 0x3049, 0x3050 to 0x3053 and 0x3060 to
  0x3063) on address bits 1 and 0, registered, and then one group. A single
  mux held the core clock to 94.8 MHz out of context, so every answer of the
  capture unit leaves one cycle later, four cycles after its request. A group
  register is cleared through its LSR input unless the read is for that
  group, so the second stage (``answer_sum``) is an OR of the three groups
  and the two halves of the other answers. The mask group is a four-to-one
  select of 16 bits, and its bits 31 to 16 are tied to 0.
* A read pass ignores ``off_busy``, so a bridge that loses its clock does not
  stall a test.
* The controller closes its open write row at every test load. Without this,
  a write pass that followed a write pass alone wrote its words into the row
  that the earlier pass had left open.

Hazards that the design answers:

=================================================  ==============================================
Case                                               Answer
=================================================  ==============================================
step taken while capture words still drain         steps wait for ``dq_idle``
SDRAM reset while the core clock is stopped        Gray count of reset releases without reset
core reset in the middle of a PHASESTEP pulse      no reset in ``cap_phase``, the pulse finishes
the step wraps past 31 or 0                        windows chosen from the step in force, the
                                                   transfer windows stay 14 to 29 steps
test request still up across an SDRAM reset        taken only after it has been seen low
result read as an SDRAM reset starts               results have no reset, the core hides them
                                                   once the ready flag falls
write pass after a write pass alone                write row closed at every test load
reads in flight when a test is cancelled           ``test_read`` held until they have returned
offload FIFO held by a bridge reset during a test  the read pass ignores ``off_busy``
offload request and ``MEM_START`` in one cycle     the test starts, the offload is refused
=================================================  ==============================================

Ports
-----

=======================  ====  =====  ==========================================================
Port                     Dir   Bits   Meaning
=======================  ====  =====  ==========================================================
``clk``, ``rst_n``       in    1      core clock and reset
``reg_req``              in    1      register request, range 0x3000 to 0x3FFF
``reg_we``               in    1      write
``reg_addr``             in    16     word address
``reg_wdata``            in    32     write data
``reg_ack``              out   1      answer, one cycle after the request
``reg_rdata``            out   32     read data
``reg_status``           out   3      0 ``OK``, 1 ``BAD_ADDRESS``, 3 ``REFUSED``
``port_valid``           in    1      port stream, as in the units document
``port_index``           in    32
``port_data``            in    384
``out_valid``            in    1      output stream
``out_index``            in    32
``out_data``             in    384
``trig_in``              in    1      trigger pin, asynchronous
``trig_out``             out   1      high while a capture runs
``sdram_clk``            in    1      133.12 MHz
``sdram_rst_n``          in    1      SDRAM domain reset
``sd_cke``               out   1
``sd_cs_n``              out   1
``sd_ras_n``             out   1
``sd_cas_n``             out   1
``sd_we_n``              out   1
``sd_ba``                out   2
``sd_a``                 out   12
``sd_dqm``               out   1
``sd_dq_out``            out   64     write data
``sd_dq_oe``             out   4      output enable per device, high in the WRITE cycle
``sd_dq_in``             in    64     read data
``usb_clk``              in    1      60 MHz bridge clock
``usb_rst_n``            in    1      bridge domain reset
``off_go``               in    1      one-cycle pulse per offload command
``off_answer_valid``     out   1      one-cycle pulse with ``off_answer``
``off_answer``           out   3      0 ``OK``, 2 ``IN_RESET``, 3 ``REFUSED``
``off_word``             out   64     word on offer, held until taken
``off_word_valid``       out   1      word on offer (first-word fall-through)
``off_word_take``        in    1      pop
``off_end``              out   1      one-cycle pulse after the last word
``off_end_status``       out   3      0 ``OK``, 5 ``ABORTED``
=======================  ====  =====  ==========================================================

The ``sd_*`` ports carry the controller's command register, not the pins.
The top level places ``cap_pins`` between them and the pins. The parameters
are ``SDRAM_INIT_CYCLES`` (26,624) and ``SDRAM_REFRESH_CYCLES`` (2,000).

==================  ====  =====  ================================================
``cap_pins`` port   Dir   Bits   Meaning
==================  ====  =====  ================================================
``clk``             in    1      ``sdram_clk``, SDRAM PLL CLKOP
``dq_clk``          in    1      ``sdram_dq_clk``, SDRAM PLL CLKOS at 45 degrees
``rst_n``           in    1      SDRAM domain reset
``cke`` to ``dqm``  in    20     command register of the controller
``dq_out``          in    64     write data register
``dq_oe``           in    4      output enable, one per device
``dq_in``           out   64     read data on ``clk``
``sd_*``            pins         the SDRAM pins, ``sd_dq`` bidirectional
==================  ====  =====  ================================================

The simulation models of OFS1P3BX, IFS1P3DX and BB are in ``sim/ecp5/``.
yosys maps these primitives, but its black-box list for ``read_slang`` does not
declare them, so ``rtl/capture/cap_io_cells.sv`` declares them for synthesis
only.

Results
-------

Out of context, the capture unit alone with the steps of ``flow/ooc.sh``
(``nextpnr-ecp5 --85k --package CABGA756 --speed 8``, HeAP at density 0.7,
router2 without timing weights) and the clocks of ``flow/ooc/capture.sdc``,
123 MHz (core), 177 MHz (SDRAM) and 80 MHz (bridge). The I/O cells and their
copies in ``cap_pins`` cannot be placed out of context and are not included.

Each clock has three figures from one netlist: ``make ooc`` (seed 1, routed
on two threads) and the same steps with seeds 1 and 2 routed on one thread,
where router2 takes other routes. The figures after are from the RTL of commit
daec827, those before from commit 26289bd.

=====================  ======================  ======================  ============
Item                   Before                  After                   Target
=====================  ======================  ======================  ============
TRELLIS_COMB           3,665                   3,732                   4,000
Flip-flops             2,683                   2,885
DP16KD                 12                      12                      16
SDRAM, ``make ooc``    156.0 MHz               188.8 MHz               177 MHz
SDRAM, seeds 1, 2      158.1, 156.4 MHz        188.9, 188.7 MHz        177 MHz
Core, ``make ooc``     110.0 MHz               130.0 MHz               123 MHz
Core, seeds 1, 2       114.9, 113.8 MHz        134.3, 135.6 MHz        123 MHz
Bridge, ``make ooc``   128.1 MHz               144.5 MHz               80 MHz
Bridge, seeds 1, 2     135.5, 124.4 MHz        147.7, 130.7 MHz        80 MHz
=====================  ======================  ======================  ============

Every clock now meets its target on all three routes. On the real clocks
(133.12, 92.16 and 60 MHz) the margins out of context are 42%, 41% and 118%.

Before, the SDRAM domain was limited by the depth of the sequencer. Its worst
path ran from the skid count through the write work test, the issue decision
and the close test to the state and timer enables, seven LUTs with 1.65 ns of
logic and 4.5 to 5.1 ns of routing. With the decision a cycle ahead the
sequencer cones are three or four LUTs. The next paths were in the crossing
FIFOs and were fixed there:

* Synthesis mapped the Gray decode of the read pointer on the write side as
  a chain of up to nine LUTs (6.41 ns), although the same decode alone maps
  to two levels. It is now a registered fold and one LUT level after it.
* Free space took a subtraction, a compare and a second subtraction in one
  cycle. It is now one subtraction from a registered bound.
* The read pointer compare of the capture FIFO took the read strobe into its
  first level (5.6 to 6.6 ns). The read side now compares Gray codes, and
  both compares are kept so that the strobe selects last.
* The RAM read enable waited for the busy flag, whose net spans the eight
  RAMs of the capture FIFO (up to 3.2 ns of routing).

What is left in the SDRAM domain is the capture FIFO's block RAM output
(4.26 ns from the clock, the Trellis figure without an output register) to the
first register of the skid, 1.03 ns of routing and no logic. It can improve
only with the RAM's output register, which costs the FIFO a cycle of read
latency.

In the whole device the same read set the SDRAM clock (112.28 MHz on seed 63
of c1fbdca), because the placer spread the FIFO's RAMs over 97 columns. The
floorplan now fixes them next to the controller (floorplan notes), and the
read takes 6.57 ns at most on seed 65 of ``runs/014``. The release of the
SDRAM reset then limited the clock (7.88 ns on seed 64), since its flop sits
by the PLL in the corner and reaches 373 flops along the top edge. The
controller releases from its own copy (``local_rst_n``), one cycle after the
rest of the domain, and seed 65 meets the clock at 141.8 MHz, with the copy's
release still the worst path (7.05 ns). The output register was not needed.

On the core side the worst paths before ran from ``length`` through its zero
test and the subtraction in ``cap_rows`` into the row count (9.09 ns under
``make ooc``), and from the FIFO busy flag through ``stop`` into the packer
(8.70 ns). Once those were cut, the limit compares of the count and length
writes took their place (8.2 to 8.8 ns). Now ``stop`` is a register, the rows
take the length less one and its zero test from registers, the settings are
written a cycle after their check from registered strobes, the length check
compares with a registered limit, and the limit compares enter the answer
last. The worst core paths lie in ``cap_rows``: the delay RAM output (4.10 to
4.26 ns) through the tag compare (7.45 to 7.69 ns), and the registered length
less one, still a subtraction after a zero test (7.37 ns). On the bridge side
the worst paths are the offload FIFO RAM output to the word register and the
load test of ``cap_offload``.

DQ clock phase and memory test figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first memory test RTL (commit 2868292, the same capture unit as 0ec3afa)
missed the SDRAM clock. Its worst path ended on the clear and count enable
shared by about 1,200 count flip-flops, which had an asynchronous reset and a
synchronous clear, so the clear took a LUT in front of every flip-flop (about
1,100 LUT4). The report script also refused the clocks of
``flow/ooc/capture.sdc`` (``unknown clock 'sdram_clk'``), and the route step
timed every clock at 123 MHz, because it loads a placed netlist in which the
SDC's ``get_ports`` finds no port. The SDC now names nets, ``flow/ooc.sh``
writes each run's targets into its folder, and ``flow/report_pnr.py`` checks
each run against its own targets. A run whose route timed the SDRAM clock at
123 MHz now fails with ``sdram_clk was timed at 123.00 MHz, not 176.99 MHz``.

We ran ``OOC_UNITS=capture OOC_SEED=1,2,3 bash flow/ooc.sh`` on both commits,
the earlier one with the corrected flow:

=====================  =======================  =======================  ==========
Item                   0ec3afa, seeds 1, 2, 3   37f9672, seeds 1, 2, 3   Target
=====================  =======================  =======================  ==========
TRELLIS_COMB           9,164                    7,074                    4,000
Flip-flops             5,235                    5,180
DP16KD                 12                       12                       16
Core clock             131.7, 130.6, 115.0 MHz  113.7, 146.1, 135.4 MHz  123 MHz
SDRAM clock            127.3, 155.4, 147.1 MHz  175.7, 164.7, 147.4 MHz  177 MHz
Bridge clock           96.9, 118.2, 105.5 MHz   129.0, 144.4, 143.9 MHz  80 MHz
=====================  =======================  =======================  ==========

The SDRAM clock still misses 177 MHz on all three seeds, by 0.04, 0.42 and
1.13 ns, though every route is now above the real 133.12 MHz. The paths left
are not in the counts:

* Seed 1 (5.69 ns). A controller flag through the memory test's read return
  and state decode, four LUTs with 4.40 ns of routing between the controller
  and the memory test.
* Seed 2 (6.07 ns). The capture FIFO's block RAM output (4.26 ns from the
  clock) to the skid register with 1.81 ns of routing, the limit named in the
  results above. Only the RAM's output register removes it.
* Seed 3 (6.78 ns). The controller's reset copy ``local_rst_n`` to the reset
  of the 64 write data flip-flops, 5.92 ns of routing. Out of context these
  flip-flops have no I/O cells to hold them, and the placer spreads them.

The core clock misses on seed 1 (8.80 ns), on a register decode path from
``request_slot`` with 7.14 ns of routing. The earlier commit missed it on
seed 3 (115.0 MHz).

An intermediate build (6ab1425) reached 173.4, 172.1 and 170.0 MHz, but its
ten clear copies had been merged into one flip-flop with 1,232 loads, which
whole-design synthesis refused in ``check_copies``. Splitting the copies into
registers of their own fixed the netlist and spread the SDRAM figures, so the
three seeds do not show a trend between the two builds.

Whole-design synthesis:

==============  ========  ========
Cell            0ec3afa   37f9672
==============  ========  ========
LUT4            27,748    25,573
CCU2C           8,611     8,644
Flip-flops      66,264    66,209
DP16KD          111       111
MULT18X18D      96        96
==============  ========  ========

Packing 37f9672 gives 61,044 TRELLIS_COMB (72%), and ``make pins-check``
passes with 150 ports. The 14 CI scenarios pass on it (``make sim-ci``), and
none of them uses the memory test registers.

Memory test counts at 8 bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The per-bit counts went from 16 to 8 bits when the interface narrowed
``MEM_BIT_ERRORS`` (6237803), and we took three more cuts in the memory test
read path and the register answer of ``cap_core`` while the logic was open.
Each was synthesized alone with ``read_slang`` and ``synth_ecp5 -nowidelut``:

* 8-bit counts and a select for bits 7 to 0 and 23 to 16 only (e751fae).
* The two eight-to-one selects of a count bit joined by an ``L6MUX21``
  instead of a LUT (fdb4f6b).
* Group registers cleared on LSR and ORed, in place of the four-to-one select
  on ``memory_group`` (2f3a134), then ORed with the two answer halves into
  one register, ``answer_sum`` (fd94b6e).
* Both answer halves as ORs of words gated by the exclusive address flags,
  in place of the ``if``/``else if`` chains (c20d899).

=================  ========  ========  ========  ========  ========  ========
Module and commit  LUT4      CCU2C     FF        PFUMX     L6MUX21   Step
=================  ========  ========  ========  ========  ========  ========
``cap_memtest``
6237803            1,032     660       1,582     256       128
e751fae            741       404       1,070     128       64        8-bit counts
fdb4f6b            706       404       1,070     128       96        L6MUX21 join
9cc3454            518       84        558                           failing-line mask
``cap_core``
6237803            746       101       836
2f3a134            688       101       833                           group OR
c20d899            649       101       833                           gated halves
fd94b6e            642       101       801                           ``answer_sum``
9cc3454            653       101       769                           three groups
=================  ========  ========  ========  ========  ========  ========

The memory test alone after fdb4f6b packs into 1,800 TRELLIS_COMB and places
and routes at 191.5 MHz against 177 MHz (``nextpnr-ecp5 --out-of-context``,
one clock). We ran ``OOC_UNITS=capture OOC_SEED=1,2,3 bash flow/ooc.sh`` on
6237803 and fd94b6e, and once on c20d899:

=====================  =======================  =======================  =======================  ==========
Item                   6237803, seeds 1, 2, 3   c20d899, seeds 1, 2, 3   fd94b6e, seeds 1, 2, 3   Target
=====================  =======================  =======================  =======================  ==========
LUT4                   4,634                    4,229                    4,199
CCU2C                  971                      715                      715
Flip-flops             5,184                    4,637                    4,605
TRELLIS_COMB           7,114                    6,197                    6,167
Core clock             140.9, 123.7, 117.7 MHz  131.1, 137.4, 138.1 MHz  129.4, 123.0, 128.8 MHz  123 MHz
SDRAM clock            175.2, 151.2, 152.8 MHz  168.3, 166.2, 165.6 MHz  172.2, 163.5, 153.4 MHz  177 MHz
Bridge clock           130.6, 148.8, 137.1 MHz  137.9, 127.3, 147.7 MHz  136.3, 148.9, 114.2 MHz  80 MHz
=====================  =======================  =======================  =======================  ==========

The SDRAM clock still misses on every seed, and the spread between seeds is
larger than any trend between the commits. On fd94b6e the worst SDRAM path
of seeds 1 and 2 is the capture FIFO's block RAM output to the skid register
(4.26 ns from the clock), the limit named above. Seed 3 runs from a memory
test flop through the controller's read decode (``next_read``) to the clock
enable of an address path register, four LUTs with 5.58 ns of routing. The
core clock meets on every seed of fd94b6e, on seed 2 with no slack
(``mem_length`` through the ``range_ok`` compare, 6.33 ns of routing).

Whole-design synthesis (``make synth``) of fd94b6e gives 25,182 LUT4, 65,566
flip-flops and 8,397 CCU2C, against 25,617, 66,145 and 8,653 for 9cb7475,
whose RTL is that of 6237803, and ``check_copies`` passes with 1,448 kept
registers. The whole design was not packed, placed or routed with these
cuts. The 17 CI scenarios pass on fd94b6e (``make sim-ci``), ``dq_window``
among them. The release scenarios were not run. ``mem_stuck_bit`` reads bit
counts above 255, so its expected values must saturate at 0xFF before it can
pass.

Failing-line mask
~~~~~~~~~~~~~~~~~

Release 2.2 misses its condition on the committed seed, with the side-1 block
of the tap engine congested, and the bring-up logic took that area (README,
known issue 23). Of the memory test's part, the per-bit counts and their read
select were the most, 1,664 of 2,122 LUT4 equivalents and 1,024 of 1,592
flip-flops in ``runs/042``. The interface (d875af1) replaced the 64 counts
with a sticky mask of failing lines per device, ``MEM_FAIL_BITS0..3``, and
9cc3454 builds it:

* 64 mask flip-flops, each fed through one or two LUT4 levels from the word
  register, in place of the 64 error flags, the 64 counts of 8 bits and their ``tap_select8`` and
  ``L6MUX21`` selects.
* Three clear copies instead of ten.
* The core reads three groups of four words on a 2-bit index, and its fourth
  group register is gone.

The cut table above has the rows of 9cc3454, synthesized alone in the same
way. ``cap_memtest`` of d875af1 gives the figures of fdb4f6b again, and
``cap_core`` of d875af1 gives 643 LUT4 and 801 flip-flops. ``cap_core`` of
9cc3454 has 10 LUT4 more, spread over the answer logic by the mapping, and 32
flip-flops fewer (the fourth group register). With the clear copies kept as
``flow/synth.tcl`` keeps them, the memory test alone has 521 LUT4 and 560
flip-flops against 708 and 1,079. We ran ``OOC_UNITS=capture OOC_SEED=1,2,3 bash
flow/ooc.sh`` on both commits:

=====================  =======================  =======================  ==========
Item                   d875af1, seeds 1, 2, 3   9cc3454, seeds 1, 2, 3   Target
=====================  =======================  =======================  ==========
LUT4                   4,196                    4,014
CCU2C                  710                      395
Flip-flops             4,605                    4,070
PFUMX, L6MUX21         128, 96                  0, 0
TRELLIS_COMB           6,146                    5,086
Core clock             146.9, 140.4, 149.0 MHz  143.6, 134.2, 138.4 MHz  123 MHz
SDRAM clock            163.3, 169.7, 173.7 MHz  168.4, 165.9, 165.9 MHz  177 MHz
Bridge clock           158.5, 137.9, 150.9 MHz  160.7, 141.3, 149.9 MHz  80 MHz
=====================  =======================  =======================  ==========

The SDRAM clock still misses 177 MHz on every seed, and the spread between
seeds is again larger than the difference between the commits. The new logic
is not on the limiting paths. We took the latest arrival at the flip-flop
inputs of each group from the detailed net timings in each run's
``report.json`` (the SDRAM period at 177 MHz is 5.65 ns):

==============================  =======================  =======================
Flip-flops                      d875af1, seeds 1, 2, 3   9cc3454, seeds 1, 2, 3
==============================  =======================  =======================
bit error flags                 2.45, 2.87, 2.30 ns
bit counts                      3.87, 3.82, 3.33 ns
failing-line mask                                        3.56, 3.45, 3.77 ns
device counts                   4.56, 4.00, 4.26 ns      3.86, 3.88, 4.37 ns
pattern word (``test_word``)    6.12, 5.89, 5.76 ns      4.61, 5.17, 4.87 ns
controller (``u_sdram``)        5.84, 5.70, 5.63 ns      5.94, 5.52, 6.02 ns
command and address registers   5.11, 5.30, 5.20 ns      4.77, 4.59, 6.03 ns
==============================  =======================  =======================

On d875af1 the worst SDRAM path of every seed ran from a flop of the test
sequence through the load select of the pattern word, two to five LUTs with
4.60 to 5.00 ns of routing. On 9cc3454 that path has at least 0.48 ns of slack. The
worst paths are now in the controller. On seeds 1 and 3 a sequence flop
reaches a controller register (5.94 ns) or the clock enable of ``sd_ba``
(6.03 ns) through two or three LUTs, and on seed 2 the controller's reset
copy ``local_rst_n`` crosses the block through one LUT (6.03 ns). Routing is
5.00 to 5.27 ns of each. Paths of these kinds limited the earlier runs too,
and the change did not touch them.

Whole-design synthesis (``make synth``) of 9cc3454 gives 23,787 LUT4, 65,063
flip-flops and 8,034 CCU2C, against 23,910, 65,598 and 8,352 for d875af1,
759 LUT4 equivalents (a CCU2C counted as two) and 535 flip-flops fewer.
``check_copies`` passes with 1,461 kept registers. Packed (``make pack``),
9cc3454 takes 57,732 TRELLIS_COMB (69%) and 64,914 flip-flops, against 58,746
(70%) and 65,449 for d875af1. The whole design was not placed or routed.

The unit tests ``mem_test`` and ``mem_regs`` of d875af1 drive four result
groups on a 4-bit index and read the per-bit counts, so they do not build on
9cc3454, and its ``dq_window`` fails on reads of 0x3064 to 0x307F, which
answer ``BAD_ADDRESS`` as the interface requires. The other 16 CI scenarios
pass on 9cc3454 (``make sim-ci``), and so does ``make model-test``. Merged
with the tests and model of 833d38a, which read ``MEM_FAIL_BITS0..3``,
``mem_test``, ``mem_regs``, ``make model-test``, all 17 CI scenarios and the
scenarios ``mem_core_reset``, ``mem_requests``, ``mem_sdram_reset`` and
``mem_stuck_bit`` pass.

Verification
------------

Three unit tests cover the new logic (``make unit-test``):

* ``tests/unit/mem_phase`` runs ``cap_phase`` against a stub of the PLL ports
  that steps on the rising edge of PHASESTEP and reloads step 4 on
  PHASELOADREG. It moves through every step in an order that crosses 0 both
  ways, checks the step, the number of pulses of the shorter way and both
  windows after each move, a change of setting in mid-move, a bus that is
  still busy when the setting changes, and two SDRAM reset releases. It checks
  that every pulse is at least 4 cycles high and low with PHASEDIR steady
  around it. A stub that steps the other way, one that ignores PHASELOADREG
  and a rule of 9-cycle pulses each make it fail, and its script checks that
  they do.
* The same test runs ``cap_pins`` with ``cap_phase`` at every step, in the
  order of a sweep from step 20 to step 19. The DQ clock is the SDRAM clock
  delayed by the step that the PLL stub counts, and a device model drives each
  read word for one period centred on the input register's edge. Four words
  written must be on DQ at the centre of their eye (edge 4 plus ``ψ`` plus
  half a period), four words read must reach ``dq_in`` on edge 10, and every
  transfer between the two clocks in the chosen window must keep 14 steps of
  setup and 3 of hold. Copies of the RTL with no wrap, a wrap at 21, steps 30
  and 31 launched from edge 2, steps 3 and 4 on the early read window, and the
  early write register fed from ``data_late`` must each fail.
* ``tests/unit/mem_test`` runs ``cap_memtest`` and ``cap_sdram`` against a
  functional rank whose read return matches ``READ_DELAY``. It writes and
  reads 3,000 words across a row boundary with refresh, reads them again, and
  then reads them with line faults in the rank model: DQ 37 stuck high, which
  must set line 5 of ``MEM_FAIL_BITS2`` alone, and single flips of DQ 9 and
  DQ 3 (device 0), DQ 16 (device 1) and DQ 63 (device 3) in four words of
  3,000, the last among them. Every line must stay set to the end of the
  test, device 2 must be clear of the stuck line of the test before, and the
  failing-word counts and the first failing word must follow the words that
  the faults changed. A write and read pass with DQ 0 stuck low and two flips
  follows, then a clean test that clears every mask, a read with another seed
  that sets all 16 lines of every device with bits 31 to 16 at 0, and a write
  pass alone after it. Passes of one to four words follow, the first while the
  write pass alone has left its row open. Three ranges written with one seed
  and read with another are checked against the masks, counts and first word
  that ``korat_model.patterns.memory_errors`` gives. Two of them are two words
  long, so every device has clean lines and a line given to the wrong bit or
  device shows. A read of 140,000 words with another seed must count exactly
  140,000 words and set every line. The first four words written must equal
  those that ``python -m korat_model.patterns memory`` prints. A DQ line that
  fails unannounced (DQ 37, in one read of every thousand) must fail on the
  mask or count of device 2 alone, and a column line that aliases two words
  must fail. The rank model drives a fixed word between reads, so a read
  return one cycle early or late fails every word. The one-word pass failed
  on the controller of 0ec3afa, which left the row of the write pass alone
  open.
* ``tests/unit/mem_regs`` runs the whole capture unit with the rank model and
  reads the registers. ``MEM_FAIL_BITS0..3`` must read ``OK`` and refuse
  writes with ``BAD_ADDRESS``, and every address from 0x3064 to 0x307F must
  answer ``BAD_ADDRESS`` to a read and a write. It checks that the results
  read 0 while a test runs, the counts and masks of a write and read pass, of
  2,000 words with DQ 37 stuck high (``MEM_FAIL_BITS2`` reads 0 in every read
  while the test runs, then 0x00000020, with the other masks 0) and of the
  same test with the line mended, which clears the mask, and of a read with
  another seed (0x0000FFFF on every device). Six SDRAM resets at different
  phases follow in the middle of back-to-back reads of ``MEM_WORDS``. Every
  read must return the whole count or 0, with 0 from the first 0 on,
  ``MEM_STATUS`` must still read done and every result and mask 0 after the
  reset, and the next ``MEM_START`` must show its own count and masks. A core
  reset must clear status, results and masks. A monitor checks on every SDRAM
  edge that no count moves while the core shows the results. Two faulty
  copies must fail: one that shows the results while ``MEM_STATUS`` reads
  done (results after the SDRAM reset), and one whose word count has its
  asynchronous reset back (the monitor). A real mix of old and new bits needs
  routed delays, which the RTL simulation does not have, so the monitor is
  what covers the read race. The monitor does not watch the masks.
* The 32-bit saturation of ``MEM_WORDS`` and ``MEM_DEVICE_ERRORS`` is not
  simulated. Those counts are 24 bits wide and cannot reach it.

None of them covers ``cap_pins`` at other steps than 4, because the EHXPLLL
model does not yet take the dynamic phase ports, and no top-level scenario
uses the new registers yet.

A testbench drives the unit with random 32-stream data, a model of the rank
that checks every command against the timing above, the CL3 output window and
the refresh interval, and a bridge model that takes words with random stalls.
It reads every image back and compares it with ``capture.pack`` of the model.
The run covers a 12-stream capture with a software trigger, a 5-stream capture
with a pin trigger and an offload from word 400, an SDRAM reset in mid-capture
and in mid-offload, a core reset in mid-capture, a bridge reset in mid-offload,
the refusals, and an offload in the first cycle after an SDRAM reset. It runs
in Icarus with four-state checks on every control output after reset.

The top-level testbench's SDRAM device model checks, besides the command
timing in cycles, the input setup tIS = 1.5 ns and hold tIH = 0.8 ns of
command, address and DQM at every edge of an in-specification clock, and of DQ
at every write beat. Read data is driven from tOHN = 1.8 ns to tAC = 5.4 ns
after each clock edge as its inverse, and as the data after that. The board
model delays every FPGA output by 3.7 ns and the read data by 1.4 ns, so the
input registers sample it 1.7 ns after it settles and 2.2 ns before it
changes.

The devices judge tRC between two ACTIVE commands to one bank. The controller
comes down to that spacing only when a row opens for its last column alone,
closes at tRAS and the next row of the same bank opens at once. The CI
scenario ``mem_row_edges`` does that in both passes of two memory tests and in
two offloads that start on the last column of a row. With ``RC_TOP`` at
``T_RC - 3``, an ACTIVE timer one cycle short, it fails on six ACTIVE pairs 7
cycles apart, 24 failures on the four devices (9fe79ab), where the unit tests
``sdram``, ``mem_test``, ``mem_meet`` and ``mem_regs`` and the 20 other CI
scenarios pass.

Both new checks were seen to fail on a bad input. With the board clock delayed
by a nonblocking assignment, Verilator kept only the last of the overlapping
edges, so the devices saw the clock 0.744 ns late instead of 3.7 ns, and the
hold check reported every command change at the clock edge itself. The
testbench now forks one assignment per edge. With CLKOS moved one VCO step
later (CPHASE 4), write data changed 939 ps before the device clock edge and
the setup check failed 5,848 times in ``capture_offload``, while every word
still read back correctly.

The controller alone has a testbench of its own (``tests/unit/sdram``, part of
``make unit-test``). A FIFO model that never runs dry feeds it for 40,000
cycles after the first write, and the testbench checks that every WRITE carries
the next word at the next address, that no two refreshes are more than 2,078
cycles apart, and that writes take at least 98% of the cycles. It measures
98.35% and 2,000 cycles between refreshes. A FIFO that offers a word every
other cycle (49.8%), one corrupted word and a refresh limit of 1,999 cycles each
make it fail, and its script checks that they do.

Top-level scenarios at commit daec827:

=====================  ========  ==========================================================
Scenario               Result    Note
=====================  ========  ==========================================================
``--ci``, 11 cases     pass      every capture image reads back exactly
``capture_offload``    pass      also in ``--ci``
``capture_no_usb``     pass      also in ``--ci``
``trigger_offload``    pass      also in ``--ci``
``reset_capture``      pass      also in ``--ci``
``reset_offload``      pass
=====================  ========  ==========================================================

The device model reported no timing violation in any of them. The failures of
``reset_capture``, ``reset_history`` and ``reset_offload`` on the transmit
outputs, listed at commit d76f38d, no longer appear.
