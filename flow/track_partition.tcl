set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist}
set block_masters {}

# floorplan
set core_utilization 0.52
set core_aspect 1.5
# die margins on the site and row grid
set core_margin_x 10.08
set core_margin_y 11.34
set macro_halo 10.0
set macro_gap 5.0
# the bank mux sits at each channel's east end, so it is thinned out there
set mouth_depth 100.0
set mouth_density 50
# the south channel's height and the highest density in it, and the width
# of the area east of the middle SRAMs that takes the bank mux
set south_channel 100.0
set south_density 20
set mux_group_width 150.0
# from north, bank 0 (left) then bank 1 (right), the low and high SRAM of a
# bank facing each other across a channel
set macro_column {
  {g_bank*0*.u_bank.u_low  R0}
  {g_bank*0*.u_bank.u_high MX}
  {g_bank*1*.u_bank.u_low  R0}
  {g_bank*1*.u_bank.u_high MX}
}
set signal_layers Metal2-Metal5
set pin_sides {right * {*}}
set pin_layers {Metal3 Metal5}
set pin_layers_vertical {Metal4}

# grid
set supply_pin_layer TopMetal1
set strap_layers {TopMetal1}
set grid_width 2.2
set grid_pitch 75.6
set grid_offset 13.6
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set sram_strap_offset 5.0

# scan, with the enable released for hold repair
set released_ports {scan_en}
set scan_domains {clk_trg {0 1 2 3}}
set scan_strip_height 30.0
set scan_last_avoid {*stage1_reg}

# placement
set place_density 0.55

# clock tree, with the SRAMs clocked from its root
set early_clock_pins {RM_IHPSG13_1P_* A_CLK}

# routing, with a little more of Metal2 and Metal3 left to global routing
# than the kit's usual setting, since the traffic between the north channel
# and the lanes east of the SRAMs all passes the channel's mouth on the
# horizontal layers
set grt_layer_adjustments {Metal2 0.5 Metal3 0.35 Metal4 0.15 Metal5 0.1}

# eco
set port_register_late_bound 0.40
