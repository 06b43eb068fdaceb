Moonsnail-TRG interface
=======================

The block has three clocks that are asynchronous to each other: the trigger clock ``clk_trg`` (140 MHz), the ring clock ``clk_ring`` (20 MHz) and the readout clock ``clk_ro`` (100 MHz). Every port belongs to one of them. Cycle numbers and the frame schedule are given in Moonsnail-TRG specification, section Schedule.

Ports
-----

=======================  =====  =========  ========  ===============================================
Port                     Dir    Clock      Edge      Function
=======================  =====  =========  ========  ===============================================
``clk_trg``              in                west      trigger clock, 7.142 ns
``clk_ro``               in                west      readout clock, 10 ns
``clk_ring``             in                north     ring clock, 50 ns
``rst_trg_n``            in     async      west      trigger reset, active low
``rst_ro_n``             in     async      west      readout reset, active low
``rst_ring_n``           in     async      north     ring reset, active low
``pix_data[63:0]``       in     clk_trg    west      eight pixels, pixel ``i`` in bits ``8i+7:8i``
``pix_first``            in     clk_trg    west      marks word 0 of a frame
``pix_valid``            in     clk_trg    west      word offered
``pix_ready``            out    clk_trg    west      word accepted when high with ``pix_valid``
``trg_data[47:0]``       out    clk_trg    north     trigger record
``trg_valid``            out    clk_trg    north      record offered
``trg_ready``            in     clk_trg    north     record taken when high with ``trg_valid``
``pt_in_data[127:0]``    in     clk_ro     west      raw-frame bus of the readout block
``pt_in_valid``          in     clk_ro     west      raw-frame word valid
``pt_out_data[127:0]``   out    clk_ro     east      ``pt_in_data`` two ``clk_ro`` cycles later
``pt_out_valid``         out    clk_ro     east      ``pt_in_valid`` two ``clk_ro`` cycles later
``ring_in_data[7:0]``    in     clk_ring   north     ring byte from the previous node
``ring_in_valid``        in     clk_ring   north     ring byte valid
``ring_out_data[7:0]``   out    clk_ring   north     ring byte to the next node
``ring_out_valid``       out    clk_ring   north     ring byte valid
``scan_en``              in     test       south     scan shift enable
``test_mode``            in     test       south     test mode: reset synchronizers bypassed, memories disabled
``scan_in[19:0]``        in     test       south     scan chain inputs
``scan_out[19:0]``       out    test       south     scan chain outputs
=======================  =====  =========  ========  ===============================================

Pixel stream
~~~~~~~~~~~~

The stream follows the usual valid/ready rules. The sender holds ``pix_data`` and ``pix_first`` while ``pix_valid`` is high and ``pix_ready`` is low. ``pix_ready`` may depend on the block's state but never on ``pix_valid`` in the same cycle.

``pix_ready`` is high while a frame is open (words 1 to 31). While no frame is open it is high exactly when all of these hold: the domain is out of reset and past its blind window, a configuration exchange has completed since the trigger reset, at least 289 edges have passed since the last commit, and the record FIFO can take the new frame's record (at most one record held or pending). A record taken at an edge frees its place for a word 0 at the next edge. Words offered while no frame is open are accepted under the same condition, so a stray word without ``pix_first`` is dropped and counted only when the block could have started a frame.

Trigger record
~~~~~~~~~~~~~~

Records leave a 2-entry FIFO in frame order. ``trg_valid`` stays high with ``trg_data`` stable until ``trg_ready`` is high at an edge. A record is never dropped. A second record held in the FIFO is offered from the edge at which the first is taken. The field layout is given in the specification (Function, Flags and the record).

Pass-through
~~~~~~~~~~~~

The readout block's raw-frame bus passes through two ``clk_ro`` register stages, one at the west pins and one at the east pins. A word taken at edge ``r`` (``pt_in_valid`` high) is driven on ``pt_out_*`` from edge ``r + 1``, so the next block samples it at edge ``r + 2``. The data registers load only when their valid input is high, so ``pt_out_data`` holds the last valid word while ``pt_out_valid`` is low. The readout reset clears only the two valid bits.

Scan chains
~~~~~~~~~~~

=================  ====================  =================================
Chains             Clock domain          Contents
=================  ====================  =================================
0 to 15            ``clk_trg``           chain ``c`` of ``u_part<p>`` at index ``4p + c``
16, 17             ``clk_trg``           top logic of the trigger domain
18                 ``clk_ring``          ring node and registers
19                 ``clk_ro``            pass-through stages
=================  ====================  =================================

Each chain stays in one clock domain. In the scan shift mode ``test_mode`` is held at 1 and every clock runs at 40 ns, while ``scan_en`` selects shift (1) or capture (0) and is timed against ``clk_trg``.

Resets and blind windows
------------------------

================  ======================  =========================================================
Reset             Minimum length          Blind window after the pin rises
================  ======================  =========================================================
``rst_trg_n``     200 ns                  ``pix_ready`` and ``trg_valid`` low for at least the first two ``clk_trg`` edges
``rst_ring_n``    100 ns                  ``ring_in_*`` ignored at the first two ``clk_ring`` edges, accepted from the third
``rst_ro_n``      20 ns                   ``pt_in_*`` ignored at the first two ``clk_ro`` edges, accepted from the third
================  ======================  =========================================================

A byte or word offered inside the blind window is neither acted on nor forwarded. The effects of each reset are given in the specification (Resets).

Register ring
-------------

The ring node passes every byte from ``ring_in_*`` to ``ring_out_*`` one ``clk_ring`` cycle later. A packet is three bytes on consecutive cycles with ``ring_in_valid`` high, after at least one cycle with ``ring_in_valid`` low.

======  ============================================================================
Byte    Content
======  ============================================================================
0       header: bit 7 is 1 for a write and 0 for a read, bits 6:0 the hop count
1       register address
2       data: the value to write, or for a read the value returned by the addressed node
======  ============================================================================

Every node forwards the header with the hop count decremented modulo 128 and bit 7 unchanged. The node that receives a hop count of 0 is addressed. For a write it loads the data byte into the register at the edge that receives byte 2, and forwards the byte unchanged. For a read it forwards the register's value in place of byte 2. The address byte is always forwarded unchanged. Bytes after the third of a run of valid bytes, and runs shorter than three bytes, are forwarded unchanged apart from the header decrement, and act on nothing. A write to a read-only or unmapped address is ignored. A read of an unmapped address returns 0.

For example, a read of ``GAIN`` from the first node after the ring reset is sent as 0x00, 0x08 and any third byte, and leaves that node as 0x7F, 0x08, 0x12.

Register map
~~~~~~~~~~~~

Configuration registers are written into a shadow set. Writing ``APPLY`` copies the whole shadow set into the applied set at the edge that receives its data byte, whatever the value of that byte. Configuration exchanges fetch only the applied set, so a reload of any number of registers takes effect in one frame, complete. A read of a configuration register returns its shadow value. Both sets take their reset values at the ring reset.

=============  ===========  ======  ======  ====  ==========================================================
Address        Register     Access  Reset   Bits  Field
=============  ===========  ======  ======  ====  ==========================================================
0x00           ``ID``       RO      0x5B    7:0   block identifier
0x08           ``GAIN``     RW      0x12    7:0   threshold gain ``G``
0x09           ``OFF_LO``   RW      0x28    7:0   threshold offset ``OFF``, bits 7:0
0x0A           ``OFF_HI``   RW      0x0     3:0   threshold offset ``OFF``, bits 11:8
0x0B           ``ALPHA``    RW      0x3     3:0   background time constant ``alpha``
0x0F           ``APPLY``    WO      --      --    none, a write of any value copies the shadow set into the applied set
0x10 to 0x13   ``VY<p>``    RW      0x00    5:0   vertical rate ``vy`` of partition ``p``, signed
0x20 to 0x2B   ``VX<h>``    RW      0x00    5:0   horizontal rate ``vx`` of hypothesis ``h``, signed
0x40           ``FRAMES0``  RO      --      7:0   frame number, bits 7:0
0x41           ``FRAMES1``  RO      --      3:0   frame number, bits 11:8
0x42           ``ERRORS``   RO      --      7:0   framing errors since the trigger reset, saturating at 255
0x43           ``STATE``    RO      --      0     a configuration exchange has completed since the trigger reset
0x43           ``STATE``    RO      --      1     the history depth is 18
=============  ===========  ======  ======  ====  ==========================================================

RW registers are read and written, RO registers are read-only and ``APPLY`` is write-only (it reads 0). Bits outside the listed fields read 0 and are ignored on a write, so a rate reads back with bits 7:6 at 0, not sign-extended. ``VY<p>`` is at 0x10 + ``p`` for partition ``u_part<p>`` (``p`` = 0 to 3). ``VX<h>`` is at 0x20 + ``h``, where ``h = p * LANES + l`` is the hypothesis of lane ``l`` in ``u_part<p>``, so the VX registers take 0x20 to 0x1F + 4 x ``LANES`` (0x2B with three lanes, 0x33 with five). ``OFF`` is 40 at reset.

The status registers (0x40 to 0x43) are read from the ring domain's status copy. While the trigger domain is out of reset, the status exchange refreshes that copy every six ``clk_ring`` cycles (three from a request to the copy, three from the copy to the next request), so a read returns values at most nine ``clk_ring`` cycles (450 ns) old. Within nine ``clk_ring`` cycles after a reset pin rises or a stopped clock runs again, a read can return the status from before the reset or the stop. ``FRAMES0`` and ``FRAMES1`` hold the number of frames committed since the trigger reset, modulo 4096. ``FRAMES0`` and ``FRAMES1`` are read in separate packets, so a pair read across a carry can mix two counts. The status copy has no reset, and the ring reset leaves it as it is. The trigger reset clears the status at its source, and the first status exchange that completes after the trigger reset is released brings the cleared values to the ring side. Until the first status exchange after power-up has completed (eight ``clk_ring`` cycles after both resets are released), a status read returns an undefined value.

The register table is compared with the RTL by ``scripts/check_register_map.py``.

Where requests meet
~~~~~~~~~~~~~~~~~~~

================================================  ==========================================================================
Case                                              Outcome
================================================  ==========================================================================
register write during a configuration exchange    the write changes the shadow set only, which no exchange reads
``APPLY`` at the edge that loads the holding      the holding register takes the applied set from before the ``APPLY``; the new set goes out at the next exchange
register read during a status exchange            the read returns the status copy as it stood before that edge
framing error during a frame                      the open frame is dropped and the word starts a new frame (specification, Framing)
record FIFO full                                  word 0 of the next frame waits; no record is dropped
``pix_first`` on word 0 of a new frame            normal start
history write and read in one partition cycle     cannot occur, because the schedule keeps them at least one cycle apart
================================================  ==========================================================================

Partition ports
---------------

``track_partition`` is one hardened block, instantiated as ``u_part0`` to ``u_part3``. Every port is registered at the partition boundary. All ports are on ``clk_trg``. The address and data bits of each input group (``fw_``, ``rd_``, ``thr_`` and ``cfg_``) are sampled only on an edge where the group's strobe is high, so they may change freely while it is low.

===========================  =====  ==========================================================
Port                         Dir    Function
===========================  =====  ==========================================================
``clk_trg``                  in     trigger clock
``rst_n``                    in     synchronous reset from the top, active low
``fw_valid``                 in     frame write
``fw_addr[9:0]``             in     ``{slot[4:0], row[3:0], half}``, half 0 left, 1 right
``fw_data[63:0]``            in     eight pixels
``rd_start``                 in     read start strobe, one cycle
``rd_slot[4:0]``             in     slot of the frame just committed
``rd_depth[4:0]``            in     history depth, 1 to 18
``thr_valid``                in     threshold row strobe
``thr_row[3:0]``             in     row of the thresholds
``thr_data[207:0]``          in     16 thresholds of 13 bits, column ``x`` in bits ``13x+12:13x``
``cfg_valid``                in     rate write into the pending copy
``cfg_addr[2:0]``            in     0 for ``vy``, ``1 + l`` for ``vx`` of lane ``l``
``cfg_data[5:0]``            in     rate, signed
``res_valid``                out    row result, one cycle per row
``res_row[3:0]``             out    row
``res_count[6:0]``           out    flagged sums of the row over all lanes
``res_lane``                 out    lane of the strongest flag, ``$clog2(LANES)`` bits (2 for three lanes)
``res_column[3:0]``          out    column of the strongest flag
``res_sum[12:0]``            out    its sum
``res_excess[12:0]``         out    its excess; lane, column, sum and excess are 0 when the count is 0
``scan_en``, ``test_mode``   in     test controls
``scan_in[3:0]``             in     scan chain inputs
``scan_out[3:0]``            out    scan chain outputs
===========================  =====  ==========================================================
