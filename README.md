# Moonsnail-TRG

Moonsnail-TRG is the shift-and-add track trigger of a UV telescope's focal-surface ASIC. For every 16 x 16 pixel frame (8-bit counts, 32 words of 64 bits, one frame per 2.5 us) it sums the last 18 frames along 12 straight-track hypotheses at every pixel, compares each sum with a threshold derived from a per-pixel running background, and sends one 48-bit trigger record per frame with the strongest flagged sum. It is built in IHP SG13G2 at 140 MHz on the rebanked history memories (two 256x64 macros per bank): four copies of the hardened partition `track_partition` and the top `moonsnail_trg`, with 16 history and 2 background SRAM macros.

![Routed partition](doc/images/track_partition.png)

The routed top of run top-route-1 (partitions merged from their GDS) is in doc/images/moonsnail_trg.png.

**Status: not signed off.** The partition `track_partition` is signed off: `signoff run` gave SIGNOFF PASS on run part-route-4 (28 checks passed, DRC and LVS clean). The top is not. It was routed and streamed to GDS once (run top-route-1) on the placed partition's views, where it misses setup by 2.35 ns at the slow corner and its layout does not meet the routed partition's moved pins. Its rebuild on the routed partition's views (run top-route-2) stopped at global route. The RTL is frozen. Figures come from commit 7db33f0 and runs part-route-4 (partition) and top-route-1 (top), unless a row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Trigger clock | 140 MHz (7.142 ns) at 1.08 V, 125 C, 5% OCV | partition setup +0.156 ns, hold +0.054 ns (fast); top setup -2.35 ns (open) | part-route-4, top-route-1 |
| Frame interval | at most 350 cycles | 320 cycles | bench `workload` |
| Record latency | within 350 cycles of word 0 | 337 cycles | bench `workload` |
| Cells | about 74,000 placed cells | 34,038 placed cells per partition, 9,324 instances in the top's floorplan | part-route-4, top-route-2 |
| Partition outline | rectangle up to 1.5:1 at 52% | core 1,508.2 x 1,005.5 um (1.50:1), die 1,528.3 x 1,028.2 um, 52.10% at the floorplan | part-route-4 |
| Top outline | about 2:1, channels at most 80 um | die 4,557.1 x 2,381.4 um, core 4,537.0 x 2,358.7 um (1.92:1), channels of 80 um between the partitions (floorplan script) | top-route-2 |
| Memory change | no 512x64 macro anywhere | `check_withdrawn` passes on every netlist and database | `make ci` |
| Records vs reference model | cycle-identical | all 12 bench runs pass on the RTL and on the partition's synthesized and routed netlists from random and all-ones starts; coverage and mutant bars met | part-route-4 sign-off |
| Routing | no overflow, no DRC | partition: overflow 0, 0 router violations, DRC and LVS clean; top: overflow 0, 0 router violations and 1 antenna net (top-route-1), DRC not finished | part-route-4, top-route-2 |
| Static IR drop | 3% per rail (2.0% partition, 1.0% top) | partition 0.14% (1.7 mV, fed at its TopMetal1 pins); top not measured | part-route-4 |
| clk_ro insertion | at most 2.7 ns | 2.60 ns at both pass-through stages in the sign-off run of top-route-1 (placed partition views, estimate); own check not run on a routed top | top-route-1 |

## What is closed and what is open

Closed: specification, interface and register map (doc/), design review table, reference model, RTL of both levels (frozen, below), self-checking testbench with twelve runs, constraints of the func and shift modes at both levels, the flow from synthesis to GDS, SPEF and timing views at both levels, and the project's own checks with a failing case for each. The partition is signed off with the figures in runs/signoff.csv.

Open: the top. Its setup (-2.35 ns at the slow corner, 831 endpoints) comes from long buses between the west band and the partitions, a chain of repair buffers on one high-fanout select and about 1.5 ns of `clk_trg` skew; the `scan_en` bound into the `clk_ring` and `clk_ro` registers misses by 2.07 ns because its input delay counts from the mean `clk_trg` arrival; shift-mode hold on the configuration crossing misses by 2.53 ns; `clk_trg` port skew is 0.76 ns; and the top must be routed again on the routed partition's views (top-route-2 stopped at global route with three unplaceable repair buffers). The ECO stage, the top's DRC and the project's own checks on a routed top (flat timing, clk_ro insertion, IR shares, TopMetal2 spacing) have not run. Every miss stands in `signoff/pending` with its figure.

Known weaknesses:

* Two control mutants survive (the partition's write-valid reset and accumulate load). They were argued to change no port, not proved.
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
