Antennas at the partition edge
==============================

OpenROAD's abstract of ``track_partition`` has no antenna values, so neither the top's router nor sign-off sees a gate on one side of the partition edge and the wire on the other. The kit's antenna deck passes most such nets, because it takes any diffusion on a net as protection, even a driver that only a higher metal joins. The top therefore gets a diode beside each partition input and beside each gate that a partition drives before global routing, and the partition gets one beside each gate behind its inputs.

Run antenna-strict-1 checked the result on the final top GDS of run make-clean-1 (``moonsnail_trg``, built from a1bab7f, with the four partition instances merged). It used the stricter form of the kit's deck that ``scripts/antenna_strict.sh`` writes at run time, in which a layer's area counts toward a gate unless a diode is already joined on that layer or below. The script takes the GDS and an output folder and fails on a ratio over 220 or a report that it cannot read. For this run its deck and klayout command were run by hand on one thread, and the summary below is the script's own (``--report``) on that report. The deck took 17 minutes and peaked at 2.9 GB:

::

    Total no. of polygons in the design is 66701397
    <value>[#sum_m1_m4] float: 200.833996463</value>
    <value>[#sum_m1_m4] float: 200.052315964</value>

    ok   2 nets reported, highest metal ratio 200.8
    ok   ratio   200.8  moonsnail_trg (781.33, 1177.41) um  m1 2.4 m2 0.6 m3 32.1 m4 165.6
    ok   ratio   200.1  track_partition (410.01, 183.33) um  m1 0.5 m2 0.7 m3 147.6 m4 51.3
    antenna_strict: PASS (2 over 200, 2 of them up to 220)

Results
-------

The highest cumulative ratio is 200.8, against the limit of 200. Two nets are over the limit and none is over 220, so both stand. No via, gate poly, contact or diode rule was reported.

.. list-table::
   :header-rows: 1

   * - Net
     - Gate
     - Ratio
     - Crosses the edge
     - Wire without a diode at its layer
   * - ``net14389`` (top)
     - SCD of ``u_pipe_west.thr_data[80]_reg``
     - 200.8
     - yes, but not the gate's branch
     - 36 um of Metal3, 186 um of Metal4
   * - ``net13291`` (partition, in all four)
     - A of ``macro_input_163``
     - 200.1
     - no
     - about 535 um of Metal3, 186 um of Metal4

``net14389`` is the top's ``thr_data[71]`` broadcast, driven by ``gain14393`` (``sg13g2_buf_4``) and routed on Metal2 to Metal5 (365, 345, 281 and 425 um). Besides the inputs of ``u_part0`` and ``u_part2`` it feeds the scan input of a top register. The register's branch climbs to a Metal4 column at x 746 um that joins the driver and the two diodes at the partition pins only through Metal5. The partition side plays no part in the ratio, and the top's own check sees the same gate.

``net13291`` lies wholly inside ``track_partition``, from ``wire13296`` (``sg13g2_buf_8``) at (563, 501) um to the SRAM input buffer ``macro_input_163`` at (410, 184) um, with 782 um of Metal3, 529 of Metal4 and 454 of Metal5. It has no diode, and its driver is joined only on Metal5. The deck reports it once in the partition cell, so it stands in each of the four instances.

Cause
-----

Both nets are at the limit in OpenROAD's count too. ``check_antennas -net NAME -verbose`` on the two databases gives the same partial ratios on Metal3 and Metal4 and the same gate areas as the deck (0.2262 and 0.7254 um2). OpenROAD does not count the Metal1 inside a cell, which the kit's LEF gives no area for, and the deck does:

=======================  ==================  ==================
Cumulative at Metal4     ``net14389``        ``net13291``
=======================  ==================  ==================
OpenROAD check           198.38              199.58
strict deck              200.83              200.05
Metal1 in the deck       2.45                0.49
=======================  ==================  ==================

The detailed routing loop repairs only when ``check_antennas`` finds a violation, so a net left between 198 and 200 after the last round is never given a diode. Neither net depends on the diodes at the partition edge, and no net that runs from one side of the edge to a gate on the other was reported at 200 or more.

Not checked
-----------

The deck reports only gates at 200 or more, so the margin of the other nets across the edge is not known. The kit's own deck was not run here. The hook was left unchanged and no routed run followed. Hold repair after the hook made an ``sg13g2_dlygate4sd3_1`` the first gate behind 105 of the top's 192 partition output pins and behind 314 of the partition's 316 inputs, so the diodes now stand up to 135 um from the gate that they were placed for. Those nets are short and none was reported, but the hooks do not follow the later repairs.

Final layout
------------

``scripts/antenna_strict.sh`` ran the stricter deck again on the top's GDS of run make-clean-4 (15 minutes on 2 threads). One net is over 200 and none over 220, so nothing is repaired:

::

    ok   1 nets reported, highest metal ratio 201.8
    ok   ratio   201.8  moonsnail_trg (929.48, 1555.34) um  m1 3.5 m2 1.7 m3 196.5
    antenna_strict: PASS (1 over 200, 1 of them up to 220)

The net at (929.48, 1555.34) um lies in the west band. It was not traced to its name in the database, so whether it crosses a partition's edge is not known.

Release layout
--------------

Run antenna-strict-2 was the first run of ``make check-antenna-strict``, on the top's GDS of run make-clean-5 (release 1.0, built from 857ec9b), with three threads. The check runs ``scripts/antenna_strict.sh`` on the top's GDS and is part of ``make check-all``, so the next ``make signoff`` runs it, as make-clean-5's did not. The partition's own GDS is not checked, since the top holds it cell for cell with the top's wire and gates joined at its pins, and a partition is only ever made inside the top. The deck took 12 minutes and peaked at 3.0 GB. It reported no gate at 200 or more:

::

    ok   deck on moonsnail_trg in 12 min
    ok   0 nets reported, highest metal ratio 0.0
    antenna_strict: PASS (0 over 200, 0 of them up to 220)
    check-antenna-strict: PASS (1 runs)

The deck reports nothing below its limit, so its copy was run once more by hand on the same GDS with the limit of the metal rule lowered to 150 (14 minutes). That run reported 308 nets from 150 to 200, 39 of them over 190. The highest lies inside ``track_partition`` and so stands in all four instances, and the highest in the top's own cell is 198.0. The first four, grouped by net as the script groups them:

::

    199.7  track_partition (883.93, 886.41) um  m1 0.5 m2 12.2 m3 107.6 m4 79.5
    199.1  track_partition (911.40, 224.85) um  m1 1.0 m2 1.0 m3 67.5 m4 129.6
    198.2  track_partition (1402.84, 198.45) um  m1 0.4 m2 74.0 m3 61.6 m4 62.1
    198.0  moonsnail_trg (524.71, 417.75) um  m1 0.4 m2 0.4 m3 139.8 m4 57.4

=============================  ===================  ===================
Stricter deck on the top GDS   make-clean-4         make-clean-5
=============================  ===================  ===================
Nets at 200 or more            1                    0
Highest ratio                  201.8                199.7
Deck's time                    15 min, 2 threads    12 min, 3 threads
=============================  ===================  ===================

The nets near the limit were not traced to their names, so whether any of them crosses a partition's edge is not known. The cause found in make-clean-1, that the router repairs only what ``check_antennas`` counts over 200 and leaves out the Metal1 inside the cells, was not confirmed for these nets.
