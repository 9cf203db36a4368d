..
   ===========================================================================
   clocking.rst : clock and reset plan
   ===========================================================================

#########################
Clock and Reset Plan
#########################

1 Design
========

Two PLLs generate the internal clocks. The datapath PLL runs from the
122.88 MHz reference, which also clocks both ADCs, so the ADC clocks are
frequency-locked to the datapath clock but of unknown phase. The local PLL
runs from the 25 MHz oscillator, so the register bus and the HyperRAM work
before the reference is present. Both PLLs are instantiated in
``rtl/io/rfe_clocks.v``.

Every domain has its own active-high reset, asserted asynchronously and
released through ``rfe_reset_sync`` in that domain. Every clock crossing uses
a structure of ``rtl/common/``, and a reset of either end of a crossing resets
both of its ends.

2 PLLs
======

2.1 Limits
----------

The dividers are checked against the ECP5 PLL limits in the following table.
With feedback from CLKOP, the VCO runs at the input frequency divided by
CLKI_DIV and multiplied by CLKFB_DIV and CLKOP_DIV.

=========================  ===================
Quantity                   Legal range
=========================  ===================
Input (CLKI)               8 to 400 MHz
PFD (CLKI / CLKI_DIV)      3.125 to 400 MHz
VCO                        400 to 800 MHz
Output                     3.125 to 400 MHz
=========================  ===================

2.2 Datapath PLL
----------------

The datapath PLL is the lower-right corner PLL, with its input on the LVDS pair
U16/T17. CLKI_DIV is 1, so the PFD runs at 122.88 MHz. CLKFB_DIV is 2 and
feedback is taken from CLKOP, so the VCO runs at
122.88 x 2 x 3 = 737.28 MHz. The link edge clock must be CLKOP or CLKOS,
because CLKOS2 and CLKOS3 have no route to an edge clock, and it is CLKOP.
The outputs are listed in the following table.

=======  ========  ======  =======  ==================  ==================
Output   Divider   CPHASE  FPHASE   Frequency           Net
=======  ========  ======  =======  ==================  ==================
CLKOP    3         2       0        245.76 MHz          ``clk_link_pll``
CLKOS    6         5       0        122.88 MHz          ``clk_dp``
CLKOS2   8         7       0        92.16 MHz           ``clk_est``
CLKOS3   6         6       4        122.88 MHz, 90°     ``clk_dp90``
=======  ========  ======  =======  ==================  ==================

CPHASE equal to the divider minus one places an output at zero phase, so the
rising edges of CLKOP and CLKOS coincide every 8.14 ns and CLKOS2 shares one
of them every 32.55 ns. CLKOS3 is one CPHASE step and four FPHASE steps later
than CLKOS. That is 1.5 VCO periods or 2.03 ns, a quarter of the ``clk_dp``
period, and ``clk_dp90`` is used only by the start detector of the elastic
buffers (section 5.2).

The FPHASE step is taken as one eighth of a VCO period, which is how the
Trellis PLL calculator (``ecppll``) splits a phase into CPHASE and FPHASE. It
was not confirmed against the ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and
Usage Guide, so it is an assumption, and ``clk_mem90`` (section 2.3) rests on
it too. The project's EHXPLLL model delays every output by
CPHASE - DIV + 1 + FPHASE / 8 VCO periods, and ``tb/unit/tb_dp_quarter.v``
checks on ``rfe_clocks`` that ``clk_dp90`` rises 2,034.5 ps (within 1.1 ps)
after ``clk_dp`` and falls half a period later. It fails when CLKOS3 loses
its FPHASE or when the model ignores it.

The start detector does not depend on the step size alone. If CPHASE counts
whole VCO periods and the four FPHASE steps add less than one, ``clk_dp90``
lies between 1.36 and 2.71 ns after ``clk_dp``, and the chosen sampler is
then at least 1.36 ns from the write edge instead of 2.03 ns. Section 5.5
gives the budget for both cases.

2.3 Local PLL
-------------

The local PLL is the upper-left corner PLL, with its input on pin A6. CLKI_DIV
is 1 (PFD 25 MHz), CLKFB_DIV is 4 and feedback is taken from CLKOP, so the VCO
runs at 25 x 4 x 6 = 600 MHz. The outputs are listed in the following table.

=======  ========  ======  =======  ==============  ==================
Output   Divider   CPHASE  FPHASE   Frequency       Net
=======  ========  ======  =======  ==============  ==================
CLKOP    6         5       0        100 MHz         ``clk_mem``
CLKOS    6         6       4        100 MHz, 90°    ``clk_mem90``
CLKOS2   12        11      0        50 MHz          ``clk_reg``
CLKOS3   off
=======  ========  ======  =======  ==============  ==================

CLKOS is one CPHASE step and four FPHASE eighths later than CLKOP, which is
1.5 VCO periods or 2.5 ns, a quarter of the 10 ns memory period.

nextpnr-ecp5 derives the output constraints from the input frequency in the
constraint file and the dividers above. The ENCLK inputs are tied high.

2.4 Global clock routing
------------------------

nextpnr promotes ten clocks to the primary clock network, each through a
DCCA that it inserts. In each of the twelve full-device logs that were
checked, all four seeds of run 21 among them, its global router routed eight
of them and left ``clk_dp`` and ``clk_est`` with no routing at all, without a
warning. The routed figures of seed 1 of run 21 are given in the following
table.

=======================  ==============  ================================================
Clock                    Sinks routed    Evidence
=======================  ==============  ================================================
``clk_dp``               0 of 48,926     empty ROUTING attribute in ``routed.json``
``clk_est``              0 of 4,960      empty ROUTING attribute in ``routed.json``
other eight clocks       all             ``routing clock net ... using global 0`` to ``7``
=======================  ==============  ================================================

The bitstream configuration of that run agrees: 9,253 of the 10,322 logic
tiles that hold flip-flops have no clock connection. nextpnr's timer gives a
global clock net zero delay and never looks at its routing, so the timing
report met ``clk_dp`` and ``clk_est`` all the same. A design routed this way
does not work, and ``flow/routed_delays.py`` fails on any global clock that
does not reach every sink (section 7).

The router takes the clocks in the reverse of their promotion order, so the
largest clocks come last, and gives each the lowest free global. The two
clocks left out are the last two, and both also clock block RAM and
multipliers. ``tests/cases/crossings/global_order_top.v`` reproduces this
with ten input clocks, four of which also clock a DP16KD. Placed and routed
with nextpnr-ecp5 alone (``--lpf-allow-unconstrained``, as it has no pins),
it leaves two of the four block RAM clocks unrouted with
``OWN_BUFFERS`` at 0. With ``OWN_BUFFERS`` at 1 the six flip-flop clocks have
DCCA instances of their own, the four block RAM clocks are routed first on
globals 0 to 3, and all ten are routed. That only globals 0 to 7 can reach a
block RAM or multiplier clock was inferred from these runs and not confirmed
in nextpnr's source. Giving the flip-flop-only clocks of ``rfe_clocks`` their
own DCCA was not tried on the full device.

The read strobe clock (``capture.pins.rwds_delayed``) passes a DELAYF and an
inverting detour LUT, and each DQ input a DELAYF of its own. Their LOADN,
MOVE and DIRECTION inputs are driven from ``clk_mem`` registers. The taps
move only between calibration reads, while CS_N is high and the strobe
buffer is held clear, so no strobe or DQ edge is in flight when a delay
changes (Capture Engine and HyperRAM Controller, section 4.7).

3 Resets
========

3.1 Generation
--------------

The reset of every PLL-clocked domain comes from ``rfe_domain_reset``. It is
asserted while the PLL of the domain is unlocked or the domain's bit in the
RESET register is set, and released three cycles of the domain clock after
both conditions clear. The register domain has no RESET bit. The ADC domains
are held in reset by the recovery sequence of their band (section 4). The
resets are listed in the following table.

===========  ================  ===============================================
Domain       Reset             Asserted while
===========  ================  ===============================================
ADC A, B     ``rst_adc``       band recovery holds it (clock absent or
                               faulty, RESET.ADC bit set, datapath reset)
Datapath     ``rst_dp``        datapath PLL unlocked or RESET.DP set
Estimator    ``rst_est``       datapath PLL unlocked or RESET.EST set
Link         ``rst_link``      datapath PLL unlocked or RESET.LINK set
Memory       ``rst_mem``       local PLL unlocked or RESET.MEM set
Register     ``rst_reg``       local PLL unlocked
===========  ================  ===============================================

The datapath reset reaches its 6,300 loads through a tree of kept registers,
because a single net from the synchronizer spanned the device and limited
``clk_dp``. The synchronizer drives six branch registers (the chains of band
A, the chains of band B, the rest of the datapath, ADC A, ADC B, and the link,
capture and top level), and each branch drives leaf registers beside their
consumers (one each for the NCO and decimation chain, canceller, AGC and
control of every chain). Every ``clk_dp`` consumer is exactly two registers
after the synchronizer, so the whole domain still enters and leaves reset in
one cycle, two cycles after the synchronizer output.

The register reset reaches its 1,186 loads through a tree of its own. The
synchronizer drives one kept leaf register (``rfe_reset_leaf``) for each unit
of the register domain. A leaf is set asynchronously by the synchronizer and cleared on the next
``clk_reg`` edge after it. The register reset is therefore asserted at every
consumer as soon as the local PLL loses lock, as before, and released four
``clk_reg`` cycles (80 ns) after the PLL locks again, one cycle later than
the synchronizer alone. All seven leaves are cleared on the same edge, so
every unit of the register domain leaves reset in the same cycle, and the
memory reset (four ``clk_mem`` cycles, 40 ns) is still released first. The
hop from the synchronizer to each leaf is timed on ``clk_reg`` as a setup
check into the leaf's LSR. The leaves and their loads in synthesis are given
in the following table.

=======================  ==============================================  =====
Leaf                     Unit                                            Loads
=======================  ==============================================  =====
``reg_reset_regs``       register file (the net ``rst_reg``)             372
``reg_reset_capture``    capture engine                                  245
``reg_reset_spi``        SPI slave                                       192
``reg_reset_adc_a``      ADC band A                                      114
``reg_reset_adc_b``      ADC band B                                      114
``reg_reset_datapath``   datapath status and configuration crossings     95
``reg_reset_link``       link counter crossings                          54
=======================  ==============================================  =====

Nothing fixes where a leaf is placed. Because the leaves share the
synchronizer's net, HeAP tends to keep them together inside the bounding box
of their loads, so a leaf can lie tens of tiles from some of its loads. Every
such route is a ``clk_reg`` path, and no net of the tree is wider than the
register file's.

The memory reset reaches its 448 loads through a third tree. Every LSR load
lies in the capture engine and all but two in the HyperRAM controller, so the
leaves split the controller's registers by function. The synchronizer drives
five kept leaves inside the capture engine and one at the top level, which
feeds STATUS.IN_RESET. A leaf is set asynchronously by the synchronizer and
cleared on the next ``clk_mem`` edge after it, as in the register tree. Every
``clk_mem`` register therefore leaves reset on the same edge, four
``clk_mem`` cycles (40 ns) after the local PLL locks or RESET.MEM is cleared,
one cycle later than the synchronizer alone. The write and read leaves also
drive the capture engine's write and read path resets, so each path still
leaves reset through its own synchronizers after the controller. START and
READ are refused until MEM_READY rises, 150 us after the reset ends, so the
added cycle changes no rule at the ports. The leaves and their loads in
synthesis are given in the following table.

=====================  ==================================================  =====
Leaf                   Registers                                           Loads
=====================  ==================================================  =====
``mem_reset_write``    write bookkeeping, FIFO head flags, write path      138
``mem_reset_read``     read stream and read-back word, read path           132
``mem_reset_cal``      read capture calibration                            84
``mem_reset_control``  sequencer, set-up and burst start decisions         72
``mem_reset_pins``     controller pin outputs and ``hyperram_io``          22
``mem_reset_status``   STATUS.IN_RESET synchronizer                        1
=====================  ==================================================  =====

The loads are LSR inputs, except for the status leaf, whose one load is the
D input of its synchronizer. The other leaves also drive 1 to 21 LUT inputs
each. The controller applies its reset groups after its next-state logic, so
that each group takes its own leaf, and MEM_ID, which is not reset, holds
through a memory reset as before.

3.2 Effect of a single-domain reset
-----------------------------------

A reset of one domain resets every crossing that it ends, and the far end of
each such crossing refuses transfers until the crossing leaves reset. The free
running sample counter ``dp_count`` is cleared only when the datapath PLL loses
lock. The effects on the ADC bands are given in the following table. The other
units state their own in their datasheets.

===========  =================================================================
Reset        Effect on the ADC bands
===========  =================================================================
ADC A or B   The band stops, ``band_valid`` falls and the samples are zero.
             When the reset ends, the band restarts as after a clock loss
             (section 4) with the stored lane settings and start record, and
             every sample keeps its latency. The 1,024 cycles of running
             clock are counted during the reset too, so after a longer reset
             the band is valid again once its lanes have reloaded, about 520
             ADC cycles after the release. The other band runs on.
Datapath     Both bands stop and restart as above, with the same latency,
             but the cycles of running clock are counted from the release.
             Their loss and drift counts are cleared.
Register     Band traffic is untouched. The band status reads zero until the
             next status transfer (under 1 us), and a START write that was
             still waiting is dropped.
===========  =================================================================

The lane settings and the start records are never reset. Only configuration
of the device clears them.

4 ADC clock loss and recovery
=============================

Each band watches its ADC clock in the datapath domain. The ADC domain flips a
free-running toggle every 8 ADC cycles, and the datapath domain declares the
clock lost when the synchronized toggle has not changed for 16 cycles. A
running clock changes it twice in every 16-cycle window whatever its phase.
The elastic buffer fill check (section 5.3) declares a fault for shorter
gaps, runt pulses and slips.

On a loss or a fault the band leaves its running state at once. The output
samples already in flight are voided, ``band_valid`` falls and the samples
become zero, and the ADC domain is held in reset. The loss count in the band
status is incremented. Recovery then runs without host action:

1. The clock must be seen running for 1,024 consecutive datapath cycles.
2. The ADC domain leaves reset and reloads every lane delay from the lane
   store, which takes about 520 ADC cycles. Samples written meanwhile are
   marked invalid.
3. The write side of the elastic buffer runs from its first cycle out of
   reset, and the read side places its pointer from the stored start record.
4. The band runs again, and ``band_valid`` rises once samples from the
   reloaded lanes reach the output, in a cycle where ``dp_count[2:0]`` is 0.

5 Elastic buffer
================

5.1 Structure
-------------

Each band writes one sample per ADC cycle into a 16-entry LUT RAM with a
4-bit write pointer, and reads one sample per datapath cycle. The Gray-coded
write pointer is sampled on both edges of ``clk_dp``, each through two flops,
and the falling-edge copy is retimed to the rising edge. The two samplers
give two fills, one per read edge, each measured against the read pointer.

Two more samplers take the same pointer on both edges of ``clk_dp90``, each
through two flops, and their falling-edge copy is retimed to the rising edge
of ``clk_dp90``. They never place the pointer. They form the quarter
detector of section 5.2, whose one-bit result is registered in ``clk_dp90``
and relaunched into ``clk_dp``.

5.2 Start rule
--------------

Latency depends only on where the read pointer is placed relative to the
write pointer, never on when either side starts. On a start, the read pointer
is placed so that the fill seen by one sampler equals that sampler's target.
The start record holds the target of each sampler and the sampler that sits
nearest the write edge, and the sampler in use is always the other one.

The first start after configuration takes the read edge from the quarter
detector. The two ``clk_dp90`` samplers sample the pointer a quarter cycle
after each ``clk_dp`` edge, so their samples differ by one exactly when the
write edge lies within a quarter cycle of the rising edge of ``clk_dp``, and
otherwise it lies within a quarter cycle of the falling edge. The sampler of
the other edge is used, which is then at least a quarter cycle (2.03 ns) from
the write edge, and the sampler of the near edge is marked NEAR in the record.
The sampler in use gets the target fill 4, and the other sampler's fill is
measured two cycles later and stored as its target. The record is then valid
and only configuration clears it. Every later restart and clock recovery
places the read pointer from the stored record, and measures the near
sampler's target again in the same way, so at any phase the same
pointer distance and the same latency result. The host can read the record
and write it back after a reload.

The quarter detector flips where the write edge passes an edge of
``clk_dp90``. There both ``clk_dp`` samplers are a quarter cycle from the write
edge, so either choice is safe, and a detector sample that resolves late only
picks the other safe sampler. A record restored at a phase that has moved by
less than a quarter cycle since it was made places the pointer from a sampler
that still takes the same write, so the latency is unchanged. The quarter
margin is reduced by the skew between the ``clk_dp`` and ``clk_dp90`` clock
trees and by the spread of the pointer's arrival at the sixteen sampler flops
of a band. The routed spread must stay within 1.0 ns
(``flow/check_detector.py``), which leaves 1.03 ns for the tree skew, flop
setup and hold, and jitter (section 5.5).

5.3 Fill check and drift
------------------------

Both fills are compared with their targets on every cycle. A fault is
declared when either fill is two or more away from its target, or when both
step together. A single sampler that steps by one is taken as drift of the
ADC clock phase through that sampler's edge. The sampler marked near may step
at any time, and its target follows it. The other sampler may take over only
after the near one has been quiet for 512 cycles, and it then becomes the
near one. A real gap moves both samplers within two cycles, so the second
step always finds the quiet count cleared and is declared a fault. After a
start, one hand-over is allowed at once, because nothing is known of the
write edge yet. That step clears the quiet count like any other, so a gap
right after a start is still declared a fault on its second step.

The record follows every accepted step, so a restart after drift places the
pointer with the sampler that is away from the write edge and keeps the
latency that the band had before the restart. Any decision taken from a phase
must flip at some phase. Here the only flip is the choice of sampler at the
first start, and its result is kept in the record.

5.4 Latency
-----------

The latency of a band is set by the register stages of the capture, the two
flops of the pointer sampler, the registered fill, the target fill of 4
entries, the read register, the output delay of 3 cycles and the output
register. The unit testbench measures it from the ADC clock edge that starts
a sample to the start of the ``clk_dp`` cycle that carries it, with slip 1 on
every lane and before the lane delay. The results are given in the following
table, where the phase is the time of the ADC rising edge after a falling
edge of ``clk_dp``, so the rising edge of ``clk_dp`` is at 4,069 ps and the
edges of ``clk_dp90`` at 2,034 and 6,103 ps.

===========  ==========================  =========================
Phase (ps)   ``dp_count`` - sample       Latency
===========  ==========================  =========================
0            15                          14.5 cycles, 118.0 ns
2000         15                          14.25 cycles, 116.0 ns
2500         16                          15.19 cycles, 123.6 ns
4049         16                          15.0 cycles, 122.1 ns
4069         16                          15.0 cycles, 122.1 ns
8118         16                          14.5 cycles, 118.0 ns
===========  ==========================  =========================

Within that range the latency depends only on the ADC clock phase, and it
runs from 14.25 cycles (116.0 ns) just before the falling edge of ``clk_dp90``
to 15.25 cycles (124.1 ns) just after it. The step of one cycle falls where
the first start changes from the rising-edge to the falling-edge sampler, a
quarter cycle before the rising edge of ``clk_dp``, and the start record
keeps every later start on the same side of it. The change back to the
rising-edge sampler a quarter cycle after that edge causes no step, because
the retimed falling-edge copy reaches the read side in the same cycle as the
rising-edge copy would.

In the unit testbench a gap of one cycle is declared 4 cycles before the
first stale entry is read, because the target fill keeps 4 entries between
the sampled write pointer and the read pointer. The output delay of 3 cycles
adds to that margin, so a stale entry cannot leave the buffer marked valid.

5.5 Detector budget
-------------------

The skew between the two clock trees is not in nextpnr's timing report, which
gives every global clock net a delay of zero. ``flow/routed_delays.py``
therefore reloads the routed design in nextpnr-ecp5 and sums the pip delays
from each PLL output, through its DCCA, to the clock pin of every sampler. Its
sums of ordinary routes agree with the report to the picosecond (section 7).
On the global network, however, nextpnr gives every pip the same 50 ps, and
the Project Trellis timing database has no class for those wires, so a routed
tree figure counts clock resources and two trees of the same structure come
out equal. The skew of the device itself is carried as an assumed figure.

The budget of each band is given in the following table for seed 1 of
release run 21. The check fails if the sum exceeds 1.03 ns, if the spread
exceeds 1.0 ns, or if the margin left without any FPHASE offset is not
positive.

==============================================  =============  ================================================
Quantity                                        Band A, B      Source
==============================================  =============  ================================================
Pointer arrival spread at the 16 samplers       0.32, 0.27 ns  routed, ``detailed_net_timings`` of the report
``clk_dp90`` tree to the 8 quarter samplers     0.434 ns each  routed, nextpnr pip sum from CLKOS3
``clk_dp`` tree to the 8 edge samplers          none           ``clk_dp`` has no routing (section 2.4)
Tree skew of the device                         0.40 ns        assumed
Sampler setup and hold (M input)                0.232 ns       Project Trellis timing database, speed grade 8
PLL jitter and phase error, CLKOS to CLKOS3     0.20 ns        assumed
Sum without the routed skew                     0.832 ns       budget 1.03 ns
Margin left, FPHASE step of 1/8 VCO period      0.88, 0.93 ns  2.034 ns less the spread and the sum
Margin left, no FPHASE offset                   0.20, 0.25 ns  1.356 ns less the spread and the sum
==============================================  =============  ================================================

The assumed jitter and phase error were not compared with the ECP5 and
ECP5-5G Family Data Sheet (section sysCLOCK PLL Timing), and no published
figure was found for the skew between two primary clocks at neighbouring
tiles. The margins above leave out the routed skew, which run 21 cannot give,
so the detector budget is not checked on that run.

6 Clock crossings
=================

The crossings made by the ADC bands and the clock generation are listed in
the following table. Each bound is the largest routed delay allowed from the
launching register to the first capturing register, and for a bus also the
largest skew between its bits.

============  ============  ============================  ===============================  ===================
From          To            Signal                        Structure                        Bound
============  ============  ============================  ===============================  ===================
pins          ADC           12 data lanes                 DELAYF and IDDRX1F on the ADC    trained eye
                                                          clock pad
ADC           datapath      samples (25 bits)             16-entry LUT RAM, read 4 or      16.3 ns
                                                          more entries behind the write
ADC           datapath      write pointer (4 bits)        Gray code, two flops on each     8.14 ns, skew
                                                          edge of ``clk_dp``               8.14 ns
ADC           datapath 90°  write pointer (4 bits)        Gray code, two flops on each     8.14 ns, skew
                                                          edge of ``clk_dp90``             8.14 ns
datapath 90°  datapath 90°  retimed pointer copy          falling to rising edge of        4.07 ns
                            (4 bits)                      ``clk_dp90``, half a cycle
datapath 90°  datapath      quarter detector result       register relaunched three        5.00 ns
                            (1 bit)                       quarters of a cycle later
ADC           datapath      activity toggle               two flops                        8.14 ns
ADC           datapath      writing, training, error      two flops, levels                8.14 ns
datapath      ADC           band hold and ``rst_dp``      ``rfe_reset_sync`` in the ADC    none (asynchronous
                                                          domain                           assertion)
register      ADC           lane store (108 bits),        two flops, data held, samples    8.14 ns
                            change and train toggles      void for 8 cycles after a
                                                          change
ADC           register      training result (13 bits)     ``rfe_handshake``                8.14 ns, skew
                                                                                           8.14 ns
register      datapath      band reset bit                two flops, level                 8.14 ns
register      datapath      start record write (16 bits)  ``rfe_handshake``                8.14 ns, skew
                                                                                           8.14 ns
datapath      register      status and start record       ``rfe_handshake``, sent          8.14 ns, skew
                            (48 bits)                     continuously                     8.14 ns
ADC           lane I/O      DELAYF LOADN and MOVE         registered, MOVE 2 cycles high   none (held 16 ns)
                                                          and 2 low
============  ============  ============================  ===============================  ===================

Each ``rfe_handshake`` and ``rfe_async_fifo`` joins the resets of its two
ends and releases each end through its own three-flop synchronizer, the FIFO
through ``rfe_crossing_reset``. The ``src_busy`` output of a handshake is a
register of its own, so the logic that reads it starts at one flop placed
beside it. The register is set through its asynchronous input by the stage
before the source reset, so it is high in every cycle of that reset. It rises
with the request toggle and falls one source cycle after the synchronized
acknowledge matches the request, a cycle later than the toggles alone would
allow.

The quarter detector result leaves a ``clk_dp90`` register a quarter cycle
after a ``clk_dp`` rising edge and is taken by the next ``clk_dp`` rising edge,
6.10 ns later. Its bound keeps 1.10 ns of that for flop setup and the skew
between the two clock trees. The result is a level that changes only when the ADC phase
crosses a ``clk_dp90`` edge, where either value is safe, so a late capture
costs nothing but a cycle. nextpnr times ``clk_dp90`` alone like every other
clock, so these bounds are checked on the routed design by the crossing
check.

``rfe_async_fifo`` shows its head entry on ``rd_data`` while ``rd_empty`` is
low, and both flags are 1 while either end is in reset. The empty and full
flags are registers, decided a cycle ahead from the synchronized pointer, so
no pointer compare reaches the block RAM address. Each side therefore sees a
move of the other side's pointer on its third clock edge (two synchronizer
flops and the flag), and the level outputs are timed to agree with the flags. The sample RAM bound allows two datapath periods,
because an entry is read no earlier than two cycles after its pointer has
been sampled.

6.1 Estimator calibration crossings
-----------------------------------

The crossings of the calibrated set, the pair clear and the snapshot are
listed in the following table. The commit and clear toggles also travel in
the datapath configuration bundle, whose crossing is unchanged apart from
its width (216 bits).

============  ============  ============================  ==================================  ===================
From          To            Signal                        Structure                           Bound
============  ============  ============================  ==================================  ===================
register      estimator     commit toggle of each band    two flops (``commit_sync``)         10.85 ns
register      estimator     committed set (320 bits a     held bus, captured after the        10.85 ns, skew
                            band)                         toggle (``pending_taps``)           10.85 ns
estimator     register      applied commit toggle         two flops (``calibration_sync``)    10.85 ns
register      estimator     snapshot request toggle       two flops (``snapshot_sync``)       10.85 ns
estimator     register      snapshot done toggle          two flops (``calibration_sync``)    10.85 ns
estimator     register      snapshot buffer (16 words of  held bus, LUT RAM read without      10.85 ns, skew
                            64 bits) and index (16 bits)  a clock from ``clk_reg``            10.85 ns
============  ============  ============================  ==================================  ===================

The commit toggle and the committed set change on one ``clk_reg`` edge t0.
The toggle reaches the second flop of ``commit_sync`` on the second
``clk_est`` edge after it arrives, the change is registered on the third and
the pending set takes the bus on the fourth, so the set is sampled at least
three ``clk_est`` periods (32.6 ns) after t0 less the arrival bound, and
within five periods (54.3 ns) of t0. The bus then holds until the next
commit, which the register file refuses until the applied toggle has come
back, and that happens only at the switch, after the capture.

The pending set must be in place before the entry that marks its switch
reaches the estimator. That entry is the one of sample F + 1, and its path
from t0 is at least the following: the bundle leaves on the ``clk_reg`` edge
after t0 (20 ns), crosses its handshake (two ``clk_dp`` flops and the load,
24.4 ns), is scheduled for a frame start F at least two samples after it
arrives (130 ns), and the entry of F + 1 is written 8 + 99 + 13 = 120
``clk_dp`` cycles after band sample 8F (977 ns), before the entry FIFO adds
its own two ``clk_est`` flops. The entry therefore reaches the estimator more
than 1.1 us after t0, against 54.3 ns for the capture. The reload after an
estimator reset captures the bus on the second ``clk_est`` edge after the
release, and the first publish after it is the entry of R + 1, at least
three samples (195 ns) later.

The applied and done toggles leave estimator registers and reach
``clk_reg`` through the two flops of ``calibration_sync`` in
``rfe_datapath``, and the request toggle reaches ``clk_est`` through
``snapshot_sync``. The snapshot buffer and its index are written in the
cycles of the ten copy operations, and the done toggle flips in the cycle
after the last of them. It passes two ``clk_reg`` flops, and SNAP_DONE is set
on the next edge, so the last write lies at least two ``clk_reg`` periods
(40 ns) before DONE can be read as 1. The buffer is written again only after
a new SNAP, which clears DONE in the cycle of its write. The register file
presents the buffer address from a ``clk_reg`` register and takes the LUT
RAM output into the read data register a cycle later, a path inside
``clk_reg``.

7 Routed clock and reset delays
===============================

nextpnr reports no delay into the reset of an I/O or divider cell and none on
a global clock net, and it does not time the transfer inside an ODDRX2F.
``flow/routed_delays.py`` fills these gaps, and it was run by hand on seeds 1
and 2 of run 21 and on both seeds of the link test top. It reloads
``routed.json`` in nextpnr-ecp5 0.11.1, which restores placement and routing
from the JSON and runs the same script through ``--run``, and walks each net
from a sink back to its driver through the bound pips, summing
``getPipDelay``. nextpnr 0.11.1 does not export ``getWireDelay`` to Python,
and the agreement below with nextpnr's own route delay, which adds wire
delays, shows them to be zero on these routes. A global clock wire of a tile
that nextpnr binds with no pip (the G_HPBX, G_VPTX and G_HPRX views and the
bank edge clock) is joined to the branch, spine or feed wire that drives it.
The script then checks the figures in a second, plain Python step.

The pip sums are compared with nextpnr's own route delay on every traced
endpoint of the link and ADC nets, and, where a flip-flop drives the net, with
the arrival in the report less the clock to output of 0.395 ns. A difference
above 2 ps, or fewer than 50 arrivals compared, fails the check. The checks
and their outcome on seed 1 of run 21 are given in the following table.

========================================  ===================================  ================================================
Check                                     Run 21, seed 1                       Where
========================================  ===================================  ================================================
Pip sums against nextpnr and the report   15,309 and 2,468 endpoints, 0.0 ps   this section
Every global clock reaches every sink     fails, ``clk_dp`` and ``clk_est``    section 2.4
Gearing reset into 13 cells, 8.14 ns      met, 0.72 to 0.98 ns                 Link Clocking and Datapath Crossing, section 2.3
ODDRX2F SCLK clear of the ECLK edges      met on assumed cell delays, 0.40 ns  Link Clocking and Datapath Crossing, section 2.4
Divider phase margins                     not obtained, no ``clk_dp`` route    Link Clocking and Datapath Crossing, section 3.2
Detector budget of each band              not obtained, no ``clk_dp`` route    section 5.5
========================================  ===================================  ================================================

Seed 2 of the same run gives the same verdicts, with the gearing reset at 0.72
to 1.15 ns.

``flow/test_routed_delays.sh`` runs the check on made-up figures. It passes
the consistent case and fails each of these: a global clock short of its
sinks, a gearing reset over its bound, a missing reset sink, an arrival 10 ps
away from its pip sum, a missing sampler clock, a sampler tree 0.5 ns late,
an SCLK that can meet an ECLK edge, a detector margin below zero, a report
without net timings, a missing figures file, a missing routed design, and a
file that nextpnr cannot load.
