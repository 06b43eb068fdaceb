source flow/common.tcl
read_db $out/4_place.odb
read_constraints
release_ports
bound_slew
hook cts pre
set_dont_use $dont_use_cells
set timing $reports/cts_timing.txt
file delete $timing

# clock pins that must be clocked ahead of the registers (an SRAM's read
# takes most of the cycle) stay off the tree, which would balance them with
# the registers behind the clock gates
set early_pins {}
foreach {master_pattern pin} $early_clock_pins {
  foreach inst [find_instances $master_pattern *] {
    set iterm [$inst findITerm $pin]
    lappend early_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# the tree, within the kit's fanout limit of 8 at the leaves and on the
# root's trunk; without non-default rules, since those stopped repair_timing
# after the tree (ODB-0445) and global routing on clock nets (GRT-0183)
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers -repair_clock_nets -apply_ndr none {*}$cts_level_args

# each early pin gets a buffer beside it, fed by one buffer at the root of
# the net that fed it; straight from the port their wires slowed the tree
set block [ord::get_db_block]
proc place_buffer {master name input x y} {
  global block
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}
set feeds {}
foreach {iterm root} $early_pins {
  if {![dict exists $feeds $root]} {
    if {[llength [$root getBTerms]]} {
      set box [[lindex [$root getBTerms] 0] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      lassign [[$root getFirstOutput] getAvgXY] found x y
    }
    dict set feeds $root [place_buffer $early_clock_root_buffer early_clock_root_[dict size $feeds] $root $x $y]
  }
  set name early_clock_[[$iterm getInst] getName]
  regsub -all {[^A-Za-z0-9_]} $name _ name
  lassign [$iterm getAvgXY] found x y
  $iterm connect [place_buffer $early_clock_buffer $name [dict get $feeds $root] $x $y]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_slack $timing tree
global_connect
detailed_placement

# port budgets count from the clock arrival at the registers once the tree
# exists, so the constraints are read again
set ::clock_tree_built 1
read_constraints
release_ports
bound_slew
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_slack $timing constraints

# setup at the slow corner, then hold at the fast one
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer"
if {[remove_rebuffer_chains]} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap"
}
report_slack $timing setup
repair_timing -hold -hold_margin $hold_margin
report_slack $timing hold

# legal placement, then sizes again on it
global_connect
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap"
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_slack $timing cts
report_clock_skew >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} >> $timing
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} >> $timing

hook cts post
write_db $out/5_cts.odb
