Top clock root, scan_en bound and threshold registers
=====================================================

These runs of ``moonsnail_trg`` read the views of the partition rebuilt by a clean ``make`` (run part-clean-1), so the partition pins in the top's layout are those of the partition's GDS.

Clock root
----------

In top-route-2 the hand-built ``clk_trg`` tree balanced the top's registers against the partitions' latency (2.73 ns inside the partition, from the view's ``max_clock_tree_path``) tap by tap. Each of the 72 taps took its own chain of up to six ``sg13g2_dlygate4sd3_1`` and several ``sg13g2_buf_2`` near the clock pin, so two of the top's registers shared only the pin's buffer, and the 5% on-chip variation acted on about 5 ns of unshared clock path on either side. After the trees the worst ``clk_trg`` path read -0.59 ns with a launch clock 0.65 ns later than the capture clock, and the tree report read 3.46 ns of setup skew.

The pin now drives one run to each partition and SRAM, and one buffer for all of the top's own taps. The padding is done from the leaves up as before, so the wait for the partitions lands as a single chain ahead of that buffer, shared by every path between two of the top's registers. Each clock gate also drives one buffer beside it, since the kit has only ``sg13g2_slgcp_1`` and its output had driven up to eight registers over 250 um (0.42 ns of slew at the slow corner).

==================================  ================  ================
After the clock trees, slow corner  top-route-2       top-route-3
==================================  ================  ================
setup WNS                           -3.36 ns          +0.056 ns
setup TNS                           -2,263.5 ns       0.00
hold WNS (slow / fast)              +0.064 / +0.030   +0.084 / +0.030
top tree insertion                  5.71 ns           5.44 ns
==================================  ================  ================

The two background SRAMs hang on the root like the partitions and get the partitions' latency, so they are clocked about 2.7 ns ahead of the top's registers. This was already so in top-route-2 and is now stated in the tree hook.

scan_en bound
-------------

``scan_en`` had a budget of 25% of the ``clk_trg`` period against that clock's mean arrival, and a 7.0 ns bound (``-ignore_clock_latency``) into the ``clk_ring`` and ``clk_ro`` registers. The timer keeps the reference pin's arrival in the input's arrival, so the bound counted the top's ``clk_trg`` latency (3.86 ns in top-route-1's sign-off, 5.4 ns with the routed partition's views) as part of the delay. Budgets on all three clocks with ``-add_delay`` and false paths between them failed the sign-off command's early check (``constrained``: a crossing with no bound on the paths to about 2,800 scan-enable pins). ``scan_en`` now has the resets' form, a 7.0 ns bound from the pin to every register and no hold check, which the early check accepts with the note ``timed by set_max_delay alone, with no port budget: scan_en``. In top-route-3 the worst such path reads +2.69 ns at global route.

The shift mode had no bound on the handshake registers, so their functional inputs were timed against the other clock's edge with every clock at 40 ns, and hold failed by 2.53 ns (``config_hold[34]_reg`` to ``fetched_config[34]_reg`` in top-route-1). The shift mode now keeps the functional mode's bounds on those six groups.

Slew at the top
---------------

At global route in top-route-3, before this change, the threshold unit's product path ran through a ``sg13g2_nand3_1`` and a ``sg13g2_nand2_2`` driving 0.16 and 0.38 pF, at 2.11 and 1.86 ns of slew, which the kit's limit allows, and read -2.29 ns after repair. The top's repairs now work to a slew bound of 0.8 ns from detailed placement on. Global placement does not see the bound: with it, the timing-driven placer buffered virtually, placed differently, and global routing did not clear its overflow in 35 of 50 extra iterations (the run was stopped). Legalization after repair may move a cell up to 2,000 um across and 300 um up, because repair put three long-wire buffers over a partition in top-route-2 (DPL-0036).

top-route-3
-----------

Global route had no overflow. Setup read -4.69 ns on the global routes before repair and -1.44 ns after (TNS -36.6 ns, 44 endpoints): 35 of them are the threshold unit's ``sum_q`` and ``carry_q`` registers, the rest the background halves' ``difference_q`` and write-gate enables. Detailed routing took 9.4 minutes on 7 threads and ended with 0 violations and 0 antenna violations.

The product registers were placed beside the broadcast sources, 1,200 um north of the read registers that feed them (``u_background.left_word`` at y 401 to 438 um, over the upper SRAM, ``right_word`` at y 87 to 129 um, over the lower one). The lower SRAM's data reach the product logic only round the east end of the upper SRAM, which blocks Metal1 to Metal4, and the global routes took that detour (a select net from x 460 um to 817 um and back to 473 um). Placement parasitics do not see the detour, so global placement saw +0.20 ns on these paths.

========================  ==============  =============  ==============
Stage                     Setup slow      TNS slow       Hold slow/fast
========================  ==============  =============  ==============
global route, repaired    -1.437 ns       -36.6 ns       +0.043/-0.083
extracted, before ECO     -1.369 ns       -31.1 ns       -0.172/-0.110
after two ECO rounds      -1.059 ns       -24.2 ns       +0.233/+0.100
========================  ==============  =============  ==============

Threshold registers
-------------------

The product registers (``sum_q``, ``carry_q``, ``fresh_q``) are now a register block of the floorplan, placed through global placement about 50 um over the east end of the upper SRAM, so the product logic between the read registers and them stays there and only the 13-bit threshold travels north to the broadcast sources, through a stage with 1 ns of slack. In the run on that floorplan (top-route-4) global route read -3.84 ns before repair and -0.064 ns after (TNS -0.08 ns), hold -0.045 ns at the slow corner and -0.065 ns at the fast one.

Removing chains of rebuffer cells after the setup repair at global route stopped OpenROAD in that run (signal 11 in ``remove_buffers``, inside ``grt::GlobalRouter::removeNet``). The top skips that step at global route.
