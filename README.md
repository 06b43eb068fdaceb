# Moonsnail-TRG

Moonsnail-TRG is the shift-and-add track trigger of a UV telescope's focal-surface ASIC. For every 16 x 16 pixel frame (8-bit counts, 32 words of 64 bits, one frame per 2.5 us) it sums the last 18 frames along 12 straight-track hypotheses at every pixel, compares each sum with a threshold derived from a per-pixel running background, and sends one 48-bit trigger record per frame with the strongest flagged sum. It is built in IHP SG13G2 at 140 MHz on the rebanked history memories (two 256x64 macros per bank): four copies of the hardened partition `track_partition` and the top `moonsnail_trg`, with 16 history and 2 background SRAM macros.

![Top floorplan](doc/images/moonsnail_trg.png)

The top of run make-clean-10 (commit f43cbbb, release 1.1's build): the four partitions in 2 x 2 with their history SRAMs, the west band with the two background SRAMs in its south-west corner and the background unit's logic beside them, the north margin and the east band, with standard cells shaded by unit. The partition alone is in doc/images/track_partition.png. Both pictures are drawn by `make pictures` from the run's final databases; release 1.0's are those of make-clean-5 at commit 857ec9b.

**Release 1.0: commit 857ec9b, built and signed off by run make-clean-5,** one uninterrupted `make signoff` on a fresh clone of that commit with an empty build folder: SIGNOFF PASS on `track_partition` (29 checks) and `moonsnail_trg` (30 checks), and `signoff run --release` passed on both. It remains the signed-off release.

**Release 1.1, lower power at the same function: commit f43cbbb, built by run make-clean-10,** one uninterrupted `make signoff` on a fresh clone of that commit with an empty build folder at 12 threads: SIGNOFF PASS on `track_partition` (29 checks, its power goal among them), but `moonsnail_trg` failed sign-off's electrical check on one pin (2.57 ns of slew at the slow corner against 2.507 ns, below), so release 1.1 is not signed off and release 1.0 stays the signed-off release. Every other sign-off check of the top passed (29 of 30), its power goal and setup among them, and `signoff run --release` on that build passed on `track_partition` (30 checks) and failed on the top on the same item alone. It gates the partition's boundary registers with their strobes, loads each pixel of the top's threshold source once a row instead of shifting a chain through the long broadcast nets, builds the partition's clock tree of smaller cells, and sizes up the clock path of a late port register in the ECO (run record "Power recovery for release 1.1"). Its ECO also cuts rebuffer chains out, buffers registers and gates without a larger size that drive long wires on setup paths, measures and swaps the top's clock trims in its later rounds, and picks the `clk_ro` trim that leaves the stages nearest (run record "Top clock balance and partition latency"). The release note (doc/release.rst) gives every figure of release 1.0 beside release 1.1's, the power by group at both levels, the hand-off, the listed misses and how to rebuild either release from its commit.

| Target | Specification | Release 1.0 (make-clean-5) | Release 1.1 (make-clean-10) |
|---|---|---|---|
| Trigger clock | 140 MHz (7.142 ns) at 1.08 V, 125 C, 5% OCV, hold also at 1.32 V, -40 C | partition setup +0.386 ns, hold +0.064 ns; top setup +0.112 ns, hold +0.060 ns; flat setup +0.112 ns, hold +0.060 ns | partition setup +0.356 ns, hold +0.060 ns; top setup +0.074 ns, hold +0.085 ns; flat hold +0.060 ns at the fast corner, setup -0.407 ns at the slow corner on the same long net as its slew miss (`check-flat-timing`); the flat timing of the current flow has not been run on a clean build, since make-clean-11 stopped in the top's second ECO round before it |
| Power | partition at most 31.0 mW, top at most 150 mW (15% under release 1.0) | partition 36.68 mW, top 176.05 mW with four partitions | partition 30.39 mW, top 144.63 mW with four partitions, of which its own cells 23.06 mW |
| Frame interval | at most 350 cycles | 320 cycles | 320 cycles (bench `workload`) |
| Record latency | within 350 cycles of word 0 | 337 cycles | 337 cycles (bench `workload`) |
| Cells | about 74,000 placed cells | 98,865 over all levels; 33,498 per partition and 18,785 in the top | 97,724 over all levels; 32,927 per partition and 19,593 in the top |
| Partition outline | rectangle up to 1.5:1 at 52% | die 1,528.3 x 1,028.2 um, 52.10% | core 1,502.4 x 1,001.7 um (1.50:1), die 1,522.6 x 1,024.4 um, 52.18%, within the 1,572,000 um2 goal |
| Top outline | about 2:1, channels at most 80 um | die 4,557.1 x 2,381.4 um, channels 79.7 and 79.8 um | die 4,545.6 x 2,373.8 um (1.92:1, within the 10,860,000 um2 goal), channels 79.7 and 79.8 um |
| Memory change | no 512x64 macro anywhere | `check_withdrawn` passes | unchanged memories, `check_withdrawn` passes |
| Records vs reference model | cycle-identical | all bench runs pass on RTL and netlists | all bench runs pass on the RTL and on both levels' netlists |
| Routing | signals on Metal1 to Metal5, no DRC | 0 router violations, DRC and LVS clean | 0 router violations, DRC and LVS clean at both levels |
| Static IR drop | 3% per rail (2.0% partition, 1.0% top) | partition 0.14%, top 0.79% | partition 0.115%, top 0.57% (6.8 mV) |
| clk_ro insertion | at most 2.7 ns | 2.516 ns, stages 0.060 ns apart | 2.550 ns, stages 0.013 ns apart at the slow corner (`check-clk-ro` passes at all three corners) |
| Top clk_trg balance | registers within about 0.2 ns at the slow corner | 0.206 ns, listed miss | 0.248 ns at the slow corner, 0.177 ns at the typical one, listed miss after three attempts (below) |

## What is closed and what is open

Closed: specification, interface and register map (doc/, the register table checked against the RTL by `scripts/check_register_map.py`), design review table, reference model, RTL of both levels (changed for release 1.1, below), self-checking testbench and the partition's port bench, constraints of the func and shift modes at both levels with `scan_en` timed in the shift mode, the flow from synthesis to GDS with a five-round ECO, the hand-off of both levels (`make views`) with the top's Liberty views written from the flat design and an SDC for each mode and corner that loads without the sign-off command, sign-off of both levels and the release bars from one clean build, and the project's own checks on the final layouts that pass (flat timing in both modes at both corners with `scan_en` to every scan enable pin, the Liberty views of both levels at all three corners, the hand-off SDCs against sign-off, clk_ro insertion and balance, TopMetal2 spacing, IR shares, feed points, scan shift through all 20 chains, four-state reset, floorplan targets, the withdrawn macro and the kit's antenna deck in its stricter form on the top's GDS), each with a failing case in `make check-bad`. The flow's timing equals sign-off's to the picosecond at every corner and mode of both levels (run record "Flow timing against sign-off").

Open, as a listed miss of both releases: the spread of the top's own `clk_trg` arrivals at the slow corner (`check-clock-spread`). In make-clean-10 the registers arrive between 5.180 and 5.427 ns, 0.248 ns apart, against the project's bound of 0.200 ns; the typical corner (0.177 ns, bound 0.250) and the fast corner pass, and every port register lies within its bound of its clock's mean at the slow corner (0.100 ns): the farthest `clk_trg` one by 0.088 ns and `clk_ro`'s `pt_mid_valid_reg` by 0.098 ns. Release 1.0 read 0.206 ns, and make-clean-9 0.504 ns, because the ECO's first-round delay cells ahead of the background unit's new column gates were legalized 63 to 81 um from them and overshot. Three attempts at the ECO on make-clean-9's layout (trims measured and swapped in place in the later rounds; trims chosen for their legalized wire and measured to their loads, with new ones for early branches; more rounds) took it to 0.238, 0.246 and 0.248 ns (runs top-bal-1, -3 and -4). What limits it: the trim cells are 0.09 to 0.30 ns apart against a limit of 0.05 ns, and a trim put in or taken out where the legalizer finds room moves its branch up to 0.05 ns more than measured (run record "Top clock balance and partition latency", section Release 1.1, and signoff/pending).

Open for release 1.1: the slew of one net of the top, listed in signoff/pending. A clean build of the current flow (run make-clean-11, commit 5b4491f, 12 threads) passes the partition's sign-off again (28 checks, 30.38 mW, setup +0.356 ns, hold +0.063 ns), and its top fails sign-off's electrical check on 7 pins at the slow corner in both modes, worst `wire18670/A` at 4.567 ns and `u_pipe_west.fw_data[37]_reg/SCD` at 4.498 ns against 2.507 ns (3.984 ns typical, 3.459 ns fast). The repeater `wire18671` (`sg13g2_buf_16`) drives one net to loads that lie 190 to 1,010 um away in three directions, and the ECO's slew repair sizes a driver up and then hands all its loads to one buffer half-way to their center, which splits none of the branches. A rule that groups the loads and buffers each far group (run fix-1) stopped in its second ECO round on a buffer that the legalizer could not place, so it is not in the flow and the top is not signed off (run record "Clean builds of the closure", section make-clean-11). make-clean-11 stopped in the top's second ECO round, so the current flow's flat timing (`check-flat-timing`) and own checks have not been run on a clean build; the flat timing is not in signoff/pending. The net's detailed route is 6.4 mm long (1.38 pF), since the global router took it around `u_part2` where the west band next to the partitions was full. A slew repair that splits such a net along its own wire (commit 72f893c) cleared the miss on make-clean-11's routed top (run split-1: no pin over 1.2 ns after its first round; sign-off's electrical and timing checks passed but for the pending row, and the flat timing passed). Its clean build (run make-clean-12) did not finish: the top's global route stage was still in its hold repair, in the global router's incremental reroute, 83 minutes in, and was stopped. The rule is therefore reverted, the flow is make-clean-11's, and the miss stays listed (run record "Clean builds of the closure", sections "Long routed nets at the top (probes on make-clean-11)" and "make-clean-12 and the revert"). make-clean-10 (commit f43cbbb) failed the same check on one other net, 2.57 ns at the antenna diode beside `u_part2`'s `thr_data[139]`. Its other figures are in the table above: top setup +0.074 ns and hold +0.085 ns at sign-off, power 30.39 mW in a partition and 144.63 mW in the top with its four partitions (goals 31.0 and 150), `clk_ro` stages 0.013 ns apart with 2.550 ns of insertion.

Known weaknesses:

* Two control mutants survive in the top's sample and were argued, not proved, to change no output of the top: `u_part0.u_sequencer.active` stuck at 1 in the logic of `read_valid` (read_sequencer.sv line 194) adds only valids with idle tags, and `u_part2.u_read_path.access_valid` stuck at 1 (read_path.sv line 35) shows only after a partition reset of one or two edges, which the top does not give within the trigger reset's minimum length. Sign-off's proof decided neither (run record "Mutant survivors"). The partition's draw of the release 1.1 RTL left no survivor (bench runs of commit b1eed31).
* The source SDCs take their port-budget reference from the sign-off command's `/opt/signoff/sdc.tcl`. The hand-off SDCs have it resolved, one file for each mode and corner, and each holds only with that corner's Liberty and SPEF of the same layout.
* The top's Liberty views and `check-views` load the flat design with the same script and the same joining of the two levels' SPEF, so an error in the joining would not show in the check.
* Sign-off reports no worst slack of the input paths alone, so `check-handoff-sdc` catches a wrong input budget only where an input path is the worst of its mode and corner.
* The top's flow reads placement parasitics that read long clock runs on the upper layers as slower than they are, so the top's clock tree is balanced again by the ECO on the extracted layout, whose delay cells land where the legalizer finds room.
* Scan capture is not simulated and no test pattern generation has been run; the scan shift script covers the chains, and capture paths are timed at the shift rate.
* Sign-off does not see antennas across a hardened block's edge, so `check-antenna-strict` runs the kit's deck in its stricter form on the top's GDS (limit 200, up to 220 may stand). Run antenna-strict-2 found no net at 200 or more on make-clean-5's layout, and the same deck with its limit lowered to 150 put the highest at 199.7 (make-clean-4 had one net at 201.8, run record "Antennas at the partition edge"). The check is part of `make signoff` from release 1.1 on, and in make-clean-10 it passed: one net at a ratio of 200.3 at a partition's edge, within the 220 that may stand, the deck taking 19 minutes.
* The design's assertions are held off by the bench until its first reset, and the frame-number wrap is tested by a bench run of about 60 s outside the twelve sign-off runs.
* OpenSTA counts antenna diodes as loads, so the flow's own reports show fanout misses in the partition that sign-off does not count.
* The partition's clock tree of `sg13g2_buf_2` and `sg13g2_buf_4` reaches its registers later than release 1.0's (3.21 ns against 2.10 ns of clock tree path in the slow view of make-clean-7), so the top's own registers wait behind a longer chain of delay cells. A trunk of `sg13g2_buf_8` would take about 0.34 ns off the mean for about 1.0 mW (estimate, run record "Power recovery for release 1.1").
* Power figures of the top count each partition with the power of `u_part0`'s activity (vertical rate 0), which reads more rows than the other three partitions, so the top's figure is high by what the others mask.

## RTL changes after the freeze

The RTL was frozen at commit e80b002 (three lanes, 12 hypotheses), which set the outline goals on the die area. Release 1.1 changes it for power only, with the bench, coverage and mutant bars kept and the changes reviewed (Moonsnail-TRG design review, section Power changes of release 1.1): the partition's `fw_`, `rd_`, `thr_` and `cfg_` boundary groups load only with their strobes, and the top's threshold source register loads each pixel once a row. What is seen at every port is unchanged, and the records stay cycle-identical to the reference model.

| Level | Core (um) | Die (um) | Aspect | Utilization |
|---|---|---|---|---|
| track_partition, release 1.0 | 1,508.2 x 1,005.5 | 1,528.3 x 1,028.2 | 1.50 (core) | 52.10% at the floorplan |
| track_partition, release 1.1 | 1,502.4 x 1,001.7 | 1,522.6 x 1,024.4 | 1.50 (core) | 52.18% at the floorplan |
| moonsnail_trg, release 1.0 | 4,537.0 x 2,358.7 | 4,557.1 x 2,381.4 | 1.92 (core) | -- |
| moonsnail_trg, release 1.1 | 4,525.4 x 2,351.2 | 4,545.6 x 2,373.8 | 1.92 (core) | -- |

## Using the repository

Tools needed: Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, GNU make, and the installed `signoff` command, which is the project's sign-off. The IHP SG13G2 kit is expected in `$PDK_ROOT` and the platform files in `$FLOW_HOME/platforms/ihp-sg13g2`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks on both levels, the partition through global placement with the flow's own checks, and sign-off's early checks on both levels |
| `make <level>-<stage>` | a level through a stage (`synth`, `floorplan`, `pdn`, `gpl`, `place`, `cts`, `grt`, `drt`, `finish`, `eco`) |
| `make views` | the hand-off of both levels in `build/<level>/handoff/`: database, DEF, GDS, netlist, LEF, Liberty and SPEF per corner, SDC per mode and corner, with a checksum manifest |
| `make signoff` | every level from a clean build to GDS with the ECO, the views, the sign-off command at both levels (recording its figures in runs/signoff.csv), the project's own checks and the layout pictures; it ends open when the only own checks that fail are listed in signoff/pending |
| `make check-all`, `make check-bad` | the project's own checks on the final layouts, and each of them on its bad inputs from tests/cases |
| `tb/run.sh all`, `tb/run.sh partition` | the twelve bench runs on the RTL, and the partition's own port bench |
| `scripts/power_breakdown.py`, `scripts/power_estimate.tcl` | sign-off's power of a level grouped by unit, cell role, group of roles, clock gate and register group; an estimate at the typical corner before routing, for judging a flow change |

`build/` holds every result and is not committed. Documents: the specification (doc/plan.rst), the interface and register map (doc/interface.rst), the integration notes (doc/integration.rst), the design review (doc/design_review.rst), the release note (doc/release.rst), and the run records (runs/), with report excerpts in runs/excerpts/.
