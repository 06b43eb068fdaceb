Moonsnail-TRG integration notes
===============================

The block is handed over as two levels. ``track_partition`` is hardened once and placed four times in the top, ``moonsnail_trg``, which also holds the top's own logic, the two background memories and the pass-through stages. This document derives the floorplan, the power grid and the clocking from the measured netlists, and lists what an integrator receives and what the block expects at its pins. Sizes come from the flow's scripts, which compute them from the netlist, so the figures below are those of the run named with them.

Partition floorplan
-------------------

The partition core is sized from its own cell area, not from the memory stack. With the RTL of release 1.1 the synthesized standard cells with scan flops take 412,558 um2 and the four 256x64 memories 372,722 um2 (run make-clean-9). At the specified starting utilization of 52% that asks for about 1,510,000 um2 of core, which at the largest allowed aspect of 1.5:1 gives a core of 1,502.4 x 1,001.7 um on the row and site grid (52.18%) and a die of 1,522.6 x 1,024.4 um. Release 1.0's cells took 1,508.2 x 1,005.5 um of core. The aspect is taken at its limit because the memories set the height: four memories of 118.8 um and two channels must fit into it, and a squarer core would only lengthen the lanes' east-west runs.

The memories form a column on the west edge. From north they are the left bank's low macro (R0, pins facing south), a channel, the left bank's high macro (MX, pins facing north), then the right bank's low macro (R0), a channel and its high macro (MX). The two macros of a bank face each other across their channel, which holds the bank's four 64-bit read registers (S2) beside the pins that drive them, so only the bank's 64-bit half-row leaves each channel eastwards. The memories block Metal1 to Metal4, and Metal5 runs east-west only, so no signal can cross the middle pair of memories north to south.

The two channels are therefore not equal. The south channel is 100 um, enough for the right bank's read registers, and the north channel takes the rest of the height, 1,001.7 - 4 x 118.8 - 5 - 100 = 421.5 um. This moves the middle pair of memories to the south, so the lanes and the sequencer form one connected region north and east of it, and only the right bank's read path lies south of it. Its row register, bank mux and write registers are placed just east of the south channel's mouth. With equal channels of 245 um the placer filled both with lane logic and the first global route overflowed by 60,842 (run record "Partition congestion at global route").

The three lanes fill the 720 um east of the memories. All partition pins are on the east edge, where the lanes and the sequencer sit, and face a band of the top.

Top floorplan
-------------

The top is built around the four partitions in a 2 x 2 block. ``u_part0`` (north-west) is mirrored about the y axis (MY) and ``u_part2`` (south-west) rotated by 180 degrees (R180), so both have their pins on the west side, facing the west band. ``u_part1`` (north-east, R0) and ``u_part3`` (south-east, MX) have their pins on the east side, facing the east band. The west band is 1,000 um wide and holds the top logic, the two 64x64 background memories (at its south end, the lower one at MX and the upper one at R0, pins facing each other across a 250 um channel) and the first pass-through stage. A 200 um margin along the north edge carries the frame, read-start, threshold, rate and result buses to the east band, 400 um wide, which feeds ``u_part1`` and ``u_part3`` and holds the second pass-through stage.

=========================  =======================================================
Dimension                  Derivation
=========================  =======================================================
core width                 1,000 (west band) + 2 x 1,528.3 (partitions) + 80 (channel) + 400 (east band) = 4,536.6 um, 4,537.0 um on the site grid
core height                2 x 1,028.2 (partitions) + 80 (channel) + 200 (north margin) + 20 (south margin) = 2,356.4 um, 2,358.7 um on the row grid
die                        4,557.1 x 2,381.4 um, 1.91:1, long side east-west
channels                   80 um between the partitions, carrying only the pass-through bus and the ``clk_ro`` trunk
=========================  =======================================================

The partition came out 73 um wider and 58 um taller than the plan's estimate, and global routing needed a west band of 1,000 um and a north margin of 200 um (run record "Top floorplan for global routing, and the first routed top"), so the top is 4.56 x 2.38 mm against the plan's 4.33 x 2.21 mm, still within the 1.8 to 2.2 aspect.

Some registers are placed by the floorplan script and held through global placement: both pass-through stages on the line of the horizontal channel, beside each pair of partitions the registers that take its results and those of the pipe that feeds it, the broadcast sources halfway up the west band, and the threshold unit's product registers in the middle of the channel between the background memories, at its east end. The memories face each other across that channel, so the read registers of both, the threshold select and the product logic all lie in it, and only the 13-bit threshold leaves it through the corridor east of the memories. The memories block Metal1 to Metal4, and with the upper memory's pins turned north the select and the selected pixel had to pass round its east end (run record "Threshold path, flat timing, views and hand-off constraints").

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

The west pins lie between 1,011.8 and 2,299.5 um from the south edge, north of the background memories, and the east pins between 1,044.5 and 1,152.1 um, on the line of the horizontal channel. The north pins lie between 184.8 and 1,001.8 um from the west edge, over the west band. ``scan_en`` and ``test_mode`` are placed by script on the south edge at the centre line of the vertical channel, where their trees divide between the west and east halves. The scan chain pins spread along the south edge. Figures are those of run make-clean-1.

The pin placer may use Metal3 and Metal5 for pins on the west and east edges at both levels, and Metal2 and Metal4 on the top's north and south edges. It used only the lower layer: every partition pin is on Metal3, and the top's pins are on Metal3 on the west and east edges and on Metal2 on the north and south edges. The partition's 365 pins all lie on its east edge, between 2.1 and 954.7 um from its south edge (run make-clean-9). The position and layer of every pin at both levels are given in section Pin tables.

Routing layers
--------------

Signals are routed on Metal2 to Metal5 at both levels, and Metal1 carries only the cells' pins and supply rails, which keeps the specification's limit of Metal1 to Metal5 for signals.

=============  ======================================  ======================================================
Layer          ``track_partition``                     ``moonsnail_trg``
=============  ======================================  ======================================================
Metal1         cell pins, supply rails                 cell pins, supply rails
Metal2         signals                                 signals, pins on the north and south edges
Metal3         signals, every pin                      signals, pins on the west and east edges
Metal4         signals, SRAM supply pins               signals, SRAM supply pins
Metal5         signals, grid over the SRAMs            signals, grid over the background SRAMs
TopMetal1      grid, supply pins                       grid
TopMetal2      unused                                  grid, supply pins
=============  ======================================  ======================================================

The SRAMs block Metal1 to Metal4 over their area. The partition's abstract obstructs Metal1 to TopMetal1 over the whole block, so nothing of the top crosses a partition but its grid on TopMetal2. Over the top, every layer from Metal1 to TopMetal2 is in use, TopMetal2 by the grid alone.

Power grid
----------

The partition's grid uses Metal5 and TopMetal1, and its supply pins are the TopMetal1 straps (2.2 um wide, 75.6 um pitch). Metal5 stripes 2.0 um wide at a 20 um pitch cross the memories' Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``). The top's grid uses TopMetal1 and TopMetal2, joins the partitions' TopMetal1 pins from TopMetal2, and puts the same Metal5 stripes over the background memories. The top's TopMetal2 straps run east-west, 4.8 um wide at a 75.6 um pitch for each rail, and are its supply pins. They are wider than the TopMetal1 straps because they carry the partitions' current from the die's edges (below). No TopMetal2 line is wider than 5 um, so the TopMetal2 side-by-side spacing rule has no pair to judge.

The static IR-drop limit of 3% per rail is shared out as 2.0% inside the partition and 1.0% in the top, since the drops add. Each level is signed off with its supplies where it is really fed, not over the whole length of its pins.

A partition draws its current only where a TopMetal2 strap of the top crosses one of its TopMetal1 pins, through the TopVia2 that the top's grid places there. Each of the 20 pins of a rail is crossed by 13 or 14 straps of that rail, which gives 260 or 280 feed points. The two rows of partitions lie at different heights under the top's straps, so the north pair (``u_part0``, ``u_part1``) and the south pair (``u_part2``, ``u_part3``) are fed at different points of the partition's own frame and share none. Each rail is signed off with the points of the pair on which its drop was higher, which is the pair with 13 straps of that rail: VDD as joined in ``u_part0`` and VSS as joined in ``u_part2``. The two pairs differ by less than 0.003% of the supply.

The top expects its supply at both ends of every TopMetal2 strap that spans its core, on the west and east edges. TopMetal2 is the kit's top layer, so the chip's grid cannot cross the straps and must join each of them at both ends. Sign-off without sources feeds the top over the whole length of these pins, and that model leaves the partitions out: their pins lie directly under the top's straps, so the 155 mW that the four partitions draw comes from an ideal supply and never loads the top's grid. With the partitions' power set to 0.001 mW the top read the same 4.69 mV (run top-ir-2). The top's sign-off is therefore fed at the strap ends.

``scripts/supply_sources.tcl`` reads the routed top and writes both lists of feed points, which the two sign-off configurations include. It must be run again whenever either grid, the partition's outline or its placement in the top changes.

====================  =====  =================  =====================  ======================
Rail                  Share  Fed over its pins  Fed where joined       Runs
====================  =====  =================  =====================  ======================
partition VDD         2.0%   0.120% (1.44 mV)   0.129% (1.55 mV)       part-ir-1, make-clean-2
partition VSS         2.0%   0.145% (1.74 mV)   0.139% (1.66 mV)       part-ir-1, make-clean-2
top VDD, 2.2 um       1.0%   0.285% (3.42 mV)   1.325% (15.9 mV)       top-ir-1, top-ir-3
top VSS, 2.2 um       1.0%   0.391% (4.69 mV)   1.324% (15.9 mV)       top-ir-1, top-ir-3
top VDD, 4.8 um       1.0%   --                 0.70% (8.35 mV)        make-clean-2
top VSS, 4.8 um       1.0%   --                 0.81% (9.75 mV)        make-clean-2
====================  =====  =================  =====================  ======================

Fed at its strap ends with 2.2 um TopMetal2 straps, the top missed its share. The worst point was the middle of ``u_part0``, and most of its 15.9 mV lay along the straps between the core's edges and the partitions (run record "Static IR drop on the real feed"). The straps are now 4.8 um wide, still below the width at which the spacing rule applies, and the top reads 0.81% on the real feed, so the two levels' worst drops add up to 0.95% of the 3% per rail. The remaining 2.05% is left for the chip's grid up to the strap ends.

Power
-----

Sign-off reads each level's power at the typical corner with the bench's workload activity, and counts each partition at the top with its own run's power. Release 1.1 draws 30.39 mW in a partition and 23.13 mW in the top's own cells, 144.70 mW with its four partitions (run make-clean-9), against 36.68, 29.35 and 176.05 mW in release 1.0. About a third of a partition's power is the history SRAMs' reads, which follow the frame schedule, and a third the lanes' registers and their clock trees, which run on the 288 read cycles of a frame. The partition's workload activity is ``u_part0``'s, whose vertical rate of 0 masks no row once the history is full, so the three other partitions draw somewhat less than the figure.

The partition samples the address and data bits of its ``fw_``, ``rd_``, ``thr_`` and ``cfg_`` inputs only on an edge where the group's strobe is high, and the top's pipes change them only then, so the buses between the levels toggle only when they carry a transfer.

Clocks and resets
-----------------

``clk_trg`` reaches the top logic and all four partitions. The partition's tree is built inside the partition by the tree builder, with its clock gates grouped within 200 um, and its latency is part of the partition's timing views. The top's tree is built by script and balances the top's own registers against the partitions' clock pins with that latency allowed for. The pin feeds one run to each partition and SRAM and one buffer for the top's own registers, and the wait for the partitions' latency goes in as one chain of delay cells ahead of that buffer, shared by every path between two of the top's registers. Below each tap every register sits two buffer levels under a clock gate or a stand-in buffer, so gated and ungated registers are clocked alike, except under gates whose enable comes from an input pin. The tree is balanced on placement parasitics, which read the long runs on the upper layers as slower and the detours round the background SRAMs as faster than they are, so the ECO balances it again on the extracted layout: in its first round it takes delay cells out of late branches and puts delay gates ahead of early ones, and in the next three it measures those trims and swaps a trim in place for a longer or shorter cell, or takes it out, wherever a branch is still more than 0.05 ns off the median (run record "Top clock balance and partition latency"). The two background SRAMs are given the partitions' latency, so they are clocked about that much ahead of the registers, which leaves their reads more of the cycle.

``clk_ring`` reaches only the ring node, the registers and the ring side of both handshakes in the west band, and its tree is built by the tree builder. ``clk_ro`` reaches only the two pass-through stages and is built by hand as one trunk along the horizontal channel between the partitions, balanced so both stages see the same insertion delay, at most 2.7 ns. The ECO evens the two stages again on the extracted layout in each of its first four rounds: where their mean arrivals differ by more than 0.05 ns, it puts a buffer ahead of the earlier stage's tap, or swaps or takes out such a buffer, whichever leaves them nearest.

The chip's tree sees each clock pin as one sink. The table gives the insertion delay from the pin to the level's own registers, as the mean with the earliest and latest register, measured on the final layout of run make-clean-10 (``make check-clock-spread``). The port budgets of section Port budgets count from that mean, so the chip's tree must balance each pin against its other sinks with the mean allowed for, that is, bring the clock to the pin earlier by that much.

==========================================  =======================  =======================  =======================
Clock and sinks                             Slow (1.08 V, 125 C)     Typical (1.20 V, 25 C)   Fast (1.32 V, -40 C)
==========================================  =======================  =======================  =======================
``clk_trg``, the top's registers            5.32 (5.18 to 5.43)      3.37 (3.26 to 3.44)      2.30 (2.22 to 2.39)
``clk_trg``, inside the partition (view)    2.81                     1.79                     1.20
``clk_ro``, pass-through stages             2.52 (2.42 to 2.55)      1.66 (1.61 to 1.68)      1.16 (1.14 to 1.18)
``clk_ring``, ring node and registers       1.50 (1.42 to 1.53)      0.93 (0.88 to 0.95)      0.61 (0.57 to 0.63)
==========================================  =======================  =======================  =======================

Insertion delays in ns. The partition's figure is the latest register's arrival on the clock's rising edge in its timing view (``max_clock_tree_path``), counted from its ``clk_trg`` pin. The top's own ``clk_trg`` registers wait for it behind the common chain of delay cells.

Each reset is synchronized in its own domain. The partitions' synchronous reset is asserted with the top's trigger reset and released through the same register depth to all four.

Reset lengths and blind windows
-------------------------------

Each reset pin is asserted asynchronously and released through two synchronizer stages on its own clock, so the release needs no timing against that clock. The block expects the following at its reset pins, as given in Moonsnail-TRG specification, section Resets.

================  ================================  ===============================================================================
Pin               Minimum low time                  After the pin rises
================  ================================  ===============================================================================
``rst_trg_n``     200 ns (28 edges of ``clk_trg``)  ``pix_ready`` and ``trg_valid`` are low at the first two ``clk_trg`` edges, and ``pix_ready`` stays low until the first configuration exchange has completed
``rst_ring_n``    100 ns (2 edges of ``clk_ring``)  ``ring_in_*`` is ignored at the first two ``clk_ring`` edges and accepted from the third
``rst_ro_n``      20 ns (2 edges of ``clk_ro``)     ``pt_in_*`` is ignored at the first two ``clk_ro`` edges and accepted from the third
================  ================================  ===============================================================================

``ring_in_*`` and ``pt_in_*`` have no ready, so the sender must wait for the third edge itself. A byte or word sent earlier is lost without notice. ``clk_trg`` and ``clk_ring`` must both run while either of their resets is low, because each minimum length lets the other domain see the handshake's acknowledge fall. At other times any clock may stop, and ``clk_ro`` need not run at all while ``rst_ro_n`` is low. The transfers of a stopped clock's domain wait until it runs again, and while ``clk_ring`` stands, frames keep the configuration they have. The resets may be asserted and released in any order. In test mode the synchronizers are bypassed and the pins act directly on the registers.

Timing constraints
------------------

=============================================  ==========  ===================================================
File                                           Mode        Used for
=============================================  ==========  ===================================================
``constraints/track_partition_func.sdc``       functional  the partition alone, and its timing views
``constraints/track_partition_shift.sdc``      scan shift  the partition alone
``constraints/moonsnail_trg_func.sdc``         functional  the top, with the partition's views or netlist
``constraints/moonsnail_trg_shift.sdc``        scan shift  the top, with the partition's views or netlist
=============================================  ==========  ===================================================

The functional mode holds ``test_mode`` at 0, and the scan shift mode holds ``test_mode`` at 1 with every clock at 40 ns (25 MHz). In the shift mode ``scan_en`` is not held, so it is timed to every scan enable pin, and the capture paths are timed at the shift rate. Both modes take 5% on-chip variation on cell and net delays and a hold uncertainty of 50 ps. The setup uncertainty is 3% of the period in the functional mode (0.215 ns on ``clk_trg``, 0.30 ns on ``clk_ro``, 1.5 ns on ``clk_ring``) and 1.2 ns in the shift mode. Every input is driven by ``sg13g2_buf_4`` and every output is loaded with 15 fF.

Port budgets count from the mean arrival of the port's clock at the level's own registers once the clock tree is built, and from the ideal clock before. The source SDCs take that reference from ``at_mean_arrival``, which the installed sign-off command provides in ``/opt/signoff/sdc.tcl``. The hand-off SDCs have it resolved into a plain ``-clock`` and ``-reference_pin`` on the routed level, one file for each mode and corner, because the register nearest the mean arrival differs between corners. Each holds only with that corner's Liberty and SPEF of the same layout. The partition's SDCs leave out the driving cells when ``timing_view`` is set, because the view writer would fold the clock driver into every arc.

The top's timing exceptions are 7.0 ns bounds with the hold check removed, each with its reason in the SDC. They apply from the three reset pins, from ``scan_en`` in the functional mode, and on the request, acknowledge and holding registers of the two clock-crossing handshakes in both modes.

Port budgets
------------

Each budget below is the maximum input or output delay outside the top, against the port's own clock. The minimum delay is 0 on every budgeted port.

================================================  ============  ============  ============
Ports                                             Clock         Functional    Scan shift
================================================  ============  ============  ============
``pix_data``, ``pix_first``, ``pix_valid``        ``clk_trg``   3.2 ns in     10.0 ns in
``pix_ready``                                     ``clk_trg``   3.2 ns out    10.0 ns out
``trg_ready``                                     ``clk_trg``   2.9 ns in     10.0 ns in
``trg_data``, ``trg_valid``                       ``clk_trg``   2.9 ns out    10.0 ns out
``pt_in_data``, ``pt_in_valid``                   ``clk_ro``    5.0 ns in     10.0 ns in
``pt_out_data``, ``pt_out_valid``                 ``clk_ro``    5.0 ns out    10.0 ns out
``ring_in_data``, ``ring_in_valid``               ``clk_ring``  20.0 ns in    10.0 ns in
``ring_out_data``, ``ring_out_valid``             ``clk_ring``  20.0 ns out   10.0 ns out
``scan_in[17:0]``, ``scan_out[17:0]``             ``clk_trg``   1.786 ns      10.0 ns
``scan_in[18]``, ``scan_out[18]``                 ``clk_ring``  12.5 ns       10.0 ns
``scan_in[19]``, ``scan_out[19]``                 ``clk_ro``    2.5 ns        10.0 ns
``rst_trg_n``, ``rst_ro_n``, ``rst_ring_n``       none          7.0 ns bound  7.0 ns bound
``scan_en``                                       ``clk_trg``   7.0 ns bound  10.0 ns in
``test_mode``                                     none          held at 0     held at 1
================================================  ============  ============  ============

The scan ports take a quarter of their clock's period in the functional mode, and every port takes a quarter of the 40 ns period in the shift mode. A 7.0 ns bound limits every path from the pin to a register to 7.0 ns, clock latency left out, without a hold check.

Partition boundary budgets
--------------------------

Every partition port is registered at the partition boundary. In the functional mode the partition is timed with 2.5 ns of input and output delay on every port against ``clk_trg``, driven by ``sg13g2_buf_4`` and loaded with 15 fF, which leaves the top about 2.5 ns for the wire from its pipe register to the partition pin. In the scan shift mode every port has 10.0 ns against ``clk_trg`` at 40 ns.

``scan_en`` is the exception. It switches between shift and capture at the shift rate and fans out to every scan flop and clock gate. The functional SDC holds it at 0. The shift SDC gives it 14.0 ns of input delay, 4.0 ns more than the top's budget at its own pin, which leaves the top 4.0 ns from its pin to the partition's and the partition about 24 ns for its own tree. The partition's tree is built by the flow's electrical repair, with the pin released from case analysis in every stage that repairs. In make-clean-4 it had 474 buffers in seven levels and a worst slew of 1.11 ns at the slow corner, under the kit's 2.51 ns. The timing views model the functional mode and have no arc for the pin.

At the top, ``scan_en`` reaches the registers of all three clocks and is static in the functional mode, so it is bounded like the resets there: every path from the pin must arrive within 7.0 ns, clock latency left out, and it has no budget on a clock edge. A budget on ``clk_trg`` would count that clock's latency at the top's registers (about 5.4 ns, since they wait for the partitions' trees) as part of the delay into the ``clk_ro`` and ``clk_ring`` registers. In the shift mode the three clocks come from one tester source, and ``scan_en`` is budgeted on ``clk_trg`` with 10.0 ns. Sign-off times the top's part of it up to the partitions' pins, and the flat timing check (``make check-flat-timing``) times it from the top's pin through both levels to all 16,161 scan enable pins at the slow and fast corners. ``test_mode`` is static and held low in the functional mode.

Scan
----

Scan is full, with each chain in one clock domain, so no lockup latches are needed. Chains are stitched by location after global placement, and chain ``c`` runs from ``scan_in[c]`` to ``scan_out[c]``. Chain ``c`` of ``u_part<p>`` is chain ``4p + c`` of the top.

=========  ===============  =========================================
Chains     Clock            Flops per chain (run make-clean-1)
=========  ===============  =========================================
0 to 15    ``clk_trg``      four per partition, 819, 819, 819 and 816
16, 17     ``clk_trg``      top, 1,054 each
18         ``clk_ring``     ring node and registers, 411
19         ``clk_ro``       pass-through stages, 260
=========  ===============  =========================================

The chains are shifted with ``scan_en`` and ``test_mode`` at 1 and every clock at 25 MHz, and capture takes one edge with ``scan_en`` at 0. ``test_mode`` at 1 bypasses the three reset synchronizers, so the reset pins act directly on the registers and must stay high while the chains shift. It also disables every SRAM (``A_MEN`` at 0). In the functional mode ``test_mode`` must be tied low. A shift through every chain of both levels' final netlists was simulated with ``make check-scan-shift`` on run make-clean-4 and passed. Capture has not been simulated and no test pattern generation has been run (section Known weaknesses).

Hand-off
--------

``make views`` writes each level's hand-off into ``build/<level>/handoff/``: the routed database, DEF, GDS and netlist, the LEF, the Liberty views and SPEF files at the slow, typical and fast corners, and the SDC of the functional and shift modes at each corner (``<level>_<mode>_<corner>.sdc``), written by ``scripts/handoff_sdc.tcl``. The file ``manifest.txt`` gives each file's SHA-256 checksum, size and source, and the commit and build that made it. ``make signoff`` builds the views too.

Each Liberty view is written in a session with its own corner alone, since with several corners loaded the fast view took the slow corner's clock-to-output. The views model the functional mode, without on-chip variation or clock uncertainty, which the integrator applies. The top's view is written in OpenSTA from the flat design, both levels' routed netlists with the top's SPEF joined to the partition's side of every net that crosses a partition pin, so that its clock insertion includes the partitions' own trees. ``make check-views`` reads every view back against its routed layout at the same corner (setup and hold per input, clock-to-output, clock insertion and every port capacitance), the top's flat, and fails past 5 ps or 2% of a capacitance. ``make check-handoff-sdc`` reads each hand-off SDC in a fresh OpenSTA session with only the hand-off netlist, Liberty and SPEF and compares its worst setup and hold with sign-off's to 1 ps. A fast view written with the slow corner also loaded, a typical view given as the fast one, and a top view written without the partitions' trees all fail it, and a hand-off SDC with another reference register fails its check (``make check-bad``).

The register map is in Moonsnail-TRG interface, section Register map.

Known weaknesses
----------------

* The source SDCs need the sign-off command's helper file for their port budgets. The hand-off SDCs do not (section Timing constraints).
* The top's flow reads placement parasitics that miss the detours round the background SRAMs and read the long clock runs on the upper layers as slower than they are. The top's clock tree is therefore balanced again by the ECO on the extracted layout, whose delay cells land where the legalizer finds room.
* Two control mutants survive in the top's sample and were argued, not proved, to change no output of the top (run record "Mutant survivors"). The partition's survivors are caught by the partition's own port bench, which counts for coverage and mutants but not at a release.
* OpenSTA counts antenna diodes as loads, so the flow's own reports show fanout misses in the partition that sign-off does not count.
* Sign-off's antenna check does not see nets across a hardened block's edge, so ``make check-antenna-strict`` runs the kit's deck in its stricter form on the top's GDS (limit 200, up to 220 allowed to stand). Release 1.0's layout had no net at 200 or more (run antenna-strict-2, run record "Antennas at the partition edge").

The following was not checked:

* scan capture and test coverage, since only the shift through every chain is simulated and the functional bench does not exercise scan or test mode
* the chip's grid and clocks, that is the drop of the chip's grid up to the top's strap ends and the arrival of the chip's clocks against the block's own mean arrival, from which the port budgets count
* the frame-number wrap (over 4,096 frames) in the twelve bench runs of sign-off, which a separate bench run of about 60 s and an assertion on the slot sequence cover instead
* the design's assertions before the first reset, which the bench holds off because sign-off's netlist runs start from random states
* a shift-mode timing model, since the Liberty views model the functional mode, which holds ``scan_en`` and ``test_mode`` at 0

Pin tables
----------

Both tables are generated by ``scripts/pin_table.py``, which reads a LEF or the pins of a DEF. Positions are pin centres from the lower left corner of the die, in um, with each pin's edge and layer, first for every bus and then for every pin.

Partition pins
~~~~~~~~~~~~~~

The partition's table is generated from its abstract of run make-clean-9 (``build/track_partition/views/track_partition.lef``). The orientations of the four instances are given in section Top floorplan. In ``u_part2`` (R180) and ``u_part3`` (MX) a pin at ``y`` lies at 1,024.380 - ``y`` um from the partition's south edge.

.. include:: pins_track_partition.rst

Top pins
~~~~~~~~

The top's table is generated from its abstract of run make-clean-4 (``build/moonsnail_trg/views/moonsnail_trg.lef``), and agrees with the pins of its final DEF.

.. include:: pins_moonsnail_trg.rst
