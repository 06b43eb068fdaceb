# LEVEL=<level> MODE=<mode> CORNER=<slow|typ|fast> OUT=<build/level> TARGET=<sdc> [SDC=<sdc>]
# openroad -exit -no_init scripts/handoff_sdc.tcl
foreach name {LEVEL MODE CORNER OUT TARGET} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set mode $::env(MODE)
set target $::env(TARGET)
source flow/common.tcl
set source_sdc constraints/${level}_$mode.sdc
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
  set source_sdc $::env(SDC)
}
set db $out/6_final.odb
set spef $out/spef/6_final_$corner.spef
foreach file [list $db $spef $source_sdc] {
  if {![file readable $file]} {
    error "missing input '$file'"
  }
}

# the routed level at one corner, parasitics ahead of the SDC
read_db $db
read_spef $spef
set ::clock_tree_built 1

# Every procedure that a sourced file adds is wrapped, so that each call
# made by the SDC itself is recorded with its result. The helper file is
# sourced by the SDC, which would define the procedures again over any
# wrapper set up beforehand.
set known_procs [info procs ::*]
set helper_files {}
set helper_procs {}
set helper_calls {}
set helper_depth 0
proc wrap_new_procs {command args} {
  global known_procs helper_files helper_procs
  set added {}
  foreach name [info procs ::*] {
    if {$name ni $known_procs} {
      lappend added $name
    }
  }
  if {![llength $added]} {
    return
  }
  lappend helper_files [file normalize [lindex $command end]]
  foreach name $added {
    set plain [string trimleft $name :]
    rename $name ::helper_inner_$plain
    proc $name {args} [format {
      global helper_depth helper_calls
      incr helper_depth
      set result [uplevel 1 [list ::helper_inner_%s {*}$args]]
      incr helper_depth -1
      if {$helper_depth == 0} {
        lappend helper_calls [list %s $args $result]
      }
      return $result
    } $plain $plain]
    lappend helper_procs $plain
    lappend known_procs $name ::helper_inner_$plain
  }
}
trace add execution source leave wrap_new_procs
read_sdc $source_sdc
trace remove execution source leave wrap_new_procs

# a result as plain SDC, objects by their full names
proc plain_value {value} {
  set words {}
  set objects 0
  foreach item $value {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type]} {
      lappend words [list $item]
      continue
    }
    set getters {Pin get_pins Port get_ports Clock get_clocks Instance get_cells Net get_nets}
    if {![dict exists $getters $type]} {
      error "a helper returned an object of type $type"
    }
    set getter [dict get $getters $type]
    set name [get_full_name $item]
    if {[regexp {[{}\\\s]} $name]} {
      error "the name '$name' cannot be written in braces"
    }
    set found [$getter -quiet $name]
    if {[llength $found] != 1 || [get_full_name $found] ne $name} {
      error "$getter {$name} does not find exactly the object that the helper returned"
    }
    lappend words "\[$getter {$name}\]"
    incr objects
  }
  if {[llength $words] == 1 && !$objects} {
    return [lindex $words 0]
  }
  return "\[list [join $words]\]"
}

# source text as blank lines, comment lines and whole commands
proc split_commands {text} {
  set chunks {}
  set command ""
  foreach line [split $text \n] {
    set trimmed [string trim $line]
    if {$command eq "" && $trimmed eq ""} {
      lappend chunks [list blank ""]
    } elseif {$command eq "" && [string index $trimmed 0] eq "#"} {
      lappend chunks [list comment $line]
    } else {
      append command $line \n
      if {[string index $line end] ne "\\" && [info complete $command]} {
        lappend chunks [list command [string trimright $command \n]]
        set command ""
      }
    }
  }
  if {$command ne ""} {
    error "the SDC ends inside a command"
  }
  return $chunks
}

proc dedent {text} {
  set lines [split [string trim $text \n] \n]
  set indent ""
  foreach line $lines {
    if {[string trim $line] eq ""} {
      continue
    }
    regexp {^[ \t]*} $line leading
    if {$indent eq "" || [string length $leading] < [string length $indent]} {
      set indent $leading
    }
  }
  set result {}
  foreach line $lines {
    lappend result [string range $line [string length $indent] end]
  }
  return [join $result \n]
}

# The switches are resolved as sign-off reads the routed level: the clock
# tree is built and no timing view is being written. An if on a switch
# gives way to the branch taken, and the comment lines right above it go
# with it, since they explain the switch.
set switches {timing_view clock_tree_built}
set switch_interp [interp create -safe]
$switch_interp eval {set ::clock_tree_built 1}

proc branch_taken {words} {
  global switch_interp
  set words [lrange $words 1 end]
  while {[llength $words]} {
    set condition [lindex $words 0]
    set words [lrange $words 1 end]
    if {[lindex $words 0] eq "then"} {
      set words [lrange $words 1 end]
    }
    set body [lindex $words 0]
    set words [lrange $words 1 end]
    if {[$switch_interp eval [list expr $condition]]} {
      return $body
    }
    switch -- [lindex $words 0] {
      elseif {
        set words [lrange $words 1 end]
      }
      else {
        return [lindex $words 1]
      }
      "" {
        return ""
      }
      default {
        error "unexpected '[lindex $words 0]' in an if on a switch"
      }
    }
  }
  return ""
}

proc resolve_chunks {chunks} {
  global switches helper_files
  set kept {}
  foreach chunk $chunks {
    lassign $chunk kind text
    if {$kind ne "command"} {
      lappend kept $chunk
      continue
    }
    if {[regexp {^\s*source\s+(\S+)\s*$} $text -> file] && [file normalize $file] in $helper_files} {
      continue
    }
    if {[regexp "\\m([join $switches |])\\M" $text] && [regexp {^\s*if\M} $text]} {
      while {[llength $kept] && [lindex $kept end 0] eq "comment"} {
        set kept [lrange $kept 0 end-1]
      }
      set body [branch_taken [lrange $text 0 end]]
      lappend kept {*}[resolve_chunks [split_commands [dedent $body]]]
      continue
    }
    lappend kept $chunk
  }
  return $kept
}

set stream [open $source_sdc]
set chunks [resolve_chunks [split_commands [read $stream]]]
close $stream

# each helper call of the text in the order in which it ran
set call_pattern "\\\[\\s*([join $helper_procs |])((?:\\s+\[^\]\[\$;\[:space:\]\]+)+)\\s*\\\]"
set call_index 0
set resolved {}
foreach chunk $chunks {
  lassign $chunk kind text
  if {$kind eq "command" && [llength $helper_procs]} {
    set rewritten ""
    set start 0
    foreach {whole name arguments} [regexp -all -inline -indices $call_pattern $text] {
      set arguments [regexp -all -inline {\S+} [string range $text {*}$arguments]]
      set name [string range $text {*}$name]
      if {$call_index >= [llength $helper_calls]} {
        error "the text has more helper calls than ran"
      }
      lassign [lindex $helper_calls $call_index] call_name call_arguments result
      if {$call_name ne $name || $call_arguments ne $arguments} {
        error "call [expr {$call_index + 1}] ran as '$call_name $call_arguments' but reads '$name $arguments'"
      }
      incr call_index
      append rewritten [string range $text $start [expr {[lindex $whole 0] - 1}]] [plain_value $result]
      set start [expr {[lindex $whole 1] + 1}]
    }
    set text $rewritten[string range $text $start end]
  }
  if {$kind eq "command"} {
    if {[regexp {^\s*source\M} $text]} {
      error "the hand-off SDC would source a file: $text"
    }
    foreach word [concat $helper_procs $switches] {
      if {[regexp "\\m$word\\M" $text]} {
        error "'$word' is left in: $text"
      }
    }
    foreach file $helper_files {
      if {[string first $file $text] >= 0} {
        error "'$file' is left in: $text"
      }
    }
  }
  lappend resolved [list $kind $text]
}
if {$call_index != [llength $helper_calls]} {
  error "[llength $helper_calls] helper calls ran, $call_index found in the text"
}

# blank lines at most one at a time
set lines {}
foreach chunk $resolved {
  lassign $chunk kind text
  if {$kind eq "blank" && ([llength $lines] == 0 || [lindex $lines end] eq "")} {
    continue
  }
  lappend lines $text
}
while {[llength $lines] && [lindex $lines end] eq ""} {
  set lines [lrange $lines 0 end-1]
}

file mkdir [file dirname $target]
set stream [open $target.new w]
puts $stream "# generated by scripts/handoff_sdc.tcl from $source_sdc for the $corner corner"
if {[llength $helper_calls]} {
  puts $stream "# the port budgets' reference pins lie near the mean clock arrival at this"
  puts $stream "# corner of $db and hold at this corner only"
}
puts $stream ""
puts $stream [join $lines \n]
puts $stream ""
puts $stream "# clocks as built"
puts $stream {set_propagated_clock [all_clocks]}
close $stream
file rename -force $target.new $target
puts "handoff_sdc: $target from $source_sdc, [llength $helper_calls] references at the $corner corner"
foreach call $helper_calls {
  lassign $call name arguments result
  puts "  $name $arguments: [plain_value $result]"
}
