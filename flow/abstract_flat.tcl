set corner $::env(CORNER)
set views $::env(VIEW_DIR)
source flow/flat_design.tcl
read_flat_design $corner $::env(TOP_NETLIST) $::env(PARTITION_NETLIST)

# SDC as flow/abstract.tcl reads it, without drivers
set ::timing_view 1
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc constraints/moonsnail_trg_func.sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
set_propagated_clock [all_clocks]
read_flat_parasitics $::env(TOP_SPEF) $::env(PARTITION_SPEF)

file mkdir $views
write_timing_model -library_name moonsnail_trg_$corner -cell_name moonsnail_trg $views/moonsnail_trg_$corner.lib
