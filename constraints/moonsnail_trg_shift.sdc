# every clock at the shift rate
create_clock -name clk_trg -period 40.0 [get_ports clk_trg]
create_clock -name clk_ro -period 40.0 [get_ports clk_ro]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# shift mode holds the test mode high, while scan_en switches between
# shift and capture at the shift rate; it is budgeted on clk_trg, whose
# tester edge launches it, and reaches the clk_ro and clk_ring chains on
# those clocks' edges of the same source
set_case_analysis 1 [get_ports test_mode]

# port loads and drivers
set_load 0.015 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# SRAM outputs, whose views state the load limit in farads (6.4e-14) against
# tables in pF, so the limit is given again here in pF
set_max_capacitance 0.064 [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*" *] -filter "direction == output"]

source /opt/signoff/sdc.tcl

# tester budgets, each port on the clock of the registers behind it
set trg [at_mean_arrival clk_trg]
set ro [at_mean_arrival clk_ro]
set ring [at_mean_arrival clk_ring]
set trg_inputs [get_ports {pix_data* pix_first pix_valid trg_ready scan_en test_mode}]
set trg_outputs [get_ports {pix_ready trg_data* trg_valid}]
for {set chain 0} {$chain < 18} {incr chain} {
  lappend trg_inputs [get_ports "scan_in\[$chain\]"]
  lappend trg_outputs [get_ports "scan_out\[$chain\]"]
}
set ro_inputs [get_ports {pt_in_data* pt_in_valid scan_in[19]}]
set ro_outputs [get_ports {pt_out_data* pt_out_valid scan_out[19]}]
set ring_inputs [get_ports {ring_in_data* ring_in_valid scan_in[18]}]
set ring_outputs [get_ports {ring_out_data* ring_out_valid scan_out[18]}]
foreach {clock inputs outputs} [list $trg $trg_inputs $trg_outputs $ro $ro_inputs $ro_outputs $ring $ring_inputs $ring_outputs] {
  set_input_delay {*}$clock -max 10.0 $inputs
  set_input_delay {*}$clock -min 0.0 $inputs
  set_output_delay {*}$clock -max 10.0 $outputs
  set_output_delay {*}$clock -min 0.0 $outputs
}

# the reset pins stay inactive while the chains shift and reach the
# registers through the test_mode bypass, so they are bounded from the pin
# as in the functional mode instead of being budgeted; with a budget, the
# pin's zero minimum delay against the mean clock arrival failed removal at
# the synchronizers' first stage by up to 0.32 ns (top-route-3)
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_trg_n rst_ro_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_trg_n rst_ro_n rst_ring_n}]

# the clocks come from one tester source here, but the handshake registers
# still cross between them on their functional inputs, which scan_en
# deselects, so those paths keep the functional mode's bounds and no hold
# check against an edge of the other clock
set_max_delay 7.0 -ignore_clock_latency -from [get_cells config_request_reg] -to [get_clocks clk_ring]
set_false_path -hold -from [get_cells config_request_reg] -to [get_clocks clk_ring]
set_max_delay 7.0 -ignore_clock_latency -from [get_cells config_acknowledge_reg] -to [get_clocks clk_trg]
set_false_path -hold -from [get_cells config_acknowledge_reg] -to [get_clocks clk_trg]
set_max_delay 7.0 -ignore_clock_latency -from [get_cells config_hold*_reg] -to [get_clocks clk_trg]
set_false_path -hold -from [get_cells config_hold*_reg] -to [get_clocks clk_trg]
set_max_delay 7.0 -ignore_clock_latency -from [get_cells status_request_reg] -to [get_clocks clk_trg]
set_false_path -hold -from [get_cells status_request_reg] -to [get_clocks clk_trg]
set_max_delay 7.0 -ignore_clock_latency -from [get_cells status_acknowledge_reg] -to [get_clocks clk_ring]
set_false_path -hold -from [get_cells status_acknowledge_reg] -to [get_clocks clk_ring]
set_max_delay 7.0 -ignore_clock_latency -from [get_cells status_hold*_reg] -to [get_clocks clk_ring]
set_false_path -hold -from [get_cells status_hold*_reg] -to [get_clocks clk_ring]
