# After the clock tree

# Constraints again behind the tree
# With the tree built, the port budgets count from the mean clock arrival at the registers, and the
# memory clock pins lose the ideal advance that placement was timed with.
set ::clock_tree_built 1
source $::env(HSU_SDC_DIR)/layout.sdc

# Memory clock advance
# Report how far the memory clock pins lead the mean register leaf at each corner.
source [file join [file dirname [info script]] clock_advance.tcl]
hsu_report_clock_advance

# Wire estimates from the extraction rules
source [file join [file dirname [info script]] extraction_rules.tcl]

# Setup and hold at both corners
# A hold uncertainty set on a clock pin takes the place of its clock's 0.05 ns. For the repair
# alone, raise it on the memory clock pins by the difference between the memory margin and the
# margin of every other end, so that the memory inputs are repaired to the larger one.
set memory_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist"] -filter "name == A_CLK"]
set_clock_uncertainty -hold [expr {0.05 + $::env(HSU_MEMORY_HOLD_MARGIN) - $::env(HOLD_SLACK_MARGIN)}] $memory_clock_pins
repair_timing_helper
unset_clock_uncertainty -hold $memory_clock_pins

# Repeaters out of the channels
source [file join [file dirname [info script]] memories.tcl]
source [file join [file dirname [info script]] channel_exits.tcl]
hsu_clear_channels

# Raster runs spread east
source [file join [file dirname [info script]] raster_runs.tcl]
hsu_spread_raster_runs

# Legal places
detailed_placement
check_placement -verbose
hsu_report_clock_advance
