set sram_masters {RM_IHPSG13_1P_64x64_c2_bm_bist}
set block_masters {track_partition}

# floorplan
# die margins on the site and row grid
set core_margin_x 10.08
set core_margin_y 11.34
# the west band leaves a corridor of about 200 um beside the background
# SRAMs (784 um wide), since their Metal4 obstructions let almost no vertical
# route across them and the lower one's logic reaches the band through it
set west_band 1000.0
set east_band 400.0
# the north margin carries every bus between the west band and the east
# pipes, about 430 nets, which filled 150 um at the capacity that global
# routing keeps for detailed routing
set north_margin 200.0
set south_margin 20.0
set block_channel 80.0
set macro_halo 10.0
# partitions, oriented so that their pins (east edge at R0) face a band
set block_grid {
  {u_part0 MY   west north}
  {u_part1 R0   east north}
  {u_part2 R180 west south}
  {u_part3 MX   east south}
}
# background SRAMs stacked from the south edge of the west band with their
# pins (south at R0) facing each other, so that the logic of both halves and
# the threshold unit share the channel between them and only the unit's links
# to the rest of the top pass the upper SRAM, round its east end
set sram_channel 250.0
set sram_stack {
  {u_background.u_right.* MX}
  {u_background.u_left.*  R0}
}

# register blocks placed ahead of global placement: the pass-through stages
# at the west and east core edges on the line of the horizontal channel, and
# beside each pair of partitions the registers that take its results and
# those of the broadcast pipe that feed it. The east blocks stand at the
# north end of their band, where their buses run along the north margin, so
# that only the pass-through bus uses the channel; the west blocks are split
# about the line to let that bus through.
set register_columns 10
set threshold_registers {u_background.u_threshold.sum_q* u_background.u_threshold.carry_q* u_background.u_threshold.fresh_q*}
set register_gap 4.8
set band_partitions {
  west {u_part0 u_part2}
  east {u_part1 u_part3}
}
set side_block_rows {
  west {results split feeds split}
  east {results north feeds north}
}
set signal_layers Metal2-Metal5
# west pins stay north of the background SRAMs, which reach the core's edge
set pin_sides {
  left   420-2300 {pix_* pt_in_* clk_trg clk_ro rst_trg_n rst_ro_n}
  right  * {pt_out_*}
  top    10-1010 {trg_* ring_* clk_ring rst_ring_n}
  bottom * {scan_en test_mode scan_in* scan_out*}
}
set pin_layers {Metal3 Metal5}
set pin_layers_vertical {Metal2 Metal4}

# grid
set supply_pin_layer TopMetal2
set strap_layers {TopMetal1 TopMetal2}
set grid_width 2.2
set grid_pitch 75.6
set grid_offset 13.6
# the chip can join the TopMetal2 straps only at their ends, so they carry
# the partitions' current along the die; at 2.2 um they dropped 1.32% at the
# middle of u_part0 (run top-ir-3), and at 4.8 um, still below the 5 um of
# the kit's wide-line spacing rule, an estimated 0.81% (top-ir-4)
set strap_widths {TopMetal2 4.8}
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set sram_strap_offset 5.0

# scan, with chains 0 to 15 in the partitions
set scan_domains {clk_trg {16 17} clk_ring {18} clk_ro {19}}
set scan_strip_height 30.0
set scan_last_avoid {*stage1_reg}

# placement
set place_density 0.55
# repair can put a buffer on a long net's route over a partition, up to
# 764 um from its nearest row, so legalization after repair reaches that far
set repair_displacement {2000 300}
# small gates were left driving 800 um and more of the threshold unit's
# wires around the background SRAMs, at up to 2.1 ns of slew, which the kit's
# limit allows and the timing repair did not mend at global route
set repair_max_slew 0.8
# removing buffers at global route stopped OpenROAD in the global router's
# net removal (signal 11 in remove_buffers, top-place-5)
set grt_remove_chains 0
# repeater spacing on the scan_en and test_mode trees, and each buffer with
# the load in pF that it may drive there
set test_tree_repeat 600.0
set test_tree_buffers {sg13g2_buf_2 0.03 sg13g2_buf_4 0.06 sg13g2_buf_8 0.12 sg13g2_buf_16 1.0}
# repeater spacing and cell on the pass-through bus
set pass_bus_repeat 800.0
set pass_bus_buffer sg13g2_buf_4

# clock trees: clk_ro by hand, with its repeater spacing and cells
set clock_ro_repeat 800.0
set clock_ro_trunk_buffer sg13g2_buf_16
set clock_ro_leaf_buffer sg13g2_buf_8
# the stages' mean arrivals may differ by this much on the extracted layout
# before the ECO puts this buffer ahead of the earlier stage's tap, in any
# round that may still swap clock cells; half of sign-off's tolerance of
# 0.100 ns, since make-clean-9's first round read 0.092 ns, trimmed nothing,
# and sign-off read 0.107 ns after the later rounds' repairs
set clock_ro_balance_limit 0.05
# cells for the trim ahead of a stage's tap, with their delay there at the
# slow corner as measured on make-clean-9's top after two ECO rounds
set clock_ro_trim_cells {sg13g2_buf_8 0.13 sg13g2_buf_2 0.165 sg13g2_buf_1 0.19}
# an ungated clk_ro register's branch is trimmed towards the latest branch
# less this allowance
set clock_ro_trim_allowance 0.05
# clk_trg by hand too, with taps over at most this many gates and stand-ins,
# at most this many registers to a clock gate, its copy or a stand-in, and
# no such group wider than this in um
set clock_trg_repeat 800.0
set clock_trg_trunk_buffer sg13g2_buf_16
set clock_trg_tap_buffer sg13g2_buf_16
set clock_trg_leaf_buffer sg13g2_buf_8
# in place of a clock gate over ungated registers, about as slow as the gate
set clock_trg_stand_in_buffer sg13g2_buf_1
set clock_region_size 8
set clock_gate_size 64
set clock_region_span 250.0
# cells that delay an early branch, with a first guess of their delay, and
# the spread of mean arrival left between branches, in ns
set clock_pad_cells {sg13g2_dlygate4sd3_1 0.8 sg13g2_buf_2 0.15}
set clock_pad_tolerance 0.05
# on the extracted layout, a clk_trg branch more than the limit before the
# median branch is delayed by these cells, each with its delay into a gate
# or buffer input at the slow corner, and one more than the limit after it
# loses delay cells of these kinds, in the ECO's first round: the first
# round of make-clean-2 brought the branches from 4.06-5.11 ns to
# 4.89-5.21 ns, and each later round's trims, legalized away from their
# gates in crowded spots, overshot (5.02-5.75 ns after the second) and left
# hold misses whose repair cost setup. So after the first round, trims are
# measured, not added: up to the swap round, a branch still more than the
# limit off the median gets one of its own trims swapped in place for the
# cell of this list that leaves it nearest, or taken out, and up to the
# last trim round a branch without a trim of its own that is early by more
# than twice the limit takes a new chain. In make-clean-9 the trims ahead of
# the background unit's column gates were legalized 63 to 81 um away, and
# a delay cell driving that wire took 0.07 to 0.18 ns more than its entry
# above, which left 20 branches 0.1 to 0.4 ns late (5.213 to 5.717 ns at
# sign-off). A delay cell's output stage is about three times as weak as a
# buf_2's on such a wire there (0.0017 against 0.0006 ns/um), which scales
# the measured excess when a swap changes the kind of cell.
set clock_trg_balance_limit 0.05
set clock_trim_last_round 3
set clock_trg_trim_cells {sg13g2_dlygate4sd3_1 0.62 sg13g2_dlygate4sd2_1 0.32 sg13g2_dlygate4sd1_1 0.23 sg13g2_buf_2 0.12}
set clock_swap_last_round 4
set clock_trg_trim_drive {sg13g2_dlygate4sd3_1 3.0 sg13g2_dlygate4sd2_1 3.0 sg13g2_dlygate4sd1_1 3.0 sg13g2_buf_2 1.0}
# a buf_2's delay per um of wire to its gate at the slow corner, which
# the drive above scales for each trim cell once the legalizer has placed it
set clock_trg_wire_delay 0.0006
