Clean builds of the closure
===========================

Each run below is ``make signoff`` on a fresh clone of the named commit, with an empty build folder, 14 threads for the flow and the top's sign-off (12 in make-clean-5), and 6 for the partition's sign-off beside the top's flow.

make-clean-2
------------

Commit 1333937 carried the rebuilt clock trees of both levels, the ECO that reads parasitics ahead of the constraints and balances the top's tree on the extracted layout, the corner parasitics as sign-off scales them, the top's 4.8 um TopMetal2 straps and the feed points of both levels. The partition passed sign-off (29 checks):

::

    figures: ... power_mw=36.676 period_ns=7.142 setup_slack_ns=0.38581 hold_slack_ns=0.063815 timed_endpoints=13562 ...
    SIGNOFF PASS track_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top failed two checks:

::

    fail setup/func/slow_1p08V_125C: -0.047268 ns (at least 0), u_background.threshold_index[1]_reg/Q to u_background.u_threshold.sum_q[10]_reg/D; 1 of 10041 endpoints miss
    fail slew/func/typ_1p20V_25C: 156.34 ps (at most 150), u_background.u_left.ram_address[5]_reg/CLK; 2 of 2779 pins over

The ECO's log shows where the setup went. Its first round found the branches between 4.057 and 5.110 ns and delayed 140 of them. Trims in the third and fourth rounds left hold misses after routing (-0.158 ns, then -0.437 ns at the slow corner, since the repair in the same round saw the new clock nets without wires), and the fifth round repaired them at a cost of 0.05 ns of setup on the threshold unit's product path:

::

    round 4 slow  setup wns   0.080   hold wns  -0.158   extracted
    round 5 slow  setup wns  -0.038   hold wns  -0.437   extracted, 23 misses
    round 5 slow  setup wns  -0.047   hold wns   0.049   rerouted 136 nets, 0 router violations

The clock slew miss is a leaf buffer, already ``sg13g2_buf_16``, at (377, 302) um, whose three registers lie 111 um north on the other side of the upper background SRAM. Its wire detours round the SRAM and reads 198 ps at the slow corner, where the ECO sizes leaf buffers from 180 ps.

Fixes: clock trims in the first two of the five ECO rounds only (commit 19ff4e9), and a copy of a leaf buffer at its largest size beside its far sinks, fed from its own input (commit 21950d4; 28 ps on that register in a trial on the layout of make-clean-2). A clean build of 19ff4e9 (make-clean-3) was stopped at the partition's global route once the slew miss was understood, since its top would have had the same leaf buffer.

The rest of the top's sign-off on make-clean-2 passed (28 checks), among them DRC and LVS with the 4.8 um straps, static IR drop at 0.70% (VDD) and 0.81% (VSS) on the strap-end feed, power, antenna, electrical, coverage and mutants.

make-clean-4
------------

A fresh clone of commit 21950d4 rebuilt the partition to its sign-off, equal to make-clean-2 at every ECO round (+0.386 ns of setup and +0.064 ns of fast-corner hold after five rounds). While the top was at global placement, make-clean-2's own checks showed that the trims of the ECO's second round had overshot: the branches lay between 4.888 and 5.210 ns after the first round and between 5.023 and 5.751 ns after the second, and the final layout spread 1.19 ns at the slow corner. Trims of ``sg13g2_dlygate4sd3_1`` and ``sg13g2_buf_2`` that the legalizer had moved up to 83 um from their gates delayed 1.18 and 0.42 ns instead of 0.62 and 0.12 ns. The run was stopped, the clone was moved to commit 02c8eb5, which trims in the first round only, and ``make signoff`` was started again in it. Only the top's file of settings had changed, so every partition stage was found up to date by its input hashes and only the partition's sign-off ran again.

In the resumed run the ECO's first round found the top's branches between 4.057 and 5.110 ns, as in make-clean-2, and delayed 140 of them. The four rounds after it only repaired:

::

    round 1 slow  setup wns   0.048   hold wns   0.106   slew 390   extracted, 393 misses
    round 2 slow  setup wns  -0.024   hold wns   0.219   slew 58    extracted, 59 misses
    round 5 slow  setup wns   0.045   hold wns   0.219   slew 44    rerouted 6 nets, 0 router violations

Both levels passed sign-off:

::

    SIGNOFF PASS track_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.044711 hold_slack_ns=0.068973 timed_endpoints=18181 ...
    SIGNOFF PASS moonsnail_trg: 30 passed; not applicable: frozen, rebuilt, faults, record

``signoff run --release`` passed on the partition with its record judged (30 checks). The top's clock arrival spread is 0.308 ns at the slow corner and stands open (signoff/pending).

======================================  ================  ================
Top                                     make-clean-1      make-clean-4
======================================  ================  ================
setup WNS, slow corner (sign-off)       -0.046 ns         +0.045 ns
hold WNS, fast corner (sign-off)        +0.011 ns         +0.069 ns
``clk_trg`` registers, mean (slow)      5.35 ns           5.00 ns
``clk_trg`` registers, spread (slow)    0.795 ns          0.308 ns
farthest port register from the mean    -0.444 ns         -0.109 ns
======================================  ================  ================

The register figures come from ``check-clock-spread`` on each run's final layout. In make-clean-4 sign-off also read 0.29 ns of clock skew, 0.16 ns of port skew, 83 ps of clock-pin slew at the typical corner, 0.80% of static IR drop on the strap-end feed and 177 mW.

make-clean-5
------------

Release 1.0 is commit 857ec9b. It carries the floorplan with the background SRAMs facing one channel, ``scan_en`` timed in the shift mode, the top's views from the flat design, the hand-off SDCs for each mode and corner and the flat check with joined parasitics (run record "Threshold path, flat timing, views and hand-off constraints"). ``make signoff`` ran on a fresh clone of it with an empty build folder from 13:40 to 16:01 UTC without a stop (8,417 s). The partition's layout equals make-clean-4's at every ECO round, since none of its inputs changed, and the top's equals the test build top-channel-1 at 6 threads:

::

    round 5 slow  setup wns   0.112 tns     0.000  hold wns   0.254 tns     0.000  slew 0 cap 0 fanout 13  extracted, 0 misses
    round 5 fast  setup wns   2.346 tns     0.000  hold wns   0.060 tns     0.000  slew 0 cap 0 fanout 13  extracted, 0 misses
    SIGNOFF PASS track_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS moonsnail_trg: 30 passed; not applicable: frozen, rebuilt, faults, record

Every own check passed except ``check-clock-spread``, which is listed in signoff/pending, so the target ended open. ``signoff run --release`` then passed on the partition (30 checks) and on the top (31 checks), with the figures that the run recorded judged against runs/signoff.csv. ``make check-bad`` on the same build passed, with each of its 15 bad cases failing its check, and the whole sequence ended at 16:20 UTC.

Wall-clock time of each stage, from the stage logs that the Makefile writes (``build/<level>/logs/stage_times.txt``, ``build/signoff/stage_times.txt``); the partition's sign-off ran beside the top's flow:

===============================  ====================  ==================
Stage                            ``track_partition``   ``moonsnail_trg``
===============================  ====================  ==================
synthesis                        12 s                  4 s
floorplan and grid               4 s                   5 s
global placement                 118 s                 366 s
detailed placement and repair    33 s                  18 s
clock tree and repair            39 s                  100 s
global route and repair          84 s                  956 s
detailed route                   1,051 s               889 s
finish (fill, extraction, GDS)   18 s                  26 s
ECO, five rounds                 615 s                 878 s
ECO timing reports, six          59 s                  54 s
views and hand-off               37 s                  215 s
sign-off                         1,142 s               1,647 s
own checks (both levels)         --                    1,153 s
pictures                         --                    7 s
===============================  ====================  ==================

The views and hand-off times are the gaps between the last ECO report and the next timed step.

======================================  ================  ================  ================
Top                                     make-clean-1      make-clean-4      make-clean-5
======================================  ================  ================  ================
setup WNS, slow corner (sign-off)       -0.046 ns         +0.045 ns         +0.112 ns
hold WNS, fast corner (sign-off)        +0.011 ns         +0.069 ns         +0.060 ns
``clk_trg`` registers, mean (slow)      5.35 ns           5.00 ns           4.78 ns
``clk_trg`` registers, spread (slow)    0.795 ns          0.308 ns          0.206 ns
farthest port register from the mean    -0.444 ns         -0.109 ns         -0.070 ns
======================================  ================  ================  ================

In make-clean-5 sign-off read 0.20 ns of clock skew, 0.15 ns of port skew, 106 ps of clock-pin slew at the typical corner, 0.79% of static IR drop on the strap-end feed and 176 mW at the top.

Release 1.1 builds
------------------

Three clean builds of the power changes were stopped once a fault showed in their partition, since the flow repeats exactly whatever the thread count: make-clean-6's partition equalled part-power-2 (5 threads) to the picosecond at its first ECO round at 12 threads.

=============  ========  ===============================================================================================
Run            Commit    Outcome
=============  ========  ===============================================================================================
make-clean-6   cb4ec28   stopped at the partition's first ECO round, which equalled part-power-2, whose sign-off failed port skew
make-clean-7   a4ad574   partition through sign-off, which failed port skew by 0.011 ns (below); stopped in the top's tree stage
make-clean-8   7a0aa37   stopped in the partition's placement: the committed feed points no longer matched the top's grid
make-clean-9   a389bf2   partition SIGNOFF PASS (29 checks); the top missed setup by 0.60 ns after the ECO
make-clean-10  f43cbbb   partition SIGNOFF PASS (29 checks); the top failed only electrical, one pin's slew at the slow corner
=============  ========  ===============================================================================================

make-clean-7's partition passed every other check of sign-off that had finished (power 30.38 mW, slack, electrical, DRC, LVS, IR, gatesim, mutants):

::

    fail port_skew/func/slow_1p08V_125C/clk_trg: 0.51053 ns (at most 0.5), g_lane[0].u_lane.row[40]_reg/CLK at 3.214, mean 2.703; 1 of 362 port registers over

Its ECO had sized up the leaf over ``row[40]`` twice, which left the trunk ``sg13g2_buf_4`` above the row gate driving 0.5 pF at 0.80 ns of slew. Two more ECO rounds with the rule of commit 7a0aa37, which sizes up every stage of the late register's clock path whose net reaches its loads with over 0.30 ns of slew, took that buffer up one size, left no late port register and passed sign-off's clocks and slack checks on that layout, with setup +0.357 ns and hold +0.063 ns (run part-power-3e).

The partition of release 1.1 is 1,522.6 x 1,024.4 um, so the top is narrower and lower, and one of the top's TopMetal2 straps now grazes the end of ``u_part2``'s TopMetal1 VDD pins by 1.2 um, where the grid puts no via. ``scripts/supply_sources.tcl`` stopped on it. It now leaves such grazes out, which gives release 1.0's layout the same feed points as before, and the feed points were generated anew from the top's grid on make-clean-7's partition views (commit a389bf2).

make-clean-9 ran ``make signoff`` on a fresh clone of a389bf2 from 01:25 UTC at 12 threads. Its partition equalled make-clean-7's up to the first ECO round, where the new rule sized up two buffers above ``row[40]``, and the rounds ended at setup +0.356 ns and fast-corner hold +0.060 ns. Sign-off passed all 29 checks of the partition, the power goal among them:

::

    figures: ... power_mw=30.393 ... setup_slack_ns=0.356026 hold_slack_ns=0.060253 ...
    SIGNOFF PASS track_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top's global routing ended at -0.244 ns after repair, and its ECO rounds at -0.596 ns:

::

    round 1 slow  setup wns  -0.624 tns    -0.833  hold wns   0.117   extracted, 565 misses
    round 4 slow  setup wns  -0.596 tns    -0.783  hold wns   0.182   extracted, 29 misses

The worst path runs from ``u_background.row_fresh_reg`` to ``u_background.u_right.ram_write_data[48]_reg`` through 28 ``rebuffer`` cells in a row (3.1 ns), with its capture clock 0.43 ns ahead of its launch. The repair at global routing strung them, and the top's flow keeps such chains, since ``remove_buffers`` stopped OpenROAD in the top's global routing (top-place-5). The ECO repairs by sizes only and cannot undo a chain.

Sign-off of make-clean-9's top failed only its slack, as the ECO had read it:

::

    fail setup/func/slow_1p08V_125C: -0.59309 ns (at least 0), u_background.row_fresh_reg/Q to u_background.u_right.ram_write_data[48]_reg/D; 3 of 10130 endpoints miss, by 0.7655 ns in all

A global routing of the top with the chains taken out stopped OpenROAD with signal 11 in the repair (run top-chain-1). The ECO therefore cuts chains of four or more ``rebuffer`` cells out of the database on a level that keeps them at global routing, and hands their loads back to the chain's input net. One more ECO round with it on a copy of make-clean-9's top cut six chains of 108 cells, and sign-off's slack, clocks and electrical checks then passed (run top-chain-2):

::

    [INFO FLW-0088] 6 rebuffer chains of four or more cut out, 108 cells
    round 6 slow  setup wns   0.053 tns     0.000  hold wns   0.182   rerouted 18 nets, 0 router violations
    figures: period_ns=7.142 setup_slack_ns=0.05327 hold_slack_ns=0.060304

make-clean-10 ran ``make signoff`` on a fresh clone of f43cbbb from 07:04 UTC at 12 threads, with the ECO of run record "Top clock balance and partition latency", section Release 1.1. Its partition equalled make-clean-9's to the picosecond, and sign-off passed all 29 of its checks again (30.39 mW, setup +0.356 ns, hold +0.060 ns). The top repeated make-clean-9 up to its ECO, whose rounds read:

::

    round 1 slow  setup wns  -0.624 tns    -0.833  hold wns   0.117   extracted, 566 misses
    round 1 slow  setup wns   0.003 tns     0.000  hold wns   0.219   rerouted 716 nets, 0 router violations
    round 2 slow  setup wns  -0.117 tns    -0.154  hold wns   0.256   rerouted 126 nets, 0 router violations
    round 3 slow  setup wns   0.074 tns     0.000  hold wns   0.256   rerouted 63 nets, 0 router violations
    round 5 slow  setup wns   0.074 tns     0.000  hold wns   0.256   rerouted 22 nets, 0 router violations

The first round cut six ``rebuffer`` chains of 108 cells and buffered ``row_fresh_reg``, the ``nand2_2`` after it and one ``nor2_2``; the second swapped 20 clock trims, and the third put trims ahead of two early branches. Sign-off of the top passed 29 of its 30 checks, setup (+0.074 ns), hold (+0.085 ns), clocks and power (144.63 mW) among them, and failed electrical on one pin:

::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst partition_diode_916/A 2.57 ns (at most 2.507)
    fail slew/shift/slow_1p08V_125C: 1 pins over; worst partition_diode_916/A 2.57 ns (at most 2.507)

The pin is the antenna diode beside ``u_part2``'s ``thr_data[139]``. The net comes from ``u_pipe_west.thr_data[139]_reg`` in the west band by way of two repeaters that the repair at global routing placed at x 918 um and at x 4,145 um, and returns 3.1 mm west to the partition pin. The ECO's slew repair, which gives the loads of a driver at its largest size to a new buffer beside the driver, stacked two ``sg13g2_buf_16`` beside the first repeater and four beside the second in its rounds, and the last drove the whole 4.7 mm (1.02 pF) to the pin. make-clean-9 had the same buffers on a route of 0.69 pF and passed. ``check-flat-timing`` read the path into ``u_part2``'s ``threshold_data[139]_reg`` 0.407 ns short at the slow corner, which the hierarchical sign-off does not see behind the partition's view. The ECO now puts such a buffer half-way to its loads where they lie more than 400 um from the driver. A sixth ECO round with it on a copy of make-clean-10's top (run top-slew-1) gave the net's driver a buffer half-way and passed sign-off's electrical, slack and clocks checks, and the project's flat timing and ``check-clk-ro``:

::

    round 6 slow  setup wns   0.074 tns     0.000  hold wns   0.255   rerouted 108 nets, 0 router violations
    figures: period_ns=7.142 setup_slack_ns=0.073668 hold_slack_ns=0.085097
    ok   setup/func/slow        wns 0.074 ns tns 0.000 ns over 0 endpoints at u_background.u_right.u_write_gate.u_cell/GATE
    ok   hold/func/fast         wns 0.060 ns tns 0.000 ns over 0 endpoints at u_part2/g_lane[0].u_lane.shifted[101]_reg/SCD

The rule acts in the partition's ECO too: four drivers over the slew or capacitance limit in its first round, as in make-clean-10, but one of their buffers now stands half-way to far loads, and the second round rerouted 48 nets instead of 10. Five ECO rounds with it from make-clean-10's routed partition (run part-slew-1) ended at setup +0.356 ns and fast-corner hold +0.063 ns, and sign-off's slack, clocks, electrical and power checks passed (30.38 mW). A whole sign-off of that partition then passed 28 checks, DRC, LVS, antenna, IR, gatesim and goals among them, and failed only ``record``, which without ``--record`` compares the figures with runs/signoff.csv, still release 1.0's (power 30.379 against 36.676 mW, cell area 503,220 against 519,190 um2). make-clean-10's own ``signoff run --release`` of the partition passed 30 checks.

Release 1.1 needs one more clean build of that commit.


make-clean-11
-------------

``make signoff`` ran on a fresh clone of 5b4491f from 07:08 UTC at 12 threads. The partition equalled make-clean-10's ECO rounds to the picosecond and passed sign-off again (28 checks, 30.38 mW, setup +0.356 ns, hold +0.063 ns). The top's ECO began as follows:

::

    round 1 slow  setup wns  -0.289 tns    -0.688  hold wns  -0.089   slew 481 cap 1 fanout 13  extracted, 486 misses
    round 1 slow  setup wns   0.079 tns     0.000  hold wns   0.188   slew 119 cap 0 fanout 13  rerouted 840 nets, 0 router violations

The top's database after the first round already held the slew that sign-off of the same commit reports, 4.567 ns at ``wire18670/A`` against 2.507 ns (slow corner, 7 pins over, the same in both modes). The net is driven by the repeater ``wire18671``, which the first round had sized up to ``sg13g2_buf_16``:

::

    wire18671/X         sg13g2_buf_16    933.1  1105.7  driver
    wire18670/A         sg13g2_buf_8     444.1  1438.5
    u_pipe_west.fw_data[37]_reg/SCD      847.5  1003.1
    u_part2/fw_data[28] track_partition 1010.3   174.7
    partition_diode_767/A                999.0   171.8

The loads lie in three directions from the driver. The ECO's slew repair hands every load of a driver at its largest size to one ``sg13g2_buf_8``, placed half-way to the center of the loads where that lies over 400 um away. That buffer takes over every branch of the wire and shortens none of them, so later rounds can only size it up. A dry run of the second round's choices on this database put 31 of its 47 new buffers inside a partition, where the legalizer moves them to whichever side has room. The second round ran its hold repair for 80 minutes with the incremental global router and was stopped at 10:54, since the cause was known, so the top was not signed off by this run.

Run fix-1 tried a different rule on the same routed top: loads grouped within 200 um of each other, groups within the reach left on the driver, a buffer half-way to each far group, and a point inside a block larger than the reach both ways moved just outside its nearest edge. Its first round read setup +0.102 ns and hold +0.031 ns at the fast corner with 124 slew misses at the flow's 0.8 ns bound (119 with the rule in the flow). Its second round stopped in detailed placement (DPL-0036: ``eco_buffer_87`` could not be placed), so the rule was not taken into the flow and was not signed off. The same rule on the partition (run fix-1p, five rounds from the routed partition) gave the same rounds as make-clean-11 to the picosecond, since every buffered net of the partition has one load. The slew miss stands in signoff/pending with its figures.

Long routed nets at the top (probes on make-clean-11)
-----------------------------------------------------

The net of the slew miss is not short. Read from make-clean-11's top after its first ECO round, ``net18667`` runs 6,389 um of wire (6,392 um in the routed database before the ECO) with 1.377 pF of wire capacitance, where its pins span 1.6 mm. The driver's output switches in 0.10 ns and its loads see 4.27 to 4.57 ns: the slew is the wire's resistance, which no larger driver mends. The global route of the net already took that path: from the driver east along the horizontal channel between ``u_part0`` and ``u_part2`` to x 2,541 um, south down the vertical channel, west along the south margin at y 0 to 7 um, and north to the pin of ``u_part2`` at y 175 um on its west edge, from where a branch runs north again to the other loads. The direct way south from the driver through the west band was full: counting the detailed wires that cross y = 1,040 um, Metal4 carries 282 of its 313 tracks between x 860 and 1,010 um and 404 of 542 between x 600 and 860 um, against 128 of some 1,250 west of x 600 um. The global route stage's own report, after its repair buffers were routed incrementally, already listed 18 pins over 2.507 ns at the flow's estimate.

A full global route of the same database after its repairs (probe grt-full) moved the detours to other nets rather than removing them: 29 pins over 2.507 ns and setup -4.06 ns on the estimate. Commit 72f893c therefore gave the ECO a slew repair that follows the route that the router found. A net over the slew or capacitance limit whose detailed wire leads on farther than 800 um (twice the half-way rule's reach) is read as a graph of its wire segments, nodes every 50 um along them; walking from the loads to the driver, a ``sg13g2_buf_8`` goes at the first node past which more than 800 um of wire leads on to loads, and takes those loads and any buffer beyond it. Each buffer stands at the nearest free site within 40 um of its node, outside hard blockages and placed cells; a node without one is passed over. Shorter nets, clock nets and nets whose wire cannot be read keep the sizing and the half-way buffer. On ``net18667`` the rule puts seven buffers along the 6.4 mm: in the horizontal channel, in the crossing, in the rows of the south margin and in the west band.

Run split-1 took that rule (commit 72f893c, before its clock-net guard, which changes nothing here since no split net was a clock net) to make-clean-11's routed top at 8 threads, with the finish and five ECO rounds (slow corner):

::

    round 1 slow  setup wns  -0.289  hold wns  -0.089  slew 481 cap 1  extracted, 486 misses
    round 1 slow  setup wns   0.068  hold wns   0.194  slew 35 cap 0   rerouted 1055 nets, 0 router violations
    round 2 slow  setup wns   0.179  hold wns   0.240  slew 9 cap 0    rerouted 116 nets, 0 router violations
    round 3 slow  setup wns   0.178  hold wns   0.241  slew 5 cap 0    rerouted 20 nets, 0 router violations
    round 4 slow  setup wns   0.185  hold wns   0.241  slew 3 cap 0    rerouted 4 nets, 0 router violations
    round 5 slow  setup wns   0.185  hold wns   0.241  slew 0 cap 0    rerouted 2 nets, 0 router violations

The slew counts are against the flow's own bound of 0.8 ns. The first round split 173 nets with 374 buffers, all placed where they were put, and after it no pin was over 1.2 ns at the slow corner in the func mode. Fast-corner hold ended at +0.060 ns. Sign-off ``--only electrical,timing`` on the result passed every item of slack, corners, clocks, constraints, SDC and exceptions (setup +0.185 ns, hold +0.062 ns). Its electrical check failed only on the pending row, since nothing failed under it any longer. The project's flat timing passed in both modes (func: setup +0.340 ns at the slow corner, hold +0.063 ns at the fast corner). split-1 is a probe on an earlier partition and is not a clean build.

make-clean-12 and the revert
----------------------------

``make views`` ran on a fresh clone of 72f893c from 16:39 UTC at 12 threads. In the partition's ECO the rule split 4 nets with 4 buffers in the first round and 2 nets with 3 buffers in the second; the rounds ended at setup +0.356 ns, fast-corner hold +0.063 ns and no slew, capacitance or setup miss, the same slack as make-clean-11's partition, but with other cells, so the partition's Liberty views differed from make-clean-11's (its LEF did not), and the top's flow took another course from its floorplan on. The top's global route stage (from 17:33 UTC) routed in 9 min 45 s, repaired 459 nets with 723 buffers, found 117 endpoints with setup violations, and was in its hold repair when read at 18:27 and at 18:57 UTC, 83 minutes into the stage (the log, written in blocks, stops at the setup repair's start at 17:52). Both stacks showed ``RepairHold::makeHoldDelay`` waiting for the estimate of its parasitics on the global router's incremental reroute (``GlobalRouter::updateDirtyRoutes``, ``FastRouteCore::run``), as in make-clean-11's second top ECO round. The run was stopped at 18:57 UTC. It has no routed top and no sign-off; make-clean-11's top stage took 1,445 s in all on a slower machine.

A clean build and sign-off of the rule could not finish within the time left, so commit 72f893c is reverted. The flow is make-clean-11's again, and the slew miss stays in signoff/pending with make-clean-11's figure. The rule is in the history at 72f893c. What it leaves for the next attempt is the hold repair whose parasitics are updated by the incremental global router, at the top's global route stage and in its ECO rounds; a clean build must get through that before the rule can be signed off.
