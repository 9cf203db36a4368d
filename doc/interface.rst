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
its own clock after its causes clear, and an ADC band restarts through its
recovery sequence (section 4.1). The register domain has no RESET bit and
is reset only by the local PLL losing lock or by configuration of the
device. The free-running
sample counter ``dp_count``, which fixes every latency, frame boundary and
NCO restart, is cleared only when the datapath PLL loses lock.

4 External interfaces
=====================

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

===========================================  ==================  ===============================
Figure                                       Value               Status
===========================================  ==================  ===============================
Bit time                                     4.07 ns             from the 122.88 MHz ADC clock
Delay range of a lane                        128 taps, 3.2 ns    assumed tap of about 25 ps
Skew between lanes of one band, trained      up to 8 ns          simulated, slips 1 to 3
Eye needed at the IDDRX1F                    not budgeted        device figures not available
ADC pin to ``band_i``                        116 to 124 ns       plus the lane delay, simulated
Clock absence declared                       16 ``clk_dp``       cycles with no toggle seen
Clock seen running before recovery starts    1,024 ``clk_dp``    cycles
Lane reload after a restart or DELAY write   about 520 ADC       cycles, samples invalid
===========================================  ==================  ===============================

The ADC's own output timing (data valid window against its clock) is taken
up by the training, which places every lane in the eye that it finds. The
eye width that the IDDRX1F needs is not budgeted, so no minimum eye can be
stated yet. The tap size is that of the simulation model, and the device
figure is assumed to be the same.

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

===========================================  ======================  ===========================
Figure                                       Value                   Status
===========================================  ======================  ===========================
Bit time                                     2.03 ns (491.52 Mb/s)   from the datapath PLL
``link_clk`` edges                           at the start of every   rising at even bit times
                                             bit time
Receiver sampling point                      clock delayed 1.02 ns   receiver's own delay
Slot word                                    65.1 ns, 320 bits       exact
Slot presented to first bit at the pins      73.0 to 77.1 ns         computed, 74.26 ns
                                                                     simulated
Skew between lanes at the pins               not budgeted            not reported by nextpnr
ECLK to ``clk_link`` gearing transfer        not timed               not reported by nextpnr
===========================================  ======================  ===========================

A slot whose data did not reach the framer in time is sent empty, with
zero payload, flags and auxiliary word, and a valid slot number, frame
number and CRC. Framing never stops while the link is out of reset.

4.3 HyperRAM
------------

The HyperRAM runs at 100 MHz (``clk_mem``) with CK driven from a copy of the
clock delayed by 90 degrees, so each CK edge falls in the middle of a 5 ns
DQ byte. Every transaction is a linear burst with fixed latency, given in
the capture engine datasheet (section 4.2). Write bursts carry 256 bytes
and read bursts at most 64. ``hr_reset_n`` is pulsed low for 320 ns after
every memory-domain reset, and CAP_STATUS.MEM_READY rises 150 us after the
reset ends.

No part has been chosen. The figures that the controller assumes, and the
margins that follow from them, are given in the following table.

===========================================  ======================  ===========================
Figure                                       Value                   Status
===========================================  ======================  ===========================
Capacity                                     64 Mbit                 assumed
Initial latency                              fixed, 2 x 6 clocks     assumed part default
Read-write recovery (tRWR)                   40 ns, 50 ns used       assumed
CS_N low maximum (tCSM)                      4 us, 1.44 us used      assumed
DQ to CK setup and hold at the FPGA pins     2.5 ns each             before pin and board skew
Board skew of DQ against CK                  not budgeted            no board yet
RWDS to DQ skew (tDSS, tDSH)                 0.8 ns                  assumed
Read capture window around the RWDS delay    3.4 ns (5 - 2 x 0.8)    from the assumed skew
RWDS delay                                   100 taps, about 2.5 ns  assumed tap size
Power-up and reset to first access           150 us                  assumed
Read timeout                                 128 cycles of data      CS_N low under 1.8 us
===========================================  ======================  ===========================

The skew of the routed RWDS clock against the DQ inputs is not reported by
nextpnr and has not been measured on a routed design.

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

The 20 ns of MISO budget must cover the output delay of the pin, the board
and the setup time of the host. None of these three figures is known, so
the split is open. In simulation at the worst SCLK phase the read is correct
with MISO taken 20 ns early and fails at 22 ns.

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
0x020 - 0x02B  ADC_A_DELAY0 - 11      RW      lane store at once, lanes reloaded if running
0x030 - 0x03B  ADC_B_DELAY0 - 11      RW      as band A
0x040          LINK_STATUS            RO      link status word (below)
0x041          LINK_CONTROL           RW      at the next divider phase measurement
0x042          LINK_COUNTS            RO      link counters (below)
0x050 - 0x056  capture registers      mixed   commands through the capture handshakes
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
LINK_COUNTS    23:16    slots refused by a full FIFO
LINK_COUNTS    31:24    entries dropped behind the timebase
=============  =======  ==================================================

STATUS bit 6 (LINK_PHASE_OK) shows that the framer is sending frames, which
is also true after 15 failed restarts, so LINK_STATUS bit 0 must be read for
the phase. Bit 9 (EST_A_ERROR) is set by a late bank publish or an estimator
FIFO overflow of band A and bit 10 (EST_B_ERROR) by either of band B, as the
register bus datasheet (section 4.3) gives them, and which of the two
happened is found in slot 9 of the link frame.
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
            NCO restart. Taps are zero up to residual R+15. A running capture is
            aborted.
Estimator   Tap state cleared. The cancellers keep the last bank up to residual      datapath unit
            R+15 and use zero taps from R+16. Slots and latency are unaffected.
Link        Data and frame lanes are 0 and the clock lane runs. Framing resumes      top level, link unit
            with slot 0 of the first frame after release, at the same latency and
            with frame numbers that follow ``dp_count``.
Memory      ``hr_reset_n`` pulsed low for 320 ns, MEM_READY 0 for 150 us. A running  top level, capture
            capture is aborted, a read stream stops and the memory contents are      unit
            undefined.
Register    Every register returns to its reset value and IRQ_N falls with           top level
            CONFIG_LOST. The reset values reach the other domains and are applied    (reg_reset), unit
            at their next frame start, so every carrier is disabled. A running SPI   testbenches (capture,
                                                                                     link, ADC)
            transaction is ignored until CS_N rises. A running capture burst is cut
            short and the samples already written stay in memory. Band and link
            timing are untouched.
PLL lock    Every domain of that PLL is reset. A loss of the datapath PLL also       link unit (lock loss)
            clears ``dp_count`` and restarts the link divider, so frame numbering
            restarts.
==========  =======================================================================  =====================

After a datapath reset the datapath presents no slot for 106 to 201 cycles
(dp_resets case), so full slots can resume one frame later than the first
frame start 3 cycles after the reset. Slot and frame numbers follow
``dp_count`` through every reset. The register domain has no RESET bit, and
the reg_reset case forces its reset synchronizer (section 7.5).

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

7.2 Configuration and frame boundaries
--------------------------------------

The datapath settings (NCO_FREQ0 to 3, CARRIER_ENABLE, AGC_TARGET,
EST_ENABLE, EST_STEP and CONTROL.TEST_PATH) cross into ``clk_dp`` as one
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
its frame start                            is scheduled at the first frame start after sample F + 34  (config_meet)
Write arriving in the cycle in which a     the waiting bundle is dropped, and the arriving one is     no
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
which the ports cannot give with 16-slot frames, and is not tested.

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
START during a memory reset or before MEM_READY     refused (REFUSED set), taken once MEM_READY is 1            capture unit
START during a datapath reset                       refused, taken from the first cycle after the reset         capture unit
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
Memory or datapath reset during a capture           aborted (BUSY 0, ABORTED 1, DONE 0, CAPTURE_ENDED event)    capture unit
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
DELAY write during training               written into the store, with no reload. The lane ends with  no
                                          the host value, the trained value, or the host tap with a
                                          slip found for another tap, depending on how far training
                                          has gone, and a training result stored in the same
                                          ``clk_reg`` cycle as the write is lost
DELAY write while the band is lost        written into the store and loaded at recovery               no
START write while the band runs           band restarted with the new record                          ADC unit
                                                                                                      (collisions)
Requests of the other band                independent                                                 no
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
Memory            START and READ refused until MEM_READY, 150 us later                 capture unit
Datapath          START taken, and the first link slot accepted is the one at a frame  capture unit, link
                  boundary presented with ``rst_dp`` low for that cycle and the three  unit, top level
                  before it                                                            (dp_resets)
Estimator         the feed waits until the entry FIFO accepts writes, then restarts    datapath unit (release
                  at the first sample S with S mod 32 = 30                             sweep, planted fault)
Link              framing resumes with slot 0 of the next frame                        link unit
ADC               band restarts after the clock has run for 1,024 cycles               ADC unit
================  ===================================================================  ======================

The datapath presents no slot after its reset until the carrier chains have
refilled and, in the test path, until the configuration sent again is
applied at its frame start. The first frame boundary presented can
therefore lie up to one frame after the 3 cycles, and in the dp_resets case
it came 106 to 201 ``clk_dp`` cycles after the reset at four release
phases across a frame. Every slot in between is sent empty and counted in
LINK_COUNTS, and the slot and frame numbers continue through the reset.

The register domain has no RESET bit, so the reg_reset case forces the
release synchronizer of ``rst_reg`` to its reset state for 2 us, which
resets the register domain alone with the same 3-cycle release as a loss
of the local PLL. The first read, started on the ``clk_reg`` edge that
ends the reset, returns IRQ_STATUS 0xAC (CONFIG_LOST, both bands recovered,
LINK_RESTARTED) and IRQ_MASK 0x7F.

8 Untested and undefined behaviour
==================================

The following behaviours are undefined or not budgeted in the design as
built:

- a DELAY write while the band is training (section 7.4),
- the split of the 20 ns MISO budget between pin, board and host,
- the skew between link lanes at the pins, the ECLK to ``clk_link`` gearing
  transfer and the RWDS capture skew on the routed design, none of which
  nextpnr reports.

The following behaviours are specified but not exercised by any testbench:

- two writes of one datapath setting within one transfer time, which the
  ports cannot produce (section 7.2), the replacement of a waiting bundle
  by a later one, and a write that arrives in the cycle in which a waiting
  bundle would be scheduled,
- a DELAY write while the band is lost, and requests of one band while the
  other band trains or restarts,
- a loss of the local PLL at the top level, which resets the register and
  memory domains together,
- STATUS bit 6 after 15 failed divider restarts, which the top-level models
  cannot produce,
- a register-domain reset during a capture at the top level (capture unit
  only).
