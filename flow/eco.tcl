source flow/common.tcl
read_db $out/6_final.odb
set ::clock_tree_built 1
read_constraints
release_ports
set_propagated_clock [all_clocks]
hook eco pre
set_dont_use $dont_use_cells
set timing $reports/eco_timing.txt
file delete $timing

# extracted parasitics, slow RC with the slow cells and fast with fast
foreach scene $corners {
  read_spef -corner $scene $out/spef/6_final_$scene.spef
}
report_slack $timing extracted

set misses 0
foreach scene $corners {
  if {[sta::worst_slack -corner $scene -max] < 0 || [sta::worst_slack -corner $scene -min] < 0} {
    incr misses
  }
}
foreach count [violation_counts] {
  incr misses $count
}
if {$misses == 0} {
  utl::info FLW 40 "no setup, hold, slew, capacitance or fanout miss, the layout stands"
  exit
}

# pins and places of every net, to find the wires that a repair leaves stale
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

remove_fillers
set before [net_pins]
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $signal_layers
global_route -start_incremental
source flow/clock_fanout.tcl
repair_design
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer"
if {[remove_rebuffer_chains]} {
  repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap"
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# wires of nets whose pins changed or moved are taken out and routed again
set block [ord::get_db_block]
set after [net_pins]
set rerouted 0
dict for {name terms} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
utl::info FLW 41 "$rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

set_routing_layers -signal $signal_layers -clock $signal_layers
set route_args [list \
  -output_drc $reports/eco_violations.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas $antenna_diode -ratio_margin 30
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/eco_antennas.txt

filler_placement $filler_cells
check_placement -verbose
global_connect
set report [open $reports/eco_summary.txt w]
puts $report "nets routed again $rerouted"
puts $report "router violations [drt::detailed_route_num_drvs]"
close $report

hook eco post
file delete {*}[glob -nocomplain $out/spef/*.spef]
write_final

# an extraction that found no wires writes nothing and only warns
foreach scene {slow typ fast} {
  if {![file exists $out/spef/6_final_$scene.spef]} {
    utl::error FLW 70 "no parasitics written for $scene"
  }
}

foreach scene $corners {
  read_spef -corner $scene $out/spef/6_final_$scene.spef
}
report_slack $timing repaired
