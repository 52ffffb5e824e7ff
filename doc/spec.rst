Specification
=============

The emulator receives sixteen antenna ports, forms sixteen beams with a
16-point DFT, applies up to ``TAP_LIMIT`` delayed and weighted taps from
source beams to destination beams, and returns the destination beams to
sixteen output ports with an inverse DFT. This document fixes the numbers
that the RTL, the bit-exact model (``model/korat_model``) and the testbench
share. External pins, the host protocol and the register map are in
``interface.rst``. Clocks and resets are in ``clocks.rst``.

Sizes
-----

===================  ========  =====================================================
Name                 Value     Meaning
===================  ========  =====================================================
``PORTS``            16        input ports, output ports, beams
``SLOTS``            6         core cycles per sample (92.16 MHz / 15.36 MS/s)
``LANES``            9         tap lanes, two complex multipliers each (8 in release 1.1)
``TAP_LIMIT``        104       taps in one list (96 in release 1.1)
``BEAM_TAP_LIMIT``   12        taps that may read one source beam
``DELAY_MAX``        1536      largest tap delay in samples (100 us)
``HISTORY_DEPTH``    2048      beam history depth in samples
``M``                256       alignment marker period in samples
``E``                8         elastic-buffer offset in samples
``LATENCY``          24        port-to-port latency in samples, excluding tap delay
===================  ========  =====================================================

The product has nine lanes and takes lists of up to 104 taps. A list of up to
96 taps, such as one written for release 1.1, loads and runs unchanged.

A tap position is named by its lane ``l``, multiplier ``m`` (0 or 1) and slot
``s``. Its flat index is ``(l * 2 + m) * 6 + s``, so positions run from 0 to
``LANES * 12 - 1`` (107). Nine lanes therefore have four positions more than
the tap limit. The load logic counts the valid shadow entries and refuses to
arm a bank that holds more than ``TAP_LIMIT`` of them, so a host that writes
its own lists cannot run more taps than the build takes.

Sample words
------------

A port sample is 12-bit signed I and 12-bit signed Q, two's complement. On
the wire, in the capture image and in every hex file it is one 24-bit word
``{I[11:0], Q[11:0]}`` with I in the upper half. A word is sent MSB first.

Slot timeline
-------------

The core runs on one timeline of sample periods, each six cycles long. The
cycle within a period is its slot, 0 to 5. The timeline is anchored to the
chassis frame-sync pulse.

* The frame-sync input is high for one reference period (three core cycles)
  once per chassis frame of ``F`` samples. ``F`` is a multiple of ``M``. The
  product frame is 10 ms (153,600 samples) and the testbench uses short frames.
* The core samples the pin on its own clock (no synchroniser, see
  ``clocks.rst``). The first core cycle that sees it high after a low cycle
  is the sync cycle. Slot 0 of the period that starts a frame is the sync
  cycle plus ``FS_OFFSET`` = 4 cycles.
* After a core reset the timeline is stopped. The first sync pulse starts it
  with sample index ``n = 0`` and frame count 0. From then on it runs freely,
  and ``n`` increments once per period. Each later pulse must fall on the
  same cycle as the free-running count predicts. If it does not, the sticky
  flag ``FS_ERROR`` is set and the timeline keeps its count. It is
  re-anchored only by a core reset.
* The sample index ``n`` of a period is the chassis index of the sample that
  the converter boards sent at the start of that frame, counted from the
  anchoring pulse. Only ``n mod M`` is visible at the pins, through the
  marker, so an offset of whole frames between the core count and any
  external count is harmless.

Frame pair and markers
----------------------

Each group of eight ports has a forwarded DDR clock pair (184.32 MHz, one bit
per edge) and a frame pair. The frame pair sends one 24-bit word per sample,
aligned with the data words:

==========  ==============  ======================================================
Word        Value           When
==========  ==============  ======================================================
normal      ``0xFFF000``    every sample that is not a marker
marker      ``0xFF0000``    sample index ``n`` with ``n mod M = 0``
==========  ==============  ======================================================

The converter board puts the marker on the sample that coincides with the
chassis frame sync and on every ``M``-th sample after it. No rotation of the
normal word equals the normal word or the marker, so a receiver that finds the
normal word at one bit offset has found the word boundary. The output groups
use the same format: the marker goes on the output word that carries sample
``n`` with ``n mod M = 0``. The forwarded clock of an output group is edge
aligned with its data.

Receive path and elastic buffer
-------------------------------

A receive group is aligned in three steps, all without the host:

1. The frame lane's DELAYF is swept to find the eye of the frame word, and is
   set to its centre.
2. Bit slip and word select are stepped until the frame lane shows the normal
   word on 32 consecutive samples.
3. The group waits for a marker, which gives the marker-relative sample index
   of each word.

Every data lane then loads its own delay value from the core-domain trim
register, relative to the frame lane setting. Trims live in the core domain and
no receive-group reset clears them, so they are reloaded on every alignment.

Once aligned the group checks every frame word (normal or marker, marker
exactly every ``M`` samples). A single wrong word is an alignment error: the
group drops to zeros and aligns again from step 1.

Each group writes its eight words per sample into a 16-entry buffer in
distributed RAM, addressed by ``w mod 16``, where ``w`` is the marker-relative
index mod ``M``. The entry's tag is ``w``. In period ``n`` the core reads the
entry for index ``n - E``. An entry whose tag is not ``(n - E) mod M`` is read
as zeros and counted in ``TAG_MISS``.

A group is live in the core when its clock is present, the group reports
aligned and its Gray-coded write index advanced in the last 8 core periods.
Loss of any of these clears the live flag at once. The live flag is set again
only on a period boundary, after the group reports aligned and its write index
has advanced for 8 periods. While a group is not live its eight ports read as
zeros. The live flag in force for period ``n`` applies to the whole sample
``n - E``.

Loss bound: a stopped clock is declared lost within 2 us (31 samples) of its
last edge, well within ``M`` minus the buffer depth (240 samples), so stale
buffer entries never reach the DFT. Return bound: a group whose clock comes
back is live again within 1 ms, with no host action.

Latency
-------

The output word that carries sample ``n`` starts at the output pins at the
start of period ``n + LATENCY`` plus ``TX_OFFSET`` = 5 core cycles (buffer
address, buffer read, serialiser load and the two ODDRX2F stages). ``LATENCY``
is 24 samples. Counted from the chassis time of sample ``n``, which is one
cycle before the sync cycle and ``FS_OFFSET`` cycles before slot 0, the word
leaves 154 core cycles (1.67 us) later, under the 8 us limit. Every unit passes its samples with
their index, and the transmit lanes read from a small buffer addressed by
index, so the latency depends on no start-up order, clock phase or lock time.

================================================  =======
Stage                                             Samples
================================================  =======
Elastic-buffer offset ``E``                       8
DFT, at most                                      3
History write to read at delay 0                  1
Taps, accumulation and reduction, at most         7
Inverse DFT, at most                              3
Transmit buffer and serialiser                    2
Total                                             24
================================================  =======

The DFT, tap and inverse DFT budgets leave room for pipeline registers that
timing closure needs. A unit that takes less than its budget only makes the
sample wait longer in the transmit buffer, so the pin latency stays at
``LATENCY`` whatever the units take.

The offset ``E`` is derived as follows. The converter board's delay from the
marked sample to its pins is assumed to be at most 2 samples (130 ns,
**assumed figure**). The receive path (DELAYF, IDDRX2F, word assembly, buffer
write) takes at most 2 samples. Peak-to-peak wander of a receive clock against
the core is assumed to be at most 1 sample (65 ns, **assumed figure**). That is
5 samples, and the buffer read needs one more sample of margin on each side, so
``E`` = 8 leaves one sample spare and the 16-entry buffer never overwrites an
entry before it is read.

Port-to-beam DFT
----------------

The port index is ``p = 4 * p1 + p2`` and the beam index is ``k = k1 + 4 * k2``,
all four digits 0 to 3. Twiddles are ``T[j] = (round(65536 cos(2 pi j / 16)),
round(-65536 sin(2 pi j / 16)))``, 18-bit signed, with ``round`` to nearest and
half away from zero. ``rnd(v, s)`` is ``(v + 2^(s-1)) >> s`` with an arithmetic
shift (round half up). ``sat(v, w)`` clamps to the ``w``-bit signed range.

1. ``A[p2][k1] = sum over p1 of x[4 p1 + p2] * (-j)^(p1 k1)``, exact, 15 bits.
2. ``B[p2][k1] = A[p2][k1]`` where ``p2 * k1 = 0``, otherwise
   ``rnd(A[p2][k1] * T[p2 k1], 16)`` with the complex product exact before
   rounding. Nine products, 15 bits, no saturation needed.
3. ``X[k1 + 4 k2] = sum over p2 of B[p2][k1] * (-j)^(p2 k2)``, exact, 17 bits.
4. ``beam[k] = sat(rnd(X[k], 3), 13)``, 13-bit I and Q.

Beam-to-port inverse DFT
------------------------

Input is the destination sums ``d[k]``, 18-bit I and Q.

1. ``A[k2][p1] = sum over k1 of d[4 k1 + k2] * (+j)^(k1 p1)``, exact, 20 bits,
   then ``A' = rnd(A, 2)``, 19 bits, because it can reach +131072.
2. ``B[k2][p1] = A'`` where ``k2 * p1 = 0``, otherwise
   ``rnd(A' * conj(T[k2 p1]), 16)``, 19 bits, no saturation needed.
3. ``Y[p1 + 4 p2] = sum over k2 of B[k2][p1] * (+j)^(k2 p2)``, exact, 21 bits.
4. ``y[p] = sat(rnd(Y[p], 1), 12)``, 12-bit I and Q.

With a single tap of gain 1.0 from each beam to itself, the output equals the
input, apart from rounding and saturation.

Beam history
------------

Beam ``b`` at index ``n`` is written to address ``n mod 2048`` of both
replicas of beam ``b``. A tap with delay ``d`` reads address ``(n - d) mod
2048`` for output index ``n``. Delay ranges from 0 to 1,536. The history keeps
a count of samples written since the timeline started, saturating at 2047. A
tap whose delay reaches back past the first of them reads zeros, so signal
from before a core reset never reaches the outputs.

Tap list
--------

A list holds up to ``TAP_LIMIT`` taps (104), from any source beam to any
destination beam. Each tap has:

============  ======  ==========================================================
Field         Bits    Meaning
============  ======  ==========================================================
source        4       source beam
destination   4       destination beam
delay         11      delay in samples, 0 to 1,536
gain I, Q     18, 18  start gain, signed, 1.0 = 65536
step I, Q     24, 24  gain step per sample, signed, in units of 2^-16 gain LSB
ramp          18      number of samples over which the step is added
============  ======  ==========================================================

At most 12 taps may read one source beam. The list compiler
(``korat_model.compiler``) refuses a list that breaks the tap limit, the beam
limit or the delay range, with an error that names the limit.

The compiler places every tap on a position ``(l, m, s)``. Multiplier ``m``
reads replica ``m`` of the source beam, so a read port is the pair (beam,
replica). Within one slot no read port may be used twice. The compiler splits
each beam's taps between its replicas as evenly as possible, alternating the
odd tap between replicas from one beam to the next, so each replica carries at
most six and each side at most ``TAP_LIMIT / 2``. Each side is then a
bipartite assignment of beams to slots (row sums at most six, column sums at
most ``LANES``) found by matching. A side carries at most 52 taps in its 54
places. The lane within a slot is the next free one. The result does not
depend on the placement, because products are summed exactly.

Gain interpolation
------------------

A list takes effect at its swap index ``t0``. For a tap with start gain ``g0``,
step ``D`` and ramp ``R``, per component:

* ``G(t0) = g0 * 65536``, a 34-bit signed accumulator.
* ``G(t) = sat(G(t-1) + D, 34)`` for ``t0 < t <= t0 + R``.
* ``G(t) = G(t-1)`` for ``t > t0 + R``.
* The gain applied at index ``t`` is ``G(t) >> 16`` (floor), 18-bit signed.

The accumulator saturates rather than wraps, and after the ramp the gain holds.
A host that arms the next list late therefore holds the target gain instead of
running past it. The next swap reloads the exact start gain.

Tap products and accumulation
-----------------------------

For output index ``t`` and each valid tap of the list in force at ``t``:

* ``b = beam[source](t - delay)``, or zero where the history rule above says so.
* ``p = b * g(t)``, the complex product, exact (32 bits per component).

``S[dst](t)`` is the exact sum of the products of all taps with that
destination (40-bit accumulators, wider than the 39 bits that 104 full-scale
products need). The destination sum passed to the inverse DFT is
``d[dst](t) = sat(rnd(S, 14), 18)``. A destination with no tap gives zero.

List load, arm and swap
-----------------------

The tap tables are double-buffered. The host writes the shadow bank, then arms
it.

* ``LIST_START`` marks every shadow entry invalid and clears the conflict
  state. An invalid entry reads no port and adds nothing.
* An entry is written as six registers, word 5 last, and word 5 commits all
  six. Word 0 carries the valid bit.
* Every commit checks the entry's read port (source beam, replica ``m``, slot
  ``s``) against the other valid shadow entries. A clash sets the sticky
  ``CONFLICT`` flag until the next ``LIST_START``. Rewriting a position first
  releases the port it held.
* ``LIST_ARM`` is refused with status ``REFUSED`` while ``CONFLICT`` is set,
  while the shadow bank holds more than ``TAP_LIMIT`` valid entries, or while a
  swap is already pending. Otherwise the list is pending and the shadow
  bank is locked: writes to it and ``LIST_START`` complete with ``REFUSED``.
* The swap happens at the first frame sync at least 64 core cycles after the
  arm reaches the core. The swap index ``t0`` is the index of the period that
  the sync starts. Every lane and interpolator uses the new bank for every
  output index ``t >= t0``. ``SWAP_FRAME`` records the frame count of that
  sync and the old bank becomes the shadow.
* Samples with indices below ``t0`` still read the old bank for a few periods
  after the sync, so ``LIST_STATUS.pending`` stays set, and the shadow stays
  locked, until the timeline reaches ``t0 + 32``.
* The new shadow still holds the list before last. The host starts every list
  with ``LIST_START``.
* After configuration both banks are empty, so every destination sum is zero
  until the first swap.
* A core reset keeps both banks and the active bank select, and clears a
  pending arm. When the timeline starts again every tap of the active list
  restarts its gain ramp as if swapped in at index 0.
* The output words of indices -8 to -1 after a timeline start are free. They
  are formed from the shadow bank, whose maps can be those of an earlier list,
  and they never change a later word.

Trace capture
-------------

There are 32 streams: 0 to 15 are the input ports after the elastic buffer
(zeros while a group is not live), 16 to 31 are the output ports before the
transmit lanes. ``CAP_COUNT`` (1 to 12) streams are chosen by ``CAP_SEL0`` to
``CAP_SEL11``.

* ``CAP_ARM`` flushes the capture FIFO and then reports ``armed``. It is
  refused while an offload runs or a capture is armed or running. The offload
  FIFO is not touched, so a capture can run while the USB clock is absent.
* The trigger is the rising edge of the trigger pin (through a two-flop
  synchroniser) or a write to ``CAP_TRIGGER``. The capture starts at ``t0``,
  the index of the first output-stream sample that reaches the capture unit
  after the trigger, and records ``CAP_LENGTH`` samples of each stream.
  ``CAP_START_INDEX`` holds ``t0``. Because the output stream lags the
  timeline by the processing latency, ``t0`` lies up to ``LATENCY`` samples
  before the index at which the trigger arrives.
* Row ``r`` holds every chosen stream at index ``t0 + r``, in ``CAP_SEL``
  order. The samples are numbered ``k = r * CAP_COUNT + i`` and packed eight
  to three 64-bit words: sample ``k`` occupies bits ``24 (k mod 8)`` to
  ``24 (k mod 8) + 23`` of a 192-bit group, and group ``g`` is words ``3g``
  (bits 0 to 63), ``3g + 1`` and ``3g + 2``. The last group is padded with
  zeros. Words are stored from SDRAM word address 0.
* The rank holds 2^23 words. ``CAP_LENGTH`` is limited so that the image,
  padded to whole three-word groups, fits. At 12 streams that is 1,864,134
  samples (121.4 ms).
* Trigger pin edges while no capture is armed, and during an offload, are
  ignored and counted.

Offload reads ``OFF_LENGTH`` words from word address ``OFF_START`` and sends
each word as eight bytes, least significant first. It is refused while a
capture is armed or running. The offload FIFO is flushed when an offload
starts.

SDRAM rank
----------

Four 16-bit, 128-Mbit SDR SDRAMs form one 64-bit rank with shared address,
command, clock enable and DQM, at 133.12 MHz (CAS latency 3). Rows are 4,096,
columns 512, banks 4. Timing parameters for a -7.5 part: tRCD, tRP 15 ns (2
cycles), tRAS 37.5 ns (5) to 120 us, tRC 60 ns (8), tRFC 66 ns (9), tMRD 2 cycles, tWR
15 ns (2), refresh 4,096 rows per 64 ms (one every 15.6 us, 2,078 cycles). The
word address is ``{bank[1:0], row[11:0], column[8:0]}``.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released
synchronously.

========  ===============================  =============================================
Domain    Reset source                     Effect
========  ===============================  =============================================
core      reset pin, core PLL unlock       timeline stops, outputs idle, live flags clear,
                                           pending arm clears, history count zero,
                                           capture aborts. Tap tables, active bank,
                                           trims and capture selection survive.
rx A, B   clock absent, alignment failed   group drops to zeros and aligns again. No
                                           register lives in this domain.
SDRAM     SDRAM PLL unlock                 capture or offload stops with ``ABORTED``,
                                           crossing FIFOs reset as units, init runs.
                                           Rank contents are kept and read back
                                           after the init.
bridge    USB clock absent                 command parser idles. The core runs on.
========  ===============================  =============================================

A register access to a domain in reset completes with status ``IN_RESET``
and never hangs. A flush or reset of a crossing FIFO completes with the clocks
of that FIFO's two domains alone. No port accepts a transfer while the logic behind it is in
reset.

The design relies on the configuration state. Every flip-flop without a reset
starts at 0 and every RAM at its initial contents, so a simulation must start
from the same state.
