..
   ===========================================================================
   level_range.rst : estimator input level correction and level range
   ===========================================================================

##########################################
Estimator Input Level Range
##########################################

1 Design
========

The AGC of carrier k holds its output power near the target T by its gain
code ``g = 16e + m``, whose gain is ``2^((g - 48)/16)``. Release 2.1 scales
the estimator input by the pair's exponent alone, so the power of v follows
the mantissa of the code and varies by 5.6 dB within every 6 dB step of the
input level. The time constants of the tap modes vary inversely with that
power. With EST_STEP.LEVEL set, the feed also multiplies the residual by a
fractional factor taken from the mantissa of the pair's smaller code:

``v_k[n] = sat16((r_k[n] * K[m_p] << e_p) >>> 18)``, with
``K[m] = round(2^15 x 2^((m - M_REF)/16))``,

where ``(e_p, m_p)`` are the exponent and mantissa of the smaller of the two
8-bit gain codes of pair p at sample n. The design is built with
``M_REF = 8``, and its factors are given in Datapath, Image Canceller and
Estimator, section 4.1. With LEVEL clear K is ``2^15`` for every m, which
gives the v of release 2.1 bit for bit. With LEVEL set and ``m_p = M_REF``
both settings give the same v.

The smaller code belongs to the stronger carrier of the pair, whose residual
power is about ``T / gain^2``. Its v power is therefore

``P_v = T x 2^(-M_REF/8)``,

which is 2^22 (66.2 dB of one LSB squared) with the reset target of 2^23
and M_REF 8, and no longer depends on the input level. The field is given
in the following table.

=================  ====  =====  ==============================================
Field              Bits  Reset  Meaning
=================  ====  =====  ==============================================
EST_STEP.LEVEL     15    1      v scaled by K of the pair's smaller gain code
=================  ====  =====  ==============================================

With LEVEL at its reset value EST_STEP reads 0x8000_CFC5.

2 Level range
=============

The level of a pair is the power of its stronger carrier at the ADC, in dBFS
of the 12-bit converter. With AGC_TARGET and EST_STEP at their reset values
and LEVEL set, the convergence times of Datapath, Image Canceller and
Estimator, section 5.1, and 60 dB of image
suppression on every carrier hold for pair levels from -48 to -12 dBFS, a
range of 36 dB, at the pair ratios of the suppression stimulus (0 dB, plus
and minus 20 dB, +40 dB and an empty partner). The range was found in the
float model at M_REF 12, which the design does not use. It holds under the
following conditions:

- both carriers of the pair are enabled, so that a dark carrier's code rises
  above that of the lit one and never becomes the pair's smaller code;
- the band's total power at the ADC stays at or below -9 dBFS;
- the ADC adds no noise beyond its own quantization.

The figures of the range are given in the following table, derived and as
run in the float model over 16 noise seeds.

===========================  ===================  ===================================
Figure                       Derived              As run
===========================  ===================  ===================================
Range of pair levels         -48 to -12 dBFS      -48 to -12 dBFS, every point passed
v power, LEVEL set           64.7 dB              64.6 dB (0 dB pair), 64.8 dB (others)
v spread within a step       0 dB                 below 0.01 dB
Points run within a step     worst of LEVEL       -32.72 and -33.82 (0 dB pair),
                             clear                -32.40 and -33.70 dBFS (others)
0 dB pair, held from         2.45 s               1.40 s
+-20 dB pair, held from      0.35 s               0.29 s
+40 dB pair, held from       0.05 s               0.01 s
Empty partner, held from     0.05 s               0.01 s
Lowest after those times     60 dB                62.4, 65.5, 63.9 and 66.4 dB in the
                                                  order of the rows above
Power mean after them        63 dB aim (0 dB)     69.0 to 69.1 dB (0 dB pair)
===========================  ===================  ===================================

The held-from time is the time after which every tap record of all 16 seeds
stays at or above 60 dB. The lowest and the power mean are taken over every
record from the specified time of the pair ratio to the end of the run.

3 Derivation
============

3.1 Power at the estimator
--------------------------

The AGC measures 64-sample frames of a noise-like carrier, so its frame
power scatters by about 1.2 dB rms and its code wanders by about one code
rms around the target, within five codes on 98 % of the frames. The pair's code is the smaller
of two such codes. The v power of the stronger carrier, averaged over the
AGC's codes in the float model, is given in the following table relative
to 2^22 (66.2 dB).

================================  ==================  ==================
Setting                           0 dB pair           Other ratios
================================  ==================  ==================
LEVEL clear, lowest in a step     -2.27 dB (-32.72)   -1.92 dB (-32.40)
LEVEL clear, highest in a step    +2.43 dB (-33.82)   +2.53 dB (-33.70)
LEVEL set, M_REF 12               -1.66 dB            -1.48 dB
================================  ==================  ==================

The levels in parentheses, in dBFS, are the worst points of the step around
-33 dBFS, and the pattern repeats every 6.02 dB. With LEVEL clear the
lowest power falls where the pair's mean code is about 16e + 13.5 and the
highest where it is about 16e + 1, because the wandering code crosses into
the next exponent on either side. The smaller of two codes puts the 0 dB
pair 0.18 dB below the others. With LEVEL set the v power over -48 to
-12 dBFS spreads by less than 0.01 dB, so no point within a step is worse
than another and the runs of section 4 take LEVEL set at the worst points
of LEVEL clear.

3.2 Choice of M_REF
-------------------

Each unit of M_REF lowers the v power by 0.38 dB. More power shortens
the time constants but raises the tap noise at every gear. At -30 dBFS the
0 dB pair keeps 60 dB from 2.45 s for M_REF 4 to 16 (v from +1.35 to
-3.17 dB) and misses it at M_REF 0 (+2.85 dB, lowest 58.9 dB on 4 of 16
seeds). Its lowest record rises from 60.4 dB at M_REF 4 to 62.4 dB at
M_REF 12 and stays there at 16, while the power means of the 0 dB and
20 dB pairs begin to fall at 16. The +-20 dB, +40 dB and empty pairs meet
their times at every M_REF from 0 to 16. At the bottom of the range the
+40 dB pair gains 1.3 to 1.8 dB for each 1.5 dB of v power given up.
M_REF 12 lies in the middle of the span from 8 to 16, which passed on every
pair ratio at -30 dBFS and on the +40 dB and empty pairs at -44 to
-48 dBFS, so 1.5 dB of v power is left on either side. The time
constant of the main modes at TRACK 15, which sets how fast a mismatch
that changes after convergence is followed, grows by the same 1.8 dB to
about 1.6 s.

3.3 Ends of the range
---------------------

The ADC's quantization noise reaches d at 3.85 LSB^2, 81 % of it within the
occupied band, and d's rounding adds 0.17 LSB^2, so a carrier at L dBFS
has an in-band signal-to-noise ratio of 85.5 + L dB. At the bottom of the
range the noise, not the partner, sets the tap noise of the +40 dB and
empty pairs during the acquisition, and their lowest record falls by about
0.6 dB for each dB of level below -44 dBFS (+40 dB pair with M_REF 12:
66.3, 65.2 and 63.9 dB at -44, -46 and -48 dBFS). The noise outside the
occupied band counts as well, because white noise of the same in-band
density took the +40 dB pair at -48 dBFS and M_REF 8 to 56.9 dB against
62.6 dB. An ADC whose noise lies N dB
above its quantization moves the bottom of the range up by about N dB.

At the top the AGC code is 23 (20 to 27 as it wanders), and it reaches
code 0 at about -3.3 dBFS, beyond which v rises with the level. A 0 dB pair
at -12 dBFS alone in its band gives a band power of -9 dBFS, at which each
ADC component clips on 7 x 10^-5 of its samples (4 sigma). The float model
does not clip, so the top of the range rests on this figure and was not
run with clipping.

4 Results as run
================

The float pair of the model results runs the quarter share, the tied set,
the bank timing, the gears and BOOST 2 at the chain's shifts, with v at the
chain's scale, the AGC's codes taken frame by frame from the power of d,
and the ADC's quantization noise at d with the front end's spectrum. The
0 dB pair ran 5 s, the +-20 dB pair 3 s and the others 1 s on noise seeds 1
to 16. The held-from time, the lowest record and the power mean after the
specified time are given in the following table for LEVEL set (M_REF 12)
and LEVEL clear at the same points, with the v power relative to 2^22.

=========  ===========  =========  =======================  =======================
Ratio      Level, dBFS  v (clear)  LEVEL set                LEVEL clear
=========  ===========  =========  =======================  =======================
0 dB       -12          +0.30 dB   1.40 s, 62.5, 69.1 dB    2.30 s, 61.2, 68.0 dB
0 dB       -32.72       -2.27 dB   1.40 s, 62.5, 69.1 dB    1.42 s, 62.3, 68.8 dB
0 dB       -33.82       +2.43 dB   1.40 s, 62.5, 69.1 dB    2.76 s, 59.3, 66.3 dB
0 dB       -48          +0.42 dB   1.40 s, 62.6, 69.1 dB    2.30 s, 61.2, 67.9 dB
+-20 dB    -12          +0.29 dB   0.29 s, 65.5, 76.0 dB    0.30 s, 64.8, 76.7 dB
+-20 dB    -32.40       -1.92 dB   0.29 s, 65.7, 76.0 dB    0.29 s, 65.5, 75.5 dB
+-20 dB    -33.70       +2.52 dB   0.29 s, 65.7, 76.0 dB    0.32 s, 62.4, 75.9 dB
+-20 dB    -48          +0.42 dB   0.29 s, 65.8, 75.9 dB    0.30 s, 64.9, 76.5 dB
+40 dB     -12          +0.29 dB   0.01 s, 70.7, 83.1 dB    0.00 s, 68.6, 81.5 dB
+40 dB     -32.40       -1.92 dB   0.01 s, 70.5, 82.7 dB    0.01 s, 70.4, 82.8 dB
+40 dB     -33.70       +2.52 dB   0.01 s, 70.3, 82.6 dB    0.00 s, 65.6, 78.8 dB
+40 dB     -48          +0.42 dB   0.01 s, 63.9, 77.0 dB    0.01 s, 62.3, 75.3 dB
Empty      -12          +0.29 dB   0.01 s, 102.2, 114.4 dB  0.00 s, 100.4, 112.8 dB
Empty      -32.40       -1.92 dB   0.01 s, 82.0, 94.0 dB    0.01 s, 82.0, 94.1 dB
Empty      -33.70       +2.52 dB   0.01 s, 80.6, 92.7 dB    0.00 s, 76.4, 88.9 dB
Empty      -48          +0.42 dB   0.01 s, 66.4, 78.2 dB    0.01 s, 64.6, 76.6 dB
=========  ===========  =========  =======================  =======================

With LEVEL set every point passes. With LEVEL clear the 0 dB pair at
-33.82 dBFS misses both its time and 60 dB (3 of 16 seeds below, lowest
59.3 dB), which is the fault that the correction removes. The runs, their
commands and the M_REF sweep are kept in Reference Model Results, section
Input level range.

5 Verification
==============

``python3 -m model.level_study check`` runs in the model tests of CI and
takes about 4 s. It computes the v power of the stronger carrier with LEVEL
set at -48 and -12 dBFS and at 25 levels across the step from -34.5 to
-28.5 dBFS, on every pair ratio and two noise seeds, and requires each of
the 108 figures to lie between -3.17 and +0.03 dB relative to 2^22, the
span of the M_REF 16 and M_REF 8 runs that passed. The planted cases with
M_REF 4 and 20 fail on every figure.

The range was run in the float model only. The bit-exact model and the RTL
of LEVEL, the chain's own rounding of r and v, ADC clipping, an ADC noisier
than its quantization, other AGC targets and pairs with a disabled carrier
were not run. The AGC of the model measures the power of d rather than of
the canceller output, which reads at most 0.007 dB high before the image is
removed.
