Moonsnail-TRG specification
===========================

Moonsnail-TRG is the shift-and-add track trigger of the focal-surface ASIC. Each elementary cell of 16 x 16 pixels delivers one frame of 8-bit photon counts every 2.5 us. The block keeps the last 18 frames, sums them along 12 straight-track hypotheses at every pixel, compares each sum with a threshold derived from a per-pixel running background, and sends one 48-bit trigger record per frame with the strongest flagged sum.

The block is closed in IHP SG13G2 with the rebanked history memories (two 256x64 macros in place of each 512x64 macro). The trigger clock runs at 140 MHz (7.142 ns), so one frame of 350 cycles arrives every 2.5 us.

Ports, registers and the ring protocol are given in Moonsnail-TRG interface. This document fixes the function, the schedule, the resets and the physical plan.

Parameters
----------

========================  =======  ==================================================
Name                      Value    Meaning
========================  =======  ==================================================
``LANES``                 3        lanes per partition, one horizontal rate each
``PARTITIONS``            4        partition instances, one vertical rate each
hypotheses                12       ``PARTITIONS * LANES``, numbered ``p * LANES + l``
frame                     16 x 16  pixels of 8 bits, sent as 32 words of 64 bits
history                   18       frames summed for every output pixel (ages 0 to 17)
========================  =======  ==================================================

``LANES`` is set in the package ``trg_pkg`` and may be 3 to 5. The first synthesis counted about 7,000 cells a lane, so four partitions of four lanes came to about 120,000 cells against the planned 74,000 for the whole block. Three lanes bring the total nearest to it (run record "Lane count at the first synthesis").

Function
--------

Frame format
~~~~~~~~~~~~

A frame is 32 words. Word ``w`` carries row ``w / 2``. Even words carry the left half (pixels 0 to 7), odd words the right half (pixels 8 to 15). Pixel ``i`` of the half is in bits ``8i+7:8i``. The first word of a frame is marked by ``pix_first``.

Hypotheses and offsets
~~~~~~~~~~~~~~~~~~~~~~

A hypothesis is a pair of rates, the vertical rate ``vy`` of its partition and the horizontal rate ``vx`` of its lane. Rates are signed 6-bit numbers (-32 to +31) in units of 1/8 pixel per frame. For frame age ``k`` (0 for the newest frame, 17 for the oldest) the offsets are::

    dy(k) = (vy * k + 4) >>> 3
    dx(k) = (vx * k + 4) >>> 3

``>>>`` is an arithmetic shift, so the result is rounded towards minus infinity (for example vy = -3, k = 5 gives (-15 + 4) >>> 3 = -2). The offsets span -68 to +66.

Sums
~~~~

For the frame ``t`` just committed, every hypothesis forms for every output pixel ``(y, x)``::

    S(y, x) = sum over k = 0..17 of p[t-k](y - dy(k), x - dx(k))

A term contributes zero when its source row ``y - dy(k)`` or column ``x - dx(k)`` lies outside 0 to 15, or when its age ``k`` is not less than the history depth. The history depth is the number of frames committed since the trigger reset, the current one included, saturating at 18. ``S`` is at most 18 x 255 = 4590 and is held in 13 bits.

Background and threshold
~~~~~~~~~~~~~~~~~~~~~~~~

Every pixel has a background ``B``, 16 bits unsigned in 8.8 fixed point. For each pixel of frame ``t`` the threshold is computed first, from the background before the frame::

    T = min(8191, ((G * B) >> 8) + OFF)

and the background is then updated with the frame's count ``p``::

    B = B + ((p << 8) - B) >>> alpha

The difference is a signed 17-bit value and the shift is arithmetic, so ``B`` stays within 0 to 65280. ``G`` (8 bits), ``OFF`` (12 bits) and ``alpha`` (4 bits, 0 to 15) are configuration registers.

Every row of the background has a valid flag, cleared by the trigger reset. While a row's flag is clear, the row's thresholds are 8191 and its update loads ``B = p << 8`` and sets the flag. No memory content from before a reset can therefore reach a record. Because no sum exceeds 4590, the first frame after a trigger reset never raises a flag.

Flags and the record
~~~~~~~~~~~~~~~~~~~~

A sum is flagged when ``S > T``. Its excess is ``S - T`` (1 to 4590). The record of frame ``t`` carries the flagged sum with the largest excess. Ties go to the earlier row, then to the lower hypothesis number, then to the lower column.

=======  =====================================================================
Bits     Field
=======  =====================================================================
47:36    frame number, counted from 0 at the first frame committed after the trigger reset, modulo 4096
35:26    number of flagged sums in the frame, saturating at 1023
25:21    hypothesis number ``p * LANES + l`` of the strongest flag
20:17    row ``y`` of the strongest flag
16:13    column ``x`` of the strongest flag
12:0     sum ``S`` of the strongest flag
=======  =====================================================================

A frame without a flag still sends a record. Its count, hypothesis, row, column and sum are zero.

Framing
~~~~~~~

The pixel ingest counts words. A frame starts with an accepted word that has ``pix_first`` set, and it is committed when its word 31 is accepted. Two cases are framing errors, each counted once in ``ERRORS``:

* a word without ``pix_first`` accepted while no frame is open. The word is dropped.
* a word with ``pix_first`` accepted as word 1 to 31 of an open frame. The open frame is dropped and the word starts a new frame in the same history slot.

A dropped partial frame leaves no record and does not advance the frame number, the slot pointer or the history depth. The words it wrote go to the slot that the next frame overwrites completely before its commit.

Schedule
--------

Cycles are rising edges of ``clk_trg``. A transfer takes place at an edge where valid and ready are both high. ``C`` is the edge at which word 31 of a frame is accepted (the commit). Without input stalls, with word 0 accepted at edge 0, ``C`` is 31, and the column "no stall" gives the edges for that case. An input stall moves every later event of the frame by its length. A stall of ``trg_ready`` delays only the record transfer.

Writes into the history and the raw staging memory follow each accepted word. A word accepted at edge ``a`` is handled as follows.

==========  ================================================================
Edge        Event
==========  ================================================================
a           ingest register holds the word
a + 1       frame write source register (top), raw staging write is issued
a + 2       broadcast pipe register; raw staging macro samples the write
a + 3       partition ``fw_`` boundary register
a + 4       partition write register (S0 of the write)
a + 5       history macro samples the write
==========  ================================================================

Each frame then runs the following read phase. Row ``y`` (0 to 15) and age ``k`` (0 to 17) are read in the order ``n = 18y + k``.

==================  =========  ======================================================================
Edge                No stall   Event
==================  =========  ======================================================================
C                   31         commit: slot pointer, frame number and history depth advance
C + 1               32         read start source register (strobe, slot, depth); top configuration in use loads from its pending copy
C + 2               33         broadcast pipe register
C + 3               34         partition ``rd_`` boundary register
C + 4               35         sequencer at (y, k) = (0, 0); partition rates in use load from the pending copies
C + 4 + n           35 + n     sequencer at (y, k)
C + 5 + n           36 + n     S0: read address, bank select, row and age mask
C + 6 + n           37 + n     S1: the selected macro of each bank samples the read
C + 7 + n           38 + n     S2: read data registers at the four macros
C + 8 + n           39 + n     S3: bank mux and mask, 128-bit row register
C + 9 + n           40 + n     S4: row shifted by dx(k), one per lane
C + 10 + n          41 + n     S5: accumulator (load at k = 0, add for k = 1 to 17)
C + 28 + 18y        59 + 18y   S6: flag and excess for the 16 columns of each lane
C + 29 + 18y        60 + 18y   S7: column maximum, 16 to 4
C + 30 + 18y        61 + 18y   S8: column maximum, 4 to 1, and the lane's flag count
C + 31 + 18y        62 + 18y   S9: partition ``res_`` register (lane maximum and row count)
C + 32 + 18y        63 + 18y   result pipe: pair maximum of u_part0 and u_part2, and of u_part1 and u_part3 (top)
C + 33 + 18y        64 + 18y   row merge over the four partitions
C + 34 + 18y        65 + 18y   frame maximum and count
C + 292             323        last S0 (y = 15, k = 17)
C + 297             328        last accumulation
C + 305             336        record written into the record FIFO
C + 306             337        earliest record transfer on ``trg_*``
C + 289             320        earliest acceptance of the next frame's word 0
==================  =========  ======================================================================

The read address to the accumulator is five cycles (S0 to S5), as before the rebank. The rebank adds no stage: the bank select is formed with the address in S0, travels with the read and drives the bank mux in S3.

Thresholds
~~~~~~~~~~

The background unit handles row ``y`` in the 18 edges ``C + 3 + 18y`` to ``C + 20 + 18y``. Within that window each background macro makes five accesses: it reads the raw half-row, reads the two background words, and writes them back updated. The threshold row ``y`` (16 thresholds of 13 bits) is then broadcast.

=================  ==============  ===============================================
Edge               No stall        Event
=================  ==============  ===============================================
C + 8 + 18y + j    39 + 18y + j    threshold source register of pixel ``j`` (top)
C + 24 + 18y       55 + 18y        threshold strobe and row (top)
C + 25 + 18y       56 + 18y        broadcast pipe register
C + 26 + 18y       57 + 18y        partition ``thr_`` boundary register
C + 27 + 18y       58 + 18y        lanes' threshold register, used by S6 at C + 28 + 18y
=================  ==============  ===============================================

Each pixel's source register loads once a row, from a one-entry register behind the threshold datapath, and none loads on an edge at which the pipes sample the strobe. The last background window ends at ``C + 290``. The raw staging write of the next frame's word 0 is sampled at ``C + 291`` at the earliest, so the two never meet on a macro.

Configuration in use
~~~~~~~~~~~~~~~~~~~~

When word 0 of a frame is accepted at edge ``a`` and a configuration exchange has completed since the previous word 0, the top loads its pending copy from the fetched configuration at ``a + 1`` and writes the rates into the partitions' pending copies over the ``cfg_`` port from ``a + 1`` to ``a + 1 + LANES`` (one register an edge, through the broadcast pipe). The configuration in use changes only at the read start: at ``C + 1`` in the top (gain, offset and alpha) and at ``C + 4`` in the partitions (rates). A frame therefore uses exactly the configuration fetched by the last exchange completed before its word 0, never a mix of two.

Earliest next frame
~~~~~~~~~~~~~~~~~~~

Word 0 of the next frame is accepted at ``C + 289`` at the earliest. Its history write reaches S0 at ``C + 293``, one edge after the last read at S0 (``C + 292``), which may read the slot that the new frame overwrites (age 17). The sustained frame interval is therefore 320 cycles against the 350 of the frame period, and the record is available 337 cycles after word 0 (no stalls), within the bound of 350.

Word 0 is also held back until the record of the frame has a place in the record FIFO. It is accepted only when the number of records in the FIFO plus the number of committed frames whose record has not been written yet is at most one. A record is never dropped.

Slot pointer
~~~~~~~~~~~~

The slot pointer is its own counter modulo 18. It is 0 after the trigger reset and advances at every commit. The frame number (modulo 4096) is a separate counter, so the slot sequence is unbroken where the frame number wraps. Age ``k`` of frame ``t`` is in slot ``(s - k) mod 18``, where ``s`` is the slot of frame ``t``.

Memories
--------

History banks
~~~~~~~~~~~~~

Each partition has a left and a right bank, each holding 18 slots of 16 half-rows at address ``{slot[4:0], row[3:0]}``. The withdrawn 512x64 macro held a bank at addresses 0 to 511. After the rebank each bank is two RM_IHPSG13_1P_256x64_c2_bm_bist macros. Address bit 8 (``slot[4]``) selects the macro: the low macro holds slots 0 to 15, the high macro slots 16 and 17. Both get the low eight address bits and their own enables. A read enables the selected macro of each bank. A write enables one macro.

Raw staging and background
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top has two RM_IHPSG13_1P_64x64_c2_bm_bist macros, one for the left half of every row and one for the right half.

=========  ==============================================================
Address    Content
=========  ==============================================================
0 to 15    raw half-row ``y`` of the frame being received, pixel ``i`` in bits ``8i+7:8i``
16 to 47   background of row ``y`` at ``16 + 2y + j``, pixels ``4j`` to ``4j+3`` of the half, pixel ``4j+i`` in bits ``16i+15:16i``
48 to 63   unused
=========  ==============================================================

Every memory has its ``A_DLY`` pin tied high and its BIST port tied inactive. In test mode (``test_mode`` = 1) every macro is disabled (``A_MEN`` = 0).

Resets
------

Each of the three resets is asserted asynchronously and released through a two-stage synchronizer in its own domain. While a domain is in reset, its ports accept nothing (``pix_ready``, ``trg_valid``, ``ring_out_valid`` and ``pt_out_valid`` are low). ``test_mode`` bypasses the synchronizers, so the reset pins then act directly.

The partitions get a synchronous reset from the top. It is asserted as soon as the top's trigger reset asserts and is released through a register pipe of equal depth to all four partitions, after the top's own release.

==============  ================================  ==========================================================================
Reset           Minimum length                    Effect of this reset alone
==============  ================================  ==========================================================================
``rst_trg_n``   200 ns (28 edges of ``clk_trg``)  drops any partial frame and any record not yet sent, clears the frame number, the slot pointer, the history depth, the background row flags, the framing error count and the record FIFO, and accepts no frame until one configuration exchange has completed
``rst_ring_n``  100 ns (2 edges of ``clk_ring``)  restores every register to its default, so the next exchange fetches the defaults; the pixel stream is never stalled
``rst_ro_n``    20 ns (2 edges of ``clk_ro``)     clears the two pass-through valid bits only
==============  ================================  ==========================================================================

The trigger reset is the longest because the ring domain must see the trigger side's acknowledge fall before the trigger side can answer again (three edges of ``clk_ring`` with synchronization). Each reset's own pipelines and handshake flops are cleared by its asynchronous assertion.

After a reset pin rises, the first two edges of that domain's clock are blind. The port accepts its first transfer at the third edge. ``pix_ready`` stays low at least as long, and until the first configuration exchange has completed: after a trigger reset it rises at the edge at which that first exchange completes. A sender on ``pt_in_*`` or ``ring_in_*``, which have no ready, must wait for the third edge.

Clock crossings
---------------

Only two transfers cross between clocks. Both are four-phase level handshakes with two-stage synchronizers on the request and the acknowledge. The data register is loaded by the answering side when it raises the acknowledge and is held until the next exchange. Only the request and acknowledge flops are reset. Data registers and every copy taken across have no reset.

Configuration exchange
~~~~~~~~~~~~~~~~~~~~~~

The trigger side requests and the ring side answers.

1. The trigger side raises its request when it wants a new configuration and it sees the acknowledge low. It wants one after its own reset and at each read start, so there is at most one exchange per frame. The request rises at ``C + 1``, and after a trigger reset at the third ``clk_trg`` edge after ``rst_trg_n`` rises, once the acknowledge is seen low.
2. The ring side, seeing a request and its acknowledge low, copies the applied register set into the holding register and raises the acknowledge. Out of its own reset, it does both at the third ``clk_ring`` edge after the request rises.
3. The trigger side, seeing the acknowledge while requesting, copies the holding register into its fetched copy, marks it new and drops the request. It does so at the third ``clk_trg`` edge after the acknowledge rises, but not during the rate writes that follow a word 0.
4. The ring side, seeing the request low, drops the acknowledge.

Status exchange
~~~~~~~~~~~~~~~

The ring side requests and the trigger side answers, by the same four phases. The ring side requests again as soon as it sees the acknowledge low, so its status copy is refreshed continuously. The trigger side copies its status into the snapshot register when it raises the acknowledge, and the ring side copies the snapshot into its status copy when it sees the acknowledge.

Behaviour on a reset
~~~~~~~~~~~~~~~~~~~~

After its own reset, a requesting side waits until it sees the other side's acknowledge low before it requests. An answering side treats a request that is high after its own reset as new: it copies its data again and acknowledges. Neither side can then wait for the other forever, in any phase and with the resets in either order or together.

The minimum reset lengths keep the data stable while it is copied. After the answering side is reset, its acknowledge falls at once, and the requesting side sees it fall within three of its own edges. The answering side reloads its data register only after its reset is released and synchronized, which takes longer than that, so the requesting side never copies a register that is changing. A requesting side that is reset never copies at all until it has requested again.

When no exchange has completed by a word 0, the frame runs on the configuration that it already has. Only the first frame after a trigger reset waits for an exchange.

Floorplan and clocking
----------------------

The floorplan and the clock structure are derived from the measured netlists in Moonsnail-TRG integration notes.
