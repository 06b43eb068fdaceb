# the clk_ro change chosen on the extracted layout: a new trim goes ahead
# of the earlier stage's tap buffer, which drives its data gate's clock pin
if {[llength $clock_ro_action]} {
  lassign $clock_ro_action kind target master delay
  set block [ord::get_db_block]
  if {$kind eq "add"} {
    set gate [$block findInst u_pass_${target}.u_data_gate.u_cell]
    set tap_net [[$gate findITerm CLK] getNet]
    set tap_buffer [[$tap_net getFirstOutput] getInst]
    set input [$tap_buffer findITerm A]
    set feed [$input getNet]
    set index 0
    while {[$block findInst clk_ro_trim_$index] ne "NULL"} {
      incr index
    }
    set trim [odb::dbInst_create $block [[ord::get_db] findMaster $master] clk_ro_trim_$index]
    set trim_net [odb::dbNet_create $block clk_ro_trim_${index}_net]
    $trim_net setSigType CLOCK
    $input disconnect
    [$trim findITerm A] connect $feed
    [$trim findITerm X] connect $trim_net
    $input connect $trim_net
    lassign [$tap_buffer getLocation] x y
    $trim setLocation $x $y
    $trim setPlacementStatus PLACED
    global_connect
    utl::info FLW 91 [format "%s ahead of the %s stage's tap %s, for %.3f ns" $master $target [$tap_buffer getName] $delay]
  } elseif {$kind eq "swap"} {
    [$block findInst $target] swapMaster [[ord::get_db] findMaster $master]
    utl::info FLW 91 [format "%s now %s, for %.3f ns" $target $master $delay]
  } else {
    set trim [$block findInst $target]
    set input_net [[$trim findITerm A] getNet]
    set output_net [[$trim findITerm X] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $trim
    odb::dbNet_destroy $output_net
    utl::info FLW 91 [format "%s taken out, %.3f ns" $target $delay]
  }
}

set block [ord::get_db_block]

# a removed delay cell's loads go to the net ahead of it
foreach name $clock_removals {
  set cell [$block findInst $name]
  set input_net [[$cell findITerm A] getNet]
  set output_net [[$cell findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output_net
}
utl::info FLW 95 "[llength $clock_removals] clock delay cells removed"

# trims swapped in place for another delay cell, or taken out with their
# loads handed to the net ahead of them; the detailed placement below
# legalizes a wider cell
dict for {name master} $clock_swaps {
  set cell [$block findInst $name]
  if {$master eq "remove"} {
    set input_net [[$cell findITerm A] getNet]
    set output_net [[$cell findITerm X] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output_net
  } elseif {![$cell swapMaster [[ord::get_db] findMaster $master]]} {
    utl::error FLW 99 "$name could not take the master $master"
  }
}
utl::info FLW 100 "[dict size $clock_swaps] clock trims swapped or taken out"

# delay cells in a chain ahead of each early branch, beside its gate,
# stand-in or driver, by their delay at the slow corner into one such input;
# each next cell is the one that leaves the least shortfall or overshoot,
# and the chain ends when no cell would leave less
set trimmed 0
dict for {name shortfall} $clock_trims {
  set head [$block findInst $name]
  set input [$head findITerm CLK]
  if {$input eq "NULL"} {
    set input [$head findITerm A]
  }
  set feed [$input getNet]
  lassign [$head getLocation] x y
  set cells {}
  while {$shortfall > $clock_trg_balance_limit} {
    set best ""
    set best_left $shortfall
    foreach {master delay} $clock_trg_trim_cells {
      if {abs($shortfall - $delay) < $best_left} {
        set best $master
        set best_left [expr {abs($shortfall - $delay)}]
        set best_delay $delay
      }
    }
    if {$best eq ""} {
      break
    }
    lappend cells $best
    set shortfall [expr {$shortfall - $best_delay}]
  }
  if {![llength $cells]} {
    continue
  }
  $input disconnect
  foreach master $cells {
    set index 0
    # names carry the round, since one that a removed cell had would be
    # taken for that cell and held in its place through legalization
    while {[$block findInst clk_trg_trim_${eco_round}_$index] ne "NULL"} {
      incr index
    }
    set trim [odb::dbInst_create $block [[ord::get_db] findMaster $master] clk_trg_trim_${eco_round}_$index]
    set trim_net [odb::dbNet_create $block clk_trg_trim_${eco_round}_${index}_net]
    $trim_net setSigType CLOCK
    [$trim findITerm A] connect $feed
    [$trim findITerm X] connect $trim_net
    $trim setLocation $x $y
    $trim setPlacementStatus PLACED
    set feed $trim_net
  }
  $input connect $feed
  incr trimmed
}
global_connect
utl::info FLW 93 "$trimmed clock branches delayed"
