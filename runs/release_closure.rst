Threshold path, flat timing, views and hand-off constraints
============================================================

These changes prepared release 1.0. The top's test build top-channel-1 ran commit f4d2674 from the floorplan to the last ECO round with ``flow/`` stage scripts at 6 threads, on make-clean-4's partition and views. The other figures come from make-clean-4's layouts unless a run is named.

Threshold path
--------------

In make-clean-4 the top's worst path ran from ``u_background.threshold_index[1]_reg`` to ``u_background.u_threshold.sum_q[6]_reg`` with +0.045 ns at the slow corner. Both background SRAMs had their pins turned north. The lower SRAM's read registers and the multiplexers that pick one of its four 16-bit pixels sat in the channel between the two SRAMs, while the select register, the upper SRAM's multiplexers and the product logic sat over the upper SRAM. The select therefore reached the channel round the upper SRAM's east end (x 794.6 um), which blocks Metal1 to Metal4, and the selected pixel came back the same way:

::

    gain15120  sg13g2_buf_8    472.8  430.9   select, over the upper SRAM
    gain15077  sg13g2_buf_16   495.4  185.2   select, in the channel
    _6867_     sg13g2_o21ai_1  472.3  158.8   lower SRAM's pixel multiplexer
    wire17946  sg13g2_buf_2    644.2  298.6
    wire17945  sg13g2_buf_2    809.3  298.6   round the east end
    wire17944  sg13g2_buf_2    815.5  419.6
    _6868_     sg13g2_a21oi_1  481.9  412.0   upper pixel multiplexer

The select tree took 1.4 ns and the five repeaters after the multiplexer 1.35 ns. Placement parasitics do not see the detour, so the flow met the path until routing.

The upper SRAM now stands at R0, with its pins facing the lower one's across the 250 um channel, and the floorplan places the product registers in the middle of the channel at its east end. Both halves' read registers, the select and the product logic then share the channel, and only the 13-bit threshold leaves it, through the corridor east of the SRAMs, to the broadcast sources. An earlier floorplan with the pins facing each other had overflowed in global routing (run record "Top floorplan for global routing, and the first routed top"), because the upper SRAM's logic was placed north of it and every net of that SRAM left the channel through a 105 um corridor. The corridor is now about 200 um wide, and the product registers hold the logic in the channel.

======================================  ==============  ==============
Top, slow corner                        make-clean-4    top-channel-1
======================================  ==============  ==============
global route, before repair (ns)        -4.051          -0.750
global route, after repair (ns)         -0.072          +0.106
global route overflow                   0               0
extracted, before the ECO (ns)          +0.048          +0.188
after five ECO rounds (ns)              +0.045          +0.112
threshold path after the ECO (ns)       +0.045          +1.07
======================================  ==============  ==============

In top-channel-1 the select reaches the product logic through five buffer levels in 1.15 ns, and no repeater is left on the path. The worst paths are now a broadcast source (``source_thr_data[196]_reg``, +0.11 ns) and the commit gate behind ``pix_valid`` (+0.15 ns).

Flat hold across the hierarchy
------------------------------

make-clean-4's flat timing check read +0.020 ns of hold at the fast corner from ``u_part0/g_bank[0].u_bank.u_high``'s write data register into its ``A_DIN[29]``, against +0.067 ns for the same path in the partition alone. The path lies inside the partition, and the difference came from the check itself. OpenSTA keeps one parasitic network for a net across the hierarchy, so the top's SPEF, read after the partition's, replaced the partition's side of the 1,044 nets that cross a partition pin, among them the partition's 0.144 pF ``clk_trg`` port net. The check now joins the top's SPEF to the partition's side of each such net (``flow/flat_design.tcl``). With the nets joined, make-clean-4 reads +0.067 ns of flat hold at the fast corner (``u_part1/g_lane[2].u_lane.excess[76]_reg/SCD``), and the SRAM path is no longer among the five worst. top-channel-1 on make-clean-4's partition reads +0.060 ns of flat hold at the fast corner (``u_frame.pending_gain[3]_reg/D``) and +0.112 ns of flat setup at the slow corner.

Before the cause was found, the partition was rebuilt from its tree with 0.10 ns of hold uncertainty at the SRAMs' clock pins in the stages that repair hold (part-sram-hold-1). Its fast-corner hold rose to +0.076 ns and the ``A_DIN[29]`` path to +0.404 ns, while setup fell from +0.386 to +0.314 ns. The change was taken out again (commit f37073c), since the partition as signed off already meets the bound of 30 ps once the flat design is read correctly.

Views of the top
----------------

The top's Liberty views were written by ``write_timing_model`` on the top's database with the partitions' views loaded, so the view stopped at the partitions' clock pins. They are now written in OpenSTA from the flat design, with both routed netlists and the joined parasitics (``flow/abstract_flat.tcl``), and ``check-views`` times the top flat in the same way. The latest ``clk_trg`` clock-tree path (rise, ns) on make-clean-4's layout:

========  =========  =========  ==========================================
Corner    Old view   New view   Measured flat
========  =========  =========  ==========================================
slow      4.889      4.903      4.903, in ``u_part2``'s read path
typ       1.819      3.181      3.181
fast      1.271      2.202      2.202
========  =========  =========  ==========================================

The old measurement, the top's database with the partitions' views and their latency added, was itself 13.5 ps short, because the partitions' views time their latency from an ideal clock edge. It also missed the input slew on the scan inputs' setup (up to 0.29 ns at the slow corner) and every arc of ``scan_en`` into the partitions. Each corner takes about 45 s at 4 threads. The writer and the check share the loading code and the joining script, so an error in the joining would not show in ``check-views``.

Hand-off constraints
--------------------

The source SDCs call ``at_mean_arrival`` from the sign-off command's ``/opt/signoff/sdc.tcl``. ``make views`` now writes each mode's SDC with the reference resolved into ``-clock`` and ``-reference_pin`` on the routed level (``scripts/handoff_sdc.tcl``). The register nearest the mean arrival differs between corners at both levels, so there is one hand-off SDC for each mode and corner. The registers chosen on make-clean-4's layouts:

=====================  =================================  =================================  ==============================
Level and clock        slow                               typical                            fast
=====================  =================================  =================================  ==============================
partition ``clk_trg``  ``g_lane[0].u_lane.row[96]_reg``   ``...group_threshold[2]_reg``      ``...group_threshold[39]_reg``
top ``clk_trg``        ``u_pipe_west.thr_data[157]_reg``  ``u_record.frame_excess[12]_reg``  ``source_fw_addr[9]_reg``
top ``clk_ro``         ``pt_out_data[56]_reg``            ``pt_out_data[56]_reg``            ``u_ro_reset.stage2_reg``
top ``clk_ring``       ``...g_vx[7].rate[1]_reg``         ``...g_vx[3].rate[3]_reg``         ``...g_vx[3].rate[5]_reg``
=====================  =================================  =================================  ==============================

``check-handoff-sdc`` reads each hand-off SDC in a fresh OpenSTA session with only the hand-off netlist, Liberty and SPEF and compares the worst setup and hold, and the worst into the output ports, with sign-off's figures. On make-clean-4 all 12 runs agreed within 0.017 ps on setup and hold and 0.377 ps on the outputs. A reference pin swapped for the register that the clock reaches last fails it (hold 35.7 ps off). Sign-off reports no worst slack of the input paths alone, so a wrong input budget shows only where an input path is the worst of its mode and corner.

scan_en in the shift mode
-------------------------

The shift SDCs held ``scan_en`` at 1, so neither level timed it. Both now leave it free in the shift mode. The top budgets it on ``clk_trg`` with 10.0 ns, and the partition takes it 14.0 ns after its own reference, which leaves the top 4.0 ns to the partition's pin. On make-clean-4's layouts sign-off's timing checks passed at both levels with the new SDCs, and the partition's shift mode read a worst setup of +20.95 ns at the slow corner. The flat check times ``scan_en`` from the top's pin to every scan enable pin of both levels, which the top's sign-off sees only up to the partitions' pins. On top-channel-1 with make-clean-4's partition it timed all 16,156 pins at the fast corner, with +26.03 ns of setup and +0.652 ns of hold. A shift SDC that holds ``scan_en`` again fails it (``make check-bad``).

Sign-off's crossing check holds ``scan_en`` at 0 in every mode as the inserted scan enable. With the pin free in the shift mode, its ``static`` entry matched no crossing there and failed, so the entry was removed.
