source flow/common.tcl
set mode $::env(MODE)
read_db $out/6_final.odb
read_spef $out/spef/6_final_$corner.spef
set sdc constraints/${level}_$mode.sdc
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set log [open $reports/eco_corners.txt a]
puts $log [format "%-5s %-4s setup wns %7.3f tns %9.3f  hold wns %7.3f tns %9.3f" $mode $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $log
