..
   ===========================================================================
   spec_model.rst : reference model of the carrier chains
   ===========================================================================

######################################
Reference Model of the Carrier Chains
######################################

1 Design
========

The reference model in ``model/`` computes the integers of the carrier chain
arithmetic of the receive front end datasheet (section 5) for all eight
carriers: NCO and mixer, CIC decimator, channel FIR, image canceller, AGC, LMS
estimator with its round-robin grants and tap banks, and the flags of every
output slot. The tap banks of release 3.0 hold the split tap set, the sum of
the adapted state and a calibrated set that the host commits (section 9).
It is written in Python with numpy and has no other dependency.

The front end (NCO to channel FIR) is vectorised over blocks of 64k band
samples and keeps the CIC and FIR state between blocks, so a case of any
length can be streamed. The back end runs in chunks of 16 output samples.
Within a chunk every carrier uses one tap bank and one gain code, because
banks change at multiples of 32 plus 16 and gain codes at frame boundaries.
The estimator slots are applied one at a time in sample order, with the
saturation of the 32-bit state. A second implementation,
``model/scalar_model.py``, works sample by sample from the same rules and is
used only to cross-check the vectorised model on short cases.

``model/float_model.py`` holds a floating-point version of the chain and of
the estimator at the output rate, with the same bank timing and slot scaling,
and the measurements of image suppression. It also holds the receiver
mismatch of section 8.2, whose ``apply`` filters one periodic block in the
frequency domain, so that its skew is an exact delay over that block. ``model/results.py`` runs the
measurements, and the model results record in ``runs/`` keeps their figures.

2 Running the model
===================

A case is a JSON file in ``tests/cases/`` that sets the stimulus and the
configuration. Its ``tb_changes`` list writes registers at chosen band
samples in the middle of a frame, and the model applies each change from the
next frame start, as the datapath does. ``model_overrides`` changes the
model alone and makes a bad case, whose testbench run must fail.
``model/make_case.py`` writes the datapath input file, runs the model and
writes the expected slots, the per-stage dumps and the plusargs of the
testbenches:

.. code-block:: sh

   python3 -m model.make_case tests/cases/dp_short.json --out build/dsp-model/dp_short --dump

The model can also be run on files directly. Either one datapath input file
or one band file per band is given:

.. code-block:: sh

   python3 -m model.rfe_model --in dp_in.hex --cfg cfg.json --out out/ --dump
   python3 -m model.rfe_model --band-a a.hex --band-b b.hex --cfg cfg.json --out out/

The filter coefficients and the sine table are regenerated with
``python3 model/gen_coeffs.py``, which writes ``model/fir_coeffs.json``,
``rtl/dsp/fir_coeffs.vh`` and ``rtl/dsp/sine_table.hex``. With ``--check``
it designs nothing and checks the committed coefficients against the limits
of the channel FIR (receive front end datasheet, section 5.4) and the
generated Verilog include and sine table against the coefficients. With
``--check --coefficients FILE`` it checks the limits of that file alone. The
check does not redesign, because the least-squares design may round
differently on another numpy build.

3 Configuration
===============

The configuration JSON holds the levels of the registers and the sample
indices from which changes take effect. Its keys are listed in the following
table.

==========================  ==========  ==================================================
Key                         Default     Meaning
==========================  ==========  ==================================================
``frame_samples``           64          FRAME_SAMPLES, a power of two, 16 or more
``nco_freq``                0 (x4)      frequency word F of pairs 0 to 3
``carrier_enable``          0xFF        CARRIER_ENABLE
``est_enable``              0xFF        EST_ENABLE
``agc_target``              2^24        AGC_TARGET
``agc_init``                48          gain code after a datapath reset
``est_acq``                 6           EST_STEP.ACQ
``est_track``               10          EST_STEP.TRACK
``est_gear``                0           EST_STEP.GEAR
``est_acq_updates``         4096        EST_STEP.ACQ_UPDATES, units of 64 slots
``est_boost``               2           EST_STEP.BOOST, 0 for no slow-mode boost
``est_level``               0           EST_STEP.LEVEL, 1 for the level correction
``est_round``               true        false truncates the tap update, for comparison
``gear_length_log2_max``    23          cap of the gear length, a planted fault sets 24
``band_valid``              all         per band, list of [start, end) band sample ranges
``events``                  none        list of changes, see below
==========================  ==========  ==================================================

Every NCO restarts at band sample 0, which is taken as the first sample after
a datapath reset, unless a case moves the restart with ``nco_restart_t`` to
the frame start where the datapath applies its first configuration. A
setting of frame f (CARRIER_ENABLE, AGC_TARGET) governs the samples of frame
f and the gain decision at its end.

Note that ``est_level`` defaults to 0 although EST_STEP.LEVEL resets to 1 in
the register bank, so that every case written before release 3.0 runs with
release 2.1 arithmetic. A case or a top-level comparison that relies on the
register's reset value must set it.

An event is an object with a ``type``. The events are listed in the following
table. Every index is an output sample n or a bank boundary N (a multiple of
32), except ``t`` of ``nco_freq``, which is a band sample.

=========================  ==============================  ===================================================
Type                       Keys                            Effect
=========================  ==============================  ===================================================
``nco_freq``               ``pair``, ``t``, ``value``      both NCOs of the pair restart with the word at band
                                                           sample t, a frame start
``carrier_enable``         ``frame``, ``value``            setting of frame f and later
``agc_target``             ``frame``, ``value``            setting of frame f and later
``est_enable``             ``n``, ``value``                setting from output sample n, also for ``est_acq``,
                                                           ``est_gear``, ``est_track``, ``est_acq_updates``,
                                                           ``est_boost`` and ``est_level``
``est_reset``              ``n``, ``keep`` (optional)      state of every pair cleared before the slot of n,
                                                           round robin restarted at carrier 0
``gear_load``              ``n``, ``pair``, ``gear``,      gear and gear count of the pair set before the slot
                           ``count``                       of n (estimator test hook)
``c_commit``               ``band``, ``n``, ``taps``       calibrated set of the band's two pairs for bank N
                                                           and later, ``taps`` as [[[cr, ci] x5] x2]
``pair_clear``             ``pair``, ``n``                 state of one pair cleared before the slot of n
``snapshot``               ``band``, ``n``                 S of the band's two pairs at boundary N reported
=========================  ==============================  ===================================================

The model does not place a commit on a bank boundary for the caller. The
event of a commit that the configuration bundle applies at frame start F
carries the first boundary at or after F, which is F itself with 64-sample
frames. An event whose index is not a bank boundary, whose taps exceed 16
bits or whose pair or band does not exist is refused with an error.

An ``est_reset`` at sample R also sets the banks that the cancellers use up
to residual R+47, in one of two ways. Without ``keep`` (the first restart, or
a datapath reset) every bank from the previous restart up to the bank
below R holds zero taps and the state byte of a restart. With ``keep`` K (an
estimator reset alone) the banks above K and below R repeat bank K, taps and
state byte, because the cancellers keep the bank they last swapped in. Bank
R is the restart bank in both cases, with the state byte of a restart and
the calibrated taps in effect (section 9.2), which are zero unless a case
commits them. ``model/make_case.py`` adds the first restart of the
datapath testbench at sample 32 (``est_restart`` of a case), which the
testbench checks.

The state byte of carrier c at output n describes the bank that cancelled
it, as in the datapath specification (section 7.2). The carrier flag is
cleared while that bank is a bank of a restart, and on outputs F-2 to
F+22 of both carriers of a pair whose NCOs restart at band sample 8F.

The testbenches pass EST_STEP as one word, with ACQ in bits 4:0, GEAR in
bits 7:5, TRACK in bits 12:8, BOOST in bits 14:13, LEVEL in bit 15 and
ACQ_UPDATES in bits 31:16. A case that writes EST_STEP during the run sets
BOOST from bits 14:13 and LEVEL from bit 15 of the word, so a word with
those bits clear turns the boost and the level correction off.

4 File formats
==============

Every file is text with one record per line. Lines starting with ``//`` are
comments, and every value is hexadecimal two's complement of the stated
width. The files are listed in the following table.

==================  ===========================  =============================================
File                Line                         Fields
==================  ===========================  =============================================
band file           band sample t                I, Q, 3 digits each (the ADC model reads it)
``dp_in.hex``       band sample t                band A I, Q, band B I, Q, valid bits (bit 0 A)
``slots.hex``       output sample n              n (8), payload (64), band_ok (1),
                                                 carrier_ok (2), gain codes (16), state bytes (16)
``m.hex``           band sample t                8 carriers, {I Q} 4+4 digits
``c.hex``           CIC output j                 8 carriers, {I Q} 5+5 digits (17 bits)
``d.hex``           output sample n              8 carriers, {I Q} 5+5 digits (18 bits)
``r.hex``           output sample n              8 carriers, {I Q} 5+5 digits (18 bits)
``y.hex``           output sample n              8 carriers, {I Q} 4+4 digits
``v.hex``           output sample n              8 carriers, {I Q} 4+4 digits
``changes.txt``     register write               t (decimal), register name, value (8 digits)
``grants.hex``      output sample n              granted carrier of band A and B, ``f`` for none
``taps.hex``        bank boundary N              N, then the even canceller's word of pair
                                                 p = 0..3 at L = -2..2 as {re im} 5+5 digits
``taps_odd.hex``    bank boundary N              N, then the odd canceller's word of pair
                                                 p = 0..3 at bank address L = -2..2 (its tap
                                                 at lag -L), as in ``taps.hex``
``snapshots.hex``   snapshot                     band (1), N (8), then S_re and S_im of pair
                                                 q = 0, 1 at L = -2..2, 8 digits each
==================  ===========================  =============================================

The payload, gain and state fields of ``slots.hex`` are laid out as
``slot_payload``, ``slot_gain`` and ``slot_state`` of the carrier output
slot, carrier 0 in the most significant bits of the payload and in the least
significant byte of the gain and state words. Sample n of ``slots.hex`` is output sample n of the
specification, so the slot that carries it leaves the datapath a fixed
number of samples later.

The 20 state words of a ``snapshots.hex`` line are in the order of the
snapshot registers (word 2(5q + i) is S_re[q][L] and word 2(5q + i) + 1 is
S_im[q][L], i = L + 2). The line gives the whole boundary N, of which the
index register holds bits 15:0. ``slots.hex`` and ``snapshots.hex`` are
always written, the other files only with ``--dump``.

5 Testbenches
=============

The testbenches drive the RTL from the case files and compare every output
with the model, printing the first mismatches and a final line
``N passed, M failed``. They are built with Verilator (``--binary
--timing``) by the scripts in the following table.

=======================================  ====================  ==============================================
Script                                   Testbench             Compared
=======================================  ====================  ==============================================
``tests/run_carrier_front_vs_model.sh``  ``tb_carrier_front``  d of both carriers of each pair
``tests/run_agc_vs_model.sh``            ``tb_agc``            y, gain code, exponent and settled of 8 AGCs
``tests/run_datapath_vs_model.sh``       ``tb_datapath``       every slot: payload, band_ok, carrier_ok, gain,
                                                               state
``tests/run_datapath_full.sh``           ``tb_datapath``       the same over 200 ms, outside CI
``tests/run_model_selfcheck.py``         none                  vectorised model against the scalar model
``tests/model_digests.py``               none                  model outputs against those of release 2.1
``tests/run_model_split_tests.py``       none                  split publish, commit, clear, snapshot and level
``tests/run_model_tests.sh``             all of the above      short cases and the bad cases
=======================================  ====================  ==============================================

The datapath testbench releases ``rst_dp`` at ``dp_count`` 16, so the slots
of samples 0 and 1 are not produced and are not checked. The first
configuration reaches the datapath at the frame start ``t = 8 FRAME_SAMPLES``,
where every NCO restarts, and the short cases say so with ``nco_restart_t``.
Every bad case in ``tests/cases/`` (``*_bad_*``, ``*_bad``) must make its
check fail by a comparison, which ``tests/run_model_tests.sh`` verifies. Each
bad coefficient file must fail the limit named in section 6.

5.1 Cases with resets
---------------------

A case with a ``resets`` list (``["dp", first, last]`` or ``["est", first,
last]``, ``dp_count`` of the first and the last cycle in reset) is compared
by ``model/dp_resets.py`` after the run, because the model of a restart
needs two figures that the run reports from the hierarchy: the frame start
F where the configuration returns after a datapath reset, and the restart
sample R (with the kept bank K after an estimator reset). The script checks
each against its bound (F a frame start within 2 frames and 8 samples of
the release, R a multiple of 32 within 64 samples of it, K below R) and then
uses it.

A datapath reset released with its leaves last asserted at ``dp_count ==
T`` starts a new model run on the bank boundary below T+8. Its band input
is zero before band sample T+8, the first that the CIC integrators take, and
``band_valid`` counts for ``band_ok`` from sample T+1. Every stage holds zero
settings up to F, where the testbench configuration returns with a restart
of every NCO, and the run has an ``est_reset`` at R without ``keep``. Slots
below n = (T+191) div 8 must be restart slots, and the slots from
``dp_count == T+2`` on must follow each other without a gap. The script
also counts every ``FAIL`` line of the testbench, such as a wrong first
restart sample or a gear hook that loaded at a wrong entry.

6 Channel filter
================

The channel FIR is designed by ``model/gen_coeffs.py`` against the combined
CIC and FIR response in three bands: the passband to 4.68 MHz, the adjacent
band from 7.68 MHz and the stopband from 10.68 MHz. Iteratively reweighted
least squares gives a minimax design, with each band's error weighted by
the inverse of the level wanted there. The taps are rounded to 18 bits with
their sum held at 2^17, and a search of pairwise single-LSB moves then
lowers the worse of the two stopband levels, each scaled by its wanted
level, while the ripple stays within 0.09 dB. The script tries six pairs of
wanted levels (74 to 78 dB from 7.68 MHz, 116 to 124 dB from 10.68 MHz) and
keeps the set with the best adjacent-carrier rejection that holds every
limit, with 112 dB from 10.68 MHz. The figures of the committed 40-tap set
and of the 32-tap set of release 1.0, as printed by ``python3
model/gen_coeffs.py --check`` and by ``--check --coefficients
tests/cases/fir_bad_adjacent.json``, are given in the following table.

===============================================  =========  =========
Figure                                           32 taps    40 taps
===============================================  =========  =========
Ripple of CIC and FIR to 4.68 MHz (p-p)          0.002 dB   0.064 dB
Adjacent-carrier rejection, 7.68 to 15.36 MHz    11.6 dB    80.2 dB
Stopband rejection from 10.68 MHz, CIC and FIR   116.2 dB   114.7 dB
FIR alone, 10.68 to 15.36 MHz                    102.1 dB   98.8 dB
CIC alias at 4.68 MHz after the FIR              85.7 dB    85.7 dB
10 MHz neighbour, all of it                      7.5 dB     11.9 dB
10 MHz neighbour, onto the wanted band           124.7 dB   122.8 dB
===============================================  =========  =========

The neighbour figures compare a flat carrier over 5 to 15 MHz, a 10 MHz
carrier at 10 MHz spacing, with a wanted carrier of the same density over
-4.5 to 4.5 MHz, both through the CIC and FIR at the FIR input rate. All of
the neighbour reaches the output 11.9 dB below the wanted carrier, most of
it from its near edge below 7.68 MHz, which stays in the output band at any
practical filter length. Only its part above 10.86 MHz folds onto the
wanted carrier's band, 122.8 dB below it.

The bad coefficient files of ``tests/run_model_tests.sh`` and the limit that
each must fail are given in the following table.

===========================  ==============================================  =====================
File in ``tests/cases/``     Content                                         Limit
===========================  ==============================================  =====================
``fir_bad_adjacent.json``    32-tap set of release 1.0 (also fails length)   adjacent-carrier
``fir_bad_trial.json``       40-tap set of the trial build, designed for     adjacent-carrier
                             the stopband from 10.68 MHz alone (8.0 dB)
``fir_bad_stopband.json``    committed set with h[0] raised and h[1]         stopband
                             lowered by one (100.2 dB)
``fir_bad_ripple.json``      committed set with h[19] raised and h[18]       ripple
                             lowered by 500 (0.1002 dB, also fails both
                             rejection limits)
===========================  ==============================================  =====================

7 Estimator settings
====================

The estimator loop is set by its time constant in slots,
tau = 2^(31 + s) / (P0 + P1), where P0 and P1 are the powers of v of the two
carriers of a pair. The noise floor of every tap is about 0.6 / tau at a
0 dB pair ratio, so 60 dB with margin needs tau near 2^22 slots in
tracking. The acquisition must run for about 10^6 slots at tau near 2^12
to clear the slow mode of the five-lag tap set, which holds part of the
initial error when the carriers fill 9 MHz of the 15.36 MHz output rate.

The eigenvalues of the lag correlation of such a carrier are about 1, 0.98,
0.74, 0.20 and 0.011 of the largest. Every mode holds about the same tap
noise at a given step, and a mode clears it at a rate in proportion to its
eigenvalue. A single step from the acquisition shift to the tracking shift
leaves the noise of the acquisition in the 0.20 mode, which then clears
over about a second at the tracking step. The tracking gears lower the
shift one step at a time, each gear twice as long as the one before, so
every mode settles near the floor of each step before the next. The 0.011
mode is too slow for any ladder, so the boost of EST_STEP.BOOST lifts it to
about 0.32 of the largest, above the 0.20 mode, which then sets the slowest
time constant (eigenvalues of the chain's d in Reference Model Results,
section Slow-mode preconditioner).

The settings in the chain and their float-model equivalents are given in
the following table.

=================  ====================  ============================  ====================================
Setting            Float model           Chain, AGC_TARGET 0x00800000  Reason
=================  ====================  ============================  ====================================
v power per pair   2^25                  about 2^23                    AGC_TARGET over the mantissa squared
EST_STEP.ACQ       7                     5                             tau about 2^13 slots
ACQ_UPDATES        2^21 slots            32768 (2^21 slots)            clears the slow mode
EST_STEP.GEAR      first gear 2^15       6 (2^15 slots)                about two tau of the first gear
EST_STEP.TRACK     17                    15                            tau about 2^23 slots, mean 69.0 dB
EST_STEP.BOOST     2                     2                             slowest mode 19 times faster
=================  ====================  ============================  ====================================

A truncated update, ``S + (u >>> s)``, biases every tap by about 0.5 tau
LSBs of the state and caps the suppression near 50 dB at tau = 2^21, which
is why the update is rounded. EST_STEP.ACQ_UPDATES counts units of 64
slots, so 2^21 slots is a field value of 32768. With 65535 acquisition slots
the suppression of an equal-power pair stalls near 51 dB.

With the reset values and all four carriers of a band requesting, every tap
record of the float pair stays at or above 60 dB to the end of 35 s runs on
all of 16 noise seeds from 2.30 s at a 0 dB pair ratio, from 0.30 s at plus
or minus 20 dB and from 0.01 s at +40 dB and with an empty partner
(Reference Model Results, section Slow-mode preconditioner). The convergence times at the quarter
share are therefore 2.45 s at 0 dB, which is when TRACK is reached,
0.35 s at plus or minus 20 dB and 0.05 s at +40 dB and with an empty
partner. Tracking a mismatch that changes after convergence takes about
tau = 2^23 slots (1.1 s) at TRACK 15, and only a clear of the tap state
restarts the acquisition and the gears.

8 Band stimulus
===============

``model/stimulus.py`` makes the band samples that the testbenches play and
the model reads. Each carrier is a complex tone or complex Gaussian noise
shaped to its half-width by a 1025-tap Kaiser-windowed low-pass and shifted
to its frequency. Receiver noise (``noise_dbfs`` of a band) is white complex
Gaussian noise over the whole band. The sum z of a band passes through the
receiver mismatch and is rounded to 12 bits with saturation. The ADC model
plays these samples unchanged (Top-Level Testbench and Simulation Models,
section 2.2), so the mismatch written into the band files is the only I/Q
mismatch of every simulation.

8.1 Mismatch settings
---------------------

A band applies the mismatch unless its key ``mismatch`` is false. The keys
of its ``mismatch_settings`` are listed in the following table, and any
other key is refused.

=====================  =======  ===============================================
Key                    Default  Meaning
=====================  =======  ===============================================
``gain_db``            0.5      gain g of Q against I, dB
``phase_deg``          3.0      phase phi of Q against I, degrees
``skew_ps``            0        sampling skew tau of Q against I, ps, positive
                                when Q is sampled late, at most 50 either sign
``corner_offset_pct``  0        Q corner fc (1 + eps) against the I corner fc,
                                eps in percent, at most 5 either sign
``q_taps``             none     causal FIR of the Q path at the band rate, not
                                with ``skew_ps`` or ``corner_offset_pct``
=====================  =======  ===============================================

The flat mismatch gives I = Re z and Q = g (Im z cos phi - Re z sin phi),
which is x = mu z + nu conj(z) with mu = (1 + g exp(-j phi)) / 2 and
nu = (1 - g exp(j phi)) / 2.

8.2 Frequency-dependent mismatch
--------------------------------

When ``skew_ps`` or ``corner_offset_pct`` is not zero, the I and Q paths
take the first-order responses of a zero-IF receiver with its corner at
fc = 50 MHz,

.. code-block:: text

   H_I(f) = 1 / (1 + j f / fc)
   H_Q(f) = exp(-j 2 pi f tau) / (1 + j f / (fc (1 + eps)))

ahead of the gain and phase of the flat case, so the band is
X(f) = mu(f) Z(f) + nu(f) conj(Z(-f)) with

.. code-block:: text

   mu(f) = (H_I(f) + g H_Q(f) exp(-j phi)) / 2
   nu(f) = (H_I(f) - g H_Q(f) exp(+j phi)) / 2

These closed forms are those of ``model/float_model.py`` (class
``Mismatch``), which the float model and the mismatch study use (Reference
Model Results, section Frequency-dependent mismatch), and the stimulus
generator evaluates them from the same class.

With both keys at zero no path filter is applied, and the samples are those
of release 2.1 bit for bit. The common pole of the two paths therefore comes
in with the first nonzero setting. It lowers a carrier at 15 MHz by 0.37 dB
and one at 40 MHz by 2.15 dB, and it leaves the image ratio
nu(f) / conj(mu(-f)) unchanged, because a real filter common to both paths
scales mu and nu alike.

8.3 Path filters
----------------

Each path is a real FIR of 129 taps at lags -64 to 64 band samples. Its
taps are the least-squares fit of its response to the exact H_I(f) or
H_Q(f) at 512 equally spaced frequencies from 0 to 55.296 MHz (0.45 of the
band rate), so the skew is a true fractional delay and the pole keeps its
analog response, with no bilinear or impulse-invariant mapping. Over
|f| <= 55.296 MHz the error of every setting in the check of section 8.4 is
at most 5.3e-10 against a limit of 1e-9, which leaves the rounding to
12 bits as the only error of the samples. Above 55.296 MHz the response is
not specified. On the settings of the check it falls monotonically from
0.69 or less to between 0.38 and 0.41 at the Nyquist edge, because a real
filter cannot follow the exact response of a pole on both sides of that
edge. The carriers of every case
end at 44.5 MHz, except those of the two NCO word cases (pairs at 51.23 and
58.1 MHz), which reach beyond 55.296 MHz and carry the flat mismatch only.

The FIR is centred, so a band generates its carriers 64 samples ahead of
its output and primes the filters with them. Sample t of the band is the
filtered signal at t, and the clean carriers that ``Band.block`` returns
with ``keep_components`` belong to the same samples. The signal starts from
zero at sample 0, so the first 64 samples hold the start-up of the filters.
The samples do not depend on the block sizes in which a band is read, except
for the receiver noise (section 8.5).

8.4 Checks
----------

``tests/check_stimulus.py`` runs in ``tests/run_model_tests.sh`` in about
12 s. Its settings are skew alone (+50, -50 and +10 ps), corner offset alone
(+5, -5 and +1 %) and both together (+50 ps with +5 %, -50 ps with -5 %,
+25 ps with -2.5 % and -25 ps with +2.5 %). The checks are listed in the
following table.

=========  =====================================================================
Check      Rule
=========  =====================================================================
digests    The first 65,536 samples of both bands of every case of
           ``tests/cases/`` (all of a shorter case), as ``model/make_case.py``
           builds them, as written and with ``skew_ps`` and
           ``corner_offset_pct`` set to 0, match the sha256 of release 2.1 in
           ``tests/cases/stimulus_digests.json``
paths      Each FIR of every setting is within 1e-9 of H_I(f) or H_Q(f) at
           4,001 frequencies over |f| <= 55.296 MHz
tones      Two bands of four tones at -13 dBFS each (3.3, -12.6, 25.1 and
           -44.1 MHz, then 15.2, -35.1, 40.3 and -50.2 MHz) with receiver
           noise at -70 dBFS, 131,072 samples each, are written for every
           setting and for the flat case. A least-squares fit of the 12-bit
           samples from sample 256 on to the ideal tones and their mirrors
           gives mu(f) and nu(-f) of every tone, and each must lie within
           2e-5 of the closed form
streaming  Blocks of 1 to 15,903 samples give the samples of one block, the
           clean carriers belong to their samples, and settings out of range,
           unknown or in conflict are refused
=========  =====================================================================

The receiver noise dithers the rounding, which on tones alone leaves a bias
of about 2e-5 that a longer record does not lower. The largest tone error is
9.3e-6. An error of 2e-5 in nu is 2 % of the half mirror difference of
10^-3 at which the tied tap set falls to 60 dB, while a two-tap
interpolation of 10 ps is 1.3e-3 off at -50.2 MHz.

Each planted fault of ``--plant`` must make the script fail, which
``tests/run_model_tests.sh`` verifies. The faults are listed in the
following table with what they fail.

==================  ==========================================  ========================
Plant               Fault                                       Failed
==================  ==========================================  ========================
``skew-sign``       Q advanced by the skew instead of delayed   paths and tones of the
                                                                seven skew settings
``two-tap``         Q delayed by linear interpolation between   paths and tones of the
                    two band samples                            seven skew settings
``filter-at-zero``  path filters applied with both keys at 0    82 digests, flat tones
==================  ==========================================  ========================

8.5 Limitations
---------------

The receiver noise is drawn block by block, with the real parts of a block
before its imaginary parts, so its samples depend on the block sizes, as in
release 2.1, and a frequency-dependent band draws its first 64 noise samples
ahead. One corner (50 MHz) and first-order paths are modelled, and the
settings of a band are fixed for its whole length.
9 Split tap set
===============

9.1 Publish
-----------

The publish of bank N reads the 32-bit state S_p[L] of every pair and the
pair's active calibrated set C_p[L] = (cr, ci), and writes one word for each
canceller of the pair at each bank address L. The words are given in the
following table, in which sat18 saturates to [-2^17, 2^17 - 1] and >>> is an
arithmetic shift.

===========  =========================================  =========================
Canceller    Word at bank address L                     Applied tap at lag l
===========  =========================================  =========================
even         re sat18((S_re[L] >>> 14) + cr[L])         W0[l] = S[l] + C[l]
             im sat18((S_im[L] >>> 14) + ci[L])
odd          re sat18((S_re[L] >>> 14) + cr[-L])        W1[l] = S[-l] + conj(C[l])
             im sat18((S_im[L] >>> 14) - ci[-L])
===========  =========================================  =========================

The odd canceller reads its bank reversed, as in release 2.1, so its word at
address L is its tap at lag -L. S >>> 14 of a 32-bit state is exactly 18
bits, so with C at zero both words equal the single word of release 2.1. The
update of S is unchanged apart from the level correction of section 9.5.

9.2 Commits and restart banks
-----------------------------

A ``c_commit`` of band b at boundary N makes its taps the active set of the
band's two pairs at the publish of bank N, before the words of that bank are
formed. Banks N and later carry it, and the cancellers use it from residual
N + 16. The set stays active until the next commit of the band, through
estimator and datapath resets.

The banks around an estimator restart at sample R are given in the
following table.

====================================  ===========================  ======================
Bank                                  Taps                         State byte
====================================  ===========================  ======================
after the previous restart and        zero, no bank is published   restart
below R, without ``keep``
above K and below R, ``keep`` K       those of bank K              that of bank K
R, the restart bank                   S = 0 plus the C in effect   restart
====================================  ===========================  ======================

A commit whose boundary falls among the banks below R that no publish
reaches takes effect in bank R. ``model/dp_resets.py`` carries every commit
of a case into each datapath reset span, and a commit before the span's
restart sample is moved to that sample, because the committed set is
loaded again after the reset.

9.3 Pair clear
--------------

A ``pair_clear`` of pair p at sample F clears S, the slot count, the gear
index and count, the tracking flag, both held boost sums and the boost
parity of that pair before the slot of F, as an estimator reset does for
every pair. The round robin, the other pairs, the banks in use and the
flags are left alone. When F is a bank boundary, the publish of bank F comes
first, so bank F holds the state before the clear and bank F + 32 shows the
pair in acquisition (mode 1). This follows the datapath, in which the FIFO
entry that publishes bank F (tag F + 1) comes before the entry that carries
the clear (tag F + 2). A ``gear_load`` at the same sample is applied before
the publish, so the clear overrides it.

9.4 Snapshot
------------

A ``snapshot`` of band b at boundary N records the 32-bit S of the band's two
pairs as the publish of bank N reads it, that is before a pair clear at N.
A snapshot at a restart bank reads zero. A snapshot at a bank that no publish
reaches (below a restart, or a kept bank) and one beyond the last bank of
the run are refused with an error, because the datapath would take it at a
later publish and the event must name that bank. The snapshots are kept in
``Result.snapshots`` by (band, N) and written to ``snapshots.hex``.

9.5 Level correction
--------------------

The scaled residual v of carrier k at sample n is formed from its 18-bit
residual r and the smaller of the two 8-bit gain codes of its pair at n.
The exponent e = code[7:4] of that code is the pair's smaller exponent, as
in release 2.1, and m = code[3:0] is its mantissa index.

.. code-block:: text

   v = sat16(((r * K) << e) >>> 18)
   K = K[m] with EST_STEP.LEVEL 1, 2^15 with LEVEL 0
   K[m] = round(2^15 * 2^((m - M_REF) / 16))

With K = 2^15 the formula gives sat16((r << e) >>> 3), the value of release
2.1. LEVEL takes effect from the sample of its event, like the other EST_STEP
fields. M_REF is the constant ``LEVEL_REF`` of ``model/rfe_model.py``, and
``level_table()`` is the one place where the model forms the table. M_REF
and the 16 entries are those of the RTL, given in Datapath, Image Canceller
and Estimator, section 4.1.

9.6 Release 2.1 equality
------------------------

With every C at zero and LEVEL 0 the model must give the outputs of release
2.1 bit for bit. ``tests/model_digests.py check`` runs the model on the
release 2.1 cases and compares a SHA-256 digest of the stimulus and of each
output (the slot lines, d, r, v, the grants and the even bank words) with
``tests/cases/model_digests_r21.txt``. That file was written by the same
script from ``model/`` and ``tests/cases/`` of commit 73f1466, the release
2.1 model:

.. code-block:: sh

   mkdir r21 && git archive 73f1466 model tests/cases | tar -x -C r21
   python3 tests/model_digests.py write --model-root r21 --label "model/ and tests/cases/ of commit 73f1466"

The model runs of a case are given in the following table.

======================================  ============================================================
Cases                                   Runs
======================================  ============================================================
cases without resets                    one run as ``model/make_case.py`` makes it, model overrides
                                        included
cases longer than 2^18 band samples     the same, on the first 65,536 band samples (``dp_full``,
or without a length                     ``dp_long``, ``dp_long_acq5``, ``dp_long_round``,
                                        ``dp_suppression``, ``dp_suppression_long``,
                                        ``dp_suppression_no_est``, ``pair_check``)
``dp_resets``, ``dp_gear_limits``,      the run of the first release with each estimator reset alone,
``dp_gear_limits_bad``                  and one span for each datapath reset, with restart figures
                                        taken at fixed points inside the bounds of section 5.1
``selfcheck``                           the vectorised run of the self-check
======================================  ============================================================

Nineteen cases are left out, each listed with its reason at the end of the
digest file. The four coefficient files are not model runs. Eleven cases
differ from another case only in what the scalar model, the reset
comparison or the top-level comparison does with the model's output, and
four (``dp_suppression_4s``, ``est_boost_chain``, ``pair_check_bad_track``
and ``dp_long_reset``) equal another case on their first 65,536 band
samples. The write step checks that each of these fifteen gives the digests
of the case that it repeats. Note that the check does not cover what the
long cases do after 65,536 band samples, and that its restart figures are
not those of an RTL run.

A changed stimulus fails the check with its own message, because the
outputs cannot then be compared, and the digests must then be written again
from the release 2.1 model as above. Two bad inputs must make the check
fail, ``tests/cases/digest_bad_c_tap.json`` (one tap of C at 1 from bank 0)
and ``tests/cases/digest_bad_level.json`` (LEVEL 1 from sample 0), both on
``dp_short``.

On commit 98cc532 the check gave 44 passed and 0 failed in 39 to 43 s alone
and 78 s beside the testbench builds of ``tests/run_model_tests.sh``, the
model of commit 73f1466 gave 44 passed in 35 s, and each bad input gave 0
passed and 1 failed (run record Split tap set model).

9.7 Unit tests
--------------

``tests/run_model_split_tests.py`` checks the new arithmetic on the
stimulus of ``dp_short`` against formulas of its own, not against a second
model. Its tests are given in the following table, with the planted fault in
``tests/cases/`` that each must catch. ``tests/run_model_tests.sh`` applies
every fault to a copy of ``model/`` and runs all tests on it.

==========================  ================================================  ===============================
Test                        Checks                                            Planted fault
==========================  ================================================  ===============================
``test_saturation``         every word of ``split_words`` at both 18-bit      ``model_split_no_saturation``
                            limits, odd im of -(-32768) included
``test_split_canceller``    bank words of both cancellers from the snapshot   ``model_split_odd_no_conj``,
                            and C at five boundaries, the restart bank        ``model_split_odd_no_reverse``
                            included, and r of every carrier over the 32
                            outputs of each bank from d and W0 or W1
``test_switch_bank``        a commit at N = 1024 leaves banks below N, r      ``model_commit_late``
                            below N + 16 and all of band B unchanged and
                            adds C to bank N
``test_restart_bank``       restart bank of an estimator reset with           ``model_restart_no_c``
                            ``keep`` equal to C, kept banks, flags, a
                            refused snapshot and a commit moved into a
                            datapath reset span
``test_pair_clear``         other pairs and bank F unchanged, S of the        ``model_clear_sums_kept``
                            pair at F + 32 equal to an update from zero,
                            mode 1
``test_level``              K[0], K[8] and K[15] typed in from section 9.5,   ``model_level_reference``,
                            v of every carrier before and after a LEVEL       ``model_level_larger_code``
                            change, mantissas 0, 8 and 15 seen
snapshot values             in ``test_split_canceller`` and                   ``model_snapshot_tap_bits``
                            ``test_pair_clear``
==========================  ================================================  ===============================
