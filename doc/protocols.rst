Protocol models
===============

Three places carry ordering and replay rules that the rest of the design
relies on: the register access crossing between the bridge clock and the
core clock, the unit reset and flush of the capture and offload FIFOs, and
the full-rate write of the bridge to the USB FIFO chip, which is checked
ahead of its RTL. We check them with small Murphi models in
``model/protocols``, run by the Rumur verifier. ``model/protocols/run.sh`` builds and runs every model and every
variant, and ``make model`` calls it outside CI.

Each model is explored exhaustively at the smallest size at which requests
collide. Safety properties are assertions on ghost state that the model
keeps beside the design state. Progress is a Rumur ``liveness`` property,
which requires that from every reachable state a quiet end state can still be
reached, so a deadlock or a livelock anywhere fails it. ``cover`` properties
show that the interesting cases (an access met by a reset, a word read after a
flush) are reached, and a cover that is never hit fails the run.

Running the models
------------------

``run.sh`` writes every variant, its C verifier and its log to
``build/protocol``. It fails when a tool is missing, a variant sets a
constant that its model lacks or cannot take, a model does not build, a
verifier crashes, reads an undefined value, overflows a range or leaves a
cover unhit, a run exceeds its time limit (300 s, ``PROTOCOL_TIMEOUT``) or
any variant gives other than its expected result. Every model has a
``PLANT`` constant that plants a known bug, and the planted variants must
fail. Verifiers are generated for three threads (``PROTOCOL_THREADS``).
Variant names given as arguments run only those variants, and a name that
matches no variant is an error.

=================== ====== ========= ======= ===================================================
Variant             Expect States    Seconds Result
=================== ====== ========= ======= ===================================================
reg_access          pass   32,248    0.1     no error
reg_access_stretch  pass   41,171    0.1     no error
reg_access_short    fail   varies    0.0     acknowledge rose with no request
reg_access_plant1   fail   varies    0.0     ready rose during a request
reg_access_plant2   fail   varies    0.0     acknowledge fell during a request
reg_xing            pass   214,020   9.6     no error
reg_xing_deep       pass   3,381,248 165.6   no error
reg_xing_stretch    pass   248,797   11.5    no error
reg_xing_short      fail   varies    0.3     core performed an access with mixed fields
reg_xing_core_short fail   varies    0.2     access performed after its answer
reg_xing_plant1     fail   varies    0.1     access performed after its answer
reg_xing_plant2     fail   varies    0.3     answer belongs to another access
reg_xing_plant3     fail   varies    0.0     no access left open in ``U_IDLE``
fifo_capture        pass   757,509   212.3   no error, with the progress proof
fifo_capture_wrap   pass   4,678,733 207.0   no error, no word bound, search only
fifo_capture_clock  pass   908,622   40.0    no error, clock running in reset, search only
fifo_offload        pass   765,106   203.7   no error, with the progress proof
fifo_offload_wrap   pass   5,506,399 253.9   no error, no word bound, search only
fifo_plant1         fail   varies    0.0     read a word from before the last flush or reset
fifo_plant2         fail   varies    0.5     read a word from before the last flush or reset
fifo_plant3         fail   varies    0.3     read a word from before the last flush or reset
fifo_plant4         fail   varies    0.6     a write overwrote a word that was never read
fifo_plant5         fail   varies    0.4     read a word that was never written, or twice
fifo_plant6         fail   varies    2.3     the write side saw the read pointer ahead of its own
fifo_plant7         fail   varies    1.5     the consumer took a word that no read checked
usb_replay          pass   1,704     0.0     no error, with the progress proof
usb_replay_lag2     pass   4,104     0.1     no error, with the progress proof
usb_replay_present  pass   1,168     0.0     no error, with the progress proof
usb_replay_pulse    fail   varies    0.0     host read a byte out of sequence
usb_replay_pulse2   fail   varies    0.0     host read a byte out of sequence
usb_replay_ungated  fail   varies    0.0     host read a byte out of sequence
usb_replay_plant1   fail   varies    0.0     host read a byte out of sequence
usb_replay_plant2   fail   varies    0.0     host read a byte out of sequence
usb_replay_plant3   fail   varies    0.0     host read a byte out of sequence
usb_replay_plant4   fail   varies    0.0     the source overwrote a byte that was not confirmed
usb_replay_plant5   fail   varies    0.0     the host can always read another byte (liveness)
=================== ====== ========= ======= ===================================================

The figures are from ``run.sh``, as ``make model`` calls it, with three
threads on 8cd2b9b, whose ``reg_xing.m`` follows the RTL of 09674e8. All 36
variants gave their expected result in 20 min 15 s, compiles included, and
every passing variant reached the state count in the table. A failing variant
stops at its first error, and with several threads the number of states
searched before it, and for ``fifo_plant1`` the assertion that fires first,
vary from run to run. ``reg_xing_deep`` spends about two thirds of its time
in the liveness check after the search. ``fifo_offload_wrap`` is the closest
to the time limit, so a slower or busier machine may need ``PROTOCOL_TIMEOUT``
raised, and the time-out then shows as a failure.

Register access crossing
------------------------

The bridge holds one access at a time. It raises a request level, the core
performs the access and raises an acknowledge level with the answer held
beside it, the bridge takes the answer and drops the request, and the core
drops the acknowledge. A core ready level is cleared by the core reset and
set again only once the core has seen the request low. The core reset clears
the bridge's synchronisers of the core state and of the ready level at once.
Each of them is taken into one register on the bridge clock that only the
bridge reset clears (``core_running`` and ``core_ready``), and every decision
of the bridge reads those registers. The bridge sees a core reset within two
bridge cycles of its assertion and answers ``IN_RESET``.

Properties
~~~~~~~~~~

Both register models check the same ghost properties over three host
accesses and up to two resets of each side, asserted at any time.

* Every access is answered at most once, with ``OK`` or ``IN_RESET``, unless a
  bridge reset abandons it.
* The core performs an access at most once, never after its answer, never
  after a later access, and never one that the bridge did not issue.
* An ``OK`` answer carries the result of the access that asked for it.
* ``IN_RESET`` is given only when a core reset met the access, or when the
  bridge's view of the core (a synchroniser or a view register) still showed
  a core reset as the access started. The first access after a core reset is
  therefore served normally.
* Every run can finish with all accesses answered and both sides idle.

Message model
~~~~~~~~~~~~~

``reg_access.m`` has no clocks. Every wire is a level, and its receiver holds
a view of it that catches up at any later step and may skip a pulse, which
covers any synchroniser delay and any clock ratio. A change of a view is a
message to the receiving state machine, and a change that the state does not
expect is an error. We had to decide how each state treats each message.

* A request that reaches the core while it is not ready is ignored. The core
  stays not ready, and the bridge will see ready low and answer ``IN_RESET``.
* A request that falls while the core is busy belongs to an access that a
  bridge reset abandoned. The core completes it and closes it unseen.
* After a core reset the core takes the request as high until it has seen it
  low. After a bridge reset the bridge takes the acknowledge as high until it
  has seen it low.
* An acknowledge wins over a ready level that falls at the same time, because
  the access has then been performed.

Cycle model
~~~~~~~~~~~

``reg_xing.m`` follows ``rtl/ctrl/reg_xing.sv`` register by register. Each
rule is one edge of one clock, every flop of that domain takes its next value
from the values before the edge, and the two clocks interleave freely. The
first flop of a synchroniser may keep its old value for one edge after its
input changed, so a level crosses in one or two edges. Resets assert at any
time between edges and release on an edge of their own domain. A core reset
can also assert on a bridge edge. Its clear then lands inside the setup
window of every flop that samples the two cleared synchronisers, and each of
those flops takes the old or the cleared value independently of the others.
In the design these are ``core_running`` and ``core_ready`` alone. The model
keeps the reset values of all six synchroniser flops and of the two view
registers, the request fields loaded at ``start`` and the answer fields
loaded at the unit's ``ack``. A
field read by the core in the first core edge after the bridge changed it is
recorded as a mix of two accesses. The core unit answers after any number of
edges. The model leaves out the read data and write data themselves, which
travel with the fields, and the ``done`` pulse, which is checked as the
answer is given.

Bridge reset length
~~~~~~~~~~~~~~~~~~~

Both models pass with core resets that assert at any time. ``reg_access``
also takes core resets of any length, and ``reg_xing`` needs the length given
under Core reset length below. The bridge reset decides the rest, and the
``BRIDGE_RESET`` constant selects its length.

==========  ===================================================  ===========
Setting     Bridge reset                                         Result
==========  ===================================================  ===========
0           follows a USB clock loss, asserts and releases       pass
            only after the core has caught up with the frozen
            request
1           asserts at any time, releases only after the core    pass
            has caught up
2           any length                                           fail
==========  ===================================================  ===========

Setting 0 is the design as the clock plan has it. The only source of the
bridge reset is a USB clock loss, which the monitor declares at least
48 core cycles after the last USB edge (64 cycles less one Gray step of 8 USB
cycles and the synchroniser), far longer than an access (16 core
cycles for the unit plus the synchronisers). Setting 2 is what the crossing
would meet if the bridge were ever reset while its clock runs.

Core reset length
~~~~~~~~~~~~~~~~~

The view registers take a core reset one bridge edge after the synchronisers,
or two when the reset lands on an edge. Until then they still show the ready
level from before the reset. The ``CORE_RESET`` constant selects whether the
core reset may end inside that time.

==========  ===================================================  ===========
Setting     Core reset                                           Result
==========  ===================================================  ===========
0           asserts at any time, releases only after             pass
            ``core_running`` and ``core_ready`` both show it
1           any length                                           fail
==========  ===================================================  ===========

Setting 0 is the design while the USB clock runs. Every core reset is
released by the transmit sequencer, which spends at least 32 phase reference
cycles in ``HOLD``, ``RELEASE_DIVIDER`` and ``RELEASE_STOP`` and then samples
the phase for 34 core cycles, so a core reset lasts more than 0.7 us, over 40
bridge cycles. A pause of the USB clock that starts before a core reset and
ends after it is not covered. The USB clock monitor is held in the core reset
and ignored for ``MONITOR_SETTLE`` (256) core cycles after it, so such a
pause resets the bridge only if it lasts about 3 us beyond the core reset.
Setting 1 shows what the crossing does in that case.

Counterexamples
~~~~~~~~~~~~~~~

A bridge reset shorter than an access breaks ``reg_xing`` in two ways.

*Mixed fields* (``reg_xing_short``, 14 steps after start-up). Access 2 raises
its request and the core's synchroniser takes it. A one-cycle bridge reset
drops the request, and in the first bridge edge after the release access 3
loads the request fields. The core still sees the old request high, so in
the next core edge it takes the fields while they change and performs a mix
of accesses 2 and 3.

*Answer of another access*, found with the field check switched off:

==== ============ ==========================================================
Step Clock        Event
==== ============ ==========================================================
1    core         access 1 is taken, the unit starts (``C_BUSY``)
2    reset        one-cycle bridge reset, the request falls and access 1 is
                  abandoned
3    bridge       the acknowledge synchroniser leaves its reset value and
                  samples the acknowledge low
4    core         the unit answers, the acknowledge rises
5    bridge       access 2 starts, its synchroniser still shows the
                  acknowledge low
6    bridge       ready high and acknowledge low, so the request for access 2
                  rises
7    bridge       the acknowledge of access 1 arrives and access 2 is answered
                  ``OK`` with the data of access 1
==== ============ ==========================================================

Access 2 is never performed. The acknowledge synchroniser resets high to stop
exactly this, but it only helps when the acknowledge is already high as the
bridge leaves reset.

``reg_access_short`` shows the same fault at message level: the acknowledge
of the abandoned access reaches a bridge that has not raised a request.

*Stale ready after a short core reset* (``reg_xing_core_short``):

==== ============ ==========================================================
Step Clock        Event
==== ============ ==========================================================
1    bridge       access 1 starts (``U_PEND``) on the edge at which the core
                  reset asserts. The synchronisers clear, and the view
                  registers take the core running and ready from before
2    reset        the core reset releases
3    core         the first request flop samples the request low
4    bridge       ``U_PEND`` reads the old view and raises the request. The
                  view registers now show the reset
5    core         the first request flop takes the request high, and the
                  second leaves its reset value for the low
6    bridge       ``core_ready`` is low, so access 1 is answered
                  ``IN_RESET`` and the request falls
7    core         the second flop showed the request low, so the core sets
                  its ready level, and the second flop takes the high
8    core         ready and the request high, so the core performs access 1
                  after its answer
==== ============ ==========================================================

The model stops at that error, so what later accesses would see was not
explored. With the core reset held until both view registers show it (setting
0), a request that the bridge raises on a ready level from before the reset is
withdrawn with ``IN_RESET`` while the core is still in reset, and no access is
performed after its answer.

*Split decision* (``reg_xing_plant3``). With the decision reading
``core_run_sync`` and ``ready_sync`` directly, a core reset that lands on the
edge at which access 1 starts lets ``bridge_state`` take the cleared view and
stay in ``U_IDLE`` while ``done`` takes the old view and stays low. The start
is lost, and ``usb_bridge`` would wait in ``S_XING`` for ever. With the landing
edge confined to ``U_WAIT`` the model gives the other case: ``bridge_state``
returns to ``U_IDLE`` with the request high and no ``done``, so the core never
raises its ready level again. With resets only between edges (``SPLITS``
0) the same structure passes, which is why the model needs the landing edge.

Two more results hold for the design as built and need a sentence in the
specification.

* A core reset can arrive after the core performed an access but before the
  acknowledge reaches the bridge. The bridge then answers ``IN_RESET`` for an
  access that took effect (the cover ``IN_RESET for an access the core
  performed`` is reached). Tap table writes survive a core reset, so such a
  write stands.
* An access that starts in the three bridge cycles after the core reset
  releases is answered ``IN_RESET``, because ``core_running`` still shows the
  core in reset. ``BRIDGE_STATUS`` bit 0 shows the same view.

Planted bugs
~~~~~~~~~~~~

===============  ==========================================================  =======================================
Variant          Bug                                                         Caught as
===============  ==========================================================  =======================================
reg_access       core ready at once after a core reset, without waiting to   ready rose during a request
``PLANT=1``      see the request low
reg_access       bridge raises a request without waiting for the             acknowledge fell during a request
``PLANT=2``      acknowledge to fall
reg_xing         request synchroniser resets low instead of high             access performed after its answer
``PLANT=1``
reg_xing         ``U_PEND`` ignores ``ack_sync``                             answer belongs to another access
``PLANT=2``
reg_xing         the decision reads the synchronisers instead of the view    no access left open in ``U_IDLE``
``PLANT=3``      registers
===============  ==========================================================  =======================================

Crossing FIFO reset and flush
-----------------------------

The capture FIFO (core to SDRAM) and the offload FIFO (SDRAM to bridge) reset
and flush as units, through one ``cap_unit_reset`` on each side. A reset or a
flush raises that side's request and clears its pointer. The other side sees
the request through a synchroniser, treats it as not ready, clears its own
pointer and acknowledges. The requester keeps its request up for eight edges
of its own clock after it sees the acknowledge, then drops it and waits for
the acknowledge to fall. A side clears the Gray pointer that the other side
sees only once that side is known to hold. The capture FIFO is flushed only by
the core (at ``CAP_ARM``) and the offload FIFO only by the bridge, and either
side of either FIFO can be reset.

``fifo_reset.m`` follows ``rtl/capture/cap_unit_reset.sv`` and
``rtl/capture/cap_xfifo.sv`` of 6866bc4 flop by flop. Each rule is one edge of
one clock, and every flop of that domain takes its next value from the values
before the edge.

========================================  ====================  =======================================
RTL                                       Model                 Note
========================================  ====================  =======================================
``state``, ``req``, ``dwell``             ``handshake``,        reset to a request, ``dwell``
                                          ``req``, ``dwell``    undefined outside it
``u_req`` stages, ``ack``                 ``peer_req``          reset low
``u_ack`` stages, ``acked``               ``peer_ack``          reset low
``w_pointer``, ``r_pointer``              ``pointer``           ``r_next`` is always ``r_pointer + 1``
``r_pointer_gray``, ``r_next_gray``       ``to_gray(pointer)``  reset and loaded with ``r_pointer`` and
                                                                ``r_next``, so not kept apart
``w_full``                                ``flag`` on W         set in reset and while busy
``r_valid``, ``r_waiting``                ``flag``,             cleared in reset and while busy
                                          ``waiting`` on R
``w_gray``, ``r_gray``                    ``gray``              no reset
``w_seen_gray[0]``, ``[1]``               ``seen_meta``,        no reset, move while in reset if the
                                          ``seen_sync`` on W    clock runs
``w_seen_fold``, ``w_seen``               ``seen_fold``,        no reset, decoded in the RTL's two
                                          ``seen`` on W         steps
``w_room``                                ``seen + DEPTH - 4``  loaded from the same fold as ``w_seen``
``w_free``                                not kept              its range rule is asserted (see below)
``r_seen_gray[0]``, ``[1]``, ``r_seen``   ``seen_meta``,        no reset, ``r_seen`` in Gray
                                          ``seen_sync``,
                                          ``seen`` on R
``r_data``                                ``offered``           ghost flag, cleared by a load that is
                                                                not a read
``memory``                                ``memory``            ghost tags only, undefined once read
========================================  ====================  =======================================

The ``(* keep *)`` on ``r_more_here`` and ``r_more_next`` changes only the
mapping, so the model computes ``r_waiting`` from the two compares directly.

Model
~~~~~

* Depth 4 with three-bit Gray pointers. With the full flag registered and
  raised at ``DEPTH - 2`` words, four is the smallest depth that holds a word
  at all, and three bits give clears that change one, two or three bits. At
  three bits ``fold`` is the whole Gray decode and ``unfold`` passes it
  through, so the write side still sees the read pointer four of its edges
  after ``r_gray`` changes, as in the RTL.
* The first flop of a pointer synchroniser samples the other side's Gray
  register. If that register changed at the other side's last edge, the sample
  may be its old value, its new value or any mix of the bits that changed. A
  level may cross one edge late, as in the register model.
* While both sides run, the clock ratio bounds how many edges one side takes
  in a row (``RUN_W``, ``RUN_R``). The capture FIFO (92.16 MHz write, 133.12
  MHz read) allows one write edge or two read edges in a row, the offload FIFO
  (133.12 MHz write, 60 MHz read) three write edges or one read edge.
* Resets assert at any time between edges and release before an edge of their
  own side. With ``RESET_CLOCK`` the clock of a side in reset keeps running,
  which moves only the flops without a reset (the Gray register holds, because
  its side is busy and both synchronisers are held low).
* Each side resets or flushes once per run, on top of the reset at power-up.
  The producer may push whenever ``w_full`` is low and the consumer may take
  whenever ``r_valid`` is high, busy or not. The RAM write has no busy term,
  so a push in the first busy cycle writes a word that must never be read (the
  model leaves that slot undefined). The RAM read enable ``r_load`` has no
  busy term either, so a load in the first busy cycle replaces ``r_data``.
* ``WORDS`` bounds the words pushed in one run. The progress proof runs with 3
  words, and the searches for the safety properties run without a bound, so
  that the pointers wrap.

Properties
~~~~~~~~~~

Each word carries the newest request that its writer had taken part in and
its count since the writer last left busy. A side takes part in a request
when it raises it, or when the request level reaches the output of its own
synchroniser.

* No word leaves the RAM that was written before a request that the reader
  took part in (no stale or phantom word), no slot is read that was never
  written, was read already or was written while the writer was busy, and
  words are read in the order written.
* No write lands on a word of the current run that has not been read.
* At every write edge outside busy, ``w_pointer - w_seen`` lies between 0 and
  ``DEPTH``. ``w_full`` and ``w_free`` are computed at that edge, and
  ``w_free`` takes the top bit of ``w_room - w_pointer`` as a negative result,
  which is only right inside that range. A stale ``w_seen`` one word ahead of
  ``w_pointer`` would give ``w_free`` of ``DEPTH - 3`` on an empty FIFO.
* The consumer only ever takes the word that the last read checked, so a load
  of ``r_data`` during a flush is never offered.
* Every run can reach both sides idle with every written word read, whatever
  resets and flushes came before, so no reset sequence deadlocks.

Words are checked where they leave the RAM for the output register. A word
already in the output register when the reader goes busy can still be taken in
that edge, before ``r_valid`` clears. It was read before the request reached
the reader, so for the capture FIFO it is the last word of the old capture at
its own address. Both covers for the busy cycle (``push in a busy cycle``,
``RAM read in a busy cycle``) are reached.

Results
~~~~~~~

The RTL of 6866bc4 passes at both clock ratios, with and without a clock
during reset, and with the pointers wrapping. The model found no fault in it.

We also ran the model with other values of the constants that the RTL fixes,
to see how much margin they leave. These runs are not part of ``make model``
except ``DWELL`` 5 at the capture ratio, which is kept as ``fifo_plant6``.

=======================================  =============  =============
Setting                                  Capture ratio  Offload ratio
=======================================  =============  =============
``DWELL`` 3 and 4                        fails          not run
``DWELL`` 5                              fails          passes
``DWELL`` 6 and 7                        passes         not run
``DWELL`` 8 (the RTL)                    passes         passes
``DWELL`` 5, decode in one step          passes         not run
=======================================  =============  =============

These are searches of the 6866bc4 model without the progress proof and with 3
words per run, on one or three threads. The last row puts ``w_seen`` back one
edge behind ``w_seen_gray[1]``, as at ac56264. At ac56264 the model needed
``DWELL`` 3 at the capture ratio and 5 at the offload ratio. The rows for
``DWELL`` 3 and 4 and for full at ``DEPTH - 1`` or ``DEPTH`` recorded at
33d5dce were not repeated.

The two-step decode puts a fourth flop between ``r_gray`` and the write
side's compare, so the capture FIFO now needs six edges of dwell where it
needed three. A read-side reset is the worst case, because the slow core
clock must carry a stale pointer through all four flops while the fast SDRAM
clock counts the dwell. ``DWELL`` 5 fails this way:

==== ============ ==============================================================
Step Clock        Event
==== ============ ==============================================================
1    both         one word is written and read, ``r_gray`` shows 1
2    reset        SDRAM domain reset with its clock stopped. ``r_pointer``
                  clears, ``r_gray`` still shows 1
3    core         ``w_seen_gray[0]`` samples 1, and the request arrives, so
                  the write side goes busy
4    SDRAM        the reset releases, two edges take the acknowledge, and the
                  second clears ``r_gray``
5    both         the stale 1 moves through ``w_seen_gray[1]``,
                  ``w_seen_fold`` and ``w_seen`` on three core edges, while
                  five SDRAM edges of dwell pass, two between core edges
6    core         two edges take the dropped request, and busy falls
7    core         the first edge out of busy computes full and free from
                  ``w_seen`` = 1 against ``w_pointer`` = 0
==== ============ ==============================================================

With the decode in one step, ``w_seen`` already held 0 at step 7. The full
flag is safe in this trace (a pointer ahead reads as full), but ``w_free``
would offer three words too many. The RTL's dwell of eight edges is two more
than the six needed at two SDRAM edges per core edge, where the real ratio is
1.44, and three more than the five that pass at the offload ratio (four failed
there at 33d5dce and was not repeated). The full flag
raised at ``DEPTH - 2`` leaves one word of margin over the lag of the
registered flag. A flush waits for the other side's acknowledge, so
``CAP_ARM`` during an SDRAM reset stays unarmed until the SDRAM domain leaves
reset, as the interface specification states.

The offload trace recorded at 33d5dce, a ``DWELL`` 4 run in which the bridge
side leaves busy while ``r_seen`` still holds the old write pointer, still
applies, because the read side kept its three flops.

What the writer had to decide
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The flops without a reset (Gray registers, pointer synchronisers, fold and
  decode registers, RAM) start at zero at power-up, as ECP5 flops do after
  configuration. After a reset in mid-run they keep their last values, which
  is the harder case.
* Where a word counts as read: at the RAM, not at the consumer (see above).
  A load of ``r_data`` that is not a read is tracked with a single ghost flag,
  which is set again whenever ``r_valid`` is low, so it adds no states to the
  RTL as built.
* The producer and consumer are free on every edge, busy or not. The capture
  packer pushes at most once a cycle and the SDRAM side may stall for a
  refresh, both within that. ``cap_take`` is registered, so it can still be
  high in the first busy cycle.
* ``w_free`` is checked through the range of ``w_pointer - w_seen`` rather
  than kept as a register. Its margin of four words is the whole depth of the
  model, so a modelled ``w_free`` would always be zero.
* Which side flushes: only the core for the capture FIFO and only the bridge
  for the offload FIFO, as ``capture.sv`` ties the other flush inputs low.
* The progress proof needs the word bound. Without it the searches run to
  several million states, which the progress proof could not cover within the
  time limit at 33d5dce either.
* The verifiers run on three threads, up from two, because the fourth write
  side flop and the pushes and takes in busy cycles nearly doubled the state
  counts.

Planted bugs
~~~~~~~~~~~~

================  ============================================================  =================================================
Variant           Bug                                                           Caught as
================  ============================================================  =================================================
``PLANT=1``       a reset or flush clears its own pointer and raises no         a write overwrote a word that was never read, or
                  request (the failing case of review finding R6)               read a word from before the last flush or reset
``PLANT=2``       a side does not treat the other side's request as not ready   read a word from before the last flush or reset
``PLANT=3``       the request drops on the first acknowledge, with no dwell     read a word from before the last flush or reset
``PLANT=4``       full raised at ``DEPTH`` words, with no word in hand          a write overwrote a word that was never read
``PLANT=5``       ``r_waiting`` after a read compares with ``r_pointer_gray``   read a word that was never written, or twice
                  instead of ``r_next_gray``
``fifo_plant6``   ``DWELL`` 5, too short for the two-step decode at the         the write side saw the read pointer ahead of its
                  capture ratio                                                 own
``PLANT=7``       ``r_valid`` set by the RAM read enable ``r_load``, which has  the consumer took a word that no read checked
                  no busy term
================  ============================================================  =================================================

USB write replay
----------------

The present bridge strobes ``usb_wr_n`` at most every other cycle, because
the registered ``usb_txe_n`` shows a refusal only after the next edge. The
next bridge is to strobe on every cycle and send again each byte that the
chip refused. ``usb_replay.m`` checks that write rule before its RTL is
written. The rule itself is stated in the control document (Bridge,
Full-rate write rule), and the reading of the chip's write cycle behind it is
given there too.

Model
~~~~~

Each rule is one rising edge of ``usb_clk``. At the edge the chip takes the
byte on ``usb_d`` when ``usb_wr_n`` and its own TXE# are both low, the bridge
loads every register from the values before the edge, and the chip then
drives TXE# for the next cycle. TXE# is free at every edge with two limits:
it is high whenever the chip's buffer is full, and once it rises it stays high
for ``MIN_HIGH`` cycles. It may stay high for any longer time. The bridge
logic sees TXE# only at the end of ``LAG`` register stages, the I/O-cell
input register (``LAG`` 1, as in ``usb_bridge.sv``) and an optional retiming
flop (``LAG`` 2).

=====================================  ====================  ==========================================
RTL (present bridge, or rule)          Model                 Note
=====================================  ====================  ==========================================
``txe_in``                             ``txe_seen[1]``       a second stage for ``LAG`` 2
``write_wait``                         ``sent[1]``           strobes of the last ``LAG`` cycles
``usb_wr_n``, ``wr_n``                 ``wr``                one value, since both load alike
``bus_out``                            ``data``              undefined without a strobe
``queue``, ``queue_tail``              ``queue``, ``tail``   four entries, never cleared
``queue_head``                         ``head``              oldest byte not yet confirmed
not in the present bridge              ``send``              next byte to strobe, rewound on a refusal
offload word and reply bytes           source                offers a byte at any edge, or none
chip buffer and host                   ``chip_buffer``,      two bytes, read at any edge in order
                                       ``expected``
=====================================  ====================  ==========================================

The model is at the smallest size at which a refusal meets bytes in flight.
With ``LAG`` 1 two strobes are unresolved at every edge, the one the chip is
judging and the one being launched, and the queue of four holds them with
room for the source. Sequence numbers count mod 8, so any skip or repeat
within the queue depth shows at the host. The queue starts as if the four
bytes before byte 0 had been sent and confirmed, so a replay from too far
back shows as a repeated byte and not as a read of an empty entry.

Properties
~~~~~~~~~~

* Every byte the host reads is the next sequence number, so no byte is lost,
  repeated or moved.
* The source never writes over a byte that is not yet confirmed.
* From every reachable state the host can read another byte (liveness), which
  holds when TXE# stays low long enough and the source has bytes.
* Covers show a refused byte, a refusal with later bytes in flight and a
  strobe in every cycle of the window (full rate) in the full-rate variants,
  and the chip buffer full.

Results
~~~~~~~

The figures are those of the variant table above (8a1e179, three threads).

===================  =====================================  ======  ========  ========
Variant              Setting                                Expect  Observed  States
===================  =====================================  ======  ========  ========
usb_replay           rule, ``LAG`` 1, ``MIN_HIGH`` 2        pass    pass      1,704
usb_replay_lag2      rule, ``LAG`` 2, ``MIN_HIGH`` 3        pass    pass      4,104
usb_replay_present   present bridge, ``MIN_HIGH`` 1         pass    pass      1,168
usb_replay_pulse     rule, ``LAG`` 1, ``MIN_HIGH`` 1        fail    fail      varies
usb_replay_pulse2    rule, ``LAG`` 2, ``MIN_HIGH`` 2        fail    fail      varies
usb_replay_ungated   strobe whatever the registered TXE#    fail    fail      varies
usb_replay_plant1    replay one byte too few                fail    fail      varies
usb_replay_plant2    replay one byte too many               fail    fail      varies
usb_replay_plant3    no replay when the last byte before a  fail    fail      varies
                     gap is refused
usb_replay_plant4    queue room counted from ``send``       fail    fail      varies
usb_replay_plant5    hold ``usb_wr_n`` high after a         fail    fail      varies
                     refusal until a byte is confirmed
===================  =====================================  ======  ========  ========

The present bridge (``SPACING`` 2, no gate) passes with TXE# free at every
edge. The rule passes only when TXE# stays high for ``LAG + 1`` cycles once it
rises, and fails with one cycle less at both lags. No rule can do better.
Two strobes on consecutive cycles are both unresolved when the second one is
launched, and the chip may refuse the first and take the second, which puts
the second byte ahead of the first at the host whatever bytes the bridge
chose. Full rate therefore needs a figure from the chip that the datasheet
does not give (control document, Full-rate write rule), and without it the
bridge must stay at every other cycle.

Counterexamples
~~~~~~~~~~~~~~~

Every failing variant's trace is written as a bus case in
``tests/cases/usb_replay_cases.yaml``. A case gives TXE# per cycle from
cycle 0 (``H`` or ``L``, low after the string), the edges at which a byte
arrives at the source (``1``, none after the string), the host stream that
any correct bridge delivers and the stream of each fault. Byte -1 is the last
byte confirmed before the case starts. The traces below are those of single
threaded runs, which give the shortest ones.

===========================  ===============  ========  ========  ======  ===================
Case                         Found by         TXE#      Arrive    Host    Fault gives
===========================  ===============  ========  ========  ======  ===================
refused_at_run_end           ungated          HHH       011       0 1     1 0 1 (ungated)
last_byte_refused            plant1, plant3   HLHHL     001001    0 1     1 (both)
refused_with_byte_in_flight  written by hand  HLLLHH    0111111   0 to 5  0 2 3 4 5 (plant 1)
first_byte_refused           plant2           HLHH      001       0       -1 0
queue_full_during_refusal    plant4           HLLHHH    011111    0 to 4  4 1 2 3 4
refusal_after_two_taken      plant5           HLLLLHHL  00111011  0 to 4  0 1, then nothing
one_cycle_pulse              pulse            HLLH      0011      0 1     rule gives 1 0 1
two_cycle_pulse_two_stages   pulse2           HLLHH     00011     0 1     rule gives 1 0 1
===========================  ===============  ========  ========  ======  ===================

In ``refused_at_run_end`` the chip refuses byte 0 in the last cycle of a
high run and takes byte 1 in the next, which an ungated bridge had already
launched. ``last_byte_refused`` has byte 0 refused with nothing behind it,
and both a replay from one byte later and no replay send byte 1 next. The
hand-written case ``refused_with_byte_in_flight`` tells the two faults apart,
because there a later byte is in flight. The two pulse cases break the chip
rule and show the limit of the bridge rule, so a testbench uses them only to
check that its own chip model never produces them.

``make model-test`` checks the case file against an edge-by-edge Python copy
of the rule (``tests/model/test_usb_replay_cases.py``). For every case the
rule gives the host stream, each fault gives its own recorded stream, and the
present bridge gives the host stream at ``LAG`` 1. It also runs the rule on
800 random TXE# patterns of 40 to 47 cycles that keep the chip rule. No
testbench runs the cases against RTL yet, since the bridge RTL of the rule
does not exist.

What the writer had to decide
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The strobe is gated by the registered TXE#. A bridge that strobes whenever
  a byte waits fails at the end of every high run (``usb_replay_ungated``).
  During a hold not even a single probe strobe is sent, because a probe that
  is refused and a replay byte taken after it would again cross over.
* A replay starts at the first edge at which the registered TXE# shows low
  again, not at the edge that sees the refusal, where it still shows high.
  It resends from the oldest unconfirmed byte every byte strobed after it.
* The strobes launched after the first refused one are refused too under the
  chip rule, and their refusals arrive during the hold. Each rewinds to the
  same byte and changes nothing, so no strobe needs to be cancelled. TXE#
  rising again during a replay is an ordinary refusal of a replayed byte and
  restarts the replay from that byte.
* An entry is freed when its byte is confirmed, not when it is strobed, and
  the source's room is counted from ``head`` (``usb_replay_plant4``). The
  replayed bytes are still in the queue, so a replay needs no refill and
  ``usb_wr_n`` behaves during a replay as in normal streaming. A byte written
  into the queue at an edge can be strobed from the next edge.
* A refused byte with no later byte in flight, as at the end of an answer or
  when the offload FIFO runs dry, is replayed like any other
  (``usb_replay_plant3``).
* Queue entries are never cleared, as in the RTL, which is why the model
  starts with the four earlier bytes in place.
* The chip's TXE# is high whenever its buffer is full, and otherwise free
  within ``MIN_HIGH``.

What the models leave out
-------------------------

* Register models: three accesses and two resets of each side per run
  (``reg_xing_deep`` runs four accesses and three resets). The register
  units behind ``core_regs`` are reduced to an answer after any delay.
* Cycle model: a core reset ends only after both view registers show it
  (``CORE_RESET`` 0). ``done_status`` and ``done_rdata`` are taken as one
  group with ``done`` on a split edge.
* FIFO model: depth 4 only, so a clear changes at most three Gray bits, where
  the RTL's 12-bit and 10-bit pointers can change more, and ``unfold`` has
  nothing to combine. One reset or flush per side per run, and the progress
  proof with at most 3 words pushed per run.
* FIFO model: ``w_free`` is not kept as a register, and the SDRAM side's
  reads against it, which keep the offload FIFO from filling, are not
  modelled. The model asserts only that ``w_free`` is computed from a pointer
  distance inside its valid range. The offload FIFO's full flag is unused in
  ``capture.sv``, so a push against a full FIFO would lose a word silently.
  The long capture run reads back 81,920 words through this path with USB
  stalls (``runs/009-long-capture.md``).
* FIFO model: no SDRAM controller or capture logic around the FIFO, and only
  ghost tags for the data.
* USB write model: one byte source stands for both the reply bytes and the
  offload words, and the command parser, the read direction, the bus
  turn-around and ``usb_d_oe`` are left out. So are the time-out abandon and
  the bridge reset, which empty the queue with strobes in flight and need
  their own rule in the RTL. The chip buffer holds two bytes, and TXE# is
  free apart from the full buffer and ``MIN_HIGH``, so the 1 KB buffer of
  the real chip and its USB side are covered only through that freedom.
* Neither model checks metastability beyond one late edge and one split
  edge at a core reset, nor routed delays on the crossing paths, which the
  release run bounds.

Tests that should cover the findings
------------------------------------

=========================================  ===================================================
Finding                                    Test
=========================================  ===================================================
Bridge reset shorter than an access        Not reachable while the bridge reset comes only
                                           from a USB clock loss. A testbench case stops the
                                           USB clock during a read of ``ID`` and restarts it,
                                           then reads ``VERSION`` and expects its own value.
Core reset in every cycle of an access     Testbench sweep of the core reset over each core
                                           cycle of a tap table write, then a read-back. The
                                           answer is ``OK`` or ``IN_RESET`` and the entry
                                           holds either the old or the new value.
First access after a core reset            Testbench access in the first bridge cycle in which
                                           ``BRIDGE_STATUS`` bit 0 reads 0. Expect ``OK``.
Core reset on a bridge edge                No simulation shows a split edge. The crossing
(``reg_xing_plant3``)                      check fails a flop cleared asynchronously from
                                           another clock that is data to more than one
                                           register, which is the structure of ``PLANT`` 3.
Core reset with no bridge edge inside      Not reachable while the USB clock runs. A testbench
(``reg_xing_core_short``)                  case stops the USB clock for 2 us from the edge at
                                           which a register write enters ``U_PEND``, with a
                                           short drop of the core PLL lock inside the pause.
                                           The write either takes effect before its
                                           ``IN_RESET`` answer or not at all. Not written
                                           yet, and the present RTL would fail it.
Stale or phantom words (R6)                Each domain reset alone in mid-capture and
                                           mid-offload, then the next capture read back
                                           exactly (``reset_capture``, ``reset_offload``).
Dwell against the offload clock ratio      SDRAM domain reset with words in the offload
                                           FIFO, then an exact offload (``reset_offload``).
                                           The model's ``DWELL`` 4 trace is the case to
                                           plant if the dwell is ever shortened.
Flush during a peer reset                  ``CAP_ARM`` issued during an SDRAM reset. Armed is
                                           reported after the SDRAM domain leaves reset.
Full-rate write with replay                The cases of ``usb_replay_cases.yaml`` in a bridge
                                           testbench that drives TXE# per cycle and the
                                           offload source per edge. Not written yet.
TXE# high runs in the top-level testbench  The chip model raises ``usb_txe_n`` for single
                                           cycles at random, which the full-rate rule does
                                           not allow. With the rule's bridge every stall
                                           must last at least two cycles.
=========================================  ===================================================

Additions proposed for the specification
----------------------------------------

For "Where requests meet":

* "A register access that meets the start of a core reset can complete with
  ``IN_RESET`` after the core performed it. The host reads back any register
  whose value matters."
* "A core reset has ended for the host once ``BRIDGE_STATUS`` bit 0 reads 0.
  An access started before then is answered ``IN_RESET``."
* "The bridge reset is asserted only after the USB clock has been absent for
  at least 48 core cycles, and it is held until the clock is present again.
  An access in flight then completes in the core before the bridge leaves
  reset, and its answer is dropped."

For "Trace capture":

* "``CAP_ARM`` during an SDRAM reset is accepted and the capture reports armed
  once the SDRAM domain has left reset and the flush has completed."
* "A flush or reset of a crossing FIFO completes with the clocks of that
  FIFO's two domains alone."
