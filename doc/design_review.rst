Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases through it. A second set of cases came later from reading the plan and the requirements. Each finding below has a failing case, a severity, the fix carried into the specification, and the test or run that covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - After power-up or a trigger reset the background is updated from whatever the 64x64 macro holds. With p = 20, alpha = 3, G = 18 and OFF = 40, an all-ones memory gives T = 4116 in frame 1 and an all-zeros memory T = 85, so the same inputs give two records and X in a four-state simulation. A trigger reset in a read phase leaves rows updated by a dropped frame.
     - serious
     - Row flags cleared by the trigger reset. A row with its flag clear has thresholds of 8191 and loads B = p << 8.
     - bench ``reset_trg_mid`` (trigger reset at row 7 of a read phase, then records against the model); gate-level runs from random and all-ones memory
   * - DR2
     - A configuration exchange required before every frame lets a long ring reset hold ``pix_ready`` low for several frames.
     - serious
     - At most one exchange per frame, and a frame without one runs on the configuration it has. Only the first frame after a trigger reset waits.
     - bench ``reset_ring_traffic`` (frame interval unchanged, no frame lost)
   * - DR3
     - A short trigger reset after the ring side has seen the status acknowledge lets the trigger side reload the snapshot inside the ring's capture window, so the ring reads a torn value. A ring reset before a trigger load puts half-changed rates into use.
     - serious
     - Data registers have no reset, only request and acknowledge are reset, and the minimum reset lengths outlast the other side's synchronizer, so no copy is taken while its source changes.
     - bench ``handshake`` (each reset in every phase of both exchanges, at the minimum length)
   * - DR4
     - A 1,410 x 940 um partition core cannot hold the plan's cells at 52%: the macros leave 316,000 um2 for about 350,000 to 360,000 um2 of cells.
     - serious
     - The core is sized from the measured cell area (about 1,455 x 970 um in the plan).
     - floorplan check in CI on the measured netlist
   * - DR5
     - Margins on both outer edges gave a 3.95 x 2.24 mm top, 1.76:1.
     - serious
     - Partition pins face the bands, one north margin carries the broadcasts, and the top is about 4.33 x 2.21 mm.
     - floorplan check of the top's aspect (1.8 to 2.2) and channels
   * - DR6
     - With the schedule anchored on word 0, a one-cycle stall before word 31 makes its write meet the first read, and a 50-cycle stall lets row 0 be read before it is written.
     - minor
     - The read phase starts five cycles after the commit (word 31).
     - bench ``stalls`` (stalls at words 30 and 31)
   * - DR7
     - ``pt_in_valid`` and ``ring_in_valid`` at the first edges after their reset rises are lost while the synchronizer holds the logic.
     - minor
     - Each port's blind window is stated (two edges), and the sender waits.
     - bench ``reset_alone`` (an access at each of the first four edges after each reset)
   * - DR8
     - A slot taken as frame number modulo 18 breaks at the 12-bit wrap (frame 4096 uses slot 0 after frame 4095 used slot 9).
     - minor
     - The slot pointer is its own modulo-18 counter.
     - assertion ``slot_steps`` in the frame control at every commit; bench run ``wrap`` (4,120 frames, about 60 s, outside the twelve sign-off runs)
   * - DR9
     - A frame control that accepts word 0 at cycle 319 writes in the same cycle as the last read (323), which hits the slot being overwritten when vy = +7.
     - minor
     - The next word 0 is accepted from the commit plus 289, so the interval is 320.
     - bench ``config`` (vy = +7 back to back) and the exact ``pix_ready`` check in every run
   * - DR10
     - Rates loaded at the next frame's acceptance change vx before the previous frame's last shifts.
     - minor
     - The configuration in use changes only at a read start, from pending copies.
     - bench ``config`` (rate change between back-to-back frames)
   * - DR11
     - A 16-way column maximum in one stage misses the slow-corner period by about 0.9 ns.
     - minor
     - Two stages, S7 and S8.
     - placed timing of ``track_partition`` at the slow corner
   * - DR12
     - The trigger side holds its request until it sees an acknowledge, and the ring side, after its own reset, waits to see the request low before it answers. A ring reset during an exchange then deadlocks both for good, and a trigger reset during a status request freezes the status.
     - serious
     - Only the requesting side waits for the other's signal to be low after its reset. The answering side takes a request that is high after its reset as new, copies its data again and acknowledges.
     - bench ``handshake`` (each reset in every phase of both exchanges, with a later exchange checked to complete)
   * - DR13
     - Reloading four vy and sixteen vx takes 20 packets (3 us), longer than a frame, so a per-frame fetch normally lands inside the reload and one frame runs new vertical with old horizontal rates. Gain and offset changed together have the same fault.
     - serious
     - Writes go to a shadow set, and an ``APPLY`` write copies the whole shadow set into the applied set, which is the only set that exchanges fetch.
     - bench ``config`` (reload and ``APPLY`` in traffic, records matching the old or the new set and never a mix)
   * - DR14
     - With two equal SRAM channels of about 245 um, the placer fills both with lane logic, and every lane net between the north and the south channel must cross the middle pair of memories, which blocks Metal1 to Metal4 while Metal5 runs east-west only. The first global route of the partition overflowed by 60,842, almost all vertical, over and beside that pair.
     - serious
     - The south channel holds only the right bank's read registers (100 um) and the north channel the rest, so the lanes form one region north and east of the middle pair. The read data registers are placed at the pins that drive them.
     - global route of ``track_partition`` without overflow (run part-grt-3); floorplan check in CI

Top clock tree
--------------

The top's ``clk_trg`` tree was rebuilt during closure, when its registers arrived over 0.80 ns at the slow corner (make-clean-1): every register now sits two buffer levels below a clock gate or a stand-in buffer, taps are grouped by band, and the ECO delays early branches on the extracted layout. The change was reviewed against the requirements and the clocking section before it was built, with the cases worked on the routed layout of make-clean-1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR15
     - A clock gate whose enable comes from ``pix_first`` is clocked ahead of its registers by the levels below it. With a second buffer level under every gate, the gating check of ``u_frame.u_commit_gate`` (0.052 ns of slack at the slow corner) would fall to between -0.06 and -0.13 ns once its registers sit at the mean, and neither the port-skew rule nor a register spread bound sees a gate's clock pin.
     - serious
     - Gates whose enable has an input pin in its fan-in keep only the levels their registers need. The ECO repairs gating checks like any other endpoint.
     - sign-off gating items (func, slow)
   * - DR16
     - The port budgets count from a reference register, and 5% derates act on the whole latency of both the reference and the capture register with no reconvergence credit, about 0.5 ns for ``pix_first``. A port register 0.1 ns from the mean still misses by about 0.07 ns, and every 0.1 ns of added latency costs about 0.01 ns on every port path. A 0.65 ns hold delay cell on the shared ``pix_first`` net costs its setup paths the same.
     - serious
     - The flow reads parasitics ahead of the constraints, so its reference register is sign-off's, and hold repair sees the true offsets. The balance keeps port registers within 0.10 ns of the mean at the slow corner. Latency is cut where the partition's tree allows.
     - sign-off setup on ``pix_*`` and ``trg_*`` paths (slow); ``check-clock-spread``
   * - DR17
     - No cell of the kit delays less than about 0.1 ns at the slow corner, so a branch 0.05 to 0.12 ns early keeps its shortfall, and a 0.05 ns tolerance cannot be met with buffers alone.
     - minor
     - The ECO uses the three delay gates and ``sg13g2_buf_2`` and overshoots by at most half the limit. The bound of the spread check allows for the remainder.
     - ECO log lines per round; ``check-clock-spread``
   * - DR18
     - The partitions and SRAMs were left out of the ECO balance. Raising the top's registers would leave ``u_part1`` and ``u_part3`` about 0.70 ns early at the slow corner and remove the 0.11 ns of hold slack into ``u_record`` at the fast corner.
     - minor
     - The partitions' and SRAMs' taps are branches of the ECO balance, their clock pins counted with the partitions' latency.
     - flat timing across the hierarchy; sign-off hold on ``res_*`` paths (fast)
   * - DR19
     - Wire scales to 0.81 of its slow delay at the typical corner and cells to 0.62, so a tree balanced at the slow corner spreads to about 0.18 ns at the typical one and a port register drifts to about 0.10 ns from the mean.
     - minor
     - The spread check holds 0.20 and 0.10 ns at the slow corner and 0.25 and 0.15 ns at the typical and fast ones.
     - ``check-clock-spread`` at three corners
   * - DR20
     - ECO rounds only add delay, so an overshoot on one branch raises the target of all others in the next round, and cells added in the last round are never extracted.
     - minor
     - Clock trims run in the first two of the five ECO rounds, and the last three only repair. The spread check runs on the final layout.
     - ``eco_rounds.txt`` of each build; ``check-clock-spread``

Power changes of release 1.1
----------------------------

The changes that release 1.1 makes for power (each pixel's threshold source register loaded once a row in place of a shifting chain, and the partition's boundary groups loaded only with their strobes) were reviewed, together with a third that was later withdrawn (each accumulator column clocked only on the first age and on nonzero pixels), the same way against the requirements and the specification. The review ran the bench, the four-state reset script, and simulations of the old and new RTL side by side that compared every output on every edge over about 1,300 frames with random resets of all three domains, 18 trigger resets placed at chosen edges after a commit, and the partition alone with random data on every port while its strobe was low. No output differed. The findings are below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR21
     - With the threshold unit's output loading all 16 pixel registers, each bit of the top's worst path (carry register through the final add, +0.112 ns at the slow corner in release 1.0) drives 15 more register inputs and their wire in the source block. Re-timed on the release layout, the added pins alone leave -0.020 ns and 30 fF of wire -0.121 ns before repair.
     - minor
     - A one-entry register takes the threshold unit's output as the chain's first stage did, and the pixel registers load from it one edge later. The last pixel is final at ``C + 23 + 18y``, one edge before the strobe, and the next row's first pixel loads one edge after the pipes sample.
     - sign-off setup of the top (func, slow); ``check-flat-timing``; assertion ``source_stable_at_strobe`` in every bench run
   * - DR22
     - The workload's pixels are 2 to 14, so no pixel is zero. On ``u_part0`` (rates 0, -8 and +8 across its lanes) the column gates open on 47%, 100% and 47% of the accumulate cycles, and only masked rows and pixels shifted in from outside the cell save power.
     - minor
     - The column gates were withdrawn. Their 48 gates grew the partition's die to 1,577,100 um2 against the goal of 1,572,000 and spread the port registers' clock arrivals to 0.516 ns in run part-power-1, for about 1.3 mW.
     - sign-off goals and clocks of the partition
   * - DR23
     - The specification's threshold schedule named one edge for the source register, which now holds only the strobe and row.
     - minor
     - The schedule gives each pixel's load edge and the strobe edge.
     - specification, section Thresholds
