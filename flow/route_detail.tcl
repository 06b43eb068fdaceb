source flow/common.tcl
read_db $out/5_1_grt.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
hook drt pre

set_routing_layers -signal $signal_layers -clock $signal_layers
set route_args [list \
  -output_drc $reports/drt_violations.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args

# detailed wires can break antenna rules where the guides did not, and each
# round of diodes costs another routing pass
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas $antenna_diode -ratio_margin 30
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/drt_antennas.txt

set report [open $reports/drt_summary.txt w]
puts $report "router violations [drt::detailed_route_num_drvs]"
puts $report "antenna violations [check_antennas]"
close $report
report_design_area

# the database and DEF go out before any extraction, which drops the
# router's patches
hook drt post
write_db $out/5_2_route.odb
write_def $out/5_2_route.def
