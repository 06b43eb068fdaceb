set level $::env(LEVEL)
set platform $::env(PLATFORM)
set out $::env(OUT)
set reports $out/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# stage settings that a level may override
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_level_args {}
set early_clock_pins {}
set early_clock_buffer sg13g2_buf_8
set early_clock_root_buffer sg13g2_buf_16
set setup_margin 0.05
set hold_margin 0.03
# an ECO round repairs below the floors, which are what sign-off must still
# read after a rebuild, and aims at the margins, which add the difference
# left between the two timers
set eco_setup_floor 0.05
set eco_hold_floor 0.03
set eco_setup_margin 0.07
# a driver on a path under the setup floor that has no larger size and
# takes at least this long into at least this load (ns, pF) gets a buffer
# beside its pin in the ECO
set weak_driver_delay 0.35
set weak_driver_cap 0.060
set weak_driver_buffer sg13g2_buf_16
# a buffer that the ECO puts on a net over the slew or capacitance limit
# goes half-way to its loads where they lie farther than this in um
set slew_buffer_reach 400.0
set eco_hold_margin 0.06
set grt_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# strap widths by layer where they differ from the grid's width
set strap_widths {}
set antenna_diode sg13g2_antennanp
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set released_ports {}
# legalization reach after repair in um, across and up; empty for the
# placer's own
set repair_displacement {}
# a slew bound of the flow's own for electrical repair, in ns, below the
# kit's; empty for none
set repair_max_slew {}
# chains of rebuffer cells are taken out after the setup repair at global
# route, unless a level turns it off
set grt_remove_chains 1
# a port register whose clock comes this much in ns after the mean of the
# port registers at the slow corner has its leaf sized up by the ECO; empty
# for none
set port_register_late_bound {}

source flow/$level.tcl

# corners of the session, slow unless CORNER or CORNERS say otherwise
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set corners [list $corner]
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
  set corner [lindex $corners 0]
}
set corner_names {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C   typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
# the scan flops' larger size stays in use, since the row registers drive
# the lanes' row bus over several hundred um
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2}

# views of cells, SRAMs and hardened blocks
set block_views views
if {[info exists ::env(BLOCK_VIEWS)]} {
  set block_views $::env(BLOCK_VIEWS)
}
set corner_args {}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach view_corner $corners {
  if {[llength $corners] > 1} {
    set corner_args [list -corner $view_corner]
  }
  lassign [dict get $corner_names $view_corner] cell_corner sram_corner
  read_liberty {*}$corner_args $platform/lib/sg13g2_stdcell_$cell_corner.lib
  foreach macro $sram_masters {
    read_liberty {*}$corner_args $platform/lib/${macro}_$sram_corner.lib
  }
  foreach block $block_masters {
    read_liberty {*}$corner_args build/$block/$block_views/${block}_$view_corner.lib
  }
}
set sdc constraints/${level}_func.sdc

# The platform gives Metal4 and Metal5 less capacitance than extraction
# finds in a routed partition (0.187 and 0.191 fF/um, fitted over 6,474 nets
# of run part-route-1), so estimates missed long Metal5 nets by up to 3 ns.
proc read_constraints {} {
  global sdc platform
  read_sdc $sdc
  source $platform/setRC.tcl
  set_layer_rc -layer Metal4 -capacitance 1.87e-04
  set_layer_rc -layer Metal5 -capacitance 1.91e-04
}

# the flow's own slew bound, from the repair after global placement on;
# global placement never sees it, since its buffering changes the placement
proc bound_slew {} {
  global repair_max_slew
  if {$repair_max_slew ne ""} {
    set_max_transition $repair_max_slew [current_design]
  }
}

# ports that the functional SDC holds for test are released in the stages
# that repair hold, so that the shift paths get hold repair too; their setup
# stays untimed
proc release_ports {} {
  global released_ports
  foreach name $released_ports {
    set port [get_ports $name]
    unset_case_analysis $port
    set_false_path -setup -from $port
  }
}

proc find_instances {master_pattern name_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] && [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc place_ports {} {
  global pin_sides pin_layers pin_layers_vertical
  foreach {side span patterns} $pin_sides {
    set names {}
    foreach pattern $patterns {
      foreach port [get_ports $pattern] {
        lappend names [get_name $port]
      }
    }
    set_io_pin_constraint -region $side:$span -pin_names $names
  }
  place_pins -hor_layers $pin_layers -ver_layers $pin_layers_vertical
}

# level hooks, sourced at global level
proc hook {stage point} {
  global level
  set file flow/${level}_${stage}_$point.tcl
  if {[file exists $file]} {
    utl::info FLW 1 "sourcing $file"
    uplevel #0 [list source $file]
  }
}

# repair_timing can string dozens of rebuffer cells along one net and then
# fail on it, so such chains are taken out and only sizes repaired again
proc remove_rebuffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    set output [$inst findITerm X]
    if {![string match rebuffer* [$inst getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [[$iterm getInst] getName]
      }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]]} {
      lappend chained [$inst getName] [lindex $loads 0]
    }
  }
  set chained [lsort -unique $chained]
  # remove_buffers with an empty list strips every buffer, the clock tree too
  if {[llength $chained]} {
    remove_buffers {*}[get_cells $chained]
  }
  utl::info FLW 30 "[llength $chained] chained rebuffer cells removed"
  return [llength $chained]
}

# clock pins of the registers at the ends of port paths, as the port
# budgets count them: the inputs other than clocks and test controls, and
# every output
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    set name [get_name $port]
    if {![string match clk_* $name] && ![string match scan_* $name] && $name ne "test_mode"} {
      lappend inputs $port
    }
  }
  set clock_pins {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [string match sg13g2_*df* [get_property $cell ref_name]]} {
      dict set clock_pins [get_name $cell] [get_pins -of_objects $cell -filter "name == CLK"]
    }
  }
  return [dict values $clock_pins]
}

# clock pins of port registers that come more than the bound after their
# mean arrival at the slow corner
proc late_port_clock_pins {bound} {
  set arrivals {}
  foreach pin [port_registers] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals [list $pin $arrival]
    }
  }
  if {![llength $arrivals]} {
    return {}
  }
  set sum 0.0
  foreach entry $arrivals {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  set late {}
  foreach entry $arrivals {
    if {[lindex $entry 1] - $mean > $bound} {
      lappend late [lindex $entry 0]
    }
  }
  utl::info FLW 86 "[llength $arrivals] port registers, mean clock arrival [format %.3f $mean] ns, [llength $late] later than [format %.2f $bound] ns after it"
  return $late
}

# slew, capacitance and fanout violators; sta::max_fanout_violation_count
# crashes in this release, so they are counted from the report
proc violation_counts {} {
  set counts {}
  foreach check {max_slew max_capacitance max_fanout} {
    sta::redirect_string_begin
    report_check_types -$check -violators
    lappend counts [regexp -all {VIOLATED} [sta::redirect_string_end]]
  }
  return $counts
}

# slack of each corner and the violators, a line each
proc report_slack {file label} {
  global corners
  set report [open $file a]
  foreach scene $corners {
    set option {}
    if {[llength $corners] > 1} {
      set option [list -corner $scene]
    }
    puts $report [format "%-12s %-5s setup wns %8.3f tns %10.3f   hold wns %8.3f tns %10.3f" $label $scene \
      [sta::worst_slack {*}$option -max] [sta::total_negative_slack {*}$option -max] \
      [sta::worst_slack {*}$option -min] [sta::total_negative_slack {*}$option -min]]
  }
  puts $report [format "%-12s       slew %d  capacitance %d  fanout %d" $label {*}[violation_counts]]
  close $report
}

# the routed layout's hand-off: database and DEF first, since extraction
# drops the router's patches, then parasitics of each corner and the GDS
proc write_final {} {
  global out level platform sram_masters block_masters block_views filler_cells
  write_db $out/6_final.odb
  write_def $out/6_final.def
  write_verilog -remove_cells $filler_cells $out/6_final.v

  # one extraction with the platform's rules, scaled for the RC corners
  file mkdir $out/spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/spef/6_final_typ.spef
  # the corners scale the nominal capacitance by 1.12 and 0.88 and keep the
  # resistance, as sign-off does; each factor counts from the nominal
  # extraction, so the fast files had 0.79 of it on both before, and hold
  # at the fast corner read 0.07 ns better here than at sign-off
  # (make-clean-1)
  adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
  write_spef $out/spef/6_final_slow.spef
  adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
  write_spef $out/spef/6_final_fast.spef

  # layout of the kit's cells, the SRAMs and the hardened blocks
  set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
  set gds_files [list $platform/gds/sg13g2_stdcell.gds]
  foreach macro $sram_masters {
    lappend lefs $platform/lef/$macro.lef
    lappend gds_files $platform/gds/$macro.gds
  }
  set blocks {}
  foreach block $block_masters {
    lappend lefs build/$block/$block_views/$block.lef
    lappend blocks build/$block/6_final.gds
  }
  exec $::env(PYTHON_EXE) flow/gds.py --def $out/6_final.def --top $level --out $out/6_final.gds \
    --map $platform/sg13g2.map --lef {*}$lefs --gds {*}$gds_files --block {*}$blocks >@stdout 2>@stderr
}
