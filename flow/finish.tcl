source flow/common.tcl
read_db $out/5_2_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
hook finish pre

# plain fill, since the kit's decap cells break M1.b
filler_placement $filler_cells
check_placement -verbose
global_connect
report_design_area

hook finish post
file delete {*}[glob -nocomplain $out/spef/*.spef]
write_final

# an extraction that found no wires writes nothing and only warns
foreach scene {slow typ fast} {
  if {![file exists $out/spef/6_final_$scene.spef]} {
    utl::error FLW 70 "no parasitics written for $scene"
  }
}
