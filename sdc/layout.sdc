# Layout flow

# Clock periods of the functional mode
set core_period 6.6667
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
}
set reg_period 20.0

# Test controls free
# Leave scan_en and test_mode without case analysis, so that the flow repairs the hold time of the
# shift paths along with the functional ones. Sign-off holds them in each mode.

# Common constraints
# A flow that reads a copy of this file names the folder of the original in HSU_SDC_DIR.
set sdc_dir [file dirname [info script]]
if {[info exists ::env(HSU_SDC_DIR)]} {
    set sdc_dir $::env(HSU_SDC_DIR)
}
source [file join $sdc_dir hsu.sdc]
