set corner_names {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C   typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}

# the top linked with the partition's routed netlist in place of its view
proc read_flat_design {corner top_netlist partition_netlist} {
  global corner_names
  lassign [dict get $corner_names $corner] cell_corner sram_corner
  read_liberty $::env(PLATFORM)/lib/sg13g2_stdcell_$cell_corner.lib
  foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $::env(PLATFORM)/lib/${macro}_$sram_corner.lib
  }
  read_verilog $partition_netlist
  read_verilog $top_netlist
  link_design moonsnail_trg
}

# OpenSTA keeps one parasitic network for a net across the hierarchy, so
# the SPEF read last would stand for every net that crosses a partition's
# pin. The top's SPEF is read with those nets joined to the partition's
# side of them, after the partition's SPEF at each instance.
proc read_flat_parasitics {top_spef partition_spef} {
  foreach instance [get_cells -filter "ref_name == track_partition" *] {
    read_spef -path [get_full_name $instance] $partition_spef
  }
  close [file tempfile stitched flat_spef]
  exec python3 flow/stitch_spef.py --top $top_spef --block track_partition $partition_spef --out $stitched >@stdout
  read_spef $stitched
  file delete $stitched

  # drivers without any parasitics are the tree builder's loadless dummies
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  puts -nonewline $annotation
  if {![regexp {Found (\d+) partially unannotated} $annotation -> partial] || $partial > 0} {
    error "nets of the flat design are annotated in part only"
  }
}
