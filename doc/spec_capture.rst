..
   ===========================================================================
   spec_capture.rst : capture engine and HyperRAM datasheet
   ===========================================================================

######################################
Capture Engine and HyperRAM Controller
######################################

1 Design
========

The capture engine (``rfe_capture``) records any two of the eight carriers,
as they leave on the link, into a 256 Mbit HyperRAM (S80KS2562), and the host reads the
record back over the register bus once the capture has stopped. The host
picks carrier A and carrier B (0 to 7) in CAP_CONTROL. On every
``slot_strobe`` the datapath side takes the 32-bit {I, Q} words of the two
carriers from ``slot_payload`` and writes one 64-bit sample into the capture
FIFO, a block RAM FIFO that crosses into ``clk_mem``. The HyperRAM controller
empties it in write bursts of 256 bytes. For read-back the controller fills a
small prefetch FIFO that crosses into ``clk_reg``, and every read of CAP_DATA
takes one 32-bit word from it.

The engine spans three domains. The datapath side runs on ``clk_dp``, the
controller and the pins on ``clk_mem`` with ``clk_mem90`` for CK, and the
command and status side on ``clk_reg``. The register map is given in the
register bus datasheet.

2 Ports
=======

The ports of ``rfe_capture`` are listed in the following table. Every ``cfg``
and ``sts`` port and the read-back port belong to the register domain.

===========================  =====  =========  ==================================================
Port                         Width  Clock      Meaning
===========================  =====  =========  ==================================================
``clk_dp``, ``rst_dp``       1, 1              datapath clock and reset
``slot_strobe``              1      datapath   output slot present
``slot_index``               29     datapath   output sample index of the slot
``slot_payload``             256    datapath   carrier c at ``[255-32c -: 32]`` as {I, Q}
``clk_mem``, ``rst_mem``     1, 1              memory clock and reset
``clk_mem90``                1                 memory clock delayed by 90 degrees, CK only
``clk_reg``, ``rst_reg``     1, 1              register clock and reset
``cfg_cap_carrier_a``        3      register   CAP_CONTROL.CARRIER_A
``cfg_cap_carrier_b``        3      register   CAP_CONTROL.CARRIER_B
``cfg_cap_length``           21     register   CAP_LENGTH, 1 to 1,048,576
``cfg_cap_start``            1      register   one-cycle START command
``cfg_cap_stop``             1      register   one-cycle STOP command
``cfg_cap_read``             1      register   one-cycle READ command
``cfg_cap_read_addr``        21     register   CAP_READ_ADDR value written
``cfg_cap_read_addr_write``  1      register   one cycle when CAP_READ_ADDR is written
``cfg_cap_clear_refused``    1      register   clears CAP_STATUS.REFUSED
``cfg_cap_clear_underrun``   1      register   clears CAP_STATUS.UNDERRUN
``cap_data_pop``             1      register   one cycle per CAP_DATA read
``cap_data_cancel``          1      register   last CAP_DATA word was not clocked out
``cap_data``                 32     register   CAP_DATA word, valid with ``cap_data_valid``
``cap_data_valid``           1      register   at most 9 cycles after ``cap_data_pop``
``sts_cap_busy``             1      register   CAP_STATUS.BUSY
``sts_cap_done``             1      register   CAP_STATUS.DONE
``sts_cap_refused``          1      register   CAP_STATUS.REFUSED
``sts_cap_overflow``         1      register   CAP_STATUS.OVERFLOW
``sts_cap_aborted``          1      register   CAP_STATUS.ABORTED
``sts_cap_underrun``         1      register   CAP_STATUS.UNDERRUN
``sts_cap_stream``           1      register   CAP_STATUS.STREAM
``sts_cap_mem_ready``        1      register   CAP_STATUS.MEM_READY
``sts_cap_read_error``       1      register   CAP_STATUS.READ_ERROR
``sts_cap_mem_fault``        1      register   CAP_STATUS.MEM_FAULT
``sts_cap_mem_id``           32     register   MEM_ID
``sts_cap_mem_cal``          32     register   MEM_CAL
``sts_cap_ended``            1      register   one cycle when a capture ends or is aborted
``sts_cap_start_index``      29     register   CAP_START_INDEX
``sts_cap_count``            21     register   CAP_COUNT
``sts_cap_read_addr``        21     register   CAP_READ_ADDR as read
``hr_dq``                    8      pin        HyperRAM DQ, LVCMOS18
``hr_rwds``                  1      pin        HyperRAM RWDS, LVCMOS18
``hr_cs_n``                  1      pin        chip select
``hr_ck``, ``hr_ck_n``       1, 1   pin        memory clock pair, driven single-ended
``hr_reset_n``               1      pin        HyperRAM reset
===========================  =====  =========  ==================================================

The parameters are ``FRAME_LOG2`` (6, or 4 in short-frame builds),
``CAPTURE_FIFO_LOG2`` (9), ``READ_FIFO_LOG2`` (5), ``POWERUP_CYCLES`` (15,000),
and ``LATENCY_CYCLES`` (12, the latency count in CK cycles). The controller
adds ``DRIVE_CODE`` (0), ``ROW_BITS`` (15) and
``COLUMN_BITS`` (9), which set the CR0 drive strength and the ID that the
part must give (section 4.6).

3 Capture
=========

A START command is taken when no capture is busy, the write path is out of
reset and CAP_STATUS.MEM_READY is 1. The carrier numbers and CAP_LENGTH are
sampled then. The capture begins with the first slot whose index is a
multiple of ``FRAME_SAMPLES``, so it always starts at a frame boundary, and
CAP_START_INDEX reports that slot's index. It then records CAP_LENGTH
consecutive slots. The default of 921,600 samples is 60 ms (7,372,800 bytes),
and the largest is 1,048,576 samples, the lowest 8 MiB of the part's 32 MiB.
The calibration block lies at the top of the part (section 4.7), where no
capture reaches.

Output sample s of the capture (s counted from 0) occupies the 16-bit memory
words 4s to 4s+3, which hold carrier A I, carrier A Q, carrier B I and
carrier B Q in that order. The first byte of each word on the bus is its
upper byte. The host sees sample s as CAP_DATA words 2s ({A I, A Q}) and 2s+1
({B I, B Q}).

A STOP command ends the capture after the current slot, which is the last
slot presented before the command reaches the datapath, about 0.1 us after
the SCLK edge that completes the write. In the capture unit testbench the
``clk_dp`` edge that takes that slot came 100 to 161 ns after the SCLK edge,
over 16 phases of the write. A STOP before the frame boundary ends the
capture with no sample written. Either way the capture ends with
CAP_STATUS.DONE, and CAP_COUNT gives the number of samples in memory.

A capture ends when its last sample has been written to the HyperRAM, and not
when it leaves the datapath. The datapath side closes every capture with an
end marker in the capture FIFO, and the controller reports the end when it
takes the marker, after the last burst.

4 HyperRAM transactions
=======================

4.1 Part figures
----------------

The HyperRAM is the Infineon S80KS2562, whose figures are given with their
data sheet sections in External Interfaces (section 4.3). The controller
rests on them as given in the following table.

===================================  ======================  ==================================
Figure                               Part                    Used as
===================================  ======================  ==================================
Capacity and row size                256 Mbit, 1 KiB rows    lowest 8 MiB for captures, top
                                                             row for the calibration block,
                                                             burst alignment
Row and column address bits (ID0)    15 and 9                ID check (``ROW_BITS``,
                                                             ``COLUMN_BITS``)
Initial latency at 100 MHz           4 clocks or more        6 written, fixed double,
                                                             ``LATENCY_CYCLES`` = 12
Initial access time (tACC)           35 ns                   60 ns
Read-write recovery (tRWR)           35 ns                   4 cycles with CS_N high
Chip select high (tCSHI)             6 ns                    covered by tRWR
Chip select low maximum (tCSM)       4 us, industrial grade  burst length and read timeout
Chip select setup (tCSS)             4.0 ns                  one cycle before CK
RWDS to DQ skew (tDSS, tDSH)         0.4 ns                  read capture window
CK to RWDS and DQ (tCKDS, tCKD)      1.0 to 5.0 ns           read capture, words counted
Reset low time (tRP)                 200 ns                  32 cycles
Power-up to first access (tVCS)      150 us                  ``POWERUP_CYCLES``
Drive strength code 0 in CR0         34 ohms, reset value    CR0 bits 14:12
===================================  ======================  ==================================

The controller writes the latency count of 6 and fixed latency into CR0
after every reset of the part (section 4.6), because the part resets to 7
clocks. A count of 4 (40 ns against the 35 ns of tACC) would be allowed at
100 MHz and would save 4 cycles a burst, but 6 is kept, so that every cycle
count of this datasheet stays as simulated. The latency count starts with
the third command clock, so data moves from the fifteenth CK cycle of the
transaction. The simulation model of the memory follows the same rule.

4.2 Transaction format
----------------------

Apart from the set-up after a reset, every transaction is a linear burst in
the memory space. The controller holds CS_N low, drives the 48-bit command
(bit 47 read, bit 46 zero, bit 45 one, the word address in bits 44 to 16 and
2 to 0) in three CK cycles, lets the rest of the 12-clock latency run and
then moves data. The sequence in ``clk_mem`` cycles is
given in the following table.

=================  ================  ===========================================
Step               Cycles            CS_N, CK and bus
=================  ================  ===========================================
Select             1                 CS_N low, CK idle low
Command            3                 CK runs, DQ driven with the command
Latency            11                CK runs, DQ released
Data               4 per sample      write: DQ and RWDS (0) driven; read: RWDS
                                     and DQ driven by the memory
Tail               1, reads only     CS_N low, CK runs, words dropped
Hold               1                 CS_N low, CK idle
Recovery           4                 CS_N high
Idle               1 or more         CS_N high, next decision
=================  ================  ===========================================

DQ leaves ODDRX1F registers on ``clk_mem``, so each byte is valid for 5 ns
from a ``clk_mem`` edge. CK leaves an ODDRX1F on ``clk_mem90`` with D0 set to
the clock enable and D1 to 0, so each CK edge falls 2.5 ns into a DQ byte, in
the middle of it. CK is low and CK_N high whenever the enable is low, in
particular when CS_N falls. The first CK rising edge comes 12.5 ns after
CS_N falls.

Reads are captured with RWDS. RWDS and each DQ input pass a DELAYF, set by
the calibration at power-up (section 4.7). The delayed RWDS clocks the DQ
byte in on each edge, and every falling edge writes a 16-bit word into a 16-entry buffer whose
Gray-coded pointer crosses into ``clk_mem``. The word-valid flag is a
register that compares the next read pointer with the synchronized write
pointer, so a word is counted one ``clk_mem`` cycle after its pointer has
crossed. The buffer is held cleared
except from the middle of the latency to the end of the data, because the
memory also drives RWDS during the command. The controller counts the words
that arrive, so extra latency that a part adds on a row crossing costs time
but never shifts the data. CK stops one cycle after the last word has been
counted, because the CK enable register is placed by the CK pin and takes
only the state, through a register (``ck_run``) that decodes the next state
and so equals the decode of the state in every cycle. The words of the CK
cycles still under way (six in the testbench) are dropped with the strobe
buffer. A read that
has not delivered its words 128 cycles into the data step is completed with
zero words and sets CAP_STATUS.READ_ERROR, and even then CS_N is low for less
than 1.8 us.

4.3 Write bursts and bandwidth
------------------------------

A write burst carries 32 samples (256 bytes) and never crosses a 256-byte
boundary, so no burst crosses a row. The controller starts a full burst when
the capture FIFO holds the 32 samples that fill the current 256-byte block.
It writes a shorter burst only at the end of a capture, once the FIFO level
has not moved for 32 cycles. The burst figures are derived in the following
table.

=======================================  ===============================
Figure                                   Value
=======================================  ===============================
Cycles per 256-byte burst                1 + 3 + 11 + 128 + 1 + 4 + 1 = 149
Burst period at 100 MHz                  1.49 us
Sustained write rate                     256 B / 1.49 us = 171.8 MB/s
Capture input rate                       15.36 Msps x 8 B = 122.88 MB/s
Bus occupancy during a capture           71.5 %
Margin over the input rate               39.8 %
CS_N low per burst                       144 cycles = 1.44 us (tCSM 4 us)
CS_N high between bursts                 50 ns (tRWR 35 ns)
Same figures with 128-byte bursts        85 cycles, 150.6 MB/s
=======================================  ===============================

The sustained rate is well above the 140 MB/s that the specification plans
on. With 128-byte bursts the margin over the input would shrink to 23 %.

4.4 Capture FIFO depth
----------------------

A sample arrives every 6.51 ``clk_mem`` cycles. The controller decides on
registered copies of the FIFO level, so a burst starts up to 3 cycles after
the level reaches 32, and the level itself lags the writes by up to 4 cycles
of pointer synchronization. The first sample of a burst leaves the FIFO 15
cycles after CS_N falls. The peak fill is therefore about
32 + (3 + 4 + 15) / 6.51 = 35.4, so 36 samples. The worst case adds a
read-back burst that is still running when a capture starts (at most 66
cycles, 10 samples), which gives 46. The FIFO holds 512 samples of 66 bits
(sample, first-sample flag and end marker) in two DP16KD, which bounds the
time that the controller may stall in a capture at 512 x 65.1 ns = 33 us.
The simulated peak is 35.

A sample that finds the FIFO full ends the capture with CAP_STATUS.OVERFLOW
and DONE set, and CAP_COUNT holds the samples written before it. With the
rates above this can happen only if ``clk_mem`` runs slow.

4.5 Read-back
-------------

A READ command starts a read stream at CAP_READ_ADDR, which counts 32-bit
words (two memory words). The controller reads 64-byte bursts aligned to 64
bytes, the first one shortened to reach alignment, whenever the 32-entry
prefetch FIFO has room for 16 words and no capture work is waiting. A read
burst takes about 57 cycles (0.57 us), while the SPI bus takes 2.56 us for
one word at 12.5 MHz, so a burst read of CAP_DATA never finds the FIFO empty
after the first 2 us. Every command carries a new 4-bit tag and every
prefetched word carries the tag of its stream, so words of an earlier stream
are dropped in the register domain and never reach CAP_DATA.

A capture of 7,372,800 bytes is 1,843,200 words, which take 4.72 s of SCLK at
12.5 MHz, plus 1.92 us of command and turnaround for every SPI transaction
(14 ms for transactions of 256 words), so about 4.7 s in all.

4.6 Power-up set-up
-------------------

After the reset pulse and the power-up wait, the controller writes CR0, reads
ID0 and ID1 into MEM_ID and checks the geometry in ID0. A part with the right
geometry is then calibrated (section 4.7), and only then does MEM_READY
rise. Register accesses follow the HyperBus conventions. CA bit 46
is 1, the register is named by the word address, and a register write carries
its one data word straight after the three command clocks, with no latency
and with RWDS not driven by the controller. Register reads have the
latency of a memory read and are captured like one. The three transactions
are given in the following table.

======  =========  ==================  ==================================  ==============
Step    Register   Word address        CA bytes                            Cycles
======  =========  ==================  ==================================  ==============
1       CR0 write  0x0000_0800         60 00 01 00 00 00, data 8F 1F       10
2       ID0 read   0x0000_0000         E0 00 00 00 00 00                   27
3       ID1 read   0x0000_0001         E0 00 00 00 00 01                   27
======  =========  ==================  ==================================  ==============

The cycle counts include the 4 recovery cycles after each transaction and
were taken from the testbench, whose memory model answers 3 ns after each CK
edge. A read ends when its word has arrived, so a slower part lengthens it.
The set-up takes 64 cycles (0.64 us) in all, and 312 cycles when the part
gives no read strobe, because each ID read then runs into the read timeout.

The CR0 value written is 0x8F1F, which differs from the part's reset value
of 0x8F2F only in the initial latency. Its fields are given in the following
table, with the meanings of the part's data sheet (section 6.3.1, Table 9).

=======  ======================  =======  ==========================================
Bits     Field                   Value    Meaning
=======  ======================  =======  ==========================================
15       deep power-down enable  1        normal operation
14:12    drive strength          000      34 ohms, the reset value (no board yet)
11:8     reserved                1111     written as 1
7:4      initial latency         0001     6 clocks, for up to 166 MHz
3        fixed latency           1        always 2 x 6 clocks
2        hybrid burst enable     1        legacy wrapped bursts (unused)
1:0      burst length            11       32-byte wrap (unused)
=======  ======================  =======  ==========================================

ID0 gives the row address width less one in bits 12:8 and the column address
width less one in bits 7:4. The controller compares these two fields with
14 and 8, the geometry of the 256 Mbit part with 1 KiB rows on which the
calibration address and the burst alignment rest, and ignores the die
address in bits 15:14, the maker in bits 3:0 and the whole of ID1. The part
answers 0x0E86 and 0x0001. Both words are kept in MEM_ID for the host.

A part whose geometry differs sets CAP_STATUS.MEM_FAULT and leaves
MEM_READY at 0. The ID is read after the read delay calibration of section
4.7, because the ID words are captured through the same delay, and a part
that gives no read strobe fails that calibration first. A read that gets no word
ends through the read timeout of section 4.2 and yields a word of 0, so MEM_ID
then reads 0 in that half, and CAP_STATUS.READ_ERROR is not set by a set-up
read. While MEM_FAULT is 1 the controller issues no further transaction, and
START and READ are refused as before MEM_READY. The fault is cleared only by
a memory-domain reset, which repeats the reset pulse, the wait and the
set-up. MEM_ID and MEM_FAULT reach the register domain through the same
two-flop synchronizer as MEM_READY, and MEM_ID is valid while MEM_READY or
MEM_FAULT is 1, because it is written before either rises and held until the
next set-up.

4.7 Read delay calibration
--------------------------

The capture edge must fall inside every DQ byte at the capture cells. Where
it falls depends on the insertion delay of the strobe's global clock network
and on the DELAYF tap size, neither of which is known before a board is
measured (External Interfaces, section 4.3). Each DQ input and the RWDS
strobe therefore pass a DELAYF of their own, and the controller measures the
passing settings after every set-up and sets the delays to the centre of
them. A setting k runs from -127 to +127. For k of 0 or more the strobe
DELAYF is at tap k and the eight DQ DELAYFs at tap 0. For negative k the
strobe is at tap 0 and every DQ DELAYF at tap -k. The eight DQ delays share
one LOADN, MOVE and DIRECTION, and all nine share LOADN, so they are loaded
to tap 0 together throughout the reset and the power-up wait. The
calibration runs as follows:

1. A 16-word burst is written to word address 0xFF_FFF0, the last 32-byte
   block of the part, which no capture reaches.
2. The DQ delays are moved up by 127 MOVE pulses (high two cycles, low two),
   which sets k = -127.
3. For each k from -127 to +127, the burst is read back with the read timing
   of section 4.2 and every word is compared with the one written. A setting
   passes when all 16 words match. The setting then steps up by one, with a
   MOVE pulse of the DQ delays and DIRECTION high while k is negative and a
   MOVE pulse of the strobe delay after that, while the strobe buffer is held
   clear.
4. The longest run of consecutive passing settings is kept, the first one
   found when two are equally long. Its first and last settings and the
   setting chosen, FIRST + (LAST - FIRST) / 2 rounded down, go into MEM_CAL.
5. All nine delays are loaded to tap 0 again (LOADN low four cycles) and the
   strobe delay (k > 0) or the DQ delays (k < 0) are moved up by exactly abs(k) taps,
   counting the MOVE pulses, because CFLAG marks only the ends of the range.
   ID0 and ID1 are then read at that setting (section 4.6), and MEM_READY
   rises if the geometry matches.

If no setting passes, CAL_FAULT and CAP_STATUS.MEM_FAULT are set, FIRST,
LAST and the setting read 0 and every delay is left at tap 0. The ID is not
read (MEM_ID reads 0, cleared when the calibration starts), and the
controller issues no further transaction until a memory reset, as for a
wrong ID. The calibration reads never set CAP_STATUS.READ_ERROR, and a read
that times out compares as zero words, which never match. The burst is
given in the following table. Each word leaves upper byte first, so the byte
stream of words 0 to 7 walks a one and a zero across the DQ bits, words 8 to
11 alternate 0x00 and 0xFF in pairs, and the upper and lower bytes differ in
every word. A stuck or swapped DQ bit, a swapped byte order and a shift of
the stream by one byte each change at least one word.

=====  ====================================
Words  Values
=====  ====================================
0-3    0x0102, 0x0408, 0x1020, 0x4080
4-7    0xFEFD, 0xFBF7, 0xEFDF, 0xBF7F
8-11   0x00FF, 0xFF00, 0x00FF, 0xFF00
12-15  0x55AA, 0xAA55, 0x33CC, 0xCC33
=====  ====================================

The time taken is derived in the following table in ``clk_mem`` cycles. A
read ends when its sixteenth word is counted, which takes 22 cycles of the
data step in the testbench, whose memory model answers 3 ns after each CK
edge. A slower part lengthens every read.

================================  ==============================================
Step                              Cycles
================================  ==============================================
Burst write                       1 + 3 + 11 + 16 + 1 + 4 = 36
DQ delays to k = -127             127 x 4, and 1 to start the read
Read of one setting               1 + 3 + 11 + 22 + 1 + 1 + 4 = 43
Step to the next setting          4, and 1 to start the read
Final load and moves to k         4 + 4 abs(k) + 1
Whole calibration, r cycles of    36 + 509 + 255 x (21 + r) + 254 x 5 + 5
data a read                       and 4 abs(k), which is 7,175 + 255r + 4 abs(k),
                                  or 12,785 + 4 abs(k) for r = 22
================================  ==============================================

The capture testbench measures 130.41 us from the start of the calibration to
its end with setting 64 chosen (13,041 cycles, as the table gives), 127.85 us
when no setting passes because a DQ bit is stuck, and 441.50 us when the part
gives no read strobe, because every read then runs into the read timeout
(r of 145).

MEM_CAL holds the result, as given in the register bus datasheet (section
4.8). It is cleared by a memory-domain reset, written before MEM_READY or
MEM_FAULT rises, and crosses to the register domain in the synchronizer of
MEM_ID. The passing run on a board shows how much of the capture window is
left. A run that ends at -127 or +127 means that the strobe insertion is
near an end of the range that the calibration covers, and the delays do not
track voltage and temperature after the calibration.

5 Clock crossings
=================

The crossings of the engine are listed in the following table. The bound is
the largest routed delay allowed from the launch register to the first
capture register.

=================  =================  ===========================  ===========  ========
From               To                 Signal                       Structure    Bound ns
=================  =================  ===========================  ===========  ========
``clk_dp``         ``clk_mem``        capture FIFO write pointer   Gray FIFO    8.1
``clk_mem``        ``clk_dp``         capture FIFO read pointer    Gray FIFO    8.1
``clk_reg``        ``clk_dp``         START and STOP commands      handshake    8.1
``clk_dp``         ``clk_reg``        start index and overflow     handshake    8.1
``clk_mem``        ``clk_reg``        capture written, count       handshake    10.0
``clk_reg``        ``clk_mem``        read stream command          handshake    10.0
``clk_mem``        ``clk_reg``        read-back FIFO pointers      Gray FIFO    10.0
``clk_mem``        ``clk_reg``        MEM_READY, READ_ERROR,       sync         10.0
                                      MEM_FAULT, MEM_ID, MEM_CAL
``clk_mem``        DQ and RWDS        LOADN, MOVE and DIRECTION    registered   none
                   DELAYF
RWDS (delayed)     ``clk_mem``        strobe buffer pointer        Gray FIFO    10.0
``clk_mem`` fall   ``clk_mem90``      CK enable                    synchronous  6.0
=================  =================  ===========================  ===========  ========

The CK enable is made on ``clk_mem`` but the CK register runs on
``clk_mem90``, whose rising edge comes 2.5 ns after a ``clk_mem`` rising
edge. The enable is therefore launched again from the falling edge of
``clk_mem`` (5 ns), which leaves 7.5 ns to the next ``clk_mem90`` rising edge
(12.5 ns) and 2.5 ns of hold after the previous one. Both clocks come from
the same PLL, so this is a synchronous crossing. Its bound of 6.0 ns leaves
1.5 ns for the ODDRX1F setup and the skew between the two clock nets. The
inverted enable for CK_N has its own falling-edge register, so no logic lies
between the domains. The half-cycle path from the rising-edge enable to the
falling-edge register is timed by nextpnr within ``clk_mem``.

The strobe buffer is written by the delayed RWDS, which nextpnr sees as a
clock of its own. Its capture of DQ depends on the skew between the routed
RWDS clock and the DQ inputs, which nextpnr does not report. The calibration
measures it on the board, and ``make io-timing`` checks on the routed design
that a passing setting with 0.25 ns of margin exists over the insertion and
tap-size ranges of External Interfaces (section 4.3). LOADN, MOVE and
DIRECTION change the delays only between reads, while the strobe buffer is
held clear, so a glitch on the delayed strobe or DQ as a tap changes writes
nothing that is read.

6 Resets
========

The write path (datapath side, capture FIFO, capture handshakes and the
controller's write state) is reset by a reset of any of the datapath, memory
and register domains, and the read path (read command, prefetch FIFO and the
read-back port) by a reset of the memory or register domain. Each end is
released through its own synchronizer. The register-side command state is
reset only by the register reset, so that it can report an abort. What the
host sees is given in the following table.

==================  ===============================================================
Reset               Outcome
==================  ===============================================================
Memory domain       HR_RESET_N is pulsed low for 320 ns and MEM_READY stays 0 for
                    150 us after the reset ends and for the set-up and
                    calibration after it (about 131 us). A
                    memory fault is cleared. A running capture is aborted
                    (BUSY 0, ABORTED 1, DONE 0, capture-ended interrupt), the
                    read stream stops (STREAM 0), and the memory contents are
                    undefined. START and READ are refused until MEM_READY is 1,
                    and CAP_DATA returns 0 with UNDERRUN set.
Datapath domain     A running capture is aborted as above. The read stream and
                    MEM_READY are not affected. START is refused while the
                    datapath is in reset and taken from the first cycle after.
Register domain     Every register and the whole engine except the controller's
                    bus state return to reset values. A burst in progress is cut
                    short. The samples already written stay in memory.
==================  ===============================================================

After an abort CAP_COUNT reads 0 and CAP_START_INDEX is not valid. The next
START works normally.

7 Collisions
============

The outcome of commands that meet one another or a reset is given in the
following table.

=========================================  =================================================
Case                                       Outcome
=========================================  =================================================
START while BUSY                           refused (REFUSED set), capture continues
START while not MEM_READY or in reset      refused
START or READ while MEM_FAULT              refused (REFUSED set)
START and STOP in one write                STOP only
START and READ in one write                START only, READ ignored and not refused
STOP while not BUSY                        ignored
STOP before the first frame boundary       capture ends, DONE, CAP_COUNT 0
READ while BUSY                            refused, any earlier stream stays stopped
READ while not MEM_READY or in reset       refused
START while a read stream runs             stream stops, its words are dropped
CAP_READ_ADDR written during a stream      stream stops, CAP_DATA returns 0 (UNDERRUN)
                                           until the next READ
CAP_LENGTH or carriers written while BUSY  used by the next START
CAP_DATA with no word within 8 cycles      returns 0, sets UNDERRUN, address unchanged
CAP_DATA word fetched but not begun        returned to the head, address decremented
=========================================  =================================================

A CAP_DATA word counts as read once the host has clocked its first bit. The
SPI slave fetches each word one word ahead, and a word that was fetched but
not begun when CS_N rises is handed back with ``cap_data_cancel``, so
consecutive transactions see consecutive words.
