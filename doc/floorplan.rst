..
   ===========================================================================
   floorplan.rst : placement constraints of rfe_top
   ===========================================================================

##########################
Floorplan
##########################

1 Design
========

Most of ``rfe_top`` is placed freely by the HeAP placer of nextpnr. Ten
groups of cells are not. ``flow/floorplan.py``, which nextpnr runs before
placement (``--pre-place``), fixes or bounds them:

* the 88 multipliers of the eight carrier chains, three whole DSP blocks of one
  row to each chain,
* the 8 multipliers of the two estimators, one whole DSP block each,
* the level multiplier of each estimator feed, one DSP block each,
* the three registers of the HyperRAM clock enable, fixed in two tiles beside the
  CK pin,
* the 32 start detector samplers of the two elastic buffers, four neighbouring
  tiles to each band,
* the 56 cells of the HyperRAM read capture, kept in the rows below the DQ and
  RWDS pins,
* the two samplers of the link divider's phase detector, in two neighbouring
  tiles beside the link logic,
* the 26 quarter-phase stage flops of the two elastic buffers, beside their
  samplers,
* the three flops of each band's ADC reset synchronizer, one tile to each band,
* the 424 flops of the link's slot bus copy, kept in a box around the link.

After placement, ``flow/outlier_flops.py`` (``--pre-route``) moves flops of
small control sets that the legaliser left outside the nets they join back
among them (section 5.10).

HeAP is used rather than the static placer, because its legaliser places
flops by their clock, reset and enable. With 70 % of the flops in use, the
static placer's strict legaliser left flops far from every cell they share a
small net with, and such flops set the worst ``clk_dp`` path of three of the
four seeds of run 28. On the same netlist HeAP raised ``clk_dp`` from 121.6
and 118.6 MHz to 127.2 and 123.2 MHz on seeds 1 and 3 (run 29). The flop
counts of runs 28 to 31 came from a script that was not kept, so they are
not repeated here. ``make placement-figures`` counts, on every routed seed,
the flops more than 20 tiles (columns plus rows) from the nearest cell on a
net of at most eight loads: 277 of 62,097 on seed 1 of run 48, 41 of them
more than 40 tiles away.

The DSP blocks of the plan are listed in ``flow/dsp_plan.py``, which
``flow/floorplan.py`` and the tie script ``flow/dsp_ties.py`` (section 3.4,
run before packing with ``--pre-pack``) both read. The scripts take their
blocks, tiles and reach from constants at their heads and find the cells by
their names in the netlist. A design without the datapath, the memory
controller or the elastic buffers, such as the stand-in of the flow tests,
passes through them untouched. The values given are those of the current commit.
Coordinates are nextpnr tile coordinates, with X0 on the left edge and Y0 on
the top edge.

2 DSP and block RAM sites
=========================

The LFE5U-85F has three rows of DSP blocks and four rows of block RAM, which
were counted from the BELs that nextpnr lists for the device. The sites are
given in the following table.

==========  ======  =======================================  ======================  =====
Site        Rows    Columns of a row                         Bels per block          Total
==========  ======  =======================================  ======================  =====
MULT18X18D  Y10,    13 blocks at X4, 13, 22, 31, 40, 49,     x, x+1, x+4, x+5        156
            Y34,    58, 69, 78, 87, 96, 105 and 114          (MULT18_0, 1, 4, 5)
            Y58
ALU54B      same    same blocks                              x+3 and x+7             78
DP16KD      Y22,    13 groups at the same X as the DSP       x, x+2, x+4, x+6        208
            Y46,    blocks
            Y70,
            Y82
==========  ======  =======================================  ======================  =====

Every row holds 52 multipliers and 52 block RAMs. The ALU54B sites are not
used. Each group of four block RAM sites starts at the X of a DSP block, so
every DSP block has four block RAM sites in its columns in each block RAM
row.

3 DSP plan
==========

3.1 Chains
----------

Each carrier chain has twelve multipliers: three in the NCO and mixer, five in
the channel FIR, three in the canceller and one in the AGC. The plan gives each
chain three whole DSP blocks of one row, so that its logic gathers around its
own multipliers. Left to the placer, the chains spread over most of the device
(the middle 80 % of chain 0's cells covered X61 to X122 and Y7 to Y75 on seed 1
of release run 12). With the multipliers fixed, router2 reached 102.4 MHz on
``clk_dp`` on that seed of the next netlist, against 75.0 MHz without the plan
(Full-device place and route of rfe_top, release run 12). The blocks of each
chain are given in the following table.

=====  ====  =====  ======  ==============  =========
Chain  Band  Pair   Row     Blocks at X     Bels used
=====  ====  =====  ======  ==============  =========
0      A     0      Y10     4, 13, 22       12 of 12
1      A     0      Y10     31, 40, 49      12 of 12
2      A     1      Y58     69, 78, 87      12 of 12
3      A     1      Y34     69, 78, 87      12 of 12
4      B     2      Y34     4, 13, 22       12 of 12
5      B     2      Y34     31, 40, 49      12 of 12
6      B     3      Y58     4, 13, 22       12 of 12
7      B     3      Y58     31, 40, 49      12 of 12
=====  ====  =====  ======  ==============  =========

The two carriers of a mirror pair sit side by side in one row, or above one
another in the same columns for pair 1, because their cancellers exchange
samples. Chain 2 took the blocks at X69, X78 and X87 of row Y10 until run 38.
Those lie directly below the HyperRAM read capture region (section 5.4), and
a region binds only its own members, so chain 2's logic filled the region's
slices and HeAP found no legal site for a capture flop on seed 2 of the
40-tap build (run 37). The same columns of row Y58 were free of every other
chain and of both estimators, so chain 2 was moved there. ``make
test-placement`` checks that no planned block of the DSP row nearest the
region lies in its columns, and it fails on the table with chain 2 at Y10.
The script assigns bels in a fixed order. It collects the MULT18X18D
cells whose names begin with ``datapath.chain[c].``, sorts them by their place
in the chain (``front.nco_mixer``, ``front.decimator``, ``canceller``,
``agc``) and then by name, and gives them the bels of the chain's blocks in
order of X, each block in the order MULT18_0, 1, 4, 5, so the chain fills its
three blocks. The bels are fixed through the ``BEL`` attribute.

The script stops with an error when a multiplier belongs to no chain or
estimator, when a chain does not have exactly 12 multipliers or an estimator
exactly 4, and when a bel is planned twice. ``DSP_CHAIN_MULTIPLIERS`` sets
another count from 1 to 12 for a build with fewer lanes.

3.2 Estimators
--------------

Estimator 0 takes the block at X58 of row Y10 and estimator 1 the block at X58
of row Y34, four multipliers each. nextpnr lets multipliers of two clocks share
a DSP block and then times the block on one clock only, so each estimator,
which runs on ``clk_est``, has a block of its own.

3.3 Use of the DSP rows
-----------------------

The use of each DSP row by the plan is given in the following table.

====  ===============  ================  ==============  ===========  ======================
Row   Chains           Estimator         Feed            Blocks used  Free blocks at X
====  ===============  ================  ==============  ===========  ======================
Y10   0, 1             0 (X58)           none            7 of 13      69, 78, 87, 96, 105, 114
Y34   3, 4, 5          1 (X58)           band A (X96)    11 of 13     105, 114
Y58   2, 6, 7          none              band B (X58)    10 of 13     96, 105, 114
====  ===============  ================  ==============  ===========  ======================

The plan uses 28 of 39 blocks and 106 of 156 multipliers. Each feed's one
multiplier runs on ``clk_dp`` and takes MULT18_0 of a block of its own, as
the estimators do on ``clk_est``. Band A's feed sits right of chain 3 rather
than at X96 of row Y10, which keeps its logic away from the CK pin and the
read capture region. That move alone did not let HeAP place the CK enable
register (section 5.1). The rows of the
earlier plan, with 11 multipliers a chain, were checked on seed 1 of release run 21, whose routed netlist
has each chain's 11 multipliers in its own blocks and each estimator's 4 in
its block. The blocks at X69, X78 and X87 of row Y10 are left free, because
they lie below the read capture region.

3.4 Constant ties
-----------------

Yosys ties 2,376 multiplier inputs of ``rfe_top`` to a constant: the unused C
inputs and the RST, CE, SIGNEDA, SIGNEDB, SOURCEA and SOURCEB inputs of every
MULT18X18D. nextpnr's packer drives every pin of one value from a single LUT,
so each of those two nets reaches all 26 blocks of the plan. Before packing,
``flow/dsp_ties.py`` gives each used block a LUT4 of its own for each value
(``dsp_tie_X<x>_Y<row>_<value>``, INIT all zeros or all ones) and moves the
block's tied pins onto it. The packer treats the 52 LUTs as ordinary logic,
and the placer puts each beside its block, because the block is its only
load. The reason and the routing times with and without the ties are given in
the run record (Full-device place and route of rfe_top, run 24).

The script stops with an error when the design has the datapath's
multipliers but none of their pins on the constant net of either value,
because the constants are then not where it looks for them.
``make test-placement`` shows that error on a stand-in whose ground driver
has another type.

4 Block RAM
===========

The 62 block RAMs are not fixed. Their rows on seed 1 of release run 21 are
given in the following table.

================  =====  ==================================
Owner             Count  Rows (count)
================  =====  ==================================
Chains 0, 1, 2    18     Y22 (18)
Chain 3           6      Y22 (1), Y46 (5)
Chain 4           6      Y46 (6)
Chain 5           6      Y22 (4), Y46 (1), Y70 (1)
Chain 6           6      Y70 (5), Y82 (1)
Chain 7           6      Y70 (1), Y82 (5)
Estimator 0       2      Y22 (2)
Estimator 1       2      Y70 (2)
Link FIFO         8      Y46 (4), Y70 (4)
Capture           2      Y70 (2)
================  =====  ==================================

Rows Y22, Y46, Y70 and Y82 then hold 25, 16, 15 and 6 block RAMs of their 52.

5 Regions and fixed tiles
=========================

5.1 HyperRAM clock enable
-------------------------

The clock enable of the HyperRAM (``capture.controller.io_ck_enable``) is
relaunched on the falling edge of ``clk_mem`` by ``capture.pins.ck_enable_fall``
and ``ck_disable_fall`` beside the CK pins, and that relaunch has half a cycle
(5 ns). The script finds the CK I/O cell (``hr_ck$tr_io``) by its site,
which must lie on the top edge, fixes the two relaunch registers to FF0 of
slices A and B in fabric row Y2 of the pin's column, and fixes the enable
register to FF0 of slice A in row Y3 of the same column. For pin A14 the site
is X83/Y0, so the relaunch registers sit at X83/Y2 and the enable at X83/Y3.
nextpnr refuses slice C of the relaunch tile for the enable. The enable takes
only the controller state (capture engine datasheet, section 4.2), from
``ck_run``, a controller register that decodes the next state, so its own
input has a whole cycle from the controller. ``make prove-ck-run`` proves the
controller with that register equal to its earlier form with a decode LUT in
front of the enable.

The enable was kept in a region of ten tiles around the pin up to release
2.1. A region of four tiles had left its input 5.3 ns of route from the
controller when the input still came through a decode LUT (``clk_mem``
100.05 MHz on seed 4 of release run 13). Any LUT that packs with a register
in a region is bound by it as well, and HeAP's legaliser found no site for
such LUTs in four runs, so the relaunch registers were fixed (run 45). With
the split tap set every slice of the region carried another control set when
HeAP legalised the enable, and every seed stopped without a site for it
(release run 56), so the enable is now fixed too.

5.2 Start detector samplers
---------------------------

The write pointer of each elastic buffer must reach the sixteen sampler flops
of its band within 1.0 ns (``make detector``, design review case Q1). Left to
the placer, the samplers spread over up to 30 columns and the check failed on
every seed of release run 19. A region box around them stalled the static
placer's legalisation (run 18), and fixing the four pointer flops as well made
nextpnr abort (run 20), so only the samplers are fixed, and the pointer flops,
whose only loads they are, follow them.

The script fixes each band's four sampler groups to four neighbouring tiles
of one row. Group g (0 ``rise_meta``, 1 ``fall_meta``, 2 ``quarter_rise_meta``,
3 ``quarter_fall_meta``) goes to tile X(x0 + g) of the band's row, and its four
flops, sorted by name, take the FF0 of slices A to D. The first tile of each
band is set in the script's ``SAMPLER_TILES``, and the tiles of the current
commit are given in the following table.

====  ============  ===========================================
Band  First tile    Tiles of the four groups
====  ============  ===========================================
A     X60/Y76       X60, X61, X62, X63 of row Y76
B     X60/Y88       X60, X61, X62, X63 of row Y88
====  ============  ===========================================

The tiles were chosen by hand from one placement. With them the arrival
spread was 0.32 and 0.27 ns on the committed seed of release run 21 and 0.28
to 0.37 ns on seeds 2, 3, 5 and 6. The script stops with an error when a group
does not have exactly four flops. The tiles may move with the placement, and
this section must then follow the script.

5.3 Link divider phase detector
-------------------------------

The link divider's phase detector samples the ``clk_link`` toggle on both
edges of ``clk_dp`` (Link Clocking and Datapath Crossing, section 3.1). The
toggle must reach both samplers early enough to leave the detector inside
its phase window, which the routed crossing check derives (0.60 ns of margin
on run 28). On release run 27 the falling-edge sampler lay 85 rows from its
held copy, inside the read capture region, and the margin was -2.39 ns. The
script fixes ``sample_rise`` to FF0 of slice A of tile X110/Y76 and
``sample_fall`` to the same flop of X111/Y76, beside the link logic. The
toggle flop and the held copies, their only neighbours, follow them. The
script stops with an error when either sampler is not exactly one flop.

5.4 HyperRAM read capture
-------------------------

The DQ inputs are taken on both edges of the delayed RWDS by ``first_byte``
and the strobe memory, and the write pointer of that memory runs on the same
strobe (Interface of the Receive Front End, section 4.3). The strobe reaches
these cells through its DELAYF, a detour LUT and a global buffer, while each
DQ bit comes from the DELAYF in its I/O cell through fabric route, so the
cells must sit near the pins. ``flow/io_placement.py``, called
at the end of ``flow/floorplan.py``, finds the sites of the nine DQ and RWDS
buffers in the LPF, checks that they are all on the top edge, and keeps the
capture cells in a region of rows Y2 to Y8 from four columns left of the
leftmost pin to four right of the rightmost. For the pins of the current LPF
the region spans X67 to X89 (``io_placement`` line of run 38). Row Y1 holds
no logic. No DSP plan block lies in its columns in row Y10, the DSP row next to
it (section 3.1).

The region holds the cells given in the following table, 56 in all.

==============================  =====  ==========================================
Cells                           Count  Kind
==============================  =====  ==========================================
``first_byte``                  8      TRELLIS_FF, rising strobe edge
``strobe_memory``               28     four DPR16X4, each four TRELLIS_COMB of
                                       RAM, two of write decode and a TRELLIS_RAMW
``strobe_wr_binary``, ``gray``  9      TRELLIS_FF (bit 4 of the binary pointer is
                                       folded into the Gray pointer by Yosys)
pointer increment and Gray      11     TRELLIS_COMB, six of three CCU2C and five
                                       LUT4
==============================  =====  ==========================================

A region binds only its own members, so other logic can fill its slices
before HeAP's legaliser reaches a capture flop, which then has no legal
site. That stopped seed 2 of run 37 and seeds 1 and 4 of release run 42.
The 17 flops are therefore fixed before placement, each to FF0 of a slice of
its own: each ``first_byte`` flop in row Y2 in the column of the DQ pad that
drives it, and the pointer flops in row Y3 around the middle of the pins.
The LUT RAM and the pointer logic stay in the region.

The detour LUT (``rwds_detour``) between the RWDS DELAYF and the strobe's
DCCA is fixed to LUT K0 of slice A two columns left of the RWDS pin in row
Y2, X69/Y2 for the current LPF. Its two routes and its cell delay, 1.986 ns
on seed 2 of the read-delay run against 1.003 ns for the direct route,
centre the passing settings of the read calibration in the reach of the
delays (Interface of the Receive Front End, section 4.3), so they are not
left to the placer.

The script stops with an error when the first bytes, the RAMW cells or the
pointer flops are not exactly 8, 4 and 9, when a pin is not on the top edge,
when a ``first_byte`` flop has no single DQ input, or when there is not
exactly one detour LUT. ``make test-placement`` shows these errors on
stand-ins.

A region of rows Y2 to Y4 and two columns either side was tried first. The
static placer's legaliser tries random sites within a growing radius of a
cell's solver position until a carry chain or LUT RAM fits without
overlapping another chain, and it sets no limit on those tries. Three of
four seeds were still in ``Strict legalising`` after about eight minutes with
that region and were stopped (run 24).

5.5 Wide reset drivers
----------------------

HeAP weights a connection by one over the fanout of its net, so the driver
of a reset with a thousand loads can be left anywhere inside their bounding
box. On seeds 2 to 4 of release run 32 the single driver of ``rst_reg``
(1,186 LSR loads) sat 62 to 74 tiles from the median of its loads, and
router1 routed that net's arcs 21,190 times on seed 3, where they crossed
the datapath columns (Full-device place and route of rfe_top, run 35).
Release run 36 therefore moved the driver of every reset net with 500 or
more LSR loads beside them before routing.

The register reset now reaches its loads through a tree of kept leaf
registers, one for each unit, as the datapath reset does (Clock and Reset
Plan, section 3.1). In synthesis the widest leaf of the register reset then
drives 367 LSR loads (the register file). The widest net of the 32-tap and
40-tap netlists is the memory reset, with 439 LSR loads on the current tree,
and the widest datapath leaf has 369 (the front end of a chain). The driver
move therefore finds no net to act on, and it was removed from the flow.
Without it router1 took 431, 422, 376 and 380 s on seeds 1 to 4 of the
32-tap tree, routed side by side, against 835, 743, 711 and 790 s with the
move on release run 36 (Register Reset Tree run record). The memory reset
now has a tree of six kept leaves (Clock and Reset Plan), which run 48 kept
for its ``clk_mem`` and router1 gain over run 47. On seed 1 of run 48
``make placement-figures`` puts the memory leaves 7 to 62 tiles from the
median of their loads and the register leaves 2 to 73.

5.6 AGC
-------

Each AGC closes a loop of one ``clk_dp`` cycle through its multiplier: the
product register, the window shift, the window register, the saturation of y
and the operand select. The AGC's other cells pull it towards the output
logic, and on release run 32 the loop carried 6 to 7 ns of route. A box for
each AGC beside its multiplier stopped HeAP's legaliser on every seed (run
33), so the AGC is placed freely, and the loop was shortened in the RTL
instead (y reaches both operands through one LUT).

5.7 Quarter-phase stages
------------------------

Each elastic buffer's quarter-phase samplers (section 5.2) feed a second
synchronizer stage, a stage that retimes the falling-edge copy to the rising
edge of ``clk_dp90`` in half a cycle (4.07 ns), and the near flag. With
HeAP's legalisation limit lifted, a retiming flop was placed 82 tiles from
its source on seed 2 of run 57 (3.87 ns of route, ``clk_dp90`` missed). The
script fixes them beside the samplers, in the band's sampler row: the second
stages of the rising and falling copies (``quarter_rise_gray``,
``quarter_fall_gray``) take FF1 of the slices of tiles X(x0 + 2) and
X(x0 + 3), the retiming flops (``quarter_fall_retimed``) FF0 of slices A to
D of X(x0 + 4), and the near flag (``quarter_near_rise``), with the LUT on
its input, slice A of X(x0 + 5). On run 59 every quarter-phase path had
4.4 ns of slack or more. The script stops with an error when a stage does
not have exactly four flops or the near flag is not exactly one.

5.8 ADC reset synchronizers
---------------------------

Each band's reset synchronizer (``adc_a.adc_reset``, ``adc_b.adc_reset``)
is three asynchronous-set flops on the band's ADC clock, a control set of
their own, and its output resets about 170 capture and elastic buffer flops.
HeAP's legaliser put band A's synchronizer at X94 to X118 on five of eight
seeds of runs 57 and 59, 40 or more columns from the band's capture logic,
and seed 2 of run 59 missed ``clk_adc_a`` on 4.5 ns of route from it. The
script fixes the three flops, sorted by name, to FF0 and FF1 of slice A and
FF0 of slice B of one tile among the loads: X48/Y64 for band A and X54/Y86
for band B (the medians of the loads on seeds 1 and 3 of run 59 lay at X46
to X48, Y60 to Y72 and X50 to X56, Y90). Rows Y10, Y34 and Y58 (DSP) and
Y22, Y46, Y70 and Y82 (block RAM) hold no slices, and nextpnr refuses a
slice bel there. The LUT that combines the set inputs stays free. The script
stops with an error when a band's synchronizer does not have exactly three
flops.

5.9 Link slot copy
------------------

The link takes the slot bus from a register copy of its own,
``link_slot_copy`` (424 flops), so that the bus crosses the die from the
datapath output in a cycle with no logic. Left free, a slot index flop of
the copy sat at X85/Y47, beside the datapath output, on seed 1 of run 59,
29 rows from the index lag check of the link write side that it feeds
through a 29-bit subtraction and compare, and ``clk_dp`` missed (6.19 ns of
route in a path of 8.17 ns). The copy's flops have the common ``clk_dp``
control set, with no reset or enable, so the script keeps all of them in a
region box from X74/Y64 to X94/Y92 around the link's write side, framer and
slot FIFO. Boxes around cells with small control sets stopped HeAP's
legaliser before (sections 5.1 and 5.6); this one holds only flops of the
commonest set.

5.10 Outlying flops
-------------------

HeAP's legaliser can leave a flop of a small control set far from all of
its logic. On release run 62 the 13 flops of ``bank_state_before`` in band
B's estimator feed sat at X5, 72 columns from their loads, with 4.10 ns of
route to their enable, and the framer's local reset flop ``rst_local`` sat
59 columns from the framer. Boxes around such flops stop the legaliser
(sections 5.1 and 5.6), and each seed leaves different flops out, so they
are moved after placement instead.

``flow/outlier_flops.py`` scores every flop of a control set of at most 32
flops by the sum of the half-perimeters of its M input and output nets, and
of its enable and reset nets when they have at most 64 pins. A flop that the
median of those pins would shorten by more than 12 tiles is moved to the
free legal site within 12 tiles of that point that saves the most. Each flop
is scored again when its turn comes, because an earlier move changes the
nets that it shares. Flops fixed by ``flow/floorplan.py``, flops of a region
and flops fed through DI from the LUT of their own slice are never moved.
The move has no timing model, so a flop inside the box of its M net can
leave that box when its other nets gain more. ``PNR_OUTLIER_FLOPS=0`` leaves
the move out.

On release run 67 the move took 88, 92, 72 and 64 flops on seeds 1 to 4 of
the 209, 191, 209 and 197 that it found outlying, and the others had no
legal site in reach that saved enough. The largest gain was a reset
synchronizer flop of band B's entry FIFO, moved from X6/Y77 to X119/Y86 on
seed 1 (334 tiles of half-perimeter). Router1 took 1,772 to 2,190 s against
2,317 to 3,127 s on run 62, and ``clk_dp`` rose on every seed (Full-device
place and route of rfe_top, release run 67).

6 Five FIR lanes
================

The 40-tap channel filter has five lanes, one multiplier and one delay-line
block RAM each, and a coefficient ROM in one more block RAM (Carrier Front
End and AGC). Against the four lanes of release 1.0 each chain has one
multiplier and two block RAMs more, 8 MULT18X18D and 16 DP16KD in all.

Each chain has twelve multipliers, which exactly fill its three blocks. The
fifth multiplier belongs to ``front.decimator`` and sorts among the FIR's, so
the canceller and AGC multipliers sit one bel further along than with four
lanes. The estimator blocks are unchanged, and 13 blocks stay free. The
device has 104 of 156 multipliers in use, and the chains have no spare bel
in their own blocks.

The block RAMs stay unplaced. Each chain needs eight, and the demand in the
columns of each group of chains against the sites there is given in the
following table.

==============  ==============  ======================  =====================
Columns         Chains          Block RAMs needed       Sites in the columns
==============  ==============  ======================  =====================
X4 to X28       0, 4, 6         24                      48 (12 in each row)
X31 to X55      1, 5, 7         24                      48
X69 to X93      2, 3            16                      48
==============  ==============  ======================  =====================

The device uses 78 of 208 block RAMs. Every chain has a block RAM row 12
rows below its DSP row (Y22, Y46 or Y70), with 12 sites in its own columns
against the eight that it needs, and no two chains of a column group have the
same row below them. The link FIFO, the capture engine and the estimators
hold 14 further block RAMs, and on seed 1 of run 21, with chain 2 still in
row Y10, only two of them (link FIFO X93/Y46 and estimator 0 X91/Y22) sat in
the row below a chain's blocks. The fifth lane therefore needs no new region
or fixed site.

The results of the 40-tap builds on four seeds are given in the following
table, in MHz with ``clk_dp`` setup slack in ns. Runs 37 and 38 placed the
trial build of release 1.0, whose coefficients were selected from logic, and
run 39 the product with the coefficient ROM.

======  ==========================  ==========================  ==========================
Seed    Run 37, trial, chain 2 Y10  Run 38, trial, chain 2 Y58  Run 39, product, chain 2 Y58
======  ==========================  ==========================  ==========================
1       129.05 (0.389)              135.52 (0.759)              124.72 (0.120)
2       stopped in placement        131.98 (0.561)              122.20 (-0.045)
3       123.98 (0.072)              126.55 (0.236)              133.37 (0.640)
4       124.60 (0.112)              122.79 (-0.006)             120.50 (-0.161)
======  ==========================  ==========================  ==========================

On run 37 HeAP found no legal site for a flop of the read capture region on
seed 2 (section 5.4). With chain 2 in row Y58 every seed of runs 38 and 39
was placed and routed. A hand run of the product with chain 2 back in row
Y10 also placed every seed, with ``clk_dp`` met on seeds 1, 2 and 4, so the
move is not shown to be needed for the product (run 39). Every other clock met with hold on every routed seed.
The committed seed and one other meet ``clk_dp`` on run 39, so the timing
check passes, but seeds 2 and 4 miss by 45 and 161 ps. The worst ``clk_dp``
paths are those of the release build (the datapath's bank-ready logic and
the AGC loop), not the filter. The region still holds 1,686 to 1,741 cells
of other logic on every seed of runs 38 and 39, so a placement that fills it
can still stop HeAP.

With the shortened AGC loop and bank window the product met every clock on
all four seeds of run 40 (``clk_dp`` 133.83 to 137.68 MHz). Seeds 1 and 4
of release run 42 then stopped in legalisation on a read capture flop, and
the capture flops were fixed before placement (section 5.4). On release run
43 the committed seed and seeds 3 and 4 keep 0.91 to 1.03 ns on
``clk_dp``, while seed 2 misses ``clk_dp`` and seed 4 misses ``clk_link``,
each through a flop with a constant D input placed far from its logic.

7 Placement picture
===================

``runs/placement-seed1.png`` shows the placement of seed 1 of release run 67.
Every placed cell is a dot at its tile, drawn at 6 pixels a tile with Y0 at the
top, and a tile takes the colour of the last cell drawn in it. The legend
below the picture names the colours, which are given in the following table
with the cell names that they cover.

===========  ===============  ==============================================
Colour       Legend           Cells whose names begin with
===========  ===============  ==============================================
red          ADC A            ``adc_a``
orange       ADC B            ``adc_b``
purple       ESTIMATORS       ``datapath.band_estimator``
blue         DATAPATH         ``datapath``, other than the estimators
green        LINK             ``link``
yellow       CAPTURE          ``capture``
grey         REGISTER BUS     ``regs`` and ``spi``
dark grey    TOP LEVEL        every other cell (clocks, resets and the
                              remaining I/O cells)
===========  ===============  ==============================================

The picture is made from a routed netlist written by ``--write``. After a
release run it is rebuilt with

::

    python3 flow/placement_png.py build/pnr/seed1/routed.json runs/placement-seed1.png

which reads the ``NEXTPNR_BEL`` attribute of every cell and needs no other
tool.
