# The tree builder can leave a root buffer over the kit's fanout limit of 8
# where a gated branch is compact. Such a net's loads are split by position
# behind copies of its driver, so that every load gains the same stage.
set fanout_limit 8
set block [ord::get_db_block]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  # an antenna diode is no load to sign-off's fanout count, and splitting a
  # leaf for one put four of the top's registers a buffer deeper, 0.38 ns
  # after the others (run top-bal-4); diodes stay on the net they guard
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] getName] ne $antenna_diode} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  set count [llength $loads]
  if {$count <= $fanout_limit} {
    continue
  }
  set groups [expr {($count + $fanout_limit - 1) / $fanout_limit}]
  if {$groups > $fanout_limit} {
    utl::error FLW 80 "[$net getName] has $count clock loads"
  }

  set master [[$driver getInst] getMaster]
  if {![string match sg13g2_buf_* [$master getName]]} {
    set master [[ord::get_db] findMaster sg13g2_buf_8]
  }
  set loads [lsort -integer -index 0 $loads]
  set size [expr {($count + $groups - 1) / $groups}]
  for {set first 0} {$first < $count} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    incr split
    set index 0
    while {[$block findInst clock_split_[incr index]] ne "NULL"} {}
    set name clock_split_$index
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set x_sum 0
    set y_sum 0
    foreach load $group {
      lassign $load x y iterm
      $iterm disconnect
      $iterm connect $output
      incr x_sum $x
      incr y_sum $y
    }
    $buffer setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
    $buffer setPlacementStatus PLACED
  }
  utl::info FLW 81 "[$net getName]: $count clock loads split over $groups buffers"
}

# leaf buffers whose sinks come near the clock slew limit at the slow
# corner get the next size, since sign-off's limit at the typical corner
# was missed by 5 ps on one leaf (run part-route-2)
set clock_slew_bound 0.18
set clock_next_size {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
# a leaf may need two steps from sg13g2_buf_4, so the pins are read again
# after each pass
set resized {}
for {set pass 0} {$pass < 2} {incr pass} {
  set sized {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] <= $clock_slew_bound} {
      continue
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      if {[dict exists $clock_next_size $master] && [lsearch -exact $sized [get_name $cell]] < 0} {
        replace_cell $cell [dict get $clock_next_size $master]
        lappend sized [get_name $cell]
      }
    }
  }
  lappend resized {*}$sized
}
utl::info FLW 83 "[llength $resized] clock buffer sizes raised for slew"

# the leaf over a late port register takes the next size, and so does every
# buffer above it whose net reaches its loads slowly, since sign-off holds
# port registers near their mean arrival; a trunk sg13g2_buf_4 over 0.5 pF
# of wire gave 0.80 ns of slew above the row gate in make-clean-7
set clock_stage_slew_bound 0.30
set raised {}
foreach pin $late_port_pins {
  set sink $pin
  set leaf 1
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $sink] -filter "direction == output"]
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match sg13g2_*gcp_* $master]} {
      set sink [get_pins -of_objects $cell -filter "name == CLK"]
      continue
    }
    if {![dict exists $clock_next_size $master] && $master ne "sg13g2_buf_16"} {
      break
    }
    if {[dict exists $clock_next_size $master] && [lsearch -exact $raised [get_name $cell]] < 0 \
      && ($leaf || [get_property $sink slew_max] > $clock_stage_slew_bound)} {
      replace_cell $cell [dict get $clock_next_size $master]
      lappend raised [get_name $cell]
    }
    set leaf 0
    set sink [get_pins -of_objects $cell -filter "direction == input"]
  }
}
utl::info FLW 87 "[llength $raised] clock buffers above late port registers sized up"

# a leaf buffer already at its largest size whose sinks still come near
# the limit (a wire round the background SRAMs, 156 ps at the typical corner
# in make-clean-2) keeps its near sinks, and the others move to a copy of it
# beside them, fed from its own input, so that they stay at the same depth
set copied 0
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] <= $clock_slew_bound} {
    continue
  }
  set sink [sta::sta_to_db_pin $pin]
  set net [$sink getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  if {[[$driver getMaster] getName] ne "sg13g2_buf_16" || [$driver findITerm A] eq "NULL"} {
    continue
  }
  lassign [$sink getAvgXY] found x y
  set index 0
  while {[$block findInst clock_copy_[incr index]] ne "NULL"} {}
  set buffer [odb::dbInst_create $block [$driver getMaster] clock_copy_$index]
  set output [odb::dbNet_create $block clock_copy_${index}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm X] connect $output
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    lassign [$iterm getAvgXY] found sink_x sink_y
    if {abs($sink_x - $x) + abs($sink_y - $y) < 60 * [$block getDbUnitsPerMicron]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr copied
}
utl::info FLW 85 "$copied clock buffers copied beside far sinks for slew"
