Mutant survivors
================

The mutant check of both levels was run on the RTL and bench of c7165c2 (runs mut-base-top and mut-base-part, ``signoff run CONFIG --only bench,mutants -j 2``). The bars were met at both levels, and five mutants survived:

.. code-block:: text

   moonsnail_trg
   note: survivor 92 (control): rtl/read_sequencer.sv:194: u_part0.u_sequencer.active stuck at 1 in 'read_valid <= 1'b0;', in the logic of u_part0.u_sequencer.read_valid
   note: survivor 110 (control): rtl/read_path.sv:35: u_part2.u_read_path.access_valid stuck at 1
   track_partition
   note: survivor 10 (all): rtl/column_maximum.sv:78: g_lane[2].u_lane.u_column_maximum.group_excess[24] stuck at 0 (Yosys's $dff, pin Q, bit 11 of 13)
   note: survivor 99 (control): rtl/track_partition.sv:60: reset_n stuck at 1 in 'if (!reset_n) begin', in the logic of write_valid
   note: survivor 108 (control): rtl/track_partition.sv:204: accumulate_load stuck at 1

The three partition mutants are now caught by a bench of the partition's own ports. The two at the top change no output of the top, and remain survivors.

Partition mutants
-----------------

Mutant 99 removes the reset from the boundary write strobe, which then follows ``fw_valid`` through the reset. The sequencer's own reset keeps every such write from the macros except the one offered at the first edge with ``rst_n`` high, where the registered reset is still low. Mutant 108 holds the accumulate strobe high. The accumulators then also load while idle, which changes nothing, but the flag strobe follows the row-end tag alone, and the tags of the read pipeline have no reset. A reset of five edges or fewer that starts on the last age of a row therefore lets that row end through to a spurious row result. Mutant 10 clears bit 11 of the excess of lane 2's second column group (columns 4 to 7) at S7. It shows only where that group holds the lane's strongest flag with an excess of 2048 or more.

The top bench cannot reach 99 or 108. The broadcast pipe clears the partitions' ``fw_valid`` in the same instant as their ``rst_n``, and no frame write follows until a configuration exchange has completed after the trigger reset (interface, Pixel stream), so ``fw_valid`` is low at every edge at which a partition's registered reset is low. That reset lasts over 28 edges for a trigger reset of the minimum length (specification, Resets), long enough for every row end in flight to leave the lanes' pipeline first. Only a trigger reset pulse of one or two clock periods, far below the minimum, could show 108 at the top. The command's proof reached the same result for the read start strobe, whose reset mutant in the top's draw (103, ``u_part2.reset_n`` stuck at 1 in the logic of ``u_part2.start``) was proved equivalent and replaced.

``track_partition_tb`` drives the partition's ports directly. It is listed under ``[[extra_bench]]`` in the partition's sign-off configuration with one run (``+test=resets``, 23 us simulated, under 0.1 s). Writes and reads follow the specification's schedule, with each threshold row at its edge after the ``rd_`` boundary register (specification, Schedule and Thresholds). The expected row results come from the sums, flags and tie order of the specification (Sums, and Flags and the record). The run has three parts:

* Writes across a reset. ``fw_valid`` is high through a reset of six edges and at the first edge with ``rst_n`` high, and one more write follows at the next edge. The interface registers every partition port at the boundary (Partition ports), ``rst_n`` included, so the write at the first high edge still meets the reset and is dropped, and the next edge takes the first write after the reset. Reads of both slots must then show no flag from the dropped write and a flagged row 9 from the taken one. This catches 99.
* Resets of one, two and five edges on the last age of rows 2, 9 and 15 of a read, each followed by a full read. The rows before the reset must report and no row after it, and the next read must be complete. The interface gives the partition's ``rst_n`` no minimum length, so the bench starts at one edge. This catches 108.
* Nine frames with lane rates 0, +8 and -8 (1/8 pixel per frame), and a spot that only lane 2 follows, for an excess of 2285 in column 4. This catches 10.

A fault of each kind is planted in a scratch copy by a case in tests/cases (``bench_partition_write_reset``, ``bench_partition_accumulate_load``, and ``bench_partition_group_excess``, which clears the bit in every lane), and ``tb/run.sh cases`` requires the run to fail on it. ``tb/run.sh partition`` runs the bench alone.

Top mutants
-----------

Mutant 92 makes ``read_valid`` follow the partition's reset instead of ``active``, so the valid of S0 and of every later stage stays high while the sequencer is idle. The sequencer ends a read, and leaves its reset, with ``age`` at 0, and with ``scan_en`` low its clock gate holds ``age`` while idle. Every extra valid therefore carries the tags of age 0 with no contribution: first set, last clear. The lanes restart their offsets and sums and load zero rows at each idle edge, no flag strobe fires without a last tag, and the next read starts with its first tag as in the design. The mutant leaves the reset branch as it is, so a tag in flight at a reset still meets a cleared valid. No input of the top, and no reset length, changes an output.

Mutant 110 holds ``access_valid`` high, which has the same effect one stage later, and also keeps S1's valid high during the reset. A row end in flight when the reset starts then meets a valid at S2 if the partition's registered reset lasts one or two edges. The top gives at least four edges with ``test_mode`` low. With ``test_mode`` high the synchronizer is bypassed, and a trigger reset pulse shorter than one ``clk_trg`` period gives two, far below the 200 ns minimum. The partition bench catches this form with its one-edge reset (case ``bench_partition_access_valid``), but it does not run at the top. The S2 data registers also load while idle, and are loaded again before any read that contributes uses them.

The command's own proof decided neither. Its log for 92 is empty (the proof runs under a 20 s CPU limit), and for 110 it reads:

.. code-block:: text

   Output 0 of miter "proof_proof_miter" was asserted in frame 4. Time =     0.01 sec
   Networks are not equivalent.

The fourth cycle from the proof's zero start is the first at which the mutant's ``data_valid`` can differ, after the partition's reset pipe of three registers. The log does not say where the difference is seen. The command has no proof to run on one mutant, and ``[[mutants.keep]]`` would take every mutant of ``read_sequencer`` or ``read_path`` out of the draw, so it is not used.

Figures
-------

All runs used two cores. The bench and mutant checks of one run share them, so their times overlap.

==================================  =============  =============  ==============  ==============
Figure                              mut-base-top   mut-base-part  mut-part-1      mut-ci-top-1
==================================  =============  =============  ==============  ==============
mutants caught (all)                30 of 30       29 of 30       30 of 30        30 of 30
mutants caught (control)            18 of 20       18 of 20       20 of 20        18 of 20
bench check                         188 s          169 s          202 s           260 s
mutant check                        577 s          294 s          307 s           612 s
run, wall clock                     578 s          294 s          308 s           613 s
==================================  =============  =============  ==============  ==============

mut-part-1 is the partition with the new bench, ``--only bench,mutants``. mut-ci-top-1 is the top with ``--only design,bench,coverage,mutants``, on a configuration and bench unchanged since c7165c2. The partition's set of those four checks took 404 s on the configuration of c7165c2 (mut-ci-part-base) and 378 s after (mut-ci-part-1), with coverage at 100% of lines and branches in both. The two levels' sets thus take 991 s in all on two cores, and the top's coverage stands at 100% of lines and 99.5% of branches. At a release only the design's own bench counts, which at the partition catches 29 of 30 and 18 of 20.

The gate-level check was not run with the new bench, ``tb/run.sh cases`` was run for the four new cases alone, and no proof of 92 or 110 was run outside the command.
