# Before detailed placement

# Repeaters out of the channels
source [file join [file dirname [info script]] memories.tcl]
source [file join [file dirname [info script]] channel_exits.tcl]
hsu_clear_channels

# Raster runs spread east
source [file join [file dirname [info script]] raster_runs.tcl]
hsu_spread_raster_runs
