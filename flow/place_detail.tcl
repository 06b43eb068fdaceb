source flow/common.tcl
read_db $out/4_1_gpl.odb
read_constraints
release_ports
bound_slew
hook place pre
set_dont_use $dont_use_cells

# buffers from timing-driven global placement are dropped and the trees built
# again in one pass, because stacking both left long chains on scan_en
remove_buffers

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
repair_design -buffer_gain 4.0
global_connect
detailed_placement
optimize_mirroring
estimate_parasitics -placement
set timing $reports/place_timing.txt
set report [open $timing w]
puts $report "before timing repair: wns [format %.3f [sta::worst_slack -max]] tns [format %.3f [sta::total_negative_slack -max]]"
close $report

# setup repair ahead of the clock tree
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"

if {[remove_rebuffer_chains]} {
  estimate_parasitics -placement
  repair_timing -setup -sequence "unbuffer,sizeup,swap"
}
global_connect
detailed_placement

# legalizing the new buffers moves their neighbours, so sizes are repaired
# once more on the legal placement
estimate_parasitics -placement
repair_timing -setup -sequence "sizeup,swap"
detailed_placement
check_placement -verbose

# timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max >> $timing
report_tns -max >> $timing
report_worst_slack -min >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} >> $timing

hook place post
write_db $out/4_place.odb
