# two delay cells ahead of a clock gate over trg_data registers, written to
# $::env(CASE_OUT)
set ::env(OUT) [file dirname $::env(CASE_OUT)]
source flow/common.tcl
read_db $::env(DB)
read_constraints

proc gate_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {[string match *slgcp* [[$inst getMaster] getName]]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

set gate ""
foreach register [get_fanin -to [get_ports {trg_data*}] -flat -startpoints_only -only_cells] {
  set inst [sta::sta_to_db_inst $register]
  if {$inst eq "NULL"} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL"} {
    set gate [gate_above $clock_pin]
  }
  if {$gate ne ""} {
    break
  }
}
puts "delayed gate: [$gate getName] over [get_full_name $register]"
set pins [get_pins [$gate getName]/CLK]
for {set index 0} {$index < 2} {incr index} {
  set cell [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pins -buffer_name case_delay]
  set pins [get_pins -of_objects $cell -filter "direction == input"]
}
remove_fillers
detailed_placement
write_db $::env(CASE_OUT)
