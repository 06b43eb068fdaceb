# the shift mode with scan_en held high again, which leaves every scan
# enable pin untimed
source constraints/moonsnail_trg_shift.sdc
set_case_analysis 1 [get_ports scan_en]
