Moonsnail-TRG releases
======================

Release 1.0
-----------

Release 1.0 is commit 857ec9b, built and signed off by run make-clean-5: one ``make signoff`` on a fresh clone of that commit with an empty build folder, neither stopped nor moved. The installed sign-off command gave SIGNOFF PASS on ``track_partition`` (29 checks) and on ``moonsnail_trg`` (30 checks), and ``signoff run --release`` passed on both (30 and 31 checks). The RTL is the one frozen at commit e80b002.

Figures
~~~~~~~

All figures are sign-off's on make-clean-5, except where an own check is named.

=====================================  ============================  ============================
Figure                                 ``track_partition``           ``moonsnail_trg``
=====================================  ============================  ============================
setup slack, slow corner               +0.386 ns                     +0.112 ns
hold slack, fast corner                +0.064 ns                     +0.060 ns
flat timing across the hierarchy       --                            setup +0.112 ns, hold +0.060 ns (``check-flat-timing``)
shift mode, ``scan_en`` timed          setup +20.95, hold +0.064 ns  setup +2.82 ns, hold +0.060 ns; flat, ``scan_en`` to all 16,156 scan enable pins: setup +22.42 ns, hold +0.652 ns
placed cells                           33,498                        18,785, and four partitions
standard-cell area                     519,187 um2                   400,632 um2
die                                    1,528.3 x 1,028.2 um          4,557.1 x 2,381.4 um
static IR drop                         0.14%                         0.79% (9.4 mV)
power (workload activity)              36.7 mW                       176 mW
clock skew, port skew                  0.52 ns, 0.28 ns              0.20 ns, 0.15 ns
clock-pin slew, typical corner         120 ps                        106 ps
mutants killed, control mutants        100%, 100%                    100%, 90%
line and branch coverage               100%, 100%                    100%, 99.5%
DRC, LVS, router violations            clean, clean, 0               clean, clean, 0
=====================================  ============================  ============================

The frame interval is 320 cycles and the record latency 337 cycles in the bench's workload, against the specification's 350. ``check-views`` passes at the slow, typical and fast corners of both levels, and ``check-handoff-sdc`` reads sign-off's setup and hold from every hand-off SDC at every corner of both modes and levels. Each of the 15 bad cases of ``make check-bad`` fails its check on make-clean-5's layouts.

Hand-off
~~~~~~~~

``make views`` writes each level's hand-off into ``build/<level>/handoff/``. Every file is listed in ``manifest.txt`` with its SHA-256 checksum, size, source, and the commit and build that made it.

=================================  ======================================================================
File                               Content
=================================  ======================================================================
``<level>.odb``                    routed and filled OpenROAD database after the ECO
``<level>.gds``                    layout, with the kit's cells and memories merged
``<level>.def``                    routed DEF
``<level>.lef``                    abstract, with pins and obstructions on every routing layer
``<level>_<corner>.lib``           Liberty timing model of the functional mode, one per corner
``<level>.v``                      routed netlist
``<level>_<corner>.spef``          extracted parasitics, one per corner
``<level>_<mode>_<corner>.sdc``    constraints of each mode (``func``, ``shift``), with the port budgets' reference resolved for each corner
``manifest.txt``                   checksum, size and source of every file, with the commit and build
=================================  ======================================================================

The corners are ``slow`` (1.08 V, 125 C), ``typ`` (1.20 V, 25 C) and ``fast`` (1.32 V, -40 C). The top's views include the partitions' own clock trees, and each hand-off SDC holds only with the netlist, Liberty and SPEF of its corner. The register map is given in Moonsnail-TRG interface, section Register map, and is checked against the RTL by ``scripts/check_register_map.py``. Ports, budgets, clocks, resets, power and scan are given in Moonsnail-TRG integration notes.

Listed misses
~~~~~~~~~~~~~

``check-clock-spread`` is the one listed miss. At the slow corner the top's ``clk_trg`` registers arrive over 0.206 ns against the project's bound of 0.200 ns, and the farthest ``clk_ring`` port register lies 0.125 ns before that clock's mean against 0.100 ns. The typical and fast corners pass. Sign-off's own clock checks pass (skew 0.20 ns, port skew 0.15 ns). The top's tree is balanced on placement parasitics, which misjudge long runs on the upper layers by up to 0.5 ns, and the ECO's delay cells delay what the legalizer's placement gives them. Three attempts at the tree and the ECO took the spread to 0.231, 1.186 and 0.308 ns, and the floorplan of this release to 0.206 ns (run record "Top clock balance and partition latency"). ``clk_ring`` is built by the tree builder alone.

The known weaknesses, among them two control mutants of the top that are argued but not proved harmless, are listed in the README and in Moonsnail-TRG integration notes, section Known weaknesses.

Rebuilding
~~~~~~~~~~

The release is rebuilt from the repository alone with ``make signoff`` in a clean checkout, given the tools named in the README, the IHP SG13G2 kit in ``$PDK_ROOT`` and the platform files in ``$FLOW_HOME/platforms/ihp-sg13g2``. A stage is redone when the content of its inputs changes, so a second ``make signoff`` in the same folder repeats only sign-off and the checks. ``make views`` gives the hand-off, ``make check-all`` and ``make check-bad`` the project's own checks and their bad cases, and ``signoff run signoff/<level>.toml --release`` the release bars. make-clean-5 ran the flow and the top's sign-off at 12 threads, and the flow repeats exactly at a fixed thread count. The wall-clock time of each stage of make-clean-5 is given in run record "Clean builds of the closure".

Release 1.1
-----------

Release 1.1 lowers the block's power at the same function, clocks and sign-off. It is commit f43cbbb, built by run make-clean-10: one ``make signoff`` on a fresh clone of that commit with an empty build folder at 12 threads, neither stopped nor moved. The installed sign-off command gave SIGNOFF PASS on ``track_partition`` (29 checks, its power goal among them). On ``moonsnail_trg`` it failed only the electrical check, on one pin at the slow corner in both modes (2.57 ns of slew against 2.507 ns), and passed the other 29 checks, its power goal and setup among them. ``signoff run --release`` on make-clean-10's build passed on ``track_partition`` (30 checks) and failed on ``moonsnail_trg`` on the same electrical item alone (30 passed). Release 1.1 is therefore not signed off, and release 1.0 stays the signed-off release. The figures below are make-clean-10's and show what the release reaches; the miss and its fix are under Misses.

Changes
~~~~~~~

==================================================  ==========================================================================
Change                                              Reason
==================================================  ==========================================================================
partition clock tree of ``sg13g2_buf_2`` and        the tree of ``sg13g2_buf_8`` drew 10.9 mW of the partition's 36.7 mW
``_4``, trunk buffers 150 um apart, no dummy loads  (run record "Power breakdown of release 1.0")
partition boundary groups loaded with their         ``threshold_data`` and ``write_data`` loaded on every edge for 1.47 mW
strobes
top threshold source loaded once a row, one         the chain shifted on 256 edges a frame through 4 mm nets and 1,309
register a pixel                                    repeaters, 7.56 mW of the top's own 29.35 mW
ECO sizes up the clock path of a late port          the smaller tree left a scan chain's last register over the port skew
register                                            bound
ECO cuts chains of four or more ``rebuffer``        a chain of 28 left make-clean-9's top 0.59 ns short of setup
cells out
ECO buffers a register or gate without a larger     ``row_fresh_reg`` spent 0.70 ns driving 174 fF on the top's worst path
size that drives a long wire on a setup path        once the chain was cut (run top-bal-3)
ECO measures the top's clock trims in its later     make-clean-9's first-round trims, legalized away from their gates,
rounds and swaps them in place                      spread the top's registers over 0.504 ns
ECO picks the ``clk_ro`` trim that leaves the       make-clean-9 read the stages 0.092 ns apart, trimmed nothing at a limit
stages nearest, at half the tolerance               of 0.100 ns, and sign-off read 0.107 ns
ECO counts no antenna diode as a clock load         a diode on a leaf made a split that clocked four registers 0.38 ns late
                                                    (run top-bal-4)
==================================================  ==========================================================================

What is seen at every port is unchanged, and the records stay cycle-identical to the reference model on the unchanged bench and workload. The RTL changes were reviewed as Moonsnail-TRG design review, section Power changes of release 1.1, describes; the ECO's changes are recorded in run record "Top clock balance and partition latency", section Release 1.1.

Figures
~~~~~~~

Release 1.0's figures are sign-off's on make-clean-5, release 1.1's on make-clean-10, except where an own check is named.

===============================  =================  =================  =================  =================
Figure                           partition 1.0      partition 1.1      top 1.0            top 1.1
===============================  =================  =================  =================  =================
setup slack, slow corner         +0.386 ns          +0.356 ns          +0.112 ns          +0.074 ns
hold slack, fast corner          +0.064 ns          +0.060 ns          +0.060 ns          +0.085 ns
flat setup, slow (own check)     --                 --                 +0.112 ns          -0.407 ns, open
flat hold, fast (own check)      --                 --                 +0.060 ns          +0.060 ns
shift mode setup, slow           +20.95 ns          +20.75 ns          +2.82 ns           +3.17 ns
shift mode hold, fast            +0.064 ns          +0.060 ns          +0.060 ns          +0.085 ns
power (workload activity)        36.68 mW           30.39 mW           176.05 mW          144.63 mW
top's own cells                  --                 --                 29.35 mW           23.06 mW
placed cells                     33,498             32,927             18,785             19,593
standard-cell area               519,187 um2        503,237 um2        400,632 um2        419,760 um2
die                              1,528.3 x 1,028.2  1,522.6 x 1,024.4  4,557.1 x 2,381.4  4,545.6 x 2,373.8
static IR drop                   0.14%              0.115%             0.79%              0.57%
clock skew                       0.52 ns            0.82 ns            0.20 ns            0.24 ns
port skew                        0.28 ns            0.48 ns            0.15 ns            0.14 ns
clock-pin slew, typical          120 ps             111 ps             106 ps             137 ps
clk_trg spread, slow (own)       --                 --                 0.206 ns, listed   0.248 ns, listed
clk_trg spread, typical (own)    --                 --                 0.164 ns           0.177 ns
clk_ro stages apart, slow (own)  --                 --                 0.060 ns           0.013 ns
clk_ro insertion, slow (own)     --                 --                 2.516 ns           2.550 ns
mutants, control mutants         100%, 100%         100%, 100%         100%, 90%          100%, 90%
line and branch coverage         100%, 100%         100%, 100%         100%, 99.5%        100%, 99.5%
DRC, LVS, router violations      clean, clean, 0    clean, clean, 0    clean, clean, 0    clean, clean, 0
electrical (slew, cap, fanout)   pass               pass               pass               1 pin over slew
frame interval, record latency   320, 337 cycles    320, 337 cycles    320, 337 cycles    320, 337 cycles
===============================  =================  =================  =================  =================

make-clean-10's own checks (``make check-all``) passed ``check-clk-ro``, ``check-views`` at all three corners of both levels, ``check-handoff-sdc``, ``check-tm2``, ``check-ir-shares``, ``check-fourstate``, ``check-scan-shift``, ``check-supply-sources`` and ``check-antenna-strict`` (one net at a ratio of 200.3 at a partition's edge, within the 220 that may stand), and failed ``check-flat-timing`` at the slow corner in the func mode and ``check-clock-spread`` at the slow corner, both listed below. Each of the 16 bad cases of ``make check-bad`` failed its check on make-clean-10's layouts.

Power by group
~~~~~~~~~~~~~~

Sign-off's power at the typical corner with the bench's workload activity, grouped by ``scripts/power_breakdown.py`` (table "power by group") on each run's build folder, as in run record "Power breakdown of release 1.0":

============================  =============  =============  =============  =============
Group (mW)                    partition 1.0  partition 1.1  top's own 1.0  top's own 1.1
============================  =============  =============  =============  =============
clock tree                    10.875         6.100          8.168          8.179
flip-flops                    10.460         8.972          6.334          4.758
SRAMs                         9.145          9.145          3.441          3.442
repair, port and bus buffers  3.228          3.180          10.133         5.295
clock gates                   0.141          0.136          0.339          0.371
hold and delay cells          0.036          0.041          0.226          0.291
logic and other               2.792          2.820          0.708          0.726
total                         36.676         30.393         29.350         23.063
with four partitions          --             --             176.055        144.635
============================  =============  =============  =============  =============

Release 1.0's columns are make-clean-5's and release 1.1's make-clean-10's. The partition's power fell by its clock tree (smaller cells, no dummy loads) and its boundary registers (loaded with their strobes); the top's by the threshold source's repeaters and registers, which no longer shift on 256 edges a frame.

Misses
~~~~~~

* The top's electrical check (sign-off), and ``check-flat-timing`` at the slow corner (own check): the net from ``u_pipe_west.thr_data[139]_reg`` in the west band to ``u_part2``'s ``thr_data[139]`` runs 4.7 mm by way of repeaters that the repair at global routing put at the die's east end, and the ECO's slew repair stacked four ``sg13g2_buf_16`` beside the driver there, each taking over the whole wire (1.02 pF). The antenna diode beside the partition pin then saw 2.57 ns of slew (limit 2.507 ns), and the flat path into ``u_part2``'s ``threshold_data[139]_reg`` missed setup by 0.407 ns. The views' sign-off passed that path, since the partition's Liberty view sees only the pin. make-clean-9 had the same structure on a shorter route and passed. The ECO now places such a buffer half-way to its loads where they lie more than 400 um from the driver; a sixth ECO round with it on a copy of make-clean-10's top passed sign-off's electrical, slack and clocks checks and the flat timing (run top-slew-1, run record "Clean builds of the closure"). A clean build with that rule (run make-clean-11, commit 5b4491f) misses the same check on another net, 4.567 ns at ``wire18670/A`` (7 pins over at the slow corner), where one repeater drives loads in three directions and the single half-way buffer splits none of its branches; that miss is listed in signoff/pending.
* ``check-clock-spread``: the top's ``clk_trg`` registers arrive over 0.248 ns at the slow corner against the project's bound of 0.200 ns (release 1.0: 0.206 ns). The typical (0.177 ns) and fast corners pass, and so does every port register's distance from its clock's mean. Three attempts on make-clean-9's layout are recorded in run record "Top clock balance and partition latency", section Release 1.1, with what limits the spread: the trim cells are 0.09 to 0.30 ns apart against a limit of 0.05 ns, and a trim put in or taken out where the legalizer finds room moves its branch up to 0.05 ns more than measured.

The clock spread is listed in signoff/pending with its attempts. The top's slew miss is listed there too, with make-clean-11's figure: 4.567 ns at ``wire18670/A`` at the slow corner, 7 pins over 2.507 ns in both modes. The half-way buffer of commit e68a2ee does not clear it. A repair that splits long routed nets along their wires cleared it on make-clean-11's routed top (run split-1), but its clean build stopped in the top's global route stage, so that repair is not in the flow (run record "Clean builds of the closure"). The flat timing of the current flow has not been run on a clean build, since make-clean-11 stopped in the top's second ECO round before its own checks; its last figure is make-clean-10's setup of -0.407 ns at the slow corner, and it is not in signoff/pending. The known weaknesses of release 1.0 stand, as the README lists them.

Hand-off
~~~~~~~~

The hand-off is made and listed as for release 1.0 (section Hand-off above), from make-clean-10's build.

Rebuilding either release
~~~~~~~~~~~~~~~~~~~~~~~~~

Each release is rebuilt from its own commit, in a fresh clone with an empty build folder, as its clean build ran:

::

    git clone <this repository> moonsnail-trg
    cd moonsnail-trg
    git checkout 857ec9b        # release 1.0 (make-clean-5); f43cbbb for release 1.1 (make-clean-10)
    make signoff THREADS=12 SIGNOFF_SIDE_THREADS=6
    signoff run signoff/track_partition.toml --release --out build/signoff_release/track_partition -j 12
    signoff run signoff/moonsnail_trg.toml --release --out build/signoff_release/moonsnail_trg -j 12
    make check-bad THREADS=12

The flow repeats exactly at a fixed thread count, so at 12 threads release 1.0's commit gives make-clean-5's layouts and release 1.1's gives make-clean-10's. Section Rebuilding of release 1.0 names the tools, the kit and the platform files that both need.
