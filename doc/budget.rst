..
   ===========================================================================
   budget.rst : resource budget of the decimation chains
   ===========================================================================

##########################
Decimation Chain Budget
##########################

1 Design
========

The decimation chain of a carrier is ``rfe_decimator``, the CIC and the
channel FIR, and in ``rfe_top`` it is the instance
``datapath.chain[c].front.decimator`` of chain c (0 to 7). The NCO and mixer,
the canceller and the AGC of the chain are not part of it. The longer channel
filter may add at most a tenth to the LUTs and flip-flops of this unit as it
is built in the 32-tap release. Its multipliers and block RAMs are bounded by
the specification's decimation row, 40 multipliers and 64 block RAMs for
eight chains, which is 5 multipliers and 8 block RAMs a chain.

2 Product lanes
===============

The channel FIR is symmetric, so each output sample needs one product per
coefficient pair for I and one for Q. A chain delivers one output sample in
every 8 ``clk_dp`` cycles, and a lane (one MULT18X18D and its DP16KD copy of
the delay line) forms one product a cycle. Four lanes therefore give exactly
the 32 products of a 32-tap filter, and any symmetric filter over 32 taps
needs a fifth lane, because 33 taps already give 17 products for each of I
and Q. The lane count is derived for both lengths in the following table.

==========================================  =======  =======
Figure                                      32 taps  40 taps
==========================================  =======  =======
Products for I and Q (pairs and centre)     16 + 16  20 + 20
Products of one lane in 8 cycles            8        8
Lanes, each one MULT18X18D and one DP16KD   4        5
==========================================  =======  =======

The unit's own multipliers and delay-line block RAMs thus grow by a quarter,
from 4 to 5 of each, which is within the row's 5 multipliers and 8 block
RAMs a chain. A coefficient ROM in block RAM adds one block RAM more.

3 Count
=======

The unit is counted in the synthesized netlist of the whole design
(``flow/synth.sh``, Yosys ``synth_ecp5 -nowidelut``), on both sides with the
same flow. A cell belongs to chain c when its hierarchical name begins with
``datapath.chain[c].front.decimator.``, and the cells of kept submodules
(``rfe_hold``) are included. The resources are counted as given in the
following table, which is how the datasheet's resource table and
``flow/utilisation.py`` count LUT4.

==========  ==================================================
Column      Cells
==========  ==================================================
LUT4        LUT4, plus 2 per CCU2C and 6 per TRELLIS_DPR16X4
FF          TRELLIS_FF
DP16KD      DP16KD and PDPW16KD
MULT        MULT18X18D
==========  ==================================================

Note that ``synth_ecp5`` flattens the design and names every mapped cell
after a net that it drives or reads, so a LUT at the boundary of the unit can
be counted on either side of it. Two checks bound this. The cell counts of
the walk must equal the design totals of Yosys ``stat``, and every register
whose source line lies in ``rfe_cic.v``, ``rfe_channel_fir.v`` or
``rfe_decimator.v`` must be named inside a decimator, while every register
named inside one must come from those files, ``rfe_hold.v``,
``rfe_mult18.v`` or the technology map. LUTs carry no source line of their
own, so they have no such check. The 40-tap decimator synthesized alone
(``make ooc``) has 404 LUT4 and 592 CCU2C, which is 1,588 LUT4, and 2,237
flip-flops, against 1,532 to 1,535 LUT4 and the same 2,237 flip-flops
counted in the whole design.

The 32-tap figures are read from ``flow/decimator_budget_32tap.csv``. It was
written by ``flow/unit_budget.py reference`` from the netlist of ``make
synth`` on commit 0aef7a0, the RTL of release 1.0, and its header says so.
The script refuses a netlist whose decimators do not have exactly 4
multipliers, so the reference cannot be taken from a 40-tap tree.

4 Results
=========

``make budget`` synthesizes the design, counts it and compares it with the
reference. The target fails when the LUT4 or flip-flop count of any chain
grows by more than a tenth of its 32-tap figure, or when a chain has more
than 5 multipliers or 8 block RAMs. A tenth allows 143 LUT4 and 204
flip-flops a chain.

The results of ``make budget`` on the channel FIR with five lanes and a
coefficient ROM in block RAM (RTL of commit 8967446, 49,396 LUT4 and 60,387
flip-flops in the whole design) are given in the following table. The check
passes.

=====  ===========  =====  ======  =========  =====  ======  =============  =====  ===========  =====
Chain  LUT4 before  after  growth  FF before  after  growth  DP16KD before  after  MULT before  after
=====  ===========  =====  ======  =========  =====  ======  =============  =====  ===========  =====
0      1,431        1,533  +7.1 %  2,045      2,237  +9.4 %  4              6      4            5
1      1,431        1,532  +7.1 %  2,045      2,237  +9.4 %  4              6      4            5
2      1,434        1,533  +6.9 %  2,045      2,237  +9.4 %  4              6      4            5
3      1,431        1,534  +7.2 %  2,045      2,237  +9.4 %  4              6      4            5
4      1,431        1,532  +7.1 %  2,045      2,237  +9.4 %  4              6      4            5
5      1,436        1,535  +6.9 %  2,045      2,237  +9.4 %  4              6      4            5
6      1,430        1,533  +7.2 %  2,045      2,237  +9.4 %  4              6      4            5
7      1,430        1,533  +7.2 %  2,045      2,237  +9.4 %  4              6      4            5
=====  ===========  =====  ======  =========  =====  ======  =============  =====  ===========  =====

On the netlist of release 2.1 (release run 51, 52,797 LUT4 and 62,111
flip-flops in the whole design) the check passes with +7.0 to +7.6 % LUT4
and +9.4 % flip-flops a chain (1,533 to 1,540 LUT4 and 2,237 flip-flops),
6 DP16KD and 5 MULT18X18D.

Each chain grows by 99 to 103 LUT4, against 143 allowed, and by 192
flip-flops, against 204 allowed, so the flip-flops have 12 to spare a chain.
The fifth lane takes the multipliers from 4 to 5 and the block RAMs from 4 to
6, five delay-line copies and the coefficient ROM, within the 5 and 8 of the
row.

On the RTL of commit c03785c, which changes only the HyperRAM side, the
check passes with 1,532 to 1,537 LUT4 and the same flip-flops, block RAMs and
multipliers a chain. Chains 0, 1, 3 and 6 moved by 1 to 4 LUT4 with no change to
their RTL, which is the size of the boundary uncertainty of section 3.

Two earlier 40-tap builds, which selected the coefficients from logic, fail
the check. The trial build of release 1.0 (``make fifth-lane``, since
removed), with coefficients designed for the stopband from 10.68 MHz only,
added 143 to 150 LUT4 (+10.0 to +10.5 %) and 185 flip-flops a chain and
missed the LUT4 limit on seven of eight chains. The RTL of commit 7559762,
with the coefficients designed for the adjacent-carrier rejection but before
the ROM, added 146 to 152 LUT4 (+10.2 to +10.6 %) and 188 flip-flops and
missed on all eight. Both used 5 DP16KD and 5 MULT18X18D a chain.

5 Estimator calibration
=======================

The split tap set of release 3.0 adds to each band the active and pending
calibrated sets (two times 320 flip-flops), the two saturating sums of each
split word, the pair clear operations, the snapshot buffer (16 words of 64
bits in LUT RAM) and the level multiplier of the feed, and to the register
file the two shadows and the two committed sets (four times 320
flip-flops), the command and status fields and the read of the shadows and
the snapshot buffers. It adds no block RAM.

The units were synthesized alone with the options of the flow (Yosys 0.69,
``synth_ecp5 -nowidelut``) on the RTL of release 2.1 (commit 73f1466) and on
the split tap set (commit c859bc5), and counted as in section 3. The figures
are given in the following table.

==========================  ===========  =====  =========  =====  ======  ===========  =====
Unit                        LUT4 before  after  FF before  after  DP16KD  MULT before  after
==========================  ===========  =====  =========  =====  ======  ===========  =====
``rfe_estimator``, a band   3,609        4,364  2,498      3,249  2       4            4
``rfe_est_feed``, a band    674          796    1,099      1,175  0       0            1
``rfe_regs``                1,268        2,011  466        1,771  0       0            0
==========================  ===========  =====  =========  =====  ======  ===========  =====

Both bands and the register file therefore add 2,497 LUT4, 2,959 flip-flops
and two MULT18X18D. ``make synth`` of the whole design on the same commit
reports 55,301 LUT4, 65,282 flip-flops, 78 DP16KD and 106 MULT18X18D, against
52,797, 62,111, 78 and 104 for release 2.1, which is 2,504 LUT4 and 3,171
flip-flops more. The rest of the flip-flops are the wider configuration
bundle (7 bits on each side of its crossing and in its stages) and the
calibration toggles. The plan expected a few hundred LUTs a band, and the
change costs about 880 LUT4 a band and 743 in the register file. The
estimators and their feeds now take 11,649 LUT4 in ``rfe_top`` by the names
of their cells, against 4,800 in the estimator row of the specification's
budget, which release 2.1 already exceeded with 8,966.

``make budget`` on that netlist passes, with 1,532 to 1,539 LUT4 and 2,237
flip-flops a decimation chain, 6 DP16KD and 5 MULT18X18D.

With these flip-flops (78 % of the device) HeAP's legaliser found no site for
some flip-flops of the ADC bands, so the two delay lines of each NCO mixer,
the band samples (12 cycles) and the tag (16 cycles), were moved from
flip-flops to LUT RAM. That frees 380 flip-flops a chain for 8
TRELLIS_DPR16X4. ``make synth`` of commit 8fbb745 reports 55,725 LUT4,
62,246 flip-flops (74 %), 78 DP16KD and 106 MULT18X18D. The mixer lies
outside the decimator, so ``make budget`` on that netlist gives 1,533 to
1,537 LUT4 and 2,237 flip-flops a chain, 6 DP16KD and 5 MULT18X18D, and
passes.

6 Checks
========

The budget targets are given in the following table.

==========================  ==============================================================
Target                      Action
==========================  ==============================================================
``make budget``             count the synthesized design and compare it with the reference
``make test-budget``        run the check on counts exactly at every limit, one over each
                            limit, an unparsed reference line, stand-in netlists without
                            their statistics, with other statistics or with a filter
                            register outside a decimator, a missing netlist and a
                            reference taken from a netlist without four lanes
==========================  ==============================================================

``make test-budget`` passes only when every good case passes and every bad
case fails with its own message.
