..
   ===========================================================================
   testbench.rst : top-level testbench and simulation models datasheet
   ===========================================================================

##########################################
Top-Level Testbench and Simulation Models
##########################################

1 Design
========

``tb/tb_top.v`` instantiates ``rfe_top`` on its board. Two ADC models
(``sim/adc_model.v``) drive the band pins from the 122.88 MHz reference clock
that also clocks the device, a 25 MHz oscillator feeds the local PLL, a link
receiver (``sim/link_rx_model.v``) takes the twelve link pads, a HyperRAM
model (``sim/hyperram_model.v``) answers the memory pins and an SPI host
(``sim/spi_host_model.v``) reaches the registers at 12.5 MHz. The ECP5
primitives that the RTL instantiates are simulated by the models in
``sim/ecp5`` and need no vendor library. The testbench talks to the device
only through its pins and registers, and every case checks itself and ends
with a PASS or FAIL line and the line ``N passed, M failed``.

Every check is derived from the receive front end datasheet and the unit
datasheets, not from the RTL. The short-frame build (``FRAME_LOG2`` = 4,
16 slots a frame) is used except where a case names the 64-slot build.

2 Simulation models
===================

2.1 ECP5 primitives
-------------------

The primitive models keep the port lists and parameters of the Yosys ECP5
cell library, one file per cell, so that both the RTL and a synthesized
netlist bind to them. Their behaviour is given in the following table.

================  ==========================================================================
Cell              Model
================  ==========================================================================
EHXPLLL           Measures CLKI over 8 cycles and then runs every output from one anchor
                  edge, so the outputs stay locked to CLKI without rounding drift. Output
                  phase is (CPHASE - (DIV - 1) + FPHASE / 8) VCO periods from the feedback
                  output. LOCK follows 64 CLKI cycles later (``+pll_lock_cycles``).
IDDRX1F           Q0 is D at SCLK rising edge n, Q1 is D at the falling edge after it, both
                  presented at rising edge n + 1.
DELAYF, DELAYG    Transport delay of 25 ps a tap (``+delay_step_ps``), taps 0 to 127.
                  LOADN low reloads DEL_VALUE. Each falling edge of MOVE makes one step,
                  DIRECTION 0 adding delay and 1 removing it. CFLAG is set when a move leaves
                  the tap at the end it moved towards.
ODDRX1F           D0 in the high phase and D1 in the low phase of the same SCLK cycle.
ODDRX2F           {D3..D0} taken at the SCLK edge and sent D0 first on the ECLK edges that
                  start at the next ECLK rising edge.
ECLKSYNCB         Clock gate, STOP resynchronized on two falling edges.
ECLKBRIDGECS      Clock select.
CLKDIVF           Divide by 2, output 200 ps after CLKI (``+clkdivf_delay_ps``). After RST
                  the first output edge falls on the first or the second CLKI edge, fixed by
                  ``+clkdivf_start`` or drawn for every restart from ``+clkdivf_seed``.
DCCA              Clock gate.
DP16KD            Widths 1 to 36, INITVAL, byte enables, write modes, output register,
                  resets and chip-select decode. The Yosys cell library holds it only as a
                  black box.
MULT18X18D        Signed or unsigned 18 x 18 product with the optional input, pipeline
                  and output registers.
================  ==========================================================================

For a netlist, the Yosys cell files ``common_sim.vh``, ``ccu2c_sim.vh``,
``cells_ff.vh`` and ``cells_io.vh`` are read in place with ``NO_INCLUDES``
defined, together with ``sim/ecp5``. ``cells_sim.v`` itself cannot be used,
because its DP16KD is a black box. ``tb/unit/tb_ecp5_cells.v`` compares a
synthesized block RAM and multiplier design (``tests/cases/ecp5_cells_dut.v``)
with its RTL in both simulators.

2.2 ADC model
-------------

Sample k of an ADC model belongs to reference cycle k. Its clock rises one
reference period plus the set phase after reference edge k, with drift and
random jitter added, and its lanes carry I[2j] and Q[2j] from the rising edge
and I[2j+1] and Q[2j+1] from the falling edge, each lane with its own skew.
A gap or a stop removes samples without renumbering the rest, so the stream
after a disturbance is the one an undisturbed run gives. The sources are a
counter (I = k + offset, Q = 5I xor 0x0F0), the alternating 0xAAA and 0x555
test pattern, a step, and a file of I and Q lines, whose sample k is line
k modulo the file length. The model records the pin time and value of its
last 4,096 samples for the checkers, and can write every sample that it sends
to a file.

The ADC model applies no quadrature mismatch of its own. Its lane skew is a
timing of the pins and leaves the sample values unchanged. The gain, phase,
sampling skew and baseband filter mismatch of I against Q are written into
the band file by the stimulus generator of the model, so the file is the
mismatched ADC output (Reference Model of the Carrier Chains, section 8). The
datapath testbench reads the same samples from ``dp_in.hex`` or the pipe of
``model/suppression.py``.

2.3 Link receiver
-----------------

The receiver samples every lane a quarter clock period after each clock edge,
aligns on the frame lane, rebuilds the 320-bit slot word and checks its CRC,
slot number, frame number and zero field. It keeps every slot word with the
time of the clock edge that starts its first bit.

2.4 HyperRAM model
------------------

The HyperRAM model stands for the S80KS2562, whose figures are those of
External Interfaces (section 4.3). It keeps the lowest 8 MiB and the top
1 KiB row of the part's 32 MiB as 16-bit words, which hold every capture and
the calibration block. A write elsewhere is counted as an error, and a read
elsewhere gives zero words. What the model answers and checks is given in
the following table.

====================================  =================================================
Figure                                Model
====================================  =================================================
Initial latency                       as set in CR0, fixed 2 x 7 clocks after a reset,
                                      counted from the third CK rising edge; with the
                                      6 clocks written, data starts on CK clock 15
Register space                        CR0 resets to 0x8F2F and must be written with
                                      fixed latency of 6 and drive code 0 (0x8F1F),
                                      CR1 reads 0xFFC1, ID0 0x0E86 and ID1 0x0001
                                      unless the testbench sets ``id_0``, ``id_1``
RWDS                                  high during the command, then low in the latency
                                      of a read and high with each upper read byte
CK to read data and RWDS              3 ns, inside tCKD and tCKDS
Write mask                            RWDS high masks the byte
CS_N low                              tCSM, 4 us at most
CS_N high between transactions        tRWR, 35 ns at least
Setup and hold of DQ and RWDS         tIS and tIH, 0.5 ns around CK edges
====================================  =================================================

Every violation, a CK that is not low when CS_N falls, and an access while
RESET_N is low is counted as an error, which fails the running case. So is a
register write that is not one word straight after the command to CR0 with
the wanted value, and any other access before CR0 has been written. The
model does not vary tCKDS within its range and has no refresh, so a
variable-latency transaction never gets a second latency count.

2.5 SPI host
------------

The host runs SPI mode 0 at 12.5 MHz by default. A transaction is the 16-bit
command, then 4 bytes a register for a write, or a turnaround byte and 4 bytes
a register for a read, so data bit k of a read is taken at SCLK rising edge
24 + k. The MISO sample point can be moved early by a set time to stand for
the pin, board and host delays, and the first SCLK edge can be moved against
the register clock.

3 Checks
========

3.1 Test path
-------------

While CONTROL.TEST_PATH is set, slot n carries band (c div 4) sample
t = 8n + 96 + (c mod 4) as {I, 4'b0000, Q, 4'b0000} for carrier c, as the datapath
datasheet gives it. The slot checker learns, for each band, the offset D
between band sample t and ADC sample k from the first valid slot, and then
requires for every slot:

- a carrier flagged valid carries exactly ADC sample t - D, and that sample
  was sent by the ADC,
- a carrier flagged invalid carries a zero payload,
- each band flag is the AND of the band's four carrier flags, and the gain
  words are zero.

Because D is held, every later slot also checks the latency to the sample.
The time from the ADC pin edge of sample 8n to the first bit of its slot at
the link pins is recorded and must not move by more than 200 ps in a case
without drift. Slots sent during a datapath or link reset and the 40 us after
it are not checked, and the receiver's CRC and sequence checks stay active
except during a link reset.

3.2 Latency in the carrier path
-------------------------------

The latency case measures two figures for every carrier with every NCO word
at 0 and the image taps at zero: the group delay of the linear-phase chain,
which baseband timing advance depends on, and the first response to a step.

With NCO words of 0 and zero image taps the chain from the ADC pins to the
link pins is linear-phase. The CIC (order 6, decimation 4) has a symmetric
response of 19 band samples and the channel FIR a symmetric response of
FIR_TAPS taps at 30.72 Msps, so the response of output n to band sample t is
symmetric about 8n - t = 2 FIR_TAPS, since the window of output n ends at band
sample 8n + 7 (Datapath, Image Canceller and Estimator, section 11). Output n
is presented at ``dp_count`` 8n + 104. The group delay is therefore
104 + 2 FIR_TAPS ``clk_dp`` cycles from band sample to slot, plus the capture
(ADC pin to band sample) and the link (slot to its first bit at the pins).
FIR_TAPS is read from ``rtl/dsp/fir_coeffs.vh``. The expected figures are
given in the following table.

==========================  =======================  =======================
Part                        32 taps                  40 taps
==========================  =======================  =======================
band sample to slot         64 samples, 168 cycles   80 samples, 184 cycles
capture                     13.25 to 15.25 cycles    13.25 to 15.25 cycles
slot to first link bit      73 to 90 ns              73 to 90 ns
ADC pin to link pin         1,548.0 to 1,581.3 ns    1,678.2 to 1,711.5 ns
==========================  =======================  =======================

The capture takes 14.25 to 15.25 cycles on trained lanes (Clock and Reset
Plan, section 5.4). The case runs untrained lanes, which lead their clock by
a quarter period and are taken a cycle earlier, so the lower end is one
cycle lower.

The group delay is measured with an impulse train. Both ADC models play a
train of 4,096 samples that holds one impulse (I = 0x600, Q = 0xD00) at
every phase of the 8-sample output period, 513 samples apart, and every
carrier is disabled first, so that every AGC holds its code. The response of
a carrier to exactly one of the eight impulses must be symmetric about one
output, word for word in I and Q, because rounding in the chain acts alike
on both halves. That impulse is the centre sample of that output. The group
delay of the carrier is the time from the ADC pin edge of the impulse to the
first bit of the slot of that output, and it must lie in the window of the
table. From the hierarchy the case also takes the band sample that carries
the impulse and requires 8n - t = 2 FIR_TAPS exactly, with n from the frame
and slot numbers of the slot, the capture part within its window and the
link part within 73 to 90 ns.

For the first response the carriers are enabled again and the input is held
at zero for 90 us, so that every AGC reaches its highest code (191), and a
step of 1000 on I and Q is applied to each ADC on a sample that is the centre
of an output as the impulses found it. The first response of a carrier is
the time from the ADC pin edge of the step sample to the first bit of the
first slot in which its payload is not zero. The first response moves by up
to 7 samples with the place of the step in the output period and by the
AGC's gain, because small outputs round to zero, so both are fixed.

The two figures are measured four times: after bring-up, after a datapath
reset (RESET.DP), after both START records are written back, which restarts
both bands as after a reload, and after the ADC B clock has stopped for 3 us
and band B has recovered alone. Both START writes and the clock stop must be
counted in LOSS_COUNT and the records must read back unchanged. In every
round both figures must be under 3 us, equal for the four carriers of a band
(same impulse and same slot), apart by less than one sample between the
bands, and within 100 ps of the first round.

3.3 Carrier path against the reference model
--------------------------------------------

The carriers case compares every slot of the carrier path, from the ADC pins
to the link pins, with the bit-exact reference model. Both ADC models play a
band file of 65,536 samples that ``tests/top_model.py`` writes from
``tests/cases/top_carriers.json`` with the stimulus generator of the model:
seven carriers of shaped noise at -12 to -32 dBFS and one empty carrier, with
0.5 dB and 3 degrees of quadrature mismatch in each band. After lane training
the datapath is reset once (start-up), and the host then writes NCO_FREQ0 to
NCO_FREQ3, AGC_TARGET, EST_STEP, CARRIER_ENABLE, EST_ENABLE and CONTROL (test
path off) over SPI and reads them back.

The testbench logs every sample sent by each ADC model, every slot word
rebuilt by the link receiver and every register word that the host writes,
decoded at the SPI pins and stamped with the ``dp_count`` of the cycle that
holds its 32nd SCLK rising edge. ``tests/top_model.py`` derives every
configuration, reset and restart from these writes and the rules of the
datasheets, never from the design. The windows that it uses are given in the
following table, in ``clk_dp`` cycles after the stamp of the write.

============================================  =========  ====================================================
Event                                         Window     Derivation
============================================  =========  ====================================================
``rst_dp`` rises after RESET.DP is set        4 to 14    slave action 40 to 60 ns, register, two tree
                                                         registers (SPI Register Bus, section 2.2, and Clock
                                                         and Reset Plan, section 3.1)
``rst_dp`` falls after RESET.DP is cleared    8 to 18    as above, plus the 3-flop release
Bundle arrives after a setting is written     5 to 24    register, send, two-flop handshake, load and valid
                                                         (about 0.1 us, Interface, section 7.2)
Bundle arrives again after RESET.DP clears    14 to 48   release, the 3-flop release of the register side of
                                                         the crossing, send and handshake
Estimator feed ready after RESET.DP clears    11 to 42   release, crossing and FIFO write side (Datapath,
                                                         Image Canceller and Estimator, section 9.1)
Estimator feed ready after RESET.EST clears   8 to 45    ``clk_est`` release, crossing and FIFO write side
Estimator crossing in reset after RESET.EST   4 to 16    slave action and asynchronous assertion
============================================  =========  ====================================================

A bundle that arrives at sample s is applied at the first frame start F
after s + 2, or, while the previous bundle is held, at the first frame start
after F + 34 of that bundle, a later arrival replacing one that still waits
(Datapath, Image Canceller and Estimator, section 10). After a datapath reset
the register values return at the frame start of the bundle sent again,
with an NCO restart of every pair, and the reset values apply until then.
The estimator restarts at R = S + 2 for the first AGC output sample S with
S mod 32 = 30 (on ``dp_count`` 8S + 99) that the ready feed sees. An
estimator reset alone also stops the bank swaps from the last swap before
it asserts (on ``dp_count`` 8N + 195), so the model is given a restart at R
that keeps bank N up to R. Every result must come out the same at both
ends of its window, or the comparison fails. The testbench places each write
so that it does (configuration words at cycle 8 (FRAME_SAMPLES / 2 - 2) - 14
of a frame, reset releases at cycle 150 of 512 and assertions at cycle 60 of
256).

``rst_dp`` and ``band_valid`` are logged from the hierarchy and their edges
must fall in the windows of the following table, in band samples. The model
follows the logged ``band_valid``, so the exact cycle within a window is the
design's own.

=========================================  ===================================================================
Edge                                       Window
=========================================  ===================================================================
band stops at a datapath reset             0 to 6 samples after the ``rst_dp`` window
band runs again after a datapath reset     1,500 to 1,600 samples after the ``rst_dp`` release window
                                           (1,024 cycles of running clock, about 520 ADC cycles of lane
                                           reload and the buffer, Clock and Reset Plan, section 4)
band stops at an ADC clock gap or stop     1 to 10 samples before the first sample never sent
band runs again after the clock returns    1,500 to 1,600 samples after the first sample sent again, on a
                                           multiple of 8
=========================================  ===================================================================

The offset between band sample t and ADC sample k is derived once, from the
latency given in the Clock and Reset Plan (section 5.4). Band sample t of ADC
sample k is the one whose ``clk_dp`` cycle starts 114.0 to 122.1 ns after the
ADC clock edge of k. The window is narrower than a period, so at most one
cycle qualifies, and the case fails if none does. No offset is searched for.
From then on every valid band sample at the datapath input is compared with
the ADC sample it must carry.

Each datapath reset starts a span, and the model is run once a span from the
reset state, on a bank boundary after both bands stopped and not after the
bundle sent again. A model run whose band sample 0 is ``dp_count`` T0 gives
output n - T0/8 for slot n, because slot n is presented at ``dp_count``
8n + 104. The slots from the last one before a reset up to slot 0 of the
first frame presented 3 cycles or more after it ends must be empty (Baseband
Link, section 5), the last one before the reset may be sent empty, and every
slot from that frame start on is compared, so the first outputs after the
start-up reset are compared as well.

Each slot is compared bit for bit with the model output: the eight 32-bit
carrier words, the eight carrier flags, the two band flags and the auxiliary
word. In slots 0 to 7 of a frame the auxiliary word is the model's
``{code, state}`` of carrier s. Slot 9 must carry ``band_valid`` of both bands
in the cycle in which the slot is presented and no estimator error. Slot 8
must carry, for each valid band, the start edges {VALID, RUNNING, FIRST, NEAR}
and the target fill of the sampler in use from the band's START record, read
over SPI before and after the run. A band may move from its first record to
its last once (a sampler hand-over after drift or a restart). The link takes
the slot 8 word one cycle after the slot is presented, and a band leaves
running one cycle before its ``band_valid`` falls, so in a slot 8 presented
2 cycles or less before that fall RUNNING may also read 0. Slots 10 and up
must be zero. Slots below (T + CLEAN_LEAD) div 8, where T is the last cycle
with the datapath's reset leaves asserted (one before the logged fall of
``rst_dp``), must be restart slots, with zero payload and flags and the gain
word 0x3000 in slots 0 to 7 (Datapath, Image Canceller and Estimator, section
9.4). CLEAN_LEAD (191 with 40 taps, 159 with 32) is taken from
``model/dp_resets.py``.

No top-level stimulus can see the restart-slot boundary moved one or two
outputs early, so the planted fault ``dp_clean_early.sed`` is equivalent at
this level. A datapath reset has two causes at the pins, RESET.DP and a loss
of lock of the datapath PLL, and both reach the ADC bands through the same
reset root as the datapath, in the same cycle. The bands then stay stopped
until their clock has been seen running for 1,024 cycles and the lanes have
been reloaded (Clock and Reset Plan, section 4), and the elastic buffer
drives zero samples while a band is not valid. The argument runs as follows
for the output m = (T + 183) div 8, the last restart slot, which the fault
presents as a carrier output:

1. The own chain of output m reads band samples from 8m - 167 > T on,
   because the bound 8n - 183 > T counts two outputs more for the mirror's
   d[n-2] (Datapath, Image Canceller and Estimator, section 9.4). None of
   its FIR history comes from before the reset.
2. The band samples that it reads, T + 8 to 8m + 7, are all zero, since
   the bands stop for at least 1,024 cycles, so its decimator output is 0.
3. The taps are zero for every residual below R + 48, so the mirror term,
   which may still hold history, is multiplied by zero.
4. band_ok is 0 because no band has been valid for 511 samples, so
   carrier_ok is 0, the AGC holds its initial code and the state is 0.

Output m is therefore a slot with zero payload and flags, the initial code
and state 0, which is a restart slot, whatever the phase of T and the
signal before the reset. The same holds for a boundary two outputs early,
since 8m - 167 >= T + 1 there. A boundary three or four outputs early was
also not seen in the released-late case (section 6.1), but there the stale
history is only numerically small and no argument covers it. The fault is
therefore marked equivalent in ``tb/run.sh``, with this argument, and stays
listed there. It is still built and run in the full set, which fails if a
span comparison ever catches it.

The datapath unit case ``dp_resets`` resets with the bands running, so the
outputs after each reset read live samples, and there both faults are
caught (section 6.1).

The case ``tests/cases/top_carriers_dp_phase.json`` is the same case with
every datapath reset released at cycle 363 of 512 (``+dp_release``) instead
of 150. Both bands run when each reset is asserted. The write placement
gives T mod 128 = 120, the first band sample of slot 15 of a 16-slot frame
and 8 samples before a frame start, where the carriers case has
T mod 128 = 36 (band sample 4 of slot 4). Residual (T + CLEAN_LEAD) div 8
then reads band samples from T + 1 on, so the boundary lies at its
tightest, and 18 restart slots follow each reset instead of 24 (22 and 28
with 40 taps).

The clock edge of ADC A drifts 2.1 ns earlier at 21 ps/us after the host
configuration. That takes its pin latency beyond the 122.1 ns end of the
window, while the offset and every sample stay as they were, through the
drift and the second datapath reset. After that reset the clock of ADC B
misses 4 cycles. Band B is flagged and recovers without the host, and band
A must run on undisturbed.

The full set adds ``tests/cases/top_carriers_events.json``, the same case
with ``+events=full``: an estimator reset alone, a link reset, and, after the
gap, a stop of 24 cycles of the ADC B clock, which is declared lost. A link
reset holds the lanes from the assertion window of its write until framing
resumes with slot 0 of the first frame after the release window (Interface,
section 6). The slots presented in that time may be missing at the pins.
Words received then are dropped by their receive time, which places a word
within 2 slots of its own number, so the slots excused are 4 wider on each
side. Every other slot must be received once and compared. The full set also
runs ``top_carriers_frame64.json`` with 64-slot frames, where every bundle of
the host configuration meets a held one.

Bad inputs change the expectations alone and are compared with the same
run: ``top_carriers_bad_nco.json`` adds 1 to the NCO word of pair 0,
``top_carriers_bad_offset.json`` moves band A by one sample,
``top_carriers_bad_late_config.json`` applies every configuration one frame
late, ``top_carriers_bad_write_time.json`` stamps every host write 40 cycles
late, which moves the reset windows, ``top_carriers_bad_aux.json`` expects
the slot 8 and slot 9 fields of each band from the other band, and
``top_carriers_events_bad_link_resume.json`` expects framing to resume one
frame before it can, ``top_carriers_bad_restart.json`` expects restart
slots for 256 slots more, and ``top_carriers_dp_phase_bad_restart.json``
expects the restart slots of the released-late case to end 47 outputs late,
on the first output whose state is no longer 0. Each must fail by a
comparison, with fewer slots matched than the good run or a verdict failed
that the good run passes, so a fault of the good run never counts for a bad
input. In the full set ``tests/cases/dp_config_frame_late.sed`` schedules
every bundle one frame late in a copy of ``rfe_dp_config.v``, and
``tests/cases/dp_clean_early.sed`` ends the restart slots one output early in
a copy of ``rfe_datapath.v``. The carriers case run on the first build must
fail by a span comparison while the testbench checks pass. The second is
equivalent at this level (see above), so the released-late case run on its
build must pass every span comparison.

3.4 Slot numbering and datapath resets
--------------------------------------

In the dp_resets, reg_reset and config_meet cases each slot at the link
pins is numbered from ``dp_count``. Slot n is presented on ``dp_count``
8n + 104 and its first bit leaves the pins 73 to 90 ns later, so the last
``clk_dp`` edge 60 ns before that bit lies 1 to 4 cycles after the
presentation and names n. The frame and slot numbers of every slot must
equal n.

The dp_resets case applies RESET.DP four times, with the release placed a
quarter frame later each time. For each reset the testbench takes the
``dp_count`` of the first cycle in reset and of the first cycle out of it,
and the first slot 0 of a frame that the datapath presents with ``rst_dp``
low for that cycle and the three before it. Every slot from the first one
presented in reset up to that slot must be empty at the pins, and
LINK_COUNTS must count exactly those slots, or one more for the slot lost
from the FIFO when the reset rose. LINK_STATUS bits 23:8 (timebase reloads,
slot strobes off phase or with a changed lag) must not change.

3.5 Register-domain reset
-------------------------

The register domain has no RESET bit and the device no reset pin, so its
reset follows a loss of lock of the local PLL, which resets the memory
domain with it. The reg_reset case stops the 25 MHz oscillator. The PLL model
drops lock 2.5 input periods after the last edge and stops ``clk_reg`` and
``clk_mem``, and after the oscillator returns it locks again 72 input cycles
later (2.88 us), and ``rst_reg`` is released 4 ``clk_reg`` cycles after
that. The testbench checks that both resets are asserted while the
oscillator is stopped. The first loss (0.3 us of stop) lands inside a write
of NCO_FREQ1, which must not be taken. The second (2 us) is followed by a
read whose CS_N falls on the ``clk_reg`` edge that ends the reset. The checks
are the following:

- IRQ_N is high in reset and low one ``clk_reg`` cycle after it,
- the first read returns IRQ_STATUS with CONFIG_LOST, both band recovered
  bits and LINK_RESTARTED if the restart count is not zero, and IRQ_MASK
  0x7F, and NCO_FREQ0, NCO_FREQ1 and CONTROL read 0,
- the START records and the band timing are unchanged, no band flag clears,
  and the slot numbers and LINK_STATUS bits 23:8 are undisturbed,
- the reset values reach the datapath at a frame start, from which every
  carrier flag is clear,
- IRQ_N stays low until the host clears CONFIG_LOST.

The host then writes the test path again, and the test path check resumes
with the offset D learnt before the reset.

3.6 STATUS bits and configuration timing
----------------------------------------

The status_bits case checks STATUS bit 6 while frames are sent and during a
link reset, and bits 9 and 10 against the estimator flags of slot 9 of the
frame, with the mapping of the register bus datasheet (section 4.3): a
late publish or an overflow of band A sets bit 9 and either of band B bit
10. An
estimator error is made by holding the band A entry FIFO full for 2 us, and
a datapath reset must then clear the flags and both bits.

The config_meet case times a write of NCO_FREQ3 and CARRIER_ENABLE in one
transaction so that the first bundle is scheduled 4 samples after a frame
start, measured from a lone write before it. The second bundle must be
scheduled on sample F + 32 for the first frame start after F + 34, and the
carrier flags at the link pins must switch to 0xFF in exactly that slot.
The samples come from ``configuration.apply_count`` and ``next_index``
(Datapath, Image Canceller and Estimator, section 9.3).

3.7 Requests that meet
----------------------

The collisions case stops the ADC B clock until ADC_B_STATUS.CLOCK_OK reads
0, writes ADC_B_DELAY0 with its tap 4 higher and reads it back, and starts
the clock again. Before that it writes ADC_B_START with 0, which must read
back, so the start at recovery is a first start. Once band B runs, lane 0 of
band B must hold the written tap (``adc_b.lane_io.lanes[0].delay.tap``), its
record must read as it was before the loss, and band A must not be flagged.

It then stops the ADC B clock again, starts it 0.5 us after the loss is
declared and writes band A's own START record back while band B is still
recovering (``band_b_valid`` must still be 0 when the write ends). Band A
must restart, so some of its slots are flagged, its record must read back
unchanged, and the test path check, which holds the offset D of each band,
must find every sample at its former latency.

It then sets RESET.DP, writes ADC_B_START twice while the datapath is in
reset, first with the record's FIRST and NEAR bits inverted and then with the
record itself, and clears RESET.DP. The later write must be applied, so band
B must run again with its own record.

Last, it starts a capture of 1,024 samples and stops the oscillator for
0.5 us 20 us later. After the register reset CAP_STATUS.BUSY must be 0 and
IRQ_STATUS.CONFIG_LOST 1, and once the host has written the test path again
a capture of 16 samples must match the link. A band B sampler hand-over after
its restart changes slot 8, so this case checks the latency of each band but
not slot 8.

The train_collisions case (full set) trains band A again after bring-up and,
while ADC_A_STATUS.TRAINING is 1, writes band B's own START record back and
its DELAY0 value again. Band B must run again without training, band A must
end its training without error, and the latency of both bands to the sample
and at the pins must be unchanged. Both bands are then trained by one write
of TRAIN_A and TRAIN_B, which must start both trainings and end them without
error at the same latency. Last, band A is trained again and its own START
record written while ADC_A_STATUS.TRAINING is 1, which must end the training
and restart the band with an unchanged record and latency.

The config_replace case (full set, 64-slot build) writes NCO_FREQ2,
NCO_FREQ3 and CARRIER_ENABLE in one transaction, placed so that the first
word arrives 3 to 5 samples after a frame start. Its frame start F follows
from the write time at the pins (arrival 5 to 24 cycles after the last bit,
section 3.3), the second and third words arrive while the first bundle is
held, and the third replaces the second. Exactly two schedules must be
taken, and the carrier flags at the link pins must switch at the first frame
start F2 after F + 34. The third bundle also restarts the NCO of pair 3, so
the flags must read 0x3F from F2 to F2 + S and 0xFF from F2 + S + 1, where
S = 2 + (4 FIR_TAPS + 6) div 8 is the last output of the NCO restart window
(22 with 40 taps, 18 with 32, Datapath, Image Canceller and Estimator,
section 7.1).

3.8 Latency between the bands
-----------------------------

The band_latency case sets ADC A to 6,098 ps and ADC B to 6,108 ps, on either
side of the start detector's step. Runs of the case with band A at 6,098 ps
and band B at 6,098 to 6,125 ps place the step between 6,103 and 6,104 ps, a
quarter cycle before the reference edge. Through the test path the case
measures, for each band, the time from the ADC pin edge of sample 8n to the
first bit of its slot at the link pins and the latency to the sample. The
two pin latencies must differ by less than one sample (8.138 ns), and band B
must carry each ADC sample one band sample later than band A
(``+expect_sample_step=1``). The planted run at 4,054 and 4,064 ps, both
before the step, must fail that check. The full set runs the latency case
at 6,098 and 6,108 ps.

3.9 Image suppression of the datapath
-------------------------------------

Image suppression is measured on the datapath alone, in ``tb_datapath``, by
``tests/run_datapath_suppression.sh`` (``make sim-suppression``, 4 s of the
case ``dp_suppression_4s.json`` at the EST_STEP reset values).
``model/suppression.py`` writes the band samples into a named pipe that the
testbench reads as it runs, so the stimulus never reaches the disk, and it
keeps the output-rate references of
every measured carrier from the first convergence time to the end. The
testbench dumps every slot and, every 2,048 slots, the tap store of every
canceller. A carrier is measured when its mirror carries a signal.

Each carrier is measured in two ways. The window measure fits the output of
a window against the wanted and the image reference and gives the
suppression and the window's floor, the figure that the noise of the window
alone would give. The tap measure computes the suppression of the bank in
use from the taps against the case's mismatch. The rules of both checks are
given in the following table.

==============================  ==============================================
Rule                            Value
==============================  ==============================================
Convergence time                ``converged_from_s`` of the case, or the time
                                of the carrier's pair ratio in
                                ``converged_from_s_by_ratio`` ("0", "20",
                                "40", "empty"), which must then name every
                                measured carrier
Long windows                    the outputs from the convergence time to the
                                end, split into equal windows of at least
                                2^20 outputs (one window if the span is
                                shorter)
Window check                    every long window at 60 dB or more with its
                                floor at 70 dB or more, and every timed
                                16,384-sample window after convergence whose
                                floor is 70 dB or more at 60 dB or more
Tap check                       every snapshot from the convergence time to
                                the end at 60 dB or more
Tap aim                         power mean of those snapshots 63 dB or more,
                                reported and not a verdict
==============================  ==============================================

A timed window whose floor lies under 70 dB cannot decide 60 dB and is
listed as not resolved. The fit of a long window follows the mean image
filter over 68 ms, so a dip shorter than that is left to the tap check and
to the resolved timed windows. The long references are compared with those
of every timed window inside their span (largest error 1e-5 of the rms),
and a missing or short slot dump, tap dump or reference file, an unparsed
line or a simulation past its time limit fails the run.
``make test-suppression`` plants a long-window floor of 69 dB, a long window
at 59.9 dB, a resolved timed window at 59 dB, a missing long window, a
window without a figure, missing references and a single tap snapshot at
58.8 dB after convergence, and each must fail, while a timed window under
its floor and the same snapshot dip before convergence must pass.

3.10 Flop move in synthesis
---------------------------

``flow/synth.sh`` stops ``synth_ecp5`` before ``map_ffs``.
``flow/constant_d_flops.py`` names every flop whose D input is constant and
whose set, reset or enable comes from logic, or whose reset net is private,
and ``dffunmap`` moves that logic onto D. The same Yosys run writes the
design at that point before and after the move (``move_before.json`` and
``move_after.json`` in ``build/synth``). ``make prove-flop-mapping``
(``tests/prove_flop_mapping.sh``, in CI) proves the two equal.

``tests/flop_move_units.py`` compares the two designs cell by cell through
the names of their nets, because Yosys numbers the net bits afresh in every
file. A unit is a module of the design at ``map_ffs`` in which a cell
differs. It is either the top, with every module that is not kept flattened
into it, or a kept module, which stands for all of its instances. The script
fails if a flop changed that the synthesis did not name, if a named flop did
not change, if a moved flop drives another Q net after the move, or if the
move changed nothing. Each unit is proved alone, ``PROOF_JOBS`` at a time
(2 by default), and the check fails unless every moved flop lies in a unit
whose proof passed. The proof is set up as given in the following table.

=========================  ==================================================
Item                       Setting
=========================  ==================================================
Gold                       the unit before the move, as stock ``synth_ecp5``
                           leaves it at ``map_ffs``
Gate                       the same unit after the move, from the synthesis
                           run that wrote the netlist
Matched points             every net and cell name, internal ones too
                           (``equiv_make -inames``), so every register is
                           matched
Proof                      ``equiv_induct -seq 2``, which shows that once
                           every matched net agrees in two consecutive
                           cycles, it agrees in every later cycle
Initial state              not checked. Both sides are taken to start in the
                           same state, which holds because the move keeps
                           every flop with its Q net and initial value
Unit ports                 free inputs, so a unit is proved for any input
                           sequence and a kept module for any instance
Asynchronous set, reset    modelled as synchronous on both sides
                           (``async2sync``)
Black boxes                DP16KD, MULT18X18D, CCU2C, I/O and clock
                           primitives and kept modules inside a unit. Their
                           inputs are matched points and their outputs are
                           taken as equal on both sides
                           (``-ignore-unknown-cells``)
=========================  ==================================================

The proof says nothing about the steps after ``map_ffs``, which run the same
stock script on both sides but are not compared, nor about the netlist
against the RTL. The timing of asynchronous set and reset, the initial
values and the inside of the black boxes are not checked. That no
synchronous constant-D flop is left in the netlist is a separate check of
the synthesis stage (``constant_d_flops.py --require-none``).

The target also runs the case ``tests/cases/flops/kept_unit.v`` through
``flow/synth.sh``. It has a moved flop in its top and one in a kept module
with two instances, and a multiplier fed by a moved flop. The planted faults
and bad inputs listed in the following table must be caught.

=====================================  =======================================
Fault or bad input                     Must give
=====================================  =======================================
the reset term of one moved flop       unproven in the unit with most moved
dropped (select of its reset mux tied  flops (``regs.read_pending`` in
to 0)                                  ``rfe_top``)
kept_unit case with one unit left out  1 of 3 moved flops in proved units
of the proved list
kept_unit case with the reset group    a changed flop that the selection does
of the selection empty                 not name
kept_unit case with the Q net of the   a moved flop that drives another Q net
moved top flop renamed after the move
kept_unit case without the design      a missing file
after the move
=====================================  =======================================

On commit 0410f9a, with the machine otherwise nearly idle, the target found
196 moved flops, all in the flattened ``rfe_top`` (57,978 flops at
``map_ffs``), proved its 241,278 matched nets equal, caught the planted
fault with one unproven net and caught the four bad inputs. Finding the
units and the kept_unit case take about 45 s of every run. The proof of
``rfe_top`` took 2,465 MB at most in the one-job run on commit e018845,
whose proofs were the same. The times are given in the following table.

=======================  =============  =============
Figure                   Two jobs       One job
=======================  =============  =============
proof of ``rfe_top``     86 s           71 s
planted proof            121 s          116 s
whole target             2 min 47 s     3 min 50 s
=======================  =============  =============

3.11 Split tap set against the reference model
----------------------------------------------

The split tap set cases are carriers cases whose ``events`` field names a
scenario. After the host configuration the testbench writes calibrated taps
into the shadow registers (EST_C_A0 to 9 and EST_C_B0 to 9), commits them
with EST_COMMAND, clears pairs, takes snapshots and resets domains, all over
SPI. ``tests/top_model.py`` derives from the logged writes, lock edges and
register reset edges, by the rules below, the model events of every span:
``c_commit`` at each bank where a band's calibrated set changes,
``pair_clear`` at the frame start of a clear, ``snapshot`` at the boundary of
each snapshot and ``est_level`` from EST_STEP bit 15 of every configuration.
The model is never told an index that the design chose. The cases are given
in the following table.

=====================  ==================================================================  =====
Case                   Content                                                             Set
=====================  ==================================================================  =====
``top_split_commit``   both bands committed in mid-run with F 16 samples before a bank     short
                       boundary (N = F + 16), a snapshot of band A, a clear of pair 1
                       with the other pairs running on, snapshots of both bands, then a
                       retune of pair 2 with the taps of its new placement committed
                       with F on a bank boundary (N = F), status read after each commit
``top_split_resets``   RESET.EST with a staged shadow, RESET.EST with half-written         full
                       shadows in which band A commits, requests a snapshot, changes a
                       shadow word and commits again (refused), RESET.DP with a staged
                       shadow, RESET.DP with half-written shadows in which band B
                       commits and requests a snapshot, EST_STEP.LEVEL 1
``top_split_lock``     loss of datapath PLL lock with a staged shadow, then with           full
                       half-written shadows, band B committing while the lock is lost
                       and a SNAP of band A whose last SCLK edge comes 0 to 30 ns before
                       the lock returns, so that its register changes as ``rst_est``
                       ends
``top_split_reg``      register-domain reset after a commit, a status read whose CS_N      full
                       falls in the first ``clk_reg`` cycle after it, shadows and
                       EST_COMMAND read back as 0, the configuration written again and a
                       new commit, EST_STEP.LEVEL 1
``top_split_retune``   64-slot frames: both bands committed, a retune of pair 0 and its    full
                       taps committed at cycle 0 of 512 (F and N 62 to 64 samples on),
                       a second COMMIT in the next transaction, which must be refused,
                       COMMIT_REFUSED cleared by its W1C write, a snapshot
=====================  ==================================================================  =====

The taps come from ``tests/cases/gen_split_cases.py``, which writes every
split case and its bad inputs. Each case holds six sets of taps for both
bands, each a few hundred to 3,000 LSB of the 18-bit tap, with a size that
differs between the five lags (so that a lag reversal shows) and a phase
that differs with the set, band, pair and lag (so that a missing
conjugation shows). The bands carry the mismatch of the carriers case, 0.5
dB and 3 degrees, and the keys ``skew_ps`` and ``corner_offset_percent``,
which take effect in a stimulus generator that knows them and are ignored
by one that does not. Every comparison is bit for bit, so the cases hold
with either.

The rules of the plan are the following:

- A COMMIT of a band is refused if COMMIT_BUSY of that band is 1 at both
  ends of the write's action window, and taken if it is 0 at both. BUSY is
  1 while the parity of the band's accepted commits (a register-domain reset
  counts as one, a commit of zeros) differs from that of the toggle last
  applied on ``clk_est``, seen back in EST_CAL_STATUS within STATUS_BACK.
- The pending set becomes the active set at every published bank whose
  entry carries a commit toggle other than the applied one, and at the first
  bank published after every estimator-domain reset (RESET.EST, RESET.DP or
  a loss of lock), whose index R comes from the restart rule of section 3.3.
  A bundle's toggle is in effect from its frame start F, so the first bank
  with new taps is the first multiple of 32 at or after F.
- The taps of a switch at bank N are the committed set as it stood before
  the copy operations of N, the shadow never. A change of the committed set
  whose capture window meets those copy operations is not decided.
- A bank is not published if an estimator-domain reset asserts before its
  copy operations start, up to R.
- A snapshot is taken at the first published bank whose copy operations
  start after the request has been seen, so a request written in a reset is
  taken at R, where S is 0.
- A clear applies at the frame start of the bundle that flips its toggle,
  except the first bundle applied after a datapath reset.
- A register-domain reset returns every register to its reset value and
  clears the shadows and committed sets, and the bundle sent from the
  release of the register leaves is applied like any other. Writes while the
  register domain is in reset are not taken.
- A bundle change written while the datapath is in reset is carried by the
  bundle sent again after the release.

The windows of these rules are given in the following table, in ``clk_dp``
cycles after the stamp of a write, a boundary 8N, a lock edge or the
release of ``rst_reg``.

===============================================  ================  ===============================================
Event                                            Window            Derivation
===============================================  ================  ===============================================
register changed by a write                      4 to 14           slave action and register, as ``rst_dp`` rises
SNAP request seen on ``clk_est``                 4 to 20           the above and the 2-flop synchronizer
copy operations of bank N start                  8N + 118 to 135   entry N+1 taken (Datapath, Image Canceller and
                                                                   Estimator, section 6)
applied toggle or snapshot done in               8N + 118 to 150   the above and two ``clk_reg`` flops
EST_CAL_STATUS
held bus taken into the pending set              0 to 6 after the  three ``clk_est`` cycles
                                                 register change
``rst_dp`` rises after LOCK falls                0 to 6            asynchronous assertion and the two tree
                                                                   registers
``rst_dp`` falls after LOCK rises                0 to 8            3-flop release and the two tree registers
bundle sent again after LOCK rises               -4 to 48          RESEND less DP_RELEASE, plus the release above
estimator feed ready after LOCK rises            -7 to 42          FEED_AFTER_DP less DP_RELEASE, plus the release
framing after LOCK rises                         up to 1,808       16 attempts of the link phase check of 112
                                                                   cycles (Link Clocking, section 3.1)
bundle sent again after ``rst_reg`` falls        0 to 24           send, handshake, load and valid
writes not decided after ``rst_reg`` falls       400               a transaction may have begun in the reset
===============================================  ================  ===============================================

A loss of datapath PLL lock is made in the PLL model, whose ``drop_lock``
task (the one that its input check calls on a disturbed reference) the
testbench calls every 20 ns for the time of the loss. The outputs stop,
every domain of the PLL is reset, and the PLL locks again 73 reference
edges (586 to 594 ns) after the last call, when ``dp_count`` starts again
from 0. No net is forced, because a force on the lock net changed the order
in which Verilator evaluated the asynchronous reset assertions and with it
the slots of ``top_carriers_events`` (see the open points). The testbench
logs the loss, the monitor logs the return of the lock and opens an epoch in
the model log wherever ``dp_count`` runs backwards, with the state in
force. Host accesses made while the clocks are stopped carry the count at
which they stopped and are moved to the epoch that follows. The testbench
reads the START records before the loss and after the return, and derives
the band offsets again once both bands run. Each epoch is compared on its
own, with its own offsets and spans, while the registers, shadows, commits
and toggles of the plan carry over. The slots presented from the loss on are
dropped. After the return a word received before one attempt of the phase
check (112 cycles) is a slot of the former epoch and is dropped, all-zero
words from the held lanes are dropped up to the first frame start 1,808
cycles on, and the slots below it may be missing. Every slot received is
compared. Receiver errors are excused from the loss until 20 us after both
bands run again.

Each split case logs, besides the lines of section 3.3, every read of
EST_CAL_STATUS with the cycle of its command, every snapshot read with its
index word and 20 state words, the configuration applies of the datapath
(``config_count`` and ``config_index``), the register reset edges and the
lock edges. ``tests/top_model.py`` adds three verdicts, and the first
applies to every carriers case:

- the frame starts that the datapath logged equal those of the plan,
- every snapshot read over SPI has the plan's boundary in its index (bits
  15:0) and the model's S of both pairs at that boundary in its words,
- every bit of every EST_CAL_STATUS read equals the plan at its time. A bit
  that the timing leaves undecided is a fault.

The testbench itself fails on a shadow that does not read back, an
EST_COMMAND that does not read 0, a snapshot whose DONE does not rise
within 200 us, and, in the estimator reset of ``top_split_resets``, a status
read without COMMIT_REFUSED and COMMIT_A_BUSY.

An access in the first cycle after each reset is made at three ports. At
the register port, the status read of ``top_split_reg`` starts on the
negative edge of ``rst_reg``. At the estimator's crossing, the commits and
snapshot requests written while RESET.EST, RESET.DP or the loss of lock
holds the estimator are taken in the first ``clk_est`` cycles after the
release, by the reload and the request synchronizer, and the SNAP of
``top_split_lock`` is written so that ``rst_est`` ends as the slave acts on
its last SCLK edge. After RESET.EST and RESET.DP the first SPI access is a status
read, started as the release write ends. An SPI write cannot reach
``clk_est`` in its first cycle after a reset released over SPI, because a
transaction lasts 3.9 us.

The bad inputs of these cases are given in the following table. Each must
fail by a comparison of the same run, as in section 3.3.

==========================================  ============================================================
Bad input                                   Expectation
==========================================  ============================================================
``top_split_commit_bad_late.json``          every commit switched one bank late
``top_split_commit_bad_tap.json``           the imaginary part of lag -1 of pair 0 of band B 256 LSB
                                            higher in every non-zero committed set
``top_split_commit_bad_snapshot.json``      every snapshot one bank late
``top_split_resets_bad_reload.json``        every reload from the shadow instead of the committed set
``top_split_resets_bad_refused.json``       the refused COMMIT taken as a copy
``top_split_lock_bad_reload.json``          every reload after a loss of lock from the shadow
``top_split_reg_bad_kept.json``             the committed set kept through the register-domain reset
``top_split_retune_bad_late.json``          every commit switched one bank late, 64-slot frames
==========================================  ============================================================

The planted RTL faults in ``tests/cases`` are run by the full set on a copy
of the RTL, and the named case must fail a span comparison while its
testbench checks pass. Each is written against the behaviour that it must
change, as given in the following table, and its sed pattern has to be
fitted to the lines of the split tap set RTL where it is merged.

======================================  ====================  ==============================================
Sed file                                Case                  Change
======================================  ====================  ==============================================
``split_odd_no_conjugate.sed``          ``top_split_commit``  the odd canceller's word adds ci[-L] to its
                                                              imaginary part instead of subtracting it
``split_odd_no_reverse.sed``            ``top_split_commit``  the odd canceller's word at lag L takes C of
                                                              lag L instead of lag -L
``split_commit_bank_late.sed``          ``top_split_commit``  the pending set becomes active one publish
                                                              after the entry that marks the switch
``split_est_reset_clears.sed``          ``top_split_resets``  an estimator-domain reset clears the pending
                                                              set and the reload skips the held bus, so
                                                              bank R carries C = 0
``split_reload_shadow.sed``             ``top_split_resets``  the held bus of the crossing carries the
                                                              shadow registers instead of the committed set
======================================  ====================  ==============================================

``make test-top-plan`` (``tests/check_top_plan.py``, in CI) builds a
made-up log of a commit, an estimator reset with a commit, a snapshot and a
refused commit in it, a clear, a datapath reset with a commit in it, a loss
of lock with a commit and a snapshot in it and a register-domain reset, and
checks the plan against the commits, banks, taps, snapshot boundaries,
clears and status bits worked out by hand, and the model events of a span.
It plants a snapshot expected one bank late, the shadow expected at a
reload and a COMMIT written at the end of BUSY, which the plan must report
as undecided, and fails unless each is caught.

The following points are open:

1. The interface of the split tap set states that NCO words written before
   a commit switch with it at one frame start. The bundle is sent whenever
   it changes (Interface, section 7.2), so an NCO write leaves in a bundle of
   its own about 0.1 us after its last bit, and the COMMIT, at least 3.9 us
   (61 samples) later in the next transaction, arrives after that bundle has
   been scheduled. A waiting bundle waits at most until F + 32 of the held
   one, 50 samples with 16-slot frames and 98 with 64-slot frames, and the
   NCO word's bundle would have to wait from its own arrival through the
   COMMIT's, so the two meet in one bundle only within about 5 cycles of a
   schedule, which the plan refuses as undecided. The retune cases therefore
   check the NCO word at its own frame start and the taps at the bank after
   the COMMIT's, and the same frame start for both is not tested. A pair is
   cancelled with the former placement's taps from the NCO's F to that bank.
2. The interface leaves open what a register-domain reset does to the
   clear and snapshot request toggles. A toggle returned to 0 after an odd
   number of requests would clear a pair or take a snapshot at the next
   bundle or publish. No case clears a pair or takes a snapshot before its
   register-domain reset.
3. The loss of lock is made inside the PLL model. A stopped reference at
   the pins, which also stops both ADC clocks, is not run at the top level.
4. The model's report of a snapshot is taken from ``result.snapshots``, a
   list of {band, n, state} or a dictionary keyed by (band, n), with state
   [pair][lag][re, im]. Another form fails the comparison.

3.12 Resets at random phases and a restore of the lane settings
----------------------------------------------------------------

The est_resets case trains both bands, writes CARRIER_ENABLE 0xFF, EST_STEP
0xFFFF0003 and EST_ENABLE 0xFF (or the value of ``+est_enable``), and clears
IRQ_STATUS. It then sets RESET.EST 16 times. Each reset write follows a
random wait of up to 1 us, the clear follows it after a further 0 to 3 us,
and STATUS and IRQ_STATUS are read 6 us after the clear. The waits are drawn
from ``+seed``. After every reset STATUS bits 9 and 10, IRQ_STATUS.EST_ERROR
and the late publish and overflow bits of the latest slot 9 (slot word bits
21:18, Interface of the Receive Front End, section 4.2) must be 0, and the
link receiver must see no error.

The link_resets case sets RESET.LINK 16 times in the same way, with 0 to
1 us between the two writes, and reads LINK_COUNTS one frame after each
clear. Bits 23:16, the slots refused by a full FIFO, must stay 0, because a
slot refused while the FIFO is held in its own reset is not an overflow.
Framing must then resume, and 45 us later the receiver must see no error
for 10 us.

The capture_resets case resets the capture write path 14 times, with the
test path on. A reset of the datapath, memory or register domain resets the
whole path (Capture Engine and HyperRAM Controller, section 6). Its FIFO
refuses writes from the instant that the reset asserts and is released a few
``clk_dp`` cycles after the capture input, and OVERFLOW must not count such
a refusal. In the first ten resets a capture of 1,024 samples of two
carriers is started, CAP_LENGTH is written with 1 to 16 samples for the next
one, and after a random wait of up to 12 us RESET.DP is set, or RESET.MEM
in the sixth. The clear follows 0 to 3 us later, and in odd resets a
CAP_STATUS read between the two writes must show the capture aborted
(BUSY 0, DONE 0, ABORTED 1). The next transaction writes START for two
other carriers. After RESET.MEM this START must be refused, and it is
written again once MEM_READY reads 1.

A host write cannot reach an armed capture in the short-frame build,
because a capture is armed for at most one frame (1.04 us) and a register
write lasts 3.84 us. The last four resets are therefore made by the
testbench while a capture is armed. The START of that capture is placed to
arrive just after a frame start, and the reset follows 0 to 63 cycles into
the arming: three losses of datapath PLL lock of 3.4 to 3.9 us, and a stop
of the 25 MHz oscillator of 0.3 to 1.0 us, which resets the register and
memory domains. In a loss of lock the last SCLK edge of the next START is
placed 560 to 700 ns after the last drop, so that the capture control takes
it in one of the first ``clk_reg`` cycles after the write path leaves reset,
or refuses it in the reset, when it is written again. After the oscillator
stop START is refused until MEM_READY. The loss of lock restarts
``dp_count`` and the link, so the test path check and the read-back against
the link end before the first one.

Every capture after a reset must end with DONE 1, with BUSY, REFUSED,
OVERFLOW, ABORTED, UNDERRUN and READ_ERROR 0, and with CAP_COUNT equal to
CAP_LENGTH. CAP_START_INDEX must be the first frame start slot that the
capture input sees after the START. Slot n reaches it on ``dp_count``
8n + 105, which must come 8 to 24 + 8 FRAME_SAMPLES cycles after the last
SCLK edge of the START, the crossing (12 to 20 cycles, Capture Engine and
HyperRAM Controller, section 3) and up to one frame of arming. The read-back must equal
the link slots of both carriers, and the capture input must be idle with an
empty FIFO. OVERFLOW must read 0 in every CAP_STATUS read of the case. From
the hierarchy the testbench also requires that each host reset met a
running capture and each testbench reset an armed one. The carriers, the
lengths, the waits and the reset times are drawn from ``+seed``.

The delay_restore case skews lane 11 of both ADC models (Q bits 11:10) by
3,400 ps, so that training sets it to tap 108, and fails if training sets
it below tap 95. With the test path on, the twelve DELAY registers of a band
are written as 0 in one transaction and, 40 us later, with the trained words
in one transaction at an SCLK of 8.9 or 12.5 MHz, a word every 3.6 or
2.56 us. Every word after the first therefore lands while the reload started
by the word before it runs (about 520 ADC cycles, 4.2 us). 20 us after the
last word the DELAY registers must read back the trained words, and from
10 us after it every test path sample must equal the ADC sample at the
offset D learnt before the restore, with no band flagged. The slots from the
first write to that point are not checked.

The runs of the short set are given in the following table.

==================  ===============================================  ====  =================================
Run                 Stimulus                                         Seed  Checks
==================  ===============================================  ====  =================================
``est_resets``      16 estimator resets, EST_ENABLE 0xFF             3     STATUS bits 10:9, IRQ_STATUS
                                                                           bit 6, slot 9 bits 21:18
``est_resets_off``  16 estimator resets, EST_ENABLE 0x00             7     as ``est_resets``
``link_resets``     16 link resets                                   3     LINK_COUNTS bits 23:16
``delay_restore``   restores of band A at 8.9 MHz, band B at 12.5    1     DELAY read-back, every test path
                    and 8.9 MHz, then band A at 12.5 MHz                   sample after each restore
``capture_resets``  9 datapath and 1 memory resets of a running      3     CAP_STATUS, CAP_COUNT,
                    capture, 3 losses of lock and 1 oscillator             CAP_START_INDEX, read-back
                    stop while a capture is armed
==================  ===============================================  ====  =================================

3.13 Estimator feed and output index against commit ab65539
------------------------------------------------------------

The estimator feed registers its tap bank swap terms in the boundary's own
stage and takes its grant request from the run register without
``run_next`` (the request of Datapath, Image Canceller and Estimator,
section 4.2), and each carrier front takes its output index from
``rfe_count_index``. These changes are meant to keep the cycle behaviour
exactly. ``make check-feed-rework`` (``tests/check_feed_rework.sh``, in CI)
proves both units equal to their forms of commit ab65539, which
``tests/cases/dsp`` keeps with their modules renamed.

The feed is proved with SymbiYosys and Yices on a miter of the two forms.
The registers ``restart_limit``, ``due_after_restart``, ``due_at_restart``
and ``due_index_match`` of the RTL have no counterpart in the earlier form,
so a swap term for each is inserted into both copies for the proof. The
proof is set up as given in the following table.

=========================  ==================================================
Item                       Setting
=========================  ==================================================
Compared in every cycle    the 12 output ports, the 60 registers that both
                           forms share by name (every register of the
                           earlier form except ``due_restart_index`` and
                           ``due_published_index``) and the four swap terms
Swap terms                 ``restart_limit`` against ``restart_index`` + 17
                           while ``restart_valid`` is set, and
                           ``due_after_restart``, ``due_at_restart`` and
                           ``due_index_match`` against bit 28 of ``boundary
                           - due_restart_index`` inverted, ``boundary ==
                           due_restart_index`` and ``due_published_index ==
                           boundary[12:5]`` while ``due_restart_valid`` is
                           set, each 0 otherwise
Initial state              any state in which every compared item agrees.
                           Only the first cycle is constrained
Inputs                     free in every cycle, resets included
Proof                      k-induction of depth 2 with its base case, so
                           every compared item agrees in every cycle
Multiplier                 ``rfe_mult18`` replaced in both forms by the
                           stand-in of the AGC check, whose product register
                           holds both operands
=========================  ==================================================

The product of ``rfe_mult18`` is not compared, because both forms feed the
same multiplier from registers that the proof holds equal. A start in which
``restart_valid`` is set and ``restart_limit`` is not ``restart_index`` + 17,
or ``due_restart_valid`` is set and a due register disagrees with its term,
is left out. The two forms can differ from such a start, and without the
swap terms the base case fails from one. It is never reached once
``restart_valid`` and ``due_restart_valid`` have both been clear, which a
reset on ``rst_dp`` or ``rst_cross`` brings about within two cycles, because
only a restart sets ``restart_valid``, in the cycle that loads
``restart_index`` and ``restart_limit`` together, and the due registers
follow a cycle later with ``due_restart_valid``.

The carrier front is proved with Yosys equivalence in the way of the link
write side. Both forms are flattened with their NCO mixer and decimation
chain, every net is matched by name, and ``equiv_simple -seq 2`` must prove
every matched net, ``d_strobe``, ``d_i``, ``d_q`` and ``d_index`` included.
Its initial state is not checked, so the index register is taken to start
equal in both forms.

Each planted fault of the following table is run on a copy of the RTL and
must be caught. For the feed, the proof must end with a counterexample of
its base case, and a BMC of 8 cycles from the same start that compares the
output ports alone must fail as well, so that the fault is seen at a port.
Cycles are counted from the start, which is cycle 0.

=================================  ============================  ==========================================
Fault                              Must give                     Result
=================================  ============================  ==========================================
``restart_limit`` loaded with      counterexample in the proof   swap term differs in cycle 1, and
``s2_index`` + 18                  and at the ports              ``bank_state`` bit 12 of the restart
(``feed_restart_limit_short``)                                   swap in cycle 3
request only from run 5            counterexample in the proof   ``entry_data`` bits 147:145 (grant and
(``feed_request_run_five``)        and at the ports              carrier) differ in cycle 1
index offset of ``LATENCY`` + 7    ``d_index`` unproven          29 bits of ``d_index`` unproven, every
(``front_index_offset``)                                         other net proved
=================================  ============================  ==========================================

On the RTL of commit f1ec77f the feed proof passed with 60 shared registers
and four swap terms exposed, the carrier front proof proved all 6,898
matched nets and every planted fault was caught. The whole target took 54
to 65 s in three runs while other jobs shared the machine.

4 Cases
=======

The cases are listed in the following table. ``tb/run.sh short`` runs the
short set, ``tb/run.sh full`` adds the long ones.

================  ===================================================================  =====
Case              Content                                                              Set
================  ===================================================================  =====
pattern           counter samples of both ADCs to the link, word for word, through     short
                  the test path
capture           carriers 0 and 4 of the test path captured, read back over SPI at    short
                  12.5 MHz and compared with the same slots on the link
resets            each RESET bit alone in mid-traffic, register accesses right after,  short
                  STATUS.IN_RESET, output and latency afterwards, a capture after the
                  memory reset
gaps              ADC A gaps of 1, 4, 8 and 15 cycles and a runt, each flagged and     short
                  recovered at the same latency, then a 2.1 ns drift towards the
                  datapath edge with no loss, then a restart
stop              ADC B clock stopped for 3 us and restarted with no host action,      short
                  band A undisturbed
spi               40 transactions at SCLK phases 0.5 ns apart with MISO taken 20 ns    short
                  early, and a four-register burst
latency           group delay (impulse train) and first response (step) of every       short
                  carrier, under 3 us and equal for all, again after a datapath
                  reset, START records written back and an ADC B clock stop
                  (section 3.2)
long              ADC A 30 ps before and ADC B 30 ps after the datapath edge, 20 ps    short
                  peak jitter, 200 us (5 ms in the full set), no loss
phase             one ADC phase, every single-domain reset, then a new run (reload)    short
                  with the START records restored and another divider seed, same
                  latency to the sample and at the pins
carriers          eight carriers from both ADC models to the link against the          short
                  reference model, with a start-up datapath reset, host
                  configuration, a 2.1 ns drift of ADC A, a datapath reset and a
                  4-cycle gap of ADC B, expectations from the host writes (section
                  3.3), the same with the datapath resets released at cycle 363 of
                  512, and in the full set the same with an estimator reset, a link
                  reset and a 24-cycle stop of ADC B, and with 64-slot frames, and
                  the split tap set cases of section 3.11 (``top_split_commit``
                  in the short set)
dp_resets         four datapath resets across a frame, empty slots, LINK_COUNTS and    short
                  slot numbers against ``dp_count`` (section 3.4)
reg_reset         two losses of the local PLL in mid-traffic, a write across the       short
                  release and a read in its first cycle (section 3.5)
status_bits       STATUS bits 6, 9 and 10 (section 3.6)                                short
config_meet       two configuration words meeting a held bundle (section 3.6)          short
collisions        DELAY and START writes while band B is lost, a band A START write    short
                  while band B recovers, two START writes in a datapath reset, a
                  loss of the local PLL during a capture (section 3.7)
band_latency      the two ADC phases on either side of the start detector's step,      short
                  latency of each band (section 3.8)
est_resets        16 estimator resets at random phases with every carrier enabled,     short
                  no estimator error flag or event (section 3.12)
link_resets       16 link resets at random phases, no slot refused by a full FIFO      short
                  counted (section 3.12)
delay_restore     trained DELAY words restored in one transaction at 8.9 and           short
                  12.5 MHz, every sample exact afterwards (section 3.12)
capture_resets    datapath, memory, lock and register resets of a running or armed     short
                  capture, then a capture started in the next transaction, with
                  OVERFLOW clear throughout (section 3.12)
train_collisions  band B START and DELAY writes while band A trains, both bands        full
                  trained by one write, a START write in training (section 3.7)
config_replace    a held bundle, a waiting one and the one that replaces it, 64-slot   full
                  frames (section 3.7)
xcheck            Icarus four-state run, no X or Z on the link pads, HyperRAM control  icarus
                  pads, MISO and IRQ_N once the resets have ended
================  ===================================================================  =====

The full set sweeps the phase case over 14 phases, with points 5 and 15 ps
from the datapath edge and from its half-period point, trains the lanes with
the band's own training from edge-aligned lanes, and captures 512 samples.
It also runs the carriers case with the product's 64-slot frames
(``tests/cases/top_carriers_frame64.json``) and the config_replace case in a
build of their own, the carriers case with more events
(``top_carriers_events.json``), the latency case at the phases of
band_latency, and the carriers case on a build with the planted fault of
``tests/cases/dp_config_frame_late.sed``.
Without ``+train`` the lanes lead the ADC clock by a quarter period with
400 ps of random skew, which the reset taps and slips capture in order.

The planted faults in ``tests/cases`` listed in the following table must
make their case fail. Those forced on the RTL hierarchy by a plusarg stop
the case at its first error (``+stop_on_error``). Each ``tb_rtl_*.args``
file names a sed file, which is applied to a copy of the RTL built on its
own, and the error that its case must report on that build. The bad inputs of the
carriers case (section 3.3) are not repeated here.

========================================  ============================================================
Args file                                 Fault
========================================  ============================================================
``tb_top_stuck_lane.args``                link lane 3 held at 0 on the board
``tb_top_late_miso.args``                 MISO taken 24 ns early, beyond the 20 ns budget of the
                                          register bus datasheet
``tb_top_test_slot_lag.args``             test slots numbered by ``dp_count`` without the 13-slot lag
                                          of carrier slots
``tb_top_no_hold.args``                   a configuration bundle scheduled while the previous one is
                                          held
``tb_top_regs_unreset.args``              the register file kept out of the register-domain reset
``tb_top_link_ok_stuck.args``             STATUS bit 6 held at 1
``tb_top_counter_skew.args``              the link's copy of ``dp_count`` one count ahead
``tb_top_band_latency_same_side.args``    both ADC phases before the step (4,054 and 4,064 ps) with
                                          a step of one sample expected
``tb_top_group_taps.args``                the group delay of a channel filter with 8 taps more than
                                          FIR_TAPS expected
``tb_top_delay_unloaded.args``            the lost-band DELAY check expecting a tap one higher than
                                          written
``tb_top_start_target.args``              band A's record written back with the target of its sampler
                                          in use one higher
``tb_top_record_swap.args``               band B's record written VALID with its FIRST and NEAR bits
                                          inverted while the band is lost
``tb_top_start_order.args``               the two START writes in the datapath reset in reverse order
``tb_full_train_one.args``                TRAIN_A alone where both bands must train (full set)
``tb_rtl_est_reset_overflow.args``        the feed overflow set by a write that the entry FIFO refuses
                                          in its own reset (``est_feed_reset_overflow.sed``)
``tb_rtl_link_reset_overflow.args``       a slot refused in the slot FIFO's own reset counted in
                                          LINK_COUNTS (``top_link_reset_overflow.sed``)
``tb_rtl_reload_write_lost.args``         a DELAY write during a lane reload starting nothing
                                          (``adc_reload_write_lost.sed``)
``tb_rtl_capture_reset_overflow.args``    the capture input reset by the datapath domain alone, so
                                          that a capture runs on into the FIFO's memory or register
                                          reset (``capture_input_reset_dp_only.sed``)
``tb_top64_spoil_longer.args``            the NCO restart window of config_replace expected one output
                                          longer (full set)
``tb_top64_replace_no_hold.args``         bundles scheduled while one is held, in the 64-slot build
                                          (full set)
========================================  ============================================================

5 Running
=========

The commands are given in the following table. Results and logs go to
``build/sim/tb_top``.

=======================  =========================================================
Command                  Runs
=======================  =========================================================
``tb/run.sh short``      Verilator build and the short set with the planted faults
``tb/run.sh full``       short set, phase sweep, training, long run, long capture,
                         latency across the detector step, train_collisions,
                         carriers with events, the split tap set cases, the
                         planted RTL faults, and carriers, ``top_split_retune``
                         and config_replace with 64-slot frames
``make test-top-plan``   host plan of the split tap set on a made-up log
``tb/run.sh icarus``     Icarus four-state case
``tb/run.sh models``     unit tests of the ECP5 and board models
``tb/run.sh gate``       pattern case on the netlist of ``build/synth/rfe_top.json``
``tb/run.sh build``      Verilator build only
``tb/run.sh CASE ...``   the named cases
=======================  =========================================================

The carriers case is run by ``tests/run_top_vs_model.sh [CASE]``, which the
short set calls. It writes the band files and plusargs, runs the testbench,
compares the slots and then compares every ``CASE_bad_*.json`` with the same
run. Its files go to ``build/top-model``, one folder a case, and the
comparison alone can be repeated with
``python3 tests/top_model.py compare tests/cases/top_carriers.json --run build/top-model/top_carriers``.

With ``COVERAGE_DIR`` set in the environment, ``tb/run.sh`` builds with
Verilator line coverage into ``build/coverage/tb_top`` and each case writes
its own coverage file under ``COVERAGE_DIR``, the planted faults apart from
the others. The unit scripts that run Verilator take the same variable.
``make coverage`` runs the full set and the unit testbenches this way and
merges their line coverage of ``rtl/``, which must reach 90%.

Plusargs of ``tb_top``: ``+case``, ``+run_us``, ``+timeout_us``, ``+seed``,
``+phase_a``, ``+phase_b`` (ps), ``+jitter`` (peak ps), ``+train``,
``+miso_delay_ps``, ``+stuck_lane``, ``+start_a``, ``+start_b`` and
``+expect_*`` for the reload run, ``+verbose``, and for the carriers case
``+band_a``, ``+band_b``, ``+model_log``, ``+segment_us``, ``+freq0`` to
``+freq3``, ``+carrier_enable``, ``+agc_target``, ``+est_enable`` and
``+est_step``, ``+events`` (short, full or a split tap set scenario:
split_commit, split_retune, split_resets, split_lock, split_reg),
``+dp_release`` (cycle of 512 of every reset release, 150 by default),
``+c_words`` and ``+c_sets`` (file and number of the calibrated tap sets)
and ``+retune_word`` for the split scenarios, ``+expect_sample_step`` for
band_latency, ``+est_enable`` for est_resets, ``+lane11_skew_ps`` for
delay_restore, and for the planted faults ``+group_taps_offset``,
``+plant_test_slot_lag``,
``+plant_no_hold``, ``+plant_regs_unreset``, ``+plant_link_ok_stuck``,
``+plant_counter_skew``, ``+plant_delay_offset``, ``+plant_start_target``,
``+plant_record_swap``, ``+plant_start_order``, ``+plant_train_one`` and
``+stop_on_error``.

6 Results
=========

6.1 Group delay and datapath resets at another phase
----------------------------------------------------

On the RTL of commit 0aef7a0 (32 taps) ``tb/run.sh short`` gave 48 passed
and 0 failed (4 min 39 s with its build) and ``tb/run.sh full`` 103 passed
and 1 failed (15 min 40 s), the failure being the RTL mutant
``dp_clean_early.sed``, which is not caught (see below). On the 40-tap RTL
of commit 8967446 the short set gave 48 passed and 0 failed (4 min 36 s)
and the full set first 102 passed and 2 failed, because config_replace
still expected the 32-tap NCO restart window (F + 18). With the window taken
from FIR_TAPS the full set gave 103 passed and 1 failed (16 min 5 s), the
same mutant again. The figures are given in the following table
(Verilator 5.046).

========================  ====================================  ====================================
Figure                    32 taps                               40 taps
========================  ====================================  ====================================
group delay, pins         1,560.496 ns (band A), 1,557.496 ns   1,690.704 ns (band A), 1,687.704 ns
                          (band B)                              (band B)
group delay, datapath     64 samples, 168 cycles                80 samples, 184 cycles
capture, link             111.932 ns (band A), 81.380 ns        111.932 ns (band A), 81.380 ns
first response            1,104.768 ns (band A), 1,101.768 ns   1,039.664 ns (band A), 1,036.664 ns
                          (band B)                              (band B)
latency at 6,098 and      group delay 1,556.398 ns and          group delay 1,686.606 ns and
6,108 ps (full set)       1,564.526 ns, first response          1,694.734 ns, first response
                          1,100.670 ns and 1,108.798 ns         1,035.566 ns and 1,043.694 ns
released-late carriers    7,346 of 7,346 slots, 36 restart      7,346 of 7,346 slots, 44 restart
                          slots                                 slots
carriers                  7,351 of 7,351 slots, 48 restart      7,351 of 7,351 slots, 56 restart
                          slots                                 slots
========================  ====================================  ====================================

Every figure of the latency case was the same to the picosecond in all four
rounds, for the four carriers of a band, so it repeats after the datapath
reset, the START records written back and the ADC B clock stop. Every
impulse train had exactly one phase with a symmetric response. The planted
fault ``tb_top_group_taps.args`` fails on both trees, and
``top_carriers_dp_phase_bad_restart.json`` is caught with 7,344 (32 taps)
and 7,336 (40 taps) of 7,346 slots matched.

The first response is not a property of the chain alone. Before the step
was placed, a step 1,000 samples after an arbitrary sample gave 1,064.078 ns
in the first two rounds, 1,104.768 ns after the START records were written
back and 1,072.216 ns after the clock stop, because the step fell at another
place in the output period. The figure of the earlier runs (1,096.6 ns) came
from such a step with the AGC at a lower code. With the 40-tap filter it is
65.1 ns earlier, while the group delay is 16 samples (130.2 ns) later. The
40-tap coefficients that ``make fifth-lane-rtl`` writes on commit 0aef7a0
gave the same group delay and a first response of 1,234.976 ns, so the
first response also depends on the outer coefficients. With trained lanes
(``+train``) the 32-tap group delay was 1,568.634 ns, with 120.070 ns of
capture.

The released-late case found a fault of the comparison, not of the design.
The ADC B clock gap came 2 cycles after a slot 8 was presented, and that slot
carried band B with RUNNING 0 while ``band_valid`` was still 1. The rule of
section 3.3 for RUNNING near a fall was then added to ``tests/top_model.py``.

Moving the restart-slot boundary is not seen at the top level. The RTL
mutant ``dp_clean_early.sed`` (restart slots one output early) passes the
released-late case with 7,346 of 7,346 slots, and so did copies with the
boundary 2, 3 and 4 outputs early. It is now marked equivalent at this
level with the argument of section 3.3 and counts as passed only while it
is not caught. In the expectations the boundary moved by 1 output either
way was not seen either, and it is first seen 47 outputs late, where the
estimator state of the model leaves 0.

The boundary is checked where it can be seen by ``dp_resets``
(``tests/run_datapath_vs_model.sh``), which now resets the datapath 16
times with both bands running: eight 12-cycle resets and eight 3-cycle
resets, about the shortest that the three-stage reset synchronizer
gives, each set at every slot phase and at eight points of a 16-slot frame. The
results are given in the following table.

============================================  ===========================
Run                                           Slots
============================================  ===========================
RTL and model                                 8,027 passed, 0 failed
``dp_clean_early.sed`` (CLEAN_LEAD 183)       8,011 passed, 16 failed
``dp_clean_lead_135.sed`` (CLEAN_LEAD 135)    7,915 passed, 112 failed
``dp_resets_bad`` (model at 183)              8,011 passed, 16 failed
``dp_restart_flag.sed``                       7,919 passed, 108 failed
============================================  ===========================

Both boundary faults fail on every reset, by payload, and both run in
``tests/run_model_tests.sh``. The model with its boundary at 190 or 192
fails on 2 slots, at the two resets whose phase moves (T + 191) div 8, and
at 183 or 199 on 16, so the boundary is exact on both sides. This holds
against the derived bound only. With CLEAN_LEAD moved in the RTL and the
model together, a case of eight 3-cycle resets matched every slot at 183
and at 135 with the carriers of ``dp_resets``, and at 135, 143 and 151 with
every carrier at -6 dBFS, so no reset that was run leaves history in the
outputs from (T + 135) div 8 on. The bound of 191 therefore holds a
margin of about seven outputs, and no reset phase was found that needs it.

6.2 Earlier full run
--------------------

The results of ``tb/run.sh full`` on the RTL of commit 34cf0f3 with the
testbench before the group delay measurement are given in the following
table (Verilator 5.046, 95 passed and 0 failed, 27 min 6 s with its three
builds). Every figure below was the same in the run before it on the RTL of
commit 4df4422, which gave 93 passed and 1 failed (config_replace, see
below).

=======================  =======  ==========================================================
Case                     Result   Figures
=======================  =======  ==========================================================
pattern                  pass     307 slots word for word, no flagged slot
capture                  pass     32 samples captured and read back, equal to the link
capture (full set)       pass     512 samples, 1,024 words read back over SPI
resets                   pass     STATUS.IN_RESET seen for every RESET bit, no link receiver
                                  error, output, latency and the memory capture correct after
                                  each reset
gaps                     pass     every gap and the runt flagged (197 to 199 slots each),
                                  same latency after each, no loss in the 2.1 ns drift
stop                     pass     244 band B slots flagged, band A untouched, recovery
                                  without host action
spi                      pass     MISO taken 20 ns early, 1.0 ns of setup left at worst
latency                  pass     group delay 1,690.704 ns (band A) and 1,687.704 ns (band B),
                                  first response 1,039.664 and 1,036.664 ns, one slot for
                                  all eight carriers (40 taps, release run 43)
long (5 ms, full set)    pass     76,941 slots, no flag, no loss, edges 30 ps from the
                                  datapath edge with 20 ps jitter
phase sweep (full set)   pass     14 phases and 2 reloads across the start threshold
                                  (between 4,064 and 4,074 ps), latency to the sample equal
                                  at every phase, pins 254.3 to 261.4 ns for sample 8n
train (full set)         pass     both bands trained from edge-aligned lanes
dp_resets                pass     first frame presented 9, 104, 71 and 40 cycles after the
                                  four resets, LINK_COUNTS equal to the slots empty by rule
                                  or one above (the slot lost from the FIFO), 4,126 slots
                                  numbered and none differing from ``dp_count``
reg_reset                pass     both domains reset while the oscillator stops, first read
                                  IRQ_STATUS 0xAC and IRQ_MASK 0x7F, write across the release
                                  not taken, band timing kept
status_bits              pass     bit 6 as specified, bits 9 and 10 from the slot 9 flags
config_meet              pass     first bundle for frame start 880 taken at sample 867, the
                                  second at 912 (F + 32) for 928, carrier flags 0xFF from slot
                                  0 of frame 58
collisions               pass     DELAY tap loaded and the record made again at recovery
                                  (632 band B slots flagged), band A restarted from its record
                                  while band B recovered (197 slots flagged, latency
                                  unchanged), the later of two START writes in a datapath
                                  reset applied, capture after the local PLL loss equal to
                                  the link
band_latency             pass     band A 254.318 ns, band B 262.446 ns, one band sample apart
latency at 6,098 and     pass     1,092.532 ns (band A) and 1,092.522 ns (band B), same slot
6,108 ps (full set)
train_collisions         pass     band B restarted from its record (199 slots flagged) while
(full set)                        band A trained, both bands trained by one write, band A
                                  training ended by a START write, latency of both unchanged
config_replace           pass     frame starts 704 and 768 from the write times, carrier
(full set)                        flags 0x3F from sample 768 to 786 and 0xFF from 787
carriers                 pass     7,350 of 7,350 slots equal to the model, 48 of them restart
                                  slots, 114,371 band samples equal to the ADC samples
carriers with events     pass     11,739 of 11,739 slots equal, 153 slots excused by the link
(full set)                        reset
carriers, 64-slot        pass     7,319 of 7,319 slots equal to the model
frames (full set)
planted faults           caught   every args file of section 4, each bad input of the
                                  carriers cases, and the RTL with bundles one frame late
                                  (887 of 7,350 slots equal, as the bad input that expects
                                  the same fault)
=======================  =======  ==========================================================

In the run on commit 4df4422 the config_replace case expected carrier flags
0xFF from the second frame start F, but the replacing bundle also restarts the NCO of pair 3, whose
carrier flags are cleared on outputs F - 2 to F + 18 (Datapath, Image
Canceller and Estimator, section 7.1). The case now expects 0x3F from F to
the end of that window and 0xFF after it, the window taken from FIR_TAPS
(F + 22 and F + 23 with 40 taps), passes, and its planted faults
(``tb_top64_replace_no_hold.args`` and ``tb_top64_spoil_longer.args``) fail.

The derived offset put band A at 120.07 ns and band B at 117.07 ns from the
ADC clock edge to the band sample, and band A ended the carriers case at
122.17 ns after its drift with every sample in place. The gap voided band B
from 8 samples before its first missing sample.

The Icarus four-state case and the netlist smoke test were not rerun with
this testbench. Image suppression is not part of any top-level case,
because it needs runs far longer than the carriers case.

The short set with the config_replace change gave 40 passed and 0 failed
on the RTL of commit 4df4422 (6 min 4 s with its build) and again on the RTL
of commit 34cf0f3 (7 min 30 s while other jobs ran on the machine). On the
RTL of commit 5e7a8fa, whose lane training is one cycle longer a step, the
short set gave 40 passed and 0 failed in 7 min 47 s, with 7,351 of 7,351
carriers slots equal to the model. The full set was not run on that commit.

6.3 Split tap set cases before the split tap set RTL
----------------------------------------------------

The split tap set RTL and the model's events of it were not available, so
the split cases were run only as a dry run on the release 2.1 RTL (commit
73f1466), with the testbench and comparison of commit ee327f2, to check the
scenarios, the logging, the plan and the epochs. That RTL has none of the
new registers and its model ignores the new events, so the slots may match
while the frame starts of the COMMIT and CLEAR bundles, the snapshots and
the status reads cannot. The model has no snapshot report, so for this run
a stand-in that reports S = 0 at every requested boundary was put in front
of it outside the project. The results are given in the following table
(Verilator 5.046, three cases at a time beside other jobs).

=========================  ==========  =================  ================================================
Case                       Simulation  Slots equal        Verdicts that failed
=========================  ==========  =================  ================================================
``top_carriers``           94 s        7,351 of 7,351     none, all six bad inputs caught
``top_carriers_dp_phase``  86 s        7,346 of 7,346     none, its bad input caught
``top_carriers_events``    115 s       11,738 of 11,738   none, its bad input caught
``top_carriers_frame64``   89 s        7,319 of 7,319     none
``top_split_commit``       172 s       17,657 of 17,657   frame starts, snapshots, status reads
``top_split_resets``       140 s       16,650 of 17,088   span 1 (slot 9 error bits, section 3.12),     
                                                          frame starts, snapshots, status reads
``top_split_lock``         86 s        10,887 of 10,887   frame starts, snapshots
``top_split_reg``          128 s       11,101 of 11,101   frame starts, snapshots, status reads
``top_split_retune``       101 s       8,909 of 8,909     frame starts, snapshots, status reads
=========================  ==========  =================  ================================================

Every failed frame start was a COMMIT or CLEAR bundle that the release 2.1
register file does not send, and every logged frame start of the other
bundles equalled the plan's, among them the bundle after the register-domain
reset of ``top_split_reg`` (sample 9488, 16 samples before a bank boundary
as placed) and the bundles sent again at sample 16 after both losses of
lock. The spans after the losses of lock matched every slot compared, with
the band offsets derived again. Framing resumed with slot 16 after both
losses. An earlier run, with the lock net forced, resumed with slot 48
after the second loss, so the phase check can take more than two attempts,
and its comparison also failed on a slot of the former epoch received 24
cycles after the count restarted. The rules of section 3.11 for the slots
after a loss of lock come from that run. ``rst_est`` ended 42.2 ns after the
last SCLK edge of the SNAP of ``top_split_lock``. ``make test-top-plan``
gave 7 passed and 0 failed.

Not run are the split cases on the split tap set RTL and model, their bad
inputs (which need a good run of the same case), the five planted RTL faults
(whose sed patterns match no line of the release 2.1 RTL, so ``tb/run.sh
full`` reports each as a sed file that changes nothing until it is fitted),
and the short and full sets as a whole with these cases.
