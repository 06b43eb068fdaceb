# Global placement pulls the read path toward the lanes. The read data
# registers (S2) go back to the SRAM pins that drive them, since the read
# takes most of the cycle. The bank mux goes east of the two middle SRAMs,
# halfway between the mouths of the north and the south channel, while the
# row registers stay with their lanes: placed with the mux they drove the
# row bus from flops that cannot be sized up, 1.4 mm round the SRAMs on the
# worst bit (run part-route-1).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]

# the partial blockages steer global placement only, since the detailed
# placer keeps every cell out of them
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# read data registers beside their SRAM pins, on the channel side
set pinned 0
foreach inst [find_instances sg13g2_sdf* "u_read_path.g_bank*.data_*"] {
  set driver [[[$inst findITerm D] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  set sram [[$driver getInst] getBBox]
  lassign [$driver getAvgXY] found x y
  if {$y - [$sram yMin] < [$sram yMax] - $y} {
    set y [expr {[$sram yMin] - $halo - [[$inst getMaster] getHeight]}]
  } else {
    set y [expr {[$sram yMax] + $halo}]
  }
  $inst setLocation $x $y
  incr pinned
}
utl::info FLW 62 "$pinned read data registers placed at their SRAM pins"

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock] || [string match sg13g2_slgcp* [$master getName]]}]
}

set low [lindex [find_instances RM_IHPSG13_1P_256x64* "g_bank*1*.u_bank.u_low"] 0]
set high [lindex [find_instances RM_IHPSG13_1P_256x64* "g_bank*0*.u_bank.u_high"] 0]
set x_low [expr {[[$low getBBox] xMax] + $halo}]
set x_high [expr {$x_low + round($mux_group_width * $dbu)}]

# the mux, forward from the read data registers up to the row registers
set group {}
set seen {}
set nets {}
foreach inst [find_instances * "u_read_path.g_bank*1*.data_*"] {
  set output [$inst findITerm Q]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    lappend nets [$output getNet]
  }
}
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD" || [dict exists $seen [$inst getId]]} {
        continue
      }
      dict set seen [$inst getId] 1
      if {[is_register $inst]} {
        continue
      }
      lappend group $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set nets $next
}

# in rows eastward from the SRAMs, centred on the middle pair, then legalized
set width 0
foreach inst $group {
  incr width [[$inst getMaster] getWidth]
}
set row_height [[[lindex $group 0] getMaster] getHeight]
set rows [expr {int(ceil(1.2 * $width / double($x_high - $x_low)))}]
set y_middle [expr {([[$low getBBox] yMin] + [[$high getBBox] yMax]) / 2}]
set y_low [expr {[[$low getBBox] yMin] + $halo}]
set y_high [expr {$y_middle + $rows * $row_height / 2}]
set x $x_low
set y $y_high
foreach inst $group {
  set master [$inst getMaster]
  if {$x + [$master getWidth] > $x_high} {
    set x $x_low
    set y [expr {max($y - [$master getHeight], $y_low)}]
  }
  $inst setLocation $x [expr {$y - [$master getHeight]}]
  set x [expr {$x + [$master getWidth]}]
}
utl::info FLW 61 "[llength $group] cells of the bank mux moved east of the middle SRAMs"
detailed_placement

source flow/scan_stitch.tcl
global_connect
