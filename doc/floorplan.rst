Floorplan
=========

The floorplan fixes the sites of the hard blocks that carry the wide buses of
the core and leaves the soft logic to the placer, which pulls every register
and look-up table towards the blocks it talks to. ``constraints/floorplan.py``
runs before placement (``nextpnr-ecp5 --pre-place``) and sets the ``BEL``
attribute of every tap multiplier, every history block RAM, every DFT
multiplier, the block RAMs of both capture unit FIFOs, the two phase sample
flops, the frame sync flop and the SDRAM enable and reset flops. The pins are
fixed by ``constraints/korat.lpf``. After placement and before the route,
``constraints/synchronisers.py`` (``--pre-route``) moves the flops of every
synchroniser in the crossing list together, and the SDRAM DQ registers to
their DQ cells.

Device
------

The LFE5U-85F has logic columns 2 to 124 and rows 2 to 93. Its MULT18X18D sites
lie in three rows (y 10, 34 and 58), in thirteen groups of four across the die,
and its DP16KD sites in four rows (y 22, 46, 70 and 82), 52 to a row. The
receive pairs enter on the left edge and the transmit pairs leave on the right
edge, both between rows 17 and 74. The SDRAM and USB pins run along the top
edge, the SDRAM data of devices 0 and 1 at x 4 to 38, the shared command and
address at x 40 to 63, the USB FIFO at x 69 to 85 and the SDRAM data of devices
2 and 3 at x 87 to 121.

Placement of the units
----------------------

=====================  ===================================  =====================================
Unit                   Sites                                Reason
=====================  ===================================  =====================================
Receive, elastic       left edge, by the pins               pins in banks 6 and 7
buffers
Forward DFT            MULT groups 0 to 2, row 34           next to the receive side, its input
                                                            is the corner turn of both banks
Tap lane ``l``,        MULT group ``l + 3``, row 34         lanes left to right in chain order
multiplier 0
Tap lane ``l``,        MULT group ``l + 3``, row 58         side 1 one DSP row below side 0
multiplier 1
History, replica 0     EBR row 46, x 8 to 116               below the DSP row of multiplier 0,
                                                            clear of the capture unit and bridge
History, replica 1     EBR row 70, x 8 to 116               below the DSP row of multiplier 1
Inverse DFT            MULT group 12, rows 34, 58 and 10    next to the transmit side and the
                                                            end of the lane chain
Transmit               right edge, by the pins              pins in banks 2 and 3
Capture FIFO           EBR row 22, x 105 to 120             read port at 133.12 MHz into the
                                                            SDRAM controller, above the data
                                                            pins of devices 2 and 3
Offload FIFO           EBR row 22, x 64 and 69              write port at 133.12 MHz from all
                                                            four devices, read port by the USB
                                                            pins
Capture, SDRAM         top edge, I/O registers in the pins  pins in banks 0 and 1
Bridge                 top edge, I/O registers in the pins  pins in bank 1
=====================  ===================================  =====================================

The nine lanes take groups 3 to 11, so the lane chain runs from x 31 to x 110,
and the last lane sits next to the inverse DFT in group 12.

Each multiplier's four products sit in one group, so its complex combine stays
within six columns. Each replica feeds one side of every lane, and a side's 48
block RAMs fill one EBR row in beam order, x 8 to 116, which leaves two free
sites at each end. The three block RAMs of a read port are neighbours in the
row. Row 46 lies 12 rows below the DSP row of side 0 and row 70 12 rows below
that of side 1. The ninth lane's farthest RAM is 97 columns from its group (x 8
against x 105), and lane 0's 80 columns (x 116 against x 36), where the old
layout kept every RAM between x 28 and 104, at most 77 columns from a lane.

The placer gathers the read crossbars of all nine multipliers of a side near
the middle of that side's RAMs, because each takes every history output of
its side. Since c33e3f8 lanes 0 to 3 and lanes 4 to 8 read separate copies of
the history outputs, which lets each side form two piles, and no placement of
that netlist has been made yet. With the history in rows 22, 46, 70 and 82, replica 1 ended in row
82 at x 28 to 60 and pulled the side 1 crossbars into the lower left of the
die, among the logic of lanes 0 to 3, and the nine-lane routes overflowed
there (``runs/034``). With one row per replica, each side's crossbars sit
between its DSP row and its RAM row near the middle of the die, rows 22 and 82
hold no history, and the history write data runs between rows 46 and 70
only. On the netlist ``1daab9800d9e87ab``, the lowest
route overuse of four seeds fell from 2,610 to 3,462 wires to 499, 677 and
854 on three of them, the fourth stopped early (``runs/034``), and seeds 66
and 71 of release 2.0 converged with it (``runs/036``). ``HISTORY_SIDE1_ROW=82``
puts replica 1 in row 82 instead, which gave lowest counts of 702 to 1,155 on
the same four seeds. ``HISTORY_FULL_ROWS=0`` restores the layout below.

In that layout replica 0 took EBR row 22 outside x 42 to 71, then row 46 from
the left, and replica 1 row 70, then the rest of row 46 from the right, then
row 82, all between x 28 and 104. ``HISTORY_MIDDLE=1`` put replica 0 in row 46
before the ends of row 22, and replica 1 in row 70 and then row 82. It did not
lower the nine-lane overuse (``runs/033``). Row 22 held no history below the
command, address and USB pins, x 42 to 71, because there the history had pulled
the tap lane logic up among the capture unit and the bridge, and the routes that
did not converge had most of their overuse in that corner (``runs/020``). On
one netlist, eight of eight routes converged with that layout against none of
four with the earlier one (``runs/026``).
Filled in name order across the row ends, one port once had its RAMs in rows
46 and 82, and its read address missed the core clock (seed 66 of
``runs/028``). Each port's RAMs therefore take neighbouring sites of one row
(``HISTORY_WHOLE_PORTS=0`` restores the name order).

Crossbar group registers
------------------------

Each bit of a crossbar group leaves its eight-to-one select at the OFX output
of the slice pair, and nextpnr 0.11 does not pack the group register with it,
so the register takes the bit through its M input from wherever the placer
put it. On the first two nine-lane routes that converged (seeds 66 and 71 of
c78dfe8) the worst core path was a history output, its select and this hop,
which took 1.60 and 3.34 ns, and the core clock missed at 91.11 and 87.47 MHz
(``runs/035``). After placement ``constraints/synchronisers.py`` therefore
moves every group register into the slice of its select or the nearest free
site within 6 tiles of it that is closer than its own. On the same placements
it moved 211 and 177 of the 936 registers, and the routes met the core clock
at 94.45 and 97.91 MHz. The step stops with an error when it finds no group
register fed by a select, as on a netlist of the crossbar before b51309a.

A select that ends in a LUT4 with the group enable (ad6cd79) lets nextpnr
pack the register with that LUT, so the placer sees it where it ends. On eight
fresh seeds its routes were worse than those of the slice-pair select, with
lowest counts of 96 to over 1,000 overused wires in the same side 0 crossbar
pile, because the two half outputs of every bit then take general routing
there (``runs/038``). It was taken out again, and the move stays.

Phase sample
------------

The transmit clocking samples ``phase_ref``, an output of the core PLL, as data
on the core clock to find the divider phase (clock notes). Its edge must reach
the sampling flop within a quarter period, 2.7 ns. In the first routes of the
reworked design the placer put that flop 90 tiles from the PLL, with 4.4 ns of
route, and the crossing check failed (``runs/006``). The two flops of the
sample are therefore fixed in the logic tile next to the core PLL, at X123/Y93.

Capture FIFO
------------

The read port of the capture FIFO feeds the SDRAM controller on ``sdram_clk``
(7.512 ns). A DP16KD without its output register takes 4.26 ns from clock to
data in nextpnr's speed grade 8 model, which leaves 3.25 ns for the route to
the first controller register (``fill_data``). Left to the placer, the eight
RAMs of c1fbdca were spread over EBR rows 22 and 46 from x 10 to x 107, because
the history takes row 22 between x 28 and x 104, and the worst read took
8.91 ns on seed 63 (``runs/012``).

Row 22 is the EBR row closest to the SDRAM pins on the top edge. Its eight
sites right of the history, x 105 to 120, take the eight RAMs in bit order,
next to the controller and above the data pins of devices 2 and 3. The
register stages between the RAM and the DQ output cells carry the data of
devices 0 and 1 to the left side of the die.

The offload FIFO takes read words from all four devices, so its two RAMs take
the middle of row 22 (x 64 and 69), between the command and USB pins. With
only the capture FIFO fixed, the placer put one of them at x 26, 92 tiles from
the registers that write it. The history keeps out of the middle of row 22 in any case
(see above).

On the whole device the worst capture FIFO read fell from 8.91 ns to 6.36 ns
(seed 64) and 6.57 ns (seed 65), with at most 21 tiles between a RAM and its
register, and the SDRAM clock reached 141.8 MHz on seed 65 once the controller
had its own reset copy (``runs/014``).

SDRAM pin registers
-------------------

Each SDRAM device's output enable is copied on the rising edge of
``sdram_clk`` and again on the falling edge, and the copies feed the enable
bits of the three registers on ``sdram_dq_clk`` that drive the tristate
registers in the device's DQ cells (capture notes, DQ clock phase). In
``runs/016`` the placer put the enable copy of device 1 at x 78, y 30 to 32 on
two seeds, 44 tiles from its falling-edge register by the pins, and the path
took 3.5 to 3.7 ns of route. On another seed it put the reset copy of device 0
at y 40, and the release from the SDRAM reset took 7.81 ns.

The floorplan therefore fixes, for each device, five groups of control flops
above the middle of the device's data pins:

==============================================  ======  ================  ============
Group                                           Flops   Clock             Site
==============================================  ======  ================  ============
reset copy ``device_rst_n``                     1       ``sdram_clk``     x, row 3
enable copies ``enable_copy``, ``enable_late``  2       ``sdram_clk``     x + 1, row 3
falling-edge enable ``enable_early``            1       ``sdram_clk``     x - 1, row 3
DQ reset ``dq_reset_sync``                      2       ``sdram_dq_clk``  x, row 4
enable bits of the three ``taken_*`` registers  3       ``sdram_dq_clk``  x + 1, row 4
==============================================  ======  ================  ============

Here x is the column of the device's middle data pin. Each group takes a tile
of its own, because nextpnr takes one clock and one reset for every flop of a
tile. The enable bits are found by their connection to an enable copy, since
the bit index of a flop's name is not kept. The script stops placement when a
group has a count outside the table, or when a flop whose name starts with
``enable_`` belongs to no group. Device 1 once showed two reset copy flops:
yosys had merged the first flop of the SDRAM release count (``release_seen``)
into its reset copy, and the second flop of the count took the copy's name.
``release_seen`` now has ``keep``, and the script wants exactly one. The pin
columns come from the I/O cells, which the LPF has already placed when the
script runs.

The two SDRAM reset flops go in the middle of the edge (X64/Y3), so no copy is
more than 60 tiles from them. The controller's own reset copy, which releases
every controller flop along the whole top edge, takes the tile beside them
(X65/Y3): left to the placer, it landed at the right end of the edge, 7.09 ns
of route from a controller flop at the left end (``runs/026``).

The write data registers were fixed in the same way in ``runs/017``. The SDRAM
clock then met its target on the one seed that routed (155.28 MHz), but three
of four routes diverged, likely because the 64 tiles of those registers along
the top edge take no other flops. They are left to the placer since cdff72c,
and the synchroniser script (below) moves them after placement. On seed 67 of
``runs/028`` the placer put a write register of device 1, bit 14, 33 rows down
the die, and its route to the DQ cell took 4.377 ns.

Each of the 64 DQ cells takes its write word through a mux from three
registers on ``sdram_dq_clk`` (``taken_*``), each of which has one launch
register on ``sdram_clk`` (``data_copy``, ``launch_early`` or ``data_late``),
and its input register feeds two capture registers on ``sdram_clk``
(``capture_rise``, ``capture_fall``). The transfers between the two clocks are
bounded at 2.8 ns, and the placer does not time them. For every DQ cell the
script therefore:

* finds the three DQ clock registers behind the mux on ``TXDATA0`` and the two
  capture registers on the cell's outputs, and stops the route if the counts
  differ,
* moves each of those five registers that lies more than three tiles from the
  cell to the nearest free site closer to it,
* moves each launch register that lies more than three tiles from its DQ
  clock register to the nearest free site closer to that register.

It stops the route when it does not find 64 DQ cells. A launch register of
``data_copy`` also feeds ``data_late`` and ``launch_early`` of the same bit,
which sit by the same cell.

Synchroniser pairs
------------------

The crossing check bounds the route from the first to the second flop of
every synchroniser to a quarter of the receiving period (clock notes). The
placer does not know that rule, and on seed 63 of c1fbdca it put the two flops
of ``reg_request`` 62 tiles apart. nextpnr 0.11 offers no relative placement
from Python, and the flops cannot be fixed before placement without knowing
where their logic will go. They are therefore moved after placement.

``constraints/synchronisers.py`` runs in the route step. It reads the crossing
list (``doc/clocks.rst``) and the placed netlist, and finds the pairs with the
crossing check's own path search, so that it sees exactly the first and second
flops that the check will measure. Then:

* A first flop with one second flop moves into the second flop's slice, or
  within one tile of it, where the clock, reset and enable of the slice allow.
  The second flop, which serves the logic behind it, stays.
* Where the tiles around the second flop are full, both flops move to the
  nearest tile that takes the two, in one slice if it can. On the seed 64
  route of the first script, ``reg_request`` had its flops 9 tiles apart and
  took 3.345 ns, because the router detours a path that has a whole core
  period of slack.
* Where neither fits, the first flop takes the nearest free site towards the
  second, and if no site is closer, the second flop takes the nearest free
  site by the first. Without that last step, ``offload_read_pointer`` kept
  its flops 23 tiles apart on seed 67 of ``runs/026`` (2.209 ns against
  1.878 ns); run again on that placement, the script brings the second flop
  into the first flop's tile.
* Every synchroniser has exactly one second flop, and the pair search stops
  the route on a first flop with more than one. The core reset used to fan
  out from its first flop to the eleven reset copies, and on seed 71 of
  ``runs/035`` two copies stayed 40 tiles from it. Its copies now hang behind
  the second flop and are left to the placer.
* A flop moves only to a site closer than where it is. Flops fed through
  their LUT (``DI``) and fixed flops never move.
* A pair still more than one tile apart after the DQ and crossbar moves gets
  room by eviction. One unrelated flop leaves a slice within one tile of the
  anchor for the free site nearest its own, and the synchroniser flop takes
  the site it left. Both binds are checked against the slice rules. Only
  movable flops are evicted, never a synchroniser, DQ or crossbar group
  register that the script places. The first flop is tried next to the
  second, then the second next to the first. On seed 84 of ``runs/049``
  ``capture_write_pointer`` kept one pair 17 tiles apart, which no reroute
  on free wires could bring within bound (``runs/052``).

The script stops the route when a synchroniser row of the list has no pair in
the netlist, or when a first flop has no second flop or several. It writes its
moves and evictions, with their distances, to ``synchronisers.txt`` in the run
folder. A pair still more than one tile apart after eviction is written there
with the count of why each site near it was refused, and is routed as it is,
because stopped there seeds 84 and 87 of ``runs/049`` would not have been
routed at all. The crossing check after the route judges its hop, and the
crossing repair reroutes it if it can. ``flow/pnr.sh`` runs it with the
default floorplan only, not for out-of-context units or with ``FLOORPLAN``
set.

Frame sync sample
-----------------

The frame-sync budget (control document) needs the ``frame_sync`` pin to
reach its falling-edge flop ``u_core.u_timeline.fs_fall`` in 0.5 to 2.0 ns.
On seed 65 of ``runs/014`` the placer put the flop beside the pin (X124/Y91,
pin at X126/Y89), and the route took 0.404 ns. The flop is therefore fixed at
X121/Y86, eight tiles in, where seed 64 routed it in 0.841 ns. With the
fixed site the crossing check found 0.841 to 1.018 ns on seed 63 of
``runs/026`` and seed 62 of ``runs/027``.

Soft logic
----------

We first constrained the registers of each unit to a rectangle with
``ctx.createRectangularRegion`` and ``ctx.constrainCellToRegion``. Placement
then failed twice with a look-up table that could not be legalised, first in
the transmit rectangle and then in the inverse DFT rectangle (``runs/006``).
nextpnr packs a look-up table and the flip-flop it drives into one cluster, and
a look-up table is named after a net it touches, so the name of a cluster's
members can point at two units, and a rectangle on one member cannot be met.
Because the names cannot be trusted for soft logic, the floorplan fixes only
the hard blocks, whose names come from RTL instances. The synchroniser script
moves only flops that the crossing check's path search identifies by their
connections as well as their names.

Placement picture
-----------------

.. image:: ../runs/028-placement-seed61.png

The committed seed 61 of 735c602, which meets every clock (``runs/028``),
drawn by ``flow/placement_png.py`` at four pixels per tile: tap engine red,
forward and inverse DFT orange, receive and transmit blue, capture unit purple,
bridge and control green, other logic grey. The capture unit and the bridge
keep to the top edge, the tap lanes fill the middle rows between the DSP rows,
and the receive and transmit logic stay by the left and right banks.
