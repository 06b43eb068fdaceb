Runs
====

Each row is one flow run that decided something. Slack is setup at the slow corner (1.08 V, 125 C) with 5% OCV and the specification's uncertainty, with ideal clocks before the clock tree and extracted parasitics after detailed routing. Hold is the worst hold slack at the same stage. Area is the standard-cell area with scan flops, without macros. Records of the runs are listed below the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Source
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - synth-lanes
     - both
     - RTL at 0dff351, LANES 3, 4, 5
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - --
   * - part-place-1
     - track_partition
     - RTL at 0dff351 with LANES 4
     - detailed placement
     - -0.40
     - -6.59
     - -0.54
     - --
     - --
     - 527,101
   * - part-place-2
     - track_partition
     - RTL at 0dff351 (LANES 3)
     - detailed placement
     - +0.02
     - 0.00
     - -0.10
     - --
     - --
     - 417,274
   * - top-place-1
     - moonsnail_trg
     - RTL at 02baece
     - detailed placement
     - -2.12
     - -576.8
     - -0.66
     - --
     - --
     - 236,879
   * - part-place-3
     - track_partition
     - e80b002
     - detailed placement
     - +0.13
     - 0.00
     - -0.05
     - --
     - --
     - 417,267
   * - part-grt-1
     - track_partition
     - e80b002, SRAM channels of 245 um each
     - global route
     - -0.08 (after the clock tree)
     - -0.40
     - +0.03
     - 60,842
     - --
     - 417,267
   * - top-place-2
     - moonsnail_trg
     - 7c68647 (top hooks)
     - detailed placement
     - +0.03
     - 0.00
     - -0.65
     - --
     - --
     - 231,325
   * - top-cts-1
     - moonsnail_trg
     - 7c68647, placed partition views
     - clock tree
     - -0.65
     - -400.0
     - +0.06
     - --
     - --
     - --
   * - part-place-4
     - track_partition
     - 7c68647, asymmetric SRAM channels
     - detailed placement
     - +0.56
     - 0.00
     - -0.05
     - --
     - --
     - 417,267
   * - part-grt-2
     - track_partition
     - 7c68647, asymmetric SRAM channels
     - global route
     - --
     - --
     - --
     - 3,955
     - --
     - 417,267
   * - part-grt-3
     - track_partition
     - read data registers at their SRAM pins, partial blockages for global placement only
     - global route and repair
     - -0.73
     - -7.18
     - -0.01 (fast)
     - 0
     - --
     - 417,267
   * - part-drt-1
     - track_partition
     - as part-grt-3
     - detailed route, stopped at iteration 2
     - --
     - --
     - --
     - 0
     - 53,489
     - --
   * - part-grt-6
     - track_partition
     - 41f8e3e, scan chains by strip, lanes south of the middle SRAMs, kit-like layer adjustments
     - global route and repair
     - +0.09
     - 0.00
     - +0.026 (fast)
     - 0
     - --
     - --
   * - part-route-1
     - track_partition
     - as part-grt-6
     - ECO (buffers), extracted before the ECO
     - -2.88
     - -306.0
     - +0.005 (fast)
     - 0
     - 0
     - --
   * - part-grt-8
     - track_partition
     - c9a5d71, fitted Metal4/Metal5 capacitance, bank mux between the channels
     - global route and repair
     - +0.50
     - 0.00
     - +0.031 (fast)
     - 0
     - --
     - --
   * - part-route-2
     - track_partition
     - as part-grt-8
     - ECO (buffers), sign-off
     - -0.77 (sign-off)
     - -12.6
     - -0.019 (fast)
     - 0
     - 0
     - --
   * - part-route-3
     - track_partition
     - scan flops' larger size in use
     - ECO, one round without and one with the lock
     - +0.108
     - 0.00
     - +0.050 (fast)
     - 0
     - 0
     - --
   * - part-route-4
     - track_partition
     - 7db33f0 from synthesis (RTL unchanged since e80b002)
     - ECO in three rounds, views, sign-off (SIGNOFF PASS)
     - +0.156
     - 0.00
     - +0.054
     - 0
     - 0
     - 528,689
   * - top-place-4
     - moonsnail_trg
     - memories facing north, pass-through bus repeated by hand, placed partition views
     - detailed placement
     - +0.03
     - 0.00
     - -0.65
     - --
     - --
     - 231,813
   * - top-route-1
     - moonsnail_trg
     - as top-place-4
     - detailed route
     - -3.16 (global route, scan_en bound)
     - -2,417.6
     - -0.059 (fast)
     - 0
     - 0 (1 antenna)
     - 369,813
   * - top-route-2
     - moonsnail_trg
     - c33d363, routed partition views (part-route-4)
     - global route, stopped by DPL-0036 after repair
     - -5.38 (global route, before repair)
     - -2,735.5
     - -0.497 (fast)
     - 0
     - --
     - --
   * - part-clean-1
     - track_partition
     - 989b954, clean checkout, ``make track_partition-eco track_partition-views``
     - sign-off (SIGNOFF PASS)
     - +0.190
     - 0.00
     - +0.048
     - 0
     - 0
     - 528,693
   * - top-route-3
     - moonsnail_trg
     - f5099d6, shared clock root, ``scan_en`` bound from its pin, part-clean-1 views
     - sign-off after two ECO rounds
     - -0.939 (threshold unit)
     - -20.5
     - -0.317 (shift removal, ``rst_trg_n``)
     - 0
     - 0
     - 416,757
   * - top-route-4
     - moonsnail_trg
     - 024e705 and 6ccedca, threshold registers over the upper SRAM, clk_ro balance in the ECO, part-clean-1 views
     - sign-off (SIGNOFF PASS)
     - +0.057
     - 0.00
     - +0.008 (fast)
     - 0
     - 0
     - 411,597
   * - make-clean-1
     - both
     - a1bab7f, ``make signoff`` on a fresh clone; partition as part-clean-1 bit for bit
     - top sign-off, stopped after slack failed
     - -0.046 (top, ``pix_first`` budget)
     - -0.19
     - --
     - 0
     - not run
     - --
   * - part-cts-1
     - track_partition
     - make-clean-1 placement, tree hook of 58a8258
     - global route
     - +0.444
     - 0.00
     - +0.032 (fast)
     - 0
     - --
     - --
   * - part-clock-1
     - track_partition
     - make-clean-1 placement, tree hook and ECO of 48c7443
     - ECO, sign-off timing only
     - +0.597
     - 0.00
     - +0.067 (fast)
     - 0
     - 0 router violations
     - --
   * - top-clock-1
     - moonsnail_trg
     - make-clean-1 placement and partition views, tree of bcda3e4, ECO as developed to 8ed9845
     - four ECO rounds, sign-off timing only
     - +0.208
     - 0.00
     - +0.064 (fast)
     - 0
     - 0 router violations
     - --
   * - part-ir-1 to 4, top-ir-1 to 4
     - both
     - make-clean-1 layout, sign-off ``--only ir`` with feed points
     - static IR drop
     - --
     - --
     - --
     - --
     - --
     - --
   * - antenna-strict-1
     - moonsnail_trg
     - make-clean-1 GDS, the kit's antenna deck in the stricter form
     - antenna
     - --
     - --
     - --
     - --
     - 0 over 220, 2 over 200
     - --
   * - make-clean-2
     - both
     - 1333937, ``make signoff`` on a fresh clone
     - sign-off of both levels; partition passed, top failed setup and clock slew
     - +0.386 (partition), -0.047 (top)
     - 0.00, -0.05
     - +0.064, +0.048 (fast)
     - 0
     - 0
     - 519,187 (partition)
   * - make-clean-3
     - both
     - 19ff4e9, ``make signoff`` on a fresh clone
     - stopped at the partition's global route
     - --
     - --
     - --
     - --
     - --
     - --
   * - make-clean-4
     - both
     - fresh clone of 21950d4, top restarted at 02c8eb5 with the partition up to date, ``make signoff``
     - sign-off of both levels passed; own check of the top's clock spread open
     - +0.386 (partition), +0.045 (top)
     - 0.00, 0.00
     - +0.064, +0.069 (fast)
     - 0
     - 0
     - 519,187 (partition), 406,168 (top)
   * - top-channel-1
     - moonsnail_trg
     - f4d2674 on make-clean-4's partition, floorplan to the last ECO round
     - ECO, extracted
     - +0.112
     - 0.00
     - +0.060 (fast)
     - 0
     - --
     - 400,632
   * - make-clean-5
     - both
     - fresh clone of 857ec9b, ``make signoff`` without a stop (release 1.0)
     - sign-off and release bars of both levels passed; own check of the top's clock spread listed in pending
     - +0.386 (partition), +0.112 (top)
     - 0.00, 0.00
     - +0.064, +0.060 (fast)
     - 0
     - 0
     - 519,187 (partition), 400,632 (top)

   * - antenna-strict-2
     - moonsnail_trg
     - make-clean-5 GDS, ``check-antenna-strict``
     - antenna
     - --
     - --
     - --
     - --
     - 0 over 200, highest 199.7
     - --
   * - part-tree
     - track_partition
     - make-clean-5 placement, tree stage alone with other buffer lists, spacing and clustering
     - clock tree, power estimate
     - +1.234 (committed tree)
     - 0.00
     - +0.030 (fast)
     - --
     - --
     - --
   * - top-power-1 to -3
     - moonsnail_trg
     - make-clean-5 global placement and partition views, threshold broadcast by hand and sized clk_trg taps and leaves
     - global route (top-power-3 to the ECO)
     - +0.040 (grt), +0.229 (ECO)
     - 0.00
     - +0.030, +0.060 (fast)
     - 0
     - 0
     - --
   * - part-power-1
     - track_partition
     - RTL of 08b85f6 (boundary groups and accumulator columns gated), tree of ``sg13g2_buf_4``
     - sign-off, failed die area, port skew and clock-pin slew
     - +0.257
     - 0.00
     - +0.049 (fast)
     - 0
     - 0
     - 510,550
   * - top-power-4
     - moonsnail_trg
     - RTL of 08b85f6 with part-power-1's views, release 1.0's top flow
     - sign-off, failed levels and die area only
     - +0.102
     - 0.00
     - +0.060 (fast)
     - 0
     - 0
     - 407,837
   * - part-power-2
     - track_partition
     - commit b1eed31, accumulators under one gate a lane
     - sign-off, failed port skew
     - +0.071
     - 0.00
     - +0.061 (fast)
     - 0
     - 0
     - 503,585
   * - part-power-2e
     - track_partition
     - part-power-2 with a sixth ECO round of commit a4ad574
     - sign-off ``--only clocks`` passed
     - +0.073
     - 0.00
     - +0.061 (fast)
     - 0
     - 0
     - --
   * - make-clean-6
     - both
     - fresh clone of cb4ec28, ``make signoff``
     - stopped at the partition's first ECO round
     - --
     - --
     - --
     - --
     - --
     - --
   * - part-power-3e
     - track_partition
     - make-clean-7's partition with two more ECO rounds of commit 7a0aa37
     - sign-off ``--only clocks,slack`` passed
     - +0.357
     - 0.00
     - +0.063 (fast)
     - 0
     - 0
     - --
   * - make-clean-7
     - both
     - fresh clone of a4ad574, ``make signoff``
     - partition sign-off failed port skew by 0.011 ns, stopped in the top's tree stage
     - +0.098 (partition)
     - 0.00
     - +0.063 (fast)
     - 0
     - 0
     - --
   * - make-clean-8
     - both
     - fresh clone of 7a0aa37, ``make signoff``
     - stopped in the partition's placement (stale feed points)
     - --
     - --
     - --
     - --
     - --
     - --
   * - make-clean-9
     - both
     - fresh clone of a389bf2, ``make signoff``
     - partition SIGNOFF PASS; top ECO ended with a setup miss
     - +0.356 (partition), -0.596 (top, ECO)
     - 0.00, -0.783
     - +0.060, +0.060 (fast)
     - 0
     - 0
     - 503,237 (partition)
   * - top-chain-1
     - moonsnail_trg
     - make-clean-9's top tree stage, global routing with rebuffer chains taken out
     - stopped by signal 11 in the repair
     - --
     - --
     - --
     - --
     - --
     - --
   * - top-chain-2
     - moonsnail_trg
     - make-clean-9's top, one more ECO round of commit 638b6e3 (rebuffer chains cut)
     - sign-off ``--only slack,clocks,electrical`` passed
     - +0.053
     - 0.00
     - +0.060 (fast)
     - 0
     - 0
     - --
   * - top-bal-1
     - moonsnail_trg
     - make-clean-9's top from its routed database, five ECO rounds of commit 638b6e3 with clk_trg trims measured and swapped in rounds 2 and 3
     - sign-off ``--only slack,clocks,electrical``; clk_trg spread 0.238 ns (slow, ECO extraction), clk_ro insertion 2.748 ns
     - +0.033
     - 0.00
     - +0.082 (fast)
     - 0
     - 0
     - --
   * - top-bal-2
     - moonsnail_trg
     - as top-bal-1, with the first round's trims swapped for their legalized wire
     - stopped in the fifth ECO round; branches 5.170 to 5.415 ns after the third
     - --
     - --
     - --
     - 0
     - 0
     - --
   * - top-bal-3
     - moonsnail_trg
     - as top-bal-2, trims measured to their loads, new trims in round 2, clk_ro trim chosen by size, swap or removal
     - sign-off ``--only slack,clocks,electrical``; clk_trg spread 0.246 ns, clk_ro stages 0.008 ns apart
     - -0.017
     - --
     - +0.085 (fast)
     - 0
     - 0
     - --
   * - top-bal-4
     - moonsnail_trg
     - as top-bal-3, trims to round 3 and swaps to round 4, weak drivers of long wires on setup paths buffered (commit f35aabb without the diode rule)
     - sign-off ``--only slack,clocks,electrical``; clk_trg spread 0.384 ns (0.248 without four registers behind a split for a diode)
     - +0.100
     - 0.00
     - +0.086 (fast)
     - 0
     - 0
     - --
   * - make-clean-10
     - both
     - fresh clone of f43cbbb, ``make signoff`` at 12 threads
     - sign-off: partition SIGNOFF PASS (29 checks, 30.39 mW); top 29 of 30, electrical failed on one pin's slew (2.57 ns, limit 2.507 ns); top 144.63 mW; clk_trg spread 0.248 ns (slow), clk_ro stages 0.013 ns apart
     - +0.074 (top), +0.356 (partition)
     - 0.00
     - +0.085 (top, fast), +0.060 (partition, fast)
     - 0
     - 0
     - --
   * - top-slew-1
     - moonsnail_trg
     - make-clean-10's top, a sixth ECO round with the slew repair's buffer half-way to far loads
     - sign-off ``--only slack,clocks,electrical`` passed; flat timing passed in both modes at both corners
     - +0.074
     - 0.00
     - +0.085 (fast)
     - 0
     - 0
     - --
   * - part-slew-1
     - track_partition
     - make-clean-10's routed partition, finish and five ECO rounds with the slew repair's buffer half-way to far loads
     - sign-off ``--only slack,clocks,electrical,power,goals``: the first four passed (30.38 mW); goals not judged, since that run measured no die area; a whole sign-off then passed 28 checks and failed only ``record`` against release 1.0's figures
     - +0.356
     - 0.00
     - +0.063 (fast)
     - 0
     - 0
     - --
   * - make-clean-11
     - both
     - fresh clone of 5b4491f, ``make signoff`` at 12 threads; stopped in the top's second ECO round
     - partition SIGNOFF PASS (28 checks, 30.38 mW); top after the first ECO round: 7 pins over the slew limit at the slow corner, worst 4.567 ns (limit 2.507 ns), listed in signoff/pending
     - +0.079 (top, round 1), +0.356 (partition)
     - 0.00
     - +0.037 (top, fast, round 1), +0.063 (partition, fast)
     - 0
     - 0
     - --
   * - fix-1
     - moonsnail_trg
     - make-clean-11's routed top, finish and ECO with loads grouped and a buffer half-way to each far group
     - stopped in the second ECO round: DPL-0036, one new buffer could not be placed; rule not taken into the flow
     - +0.102 (round 1)
     - 0.00
     - +0.031 (fast, round 1)
     - 0
     - 0
     - --
   * - fix-1p
     - track_partition
     - make-clean-11's routed partition, finish and five ECO rounds with the rule of fix-1
     - every round equal to make-clean-11's partition
     - +0.356
     - 0.00
     - +0.063 (fast)
     - 0
     - 0
     - --
   * - grt-full
     - moonsnail_trg
     - make-clean-11's database after global routing and its repairs, routed again in full (probe)
     - the detours moved to other nets: 29 pins over 2.507 ns and setup -4.06 ns on the global routes' estimate; not a fix
     - -4.06 (estimate)
     - --
     - --
     - --
     - --
     - --
   * - split-1
     - moonsnail_trg
     - make-clean-11's routed top, finish and five ECO rounds at 8 threads with the slew repair that splits long routed nets along their wires (commit 72f893c, without its clock-net guard, which no split net there needed)
     - sign-off ``--only electrical,timing``: every item passed but the pending slew row, under which nothing failed; flat timing passed (func slow setup +0.340 ns, func fast hold +0.063 ns)
     - +0.185
     - 0.00
     - +0.062 (fast)
     - 0
     - 0
     - --
   * - make-clean-12
     - both
     - fresh clone of 72f893c (the rule of split-1), ``make views`` at 12 threads; stopped in the top's global route stage
     - partition through its ECO (setup +0.356, hold +0.063 fast, no slew miss); the top's global route stage was still in its hold repair, in the incremental global router, 83 minutes in, and was stopped; no sign-off; 72f893c reverted
     - +0.356 (partition)
     - 0.00
     - +0.063 (partition, fast)
     - 0
     - 0
     - --

Records:

* Lane count at the first synthesis
* First placements
* Partition congestion at global route
* Top clock trees and first global route
* Partition detailed routing
* Top floorplan for global routing, and the first routed top
* Top clock root, scan_en bound and threshold registers
* Partition clock latency
* Mutant survivors
* Static IR drop on the real feed
* Antennas at the partition edge
* Flow timing against sign-off
* Top clock balance and partition latency
* Clean builds of the closure
* Threshold path, flat timing, views and hand-off constraints
* Power breakdown of release 1.0
* Top power: threshold broadcast and clk_trg tree
* Power recovery for release 1.1
