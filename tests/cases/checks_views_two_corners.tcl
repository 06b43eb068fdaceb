# the fast view written in a session that has the slow corner loaded too
set ::env(CORNERS) {slow fast}
source flow/common.tcl
read_db $::env(DB)
set ::clock_tree_built 1
set ::timing_view 1
read_constraints
set_propagated_clock [all_clocks]
foreach scene $corners {
  read_spef -corner $scene [string map [list CORNER $scene] $::env(SPEF)]
}
write_timing_model -scene fast -library_name ${level}_fast -cell_name $level $::env(CASE_OUT)
