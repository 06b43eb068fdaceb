# LEVEL=<level> DB=<placed odb> openroad -exit -no_init scripts/check_floorplan.tcl
set failures 0
proc item {ok name detail} {
  global failures
  puts [format "%-4s %-14s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

set level $::env(LEVEL)
source flow/$level.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# the targets of the specification
if {$level eq "track_partition"} {
  set utilization_target 0.52
  set pin_rules {right *}
  set pin_layers_allowed {Metal3 Metal5}
  set expected_chains 4
  # from north
  set placement_rules {
    {g_bank*0*.u_bank.u_low  R0 west}
    {g_bank*0*.u_bank.u_high MX west}
    {g_bank*1*.u_bank.u_low  R0 west}
    {g_bank*1*.u_bank.u_high MX west}
  }
} else {
  set utilization_target {}
  set pin_rules {
    left  {pix_* pt_in_* clk_trg clk_ro rst_trg_n rst_ro_n}
    right {pt_out_*}
    top   {trg_* ring_* clk_ring rst_ring_n}
    bottom {scan_en test_mode scan_in* scan_out*}
  }
  set pin_layers_allowed {Metal2 Metal3 Metal4 Metal5}
  set expected_chains 20
  set placement_rules {
    {u_part0 MY north_west}
    {u_part1 R0 north_east}
    {u_part2 R180 south_west}
    {u_part3 MX south_east}
  }
}

# utilization at the floorplan, before any repair
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_property [odb::dbDoubleProperty_find $block floorplan_cell_area]
set macro_property [odb::dbDoubleProperty_find $block floorplan_macro_area]
if {$cell_property eq "NULL" || $macro_property eq "NULL"} {
  item 0 utilization "no floorplan area recorded in the database"
} else {
  set utilization [expr {([$cell_property getValue] + [$macro_property getValue]) / $core_area}]
  if {$utilization_target eq ""} {
    item 1 utilization [format "%.1f %% (fixed outline)" [expr {100 * $utilization}]]
  } else {
    set settings_ok [expr {$core_utilization == $utilization_target}]
    item [expr {$settings_ok && abs($utilization - $utilization_target) <= 0.005}] utilization \
      [format "%.2f %% at the floorplan, target %.0f %%, flow setting %.0f %%" [expr {100 * $utilization}] [expr {100 * $utilization_target}] [expr {100 * $core_utilization}]]
  }
}

# aspect ratios
foreach {name box} [list die $die core $core] {
  set width [um [$box dx]]
  set height [um [$box dy]]
  set ratio [expr {$width / $height}]
  if {$level eq "track_partition"} {
    set ok [expr {max($ratio, 1.0 / $ratio) <= 1.5}]
    set limit "at most 1.5:1"
  } else {
    set ok [expr {$ratio >= 1.8 && $ratio <= 2.2}]
    set limit "1.8 to 2.2, long side east-west"
  }
  item $ok aspect_$name [format "%.1f x %.1f um, %.3f (%s)" $width $height $ratio $limit]
}

# orientation and place of macros and hardened blocks
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set placed {}
foreach rule $placement_rules {
  lassign $rule pattern orientation where
  set found {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    item 0 orientation "[llength $found] instances match $pattern"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
  switch $where {
    west       { set ok [expr {[$box xMin] - [$core xMin] <= $macro_halo * $dbu}] }
    north_west { set ok [expr {$center_x < $middle_x + 0 && $center_y > $middle_y}] }
    north_east { set ok [expr {$center_x > $middle_x && $center_y > $middle_y}] }
    south_west { set ok [expr {$center_x < $middle_x && $center_y < $middle_y}] }
    south_east { set ok [expr {$center_x > $middle_x && $center_y < $middle_y}] }
  }
  item [expr {$ok && [$inst getOrient] eq $orientation}] orientation \
    "[$inst getName] [$inst getOrient] (wants $orientation) at [format %.1f [um [$box xMin]]] [format %.1f [um [$box yMin]]], $where"
  lappend placed $inst
}
if {$level eq "track_partition" && [llength $placed] == 4} {
  set order {}
  foreach inst $placed {
    lappend order [[$inst getBBox] yMin]
  }
  item [expr {$order eq [lsort -integer -decreasing $order]}] column "SRAMs in order from north"
}

# channels between the hardened blocks
if {$level ne "track_partition" && [llength $placed] == 4} {
  lassign $placed north_west north_east south_west south_east
  set vertical [expr {min([[$north_east getBBox] xMin] - [[$north_west getBBox] xMax], [[$south_east getBBox] xMin] - [[$south_west getBBox] xMax])}]
  set horizontal [expr {min([[$north_west getBBox] yMin] - [[$south_west getBBox] yMax], [[$north_east getBBox] yMin] - [[$south_east getBBox] yMax])}]
  foreach {name gap} [list channel_x $vertical channel_y $horizontal] {
    item [expr {$gap >= 0 && $gap <= 80 * $dbu}] $name [format "%.1f um (at most 80)" [um $gap]]
  }
}

# keep-outs, with no row inside a halo, a hard blockage over it and no cell
# inside once the placement is legal
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base [[[lindex [$block getRows] 0] getBBox] yMin]
set legal 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && ([lindex [$inst getLocation] 1] - $row_base) % $row_height} {
    set legal 0
    break
  }
}
set intruders {}
foreach inst $macros {
  set halo [odb::Rect]
  set box [$inst getBBox]
  set margin [expr {round($macro_halo * $dbu)}]
  $halo init [expr {[$box xMin] - $margin + 1}] [expr {[$box yMin] - $margin + 1}] [expr {[$box xMax] + $margin - 1}] [expr {[$box yMax] + $margin - 1}]
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $halo]} {
      lappend intruders "row [$row getName] at [$inst getName]"
    }
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    set blocked [$blockage getBBox]
    if {![$blockage isSoft] && ([$blockage getMaxDensity] == 0 || [$blockage getMaxDensity] >= 100) && [$blocked xMin] < [$halo xMin] && [$blocked yMin] < [$halo yMin] && [$blocked xMax] > [$halo xMax] && [$blocked yMax] > [$halo yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend intruders "no blockage over the halo of [$inst getName]"
  }
  if {$legal} {
    foreach other [$block getInsts] {
      if {[[$other getMaster] isCore] && [$other isPlaced] && [overlaps [$other getBBox] $halo]} {
        lappend intruders "[$other getName] at [$inst getName]"
      }
    }
  }
}
item [expr {[llength $macros] > 0 && [llength $intruders] == 0}] keep_out \
  [format "%d macros, halo %.1f um, %d intrusions%s" [llength $macros] $macro_halo [llength $intruders] \
    [expr {$legal ? "" : " (cells not legal yet, rows and blockages judged)"}]]
foreach line [lrange $intruders 0 10] {
  puts "       $line"
}

# pin sides and layers
set wrong {}
set count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr count
  set wanted {}
  foreach {side patterns} $pin_rules {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $wanted eq ""} {
        set wanted $side
      }
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend wrong "$name has no pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} {
        set side left
      } elseif {[$box xMax] >= [$die xMax]} {
        set side right
      } elseif {[$box yMax] >= [$die yMax]} {
        set side top
      } elseif {[$box yMin] <= [$die yMin]} {
        set side bottom
      } else {
        set side inside
      }
      if {$side ne $wanted || $layer ni $pin_layers_allowed} {
        lappend wrong "$name on $side $layer (wants $wanted)"
      }
    }
  }
}
item [expr {$count > 0 && [llength $wrong] == 0}] pin_sides "$count signal pins, [llength $wrong] misplaced"
foreach line [lrange $wrong 0 10] {
  puts "       $line"
}

# signals at or below Metal5
set tech [ord::get_db_tech]
set limit [[$tech findLayer Metal5] getRoutingLevel]
set maximum [$block getMaxRoutingLayer]
set high {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
      lappend high [$net getName]
      break
    }
  }
}
item [expr {$maximum > 0 && $maximum <= $limit && [llength $high] == 0}] routing_layers \
  "highest signal layer [[$tech findRoutingLayer $maximum] getName], [llength $high] nets above Metal5"

# scan chains, traced from scan_in to scan_out through flops, buffers and blocks
proc successor {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && $pin eq "SCD"} {
        return [list flop $inst]
      }
      if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> inner]} {
        return [list block [[$inst findITerm "scan_out\[$inner\]"] getNet]]
      }
      if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      }
    }
  }
  return {}
}
set chained 0
set complete 0
set seen [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  incr chained
  set net [$bterm getNet]
  set length 0
  set end ""
  while {$net ne "NULL" && $end eq ""} {
    lassign [successor $net] kind target
    switch $kind {
      port {
        set end $target
      }
      flop {
        if {[dict exists $seen [$target getName]]} {
          set end "a loop at [$target getName]"
          break
        }
        dict set seen [$target getName] 1
        incr length
        set net [[$target findITerm Q] getNet]
      }
      block {
        set net $target
      }
      default {
        set net "NULL"
      }
    }
  }
  if {$end eq "scan_out\[$index\]"} {
    incr complete
  } else {
    puts "       scan_in\[$index\] ends at '$end' after $length flops"
  }
}
set flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr flops
  }
}
item [expr {$complete == $expected_chains && $chained == $expected_chains && [dict size $seen] == $flops}] scan_chains \
  "$complete of $expected_chains chains complete, [dict size $seen] of $flops flops on a chain"

if {$failures} {
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_floorplan: PASS"
