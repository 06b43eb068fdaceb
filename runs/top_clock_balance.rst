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
