..
   ===========================================================================
   spec_registers.rst : SPI register bus datasheet
   ===========================================================================

######################################
SPI Register Bus, Registers and Status
######################################

1 Design
========

The host reaches every register through an SPI slave (``rfe_spi_slave``)
that is oversampled by ``clk_reg`` (50 MHz) and is the only master of the
register bus. The register file (``rfe_regs``) holds the configuration,
collects status from every unit and drives IRQ_N. Every configuration field
leaves the register file as a plain ``cfg`` port in the register domain, and
every unit that uses one crosses it into its own domain and applies it at its
own sample or frame boundary. Status arrives the same way as ``sts`` ports.

2 SPI transactions
==================

2.1 Format
----------

The bus uses SPI mode 0 (SCLK idle low, data sampled on the rising edge and
changed on the falling edge), most significant bit first, with one
transaction per CS_N low period. Every transaction begins with a 16-bit
command, given in the following table.

=======  ========  ===================================================
Bits     Field     Meaning
=======  ========  ===================================================
15       READ      1 read, 0 write
14       zero      a command with this bit set is ignored to CS_N high
13:0     ADDRESS   word address of the first register
=======  ========  ===================================================

A write continues with 4 bytes for each register, most significant byte
first. A register is written when its 32nd bit has been clocked in, and the
address then increments for the next word. A read continues with one
turnaround byte, during which MISO is 0, and then 4 bytes for each register.
The address increments after every word in both directions, except at a port
register (CAP_DATA), where it stays and every word reads the port again. A
transaction may end after any number of words, and a partial word is never
written. MISO is driven 0 whenever no read data is being sent. A
transaction that was already running when a register reset ends is ignored
until CS_N rises.

2.2 Timing
----------

The slave samples SCLK, CS_N and MOSI with a two-flop synchronizer and acts
on the ``clk_reg`` edge after the one that shows the new level. It therefore
acts on an SCLK edge 40 to 60 ns after it, depending on the phase of SCLK
against ``clk_reg``. Each MISO bit is launched on the cycle that acts on the
SCLK rising edge that takes the previous bit, and the host takes it on the
next rising edge, 80 ns after that edge at 12.5 MHz. The first data bit of a
read is launched on the rising edge that ends the turnaround byte. The
figures at the largest SCLK rate are given in the following table.

=============================================  ============  ================
Figure                                         Value         Notes
=============================================  ============  ================
SCLK frequency                                 12.5 MHz      maximum
SCLK high and low                              40 ns         minimum each
CS_N low to first SCLK rising edge             40 ns         minimum
Last SCLK falling edge to CS_N high            40 ns         minimum
CS_N high between transactions                 80 ns         minimum
MOSI stable after SCLK rising edge             25 ns         minimum
Slave action after an SCLK edge                40 to 60 ns
MISO budget: output, board and host setup      20 ns         80 ns - 60 ns
Bus read to first data bit (fetch budget)      640 ns        8 SCLK periods
=============================================  ============  ================

The MISO budget is spent on the output delay of the pin, the board and the
setup time of the host. In simulation at the worst SCLK phase the read is
correct with 20 ns of MISO delay and fails with 22 ns.

2.3 Read-ahead
--------------

The slave issues the bus read of the first word when the last address bit is
in, and of every later word when the first bit of the word before it has
been clocked, so each word is fetched 31 SCLK periods before it is needed.
A CAP_DATA word counts as read once the host has clocked its first bit, so
a word cut short by CS_N is lost. When CS_N rises with a word fetched but not
begun, the slave pulses ``bus_rcancel`` with that word's address, and the
register file returns the word to the head of the port. At most one word is
in that state. Ordinary registers have no read side effects, so their
read-ahead is harmless.

3 Register bus
==============

The register bus is the one defined in the receive front end datasheet
(section 3.4), with its strobe for the read-ahead, as listed in the
following table.

=================  =====  =========  ==============================================
Signal             Width  Direction  Meaning
=================  =====  =========  ==============================================
``bus_addr``       14     master     word address
``bus_wdata``      32     master     write data
``bus_write``      1      master     one-cycle write strobe
``bus_read``       1      master     one-cycle read strobe
``bus_rcancel``    1      master     one-cycle strobe, the read at ``bus_addr`` was
                                     not clocked out
``bus_rdata``      32     slave      read data, valid on ``bus_rvalid``
``bus_rvalid``     1      slave      2 cycles after ``bus_read``, CAP_DATA at most 11
=================  =====  =========  ==============================================

4 Register map
==============

4.1 Summary
-----------

The registers are listed in the following table. Reads of an unlisted
address return 0 and writes to it are ignored. RO registers ignore writes.
Bits outside a register's fields read 0 and ignore writes.

=============  ==================  ======  ================================================
Address        Register            Access  Contents
=============  ==================  ======  ================================================
0x000          ID                  RO      0x52464531
0x001          VERSION             RO      build figures
0x002          STATUS              RO      clocks, bands, link, capture, estimators
0x003          IRQ_STATUS          W1C     interrupt events
0x004          IRQ_MASK            RW      interrupt masks
0x005          RESET               RW      domain resets
0x006          CONTROL             RW      test path, training strobes
0x008 - 0x00B  NCO_FREQ0 - 3       RW      frequency word of mirror pair 0 to 3
0x00C          CARRIER_ENABLE      RW      carrier c at bit c
0x00D          AGC_TARGET          RW      AGC power target
0x00E          EST_ENABLE          RW      estimator update enable, carrier c at bit c
0x00F          EST_STEP            RW      estimator step sizes
0x010, 0x011   ADC_A/B_START       RW      elastic buffer start record
0x012, 0x013   ADC_A/B_STATUS      RO      band status
0x018          EST_TAG_ERRORS      RO      estimator status word
0x019          EST_DROPPED         RO      estimator status word
0x01A          EST_STATE           RO      estimator state of each mirror pair
0x01B          EST_COMMAND         W       commit, pair clear and snapshot strobes
0x01C          EST_CAL_STATUS      RO/W1C  commit and snapshot status
0x020 - 0x02B  ADC_A_DELAY0 - 11   RW      lane delay and slip, band A
0x030 - 0x03B  ADC_B_DELAY0 - 11   RW      lane delay and slip, band B
0x040          LINK_STATUS         RO      link status word
0x041          LINK_CONTROL        RW      link phase choice
0x042          LINK_COUNTS         RO      link counters
0x050          CAP_CONTROL         RW      capture carriers and commands
0x051          CAP_LENGTH          RW      capture length in samples
0x052          CAP_STATUS          RO/W1C  capture status
0x053          CAP_START_INDEX     RO      index of the first captured sample
0x054          CAP_READ_ADDR       RW      read-back word address
0x055          CAP_DATA            port    read-back data
0x056          CAP_COUNT           RO      samples written by the last capture
0x057          MEM_ID              RO      HyperRAM ID0 and ID1
0x058          MEM_CAL             RO      HyperRAM read delay calibration
0x060 - 0x069  EST_C_A0 - 9        RW      shadow of the calibrated set C of band A
0x070 - 0x079  EST_C_B0 - 9        RW      shadow of C of band B
0x080 - 0x093  EST_SNAP_A0 - 19    RO      snapshot of the tap state of band A
0x094          EST_SNAP_A_INDEX    RO      boundary of the band A snapshot
0x0A0 - 0x0B3  EST_SNAP_B0 - 19    RO      snapshot of band B
0x0B4          EST_SNAP_B_INDEX    RO      boundary of the band B snapshot
=============  ==================  ======  ================================================

The status words at 0x012, 0x013, 0x018 to 0x01A, 0x040 and 0x042 are passed
through as 32-bit inputs, and their fields are defined by the units that
drive them. The START and DELAY registers read back the values held by the
ADC band, not the last value written.

4.2 VERSION
-----------

The fields of VERSION are given in the following table.

=======  ============  ===================================================
Bits     Field         Value
=======  ============  ===================================================
7:0      MINOR         0
15:8     MAJOR         1
23:16    FRAME_LOG2    log2 of FRAME_SAMPLES (6, or 4 in short-frame builds)
31:24    zero
=======  ============  ===================================================

4.3 STATUS
----------

The fields of STATUS are given in the following table. Every bit follows its
source and none is sticky.

=======  ================  =====================================================
Bits     Field             Meaning
=======  ================  =====================================================
0        DP_LOCKED         datapath PLL locked
1        LOCAL_LOCKED      local PLL locked
2        ADC_A_CLOCK_OK    ADC A clock running
3        ADC_B_CLOCK_OK    ADC B clock running
4        BAND_A_VALID      band A running with its elastic buffer started
5        BAND_B_VALID      band B alike
6        LINK_PHASE_OK     link divider on its intended edge
7        CAPTURE_BUSY      same as CAP_STATUS.BUSY
8        CAPTURE_DONE      same as CAP_STATUS.DONE
9        EST_A_ERROR       estimator A error (late or overflow)
10       EST_B_ERROR       estimator B error
15:11    zero
21:16    IN_RESET          domain held in reset, bits as in RESET
31:22    zero
=======  ================  =====================================================

4.4 IRQ_STATUS and IRQ_MASK
---------------------------

IRQ_STATUS holds one sticky bit per event, and writing 1 to a bit clears it.
An event in the same cycle as the clear of its bit leaves the bit set. IRQ_N
is low while any IRQ_STATUS bit is set whose IRQ_MASK bit is 0, and follows
IRQ_STATUS and IRQ_MASK one ``clk_reg`` cycle later. IRQ_MASK resets to
0x7F and IRQ_STATUS to 0x80, so IRQ_N is low after every register-domain
reset until the host clears CONFIG_LOST, and stays high for the other events
until the host unmasks them. The events are given in the following table.

=======  ================  =====================================================
Bit      Event             Set when
=======  ================  =====================================================
0        BAND_A_LOST       BAND_A_VALID falls
1        BAND_B_LOST       BAND_B_VALID falls
2        BAND_A_RECOVERED  BAND_A_VALID rises, also at the first start
3        BAND_B_RECOVERED  BAND_B_VALID rises
4        CAPTURE_ENDED     a capture completes or is aborted
5        LINK_RESTARTED    the link restart count changes
6        EST_ERROR         EST_A_ERROR or EST_B_ERROR rises
7        CONFIG_LOST       the register domain leaves reset
=======  ================  =====================================================

A register-domain reset (configuration, or the local PLL losing lock) returns
every register to its reset value. The configuration crossings then carry
the reset values to the other domains, which apply them at their next frame
boundary as they would apply a host write, so the carriers stop being
enabled and a held domain reset is released. CONFIG_LOST tells the host to
write the configuration again.

4.5 RESET and CONTROL
---------------------

RESET holds one bit per domain, and a domain is held in reset while its bit
is 1. The bits are 0 ADC A, 1 ADC B, 2 datapath, 3 estimator, 4 link and
5 memory, and reset to 0. A bit acts as a level and its domain leaves reset
through its own synchronizer after the bit is cleared, which STATUS.IN_RESET
shows.

CONTROL bit 0 is TEST_PATH (RW, reset 0). Bits 8 (TRAIN_A) and 9 (TRAIN_B)
are strobes that start lane training of a band when written with 1 and read
as 0.

4.6 Datapath registers
----------------------

The datapath registers are given in the following table.

=====================  =======  ==========  =============================================
Register               Bits     Reset       Meaning
=====================  =======  ==========  =============================================
NCO_FREQ0 - 3          31:0     0           frequency word F of mirror pair p
CARRIER_ENABLE         7:0      0           carrier c enabled at bit c
AGC_TARGET             31:0     0x00800000  power target T of the AGC
EST_ENABLE             7:0      0           estimator requests of carrier c at bit c
EST_STEP.ACQ           4:0      5           shift during acquisition
EST_STEP.GEAR          7:5      6           first tracking gear lasts 2^(GEAR+9) slots, 0 for none
EST_STEP.TRACK         12:8     15          shift of the last tracking gear
EST_STEP.BOOST         14:13    2           slow-mode boost 2^(BOOST-3), 0 for none
EST_STEP.LEVEL         15       1           v scaled by the gain mantissa factor K[m]
EST_STEP.ACQ_UPDATES   31:16    32768       units of 64 slots of a pair at the ACQ step
=====================  =======  ==========  =============================================

The reset values of AGC_TARGET and EST_STEP other than LEVEL are the settings
with which the reference model reaches its image suppression figures
(Reference Model Results, bit-exact chain). LEVEL resets to 1, the level
correction of the Datapath, Image Canceller and Estimator datasheet (section
4.1), and with LEVEL 0 the estimator input is that of release 2.1. A write takes effect in the register at once.
The datapath crosses the new value into its domain and applies it at its own boundary. A value written
while the previous one is still crossing is carried by the next transfer, so
the last value written is the one that is finally applied, and of two writes
within one transfer time only the last is guaranteed to be applied.

EST_STATE reads the estimator state byte of mirror pair p in bits
``[8p+7:8p]``, as the link carries it for carrier 2p in the auxiliary word of
slot 2p. It describes the tap bank that cancelled the last output sample,
and its fields are given in the following table (Datapath, Image Canceller
and Estimator, section 7.2).

=====  ======  ==================================================================
Bits   Field   Meaning
=====  ======  ==================================================================
7:6    MODE    0 zero taps after a reset, 1 acquiring, 2 tracking
5      zero
4:0    GEAR    tracking gear j, 31 after GEAR 0 finished the ladder, 0 in mode 0
=====  ======  ==================================================================

All four bytes come from one output sample. The register reads 0 from a
register-domain reset until the datapath's first transfer, and mode 0 while
the cancellers use the zero taps of a restart (Datapath, Image Canceller and
Estimator, section 7.1).

4.7 Estimator calibration registers
-----------------------------------

Each band has a shadow of its calibrated set C, ten complex taps in the
words given in the following table. Word 5q + i holds band-local pair q at
lag L = i - 2.

=================  =======  ======  =============================================
Register           Bits     Reset   Meaning
=================  =======  ======  =============================================
EST_C_A0 - 9       31:16    0       cr of band A, word 5q + i, two's complement
EST_C_A0 - 9       15:0     0       ci of band A, word 5q + i, two's complement
EST_C_B0 - 9       31:0     0       band B, same layout
=================  =======  ======  =============================================

A shadow write reaches no tap. COMMIT copies a band's ten shadow words into
its committed set in one ``clk_reg`` cycle, and the estimator takes the
committed set from there, for the switch at the frame start of the bundle
that carries the commit and for the reload after every estimator reset. A
shadow written in part or during the crossing therefore never reaches a bank.
EST_COMMAND and EST_CAL_STATUS are given in the following table.

===============  ====  ================  ======  ===============================================
Register         Bits  Field             Reset   Meaning
===============  ====  ================  ======  ===============================================
EST_COMMAND      0     COMMIT_A          0       write 1 to commit band A's shadow, reads 0
EST_COMMAND      1     COMMIT_B          0       write 1 to commit band B's shadow, reads 0
EST_COMMAND      7:4   CLEAR             0       write 1 to bit 4 + p to clear pair p, reads 0
EST_COMMAND      8     SNAP_A            0       write 1 to take a snapshot of band A, reads 0
EST_COMMAND      9     SNAP_B            0       write 1 to take a snapshot of band B, reads 0
EST_CAL_STATUS   0     COMMIT_A_BUSY     0       band A's last commit not yet applied
EST_CAL_STATUS   1     COMMIT_B_BUSY     0       band B's last commit not yet applied
EST_CAL_STATUS   2     SNAP_A_DONE       0       the band A snapshot buffer holds a snapshot
                                                 taken after the last SNAP_A
EST_CAL_STATUS   3     SNAP_B_DONE       0       the same for band B
EST_CAL_STATUS   4     COMMIT_REFUSED    0       sticky, a commit met BUSY, write 1 to clear
===============  ====  ================  ======  ===============================================

A commit of a band whose BUSY bit is 1 is refused, which copies nothing,
flips nothing and sets COMMIT_REFUSED. A refusal in the cycle of the write
that clears COMMIT_REFUSED leaves it set. BUSY is 1 from the commit until
the estimator has switched to the new set, which is at most about one bundle
transfer, one frame and one bank period (a few microseconds), and it stays
1 while the estimator is held in reset. A CLEAR bit restarts the acquisition
of one pair at the frame start of its bundle without touching the other
pairs. SNAP clears the band's DONE bit, and DONE is set when a snapshot taken
after the request is complete.

The snapshot registers are given in the following table. Word 2(5q + i)
holds the real and word 2(5q + i) + 1 the imaginary part of the 32-bit state
``S_q[L]``. They are valid while the band's SNAP_DONE is 1, and a read while
it is 0 returns undefined data.

=================  =======  ==================================================
Register           Bits     Meaning
=================  =======  ==================================================
EST_SNAP_A0 - 19   31:0     S_re or S_im of band A, word 2(5q + i) + part
EST_SNAP_A_INDEX   15:0     boundary N of the snapshot, low 16 bits of the
                            sample index, upper bits 0
EST_SNAP_B0 - 19   31:0     band B, same layout
EST_SNAP_B_INDEX   15:0     band B
=================  =======  ==================================================

A register reset clears the shadows, the committed sets, COMMIT_REFUSED and
both DONE bits, and flips both commit toggles, so it commits zeros to both
bands like every other reset value. The clear and snapshot toggles keep
their value, so the reset clears no pair, and a snapshot requested before it
still completes and sets DONE, also when it completes during the reset. Reading the 20 snapshot words of a band over
SPI takes about 53 us.

4.8 ADC and link registers
--------------------------

ADC_A_START and ADC_B_START pass a written value to the band with a write
strobe and read the record that the band holds. ADC_A_DELAYn and
ADC_B_DELAYn (n = 0 to 11) hold TAP in bits 6:0 and SLIP in bits 8:7, pass a
written value to the band with its lane number and a write strobe, and read
the band's lane store. The fields of these registers and of the two ADC
STATUS words are defined in the ADC capture datasheet. LINK_CONTROL bit 0 is
the link phase choice (RW, reset 0).

4.9 Capture registers
---------------------

The capture registers are given in the following table.

===============  =======  ==========  ======  =============================================
Register         Bits     Field       Reset   Meaning
===============  =======  ==========  ======  =============================================
CAP_CONTROL      2:0      CARRIER_A   0       carrier stored in words 4s and 4s+1
CAP_CONTROL      6:4      CARRIER_B   1       carrier stored in words 4s+2 and 4s+3
CAP_CONTROL      8        START       0       write 1 to start a capture, reads 0
CAP_CONTROL      9        STOP        0       write 1 to stop it, reads 0
CAP_CONTROL      10       READ        0       write 1 to start a read stream, reads 0
CAP_LENGTH       20:0     LENGTH      921600  samples per capture, 1 to 1,048,576
CAP_STATUS       0        BUSY        0       capture running or being written
CAP_STATUS       1        DONE        0       last capture complete, cleared by START
CAP_STATUS       2        REFUSED     0       a command was refused, write 1 to clear
CAP_STATUS       3        OVERFLOW    0       last capture ended on a full FIFO
CAP_STATUS       4        ABORTED     0       last capture aborted by a reset
CAP_STATUS       5        UNDERRUN    0       CAP_DATA had no word, write 1 to clear
CAP_STATUS       6        STREAM      0       read stream running
CAP_STATUS       7        MEM_READY   0       HyperRAM out of reset and powered up
CAP_STATUS       8        READ_ERROR  0       a read burst timed out, cleared by READ
CAP_STATUS       9        MEM_FAULT   0       HyperRAM gave a wrong ID or none, or no
                                              setting passed the calibration, cleared
                                              by a memory reset
CAP_START_INDEX  28:0     INDEX       0       ``slot_index`` of captured sample 0
CAP_READ_ADDR    20:0     ADDRESS     0       32-bit word address in the capture
CAP_DATA         31:0     DATA        0       next read-back word
CAP_COUNT        20:0     COUNT       0       samples written by the last capture
MEM_ID           15:0     ID0         0       HyperRAM ID0 as read at the last set-up
MEM_ID           31:16    ID1         0       HyperRAM ID1 as read at the last set-up
MEM_CAL          7:0      FIRST       0       first setting of the longest passing run,
                                              two's complement
MEM_CAL          15:8     LAST        0       last setting of that run, two's complement
MEM_CAL          23:16    SETTING     0       setting chosen, FIRST + (LAST - FIRST) / 2
                                              rounded down, two's complement
MEM_CAL          31       CAL_FAULT   0       no setting passed, MEM_FAULT is set too
===============  =======  ==========  ======  =============================================

A write of 0 to CAP_LENGTH stores 1, and a write above 1,048,576 stores
1,048,576, so CAP_LENGTH reads back the length that the next capture uses.
A write to CAP_READ_ADDR sets the address and stops the read stream, and the
next READ starts at it. CAP_READ_ADDR reads the address of the word that the
next CAP_DATA read returns, so a READ without a new address resumes where the
host stopped. MEM_ID is valid while MEM_READY or MEM_FAULT is 1, and a half
that the part did not answer reads 0. MEM_CAL is valid at the same times. It
holds the calibration result after a wrong ID too, because the ID is read
after the calibration.
Its other bits read 0. A setting k from -127 to +127 delays the RWDS strobe
by k taps when k is positive and every DQ input by -k taps when k is
negative. With no passing setting FIRST, LAST and SETTING read 0. The
calibration is described in the capture engine datasheet (section 4.7). The capture is described, with the
outcome of every command that meets another or a reset, in the capture
engine datasheet.

5 Ports
=======

5.1 SPI slave
-------------

The ports of ``rfe_spi_slave`` are listed in the following table. The
parameter ``PORT_ADDRESS`` (0x055) names the port register.

=================  =====  =========  ==============================================
Port               Width  Direction  Meaning
=================  =====  =========  ==============================================
``clk_reg``        1      in         register clock
``rst_reg``        1      in         register reset
``spi_sclk``       1      in         SCLK pin
``spi_cs_n``       1      in         CS_N pin
``spi_mosi``       1      in         MOSI pin
``spi_miso``       1      out        MISO pin, registered
``bus_*``                            register bus master (section 3)
=================  =====  =========  ==============================================

5.2 Register file
-----------------

The ports of ``rfe_regs`` are listed in the following table, all in the
register domain. One-cycle strobes are marked as such, and every other
``cfg`` port is a level that holds its register field.

===========================  =====  ======  ================================================
Port                         Width  Dir.    Meaning
===========================  =====  ======  ================================================
``bus_*``                           in/out  register bus slave (section 3)
``irq_n``                    1      out     IRQ_N, registered, high in reset
``sts_dp_locked``            1      in      STATUS.DP_LOCKED
``sts_local_locked``         1      in      STATUS.LOCAL_LOCKED
``sts_adc_a_clock_ok``       1      in      STATUS.ADC_A_CLOCK_OK
``sts_adc_b_clock_ok``       1      in      STATUS.ADC_B_CLOCK_OK
``sts_band_a_valid``         1      in      STATUS.BAND_A_VALID
``sts_band_b_valid``         1      in      STATUS.BAND_B_VALID
``sts_link_phase_ok``        1      in      STATUS.LINK_PHASE_OK
``sts_est_a_error``          1      in      STATUS.EST_A_ERROR
``sts_est_b_error``          1      in      STATUS.EST_B_ERROR
``sts_domain_reset``         6      in      STATUS.IN_RESET
``sts_link_restarts``        4      in      link restart count
``cfg_reset_adc_a`` ...      1      out     RESET bits, ``_adc_a``, ``_adc_b``, ``_dp``,
                                            ``_est``, ``_link``, ``_mem``
``cfg_test_path``            1      out     CONTROL.TEST_PATH
``cfg_train_a``, ``_b``      1      out     CONTROL.TRAIN_A and TRAIN_B, strobes
``cfg_nco_freq0`` - ``3``    32     out     NCO_FREQ0 to 3
``cfg_carrier_enable``       8      out     CARRIER_ENABLE
``cfg_agc_target``           32     out     AGC_TARGET
``cfg_est_enable``           8      out     EST_ENABLE
``cfg_est_step``             32     out     EST_STEP as a word
``cfg_est_step_acq``         5      out     EST_STEP.ACQ
``cfg_est_step_track``       5      out     EST_STEP.TRACK
``cfg_est_acq_updates``      16     out     EST_STEP.ACQ_UPDATES
``sts_est_tag_errors``       32     in      EST_TAG_ERRORS
``sts_est_dropped``          32     in      EST_DROPPED
``sts_est_state``            32     in      EST_STATE
``cfg_est_commit``           2      out     commit toggles of bands A and B, no reset,
                                            flipped by COMMIT and by a register reset
``cfg_est_clear``            4      out     pair clear toggles, no reset
``cfg_est_c_a``, ``_b``      320    out     committed sets, word k in bits 32k+31 to 32k
``cfg_est_snap``             2      out     snapshot request toggles, no reset
``cfg_est_snap_address``     4      out     snapshot buffer word of the read in progress
``sts_est_applied``          2      in      commit toggles applied, synchronized
``sts_est_snap_done``        2      in      snapshot done toggles, synchronized
``sts_est_snap_a``, ``_b``   64     in      snapshot buffer word, held bus
``sts_est_snap_index_*``     16     in      snapshot boundaries, held bus
``cfg_adc_a_start``          32     out     value written to ADC_A_START
``cfg_adc_a_start_write``    1      out     strobe on a write of ADC_A_START
``sts_adc_a_start``          32     in      ADC_A_START as read
``sts_adc_a_status``         32     in      ADC_A_STATUS
``cfg_adc_a_delay_lane``     4      out     lane of the last ADC_A_DELAY write
``cfg_adc_a_delay_value``    9      out     value of the last ADC_A_DELAY write
``cfg_adc_a_delay_write``    1      out     strobe on a write of ADC_A_DELAYn
``sts_adc_a_delay``          108    in      lane store, lane k at bits 9k+8 to 9k
``*_adc_b_*``                               the same for band B
``cfg_link_phase``           1      out     LINK_CONTROL bit 0
``sts_link_status``          32     in      LINK_STATUS
``sts_link_counts``          32     in      LINK_COUNTS
``cfg_cap_*``                       out     capture fields, wired to ``rfe_capture``
``sts_cap_*``                       in      capture status, from ``rfe_capture``
``cap_data_pop``             1      out     strobe on a CAP_DATA read
``cap_data_cancel``          1      out     strobe on ``bus_rcancel`` at CAP_DATA
``cap_data``                 32     in      CAP_DATA word
``cap_data_valid``           1      in      CAP_DATA word valid
===========================  =====  ======  ================================================

Every ``sts`` input must already be synchronized to ``clk_reg``. The band
valid, estimator error and restart count inputs are compared with their
previous value to raise interrupts, so a multi-bit count must change one step
at a time in this domain.
