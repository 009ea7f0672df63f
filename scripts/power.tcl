# Standard-cell power of one run

source [file join [file dirname [info script]] layout_session.tcl]
set def [check_setting CHECK_DEF]
set sdc_files [check_setting CHECK_SDC]
set activity [check_setting CHECK_ACTIVITY]
set scope [check_setting CHECK_SCOPE]

read_views typ
read_layout $def
foreach sdc $sdc_files {
  read_sdc [check_file $sdc]
}
set_propagated_clock [all_clocks]
layout_parasitics

# Activity of the run
read_vcd -scope $scope [check_file $activity]
report_activity_annotation
report_power
