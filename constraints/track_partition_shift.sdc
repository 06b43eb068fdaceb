# clk_trg at the shift rate
create_clock -name clk_trg -period 40.0 [get_ports clk_trg]
set_clock_uncertainty -setup 1.2 [get_clocks clk_trg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_trg]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# shift mode holds the test mode high, while scan_en switches between
# shift and capture at the shift rate and is timed like any other input
set_case_analysis 1 [get_ports test_mode]

# port loads and drivers
set_load 0.015 [all_outputs]
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# SRAM outputs, whose views state the load limit in farads (6.4e-14) against
# tables in pF, so the limit is given again here in pF
set_max_capacitance 0.064 [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*" *] -filter "direction == output"]

# tester budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_trg]
set_input_delay {*}$outside -max 10.0 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# scan_en crosses the top's buffering first, so the partition takes it 4 ns
# later than the top's own budget at its pin
set_input_delay {*}$outside -max 14.0 [get_ports scan_en]
