# DB=<top odb> VDD_INSTANCE=<partition> VSS_INSTANCE=<partition> PARTITION_OUT=<toml> TOP_OUT=<toml>
# openroad -exit -no_init scripts/supply_sources.tcl
proc give_up {message} {
  puts "supply_sources: FAIL ($message)"
  exit 1
}

foreach name {DB VDD_INSTANCE VSS_INSTANCE PARTITION_OUT TOP_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
if {![file exists $::env(DB)]} {
  give_up "$::env(DB) is missing"
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strap_layer TopMetal2
set pin_layer TopMetal1

proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlap {a b} {
  set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
  set y0 [expr {max([lindex $a 1], [lindex $b 1])}]
  set x1 [expr {min([lindex $a 2], [lindex $b 2])}]
  set y1 [expr {min([lindex $a 3], [lindex $b 3])}]
  if {$x0 >= $x1 || $y0 >= $y1} {
    return {}
  }
  list $x0 $y0 $x1 $y1
}

proc inside {x y box} {
  expr {$x >= [lindex $box 0] && $x <= [lindex $box 2] && $y >= [lindex $box 1] && $y <= [lindex $box 3]}
}

# The partition's frame starts at its lower left corner, so each of the four
# orientations is a mirror of x, of y, or of both, about the instance's box.
proc flips {inst} {
  switch [$inst getOrient] {
    R0 { return {0 0} }
    MY { return {1 0} }
    MX { return {0 1} }
    R180 { return {1 1} }
  }
  give_up "[$inst getName] is placed [$inst getOrient]"
}

proc to_local {inst x y} {
  lassign [flips $inst] flip_x flip_y
  set box [$inst getBBox]
  set local_x [expr {$flip_x ? [$box xMax] - $x : $x - [$box xMin]}]
  set local_y [expr {$flip_y ? [$box yMax] - $y : $y - [$box yMin]}]
  list $local_x $local_y
}

proc to_top {inst rect} {
  lassign $rect x0 y0 x1 y1
  lassign [flips $inst] flip_x flip_y
  set box [$inst getBBox]
  if {$flip_x} {
    lassign [list [expr {[$box xMax] - $x1}] [expr {[$box xMax] - $x0}]] x0 x1
  } else {
    lassign [list [expr {[$box xMin] + $x0}] [expr {[$box xMin] + $x1}]] x0 x1
  }
  if {$flip_y} {
    lassign [list [expr {[$box yMax] - $y1}] [expr {[$box yMax] - $y0}]] y0 y1
  } else {
    lassign [list [expr {[$box yMin] + $y0}] [expr {[$box yMin] + $y1}]] y0 y1
  }
  list $x0 $y0 $x1 $y1
}

proc write_points {file net_name layer points} {
  global dbu
  puts $file "sources.$net_name = \["
  foreach point [lsort -integer -index 1 [lsort -integer -index 0 $points]] {
    lassign $point x y
    puts $file [format "  \[\"%s\", %.3f, %.3f\]," $layer [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  puts $file "\]"
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "track_partition"} {
    lappend partitions $inst
  }
}
if {![llength $partitions]} {
  give_up "no track_partition instance in $::env(DB)"
}

# pins are read from the master, which must start at its own origin
set master [[lindex $partitions 0] getMaster]
set inst_box [[lindex $partitions 0] getBBox]
if {[$master getOrigin] ne {0 0} || [$inst_box getDX] != [$master getWidth] || [$inst_box getDY] != [$master getHeight]} {
  give_up "track_partition's box does not start at its origin"
}

# straps, joining vias and pins of the top
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    give_up "no net $net_name"
  }

  set straps {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq $pin_layer && [[$via getTopLayer] getName] eq $strap_layer} {
          lappend vias [corners $sbox]
        }
      } elseif {[[$sbox getTechLayer] getName] eq $strap_layer} {
        lappend straps [corners $sbox]
      }
    }
  }
  dict set straps_of $net_name $straps
  dict set vias_of $net_name $vias

  set top_pins {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $strap_layer} {
          lappend top_pins [corners $box]
        }
      }
    }
  }
  dict set top_pins_of $net_name $top_pins
}

# partition pins under the top's straps, each joined by a via
set table {}
foreach inst $partitions {
  set name [$inst getName]
  foreach net_name {VDD VSS} {
    set pins {}
    set mterm [$master findMTerm $net_name]
    if {$mterm eq "NULL"} {
      give_up "track_partition has no $net_name pin"
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] eq $pin_layer} {
          lappend pins [to_top $inst [corners $shape]]
        }
      }
    }

    set points {}
    foreach strap [dict get $straps_of $net_name] {
      foreach pin $pins {
        set cross [overlap $strap $pin]
        if {$cross eq ""} {
          continue
        }
        # a pin that ends inside a strap's width is only grazed, and the grid
        # puts no via there
        if {[lindex $cross 3] - [lindex $cross 1] < [lindex $strap 3] - [lindex $strap 1] \
          && [lindex $cross 2] - [lindex $cross 0] < [lindex $strap 2] - [lindex $strap 0]} {
          continue
        }
        set x [expr {([lindex $cross 0] + [lindex $cross 2]) / 2}]
        set y [expr {([lindex $cross 1] + [lindex $cross 3]) / 2}]
        set joined 0
        foreach via [dict get $vias_of $net_name] {
          if {[inside $x $y $via]} {
            set joined 1
            break
          }
        }
        if {!$joined} {
          give_up "$name $net_name: no $pin_layer-$strap_layer via at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}])"
        }
        lappend points [to_local $inst $x $y]
      }
    }
    if {![llength $points]} {
      give_up "$name $net_name: no $strap_layer strap crosses its $pin_layer pins"
    }
    dict set table $name $net_name [lsort -unique $points]
  }
}

# the two rows of partitions see the top's straps at different heights
foreach inst $partitions {
  set name [$inst getName]
  set same {}
  foreach other $partitions {
    if {[dict get $table $name] eq [dict get $table [$other getName]]} {
      lappend same [$other getName]
    }
  }
  puts [format "%-8s %-5s VDD %3d VSS %3d points, same as %s" $name [$inst getOrient] \
    [llength [dict get $table $name VDD]] [llength [dict get $table $name VSS]] [join $same ", "]]
}

# The top's straps are its pins and end at the core's west and east edges.
# TopMetal2 is the kit's top layer, so the chip can join them only there.
set core [$block getCoreArea]
foreach net_name {VDD VSS} {
  set points {}
  foreach pin [dict get $top_pins_of $net_name] {
    lassign $pin x0 y0 x1 y1
    if {$x0 > [$core xMin] || $x1 < [$core xMax]} {
      continue
    }
    set half [expr {($y1 - $y0) / 2}]
    lappend points [list [expr {$x0 + $half}] [expr {$y0 + $half}]] [list [expr {$x1 - $half}] [expr {$y0 + $half}]]
  }
  if {![llength $points]} {
    give_up "moonsnail_trg $net_name has no $strap_layer pin across the core"
  }
  dict set top_points $net_name $points
}

foreach net_name {VDD VSS} {
  if {![dict exists $table $::env(${net_name}_INSTANCE)]} {
    give_up "no partition instance $::env(${net_name}_INSTANCE)"
  }
}
set file [open $::env(PARTITION_OUT) w]
puts $file "# generated by scripts/supply_sources.tcl from the routed moonsnail_trg, do not edit"
puts $file "# track_partition's $pin_layer supply pins where the top's $strap_layer straps join them, in the partition's frame"
puts $file "\[power\]"
foreach net_name {VDD VSS} {
  set chosen $::env(${net_name}_INSTANCE)
  puts $file "# $net_name as joined in $chosen ([[$block findInst $chosen] getOrient])"
  write_points $file $net_name $pin_layer [dict get $table $chosen $net_name]
  puts "supply_sources: track_partition $net_name at [llength [dict get $table $chosen $net_name]] points of $chosen"
}
close $file

set file [open $::env(TOP_OUT) w]
puts $file "# generated by scripts/supply_sources.tcl from the routed moonsnail_trg, do not edit"
puts $file "# both ends of each $strap_layer supply pin that spans the core from west to east"
puts $file "\[power\]"
foreach net_name {VDD VSS} {
  write_points $file $net_name $strap_layer [dict get $top_points $net_name]
  puts "supply_sources: moonsnail_trg $net_name at [llength [dict get $top_points $net_name]] points"
}
close $file
