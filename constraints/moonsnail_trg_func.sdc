# clocks, asynchronous to each other
create_clock -name clk_trg -period 7.142 [get_ports clk_trg]
create_clock -name clk_ro -period 10.0 [get_ports clk_ro]
create_clock -name clk_ring -period 50.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.215 [get_clocks clk_trg]
set_clock_uncertainty -setup 0.30 [get_clocks clk_ro]
set_clock_uncertainty -setup 1.5 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port loads and drivers
set_load 0.015 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# SRAM outputs, whose views state the load limit in farads (6.4e-14) against
# tables in pF, so the limit is given again here in pF
set_max_capacitance 0.064 [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*" *] -filter "direction == output"]

source /opt/signoff/sdc.tcl

# clk_trg for the pixel stream, the trigger record and scan chains 0 to 17
set trg [at_mean_arrival clk_trg]
set trg_scan_in {}
set trg_scan_out {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend trg_scan_in [get_ports "scan_in\[$chain\]"]
  lappend trg_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$trg -max 3.2 [get_ports {pix_data* pix_first pix_valid}]
set_input_delay {*}$trg -min 0.0 [get_ports {pix_data* pix_first pix_valid}]
set_output_delay {*}$trg -max 3.2 [get_ports pix_ready]
set_output_delay {*}$trg -min 0.0 [get_ports pix_ready]
set_input_delay {*}$trg -max 2.9 [get_ports trg_ready]
set_input_delay {*}$trg -min 0.0 [get_ports trg_ready]
set_output_delay {*}$trg -max 2.9 [get_ports {trg_data* trg_valid}]
set_output_delay {*}$trg -min 0.0 [get_ports {trg_data* trg_valid}]
set_input_delay {*}$trg -max 1.786 $trg_scan_in
set_input_delay {*}$trg -min 0.0 $trg_scan_in
set_output_delay {*}$trg -max 1.786 $trg_scan_out
set_output_delay {*}$trg -min 0.0 $trg_scan_out

# clk_ro for the pass-through bus and scan chain 19
set ro [at_mean_arrival clk_ro]
set_input_delay {*}$ro -max 5.0 [get_ports {pt_in_data* pt_in_valid}]
set_input_delay {*}$ro -min 0.0 [get_ports {pt_in_data* pt_in_valid}]
set_output_delay {*}$ro -max 5.0 [get_ports {pt_out_data* pt_out_valid}]
set_output_delay {*}$ro -min 0.0 [get_ports {pt_out_data* pt_out_valid}]
set_input_delay {*}$ro -max 2.5 [get_ports {scan_in[19]}]
set_input_delay {*}$ro -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$ro -max 2.5 [get_ports {scan_out[19]}]
set_output_delay {*}$ro -min 0.0 [get_ports {scan_out[19]}]

# clk_ring for the register ring and scan chain 18
set ring [at_mean_arrival clk_ring]
set_input_delay {*}$ring -max 20.0 [get_ports {ring_in_data* ring_in_valid}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_data* ring_in_valid}]
set_output_delay {*}$ring -max 20.0 [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_data* ring_out_valid}]
set_input_delay {*}$ring -max 12.5 [get_ports {scan_in[18]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[18]}]
set_output_delay {*}$ring -max 12.5 [get_ports {scan_out[18]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[18]}]

# reset pins are asynchronous, and each asserts its domain's reset
# synchronizer and, through the test_mode bypass, every register of the
# domain, so each path gets a bound in place of a clocked budget
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_trg_n rst_ro_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_trg_n rst_ro_n rst_ring_n}]

# functional mode is defined by test_mode low: the pin is static and only
# selects the reset bypass and the memory disable for test
set_case_analysis 0 [get_ports test_mode]

# scan_en stays static through functional operation and reaches the
# registers of all three clocks, so like the resets it is bounded from the
# pin instead of being timed against one clock's edges; budgeted on clk_trg,
# the bound into the other two clocks would count clk_trg's latency, which
# waits for the partitions' trees, as part of its delay
set_max_delay 7.0 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# configuration handshake, requested by clk_trg from clk_ring, with the request
# flop into the ring side's synchronizer, the acknowledge flop back into the
# trigger side's synchronizer and the holding register into the trigger
# side's copy (the holding register is stable while the acknowledge is seen)
set_max_delay 7.0 -ignore_clock_latency -from [get_cells config_request_reg] -to [get_clocks clk_ring]
set_false_path -hold -from [get_cells config_request_reg] -to [get_clocks clk_ring]
set_max_delay 7.0 -ignore_clock_latency -from [get_cells config_acknowledge_reg] -to [get_clocks clk_trg]
set_false_path -hold -from [get_cells config_acknowledge_reg] -to [get_clocks clk_trg]
set_max_delay 7.0 -ignore_clock_latency -from [get_cells config_hold*_reg] -to [get_clocks clk_trg]
set_false_path -hold -from [get_cells config_hold*_reg] -to [get_clocks clk_trg]

# status handshake, requested by clk_ring from clk_trg, with request,
# acknowledge and the snapshot register into the ring side's copy as above
set_max_delay 7.0 -ignore_clock_latency -from [get_cells status_request_reg] -to [get_clocks clk_trg]
set_false_path -hold -from [get_cells status_request_reg] -to [get_clocks clk_trg]
set_max_delay 7.0 -ignore_clock_latency -from [get_cells status_acknowledge_reg] -to [get_clocks clk_ring]
set_false_path -hold -from [get_cells status_acknowledge_reg] -to [get_clocks clk_ring]
set_max_delay 7.0 -ignore_clock_latency -from [get_cells status_hold*_reg] -to [get_clocks clk_ring]
set_false_path -hold -from [get_cells status_hold*_reg] -to [get_clocks clk_ring]
