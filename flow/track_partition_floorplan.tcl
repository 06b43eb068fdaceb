# core from the measured area at the starting utilization
set row_height 3.78
set site_width 0.48
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [expr {round(sqrt($core_area / $core_aspect) / $row_height) * $row_height}]
set core_width [expr {floor(min($core_area / $core_height, $core_aspect * $core_height) / $site_width) * $site_width}]
set core_llx $core_margin_x
set core_lly $core_margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_urx + $core_margin_x}] [expr {$core_ury + $core_margin_y}]] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]

# SRAM column on the west edge; the south channel holds only its bank's read
# path and the north one the rest of the height, which keeps the two middle
# SRAMs low, because no signal crosses them and the logic south of them would
# have to pass east of them
set srams {}
foreach entry $macro_column {
  lassign $entry pattern orientation
  set found [find_instances RM_IHPSG13_1P_256x64* $pattern]
  if {[llength $found] != 1} {
    utl::error FLW 10 "[llength $found] SRAMs match $pattern"
  }
  lappend srams [lindex $found 0] $orientation
}
set sram_height [expr {double([[[lindex $srams 0] getMaster] getHeight]) / $dbu}]
set channel_heights [list [expr {$core_height - 4 * $sram_height - $macro_gap - $south_channel}] $south_channel]
utl::info FLW 11 [format "SRAM channels %.2f and %.2f um" {*}$channel_heights]

set top $core_ury
set channels {}
foreach {inst orientation} $srams {
  set y [expr {$top - $sram_height}]
  $inst setOrient $orientation
  $inst setLocation [expr {round($core_llx * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  # an upright SRAM has its pins on the south edge, so a channel follows
  if {$orientation eq "R0"} {
    set top [expr {$y - [lindex $channel_heights [expr {[llength $channels] / 2}]]}]
    lappend channels $top $y
  } else {
    set top [expr {$y - $macro_gap}]
  }
}

# halos without rows, each under a hard blockage
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach {inst orientation} $srams {
  set box [$inst getBBox]
  create_blockage -region [list [expr {double([$box xMin]) / $dbu - $macro_halo}] [expr {double([$box yMin]) / $dbu - $macro_halo}] \
    [expr {double([$box xMax]) / $dbu + $macro_halo}] [expr {double([$box yMax]) / $dbu + $macro_halo}]]
}

# channel mouths
set sram_east [expr {$core_llx + double([[[lindex $srams 0] getMaster] getWidth]) / $dbu}]
foreach {bottom top} $channels {
  create_blockage -region [list [expr {$sram_east - $mouth_depth}] [expr {$bottom + $macro_halo}] \
    [expr {$sram_east + $macro_halo}] [expr {$top - $macro_halo}]] -max_density $mouth_density
}

# only the south bank's read path in the south channel
create_blockage -region [list $core_llx [expr {[lindex $channels 2] + $macro_halo}] [expr {$sram_east - $mouth_depth}] \
  [expr {[lindex $channels 3] - $macro_halo}]] -max_density $south_density
