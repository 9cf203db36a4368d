..
   ===========================================================================
   spec_carrier_front.rst : carrier NCO, decimation chain and AGC
   ===========================================================================

##########################################
Carrier Front End and AGC
##########################################

1 Design
========

``rfe_carrier_front`` mixes one carrier of a band to zero and decimates it by
8 with the integer arithmetic of the Carrier chain arithmetic section of the
receive front end datasheet. It is built from ``rfe_nco_mixer`` (phase
accumulator, quarter-wave table, phase correction and three-product mixer)
and ``rfe_decimator`` (``rfe_cic`` and ``rfe_channel_fir``). ``rfe_agc``
scales the canceller output of one carrier and closes its gain loop once per
frame. The datapath holds eight of each, all identical, so every carrier has
the same latency.

The quarter-wave table sits in one DP16KD, port A reading the sine address
and port B the cosine address. The two phase correction products (13 by 11
bits) are built in fabric by ``rfe_lut_multiply`` from radix-4 digits that
select 0, a, 2a or 3a. The mixer uses three MULT18X18D for k1, k2 and k3,
with its operand and product registers inside the cells (``rfe_mult18``).
The input register of every chain (band sample, NCO word, restart and tag)
is an ``rfe_hold``, so that synthesis keeps one copy per chain. For the same
reason the output index, ``dp_count`` less 57 with its three low bits
dropped, has a subtractor and register of its own in every chain
(``rfe_count_index``). A merged subtractor had fed the index registers of
chains on the far side of the die.

The CIC runs six pipelined 28-bit integrators on every band sample and six
combs on every fourth sample. The integrator clear is a register of its own
chain.

The channel FIR has 40 taps in five lanes. Each lane holds its own copy of
the 64-word delay line in a DP16KD, reads two words per coefficient pair,
forms the symmetric pre-add and multiplies the I sum and then the Q sum by
the same coefficient on one MULT18X18D. Operand and coefficient are
registered a cycle ahead in fabric and again in the cell's input registers,
and the product register is that of the cell. A lane therefore takes four
coefficient pairs, eight taps, in the 8 cycles of an output sample, and any
symmetric filter longer than 32 taps needs a fifth lane. Lane m takes
h[4m] to h[4m+3].

Lanes 1 to 4 load their coefficients from a ROM of eight 36-bit words in one
further DP16KD. A DP16KD reads at most 36 bits a cycle, either on the read
port of its 36-bit mode or on two 18-bit ports, so the ROM delivers two
coefficients a cycle. Every lane loads one coefficient in two cycles, so
four lanes use the ROM's full rate and a fifth would need 2.5 coefficients
a cycle. Lanes 1 and 2 therefore run one cycle ahead of lanes 0, 3 and 4,
and the ROM reads the word of each group in the cycle before the group
loads it. Lane 0 takes the four smallest coefficients (all below 512 in the
committed set) from logic. Each lane forms
its read address as the newest index plus an offset that a table gives for
each of the 8 slots. The sum of lanes 1 and 2 is added to lane 0 one adder
level later, so all five products meet in the same cycle, and the
accumulator alternates between I and Q in two registers.

The AGC uses one MULT18X18D in four of the eight cycles of a sample: the I and
Q gain products and the two power products. The I operand is taken from the
input port on the strobe itself and the Q operand a cycle later, and y reaches
both operands through one LUT of the power product select.

2 Ports
=======

The ports of ``rfe_carrier_front`` are listed in the following table. All
are on ``clk_dp``.

=================  =====  ==========================================================
Port               Width  Meaning
=================  =====  ==========================================================
``rst_dp``         1      synchronous reset of the control and CIC state
``dp_count``       32     t of the band sample presented on this cycle
``band_i``         12     band sample I
``band_q``         12     band sample Q
``nco_freq``       32     frequency word of this carrier (+F or -F)
``nco_restart``    1      the sample presented on this cycle has phase 0
``d_strobe``       1      one cycle per output sample
``d_index``        29     output sample index n
``d_i``, ``d_q``   18     decimator output d[n]
=================  =====  ==========================================================

The phase of a sample is ``phi[t] = phi[t-1] + nco_freq``, with the
``nco_freq`` presented together with sample t. Parameter ``SINE_TABLE`` names
the table file and defaults to ``rtl/dsp/sine_table.hex``, relative to the
checkout. The coefficients come from ``rtl/dsp/fir_coeffs.vh``, and the
ROM contents are built from them at elaboration. ``rfe_channel_fir``
requires ``FIR_TAPS`` = 40.

The ports of ``rfe_agc`` are listed in the following table. Parameter
``FRAME_LOG2`` is 6 in the product and 4 in short-frame builds, and the frame
of sample n is ``n >> FRAME_LOG2``.

=====================  =====  ==========================================================
Port                   Width  Meaning
=====================  =====  ==========================================================
``in_strobe``          1      input sample present, at least 8 cycles apart
``in_index``           29     sample index n
``in_i``, ``in_q``     18     canceller residual r[n]
``in_band_ok``         1      band_ok of sample n
``enable``             1      carrier enabled, sampled with each input
``target``             32     AGC target T, unsigned
``out_strobe``         1      output sample present
``out_index``          29     sample index n
``out_i``, ``out_q``   16     y[n]
``gain_code``          8      gain code g applied to this sample
``gain_exp``           4      e = g div 16 applied to this sample
``settled``            1      the code of this frame is within one step of the previous frame's
=====================  =====  ==========================================================

3 Timing
========

The fixed latencies are given in the following table.

================================================  ==========
Path                                              Cycles
================================================  ==========
band sample t in, mixer output of t               17
band sample 4j+3 in, CIC output c[j]              30
c[2n+1] into the FIR, ``d_strobe`` of n           21
band sample 8n+7 in, ``d_strobe`` of n            51
``in_strobe`` to ``out_strobe`` of the AGC        6
================================================  ==========

``d_strobe`` of output n is therefore on the cycle with
``dp_count == 8n + 58``, and ``d_index`` is derived from ``dp_count``. The
AGC registers the four bounds derived from ``target`` once before the frame
decision, so a new target counts for a frame when it is presented no later
than 6 cycles after the strobe of the frame's last sample.

The gain loop of the AGC closes in exactly 8 cycles, which is the spacing of
the last sample of a frame and the first sample of the next. The cycles of
one sample, counted from its strobe, are given in the following table.

=====  =====================================================================
Cycle  Action
=====  =====================================================================
0      I and mantissa into the multiplier (a decided step takes its candidate)
1      Q and mantissa into the multiplier
2, 3   I and Q products shifted into the 17-bit window with the fit flag
3, 4   y of I and of Q into both operands of the power product
5, 6   the two power products added to the frame power
7      last sample of a frame: four threshold flags compared with the frame
       power and registered as a one-hot step choice, frame power cleared
8      next strobe: the chosen candidate's mantissa into the multiplier
=====  =====================================================================

The thresholds are compared with ``p = P >> FRAME_LOG2`` in the form
``p >= 2T``, ``p > T + (T >> 3)``, ``p <= T >> 1`` and ``p < T - (T >> 3)``.
For a nonzero T the bounds are ordered, so every entry of the one-hot choice
is one LUT after its compares, and a zero T always steps down by two. The
clamped candidates ``g - 2``, ``g - 1``, ``g + 1`` and ``g + 2`` are prepared
in advance, each with its mantissa, its shift as a one-hot select and its fit
mask, so the choice is a plain select and the shift and fit test are AND-OR
trees.

4 Reset and start-up
====================

``rst_dp`` clears the phase, the CIC integrators and combs, the FIR sequencer
and every strobe. The CIC integrators stay cleared for 24 cycles after the
reset ends, until the mixer pipeline ahead of them has filled. The FIR delay
lines and the coefficient ROM are not cleared, so about the first 24 output
samples after a reset are built partly from earlier data, and ``band_ok``
covers them.

After reset the AGC code and the previous code are both 48 (mantissa 32768,
e = 3, unity gain), so ``settled`` is 1. A frame whose first sample was not
seen after the reset is held, as is a frame with ``in_band_ok`` or
``enable`` clear on any sample.

5 Arithmetic
============

The RTL computes exactly the integers of the datasheet. The following
rearrangements are used and do not change any result:

- ``(x + 2^(k-1)) >>> k`` is formed as ``(x >>> k) + x[k-1]``.
- ``rho6 = (rho * 1608 + 128) >>> 8`` is formed as ``(201 * rho + 16) >>> 5``.
- k2 is held as ``a * (cosc + sinc)`` and subtracted, since ``s - c`` is
  ``-(sinc + cosc)``.
- ``y = sat16((r * mant + 2^(17-e)) >>> (18-e))`` is formed as
  ``sat16((w + 1) >>> 1)`` with ``w = (r * mant) >>> (17-e)``, where only 17
  bits of w are kept and a saturation flag is taken from the product bits
  above them. A w that fits has its sign in bit 16, so the one rounding
  overflow (w = 65535) is taken from bit 15 of the rounded value and the sign.

6 Resources
===========

The units closed alone at 163.4 MHz, as recorded in the run record of the
out-of-context timing of the carrier front and AGC, with the 32-tap filter
of release 1.0. The resources of one carrier are compared with the plan in
the following table, LUTs counted as LUT4 plus two per CCU2C. The
decimation chain figures are those of the 40-tap filter in synthesis alone
(below), and the others are from the out-of-context runs.

===================  ========  ========  =====  ====  =====  =====
Unit                 LUT plan  LUT used  RAM    plan  MULT   plan
===================  ========  ========  =====  ====  =====  =====
NCO and mixer        850       844       1      1     3      3
Decimation chain     2,600     1,588     6      8     5      5
AGC                  450       694       0      0     1      1
===================  ========  ========  =====  ====  =====  =====

The AGC is over its LUT plan. Its 8-cycle gain loop leaves one cycle for the
frame decision, so the four 33-bit comparisons run in parallel, and the
variable shift and saturation of the output need a 12-position shifter
ahead of the rounding. The carrier as a whole stays inside the 3,900 LUTs
planned for these three units.

The longer filter may add at most a tenth to the LUTs and flip-flops of the
decimation chain, counted on the unit as built with each filter. The counts
of ``rfe_decimator`` synthesized alone (``synth_ecp5 -nowidelut``, Yosys
0.69) are given in the following table.

=======================  =======  =======  =======
Cells                    32 taps  40 taps  Growth
=======================  =======  =======  =======
LUT4                     353      404      +14.4 %
CCU2C                    566      592      +4.6 %
LUT4 plus two per CCU2C  1,485    1,588    +6.9 %
Flip-flops               2,045    2,237    +9.4 %
DP16KD                   4        6        +2
MULT18X18D               4        5        +1
=======================  =======  =======  =======

LUTs counted as above and flip-flops stay within a tenth, and LUT4 alone
does not. In the whole design (``make synth``) the totals go from 48,516
LUTs counted as above, 58,851 flip-flops, 62 DP16KD and 96 MULT18X18D with
the 32-tap filter to 49,396, 60,387, 78 and 104 with the 40-tap filter, which
is 110 LUTs and 192 flip-flops a chain. The multipliers grow by a quarter and the block RAMs by a half,
which the requirements' decimation row bounds at 5 multipliers and 8 block
RAMs a chain. Most of the growth is the fifth lane's delay line copy,
pre-add, operand and coefficient registers and the extra adder of the tree.
The release RTL with the same 40-tap coefficients, selected from logic in
all five lanes, gives 415 LUT4, 610 CCU2C (1,635, +10.1 %) and 2,233
flip-flops with 5 DP16KD, which is just over the tenth, so the ROM is
needed for the budget.

The AGC with its shortened gain loop was placed alone again with
``make ooc UNIT=rfe_agc MHZ=163.84`` (static placer, default seed), and
nextpnr was run on the same netlist with ``--seed 2``. The release AGC
(commit aacff15) went through the same two runs. The results are given in
the following table, with LUTs counted as above. The 694 LUTs of the AGC in
the resource table were measured on an earlier version of the unit.

======================  =======  ====  ================  ==========
AGC                     LUTs     FF    default seed      seed 2
======================  =======  ====  ================  ==========
Release (aacff15)       1,060    592   186.36 MHz        190.08 MHz
Shortened gain loop     928      621   203.71 MHz        199.84 MHz
======================  =======  ====  ================  ==========

7 Verification
==============

``tests/run_front_units.sh`` runs eight ``rfe_carrier_front`` and eight
``rfe_agc`` against the per-stage output of ``model/rfe_model.py`` on three
cases: ``tests/cases/dp_short.json``, ``tests/cases/front_gap.json`` (a
100-sample gap in band A, so ``band_ok`` falls in mid-frame) and
``tests/cases/front_reset.json``. In the last one ``rst_dp`` is pulsed at
t = 16000 in mid-traffic and every NCO restarts at the frame start t = 16384,
and the outputs from n = 2072 on are compared again. The testbenches check
every d, y, gain code, gain exponent and settled flag, the latency of every
output and that all carriers stay in step. The mutants
``tests/cases/front_chain_mutant.sed``, ``tests/cases/front_agc_mutant.sed``,
``tests/cases/fir_lane_cut.sed`` (lane 0 left out of the adder tree) and
``tests/cases/fir_rom_order.sed`` (the two ROM groups read each other's
words) must fail it. ``tests/run_model_tests.sh``, which CI runs, also
applies ``fir_rom_order.sed`` to the datapath on ``dp_short``, where it fails
4,206 of 4,334 slots.

``tests/check_nco_spurs.py``, which the same script runs, records 2^20 mixer
outputs of a full-scale constant input for eight frequency words, checks them
against the model and requires every spur below -85 dBc. Six words are odd
multiples of 2^12, which put the tone on an FFT bin, and two use every phase
bit and are measured through a Blackman-Harris window. The worst spur is
-114.4 dBc. With the phase correction removed
(``tests/cases/nco_no_correction.sed``) it is -72.2 dBc and the check fails.

``tests/run_agc_vs_model.sh`` runs eight ``rfe_agc`` against the model on
``tests/cases/dp_short.json`` and also counts the first samples of a frame
whose gain code differs from the frame before, where a code applied one
sample late would show. It fails if there are none.

``make prove-agc`` (``tests/prove_agc.sh``, outside CI) checks the AGC
against its earlier versions, which ``tests/cases/agc/make_references.sh``
writes from the history of ``rtl/dsp/rfe_agc.v``, and checks the depth of
its loop. The checks are listed in the following table. Every check has a
planted fault, applied to a copy by a ``sed`` script, that must make it fail,
and a check that stops without a verdict fails the target. The MULT18X18D is
represented by the behavioural registers of ``rfe_mult18``, except in the
bounded check, where a stand-in that registers its two operands side by side
replaces it, because the solvers did not finish with two multipliers whose
operands arrive a cycle apart.

======================================  ==========================================  ===============================
Check                                   Method                                      Planted fault
======================================  ==========================================  ===============================
Each rewrite up to commit aacff15       ``equiv_make``, ``equiv_simple -seq 4``,    ``agc/bound_mutant.sed``
against the version before it           ``equiv_induct -seq 4``
Retimed loop against commit aacff15     SymbiYosys ``abc bmc3`` of both AGCs side   ``agc/retimed_mutant.sed``
                                        by side over ``BOUND`` cycles (24 by
                                        default) from a 3-cycle reset, frames of
                                        2 samples, strobes at least 8 cycles
                                        apart, outputs compared at every strobe
Bank window of the slot assembly        combinational miter, ``sat``                ``ready_window_mutant.sed``
Loop depth of ``rtl/dsp/rfe_agc.v``     ``tests/agc_levels.py`` after               the release AGC (5 levels)
                                        ``synth_ecp5 -nowidelut``, at most 3 LUT
                                        levels into the multiplier operands,
                                        window, fit flag, step choice, code,
                                        code used, power and mantissa
======================================  ==========================================  ===============================

The retimed loop moves registers, so ``equiv_induct`` leaves it unproven, and
its bounded check is not a proof. 24 cycles cover the reset, the capture,
products, scaling and outputs of the first samples and the frame
bookkeeping, but not a frame decision and the sample after it, where the
solvers did not finish a step within minutes. The gain steps at frame
boundaries are covered by the model comparisons above and by the datapath
comparisons.
