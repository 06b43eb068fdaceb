# this round's clk_trg trims where the legalizer put them: a delay cell
# drives the wire from its place to its gate, and in make-clean-9 such
# wires of 63 to 81 um added 0.07 to 0.18 ns to the cells' listed delays;
# each trim of this round takes the cell of the trim list, no wider than
# itself so that it stays legal, whose listed delay plus the wire's guessed
# share comes nearest the listed delay of the cell it was chosen as
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![string match clk_trg_trim_${eco_round}_* $name] || ![dict exists $clock_trg_trim_cells $master]} {
    continue
  }
  set sinks {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] != 1} {
    continue
  }
  lassign [[lindex $sinks 0] getAvgXY] found sink_x sink_y
  lassign [[$inst findITerm X] getAvgXY] found x y
  set distance [expr {(abs($sink_x - $x) + abs($sink_y - $y)) / double([$block getDbUnitsPerMicron])}]
  set wanted [dict get $clock_trg_trim_cells $master]
  set width [[$inst getMaster] getWidth]
  set best $master
  set best_error [expr {$clock_trg_wire_delay * [dict get $clock_trg_trim_drive $master] * $distance}]
  foreach {other delay} $clock_trg_trim_cells {
    set other_master [[ord::get_db] findMaster $other]
    if {[$other_master getWidth] > $width} {
      continue
    }
    set error [expr {abs($delay + $clock_trg_wire_delay * [dict get $clock_trg_trim_drive $other] * $distance - $wanted)}]
    if {$error < $best_error - 0.01} {
      set best $other
      set best_error $error
    }
  }
  if {$best ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $best]
    incr swapped
    utl::info FLW 101 [format "%s %.0f um from its gate: %s for %s" $name $distance $best $master]
  }
}
utl::info FLW 102 "$swapped trims of this round swapped for their legalized wires"
