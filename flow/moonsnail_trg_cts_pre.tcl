# clk_ro and clk_trg by hand, clk_ring by the tree builder; the builder put
# the partitions, the SRAMs and every clock gate of clk_trg on one tree and
# left its registers spread from 2.6 to 7.2 ns
set clock_skip_nets {}
source flow/clock_ro.tcl

# the partitions of each row with their halos and the vertical channel
# between them, which holds no cell outside the crossing; clock runs go
# around them, and taps that fall inside move out to the bands, the margins
# or the horizontal channel
set obstacles {}
set halo [expr {round($macro_halo * $dbu)}]
foreach west [dict get $band_partitions west] east [dict get $band_partitions east] {
  set west_box [[$block findInst $west] getBBox]
  set east_box [[$block findInst $east] getBBox]
  lappend obstacles [list [expr {min([$west_box xMin], [$east_box xMin]) - $halo}] [expr {min([$west_box yMin], [$east_box yMin]) - $halo}] \
    [expr {max([$west_box xMax], [$east_box xMax]) + $halo}] [expr {max([$west_box yMax], [$east_box yMax]) + $halo}]]
}

proc blocked {x0 y0 x1 y1} {
  global obstacles
  foreach box $obstacles {
    lassign $box left bottom right top
    if {max($x0, $x1) > $left && min($x0, $x1) < $right && max($y0, $y1) > $bottom && min($y0, $y1) < $top} {
      return 1
    }
  }
  return 0
}

# a point inside a partition moves to the nearest edge of its halo
proc outside {x y} {
  global obstacles
  foreach box $obstacles {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
        [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

# a path between two points around the partitions: an L either way, else
# through the horizontal channel on the line of the pass-through trunk
proc around {x0 y0 x1 y1} {
  global line_y
  if {![blocked $x0 $y0 $x1 $y0] && ![blocked $x1 $y0 $x1 $y1]} {
    return [list $x0 $y0 $x1 $y0 $x1 $y1]
  }
  if {![blocked $x0 $y0 $x0 $y1] && ![blocked $x0 $y1 $x1 $y1]} {
    return [list $x0 $y0 $x0 $y1 $x1 $y1]
  }
  return [list $x0 $y0 $x0 $line_y $x1 $line_y $x1 $y1]
}

# taps cut into groups at the widest gap between neighbours where that gap
# is a quarter of the spread or more, else at the count's share, so that a
# group never holds taps of two bands and its centre lies between them
proc clock_split {loads count} {
  if {$count <= 1 || [llength $loads] <= 1} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set widest 0
  set gap_cut 0
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set gap_cut $index
    }
  }
  if {$widest * 4 >= max($width, $height)} {
    set cut $gap_cut
    set first_count [expr {max(1, min($count - 1, round(double($count) * $cut / [llength $sorted])))}]
  } else {
    set first_count [expr {$count / 2}]
    set cut [expr {[llength $sorted] * $first_count / $count}]
  }
  return [concat [clock_split [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
    [clock_split [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

# repeated runs from a driver to every tap, through group centres when there
# are more than eight; a long run starts with a repeater beside its driver
proc clock_spread {prefix master repeat net x y taps} {
  if {[llength $taps] > 8} {
    set groups {}
    foreach group [clock_split $taps 8] {
      if {[llength $group]} {
        lappend groups $group
      }
    }
  } else {
    set groups {}
    foreach tap $taps {
      lappend groups [list $tap]
    }
  }
  foreach group $groups {
    if {[llength $group] == 1} {
      lassign [lindex $group 0] tap_pin tap_x tap_y
    } else {
      lassign [outside {*}[clock_centre $group]] tap_x tap_y
    }
    set path [around $x $y $tap_x $tap_y]
    set start $net
    set length 0
    foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
      incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    if {$length > $repeat} {
      set start [clock_buffer $prefix $master $x $y $net]
    }
    if {[llength $group] == 1} {
      [lindex [lindex $group 0] 0] connect [clock_run $prefix $master $repeat $start $path 0]
    } else {
      clock_spread $prefix $master $repeat [clock_run $prefix $master $repeat $start $path] $tap_x $tap_y $group
    }
  }
}

set trg_root [[$block findBTerm clk_trg] getNet]
set repeat [expr {round($clock_trg_repeat * $dbu)}]

# every branch must meet its registers together, the partitions earlier by
# the latency inside them; a view without a built tree has arcs from ideal
# clocks and the load of an unbuffered clock net at its pin, so its latency
# is unknown and its pins follow the registers without setting their time
set partition_latency ""
set view [open build/track_partition/$block_views/track_partition_$corner.lib]
set text [read $view]
close $view
if {[regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text match min_rise min_fall]
    && [regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text match max_rise max_fall]
    && $min_rise > 0} {
  set partition_latency [expr {($max_rise + $max_fall) / 2}]
}

# one level of leaf buffers under a gate or its stand-in, however few the
# registers, so that every register of the top sits at the same depth
proc clock_leaves {prefix master loads net} {
  set count [expr {int(ceil([llength $loads] / 8.0))}]
  foreach group [clock_groups $loads $count] {
    lassign [clock_centre $group] x y
    set leaf [clock_buffer $prefix $master $x $y $net]
    foreach load $group {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $leaf
    }
  }
}

# groups cut in halves until each is at most so many and so wide
proc clock_regions {loads size} {
  global clock_region_span dbu
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  if {[llength $loads] <= $size && $span <= $clock_region_span} {
    return [list $loads]
  }
  lassign [clock_groups $loads 2] first second
  return [concat [clock_regions $first $size] [clock_regions $second $size]]
}

# each partition and each SRAM has a tap of its own beside its pin, and both
# are given the partitions' latency: an SRAM is then clocked that much ahead
# of the registers, which leaves its read, the longer part of its cycle,
# that much more time; each clock gate takes a copy beside every further
# group of its registers, so that no gate drives a wide tree, and below
# every gate and copy lie the same two buffer levels
set taps {}
set partition_taps {}
set latencies {}
set top_loads {}
set ungated {}
set copies 0
foreach load [clock_loads $trg_root] {
  set inst [[lindex $load 0] getInst]
  if {[$inst isBlock]} {
    lassign [outside [lindex $load 1] [lindex $load 2]] x y
    [lindex $load 0] disconnect
    set tap_net [clock_buffer clk_trg $clock_trg_tap_buffer $x $y $trg_root]
    set tap_inst [[lindex [$tap_net getITerms] 0] getInst]
    [$tap_inst findITerm A] disconnect
    [lindex $load 0] connect $tap_net
    lappend partition_taps [list [$tap_inst findITerm A] $x $y]
    dict set latencies [lindex $load 0] $partition_latency
    continue
  }
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    lappend ungated $load
    continue
  }
  # a gate whose enable comes from an input pin is clocked ahead of its
  # registers by the levels below it, and that much less of the port's
  # budget is left to its gating check, so it keeps no more levels than its
  # registers need
  set port_fed 0
  foreach start [get_fanin -to [get_pins [$inst getName]/GATE] -flat -startpoints_only] {
    if {[$start is_top_level_port]} {
      set port_fed 1
      break
    }
  }
  set first 1
  foreach registers [clock_regions [clock_loads [$output getNet]] $clock_gate_size] {
    if {$first} {
      set copy $inst
      set first 0
    } else {
      set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy_[incr copies]]
      foreach pin {CLK GATE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      # scan_en from the least loaded leaf of its registers, not from the
      # gate's own leaf across the die
      set scan_net [[$inst findITerm SCE] getNet]
      set fewest 1000
      foreach register $registers {
        set net [[[[lindex $register 0] getInst] findITerm SCE] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] < $fewest} {
          set scan_net $net
          set fewest [llength [$net getITerms]]
        }
      }
      [$copy findITerm SCE] connect $scan_net
      set net [odb::dbNet_create $block [$copy getName]_clk]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach register $registers {
        [lindex $register 0] disconnect
        [lindex $register 0] connect $net
      }
    }
    lassign [clock_centre $registers] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    # the kit's only clock gate is of size 1, so it drives one buffer beside
    # it and never the registers' wires
    set drive_net [clock_buffer clk_trg $clock_trg_leaf_buffer $x $y [[$copy findITerm GCLK] getNet]]
    if {$port_fed} {
      clock_fanout clk_trg $clock_trg_leaf_buffer $registers $drive_net
    } else {
      clock_leaves clk_trg $clock_trg_leaf_buffer $registers $drive_net
    }
    lappend top_loads [list [$copy findITerm CLK] $x $y]
  }
}

# ungated registers in groups like a gate's, each under a small buffer that
# stands where a gate would and drives the same two buffer levels
foreach registers [clock_regions $ungated $clock_gate_size] {
  lassign [clock_centre $registers] x y
  set stand_in [clock_buffer clk_trg_stand $clock_trg_stand_in_buffer $x $y $trg_root]
  set stand_in_pin [[[lindex [$stand_in getITerms] 0] getInst] findITerm A]
  set drive_net [clock_buffer clk_trg $clock_trg_leaf_buffer $x $y $stand_in]
  clock_leaves clk_trg $clock_trg_leaf_buffer $registers $drive_net
  lappend top_loads [list $stand_in_pin $x $y]
}

# taps over at most eight gates and stand-ins each
foreach region [clock_regions $top_loads $clock_region_size] {
  set tap_loads {}
  foreach load $region {
    [lindex $load 0] disconnect
    lappend tap_loads $load
  }
  lassign [outside {*}[clock_centre $tap_loads]] x y
  set tap_net [clock_buffer clk_trg $clock_trg_tap_buffer $x $y $trg_root]
  set tap_inst [[lindex [$tap_net getITerms] 0] getInst]
  [$tap_inst findITerm A] disconnect
  clock_fanout clk_trg $clock_trg_leaf_buffer $tap_loads $tap_net
  lappend taps [list [$tap_inst findITerm A] $x $y]
}

# runs from the pin to the partitions' taps, and from one buffer beside it to
# the top's own taps; the top's registers wait for the latency inside the
# partitions, and that wait goes in once ahead of this buffer, so that the
# delay cells are common to every path between two of the top's registers
# and on-chip variation on them cancels
set pin_box [[$block findBTerm clk_trg] getBBox]
set pin_x [expr {max([$pin_box xMin], [$core xMin])}]
set pin_y [$pin_box yMin]
set pin_net [clock_buffer clk_trg $clock_trg_trunk_buffer $pin_x $pin_y $trg_root]
clock_spread clk_trg $clock_trg_trunk_buffer $repeat $pin_net $pin_x $pin_y $partition_taps
set top_net [clock_buffer clk_trg $clock_trg_trunk_buffer $pin_x $pin_y $pin_net]
clock_spread clk_trg $clock_trg_trunk_buffer $repeat $top_net $pin_x $pin_y $taps

global_connect
set_propagated_clock [get_clocks clk_trg]
clock_pad_tree clk_trg $trg_root $clock_pad_tolerance $latencies
set insertion [clock_latest $trg_root]
utl::info FLW 72 "clk_trg tree of [llength [lsearch -all -glob $clock_cells clk_trg_*]] cells, [llength $taps] taps and [llength $partition_taps] macro taps, $copies gate copies, partition latency [expr {$partition_latency eq "" ? "unknown" : [format "%.3f ns" $partition_latency]}], insertion [format %.3f $insertion] ns"
lappend clock_skip_nets [$trg_root getName]

set_cts_config -skip_nets $clock_skip_nets
