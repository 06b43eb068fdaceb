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

top-route-4
-----------

Detailed routing took 9.4 minutes and ended with 0 violations. Two ECO rounds (sizes, slew and capacitance drivers, SRAM input buffers, hold) followed:

::

    extracted    slow  setup wns   -0.638 tns     -3.976   hold wns    0.247 tns      0.000
    extracted    fast  setup wns    2.368 tns      0.000   hold wns    0.064 tns      0.000
    repaired     slow  setup wns    0.027 tns      0.000   hold wns    0.247 tns      0.000
    repaired     fast  setup wns    2.401 tns      0.000   hold wns    0.101 tns      0.000

The sign-off run on that layout passed 28 checks, DRC and LVS included, and failed only on the pending rows of slack and electrical, under which nothing failed any more: setup +0.057 ns (func, slow), hold +0.007 ns (fast), IR drop 0.39% (4.7 mV), clock-pin slew 98 ps at typical, port skew 0.44 ns. The shift mode's removal check was met there because the reset pins had become bounded (below).

Shift-mode resets
-----------------

In top-route-3 the shift mode failed removal at the reset synchronizers' first stage (``rst_trg_n`` to ``u_trg_reset.stage1_reg/RESET_B``, -0.317 ns slow, -0.122 ns fast), because the pins were budgeted like data inputs with a zero minimum delay against the mean clock arrival. The reset pins stay inactive while the chains shift, so the shift mode now bounds them from the pin as the functional mode does.

clk_ro stage balance
--------------------

The project's clk_ro check on top-route-4 read the west stage 0.142 ns later than the east one at the slow corner (tolerance 0.100 ns; 0.096 at typical, 0.054 at fast), with the worst insertion 2.583 ns against the limit of 2.7 ns. The tree is balanced on placement parasitics in the clock tree hook. The ECO now measures both stages on the extracted layout and, past the tolerance, puts an ``sg13g2_buf_2`` ahead of the earlier stage's tap buffer:

::

    [INFO FLW-0090] clk_ro stages on the extracted layout: west 2.566 ns, east 2.431 ns
    [INFO FLW-0091] sg13g2_buf_2 ahead of the east stage's tap clk_ro_buffer_9, for 0.135 ns
    (next round)
    [INFO FLW-0090] clk_ro stages on the extracted layout: west 2.565 ns, east 2.587 ns

This was run as two further ECO rounds on the database of top-route-4, so its final layout had four rounds, the first two without the hook. A clean ``make`` runs two rounds with the hook in the first; that sequence was not run in this session.

Flat timing check
-----------------

The project's flat timing check failed on top-route-4 for two causes in the check itself. It counted 1,464 drivers without parasitics, all of them outputs without a load (the partition's clock tree dummy loads, ``clkload*``, and unused outputs), which extraction leaves without a net to annotate. And it timed the port paths, whose budgets count from the mean clock arrival at the registers: flat, that mean takes in the partitions' 54,000 registers, which the sign-off command leaves out as a block's, so the reference moved 0.6 ns early at the fast corner and port hold read -0.153 ns. The check now leaves loadless drivers and port paths out and says how many, and judges every path between registers and macros. Its case with doubled clock frequencies still fails it.

Sign-off of top-route-4
-----------------------

With the balance step the sign-off run passed every check (``signoff run signoff/moonsnail_trg.toml --record``, 30 minutes, 30 checks passed, DRC and LVS clean):

::

    figures: ... cell_area_um2=4.116e+05 wire_length_um=5.769e+06 power_mw=186 period_ns=7.142 setup_slack_ns=0.056917 hold_slack_ns=0.007616 timed_endpoints=18209 exceptions=33 excepted_endpoints=7276 max_delays_ns=7
    SIGNOFF PASS moonsnail_trg: 30 passed; not applicable: frozen, rebuilt, faults, record

A second run without ``--record`` (29 minutes) passed 31 checks, the record among them, with the same figures. IR drop read 0.39% (4.7 mV), the clock-pin slew 98 ps at typical, and the port skew 0.44 ns (within 0.5 ns with macros). The project's own checks on this layout all passed: flat timing (func slow setup +0.053 ns and hold +0.247 ns between registers, func fast hold +0.002 ns, the same in the shift mode), clk_ro (2.594 ns worst, stages 0.015 ns apart at the slow corner), TopMetal2 spacing on both GDS files, IR shares (0.54% of 3%), scan shift through all 20 chains of the top and the 4 of the partition, the four-state reset simulation, the floorplan targets on both final databases and the withdrawn macro.

Fast-corner hold is the thinnest margin: +0.008 ns at sign-off where the flow read +0.101 ns. The ECO repairs hold to 0.10 ns, which covers the difference on this layout only just.

Clean make signoff (commit a1bab7f)
-----------------------------------

``make signoff`` was started on a fresh clone of commit a1bab7f with an empty build folder. The partition's layout came out bit-identical to part-clean-1 (same DEF, same ECO report), and the top's global route equalled top-route-4's (-0.064 ns after repair). The top's ECO then ran its two rounds with the clk_ro step in the first (west 2.558 ns, east 2.423 ns, one ``sg13g2_buf_2`` ahead of the east tap, then 2.564 and 2.586 ns). The sign-off run of that top, started by hand with its own output folder, failed setup:

::

    fail setup/func/slow_1p08V_125C: -0.045588 ns (at least 0), pix_first to u_frame.gap_count[3]_reg/D; 5 of 10057 endpoints miss, by 0.1938 ns in all

The path is the pixel input budget (3.2 ns against the mean ``clk_trg`` arrival, the reference pin ``u_pipe_west.thr_row[3]_reg`` at 5.32 ns) into a register whose gate branch is clocked 0.61 ns before that mean. The flow's ECO, timing both corners in one session, read +0.034 ns on the same layout, and a third round run by hand (the Makefile's command, log ``6_eco_3.log``) sized only slew drivers and left the path as it was, so the third round was not kept. The own checks on this top passed where they ran before the run was stopped (flat timing, clk_ro, TopMetal2 spacing, scan shift of the partition). The DRC of this top, the make target's own second run of it and the rest of its checks were stopped.

So a clean ``make signoff`` does not yet sign off the top: the signed-off top is top-route-4, whose four ECO rounds happened to leave this path at +0.057 ns. The cause to remove is the 0.6 ns spread of the top's own ``clk_trg`` leaves (sign-off's clock skew 0.75 ns) against port budgets that count from their mean, and the flow's port reference, which differs from sign-off's by about 0.08 ns here.
