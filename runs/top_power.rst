Top power: threshold broadcast and clk_trg tree
================================================

Release 1.0 (make-clean-5) draws 29.35 mW in the top's own cells at the typical corner with the workload's activity, of 176.05 mW with the four partitions. These runs take the threshold broadcast's repeaters out of repair's hands and size the taps and leaves of the hand-built ``clk_trg`` tree for their load. They were run from make-clean-5's global placement through global routing, and the last of them through routing and the ECO, on make-clean-5's partition views, with 4 threads. Every power figure below is an estimate from ``scripts/power_estimate.tcl`` with make-clean-5's activity, on placement parasitics at the tree stage and on global-route parasitics at the routing stage, unless it is marked as sign-off's.

Where the power went
--------------------

Sign-off's instance power of make-clean-5, with each repair buffer traced back through the buffers ahead of it to the register or port that drives it:

=======================================  ======  ========  ===========================
Cells                                    Count   mW        Net and activity
=======================================  ======  ========  ===========================
``wire*`` on ``source_thr_data``          1,114     4.88   208 bits, 2.8e7 toggles/s
``load_slew*`` on ``source_thr_data``       195     0.97   the same nets in the west band
``pass_bus_buffer_*``                       645     2.29   ``pt_mid_data``, 3.0e7 toggles/s
``wire*`` on ``source_fw_data``             323     0.17   64 bits, 3.3e6 toggles/s
``gain*``                                   925     0.82   pipe outputs to the partitions and logic
``clk_trg`` trunk, ``sg13g2_buf_16``         58     2.78   clock rate
``clk_trg`` taps, ``sg13g2_buf_16``          52     1.46   clock rate
``clk_trg`` leaves, ``sg13g2_buf_8``        321     1.20   mostly gated
``clk_trg`` buffers beside the gates        113     0.52   gated
=======================================  ======  ========  ===========================

The threshold chain shifted every cycle in release 1.0, so each of its 208 outputs changed about every fifth cycle, and each bit ran about 4 mm from the west band up to the north margin and along it to the east pipe's registers. Repair put an ``sg13g2_buf_8`` about every 570 um on these runs, a size that the path does not need, since it has a whole cycle. Of the 4.88 mW, 3.67 mW is switching, most of it in the wire itself, which no cell size changes. The ``gain*`` and ``source_fw_data`` repeaters toggle an order of magnitude less and were left alone.

The ``clk_trg`` taps are ``sg13g2_buf_16`` that each drive up to eight gates or stand-ins within 250 um, about 0.03 pF, and the leaves are ``sg13g2_buf_8`` over up to eight registers, about 0.04 pF. Both run at the size chosen for the trunk's 800 um runs.

Changes
-------

The place hook now builds the threshold broadcast as it builds the pass-through bus: for each ``east_thr_data`` register, the buffers on its input are removed and a chain of ``sg13g2_buf_4`` is placed along an L from the source register north to a row of the north margin and east to the register, one beside the source and one every 800 um or less (``thr_bus_repeat``, ``thr_bus_buffer``). The loads past the middle of the die hang on the last repeater, and the source keeps only its loads in the west band, which repair may buffer. The chain is held through the placement repairs and released after them like the bus. The first trial held the source's own net too, and 191 buffers of global placement were left on it (0.42 mW), so that net is no longer held.

::

    [INFO FLW-0063] threshold broadcast of 208 bits with 1186 repeaters
    [INFO RSZ-0038] Inserted 2351 buffers in 4071 nets.      (make-clean-5: 3600 buffers in 4279 nets)

In the tree hook, after the trunk is built, every tap and leaf takes the smallest of ``sg13g2_buf_4``, ``_8`` and ``_16`` that drives its pin loads and 1.2 times its estimated half-perimeter wire within 0.05 and 0.16 pF (``clock_trg_buffers``). Nets that reach within 20 um of a background SRAM, taps at a partition or SRAM, the buffer beside each gate or stand-in, and the trunk keep their cells:

::

    [INFO FLW-0073] clk_trg buffers by load: sg13g2_buf_4 314 sg13g2_buf_8 18 kept 28

Each exception comes from a trial:

* top-power-1 made the trunk ``sg13g2_buf_8`` and sized every tap and leaf by load, beside the SRAMs too. At global routing two leaves and a tap beside the SRAMs, sized on placement, drove 0.18 pF through routes round the SRAM and reached 0.36 ns of clock-pin slew at the slow corner, where release 1.0's ECO sized only ``sg13g2_buf_8`` leaves up. Two trunk runs there reached 1.0 and 0.9 ns of slew, and the spread of the registers' arrivals on the global routes grew from 0.81 to 1.26 ns.
* The buffers beside the gates set each branch's delay below its gate. In a tree-stage trial on top-power-1's placement, sized by load, they made branches differ by less than the smallest delay cell (0.12 ns), which the tree's padding cannot take out, and the spread at the tree stage grew from 0.33 to 0.41 ns. Kept at ``sg13g2_buf_8``, it was 0.36 ns.
* top-power-2 kept the nets near the SRAMs and sized the trunk too, with runs of 600 um as ``sg13g2_buf_8``. Its tree was the best balanced on the global routes (0.70 ns), but the threshold path into ``source_thr_data[206]`` was launched 0.15 ns after it was captured and setup stayed at -0.130 ns after repair. The trunk was therefore kept as released.
* A trunk that split its taps in two at each level instead of eight at once saved 0.36 mW at the tree stage and widened the spread there from 0.36 to 0.42 ns. It was tried at the tree stage only and not kept.

The power estimate needed three changes for the top. The activity file annotates every pin by name when it is sourced, so a repair buffer of a new run took the activity of the release's cell of the same name on another net (``wire15753``, on ``source_cfg_data[10]`` at 8.2e5 toggles/s, took 4.9e7). The script now reads only the file's table and leaves pins of cells named by a running count (``wire``, ``load_slew``, ``gain``, ``rebuffer``, ``split``, ``place``, ``hold``, ``input``, ``output``, ``clone``) to take their driver's activity. It also reports each clock's tree on its own, and the hand-placed bus repeaters as a group. On make-clean-5's final database with its typical SPEF it reads 29.27 mW against sign-off's 29.35 mW for the top's own cells. The partitions' instances carry no power in their views and read 0.

Figures
-------

make-clean-5 against top-power-3, the configuration of commit 225535d, at the tree stage and after global routing and its repairs:

=======================  =============  =============  =============  =============
                         make-clean-5   top-power-3    make-clean-5   top-power-3
                         tree           tree           routing        routing
=======================  =============  =============  =============  =============
clk_trg tree (mW)        6.60           5.51           6.61           5.52
clk_ro and clk_ring      0.74           0.74           0.74           0.74
bus repeaters            2.17           5.85           2.17           5.85
repair buffers           6.04           1.29           6.33           1.73
flip-flops               6.22           6.42           6.18           6.33
memories                 3.43           3.43           3.43           3.43
gates, delay, logic      1.58           1.57           1.60           1.59
total (mW, estimate)     26.78          24.81          27.05          25.19
setup slow / fast (ns)   +0.097/+2.14   +0.057/+2.12   +0.106/+2.13   +0.040/+2.15
hold slow / fast (ns)    +0.119/+0.033  +0.106/+0.033  +0.053/+0.030  +0.076/+0.030
overflow                 --             --             0              0
cells                    13,203         13,136         13,664         13,586
=======================  =============  =============  =============  =============

Cells count the top's own instances without ties, fillers and diodes. The design area at global routing fell from 6,777,519 to 6,761,537 um2. The threshold broadcast's share is the rise in bus repeaters less the fall in repair buffers and the rise in the source registers' switching, which now carry their west-band wire: about 0.9 mW. The tree's share is 1.1 mW, of which 0.6 mW in the taps and 0.3 mW in the leaves.

The three runs on global-route parasitics at the slow corner:

========================================  ============  ===========  ===========  ===========
                                          make-clean-5  top-power-1  top-power-2  top-power-3
========================================  ============  ===========  ===========  ===========
total (mW, estimate)                      27.05         24.20        24.58        25.19
clk_trg tree (mW, estimate)               6.61          4.62         4.97         5.52
setup after repair (ns)                   +0.106        +0.069       -0.130       +0.040
clk_trg register arrivals, spread (ns)    0.81          1.26         0.70         0.95
worst clock-pin slew (ns)                 0.271         0.363        0.229        0.305
clock pins over 0.18 ns, and their cell   8, _8         7 _4, 4 _8   8, _8        5, _8
========================================  ============  ===========  ===========  ===========

Repair at global routing aims at 0.05 ns of setup, so +0.040 ns is a miss of 10 ps on its own margin. Its worst path in top-power-3 is the enable of ``u_record.u_fifo.u_tail_gate``'s copies; the threshold path into ``source_thr_data[198]`` reads +0.11 ns. Make-clean-5 read +0.106 ns at this stage and +0.112 ns at sign-off after its ECO, which rebalances the tree on the extracted layout.

Routed and after the ECO
------------------------

top-power-3 was then routed (0 violations, 15 minutes at 4 threads), finished, and put through the Makefile's five ECO rounds, with the ECO's clock slew step as it stands after commit d53b1e9, which sizes ``sg13g2_buf_4`` up as well. On the extracted layout before the ECO the ``clk_trg`` branches read 4.129 to 4.983 ns, against 4.063 to 5.034 ns in make-clean-5:

::

    [INFO FLW-0096] clk_trg branches as extracted: 135, means 4.129 to 4.983 ns
    [INFO FLW-0093] 128 clock branches delayed
    round 2 slow  setup wns   0.223 tns     0.000  hold wns   0.241 tns     0.000  slew 21 cap 0 fanout 11  rerouted 61 nets, 0 router violations
    round 2 fast  setup wns   2.319 tns     0.000  hold wns   0.060 tns     0.000  slew 21 cap 0 fanout 11  rerouted 61 nets, 0 router violations

==============================================  ==============  ==============
After the ECO (flow's timing, extracted)        make-clean-5    top-power-3
==============================================  ==============  ==============
setup, func slow (ns)                           +0.112          +0.229
hold, func fast (ns)                            +0.060          +0.060
top's own power (mW, estimate with typ SPEF)    29.27           26.68
clk_trg tree (mW, estimate)                     7.40            6.37
clk_trg spread, slow (``check-clock-spread``)   0.206           0.467
farthest clk_trg port register from the mean    within 0.070    -0.111
flow slew count at slow                         0               20
==============================================  ==============  ==============

The 20 slew misses are all on one net, the enable of ``u_record.u_pipe_gate``'s copies with its 16 antenna diodes, at 1.57 ns against the flow's own bound of 0.8 ns; the kit's limits are met on every pin. The spread of 0.467 ns is a regression of the listed miss: the earliest registers are the handshake synchronizers (``status_acknowledge_reg``, 4.607 ns) and the latest ``u_record.u_fifo.tail_data[19]_reg`` (5.074 ns), and the ECO's delay cells did not bring the branches together as they did on the release tree. Its cause was not found. Until it is, the sizing of the taps and leaves is the first suspect, and the threshold broadcast does not touch the tree.

What was not run
----------------

On the RTL of commit 08b85f6, global placement and placement with these hooks were run once (4 threads, 5 minutes): the broadcast was built with the same 208 bits and 1,186 repeaters, and setup read +0.09 ns after the placement's repair. No later stage was run on that RTL.

Only top-power-3 went past global routing. Sign-off was not run on it, so sign-off's power, timing with its own extraction and its clock-pin slew are not known, and the clock-spread check was run at the slow corner only. The shift mode was not timed after the ECO, and the typical corner only by the ECO's report (setup +1.556 ns, hold +0.124 ns). All power figures use make-clean-5's activity. The threshold source now loads each pixel once a row instead of shifting every cycle (RTL of commit d53b1e9 and 08b85f6, not in these runs), which cuts the broadcast's toggling and with it most of the 0.9 mW that its repeaters save here, since most of that power is in the wire. With the top's own cells at about 26.7 mW after the ECO by the estimate, 2.6 mW below release 1.0, the target of 4 to 5 mW below release 1.0 is not reached by the flow alone; the remaining large items are the two buses' wires (about 4.8 mW of switching at the estimate), the tree's trunk (2.7 mW, mostly its 39 mm of wire at clock rate) and the registers' clock pins.

Commit b1eed31 took the top's place and tree hooks back to release 1.0's, so these figures describe commit 225535d and not the current flow. The estimate's changes stay.
