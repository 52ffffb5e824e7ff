Units and internal interfaces
=============================

The design is split into units that meet at a few stream and register
interfaces. All of them are in the core domain unless a port says otherwise.
Sizes come from ``rtl/korat_pkg.sv``, which gives nine tap lanes and a tap
limit of 104. Of the units only the tap engine and the ``PARAMS`` register
depend on them.

Hierarchy
---------

=================================  ==================  ==============================================
Instance                           Module              Files
=================================  ==================  ==============================================
``korat_top``                      ``korat_top``       ``rtl/korat_top.sv``
``korat_top.u_rx``                 ``rx_side``         ``rtl/io/rx_*.sv``, ``elastic_buffer.sv``
``korat_top.u_tx``                 ``tx_side``         ``rtl/io/tx_*.sv``
``korat_top.u_core``               ``korat_core``      ``rtl/core/korat_core.sv``
``korat_top.u_core.u_timeline``    ``timeline``        ``rtl/ctrl/timeline.sv``
``korat_top.u_core.u_dft``         ``dft16``           ``rtl/dsp/dft16*.sv``
``korat_top.u_core.u_taps``        ``tap_engine``      ``rtl/taps/*.sv``
``korat_top.u_core.u_idft``        ``dft16``           (``INVERSE = 1``)
``korat_top.u_core.u_regs``        ``core_regs``       ``rtl/ctrl/core_regs.sv``
``korat_top.u_core.u_taps_slice``  ``reg_slice``       ``rtl/ctrl/reg_slice.sv``
``korat_top.u_rx_slice``           ``reg_slice``
``korat_top.u_tx_slice``           ``reg_slice``
``korat_top.u_cap_slice``          ``reg_slice``
``korat_top.u_capture``            ``capture``         ``rtl/capture/*.sv``
``korat_top.u_bridge``             ``usb_bridge``      ``rtl/ctrl/usb_bridge.sv``, ``reg_xing.sv``
=================================  ==================  ==============================================

Sample streams
--------------

A stream carries one sample of all sixteen ports or beams per period. The
producer raises ``*_valid`` for exactly one cycle, with ``*_index`` (the
sample index ``n``, 32 bits) and the data, and holds index and data until its
next ``*_valid``. The consumer takes them in that cycle or any later cycle
before the next ``*_valid``. Element ``e`` sits at bits ``W*e`` to
``W*e + W - 1``, and each element is ``{I, Q}`` with I in the upper half.

=========  ==============  =====  ==================================================
Stream     From, to        W      Content
=========  ==============  =====  ==================================================
``port``   rx to DFT       24     input ports, 12-bit I and Q, plus ``port_live[1:0]``
``beam``   DFT to taps     26     beams, 13-bit I and Q
``dsum``   taps to IDFT    36     destination sums, 18-bit I and Q
``out``    IDFT to tx      24     output ports, 12-bit I and Q
=========  ==============  =====  ==================================================

A unit's latency is the number of periods from its input ``valid`` to its
output ``valid`` for the same index, and it is fixed. The transmit lanes hold
the ``out`` stream in a buffer addressed by index, and send sample ``n`` at
period ``n + LATENCY``. Units must therefore keep their total latency at most
``LATENCY - E - 2`` periods (14), and they may use less.

Transforms
----------

``dft16`` builds the forward and the inverse transform with the same
pipeline. The arithmetic is in the specification (Port-to-beam DFT,
Beam-to-port inverse DFT). Stage 1 is one radix-4 butterfly that takes the
four input groups in turn, one per cycle, in the order 1, 2, 3, 0. Three
complex multipliers, one for each non-zero stage-1 digit, twiddle groups 1
to 3, and group 0 goes around them. Stage 2 collects all four groups and
forms the sixteen outputs at once.

Every register stage holds at most one adder, one multiplier or one
saturation. Cycles count from the input ``valid``, and ``R`` is 4 in the
forward and 5 in the inverse transform. A row names the first cycle in which
the register holds group 1, or the whole sample.

==============  ==================  ===================================================
Cycle           Register            Content
==============  ==================  ===================================================
1               ``arrive_*``        input bus and index as they arrive
2               ``group``           four groups, shifted by one each cycle
3, 4            ``h``, ``a``        first and second butterfly level
5               ``r``               inverse only, stage-1 rounding
R + 1           ``op_*``            multiplier operands, clamped in the inverse
R + 2, R + 3    ``prod``, ``sum``   products, post-add
R + 4           ``b``               twiddled value after rounding
R + 5 to R + 7  ``b[1:3]``          corner turn, group 0 kept from ``r`` in ``zero``
R + 8, R + 9    ``u``, ``y``        first and second stage-2 level
R + 10          ``result``          saturation, held until the next sample
R + 11          ``out_data``        copy of ``result``, with ``out_valid``
==============  ==================  ===================================================

==============  ======  =======  ======
Unit            Cycles  Periods  Budget
==============  ======  =======  ======
Forward DFT     15      2.5      3
Inverse DFT     16      2.67     3
==============  ======  =======  ======

The unit test checks that the latency is the same for every vector and at
most three periods.

Three stages are there for the placement rather than the logic. The input bus
comes from the receive side on the left banks (384 bits into the forward DFT)
or from the tap engine (576 bits into the inverse), so it lands in a plain
register first. ``out_data`` is a copy of ``result`` loaded in every cycle,
with no enable, so the placer can move it towards the history RAMs or the
transmit lanes. ``result`` loads on four kept copies of the stage flag, one per
quarter, and holds the sample until the next, so ``out_data`` holds it too. Each of the twelve
real multipliers has operand registers of its own, with nothing else on them,
so they sit next to their MULT18X18D. Yosys 0.69 maps ``$mul`` to MULT18X18D
with none of the block's input, pipeline or output registers, so the products
go to fabric flip-flops.

Out of context with ``flow/ooc.sh`` (HeAP at density 0.7, router2 without
timing weights, seed 1) and with the same placement routed with timing
weights:

===========  =================  ===================  =================
Unit         Before (ac56264)   eda17c4              eda17c4, timing
                                                     weights
===========  =================  ===================  =================
Forward DFT  134.5 MHz          147.5 MHz            147.7 MHz
Inverse DFT  122.9 MHz          150.8 MHz            150.9 MHz
===========  =================  ===================  =================

The worst path in both is now an operand register, its MULT18X18D and a
product register in the next tile (6.6 to 6.8 ns, 3.1 ns of it in the multiplier).
Before, it was the shared twiddle register that fed two multipliers from 15
tiles away.

Timeline
--------

``timeline`` drives these to every core unit:

=====================  =====  ======================================================
Signal                 Bits   Meaning
=====================  =====  ======================================================
``tl_run``             1      timeline anchored and running
``tl_slot``            3      slot of the current cycle, 0 to 5
``tl_index``           32     sample index ``n`` of the current period
``tl_sample_start``    1      high in slot 0 of every period
``tl_frame_start``     1      high in slot 0 of the first period of a frame
``tl_frame_count``     32     frames since the timeline started (0 at the anchor)
=====================  =====  ======================================================

Core register bus
-----------------

``core_regs`` decodes each request by address and raises the ``req`` of one
unit through that unit's own register slice (``reg_slice``), which registers
the request on its way to the unit and the answer on its way back. The unit
answers with one ``ack`` pulse within 16 cycles (``REG_UNIT_LIMIT``) of the
``req`` at its own port. One request is outstanding at a time, and the next
``req`` at a unit port comes no earlier than the cycle after that port's
``ack``. A unit may rely on that cycle. The unit fields hold from a request to
that unit until its next one.

=================  =====  =====  ====================================================
Signal             Dir    Bits   Meaning
=================  =====  =====  ====================================================
``reg_req``        in     1      one-cycle request
``reg_we``         in     1      write
``reg_addr``       in     16     word address
``reg_wdata``      in     32     write data
``reg_ack``        out    1      one-cycle answer
``reg_rdata``      out    32     read data, valid with ``ack``
``reg_status``     out    3      0 ``OK``, 1 ``BAD_ADDRESS``, 3 ``REFUSED``
=================  =====  =====  ====================================================

=================  ======================================
Range              Unit
=================  ======================================
0x0000 to 0x000F   ``core_regs`` itself (ID, timeline)
0x0010 to 0x001F   ``tap_engine`` (list control)
0x1000 to 0x1FFF   ``tap_engine`` (tap entries, ``LANES * 12`` of them)
0x2000 to 0x207F   ``rx_side``
0x2080 to 0x20FF   ``tx_side``
0x3000 to 0x3FFF   ``capture``
=================  ======================================

Clock monitor
-------------

``clock_monitor`` judges whether a clock is present without sampling it
directly. A 3-bit Gray counter runs on the monitored clock, outside every
reset, and the core samples it through two flops. The clock is present while
the core sees a step at least once in every 64 core cycles. Counting
divided-by-8 steps avoids sampling a toggle near the Nyquist rate.

=================  =====  =====  ====================================================
Port               Dir    Bits   Meaning
=================  =====  =====  ====================================================
``mon_clk``        in     1      monitored clock
``clk``            in     1      core clock
``rst_n``          in     1      core reset
``present``        out    1      clock present
=================  =====  =====  ====================================================
