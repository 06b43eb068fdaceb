Partition clock insertion delay
===============================

``clk_trg`` reached the partition's registers 2.69 ns after its pin on average at the slow corner (1.08 V, 125 C), read on the routed database of a clean build of commit c7165c2 with its slow-corner SPEF. The registers spread from 2.34 to 3.19 ns (standard deviation 0.17 ns), and the four SRAM clock pins, which the tree hook clocks from the root, sat at 0.98 to 1.27 ns. The top waits for this latency on every path to a partition, with 5% on-chip variation acting on all of it.

Where the delay goes
--------------------

Every register path has the same four parts: the pin and the root buffer, the tree that feeds the 37 clock gates, the gate, and the gate's own tree. The arrivals below are at each clock cell's output on the routed database. The first row of each path is the pin's net, whose 0.30 ns is mostly the SDC's ``sg13g2_buf_4`` driving cell loaded by three tree inputs.

==============================  =====================  =====================  =====================
Stage                           latest (``row[127]``)  typical (``excess``)   earliest (``sum``)
==============================  =====================  =====================  =====================
pin net                         0.297                  0.297                  0.297
root ``sg13g2_buf_8``           0.551                  0.551                  0.551
delay buffers ahead of gate     4 (0.42 ns)            5 (0.63 ns)            none
tree levels ahead of gate       3                      3                      3
arrival at gate CLK             2.126                  1.689                  1.193
gate output                     2.412                  1.863                  1.377
levels behind gate              5                      5                      7
register clock pin              3.186                  2.638                  2.340
==============================  =====================  =====================  =====================

Cell delay dominates. Each ``sg13g2_buf_8`` stage costs 0.10 to 0.16 ns, and wire costs under 0.01 ns a stage except on the long runs to the gates. On the latest path the last buffer ahead of the gate sat 498 um from its driver (0.28 ns of wire), and the leaf ``sg13g2_buf_16`` drove three gates from 374 um away (0.15 ns of wire, then 0.29 ns in the gate). The gate's tree added five more levels of binary H-tree for 64 registers spread over 400 um.

Two tree settings set this. The tree builder puts the clock gates on its macro tree, whose default clustering groups them four to a buffer across the whole core (1,569 um diameter, 1,729 um of wire on average per gate). The slowest of those long gate branches then sets the target to which every other branch is padded with delay buffers (61 in the build). Behind each gate, the 60 um register cluster diameter split the widely placed lane and read-path registers into about three to a cluster, so a 208-register tree needed seven levels.

What was tried
--------------

The tree alone was rebuilt from the placed database in scratch sessions and read with placement parasitics. Grouping the gates within 200 um cut the mean by 0.25 ns, a 120 um register cluster diameter by a further 0.07 ns. With the gates grouped, a buffer distance of 200 um cut another 0.31 ns, but its H-tree branches then drove 16 sinks, over the kit's fanout limit of 8, so it was dropped. Adding ``sg13g2_buf_16`` to the buffer list changed the mean by 0.03 ns, and macro clusters of two within 100 um made it 0.04 ns worse.

The partition's tree hook now sets the 120 um cluster diameter and the 200 um macro clustering, and the partition was rerun from placement through the tree and global routing (run part-cts-1).

==============================  ======================  ======================
At global route, slow corner    clean build (c7165c2)   part-cts-1
==============================  ======================  ======================
register clock, mean            2.669 ns                2.270 ns
register clock, min to max      2.256 to 3.508 ns       1.922 to 2.697 ns
register clock, std. deviation  0.196 ns                0.117 ns
SRAM clock pins                 0.865 to 0.872 ns       0.867 to 0.871 ns
setup WNS, slow                 +0.415 ns               +0.444 ns
hold WNS, slow / fast           +0.192 / +0.029 ns      +0.192 / +0.032 ns
overflow                        0                       0
wirelength                      3,392,712 um            3,381,163 um
cells after repair              33,508                  32,958
slew violators                  2                       6
==============================  ======================  ======================

The latencies in this table were read after a fresh global route of each database with its parasitics estimated, the rest come from each run's own global-route report. The tree stage reported setup +1.296 ns and hold +0.128 / +0.030 ns after repair, against +1.286 ns and +0.069 / +0.030 ns before. The slew violators are all SRAM address and data pins of the second bank (``A_ADDR[5]`` at 0.52 ns against 0.38 ns, the others at the limit), the same misses as the clean build's ``A_ADDR[1]``, which the ECO stage buffers.

The SRAMs keep their clock at 0.87 ns, so their read paths lose about 0.4 ns of the early clock that they had; setup still closed with more slack at global route.

Not run
-------

Detailed routing, the ECO stage, extraction and sign-off were not run on part-cts-1, so the routed latency, the clock slew limit on the final layout and the views that the top reads are not yet checked with the new tree. The fast corner's latency was not read.
