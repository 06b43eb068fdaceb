# LEVEL=<level> CORNER=<slow|typ|fast> DB=<odb> SPEF=<spef> VIEW=<lib>
# openroad -exit -no_init scripts/check_views.tcl
# LEVEL=moonsnail_trg CORNER=<slow|typ|fast> NETLIST=<v> SPEF=<spef>
# PARTITION_NETLIST=<v> PARTITION_SPEF=<spef> VIEW=<lib>
# sta -exit scripts/check_views.tcl
set failures 0
proc item {ok name detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc give_up {message} {
  puts "FAIL [format %-22s run] $message"
  puts "check_views [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]: FAIL (could not run)"
  exit 1
}

# The view rounds times to 0.01 ps and capacitance to 0.1 fF, while a view
# of the next corner is off by tenths of a nanosecond and by 8% or more in
# capacitance, so the tolerances sit well between the two.
set time_tolerance 0.005
set capacitance_tolerance 0.02

# A level with hardened blocks is timed flat, from the routed netlists and
# parasitics of both levels, and not from its database with the blocks'
# views. Those views hold scalar constraints and a clock latency timed from
# an ideal edge at the block's pin, so the slew that the top brings there
# moved the latest clk_trg latency by up to 14 ps and the setup and hold of
# the scan inputs by up to 0.29 ns on the layout of make-clean-4. They also
# have no arc from a pin that the block's own SDC holds constant (scan_en),
# while the top's SDC bounds that pin to every register.
set flat [info exists ::env(PARTITION_NETLIST)]
set inputs [expr {$flat ? {NETLIST SPEF PARTITION_NETLIST PARTITION_SPEF VIEW} : {DB SPEF VIEW}}]
foreach name [concat LEVEL CORNER $inputs] {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
foreach file [lmap name $inputs {set ::env($name)}] {
  if {![file readable $file]} {
    give_up "missing input '$file'"
  }
}

# liberty statements up to the closing brace, each one of
# {attribute name value}, {complex name arguments} or
# {group name arguments statements}
proc liberty_statements {depth} {
  global tokens position
  set statements {}
  while {$position < [llength $tokens]} {
    set name [lindex $tokens $position]
    if {$name eq "\}"} {
      incr position
      return $statements
    }
    set next [lindex $tokens [incr position]]
    if {$next eq ":"} {
      lappend statements [list attribute $name [string trim [lindex $tokens [incr position]] \"]]
      if {[lindex $tokens [incr position]] eq ";"} {
        incr position
      }
    } elseif {$next eq "("} {
      set arguments {}
      while {[set token [lindex $tokens [incr position]]] ne ")"} {
        if {$position >= [llength $tokens]} {
          error "unclosed argument list of $name"
        }
        if {$token ne ","} {
          lappend arguments [string trim $token \"]
        }
      }
      set after [lindex $tokens [incr position]]
      incr position
      if {$after eq "\{"} {
        lappend statements [list group $name $arguments [liberty_statements [expr {$depth + 1}]]]
      } elseif {$after eq ";"} {
        lappend statements [list complex $name $arguments]
      } else {
        error "'$after' after $name (...)"
      }
    } else {
      error "'$next' after $name"
    }
  }
  if {$depth > 0} {
    error "file ends inside a group"
  }
  return $statements
}

proc numbers {text} {
  set values {}
  foreach value [split $text ,] {
    lappend values [string trim $value]
  }
  return $values
}

# a port of the cell, and its timing groups as arcs keyed by pin, related
# pin and timing type
proc read_pin {name body} {
  global parsed_ports parsed_arcs
  set port [dict create direction "" capacitance "" clock false]
  foreach statement $body {
    lassign $statement kind key value timing
    if {$kind eq "attribute" && $key in {direction capacitance clock}} {
      dict set port $key $value
      continue
    }
    if {!($kind eq "group" && $key eq "timing")} {
      error "pin $name: $kind $key"
    }
    set related ""
    set type combinational
    set tables {}
    foreach entry $timing {
      lassign $entry kind key value content
      if {$kind eq "attribute" && $key eq "timing_sense"} {
        continue
      }
      if {$kind eq "attribute" && $key eq "related_pin"} {
        set related $value
      } elseif {$kind eq "attribute" && $key eq "timing_type"} {
        set type $value
      } elseif {$kind eq "group" && $key in {rise_constraint fall_constraint cell_rise cell_fall rise_transition fall_transition}} {
        set table [dict create index_1 {} values {}]
        foreach line $content {
          lassign $line kind field arguments
          if {$kind ne "complex" || $field ni {index_1 values} || [llength $arguments] != 1} {
            error "pin $name, $key: $kind $field"
          }
          dict set table $field [numbers [lindex $arguments 0]]
        }
        if {[llength [dict get $table values]] != max(1, [llength [dict get $table index_1]])} {
          error "pin $name, $key: [llength [dict get $table values]] values"
        }
        dict set tables $key $table
      } else {
        error "pin $name, timing: $kind $key"
      }
    }
    set arc [list $name $related $type]
    if {[dict exists $parsed_arcs $arc]} {
      error "pin $name: two $type arcs from '$related'"
    }
    dict set parsed_arcs $arc $tables
  }
  dict set parsed_ports $name $port
}

proc read_view {file} {
  global tokens position parsed_ports parsed_arcs
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {\\\n} $text {} text
  set tokens [regexp -all -inline {"[^"]*"|[^\s{}():;,"]+|[{}():;,]} $text]
  set position 0
  set parsed_ports [dict create]
  set parsed_arcs [dict create]
  set statements [liberty_statements 0]
  lassign [lindex $statements 0] kind key arguments library
  if {[llength $statements] != 1 || $kind ne "group" || $key ne "library"} {
    error "no single library group"
  }
  set units {}
  set cells 0
  foreach statement $library {
    lassign $statement kind key value body
    if {$kind eq "attribute" && $key eq "time_unit"} {
      dict set units time $value
    } elseif {$kind eq "complex" && $key eq "capacitive_load_unit"} {
      dict set units capacitance [join $value ""]
    } elseif {$kind eq "group" && $key eq "cell"} {
      incr cells
      set cell [lindex $value 0]
      foreach entry $body {
        lassign $entry kind key arguments content
        if {$kind eq "attribute" && $key in {area is_macro_cell}} {
          continue
        }
        if {$kind eq "group" && $key eq "pin"} {
          read_pin [lindex $arguments 0] $content
        } elseif {$kind eq "group" && $key eq "bus"} {
          foreach member $content {
            lassign $member kind field names pin
            if {$kind eq "attribute" && $field in {bus_type direction capacitance}} {
              continue
            }
            if {$kind ne "group" || $field ne "pin"} {
              error "bus [lindex $arguments 0]: $kind $field"
            }
            read_pin [lindex $names 0] $pin
          }
        } else {
          error "cell $cell: $kind $key"
        }
      }
    }
  }
  if {$cells != 1} {
    error "$cells cells"
  }
  if {[dict get $units time] ne "1ns" || [dict get $units capacitance] ne "1pF"} {
    error "units [dict values $units], 1ns and 1pF expected"
  }
  return [dict create cell $cell ports $parsed_ports arcs $parsed_arcs]
}

proc interpolate {table x} {
  set index [dict get $table index_1]
  set values [dict get $table values]
  if {[llength $index] < 2} {
    return [lindex $values 0]
  }
  set i 0
  while {$i < [llength $index] - 2 && $x > [lindex $index [expr {$i + 1}]]} {
    incr i
  }
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

if {[catch {read_view $::env(VIEW)} view]} {
  give_up "$::env(VIEW): $view"
}
set ports [dict get $view ports]
set arcs [dict get $view arcs]
if {$flat} {
  set level $::env(LEVEL)
  set corner $::env(CORNER)
  if {$level ne "moonsnail_trg"} {
    give_up "only moonsnail_trg is timed flat"
  }
  source flow/flat_design.tcl
  if {[catch {read_flat_design $corner $::env(NETLIST) $::env(PARTITION_NETLIST)} message]} {
    give_up $message
  }
  set layout "$::env(NETLIST) with $::env(PARTITION_NETLIST)"
} else {
  set ::env(OUT) [file dirname $::env(DB)]
  if {[catch {source flow/common.tcl} message]} {
    give_up $message
  }
  if {[llength $block_masters]} {
    give_up "$level holds [join $block_masters], so it is timed flat: set PARTITION_NETLIST and PARTITION_SPEF"
  }
  read_db $::env(DB)
  set layout $::env(DB)
}
if {[dict get $view cell] ne $level} {
  give_up "the view models cell [dict get $view cell], not $level"
}
puts "check_views $corner: $::env(VIEW) against $layout"

# Timed as write_timing_model times the block: without the SDC's port
# drivers, loads, delays and derates. The SDC's delays are kept out rather
# than unset, because OpenSTA fails after an input delay with a reference pin
# is removed, and the loads are cleared before the SPEF is read, because
# parasitics read earlier keep the SDC's load in the net.
set ::clock_tree_built 1
set ::timing_view 1
set left_out {set_driving_cell set_input_delay set_output_delay}
foreach command $left_out {
  rename $command kept_$command
  proc $command {args} {}
}
if {$flat} {
  read_sdc constraints/${level}_func.sdc
} else {
  read_constraints
}
foreach command $left_out {
  rename $command {}
  rename kept_$command $command
}
unset_timing_derate
set_propagated_clock [all_clocks]
set_load 0 [all_outputs]
foreach clock [all_clocks] {
  set_input_delay 0 -clock $clock -add_delay [all_inputs -no_clocks]
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}

# The view relates every arc to one clock from its own edge, so paths
# between clocks, which the top's SDC times at the edges' closest approach,
# are left out here.
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    if {$launch ne $capture} {
      set_false_path -from $launch -to $capture
    }
  }
}
if {$flat} {
  if {[catch {read_flat_parasitics $::env(SPEF) $::env(PARTITION_SPEF)} message]} {
    give_up $message
  }
  puts "parasitics: $::env(SPEF), $::env(PARTITION_SPEF) at each partition"
} else {
  read_spef $::env(SPEF)
  puts "parasitics: $::env(SPEF)"
}
sta::worst_slack -max

# a flat netlist names each port's net after the port
proc port_capacitance {port} {
  global flat
  if {$flat} {
    set net [sta::find_net [get_full_name $port]]
  } else {
    set bterm_net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    set net [expr {$bterm_net eq "NULL" ? "NULL" : [sta::find_net [$bterm_net getName]]}]
  }
  if {$net eq "NULL"} {
    return 0.0
  }
  return [expr {[$net capacitance [sta::cmd_scene] max] * 1e12}]
}

# every measured value against the view, per kind of arc
set measured [dict create]
proc measure {kind arc edge value} {
  global measured
  dict set measured $kind [list {*}$arc $edge] $value
}

foreach port [concat [all_inputs] [all_outputs]] {
  measure capacitance [list [get_full_name $port] "" ""] "" [port_capacitance $port]
}

# setup and hold from each input, the most that any register asks of it
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  foreach clock [all_clocks] {
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay min_max -group_path_count 1 -endpoint_path_count 1]
      # a set_max_delay bound ranks its endpoints without their clock
      # latency, so there every endpoint is read
      foreach end $ends {
        if {[$end is_path_delay]} {
          set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1]
          break
        }
      }
      foreach end $ends {
        set arrival [$end data_arrival_time]
        set latency [$end target_clk_delay]
        if {[$end min_max] eq "max"} {
          set arc [list $name [get_name $clock] setup_rising]
          set value [expr {($arrival - $latency + [$end margin]) * 1e9}]
        } else {
          set arc [list $name [get_name $clock] hold_rising]
          set value [expr {($latency - $arrival + [$end margin]) * 1e9}]
        }
        set key [list {*}$arc ${edge}_constraint]
        if {![dict exists $measured setup_hold $key] || $value > [dict get $measured setup_hold $key]} {
          measure setup_hold $arc ${edge}_constraint $value
        }
      }
    }
  }
}

# clock to output, launched at the clock's rising edge
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach clock [all_clocks] {
    foreach edge {rise fall} {
      set end [lindex [find_timing_paths -from $clock -${edge}_to $port -path_delay max -group_path_count 1] 0]
      if {$end ne ""} {
        measure clock_to_output [list $name [get_name $clock] rising_edge] cell_$edge \
          [expr {([$end data_arrival_time] - [lindex [$clock waveform] 0]) * 1e9}]
      }
    }
  }
}

# earliest and latest clock latency at any register
foreach clock [all_clocks] {
  set pins [all_registers -clock $clock -clock_pins]
  foreach edge {rise fall} symbol {^ v} time [$clock waveform] {
    foreach bound {min max} {
      set times {}
      foreach pin $pins {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge $bound]
        if {$path eq "NULL" || ![string match "* [get_name $clock] $symbol (clock prop)*" [$path tag]]} {
          continue
        }
        lappend times [expr {([$path arrival] - $time) * 1e9}]
      }
      if {[llength $times]} {
        foreach source [$clock sources] {
          measure insertion [list [get_full_name $source] "" ${bound}_clock_tree_path] cell_$edge \
            [tcl::mathfunc::$bound {*}$times]
        }
      }
    }
  }
}

# the view's value of an arc, its clock-to-output at the port's own load
proc view_value {kind arc edge} {
  global ports arcs measured
  if {$kind eq "capacitance"} {
    return [dict get $ports [lindex $arc 0] capacitance]
  }
  set table [dict get $arcs $arc $edge]
  if {$kind eq "clock_to_output"} {
    return [interpolate $table [dict get $measured capacitance [list [lindex $arc 0] "" "" ""]]]
  }
  return [lindex [dict get $table values] 0]
}

# arcs of one side that the other side lacks
set view_keys {}
set view_set [dict create]
dict for {arc tables} $arcs {
  foreach edge [dict keys $tables] {
    if {$edge ni {rise_transition fall_transition}} {
      lappend view_keys [list {*}$arc $edge]
      dict set view_set [list {*}$arc $edge] 1
    }
  }
}
set measured_keys {}
foreach kind {setup_hold clock_to_output insertion} {
  if {[dict exists $measured $kind]} {
    lappend measured_keys {*}[dict keys [dict get $measured $kind]]
  }
}
set measured_set [dict create]
foreach key $measured_keys {
  dict set measured_set $key 1
}
set unmatched_view {}
foreach key $view_keys {
  if {![dict exists $measured_set $key]} {
    lappend unmatched_view $key
  }
}
set unmatched_layout {}
foreach key $measured_keys {
  if {![dict exists $view_set $key]} {
    lappend unmatched_layout $key
  }
}
set missing_ports {}
foreach key [dict keys [dict get $measured capacitance]] {
  if {![dict exists $ports [lindex $key 0]]} {
    lappend missing_ports [lindex $key 0]
  }
}
item [expr {[llength $unmatched_view] + [llength $unmatched_layout] + [llength $missing_ports] == 0}] arcs/$corner \
  "[llength $view_keys] view values, [llength $measured_keys] measured; [llength $unmatched_view] only in the view,\
  [llength $unmatched_layout] only in the layout, [llength $missing_ports] ports missing"
foreach key [lrange [concat $unmatched_view $unmatched_layout] 0 9] {
  puts "       $key"
}
foreach port [lrange $missing_ports 0 9] {
  puts "       $port"
}

# each kind against its tolerance
foreach kind {capacitance setup_hold clock_to_output insertion} {
  set worst -1.0
  set where ""
  set over {}
  set count 0
  dict for {key value} [dict get $measured $kind] {
    set arc [lrange $key 0 2]
    set edge [lindex $key 3]
    if {$kind ne "capacitance" && ![dict exists $view_set $key]} {
      continue
    }
    incr count
    set expected [view_value $kind $arc $edge]
    set difference [expr {abs($expected - $value)}]
    if {$kind eq "capacitance"} {
      set allowed [expr {max(0.0005, $capacitance_tolerance * $value)}]
    } else {
      set allowed $time_tolerance
    }
    if {$difference > $worst} {
      set worst $difference
      set where [format "%s (view %.4f, layout %.4f)" [join [lsearch -all -inline -not -exact [list {*}$arc $edge] ""]] $expected $value]
    }
    if {$difference > $allowed} {
      lappend over [format "%s view %.4f layout %.4f" [join [lsearch -all -inline -not -exact [list {*}$arc $edge] ""]] $expected $value]
    }
  }
  set unit [expr {$kind eq "capacitance" ? "pF" : "ns"}]
  set limit [expr {$kind eq "capacitance" ? "[expr {$capacitance_tolerance * 100}]% or 0.0005 pF" : "$time_tolerance ns"}]
  item [expr {$count > 0 && [llength $over] == 0}] $kind/$corner \
    [format "%d values, worst difference %.4f %s at %s, tolerance %s, %d over" $count $worst $unit $where $limit [llength $over]]
  foreach line [lrange $over 0 9] {
    puts "       $line"
  }
}

if {$failures} {
  puts "check_views $corner: FAIL ($failures)"
  exit 1
}
puts "check_views $corner: PASS"
