# the flops of a clock domain are taken in serpentine order over horizontal
# strips and cut into that domain's chains
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [expr {round($scan_strip_height * $dbu)}]

# flops by clock
set by_clock {}
foreach cell [get_cells -filter "ref_name =~ sg13g2_sdf*" *] {
  set clocks {}
  foreach clock [get_property [get_pins -of_objects $cell -filter "name == CLK"] clocks] {
    lappend clocks [get_name $clock]
  }
  set inst [sta::sta_to_db_inst $cell]
  if {[llength $clocks] != 1} {
    utl::error FLW 20 "[$inst getName] is clocked by {$clocks}"
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $strip}]
  set key [expr {$row % 2 ? -$x : $x}]
  dict lappend by_clock [lindex $clocks 0] [list $row $key $inst]
}

proc connect_scan_net {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

set report [open $reports/scan_chains.txt w]
foreach {clock chains} $scan_domains {
  if {![dict exists $by_clock $clock]} {
    utl::error FLW 21 "no flops on $clock"
  }
  # strips from the south, each in its serpentine order
  set flops {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $by_clock $clock]]] {
    lappend flops [lindex $entry 2]
  }
  dict unset by_clock $clock
  set count [llength $flops]
  set length [expr {($count + [llength $chains] - 1) / [llength $chains]}]

  foreach chain $chains {
    set first [expr {[lsearch $chains $chain] * $length}]
    set members [lrange $flops $first [expr {$first + $length - 1}]]
    # a chain that ends on a synchronizer's first stage would be read as a crossing
    if {[string match $scan_last_avoid [[lindex $members end] getName]] && [llength $members] > 1} {
      set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous [$scan_in getNet]
    foreach inst $members {
      connect_scan_net [$inst findITerm SCD] $previous
      set q [$inst findITerm Q]
      set previous [$q getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_${chain}_[$inst getName]"]
        $q connect $previous
      }
    }

    # the RTL ties scan_out low, and that tie goes
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL"} {
      foreach iterm [$old getITerms] {
        set tie [$iterm getInst]
        if {[string match sg13g2_tie* [[$tie getMaster] getName]] && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
          odb::dbInst_destroy $tie
        }
      }
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    $scan_out connect $previous

    puts $report "chain $chain clock $clock flops [llength $members]"
    foreach inst $members {
      puts $report "  [$inst getName]"
    }
  }
}
close $report

if {[dict size $by_clock]} {
  utl::error FLW 22 "flops on clocks without a chain: [dict keys $by_clock]"
}
