# LEVEL=<level> MODE=<mode> CORNER=<slow|typ|fast> [HANDOFF=<folder>] [SDC=<sdc>] [REPORT=<report.json>]
# sta -no_splash -exit scripts/check_handoff_sdc.tcl
set failures 0
proc item {ok name detail} {
  global failures
  puts [format "%-4s %-24s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [setting LEVEL]
set mode [setting MODE]
set corner [setting CORNER]
set label $mode/$corner

proc give_up {message} {
  global level label
  puts "FAIL [format %-24s run] $message"
  puts "check_handoff_sdc $level $label: FAIL (could not run)"
  exit 1
}

foreach name {LEVEL MODE CORNER} {
  if {[setting $name] eq ""} {
    give_up "$name is not set"
  }
}
set corner_names {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C   typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_names $corner]} {
  give_up "unknown corner $corner"
}
lassign [dict get $corner_names $corner] cell_corner sram_corner
set platform [setting PLATFORM build/platform]
set handoff [setting HANDOFF build/$level/handoff]
set netlist $handoff/$level.v
set spef $handoff/${level}_$corner.spef
set sdc [setting SDC $handoff/${level}_${mode}_$corner.sdc]
set report [setting REPORT build/signoff/$level/report.json]
foreach file [list $netlist $spef $sdc $report] {
  if {![file readable $file]} {
    give_up "missing input '$file'"
  }
}

# sign-off's figures of this mode and corner, the worst of each check and
# the worst into an output port
if {[catch {
  package require json
  set stream [open $report]
  set signoff [json::json2dict [read $stream]]
  close $stream
} message]} {
  give_up "$report: $message"
}
set expected {}
foreach check {setup hold} {
  set key ${check}_slack_${mode}_${cell_corner}_ns
  if {![dict exists $signoff figures $key] || ![string is double -strict [dict get $signoff figures $key]]} {
    give_up "$report has no figure $key"
  }
  dict set expected $check [list [dict get $signoff figures $key] 0.001]
}
set slack_items {}
if {[dict exists $signoff checks slack items]} {
  set slack_items [dict get $signoff checks slack items]
}
foreach check {output_setup output_hold} {
  set text ""
  foreach entry $slack_items {
    if {[dict get $entry name] eq "$check/$mode/$cell_corner"} {
      set text [dict get $entry text]
    }
  }
  # the item gives five significant digits, so it is matched to half of
  # its last digit where that exceeds a picosecond
  if {![regexp {^(-?[0-9]+)\.([0-9]+) ns} $text -> whole fraction]} {
    give_up "$report: no value in the item $check/$mode/$cell_corner ('$text')"
  }
  set tolerance [expr {max(0.001, 0.5 * pow(10, -[string length $fraction]))}]
  dict set expected $check [list $whole.$fraction $tolerance]
}

# kit cells and SRAMs of the corner, and a hardened block's own hand-off
# Liberty, by the masters that the netlist instantiates
set stream [open $netlist]
set text [read $stream]
close $stream
set defined [regexp -all -inline -line {^\s*module\s+(\w+)} $text]
set masters {}
foreach {whole master} [regexp -all -inline -line {^\s*([A-Za-z_]\w*)\s+\\?[^\s(]+\s*\(} $text] {
  if {$master ni {module input output inout wire assign} && $master ni $defined && ![string match sg13g2_* $master]} {
    lappend masters $master
  }
}
unset text
set libraries [list $platform/lib/sg13g2_stdcell_$cell_corner.lib]
foreach master [lsort -unique $masters] {
  if {[string match RM_IHPSG13_* $master]} {
    lappend libraries $platform/lib/${master}_$sram_corner.lib
  } else {
    lappend libraries [string map [list MASTER $master] [setting BLOCK_HANDOFF build/MASTER/handoff]]/${master}_$corner.lib
  }
}
foreach file $libraries {
  if {![file readable $file]} {
    give_up "missing input '$file'"
  }
}
puts "check_handoff_sdc $level $label: $sdc"
puts "inputs: $netlist, $spef, [join $libraries {, }]"

if {[catch {
  foreach file $libraries {
    read_liberty $file
  }
  read_verilog $netlist
  link_design $level
  read_spef $spef
} message]} {
  give_up $message
}

# The SDC must stand alone, so a source command in it fails the read.
rename ::source ::source_in_session
proc ::source {args} {
  error "the SDC sources [lindex $args end]"
}
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set read_log [sta::redirect_string_end]
rename ::source {}
rename ::source_in_session ::source
set warnings [regexp -all -inline -line {^Warning.*$} $read_log]
if {$status} {
  item 0 sdc $message
} else {
  item [expr {[llength $warnings] == 0}] sdc "read on its own, [llength $warnings] warnings"
  foreach warning [lrange $warnings 0 4] {
    puts "       $warning"
  }
}

proc worst_output_slack {side} {
  set worst ""
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1] {
    set slack [$path_end slack]
    if {$worst eq "" || $slack * 1e9 < $worst} {
      set worst [expr {$slack * 1e9}]
    }
  }
  return $worst
}

if {!$failures} {
  set measured [dict create \
    setup [sta::worst_slack -max] hold [sta::worst_slack -min] \
    output_setup [worst_output_slack max] output_hold [worst_output_slack min]]
  foreach check {setup hold output_setup output_hold} {
    lassign [dict get $expected $check] figure tolerance
    set value [dict get $measured $check]
    if {![string is double -strict $value]} {
      item 0 $check/$label "no slack read ('$value'), sign-off [format %+.6f $figure] ns"
      continue
    }
    set difference [expr {$value - $figure}]
    item [expr {abs($difference) <= $tolerance}] $check/$label \
      [format "%+.6f ns, sign-off %+.6f ns, %+.3f ps apart (within %.1f)" $value $figure [expr {$difference * 1e3}] [expr {$tolerance * 1e3}]]
  }
}

if {$failures} {
  puts "check_handoff_sdc $level $label: FAIL ($failures)"
  exit 1
}
puts "check_handoff_sdc $level $label: PASS"
