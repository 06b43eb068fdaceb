Top clock balance and partition latency
=======================================

The clean build of make-clean-1 missed setup at the top by 0.046 ns on ``pix_first`` into ``u_frame.gap_count[3]``. The top's own ``clk_trg`` registers arrived between 4.908 and 5.703 ns at the slow corner, and the port budgets count from their mean, so a port register clocked early loses that much of its budget. The trees of both levels were rebuilt, and the ECO now balances the top's tree on the extracted layout. The change was reviewed before it was built (Moonsnail-TRG design review, section Top clock tree).

Where the spread came from
--------------------------

The tree was balanced once, on placement parasitics. Two errors of that estimate set the spread after routing:

::

    stage                                       placement   extracted (slow)
    800 um buf_16 run on the north margin       0.122 ns    0.028 ns   wire
    buf_16 to a tap beside the lower SRAM       0.055 ns    0.236 ns   wire (detour round the SRAM)

The long runs are routed on the upper layers, which the estimate's clock resistance (2.49 ohm/um) does not see, so a register at the end of 5.6 mm of trunk (``trg_data``, via a group centre at x 2,837 um and back to x 991 um) came in 0.5 ns early. The wires round the background SRAMs detour, so registers there came in late. Gated registers also sat one buffer level deeper than ungated ones.

Changes
-------

The top's tree now puts every register two buffer levels below a clock gate or a stand-in buffer (``sg13g2_buf_1`` in place of a gate over up to 64 ungated registers), except under gates whose enable has an input pin in its fan-in, which keep only the levels their registers need (review finding DR15). Taps are grouped at the widest gap between neighbours, so that no group holds taps of two bands, and the tree stage pads to 0.05 ns instead of 0.10 ns.

The ECO measures each branch (a gate or stand-in with its registers, a partition or SRAM tap with the partitions' latency added) on the extracted layout. It takes delay cells of the tree stage out of late branches where few others share them, and puts a chain of delay gates or ``sg13g2_buf_2`` ahead of each early branch, chosen by their delay at the slow corner, in the first two of its five rounds. The last three rounds only repair, since trims in the fourth round of make-clean-2 left -0.44 ns of hold at the slow corner whose repair in the fifth cost 0.05 ns of setup. A new delay cell never takes the name of a removed one (round 2 of top-clock-1 stopped with DPL-0033 because a new cell took a removed cell's name, and with it its locked place).

The partition's tree builder grouped its 37 clock gates four to a buffer across the whole core and balanced every branch to the slowest. Gates are now grouped within 200 um and register clusters may reach 120 um (run record "Partition clock latency"), which took the mean register latency from 2.67 to 2.27 ns at global route (part-cts-1).

Runs
----

top-clock-1 rebuilt the top from the placement of make-clean-1 with the new tree and the ECO as it was developed, on the partition views of make-clean-1. part-clock-1 rebuilt the partition from its placement with the new tree and ran the ECO. Figures are at the slow corner with extracted parasitics unless marked.

=================================  ===============  =================  =============================
Top, ``clk_trg`` registers         make-clean-1     top-clock-1        top-clock-1
                                   final            before the ECO     after four ECO rounds
=================================  ===============  =================  =============================
arrival, earliest to latest        4.908 to 5.703   4.759 to 6.100     5.377 to 5.608
spread                             0.795 ns         1.341 ns           0.231 ns
farthest port register from mean   -0.444 ns        +0.158 ns          -0.083 ns
spread at the fast corner          0.363 ns         0.739 ns           0.226 ns
setup WNS (sign-off)               -0.046 ns        --                 +0.208 ns
hold WNS, fast corner (sign-off)   +0.011 ns        --                 +0.064 ns
=================================  ===============  =================  =============================

After a fifth round with a trim of ``sg13g2_buf_1`` ahead of a clock gate, the spread grew to 0.268 ns: the cell delayed 0.24 ns there, not the 0.09 ns assumed, and ``u_frame.depth`` came in late. ``sg13g2_buf_1`` is no longer a trim cell.

part-clock-1 read +0.597 ns of setup and +0.067 ns of fast-corner hold at sign-off (``--only timing``), against +0.190 ns and +0.048 ns in make-clean-1. Its extracted setup before the ECO was -0.664 ns, which the ECO's sizing repaired in one round.

The clean build of the committed scripts is run make-clean-2 (runs table and README).

Release 1.1: the spread of make-clean-9
---------------------------------------

make-clean-9's own check read the top's ``clk_trg`` registers from 5.213 to 5.717 ns at the slow corner (0.504 ns; release 1.0 0.206 ns, bound 0.200 ns) and from 3.281 to 3.608 ns at the typical corner (0.328 ns, bound 0.250 ns). The arrivals below were read per branch (a clock gate or stand-in with its registers) on make-clean-9's final layout with its extracted parasitics, by a script of the session that is not part of the flow.

Where the branches part:

* Every one of the 155 branches of the top's own registers runs through the same cells up to ``clk_trg_buffer_595`` (2.91 ns at the slow corner): the root's three ``sg13g2_dlygate4sd3_1`` and the six ``sg13g2_buf_2`` after them, which wait for the partition's later tree, are common to every path between two of the top's registers and spread nothing.
* Before the ECO, the branches read 4.559 to 5.535 ns on the extracted layout (FLW-0096 in the first round), about as wide as release 1.0's 4.063 to 5.034 ns. The tree stage's balance on placement parasitics is no worse than in release 1.0.
* After the first round's trims, 135 branches lay between 5.2 and 5.45 ns, and 20 lay from 5.45 to 5.72 ns. All 20 late branches sit behind a trim of that round, and 16 of them are the background unit's column gates (``g_column[*].u_column_gate``), new in release 1.1, which stand close together beside the background SRAMs. Their trims were legalized 63 to 81 um from their gates, and a delay gate that drives such a wire took more than its listed delay: ``sg13g2_dlygate4sd1_1`` 0.30 to 0.38 ns against 0.23, ``sg13g2_dlygate4sd2_1`` 0.38 to 0.50 ns against 0.32. ``u_record.u_best_gate`` was the latest branch (5.713 ns), behind a ``dlygate4sd2_1`` 70 um from its gate.
* At the typical corner the column gates came in 0.13 ns after the median branch (3.500 against 3.367 ns).

The regression therefore comes from the ECO's first-round trims landing away from their gates in the one crowded spot that release 1.1 added, with only the first round allowed to place or change trims. The spread of the pass-through stages' ``clk_ro`` arrivals (0.107 ns at sign-off) came from the same rule: the first round read the stages 0.092 ns apart, under the ECO's limit of 0.100 ns, trimmed nothing, and the later rounds' repairs moved them.

Attempts
~~~~~~~~

Each attempt ran the ECO's five rounds from make-clean-9's routed top (``5_2_route.odb``, through the finish stage again) on make-clean-9's partition, with the ECO of commit 638b6e3 (rebuffer chains cut) and the change named; the spreads are the project's ``check-clock-spread`` on the ECO's own extraction, and setup and hold are sign-off's (``--only slack,clocks,electrical``) where it ran.

=========================================================  ===============  ===============  ===============  ===============
                                                           top-bal-1        top-bal-2        top-bal-3        top-bal-4
=========================================================  ===============  ===============  ===============  ===============
``clk_trg`` branch means after the swaps (ECO, slow)       5.178 to 5.410   5.170 to 5.415   5.172 to 5.415   5.181 to 5.423
``clk_trg`` spread, slow                                   0.238 ns         --               0.246 ns         0.384 ns
``clk_trg`` spread, typical                                0.168 ns         --               0.182 ns         0.300 ns
``clk_trg`` spread, fast                                   0.162 ns         --               0.162 ns         0.237 ns
``clk_ro`` stages apart, slow (insertion)                  0.011 (2.748)    --               0.008 (2.599)    0.013 (2.590)
setup WNS, sign-off                                        +0.033 ns        --               -0.017 ns        +0.100 ns
hold WNS at the fast corner, sign-off                      +0.082 ns        --               +0.085 ns        +0.086 ns
=========================================================  ===============  ===============  ===============  ===============

* top-bal-1: from the second round to the third, a branch more than 0.05 ns off the median takes the one change to its own trims that leaves it nearest (another cell of the trim list in the same place, or the trim taken out). The 20 late branches came back, and the spread fell from 0.504 to 0.238 ns. The ``clk_ro`` balance, still a single ``sg13g2_buf_2`` at a limit of 0.05 ns, swung from +0.092 to -0.081 and back, and the third trim took insertion to 2.748 ns, over the limit of 2.7 ns. Setup at sign-off was +0.033 ns, on ``u_background.row_fresh_reg`` to ``u_background.u_right.ram_write_data[63]``.
* top-bal-2: the first round's trims also take a cell of the list for the wire from where the legalizer put them (18 of them swapped, for example ``dlygate4sd1_1`` to ``buf_2`` 67 um from its gate). Its branches after the first round read 5.173 to 5.592 ns (5.183 to 5.688 in top-bal-1), and 5.170 to 5.415 after the third. The run was stopped in its fifth round by a command of the session aimed at another run, so it has no final figures.
* top-bal-3: a trim's delay is read from its input to the input that it drives, since a delay gate's wire shows only at the far end; a branch without a trim that is early by more than 0.10 ns takes a new one in the second round; and the ``clk_ro`` trim is the cell (``buf_8`` 0.13 ns, ``buf_2`` 0.165, ``buf_1`` 0.19 ns, each measured ahead of a stage's tap in top-bal-1) or the swap or removal of a trim in place that leaves the stages nearest. The ``clk_ro`` stages came to 0.008 ns apart with insertion 2.599 ns. ``clk_trg`` stayed at 0.246 ns: the second round took the trims out of five column gates, and removing them gained 0.05 ns more than measured, which left those gates 0.10 to 0.13 ns early with no further round to add cells; four branches behind a single ``dlygate4sd3_1`` stayed 0.09 to 0.11 ns late, since the next cell down is 0.30 ns shorter. Setup at sign-off was -0.017 ns on the same path as in top-bal-1: the data path was 0.045 ns slower after the ECO's routing, and it spends 0.70 ns in ``row_fresh_reg`` (an ``sg13g2_sdfrbpq_2``, the largest register in use) driving 178 fF and 0.51 ns in an ``sg13g2_nand2_2``, which has no larger size, driving 124 fF.
* top-bal-4: top-bal-3 with new trims allowed to the third round and swaps to the fourth, and a stage of a path under the ECO's setup floor (0.05 ns) whose driver is a register or a gate without a larger size, driving 60 fF or more in 0.35 ns or more, hands its loads to an ``sg13g2_buf_16`` beside its pin. The first round buffered ``row_fresh_reg``, the ``nand2_2`` after it and one ``nor2_2``, and the second one more register; setup at sign-off came to +0.100 ns and hold at the fast corner to +0.086 ns. The branches came to 5.181 to 5.423 ns, but the register spread read 0.384 ns: an antenna diode that the first round's antenna repair put on a leaf net of ``u_background.u_left``'s write gate made nine loads on it, the fan-out split of the ECO put a buffer ahead of half of them, and four registers came 0.14 to 0.38 ns after the others. Without those four, the spread read 0.248 ns at the slow corner and 0.177 ns at the typical one. Sign-off does not count a diode in the fan-out, so the split no longer counts diodes either.

The clean build of all four attempts' changes is run make-clean-10 (run record "Clean builds of the closure").

What limits the spread
~~~~~~~~~~~~~~~~~~~~~~

Each attempt left the branches between about 5.17 and 5.42 ns at the slow corner. At both ends sit branches that a change to their own trims cannot bring within 0.05 ns of the median: the cells of the trim list are 0.09 to 0.30 ns apart, a branch behind one ``dlygate4sd3_1`` that is 0.1 ns late has no shorter cell nearer than 0.30 ns, and a trim taken out or put in where the legalizer finds room moves its branch up to 0.05 ns more than measured or guessed. Three other remedies were read against these figures and not built: the delay chain at the root and the serial ``buf_2`` runs are common to all 155 branches, so neither a matched delay there nor a shorter partition latency spreads or gathers them, and the tree stage's own spread before the ECO (0.98 ns) was release 1.0's (0.97 ns), which the ECO corrected to 0.206 ns there with one round of trims in a less crowded layout.

