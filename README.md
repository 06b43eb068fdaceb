# Moonsnail-TRG

Moonsnail-TRG is the shift-and-add track trigger of a UV telescope's focal-surface ASIC. For every 16 x 16 pixel frame (8-bit counts, 32 words of 64 bits, one frame per 2.5 us) it sums the last 18 frames along 12 straight-track hypotheses at every pixel, compares each sum with a threshold derived from a per-pixel running background, and sends one 48-bit trigger record per frame with the strongest flagged sum. It is built in IHP SG13G2 at 140 MHz on the rebanked history memories (two 256x64 macros per bank): four copies of the hardened partition `track_partition` and the top `moonsnail_trg`, with 16 history and 2 background SRAM macros.

![Top floorplan](doc/images/moonsnail_trg.png)

The top of run make-clean-5 (release 1.0): the four partitions in 2 x 2 with their history SRAMs, the west band with the two background SRAMs facing each other across their channel, the north margin and the east band, with standard cells shaded by unit. The partition alone is in doc/images/track_partition.png. Both pictures are drawn by `make pictures` from the run's final databases.

**Release 1.0: commit 857ec9b, built and signed off by run make-clean-5,** one uninterrupted `make signoff` on a fresh clone of that commit with an empty build folder: SIGNOFF PASS on `track_partition` (29 checks) and `moonsnail_trg` (30 checks), and `signoff run --release` passed on both. It remains the signed-off release.

**Release 1.1, lower power at the same function: commit a389bf2.** It gates the partition's boundary registers with their strobes, loads each pixel of the top's threshold source once a row instead of shifting a chain through the long broadcast nets, builds the partition's clock tree of smaller cells, and sizes up the clock path of a late port register in the ECO (run record "Power recovery for release 1.1"). Its clean build, make-clean-9, one `make signoff` of a fresh clone at 12 threads, gave SIGNOFF PASS on `track_partition` (29 checks, the power goal among them), but its top missed setup by 0.60 ns on three endpoints after the ECO (below), so release 1.1 is not signed off. Release 1.0 stays the signed-off release. The release 1.1 column below names the run of each figure. The release note (doc/release.rst) lists the hand-off, the figures and the misses.

| Target | Specification | Release 1.0 (make-clean-5) | Release 1.1 |
|---|---|---|---|
| Trigger clock | 140 MHz (7.142 ns) at 1.08 V, 125 C, 5% OCV, hold also at 1.32 V, -40 C | partition setup +0.386 ns, hold +0.064 ns; top setup +0.112 ns, hold +0.060 ns; flat setup +0.112 ns, hold +0.060 ns | partition setup +0.356 ns, hold +0.060 ns (make-clean-9); top setup -0.596 ns after the ECO (make-clean-9, listed in signoff/pending), +0.102 ns in test build top-power-4 on an earlier partition |
| Power | partition at most 31.0 mW, top at most 150 mW (15% under release 1.0) | partition 36.68 mW, top 176.05 mW with four partitions | partition 30.39 mW, top 144.70 mW with four partitions, of which its own cells 23.13 mW (make-clean-9) |
| Frame interval | at most 350 cycles | 320 cycles | 320 cycles (bench `workload`) |
| Record latency | within 350 cycles of word 0 | 337 cycles | 337 cycles (bench `workload`) |
| Cells | about 74,000 placed cells | 98,865 over all levels; 33,498 per partition and 18,785 in the top | 97,724 over all levels; 32,927 per partition and 19,701 in the top (make-clean-9) |
| Partition outline | rectangle up to 1.5:1 at 52% | die 1,528.3 x 1,028.2 um, 52.10% | core 1,502.4 x 1,001.7 um (1.50:1), die 1,522.6 x 1,024.4 um, 52.18% (make-clean-9), within the 1,572,000 um2 goal |
| Top outline | about 2:1, channels at most 80 um | die 4,557.1 x 2,381.4 um, channels 79.7 and 79.8 um | die 4,545.6 x 2,373.8 um (1.92:1, within the 10,860,000 um2 goal), channels 79.7 and 79.8 um (make-clean-9) |
| Memory change | no 512x64 macro anywhere | `check_withdrawn` passes | unchanged memories |
| Records vs reference model | cycle-identical | all bench runs pass on RTL and netlists | all bench runs pass on the RTL and on both levels' netlists (make-clean-9) |
| Routing | signals on Metal1 to Metal5, no DRC | 0 router violations, DRC and LVS clean | DRC and LVS clean at both levels (make-clean-9) |
| Static IR drop | 3% per rail (2.0% partition, 1.0% top) | partition 0.14%, top 0.79% | partition 0.115%, top 0.57% (6.8 mV) on the feed points of the new outline (make-clean-9) |
| clk_ro insertion | at most 2.7 ns | 2.516 ns, stages 0.060 ns apart | 2.562 ns, stages 0.107 ns apart at the slow corner, listed (make-clean-9) |
| Top clk_trg balance | registers within about 0.2 ns at the slow corner | 0.206 ns, listed miss | 0.504 ns at the slow corner, listed (make-clean-9) |

## What is closed and what is open

Closed: specification, interface and register map (doc/, the register table checked against the RTL by `scripts/check_register_map.py`), design review table, reference model, RTL of both levels (changed for release 1.1, below), self-checking testbench and the partition's port bench, constraints of the func and shift modes at both levels with `scan_en` timed in the shift mode, the flow from synthesis to GDS with a five-round ECO, the hand-off of both levels (`make views`) with the top's Liberty views written from the flat design and an SDC for each mode and corner that loads without the sign-off command, sign-off of both levels and the release bars from one clean build, and the project's own checks on the final layouts that pass (flat timing in both modes at both corners with `scan_en` to every scan enable pin, the Liberty views of both levels at all three corners, the hand-off SDCs against sign-off, clk_ro insertion and balance, TopMetal2 spacing, IR shares, feed points, scan shift through all 20 chains, four-state reset, floorplan targets, the withdrawn macro and the kit's antenna deck in its stricter form on the top's GDS), each with a failing case in `make check-bad`. The flow's timing equals sign-off's to the picosecond at every corner and mode of both levels (run record "Flow timing against sign-off").

Open, as a listed miss of release 1.0: the spread of the top's own clock arrivals (`check-clock-spread`). `clk_trg` registers arrive over 0.206 ns at the slow corner against the project's bound of 0.200 ns, and the farthest `clk_ring` port register lies 0.125 ns before its clock's mean against 0.100 ns. The typical and fast corners pass. Three attempts at the tree and the ECO are recorded in the pending list and in run record "Top clock balance and partition latency" (0.231, 1.186 and 0.308 ns), and the floorplan of release 1.0 brought it to 0.206 ns. The tree balances on placement parasitics that misjudge long upper-layer runs by up to 0.5 ns, and the ECO's delay cells land where the legalizer finds room. `clk_ring` is built by the tree builder.

Open for release 1.1: the top's setup. In make-clean-9 the ECO left -0.60 ns at the slow corner on `u_background.u_right.ram_write_data[48]` and -0.17 and -0.02 ns on two more of its bits. The path from `u_background.row_fresh_reg` runs through a chain of 28 `rebuffer` cells (3.1 ns) that the timing repair at global routing strung on one net, and the top's flow keeps such chains because removing them stopped OpenROAD there (top-place-5). The test build top-power-4, with the same top flow on an earlier partition, closed at +0.102 ns. The ECO now cuts such chains out of the database and hands their loads back to the chain's input net (commit 638b6e3), since taking them out at global routing still stopped OpenROAD (top-chain-1). One more ECO round with it on make-clean-9's top cut six chains of 108 cells and sign-off then read setup +0.053 ns and hold +0.060 ns, with its clocks and electrical checks passing (run top-chain-2). The next step is one clean `make signoff` of that commit and `--release` at both levels. Every other sign-off check of make-clean-9's top passed (29 of 30, the power goal, DRC and LVS among them). Its own checks found two more misses, listed in signoff/pending: the top's `clk_trg` registers spread over 0.504 ns at the slow corner (0.206 ns in release 1.0, bound 0.200 ns), since they now wait behind a longer chain of delay cells for the partition's later tree, and the pass-through stages' mean `clk_ro` arrivals 0.107 ns apart at the slow corner (tolerance 0.100 ns, insertion 2.562 ns against 2.7 ns). Flat timing failed on the same setup paths; the views of both levels passed at all three corners. Two clean builds before it were stopped once their partition showed a fault: make-clean-7's partition missed sign-off's port skew by 0.011 ns (fixed in the ECO and checked on that layout, run part-power-3e), and make-clean-8 carried feed points of release 1.0's outline (run record "Power recovery for release 1.1" and "Clean builds of the closure").

Known weaknesses:

* Two control mutants survive in the top's sample and were argued, not proved, to change no output of the top: `u_part0.u_sequencer.active` stuck at 1 in the logic of `read_valid` (read_sequencer.sv line 194) adds only valids with idle tags, and `u_part2.u_read_path.access_valid` stuck at 1 (read_path.sv line 35) shows only after a partition reset of one or two edges, which the top does not give within the trigger reset's minimum length. Sign-off's proof decided neither (run record "Mutant survivors"). The partition's draw of the release 1.1 RTL left no survivor (bench runs of commit b1eed31).
* The source SDCs take their port-budget reference from the sign-off command's `/opt/signoff/sdc.tcl`. The hand-off SDCs have it resolved, one file for each mode and corner, and each holds only with that corner's Liberty and SPEF of the same layout.
* The top's Liberty views and `check-views` load the flat design with the same script and the same joining of the two levels' SPEF, so an error in the joining would not show in the check.
* Sign-off reports no worst slack of the input paths alone, so `check-handoff-sdc` catches a wrong input budget only where an input path is the worst of its mode and corner.
* The top's flow reads placement parasitics that read long clock runs on the upper layers as slower than they are, so the top's clock tree is balanced again by the ECO on the extracted layout, whose delay cells land where the legalizer finds room.
* Scan capture is not simulated and no test pattern generation has been run; the scan shift script covers the chains, and capture paths are timed at the shift rate.
* Sign-off does not see antennas across a hardened block's edge, so `check-antenna-strict` runs the kit's deck in its stricter form on the top's GDS (limit 200, up to 220 may stand). Run antenna-strict-2 found no net at 200 or more on make-clean-5's layout, and the same deck with its limit lowered to 150 put the highest at 199.7 (make-clean-4 had one net at 201.8, run record "Antennas at the partition edge"). The check is part of `make signoff` from release 1.1 on.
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
| `scripts/power_breakdown.py`, `scripts/power_estimate.tcl` | sign-off's power of a level grouped by unit, cell role, clock gate and register group; an estimate at the typical corner before routing, for judging a flow change |

`build/` holds every result and is not committed. Documents: the specification (doc/plan.rst), the interface and register map (doc/interface.rst), the integration notes (doc/integration.rst), the design review (doc/design_review.rst), the release note (doc/release.rst), and the run records (runs/), with report excerpts in runs/excerpts/.
