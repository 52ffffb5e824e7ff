Clocks and resets
=================

The core and the transmit lanes run on one 92.16 MHz clock that the core PLL
derives from the 30.72 MHz chassis reference. Each receive group runs on a
92.16 MHz clock divided from its own forwarded clock. The SDRAM rank has a
133.12 MHz clock from a second PLL, and the bridge runs on the 60 MHz clock of
the USB FIFO chip, moved in phase by a third PLL. Every domain has its own
reset.

PLLs
----

========================  =================================================================  ===============================================
Setting                   Core PLL                                                           SDRAM PLL
========================  =================================================================  ===============================================
Site                      EHXPLL_LR (X124/Y94)                                               EHXPLL_UR (X125/Y4)
Reference                 ``ref_clk`` on LRC_GPLL0T_IN, dedicated                            ``ref_clk`` over general routing
CLKI_DIV, phase detector  1, 30.72 MHz                                                       3, 10.24 MHz
CLKFB_DIV                 6                                                                  13
Feedback                  INT_OP (internal, from CLKOP)                                      INT_OP
VCO                       552.96 MHz (1.808 ns)                                              532.48 MHz (1.878 ns)
CLKOP                     DIV 3, 184.32 MHz, CPHASE 2, FPHASE 0                              DIV 4, 133.12 MHz, CPHASE 3, FPHASE 0
CLKOS                     DIV 6, 92.16 MHz, CPHASE 9, FPHASE 4, 270 degrees (``phase_ref``)  DIV 4, 133.12 MHz, CPHASE 3, FPHASE 4, 45 degrees
LOCK                      core reset                                                         SDRAM reset
========================  =================================================================  ===============================================

The USB PLL takes ``usb_clk`` (PCLKT1_0, no PLL input pin) from the primary
clock network at the upper-left site (EHXPLL_UL, X1/Y4), with CLKI_DIV 1,
CLKFB_DIV 1, INT_OP feedback, VCO 600 MHz and CLKOS DIV 10 with CPHASE 16 and
FPHASE 4, 12.5 ns after CLKI. CLKOS is ``bridge_clk``. Its lock joins the
bridge reset. The phase comes from the USB FIFO bus budget in the control
document, and the simulation uses CPHASE 10 and FPHASE 4 because it has no
pin or network delay. One PLL site, lower-left, is left.

The core PLL phase detector compares the reference with CLKOP after its
internal feedback path, so the loop does not pass through fabric routing and
its phase does not move with placement. CLKOP feedback through CLKFB also
routes, but over a short fabric hop whose delay changes from run to run.

The core clock is not taken from CLKOS. It comes from the right-side CLKDIVF,
which can start in either phase of the edge clock. After every core reset the
transmit sequencer samples ``phase_ref`` as data on ``clk``. At 270 degrees its
edges fall a quarter period from both divider phases, so the sampled level
tells the two phases apart. On a mismatch the divider is restarted half a
``phase_ref`` cycle later, and ``TX_STATUS`` counts the restarts.

Both PLLs are placed with a ``BEL`` attribute. Left to itself, nextpnr gives
the dedicated reference input to whichever PLL it meets first, and the core
PLL can land at the upper-right site, fed over fabric.

The SDRAM PLL CLKOS (``sdram_dq_clk``) clocks the I/O cells of the 64 DQ
pins. It starts 45 degrees (0.939 ns, step 4) after CLKOP, and the capture
unit moves it in steps of 0.235 ns through the dynamic phase ports
(``DPHASE_SOURCE`` enabled) to the step that ``SDRAM_DQ_PHASE`` holds. The
start comes from the SDRAM interface budget in the capture notes, where one
step more or less trades read setup against write setup. CLKOP is the loop's
feedback (``INT_OP``) and is never stepped. Command, address and ``sd_clk`` stay on
CLKOP. nextpnr also places a DELAYF on a top-bank input (in the SIOLOGIC),
should single pins need a trim.

Edge clocks and dividers
------------------------

Each side has two CLKDIVF and one ECLKBRIDGECS. The left side uses both
dividers, and the right side uses one.

=====  ======================  =============  =============  ===================  =======  ==================
Side   Source                  Bridge         ECLKSYNCB      Edge clock           CLKDIVF  Divided clock
=====  ======================  =============  =============  ===================  =======  ==================
left   ``rx_a_clk``, PCLKT7_1  none           ECLKSYNC0_BK7  bank 7 ECLK0         CLKDIV0  group A, 92.16 MHz
left   ``rx_b_clk``, PCLKT6_1  ECLKBRIDGECS1  BRGECLKSYNC1   bank 6 ECLK1         CLKDIV1  group B, 92.16 MHz
right  core PLL CLKOP          ECLKBRIDGECS0  BRGECLKSYNC0   banks 2 and 3 ECLK0  CLKDIV0  ``clk``, 92.16 MHz
=====  ======================  =============  =============  ===================  =======  ==================

* The receive clocks enter on PCLK true pins, which reach the ECLKSYNCB inputs
  of their side on dedicated wires. The same pin also clocks the group's
  monitor counter through fabric routing, ahead of the ECLKSYNCB.
* Group B enters through the left bridge (CLK0 from the pin, CLK1 open, SEL
  low) and its own ECLKSYNCB. nextpnr-ecp5 gives the first edge clock of each
  bank index 0, and a divider must carry the index of its edge clock. With
  both groups on ECLK0 it puts both dividers on CLKDIV0 and fails with
  ``failed to route bank 7 ECLK0 to X0/Y46/CLKDIV0.CLKI``. A bridged edge clock
  takes index 1, so group B gets ECLK1 and CLKDIV1. The bridge adds a fixed
  insertion delay to group B, which the frame-lane delay sweep absorbs.
* On the right the order is bridge first, then one ECLKSYNCB. The bridge
  inputs take the same sources as the ECLKSYNCB inputs (PLL outputs and PCLK
  pins), and the bridge output reaches only its own ECLKSYNCB. An ECLKSYNCB in
  front of the bridge fails dedicated routing, and two ECLKSYNCB behind it
  collide on one site.
* An unused bridge input is left open. Tied low, it fails dedicated routing
  (``Unable to route edge clock source '$PACKER_GND_NET'``).
* Every ODDRX2F and IDDRX2F takes its SCLK from the divider of its own edge
  clock. The ECLK to SCLK transfer inside the I/O cell is not a fabric
  crossing.

Clock table
-----------

.. list-table:: Clock domains
   :header-rows: 1
   :widths: 20 10 10 24 18 18

   * - Domain
     - Name
     - Frequency
     - Source
     - Clock net
     - Period constraint
   * - core and transmit
     - ``core``
     - 92.16 MHz
     - right CLKDIVF from the core PLL CLKOP
     - ``clk``
     - 10.851 ns, NET ``clk``
   * - transmit edge clock
     - ``tx_edge``
     - 184.32 MHz
     - core PLL CLKOP through the right bridge
     - ``edge_clk``
     - 5.425 ns, derived
   * - phase reference
     - ``phase_ref``
     - 92.16 MHz
     - core PLL CLKOS
     - ``phase_ref``
     - 10.851 ns, derived
   * - receive A
     - ``rx_a``
     - 92.16 MHz
     - left CLKDIV0 from ``rx_a_clk``
     - ``u_rx.groups[0].group_clk``
     - 10.851 ns, NET ``u_rx.groups[0].group_clk``
   * - receive B
     - ``rx_b``
     - 92.16 MHz
     - left CLKDIV1 from ``rx_b_clk``
     - ``u_rx.groups[1].group_clk``
     - 10.851 ns, NET ``u_rx.groups[1].group_clk``
   * - receive A edge clock and monitor
     - ``rx_a_pin``
     - 184.32 MHz
     - ``rx_a_clk`` pin
     - ``rx_a_clk``
     - 5.425 ns, PORT
   * - receive B edge clock and monitor
     - ``rx_b_pin``
     - 184.32 MHz
     - ``rx_b_clk`` pin
     - ``rx_b_clk``
     - 5.425 ns, PORT
   * - SDRAM
     - ``sdram``
     - 133.12 MHz
     - SDRAM PLL CLKOP
     - ``sdram_clk``
     - 7.512 ns, NET ``sdram_clk``
   * - SDRAM DQ cells
     - ``sdram_dq``
     - 133.12 MHz
     - SDRAM PLL CLKOS, step 4 to 31 steps of 0.235 ns after CLKOP
     - ``sdram_dq_clk``
     - 7.512 ns, derived
   * - bridge
     - ``usb``
     - 60 MHz
     - USB PLL CLKOS from the ``usb_clk`` pin
     - ``bridge_clk``
     - 16.667 ns, derived from PORT ``usb_clk``
   * - USB monitor counter
     - ``usb_pin``
     - 60 MHz
     - ``usb_clk`` pin
     - ``usb_clk``
     - 16.667 ns, PORT
   * - chassis reference
     - ``ref``
     - 30.72 MHz
     - ``ref_clk`` pin
     - ``ref_clk``
     - 32.552 ns, PORT

PORT constraints are on the pins in the constraint file. NET constraints name
top-level or flattened nets of ``korat_top``, and nextpnr derives the edge
clock, bridge and divider frequencies from them. The crossing check below uses
the Name column, and it finds the domain of a register by tracing its clock
net back through the global buffers, edge clock buffers, bridges and
ECLKSYNCB to a net of the Clock net column.

Resets
------

Every reset is asserted asynchronously and released synchronously in its own
domain. No port accepts a transfer while the logic behind it is in reset, and
a register access to a domain in reset completes with ``IN_RESET``.

.. list-table::
   :header-rows: 1
   :widths: 8 18 16 20 22 16

   * - Domain
     - Source
     - Assertion
     - Release
     - Clears
     - Survives
   * - core
     - reset pin, core PLL unlock, divider restart
     - asynchronous
     - two flops on ``clk`` after the divider phase matched, then two stages in each unit's copy
     - timeline, live flags, pending arm, history count, running capture, status lights. Outputs go idle.
     - tap tables, active bank, trims, capture selection
   * - rx A, B
     - clock absent, alignment failed, core reset
     - asynchronous, from the core-domain sequencer
     - two flops on the group clock after the edge clock restarts
     - alignment state, the group reads zeros
     - nothing lives in this domain
   * - SDRAM
     - SDRAM PLL unlock
     - asynchronous
     - two flops on ``sdram_clk``, and a third for the controller
     - capture or offload (``ABORTED``), both crossing FIFOs, then initialisation. The DQ cells are held with their drivers off until two ``sdram_dq_clk`` edges after the release
     - core registers, capture settings
   * - bridge
     - board reset, USB clock absent, USB PLL out of lock
     - asynchronous, from the core-domain monitor and the PLL lock
     - two flops on ``bridge_clk``
     - command parser, queue, bridge registers, offload side (one cycle later)
     - the core and its registers

* The core reset is released by the transmit sequencer on the phase reference
  clock, which runs on while the divider is held. It stops the edge clock,
  holds the divider in reset, releases the divider with the edge clock still
  stopped, restarts the edge clock and checks the phase. The core reset then
  leaves through a two-flop synchroniser on ``clk`` (``core_meta``,
  ``core_ready``). Behind the second flop every unit has its own copy of two
  plain register stages (``reset_copy[*].early``, ``reset_copy[*].released``),
  fourteen in all: the send pipeline, the transmit groups, the receive side,
  the forward DFT, the timeline and registers, the inverse DFT with the
  status lights, the capture unit, the bridge, each receive group, the tap
  engine, the list's stream maps of lanes 0 to 4, those of lanes 5 to 8 and
  the lanes' read control. The stream maps and the read control have copies
  of their own, because one copy of the tap engine reached them across the
  die (11.48 ns of route on seed 88 of ``runs/038``, and 11.85 ns on seed 62
  of ``runs/059`` with all 18 stream maps on one copy). Every copy is released
  on the same edge, four core cycles after the phase has matched, and no
  reset net spans the die. The copies are asserted at once with the
  synchroniser.
* The timeline restarts on the first frame sync after the core reset ends,
  so the cycle on which the reset ends moves neither the timeline nor the
  latency. With the release a cycle later than before (a77cf46), the eight
  ``reset_*`` scenarios and the 14 CI scenarios pass with a latency of 154
  core cycles in every one.
* A receive group follows the same order under the core-domain sequencer: the
  edge clock is stopped and the divider held while the clock is absent, the
  divider is released while the edge clock is still stopped, the edge clock
  restarts and the group reset is released last. The sequencer never runs on
  the clock that it stops.
* Trims are core-domain registers. No group reset clears them, and the group
  takes a fresh copy on every alignment.

Clock crossings
---------------

Every crossing ends in a synchroniser or a handshake whose first flop is the
only register that sees the foreign clock, or it is quasi-static for the
reason given. The two transfers between the SDRAM PLL outputs are the
exception. Their phase is fixed, so they are timed paths with a window of
their own, as in the SDRAM interface budget of the capture document. The
three tables of this section are the crossing list, and
``flow/check_crossings.py`` (``make crossings``) reads them together with a
routed run. It fails on a path between two clocks that no row names, on a row
that the netlist does not contain, on a clock, pin or net it cannot attribute,
and on a bound that is not met.

* A launch or capture register is named as in the routed netlist, with
  ``[*]`` for a group index and ``*`` for any text. An I/O register is named
  by its pad instance (``u_sdram_pins.g_device[*].g_bit[*].u_pad``).
* Where synthesis has left a register without a name, the check names it by
  its source file and the line of its ``always_ff`` block
  (``cap_offload.sv:68``). The rows give such a register as the file with
  ``*`` for the line (``cap_offload.sv:*``), so an edit elsewhere in the file
  does not break the list. The domains, the named register at the other end
  and the structure rules below keep such a row narrow.
* A row is matched by its domains, its launch register and its capture
  register, and every crossing path must match exactly one row.

The receive eye readback and the link checkers add three crossings, all
from a group to the core:

* ``rx_sweep`` carries the toggle that ``rx_align`` flips once the lanes of a
  sweep are loaded. The core takes a change only while the group's sequencer
  is in ``RUN``. A group reset clears the toggle, but the sequencer has then
  left ``RUN`` for at least 1,000 cycles, so that edge is never taken.
* ``rx_eye`` is the eye report under that toggle. It is written in the centre
  and lane loading steps, at least 260 group cycles before the toggle, and
  cannot change until the next sweep, which needs 32 normal words first. The
  core copies it two or three cycles after the toggle, so every bit has long
  settled and a read returns the fields of one sweep.
* ``rx_check_entries`` is the link checkers' read of the elastic buffer. The
  checker addresses only entries up to the last index written, which the core
  sees one group cycle and three core cycles after the write, and captures the
  entry in the cycle after it loads the address. The bound is one group cycle
  and four core cycles (54.2 ns). The entry is overwritten 16 samples after
  its write, and the checker never trails the writes by more than 11.

Input pins are launched by the clock that the table gives. A pin is named by
its top-level port, also where the pad buffer is an instance. A pin taken by
an input register in its own I/O cell is listed under the clock of that
register, because its interface budget times the pin against that clock. A
pin that reaches a register of another clock is a crossing of its own.

.. list-table:: Input pins
   :header-rows: 1
   :widths: 30 14 56

   * - Pin
     - Launched by
     - Budget
   * - ``rx_a_data``, ``rx_a_frame``
     - ``rx_a``
     - source-synchronous, taken by the IDDRX2F on its edge clock, frame-lane sweep
   * - ``rx_b_data``, ``rx_b_frame``
     - ``rx_b``
     - source-synchronous, taken by the IDDRX2F on its edge clock, frame-lane sweep
   * - ``frame_sync``
     - ``ref``
     - frame-sync interface budget in the control document, crossing ``frame_sync``
   * - ``usb_d``, ``usb_rxf_n``, ``usb_txe_n``
     - ``usb``
     - taken by input registers in the I/O cells on ``bridge_clk``, USB FIFO bus budget in the control document
   * - ``sd_dq``
     - ``sdram_dq``
     - taken by input registers in the I/O cells on ``sdram_dq_clk``, SDRAM interface budget in the capture document
   * - ``trig_in``, ``rst_n``
     - asynchronous
     - synchronised, crossings ``trigger``, ``sequencer_reset`` and ``usb_reset``

.. list-table:: Clock crossings
   :header-rows: 1
   :widths: 12 7 7 20 20 20 14

   * - Crossing
     - From
     - To
     - Launch
     - Capture
     - Synchroniser
     - Bound
   * - ``rx_entries``
     - ``rx_a``, ``rx_b``
     - ``core``
     - ``u_rx.groups[*].u_buffer.entries``
     - ``u_rx.read_raw``, ``rx_side.sv:*``
     - RAM read of an entry written at least one sample earlier, tag checked
     - read at least one sample after the write, routed delay below 65.1 ns
   * - ``rx_write_index``
     - ``rx_a``, ``rx_b``
     - ``core``
     - ``u_rx.groups[*].u_buffer.index_gray``
     - ``u_rx.groups[*].u_buffer.gray_meta``
     - Gray, two flops
     - live flag clears within 8 periods of a stall
   * - ``rx_alignment``
     - ``rx_a``, ``rx_b``
     - ``core``
     - ``u_rx.groups[*].aligned``, ``u_rx.groups[*].failed``
     - ``u_rx.groups[*].status_meta``
     - two-flop
     - 3 core cycles
   * - ``rx_settings``
     - ``rx_a``, ``rx_b``
     - ``core``
     - ``u_rx.groups[*].word_select``, ``u_rx.groups[*].bit_slip``, ``u_rx.groups[*].frame_delay``, ``u_rx.groups[*].eye_centre``, ``u_rx.groups[*].u_group.u_align.*``, ``rx_align.sv:*``
     - ``u_rx.groups[*].status_meta``
     - quasi-static, read only while aligned
     - status only
   * - ``rx_sweep``
     - ``rx_a``, ``rx_b``
     - ``core``
     - ``u_rx.groups[*].sweep_toggle``, ``u_rx.groups[*].u_group.u_align.sweep_toggle``
     - ``u_rx.groups[*].sweep_meta``
     - two-flop
     - a change taken only while the sequencer is in ``RUN``
   * - ``rx_eye``
     - ``rx_a``, ``rx_b``
     - ``core``
     - ``u_rx.groups[*].eye_*``, ``u_rx.groups[*].lane_*``, ``u_rx.groups[*].u_group.u_align.*``, ``rx_align.sv:*``
     - ``u_rx.groups[*].*_copy``, ``rx_side.sv:*``
     - handshake fields, held 260 group cycles before the toggle and a whole sweep (more than 12,000 group cycles) after it, under rx_sweep
     - one sweep report at a time
   * - ``rx_check_entries``
     - ``rx_a``, ``rx_b``
     - ``core``
     - ``u_rx.groups[*].u_buffer.entries``
     - ``u_rx.groups[*].u_check.*``, ``rx_link_check.sv:*``
     - RAM read of an entry written a group cycle and four core cycles earlier, tag checked
     - read after the write index shows the entry, routed delay below 54.2 ns
   * - ``rx_trims``
     - ``core``
     - ``rx_a``, ``rx_b``
     - ``u_rx.groups[*].trim_snapshot``
     - ``u_rx.groups[*].eye_centre``, ``u_rx.groups[*].lane_delay``, ``u_rx.groups[*].lane_clamped``, ``rx_align.sv:*``
     - quasi-static snapshot, frozen while the group runs
     - used only after the frame-lane sweep
   * - ``rx_restart``
     - ``core``
     - ``rx_a_pin``, ``rx_b_pin``, ``rx_a``, ``rx_b``
     - ``u_rx.groups[*].eclk_stop``, ``u_rx.groups[*].divider_reset``
     - ``u_rx.groups[*].u_group.u_eclk_sync``, ``u_rx.groups[*].u_group.u_divider``, ``rx_a_data``, ``rx_a_frame``, ``rx_b_data``, ``rx_b_frame``
     - sequenced: STOP resampled by ECLKSYNCB, CLKDIVF and IDDRX2F reset while stopped
     - 16 core cycles between steps
   * - ``rx_group_reset``
     - ``core``
     - ``rx_a``, ``rx_b``
     - ``u_rx.group_run``, ``u_rx.groups[*].u_restart.group_release``
     - ``u_rx.groups[*].u_group.reset_meta``, ``rx_group.sv:*``
     - reset synchroniser
     - 2 group cycles
   * - ``rx_monitor``
     - ``rx_a_pin``, ``rx_b_pin``
     - ``core``
     - ``u_rx.groups[*].u_monitor.gray``, ``u_rx.groups[*].u_monitor.count``
     - ``u_rx.groups[*].u_monitor.gray_meta``
     - Gray, 3-bit counter, two flops
     - loss seen within 64 core cycles
   * - ``usb_monitor``
     - ``usb_pin``
     - ``core``
     - ``u_bridge.u_usb_monitor.gray``, ``u_bridge.u_usb_monitor.count``
     - ``u_bridge.u_usb_monitor.gray_meta``
     - Gray, 3-bit counter, two flops
     - loss seen within 64 core cycles
   * - ``reg_request``
     - ``usb``
     - ``core``
     - ``u_bridge.u_xing.req_level``
     - ``u_bridge.u_xing.req_meta``
     - two-flop, 4-phase request level
     - one access in flight
   * - ``reg_fields``
     - ``usb``
     - ``core``
     - ``u_bridge.u_xing.hold_*``
     - ``m_we``, ``m_addr``, ``m_wdata``
     - handshake fields, held from start to the next access, under ``reg_request``
     - one access in flight
   * - ``reg_ready``
     - ``core``
     - ``usb``
     - ``u_bridge.u_xing.ready_level``
     - ``u_bridge.u_xing.ready_meta``
     - two-flop
     - one access in flight
   * - ``reg_acknowledge``
     - ``core``
     - ``usb``
     - ``u_bridge.u_xing.ack_level``
     - ``u_bridge.u_xing.ack_meta``
     - two-flop, 4-phase acknowledge level
     - one access in flight
   * - ``reg_answer``
     - ``core``
     - ``usb``
     - ``u_bridge.u_xing.answer_*``
     - ``reg_xing.sv:*``
     - handshake fields, held until the request falls, under ``reg_acknowledge``
     - one access in flight
   * - ``reg_core_reset``
     - ``core``
     - ``usb``
     - ``core_rst_n``
     - ``u_bridge.u_xing.core_run_meta``, ``u_bridge.u_xing.core_run_sync``, ``u_bridge.u_xing.ready_meta``, ``u_bridge.u_xing.ready_sync``, ``reg_xing.sv:*``
     - reset synchroniser (core in reset, ready level cleared), each output taken into one register that only the bridge reset clears
     - 2 bridge cycles
   * - ``usb_reset``
     - ``core``, asynchronous
     - ``usb``
     - ``rst_n``, ``u_usb_pll``, ``usb_bridge.sv:*``
     - ``u_bridge.usb_rst_meta``, ``usb_bridge.sv:*``
     - reset synchroniser (reset pin, USB clock lost, USB PLL lock)
     - 2 bridge cycles
   * - ``offload_request``
     - ``usb``
     - ``core``
     - ``u_capture.off_req``
     - ``u_capture.u_core.u_req.stages``
     - two-flop, 4-phase request level
     - one offload in flight
   * - ``offload_acknowledge``
     - ``core``
     - ``usb``
     - ``u_capture.off_ack``
     - ``u_capture.u_offload.u_ack.stages``
     - two-flop, 4-phase acknowledge level
     - one offload in flight
   * - ``offload_fields``
     - ``core``
     - ``usb``
     - ``u_capture.off_refused``, ``u_capture.off_start_core``, ``u_capture.off_length_core``, ``u_capture.u_core.off_start_q``, ``u_capture.u_core.off_length_q``, ``cap_core.sv:*``
     - ``cap_offload.sv:*``, ``u_capture.off_req``
     - handshake fields with no reset, start, length and refusal held while acknowledged, under ``offload_acknowledge``
     - one offload in flight
   * - ``offload_core_reset``
     - ``core``
     - ``usb``
     - ``core_rst_n``
     - ``u_capture.u_offload.u_core.stages``, ``u_capture.u_offload.core_up``, ``cap_sync.sv:*``
     - reset synchroniser (core up), output taken into one register that only the offload reset clears
     - 2 bridge cycles
   * - ``capture_write_pointer``
     - ``core``
     - ``sdram``
     - ``u_capture.u_capture_fifo.w_gray``
     - ``u_capture.u_capture_fifo.r_seen_gray``
     - Gray, 12-bit pointer, two flops
     - 16 block RAMs deep
   * - ``capture_read_pointer``
     - ``sdram``
     - ``core``
     - ``u_capture.u_capture_fifo.r_gray``
     - ``u_capture.u_capture_fifo.w_seen_gray``
     - Gray, 12-bit pointer, two flops
     - 16 block RAMs deep
   * - ``capture_reset_core``
     - ``core``
     - ``sdram``
     - ``u_capture.u_capture_fifo.w_req``, ``u_capture.cap_peer_core``
     - ``u_capture.u_capture_fifo.u_read_side.*``
     - two-flop, 4-phase unit reset levels
     - FIFO held until both sides have acknowledged
   * - ``capture_reset_sdram``
     - ``sdram``
     - ``core``
     - ``u_capture.u_capture_fifo.r_req``, ``u_capture.cap_peer_sdram``
     - ``u_capture.u_capture_fifo.u_write_side.*``
     - two-flop, 4-phase unit reset levels
     - FIFO held until both sides have acknowledged
   * - ``capture_memory``
     - ``core``
     - ``sdram``
     - ``u_capture.u_capture_fifo.memory``
     - ``u_capture.u_capture_fifo.memory``
     - FIFO memory, covered by the Gray pointers
     - none beyond the pointers
   * - ``sdram_ready``
     - ``sdram``
     - ``core``
     - ``u_capture.sdram_ready``
     - ``u_capture.u_core.u_ready.stages``
     - two-flop
     - status, arm waits for it
   * - ``offload_write_pointer``
     - ``sdram``
     - ``usb``
     - ``u_capture.u_offload_fifo.w_gray``
     - ``u_capture.u_offload_fifo.r_seen_gray``
     - Gray, 10-bit pointer, two flops
     - FIFO depth
   * - ``offload_read_pointer``
     - ``usb``
     - ``sdram``
     - ``u_capture.u_offload_fifo.r_gray``
     - ``u_capture.u_offload_fifo.w_seen_gray``
     - Gray, 10-bit pointer, two flops
     - FIFO depth
   * - ``offload_reset_sdram``
     - ``sdram``
     - ``usb``
     - ``u_capture.u_offload_fifo.w_req``, ``u_capture.off_load``
     - ``u_capture.u_offload_fifo.u_read_side.*``
     - two-flop, 4-phase unit reset levels
     - FIFO held until both sides have acknowledged
   * - ``offload_reset_bridge``
     - ``usb``
     - ``sdram``
     - ``u_capture.u_offload_fifo.r_req``, ``u_capture.of_peer_usb``
     - ``u_capture.u_offload_fifo.u_write_side.*``
     - two-flop, 4-phase unit reset levels
     - FIFO held until both sides have acknowledged
   * - ``offload_memory``
     - ``sdram``
     - ``usb``
     - ``u_capture.u_offload_fifo.memory``
     - ``u_capture.u_offload_fifo.memory``
     - FIFO memory, covered by the Gray pointers
     - none beyond the pointers
   * - ``offload_job``
     - ``usb``
     - ``sdram``
     - ``cap_offload.sv:*``
     - ``u_capture.u_sdram.read_*``, ``cap_sdram.sv:*``
     - handshake fields, job start and length held while the flush runs, under ``offload_reset_bridge``
     - one offload in flight
   * - ``sdram_reset_seen``
     - ``sdram``
     - ``usb``
     - ``sdram_reset_sync``, ``korat_top.sv:*``
     - ``u_bridge.sdram_run_meta``, ``usb_bridge.sv:*``
     - reset synchroniser (SDRAM in reset, for the bridge status)
     - status only
   * - ``sdram_reset``
     - asynchronous
     - ``sdram``
     - ``u_sdram_pll``
     - ``sdram_reset_sync``, ``korat_top.sv:*``
     - reset synchroniser (SDRAM PLL lock)
     - 2 SDRAM cycles
   * - ``sdram_dq_reset``
     - ``sdram``
     - ``sdram_dq``
     - ``u_sdram_pins.g_device[*].device_rst_n``, ``sdram_reset_sync``, ``korat_top.sv:*``
     - ``u_sdram_pins.g_device[*].dq_reset_sync``, ``u_sdram_pins.g_device[*].dq_reset``
     - reset synchroniser (SDRAM reset, one per device)
     - 2 DQ cycles
   * - ``sdram_dq_write``
     - ``sdram``
     - ``sdram_dq``
     - ``u_sdram_pins.g_device[*].data_copy``, ``u_sdram_pins.g_device[*].launch_early``, ``u_sdram_pins.g_device[*].data_late``, ``u_sdram_pins.g_device[*].enable_*``
     - ``u_sdram_pins.g_device[*].taken_*``
     - fixed phase per step, write window chosen by the step (capture notes, DQ clock phase)
     - routed delay below 2.8 ns, window 3.29 ns at the shortest
   * - ``sdram_dq_read``
     - ``sdram_dq``
     - ``sdram``
     - ``u_sdram_pins.g_device[*].g_bit[*].u_pad``
     - ``u_sdram_pins.g_device[*].capture_*``
     - fixed phase per step, read window chosen by the step
     - routed delay below 2.8 ns, window 3.29 ns at the shortest
   * - ``sdram_dq_window``
     - ``core``
     - ``sdram``, ``sdram_dq``
     - ``u_capture.u_phase.write_window``, ``u_capture.u_phase.read_window``, ``sdram_write_window``, ``sdram_read_window``
     - ``u_sdram_pins.g_device[*].write_select``, ``u_sdram_pins.g_device[*].read_select``
     - quasi-static, changes only while the DQ bus is idle
     - status only, routed delay below 21.7 ns
   * - ``sdram_dq_idle``
     - ``sdram``
     - ``core``
     - ``u_capture.u_sdram.dq_idle``, ``u_capture.dq_idle``
     - ``u_capture.u_phase.idle_meta``
     - two-flop
     - steps wait for it
   * - ``sdram_reset_count``
     - ``sdram``
     - ``core``
     - ``u_capture.u_sdram.reset_count``, ``u_capture.reset_count``
     - ``u_capture.u_phase.count_meta``
     - Gray, 3-bit count of SDRAM reset releases, registered after the binary count, two flops
     - reload of step 4 after every release
   * - ``memory_request``
     - ``core``
     - ``sdram``
     - ``u_capture.u_core.mem_req``, ``u_capture.mem_req``
     - ``u_capture.u_memtest.u_req.stages``
     - two-flop, 4-phase request level
     - one test in flight
   * - ``memory_acknowledge``
     - ``sdram``
     - ``core``
     - ``u_capture.u_memtest.ack``, ``u_capture.mem_ack``
     - ``u_capture.u_core.u_mem_ack.stages``
     - two-flop, 4-phase acknowledge level
     - one test in flight
   * - ``memory_fields``
     - ``core``
     - ``sdram``
     - ``u_capture.u_core.mem_*``, ``u_capture.mem_base``, ``u_capture.mem_length``, ``u_capture.mem_seed``, ``u_capture.mem_passes``, ``cap_core.sv:*``
     - ``u_capture.u_memtest.*``, ``u_capture.u_sdram.*``, ``u_capture.test_word``, ``cap_memtest.sv:*``, ``cap_sdram.sv:*``
     - handshake fields, passes, base, length and seed held while the test runs, under ``memory_request``
     - one test in flight
   * - ``memory_results``
     - ``sdram``
     - ``core``
     - ``u_capture.u_memtest.*``, ``cap_memtest.sv:*``
     - ``u_capture.u_core.memory_part*``, ``cap_core.sv:*``
     - quasi-static, read only while ``MEM_STATUS`` reads done
     - status only, routed delay below 21.7 ns
   * - ``sequencer_reset``
     - asynchronous
     - ``phase_ref``
     - ``u_core_pll``, ``rst_n``
     - ``u_tx.u_clocking.sequencer_meta``, ``tx_clocking.sv:*``
     - reset synchroniser (reset pin, core PLL lock)
     - 2 cycles
   * - ``core_reset``
     - ``phase_ref``
     - ``core``
     - ``tx_clocking.sv:*``
     - ``u_tx.u_clocking.core_meta``, ``u_tx.u_clocking.core_ready``, ``u_tx.u_clocking.reset_copy[*].early``, ``u_tx.u_clocking.reset_copy[*].released``, ``core_rst_n``, ``u_tx.reset_copy``, ``u_tx.group_rst_n``
     - reset synchroniser, one first and one second flop, then fourteen copies of two register stages
     - 4 core cycles
   * - ``phase_check_reset``
     - ``phase_ref``
     - ``core``
     - ``tx_clocking.sv:*``
     - ``u_tx.u_clocking.check_meta``, ``tx_clocking.sv:*``
     - reset synchroniser (phase check start)
     - 2 core cycles
   * - ``phase_sample``
     - ``phase_ref``
     - ``core``
     - ``phase_ref``
     - ``u_tx.u_clocking.sample``
     - clock sampled as data at 270 degrees
     - route below 2.7 ns
   * - ``phase_verdict``
     - ``core``
     - ``phase_ref``
     - ``u_tx.u_clocking.verdict_*``
     - ``u_tx.u_clocking.verdict_meta``
     - two-flop bus, match used one cycle after valid
     - 2 cycles
   * - ``tx_status``
     - ``phase_ref``
     - ``core``
     - ``tx_clocking.sv:*``
     - ``tx_side.sv:*``, ``tx_unit_rdata``
     - quasi-static, fixed before the core reset is released
     - status only, routed delay below 21.7 ns
   * - ``tx_restart``
     - ``phase_ref``
     - ``tx_edge``, ``core``
     - ``u_tx.ddr_reset``, ``u_tx.u_clocking.stop_*``, ``tx_clocking.sv:*``
     - ``u_tx.u_clocking.u_eclk_sync``, ``u_tx.u_clocking.u_divider``, ``tx_a_*``, ``tx_b_*``
     - sequenced: STOP on either phase_ref edge, CLKDIVF and ODDRX2F reset while stopped
     - 8 phase_ref cycles between steps
   * - ``trigger``
     - asynchronous
     - ``core``
     - ``trig_in``
     - ``u_capture.u_core.u_trig.stages``
     - two-flop, then edge detect
     - 2 core cycles
   * - ``frame_sync``
     - ``ref``
     - ``core``
     - ``frame_sync``
     - ``u_core.u_timeline.fs_fall``
     - pin sampled on the falling core edge, no synchroniser
     - pin to flop 0.5 to 2.0 ns


The dynamic phase ports of the SDRAM PLL (PHASESEL, PHASEDIR, PHASESTEP,
PHASELOADREG) are driven from core registers of ``cap_phase``. The guide gives
no clock for them, so they are treated as asynchronous. Every pulse is 8 core
cycles wide with 4 steady cycles on each side of each edge (capture notes, DQ
clock phase), and the check does not trace into PLL inputs. The two
quasi-static rows above take the core reading of the results and the windows
at most two core cycles after the value they read has stopped moving, which is
why their bound is two core periods.

Check rules
~~~~~~~~~~~

The check traces every path from a register, a RAM output, an input pin, a PLL
lock or a clock used as data, through LUTs, carry chains, multipliers and the
read ports of distributed RAM, to a register, a RAM write port, an I/O
register or a clock control input (ECLKSYNCB STOP, CLKDIVF RST). A path whose
two ends are in different domains is a crossing. A block RAM whose ports run on
two clocks is a crossing too.

The routed delay of a path is the arrival time that nextpnr writes for the
capture pin into ``report.json`` (``--detailed-timing-report``). It starts at
the clock pin of the launch cell and holds the clock-to-output delay, every
routed net and every cell on the way, from nextpnr's speed grade 8 model.
nextpnr 0.11 takes the global clock network as zero delay, so clock skew
between domains is not in any figure. Where a capture pin is reached from two
domains, the report does not say which arrival belongs to which, so the check
takes the smallest and the largest as bounds, which can only overstate a delay
or a skew. nextpnr does not time a clock used as data, so
``flow/clock_arcs.py`` reads those routed delays out of nextpnr itself
(``clock_arcs.json``).

* Every crossing path must arrive within one period of the faster of its two
  clocks, or below the figure that its Bound column states.
* Two-flop, Gray, two-flop bus and reset rows must end in a flop fed straight
  from the launch register (through its asynchronous reset for a reset
  synchroniser), and that flop must feed exactly one flop of the same clock,
  the second flop. Any fan-out hangs behind the second flop. In a reset row,
  a flop whose data comes from another flop of the row is a later stage and
  is not a first flop, although the launch also clears it. The arrival at the
  second flop may take a quarter of the receiving period. That keeps three
  quarters of every period for the first flop to resolve, and a second flop
  that the placer has moved away from the first fails the check. The
  placement distance is reported, not bounded. Before the route,
  ``constraints/synchronisers.py`` finds the same pairs with the check's path
  search and moves each first flop beside its second flop (floorplan notes).
* A flop that is cleared asynchronously from another clock may be data to one
  register only. Its clear comes from another clock when any register, pin or
  PLL lock behind it belongs to a clock other than the flop's own. When that
  reset asserts, the flop changes at any point of its own clock's period, so
  two registers that take it on one edge can take different values and split
  one decision. The rule covers the stages of every reset synchroniser row and
  any synchroniser that such a reset clears. D, clock enable and a synchronous
  LSR count as data. The output is traced along the same arcs as a crossing
  path, through LUTs, carry chains, wide multiplexers, unregistered multipliers
  and distributed RAM reads, up to the next register, RAM write port, I/O
  register or clock control input. An asynchronous clear is not data, and a
  register that the same reset also clears asynchronously is not counted,
  because the reset overrides what it took on that edge. The decisions then
  hang behind the one register, which gives every one of them the same value.
* Gray, two-flop bus and handshake field rows must show a skew between the bits
  of one bus, largest arrival at a first capture flop minus smallest, below the
  period of the faster clock. The bits are grouped by group index. Handshake
  fields are measured together with the request or acknowledge row that they
  travel under, because the far side takes them after that level.
* A fixed-phase row must join two outputs of one PLL. The check traces the
  clock of both registers of every path back to the PLL and fails when they
  differ. Every path must arrive below the routed bound of the Bound column,
  which must lie inside the window stated beside it. The bound leaves the
  input setup, the clock insertion spread and the PLL jitter of the capture
  budget. Hold is not checked, because the capture edge before each launch
  lies at least 0.9 ns earlier.
* A reset synchroniser fed from a PLL lock has no routed delay, because
  nextpnr does not time the lock output. Its assertion has no timing
  requirement, and its release is held by the second flop rule.
* ``frame_sync`` must reach its first flop within the range of the frame-sync
  budget. ``phase_sample`` must route ``phase_ref`` to the sampling flop below
  the quarter period that separates its edges from both divider phases. The
  clock insertion of both clocks stays outside the check.

Structure before placement
~~~~~~~~~~~~~~~~~~~~~~~~~~

The list and the structure rules can be checked without a route.
``flow/check_crossings.py --packed`` reads a netlist that nextpnr has packed
and written, and fails on an unlisted crossing, on a row that the netlist does
not contain, on a synchroniser that breaks the second flop rule and on a flop
cleared from another clock that is data to more than one register. It reads no
routed delay. ``make crossings-packed`` runs it on the netlist that ``make
pack`` writes, and CI runs it after the pack:

.. code-block:: sh

   nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json build/synth/korat_top.json \
     --lpf constraints/korat.lpf --pack-only --write build/synth/packed.json
   python3 flow/check_crossings.py build/synth/packed.json --packed

We ran it on the release netlist ``170983d2e1ad007b`` (RTL of ad37685) and on
``86a46af16caa4e9d`` (RTL of a77cf46). Of the 30 synchroniser rows, only the
core reset had a first flop that fed more than one flop, and the RTL shows
the same. Every other synchroniser is a pair of flops in one block with
nothing between them.

==============  ============================  =====================
Synchroniser    Second flops, ad37685         Second flops, a77cf46
==============  ============================  =====================
``core_reset``  11 (``reset_copy[*].early``)  1 (``core_ready``)
==============  ============================  =====================

Routed check of seed 62
~~~~~~~~~~~~~~~~~~~~~~~

We ran the check on the seed 62 route of the integration netlist at 3192041,
which has the SDRAM and USB I/O cells, the second SDRAM PLL output and the
reworked capture FIFOs, with a later tap engine. Every path between two clocks
matched one row of the tables above, and every bound but one was met. The
full output is in ``runs/006``.

==========================  ==========================  =================  ===================
Crossing                    Routed delay (bound)        Skew (bound)       Second flop (bound)
==========================  ==========================  =================  ===================
``sdram_dq_write``          0.923 to 2.710 ns (4.1)
``sdram_dq_read``           1.180 to 1.876 ns (6.0)
``sdram_dq_reset``          5.054 to 6.406 ns (7.512)                      0.711 (1.878) ns
``sdram_reset_seen``        7.373 to 7.466 ns (7.512)                      0.706 (4.167) ns
``capture_write_pointer``   0.709 to 1.126 ns           0.417 (7.512) ns   1.310 (1.878) ns
``offload_read_pointer``    0.842 to 1.126 ns           0.284 (7.512) ns   1.764 (1.878) ns
``sdram_ready``             1.036 to 1.102 ns                              2.701 (2.713) ns
``core_reset``              1.802 to 3.526 ns                              2.500 (2.713) ns
``offload_fields``          0.932 to 7.915 ns           6.983 (10.851) ns
``offload_job``             0.773 to 4.398 ns           3.625 (7.512) ns
``rx_entries``              2.782 to 9.713 ns (65.1)
``tx_status``               1.251 to 9.368 ns (21.7)
``phase_sample``            4.389 ns (2.7), fails
``frame_sync``              0.782 ns (0.5 to 2.0)
==========================  ==========================  =================  ===================

* ``phase_sample`` fails. The sampling flop ``u_tx.u_clocking.sample`` was
  placed at X85/Y44, about 90 tiles from the core PLL (X124/Y94), and the
  fabric route of ``phase_ref`` from CLKOS takes 4.389 ns, more than the
  quarter period between its edge and both divider phases. The sample can
  then land on the wrong side of the ``phase_ref`` edge, so the phase check
  can keep the wrong divider phase. The seed 61 route of 0912393 had
  0.768 ns. The flop needs a fixed site next to the core PLL in the
  floorplan.
* ``sdram_ready`` and ``core_reset`` have their two flops 29 tiles apart and
  leave 0.012 ns and 0.213 ns of the second-flop bound. ``sdram_reset_seen``
  arrives 0.046 ns inside one SDRAM period.
* This netlist takes the DQ reset straight from the SDRAM reset flop
  (``sdram_reset_sync``), which is why ``sdram_dq_reset`` routes 6.4 ns. The
  present RTL gives each device its own copy (``device_rst_n``), and the row
  names both launch registers.
* The upper figures of ``rx_entries``, ``tx_status`` and ``offload_fields``
  are the conservative bound of pins that are also reached from the local
  clock, so the crossing paths themselves are shorter.
* ``sdram_reset`` is untimed by nextpnr, as described above.

Frame-sync input
----------------

The chassis launches ``frame_sync`` on its reference, and the core takes it
without a synchroniser, so that a reset never moves the timeline by a cycle.
The pin is sampled on the falling edge of ``clk`` (``u_core.u_timeline.fs_fall``)
and again on the next rising edge. The budget is the frame-sync interface
budget of the control document. Its pin-to-flop term is the range 0.5 ns to
2.0 ns, and the crossing check holds every routed run to it. Seed 61 routes
the pin to the flop in 0.645 ns. That figure starts at the output of the I/O
cell, because nextpnr 0.11 models neither the input buffer nor the clock
network, and both stay with the assumed terms of the budget. The flop has a
fixed site eight tiles from the pin, because the placer once put it beside
the pin, where the route took 0.404 ns (floorplan notes).

Trial placement
---------------

Before the design existed we placed a skeleton of the top level
(``flow/skeleton/skeleton.sv``) against the constraint file with
nextpnr-ecp5 0.11.1, seed 1, no unconstrained-pin option. It has every port,
both PLLs, the three edge clocks with their dividers, DELAYF and IDDRX2F on
all 18 receive lanes, ODDRX2F and DELAYF on all 20 transmit lanes, and a
register or two in every domain.

==================================  =======================================
Item                                Result
==================================  =======================================
I/O, IOLOGIC, SIOLOGIC              150 of 365, 38 of 224, 2 of 141
PLL, DCC                            2 of 4, 6 of 56
``clk``                             164 MHz (92.16 MHz needed)
group clocks                        206 MHz
``sdram_clk``                       376 MHz
monitor counters on the pin clocks  410 MHz (184.32 MHz needed)
reference to core PLL               dedicated (PADDIC, REFCLK1_3, PLLREFCS)
core PLL CLKOP to right bridge      dedicated (G_JLRCPLL0CLKOP)
bitstream                           packs with ecppack
==================================  =======================================

The first attempt failed on the left dividers and on a tied-off bridge input,
and the core PLL landed at the upper-right site. The structure above is the
result. Every ``Max delay`` line between clocks was below 3.5 ns. What the
skeleton cannot show is timing under the real fill, the frame-sync phase, or
the routed delay of the real crossings.
