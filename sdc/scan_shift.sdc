# Scan shift mode

# Clock periods
# The tester drives both clocks at 25 MHz.
set core_period 40.0
set reg_period 40.0

# Test controls high
# Hold scan_en and test_mode high, since the tester keeps both high throughout the shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Common constraints
# A flow that reads a copy of this file names the folder of the original in HSU_SDC_DIR.
set sdc_dir [file dirname [info script]]
if {[info exists ::env(HSU_SDC_DIR)]} {
    set sdc_dir $::env(HSU_SDC_DIR)
}
source [file join $sdc_dir hsu.sdc]
