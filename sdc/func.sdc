# Functional mode

# Clock periods
# The raised-clock revision sets CORE_PERIOD to 6.4103.
set core_period 6.6667
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
}
set reg_period 20.0

# Test controls low
# Hold scan_en and test_mode low, since both stay low throughout functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Common constraints
# A flow that reads a copy of this file names the folder of the original in HSU_SDC_DIR.
set sdc_dir [file dirname [info script]]
if {[info exists ::env(HSU_SDC_DIR)]} {
    set sdc_dir $::env(HSU_SDC_DIR)
}
source [file join $sdc_dir hsu.sdc]
