..
   ===========================================================================
   spec_datapath.rst : image canceller, LMS estimator and datapath top
   ===========================================================================

##########################################
Datapath, Image Canceller and Estimator
##########################################

1 Design
========

``rfe_datapath`` holds the eight carrier chains, the two band estimators and
the slot assembly. Each chain is a ``rfe_carrier_front`` (NCO, mixer, CIC and
channel FIR), a ``rfe_canceller`` and a ``rfe_agc``. The canceller subtracts
the image of its mirror carrier with the arithmetic of the Carrier chain
arithmetic section of the receive front end datasheet, and the AGC scales the
residual. One estimator per band adapts the taps of the band's two mirror
pairs on ``clk_est``. It takes one tagged entry per output sample from an
asynchronous FIFO and writes its taps into the cancellers' tap banks, which
are dual-clock block RAMs written on ``clk_est`` and read on ``clk_dp``.

Everything that decides what the estimator does (the scaled residuals v, the
requests and grants, the step size settings and the bank in use) is formed on
``clk_dp`` in sample time and travels in the FIFO entry. The result therefore
never depends on the phase of ``clk_est``, and the bit-exact model follows
the hardware through the sample indices given in this document.

2 Ports
=======

The ports of ``rfe_datapath`` are listed in the following table. Parameter
``FRAME_LOG2`` is 6 in the product and 4 in short-frame simulation builds.

==========================  =====  =======  =============================================================
Port                        Width  Domain   Meaning
==========================  =====  =======  =============================================================
``dp_count``                32     clk_dp   free-running cycle count, ``dp_count == t`` for band sample t
``band_a_i``, ``band_a_q``  12     clk_dp   band A sample
``band_a_valid``            1      clk_dp   band A running
``band_b_*``                12, 1  clk_dp   band B, as band A
``rst_dp``                  3      clk_dp   reset branches: chains of band A, of band B, the rest
``rst_est``                 1      clk_est  estimator domain reset
``cfg_nco_freq0`` to ``3``  32     clk_reg  frequency word F of pairs 0 to 3
``cfg_carrier_enable``      8      clk_reg  carrier enables (AGC enable and ``slot_carrier_ok``)
``cfg_agc_target``          32     clk_reg  AGC target T
``cfg_est_enable``          8      clk_reg  estimator request enable, bit k for carrier k
``cfg_est_step``            32     clk_reg  ACQ in [4:0], GEAR in [7:5], TRACK in [12:8], BOOST in [14:13], LEVEL in [15], ACQ_UPDATES in [31:16]
``cfg_test_path``           1      clk_reg  slots carry band samples (section 8)
``cfg_est_commit``          2      clk_reg  commit toggle of band A in [0] and band B in [1] (section 5.4)
``cfg_est_clear``           4      clk_reg  clear toggle of pair p in [p] (section 5.3)
``cfg_est_c_a``             320    clk_reg  committed C of band A, word 5q + i in ``[32(5q+i) +: 32]`` as {re, im}
``cfg_est_c_b``             320    clk_reg  committed C of band B, same layout
``cfg_est_snap``            2      clk_reg  snapshot request toggle of each band (section 5.5)
``cfg_est_snap_address``    4      clk_reg  snapshot buffer word read, 8q + i
``sts_est_applied``         2      clk_reg  commit toggle last applied by each estimator, synchronized
``sts_est_snap_done``       2      clk_reg  snapshot done toggle of each estimator, synchronized
``sts_est_snap_a``, ``_b``  64     held     buffer word at ``cfg_est_snap_address`` as {S_re, S_im}
``sts_est_snap_index_*``    16     held     boundary N of the snapshot of band A or B, low 16 bits
``sts_est_late``            2      clk_reg  sticky, a bank was not ready in time (bit 0 band A)
``sts_est_overflow``        2      clk_reg  sticky, an estimator entry found its FIFO full outside its own reset
``sts_est_tag_errors``      32     clk_reg  out-of-sequence entries, band A in [15:0], band B in [31:16]
``sts_est_dropped``         32     clk_reg  granted slots not applied for lack of history, same layout
``sts_est_state``           32     clk_reg  EST_STATE, state bytes of carriers 0, 2, 4 and 6 (section 7.2)
``test_gear_enable``        1      clk_est  test hook enable (section 5.3), tied low in ``rfe_top``
``test_gear_tag``           16     clk_est  entry tag at which the hook loads
``test_gear_pair``          2      clk_est  pair 0 to 3 whose gear state is loaded
``test_gear_index``         5      clk_est  gear j loaded
``test_gear_count``         24     clk_est  gear slot count n loaded
``slot_*``                  --     clk_dp   carrier output slot of the datasheet's interface section
==========================  =====  =======  =============================================================

The ``held`` outputs are read from ``clk_reg`` while SNAP_DONE is set, when
the buffer behind them does not change (section 5.5).

Every block inside takes its reset from a leaf register of its own, one
cycle after the ``rst_dp`` branch that feeds it, and all three branches are
driven alike, so the whole datapath leaves reset in one cycle. Below,
``rst_dp`` means that leaf reset. The sticky status bits are cleared by
``rst_dp``. The counters saturate at 65,535 and are cleared by a reset of
``clk_dp`` or ``clk_est``.

3 Image canceller
=================

3.1 Schedule
------------

The canceller of carrier k forms residual n when ``d[n+2]`` arrives, on the
``d_strobe`` of index n+2 (phase 0). It keeps the mirror samples
``d'[n-2]`` to ``d'[n+2]`` and its own ``d[n]`` in registers. Its tap store
holds two banks of five 36-bit words ``{W_re, W_im}`` at address
``8 x bank + L + 2``. The even carrier of pair p reads lag l at ``L = l`` and
the odd carrier at ``L = -l``. The estimator writes each carrier's bank with
its own word (section 5.4), so the word at address L of the odd canceller is
its tap at lag -L.

Three MULT18X18D, each with its own input and output registers, form the 20
real products of a residual. Multipliers 0 and 1 take lags -2 to 1 for the
real and imaginary sums, two cycles per lag, and multiplier 2 takes the four
products of lag 2. The phases are given in the following table, counted in
``clk_dp`` cycles from the input strobe.

==========  =================================================================
Phase       Action
==========  =================================================================
0           bank choice sampled, history shifted
1, 3, 5, 7  tap reads of lags -2, -1, 0 and 1, zero taps forced a cycle later
2           tap read of lag 2
3, 5, 7, 9  tap and mirror sample of lags -2 to 1 registered, one at a time
4           tap and mirror sample of lag 2 registered
4 to 11     products of lags -2 to 1 on multipliers 0 and 1
5 to 8      products of lag 2 on multiplier 2
15          sums of all 20 products (exact, 40 bits)
16          rounding ``(sum + 65536) >>> 17``
17          ``d[n] - correction`` registered
18          ``sat18`` registered, ``out_strobe`` in the next cycle
==========  =================================================================

The work of one residual spans 19 cycles, so three residuals overlap, and
every register is reused exactly 8 cycles later. Lag 1 is registered in phase
9, after the next strobe has shifted the history, so its mirror sample is
taken from row 4 instead of row 3. The output strobe of residual n comes 19
cycles after the input strobe of n+2. A canceller emits residual n
only when ``d'[n-2]`` to ``d'[n+2]`` all arrived after its reset, that is from
the seventh input strobe after ``rst_dp`` on.

3.2 Bank choice
---------------

The bank and a zero-tap flag are chosen per band by the estimator feed,
registered once next to each canceller and sampled by all four cancellers of
the band at their input strobe. The
estimator writes only the bank that is not in use, and the feed swaps banks
once the estimator has reported the new bank ready (section 6).

4 Estimator input and arbitration
=================================

4.1 Entries
-----------

The feed of each band takes the four residuals of sample n and the 8-bit AGC
gain codes of the same sample. Each pair p uses the smaller of its two codes,
``g_p = min(g_2p, g_2p+1) = {e_p, m_p}``, whose exponent ``e_p`` is the
pair's smaller exponent, and the feed forms

``v_k[n] = sat16((r_k[n] x K << e_p) >>> 18)``,

where K is ``K[m_p] = round(2^15 x 2^((m_p - M_REF) / 16))`` when
EST_STEP.LEVEL in effect at sample n is 1, and 2^15 when it is 0. With K =
2^15 this is release 2.1's ``sat16((r << e_p) >>> 3)`` exactly. With LEVEL
1, v follows the whole gain of the pair's smaller code, its mantissa
included, and not only its exponent. The design is built with M_REF = 8. K
is a 17-bit unsigned constant from ``rtl/dsp/level_table.vh``, which
``model/gen_level_table.py`` writes, and its 16 values are given in the
following table.

=====  ======  =====  ======  =====  ======  =====  ======
m      K[m]    m      K[m]    m      K[m]    m      K[m]
=====  ======  =====  ======  =====  ======  =====  ======
0      23170   4      27554   8      32768   12     38968
1      24196   5      28774   9      34219   13     40693
2      25268   6      30048   10     35734   14     42495
3      26386   7      31379   11     37316   15     44376
=====  ======  =====  ======  =====  ======  =====  ======

One MULT18X18D (``rfe_mult18``) and one shifter form the eight values of a
sample (I and Q of four carriers) in the eight cycles after the AGC output
strobe of sample n, and the entry is written to the band's FIFO 13 cycles
after that strobe. The multiplier takes its operands and gives its product
through its own registers, so v follows the lane by two cycles more than the
shifter alone. A LUT multiplier of 18 by 17 bits would cost several hundred
LUT4 a band, while the estimators use 8 of the 16 multipliers of their row.
The entry fields are listed in the following table.

=======  =======  ==============================================================
Bits     Name     Meaning
=======  =======  ==============================================================
15:0     tag      sample number n, low 16 bits
143:16   v        v of carrier k at ``[16+32k +: 32]`` as {re, im}
144      ok       ``band_ok`` of sample n
145      grant    a slot is granted for sample m = n-2
147:146  carrier  granted carrier of the band (0 to 3)
148      bank     bank in use by the band's cancellers when the entry is written
153:149  acq      EST_STEP.ACQ in effect at sample m
158:154  track    EST_STEP.TRACK in effect at sample m
174:159  limit    EST_STEP.ACQ_UPDATES in effect at sample m
177:175  gear     EST_STEP.GEAR in effect at sample m
179:178  boost    EST_STEP.BOOST in effect at sample m
180      commit   the band's commit toggle in effect at sample n-1
182:181  clear    pair clear of band-local pair 1 and 0, set only when m = F
=======  =======  ==============================================================

A stage of the datapath that takes the configuration clears its copy with
``rst_dp``, so the bundle carries a constant 1 beside the toggles, and a pair
clear is marked only where the pair's toggle changed between two applied
bundles. The first bundle after a datapath reset therefore clears nothing.
The toggles of each sample are kept through an estimator reset, so the first
entry of a restart is marked correctly.

4.2 Requests and grants
-----------------------

The grant of sample m is decided with entry m+2, when v of samples m-2 to m+2
is known. Carrier k requests sample m when ``band_ok`` is set for samples
m-2 to m+2, its EST_ENABLE bit in effect at sample m is set, and m is not
below the restart sample R (section 9). The grant goes to the first requesting
carrier in the order rr, rr+1, rr+2, rr+3 (modulo 4), and rr becomes the
granted carrier plus one. rr is 0 at R. With all four carriers requesting,
each gets one slot in four.

The estimator checks that every entry carries the tag after the previous one.
An entry out of sequence is counted in ``sts_est_tag_errors`` and restarts the
history, so a slot is applied only when the five entries m-2 to m+2 arrived
in sequence. A grant that fails this test is counted in ``sts_est_dropped``.

5 Estimator
===========

5.1 Schedule
------------

The estimator issues one operation per ``clk_est`` cycle into a read, update
and write pipeline on its tap state memory (16 words of 64 bits, one block RAM
pair, holding ``S_p[L]`` of both pairs at address ``8 x pair + L + 2``). A
granted slot is five update operations, lag l = -2 to 2 in that order, each
adding the rounded step ``(u + 2^(s-1)) >>> s`` to ``S_p[L]`` with
saturation. An entry
without a slot costs two cycles, because the entry buffer in front of the
issue logic is refilled from the FIFO only once it is empty, so the FIFO's
read port never waits on the issue logic. The entry with ``tag mod 32 == 1`` (the last
one that boundary N = tag - 1 needs) is followed by ten copy operations, which
read ``S_p[L]`` of both pairs through the same pipeline, write it back
unchanged and write the words of section 5.4 into the tap banks of the pair's
two cancellers. An entry with a pair clear issues five clear operations for
each pair it clears ahead of its slot (section 5.3). The next entry is taken
from the buffer in the cycle of the last operation.

The shift s is ACQ for the first 64 x ACQ_UPDATES slots of the pair after
its state was cleared. The pair's slot count c is 22 bits wide, saturates and
is cleared together with the state, and its upper 16 bits are compared with
ACQ_UPDATES. After the acquisition the shift climbs through tracking gears
j = 0, 1, 2 and so on, one step per gear, from ACQ + 1 up to TRACK, and gear
j lasts 2^(GEAR + 9 + j) slots of the pair. GEAR = 0 goes from ACQ to TRACK
in one step. Each pair keeps its gear j (5 bits) and the slots n spent in it
(24 bits, saturating), both cleared with the state. For every applied slot,
with the settings of the slot's sample m, the estimator computes the
following.

=================================  ============================================
Condition                          Shift of the slot
=================================  ============================================
``c[21:6] < ACQ_UPDATES``          ACQ
otherwise, ``GEAR = 0``            TRACK
otherwise                          ``min(ACQ + 1 + j, TRACK)``
=================================  ============================================

After a tracking slot with GEAR above 0, n becomes ``n1 = min(n + 1, 2^24 - 1)``.
If ``ACQ + 1 + j < TRACK`` and ``n1 >= 2^min(GEAR + 9 + j, 23)``, j advances
by one and n is cleared, so no gear lasts longer than 2^23 slots and every
TRACK up to 31 is reached. A tracking slot with GEAR = 0 sets j to 31, which
marks the ladder as finished, so that a later write of a GEAR above 0 keeps
the shift at TRACK instead of restarting the ladder on converged taps. A slot
during the acquisition leaves j and n unchanged.
With the reset values (ACQ 5, GEAR 6, TRACK 15, ACQ_UPDATES 32768) the
shift of a pair follows the schedule in the following table, with the four
carriers of the band requesting (7.68 million slots of the pair per second).
TRACK is reached after 18,841,600 slots of the pair, which is 2.45 s.

===================  =====  ====================  ==============
Stage                Shift  Slots of the pair     Ends at
===================  =====  ====================  ==============
acquisition          5      2^21                  0.273 s
gears 0 to 7         6..13  2^15 to 2^22 each     1.361 s
gear 8               14     2^23 (the cap)        2.453 s
tracking             15     until the next clear
===================  =====  ====================  ==============

The carriers fill only about 9 MHz of the 15.36 MHz output rate, so the lag
correlation of the mirror has one mode close to 1 % of the largest
eigenvalue, with lag weights near (0.41, -0.82, 1, -0.82, 0.41). An update
along the lags alone leaves its gradient noise in that mode for a long time,
so every slot adds a fixed rank-one boost along the integer vector
``w = (-2, 4, -5, 4, -2)`` over L = -2 to 2 (``|w|^2 = 65``). The boost
multiplies the step of that mode by about ``1 + 65 x 2^(BOOST-3)`` and costs
a little tracking floor. For a slot of pair p with products
``g_L = a c - b d + j (a d + b c)`` (L = l for the even carrier and L = -l
for the odd one), the estimator computes the following.

1. The slot's sum ``C = sum_L w_L g_L``, re and im separately and exact
   (about 37 bits).
2. The held sum ``E = H_p[q_p]``, which is C of the pair's applied slot two
   slots earlier, or zero for the first two slots after a clear.
3. The boost ``B_L = (w_L E) >>> (3 - BOOST)`` for BOOST = 1 to 3, re and im
   separately with floor, and ``B_L = 0`` for BOOST = 0.
4. The update ``S_p[L] = sat32(S_p[L] + ((g_L + B_L + 2^(s-1)) >>> s))``,
   with no rounding term for s = 0. The shifted value can be saturated to
   33 bits before the add, which gives the same result because ``S_p[L]``
   is saturated to 32 bits.
5. ``H_p[q_p] = C``, and the parity ``q_p`` toggles.

The two held sums and the parity bit of a pair are cleared together with its
state, slot count, gear and tracking flag. A granted slot that is dropped
(section 4.2) is not applied and changes none of them. BOOST = 0 gives the
update without a boost, and the reset value is 2.

In the lag correlation of the chain's carriers (eigenvalues scaled to a mean
of 1) the boost of BOOST 2 raises the slow mode from 0.017 to 0.56, above the
next mode at 0.32, which becomes the slowest, so the slowest time constant
falls 19-fold. The tap noise rises by 0.46 dB, the trace of the boosted
correlation over that of the correlation alone, and TRACK 15 in place of 14
recovers 3 dB of it. The derivation and the runs behind these values are
kept in Reference Model Results, section Slow-mode preconditioner.

At 92.16 MHz there are 6 cycles per output sample and 192 per bank period of
32 samples. The worst case, a slot in every sample, needs 32 x 5 + 10 = 170,
so the estimator keeps up with 22 cycles to spare, and the ten copy cycles are
recovered within ten samples after each publish. A bundle is applied at most
once in 32 samples (section 10), so a bank period holds at most one entry with
pair clears, which costs 10 cycles when it clears both pairs of the band. The
worst case is then 180 of 192 cycles. The clear entry has m = F and tag F + 2,
and F is a multiple of 16, so it is never the publishing entry. With
16-sample frames its tag is 2 or 18 modulo 32. At tag 2 the copies and the
clears leave at most 20 cycles of backlog, recovered at one cycle a sample in
20 of the 31 samples before the next publish, and at tag 18 the 10 cycles of
the clears are recovered in 10 of the 15 samples before it. In the product F
is a multiple of 64, so the clear entry always has tag 2 modulo 32. The
entry of the publish therefore never waits behind another one (section 6).

5.2 Pipeline and forwarding
---------------------------

The issue logic registers every operation twice before it enters the
pipeline, first as select values next to the sample history and then as
operands, so the issue control, the history select and the route to the
multipliers fall in separate cycles. The stages of an operation are listed
in the following table, where stage 1 is the cycle after the operand
register.

=====  ============================================================================
Stage  Action
=====  ============================================================================
0      held sum E registered with the operands
1      operands registered in the MULT18X18D inputs, state read address presented,
       ``B_L = (w_L E) >>> (3 - BOOST)`` registered (39 bits)
2      four 16 x 16 products registered in the MULT18X18D outputs, state word read,
       ``B_L + 2^(s-1)`` registered
3      ``u = g_L + B_L + 2^(s-1)`` (39 bits) and ``g_L`` (33 bits) registered,
       state word registered
4      ``u >>> s`` clipped to 33 bits, forwarding select registered,
       ``|w_L| g_L`` registered
5      ``sat32(old + step)`` registered, written to memory, slot sum C advanced
=====  ============================================================================

An operation reads memory at the end of stage 1 and uses the old value in
stage 4, while a write lands at the end of stage 5. An operation d cycles
older has therefore not reached memory for d = 1 to 4 (for d = 4 the write
and the read fall on the same edge, which gives undefined data in block RAM).
Its result is taken instead from a four-deep history of results with their
addresses, youngest first, and the select is registered one cycle ahead. The
loop for d = 1 is a single cycle (result register, five-way select, 34-bit
add, saturation).

Consecutive slots reach the same tap at every distance from 1 to 4 cycles. A
slot of carrier 0 followed by one of carrier 1 walks the pair's taps in
opposite order and touches lag 2 in adjacent cycles, and copy operations
follow the slot operations of the same entry directly.

The boost keeps this loop as it is. B_L and the rounding term are formed in
stages 1 and 2 from the held sum alone, the stage-3 sum is 39 bits wide, and
the step is clipped to 33 bits in stage 4, so the add in the loop stays at
34 bits. Clipping cannot change the result, because the state is saturated
to 32 bits. The weight ``w_L`` follows the operation's place in the slot
(-2, 4, -5, 4, -2 for steps 0 to 4), which is the same for both carriers
because ``w`` is symmetric. The five-fold held sum of the centre lag is
formed from the operation one ahead, which always belongs to the same slot.

Stage 5 adds ``|w_L| g_L`` to C, or subtracts it for the negative weights,
and after the last lag writes C into the pair's held sum selected by the
slot's parity. The held sums (two per pair, 74 bits each) sit in LUT RAM
with a valid flag per entry. The flags are cleared by ``rst_est``, which
clears the state, slot count, gear and tracking flag too, and an entry whose
flag is clear reads as zero. The parity of a slot is taken when its entry is
taken, and the pair's parity bit toggles in the next cycle, together with the
slot count. A pair's slot can follow its previous slot directly, so C of slot
k is written on the edge at which the first operation of slot k + 2 of that
pair can enter its select register at the earliest (two slots of five
operations apart). The held sum is therefore read at the index of the select
register and registered beside the operands (stage 0), which is the earliest
cycle that sees the write, and B_L follows in stage 1.

A clear operation passes through the same stages with zero operands and
takes zero as its old value in stage 4, in place of the memory word and of
any forwarded result, so its write-back is zero. Its result enters the
forwarding history like any other, and a younger operation on the same tap
takes the zero from there. When the first clear operation of a pair is in
stage 3, both held sums of the pair are marked empty. An older slot of the
pair stores its sum no later than that edge, and the mark wins over it in
that cycle, while the first slot after the clear reads its held sum in its
select register one cycle later.

The widths follow from the 16-bit operands. Every product sum has
``|g_L| <= 2^31``, so ``|C| <= 17 x 2^31 < 2^36`` fits in 37 bits, and
``|w_L E| <= 85 x 2^31`` and ``u`` stay below ``2^38``, which fits in 39
bits.

5.3 Estimator state, pair clear and test hook
---------------------------------------------

Each pair also keeps a tracking flag, which is set by a tracking slot and
cleared by an acquisition slot, and is cleared with the state.

A CLEAR bit of EST_COMMAND flips the pair's clear toggle, which travels in
the configuration bundle, and the feed marks the pair in the entry with m =
F of that bundle's frame start F (section 4.1). At that entry, before its
slot, the estimator clears the pair as an estimator reset would, but for
that pair alone: five clear operations write zero to ``S_p[L]`` through the
pipeline, and the slot count, gear j and count n, tracking flag, both held
sums and the parity of the pair are cleared. A slot of the pair in the same
entry then counts from zero. The other pair, the banks and every flag are
unaffected. The pair's next bank holds the slots from F on, so it shows mode
1 (acquiring) until the pair's first tracking slot. A clear whose bundle is
lost to a datapath reset is void, because that reset clears the state too.
In the model this is a ``pair_clear`` before the slot of sample F. At an
entry with both a clear and the test hook of its pair, the hook loads after
the clear. In the cycle
after the entry with ``tag mod 32 == 1`` has updated the gears, the flag and
the gear j of both pairs are copied into a 12-bit publish state, and this
travels with the publish of bank N through the same handshake as its index.
The state of a bank therefore describes the slots below N, as its taps do.

For simulation the ports ``test_gear_*`` load the gear j and the slot count
n of one pair at the entry whose tag equals ``test_gear_tag``, before that
entry's slot is counted, so that a gear at its 2^23-slot cap and a saturated
count can be reached in a short run. In the model this is a ``gear_load``
before the slot of sample m = tag - 2. The product ties
``test_gear_enable`` low in ``rfe_top``, and the constant removes the hook
in synthesis. The cost was checked on the estimator alone (Yosys 0.69,
``synth_ecp5 -nowidelut`` as in the flow), with the hook tied low against a
copy with the hook taken out of the source, as given in the following table.

===================  ============  =============
Cell                 Hook tied     Hook removed
===================  ============  =============
LUT4                 1,817         1,815
CCU2C                145           145
TRELLIS_FF           1,915         1,915
MULT18X18D, DP16KD   4, 2          4, 2
===================  ============  =============

No flip-flop of the hook is left, and the tied copy maps to two more LUT4.

5.4 Split tap words and the calibrated set
------------------------------------------

Every estimator holds an active calibrated set ``Ca[q][i] = (cr, ci)`` of
its two band-local pairs q, five 16-bit complex taps each at ``i = L + 2``,
in registers of ``clk_est`` beside the write port. C is not in the tap state
memory and takes no port of it. The copy operation of ``S_q[L]`` writes the
following words, registered in the cycle after its write-back.

=================  =============================================================
Bank               Word at the address of lag L
=================  =============================================================
even canceller     ``{sat18((S_re[L] >>> 14) + cr[L]), sat18((S_im[L] >>> 14) + ci[L])}``
odd canceller      ``{sat18((S_re[L] >>> 14) + cr[-L]), sat18((S_im[L] >>> 14) - ci[-L])}``
=================  =============================================================

sat18 saturates to -2^17 to 2^17 - 1. The odd canceller reads its bank
reversed, so the applied taps are ``W0[l] = S[l] + C[l]`` and ``W1[l] =
S[-l] + conj(C[l])``. ``S >>> 14`` of a 32-bit state is exactly 18 bits, so
with C = 0 both words equal release 2.1's single word. The tap write port
carries the two 36-bit words side by side, and each canceller takes its own
through the three registered hops of section 6.

C reaches the estimator as follows.

1. COMMIT_b copies the band's shadow into its committed set in one
   ``clk_reg`` cycle and flips the band's commit toggle, which is a field of
   the configuration bundle (section 10). A commit is refused while the
   band's toggle differs from the toggle that its estimator last applied, so
   at most one commit per band is in flight.
2. The committed set is a held bus. The estimator captures it into a pending
   set in the second ``clk_est`` cycle after its two-flop copy of the toggle
   has changed, and once after every release of ``rst_est`` (the reload).
3. The entry of tag n carries the toggle in effect at sample n-1, so the
   publishing entry of boundary N carries the toggle at N. When that toggle
   differs from the applied one, or the publish is the first after an
   estimator reset, the pending set becomes the active set in the cycle after
   the entry is taken, before its first copy operation, and the entry's
   toggle becomes the applied one.
4. The applied toggle returns to ``clk_reg`` through two flops, where it
   clears COMMIT_BUSY.

Bank N, the first boundary at or after the bundle's frame start F, is the
first bank with the new C, and it is used from residual N + 16. With
64-sample frames N = F. The NCO words and C of one bundle therefore switch
at the same frame start, and residual F + 16 lies inside the window F-2 to
F+22 that the NCO restart flags. The pending set, the active set, the applied toggle and
the commit toggles have no reset, and they start at zero. C survives
estimator, datapath, link, memory and ADC resets and a lost ADC clock.

After an estimator reset (RESET bit 3, a datapath reset or a loss of the
datapath PLL lock) bank R, the first bank published, carries the committed
C over zero state, where release 2.1 carried zero taps, and the carrier flags
stay cleared for it as before (mode 0). A commit whose switch has not yet
happened when the reset hits is applied from bank R, so its C can lead its
NCO words by up to one bundle. A register reset clears the shadow and
committed sets and flips both commit toggles, so it acts as a commit of
zeros that switches at the frame start of the bundle sent after it, like
every other reset value.

In simulation each estimator checks at every switch that the pending set
was captured for the toggle that the entry carries (``pending_errors``). A
register reset while a commit is in flight breaks the one-commit rule and is
the one case in which the check reports an error. The datapath then
switches at the frame start of each bundle that reaches it, each time to the
set committed last, and every bank after the last switch holds that set.

5.5 Snapshot
------------

SNAP_b flips the band's snapshot request toggle, which reaches ``clk_est``
through two flops. The first publishing entry taken after the request has
been seen starts a snapshot: its ten copy operations write the states that
they read, ``S_q[L]`` at boundary N as 64-bit words ``{S_re, S_im}``, into a
16-word LUT RAM at address ``8q + L + 2``, and N[15:0] into a register. In
the cycle after the last copy the done toggle flips, and it returns to
``clk_reg`` through two flops, where it sets SNAP_DONE. The buffer is written
only for a request, so it is a held bus for ``clk_reg`` while SNAP_DONE is
set, and the register file reads it without a clock (``cfg_est_snap_address``
to ``sts_est_snap_*``). A request waits through an estimator reset, which
aborts a snapshot in progress and leaves its toggle pending.

6 Bank publish timeline
=======================

The bank of boundary N holds the state after every slot of samples below N,
and the cancellers use it from residual N+16. The events for one boundary are
listed in the following table, in ``clk_dp`` cycles after band sample 8N, as
computed from the pipeline depths and as measured by ``tb_dp_est`` at N =
8192 of band A. The level multiplier of the feed (section 4.1) added two
cycles to the entry and everything after it against release 2.1, and the
split words add none, because the two sums are formed in the register that
held the single word.

====================================  ===========  ==========
Event                                 Computed     Measured
====================================  ===========  ==========
residual N+1 leaves the canceller     93 + 8       101
AGC output of sample N+1              99 + 8       107
entry N+1 written to the FIFO         120          120
entry N+1 taken by the estimator      127 at most  125.1
last bank word written, publish sent  163 at most  161.1
bank ready on ``clk_dp`` (handshake)  169 at most  165
swap decided for residual N+16        195          195
residual N+16 starts                  202          202
====================================  ===========  ==========

The FIFO crossing is two ``clk_est`` flops of Gray pointer, the registered
empty flag and one head register (at most 5 cycles of ``clk_est``, 6.7 of
``clk_dp``). From the pop to the publish the estimator takes 27 cycles of
``clk_est`` (one through the entry buffer, 15 issue, two operand registers,
5 pipeline, one for the bank write and three for the write port), which is
36 cycles of ``clk_dp``. The tap write port (enable, address and data) leaves the
estimator through one register per band and two registers per canceller,
the last of them next to the canceller's tap bank, and the publish is
delayed by the same three cycles, so the ready never overtakes the last
tap word. The ready
handshake takes one ``clk_est`` cycle and three ``clk_dp`` cycles. An entry never waits behind another one at this point,
because the previous publish was 32 samples earlier and its ten extra cycles
are recovered after ten samples, and a pair clear never delays it (section
5.1). The bound is therefore 8N+169 against a deadline of 8N+195, a margin of
26 cycles, and the smallest margin measured over the whole ``tb_dp_est`` run
was 29 cycles in both bands (32 in release 2.1).

The swap for residual N+16 is decided in the cycle after the ``d_strobe``
that starts residual N+15, from that strobe's index and the publish state
registered with it, and the cancellers sample it with the strobe of N+16. If the
publish of N has not arrived by then, the feed keeps the old bank and sets
``sts_est_late``.

The estimator writes the bank that is not in use by entry N+1, between
8N+131 and 8N+161. That bank was last read for residual N-17, whose reads end
before 8N-54, and it is next read for residual N+16 from 8N+202, so a bank is
never read while it is written. No acknowledge from ``clk_dp`` is needed,
because the entry's own tag shows that the cancellers have left the bank.

7 Flags
=======

``band_ok`` of sample n is set when ``band_valid`` was set for every band
sample from 8n+23-511 to 8n+23. It is formed on ``clk_dp`` when band sample
8n+23 arrives and written two cycles after that into a 32-sample ring next to
each carrier chain, which every later stage reads by sample index. The AGC holds its code for a frame with a sample whose
``band_ok`` is clear.

7.1 Slot flags
--------------

Slot n carries, for every carrier, the AGC output y of sample n, and the
flags are formed as follows:

- ``slot_band_ok`` bit b is ``band_ok`` of band b for sample n.
- ``slot_carrier_ok`` bit c is set when all of the following hold: ``band_ok``
  of its band, its CARRIER_ENABLE bit in effect at sample n, the AGC's
  settled flag (the code of this frame is within one code of that of the
  previous frame), residual n was cancelled with taps other than the zero
  taps of a restart (mode 0 in section 7.2), and sample n lies outside the
  NCO restart window of its pair.
- ``slot_gain`` byte c is the AGC gain code applied to sample n.
- ``slot_state`` byte c is the estimator state of carrier c (section 7.2).

Output d[n] of the 40-tap channel FIR reads CIC outputs 2n-38 to 2n+1, and
CIC output j reads band samples 4j-15 to 4j+3, so d[n] reads band samples
8n-167 to 8n+7. An NCO restart of pair p at band sample 8F therefore mixes
the two frequencies in d[n] when 8n-167 < 8F <= 8n+7, that is for F to
F+20, and in residual n, which also reads the mirror's d[n-2] to d[n+2], for
F-2 to F+22. The carrier flags of both carriers of the pair are cleared for
exactly these 25 outputs. Each chain counts its AGC output strobes from the
restart pulse, which falls between the strobes of samples F-12 and F-11, so
strobe k carries sample F-12+k, and clears the flag on strobes 10 to 34. This
covers a written frequency word, a datapath reset (every pair restarts at
the first frame start F after it) and the first configuration.

The zero taps of a restart are in use for residuals below R+48 after a
datapath reset, and for residuals R+16 to R+47 after an estimator reset
alone, because bank R holds the cleared state and bank R+32 is the first
that holds slots. The flag is cleared over these outputs of every carrier of
the band. A pair whose EST_ENABLE bits are both clear keeps zero taps after
that without clearing the flag. Bank R holds the zero state plus the
committed C (section 5.4), which are zero taps only while C is zero. The
bank is flagged as the zero taps of a restart all the same, so the flags and
mode 0 are those of release 2.1.

7.2 Estimator state
-------------------

The state byte of carrier c in slot n describes the bank that cancelled
residual n. Both carriers of a pair carry the same byte. Its fields are
given in the following table.

====  =====  ================================================================
Bits  Name   Meaning
====  =====  ================================================================
7:6   mode   0 zero taps of a restart, 1 acquiring, 2 tracking
5     --     zero
4:0   gear   gear j of the pair, 31 once a tracking slot with GEAR 0 finished
             the ladder, zero in mode 0
====  =====  ================================================================

Mode 0 holds while the cancellers use the reset taps (from ``rst_dp`` to the
first swap) or the bank of the restart sample R. Otherwise the mode is 2 when
the pair's last slot below the bank's boundary was a tracking slot, and 1
when it was an acquisition slot or there was none. The feed keeps the state
of the bank in use and of the one before, with the first residual that uses
the new one (N+16), and the slot assembly picks between them by sample
index. In the test path every state byte is zero.

``sts_est_state`` (register EST_STATE) holds the state bytes of carriers 0,
2, 4 and 6 of the last AGC output, pair p in bits ``[8p+7:8p]``. It crosses
to ``clk_reg`` through a handshake that sends again whenever it is free, so
the four bytes of a read are always from one sample and at most one
handshake round trip old.

8 Test path
===========

While the test path is selected, slot n carries band samples instead of
carrier outputs, as given in the following table.

======================  ====================================================================
Slot field              Content
======================  ====================================================================
carrier c payload       band (c div 4) sample t = 8n + 96 + (c mod 4) as {I, 4'b0000, Q, 4'b0000}
``slot_carrier_ok[c]``  ``band_valid`` of that sample
``slot_band_ok[b]``     AND of ``band_valid`` of the band's four samples
``slot_gain``           zero
``slot_state``          zero
======================  ====================================================================

Test slot n has its ``slot_strobe`` at ``dp_count == 8n + 104``, the same
lag as carrier slots, so the slot index runs on without a gap or a repeat
when the mode changes and when a datapath reset returns the mode to carrier
slots. The switch takes effect at slot F of a frame start F, the slot
presented at ``dp_count == 8F + 104`` (section 10).
The carrier chains run on unchanged while the test path is selected.

9 Resets
========

9.1 Restart sample
------------------

A reset of ``clk_dp`` or ``clk_est`` resets the whole crossing between them
(FIFO, publish handshake, feed and estimator) through the joint reset
synchronizers of each crossing, and clears the tap state. After the crossing
reset is released on ``clk_dp`` and the FIFO's write side has left its own reset
(``wr_full`` low once), the feed starts writing entries at the first AGC
output sample S with ``S mod 32 == 30``. The FIFO joins both crossing resets
again and releases its write side up to about four ``clk_est`` and three
``clk_dp`` cycles after the feed, and an entry written before that would be
lost. The restart sample is R = S + 2, a
multiple of 32. At R the state is zero, rr is 0 and the slot counts are zero,
no slot is granted for a sample below R, and the bank of boundary R holds the
zero state with the committed C added (section 5.4). In terms of the model
this is an estimator reset at sample R.

9.2 Behaviour of each reset
---------------------------

The effect of each single-domain reset is given in the following table.

===========  ========================================================================
Reset        Effect
===========  ========================================================================
``rst_dp``   The chains, flags, AGCs (initial code) and slot assembly restart. The
             configuration is sent again and applied at the next frame start F,
             with an NCO restart for every pair at band sample 8F. The cancellers
             use zero taps up to residual R+15 and bank R (zero state plus C) from
             R+16 to R+47, both mode 0. A slot is presented at every slot phase
             after the reset, restart slots first (section 9.4).
``rst_est``  Tap state cleared, entries restart at S. The cancellers keep the
             bank they last swapped in (``swap_index``), with its state byte, up
             to residual R+15 and use bank R (zero state plus C, mode 0) from
             R+16 to R+47. C, its pending set and every commit, clear and
             snapshot toggle are kept, a snapshot in progress is abandoned and
             its request waits. Slots and latency are unaffected.
``rst_reg``  The applied configuration is kept. The bundle is sent again after the
             release and applied at a new frame start, with no NCO restart unless
             a word changed. Status counters are sent again. The flipped commit
             toggles switch both bands to C = 0 at that frame start.
===========  ========================================================================

No swap is made, and no late flag set, for a boundary below R. A bank swap
that falls while the crossing is in reset is skipped in the same way.

9.3 Observable indices
----------------------

The sample indices that a testbench needs are held in the registers listed in
the following table (hierarchy below ``rfe_datapath``).

========================================  =========================================
Register                                  Meaning
========================================  =========================================
``configuration.next_index``              frame start F of the last configuration
``configuration.apply_count``             configurations scheduled since ``rst_dp``
``band_estimator[b].feed.restart_index``  restart sample R of band b
``band_estimator[b].feed.restart_valid``  R is known
``band_estimator[b].feed.swap_index``     boundary N of the bank in use
``band_estimator[b].estimator.last_tag``  tag of the last entry taken
========================================  =========================================

9.4 Slots after a datapath reset
--------------------------------

Let T be ``dp_count`` in the last cycle in which the datapath's reset leaves
are asserted, which is the first cycle with the ``rst_dp`` branch low. The
slot assembly presents slot n at ``dp_count == 8n + 104`` for every n with
``8n + 104 >= T + 2``, so the slot index runs on without a gap from the
first slot after the reset, whatever the phase of T in the frame.

Residual n reads band samples from 8n-183 on (section 7.1, with the mirror's
d[n-2]). The CIC integrators are held at zero for 24 cycles after the
reset, until the mixer pipeline ahead of them has filled, so the first band
sample that they take is T+8. The channel FIR keeps its history from before
the reset. Residual n is
therefore equal to that of a chain started from zero at the reset once
8n-183 > T, that is 8n >= T+184, or n >= (T + 191) div 8. With the 32-tap
filter of release 1.0 the bound was 8n-151 > T and the slots began at
(T + 159) div 8. Every slot below that index is a restart slot, as given in
the following table.

=====================  =========================================
Field                  Restart slot
=====================  =========================================
``slot_payload``       zero
``slot_band_ok``       zero
``slot_carrier_ok``    zero
``slot_gain``          48 (the AGC's initial code) for every carrier
``slot_state``         zero (mode 0)
=====================  =========================================

The restarted chain delivers its first output below (T + 191) div 8 at
every phase of the test in section 12, so the restart slots cover the time
in which it has none. From n = (T + 191) div 8 on, the slots carry the
carrier outputs, with ``band_ok`` clear for n below (T + 496) div 8, because
``band_valid`` is counted from band sample T+1.

The link therefore carries, after a datapath reset, empty slots up to its
first accepted frame start, restart slots up to n = (T + 191) div 8, and
then carrier outputs (Baseband Link, section 5).

10 Configuration
================

The ``cfg_*`` inputs other than the committed sets and the snapshot fields
cross from ``clk_reg`` as one 216-bit bundle through ``rfe_handshake``, sent
whenever the bundle changes and again after any reset of the crossing. Bits
215 to 209 hold a constant 1, the four clear toggles and the two commit
toggles. On ``clk_dp`` a new bundle is scheduled for the first frame
start F after sample ``dp_count[31:3] + 2``, and the next one waits until
sample F+32, when every stage has taken the previous one. Each stage switches
when its own sample index reaches F, as listed in the following table.

====================================  ================================================
Setting                               Takes effect
====================================  ================================================
NCO word, ``nco_restart``             band sample 8F (restart only for a changed word)
CARRIER_ENABLE (AGC)                  AGC input sample F
AGC_TARGET                            AGC decision at the end of frame F
CARRIER_ENABLE (``slot_carrier_ok``)  slot F
EST_ENABLE, EST_STEP                  requests and slots of samples m >= F
EST_STEP.LEVEL                        v of samples n >= F
commit toggle (C)                     bank N, the first boundary at or after F, used
                                      from residual N + 16 (section 5.4)
clear toggle of a pair                before the slot of sample m = F (section 5.3)
test path                             slot F (section 8)
====================================  ================================================

The pending bundle is held in groups of 64 bits, and every group is written
and loaded by its own registered copy of the enable. The scheduling logic
sees the arrival and ``dp_count`` one cycle late, so F is the same as if it
saw them at once, and the pending value appears two cycles after the
decision. Every stage takes the pending value, F and the valid flag through a
registered copy next to it, and every chain takes its NCO word and its AGC
settings the same way. The NCO apply strobe is formed three cycles ahead
and reaches each chain through two registered copies. The AGC target
switches with the output settings after the AGC output of sample F-1 and
reaches each AGC in the cycle after the decision that ends frame F-1, so
that decision still uses the old target.

11 Latency
==========

Every carrier has the same latency, fixed by ``dp_count``. The stages are
listed in the following table, in ``clk_dp`` cycles after band sample 8n.

====================================  ======  ==========
Point                                 Cycle   Time
====================================  ======  ==========
``d_strobe`` of n (carrier front)     8n+58   472 ns
``d_strobe`` of n+2, residual starts  8n+74   602 ns
residual n leaves the canceller       8n+93   757 ns
AGC output of n                       8n+99   806 ns
``slot_strobe`` of n                  8n+104  846 ns
====================================  ======  ==========

From the last band sample of output n's own window (8n+7) to its
``slot_strobe`` the latency is 97 cycles (789 ns). The canceller, with its
wait for ``d'[n+2]``, accounts for 35 cycles (285 ns).

12 Verification
===============

The unit testbenches run with ``tests/run_dsp_est_units.sh``, which also
checks that every mutant and bad case fails, and the comparison with the
bit-exact model runs with ``tests/run_datapath_vs_model.sh``. The results are
listed in the following table. With the split tap set the comparisons of
``tests/run_model_tests.sh`` (``dp_short``, ``dp_changes``,
``dp_changes_no_target``, ``dp_gear``, ``dp_gear_limits``, ``dp_resets``,
``dp_boost1`` and ``dp_boost3`` with their bad cases and mutants) were run
again with every C at zero and LEVEL 0, and gave the slot counts below
unchanged. ``front_gap``, ``dp_full`` and the suppression runs were not run
again.

===============================  =============================================================
Testbench                        Result
===============================  =============================================================
``tb_est_forward``               31,891 slots and 174,910 write-backs equal to a register
                                 reference on random traffic with full-scale samples,
                                 8,125, 7,953, 7,830 and 7,983 slots at BOOST 0 to 3,
                                 forwarding at distances 1 to 4 used 6,552, 128, 7,272 and
                                 282 times, 159 tag errors counted as in the reference;
                                 11,600 pairs of even and odd words equal to the reference
                                 with random C (4,843 of them saturated), 302 switches of C
                                 at the marked publish with no pending-set error, 771 pair
                                 clears on random entries, 52 snapshots equal to the
                                 reference state of their boundary and still held when
                                 the next one was asked for (51 checks)
``tb_est_forward``, primitive    the same with the MULT18X18D cell model (``RFE_PRIMITIVES``)
``tb_est_forward``, mutant       ``tests/cases/est_no_forward.sed``,
                                 ``est_forward_short.sed`` and ``est_boost_previous_slot.sed``
                                 (boost from the held sum of the previous slot) fail;
                                 ``est_odd_not_conjugated``, ``est_c_lag_not_reversed``,
                                 ``est_switch_early`` (also 293 pending-set errors),
                                 ``est_clear_sums_kept``, ``est_clear_takes_forward``,
                                 ``est_snapshot_every_publish`` and
                                 ``est_snapshot_done_early`` fail
``tb_canceller``                 39,988 residuals of an even and an odd canceller equal to
                                 the residual formula, 14,499 of them saturated, random bank
                                 swaps and zero taps
``tb_canceller``, mutant         ``tests/cases/canceller_no_reverse.sed`` fails
``tb_dp_est``                    slot latency 104 constant through a datapath reset, an
                                 estimator reset and the test path, minimum publish margin
                                 29 cycles, no bank written while in use, image of a tone
                                 pair at 0.5 dB and 3 degrees down to -88.6 dB, estimator
                                 reset released on 24 consecutive ``clk_est`` edges around
                                 the first entry of a restart with no entry refused; v of
                                 all 53,891 entries of each band equal to the formula of
                                 section 4.1 (1,695 with LEVEL 1), C switched at the first
                                 boundary at or after its frame start (2 commits in band A,
                                 1 in B), bank R equal to the committed C after 4 restarts
                                 of each band, one of them with a commit made after the
                                 reset, a clear of pairs 0 and 3 marked only in the entry
                                 m = F and none after the datapath reset, a snapshot of
                                 each band equal to the states of its boundary
``tb_dp_est``, slow ``clk_est``  ``tests/cases/est_late_slow_clock.args`` (70 MHz) fails
                                 with the late assertion and ``sts_est_late`` set
``tb_dp_est``, mutant            ``tests/cases/feed_no_fifo_wait.sed`` (restart without the
                                 wait for the FIFO) fails, 3 of the 24 releases lose the
                                 first entry in both bands
``tb_mult18``                    ``rfe_mult18`` equal to the product, behavioural and with the
                                 MULT18X18D cell model, 20,000 operand pairs
``tb_datapath`` (model)          every slot (4,334) of ``dp_short``, ``front_gap``,
                                 ``dp_changes`` and ``dp_changes_no_target`` equal to the
                                 bit-exact model
``tb_datapath``, gears           every slot (19,950) of ``dp_gear`` equal to the model, with
                                 every pair through the acquisition and tracking gears 0 to
                                 3, a TRACK cap, GEAR, ACQ and ACQ_UPDATES written mid-gear
                                 and GEAR 0 then 1, which must keep the shift at TRACK
``tb_datapath``, gears, mutant   ``dp_gear_bad`` (the model told GEAR 2) fails by comparison
``tb_datapath``, resets          ``dp_resets``: eight 12-cycle datapath resets with T mod 128
                                 = 0, 17, 34, 51, 68, 85, 102 and 119 and eight 3-cycle
                                 resets with T mod 128 = 8, 25, 42, 59, 76, 93, 110 and 127
                                 (every slot phase and eight points of a 16-slot frame
                                 each), bands running throughout, 8,027 slots equal to the
                                 model in payload, flags, gain and state, each reset
                                 followed by slots without a gap
``tb_datapath``, resets, bad     ``dp_resets_bad`` (restart slots end at (T + 183) div 8 in
                                 the model) fails, one slot per reset (16)
``tb_datapath``, boundary        on ``dp_resets``, ``tests/cases/dp_clean_early.sed``
mutants                          (CLEAN_LEAD 183) fails on 16 slots and
                                 ``dp_clean_lead_135.sed`` (CLEAN_LEAD 135) on 112
``tb_datapath``, gear limits     ``dp_gear_limits``: 4,334 slots equal to the model, with the
                                 hook loading pair 0 at gear 8 and 40 slots before the
                                 2^23 cap (the pair rises to gear 9), pair 2 at gear 15
                                 and 20 slots before the saturation of its count (it
                                 rises to gear 16 only when TRACK is raised afterwards),
                                 and an estimator reset in mid-run (R 2016, bank 1952 kept);
                                 the testbench checks that the hook loaded exactly twice,
                                 at its entries, and that every EST_STATE value (10, 7 of
                                 them with a pair tracking) is carried by the slots around it
``tb_datapath``, limits, bad     ``dp_gear_limits_bad`` (the model without the cap) fails
                                 (1,216 slots)
``tb_datapath``, limit mutants   on ``dp_gear_limits``, ``tests/cases/est_gear_no_cap.sed``
                                 (cap at 2^24) fails on 1,216 slots,
                                 ``est_gear_count_wraps.sed`` (count wraps) on 672,
                                 ``est_hook_any_tag.sed`` (hook loads at every entry) on
                                 2,272 slots and the hook count, and ``dp_state_swap.sed``
                                 (pairs 0 and 2 swapped in EST_STATE) on 4 register values
``tb_datapath``, boost           every slot (4,334) of ``dp_boost1`` (BOOST 1) and
                                 ``dp_boost3`` (BOOST 3, then 1 and 3 again through EST_STEP
                                 writes) equal to the model; the other cases run BOOST 2,
                                 the reset value, up to their first EST_STEP write
``tb_datapath``, boost mutants   ``tests/cases/est_boost_previous_slot.sed`` fails on
                                 ``dp_boost3`` (4,096 slots), ``est_boost_sums_kept.sed``
                                 (held sums kept over an estimator reset) on ``dp_resets``
                                 (4,827 slots)
``tb_datapath``, flag mutants    ``tests/cases/dp_spoil_short.sed`` (NCO window ends at F+21)
                                 fails on ``dp_changes`` (1 slot), ``dp_restart_flag.sed``
                                 (flag kept on the zero taps of a restart) on ``dp_resets``
                                 (108 slots)
``tb_dp_est``, late alone        ``clk_est`` stopped for 330 ns once after an entry that
                                 ends a bank period: the swap finds both banks late,
                                 ``sts_est_late`` is 11, no overflow, tag error, drop or
                                 refused entry
``tb_dp_est``, late, mutant      ``tests/cases/feed_no_late.sed`` (late flag never set)
                                 fails
``tb_dp_est``, calibration       ``feed_commit_bank_late`` (switch a bank late),
mutants                          ``feed_clear_sample_late``, ``feed_clear_first_bundle``,
                                 ``feed_level_larger_code`` (pair 1 takes the larger
                                 code), ``feed_level_ignored``, ``est_no_reload`` and
                                 ``est_pending_reset`` (pending set cleared by a reset,
                                 no reload) fail
``tb_regs_cal``                  EST_STEP reset with LEVEL 1, shadow, commit, refusal,
                                 clear and snapshot fields, the snapshot read map and a
                                 register reset as a commit of zeros, every one of 118
                                 reads answered 2 cycles after ``bus_read``; the mutants
                                 ``regs_commit_while_busy``,
                                 ``regs_committed_follows_shadow``, ``regs_reset_no_commit``,
                                 ``regs_clear_toggle_reset``, ``regs_snap_done_kept``,
                                 ``regs_level_reset_off`` and ``regs_snap_word_order`` fail
level table                      ``model/gen_level_table.py --check`` passes, and fails
                                 against the table for M_REF 7
===============================  =============================================================
