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

# Test controls untimed for setup
# Sign-off times the functional mode with scan_en and test_mode held at 0 and shifts at 40 ns, so
# their paths never run at the functional period. Cut only setup and recovery from the two ports,
# and keep their hold checks.
set_false_path -setup -from [get_ports {scan_en test_mode}]

# Memory clock advance before the tree
# The memory clock pins hang on a branch of their own that reaches them about 0.8 ns before the
# register leaves. Give the ideal clock that advance until the tree is built, so that placement and
# its repairs time the read and write paths against it, and take it off once the tree gives the
# real one.
set memory_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist"] -filter "name == A_CLK"]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    unset_clock_latency $memory_clock_pins
} else {
    set_clock_latency -0.8 $memory_clock_pins
}
