# clk_ro stage balance on the extracted layout: the tree was balanced on
# placement parasitics, and after routing the west stage read 0.142 ns later
# than the east one at the slow corner (top-route-4); the earlier stage takes
# a buffer ahead of its tap, and the ECO routes the two nets that change
set stage_pins {
  west {pt_in_data* pt_in_valid}
  east {pt_out_data* pt_out_valid}
}
proc stage_registers {side ports} {
  if {$side eq "west"} {
    return [get_fanout -from [get_ports $ports] -flat -endpoints_only -only_cells]
  }
  return [get_fanin -to [get_ports $ports] -flat -startpoints_only -only_cells]
}

proc rise_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e9}]
}

# a trim's share of its branch's arrival: from its input to the input that
# it drives, since a weak cell's wire delay shows only at the far end
proc trim_delay {inst} {
  set input [rise_arrival [get_pins [$inst getName]/A]]
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set load [rise_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
      if {$load ne "" && $input ne ""} {
        return [expr {$load - $input}]
      }
    }
  }
  return ""
}

set means {}
foreach {side ports} $stage_pins {
  set times {}
  foreach cell [stage_registers $side $ports] {
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"]
    if {$clock_pin eq ""} {
      continue
    }
    set time [rise_arrival $clock_pin]
    if {$time ne ""} {
      lappend times $time
    }
  }
  dict set means $side [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set difference [expr {[dict get $means west] - [dict get $means east]}]
utl::info FLW 90 [format "clk_ro stages on the extracted layout: west %.3f ns, east %.3f ns" [dict get $means west] [dict get $means east]]

# each stage's trim, if it has one, is the buffer ahead of its tap; a
# buffer there delays the stage by 0.13 to 0.19 ns whatever its size, so
# the ECO takes the one change that leaves the stages nearest together: a
# new trim ahead of the earlier stage, or a trim already in swapped for
# another size or taken out, each guessed from the measured delay of the
# trim in place; it acts where the stages are more than the limit apart
# and the change brings them a quarter of a limit nearer or more
proc clock_ro_trim {side} {
  set block [ord::get_db_block]
  set gate [$block findInst u_pass_${side}.u_data_gate.u_cell]
  set tap_buffer [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]
  set feed [[$tap_buffer findITerm A] getNet]
  set driver [$feed getFirstOutput]
  if {$driver ne "NULL" && [string match clk_ro_trim_* [[$driver getInst] getName]]} {
    return [$driver getInst]
  }
  return ""
}
set clock_ro_action {}
if {abs($difference) > $clock_ro_balance_limit && $eco_round <= $clock_swap_last_round} {
  set early [expr {$difference > 0 ? "east" : "west"}]
  set best_left [expr {abs($difference) - 0.25 * $clock_ro_balance_limit}]
  foreach {master delay} $clock_ro_trim_cells {
    set left [expr {abs(abs($difference) - $delay)}]
    if {$left < $best_left} {
      set clock_ro_action [list add $early $master $delay]
      set best_left $left
    }
  }
  foreach side {west east} {
    set trim [clock_ro_trim $side]
    if {$trim eq ""} {
      continue
    }
    set old [[$trim getMaster] getName]
    set measured [trim_delay $trim]
    # the difference west less east after a change of this trim's delay
    set sign [expr {$side eq "west" ? 1.0 : -1.0}]
    set left [expr {abs($difference - $sign * $measured)}]
    if {$left < $best_left} {
      set clock_ro_action [list remove [$trim getName] "" $measured]
      set best_left $left
    }
    foreach {master delay} $clock_ro_trim_cells {
      if {$master eq $old || ![dict exists $clock_ro_trim_cells $old]} {
        continue
      }
      set guess [expr {$measured - [dict get $clock_ro_trim_cells $old] + $delay}]
      set left [expr {abs($difference + $sign * ($guess - $measured))}]
      if {$left < $best_left} {
        set clock_ro_action [list swap [$trim getName] $master $guess]
        set best_left $left
      }
    }
  }
  if {[llength $clock_ro_action]} {
    incr misses
  }
  utl::info FLW 103 [format "clk_ro stages %.3f ns apart: %s" $difference \
    [expr {[llength $clock_ro_action] ? "[lrange $clock_ro_action 0 2] for [format %.3f [lindex $clock_ro_action 3]] ns, leaving [format %.3f $best_left] ns" : "no trim brings them nearer"}]]
}

# branches of a clock on the extracted layout: the trees were balanced on
# placement parasitics, which read a long clk_trg trunk run 0.5 ns slower
# than extraction did (make-clean-1); a branch is a clock gate or a stand-in
# with the registers below it, or an ungated register's own driver, and a
# branch more than the limit before the target takes delay cells ahead of
# its input; the target lies a little below the latest branch, so that one
# late branch does not move them all
proc clock_branches {clock} {
  set branches {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set head [[$net getFirstOutput] getInst]
    for {set depth 0} {$depth < 6 && $net ne "NULL" && [$net getFirstOutput] ne "NULL"} {incr depth} {
      set inst [[$net getFirstOutput] getInst]
      if {[string match *slgcp* [[$inst getMaster] getName]] || [string match *_stand_buffer_* [$inst getName]]} {
        set head $inst
        break
      }
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
    set time [rise_arrival $pin]
    if {$time ne ""} {
      dict lappend branches [$head getName] $time
    }
  }
  set means {}
  dict for {name times} $branches {
    dict set means $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

# the shortfall of each branch behind the target, where it is over the
# limit; the target lies the allowance below the latest branch unless given
proc clock_shortfalls {clock means allowance limit {ungated_only 0} {target ""}} {
  set shortfalls {}
  if {![dict size $means]} {
    return $shortfalls
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set earliest [tcl::mathfunc::min {*}[dict values $means]]
  if {$target eq ""} {
    set target [expr {$latest - $allowance}]
  }
  set block [ord::get_db_block]
  dict for {name mean} $means {
    if {$ungated_only && [string match *slgcp* [[[$block findInst $name] getMaster] getName]]} {
      continue
    }
    if {$target - $mean > $limit} {
      dict set shortfalls $name [expr {$target - $mean}]
    }
  }
  utl::info FLW 92 [format "%s to balance: %d branches, means %.3f to %.3f ns, target %.3f ns, %d to delay" \
    $clock [dict size $means] $earliest $latest $target [dict size $shortfalls]]
  return $shortfalls
}

# the partitions and the SRAMs are branches too, at their tap buffers, each
# clock pin counted with the partitions' latency as the tree stage counts it,
# so that they keep pace with the top's registers
set view [open build/track_partition/$block_views/track_partition_slow.lib]
set text [read $view]
close $view
set partition_latency 0.0
if {[regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text match rise fall]} {
  set partition_latency [expr {($rise + $fall) / 2}]
}
set trg_branches [clock_branches clk_trg]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL" || ![string match clk_trg_* [[[$net getFirstOutput] getInst] getName]]} {
      continue
    }
    set time [rise_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
    if {$time ne ""} {
      dict set trg_branches [[[$net getFirstOutput] getInst] getName] [expr {$time + $partition_latency}]
    }
  }
}

# placement parasitics read the long trunk runs on the upper layers slower
# than extraction does and miss the detours round the background SRAMs, so
# the tree stage's delay cells leave some branches late (0.7 ns in
# top-clock-1); a branch later than the median by more than the limit
# loses the delay cells on its way from the pin, nearest first, unless a
# cell is shared by a quarter of all branches or more, or its removal
# would leave the latest branch below it early by more than a buf_2; the
# branches that come out early are delayed again at their own gates below
proc clock_path {inst} {
  set path {}
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match clk_trg_* [$driver getName]] || [$driver findITerm A] eq "NULL"} {
      break
    }
    lappend path $driver
    set net [[$driver findITerm A] getNet]
  }
  return $path
}

proc cell_delay {inst} {
  set output [rise_arrival [get_pins [$inst getName]/X]]
  set input [rise_arrival [get_pins [$inst getName]/A]]
  if {$output eq "" || $input eq ""} {
    return ""
  }
  return [expr {$output - $input}]
}

set block [ord::get_db_block]
set sorted_means [lsort -real [dict values $trg_branches]]
utl::info FLW 96 [format "clk_trg branches as extracted: %d, means %.3f to %.3f ns" \
  [llength $sorted_means] [lindex $sorted_means 0] [lindex $sorted_means end]]
set trg_target [lindex $sorted_means [expr {[llength $sorted_means] / 2}]]
set pad_masters {sg13g2_buf_1}
foreach {master delay} $clock_trg_trim_cells {
  lappend pad_masters $master
}
set paths {}
set sharing {}
dict for {name mean} $trg_branches {
  set path [clock_path [$block findInst $name]]
  dict set paths $name $path
  foreach cell $path {
    dict lappend sharing [$cell getName] $name
  }
}
# the first round's trims measured on the extracted layout: a branch more
# than the limit off the median takes the one change to its own trims (a
# trim driving only the next cell towards it) that leaves it nearest the
# median, if that is nearer by half the limit: another cell of the trim
# list in the same place, its delay guessed from the measured one with the
# wire's share scaled by the cells' drive, or the trim taken out; a branch
# without a trim of its own that is early by more than twice the limit
# takes a new chain towards the median, up to the last round that may add
# cells
set clock_swaps {}
set clock_later_trims {}
if {$eco_round > 1 && $eco_round <= $clock_swap_last_round} {
  set swap_target $trg_target
  set swapped_branches 0
  dict for {name mean} $trg_branches {
    set error [expr {$mean - $swap_target}]
    if {abs($error) <= $clock_trg_balance_limit} {
      continue
    }
    set best ""
    set best_left [expr {abs($error) - 0.5 * $clock_trg_balance_limit}]
    set own_trims 0
    foreach cell [clock_path [$block findInst $name]] {
      if {[string match clk_trg_trim_* [$cell getName]]} {
        incr own_trims
      }
    }
    if {$own_trims == 0 && -$error > 2 * $clock_trg_balance_limit && $eco_round <= $clock_trim_last_round} {
      dict set clock_later_trims $name [expr {-$error}]
      continue
    }
    foreach cell [clock_path [$block findInst $name]] {
      set old [[$cell getMaster] getName]
      if {![string match clk_trg_trim_* [$cell getName]] || ![dict exists $clock_trg_trim_drive $old]
          || [llength [[[$cell findITerm X] getNet] getITerms]] != 2 || [dict exists $clock_swaps [$cell getName]]} {
        continue
      }
      set measured [trim_delay $cell]
      if {$measured eq ""} {
        continue
      }
      set listed [dict get $clock_trg_trim_cells $old]
      set excess [expr {max(0.0, $measured - $listed)}]
      set left [expr {abs($error - $measured)}]
      if {$left < $best_left} {
        set best [list [$cell getName] remove $measured 0.0]
        set best_left $left
      }
      foreach {master delay} $clock_trg_trim_cells {
        if {$master eq $old} {
          continue
        }
        set guess [expr {$delay + $excess * [dict get $clock_trg_trim_drive $master] / [dict get $clock_trg_trim_drive $old]}]
        set left [expr {abs($error + $guess - $measured)}]
        if {$left < $best_left} {
          set best [list [$cell getName] $master $measured $guess]
          set best_left $left
        }
      }
    }
    if {$best ne ""} {
      lassign $best cell master measured guess
      dict set clock_swaps $cell $master
      incr swapped_branches
      utl::info FLW 97 [format "%s %+.3f ns off %.3f: %s %s (%.3f ns measured, %.3f guessed)" \
        $name $error $swap_target $cell $master $measured $guess]
    }
  }
  utl::info FLW 98 [format "clk_trg trims measured against the median %.3f ns: %d branches take a swap, %d without a trim a new one" \
    $swap_target $swapped_branches [dict size $clock_later_trims]]
}

set clock_removals {}
foreach {name mean} [lsort -real -decreasing -stride 2 -index 1 $trg_branches] {
  foreach cell [dict get $paths $name] {
    set mean [dict get $trg_branches $name]
    if {$mean - $trg_target <= $clock_trg_balance_limit} {
      break
    }
    set cell_name [$cell getName]
    if {[lsearch -exact $pad_masters [[$cell getMaster] getName]] < 0 || [lsearch -exact $clock_removals $cell_name] >= 0} {
      continue
    }
    set output_net [[$cell findITerm X] getNet]
    if {[llength [$output_net getITerms]] != 2} {
      continue
    }
    set delay [cell_delay $cell]
    if {$delay eq ""} {
      continue
    }
    set shared_by [dict get $sharing $cell_name]
    set latest_sharing [tcl::mathfunc::max {*}[lmap shared $shared_by {dict get $trg_branches $shared}]]
    if {[llength $shared_by] > 0.25 * [dict size $trg_branches] || $latest_sharing - $delay < $trg_target - 2 * $clock_trg_balance_limit} {
      continue
    }
    lappend clock_removals $cell_name
    foreach shared [dict get $sharing $cell_name] {
      dict set trg_branches $shared [expr {[dict get $trg_branches $shared] - $delay}]
    }
  }
}
# a late branch that keeps its cells raises the target towards it, so that
# the early ones are delayed to within one and a half limits of it
set trg_target [expr {max($trg_target, [tcl::mathfunc::max {*}[dict values $trg_branches]] - 1.5 * $clock_trg_balance_limit)}]
utl::info FLW 94 [format "clk_trg: %d delay cells to come out of late branches, target %.3f ns" [llength $clock_removals] $trg_target]

# the last round only measures, so that the layout it leaves is the one
# extracted; clk_ro's gated stages are evened out above, so only its
# ungated registers (the valid bits and the reset synchronizer) are
# trimmed here
set clock_trims [clock_shortfalls clk_trg $trg_branches 0.0 $clock_trg_balance_limit 0 $trg_target]
dict for {name shortfall} [clock_shortfalls clk_ro [clock_branches clk_ro] $clock_ro_trim_allowance $clock_trg_balance_limit 1] {
  dict set clock_trims $name $shortfall
}
if {$eco_round > 1} {
  set clock_trims $clock_later_trims
  set clock_removals {}
}
if {[dict size $clock_trims] || [llength $clock_removals] || [dict size $clock_swaps]} {
  incr misses
}
