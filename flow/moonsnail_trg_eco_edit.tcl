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
