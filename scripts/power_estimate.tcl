# usage: LEVEL=... DB=... ACTIVITY=activity.tcl [SPEF=...] [REPORT=...] openroad -exit -no_init scripts/power_estimate.tcl
# An estimate at the typical corner for judging a flow change before routing.
# The activity is a sign-off run's, matched by pin name, so cells that the
# change renamed or added fall back to propagated activity.
set env(CORNER) typ
set env(OUT) [file dirname $env(DB)]
set env(THREADS) [expr {[info exists env(THREADS)] ? $env(THREADS) : 4}]
set env(PLATFORM) [expr {[info exists env(PLATFORM)] ? $env(PLATFORM) : "build/platform"}]
source flow/common.tcl
read_db $env(DB)
read_constraints
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
if {[info exists env(SPEF)] && $env(SPEF) ne ""} {
  read_spef $env(SPEF)
} else {
  estimate_parasitics -placement
}

# sign-off's activity, by pin name; cells that repair names by a running
# count (wire12345) take their driver's activity instead, since another run
# gives the same name to a cell on another net. Only the file's table is
# read, because its own loop would annotate every pin by name.
namespace eval ::so {}
set file [open $env(ACTIVITY)]
foreach line [split [read $file] \n] {
  if {[string match {set "::so::activity(*} $line]} {
    eval $line
  }
}
close $file
set matched 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[regexp {^(wire|load_slew|gain|rebuffer|split|place|hold|input|output|clone)[0-9]+\.} $name]} {
    continue
  }
  if {[info exists ::so::activity($name)]} {
    sta::set_power_pin_activity $pin {*}$::so::activity($name)
    incr matched
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[info exists ::so::activity($name)]} {
    sta::set_power_input_port_activity $port {*}$::so::activity($name)
  }
}

# every clock net takes its root's activity: the clock port's, or the
# output of the clock gate above it
set block [ord::get_db_block]
array set tree {}
proc root_activity {iterm_name fallback} {
  if {[info exists ::so::activity($iterm_name)]} {
    return $::so::activity($iterm_name)
  }
  return $fallback
}
proc mark_net {net activity} {
  global tree clock_name
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne ""} {
      sta::set_power_pin_activity $pin {*}$activity
    }
    if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
      continue
    }
    if {[string match sg13g2_*gcp_* $master]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set output [$inst findITerm GCLK]
      set name [string map {\\ {} / .} "[$inst getName].GCLK"]
      set gated [root_activity $name $activity]
      set pin [get_pins -quiet "[$inst getName]/GCLK"]
      if {$pin ne ""} {
        sta::set_power_pin_activity $pin {*}$gated
      }
      if {[$output getNet] ne "NULL"} {
        mark_net [$output getNet] $gated
      }
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set output [$inst findITerm X]
      if {$output eq "NULL"} {
        set output [$inst findITerm Y]
      }
      if {$output ne "NULL" && [$output getNet] ne "NULL" && ![info exists tree([string map {\\ {}} [$inst getName]])]} {
        set tree([string map {\\ {}} [$inst getName]]) $clock_name
        set pin [get_pins -quiet "[$inst getName]/[[$output getMTerm] getName]"]
        if {$pin ne ""} {
          sta::set_power_pin_activity $pin {*}$activity
        }
        mark_net [$output getNet] $activity
      }
    }
  }
}
foreach clock_port {clk_trg clk_ring clk_ro} {
  set bterm [$block findBTerm $clock_port]
  if {$bterm eq "NULL"} {
    continue
  }
  set clock_name $clock_port
  mark_net [$bterm getNet] [root_activity $clock_port {2.8e8 0.5}]
}

# totals by group, each clock's tree on its own and the hand-placed bus
# repeaters apart from repair's
set groups {}
set counts {}
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set master [get_property $inst ref_name]
  if {[info exists tree($name)]} {
    set group "clock tree $tree($name)"
  } elseif {[string match sg13g2_*gcp_* $master]} {
    set group "clock gates"
  } elseif {[string match sg13g2_*df* $master]} {
    set group "flip-flops"
  } elseif {[string match RM_* $master]} {
    set group "memories"
  } elseif {[regexp {^(gain|rebuffer|split|wire|load_slew)} $name]} {
    set group "repair buffers"
  } elseif {[regexp {^(pass|thr)_bus_buffer_} $name]} {
    set group "bus repeaters"
  } elseif {[string match sg13g2_dlygate* $master]} {
    set group "delay cells"
  } elseif {[regexp {^sg13g2_(fill|decap|antenna)} $master]} {
    continue
  } else {
    set group "logic"
  }
  set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  dict incr counts $group
  if {![dict exists $groups $group]} {
    dict set groups $group 0.0
  }
  dict set groups $group [expr {[dict get $groups $group] + $power}]
}
set total 0.0
set lines [list "power estimate of $env(DB), typical corner, $matched pins with sign-off activity"]
foreach group [lsort [dict keys $groups]] {
  set power [dict get $groups $group]
  set total [expr {$total + $power}]
  lappend lines [format "%-16s %6d cells %8.3f mW" $group [dict get $counts $group] [expr {$power * 1e3}]]
}
lappend lines [format "%-16s %6s       %8.3f mW" total "" [expr {$total * 1e3}]]
puts [join $lines \n]
if {[info exists env(REPORT)]} {
  set file [open $env(REPORT) w]
  puts $file [join $lines \n]
  close $file
}
