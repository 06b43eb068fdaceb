# four delay cells ahead of the east pass-through stage's clock pins,
# written to $::env(CASE_OUT)
set ::env(OUT) [file dirname $::env(CASE_OUT)]
source flow/common.tcl
read_db $::env(DB)
read_constraints

set loads {}
foreach inst [get_fanin -to [get_ports {pt_out_data* pt_out_valid}] -flat -startpoints_only -only_cells] {
  set clock_pin [get_pins -of_objects $inst -filter "direction == input && is_clock"]
  set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
  if {[llength $driver] && [get_property [get_cells -of_objects $driver] ref_name] eq "sg13g2_slgcp_1"} {
    set clock_pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "lib_pin_name == CLK"]
  }
  lappend loads [get_full_name $clock_pin]
}
set loads [lsort -unique $loads]
puts "delayed clock pins: $loads"
set pins [get_pins $loads]
for {set index 0} {$index < 4} {incr index} {
  set cell [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pins -load_pins_on_diff_nets -buffer_name case_delay]
  set pins [get_pins -of_objects $cell -filter "direction == input"]
}
# a final database is full of filler cells
remove_fillers
detailed_placement
write_db $::env(CASE_OUT)
