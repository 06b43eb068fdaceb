# outline from the partition's size and the bands around the 2 x 2 block
set row_height 3.78
set site_width 0.48
set partition [[ord::get_db] findMaster track_partition]
set block_width [expr {double([$partition getWidth]) / $dbu}]
set block_height [expr {double([$partition getHeight]) / $dbu}]
set core_width [expr {ceil(($west_band + 2 * $block_width + $block_channel + $east_band) / $site_width) * $site_width}]
set core_height [expr {ceil(($south_margin + 2 * $block_height + $block_channel + $north_margin) / $row_height) * $row_height}]
set core_llx $core_margin_x
set core_lly $core_margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_urx + $core_margin_x}] [expr {$core_ury + $core_margin_y}]] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]

# rounded down, so that no channel grows past its width
proc on_grid {value pitch} {
  expr {floor($value / $pitch + 1e-6) * $pitch}
}

# partitions, with origins on the Metal2 and Metal3 track grids so that their
# pins stay on the top's tracks
set west_x [on_grid [expr {$core_llx + $west_band}] 0.48]
set south_y [on_grid [expr {$core_lly + $south_margin}] 0.42]
set column_x [dict create \
  west $west_x \
  east [on_grid [expr {$west_x + $block_width + $block_channel}] 0.48]]
set row_y [dict create \
  south $south_y \
  north [on_grid [expr {$south_y + $block_height + $block_channel}] 0.42]]
set blocks {}
foreach entry $block_grid {
  lassign $entry name orientation column row
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 12 "no partition $name"
  }
  $inst setOrient $orientation
  $inst setLocation [expr {round([dict get $column_x $column] * $dbu)}] [expr {round([dict get $row_y $row] * $dbu)}]
  $inst setPlacementStatus FIRM
  lappend blocks $inst
}

# background SRAMs, stacked from the south edge of the core
set y $core_lly
foreach entry $sram_stack {
  lassign $entry pattern orientation
  set found [find_instances [lindex $sram_masters 0] $pattern]
  if {[llength $found] != 1} {
    utl::error FLW 13 "[llength $found] SRAMs match $pattern"
  }
  set inst [lindex $found 0]
  $inst setOrient $orientation
  $inst setLocation [expr {round([on_grid $core_llx 0.48] * $dbu)}] [expr {round([on_grid $y 0.42] * $dbu)}]
  $inst setPlacementStatus FIRM
  lappend blocks $inst
  set y [expr {$y + double([[$inst getMaster] getHeight]) / $dbu + $sram_channel}]
}

# halos without rows, each under a hard blockage
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst $blocks {
  set box [$inst getBBox]
  create_blockage -region [list [expr {double([$box xMin]) / $dbu - $macro_halo}] [expr {double([$box yMin]) / $dbu - $macro_halo}] \
    [expr {double([$box xMax]) / $dbu + $macro_halo}] [expr {double([$box yMax]) / $dbu + $macro_halo}]]
}

# channels between partitions carry the pass-through bus and the clk_ro
# trunk, so logic is kept out of the horizontal one and only the bus, the
# trunks and repair buffers go there; the vertical one takes no cell outside
# the crossing, since repair buffers placed on the straight line over a
# partition landed in it and pulled their nets down from the north margin
lassign $blocks north_west north_east south_west south_east
set west_edge [expr {double([[$north_west getBBox] xMax]) / $dbu}]
set east_edge [expr {double([[$north_east getBBox] xMin]) / $dbu}]
set south_edge [expr {double([[$south_west getBBox] yMax]) / $dbu}]
set north_edge [expr {double([[$north_west getBBox] yMin]) / $dbu}]
set bottom [expr {double([[$south_west getBBox] yMin]) / $dbu}]
set top [expr {double([[$north_west getBBox] yMax]) / $dbu}]
set right [expr {double([[$north_east getBBox] xMax]) / $dbu}]
create_blockage -region [list $west_edge $bottom $east_edge $south_edge]
create_blockage -region [list $west_edge $north_edge $east_edge $top]
create_blockage -soft -region [list [expr {$core_llx + $west_band}] $south_edge $right $north_edge]

# the south margin holds only the scan_en and test_mode trunks and the scan
# pins' buffers, which are placed by hand or legalized; logic placed there
# lies far from both its partitions and its registers
create_blockage -soft -region [list [expr {$core_llx + $west_band}] $core_lly $right [expr {$bottom - $macro_halo}]]

# register blocks, found by their connections
proc db_insts {cells} {
  set insts {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL"} {
      lappend insts $inst
    }
  }
  return $insts
}
set line_y [expr {($south_edge + $north_edge) / 2}]

# the pass-through stages: the east stage is the registers before the pt_out
# pins, and every other clk_ro register, the reset synchronizer included,
# joins the west stage; each stage takes the clock gates of its registers
proc with_clock_gates {cells} {
  set gates [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $cells -filter "is_clock"]] -filter "direction == output"]]
  return [concat $cells $gates]
}
set east_stage [db_insts [with_clock_gates [get_fanin -to [get_ports {pt_out_data* pt_out_valid}] -startpoints_only -only_cells -flat]]]
set west_stage {}
foreach inst [db_insts [with_clock_gates [all_registers -clock clk_ro]]] {
  if {$inst ni $east_stage && $inst ni $west_stage} {
    lappend west_stage $inst
  }
}
set register_blocks [list $west_stage $core_llx 1 line $east_stage $core_urx -1 line]

# beside each pair of partitions, the registers that take its results and
# those of the broadcast pipe that feed it alone
set feeds {}
foreach {side partitions} $band_partitions {
  foreach inst [db_insts [get_fanin -to [get_pins -of_objects [get_cells $partitions] -filter "direction == input"] -startpoints_only -only_cells -flat]] {
    if {![[$inst getMaster] isBlock]} {
      dict lappend feeds $inst $side
    }
  }
}
foreach {side partitions} $band_partitions {
  set outputs [get_pins -of_objects [get_cells $partitions] -filter "direction == output"]
  set kinds [dict create results [db_insts [get_fanout -from $outputs -endpoints_only -only_cells -flat]] feeds {}]
  dict for {inst sides} $feeds {
    if {$sides eq $side} {
      dict lappend kinds feeds $inst
    }
  }
  # kinds that share a place go in one block
  set places {}
  foreach {kind anchor} [dict get $side_block_rows $side] {
    dict lappend places $anchor {*}[dict get $kinds $kind]
  }
  set edge [expr {$side eq "west" ? $west_x - $macro_halo : $right + $macro_halo}]
  dict for {anchor insts} $places {
    lappend register_blocks $insts $edge [expr {$side eq "west" ? -1 : 1}] $anchor
  }
}

# the broadcast sources, which feed both pipes, halfway between the line and
# the north margin, where the buses to the east pipes are shorter along the
# margin than through the channel; placed freely, they sat at the line, and
# the equal detour by the channel filled it
set source_sides {}
foreach {side partitions} $band_partitions {
  set side_feeds [get_fanin -to [get_pins -of_objects [get_cells $partitions] -filter "direction == input"] -startpoints_only -only_cells -flat]
  foreach inst [db_insts [get_fanin -to [get_pins -of_objects $side_feeds -filter "lib_pin_name == D"] -startpoints_only -only_cells -flat]] {
    dict lappend source_sides $inst $side
  }
}
set sources {}
dict for {inst sides} $source_sides {
  if {[llength [lsort -unique $sides]] > 1 && ![[$inst getMaster] isBlock]} {
    lappend sources $inst
  }
}
lappend register_blocks $sources [expr {$west_x - $macro_halo}] -1 upper

# the threshold unit's product registers in the middle of the channel
# between the background SRAMs, at its east end. With both SRAMs facing the
# channel, the unit's operands and its select stay there. Over the upper
# SRAM, the select crossed it round its east end to the lower half's word
# multiplexer and the selected word crossed back, 1.4 ns of buffering and
# 1.35 ns of repeaters on the worst path of make-clean-4.
lassign [lrange $blocks end-1 end] lower_sram upper_sram
set sram_east [expr {double([[$upper_sram getBBox] xMax]) / $dbu}]
set channel_middle [expr {(double([[$lower_sram getBBox] yMax]) + double([[$upper_sram getBBox] yMin])) / 2 / $dbu}]
lappend register_blocks [db_insts [get_cells $threshold_registers]] $sram_east -1 channel

set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

# each block in rows from its edge, centred on the line, halfway up from it
# or against the north edge of the core, with a gap between
# columns for the ties and buffers that join it; fixed through global
# placement only. A split block leaves the rows of the horizontal channel
# free on the line, where the pass-through bus runs to the west stage.
set gap_rows [expr {int(ceil(($north_edge - $south_edge) / $row_height))}]
foreach {insts edge direction anchor} $register_blocks {
  set width 0.0
  foreach inst $insts {
    set width [expr {max($width, double([[$inst getMaster] getWidth]) / $dbu)}]
  }
  set pitch [expr {ceil(($width + $register_gap) / $site_width) * $site_width}]
  set rows [expr {int(ceil(double([llength $insts]) / $register_columns))}]
  set gap [expr {$anchor eq "split" ? $gap_rows : 0}]
  if {$anchor eq "north"} {
    set first_row [expr {$core_lly + (floor(($core_ury - $core_lly) / $row_height + 1e-6) - $rows) * $row_height}]
  } elseif {$anchor eq "channel"} {
    set first_row [expr {$core_lly + round(($channel_middle - $core_lly) / $row_height - $rows / 2.0) * $row_height}]
  } elseif {$anchor eq "upper"} {
    set first_row [expr {$core_lly + round((($line_y + $top) / 2 - $core_lly) / $row_height - $rows / 2.0) * $row_height}]
  } else {
    set first_row [expr {$core_lly + round(($line_y - $core_lly) / $row_height - ($rows + $gap) / 2.0) * $row_height}]
  }
  set index 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] {
    set column [expr {$index % $register_columns}]
    set row [expr {$index / $register_columns}]
    if {$row >= $rows / 2} {
      incr row $gap
    }
    set x [expr {$direction > 0 ? $edge + $column * $pitch : $edge - ($column + 1) * $pitch}]
    set x [on_grid [expr {$x - $core_llx}] $site_width]
    set y [expr {$first_row + $row * $row_height}]
    $inst setOrient [dict get $row_orient [expr {round($y * $dbu)}]]
    $inst setLocation [expr {round(($core_llx + $x) * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    incr index
  }
  utl::info FLW 14 "[llength $insts] cells placed in $rows rows from x [format %.2f $edge]"
}
