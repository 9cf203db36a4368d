..
   ===========================================================================
   spec_link.rst : baseband link datasheet
   ===========================================================================

#########################
Baseband Link
#########################

1 Design
========

``rfe_link`` takes one slot every 8 ``clk_dp`` cycles from the datapath,
carries it into ``clk_link`` through a block RAM FIFO, builds the 320-bit slot
word of the link frame with its CRC, and sends it over 8 ``clk_link`` cycles
on ten LVDS data pairs, with a forwarded clock pair and a frame pair. The
edge clock, the divider and the output gearing are in ``link_io``. The link
clocking, the divider phase check and the crossing are described in the
link clocking document. The source files are listed in the following table.

================================  ================================================
File                              Content
================================  ================================================
``rtl/link/rfe_link.v``           top, resets, FIFO, status crossings
``rtl/link/rfe_link_clocking.v``  divider start, phase check, frame marker
``rtl/link/rfe_link_write.v``     slot intake, auxiliary word, FIFO write side
``rtl/link/rfe_link_framer.v``    timebase, FIFO reader, slot word, CRC, gearbox
``rtl/io/link_io.v``              ECLKBRIDGECS, ECLKSYNCB, CLKDIVF, 12 ODDRX2F
================================  ================================================

2 Link budget
=============

The link carries the eight carriers at full rate with the margin given in
the following table.

=============================  ============================================
Quantity                       Value
=============================  ============================================
Bit rate per pair              491.52 Mb/s (DDR on the 245.76 MHz edge clock)
Data pairs                     10
Line rate                      4.9152 Gb/s
Slot                           320 bits in 8 ``clk_link`` cycles (65.1 ns)
Payload per slot               256 bits (8 carriers, 16+16 bits)
Payload rate                   3.93216 Gb/s (8 x 32 bits x 15.36 Msps)
Payload share                  80 %
=============================  ============================================

3 Frame format
==============

3.1 Slot word
-------------

The slot word ``S`` is built exactly as the receive front end datasheet gives
it (section 4). Its fields as built are listed in the following table.

==============  ================================================================
Bits of ``S``   Source
==============  ================================================================
319:64          ``slot_payload`` of the slot, or zero in an empty slot
63:56           slot number, ``slot_index mod FRAME_SAMPLES``, from the timebase
55:48           ``slot_carrier_ok``, or zero
47:40           frame number, ``(slot_index / FRAME_SAMPLES) mod 256``, from the timebase
39:38           ``slot_band_ok`` (bit 38 band A, bit 39 band B), or zero
37:32           zero
31:16           auxiliary word, or zero
15:0            CRC-16, polynomial 0x1021, initial value 0xFFFF, over bits 319:16
==============  ================================================================

The CRC is the CRC-16/CCITT-FALSE of the 38 bytes of bits 319:16 taken most
significant first. The auxiliary word is chosen by the slot number on the
datapath side and carried through the FIFO, as given in the following table.

=============  ======================================================
Slot number    Auxiliary word
=============  ======================================================
0 to 7         ``{slot_gain[8s+7 -: 8], slot_state[8s+7 -: 8]}`` of the slot itself
8              ``aux_slot8`` presented with the slot
9              ``aux_slot9`` presented with the slot
10 and up      zero
=============  ======================================================

3.2 Lanes
---------

In link cycle c (0 to 7) of a slot, lane L (0 to 9) sends
``S[319-40c-4L -: 4]``, most significant bit first, so bit time b (0 to 31)
of lane L carries ``S[319 - 40*(b/4) - 4L - (b mod 4)]``. The frame lane is 1
in bit time 0 of slot 0 of every frame and 0 otherwise. The clock lane
carries 245.76 MHz and changes at the start of every bit time, rising at the
start of even bit times. Every data bit is therefore bounded by two clock
edges, and the receiver centres its sampling by delaying the clock by a
quarter of the clock period (one half bit, 1.02 ns).

3.3 Empty slots
---------------

A slot whose entry is missing when its load cycle comes is sent empty: the
payload, carrier flags, band flags and auxiliary word are zero, and the slot
number, frame number and CRC are valid. The link never stops framing while
``rst_link`` is low.

4 Latency
=========

The first bit time of a slot starts at the pins a fixed time after the
``clk_dp`` edge that opens the cycle in which the datapath presents it
(``dp_count[2:0] == SLOT_PHASE``). The stages are given in the following table, with
``T`` the 8.14 ns period of ``clk_link`` and ``u`` the delay of the
``clk_link`` edge after the ``clk_dp`` edge, which the phase check keeps
between T/2 and T.

===============================================  ===================
Stage                                            Time
===============================================  ===================
Slot presented, written into the FIFO            T
First ``clk_link`` edge and two-flop crossing    u + 2T
Timebase cycles 0 to 2, load of the slot word    3T
Slot word to the output register                 T
ODDRX2F input register to the first edge         1.5T - 0.2 ns
Total                                            8.5T + u - 0.2 ns
===============================================  ===================

The total is 73.0 to 77.1 ns over all phases, and 74.26 ns in simulation at
the modelled phase, against the 140 ns allowed for the framer, link FIFO,
gearbox and pins in the latency budget. The last stage follows the ODDRX2F
simulation model (first bit on the edge clock rising edge after the
capturing ``clk_link`` edge, with the divider output 0.2 ns after the edge
clock), and the pad delay is not included.

5 Resets
========

What the receiver sees during each reset is given in the following table.

===================  ========================================================================
Reset                Link output
===================  ========================================================================
``rst_dp``           Framing continues. The slot in the FIFO when the reset rises may be lost,
                     slots presented during the reset and the 3 cycles after it are sent
                     empty, and full slots resume with slot 0 of the next frame. The
                     datapath presents every slot after its reset, restart slots first, so
                     that frame start does not depend on the phase of the reset.
``link_soft_reset``  Data and frame lanes are 0 and the clock lane runs. Framing resumes with
                     slot 0 of the first frame after release, at the same latency and with
                     frame numbers that follow ``dp_count``. Slots of that first frame may
                     be empty if the write side restarts one frame later.
PLL lock lost        Edge clock stopped during the divider restarts, so every lane holds.
                     Then as a link reset, once the timebase has aligned (up to one frame).
``rst_reg``          No effect on the link. Status reads zero until its next update.
===================  ========================================================================

6 Ports
=======

6.1 rfe_link
------------

The parameters of ``rfe_link`` are listed in the following table.

===================  =======  ==========================================================
Parameter            Default  Meaning
===================  =======  ==========================================================
``FRAME_SAMPLES``    64       slots per frame, a power of 2 up to 256 (16 in short frames)
``SLOT_PHASE``       0        ``dp_count[2:0]`` on the cycle that presents a slot, 0 to 5 (1 in ``rfe_top``)
``FIFO_DEPTH_LOG2``  9        FIFO depth, 512 entries in eight DP16KD
===================  =======  ==========================================================

The ports of ``rfe_link`` are listed in the following table. Ports marked
``clk_reg`` are levels in the register domain.

=========================  =====  =====  ============  ====================================================
Port                       Width  Dir    Domain        Meaning
=========================  =====  =====  ============  ====================================================
``clk_dp``                 1      in                   datapath clock
``rst_dp``                 1      in     ``clk_dp``    datapath reset
``dp_count``               32     in     ``clk_dp``    free-running sample counter
``slot_strobe``            1      in     ``clk_dp``    slot presented
``slot_index``             29     in     ``clk_dp``    ``dp_count[31:3]`` on the strobe, or a constant lag behind
``slot_payload``           256    in     ``clk_dp``    carrier c at ``[255-32c -: 32]``
``slot_band_ok``           2      in     ``clk_dp``    band flags
``slot_carrier_ok``        8      in     ``clk_dp``    carrier flags
``slot_gain``              64     in     ``clk_dp``    gain code of carrier c at ``[8c+7 -: 8]``
``slot_state``             64     in     ``clk_dp``    estimator state byte of carrier c at ``[8c+7 -: 8]``
``aux_slot8``              16     in     ``clk_dp``    auxiliary word of slot 8, taken with slot 8
``aux_slot9``              16     in     ``clk_dp``    auxiliary word of slot 9, taken with slot 9
``clk_link_pll``           1      in                   PLL CLKOP, 245.76 MHz
``dp_locked``              1      in     async         datapath PLL lock
``clk_reg``                1      in                   register clock
``rst_reg``                1      in     ``clk_reg``   register reset
``cfg_link_phase``         1      in     ``clk_reg``   intended detector value, 0 normally
``link_soft_reset``        1      in     ``clk_reg``   RESET register bit of the link
``sts_link_locked``        1      out    ``clk_reg``   divider phase accepted
``sts_link_running``       1      out    ``clk_reg``   framer sending frames
``sts_link_phase_detect``  1      out    ``clk_reg``   detector value of the last measurement
``sts_link_phase_error``   1      out    ``clk_reg``   15 restarts failed, or the phase moved while locked
``sts_link_restarts``      4      out    ``clk_reg``   divider restarts since lock
``sts_link_realigns``      8      out    ``clk_reg``   timebase reloads after the first, saturating
``sts_link_slot_errors``   8      out    ``clk_reg``   strobes off ``SLOT_PHASE`` or with a changed index lag
``sts_link_overflows``     8      out    ``clk_reg``   slots refused by a full FIFO outside its own reset
``sts_link_late``          8      out    ``clk_reg``   entries dropped behind the timebase
``sts_link_empty``         16     out    ``clk_reg``   empty slots sent since the link reset
``clk_link``               1      out                  link clock, 122.88 MHz
``rst_link``               1      out    ``clk_link``  link reset
``link_data_pad``          10     out    pins          LVDS25 data pairs
``link_clk_pad``           1      out    pins          LVDS25 clock pair
``link_frame_pad``         1      out    pins          LVDS25 frame pair
=========================  =====  =====  ============  ====================================================

The counters saturate. ``sts_link_restarts``, ``sts_link_slot_errors`` and
``sts_link_overflows`` are cleared by the loss of PLL lock,
``sts_link_realigns`` by a divider restart, and the other counters by
``rst_link``.

6.2 link_io
-----------

The ports of ``link_io`` are listed in the following table.

==================  =====  =====  ================================================
Port                Width  Dir    Meaning
==================  =====  =====  ================================================
``clk_dp``          1      in     clock of the per-cell RST copies
``clk_link_pll``    1      in     PLL CLKOP into the bridge
``eclk_stop``       1      in     ECLKSYNCB STOP
``div_reset``       1      in     CLKDIVF RST and ODDRX2F RST, one ``clk_dp`` copy per cell
``clk_link``        1      out    CLKDIVF output
``tx_data``         40     in     chunk of the slot word, lane L at ``[39-4L -: 4]``
``tx_frame``        4      in     frame bits, bit 3 first
``link_data_pad``   10     out    data pairs
``link_clk_pad``    1      out    clock pair
``link_frame_pad``  1      out    frame pair
==================  =====  =====  ================================================

7 Verification
==============

``tb/unit/tb_link.v`` drives ``rfe_link`` with a slot source keyed to
``dp_count`` and receives the pins with a receiver that frames on the frame
lane, rebuilds every slot word and checks its CRC, slot and frame sequence,
contents and latency against the first slot. It uses the ECP5 models of
``sim/ecp5``. The sequence covers start-up, a datapath reset released so
that the boundary slot falls in the first accepting cycle and again one
cycle later, a link reset, a register reset and six losses of PLL lock with
divider restarts. It drives ``slot_state`` with zero, so the low byte of the
gain words is checked only by the top-level testbench. ``tb/unit/run_tb_link.sh`` runs it for several divider
seeds and ``clk_dp`` phases, including both sides of each detector threshold,
and with slot indices 0, 1 and 37 slots behind ``dp_count``, twice with the
device start of the divider (release delays of 1 and 5 ns, as described in
the link clocking document), once with 64-slot frames and once in Verilator,
and then runs the mutants ``tests/cases/link_*.sed``, each of which must fail.
The results are given in the following table.

======================================  ==================================================
Run                                     Result
======================================  ==================================================
12 seed, phase and lag runs (Icarus)    pass, latency constant in each run
Device start, release delay 1 ns        pass, 74.26 ns, one restart on every start
Device start, release delay 5 ns        pass, 74.26 ns, no restart
``FRAME_SAMPLES`` 64, lag 5 (Icarus)    pass, 74.26 ns, 3,923 slots
One run (Verilator 5)                   pass, 74.26 ns
Mutant: no phase check                  caught, latency changed
Mutant: CRC initial value 0             caught, CRC
Mutant: lane bit order reversed         caught, CRC
Mutant: restart on any slot             caught, slot full where empty expected
Mutant: release from the rising edge    caught, 15 restarts and phase error (delay 1 ns)
======================================  ==================================================

The simulation does not model metastability, so runs at a detector
threshold show one resolution only.
