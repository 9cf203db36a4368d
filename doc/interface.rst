..
   ===========================================================================
   interface.rst : ports, registers and request ordering of rfe_top
   ===========================================================================

##########################################
Interface of the Receive Front End
##########################################

1 Design
========

``rfe_top`` is seen from outside through 58 port bits on 97 pins and
through the register map of the SPI bus. Two ADC bands enter on the left
edge, the baseband link leaves on the right edge, and the HyperRAM and the
host share the top edge. The host reaches every setting and every status
word, and reads the HyperRAM capture back, through the SPI slave. IRQ_N
tells it that a status event is waiting.

Every figure that a testbench needs at the ports is given in this document
or named with the datasheet and section that gives it. A figure taken from
an external part that has not been chosen or measured is marked as assumed.
The behaviour described is that of the RTL as built, and where it differs
from a unit datasheet the difference is stated.

2 Ports
=======

The ports of ``rfe_top`` are listed in the following table. Differential
ports are named by their true pin, and the complement pin is given in the
pin and bank plan (section 4). Every LVDS input has a 100 ohm differential
termination, and every LVDS output is unterminated.

=================  ===  =====  ======================================  ========  =============  ==============================================
Port               Dir  Width  Pins, bit 0 first                       Standard  Clock domain   Meaning
=================  ===  =====  ======================================  ========  =============  ==============================================
``adc_a_clk``      in   1      F2 (PCLKT7_0)                           LVDS      ADC A          ADC A sample clock, 122.88 MHz
``adc_a_i``        in   6      H4 H5 C1 D2 A2 B2                       LVDS      ADC A          I lanes of band A, DDR
``adc_a_q``        in   6      F4 E5 E4 C3 C4 A3                       LVDS      ADC A          Q lanes of band A, DDR
``adc_b_clk``      in   1      H2 (PCLKT6_0)                           LVDS      ADC B          ADC B sample clock, 122.88 MHz
``adc_b_i``        in   6      J4 J3 K2 H1 K4 L4                       LVDS      ADC B          I lanes of band B, DDR
``adc_b_q``        in   6      M4 N4 N3 L3 N2 L1                       LVDS      ADC B          Q lanes of band B, DDR
``ref_clk``        in   1      U16 (LRC_GPLL0T_IN)                     LVDS      none           122.88 MHz reference of the datapath PLL
``osc_clk``        in   1      A6 (ULC_GPLL1T_IN)                      LVCMOS33  none           25 MHz oscillator of the local PLL
``link_data``      out  10     D18 F17 H18 K16 C20 J19 L20 L16 N16     LVDS      link edge      link lanes 0 to 9, 491.52 Mb/s
                               N17
``link_clk``       out  1      E20                                     LVDS      link edge      forwarded 245.76 MHz clock
``link_frame``     out  1      G19                                     LVDS      link edge      frame marker
``hr_dq``          io   8      A12 A13 B13 C13 D13 E13 D14 E14         LVCMOS18  memory, RWDS   HyperRAM data
``hr_rwds``        io   1      B12 (PCLKT1_0), pull-down               LVCMOS18  memory, RWDS   read strobe and write mask
``hr_cs_n``        out  1      B15                                     LVCMOS18  memory         HyperRAM chip select
``hr_ck``          out  1      A14                                     LVCMOS18  memory (90°)   HyperRAM clock, 100 MHz
``hr_ck_n``        out  1      C14                                     LVCMOS18  memory (90°)   complement of ``hr_ck``, single-ended
``hr_reset_n``     out  1      C15                                     LVCMOS18  memory         HyperRAM reset
``spi_sclk``       in   1      E6                                      LVCMOS33  async          SCLK, mode 0, 12.5 MHz at most
``spi_cs_n``       in   1      D6, pull-up                             LVCMOS33  async          chip select
``spi_mosi``       in   1      E7                                      LVCMOS33  async          host data
``spi_miso``       out  1      D7                                      LVCMOS33  register       device data, 0 when not sending
``irq_n``          out  1      C6                                      LVCMOS33  register       interrupt, active low, driven both ways
=================  ===  =====  ======================================  ========  =============  ==============================================

The LVDS ports use the ECP5 standard ``LVDS`` in 2.5 V banks. The three
SPI inputs are sampled by ``clk_reg`` through two flops, so they belong to
no clock and need no relation to it.

3 Clocks and resets seen at the ports
=====================================

The datapath, estimator and link clocks come from ``ref_clk``, and the
memory and register clocks from ``osc_clk``, as given in the clock and reset
plan (section 2). The host can therefore use the register bus before the
reference is present, and STATUS.DP_LOCKED and STATUS.LOCAL_LOCKED show the
two PLLs. Both ADC clocks must be frequency-locked to ``ref_clk``, and their
phase is free.

There is no reset pin. A domain is in reset while its PLL is unlocked, while
its bit in the RESET register is set, and, for an ADC band, while its clock
is absent. The reset of a PLL-clocked domain is released three cycles of
its own clock after its causes clear, and the reset trees add one cycle in
the register and memory domains and two in the datapath before their
registers leave reset. An ADC band restarts through its recovery sequence
(section 4.1). The register domain has no RESET bit and
is reset only by the local PLL losing lock or by configuration of the
device. The free-running
sample counter ``dp_count``, which fixes every latency, frame boundary and
NCO restart, is cleared only when the datapath PLL loses lock.

4 External interfaces
=====================

Device figures in the budgets below come from two sources. Figures marked
"published" are the examples at 400 MHz that the ECP5 and ECP5-5G High-Speed
I/O Interface technical note (version 1.3, section 5.13) quotes from the family
data sheet for its generic DDR interfaces. The buffer and I/O register delays
are the speed-grade 8 cell timing of the Trellis database that nextpnr reads,
marked "cell timing". Both are taken as the device's until they are checked
against the ECP5 and ECP5-5G Family Data Sheet (section DC and Switching
Characteristics), which was not at hand. Routed figures are those of the
committed seed of run 24 unless stated, read with ``flow/io_timing.py``
(section 4.6). The worst figure of each range is used.

4.1 ADC lanes and training
--------------------------

Each band carries one sample per ADC clock cycle on six I and six Q lanes,
two bits of a sample per lane per cycle (245.76 Mb/s, 4.07 ns a bit). Lane j
of I carries I[2j] in the bit time that starts at the rising edge of the ADC
clock and I[2j+1] in the bit time that starts at the falling edge, and Q
follows alike. The bit order and the delay of every lane are set from the
lane store (the DELAY registers), which training or the host fills and
which no reset clears.

Training runs when the host writes 1 to CONTROL.TRAIN_A or TRAIN_B while
the ADC sends its test pattern (0xAAA and 0x555 alternately). It sweeps the
128 taps of each lane in turn, sets each lane half a bit time from the bit
boundary that it finds, sets the slips so that every lane delivers the same
sample, and writes the results into the lane store. It takes about 0.32 ms,
during which ADC_x_STATUS.TRAINING is 1 and the band's samples are invalid.
The algorithm is given in the ADC capture datasheet (section 3).

The timing budget of a lane is given in the following table.

===========================================  ==================  ========================================
Figure                                       Value               Status
===========================================  ==================  ========================================
Bit time                                     4.07 ns             from the 122.88 MHz ADC clock
Delay range of a lane                        128 taps, 3.2 ns    assumed tap of about 25 ps
Skew between lanes of one band, trained      up to 8 ns          simulated, slips 1 to 3
IDDRX1F set-up and hold at the cell          0.305 and 0.197 ns  cell timing
Eye needed at the pins, per lane             0.69 ns             0.64 ns published, assumed for X1,
                                                                 plus one assumed tap each side
Left for the ADC's skew, jitter and drift    3.38 ns             computed, 4.07 - 0.69
Pad to IDDRX1F data route                    0.100 ns            routed, equal on all 24 lanes
Clock route to the 12 IDDRX1F of a band      0 ns                nextpnr model, skew not reported
ADC pin to ``band_i``                        116 to 124 ns       plus the lane delay, simulated
Clock absence declared                       16 ``clk_dp``       cycles with no toggle seen
Clock seen running before recovery starts    1,024 ``clk_dp``    cycles
Lane reload after a restart or DELAY write   about 520 ADC       cycles, samples invalid
===========================================  ==================  ========================================

The eye needed at the pins is the set-up plus hold that the technical note
gives for a centred DDRX2 receive interface on an edge clock (0.32 ns each),
which is wider than the 0.50 ns of the IDDRX1F cell alone. It is assumed to
hold for the IDDRX1F on a primary clock, whose clock skew is not published
there. Training places every lane in the eye that it finds, so static skew
between lanes and between the clock tree's branches is taken up by the lane
delays and never reduces the eye. The ADC's data valid window at the pins must
therefore be at least 0.69 ns, and it must stay in place after training,
because the lane delays do not track voltage and temperature. The tap size is
that of the simulation model and is assumed for the device.

4.2 Baseband link
-----------------

The link sends one 320-bit slot word every 65.1 ns (8 cycles of
``clk_link``), carrying output sample n of all eight carriers. A frame is
64 slots (16 in the short-frame simulation build). The slot word, its CRC,
the auxiliary words and the lane mapping are given in the receive front end
datasheet (section 4). Lane L sends bits ``[319-40c-4L -: 4]`` of the slot
word in link cycle c, most significant bit first, and ``link_frame`` is 1
for the first bit time of slot 0 of every frame.

The auxiliary words of slots 8 and 9 hold the fields listed in the
following table, as built, with bits numbered as in the slot word.

==========  =======  ===============================================================
Slot        Bits     Field
==========  =======  ===============================================================
8           31:28    target fill of the elastic buffer of band B
8           27:24    target fill of the elastic buffer of band A
8           23:20    start edges of band B {VALID, RUNNING, FIRST, NEAR}
8           19:16    start edges of band A
9           16       ``band_valid`` of band A
9           17       ``band_valid`` of band B
9           19:18    late bank publish, sticky, bit 18 band A
9           21:20    estimator FIFO overflow, sticky, bit 20 band A
9           31:22    zero
==========  =======  ===============================================================

The timing at the pins is given in the following table.

===========================================  ======================  ====================================
Figure                                       Value                   Status
===========================================  ======================  ====================================
Bit time                                     2.03 ns (491.52 Mb/s)   from the datapath PLL
``link_clk`` edges                           at the start of every   rising at even bit times
                                             bit time
Receiver sampling point                      clock delayed 1.02 ns   receiver's own delay
Slot word                                    65.1 ns, 320 bits       exact
Slot presented to first bit at the pins      73.0 to 77.1 ns         computed, 74.26 ns
                                                                     simulated
Data edge against ``link_clk`` edge, pins    -0.16 to +0.16 ns       published, assumed across banks
                                                                     2 and 3 on the bridge
Edge clock route to the 12 ODDRX2F           0 ns                    nextpnr model, skew not reported
ODDRX2F and LVDS output, spread of delay     1.930 to 1.936 ns       cell timing
Board skew between pairs                     0.10 ns                 assumed, no board yet
Left each side for the receiver              0.76 ns                 computed, 1.02 - 0.16 - 0.10
``clk_link`` to ECLK transfer in ODDRX2F     set-up 0, hold 0 ns     cell timing, see below
Framer register to ODDRX2F data route        0.86 to 2.78 ns         routed, timed in ``clk_link``
===========================================  ======================  ====================================

The lane-to-clock figure is the data valid before and after the forwarded
clock of an aligned DDRX2 transmit interface that the technical note gives
(0.16 ns each way). All twelve ODDRX2F share one ECLKSYNCB and one CLKDIVF
(Link Clocking and Datapath Crossing, section 2), so the skew between lanes
is that of the edge clock tree, which nextpnr does not model. The figure is
therefore assumed to hold across the two banks joined by the bridge, and the
receiver's 0.76 ns on each side of its sampling point must cover its own
set-up, hold and delay error.

Inside each ODDRX2F the four bits taken on ``clk_link`` pass to the edge clock.
The cell timing sets no set-up or hold between the two clocks, because the
device guarantees the transfer when ``clk_link`` is the CLKDIVF output of the
same edge clock, which is how the link is built. The fabric side of the transfer
is timed by nextpnr as a ``clk_link`` path into the ODDRX2F data inputs
(set-up 0.092 ns), and ``clk_link`` met with 2.295 ns of slack on the committed
seed. The phase of ``clk_link`` against ``clk_dp`` is set by the divider check
(Link Clocking and Datapath Crossing, section 3).

A slot whose data did not reach the framer in time is sent empty, with
zero payload, flags and auxiliary word, and a valid slot number, frame
number and CRC. Framing never stops while the link is out of reset.

4.3 HyperRAM
------------

The HyperRAM is an Infineon S80KS2562, a 256 Mbit HYPERBUS x8 part at 1.8 V
in the 24-ball FBGA, ordered in the industrial grade (S80KS2562GABHI020 of
section 12 of its data sheet). It runs at 100 MHz (``clk_mem``) with CK
driven from a copy of the clock delayed by 90 degrees, so each CK edge falls
in the middle of a 5 ns DQ byte. Every capture and read-back transaction is
a linear burst with fixed latency, given in the capture engine datasheet
(section 4.2). Write bursts carry 256 bytes and read bursts at most 64.
Captures use the lowest 8 MiB of the part's 32 MiB, and the calibration
block lies in its top row. ``hr_reset_n`` is pulsed low for 320 ns after
every memory-domain reset. After 150 us the controller writes CR0 and
calibrates the read delays (section 4.7 of the same datasheet). At the
chosen setting it reads ID0 and ID1 into MEM_ID and checks the geometry in
ID0 (section 4.6 of the same datasheet), and CAP_STATUS.MEM_READY rises
about 131 us after the power-up wait. A part that gives a wrong ID or none,
or that passes the calibration at no setting, sets CAP_STATUS.MEM_FAULT
instead, and START and READ are refused until a memory reset. A part with
another row count, such as a 64 Mbit part with 13 row bits, is refused by
the ID check.

The part's figures are taken from its data sheet, "256 Mb: HYPERRAM
self-refresh dynamic RAM (DRAM) with HYPERBUS interface, 1.8 V" (revision
\*C), and are given in the following table with its sections. The data
sheet has one speed grade, and its timing tables give the limits of that
grade in one column headed 200 MHz, which are applied here at 100 MHz.

=========================================  ==========================  ===========================
Figure                                     Data sheet value            Section, use
=========================================  ==========================  ===========================
Capacity                                   256 Mbit, 32,768 rows of    5.1 (Table 5), 8 MiB used
                                           1 KiB
ID0, ID1                                   0x0E86, 0x0001              6.2 (Tables 7 and 8)
CR0 after a reset                          0x8F2F, 7 clocks, fixed     6.3.1 (Table 9)
                                           latency
Initial latency codes at 100 MHz           4 clocks (up to 104 MHz)    6.3.1 (Table 9), 6 written
                                           and more
Initial access time (tACC)                 35 ns                       10.4.1 (Table 29), 60 ns
                                                                       used
Read-write recovery (tRWR)                 35 ns                       10.4.1, 10.4.2, 50 ns used
Chip select high (tCSHI)                   6 ns                        10.4.1, 50 ns used
Chip select setup to CK (tCSS)             4.0 ns                      10.4.1, 10.30 ns used
Chip select hold after CK (tCSH)           0 ns                        10.4.1, one cycle used
CS_N low maximum (tCSM)                    4 us up to 85 C,            6.3.2 (Table 13), 10.4.2
                                           1 us above                  (Table 30), 1.44 us used
Input set-up and hold (tIS, tIH)           0.5 ns each                 10.4.1
CK to RWDS (tCKDS), CK to DQ (tCKD)        1.0 to 5.0 ns each          10.4.1
RWDS to DQ (tDSS, tDSH)                    -0.4 to +0.4 ns             10.4.1
CK half period (tCKHP)                     0.45 to 0.55 tCK            10.3 (Table 27)
Power-up to first access (tVCS)            150 us                      9.6 (Table 23), 150 us
                                                                       used
RESET# low (tRP), high to CS# (tRH),       200, 200 and 400 ns         9.8 (Table 25), 320 ns
low to CS# (tRPH)                                                      and 150 us used
VCC and VCCQ                               1.7 to 2.0 V, equal         9.4.2, 9.6
=========================================  ==========================  ===========================

The sections read do not settle four points, which stay assumed. The RWDS
data mask valid time tDMV (0 ns, section 10.4.2) is defined by a figure
that was not read. The controller drives RWDS low from the first data byte,
a quarter cycle before the first data CK edge, and the pad's pull-down holds
it low through the latency. CK is taken to have 50 % duty at the memory,
because the cell timing gives the output buffer's rise and fall as one
figure. The part takes CK alone in its reset state (CR1 bit 6, section
6.3.2) and the controller never writes CR1, so ``hr_ck_n`` is driven but not
used. The industrial grade holds tCSM at 4 us only up to 85 C ambient, which
the requirements do not state, and a grade for 105 or 125 C (tCSM 1 us)
cannot take the 1.44 us write bursts or the read timeout of the controller.

The FPGA and board figures, and the margins that follow from both tables,
are given in the following table. Routed figures are those of the read-delay
run (seed 2, section 4.6).

===========================================  ======================  ====================================
Figure                                       Value                   Status
===========================================  ======================  ====================================
DQ to CK set-up and hold at the FPGA pins    2.5 ns each             quarter-cycle CK, before skew
LVCMOS18 output delay, spread                1.441 to 1.734 ns       cell timing
Board skew of DQ against CK                  0.20 ns                 assumed, no board yet
DQ to CK set-up and hold at the memory       2.0 ns each             computed, 2.5 - 0.29 - 0.20,
                                                                     against tIS and tIH of 0.5 ns
Strobe edge after the start of its byte      0.65 to 4.368 ns        0.4 + 0.25 to 5 - 0.4 - 0.232,
                                                                     at the capture cells
DELAYF tap size (RWDS and DQ)                25 ps                   assumed, 16.7 to 33.3 ps covered,
                                                                     not found published
DELAYF delay at tap 0                        equal for RWDS and DQ   assumed, same cell in the same
                                                                     bank, not found published
Read delay setting k                         -127 to +127            set by the calibration
Reach of the setting, 16.7 and 33.3 ps       -2.12 to +2.12 ns,      127 taps either way
                                             -4.23 to +4.23 ns
Capture flop set-up and hold                 0 and 0.232 ns          cell timing (slice flop)
Pad to DELAYF, RWDS and DQ                   0.050 ns                routed
RWDS DELAYF to detour LUT, LUT,              0.757, 0.180,           routed, cell timing, routed
LUT to DCCA                                  1.049 ns
DCCA to the capture cells                    0 ns                    routed, global network, see I
DQ DELAYF to capture cell route              0.622 to 1.116 ns       routed
Strobe insertion I (DCCA and global          0 to 4 ns covered       assumed, not reported by nextpnr
network, strobe DELAYF less DQ DELAYF
at tap 0)
Margin of the chosen setting                 0.25 ns at least        for voltage and temperature after
                                                                     the calibration, assumed
TSREG clock to output                        0.763 ns                cell timing
DQ output enable at the pads                 0.81 ns                 TSREG plus 0.05 ns routed, after
                                                                     the ``clk_mem`` edge
Latest output enable at the pads             1.946 ns                computed below
CS_N at its pad after its ``clk_mem`` edge   3.99 to 4.38 ns         routed plus cell timing (run 24)
Read timeout                                 128 cycles of data      CS_N low under 1.8 us
===========================================  ======================  ====================================

On writes DQ and CK leave I/O registers (ODDRX1F, 0.74 ns), clocked by
``clk_mem`` and ``clk_mem90``, so the 2.5 ns on each side of a CK edge shrink
only by the spread of the output buffers and the board, to 2.0 ns against
the 0.5 ns of tIS and tIH. The phase of ``clk_mem90`` rests on the FPHASE
step assumed in the Clock and Reset Plan (section 2.3).

A write burst holds CS_N low for 1.44 us, a read burst for less, and a read
that runs into its timeout for less than 1.8 us, against the 4 us of tCSM.
CS_N stays high for 50 ns between bursts against the 35 ns of tRWR. The part
refreshes its rows between transactions, which section 6.3.2 allows as long
as no transaction is longer than tCSM, and with fixed latency it always
takes two latency counts, so a refresh that is due when a burst starts is
done inside the latency and no burst is lengthened by one. The same holds
in a capture, whose bursts start every 1.49 us, and in a read-back or a
calibration sweep, whose bursts are shorter.

The 150 us wait after the reset pulse equals tVCS, which the part needs
only after its own power-up. RESET# has a pull-up in the part and the FPGA
loads its configuration long after the supply is up, so the pulse is a
hardware reset, for which tRH (200 ns) and tRPH (400 ns) apply.

On reads RWDS is edge-aligned with DQ. RWDS and every DQ input pass a
DELAYF in their own I/O cells, and the read capture cells (``first_byte``,
the strobe memory and its write pointer) sit in rows Y2 to Y8 below the pins
(Floorplan, section 5.4). They are clocked by RWDS through its DELAYF, a
detour LUT, a DCCA and the global network, while each DQ bit reaches them
through fabric route from its DELAYF. The calibration setting k runs from
-127 to +127. A setting of 0 or more puts the strobe DELAYF at tap k and the
eight DQ DELAYFs at tap 0, and a negative setting puts the strobe DELAYF at
tap 0 and every DQ DELAYF at tap -k, so k taps always move the strobe k tap
sizes later against DQ. The calibration keeps the longest run of passing
settings, FIRST to LAST, and chooses FIRST + (LAST - FIRST) / 2 rounded down
(capture engine datasheet, section 4.7). nextpnr reports the routes but none
of the delays of the DELAYFs, the DCCA or the global network, and it does not
time the capture, because the data path starts at a pin. The CK to RWDS
time tCKDS (1.0 to 5.0 ns) and the board's flight time move the strobe and
the bytes together, so they only delay the words that the controller
counts, and the calibration does not see them.

Times below are taken at the capture cells from the moment that the start of
a DQ byte reaches them. The memory moves DQ up to 0.4 ns either side of its
RWDS edge (tDSS and tDSH), so a byte is stable from 0.4 to 4.6 ns. The
capture flop has no set-up time and up to 0.232 ns of hold, so the hold is
taken off the late end, and 0.25 ns is kept as a guard at the early end. The
strobe edge must therefore arrive between 0.65 and 4.368 ns. A strobe edge
arrives at

   t(k) = S + I + ks - D,

where S is the routed strobe from its pad to the cells with its DELAYF at
tap 0, D the routed delay of one DQ bit from its pad to its cell with its
DELAYF at tap 0, and s the tap size. I is the delay of the strobe DELAYF at
tap 0, the DCCA and the global network, less the delay of a DQ DELAYF at
tap 0. The strobe and DQ DELAYFs are the same cell in I/O cells of one bank,
so their delays at tap 0 are taken as equal, and 0 to 4 ns is assumed for I.
A setting passes when the edge is late enough for the slowest DQ bit and
early enough for the fastest, so

   0.65 - S + D_max - I  <=  ks  <=  4.368 - S + D_min - I,   -127 <= k <= 127.

On seed 2 of the read-delay run S is 0.050 + 0.757 + 0.180 + 1.049 + 0 =
2.036 ns (pad to DELAYF, DELAYF to detour LUT, LUT, LUT to DCCA, global
network), and D is 0.050 plus 0.622 to 1.116, or 0.672 to 1.166 ns. The
passing delays are then -0.220 - I <= ks <= 3.004 - I ns, a span of 3.718 -
0.494 = 3.224 ns that does not depend on I. The reach of 127 taps is 2.12,
3.175 and 4.23 ns at 16.7, 25 and 33.3 ps. At 16.7 ps with no insertion the
upper bound, 3.004 / 0.0167 = 179.9 taps, is cut off at 127, and the lower
bound, -0.220 / 0.0167 = -13.2, rounds up to -13. The centre is -13 + 70 =
57, 70 taps or 1.169 ns from either end. At 4 ns of insertion the lower
bound, -4.220 / 0.0167 = -252.7, is cut off at -127 and the upper bound,
-0.996 / 0.0167 = -59.6, rounds down to -60, so the centre is -127 + 33 =
-94, 33 taps or 0.551 ns from FIRST and 34 taps or 0.568 ns from LAST. At
33.3 ps neither end is cut off (-6 to 90 and -126 to -30), and the centre
lies 48 taps or 1.598 ns from either end at both insertions. The runs at the
ends of the insertion range are given in the following table.

==========  =========  ======  ======  ========  ==========================
Insertion   Tap size   FIRST   LAST    Chosen    Margin, nearer end
==========  =========  ======  ======  ========  ==========================
0 ns        16.7 ps    -13     127     57        1.169 ns
0 ns        25 ps      -8      120     56        1.600 ns
0 ns        33.3 ps    -6      90      42        1.598 ns
4 ns        16.7 ps    -127    -60     -94       0.551 ns, FIRST
4 ns        25 ps      -127    -40     -84       1.075 ns, FIRST
4 ns        33.3 ps    -126    -30     -78       1.598 ns
==========  =========  ======  ======  ========  ==========================

The margin is the distance from the chosen setting to the nearer end of its
run, in taps times the tap size, and it must be at least 0.25 ns, because
the delays do not track voltage and temperature after the calibration.
``make io-timing`` repeats the arithmetic above with each seed's routes at
every 0.05 ns of insertion from 0 to 4 ns and every 0.1 ps of tap size from
16.7 to 33.3 ps, prints the least margin with the chosen setting's distance
to FIRST and to LAST, and fails when a point has no passing setting or less
margin (section 4.6). It derives the window from the byte time, tDSS and
tDSH, the guard and the flop's hold, which are given on its command line.
The reach cuts a run off where 127 taps fall short of its bound, at 0 ns for
taps under 23.7 ps (3.004 / 127) and at 4 ns for taps under 33.2 ps
(4.220 / 127). On the seed 2 routes the least margin is 0.551 ns, at 4 ns
with 16.7 ps taps, and 0.25 ns of margin holds from -1.83 to 4.62 ns of
insertion. An insertion of -1.83 ns means a DQ DELAYF slower at tap 0 by
1.83 ns than the strobe DELAYF, the DCCA and the global network together. A
board that adds more RWDS delay than DQ delay moves I up by the difference.

The window is narrower than the stable byte at both ends, by the 0.25 ns
guard at the early end and by the capture flop's hold at the late end.
``make io-timing`` and the calibration testbench use 0.65 to 4.368 ns, with
the late end exact and not rounded to 4.37 ns. A CK duty error e shortens
every other byte by e and costs about e / 2 of the least margin, so the 45 %
duty that the data sheet allows (e = 0.5 ns) would leave 0.301 ns on the
seed 2 routes. This is computed, not checked by ``make io-timing``.

The detour LUT is fixed two columns left of the RWDS pin (Floorplan, section
5.4) and adds about 1 ns to S (1.053 ns on release run 43 without it).
Without it the run at I = 0 with 16.7 ps taps starts at
0.65 - 1.053 + 0.050 + d_max, where d_max is the longest DQ route from its
DELAYF, and ends at the reach, 2.12 ns, so its margin falls below 0.25 ns
once d_max exceeds about 1.97 ns. With it that run keeps 0.25 ns up to a
d_max of about 2.95 ns, and the least margin of the seed 2 routes is set at
4 ns by the reach and by S and D_min. Because the detour also moves the
strobe towards the late end at 4 ns, it costs margin below a d_max of about
1.36 ns. The least margin over every point for the seed 2 routes with d_max
raised is given in the following table.

===========  ==================  =====================
d_max        With the detour     Without the detour
===========  ==================  =====================
1.116 ns     0.551 ns            0.668 ns
1.5 ns       0.551 ns            0.484 ns
1.8 ns       0.551 ns            0.334 ns
2.0 ns       0.551 ns            0.234 ns
2.2 ns       0.551 ns            0.134 ns
2.5 ns       0.468 ns            no passing setting
===========  ==================  =====================

The calibration testbench checks the RTL against the same arithmetic in
simulation, by default with the seed 2 routes (S of 2.036 ns, D of 0.672 to
1.166 ns). Other routes are set by plusargs.

DQ cannot be captured in the I/O cells' own input registers. An I/O cell has
one clock input for its input, output and tristate registers, and nextpnr
rejects an I/O cell with two clocks. The ODDRX1F and the TSREG of every DQ
pad run on ``clk_mem``, so the delayed strobe cannot clock an input register
in the same cell, and the capture cells stay in fabric.

No published DELAYF figure was found. The passages read were the first page
of the contents and sections 5.13.2.2 (Receive Aligned Interface) and
5.13.3.1 (Transmit Centered Interfaces) of the ECP5 and ECP5-5G High-Speed
I/O Interface technical note (version 1.3), and the Receive Aligned
Interface and Transmit Centered Interfaces sections of another version of
the same note. They give the generic DDR interface timing by reference to
the External Switching Characteristics section of the ECP5 and ECP5-5G
Family Data Sheet, with a 400 MHz example, and name no DELAYF or DELAYG tap
size or delay at tap 0. That section of the data sheet itself was not found.
The speed-grade 8 cell timing of the Trellis database has no DELAYF, DELAYG
or DCCA entry. The tap size of 25 ps (that of the simulation model) and its
range of 16.7 to 33.3 ps, the equal delays of the DELAYFs at tap 0, and the
0 to 4 ns of insertion are therefore all assumed. An insertion outside -1.83
to 4.62 ns leaves less than 0.25 ns of margin, and further out no setting
passes, which the calibration reports as CAL_FAULT and MEM_FAULT.

Every DQ and RWDS pad has its own copy of the output enable in the TSREG of
its I/O cell, clocked by ``clk_mem`` with the ODDRX1F data, so the drivers
switch on the same edge as the first command byte. The TSREG holds the pad's
T level (1 releases the pad) and takes ``rst_mem`` through its D input,
because it shares the I/O cell's LSR with the ODDRX1F. nextpnr packs the
DELAYF, the ODDRX1F and the TSREG of each DQ pad into its one I/O cell (seed
2 of the read-delay run). The first CK rising
edge of a transaction reaches its pin 2.5 + 0.74 + 1.441 = 4.68 ns after that
``clk_mem`` edge at the earliest. DQ must be driven at the memory tIS = 0.5 ns
before it, after up to 0.20 ns of board skew and the slowest output buffer
(1.734 ns). The cell timing gives no separate delay from T to a driven pad,
so 0.30 ns is kept for it, and the enable must reach the pads by
4.68 - 0.5 - 0.20 - 1.734 - 0.30 = 1.946 ns after the edge. It arrives after
0.763 + 0.05 = 0.81 ns. With the 1.0 ns of tIS assumed before the part was
chosen the limit was 1.45 ns. CS_N leaves a fabric register one cycle before
the first CK edge, so its set-up to that edge is 10 + 4.68 - 4.38 = 10.30 ns
against the 4.0 ns of tCSS.

4.4 SPI register bus
--------------------

The host uses SPI mode 0, most significant bit first, with one transaction
per CS_N low period. A transaction is a 16-bit command (bit 15 read, bit 14
zero, bits 13:0 the word address) followed, for a write, by 4 bytes a
register, or, for a read, by one turnaround byte and 4 bytes a register. The
address increments after every word except at CAP_DATA. The format is given
in full in the register bus datasheet (section 2.1).

The slave oversamples SCLK with ``clk_reg`` and acts on an SCLK edge 40 to
60 ns after it. The timing budget at the largest SCLK rate is given in the
following table.

=============================================  ============  ================================
Figure                                         Value         Status
=============================================  ============  ================================
SCLK frequency                                 12.5 MHz      maximum
SCLK high and low                              40 ns         minimum each
CS_N low to first SCLK rising edge             40 ns         minimum
Last SCLK falling edge to CS_N high            40 ns         minimum
CS_N high between transactions                 80 ns         minimum
MOSI stable after SCLK rising edge             25 ns         minimum
MISO output, board and host setup              20 ns         budget, 80 ns - 60 ns
Register read, bus read to first data bit      640 ns        8 SCLK periods
=============================================  ============  ================================

In simulation at the worst SCLK phase the read is correct with MISO taken
20 ns early and fails at 22 ns. The 20 ns must cover every delay that the
simulation leaves out, on the way in of SCLK and on the way out of MISO. Their
split on the routed design is given in the following table.

=============================================  ============  ================================
Part of the 20 ns                              Value         Status
=============================================  ============  ================================
SCLK input buffer (LVCMOS33)                   0.97 ns       cell timing
SCLK pad to its input register                 0.05 ns       routed
Input register (IREG) set-up                   0.317 ns      cell timing
MISO output register (OREG), clock to output   1.018 ns      cell timing
Output register to the MISO pad                0.10 ns       routed
MISO output buffer (LVCMOS33)                  2.19 ns       cell timing, drive and slew not
                                                             distinguished
Inside the device                              4.65 ns       sum of the above
Board, SCLK out and MISO back                  2.0 ns        assumed
Host set-up                                    5.0 ns        assumed
Total against 20 ns                            11.65 ns      met with 8.35 ns to spare
=============================================  ============  ================================

The first stage of each pin synchronizer (SCLK, CS_N and MOSI) is the input
register of its pad's I/O cell, and MISO leaves the output register of its
own (``syn_useioff`` in ``rfe_spi_slave``). As fabric flops placed with the
register file near the bottom edge they took 15.2 ns of route to and from
pins on the top edge (release run 21). The second synchronizer stage and
the logic in front of the MISO register stay in fabric and are timed by
nextpnr on ``clk_reg``. The two routes may take
20 - 0.97 - 0.317 - 1.018 - 2.19 - 2.0 - 5.0 = 8.50 ns together, which
``flow/io_timing.py`` checks. The chip select and MOSI take the same 0.05 ns
as SCLK.

4.5 IRQ_N
---------

IRQ_N is low while any IRQ_STATUS bit is set whose IRQ_MASK bit is 0. It is
a registered output on ``clk_reg`` and changes on the ``clk_reg`` edge after
the one that changes IRQ_STATUS or IRQ_MASK, which is the second edge after
a status input changes in the register domain. The status inputs reach that
domain through their own crossings, the band status in under 1 us.

IRQ_N is high while the register domain is in reset and goes low one
``clk_reg`` cycle after it leaves reset, because IRQ_STATUS.CONFIG_LOST is
set and unmasked from reset. After every register-domain reset the host
must write the configuration again and then clear CONFIG_LOST. The event
bits are given in the register bus datasheet (section 4.4).

Because the edge detectors of the events restart from zero with the
register domain, BAND_A_RECOVERED and BAND_B_RECOVERED are set after a
register-domain reset for each band that is running, LINK_RESTARTED is set
when the link restart count is not zero, and EST_ERROR is set when an
estimator error flag is set. These bits are masked from reset.

IRQ_N leaves the output register of its pad's I/O cell (``syn_useioff`` in
``rfe_regs``), as MISO does, and on the committed seed it reaches its pin
1.018 + 0.10 + 2.19 = 3.31 ns after its ``clk_reg`` edge.

4.6 Routed figures at the I/O cells
-----------------------------------

``flow/io_timing.py`` loads a routed netlist into nextpnr, writes the routed
delay of every net that touches an I/O cell, and prints the figures that the
budgets above use. ``make io-timing`` runs it on every seed of ``SEEDS`` and
fails when any seed fails or has no routes. A seed fails when its SPI routes
exceed 8.50 ns together, when an output enable reaches its pad later than
1.946 ns after its ``clk_mem`` edge, or when the read capture lacks a passing
run of settings, or its chosen setting lies less than 0.25 ns from either end
of the run, at any strobe insertion from 0 to 4 ns (every 0.05 ns) and tap
size from 16.7 to 33.3 ps (every 0.1 ps). The window of section 4.3 is
derived from the part's figures on its command line and printed with them.
For each insertion it prints FIRST, LAST, the chosen setting and its
distance from either end at 16.7, 25 and 33.3 ps, and for the seed it prints
the least margin, with the chosen setting's distance to FIRST and to LAST,
against 0.25 ns. It fails too when a routed netlist, a net or a report
section is missing or when the part's figures leave no window, and ``make
test-io-timing`` shows each of these failures on made-up routes, a run that
is too short and a second seed that fails among them.

The read delays were placed and routed on seeds 1 and 2 of the read-delay
run (``make pnr SEEDS="1 2" PNR_JOBS=2``) and on seed 3 alone, and the
figures of ``make io-timing SEEDS="2 3"`` are given in the following table,
in ns unless stated. Every clock met its target on both seeds in nextpnr's
own report. Seed 1 stopped in HeAP's
legalisation, which found no legal site for the ``ck_run`` LUT of the
controller, whose flop was then kept within ten tiles of the CK pin. ``ck_run`` has
since become a controller register that drives the CK enable with no LUT
between them, and seed 1 has not been placed again. The rows of passing
settings, least margin and insertion, and the verdict, were recomputed from
the strobe and DQ figures of each seed with the window of section 4.3 (0.65
to 4.368 ns) by the functions of ``flow/io_timing.py``, not taken from a new
run.

==========================================  ==================  ==================
Figure                                      Seed 2              Seed 3
==========================================  ==================  ==================
RWDS DELAYF to detour LUT, LUT to DCCA      0.757, 1.049        0.757, 1.090
Strobe from its pad at tap 0, no insertion  2.036               2.077
DQ from its pad at tap 0                    0.672 to 1.166      0.729 to 1.219
Passing settings at 0 ns, 16.7 ps           -13 to 127, 57      -12 to 127, 57
Passing settings at 4 ns, 16.7 ps           -127 to -60, -94    -127 to -59, -93
Passing settings at 0 ns, 33.3 ps           -6 to 90, 42        -6 to 90, 42
Passing settings at 4 ns, 33.3 ps           -126 to -30, -78    -126 to -30, -78
Least margin, at 4 ns with 16.7 ps taps     0.551               0.568
Insertion that keeps 0.25 ns of margin      -1.83 to 4.62       -1.82 to 4.63
DQ output enable arrival at the pads        0.813               0.813
CS_N and RESET_N arrival at their pads      2.774 to 2.906      2.483 to 3.078
SCLK and MISO routes, against 8.50          0.150, met          0.150, met
io-timing verdict                           pass                pass
==========================================  ==================  ==================

The routes that release run 51 recorded on its four seeds were read again by
``flow/io_timing.py`` with the memory figures of section 4.3, outside any
run, and its results are given in the following table with those of the
release run, whose window was 1.05 to 3.968 ns. Every seed passes with both.

==========================================  ==============  ==============  ==============  ==============
Figure                                      Seed 1          Seed 2          Seed 3          Seed 4
==========================================  ==============  ==============  ==============  ==============
Strobe from its pad at tap 0, no insertion  2.036           2.036           2.036           2.202
DQ from its pad at tap 0                    0.803 to 1.438  0.729 to 1.266  0.803 to 1.401  0.803 to 1.195
Least margin, window 1.05 to 3.968 ns       0.417           0.384           0.417           0.334
Least margin, window 0.65 to 4.368 ns       0.618           0.585           0.618           0.534
Chosen setting and run at 4 ns, 16.7 ps     -90, -127 to    -92, -127 to    -90, -127 to    -95, -127 to
                                            -52             -57             -52             -62
Insertion that keeps 0.25 ns of margin      -1.56 to 4.75   -1.73 to 4.68   -1.60 to 4.75   -1.97 to 4.58
DQ output enable arrival, against 1.946     0.813           0.813           0.813           0.813
==========================================  ==============  ==============  ==============  ==============

The figures of the four seeds of run 24, made with the commands of that target
(run by hand on seeds 2 to 4) while the strobe still passed a DELAYG, are
given in the following table, in ns. The strobe row takes the DELAYG as
2.5 ns and no insertion.

==========================================  ==============  ==============  ==============  ==============
Figure                                      Seed 1          Seed 2          Seed 3          Seed 4
==========================================  ==============  ==============  ==============  ==============
ADC pad to IDDRX1F data route               0.100           0.100           0.100           0.100
Framer register to ODDRX2F data route       0.752 to 2.486  0.524 to 2.693  0.757 to 2.586  0.910 to 2.924
RWDS pad to DELAYG, DELAYG to clock buffer  0.050, 1.003    0.050, 1.003    0.050, 1.003    0.050, 1.003
DQ pad to capture cell route                0.863 to 1.832  0.955 to 1.752  0.898 to 1.851  0.893 to 2.001
Strobe at the capture cells after its byte  1.721 to 2.690  1.801 to 2.598  1.702 to 2.655  1.552 to 2.660
DQ output enable arrival at the pads        0.813           0.813           0.813           0.813
CS_N register to pad route                  3.599           3.585           3.634           3.966
RESET_N register to pad route               3.983           3.749           3.372           3.766
SCLK, CS_N and MOSI pad to input register   0.050           0.050           0.050           0.050
MISO output register to pad route           0.100           0.100           0.100           0.100
IRQ_N register to pad route                 6.784           7.614           6.813           6.822
SCLK and MISO routes, against 8.50          0.150, met      0.150, met      0.150, met      0.150, met
==========================================  ==============  ==============  ==============  ==============

nextpnr gives every route of the global and edge clock networks a delay of
0 ns, and the routes carry no delay of the CLKDIVF or the DELAYF themselves.
The skew of the clock tree across the IDDRX1F of a band or the ODDRX2F of the
link, and the clock insertion of the strobe, therefore cannot be read from a
routed design, and the budgets take them from the published figures or mark
them as assumed. The routes into and out of the I/O registers are the fixed
0.05 and 0.10 ns of nextpnr's model. The widest spread of DQ routes (1.11 ns,
seed 4) narrows the span of passing tap delays to 2.918 - 1.11 = 1.81 ns.

The design with the DELAYF was placed and routed by hand on seed 1 alone,
twice, with ``make io-timing SEEDS=1 PNR_JOBS=1`` and then
``make timing SEEDS=1``, which fails by rule on one seed but prints that
seed's figures. The second netlist differs from the first only by a
registered compare in the calibration. The results are given in the
following table. The placement of the capture cells, and with it the DQ
spread, changes from one netlist to the next, so the check can fail on a
seed although the arithmetic of section 4.3 holds for the run 24 routes.
The figures were taken with the earlier window of 1.05 to 4.20 ns and have
not been recomputed.

===========================================  ===========================  ===========================
Figure                                       First netlist                Second netlist
===========================================  ===========================  ===========================
RWDS pad to DELAYF, DELAYF to DCCA           0.050, 1.003 ns              0.050, 1.003 ns
DQ pad to capture cell route                 0.782 to 2.064 ns            1.091 to 1.755 ns
Passing taps at 0 ns, 16.7 and 33.3 ps       124 to 127, 62 to 117        105 to 127, 53 to 127
Passing taps at 4 ns, 16.7 and 33.3 ps       none, none                   0 to 14, 0 to 7
Highest insertion with a passing tap         3.93 ns, FAIL                above 4 ns, met
``clk_mem`` setup slack                      2.120 ns                     2.765 ns
Every clock, setup and hold                  met                          ``clk_dp`` fails by 0.058 ns
===========================================  ===========================  ===========================

The ``clk_dp`` path that fails on the second netlist runs from the
datapath's ready hold register to the reset of the ADC B result crossing and
has no part in the capture engine. Seeds 2 to 4 were not run on either
netlist.

5 Register map
==============

The registers are listed in the following table, with the point at which a
written value takes effect. The fields are given in the register bus
datasheet (section 4), the START, DELAY and ADC STATUS fields in the ADC
capture datasheet (section 6) and the capture in the capture engine
datasheet.

=============  =====================  ======  ===============================================
Address        Registers              Access  Takes effect
=============  =====================  ======  ===============================================
0x000, 0x001   ID, VERSION            RO      constant
0x002          STATUS                 RO      follows its sources, none sticky
0x003, 0x004   IRQ_STATUS, IRQ_MASK   W1C/RW  IRQ_N one ``clk_reg`` cycle later
0x005          RESET                  RW      at once, domain released 3 cycles after clear
0x006          CONTROL                RW      TEST_PATH at a frame start, TRAIN strobes
0x008 - 0x00F  NCO_FREQ0 - 3,         RW      at a frame start (section 7.2)
               CARRIER_ENABLE,
               AGC_TARGET,
               EST_ENABLE, EST_STEP
0x010, 0x011   ADC_A/B_START          RW      band restarted with the record if running
0x012, 0x013   ADC_A/B_STATUS         RO      sent continuously, under 1 us old
0x018, 0x019   EST_TAG_ERRORS,        RO      counters, band A in 15:0, band B in 31:16
               EST_DROPPED
0x01A          EST_STATE              RO      state byte of pair p in 8p+7:8p, one sample
0x01B          EST_COMMAND            W       COMMIT at the next bank at or after the frame
                                              start of its bundle, CLEAR before the slot of
                                              that frame start, SNAP at the next publish
0x01C          EST_CAL_STATUS         RO/W1C  BUSY and DONE follow their toggles within a few
                                              us, COMMIT_REFUSED cleared by writing 1
0x020 - 0x02B  ADC_A_DELAY0 - 11      RW      lane store at once, lanes reloaded if running
0x030 - 0x03B  ADC_B_DELAY0 - 11      RW      as band A
0x040          LINK_STATUS            RO      link status word (below)
0x041          LINK_CONTROL           RW      at the end of the next divider phase
                                              measurement, after datapath PLL lock
0x042          LINK_COUNTS            RO      link counters (below)
0x050          CAP_CONTROL            RW      commands through the capture handshake,
                                              refusals at once (section 7.3)
0x051          CAP_LENGTH             RW      at once, clamped to 1 to 1,048,576, used by
                                              the next START
0x052          CAP_STATUS             RO/W1C  REFUSED and UNDERRUN cleared by writing 1
0x053          CAP_START_INDEX        RO      valid after DONE, not after an abort
0x054          CAP_READ_ADDR          RW      at once, stops a running read stream
0x055          CAP_DATA               port    next read-back word, at most 11 cycles after
                                              the bus read, 0 with UNDERRUN when none
0x056          CAP_COUNT              RO      samples written by the last capture, 0 after
                                              an abort
0x057, 0x058   MEM_ID, MEM_CAL        RO      valid while MEM_READY or MEM_FAULT is 1
0x060 - 0x069  EST_C_A0 - 9           RW      at once into the shadow, used from a COMMIT
0x070 - 0x079  EST_C_B0 - 9           RW      as band A
0x080 - 0x094  EST_SNAP_A0 - 19,      RO      valid while SNAP_A_DONE is 1
               EST_SNAP_A_INDEX
0x0A0 - 0x0B4  EST_SNAP_B0 - 19,      RO      valid while SNAP_B_DONE is 1
               EST_SNAP_B_INDEX
=============  =====================  ======  ===============================================

Reads of unlisted addresses return 0 and writes to them are ignored. A read
returns its data two ``clk_reg`` cycles after the bus read, and CAP_DATA at
most 11 cycles after it. Because the slave fetches each word ahead, a
register read in a transaction shows its value 8 SCLK periods before its
first bit for the first word, and 31 SCLK periods before it for every later
word.

The link status words are passed through from the link and are laid out as
given in the following table.

=============  =======  ==================================================
Register       Bits     Field
=============  =======  ==================================================
LINK_STATUS    0        divider phase accepted
LINK_STATUS    1        framer sending frames
LINK_STATUS    2        detector value of the last measurement
LINK_STATUS    3        phase error (15 restarts failed, or moved)
LINK_STATUS    7:4      divider restarts since lock
LINK_STATUS    15:8     timebase reloads after the first
LINK_STATUS    23:16    slot strobes off phase or with a changed lag
LINK_STATUS    31:24    empty slots, low 8 bits
LINK_COUNTS    15:0     empty slots since the link reset
LINK_COUNTS    23:16    slots refused by a full FIFO outside its own reset
LINK_COUNTS    31:24    entries dropped behind the timebase
=============  =======  ==================================================

STATUS bit 6 (LINK_PHASE_OK) shows that the framer is sending frames, which
is also true after 15 failed restarts, so LINK_STATUS bit 0 must be read for
the phase. Bit 9 (EST_A_ERROR) is set by a late bank publish or an estimator
FIFO overflow of band A and bit 10 (EST_B_ERROR) by either of band B, as the
register bus datasheet (section 4.3) gives them, and which of the two
happened is found in slot 9 of the link frame. An entry refused while the
FIFO is held in its own reset is not an overflow.
STATUS.IN_RESET shows an ADC domain in reset while its RESET bit is set or
its clock is absent.

6 Resets during traffic
=======================

A reset of one domain during traffic has the outcome at the ports given in
the following table. No port accepts a transfer while the logic behind it is
in reset, and a crossing is reset as a whole when either of its ends is.

==========  =======================================================================  =====================
Reset       Outcome at the ports                                                     Tested
==========  =======================================================================  =====================
ADC A or B  The band's samples become zero and its carriers are flagged in every     top level (resets,
            slot. After release the band restarts from its stored lane settings and  stop), ADC unit
            start record at the same latency to the sample. The other band runs on.
Datapath    Both bands restart as above. Slots presented during the reset and the    top level (resets,
            3 cycles after it are sent empty, and full slots resume with slot 0 of   dp_resets), link and
            the first frame that the datapath presents after that. The               datapath units
            configuration is sent again and applied at the next frame start with an
            NCO restart. The cancellers use zero taps up to residual R+15 and bank
            R, the zero state plus the committed C, from R+16 to R+47. A running
            capture is aborted.
Estimator   Tap state cleared. The cancellers keep the last bank up to residual      datapath unit, top
            R+15 and use bank R, zero state plus the committed C, from R+16 to       level (est_resets,
            R+47, with the carrier flags clear and state mode 0. C is kept and a     carriers in the full
            commit not yet applied takes effect from bank R. A snapshot in progress  set), datapath unit
            is abandoned and its request waits. Slots and latency are unaffected.    (bank R)
Link        Data and frame lanes are 0 and the clock lane runs. Framing resumes      top level
            with slot 0 of the first frame after release, at the same latency and    (link_resets), link
            with frame numbers that follow ``dp_count``.                             unit
Memory      ``hr_reset_n`` pulsed low for 320 ns, MEM_READY 0 for 150 us and the     top level, capture
            set-up and calibration after it (about 131 us). A running capture is     unit
            aborted, a read stream stops and the memory contents are undefined.
Register    Every register returns to its reset value and IRQ_N falls with           top level
            CONFIG_LOST. The reset values reach the other domains and are applied    (reg_reset), unit
            at their next frame start, so every carrier is disabled and both bands   testbenches (capture,
            switch to C = 0 (a commit of zeros). No pair is cleared and a requested  link, ADC, calibration
            snapshot still completes. A running SPI transaction is ignored until     registers)
            CS_N rises. A running capture burst is cut
            short and the samples already written stay in memory. Band and link
            timing are untouched.
PLL lock    Every domain of that PLL is reset. A loss of the datapath PLL also       link unit (lock loss)
            clears ``dp_count`` and restarts the link divider, so frame numbering
            restarts.
==========  =======================================================================  =====================

After a datapath reset the datapath presents a slot at every slot phase,
restart slots (zero payload and flags, gain code 48, state byte 0) up to the
first output built only from samples after the reset, so full slots resume
with the first frame start 3 cycles after the reset at every phase of the
reset (receive front end datasheet, section 2). Slot and frame numbers follow
``dp_count`` through every reset.

The device has no reset pin and the register domain has no RESET bit, so
after power-up a register-domain reset is always a loss of lock of the local
PLL, which resets the memory domain with it. The top-level cases make it by
stopping the 25 MHz oscillator. The register domain reset alone is reached
only in the capture unit testbench.

7 Requests that meet
====================

7.1 Register bus
----------------

The SPI slave is the only master of the register bus and issues one access
at a time, so two host requests never meet on the bus. Two writes to one
register take effect in the order in which the host sends them. A
transaction that CS_N ends within a word writes nothing of that word. A
command with bit 14 set is ignored until CS_N rises. An IRQ_STATUS event in
the same ``clk_reg`` cycle as the write that clears its bit leaves the bit
set, which the capture unit testbench checks with the event placed on the
cycle of the write strobe.

Other requests that share a register are given in the following table.

=========================================  =========================================================  ===========
Case                                       Outcome                                                    Tested
=========================================  =========================================================  ===========
Read of a status word or counter while     the value of the last completed transfer into the          no
its source changes                         register domain, from before or after the change, and
                                           the order is free
IRQ_MASK written in the cycle of an event  IRQ_N follows the new mask one cycle later, with the       no
                                           event counted
CAP_STATUS write clearing REFUSED or       cannot meet, because REFUSED is set only by a              no
UNDERRUN against a new event               CAP_CONTROL write and UNDERRUN at most 11 cycles after a
                                           CAP_DATA read, while accesses are at least 2.56 us apart
LINK_CONTROL written during a divider      the value that has crossed by the last cycle of the        no
phase measurement                          measurement is used. A write while the link is locked is
                                           used only after the next loss of datapath PLL lock
=========================================  =========================================================  ===========

7.2 Configuration and frame boundaries
--------------------------------------

The datapath settings (NCO_FREQ0 to 3, CARRIER_ENABLE, AGC_TARGET,
EST_ENABLE, EST_STEP, CONTROL.TEST_PATH and the commit and clear toggles of
EST_COMMAND) cross into ``clk_dp`` as one
bundle, sent whenever it differs from the last value sent. A bundle that
arrives at output sample s is scheduled for the first frame start F after
s + 2, and every stage switches when its own sample index reaches F. The
next bundle is not scheduled before sample F + 32, so a stage never sees a
mix of two bundles. The cases in which a write meets the application of an
earlier one are given in the following table.

=========================================  =========================================================  ===================
Case                                       Outcome                                                    Tested
=========================================  =========================================================  ===================
Two writes within one transfer time        only the last value is guaranteed to be applied            no, see below
Write while the previous bundle waits for  the new bundle replaces any bundle not yet scheduled, and  top level
its frame start                            is scheduled at the first frame start after sample F + 34  (config_meet,
                                                                                                      config_replace)
Write arriving in the cycle in which a     the waiting bundle is dropped, and the arriving one is     no, see section 8
waiting bundle would be scheduled          scheduled one cycle later for the first frame start after
                                           s + 2
Write of several fields between frames     all fields of one bundle take effect at one frame start    datapath unit
                                                                                                      (dp_changes)
=========================================  =========================================================  ===================

With 64-sample frames a write that meets a pending frame start therefore
takes effect one frame later than it would have alone, and a write never
reaches the datapath in part.

At 12.5 MHz two register writes are at least 2.56 us apart (consecutive
words of one transaction), and a bundle is scheduled about 0.1 us after
the last bit of its word, so two writes meet at the ports only through the
hold of the second row. The config_meet case writes NCO_FREQ3 and
CARRIER_ENABLE in one transaction, timed so that the first bundle is
scheduled 4 samples after a frame start. The second bundle is then
scheduled at sample F + 32 for the frame start after F + 34, and the
carrier flags at the link pins switch in exactly that slot. The replacement
of a waiting bundle by a later one needs two more bundles within one hold,
which the ports give only with the product's 64-slot frames. The
config_replace case writes three words in one transaction in that build, and
the third replaces the second.

7.3 Capture and read-back
-------------------------

The outcome of capture commands that meet one another, a read-back or a
reset is given in the following table. CAP_CONTROL takes STOP before START
and START before READ, so a write holding two of them performs only the
first, and every write of CAP_CONTROL also sets CARRIER_A and CARRIER_B.

==================================================  =========================================================  =======================
Case                                                Outcome                                                    Tested
==================================================  =========================================================  =======================
START while a capture is BUSY                       refused (REFUSED set), the capture continues                capture unit
START during a memory reset or before MEM_READY     refused (REFUSED set), taken once MEM_READY is 1            capture unit, top level
                                                                                                                (capture_resets)
START during a datapath reset                       refused, taken from the first cycle after the reset         capture unit, top level
                                                                                                                (capture_resets)
START and STOP in one write                         STOP only, so nothing when no capture is BUSY               capture unit
START and READ in one write                         START only, READ neither taken nor refused                  capture unit
STOP and READ in one write                          STOP only, READ neither taken nor refused                   capture unit
STOP while not BUSY                                 ignored                                                     capture unit
STOP before the first frame boundary                capture ends with DONE and CAP_COUNT 0                      capture unit
READ while a capture is BUSY                        refused, an earlier stream stays stopped                    capture unit
READ during a memory reset or before MEM_READY      refused                                                     capture unit
START while a read stream runs                      the stream stops and its words are dropped                  capture unit
CAP_READ_ADDR written during a stream               the stream stops, CAP_DATA returns 0 with UNDERRUN          capture unit
                                                    until the next READ
CAP_LENGTH or carriers written while BUSY           used by the next START                                      capture unit
CAP_DATA with no word within 8 cycles               returns 0, sets UNDERRUN, address unchanged                 capture unit
CAP_DATA word begun and cut by CS_N                 the word counts as read and is lost                         capture unit
CAP_DATA word fetched but not begun at CS_N high    returned to the head of the port, address decremented       capture unit
Memory reset during a read stream                   stream stops, CAP_DATA returns 0 with UNDERRUN              capture unit
Memory or datapath reset during a capture           aborted (BUSY 0, ABORTED 1, DONE 0, CAPTURE_ENDED event)    capture unit, top level
                                                                                                                (capture_resets)
Register reset during a capture                     engine reset, burst cut short, written samples kept         capture unit
==================================================  =========================================================  =======================

A CAP_DATA read-back is read ahead by one word, so a host that ends a burst
must expect that the word in flight at CS_N high is either delivered whole
or returned, never both.

7.4 ADC bands
-------------

The outcome of band requests that meet is given in the following table. A
TRAIN strobe is taken on its rising edge in the register domain and acted
on by the ADC domain only while the band is running, and a DELAY write is
written into the lane store at once.

========================================  ==========================================================  ================
Case                                      Outcome                                                     Tested
========================================  ==========================================================  ================
Training request while the band is lost,  dropped without trace, TRAINING stays 0, and the host must  ADC unit
in reset or reloading its lanes           request it again once BAND_VALID is 1                       (collisions)
Training request while training           dropped                                                     ADC unit
                                                                                                      (collisions)
DELAY write while the band runs           lane store written, every lane reloaded, samples invalid    ADC unit (preset
                                          for about 520 ADC cycles                                    lanes)
DELAY write while the lanes reload        the reload starts again from its beginning, so every lane   top level
                                          ends at the setting written last, and samples stay invalid  (delay_restore)
                                          until about 520 ADC cycles after the last write
DELAY write during training               written into the store, with no reload. The lane ends with  no
                                          the host value, the trained value, or the host tap with a
                                          slip found for another tap, depending on how far training
                                          has gone, and a training result stored in the same
                                          ``clk_reg`` cycle as the write is lost
DELAY write while the band is lost        written into the store and loaded at recovery               top level
                                                                                                      (collisions)
START write while the band runs           band restarted with the new record                          ADC unit
                                                                                                      (collisions)
START write while the band starts or      band taken down and restarted with the new record. The      top level
trains                                    ADC domain reset ends the training, which the host must     (train_collisions,
                                          request again                                               in training)
START write while the band is down (lost  record replaced and used by the next start                  top level
or in reset)                                                                                          (collisions)
START write during a datapath reset or    the write waits in the register domain and crosses once     top level
while an earlier one crosses              the crossing is free, and a later write replaces a          (collisions, in a
                                          waiting one, so the last value written is applied           datapath reset)
TRAIN_A and TRAIN_B in one write          both bands train, each on its own                           top level
                                                                                                      (train_collisions)
Requests of the other band                independent                                                 top level
                                                                                                      (collisions,
                                                                                                      train_collisions)
========================================  ==========================================================  ================

A DELAY write during training gives a lane setting that neither the host nor
training chose, so the host must not write DELAY while
ADC_x_STATUS.TRAINING is 1. This is an undefined outcome of the design and
is listed with the known issues.

7.5 Access in the first cycle after a reset
-------------------------------------------

The first access after each reset has the outcome given in the following
table.

================  ===================================================================  ======================
Reset that ended  First access                                                         Tested
================  ===================================================================  ======================
Register          a transaction already running is ignored to CS_N high, the next      capture unit, top
                  one is served, and its first read returns reset values               level (reg_reset)
Memory            START and READ refused until MEM_READY, about 215 us later           capture unit
Datapath          START taken, and the first link slot accepted is the one at a frame  capture unit, link
                  boundary presented with ``rst_dp`` low for that cycle and the three  unit, top level
                  before it                                                            (dp_resets)
Estimator         the feed waits until the entry FIFO accepts writes, then restarts    datapath unit (release
                  at the first sample S with S mod 32 = 30                             sweep, planted fault)
Link              framing resumes with slot 0 of the next frame                        link unit
ADC               band restarts once its clock has been seen running for 1,024         ADC unit
                  datapath cycles, counted during the reset too, and its lanes have
                  reloaded
================  ===================================================================  ======================

The datapath presents a slot at every slot phase after its reset, restart
slots first, so the first frame boundary accepted is the first frame start
3 cycles or more after the reset. In the dp_resets case it came 9, 104, 71
and 40 ``clk_dp`` cycles after the reset at four release phases across a
frame. Every slot in between is sent empty and counted in LINK_COUNTS, and
the slot and frame numbers continue through the reset.

The reg_reset case resets the register and memory domains by stopping the
25 MHz oscillator for 2 us (section 6). The first read, started on the
``clk_reg`` edge that ends the reset, returns IRQ_STATUS 0xAC (CONFIG_LOST,
both bands recovered, LINK_RESTARTED) and IRQ_MASK 0x7F.

7.6 Estimator calibration
-------------------------

The commit toggles and the pair clear toggles are fields of the bundle of
section 7.2, so a commit, a clear and the NCO words written before one
bundle take effect at its frame start F. The outcome of calibration requests
that meet one another or a reset is given in the following table.

=========================================  =========================================================  ======================
Case                                       Outcome                                                    Tested
=========================================  =========================================================  ======================
COMMIT of a band while its BUSY is 1       refused (COMMIT_REFUSED set), shadow and committed set     calibration register
                                           unchanged                                                  unit
Shadow write while a commit crosses        reaches no bank, the committed set is the crossing's       calibration register
                                           held bus                                                   unit, datapath unit
COMMIT_A and COMMIT_B in one write         both bands commit, each on its own                         calibration register
                                                                                                      unit
COMMIT and NCO words before one bundle     both switch at F, C from bank F (first bank at or after    datapath unit
                                           F), used from residual F + 16
Estimator reset before the switch of a     the commit applies from bank R, and its C can lead its     datapath unit (bank R)
commit                                     NCO words by up to one bundle
Register reset while a commit crosses      the datapath may switch at the frame start of each of      no
                                           up to two bundles, each time to the set committed last,
                                           and BUSY can read 0 before the earlier bundle is applied.
                                           Every bank after the last switch holds zeros
CLEAR of a pair                            the pair's state, counts, gear, held sums and parity       datapath unit,
                                           are cleared before the slot of F, the other pairs and      estimator unit
                                           every flag untouched
CLEAR whose bundle is lost to a datapath   void, the reset clears the state anyway. The first         datapath unit
reset                                      bundle after a datapath reset clears no pair
CLEAR of pairs of both bands in one write  each pair is cleared at the same F                         datapath unit
SNAP while a snapshot of the band is in    DONE is cleared, and DONE is set only by a snapshot taken  no
flight                                     after the last request was seen
Two SNAP writes of a band while its        they cancel, no snapshot is taken and DONE stays 0 until   no
estimator is held in reset                 a further SNAP
SNAP across an estimator reset             the request waits and is served by the first publish       no
                                           after the restart
=========================================  =========================================================  ======================

8 Untested and undefined behaviour
==================================

The following behaviours are undefined or not budgeted in the design as
built:

- a DELAY write while the band is training (section 7.4),
- the split of the 20 ns MISO budget between pin, board and host,
- the skew between link lanes at the pins, the ECLK to ``clk_link`` gearing
  transfer and the RWDS capture skew on the routed design, none of which
  nextpnr reports.

The collisions that the top-level testbench exercises are given in the
following table.

=============================================  ====================================================  =================
Case                                           Outcome seen                                          Top-level case
=============================================  ====================================================  =================
Bundle replaced while it waits for its frame   the third of three words replaces the second, and     config_replace
start (section 7.2)                            the flags switch at the first frame start after       (full set)
                                               F + 34
DELAY write while the band is lost             read back at once, lane loaded at recovery            collisions
(section 7.4)
Twelve DELAY words in one transaction while    every lane at its written tap, every sample exact at  delay_restore
the band runs, each during the reload started  the same latency, at 8.9 and 12.5 MHz SCLK
by the one before (section 7.4)
START and DELAY writes to band B while band A  band B restarts without training, band A ends its     train_collisions
trains (section 7.4)                           training without error, latency unchanged             (full set)
Loss of the local PLL in mid-traffic           as a register-domain reset (section 7.5), with band   reg_reset
                                               traffic, START records and slot numbers untouched
Loss of the local PLL during a capture         BUSY 0, CONFIG_LOST set, the next capture matches     collisions
(section 7.3)                                  the link once MEM_READY is 1
Datapath, memory and register resets and       aborted with OVERFLOW 0, and the capture started      capture_resets
losses of lock in a running or armed capture   in the next transaction ends with OVERFLOW 0 at
(section 7.3)                                  the first frame boundary after its START
START in the first ``clk_reg`` cycles after a  refused up to the release edge, taken from the        capture_resets
loss of datapath PLL lock (section 7.3)        first cycle after it
START write to band A while band B recovers    band A restarts from its record at the same           collisions
from a clock loss (section 7.4)                latency, band B recovers
START write of a cleared record while the      record reads 0, and the first start at recovery       collisions
band is lost (section 7.4)                     makes the former record again
START write while the band trains (section     training ends, band restarts from the record at the   train_collisions
7.4)                                           same latency                                          (full set)
TRAIN_A and TRAIN_B in one write (section      both bands train without error, latency unchanged     train_collisions
7.4)                                                                                                 (full set)
Two START writes to band B during a datapath   the later one is applied                              collisions
reset (section 7.4)
Estimator reset alone and link reset in        slots equal to the reference model, link slots        carriers
carrier traffic (section 6)                    missing only from the reset to its realignment        (full set)
=============================================  ====================================================  =================

The following behaviours are specified but not exercised by any testbench:

- a register reset while a commit crosses, a SNAP while the band's snapshot
  is in flight and a SNAP across an estimator reset (section 7.6), none of
  which the top-level cases place yet,

- two writes of one datapath setting within one transfer time, which the
  ports cannot produce (section 7.2),
- a write that arrives in the cycle in which a waiting bundle would be
  scheduled, because the arrival varies by a cycle or more with the phase of
  SCLK against ``clk_reg`` and of the handshake against ``clk_dp``, so the
  host cannot place it on one cycle,
- a START write while the band starts after recovery, which lasts a few
  ``clk_dp`` cycles that the host cannot place a write on, for the same
  reason as the write above,
- a START write while an earlier one crosses outside a reset, because two
  register writes are at least 2.56 us apart at 12.5 MHz and the crossing is
  busy only for its handshake round trip of a few ``clk_reg`` cycles,
- STATUS bit 6 after 15 failed divider restarts, which the top-level models
  cannot produce.
