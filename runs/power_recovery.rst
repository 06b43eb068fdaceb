Power recovery for release 1.1
==============================

Release 1.0 drew 36.68 mW in each partition and 176.05 mW at the top with its four partitions, on the bench's workload at the typical corner (run record "Power breakdown of release 1.0"). The breakdown put the partition's clock network and its registers' clock pins at about 20 mW, and a quarter of the top's own 29.35 mW in the threshold source chain and the long nets it drove on every shift. The runs below went after those causes. Figures marked as estimates come from ``scripts/power_estimate.tcl`` at the tree stage, with make-clean-5's activity matched by pin name and placement parasitics. The estimate read 35.20 mW on make-clean-5's own tree stage against sign-off's 36.68 mW on its routed layout, so it is used only to compare trees on one placement.

Partition clock tree
--------------------

The release tree was built of ``sg13g2_buf_8`` throughout: 1,014 buffers for 3,273 registers, of which 631 leaves drove four to eight clock pins, 235 dummy loads and 34 delay buffers. Each ``sg13g2_buf_8`` cost about 9 uW at the clock rate, mostly its own internal power and input load. The tree alone was rebuilt from make-clean-5's placement in scratch sessions (part-tree runs, 2 to 4 threads), with the flow's tree stage and its repairs each time:

=========================================================  ==============  ===============  ==================
Tree (make-clean-5's placement)                            tree (mW, est)  total (mW, est)  setup after repair
=========================================================  ==============  ===============  ==================
release, ``sg13g2_buf_8`` (``buf_2`` to ``buf_8`` listed)  10.02           35.20            +1.296 ns
``sg13g2_buf_2`` and ``buf_4`` listed                      6.75            31.70            +1.270 ns
the same, 200 um register clusters                         6.64            31.53            +1.276 ns
the same, no dummy loads                                   6.59            31.32            +1.270 ns
the same, trunk buffers 150 um apart                       6.40            31.40            +1.234 ns
no dummy loads and 150 um apart (committed)                6.23            30.96            +1.234 ns
the committed tree with ``sg13g2_buf_2`` leaves            5.85            30.52            +1.212 ns
the committed tree with trunk buffers 250 um apart         5.90            30.61            +1.234 ns
=========================================================  ==============  ===============  ==================

The tree builder takes the largest buffer of its list for every level, so leaving ``sg13g2_buf_8`` out of the list changed every cell. Leaves of ``sg13g2_buf_2`` left 914 clock pins over 0.15 ns at the slow corner, and buffers 250 um apart left four fanout misses on the trunk, so neither was kept. Three other ideas were read at the same stage and dropped: ``repair_timing -recover_power`` saved 0.19 mW and halved the setup slack, every ``sg13g2_sdfrbpq_2`` swapped to ``_1`` saved 0.08 mW (the clock pins of the two sizes load alike), and placement without gain buffering took the repair buffers from 2.68 to 0.07 mW but left +0.054 ns of setup after the tree, against +1.296 ns.

With the smaller cells the registers are reached later. On the RTL of release 1.1 the mean register arrival at the tree stage rose from 2.21 ns to 2.73 ns at the slow corner, and the partition's view gives the top 3.25 ns of clock tree path where release 1.0's gave 2.10 ns. A trunk of ``sg13g2_buf_8`` over ``sg13g2_buf_4`` leaves brought the mean back to 2.20 ns, for about 2.8 mW more by the estimate, and was not kept, since the top closed with the later clock (below).

Registers clocked on idle cycles
--------------------------------

The partition's boundary registers of the ``fw_``, ``rd_``, ``thr_`` and ``cfg_`` groups loaded on every edge, while their strobes are high on 32, 1, 16 and a few edges a frame. ``threshold_data`` (208 bits) and ``write_data`` (64 bits) alone took 1.47 mW in release 1.0. Each group now sits behind a clock gate enabled by its strobe pin. At the top, the threshold source was a 16-entry chain of 13-bit registers that shifted on 256 edges a frame, and every shift reached both broadcast pipes over about 4 mm of wire and 1,309 repeaters (7.56 mW with the chain). Each pixel now has its own register behind its own gate, loaded once a row from a one-entry register that keeps the threshold datapath at one load (design review DR21).

A third change clocked each accumulator column only on the first age and on nonzero pixels (run part-power-1). Since the workload's pixels are 2 to 14, only masked rows and pixels shifted in from outside the cell stayed unclocked, and the 48 column gates were open on 155 of 288 accumulate cycles a frame. Sign-off of part-power-1 read 28.41 mW, but the gates and their enables grew the partition's die over its goal, and their clock pins spread the port registers:

::

    fail port_skew/func/slow_1p08V_125C/clk_trg: 0.51649 ns (at most 0.5), g_lane[2].u_lane.g_accumulate[2].pixel[3]_reg/CLK at 3.381, mean 2.864
    fail slew/func/typ_1p20V_25C: 182.89 ps (at most 150), g_lane[0].u_lane.row[126]_reg/CLK; 8 of 3273 pins over
    fail die_area_um2: 1.5771e+06 (at most 1.572e+06)

The column gates were taken out again (commit b1eed31). The clock-pin slew came from ``sg13g2_buf_8`` leaves that the ECO had raised from ``sg13g2_buf_4`` but that still drove four row registers spread along a lane. The ECO now raises a slow leaf a second step in the same round.

Top on the new partition
------------------------

The top was rebuilt from synthesis on part-power-1's views with the RTL of commit 08b85f6 and release 1.0's top flow, at 8 threads (run top-power-4). The partition's clock now reaches its registers later, so the top's own registers wait behind a longer chain of delay cells (sign-off's clock latency figure 5.42 ns, against 4.55 ns in make-clean-5), but the ECO closed the top as before:

::

    round 5 slow  setup wns   0.102 tns     0.000  hold wns   0.203 tns     0.000  extracted
    round 5 fast  setup wns   2.480 tns     0.000  hold wns   0.060 tns     0.000  extracted

Sign-off of top-power-4 passed every check of the top's own layout: setup +0.102 ns, hold +0.060 ns at the fast corner, clock skew 0.33 ns, port skew 0.18 ns, clock-pin slew 113 ps, IR drop 0.53%, DRC and LVS clean. It failed ``levels`` (part-power-1 failed), the die area goal (1.0887e+07 um2 against 1.086e+07, from part-power-1's larger partition) and the record. The top's own cells drew 22.02 mW against 29.35 mW in release 1.0, and the top with four partitions of part-power-1 135.68 mW. The hand-repeated threshold broadcast and the load-sized ``clk_trg`` taps and leaves of run record "Top power: threshold broadcast and clk_trg tree" were not carried into this build: with the source loaded once a row the broadcast's wires toggle on 16 edges a frame, and the sized tree spread the top's registers over 0.467 ns after the ECO.

Port registers at the partition's edge
--------------------------------------

Run part-power-2 (commit b1eed31, 5 threads) rebuilt the partition with the accumulators under one gate a lane. Its die came back to 1,559,680 um2 and sign-off read 30.37 mW, but one port register still missed:

::

    fail port_skew/func/slow_1p08V_125C/clk_trg: 0.54487 ns (at most 0.5), g_lane[0].u_lane.row[40]_reg/CLK at 3.245, mean 2.7; 1 of 362 port registers over

``row[40]`` ends scan chain 1 and drives ``scan_out[1]``, so it counts as a port register. It sits under the read path's row gate, whose branch runs through an ``sg13g2_buf_4`` driving 0.50 pF of trunk wire (0.80 ns of slew) and three levels below the gate. A trunk of ``sg13g2_buf_8`` over the small leaves (``-tree_buf``) took the tree's mean arrival from 2.70 to 2.36 ns and its latest register from 3.04 to 2.60 ns at the tree stage, but cost 1.0 mW by the estimate on part-power-2's own activity, which part-power-2's 30.37 mW could not carry. The ECO now counts a port register that arrives more than 0.40 ns after the port registers' mean at the slow corner, as the flow reads it with derates, as a miss and gives its leaf the next size. A sixth ECO round on part-power-2's layout took ``row[40]`` 0.06 ns earlier, and sign-off's clocks check then passed all ten items (run part-power-2e).

A make signoff of commit cb4ec28 (make-clean-6) was stopped at the partition's first ECO round, which equalled part-power-2's to the picosecond at 12 threads, since its sign-off would have failed the same item.

In the clean build make-clean-7 the same rule ran from the first ECO round, where the slew repair had already raised twelve clock buffers, and the leaf over ``row[40]`` went up twice. Sign-off still read 0.51053 ns against 0.5. The leaf was not the slow stage: the ``sg13g2_buf_4`` above the row gate drove 0.5 pF of trunk wire at 0.80 ns of slew, and its 0.59 ns and the 0.45 ns of the stage after it set the branch's lateness. The ECO now sizes up every stage of a late port register's clock path, through its gate, whose net reaches its loads with over 0.30 ns of slew, as well as the leaf. Two more ECO rounds of that rule on make-clean-7's partition (run part-power-3e) raised that buffer, left no late port register, and passed sign-off's clocks and slack checks with setup +0.357 ns (it was +0.098 ns) and hold +0.063 ns at the fast corner.

==============================  ============  ============  ============  =============
Partition                       make-clean-5  part-power-2  make-clean-7  part-power-3e
==============================  ============  ============  ============  =============
power (mW, sign-off)            36.68         30.37         30.38         --
setup, slow (ns)                +0.386        +0.071        +0.098        +0.357
hold, fast (ns)                 +0.064        +0.061        +0.063        +0.063
port skew (ns, at most 0.5)     0.28          0.545         0.511         passed
die (um2, goal 1,572,000)       1,571,400     1,559,680     1,559,680     1,559,680
==============================  ============  ============  ============  =============

Sign-off's power of make-clean-7 by group, against release 1.0 (the groups are those of ``scripts/power_breakdown.py``, summed):

===================================  ============  ============
Partition (mW)                       make-clean-5  make-clean-7
===================================  ============  ============
clock tree                           10.87         6.09
flip-flops                           10.46         8.97
history SRAMs                        9.14          9.14
repair buffers                       3.10          3.08
logic and other                      2.89          2.89
clock gates                          0.14          0.14
hold and delay cells                 0.06          0.07
total                                36.68         30.38
===================================  ============  ============

===================================  ============  ============
Top's own cells (mW)                 make-clean-5  top-power-4
===================================  ============  ============
repair and bus buffers               9.65          4.58
clock trees                          8.17          7.40
flip-flops                           6.33          4.80
background SRAMs                     3.44          3.44
logic and other                      1.06          1.10
hold and delay cells                 0.35          0.34
clock gates                          0.34          0.36
total                                29.35         22.02
===================================  ============  ============

The release build
-----------------

The clean build make-clean-9 of commit a389bf2 repeated make-clean-7's partition up to the first ECO round, where the late port register rule sized up two buffers above ``row[40]``. The partition passed sign-off (29 checks) at 30.39 mW, with setup +0.356 ns, hold +0.060 ns at the fast corner, port skew 0.479 ns and 111 ps of clock-pin slew at the typical corner. The top missed setup by 0.60 ns after its ECO, behind a chain of 28 ``rebuffer`` cells from the repair at global routing (run record "Clean builds of the closure"), so release 1.1 is not signed off. Sign-off's power check of make-clean-9's top read 144.70 mW with the four partitions, of which 23.13 mW in the top's own cells:

===================================  ============  ============
Top's own cells (mW)                 make-clean-5  make-clean-9
===================================  ============  ============
repair and bus buffers               9.65          4.85
clock trees                          8.17          8.25
flip-flops                           6.33          4.76
background SRAMs                     3.44          3.44
logic and other                      1.06          1.07
hold and delay cells                 0.35          0.40
clock gates                          0.34          0.37
total                                29.35         23.13
===================================  ============  ============

The top's clock trees draw a little more than in release 1.0, since its own registers wait behind a longer chain of delay cells for the partition's later tree. A global routing of make-clean-9's top with the chains taken out (``grt_remove_chains`` on) stopped OpenROAD with signal 11 in the repair, as in top-place-5 (run top-chain-1). The ECO now cuts such chains out of the database, and one more round with it on make-clean-9's top read setup +0.053 ns at sign-off (run top-chain-2, run record "Clean builds of the closure").

make-clean-10 of commit f43cbbb repeated make-clean-9's partition to the picosecond (30.39 mW) and read the top at 144.63 mW with its four partitions, 23.06 mW in its own cells, after the ECO of run record "Top clock balance and partition latency", section Release 1.1. The release note gives both levels' power by group against release 1.0 from the breakdown script's table "power by group".

What was not run
----------------

The accumulator groups of four columns behind one gate each, which would keep most of the column gates' saving at 12 gates a partition, were started as a test build and stopped for want of time. Their die read 1,571,357 um2 at the floorplan, 643 um2 under the goal. 

