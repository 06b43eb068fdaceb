source flow/common.tcl
set source $::env(VIEW_DB)
set views $::env(VIEW_DIR)
read_db $source

# drivers are left out of the SDC here, because write_timing_model would count
# the clock port's driver into every arc, and each corner gets a session of its
# own, because with several loaded every view gets the slow clock-to-output
set ::timing_view 1

# The top's SDC sets its drivers without asking for ::timing_view, so the
# command does nothing while the SDC is read.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}

# a routed block is timed with its tree and extracted parasitics, a placed
# one with ideal clocks
if {[info exists ::env(VIEW_SPEF)]} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
} else {
  read_constraints
  estimate_parasitics -placement
}
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

file mkdir $views
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
