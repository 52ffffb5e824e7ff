Device fill
===========

The LFE5U-85F has 83,640 LUT4 sites and as many flip-flops, 156 MULT18X18D
and 208 DP16KD. Our design fills the flip-flops well ahead of the LUTs. After
packing, the eight-lane netlist takes 71% of the flip-flops and 57% of the
LUTs, and the nine-lane netlist 77% and 62%. A slice holds two LUTs and two
flip-flops, and at nine lanes there are 12,846 more flip-flops than LUTs, so
at least that many flip-flops sit beside an empty LUT site.

Every figure below comes from the synthesised netlists of 5d2d660
(``make synth synth9`` of that commit, when eight lanes were the default,
after the reset inverter fold) and their packing (``make pack pack9``):

===========  ======================  ==============================================
Lanes        Netlist sha256          Packed (``flow/report_pack.py``)
===========  ======================  ==============================================
8 (96 taps)  ``270e228095b031d6``    59,607 TRELLIS_FF (71%), 48,273 TRELLIS_COMB
                                     (57%), 2,058 TRELLIS_RAMW, 111 DP16KD, 88 MULT
9 (104)      ``8ec3ccce3349f75a``    64,787 TRELLIS_FF (77%), 51,941 TRELLIS_COMB
                                     (62%), 2,276 TRELLIS_RAMW, 111 DP16KD, 96 MULT
===========  ======================  ==============================================

The eight-lane netlist is byte for byte the one that ``runs/028`` routed.

Counting
--------

``flow/fill_by_unit.py`` reads the flattened netlist and counts LUT4, CCU2C,
TRELLIS_DPR16X4, TRELLIS_FF, DP16KD and MULT18X18D by unit, here for the
nine-lane default netlist of ``make synth``::

    python3 flow/fill_by_unit.py build/synth/korat_top.json --units flow/fill_units.txt
    python3 flow/fill_by_unit.py build/synth/korat_top.json --depth 4
    python3 flow/fill_by_unit.py build/synth/korat_top.json \
        --registers 'u_core.u_taps.tap_lane[*].mult[*].u_mult'

The mapped cells carry no usable source location (their ``src`` points at the
yosys cell library), so the unit is read from the cell name. ``synth_ecp5``
ends with ``autoname``, which names every cell after a net that it drives,
with the hierarchy as a dotted prefix
(``u_core.u_taps.tap_lane[7].mult[1].u_mult.gain_ring[0]_TRELLIS_FF_Q_3``).
A flip-flop therefore lands in the unit that declares its register. A LUT at a
unit boundary can carry the name of the net it feeds in the next unit, so the
LUT columns are exact in total and close by unit. Generate indices are folded
(``tap_lane[*]``), and memory tile indices (``replica.0.2``) are not taken
for hierarchy. The script fails when a cell of the six types has no name with
a hierarchy, because the rows would then not add up to the count by type. It
also fails on a missing file, a netlist without ``korat_top``, a hierarchical
netlist and a netlist without any of the six types.
``tests/flow/test_fill_by_unit.py`` runs it on small hand-written netlists
(``tests/cases/fill_*``), and each of its tests was seen to fail on a fault
planted in the script.

``--units`` groups the hierarchy into the units below, and the longest prefix
wins. The timeline and the arrival registers in ``u_core`` go to engine
control, and the four register slices to the bridge and registers.

======================  ================================================================
Unit                    Hierarchy (``flow/fill_units.txt``)
======================  ================================================================
Receive side            ``u_rx``
Forward DFT             ``u_core.u_dft``
History                 ``u_core.u_taps.u_history``
Tap list                ``u_core.u_taps.u_list``
Tap multipliers         ``u_core.u_taps.tap_lane[*].mult[*]`` (``tap_mult``)
Lane sums and chain     ``u_core.u_taps.tap_lane[*]``, the rest of each lane
Engine control          ``u_core.u_taps``, ``u_core`` (slot and readout control, lane
                        groups, collect, output, arrival registers, timeline)
Inverse DFT             ``u_core.u_idft``
Transmit side           ``u_tx``
Capture and SDRAM       ``u_capture``, ``u_sdram_pins``
Bridge and registers    ``u_bridge``, ``u_core.u_regs``, ``u_core.u_taps_slice``,
                        ``u_rx_slice``, ``u_tx_slice``, ``u_cap_slice``
======================  ================================================================

With ``--registers`` the script lists the flip-flops of one unit by register,
the part of the cell name before ``_TRELLIS_FF_Q``. A few flip-flops are named
after a net that they feed (``control_bank_TRELLIS_FF_DI_1_Q``) and appear
under that name. The ``from FF`` column counts the flip-flops whose D input
comes straight from another flip-flop. These are delay lines and copies, and
none of them can share a slice with a LUT of its own. In the whole design they
are 31,417 of 59,756 flip-flops at eight lanes and 34,453 of 64,936 at nine.

Fill by unit
------------

LUT sites are LUT4 + 2 CCU2C + 6 DPR16X4, which is how nextpnr counts them
before packing. A DPR16X4 takes four LUTs for the RAM and two for its write
port.

Eight lanes (96 taps), netlist ``270e228095b031d6``:

=====================  ======  =====  =======  ======  ======  ==========  =========
Unit                     LUT4  CCU2C  DPR16X4      FF  DP16KD  MULT18X18D  LUT sites
=====================  ======  =====  =======  ======  ======  ==========  =========
Receive side            1,353    493      100   3,024       0           0      2,939
Forward DFT               685    820        0   4,512       0          12      2,325
History                    23    192       96   2,608      96           0        983
Tap list                2,246     89       50   1,632       3           0      2,724
Tap multipliers         8,795  1,856    1,696  27,924       0          64     22,683
Lane sums and chain         3  1,686        0   5,121       0           0      3,375
Engine control            309     74        0   3,162       0           0        457
Inverse DFT             1,255  1,186        0   5,973       0          12      3,627
Transmit side           1,142    104       98   1,197       0           0      1,938
Capture and SDRAM       3,157    244       16   3,582      12           0      3,741
Bridge and registers      818     55        2     998       0           0        940
Top level                  13      7        0      23       0           0         27
Total                  19,799  6,806    2,058  59,756     111          88     45,759
Device                                         83,640     208         156     83,640
=====================  ======  =====  =======  ======  ======  ==========  =========

Nine lanes (104 taps), netlist ``8ec3ccce3349f75a``:

=====================  ======  =====  =======  ======  ======  ==========  =========
Unit                     LUT4  CCU2C  DPR16X4      FF  DP16KD  MULT18X18D  LUT sites
=====================  ======  =====  =======  ======  ======  ==========  =========
Receive side            1,343    491      100   3,024       0           0      2,925
Forward DFT               685    820        0   4,512       0          12      2,325
History                    23    192       96   2,608      96           0        983
Tap list                2,459     95       56   1,761       3           0      2,985
Tap multipliers         9,894  2,088    1,908  32,049       0          72     25,518
Lane sums and chain         3  1,914        0   5,847       0           0      3,831
Engine control            304     74        0   3,362       0           0        452
Inverse DFT             1,253  1,186        0   5,973       0          12      3,625
Transmit side           1,198    107       98   1,197       0           0      2,000
Capture and SDRAM       3,083    233       16   3,513      12           0      3,645
Bridge and registers      812     66        2   1,057       0           0        956
Top level                  48      7        0      33       0           0         62
Total                  21,105  7,273    2,276  64,936     111          96     49,307
Device                                         83,640     208         156     83,640
=====================  ======  =====  =======  ======  ======  ==========  =========

The tap multipliers alone hold 47% of the flip-flops at eight lanes and 49% at
nine, and with the lane sums, the list and the engine control the tap engine
holds 63% and 66%. The units whose RTL does not depend on the lane count move
by up to 69 flip-flops and 96 LUT sites between the two netlists, which is
synthesis choice rather than growth.

Against the specification's estimates
-------------------------------------

The specification's estimate table gives LUTs, block RAMs and multipliers by
unit, and no flip-flop figure. Its two tap rows (sparse tap lanes with the
accumulation crossbar, 16,000 LUTs, and gain interpolators, 7,200) are compared
with the tap list, multipliers, lane sums and engine control together, because
the interpolator sits inside ``tap_mult``. The first three figure columns are
the specification's estimates and the last four the measured eight-lane
netlist (``270e228095b031d6``):

===========================================  ======  ====  ====  =========  ======  ====  ======
Unit                                           LUTs  BRAM  MULT  LUT sites  DP16KD  MULT      FF
===========================================  ======  ====  ====  =========  ======  ====  ======
LVDS receive lanes, deskew and framing        5,600     0     0      2,939       0     0   3,024
Port-to-beam DFT                              4,500     2    12      2,325       0    12   4,512
Beam delay history, two read replicas         3,000    96     0        983      96     0   2,608
Tap lanes, accumulation, gain interpolators  23,200     8    64     29,239       3    64  37,839
Beam-to-port inverse DFT                      4,500     2    12      3,627       0    12   5,973
LVDS transmit lanes, output alignment         4,000     0     0      1,938       0     0   1,197
Trace capture and SDRAM controller            4,000    16     0      3,741      12     0   3,582
Host bridge, registers, offload               2,500     4     0        940       0     0     998
Top level                                                               27       0     0      23
Total                                        51,300   128    88     45,759     111    88  59,756
===========================================  ======  ====  ====  =========  ======  ====  ======

The tap engine is 26% over its LUT estimate and every other unit is under it,
so the LUT total stays 11% below the estimate. The tap tables, gain
accumulators and partial sums are in distributed RAM and flip-flops rather
than the eight block RAMs of the estimate, and the DFTs use none. The
flip-flops, for which no estimate exists, are what fill the device.

Where the flip-flops are
------------------------

A ``tap_mult`` holds 1,556 flip-flops at either lane count, plus its share of
the update delay line. By register (``--registers``, per multiplier and in
all, with the stages of ``doc/taps.rst``):

=================  ========================================  ===========  ========  =======  =======  ==========
Structure          Registers                                 Stage        Per mult  8 lanes  9 lanes  From FF
=================  ========================================  ===========  ========  =======  =======  ==========
Gain ring          ``gain_ring``, 6 x 68                     2                 408    6,528    7,344  5 of 6
Copy writes        ``copy[*].part[*].write_*``               10 + D            234    3,744    4,212  all
Copy outputs       ``partial_q``                             readout           204    3,264    3,672  none
Update line        ``one.line``, ``many.line``               7 to 6 + D   (l-1) 72    3,022    4,030  nearly all
Gain path          ``s1_start``, ``s1_step``, ``s1_ramp``,   1 to 3            242    3,872    4,356  576, 648
                   ``s2_start``, ``s2_ramped``, ``s3_gain``
Crossbar groups    ``s3_group``                              3                 104    1,664    1,872  none
Update registers   ``update[*]``                             7 + D              74    1,184    1,332  nearly all
Copy stage         ``stage_*``                               9 + D              73    1,168    1,314  80, 90
Complex combine    ``s6_product_*``                          6                  64    1,024    1,152  none
Rest               table fields, slot control, entry pipe    0 to 6            153    2,454    2,765
Total                                                                                27,924   32,049  15,792, 18,401
=================  ========================================  ===========  ========  =======  =======  ==========

The delay line of a multiplier in lane ``l`` has ``l - 1`` stages of 72 bits
(none in lanes 0 and 1), so it makes ``72 (L - 2)(L - 1)`` flip-flops in all
at ``L`` lanes, 3,024 at eight and 4,032 at nine, of which synthesis removes
two.

Outside the multipliers, the largest registers are the pair sums (210 per
lane), the chain bus (six terms of ``SUM_W`` bits per lane from lane 1), the
117-bit table write data at three levels (list control, lane group, lane,
1,510 at eight lanes), the 832 history output registers (two copies of 832
since c33e3f8), and three 576-bit
registers in a row at the end of the engine (``collect``, ``dsum_data`` and
the arrival register of the inverse DFT). The beam bus from the forward DFT to
the history also passes four 416-bit registers (``result``, ``out_data``,
``taps_beam_data``, ``write_data_q``). The DFTs carry their twiddle operands
and products in fabric registers (forward 710, inverse 794), because yosys maps
their multipliers without the block's registers.

Growth with the lane count
--------------------------

The ninth lane adds 5,180 flip-flops, 1,306 LUT4, 467 CCU2C, 218 DPR16X4 and
8 MULT18X18D to the whole design. The tap engine takes 5,181 of the
flip-flops and nearly all of the LUTs:

==============================  ======================================  ======  =======  =======
Structure                       Registers                               Lane 8  8 lanes  9 lanes
==============================  ======================================  ======  =======  =======
Update delay line               ``many.line``, (l - 1) x 72 per          1,008    3,022    4,030
                                multiplier of lane ``l``
Gain ring                       ``gain_ring``, 408 per multiplier          816    6,528    7,344
Gain path                       ``s1_*``, ``s2_*``, ``s3_gain``            484    3,872    4,356
Copy write registers            ``write_data``, ``write_addr``,            468    3,744    4,212
                                ``write_en``, 234 per multiplier
Partial-sum outputs             ``partial_q``, 204 per multiplier          408    3,264    3,672
Crossbar group registers        ``s3_group``, 104 per multiplier           208    1,664    1,872
Rest of ``tap_mult``            update, copy stage, combine, slot          733    5,830    6,563
                                control, read addresses
Chain bus                       ``chain.bus``, 6 x ``SUM_W`` per lane      276    1,536    1,812
                                from lane 1, one bit wider at nine
Lane configuration writes       ``early_*``, ``config_*``                  222    1,776    1,998
Pair sum registers              ``pair``, 6 x 35 per lane                  210    1,680    1,890
Lane group registers            ``lane_group``, one per two lanes          163      652      815
Tap list                        stream maps, valid flags                   129    1,632    1,761
Read control, engine registers  lane read control, index hand-on,           56    1,990    2,046
                                slot and readout control, collect
Total                                                                    5,181
==============================  ======================================  ======  =======  =======

Every structure of ``tap_mult`` grows by two multipliers a lane. The update
delay line grows faster than the lanes, by ``144 (L - 2)`` for lane ``L - 1``,
so a tenth lane would add 1,152 in the line alone. The chain bus grows by one
register a lane and by one bit in every lane when ``2 LANES`` passes a power
of two. The lane group registers grow by a whole group (163) when the lane
count becomes odd and by nothing otherwise.

Candidate cuts
--------------

None of these is in the RTL. The counts are flip-flops taken out of the
netlists above, less the registers that the change itself needs, which are
estimated for cuts 1, 3, 8 and 13. Cuts 6 and 11 overlap in ``s3_gain``.

===  ==================================================  =======  =======  ========================================
#    Cut                                                 8 lanes  9 lanes  What it costs
===  ==================================================  =======  =======  ========================================
1    Gain ring in distributed RAM, 16 x 34 per             6,460    7,270  288 or 324 DPR16X4. Taken out again
     component (as from 11518c6 to 4b7c336)                                after ``runs/015``
2    Readout copies written from the copy stage            3,744    4,212  the stage register drives six copy
     register, without write registers of their own                        halves, as in 70f2658, whose shared
                                                                           register was the most congested net
3    Update delay line in distributed RAM for lanes        2,560    3,560  18 DPR16X4 per multiplier (144, 180),
     4 and up (``D`` of 3 or more), a 4-bit pointer                        a circular buffer as from 11518c6
     per multiplier
4    Copy output registers (``partial_q``) dropped         3,264    3,672  copy read and pair add in one cycle
5    Pair sum registers dropped, three-operand add in      1,680    1,890  two carry chains in series per term
     every chain hop
6    Stage 3 in the MULT18X18D input registers, stage      2,240    2,520  a one-level 16-to-1 crossbar, whose
     4 in its pipeline register (``s3_group``,                             history buses ran to every multiplier
     ``s3_gain``)                                                          before the two-level select
7    DFT twiddle operands and products in the              1,346    1,346  instantiated blocks as in
     MULT18X18D input and output registers                                 ``tap_product``. The inverse keeps its
                                                                           twiddle operands (158) for the rounding
                                                                           fix unless that takes its own copy
8    Table writes as one 24-bit word and a word            1,160    1,340  six table RAMs per multiplier with a
     select, not 117 bits, at all three levels                             write enable each (one more DPR16X4)
9    Complex combine (``s6_product``) in two ALU54B        1,024    1,152  32 or 36 of the 78 ALU54B, placed
     per multiplier, in their output registers                             beside their MULT18X18D. Their timing
                                                                           in nextpnr 0.11 is unchecked
10   History output registers (``history_q``) in the         832      832  DP16KD instantiated with
     DP16KD output registers                                               ``REGMODE = OUTREG``. The nextpnr
                                                                           timing of that mode is unchecked
11   ``s3_gain`` taken from ``gain_ring[5]``, which          576      648  none. Both load the same value, and
     has the same D input                                                  yosys keeps the two apart
12   ``dsum_data`` dropped, the inverse DFT arrival          608      608  an enable on the arrival register
     register loading from ``collect`` on
     ``dsum_valid``
13   Sample index held per sample instead of the             200      200  none
     9-stage ``stage_index`` line
14   Chain bus of 38 bits, or tapered by lane                 42       96  at most 72 and 126 when tapered
===  ==================================================  =======  =======  ========================================

The history outputs are now three copies (``near_q``, ``middle_q`` and
``far_q``), so cut 10 would save 2,496 flip-flops. It would also undo the
split, because the one output register of a RAM cannot sit beside three
crossbar piles.

The chain bus must hold the exact sum of every product of a destination.
With ``|p| <= 2^30`` per product and the rounding bias, the largest sum is
below ``104 x 2^30 + 2^13 < 2^37``, so 38 bits are enough at both lane counts,
against ``SUM_W`` of 39 and 40. Narrower buses in the early lanes save a few
more bits. The measured bus already has fewer flip-flops than ``6 SUM_W`` per
lane, because synthesis merges some of the sign bits of lane 1, so this cut is
worth less than 130 flip-flops either way.

Ranked by flip-flops at nine lanes: 1, 2, 4, 3, 6, 5, 7, 8, 9, 10, 11, 12,
13, 14. The first four together would bring the nine-lane netlist from 77% to
55% of the flip-flops, but cuts 1, 2 and 4 each undo a choice that an earlier
route made for a reason.

Ranked by how likely each is to shorten the routes, where the overuse sits in
the upper middle of the die between x 32 and 63 (``runs/015``, ``runs/019``):

#. Cut 7. The forward DFT sits in MULT groups 0 to 2 at the edge of that
   region, and the cut removes registers without adding logic, as
   ``tap_product`` did for the tap multipliers.
#. Cut 3. It takes the nine-lane netlist to about 73% of the flip-flops,
   close to the 71% of the eight-lane netlist that routes, and the lines sit
   in lanes 4 to 8, mostly right of the congested region.
#. Cut 11. No new logic, and the MULT18X18D inputs then come from the ring.
#. Cut 9. It removes the combine adders and registers beside every tap
   multiplier, if nextpnr supports the blocks fully.
#. Cut 8. The table writes are not timing-critical, but 117 bits per hop from
   the list control to every lane group and lane cross the middle of the die.
#. Cuts 10, 12, 13 and 14 change the fill, not the wiring.
#. Cuts 4 and 5 put more logic into one cycle of the readout and chain.
#. Cuts 2 and 6 bring back structures whose nets were the most congested of
   earlier routes.
#. Cut 1 was routed once and diverged.

Distributed RAM, then and now
-----------------------------

``runs/015`` moved the gain ring and the deep update delay lines into
distributed RAM together. That took 10,750 flip-flops out of the eight-lane
tap engine, the flip-flops fell from 72% to 60%, level with the LUTs, and
HeAP then left the lowest 16 rows of the die empty and drew the whole design
towards the top pins and EBR row 22. Three things differ now:

* At nine lanes the netlist packs to 77% of the flip-flops, past the 72% at
  which three of the four seeds of ``runs/012`` diverged, so the fill itself
  is now the likely limit.
* Cut 3 alone takes out about 3,560 flip-flops at nine lanes and leaves
  roughly 73%, well above the 60% of ``runs/015``, with the gain ring kept in
  flip-flops.
* The history floorplan of ``runs/026`` keeps side 0 out of the middle of EBR
  row 22 and spreads the history over rows 22, 46, 70 and 82, which holds the
  lanes down the die. In ``runs/015`` the history sat in row 22, and a trial
  one row lower cut the overuse to about 3,000.

The distributed RAM itself has room. At nine lanes 2,276 of the 10,455 RAM
write sites are used, and cut 3 adds 180.

After the nine-lane changes
---------------------------

Three cuts were then built and routed at nine lanes (``runs/032``,
``runs/033``): cut 3 (the update lines of lanes 4 to 8 in distributed RAM),
cut 11 (the multipliers fed from the ring's tail) and cut 1 (the gain ring in
distributed RAM), together with one destination chain per multiplier side and
table writes through a 24-bit bus. Cut 1 raised the route overuse and was
taken out again. The netlist of b49ad31 (``0ca71485a99a56e5``) and that of
b78f7d9 (``b1c4aa21e78fc069``, the same cells) count, against 5d2d660:

======================  ======  ======  =======  ======  ======  ======
Unit                    LUT4    CCU2C   DPR16X4  FF      was FF  change
======================  ======  ======  =======  ======  ======  ======
Tap multipliers         10,248  2,088   2,106    29,321  32,049  -2,728
Lane sums and chain     3       1,872   0        4,752   5,847   -1,095
Engine control          326     223     0        3,083   3,362   -279
Tap list                2,443   66      80       1,756   1,761   -5
Whole design            21,431  7,351   2,498    60,827  64,936  -4,109
======================  ======  ======  =======  ======  ======  ======

The flip-flops fell to 73% of the device, close to the 71% of the eight-lane
netlist that routes, yet no nine-lane route converged. The fill is therefore
not the only limit: with the side chains the multipliers' logic left the
rows between the DSP rows and crowded the bands next to them, around lanes 0
to 3 and their history read ports (``runs/033``).

Crossbar change
---------------

b51309a builds each crossbar bit from an eight-to-one select in one slice
pair, two groups of eight beams instead of four of four, which takes 1,846
LUT4 and 1,007 flip-flops out of the nine-lane netlist (``runs/034``). The
netlist of c78dfe8 (``170983d2e1ad007b``, which also carries the tap limit
and the new ``VERSION``), by ``flow/fill_by_unit.py --units``:

======================  ======  ======  =======  ======
Unit                    LUT4    CCU2C   DPR16X4  FF
======================  ======  ======  =======  ======
Tap multipliers         8,328   2,088   2,106    28,309
Lane sums and chain     3       1,872   0        4,756
Engine control          366     194     0        3,096
Tap list                2,429   97      80       1,761
History                 23      192     96       2,608
Whole design            19,512  7,349   2,498    59,820
======================  ======  ======  =======  ======

The whole design holds 59,820 flip-flops (72%), 1,007 fewer than at b49ad31.
Two more cuts were built and taken out again after their routes: b964584 put
the 832 history output registers into the block RAMs (cut 10), and 1d0e8b5
dropped the copy output registers (cut 4, 3,672 flip-flops, 55,750 in all).
Both raised the route overuse (``runs/034``), so the flip-flop count alone
does not decide a route here.

Not checked
-----------

* Cuts other than 1, 3 and 11 were not written. Their counts are taken from
  the registers of the netlists of 5d2d660, and their route effects are
  judgements from earlier runs, not measurements.
* No place and route was run for the tables of 5d2d660.
* Whether nextpnr 0.11 times the ALU54B and the DP16KD output register was
  not checked.
* The LUT counts by unit rest on cell names, which are approximate at unit
  boundaries.
