# the partition's slow functional SDC with its first reference pin swapped
# for the clock pin of the register that the clock reaches last, written to
# $::env(CASE_OUT)
set handoff $::env(HANDOFF)
set platform $::env(PLATFORM)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $handoff/track_partition.v
link_design track_partition
read_spef $handoff/track_partition_slow.spef
read_sdc $::env(SDC)

# arrivals are read only after a full update, since get_property on an
# arrival before one crashes this release
sta::worst_slack -max
set latest ""
set latest_arrival ""
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && ($latest eq "" || $arrival > $latest_arrival)} {
    set latest [get_full_name $pin]
    set latest_arrival $arrival
  }
}

set stream [open $::env(SDC)]
set text [read $stream]
close $stream
if {![regsub {(-reference_pin \[get_pins \{)[^\}]*(\}\])} $text "\\1$latest\\2" text]} {
  error "no reference pin in $::env(SDC)"
}
puts "reference pin swapped for $latest at $latest_arrival ns"
set stream [open $::env(CASE_OUT) w]
puts -nonewline $stream $text
close $stream
