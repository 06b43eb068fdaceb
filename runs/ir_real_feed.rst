Static IR drop on the real feed
===============================

Until these runs both levels were signed off with their supplies ideal over the whole length of their top-layer pins, the partition's TopMetal1 straps and the top's TopMetal2 straps. Neither level is fed that way. Inside the top a partition is joined only where a TopMetal2 strap of the top crosses one of its TopMetal1 pins, and the top's own straps can be joined by the chip only at their west and east ends, since TopMetal2 is the kit's top layer.

All runs below used the routed databases of commit a1bab7f (the layout of run make-clean-1), sign-off 1.6d on 2 cores with ``--only ir`` (``--only grid,ir`` for part-ir-4 and top-ir-3), and the configurations of commit 0be7a63 with the feed points added. The grid check passed at both levels with the points in place.

Feed points
-----------

``scripts/supply_sources.tcl`` reads the routed top. For each partition instance and rail it intersects the top's TopMetal2 straps with the partition's TopMetal1 pins, turned into the top's frame for the instance's orientation, requires a TopMetal1 to TopMetal2 via at every crossing, and turns the crossing back into the partition's frame. The script fails when a crossing has no via, as it did on a copy of the top's grid with one via over ``u_part3`` removed:

::

    supply_sources: FAIL (u_part3 VSS: no TopMetal1-TopMetal2 via at (4078.0, 1007.74))

It found 260 or 280 points per rail and instance. Both lists come out the same from the top's grid database (3_pdn.odb) as from its final one:

::

    u_part0  MY    VDD 260 VSS 280 points, same as u_part0, u_part1
    u_part1  R0    VDD 260 VSS 280 points, same as u_part0, u_part1
    u_part2  R180  VDD 280 VSS 260 points, same as u_part2, u_part3
    u_part3  MX    VDD 280 VSS 260 points, same as u_part2, u_part3

The north and south pairs lie at different heights under the top's straps, so their points differ and no point is common to all four. Runs part-ir-2 and part-ir-3 fed the partition with each pair's points. VDD dropped more with the north pair's and VSS with the south pair's, in each case the pair with 13 straps of that rail, so the committed list takes VDD from ``u_part0`` and VSS from ``u_part2`` (run part-ir-4). The worst cells are those of part-ir-1, so the partition's drop lies in its lower layers, not in the feed:

::

    pass drop/VSS: 0.14625 % (at most 2), 1.76 mV at hold13249 (1511.24, 177.867)
    pass drop/VDD: 0.12342 % (at most 2), 1.48 mV at gain10864 (482.86, 626.988)
    note: static, with ideal supplies: VSS at the 260 points of power.sources; VDD at the 260 points of power.sources

For the top the script takes both ends of each TopMetal2 supply pin that spans the core, 62 points for VDD and 64 for VSS. One VDD strap along the south margin (967.6 to 4,220.6 um) reaches neither edge and is fed only through the grid.

The top's model
---------------

Fed over its pins, the top read 4.69 mV with the four partitions at their own runs' 38.8 mW (top-ir-1) and the same with them at 0.001 mW (top-ir-2). The solver's logs of the two runs differ only in the power:

::

    top-ir-1   Total power      : 1.86e-01 W    Worstcase IR drop: 4.69e-03 V    (VSS)
    top-ir-2   Total power      : 3.08e-02 W    Worstcase IR drop: 4.69e-03 V    (VSS)

The partitions' pins sit directly under the top's pins, so under that model their current comes from an ideal supply and crosses no resistance of the top. Fed at the strap ends (top-ir-3), the partitions' current runs along the straps and the top misses its 1.0% share:

::

    fail drop/VSS: 1.3235 % (at most 1), 15.9 mV at u_part0 (1796.36, 1653.12)
    fail drop/VDD: 1.3248 % (at most 1), 15.9 mV at u_part0 (1758.56, 1653.12)
    note: static, with ideal supplies: VSS at the 64 points of power.sources; VDD at the 62 points of power.sources

The worst point is the middle of ``u_part0``. A strap of 4,537 um at 2.2 um width is about 30 ohm from end to end on TopMetal2 and carries about 5 mA. Loaded evenly and fed at both ends, it would drop about 19 mV at its middle, close to the 15.9 mV measured. Run top-ir-4 fed a copy of the routed top whose 64 TopMetal2 straps had been widened to 4.8 um by script, with nothing rebuilt, and read 0.81%. That figure is an estimate, since the vias and the flow's placement were left as they were.

Figures
-------

==========  ===================================================  =================  =================
Run         Feed                                                 VDD                VSS
==========  ===================================================  =================  =================
part-ir-1   partition, over its 20 TopMetal1 pins per rail       0.120% (1.44 mV)   0.145% (1.74 mV)
part-ir-2   partition, as joined in ``u_part0`` and ``u_part1``  0.123% (1.48 mV)   0.146% (1.75 mV)
part-ir-3   partition, as joined in ``u_part2`` and ``u_part3``  0.121% (1.45 mV)   0.146% (1.76 mV)
part-ir-4   partition, VDD of ``u_part0``, VSS of ``u_part2``    0.123% (1.48 mV)   0.146% (1.76 mV)
top-ir-1    top, over its 32 TopMetal2 pins per rail             0.285% (3.42 mV)   0.391% (4.69 mV)
top-ir-2    as top-ir-1, partitions at 0.001 mW                  0.285% (3.42 mV)   0.391% (4.69 mV)
top-ir-3    top, both ends of each strap                         1.325% (15.9 mV)   1.324% (15.9 mV)
top-ir-4    as top-ir-3, straps widened to 4.8 um (estimate)     0.762% (9.14 mV)   0.813% (9.75 mV)
==========  ===================================================  =================  =================

``check-ir-shares`` on the reports of part-ir-4 and top-ir-3 fails on the top's share and passes the sum:

::

    ok   ir_drop/track_partition  0.146% against a share of 2.0%
    FAIL ir_drop/moonsnail_trg    1.325% against a share of 1.0%
    ok   ir_drop/sum              1.471% against 3.0%

Open and unchecked
------------------

The top's ``ir`` check and ``check-ir-shares`` fail on this layout until the top's TopMetal2 straps are widened and the top rebuilt. The 4.8 um straps were not routed, so neither the sign-off DRC nor the TopMetal2 spacing check has seen them. The drop in the chip's own grid up to the strap ends belongs to neither share and was not estimated. Current density was not judged. The feed points are those of this build and are not compared with a later one.
