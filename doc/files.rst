Model, scenarios and test files
===============================

The bit-exact model in ``model/korat_model`` is the reference for the RTL. A
scenario in ``tests/cases/*.yaml`` names a seed, the port streams, the tap
lists and the events of one testbench run. The model turns a scenario into the
files that the testbench reads.

Model API
---------

Samples are NumPy ``int64`` arrays whose last axis is ``(I, Q)``. A port
stream has shape ``(T, 16, 2)``.

==================================================  =================================================
Call                                                Result
==================================================  =================================================
``params.Params(lanes=9, tap_limit=104)``           sizes of the product, the default; another lane
                                                    count needs its ``tap_limit``
``taps.Tap(src, dst, delay, gain, step, ramp)``     one tap; ``gain`` and ``step`` are ``(I, Q)`` ints
``compiler.compile_list(taps, params=None)``        ``CompiledList`` for ``params`` (nine lanes by default),
                                                    or raises ``compiler.ListError``
``CompiledList.positions``                          dict ``(lane, mult, slot) -> Tap``
``CompiledList.register_writes()``                  list of ``(address, data)``, ``LIST_START`` first,
                                                    ``LIST_ARM`` not included
``dft.forward(x)``                                  beams ``(..., 16, 2)`` from ports ``(..., 16, 2)``
``dft.inverse(d)``                                  ports from destination sums
``engine.gain_sequence(tap, n)``                    applied gains for ``n`` samples after a swap,
                                                    shape ``(n, 2)``
``engine.run(ports, schedule, live=None,``          output ports ``(T, 16, 2)``. ``schedule`` is a list
``params=...)``                                     of ``(t0, CompiledList)``. ``live`` is ``(T, 2)``
                                                    bool, the live flag of each group per input index
``engine.run_detail(...)``                          dict with ``beams``, ``dsums`` and ``outputs``
``capture.pack(streams, select, t0, length)``       ``uint64`` words; ``streams`` is ``(T, 32, 2)``
``capture.unpack(words, count, length)``            ``(length, count, 2)``
``generator.port_stream(rng, T, kind)``             a port stream; kinds ``noise``, ``tones``,
                                                    ``full_scale``
``generator.tap_list(rng, kind, params)``           a list of ``Tap``; kinds ``typical``, ``full``,
                                                    ``beams_12``, ``one_destination``,
                                                    ``delay_edges``, ``delay_zero``, ``ramp``,
                                                    ``overload``
``patterns.link_words(lane)``                       the 256 link pattern words of a marker period,
                                                    index 0 first
``patterns.memory_words(seed, count)``              the first ``count`` memory test words of a range
``patterns.memory_errors(words, seed)``             the failing-line mask and failing-word count of
                                                    each device and the first failing word, as the
                                                    result registers give them
==================================================  =================================================

``python -m korat_model.cli build SCENARIO OUTDIR`` writes the files below.

Scenario
--------

.. code-block:: yaml

   seed: 3
   lanes: 9               # 9 (tap limit 104) when absent, the only lane count the RTL builds
   samples: 6144          # input indices 0 .. T-1 from the converter boards
   frame: 1024            # F, samples per chassis frame
   stream: noise
   lists:                 # each list is swapped in at the frame sync of 'frame'
     - {kind: full, frame: 3}
     - {kind: full, frame: 4, count: 96}
   converter:             # per group: delay in ps and wander
     a: {delay_ps: 0, wander_ps: 0}
     b: {delay_ps: 0, wander_ps: 0}
   events: []             # e.g. {at_index: 3000, group: a, kind: clock_stop, samples: 600}

A scenario may also give ``tap_limit``, which must fit the lanes. Without it
the lane count picks its build. The list kinds fill the tap limit of that
build where they are sized by it: ``full`` and ``one_destination`` put in
``TAP_LIMIT`` taps, ``beams_12`` gives eight beams twelve taps each and
spreads the rest over the other beams, and ``delay_zero`` takes ``TAP_LIMIT``
taps unless ``count`` is given. ``full`` takes ``count`` too, so a 96-tap list
can run at nine lanes. ``delay_edges`` (32 taps) and ``ramp`` (24) take
``count`` as well, and ``typical`` (three clusters of 4 to 8 taps) and
``overload`` (12) do not depend on the build.

Files written
-------------

=====================  ============================================================
File                   Content
=====================  ============================================================
``ports.hex``          line ``n``: the 16 input words of index ``n`` as one 384-bit
                       hex number, port 0 in the least significant 24 bits
``expected.hex``       line ``n``: the 16 output words of index ``n``, same layout,
                       both groups live throughout
``expected_a0.hex``    the same with group A read as zeros at every index
``expected_b0.hex``    the same with group B read as zeros at every index
``host.txt``           the host script below
``scenario.txt``       ``key value`` lines for the testbench: ``samples``, ``frame``,
                       ``first_check`` (first output index compared, by default the
                       first swap index) and the converter and event settings
=====================  ============================================================

The three expected files let the testbench check runs with a lost clock
sample by sample. Scenarios with events use lists whose taps all have delay 0,
so each output index depends only on the same input index, and the testbench
picks the file from the live flags that the core applied to that index.

Host script
-----------

One command per line, run in order by the USB FIFO model.

=============================  ================================================
Line                           Action
=============================  ================================================
``W aaaa dddddddd``            write, expect status ``OK``
``W aaaa dddddddd ss``         write, expect status ``ss``
``R aaaa dddddddd mmmmmmmm``   read, expect ``(data & m) == d`` and status ``OK``
``WAIT_FRAME k``               wait until chassis frame ``k`` has started
``WAIT_INDEX n``               wait until chassis index ``n`` has passed the pins
``WAIT_LIVE``                  poll ``RX_STATUS`` of both groups until live
``CHECK_SWAP k``               read ``SWAP_FRAME`` and expect the core's frame
                               count of chassis frame ``k``
``# text``                     comment
=============================  ================================================

Hex digits are upper or lower case, addresses are 4 digits and data 8.
