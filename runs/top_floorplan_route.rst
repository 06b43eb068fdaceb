Top floorplan for global routing, and the first routed top
=========================================================

These runs of ``moonsnail_trg`` used the placed partition's timing views and abstract (``views_place``), so every figure that depends on the partition is an estimate. The top was rebuilt from the synthesis that keeps the west and east broadcast pipes' strobe registers apart.

Global route
------------

With the committed floorplan, global routing overflowed over the two background memories even at the reduced layer adjustments that the top then used (0.3, 0.2, 0.1 and 0.1). Both memories were placed with their pins in the channel between them, while the upper memory's logic was placed north of it, so every net of that memory left the channel through the 105 um corridor east of both and came back north. The layer adjustments are now the kit's usual 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5, as in the partition. Each variant below was global-routed on its placed database, without the clock trees, for 30 congestion iterations:

=======  ============================================================================  ==============
Variant  Change                                                                        Total overflow
=======  ============================================================================  ==============
v1       both memories with their pins turned north, 150 um between them               5,930
v2       pass-through bus repeated by hand, east blocks at the north end of the        1,353
         east band, west blocks split about the line, 250 um between the memories
v3       west band 1,000 um wide                                                       144
v4       register blocks 10 columns wide                                               592
v5       broadcast sources placed halfway up the west band                             2,095
v6       north margin 200 um                                                           1,466
v7       vertical channel closed to cells outside the crossing                         0 (route stage)
=======  ============================================================================  ==============

The congestion reports named three more causes once the memories were facing their logic. Repair put the buffers of all 129 pass-through bits at the same places, and the clusters (129 buffers within about 40 um) overflowed the horizontal channel and spilled into the partitions' area, which has no capacity. The bus is now repeated in ``moonsnail_trg_place_pre.tcl`` every 800 um, each bit in its own row of the channel, and its far loads (east register, east clock gate, scan link) hang on the last repeater. The broadcast sources feed both pipes, and from the line the route through the channel to the north-east pipes is exactly as long as the one along the north margin, so about 80 of their nets took the channel (v4). Once the sources stood halfway up the band, repair buffers on the straight line over a partition were legalized into the vertical channel between the north partitions, and their nets had to come down from the north margin to reach them (v5, v6). The vertical channel now holds no cell outside the crossing, and the clock tree hook treats each row of partitions with its vertical channel as one obstacle. The memories' Metal4 obstructions leave almost no vertical track across them in global routing (capacity 0 in most cells over the upper memory), so the lower memory's logic reaches the band through a corridor of about 200 um beside them, for which the west band grew from 900 to 1,000 um. The north margin grew from 150 to 200 um because it carries every bus between the west band and the east pipes, about 430 nets.

From the route stage log of v7::

    Total          3327070        748651           22.50%             0 /  0 /  0

Timing
------

The worst path after the trees in the earlier run (u_part0/res_count into u_record.pair_count, -1.70 ns) had an xor placed in the 20 um south margin under ``u_part2``, 1.6 mm from the partition pin. Repair neither sizes a block's output driver nor buffers the net behind it, so the partition's weak output drove 0.34 pF with 2.07 ns of slew. Every partition output now gets a buffer beside its pin before the placement repairs, and the south margin has a soft blockage. That path reads +2.77 ns at global route.

The ``scan_en`` bound into the ``clk_ring`` and ``clk_ro`` registers still fails. ``scan_en`` has its input delay against the mean ``clk_trg`` arrival (``-reference_pin``), and the timer adds that reference's arrival (3.4 to 4.1 ns) to the path, which ``-ignore_clock_latency`` removes for a register launch but not for an input delay. The bound then leaves 0.8 to 1.5 ns for a tree that must cross 3 to 4 mm of the die. Counting the capture latency instead (``set_max_delay`` without ``-ignore_clock_latency``) brings in the capture clock's setup uncertainty, 1.5 ns for ``clk_ring``, and still failed by 2.27 ns. An exception from the first ``scan_en`` buffer cut the port off and left the scan-enable pins of the ring and trigger registers unconstrained. The committed constraint is unchanged.

========================  ===================  ===================  ================  =========
Stage                     WNS slow (ns)        TNS slow (ns)        Hold (ns)         Overflow
========================  ===================  ===================  ================  =========
placement                 +0.03                0.00                 -0.65 (ideal)     --
clock trees               -2.28 (scan_en)      -885.3               +0.055 / +0.030   --
global route and repair   -3.16 (scan_en)      -2,417.6             +0.051 / -0.059   0
========================  ===================  ===================  ================  =========

The clock tree and global route rows were timed with the capture-latency form of the ``scan_en`` bound. Timed again with the committed constraint on the global route database, the worst path is the ``scan_en`` bound at -4.23 ns (TNS -2,816.9 ns), and the worst ``clk_trg`` path is -2.74 ns into ``u_background.u_right.difference_q``, through a chain of eight ``buf_4`` that repair built on one high-fanout select (0.65 ns each) and a launch clock 1.5 ns later than the capture clock.

Clock trees
-----------

Insertion at the slow corner on estimated wires, from the tree hook: ``clk_ro`` 2.764 ns (limit 2.7), ``clk_trg`` 4.136 ns, ``clk_ring`` 1.37 ns. On the extracted layout in the sign-off run, ``clk_ro`` reaches both stages at 2.60 ns (``pt_mid_data[65]_reg`` west, ``pt_out_data[117]_reg`` east), and the mean ``clk_trg`` arrival is 3.68 ns. The wider west band added about 0.06 ns to ``clk_ro``. Copies of the pass-through data gate, one for each 64 registers, took ``clk_ro`` to 2.89 ns, because ``sg13g2_slgcp_1`` then drove eight buffers, so the tree keeps one gate with two levels below it. ``clk_trg`` grew from 3.5 ns when its runs and taps had to keep out of the vertical channel.

Detailed route
--------------

Detailed routing ended with no router violation and one antenna violation (``net15899``, a scan link) after two rounds of diodes. Wire length is 5.40 m, on Metal2 0.74, Metal3 1.67, Metal4 1.53 and Metal5 1.46 m.

Sign-off
--------

The sign-off run read ``views_place`` for the partition and the routed partition's GDS. Its failures, apart from pending rows under which nothing fails any more:

==========================  ==============================================================================
Item                        Figure
==========================  ==============================================================================
setup, func, slow           -2.35 ns into ``u_background.u_right.difference_q[15]``, 831 endpoints, -876.7 ns
``scan_en`` bound           -2.07 ns into ``pt_mid_data[88]_reg`` (reference arrival 3.86 ns)
hold, func, fast            -0.004 ns, ``scan_in[16]`` to ``u_background.right_word[62]_reg/SCD``
hold, shift, slow           -2.53 ns, ``config_hold[34]_reg`` to ``fetched_config[34]_reg``, 122 endpoints
slew and capacitance        6 pins over slew (2.83 ns), 32 over capacitance (657 fF)
clocks                      ``clk_trg`` port skew 0.76 ns (limit 0.5), clock-pin slew 338 ps at typical
antenna                     ``net15899``, ratio 315.75 (limit 200)
lvs                         347 faults at the partition's edge, where the routed pins moved
==========================  ==============================================================================

The DRC decks of that run were stopped after 78 minutes, with three of the seven finished (no marker in any of them), so drc, levels, mutants, goals and record were not judged.

Not done in these runs: the rebuild on the routed partition's views, whose pins moved (for example from y 316 um to 646 um on the partition's edge), so the top's GDS, merged with the routed partition's GDS, does not connect at the partition pins; the ECO stage; extracted timing of the top outside the sign-off run.

Rebuild on the routed partition's views
---------------------------------------

Run top-route-2 rebuilt the top from its floorplan on the routed partition's views (run part-route-4), whose pins had moved. After the clock trees the slow corner read -3.36 ns (TNS -2,264 ns) and, on the global routes before repair, -5.38 ns (TNS -2,736 ns) with overflow 0. Repair at global route then inserted 107 buffers in 81 nets, and three of them could not be legalized:

::

    [INFO DPL-0034] Detailed placement failed on the following 3 instances:
    [INFO DPL-0035]  wire16911
    [INFO DPL-0035]  wire16927
    [INFO DPL-0035]  wire16923
    [ERROR DPL-0036] Detailed placement failed.

The stage stopped there, so the top has no routed layout on the routed partition's views yet. The next run has to find where repair put these long-wire buffers (most likely over a partition or in the closed vertical channel) and keep them on legal sites, and the setup misses above call for pipeline or placement changes on the top's long buses, not for repair alone.
