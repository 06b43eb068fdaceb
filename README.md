# Moonsnail-TRG

Moonsnail-TRG is the shift-and-add track trigger of a UV telescope's focal-surface ASIC. For every 16 x 16 pixel frame (8-bit counts, 32 words of 64 bits, one frame per 2.5 us) it sums the last 18 frames along 12 straight-track hypotheses at every pixel, compares each sum with a threshold derived from a per-pixel running background, and sends one 48-bit trigger record per frame with the strongest flagged sum. It is built in IHP SG13G2 at 140 MHz on the rebanked history memories (two 256x64 macros per bank): four copies of the hardened partition `track_partition` and the top `moonsnail_trg`, with 16 history and 2 background SRAM macros.

![Routed partition](doc/images/track_partition.png)

The routed top of run top-route-4 (partitions merged from their GDS) is in doc/images/moonsnail_trg.png.

**Status: the partition is signed off from a clean `make`; the top passed sign-off on run top-route-4, but a clean `make signoff` misses its setup by 0.046 ns, which stands open in signoff/pending.** `signoff run` gave SIGNOFF PASS on the partition `track_partition` built by a clean `make` (run part-clean-1, 29 checks passed) and on the top `moonsnail_trg` built on that partition's views and GDS (run top-route-4, 31 checks passed, DRC and LVS clean at both levels), and the project's own checks passed on both final layouts. The top's final database had four ECO rounds, the first two before the clk_ro balance step existed; a clean `make signoff`, whose top gets two rounds, missed setup by 0.046 ns at the top (below). Figures come from commit 6ccedca (scripts) and those two runs, unless a row names another.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Trigger clock | 140 MHz (7.142 ns) at 1.08 V, 125 C, 5% OCV | partition setup +0.190 ns, hold +0.048 ns; top setup +0.057 ns, hold +0.008 ns (fast corner) | part-clean-1, top-route-4 |
| Frame interval | at most 350 cycles | 320 cycles | bench `workload` |
| Record latency | within 350 cycles of word 0 | 337 cycles | bench `workload` |
| Cells | about 74,000 placed cells | 98,865 cells over all levels (sign-off's count); placed: 34,038 per partition and 19,483 in the top | part-clean-1, top-route-4 |
| Partition outline | rectangle up to 1.5:1 at 52% | core 1,508.2 x 1,005.5 um (1.50:1), die 1,528.3 x 1,028.2 um, 52.10% at the floorplan | part-clean-1 |
| Top outline | about 2:1, channels at most 80 um | die 4,557.1 x 2,381.4 um, core 4,537.0 x 2,358.7 um (1.92:1), channels 79.7 and 79.8 um | top-route-4 |
| Memory change | no 512x64 macro anywhere | `check_withdrawn` passes on every netlist and database | top-route-4 build |
| Records vs reference model | cycle-identical | all bench runs pass on the RTL and on both levels' synthesized and routed netlists from random and all-ones starts; coverage and mutant bars met | part-clean-1, top-route-4 sign-off |
| Routing | signals on Metal1 to Metal5, no overflow, no DRC | overflow 0, 0 router violations, DRC and LVS clean at both levels | part-clean-1, top-route-4 |
| Static IR drop | 3% per rail (2.0% partition, 1.0% top) | partition 0.15%, top 0.39% (4.7 mV), 0.54% in all (`check-ir-shares`) | part-clean-1, top-route-4 |
| clk_ro insertion | at most 2.7 ns, both stages balanced | 2.594 ns worst at the slow corner, stages 0.015 ns apart (`check-clk-ro`) | top-route-4 |
| Power | -- | partition 38.8 mW, top 186 mW with four partitions (workload activity) | part-clean-1, top-route-4 |

## What is closed and what is open

Closed: specification, interface and register map (doc/), design review table, reference model, RTL of both levels (frozen, below), self-checking testbench, constraints of the func and shift modes at both levels, the flow from synthesis to GDS, SPEF and timing views at both levels, the ECO stage, sign-off of the partition and of the top's run top-route-4, and the project's own checks on the final layouts (flat timing in both modes at both corners, clk_ro insertion and balance, TopMetal2 spacing, IR shares, scan shift through all 20 chains, four-state reset, floorplan targets and the withdrawn macro), each with a failing case.

Open: a clean `make signoff` of the whole design in one run. Started on commit a1bab7f, it rebuilt the partition bit for bit as part-clean-1, but its top, after the make's two ECO rounds, missed setup at sign-off by 0.046 ns on five endpoints (`pix_first` into `u_frame.gap_count[3]`, a port budget into a register clocked 0.61 ns before the mean arrival), where the flow read +0.034 ns. The signed-off top is top-route-4, whose four ECO rounds left that path at +0.057 ns. The cause to remove is the 0.6 ns spread of the top's own `clk_trg` leaves against port budgets that count from their mean (run record "Top clock root, scan_en bound and threshold registers").

Known weaknesses:

* Control mutants survive in each level's sample: the partition's write-valid reset and accumulate load in its own run, and at the top `u_sequencer.active` stuck at 1 in the clear of `read_valid` (read_sequencer.sv line 194) and `u_read_path.access_valid` stuck at 1 (read_path.sv line 35). The bars are met; the first two were argued to change no port, not proved, and the last two were not examined. Each needs a better test.
* `scan_en` has no port budget in the functional mode: it is bounded at 7.0 ns from its pin into every register, like the resets (integration notes, section Partition boundary budgets), and the sign-off command notes this.
* The top's flow reads placement parasitics that miss the detours round the background SRAMs; the threshold unit's product registers are therefore placed by the floorplan over the upper SRAM's east end.
* The design's assertions are held off by the bench until its first reset, since sign-off's netlist runs start from random states.
* The frame-number wrap (over 4,096 frames) is tested by a bench run of about 60 s outside the twelve sign-off runs, and by an assertion on the slot sequence.
* Scan and test mode are not exercised by the functional bench. The scan shift script covers the chains.
* OpenSTA counts antenna diodes as loads, so the flow's own reports show fanout misses (66 in the partition) that sign-off does not count.

## RTL freeze

The RTL is frozen as of commit e80b002 (three lanes, 12 hypotheses); nothing under rtl/ has changed since. Later changes need a reason from a report, a review or a failing test. Measured outlines at the freeze:

| Level | Core (um) | Die (um) | Aspect | Utilization |
|---|---|---|---|---|
| track_partition | 1,508.2 x 1,005.5 | 1,528.3 x 1,028.2 | 1.50 (core) | 52.10% at the floorplan |
| moonsnail_trg | 4,537.0 x 2,358.7 | 4,557.1 x 2,381.4 | 1.92 (core) | -- |

## Using the repository

Tools needed: Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, GNU make, and the `signoff` command, which is the project's sign-off. The IHP SG13G2 kit is expected in `$PDK_ROOT` and the platform files in `$FLOW_HOME/platforms/ihp-sg13g2`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks on both levels, the partition through global placement with the flow's own checks, and sign-off's early checks on both levels |
| `make <level>-<stage>` | a level through a stage (`synth`, `floorplan`, `pdn`, `gpl`, `place`, `cts`, `grt`, `drt`, `finish`, `eco`) |
| `make track_partition-views` | the partition's LEF and Liberty per corner from its routed database |
| `make signoff` | every level from a clean build to GDS, then the sign-off command and the project's own checks |
| `tb/run.sh all` | the twelve bench runs on the RTL |

`build/` holds every result and is not committed. The hand-off per level is `build/LEVEL/6_final.{odb,gds,v,def}`, `build/LEVEL/spef/6_final_{slow,typ,fast}.spef`, the SDCs in constraints/, and for the partition `build/track_partition/views/`. Documents: the specification (doc/plan.rst), the interface and register map (doc/interface.rst), the integration notes (doc/integration.rst), the design review (doc/design_review.rst), and the run records (runs/), with report excerpts in runs/excerpts/.
