# Power of one testbench run

source [file join [file dirname [info script]] layout_session.tcl]
set def [check_setting CHECK_DEF]
set sdc_files [check_setting CHECK_SDC]
set spef [check_setting CHECK_SPEF]
set activity [check_setting CHECK_ACTIVITY]
set scope [check_setting CHECK_SCOPE]

read_views typ
read_layout $def
foreach sdc $sdc_files {
  read_sdc [check_file $sdc]
}
set_propagated_clock [all_clocks]

# Extract once, then read the same parasitics for every run
if {[file isfile $spef]} {
  read_spef $spef
  puts "power: parasitics read from $spef"
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [check_file $platform/rcx_patterns.rules]
  write_spef $spef
  read_spef $spef
  puts "power: parasitics extracted from the routing into $spef"
}

# Activity over the window of the run
read_vcd -scope $scope [check_file $activity]
report_activity_annotation
report_power -digits 5
