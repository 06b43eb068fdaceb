# MODE=<func|shift> CORNER=<slow|fast> TOP_NETLIST=<v> PARTITION_NETLIST=<v>
# [TOP_SPEF=<spef> PARTITION_SPEF=<spef>] [SDC=<sdc>] [PATHS=<report>]
# sta -exit scripts/flat_timing.tcl
set failures 0
proc item {ok name detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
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

set mode [setting MODE func]
set corner [setting CORNER slow]
set platform [setting PLATFORM build/platform]
set top_netlist [setting TOP_NETLIST]
set partition_netlist [setting PARTITION_NETLIST]
set top_spef [setting TOP_SPEF]
set partition_spef [setting PARTITION_SPEF]
set sdc [setting SDC constraints/moonsnail_trg_$mode.sdc]
set label $mode/$corner

proc give_up {message} {
  global label
  puts "FAIL [format %-22s run] $message"
  puts "flat_timing $label: FAIL (could not run)"
  exit 1
}

set corner_names {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_names $corner]} {
  give_up "unknown corner $corner"
}
lassign [dict get $corner_names $corner] cell_corner sram_corner
set libraries [list $platform/lib/sg13g2_stdcell_$cell_corner.lib]
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  lappend libraries $platform/lib/${macro}_$sram_corner.lib
}
foreach file [concat $libraries [list $top_netlist $partition_netlist $sdc]] {
  if {$file eq "" || ![file readable $file]} {
    give_up "missing input '$file'"
  }
}

# Both SPEF files or neither: without them the run brings the script up on
# placed netlists with ideal clocks and no wire delay, and says so.
if {($top_spef eq "") != ($partition_spef eq "")} {
  give_up "give both TOP_SPEF and PARTITION_SPEF, or neither"
}
set extracted [expr {$top_spef ne ""}]
if {$extracted} {
  foreach file [list $top_spef $partition_spef] {
    if {![file readable $file]} {
      give_up "missing input '$file'"
    }
  }
}
puts "flat_timing $label: $top_netlist with $partition_netlist"
if {$extracted} {
  puts "parasitics: $top_spef, $partition_spef at u_part0 to u_part3, clocks propagated"
} else {
  puts "parasitics: none, bring-up on netlists without SPEF, clocks ideal and no wire delay"
}

# cells and macros, then the partition's netlist so that the top links its module
foreach file $libraries {
  if {[catch {read_liberty $file} message]} {
    give_up $message
  }
}
if {[catch {
  read_verilog $partition_netlist
  read_verilog $top_netlist
  link_design moonsnail_trg
} message]} {
  give_up $message
}
set partitions [get_cells u_part*]
item [expr {[llength $partitions] == 4}] partitions "[llength $partitions] instances of track_partition linked from its netlist"

# The SPEF is read again after the SDC, because set_load in the SDC leaves
# the nets timed without it until then. The top's SPEF is joined to the
# partition's side of each net that crosses a partition pin, since read on
# its own it replaced that side and dropped, among others, the partition's
# clock port net.
source flow/flat_design.tcl
proc read_parasitics {} {
  global top_spef partition_spef
  read_flat_parasitics $top_spef $partition_spef
}
if {$extracted} {
  if {[catch read_parasitics message]} {
    give_up $message
  }
  set ::clock_tree_built 1
}
if {[catch {read_sdc $sdc} message]} {
  give_up $message
}
if {$extracted} {
  set_propagated_clock [all_clocks]
  read_parasitics

  # A net that crosses a partition's boundary is annotated on each side by
  # its own level's SPEF, and OpenSTA reports the far side's pins of it as
  # unannotated. Only partial nets with a pin on the driver's own side count.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [sta::redirect_string_end] "\n"]
  set section ""
  set unannotated {}
  set partial {}
  set crossing 0
  set loadless 0
  foreach line $annotation {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
      set section [expr {$partially eq "" ? "whole" : "partial"}]
    } elseif {[regexp {^ (\S+)$} $line -> driver]} {
      if {$section eq "whole"} {
        # a driver without a load (the tree builder's dummy loads, unused
        # outputs) has no wire to extract
        set pin [get_pins -quiet $driver]
        set net [expr {$pin eq "" ? "NULL" : [$pin net]}]
        if {$pin eq "" || ($net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0)} {
          lappend unannotated $driver
        } else {
          incr loadless
        }
        continue
      }
      set driver_side top
      regexp {^(u_part\d+)/} $driver -> driver_side
      set near 0
      incr crossing
    } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line -> load]} {
      set load_side top
      regexp {^(u_part\d+)/} $load -> load_side
      if {$load_side eq $driver_side && !$near} {
        set near 1
        incr crossing -1
        lappend partial $driver
      }
    }
  }
  item [expr {$section eq "partial" && [llength $unannotated] == 0 && [llength $partial] == 0}] parasitics \
    "[llength $unannotated] drivers without parasitics, [llength $partial] partly without, $crossing annotated on each side of a partition boundary, $loadless without a load"
  foreach driver [lrange [concat $unannotated $partial] 0 9] {
    puts "       $driver"
  }
}

# slack of the paths between registers and macros, setup at the late and
# hold at the early side. Paths from and to ports are left to the sign-off
# command: their budgets count from the mean clock arrival at the top's own
# registers, and flat, that mean takes in the partitions' registers too.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
proc port_pin {pin} {
  global clock_ports
  set name [get_full_name $pin]
  expr {$name ni $clock_ports && [get_ports -quiet $name] ne ""}
}
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 100000 -endpoint_path_count 1]
  set worst ""
  set tns 0.0
  set misses 0
  set port_paths 0
  foreach path_end $ends {
    set through_port 0
    foreach pin [[$path_end path] pins] {
      if {[port_pin $pin]} {
        set through_port 1
        break
      }
    }
    if {$through_port} {
      incr port_paths
      continue
    }
    set slack [$path_end slack]
    if {$worst eq ""} {
      set worst $path_end
    }
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr misses
    }
  }
  if {$worst eq ""} {
    item 0 $check/$label "no constrained path between registers"
    continue
  }
  set wns [expr {[$worst slack] * 1e9}]
  item [expr {$wns >= 0.0}] $check/$label [format "wns %.3f ns tns %.3f ns over %d endpoints at %s (%d port paths left out)" \
    $wns [expr {$tns * 1e9}] $misses [get_full_name [$worst pin]] $port_paths]
}
# In the shift mode scan_en is timed from its port to the scan enable of
# every scan flop and clock gate, across the partitions' boundaries, which
# the top's sign-off sees only as far as the partitions' pins. Its budget at
# the port counts from the top's reference register, as in sign-off.
if {$mode eq "shift"} {
  set enables [get_pins -hierarchical -filter "lib_pin_name == SCE" *]
  set timed [dict create]
  foreach {side check} {max setup min hold} {
    set enable_slack($check) ""
    foreach path_end [find_timing_paths -from [get_ports scan_en] -path_delay $side \
        -group_path_count [expr {2 * [llength $enables] + 1000}] -endpoint_path_count 1] {
      set name [get_full_name [$path_end pin]]
      set slack [expr {[$path_end slack] * 1e9}]
      dict set timed $name $check 1
      if {$enable_slack($check) eq "" || $slack < $enable_slack($check)} {
        set enable_slack($check) $slack
        set enable_pin($check) $name
      }
    }
  }
  set untimed 0
  foreach pin $enables {
    set name [get_full_name $pin]
    if {![dict exists $timed $name setup] || ![dict exists $timed $name hold]} {
      incr untimed
    }
  }
  if {[llength $enables] == 0 || $enable_slack(setup) eq "" || $enable_slack(hold) eq ""} {
    item 0 scan_en/$label "[llength $enables] scan enable pins, none timed from scan_en"
  } else {
    item [expr {$untimed == 0 && $enable_slack(setup) >= 0.0 && $enable_slack(hold) >= 0.0}] scan_en/$label \
      [format "%d scan enable pins, %d untimed, setup %.3f ns at %s, hold %.3f ns at %s" [llength $enables] $untimed \
        $enable_slack(setup) $enable_pin(setup) $enable_slack(hold) $enable_pin(hold)]
  }
}

set paths [setting PATHS build/checks/flat_timing_${mode}_$corner.txt]
file mkdir [file dirname $paths]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $paths
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $paths
puts "paths: $paths"

if {$failures} {
  puts "flat_timing $label: FAIL ($failures)"
  exit 1
}
puts "flat_timing $label: PASS"
