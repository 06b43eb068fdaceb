# LEVEL=<level> CORNER=<slow|typ|fast> DB=<odb> SPEF=<spef> [MODE=func]
# openroad -exit -no_init scripts/check_clock_spread.tcl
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
  puts "check_clock_spread: FAIL (could not run)"
  exit 1
}

# arrival spread over the level's own registers of one clock, and the
# distance of each port's registers from that clock's mean arrival, which
# is where the port budgets are counted from; the tree is balanced at the
# slow corner, and wire and cells scale apart at the others, so these allow
# more there
set limits {
  slow {0.200 0.100}
  typ {0.250 0.150}
  fast {0.250 0.150}
}
set port_groups {
  clk_trg {pix_* trg_*}
  clk_ro {pt_*}
  clk_ring {ring_*}
}

foreach name {DB SPEF CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
set db $::env(DB)
set spef $::env(SPEF)
foreach file [list $db $spef] {
  if {![file readable $file]} {
    give_up "missing input '$file'"
  }
}
set ::env(OUT) [file dirname $db]
if {[catch {source flow/common.tcl} message]} {
  give_up $message
}
if {![dict exists $limits $corner]} {
  give_up "no limits for the corner $corner"
}
lassign [dict get $limits $corner] spread_limit port_limit
puts "check_clock_spread $level $corner: $db"
puts "parasitics: $spef"

read_db $db
set ::clock_tree_built 1
read_constraints
read_spef $spef
set_propagated_clock [all_clocks]
sta::worst_slack -max

proc arrival {pin clock} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || ![string match "*$clock ^ (clock prop)*" [$path tag]]} {
    return ""
  }
  return [expr {[$path arrival] * 1e9}]
}

set block [ord::get_db_block]
set port_clocks {}
foreach {clock patterns} $port_groups {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    continue
  }

  # own registers only: hardened blocks and SRAMs are clocked on purpose
  # ahead of them by their internal latency
  set times {}
  set missing {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst_name [get_full_name [$pin instance]]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set time [arrival $pin $clock]
    if {$time eq ""} {
      lappend missing $inst_name
      continue
    }
    dict set times $inst_name $time
  }
  if {[dict size $times] == 0} {
    item 0 registers/$clock "no register with a propagated $clock arrival"
    continue
  }
  set values [dict values $times]
  set earliest [tcl::mathfunc::min {*}$values]
  set latest [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  item [expr {[llength $missing] == 0}] registers/$clock "[dict size $times] registers, [llength $missing] without an arrival"
  foreach line [lrange $missing 0 4] {
    puts "       $line"
  }
  item [expr {$latest - $earliest <= $spread_limit}] spread/$clock/$corner \
    [format "%.3f to %.3f ns, mean %.3f, spread %.3f ns, limit %.3f" $earliest $latest $mean [expr {$latest - $earliest}] $spread_limit]
  set order [lsort -real -stride 2 -index 1 $times]
  foreach {inst time} [concat [lrange $order 0 5] [lrange $order end-5 end]] {
    puts [format "       %-60s %.3f" $inst $time]
  }

  # registers that launch to or capture from the clock's ports
  set ports [get_ports -quiet $patterns]
  set inputs {}
  set outputs {}
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set port_registers {}
  if {[llength $inputs]} {
    lappend port_registers {*}[get_fanout -from $inputs -flat -endpoints_only -only_cells]
  }
  if {[llength $outputs]} {
    lappend port_registers {*}[get_fanin -to $outputs -flat -startpoints_only -only_cells]
  }
  set offsets {}
  foreach inst $port_registers {
    set name [get_full_name $inst]
    if {[dict exists $times $name]} {
      dict set offsets $name [expr {[dict get $times $name] - $mean}]
    }
  }
  if {[dict size $offsets] == 0} {
    item 0 ports/$clock/$corner "no register found at the ports $patterns"
    continue
  }
  set worst 0.0
  set worst_name ""
  foreach {name offset} $offsets {
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_name $name
    }
  }
  item [expr {abs($worst) <= $port_limit}] ports/$clock/$corner \
    [format "%d port registers, farthest %+.3f ns from the mean (%s), limit %.3f" [dict size $offsets] $worst $worst_name $port_limit]
}

if {$failures} {
  puts "check_clock_spread $level $corner: FAIL ($failures)"
  exit 1
}
puts "check_clock_spread $level $corner: PASS"
