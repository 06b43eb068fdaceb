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

Release 1.1 lowers the block's power at the same function, clocks and sign-off. It is commit a389bf2. Its clean build, make-clean-9 (one ``make signoff`` of a fresh clone at 12 threads), gave SIGNOFF PASS on ``track_partition`` (29 checks, its power goal among them), but the top missed setup at the slow corner by 0.60 ns on three bits of the background unit's write data after the ECO, behind a chain of 28 ``rebuffer`` cells that the repair at global routing left (signoff/pending). Every other check of the top passed, its power goal among them. The ECO of commit 638b6e3 cuts such chains out, and one more round with it on make-clean-9's top read setup +0.053 ns at sign-off (run top-chain-2), but no clean build of that commit has run. make-clean-9's own checks also listed the top's ``clk_trg`` spread at 0.504 ns at the slow corner (0.206 ns in release 1.0) and the pass-through stages' ``clk_ro`` arrivals 0.107 ns apart (tolerance 0.100 ns), and the views of both levels passed at all three corners. Release 1.1 is therefore not signed off, and release 1.0 stays the signed-off release. The figures below name their runs (run record "Power recovery for release 1.1").

Changes
~~~~~~~

==================================================  ==========================================================================
Change                                              Reason in release 1.0's power (run record "Power breakdown of release 1.0")
==================================================  ==========================================================================
partition clock tree of ``sg13g2_buf_2`` and        the tree of ``sg13g2_buf_8`` drew 10.9 mW of the partition's 36.7 mW
``_4``, trunk buffers 150 um apart, no dummy loads
partition boundary groups loaded with their         ``threshold_data`` and ``write_data`` loaded on every edge for 1.47 mW
strobes
top threshold source loaded once a row, one         the chain shifted on 256 edges a frame through 4 mm nets and 1,309
register a pixel                                    repeaters, 7.56 mW of the top's own 29.35 mW
ECO sizes up the clock path of a late port          the smaller tree left a scan chain's last register over the port skew
register                                            bound
==================================================  ==========================================================================

What is seen at every port is unchanged, and the records stay cycle-identical to the reference model on the unchanged bench and workload. The changes were reviewed as Moonsnail-TRG design review, section Power changes of release 1.1, describes.

Power
~~~~~

==============================  ====================  ===================================
Level                           release 1.0           release 1.1 (test builds)
==============================  ====================  ===================================
``track_partition``             36.68 mW              30.39 mW (make-clean-9), goal 31.0
``moonsnail_trg``, own cells    29.35 mW              23.13 mW (make-clean-9)
``moonsnail_trg`` with four     176.05 mW             144.70 mW (make-clean-9), goal 150
partitions
==============================  ====================  ===================================

Rebuilding release 1.0
~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 is rebuilt from its own commit: ``git checkout 857ec9b`` in a clean clone and ``make signoff`` there, as section Rebuilding of release 1.0 describes. The flow repeats exactly at a fixed thread count, so the rebuild gives make-clean-5's layouts.
