Partition detailed routing
==========================

The first detailed route of ``track_partition`` (run part-drt-1, on the database of run part-grt-3) did not converge. It took 15 to 17 minutes an iteration on 8 threads and was stopped after the second:

::

    [INFO DRT-0199]   Number of violations = 65514.      (iteration 0)
    [INFO DRT-0199]   Number of violations = 55502.      (iteration 1)
    [INFO DRT-0199]   Number of violations = 53489.      (iteration 2)
    Short                0     32  29168    106  12493     33   2984     21   2618

Global routing of the same placement with the kit's usual capacity (adjustments 0.55, 0.4, 0.15 and 0.15 on Metal2 to Metal5, on a scratch copy) ended at an overflow of 15,973, 88% of it vertical, over the middle SRAMs and across the lanes. Part-grt-3 had reached zero only because its adjustments (0.2, 0.1, 0.05, 0.05) counted tracks that detailed routing cannot use.

The nets in the overflow led to the cause. ``u_read_path.g_bank[1].data_high[52]`` ran from its register in the south channel to the scan input of ``g_bank[0].data_high[52]`` in the north channel. The scan stitch sorted the flops by strip and then, with a stable sort, by position, so position decided the order and each chain ran up and down the whole height of the partition. The sort now takes the strip last:

=========================================  ==============  ==============
Scan links of the partition                before          after
=========================================  ==============  ==============
links                                      3,273           3,269
sum of Manhattan distance                  913,000 um      92,600 um
links over 100 um                          2,506           36
=========================================  ==============  ==============

Two further changes went into the same runs. The lanes were kept out of the area east of the SRAMs and south of the middle pair (a 20% density limit there), which packed them to 60 to 75% north of it; the limit is gone and the placement density is 0.55 in place of 0.62. Global routing now uses adjustments near the kit's usual ones, so that its overflow means something for detailed routing.

=====================  ==========================  ================  =============  ============
Run                    Adjustments Metal2..Metal5  Overflow          Wire (m)       Setup, hold
=====================  ==========================  ================  =============  ============
part-grt-3             0.2, 0.1, 0.05, 0.05        0                 4.70           -0.73, -0.012
part-grt-4             0.65, 0.5, 0.15, 0.15       696               4.21           --
part-grt-5             0.5, 0.4, 0.15, 0.15        29                3.73           --
part-grt-6             0.5, 0.35, 0.15, 0.1        0                 3.55           +0.092, +0.026
=====================  ==========================  ================  =============  ============

The remaining overflow of part-grt-4 and part-grt-5 lay in two columns of global routing cells at the north channel's mouth, where the power grid's via stacks take tracks and all traffic between the lanes in the channel and those east of the SRAMs passes. Setup and hold are the worst slack at the slow and the fast corner after repair on the global routes.

Detailed routing of part-grt-6 (run part-route-1) converged in ten minutes on 7 threads, and three rounds of antenna repair left no violation:

::

    [INFO DRT-0199]   Number of violations = 14524.      (iteration 0)
    [INFO DRT-0199]   Number of violations = 4417.
    [INFO DRT-0199]   Number of violations = 219.
    [INFO DRT-0199]   Number of violations = 0.          (iteration 6)
    router violations 0
    antenna violations 0

Extraction then showed setup at -2.88 ns (TNS -306 ns) at the slow corner, against +0.09 ns on the global routes, with 108 slew and 50 capacitance misses. The worst paths start at the row registers, which the placement hook had put just east of the south channel's mouth, and end at lane logic in the north channel. The row bus went round the middle SRAMs on Metal5 (``g_lane[0].u_lane.row[69]``: 1,414 um routed against 638 um apart, 0.32 pF). Extraction also finds more capacitance on Metal4 and Metal5 than the platform's layer values, on which global routing's estimates rest. A least-squares fit of each net's extracted capacitance to its routed length per layer, over the 6,474 nets longer than 100 um, gave:

======  =====================  ==================
Layer   Platform (fF/um)       Extracted (fF/um)
======  =====================  ==================
Metal2  0.169                  0.163
Metal3  0.183                  0.189
Metal4  0.166                  0.187
Metal5  0.086                  0.191
======  =====================  ==================

The flow now sets the fitted Metal4 and Metal5 values after the platform's. With them, global routing showed the same paths before detailed routing: run part-grt-7, with the bank mux and row registers moved east of the middle SRAMs, ended at -2.50 ns after repair. Its worst path ran from a row register (``sg13g2_sdfrbpq_1``, whose larger size the flow does not use) through 0.28 pF to a one-stage buffer that drove 0.52 pF at a slew of 3.25 ns, and repair could not mend it. The hook now moves only the bank mux, and the row registers stay where global placement puts them, beside their lanes, so that the long wires start at gates that repair can size and buffer:

=====================  ==============================================  ================  ===============
Run                    Read path placement                              Setup after GRT   Hold after GRT
=====================  ==============================================  ================  ===============
part-grt-7             mux and row registers east of the middle SRAMs   -2.50 ns          +0.031 ns
part-grt-8             mux east of the middle SRAMs                     +0.50 ns          +0.031 ns
=====================  ==============================================  ================  ===============

Both runs had no global routing overflow and used the fitted layer values, so their figures compare with each other but not with the earlier ones. The antenna diodes, each one more load on its net, raised the fanout misses of part-route-1 from 1 to 58 (``net10841``: 8 loads and 5 diodes), and the tree builder had left one root buffer (``clkbuf_0_u_read_path.g_bank[1].row_clk``) at a fanout of 16, which the ECO stage now splits by position.

ECO on the routed partition
---------------------------

Run part-route-2 (placement of part-grt-8) routed without violations. Its first sign-off run found the layout checks clean (routing, antenna, DRC, LVS, IR drop, power grid) and left these misses, after an ECO that repaired slew, capacitance and fanout with buffers and then setup with buffers and sizes:

::

    fail setup/func/slow_1p08V_125C: -0.76628 ns, u_read_path.data_select_reg/Q to g_lane[0].u_lane.row[28]_reg/D; 30 of 6883 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.019011 ns, g_lane[1].u_lane.shifted[109]_reg/Q to g_lane[0].u_lane.row[114]_reg/SCD
    fail slew/func/slow_1p08V_125C: 14 pins over; worst g_bank[1].u_bank.u_low/A_ADDR[5] 2.182 ns (at most 0.5952)
    fail slew/func/typ_1p20V_25C: 155.01 ps (at most 150), g_lane[0].u_lane.row[122]_reg/CLK; 4 of 3273 pins over
    note: antenna diodes count as capacitance, and not as fanout

Before that ECO the extracted setup had been -0.31 ns. The ECO made it worse in two ways. Its fanout repair split nets for antenna diodes, which OpenSTA counts as loads and sign-off does not, and every net whose cells the detailed placer moved lost its wires and was routed again, some of them much longer (``g_lane[0].u_lane.row[119]``: 2,454 um routed for 392 um between its pins in run part-route-3). The address and write data of all four SRAMs come from one set of registers in the north channel, so the far bank's pins had slews up to 2.2 ns.

The ECO stage now:

* buffers each group of SRAM input pins that lies over 150 um from its driver (166 buffers in part-route-3),
* sizes the clock leaf buffers whose sinks exceed 0.18 ns of slew at the slow corner,
* repairs setup by sizing alone, and hold, with fanout left to sign-off's count,
* locks every unchanged cell while the new and resized cells are legalized, so that only their nets are routed again,
* runs a second round on its own result.

Run part-route-3 (the scan flops' larger size allowed, for the row registers) was at -0.213 ns after extraction, and -0.921 ns after an ECO round without the lock, which routed 509 nets again. A second round with the lock routed 2 nets again and ended at +0.108 ns setup at the slow corner and +0.050 ns hold at the fast corner.

Final partition
---------------

Run part-route-4 rebuilt the partition from synthesis with the committed scripts, at 7 threads, in 36 minutes to the views. Its global route, detailed route and first extraction equalled part-route-3's figure for figure (-0.213 ns before the ECO). The two ECO rounds gave:

::

    round 1  FLW-0083 2 clock buffers sized up for slew
             FLW-0082 166 buffers at SRAM input pins far from their drivers
             FLW-0084 6 drivers over the slew or capacitance limit sized up or buffered
             FLW-0041 430 nets to route again
             repaired slow setup wns 0.131, fast hold wns 0.099, slew 2, capacitance 1
    round 2  FLW-0084 2 drivers ...; FLW-0041 7 nets to route again
             repaired slow setup wns 0.194, fast hold wns 0.100, slew 0, capacitance 0

Sign-off then found one pin over its slew limit, ``g_bank[0].u_bank.u_high/A_DIN[63]`` at 0.5981 ns against 0.5952 ns. The flow had scaled the nominal extraction by 1.11 and 0.89 for the corners, sign-off by 1.12 and 0.88. With the flow's factors changed to match, the layout was extracted again and a third ECO round sized the pin's driver (6 nets routed again, setup +0.155 ns, hold +0.100 ns, no slew or capacitance miss). Because the make targets of this build had been disturbed by an interrupted run, the re-extraction, the third round and the views were run with the Makefile's own commands by hand; a clean `make` runs finish with the new factors and then two ECO rounds, which was not repeated in this session.

The sign-off run on this layout (``signoff run signoff/track_partition.toml --record``) passed every check:

::

    figures: ... cell_area_um2=5.2869e+05 wire_length_um=2.8238e+06 power_mw=38.788 period_ns=7.142 setup_slack_ns=0.15599 hold_slack_ns=0.053861 timed_endpoints=13562 ...
    SIGNOFF PASS track_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

IR drop was 0.14% (1.7 mV) with the supplies ideal at the partition's TopMetal1 pins, and the placed design has 34,038 cells (23,089 logic cells) at 59.4% utilization with the SRAMs.

Clean rebuild (part-clean-1)
----------------------------

Commit 989b954 was checked out afresh into an empty build folder, and ``make track_partition-eco track_partition-views`` built the partition from synthesis to its views in 36 minutes on 7 threads (two ECO rounds, the second of which found nothing to repair). The sign-off run on it took 14 minutes and passed every check:

::

    extracted    slow  setup wns    0.147 tns      0.000   hold wns    0.293 tns      0.000
    extracted    fast  setup wns    3.665 tns      0.000   hold wns    0.100 tns      0.000

    figures: ... cell_area_um2=5.2869e+05 wire_length_um=2.8224e+06 power_mw=38.803 period_ns=7.142 setup_slack_ns=0.18957 hold_slack_ns=0.048367 timed_endpoints=13562 ...
    SIGNOFF PASS track_partition: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

So the committed flow reproduces a signed-off partition without the hand steps above. The top's later runs read this build's views and GDS.
