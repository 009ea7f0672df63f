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
repair_timing_helper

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
