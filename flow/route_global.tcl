source flow/common.tcl
read_db $out/5_cts.odb
set ::clock_tree_built 1
read_constraints
release_ports
bound_slew
set_propagated_clock [all_clocks]
hook grt pre
set_dont_use $dont_use_cells
set timing $reports/grt_timing.txt
file delete $timing

# capacity held back on each layer, most on the crowded lower ones; global
# routing stops on any overflow left after its congestion iterations
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $signal_layers
global_route -congestion_iterations 50 -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack $timing route

# electrical and timing repair on the routed estimate, each legalized and
# its nets routed again
set displacement {}
if {$repair_displacement ne ""} {
  set displacement [list -max_displacement $repair_displacement]
}
repair_design
global_route -start_incremental
detailed_placement {*}$displacement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer"
if {$grt_remove_chains && [remove_rebuffer_chains]} {
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap"
}
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement {*}$displacement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_timing.rpt
estimate_parasitics -global_routing
report_slack $timing repair

# antennas are only counted here: diodes inserted on the global routes sent
# every repair round into a full rerouting of the crowded nets, so they are
# repaired on the detailed wires instead
check_antennas -report_file $reports/grt_antennas.txt
global_connect

estimate_parasitics -global_routing
report_slack $timing grt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} >> $timing
report_design_area

hook grt post
write_db $out/5_1_grt.odb
