# the earlier stage's tap is the net at its data gate's clock pin, and the
# buffer goes ahead of the tap's driver
if {$clock_ro_trim_side ne ""} {
  set early $clock_ro_trim_side
  set block [ord::get_db_block]
  set gate [$block findInst u_pass_${early}.u_data_gate.u_cell]
  set tap_net [[$gate findITerm CLK] getNet]
  set tap_buffer [[$tap_net getFirstOutput] getInst]
  set input [$tap_buffer findITerm A]
  set feed [$input getNet]
  set index 0
  while {[$block findInst clk_ro_trim_$index] ne "NULL"} {
    incr index
  }
  set trim [odb::dbInst_create $block [[ord::get_db] findMaster $clock_ro_trim_buffer] clk_ro_trim_$index]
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
  utl::info FLW 91 [format "%s ahead of the %s stage's tap %s, for %.3f ns" $clock_ro_trim_buffer $early [$tap_buffer getName] $clock_ro_trim_amount]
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
