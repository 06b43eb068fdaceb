# SRAM inputs shared by macros in two channels (address, data, enables) ran
# from one register to both banks, and the far bank's pins missed the slew
# limit and collected antenna diodes. Each group of an SRAM net's pins that
# lies far from its driver gets a buffer of its own beside the pins.
set macro_input_reach 150.0
set block [ord::get_db_block]
set reach [expr {round($macro_input_reach * [$block getDbUnitsPerMicron])}]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]

set nets {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}

set inserted 0
dict for {name net} $nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [$iterm getIoType] eq "INPUT"} {
      lassign [$iterm getAvgXY] found x y
      lappend pins [list $x $y $iterm]
    }
  }

  # pins within reach of a group's first pin join that group
  set groups {}
  foreach pin [lsort -integer -index 1 $pins] {
    lassign $pin x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index 0] first_x first_y
      if {abs($x - $first_x) + abs($y - $first_y) <= $reach} {
        lset groups $index [concat [lindex $groups $index] [list $pin]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $pin]
    }
  }

  foreach group $groups {
    set x_sum 0
    set y_sum 0
    foreach pin $group {
      lassign $pin x y
      incr x_sum $x
      incr y_sum $y
    }
    set x [expr {$x_sum / [llength $group]}]
    set y [expr {$y_sum / [llength $group]}]
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} {
      continue
    }
    incr inserted
    set index 0
    while {[$block findInst macro_input_[incr index]] ne "NULL"} {}
    set buffer_name macro_input_$index
    set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
    set output [odb::dbNet_create $block ${buffer_name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach pin $group {
      set iterm [lindex $pin 2]
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}
utl::info FLW 82 "$inserted buffers at SRAM input pins far from their drivers"
