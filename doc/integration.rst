Moonsnail-TRG integration notes
===============================

The block is handed over as two levels. ``track_partition`` is hardened once and placed four times in the top, ``moonsnail_trg``, which also holds the top's own logic, the two background memories and the pass-through stages. This document derives the floorplan, the power grid and the clocking from the measured netlists, and lists what an integrator receives. Sizes come from the flow's scripts, which compute them from the netlist, so the figures below are those of the run named with them.

Partition floorplan
-------------------

The partition core is sized from its own cell area, not from the memory stack. At the first three-lane placement (run part-place-3) the standard cells with scan flops took 417,267 um2 and the four 256x64 memories 372,722 um2. At the specified starting utilization of 52% that asks for 1,519,000 um2 of core, which at the largest allowed aspect of 1.5:1 gives a core of 1,508.2 x 1,005.5 um on the row and site grid. The aspect is taken at its limit because the memories set the height: four memories of 118.8 um and two channels must fit into it, and a squarer core would only lengthen the lanes' east-west runs.

The memories form a column on the west edge. From north they are the left bank's low macro (R0, pins facing south), a channel, the left bank's high macro (MX, pins facing north), then the right bank's low macro (R0), a channel and its high macro (MX). The two macros of a bank face each other across their channel, which holds the bank's four 64-bit read registers (S2) beside the pins that drive them, so only the bank's 64-bit half-row leaves each channel eastwards. The memories block Metal1 to Metal4, and Metal5 runs east-west only, so no signal can cross the middle pair of memories north to south.

The two channels are therefore not equal. The south channel is 100 um, enough for the right bank's read registers, and the north channel takes the rest of the height, 1,005.5 - 4 x 118.8 - 5 - 100 = 425.4 um. This moves the middle pair of memories to the south, so the lanes and the sequencer form one connected region north and east of it, and only the right bank's read path lies south of it. Its row register, bank mux and write registers are placed just east of the south channel's mouth. With equal channels of 245 um the placer filled both with lane logic and the first global route overflowed by 60,842 (run record "Partition congestion at global route").

The three lanes fill the 720 um east of the memories. All partition pins are on the east edge, on Metal3 and Metal5, where the lanes and the sequencer sit, and face a band of the top.

Top floorplan
-------------

The top is built around the four partitions in a 2 x 2 block. ``u_part0`` (north-west) is mirrored about the y axis (MY) and ``u_part2`` (south-west) rotated by 180 degrees (R180), so both have their pins on the west side, facing the west band. ``u_part1`` (north-east, R0) and ``u_part3`` (south-east, MX) have their pins on the east side, facing the east band. The west band is 900 um wide and holds the top logic, the two 64x64 background memories (at its south end, pins facing each other) and the first pass-through stage. A 150 um margin along the north edge carries the frame, read-start, threshold, rate and result buses to the east band, 400 um wide, which feeds ``u_part1`` and ``u_part3`` and holds the second pass-through stage.

=========================  =======================================================
Dimension                  Derivation
=========================  =======================================================
core width                 1,000 (west band) + 2 x 1,528.3 (partitions) + 80 (channel) + 400 (east band) = 4,536.6 um, 4,537.0 um on the site grid
core height                2 x 1,028.2 (partitions) + 80 (channel) + 200 (north margin) + 20 (south margin) = 2,356.4 um, 2,358.7 um on the row grid
die                        4,557.1 x 2,381.4 um, 1.91:1, long side east-west
channels                   80 um between the partitions, carrying only the pass-through bus and the ``clk_ro`` trunk
=========================  =======================================================

The partition came out 73 um wider and 58 um taller than the plan's estimate, and global routing needed a west band of 1,000 um and a north margin of 200 um (run record "Top floorplan for global routing, and the first routed top"), so the top is 4.56 x 2.38 mm against the plan's 4.33 x 2.21 mm, still within the 1.8 to 2.2 aspect.

Some registers are placed by the floorplan script and held through global placement: both pass-through stages on the line of the horizontal channel, beside each pair of partitions the registers that take its results and those of the pipe that feeds it, the broadcast sources halfway up the west band, and the threshold unit's product registers about 50 um over the east end of the upper background memory. The product logic takes its operands from the read registers of both memories, and the lower memory's reach it only round that end, because the memories block Metal1 to Metal4.

Pins
----

========  =============================================================================
Edge      Pins
========  =============================================================================
west      ``pix_*``, ``pt_in_*``, ``clk_trg``, ``clk_ro``, ``rst_trg_n``, ``rst_ro_n``
east      ``pt_out_*``
north     ``trg_*``, ``ring_*``, ``clk_ring``, ``rst_ring_n``, within the west band
south     ``scan_en``, ``test_mode``, ``scan_in[19:0]``, ``scan_out[19:0]``
========  =============================================================================

Signals use Metal1 to Metal5 at both levels, and pins are on Metal3 and Metal5 (Metal2 and Metal4 on the north and south edges).

Power grid
----------

The partition's grid uses Metal5 and TopMetal1, and its supply pins are the TopMetal1 straps (2.2 um wide, 75.6 um pitch). Metal5 stripes 2.0 um wide at a 20 um pitch cross the memories' Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``). The top's grid uses TopMetal1 and TopMetal2, joins the partitions' TopMetal1 pins from TopMetal2, and puts the same Metal5 stripes over the background memories. No TopMetal2 line is wider than 5 um, so the TopMetal2 side-by-side spacing rule has no pair to judge.

The static IR-drop limit of 3% per rail is shared out as 2.0% inside the partition and 1.0% in the top, since the drops add.

Clocks and resets
-----------------

``clk_trg`` reaches the top logic and all four partitions. The partition's tree is built inside the partition and its latency is part of the partition's timing views, so the top's tree balances the top's own registers against the partitions' clock pins with that latency allowed for. The top's tree is built by script: the pin feeds one run to each partition and SRAM and one buffer for the top's own registers, and the wait for the partitions' latency goes in as delay cells ahead of that buffer, where every path between two of the top's registers shares them. The two background SRAMs are given the partitions' latency too, so they are clocked about 2.7 ns ahead of the registers, which leaves their reads more of the cycle. ``clk_ring`` reaches only the ring node, the registers and the ring side of both handshakes in the west band. ``clk_ro`` reaches only the two pass-through stages and is built by hand as one trunk along the horizontal channel between the partitions, balanced so both stages see the same insertion delay, at most 2.7 ns. The trunk is balanced on placement parasitics, and the ECO evens the two stages again on the extracted layout, with one buffer ahead of the earlier stage's tap when their mean arrivals differ by more than 0.1 ns.

Each reset is synchronized in its own domain. The partitions' synchronous reset is asserted with the top's trigger reset and released through the same register depth to all four.

Scan
----

Scan is full, with each chain in one clock domain, so no lockup latches are needed. Chains are stitched by location after global placement.

=========  ===============  =================================
Chains     Clock            Flops (run part-place-3 and top-place-1)
=========  ===============  =================================
0 to 15    ``clk_trg``      four per partition, 816 to 819 each
16, 17     ``clk_trg``      top, about 1,090 each
18         ``clk_ring``     ring node and registers, 411
19         ``clk_ro``       pass-through stages, 260
=========  ===============  =================================

Partition boundary budgets
--------------------------

Every partition port is registered at the partition boundary. The partition is timed with 2.5 ns of input and output delay on every port, driven by ``sg13g2_buf_4`` and loaded with 15 fF, which leaves the top about 2.5 ns for the wire from its pipe register to the partition pin. ``scan_en`` is the exception: it fans out to every scan flop, so the partition takes 4.0 ns of input delay for it and keeps 2.9 ns for its own tree. At the top, ``scan_en`` reaches the registers of all three clocks and is static in the functional mode, so it is bounded like the resets: every path from the pin, into the partitions too, must arrive within 7.0 ns, clock latency left out, and it has no budget on a clock edge. A budget on ``clk_trg`` would count that clock's latency at the top's registers (about 5.4 ns, since they wait for the partitions' trees) as part of the delay into the ``clk_ro`` and ``clk_ring`` registers. ``test_mode`` is static and held low in the functional mode.

Hand-off
--------

``make`` builds, for both levels, the routed database, GDS, LEF, Liberty (slow, typical and fast, each written in a session with that corner alone), the final netlist, SPEF per corner and the SDC of each mode. The register map is in Moonsnail-TRG interface, section Register map.
